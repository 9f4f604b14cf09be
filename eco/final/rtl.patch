diff -ruN a/rtl/vtu.sv b/rtl/vtu.sv
--- a/rtl/vtu.sv
+++ b/rtl/vtu.sv
@@ -191,31 +191,35 @@
   // The collector's retire queue, whose entries setup counts
   localparam int RETIRE_DEPTH = 4;
 
-  logic                disp_valid;
-  logic [DISP_W-1:0]   disp_data;
-  logic                disp_ready;
-  logic                retire_valid;
-  logic                retire_nan;
-  logic [31:0]         retire_id;
-  logic                retire_credit;
+  logic                  disp_valid;
+  logic [DISP_W-1:0]     disp_data;
+  logic                  disp_ready;
+  logic [3:0]            table_quarter_valid;
+  logic [QUARTER_W-1:0]  table_quarter;
+  logic                  retire_valid;
+  logic                  retire_nan;
+  logic [31:0]           retire_id;
+  logic                  retire_credit;
 
   vtu_ray_setup #(
     .RETIRE_DEPTH (RETIRE_DEPTH)
   ) u_setup (
-    .clk           (clk),
-    .rst_n         (rst_trunk_q),
-    .scan_en       (scan_en),
-    .in_valid      (setup_valid),
-    .in_config     (setup_config),
-    .in_data       (setup_data),
-    .in_ready      (setup_ready),
-    .disp_valid    (disp_valid),
-    .disp_data     (disp_data),
-    .disp_ready    (disp_ready),
-    .retire_valid  (retire_valid),
-    .retire_nan    (retire_nan),
-    .retire_id     (retire_id),
-    .retire_credit (retire_credit)
+    .clk                 (clk),
+    .rst_n               (rst_trunk_q),
+    .scan_en             (scan_en),
+    .in_valid            (setup_valid),
+    .in_config           (setup_config),
+    .in_data             (setup_data),
+    .in_ready            (setup_ready),
+    .disp_valid          (disp_valid),
+    .disp_data           (disp_data),
+    .disp_ready          (disp_ready),
+    .table_quarter_valid (table_quarter_valid),
+    .table_quarter       (table_quarter),
+    .retire_valid        (retire_valid),
+    .retire_nan          (retire_nan),
+    .retire_id           (retire_id),
+    .retire_credit       (retire_credit)
   );
 
   logic [LANES-1:0]               lane_disp_valid;
@@ -225,15 +229,17 @@
   logic [LANES-1:0]               lane_res_ready;
 
   vtu_dispatch u_dispatch (
-    .clk          (clk),
-    .rst_n        (rst_trunk_q),
-    .scan_en      (scan_en),
-    .in_valid     (disp_valid),
-    .in_data      (disp_data),
-    .in_ready     (disp_ready),
-    .result_taken (lane_res_valid),
-    .lane_valid   (lane_disp_valid),
-    .column_data  (column_disp_data)
+    .clk                 (clk),
+    .rst_n               (rst_trunk_q),
+    .scan_en             (scan_en),
+    .in_valid            (disp_valid),
+    .in_data             (disp_data),
+    .in_ready            (disp_ready),
+    .table_quarter_valid (table_quarter_valid),
+    .table_quarter       (table_quarter),
+    .result_taken        (lane_res_valid),
+    .lane_valid          (lane_disp_valid),
+    .column_data         (column_disp_data)
   );
 
   // ==========================================================================
diff -ruN a/rtl/vtu_accumulator.sv b/rtl/vtu_accumulator.sv
--- a/rtl/vtu_accumulator.sv
+++ b/rtl/vtu_accumulator.sv
@@ -11,13 +11,12 @@
   // ------------------------------------------------------------------ sample
   input  logic                   smp_valid,
   input  logic [2:0]             smp_ray,
-  input  logic [2:0]             smp_x,
   input  logic [TIME_W-1:0]      smp_tcur,
-  input  logic [63:0]            smp_word,
+  input  logic [EXT_W-1:0]       smp_extinction,
+  input  logic [STEP_W-1:0]      smp_step_b2,
 
   // ------------------------------------------------------------------ ray table lookup
   output logic [2:0]             acc_ray,
-  input  logic [STEP_W-1:0]      acc_step_b2,
   input  logic [DEPTH_W-1:0]     acc_threshold_b2,
   input  logic [DEPTH_W-1:0]     acc_depth,
   input  logic                   acc_hit,
@@ -39,18 +38,20 @@
 );
 
   // ==========================================================================
-  // Cycle 2: byte select, product, headroom to the threshold
+  // Cycle 4: product, headroom to the threshold
   // ==========================================================================
 
-  logic [7:0]                density;
+  // The product is kept as bits [31:8], whose largest value lies below
+  // 2^24, so only the depth sum saturates.
+  logic [EXT_W+STEP_W-1:0]   full_product;
   logic [DEPTH_W-1:0]        product;
   logic [DEPTH_W:0]          headroom;
   logic                      discard;
 
-  assign acc_ray  = smp_ray;
-  assign density  = smp_word[8*smp_x +: 8];
-  assign product  = density * acc_step_b2;
-  assign headroom = {1'b0, acc_threshold_b2} - {1'b0, acc_depth};
+  assign acc_ray      = smp_ray;
+  assign full_product = smp_extinction * smp_step_b2;
+  assign product      = full_product[EXT_W+STEP_W-1:8];
+  assign headroom     = {1'b0, acc_threshold_b2} - {1'b0, acc_depth};
 
   // The ray table sets its retired flag a cycle after the retire, so the
   // retire register is checked here as well.
