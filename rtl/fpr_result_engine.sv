// ======================================================================
//  fpr_result_engine.sv
//  Result entries, previous-value compare and update
// ======================================================================

module fpr_result_engine
  import fpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Decisions
  input  logic                   decide,
  input  logic [SLOTS-1:0]       decide_slots,
  input  logic [3:0]             decide_slot,
  input  logic [LOOP_NETS-1:0]   round_values,

  // Slot records
  input  logic [SLOTS-1:0][5:0]  slot_instance,
  input  logic [SLOTS-1:0][3:0]  slot_program,
  input  logic [SLOTS-1:0][7:0]  slot_rounds,
  input  logic [SLOTS-1:0]       slot_oscillating,
  output logic [SLOTS-1:0]       free_slots,

  // Result packet
  output logic                   result_ready,
  output logic                   changes_ready,
  output logic [127:0]           result_header,
  output logic [127:0]           result_values,
  output logic [127:0]           result_changes,
  input  logic                   result_loaded,
  input  logic                   result_sent,

  // Previous values
  input  logic                   clear_valid,
  output logic [INSTANCES-1:0]   previous_valid,
  output logic                   idle,

  // Memory BIST
  input  logic                   bist_active,
  input  logic [6:0]             bist_address,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic                   bist_pattern,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  output logic                   bist_error
);

  // ====================================================================
  //  Result entries
  // ====================================================================

  // Each slot's entry is written once, in its deciding round, and read
  // until its packet has left, so the entries are clock gated by slot.
  logic [SLOTS-1:0][LOOP_NETS-1:0] entry;

  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    logic                 entry_clk;
    logic [LOOP_NETS-1:0] values;

    fpr_clock_gate u_gate (
      .clk         (clk),
      .enable      (decide_slots[s]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      values <= round_values;
    end

    assign entry[s] = values;
  end

  // ====================================================================
  //  Decision order
  // ====================================================================

  logic [SLOTS-1:0][3:0] order_slot;
  logic [3:0]            order_head;
  logic [3:0]            order_tail;
  logic [3:0]            order_count;
  logic                  start;

  always_ff @(posedge clk) begin
    if (decide) begin
      order_slot[order_tail] <= decide_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= 4'd0;
      order_tail  <= 4'd0;
      order_count <= 4'd0;
    end else begin
      if (decide) begin
        order_tail <= (order_tail == 4'(SLOTS - 1)) ? 4'd0 : order_tail + 4'd1;
      end
      if (start) begin
        order_head <= (order_head == 4'(SLOTS - 1)) ? 4'd0 : order_head + 4'd1;
      end
      order_count <= order_count + {3'd0, decide} - {3'd0, start};
    end
  end

  // ====================================================================
  //  Engine sequence
  // ====================================================================

  // The start and READ_SECOND address the two previous-value words, which
  // return in CAPTURE_LOW and CAPTURE_HIGH. A converged result writes its
  // values into the same words while the port shows CAPTURE_HIGH and
  // UPDATE.
  typedef enum logic [2:0] {
    IDLE,
    READ_SECOND,
    CAPTURE_LOW,
    CAPTURE_HIGH,
    UPDATE,
    WAIT_LOADED
  } engine_state_t;

  engine_state_t state;

  logic                 loaded;
  logic                 leaving;
  logic [SLOTS-1:0]     head_slots;
  logic [5:0]           head_instance;
  logic [3:0]           head_program;
  logic [7:0]           head_rounds;
  logic                 head_oscillating;
  logic [SLOTS-1:0]     current_slots;
  logic [5:0]           current_instance;
  logic [3:0]           current_program;
  logic [7:0]           current_rounds;
  logic                 current_oscillating;
  logic                 current_previous_valid;
  logic [LOOP_NETS-1:0] changes;

  assign start   = (state == IDLE) & (order_count != 4'd0);
  assign leaving = loaded | result_loaded;

  // Oldest decision
  // Its slot is kept as a one-hot register, so that a start reads the
  // slot record through one AND-OR. A decision that arrives while the
  // order is about to be empty goes straight to it.
  logic [3:0] after_head;
  logic [3:0] after_slot;
  logic       push_to_head;

  assign after_head   = (order_head == 4'(SLOTS - 1)) ? 4'd0 : order_head + 4'd1;
  assign push_to_head = decide & (start ? (order_tail == after_head) : (order_tail == order_head));

  always_comb begin
    after_slot = 4'd0;
    for (int e = 0; e < SLOTS; e++) begin
      after_slot = after_slot | (order_slot[e] & {4{after_head == 4'(e)}});
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_slots <= decide_slots;
    end else if (start) begin
      for (int s = 0; s < SLOTS; s++) begin
        head_slots[s] <= after_slot == 4'(s);
      end
    end
  end

  always_comb begin
    head_instance    = 6'd0;
    head_program     = 4'd0;
    head_rounds      = 8'd0;
    head_oscillating = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      head_instance    = head_instance | (slot_instance[s] & {6{head_slots[s]}});
      head_program     = head_program | (slot_program[s] & {4{head_slots[s]}});
      head_rounds      = head_rounds | (slot_rounds[s] & {8{head_slots[s]}});
      head_oscillating = head_oscillating | (slot_oscillating[s] & head_slots[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= READ_SECOND;
          end
        end
        READ_SECOND: begin
          state <= CAPTURE_LOW;
        end
        CAPTURE_LOW: begin
          state <= CAPTURE_HIGH;
        end
        CAPTURE_HIGH: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= leaving ? IDLE : WAIT_LOADED;
        end
        WAIT_LOADED: begin
          if (leaving) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Current result
  always_ff @(posedge clk) begin
    if (start) begin
      current_slots       <= head_slots;
      current_instance    <= head_instance;
      current_program     <= head_program;
      current_rounds      <= head_rounds;
      current_oscillating <= head_oscillating;
    end
    if (state == READ_SECOND) begin
      current_previous_valid <= previous_valid[current_instance];
    end
  end

  // Handshake with the output packetizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded        <= 1'b0;
      changes_ready <= 1'b0;
    end else if (start) begin
      loaded        <= 1'b0;
      changes_ready <= 1'b0;
    end else begin
      if (result_loaded) begin
        loaded <= 1'b1;
      end
      if (state == CAPTURE_HIGH) begin
        changes_ready <= 1'b1;
      end
    end
  end

  // The header is complete once the previous-value valid bit is in, one
  // cycle after the start.
  assign result_ready = (state != IDLE) & (state != READ_SECOND) & !loaded;

  // ====================================================================
  //  Previous-value port
  // ====================================================================

  logic       ram_enable;
  logic       ram_write;
  logic [6:0] ram_address;
  logic [63:0] ram_data;
  logic [63:0] read_data;
  logic       converged;

  assign converged = !current_oscillating;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_address <= 7'd0;
      ram_data    <= 64'd0;
    end else begin
      unique case (state)
        IDLE: begin
          ram_enable  <= start;
          ram_write   <= 1'b0;
          if (start) begin
            ram_address <= {head_instance, 1'b0};
          end
        end
        READ_SECOND: begin
          ram_enable  <= 1'b1;
          ram_write   <= 1'b0;
          ram_address <= {current_instance, 1'b1};
        end
        CAPTURE_LOW: begin
          ram_enable  <= converged;
          ram_write   <= converged;
          ram_address <= {current_instance, 1'b0};
          ram_data    <= result_values[63:0];
        end
        CAPTURE_HIGH: begin
          ram_enable  <= converged;
          ram_write   <= converged;
          ram_address <= {current_instance, 1'b1};
          ram_data    <= result_values[127:64];
        end
        default: begin
          ram_enable  <= 1'b0;
          ram_write   <= 1'b0;
        end
      endcase
    end
  end

  fpr_ram_128x64 u_previous (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_data),
    .read_data    (read_data),
    .bist_active  (bist_active),
    .bist_address (bist_address),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error)
  );

  // Change events
  // They are formed as the stored words return, so that the output path
  // carries no compare. A write in CAPTURE_HIGH does not disturb the
  // capture of the second word, which the macro drives until that edge.
  logic no_previous;

  assign no_previous = !current_previous_valid;

  always_ff @(posedge clk) begin
    if (state == CAPTURE_LOW) begin
      changes[63:0] <= (read_data ^ result_values[63:0]) | {64{no_previous}};
    end
    if (state == CAPTURE_HIGH) begin
      changes[127:64] <= (read_data ^ result_values[127:64]) | {64{no_previous}};
    end
  end

  // Valid bits, set as the second word is written
  for (genvar i = 0; i < INSTANCES; i++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        previous_valid[i] <= 1'b0;
      end else if (clear_valid) begin
        previous_valid[i] <= 1'b0;
      end else if ((state == UPDATE) & converged & (current_instance == 6'(i))) begin
        previous_valid[i] <= 1'b1;
      end
    end
  end

  // ====================================================================
  //  Packet beats
  // ====================================================================

  always_comb begin
    result_values = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result_values = result_values | (entry[s] & {LOOP_NETS{current_slots[s]}});
    end
  end

  assign result_changes = changes;

  assign result_header = {
    TYPE_RESULT,
    98'd0,
    current_previous_valid,
    current_oscillating,
    current_rounds,
    4'd0,
    current_program,
    2'd0,
    current_instance
  };

  // ====================================================================
  //  Slot release
  // ====================================================================

  // The slot of a result whose last beat is in the output register is
  // kept apart, because the engine may already work on the next one.
  logic [SLOTS-1:0] sending_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_slots <= '0;
    end else if (result_loaded) begin
      sending_slots <= current_slots;
    end
  end

  assign free_slots = result_sent ? sending_slots : '0;
  assign idle       = (state == IDLE) & (order_count == 4'd0);

endmodule
