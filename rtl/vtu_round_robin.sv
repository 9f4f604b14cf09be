// ============================================================================
// vtu_round_robin.sv: registered round-robin grant over N requesters
// ============================================================================

module vtu_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [N-1:0] request_next,
  input  logic         accept,
  output logic [N-1:0] grant
);

  // The grant is chosen a cycle ahead from the requests as they will stand
  // in the next cycle, and registered, so that the readers of the grant start
  // from a register. The requesters above the last grant go first.
  logic [N-1:0] above_q;
  logic [N-1:0] grant_q;
  logic [N-1:0] above_next;
  logic [N-1:0] masked;
  logic [N-1:0] pick;
  logic [N-1:0] lower;

  assign above_next = (accept && grant_q != '0) ? ~((grant_q << 1) - N'(1)) : above_q;
  assign masked     = request_next & above_next;
  assign pick       = (masked != '0) ? masked : request_next;

  // requesters picked below each one
  for (genvar k = 0; k < N; k++) begin : g_lower
    assign lower[k] = (pick & ((N'(1) << k) - N'(1))) != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
      grant_q <= '0;
    end else begin
      above_q <= above_next;
      grant_q <= pick & ~lower;
    end
  end

  assign grant = grant_q;

endmodule
