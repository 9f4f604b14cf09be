// ============================================================================
// scan_shift_tb.sv: scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
  localparam string LEVEL = "vtu";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "vtu_lane";
`endif
  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 16;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Device
  // Every functional input is held at 0, so nothing but the chains moves.
`ifdef SCAN_TOP
  wire         ray_ready;
  wire         req_valid;
  wire  [63:0] req_data;
  wire         fill_credit;
  wire         result_valid;
  wire [127:0] result_data;

  vtu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ray_valid    (1'b0),
    .ray_config   (1'b0),
    .ray_data     (288'd0),
    .ray_ready    (ray_ready),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (1'b0),
    .fill_valid   (1'b0),
    .fill_tag     (8'd0),
    .fill_data    (256'd0),
    .fill_credit  (fill_credit),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire         req_valid;
  wire  [47:0] req_addr;
  wire   [3:0] req_slot;
  wire         res_valid;
  wire [144:0] res_data;

  vtu_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .disp_valid (1'b0),
    .disp_data  (320'd0),
    .req_valid  (req_valid),
    .req_addr   (req_addr),
    .req_slot   (req_slot),
    .req_ready  (1'b0),
    .fill_valid (1'b0),
    .fill_slot  (4'd0),
    .fill_data  (256'd0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b0)
  );
`endif

  // Traced chains
  // One word a chain from the trace, {length, parity}.
  logic [31:0] traced [CHAINS];
  int          length [CHAINS];
  logic        parity [CHAINS];
  int          longest;

  // Shift record
  logic [CHAINS-1:0] sent [];
  int                measured  [CHAINS];
  logic              flushed   [CHAINS];
  int                checked   [CHAINS];
  int                wrong     [CHAINS];
  int                unknown   [CHAINS];
  int                first_bad [CHAINS];
  int                unflushed [CHAINS];

  initial begin
    string figures;
    int    reset_level;
    int    pulse;
    int    total;
    int    failed;

    if (!$value$plusargs("figures=%s", figures)) begin
      $fatal(1, "scan shift %s: no +figures=FILE", LEVEL);
    end
    if (!$value$plusargs("scan_reset=%d", reset_level)) begin
      reset_level = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = 'x;
    end
    $readmemh(figures, traced);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(traced[chain]) || traced[chain][31:1] == 0) begin
        $fatal(1, "scan shift %s: no traced length for chain %0d in %s", LEVEL, chain, figures);
      end
      length[chain] = int'(traced[chain][31:1]);
      parity[chain] = traced[chain][0];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Flush with 0, one 1, a random load, then 0 until it has all left.
    // Chain c takes its 1 in cycle pulse + c, so that a scan_out fed by
    // another chain of the same length shows a wrong delay. The synchronous
    // reset acts only through D, which the scan mux hides, so it is held at
    // one level through the whole shift (0 by default).
    pulse = longest + MARGIN;
    total = pulse + CHAINS + longest + longest + MARGIN;
    sent = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == pulse + chain) begin
          sent[cycle][chain] = 1'b1;
        end else if (cycle >= pulse + CHAINS && cycle < pulse + CHAINS + longest) begin
          sent[cycle][chain] = 1'($urandom);
        end else begin
          sent[cycle][chain] = 1'b0;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]  = -1;
      flushed[chain]   = 1'bx;
      checked[chain]   = 0;
      wrong[chain]     = 0;
      unknown[chain]   = 0;
      first_bad[chain] = -1;
      unflushed[chain] = 0;
    end

    rst_n   = 1'(reset_level);
    scan_en = 1'b1;
    scan_in = '0;

    // Shift
    // scan_in changes on the falling edge, and scan_out is read there first,
    // when it shows the bit sent length cycles earlier.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] && $isunknown(scan_out[chain])) begin
          unflushed[chain]++;
        end
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ parity[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
          end
        end
        if (cycle == pulse) begin
          flushed[chain] = scan_out[chain];
        end
        if (cycle > pulse && measured[chain] < 0 && scan_out[chain] !== flushed[chain]) begin
          measured[chain] = cycle - pulse - chain;
        end
      end
      scan_in = sent[cycle];
    end

    // Report
    // "X before" counts the cycles in which scan_out still showed the X of
    // the start, before the first bit sent could reach it.
    failed = 0;
    $display("%5s  %6s  %6s  %8s  %7s  %10s  %7s  %8s  %7s  %s",
             "chain", "length", "parity", "measured", "flushed", "X before", "checked", "mismatch",
             "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = wrong[chain] == 0 && unknown[chain] == 0 && measured[chain] == length[chain]
          && flushed[chain] === parity[chain];
      failed += good ? 0 : 1;
      $display("%5d  %6d  %6d  %8d  %7s  %10d  %7d  %8d  %7d  %s",
               chain, length[chain], parity[chain], measured[chain], $sformatf("%b", flushed[chain]),
               unflushed[chain], checked[chain], wrong[chain], unknown[chain], good ? "pass" : "FAIL");
      if (first_bad[chain] >= 0) begin
        $display("       first bad bit at cycle %0d, sent in cycle %0d",
                 first_bad[chain], first_bad[chain] - length[chain]);
      end
    end
    $display("scan shift %s: %0d chains, %0d pass, %0d fail, %0d cycles of %0.0f ns",
             LEVEL, CHAINS, CHAINS - failed, failed, total, PERIOD);
    if (failed != 0) begin
      $error("scan shift %s: %0d chains fail", LEVEL, failed);
    end
    $finish;
  end

endmodule
