// ============================================================================
// lane_29_props.sv: resume flag of context 7 set by its result
// ============================================================================

module lane_29_props (
  input logic clk,
  input logic rst_n_q
);

  // resume[7] as mutant 29 keeps it, with the result branch of context 7
  // setting it
  logic resume_mutant;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      resume_mutant <= 1'b0;
    else if (u_ray_table.dispatch_hit[7])
      resume_mutant <= 1'b0;
    else if (u_ray_table.retire_hit[7])
      resume_mutant <= resume_mutant;
    else if (u_ray_table.result_hit[7])
      resume_mutant <= 1'b1;
    else if (u_ray_table.take_hit[7])
      resume_mutant <= resume_mutant;
    else if (u_ray_table.outcome_hit[7])
      resume_mutant <= u_ray_table.outcome_resume;
    else if (u_ray_table.jump_hit[7])
      resume_mutant <= 1'b0;
    else if (u_ray_table.wake_hit[7])
      resume_mutant <= 1'b1;
  end

  // The flag is read only by a take, through the entry unit's read port.
  // It differs only while the context is free.
  always_comb begin
    if (u_lane_contexts_props.reset_seen) begin
      assert (u_ray_table.life[7] == 3'd0 || resume_mutant == u_ray_table.resume[7]);
      assert (!(u_brick_entry.take && u_brick_entry.pick_q == 3'd7) || resume_mutant == u_ray_table.resume[7]);
    end
  end

`ifdef REACH
  // The mutated flag is reached, and the context is dispatched again.
  logic differed = 1'b0;

  always_ff @(posedge clk) begin
    if (u_lane_contexts_props.reset_seen && resume_mutant != u_ray_table.resume[7])
      differed <= 1'b1;
  end

  always_comb begin
    cover (u_lane_contexts_props.reset_seen && resume_mutant != u_ray_table.resume[7]);
    cover (differed && u_ray_table.dispatch_hit[7]);
  end
`endif

endmodule

bind vtu_lane lane_29_props u_lane_29_props (.*);
