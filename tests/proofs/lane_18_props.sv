// ============================================================================
// lane_18_props.sv: retired flag of context 1 kept through a reset
// ============================================================================

module lane_18_props
  import vtu_pkg::*;
(
  input logic clk,
  input logic rst_n_q
);

  // retired[1] as mutant 18 keeps it, with no reset
  logic retired_mutant;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      retired_mutant <= retired_mutant;
    else if (u_ray_table.dispatch_hit[1])
      retired_mutant <= 1'b0;
    else if (u_ray_table.retire_hit[1])
      retired_mutant <= 1'b1;
  end

  // The flag is read by each accumulator for its sample and add stages,
  // and by the result capture. The add stage's discard bit is loaded in
  // every cycle but used only with a valid add stage, which a valid sample
  // stage gives.
  logic same;

  assign same = retired_mutant == u_ray_table.retired[1];

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_check
    always_comb begin
      if (u_lane_contexts_props.reset_seen) begin
        assert (!(g_pipe[p].u_step_pipe.smp_valid && g_pipe[p].u_step_pipe.smp_ray == 3'd1) || same);
        assert (!(g_pipe[p].u_accumulator.add_valid && g_pipe[p].u_accumulator.add_ray == 3'd1) || same);
      end
    end
  end

  // It differs only while the context is free.
  always_comb begin
    if (u_lane_contexts_props.reset_seen) begin
      assert (u_ray_table.life[1] == 3'd0 || same);
      assert (!(u_ray_table.result_found && u_ray_table.result_index == 3'd1) || same);
    end
  end

`ifdef REACH
  // The mutated flag is reached, from a power-up value that the mutant
  // keeps through the first reset, and the context is dispatched again.
  logic first    = 1'b1;
  logic differed = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_lane_contexts_props.reset_seen && !same)
      differed <= 1'b1;
  end

  always_comb begin
    if (first)
      assume (same);
    cover (u_lane_contexts_props.reset_seen && !same);
    cover (differed && u_ray_table.dispatch_hit[1]);
  end
`endif

endmodule

bind vtu_lane lane_18_props u_lane_18_props (.*);
