// ============================================================================
// top_14_miter.sv: crossbar and density banks against mutant 14
// ============================================================================

module top_14_miter #(
  parameter int PIPES = vtu_pkg::PIPES
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [PIPES-1:0]       dreq_valid,
  input logic [2*PIPES-1:0]     dreq_bank,
  input logic [8*PIPES-1:0]     dreq_addr,
  input logic                   fill_valid,
  input logic [7:0]             fill_addr,
  input logic [255:0]           fill_data
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic [PIPES-1:0]     gold_grant,  gate_grant;
  logic [64*PIPES-1:0]  gold_rdata,  gate_rdata;
  logic [3:0]           gold_ce,     gate_ce;
  logic [3:0]           gold_we,     gate_we;
  logic [31:0]          gold_addr,   gate_addr;
  logic [255:0]         gold_wdata,  gate_wdata;
  logic [255:0]         gold_bank_q, gate_bank_q;

  vtu_bank_xbar #(.PIPES(PIPES)) gold (
    .clk, .rst_n, .dreq_valid, .dreq_bank, .dreq_addr, .fill_valid, .fill_addr, .fill_data,
    .dreq_grant (gold_grant), .bank_ce (gold_ce), .bank_we (gold_we), .bank_addr (gold_addr),
    .bank_wdata (gold_wdata), .bank_rdata (gold_bank_q), .rdata_q (gold_rdata)
  );

  vtu_bank_xbar_m14 #(.PIPES(PIPES)) gate (
    .clk, .rst_n, .dreq_valid, .dreq_bank, .dreq_addr, .fill_valid, .fill_addr, .fill_data,
    .dreq_grant (gate_grant), .bank_ce (gate_ce), .bank_we (gate_we), .bank_addr (gate_addr),
    .bank_wdata (gate_wdata), .bank_rdata (gate_bank_q), .rdata_q (gate_rdata)
  );

  // The gold copy drives the four banks as the lane does. The mutant's banks
  // read the same memory words, which is sound because the checks below
  // hold both copies to the same writes.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    vtu_density_bank gold_bank (
      .clk, .ce (gold_ce[b]), .we (gold_we[b]), .addr (gold_addr[8*b +: 8]),
      .wdata (gold_wdata[64*b +: 64]), .rdata (gold_bank_q[64*b +: 64])
    );

    always_ff @(posedge clk) begin
      if (gate_ce[b])
        gate_bank_q[64*b +: 64] <= gold_bank.u_ram.mem[gate_addr[8*b +: 8]];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // A bank's read register may differ, since the mutant reads in every
  // cycle, but not when the crossbar will take its word.
  logic [3:0] read_equal;
  logic [3:0] read_taken;
  logic [3:0] writes_equal;
  logic       state_equal;

  always_comb begin
    read_taken = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (gold.read_q[p])
        read_taken = read_taken | gold.read_bank_q[p];
    end
    for (int b = 0; b < 4; b++) begin
      read_equal[b]   = gold_bank_q[64*b +: 64] == gate_bank_q[64*b +: 64];
      writes_equal[b] = (gold_ce[b] && gold_we[b]) == (gate_ce[b] && gate_we[b])
                        && (!(gold_ce[b] && gold_we[b]) || (gold_addr[8*b +: 8] == gate_addr[8*b +: 8]
                                                           && gold_wdata[64*b +: 64] == gate_wdata[64*b +: 64]));
    end
  end

  assign state_equal = gold.priority_q == gate.priority_q && gold.read_q == gate.read_q &&
                       gold.read_bank_q == gate.read_bank_q && gold.rdata_q == gate.rdata_q &&
                       &(read_equal | ~read_taken);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Both copies power up alike, and no reset is needed.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (state_equal && &read_equal);
`ifndef PORTS_ONLY
    else
      assert (state_equal);
`endif
    assert (&writes_equal);
    assert (gold_grant == gate_grant);
    assert (gold_rdata == gate_rdata);
  end

endmodule
