// ======================================================================
//  fpr_tile_tb.sv
//  Self-checking testbench of the evaluation tile
// ======================================================================

`timescale 1ns / 1ps

module fpr_tile_tb;

  import fpr_model_pkg::*;
  import fpr_tb_pkg::*;

  // ====================================================================
  //  Clock, ports and design
  // ====================================================================

  real           period_ns;
  logic          clk;
  logic          rst_n;
  logic [2:0]    tile_index;
  logic          win_valid;
  logic [255:0]  win_data;
  logic [9:0]    win_tag;
  logic          win_bank;
  logic          cfg_valid;
  logic          cfg_bank;
  logic [2:0]    cfg_tile;
  logic [2:0]    cfg_beat;
  logic [127:0]  cfg_data;
  wire           res_valid;
  wire  [9:0]    res_tag;
  wire           res_bank;
  wire  [15:0]   res_value;
  wire  [15:0]   res_change;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;

  fpr_tile dut (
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
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_bank   (res_bank),
    .res_value  (res_value),
    .res_change (res_change),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ====================================================================
  //  Bench state
  // ====================================================================

  // Gap between a window and a load of its bank, either way
  localparam int BANK_GAP = 3;

  fpr_random     random;
  string         test_name;
  int            seed;
  int            cycle;
  int            errors;
  int            checked;
  bit            checking;

  // Reference banks, one known bit for each beat
  tile_config_t  bank [2];
  bit            beat_known [2][6];
  int            last_window [2];
  int            last_load [2];
  int            load_queue [$];
  beat_t         load_data_queue [$];
  int            last_beat;

  // Windows that a test places, with their banks
  bit   [255:0]  window_queue [$];
  bit            window_bank_queue [$];

  // Expected outputs, by cycle modulo 8
  bit            expect_valid  [8];
  bit   [9:0]    expect_tag    [8];
  bit            expect_bank   [8];
  bit   [15:0]   expect_value  [8];
  bit   [15:0]   expect_change [8];

  // Stimulus settings that the test changes
  int            window_percent;
  int            load_percent;
  int            decoy_percent;
  bit            stimulus_on;
  bit            half_toggle;
  int            windows_sent;
  int            beats_sent;

  function automatic bit bank_ready(int b);
    for (int k = 0; k < 6; k++)
      if (!beat_known[b][k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
  endtask

  // Exactly half of the 256 bits set
  function automatic bit [255:0] half_mask();
    int        order [256];
    int        pick;
    int        swap;
    bit [255:0] mask;
    for (int i = 0; i < 256; i++)
      order[i] = i;
    for (int i = 255; i > 0; i--) begin
      pick        = random.below(i + 1);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end
    mask = '0;
    for (int i = 0; i < 128; i++)
      mask[order[i]] = 1'b1;
    return mask;
  endfunction

  // ====================================================================
  //  Checker and driver
  // ====================================================================

  always @(posedge clk) begin
    bit            window_now;
    bit            window_bank;
    bit   [255:0]  window_data;
    bit   [255:0]  next_data;
    beat_t         load_data;
    bit   [15:0]   value;
    bit   [15:0]   change;
    int            slot;
    int            load_bank;
    int            load_tile;
    int            load_beat;
    bit            load_now;

    cycle++;

    // Outputs of this cycle
    slot = cycle % 8;
    if (checking) begin
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      else if (res_valid !== expect_valid[slot])
        fail($sformatf("res_valid %0b, expected %0b", res_valid, expect_valid[slot]));
      else if (res_valid) begin
        checked++;
        if (res_tag !== expect_tag[slot] || res_bank !== expect_bank[slot] ||
            res_value !== expect_value[slot] || res_change !== expect_change[slot])
          fail($sformatf("tag %03h bank %0b value %04h change %04h, expected %03h %0b %04h %04h", res_tag,
                         res_bank, res_value, res_change, expect_tag[slot], expect_bank[slot],
                         expect_value[slot], expect_change[slot]));
      end
    end
    expect_valid[slot] = 1'b0;

    // Inputs sampled at this edge
    if (rst_n === 1'b0) begin
      for (int k = 1; k <= 3; k++)
        expect_valid[(cycle + k) % 8] = 1'b0;
      checking = 1'b1;
    end else if (win_valid === 1'b1) begin
      window_data = win_data;
      tile_evaluate(bank[win_bank], window_data, tile_index, value, change);
      slot = (cycle + 3) % 8;
      expect_valid[slot]  = 1'b1;
      expect_tag[slot]    = win_tag;
      expect_bank[slot]   = win_bank;
      expect_value[slot]  = value;
      expect_change[slot] = change;
    end
    // A beat sampled while rst_n is low is dropped. A beat taken in the cycle before
    // rst_n falls may or may not land.
    if (rst_n === 1'b0 && last_beat >= 0)
      beat_known[last_beat / 8][last_beat % 8] = 1'b0;
    last_beat = -1;
    if (rst_n === 1'b1 && cfg_valid === 1'b1 && cfg_tile == tile_index && cfg_beat < 6) begin
      bank[cfg_bank][128 * cfg_beat +: 128] = cfg_data;
      beat_known[cfg_bank][cfg_beat] = 1'b1;
      last_beat = 8 * cfg_bank + cfg_beat;
    end

    // Next configuration beat: own beats keep clear of windows on their bank
    load_now  = 1'b0;
    load_bank = random.below(2);
    load_beat = random.below(6);
    load_tile = tile_index;
    load_data = random.beat();
    if (load_queue.size() != 0) begin
      if (cycle + 1 - last_window[load_queue[0] / 8] > BANK_GAP) begin
        load_now  = 1'b1;
        load_bank = load_queue[0] / 8;
        load_beat = load_queue[0] % 8;
        load_data = load_data_queue.pop_front();
        void'(load_queue.pop_front());
        last_load[load_bank] = cycle + 1;
      end
    end else if (stimulus_on && random.chance(decoy_percent)) begin
      load_now  = 1'b1;
      load_tile = (tile_index + random.range(1, 7)) % 8;
      load_beat = random.below(8);
    end else if (stimulus_on && random.chance(load_percent) && cycle + 1 - last_window[load_bank] > BANK_GAP) begin
      load_now = 1'b1;
      if (random.chance(10))
        load_beat = random.range(6, 7);
      last_load[load_bank] = cycle + 1;
    end
    if (load_now)
      beats_sent++;
    cfg_valid <= load_now;
    cfg_bank  <= load_bank[0];
    cfg_tile  <= load_tile[2:0];
    cfg_beat  <= load_beat[2:0];
    cfg_data  <= load_data;

    // Next window, on a loaded bank that no load is near
    window_now  = 1'b0;
    window_bank = random.below(2);
    next_data   = half_toggle ? win_data ^ half_mask() : {random.beat(), random.beat()};
    if (window_queue.size() != 0) begin
      window_bank = window_bank_queue[0];
      if (load_queue.size() == 0 && bank_ready(window_bank) && cycle + 1 - last_load[window_bank] > BANK_GAP) begin
        window_now = 1'b1;
        next_data  = window_queue.pop_front();
        void'(window_bank_queue.pop_front());
        last_window[window_bank] = cycle + 1;
      end
    end else if (stimulus_on && load_queue.size() == 0 && random.chance(window_percent)) begin
      if (!bank_ready(window_bank) || cycle + 1 - last_load[window_bank] <= BANK_GAP)
        window_bank = !window_bank;
      if (bank_ready(window_bank) && cycle + 1 - last_load[window_bank] > BANK_GAP) begin
        window_now = 1'b1;
        last_window[window_bank] = cycle + 1;
      end
    end
    if (window_now)
      windows_sent++;
    win_valid <= window_now;
    win_bank  <= window_bank;
    win_data  <= next_data;
    win_tag   <= 10'(random.next());
  end

  // ====================================================================
  //  Test steps
  // ====================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Loads both banks completely with beats for the current index, in random order
  task automatic load_banks();
    int order [12];
    int pick;
    int swap;
    for (int i = 0; i < 12; i++)
      order[i] = (i / 6) * 8 + i % 6;
    for (int i = 11; i > 0; i--) begin
      pick        = random.below(i + 1);
      swap        = order[i];
      order[i]    = order[pick];
      order[pick] = swap;
    end
    @(negedge clk);
    for (int i = 0; i < 12; i++) begin
      load_queue.push_back(order[i]);
      load_data_queue.push_back(random.beat());
    end
    while (load_queue.size() != 0)
      @(negedge clk);
  endtask

  // Loads one bank with an image, beat by beat
  task automatic load_image(int b, tile_config_t image);
    @(negedge clk);
    for (int k = 0; k < 6; k++) begin
      load_queue.push_back(8 * b + k);
      load_data_queue.push_back(image[128 * k +: 128]);
    end
    while (load_queue.size() != 0)
      @(negedge clk);
  endtask

  task automatic send_window(int b, bit [255:0] data);
    window_queue.push_back(data);
    window_bank_queue.push_back(b[0]);
  endtask

  task automatic wait_windows();
    while (window_queue.size() != 0)
      @(negedge clk);
  endtask

  // Beats in every cycle across a reset: those sampled while rst_n is low must be
  // dropped, and the two sampled from the first edge after the release must land
  task automatic reset_loads();
    int beats [14];
    stimulus_on = 1'b0;
    wait_cycles(6);
    for (int i = 0; i < 12; i++)
      beats[i] = (i / 6) * 8 + i % 6;
    beats[12] = random.below(6);
    beats[13] = 8 + random.below(6);
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 14; i++) begin
      load_queue.push_back(beats[i]);
      load_data_queue.push_back(random.beat());
    end
    repeat (13)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (load_queue.size() != 0)
      @(negedge clk);
    stimulus_on = 1'b1;
  endtask

  task automatic pulse_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic set_index(int index);
    bit saved;
    saved       = stimulus_on;
    stimulus_on = 1'b0;
    wait_cycles(6);
    @(negedge clk);
    tile_index = index[2:0];
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 6; k++)
        beat_known[b][k] = 1'b0;
    wait_cycles(2);
    stimulus_on = saved;
  endtask

  // ====================================================================
  //  Runs
  // ====================================================================

  // Every index, both banks, back-to-back windows with loads between
  task automatic run_indices();
    window_percent = 100;
    load_percent   = 4;
    decoy_percent  = 20;
    for (int t = 0; t < 8; t++) begin
      set_index(t);
      load_banks();
      wait_cycles(400);
    end
  endtask

  // Reset in mid-stream; banks keep their contents
  task automatic run_reset();
    window_percent = 100;
    load_percent   = 2;
    decoy_percent  = 10;
    set_index(5);
    load_banks();
    reset_loads();
    wait_cycles(60);
    for (int r = 0; r < 40; r++) begin
      wait_cycles(random.range(5, 30));
      pulse_reset(random.range(1, 3));
    end
    wait_cycles(40);
    set_index(2);
    load_banks();
    load_percent = 0;
    for (int r = 0; r < 8; r++) begin
      wait_cycles(random.range(3, 12));
      pulse_reset(1);
    end
    wait_cycles(20);
    reset_loads();
    wait_cycles(60);
  endtask

  // Every select value of every lane and operand against both values of the bit it
  // names. The four operands of a lane are distinct and the table is their parity,
  // so a wrong operand bit shows in the value.
  task automatic run_selects();
    tile_config_t image;
    bit [255:0]   pattern;
    bit [15:0]    table_bits;
    window_percent = 0;
    load_percent   = 0;
    decoy_percent  = 0;
    set_index(random.below(8));
    for (int c = 0; c < 256; c++) begin
      table_bits = (c % 4 < 2) ? 16'h6996 : 16'h9669;
      for (int k = 0; k < TILE_LANES; k++)
        image[48 * k +: 48] = lane_config(table_bits, (c + k) % 256, (c + 64 + k) % 256, (c + 128 + k) % 256,
                                          (c + 192 + k) % 256);
      load_image(c % 2, image);
      pattern = {random.beat(), random.beat()};
      send_window(c % 2, pattern);
      send_window(c % 2, ~pattern);
      wait_windows();
    end
    wait_cycles(8);
  endtask

  // Power workload: a window in every cycle, half of its bits toggling, no loads
  task automatic run_workload();
    real from_ns;
    real to_ns;
    int  windows;
    int  beats;
    window_percent = 100;
    load_percent   = 0;
    decoy_percent  = 0;
    set_index(random.below(8));
    load_banks();
    half_toggle = 1'b1;
    wait_cycles(20);
    from_ns = $realtime;
    windows = windows_sent;
    beats   = beats_sent;
    wait_cycles(2000);
    to_ns = $realtime;
    half_toggle = 1'b0;
    if (windows_sent - windows != 2000 || beats_sent != beats)
      fail($sformatf("%0d windows and %0d beats in the 2,000 cycles, expected 2,000 and none",
                     windows_sent - windows, beats_sent - beats));
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
  endtask

  // Sparse and dense traffic at random indices
  task automatic run_random();
    for (int phase = 0; phase < 6; phase++) begin
      window_percent = random.range(20, 100);
      load_percent   = random.range(1, 20);
      decoy_percent  = random.range(0, 50);
      set_index(random.below(8));
      load_banks();
      wait_cycles(400);
    end
  endtask

  initial begin
    test_name = "indices";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));

    cycle        = 0;
    last_beat    = -1;
    half_toggle  = 1'b0;
    windows_sent = 0;
    beats_sent   = 0;
    errors       = 0;
    checked      = 0;
    checking     = 1'b0;
    stimulus_on  = 1'b0;
    window_percent = 0;
    load_percent   = 0;
    decoy_percent  = 0;
    for (int b = 0; b < 2; b++) begin
      bank[b]        = '0;
      last_window[b] = -100;
      last_load[b]   = -100;
      for (int k = 0; k < 6; k++)
        beat_known[b][k] = 1'b0;
    end
    for (int s = 0; s < 8; s++)
      expect_valid[s] = 1'b0;

    rst_n      = 1'b0;
    tile_index = 3'd0;
    win_valid  = 1'b0;
    win_data   = '0;
    win_tag    = '0;
    win_bank   = 1'b0;
    cfg_valid  = 1'b0;
    cfg_bank   = 1'b0;
    cfg_tile   = 3'd0;
    cfg_beat   = 3'd0;
    cfg_data   = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    stimulus_on = 1'b1;

    case (test_name)
      "indices":  run_indices();
      "reset":    run_reset();
      "random":   run_random();
      "selects":  run_selects();
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    stimulus_on = 1'b0;
    wait_cycles(8);
    if (checked < 100)
      fail($sformatf("only %0d results checked", checked));
    $display("FIGURE cycles %0d", cycle);
    $display("tile bench %s: %0d results checked, %0d errors", test_name, checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
