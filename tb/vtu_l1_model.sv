// ============================================================================
// vtu_l1_model.sv: L1 side of the brick request and fill channels
// ============================================================================

`timescale 1ns/1ps

module vtu_l1_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic [63:0]  req_data,
  output logic         req_ready,

  output logic         fill_valid,
  output logic [7:0]   fill_tag,
  output logic [255:0] fill_data,
  input  logic         fill_credit,

  input  logic         config_valid,
  input  int           config_epoch,
  input  logic [47:0]  config_base,
  input  logic [17:0]  config_size,
  input  int           oldest_epoch,
  input  int           newest_epoch,
  input  logic         order_known,
  input  int           order_restarts,
  input  logic         hold_requests,

  output int           outstanding,
  output int           credit,
  output int           requests_total,
  output int           fill_beat,
  output int           strays_total,
  output int           error_count
);

  // ------------------------------------------------------------------ sizes
  localparam int          BEATS        = 18;
  localparam logic [47:0] BRICK_BYTES  = 48'd576;
  localparam int          MAX_CREDITS  = 8;
  localparam int          MAX_REQUESTS = 256;
  localparam int          LANES        = 8;
  localparam int          SLOTS        = 16;
  localparam int          BUSY_SLOTS   = 8;

  // ------------------------------------------------------------------ options
  int          seed;
  int          stall;
  int          fill_gap;
  int          fill_latency;
  int          stray;
  logic [31:0] random_state;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 25;
    if (!$value$plusargs("fill_gap=%d", fill_gap))
      fill_gap = 0;
    if (!$value$plusargs("fill_latency=%d", fill_latency))
      fill_latency = 0;
    if (!$value$plusargs("stray=%d", stray))
      stray = 0;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic longint latency();
    if (fill_latency > 0)
      return longint'(fill_latency) + longint'(next_random() % 32'(fill_latency));
    return 2 + longint'(next_random() % 32'd40);
  endfunction

  longint now;

  // ------------------------------------------------------------------ memory image
  // The image is sparse and keyed by the 32-byte word address, so a volume
  // may lie anywhere in the 48-bit address space.
  logic [255:0] memory  [longint];
  logic [255:0] scratch [longint];

  function automatic int load_image(string path, bit clear);
    scratch.delete();
    $readmemh(path, scratch);
    if (clear)
      memory.delete();
    foreach (scratch[w])
      memory[w] = scratch[w];
    return scratch.size();
  endfunction

  function automatic logic [255:0] word_at(logic [42:0] word);
    return memory.exists(longint'(word)) ? memory[longint'(word)] : '0;
  endfunction

  function automatic logic [255:0] beat_data(logic [47:0] address, int beat);
    logic [47:0]  byte_address;
    logic [511:0] pair;
    byte_address = address + 48'(32 * beat);
    pair         = {word_at(byte_address[47:5] + 43'd1), word_at(byte_address[47:5])};
    return 256'(pair >> (8 * byte_address[4:0]));
  endfunction

  // ------------------------------------------------------------------ checks
  function automatic void report(string message);
    $display("ERROR L1 cycle %0d: %s", now, message);
    error_count++;
  endfunction

  function automatic bit in_volume(logic [47:0] address, logic [47:0] base, logic [17:0] size);
    logic [47:0] offset;
    logic [47:0] index;
    logic [5:0]  brick_x;
    logic [5:0]  brick_y;
    logic [5:0]  brick_z;
    // Brick addresses wrap modulo 2^48, so the offset is taken in 48 bits.
    offset = address - base;
    if (offset % BRICK_BYTES != 0)
      return 0;
    index = offset / BRICK_BYTES;
    if (index >= 48'h4_0000)
      return 0;
    for (int i = 0; i < 6; i++) begin
      brick_x[i] = index[3*i];
      brick_y[i] = index[3*i+1];
      brick_z[i] = index[3*i+2];
    end
    return brick_x <= size[5:0] && brick_y <= size[11:6] && brick_z <= size[17:12];
  endfunction

  // ------------------------------------------------------------------ state
  logic [47:0] volume_base [int];
  logic [17:0] volume_size [int];

  bit          pending_valid   [MAX_REQUESTS];
  logic [6:0]  pending_tag     [MAX_REQUESTS];
  logic [47:0] pending_address [MAX_REQUESTS];
  longint      pending_due     [MAX_REQUESTS];
  int          pending_oldest  [MAX_REQUESTS];

  // requests of each lane since its slot order restarted
  int          lane_requests [LANES];
  int          restarts_seen;

  bit          active;
  int          active_index;
  int          beat;
  bit          gap_owed;

  logic         req_ready_q;
  logic         fill_valid_q;
  logic [7:0]   fill_tag_q;
  logic [255:0] fill_data_q;

  // Nothing crosses either channel while the block is in reset. The bench
  // may also hold req_ready low, which leaves the random draws unchanged.
  assign req_ready  = req_ready_q & rst_n & !hold_requests;
  assign fill_valid = fill_valid_q & rst_n;
  assign fill_tag   = fill_tag_q;
  assign fill_data  = fill_data_q;

  initial begin
    now            = 0;
    error_count    = 0;
    requests_total = 0;
    strays_total   = 0;
    restarts_seen  = 0;
    fill_beat      = 0;
    outstanding    = 0;
    credit         = 0;
    active         = 0;
    req_ready_q    = 0;
    fill_valid_q   = 0;
    fill_tag_q     = '0;
    fill_data_q    = '0;
    foreach (pending_valid[i])
      pending_valid[i] = 0;
  end

  // ------------------------------------------------------------------ requests
  task automatic accept_request(logic [63:0] data);
    logic [47:0] address;
    logic [6:0]  tag;
    bit          found;
    int          free;

    address = data[47:0];
    tag     = data[54:48];

    if ($isunknown(data))
      report($sformatf("request with unknown bits %h", data));
    if (data[63:55] != 0)
      report($sformatf("request %h has bits 63:55 set", data));

    found = 0;
    for (int e = oldest_epoch; e <= newest_epoch; e++) begin
      if (volume_base.exists(e) && in_volume(address, volume_base[e], volume_size[e]))
        found = 1;
    end
    if (!found)
      report($sformatf("request address %h (lane %0d slot %0d) lies in no volume configured for rays in flight (epochs %0d to %0d)",
                       address, tag[6:4], tag[3:0], oldest_epoch, newest_epoch));
    if (!memory.exists(longint'(address[47:5])))
      report($sformatf("request address %h holds no brick in the memory image", address));

    // A second request of one lane for one address is legal only when a
    // kind 0 packet lies between the two rays that caused them, which cannot
    // be so while no configuration arrived since the first request's oldest ray.
    free = -1;
    foreach (pending_valid[i]) begin
      if (pending_valid[i]) begin
        if (pending_tag[i] == tag)
          report($sformatf("request tag lane %0d slot %0d reused while its fill is outstanding", tag[6:4], tag[3:0]));
        if (pending_tag[i][6:4] == tag[6:4] && pending_address[i] == address && newest_epoch == pending_oldest[i])
          report($sformatf("lane %0d requests address %h again (slot %0d) while slot %0d is outstanding for it",
                           tag[6:4], address, tag[3:0], pending_tag[i][3:0]));
      end else if (free < 0) begin
        free = i;
      end
    end

    lane_requests[tag[6:4]]++;

    if (free < 0) begin
      report("more requests outstanding than the model holds");
    end else begin
      pending_valid[free]   = 1;
      pending_tag[free]     = tag;
      pending_address[free] = address;
      pending_due[free]     = now + latency();
      pending_oldest[free]  = oldest_epoch;
      outstanding++;
    end
    requests_total++;
  endtask

  // ------------------------------------------------------------------ fill choice
  function automatic int pick_due();
    int due_count;
    int choice;
    due_count = 0;
    foreach (pending_valid[i])
      if (pending_valid[i] && pending_due[i] <= now)
        due_count++;
    if (due_count == 0)
      return -1;
    choice = int'(next_random() % due_count);
    foreach (pending_valid[i]) begin
      if (pending_valid[i] && pending_due[i] <= now) begin
        if (choice == 0)
          return i;
        choice--;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------ stray beats
  // A stray beat may go only to a slot that is idle when it arrives, and a
  // lane allocates a slot some cycles before its request reaches the L1.
  // Since the lane's slot order restarted, allocation j names slot j while
  // j < 16. At most 8 slots of a lane are busy, and an allocation not yet
  // seen here is busy, so with k requests seen and o of them outstanding the
  // lane has made at most k + 8 - o allocations when the beat arrives. While
  // that bound is at most 16, a slot whose fill was sent in full and a slot
  // at or beyond the bound are idle.
  function automatic int pick_stray();
    int          candidates [$];
    int          lane_outstanding;
    int          reach;
    bit          waiting [SLOTS];

    for (int lane = 0; lane < LANES; lane++) begin
      lane_outstanding = 0;
      foreach (waiting[s])
        waiting[s] = 0;
      foreach (pending_valid[i]) begin
        if (pending_valid[i] && int'(pending_tag[i][6:4]) == lane) begin
          lane_outstanding++;
          waiting[pending_tag[i][3:0]] = 1;
        end
      end

      reach = lane_requests[lane] + BUSY_SLOTS - lane_outstanding;
      if (reach <= SLOTS)
        for (int s = 0; s < SLOTS; s++)
          if (s >= reach || (s < lane_requests[lane] && !waiting[s]))
            candidates.push_back(SLOTS * lane + s);
    end

    if (candidates.size() == 0)
      return -1;
    return candidates[next_random() % candidates.size()];
  endfunction

  // ------------------------------------------------------------------ channel logic
  always @(posedge clk) begin
    int credit_held;
    int stray_tag;

    now <= now + 1;

    if (!rst_n) begin
      foreach (pending_valid[i])
        pending_valid[i] = 0;
      volume_base.delete();
      volume_size.delete();
      foreach (lane_requests[lane])
        lane_requests[lane] = 0;
      restarts_seen = order_restarts;
      outstanding  = 0;
      credit       = 0;
      active       = 0;
      gap_owed     = 0;
      req_ready_q  <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin

      // configuration seen by the bench
      if (config_valid) begin
        volume_base[config_epoch] = config_base;
        volume_size[config_epoch] = config_size;
      end

      // slot order restart seen by the bench
      if (order_restarts != restarts_seen) begin
        foreach (lane_requests[lane])
          lane_requests[lane] = 0;
        restarts_seen = order_restarts;
      end

      // request channel
      if (req_valid === 1'b1 && req_ready)
        accept_request(req_data);
      req_ready_q <= !chance(stall);

      // credits
      credit_held = credit + (fill_credit === 1'b1 ? 1 : 0);
      if (credit_held > MAX_CREDITS)
        report($sformatf("block returned a credit while the L1 already held %0d", credit));

      // stray beat between fills
      stray_tag = -1;
      if (stray > 0 && !active && order_known && credit_held > 0 && chance(stray))
        stray_tag = pick_stray();

      // fill channel
      if (stray_tag < 0 && !active && !chance(stall)) begin
        active_index = pick_due();
        if (active_index >= 0) begin
          active = 1;
          beat   = 0;
        end
      end

      if (stray_tag >= 0) begin
        fill_valid_q <= 1'b1;
        fill_tag_q   <= 8'(stray_tag);
        for (int i = 0; i < 8; i++)
          fill_data_q[32*i +: 32] <= next_random();
        fill_beat    <= -1;
        credit_held--;
        strays_total++;
        gap_owed = 0;
      end else if (active && !gap_owed && credit_held > 0 && !chance(stall)) begin
        fill_valid_q <= 1'b1;
        fill_tag_q   <= {1'b0, pending_tag[active_index]};
        fill_data_q  <= beat_data(pending_address[active_index], beat);
        fill_beat    <= beat;
        credit_held--;
        beat++;
        gap_owed = fill_gap != 0;
        if (beat == BEATS) begin
          pending_valid[active_index] = 0;
          outstanding--;
          active = 0;
        end
      end else begin
        fill_valid_q <= 1'b0;
        gap_owed = 0;
        // Idle cycles carry junk on the fill bus under random stalls, so a beat
        // taken without fill_valid shows up as a wrong result.
        if (stall > 0) begin
          fill_tag_q <= 8'(next_random());
          for (int i = 0; i < 8; i++)
            fill_data_q[32*i +: 32] <= next_random();
        end
      end

      credit = credit_held;
    end
  end

endmodule
