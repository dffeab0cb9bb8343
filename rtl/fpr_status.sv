// ======================================================================
//  fpr_status.sv
//  Round limit, counters and status beats
// ======================================================================

module fpr_status
  import fpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Register write
  input  logic                 limit_write,
  input  logic [7:0]           limit_value,
  input  logic                 counters_clear,
  input  logic                 error_increment,
  output logic [7:0]           round_limit,

  // Rounds
  input  logic                 round_complete,

  // Header of an oscillating result loaded in the previous cycle
  input  logic                 oscillating_loaded,

  // State shown in the status packet
  input  logic [4:0]           queue_count,
  input  logic [SLOTS-1:0]     slot_occupied,
  input  logic                 loader_busy,
  input  logic                 bist_request,
  input  logic [1:0][3:0]      bank_program,
  input  logic [1:0]           bank_valid,
  input  logic [INSTANCES-1:0] previous_valid,

  // Status beats
  output logic [127:0]         status_header,
  output logic [127:0]         status_detail
);

  // ====================================================================
  //  Round limit
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_limit <= DEFAULT_ROUND_LIMIT;
    end else if (limit_write) begin
      round_limit <= limit_value;
    end
  end

  // ====================================================================
  //  Counters
  // ====================================================================

  // Each counter is kept in two halves. A flag registered one count ahead
  // tells that the low half is at its last value, so the high half steps
  // in the same cycle as the low half wraps without a 32-bit carry chain.
  logic [31:0] cycle_count;
  logic [31:0] round_count;
  logic [15:0] error_count;
  logic        cycle_low_full;
  logic        round_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count    <= 32'd0;
      cycle_low_full <= 1'b0;
    end else if (counters_clear) begin
      cycle_count    <= 32'd0;
      cycle_low_full <= 1'b0;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      cycle_low_full    <= cycle_count[15:0] == 16'hFFFE;
      if (cycle_low_full) begin
        cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_count    <= 32'd0;
      round_low_full <= 1'b0;
    end else if (counters_clear) begin
      round_count    <= 32'd0;
      round_low_full <= 1'b0;
    end else if (round_complete) begin
      round_count[15:0] <= round_count[15:0] + 16'd1;
      round_low_full    <= round_count[15:0] == 16'hFFFE;
      if (round_low_full) begin
        round_count[31:16] <= round_count[31:16] + 16'd1;
      end
    end
  end

  // Saturates, and only a reset clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else if (error_increment & (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

  // Oscillating results sent, cleared with the cycle and round counters.
  // The clear comes late in the cycle from the input parser, so it is
  // registered here, and the status beat shows 0 while the registered
  // clear is high: the count that a header loads is the same as if the
  // clear had acted at once. A step in the cycle of the clear is lost,
  // and the step one cycle later counts from 0. The count is split like
  // the others, and a flag registered one count ahead stops it at 65,535.
  logic [15:0] oscillation_count;
  logic        oscillation_low_full;
  logic        oscillation_saturated;
  logic        oscillation_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oscillation_clear <= 1'b0;
    end else begin
      oscillation_clear <= counters_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oscillation_count     <= 16'd0;
      oscillation_low_full  <= 1'b0;
      oscillation_saturated <= 1'b0;
    end else if (oscillation_clear) begin
      oscillation_count     <= {15'd0, oscillating_loaded};
      oscillation_low_full  <= 1'b0;
      oscillation_saturated <= 1'b0;
    end else if (oscillating_loaded & !oscillation_saturated) begin
      oscillation_count[7:0] <= oscillation_count[7:0] + 8'd1;
      oscillation_low_full   <= oscillation_count[7:0] == 8'hFE;
      oscillation_saturated  <= oscillation_count == 16'hFFFE;
      if (oscillation_low_full) begin
        oscillation_count[15:8] <= oscillation_count[15:8] + 8'd1;
      end
    end
  end

  logic [15:0] oscillation_shown;

  assign oscillation_shown = oscillation_clear ? 16'd0 : oscillation_count;

  // ====================================================================
  //  Status beats
  // ====================================================================

  assign status_header = {
    TYPE_STATUS,
    44'd0,
    oscillation_shown,
    error_count,
    3'd0,
    bank_valid[1],
    bank_program[1],
    3'd0,
    bank_valid[0],
    bank_program[0],
    4'd0,
    bist_request,
    loader_busy,
    slot_occupied,
    3'd0,
    queue_count,
    round_limit
  };

  assign status_detail = {previous_valid, round_count, cycle_count};

endmodule
