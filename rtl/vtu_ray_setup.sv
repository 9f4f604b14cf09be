// ============================================================================
// vtu_ray_setup.sv: FP32 ray record to fixed-point lane context
// ============================================================================

module vtu_ray_setup
  import vtu_pkg::*;
#(
  parameter int RETIRE_DEPTH = 4
) (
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
  input  logic              retire_credit
);

  localparam int STAGES = 22;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // Every stage moves on one shared advance. Stage data registers sit behind
  // clock gates enabled by advance and the valid of the stage before, so only
  // the valid bits need a reset and a load enable. Every packet is captured
  // in stage 1, and its kind is decided there.
  logic               advance;
  logic [STAGES:1]    valid;
  logic [STAGES:1]    load_valid;
  logic [STAGES:1]    stage_clk;
  logic               out_config;
  logic               out_retire;
  logic               config_busy;
  logic               hold;
  logic               in_take;
  logic               s1_pass;
  logic               s1_config;
  logic               s1_kind_zero;
  logic [RAY_W-1:0]   s1_data;
  logic               retire_open_q;

  // A configuration packet waits in stage 1 while a volume configuration is
  // in flight. Packets of kinds other than 0 are then dropped there.
  assign hold       = valid[1] && s1_config && config_busy;
  assign in_ready   = advance && !hold;
  assign in_take    = in_valid && in_ready;
  assign s1_pass    = valid[1] && !hold && !(s1_config && !s1_kind_zero);
  assign load_valid = {valid[STAGES-1:2], s1_pass, hold || in_take};

  // A retire is one transfer, taken whenever the collector's queue has room
  assign disp_valid   = valid[STAGES] && !out_retire;
  assign retire_valid = valid[STAGES] && out_retire && retire_open_q;
  assign advance      = !valid[STAGES] || (disp_valid && disp_ready) || retire_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= load_valid;
    end
  end

  vtu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (in_take),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  for (genvar n = 2; n <= STAGES; n++) begin : g_stage_gate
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
    end else if (advance && s1_pass && s1_config) begin
      config_busy <= 1'b1;
    end else if (disp_valid && disp_ready && out_config) begin
      config_busy <= 1'b0;
    end
  end

  // Entries of the collector's retire queue are counted here, and each pop
  // there returns one a cycle later, so that no ready crosses the trunk.
  logic [2:0] retire_room;
  logic [2:0] retire_room_next;

  assign retire_room_next = retire_room - 3'(retire_valid) + 3'(retire_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_room   <= 3'(RETIRE_DEPTH);
      retire_open_q <= 1'b1;
    end else begin
      retire_room   <= retire_room_next;
      retire_open_q <= (retire_room_next != '0);
    end
  end

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  retire_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) retire_room <= 3'(RETIRE_DEPTH))
    else $error("retire credits exceed the collector's queue");

  // ==========================================================================
  // Sums and products written as gates
  // ==========================================================================

  // Synthesis sizes the carry network of a + or * to the time that its own
  // estimate leaves, which is gone once setup is spread along the spine. The
  // sums, compares and products of the stages are therefore written out as
  // rows of AND gates, rows of full adders and a Sklansky carry network, which
  // synthesis keeps. Operands are zero-extended to WORD bits and the unused
  // upper bits fall away.
  localparam int WORD = 64;

  function automatic logic [WORD-1:0] fast_add(input logic [WORD-1:0] a,
                                               input logic [WORD-1:0] b,
                                               input logic            carry_in);
    logic [WORD-1:0] half_sum;
    logic [WORD-1:0] span_generate;
    logic [WORD-1:0] span_propagate;
    int              partner;

    half_sum          = a ^ b;
    span_generate     = a & b;
    span_propagate    = half_sum;
    span_generate[0]  = span_generate[0] | (half_sum[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < WORD; i++) begin
        if (((i >> level) & 1) == 1) begin
          partner           = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          span_generate[i]  = span_generate[i] | (span_propagate[i] & span_generate[partner]);
          span_propagate[i] = span_propagate[i] & span_propagate[partner];
        end
      end
    end
    return half_sum ^ {span_generate[WORD-2:0], carry_in};
  endfunction

  // full adders over three rows
  function automatic logic [WORD-1:0] row_sum(input logic [WORD-1:0] a,
                                              input logic [WORD-1:0] b,
                                              input logic [WORD-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WORD-1:0] row_carry(input logic [WORD-1:0] a,
                                                input logic [WORD-1:0] b,
                                                input logic [WORD-1:0] c);
    logic [WORD-1:0] majority;

    majority = (a & b) | (a & c) | (b & c);
    return {majority[WORD-2:0], 1'b0};
  endfunction

  // wide times a factor of up to six bits, left as two rows after three
  // levels of full adders, carry row in the upper word
  function automatic logic [2*WORD-1:0] narrow_rows(input logic [WORD-1:0] wide,
                                                    input logic [5:0]      factor);
    logic [WORD-1:0] row [6];
    logic [WORD-1:0] sum_a;
    logic [WORD-1:0] carry_a;
    logic [WORD-1:0] sum_b;
    logic [WORD-1:0] carry_b;
    logic [WORD-1:0] sum_c;
    logic [WORD-1:0] carry_c;

    for (int k = 0; k < 6; k++) begin
      row[k] = factor[k] ? (wide << k) : '0;
    end
    sum_a   = row_sum(row[0], row[1], row[2]);
    carry_a = row_carry(row[0], row[1], row[2]);
    sum_b   = row_sum(row[3], row[4], row[5]);
    carry_b = row_carry(row[3], row[4], row[5]);
    sum_c   = row_sum(sum_a, carry_a, sum_b);
    carry_c = row_carry(sum_a, carry_a, sum_b);
    return {row_carry(sum_c, carry_c, carry_b), row_sum(sum_c, carry_c, carry_b)};
  endfunction

  // wide times a twelve-bit factor, left as four rows after three levels of
  // full adders
  function automatic logic [4*WORD-1:0] twelve_rows(input logic [WORD-1:0] wide,
                                                    input logic [11:0]     factor);
    logic [WORD-1:0] row     [12];
    logic [WORD-1:0] level_a [8];
    logic [WORD-1:0] level_b [6];

    for (int k = 0; k < 12; k++) begin
      row[k] = factor[k] ? (wide << k) : '0;
    end
    for (int g = 0; g < 4; g++) begin
      level_a[2*g]   = row_sum(row[3*g], row[3*g+1], row[3*g+2]);
      level_a[2*g+1] = row_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_b[2*g]   = row_sum(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
      level_b[2*g+1] = row_carry(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
    end
    level_b[4] = level_a[6];
    level_b[5] = level_a[7];
    return {row_carry(level_b[3], level_b[4], level_b[5]), row_sum(level_b[3], level_b[4], level_b[5]),
            row_carry(level_b[0], level_b[1], level_b[2]), row_sum(level_b[0], level_b[1], level_b[2])};
  endfunction

  function automatic logic [WORD-1:0] narrow_product(input logic [WORD-1:0] wide,
                                                     input logic [5:0]      factor);
    logic [2*WORD-1:0] rows;

    rows = narrow_rows(wide, factor);
    return fast_add(rows[WORD-1:0], rows[2*WORD-1:WORD], 1'b0);
  endfunction

  // sums of three to five rows
  function automatic logic [WORD-1:0] add_three(input logic [WORD-1:0] a,
                                                input logic [WORD-1:0] b,
                                                input logic [WORD-1:0] c);
    return fast_add(row_sum(a, b, c), row_carry(a, b, c), 1'b0);
  endfunction

  function automatic logic [WORD-1:0] add_four(input logic [WORD-1:0] a,
                                               input logic [WORD-1:0] b,
                                               input logic [WORD-1:0] c,
                                               input logic [WORD-1:0] d);
    return add_three(row_sum(a, b, c), row_carry(a, b, c), d);
  endfunction

  function automatic logic [WORD-1:0] add_five(input logic [WORD-1:0] a,
                                               input logic [WORD-1:0] b,
                                               input logic [WORD-1:0] c,
                                               input logic [WORD-1:0] d,
                                               input logic [WORD-1:0] e);
    return add_four(row_sum(a, b, c), row_carry(a, b, c), d, e);
  endfunction


  // a - b
  function automatic logic [WORD-1:0] subtract(input logic [WORD-1:0] a,
                                               input logic [WORD-1:0] b);
    return fast_add(a, ~b, 1'b1);
  endfunction

  // -a where negate is set, else a
  function automatic logic [WORD-1:0] negate_if(input logic            negate,
                                                input logic [WORD-1:0] a);
    return fast_add(a ^ {WORD{negate}}, '0, negate);
  endfunction

  // a >= b, unsigned, on the low WIDTH bits
  function automatic logic at_least(input logic [WORD-1:0] a,
                                    input logic [WORD-1:0] b,
                                    input int              width);
    logic [WORD-1:0] difference;
    logic [WORD-1:0] field;

    field      = (WORD'(1) << width) - WORD'(1);
    difference = fast_add(a & field, ~b & field, 1'b1);
    return difference[width];
  endfunction

  // ==========================================================================
  // Stage 1: packet capture
  // ==========================================================================

  // The port's entries may lie anywhere between the pins and setup, so the
  // packet is registered once more before any decode.
  always_ff @(posedge stage_clk[1]) begin
    s1_config <= in_config;
    s1_data   <= in_data;
  end

  assign s1_kind_zero = (s1_data[7:0] == 8'd0);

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

  // Classification is joined in stage 3, so that stage 2 holds one level of
  // field tests only.
  logic [7:0] field_nan;
  logic [5:0] field_inf;
  logic [2:0] field_big;

  for (genvar k = 0; k < 8; k++) begin : g_class
    assign field_nan[k] = (field_exp[k] == 8'hFF) && (field_frac[k] != '0);
  end

  for (genvar k = 0; k < 6; k++) begin : g_class_inf
    assign field_inf[k] = (field_exp[k] == 8'hFF) && (field_frac[k] == '0);
  end

  for (genvar k = 0; k < 3; k++) begin : g_class_big
    assign field_big[k] = (field_exp[k] >= ORIGIN_EXP_LIMIT);
  end

  // largest direction exponent
  logic       exp_x_ge_y;
  logic       exp_x_ge_z;
  logic       exp_y_ge_z;
  logic [7:0] emax;

  assign exp_x_ge_y = at_least(WORD'(field_exp[3]), WORD'(field_exp[4]), 8);
  assign exp_x_ge_z = at_least(WORD'(field_exp[3]), WORD'(field_exp[5]), 8);
  assign exp_y_ge_z = at_least(WORD'(field_exp[4]), WORD'(field_exp[5]), 8);

  always_comb begin
    if (exp_x_ge_y && exp_x_ge_z) begin
      emax = field_exp[3];
    end else if (exp_y_ge_z) begin
      emax = field_exp[4];
    end else begin
      emax = field_exp[5];
    end
  end

  // origin to Q13.12 magnitude, valid below exponent 140, shifted in stage 3
  logic [7:0]  origin_amount [3];

  for (genvar a = 0; a < 3; a++) begin : g_origin
    assign origin_amount[a] = 8'd139 - field_exp[a];
  end

  logic        s2_config;
  logic [7:0]  s2_field_nan;
  logic [5:0]  s2_field_inf;
  logic [2:0]  s2_field_big;
  logic        s2_dir_zero;
  logic [31:0] s2_id;
  logic [7:0]  s2_emax;
  logic [23:0] s2_dir_mant [3];
  logic [7:0]  s2_dir_exp  [3];
  logic [2:0]  s2_neg;
  logic [24:0] s2_origin_mant   [3];
  logic [4:0]  s2_origin_amount [3];
  logic [2:0]  s2_origin_zero;
  logic [2:0]  s2_origin_sign;
  logic [1:0]  s2_t_sign;
  logic [1:0]  s2_t_inf;
  logic [7:0]  s2_t_exp  [2];
  logic [23:0] s2_t_mant [2];
  logic [23:0] s2_mant [2];
  logic [7:0]  s2_step_exp;
  logic [7:0]  s2_threshold_exp;
  logic [1:0]  s2_value_zero;
  logic [1:0]  s2_value_max;
  logic [ADDR_W-1:0]    s2_base;
  logic [3*BRICK_W-1:0] s2_size;

  always_ff @(posedge stage_clk[2]) begin
    s2_config <= s1_config;
    s2_field_nan <= field_nan;
    s2_field_inf <= field_inf;
    s2_field_big <= field_big;
    s2_dir_zero  <= (field_exp[3] == '0) && (field_exp[4] == '0) && (field_exp[5] == '0);
    s2_id     <= s1_data[287:256];
    s2_emax   <= emax;
    for (int a = 0; a < 3; a++) begin
      s2_dir_mant[a]    <= {field_exp[3+a] != '0, field_frac[3+a]};
      s2_dir_exp[a]     <= field_exp[3+a];
      s2_neg[a]         <= field_sign[3+a];
      s2_origin_mant[a]   <= {field_exp[a] != '0, field_frac[a], 1'b0};
      s2_origin_amount[a] <= origin_amount[a][4:0];
      s2_origin_zero[a]   <= origin_amount[a] > 8'd24;
      s2_origin_sign[a] <= field_sign[a];
    end
    for (int k = 0; k < 2; k++) begin
      s2_t_sign[k] <= field_sign[6+k];
      s2_t_inf[k]  <= (field_exp[6+k] == 8'hFF);
      s2_t_exp[k]  <= field_exp[6+k];
      s2_t_mant[k] <= {field_exp[6+k] != '0, field_frac[6+k]};
    end
    for (int k = 0; k < 2; k++) begin
      s2_mant[k] <= {field_exp[1+k] != '0, field_frac[1+k]};
    end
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
  // Stage 3: direction scaling, interval shift, configuration products
  // ==========================================================================

  logic [7:0]  dir_amount [3];
  logic [16:0] dir_scaled [3];

  for (genvar a = 0; a < 3; a++) begin : g_scale
    assign dir_amount[a] = s2_emax - s2_dir_exp[a];
    assign dir_scaled[a] = (dir_amount[a] > 8'd16) ? '0 : (s2_dir_mant[a][23:7] >> dir_amount[a][4:0]);
  end

  logic [24:0] origin_mag [3];

  for (genvar a = 0; a < 3; a++) begin : g_origin_shift
    assign origin_mag[a] = s2_origin_zero[a] ? '0 : (s2_origin_mant[a] >> s2_origin_amount[a]);
  end

  // tau = t * 2^(emax - 127) in Q27.12, as a 39-bit magnitude, shifted in
  // stage 4 and signed in stage 5. The shift is 280 - exp - emax, taken as
  // 282 + ~exp + ~emax. Its range of -230 to 280 fits ten bits, so bit 9
  // flags a sum above 280, which saturates.
  logic [9:0] t_amount [2];
  logic [1:0] t_full;
  logic [1:0] t_none;

  for (genvar k = 0; k < 2; k++) begin : g_tau
    assign t_amount[k] = 10'(add_three(WORD'(282), ~WORD'(s2_t_exp[k]), ~WORD'(s2_emax)));
    assign t_full[k]   = s2_t_inf[k] || t_amount[k][9];
    assign t_none[k]   = (s2_t_exp[k] == '0) || !at_least(WORD'(38), WORD'(t_amount[k]), 10);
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
  logic [1:0]  s3_t_full;
  logic [1:0]  s3_t_none;
  logic [5:0]  s3_t_amount [2];
  logic [23:0] s3_t_mant   [2];
  logic [7:0]  s3_step_exp;
  logic [7:0]  s3_threshold_exp;
  logic [1:0]  s3_value_zero;
  logic [1:0]  s3_value_max;
  logic [ADDR_W-1:0]    s3_base;
  logic [3*BRICK_W-1:0] s3_size;

  always_ff @(posedge stage_clk[3]) begin
    s3_config      <= s2_config;
    s3_nan         <= (s2_field_nan != '0) || (s2_field_inf != '0);
    s3_empty       <= s2_dir_zero || (s2_field_big != '0);
    s3_id          <= s2_id;
    s3_emax        <= s2_emax;
    s3_neg         <= s2_neg;
    s3_origin_mag  <= origin_mag;
    s3_origin_sign <= s2_origin_sign;
    s3_dir         <= dir_scaled;
    s3_t_sign      <= s2_t_sign;
    s3_t_full      <= t_full;
    s3_t_none      <= t_none;
    s3_t_mant      <= s2_t_mant;
    for (int k = 0; k < 2; k++) begin
      s3_t_amount[k] <= t_amount[k][5:0];
    end
    s3_step_exp      <= s2_step_exp;
    s3_threshold_exp <= s2_threshold_exp;
    s3_value_zero    <= s2_value_zero;
    s3_value_max     <= s2_value_max;
    s3_base          <= s2_base;
    s3_size          <= s2_size;
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // Rays read the copy in stage 3, the stage that writes it, so every ray
  // behind a configuration packet sees it and none ahead of it does.
  logic                 config_clk;
  logic                 config_load;
  logic [CONFIG_W-41:0] config_q;
  logic [3*BRICK_W-1:0] config_size;

  assign config_load = advance && valid[3] && s3_config;
  assign config_size = config_q[65:48];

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
      config_q <= {s3_size, s3_base};
    end
  end

  // ==========================================================================
  // Stage 4: live axes, major axis, normalisation, interval shift
  // ==========================================================================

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
  logic [24:0] s4_origin_mag [3];
  logic [2:0]  s4_origin_sign;
  logic [1:0]           s4_t_sign;
  logic [38:0]          s4_t_mag [2];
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
    s4_t_sign      <= s3_t_sign;
    for (int k = 0; k < 2; k++) begin
      if (s3_t_full[k]) begin
        s4_t_mag[k] <= '1;
      end else if (s3_t_none[k]) begin
        s4_t_mag[k] <= '0;
      end else begin
        s4_t_mag[k] <= {s3_t_mant[k], 15'b0} >> s3_t_amount[k];
      end
    end
  end

  // ==========================================================================
  // Stage 5: reciprocal seed, seed products, box test, signed interval
  // ==========================================================================

  logic [9:0] seed_rom [64];
  logic [9:0] seed     [3];

  for (genvar k = 0; k < 64; k++) begin : g_seed_rom
    assign seed_rom[k] = 10'((131072 + 129 + 2 * k) / (2 * (129 + 2 * k)));
  end

  for (genvar a = 0; a < 3; a++) begin : g_seed
    assign seed[a] = seed_rom[s4_norm[a][15:10]];
  end

  // A dead axis lies outside the box when its origin is negative or at
  // least size + 1 cells, that is above the size field.
  logic [2:0] dead_outside;

  for (genvar a = 0; a < 3; a++) begin : g_box
    assign dead_outside[a] = !s4_live[a]
                          && ((s4_origin_sign[a] && s4_origin_mag[a] != '0)
                          ||  !at_least(WORD'(s4_size[6*a +: 6]), WORD'(s4_origin_mag[a][24:15]), 10));
  end

  logic [2*WORD-1:0] high_rows [3];
  logic [2*WORD-1:0] low_rows  [3];

  for (genvar a = 0; a < 3; a++) begin : g_seed_rows
    assign high_rows[a] = narrow_rows(WORD'(s4_norm[a]), 6'(seed[a][9:5]));
    assign low_rows[a]  = narrow_rows(WORD'(s4_norm[a]), 6'(seed[a][4:0]));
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
  logic [21:0] s5_seed_rows [3][4];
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
    s5_seed        <= seed;
    s5_origin_mag  <= s4_origin_mag;
    s5_origin_sign <= s4_origin_sign;
    s5_tau_min     <= TAU_W'(negate_if(s4_t_sign[0], WORD'(s4_t_mag[0])));
    s5_tau_max     <= TAU_W'(negate_if(s4_t_sign[1], WORD'(s4_t_mag[1])));
    s5_size        <= s4_size;
    for (int a = 0; a < 3; a++) begin
      {s5_seed_rows[a][1], s5_seed_rows[a][0]} <= {22'(high_rows[a][2*WORD-1:WORD]), 22'(high_rows[a][WORD-1:0])};
      {s5_seed_rows[a][3], s5_seed_rows[a][2]} <= {22'(low_rows[a][2*WORD-1:WORD]), 22'(low_rows[a][WORD-1:0])};
    end
  end

  // ==========================================================================
  // Stage 6: Newton error
  // ==========================================================================

  // The seed product is kept to 26 bits, as is the error. The error lies
  // between 2^24 and 2^26 for every live normalised divisor. It is 2^26 less
  // the four rows of the two halves, so modulo 2^26 the sum of the rows
  // inverted plus four.
  logic [25:0] newton_error [3];

  for (genvar a = 0; a < 3; a++) begin : g_error
    assign newton_error[a] = 26'(add_five(~WORD'({s5_seed_rows[a][0], 5'b0}), ~WORD'({s5_seed_rows[a][1], 5'b0}),
                                          ~WORD'(s5_seed_rows[a][2]), ~WORD'(s5_seed_rows[a][3]), WORD'(4)));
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
  // Configuration products
  // ==========================================================================

  // Step and threshold mantissas times log2(e). One row per set bit of the
  // constant is reduced in carry-save form in stage 3, and the two vectors are
  // added 16 bits a stage in stages 4 to 6.
  function automatic int constant_rows();
    int count = 0;
    for (int i = 0; i < 24; i++) begin
      count += int'(LOG2E[i]);
    end
    return count;
  endfunction

  function automatic int row_shift(int row);
    int count = 0;
    for (int i = 0; i < 24; i++) begin
      if (LOG2E[i]) begin
        if (count == row) begin
          return i;
        end
        count += 1;
      end
    end
    return 0;
  endfunction

  function automatic int level_rows(int level);
    int rows = constant_rows();
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int ROWS   = constant_rows();
  localparam int LEVELS = 5;

  logic [47:0] product_row [2][LEVELS+1][ROWS];

  for (genvar v = 0; v < 2; v++) begin : g_config_product
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign product_row[v][0][r] = {24'b0, s2_mant[v]} << row_shift(r);
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN     = level_rows(l);
      localparam int GROUPS = IN / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [47:0] a;
        logic [47:0] b;
        logic [47:0] c;

        assign a = product_row[v][l][3*g];
        assign b = product_row[v][l][3*g+1];
        assign c = product_row[v][l][3*g+2];
        assign product_row[v][l+1][2*g]   = a ^ b ^ c;
        assign product_row[v][l+1][2*g+1] = {((a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0])), 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign product_row[v][l+1][2*GROUPS+r-3*GROUPS] = product_row[v][l][r];
      end

      for (genvar r = level_rows(l+1); r < ROWS; r++) begin : g_unused
        assign product_row[v][l+1][r] = '0;
      end
    end
  end

  logic [47:0] s3_product_sum   [2];
  logic [47:0] s3_product_carry [2];

  always_ff @(posedge stage_clk[3]) begin
    for (int v = 0; v < 2; v++) begin
      s3_product_sum[v]   <= product_row[v][LEVELS][0];
      s3_product_carry[v] <= product_row[v][LEVELS][1];
    end
  end

  // carry-propagate add, low 16 bits
  logic [16:0] s4_product_low   [2];
  logic [31:0] s4_product_sum   [2];
  logic [31:0] s4_product_carry [2];

  always_ff @(posedge stage_clk[4]) begin
    for (int v = 0; v < 2; v++) begin
      s4_product_low[v]   <= 17'(fast_add(WORD'(s3_product_sum[v][15:0]), WORD'(s3_product_carry[v][15:0]), 1'b0));
      s4_product_sum[v]   <= s3_product_sum[v][47:16];
      s4_product_carry[v] <= s3_product_carry[v][47:16];
    end
  end

  // middle 16 bits
  logic [15:0] s5_product_low   [2];
  logic [16:0] s5_product_mid   [2];
  logic [15:0] s5_product_sum   [2];
  logic [15:0] s5_product_carry [2];

  always_ff @(posedge stage_clk[5]) begin
    for (int v = 0; v < 2; v++) begin
      s5_product_low[v]   <= s4_product_low[v][15:0];
      s5_product_mid[v]   <= 17'(fast_add(WORD'(s4_product_sum[v][15:0]), WORD'(s4_product_carry[v][15:0]),
                                          s4_product_low[v][16]));
      s5_product_sum[v]   <= s4_product_sum[v][31:16];
      s5_product_carry[v] <= s4_product_carry[v][31:16];
    end
  end

  // high 16 bits
  logic [47:0] s6_product [2];

  always_ff @(posedge stage_clk[6]) begin
    for (int v = 0; v < 2; v++) begin
      s6_product[v] <= {16'(fast_add(WORD'(s5_product_sum[v]), WORD'(s5_product_carry[v]), s5_product_mid[v][16])),
                        s5_product_mid[v][15:0], s5_product_low[v]};
    end
  end

  // exponents and special values
  logic [7:0] s4_step_exp;
  logic [7:0] s4_threshold_exp;
  logic [1:0] s4_value_zero;
  logic [1:0] s4_value_max;
  logic [7:0] s5_step_exp;
  logic [7:0] s5_threshold_exp;
  logic [1:0] s5_value_zero;
  logic [1:0] s5_value_max;
  logic [7:0] s6_step_exp;
  logic [7:0] s6_threshold_exp;
  logic [1:0] s6_value_zero;
  logic [1:0] s6_value_max;

  always_ff @(posedge stage_clk[4]) begin
    s4_step_exp      <= s3_step_exp;
    s4_threshold_exp <= s3_threshold_exp;
    s4_value_zero    <= s3_value_zero;
    s4_value_max     <= s3_value_max;
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_step_exp      <= s4_step_exp;
    s5_threshold_exp <= s4_threshold_exp;
    s5_value_zero    <= s4_value_zero;
    s5_value_max     <= s4_value_max;
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_step_exp      <= s5_step_exp;
    s6_threshold_exp <= s5_threshold_exp;
    s6_value_zero    <= s5_value_zero;
    s6_value_max     <= s5_value_max;
  end

  // ==========================================================================
  // Configuration step and threshold decode
  // ==========================================================================

  // value = product * 2^(exp - 157), saturated at the field width
  logic [7:0]  step_amount;
  logic [7:0]  threshold_amount;
  logic [47:0] step_shifted;
  logic [47:0] threshold_shifted;
  logic [STEP_W-1:0]  step_b2;
  logic [DEPTH_W-1:0] threshold_b2;

  assign step_amount      = 8'd157 - s6_step_exp;
  assign threshold_amount = 8'd157 - s6_threshold_exp;
  assign step_shifted      = (step_amount > 8'd47) ? '0 : (s6_product[0] >> step_amount[5:0]);
  assign threshold_shifted = (threshold_amount > 8'd47) ? '0 : (s6_product[1] >> threshold_amount[5:0]);

  always_comb begin
    if (s6_value_zero[0]) begin
      step_b2 = '0;
    end else if (s6_value_max[0] || s6_step_exp >= 8'd157 || step_shifted[47:16] != '0) begin
      step_b2 = '1;
    end else begin
      step_b2 = step_shifted[15:0];
    end
    if (s6_value_zero[1]) begin
      threshold_b2 = '0;
    end else if (s6_value_max[1] || s6_threshold_exp >= 8'd157 || threshold_shifted[47:24] != '0) begin
      threshold_b2 = '1;
    end else begin
      threshold_b2 = threshold_shifted[23:0];
    end
  end

  // The packet is the only configuration in the pipeline, so the copy made
  // here three stages after config_q is still its own at the output.
  logic        config_depth_clk;
  logic        config_depth_load;
  logic [39:0] config_depth_q;

  assign config_depth_load = advance && valid[6] && s6_config;

  vtu_clock_gate u_config_depth_gate (
    .clk       (clk),
    .enable    (config_depth_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_depth_clk)
  );

  always_ff @(posedge config_depth_clk) begin
    if (!rst_n) begin
      config_depth_q <= '0;
    end else begin
      config_depth_q <= {threshold_b2, step_b2};
    end
  end

  // ==========================================================================
  // Stage 7: refinement product in halves, as two rows each
  // ==========================================================================

  logic [2*WORD-1:0] refine_high [3];
  logic [2*WORD-1:0] refine_low  [3];

  for (genvar a = 0; a < 3; a++) begin : g_refine_rows
    assign refine_high[a] = narrow_rows(WORD'(s6_error[a]), 6'(s6_seed[a][9:5]));
    assign refine_low[a]  = narrow_rows(WORD'(s6_error[a]), 6'(s6_seed[a][4:0]));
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
  logic [30:0] s7_refine_rows [3][4];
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
      {s7_refine_rows[a][1], s7_refine_rows[a][0]} <= {31'(refine_high[a][2*WORD-1:WORD]), 31'(refine_high[a][WORD-1:0])};
      {s7_refine_rows[a][3], s7_refine_rows[a][2]} <= {31'(refine_low[a][2*WORD-1:WORD]), 31'(refine_low[a][WORD-1:0])};
    end
  end

  // ==========================================================================
  // Stage 8: refined reciprocal
  // ==========================================================================

  // The refined reciprocal stays below 2^25 for every live divisor, so tdelta
  // never reaches its saturation value and fits in 24 bits.
  logic [35:0] refine_sum [3];

  for (genvar a = 0; a < 3; a++) begin : g_recip
    assign refine_sum[a] = 36'(add_four(WORD'({s7_refine_rows[a][0], 5'b0}), WORD'({s7_refine_rows[a][1], 5'b0}),
                                        WORD'(s7_refine_rows[a][2]), WORD'(s7_refine_rows[a][3])));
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
  logic [24:0] s8_refined [3];
  logic [3:0]  s8_denorm [3];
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
    s8_origin_mag  <= s7_origin_mag;
    for (int a = 0; a < 3; a++) begin
      s8_refined[a]   <= refine_sum[a][33:9];
      s8_denorm[a]    <= 4'd13 - s7_norm_count[a];
      s8_box_cells[a] <= {1'b0, s7_size[6*a +: 6]} + 7'd1;
    end
    s8_origin_sign <= s7_origin_sign;
    s8_tau_min     <= s7_tau_min;
    s8_tau_max     <= s7_tau_max;
    s8_size        <= s7_size;
  end

  // ==========================================================================
  // Stage 9: reciprocal denormalised to tdelta
  // ==========================================================================

  logic [23:0] reciprocal [3];

  for (genvar a = 0; a < 3; a++) begin : g_denorm
    assign reciprocal[a] = s8_live[a] ? 24'(s8_refined[a] >> s8_denorm[a]) : '0;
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
  logic [6:0]  s9_box_cells [3];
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
    s9_delta       <= reciprocal;
    s9_box_cells   <= s8_box_cells;
    s9_origin_mag  <= s8_origin_mag;
    s9_origin_sign <= s8_origin_sign;
    s9_tau_min     <= s8_tau_min;
    s9_tau_max     <= s8_tau_max;
    s9_size        <= s8_size;
  end

  // ==========================================================================
  // Stage 10: origin slices and box length times tdelta
  // ==========================================================================

  // The origin product is taken in slices of tdelta bits [23:20], [19:15],
  // [14:10], [9:5] and [4:0], the box product in box length bits [6:4] and
  // [3:0].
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
  logic [28:0] s10_span_top  [3];
  logic [29:0] s10_span_part [3][4];
  logic [26:0] s10_box_high  [3];
  logic [27:0] s10_box_low   [3];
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
    s10_origin_mag  <= s9_origin_mag;
    s10_origin_sign <= s9_origin_sign;
    s10_tau_min     <= s9_tau_min;
    s10_tau_max     <= s9_tau_max;
    s10_size        <= s9_size;
    for (int a = 0; a < 3; a++) begin
      s10_span_top[a] <= 29'(narrow_product(WORD'(s9_origin_mag[a]), 6'(s9_delta[a][23:20])));
      for (int k = 0; k < 4; k++) begin
        s10_span_part[a][k] <= 30'(narrow_product(WORD'(s9_origin_mag[a]), 6'(s9_delta[a][5*k +: 5])));
      end
      s10_box_high[a] <= 27'(narrow_product(WORD'(s9_delta[a]), 6'(s9_box_cells[a][6:4])));
      s10_box_low[a]  <= 28'(narrow_product(WORD'(s9_delta[a]), 6'(s9_box_cells[a][3:0])));
    end
  end

  // ==========================================================================
  // Stage 11: origin and box length products
  // ==========================================================================

  logic [WORD-1:0] span_row   [3][5];
  logic [WORD-1:0] span_sum_a [3];
  logic [WORD-1:0] span_car_a [3];
  logic [48:0]     span_sum   [3];
  logic [30:0]     box_sum    [3];

  for (genvar a = 0; a < 3; a++) begin : g_span
    assign span_row[a][0] = WORD'({s10_span_top[a], 20'b0});
    for (genvar k = 0; k < 4; k++) begin : g_part
      assign span_row[a][k+1] = WORD'(s10_span_part[a][k]) << (5 * k);
    end
    assign span_sum_a[a] = row_sum(span_row[a][0], span_row[a][1], span_row[a][2]);
    assign span_car_a[a] = row_carry(span_row[a][0], span_row[a][1], span_row[a][2]);
    assign span_sum[a]   = 49'(add_three(row_sum(span_sum_a[a], span_car_a[a], span_row[a][3]),
                                         row_carry(span_sum_a[a], span_car_a[a], span_row[a][3]),
                                         span_row[a][4]));
    assign box_sum[a]    = 31'(fast_add(WORD'({s10_box_high[a], 4'b0}), WORD'(s10_box_low[a]), 1'b0));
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
  logic [48:0] s11_span [3];
  logic [2:0]  s11_span_up;
  logic [30:0] s11_box [3];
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
    s11_span        <= span_sum;
    s11_span_up     <= s10_origin_sign ^ s10_neg;
    s11_box         <= box_sum;
    s11_origin_mag  <= s10_origin_mag;
    s11_origin_sign <= s10_origin_sign;
    s11_tau_min     <= s10_tau_min;
    s11_tau_max     <= s10_tau_max;
    s11_size        <= s10_size;
  end

  // ==========================================================================
  // Stage 12: signed origin and box length terms
  // ==========================================================================

  // v = +-|O| * tdelta, and the box term takes the sign of the direction
  logic [51:0] span_term [3];
  logic [31:0] box_term  [3];

  for (genvar a = 0; a < 3; a++) begin : g_term
    assign span_term[a] = 52'(negate_if(!s11_span_up[a], WORD'(s11_span[a])));
    assign box_term[a]  = 32'(negate_if(s11_neg[a], WORD'(s11_box[a])));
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
  logic [51:0] s12_span [3];
  logic [31:0] s12_box [3];
  logic [24:0] s12_origin_mag [3];
  logic [2:0]  s12_origin_sign;
  logic [TAU_W-1:0]     s12_tau_min;
  logic [TAU_W-1:0]     s12_tau_max;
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
    s12_span        <= span_term;
    s12_box         <= box_term;
    s12_origin_mag  <= s11_origin_mag;
    s12_origin_sign <= s11_origin_sign;
    s12_tau_min     <= s11_tau_min;
    s12_tau_max     <= s11_tau_max;
    s12_size        <= s11_size;
  end

  // ==========================================================================
  // Stage 13: slab entry and exit times
  // ==========================================================================

  // floor(v / 4096) is the arithmetic shift of the origin term. The other
  // plane adds +-L * tdelta * 4096, a whole multiple of 4096, so one more row
  // gives it exactly. Neither time can reach the 40-bit saturation value.
  logic [51:0] second_sum [3];
  logic [39:0] slab_near  [3];
  logic [39:0] slab_far   [3];

  for (genvar a = 0; a < 3; a++) begin : g_slab
    assign second_sum[a] = 52'(fast_add(WORD'(s12_span[a]), WORD'({{5{s12_box[a][31]}}, s12_box[a], 15'b0}), 1'b0));
    assign slab_near[a]  = s12_neg[a] ? second_sum[a][51:12] : s12_span[a][51:12];
    assign slab_far[a]   = s12_neg[a] ? s12_span[a][51:12] : second_sum[a][51:12];
  end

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
  logic [39:0] s13_near [3];
  logic [39:0] s13_far  [3];
  logic [24:0] s13_origin_mag [3];
  logic [2:0]  s13_origin_sign;
  logic [TAU_W-1:0]     s13_tau_min;
  logic [TAU_W-1:0]     s13_tau_max;
  logic [3*BRICK_W-1:0] s13_size;

  always_ff @(posedge stage_clk[13]) begin
    s13_config      <= s12_config;
    s13_nan         <= s12_nan;
    s13_empty       <= s12_empty;
    s13_id          <= s12_id;
    s13_emax        <= s12_emax;
    s13_dir         <= s12_dir;
    s13_neg         <= s12_neg;
    s13_live        <= s12_live;
    s13_major       <= s12_major;
    s13_delta       <= s12_delta;
    s13_near        <= slab_near;
    s13_far         <= slab_far;
    s13_origin_mag  <= s12_origin_mag;
    s13_origin_sign <= s12_origin_sign;
    s13_tau_min     <= s12_tau_min;
    s13_tau_max     <= s12_tau_max;
    s13_size        <= s12_size;
  end

  // ==========================================================================
  // Stage 14: candidate compares in halves
  // ==========================================================================

  // Candidates are the interval bound and the three slab times. Pair p holds
  // candidates k > j, with p = k * (k - 1) / 2 + j, and each signed compare
  // is split at bit 20 into a signed upper half and an unsigned lower half.
  logic [39:0] enter_value [4];
  logic [39:0] exit_value  [4];
  logic [5:0]  enter_high_greater;
  logic [5:0]  enter_high_equal;
  logic [5:0]  enter_low_greater;
  logic [5:0]  exit_high_less;
  logic [5:0]  exit_high_equal;
  logic [5:0]  exit_low_less;

  assign enter_value[0] = s13_tau_min;
  assign exit_value[0]  = s13_tau_max;

  for (genvar a = 0; a < 3; a++) begin : g_candidate
    assign enter_value[a+1] = s13_near[a];
    assign exit_value[a+1]  = s13_far[a];
  end

  for (genvar k = 1; k < 4; k++) begin : g_pair_k
    for (genvar j = 0; j < k; j++) begin : g_pair_j
      localparam int P = k * (k - 1) / 2 + j;

      assign enter_high_greater[P] = !at_least(WORD'(enter_value[j][39:20] ^ 20'h80000), WORD'(enter_value[k][39:20] ^ 20'h80000), 20);
      assign enter_high_equal[P]   = enter_value[k][39:20] == enter_value[j][39:20];
      assign enter_low_greater[P]  = !at_least(WORD'(enter_value[j][19:0]), WORD'(enter_value[k][19:0]), 20);
      assign exit_high_less[P]     = !at_least(WORD'(exit_value[k][39:20] ^ 20'h80000), WORD'(exit_value[j][39:20] ^ 20'h80000), 20);
      assign exit_high_equal[P]    = exit_value[k][39:20] == exit_value[j][39:20];
      assign exit_low_less[P]      = !at_least(WORD'(exit_value[k][19:0]), WORD'(exit_value[j][19:0]), 20);
    end
  end

  logic        s14_config;
  logic        s14_nan;
  logic        s14_empty;
  logic [31:0] s14_id;
  logic [7:0]  s14_emax;
  logic [16:0] s14_dir [3];
  logic [2:0]  s14_neg;
  logic [2:0]  s14_live;
  logic [1:0]  s14_major;
  logic [23:0] s14_delta [3];
  logic [39:0] s14_enter_value [4];
  logic [39:0] s14_exit_value  [4];
  logic [5:0]  s14_enter_high_greater;
  logic [5:0]  s14_enter_high_equal;
  logic [5:0]  s14_enter_low_greater;
  logic [5:0]  s14_exit_high_less;
  logic [5:0]  s14_exit_high_equal;
  logic [5:0]  s14_exit_low_less;
  logic [24:0] s14_origin_mag [3];
  logic [2:0]  s14_origin_sign;
  logic [3*BRICK_W-1:0] s14_size;

  always_ff @(posedge stage_clk[14]) begin
    s14_config             <= s13_config;
    s14_nan                <= s13_nan;
    s14_empty              <= s13_empty;
    s14_id                 <= s13_id;
    s14_emax               <= s13_emax;
    s14_dir                <= s13_dir;
    s14_neg                <= s13_neg;
    s14_live               <= s13_live;
    s14_major              <= s13_major;
    s14_delta              <= s13_delta;
    s14_enter_value        <= enter_value;
    s14_exit_value         <= exit_value;
    s14_enter_high_greater <= enter_high_greater;
    s14_enter_high_equal   <= enter_high_equal;
    s14_enter_low_greater  <= enter_low_greater;
    s14_exit_high_less     <= exit_high_less;
    s14_exit_high_equal    <= exit_high_equal;
    s14_exit_low_less      <= exit_low_less;
    s14_origin_mag         <= s13_origin_mag;
    s14_origin_sign        <= s13_origin_sign;
    s14_size               <= s13_size;
  end

  // ==========================================================================
  // Stage 15: clipped interval
  // ==========================================================================

  // A dead axis takes no part. Ties go to the lowest candidate.
  logic [3:0]  candidate;
  logic [5:0]  enter_greater;
  logic [5:0]  exit_less;
  logic [3:0]  enter_pick;
  logic [3:0]  exit_pick;
  logic [39:0] tau_enter;
  logic [39:0] tau_exit;

  assign candidate     = {s14_live, 1'b1};
  assign enter_greater = s14_enter_high_greater | (s14_enter_high_equal & s14_enter_low_greater);
  assign exit_less     = s14_exit_high_less | (s14_exit_high_equal & s14_exit_low_less);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      enter_pick[k] = candidate[k];
      exit_pick[k]  = candidate[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          enter_pick[k] = enter_pick[k] && (!candidate[j] || enter_greater[k*(k-1)/2+j]);
          exit_pick[k]  = exit_pick[k]  && (!candidate[j] || exit_less[k*(k-1)/2+j]);
        end else if (j > k) begin
          enter_pick[k] = enter_pick[k] && (!candidate[j] || !enter_greater[j*(j-1)/2+k]);
          exit_pick[k]  = exit_pick[k]  && (!candidate[j] || !exit_less[j*(j-1)/2+k]);
        end
      end
    end
    tau_enter = '0;
    tau_exit  = '0;
    for (int k = 0; k < 4; k++) begin
      tau_enter = tau_enter | ({40{enter_pick[k]}} & s14_enter_value[k]);
      tau_exit  = tau_exit  | ({40{exit_pick[k]}}  & s14_exit_value[k]);
    end
  end

  logic        s15_config;
  logic        s15_nan;
  logic        s15_empty;
  logic [31:0] s15_id;
  logic [7:0]  s15_emax;
  logic [16:0] s15_dir [3];
  logic [2:0]  s15_neg;
  logic [2:0]  s15_live;
  logic [1:0]  s15_major;
  logic [23:0] s15_delta [3];
  logic [39:0] s15_tau_enter;
  logic [39:0] s15_tau_exit;
  logic [24:0] s15_origin_mag [3];
  logic [2:0]  s15_origin_sign;
  logic [3*BRICK_W-1:0] s15_size;

  always_ff @(posedge stage_clk[15]) begin
    s15_config      <= s14_config;
    s15_nan         <= s14_nan;
    s15_empty       <= s14_empty;
    s15_id          <= s14_id;
    s15_emax        <= s14_emax;
    s15_dir         <= s14_dir;
    s15_neg         <= s14_neg;
    s15_live        <= s14_live;
    s15_major       <= s14_major;
    s15_delta       <= s14_delta;
    s15_tau_enter   <= tau_enter;
    s15_tau_exit    <= tau_exit;
    s15_origin_mag  <= s14_origin_mag;
    s15_origin_sign <= s14_origin_sign;
    s15_size        <= s14_size;
  end

  // ==========================================================================
  // Stage 16: empty interval test in halves, interval length, entry magnitude
  // ==========================================================================

  // A ray that is not empty enters and leaves inside the major axis slab,
  // which bounds tau_enter to 26 bits of magnitude and t_exit to 27 bits.
  // The test tau_enter >= tau_exit is split at bit 20 and joined in stage 17.
  logic [39:0] interval_length;
  logic [39:0] enter_negated;

  assign interval_length = 40'(subtract(WORD'(s15_tau_exit), WORD'(s15_tau_enter)));
  assign enter_negated   = 40'(negate_if(1'b1, WORD'(s15_tau_enter)));

  logic        s16_config;
  logic        s16_nan;
  logic        s16_empty;
  logic        s16_empty_high;
  logic        s16_empty_equal;
  logic        s16_empty_low;
  logic [31:0] s16_id;
  logic [7:0]  s16_emax;
  logic [16:0] s16_dir [3];
  logic [2:0]  s16_neg;
  logic [2:0]  s16_live;
  logic [1:0]  s16_major;
  logic [23:0] s16_delta [3];
  logic [39:0] s16_tau_enter;
  logic [31:0] s16_t_exit;
  logic        s16_enter_sign;
  logic [25:0] s16_enter_mag;
  logic [24:0] s16_origin_mag [3];
  logic [2:0]  s16_origin_sign;
  logic [3*BRICK_W-1:0] s16_size;

  always_ff @(posedge stage_clk[16]) begin
    s16_config      <= s15_config;
    s16_nan         <= s15_nan;
    s16_empty       <= s15_empty;
    s16_empty_high  <= !at_least(WORD'(s15_tau_exit[39:20] ^ 20'h80000), WORD'(s15_tau_enter[39:20] ^ 20'h80000), 20);
    s16_empty_equal <= s15_tau_enter[39:20] == s15_tau_exit[39:20];
    s16_empty_low   <= at_least(WORD'(s15_tau_enter[19:0]), WORD'(s15_tau_exit[19:0]), 20);
    s16_id          <= s15_id;
    s16_emax        <= s15_emax;
    for (int a = 0; a < 3; a++) begin
      s16_dir[a] <= s15_live[a] ? s15_dir[a] : '0;
    end
    s16_neg         <= s15_neg;
    s16_live        <= s15_live;
    s16_major       <= s15_major;
    s16_delta       <= s15_delta;
    s16_tau_enter   <= s15_tau_enter;
    s16_t_exit      <= interval_length[31:0];
    s16_enter_sign  <= s15_tau_enter[39];
    s16_enter_mag   <= s15_tau_enter[39] ? enter_negated[25:0] : s15_tau_enter[25:0];
    s16_origin_mag  <= s15_origin_mag;
    s16_origin_sign <= s15_origin_sign;
    s16_size        <= s15_size;
  end

  // ==========================================================================
  // Stage 17: entry time times scaled direction, two rows per slice
  // ==========================================================================

  // The direction is taken in slices of bits [16:12], [11:8], [7:4] and [3:0].
  logic [2*WORD-1:0] top_rows  [3];
  logic [2*WORD-1:0] part_rows [3][3];

  for (genvar a = 0; a < 3; a++) begin : g_travel_rows
    assign top_rows[a] = narrow_rows(WORD'(s16_enter_mag), 6'(s16_dir[a][16:12]));
    for (genvar k = 0; k < 3; k++) begin : g_part
      assign part_rows[a][k] = narrow_rows(WORD'(s16_enter_mag), 6'(s16_dir[a][4*k +: 4]));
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
  logic        s17_enter_sign;
  logic [30:0] s17_travel_top  [3][2];
  logic [29:0] s17_travel_part [3][3][2];
  logic [24:0] s17_origin_mag [3];
  logic [2:0]  s17_origin_sign;
  logic [3*BRICK_W-1:0] s17_size;

  always_ff @(posedge stage_clk[17]) begin
    s17_config      <= s16_config;
    s17_nan         <= s16_nan;
    s17_empty       <= s16_empty || s16_empty_high || (s16_empty_equal && s16_empty_low);
    s17_id          <= s16_id;
    s17_emax        <= s16_emax;
    s17_neg         <= s16_neg;
    s17_live        <= s16_live;
    s17_major       <= s16_major;
    s17_delta       <= s16_delta;
    s17_tau_enter   <= s16_tau_enter;
    s17_t_exit      <= s16_t_exit;
    s17_enter_sign  <= s16_enter_sign;
    s17_origin_mag  <= s16_origin_mag;
    s17_origin_sign <= s16_origin_sign;
    s17_size        <= s16_size;
    for (int a = 0; a < 3; a++) begin
      {s17_travel_top[a][1], s17_travel_top[a][0]} <= {31'(top_rows[a][2*WORD-1:WORD]), 31'(top_rows[a][WORD-1:0])};
      for (int k = 0; k < 3; k++) begin
        {s17_travel_part[a][k][1], s17_travel_part[a][k][0]} <= {30'(part_rows[a][k][2*WORD-1:WORD]),
                                                                 30'(part_rows[a][k][WORD-1:0])};
      end
    end
  end

  // ==========================================================================
  // Stage 18: travel in two halves, signed origin
  // ==========================================================================

  // The direction of a dead axis is cleared in stage 16, so its travel is
  // zero.
  logic [34:0] travel_high [3];
  logic [34:0] travel_low  [3];
  logic [2:0]  travel_down;
  logic [25:0] origin_term [3];

  for (genvar a = 0; a < 3; a++) begin : g_travel
    assign travel_high[a] = 35'(add_four(WORD'({s17_travel_top[a][0], 4'b0}), WORD'({s17_travel_top[a][1], 4'b0}),
                                         WORD'(s17_travel_part[a][2][0]), WORD'(s17_travel_part[a][2][1])));
    assign travel_low[a]  = 35'(add_four(WORD'({s17_travel_part[a][1][0], 4'b0}), WORD'({s17_travel_part[a][1][1], 4'b0}),
                                         WORD'(s17_travel_part[a][0][0]), WORD'(s17_travel_part[a][0][1])));
    assign travel_down[a] = s17_live[a] && (s17_enter_sign ^ s17_neg[a]);
    assign origin_term[a] = 26'(negate_if(s17_origin_sign[a], WORD'(s17_origin_mag[a])));
  end

  logic        s18_config;
  logic        s18_nan;
  logic        s18_empty;
  logic [31:0] s18_id;
  logic [7:0]  s18_emax;
  logic [2:0]  s18_neg;
  logic [2:0]  s18_live;
  logic [1:0]  s18_major;
  logic [23:0] s18_delta [3];
  logic [39:0] s18_tau_enter;
  logic [31:0] s18_t_exit;
  logic [34:0] s18_travel_high [3];
  logic [34:0] s18_travel_low  [3];
  logic [2:0]  s18_travel_down;
  logic [25:0] s18_origin [3];
  logic [3*BRICK_W-1:0] s18_size;

  always_ff @(posedge stage_clk[18]) begin
    s18_config      <= s17_config;
    s18_nan         <= s17_nan;
    s18_empty       <= s17_empty;
    s18_id          <= s17_id;
    s18_emax        <= s17_emax;
    s18_neg         <= s17_neg;
    s18_live        <= s17_live;
    s18_major       <= s17_major;
    s18_delta       <= s17_delta;
    s18_tau_enter   <= s17_tau_enter;
    s18_t_exit      <= s17_t_exit;
    s18_travel_high <= travel_high;
    s18_travel_low  <= travel_low;
    s18_travel_down <= travel_down;
    s18_origin      <= origin_term;
    s18_size        <= s17_size;
  end

  // ==========================================================================
  // Stage 19: entry position
  // ==========================================================================

  // P = O + floor(+-travel / 2^16) = (O * 2^16 +- travel) >>> 16. A negative
  // travel adds both halves inverted, and the two that complete the negations
  // sit at bit 1 of the origin row, whose low 16 bits are otherwise zero.
  logic [45:0] origin_row   [3];
  logic [45:0] high_row     [3];
  logic [45:0] low_row      [3];
  logic [45:0] position_sum [3];

  for (genvar a = 0; a < 3; a++) begin : g_position
    assign origin_row[a]   = {{4{s18_origin[a][25]}}, s18_origin[a], 14'b0, s18_travel_down[a], 1'b0};
    assign high_row[a]     = {3'b0, s18_travel_high[a], 8'b0} ^ {46{s18_travel_down[a]}};
    assign low_row[a]      = {11'b0, s18_travel_low[a]} ^ {46{s18_travel_down[a]}};
    assign position_sum[a] = 46'(add_three(WORD'(origin_row[a]), WORD'(high_row[a]), WORD'(low_row[a])));
  end

  logic        s19_config;
  logic        s19_nan;
  logic        s19_empty;
  logic [31:0] s19_id;
  logic [7:0]  s19_emax;
  logic [2:0]  s19_neg;
  logic [2:0]  s19_live;
  logic [1:0]  s19_major;
  logic [23:0] s19_delta [3];
  logic [39:0] s19_tau_enter;
  logic [31:0] s19_t_exit;
  logic [29:0] s19_position [3];
  logic [3*BRICK_W-1:0] s19_size;

  always_ff @(posedge stage_clk[19]) begin
    s19_config    <= s18_config;
    s19_nan       <= s18_nan;
    s19_empty     <= s18_empty;
    s19_id        <= s18_id;
    s19_emax      <= s18_emax;
    s19_neg       <= s18_neg;
    s19_live      <= s18_live;
    s19_major     <= s18_major;
    s19_delta     <= s18_delta;
    s19_tau_enter <= s18_tau_enter;
    s19_t_exit    <= s18_t_exit;
    s19_size      <= s18_size;
    for (int a = 0; a < 3; a++) begin
      s19_position[a] <= position_sum[a][45:16];
    end
  end

  // ==========================================================================
  // Stage 20: entry cell, fraction to the next plane
  // ==========================================================================

  // A live axis moving down takes the cell below a point that lies exactly on
  // a plane, so its cell comes from the position minus one. The fraction then
  // depends only on where the position's own cell lies against the clamped
  // cell: below it, equal to it (the low 12 bits count) or above it.
  //
  // The two are equal when the position's cell lies inside the box and takes
  // no borrow, or is cell 0. The fraction is found from that directly, not
  // from the clamped cell, so that it is ready alongside the products.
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
  logic [4*WORD-1:0] fraction_rows [3];

  for (genvar a = 0; a < 3; a++) begin : g_cell
    assign last_cell[a]     = {s19_size[6*a +: 6], 3'b111};
    assign position_high[a] = s19_position[a][29:12];
    assign position_low[a]  = s19_position[a][11:0];
    assign borrow[a]        = s19_live[a] && s19_neg[a] && (position_low[a] == '0);
    assign cell_raw[a]      = 18'(fast_add(WORD'(position_high[a]), WORD'({18{borrow[a]}}), 1'b0));
    assign low_clamp[a]     = cell_raw[a][17];
    assign high_clamp[a]    = !cell_raw[a][17] && !at_least(WORD'(last_cell[a]), WORD'(cell_raw[a]), 18);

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
    assign in_box[a] = !below[a] && at_least(WORD'(last_cell[a]), WORD'(position_high[a]), 18);
    assign level[a]  = in_box[a] && (!borrow[a] || position_high[a] == '0);

    // fraction = whole * 4096 + part * (+-position_low), the minus sign
    // going with whole, which gives 0, 4096, low or 4096 - low
    always_comb begin
      if (s19_neg[a]) begin
        fraction_whole[a] = !below[a] && !level[a];
        fraction_part[a]  = !below[a] && level[a];
      end else begin
        fraction_whole[a] = below[a] || level[a];
        fraction_part[a]  = !below[a] && level[a];
      end
    end

    // tdelta times position_low, as four rows
    assign fraction_rows[a] = twelve_rows(WORD'(s19_delta[a]), position_low[a]);
  end

  logic        s20_config;
  logic        s20_nan;
  logic        s20_empty;
  logic [31:0] s20_id;
  logic [7:0]  s20_emax;
  logic [2:0]  s20_neg;
  logic [2:0]  s20_live;
  logic [1:0]  s20_major;
  logic [23:0] s20_delta [3];
  logic [39:0] s20_tau_enter;
  logic [31:0] s20_t_exit;
  logic [8:0]  s20_cell [3];
  logic [2:0]  s20_whole;
  logic [2:0]  s20_part;
  logic [35:0] s20_rows [3][4];

  always_ff @(posedge stage_clk[20]) begin
    s20_config    <= s19_config;
    s20_nan       <= s19_nan;
    s20_empty     <= s19_empty;
    s20_id        <= s19_id;
    s20_emax      <= s19_emax;
    s20_neg       <= s19_neg;
    s20_live      <= s19_live;
    s20_major     <= s19_major;
    s20_delta     <= s19_delta;
    s20_tau_enter <= s19_tau_enter;
    s20_t_exit    <= s19_t_exit;
    s20_cell      <= entry_cell;
    s20_whole     <= fraction_whole;
    s20_part      <= fraction_part;
    for (int a = 0; a < 3; a++) begin
      for (int r = 0; r < 4; r++) begin
        s20_rows[a][r] <= 36'(fraction_rows[a][WORD*r +: WORD]);
      end
    end
  end

  // ==========================================================================
  // Stage 21: tdelta times position_low
  // ==========================================================================

  logic [35:0] low_product [3];

  for (genvar a = 0; a < 3; a++) begin : g_product
    assign low_product[a] = 36'(add_four(WORD'(s20_rows[a][0]), WORD'(s20_rows[a][1]),
                                         WORD'(s20_rows[a][2]), WORD'(s20_rows[a][3])));
  end

  logic        s21_config;
  logic        s21_nan;
  logic        s21_empty;
  logic [31:0] s21_id;
  logic [7:0]  s21_emax;
  logic [2:0]  s21_neg;
  logic [2:0]  s21_live;
  logic [1:0]  s21_major;
  logic [23:0] s21_delta [3];
  logic [39:0] s21_tau_enter;
  logic [31:0] s21_t_exit;
  logic [8:0]  s21_cell [3];
  logic [2:0]  s21_whole;
  logic [2:0]  s21_part;
  logic [2:0]  s21_minus;
  logic [35:0] s21_product [3];

  always_ff @(posedge stage_clk[21]) begin
    s21_config    <= s20_config;
    s21_nan       <= s20_nan;
    s21_empty     <= s20_empty;
    s21_id        <= s20_id;
    s21_emax      <= s20_emax;
    s21_neg       <= s20_neg;
    s21_live      <= s20_live;
    s21_major     <= s20_major;
    s21_delta     <= s20_delta;
    s21_tau_enter <= s20_tau_enter;
    s21_t_exit    <= s20_t_exit;
    s21_cell      <= s20_cell;
    s21_whole     <= s20_whole;
    s21_part      <= s20_part;
    s21_minus     <= s20_whole & s20_part;
    s21_product   <= low_product;
  end

  // ==========================================================================
  // Stage 22: first boundary times, context assembly
  // ==========================================================================

  // boundary = fraction * tdelta, from tdelta * 4096 and position_low * tdelta.
  // A subtracted product comes inverted, and the carry completes the negation.
  logic [36:0] whole_row [3];
  logic [36:0] part_row  [3];
  logic [36:0] boundary  [3];
  logic [31:0] tnext     [3];

  for (genvar a = 0; a < 3; a++) begin : g_tnext
    assign whole_row[a] = s21_whole[a] ? {1'b0, s21_delta[a], 12'b0} : '0;
    assign part_row[a]  = s21_part[a] ? ({1'b0, s21_product[a]} ^ {37{s21_minus[a]}}) : '0;
    assign boundary[a]  = 37'(fast_add(WORD'(whole_row[a]), WORD'(part_row[a]), s21_minus[a]));
    assign tnext[a]     = s21_live[a] ? {7'b0, boundary[a][36:12]} : TIME_NEVER;
  end

  logic [DISP_W-5:0] context_payload;

  assign context_payload = {
    1'b0,
    s21_major,
    s21_emax,
    s21_tau_enter,
    s21_t_exit,
    1'b0, s21_delta[2],
    1'b0, s21_delta[1],
    1'b0, s21_delta[0],
    tnext[2],
    tnext[1],
    tnext[0],
    s21_neg,
    s21_cell[2],
    s21_cell[1],
    s21_cell[0],
    s21_id
  };

  logic              out_nan;
  logic [DISP_W-5:0] out_payload;

  always_ff @(posedge stage_clk[22]) begin
    out_config  <= s21_config;
    out_retire  <= !s21_config && (s21_nan || s21_empty);
    out_nan     <= s21_nan;
    out_payload <= context_payload;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign disp_data  = out_config ? {1'b1, 3'd0, {(DISP_W-4-CONFIG_W){1'b0}}, config_q, config_depth_q}
                                 : {1'b0, 3'd0, out_payload};
  assign retire_nan = out_nan;
  assign retire_id  = out_payload[31:0];

endmodule
