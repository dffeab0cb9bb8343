// ======================================================================
//  fakeregfile_64x64.sv
//  Two-port 64x64 register file model with fault planting
// ======================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fpr_sram_faults_pkg::*;

  localparam int WORDS = 64;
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
  // Data is defined only in the cycle after a read. An idle cycle or an
  // unknown enable or address leaves it unknown, and so does a read of
  // the word that the write port writes at the same edge (both ports run
  // on one clock in this design).
  logic read_collides;

  assign read_collides = wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in));

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in) && !read_collides) begin
      rdata_out <= with_faults(int'(raddr_in), memory[raddr_in]);
    end else begin
      rdata_out <= 'x;
    end
  end

  // Write
  // A write whose enable or address is unknown spoils every word that it
  // may have reached.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (!$isunknown(waddr_in)) begin
        memory[waddr_in] <= 'x;
      end else begin
        for (int w = 0; w < WORDS; w++) begin
          memory[w] <= 'x;
        end
      end
    end
  end

endmodule
