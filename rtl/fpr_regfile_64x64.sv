// ======================================================================
//  fpr_regfile_64x64.sv
//  Value store register file with BIST access
// ======================================================================

module fpr_regfile_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic [6:0]  bist_address,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_error
);

  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic [63:0] macro_read_data;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // Port multiplexers
  // The BIST writes on the write port and reads on the read port.
  // Addresses 64 to 127 lie past this macro and must not alias onto
  // words 0 to 63, so both enables drop there.
  logic bist_in_range;

  assign bist_in_range       = !bist_address[6];
  assign macro_read_enable   = bist_active ? bist_read & bist_in_range : read_enable;
  assign macro_read_address  = bist_active ? bist_address[5:0] : read_address;
  assign macro_write_enable  = bist_active ? bist_write & bist_in_range : write_enable;
  assign macro_write_address = bist_active ? bist_address[5:0] : write_address;
  assign macro_write_data    = bist_active ? {64{bist_pattern}} : write_data;

  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (macro_read_enable),
    .raddr_in (macro_read_address),
    .rdata_out(macro_read_data),
    .wclk     (clk),
    .wen_in   (macro_write_enable),
    .waddr_in (macro_write_address),
    .wdata_in (macro_write_data),
    .wmask_in ({64{1'b1}})
  );

  assign read_data = macro_read_data;

  // Read compare
  logic read_in_range;
  logic word_differs;

  always_ff @(posedge clk) begin
    read_in_range <= bist_in_range;
  end

  assign word_differs = |(macro_read_data ^ {64{bist_expect}});

  always_ff @(posedge clk) begin
    bist_error <= bist_check & read_in_range & word_differs;
  end

endmodule
