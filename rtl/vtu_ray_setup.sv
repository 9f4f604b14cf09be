// ============================================================================
// vtu_ray_setup.sv: FP32 ray record to fixed-point lane context
// ============================================================================

module vtu_ray_setup
  import vtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_config,
  input  logic [RAY_W-1:0]  in_data,
  output logic              in_ready,

  output logic              disp_valid,
  output logic [DISP_W-1:0] disp_data,
  input  logic              disp_ready,

  output logic              retire_valid,
  output logic              retire_nan,
  output logic [31:0]       retire_id,
  input  logic              retire_ready
);

  localparam int STAGES = 14;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Every stage moves on one shared advance. Stage data registers sit behind
  // clock gates enabled by advance and the valid of the stage before, so only
  // the valid bits need a reset and a load enable.
  logic               advance;
  logic               enter_valid;
  logic [STAGES:1]    valid;
  logic [STAGES:1]    load_valid;
  logic [STAGES:1]    stage_clk;
  logic               out_config;
  logic               out_retire;
  logic               config_busy;
  logic               in_take;
  logic               in_kind_zero;

  assign in_kind_zero = (in_data[7:0] == 8'd0);
  assign in_ready     = advance && !(in_config && config_busy);
  assign in_take      = in_valid && in_ready;
  assign enter_valid  = in_take && !(in_config && !in_kind_zero);
  assign load_valid   = {valid[STAGES-1:1], enter_valid};

  assign disp_valid   = valid[STAGES] && !out_retire;
  assign retire_valid = valid[STAGES] && out_retire;
  assign advance      = !valid[STAGES] || (disp_valid && disp_ready) || (retire_valid && retire_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= load_valid;
    end
  end

  for (genvar n = 1; n <= STAGES; n++) begin : g_stage_gate
    vtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance && load_valid[n]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[n])
    );
  end

  // Only one volume configuration is in the pipeline at a time, so the copy
  // written in stage 2 is still the packet's own when it reaches the output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_busy <= 1'b0;
    end else if (in_take && in_config && in_kind_zero) begin
      config_busy <= 1'b1;
    end else if (disp_valid && disp_ready && out_config) begin
      config_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 1: field decode, classification, origin, largest exponent
  // ==========================================================================

  logic        field_sign [8];
  logic [7:0]  field_exp  [8];
  logic [22:0] field_frac [8];

  for (genvar k = 0; k < 8; k++) begin : g_field
    assign field_sign[k] = in_data[32*k+31];
    assign field_exp[k]  = in_data[32*k+30 -: 8];
    assign field_frac[k] = in_data[32*k+22 -: 23];
  end

  logic        any_nan;
  logic        any_inf;
  logic        origin_big;
  logic        dir_zero;

  always_comb begin
    any_nan    = 1'b0;
    any_inf    = 1'b0;
    origin_big = 1'b0;
    for (int k = 0; k < 8; k++) begin
      any_nan = any_nan || (field_exp[k] == 8'hFF && field_frac[k] != '0);
    end
    for (int k = 0; k < 6; k++) begin
      any_inf = any_inf || (field_exp[k] == 8'hFF && field_frac[k] == '0);
    end
    for (int k = 0; k < 3; k++) begin
      origin_big = origin_big || (field_exp[k] >= ORIGIN_EXP_LIMIT);
    end
    dir_zero = (field_exp[3] == '0) && (field_exp[4] == '0) && (field_exp[5] == '0);
  end

  // largest direction exponent
  logic       exp_x_ge_y;
  logic       exp_x_ge_z;
  logic       exp_y_ge_z;
  logic [7:0] emax;

  assign exp_x_ge_y = field_exp[3] >= field_exp[4];
  assign exp_x_ge_z = field_exp[3] >= field_exp[5];
  assign exp_y_ge_z = field_exp[4] >= field_exp[5];

  always_comb begin
    if (exp_x_ge_y && exp_x_ge_z) begin
      emax = field_exp[3];
    end else if (exp_y_ge_z) begin
      emax = field_exp[4];
    end else begin
      emax = field_exp[5];
    end
  end

  // origin to Q13.12 magnitude, valid below exponent 140
  logic [7:0]  origin_amount [3];
  logic [24:0] origin_mant   [3];
  logic [24:0] origin_mag    [3];

  for (genvar a = 0; a < 3; a++) begin : g_origin
    assign origin_amount[a] = 8'd139 - field_exp[a];
    assign origin_mant[a]   = {field_exp[a] != '0, field_frac[a], 1'b0};
    assign origin_mag[a]    = (origin_amount[a] > 8'd24) ? '0 : (origin_mant[a] >> origin_amount[a][4:0]);
  end

  // configuration values times log2(e), in two halves of the constant
  logic [23:0] step_mant;
  logic [23:0] threshold_mant;

  assign step_mant      = {field_exp[1] != '0, field_frac[1]};
  assign threshold_mant = {field_exp[2] != '0, field_frac[2]};

  logic        s1_config;
  logic        s1_nan;
  logic        s1_empty;
  logic [31:0] s1_id;
  logic [7:0]  s1_emax;
  logic [23:0] s1_dir_mant [3];
  logic [7:0]  s1_dir_exp  [3];
  logic [2:0]  s1_neg;
  logic [24:0] s1_origin_mag [3];
  logic [2:0]  s1_origin_sign;
  logic [1:0]  s1_t_sign;
  logic [1:0]  s1_t_inf;
  logic [7:0]  s1_t_exp  [2];
  logic [23:0] s1_t_mant [2];
  logic [35:0] s1_step_high;
  logic [35:0] s1_step_low;
  logic [35:0] s1_threshold_high;
  logic [35:0] s1_threshold_low;
  logic [7:0]  s1_step_exp;
  logic [7:0]  s1_threshold_exp;
  logic [1:0]  s1_value_zero;
  logic [1:0]  s1_value_max;
  logic [ADDR_W-1:0]    s1_base;
  logic [3*BRICK_W-1:0] s1_size;

  always_ff @(posedge stage_clk[1]) begin
    s1_config <= in_config;
    s1_nan    <= any_nan || any_inf;
    s1_empty  <= dir_zero || origin_big;
    s1_id     <= in_data[287:256];
    s1_emax   <= emax;
    for (int a = 0; a < 3; a++) begin
      s1_dir_mant[a]    <= {field_exp[3+a] != '0, field_frac[3+a]};
      s1_dir_exp[a]     <= field_exp[3+a];
      s1_neg[a]         <= field_sign[3+a];
      s1_origin_mag[a]  <= origin_mag[a];
      s1_origin_sign[a] <= field_sign[a];
    end
    for (int k = 0; k < 2; k++) begin
      s1_t_sign[k] <= field_sign[6+k];
      s1_t_inf[k]  <= (field_exp[6+k] == 8'hFF);
      s1_t_exp[k]  <= field_exp[6+k];
      s1_t_mant[k] <= {field_exp[6+k] != '0, field_frac[6+k]};
    end
    s1_step_high      <= step_mant * LOG2E[23:12];
    s1_step_low       <= step_mant * LOG2E[11:0];
    s1_threshold_high <= threshold_mant * LOG2E[23:12];
    s1_threshold_low  <= threshold_mant * LOG2E[11:0];
    s1_step_exp       <= field_exp[1];
    s1_threshold_exp  <= field_exp[2];
    for (int k = 0; k < 2; k++) begin
      s1_value_zero[k] <= field_sign[1+k] || (field_exp[1+k] == 8'hFF && field_frac[1+k] != '0);
      s1_value_max[k]  <= !field_sign[1+k] && field_exp[1+k] == 8'hFF && field_frac[1+k] == '0;
    end
    s1_base <= in_data[143:96];
    s1_size <= in_data[161:144];
  end

  // ==========================================================================
  // Stage 2: direction scaling, interval scaling, configuration products
  // ==========================================================================

  logic [7:0]  dir_amount [3];
  logic [16:0] dir_scaled [3];

  for (genvar a = 0; a < 3; a++) begin : g_scale
    assign dir_amount[a] = s1_emax - s1_dir_exp[a];
    assign dir_scaled[a] = (dir_amount[a] > 8'd16) ? '0 : (s1_dir_mant[a][23:7] >> dir_amount[a][4:0]);
  end

  // tau = t * 2^(emax - 127) in Q27.12, as a 39-bit magnitude
  logic [9:0]  t_total  [2];
  logic [9:0]  t_amount [2];
  logic [38:0] t_mag    [2];

  for (genvar k = 0; k < 2; k++) begin : g_tau
    assign t_total[k]  = {2'b00, s1_t_exp[k]} + {2'b00, s1_emax};
    assign t_amount[k] = 10'd280 - t_total[k];

    always_comb begin
      if (s1_t_inf[k] || t_total[k] > 10'd280) begin
        t_mag[k] = '1;
      end else if (s1_t_exp[k] == '0 || t_amount[k] > 10'd38) begin
        t_mag[k] = '0;
      end else begin
        t_mag[k] = {s1_t_mant[k], 15'b0} >> t_amount[k][5:0];
      end
    end
  end

  logic        s2_config;
  logic        s2_nan;
  logic        s2_empty;
  logic [31:0] s2_id;
  logic [7:0]  s2_emax;
  logic [16:0] s2_dir [3];
  logic [2:0]  s2_neg;
  logic [24:0] s2_origin_mag [3];
  logic [2:0]  s2_origin_sign;
  logic [1:0]  s2_t_sign;
  logic [38:0] s2_t_mag [2];
  logic [47:0] s2_step_product;
  logic [47:0] s2_threshold_product;
  logic [7:0]  s2_step_exp;
  logic [7:0]  s2_threshold_exp;
  logic [1:0]  s2_value_zero;
  logic [1:0]  s2_value_max;
  logic [ADDR_W-1:0]    s2_base;
  logic [3*BRICK_W-1:0] s2_size;

  always_ff @(posedge stage_clk[2]) begin
    s2_config      <= s1_config;
    s2_nan         <= s1_nan;
    s2_empty       <= s1_empty;
    s2_id          <= s1_id;
    s2_emax        <= s1_emax;
    s2_neg         <= s1_neg;
    s2_origin_mag  <= s1_origin_mag;
    s2_origin_sign <= s1_origin_sign;
    s2_dir         <= dir_scaled;
    s2_t_sign      <= s1_t_sign;
    s2_t_mag       <= t_mag;
    s2_step_product      <= {s1_step_high, 12'b0} + {12'b0, s1_step_low};
    s2_threshold_product <= {s1_threshold_high, 12'b0} + {12'b0, s1_threshold_low};
    s2_step_exp      <= s1_step_exp;
    s2_threshold_exp <= s1_threshold_exp;
    s2_value_zero    <= s1_value_zero;
    s2_value_max     <= s1_value_max;
    s2_base          <= s1_base;
    s2_size          <= s1_size;
  end

  // ==========================================================================
  // Configuration decode and copy
  // ==========================================================================

  // value = product * 2^(exp - 157), saturated at the field width
  logic [7:0]  step_amount;
  logic [7:0]  threshold_amount;
  logic [47:0] step_shifted;
  logic [47:0] threshold_shifted;
  logic [STEP_W-1:0]  step_b2;
  logic [DEPTH_W-1:0] threshold_b2;

  assign step_amount      = 8'd157 - s2_step_exp;
  assign threshold_amount = 8'd157 - s2_threshold_exp;
  assign step_shifted      = (step_amount > 8'd47) ? '0 : (s2_step_product >> step_amount[5:0]);
  assign threshold_shifted = (threshold_amount > 8'd47) ? '0 : (s2_threshold_product >> threshold_amount[5:0]);

  always_comb begin
    if (s2_value_zero[0]) begin
      step_b2 = '0;
    end else if (s2_value_max[0] || s2_step_exp >= 8'd157 || step_shifted[47:16] != '0) begin
      step_b2 = '1;
    end else begin
      step_b2 = step_shifted[15:0];
    end
    if (s2_value_zero[1]) begin
      threshold_b2 = '0;
    end else if (s2_value_max[1] || s2_threshold_exp >= 8'd157 || threshold_shifted[47:24] != '0) begin
      threshold_b2 = '1;
    end else begin
      threshold_b2 = threshold_shifted[23:0];
    end
  end

  // Rays read the copy in stage 2, the stage that writes it, so every ray
  // behind a configuration packet sees it and none ahead of it does.
  logic                 config_clk;
  logic                 config_load;
  logic [CONFIG_W-1:0]  config_q;
  logic [3*BRICK_W-1:0] config_size;

  assign config_load = advance && valid[2] && s2_config;
  assign config_size = config_q[105:88];

  vtu_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_q <= '0;
    end else begin
      config_q <= {s2_size, s2_base, threshold_b2, step_b2};
    end
  end

  // ==========================================================================
  // Stage 3: live axes, major axis, normalisation and reciprocal seed
  // ==========================================================================

  logic [9:0] seed_rom [64];

  for (genvar k = 0; k < 64; k++) begin : g_seed
    assign seed_rom[k] = 10'((131072 + 129 + 2 * k) / (2 * (129 + 2 * k)));
  end

  logic [16:0] norm_8 [3];
  logic [16:0] norm_4 [3];
  logic [16:0] norm_2 [3];
  logic [16:0] norm_1 [3];
  logic [3:0]  norm_count [3];
  logic [2:0]  live;

  for (genvar a = 0; a < 3; a++) begin : g_norm
    assign live[a]          = (s2_dir[a][16:4] != '0);
    assign norm_count[a][3] = (s2_dir[a][16:9] == '0);
    assign norm_8[a]        = norm_count[a][3] ? {s2_dir[a][8:0], 8'b0} : s2_dir[a];
    assign norm_count[a][2] = (norm_8[a][16:13] == '0);
    assign norm_4[a]        = norm_count[a][2] ? {norm_8[a][12:0], 4'b0} : norm_8[a];
    assign norm_count[a][1] = (norm_4[a][16:15] == '0);
    assign norm_2[a]        = norm_count[a][1] ? {norm_4[a][14:0], 2'b0} : norm_4[a];
    assign norm_count[a][0] = !norm_2[a][16];
    assign norm_1[a]        = norm_count[a][0] ? {norm_2[a][15:0], 1'b0} : norm_2[a];
  end

  logic [1:0] major;

  always_comb begin
    if (s2_dir[0] >= s2_dir[1] && s2_dir[0] >= s2_dir[2]) begin
      major = 2'd0;
    end else if (s2_dir[1] >= s2_dir[2]) begin
      major = 2'd1;
    end else begin
      major = 2'd2;
    end
  end

  logic        s3_config;
  logic        s3_nan;
  logic        s3_empty;
  logic [31:0] s3_id;
  logic [7:0]  s3_emax;
  logic [16:0] s3_dir [3];
  logic [2:0]  s3_neg;
  logic [2:0]  s3_live;
  logic [1:0]  s3_major;
  logic [16:0] s3_norm [3];
  logic [3:0]  s3_norm_count [3];
  logic [9:0]  s3_seed [3];
  logic [24:0] s3_origin_mag [3];
  logic [2:0]  s3_origin_sign;
  logic [TAU_W-1:0]     s3_tau_min;
  logic [TAU_W-1:0]     s3_tau_max;
  logic [3*BRICK_W-1:0] s3_size;

  always_ff @(posedge stage_clk[3]) begin
    s3_config      <= s2_config;
    s3_nan         <= s2_nan;
    s3_empty       <= s2_empty;
    s3_id          <= s2_id;
    s3_emax        <= s2_emax;
    s3_dir         <= s2_dir;
    s3_neg         <= s2_neg;
    s3_live        <= live;
    s3_major       <= major;
    s3_norm        <= norm_1;
    s3_norm_count  <= norm_count;
    s3_origin_mag  <= s2_origin_mag;
    s3_origin_sign <= s2_origin_sign;
    s3_size        <= config_size;
    for (int a = 0; a < 3; a++) begin
      s3_seed[a] <= seed_rom[norm_1[a][15:10]];
    end
    s3_tau_min <= s2_t_sign[0] ? -{1'b0, s2_t_mag[0]} : {1'b0, s2_t_mag[0]};
    s3_tau_max <= s2_t_sign[1] ? -{1'b0, s2_t_mag[1]} : {1'b0, s2_t_mag[1]};
  end

  // ==========================================================================
  // Stage 4: seed product, dead-axis box test
  // ==========================================================================

  logic [6:0] size_cells [3];
  logic [2:0] dead_outside;

  for (genvar a = 0; a < 3; a++) begin : g_box
    assign size_cells[a]   = {1'b0, s3_size[6*a +: 6]} + 7'd1;
    assign dead_outside[a] = !s3_live[a]
                          && ((s3_origin_sign[a] && s3_origin_mag[a] != '0)
                          ||  ({3'b0, size_cells[a]} <= s3_origin_mag[a][24:15]));
  end

  logic        s4_config;
  logic        s4_nan;
  logic        s4_empty;
  logic [31:0] s4_id;
  logic [7:0]  s4_emax;
  logic [16:0] s4_dir [3];
  logic [2:0]  s4_neg;
  logic [2:0]  s4_live;
  logic [1:0]  s4_major;
  logic [25:0] s4_seed_product [3];
  logic [3:0]  s4_norm_count [3];
  logic [9:0]  s4_seed [3];
  logic [24:0] s4_origin_mag [3];
  logic [2:0]  s4_origin_sign;
  logic [TAU_W-1:0]     s4_tau_min;
  logic [TAU_W-1:0]     s4_tau_max;
  logic [3*BRICK_W-1:0] s4_size;

  always_ff @(posedge stage_clk[4]) begin
    s4_config      <= s3_config;
    s4_nan         <= s3_nan;
    s4_empty       <= s3_empty || (dead_outside != '0);
    s4_id          <= s3_id;
    s4_emax        <= s3_emax;
    s4_dir         <= s3_dir;
    s4_neg         <= s3_neg;
    s4_live        <= s3_live;
    s4_major       <= s3_major;
    s4_norm_count  <= s3_norm_count;
    s4_seed        <= s3_seed;
    s4_origin_mag  <= s3_origin_mag;
    s4_origin_sign <= s3_origin_sign;
    s4_tau_min     <= s3_tau_min;
    s4_tau_max     <= s3_tau_max;
    s4_size        <= s3_size;
    for (int a = 0; a < 3; a++) begin
      s4_seed_product[a] <= s3_norm[a] * s3_seed[a];
    end
  end

  // ==========================================================================
  // Stage 5: Newton error, first half of the refinement product
  // ==========================================================================

  // The error lies between 2^24 and 2^26 for every live normalised divisor.
  logic [25:0] newton_error [3];

  for (genvar a = 0; a < 3; a++) begin : g_error
    assign newton_error[a] = 26'(27'h400_0000 - {1'b0, s4_seed_product[a]});
  end

  logic        s5_config;
  logic        s5_nan;
  logic        s5_empty;
  logic [31:0] s5_id;
  logic [7:0]  s5_emax;
  logic [16:0] s5_dir [3];
  logic [2:0]  s5_neg;
  logic [2:0]  s5_live;
  logic [1:0]  s5_major;
  logic [30:0] s5_refine_high [3];
  logic [30:0] s5_refine_low  [3];
  logic [3:0]  s5_norm_count [3];
  logic [24:0] s5_origin_mag [3];
  logic [2:0]  s5_origin_sign;
  logic [TAU_W-1:0]     s5_tau_min;
  logic [TAU_W-1:0]     s5_tau_max;
  logic [3*BRICK_W-1:0] s5_size;

  always_ff @(posedge stage_clk[5]) begin
    s5_config      <= s4_config;
    s5_nan         <= s4_nan;
    s5_empty       <= s4_empty;
    s5_id          <= s4_id;
    s5_emax        <= s4_emax;
    s5_dir         <= s4_dir;
    s5_neg         <= s4_neg;
    s5_live        <= s4_live;
    s5_major       <= s4_major;
    s5_norm_count  <= s4_norm_count;
    s5_origin_mag  <= s4_origin_mag;
    s5_origin_sign <= s4_origin_sign;
    s5_tau_min     <= s4_tau_min;
    s5_tau_max     <= s4_tau_max;
    s5_size        <= s4_size;
    for (int a = 0; a < 3; a++) begin
      s5_refine_high[a] <= s4_seed[a][9:5] * newton_error[a];
      s5_refine_low[a]  <= s4_seed[a][4:0] * newton_error[a];
    end
  end

  // ==========================================================================
  // Stage 6: reciprocal, denormalised to tdelta
  // ==========================================================================

  // The refined reciprocal stays below 2^25 for every live divisor, so tdelta
  // never reaches its saturation value and fits in 24 bits.
  logic [35:0] refine_sum  [3];
  logic [24:0] refined     [3];
  logic [3:0]  denorm      [3];
  logic [23:0] reciprocal  [3];

  for (genvar a = 0; a < 3; a++) begin : g_recip
    assign refine_sum[a] = {s5_refine_high[a], 5'b0} + {5'b0, s5_refine_low[a]};
    assign refined[a]    = refine_sum[a][33:9];
    assign denorm[a]     = 4'd13 - s5_norm_count[a];
    assign reciprocal[a] = s5_live[a] ? 24'(refined[a] >> denorm[a]) : '0;
  end

  logic        s6_config;
  logic        s6_nan;
  logic        s6_empty;
  logic [31:0] s6_id;
  logic [7:0]  s6_emax;
  logic [16:0] s6_dir [3];
  logic [2:0]  s6_neg;
  logic [2:0]  s6_live;
  logic [1:0]  s6_major;
  logic [23:0] s6_delta [3];
  logic [24:0] s6_origin_mag [3];
  logic [2:0]  s6_origin_sign;
  logic [TAU_W-1:0]     s6_tau_min;
  logic [TAU_W-1:0]     s6_tau_max;
  logic [3*BRICK_W-1:0] s6_size;

  always_ff @(posedge stage_clk[6]) begin
    s6_config      <= s5_config;
    s6_nan         <= s5_nan;
    s6_empty       <= s5_empty;
    s6_id          <= s5_id;
    s6_emax        <= s5_emax;
    s6_dir         <= s5_dir;
    s6_neg         <= s5_neg;
    s6_live        <= s5_live;
    s6_major       <= s5_major;
    s6_delta       <= reciprocal;
    s6_origin_mag  <= s5_origin_mag;
    s6_origin_sign <= s5_origin_sign;
    s6_tau_min     <= s5_tau_min;
    s6_tau_max     <= s5_tau_max;
    s6_size        <= s5_size;
  end

  // ==========================================================================
  // Stage 7: origin times tdelta in halves, box length times tdelta
  // ==========================================================================

  logic [6:0] box_cells [3];

  for (genvar a = 0; a < 3; a++) begin : g_box_cells
    assign box_cells[a] = {1'b0, s6_size[6*a +: 6]} + 7'd1;
  end

  logic        s7_config;
  logic        s7_nan;
  logic        s7_empty;
  logic [31:0] s7_id;
  logic [7:0]  s7_emax;
  logic [16:0] s7_dir [3];
  logic [2:0]  s7_neg;
  logic [2:0]  s7_live;
  logic [1:0]  s7_major;
  logic [23:0] s7_delta [3];
  logic [36:0] s7_span_high [3];
  logic [36:0] s7_span_low  [3];
  logic [30:0] s7_box_span  [3];
  logic [24:0] s7_origin_mag [3];
  logic [2:0]  s7_origin_sign;
  logic [TAU_W-1:0]     s7_tau_min;
  logic [TAU_W-1:0]     s7_tau_max;
  logic [3*BRICK_W-1:0] s7_size;

  always_ff @(posedge stage_clk[7]) begin
    s7_config      <= s6_config;
    s7_nan         <= s6_nan;
    s7_empty       <= s6_empty;
    s7_id          <= s6_id;
    s7_emax        <= s6_emax;
    s7_dir         <= s6_dir;
    s7_neg         <= s6_neg;
    s7_live        <= s6_live;
    s7_major       <= s6_major;
    s7_delta       <= s6_delta;
    s7_origin_mag  <= s6_origin_mag;
    s7_origin_sign <= s6_origin_sign;
    s7_tau_min     <= s6_tau_min;
    s7_tau_max     <= s6_tau_max;
    s7_size        <= s6_size;
    for (int a = 0; a < 3; a++) begin
      s7_span_high[a] <= s6_origin_mag[a] * s6_delta[a][23:12];
      s7_span_low[a]  <= s6_origin_mag[a] * s6_delta[a][11:0];
      s7_box_span[a]  <= box_cells[a] * s6_delta[a];
    end
  end

  // ==========================================================================
  // Stage 8: slab entry and exit times
  // ==========================================================================

  // The signed origin term v = +-|O| * tdelta is summed from its two halves,
  // and floor(v / 4096) is its arithmetic shift. The other plane adds
  // +-L * tdelta * 4096, a whole multiple of 4096, so one more row gives it
  // exactly. Neither time can reach the 40-bit saturation value.
  logic [2:0]  span_up;
  logic [1:0]  span_carry  [3];
  logic [51:0] high_row    [3];
  logic [51:0] low_row     [3];
  logic [51:0] box_row     [3];
  logic [51:0] first_sum   [3];
  logic [51:0] second_sum  [3];
  logic [39:0] slab_near   [3];
  logic [39:0] slab_far    [3];

  for (genvar a = 0; a < 3; a++) begin : g_slab
    assign span_up[a]    = s7_origin_sign[a] ^ s7_neg[a];
    assign span_carry[a] = span_up[a] ? 2'd0 : 2'd2;
    assign high_row[a]   = span_up[a] ? {3'b0, s7_span_high[a], 12'b0} : ~{3'b0, s7_span_high[a], 12'b0};
    assign low_row[a]    = span_up[a] ? {15'b0, s7_span_low[a]} : ~{15'b0, s7_span_low[a]};
    assign box_row[a]    = s7_neg[a] ? ~{6'b0, s7_box_span[a], 15'b0} : {6'b0, s7_box_span[a], 15'b0};
    assign first_sum[a]  = high_row[a] + low_row[a] + 52'(span_carry[a]);
    assign second_sum[a] = high_row[a] + low_row[a] + box_row[a] + 52'(span_carry[a]) + 52'(s7_neg[a]);
    assign slab_near[a]  = s7_neg[a] ? second_sum[a][51:12] : first_sum[a][51:12];
    assign slab_far[a]   = s7_neg[a] ? first_sum[a][51:12] : second_sum[a][51:12];
  end

  logic        s8_config;
  logic        s8_nan;
  logic        s8_empty;
  logic [31:0] s8_id;
  logic [7:0]  s8_emax;
  logic [16:0] s8_dir [3];
  logic [2:0]  s8_neg;
  logic [2:0]  s8_live;
  logic [1:0]  s8_major;
  logic [23:0] s8_delta [3];
  logic [39:0] s8_near [3];
  logic [39:0] s8_far  [3];
  logic [24:0] s8_origin_mag [3];
  logic [2:0]  s8_origin_sign;
  logic [TAU_W-1:0]     s8_tau_min;
  logic [TAU_W-1:0]     s8_tau_max;
  logic [3*BRICK_W-1:0] s8_size;

  always_ff @(posedge stage_clk[8]) begin
    s8_config      <= s7_config;
    s8_nan         <= s7_nan;
    s8_empty       <= s7_empty;
    s8_id          <= s7_id;
    s8_emax        <= s7_emax;
    s8_dir         <= s7_dir;
    s8_neg         <= s7_neg;
    s8_live        <= s7_live;
    s8_major       <= s7_major;
    s8_delta       <= s7_delta;
    s8_near        <= slab_near;
    s8_far         <= slab_far;
    s8_origin_mag  <= s7_origin_mag;
    s8_origin_sign <= s7_origin_sign;
    s8_tau_min     <= s7_tau_min;
    s8_tau_max     <= s7_tau_max;
    s8_size        <= s7_size;
  end

  // ==========================================================================
  // Stage 9: clipped interval
  // ==========================================================================

  // Candidates are the interval bound and the three slab times; a dead axis
  // takes no part. All pairwise compares run in parallel.
  logic [39:0] enter_value [4];
  logic [39:0] exit_value  [4];
  logic [3:0]  candidate;
  logic [3:0]  enter_pick;
  logic [3:0]  exit_pick;
  logic [39:0] tau_enter;
  logic [39:0] tau_exit;

  assign enter_value[0] = s8_tau_min;
  assign exit_value[0]  = s8_tau_max;
  assign candidate[0]   = 1'b1;

  for (genvar a = 0; a < 3; a++) begin : g_candidate
    assign enter_value[a+1] = s8_near[a];
    assign exit_value[a+1]  = s8_far[a];
    assign candidate[a+1]   = s8_live[a];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      enter_pick[k] = candidate[k];
      exit_pick[k]  = candidate[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          enter_pick[k] = enter_pick[k] && (!candidate[j] || $signed(enter_value[k]) > $signed(enter_value[j]));
          exit_pick[k]  = exit_pick[k]  && (!candidate[j] || $signed(exit_value[k])  < $signed(exit_value[j]));
        end else if (j > k) begin
          enter_pick[k] = enter_pick[k] && (!candidate[j] || $signed(enter_value[k]) >= $signed(enter_value[j]));
          exit_pick[k]  = exit_pick[k]  && (!candidate[j] || $signed(exit_value[k])  <= $signed(exit_value[j]));
        end
      end
    end
    tau_enter = '0;
    tau_exit  = '0;
    for (int k = 0; k < 4; k++) begin
      tau_enter = tau_enter | ({40{enter_pick[k]}} & enter_value[k]);
      tau_exit  = tau_exit  | ({40{exit_pick[k]}}  & exit_value[k]);
    end
  end

  logic        s9_config;
  logic        s9_nan;
  logic        s9_empty;
  logic [31:0] s9_id;
  logic [7:0]  s9_emax;
  logic [16:0] s9_dir [3];
  logic [2:0]  s9_neg;
  logic [2:0]  s9_live;
  logic [1:0]  s9_major;
  logic [23:0] s9_delta [3];
  logic [39:0] s9_tau_enter;
  logic [39:0] s9_tau_exit;
  logic [24:0] s9_origin_mag [3];
  logic [2:0]  s9_origin_sign;
  logic [3*BRICK_W-1:0] s9_size;

  always_ff @(posedge stage_clk[9]) begin
    s9_config      <= s8_config;
    s9_nan         <= s8_nan;
    s9_empty       <= s8_empty;
    s9_id          <= s8_id;
    s9_emax        <= s8_emax;
    s9_dir         <= s8_dir;
    s9_neg         <= s8_neg;
    s9_live        <= s8_live;
    s9_major       <= s8_major;
    s9_delta       <= s8_delta;
    s9_tau_enter   <= tau_enter;
    s9_tau_exit    <= tau_exit;
    s9_origin_mag  <= s8_origin_mag;
    s9_origin_sign <= s8_origin_sign;
    s9_size        <= s8_size;
  end

  // ==========================================================================
  // Stage 10: empty interval test, interval length, entry magnitude
  // ==========================================================================

  // A ray that is not empty enters and leaves inside the major axis slab,
  // which bounds tau_enter to 26 bits of magnitude and t_exit to 27 bits.
  logic        interval_empty;
  logic [39:0] interval_length;
  logic [39:0] enter_negated;

  assign interval_empty  = $signed(s9_tau_enter) >= $signed(s9_tau_exit);
  assign interval_length = s9_tau_exit - s9_tau_enter;
  assign enter_negated   = -s9_tau_enter;

  logic        s10_config;
  logic        s10_nan;
  logic        s10_empty;
  logic [31:0] s10_id;
  logic [7:0]  s10_emax;
  logic [16:0] s10_dir [3];
  logic [2:0]  s10_neg;
  logic [2:0]  s10_live;
  logic [1:0]  s10_major;
  logic [23:0] s10_delta [3];
  logic [39:0] s10_tau_enter;
  logic [31:0] s10_t_exit;
  logic        s10_enter_sign;
  logic [25:0] s10_enter_mag;
  logic [24:0] s10_origin_mag [3];
  logic [2:0]  s10_origin_sign;
  logic [3*BRICK_W-1:0] s10_size;

  always_ff @(posedge stage_clk[10]) begin
    s10_config      <= s9_config;
    s10_nan         <= s9_nan;
    s10_empty       <= s9_empty || interval_empty;
    s10_id          <= s9_id;
    s10_emax        <= s9_emax;
    s10_dir         <= s9_dir;
    s10_neg         <= s9_neg;
    s10_live        <= s9_live;
    s10_major       <= s9_major;
    s10_delta       <= s9_delta;
    s10_tau_enter   <= s9_tau_enter;
    s10_t_exit      <= interval_length[31:0];
    s10_enter_sign  <= s9_tau_enter[39];
    s10_enter_mag   <= s9_tau_enter[39] ? enter_negated[25:0] : s9_tau_enter[25:0];
    s10_origin_mag  <= s9_origin_mag;
    s10_origin_sign <= s9_origin_sign;
    s10_size        <= s9_size;
  end

  // ==========================================================================
  // Stage 11: entry time times scaled direction, in halves
  // ==========================================================================

  logic        s11_config;
  logic        s11_nan;
  logic        s11_empty;
  logic [31:0] s11_id;
  logic [7:0]  s11_emax;
  logic [2:0]  s11_neg;
  logic [2:0]  s11_live;
  logic [1:0]  s11_major;
  logic [23:0] s11_delta [3];
  logic [39:0] s11_tau_enter;
  logic [31:0] s11_t_exit;
  logic        s11_enter_sign;
  logic [34:0] s11_travel_high [3];
  logic [33:0] s11_travel_low  [3];
  logic [24:0] s11_origin_mag [3];
  logic [2:0]  s11_origin_sign;
  logic [3*BRICK_W-1:0] s11_size;

  always_ff @(posedge stage_clk[11]) begin
    s11_config      <= s10_config;
    s11_nan         <= s10_nan;
    s11_empty       <= s10_empty;
    s11_id          <= s10_id;
    s11_emax        <= s10_emax;
    s11_neg         <= s10_neg;
    s11_live        <= s10_live;
    s11_major       <= s10_major;
    s11_delta       <= s10_delta;
    s11_tau_enter   <= s10_tau_enter;
    s11_t_exit      <= s10_t_exit;
    s11_enter_sign  <= s10_enter_sign;
    s11_origin_mag  <= s10_origin_mag;
    s11_origin_sign <= s10_origin_sign;
    s11_size        <= s10_size;
    for (int a = 0; a < 3; a++) begin
      s11_travel_high[a] <= s10_enter_mag * s10_dir[a][16:8];
      s11_travel_low[a]  <= s10_enter_mag * s10_dir[a][7:0];
    end
  end

  // ==========================================================================
  // Stage 12: entry position
  // ==========================================================================

  // P = O + floor(+-travel / 2^16) = (O * 2^16 +- travel) >>> 16, summed in
  // one step from the origin and both halves of the travel.
  logic [2:0]  travel_up;
  logic [1:0]  travel_carry [3];
  logic [45:0] origin_row   [3];
  logic [45:0] upper_row    [3];
  logic [45:0] lower_row    [3];
  logic [45:0] position_sum [3];

  for (genvar a = 0; a < 3; a++) begin : g_position
    assign travel_up[a]    = !(s11_enter_sign ^ s11_neg[a]);
    assign travel_carry[a] = (s11_live[a] && !travel_up[a]) ? 2'd2 : 2'd0;
    assign origin_row[a]   = s11_origin_sign[a] ? ~{5'b0, s11_origin_mag[a], 16'b0} : {5'b0, s11_origin_mag[a], 16'b0};

    always_comb begin
      if (!s11_live[a]) begin
        upper_row[a] = '0;
        lower_row[a] = '0;
      end else if (travel_up[a]) begin
        upper_row[a] = {3'b0, s11_travel_high[a], 8'b0};
        lower_row[a] = {12'b0, s11_travel_low[a]};
      end else begin
        upper_row[a] = ~{3'b0, s11_travel_high[a], 8'b0};
        lower_row[a] = ~{12'b0, s11_travel_low[a]};
      end
    end

    assign position_sum[a] = origin_row[a] + upper_row[a] + lower_row[a]
                           + 46'(s11_origin_sign[a]) + 46'(travel_carry[a]);
  end

  logic        s12_config;
  logic        s12_nan;
  logic        s12_empty;
  logic [31:0] s12_id;
  logic [7:0]  s12_emax;
  logic [2:0]  s12_neg;
  logic [2:0]  s12_live;
  logic [1:0]  s12_major;
  logic [23:0] s12_delta [3];
  logic [39:0] s12_tau_enter;
  logic [31:0] s12_t_exit;
  logic [29:0] s12_position [3];
  logic [3*BRICK_W-1:0] s12_size;

  always_ff @(posedge stage_clk[12]) begin
    s12_config    <= s11_config;
    s12_nan       <= s11_nan;
    s12_empty     <= s11_empty;
    s12_id        <= s11_id;
    s12_emax      <= s11_emax;
    s12_neg       <= s11_neg;
    s12_live      <= s11_live;
    s12_major     <= s11_major;
    s12_delta     <= s11_delta;
    s12_tau_enter <= s11_tau_enter;
    s12_t_exit    <= s11_t_exit;
    s12_size      <= s11_size;
    for (int a = 0; a < 3; a++) begin
      s12_position[a] <= position_sum[a][45:16];
    end
  end

  // ==========================================================================
  // Stage 13: entry cell, fraction to the next plane
  // ==========================================================================

  // A live axis moving down takes the cell below a point that lies exactly on
  // a plane, so its cell comes from the position minus one. The fraction then
  // depends only on where the position's own cell lies against the clamped
  // cell: below it, equal to it (the low 12 bits count) or above it.
  logic [8:0]  last_cell     [3];
  logic [17:0] position_high [3];
  logic [11:0] position_low  [3];
  logic [2:0]  borrow;
  logic [17:0] cell_raw      [3];
  logic [2:0]  low_clamp;
  logic [2:0]  high_clamp;
  logic [8:0]  entry_cell    [3];
  logic [2:0]  below;
  logic [2:0]  level;
  logic [12:0] fraction      [3];

  for (genvar a = 0; a < 3; a++) begin : g_cell
    assign last_cell[a]     = {s12_size[6*a +: 6], 3'b111};
    assign position_high[a] = s12_position[a][29:12];
    assign position_low[a]  = s12_position[a][11:0];
    assign borrow[a]        = s12_live[a] && s12_neg[a] && (position_low[a] == '0);
    assign cell_raw[a]      = position_high[a] - 18'(borrow[a]);
    assign low_clamp[a]     = cell_raw[a][17];
    assign high_clamp[a]    = !cell_raw[a][17] && (cell_raw[a] > {9'b0, last_cell[a]});

    always_comb begin
      if (low_clamp[a]) begin
        entry_cell[a] = '0;
      end else if (high_clamp[a]) begin
        entry_cell[a] = last_cell[a];
      end else begin
        entry_cell[a] = cell_raw[a][8:0];
      end
    end

    assign below[a] = position_high[a][17];

    always_comb begin
      if (low_clamp[a] || high_clamp[a]) begin
        level[a] = (position_high[a] == '0);
      end else begin
        level[a] = !borrow[a];
      end
    end

    always_comb begin
      if (s12_neg[a]) begin
        if (below[a]) begin
          fraction[a] = '0;
        end else if (level[a]) begin
          fraction[a] = {1'b0, position_low[a]};
        end else begin
          fraction[a] = 13'd4096;
        end
      end else begin
        if (below[a]) begin
          fraction[a] = 13'd4096;
        end else if (level[a]) begin
          fraction[a] = 13'd4096 - {1'b0, position_low[a]};
        end else begin
          fraction[a] = '0;
        end
      end
    end
  end

  logic        s13_config;
  logic        s13_nan;
  logic        s13_empty;
  logic [31:0] s13_id;
  logic [7:0]  s13_emax;
  logic [2:0]  s13_neg;
  logic [2:0]  s13_live;
  logic [1:0]  s13_major;
  logic [23:0] s13_delta [3];
  logic [39:0] s13_tau_enter;
  logic [31:0] s13_t_exit;
  logic [8:0]  s13_cell [3];
  logic [12:0] s13_fraction [3];

  always_ff @(posedge stage_clk[13]) begin
    s13_config    <= s12_config;
    s13_nan       <= s12_nan;
    s13_empty     <= s12_empty;
    s13_id        <= s12_id;
    s13_emax      <= s12_emax;
    s13_neg       <= s12_neg;
    s13_live      <= s12_live;
    s13_major     <= s12_major;
    s13_delta     <= s12_delta;
    s13_tau_enter <= s12_tau_enter;
    s13_t_exit    <= s12_t_exit;
    s13_cell      <= entry_cell;
    s13_fraction  <= fraction;
  end

  // ==========================================================================
  // Stage 14: first boundary times, context assembly
  // ==========================================================================

  logic [36:0] boundary [3];
  logic [31:0] tnext    [3];

  for (genvar a = 0; a < 3; a++) begin : g_tnext
    assign boundary[a] = s13_fraction[a] * s13_delta[a];
    assign tnext[a]    = s13_live[a] ? {7'b0, boundary[a][36:12]} : TIME_NEVER;
  end

  logic [DISP_W-5:0] context_payload;

  assign context_payload = {
    1'b0,
    s13_major,
    s13_emax,
    s13_tau_enter,
    s13_t_exit,
    1'b0, s13_delta[2],
    1'b0, s13_delta[1],
    1'b0, s13_delta[0],
    tnext[2],
    tnext[1],
    tnext[0],
    s13_neg,
    s13_cell[2],
    s13_cell[1],
    s13_cell[0],
    s13_id
  };

  logic              out_nan;
  logic [DISP_W-5:0] out_payload;

  always_ff @(posedge stage_clk[14]) begin
    out_config  <= s13_config;
    out_retire  <= !s13_config && (s13_nan || s13_empty);
    out_nan     <= s13_nan;
    out_payload <= context_payload;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign disp_data  = out_config ? {1'b1, 3'd0, {(DISP_W-4-CONFIG_W){1'b0}}, config_q}
                                 : {1'b0, 3'd0, out_payload};
  assign retire_nan = out_nan;
  assign retire_id  = out_payload[31:0];

endmodule
