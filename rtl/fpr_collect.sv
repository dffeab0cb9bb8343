// ======================================================================
//  fpr_collect.sv
//  Tile result collection, convergence decision, write-back
// ======================================================================

module fpr_collect
  import fpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Tile results
  input  logic                 result_valid,
  input  logic [9:0]           result_tag,
  input  logic [LOOP_NETS-1:0] result_value,
  input  logic [LOOP_NETS-1:0] result_change,

  // Host loop-net write
  input  logic                 host_write,
  input  logic [5:0]           host_instance,
  input  logic [127:0]         host_data,

  // Decision
  input  logic [SLOTS-1:0]     last_round,
  output logic                 round_complete,
  output logic [SLOTS-1:0]     round_slots,
  output logic                 round_changed,
  output logic                 decide,
  output logic [SLOTS-1:0]     decide_slots,
  output logic [3:0]           decide_slot,
  output logic [LOOP_NETS-1:0] round_values,

  // Value store write-back (RAM 0 and 1)
  output logic                 write_enable,
  output logic [5:0]           write_address,
  output logic [127:0]         write_data
);

  // ====================================================================
  //  Collect register
  // ====================================================================

  // The change bits are reduced per tile before the register, so the
  // decision cycle sees eight bits instead of 128. The slot is decoded
  // here for the same reason. These registers drive the write port of
  // RAM 0 and 1 and take the core reset.
  logic                 collect_valid;
  logic                 collect_host;
  logic [5:0]           collect_instance;
  logic [3:0]           collect_slot;
  logic [SLOTS-1:0]     collect_slots;
  logic [TILES-1:0]     collect_changed;
  logic [LOOP_NETS-1:0] collect_values;

  logic [SLOTS-1:0] result_slots;
  logic [TILES-1:0] tile_changed;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_decode
    assign result_slots[s] = result_valid & (result_tag[9:6] == 4'(s));
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile_changed
    assign tile_changed[t] = |result_change[TILE_LANES*t +: TILE_LANES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid    <= 1'b0;
      collect_host     <= 1'b0;
      collect_instance <= 6'd0;
      collect_slot     <= 4'd0;
      collect_slots    <= '0;
      collect_changed  <= '0;
      collect_values   <= '0;
    end else begin
      collect_valid    <= result_valid;
      collect_host     <= host_write;
      collect_slot     <= result_tag[9:6];
      collect_slots    <= result_slots;
      collect_changed  <= tile_changed;
      collect_values   <= host_write ? host_data : result_value;
      if (host_write) begin
        collect_instance <= host_instance;
      end else if (result_valid) begin
        collect_instance <= result_tag[5:0];
      end
    end
  end

  // ====================================================================
  //  Decision
  // ====================================================================

  logic changed;

  assign changed = |collect_changed;

  assign round_complete = collect_valid;
  assign round_slots    = collect_slots;
  assign round_changed  = changed;
  assign decide_slots   = collect_slots & (changed ? last_round : {SLOTS{1'b1}});
  assign decide         = collect_valid & (!changed | (|(collect_slots & last_round)));
  assign decide_slot    = collect_slot;
  assign round_values   = collect_values;

  // ====================================================================
  //  Write-back
  // ====================================================================

  assign write_enable  = collect_valid | collect_host;
  assign write_address = collect_instance;
  assign write_data    = collect_values;

endmodule
