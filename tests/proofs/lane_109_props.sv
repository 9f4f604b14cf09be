// ============================================================================
// lane_109_props.sv: saved occupancy bit of a stalled test
// ============================================================================

module lane_109_props (
  input logic clk,
  input logic rst_n,
  input logic test_valid,
  input logic test_fresh,
  input logic test_saved
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // A stalled test reads test_saved, which mutant 109 holds at 1.
  always_comb begin
    if (reset_seen)
      assert (!test_valid || test_fresh || test_saved);
  end

endmodule

bind vtu_step_pipe lane_109_props u_lane_109_props (.*);
