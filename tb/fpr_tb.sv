// ======================================================================
//  fpr_tb.sv
//  Self-checking testbench of the resolver
// ======================================================================

`timescale 1ns / 1ps

module fpr_tb;

  import fpr_model_pkg::*;
  import fpr_tb_pkg::*;
  import fpr_sram_faults_pkg::*;

  // ====================================================================
  //  Clocks, ports and design
  // ====================================================================

  localparam real TCK_PERIOD = 40.0;

  // host_in_ready low through a BIST run that finds the core idle
  localparam int  BIST_HELD_CYCLES = 1285;

  // Bounds of the result engine that the status_starve case takes. After the
  // last beat of a result is loaded, the next decided result can be loaded
  // four cycles later, and the case allows five. An admitted instance has
  // decided within ten cycles a round and this margin.
  localparam int  ROUND_SLOTS           = 10;
  localparam int  RESULT_RESTART_CYCLES = 5;
  localparam int  DECIDE_MARGIN_CYCLES  = 30;

  // From the acceptance of a status request to its header load, with the
  // output free and no result ahead
  localparam int  STATUS_ALONE_CYCLES   = 4;

  real           period_ns;
  logic          clk;
  logic          rst_n;
  logic [127:0]  host_in_data;
  logic          host_in_valid;
  wire           host_in_ready;
  wire  [127:0]  host_out_data;
  wire           host_out_valid;
  logic          host_out_ready;
  logic          tck;
  logic          tms;
  logic          tdi;
  wire           tdo;
  logic          trst_n;
  logic          scan_en;
  logic [63:0]   scan_in;
  wire  [63:0]   scan_out;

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
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // ====================================================================
  //  Bench state
  // ====================================================================

  fpr_model      model;
  fpr_random     random;
  string         test_name;
  int            seed;
  int            cycle;
  real           clk_edge_ns;
  real           clk_period_ns;
  int            errors;
  string         trace [$];

  // Input stream
  fpr_packet     send_queue [$];
  fpr_packet     current;
  int            beat_index;
  int            in_gap_percent;
  bit            in_abort;
  int            packets_accepted;
  int            resolves_accepted;
  int            header_accept_cycle;
  int            resolve_accept_cycle [64];
  int            ready_fall_cycle;
  int            ready_rise_cycle;
  bit            last_ready;
  int            held_instance;
  int            held_results;
  int            held_beats;
  int            held_writes;

  // Output stream
  beat_t         out_beats [$];
  int            out_header_cycle;
  int            out_beat_loaded;
  int            out_header_loaded;
  int            out_budget;
  int            out_ready_percent;
  bit            out_hold;
  bit            last_out_valid;
  bit            last_out_ready;
  beat_t         last_out_data;
  int            results_received;
  int            results_of [64];
  int            statuses_received;
  int            result_arrival_cycle [64];
  beat_t         result_header [64];
  int            result_loaded [64];
  beat_t         status_header;
  beat_t         status_counters;
  int            status_loaded;
  bit            counts_seen [int];
  int            result_end_loaded;
  bit            stream_log;
  bit            stream_kinds [$];

  // Status requests always pending (status_starve)
  bit            status_flood;
  bit            starve_watch;
  int            starve_accepts [$];
  int            starve_sent [$];
  int            starve_decide_cycles;
  int            starve_decisions;
  int            starve_violations;
  int            starve_status_run;
  int            starve_longest_run;

  // Resets
  int            low_edges;
  int            high_edges;
  bit            reset_acted;
  bit            in_reset;
  int            fall_cycle;
  int            release_cycle;
  bit            access_waiting;
  int            access_latency;
  int            reset_entry_edges;
  int            reset_exit_edges;

  // Memory BIST and TAP
  bit            start_bit;
  bit            bist_running;
  bit            capture_in_run;
  int            update_cycle;
  int            bist_run_cycles;
  int            bist_held_cycles;
  program_image_t images [16];

  // ====================================================================
  //  Reporting
  // ====================================================================

  function automatic void note(string text);
    trace.push_back($sformatf("%0d: %s", cycle, text));
    if (trace.size() > 40)
      void'(trace.pop_front());
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, text);
    if (errors <= 2) begin
      $display("  packet trace, oldest first:");
      foreach (trace[i])
        $display("    %s", trace[i]);
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // ====================================================================
  //  Streams, once per clock edge
  // ====================================================================

  always @(posedge clk) begin
    string text;
    bit    reset_zone;
    beat_t header;

    cycle++;
    clk_period_ns = $realtime - clk_edge_ns;
    clk_edge_ns   = $realtime;

    // Reset window: the core is in reset from the third edge after rst_n falls
    // to the third edge after it rises
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= reset_entry_edges) begin
        reset_acted = 1'b1;
        in_reset    = 1'b1;
      end
    end else begin
      low_edges = 0;
      high_edges++;
      if (high_edges == 1)
        release_cycle = cycle;
      if (high_edges > reset_exit_edges)
        in_reset = 1'b0;
    end
    reset_zone = (rst_n === 1'b0) || (high_edges <= 3);
    if (in_reset) begin
      check(host_in_ready === 1'b0, "host_in_ready is not low while the core is in reset");
      check(host_out_valid === 1'b0, "host_out_valid is not low while the core is in reset");
    end
    if (reset_acted && !reset_zone) begin
      check(!$isunknown(host_in_ready), "host_in_ready is unknown");
      check(!$isunknown(host_out_valid), "host_out_valid is unknown");
    end

    // Input ready edges
    if (reset_acted && !$isunknown(host_in_ready) && host_in_ready !== last_ready) begin
      if (host_in_ready === 1'b1)
        ready_rise_cycle = cycle;
      else
        ready_fall_cycle = cycle;
      last_ready = host_in_ready;
    end

    // Input beat taken
    if (host_in_valid === 1'b1 && host_in_ready === 1'b1 && current != null) begin
      if (beat_index == 0)
        header_accept_cycle = cycle;

      // A value write held for a busy instance lets one more beat in, and then
      // holds the port until the results outstanding at the write have left
      if (held_instance >= 0) begin
        if (results_of[held_instance] >= held_results) begin
          held_instance = -1;
        end else begin
          held_beats++;
          check(held_beats <= 1,
                $sformatf("beat %0d behind a value write to busy instance %0d taken before its result left",
                          held_beats, held_instance));
        end
      end
      beat_index++;
      model.beat_accepted(cycle);
      if (access_waiting) begin
        access_latency = cycle - release_cycle;
        access_waiting = 1'b0;
      end
      if (beat_index == current.beats.size()) begin
        header = current.beats[0];
        if (header[127:124] == TYPE_VALUE && model.pending[header[5:0]] != 0) begin
          held_instance = header[5:0];
          held_results  = results_of[held_instance] + model.pending[held_instance];
          held_beats    = 0;
          held_writes++;
        end
        text = model.accept(current.beats, cycle);
        note({"in  ", text});
        packets_accepted++;
        if (header[127:124] == TYPE_RESOLVE) begin
          resolves_accepted++;
          resolve_accept_cycle[header[5:0]] = cycle;
          if (starve_watch)
            starve_accepts.push_back(cycle);
        end
        current = null;
      end
    end

    // Next input beat; valid and data hold until taken
    if (in_abort) begin
      current       = null;
      in_abort      = 1'b0;
      host_in_valid <= 1'b0;
    end else if (!(host_in_valid === 1'b1 && host_in_ready !== 1'b1 && current != null)) begin
      if (current == null && send_queue.size() != 0) begin
        current    = send_queue.pop_front();
        beat_index = 0;
      end
      if (current != null && !random.chance(in_gap_percent)) begin
        host_in_valid <= 1'b1;
        host_in_data  <= current.beats[beat_index];
      end else begin
        host_in_valid <= 1'b0;
        host_in_data  <= random.beat();
      end
    end

    // A beat that was not on the port in the last cycle, or replaces one taken in
    // it, was loaded by the edge that ended that cycle
    if (host_out_valid === 1'b1 && !(last_out_valid && !last_out_ready))
      out_beat_loaded = cycle - 1;

    // Output handshake rules
    if (reset_acted && !reset_zone && last_out_valid && !last_out_ready)
      check(host_out_valid === 1'b1 && host_out_data === last_out_data,
            "output beat withdrawn or changed before it was taken");
    if (reset_acted && !reset_zone && host_out_valid === 1'b1)
      check(!$isunknown(host_out_data), "host_out_data is unknown while valid");
    last_out_valid = (host_out_valid === 1'b1) && !reset_zone;
    last_out_ready = (host_out_ready === 1'b1);
    last_out_data  = host_out_data;

    // Output beat taken
    if (reset_acted && host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      if (out_beats.size() == 0) begin
        out_header_cycle  = cycle;
        out_header_loaded = out_beat_loaded;
      end
      out_beats.push_back(host_out_data);
      if (out_budget > 0)
        out_budget--;
      take_output();
    end

    host_out_ready <= !out_hold && out_budget != 0 && random.chance(out_ready_percent);
  end

  // A decided result surely waits at a header load when more of the case's
  // instances have surely decided than have left, and the result engine has
  // had time to present the next one. The first ten resolves take slots at
  // once. Each later one takes the slot that a result frees as it leaves.
  function automatic bit starve_result_waiting(int load_cycle);
    int decided;
    int start;
    if (load_cycle - result_end_loaded < RESULT_RESTART_CYCLES)
      return 1'b0;
    decided = 0;
    foreach (starve_accepts[j]) begin
      if (j < ROUND_SLOTS)
        start = starve_accepts[j];
      else if (j - ROUND_SLOTS < starve_sent.size())
        start = starve_accepts[j] > starve_sent[j - ROUND_SLOTS] ? starve_accepts[j] : starve_sent[j - ROUND_SLOTS];
      else
        break;
      if (start + starve_decide_cycles <= load_cycle)
        decided++;
    end
    return decided > starve_sent.size();
  endfunction

  function automatic void take_output();
    beat_t header;
    string text;
    int    id;
    header = out_beats[0];
    case (header[127:124])
      OUT_RESULT: begin
        if (out_beats.size() < 3)
          return;
        id = header[5:0];
        if (starve_watch) begin
          if (model.last_status && starve_result_waiting(out_header_loaded))
            starve_decisions++;
          if (starve_sent.size() != 0 && starve_status_run > starve_longest_run)
            starve_longest_run = starve_status_run;
          starve_sent.push_back(cycle);
          starve_status_run = 0;
        end
        if (stream_log)
          stream_kinds.push_back(1'b0);
        text = model.check_result(out_beats[0], out_beats[1], out_beats[2], cycle, out_header_loaded);
        note($sformatf("out result instance %0d program %0d rounds %0d %s", id, header[11:8], header[23:16],
                       header[24] ? "oscillating" : "converged"));
        if (text != "")
          fail({$sformatf("result of instance %0d:", id), text});
        results_received++;
        results_of[id]++;
        result_arrival_cycle[id] = out_header_cycle;
        result_header[id]        = header;
        result_loaded[id]        = out_header_loaded;
        result_end_loaded        = out_beat_loaded;
      end
      OUT_STATUS: begin
        if (out_beats.size() < 2)
          return;

        // While a result waits, a status header never follows a status header
        if (starve_watch) begin
          if (model.last_status && starve_result_waiting(out_header_loaded)) begin
            starve_decisions++;
            starve_violations++;
            if (starve_violations == 1)
              fail($sformatf("status header loaded in cycle %0d right behind a status header while a result waited",
                             out_header_loaded));
          end
          starve_status_run++;
        end
        if (stream_log)
          stream_kinds.push_back(1'b1);
        text = model.check_status(out_beats[0], out_beats[1], out_header_cycle, out_header_loaded);
        note($sformatf("out status limit %0d queued %0d slots %03h errors %0d oscillations %0d", header[7:0],
                       header[12:8], header[25:16], header[63:48], header[79:64]));
        if (text != "")
          fail({"status packet:", text});
        statuses_received++;
        status_header   = out_beats[0];
        status_counters = out_beats[1];
        status_loaded   = out_header_loaded;
        counts_seen[int'(out_beats[0][79:64])] = 1'b1;
      end
      default:
        fail($sformatf("output packet of unknown type %0h (%032h)", header[127:124], header));
    endcase
    out_beats.delete();
  endfunction

  // ====================================================================
  //  Host steps
  // ====================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic void send(fpr_packet packet);
    send_queue.push_back(packet);
  endfunction

  function automatic void send_all(fpr_packet packets [$]);
    foreach (packets[i])
      send_queue.push_back(packets[i]);
  endfunction

  task automatic wait_sent();
    while (send_queue.size() != 0 || current != null)
      @(posedge clk);
  endtask

  task automatic wait_results();
    while (model.pending_total != 0 || model.statuses.size() != 0 || out_beats.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_sent();
    wait_results();
  endtask

  // Returns a quarter period after the edge that begins the given cycle, or
  // at once when that cycle has begun
  task automatic wait_until_cycle(int target);
    while (cycle < target) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // Starts exactly at a cycle of the given phase when the port is idle
  task automatic send_at_phase(fpr_packet packet, int phase);
    wait_sent();
    while ((cycle + 1 - release_cycle) % 10 != phase)
      @(posedge clk);
    #(period_ns / 4.0);
    send(packet);
  endtask

  task automatic write_program(int program_number, program_kind_t kind);
    fpr_packet packets [$];
    images[program_number] = make_program(kind, random);
    program_packets(program_number, images[program_number], packets);
    send_all(packets);
  endtask

  function automatic void write_values(int id, beat_t loop, beat_t inputs);
    send(value_write(id, 1'b0, loop));
    send(value_write(id, 1'b1, inputs));
  endfunction

  task automatic get_status(output beat_t header, output beat_t counters);
    int earlier;
    earlier = statuses_received;
    send(status_request());
    while (statuses_received == earlier)
      @(posedge clk);
    header   = status_header;
    counters = status_counters;
  endtask

  // Rewrites the words of the first instances and of the given programs that the model
  // no longer knows, with the model's own contents
  function automatic void repair_memories(int instances, int programs [$]);
    for (int i = 0; i < instances; i++) begin
      if (!model.loop_known[i])
        send(value_write(i, 1'b0, model.loop_values[i]));
      if (!model.boundary_known[i])
        send(value_write(i, 1'b1, model.boundary[i]));
    end
    foreach (programs[p])
      for (int m = 0; m < PROGRAM_RAMS; m++)
        for (int w = 0; w < 4; w++)
          if (!model.word_known[m][4 * programs[p] + w])
            send(program_write(programs[p], m, w, model.program_word[m][4 * programs[p] + w]));
  endfunction

  // Repairs what a resolve would read, then sends it
  function automatic void safe_resolve(int id, int program_number);
    if (!model.loop_known[id])
      send(value_write(id, 1'b0, model.loop_values[id]));
    if (!model.boundary_known[id])
      send(value_write(id, 1'b1, model.boundary[id]));
    for (int m = 0; m < PROGRAM_RAMS; m++)
      for (int w = 0; w < 4; w++)
        if (!model.word_known[m][4 * program_number + w])
          send(program_write(program_number, m, w, model.program_word[m][4 * program_number + w]));
    send(resolve(id, program_number));
  endfunction

  // ====================================================================
  //  Resets
  // ====================================================================

  // rst_n low for the given cycles from an asynchronous point; the access
  // packet goes out in the first cycle after the release
  task automatic core_reset(int low_cycles, fpr_packet access);
    @(posedge clk);
    #(period_ns * (0.15 + 0.007 * random.below(100)));
    core_reset_fall();
    #(period_ns * low_cycles);
    core_reset_rise(access);
  endtask

  function automatic void core_reset_fall();
    rst_n      = 1'b0;
    in_abort   = 1'b1;
    fall_cycle = cycle;
    send_queue.delete();
    note("rst_n falls");
  endfunction

  function automatic void core_reset_rise(fpr_packet access);
    rst_n = 1'b1;
    note({"rst_n rises; unknown now:", model.core_reset(fall_cycle, cycle, bist_running)});
    bist_running  = 1'b0;
    held_instance = -1;
    out_beats.delete();
    if (access != null) begin
      access_waiting = 1'b1;
      access_latency = -1;
      send(access);
    end
  endfunction

  task automatic tap_reset_pulse();
    @(negedge tck);
    #(TCK_PERIOD * (0.1 + 0.003 * random.below(100)));
    trst_n = 1'b0;
    start_bit = 1'b0;
    note("trst_n falls");
    #(2.0 * TCK_PERIOD);
    trst_n = 1'b1;
    note("trst_n rises");
  endtask

  // ====================================================================
  //  Test access port
  // ====================================================================

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_to_idle();
    repeat (5)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], captured[k]);
      check(!$isunknown(tdo), "tdo is unknown while shifting the instruction");
    end
    tap_move(1'b1);
    tap_move(1'b0);
    check(captured == 4'b0101, $sformatf("instruction register captured %04b, expected 0101", captured));
  endtask

  // Notes whether the capture fell inside a BIST run and when Update-DR happened
  task automatic tap_dr(int length, bit [127:0] data_in, output bit [127:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    capture_in_run = bist_running && ready_rise_cycle < ready_fall_cycle;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], data_out[k]);
      check(!$isunknown(tdo), "tdo is unknown while shifting data");
    end
    tap_move(1'b1);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Scans through Pause-IR and Pause-DR, left by Exit2 both ways, and scans with
  // no shift at all, from Run-Test/Idle back to it
  task automatic tap_pauses();
    bit [3:0]   code;
    bit [3:0]   captured;
    bit [31:0]  data_in;
    bit [31:0]  data_out;
    bit [127:0] wide_in;
    bit [127:0] wide_out;

    // IDCODE in two parts of two bits, resumed from Pause-IR
    code = 4'b0001;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_move(1'b1);
    tap_move(1'b0);
    check(captured == 4'b0101, $sformatf("instruction register captured %04b through Pause-IR", captured));

    // The IDCODE register in two halves, resumed from Pause-DR
    data_in = 32'(random.next());
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int k = 0; k < 16; k++)
      tap_step(k == 15, data_in[k], data_out[k]);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    for (int k = 16; k < 32; k++)
      tap_step(k == 31, data_in[k], data_out[k]);
    tap_move(1'b1);
    tap_move(1'b0);
    check(data_out == 32'h2FB1_0001, $sformatf("IDCODE %08h through Pause-DR, expected 2fb10001", data_out));

    // BYPASS, updated from Exit2-IR
    code = 4'b1111;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int k = 0; k < 4; k++)
      tap_step(k == 3, code[k], captured[k]);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    check(captured == 4'b0101, $sformatf("instruction register captured %04b before Exit2-IR", captured));
    wide_in = {random.next(), random.next()};
    tap_dr(16, wide_in, wide_out);
    check(wide_out[0] == 1'b0 && wide_out[15:1] == wide_in[14:0],
          $sformatf("BYPASS updated from Exit2-IR shifted %04h for %04h", wide_out[15:0], wide_in[15:0]));

    // A data scan with no shift: Capture-DR, Exit1-DR, Pause-DR, Exit2-DR, Update-DR
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);

    // An instruction scan with no shift updates the captured 0101, an unused code,
    // over IDCODE
    tap_ir(4'b0001, captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    wide_in = {random.next(), random.next()};
    tap_dr(16, wide_in, wide_out);
    check(wide_out[0] == 1'b0 && wide_out[15:1] == wide_in[14:0],
          $sformatf("code 0101 from an instruction scan with no shift shifted %04h for %04h, not BYPASS",
                    wide_out[15:0], wide_in[15:0]));
  endtask

  task automatic read_idcode(string when);
    bit [127:0] data_out;
    tap_dr(32, 128'(random.next()), data_out);
    check(data_out[31:0] == 32'h2FB1_0001, $sformatf("IDCODE %08h %s, expected 2fb10001", data_out[31:0], when));
  endtask

  // A one-bit register shows the captured 0 and then tdi one step late
  task automatic check_one_bit(bit [3:0] code, string name);
    bit [3:0]   captured;
    bit [127:0] data_in;
    bit [127:0] data_out;
    tap_ir(code, captured);
    data_in = {random.next(), random.next()};
    tap_dr(16, data_in, data_out);
    check(data_out[0] == 1'b0 && data_out[15:1] == data_in[14:0],
          $sformatf("%s (code %04b) shifted %04h for %04h, not a one-bit register", name, code, data_out[15:0],
                    data_in[15:0]));
  endtask

  // MBIST register access; the bits above the start bit are random because they are ignored
  task automatic mbist_access(bit start, output bit [98:0] status);
    bit [3:0]   captured;
    bit [127:0] data_in;
    bit [127:0] data_out;
    tap_ir(4'b1000, captured);
    data_in    = {random.next(), random.next()};
    data_in[0] = start;
    tap_dr(99, data_in, data_out);
    status    = data_out[98:0];
    start_bit = start;
  endtask

  function automatic string macro_name(int m);
    if (m < 4)
      return $sformatf("u_values.u_ram_%0d.u_macro", m);
    if (m == 4)
      return "u_results.u_previous.u_macro";
    return $sformatf("u_programs.u_ram_%0d.u_macro", m - 5);
  endfunction

  // Runs the BIST from the TAP with the host port idle; returns the status read after the run
  task automatic bist_run(output bit [98:0] status, input bit clean);
    bit [98:0]  during;
    bit [127:0] data_in;
    bit [127:0] data_out;
    bit         idle;
    int         start_cycle;
    int         end_cycle;

    capture_in_run = 1'b0;
    wait_sent();
    if (start_bit)
      mbist_access(1'b0, during);
    mbist_access(1'b1, during);
    start_cycle = update_cycle;
    model.bist_started();
    bist_running = 1'b1;
    note("BIST start");
    idle = model.pending_total == 0 && model.statuses.size() == 0 && out_beats.size() == 0 && !out_hold &&
           start_cycle - model.last_any_delivery > SETTLE_CYCLES && start_cycle - header_accept_cycle > SETTLE_CYCLES;

    // Ready falls from the request and rises when the run has ended
    while (ready_fall_cycle < start_cycle && cycle - start_cycle < 400)
      @(posedge clk);
    check(ready_fall_cycle >= start_cycle, "host_in_ready did not fall after the BIST start");

    // A capture in the run reads zero. With the core idle the end is known, and the
    // capture is placed 2 to 47 cycles before it.
    if (idle)
      while (real'(ready_fall_cycle + BIST_HELD_CYCLES - cycle) > 4.0 * TCK_PERIOD / clk_period_ns + 2.0)
        @(posedge tck);
    data_in    = {random.next(), random.next()};
    data_in[0] = 1'b1;
    tap_dr(99, data_in, data_out);
    during = data_out[98:0];
    if (idle)
      check(capture_in_run, "BIST run ended before the capture placed ahead of its stated end");
    if (capture_in_run)
      check(during == '0, $sformatf("BIST status %025h during the run, expected 0", during));
    while (ready_rise_cycle < ready_fall_cycle)
      @(posedge clk);
    end_cycle    = ready_rise_cycle;
    bist_running = 1'b0;
    if (idle)
      check(end_cycle - ready_fall_cycle == BIST_HELD_CYCLES,
            $sformatf("BIST held the idle port for %0d cycles, expected %0d", end_cycle - ready_fall_cycle,
                      BIST_HELD_CYCLES));
    else
      check(end_cycle - ready_fall_cycle >= BIST_HELD_CYCLES,
            $sformatf("BIST held the port for only %0d cycles", end_cycle - ready_fall_cycle));
    check(model.pending_total == 0, "results still outstanding after the BIST run");
    model.bist_finished(clean);
    note($sformatf("BIST end after %0d cycles", end_cycle - ready_fall_cycle));

    bist_run_cycles  = end_cycle - start_cycle;
    bist_held_cycles = end_cycle - ready_fall_cycle;
    mbist_access(1'b1, status);
    $display("BIST run: port held %0d cycles, %0d cycles from the start update, status %025h", bist_held_cycles,
             bist_run_cycles, status);
  endtask

  function automatic void check_bist_status(bit [98:0] status, bit [10:0] failing, int addresses [11]);
    for (int m = 0; m < 11; m++) begin
      check(status[9 * m] == 1'b1, $sformatf("BIST macro %0d not done", m));
      check(status[9 * m + 1] == failing[m], $sformatf("BIST macro %0d fail %0d, expected %0d", m,
                                                       status[9 * m + 1], failing[m]));
      if (failing[m])
        check(status[9 * m + 2 +: 7] == addresses[m], $sformatf("BIST macro %0d first failing address %0d, expected %0d",
                                                              m, status[9 * m + 2 +: 7], addresses[m]));
    end
  endfunction

  // ====================================================================
  //  Random traffic
  // ====================================================================

  int            traffic_instances;
  int            traffic_programs [$];
  int            traffic_limit_max;
  bit            traffic_stop;
  bit            test_go = 1'b0;
  bit            test_done = 1'b0;
  bit            traffic_running;
  bit            tap_busy;
  bit            tap_abort;

  function automatic void random_packet();
    int        choice;
    int        id;
    int        program_number;
    int        m;
    int        w;
    beat_t     payload;
    bit [3:0]  kind;
    program_image_t image;

    choice = random.below(100);
    id     = random.below(traffic_instances);
    if (choice < 24) begin
      send(value_write(id, random.below(2), random.beat()));
    end else if (choice < 56) begin
      program_number = traffic_programs[random.below(traffic_programs.size())];
      safe_resolve(id, program_number);
    end else if (choice < 64) begin
      // New word for a program in use, from a fresh image of some kind
      program_number = traffic_programs[random.below(traffic_programs.size())];
      image = make_program(program_kind_t'(random.below(7)), random);
      m = random.below(PROGRAM_RAMS);
      w = random.below(4);
      send(program_write(program_number, m, w, image_word(image, m, w)));
    end else if (choice < 72) begin
      send(register_write(random.range(1, traffic_limit_max), random.chance(15)));
    end else if (choice < 80) begin
      send(status_request());
    end else if (choice < 85) begin
      // Unknown types
      kind = random.chance(30) ? 4'h0 : 4'(random.range(6, 15));
      send(unknown_packet(kind, random.beat()));
    end else if (choice < 89) begin
      send(program_write(random.below(16), random.range(6, 7), random.below(4), {random.beat(), random.beat()}));
    end else if (choice < 92) begin
      payload = '0;
      payload[8] = random.below(2);
      payload[127:124] = TYPE_REGISTER;
      payload[123:9] = random.chance(50) ? '0 : 115'(random.beat());
      send(unknown_packet(TYPE_REGISTER, payload));
    end else if (choice < 96) begin
      program_number = traffic_programs[random.below(traffic_programs.size())];
      safe_resolve(id, program_number);
    end else begin
      send(value_write(id, random.below(2), random.beat()));
      send(resolve(id, traffic_programs[random.below(traffic_programs.size())]));
    end
  endfunction

  // Stall settings change every phase
  task automatic random_phase(int packets);
    int first;
    in_gap_percent    = random.chance(40) ? 0 : random.range(5, 70);
    out_ready_percent = random.chance(30) ? 100 : random.range(5, 95);
    for (int n = 0; n < packets && !traffic_stop; n++) begin
      while (send_queue.size() > 3)
        @(posedge clk);
      first = send_queue.size();
      random_packet();

      // Reserved header bits are ignored on receipt
      for (int i = first; i < send_queue.size(); i++)
        if (random.chance(20))
          scramble_reserved(send_queue[i], random);
      if (random.chance(2)) begin
        out_hold = 1'b1;
        wait_cycles(random.range(50, 600));
        out_hold = 1'b0;
      end
    end
  endtask

  task automatic start_traffic();
    traffic_stop    = 1'b0;
    traffic_running = 1'b1;
    fork
      begin
        random_phase(1000);
        traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(posedge clk);
    in_gap_percent    = 0;
    out_ready_percent = 100;
  endtask

  task automatic quiet_status();
    beat_t header;
    beat_t counters;
    wait_quiet();
    wait_cycles(SETTLE_CYCLES + 2);
    get_status(header, counters);
  endtask

  // ====================================================================
  //  Runs
  // ====================================================================

  // Ten instances of one program; half the window toggles in every cycle
  task automatic test_workload();
    beat_t     pattern;
    beat_t     first_header;
    beat_t     first_counters;
    beat_t     last_header;
    beat_t     last_counters;
    real       first_ns;
    real       last_ns;
    real       rate;
    longint    round_delta;
    longint    cycle_delta;

    write_program(0, PROGRAM_INVERT);
    pattern = random.beat();
    for (int i = 0; i < 10; i++)
      write_values(i, (i % 2) ? ~pattern : pattern, random.beat());
    send(register_write(255, 1'b1));
    wait_quiet();
    for (int i = 0; i < 10; i++)
      send(resolve(i, 0));
    wait_sent();
    wait_cycles(200);

    first_ns = $realtime;
    get_status(first_header, first_counters);
    wait_cycles(2100);
    last_ns = $realtime;
    get_status(last_header, last_counters);

    check(first_header[25:16] == 10'h3FF && last_header[25:16] == 10'h3FF,
          $sformatf("slots %03h and %03h in the window, expected all ten", first_header[25:16],
                    last_header[25:16]));
    round_delta = longint'(last_counters[63:32]) - longint'(first_counters[63:32]);
    cycle_delta = longint'(last_counters[31:0]) - longint'(first_counters[31:0]);
    check(cycle_delta >= 2000, $sformatf("window of only %0d cycles", cycle_delta));
    rate = 128.0 * real'(round_delta) / real'(cycle_delta);
    $display("FIGURE evaluations_per_cycle %0.3f", rate);
    $display("FIGURE workload_from_ns %0.1f", first_ns);
    $display("FIGURE workload_to_ns %0.1f", last_ns);
    $display("workload: %0d rounds in %0d cycles", round_delta, cycle_delta);
    check(rate >= 128.0 * (1.0 - 2.0 / real'(cycle_delta)), $sformatf("%0.3f evaluations per cycle, expected 128",
                                                                     rate));
    wait_quiet();
  endtask

  // Lone instance; single-instance cases R6 and c2
  task automatic test_lone();
    int  latency [2];
    int  limits [2] = '{20, 120};
    real cycles_per_round;
    int  count;

    write_program(1, PROGRAM_INVERT);
    write_program(2, PROGRAM_COPY);
    write_program(3, PROGRAM_COPY);
    for (int i = 0; i < 8; i++)
      write_values(i, random.beat(), random.beat());
    wait_quiet();

    // Two limits at the same wheel phase, with the program already in a bank
    send(register_write(1, 1'b0));
    send(resolve(0, 1));
    wait_quiet();
    for (int n = 0; n < 2; n++) begin
      send(register_write(limits[n], 1'b0));
      wait_quiet();
      send_at_phase(resolve(0, 1), 3);
      wait_quiet();
      latency[n] = result_arrival_cycle[0] - resolve_accept_cycle[0];
      $display("lone: limit %0d, %0d cycles from request to result", limits[n], latency[n]);
    end
    cycles_per_round = real'(latency[1] - latency[0]) / real'(limits[1] - limits[0]);
    $display("FIGURE lone_round_cycles %0.2f", cycles_per_round);
    check(cycles_per_round > 9.9 && cycles_per_round < 10.1,
          $sformatf("lone instance takes %0.2f cycles per round, expected 10", cycles_per_round));

    // R6: converge, oscillate, converge
    send(register_write(50, 1'b0));
    send(resolve(3, 2));
    send(register_write(3, 1'b0));
    send(resolve(3, 1));
    send(register_write(50, 1'b0));
    send(resolve(3, 2));
    wait_sent();
    check(model.expected[3].size() == 3, "R6 sequence not outstanding");
    if (model.expected[3].size() == 3)
      check(!model.expected[3][0].oscillating && model.expected[3][1].oscillating &&
            !model.expected[3][2].oscillating && model.expected[3][2].changes == '0 &&
            model.expected[3][2].previous_valid, "R6 sequence does not converge, oscillate and converge");
    wait_quiet();

    // c2: a limit write while one resolve runs and another is queued
    send(register_write(60, 1'b0));
    send(resolve(4, 1));
    send(resolve(4, 3));
    send(resolve(4, 1));
    wait_sent();
    wait_cycles(100);
    send(register_write(5, 1'b0));
    send(register_write(0, 1'b1));
    send(resolve(5, 1));
    wait_sent();
    count = 0;
    for (int k = 0; k < model.expected[4].size(); k++)
      if (model.expected[4][k].rounds == 60)
        count++;
    check(count >= 2, "c2 resolves before the limit write do not keep limit 60");
    check(model.expected[5].size() == 1 && model.expected[5][0].rounds == 5, "c2 resolve after the write is not at 5");
    wait_quiet();
    quiet_status();
  endtask

  // Mixed traffic with stalls and malformed packets
  task automatic test_random(int phases);
    traffic_instances = 14;
    traffic_limit_max = 20;
    traffic_programs  = '{0, 5, 9, 14};
    write_program(0, PROGRAM_SETTLE);
    write_program(5, PROGRAM_MIXED);
    write_program(9, PROGRAM_COPY);
    write_program(14, PROGRAM_RANDOM);
    for (int i = 0; i < traffic_instances; i++)
      write_values(i, random.beat(), random.beat());
    send(register_write(12, 1'b1));
    wait_quiet();
    for (int p = 0; p < phases; p++) begin
      random_phase(random.range(40, 90));
      if (p % 4 == 3) begin
        in_gap_percent    = 0;
        out_ready_percent = 100;
        quiet_status();
      end
    end
    in_gap_percent    = 0;
    out_ready_percent = 100;
    quiet_status();

    // The error count saturates. Ten oscillating instances run beside it, 26 times at
    // limit 255, so that the round count passes 65,536 from a clear.
    write_program(3, PROGRAM_INVERT);
    send(register_write(255, 1'b1));
    wait_quiet();
    for (int n = 0; n < 66000; n++) begin
      if (n % 2550 == 0)
        for (int i = 0; i < 10; i++)
          send(resolve(i, 3));
      if (send_queue.size() > 64)
        wait_sent();
      send(unknown_packet(4'(random.range(6, 15)), random.beat()));
    end
    quiet_status();
    check(status_header[63:48] == 16'hFFFF, $sformatf("error count %0d after 66,000 unknown packets",
                                                      status_header[63:48]));
    check(status_counters[63:32] > 32'd65536, $sformatf("round count %0d, expected above 65,536",
                                                        status_counters[63:32]));
  endtask

  // R1 chains that change one tile per round, and R4 program changes
  task automatic test_programs();
    beat_t inputs;
    int    old_program;
    int    new_program;

    // R4: first resolve after reset, no wait for the load
    write_program(4, PROGRAM_RANDOM);
    write_values(0, random.beat(), random.beat());
    send(register_write(6, 1'b0));
    send(resolve(0, 4));
    wait_quiet();

    // R4: alternating one-round programs
    write_program(5, PROGRAM_RANDOM);
    write_program(6, PROGRAM_MIXED);
    for (int i = 1; i < 12; i++)
      write_values(i, random.beat(), random.beat());
    send(register_write(1, 1'b0));
    wait_quiet();
    for (int n = 0; n < 24; n++)
      send(resolve(1 + n % 11, (n % 3 == 2) ? 6 : 4 + n % 2));
    send(register_write(2, 1'b0));
    for (int n = 0; n < 12; n++)
      send(resolve(1 + n % 11, 4 + n % 2));
    wait_quiet();

    // R4: a core reset and a resolve in the first cycle after it
    core_reset(16, resolve(2, 5));
    wait_quiet();
    check(access_latency >= 0 && access_latency <= 16,
          $sformatf("first request after the core reset taken after %0d cycles", access_latency));

    // R1: one lane, so one tile, changes in each round
    write_program(7, PROGRAM_CHAIN_UP);
    write_program(8, PROGRAM_CHAIN_DOWN);
    send(register_write(255, 1'b0));
    for (int i = 20; i < 30; i++) begin
      inputs = random.beat();
      inputs[0] = 1'b1;
      inputs[127] = 1'b1;
      write_values(i, '0, inputs);
    end
    for (int i = 20; i < 25; i++)
      send(resolve(i, 7));
    wait_quiet();
    for (int i = 20; i < 25; i++)
      check(result_header[i][23:16] == 129 && !result_header[i][24],
            $sformatf("chain on instance %0d took %0d rounds, expected 129", i, result_header[i][23:16]));
    for (int i = 25; i < 30; i++)
      send(resolve(i, 8));
    wait_quiet();

    // Random start values: changes in several tiles at once
    for (int i = 20; i < 30; i++)
      write_values(i, random.beat(), random.beat());
    for (int i = 20; i < 30; i++)
      send(resolve(i, 7 + i % 2));
    wait_quiet();

    // A program change waits for the drain. One long instance of the old program
    // takes each slot in turn, behind one-round instances whose results wait at the
    // held output, and a one-round request of the other program must return after
    // it. Both programs take both roles, so that each bank holds the old one.
    write_program(13, PROGRAM_INVERT);
    write_program(14, PROGRAM_INVERT);
    for (int i = 40; i < 52; i++)
      write_values(i, random.beat(), random.beat());
    send(register_write(1, 1'b0));
    send(resolve(40, 13));
    send(resolve(41, 14));
    wait_quiet();
    for (int n = 0; n < 20; n++) begin
      old_program = (n < 10) ? 13 : 14;
      new_program = (n < 10) ? 14 : 13;
      out_hold = 1'b1;
      send(register_write(1, 1'b0));
      for (int k = 0; k < n % 10; k++)
        send(resolve(40 + k, old_program));
      send(register_write(30, 1'b0));
      send(resolve(50, old_program));
      wait_sent();
      wait_cycles(60);
      out_hold = 1'b0;
      send(register_write(1, 1'b0));
      send(resolve(51, new_program));
      wait_quiet();
      check(result_arrival_cycle[51] > result_arrival_cycle[50],
            $sformatf("program %0d returned at cycle %0d, before the drain of program %0d behind %0d slots (%0d)",
                      new_program, result_arrival_cycle[51], old_program, n % 10, result_arrival_cycle[50]));
    end
    quiet_status();
  endtask

  // R2: a value write and at once a resolve of the same instance, at every phase, under full load
  task automatic test_write_resolve();
    bit [9:0] phases;
    int       pairs;
    int       id;
    int       start;
    int       earlier;
    int       latency;

    write_program(9, PROGRAM_INVERT);
    for (int i = 0; i < 40; i++)
      write_values(i, random.beat(), random.beat());
    send(register_write(255, 1'b0));
    wait_quiet();
    for (int i = 30; i < 39; i++)
      send(resolve(i, 9));
    send(register_write(3, 1'b0));
    wait_sent();
    start  = cycle;
    wait_cycles(30);

    phases = '0;
    pairs  = 0;
    while ((pairs < 24 || phases != 10'h3FF) && pairs < 60 && cycle - start < 2300) begin
      id = pairs % 30;
      wait_cycles(pairs % 10 + random.below(3));
      send(value_write(id, pairs % 3 == 2, random.beat()));
      send(resolve(id, 9));
      wait_sent();
      phases[(resolve_accept_cycle[id] - release_cycle) % 10] = 1'b1;
      while (model.pending[id] != 0)
        @(posedge clk);
      pairs++;
    end
    check(model.pending_total == 9, $sformatf("%0d resolves outstanding, expected the nine long ones",
                                              model.pending_total));
    check(phases == 10'h3FF, $sformatf("write-and-resolve pairs covered phases %010b only", phases));
    $display("R2: %0d pairs, phases %010b", pairs, phases);
    wait_quiet();

    // Same with a full input queue behind the pair
    send(register_write(3, 1'b0));
    for (int n = 0; n < 40; n++) begin
      send(value_write(n % 40, n % 2, random.beat()));
      send(resolve(n % 40, 9));
    end
    wait_quiet();

    // A loop-net write lands within a round once a slot is free. Nine long instances
    // run, the tenth slot holds a result at the held output and a request waits for
    // that slot. The write comes at each wheel phase, the output is released as it
    // is taken, and a status request behind it shows when it has landed.
    write_values(40, random.beat(), random.beat());
    for (int p = 0; p < 10; p++) begin
      send(register_write(60, 1'b0));
      for (int i = 30; i < 39; i++)
        send(resolve(i, 9));
      wait_sent();
      out_hold = 1'b1;
      send(register_write(1, 1'b0));
      send(resolve(39, 9));
      send(register_write(20, 1'b0));
      send(resolve(40, 9));
      wait_sent();
      while (host_out_valid !== 1'b1)
        @(posedge clk);
      earlier = packets_accepted;
      send_at_phase(value_write(50, 1'b0, random.beat()), p);
      send(status_request());
      while (packets_accepted == earlier)
        @(posedge clk);
      start    = cycle;
      out_hold = 1'b0;
      earlier  = statuses_received;
      while (statuses_received == earlier && cycle - start < 1000)
        @(posedge clk);
      latency = cycle - start;
      $display("loop-net write at phase %0d: status %0d cycles after the release", p, latency);
      check(latency <= 40, $sformatf("status behind a loop-net write at phase %0d came %0d cycles after the release",
                                     p, latency));
      wait_quiet();
    end
    quiet_status();
  endtask

  // R3 at limits 1 and 255 with c1
  task automatic test_backpressure();
    int earlier;
    int limits [2] = '{1, 255};

    write_program(10, PROGRAM_INVERT);
    write_program(11, PROGRAM_COPY);
    write_program(12, PROGRAM_SETTLE);
    for (int i = 0; i < 64; i++)
      write_values(i, random.beat(), random.beat());
    wait_quiet();

    for (int n = 0; n < 2; n++) begin
      send(register_write(limits[n], 1'b0));
      wait_sent();
      if (limits[n] == 1)
        out_hold = 1'b1;
      for (int i = 0; i < 10; i++)
        send(resolve(10 + i, 10));
      wait_sent();
      if (limits[n] == 255) begin
        wait_cycles(2400);
        out_hold = 1'b1;
        send(register_write(1, 1'b0));
      end

      // Sixteen queue entries behind the held slots, the seventeenth held by the
      // parser and at most one more in the input buffer
      earlier = resolves_accepted;
      for (int i = 0; i < 19; i++)
        send(resolve(30 + i, 10));
      wait_cycles(700);
      $display("backpressure: limit %0d, %0d resolves taken behind ten held slots", limits[n],
               resolves_accepted - earlier);
      check(resolves_accepted - earlier inside {[17:18]},
            $sformatf("%0d resolves taken behind ten held slots, expected 17 or 18", resolves_accepted - earlier));
      wait_cycles(300);
      out_hold = 1'b0;
      wait_quiet();
    end

    // c1: instance 5 retires under backpressure and is requested again
    send(register_write(40, 1'b0));
    wait_sent();
    out_hold = 1'b1;
    send(resolve(5, 11));
    wait_sent();
    wait_cycles(100);
    send(resolve(5, 12));
    send(resolve(6, 12));
    wait_sent();
    wait_cycles(200);
    out_hold = 1'b0;
    wait_quiet();
    check(model.expected[5].size() == 0, "c1 results of instance 5 missing");
    quiet_status();

    // Random backpressure over many short resolves
    out_ready_percent = 20;
    send(register_write(4, 1'b0));
    for (int n = 0; n < 60; n++)
      send(resolve(n, 10 + n % 3));
    wait_quiet();
    out_ready_percent = 100;
    quiet_status();

    test_status_starve();
  endtask

  // R5: a program rewritten during its own load and during its run
  task automatic test_rewrite();
    fpr_packet      packets [$];
    program_image_t image;
    int             delays [5] = '{0, 3, 8, 15, 22};

    for (int p = 0; p < 4; p++)
      write_program(p, PROGRAM_RANDOM);
    write_program(4, PROGRAM_SETTLE);
    for (int i = 0; i < 20; i++)
      write_values(i, random.beat(), random.beat());
    send(register_write(8, 1'b0));
    wait_quiet();

    // During its own load: program 1 is in no bank when its resolve arrives
    for (int n = 0; n < 5; n++) begin
      send(resolve(0, 4));
      wait_quiet();
      send(resolve(1 + n, 1 + n % 3));
      wait_sent();
      wait_cycles(delays[n]);
      image = make_program(PROGRAM_RANDOM, random);
      packets.delete();
      program_packets(1 + n % 3, image, packets);
      if (n % 2 == 1)
        send(packets[random.below(24)]);
      else
        send_all(packets);
      send(resolve(6 + n, 1 + n % 3));
      wait_quiet();
    end

    // During its run
    send(register_write(60, 1'b0));
    send(resolve(10, 2));
    send(resolve(11, 2));
    wait_sent();
    wait_cycles(150);
    image = make_program(PROGRAM_RANDOM, random);
    send(program_write(2, 3, 1, image_word(image, 3, 1)));
    send(resolve(12, 2));
    wait_quiet();

    // Single words of the running program, one after another
    send(register_write(20, 1'b0));
    for (int n = 0; n < 6; n++) begin
      send(resolve(13 + n % 3, 3));
      image = make_program(PROGRAM_RANDOM, random);
      send(program_write(3, n, n % 4, image_word(image, n, n % 4)));
    end
    send(resolve(19, 3));
    wait_quiet();
    quiet_status();
  endtask

  // TAP basics, R7, c3 and a clean BIST run
  task automatic test_bist();
    bit [3:0]  captured;
    bit [98:0] status;
    int        addresses [11];
    int        start;
    beat_t     header;
    beat_t     counters;

    // TAP after reset
    tap_to_idle();
    read_idcode("after TAP reset");
    check_one_bit(4'b1111, "BYPASS");
    for (int code = 0; code < 16; code++)
      if (code != 4'b0001 && code != 4'b1000 && code != 4'b1001 && code != 4'b1111)
        check_one_bit(code[3:0], "unused code");
    check_one_bit(4'b1001, "SCAN");
    tap_ir(4'b0001, captured);
    read_idcode("after IDCODE instruction");
    tap_ir(4'b1111, captured);
    tap_to_idle();
    read_idcode("after Test-Logic-Reset by tms");
    tap_pauses();
    tap_ir(4'b0001, captured);
    read_idcode("after the scans through the pause states");

    // R7: instance 7 converges, BIST, and again without reloading
    write_program(2, PROGRAM_COPY);
    write_values(7, random.beat(), random.beat());
    send(register_write(30, 1'b0));
    send(resolve(7, 2));
    wait_sent();
    bist_run(status, 1'b1);
    check_bist_status(status, '0, addresses);
    send(resolve(7, 2));
    wait_quiet();
    check(result_header[7][25] == 1'b0, "previous values still valid after the BIST");
    write_program(2, PROGRAM_COPY);
    write_values(7, random.beat(), random.beat());
    send(resolve(7, 2));
    send(resolve(7, 2));
    wait_quiet();
    get_status(header, counters);

    // c3: the start bit stays 1 through a core reset of 16 cycles
    write_program(5, PROGRAM_SETTLE);
    for (int i = 0; i < 6; i++)
      write_values(i, random.beat(), random.beat());
    send(resolve(1, 5));
    wait_quiet();
    wait_cycles(20);
    core_reset(16, status_request());
    wait_quiet();
    check(access_latency >= 0 && access_latency <= 16,
          $sformatf("host_in_ready returned %0d cycles after the core reset", access_latency));
    start = cycle;
    wait_cycles(2000);
    check(ready_fall_cycle < start, "host_in_ready fell after the core reset: a BIST run restarted");
    for (int i = 0; i < 6; i++)
      send(resolve(i, 5));
    send(resolve(7, 2));
    wait_quiet();

    // Test mode: the core reset follows rst_n without the synchronizer
    tap_ir(4'b1001, captured);
    reset_entry_edges = 2;
    reset_exit_edges  = 1;
    core_reset(16, status_request());
    wait_quiet();
    reset_entry_edges = 4;
    reset_exit_edges  = 3;
    tap_ir(4'b0001, captured);
    for (int i = 0; i < 6; i++)
      send(resolve(i, 5));
    wait_quiet();

    // A new rising edge starts a second run. The status is requested while a result
    // waits at the output, so its header is loaded after the start and shows it.
    send(register_write(2, 1'b0));
    wait_sent();
    out_hold = 1'b1;
    send(resolve(3, 5));
    wait_sent();
    while (host_out_valid !== 1'b1)
      @(posedge clk);
    send(status_request());
    wait_sent();
    wait_cycles(400);
    fork
      bist_run(status, 1'b1);
      begin
        while (!bist_running)
          @(posedge clk);
        while (ready_fall_cycle < update_cycle)
          @(posedge clk);
        wait_cycles(100);
        note("output released");
        out_hold = 1'b0;
      end
    join
    check(status_header[27] == 1'b1, "status loaded after a BIST start does not show the request");
    check_bist_status(status, '0, addresses);
    quiet_status();
  endtask

  // BIST with planted faults in every macro kind
  task automatic test_faults();
    bit [98:0] status;
    int        addresses [11];
    bit [10:0] failing;
    int        macros [3];
    int        bits [3];
    bit        values [3];
    bit [3:0]  captured;

    tap_to_idle();
    for (int run = 0; run < 2; run++) begin
      if (run == 0)
        macros = '{1, 4, 8};
      else
        macros = '{3, 4, 5};
      failing = '0;
      clear_faults();
      for (int k = 0; k < 3; k++) begin
        addresses[macros[k]] = (k == 1) ? random.below(128) : random.below(64);
        bits[k]   = random.below(k == 2 ? 256 : 64);
        values[k] = random.below(2);
        failing[macros[k]] = 1'b1;
        plant_fault(macro_name(macros[k]), addresses[macros[k]], bits[k], values[k]);
        $display("fault: macro %0d (%s) address %0d bit %0d stuck at %0d", macros[k], macro_name(macros[k]),
                 addresses[macros[k]], bits[k], values[k]);
      end
      bist_run(status, 1'b0);
      check_bist_status(status, failing, addresses);
    end

    // Two faults in one macro. A bit stuck at 1 fails first in up (r0, w1) and one
    // stuck at 0 in up (r1, w0), so of two alike the lower address is reported, and a
    // stuck-at-1 above a stuck-at-0 is reported before it.
    clear_faults();
    failing = '0;
    addresses[2] = random.below(63);
    plant_fault(macro_name(2), addresses[2], random.below(64), 1'b1);
    plant_fault(macro_name(2), random.range(addresses[2] + 1, 63), random.below(64), 1'b1);
    addresses[4] = random.below(64);
    plant_fault(macro_name(4), addresses[4], random.below(64), 1'b0);
    plant_fault(macro_name(4), random.range(64, 127), random.below(64), 1'b0);
    addresses[7] = random.range(1, 63);
    plant_fault(macro_name(7), random.below(addresses[7]), random.below(256), 1'b0);
    plant_fault(macro_name(7), addresses[7], random.below(256), 1'b1);
    failing[2] = 1'b1;
    failing[4] = 1'b1;
    failing[7] = 1'b1;
    for (int f = 0; f < fault_count; f++)
      $display("fault: %s address %0d bit %0d stuck at %0d", fault_path[f], fault_address[f], fault_bit[f],
               fault_value[f]);
    bist_run(status, 1'b0);
    check_bist_status(status, failing, addresses);
    clear_faults();

    // A clean run afterwards clears every fail
    bist_run(status, 1'b1);
    check_bist_status(status, '0, addresses);
    write_program(3, PROGRAM_SETTLE);
    write_values(9, random.beat(), random.beat());
    send(resolve(9, 3));
    wait_quiet();
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // One stuck bit in each macro in turn, after a clean run
  task automatic test_macro_faults();
    int        addresses [11] = '{0, 63, 21, 42, 127, 5, 33, 58, 12, 47, 30};
    int        bits [11]      = '{0, 63, 17, 40, 31, 255, 128, 127, 200, 64, 3};
    bit        values [11]    = '{1, 0, 1, 0, 1, 1, 0, 1, 0, 1, 0};
    bit [98:0] status;
    bit [98:0] clean_status;
    bit [10:0] failing;
    bit        others_pass;
    bit        verdict;
    int        reported;
    int        clean_held;
    int        shortest;
    int        longest;
    int        misses;
    string     rows [$];

    tap_to_idle();
    clear_faults();
    bist_run(clean_status, 1'b1);
    check_bist_status(clean_status, '0, addresses);
    clean_held = bist_held_cycles;
    shortest   = bist_run_cycles;
    longest    = bist_run_cycles;
    $display("FIGURE bist_run_cycles %0d", bist_run_cycles);
    $display("FIGURE bist_held_cycles %0d", bist_held_cycles);

    misses = 0;
    for (int m = 0; m < 11; m++) begin
      clear_faults();
      plant_fault(macro_name(m), addresses[m], bits[m], values[m]);
      $display("fault: macro %0d (%s) address %0d bit %0d stuck at %0d", m, macro_name(m), addresses[m], bits[m],
               values[m]);
      failing    = '0;
      failing[m] = 1'b1;
      bist_run(status, 1'b0);
      check_bist_status(status, failing, addresses);
      check(bist_held_cycles == clean_held,
            $sformatf("BIST run with a fault in macro %0d held the port %0d cycles, clean %0d", m, bist_held_cycles,
                      clean_held));
      shortest = bist_run_cycles < shortest ? bist_run_cycles : shortest;
      longest  = bist_run_cycles > longest ? bist_run_cycles : longest;

      // Every other macro done and passing
      others_pass = 1'b1;
      for (int k = 0; k < 11; k++)
        if (k != m && status[9 * k +: 2] != 2'b01)
          others_pass = 1'b0;
      reported = int'(status[9 * m + 2 +: 7]);
      verdict  = clean_status[9 * m +: 2] == 2'b01 && status[9 * m +: 2] == 2'b11 && reported == addresses[m] &&
                 others_pass;
      if (!verdict)
        misses++;
      rows.push_back($sformatf("%5d  %s  %s  %7d  %3d  %5d  %4d  %8d  %s  %s", m, padded(macro_name(m), 28),
                               padded(clean_status[9 * m +: 2] == 2'b01 ? "pass" : "FAIL", 8), addresses[m], bits[m],
                               values[m], status[9 * m + 1], reported, padded(others_pass ? "pass" : "FAIL", 6),
                               verdict ? "PASS" : "FAIL"));
    end
    clear_faults();

    $display("macro_faults: %5s  %s  %s  %7s  %3s  %5s  %4s  %8s  %s  %s", "macro", padded("instance", 28),
             padded("no fault", 8), "planted", "bit", "stuck", "fail", "reported", padded("others", 6), "verdict");
    foreach (rows[i])
      $display("macro_faults: %s", rows[i]);
    $display("macro_faults: %0d of 11 macros caught at the planted address", 11 - misses);
    $display("macro_faults: port held %0d cycles a run, %0d to %0d cycles from the start update to the end",
             clean_held, shortest, longest);
    $display("macro_faults: 12 runs in %0d cycles, %0.1f us simulated", cycle, $realtime / 1000.0);
  endtask

  // Resets alone and together in mid-traffic, c4, and a core reset in a BIST run
  task automatic test_resets();
    int        delays [12] = '{0, 1, 2, 3, 4, 6, 9, 13, 15, 16, 18, 24};
    int        first;
    int        start;
    bit [98:0] status;
    beat_t     header;
    beat_t     counters;

    traffic_instances = 16;
    traffic_limit_max = 16;
    traffic_programs  = '{0, 5, 9};
    write_program(0, PROGRAM_SETTLE);
    write_program(5, PROGRAM_MIXED);
    write_program(9, PROGRAM_COPY);
    for (int i = 0; i < 16; i++)
      write_values(i, random.beat(), random.beat());
    wait_quiet();
    tap_to_idle();

    // Core reset alone, in traffic
    for (int n = 0; n < 3; n++) begin
      start_traffic();
      wait_cycles(random.range(150, 400));
      if (n == 2)
        out_hold = 1'b1;
      core_reset(16, status_request());
      out_hold = 1'b0;
      wait_cycles(30);
      check(access_latency >= 0 && access_latency <= 16,
            $sformatf("first request after the core reset taken after %0d cycles", access_latency));
      wait_cycles(200);
      stop_traffic();
      wait_quiet();
    end

    // TAP reset alone, in traffic and in a scan, then IDCODE at once
    start_traffic();
    tap_abort = 1'b0;
    tap_busy  = 1'b1;
    fork
      begin
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int k = 0; k < 64 && !tap_abort; k++)
          tap_move(1'b0);
        tap_busy = 1'b0;
      end
    join_none
    wait_cycles(600);
    tap_abort = 1'b1;
    tap_reset_pulse();
    check(!tap_busy, "TAP steps still running after trst_n");
    tap_move(1'b0);
    read_idcode("in the first cycle after trst_n");
    wait_cycles(100);
    stop_traffic();
    wait_quiet();

    // Both together
    start_traffic();
    wait_cycles(random.range(100, 200));
    fork
      core_reset(16, status_request());
      tap_reset_pulse();
    join
    tap_move(1'b0);
    read_idcode("after both resets");
    check(access_latency >= 0 && access_latency <= 16,
          $sformatf("first request after both resets taken after %0d cycles", access_latency));
    wait_cycles(100);
    stop_traffic();
    wait_quiet();

    // c4: resets at varied phases of a program write and a value write
    in_gap_percent = 40;
    for (int n = 0; n < 24; n++) begin
      send(register_write(6, 1'b0));
      repair_memories(4, traffic_programs);
      for (int i = 0; i < 4; i++)
        send(resolve(i, i % 2 ? 5 : 9));
      wait_quiet();
      wait_cycles(SETTLE_CYCLES);
      first = header_accept_cycle;
      if (n % 2 == 0)
        send(program_write(5, n % 6, (n / 2) % 4, {random.beat(), random.beat()}));
      else
        send(value_write(2 + (n / 2) % 2, (n / 2) % 3 == 0, random.beat()));
      send(status_request());
      while (header_accept_cycle == first)
        @(posedge clk);
      wait_cycles(delays[n / 2]);
      core_reset(16, null);
      send(register_write(6, 1'b0));

      // Words the model still knows are read without reloading; the rest first
      for (int i = 0; i < 4; i++)
        if (model.loop_known[i] && model.boundary_known[i] && model.program_known(i % 2 ? 5 : 9))
          send(resolve(i, i % 2 ? 5 : 9));
      wait_quiet();
      repair_memories(4, traffic_programs);
      for (int i = 0; i < 4; i++)
        send(resolve(i, i % 2 ? 5 : 9));
      wait_quiet();
    end
    in_gap_percent = 0;
    repair_memories(4, traffic_programs);
    for (int i = 0; i < 4; i++)
      send(resolve(i, i % 2 ? 5 : 9));
    wait_quiet();

    // Core reset in a BIST run: status not done, no new run from the start bit
    mbist_access(1'b1, status);
    model.bist_started();
    bist_running = 1'b1;
    start = update_cycle;
    while (ready_fall_cycle < start)
      @(posedge clk);
    wait_cycles(300);
    core_reset(16, status_request());
    wait_quiet();
    mbist_access(1'b1, status);
    for (int m = 0; m < 11; m++)
      check(status[9 * m] == 1'b0, $sformatf("BIST macro %0d reads done after a core reset ended the run", m));
    start = cycle;
    wait_cycles(1500);
    check(ready_fall_cycle < start, "a BIST run started again after the core reset");
    get_status(header, counters);
    check(header[27] == 1'b0, "status shows BIST after a core reset ended the run");
    reset_at_bist_end();
    write_program(0, PROGRAM_SETTLE);
    for (int i = 0; i < 4; i++) begin
      write_values(i, random.beat(), random.beat());
      send(resolve(i, 0));
    end
    wait_quiet();

    // A core reset clears every previous-value valid bit, also that of the instance
    // whose converged result left last. Each instance takes that place once.
    write_program(9, PROGRAM_COPY);
    for (int i = 0; i < 64; i++)
      write_values(i, random.beat(), random.beat());
    wait_quiet();
    for (int i = 0; i < 64; i++) begin
      send(resolve(i, 9));
      wait_quiet();
      check(!result_header[i][24], $sformatf("instance %0d did not converge", i));
      wait_cycles(SETTLE_CYCLES);
      core_reset(16, status_request());
      wait_quiet();
    end
    quiet_status();
  endtask

  // rst_n falls in each of the last seven cycles of a BIST run and in the first two
  // after it, timed from the stated length of the run. Every one leaves the status
  // not done, the port open and no new run.
  task automatic reset_at_bist_end();
    bit [3:0]   captured;
    bit [127:0] data_in;
    bit [127:0] data_out;
    bit [98:0]  status;
    int         end_cycle;
    string      level;

    wait_quiet();
    wait_cycles(SETTLE_CYCLES + 2);
    tap_reset_pulse();
    tap_move(1'b0);
    for (int offset = -7; offset <= 1; offset++) begin
      tap_ir(4'b1000, captured);
      data_in    = {random.next(), random.next()};
      data_in[0] = 1'b1;
      tap_dr(99, data_in, data_out);
      start_bit = 1'b1;
      model.bist_started();
      bist_running = 1'b1;
      for (int m = 0; m < 11 && offset > -7; m++)
        check(data_out[9 * m +: 2] == 2'b00, $sformatf("BIST macro %0d status %02b after a core reset at the end of a run",
                                                       m, data_out[9 * m +: 2]));
      while (ready_fall_cycle < update_cycle)
        @(posedge clk);
      end_cycle = ready_fall_cycle + BIST_HELD_CYCLES;
      repeat (end_cycle + offset - cycle)
        @(posedge clk);
      #(period_ns * 0.2);
      level = ready_rise_cycle > ready_fall_cycle ? "high" : "low";
      $display("rst_n falls %0d cycles from the stated end of the BIST run, host_in_ready %s", offset, level);
      core_reset_fall();
      repeat (16)
        @(posedge clk);
      #(period_ns * 0.3);
      core_reset_rise(status_request());
      wait_quiet();
      check(access_latency >= 0 && access_latency <= 16,
            $sformatf("first request after a core reset at the end of a BIST run taken after %0d cycles",
                      access_latency));
      wait_cycles(40);
      check(ready_fall_cycle < release_cycle, "a BIST run started again after a core reset at the end of a run");
      tap_reset_pulse();
      tap_move(1'b0);
    end
    mbist_access(1'b0, status);
    for (int m = 0; m < 11; m++)
      check(status[9 * m +: 2] == 2'b00, $sformatf("BIST macro %0d status %02b after a core reset at the end of a run",
                                                    m, status[9 * m +: 2]));
  endtask

  // trst_n in each clk cycle of the BIST start transfer, and in a run
  task automatic test_tap_crossing();
    bit [3:0]   captured;
    bit [127:0] data_in;
    bit [127:0] data_out;
    bit [98:0]  status;
    bit         ran;
    int         runs;

    write_program(6, PROGRAM_COPY);
    write_values(40, random.beat(), random.beat());
    send(resolve(40, 6));
    wait_quiet();
    tap_to_idle();
    runs = 0;

    for (int k = 0; k < 6; k++) begin
      tap_ir(4'b1000, captured);
      data_in    = {random.next(), random.next()};
      data_in[0] = 1'b1;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int b = 0; b < 99; b++)
        tap_step(b == 98, data_in[b], data_out[b]);
      tap_move(1'b1);

      // Update-DR is the next falling edge of tck
      @(negedge tck);
      update_cycle = cycle;
      model.bist_started();
      bist_running = 1'b1;
      #(period_ns * (real'(k) + 0.3));
      trst_n = 1'b0;
      #(2.0 * TCK_PERIOD);
      trst_n = 1'b1;
      start_bit = 1'b0;

      // A run, if one started, completes
      wait_cycles(300);
      ran = ready_fall_cycle >= update_cycle;
      if (ran) begin
        runs++;
        while (ready_rise_cycle < ready_fall_cycle)
          @(posedge clk);
        check(ready_rise_cycle - ready_fall_cycle >= 1280, "BIST run cut short by trst_n");
      end
      bist_running = 1'b0;
      if (ran)
        model.bist_finished(1'b1);
      else
        model.bist_flag = 1'b0;
      $display("trst_n %0d cycles after the start update: %s", k, ran ? "run completed" : "no run");
      tap_move(1'b0);
      if (ran) begin
        mbist_access(1'b0, status);
        for (int m = 0; m < 11; m++)
          check(status[9 * m +: 2] == 2'b01, $sformatf("BIST macro %0d status %02b after trst_n, expected done",
                                                        m, status[9 * m +: 2]));
        write_program(6, PROGRAM_COPY);
        write_values(40, random.beat(), random.beat());
      end
      send(resolve(40, 6));
      wait_quiet();
    end
    check(runs > 0, "no start survived trst_n in any cycle");

    // trst_n in a running BIST
    mbist_access(1'b1, status);
    model.bist_started();
    bist_running = 1'b1;
    while (ready_fall_cycle < update_cycle)
      @(posedge clk);
    wait_cycles(200);
    tap_reset_pulse();
    while (ready_rise_cycle < ready_fall_cycle)
      @(posedge clk);
    check(ready_rise_cycle - ready_fall_cycle >= 1280, "BIST run cut short by trst_n");
    bist_running = 1'b0;
    model.bist_finished(1'b1);
    tap_move(1'b0);
    mbist_access(1'b0, status);
    for (int m = 0; m < 11; m++)
      check(status[9 * m +: 2] == 2'b01, $sformatf("BIST macro %0d status %02b after trst_n in the run", m,
                                                    status[9 * m +: 2]));
    start_across_core_reset();
    write_program(6, PROGRAM_COPY);
    write_values(40, random.beat(), random.beat());
    send(resolve(40, 6));
    wait_quiet();
    quiet_status();
  endtask

  // rst_n low for 16 cycles around the Update-DR that raises the start bit. The
  // core leaves reset (third clk edge after the release) from two cycles after the
  // update to six before it, and from 17 to 27 cycles before it, where rst_n falls
  // up to eight cycles after the update and the run is under way. A start that rose
  // before the core left reset starts no run, one more than a cycle after it does,
  // and one in the cycle after may.
  task automatic start_across_core_reset();
    bit [3:0]   captured;
    bit [127:0] data_in;
    bit [127:0] data_out;
    bit [98:0]  status;
    bit         ran;
    bit         ran_before;
    real        update_ns;
    int         update_edge;
    int         leave_edge;
    int         runs;
    string      side;
    string      outcome;

    ran_before = 1'b0;
    runs       = 0;
    for (int offset = -2; offset <= 27; offset++) begin
      if (offset == 7)
        offset = 17;
      tap_ir(4'b1000, captured);
      data_in    = {random.next(), random.next()};
      data_in[0] = 1'b1;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int b = 0; b < 99; b++)
        tap_step(b == 98, data_in[b], data_out[b]);

      // What the capture read of the previous step's end
      for (int m = 0; m < 11 && offset > -2; m++)
        check(data_out[9 * m +: 2] == (ran_before ? 2'b01 : 2'b00),
              $sformatf("BIST macro %0d status %02b after the start before step %0d, expected %02b", m,
                        data_out[9 * m +: 2], offset, ran_before ? 2'b01 : 2'b00));

      // Exit1-DR now; Update-DR is the falling tck edge after next
      update_ns   = $realtime + 1.5 * TCK_PERIOD;
      update_edge = cycle + int'($floor((update_ns - clk_edge_ns) / clk_period_ns));
      leave_edge  = update_edge + offset;
      fork
        begin
          tap_move(1'b1);
          @(negedge tck);
          update_cycle = cycle;
          start_bit    = 1'b1;
          model.bist_started();
          bist_running = 1'b1;
          tms = 1'b0;
          @(posedge tck);
        end
        begin
          repeat (leave_edge - 19 - cycle)
            @(posedge clk);
          #(period_ns * 0.2);
          core_reset_fall();
          repeat (16)
            @(posedge clk);
          #(period_ns * 0.3);
          core_reset_rise(status_request());
        end
      join
      check(update_cycle == update_edge, $sformatf("Update-DR after clk edge %0d, placed after %0d", update_cycle,
                                                   update_edge));

      // A run holds host_in_ready low, which may not rise at all between the reset
      // and the run
      while (cycle < (update_cycle > leave_edge ? update_cycle : leave_edge) + 40)
        @(posedge clk);
      ran = host_in_ready !== 1'b1;
      side    = offset < 0 ? "before" : "after";
      outcome = ran ? "run" : "no run";
      $display("core leaves reset %0d cycles %s the start update: %s", offset < 0 ? -offset : offset, side,
               outcome);
      if (offset < 0)
        check(ran, $sformatf("no BIST run from a start %0d cycles after the core left reset", -offset));
      if (offset > 0)
        check(!ran, $sformatf("BIST run from a start %0d cycles before the core left reset", offset));
      if (ran) begin
        runs++;
        while (host_in_ready !== 1'b1)
          @(posedge clk);
        check(cycle - update_cycle > BIST_HELD_CYCLES,
              $sformatf("BIST after a core reset ended %0d cycles after its start", cycle - update_cycle));
        model.bist_finished(1'b1);
      end else begin
        check(access_latency >= 0 && access_latency <= 16,
              $sformatf("first request after the core reset taken after %0d cycles", access_latency));
        if (bist_running)
          model.bist_flag = 1'b0;
      end
      bist_running = 1'b0;
      wait_quiet();
      ran_before = ran;
      tap_reset_pulse();
      tap_move(1'b0);
    end
    check(runs >= 2, "fewer than two runs where the start came after the core left reset");

    mbist_access(1'b0, status);
    for (int m = 0; m < 11; m++)
      check(status[9 * m +: 2] == 2'b00, $sformatf("BIST macro %0d status %02b after a core reset in the run", m,
                                                    status[9 * m +: 2]));
  endtask

  // Oscillation count: converged results, a clear at a count step, a status held at
  // the output, a clear between a status request and its header, saturation
  task automatic test_oscillation();
    int    expected_count;
    int    base;
    int    start;
    int    release_at;
    int    clear_at;
    int    effect;
    int    distance;
    int    first_status;
    bit    distances_seen [int];
    int    held_status;
    int    clear_accept;
    int    second_accept;
    int    saturating;
    int    count;
    int    between;
    string text;

    write_program(2, PROGRAM_INVERT);
    write_program(3, PROGRAM_SETTLE);
    for (int i = 0; i < 64; i++)
      write_values(i, random.beat(), random.beat());
    send(register_write(1, 1'b1));
    wait_quiet();

    // Converged results are not counted. Program 3 settles within 20 rounds, and
    // program 2 inverts every net in every round.
    send(register_write(40, 1'b0));
    for (int i = 0; i < 6; i++)
      send(resolve(i, 3));
    send(register_write(1, 1'b0));
    for (int i = 6; i < 9; i++)
      send(resolve(i, 2));
    quiet_status();
    for (int i = 0; i < 9; i++)
      check(result_header[i][24] == (i >= 6), $sformatf("instance %0d oscillating %0d", i, result_header[i][24]));
    check(status_header[79:64] == 3,
          $sformatf("oscillation count %0d after three oscillating and six converged results", status_header[79:64]));

    // A clear whose edge meets a count step. Result 1 waits in its slot behind result
    // 0 at the held output, and its header is loaded when the host has taken result
    // 0. The clear is sent from 8 cycles before the release to 12 after it, so its
    // edge falls on each side of result 1's count step and once on it. The cycle
    // count of the next status packet gives the clear's cycle, since the clear
    // restarts both counters at one edge.
    for (int offset = -8; offset <= 12; offset++) begin
      out_hold = 1'b1;
      send(resolve(0, 2));
      send(resolve(1, 2));
      wait_sent();
      while (host_out_valid !== 1'b1)
        @(posedge clk);
      wait_cycles(40);
      #(period_ns / 4.0);
      start      = cycle;
      release_at = start + 10;
      clear_at   = release_at + offset;
      while (cycle <= release_at || cycle <= clear_at) begin
        if (cycle == release_at)
          out_hold = 1'b0;
        if (cycle == clear_at) begin
          send(register_write(1, 1'b1));
          send(status_request());
        end
        @(posedge clk);
        #(period_ns / 4.0);
      end
      wait_quiet();
      quiet_status();
      effect = model.clears[$].effect_known ? model.clears[$].effect_cycle : -1;
      check(model.clears[$].effect_known, "clear cycle not known from the status packets behind it");
      check(result_loaded[0] < model.clears[$].accept_cycle,
            "result 0 was not loaded before the clear was accepted");
      distance = result_loaded[1] - effect;
      distances_seen[distance] = 1'b1;
      text = $sformatf("clear accepted %0d cycles from the release and in effect %0d cycles later,",
                       model.clears[$].accept_cycle - release_at, effect - model.clears[$].accept_cycle);
      $display("oscillation: %s result 1 loaded %0d cycles from it, count %0d", text, distance, status_header[79:64]);
      check(status_header[79:64] == (distance >= 0),
            $sformatf("oscillation count %0d with result 1 loaded %0d cycles from the clear", status_header[79:64],
                      distance));
    end
    check(distances_seen.exists(-1) && distances_seen.exists(0) && distances_seen.exists(-2) &&
          distances_seen.exists(1), "the clear did not fall on, before and after result 1's count step");

    // A clear whose edge meets a status header load. One counted result stands
    // from the last clear, and result 0 waits at the held output with a status
    // request behind it. The output is released and a clear sent from 6 cycles
    // before the release to 6 after it. The status header loaded in cycle L shows
    // the state of that cycle: 0 once the clear has acted (L after c), else 2.
    distances_seen.delete();
    for (int offset = -6; offset <= 6; offset++) begin
      send(register_write(1, 1'b1));
      send(resolve(2, 2));
      quiet_status();
      out_hold = 1'b1;
      send(resolve(0, 2));
      wait_sent();
      while (host_out_valid !== 1'b1)
        @(posedge clk);
      first_status = statuses_received;
      send(status_request());
      wait_sent();
      wait_cycles(20);
      #(period_ns / 4.0);
      start      = cycle;
      release_at = start + 10;
      clear_at   = release_at + offset;
      while (cycle <= release_at || cycle <= clear_at) begin
        if (cycle == release_at)
          out_hold = 1'b0;
        if (cycle == clear_at)
          send(register_write(1, 1'b1));
        @(posedge clk);
        #(period_ns / 4.0);
      end
      while (statuses_received == first_status)
        @(posedge clk);
      count    = status_header[79:64];
      distance = status_loaded;
      wait_quiet();
      quiet_status();
      check(model.clears[$].effect_known, "clear cycle not known from the status packet behind it");
      effect   = model.clears[$].effect_known ? model.clears[$].effect_cycle : -1;
      distance = distance - effect;
      distances_seen[distance] = 1'b1;
      $display("oscillation: status header loaded %0d cycles after the clear's cycle, count %0d", distance, count);
      check(count == (distance > 0 ? 0 : 2),
            $sformatf("status loaded %0d cycles after the clear's cycle shows oscillation count %0d", distance, count));
    end
    check(distances_seen.exists(0) && distances_seen.exists(1) && distances_seen.exists(2),
          "no status header loaded in the clear's cycle and in each of the two after it");

    // A status packet held at the output. Result 0 waits at the port under
    // backpressure and nine more wait in their slots when a status is requested. The
    // host takes result 0 alone, so the status header is loaded and then held. Behind
    // it a second status is requested and a clear accepted, both before the second
    // header can be loaded.
    send(register_write(1, 1'b1));
    quiet_status();
    base = status_header[79:64];
    check(base == 0, $sformatf("oscillation count %0d after a clear", base));
    out_hold = 1'b1;
    for (int i = 0; i < 10; i++)
      send(resolve(i, 2));
    wait_sent();
    while (host_out_valid !== 1'b1)
      @(posedge clk);
    wait_cycles(100);
    first_status = statuses_received;
    send(status_request());
    wait_sent();
    wait_cycles(30);
    #(period_ns / 4.0);
    out_budget = 3;
    out_hold   = 1'b0;
    while (!(host_out_valid === 1'b1 && host_out_data[127:124] == OUT_STATUS))
      @(posedge clk);
    held_status = cycle;
    wait_cycles(200);
    check(host_out_valid === 1'b1 && host_out_data[127:124] == OUT_STATUS && host_out_ready !== 1'b1,
          "status header not held at the output");
    send(status_request());
    wait_sent();
    second_accept = header_accept_cycle;
    send(register_write(1, 1'b1));
    wait_sent();
    clear_accept = header_accept_cycle;
    wait_cycles(50);
    out_budget = -1;

    // The held status shows result 0 alone, which was counted while it waited at
    // the port. Behind a status header a waiting result goes first, so exactly one
    // result leaves between the two status packets. The second shows the clear,
    // which came after its request and before its header load, and that result.
    while (statuses_received == first_status)
      @(posedge clk);
    between = results_received;
    check(cycle - held_status >= 250, $sformatf("status header held for only %0d cycles", cycle - held_status));
    check(status_header[79:64] == base + 1, $sformatf("held status shows oscillation count %0d, expected %0d",
                                                      status_header[79:64], base + 1));
    while (statuses_received == first_status + 1)
      @(posedge clk);
    check(second_accept < clear_accept && clear_accept < status_loaded,
          $sformatf("clear accepted in cycle %0d, not between the second request (%0d) and its header load (%0d)",
                    clear_accept, second_accept, status_loaded));
    check(results_received - between == 1, $sformatf("%0d results between the held status and the next",
                                                     results_received - between));
    check(status_header[79:64] == 1, $sformatf("status after a clear in its window and one result shows oscillation count %0d",
                                               status_header[79:64]));
    wait_quiet();
    check(statuses_received == first_status + 2, "status packets beyond the held and the second one");
    quiet_status();
    check(status_header[79:64] == 9, $sformatf("oscillation count %0d after nine results behind the clear, expected 9",
                                               status_header[79:64]));

    // Random backpressure, status requests and clears among oscillating results
    out_ready_percent = 35;
    for (int n = 0; n < 600; n++) begin
      while (send_queue.size() > 8)
        @(posedge clk);
      send(resolve(n % 64, 2));
      if (random.chance(10))
        send(status_request());
      if (random.chance(2))
        send(register_write(1, 1'b1));
    end
    wait_quiet();
    out_ready_percent = 100;

    // Saturation: 65,533 oscillating results from a clear, each followed by a status
    // request, so that status packets show every count from 256 to 65,471, each
    // carry into the high byte among them. The first statuses overtake the results
    // that fill the slots, and the last results leave behind the last status. Then
    // one result at a time.
    send(register_write(1, 1'b1));
    wait_quiet();
    counts_seen.delete();
    saturating = 65533;
    start = cycle;
    for (int n = 0; n < saturating; n++) begin
      while (send_queue.size() > 32)
        @(posedge clk);
      send(resolve(n % 64, 2));
      send(status_request());
    end
    quiet_status();
    $display("oscillation: %0d results in %0d cycles, %0d counts seen in status packets", saturating,
             cycle - start, counts_seen.num());
    for (int k = 256; k < 65472; k++)
      if (!counts_seen.exists(k)) begin
        fail($sformatf("no status packet showed oscillation count %0d on the way to saturation", k));
        break;
      end
    expected_count = saturating;
    for (int n = 0; n < 5; n++) begin
      check(status_header[79:64] == expected_count, $sformatf("oscillation count %0d, expected %0d",
                                                              status_header[79:64], expected_count));
      send(resolve(n, 2));
      expected_count = expected_count < 65535 ? expected_count + 1 : 65535;
      quiet_status();
    end
    check(status_header[79:64] == 16'hFFFF, $sformatf("oscillation count %0d after 65,538 oscillating results",
                                                      status_header[79:64]));

    // Clear at saturation, and reset
    send(register_write(1, 1'b1));
    send(resolve(7, 2));
    quiet_status();
    check(status_header[79:64] == 1, $sformatf("oscillation count %0d after a clear at saturation and one result",
                                               status_header[79:64]));
    send(resolve(8, 2));
    core_reset(16, status_request());
    wait_quiet();
    check(status_header[79:64] == 0, $sformatf("oscillation count %0d after a core reset", status_header[79:64]));
    safe_resolve(9, 2);
    quiet_status();
    check(status_header[79:64] == 1, $sformatf("oscillation count %0d after a core reset and one result",
                                               status_header[79:64]));
  endtask

  // ====================================================================
  //  Status requests that are always pending
  // ====================================================================

  localparam int STARVE_PROGRAM = 15;

  // A new status request waits at the input port as soon as the last one is taken
  task automatic start_status_flood();
    status_flood = 1'b1;
    fork
      while (status_flood) begin
        if (send_queue.size() == 0)
          send(status_request());
        @(posedge clk);
      end
    join_none
  endtask

  // Resolves of count instances at the given limit, then status requests
  // without a break. With held set, the output is held until every instance
  // in a slot has decided. Every result must arrive, and no status header may
  // follow a status header while a result waits.
  task automatic starve_phase(string name, int count, int limit, bit held, int ready_percent);
    int first_result;
    int first_status;
    int start;
    int deadline;

    send(register_write(limit, 1'b0));
    wait_quiet();
    starve_accepts.delete();
    starve_sent.delete();
    starve_decide_cycles = 10 * limit + DECIDE_MARGIN_CYCLES;
    starve_decisions     = 0;
    starve_violations    = 0;
    starve_status_run    = 0;
    starve_longest_run   = 0;
    first_result         = results_received;
    first_status         = statuses_received;
    starve_watch         = 1'b1;

    out_hold = held;
    for (int i = 0; i < count; i++)
      send(resolve(i, STARVE_PROGRAM));
    wait_sent();
    start_status_flood();
    if (held) begin
      wait_cycles(starve_decide_cycles + 100);
      out_hold = 1'b0;
    end
    out_ready_percent = ready_percent;

    start    = cycle;
    deadline = start + count * (10 * limit + 4000 / ready_percent) + 500;
    while (results_received - first_result < count && cycle < deadline)
      @(posedge clk);
    status_flood = 1'b0;
    check(results_received - first_result == count,
          $sformatf("status_starve %s: %0d of %0d results arrived in %0d cycles of status requests", name,
                    results_received - first_result, count, cycle - start));
    wait_quiet();
    out_ready_percent = 100;
    starve_watch      = 1'b0;

    $display("status_starve %s: %0d results and %0d status packets in %0d cycles, %0d header loads behind a status header with a result waiting, at most %0d status packets between two results",
             name, results_received - first_result, statuses_received - first_status, cycle - start,
             starve_decisions, starve_longest_run);
    check(starve_violations == 0,
          $sformatf("status_starve %s: %0d status headers right behind a status header while a result waited", name,
                    starve_violations));
    check(starve_decisions >= count / 2,
          $sformatf("status_starve %s: only %0d header loads behind a status header with a result waiting", name,
                    starve_decisions));
  endtask

  // Reset and one contested header load. The last header before the reset is
  // a status header or a result header. After the reset a resolve and, delay
  // cycles later, a status request are accepted, and status_first tells which
  // packet came first.
  task automatic starve_after_reset(bit status_last, int delay, output bit status_first, output int distance);
    int start;

    if (status_last) begin
      quiet_status();
    end else begin
      send(resolve(40, STARVE_PROGRAM));
      wait_quiet();
    end
    core_reset(16, null);
    wait_until_cycle(release_cycle + 24);
    send(register_write(1, 1'b0));
    send(resolve(41, STARVE_PROGRAM));
    start = cycle;
    wait_until_cycle(start + delay);
    stream_kinds.delete();
    stream_log = 1'b1;
    send(status_request());
    wait_sent();
    distance = header_accept_cycle - resolve_accept_cycle[41];
    wait_quiet();
    stream_log = 1'b0;
    status_first = stream_kinds.size() == 2 && stream_kinds[0];
    check(stream_kinds.size() == 2, $sformatf("%0d packets after the reset, expected a result and a status packet",
                                              stream_kinds.size()));
  endtask

  task automatic test_status_starve();
    int    accept;
    int    earlier;
    bit    first_kind [2];
    int    distance [2];
    bit    seen_status_first;
    int    result_first_runs;
    int    boundary;
    int    delay;
    string order;

    write_program(STARVE_PROGRAM, PROGRAM_INVERT);
    for (int i = 0; i < 26; i++)
      write_values(i, random.beat(), random.beat());
    write_values(40, random.beat(), random.beat());
    write_values(41, random.beat(), random.beat());
    send(register_write(1, 1'b0));
    send(resolve(0, STARVE_PROGRAM));
    wait_quiet();

    // Ten decided results in the slots and sixteen queued, with and without
    // backpressure; then instances that decide while the status requests run
    starve_phase("held, ready 100%", 26, 1, 1'b1, 100);
    starve_phase("held, ready 15%", 26, 1, 1'b1, 15);
    starve_phase("running, ready 100%", 26, 2, 1'b0, 100);
    starve_phase("running, ready 40%", 26, 4, 1'b0, 40);

    // A counter clear leaves the rule alone. A status header waits at the held
    // output while results decide, a clear is accepted and a second status is
    // requested; a result must leave between the two status packets.
    send(register_write(1, 1'b0));
    wait_quiet();
    out_hold = 1'b1;
    stream_kinds.delete();
    stream_log = 1'b1;
    send(status_request());
    wait_sent();
    while (host_out_valid !== 1'b1)
      @(posedge clk);
    for (int i = 0; i < 4; i++)
      send(resolve(i, STARVE_PROGRAM));
    send(register_write(1, 1'b1));
    send(status_request());
    wait_sent();
    wait_cycles(200);
    out_hold = 1'b0;
    wait_quiet();
    stream_log = 1'b0;
    order = "";
    foreach (stream_kinds[k])
      order = {order, stream_kinds[k] ? "S" : "R"};
    $display("status_starve: clear between two status packets, output order %s", order);
    check(order == "SRSRRR", $sformatf("output order %s behind a clear, expected SRSRRR", order));

    // A status request alone goes at once, also right behind a status packet
    for (int n = 0; n < 4; n++) begin
      earlier = statuses_received;
      send(status_request());
      wait_sent();
      accept = header_accept_cycle;
      while (statuses_received == earlier)
        @(posedge clk);
      check(status_loaded - accept <= STATUS_ALONE_CYCLES,
            $sformatf("lone status header loaded %0d cycles after its request, behind a status header",
                      status_loaded - accept));
    end

    // Reset clears the rule's state. The status request comes ever later behind
    // the resolve, and the first packet after the reset must not depend on the
    // kind of the last header before it. At the one delay where both packets
    // become ready in one cycle, a kept state would send the result first.
    seen_status_first = 1'b0;
    result_first_runs = 0;
    boundary          = -1;
    for (delay = 10; delay < 160 && result_first_runs < 4; delay++) begin
      starve_after_reset(1'b1, delay, first_kind[0], distance[0]);
      starve_after_reset(1'b0, delay, first_kind[1], distance[1]);
      check(distance[0] == distance[1], $sformatf("status request %0d and %0d cycles behind the resolve", distance[0],
                                                  distance[1]));
      check(first_kind[0] == first_kind[1],
            $sformatf("status %0d cycles behind the resolve: %s first after a reset behind a status header, %s first behind a result header",
                      distance[0], first_kind[0] ? "status" : "result", first_kind[1] ? "status" : "result"));
      if (first_kind[1]) begin
        seen_status_first = 1'b1;
      end else if (seen_status_first) begin
        if (result_first_runs == 0)
          boundary = distance[1];
        result_first_runs++;
      end
    end
    $display("status_starve: after a reset the result goes first from a status request %0d cycles behind the resolve",
             boundary);
    check(seen_status_first && result_first_runs >= 4,
          "the delays after the reset did not reach both orders");
    quiet_status();
  endtask

  // ====================================================================
  //  Sequence
  // ====================================================================

  initial begin
    test_go   = 1'b0;
    test_done = 1'b0;
    test_name = "random";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed));
    model  = new();

    cycle               = 0;
    clk_edge_ns         = 0.0;
    clk_period_ns       = 0.0;
    errors              = 0;
    current             = null;
    beat_index          = 0;
    in_gap_percent      = 0;
    in_abort            = 1'b0;
    packets_accepted    = 0;
    resolves_accepted   = 0;
    header_accept_cycle = 0;
    ready_fall_cycle    = -1;
    ready_rise_cycle    = -1;
    last_ready          = 1'b0;
    held_instance       = -1;
    held_results        = 0;
    held_beats          = 0;
    held_writes         = 0;
    out_ready_percent   = 100;
    out_hold            = 1'b0;
    out_budget          = -1;
    out_beat_loaded     = 0;
    out_header_loaded   = 0;
    last_out_valid      = 1'b0;
    last_out_ready      = 1'b0;
    last_out_data       = '0;
    results_received    = 0;
    statuses_received   = 0;
    result_end_loaded   = -1000000;
    stream_log          = 1'b0;
    status_flood        = 1'b0;
    starve_watch        = 1'b0;
    starve_decide_cycles = 0;
    starve_decisions    = 0;
    starve_violations   = 0;
    starve_status_run   = 0;
    starve_longest_run  = 0;
    low_edges           = 0;
    high_edges          = 0;
    reset_acted         = 1'b0;
    in_reset            = 1'b0;
    fall_cycle          = 0;
    release_cycle       = 0;
    access_waiting      = 1'b0;
    access_latency      = -1;
    reset_entry_edges   = 4;
    reset_exit_edges    = 3;
    start_bit           = 1'b0;
    bist_running        = 1'b0;
    capture_in_run      = 1'b0;
    update_cycle        = 0;
    traffic_stop        = 1'b0;
    traffic_running     = 1'b0;
    tap_busy            = 1'b0;
    tap_abort           = 1'b0;
    traffic_instances   = 8;
    traffic_limit_max   = 8;
    traffic_programs    = '{0};
    for (int i = 0; i < 64; i++) begin
      resolve_accept_cycle[i] = 0;
      result_arrival_cycle[i] = 0;
      result_header[i]        = '0;
      result_loaded[i]        = 0;
      results_of[i]           = 0;
    end
    clear_faults();

    rst_n          = 1'b0;
    trst_n         = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    host_in_valid  = 1'b0;
    host_in_data   = '0;
    host_out_ready = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Power-on: both resets at their minimum lengths
    #(2.0 * TCK_PERIOD + 1.3);
    trst_n = 1'b1;
    wait_cycles(4);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_cycles(4);
    model.counter_origin      = release_cycle;
    model.counter_origin_late = release_cycle;
    note($sformatf("test %s seed %0d", test_name, seed));

    // Each run sits in its own process below, which keeps the simulator's build small
    test_go = 1'b1;
    wait (test_done);

    wait_quiet();
    wait_cycles(20);
    check(model.pending_total == 0, "results still outstanding at the end");
    check(host_out_valid === 1'b0, "output valid with nothing outstanding");
    $display("oscillation count: %0d status packets compared exactly, %0d within a window", model.oscillation_exact,
             model.oscillation_windows);
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d packets in, %0d results and %0d status packets out, %0d value writes held, %0d errors",
             test_name, packets_accepted, results_received, statuses_received, held_writes, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "lone") begin
      test_lone();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random(30);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "programs") begin
      test_programs();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "write_resolve") begin
      test_write_resolve();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "rewrite") begin
      test_rewrite();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "faults") begin
      test_faults();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "macro_faults") begin
      test_macro_faults();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "tap_crossing") begin
      test_tap_crossing();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "oscillation") begin
      test_oscillation();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "status_starve") begin
      test_status_starve();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"workload", "lone", "random", "programs", "write_resolve", "backpressure", "rewrite",
                            "bist", "faults", "macro_faults", "resets", "tap_crossing", "oscillation",
                            "status_starve"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

  // Watchdog; the oscillation run takes about 360 us to saturate the count
  initial begin
    string name;
    name = "random";
    void'($value$plusargs("test=%s", name));
    #(name == "oscillation" ? 800000.0 : 400000.0);
    $display("ERROR: watchdog expired at cycle %0d: %0d results outstanding, %0d packets waiting, ready %b, valid %b",
             cycle, model.pending_total, send_queue.size(), host_in_ready, host_out_valid);
    foreach (trace[i])
      $display("    %s", trace[i]);
    $display("BENCH FAIL");
    $finish;
  end

  // Too many errors end the run early
  always @(posedge clk)
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end

endmodule
