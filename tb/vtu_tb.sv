// ============================================================================
// vtu_tb.sv: self-checking top-level testbench of the VTU
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Early-exit probes
// ============================================================================

// The probes are bound into the stepping pipes, so they are compiled only
// with VTU_EARLY_EXIT defined. Sign-off's bench must not reach inside the
// design, and its netlist runs have no pipe to bind to.
`ifdef VTU_EARLY_EXIT

// A ray is counted from the issue of its retiring sample's density address
// (cycle 0, the first cycle of dreq_valid for that sample) to its last
// step, the last cycle in which a pipe moves it to another cell. The figure
// is that cycle's number. Rays whose retiring read waited at the crossbar
// are counted apart.
package vtu_early_exit;

  int     limit          = 7;
  int     probes         = 0;
  int     retires        = 0;
  int     clear_rays     = 0;
  int     worst          = -1;
  int     conflict_rays  = 0;
  int     conflict_worst = -1;
  int     longest_wait   = 0;
  int     violations     = 0;
  int     unmatched      = 0;
  string  lanes [$];

  // keyed by 8 * lane + ray context
  longint issued_at [int];
  int     waited    [int];
  longint moved_at  [int];

  function automatic int lane_number(string path);
    foreach (lanes[i])
      if (lanes[i] == path)
        return i;
    lanes.push_back(path);
    return lanes.size() - 1;
  endfunction

  // path without its last levels, which are dot-separated
  function automatic string parent(string path, int levels);
    int cut;
    cut = path.len();
    for (int i = path.len() - 1; i >= 0 && levels > 0; i--) begin
      if (path[i] == ".") begin
        cut = i;
        levels--;
      end
    end
    return path.substr(0, cut - 1);
  endfunction

endpackage

// One probe sits in every stepping pipe. The retire that a pipe receives
// must follow the grant of the same ray's read by exactly four cycles, as
// the sample path never stalls, so the grant is found in a four-cycle
// history, with the cycles that the read waited before it. A ray may leave
// one pipe and be loaded into the other, so the record is kept per lane.
module vtu_early_exit_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       offered,
  input logic       granted,
  input logic [2:0] granted_ray,
  input logic       retire_valid,
  input logic [2:0] retire_ray,
  input logic       moved,
  input logic [2:0] moved_ray,
  input logic       loaded,
  input logic [2:0] loaded_ray
);

  import vtu_early_exit::*;

  localparam int LEVELS_BELOW_LANE = 3;
  localparam int RETIRE_DELAY      = 4;
  localparam int SHOWN             = 4;

  string           path;
  int              lane;
  longint          cycle = 0;
  int              waiting = 0;
  logic [4:1]      history_valid = '0;
  logic [4:1][2:0] history_ray;
  int              history_wait [4:1];

  initial begin
    path = $sformatf("%m");
    lane = lane_number(parent(path, LEVELS_BELOW_LANE));
    probes++;
  end

  function automatic void note(int key, longint at);
    int cycles;
    cycles = int'(at - issued_at[key]);
    if (waited[key] == 0) begin
      if (cycles > worst)
        worst = cycles;
    end else if (cycles > conflict_worst) begin
      conflict_worst = cycles;
    end
    if (cycles > limit + waited[key]) begin
      violations++;
      if (violations <= SHOWN)
        $display("ERROR %s: ray %0d stepped in cycle %0d after its retiring read issued, %0d cycles waiting, limit %0d",
                 lanes[lane], key % 8, cycles, waited[key], limit);
    end
  endfunction

  always @(posedge clk) begin
    int key;
    int wait_cycles;
    cycle++;
    if (!rst_n) begin
      for (int ray = 0; ray < 8; ray++) begin
        issued_at.delete(8 * lane + ray);
        waited.delete(8 * lane + ray);
        moved_at.delete(8 * lane + ray);
      end
      history_valid = '0;
      waiting = 0;
    end else begin

      // retire
      if (retire_valid) begin
        key = 8 * lane + int'(retire_ray);
        if (history_valid[RETIRE_DELAY] && history_ray[RETIRE_DELAY] == retire_ray) begin
          wait_cycles    = history_wait[RETIRE_DELAY];
          issued_at[key] = cycle - RETIRE_DELAY - wait_cycles;
          waited[key]    = wait_cycles;
          retires++;
          if (wait_cycles == 0) begin
            clear_rays++;
          end else begin
            conflict_rays++;
            if (wait_cycles > longest_wait)
              longest_wait = wait_cycles;
          end
          if (moved_at.exists(key) && moved_at[key] >= issued_at[key])
            note(key, moved_at[key]);
        end else begin
          unmatched++;
          if (unmatched <= SHOWN)
            $display("ERROR %s: retire of ray %0d without a read of that ray granted %0d cycles before",
                     path, retire_ray, RETIRE_DELAY);
        end
      end

      // moves
      if (moved) begin
        key = 8 * lane + int'(moved_ray);
        moved_at[key] = cycle;
        if (issued_at.exists(key))
          note(key, cycle);
      end

      // a load starts a new ray in the context
      if (loaded) begin
        key = 8 * lane + int'(loaded_ray);
        issued_at.delete(key);
        waited.delete(key);
        moved_at.delete(key);
      end

      // wait at the crossbar
      for (int i = RETIRE_DELAY; i > 1; i--)
        history_wait[i] = history_wait[i - 1];
      history_wait[1] = waiting;
      history_valid   = {history_valid[3:1], granted};
      history_ray     = {history_ray[3:1], granted_ray};
      waiting         = (offered && !granted) ? waiting + 1 : 0;
    end
  end

endmodule

// probes
bind vtu_step_pipe vtu_early_exit_probe u_early_exit_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .offered      (dreq_valid),
  .granted      (dreq_valid && dreq_grant),
  .granted_ray  (test_ray),
  .retire_valid (retire_valid),
  .retire_ray   (retire_ray),
  .moved        (s2_valid && !cancel2 && !stall && !s2_fresh),
  .moved_ray    (s2_state.ray),
  .loaded       (load_fire),
  .loaded_ray   (load_ray)
);

`endif

// ============================================================================
// Testbench
// ============================================================================

