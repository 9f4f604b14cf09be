// ============================================================================
// lane_96_miter.sv: brick store against mutant 96
// ============================================================================

module lane_96_miter
  import vtu_pkg::*;
#(
  parameter int PIPES = vtu_pkg::PIPES
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  alloc_valid,
  input logic [SLOT_W-1:0]     alloc_slot,
  input logic [TAG_W-1:0]      alloc_tag,
  input logic                  ref_add_valid,
  input logic [SLOT_W-1:0]     ref_add_slot,
  input logic                  release_entry_valid,
  input logic [SLOT_W-1:0]     release_entry_slot,
  input logic                  release_done_valid,
  input logic [SLOT_W-1:0]     release_done_slot,
  input logic                  invalidate,
  input logic                  fill_valid,
  input logic [SLOT_W-1:0]     fill_slot,
  input logic [FILL_W-1:0]     fill_data
);

  vtu_brick_store     #(.PIPES(PIPES)) gold (.*, .tag(), .lookup_valid(), .pending(), .busy(), .summary(),
                                             .wake_valid(), .wake_slot(), .occ_write(), .occ_addr(),
                                             .occ_wdata(), .occ_block(), .density_write(), .density_addr(),
                                             .density_wdata());
  vtu_brick_store_m96 #(.PIPES(PIPES)) gate (.*, .tag(), .lookup_valid(), .pending(), .busy(), .summary(),
                                             .wake_valid(), .wake_slot(), .occ_write(), .occ_addr(),
                                             .occ_wdata(), .occ_block(), .density_write(), .density_addr(),
                                             .density_wdata());

  // ==========================================================================
  // Ports
  // ==========================================================================

  // wake_slot is read only with wake_valid, by the ray table's wake decode
  // and the entry unit's woken test.
  logic ports_equal;

  assign ports_equal =
      gold.tag          == gate.tag          && gold.lookup_valid  == gate.lookup_valid  &&
      gold.pending      == gate.pending      && gold.busy          == gate.busy          &&
      gold.summary      == gate.summary      && gold.wake_valid    == gate.wake_valid    &&
      (!gold.wake_valid || gold.wake_slot == gate.wake_slot)                            &&
      gold.occ_write    == gate.occ_write    && gold.occ_addr      == gate.occ_addr      &&
      gold.occ_wdata    == gate.occ_wdata    && gold.occ_block     == gate.occ_block     &&
      gold.density_write == gate.density_write && gold.density_addr == gate.density_addr &&
      gold.density_wdata == gate.density_wdata;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Every register bar wake_slot. Tags and summaries are ports.
  logic [SLOTS-1:0] references_equal;
  logic             state_equal;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign references_equal[s] = gold.references[s] == gate.references[s];
  end

  assign state_equal =
      gold.beat         == gate.beat         && gold.lookup_valid == gate.lookup_valid &&
      gold.pending      == gate.pending      && &references_equal                      &&
      gold.wake_valid   == gate.wake_valid   && gold.staging_low  == gate.staging_low  &&
      gold.staging_high == gate.staging_high && gold.occ_slot     == gate.occ_slot     &&
      gold.have_low     == gate.have_low     && gold.have_high    == gate.have_high    &&
      gold.occ_word     == gate.occ_word     && gold.tag          == gate.tag          &&
      gold.summary      == gate.summary;

  // ==========================================================================
  // Fill order
  // ==========================================================================

  // The beats of one fill are never interleaved with another fill's
  // (Interface Specification, section 2.5), none arrives after a reset for
  // a fill requested before it (section 7.3), and the top loads a column's
  // slot register only with a beat for one of its two lanes. So from the
  // beat after the first of a fill to its last beat, the slot does not
  // change.
  logic             first = 1'b1;
  logic [SLOT_W-1:0] fill_slot_before;

  always_ff @(posedge clk) begin
    first            <= 1'b0;
    fill_slot_before <= fill_slot;
  end

`ifndef UNORDERED
  always_comb begin
    if (!first && gold.beat != '0)
      assume (fill_slot == fill_slot_before);
  end
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both copies power up alike, and the lane starts with a reset
  // (section 7.1), since a fill can be partly counted at power-up. A fault
  // run checks the wake alone, so that its counterexample ends there and is
  // found in time.
  always_comb begin
    if (first)
      assume (!rst_n && gold.wake_slot == gate.wake_slot);
`ifdef WAKE_ONLY
    if (!first)
      assert (gold.wake_valid == gate.wake_valid && (!gold.wake_valid || gold.wake_slot == gate.wake_slot));
`else
    if (first)
      assume (state_equal);
    else
      assert (state_equal);
    assert (ports_equal);
`endif
  end

endmodule