@@ -82,11 +83,11 @@
     add_headroom <= headroom;
     add_depth    <= acc_depth;
     add_hit      <= acc_hit;
-    add_nonzero  <= density != 8'd0;
+    add_nonzero  <= smp_extinction != '0;
   end
 
   // ==========================================================================
-  // Cycle 3: depth sum and threshold test
+  // Cycle 5: depth sum and threshold test
   // ==========================================================================
 
   logic                      live;
@@ -136,7 +137,7 @@
     .checking (checking)
   );
 
-  // The depth read in cycle 2 is current only if two samples of a ray are
+  // The depth read in cycle 4 is current only if two samples of a ray are
   // at least two cycles apart.
   always_ff @(posedge clk) begin
     if (checking && rst_n && smp_valid && add_valid) begin
diff -ruN a/rtl/vtu_dispatch.sv b/rtl/vtu_dispatch.sv
--- a/rtl/vtu_dispatch.sv
+++ b/rtl/vtu_dispatch.sv
@@ -5,21 +5,51 @@
 module vtu_dispatch
   import vtu_pkg::*;
 (
-  input  logic              clk,
-  input  logic              rst_n,
-  input  logic              scan_en,
-
-  input  logic              in_valid,
-  input  logic [DISP_W-1:0] in_data,
-  output logic              in_ready,
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 scan_en,
 
-  input  logic [LANES-1:0]  result_taken,
+  input  logic                 in_valid,
+  input  logic [DISP_W-1:0]    in_data,
+  output logic                 in_ready,
 
-  output logic [LANES-1:0]  lane_valid,
-  output logic [DISP_W-1:0] column_data [4]
+  input  logic [3:0]           table_quarter_valid,
+  input  logic [QUARTER_W-1:0] table_quarter,
+
+  input  logic [LANES-1:0]     result_taken,
+
+  output logic [LANES-1:0]     lane_valid,
+  output logic [DISP_W-1:0]    column_data [4]
 );
 
   // ==========================================================================
+  // Extinction table holding register
+  // ==========================================================================
+
+  // Setup writes a quarter a cycle while it holds a kind 1 packet in stage
+  // 1, and this register is read only while that packet is in setup, so it
+  // needs no reset.
+  logic [3:0]                  quarter_clk;
+  logic [3:0][QUARTER_W-1:0]   table_hold;
+
+  for (genvar q = 0; q < 4; q++) begin : g_quarter
+    logic [QUARTER_W-1:0] quarter_q;
+
+    vtu_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (table_quarter_valid[q]),
+      .scan_en   (scan_en),
+      .gated_clk (quarter_clk[q])
+    );
+
+    always_ff @(posedge quarter_clk[q]) begin
+      quarter_q <= table_quarter;
+    end
+
+    assign table_hold[q] = quarter_q;
+  end
+
+  // ==========================================================================
   // Rays counted per lane
   // ==========================================================================
 
@@ -28,15 +58,19 @@
   logic [LANES-1:0] choice_q;
   logic             room_q;
   logic             room_copy_q;
+  logic             empty_q;
+  logic             empty_copy_q;
   logic             in_config;
+  logic             in_table;
   logic             take;
   logic [LANES-1:0] ray_sent;
 
   assign in_config = in_data[DISP_W-1];
-  // The ready goes to setup's shared advance, and is made from a copy of
-  // the room register, which can lie beside setup.
-  assign in_ready  = in_config || room_copy_q;
-  assign take      = in_valid && (in_config || room_q);
+  assign in_table  = in_config && (in_data[DISP_W-2:DISP_W-4] == KIND_TABLE);
+  // The ready goes to setup's shared advance, and is made from copies of
+  // the room and empty registers, which can lie beside setup.
+  assign in_ready  = in_config ? (!in_table || empty_copy_q) : room_copy_q;
+  assign take      = in_valid && (in_config ? (!in_table || empty_q) : room_q);
   assign ray_sent  = (take && !in_config) ? choice_q : '0;
 
   logic checking;
@@ -139,6 +173,35 @@
   end
 
   // ==========================================================================
