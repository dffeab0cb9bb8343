// ======================================================================
//  fpr_program_store.sv
//  Program store macros and configuration loader
// ======================================================================

module fpr_program_store (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration load
  input  logic         load_start,
  input  logic         load_bank,
  input  logic [3:0]   load_program,
  output logic         load_accept,
  output logic         load_done,
  output logic         loader_busy,

  // Host program write
  input  logic         write_request,
  input  logic [2:0]   write_macro,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_grant,

  // West configuration bus (tiles 0, 1, 4, 5)
  output logic         west_cfg_valid,
  output logic         west_cfg_bank,
  output logic [2:0]   west_cfg_tile,
  output logic [2:0]   west_cfg_beat,
  output logic [127:0] west_cfg_data,

  // East configuration bus (tiles 2, 3, 6, 7)
  output logic         east_cfg_valid,
  output logic         east_cfg_bank,
  output logic [2:0]   east_cfg_tile,
  output logic [2:0]   east_cfg_beat,
  output logic [127:0] east_cfg_data,

  // Memory BIST
  input  logic         bist_active,
  input  logic [6:0]   bist_address,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [5:0]   bist_error
);

  // ====================================================================
  //  Port arbitration
  // ====================================================================

  // A host write goes first. It is granted only while the loader is
  // idle, and it holds off a load start in the same cycle.
  assign write_grant = write_request & !loader_busy;
  assign load_accept = load_start & !loader_busy & !write_request;

  // ====================================================================
  //  Read sequence
  // ====================================================================

  // Word w of macro m is read in step 4m + w, one word per cycle, so the
  // 24 words of a program take 24 cycles.
  logic       issuing;
  logic [2:0] read_macro;
  logic [1:0] read_word;
  logic       read_last;
  logic [3:0] loader_program;
  logic       loader_bank;

  assign read_last = (read_macro == 3'd5) & (read_word == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      read_macro <= 3'd0;
      read_word  <= 2'd0;
    end else if (load_accept) begin
      issuing    <= 1'b1;
      read_macro <= 3'd0;
      read_word  <= 2'd1;
    end else if (issuing) begin
      issuing    <= !read_last;
      read_word  <= read_word + 2'd1;
      if (read_word == 2'd3) begin
        read_macro <= read_macro + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      loader_program <= load_program;
      loader_bank    <= load_bank;
    end
  end

  // ====================================================================
  //  Port registers
  // ====================================================================

  logic [5:0] ram_enable;
  logic       ram_write;
  logic [5:0] ram_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable  <= 6'd0;
      ram_write   <= 1'b0;
      ram_address <= 6'd0;
    end else if (write_grant) begin
      ram_enable  <= 6'd1 << write_macro;
      ram_write   <= 1'b1;
      ram_address <= write_address;
    end else if (load_accept) begin
      ram_enable  <= 6'd1;
      ram_write   <= 1'b0;
      ram_address <= {load_program, 2'd0};
    end else if (issuing) begin
      ram_enable  <= 6'd1 << read_macro;
      ram_write   <= 1'b0;
      ram_address <= {loader_program, read_word};
    end else begin
      ram_enable  <= 6'd0;
      ram_write   <= 1'b0;
    end
  end

  // ====================================================================
  //  Macros
  // ====================================================================

  logic [5:0][255:0] read_data;

  fpr_ram_64x256 u_ram_0 (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data[0]),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[0])
  );

  fpr_ram_64x256 u_ram_1 (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data[1]),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[1])
  );

  fpr_ram_64x256 u_ram_2 (
    .clk          (clk),
    .enable       (ram_enable[2]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data[2]),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[2])
  );

  fpr_ram_64x256 u_ram_3 (
    .clk          (clk),
    .enable       (ram_enable[3]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data[3]),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[3])
  );

  fpr_ram_64x256 u_ram_4 (
    .clk          (clk),
    .enable       (ram_enable[4]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data[4]),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[4])
  );

  fpr_ram_64x256 u_ram_5 (
    .clk          (clk),
    .enable       (ram_enable[5]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_data),
    .read_data    (read_data[5]),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[5])
  );

  // ====================================================================
  //  Read data select
  // ====================================================================

  // Only the macro read in the previous cycle has defined data, so the
  // select is an AND-OR on a one-hot register.
  logic [5:0]   data_select;
  logic         data_valid;
  logic [255:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select <= 6'd0;
    end else begin
      data_select <= ram_write ? 6'd0 : ram_enable;
    end
  end

  assign data_valid = |data_select;

  always_comb begin
    word = '0;
    for (int m = 0; m < 6; m++) begin
      word = word | (read_data[m] & {256{data_select[m]}});
    end
  end

  // ====================================================================
  //  Beat numbering
  // ====================================================================

  // Step j carries beat j mod 6 of tile W[j div 6] in its low half and
  // of tile E[j div 6] in its high half, with W = 0, 1, 4, 5 and
  // E = 2, 3, 6, 7.
  logic [1:0] beat_group;
  logic [2:0] beat_number;
  logic       beat_last;

  assign beat_last = (beat_group == 2'd3) & (beat_number == 3'd5);
  assign load_done = data_valid & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_group  <= 2'd0;
      beat_number <= 3'd0;
    end else if (load_accept) begin
      beat_group  <= 2'd0;
      beat_number <= 3'd0;
    end else if (data_valid) begin
      beat_number <= (beat_number == 3'd5) ? 3'd0 : beat_number + 3'd1;
      if (beat_number == 3'd5) begin
        beat_group <= beat_group + 2'd1;
      end
    end
  end

  // ====================================================================
  //  Loader state
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_busy <= 1'b0;
    end else if (load_accept) begin
      loader_busy <= 1'b1;
    end else if (load_done) begin
      loader_busy <= 1'b0;
    end
  end

  // ====================================================================
  //  Configuration buses
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_cfg_valid <= 1'b0;
      east_cfg_valid <= 1'b0;
    end else begin
      west_cfg_valid <= data_valid;
      east_cfg_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      west_cfg_bank <= loader_bank;
      west_cfg_tile <= {beat_group[1], 1'b0, beat_group[0]};
      west_cfg_beat <= beat_number;
      west_cfg_data <= word[127:0];
      east_cfg_bank <= loader_bank;
      east_cfg_tile <= {beat_group[1], 1'b1, beat_group[0]};
      east_cfg_beat <= beat_number;
      east_cfg_data <= word[255:128];
    end
  end

endmodule
