// ======================================================================
//  fpr_model_pkg.sv
//  Reference model of the resolver
// ======================================================================

package fpr_model_pkg;

  // ====================================================================
  //  Packet formats
  // ====================================================================

  localparam bit [3:0] TYPE_VALUE    = 4'h1;
  localparam bit [3:0] TYPE_RESOLVE  = 4'h2;
  localparam bit [3:0] TYPE_PROGRAM  = 4'h3;
  localparam bit [3:0] TYPE_REGISTER = 4'h4;
  localparam bit [3:0] TYPE_STATUS   = 4'h5;

  localparam bit [3:0] OUT_RESULT    = 4'h1;
  localparam bit [3:0] OUT_STATUS    = 4'h2;

  localparam int INSTANCES       = 64;
  localparam int PROGRAM_RAMS    = 6;
  localparam int PROGRAM_WORDS   = 64;
  localparam int TILES           = 8;
  localparam int TILE_LANES      = 16;
  localparam int ERROR_MAX       = 65535;
  localparam int OSCILLATION_MAX = 65535;

  // A write that was never held has landed this many cycles after its last beat
  localparam int LANDING_CYCLES = 16;

  // An instance whose result left this recently may still be busy, so its
  // valid bit is not compared and a write to it may have been held
  localparam int SETTLE_CYCLES = 16;

  // A register write takes effect within this many cycles of its acceptance, or of
  // the next packet's acceptance when it waited in the input buffer behind a held
  // packet, as the cycle-count window also takes
  localparam int EFFECT_CYCLES = 8;

  typedef bit [127:0] beat_t;
  typedef bit [767:0] tile_config_t;
  typedef tile_config_t program_image_t [TILES];

  // ====================================================================
  //  Lane and tile function
  // ====================================================================

  function automatic bit lane_value(bit [47:0] lane_config, bit [255:0] window);
    bit [3:0] operands;
    for (int j = 0; j < 4; j++)
      operands[j] = window[lane_config[16 + 8 * j +: 8]];
    return lane_config[operands];
  endfunction

  function automatic void tile_evaluate(tile_config_t bank, bit [255:0] window, int tile_index,
                                        output bit [15:0] value, output bit [15:0] change);
    for (int k = 0; k < TILE_LANES; k++) begin
      value[k]  = lane_value(bank[48 * k +: 48], window);
      change[k] = value[k] ^ window[TILE_LANES * tile_index + k];
    end
  endfunction

  // ====================================================================
  //  Program image mapping
  // ====================================================================

  function automatic int west_tile(int k);
    int tiles [4] = '{0, 1, 4, 5};
    return tiles[k];
  endfunction

  function automatic int east_tile(int k);
    int tiles [4] = '{2, 3, 6, 7};
    return tiles[k];
  endfunction

  // Tiles and beat that word w of program macro m carries
  function automatic void word_place(int macro_index, int word, output int low_tile, output int high_tile,
                                     output int beat);
    int j;
    j         = 4 * macro_index + word;
    low_tile  = west_tile(j / 6);
    high_tile = east_tile(j / 6);
    beat      = j % 6;
  endfunction

  function automatic bit [255:0] image_word(program_image_t image, int macro_index, int word);
    int low_tile;
    int high_tile;
    int beat;
    word_place(macro_index, word, low_tile, high_tile, beat);
    return {image[high_tile][128 * beat +: 128], image[low_tile][128 * beat +: 128]};
  endfunction

  function automatic bit [47:0] image_lane(program_image_t image, int lane);
    return image[lane / TILE_LANES][48 * (lane % TILE_LANES) +: 48];
  endfunction

  // ====================================================================
  //  Expected packets
  // ====================================================================

  class fpr_expected_result;
    int          order;
    int          accept_cycle;
    int          statuses_before;
    int          instance_id;
    int          program_number;
    int          rounds;
    bit          oscillating;
    bit          previous_valid;
    beat_t       values;
    beat_t       changes;
    bit          predictable;
  endclass

  class fpr_expected_status;
    int          order;
    int          accept_cycle;
    bit [255:0]  limits_seen;
    int          errors_low;
    int          errors_high;
    bit [63:0]   valid_bits;
    bit [63:0]   valid_mask;
    bit          quiet;
    bit          resolve_in_window;
    bit          rounds_known;
    longint      rounds;
    int          counter_origin;
    int          counter_origin_late;
    bit [15:0]   loadable;
    bit          bist_in_window;
    bit          clear_in_window;
    int          clear_origin;
    int          clears_before;
    int          beat_number;
    bit          effect_known;
    int          effect_cycle;
  endclass

  // A counter clear; it takes effect in a cycle from its acceptance to latest_cycle
  class fpr_clear_record;
    int          accept_cycle;
    bit          closed;
    int          latest_cycle;
    bit          effect_known;
    int          effect_cycle;
  endclass

  class fpr_write_record;
    int          order;
    int          cycle;
    bit          is_program;
    bit          held;
    int          first;
    int          second;
  endclass

  // ====================================================================
  //  Resolver model
  // ====================================================================

  class fpr_model;

    // Memories and what the model knows of them
    beat_t       loop_values    [INSTANCES];
    beat_t       boundary       [INSTANCES];
    bit          loop_known     [INSTANCES];
    bit          boundary_known [INSTANCES];
    bit [255:0]  program_word   [PROGRAM_RAMS][PROGRAM_WORDS];
    bit          word_known     [PROGRAM_RAMS][PROGRAM_WORDS];
    beat_t       previous       [INSTANCES];
    bit          previous_valid [INSTANCES];
    bit          previous_known [INSTANCES];

    // Registers and counters
    int          round_limit;
    int          error_count;
    longint      rounds_since_clear;
    bit          rounds_exact;
    int          counter_origin;
    int          counter_origin_late;
    bit          origin_open;
    bit [15:0]   loadable;
    bit          resolve_since_clear;
    bit          bist_flag;

    // Header load cycles of the oscillating results that left since reset, in stream
    // order, and the counter clears since reset
    int              oscillation_loads [$];
    fpr_clear_record clears [$];

    // Bookkeeping of the output stream
    bit          last_status;
    int          beats_accepted;
    int          pending        [INSTANCES];
    int          pending_total;
    int          last_delivery  [INSTANCES];
    int          last_any_delivery;
    int          packet_count;
    int          status_accepted;
    int          status_delivered;
    int          oscillation_exact;
    int          oscillation_windows;

    fpr_expected_result expected [INSTANCES][$];
    fpr_expected_status statuses [$];
    fpr_write_record    write_log [$];

    function new();
      for (int i = 0; i < INSTANCES; i++) begin
        loop_values[i]    = '0;
        boundary[i]       = '0;
        loop_known[i]     = 1'b0;
        boundary_known[i] = 1'b0;
        previous[i]       = '0;
      end
      for (int m = 0; m < PROGRAM_RAMS; m++)
        for (int w = 0; w < PROGRAM_WORDS; w++) begin
          program_word[m][w] = '0;
          word_known[m][w]   = 1'b0;
        end
      packet_count        = 0;
      beats_accepted      = 0;
      status_accepted     = 0;
      status_delivered    = 0;
      oscillation_exact   = 0;
      oscillation_windows = 0;
      clear_core(0);
    endfunction

    // ------------------------------------------------------------------
    //  State that a core reset clears
    // ------------------------------------------------------------------

    function void clear_core(int origin);
      for (int i = 0; i < INSTANCES; i++) begin
        previous_valid[i] = 1'b0;
        previous_known[i] = 1'b1;
        pending[i]        = 0;
        last_delivery[i]  = -1000000;
        expected[i].delete();
      end
      statuses.delete();
      oscillation_loads.delete();
      clears.delete();
      last_any_delivery    = -1000000;
      last_status          = 1'b0;
      status_delivered     = status_accepted;
      pending_total        = 0;
      round_limit          = 255;
      error_count          = 0;
      rounds_since_clear   = 0;
      rounds_exact         = 1'b1;
      counter_origin       = origin;
      counter_origin_late  = origin;
      origin_open          = 1'b0;
      loadable             = '0;
      resolve_since_clear  = 1'b0;
      bist_flag            = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    //  Program image of the store
    // ------------------------------------------------------------------

    function bit program_known(int program_number);
      for (int m = 0; m < PROGRAM_RAMS; m++)
        for (int w = 0; w < 4; w++)
          if (!word_known[m][4 * program_number + w])
            return 1'b0;
      return 1'b1;
    endfunction

    function void program_image(int program_number, output program_image_t image);
      int low_tile;
      int high_tile;
      int beat;
      bit [255:0] word;
      for (int m = 0; m < PROGRAM_RAMS; m++)
        for (int w = 0; w < 4; w++) begin
          word_place(m, w, low_tile, high_tile, beat);
          word = program_word[m][4 * program_number + w];
          image[low_tile][128 * beat +: 128]  = word[127:0];
          image[high_tile][128 * beat +: 128] = word[255:128];
        end
    endfunction

    // ------------------------------------------------------------------
    //  One resolve, run to its deciding round
    // ------------------------------------------------------------------

    function void run_resolve(int id, int program_number, fpr_expected_result result);
      program_image_t image;
      bit [47:0]      lanes [128];
      beat_t          next;
      bit [255:0]     window;
      int             round;

      result.instance_id    = id;
      result.program_number = program_number;
      result.predictable    = loop_known[id] && boundary_known[id] && program_known(program_number) &&
                              previous_known[id];
      program_image(program_number, image);
      for (int lane = 0; lane < 128; lane++)
        lanes[lane] = image_lane(image, lane);

      round = 0;
      forever begin
        round++;
        window = {boundary[id], loop_values[id]};
        for (int lane = 0; lane < 128; lane++)
          next[lane] = lane_value(lanes[lane], window);
        if (next == loop_values[id]) begin
          result.oscillating = 1'b0;
          break;
        end
        loop_values[id] = next;
        if (round == round_limit) begin
          result.oscillating = 1'b1;
          break;
        end
      end

      result.rounds         = round;
      result.values         = loop_values[id];
      result.previous_valid = previous_valid[id];
      result.changes        = previous_valid[id] ? (loop_values[id] ^ previous[id]) : '1;
      if (!result.oscillating) begin
        previous[id]       = loop_values[id];
        previous_valid[id] = 1'b1;
      end
      if (!result.predictable) begin
        loop_known[id]     = 1'b0;
        previous_known[id] = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------
    //  Accepted input packet
    // ------------------------------------------------------------------

    // Returns a short description for traces
    function string accept(beat_t beats [$], int cycle);
      beat_t              header;
      bit [3:0]           kind;
      int                 id;
      int                 program_number;
      int                 macro_index;
      int                 word;
      int                 limit;
      string              text;
      fpr_expected_result result;
      fpr_expected_status status;
      fpr_write_record    record;
      fpr_clear_record    clear_record;

      header = beats[0];
      kind   = header[127:124];
      packet_count++;

      // A clear taken into the input buffer behind a held packet acts only when that
      // packet has taken effect, which is before the port takes another beat
      if (origin_open) begin
        counter_origin_late    = cycle;
        origin_open            = 1'b0;
        clears[$].closed       = 1'b1;
        clears[$].latest_cycle = cycle + EFFECT_CYCLES;
      end

      case (kind)

        TYPE_VALUE: begin
          id = header[5:0];
          if (header[120]) begin
            boundary[id]       = beats[1];
            boundary_known[id] = 1'b1;
          end else begin
            loop_values[id] = beats[1];
            loop_known[id]  = 1'b1;
          end
          record            = new();
          record.order      = packet_count;
          record.cycle      = cycle;
          record.is_program = 1'b0;
          record.held       = instance_busy(id, cycle) || (!header[120] && slots_busy(cycle));
          record.first      = id;
          record.second     = header[120];
          write_log.push_back(record);
          text = $sformatf("value write instance %0d part %0d", id, header[120]);
        end

        TYPE_RESOLVE: begin
          id                    = header[5:0];
          program_number        = header[11:8];
          result                = new();
          result.order          = packet_count;
          result.accept_cycle   = cycle;
          result.statuses_before = status_accepted;
          run_resolve(id, program_number, result);
          expected[id].push_back(result);
          pending[id]++;
          pending_total++;
          rounds_since_clear += result.rounds;
          loadable[program_number] = 1'b1;
          resolve_since_clear      = 1'b1;
          text = $sformatf("resolve instance %0d program %0d limit %0d: rounds %0d %s", id, program_number,
                           round_limit, result.rounds, result.oscillating ? "oscillating" : "converged");
        end

        TYPE_PROGRAM: begin
          program_number = header[11:8];
          macro_index    = header[18:16];
          word           = header[21:20];
          if (macro_index >= PROGRAM_RAMS) begin
            count_error();
            text = $sformatf("program write to macro %0d dropped", macro_index);
          end else begin
            program_word[macro_index][4 * program_number + word] = {beats[2], beats[1]};
            word_known[macro_index][4 * program_number + word]   = 1'b1;
            loadable[program_number] = 1'b0;
            record            = new();
            record.order      = packet_count;
            record.cycle      = cycle;
            record.is_program = 1'b1;
            record.held       = slots_busy(cycle);
            record.first      = macro_index;
            record.second     = 4 * program_number + word;
            write_log.push_back(record);
            text = $sformatf("program write program %0d macro %0d word %0d", program_number, macro_index, word);
          end
        end

        TYPE_REGISTER: begin
          limit = header[7:0];
          if (limit == 0) begin
            count_error();
            text = "register write with limit 0 dropped";
          end else begin
            round_limit = limit;
            if (header[8]) begin
              clear_record              = new();
              clear_record.accept_cycle = cycle;
              clear_record.closed       = 1'b0;
              clear_record.latest_cycle = cycle + EFFECT_CYCLES;
              clear_record.effect_known = 1'b0;
              clear_record.effect_cycle = -1;
              clears.push_back(clear_record);
              rounds_since_clear = 0;
              rounds_exact       = (pending_total == 0);
              counter_origin      = cycle;
              counter_origin_late = cycle;
              origin_open         = 1'b1;
              foreach (statuses[s]) begin
                statuses[s].clear_in_window = 1'b1;
                statuses[s].clear_origin    = cycle;
              end
            end
            text = $sformatf("register write limit %0d clear %0d", limit, header[8]);
          end
        end

        TYPE_STATUS: begin
          status                     = new();
          status.order               = packet_count;
          status.accept_cycle        = cycle;
          status.limits_seen         = '0;
          status.limits_seen[round_limit] = 1'b1;
          status.errors_low          = error_count;
          status.errors_high         = error_count;
          status.quiet               = (pending_total == 0);
          status.resolve_in_window   = 1'b0;
          status.rounds_known        = rounds_exact && (pending_total == 0);
          status.rounds              = rounds_since_clear;
          status.counter_origin      = counter_origin;
          status.counter_origin_late = counter_origin_late;
          status.loadable            = loadable;
          status.bist_in_window      = bist_flag;
          status.clear_in_window     = 1'b0;
          status.clear_origin        = cycle;
          status.clears_before       = clears.size();
          status.beat_number         = beats_accepted;
          status.effect_known        = 1'b0;
          status.effect_cycle        = 0;
          for (int i = 0; i < INSTANCES; i++) begin
            status.valid_bits[i] = previous_valid[i];
            status.valid_mask[i] = (pending[i] == 0) && (cycle - last_delivery[i] >= SETTLE_CYCLES) &&
                                   previous_known[i];
          end
          statuses.push_back(status);
          status_accepted++;
          text = "status request";
        end

        default: begin
          count_error();
          text = $sformatf("unknown type %0h dropped", kind);
        end

      endcase

      // Widen the windows of outstanding status packets
      foreach (statuses[s]) begin
        statuses[s].limits_seen[round_limit] = 1'b1;
        statuses[s].errors_high = error_count;
        statuses[s].loadable    = statuses[s].loadable | loadable;
        if (kind == TYPE_RESOLVE) begin
          statuses[s].resolve_in_window = 1'b1;
          statuses[s].valid_mask[id]    = 1'b0;
        end
      end

      // Writes that were never held and are old enough have landed for good
      while (write_log.size() != 0) begin
        if (write_log[0].held || cycle - write_log[0].cycle < LANDING_CYCLES)
          break;
        void'(write_log.pop_front());
      end
      return text;
    endfunction

    // Every beat taken by the input port, before accept() sees a packet's last
    // beat. The buffer holds two beats, so once the second beat behind a status
    // request is taken, the request has taken effect and its packet is pending.
    function void beat_accepted(int cycle);
      beats_accepted++;
      foreach (statuses[s])
        if (!statuses[s].effect_known && beats_accepted >= statuses[s].beat_number + 2) begin
          statuses[s].effect_known = 1'b1;
          statuses[s].effect_cycle = cycle;
        end
    endfunction

    // Busy from the resolve until shortly after its result has left
    function bit instance_busy(int id, int cycle);
      return pending[id] != 0 || cycle - last_delivery[id] < SETTLE_CYCLES;
    endfunction

    // Some slot may hold an instance, so the write-back port and the loader may be taken
    function bit slots_busy(int cycle);
      return pending_total != 0 || cycle - last_any_delivery < SETTLE_CYCLES;
    endfunction

    function void count_error();
      if (error_count < ERROR_MAX)
        error_count++;
    endfunction

    // ------------------------------------------------------------------
    //  BIST and core reset
    // ------------------------------------------------------------------

    // A BIST start was issued (the run may still wait for the core)
    function void bist_started();
      bist_flag = 1'b1;
      foreach (statuses[s]) begin
        statuses[s].bist_in_window = 1'b1;
        statuses[s].valid_mask     = '0;
      end
    endfunction

    // The run has ended; a clean run leaves every word at zero
    function void bist_finished(bit clean);
      for (int i = 0; i < INSTANCES; i++) begin
        loop_values[i]    = '0;
        boundary[i]       = '0;
        previous[i]       = '0;
        loop_known[i]     = clean;
        boundary_known[i] = clean;
        previous_valid[i] = 1'b0;
        previous_known[i] = 1'b1;
      end
      for (int m = 0; m < PROGRAM_RAMS; m++)
        for (int w = 0; w < PROGRAM_WORDS; w++) begin
          program_word[m][w] = '0;
          word_known[m][w]   = clean;
        end
      write_log.delete();
      loadable            = '0;
      resolve_since_clear = 1'b0;
      bist_flag           = 1'b0;
    endfunction

    // Core reset whose rst_n fell at fall_cycle; the counters restart at rise_cycle.
    // A write is lost or kept whole when it came late or was held, unless a status
    // packet requested behind it has arrived. Returns what the model no longer knows.
    function string core_reset(int fall_cycle, int rise_cycle, bit during_bist);
      string text;
      text = "";
      foreach (write_log[r]) begin
        if (fall_cycle - write_log[r].cycle < LANDING_CYCLES || write_log[r].held) begin
          if (write_log[r].is_program) begin
            word_known[write_log[r].first][write_log[r].second] = 1'b0;
            text = {text, $sformatf(" program macro %0d word %0d,", write_log[r].first, write_log[r].second)};
          end else if (write_log[r].second != 0) begin
            boundary_known[write_log[r].first] = 1'b0;
            text = {text, $sformatf(" inputs of %0d,", write_log[r].first)};
          end else begin
            loop_known[write_log[r].first] = 1'b0;
            text = {text, $sformatf(" loop nets of %0d,", write_log[r].first)};
          end
        end
      end
      write_log.delete();
      for (int i = 0; i < INSTANCES; i++)
        if (pending[i] != 0) begin
          loop_known[i] = 1'b0;
          text = {text, $sformatf(" loop nets of busy %0d,", i)};
        end
      if (during_bist) begin
        bist_finished(1'b0);
        text = {text, " every memory (BIST run ended)"};
      end
      clear_core(rise_cycle);
      return text == "" ? "nothing" : text;
    endfunction

    // ------------------------------------------------------------------
    //  Output checks; each returns an empty string when the packet matches
    // ------------------------------------------------------------------

    // Oscillating results that left with a header loaded in from_cycle or later
    function int oscillations_from(int from_cycle);
      int low;
      int high;
      int middle;
      low  = 0;
      high = oscillation_loads.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (oscillation_loads[middle] < from_cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return oscillation_loads.size() - low;
    endfunction

    // load_cycle is the cycle whose closing edge loaded the header into the output register
    function string check_result(beat_t header, beat_t values, beat_t changes, int cycle, int load_cycle);
      fpr_expected_result result;
      int                 id;
      bit                 after_status;
      string              text;

      id           = header[5:0];
      text         = "";
      after_status = last_status;
      last_status  = 1'b0;
      if (header[24])
        oscillation_loads.push_back(load_cycle);
      if (header[123:26] != 0 || header[15:12] != 0 || header[7:6] != 0)
        text = {text, $sformatf(" reserved header bits set (%032h)", header)};
      if (expected[id].size() == 0)
        return {text, $sformatf(" result for instance %0d, which has no resolve outstanding", id)};

      result = expected[id].pop_front();
      pending[id]--;
      pending_total--;
      last_delivery[id] = cycle;
      last_any_delivery = cycle;

      // A status packet that was pending at this header load goes first, unless
      // the header loaded last was a status header. It is surely pending when a
      // resolve behind its request gave this result, or when its request had
      // taken effect by the load.
      if (!after_status && statuses.size() != 0 &&
          (status_delivered < result.statuses_before ||
           (statuses[0].effect_known && statuses[0].effect_cycle <= load_cycle)))
        text = {text, $sformatf(" loaded in cycle %0d behind a result header, ahead of a pending status packet",
                                load_cycle)};

      if (header[11:8] != result.program_number)
        text = {text, $sformatf(" program %0d, expected %0d", header[11:8], result.program_number)};
      if (!result.predictable)
        return text;
      if (header[23:16] != result.rounds)
        text = {text, $sformatf(" rounds %0d, expected %0d", header[23:16], result.rounds)};
      if (header[24] != result.oscillating)
        text = {text, $sformatf(" oscillating %0d, expected %0d", header[24], result.oscillating)};
      if (header[25] != result.previous_valid)
        text = {text, $sformatf(" previous-valid %0d, expected %0d", header[25], result.previous_valid)};
      if (values != result.values)
        text = {text, $sformatf(" values %032h, expected %032h", values, result.values)};
      if (changes != result.changes)
        text = {text, $sformatf(" changes %032h, expected %032h", changes, result.changes)};
      return text;
    endfunction

    function string check_status(beat_t header, beat_t counters, int cycle, int load_cycle);
      fpr_expected_status status;
      fpr_clear_record    clear_record;
      int                 last_effective;
      int                 last_possible;
      int                 first_cycle;
      int                 last_cycle;
      int                 effect;
      bit                 derive;
      int                 oscillations;
      int                 oscillations_low;
      int                 oscillations_high;
      string              text;
      int                 queued;
      bit [9:0]           slots;
      int                 errors;
      bit [63:0]          valid_bits;
      bit                 bank0_valid;
      bit                 bank1_valid;
      int                 cycle_count;
      bit                 quiet;

      text = "";
      if (statuses.size() == 0)
        return " status packet without a status request";
      status = statuses.pop_front();
      status_delivered++;
      last_status = 1'b1;

      // Every write accepted before the request has landed
      while (write_log.size() != 0) begin
        if (write_log[0].order > status.order)
          break;
        void'(write_log.pop_front());
      end

      if (header[123:80] != 0 || header[47:45] != 0 || header[39:37] != 0 || header[31:28] != 0 ||
          header[15:13] != 0)
        text = {text, $sformatf(" reserved header bits set (%032h)", header)};

      // Limit and error count lie within the packet's window
      if (!status.limits_seen[header[7:0]])
        text = {text, $sformatf(" round limit %0d was not in force", header[7:0])};
      errors = header[63:48];
      if (errors < status.errors_low || errors > status.errors_high)
        text = {text, $sformatf(" error count %0d, expected %0d to %0d", errors, status.errors_low,
                                status.errors_high)};

      // Queue and slots
      queued = header[12:8];
      slots  = header[25:16];
      if (queued > 16)
        text = {text, $sformatf(" %0d queued requests", queued)};
      quiet = status.quiet && !status.resolve_in_window;
      if (quiet && (queued != 0 || slots != 0 || header[26]))
        text = {text, $sformatf(" queued %0d, slots %03h, loader %0d with no resolve outstanding", queued,
                                slots, header[26])};
      if (!status.bist_in_window && header[27])
        text = {text, " BIST flag set with no BIST started"};

      // Banks
      bank0_valid = header[36];
      bank1_valid = header[44];
      if (!resolve_since_clear && (bank0_valid || bank1_valid))
        text = {text, " bank valid with no resolve since reset or BIST"};
      if (bank0_valid && !status.loadable[header[35:32]])
        text = {text, $sformatf(" bank 0 holds program %0d, not requested since its last write",
                                header[35:32])};
      if (bank1_valid && !status.loadable[header[43:40]])
        text = {text, $sformatf(" bank 1 holds program %0d, not requested since its last write",
                                header[43:40])};
      if (bank0_valid && bank1_valid && header[35:32] == header[43:40])
        text = {text, $sformatf(" both banks hold program %0d", header[35:32])};

      // Counters, which a clear in the window restarts
      cycle_count = counters[31:0];
      if ((cycle_count < status.accept_cycle - status.counter_origin_late - 8 ||
           cycle_count > cycle - status.counter_origin + 2) &&
          !(status.clear_in_window && cycle_count <= cycle - status.clear_origin + 2))
        text = {text, $sformatf(" cycle count %0d, expected %0d to %0d", cycle_count,
                                status.accept_cycle - status.counter_origin_late - 8,
                                cycle - status.counter_origin + 2)};
      if (status.rounds_known && !status.resolve_in_window && !status.clear_in_window &&
          counters[63:32] != status.rounds[31:0])
        text = {text, $sformatf(" round count %0d, expected %0d", counters[63:32], status.rounds)};

      // Oscillation count. Every clear accepted before the request took effect before
      // the header load. A later clear took effect when its latest cycle lies before
      // the load, and may have when it was accepted by the load.
      last_effective = status.clears_before - 1;
      last_possible  = last_effective;
      for (int k = status.clears_before; k < clears.size(); k++) begin
        if (clears[k].closed && clears[k].latest_cycle < load_cycle)
          last_effective = k;
        if (clears[k].accept_cycle <= load_cycle)
          last_possible = k;
      end

      // With no later clear in question, the cycle count gives the last clear's
      // cycle, because the clear restarts it at the same edge (0 in the next cycle)
      derive = 1'b0;
      if (last_effective >= 0 && last_possible == last_effective) begin
        clear_record = clears[last_effective];
        derive       = !clear_record.effect_known;
      end
      if (derive) begin
        effect = load_cycle - 1 - int'(counters[31:0]);
        if (effect < clear_record.accept_cycle ||
            effect >= load_cycle ||
            (clear_record.closed && effect > clear_record.latest_cycle)) begin
          text = {text, $sformatf(" cycle count %0d puts the clear of cycle %0d at cycle %0d, outside %0d to %0d",
                                  counters[31:0], clear_record.accept_cycle, effect, clear_record.accept_cycle,
                                  clear_record.closed ? clear_record.latest_cycle : load_cycle - 1)};
        end else begin
          clear_record.effect_known = 1'b1;
          clear_record.effect_cycle = effect;
        end
      end

      // A result counts when its header was loaded in the clear's cycle or later
      first_cycle = -1000000;
      if (last_effective >= 0) begin
        clear_record = clears[last_effective];
        first_cycle  = clear_record.effect_known ? clear_record.effect_cycle : clear_record.accept_cycle;
      end
      last_cycle = -1000000;
      if (last_possible >= 0) begin
        clear_record = clears[last_possible];
        if (clear_record.effect_known)
          last_cycle = clear_record.effect_cycle;
        else if (clear_record.closed && clear_record.latest_cycle < load_cycle)
          last_cycle = clear_record.latest_cycle;
        else
          last_cycle = load_cycle;
      end
      oscillations_high = oscillations_from(first_cycle);
      oscillations_low  = oscillations_from(last_cycle);
      oscillations_high = oscillations_high > OSCILLATION_MAX ? OSCILLATION_MAX : oscillations_high;
      oscillations_low  = oscillations_low > OSCILLATION_MAX ? OSCILLATION_MAX : oscillations_low;
      oscillations      = header[79:64];
      if (oscillations < oscillations_low || oscillations > oscillations_high) begin
        if (oscillations_low == oscillations_high)
          text = {text, $sformatf(" oscillation count %0d, expected %0d", oscillations, oscillations_low)};
        else
          text = {text, $sformatf(" oscillation count %0d, expected %0d to %0d", oscillations, oscillations_low,
                                  oscillations_high)};
      end
      if (oscillations_low == oscillations_high)
        oscillation_exact++;
      else
        oscillation_windows++;

      // Previous-value valid bits of settled instances
      valid_bits = counters[127:64];
      if (((valid_bits ^ status.valid_bits) & status.valid_mask) != 0)
        text = {text, $sformatf(" previous-valid bits %016h, expected %016h under mask %016h", valid_bits,
                                status.valid_bits, status.valid_mask)};
      return text;
    endfunction

  endclass

endpackage