+  // Drain test for a kind 1 packet
+  // ==========================================================================
+
+  // The test is made from the registered counts, so the lanes' result
+  // valids, which reach the counts across the spine, do not reach it. A
+  // ray sent in this cycle is not yet in its count and closes the test.
+  logic lanes_empty;
+
+  always_comb begin
+    lanes_empty = 1'b1;
+    for (int k = 0; k < LANES; k++) begin
+      lanes_empty = lanes_empty && (count[k] == 4'd0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      empty_q      <= 1'b0;
+      empty_copy_q <= 1'b0;
+    end else begin
+      empty_q      <= lanes_empty && (ray_sent == '0);
+      empty_copy_q <= lanes_empty && (ray_sent == '0);
+    end
+  end
+
+  table_drained : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(take && in_table) || lanes_empty)
+    else $error("kind 1 packet taken while a lane holds rays");
+
+  // ==========================================================================
   // Spine: trunk, spine centre, one stage per column of lanes
   // ==========================================================================
 
@@ -180,7 +243,7 @@
   );
 
   always_ff @(posedge trunk_clk) begin
-    trunk_data <= in_data;
+    trunk_data <= in_table ? {in_data[DISP_W-1:TABLE_W], table_hold} : in_data;
   end
 
   always_ff @(posedge centre_clk) begin
diff -ruN a/rtl/vtu_extinction.sv b/rtl/vtu_extinction.sv
--- a/rtl/vtu_extinction.sv
+++ b/rtl/vtu_extinction.sv
@@ -0,0 +1,153 @@
+// ============================================================================
+// vtu_extinction.sv: extinction table and density interpolation
+// ============================================================================
+
+module vtu_extinction
+  import vtu_pkg::*;
+(
+  input  logic                   clk,
+  input  logic                   rst_n,
+  input  logic                   scan_en,
+
+  // ------------------------------------------------------------------ table
+  input  logic                   table_write,
+  input  logic [TABLE_W-1:0]     table_data,
+  output logic [TABLE_W-1:0]     table_entries,
+
+  // ------------------------------------------------------------------ sample
+  input  logic                   smp_valid,
+  input  logic [2:0]             smp_ray,
+  input  logic [2:0]             smp_x,
+  input  logic [TIME_W-1:0]      smp_tcur,
+  input  logic [63:0]            smp_word,
+
+  // ------------------------------------------------------------------ ray table lookup
+  output logic [2:0]             step_ray,
+  input  logic [STEP_W-1:0]      step_b2,
+
+  // ------------------------------------------------------------------ extinction
+  output logic                   ext_valid,
+  output logic [2:0]             ext_ray,
+  output logic [TIME_W-1:0]      ext_tcur,
+  output logic [EXT_W-1:0]       ext_value,
+  output logic [STEP_W-1:0]      ext_step_b2
+);
+
+  // ==========================================================================
+  // Table
+  // ==========================================================================
+
+  // The lane chooses between the broadcast and the identity, and enables
+  // the write on a load or a reset, so the entries need no reset here.
+  logic                                   table_clk;
+  logic [TABLE_ENTRIES-1:0][EXT_W-1:0]    entry;
+
+  vtu_clock_gate u_table_gate (
+    .clk       (clk),
+    .enable    (table_write),
+    .scan_en   (scan_en),
+    .gated_clk (table_clk)
+  );
+
+  always_ff @(posedge table_clk) begin
+    entry <= table_data;
+  end
+
+  assign table_entries = entry;
+
+  // ==========================================================================
+  // Cycle 2: byte select, segment decode, entry reads
+  // ==========================================================================
+
+  logic [7:0]          density;
+  logic [3:0]          segment;
+  logic [3:0]          fraction;
+  logic [EXT_W-1:0]    low_entry;
+  logic [EXT_W-1:0]    high_entry;
+
+  assign density  = smp_word[8*smp_x +: 8];
+  assign segment  = density[7:4];
+  assign fraction = density[3:0];
+
+  // entries j and j + 1 with j = min(segment, 14)
+  always_comb begin
+    low_entry  = entry[TABLE_ENTRIES-2];
+    high_entry = entry[TABLE_ENTRIES-1];
+    for (int k = 0; k < TABLE_ENTRIES - 2; k++) begin
+      if (segment == 4'(k)) begin
+        low_entry  = entry[k];
+        high_entry = entry[k+1];
+      end
+    end
+  end
+
+  logic                  pick_valid;
+  logic [2:0]            pick_ray;
+  logic [TIME_W-1:0]     pick_tcur;
+  logic [EXT_W-1:0]      pick_low;
+  logic [EXT_W-1:0]      pick_high;
+  logic [3:0]            pick_fraction;
+  logic                  pick_last;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pick_valid <= 1'b0;
+    end else begin
+      pick_valid <= smp_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pick_ray      <= smp_ray;
+    pick_tcur     <= smp_tcur;
+    pick_low      <= low_entry;
+    pick_high     <= high_entry;
+    pick_fraction <= fraction;
+    pick_last     <= segment == 4'(TABLE_ENTRIES - 1);
+  end
+
+  // ==========================================================================
+  // Cycle 3: interpolation, clamp, step_b2 read
+  // ==========================================================================
+
+  // The last segment carries the slope of entries 14 and 15 on from entry
+  // 15, so its sum can fall below zero or pass the format, and is clamped.
+  logic signed [EXT_W:0]      slope;
+  logic [EXT_W-1:0]           start;
+  logic signed [EXT_W+5:0]    interpolated;
+  logic [EXT_W-1:0]           value;
+
+  assign slope        = $signed({1'b0, pick_high}) - $signed({1'b0, pick_low});
+  assign start        = pick_last ? pick_high : pick_low;
+  assign interpolated = $signed({2'b00, start, 4'b0000}) + slope * $signed({1'b0, pick_fraction});
+
+  always_comb begin
+    if (interpolated[EXT_W+5]) begin
+      value = '0;
+    end else if (interpolated[EXT_W+4]) begin
+      value = '1;
+    end else begin
+      value = interpolated[EXT_W+3:4];
+    end
+  end
+
+  // step_b2 is fixed for the ray's life, so it is read a cycle ahead of the
+  // product and both operands of the multiplier come from flops.
+  assign step_ray = pick_ray;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ext_valid <= 1'b0;
+    end else begin
+      ext_valid <= pick_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    ext_ray     <= pick_ray;
+    ext_tcur    <= pick_tcur;
+    ext_value   <= value;
+    ext_step_b2 <= step_b2;
+  end
+
+endmodule
diff -ruN a/rtl/vtu_lane.sv b/rtl/vtu_lane.sv
--- a/rtl/vtu_lane.sv
+++ b/rtl/vtu_lane.sv
@@ -65,11 +65,13 @@
 
   logic                   ray_accept;
   logic                   config_accept;
+  logic                   table_load;
   logic [DISP_W-5:0]      disp_payload;
 
   assign disp_payload  = disp_data_q[DISP_W-5:0];
   assign ray_accept    = rst_n_q && disp_valid_q && !disp_data_q[DISP_W-1];
-  assign config_accept = rst_n_q && disp_valid_q && disp_data_q[DISP_W-1] && (disp_data_q[DISP_W-2:DISP_W-4] == 3'd0);
+  assign config_accept = rst_n_q && disp_valid_q && disp_data_q[DISP_W-1] && (disp_data_q[DISP_W-2:DISP_W-4] == KIND_VOLUME);
+  assign table_load    = rst_n_q && disp_valid_q && disp_data_q[DISP_W-1] && (disp_data_q[DISP_W-2:DISP_W-4] == KIND_TABLE);
 
   logic                   config_clk;
   logic [STEP_W-1:0]      cfg_step;
@@ -99,6 +101,18 @@
   end
 
   // ==========================================================================
+  // Extinction table load
+  // ==========================================================================
+
+  // Every pipe's table takes the same write, so the reset value is chosen
+  // once here. A reset wins over a load in the same cycle.
+  logic                   table_write;
+  logic [TABLE_W-1:0]     table_data;
+
+  assign table_write = table_load || !rst_n_q;
+  assign table_data  = rst_n_q ? disp_payload[TABLE_W-1:0] : TABLE_IDENTITY;
+
+  // ==========================================================================
   // Internal buses
   // ==========================================================================
 
@@ -203,8 +217,15 @@
   logic [PIPES-1:0][RAY_INDEX_W-1:0]    smp_ray;
   logic [PIPES-1:0][2:0]                smp_x;
   logic [PIPES-1:0][TIME_W-1:0]         smp_tcur;
+  logic [PIPES-1:0][TABLE_W-1:0]        table_entries;
+  logic [PIPES-1:0][RAY_INDEX_W-1:0]    lookup_step_ray;
+  logic [PIPES-1:0][STEP_W-1:0]         lookup_step_b2;
+  logic [PIPES-1:0]                     ext_valid;
+  logic [PIPES-1:0][RAY_INDEX_W-1:0]    ext_ray;
+  logic [PIPES-1:0][TIME_W-1:0]         ext_tcur;
+  logic [PIPES-1:0][EXT_W-1:0]          ext_value;
+  logic [PIPES-1:0][STEP_W-1:0]         ext_step_b2;
   logic [PIPES-1:0][RAY_INDEX_W-1:0]    acc_ray;
-  logic [PIPES-1:0][STEP_W-1:0]         acc_step_b2;
   logic [PIPES-1:0][DEPTH_W-1:0]        acc_threshold_b2;
   logic [PIPES-1:0][DEPTH_W-1:0]        acc_depth;
   logic [PIPES-1:0]                     acc_hit;
@@ -232,6 +253,7 @@
     .scan_en          (scan_en),
     .disp_valid       (ray_accept),
     .disp_payload     (disp_payload),
+    .table_load       (table_load),
     .cfg_step         (cfg_step),
     .cfg_threshold    (cfg_threshold),
     .cfg_base         (cfg_base),
@@ -291,8 +313,9 @@
     .issue_ray        (issue_ray),
     .drop_valid       (drop_valid),
     .drop_ray         (drop_ray),
+    .lookup_step_ray  (lookup_step_ray),
+    .lookup_step_b2   (lookup_step_b2),
     .acc_ray          (acc_ray),
-    .acc_step_b2      (acc_step_b2),
     .acc_threshold_b2 (acc_threshold_b2),
     .acc_depth        (acc_depth),
     .acc_hit          (acc_hit),
@@ -407,7 +430,7 @@
   );
 
   // ==========================================================================
-  // Pipes, accumulators and occupancy copies
+  // Pipes, extinction units, accumulators and occupancy copies
   // ==========================================================================
 
   for (genvar p = 0; p < PIPES; p++) begin : g_pipe
@@ -454,16 +477,36 @@
       .step_valid   (step_valid[p])
     );
 
+    vtu_extinction u_extinction (
+      .clk           (clk),
+      .rst_n         (rst_n_q),
+      .scan_en       (scan_en),
+      .table_write   (table_write),
+      .table_data    (table_data),
+      .table_entries (table_entries[p]),
+      .smp_valid     (smp_valid[p]),
+      .smp_ray       (smp_ray[p]),
+      .smp_x         (smp_x[p]),
+      .smp_tcur      (smp_tcur[p]),
+      .smp_word      (sample_word[64*p +: 64]),
+      .step_ray      (lookup_step_ray[p]),
+      .step_b2       (lookup_step_b2[p]),
+      .ext_valid     (ext_valid[p]),
+      .ext_ray       (ext_ray[p]),
+      .ext_tcur      (ext_tcur[p]),
+      .ext_value     (ext_value[p]),
+      .ext_step_b2   (ext_step_b2[p])
+    );
+
     vtu_accumulator u_accumulator (
       .clk              (clk),
       .rst_n            (rst_n_q),
-      .smp_valid        (smp_valid[p]),
-      .smp_ray          (smp_ray[p]),
-      .smp_x            (smp_x[p]),
-      .smp_tcur         (smp_tcur[p]),
-      .smp_word         (sample_word[64*p +: 64]),
+      .smp_valid        (ext_valid[p]),
+      .smp_ray          (ext_ray[p]),
+      .smp_tcur         (ext_tcur[p]),
+      .smp_extinction   (ext_value[p]),
+      .smp_step_b2      (ext_step_b2[p]),
       .acc_ray          (acc_ray[p]),
-      .acc_step_b2      (acc_step_b2[p]),
       .acc_threshold_b2 (acc_threshold_b2[p]),
       .acc_depth        (acc_depth[p]),
       .acc_hit          (acc_hit[p]),
@@ -679,6 +722,10 @@
         else $error("request credits above the limit");
       assert (result_credit + {2'd0, res_ready_q} <= 3'(RESULT_CREDITS) + {2'd0, result_send})
         else $error("result credits above the limit");
+      for (int p = 1; p < PIPES; p++) begin
+        assert (table_entries[p] == table_entries[0])
+          else $error("extinction table of pipe %0d differs from pipe 0", p);
+      end
     end
   end
 
diff -ruN a/rtl/vtu_pkg.sv b/rtl/vtu_pkg.sv
--- a/rtl/vtu_pkg.sv
+++ b/rtl/vtu_pkg.sv
@@ -12,7 +12,8 @@
   localparam int REQUEST_CREDITS = 4;
   localparam int RESULT_CREDITS  = 3;
   localparam int FILL_CREDITS    = 8;
-  localparam int EXIT_BOUND      = 3;
+  localparam int EXIT_BOUND      = 5;
+  localparam int RETIRE_DELAY    = 6;
 
   // ------------------------------------------------------------------ ports
   localparam int RAY_W    = 288;
@@ -33,6 +34,7 @@
   localparam int BRICK_W  = 6;
   localparam int DEPTH_W  = 24;
   localparam int STEP_W   = 16;
+  localparam int EXT_W    = 16;
 
   localparam logic [TIME_W-1:0] TIME_NEVER = '1;
 
@@ -48,6 +50,17 @@
   localparam int REQ_QUEUE   = 8;
   localparam int RES_QUEUE   = 8;
 
+  // ------------------------------------------------------------------ extinction table
+  localparam int         TABLE_ENTRIES = 16;
+  localparam int         TABLE_W       = TABLE_ENTRIES * EXT_W;
+  localparam int         QUARTER_W     = TABLE_W / 4;
+  localparam logic [2:0] KIND_VOLUME   = 3'd0;
+  localparam logic [2:0] KIND_TABLE    = 3'd1;
+
+  // entry k = 4096 k, which gives the base revision's depth for every byte
+  localparam logic [TABLE_W-1:0] TABLE_IDENTITY =
+    256'hF000_E000_D000_C000_B000_A000_9000_8000_7000_6000_5000_4000_3000_2000_1000_0000;
+
   typedef enum logic [1:0] {
     OUTCOME_PARK  = 2'd0,
     OUTCOME_READY = 2'd1,
@@ -67,4 +80,10 @@
   // ------------------------------------------------------------------ top reset
   localparam int          RESET_DRAIN      = 7;
 
+  // ------------------------------------------------------------------ checks
+  // Largest early-exit interval without a bank conflict over every stepping
+  // pipe of a simulation, in cycles, or -1 before the first. Only the pipes'
+  // final assertions write and read it (vtu_step_pipe).
+  int early_exit_worst = -1;
+
 endpackage
diff -ruN a/rtl/vtu_ray_setup.sv b/rtl/vtu_ray_setup.sv
--- a/rtl/vtu_ray_setup.sv
+++ b/rtl/vtu_ray_setup.sv
@@ -7,23 +7,26 @@
 #(
   parameter int RETIRE_DEPTH = 4
 ) (
-  input  logic              clk,
-  input  logic              rst_n,
-  input  logic              scan_en,
-
-  input  logic              in_valid,
-  input  logic              in_config,
-  input  logic [RAY_W-1:0]  in_data,
-  output logic              in_ready,
-
-  output logic              disp_valid,
-  output logic [DISP_W-1:0] disp_data,
-  input  logic              disp_ready,
-
-  output logic              retire_valid,
-  output logic              retire_nan,
-  output logic [31:0]       retire_id,
-  input  logic              retire_credit
+  input  logic                 clk,
+  input  logic                 rst_n,
+  input  logic                 scan_en,
+
+  input  logic                 in_valid,
+  input  logic                 in_config,
+  input  logic [RAY_W-1:0]     in_data,
+  output logic                 in_ready,
+
+  output logic                 disp_valid,
+  output logic [DISP_W-1:0]    disp_data,
+  input  logic                 disp_ready,
+
+  output logic [3:0]           table_quarter_valid,
+  output logic [QUARTER_W-1:0] table_quarter,
+
+  output logic                 retire_valid,
+  output logic                 retire_nan,
+  output logic [31:0]          retire_id,
+  input  logic                 retire_credit
 );
 
   localparam int STAGES = 22;
@@ -41,23 +44,34 @@
   logic [STAGES:1]    load_valid;
   logic [STAGES:1]    stage_clk;
   logic               out_config;
+  logic               out_table;
   logic               out_retire;
   logic               config_busy;
+  logic               table_busy;
+  logic               table_wait;
+  logic [STAGES:2]    table_mark;
   logic               hold;
   logic               in_take;
   logic               s1_pass;
   logic               s1_config;
   logic               s1_kind_zero;
+  logic               s1_kind_one;
+  logic               s1_table;
   logic [RAY_W-1:0]   s1_data;
+  logic [3:0]         quarter;
   logic               retire_open_q;
 
-  // A configuration packet waits in stage 1 while a volume configuration is
-  // in flight. Packets of kinds other than 0 are then dropped there.
-  assign hold       = valid[1] && s1_config && config_busy;
+  // A configuration packet waits in stage 1 while one of its own kind is in
+  // flight, and a kind 1 packet also until its last quarter is sent.
+  // Packets of kinds other than 0 and 1 are dropped there.
+  assign s1_table   = s1_config && s1_kind_one;
+  assign table_wait = table_busy || !quarter[3];
+  assign hold       = valid[1] && s1_config && (s1_table ? table_wait : config_busy);
   assign in_ready   = advance && !hold;
   assign in_take    = in_valid && in_ready;
-  assign s1_pass    = valid[1] && !hold && !(s1_config && !s1_kind_zero);
+  assign s1_pass    = valid[1] && !hold && !(s1_config && !s1_kind_zero && !s1_kind_one);
   assign load_valid = {valid[STAGES-1:2], s1_pass, hold || in_take};
+  assign out_table  = table_mark[STAGES];
 
   // A retire is one transfer, taken whenever the collector's queue has room
   assign disp_valid   = valid[STAGES] && !out_retire;
@@ -93,13 +107,34 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       config_busy <= 1'b0;
-    end else if (advance && s1_pass && s1_config) begin
+    end else if (advance && s1_pass && s1_config && !s1_table) begin
       config_busy <= 1'b1;
-    end else if (disp_valid && disp_ready && out_config) begin
+    end else if (disp_valid && disp_ready && out_config && !out_table) begin
       config_busy <= 1'b0;
     end
   end
 
+  // Only one kind 1 packet is in the pipeline at a time, so the holding
+  // register beside dispatch is still its own when it reaches the output.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_busy <= 1'b0;
+    end else if (advance && s1_pass && s1_table) begin
+      table_busy <= 1'b1;
+    end else if (disp_valid && disp_ready && out_table) begin
+      table_busy <= 1'b0;
+    end
+  end
+
+  // kind 1 marker
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_mark <= '0;
+    end else if (advance) begin
+      table_mark <= {table_mark[STAGES-1:2], s1_pass && s1_table};
+    end
+  end
+
   // Entries of the collector's retire queue are counted here, and each pop
   // there returns one a cycle later, so that no ready crosses the trunk.
   logic [2:0] retire_room;
@@ -296,6 +331,36 @@
   end
 
   assign s1_kind_zero = (s1_data[7:0] == 8'd0);
+  assign s1_kind_one  = (s1_data[7:0] == 8'd1);
+
+  // ==========================================================================
+  // Stage 1: extinction table quarters
+  // ==========================================================================
+
+  // The payload goes up the trunk to the holding register beside dispatch
+  // in four quarters, one a cycle, to keep the trunk within its tracks. A
+  // quarter held in place by a stalled advance is sent again unchanged.
+  logic quarter_send;
+
+  assign quarter_send        = valid[1] && s1_table && !table_busy;
+  assign table_quarter_valid = quarter_send ? quarter : '0;
+
+  always_comb begin
+    table_quarter = '0;
+    for (int q = 0; q < 4; q++) begin
+      table_quarter = table_quarter | ({QUARTER_W{quarter[q]}} & s1_data[16 + QUARTER_W*q +: QUARTER_W]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      quarter <= 4'b0001;
+    end else if (quarter_send && !quarter[3]) begin
+      quarter <= quarter << 1;
+    end else if (advance && s1_pass && s1_table) begin
+      quarter <= 4'b0001;
+    end
+  end
 
   // ==========================================================================
   // Stage 2: field decode, classification, origin, largest exponent
@@ -507,7 +572,7 @@
   logic [CONFIG_W-41:0] config_q;
   logic [3*BRICK_W-1:0] config_size;
 
-  assign config_load = advance && valid[3] && s3_config;
+  assign config_load = advance && valid[3] && s3_config && !table_mark[3];
   assign config_size = config_q[65:48];
 
   vtu_clock_gate u_config_gate (
@@ -927,7 +992,7 @@
   logic        config_depth_load;
   logic [39:0] config_depth_q;
 
-  assign config_depth_load = advance && valid[6] && s6_config;
+  assign config_depth_load = advance && valid[6] && s6_config && !table_mark[6];
 
   vtu_clock_gate u_config_depth_gate (
     .clk       (clk),
@@ -1900,7 +1965,9 @@
   // Outputs
   // ==========================================================================
 
-  assign disp_data  = out_config ? {1'b1, 3'd0, {(DISP_W-4-CONFIG_W){1'b0}}, config_q, config_depth_q}
+  // Dispatch puts the table from its holding register into bits [255:0]
+  // of a kind 1 packet.
+  assign disp_data  = out_config ? {1'b1, out_table ? KIND_TABLE : KIND_VOLUME, {(DISP_W-4-CONFIG_W){1'b0}}, config_q, config_depth_q}
                                  : {1'b0, 3'd0, out_payload};
   assign retire_nan = out_nan;
   assign retire_id  = out_payload[31:0];
diff -ruN a/rtl/vtu_ray_table.sv b/rtl/vtu_ray_table.sv
--- a/rtl/vtu_ray_table.sv
+++ b/rtl/vtu_ray_table.sv
@@ -14,6 +14,7 @@
   // dispatch
   input  logic                                 disp_valid,
   input  logic [DISP_W-5:0]                    disp_payload,
+  input  logic                                 table_load,
   input  logic [STEP_W-1:0]                    cfg_step,
   input  logic [DEPTH_W-1:0]                   cfg_threshold,
   input  logic [ADDR_W-1:0]                    cfg_base,
@@ -82,9 +83,10 @@
   input  logic [PIPES-1:0]                     drop_valid,
   input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    drop_ray,
 
-  // accumulators
+  // extinction units and accumulators
+  input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    lookup_step_ray,
+  output logic [PIPES-1:0][STEP_W-1:0]         lookup_step_b2,
   input  logic [PIPES-1:0][RAY_INDEX_W-1:0]    acc_ray,
-  output logic [PIPES-1:0][STEP_W-1:0]         acc_step_b2,
   output logic [PIPES-1:0][DEPTH_W-1:0]        acc_threshold_b2,
   output logic [PIPES-1:0][DEPTH_W-1:0]        acc_depth,
   output logic [PIPES-1:0]                     acc_hit,
@@ -588,12 +590,12 @@
   end
 
   // ==========================================================================
-  // Accumulator lookups
+  // Extinction and accumulator lookups
   // ==========================================================================
 
   always_comb begin
     for (int p = 0; p < PIPES; p++) begin
-      acc_step_b2[p]      = step_b2[acc_ray[p]];
+      lookup_step_b2[p]   = step_b2[lookup_step_ray[p]];
       acc_threshold_b2[p] = threshold[acc_ray[p]];
       acc_depth[p]        = depth[acc_ray[p]];
       acc_hit[p]          = hit[acc_ray[p]];
@@ -700,6 +702,8 @@
           else $error("retire of ray context %0d outside the sample path", i);
         assert ({1'b0, inflight[i]} + {1'b0, inflight_up[i]} >= {1'b0, inflight_down[i]})
           else $error("in-flight sample count of ray context %0d below zero", i);
+        assert (!table_load || ((life[i] == LIFE_FREE) && (inflight[i] == '0)))
+          else $error("extinction table broadcast while ray context %0d is in use", i);
       end
     end
   end
diff -ruN a/rtl/vtu_step_pipe.sv b/rtl/vtu_step_pipe.sv
--- a/rtl/vtu_step_pipe.sv
+++ b/rtl/vtu_step_pipe.sv
@@ -613,32 +613,32 @@
 
   // Cycle 0 is the first cycle in which dreq_valid offers the retiring
   // sample's address. Nothing after the bank stalls, so the retire arrives
-  // four cycles after the grant, and the issue lies four cycles plus the
-  // read's wait at the crossbar before it. A step is an S2 move, the one
-  // that step_valid counts a cycle later. The ray's last step must fall in
-  // cycle EXIT_BOUND or earlier, later by the wait of a read that met a
-  // bank conflict or a fill write.
-  logic [31:0]             check_cycle;
-  logic [31:0]             request_wait;
-  logic [4:1]              history_valid;
-  logic [4:1][2:0]         history_ray;
-  logic [4:1][31:0]        history_wait;
-  logic [31:0]             retire_issue;
-  logic [31:0]             retire_wait;
-  logic [RAYS-1:0]         stepped;
-  logic [RAYS-1:0][31:0]   stepped_at;
-  logic [RAYS-1:0]         bound_armed;
-  logic [RAYS-1:0][31:0]   bound_issue;
-  logic [RAYS-1:0][31:0]   bound_wait;
-  logic                    s2_step;
-  logic                    s2_retiring;
-  logic                    retired_step;
-  logic [31:0]             retired_issue;
-  logic [31:0]             retired_wait;
+  // RETIRE_DELAY cycles after the grant, and the issue lies RETIRE_DELAY
+  // cycles plus the read's wait at the crossbar before it. A step is an S2
+  // move, the one that step_valid counts a cycle later. The ray's last step
+  // must fall in cycle EXIT_BOUND or earlier, later by the wait of a read
+  // that met a bank conflict or a fill write.
+  logic [31:0]                          check_cycle;
+  logic [31:0]                          request_wait;
+  logic [RETIRE_DELAY:1]                history_valid;
+  logic [RETIRE_DELAY:1][2:0]           history_ray;
+  logic [RETIRE_DELAY:1][31:0]          history_wait;
+  logic [31:0]                          retire_issue;
+  logic [31:0]                          retire_wait;
+  logic [RAYS-1:0]                      stepped;
+  logic [RAYS-1:0][31:0]                stepped_at;
+  logic [RAYS-1:0]                      bound_armed;
+  logic [RAYS-1:0][31:0]                bound_issue;
+  logic [RAYS-1:0][31:0]                bound_wait;
+  logic                                 s2_step;
+  logic                                 s2_retiring;
+  logic                                 retired_step;
+  logic [31:0]                          retired_issue;
+  logic [31:0]                          retired_wait;
 
   assign s2_step      = s2_valid && !s2_fresh && !stall && !cancel2;
-  assign retire_wait  = history_wait[4];
-  assign retire_issue = check_cycle - 32'd4 - retire_wait;
+  assign retire_wait  = history_wait[RETIRE_DELAY];
+  assign retire_issue = check_cycle - 32'(RETIRE_DELAY) - retire_wait;
 
   // A step in the retire's own cycle counts against that retire, so that a
   // pipe which lets the retire slip by a cycle is caught.
@@ -657,7 +657,7 @@
     end else begin
       check_cycle   <= check_cycle + 32'd1;
       request_wait  <= (dreq_valid && !dreq_grant) ? request_wait + 32'd1 : '0;
-      history_valid <= {history_valid[3:1], granted};
+      history_valid <= {history_valid[RETIRE_DELAY-1:1], granted};
       for (int ray = 0; ray < RAYS; ray++) begin
         if (load_fire && load_ray == 3'(ray)) begin
           stepped[ray]     <= 1'b0;
@@ -675,8 +675,8 @@
   end
 
   always_ff @(posedge clk) begin
-    history_ray  <= {history_ray[3:1], test_ray};
-    history_wait <= {history_wait[3:1], request_wait};
+    history_ray  <= {history_ray[RETIRE_DELAY-1:1], test_ray};
+    history_wait <= {history_wait[RETIRE_DELAY-1:1], request_wait};
     for (int ray = 0; ray < RAYS; ray++) begin
       if (s2_step && s2_state.ray == 3'(ray)) begin
         stepped_at[ray] <= check_cycle;
@@ -699,8 +699,8 @@
   // steps before the retire, then any step from the retire on
   always_ff @(posedge clk) begin
     if (checking && rst_n && retire_valid) begin
-      assert (history_valid[4] && history_ray[4] == retire_ray)
-        else $error("retire of ray %0d does not follow its sample issue by four cycles", retire_ray);
+      assert (history_valid[RETIRE_DELAY] && history_ray[RETIRE_DELAY] == retire_ray)
+        else $error("retire of ray %0d does not follow its sample issue by %0d cycles", retire_ray, RETIRE_DELAY);
       if (stepped[retire_ray] && stepped_at[retire_ray] >= retire_issue) begin
         assert (stepped_at[retire_ray] - retire_issue <= 32'(EXIT_BOUND) + retire_wait)
           else $error("ray %0d stepped %0d cycles after its retiring sample issued, %0d of them waiting for the bank",
@@ -714,4 +714,43 @@
     end
   end
 
+  // The early-exit figure: the longest interval, as the checks above measure
+  // it, of a ray whose retiring read met no bank conflict or fill write
+  // (Design Specification, section 9.3), with a bit that says whether one
+  // was measured. It drives nothing but the final assertion below, so
+  // synthesis removes it. At the end of a simulation each pipe merges its
+  // figure into vtu_pkg::early_exit_worst, and the assertion prints the
+  // merged figure, so that the last line printed holds the largest over
+  // every pipe.
+  logic        clear_retire;
+  logic        clear_step;
+  logic [31:0] retire_interval;
+  logic [31:0] step_interval;
+  logic [32:0] exit_worst = '0;
+
+  assign clear_retire    = checking && rst_n && retire_valid && retire_wait == 0 && stepped[retire_ray]
+                           && stepped_at[retire_ray] >= retire_issue;
+  assign retire_interval = stepped_at[retire_ray] - retire_issue;
+  assign clear_step      = checking && rst_n && retired_step && retired_wait == 0;
+  assign step_interval   = check_cycle - retired_issue;
+
+  function automatic logic [32:0] longer(logic [32:0] held, logic measured, logic [31:0] interval);
+    return (measured && (!held[32] || interval > held[31:0])) ? {1'b1, interval} : held;
+  endfunction
+
+  always_ff @(posedge clk) begin
+    exit_worst <= longer(longer(exit_worst, clear_retire, retire_interval), clear_step, step_interval);
+  end
+
+  final begin
+    if (exit_worst[32] && int'(exit_worst[31:0]) > vtu_pkg::early_exit_worst)
+      vtu_pkg::early_exit_worst = int'(exit_worst[31:0]);
+    if (vtu_pkg::early_exit_worst >= 0)
+      assert (vtu_pkg::early_exit_worst <= EXIT_BOUND)
+        $display("FIGURE early_exit_cycles %0d", vtu_pkg::early_exit_worst);
+      else
+        $error("early exit of %0d cycles without a bank conflict, over the bound of %0d",
+               vtu_pkg::early_exit_worst, EXIT_BOUND);
+  end
+
 endmodule
--- a/design.json
+++ b/design.json
@@ -8,6 +8,7 @@
     "rtl/vtu_occupancy_ram.sv",
     "rtl/vtu_bank_xbar.sv",
     "rtl/vtu_step_pipe.sv",
+    "rtl/vtu_extinction.sv",
     "rtl/vtu_accumulator.sv",
     "rtl/vtu_brick_store.sv",
     "rtl/vtu_brick_entry.sv",
diff -ruN a/designs/vtu_lane.json b/designs/vtu_lane.json
--- a/designs/vtu_lane.json
+++ b/designs/vtu_lane.json
@@ -8,6 +8,7 @@
     "rtl/vtu_occupancy_ram.sv",
     "rtl/vtu_bank_xbar.sv",
     "rtl/vtu_step_pipe.sv",
+    "rtl/vtu_extinction.sv",
     "rtl/vtu_accumulator.sv",
     "rtl/vtu_brick_store.sv",
     "rtl/vtu_brick_entry.sv",
