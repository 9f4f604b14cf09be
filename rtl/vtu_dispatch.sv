// ============================================================================
// vtu_dispatch.sv: least-loaded lane choice and dispatch spine
// ============================================================================

module vtu_dispatch
  import vtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [DISP_W-1:0] in_data,
  output logic              in_ready,

  input  logic [LANES-1:0]  result_taken,

  output logic [LANES-1:0]  lane_valid,
  output logic [DISP_W-1:0] column_data [4]
);

  // ==========================================================================
  // Rays counted per lane
  // ==========================================================================

  logic [3:0]       count      [LANES];
  logic [3:0]       count_next [LANES];
  logic [LANES-1:0] choice_q;
  logic             room_q;
  logic             room_copy_q;
  logic             in_config;
  logic             take;
  logic [LANES-1:0] ray_sent;

  assign in_config = in_data[DISP_W-1];
  // The ready goes to setup's shared advance, and is made from a copy of
  // the room register, which can lie beside setup.
  assign in_ready  = in_config || room_copy_q;
  assign take      = in_valid && (in_config || room_q);
  assign ray_sent  = (take && !in_config) ? choice_q : '0;

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_count
    always_comb begin
      count_next[k] = count[k];
      if (ray_sent[k] && !result_taken[k]) begin
        count_next[k] = count[k] + 4'd1;
      end else if (!ray_sent[k] && result_taken[k]) begin
        count_next[k] = count[k] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k] <= '0;
      end else begin
        count[k] <= count_next[k];
      end
    end

    count_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) count[k] <= 4'd8)
      else $error("lane %0d holds more than 8 rays", k);
    count_floor : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(count[k] == 4'd0 && result_taken[k]))
      else $error("lane %0d returns a result with no ray counted", k);
  end

  // ==========================================================================
  // Choice for the next cycle
  // ==========================================================================

  // Lane k is chosen when its count is below that of every lower lane and at
  // most that of every higher lane, so ties go to the lowest index. The
  // choice is registered, which keeps the compare tree off the path from the
  // setup output. It counts the ray sent in this cycle, but a result taken
  // in this cycle only from the next, so that the lanes' valids meet no
  // compare. Each pair is compared in the three ways that a ray sent to one
  // of the two or to neither can give, and the ray sent picks one.
  logic             below_same [LANES][LANES];
  logic             below_up   [LANES][LANES];
  logic             below_down [LANES][LANES];
  logic             below      [LANES][LANES];
  logic [LANES-1:0] choice;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        below_same[k][j] = count[k] < count[j];
        below_up[k][j]   = 5'(count[k]) + 5'd1 < 5'(count[j]);
        below_down[k][j] = count[k] <= count[j];
        if (j >= k) begin
          below[k][j] = 1'b0;
        end else if (ray_sent[k]) begin
          below[k][j] = below_up[k][j];
        end else if (ray_sent[j]) begin
          below[k][j] = below_down[k][j];
        end else begin
          below[k][j] = below_same[k][j];
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      choice[k] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < k) begin
          choice[k] = choice[k] && below[k][j];
        end else if (j > k) begin
          choice[k] = choice[k] && !below[j][k];
        end
      end
    end
  end

  // The chosen lane holds the fewest rays, so there is room when any lane
  // holds fewer than eight. A result taken in this cycle opens room in the
  // next.
  logic [LANES-1:0] full_next;

  for (genvar k = 0; k < LANES; k++) begin : g_full
    assign full_next[k] = ray_sent[k] ? (count[k] == 4'd7) : (count[k] == 4'd8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_q    <= '0;
      room_q      <= 1'b0;
      room_copy_q <= 1'b0;
    end else begin
      choice_q    <= choice;
      room_q      <= (full_next != '1);
      room_copy_q <= (full_next != '1);
    end
  end

  // ==========================================================================
  // Spine: trunk, spine centre, one stage per column of lanes
  // ==========================================================================

  // Column c holds lanes c and c + 4, one column on each side of the inner
  // channels and of the trunk, so that a column register lies within one hop
  // of both its lanes.
  logic [LANES-1:0]  trunk_valid;
  logic [DISP_W-1:0] trunk_data;
  logic [LANES-1:0]  centre_valid;
  logic [DISP_W-1:0] centre_data;
  logic [LANES-1:0]  side_valid;
  logic              trunk_clk;
  logic              centre_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid  <= '0;
      centre_valid <= '0;
      side_valid   <= '0;
    end else begin
      trunk_valid  <= take ? (in_config ? '1 : choice_q) : '0;
      centre_valid <= trunk_valid;
      side_valid   <= centre_valid;
    end
  end

  vtu_clock_gate u_trunk_gate (
    .clk       (clk),
    .enable    (take),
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
    trunk_data <= in_data;
  end

  always_ff @(posedge centre_clk) begin
    centre_data <= trunk_data;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic              column_clk;
    logic [DISP_W-1:0] column_q;

    vtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (centre_valid[c] || centre_valid[c+4]),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_q <= centre_data;
    end

    assign column_data[c] = column_q;
  end

  assign lane_valid = side_valid;

endmodule
