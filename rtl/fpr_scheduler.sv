// ======================================================================
//  fpr_scheduler.sv
//  Request queue, slot wheel, banks and admission
// ======================================================================

module fpr_scheduler
  import fpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Resolve queue
  input  logic                        queue_push,
  input  logic [5:0]                  push_instance,
  input  logic [3:0]                  push_program,
  input  logic [7:0]                  push_limit,
  output logic                        queue_full,
  output logic [4:0]                  queue_count,

  // Busy checks
  input  logic [5:0]                  query_instance,
  input  logic [3:0]                  query_program,
  output logic                        instance_busy,
  output logic                        program_busy,

  // Loop-net writes
  input  logic                        loop_write_request,
  output logic                        loop_write_taken,

  // Program writes and BIST
  input  logic                        program_write_grant,
  input  logic [3:0]                  program_write_program,
  input  logic                        clear_valid,

  // Configuration loader
  output logic                        load_start,
  output logic                        load_bank,
  output logic [3:0]                  load_program,
  input  logic                        load_accept,
  input  logic                        load_done,
  input  logic                        loader_busy,

  // Round issue
  output logic                        issue_valid,
  output logic [5:0]                  issue_instance,
  output logic [3:0]                  issue_slot,
  output logic                        issue_bank,

  // Round decisions
  input  logic [SLOTS-1:0]            round_slots,
  input  logic [SLOTS-1:0]            decide_slots,
  input  logic                        round_changed,
  output logic [SLOTS-1:0]            last_round,

  // Results
  input  logic [SLOTS-1:0]            free_slots,
  output logic [SLOTS-1:0][5:0]       slot_instance,
  output logic [SLOTS-1:0][3:0]       slot_program,
  output logic [SLOTS-1:0][7:0]       slot_rounds,
  output logic [SLOTS-1:0]            slot_oscillating,

  // Status
  output logic [SLOTS-1:0]            slot_occupied,
  output logic [1:0][3:0]             bank_program,
  output logic [1:0]                  bank_valid,
  output logic                        idle
);

  // ====================================================================
  //  Request queue
  // ====================================================================

  logic [QUEUE_DEPTH-1:0][5:0] queue_instance;
  logic [QUEUE_DEPTH-1:0][3:0] queue_program;
  logic [QUEUE_DEPTH-1:0][7:0] queue_limit;
  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [3:0]                  queue_head;
  logic [3:0]                  queue_tail;
  logic                        queue_empty;
  logic                        admit;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_instance[queue_tail] <= push_instance;
      queue_program[queue_tail]  <= push_program;
      queue_limit[queue_tail]    <= push_limit;
    end
  end

  // A push never meets a pop on one entry: the queue is then either
  // empty, which stops the pop, or full, which stops the push.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head  <= 4'd0;
      queue_tail  <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= queue_tail + 4'd1;
      end
      if (admit) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 4'd1;
      end
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, admit};
    end
  end

  assign queue_full  = queue_count[4];
  assign queue_empty = queue_count == 5'd0;

  // Head request
  // The head entry is kept in registers so that admission starts from a
  // register instead of a 16-to-1 select. The entry after the head is
  // selected beforehand, and a push into a queue that is about to be
  // empty goes straight to the head.
  logic [5:0] head_instance;
  logic [3:0] head_program;
  logic [7:0] head_limit;
  logic [3:0] after_head;
  logic       push_to_head;

  assign after_head   = queue_head + 4'd1;
  assign push_to_head = queue_push & (queue_empty | (admit & (queue_count == 5'd1)));

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_instance <= push_instance;
      head_program  <= push_program;
      head_limit    <= push_limit;
    end else if (admit) begin
      head_instance <= queue_instance[after_head];
      head_program  <= queue_program[after_head];
      head_limit    <= queue_limit[after_head];
    end
  end

  // ====================================================================
  //  Slots
  // ====================================================================

  logic [SLOTS-1:0]      slot_running;
  logic [SLOTS-1:0]      slot_holding;
  logic [SLOTS-1:0]      slot_bank;
  logic [SLOTS-1:0][7:0] slot_limit;

  assign slot_occupied = slot_running | slot_holding;

  // ====================================================================
  //  Configuration banks
  // ====================================================================

  logic       last_bank;
  logic       loading_bank;
  logic [1:0] bank_hit;
  logic [1:0] bank_in_use;
  logic       head_bank;

  assign bank_hit[0]    = bank_valid[0] & (bank_program[0] == head_program);
  assign bank_hit[1]    = bank_valid[1] & (bank_program[1] == head_program);
  assign bank_in_use[0] = |(slot_occupied & ~slot_bank);
  assign bank_in_use[1] = |(slot_occupied & slot_bank);
  assign head_bank      = bank_hit[1];

  // Load into a bank that no occupied slot uses, an empty one first, and
  // else the one that the last admission did not use. The bank use is
  // taken from the previous cycle. Only an admission adds a use, and none
  // happens in the cycle before a load starts, because the head then
  // already missed both banks.
  logic       head_missing;
  logic       target_bank;
  logic [1:0] bank_used;

  assign head_missing = !queue_empty & !bank_hit[0] & !bank_hit[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_used <= 2'b00;
    end else begin
      bank_used <= bank_in_use;
    end
  end

  always_comb begin
    if (bank_used[0]) begin
      target_bank = 1'b1;
    end else if (bank_used[1]) begin
      target_bank = 1'b0;
    end else if (!bank_valid[0]) begin
      target_bank = 1'b0;
    end else if (!bank_valid[1]) begin
      target_bank = 1'b1;
    end else begin
      target_bank = !last_bank;
    end
  end

  // The load request is registered. While the head misses, only a load
  // can make it hit, and no admission can change it, so the request is
  // still good a cycle later.
  logic load_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
    end else begin
      load_request <= head_missing & !(bank_used[0] & bank_used[1]) & !loader_busy;
    end
  end

  assign load_start   = load_request & !loader_busy;
  assign load_bank    = target_bank;
  assign load_program = head_program;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic program_written;

    assign program_written = program_write_grant & (bank_program[b] == program_write_program);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[b]   <= 1'b0;
        bank_program[b] <= 4'd0;
      end else if (clear_valid) begin
        bank_valid[b] <= 1'b0;
      end else if (load_accept & (load_bank == 1'(b))) begin
        bank_valid[b]   <= 1'b0;
        bank_program[b] <= load_program;
      end else if (program_written) begin
        bank_valid[b] <= 1'b0;
      end else if (load_done & (loading_bank == 1'(b))) begin
        bank_valid[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_bank <= 1'b0;
      last_bank    <= 1'b0;
    end else begin
      if (load_accept) begin
        loading_bank <= load_bank;
      end
      if (admit) begin
        last_bank <= head_bank;
      end
    end
  end

  // ====================================================================
  //  Admission
  // ====================================================================

  logic [SLOTS-1:0] head_match;
  logic             head_in_slot;
  logic             other_program_in_slot;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] choose;
  logic             reserve_pending;
  logic             admission_hold;

  for (genvar s = 0; s < SLOTS; s++) begin : g_head_match
    assign head_match[s] = slot_occupied[s] & (slot_instance[s] == head_instance);
  end

  assign head_in_slot          = |head_match;
  assign other_program_in_slot = head_bank ? bank_in_use[0] : bank_in_use[1];
  assign free                  = ~slot_occupied;

  // Lowest free slot
  always_comb begin
    choose = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        choose    = '0;
        choose[s] = 1'b1;
      end
    end
  end

  // A pending loop-net write stops admission until its empty issue cycle
  // is reserved, so new instances cannot take every cycle.
  assign admission_hold = loop_write_request & !reserve_pending;

  // Admission takes two cycles: the checks on the head are registered,
  // and the admission itself only adds the loop-write hold. Every check
  // can only turn true in between, except through an admission, which
  // changes the head and clears the register for one cycle.
  logic admit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_ready <= 1'b0;
    end else begin
      admit_ready <= !admit & !queue_empty & !head_in_slot & (bank_hit[0] | bank_hit[1]) & !other_program_in_slot & (|free);
    end
  end

  assign admit = admit_ready & !admission_hold;

  // ====================================================================
  //  Slot state
  // ====================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic enter;

    assign enter = admit & choose[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_running[s] <= 1'b0;
        slot_holding[s] <= 1'b0;
      end else begin
        if (enter) begin
          slot_running[s] <= 1'b1;
        end else if (decide_slots[s]) begin
          slot_running[s] <= 1'b0;
        end
        if (decide_slots[s]) begin
          slot_holding[s] <= 1'b1;
        end else if (free_slots[s]) begin
          slot_holding[s] <= 1'b0;
        end
      end
    end

    // A free slot follows the head request, so that admission itself only
    // sets the running bit. Nothing reads the record of a free slot.
    always_ff @(posedge clk) begin
      if (!slot_occupied[s]) begin
        slot_instance[s] <= head_instance;
        slot_program[s]  <= head_program;
        slot_bank[s]     <= head_bank;
        slot_limit[s]    <= head_limit;
      end
    end

    // Rounds done and the flag for a last round at the limit
    always_ff @(posedge clk) begin
      if (!slot_occupied[s]) begin
        slot_rounds[s] <= 8'd0;
        last_round[s]  <= head_limit == 8'd1;
      end else if (round_slots[s]) begin
        slot_rounds[s] <= slot_rounds[s] + 8'd1;
        last_round[s]  <= (slot_rounds[s] + 8'd2) == slot_limit[s];
      end
    end

    always_ff @(posedge clk) begin
      if (decide_slots[s]) begin
        slot_oscillating[s] <= round_changed;
      end
    end
  end

  // ====================================================================
  //  Busy checks
  // ====================================================================

  logic [QUEUE_DEPTH-1:0] queued_instance;
  logic [QUEUE_DEPTH-1:0] queued_program;
  logic [SLOTS-1:0]       slotted_instance;
  logic [SLOTS-1:0]       slotted_program;

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue_match
    assign queued_instance[q] = queue_valid[q] & (queue_instance[q] == query_instance);
    assign queued_program[q]  = queue_valid[q] & (queue_program[q] == query_program);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_match
    assign slotted_instance[s] = slot_occupied[s] & (slot_instance[s] == query_instance);
    assign slotted_program[s]  = slot_occupied[s] & (slot_program[s] == query_program);
  end

  assign instance_busy = (|queued_instance) | (|slotted_instance);
  assign program_busy  = (|queued_program) | (|slotted_program);

  // ====================================================================
  //  Issue wheel
  // ====================================================================

  // The wheel names the slot that issues in the next cycle. It starts at
  // slot 1, so slot s issues in the cycles numbered s modulo 10 from the
  // first cycle after reset.
  logic [SLOTS-1:0] wheel;
  logic [3:0]       wheel_slot;
  logic [SLOTS-1:0] wheel_ready;
  logic             wheel_running;
  logic [5:0]       wheel_instance;
  logic             wheel_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wheel      <= SLOTS'(2);
      wheel_slot <= 4'd1;
    end else begin
      wheel      <= {wheel[SLOTS-2:0], wheel[SLOTS-1]};
      wheel_slot <= (wheel_slot == 4'(SLOTS - 1)) ? 4'd0 : wheel_slot + 4'd1;
    end
  end

  assign wheel_ready   = wheel & slot_running;
  assign wheel_running = |wheel_ready;
  assign wheel_bank    = |(wheel_ready & slot_bank);

  always_comb begin
    wheel_instance = 6'd0;
    for (int s = 0; s < SLOTS; s++) begin
      wheel_instance = wheel_instance | (slot_instance[s] & {6{wheel_ready[s]}});
    end
  end

  // Issue registers drive the value store read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      issue_instance <= 6'd0;
      issue_slot     <= 4'd0;
      issue_bank     <= 1'b0;
    end else begin
      issue_valid    <= wheel_running;
      issue_instance <= wheel_instance;
      issue_slot     <= wheel_slot;
      issue_bank     <= wheel_bank;
    end
  end

  // ====================================================================
  //  Empty issue cycle for loop-net writes
  // ====================================================================

  // A cycle in which no slot issues leaves the collect register and the
  // write-back port free five and six cycles later. The token marks that
  // cycle for the host write.
  logic       reserve_now;
  logic [5:0] token;

  assign reserve_now = loop_write_request & !reserve_pending & !wheel_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token           <= 6'd0;
      reserve_pending <= 1'b0;
    end else begin
      token <= {token[4:0], reserve_now};
      if (reserve_now) begin
        reserve_pending <= 1'b1;
      end else if (token[5]) begin
        reserve_pending <= 1'b0;
      end
    end
  end

  assign loop_write_taken = token[5];

  // ====================================================================
  //  Idle
  // ====================================================================

  assign idle = queue_empty & !(|slot_occupied);

endmodule
