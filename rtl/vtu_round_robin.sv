// ============================================================================
// vtu_round_robin.sv: round-robin grant over N requesters
// ============================================================================

module vtu_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [N-1:0] request,
  input  logic         accept,
  output logic [N-1:0] grant
);

  // The mask holds the requesters above the last grant, which go first.
  logic [N-1:0] above_q;
  logic [N-1:0] masked;
  logic [N-1:0] pick;

  assign masked = request & above_q;
  assign pick   = (masked != '0) ? masked : request;
  assign grant  = pick & (~pick + N'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (accept && request != '0) begin
      above_q <= ~((grant << 1) - N'(1));
    end
  end

endmodule
