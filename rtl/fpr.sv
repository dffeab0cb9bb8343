// ======================================================================
//  fpr.sv
//  Loop and latch fixpoint resolver top level
// ======================================================================

module fpr
  import fpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] host_in_data,
  input  logic         host_in_valid,
  output logic         host_in_ready,
  output logic [127:0] host_out_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  // ====================================================================
  //  Resets
  // ====================================================================

  logic       test_mode;
  logic       core_reset_n;
  logic [7:0] tile_reset_n_q;

  fpr_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  // One register stage for each tile, placed near its pin
  always_ff @(posedge clk) begin
    tile_reset_n_q <= {8{core_reset_n}};
  end

  // ====================================================================
  //  Test access port and memory BIST
  // ====================================================================

  logic        bist_start;
  logic        bist_done;
  logic [98:0] bist_status;
  logic        bist_request;
  logic        bist_active;
  logic        clear_valid;
  logic [6:0]  bist_address;
  logic        bist_write;
  logic        bist_read;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_expect;
  logic [MACROS-1:0] bist_error;
  logic        core_idle;

  fpr_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_status (bist_status)
  );

  fpr_mbist u_mbist (
    .clk          (clk),
    .rst_n_sync   (core_reset_n),
    .start_tck    (bist_start),
    .core_idle    (core_idle),
    .bist_request (bist_request),
    .bist_active  (bist_active),
    .clear_valid  (clear_valid),
    .bist_done    (bist_done),
    .bist_status  (bist_status),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error)
  );

  // ====================================================================
  //  Host input
  // ====================================================================

  logic [127:0] beat_data;
  logic [255:0] write_word;
  logic [7:0]   round_limit;
  logic         queue_full;
  logic         queue_push;
  logic [5:0]   push_instance;
  logic [3:0]   push_program;
  logic [7:0]   push_limit;
  logic [5:0]   query_instance;
  logic [3:0]   query_program;
  logic         instance_busy;
  logic         program_busy;
  logic [5:0]   write_instance;
  logic         boundary_write;
  logic         loop_write_request;
  logic         loop_write_taken;
  logic         program_write_request;
  logic [3:0]   program_write_program;
  logic [2:0]   program_write_macro;
  logic [5:0]   program_write_address;
  logic         program_write_grant;
  logic         limit_write;
  logic [7:0]   limit_value;
  logic         counters_clear;
  logic         error_increment;
  logic         status_request;
  logic         status_pending;
  logic         input_quiet;

  fpr_host_input u_input (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .host_in_data          (host_in_data),
    .host_in_valid         (host_in_valid),
    .host_in_ready         (host_in_ready),
    .beat_data             (beat_data),
    .write_word            (write_word),
    .round_limit           (round_limit),
    .queue_full            (queue_full),
    .queue_push            (queue_push),
    .push_instance         (push_instance),
    .push_program          (push_program),
    .push_limit            (push_limit),
    .query_instance        (query_instance),
    .query_program         (query_program),
    .instance_busy         (instance_busy),
    .program_busy          (program_busy),
    .write_instance        (write_instance),
    .boundary_write        (boundary_write),
    .loop_write_request    (loop_write_request),
    .loop_write_taken      (loop_write_taken),
    .program_write_request (program_write_request),
    .program_write_program (program_write_program),
    .program_write_macro   (program_write_macro),
    .program_write_address (program_write_address),
    .program_write_grant   (program_write_grant),
    .limit_write           (limit_write),
    .limit_value           (limit_value),
    .counters_clear        (counters_clear),
    .error_increment       (error_increment),
    .status_request        (status_request),
    .status_pending        (status_pending),
    .bist_request          (bist_request),
    .quiet                 (input_quiet)
  );

  // ====================================================================
  //  Scheduler
  // ====================================================================

  logic [4:0]            queue_count;
  logic                  load_start;
  logic                  load_bank;
  logic [3:0]            load_program;
  logic                  load_accept;
  logic                  load_done;
  logic                  loader_busy;
  logic                  issue_valid;
  logic [5:0]            issue_instance;
  logic [3:0]            issue_slot;
  logic                  issue_bank;
  logic [SLOTS-1:0]      round_slots;
  logic [SLOTS-1:0]      decide_slots;
  logic                  round_changed;
  logic [SLOTS-1:0]      last_round;
  logic [SLOTS-1:0]      free_slots;
  logic [SLOTS-1:0][5:0] slot_instance;
  logic [SLOTS-1:0][3:0] slot_program;
  logic [SLOTS-1:0][7:0] slot_rounds;
  logic [SLOTS-1:0]      slot_oscillating;
  logic [SLOTS-1:0]      slot_occupied;
  logic [1:0][3:0]       bank_program;
  logic [1:0]            bank_valid;
  logic                  scheduler_idle;

  fpr_scheduler u_scheduler (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .queue_push            (queue_push),
    .push_instance         (push_instance),
    .push_program          (push_program),
    .push_limit            (push_limit),
    .queue_full            (queue_full),
    .queue_count           (queue_count),
    .query_instance        (query_instance),
    .query_program         (query_program),
    .instance_busy         (instance_busy),
    .program_busy          (program_busy),
    .loop_write_request    (loop_write_request),
    .loop_write_taken      (loop_write_taken),
    .program_write_grant   (program_write_grant),
    .program_write_program (program_write_program),
    .clear_valid           (clear_valid),
    .load_start            (load_start),
    .load_bank             (load_bank),
    .load_program          (load_program),
    .load_accept           (load_accept),
    .load_done             (load_done),
    .loader_busy           (loader_busy),
    .issue_valid           (issue_valid),
    .issue_instance        (issue_instance),
    .issue_slot            (issue_slot),
    .issue_bank            (issue_bank),
    .round_slots           (round_slots),
    .decide_slots          (decide_slots),
    .round_changed         (round_changed),
    .last_round            (last_round),
    .free_slots            (free_slots),
    .slot_instance         (slot_instance),
    .slot_program          (slot_program),
    .slot_rounds           (slot_rounds),
    .slot_oscillating      (slot_oscillating),
    .slot_occupied         (slot_occupied),
    .bank_program          (bank_program),
    .bank_valid            (bank_valid),
    .idle                  (scheduler_idle)
  );

  // ====================================================================
  //  Value store
  // ====================================================================

  logic         write_back_enable;
  logic [5:0]   write_back_address;
  logic [127:0] write_back_data;
  logic         west_valid;
  logic [255:0] west_data;
  logic [9:0]   west_tag;
  logic         west_bank;
  logic         east_valid;
  logic [255:0] east_data;
  logic [9:0]   east_tag;
  logic         east_bank;

  fpr_value_store u_values (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .read_enable        (issue_valid),
    .read_address       (issue_instance),
    .read_slot          (issue_slot),
    .read_bank          (issue_bank),
    .loop_write_enable  (write_back_enable),
    .loop_write_address (write_back_address),
    .loop_write_data    (write_back_data),
    .boundary_write     (boundary_write),
    .boundary_address   (write_instance),
    .boundary_data      (write_word[127:0]),
    .west_valid         (west_valid),
    .west_data          (west_data),
    .west_tag           (west_tag),
    .west_bank          (west_bank),
    .east_valid         (east_valid),
    .east_data          (east_data),
    .east_tag           (east_tag),
    .east_bank          (east_bank),
    .bist_active        (bist_active),
    .bist_address       (bist_address),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_pattern       (bist_pattern),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_error         (bist_error[3:0])
  );

  // ====================================================================
  //  Program store and configuration loader
  // ====================================================================

  logic         west_cfg_valid;
  logic         west_cfg_bank;
  logic [2:0]   west_cfg_tile;
  logic [2:0]   west_cfg_beat;
  logic [127:0] west_cfg_data;
  logic         east_cfg_valid;
  logic         east_cfg_bank;
  logic [2:0]   east_cfg_tile;
  logic [2:0]   east_cfg_beat;
  logic [127:0] east_cfg_data;

  fpr_program_store u_programs (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .load_start     (load_start),
    .load_bank      (load_bank),
    .load_program   (load_program),
    .load_accept    (load_accept),
    .load_done      (load_done),
    .loader_busy    (loader_busy),
    .write_request  (program_write_request),
    .write_macro    (program_write_macro),
    .write_address  (program_write_address),
    .write_data     (write_word),
    .write_grant    (program_write_grant),
    .west_cfg_valid (west_cfg_valid),
    .west_cfg_bank  (west_cfg_bank),
    .west_cfg_tile  (west_cfg_tile),
    .west_cfg_beat  (west_cfg_beat),
    .west_cfg_data  (west_cfg_data),
    .east_cfg_valid (east_cfg_valid),
    .east_cfg_bank  (east_cfg_bank),
    .east_cfg_tile  (east_cfg_tile),
    .east_cfg_beat  (east_cfg_beat),
    .east_cfg_data  (east_cfg_data),
    .bist_active    (bist_active),
    .bist_address   (bist_address),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_error     (bist_error[10:5])
  );

  // ====================================================================
  //  Tiles
  // ====================================================================

  // Every tile sees the same window and tag, so the tag and valid of the
  // returned round are taken from tile 1 alone.
  logic                   tile_valid;
  logic [9:0]             tile_tag;
  logic [TILES-1:0][15:0] tile_value;
  logic [TILES-1:0][15:0] tile_change;

  fpr_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[0]),
    .tile_index (3'd0),
    .win_valid  (west_valid),
    .win_data   (west_data),
    .win_tag    (west_tag),
    .win_bank   (west_bank),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_tile   (west_cfg_tile),
    .cfg_beat   (west_cfg_beat),
    .cfg_data   (west_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[0]),
    .res_change (tile_change[0]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[1]),
    .tile_index (3'd1),
    .win_valid  (west_valid),
    .win_data   (west_data),
    .win_tag    (west_tag),
    .win_bank   (west_bank),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_tile   (west_cfg_tile),
    .cfg_beat   (west_cfg_beat),
    .cfg_data   (west_cfg_data),
    .res_valid  (tile_valid),
    .res_tag    (tile_tag),
    .res_bank   (),
    .res_value  (tile_value[1]),
    .res_change (tile_change[1]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[2]),
    .tile_index (3'd2),
    .win_valid  (east_valid),
    .win_data   (east_data),
    .win_tag    (east_tag),
    .win_bank   (east_bank),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_tile   (east_cfg_tile),
    .cfg_beat   (east_cfg_beat),
    .cfg_data   (east_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[2]),
    .res_change (tile_change[2]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[3]),
    .tile_index (3'd3),
    .win_valid  (east_valid),
    .win_data   (east_data),
    .win_tag    (east_tag),
    .win_bank   (east_bank),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_tile   (east_cfg_tile),
    .cfg_beat   (east_cfg_beat),
    .cfg_data   (east_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[3]),
    .res_change (tile_change[3]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile4 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[4]),
    .tile_index (3'd4),
    .win_valid  (west_valid),
    .win_data   (west_data),
    .win_tag    (west_tag),
    .win_bank   (west_bank),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_tile   (west_cfg_tile),
    .cfg_beat   (west_cfg_beat),
    .cfg_data   (west_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[4]),
    .res_change (tile_change[4]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile5 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[5]),
    .tile_index (3'd5),
    .win_valid  (west_valid),
    .win_data   (west_data),
    .win_tag    (west_tag),
    .win_bank   (west_bank),
    .cfg_valid  (west_cfg_valid),
    .cfg_bank   (west_cfg_bank),
    .cfg_tile   (west_cfg_tile),
    .cfg_beat   (west_cfg_beat),
    .cfg_data   (west_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[5]),
    .res_change (tile_change[5]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile6 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[6]),
    .tile_index (3'd6),
    .win_valid  (east_valid),
    .win_data   (east_data),
    .win_tag    (east_tag),
    .win_bank   (east_bank),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_tile   (east_cfg_tile),
    .cfg_beat   (east_cfg_beat),
    .cfg_data   (east_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[6]),
    .res_change (tile_change[6]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  fpr_tile u_tile7 (
    .clk        (clk),
    .rst_n      (tile_reset_n_q[7]),
    .tile_index (3'd7),
    .win_valid  (east_valid),
    .win_data   (east_data),
    .win_tag    (east_tag),
    .win_bank   (east_bank),
    .cfg_valid  (east_cfg_valid),
    .cfg_bank   (east_cfg_bank),
    .cfg_tile   (east_cfg_tile),
    .cfg_beat   (east_cfg_beat),
    .cfg_data   (east_cfg_data),
    .res_valid  (),
    .res_tag    (),
    .res_bank   (),
    .res_value  (tile_value[7]),
    .res_change (tile_change[7]),
    .scan_en    (scan_en),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  // ====================================================================
  //  Collect and decision
  // ====================================================================

  logic                 round_complete;
  logic                 decide;
  logic [3:0]           decide_slot;
  logic [LOOP_NETS-1:0] round_values;

  fpr_collect u_collect (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .result_valid   (tile_valid),
    .result_tag     (tile_tag),
    .result_value   (tile_value),
    .result_change  (tile_change),
    .host_write     (loop_write_taken),
    .host_instance  (write_instance),
    .host_data      (beat_data),
    .last_round     (last_round),
    .round_complete (round_complete),
    .round_slots    (round_slots),
    .round_changed  (round_changed),
    .decide         (decide),
    .decide_slots   (decide_slots),
    .decide_slot    (decide_slot),
    .round_values   (round_values),
    .write_enable   (write_back_enable),
    .write_address  (write_back_address),
    .write_data     (write_back_data)
  );

  // ====================================================================
  //  Result engine
  // ====================================================================

  logic                 result_ready;
  logic                 changes_ready;
  logic [127:0]         result_header;
  logic [127:0]         result_values;
  logic [127:0]         result_changes;
  logic                 result_loaded;
  logic                 result_sent;
  logic [INSTANCES-1:0] previous_valid;
  logic                 engine_idle;

  fpr_result_engine u_results (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .decide           (decide),
    .decide_slots     (decide_slots),
    .decide_slot      (decide_slot),
    .round_values     (round_values),
    .slot_instance    (slot_instance),
    .slot_program     (slot_program),
    .slot_rounds      (slot_rounds),
    .slot_oscillating (slot_oscillating),
    .free_slots       (free_slots),
    .result_ready     (result_ready),
    .changes_ready    (changes_ready),
    .result_header    (result_header),
    .result_values    (result_values),
    .result_changes   (result_changes),
    .result_loaded    (result_loaded),
    .result_sent      (result_sent),
    .clear_valid      (clear_valid),
    .previous_valid   (previous_valid),
    .idle             (engine_idle),
    .bist_active      (bist_active),
    .bist_address     (bist_address),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_pattern     (bist_pattern),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_error       (bist_error[4])
  );

  // ====================================================================
  //  Status and host output
  // ====================================================================

  logic [127:0] status_header;
  logic [127:0] status_detail;
  logic         output_idle;
  logic         oscillating_loaded;

  fpr_status u_status (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .limit_write     (limit_write),
    .limit_value     (limit_value),
    .counters_clear  (counters_clear),
    .error_increment (error_increment),
    .round_limit     (round_limit),
    .round_complete  (round_complete),
    .oscillating_loaded (oscillating_loaded),
    .queue_count     (queue_count),
    .slot_occupied   (slot_occupied),
    .loader_busy     (loader_busy),
    .bist_request    (bist_request),
    .bank_program    (bank_program),
    .bank_valid      (bank_valid),
    .previous_valid  (previous_valid),
    .status_header   (status_header),
    .status_detail   (status_detail)
  );

  fpr_host_output u_output (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .status_request (status_request),
    .status_pending (status_pending),
    .status_header  (status_header),
    .status_detail  (status_detail),
    .result_ready   (result_ready),
    .changes_ready  (changes_ready),
    .result_header  (result_header),
    .result_values  (result_values),
    .result_changes (result_changes),
    .result_loaded  (result_loaded),
    .result_sent    (result_sent),
    .oscillating_loaded (oscillating_loaded),
    .idle           (output_idle)
  );

  // ====================================================================
  //  Core idle for the BIST
  // ====================================================================

  // Registered, because the BIST start fans out widely. One cycle late is
  // safe: with the parser stopped nothing can leave the idle state.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= input_quiet & scheduler_idle & !loader_busy & engine_idle & output_idle;
    end
  end

  // ====================================================================
  //  Scan ports, rewired by the scan stitch
  // ====================================================================

  assign scan_out = 64'd0;

endmodule
