// ============================================================================
// vtu_accumulator.sv: optical depth accumulation and retire
// ============================================================================

module vtu_accumulator
  import vtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ------------------------------------------------------------------ sample
  input  logic                   smp_valid,
  input  logic [2:0]             smp_ray,
  input  logic [2:0]             smp_x,
  input  logic [TIME_W-1:0]      smp_tcur,
  input  logic [63:0]            smp_word,

  // ------------------------------------------------------------------ ray table lookup
  output logic [2:0]             acc_ray,
  input  logic [STEP_W-1:0]      acc_step_b2,
  input  logic [DEPTH_W-1:0]     acc_threshold_b2,
  input  logic [DEPTH_W-1:0]     acc_depth,
  input  logic                   acc_hit,
  input  logic [RAYS-1:0]        acc_retired,

  // ------------------------------------------------------------------ ray table write
  output logic                   wr_valid,
  output logic [2:0]             wr_ray,
  output logic [DEPTH_W-1:0]     wr_depth,
  output logic                   wr_hit,
  output logic [TIME_W-1:0]      wr_thit,

  // ------------------------------------------------------------------ retire and done
  output logic                   retire_valid,
  output logic [2:0]             retire_ray,
  output logic [TIME_W-1:0]      retire_tcur,
  output logic                   done_valid,
  output logic [2:0]             done_ray
);

  // ==========================================================================
  // Cycle 2: byte select, product, headroom to the threshold
  // ==========================================================================

  logic [7:0]                density;
  logic [DEPTH_W-1:0]        product;
  logic [DEPTH_W:0]          headroom;
  logic                      discard;

  assign acc_ray  = smp_ray;
  assign density  = smp_word[8*smp_x +: 8];
  assign product  = density * acc_step_b2;
  assign headroom = {1'b0, acc_threshold_b2} - {1'b0, acc_depth};

  // The ray table sets its retired flag a cycle after the retire, so the
  // retire register is checked here as well.
  assign discard = acc_retired[smp_ray] || (retire_valid && retire_ray == smp_ray);

  logic                      add_valid;
  logic                      add_discard;
  logic [2:0]                add_ray;
  logic [TIME_W-1:0]         add_tcur;
  logic [DEPTH_W-1:0]        add_product;
  logic [DEPTH_W:0]          add_headroom;
  logic [DEPTH_W-1:0]        add_depth;
  logic                      add_hit;
  logic                      add_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_discard  <= discard;
    add_ray      <= smp_ray;
    add_tcur     <= smp_tcur;
    add_product  <= product;
    add_headroom <= headroom;
    add_depth    <= acc_depth;
    add_hit      <= acc_hit;
    add_nonzero  <= density != 8'd0;
  end

  // ==========================================================================
  // Cycle 3: depth sum and threshold test
  // ==========================================================================

  logic                      live;
  logic [DEPTH_W:0]          sum;
  logic                      crossed;

  assign live = add_valid && !add_discard && !acc_retired[add_ray];
  assign sum  = {1'b0, add_depth} + {1'b0, add_product};

  // The saturated depth reaches the threshold exactly when the product
  // covers the headroom, so the test does not wait for the sum.
  assign crossed = add_headroom[DEPTH_W] || add_product >= add_headroom[DEPTH_W-1:0];

  // ray table write
  assign wr_valid = live;
  assign wr_ray   = add_ray;
  assign wr_depth = sum[DEPTH_W] ? {DEPTH_W{1'b1}} : sum[DEPTH_W-1:0];
  assign wr_hit   = add_hit || add_nonzero;
  assign wr_thit  = add_tcur;

  // retire and done, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      done_valid   <= 1'b0;
    end else begin
      retire_valid <= live && crossed;
      done_valid   <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_ray  <= add_ray;
    retire_tcur <= add_tcur;
    done_ray    <= add_ray;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // The depth read in cycle 2 is current only if two samples of a ray are
  // at least two cycles apart.
  always_ff @(posedge clk) begin
    if (checking && rst_n && smp_valid && add_valid) begin
      assert (smp_ray != add_ray)
        else $error("samples of ray %0d in consecutive cycles", smp_ray);
    end
  end

endmodule
