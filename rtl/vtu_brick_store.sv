// ============================================================================
// vtu_brick_store.sv: brick slots, fill writer and coarse summaries
// ============================================================================

module vtu_brick_store
  import vtu_pkg::*;
#(
  parameter int PIPES = vtu_pkg::PIPES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // slot state
  output logic [SLOTS-1:0][TAG_W-1:0]          tag,
  output logic [SLOTS-1:0]                     lookup_valid,
  output logic [SLOTS-1:0]                     pending,
  output logic [SLOTS-1:0]                     busy,
  output logic [SLOTS-1:0][SUMMARY_W-1:0]      summary,

  // entry unit and ray table
  input  logic                                 alloc_valid,
  input  logic [SLOT_W-1:0]                    alloc_slot,
  input  logic [TAG_W-1:0]                     alloc_tag,
  input  logic                                 ref_add_valid,
  input  logic [SLOT_W-1:0]                    ref_add_slot,
  input  logic                                 release_entry_valid,
  input  logic [SLOT_W-1:0]                    release_entry_slot,
  input  logic                                 release_done_valid,
  input  logic [SLOT_W-1:0]                    release_done_slot,
  input  logic                                 invalidate,

  // fill beats
  input  logic                                 fill_valid,
  input  logic [SLOT_W-1:0]                    fill_slot,
  input  logic [FILL_W-1:0]                    fill_data,
  output logic                                 wake_valid,
  output logic [SLOT_W-1:0]                    wake_slot,

  // occupancy copies
  output logic                                 occ_write,
  output logic [6:0]                           occ_addr,
  output logic [63:0]                          occ_wdata,
  output logic [PIPES-1:0]                     occ_block,

  // density write through the crossbar
  output logic                                 density_write,
  output logic [7:0]                           density_addr,
  output logic [FILL_W-1:0]                    density_wdata
);

  // ==========================================================================
  // Fill beat acceptance
  // ==========================================================================

  logic [4:0]             beat;
  logic                   beat_accept;
  logic                   beat_last;
  logic                   beat_low;
  logic                   beat_high;

  always_comb begin
    beat_accept = fill_valid && pending[fill_slot];
    beat_last   = beat_accept && (beat == 5'(FILL_BEATS - 1));
    beat_low    = beat_accept && (beat == 5'd0);
    beat_high   = beat_accept && (beat == 5'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat <= '0;
    else if (beat_accept)
      beat <= beat_last ? 5'd0 : beat + 5'd1;
  end

  // ==========================================================================
  // Slot control
  // ==========================================================================

  logic [3:0] references [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        lookup_valid[s] <= 1'b0;
        pending[s]      <= 1'b0;
        references[s]   <= '0;
      end else begin
        references[s] <= references[s]
                       + {3'd0, (alloc_valid && (alloc_slot == SLOT_W'(s)))}
                       + {3'd0, (ref_add_valid && (ref_add_slot == SLOT_W'(s)))}
                       - {3'd0, (release_entry_valid && (release_entry_slot == SLOT_W'(s)))}
                       - {3'd0, (release_done_valid && (release_done_slot == SLOT_W'(s)))};

        if (invalidate)
          lookup_valid[s] <= 1'b0;
        else if (alloc_valid && (alloc_slot == SLOT_W'(s)))
          lookup_valid[s] <= 1'b1;

        if (alloc_valid && (alloc_slot == SLOT_W'(s)))
          pending[s] <= 1'b1;
        else if (beat_last && (fill_slot == SLOT_W'(s)))
          pending[s] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      busy[s] = pending[s] || (references[s] != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_valid <= 1'b0;
    else
      wake_valid <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (beat_last)
      wake_slot <= fill_slot;
  end

  // ==========================================================================
  // Coarse summary of a staged beat
  // ==========================================================================

  // Beat 0 holds z = 0..3 (sub-brick z 0 and 1), beat 1 holds z = 4..7.
  logic [31:0] beat_summary;

  always_comb begin
    for (int sz = 0; sz < 2; sz++) begin
      for (int sy = 0; sy < 4; sy++) begin
        for (int sx = 0; sx < 4; sx++) begin
          beat_summary[16*sz + 4*sy + sx] = 1'b0;
          for (int dz = 0; dz < 2; dz++)
            for (int dy = 0; dy < 2; dy++)
              for (int dx = 0; dx < 2; dx++)
                beat_summary[16*sz + 4*sy + sx] = beat_summary[16*sz + 4*sy + sx]
                  | fill_data[64*(2*sz + dz) + 8*(2*sy + dy) + 2*sx + dx];
        end
      end
    end
  end

  // ==========================================================================
  // Tags and summaries, gated per slot
  // ==========================================================================

  // Each group has its own gate, so no register needs a hold multiplexer.
  logic [SLOTS-1:0] slot_alloc;
  logic [SLOTS-1:0] slot_low;
  logic [SLOTS-1:0] slot_high;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_alloc[s] = alloc_valid && (alloc_slot == SLOT_W'(s));
      slot_low[s]   = beat_low && (fill_slot == SLOT_W'(s));
      slot_high[s]  = beat_high && (fill_slot == SLOT_W'(s));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    logic                   tag_clk;
    logic                   low_clk;
    logic                   high_clk;
    logic [TAG_W-1:0]       tag_q;
    logic [SUMMARY_W/2-1:0] low_q;
    logic [SUMMARY_W/2-1:0] high_q;

    vtu_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (slot_alloc[s]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    vtu_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (slot_low[s]),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    vtu_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (slot_high[s]),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= alloc_tag;
    end

    always_ff @(posedge low_clk) begin
      low_q <= beat_summary;
    end

    always_ff @(posedge high_clk) begin
      high_q <= beat_summary;
    end

    assign tag[s]     = tag_q;
    assign summary[s] = {high_q, low_q};

  end

  // ==========================================================================
  // Occupancy staging and writes
  // ==========================================================================

  logic              staging_low_clk;
  logic              staging_high_clk;
  logic [255:0]      staging_low;
  logic [255:0]      staging_high;
  logic [SLOT_W-1:0] occ_slot;
  logic              have_low;
  logic              have_high;
  logic [3:0]        occ_word;

  vtu_clock_gate u_staging_low_gate (
    .clk       (clk),
    .enable    (beat_low),
    .scan_en   (scan_en),
    .gated_clk (staging_low_clk)
  );

  vtu_clock_gate u_staging_high_gate (
    .clk       (clk),
    .enable    (beat_high),
    .scan_en   (scan_en),
    .gated_clk (staging_high_clk)
  );

  always_ff @(posedge staging_low_clk) begin
    staging_low <= fill_data;
  end

  always_ff @(posedge staging_high_clk) begin
    staging_high <= fill_data;
  end

  // Words 0..3 go out once beat 0 is held, words 4..7 once beat 1 is held.
  always_comb begin
    occ_write = (occ_word < 4'd8) && (occ_word[2] ? have_high : have_low);
    occ_addr  = {occ_slot, occ_word[2:0]};
    occ_wdata = occ_word[2] ? staging_high[64*occ_word[1:0] +: 64] : staging_low[64*occ_word[1:0] +: 64];
    occ_block = {PIPES{occ_write}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_low  <= 1'b0;
      have_high <= 1'b0;
      occ_word  <= 4'd8;
    end else begin
      if (beat_low) begin
        have_low  <= 1'b1;
        have_high <= 1'b0;
        occ_word  <= 4'd0;
      end else if (occ_write) begin
        occ_word <= occ_word + 4'd1;
      end
      if (beat_high)
        have_high <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_low)
      occ_slot <= fill_slot;
  end

  // ==========================================================================
  // Density rows
  // ==========================================================================

  assign density_write = beat_accept && (beat >= 5'd2);
  assign density_addr  = {fill_slot, 4'(beat - 5'd2)};
  assign density_wdata = fill_data;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = s + 1; t < SLOTS; t++) begin
          assert (!(lookup_valid[s] && lookup_valid[t] && (tag[s] == tag[t])))
            else $error("slots %0d and %0d hold the same brick address", s, t);
        end
        assert (references[s] <= 4'(RAYS))
          else $error("slot %0d holds more references than rays", s);
      end
      assert (!alloc_valid || !busy[alloc_slot])
        else $error("allocation of busy slot %0d", alloc_slot);
      assert (!beat_low || (occ_word >= 4'd8))
        else $error("occupancy beat 0 while the previous mask is still being written");
    end
  end

endmodule
