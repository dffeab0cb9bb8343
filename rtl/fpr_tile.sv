// ======================================================================
//  fpr_tile.sv
//  Sixteen-lane loop evaluation tile
// ======================================================================

module fpr_tile #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       tile_index,
  input  logic             win_valid,
  input  logic [255:0]     win_data,
  input  logic [9:0]       win_tag,
  input  logic             win_bank,
  input  logic             cfg_valid,
  input  logic             cfg_bank,
  input  logic [2:0]       cfg_tile,
  input  logic [2:0]       cfg_beat,
  input  logic [127:0]     cfg_data,
  output logic             res_valid,
  output logic [9:0]       res_tag,
  output logic             res_bank,
  output logic [LANES-1:0] res_value,
  output logic [LANES-1:0] res_change,
  input  logic             scan_en,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out
);

  localparam int BANK_BITS = 48 * LANES;
  localparam int BEATS     = BANK_BITS / 128;

  // Window input registers
  logic         window_valid;
  logic [255:0] window;
  logic [9:0]   window_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    window     <= win_data;
    window_tag <= win_tag;
  end

  // Configuration input registers
  logic         load_valid;
  logic         load_bank;
  logic [2:0]   load_tile;
  logic [2:0]   load_beat;
  logic [127:0] load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_bank <= cfg_bank;
    load_tile <= cfg_tile;
    load_beat <= cfg_beat;
    load_data <= cfg_data;
  end

  // Beat decode
  logic             load_match;
  logic [BEATS-1:0] beat_write0;
  logic [BEATS-1:0] beat_write1;

  assign load_match = load_valid && (load_tile == tile_index);

  for (genvar b = 0; b < BEATS; b++) begin : g_decode
    assign beat_write0[b] = load_match && !load_bank && (load_beat == 3'(b));
    assign beat_write1[b] = load_match && load_bank && (load_beat == 3'(b));
  end

  // Configuration banks
  logic [BANK_BITS-1:0] bank0;
  logic [BANK_BITS-1:0] bank1;

  fpr_tile_bank #(
    .BEATS (BEATS)
  ) u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_write (beat_write0),
    .beat_data  (load_data),
    .bits       (bank0)
  );

  fpr_tile_bank #(
    .BEATS (BEATS)
  ) u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .beat_write (beat_write1),
    .beat_data  (load_data),
    .bits       (bank1)
  );

  // Current values of this tile
  logic [7:0][LANES-1:0] loop_nets;
  logic [LANES-1:0]      current_next;

  assign loop_nets    = window[8*LANES-1:0];
  assign current_next = loop_nets[tile_index];

  // Bank bit, one copy per lane
  // The window's bank bit is registered once for each lane in both stages, so
  // that a copy drives the bank multiplexers of its own lane only.
  logic [LANES-1:0] window_bank;
  logic [LANES-1:0] gather_bank;

  always_ff @(posedge clk) begin
    window_bank <= {LANES{win_bank}};
    gather_bank <= window_bank;
  end

  // Gather stage control
  logic       gather_valid;
  logic [9:0] gather_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    gather_tag <= window_tag;
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    fpr_tile_lane u_lane (
      .clk          (clk),
      .window       (window),
      .window_bank  (window_bank[k]),
      .current_next (current_next[k]),
      .gather_bank  (gather_bank[k]),
      .config0      (bank0[48*k +: 48]),
      .config1      (bank1[48*k +: 48]),
      .value        (res_value[k]),
      .change       (res_change[k])
    );
  end

  // Result control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= gather_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_tag  <= gather_tag;
    res_bank <= gather_bank[0];
  end

  // Scan ports, rewired by the scan stitch
  assign scan_out = 8'h00;

endmodule
