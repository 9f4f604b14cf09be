// ============================================================================
// vtu_step_pipe.sv: two-ray stepping pipe and sample issue
// ============================================================================

module vtu_step_pipe
  import vtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ------------------------------------------------------------------ load
  input  logic                   load_valid,
  output logic                   load_ready,
  input  logic [2:0]             load_ray,
  input  logic [3*CELL_W-1:0]    load_cell,
  input  logic [2:0]             load_neg,
  input  logic [3*TIME_W-1:0]    load_tnext,
  input  logic [3*DELTA_W-1:0]   load_tdelta,
  input  logic [TIME_W-1:0]      load_texit,
  input  logic [TIME_W-1:0]      load_tcur,
  input  logic [3:0]             load_slot,
  input  logic [63:0]            load_summary,
  input  logic [3*BRICK_W-1:0]   load_size,

  // ------------------------------------------------------------------ write-back
  output logic                   wb_valid,
  output logic [2:0]             wb_ray,
  output logic                   wb_end,
  output logic [3*CELL_W-1:0]    wb_cell,
  output logic [3*TIME_W-1:0]    wb_tnext,
  output logic [TIME_W-1:0]      wb_tcur,

  // ------------------------------------------------------------------ retire
  input  logic                   retire_valid,
  input  logic [2:0]             retire_ray,

  // ------------------------------------------------------------------ occupancy copy
  output logic                   occ_ce,
  output logic [6:0]             occ_addr,
  input  logic [63:0]            occ_rdata,
  input  logic                   occ_block,

  // ------------------------------------------------------------------ density request
  output logic                   dreq_valid,
  output logic [1:0]             dreq_bank,
  output logic [7:0]             dreq_addr,
  input  logic                   dreq_grant,

  // ------------------------------------------------------------------ sample
  output logic                   smp_valid,
  output logic [2:0]             smp_ray,
  output logic [2:0]             smp_x,
  output logic [TIME_W-1:0]      smp_tcur,

  // ------------------------------------------------------------------ accounting
  output logic                   issue_valid,
  output logic [2:0]             issue_ray,
  output logic                   drop_valid,
  output logic [2:0]             drop_ray,
  output logic                   step_valid
);

  // ==========================================================================
  // Ray state
  // ==========================================================================

  typedef struct packed {
    logic [2:0]                ray;
    logic [3:0]                slot;
    logic [2:0]                neg;
    logic [2:0][CELL_W-1:0]    voxel;
    logic [2:0][TIME_W-1:0]    tnext;
    logic [2:0][DELTA_W-1:0]   tdelta;
    logic [TIME_W-1:0]         texit;
    logic [TIME_W-1:0]         tcur;
    logic [63:0]               summary;
    logic [2:0][BRICK_W-1:0]   size;
  } ray_state_t;

  // Two positions form a ring: s1 feeds the compares, s2 the update. The
  // two rays swap positions every cycle that does not stall. plus1 and
  // plus2 hold tnext + tdelta and tnext + 2 * tdelta.
  ray_state_t                s1_state;
  logic [2:0][TIME_W-1:0]    s1_plus1;
  logic [2:0][TIME_W-1:0]    s1_plus2;
  logic                      s1_empty;
  logic                      s1_fresh;
  logic                      s1_valid;

  ray_state_t                s2_state;
  logic [2:0][TIME_W-1:0]    s2_plus1;
  logic [2:0][TIME_W-1:0]    s2_plus2;
  logic                      s2_empty;
  logic                      s2_fresh;
  logic                      s2_valid;
  logic [2:0]                s2_fine;
  logic [2:0]                s2_coarse;
  logic [2:0][2:0]           s2_behind;
  logic [2:0]                s2_tnext_end;
  logic [2:0]                s2_plus1_end;

  ray_state_t                load_state;
  logic                      load_fire;
  logic                      load_first;
  logic                      load_second;
  logic                      stall;
  logic                      cancel1;
  logic                      cancel2;

  assign load_state.ray     = load_ray;
  assign load_state.slot    = load_slot;
  assign load_state.neg     = load_neg;
  assign load_state.voxel   = load_cell;
  assign load_state.tnext   = load_tnext;
  assign load_state.tdelta  = load_tdelta;
  assign load_state.texit   = load_texit;
  assign load_state.tcur    = load_tcur;
  assign load_state.summary = load_summary;
  assign load_state.size    = load_size;

  // load into a free position
  // The target follows the stall: a stalled ring holds both positions, so
  // the load goes straight into the empty one; otherwise it goes where the
  // empty ray would move.
  assign load_ready  = !s1_valid || !s2_valid;
  assign load_fire   = load_valid && load_ready;
  assign load_first  = load_fire && (s1_valid ^ stall);
  assign load_second = load_fire && !(s1_valid ^ stall);

  // retire cancels by ray index
  assign cancel1 = retire_valid && retire_ray == s1_state.ray;
  assign cancel2 = retire_valid && retire_ray == s2_state.ray;

  // ==========================================================================
  // S1: boundary time compares and axis choice
  // ==========================================================================

  logic [2:0]         s1_near;
  logic [2:0][2:0]    fine_le;
  logic [2:0][2:0]    fine_lt;
  logic [2:0][2:0]    far_le;
  logic [2:0][2:0]    cross_le;
  logic [2:0][2:0]    cross_lt;
  logic [2:0][2:0]    coarse_le;
  logic [2:0][2:0]    behind;
  logic [2:0]         fine_pick;
  logic [2:0]         coarse_pick;
  logic [2:0]         tnext_end;
  logic [2:0]         plus1_end;

  // near cell of the sub-brick along the motion
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      s1_near[axis] = s1_state.voxel[axis][0] == s1_state.neg[axis];
    end
  end

  // pairwise compares
  always_comb begin
    fine_le  = '0;
    fine_lt  = '0;
    far_le   = '0;
    cross_le = '0;
    cross_lt = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 3; j++) begin
        logic fine_less;
        logic fine_equal;
        logic far_less;
        logic far_equal;
        fine_less     = s1_state.tnext[i] < s1_state.tnext[j];
        fine_equal    = s1_state.tnext[i] == s1_state.tnext[j];
        far_less      = s1_plus1[i] < s1_plus1[j];
        far_equal     = s1_plus1[i] == s1_plus1[j];
        fine_lt[i][j] = fine_less;
        fine_le[i][j] = fine_less || fine_equal;
        fine_lt[j][i] = !(fine_less || fine_equal);
        fine_le[j][i] = !fine_less;
        far_le[i][j]  = far_less || far_equal;
        far_le[j][i]  = !far_less;
      end
      for (int j = 0; j < 3; j++) begin
        if (j != i) begin
          cross_lt[i][j] = s1_state.tnext[i] < s1_plus1[j];
          cross_le[i][j] = cross_lt[i][j] || s1_state.tnext[i] == s1_plus1[j];
        end
      end
    end
  end

  // interval end reached at each candidate time
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      tnext_end[axis] = s1_state.tnext[axis] >= s1_state.texit;
      plus1_end[axis] = s1_plus1[axis] >= s1_state.texit;
    end
  end

  // coarse time of an axis: one cell further when on the near cell
  always_comb begin
    coarse_le = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 3; j++) begin
        case ({s1_near[i], s1_near[j]})
          2'b00:   coarse_le[i][j] = fine_le[i][j];
          2'b01:   coarse_le[i][j] = cross_le[i][j];
          2'b10:   coarse_le[i][j] = !cross_lt[j][i];
          default: coarse_le[i][j] = far_le[i][j];
        endcase
      end
    end
  end

  // smallest time, ties to the lowest axis
  assign fine_pick[0]   = fine_le[0][1] && fine_le[0][2];
  assign fine_pick[1]   = !fine_le[0][1] && fine_le[1][2];
  assign fine_pick[2]   = !fine_le[0][2] && !fine_le[1][2];
  assign coarse_pick[0] = coarse_le[0][1] && coarse_le[0][2];
  assign coarse_pick[1] = !coarse_le[0][1] && coarse_le[1][2];
  assign coarse_pick[2] = !coarse_le[0][2] && !coarse_le[1][2];

  // fine time of axis b before the coarse time of axis a
  // Equal times count as before when b precedes a, as in the fine walk.
  always_comb begin
    behind = '0;
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 3; a++) begin
        if (a != b) begin
          if (b < a) begin
            behind[b][a] = s1_near[a] ? cross_le[b][a] : fine_le[b][a];
          end else begin
            behind[b][a] = s1_near[a] ? cross_lt[b][a] : fine_lt[b][a];
          end
        end
      end
    end
  end

  // ==========================================================================
  // S2: move, boundary time update and exit tests
  // ==========================================================================

  function automatic logic [TIME_W-1:0] add_saturate(input logic [TIME_W-1:0] time_value,
                                                     input logic [DELTA_W:0]  delta);
    logic [TIME_W:0] sum;
    sum = {1'b0, time_value} + {{(TIME_W - DELTA_W){1'b0}}, delta};
    return sum[TIME_W] ? TIME_NEVER : sum[TIME_W-1:0];
  endfunction

  logic [2:0]               s2_near;
  logic [2:0]               follow;
  logic [2:0]               choose;
  logic [2:0]               advance1;
  logic [2:0]               advance2;
  ray_state_t               s2_next;
  logic [2:0][TIME_W-1:0]   next_tnext;
  logic [2:0][TIME_W-1:0]   next_plus1;
  logic [2:0][TIME_W-1:0]   next_plus2;
  logic [2:0][CELL_W-1:0]   next_voxel;
  logic [2:0][1:0]          next_sub;
  logic [TIME_W-1:0]        next_tcur;
  logic [2:0]               outside;
  logic [2:0]               crossed;
  logic [TIME_W-1:0]        chosen_time;
  logic                     chosen_end;
  logic [5:0]               sub_brick;
  logic                     ended;
  logic                     left;
  logic                     next_empty;
  logic                     visit;

  // move masks
  // A coarse step takes the chosen axis to the near cell of the next
  // sub-brick and moves each other axis that it crossed on the way.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      s2_near[axis] = s2_state.voxel[axis][0] == s2_state.neg[axis];
    end
    for (int b = 0; b < 3; b++) begin
      follow[b] = 1'b0;
      for (int a = 0; a < 3; a++) begin
        if (a != b) begin
          follow[b] = follow[b] || (s2_coarse[a] && s2_behind[b][a]);
        end
      end
    end
    if (s2_fresh) begin
      choose   = '0;
      advance1 = '0;
      advance2 = '0;
    end else if (s2_empty) begin
      choose   = s2_coarse;
      advance1 = (s2_coarse & ~s2_near) | follow;
      advance2 = s2_coarse & s2_near;
    end else begin
      choose   = s2_fine;
      advance1 = s2_fine;
      advance2 = '0;
    end
  end

  // boundary times
  // The sums start from plus2 so that no choice lies before the adders:
  // one cell on needs plus2 + tdelta as the new plus2, two cells on need
  // plus2 + tdelta and plus2 + 2 * tdelta. A load writes tnext into plus2,
  // so a fresh ray takes both sums.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [TIME_W-1:0] sum1;
      logic [TIME_W-1:0] sum2;
      sum1 = add_saturate(s2_plus2[axis], {1'b0, s2_state.tdelta[axis]});
      sum2 = add_saturate(s2_plus2[axis], {s2_state.tdelta[axis], 1'b0});
      if (advance2[axis]) begin
        next_tnext[axis] = s2_plus2[axis];
        next_plus1[axis] = sum1;
        next_plus2[axis] = sum2;
      end else if (advance1[axis]) begin
        next_tnext[axis] = s2_plus1[axis];
        next_plus1[axis] = s2_plus2[axis];
        next_plus2[axis] = sum1;
      end else if (s2_fresh) begin
        next_tnext[axis] = s2_state.tnext[axis];
        next_plus1[axis] = sum1;
        next_plus2[axis] = sum2;
      end else begin
        next_tnext[axis] = s2_state.tnext[axis];
        next_plus1[axis] = s2_plus1[axis];
        next_plus2[axis] = s2_plus2[axis];
      end
    end
  end

  // cell move and brick exits
  // The exits are read from the cell's place in its brick, not from the
  // moved coordinate, which keeps the cell adders off the exit tests.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [CELL_W-1:0] distance;
      logic [1:0]        sub_step;
      logic [2:0]        offset;
      logic              edge1;
      logic              edge2;
      logic              face;
      distance = {{(CELL_W - 2){1'b0}}, advance2[axis], advance1[axis]};
      sub_step = {1'b0, (advance1[axis] && !s2_near[axis]) || advance2[axis]};
      offset   = s2_state.voxel[axis][2:0];
      if (s2_state.neg[axis]) begin
        next_voxel[axis] = s2_state.voxel[axis] - distance;
        next_sub[axis]   = s2_state.voxel[axis][2:1] - sub_step;
        edge1            = offset == 3'd0;
        edge2            = offset <= 3'd1;
        face             = s2_state.voxel[axis][CELL_W-1:3] == '0;
      end else begin
        next_voxel[axis] = s2_state.voxel[axis] + distance;
        next_sub[axis]   = s2_state.voxel[axis][2:1] + sub_step;
        edge1            = offset == 3'd7;
        edge2            = offset >= 3'd6;
        face             = s2_state.voxel[axis][CELL_W-1:3] == s2_state.size[axis];
      end
      crossed[axis] = (advance1[axis] && edge1) || (advance2[axis] && edge2);
      outside[axis] = crossed[axis] && face;
    end
  end

  // entry time of the new cell
  always_comb begin
    chosen_time = '0;
    chosen_end  = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      if (choose[axis] && advance2[axis]) begin
        chosen_time = chosen_time | s2_plus1[axis];
        chosen_end  = chosen_end | s2_plus1_end[axis];
      end else if (choose[axis]) begin
        chosen_time = chosen_time | s2_state.tnext[axis];
        chosen_end  = chosen_end | s2_tnext_end[axis];
      end
    end
    next_tcur = s2_fresh ? s2_state.tcur : chosen_time;
  end

  always_comb begin
    s2_next       = s2_state;
    s2_next.tnext = next_tnext;
    s2_next.voxel = next_voxel;
    s2_next.tcur  = next_tcur;
  end

  // exit tests
  assign ended = chosen_end || |outside;
  assign left  = |crossed;

  // coarse bit of the new cell
  assign sub_brick  = {next_sub[2], next_sub[1], next_sub[0]};
  assign next_empty = !s2_state.summary[sub_brick];

  // occupancy read for the new cell
  // The read goes out before the exit tests settle, and a read for a ray
  // that ended or left is simply not tested.
  assign visit    = s2_valid && !cancel2 && !ended && !left && !next_empty;
  assign occ_ce   = s2_valid && !cancel2 && !next_empty && !occ_block;
  assign occ_addr = {s2_state.slot, s2_next.voxel[2][2:0]};

  // ==========================================================================
  // Ring registers
  // ==========================================================================

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (load_first) begin
        s1_valid <= 1'b1;
      end else if (!stall) begin
        s1_valid <= s2_valid && !cancel2 && !ended && !left;
      end else begin
        s1_valid <= s1_valid && !cancel1;
      end

      if (load_second) begin
        s2_valid <= 1'b1;
      end else if (!stall) begin
        s2_valid <= s1_valid && !cancel1;
      end else begin
        s2_valid <= s2_valid && !cancel2;
      end
    end
  end

  // s1 position
  always_ff @(posedge clk) begin
    if (load_first) begin
      s1_state <= load_state;
      s1_plus2 <= load_tnext;
      s1_fresh <= 1'b1;
    end else if (!stall) begin
      s1_state <= s2_next;
      s1_plus2 <= next_plus2;
      s1_fresh <= 1'b0;
    end
    if (!stall) begin
      s1_plus1 <= next_plus1;
      s1_empty <= next_empty;
    end
  end

  // s2 position
  always_ff @(posedge clk) begin
    if (load_second) begin
      s2_state <= load_state;
      s2_plus2 <= load_tnext;
      s2_fresh <= 1'b1;
    end else if (!stall) begin
      s2_state <= s1_state;
      s2_plus2 <= s1_plus2;
      s2_fresh <= s1_fresh;
    end
    if (!stall) begin
      s2_plus1     <= s1_plus1;
      s2_empty     <= s1_empty;
      s2_fine      <= fine_pick;
      s2_coarse    <= coarse_pick;
      s2_behind    <= behind;
      s2_tnext_end <= tnext_end;
      s2_plus1_end <= plus1_end;
    end
  end

  // ==========================================================================
  // Write-back and step count
  // ==========================================================================

  // The s1 position keeps the last state of a ray that left, so the
  // write-back fields are read from it for the one cycle that follows.
  logic wb_pending;
  logic wb_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      wb_pending <= s2_valid && !cancel2 && !stall && (ended || left);
      step_valid <= s2_valid && !cancel2 && !stall && !s2_fresh;
    end
  end

  always_ff @(posedge clk) begin
    wb_end_q <= ended;
  end

  // A retire in the cycle of the write-back suppresses it, so the ray
  // table never sees both for one ray in one cycle.
  assign wb_valid = wb_pending && !(retire_valid && retire_ray == s1_state.ray);
  assign wb_ray   = s1_state.ray;
  assign wb_end   = wb_end_q;
  assign wb_cell  = s1_state.voxel;
  assign wb_tnext = s1_state.tnext;
  assign wb_tcur  = s1_state.tcur;

  // ==========================================================================
  // Sample issue: occupancy bit test and density request
  // ==========================================================================

  logic                  test_valid;
  logic                  test_fresh;
  logic                  test_saved;
  logic [2:0]            test_ray;
  logic [7:0]            test_row;
  logic [7:0]            test_column;
  logic [2:0]            test_x;
  logic [1:0]            test_bank;
  logic [7:0]            test_addr;
  logic [TIME_W-1:0]     test_tcur;
  logic                  occupied;
  logic                  granted;
  logic                  dropped;

  // The macro output holds the word only in the cycle after the read, so
  // the bit is kept in test_saved while the pipe stalls. Row and column are
  // one-hot to keep the bit select short after the macro.
  always_comb begin
    logic [7:0] row_hit;
    for (int y = 0; y < 8; y++) begin
      row_hit[y] = test_row[y] && |(test_column & occ_rdata[8*y +: 8]);
    end
    occupied = test_fresh ? |row_hit : test_saved;
  end

  assign dreq_valid = test_valid && occupied;
  assign dreq_bank  = test_bank;
  assign dreq_addr  = test_addr;
  assign granted    = dreq_valid && dreq_grant;
  assign dropped    = test_valid && !occupied;

  // whole-pipe stall
  // An occupancy write stalls the pipe whether or not S2 reads, which keeps
  // the S2 exit tests off the stall's fan-out.
  assign stall = occ_block || (dreq_valid && !dreq_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else if (!stall) begin
      test_valid <= visit;
    end else begin
      test_valid <= test_valid && !granted && !dropped;
    end
  end

  always_ff @(posedge clk) begin
    test_fresh <= !stall;
    test_saved <= occupied;
    if (!stall) begin
      test_ray    <= s2_state.ray;
      test_row    <= 8'b1 << s2_next.voxel[1][2:0];
      test_column <= 8'b1 << s2_next.voxel[0][2:0];
      test_x      <= s2_next.voxel[0][2:0];
      test_bank   <= {s2_next.voxel[2][0], s2_next.voxel[1][0]};
      test_addr   <= {s2_state.slot, s2_next.voxel[2][2:1], s2_next.voxel[1][2:1]};
      test_tcur   <= s2_next.tcur;
    end
  end

  // accounting
  assign issue_valid = test_valid && test_fresh;
  assign issue_ray   = test_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    drop_ray <= test_ray;
  end

  // ==========================================================================
  // Sample path after the bank (never stalls)
  // ==========================================================================

  logic                  read_valid;
  logic [2:0]            read_ray;
  logic [2:0]            read_x;
  logic [TIME_W-1:0]     read_tcur;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      smp_valid  <= 1'b0;
    end else begin
      read_valid <= granted;
      smp_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ray  <= test_ray;
    read_x    <= test_x;
    read_tcur <= test_tcur;
    smp_ray   <= read_ray;
    smp_x     <= read_x;
    smp_tcur  <= read_tcur;
  end

  // ==========================================================================
  // Early-exit bound
  // ==========================================================================

  // Cycle 0 is the first cycle in which dreq_valid offers the retiring
  // sample's address. Nothing after the bank stalls, so the retire arrives
  // four cycles after the grant, and the issue lies four cycles plus the
  // read's wait at the crossbar before it. A step is an S2 move, the one
  // that step_valid counts a cycle later. The ray's last step must fall in
  // cycle EXIT_BOUND or earlier, later by the wait of a read that met a
  // bank conflict or a fill write.
  logic [31:0]             check_cycle;
  logic [31:0]             request_wait;
  logic [4:1]              history_valid;
  logic [4:1][2:0]         history_ray;
  logic [4:1][31:0]        history_wait;
  logic [31:0]             retire_issue;
  logic [31:0]             retire_wait;
  logic [RAYS-1:0]         stepped;
  logic [RAYS-1:0][31:0]   stepped_at;
  logic [RAYS-1:0]         bound_armed;
  logic [RAYS-1:0][31:0]   bound_issue;
  logic [RAYS-1:0][31:0]   bound_wait;
  logic                    s2_step;
  logic                    s2_retiring;
  logic                    retired_step;
  logic [31:0]             retired_issue;
  logic [31:0]             retired_wait;

  assign s2_step      = s2_valid && !s2_fresh && !stall && !cancel2;
  assign retire_wait  = history_wait[4];
  assign retire_issue = check_cycle - 32'd4 - retire_wait;

  // A step in the retire's own cycle counts against that retire, so that a
  // pipe which lets the retire slip by a cycle is caught.
  assign s2_retiring   = retire_valid && retire_ray == s2_state.ray;
  assign retired_step  = s2_step && (s2_retiring || bound_armed[s2_state.ray]);
  assign retired_issue = s2_retiring ? retire_issue : bound_issue[s2_state.ray];
  assign retired_wait  = s2_retiring ? retire_wait : bound_wait[s2_state.ray];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_cycle   <= '0;
      request_wait  <= '0;
      history_valid <= '0;
      stepped       <= '0;
      bound_armed   <= '0;
    end else begin
      check_cycle   <= check_cycle + 32'd1;
      request_wait  <= (dreq_valid && !dreq_grant) ? request_wait + 32'd1 : '0;
      history_valid <= {history_valid[3:1], granted};
      for (int ray = 0; ray < RAYS; ray++) begin
        if (load_fire && load_ray == 3'(ray)) begin
          stepped[ray]     <= 1'b0;
          bound_armed[ray] <= 1'b0;
        end else begin
          if (s2_step && s2_state.ray == 3'(ray)) begin
            stepped[ray] <= 1'b1;
          end
          if (retire_valid && retire_ray == 3'(ray)) begin
            bound_armed[ray] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    history_ray  <= {history_ray[3:1], test_ray};
    history_wait <= {history_wait[3:1], request_wait};
    for (int ray = 0; ray < RAYS; ray++) begin
      if (s2_step && s2_state.ray == 3'(ray)) begin
        stepped_at[ray] <= check_cycle;
      end
      if (retire_valid && retire_ray == 3'(ray)) begin
        bound_issue[ray] <= retire_issue;
        bound_wait[ray]  <= retire_wait;
      end
    end
  end

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // steps before the retire, then any step from the retire on
  always_ff @(posedge clk) begin
    if (checking && rst_n && retire_valid) begin
      assert (history_valid[4] && history_ray[4] == retire_ray)
        else $error("retire of ray %0d does not follow its sample issue by four cycles", retire_ray);
      if (stepped[retire_ray] && stepped_at[retire_ray] >= retire_issue) begin
        assert (stepped_at[retire_ray] - retire_issue <= 32'(EXIT_BOUND) + retire_wait)
          else $error("ray %0d stepped %0d cycles after its retiring sample issued, %0d of them waiting for the bank",
                      retire_ray, stepped_at[retire_ray] - retire_issue, retire_wait);
      end
    end
    if (checking && rst_n && retired_step) begin
      assert (check_cycle - retired_issue <= 32'(EXIT_BOUND) + retired_wait)
        else $error("ray %0d stepped %0d cycles after its retiring sample issued, %0d of them waiting for the bank",
                    s2_state.ray, check_cycle - retired_issue, retired_wait);
    end
  end

endmodule
