// ======================================================================
//  bist_miter.sv
//  Miter of the BIST and one mutant copy
// ======================================================================

// Reset bypass cell, (A1 | A2) & (B1 | B2)
module OA22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 | A2) & (B1 | B2);

endmodule

module bist_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start_tck,
  input  logic        core_idle,
  input  logic [10:0] bist_error,
  input  logic        element_end
);

  // Core reset shared by both copies
  logic core_reset_n;

  fpr_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  // Original and mutant
  logic        gold_request;
  logic        gold_active;
  logic        gold_clear;
  logic        gold_done;
  logic [98:0] gold_status;
  logic [6:0]  gold_address;
  logic        gold_write;
  logic        gold_read;
  logic        gold_pattern;
  logic        gold_check;
  logic        gold_expect;
  logic        gold_end;
  logic        mutant_request;
  logic        mutant_active;
  logic        mutant_clear;
  logic        mutant_done;
  logic [98:0] mutant_status;
  logic [6:0]  mutant_address;
  logic        mutant_write;
  logic        mutant_read;
  logic        mutant_pattern;
  logic        mutant_check;
  logic        mutant_expect;
  logic        mutant_end;

  // at_end is cut in both copies unless AT_END_KEPT is defined. Each
  // copy's register is compared, and its readers take the shared
  // element_end instead, so that an element can end after any number of
  // addresses and a run ends within a few cycles. A full march would put
  // every difference some 2,600 steps deep.
  fpr_mbist gold (
    .clk          (clk),
    .rst_n_sync   (core_reset_n),
    .start_tck    (start_tck),
    .core_idle    (core_idle),
    .bist_request (gold_request),
    .bist_active  (gold_active),
    .clear_valid  (gold_clear),
    .bist_done    (gold_done),
    .bist_status  (gold_status),
    .bist_address (gold_address),
    .bist_write   (gold_write),
    .bist_read    (gold_read),
    .bist_pattern (gold_pattern),
    .bist_check   (gold_check),
    .bist_expect  (gold_expect),
`ifndef AT_END_KEPT
    .at_end       (gold_end),
    .at_end_i     (element_end),
`endif
`ifdef ELEMENT_PARITY
    .running      (gold_running),
    .element      (gold_element),
    .writes_only  (gold_writes_only),
    .reads_only   (gold_reads_only),
    .second_half  (gold_second_half),
    .address      (gold_sequence_address),
`endif
    .bist_error   (bist_error)
  );

  fpr_mbist_mutant mutant (
    .clk          (clk),
    .rst_n_sync   (core_reset_n),
    .start_tck    (start_tck),
    .core_idle    (core_idle),
    .bist_request (mutant_request),
    .bist_active  (mutant_active),
    .clear_valid  (mutant_clear),
    .bist_done    (mutant_done),
    .bist_status  (mutant_status),
    .bist_address (mutant_address),
    .bist_write   (mutant_write),
    .bist_read    (mutant_read),
    .bist_pattern (mutant_pattern),
    .bist_check   (mutant_check),
    .bist_expect  (mutant_expect),
`ifndef AT_END_KEPT
    .at_end       (mutant_end),
    .at_end_i     (element_end),
`endif
`ifdef ELEMENT_PARITY
    .element      (mutant_element),
`endif
    .bist_error   (bist_error)
  );

`ifdef ELEMENT_PARITY
  logic       gold_running;
  logic [2:0] gold_element;
  logic       gold_writes_only;
  logic       gold_reads_only;
  logic       gold_second_half;
  logic [6:0] gold_sequence_address;
  logic [2:0] mutant_element;
  logic       element_parity;

  // Element parity
  // A strengthening, proved with the other assertions. While a run is on,
  // the mutant's element differs in bit 1 exactly after an odd number of
  // steps into the current element. A one-operation element takes one step
  // per address from an even address, a two-operation element two.
  assign element_parity = (gold_writes_only | gold_reads_only) ? !gold_sequence_address[0] : !gold_second_half;

  always @* begin
    assert (mutant_element[0] == gold_element[0]);
    assert (mutant_element[2] == gold_element[2]);
    if (gold_running)
      assert (mutant_element[1] == (gold_element[1] ^ element_parity));
  end
`endif

  // Clock, one phase per step, low first
  logic phase;

  initial phase = 1'b0;

  always @($global_clock)
    phase <= !phase;

  always @*
    assume (clk == phase);

  // Functional mode
  // test_mode is a TAP register, cleared by the TAP reset and set only by
  // the scan instruction.
  always @*
    assume (!test_mode);

  // Reset length
  // rst_n may change in any step, so a pulse can fall between two clock
  // edges. Each low pulse must last 16 clk cycles (32 steps).
  logic [5:0] low_steps;

  initial low_steps = 6'd0;

  always @($global_clock)
    if (rst_n)
      low_steps <= 6'd0;
    else if (low_steps != 6'd32)
      low_steps <= low_steps + 6'd1;

`ifndef NO_RESET_LENGTH
  always @*
    if (rst_n && low_steps != 6'd0)
      assume (low_steps == 6'd32);
`endif

  // Equal outputs
  always @* begin
    assert (gold_request == mutant_request);
    assert (gold_active == mutant_active);
    assert (gold_clear == mutant_clear);
    assert (gold_done == mutant_done);
    assert (gold_address == mutant_address);
    assert (gold_write == mutant_write);
    assert (gold_read == mutant_read);
    assert (gold_pattern == mutant_pattern);
    assert (gold_check == mutant_check);
    assert (gold_expect == mutant_expect);
  end

`ifndef AT_END_KEPT
  always @*
    assert (gold_end == mutant_end);
`endif

  // Equal status while done is 1
`ifdef STATUS_ALWAYS
  always @*
    assert (gold_status == mutant_status);
`else
  always @*
    if (gold_done)
      assert (gold_status == mutant_status);
`endif

endmodule
