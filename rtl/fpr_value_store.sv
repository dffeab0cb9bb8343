// ======================================================================
//  fpr_value_store.sv
//  Value store macros and window registers
// ======================================================================

module fpr_value_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Round read
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic [3:0]   read_slot,
  input  logic         read_bank,

  // Loop-net write-back (RAM 0 and 1)
  input  logic         loop_write_enable,
  input  logic [5:0]   loop_write_address,
  input  logic [127:0] loop_write_data,

  // Boundary input write (RAM 2 and 3)
  input  logic         boundary_write,
  input  logic [5:0]   boundary_address,
  input  logic [127:0] boundary_data,

  // West window copy (tiles 0, 1, 4, 5)
  output logic         west_valid,
  output logic [255:0] west_data,
  output logic [9:0]   west_tag,
  output logic         west_bank,

  // East window copy (tiles 2, 3, 6, 7)
  output logic         east_valid,
  output logic [255:0] east_data,
  output logic [9:0]   east_tag,
  output logic         east_bank,

  // Memory BIST
  input  logic         bist_active,
  input  logic [6:0]   bist_address,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [3:0]   bist_error
);

  // ====================================================================
  //  Boundary write port
  // ====================================================================

  logic       boundary_enable;
  logic [5:0] boundary_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_enable <= 1'b0;
      boundary_word   <= 6'd0;
    end else begin
      boundary_enable <= boundary_write;
      if (boundary_write) begin
        boundary_word <= boundary_address;
      end
    end
  end

  // ====================================================================
  //  Macros
  // ====================================================================

  logic [3:0][63:0] read_data;

  fpr_regfile_64x64 u_ram_0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_enable  (loop_write_enable),
    .write_address (loop_write_address),
    .write_data    (loop_write_data[63:0]),
    .bist_active   (bist_active),
    .bist_address  (bist_address),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[0])
  );

  fpr_regfile_64x64 u_ram_1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_enable  (loop_write_enable),
    .write_address (loop_write_address),
    .write_data    (loop_write_data[127:64]),
    .bist_active   (bist_active),
    .bist_address  (bist_address),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[1])
  );

  fpr_regfile_64x64 u_ram_2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[2]),
    .write_enable  (boundary_enable),
    .write_address (boundary_word),
    .write_data    (boundary_data[63:0]),
    .bist_active   (bist_active),
    .bist_address  (bist_address),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[2])
  );

  fpr_regfile_64x64 u_ram_3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[3]),
    .write_enable  (boundary_enable),
    .write_address (boundary_word),
    .write_data    (boundary_data[127:64]),
    .bist_active   (bist_active),
    .bist_address  (bist_address),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_error    (bist_error[3])
  );

  // ====================================================================
  //  Read stage
  // ====================================================================

  logic       stage_valid;
  logic [9:0] stage_tag;
  logic       stage_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag  <= {read_slot, read_address};
    stage_bank <= read_bank;
  end

  // ====================================================================
  //  Window registers
  // ====================================================================

  // One copy for each input channel. The data registers load only in a
  // cycle with a read, so they are clock gated by the read stage valid.
  logic west_clk;
  logic east_clk;

  fpr_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  fpr_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= stage_valid;
      east_valid <= stage_valid;
    end
  end

  always_ff @(posedge west_clk) begin
    west_data <= read_data;
    west_tag  <= stage_tag;
    west_bank <= stage_bank;
  end

  always_ff @(posedge east_clk) begin
    east_data <= read_data;
    east_tag  <= stage_tag;
    east_bank <= stage_bank;
  end

endmodule
