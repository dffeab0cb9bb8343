// ======================================================================
//  scan_shift_tb.sv
//  Shift test through every scan chain of the netlist
// ======================================================================

module scan_shift_tb;

  localparam int Chains = 64;
  localparam int MostCycles = 4096;
  localparam int ExtraCycles = 256;
  localparam time Period = 10ns;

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

  // Chain lengths from the chain description
  int length [Chains];
  int longest;
  int shortest;

  task automatic read_chains(input string file);
    int channel;
    string line;
    int chain;
    int in_bit;
    int out_bit;
    int count;
    int found;
    found = 0;
    channel = $fopen(file, "r");
    if (channel == 0) $fatal(1, "scan_shift: cannot open %s", file);
    while (!$feof(channel)) begin
      void'($fgets(line, channel));
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] length %d", chain, in_bit, out_bit, count) == 4) begin
        if (chain < 0 || chain >= Chains || in_bit != chain || out_bit != chain || count < 1 || count > MostCycles)
          $fatal(1, "scan_shift: bad chain line: %s", line);
        length[chain] = count;
        found++;
      end
    end
    $fclose(channel);
    if (found != Chains) $fatal(1, "scan_shift: %0d chains in %s, not %0d", found, file, Chains);
  endtask

  // Pattern
  // Each chain gets its own pseudo-random sequence, so that a swap of two
  // chains or a wrong length shows as a mismatch.
  bit sent [Chains][MostCycles + ExtraCycles];

  initial begin
    clk = 1'b0;
    forever #(Period / 2) clk = ~clk;
  end

  initial begin
    string file;
    int cycles;
    int seed;
    int errors [Chains];
    int checked [Chains];
    int failing;
    int total_checked;
    int total_errors;
    logic expected;

    if (!$value$plusargs("chains=%s", file)) $fatal(1, "scan_shift: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(file);
    longest = 0;
    shortest = MostCycles;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
      shortest = (length[k] < shortest) ? length[k] : shortest;
    end
    cycles = longest + ExtraCycles;
    void'($urandom(seed));
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < Chains; k++) begin
        sent[k][c] = 1'($urandom());
      end
    end

    // Functional inputs idle, TAP held in reset, shift enabled
    host_in_data   = '0;
    host_in_valid  = 1'b0;
    host_out_ready = 1'b0;
    tck            = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    trst_n         = 1'b0;
    rst_n          = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;
    foreach (errors[k]) begin
      errors[k] = 0;
      checked[k] = 0;
    end

    // Shift
    // scan_in changes while clk is low, after scan_out has been read.
    // The value shifted in before edge c leaves scan_out after edge
    // c + length - 1, inverted when the chain has an odd count of
    // flip-flops.
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int k = 0; k < Chains; k++) begin
        if (c >= length[k]) begin
          expected = sent[k][c - length[k]] ^ 1'(length[k] % 2);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", k, c, scan_out[k], expected);
            errors[k]++;
          end
        end
        scan_in[k] = sent[k][c];
      end
    end

    failing = 0;
    total_checked = 0;
    total_errors = 0;
    for (int k = 0; k < Chains; k++) begin
      $display("scan_shift: chain %2d length %4d checked %4d errors %4d", k, length[k], checked[k], errors[k]);
      total_checked += checked[k];
      total_errors += errors[k];
      if (errors[k] != 0 || checked[k] == 0) failing++;
    end
    if (failing != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains wrong, %0d of %0d bits", failing, Chains, total_errors, total_checked);
    end else begin
      $display("scan_shift: PASS, %0d chains of %0d to %0d flip-flops, %0d bits checked",
               Chains, shortest, longest, total_checked);
    end
    $finish;
  end

endmodule
