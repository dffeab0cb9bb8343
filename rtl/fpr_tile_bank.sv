// ======================================================================
//  fpr_tile_bank.sv
//  Configuration bank, clock gated by beat
// ======================================================================

module fpr_tile_bank #(
  parameter int BEATS = 6
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [BEATS-1:0]     beat_write,
  input  logic [127:0]         beat_data,
  output logic [128*BEATS-1:0] bits
);

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic         gated_clk;
    logic [127:0] beat_bits;

    fpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_write[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_bits <= beat_data;
    end

    assign bits[128*b +: 128] = beat_bits;
  end

endmodule
