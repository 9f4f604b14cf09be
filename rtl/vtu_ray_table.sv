// ============================================================================
// vtu_ray_table.sv: ray contexts of one lane
// ============================================================================

module vtu_ray_table
  import vtu_pkg::*;
#(
  parameter int PIPES = vtu_pkg::PIPES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // dispatch
  input  logic                                 disp_valid,
  input  logic [DISP_W-5:0]                    disp_payload,
  input  logic [STEP_W-1:0]                    cfg_step,
  input  logic [DEPTH_W-1:0]                   cfg_threshold,
  input  logic [ADDR_W-1:0]                    cfg_base,
  input  logic [3*BRICK_W-1:0]                 cfg_size,

  // entry unit
  output logic [RAYS-1:0]                      entry_wait,
  input  logic                                 entry_take,
  input  logic [RAY_INDEX_W-1:0]               entry_take_ray,
  input  logic [RAY_INDEX_W-1:0]               entry_ray,
  output logic [3*CELL_W-1:0]                  entry_cell,
  output logic [2:0]                           entry_neg,
  output logic [3*TIME_W-1:0]                  entry_tnext,
  output logic [3*DELTA_W-1:0]                 entry_tdelta,
  output logic [TIME_W-1:0]                    entry_texit,
  output logic [TIME_W-1:0]                    entry_tcur,
  output logic [1:0]                           entry_major,
  output logic [3*BRICK_W-1:0]                 entry_size,
  output logic [ADDR_W-1:0]                    entry_base,
  output logic [SLOT_W-1:0]                    entry_slot,
  output logic                                 entry_held,
  output logic                                 entry_resume,
  output logic                                 entry_retired,
  input  logic                                 outcome_valid,
  input  logic [RAY_INDEX_W-1:0]               outcome_ray,
  input  entry_outcome_t                       outcome_kind,
  input  logic [SLOT_W-1:0]                    outcome_slot,
  input  logic                                 outcome_held,
  input  logic                                 outcome_resume,
  input  logic                                 jump_valid,
  input  logic [RAY_INDEX_W-1:0]               jump_ray,
  input  entry_outcome_t                       jump_kind,
  input  logic [3*CELL_W-1:0]                  jump_cell,
  input  logic [3*TIME_W-1:0]                  jump_tnext,
  input  logic [TIME_W-1:0]                    jump_tcur,
  input  logic [SLOT_W-1:0]                    jump_slot,

  // brick store
  input  logic                                 wake_valid,
  input  logic [SLOT_W-1:0]                    wake_slot,
  output logic                                 release_valid,
  output logic [SLOT_W-1:0]                    release_slot,

  // pipe loads
  input  logic [PIPES-1:0]                     load_ready,
  output logic [PIPES-1:0]                     load_valid,
  output logic [PIPES-1:0][RAY_INDEX_W-1:0]    load_ray,
  output logic [PIPES-1:0][3*CELL_W-1:0]       load_cell,
  output logic [PIPES-1:0][2:0]                load_neg,
  output logic [PIPES-1:0][3*TIME_W-1:0]       load_tnext,
  output logic [PIPES-1:0][3*DELTA_W-1:0]      load_tdelta,
  output logic [PIPES-1:0][TIME_W-1:0]         load_texit,
  output logic [PIPES-1:0][TIME_W-1:0]         load_tcur,
  output logic [PIPES-1:0][SLOT_W-1:0]         load_slot,
  output logic [PIPES-1:0][3*BRICK_W-1:0]      load_size,

  // pipe write-backs and sample counts
  input  logic [PIPES-1:0]                     wb_valid,
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    wb_ray,
  input  logic [PIPES-1:0]                     wb_end,
  input  logic [PIPES-1:0][3*CELL_W-1:0]       wb_cell,
  input  logic [PIPES-1:0][3*TIME_W-1:0]       wb_tnext,
  input  logic [PIPES-1:0][TIME_W-1:0]         wb_tcur,
  input  logic [PIPES-1:0]                     issue_valid,
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    issue_ray,
  input  logic [PIPES-1:0]                     drop_valid,
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    drop_ray,

  // accumulators
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    acc_ray,
  output logic [PIPES-1:0][STEP_W-1:0]         acc_step_b2,
  output logic [PIPES-1:0][DEPTH_W-1:0]        acc_threshold_b2,
  output logic [PIPES-1:0][DEPTH_W-1:0]        acc_depth,
  output logic [PIPES-1:0]                     acc_hit,
  output logic [RAYS-1:0]                      acc_retired,
  input  logic [PIPES-1:0]                     wr_valid,
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    wr_ray,
  input  logic [PIPES-1:0][DEPTH_W-1:0]        wr_depth,
  input  logic [PIPES-1:0]                     wr_hit,
  input  logic [PIPES-1:0][TIME_W-1:0]         wr_thit,
  input  logic [PIPES-1:0]                     retire_valid,
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    retire_ray,
  input  logic [PIPES-1:0][TIME_W-1:0]         retire_tcur,
  input  logic [PIPES-1:0]                     done_valid,
  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    done_ray,

  // results
  output logic                                 result_valid,
  output logic [RES_W-1:0]                     result_data
);

  // ==========================================================================
  // Context storage
  // ==========================================================================

  typedef enum logic [2:0] {
    LIFE_FREE    = 3'd0,
    LIFE_ENTRY   = 3'd1,
    LIFE_SERVED  = 3'd2,
    LIFE_PARKED  = 3'd3,
    LIFE_READY   = 3'd4,
    LIFE_IN_PIPE = 3'd5,
    LIFE_DONE    = 3'd6,
    LIFE_STAGED  = 3'd7
  } life_t;

  // control, reset
  life_t                    life     [RAYS];
  logic [2:0]               inflight [RAYS];
  logic                     retired  [RAYS];
  logic                     held     [RAYS];
  logic                     resume   [RAYS];
  logic [SLOT_W-1:0]        slot     [RAYS];

  // fixed from dispatch
  logic [31:0]              ray_id    [RAYS];
  logic [TAU_W-1:0]         tau_enter [RAYS];
  logic [7:0]               scale     [RAYS];
  logic [1:0]               major     [RAYS];
  logic [2:0]               neg       [RAYS];
  logic [3*DELTA_W-1:0]     tdelta    [RAYS];
  logic [TIME_W-1:0]        texit     [RAYS];
  logic [STEP_W-1:0]        step_b2   [RAYS];
  logic [DEPTH_W-1:0]       threshold [RAYS];
  logic [ADDR_W-1:0]        base      [RAYS];
  logic [3*BRICK_W-1:0]     size      [RAYS];

  // walk state
  logic [3*CELL_W-1:0]      walk_cell [RAYS];
  logic [3*TIME_W-1:0]      tnext [RAYS];
  logic [TIME_W-1:0]        tcur  [RAYS];

  // accumulation state
  logic [DEPTH_W-1:0]       depth [RAYS];
  logic                     hit   [RAYS];
  logic [TIME_W-1:0]        thit  [RAYS];
  logic [TIME_W-1:0]        tend  [RAYS];

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // The target context is chosen a cycle ahead from the free contexts that
  // are not taken in this cycle. A context freed in this cycle is left out.
  // This is safe because the top still counts its ray, so another context
  // must be free when the next ray arrives.
  logic [RAYS-1:0] free_rays;
  logic [RAYS-1:0] target_next;
  logic [RAYS-1:0] target;
  logic [RAYS-1:0] dispatch_hit;

  always_comb begin
    for (int i = 0; i < RAYS; i++)
      free_rays[i] = (life[i] == LIFE_FREE) && !dispatch_hit[i];
    target_next = free_rays & (~free_rays + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      target <= RAYS'(1);
    else
      target <= target_next;
  end

  always_comb begin
    for (int i = 0; i < RAYS; i++)
      dispatch_hit[i] = disp_valid && target[i];
  end

  // ==========================================================================
  // Event decode per context
  // ==========================================================================

  logic [RAYS-1:0] take_hit;
  logic [RAYS-1:0] outcome_hit;
  logic [RAYS-1:0] jump_hit;
  logic [RAYS-1:0] wake_hit;
  logic [RAYS-1:0] load_hit;
  logic [RAYS-1:0] stage_hit;
  logic [RAYS-1:0] wb_hit;
  logic [RAYS-1:0] wb_end_hit;
  logic [RAYS-1:0] wr_hit_any;
  logic [RAYS-1:0] retire_hit;
  logic [RAYS-1:0] result_hit;

  logic [PIPES-1:0][RAYS-1:0] load_onehot;
  logic [PIPES-1:0][RAYS-1:0] stage_onehot;

  logic [RAYS-1:0]          result_candidates;
  logic [RAY_INDEX_W-1:0]   result_index;
  logic                     result_found;

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      take_hit[i]    = entry_take && (entry_take_ray == RAY_INDEX_W'(i));
      outcome_hit[i] = outcome_valid && (outcome_ray == RAY_INDEX_W'(i));
      jump_hit[i]    = jump_valid && (jump_ray == RAY_INDEX_W'(i));
      wake_hit[i]    = wake_valid && (life[i] == LIFE_PARKED) && (slot[i] == wake_slot);
      load_hit[i]    = 1'b0;
      stage_hit[i]   = 1'b0;
      wb_hit[i]      = 1'b0;
      wb_end_hit[i]  = 1'b0;
      wr_hit_any[i]  = 1'b0;
      retire_hit[i]  = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        if (load_onehot[p][i])
          load_hit[i] = 1'b1;
        if (stage_onehot[p][i])
          stage_hit[i] = 1'b1;
        if (wb_valid[p] && (wb_ray[p] == RAY_INDEX_W'(i)) && (life[i] == LIFE_IN_PIPE)) begin
          wb_hit[i]     = 1'b1;
          wb_end_hit[i] = wb_end[p];
        end
        if (wr_valid[p] && (wr_ray[p] == RAY_INDEX_W'(i)))
          wr_hit_any[i] = 1'b1;
        if (retire_valid[p] && (retire_ray[p] == RAY_INDEX_W'(i)))
          retire_hit[i] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // In-flight sample counts
  // ==========================================================================

  logic [2:0] inflight_up   [RAYS];
  logic [2:0] inflight_down [RAYS];

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      inflight_up[i]   = '0;
      inflight_down[i] = '0;
      for (int p = 0; p < PIPES; p++) begin
        if (issue_valid[p] && (issue_ray[p] == RAY_INDEX_W'(i)))
          inflight_up[i] = inflight_up[i] + 3'd1;
        if (drop_valid[p] && (drop_ray[p] == RAY_INDEX_W'(i)))
          inflight_down[i] = inflight_down[i] + 3'd1;
        if (done_valid[p] && (done_ray[p] == RAY_INDEX_W'(i)))
          inflight_down[i] = inflight_down[i] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Life state and control fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < RAYS; i++) begin
      if (!rst_n) begin
        life[i]     <= LIFE_FREE;
        inflight[i] <= '0;
        retired[i]  <= 1'b0;
        held[i]     <= 1'b0;
        resume[i]   <= 1'b0;
        slot[i]     <= '0;
      end else begin
        inflight[i] <= inflight[i] + inflight_up[i] - inflight_down[i];

        if (dispatch_hit[i]) begin
          life[i]    <= LIFE_ENTRY;
          retired[i] <= 1'b0;
          held[i]    <= 1'b0;
          resume[i]  <= 1'b0;
        end else if (retire_hit[i]) begin
          life[i]    <= LIFE_DONE;
          retired[i] <= 1'b1;
        end else if (result_hit[i]) begin
          life[i] <= LIFE_FREE;
          held[i] <= 1'b0;
        end else if (take_hit[i]) begin
          life[i] <= LIFE_SERVED;
        end else if (outcome_hit[i]) begin
          held[i]   <= outcome_held;
          slot[i]   <= outcome_slot;
          resume[i] <= outcome_resume;
          case (outcome_kind)
            OUTCOME_PARK:  life[i] <= LIFE_PARKED;
            OUTCOME_READY: life[i] <= LIFE_READY;
            OUTCOME_NEXT:  life[i] <= LIFE_ENTRY;
            default:       life[i] <= LIFE_DONE;
          endcase
        end else if (jump_hit[i]) begin
          held[i]   <= 1'b1;
          slot[i]   <= jump_slot;
          resume[i] <= 1'b0;
          case (jump_kind)
            OUTCOME_READY: life[i] <= LIFE_READY;
            OUTCOME_NEXT:  life[i] <= LIFE_ENTRY;
            default:       life[i] <= LIFE_DONE;
          endcase
        end else if (wake_hit[i]) begin
          life[i]   <= LIFE_ENTRY;
          resume[i] <= 1'b1;
        end else if (stage_hit[i]) begin
          life[i] <= LIFE_STAGED;
        end else if (load_hit[i]) begin
          life[i] <= LIFE_IN_PIPE;
        end else if (wb_hit[i]) begin
          life[i] <= wb_end_hit[i] ? LIFE_DONE : LIFE_ENTRY;
        end
      end
    end
  end

  // ==========================================================================
  // Gated context registers
  // ==========================================================================

  logic [RAYS-1:0] fixed_clk;
  logic [RAYS-1:0] walk_clk;
  logic [RAYS-1:0] accum_clk;
  logic [RAYS-1:0] walk_load;
  logic [RAYS-1:0] accum_load;

  // A write-back that meets a retire still loads the walk state, which is
  // not read again once the ray is done. This keeps the retire decode off
  // the clock gate enables.
  logic [PIPES-1:0][RAYS-1:0] wb_onehot;
  logic [PIPES-1:0][RAYS-1:0] wr_onehot;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < RAYS; i++) begin
        wb_onehot[p][i] = wb_valid[p] && (wb_ray[p] == RAY_INDEX_W'(i)) && (life[i] == LIFE_IN_PIPE);
        wr_onehot[p][i] = wr_valid[p] && (wr_ray[p] == RAY_INDEX_W'(i));
      end
    end
    for (int i = 0; i < RAYS; i++) begin
      walk_load[i]  = dispatch_hit[i] || jump_hit[i] || wb_hit[i];
      accum_load[i] = dispatch_hit[i] || wr_hit_any[i] || retire_hit[i];
    end
  end

  for (genvar i = 0; i < RAYS; i++) begin : g_context

    vtu_clock_gate u_fixed_gate (
      .clk       (clk),
      .enable    (dispatch_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (fixed_clk[i])
    );

    vtu_clock_gate u_walk_gate (
      .clk       (clk),
      .enable    (walk_load[i]),
      .scan_en   (scan_en),
      .gated_clk (walk_clk[i])
    );

    vtu_clock_gate u_accum_gate (
      .clk       (clk),
      .enable    (accum_load[i]),
      .scan_en   (scan_en),
      .gated_clk (accum_clk[i])
    );

    logic [31:0]              ray_id_q;
    logic [TAU_W-1:0]         tau_enter_q;
    logic [7:0]               scale_q;
    logic [1:0]               major_q;
    logic [2:0]               neg_q;
    logic [3*DELTA_W-1:0]     tdelta_q;
    logic [TIME_W-1:0]        texit_q;
    logic [STEP_W-1:0]        step_b2_q;
    logic [DEPTH_W-1:0]       threshold_q;
    logic [ADDR_W-1:0]        base_q;
    logic [3*BRICK_W-1:0]     size_q;
    logic [3*CELL_W-1:0]      walk_cell_q;
    logic [3*TIME_W-1:0]      tnext_q;
    logic [TIME_W-1:0]        tcur_q;
    logic [DEPTH_W-1:0]       depth_q;
    logic                     hit_q;
    logic [TIME_W-1:0]        thit_q;
    logic [TIME_W-1:0]        tend_q;

    // fields taken at dispatch
    always_ff @(posedge fixed_clk[i]) begin
      ray_id_q    <= disp_payload[31:0];
      neg_q       <= disp_payload[61:59];
      tdelta_q    <= disp_payload[232:158];
      texit_q     <= disp_payload[264:233];
      tau_enter_q <= disp_payload[304:265];
      scale_q     <= disp_payload[312:305];
      major_q     <= disp_payload[314:313];
      step_b2_q   <= cfg_step;
      threshold_q <= cfg_threshold;
      base_q      <= cfg_base;
      size_q      <= cfg_size;
    end

    // walk state
    always_ff @(posedge walk_clk[i]) begin
      if (dispatch_hit[i]) begin
        walk_cell_q <= disp_payload[58:32];
        tnext_q     <= disp_payload[157:62];
        tcur_q      <= '0;
      end else if (jump_hit[i]) begin
        walk_cell_q <= jump_cell;
        tnext_q     <= jump_tnext;
        tcur_q      <= jump_tcur;
      end else begin
        for (int p = 0; p < PIPES; p++) begin
          if (wb_onehot[p][i]) begin
            walk_cell_q <= wb_cell[p];
            tnext_q     <= wb_tnext[p];
            tcur_q      <= wb_tcur[p];
          end
        end
      end
    end

    // accumulation state
    always_ff @(posedge accum_clk[i]) begin
      if (dispatch_hit[i]) begin
        depth_q <= '0;
        hit_q   <= 1'b0;
        thit_q  <= '0;
      end else begin
        for (int p = 0; p < PIPES; p++) begin
          if (wr_onehot[p][i]) begin
            depth_q <= wr_depth[p];
            hit_q   <= wr_hit[p];
            if (!hit_q && wr_hit[p])
              thit_q <= wr_thit[p];
          end
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        if (retire_valid[p] && (retire_ray[p] == RAY_INDEX_W'(i)))
          tend_q <= retire_tcur[p];
      end
    end

    assign ray_id[i]    = ray_id_q;
    assign tau_enter[i] = tau_enter_q;
    assign scale[i]     = scale_q;
    assign major[i]     = major_q;
    assign neg[i]       = neg_q;
    assign tdelta[i]    = tdelta_q;
    assign texit[i]     = texit_q;
    assign step_b2[i]   = step_b2_q;
    assign threshold[i] = threshold_q;
    assign base[i]      = base_q;
    assign size[i]      = size_q;
    assign walk_cell[i] = walk_cell_q;
    assign tnext[i]     = tnext_q;
    assign tcur[i]      = tcur_q;
    assign depth[i]     = depth_q;
    assign hit[i]       = hit_q;
    assign thit[i]      = thit_q;
    assign tend[i]      = tend_q;

  end

  // ==========================================================================
  // Entry unit read port
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < RAYS; i++)
      entry_wait[i] = (life[i] == LIFE_ENTRY) && (inflight[i] == '0);
  end

  assign entry_cell    = walk_cell[entry_ray];
  assign entry_neg     = neg[entry_ray];
  assign entry_tnext   = tnext[entry_ray];
  assign entry_tdelta  = tdelta[entry_ray];
  assign entry_texit   = texit[entry_ray];
  assign entry_tcur    = tcur[entry_ray];
  assign entry_major   = major[entry_ray];
  assign entry_size    = size[entry_ray];
  assign entry_base    = base[entry_ray];
  assign entry_slot    = slot[entry_ray];
  assign entry_held    = held[entry_ray];
  assign entry_resume  = resume[entry_ray];
  assign entry_retired = retired[entry_ray];

  // ==========================================================================
  // Pipe loads
  // ==========================================================================

  // A pool of PIPES staged context indices serves every pipe, so a staged
  // ray never waits on a full pipe while another pipe has room. Each pipe
  // takes the lowest staged entry that no lower pipe loads in this cycle.
  // An entry emptied by a load is refilled in the same cycle, from the
  // lowest ready contexts, so a pipe can load in every cycle.
  logic [RAYS-1:0]                      ready_rays;
  logic [RAYS-1:0]                      stage_left;
  logic [PIPES-1:0]                     stage_found;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    stage_pick;
  logic [PIPES-1:0]                     staged_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    staged_ray;
  logic [PIPES-1:0]                     staged_left;
  logic [PIPES-1:0]                     staged_taken;
  logic [PIPES-1:0][PIPES-1:0]          offer;

  always_comb begin
    staged_left  = staged_valid;
    staged_taken = '0;
    for (int p = 0; p < PIPES; p++) begin
      offer[p]      = '0;
      load_valid[p] = 1'b0;
      load_ray[p]   = staged_ray[0];
      for (int e = PIPES - 1; e >= 0; e--) begin
        if (staged_left[e]) begin
          offer[p]      = PIPES'(1) << e;
          load_valid[p] = 1'b1;
          load_ray[p]   = staged_ray[e];
        end
      end
      if (load_ready[p]) begin
        staged_left  = staged_left & ~offer[p];
        staged_taken = staged_taken | offer[p];
      end
      for (int i = 0; i < RAYS; i++)
        load_onehot[p][i] = load_valid[p] && load_ready[p] && (load_ray[p] == RAY_INDEX_W'(i));
    end
  end

  always_comb begin
    for (int i = 0; i < RAYS; i++)
      ready_rays[i] = (life[i] == LIFE_READY);
  end

  always_comb begin
    stage_left = ready_rays;
    for (int e = 0; e < PIPES; e++) begin
      stage_found[e] = 1'b0;
      stage_pick[e]  = '0;
      for (int i = RAYS - 1; i >= 0; i--) begin
        if (stage_left[i]) begin
          stage_found[e] = !staged_valid[e] || staged_taken[e];
          stage_pick[e]  = RAY_INDEX_W'(i);
        end
      end
      for (int i = 0; i < RAYS; i++)
        stage_onehot[e][i] = stage_found[e] && (stage_pick[e] == RAY_INDEX_W'(i));
      stage_left = stage_left & ~stage_onehot[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PIPES; e++) begin
      if (!rst_n)
        staged_valid[e] <= 1'b0;
      else if (stage_found[e])
        staged_valid[e] <= 1'b1;
      else if (staged_taken[e])
        staged_valid[e] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < PIPES; e++) begin
      if (stage_found[e])
        staged_ray[e] <= stage_pick[e];
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      load_cell[p]   = walk_cell[load_ray[p]];
      load_neg[p]    = neg[load_ray[p]];
      load_tnext[p]  = tnext[load_ray[p]];
      load_tdelta[p] = tdelta[load_ray[p]];
      load_texit[p]  = texit[load_ray[p]];
      load_tcur[p]   = tcur[load_ray[p]];
      load_slot[p]   = slot[load_ray[p]];
      load_size[p]   = size[load_ray[p]];
    end
  end

  // ==========================================================================
  // Accumulator lookups
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      acc_step_b2[p]      = step_b2[acc_ray[p]];
      acc_threshold_b2[p] = threshold[acc_ray[p]];
      acc_depth[p]        = depth[acc_ray[p]];
      acc_hit[p]          = hit[acc_ray[p]];
    end
    for (int i = 0; i < RAYS; i++)
      acc_retired[i] = retired[i];
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // A retire in this cycle holds the result back one cycle, so the retire
  // time is taken in place of the interval end.
  always_comb begin
    result_found = 1'b0;
    result_index = '0;
    for (int i = RAYS - 1; i >= 0; i--) begin
      result_candidates[i] = (life[i] == LIFE_DONE) && (inflight[i] == '0) && !retire_hit[i] && !wr_hit_any[i];
      if (result_candidates[i]) begin
        result_found = 1'b1;
        result_index = RAY_INDEX_W'(i);
      end
    end
    for (int i = 0; i < RAYS; i++)
      result_hit[i] = result_found && (result_index == RAY_INDEX_W'(i));
  end

  logic                     capture_valid;
  logic [31:0]              capture_id;
  logic [DEPTH_W-1:0]       capture_depth;
  logic                     capture_hit;
  logic [TIME_W-1:0]        capture_thit;
  logic [TIME_W-1:0]        capture_tend;
  logic [TAU_W-1:0]         capture_tau;
  logic [7:0]               capture_scale;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= result_found;
  end

  always_ff @(posedge clk) begin
    if (result_found) begin
      capture_id    <= ray_id[result_index];
      capture_depth <= depth[result_index];
      capture_hit   <= hit[result_index];
      capture_thit  <= thit[result_index];
      capture_tend  <= retired[result_index] ? tend[result_index] : texit[result_index];
      capture_tau   <= tau_enter[result_index];
      capture_scale <= scale[result_index];
    end
  end

  // The slot is released from the capture register, a cycle after the
  // context is freed, to keep the retire decode off the reference counts.
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= result_found && held[result_index];
  end

  always_ff @(posedge clk) begin
    if (result_found)
      release_slot <= slot[result_index];
  end

  logic [TAU_W-1:0] result_thit_abs;
  logic [TAU_W-1:0] result_tend_abs;

  always_comb begin
    result_thit_abs = capture_tau + {{(TAU_W - TIME_W){1'b0}}, capture_thit};
    result_tend_abs = capture_tau + {{(TAU_W - TIME_W){1'b0}}, capture_tend};
  end

  assign result_valid = capture_valid;
  assign result_data  = {capture_scale, result_tend_abs, result_thit_abs, capture_hit, capture_depth, capture_id};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!disp_valid || (|target))
        else $error("dispatch with every ray context in use");
      for (int i = 0; i < RAYS; i++) begin
        assert (!result_hit[i] || (life[i] == LIFE_DONE))
          else $error("result from ray context %0d that is not done", i);
        assert (!(outcome_hit[i] || jump_hit[i]) || (life[i] == LIFE_SERVED))
          else $error("entry outcome for ray context %0d that is not served", i);
        assert (!retire_hit[i] || (life[i] == LIFE_IN_PIPE) || (life[i] == LIFE_ENTRY) || (life[i] == LIFE_DONE))
          else $error("retire of ray context %0d outside the sample path", i);
        assert ({1'b0, inflight[i]} + {1'b0, inflight_up[i]} >= {1'b0, inflight_down[i]})
          else $error("in-flight sample count of ray context %0d below zero", i);
      end
    end
  end

endmodule
