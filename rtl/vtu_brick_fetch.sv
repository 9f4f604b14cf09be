// ============================================================================
// vtu_brick_fetch.sv: brick request merge, fill routing, fill credits
// ============================================================================

module vtu_brick_fetch
  import vtu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pin_rst_n,
  input  logic                           scan_en,
  input  logic                           drained,

  input  logic [LANES-1:0]               lane_req_valid,
  input  logic [LANES-1:0][ADDR_W-1:0]   lane_req_addr,
  input  logic [LANES-1:0][SLOT_W-1:0]   lane_req_slot,
  output logic [LANES-1:0]               lane_req_ready,

  output logic                           req_valid,
  output logic [REQ_W-1:0]               req_data,
  input  logic                           req_ready,

  input  logic                           fill_valid,
  input  logic [7:0]                     fill_tag,
  input  logic [FILL_W-1:0]              fill_data,
  output logic                           fill_credit,

  output logic [LANES-1:0]               lane_fill_valid,
  output logic [SLOT_W-1:0]              column_fill_slot [4],
  output logic [FILL_W-1:0]              column_fill_data [4]
);

  localparam int ENTRY_W = ADDR_W + SLOT_W;

  // ==========================================================================
  // Request queues and merge
  // ==========================================================================

  logic [LANES-1:0]              queue_valid_next;
  logic [LANES-1:0][ENTRY_W-1:0] queue_head;
  logic [LANES-1:0]              grant;
  logic [LANES-1:0]              pop;
  logic [ENTRY_W-1:0]            merged;
  logic [2:0]                    merged_lane;

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    vtu_lane_queue #(
      .WIDTH (ENTRY_W),
      .DEPTH (REQUEST_CREDITS)
    ) u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .push            (lane_req_valid[k]),
      .push_data       ({lane_req_slot[k], lane_req_addr[k]}),
      .pop             (pop[k]),
      .head_valid_next (queue_valid_next[k]),
      .head_data       (queue_head[k]),
      .credit          (lane_req_ready[k])
    );
  end

  vtu_round_robin #(
    .N (LANES)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request_next (queue_valid_next),
    .accept       (merge_load),
    .grant        (grant)
  );

  always_comb begin
    merged      = '0;
    merged_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      merged      = merged | ({ENTRY_W{grant[k]}} & queue_head[k]);
      merged_lane = merged_lane | ({3{grant[k]}} & 3'(k));
    end
  end

  // The merged request is registered beside the queues, and the port's
  // registers take it from there.
  logic               merge_valid_q;
  logic [REQ_W-1:0]   merge_data_q;
  logic               merge_load;
  logic               merge_clk;

  assign merge_load = !merge_valid_q || req_ready;
  assign pop        = merge_load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else if (merge_load) begin
      merge_valid_q <= (grant != '0);
    end
  end

  vtu_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_load && grant != '0),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data_q <= {{(REQ_W-ADDR_W-SLOT_W-3){1'b0}}, merged_lane, merged};
  end

  assign req_valid = merge_valid_q;
  assign req_data  = merge_data_q;

  // ==========================================================================
  // Fill spine: trunk, spine centre, one stage per column of lanes
  // ==========================================================================

  // Column c holds lanes c and c + 4, as in dispatch
  logic [LANES-1:0]  trunk_valid;
  logic [SLOT_W-1:0] trunk_slot;
  logic [FILL_W-1:0] trunk_data;
  logic [LANES-1:0]  centre_valid;
  logic [SLOT_W-1:0] centre_slot;
  logic [FILL_W-1:0] centre_data;
  logic [LANES-1:0]  side_valid;
  logic              trunk_clk;
  logic              centre_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid  <= '0;
      centre_valid <= '0;
      side_valid   <= '0;
    end else begin
      trunk_valid  <= fill_valid ? LANES'(1) << fill_tag[6:4] : '0;
      centre_valid <= trunk_valid;
      side_valid   <= centre_valid;
    end
  end

  vtu_clock_gate u_trunk_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (trunk_clk)
  );

  vtu_clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (trunk_valid != '0),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  always_ff @(posedge trunk_clk) begin
    trunk_slot <= fill_tag[3:0];
    trunk_data <= fill_data;
  end

  always_ff @(posedge centre_clk) begin
    centre_slot <= trunk_slot;
    centre_data <= trunk_data;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic              column_clk;
    logic [SLOT_W-1:0] slot_q;
    logic [FILL_W-1:0] data_q;

    vtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (centre_valid[c] || centre_valid[c+4]),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      slot_q <= centre_slot;
      data_q <= centre_data;
    end

    assign column_fill_slot[c] = slot_q;
    assign column_fill_data[c] = data_q;
  end

  assign lane_fill_valid = side_valid;

  // ==========================================================================
  // Fill credits
  // ==========================================================================

  // Credits owed to the L1 start at the whole buffer and are paid one a cycle
  // once the reset has drained. Every captured beat is owed back.
  logic [3:0] owed;
  logic       pay;
  logic       credit_q;

  assign pay = drained && (owed != '0);

  // The reset pin holds the credit back from the first edge of a reset. The
  // count it leaves owed is reset two edges later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed     <= 4'(FILL_CREDITS);
      credit_q <= 1'b0;
    end else begin
      owed     <= owed - 4'(pay) + 4'(fill_valid);
      credit_q <= pay && pin_rst_n;
    end
  end

  assign fill_credit = credit_q;

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  owed_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) owed <= 4'(FILL_CREDITS))
    else $error("fill beats exceed the credits returned");

endmodule
