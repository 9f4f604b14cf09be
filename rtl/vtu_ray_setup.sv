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

  localparam int STAGES = 18;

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
  // written in stage 3 is still the packet's own when it reaches the output.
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
  // Stage 1: packet capture
  // ==========================================================================

  // The port register lies at the south edge, so the packet is registered
  // once more before any decode, and the wire to the trunk has a cycle.
  logic             s1_config;
  logic [RAY_W-1:0] s1_data;

  always_ff @(posedge stage_clk[1]) begin
    s1_config <= in_config;
    s1_data   <= in_data;
  end

  // ==========================================================================
  // Stage 2: field decode, classification, origin, largest exponent
  // ==========================================================================

  logic        field_sign [8];
  logic [7:0]  field_exp  [8];
  logic [22:0] field_frac [8];

  for (genvar k = 0; k < 8; k++) begin : g_field
    assign field_sign[k] = s1_data[32*k+31];
    assign field_exp[k]  = s1_data[32*k+30 -: 8];
    assign field_frac[k] = s1_data[32*k+22 -: 23];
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

  logic        s2_config;
  logic        s2_nan;
  logic        s2_empty;
  logic [31:0] s2_id;
  logic [7:0]  s2_emax;
  logic [23:0] s2_dir_mant [3];
  logic [7:0]  s2_dir_exp  [3];
  logic [2:0]  s2_neg;
  logic [24:0] s2_origin_mag [3];
  logic [2:0]  s2_origin_sign;
  logic [1:0]  s2_t_sign;
  logic [1:0]  s2_t_inf;
  logic [7:0]  s2_t_exp  [2];
  logic [23:0] s2_t_mant [2];
  logic [35:0] s2_step_high;
  logic [35:0] s2_step_low;
  logic [35:0] s2_threshold_high;
  logic [35:0] s2_threshold_low;
  logic [7:0]  s2_step_exp;
  logic [7:0]  s2_threshold_exp;
  logic [1:0]  s2_value_zero;
  logic [1:0]  s2_value_max;
  logic [ADDR_W-1:0]    s2_base;
  logic [3*BRICK_W-1:0] s2_size;

  always_ff @(posedge stage_clk[2]) begin
    s2_config <= s1_config;
    s2_nan    <= any_nan || any_inf;
    s2_empty  <= dir_zero || origin_big;
    s2_id     <= s1_data[287:256];
    s2_emax   <= emax;
    for (int a = 0; a < 3; a++) begin
      s2_dir_mant[a]    <= {field_exp[3+a] != '0, field_frac[3+a]};
      s2_dir_exp[a]     <= field_exp[3+a];
      s2_neg[a]         <= field_sign[3+a];
      s2_origin_mag[a]  <= origin_mag[a];
      s2_origin_sign[a] <= field_sign[a];
    end
    for (int k = 0; k < 2; k++) begin
      s2_t_sign[k] <= field_sign[6+k];
      s2_t_inf[k]  <= (field_exp[6+k] == 8'hFF);
      s2_t_exp[k]  <= field_exp[6+k];
      s2_t_mant[k] <= {field_exp[6+k] != '0, field_frac[6+k]};
    end
    s2_step_high      <= step_mant * LOG2E[23:12];
    s2_step_low       <= step_mant * LOG2E[11:0];
    s2_threshold_high <= threshold_mant * LOG2E[23:12];
    s2_threshold_low  <= threshold_mant * LOG2E[11:0];
    s2_step_exp       <= field_exp[1];
    s2_threshold_exp  <= field_exp[2];
    for (int k = 0; k < 2; k++) begin
      s2_value_zero[k] <= field_sign[1+k] || (field_exp[1+k] == 8'hFF && field_frac[1+k] != '0);
      s2_value_max[k]  <= !field_sign[1+k] && field_exp[1+k] == 8'hFF && field_frac[1+k] == '0;
    end
    s2_base <= s1_data[143:96];
    s2_size <= s1_data[161:144];
  end

  // ==========================================================================
  // Stage 3: direction scaling, interval scaling, configuration products
  // ==========================================================================

  logic [7:0]  dir_amount [3];
  logic [16:0] dir_scaled [3];

  for (genvar a = 0; a < 3; a++) begin : g_scale
    assign dir_amount[a] = s2_emax - s2_dir_exp[a];
    assign dir_scaled[a] = (dir_amount[a] > 8'd16) ? '0 : (s2_dir_mant[a][23:7] >> dir_amount[a][4:0]);
  end

  // tau = t * 2^(emax - 127) in Q27.12, as a 39-bit magnitude
  logic [9:0]  t_total  [2];
  logic [9:0]  t_amount [2];
  logic [38:0] t_mag    [2];

  for (genvar k = 0; k < 2; k++) begin : g_tau
    assign t_total[k]  = {2'b00, s2_t_exp[k]} + {2'b00, s2_emax};
    assign t_amount[k] = 10'd280 - t_total[k];

    always_comb begin
      if (s2_t_inf[k] || t_total[k] > 10'd280) begin
        t_mag[k] = '1;
      end else if (s2_t_exp[k] == '0 || t_amount[k] > 10'd38) begin
        t_mag[k] = '0;
      end else begin
        t_mag[k] = {s2_t_mant[k], 15'b0} >> t_amount[k][5:0];
      end
    end
  end

  logic        s3_config;
  logic        s3_nan;
  logic        s3_empty;
  logic [31:0] s3_id;
  logic [7:0]  s3_emax;
  logic [16:0] s3_dir [3];
  logic [2:0]  s3_neg;
  logic [24:0] s3_origin_mag [3];
  logic [2:0]  s3_origin_sign;
  logic [1:0]  s3_t_sign;
  logic [38:0] s3_t_mag [2];
  logic [47:0] s3_step_product;
  logic [47:0] s3_threshold_product;
  logic [7:0]  s3_step_exp;
  logic [7:0]  s3_threshold_exp;
  logic [1:0]  s3_value_zero;
  logic [1:0]  s3_value_max;
  logic [ADDR_W-1:0]    s3_base;
  logic [3*BRICK_W-1:0] s3_size;

  always_ff @(posedge stage_clk[3]) begin
    s3_config      <= s2_config;
    s3_nan         <= s2_nan;
    s3_empty       <= s2_empty;
    s3_id          <= s2_id;
    s3_emax        <= s2_emax;
    s3_neg         <= s2_neg;
    s3_origin_mag  <= s2_origin_mag;
    s3_origin_sign <= s2_origin_sign;
    s3_dir         <= dir_scaled;
    s3_t_sign      <= s2_t_sign;
    s3_t_mag       <= t_mag;
    s3_step_product      <= {s2_step_high, 12'b0} + {12'b0, s2_step_low};
    s3_threshold_product <= {s2_threshold_high, 12'b0} + {12'b0, s2_threshold_low};
    s3_step_exp      <= s2_step_exp;
    s3_threshold_exp <= s2_threshold_exp;
    s3_value_zero    <= s2_value_zero;
    s3_value_max     <= s2_value_max;
    s3_base          <= s2_base;
    s3_size          <= s2_size;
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

  assign step_amount      = 8'd157 - s3_step_exp;
  assign threshold_amount = 8'd157 - s3_threshold_exp;
  assign step_shifted      = (step_amount > 8'd47) ? '0 : (s3_step_product >> step_amount[5:0]);
  assign threshold_shifted = (threshold_amount > 8'd47) ? '0 : (s3_threshold_product >> threshold_amount[5:0]);

  always_comb begin
    if (s3_value_zero[0]) begin
      step_b2 = '0;
    end else if (s3_value_max[0] || s3_step_exp >= 8'd157 || step_shifted[47:16] != '0) begin
      step_b2 = '1;
    end else begin
      step_b2 = step_shifted[15:0];
    end
    if (s3_value_zero[1]) begin
      threshold_b2 = '0;
    end else if (s3_value_max[1] || s3_threshold_exp >= 8'd157 || threshold_shifted[47:24] != '0) begin
      threshold_b2 = '1;
    end else begin
      threshold_b2 = threshold_shifted[23:0];
    end
  end

  // Rays read the copy in stage 3, the stage that writes it, so every ray
  // behind a configuration packet sees it and none ahead of it does.
  logic                 config_clk;
  logic                 config_load;
  logic [CONFIG_W-1:0]  config_q;
  logic [3*BRICK_W-1:0] config_size;

  assign config_load = advance && valid[3] && s3_config;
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
      config_q <= {s3_size, s3_base, threshold_b2, step_b2};
    end
  end

  // ==========================================================================
  // Stage 4: live axes, major axis, normalisation and reciprocal seed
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
    assign live[a]          = (s3_dir[a][16:4] != '0);
    assign norm_count[a][3] = (s3_dir[a][16:9] == '0);
    assign norm_8[a]        = norm_count[a][3] ? {s3_dir[a][8:0], 8'b0} : s3_dir[a];
    assign norm_count[a][2] = (norm_8[a][16:13] == '0);
    assign norm_4[a]        = norm_count[a][2] ? {norm_8[a][12:0], 4'b0} : norm_8[a];
    assign norm_count[a][1] = (norm_4[a][16:15] == '0);
    assign norm_2[a]        = norm_count[a][1] ? {norm_4[a][14:0], 2'b0} : norm_4[a];
    assign norm_count[a][0] = !norm_2[a][16];
    assign norm_1[a]        = norm_count[a][0] ? {norm_2[a][15:0], 1'b0} : norm_2[a];
  end

  logic [1:0] major;

  always_comb begin
    if (s3_dir[0] >= s3_dir[1] && s3_dir[0] >= s3_dir[2]) begin
      major = 2'd0;
    end else if (s3_dir[1] >= s3_dir[2]) begin
      major = 2'd1;
    end else begin
      major = 2'd2;
    end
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
  logic [16:0] s4_norm [3];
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
    s4_empty       <= s3_empty;
    s4_id          <= s3_id;
    s4_emax        <= s3_emax;
    s4_dir         <= s3_dir;
    s4_neg         <= s3_neg;
    s4_live        <= live;
    s4_major       <= major;
    s4_norm        <= norm_1;
    s4_norm_count  <= norm_count;
    s4_origin_mag  <= s3_origin_mag;
    s4_origin_sign <= s3_origin_sign;
    s4_size        <= config_size;
    for (int a = 0; a < 3; a++) begin
      s4_seed[a] <= seed_rom[norm_1[a][15:10]];
    end
    s4_tau_min <= s3_t_sign[0] ? -{1'b0, s3_t_mag[0]} : {1'b0, s3_t_mag[0]};
    s4_tau_max <= s3_t_sign[1] ? -{1'b0, s3_t_mag[1]} : {1'b0, s3_t_mag[1]};
  end

  // ==========================================================================
  // Stage 5: seed partial products, dead-axis box test
  // ==========================================================================

  logic [6:0] size_cells [3];
  logic [2:0] dead_outside;

  for (genvar a = 0; a < 3; a++) begin : g_box
    assign size_cells[a]   = {1'b0, s4_size[6*a +: 6]} + 7'd1;
    assign dead_outside[a] = !s4_live[a]
                          && ((s4_origin_sign[a] && s4_origin_mag[a] != '0)
                          ||  ({3'b0, size_cells[a]} <= s4_origin_mag[a][24:15]));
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
  logic [21:0] s5_seed_high [3];
  logic [21:0] s5_seed_low  [3];
  logic [3:0]  s5_norm_count [3];
  logic [9:0]  s5_seed [3];
  logic [24:0] s5_origin_mag [3];
  logic [2:0]  s5_origin_sign;
  logic [TAU_W-1:0]     s5_tau_min;
  logic [TAU_W-1:0]     s5_tau_max;
  logic [3*BRICK_W-1:0] s5_size;

  always_ff @(posedge stage_clk[5]) begin
    s5_config      <= s4_config;
    s5_nan         <= s4_nan;
    s5_empty       <= s4_empty || (dead_outside != '0);
    s5_id          <= s4_id;
    s5_emax        <= s4_emax;
    s5_dir         <= s4_dir;
    s5_neg         <= s4_neg;
    s5_live        <= s4_live;
    s5_major       <= s4_major;
    s5_norm_count  <= s4_norm_count;
    s5_seed        <= s4_seed;
    s5_origin_mag  <= s4_origin_mag;
    s5_origin_sign <= s4_origin_sign;
    s5_tau_min     <= s4_tau_min;
    s5_tau_max     <= s4_tau_max;
    s5_size        <= s4_size;
    for (int a = 0; a < 3; a++) begin
      s5_seed_high[a] <= s4_norm[a] * s4_seed[a][9:5];
      s5_seed_low[a]  <= s4_norm[a] * s4_seed[a][4:0];
    end
  end

  // ==========================================================================
  // Stage 6: Newton error
  // ==========================================================================

  // The seed product is kept to 26 bits, as is the error. The error lies
  // between 2^24 and 2^26 for every live normalised divisor.
  logic [26:0] seed_sum     [3];
  logic [25:0] newton_error [3];

  for (genvar a = 0; a < 3; a++) begin : g_error
    assign seed_sum[a]     = {s5_seed_high[a], 5'b0} + 27'(s5_seed_low[a]);
    assign newton_error[a] = 26'(27'h400_0000 - seed_sum[a]);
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
  logic [25:0] s6_error [3];
  logic [3:0]  s6_norm_count [3];
  logic [9:0]  s6_seed [3];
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
    s6_error       <= newton_error;
    s6_norm_count  <= s5_norm_count;
    s6_seed        <= s5_seed;
    s6_origin_mag  <= s5_origin_mag;
    s6_origin_sign <= s5_origin_sign;
    s6_tau_min     <= s5_tau_min;
    s6_tau_max     <= s5_tau_max;
    s6_size        <= s5_size;
  end

  // ==========================================================================
  // Stage 7: refinement product in halves
  // ==========================================================================

  logic        s7_config;
  logic        s7_nan;
  logic        s7_empty;
  logic [31:0] s7_id;
  logic [7:0]  s7_emax;
  logic [16:0] s7_dir [3];
  logic [2:0]  s7_neg;
  logic [2:0]  s7_live;
  logic [1:0]  s7_major;
  logic [30:0] s7_refine_high [3];
  logic [30:0] s7_refine_low  [3];
  logic [3:0]  s7_norm_count [3];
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
    s7_norm_count  <= s6_norm_count;
    s7_origin_mag  <= s6_origin_mag;
    s7_origin_sign <= s6_origin_sign;
    s7_tau_min     <= s6_tau_min;
    s7_tau_max     <= s6_tau_max;
    s7_size        <= s6_size;
    for (int a = 0; a < 3; a++) begin
      s7_refine_high[a] <= s6_seed[a][9:5] * s6_error[a];
      s7_refine_low[a]  <= s6_seed[a][4:0] * s6_error[a];
    end
  end

  // ==========================================================================
  // Stage 8: reciprocal, denormalised to tdelta
  // ==========================================================================

  // The refined reciprocal stays below 2^25 for every live divisor, so tdelta
  // never reaches its saturation value and fits in 24 bits.
  logic [35:0] refine_sum  [3];
  logic [24:0] refined     [3];
  logic [3:0]  denorm      [3];
  logic [23:0] reciprocal  [3];

  for (genvar a = 0; a < 3; a++) begin : g_recip
    assign refine_sum[a] = {s7_refine_high[a], 5'b0} + {5'b0, s7_refine_low[a]};
    assign refined[a]    = refine_sum[a][33:9];
    assign denorm[a]     = 4'd13 - s7_norm_count[a];
    assign reciprocal[a] = s7_live[a] ? 24'(refined[a] >> denorm[a]) : '0;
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
  logic [6:0]  s8_box_cells [3];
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
    s8_delta       <= reciprocal;
    s8_origin_mag  <= s7_origin_mag;
    for (int a = 0; a < 3; a++) begin
      s8_box_cells[a] <= {1'b0, s7_size[6*a +: 6]} + 7'd1;
    end
    s8_origin_sign <= s7_origin_sign;
    s8_tau_min     <= s7_tau_min;
    s8_tau_max     <= s7_tau_max;
    s8_size        <= s7_size;
  end

  // ==========================================================================
  // Stage 9: origin slices and box length times tdelta
  // ==========================================================================

  // The origin product is taken in slices of tdelta bits [23:20], [19:15],
  // [14:10], [9:5] and [4:0].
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
  logic [28:0] s9_span_top  [3];
  logic [29:0] s9_span_part [3][4];
  logic [30:0] s9_box_span  [3];
  logic [24:0] s9_origin_mag [3];
  logic [2:0]  s9_origin_sign;
  logic [TAU_W-1:0]     s9_tau_min;
  logic [TAU_W-1:0]     s9_tau_max;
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
    s9_origin_mag  <= s8_origin_mag;
    s9_origin_sign <= s8_origin_sign;
    s9_tau_min     <= s8_tau_min;
    s9_tau_max     <= s8_tau_max;
    s9_size        <= s8_size;
    for (int a = 0; a < 3; a++) begin
      s9_span_top[a] <= s8_origin_mag[a] * s8_delta[a][23:20];
      for (int k = 0; k < 4; k++) begin
        s9_span_part[a][k] <= s8_origin_mag[a] * s8_delta[a][5*k +: 5];
      end
      s9_box_span[a] <= s8_box_cells[a] * s8_delta[a];
    end
  end

  // ==========================================================================
  // Stage 10: origin and box length terms
  // ==========================================================================

  // |O| * tdelta is summed from its five slices and then inverted when
  // v = +-|O| * tdelta is negative. Stage 11 adds the one that completes the
  // negation. The inversion follows the sum, so that its wide select is not
  // on the path into the adder.
  logic [2:0]  span_up;
  logic [48:0] span_sum  [3];
  logic [51:0] span_term [3];
  logic [31:0] box_term  [3];

  for (genvar a = 0; a < 3; a++) begin : g_span
    assign span_up[a]   = s9_origin_sign[a] ^ s9_neg[a];
    assign span_sum[a]  = {s9_span_top[a], 20'b0} + {4'b0, s9_span_part[a][3], 15'b0}
                        + {9'b0, s9_span_part[a][2], 10'b0} + {14'b0, s9_span_part[a][1], 5'b0}
                        + {19'b0, s9_span_part[a][0]};
    assign span_term[a] = span_up[a] ? {3'b0, span_sum[a]} : ~{3'b0, span_sum[a]};
    assign box_term[a]  = s9_neg[a] ? -{1'b0, s9_box_span[a]} : {1'b0, s9_box_span[a]};
  end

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
  logic [51:0] s10_span [3];
  logic [2:0]  s10_span_down;
  logic [31:0] s10_box [3];
  logic [24:0] s10_origin_mag [3];
  logic [2:0]  s10_origin_sign;
  logic [TAU_W-1:0]     s10_tau_min;
  logic [TAU_W-1:0]     s10_tau_max;
  logic [3*BRICK_W-1:0] s10_size;

  always_ff @(posedge stage_clk[10]) begin
    s10_config      <= s9_config;
    s10_nan         <= s9_nan;
    s10_empty       <= s9_empty;
    s10_id          <= s9_id;
    s10_emax        <= s9_emax;
    s10_dir         <= s9_dir;
    s10_neg         <= s9_neg;
    s10_live        <= s9_live;
    s10_major       <= s9_major;
    s10_delta       <= s9_delta;
    s10_span        <= span_term;
    s10_span_down   <= ~span_up;
    s10_box         <= box_term;
    s10_origin_mag  <= s9_origin_mag;
    s10_origin_sign <= s9_origin_sign;
    s10_tau_min     <= s9_tau_min;
    s10_tau_max     <= s9_tau_max;
    s10_size        <= s9_size;
  end

  // ==========================================================================
  // Stage 11: slab entry and exit times
  // ==========================================================================

  // floor(v / 4096) is the arithmetic shift of the origin term. The other
  // plane adds +-L * tdelta * 4096, a whole multiple of 4096, so one more row
  // gives it exactly. Neither time can reach the 40-bit saturation value.
  logic [51:0] first_sum  [3];
  logic [51:0] second_sum [3];
  logic [39:0] slab_near  [3];
  logic [39:0] slab_far   [3];

  for (genvar a = 0; a < 3; a++) begin : g_slab
    assign first_sum[a]  = s10_span[a] + 52'(s10_span_down[a]);
    assign second_sum[a] = s10_span[a] + {{5{s10_box[a][31]}}, s10_box[a], 15'b0} + 52'(s10_span_down[a]);
    assign slab_near[a]  = s10_neg[a] ? second_sum[a][51:12] : first_sum[a][51:12];
    assign slab_far[a]   = s10_neg[a] ? first_sum[a][51:12] : second_sum[a][51:12];
  end

  logic        s11_config;
  logic        s11_nan;
  logic        s11_empty;
  logic [31:0] s11_id;
  logic [7:0]  s11_emax;
  logic [16:0] s11_dir [3];
  logic [2:0]  s11_neg;
  logic [2:0]  s11_live;
  logic [1:0]  s11_major;
  logic [23:0] s11_delta [3];
  logic [39:0] s11_near [3];
  logic [39:0] s11_far  [3];
  logic [24:0] s11_origin_mag [3];
  logic [2:0]  s11_origin_sign;
  logic [TAU_W-1:0]     s11_tau_min;
  logic [TAU_W-1:0]     s11_tau_max;
  logic [3*BRICK_W-1:0] s11_size;

  always_ff @(posedge stage_clk[11]) begin
    s11_config      <= s10_config;
    s11_nan         <= s10_nan;
    s11_empty       <= s10_empty;
    s11_id          <= s10_id;
    s11_emax        <= s10_emax;
    s11_dir         <= s10_dir;
    s11_neg         <= s10_neg;
    s11_live        <= s10_live;
    s11_major       <= s10_major;
    s11_delta       <= s10_delta;
    s11_near        <= slab_near;
    s11_far         <= slab_far;
    s11_origin_mag  <= s10_origin_mag;
    s11_origin_sign <= s10_origin_sign;
    s11_tau_min     <= s10_tau_min;
    s11_tau_max     <= s10_tau_max;
    s11_size        <= s10_size;
  end

  // ==========================================================================
  // Stage 12: clipped interval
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

  assign enter_value[0] = s11_tau_min;
  assign exit_value[0]  = s11_tau_max;
  assign candidate[0]   = 1'b1;

  for (genvar a = 0; a < 3; a++) begin : g_candidate
    assign enter_value[a+1] = s11_near[a];
    assign exit_value[a+1]  = s11_far[a];
    assign candidate[a+1]   = s11_live[a];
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

  logic        s12_config;
  logic        s12_nan;
  logic        s12_empty;
  logic [31:0] s12_id;
  logic [7:0]  s12_emax;
  logic [16:0] s12_dir [3];
  logic [2:0]  s12_neg;
  logic [2:0]  s12_live;
  logic [1:0]  s12_major;
  logic [23:0] s12_delta [3];
  logic [39:0] s12_tau_enter;
  logic [39:0] s12_tau_exit;
  logic [24:0] s12_origin_mag [3];
  logic [2:0]  s12_origin_sign;
  logic [3*BRICK_W-1:0] s12_size;

  always_ff @(posedge stage_clk[12]) begin
    s12_config      <= s11_config;
    s12_nan         <= s11_nan;
    s12_empty       <= s11_empty;
    s12_id          <= s11_id;
    s12_emax        <= s11_emax;
    s12_dir         <= s11_dir;
    s12_neg         <= s11_neg;
    s12_live        <= s11_live;
    s12_major       <= s11_major;
    s12_delta       <= s11_delta;
    s12_tau_enter   <= tau_enter;
    s12_tau_exit    <= tau_exit;
    s12_origin_mag  <= s11_origin_mag;
    s12_origin_sign <= s11_origin_sign;
    s12_size        <= s11_size;
  end

  // ==========================================================================
  // Stage 13: empty interval test, interval length, entry magnitude
  // ==========================================================================

  // A ray that is not empty enters and leaves inside the major axis slab,
  // which bounds tau_enter to 26 bits of magnitude and t_exit to 27 bits.
  logic        interval_empty;
  logic [39:0] interval_length;
  logic [39:0] enter_negated;

  assign interval_empty  = $signed(s12_tau_enter) >= $signed(s12_tau_exit);
  assign interval_length = s12_tau_exit - s12_tau_enter;
  assign enter_negated   = -s12_tau_enter;

  logic        s13_config;
  logic        s13_nan;
  logic        s13_empty;
  logic [31:0] s13_id;
  logic [7:0]  s13_emax;
  logic [16:0] s13_dir [3];
  logic [2:0]  s13_neg;
  logic [2:0]  s13_live;
  logic [1:0]  s13_major;
  logic [23:0] s13_delta [3];
  logic [39:0] s13_tau_enter;
  logic [31:0] s13_t_exit;
  logic        s13_enter_sign;
  logic [25:0] s13_enter_mag;
  logic [24:0] s13_origin_mag [3];
  logic [2:0]  s13_origin_sign;
  logic [3*BRICK_W-1:0] s13_size;

  always_ff @(posedge stage_clk[13]) begin
    s13_config      <= s12_config;
    s13_nan         <= s12_nan;
    s13_empty       <= s12_empty || interval_empty;
    s13_id          <= s12_id;
    s13_emax        <= s12_emax;
    s13_dir         <= s12_dir;
    s13_neg         <= s12_neg;
    s13_live        <= s12_live;
    s13_major       <= s12_major;
    s13_delta       <= s12_delta;
    s13_tau_enter   <= s12_tau_enter;
    s13_t_exit      <= interval_length[31:0];
    s13_enter_sign  <= s12_tau_enter[39];
    s13_enter_mag   <= s12_tau_enter[39] ? enter_negated[25:0] : s12_tau_enter[25:0];
    s13_origin_mag  <= s12_origin_mag;
    s13_origin_sign <= s12_origin_sign;
    s13_size        <= s12_size;
  end

  // ==========================================================================
  // Stage 14: entry time times scaled direction, partial products
  // ==========================================================================

  // The direction is taken in slices of bits [16:12], [11:8], [7:4] and [3:0].
  logic        s14_config;
  logic        s14_nan;
  logic        s14_empty;
  logic [31:0] s14_id;
  logic [7:0]  s14_emax;
  logic [2:0]  s14_neg;
  logic [2:0]  s14_live;
  logic [1:0]  s14_major;
  logic [23:0] s14_delta [3];
  logic [39:0] s14_tau_enter;
  logic [31:0] s14_t_exit;
  logic        s14_enter_sign;
  logic [30:0] s14_travel_top  [3];
  logic [29:0] s14_travel_part [3][3];
  logic [24:0] s14_origin_mag [3];
  logic [2:0]  s14_origin_sign;
  logic [3*BRICK_W-1:0] s14_size;

  always_ff @(posedge stage_clk[14]) begin
    s14_config      <= s13_config;
    s14_nan         <= s13_nan;
    s14_empty       <= s13_empty;
    s14_id          <= s13_id;
    s14_emax        <= s13_emax;
    s14_neg         <= s13_neg;
    s14_live        <= s13_live;
    s14_major       <= s13_major;
    s14_delta       <= s13_delta;
    s14_tau_enter   <= s13_tau_enter;
    s14_t_exit      <= s13_t_exit;
    s14_enter_sign  <= s13_enter_sign;
    s14_origin_mag  <= s13_origin_mag;
    s14_origin_sign <= s13_origin_sign;
    s14_size        <= s13_size;
    for (int a = 0; a < 3; a++) begin
      s14_travel_top[a] <= s13_enter_mag * s13_dir[a][16:12];
      for (int k = 0; k < 3; k++) begin
        s14_travel_part[a][k] <= s13_enter_mag * s13_dir[a][4*k +: 4];
      end
    end
  end

  // ==========================================================================
  // Stage 15: travel, signed origin
  // ==========================================================================

  // The travel is +-tau_enter * dir, or zero on a dead axis. The sum is
  // inverted when the travel is negative, and stage 16 adds the one that
  // completes the negation.
  logic [2:0]  travel_up;
  logic [2:0]  travel_down;
  logic [42:0] travel_sum  [3];
  logic [45:0] travel_term [3];
  logic [25:0] origin_term [3];

  for (genvar a = 0; a < 3; a++) begin : g_travel
    assign travel_up[a]   = s14_live[a] && !(s14_enter_sign ^ s14_neg[a]);
    assign travel_down[a] = s14_live[a] && (s14_enter_sign ^ s14_neg[a]);
    assign travel_sum[a]  = {s14_travel_top[a], 12'b0} + {5'b0, s14_travel_part[a][2], 8'b0}
                          + {9'b0, s14_travel_part[a][1], 4'b0} + {13'b0, s14_travel_part[a][0]};

    always_comb begin
      if (travel_up[a]) begin
        travel_term[a] = {3'b0, travel_sum[a]};
      end else if (travel_down[a]) begin
        travel_term[a] = ~{3'b0, travel_sum[a]};
      end else begin
        travel_term[a] = '0;
      end
    end

    assign origin_term[a] = s14_origin_sign[a] ? -{1'b0, s14_origin_mag[a]} : {1'b0, s14_origin_mag[a]};
  end

  logic        s15_config;
  logic        s15_nan;
  logic        s15_empty;
  logic [31:0] s15_id;
  logic [7:0]  s15_emax;
  logic [2:0]  s15_neg;
  logic [2:0]  s15_live;
  logic [1:0]  s15_major;
  logic [23:0] s15_delta [3];
  logic [39:0] s15_tau_enter;
  logic [31:0] s15_t_exit;
  logic [45:0] s15_travel [3];
  logic [2:0]  s15_travel_down;
  logic [25:0] s15_origin [3];
  logic [3*BRICK_W-1:0] s15_size;

  always_ff @(posedge stage_clk[15]) begin
    s15_config      <= s14_config;
    s15_nan         <= s14_nan;
    s15_empty       <= s14_empty;
    s15_id          <= s14_id;
    s15_emax        <= s14_emax;
    s15_neg         <= s14_neg;
    s15_live        <= s14_live;
    s15_major       <= s14_major;
    s15_delta       <= s14_delta;
    s15_tau_enter   <= s14_tau_enter;
    s15_t_exit      <= s14_t_exit;
    s15_travel      <= travel_term;
    s15_travel_down <= travel_down;
    s15_origin      <= origin_term;
    s15_size        <= s14_size;
  end

  // ==========================================================================
  // Stage 16: entry position
  // ==========================================================================

  // P = O + floor(+-travel / 2^16) = (O * 2^16 +- travel) >>> 16.
  logic [45:0] position_sum [3];

  for (genvar a = 0; a < 3; a++) begin : g_position
    assign position_sum[a] = {{4{s15_origin[a][25]}}, s15_origin[a], 16'b0} + s15_travel[a]
                           + 46'(s15_travel_down[a]);
  end

  logic        s16_config;
  logic        s16_nan;
  logic        s16_empty;
  logic [31:0] s16_id;
  logic [7:0]  s16_emax;
  logic [2:0]  s16_neg;
  logic [2:0]  s16_live;
  logic [1:0]  s16_major;
  logic [23:0] s16_delta [3];
  logic [39:0] s16_tau_enter;
  logic [31:0] s16_t_exit;
  logic [29:0] s16_position [3];
  logic [3*BRICK_W-1:0] s16_size;

  always_ff @(posedge stage_clk[16]) begin
    s16_config    <= s15_config;
    s16_nan       <= s15_nan;
    s16_empty     <= s15_empty;
    s16_id        <= s15_id;
    s16_emax      <= s15_emax;
    s16_neg       <= s15_neg;
    s16_live      <= s15_live;
    s16_major     <= s15_major;
    s16_delta     <= s15_delta;
    s16_tau_enter <= s15_tau_enter;
    s16_t_exit    <= s15_t_exit;
    s16_size      <= s15_size;
    for (int a = 0; a < 3; a++) begin
      s16_position[a] <= position_sum[a][45:16];
    end
  end

  // ==========================================================================
  // Stage 17: entry cell, fraction to the next plane
  // ==========================================================================

  // A live axis moving down takes the cell below a point that lies exactly on
  // a plane, so its cell comes from the position minus one. The fraction then
  // depends only on where the position's own cell lies against the clamped
  // cell: below it, equal to it (the low 12 bits count) or above it.
  //
  // The two are equal when the position's cell lies inside the box and takes
  // no borrow, or is cell 0. The fraction is found from that directly, not
  // from the clamped cell, because it selects the boundary partial products
  // that are computed alongside.
  logic [8:0]  last_cell     [3];
  logic [17:0] position_high [3];
  logic [11:0] position_low  [3];
  logic [2:0]  borrow;
  logic [17:0] cell_raw      [3];
  logic [2:0]  low_clamp;
  logic [2:0]  high_clamp;
  logic [8:0]  entry_cell    [3];
  logic [2:0]  below;
  logic [2:0]  in_box;
  logic [2:0]  level;
  logic [2:0]  fraction_whole;
  logic [2:0]  fraction_part;

  for (genvar a = 0; a < 3; a++) begin : g_cell
    assign last_cell[a]     = {s16_size[6*a +: 6], 3'b111};
    assign position_high[a] = s16_position[a][29:12];
    assign position_low[a]  = s16_position[a][11:0];
    assign borrow[a]        = s16_live[a] && s16_neg[a] && (position_low[a] == '0);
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

    assign below[a]  = position_high[a][17];
    assign in_box[a] = !below[a] && (position_high[a] <= {9'b0, last_cell[a]});
    assign level[a]  = in_box[a] && (!borrow[a] || position_high[a] == '0);

    // fraction = whole * 4096 + part * (+-position_low), the minus sign
    // going with whole, which gives 0, 4096, low or 4096 - low
    always_comb begin
      if (s16_neg[a]) begin
        fraction_whole[a] = !below[a] && !level[a];
        fraction_part[a]  = !below[a] && level[a];
      end else begin
        fraction_whole[a] = below[a] || level[a];
        fraction_part[a]  = !below[a] && level[a];
      end
    end
  end

  // tdelta times slices [11:8], [7:4] and [3:0] of position_low, zero when
  // the fraction takes no part of position_low and inverted when it is
  // subtracted
  logic [27:0] low_slice [3][3];
  logic [27:0] part      [3][3];

  for (genvar a = 0; a < 3; a++) begin : g_part
    for (genvar k = 0; k < 3; k++) begin : g_slice
      assign low_slice[a][k] = s16_delta[a] * position_low[a][4*k +: 4];

      always_comb begin
        if (!fraction_part[a]) begin
          part[a][k] = '0;
        end else if (fraction_whole[a]) begin
          part[a][k] = ~low_slice[a][k];
        end else begin
          part[a][k] = low_slice[a][k];
        end
      end
    end
  end

  logic        s17_config;
  logic        s17_nan;
  logic        s17_empty;
  logic [31:0] s17_id;
  logic [7:0]  s17_emax;
  logic [2:0]  s17_neg;
  logic [2:0]  s17_live;
  logic [1:0]  s17_major;
  logic [23:0] s17_delta [3];
  logic [39:0] s17_tau_enter;
  logic [31:0] s17_t_exit;
  logic [8:0]  s17_cell [3];
  logic [2:0]  s17_whole;
  logic [2:0]  s17_minus;
  logic [27:0] s17_part [3][3];

  always_ff @(posedge stage_clk[17]) begin
    s17_config    <= s16_config;
    s17_nan       <= s16_nan;
    s17_empty     <= s16_empty;
    s17_id        <= s16_id;
    s17_emax      <= s16_emax;
    s17_neg       <= s16_neg;
    s17_live      <= s16_live;
    s17_major     <= s16_major;
    s17_delta     <= s16_delta;
    s17_tau_enter <= s16_tau_enter;
    s17_t_exit    <= s16_t_exit;
    s17_cell      <= entry_cell;
    s17_whole     <= fraction_whole;
    s17_minus     <= fraction_whole & fraction_part;
    s17_part      <= part;
  end

  // ==========================================================================
  // Stage 18: first boundary times, context assembly
  // ==========================================================================

  // boundary = fraction * tdelta, from tdelta * 4096 and the three slices of
  // position_low * tdelta. A subtracted slice comes inverted, and the rows
  // take the inverted zeros around it and the three carries of the negation.
  logic [36:0] whole_row [3];
  logic [36:0] part_row  [3][3];
  logic [36:0] boundary  [3];
  logic [31:0] tnext     [3];

  for (genvar a = 0; a < 3; a++) begin : g_tnext
    assign whole_row[a]   = s17_whole[a] ? {1'b0, s17_delta[a], 12'b0} : '0;
    assign part_row[a][2] = {s17_minus[a], s17_part[a][2], {8{s17_minus[a]}}};
    assign part_row[a][1] = {{5{s17_minus[a]}}, s17_part[a][1], {4{s17_minus[a]}}};
    assign part_row[a][0] = {{9{s17_minus[a]}}, s17_part[a][0]};
    assign boundary[a]    = whole_row[a] + part_row[a][2] + part_row[a][1] + part_row[a][0]
                          + {35'b0, s17_minus[a], s17_minus[a]};
    assign tnext[a]       = s17_live[a] ? {7'b0, boundary[a][36:12]} : TIME_NEVER;
  end

  logic [DISP_W-5:0] context_payload;

  assign context_payload = {
    1'b0,
    s17_major,
    s17_emax,
    s17_tau_enter,
    s17_t_exit,
    1'b0, s17_delta[2],
    1'b0, s17_delta[1],
    1'b0, s17_delta[0],
    tnext[2],
    tnext[1],
    tnext[0],
    s17_neg,
    s17_cell[2],
    s17_cell[1],
    s17_cell[0],
    s17_id
  };

  logic              out_nan;
  logic [DISP_W-5:0] out_payload;

  always_ff @(posedge stage_clk[18]) begin
    out_config  <= s17_config;
    out_retire  <= !s17_config && (s17_nan || s17_empty);
    out_nan     <= s17_nan;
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
