// ======================================================================
//  fpr_tap.sv
//  IEEE 1149.1 test access port
// ======================================================================

module fpr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [98:0] bist_status
);

  // ====================================================================
  //  Controller
  // ====================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ====================================================================
  //  Instruction register
  // ====================================================================

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE  = 4'b0001;
  localparam logic [3:0] IR_MBIST   = 4'b1000;
  localparam logic [3:0] IR_SCAN    = 4'b1001;

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update on the falling edge, as IEEE 1149.1 has it. Test mode is
  // decoded into its own register there, so the core reset multiplexer
  // never sees a decode glitch.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode   <= instruction_shift == IR_SCAN;
    end
  end

  logic select_idcode;
  logic select_mbist;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_mbist  = instruction == IR_MBIST;

  // ====================================================================
  //  BIST status crossing
  // ====================================================================

  // The status is read only while the synchronized done is 1. A start
  // clears bist_done within three clk cycles, well inside the half tck
  // period between Update-DR and the next sample of the synchronizer, so
  // a later capture never takes the previous run's done.
  logic done_synced;

  fpr_sync #(
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b1)
  ) u_done_sync (
    .clk     (tck),
    .reset_n (trst_n),
    .data_in (bist_done),
    .data_out(done_synced)
  );

  // ====================================================================
  //  Data registers
  // ====================================================================

  // IDCODE and MBIST share one shift register. IDCODE uses bits 31 to 0
  // and takes tdi into bit 31.
  localparam logic [31:0] IDCODE = 32'h2FB1_0001;

  logic [98:0] data_shift;
  logic        bypass;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR & select_mbist) begin
      data_shift <= done_synced ? bist_status : '0;
    end else if (state == CAPTURE_DR & select_idcode) begin
      data_shift <= {67'd0, IDCODE};
    end else if (state == SHIFT_DR & select_mbist) begin
      data_shift <= {tdi, data_shift[98:1]};
    end else if (state == SHIFT_DR & select_idcode) begin
      data_shift[31:0] <= {tdi, data_shift[31:1]};
    end
  end

  // BYPASS, SCAN and every unused code
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // ====================================================================
  //  BIST start
  // ====================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR & select_mbist) begin
      bist_start <= data_shift[0];
    end
  end

  // ====================================================================
  //  Test data out
  // ====================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR & (select_mbist | select_idcode)) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= bypass;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
