// ============================================================================
// vtu_brick_entry.sv: brick lookup, allocation and entry jump
// ============================================================================

module vtu_brick_entry
  import vtu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // ray table read port
  input  logic [RAYS-1:0]                      wait_rays,
  output logic                                 take,
  output logic [RAY_INDEX_W-1:0]               take_ray,
  output logic [RAY_INDEX_W-1:0]               ray,
  input  logic [3*CELL_W-1:0]                  ray_cell,
  input  logic [2:0]                           ray_neg,
  input  logic [3*TIME_W-1:0]                  ray_tnext,
  input  logic [3*DELTA_W-1:0]                 ray_tdelta,
  input  logic [TIME_W-1:0]                    ray_texit,
  input  logic [TIME_W-1:0]                    ray_tcur,
  input  logic [1:0]                           ray_major,
  input  logic [3*BRICK_W-1:0]                 ray_size,
  input  logic [ADDR_W-1:0]                    ray_base,
  input  logic [SLOT_W-1:0]                    ray_slot,
  input  logic                                 ray_held,
  input  logic                                 ray_resume,
  input  logic                                 ray_retired,

  // lookup outcome
  output logic                                 outcome_valid,
  output logic [RAY_INDEX_W-1:0]               outcome_ray,
  output entry_outcome_t                       outcome_kind,
  output logic [SLOT_W-1:0]                    outcome_slot,
  output logic                                 outcome_held,
  output logic                                 outcome_resume,

  // jump outcome
  output logic                                 jump_valid,
  output logic [RAY_INDEX_W-1:0]               jump_ray,
  output entry_outcome_t                       jump_kind,
  output logic [3*CELL_W-1:0]                  jump_cell,
  output logic [3*TIME_W-1:0]                  jump_tnext,
  output logic [TIME_W-1:0]                    jump_tcur,
  output logic [SLOT_W-1:0]                    jump_slot,

  // brick store
  input  logic [SLOTS-1:0][TAG_W-1:0]          tag,
  input  logic [SLOTS-1:0]                     lookup_valid,
  input  logic [SLOTS-1:0]                     pending,
  input  logic [SLOTS-1:0]                     busy,
  input  logic [SLOTS-1:0][SUMMARY_W-1:0]      summary,
  input  logic                                 wake_valid,
  input  logic [SLOT_W-1:0]                    wake_slot,
  output logic                                 alloc_valid,
  output logic [SLOT_W-1:0]                    alloc_slot,
  output logic [TAG_W-1:0]                     alloc_tag,
  output logic                                 ref_add_valid,
  output logic [SLOT_W-1:0]                    ref_add_slot,
  output logic                                 release_valid,
  output logic [SLOT_W-1:0]                    release_slot,

  // request queue
  output logic                                 request_valid,
  output logic [ADDR_W-1:0]                    request_addr,
  output logic [SLOT_W-1:0]                    request_slot
);

  // ==========================================================================
  // Priority encoders
  // ==========================================================================

  // Two-level form: the first non-empty group of four, then the first bit
  // inside it, so the depth grows with the log of the width.
  function automatic logic [4:0] first_set_16(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [1:0] group_index;
    logic [1:0] bit_index [4];
    logic [3:0] group_bits;
    for (int g = 0; g < 4; g++) begin
      group_bits   = bits[4*g +: 4];
      group_any[g] = |group_bits;
      bit_index[g] = group_bits[0] ? 2'd0 : group_bits[1] ? 2'd1 : group_bits[2] ? 2'd2 : 2'd3;
    end
    group_index = group_any[0] ? 2'd0 : group_any[1] ? 2'd1 : group_any[2] ? 2'd2 : 2'd3;
    return {|group_any, group_index, bit_index[group_index]};
  endfunction

  function automatic logic [2:0] first_set_4(input logic [3:0] bits);
    return {|bits, bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3};
  endfunction

  // Tags are unique among lookup-valid slots, so the hit vector is one-hot
  // or zero and its index is a plain OR of the set positions.
  function automatic logic [SLOT_W-1:0] encode_16(input logic [15:0] bits);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int s = 0; s < 16; s++) begin
      if (bits[s])
        index = index | SLOT_W'(s);
    end
    return index;
  endfunction

  function automatic logic [TIME_W-1:0] add_time(input logic [TIME_W-1:0] time_value, input logic [DELTA_W+2:0] delta_value);
    logic [TIME_W:0] total;
    total = {1'b0, time_value} + {{(TIME_W - DELTA_W - 2){1'b0}}, delta_value};
    return total[TIME_W] ? TIME_NEVER : total[TIME_W-1:0];
  endfunction

  // ==========================================================================
  // Jump engine control
  // ==========================================================================

  typedef enum logic [3:0] {
    JUMP_IDLE   = 4'd0,
    JUMP_READ   = 4'd1,
    JUMP_SUMS   = 4'd2,
    JUMP_TIMES  = 4'd3,
    JUMP_ARGMIN = 4'd4,
    JUMP_DIFF   = 4'd5,
    JUMP_COUNT  = 4'd6,
    JUMP_SELECT = 4'd7,
    JUMP_MOVE   = 4'd8,
    JUMP_WRITE  = 4'd9
  } jump_stage_t;

  jump_stage_t            jump_stage;
  logic                   jump_start;
  logic [RAY_INDEX_W-1:0] jump_ray_q;

  // ==========================================================================
  // Take stage: ray choice, round robin
  // ==========================================================================

  // The choice is registered, so the context read and the take leave flops.
  // A waiting ray stays waiting until it is taken, because it has no sample
  // in flight that could retire it, so a registered choice stays good once
  // the ray taken in the same cycle is left out.
  logic [RAY_INDEX_W-1:0] last_ray;
  logic [RAYS-1:0]        candidates;
  logic [RAY_INDEX_W-1:0] pick_ray;
  logic                   pick_found;
  logic [RAY_INDEX_W-1:0] pick_q;
  logic                   pick_valid;

  always_comb begin
    logic [RAY_INDEX_W-1:0] index;
    candidates = wait_rays;
    if (take)
      candidates[pick_q] = 1'b0;
    pick_found = 1'b0;
    pick_ray   = '0;
    for (int k = RAYS; k >= 1; k--) begin
      index = last_ray + RAY_INDEX_W'(k);
      if (candidates[index]) begin
        pick_found = 1'b1;
        pick_ray   = index;
      end
    end
  end

  // The jump engine reads its context through the same port, and no ray is
  // taken in that cycle.
  assign take     = pick_valid && (jump_stage != JUMP_READ);
  assign take_ray = pick_q;
  assign ray      = (jump_stage == JUMP_READ) ? jump_ray_q : pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ray   <= '0;
      pick_valid <= 1'b0;
    end else begin
      if (take)
        last_ray <= pick_q;
      pick_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found)
      pick_q <= pick_ray;
  end

  // ==========================================================================
  // Locate stage: brick coordinates and brick address
  // ==========================================================================

  logic                   locate_valid;
  logic [RAY_INDEX_W-1:0] locate_ray;
  logic [CELL_W-1:0]      locate_cell [3];
  logic [2:0]             locate_neg;
  logic [1:0]             locate_major;
  logic [BRICK_W-1:0]     locate_size [3];
  logic [ADDR_W-1:0]      locate_base;
  logic [SLOT_W-1:0]      locate_slot;
  logic                   locate_held;
  logic                   locate_resume;

  always_ff @(posedge clk) begin
    if (!rst_n)
      locate_valid <= 1'b0;
    else
      locate_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      locate_ray <= pick_q;
      for (int a = 0; a < 3; a++) begin
        locate_cell[a] <= ray_cell[CELL_W*a +: CELL_W];
        locate_size[a] <= ray_size[BRICK_W*a +: BRICK_W];
      end
      locate_neg    <= ray_neg;
      locate_major  <= ray_major;
      locate_base   <= ray_base;
      locate_slot   <= ray_slot;
      locate_held   <= ray_held;
      locate_resume <= ray_resume;
    end
  end

  logic [BRICK_W-1:0]     locate_brick [3];
  logic                   locate_in_volume;
  logic [17:0]            morton;
  logic [ADDR_W-1:0]      brick_addr;

  always_comb begin
    locate_in_volume = 1'b1;
    for (int a = 0; a < 3; a++) begin
      locate_brick[a] = locate_cell[a][CELL_W-1:3];
      if (locate_brick[a] > locate_size[a])
        locate_in_volume = 1'b0;
    end
    for (int b = 0; b < BRICK_W; b++) begin
      morton[3*b]     = locate_brick[0][b];
      morton[3*b + 1] = locate_brick[1][b];
      morton[3*b + 2] = locate_brick[2][b];
    end
    // brick bytes 576 = 512 + 64
    brick_addr = locate_base + {{(ADDR_W - 27){1'b0}}, morton, 9'd0} + {{(ADDR_W - 24){1'b0}}, morton, 6'd0};
  end

  // ==========================================================================
  // Check stage: tag compares and free slot
  // ==========================================================================

  // The tag is the brick address itself, so a brick fetched for one
  // configuration is shared with another only when both name the same bytes.
  logic                   check_valid;
  logic [RAY_INDEX_W-1:0] check_ray;
  logic [2:0]             check_local [3];
  logic [2:0]             check_neg;
  logic [1:0]             check_major;
  logic [SLOT_W-1:0]      check_slot;
  logic                   check_held;
  logic                   check_resume;
  logic                   check_in_volume;
  logic [TAG_W-1:0]       lookup_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= locate_valid;
  end

  always_ff @(posedge clk) begin
    if (locate_valid) begin
      check_ray <= locate_ray;
      for (int a = 0; a < 3; a++)
        check_local[a] <= locate_cell[a][2:0];
      check_neg       <= locate_neg;
      check_major     <= locate_major;
      check_slot      <= locate_slot;
      check_held      <= locate_held;
      check_resume    <= locate_resume;
      check_in_volume <= locate_in_volume;
      lookup_tag      <= brick_addr;
    end
  end

  // The decide stage acts on the store in this cycle, and its allocation or
  // reference lands before this ray decides. Both searches therefore see the
  // slots as they will be after that action: the allocated slot holds the
  // new tag, and the allocated or referenced slot is busy.
  logic [SLOTS-1:0]       alloc_onehot;
  logic [SLOTS-1:0]       ref_onehot;
  logic                   alloc_match;
  logic [SLOTS-1:0]       hit_next;
  logic [SLOTS-1:0]       busy_next;
  logic [SLOTS-1:0]       valid_next;
  logic [4:0]             empty_first;
  logic [4:0]             free_first;
  logic [SLOT_W-1:0]      free_slot_next;

  always_comb begin
    alloc_match = (alloc_tag == lookup_tag);
    for (int s = 0; s < SLOTS; s++) begin
      alloc_onehot[s] = alloc_valid && (alloc_slot == SLOT_W'(s));
      ref_onehot[s]   = ref_add_valid && (ref_add_slot == SLOT_W'(s));
      if (alloc_onehot[s])
        hit_next[s] = alloc_match;
      else
        hit_next[s] = lookup_valid[s] && (tag[s] == lookup_tag);
    end
    busy_next      = busy | alloc_onehot | ref_onehot;
    valid_next     = lookup_valid | alloc_onehot;
    empty_first    = first_set_16(~busy_next & ~valid_next);
    free_first     = first_set_16(~busy_next);
    free_slot_next = empty_first[4] ? empty_first[3:0] : free_first[3:0];
  end

  // A ray that has left its brick gives its old slot back here, so the
  // release lands before its new reference.
  assign release_valid = check_valid && check_held && !check_resume;
  assign release_slot  = check_slot;

  // ==========================================================================
  // Decide stage: allocation, reference and summary select
  // ==========================================================================

  logic                   decide_valid;
  logic [RAY_INDEX_W-1:0] decide_ray;
  logic [2:0]             decide_local [3];
  logic [2:0]             decide_neg;
  logic [1:0]             decide_major;
  logic [SLOT_W-1:0]      decide_slot;
  logic                   decide_held;
  logic                   decide_resume;
  logic                   decide_in_volume;
  logic                   decide_any_hit;
  logic [SLOT_W-1:0]      decide_hit_slot;
  logic [SLOT_W-1:0]      decide_free_slot;
  logic [TAG_W-1:0]       decide_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= check_valid;
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      decide_ray <= check_ray;
      for (int a = 0; a < 3; a++)
        decide_local[a] <= check_local[a];
      decide_neg       <= check_neg;
      decide_major     <= check_major;
      decide_slot      <= check_slot;
      decide_held      <= check_held && check_resume;
      decide_resume    <= check_resume;
      decide_in_volume <= check_in_volume;
      decide_any_hit   <= |hit_next;
      decide_hit_slot  <= encode_16(hit_next);
      decide_free_slot <= free_slot_next;
      decide_tag       <= lookup_tag;
    end
  end

  logic                   lookup;
  logic                   park;
  logic [SLOT_W-1:0]      chosen_slot;

  always_comb begin
    lookup = decide_valid && decide_in_volume && !decide_resume;
    park   = lookup && (!decide_any_hit || pending[decide_hit_slot]);
    if (decide_resume)
      chosen_slot = decide_slot;
    else if (decide_any_hit)
      chosen_slot = decide_hit_slot;
    else
      chosen_slot = decide_free_slot;
  end

  assign alloc_valid   = lookup && !decide_any_hit;
  assign alloc_slot    = decide_free_slot;
  assign alloc_tag     = decide_tag;
  assign ref_add_valid = lookup && decide_any_hit;
  assign ref_add_slot  = decide_hit_slot;

  assign request_valid = alloc_valid;
  assign request_addr  = decide_tag;
  assign request_slot  = decide_free_slot;

  // ==========================================================================
  // Slab stage: coarse scan and outcome
  // ==========================================================================

  logic                   slab_valid;
  logic [RAY_INDEX_W-1:0] slab_ray;
  logic [2:0]             local_cell [3];
  logic [2:0]             neg;
  logic [1:0]             major;
  logic [SLOT_W-1:0]      slot;
  logic                   held;
  logic                   parked;
  logic                   outside;
  logic [SUMMARY_W-1:0]   brick_summary;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slab_valid <= 1'b0;
    else
      slab_valid <= decide_valid;
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      slab_ray <= decide_ray;
      for (int a = 0; a < 3; a++)
        local_cell[a] <= decide_local[a];
      neg           <= decide_neg;
      major         <= decide_major;
      slot          <= decide_in_volume ? chosen_slot : decide_slot;
      held          <= decide_held || lookup;
      parked        <= park;
      outside       <= !decide_in_volume;
      brick_summary <= summary[chosen_slot];
    end
  end

  logic [3:0]             face_planes [3];
  logic [3:0]             slab_occupied;
  logic [1:0]             slab_here;
  logic [2:0]             slabs_ahead;
  logic [2:0]             ahead_first;
  logic [1:0]             target_slab;
  logic [3:0]             major_planes;
  logic [3:0]             start_planes [3];
  logic [2:0]             major_axis;
  logic                   major_neg;
  logic [2:0]             major_local;
  logic [3:0]             major_face;

  // Major values of 3 are taken as z, so no index runs past the axes.
  always_comb begin
    for (int a = 0; a < 3; a++)
      face_planes[a] = neg[a] ? {1'b0, local_cell[a]} + 4'd1 : 4'd8 - {1'b0, local_cell[a]};

    case (major)
      2'd0:    major_axis = 3'b001;
      2'd1:    major_axis = 3'b010;
      default: major_axis = 3'b100;
    endcase

    major_neg   = 1'b0;
    major_local = '0;
    major_face  = '0;
    for (int a = 0; a < 3; a++) begin
      if (major_axis[a]) begin
        major_neg   = neg[a];
        major_local = local_cell[a];
        major_face  = face_planes[a];
      end
    end

    for (int k = 0; k < 4; k++) begin
      slab_occupied[k] = 1'b0;
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          case (major)
            2'd0:    slab_occupied[k] = slab_occupied[k] | brick_summary[16*v + 4*u + k];
            2'd1:    slab_occupied[k] = slab_occupied[k] | brick_summary[16*v + 4*k + u];
            default: slab_occupied[k] = slab_occupied[k] | brick_summary[16*k + 4*v + u];
          endcase
        end
      end
    end

    slab_here = major_local[2:1];

    // slab at distance d + 1 along the motion
    for (int d = 0; d < 3; d++) begin
      if (major_neg)
        slabs_ahead[d] = (slab_here > 2'(d)) && slab_occupied[slab_here - 2'(d + 1)];
      else
        slabs_ahead[d] = (slab_here < 2'(3 - d)) && slab_occupied[slab_here + 2'(d + 1)];
    end

    ahead_first = first_set_4({1'b0, slabs_ahead});
    target_slab = major_neg ? slab_here - (ahead_first[1:0] + 2'd1) : slab_here + (ahead_first[1:0] + 2'd1);

    if (!ahead_first[2])
      major_planes = major_face;
    else if (major_neg)
      major_planes = {1'b0, major_local} - {1'b0, target_slab, 1'b1};
    else
      major_planes = {1'b0, target_slab, 1'b0} - {1'b0, major_local};

    for (int a = 0; a < 3; a++)
      start_planes[a] = major_axis[a] ? major_planes : face_planes[a];
  end

  // A ray that needs a jump while the engine is busy goes back to the entry
  // queue with its reference kept, and comes round again. A fill that ends
  // while a ray is on its way to park would miss it, so such a ray goes back
  // in the same way.
  logic woken;
  logic needs_jump;
  logic retry;

  always_comb begin
    woken      = wake_valid && (wake_slot == slot);
    needs_jump = !outside && !parked && !slab_occupied[slab_here];
    jump_start = slab_valid && needs_jump && (jump_stage == JUMP_IDLE);
    retry      = (parked && woken) || (needs_jump && (jump_stage != JUMP_IDLE));
  end

  always_comb begin
    outcome_valid  = slab_valid && !jump_start;
    outcome_ray    = slab_ray;
    outcome_slot   = slot;
    outcome_held   = held;
    outcome_resume = retry;
    if (outside)
      outcome_kind = OUTCOME_DONE;
    else if (retry)
      outcome_kind = OUTCOME_NEXT;
    else if (parked)
      outcome_kind = OUTCOME_PARK;
    else
      outcome_kind = OUTCOME_READY;
  end

  // ==========================================================================
  // Jump engine registers
  // ==========================================================================

  logic [CELL_W-1:0]      walk_cell  [3];
  logic [2:0]             jump_neg;
  logic [TIME_W-1:0]      tnext    [3];
  logic [DELTA_W-1:0]     tdelta   [3];
  logic [TIME_W-1:0]      texit;
  logic [TIME_W-1:0]      tcur;
  logic [BRICK_W-1:0]     size     [3];
  logic [SLOT_W-1:0]      jump_slot_q;
  logic [3:0]             planes   [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_stage <= JUMP_IDLE;
    end else begin
      case (jump_stage)
        JUMP_IDLE:   jump_stage <= jump_start ? JUMP_READ : JUMP_IDLE;
        JUMP_READ:   jump_stage <= JUMP_SUMS;
        JUMP_SUMS:   jump_stage <= JUMP_TIMES;
        JUMP_TIMES:  jump_stage <= JUMP_ARGMIN;
        JUMP_ARGMIN: jump_stage <= JUMP_DIFF;
        JUMP_DIFF:   jump_stage <= JUMP_COUNT;
        JUMP_COUNT:  jump_stage <= JUMP_SELECT;
        JUMP_SELECT: jump_stage <= JUMP_MOVE;
        JUMP_MOVE:   jump_stage <= JUMP_WRITE;
        default:     jump_stage <= JUMP_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (jump_start) begin
      jump_ray_q  <= slab_ray;
      jump_slot_q <= slot;
      for (int a = 0; a < 3; a++)
        planes[a] <= start_planes[a];
    end
  end

  // ==========================================================================
  // Jump datapath
  // ==========================================================================

  // Of the tdelta multiples only 3, 5, 6 and 7 need an adder and a register.
  logic [DELTA_W+2:0]     sum_next [3][4];
  logic [DELTA_W+2:0]     sum      [3][4];
  logic [DELTA_W+2:0]     multiple [3][9];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      sum_next[a][0] = {3'd0, tdelta[a]} + {2'd0, tdelta[a], 1'b0};
      sum_next[a][1] = {3'd0, tdelta[a]} + {1'b0, tdelta[a], 2'b0};
      sum_next[a][2] = {2'd0, tdelta[a], 1'b0} + {1'b0, tdelta[a], 2'b0};
      sum_next[a][3] = {tdelta[a], 3'b0} - {3'd0, tdelta[a]};

      multiple[a][0] = '0;
      multiple[a][1] = {3'd0, tdelta[a]};
      multiple[a][2] = {2'd0, tdelta[a], 1'b0};
      multiple[a][3] = sum[a][0];
      multiple[a][4] = {1'b0, tdelta[a], 2'b0};
      multiple[a][5] = sum[a][1];
      multiple[a][6] = sum[a][2];
      multiple[a][7] = sum[a][3];
      multiple[a][8] = {tdelta[a], 3'b0};
    end
  end

  logic [TIME_W-1:0]      plane_time [3];
  logic [TIME_W-1:0]      plane_time_next [3];
  logic [1:0]             winner;
  logic [1:0]             winner_next;
  logic [TIME_W-1:0]      winner_time;
  logic [TIME_W:0]        gap [3];
  logic [3:0]             moves [3];
  logic [3:0]             moves_next [3];

  // Planes run from 1 to 8, so the multiple for n planes is (n - 1) deltas.
  logic [DELTA_W+2:0]     plane_multiple [3];
  logic [DELTA_W+2:0]     move_multiple  [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      plane_multiple[a] = '0;
      move_multiple[a]  = '0;
      for (int n = 1; n <= 8; n++) begin
        if (planes[a] == 4'(n))
          plane_multiple[a] = multiple[a][n - 1];
      end
      for (int n = 0; n <= 8; n++) begin
        if (moves[a] == 4'(n))
          move_multiple[a] = multiple[a][n];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++)
      plane_time_next[a] = add_time(tnext[a], plane_multiple[a]);

    if ((plane_time[0] <= plane_time[1]) && (plane_time[0] <= plane_time[2]))
      winner_next = 2'd0;
    else if (plane_time[1] <= plane_time[2])
      winner_next = 2'd1;
    else
      winner_next = 2'd2;

    // planes crossed before the winning plane, ties to the lower axis
    for (int b = 0; b < 3; b++) begin
      moves_next[b] = '0;
      if (2'(b) == winner) begin
        moves_next[b] = planes[b];
      end else begin
        for (int j = 0; j < 8; j++) begin
          if ((4'(j) < planes[b]) && !gap[b][TIME_W]) begin
            if (({5'd0, multiple[b][j]} < gap[b]) || (({5'd0, multiple[b][j]} == gap[b]) && (b < int'(winner))))
              moves_next[b] = moves_next[b] + 4'd1;
          end
        end
      end
    end
  end

  logic [DELTA_W+2:0]     advance    [3];
  logic [CELL_W:0]        moved_cell [3];
  logic [CELL_W-1:0]      new_cell   [3];
  logic [TIME_W-1:0]      new_tnext  [3];
  logic                   leaves_volume;
  logic                   leaves_brick;
  logic                   interval_end;

  always_comb begin
    leaves_volume = 1'b0;
    leaves_brick  = 1'b0;
    for (int a = 0; a < 3; a++) begin
      moved_cell[a] = jump_neg[a] ? {1'b0, walk_cell[a]} - {6'd0, moves[a]} : {1'b0, walk_cell[a]} + {6'd0, moves[a]};
      new_cell[a]   = moved_cell[a][CELL_W-1:0];
      new_tnext[a]  = add_time(tnext[a], advance[a]);
      if (moved_cell[a][CELL_W] || (moved_cell[a][CELL_W-1:3] > size[a]))
        leaves_volume = 1'b1;
      if (moved_cell[a][CELL_W:3] != {1'b0, walk_cell[a][CELL_W-1:3]})
        leaves_brick = 1'b1;
    end
    interval_end = (winner_time >= texit);
  end

  entry_outcome_t jump_kind_q;

  always_ff @(posedge clk) begin
    case (jump_stage)
      JUMP_READ: begin
        for (int a = 0; a < 3; a++) begin
          walk_cell[a] <= ray_cell[CELL_W*a +: CELL_W];
          tnext[a]     <= ray_tnext[TIME_W*a +: TIME_W];
          tdelta[a]    <= ray_tdelta[DELTA_W*a +: DELTA_W];
          size[a]      <= ray_size[BRICK_W*a +: BRICK_W];
        end
        jump_neg <= ray_neg;
        texit    <= ray_texit;
        tcur     <= ray_tcur;
      end

      JUMP_SUMS: begin
        for (int a = 0; a < 3; a++)
          for (int k = 0; k < 4; k++)
            sum[a][k] <= sum_next[a][k];
      end

      JUMP_TIMES: begin
        for (int a = 0; a < 3; a++)
          plane_time[a] <= plane_time_next[a];
      end

      JUMP_ARGMIN: begin
        winner      <= winner_next;
        winner_time <= plane_time[winner_next];
      end

      JUMP_DIFF: begin
        for (int b = 0; b < 3; b++)
          gap[b] <= {1'b0, winner_time} - {1'b0, tnext[b]};
      end

      JUMP_COUNT: begin
        for (int b = 0; b < 3; b++)
          moves[b] <= moves_next[b];
      end

      JUMP_SELECT: begin
        for (int a = 0; a < 3; a++)
          advance[a] <= move_multiple[a];
      end

      JUMP_MOVE: begin
        for (int a = 0; a < 3; a++) begin
          walk_cell[a] <= new_cell[a];
          tnext[a]     <= new_tnext[a];
        end
        tcur <= winner_time;
        if (interval_end || leaves_volume)
          jump_kind_q <= OUTCOME_DONE;
        else if (leaves_brick)
          jump_kind_q <= OUTCOME_NEXT;
        else
          jump_kind_q <= OUTCOME_READY;
      end

      default: begin
      end
    endcase
  end

  assign jump_valid = (jump_stage == JUMP_WRITE);
  assign jump_ray   = jump_ray_q;
  assign jump_kind  = jump_kind_q;
  assign jump_cell  = {walk_cell[2], walk_cell[1], walk_cell[0]};
  assign jump_tnext = {tnext[2], tnext[1], tnext[0]};
  assign jump_tcur  = tcur;
  assign jump_slot  = jump_slot_q;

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
      assert (!take || !ray_retired)
        else $error("entry unit took retired ray context %0d", pick_q);
      assert (!check_valid || ($countones(hit_next) <= 1))
        else $error("brick found in more than one slot");
      assert (!(take && locate_valid && (pick_q == locate_ray)) && !(take && check_valid && (pick_q == check_ray))
              && !(take && decide_valid && (pick_q == decide_ray)) && !(take && slab_valid && (pick_q == slab_ray)))
        else $error("ray context %0d taken twice by the entry unit", pick_q);
      assert (!take || wait_rays[pick_q])
        else $error("ray context %0d taken while not waiting", pick_q);
      assert (!(jump_valid && outcome_valid && (jump_ray == outcome_ray)))
        else $error("two entry outcomes for ray context %0d in one cycle", jump_ray);
    end
  end

endmodule
