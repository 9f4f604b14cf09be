// ============================================================================
// lane_contexts_props.sv: where each ray context of a lane is held
// ============================================================================

module lane_contexts_props
  import vtu_pkg::*;
(
  input logic clk,
  input logic rst_n_q
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] ENTRY   = 3'd1;
  localparam logic [2:0] SERVED  = 3'd2;
  localparam logic [2:0] PARKED  = 3'd3;
  localparam logic [2:0] READY   = 3'd4;
  localparam logic [2:0] IN_PIPE = 3'd5;
  localparam logic [2:0] DONE    = 3'd6;
  localparam logic [2:0] STAGED  = 3'd7;

  // The checks start once the lane's own reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      reset_seen <= 1'b1;
  end

  // ==========================================================================
  // Holders of each context
  // ==========================================================================

  logic [2:0] life         [RAYS];
  logic [2:0] inflight     [RAYS];
  logic [2:0] entry_count  [RAYS];
  logic [2:0] staged_count [RAYS];
  logic [2:0] ring_count   [RAYS];
  logic [3:0] path_count   [RAYS][PIPES];
  logic [2:0] ring_in      [RAYS][PIPES];
  logic       picked       [RAYS];

  // Samples are counted from the cycle after their issue, when a test
  // leaves its fresh cycle, to the cycle of their drop or done pulse.
  `define PIPE(p)  g_pipe[p].u_step_pipe
  `define ACC(p)   g_pipe[p].u_accumulator
  `define HOLDS(valid, ray, i) ((valid) && (ray) == 3'(i))

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      life[i]     = u_ray_table.life[i];
      inflight[i] = u_ray_table.inflight[i];
      picked[i]   = `HOLDS(u_brick_entry.pick_valid, u_brick_entry.pick_q, i);

      entry_count[i] = 3'(`HOLDS(u_brick_entry.locate_valid, u_brick_entry.locate_ray, i))
                     + 3'(`HOLDS(u_brick_entry.check_valid, u_brick_entry.check_ray, i))
                     + 3'(`HOLDS(u_brick_entry.decide_valid, u_brick_entry.decide_ray, i))
                     + 3'(`HOLDS(u_brick_entry.slab_valid, u_brick_entry.slab_ray, i))
                     + 3'(`HOLDS(u_brick_entry.jump_stage != '0, u_brick_entry.jump_ray_q, i));

      staged_count[i] = '0;
      for (int e = 0; e < PIPES; e++)
        staged_count[i] = staged_count[i] + 3'(`HOLDS(u_ray_table.staged_valid[e], u_ray_table.staged_ray[e], i));
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_count
    always_comb begin
      for (int i = 0; i < RAYS; i++) begin
        ring_in[i][p] = 3'(`HOLDS(`PIPE(p).s1_valid, `PIPE(p).s1_state.ray, i))
                      + 3'(`HOLDS(`PIPE(p).s2_valid, `PIPE(p).s2_state.ray, i))
                      + 3'(`HOLDS(`PIPE(p).wb_pending, `PIPE(p).s1_state.ray, i));
        path_count[i][p] = 4'(`HOLDS(`PIPE(p).test_valid && !`PIPE(p).test_fresh, `PIPE(p).test_ray, i))
                         + 4'(`HOLDS(`PIPE(p).drop_valid, `PIPE(p).drop_ray, i))
                         + 4'(`HOLDS(`PIPE(p).read_valid, `PIPE(p).read_ray, i))
                         + 4'(`HOLDS(`PIPE(p).smp_valid, `PIPE(p).smp_ray, i))
                         + 4'(`HOLDS(`ACC(p).add_valid, `ACC(p).add_ray, i))
                         + 4'(`HOLDS(`ACC(p).done_valid, `ACC(p).done_ray, i));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      ring_count[i] = '0;
      for (int p = 0; p < PIPES; p++)
        ring_count[i] = ring_count[i] + ring_in[i][p];
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_comb begin
    if (reset_seen) begin
      for (int i = 0; i < RAYS; i++) begin
        // a context is held where its state says, and only there
        assert ((life[i] == SERVED)  == (entry_count[i] == 3'd1));
        assert ((life[i] == STAGED)  == (staged_count[i] == 3'd1));
        assert ((life[i] == IN_PIPE) == (ring_count[i] == 3'd1));
        assert (entry_count[i] <= 3'd1 && staged_count[i] <= 3'd1 && ring_count[i] <= 3'd1);
        assert (!picked[i] || (life[i] == ENTRY && inflight[i] == '0));

        // samples in flight, all in one pipe
        assert (4'(inflight[i]) == path_count[i][0] + path_count[i][1]);
        assert (path_count[i][0] == '0 || path_count[i][1] == '0);
        for (int p = 0; p < PIPES; p++) begin
          if (ring_in[i][p] != '0) begin
            for (int q = 0; q < PIPES; q++) begin
              if (q != p)
                assert (path_count[i][q] == '0);
            end
          end
        end
        if (life[i] == FREE || life[i] == SERVED || life[i] == PARKED || life[i] == READY || life[i] == STAGED)
          assert (inflight[i] == '0);
      end

      for (int i = 0; i < RAYS; i++) begin
        if (u_ray_table.target[i])
          assert (life[i] == FREE);
      end
    end
  end

  // the ray leaving a pipe waits in s1, and a fresh test's ray is still in
  // its ring
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_check
    always_comb begin
      if (reset_seen) begin
        assert (!(`PIPE(p).wb_pending && `PIPE(p).s1_valid));
        assert (!(`PIPE(p).test_valid && `PIPE(p).test_fresh) || ring_in[`PIPE(p).test_ray][p] != '0);
      end
    end
  end

  `undef PIPE
  `undef ACC
  `undef HOLDS

endmodule

bind vtu_lane lane_contexts_props u_lane_contexts_props (.*);
