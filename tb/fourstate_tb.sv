// ============================================================================
// fourstate_tb.sv: control outputs known after reset from an X start
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime PERIOD      = 1.0;
  localparam int      RESET       = 16;
  localparam int      IDLE        = 24;
  localparam int      RAYS        = 4;
  localparam int      LIMIT       = 4000;
  localparam int      BEATS       = 18;
  localparam int      CREDITS     = 8;
  localparam int      FIRST_CLOSE = 1;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ray_valid;
  logic         ray_config;
  logic [287:0] ray_data;
  wire          ray_ready;
  wire          req_valid;
  wire   [63:0] req_data;
  logic         req_ready;
  logic         fill_valid;
  logic   [7:0] fill_tag;
  logic [255:0] fill_data;
  wire          fill_credit;
  wire          result_valid;
  wire  [127:0] result_data;
  logic         result_ready;
  logic         scan_en;
  logic  [35:0] scan_in;
  wire   [35:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  vtu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ray_valid    (ray_valid),
    .ray_config   (ray_config),
    .ray_data     (ray_data),
    .ray_ready    (ray_ready),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .fill_valid   (fill_valid),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Options
  // ==========================================================================

  // +idle=random (default), zero or x: what the data buses carry while their
  // valid is low. +scan_out=0 leaves scan_out unchecked, because in a netlist
  // it shows the last flop of each chain, which no reset reaches.
  string idle;
  int    check_scan_out;

  task automatic read_options();
    if (!$value$plusargs("idle=%s", idle)) begin
      idle = "random";
    end
    if (!$value$plusargs("scan_out=%d", check_scan_out)) begin
      check_scan_out = 1;
    end
    if (idle != "random" && idle != "zero" && idle != "x") begin
      $fatal(1, "fourstate: +idle=%s is not random, zero or x", idle);
    end
  endtask

  function automatic logic [255:0] idle_word();
    logic [255:0] word;
    if (idle == "x") begin
      return 'x;
    end
    if (idle == "zero") begin
      return '0;
    end
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  // Kind 0: step 0.125, exit threshold 4.0, base 0, a volume of one brick
  function automatic logic [287:0] config_packet();
    logic [287:0] packet;
    packet          = '0;
    packet[63:32]   = 32'h3E00_0000;
    packet[95:64]   = 32'h4080_0000;
    return packet;
  endfunction

  // A ray along x through the brick at a varied height
  function automatic logic [287:0] ray_packet(int index);
    logic [287:0] packet;
    packet          = '0;
    packet[31:0]    = 32'hBF80_0000;
    packet[63:32]   = 32'h3F80_0000 + 32'(index) * 32'h0010_0000;
    packet[95:64]   = 32'h4040_0000;
    packet[127:96]  = 32'h3F80_0000;
    packet[159:128] = 32'h3DCC_CCCD;
    packet[191:160] = 32'h3D4C_CCCD;
    packet[223:192] = 32'h0000_0000;
    packet[255:224] = 32'h4120_0000;
    packet[287:256] = 32'(100 + index);
    return packet;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change on the falling edge, where the outputs already hold the
  // values that the next rising edge sees, so every transfer is counted
  // there. Nothing is initialised, so every register and SRAM word starts as
  // X. Edge RESET + 1 is the first to sample rst_n high.
  localparam int FIRST_HIGH = RESET + 1;

  int cycle;
  int packets_sent;
  int results;
  int requests;
  int beats;
  int credit;
  int credit_errors;

  logic [6:0] pending [$];
  int         beat;

  initial begin
    read_options();
    cycle         = 0;
    packets_sent  = 0;
    results       = 0;
    requests      = 0;
    beats         = 0;
    credit        = 0;
    credit_errors = 0;
    beat          = 0;

    rst_n         = 1'b0;
    ray_valid     = 1'b0;
    ray_config    = 1'b0;
    ray_data      = {idle_word(), 32'(idle_word())};
    req_ready     = 1'b0;
    fill_valid    = 1'b0;
    fill_tag      = 8'(idle_word());
    fill_data     = idle_word();
    result_ready  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    while (cycle < LIMIT && results < RAYS) begin
      @(negedge clk);
      rst_n = cycle >= RESET;
      if (cycle >= FIRST_HIGH) begin
        drive();
      end
    end
    repeat (8) @(negedge clk);
    finish();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ray channel, L1 and result sink
  task automatic drive();

    // Ray channel: kind 0 first, then the rays, after the idle cycles
    if (cycle >= FIRST_HIGH + IDLE && packets_sent <= RAYS) begin
      ray_valid  = 1'b1;
      ray_config = packets_sent == 0;
      ray_data   = packets_sent == 0 ? config_packet() : ray_packet(packets_sent);
    end else begin
      ray_valid  = 1'b0;
      ray_config = 1'($urandom);
      ray_data   = {idle_word(), 32'(idle_word())};
    end
    if (ray_valid && ray_ready === 1'b1) begin
      packets_sent++;
    end

    // Requests: ready three cycles in four
    req_ready = ($urandom % 4) != 0;
    if (req_valid === 1'b1 && req_ready) begin
      pending.push_back(req_data[54:48]);
      requests++;
    end

    // Fills: one request at a time, a beat for each credit held
    if (pending.size() != 0 && credit > 0) begin
      fill_valid = 1'b1;
      fill_tag   = {1'b0, pending[0]};
      fill_data  = brick_beat(beat);
      credit--;
      beats++;
      beat++;
      if (beat == BEATS) begin
        void'(pending.pop_front());
        beat = 0;
      end
    end else begin
      fill_valid = 1'b0;
      fill_tag   = 8'(idle_word());
      fill_data  = idle_word();
    end
    credit += fill_credit === 1'b1 ? 1 : 0;
    if (credit > CREDITS) begin
      credit_errors++;
      if (credit_errors == 1) begin
        $display("fourstate: %0d fill credits held after edge %0d, at most %0d", credit, cycle, CREDITS);
      end
    end

    // Results: ready three cycles in four
    result_ready = ($urandom % 4) != 0;
    if (result_valid === 1'b1 && result_ready) begin
      results++;
      $display("fourstate: result %h %h %h %h", result_data[31:0], result_data[63:32],
               result_data[95:64], result_data[127:96]);
    end
  endtask

  // Every voxel occupied, densities a fixed pattern, so that the RTL and a
  // netlist give the same results
  function automatic logic [255:0] brick_beat(int index);
    logic [255:0] word;
    word = '1;
    if (index >= 2) begin
      for (int part = 0; part < 32; part++) begin
        word[8*part +: 8] = 8'(index * 29 + part * 7 + 1);
      end
    end
    return word;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // From the first edge of the reset until six cycles after it ends, the
  // four port controls are low. After the reset every control output is 0
  // or 1 in every cycle.
  int closed_errors;
  int unknown_cycles;
  int unknown_data;
  int first_unknown;
  string first_signal;

  initial begin
    closed_errors  = 0;
    unknown_cycles = 0;
    unknown_data   = 0;
    first_unknown  = -1;
  end

  always @(negedge clk) begin
    logic [3:0] controls;
    string      names;
    controls = {ray_ready, req_valid, fill_credit, result_valid};

    if (cycle == 1) begin
      $display("fourstate: controls %b after the first edge", controls);
    end
    if (cycle >= FIRST_CLOSE && cycle <= FIRST_HIGH + 5 && controls !== 4'b0000) begin
      closed_errors++;
      if (closed_errors == 1) begin
        $display("fourstate: controls %b after edge %0d, expected 0000", controls, cycle);
      end
    end

    if (cycle >= FIRST_HIGH) begin
      names = "";
      if ($isunknown(ray_ready))    names = {names, " ray_ready"};
      if ($isunknown(req_valid))    names = {names, " req_valid"};
      if ($isunknown(fill_credit))  names = {names, " fill_credit"};
      if ($isunknown(result_valid)) names = {names, " result_valid"};
      if (check_scan_out != 0 && $isunknown(scan_out)) begin
        names = {names, " scan_out"};
      end
      if (names != "") begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle - FIRST_HIGH;
          first_signal  = names;
        end
      end
      if ((req_valid === 1'b1 && $isunknown(req_data)) || (result_valid === 1'b1 && $isunknown(result_data))) begin
        unknown_data++;
      end
    end
  end

  task automatic finish();
    int failed;
    failed = 0;
    $display("fourstate: reset %0d cycles, %0d cycles after it, idle data %s", RESET, cycle - FIRST_HIGH, idle);
    $display("fourstate: packets %0d, requests %0d, fill beats %0d, results %0d of %0d rays",
             packets_sent, requests, beats, results, RAYS);
    $display("fourstate: cycles with a control output X or Z: %0d", unknown_cycles);
    if (first_unknown >= 0) begin
      $display("fourstate: first in cycle %0d after reset:%s", first_unknown, first_signal);
      failed++;
    end
    $display("fourstate: reset cycles with a port control high or unknown: %0d", closed_errors);
    if (closed_errors != 0) begin
      failed++;
    end
    $display("fourstate: cycles with more than %0d fill credits held: %0d", CREDITS, credit_errors);
    if (credit_errors != 0) begin
      failed++;
    end
    $display("fourstate: transfers with unknown data bits (not a failure): %0d", unknown_data);
    if (results != RAYS) begin
      $display("fourstate: only %0d of %0d results within %0d cycles", results, RAYS, LIMIT);
      failed++;
    end
    $display("fourstate vtu: %s", failed == 0 ? "pass" : "FAIL");
    if (failed != 0) begin
      $error("fourstate: %0d checks fail", failed);
    end
    $finish;
  endtask

endmodule