module vtu_tb;

  // ------------------------------------------------------------------ limits
  localparam int MAX_PACKETS  = 65536;
  localparam int MAX_RESULTS  = 65536;
  localparam int MAX_PHASES   = 4;
  localparam int INFO_WORDS   = 1 + 5 * MAX_PHASES;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 64;
  localparam int FULL_CREDITS = 8;
  localparam int FILL_BEATS   = 18;
  localparam int LANE_SLOTS   = 16;

  // ------------------------------------------------------------------ rates
  // The block loses no cycle in a burst and gives copies of one ray equal
  // latencies in every lane, so the slack and the spread are margins over 0.
  localparam int LANES        = 8;
  localparam int BURST_RAYS   = 64;
  localparam int BURST_SLACK  = 4;
  localparam int STEP_FLOOR   = 12000;
  localparam int PROBE_SPREAD = 4;

  // A transfer at the first edge that samples rst_n low is still one of
  // normal operation. From the cycle after that edge every port must be
  // closed, and stays so for six more cycles after the release while the
  // reset drains.
  localparam int RESET_SETTLE = 1;
  localparam int RESET_DRAIN  = 6;

  // Reset entries
  // A hold of the request and result ports gives up after ENTRY_PATIENCE
  // cycles. ENTRY_OPEN counts edges from the first that samples rst_n high
  // to the first at which the ray port may take a transfer.
  localparam int           ENTRY_PATIENCE = 256;
  localparam int           ENTRY_OPEN     = 9;
  localparam logic [255:0] ENTRY_RAY      = {32'h3f80_0000, 32'h0, 32'h0, 32'h0, 32'h3f80_0000,
                                             32'h0, 32'h0, 32'h7fc0_0000};
  localparam logic [95:0]  ENTRY_RESULT   = {32'h7fc0_0000, 32'h7f80_0000, 32'h3f80_0000};

  localparam logic [291:0] STIM_UNSET   = '1;
  localparam logic [127:0] EXPECT_UNSET = {4{32'hdead_0bad}};
  localparam logic [31:0]  INFO_UNSET   = '1;
  localparam logic [32:0]  BOUND_UNSET  = {1'b1, 32'd0};
  localparam logic [31:0]  UNBOUNDED    = '1;

  // ------------------------------------------------------------------ ports
  logic         clk;
  logic         rst_n = 1'b0;
  logic         ray_valid;
  logic         ray_config;
  logic [287:0] ray_data;
  logic         ray_ready;
  logic         req_valid;
  logic [63:0]  req_data;
  logic         req_ready;
  logic         fill_valid;
  logic [7:0]   fill_tag;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_ready;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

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

  // ------------------------------------------------------------------ L1 model
  logic        config_valid = 1'b0;
  int          config_epoch;
  logic [47:0] config_base;
  logic [17:0] config_size;
  int          epoch_now;
  int          epoch_oldest;
  int          l1_outstanding;
  int          l1_credit;
  int          l1_requests;
  int          l1_errors;
  int          l1_beat;
  int          l1_strays;
  int          order_restarts = 0;
  logic        order_known;
  logic        request_hold = 1'b0;

  vtu_l1_model l1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_credit    (fill_credit),
    .config_valid   (config_valid),
    .config_epoch   (config_epoch),
    .config_base    (config_base),
    .config_size    (config_size),
    .oldest_epoch   (epoch_oldest),
    .newest_epoch   (epoch_now),
    .order_known    (order_known),
    .order_restarts (order_restarts),
    .hold_requests  (request_hold),
    .outstanding    (l1_outstanding),
    .credit         (l1_credit),
    .requests_total (l1_requests),
    .fill_beat      (l1_beat),
    .strays_total   (l1_strays),
    .error_count    (l1_errors)
  );

  // ------------------------------------------------------------------ clock
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint cycle_seen = 0;
  logic   ray_ready_seen;
  logic   fill_valid_seen;
  int     fill_beat_seen;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------ options
  string  case_name;
  string  case_root;
  string  case_dir;
  int     seed;
  int     stall;
  int     reset_at;
  int     reset_beats;
  int     resets_applied = 0;
  int     reset_entry;
  int     fill_latency;
  int     stray;
  int     max_errors;
  string  probe_case [$];
  int     probe_packet [$];
  int     probe_rounds [$];
  longint watchdog_limit;
  longint max_cycles;

  // ------------------------------------------------------------------ case data
  logic [291:0] stim        [0:MAX_PACKETS-1];
  logic [127:0] expect_line [0:MAX_RESULTS-1];
  logic [31:0]  info        [0:INFO_WORDS-1];
  logic [32:0]  bounds      [0:MAX_PHASES];

  int           phases;
  int           phase_packets  [MAX_PHASES];
  int           phase_results  [MAX_PHASES];
  longint       phase_steps    [MAX_PHASES];
  bit           phase_measured [MAX_PHASES];
  bit           phase_memory   [MAX_PHASES];
  longint       phase_requests [MAX_PHASES];
  bit           rate_expected = 0;
  int           phase_start    [MAX_PHASES];
  logic [127:0] expected       [bit [31:0]];

  // ------------------------------------------------------------------ run state
  int     in_flight [bit [31:0]];
  bit     received  [bit [31:0]];
  int     epoch_outstanding [0:MAX_PACKETS];
  int     errors = 0;
  bit     finishing = 0;
  bit     reset_due = 0;
  bit     reset_done = 0;
  bit     reset_at_due = 0;
  bit     reset_beat_due = 0;
  bit     traffic_started = 0;
  bit     fill_valid_before = 0;
  int     reset_count = 0;
  int     release_count = 0;
  longint last_progress = 0;
  longint last_result_cycle = 0;
  longint window_cycles = 0;
  longint window_steps = 0;
  longint result_cycle [bit [31:0]];
  logic [31:0] random_driver;
  logic [31:0] random_monitor;

  // reset entries
  bit          entry_window     = 0;
  bit          entry_holding    = 0;
  bit          entry_due        = 0;
  bit          entry_idle       = 0;
  bit          entry_idle_done  = 0;
  bit          result_hold      = 0;
  int          entries_applied  = 0;
  int          entry_holds_lost = 0;
  longint      entry_hold_start = 0;
  logic [31:0] entry_id;
  string       entry_label;

  // allocation order
  bit     order_tracked = 0;
  int     slots_allocated [LANES];

  // The L1 sends stray beats only while the order holds. A kind 0 packet
  // stops them from the cycle it is offered, because the lanes may clear
  // their lookup-valid bits before a beat sent in the cycle it is taken
  // has arrived. They also stop while a phase drains, so that every credit
  // is back when the drain counts them.
  bit draining = 0;

  assign order_known = order_tracked && !draining && !(ray_valid && ray_config && ray_data[7:0] == 8'd0);

  // ------------------------------------------------------------------ helpers
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit driver_chance(int percent);
    random_driver = xorshift(random_driver);
    return (random_driver % 100) < percent;
  endfunction

  function automatic bit monitor_chance(int percent);
    random_monitor = xorshift(random_monitor);
    return (random_monitor % 100) < percent;
  endfunction

  function automatic string fp32(logic [31:0] bits);
    real magnitude;
    int  exponent;
    if (bits[30:23] == 8'hff)
      return $sformatf("%h (%s)", bits, bits[22:0] != 0 ? "nan" : bits[31] ? "-inf" : "+inf");
    magnitude = 0.0;
    if (bits[30:23] != 8'h00) begin
      magnitude = 1.0 + real'(bits[22:0]) / 8388608.0;
      exponent  = int'(bits[30:23]) - 127;
      for (int i = 0; i < exponent; i++)
        magnitude = magnitude * 2.0;
      for (int i = 0; i > exponent; i--)
        magnitude = magnitude / 2.0;
    end
    return $sformatf("%h (%.9g)", bits, bits[31] ? -magnitude : magnitude);
  endfunction

  function automatic string describe(logic [127:0] word);
    return $sformatf("transmittance %s, first hit %s, exit %s",
                     fp32(word[63:32]), fp32(word[95:64]), fp32(word[127:96]));
  endfunction

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1;
    total = errors + l1_errors;
    $display("FIGURE cycles %0d", cycle);
    if (window_cycles > 0)
      $display("FIGURE steps_per_kcycle %0d", window_steps * 1000 / window_cycles);

    // early exit
`ifdef VTU_EARLY_EXIT
    total += vtu_early_exit::unmatched;
    if (vtu_early_exit::probes == 0) begin
      $display("ERROR early exit not measured: no stepping pipe carries a probe");
      total++;
    end else if (vtu_early_exit::retires == 0) begin
      $display("early exit not measured: no ray retired in a pipe");
    end else begin
      if (vtu_early_exit::worst >= 0)
        $display("FIGURE early_exit_cycles %0d", vtu_early_exit::worst);
      else
        $display("early exit not measured: no ray without a bank conflict stepped after its retiring read issued");
      $display("early exit without bank conflict: worst %0d cycles, rays measured %0d",
               vtu_early_exit::worst, vtu_early_exit::clear_rays);
      if (vtu_early_exit::conflict_rays > 0)
        $display("early exit with bank conflict: worst %0d cycles, longest wait %0d cycles, rays measured %0d",
                 vtu_early_exit::conflict_worst, vtu_early_exit::longest_wait, vtu_early_exit::conflict_rays);
      if (vtu_early_exit::violations > 0) begin
        $error("%0d steps beyond the early-exit limit of %0d cycles plus the read's wait",
               vtu_early_exit::violations, vtu_early_exit::limit);
        total++;
      end
    end
`else
    $display("early exit not measured: the bench is built without VTU_EARLY_EXIT");
`endif

    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in case %s", total, case_name);
    $finish;

    // The simulator ends the run only when this process suspends.
    wait (0);
  endtask

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors + l1_errors >= max_errors)
      finish_run();
  endtask

  task automatic case_error(string message);
    $display("ERROR case %s: %s", case_name, message);
    errors++;
    finish_run();
  endtask

  // ------------------------------------------------------------------ case loading
  task automatic load_case();
    int          total_packets;
    int          total_results;
    int          rays;
    int          line;
    logic [31:0] id;
    int          line_phase [bit [31:0]];

    foreach (stim[i])
      stim[i] = STIM_UNSET;
    foreach (expect_line[i])
      expect_line[i] = EXPECT_UNSET;
    expected.delete();
    foreach (info[i])
      info[i] = INFO_UNSET;
    foreach (bounds[i])
      bounds[i] = BOUND_UNSET;

    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/requests.hex"}, bounds);
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/expect.hex"}, expect_line);

    if (info[0] === INFO_UNSET || info[0] < 1 || info[0] > MAX_PHASES)
      case_error($sformatf("info.hex is missing or names %0d phases", info[0]));
    phases = int'(info[0]);

    // phase table
    total_packets = 0;
    total_results = 0;
    for (int p = 0; p < phases; p++) begin
      for (int k = 1; k <= 5; k++)
        if (info[5*p+k] === INFO_UNSET)
          case_error($sformatf("info.hex ends inside phase %0d", p));
      phase_start[p]    = total_packets;
      phase_packets[p]  = int'(info[5*p+1]);
      phase_results[p]  = int'(info[5*p+2]);
      phase_steps[p]    = longint'(info[5*p+3]);
      phase_measured[p] = info[5*p+4] != 0;
      phase_memory[p]   = info[5*p+5] != 0;
      rate_expected     = rate_expected || phase_measured[p];
      total_packets += phase_packets[p];
      total_results += phase_results[p];
    end
    if (total_packets > MAX_PACKETS || total_results > MAX_RESULTS)
      case_error("case is larger than the bench holds");
    if (phase_memory[0])
      case_error("phase 0 cannot carry a memory rewrite");

    // request bounds, all ones where the case gives none
    for (int p = 0; p < phases; p++) begin
      if (bounds[p] === BOUND_UNSET)
        case_error($sformatf("requests.hex is missing or ends before phase %0d", p));
      phase_requests[p] = bounds[p][31:0] == UNBOUNDED ? -1 : longint'(bounds[p][31:0]);
    end
    if (bounds[phases] !== BOUND_UNSET)
      case_error($sformatf("requests.hex holds more than %0d phases", phases));

    // stimulus lines
    for (int i = 0; i < total_packets; i++)
      if ($isunknown(stim[i]) || stim[i][291:289] != 0)
        case_error($sformatf("stim.hex line %0d is missing or malformed", i));
    if (total_packets < MAX_PACKETS && stim[total_packets] !== STIM_UNSET)
      case_error($sformatf("stim.hex holds more than %0d packets", total_packets));

    // expected results, phase by phase
    line = 0;
    for (int p = 0; p < phases; p++) begin
      for (int r = 0; r < phase_results[p]; r++) begin
        if (expect_line[line] === EXPECT_UNSET)
          case_error($sformatf("expect.hex line %0d is missing", line));
        id = expect_line[line][31:0];
        if (expected.exists(id))
          case_error($sformatf("ray %h appears twice in expect.hex", id));
        expected[id]   = expect_line[line];
        line_phase[id] = p;
        line++;
      end
    end
    if (total_results < MAX_RESULTS && expect_line[total_results] !== EXPECT_UNSET)
      case_error($sformatf("expect.hex holds more than %0d results", total_results));

    // every ray packet has its result in its own phase
    for (int p = 0; p < phases; p++) begin
      rays = 0;
      for (int i = phase_start[p]; i < phase_start[p] + phase_packets[p]; i++) begin
        if (!stim[i][288]) begin
          id = stim[i][287:256];
          if (!line_phase.exists(id) || line_phase[id] != p)
            case_error($sformatf("ray %h of phase %0d has no result in that phase", id, p));
          rays++;
        end
      end
      if (rays != phase_results[p])
        case_error($sformatf("phase %0d sends %0d rays for %0d results", p, rays, phase_results[p]));
    end

    $display("case %s: %0d phases, %0d packets, %0d results", case_name, phases, total_packets, total_results);
  endtask

  task automatic load_memory(int phase);
    string path;
    int    words;
    if (phase == 0)
      path = {case_dir, "/mem.hex"};
    else
      path = $sformatf("%s/mem_p%0d.hex", case_dir, phase);
    words = l1.load_image(path, phase == 0);
    if (words == 0)
      case_error($sformatf("%s is missing or empty", path));
  endtask

  // ------------------------------------------------------------------ ray driver
  // The sequence samples the ports at the clock edge and drives them a
  // quarter period later. Verilator lets a process resumed by the edge write
  // a signal before the design has sampled it, so driving at the edge races.
  task automatic tick();
    @(posedge clk);
    fill_valid_before = fill_valid_seen;
    ray_ready_seen  = ray_ready;
    fill_valid_seen = fill_valid;
    fill_beat_seen  = l1_beat;
    cycle_seen      = cycle;
    #(high_ns / 2.0);
    config_valid = 1'b0;
    if (reset_at >= 0 && !reset_done && cycle_seen >= longint'(reset_at))
      reset_at_due = 1;
    if (resets_applied < reset_beats && fill_valid_seen && fill_beat_seen == resets_applied % FILL_BEATS)
      reset_beat_due = 1;
    watch_entry();
    reset_due = reset_at_due || reset_beat_due || entry_due;
  endtask

  // A reset entry in traffic waits until the other resets of the run are
  // applied. It holds req_ready and result_ready low from a fill beat on,
  // and is due once the ray port is open, a request and a result wait at
  // their ports and a beat was taken at the edge before the last. A credit
  // pulse is then owed in the cycle after the first edge of the reset, for
  // that beat or for an older one.
  task automatic watch_entry();
    if (!entry_window || !rst_n || entry_due || entries_applied >= reset_entry)
      return;
    if ((reset_at >= 0 && !reset_done) || resets_applied < reset_beats)
      return;

    if (!entry_holding) begin
      if (fill_valid_seen && in_flight.size() != 0) begin
        entry_holding    = 1;
        entry_hold_start = cycle_seen;
        request_hold     = 1'b1;
        result_hold      = 1'b1;
      end
    end else if (ray_ready === 1'b1 && req_valid === 1'b1 && result_valid === 1'b1 && fill_valid_before) begin
      entry_due = 1;
    end else if (cycle_seen - entry_hold_start >= ENTRY_PATIENCE) begin
      entry_holds_lost++;
      release_holds();
    end
  endtask

  task automatic release_holds();
    entry_holding = 0;
    request_hold  = 1'b0;
    result_hold   = 1'b0;
  endtask

  task automatic drive_packet(int index);
    ray_valid  = 1'b1;
    ray_config = stim[index][288];
    ray_data   = stim[index][287:0];
  endtask

  // Idle cycles carry junk on the ray bus under random stalls, so a packet
  // taken without ray_valid shows up as a wrong or unknown result.
  task automatic drive_idle();
    ray_valid = 1'b0;
    if (stall > 0) begin
      for (int i = 0; i < 9; i++) begin
        random_driver = xorshift(random_driver);
        ray_data[32*i +: 32] = random_driver;
      end
      ray_config = random_driver[7];
    end
  endtask

  task automatic advance_oldest();
    while (epoch_oldest < epoch_now && epoch_outstanding[epoch_oldest] == 0)
      epoch_oldest++;
  endtask

  // A reset, or a kind 0 packet taken while no ray is in flight, leaves
  // every slot free and none lookup-valid, so each lane must then fill its
  // slots in index order. A kind 0 packet taken with rays in flight stops
  // the check, because it may pass slots that are still busy.
  task automatic restart_order(bit idle);
    order_tracked = idle;
    if (idle)
      order_restarts++;
    foreach (slots_allocated[lane])
      slots_allocated[lane] = 0;
  endtask

  task automatic note_ray(logic [31:0] id);
    if (in_flight.exists(id) || received.exists(id))
      case_error($sformatf("ray %h sent twice", id));
    in_flight[id] = epoch_now;
    epoch_outstanding[epoch_now]++;
  endtask

  task automatic note_accept(int index);
    logic [287:0] data;
    data = stim[index][287:0];
    last_progress = cycle_seen;
    if (stim[index][288] && data[7:0] == 8'd0)
      restart_order(in_flight.size() == 0);
    if (stim[index][288]) begin
      if (data[7:0] == 8'd0) begin
        epoch_now++;
        config_valid = 1'b1;
        config_epoch = epoch_now;
        config_base  = data[143:96];
        config_size  = data[161:144];
      end
    end else begin
      note_ray(data[287:256]);
    end
    advance_oldest();
  endtask

  // ------------------------------------------------------------------ burst rate
  // With the ray channel offered back to back, an idle block takes one packet
  // per cycle until its lanes hold 64 rays. A NaN or empty ray closes the
  // window early, because it waits in setup's retire queue, whose depth is
  // not given.
  bit     burst_open = 0;
  int     burst_rays;
  int     burst_packets;
  longint burst_first;
  longint burst_last;

  function automatic bit retired_in_setup(logic [127:0] word);
    return word[63:32] == 32'h3f80_0000 && word[95:64] == 32'h7f80_0000 &&
           (word[127:96] == 32'h7f80_0000 || word[127:96] == 32'h7fc0_0000);
  endfunction

  task automatic burst_begin();
    burst_open    = stall == 0 && in_flight.size() == 0;
    burst_rays    = 0;
    burst_packets = 0;
    burst_first   = -1;
    burst_last    = -1;
  endtask

  task automatic burst_end();
    longint span;
    if (burst_open && burst_packets > 0) begin
      span = burst_last - burst_first + 1;
      if (span > longint'(burst_packets + BURST_SLACK))
        fail($sformatf("idle block took %0d packets (%0d rays) in %0d cycles, not one per cycle",
                     burst_packets, burst_rays, span));
    end
    burst_open = 0;
  endtask

  task automatic burst_accept(bit is_ray, logic [31:0] id);
    if (!burst_open)
      return;
    if (is_ray && retired_in_setup(expected[id])) begin
      burst_end();
      return;
    end
    if (burst_first < 0)
      burst_first = cycle_seen;
    burst_last = cycle_seen;
    burst_packets++;
    if (is_ray)
      burst_rays++;
    if (burst_rays == BURST_RAYS)
      burst_end();
  endtask

  task automatic send_packets(int first, int last, bit immediate, output bit interrupted,
                              output longint first_accept);
    int next;
    bit holding;
    next         = first;
    holding      = 0;
    interrupted  = 0;
    first_accept = -1;
    burst_begin();
    while (next < last) begin
      if (!holding) begin
        if (immediate || !driver_chance(stall)) begin
          drive_packet(next);
          holding = 1;
        end else begin
          drive_idle();
        end
        immediate = 0;
      end
      tick();
      if (holding && rst_n && ray_ready_seen === 1'b1) begin
        if (first_accept < 0)
          first_accept = cycle_seen;
        note_accept(next);
        burst_accept(!stim[next][288], stim[next][287:256]);
        next++;
        holding = 0;
        if (next == last)
          drive_idle();
      end
      if (reset_due) begin
        burst_open  = 0;
        interrupted = 1;
        return;
      end
    end
    burst_end();
  endtask

  // ------------------------------------------------------------------ phases
  task automatic wait_results(output bit interrupted);
    interrupted = 0;
    while (in_flight.size() != 0) begin
      tick();
      if (reset_due) begin
        interrupted = 1;
        return;
      end
    end
  endtask

  // Every fill completes before its ray can finish, so once the phase is idle
  // no request may be outstanding and every credit must be back.
  task automatic drain(string label, output bit interrupted);
    int requests;
    requests    = l1_requests;
    interrupted = 0;
    draining    = 1;
    repeat (DRAIN_CYCLES) begin
      tick();
      if (reset_due) begin
        draining    = 0;
        interrupted = 1;
        return;
      end
    end
    draining = 0;
    if (l1_requests != requests)
      fail($sformatf("%s: %0d requests after every ray finished", label, l1_requests - requests));
    if (l1_outstanding != 0)
      fail($sformatf("%s: %0d requests still outstanding after every ray finished", label, l1_outstanding));
    if (l1_credit != FULL_CREDITS)
      fail($sformatf("%s: L1 holds %0d credits when idle, not %0d", label, l1_credit, FULL_CREDITS));
  endtask

  // A kind 0 packet is sent again after a reset when the next phase does not
  // start with one, because the block forgets its configuration in reset.
  function automatic int replay_source(int phase);
    int source;
    source = -1;
    if (stim[phase_start[phase]][288] && stim[phase_start[phase]][7:0] == 8'd0)
      return -1;
    for (int i = 0; i < phase_start[phase]; i++)
      if (stim[i][288] && stim[i][7:0] == 8'd0)
        source = i;
    return source;
  endfunction

  task automatic run_phase(int phase, bit after_reset, output bit interrupted);
    longint first_accept;
    longint replay_accept;
    int     source;
    int     first;
    int     last;
    int     requests;

    if (phase_memory[phase] || phase == 0)
      load_memory(phase);

    first = phase_start[phase];
    last  = first + phase_packets[phase];

    // configuration replay
    if (after_reset) begin
      source = replay_source(phase);
      if (source >= 0) begin
        $display("cycle %0d: configuration packet %0d sent again after reset", cycle, source);
        send_packets(source, source + 1, 1, interrupted, replay_accept);
        if (interrupted)
          return;
        after_reset = 0;
      end
    end

    // packets and results
    requests     = l1_requests;
    entry_window = 1;
    send_packets(first, last, after_reset, interrupted, first_accept);
    if (interrupted)
      return;
    wait_results(interrupted);
    if (interrupted)
      return;
    entry_window = 0;

    $display("cycle %0d: phase %0d done, %0d packets, %0d results, %0d cycles",
             cycle, phase, phase_packets[phase], phase_results[phase],
             phase_results[phase] > 0 ? last_result_cycle - first_accept + 1 : 0);
    if (phase_measured[phase] && phase_results[phase] > 0) begin
      window_cycles += last_result_cycle - first_accept + 1;
      window_steps  += phase_steps[phase];
    end

    drain($sformatf("phase %0d", phase), interrupted);

    // Each lane asks once for each brick and epoch that its rays need when
    // it gives up no lookup-valid brick, even when a kind 0 packet passes a
    // pending fill.
    if (!interrupted && phase_requests[phase] >= 0 && l1_requests - requests > phase_requests[phase])
      fail($sformatf("phase %0d made %0d requests, more than the %0d of one for each lane, brick and epoch",
                     phase, l1_requests - requests, phase_requests[phase]));
  endtask

  // ------------------------------------------------------------------ reset
  task automatic clear_tracking();
    for (int e = 0; e <= epoch_now; e++)
      epoch_outstanding[e] = 0;
    in_flight.delete();
    received.delete();
    epoch_now    = 0;
    epoch_oldest = 0;
  endtask

  task automatic hold_reset();
    bit entry;

    entry        = entry_due || entry_idle;
    entry_label  = entry_idle ? "reset entry with the block idle" : $sformatf("reset entry %0d", entries_applied + 1);
    entry_window = 0;
    release_holds();
    rst_n = 1'b0;
    drive_idle();
    tick();
    if (entry)
      offer_entry();
    clear_tracking();
    if (reset_at_due)
      reset_done = 1;
    if (reset_beat_due)
      resets_applied++;
    if (entry_due)
      entries_applied++;
    reset_at_due   = 0;
    reset_beat_due = 0;
    entry_due      = 0;
    reset_due      = 0;
    restart_order(1);
    for (int k = 1; k < RESET_CYCLES; k++) begin
      tick();
      if (entry && ray_ready_seen === 1'b1)
        fail($sformatf("%s: the ray offered in the cycle after the first reset edge was taken at reset edge %0d",
                       entry_label, k));
    end
    rst_n = 1'b1;
    if (entry)
      take_entry();
  endtask

  // In the cycle after the first edge that samples rst_n low every port
  // must be closed. A NaN ray is offered from that cycle on, because its
  // result does not rest on the configuration that the reset clears.
  task automatic offer_entry();
    if (ray_ready !== 1'b0 || req_valid !== 1'b0 || result_valid !== 1'b0 || fill_credit !== 1'b0)
      fail($sformatf("%s: ray_ready %b req_valid %b result_valid %b fill_credit %b in the cycle after the first edge that samples rst_n low, not all 0",
                     entry_label, ray_ready, req_valid, result_valid, fill_credit));
    entry_id           = fresh_id();
    expected[entry_id] = {ENTRY_RESULT, entry_id};
    ray_valid          = 1'b1;
    ray_config         = 1'b0;
    ray_data           = {entry_id, ENTRY_RAY};
  endtask

  // The ray stays offered until it is taken, which must be at the edge
  // where ray_ready rises after the release, and its result must come back
  // before the run goes on.
  task automatic take_entry();
    int edges;

    edges = -1;
    do begin
      tick();
      edges++;
    end while (ray_ready_seen !== 1'b1);
    if (edges < ENTRY_OPEN)
      fail($sformatf("%s: ray taken %0d edges after the first that samples rst_n high, before the ports open %0d edges after it",
                     entry_label, edges, ENTRY_OPEN));
    else if (edges > ENTRY_OPEN)
      fail($sformatf("%s: ray taken %0d edges after the first that samples rst_n high, not %0d edges after it when ray_ready rises",
                     entry_label, edges, ENTRY_OPEN));
    last_progress = cycle_seen;
    note_ray(entry_id);
    advance_oldest();
    drive_idle();

    while (in_flight.size() != 0)
      tick();
    $display("cycle %0d: %s, ray %h taken %0d edges after the release edge, result received",
             cycle_seen, entry_label, entry_id, edges);
  endtask

  // ------------------------------------------------------------------ lane probe
  // Copies of one ray, sent back to back into the idle block, reach lanes 0
  // to 7 in turn. The first burst fetches the ray's bricks into every lane,
  // and the second then walks the same cells in every lane with no fill, so
  // the copies' latencies may differ only by the result merge. A probe of
  // several rounds sends copy 8r + k to lane k. While a lane holds no more
  // copies than its pipes hold rays, two pipes that meet on a density bank
  // are granted in turn, so no copy may fall behind the others.
  localparam int MAX_ROUNDS = 8;
  localparam int PIPE_RAYS  = 2 * vtu_pkg::PIPES;

  logic [31:0] copy_id   [LANES*MAX_ROUNDS];
  longint      copy_sent [LANES*MAX_ROUNDS];
  logic [31:0] copy_next = 32'hc0c0_0000;

  function automatic logic [31:0] fresh_id();
    while (expected.exists(copy_next) || received.exists(copy_next) || in_flight.exists(copy_next))
      copy_next++;
    return copy_next++;
  endfunction

  task automatic send_copies(int index, int copies, output bit interrupted);
    int next;
    next        = 0;
    interrupted = 0;
    for (int k = 0; k < copies; k++) begin
      copy_id[k]           = fresh_id();
      expected[copy_id[k]] = {expected[stim[index][287:256]][127:32], copy_id[k]};
    end
    burst_begin();
    while (next < copies) begin
      ray_valid  = 1'b1;
      ray_config = 1'b0;
      ray_data   = {copy_id[next], stim[index][255:0]};
      tick();
      if (rst_n && ray_ready_seen === 1'b1) begin
        last_progress   = cycle_seen;
        copy_sent[next] = cycle_seen;
        note_ray(copy_id[next]);
        advance_oldest();
        burst_accept(1, copy_id[next]);
        next++;
      end
      if (reset_due) begin
        burst_open  = 0;
        interrupted = 1;
        drive_idle();
        return;
      end
    end
    drive_idle();
    burst_end();
  endtask

  task automatic run_probe(int index, int rounds);
    string  label;
    int     source;
    int     last_phase;
    int     requests;
    int     copies;
    bit     interrupted;
    longint replay_accept;
    longint latency;
    longint fastest;
    longint slowest;
    longint quickest;
    longint longest;

    label      = $sformatf("probe of %s packet %0d", case_name, index);
    copies     = LANES * rounds;
    last_phase = phases - 1;
    if (index < phase_start[last_phase] || index >= phase_start[last_phase] + phase_packets[last_phase] ||
        stim[index][288])
      case_error($sformatf("probe packet %0d is not a ray of the last phase", index));
    source = -1;
    for (int i = 0; i < index; i++)
      if (stim[i][288] && stim[i][7:0] == 8'd0)
        source = i;
    if (source < 0)
      case_error($sformatf("probe packet %0d has no configuration before it", index));

    // configuration, which also clears every lookup-valid slot
    send_packets(source, source + 1, 1, interrupted, replay_accept);

    // fetch burst
    if (!interrupted)
      send_copies(index, LANES, interrupted);
    if (!interrupted)
      wait_results(interrupted);
    if (!interrupted)
      drain(label, interrupted);

    // timed burst
    requests = l1_requests;
    if (!interrupted)
      send_copies(index, copies, interrupted);
    if (!interrupted)
      wait_results(interrupted);
    if (interrupted) begin
      fail($sformatf("%s interrupted by a reset", label));
      return;
    end

    // every round across the lanes
    for (int r = 0; r < rounds; r++) begin
      fastest = -1;
      slowest = -1;
      for (int k = LANES * r; k < LANES * (r + 1); k++) begin
        latency = result_cycle[copy_id[k]] - copy_sent[k];
        if (fastest < 0 || latency < fastest)
          fastest = latency;
        if (latency > slowest)
          slowest = latency;
      end
      $display("cycle %0d: %s, round %0d returns in %0d to %0d cycles", cycle, label, r, fastest, slowest);
      if (slowest - fastest > PROBE_SPREAD)
        fail($sformatf("%s, round %0d: copies of one ray take %0d to %0d cycles in lanes of equal state",
                       label, r, fastest, slowest));
      if (r == 0 || fastest < quickest)
        quickest = fastest;
      if (r == 0 || slowest > longest)
        longest = slowest;
    end

    // all rounds while every copy has a place in a pipe
    if (rounds > 1 && rounds <= PIPE_RAYS && longest - quickest > PROBE_SPREAD)
      fail($sformatf("%s: %0d copies in each lane take %0d to %0d cycles, so one pipe fell behind the other",
                     label, rounds, quickest, longest));
    if (l1_requests != requests)
      fail($sformatf("%s: %0d requests for bricks that every lane holds", label, l1_requests - requests));
    drain(label, interrupted);
  endtask

  task automatic add_probe(string entry);
    string name;
    int    colon;
    int    times;
    colon = -1;
    times = -1;
    for (int i = 0; i < entry.len(); i++) begin
      if (entry[i] == ":")
        colon = i;
      if (entry[i] == "x")
        times = i;
    end
    name = colon > 0 ? entry.substr(0, colon - 1) : "";
    probe_case.push_back(name);
    if (times > colon) begin
      probe_packet.push_back(entry.substr(colon + 1, times - 1).atoi());
      probe_rounds.push_back(entry.substr(times + 1, entry.len() - 1).atoi());
    end else begin
      probe_packet.push_back(entry.substr(colon + 1, entry.len() - 1).atoi());
      probe_rounds.push_back(1);
    end
    if (probe_rounds[$] < 1 || probe_rounds[$] > MAX_ROUNDS) begin
      case_name = "(probe)";
      case_error($sformatf("probe %s asks for %0d rounds, not 1 to %0d", entry, probe_rounds[$], MAX_ROUNDS));
    end
  endtask

  // ------------------------------------------------------------------ sequence
  task automatic run_case(bit last_case);
    int phase;
    bit interrupted;
    bit after_reset;

    load_case();
    hold_reset();
    phase       = 0;
    after_reset = 1;
    forever begin
      run_phase(phase, after_reset, interrupted);
      after_reset = 0;
      if (interrupted) begin
        $display("cycle %0d: reset in phase %0d%s, %0d rays in flight dropped", cycle_seen, phase,
                 reset_beat_due ? $sformatf(" after fill beat %0d", fill_beat_seen) : "", in_flight.size());
        if (entry_due)
          $display("cycle %0d: reset entry %0d with the ray port open, a request and a result held at their ports and a fill credit due",
                   cycle_seen, entries_applied + 1);
        hold_reset();
        after_reset = 1;
        if (phase + 1 < phases)
          phase++;
      end else if (phase + 1 < phases) begin
        phase++;
      end else if (last_case && reset_at >= 0 && !reset_done) begin
        // The reset falls after the last phase, so it is applied to the idle
        // block and the last phase is run again behind it.
        while (!reset_due)
          tick();
        $display("cycle %0d: reset with the block idle", cycle_seen);
        hold_reset();
        after_reset = 1;
      end else if (last_case && reset_entry > 0 && !entry_idle_done) begin
        // reset entry with the block idle
        if (ray_ready !== 1'b1)
          fail($sformatf("reset entry with the block idle: ray_ready %b before the reset, not 1", ray_ready));
        $display("cycle %0d: reset entry with the block idle", cycle_seen);
        entry_idle      = 1;
        entry_idle_done = 1;
        hold_reset();
        entry_idle = 0;
        drain("reset entry with the block idle", interrupted);
        return;
      end else begin
        return;
      end
    end
  endtask

  initial begin
    string case_list;
    string probe_list;
    string names [$];
    int    mark;

    ray_valid    = 1'b0;
    ray_config   = 1'b0;
    ray_data     = '0;
    epoch_now    = 0;
    epoch_oldest = 0;
    config_epoch = 0;
    config_base  = '0;
    config_size  = '0;
    foreach (epoch_outstanding[e])
      epoch_outstanding[e] = 0;

    // options
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 25;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("reset_beats=%d", reset_beats))
      reset_beats = 0;
    if (!$value$plusargs("reset_entry=%d", reset_entry))
      reset_entry = 0;
    if (!$value$plusargs("fill_latency=%d", fill_latency))
      fill_latency = 0;
    if (!$value$plusargs("stray=%d", stray))
      stray = 0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
`ifdef VTU_EARLY_EXIT
    if (!$value$plusargs("early_exit_limit=%d", vtu_early_exit::limit))
      vtu_early_exit::limit = 7;
`endif
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    // A probe is PACKET, CASE:PACKET or either followed by xROUNDS, and
    // names the last case when no case is given.
    if ($value$plusargs("probe=%s", probe_list)) begin
      mark = 0;
      for (int i = 0; i <= probe_list.len(); i++) begin
        if (i == probe_list.len() || probe_list[i] == ",") begin
          if (i > mark)
            add_probe(probe_list.substr(mark, i - 1));
          mark = i + 1;
        end
      end
    end
    if (probe_packet.size() > 0 && stall != 0) begin
      case_name = "(probe)";
      case_error("the lane probe needs +stall=0");
    end
    watchdog_limit = 5000 + 4 * longint'(fill_latency);
    random_driver  = xorshift(32'h6a09_e667 ^ (seed * 32'h9e37_79b9));
    random_monitor = xorshift(32'hbb67_ae85 ^ (seed * 32'h85eb_ca6b));
    if (random_driver == 0)
      random_driver = 1;
    if (random_monitor == 0)
      random_monitor = 1;

    // case list
    if (!$value$plusargs("case=%s", case_list)) begin
      case_name = "(none)";
      case_error("no +case=NAME given");
    end
    mark = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i > mark)
          names.push_back(case_list.substr(mark, i - 1));
        mark = i + 1;
      end
    end
    if (names.size() == 0) begin
      case_name = case_list;
      case_error("+case names no case");
    end
    $display("cases %s, seed %0d, stall %0d%%, clock period %0.4f ns", case_list, seed, stall, period_ns);

    // Every case starts behind a reset of minimum length, and its first
    // packet is offered in the first cycle after the reset.
    traffic_started = 1;
    foreach (probe_case[k]) begin
      bit found;
      if (probe_case[k] == "")
        probe_case[k] = names[names.size() - 1];
      found = 0;
      foreach (names[i])
        found = found || names[i] == probe_case[k];
      if (!found) begin
        case_name = "(probe)";
        case_error($sformatf("probe names case %s, which is not run", probe_case[k]));
      end
    end
    foreach (names[i]) begin
      case_name = names[i];
      case_dir  = {case_root, "/", case_name};
      run_case(i == names.size() - 1);
      foreach (probe_case[k])
        if (probe_case[k] == case_name)
          run_probe(probe_packet[k], probe_rounds[k]);
    end
    case_name = case_list;

    // sustained rate of the measured phases
    if (stall == 0 && rate_expected && window_cycles == 0)
      fail("no measured phase completed, so the step rate is not known");
    else if (stall == 0 && window_cycles > 0 && window_steps * 1000 / window_cycles < STEP_FLOOR)
      fail($sformatf("%0d steps per 1000 cycles, below the required %0d",
                     window_steps * 1000 / window_cycles, STEP_FLOOR));

    // stray beats
    if (stray > 0) begin
      $display("%0d stray fill beats sent", l1_strays);
      if (l1_strays == 0)
        fail("+stray is set but no slot was ever proved idle, so no stray beat was sent");
    end

    if (reset_at >= 0 && !reset_done)
      fail($sformatf("reset at cycle %0d was never applied", reset_at));
    if (resets_applied < reset_beats)
      fail($sformatf("only %0d of %0d resets inside a fill were applied", resets_applied, reset_beats));
    if (reset_entry > 0) begin
      $display("%0d of %0d reset entries in traffic applied, %0d holds given up", entries_applied, reset_entry,
               entry_holds_lost);
      if (entries_applied < reset_entry)
        fail($sformatf("only %0d of %0d reset entries in traffic were applied", entries_applied, reset_entry));
      if (!entry_idle_done)
        fail("the reset entry with the block idle was never applied");
    end
    finish_run();
  end

  // ------------------------------------------------------------------ result monitor
  logic result_ready_q = 1'b0;

  assign result_ready = result_ready_q & rst_n & !result_hold;

  task automatic check_result(logic [127:0] word);
    logic [31:0] id;
    id = word[31:0];
    last_progress     = cycle;
    last_result_cycle = cycle;
    if ($isunknown(id)) begin
      fail($sformatf("result with an unknown ray ID %h", word));
    end else if (in_flight.exists(id)) begin
      result_cycle[id] = cycle;
      if ($isunknown(word))
        fail($sformatf("ray %h result has unknown bits %h", id, word));
      else if (word !== expected[id])
        fail($sformatf("ray %h result differs\n  expected %h: %s\n  received %h: %s",
                       id, expected[id], describe(expected[id]), word, describe(word)));
      epoch_outstanding[in_flight[id]]--;
      in_flight.delete(id);
      received[id] = 1;
      advance_oldest();
    end else if (received.exists(id)) begin
      fail($sformatf("second result for ray %h: %s", id, describe(word)));
    end else begin
      fail($sformatf("result for unknown ray %h: %s", id, describe(word)));
    end
  endtask

  always @(posedge clk) begin
    if (traffic_started && rst_n && result_valid === 1'b1 && result_ready)
      check_result(result_data);
    result_ready_q <= !monitor_chance(stall);
  end

  // ------------------------------------------------------------------ port checks
  always @(posedge clk) begin
    bit quiet;
    quiet = ray_ready === 1'b0 && result_valid === 1'b0 && req_valid === 1'b0 && fill_credit === 1'b0;
    if (!rst_n) begin
      if (reset_count >= RESET_SETTLE && !quiet)
        fail($sformatf("reset cycle %0d: ray_ready %b result_valid %b req_valid %b fill_credit %b",
                       reset_count, ray_ready, result_valid, req_valid, fill_credit));
      reset_count   <= reset_count + 1;
      release_count <= 0;
    end else begin
      if (release_count <= RESET_DRAIN && reset_count >= RESET_SETTLE && !quiet)
        fail($sformatf("cycle %0d after reset: ray_ready %b result_valid %b req_valid %b fill_credit %b",
                       release_count, ray_ready, result_valid, req_valid, fill_credit));
      if (release_count <= RESET_DRAIN)
        release_count <= release_count + 1;
      else
        reset_count <= 0;
      if ($isunknown({ray_ready, result_valid, req_valid, fill_credit}))
        fail($sformatf("unknown control output: ray_ready %b result_valid %b req_valid %b fill_credit %b",
                       ray_ready, result_valid, req_valid, fill_credit));
      if (req_valid === 1'b1 && $isunknown(req_data))
        fail($sformatf("request with unknown bits %h", req_data));
    end
  end

  // ------------------------------------------------------------------ allocation order
  always @(posedge clk) begin
    int lane;
    int slot;
    if (traffic_started && rst_n && order_tracked && req_valid === 1'b1 && req_ready && !$isunknown(req_data)) begin
      lane = int'(req_data[54:52]);
      slot = int'(req_data[51:48]);
      if (slots_allocated[lane] < LANE_SLOTS) begin
        if (slot != slots_allocated[lane])
          fail($sformatf("lane %0d request %0d since the lane was idle names slot %0d, not slot %0d, the lowest that has held no brick",
                         lane, slots_allocated[lane], slot, slots_allocated[lane]));
        slots_allocated[lane]++;
      end
    end
  end

  // ------------------------------------------------------------------ watchdog
  always @(posedge clk) begin
    int shown;
    if (!rst_n || fill_valid || (req_valid === 1'b1 && req_ready))
      last_progress = cycle;
    if (l1_errors > 0 && errors + l1_errors >= max_errors)
      finish_run();
    if (cycle >= max_cycles) begin
      fail($sformatf("run reached %0d cycles", max_cycles));
      finish_run();
    end
    if ((ray_valid || in_flight.size() != 0 || l1_outstanding != 0) && cycle - last_progress > watchdog_limit) begin
      fail($sformatf("no progress for %0d cycles: ray_valid %b ray_ready %b, %0d rays in flight, %0d requests outstanding, L1 credit %0d",
                     watchdog_limit, ray_valid, ray_ready, in_flight.size(), l1_outstanding, l1_credit));
      shown = 0;
      foreach (in_flight[id]) begin
        if (shown < 8)
          $display("  no result yet for ray %h", id);
        shown++;
      end
      finish_run();
    end
  end

endmodule
