// ============================================================================
// vtu.sv: volumetric traversal unit top level
// ============================================================================

module vtu
  import vtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ray_valid,
  input  logic                ray_config,
  input  logic [RAY_W-1:0]    ray_data,
  output logic                ray_ready,

  output logic                req_valid,
  output logic [REQ_W-1:0]    req_data,
  input  logic                req_ready,

  input  logic                fill_valid,
  input  logic [7:0]          fill_tag,
  input  logic [FILL_W-1:0]   fill_data,
  output logic                fill_credit,

  output logic                result_valid,
  output logic [RESULT_W-1:0] result_data,
  input  logic                result_ready,

  input  logic                scan_en,
  input  logic [TOP_SCAN-1:0] scan_in,
  output logic [TOP_SCAN-1:0] scan_out
);

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  // The port register sits at the south edge, then one stage in the trunk,
  // one at the spine centre and one per side before the lanes. The port
  // registers reset from the south stage, and their ready, valid and credit
  // registers from rst_n as well, so the ports close at the first edge that
  // samples rst_n low. They stay closed for RESET_DRAIN cycles after the
  // release, which covers the spine stages and the lanes' own reset
  // register. The rest of the top's logic resets from the trunk stage.
  logic rst_port_q;
  logic rst_trunk_q;
  logic rst_centre_q;
  logic rst_west_q;
  logic rst_east_q;

  vtu_reset_stage u_reset_port (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_port_q)
  );

  vtu_reset_stage u_reset_trunk (
    .clk       (clk),
    .rst_n_in  (rst_port_q),
    .rst_n_out (rst_trunk_q)
  );

  vtu_reset_stage u_reset_centre (
    .clk       (clk),
    .rst_n_in  (rst_trunk_q),
    .rst_n_out (rst_centre_q)
  );

  vtu_reset_stage u_reset_west (
    .clk       (clk),
    .rst_n_in  (rst_centre_q),
    .rst_n_out (rst_west_q)
  );

  vtu_reset_stage u_reset_east (
    .clk       (clk),
    .rst_n_in  (rst_centre_q),
    .rst_n_out (rst_east_q)
  );

  logic [2:0] drain_count;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_port_q) begin
      drain_count <= '0;
      drained     <= 1'b0;
    end else if (!drained) begin
      drain_count <= drain_count + 3'd1;
      drained     <= (drain_count == 3'(RESET_DRAIN - 1));
    end
  end

  // The credit register sees the south reset stage directly, and the pin
  // inside the fetch unit, so that no credit leaves in the cycle after the
  // first edge of a reset.
  logic credits_open;

  assign credits_open = drained && rst_port_q;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                setup_valid;
  logic                setup_config;
  logic [RAY_W-1:0]    setup_data;
  logic                setup_ready;

  vtu_skid_buffer #(
    .WIDTH          (RAY_W + 1),
    .INPUT_REGISTER (1'b1)
  ) u_ray_port (
    .clk       (clk),
    .rst_n     (rst_port_q),
    .pin_rst_n (rst_n),
    .scan_en   (scan_en),
    .enable    (drained),
    .in_valid  (ray_valid),
    .in_data   ({ray_data, ray_config}),
    .in_ready  (ray_ready),
    .out_valid (setup_valid),
    .out_data  ({setup_data, setup_config}),
    .out_ready (setup_ready)
  );

  logic                fetch_valid;
  logic [REQ_W-1:0]    fetch_data;
  logic                fetch_ready;

  vtu_skid_buffer #(
    .WIDTH (REQ_W)
  ) u_req_port (
    .clk       (clk),
    .rst_n     (rst_port_q),
    .pin_rst_n (rst_n),
    .scan_en   (scan_en),
    .enable    (drained),
    .in_valid  (fetch_valid),
    .in_data   (fetch_data),
    .in_ready  (fetch_ready),
    .out_valid (req_valid),
    .out_data  (req_data),
    .out_ready (req_ready)
  );

  logic                collect_valid;
  logic [RESULT_W-1:0] collect_data;
  logic                collect_ready;

  vtu_skid_buffer #(
    .WIDTH (RESULT_W)
  ) u_result_port (
    .clk       (clk),
    .rst_n     (rst_port_q),
    .pin_rst_n (rst_n),
    .scan_en   (scan_en),
    .enable    (drained),
    .in_valid  (collect_valid),
    .in_data   (collect_data),
    .in_ready  (collect_ready),
    .out_valid (result_valid),
    .out_data  (result_data),
    .out_ready (result_ready)
  );

  logic                fill_valid_q;
  logic [7:0]          fill_tag_q;
  logic [FILL_W-1:0]   fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_port_q) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_tag_q  <= fill_tag;
    fill_data_q <= fill_data;
  end

  // Top chains are stitched after synthesis.
  assign scan_out[TOP_SCAN-1:LANES*LANE_SCAN] = '0;

  // ==========================================================================
  // Ray setup and dispatch
  // ==========================================================================

  // The collector's retire queue, whose entries setup counts
  localparam int RETIRE_DEPTH = 4;

  logic                disp_valid;
  logic [DISP_W-1:0]   disp_data;
  logic                disp_ready;
  logic                retire_valid;
  logic                retire_nan;
  logic [31:0]         retire_id;
  logic                retire_credit;

  vtu_ray_setup #(
    .RETIRE_DEPTH (RETIRE_DEPTH)
  ) u_setup (
    .clk           (clk),
    .rst_n         (rst_trunk_q),
    .scan_en       (scan_en),
    .in_valid      (setup_valid),
    .in_config     (setup_config),
    .in_data       (setup_data),
    .in_ready      (setup_ready),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_ready    (disp_ready),
    .retire_valid  (retire_valid),
    .retire_nan    (retire_nan),
    .retire_id     (retire_id),
    .retire_credit (retire_credit)
  );

  logic [LANES-1:0]               lane_disp_valid;
  logic [DISP_W-1:0]              column_disp_data [4];
  logic [LANES-1:0]               lane_res_valid;
  logic [LANES-1:0][RES_W-1:0]    lane_res_data;
  logic [LANES-1:0]               lane_res_ready;

  vtu_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_trunk_q),
    .scan_en      (scan_en),
    .in_valid     (disp_valid),
    .in_data      (disp_data),
    .in_ready     (disp_ready),
    .result_taken (lane_res_valid),
    .lane_valid   (lane_disp_valid),
    .column_data  (column_disp_data)
  );

  // ==========================================================================
  // Brick fetch
  // ==========================================================================

  logic [LANES-1:0]               lane_req_valid;
  logic [LANES-1:0][ADDR_W-1:0]   lane_req_addr;
  logic [LANES-1:0][SLOT_W-1:0]   lane_req_slot;
  logic [LANES-1:0]               lane_req_ready;
  logic [LANES-1:0]               lane_fill_valid;
  logic [SLOT_W-1:0]              column_fill_slot [4];
  logic [FILL_W-1:0]              column_fill_data [4];

  vtu_brick_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_trunk_q),
    .pin_rst_n        (rst_n),
    .scan_en          (scan_en),
    .drained          (credits_open),
    .lane_req_valid   (lane_req_valid),
    .lane_req_addr    (lane_req_addr),
    .lane_req_slot    (lane_req_slot),
    .lane_req_ready   (lane_req_ready),
    .req_valid        (fetch_valid),
    .req_data         (fetch_data),
    .req_ready        (fetch_ready),
    .fill_valid       (fill_valid_q),
    .fill_tag         (fill_tag_q),
    .fill_data        (fill_data_q),
    .fill_credit      (fill_credit),
    .lane_fill_valid  (lane_fill_valid),
    .column_fill_slot (column_fill_slot),
    .column_fill_data (column_fill_data)
  );

  // ==========================================================================
  // Result collector
  // ==========================================================================

  vtu_result_collector #(
    .RETIRE_DEPTH (RETIRE_DEPTH)
  ) u_collector (
    .clk            (clk),
    .rst_n          (rst_trunk_q),
    .scan_en        (scan_en),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .lane_res_ready (lane_res_ready),
    .retire_valid   (retire_valid),
    .retire_nan     (retire_nan),
    .retire_id      (retire_id),
    .retire_credit  (retire_credit),
    .out_valid      (collect_valid),
    .out_data       (collect_data),
    .out_ready      (collect_ready)
  );

  // ==========================================================================
  // Lanes: 0, 1, 4 and 5 west of the trunk, 2, 3, 6 and 7 east
  // ==========================================================================

  vtu_lane u_lane_0 (
    .clk        (clk),
    .rst_n      (rst_west_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .disp_valid (lane_disp_valid[0]),
    .disp_data  (column_disp_data[0]),
    .req_valid  (lane_req_valid[0]),
    .req_addr   (lane_req_addr[0]),
    .req_slot   (lane_req_slot[0]),
    .req_ready  (lane_req_ready[0]),
    .fill_valid (lane_fill_valid[0]),
    .fill_slot  (column_fill_slot[0]),
    .fill_data  (column_fill_data[0]),
    .res_valid  (lane_res_valid[0]),
    .res_data   (lane_res_data[0]),
    .res_ready  (lane_res_ready[0])
  );

  vtu_lane u_lane_1 (
    .clk        (clk),
    .rst_n      (rst_west_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .disp_valid (lane_disp_valid[1]),
    .disp_data  (column_disp_data[1]),
    .req_valid  (lane_req_valid[1]),
    .req_addr   (lane_req_addr[1]),
    .req_slot   (lane_req_slot[1]),
    .req_ready  (lane_req_ready[1]),
    .fill_valid (lane_fill_valid[1]),
    .fill_slot  (column_fill_slot[1]),
    .fill_data  (column_fill_data[1]),
    .res_valid  (lane_res_valid[1]),
    .res_data   (lane_res_data[1]),
    .res_ready  (lane_res_ready[1])
  );

  vtu_lane u_lane_2 (
    .clk        (clk),
    .rst_n      (rst_east_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .disp_valid (lane_disp_valid[2]),
    .disp_data  (column_disp_data[2]),
    .req_valid  (lane_req_valid[2]),
    .req_addr   (lane_req_addr[2]),
    .req_slot   (lane_req_slot[2]),
    .req_ready  (lane_req_ready[2]),
    .fill_valid (lane_fill_valid[2]),
    .fill_slot  (column_fill_slot[2]),
    .fill_data  (column_fill_data[2]),
    .res_valid  (lane_res_valid[2]),
    .res_data   (lane_res_data[2]),
    .res_ready  (lane_res_ready[2])
  );

  vtu_lane u_lane_3 (
    .clk        (clk),
    .rst_n      (rst_east_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .disp_valid (lane_disp_valid[3]),
    .disp_data  (column_disp_data[3]),
    .req_valid  (lane_req_valid[3]),
    .req_addr   (lane_req_addr[3]),
    .req_slot   (lane_req_slot[3]),
    .req_ready  (lane_req_ready[3]),
    .fill_valid (lane_fill_valid[3]),
    .fill_slot  (column_fill_slot[3]),
    .fill_data  (column_fill_data[3]),
    .res_valid  (lane_res_valid[3]),
    .res_data   (lane_res_data[3]),
    .res_ready  (lane_res_ready[3])
  );

  vtu_lane u_lane_4 (
    .clk        (clk),
    .rst_n      (rst_west_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .disp_valid (lane_disp_valid[4]),
    .disp_data  (column_disp_data[0]),
    .req_valid  (lane_req_valid[4]),
    .req_addr   (lane_req_addr[4]),
    .req_slot   (lane_req_slot[4]),
    .req_ready  (lane_req_ready[4]),
    .fill_valid (lane_fill_valid[4]),
    .fill_slot  (column_fill_slot[0]),
    .fill_data  (column_fill_data[0]),
    .res_valid  (lane_res_valid[4]),
    .res_data   (lane_res_data[4]),
    .res_ready  (lane_res_ready[4])
  );

  vtu_lane u_lane_5 (
    .clk        (clk),
    .rst_n      (rst_west_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .disp_valid (lane_disp_valid[5]),
    .disp_data  (column_disp_data[1]),
    .req_valid  (lane_req_valid[5]),
    .req_addr   (lane_req_addr[5]),
    .req_slot   (lane_req_slot[5]),
    .req_ready  (lane_req_ready[5]),
    .fill_valid (lane_fill_valid[5]),
    .fill_slot  (column_fill_slot[1]),
    .fill_data  (column_fill_data[1]),
    .res_valid  (lane_res_valid[5]),
    .res_data   (lane_res_data[5]),
    .res_ready  (lane_res_ready[5])
  );

  vtu_lane u_lane_6 (
    .clk        (clk),
    .rst_n      (rst_east_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .disp_valid (lane_disp_valid[6]),
    .disp_data  (column_disp_data[2]),
    .req_valid  (lane_req_valid[6]),
    .req_addr   (lane_req_addr[6]),
    .req_slot   (lane_req_slot[6]),
    .req_ready  (lane_req_ready[6]),
    .fill_valid (lane_fill_valid[6]),
    .fill_slot  (column_fill_slot[2]),
    .fill_data  (column_fill_data[2]),
    .res_valid  (lane_res_valid[6]),
    .res_data   (lane_res_data[6]),
    .res_ready  (lane_res_ready[6])
  );

  vtu_lane u_lane_7 (
    .clk        (clk),
    .rst_n      (rst_east_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .disp_valid (lane_disp_valid[7]),
    .disp_data  (column_disp_data[3]),
    .req_valid  (lane_req_valid[7]),
    .req_addr   (lane_req_addr[7]),
    .req_slot   (lane_req_slot[7]),
    .req_ready  (lane_req_ready[7]),
    .fill_valid (lane_fill_valid[7]),
    .fill_slot  (column_fill_slot[3]),
    .fill_data  (column_fill_data[3]),
    .res_valid  (lane_res_valid[7]),
    .res_data   (lane_res_data[7]),
    .res_ready  (lane_res_ready[7])
  );

endmodule
