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

  localparam int INSTANCES     = 64;
  localparam int PROGRAM_RAMS  = 6;
  localparam int PROGRAM_WORDS = 64;
  localparam int TILES         = 8;
  localparam int TILE_LANES    = 16;
  localparam int ERROR_MAX     = 65535;

  // A write is sure to have landed this many cycles after its last beat
  localparam int LANDING_CYCLES = 16;

  // Valid bits of an instance whose result left this recently are not compared
  localparam int SETTLE_CYCLES = 16;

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
    bit [15:0]   loadable;
    bit          bist_in_window;
  endclass

  class fpr_write_record;
    int          order;
    int          cycle;
    bit          is_program;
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
    bit [15:0]   loadable;
    bit          resolve_since_clear;
    bit          bist_flag;

    // Bookkeeping of the output stream
    int          pending        [INSTANCES];
    int          pending_total;
    int          last_delivery  [INSTANCES];
    int          packet_count;
    int          status_accepted;
    int          status_delivered;
    int          held_instance;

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
      packet_count      = 0;
      status_accepted   = 0;
      status_delivered  = 0;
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
      status_delivered     = status_accepted;
      pending_total        = 0;
      round_limit          = 255;
      error_count          = 0;
      rounds_since_clear   = 0;
      rounds_exact         = 1'b1;
      counter_origin       = origin;
      loadable             = '0;
      resolve_since_clear  = 1'b0;
      bist_flag            = 1'b0;
      held_instance        = -1;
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

      header = beats[0];
      kind   = header[127:124];
      packet_count++;

      case (kind)

        TYPE_VALUE: begin
          id = header[5:0];
          if (pending[id] != 0)
            held_instance = id;
          if (header[120]) begin
            boundary[id]       = beats[1];
            boundary_known[id] = 1'b1;
          end else begin
            loop_values[id] = beats[1];
            loop_known[id]  = 1'b1;
          end
          record            = new();
          record.order   = packet_count;
          record.cycle      = cycle;
          record.is_program = 1'b0;
          record.first      = id;
          record.second     = header[120];
          write_log.push_back(record);
          text = $sformatf("value write instance %0d part %0d", id, header[120]);
        end

        TYPE_RESOLVE: begin
          id                    = header[5:0];
          program_number        = header[11:8];
          result                = new();
          result.order       = packet_count;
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
            record.order   = packet_count;
            record.cycle      = cycle;
            record.is_program = 1'b1;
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
              rounds_since_clear = 0;
              rounds_exact       = (pending_total == 0);
              counter_origin     = cycle;
            end
            text = $sformatf("register write limit %0d clear %0d", limit, header[8]);
          end
        end

        TYPE_STATUS: begin
          status                   = new();
          status.order          = packet_count;
          status.accept_cycle      = cycle;
          status.limits_seen       = '0;
          status.limits_seen[round_limit] = 1'b1;
          status.errors_low        = error_count;
          status.errors_high       = error_count;
          status.quiet             = (pending_total == 0);
          status.resolve_in_window = 1'b0;
          status.rounds_known      = rounds_exact && (pending_total == 0);
          status.rounds            = rounds_since_clear;
          status.counter_origin    = counter_origin;
          status.loadable          = loadable;
          status.bist_in_window    = bist_flag;
          for (int i = 0; i < INSTANCES; i++) begin
            status.valid_bits[i] = previous_valid[i];
            status.valid_mask[i] = (pending[i] == 0) && (cycle - last_delivery[i] >= SETTLE_CYCLES);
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

      while (write_log.size() > 64)
        void'(write_log.pop_front());
      return text;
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
      foreach (statuses[s])
        statuses[s].bist_in_window = 1'b1;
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
      loadable            = '0;
      resolve_since_clear = 1'b0;
      bist_flag           = 1'b0;
    endfunction

    // Core reset whose rst_n fell at fall_cycle; the counters restart at rise_cycle.
    // Returns what the model no longer knows.
    function string core_reset(int fall_cycle, int rise_cycle, bit during_bist);
      string text;
      text = "";
      foreach (write_log[r]) begin
        if (fall_cycle - write_log[r].cycle < LANDING_CYCLES || write_log[r].order == packet_count) begin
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

    function string check_result(beat_t header, beat_t values, beat_t changes, int cycle);
      fpr_expected_result result;
      int                 id;
      string              text;

      id = header[5:0];
      text = "";
      if (header[123:26] != 0 || header[15:12] != 0 || header[7:6] != 0)
        text = {text, $sformatf(" reserved header bits set (%032h)", header)};
      if (expected[id].size() == 0)
        return {text, $sformatf(" result for instance %0d, which has no resolve outstanding", id)};

      result = expected[id].pop_front();
      pending[id]--;
      pending_total--;
      last_delivery[id] = cycle;

      if (status_delivered < result.statuses_before)
        text = {text, $sformatf(" result of a resolve accepted after status request %0d came before that status",
                                result.statuses_before)};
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

    function string check_status(beat_t header, beat_t counters, int cycle);
      fpr_expected_status status;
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

      if (header[123:64] != 0 || header[47:45] != 0 || header[39:37] != 0 || header[31:28] != 0 ||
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

      // Counters
      cycle_count = counters[31:0];
      if (cycle_count < status.accept_cycle - status.counter_origin - 8 ||
          cycle_count > cycle - status.counter_origin + 2)
        text = {text, $sformatf(" cycle count %0d, expected %0d to %0d", cycle_count,
                                status.accept_cycle - status.counter_origin - 8, cycle - status.counter_origin + 2)};
      if (status.rounds_known && !status.resolve_in_window && counters[63:32] != status.rounds[31:0])
        text = {text, $sformatf(" round count %0d, expected %0d", counters[63:32], status.rounds)};

      // Previous-value valid bits of settled instances
      valid_bits = counters[127:64];
      if (((valid_bits ^ status.valid_bits) & status.valid_mask) != 0)
        text = {text, $sformatf(" previous-valid bits %016h, expected %016h under mask %016h", valid_bits,
                                status.valid_bits, status.valid_mask)};
      return text;
    endfunction

  endclass

endpackage
