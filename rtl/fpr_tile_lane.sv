// ======================================================================
//  fpr_tile_lane.sv
//  One lane: operand gather and truth table
// ======================================================================

module fpr_tile_lane (
  input  logic         clk,
  input  logic [255:0] window,
  input  logic         window_bank,
  input  logic         current_next,
  input  logic         gather_bank,
  input  logic [47:0]  config0,
  input  logic [47:0]  config1,
  output logic         value,
  output logic         change
);

  // Window quarters
  logic [3:0][63:0] quarter;

  assign quarter = window;

  // First gather stage
  logic [3:0][5:0] low_select;
  logic [3:0][3:0] gather_next;
  logic [3:0][3:0] gather;
  logic            current;

  for (genvar j = 0; j < 4; j++) begin : g_low
    assign low_select[j] = window_bank ? config1[16+8*j +: 6] : config0[16+8*j +: 6];

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign gather_next[j][q] = quarter[q][low_select[j]];
    end
  end

  always_ff @(posedge clk) begin
    gather  <= gather_next;
    current <= current_next;
  end

  // Second gather stage
  logic [3:0][1:0] high_select;
  logic [3:0]      operand;
  logic [15:0]     truth_table;
  logic            value_next;

  for (genvar j = 0; j < 4; j++) begin : g_high
    assign high_select[j] = gather_bank ? config1[22+8*j +: 2] : config0[22+8*j +: 2];
    assign operand[j]     = gather[j][high_select[j]];
  end

  assign truth_table = gather_bank ? config1[15:0] : config0[15:0];
  assign value_next  = truth_table[operand];

  // Result registers
  always_ff @(posedge clk) begin
    value  <= value_next;
    change <= value_next ^ current;
  end

endmodule
