// ======================================================================
//  fpr_ram_64x256.sv
//  Program store macro with BIST access
// ======================================================================

module fpr_ram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         bist_active,
  input  logic [6:0]   bist_address,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_error
);

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  // Port multiplexers
  // BIST addresses 64 to 127 lie past this macro and must not alias
  // onto words 0 to 63, so the enable drops there.
  logic bist_in_range;

  assign bist_in_range    = !bist_address[6];
  assign macro_enable     = bist_active ? (bist_write | bist_read) & bist_in_range : enable;
  assign macro_write      = bist_active ? bist_write : write_enable;
  assign macro_address    = bist_active ? bist_address[5:0] : address;
  assign macro_write_data = bist_active ? {256{bist_pattern}} : write_data;

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  assign read_data = macro_read_data;

  // Read compare
  logic read_in_range;
  logic word_differs;

  always_ff @(posedge clk) begin
    read_in_range <= bist_in_range;
  end

  assign word_differs = |(macro_read_data ^ {256{bist_expect}});

  always_ff @(posedge clk) begin
    bist_error <= bist_check & read_in_range & word_differs;
  end

endmodule
