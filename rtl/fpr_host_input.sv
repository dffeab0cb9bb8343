// ======================================================================
//  fpr_host_input.sv
//  Host input buffer and packet parser
// ======================================================================

module fpr_host_input
  import fpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Host input stream
  input  logic [127:0] host_in_data,
  input  logic         host_in_valid,
  output logic         host_in_ready,

  // Packet payload
  output logic [127:0] beat_data,
  output logic [255:0] write_word,

  // Resolve requests
  input  logic [7:0]   round_limit,
  input  logic         queue_full,
  output logic         queue_push,
  output logic [5:0]   push_instance,
  output logic [3:0]   push_program,
  output logic [7:0]   push_limit,

  // Busy checks
  output logic [5:0]   query_instance,
  output logic [3:0]   query_program,
  input  logic         instance_busy,
  input  logic         program_busy,

  // Value writes
  output logic [5:0]   write_instance,
  output logic         boundary_write,
  output logic         loop_write_request,
  input  logic         loop_write_taken,

  // Program writes
  output logic         program_write_request,
  output logic [3:0]   program_write_program,
  output logic [2:0]   program_write_macro,
  output logic [5:0]   program_write_address,
  input  logic         program_write_grant,

  // Registers and status
  output logic         limit_write,
  output logic [7:0]   limit_value,
  output logic         counters_clear,
  output logic         error_increment,
  output logic         status_request,
  input  logic         status_pending,

  // Memory BIST
  input  logic         bist_request,
  output logic         quiet
);

  // ====================================================================
  //  Beat buffer
  // ====================================================================

  // Two entries let host_in_ready come from a register and still take a
  // beat in every cycle. An entry is loaded whenever ready is high,
  // because the entry at the write pointer is then always free.
  logic [1:0][127:0] entry;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              push;
  logic              pop;
  logic              head_valid;
  logic [127:0]      head;

  assign push       = host_in_ready & host_in_valid;
  assign head       = entry[read_pointer];
  assign head_valid = count != 2'd0;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (host_in_ready) begin
      entry[write_pointer] <= host_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      host_in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
      host_in_ready <= !bist_request & (count_next != 2'd2);
    end
  end

  assign beat_data = head;

  // ====================================================================
  //  Header decode
  // ====================================================================

  typedef enum logic [1:0] {
    HEADER,
    VALUE_DATA,
    PROGRAM_LOW,
    PROGRAM_HIGH
  } parse_state_t;

  parse_state_t state;
  parse_state_t next_state;

  logic [3:0] head_type;
  logic       head_macro_bad;
  logic       head_limit_zero;

  assign head_type       = head[127:124];
  assign head_macro_bad  = head[18:17] == 2'b11;
  assign head_limit_zero = head[7:0] == 8'd0;

  // Header fields
  logic       take_header;
  logic [5:0] header_instance;
  logic       header_part;
  logic [3:0] header_program;
  logic [2:0] header_macro;
  logic [1:0] header_word;
  logic       header_drop;

  always_ff @(posedge clk) begin
    if (take_header) begin
      header_instance <= head[5:0];
      header_part     <= head[120];
      header_program  <= head[11:8];
      header_macro    <= head[18:16];
      header_word     <= head[21:20];
      header_drop     <= head_macro_bad;
    end
  end

  // Memory write data
  // Boundary inputs and program words reach the value and program stores
  // from this register, which takes the core reset like every other
  // register that drives a memory.
  logic take_low;
  logic take_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      if (take_low) begin
        write_word[127:0] <= head;
      end
      if (take_high) begin
        write_word[255:128] <= head;
      end
    end
  end

  // ====================================================================
  //  Busy checks
  // ====================================================================

  // The checks are registered. A stale answer can only be a stale busy,
  // because nothing makes an instance or a program busy while the parser
  // holds the packet that asks.
  logic instance_busy_q;
  logic program_busy_q;

  assign query_instance = (state == HEADER) ? head[5:0] : header_instance;
  assign query_program  = header_program;

  always_ff @(posedge clk) begin
    instance_busy_q <= instance_busy;
    program_busy_q  <= program_busy;
  end

  // ====================================================================
  //  Packet control
  // ====================================================================

  always_comb begin
    next_state            = state;
    pop                   = 1'b0;
    take_header           = 1'b0;
    take_low              = 1'b0;
    take_high             = 1'b0;
    queue_push            = 1'b0;
    limit_write           = 1'b0;
    counters_clear        = 1'b0;
    error_increment       = 1'b0;
    status_request        = 1'b0;
    boundary_write        = 1'b0;
    loop_write_request    = 1'b0;
    program_write_request = 1'b0;

    case (state)
      HEADER: begin
        if (head_valid & !bist_request) begin
          case (head_type)
            TYPE_VALUE_WRITE: begin
              pop         = 1'b1;
              take_header = 1'b1;
              next_state  = VALUE_DATA;
            end
            TYPE_RESOLVE: begin
              pop        = !queue_full;
              queue_push = !queue_full;
            end
            TYPE_PROGRAM_WRITE: begin
              pop             = 1'b1;
              take_header     = 1'b1;
              error_increment = head_macro_bad;
              next_state      = PROGRAM_LOW;
            end
            TYPE_REGISTER_WRITE: begin
              pop             = 1'b1;
              error_increment = head_limit_zero;
              limit_write     = !head_limit_zero;
              counters_clear  = !head_limit_zero & head[8];
            end
            TYPE_STATUS_REQUEST: begin
              pop            = !status_pending;
              status_request = !status_pending;
            end
            default: begin
              pop             = 1'b1;
              error_increment = 1'b1;
            end
          endcase
        end
      end

      VALUE_DATA: begin
        if (head_valid & !instance_busy_q) begin
          if (header_part) begin
            pop            = 1'b1;
            take_low       = 1'b1;
            boundary_write = 1'b1;
            next_state     = HEADER;
          end else begin
            loop_write_request = 1'b1;
            pop                = loop_write_taken;
            if (loop_write_taken) begin
              next_state = HEADER;
            end
          end
        end
      end

      PROGRAM_LOW: begin
        if (head_valid) begin
          pop        = 1'b1;
          take_low   = 1'b1;
          next_state = PROGRAM_HIGH;
        end
      end

      PROGRAM_HIGH: begin
        if (head_valid) begin
          if (header_drop) begin
            pop        = 1'b1;
            next_state = HEADER;
          end else if (!program_busy_q) begin
            program_write_request = 1'b1;
            if (program_write_grant) begin
              pop        = 1'b1;
              take_high  = 1'b1;
              next_state = HEADER;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= next_state;
    end
  end

  // ====================================================================
  //  Outputs
  // ====================================================================

  assign push_instance         = head[5:0];
  assign push_program          = head[11:8];
  assign push_limit            = round_limit;
  assign limit_value           = head[7:0];
  assign write_instance        = header_instance;
  assign program_write_program = header_program;
  assign program_write_macro   = header_macro;
  assign program_write_address = {header_program, header_word};

  // Stopped for the BIST: at a packet boundary, or inside a packet whose
  // next beat can no longer arrive
  logic waiting_for_beat;

  assign waiting_for_beat = !head_valid & ((state == VALUE_DATA) | (state == PROGRAM_LOW) | (state == PROGRAM_HIGH));
  assign quiet            = !host_in_ready & (((state == HEADER) & bist_request) | waiting_for_beat);

endmodule
