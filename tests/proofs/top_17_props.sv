// ============================================================================
// top_17_props.sv: drain counter compare of the reset
// ============================================================================

module top_17_props (
  input logic       clk,
  input logic       rst_port_q,
  input logic [2:0] drain_count,
  input logic       drained
);

  // drained as mutant 17 computes it, with bit 0 of the count held at 0 in
  // the compare with 6
  logic drained_mutant;

  always_ff @(posedge clk) begin
    if (!rst_port_q)
      drained_mutant <= 1'b0;
    else if (!drained)
      drained_mutant <= ({drain_count[2:1], 1'b0} == 3'd6);
  end

  // The count and the flag start from the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_port_q)
      reset_seen <= 1'b1;
  end

  // The count moves only while drained is 0, so with drained equal in both
  // the mutant's count equals the original's too.
  always_comb begin
    if (reset_seen)
      assert (drained_mutant == drained);
  end

endmodule

bind vtu top_17_props u_top_17_props (.*);
