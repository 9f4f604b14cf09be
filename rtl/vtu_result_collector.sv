// ============================================================================
// vtu_result_collector.sv: lane result merge and conversion to FP32
// ============================================================================

module vtu_result_collector
  import vtu_pkg::*;
#(
  parameter int RETIRE_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANES-1:0]             lane_res_valid,
  input  logic [LANES-1:0][RES_W-1:0]  lane_res_data,
  output logic [LANES-1:0]             lane_res_ready,

  input  logic                         retire_valid,
  input  logic                         retire_nan,
  input  logic [31:0]                  retire_id,
  output logic                         retire_credit,

  output logic                         out_valid,
  output logic [RESULT_W-1:0]          out_data,
  input  logic                         out_ready
);

  localparam int SOURCES = LANES + 1;

  // ==========================================================================
  // Sums and products written as gates
  // ==========================================================================

  // As in setup, synthesis would size these carry networks to its own
  // estimate, so they are written out as full adders and a Sklansky network.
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

  // wide times a five-bit factor, in three levels of full adders
  function automatic logic [WORD-1:0] narrow_product(input logic [WORD-1:0] wide,
                                                     input logic [4:0]      factor);
    logic [WORD-1:0] row [5];
    logic [WORD-1:0] sum_a;
    logic [WORD-1:0] carry_a;
    logic [WORD-1:0] sum_b;
    logic [WORD-1:0] carry_b;
    logic [WORD-1:0] sum_c;
    logic [WORD-1:0] carry_c;

    for (int k = 0; k < 5; k++) begin
      row[k] = factor[k] ? (wide << k) : '0;
    end
    sum_a   = row_sum(row[0], row[1], row[2]);
    carry_a = row_carry(row[0], row[1], row[2]);
    sum_b   = row_sum(sum_a, carry_a, row[3]);
    carry_b = row_carry(sum_a, carry_a, row[3]);
    sum_c   = row_sum(sum_b, carry_b, row[4]);
    carry_c = row_carry(sum_b, carry_b, row[4]);
    return fast_add(sum_c, carry_c, 1'b0);
  endfunction

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic       advance;
  logic [5:0] valid;
  logic [5:0] load_valid;
  logic [5:0] stage_clk;
  logic       select_valid;

  assign advance    = !valid[5] || out_ready;
  assign load_valid = {valid[4:0], select_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= load_valid;
    end
  end

  for (genvar n = 0; n < 6; n++) begin : g_stage_gate
    vtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance && load_valid[n]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[n])
    );
  end

  // ==========================================================================
  // Lane result queues
  // ==========================================================================

  logic [LANES-1:0]            queue_valid_next;
  logic [LANES-1:0][RES_W-1:0] queue_head;
  logic [SOURCES-1:0]          grant;
  logic [SOURCES-1:0]          pop;

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    vtu_lane_queue #(
      .WIDTH (RES_W),
      .DEPTH (RESULT_CREDITS)
    ) u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .push            (lane_res_valid[k]),
      .push_data       (lane_res_data[k]),
      .pop             (pop[k]),
      .head_valid_next (queue_valid_next[k]),
      .head_data       (queue_head[k]),
      .credit          (lane_res_ready[k])
    );
  end

  // ==========================================================================
  // Setup retire queue
  // ==========================================================================

  // Setup sends a retire only against a credit, and each pop returns one.
  // As in the lane queues, the entry is written from setup's register and
  // counted a cycle later.
  logic [32:0] retire_entry [RETIRE_DEPTH];
  logic [1:0]  retire_write;
  logic [1:0]  retire_read;
  logic [2:0]  retire_fill;
  logic [2:0]  retire_fill_next;
  logic        retire_push_q;
  logic        retire_credit_q;

  assign retire_fill_next = retire_fill + 3'(retire_push_q) - 3'(pop[LANES]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_write    <= '0;
      retire_read     <= '0;
      retire_fill     <= '0;
      retire_push_q   <= 1'b0;
      retire_credit_q <= 1'b0;
    end else begin
      if (retire_valid) begin
        retire_write <= retire_write + 2'd1;
      end
      if (pop[LANES]) begin
        retire_read <= retire_read + 2'd1;
      end
      retire_fill     <= retire_fill_next;
      retire_push_q   <= retire_valid;
      retire_credit_q <= pop[LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      retire_entry[retire_write] <= {retire_nan, retire_id};
    end
  end

  assign retire_credit = retire_credit_q;

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  retire_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking)
                                     !(retire_push_q && !pop[LANES] && retire_fill == 3'(RETIRE_DEPTH)))
    else $error("retire queue pushed beyond its credits");

  // ==========================================================================
  // Stage 0: round-robin selection over the lanes and the setup
  // ==========================================================================

  assign select_valid = (grant != '0);
  assign pop          = advance ? grant : '0;

  vtu_round_robin #(
    .N (SOURCES)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request_next ({retire_fill_next != '0, queue_valid_next}),
    .accept       (advance),
    .grant        (grant)
  );

  // The record is first taken from the column of the granted lane (lanes c
  // and c + 4), so that the wires across the queues have a cycle of their
  // own, and joined in stage 1.
  logic [RES_W-1:0] column_q [LANES/2];
  logic             column_retire_q;
  logic [32:0]      column_retire_entry_q;

  always_ff @(posedge stage_clk[0]) begin
    for (int c = 0; c < LANES / 2; c++) begin
      column_q[c] <= ({RES_W{grant[c]}} & queue_head[c]) | ({RES_W{grant[c+4]}} & queue_head[c+4]);
    end
    column_retire_q       <= grant[LANES];
    column_retire_entry_q <= retire_entry[retire_read];
  end

  // ==========================================================================
  // Stage 1: record of the granted source
  // ==========================================================================

  logic [RES_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int c = 0; c < LANES / 2; c++) begin
      selected = selected | column_q[c];
    end
  end

  logic             s1_retire;
  logic             s1_nan;
  logic [RES_W-1:0] s1_record;

  always_ff @(posedge stage_clk[1]) begin
    s1_retire <= column_retire_q;
    s1_nan    <= column_retire_entry_q[32];
    s1_record <= column_retire_q ? {{(RES_W-32){1'b0}}, column_retire_entry_q[31:0]} : selected;
  end

  logic [31:0]        s1_id;
  logic [DEPTH_W-1:0] s1_depth;
  logic               s1_hit;
  logic [TAU_W-1:0]   s1_time [2];
  logic [7:0]         s1_scale;

  assign s1_id      = s1_record[31:0];
  assign s1_depth   = s1_record[55:32];
  assign s1_hit     = s1_record[56];
  assign s1_time[0] = s1_record[96:57];
  assign s1_time[1] = s1_record[136:97];
  assign s1_scale   = s1_record[144:137];

  // ==========================================================================
  // Stage 2: table lookup, time magnitudes
  // ==========================================================================

  // Entry i is round(2^23 * (2^(1 - i/64) - 1)), and the step is the drop from
  // entry i to entry i + 1 (entry 64 is zero).
  logic [5:0]  table_index;
  logic [23:0] exp2_base;
  logic [17:0] exp2_step;

  assign table_index = s1_depth[15:10];

  always_comb begin
    case (table_index)
      6'd0 : exp2_base = 24'd8388608;
      6'd1 : exp2_base = 24'd8207884;
      6'd2 : exp2_base = 24'd8029107;
      6'd3 : exp2_base = 24'd7852255;
      6'd4 : exp2_base = 24'd7677309;
      6'd5 : exp2_base = 24'd7504247;
      6'd6 : exp2_base = 24'd7333050;
      6'd7 : exp2_base = 24'd7163696;
      6'd8 : exp2_base = 24'd6996167;
      6'd9 : exp2_base = 24'd6830442;
      6'd10: exp2_base = 24'd6666503;
      6'd11: exp2_base = 24'd6504329;
      6'd12: exp2_base = 24'd6343903;
      6'd13: exp2_base = 24'd6185205;
      6'd14: exp2_base = 24'd6028216;
      6'd15: exp2_base = 24'd5872918;
      6'd16: exp2_base = 24'd5719293;
      6'd17: exp2_base = 24'd5567323;
      6'd18: exp2_base = 24'd5416990;
      6'd19: exp2_base = 24'd5268276;
      6'd20: exp2_base = 24'd5121164;
      6'd21: exp2_base = 24'd4975637;
      6'd22: exp2_base = 24'd4831678;
      6'd23: exp2_base = 24'd4689269;
      6'd24: exp2_base = 24'd4548394;
      6'd25: exp2_base = 24'd4409037;
      6'd26: exp2_base = 24'd4271181;
      6'd27: exp2_base = 24'd4134810;
      6'd28: exp2_base = 24'd3999908;
      6'd29: exp2_base = 24'd3866459;
      6'd30: exp2_base = 24'd3734447;
      6'd31: exp2_base = 24'd3603858;
      6'd32: exp2_base = 24'd3474675;
      6'd33: exp2_base = 24'd3346884;
      6'd34: exp2_base = 24'd3220470;
      6'd35: exp2_base = 24'd3095417;
      6'd36: exp2_base = 24'd2971711;
      6'd37: exp2_base = 24'd2849338;
      6'd38: exp2_base = 24'd2728283;
      6'd39: exp2_base = 24'd2608532;
      6'd40: exp2_base = 24'd2490071;
      6'd41: exp2_base = 24'd2372886;
      6'd42: exp2_base = 24'd2256963;
      6'd43: exp2_base = 24'd2142289;
      6'd44: exp2_base = 24'd2028850;
      6'd45: exp2_base = 24'd1916634;
      6'd46: exp2_base = 24'd1805626;
      6'd47: exp2_base = 24'd1695814;
      6'd48: exp2_base = 24'd1587184;
      6'd49: exp2_base = 24'd1479725;
      6'd50: exp2_base = 24'd1373424;
      6'd51: exp2_base = 24'd1268267;
      6'd52: exp2_base = 24'd1164243;
      6'd53: exp2_base = 24'd1061340;
      6'd54: exp2_base = 24'd959546;
      6'd55: exp2_base = 24'd858847;
      6'd56: exp2_base = 24'd759234;
      6'd57: exp2_base = 24'd660693;
      6'd58: exp2_base = 24'd563215;
      6'd59: exp2_base = 24'd466786;
      6'd60: exp2_base = 24'd371395;
      6'd61: exp2_base = 24'd277033;
      6'd62: exp2_base = 24'd183687;
      6'd63: exp2_base = 24'd91346;
      default: exp2_base = '0;
    endcase
  end

  always_comb begin
    case (table_index)
      6'd0 : exp2_step = 18'd180724;
      6'd1 : exp2_step = 18'd178777;
      6'd2 : exp2_step = 18'd176852;
      6'd3 : exp2_step = 18'd174946;
      6'd4 : exp2_step = 18'd173062;
      6'd5 : exp2_step = 18'd171197;
      6'd6 : exp2_step = 18'd169354;
      6'd7 : exp2_step = 18'd167529;
      6'd8 : exp2_step = 18'd165725;
      6'd9 : exp2_step = 18'd163939;
      6'd10: exp2_step = 18'd162174;
      6'd11: exp2_step = 18'd160426;
      6'd12: exp2_step = 18'd158698;
      6'd13: exp2_step = 18'd156989;
      6'd14: exp2_step = 18'd155298;
      6'd15: exp2_step = 18'd153625;
      6'd16: exp2_step = 18'd151970;
      6'd17: exp2_step = 18'd150333;
      6'd18: exp2_step = 18'd148714;
      6'd19: exp2_step = 18'd147112;
      6'd20: exp2_step = 18'd145527;
      6'd21: exp2_step = 18'd143959;
      6'd22: exp2_step = 18'd142409;
      6'd23: exp2_step = 18'd140875;
      6'd24: exp2_step = 18'd139357;
      6'd25: exp2_step = 18'd137856;
      6'd26: exp2_step = 18'd136371;
      6'd27: exp2_step = 18'd134902;
      6'd28: exp2_step = 18'd133449;
      6'd29: exp2_step = 18'd132012;
      6'd30: exp2_step = 18'd130589;
      6'd31: exp2_step = 18'd129183;
      6'd32: exp2_step = 18'd127791;
      6'd33: exp2_step = 18'd126414;
      6'd34: exp2_step = 18'd125053;
      6'd35: exp2_step = 18'd123706;
      6'd36: exp2_step = 18'd122373;
      6'd37: exp2_step = 18'd121055;
      6'd38: exp2_step = 18'd119751;
      6'd39: exp2_step = 18'd118461;
      6'd40: exp2_step = 18'd117185;
      6'd41: exp2_step = 18'd115923;
      6'd42: exp2_step = 18'd114674;
      6'd43: exp2_step = 18'd113439;
      6'd44: exp2_step = 18'd112216;
      6'd45: exp2_step = 18'd111008;
      6'd46: exp2_step = 18'd109812;
      6'd47: exp2_step = 18'd108630;
      6'd48: exp2_step = 18'd107459;
      6'd49: exp2_step = 18'd106301;
      6'd50: exp2_step = 18'd105157;
      6'd51: exp2_step = 18'd104024;
      6'd52: exp2_step = 18'd102903;
      6'd53: exp2_step = 18'd101794;
      6'd54: exp2_step = 18'd100699;
      6'd55: exp2_step = 18'd99613;
      6'd56: exp2_step = 18'd98541;
      6'd57: exp2_step = 18'd97478;
      6'd58: exp2_step = 18'd96429;
      6'd59: exp2_step = 18'd95391;
      6'd60: exp2_step = 18'd94362;
      6'd61: exp2_step = 18'd93346;
      6'd62: exp2_step = 18'd92341;
      6'd63: exp2_step = 18'd91346;
      default: exp2_step = '0;
    endcase
  end

  logic [TAU_W-1:0] time_negated [2];

  for (genvar t = 0; t < 2; t++) begin : g_negate
    assign time_negated[t] = TAU_W'(fast_add(~WORD'(s1_time[t]), '0, 1'b1));
  end

  logic              s2_retire;
  logic              s2_nan;
  logic [31:0]       s2_id;
  logic [7:0]        s2_whole;
  logic              s2_fraction_zero;
  logic [9:0]        s2_rest;
  logic [23:0]       s2_base;
  logic [17:0]       s2_step;
  logic              s2_hit;
  logic [1:0]        s2_sign;
  logic [TAU_W-1:0]  s2_magnitude [2];
  logic [7:0]        s2_scale;

  always_ff @(posedge stage_clk[2]) begin
    s2_retire        <= s1_retire;
    s2_nan           <= s1_nan;
    s2_id            <= s1_id;
    s2_whole         <= s1_depth[23:16];
    s2_fraction_zero <= (s1_depth[15:0] == '0);
    s2_rest          <= s1_depth[9:0];
    s2_base          <= exp2_base;
    s2_step          <= exp2_step;
    s2_hit           <= s1_hit;
    s2_scale         <= s1_scale;
    for (int t = 0; t < 2; t++) begin
      s2_sign[t]      <= s1_time[t][TAU_W-1];
      s2_magnitude[t] <= s1_time[t][TAU_W-1] ? time_negated[t] : s1_time[t];
    end
  end

  // ==========================================================================
  // Stage 3: interpolation partial products, leading one
  // ==========================================================================

  // The leading one is marked where no higher bit is set, and its position
  // is read from the mark, so that the search has no chain through the word.
  logic [TAU_W-1:0] leading_mark [2];
  logic [5:0]       lead         [2];

  for (genvar t = 0; t < 2; t++) begin : g_lead
    for (genvar b = 0; b < TAU_W; b++) begin : g_mark
      assign leading_mark[t][b] = s2_magnitude[t][b] && ((s2_magnitude[t] >> (b + 1)) == '0);
    end

    for (genvar n = 0; n < 6; n++) begin : g_position
      logic [TAU_W-1:0] positions;

      for (genvar b = 0; b < TAU_W; b++) begin : g_bit
        assign positions[b] = ((b >> n) & 1) == 1;
      end

      assign lead[t][n] = (leading_mark[t] & positions) != '0;
    end
  end

  logic        s3_retire;
  logic        s3_nan;
  logic [31:0] s3_id;
  logic [7:0]  s3_whole;
  logic        s3_fraction_zero;
  logic [23:0] s3_base;
  logic [22:0] s3_drop_high;
  logic [22:0] s3_drop_low;
  logic        s3_hit;
  logic [1:0]  s3_sign;
  logic [1:0]  s3_zero;
  logic [7:0]  s3_scale;
  logic [5:0]  s3_lead [2];
  logic [TAU_W-1:0] s3_magnitude [2];

  always_ff @(posedge stage_clk[3]) begin
    s3_retire        <= s2_retire;
    s3_nan           <= s2_nan;
    s3_id            <= s2_id;
    s3_whole         <= s2_whole;
    s3_fraction_zero <= s2_fraction_zero;
    s3_base          <= s2_base;
    s3_drop_high     <= 23'(narrow_product(WORD'(s2_step), s2_rest[9:5]));
    s3_drop_low      <= 23'(narrow_product(WORD'(s2_step), s2_rest[4:0]));
    s3_hit           <= s2_hit;
    s3_sign          <= s2_sign;
    s3_scale         <= s2_scale;
    s3_lead          <= lead;
    s3_magnitude     <= s2_magnitude;
    for (int t = 0; t < 2; t++) begin
      s3_zero[t]     <= (s2_magnitude[t] == '0);
    end
  end

  // ==========================================================================
  // Stage 4: interpolated mantissa, normalisation
  // ==========================================================================

  // mantissa = base - floor(drop / 1024), taken as the top bits of
  // base * 1024 + 1023 - drop, so that both partial products go into one sum.
  // The two drops are added inverted, and the two ones that complete their
  // negations enter as the carry in and as bit 0 of the carry row, which is
  // otherwise zero.
  logic [WORD-1:0] base_row;
  logic [WORD-1:0] high_row;
  logic [WORD-1:0] low_row;
  logic [33:0]     mantissa_sum;

  assign base_row     = WORD'({s3_base, 10'h3FF});
  assign high_row     = ~WORD'({s3_drop_high, 5'b0});
  assign low_row      = ~WORD'(s3_drop_low);
  assign mantissa_sum = 34'(fast_add(row_sum(base_row, high_row, low_row),
                                     row_carry(base_row, high_row, low_row) | WORD'(1), 1'b1));

  // The leading one goes to bit 39, and the exponent is lead + 242 - scale
  logic [78:0] normalised [2];
  logic [9:0]  exponent   [2];

  for (genvar t = 0; t < 2; t++) begin : g_normalise
    assign normalised[t] = {s3_magnitude[t], 39'b0} >> s3_lead[t];
    assign exponent[t]   = 10'(fast_add(row_sum(WORD'(s3_lead[t]), WORD'(242), ~WORD'(s3_scale)),
                                        row_carry(WORD'(s3_lead[t]), WORD'(242), ~WORD'(s3_scale)), 1'b1));
  end

  logic        s4_retire;
  logic        s4_nan;
  logic [31:0] s4_id;
  logic [7:0]  s4_whole;
  logic        s4_fraction_zero;
  logic [23:0] s4_interpolated;
  logic        s4_hit;
  logic [1:0]  s4_sign;
  logic [1:0]  s4_zero;
  logic [9:0]  s4_exponent [2];
  logic [22:0] s4_mantissa [2];

  always_ff @(posedge stage_clk[4]) begin
    s4_retire        <= s3_retire;
    s4_nan           <= s3_nan;
    s4_id            <= s3_id;
    s4_whole         <= s3_whole;
    s4_fraction_zero <= s3_fraction_zero;
    s4_interpolated  <= mantissa_sum[33:10];
    s4_hit           <= s3_hit;
    s4_sign          <= s3_sign;
    s4_zero          <= s3_zero;
    for (int t = 0; t < 2; t++) begin
      s4_exponent[t] <= exponent[t];
      s4_mantissa[t] <= normalised[t][38:16];
    end
  end

  // ==========================================================================
  // Stage 5: FP32 packing
  // ==========================================================================

  // transmittance 2^-depth
  logic [7:0]  power_exponent;
  logic [7:0]  fraction_exponent;
  logic [31:0] transmittance;

  assign power_exponent    = 8'd127 - s4_whole;
  assign fraction_exponent = 8'd126 - s4_whole;

  always_comb begin
    if (s4_fraction_zero || s4_interpolated[23]) begin
      transmittance = (s4_whole >= 8'd127) ? '0 : {1'b0, power_exponent, 23'b0};
    end else begin
      transmittance = (s4_whole >= 8'd126) ? '0 : {1'b0, fraction_exponent, s4_interpolated[22:0]};
    end
  end

  // distances
  logic [31:0] distance [2];

  for (genvar t = 0; t < 2; t++) begin : g_pack
    always_comb begin
      if (s4_zero[t]) begin
        distance[t] = '0;
      end else if (s4_exponent[t][9] || s4_exponent[t] == '0) begin
        distance[t] = {s4_sign[t], 31'b0};
      end else if (s4_exponent[t] >= 10'd255) begin
        distance[t] = {s4_sign[t], F32_INF[30:0]};
      end else begin
        distance[t] = {s4_sign[t], s4_exponent[t][7:0], s4_mantissa[t]};
      end
    end
  end

  logic [RESULT_W-1:0] result;

  always_comb begin
    if (s4_retire) begin
      result = {s4_nan ? F32_QNAN : F32_INF, F32_INF, F32_ONE, s4_id};
    end else begin
      result = {distance[1], s4_hit ? distance[0] : F32_INF, transmittance, s4_id};
    end
  end

  logic [RESULT_W-1:0] out_q;

  always_ff @(posedge stage_clk[5]) begin
    out_q <= result;
  end

  assign out_valid = valid[5];
  assign out_data  = out_q;

endmodule
