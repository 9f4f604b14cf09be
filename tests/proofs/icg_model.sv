// ============================================================================
// icg_model.sv: clock gate cell model for the proofs
// ============================================================================

// A latch that is open while the clock is low feeds the AND with the clock.
// The proofs turn every flop behind such a gate into a flop with an enable.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (~CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
