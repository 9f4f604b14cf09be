// ============================================================================
// vtu_brick_fetch.sv: brick request merge, fill routing, fill credits
// ============================================================================

module vtu_brick_fetch
  import vtu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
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
  output logic [SLOT_W-1:0]              west_fill_slot,
  output logic [FILL_W-1:0]              west_fill_data,
  output logic [SLOT_W-1:0]              east_fill_slot,
  output logic [FILL_W-1:0]              east_fill_data
);

  localparam int ENTRY_W = ADDR_W + SLOT_W;

  // ==========================================================================
  // Request queues and merge
  // ==========================================================================

  logic [LANES-1:0]              queue_valid;
  logic [LANES-1:0][ENTRY_W-1:0] queue_head;
  logic [LANES-1:0]              grant;
  logic [LANES-1:0]              pop;
  logic [ENTRY_W-1:0]            merged;
  logic [2:0]                    merged_lane;

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    vtu_lane_queue #(
      .WIDTH (ENTRY_W)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_req_valid[k]),
      .push_data  ({lane_req_slot[k], lane_req_addr[k]}),
      .pop        (pop[k]),
      .head_valid (queue_valid[k]),
      .head_data  (queue_head[k]),
      .credit     (lane_req_ready[k])
    );
  end

  vtu_round_robin #(
    .N (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (queue_valid),
    .accept  (req_ready),
    .grant   (grant)
  );

  assign pop = req_ready ? grant : '0;

  always_comb begin
    merged      = '0;
    merged_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      merged      = merged | ({ENTRY_W{grant[k]}} & queue_head[k]);
      merged_lane = merged_lane | ({3{grant[k]}} & 3'(k));
    end
  end

  assign req_valid = (queue_valid != '0);
  assign req_data  = {{(REQ_W-ADDR_W-SLOT_W-3){1'b0}}, merged_lane, merged};

  // ==========================================================================
  // Fill spine: trunk, spine centre, one stage per side
  // ==========================================================================

  logic [LANES-1:0]  trunk_valid;
  logic [SLOT_W-1:0] trunk_slot;
  logic [FILL_W-1:0] trunk_data;
  logic [LANES-1:0]  centre_valid;
  logic [SLOT_W-1:0] centre_slot;
  logic [FILL_W-1:0] centre_data;
  logic [LANES-1:0]  side_valid;
  logic [SLOT_W-1:0] west_slot_q;
  logic [FILL_W-1:0] west_data_q;
  logic [SLOT_W-1:0] east_slot_q;
  logic [FILL_W-1:0] east_data_q;

  logic trunk_clk;
  logic centre_clk;
  logic west_clk;
  logic east_clk;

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

  // lanes 0, 1, 4 and 5 lie west of the trunk
  vtu_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (centre_valid[0] || centre_valid[1] || centre_valid[4] || centre_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  vtu_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (centre_valid[2] || centre_valid[3] || centre_valid[6] || centre_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge trunk_clk) begin
    trunk_slot <= fill_tag[3:0];
    trunk_data <= fill_data;
  end

  always_ff @(posedge centre_clk) begin
    centre_slot <= trunk_slot;
    centre_data <= trunk_data;
  end

  always_ff @(posedge west_clk) begin
    west_slot_q <= centre_slot;
    west_data_q <= centre_data;
  end

  always_ff @(posedge east_clk) begin
    east_slot_q <= centre_slot;
    east_data_q <= centre_data;
  end

  assign lane_fill_valid = side_valid;
  assign west_fill_slot  = west_slot_q;
  assign west_fill_data  = west_data_q;
  assign east_fill_slot  = east_slot_q;
  assign east_fill_data  = east_data_q;

  // ==========================================================================
  // Fill credits
  // ==========================================================================

  // Credits owed to the L1 start at the whole buffer and are paid one a cycle
  // once the reset has drained. Every captured beat is owed back.
  logic [3:0] owed;
  logic       pay;
  logic       credit_q;

  assign pay = drained && (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed     <= 4'(FILL_CREDITS);
      credit_q <= 1'b0;
    end else begin
      owed     <= owed - 4'(pay) + 4'(fill_valid);
      credit_q <= pay;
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
