// ============================================================================
// vtu_skid_buffer.sv: valid/ready port slice, registered both ways
// ============================================================================

module vtu_skid_buffer #(
  parameter int WIDTH          = 8,
  parameter bit INPUT_REGISTER = 1'b0,
  parameter int HEAD_W         = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // ==========================================================================
  // Input side: three entries, input straight into an entry register
  // ==========================================================================

  // For a channel whose inputs are ports. While ready is high the input is
  // written into the next free entry whether it is valid or not, and taken_q
  // records whether it was a transfer, so in_valid reaches taken_q alone. The
  // entry is counted and the write pointer moves a cycle later. The ready
  // counts that transfer and one more as taken, and the third entry keeps one
  // transfer a cycle. The low HEAD_W bits of the head entry are also held in a
  // register of their own, for a reader that decides on them in the cycle.
  if (INPUT_REGISTER) begin : g_input_side
    logic             in_ready_q;
    logic             taken_q;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic [1:0]       write_ptr;
    logic [1:0]       write_slot;
    logic [1:0]       read_ptr;
    logic [1:0]       read_next;
    logic             out_take;
    logic [2:0]       entry_clk;
    logic [WIDTH-1:0] entry [3];

    assign out_take   = (count != '0) && out_ready;
    assign count_next = count + 2'(taken_q) - 2'(out_take);
    assign write_slot = !taken_q ? write_ptr : (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
    assign read_next  = !out_take ? read_ptr : (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready_q <= 1'b0;
        taken_q    <= 1'b0;
        count      <= '0;
        write_ptr  <= '0;
        read_ptr   <= '0;
      end else begin
        in_ready_q <= enable && (3'(count_next) + 3'(in_ready_q) <= 3'd2);
        taken_q    <= in_valid && in_ready_q;
        count      <= count_next;
        write_ptr  <= write_slot;
        read_ptr   <= read_next;
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_entry
      vtu_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_ready_q && write_slot == 2'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[i])
      );

      logic [WIDTH-1:0] word_q;

      always_ff @(posedge entry_clk[i]) begin
        word_q <= in_data;
      end

      assign entry[i] = word_q;
    end

    assign in_ready  = in_ready_q;
    assign out_valid = (count != '0);

    if (HEAD_W > 0) begin : g_head
      // An entry that becomes the head was written a cycle or more before,
      // so the register reads it before the edge.
      logic [HEAD_W-1:0] head_q;

      always_ff @(posedge clk) begin
        head_q <= entry[read_next][HEAD_W-1:0];
      end

      assign out_data = {entry[read_ptr][WIDTH-1:HEAD_W], head_q};
    end else begin : g_no_head
      assign out_data = entry[read_ptr];
    end

  // ==========================================================================
  // Output side: two entries, output straight from a register
  // ==========================================================================

  // For a channel whose outputs are ports. A spare register holds a transfer
  // that arrives while the output is stalled.
  end else begin : g_output_side
    logic             out_valid_q;
    logic             spare_valid_q;
    logic             in_ready_q;
    logic             in_take;
    logic             pending;
    logic             spare_valid_next;
    logic             out_load;

    // The output side's ready comes from outside and arrives late, so each
    // next state takes it in its last gate only.
    assign in_take          = in_valid && in_ready_q;
    assign pending          = spare_valid_q || in_take;
    assign spare_valid_next = pending && out_valid_q && !out_ready;
    assign out_load         = pending && (out_ready || !out_valid_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q   <= 1'b0;
        spare_valid_q <= 1'b0;
        in_ready_q    <= 1'b0;
      end else begin
        out_valid_q   <= pending || (out_valid_q && !out_ready);
        spare_valid_q <= spare_valid_next;
        in_ready_q    <= enable && !spare_valid_next;
      end
    end

    logic             out_clk;
    logic             spare_clk;
    logic [WIDTH-1:0] out_data_q;
    logic [WIDTH-1:0] spare_data_q;

    vtu_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    // The spare register loads on every accepted transfer, which keeps the
    // late ready off its gate. It is read only while spare_valid_q is set,
    // and no transfer is accepted then.
    vtu_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (in_take),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data_q <= spare_valid_q ? spare_data_q : in_data;
    end

    always_ff @(posedge spare_clk) begin
      spare_data_q <= in_data;
    end

    assign in_ready  = in_ready_q;
    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;
  end

endmodule
