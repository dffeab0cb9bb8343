// ======================================================================
//  fpr_tile_gate_miter.sv
//  Formal miter of the tile and its clock-gate mutant
// ======================================================================

// Clock gate as the sign-off models it
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module fpr_tile_gate_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         win_valid,
  input  logic [255:0] win_data,
  input  logic [9:0]   win_tag,
  input  logic         win_bank,
  input  logic         cfg_valid,
  input  logic         cfg_bank,
  input  logic [2:0]   cfg_tile,
  input  logic [2:0]   cfg_beat,
  input  logic [127:0] cfg_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in
);

  (* anyconst *) logic [2:0] tile_index;

  // Original and mutant
  logic        gold_valid;
  logic [9:0]  gold_tag;
  logic        gold_bank;
  logic [15:0] gold_value;
  logic [15:0] gold_change;
  logic [7:0]  gold_scan;
  logic        mutant_valid;
  logic [9:0]  mutant_tag;
  logic        mutant_bank;
  logic [15:0] mutant_value;
  logic [15:0] mutant_change;
  logic [7:0]  mutant_scan;

  fpr_tile gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_index (tile_index),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .win_tag    (win_tag),
    .win_bank   (win_bank),
    .cfg_valid  (cfg_valid),
    .cfg_bank   (cfg_bank),
    .cfg_tile   (cfg_tile),
    .cfg_beat   (cfg_beat),
    .cfg_data   (cfg_data),
    .res_valid  (gold_valid),
    .res_tag    (gold_tag),
    .res_bank   (gold_bank),
    .res_value  (gold_value),
    .res_change (gold_change),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (gold_scan)
  );

  fpr_tile_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_index (tile_index),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .win_tag    (win_tag),
    .win_bank   (win_bank),
    .cfg_valid  (cfg_valid),
    .cfg_bank   (cfg_bank),
    .cfg_tile   (cfg_tile),
    .cfg_beat   (cfg_beat),
    .cfg_data   (cfg_data),
    .res_valid  (mutant_valid),
    .res_tag    (mutant_tag),
    .res_bank   (mutant_bank),
    .res_value  (mutant_value),
    .res_change (mutant_change),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan)
  );

  // Clock, one phase per step, low first
  logic phase;

  initial phase = 1'b0;

  always @($global_clock)
    phase <= !phase;

  always @*
    assume (clk == phase);

  // Functional mode
  always @*
    assume (!scan_en);

  // Loading rule
  // The tile samples its ports at the rising step from the values of the
  // low step before it, so the rule is stated on the low steps. A beat must
  // not meet a window on its bank at the window's edge or at the next one.
  logic window_taken;
  logic beat_taken;
  logic last_window;
  logic last_window_bank;

  assign window_taken = rst_n && win_valid;
  assign beat_taken   = rst_n && cfg_valid && cfg_tile == tile_index && cfg_beat < 3'd6;

  initial last_window = 1'b0;

  always @($global_clock)
    if (!clk) begin
      last_window      <= window_taken;
      last_window_bank <= win_bank;
    end

`ifndef NO_RULE
  always @*
    if (!clk && beat_taken) begin
      assume (!(window_taken && win_bank == cfg_bank));
`ifndef SAME_EDGE_ONLY
      assume (!(last_window && last_window_bank == cfg_bank));
`endif
    end
`endif

  // Equal results
  always @* begin
    assert (gold_valid == mutant_valid);
    assert (gold_tag == mutant_tag);
    assert (gold_bank == mutant_bank);
    assert (gold_scan == mutant_scan);
    if (gold_valid) begin
      assert (gold_value == mutant_value);
      assert (gold_change == mutant_change);
    end
  end

  // Reach of the rule
  // A beat 1 of bank 0 lands and is used, and beats come as close to a
  // window on their bank as the rule allows, one edge before it and two
  // edges after it.
  logic [1:0] window_history;
  logic [1:0] window_history_bank;
  logic       last_beat;
  logic       last_beat_bank;

  initial window_history = 2'b00;
  initial last_beat      = 1'b0;

  always @($global_clock)
    if (!clk) begin
      window_history      <= {window_history[0], window_taken};
      window_history_bank <= {window_history_bank[0], win_bank};
      last_beat           <= beat_taken;
      last_beat_bank      <= cfg_bank;
    end

  always @* begin
    cover (gold_valid && !gold_bank && gold_value[5]);
    cover (!clk && window_taken && last_beat && win_bank == last_beat_bank);
    cover (!clk && beat_taken && window_history[1] && window_history_bank[1] == cfg_bank);
  end

endmodule
