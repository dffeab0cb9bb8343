// ======================================================================
//  bist_timing_tb.sv
//  BIST run from the TAP with the integration notes' wait
// ======================================================================

// The core clock's half period, 444.4 ps, needs a finer step than the
// design files' default.
`timescale 1ps / 100fs

module bist_timing_tb;

  localparam time ClockPeriod = 888.8ps;
  localparam time TestPeriod  = 40ns;
  localparam int  ResetCycles = 16;
  localparam int  RunLimit    = 4000;

  // Status of a clean run: every done bit set, no fail bit
  localparam logic [98:0] CleanStatus = 99'h0040201008040201008040201;

  logic         clk;
  logic         rst_n;
  logic [127:0] host_in_data;
  logic         host_in_valid;
  wire          host_in_ready;
  wire  [127:0] host_out_data;
  wire          host_out_valid;
  logic         host_out_ready;
  logic         tck;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         trst_n;
  logic         scan_en;
  logic [63:0]  scan_in;
  wire  [63:0]  scan_out;

  fpr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(ClockPeriod / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TestPeriod / 2) tck = ~tck;
  end

  // Cycle count and the edges of host_in_ready
  int   cycle = 0;
  int   ready_fall = -1;
  int   ready_rise = -1;
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (ready_before === 1'b1 && host_in_ready === 1'b0) ready_fall = cycle;
    if (ready_before === 1'b0 && host_in_ready === 1'b1) ready_rise = cycle;
    ready_before = host_in_ready;
  end

  // TAP steps
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic move(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic unused;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < 4; k++) step(k == 3, code[k], unused);
    move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to it; update_cycle is the clk count at Update-DR
  int update_cycle;

  task automatic scan_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int k = 0; k < length; k++) step(k == length - 1, data_in[k], data_out[k]);
    move(1'b1);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  initial begin
    int             wait_cycles;
    int             errors;
    int             held;
    int             start;
    logic [127:0]   data_out;
    logic [98:0]    status;

    if (!$value$plusargs("wait_tck=%d", wait_cycles)) $fatal(1, "bist_timing: no +wait_tck=N");
    errors         = 0;
    host_in_data   = '0;
    host_in_valid  = 1'b0;
    host_out_ready = 1'b1;
    tms            = 1'b1;
    tdi            = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    rst_n          = 1'b0;
    trst_n         = 1'b1;

    // TAP reset first, as test mode selects the core reset's source
    #(TestPeriod / 4);
    trst_n = 1'b0;
    #(2 * TestPeriod);
    trst_n = 1'b1;
    repeat (ResetCycles) @(posedge clk);
    #(ClockPeriod / 4);
    rst_n = 1'b1;
    repeat (5) move(1'b1);
    move(1'b0);

    scan_data(32, '0, data_out);
    if (data_out[31:0] !== 32'h2FB1_0001) begin
      $display("bist_timing: IDCODE %08h", data_out[31:0]);
      errors++;
    end

    // Start, wait in Run-Test/Idle, read
    load_instruction(4'b1000);
    scan_data(99, 128'd1, data_out);
    start = update_cycle;
    repeat (wait_cycles) move(1'b0);
    scan_data(99, 128'd1, data_out);
    status = data_out[98:0];
    while (ready_rise < 0 && cycle - start < RunLimit) @(posedge clk);
    held = ready_rise - ready_fall;
    $display("bist_timing: host_in_ready low from %0d to %0d cycles after the start's Update-DR (%0d cycles)",
             ready_fall - start, ready_rise - start, held);
    $display("bist_timing: status %025h after %0d tck cycles in Run-Test/Idle", status, wait_cycles);
    if (ready_fall < 0 || ready_rise < 0) begin
      $display("bist_timing: host_in_ready did not fall and rise");
      errors++;
    end
    if (status !== CleanStatus) begin
      $display("bist_timing: status is not that of a clean run, %025h", CleanStatus);
      errors++;
    end
    if (errors == 0) $display("bist_timing: PASS");
    else $display("bist_timing: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
