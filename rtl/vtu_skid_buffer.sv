// ============================================================================
// vtu_skid_buffer.sv: two-entry valid/ready slice, registered both ways
// ============================================================================

module vtu_skid_buffer #(
  parameter int WIDTH = 8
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

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             in_ready_q;

  logic             in_take;
  logic             out_free;
  logic             spare_valid_next;

  assign in_take  = in_valid && in_ready_q;
  assign out_free = !out_valid_q || out_ready;

  // state
  always_comb begin
    if (out_free) begin
      spare_valid_next = 1'b0;
    end else begin
      spare_valid_next = spare_valid_q || in_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
      in_ready_q    <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= spare_valid_q || in_take;
      end
      spare_valid_q <= spare_valid_next;
      in_ready_q    <= enable && !spare_valid_next;
    end
  end

  // data, loaded only when a transfer moves
  logic out_clk;
  logic spare_clk;

  vtu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_free && (spare_valid_q || in_take)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  vtu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (!out_free && !spare_valid_q && in_take),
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

endmodule
