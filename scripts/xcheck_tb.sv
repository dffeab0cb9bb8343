// ======================================================================
//  xcheck_tb.sv
//  Known control outputs after reset from an unknown start
// ======================================================================

module xcheck_tb;

  localparam time ClockPeriod = 10ns;
  localparam time TestPeriod  = 40ns;
  localparam int  ResetCycles = 16;
  localparam int  EntryCycles = 3;
  localparam int  WatchCycles = 200;
  localparam int  ShownErrors = 10;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(ClockPeriod / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TestPeriod / 2) tck = ~tck;
  end

  // Findings
  int errors;

  task automatic finding(input string text);
    errors++;
    if (errors <= ShownErrors) $display("xcheck: %t %s", $time, text);
  endtask

  function automatic bit known(input logic value);
    return !$isunknown(value);
  endfunction

  // Stimulus and checks
  // The host's input data stays unknown, as it may while valid is low.
  // Outputs are sampled on the falling edge of clk, away from the edges
  // that change them. The plusarg unknown_trst leaves the TAP reset
  // unknown, which must show as a failure.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    errors         = 0;
    host_in_data   = 'x;
    host_in_valid  = 1'b0;
    host_out_ready = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
    tms            = 1'b1;
    tdi            = 1'b0;
    rst_n          = 1'b0;
    trst_n         = $test$plusargs("unknown_trst") ? 1'bx : 1'b0;

    // Both resets at their minimum length
    fork
      begin
        repeat (2) @(posedge tck);
        @(negedge tck);
        if (!$test$plusargs("unknown_trst")) trst_n = 1'b1;
      end
      begin
        for (int cycle = 1; cycle <= ResetCycles; cycle++) begin
          @(negedge clk);
          if (cycle > EntryCycles && (host_in_ready !== 1'b0 || host_out_valid !== 1'b0)) begin
            finding($sformatf("in reset cycle %0d: host_in_ready %b, host_out_valid %b, not 0",
                              cycle, host_in_ready, host_out_valid));
          end
          if (!known(tdo)) begin
            finding($sformatf("in reset cycle %0d: tdo %b", cycle, tdo));
          end
        end
        rst_n = 1'b1;
      end
    join

    // After reset
    for (int cycle = 1; cycle <= WatchCycles; cycle++) begin
      @(negedge clk);
      if (!known(host_in_ready) || !known(host_out_valid) || !known(tdo)) begin
        finding($sformatf("cycle %0d after reset: host_in_ready %b, host_out_valid %b, tdo %b",
                          cycle, host_in_ready, host_out_valid, tdo));
      end
    end

    if (errors == 0) begin
      $display("xcheck: PASS, control outputs 0 in reset and known for %0d cycles after it", WatchCycles);
    end else begin
      $error("xcheck: FAIL, %0d findings", errors);
    end
    $finish;
  end

endmodule
