// ============================================================================
// vtu_bank_xbar.sv: pipe and fill access to the density banks
// ============================================================================

module vtu_bank_xbar #(
  parameter int PIPES = vtu_pkg::PIPES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // ------------------------------------------------------------------ pipe requests
  input  logic [PIPES-1:0]       dreq_valid,
  input  logic [2*PIPES-1:0]     dreq_bank,
  input  logic [8*PIPES-1:0]     dreq_addr,
  output logic [PIPES-1:0]       dreq_grant,

  // ------------------------------------------------------------------ fill write
  input  logic                   fill_valid,
  input  logic [7:0]             fill_addr,
  input  logic [255:0]           fill_data,

  // ------------------------------------------------------------------ density banks
  output logic [3:0]             bank_ce,
  output logic [3:0]             bank_we,
  output logic [31:0]            bank_addr,
  output logic [255:0]           bank_wdata,
  input  logic [255:0]           bank_rdata,

  // ------------------------------------------------------------------ read words
  output logic [64*PIPES-1:0]    rdata_q
);

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_W = index_width(PIPES);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Each bank keeps the pipe that wins its next conflict. Requests from that
  // pipe upward are served first, then the rest from pipe 0, and the winner
  // of a conflict hands its place to the pipe after it.
  logic [3:0][PIPES-1:0]      request;
  logic [3:0][PIPES-1:0]      winner;
  logic [3:0][INDEX_W-1:0]    winner_index;
  logic [3:0]                 conflict;
  logic [3:0][INDEX_W-1:0]    priority_q;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        request[bank][pipe] = dreq_valid[pipe] && dreq_bank[2*pipe +: 2] == 2'(bank);
      end
      conflict[bank] = |(request[bank] & (request[bank] - 1'b1));
    end
  end

  always_comb begin
    winner       = '0;
    winner_index = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [PIPES-1:0] ahead;
      logic             found;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        ahead[pipe] = request[bank][pipe] && pipe >= int'(priority_q[bank]);
      end
      found = 1'b0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (ahead[pipe] && !found) begin
          winner[bank][pipe] = 1'b1;
          winner_index[bank] = INDEX_W'(pipe);
          found              = 1'b1;
        end
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (request[bank][pipe] && !found) begin
          winner[bank][pipe] = 1'b1;
          winner_index[bank] = INDEX_W'(pipe);
          found              = 1'b1;
        end
      end
    end
  end

  // fill writes take every bank
  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic won;
      won = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        won = won || winner[bank][pipe];
      end
      dreq_grant[pipe] = won && !fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '0;
    end else if (!fill_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (conflict[bank]) begin
          if (int'(winner_index[bank]) == PIPES - 1) begin
            priority_q[bank] <= '0;
          end else begin
            priority_q[bank] <= winner_index[bank] + 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bank pins
  // ==========================================================================

  assign bank_wdata = fill_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] read_addr;
      read_addr = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        read_addr = read_addr | ({8{winner[bank][pipe]}} & dreq_addr[8*pipe +: 8]);
      end
      bank_we[bank]          = fill_valid;
      bank_ce[bank]          = fill_valid || |request[bank];
      bank_addr[8*bank +: 8] = fill_valid ? fill_addr : read_addr;
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // The bank select is registered one-hot so that the path from the macro
  // output to rdata_q is one AND-OR level.
  logic [PIPES-1:0]           read_q;
  logic [PIPES-1:0][3:0]      read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= dreq_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      read_bank_q[pipe] <= 4'b0001 << dreq_bank[2*pipe +: 2];
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (read_q[pipe]) begin
        logic [63:0] word;
        word = '0;
        for (int bank = 0; bank < 4; bank++) begin
          word = word | ({64{read_bank_q[pipe][bank]}} & bank_rdata[64*bank +: 64]);
        end
        rdata_q[64*pipe +: 64] <= word;
      end
    end
  end

endmodule
