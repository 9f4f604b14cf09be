// ============================================================================
// vtu_lane_queue.sv: queue of one credited lane channel
// ============================================================================

module vtu_lane_queue
  import vtu_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid_next,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  // The lane never holds more than DEPTH transfers unanswered, so a
  // push always finds a free entry and the queue has no full flag. A push is
  // first taken into a register, which may lie near the lane, and is written
  // into an entry and counted a cycle later.
  logic             push_q;
  logic             push_clk;
  logic [WIDTH-1:0] push_data_q;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       fill;
  logic [2:0]       fill_next;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic             credit_q;

  assign fill_next = fill + 3'(push_q) - 3'(pop);

  vtu_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_data_q <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q     <= 1'b0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      fill       <= '0;
      credit_q   <= 1'b0;
    end else begin
      push_q <= push;
      if (push_q) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      fill       <= fill_next;
      credit_q   <= pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    vtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_q && write_ptr == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[i]) begin
      word_q <= push_data_q;
    end

    assign entry[i] = word_q;
  end

  assign head_valid_next = (fill_next != '0);
  assign head_data  = entry[read_ptr];
  assign credit     = credit_q;

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(push_q && !pop && fill == 3'(DEPTH)))
    else $error("lane queue pushed beyond its credits");

endmodule
