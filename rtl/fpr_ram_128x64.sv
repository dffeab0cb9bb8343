// ======================================================================
//  fpr_ram_128x64.sv
//  Previous-value store macro with BIST access
// ======================================================================

module fpr_ram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_active,
  input  logic [6:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // Port multiplexers
  assign macro_enable     = bist_active ? bist_write | bist_read : enable;
  assign macro_write      = bist_active ? bist_write : write_enable;
  assign macro_address    = bist_active ? bist_address : address;
  assign macro_write_data = bist_active ? {64{bist_pattern}} : write_data;

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  assign read_data = macro_read_data;

  // Read compare
  logic word_differs;

  assign word_differs = |(macro_read_data ^ {64{bist_expect}});

  always_ff @(posedge clk) begin
    bist_error <= bist_check & word_differs;
  end

endmodule
