// ============================================================================
// vtu_lane_queue.sv: four-entry queue of one credited lane channel
// ============================================================================

module vtu_lane_queue
  import vtu_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  // The lane never holds more than LANE_CREDITS transfers unanswered, so a
  // push always finds a free entry and the queue has no full flag.
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       fill;
  logic [WIDTH-1:0] entry [LANE_CREDITS];
  logic [LANE_CREDITS-1:0] entry_clk;
  logic             credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      credit_q  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill     <= fill + 3'(push) - 3'(pop);
      credit_q <= pop;
    end
  end

  for (genvar i = 0; i < LANE_CREDITS; i++) begin : g_entry
    vtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[i]) begin
      word_q <= push_data;
    end

    assign entry[i] = word_q;
  end

  assign head_valid = (fill != '0);
  assign head_data  = entry[read_ptr];
  assign credit     = credit_q;

  logic checking;

  vtu_check_start u_check_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checking) !(push && !pop && fill == 3'(LANE_CREDITS)))
    else $error("lane queue pushed beyond its credits");

endmodule
