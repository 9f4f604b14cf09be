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
  output logic [DISP_W-1:0] west_data,
  output logic [DISP_W-1:0] east_data
);

  // ==========================================================================
  // Rays counted per lane
  // ==========================================================================

  logic [3:0]       count      [LANES];
  logic [3:0]       count_next [LANES];
  logic [LANES-1:0] choice_q;
  logic             room_q;
  logic             in_config;
  logic             take;
  logic [LANES-1:0] ray_sent;

  assign in_config = in_data[DISP_W-1];
  assign in_ready  = in_config || room_q;
  assign take      = in_valid && in_ready;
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
  // most that of every higher lane, so ties go to the lowest index. The choice
  // is made from the next counts and registered, which keeps the compare tree
  // off the path from the setup output.
  //
  // The results taken in this cycle come late from the lanes, so each pair is
  // compared on the counts after dispatch in three ways, and the results
  // taken only pick one. A lane that returns a result holds at least one ray.
  logic [3:0]       count_sent [LANES];
  logic             below      [LANES][LANES];
  logic [LANES-1:0] choice;
  logic             room;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      count_sent[k] = count[k] + 4'(ray_sent[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j >= k) begin
          below[k][j] = 1'b0;
        end else if (result_taken[k] == result_taken[j]) begin
          below[k][j] = count_sent[k] < count_sent[j];
        end else if (result_taken[k]) begin
          below[k][j] = count_sent[k] <= count_sent[j];
        end else begin
          below[k][j] = 5'(count_sent[k]) + 5'd1 < 5'(count_sent[j]);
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
  // holds fewer than eight. This keeps the compare tree off the path from
  // the lanes' result valids to room_q.
  always_comb begin
    room = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      room = room || (count_next[k] < 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_q <= '0;
      room_q   <= 1'b0;
    end else begin
      choice_q <= choice;
      room_q   <= room;
    end
  end

  // ==========================================================================
  // Spine: trunk, spine centre, one stage per side
  // ==========================================================================

  logic [LANES-1:0]  trunk_valid;
  logic [DISP_W-1:0] trunk_data;
  logic [LANES-1:0]  centre_valid;
  logic [DISP_W-1:0] centre_data;
  logic [LANES-1:0]  side_valid;
  logic [DISP_W-1:0] west_q;
  logic [DISP_W-1:0] east_q;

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
    trunk_data <= in_data;
  end

  always_ff @(posedge centre_clk) begin
    centre_data <= trunk_data;
  end

  always_ff @(posedge west_clk) begin
    west_q <= centre_data;
  end

  always_ff @(posedge east_clk) begin
    east_q <= centre_data;
  end

  assign lane_valid = side_valid;
  assign west_data  = west_q;
  assign east_data  = east_q;

endmodule
