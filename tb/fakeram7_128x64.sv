// ======================================================================
//  fakeram7_128x64.sv
//  Single-port 128x64 SRAM model with fault planting
// ======================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fpr_sram_faults_pkg::*;

  localparam int WORDS = 128;
  localparam int BITS  = 64;

  logic [BITS-1:0] memory [WORDS];
  string           instance_path;

  initial begin
    instance_path = plain_path($sformatf("%m"));
  end

  function automatic logic [BITS-1:0] with_faults(int word_address, logic [BITS-1:0] word);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_hits(f, instance_path, word_address) && fault_bit[f] >= 0 && fault_bit[f] < BITS) begin
        word[fault_bit[f]] = fault_value[f];
      end
    end
    return word;
  endfunction

  // Read
  // Data is defined only in the cycle after a read. A write, an idle
  // cycle or an unknown enable or address leaves it unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= with_faults(int'(addr_in), memory[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

  // Write
  // A write whose enable or address is unknown spoils every word that it
  // may have reached.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (!$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else begin
        for (int w = 0; w < WORDS; w++) begin
          memory[w] <= 'x;
        end
      end
    end
  end

endmodule
