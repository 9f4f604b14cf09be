// ============================================================================
// vtu_skid_buffer.sv: valid/ready port slice, registered both ways
// ============================================================================

module vtu_skid_buffer #(
  parameter int WIDTH          = 8,
  parameter bit INPUT_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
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
  // Input side: pin registers, then three entries
  // ==========================================================================

  // For a channel whose inputs are ports. The pins go into registers with no
  // logic before them: the data register loads whenever ready is high, the
  // valid register every cycle, and a copy of ready tells which valid was a
  // transfer. The transfer is written into the next free entry a cycle
  // later and counted at the same edge. The ready counts that transfer and
  // one more as taken, and the third entry keeps one transfer a cycle.
  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  if (INPUT_REGISTER) begin : g_input_side
    logic             in_ready_q;
    logic             pin_valid_q;
    logic             pin_open_q;
    logic             pin_clk;
    logic [WIDTH-1:0] pin_data_q;
    logic             taken;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic [1:0]       write_ptr;
    logic [1:0]       read_ptr;
    logic [1:0]       read_next;
    logic             out_take;
    logic [2:0]       entry_clk;
    logic [WIDTH-1:0] entry [3];

    // The valid register has no reset, since it is read only together with
    // the ready copy, which has one.
    always_ff @(posedge clk) begin
      pin_valid_q <= in_valid;
    end

    vtu_clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (in_ready_q),
      .scan_en   (scan_en),
      .gated_clk (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_data_q <= in_data;
    end

    assign taken      = pin_valid_q && pin_open_q;
    assign out_take   = (count != '0) && out_ready;
    assign count_next = count + 2'(taken) - 2'(out_take);
    assign read_next  = !out_take ? read_ptr : (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;

    // The ready register also resets from the reset pin, one edge ahead of
    // rst_n, so that no transfer completes after the first edge of a reset.
    always_ff @(posedge clk) begin
      if (!rst_n || !pin_rst_n) begin
        in_ready_q <= 1'b0;
      end else begin
        in_ready_q <= enable && (3'(count_next) + 3'(in_ready_q) <= 3'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_open_q <= 1'b0;
        count      <= '0;
        write_ptr  <= '0;
        read_ptr   <= '0;
      end else begin
        pin_open_q <= in_ready_q;
        count      <= count_next;
        read_ptr   <= read_next;
        if (taken) begin
          write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
        end
      end
    end

    for (genvar i = 0; i < 3; i++) begin : g_entry
      vtu_clock_gate u_gate (
        .clk       (clk),
        .enable    (taken && write_ptr == 2'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[i])
      );

      logic [WIDTH-1:0] word_q;

      always_ff @(posedge entry_clk[i]) begin
        word_q <= pin_data_q;
      end

      assign entry[i] = word_q;
    end

    // The entries may lie anywhere between the pins and the reader, so the
    // read pointer is held one-hot once for every eight bits, and each copy
    // drives only the multiplexers of its own bits.
    localparam int GROUPS = (WIDTH + 7) / 8;

    for (genvar g = 0; g < GROUPS; g++) begin : g_read
      localparam int LOW  = 8 * g;
      localparam int HIGH = (8 * g + 7 < WIDTH) ? 8 * g + 7 : WIDTH - 1;

      logic [2:0] select_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q <= 3'b001;
        end else begin
          select_q <= 3'b001 << read_next;
        end
      end

      assign out_data[HIGH:LOW] = ({(HIGH-LOW+1){select_q[0]}} & entry[0][HIGH:LOW])
                                | ({(HIGH-LOW+1){select_q[1]}} & entry[1][HIGH:LOW])
                                | ({(HIGH-LOW+1){select_q[2]}} & entry[2][HIGH:LOW]);
    end

    assign in_ready  = in_ready_q;
    assign out_valid = (count != '0);

  // ==========================================================================
  // Output side: output register and two spares, filled against credits
  // ==========================================================================

  // For a channel whose outputs are ports. The writer's side counts credits
  // for the three entries, so that the port's late ready reaches only the
  // registers at the pins, and a register returns one credit for each
  // transfer at the port. Three credits keep one transfer a cycle over the
  // round trip of three cycles.
  end else begin : g_output_side
    logic [1:0]       credits;
    logic [1:0]       credits_next;
    logic             open_q;
    logic             ready_q;
    logic             freed_q;
    logic             in_take;

    assign in_take      = in_valid && open_q;
    assign credits_next = credits - 2'(in_take) + 2'(freed_q);

    // The writer reads a copy of the open flag, which can lie beside it,
    // while the port's own registers read the flag itself.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 2'd3;
        open_q  <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        credits <= credits_next;
        open_q  <= enable && (credits_next != '0);
        ready_q <= enable && (credits_next != '0);
      end
    end

    assign in_ready = ready_q;

    // Every transfer is written into the next spare, ready or not. Those not
    // yet moved on wait there in order, and the output register takes the
    // oldest of them, or the transfer itself when none waits.
    logic             out_valid_q;
    logic [1:0]       waiting;
    logic             write_ptr;
    logic             read_ptr;
    logic             out_hold;
    logic             out_clk;
    logic [1:0]       spare_clk;
    logic [WIDTH-1:0] spare [2];
    logic [WIDTH-1:0] out_data_q;

    // The port's ready arrives late, so every next state is formed for both
    // of its values and the ready picks one in the last gate. The two forms
    // are kept as nets, so that synthesis does not move the ready into them.
    (* keep *) logic       load_ready;
    (* keep *) logic       load_stalled;
    (* keep *) logic       valid_stalled;
    (* keep *) logic [1:0] waiting_ready;
    (* keep *) logic [1:0] waiting_stalled;
    (* keep *) logic       read_ready;
    (* keep *) logic       read_stalled;

    assign load_ready      = (waiting != '0) || in_take;
    assign load_stalled    = load_ready && !out_valid_q;
    assign valid_stalled   = load_stalled || out_valid_q;
    assign waiting_ready   = waiting + 2'(in_take) - 2'(load_ready);
    assign waiting_stalled = waiting + 2'(in_take) - 2'(load_stalled);
    assign read_ready      = read_ptr ^ load_ready;
    assign read_stalled    = read_ptr ^ load_stalled;
    assign out_hold        = out_valid_q && !out_ready;

    // The valid register also resets from the reset pin, as the input
    // side's ready does.
    always_ff @(posedge clk) begin
      if (!rst_n || !pin_rst_n) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= out_ready ? load_ready : valid_stalled;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        freed_q     <= 1'b0;
        waiting     <= '0;
        write_ptr   <= 1'b0;
        read_ptr    <= 1'b0;
      end else begin
        freed_q     <= out_ready && out_valid_q;
        waiting     <= out_ready ? waiting_ready : waiting_stalled;
        if (in_take) begin
          write_ptr <= !write_ptr;
        end
        read_ptr    <= out_ready ? read_ready : read_stalled;
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_spare
      vtu_clock_gate u_gate (
        .clk       (clk),
        .enable    (in_take && write_ptr == 1'(i)),
        .scan_en   (scan_en),
        .gated_clk (spare_clk[i])
      );

      logic [WIDTH-1:0] word_q;

      always_ff @(posedge spare_clk[i]) begin
        word_q <= in_data;
      end

      assign spare[i] = word_q;
    end

    // The clock gate opens whenever a word could load, and the ready only
    // selects between holding and loading at the register. A clock gate
    // stands ahead of its register tree, so a ready at its enable missed
    // setup on the routed top.
    vtu_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (load_ready),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!out_hold) begin
        out_data_q <= (waiting != '0) ? spare[read_ptr] : in_data;
      end
    end

    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;

    credit_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) waiting <= 2'd2)
      else $error("port holds more transfers than its spares");
  end

endmodule
