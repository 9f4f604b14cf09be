// ============================================================================
// vtu_lane.sv: traversal lane partition
// ============================================================================

module vtu_lane
  import vtu_pkg::*;
#(
  parameter int PIPES = vtu_pkg::PIPES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANE_SCAN-1:0]    scan_in,
  output logic [LANE_SCAN-1:0]    scan_out,

  input  logic                    disp_valid,
  input  logic [DISP_W-1:0]       disp_data,

  output logic                    req_valid,
  output logic [ADDR_W-1:0]       req_addr,
  output logic [SLOT_W-1:0]       req_slot,
  input  logic                    req_ready,

  input  logic                    fill_valid,
  input  logic [SLOT_W-1:0]       fill_slot,
  input  logic [FILL_W-1:0]       fill_data,

  output logic                    res_valid,
  output logic [RES_W-1:0]        res_data,
  input  logic                    res_ready
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                 rst_n_q;
  logic                 disp_valid_q;
  logic [DISP_W-1:0]    disp_data_q;
  logic                 req_ready_q;
  logic                 fill_valid_q;
  logic [SLOT_W-1:0]    fill_slot_q;
  logic [FILL_W-1:0]    fill_data_q;
  logic                 res_ready_q;

  // Inputs are captured with no reset so that only wire lies before each
  // flop; the valids are qualified with the registered reset instead.
  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    disp_valid_q <= disp_valid;
    disp_data_q  <= disp_data;
    req_ready_q  <= req_ready;
    fill_valid_q <= fill_valid;
    fill_slot_q  <= fill_slot;
    fill_data_q  <= fill_data;
    res_ready_q  <= res_ready;
  end

  // ==========================================================================
  // Dispatch decode and configuration
  // ==========================================================================

  logic                   ray_accept;
  logic                   config_accept;
  logic [DISP_W-5:0]      disp_payload;

  assign disp_payload  = disp_data_q[DISP_W-5:0];
  assign ray_accept    = rst_n_q && disp_valid_q && !disp_data_q[DISP_W-1];
  assign config_accept = rst_n_q && disp_valid_q && disp_data_q[DISP_W-1] && (disp_data_q[DISP_W-2:DISP_W-4] == 3'd0);

  logic                   config_clk;
  logic [STEP_W-1:0]      cfg_step;
  logic [DEPTH_W-1:0]     cfg_threshold;
  logic [ADDR_W-1:0]      cfg_base;
  logic [3*BRICK_W-1:0]   cfg_size;

  vtu_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_accept || !rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n_q) begin
      cfg_step      <= '0;
      cfg_threshold <= '0;
      cfg_base      <= '0;
      cfg_size      <= '0;
    end else begin
      cfg_step      <= disp_payload[15:0];
      cfg_threshold <= disp_payload[39:16];
      cfg_base      <= disp_payload[87:40];
      cfg_size      <= disp_payload[105:88];
    end
  end

  // ==========================================================================
  // Internal buses
  // ==========================================================================

  // ray table and entry unit
  logic [RAYS-1:0]                      entry_wait;
  logic                                 entry_take;
  logic [RAY_INDEX_W-1:0]               entry_take_ray;
  logic [RAY_INDEX_W-1:0]               entry_ray;
  logic [3*CELL_W-1:0]                  entry_cell;
  logic [2:0]                           entry_neg;
  logic [3*TIME_W-1:0]                  entry_tnext;
  logic [3*DELTA_W-1:0]                 entry_tdelta;
  logic [TIME_W-1:0]                    entry_texit;
  logic [TIME_W-1:0]                    entry_tcur;
  logic [1:0]                           entry_major;
  logic [3*BRICK_W-1:0]                 entry_size;
  logic [ADDR_W-1:0]                    entry_base;
  logic [SLOT_W-1:0]                    entry_slot;
  logic                                 entry_held;
  logic                                 entry_resume;
  logic                                 entry_retired;
  logic                                 outcome_valid;
  logic [RAY_INDEX_W-1:0]               outcome_ray;
  entry_outcome_t                       outcome_kind;
  logic [SLOT_W-1:0]                    outcome_slot;
  logic                                 outcome_held;
  logic                                 outcome_resume;
  logic                                 jump_valid;
  logic [RAY_INDEX_W-1:0]               jump_ray;
  entry_outcome_t                       jump_kind;
  logic [3*CELL_W-1:0]                  jump_cell;
  logic [3*TIME_W-1:0]                  jump_tnext;
  logic [TIME_W-1:0]                    jump_tcur;
  logic [SLOT_W-1:0]                    jump_slot;

  // brick store
  logic [SLOTS-1:0][TAG_W-1:0]          slot_tag;
  logic [SLOTS-1:0]                     slot_lookup_valid;
  logic [SLOTS-1:0]                     slot_pending;
  logic [SLOTS-1:0]                     slot_busy;
  logic [SLOTS-1:0][SUMMARY_W-1:0]      slot_summary;
  logic                                 alloc_valid;
  logic [SLOT_W-1:0]                    alloc_slot;
  logic [TAG_W-1:0]                     alloc_tag;
  logic                                 ref_add_valid;
  logic [SLOT_W-1:0]                    ref_add_slot;
  logic                                 release_entry_valid;
  logic [SLOT_W-1:0]                    release_entry_slot;
  logic                                 release_done_valid;
  logic [SLOT_W-1:0]                    release_done_slot;
  logic                                 wake_valid;
  logic [SLOT_W-1:0]                    wake_slot;
  logic                                 occ_write;
  logic [6:0]                           occ_write_addr;
  logic [63:0]                          occ_wdata;
  logic [PIPES-1:0]                     occ_block;
  logic                                 density_write;
  logic [7:0]                           density_addr;
  logic [FILL_W-1:0]                    density_wdata;

  // requests
  logic                                 request_valid;
  logic [ADDR_W-1:0]                    request_addr;
  logic [SLOT_W-1:0]                    request_slot;

  // results
  logic                                 result_valid;
  logic [RES_W-1:0]                     result_data;

  // pipes and accumulators
  logic [PIPES-1:0]                     load_ready;
  logic [PIPES-1:0]                     load_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    load_ray;
  logic [PIPES-1:0][3*CELL_W-1:0]       load_cell;
  logic [PIPES-1:0][2:0]                load_neg;
  logic [PIPES-1:0][3*TIME_W-1:0]       load_tnext;
  logic [PIPES-1:0][3*DELTA_W-1:0]      load_tdelta;
  logic [PIPES-1:0][TIME_W-1:0]         load_texit;
  logic [PIPES-1:0][TIME_W-1:0]         load_tcur;
  logic [PIPES-1:0][SLOT_W-1:0]         load_slot;
  logic [PIPES-1:0][3*BRICK_W-1:0]      load_size;
  logic [PIPES-1:0]                     wb_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    wb_ray;
  logic [PIPES-1:0]                     wb_end;
  logic [PIPES-1:0][3*CELL_W-1:0]       wb_cell;
  logic [PIPES-1:0][3*TIME_W-1:0]       wb_tnext;
  logic [PIPES-1:0][TIME_W-1:0]         wb_tcur;
  logic [PIPES-1:0]                     issue_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    issue_ray;
  logic [PIPES-1:0]                     drop_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    drop_ray;
  logic [PIPES-1:0]                     step_valid;
  logic [PIPES-1:0]                     occ_ce;
  logic [PIPES-1:0][6:0]                occ_read_addr;
  logic [PIPES-1:0][63:0]               occ_rdata;
  logic [PIPES-1:0]                     dreq_valid;
  logic [2*PIPES-1:0]                   dreq_bank;
  logic [8*PIPES-1:0]                   dreq_addr;
  logic [PIPES-1:0]                     dreq_grant;
  logic [64*PIPES-1:0]                  sample_word;
  logic [PIPES-1:0]                     smp_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    smp_ray;
  logic [PIPES-1:0][2:0]                smp_x;
  logic [PIPES-1:0][TIME_W-1:0]         smp_tcur;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    acc_ray;
  logic [PIPES-1:0][STEP_W-1:0]         acc_step_b2;
  logic [PIPES-1:0][DEPTH_W-1:0]        acc_threshold_b2;
  logic [PIPES-1:0][DEPTH_W-1:0]        acc_depth;
  logic [PIPES-1:0]                     acc_hit;
  logic [RAYS-1:0]                      acc_retired;
  logic [PIPES-1:0]                     wr_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    wr_ray;
  logic [PIPES-1:0][DEPTH_W-1:0]        wr_depth;
  logic [PIPES-1:0]                     wr_hit;
  logic [PIPES-1:0][TIME_W-1:0]         wr_thit;
  logic [PIPES-1:0]                     retire_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    retire_ray;
  logic [PIPES-1:0][TIME_W-1:0]         retire_tcur;
  logic [PIPES-1:0]                     done_valid;
  logic [PIPES-1:0][RAY_INDEX_W-1:0]    done_ray;

  // ==========================================================================
  // Ray table
  // ==========================================================================

  vtu_ray_table #(
    .PIPES (PIPES)
  ) u_ray_table (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .disp_valid       (ray_accept),
    .disp_payload     (disp_payload),
    .cfg_step         (cfg_step),
    .cfg_threshold    (cfg_threshold),
    .cfg_base         (cfg_base),
    .cfg_size         (cfg_size),
    .entry_wait       (entry_wait),
    .entry_take       (entry_take),
    .entry_take_ray   (entry_take_ray),
    .entry_ray        (entry_ray),
    .entry_cell       (entry_cell),
    .entry_neg        (entry_neg),
    .entry_tnext      (entry_tnext),
    .entry_tdelta     (entry_tdelta),
    .entry_texit      (entry_texit),
    .entry_tcur       (entry_tcur),
    .entry_major      (entry_major),
    .entry_size       (entry_size),
    .entry_base       (entry_base),
    .entry_slot       (entry_slot),
    .entry_held       (entry_held),
    .entry_resume     (entry_resume),
    .entry_retired    (entry_retired),
    .outcome_valid    (outcome_valid),
    .outcome_ray      (outcome_ray),
    .outcome_kind     (outcome_kind),
    .outcome_slot     (outcome_slot),
    .outcome_held     (outcome_held),
    .outcome_resume   (outcome_resume),
    .jump_valid       (jump_valid),
    .jump_ray         (jump_ray),
    .jump_kind        (jump_kind),
    .jump_cell        (jump_cell),
    .jump_tnext       (jump_tnext),
    .jump_tcur        (jump_tcur),
    .jump_slot        (jump_slot),
    .wake_valid       (wake_valid),
    .wake_slot        (wake_slot),
    .release_valid    (release_done_valid),
    .release_slot     (release_done_slot),
    .load_ready       (load_ready),
    .load_valid       (load_valid),
    .load_ray         (load_ray),
    .load_cell        (load_cell),
    .load_neg         (load_neg),
    .load_tnext       (load_tnext),
    .load_tdelta      (load_tdelta),
    .load_texit       (load_texit),
    .load_tcur        (load_tcur),
    .load_slot        (load_slot),
    .load_size        (load_size),
    .wb_valid         (wb_valid),
    .wb_ray           (wb_ray),
    .wb_end           (wb_end),
    .wb_cell          (wb_cell),
    .wb_tnext         (wb_tnext),
    .wb_tcur          (wb_tcur),
    .issue_valid      (issue_valid),
    .issue_ray        (issue_ray),
    .drop_valid       (drop_valid),
    .drop_ray         (drop_ray),
    .acc_ray          (acc_ray),
    .acc_step_b2      (acc_step_b2),
    .acc_threshold_b2 (acc_threshold_b2),
    .acc_depth        (acc_depth),
    .acc_hit          (acc_hit),
    .acc_retired      (acc_retired),
    .wr_valid         (wr_valid),
    .wr_ray           (wr_ray),
    .wr_depth         (wr_depth),
    .wr_hit           (wr_hit),
    .wr_thit          (wr_thit),
    .retire_valid     (retire_valid),
    .retire_ray       (retire_ray),
    .retire_tcur      (retire_tcur),
    .done_valid       (done_valid),
    .done_ray         (done_ray),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

  // ==========================================================================
  // Brick entry unit
  // ==========================================================================

  vtu_brick_entry u_brick_entry (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .wait_rays      (entry_wait),
    .take           (entry_take),
    .take_ray       (entry_take_ray),
    .ray            (entry_ray),
    .ray_cell       (entry_cell),
    .ray_neg        (entry_neg),
    .ray_tnext      (entry_tnext),
    .ray_tdelta     (entry_tdelta),
    .ray_texit      (entry_texit),
    .ray_tcur       (entry_tcur),
    .ray_major      (entry_major),
    .ray_size       (entry_size),
    .ray_base       (entry_base),
    .ray_slot       (entry_slot),
    .ray_held       (entry_held),
    .ray_resume     (entry_resume),
    .ray_retired    (entry_retired),
    .outcome_valid  (outcome_valid),
    .outcome_ray    (outcome_ray),
    .outcome_kind   (outcome_kind),
    .outcome_slot   (outcome_slot),
    .outcome_held   (outcome_held),
    .outcome_resume (outcome_resume),
    .jump_valid     (jump_valid),
    .jump_ray       (jump_ray),
    .jump_kind      (jump_kind),
    .jump_cell      (jump_cell),
    .jump_tnext     (jump_tnext),
    .jump_tcur      (jump_tcur),
    .jump_slot      (jump_slot),
    .tag            (slot_tag),
    .lookup_valid   (slot_lookup_valid),
    .pending        (slot_pending),
    .busy           (slot_busy),
    .summary        (slot_summary),
    .wake_valid     (wake_valid),
    .wake_slot      (wake_slot),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_tag      (alloc_tag),
    .ref_add_valid  (ref_add_valid),
    .ref_add_slot   (ref_add_slot),
    .release_valid  (release_entry_valid),
    .release_slot   (release_entry_slot),
    .request_valid  (request_valid),
    .request_addr   (request_addr),
    .request_slot   (request_slot)
  );

  // ==========================================================================
  // Brick store
  // ==========================================================================

  vtu_brick_store #(
    .PIPES (PIPES)
  ) u_brick_store (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .tag                 (slot_tag),
    .lookup_valid        (slot_lookup_valid),
    .pending             (slot_pending),
    .busy                (slot_busy),
    .summary             (slot_summary),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_tag           (alloc_tag),
    .ref_add_valid       (ref_add_valid),
    .ref_add_slot        (ref_add_slot),
    .release_entry_valid (release_entry_valid),
    .release_entry_slot  (release_entry_slot),
    .release_done_valid  (release_done_valid),
    .release_done_slot   (release_done_slot),
    .invalidate          (config_accept),
    .fill_valid          (fill_valid_q && rst_n_q),
    .fill_slot           (fill_slot_q),
    .fill_data           (fill_data_q),
    .wake_valid          (wake_valid),
    .wake_slot           (wake_slot),
    .occ_write           (occ_write),
    .occ_addr            (occ_write_addr),
    .occ_wdata           (occ_wdata),
    .occ_block           (occ_block),
    .density_write       (density_write),
    .density_addr        (density_addr),
    .density_wdata       (density_wdata)
  );

  // ==========================================================================
  // Pipes, accumulators and occupancy copies
  // ==========================================================================

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe

    vtu_step_pipe u_step_pipe (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .load_valid   (load_valid[p]),
      .load_ready   (load_ready[p]),
      .load_ray     (load_ray[p]),
      .load_cell    (load_cell[p]),
      .load_neg     (load_neg[p]),
      .load_tnext   (load_tnext[p]),
      .load_tdelta  (load_tdelta[p]),
      .load_texit   (load_texit[p]),
      .load_tcur    (load_tcur[p]),
      .load_slot    (load_slot[p]),
      .load_summary (slot_summary[load_slot[p]]),
      .load_size    (load_size[p]),
      .wb_valid     (wb_valid[p]),
      .wb_ray       (wb_ray[p]),
      .wb_end       (wb_end[p]),
      .wb_cell      (wb_cell[p]),
      .wb_tnext     (wb_tnext[p]),
      .wb_tcur      (wb_tcur[p]),
      .retire_valid (retire_valid[p]),
      .retire_ray   (retire_ray[p]),
      .occ_ce       (occ_ce[p]),
      .occ_addr     (occ_read_addr[p]),
      .occ_rdata    (occ_rdata[p]),
      .occ_block    (occ_block[p]),
      .dreq_valid   (dreq_valid[p]),
      .dreq_bank    (dreq_bank[2*p +: 2]),
      .dreq_addr    (dreq_addr[8*p +: 8]),
      .dreq_grant   (dreq_grant[p]),
      .smp_valid    (smp_valid[p]),
      .smp_ray      (smp_ray[p]),
      .smp_x        (smp_x[p]),
      .smp_tcur     (smp_tcur[p]),
      .issue_valid  (issue_valid[p]),
      .issue_ray    (issue_ray[p]),
      .drop_valid   (drop_valid[p]),
      .drop_ray     (drop_ray[p]),
      .step_valid   (step_valid[p])
    );

    vtu_accumulator u_accumulator (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .smp_valid        (smp_valid[p]),
      .smp_ray          (smp_ray[p]),
      .smp_x            (smp_x[p]),
      .smp_tcur         (smp_tcur[p]),
      .smp_word         (sample_word[64*p +: 64]),
      .acc_ray          (acc_ray[p]),
      .acc_step_b2      (acc_step_b2[p]),
      .acc_threshold_b2 (acc_threshold_b2[p]),
      .acc_depth        (acc_depth[p]),
      .acc_hit          (acc_hit[p]),
      .acc_retired      (acc_retired),
      .wr_valid         (wr_valid[p]),
      .wr_ray           (wr_ray[p]),
      .wr_depth         (wr_depth[p]),
      .wr_hit           (wr_hit[p]),
      .wr_thit          (wr_thit[p]),
      .retire_valid     (retire_valid[p]),
      .retire_ray       (retire_ray[p]),
      .retire_tcur      (retire_tcur[p]),
      .done_valid       (done_valid[p]),
      .done_ray         (done_ray[p])
    );

    // fill writes win the port
    vtu_occupancy_ram u_occupancy_ram (
      .clk   (clk),
      .ce    (occ_write || occ_ce[p]),
      .we    (occ_write),
      .addr  (occ_write ? occ_write_addr : occ_read_addr[p]),
      .wdata (occ_wdata),
      .rdata (occ_rdata[p])
    );

  end

  // ==========================================================================
  // Density banks
  // ==========================================================================

  logic [3:0]     bank_ce;
  logic [3:0]     bank_we;
  logic [31:0]    bank_addr;
  logic [255:0]   bank_wdata;
  logic [255:0]   bank_rdata;

  vtu_bank_xbar #(
    .PIPES (PIPES)
  ) u_bank_xbar (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .dreq_valid (dreq_valid),
    .dreq_bank  (dreq_bank),
    .dreq_addr  (dreq_addr),
    .dreq_grant (dreq_grant),
    .fill_valid (density_write),
    .fill_addr  (density_addr),
    .fill_data  (density_wdata),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata),
    .rdata_q    (sample_word)
  );

  vtu_density_bank u_density_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wdata (bank_wdata[63:0]),
    .rdata (bank_rdata[63:0])
  );

  vtu_density_bank u_density_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wdata (bank_wdata[127:64]),
    .rdata (bank_rdata[127:64])
  );

  vtu_density_bank u_density_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wdata (bank_wdata[191:128]),
    .rdata (bank_rdata[191:128])
  );

  vtu_density_bank u_density_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wdata (bank_wdata[255:192]),
    .rdata (bank_rdata[255:192])
  );

  // ==========================================================================
  // Request queue and credits
  // ==========================================================================

  localparam int REQ_ENTRY_W = ADDR_W + SLOT_W;

  logic [REQ_ENTRY_W-1:0]     request_queue [REQ_QUEUE];
  logic [2:0]                 request_head;
  logic [2:0]                 request_tail;
  logic [3:0]                 request_count;
  logic [2:0]                 request_credit;
  logic                       request_send;

  assign request_send = (request_count != '0) && (request_credit != '0);

  always_ff @(posedge clk) begin
    if (request_valid)
      request_queue[request_tail] <= {request_addr, request_slot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      request_head   <= '0;
      request_tail   <= '0;
      request_count  <= '0;
      request_credit <= 3'(REQUEST_CREDITS);
      req_valid      <= 1'b0;
    end else begin
      if (request_valid)
        request_tail <= request_tail + 3'd1;
      if (request_send)
        request_head <= request_head + 3'd1;
      request_count  <= request_count + {3'd0, request_valid} - {3'd0, request_send};
      request_credit <= request_credit - {2'd0, request_send} + {2'd0, req_ready_q};
      req_valid      <= request_send;
    end
  end

  always_ff @(posedge clk) begin
    if (request_send)
      {req_addr, req_slot} <= request_queue[request_head];
  end

  // ==========================================================================
  // Result queue and credits
  // ==========================================================================

  logic [RES_QUEUE-1:0]       result_entry_clk;
  logic [RES_W-1:0]           result_queue [RES_QUEUE];
  logic [2:0]                 result_head;
  logic [2:0]                 result_tail;
  logic [3:0]                 result_count;
  logic [2:0]                 result_credit;
  logic                       result_send;

  assign result_send = (result_count != '0) && (result_credit != '0);

  for (genvar e = 0; e < RES_QUEUE; e++) begin : g_result_entry

    vtu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (result_valid && (result_tail == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (result_entry_clk[e])
    );

    logic [RES_W-1:0] entry_q;

    always_ff @(posedge result_entry_clk[e]) begin
      entry_q <= result_data;
    end

    assign result_queue[e] = entry_q;

  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      result_head   <= '0;
      result_tail   <= '0;
      result_count  <= '0;
      result_credit <= 3'(RESULT_CREDITS);
      res_valid     <= 1'b0;
    end else begin
      if (result_valid)
        result_tail <= result_tail + 3'd1;
      if (result_send)
        result_head <= result_head + 3'd1;
      result_count  <= result_count + {3'd0, result_valid} - {3'd0, result_send};
      result_credit <= result_credit - {2'd0, result_send} + {2'd0, res_ready_q};
      res_valid     <= result_send;
    end
  end

  always_ff @(posedge clk) begin
    if (result_send)
      res_data <= result_queue[result_head];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && rst_n_q) begin
      assert (!request_valid || (request_count < 4'(REQ_QUEUE)) || request_send)
        else $error("request queue overflow");
      assert (!result_valid || (result_count < 4'(RES_QUEUE)) || result_send)
        else $error("result queue overflow");
      assert (request_credit + {2'd0, req_ready_q} <= 3'(REQUEST_CREDITS) + {2'd0, request_send})
        else $error("request credits above the limit");
      assert (result_credit + {2'd0, res_ready_q} <= 3'(RESULT_CREDITS) + {2'd0, result_send})
        else $error("result credits above the limit");
    end
  end

endmodule
