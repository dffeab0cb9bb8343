// ======================================================================
//  fpr_mbist.sv
//  March C- sequencer and status for all macros
// ======================================================================

module fpr_mbist (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        start_tck,
  input  logic        core_idle,
  output logic        bist_request,
  output logic        bist_active,
  output logic        clear_valid,
  output logic        bist_done,
  output logic [98:0] bist_status,
  output logic [6:0]  bist_address,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_pattern,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [10:0] bist_error
);

  localparam int MACROS = 11;

  // ====================================================================
  //  Start request
  // ====================================================================

  // Both the synchronizer and the edge register reset to 1. A start bit
  // left at 1 across a core reset then shows no rising edge, so only a
  // new write of the start bit requests a run.
  logic start_level;
  logic start_level_q;
  logic start_edge;

  fpr_sync #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk     (clk),
    .reset_n (rst_n_sync),
    .data_in (start_tck),
    .data_out(start_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      start_level_q <= 1'b1;
    end else begin
      start_level_q <= start_level;
    end
  end

  assign start_edge = start_level & !start_level_q;

  // ====================================================================
  //  Run control
  // ====================================================================

  logic       running;
  logic       run_start;
  logic       last_operation;
  logic [1:0] draining;
  logic       run_end;

  assign run_start = bist_request & !running & !(|draining) & core_idle;
  assign run_end   = draining[1];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bist_request <= 1'b0;
      bist_done    <= 1'b0;
    end else if (start_edge & !bist_request) begin
      bist_request <= 1'b1;
      bist_done    <= 1'b0;
    end else if (run_end) begin
      bist_request <= 1'b0;
      bist_done    <= 1'b1;
    end
  end

  // bist_active repeats running in a register of its own, because it
  // selects the port multiplexers of every macro and its load stays off
  // the sequencer's own loop.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      running     <= 1'b0;
      bist_active <= 1'b0;
    end else if (run_start) begin
      running     <= 1'b1;
      bist_active <= 1'b1;
    end else if (last_operation) begin
      running     <= 1'b0;
      bist_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= run_start;
    end
  end

  // Read pipeline drain: compare, then error capture
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      draining <= 2'b00;
    end else begin
      draining <= {draining[0], last_operation};
    end
  end

  // ====================================================================
  //  March C- sequencer
  // ====================================================================

  // Elements 0 to 5: up w0, up (r0 w1), up (r1 w0), down (r0 w1),
  // down (r1 w0), up r0. A two-operation element reads an address in its
  // first half and writes it in its second half. The element decodes and
  // the end-of-element flag are registered to keep the loop short.
  logic [2:0] element;
  logic       writes_only;
  logic       reads_only;
  logic       counts_down;
  logic       second_half;
  logic [6:0] address;
  logic       at_end;
  logic       element_done;
  logic [2:0] next_element;
  logic       next_counts_down;
  logic [6:0] next_address;

  assign element_done     = at_end & (second_half | writes_only | reads_only);
  assign last_operation   = running & element_done & reads_only;
  assign next_element     = element + 3'd1;
  assign next_counts_down = (next_element == 3'd3) | (next_element == 3'd4);
  assign next_address     = counts_down ? address - 7'd1 : address + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      element     <= 3'd0;
      writes_only <= 1'b1;
      reads_only  <= 1'b0;
      counts_down <= 1'b0;
      second_half <= 1'b0;
      address     <= 7'd0;
      at_end      <= 1'b0;
    end else if (run_start) begin
      element     <= 3'd0;
      writes_only <= 1'b1;
      reads_only  <= 1'b0;
      counts_down <= 1'b0;
      second_half <= 1'b0;
      address     <= 7'd0;
      at_end      <= 1'b0;
    end else if (running & !writes_only & !reads_only & !second_half) begin
      second_half <= 1'b1;
    end else if (running & element_done) begin
      element     <= next_element;
      writes_only <= 1'b0;
      reads_only  <= next_element == 3'd5;
      counts_down <= next_counts_down;
      second_half <= 1'b0;
      address     <= next_counts_down ? 7'd127 : 7'd0;
      at_end      <= 1'b0;
    end else if (running) begin
      second_half <= 1'b0;
      address     <= next_address;
      at_end      <= counts_down ? address == 7'd1 : address == 7'd126;
    end
  end

  // Bus registers
  // The address is held twice: the sequencer counts on its own copy and
  // the bus copy drives all eleven wrappers.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bist_address <= 7'd0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_pattern <= 1'b0;
    end else if (run_start) begin
      bist_address <= 7'd0;
      bist_write   <= 1'b1;
      bist_read    <= 1'b0;
      bist_pattern <= 1'b0;
    end else if (last_operation) begin
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
    end else if (running & !writes_only & !reads_only & !second_half) begin
      bist_write   <= 1'b1;
      bist_read    <= 1'b0;
      bist_pattern <= element[0];
    end else if (running & element_done) begin
      bist_address <= next_counts_down ? 7'd127 : 7'd0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b1;
      bist_pattern <= !next_element[0];
    end else if (running) begin
      bist_address <= next_address;
      bist_write   <= writes_only;
      bist_read    <= !writes_only;
      bist_pattern <= !writes_only & !element[0];
    end
  end

  // ====================================================================
  //  Compare pipeline
  // ====================================================================

  // A read issued in one cycle is compared in the wrappers in the next
  // and reported on bist_error in the one after.
  logic [6:0] check_address;
  logic [6:0] error_address;
  logic       error_window;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bist_check   <= 1'b0;
      error_window <= 1'b0;
    end else begin
      bist_check   <= bist_read;
      error_window <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect   <= bist_pattern;
    check_address <= address;
    error_address <= check_address;
  end

  // ====================================================================
  //  Status
  // ====================================================================

  // The status is held data for the TAP, which reads it only while its
  // synchronized copy of bist_done is 1. A core reset clears bist_done
  // alone and leaves these registers unchanged, so nothing that the TAP
  // may still sample moves. A run start clears them.
  logic                   run_finished;
  logic [MACROS-1:0]      macro_fail;
  logic [MACROS-1:0][6:0] first_fail_address;

  always_ff @(posedge clk) begin
    if (run_start) begin
      run_finished <= 1'b0;
    end else if (run_end) begin
      run_finished <= 1'b1;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_status
    always_ff @(posedge clk) begin
      if (run_start) begin
        macro_fail[m]         <= 1'b0;
        first_fail_address[m] <= 7'd0;
      end else if (error_window & bist_error[m] & !macro_fail[m]) begin
        macro_fail[m]         <= 1'b1;
        first_fail_address[m] <= error_address;
      end
    end

    assign bist_status[9*m +: 9] = {first_fail_address[m], macro_fail[m], run_finished};
  end

endmodule
