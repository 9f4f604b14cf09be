// ============================================================================
// top_02_miter.sv: step pipe against mutant 2
// ============================================================================

module top_02_miter
  import vtu_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   load_valid,
  input logic [2:0]             load_ray,
  input logic [3*CELL_W-1:0]    load_cell,
  input logic [2:0]             load_neg,
  input logic [3*TIME_W-1:0]    load_tnext,
  input logic [3*DELTA_W-1:0]   load_tdelta,
  input logic [TIME_W-1:0]      load_texit,
  input logic [TIME_W-1:0]      load_tcur,
  input logic [3:0]             load_slot,
  input logic [63:0]            load_summary,
  input logic [3*BRICK_W-1:0]   load_size,
  input logic                   retire_valid,
  input logic [2:0]             retire_ray,
  input logic [63:0]            occ_rdata,
  input logic                   occ_block,
  input logic                   dreq_grant
);

  vtu_step_pipe     gold (.*, .load_ready(), .wb_valid(), .wb_ray(), .wb_end(), .wb_cell(), .wb_tnext(),
                          .wb_tcur(), .occ_ce(), .occ_addr(), .dreq_valid(), .dreq_bank(), .dreq_addr(),
                          .smp_valid(), .smp_ray(), .smp_x(), .smp_tcur(), .issue_valid(), .issue_ray(),
                          .drop_valid(), .drop_ray(), .step_valid());
  vtu_step_pipe_m02 gate (.*, .load_ready(), .wb_valid(), .wb_ray(), .wb_end(), .wb_cell(), .wb_tnext(),
                          .wb_tcur(), .occ_ce(), .occ_addr(), .dreq_valid(), .dreq_bank(), .dreq_addr(),
                          .smp_valid(), .smp_ray(), .smp_x(), .smp_tcur(), .issue_valid(), .issue_ray(),
                          .drop_valid(), .drop_ray(), .step_valid());

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic ports_equal;

  assign ports_equal =
      gold.load_ready  == gate.load_ready  && gold.wb_valid    == gate.wb_valid    &&
      gold.wb_ray      == gate.wb_ray      && gold.wb_end      == gate.wb_end      &&
      gold.wb_cell     == gate.wb_cell     && gold.wb_tnext    == gate.wb_tnext    &&
      gold.wb_tcur     == gate.wb_tcur     && gold.occ_ce      == gate.occ_ce      &&
      gold.occ_addr    == gate.occ_addr    && gold.dreq_valid  == gate.dreq_valid  &&
      gold.dreq_bank   == gate.dreq_bank   && gold.dreq_addr   == gate.dreq_addr   &&
      gold.smp_valid   == gate.smp_valid   && gold.smp_ray     == gate.smp_ray     &&
      gold.smp_x       == gate.smp_x       && gold.smp_tcur    == gate.smp_tcur    &&
      gold.issue_valid == gate.issue_valid && gold.issue_ray   == gate.issue_ray   &&
      gold.drop_valid  == gate.drop_valid  && gold.drop_ray    == gate.drop_ray    &&
      gold.step_valid  == gate.step_valid;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Every register that reaches a port, bar the mutated bit behind[0][0].
  // The early-exit registers feed only the assertions, which are removed.
  logic state_equal;

  assign state_equal =
      gold.s1_state     == gate.s1_state     && gold.s1_plus1     == gate.s1_plus1     &&
      gold.s1_plus2     == gate.s1_plus2     && gold.s1_empty     == gate.s1_empty     &&
      gold.s1_fresh     == gate.s1_fresh     && gold.s1_valid     == gate.s1_valid     &&
      gold.s2_state     == gate.s2_state     && gold.s2_plus1     == gate.s2_plus1     &&
      gold.s2_plus2     == gate.s2_plus2     && gold.s2_empty     == gate.s2_empty     &&
      gold.s2_fresh     == gate.s2_fresh     && gold.s2_valid     == gate.s2_valid     &&
      gold.s2_fine      == gate.s2_fine      && gold.s2_coarse    == gate.s2_coarse    &&
      gold.s2_behind[2] == gate.s2_behind[2] && gold.s2_behind[1] == gate.s2_behind[1] &&
      gold.s2_behind[0][2:1] == gate.s2_behind[0][2:1] &&
      gold.s2_tnext_end == gate.s2_tnext_end && gold.s2_plus1_end == gate.s2_plus1_end &&
      gold.wb_pending   == gate.wb_pending   && gold.step_valid   == gate.step_valid   &&
      gold.wb_end_q     == gate.wb_end_q     && gold.test_valid   == gate.test_valid   &&
      gold.test_fresh   == gate.test_fresh   && gold.test_saved   == gate.test_saved   &&
      gold.test_ray     == gate.test_ray     && gold.test_row     == gate.test_row     &&
      gold.test_column  == gate.test_column  && gold.test_x       == gate.test_x       &&
      gold.test_bank    == gate.test_bank    && gold.test_addr    == gate.test_addr    &&
      gold.test_tcur    == gate.test_tcur    && gold.drop_valid   == gate.drop_valid   &&
      gold.drop_ray     == gate.drop_ray     && gold.read_valid   == gate.read_valid   &&
      gold.read_ray     == gate.read_ray     && gold.read_x       == gate.read_x       &&
      gold.read_tcur    == gate.read_tcur    && gold.smp_valid    == gate.smp_valid    &&
      gold.smp_ray      == gate.smp_ray      && gold.smp_x        == gate.smp_x        &&
      gold.smp_tcur     == gate.smp_tcur;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both copies power up alike, and no reset is needed. A fault run checks
  // the ports alone, so that its counterexample ends at a port.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (state_equal);
`ifndef PORTS_ONLY
    else
      assert (state_equal);
`endif
    assert (ports_equal);
  end

endmodule
