// ============================================================================
// vtu_check_start.sv: assertion enable after the first reset
// ============================================================================

module vtu_check_start (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  // Registers hold power-up values until the reset has passed the spine, so
  // the checks begin after five cycles of reset in a row. The count starts
  // at zero in simulation and drives nothing but assertions, so synthesis
  // removes it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (rst_n)
      reset_cycles <= 3'd0;
    else
      reset_cycles <= reset_cycles + 3'd1;
  end

  assign checking = (reset_cycles == 3'd5);

endmodule
