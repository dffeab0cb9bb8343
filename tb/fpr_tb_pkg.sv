// ======================================================================
//  fpr_tb_pkg.sv
//  Random source, packets and programs for the testbenches
// ======================================================================

package fpr_tb_pkg;

  import fpr_model_pkg::*;

  // ====================================================================
  //  Random source
  // ====================================================================

  // An own generator keeps every simulator on the same sequence
  class fpr_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      return {next(), next()};
    endfunction
  endclass

  // ====================================================================
  //  Input packets
  // ====================================================================

  class fpr_packet;
    beat_t beats [$];
    string note;
  endclass

  function automatic fpr_packet value_write(int id, bit part, beat_t data);
    fpr_packet packet = new();
    beat_t     header = '0;
    header[127:124] = TYPE_VALUE;
    header[5:0]     = id;
    header[120]     = part;
    packet.beats.push_back(header);
    packet.beats.push_back(data);
    return packet;
  endfunction

  function automatic fpr_packet resolve(int id, int program_number);
    fpr_packet packet = new();
    beat_t     header = '0;
    header[127:124] = TYPE_RESOLVE;
    header[5:0]     = id;
    header[11:8]    = program_number;
    packet.beats.push_back(header);
    return packet;
  endfunction

  function automatic fpr_packet program_write(int program_number, int macro_index, int word, bit [255:0] data);
    fpr_packet packet = new();
    beat_t     header = '0;
    header[127:124] = TYPE_PROGRAM;
    header[11:8]    = program_number;
    header[18:16]   = macro_index;
    header[21:20]   = word;
    packet.beats.push_back(header);
    packet.beats.push_back(data[127:0]);
    packet.beats.push_back(data[255:128]);
    return packet;
  endfunction

  function automatic fpr_packet register_write(int limit, bit clear);
    fpr_packet packet = new();
    beat_t     header = '0;
    header[127:124] = TYPE_REGISTER;
    header[7:0]     = limit;
    header[8]       = clear;
    packet.beats.push_back(header);
    return packet;
  endfunction

  function automatic fpr_packet status_request();
    fpr_packet packet = new();
    beat_t     header = '0;
    header[127:124] = TYPE_STATUS;
    packet.beats.push_back(header);
    return packet;
  endfunction

  // Header of an unknown type; the payload bits must be ignored
  function automatic fpr_packet unknown_packet(bit [3:0] kind, beat_t payload);
    fpr_packet packet = new();
    beat_t     header;
    header          = payload;
    header[127:124] = kind;
    packet.beats.push_back(header);
    return packet;
  endfunction

  // Fills the reserved header bits of a packet, which the receiver ignores
  function automatic void scramble_reserved(fpr_packet packet, fpr_random random);
    beat_t header;
    beat_t noise;
    header = packet.beats[0];
    noise  = random.beat();
    case (header[127:124])
      TYPE_VALUE: begin
        header[119:6]   = noise[119:6];
        header[123:121] = noise[123:121];
      end
      TYPE_RESOLVE: begin
        header[7:6]    = noise[7:6];
        header[123:12] = noise[123:12];
      end
      TYPE_PROGRAM: begin
        header[7:0]    = noise[7:0];
        header[15:12]  = noise[15:12];
        header[19]     = noise[19];
        header[123:22] = noise[123:22];
      end
      TYPE_REGISTER:
        header[123:9] = noise[123:9];
      TYPE_STATUS:
        header[123:0] = noise[123:0];
      default: ;
    endcase
    packet.beats[0] = header;
  endfunction

  // ====================================================================
  //  Programs
  // ====================================================================

  typedef enum int {
    PROGRAM_INVERT,
    PROGRAM_COPY,
    PROGRAM_CHAIN_UP,
    PROGRAM_CHAIN_DOWN,
    PROGRAM_RANDOM,
    PROGRAM_MIXED,
    PROGRAM_SETTLE
  } program_kind_t;

  function automatic bit [47:0] lane_config(bit [15:0] table_bits, int select0, int select1, int select2,
                                            int select3);
    return {select3[7:0], select2[7:0], select1[7:0], select0[7:0], table_bits};
  endfunction

  function automatic void set_lane(ref program_image_t image, input int lane, input bit [47:0] lane_bits);
    image[lane / TILE_LANES][48 * (lane % TILE_LANES) +: 48] = lane_bits;
  endfunction

  // x0 alone decides; 16'hAAAA copies it and 16'h5555 inverts it
  function automatic program_image_t make_program(program_kind_t kind, fpr_random random);
    program_image_t image;
    bit [15:0]      table_bits;
    for (int lane = 0; lane < 128; lane++) begin
      case (kind)
        PROGRAM_INVERT:
          set_lane(image, lane, lane_config(16'h5555, lane, random.below(256), random.below(256),
                                            random.below(256)));
        PROGRAM_COPY:
          set_lane(image, lane, lane_config(16'(random.next()), random.range(128, 255), random.range(128, 255),
                                            random.range(128, 255), random.range(128, 255)));
        PROGRAM_CHAIN_UP:
          set_lane(image, lane, lane_config(16'hAAAA, lane == 0 ? 128 : lane - 1, random.below(256),
                                            random.below(256), random.below(256)));
        PROGRAM_CHAIN_DOWN:
          set_lane(image, lane, lane_config(16'hAAAA, lane == 127 ? 255 : lane + 1, random.below(256),
                                            random.below(256), random.below(256)));
        PROGRAM_RANDOM:
          set_lane(image, lane, lane_config(16'(random.next()), random.below(256), random.below(256),
                                            random.below(256), random.below(256)));
        PROGRAM_MIXED: begin
          if (random.chance(25))
            set_lane(image, lane, lane_config(16'h5555, lane, random.below(256), random.below(256),
                                              random.below(256)));
          else
            set_lane(image, lane, lane_config(16'(random.next()), random.range(128, 255), random.below(256),
                                              random.range(128, 255), random.below(256)));
        end
        default: begin
          // Lanes that read only lower lanes and boundary inputs settle within a few rounds
          table_bits = 16'(random.next());
          if (lane < 4)
            set_lane(image, lane, lane_config(table_bits, random.range(128, 255), random.range(128, 255),
                                              random.range(128, 255), random.range(128, 255)));
          else
            set_lane(image, lane, lane_config(table_bits, random.below(lane), random.range(128, 255),
                                              random.below(lane), random.range(128, 255)));
        end
      endcase
    end
    return image;
  endfunction

  // The 24 program writes that store an image as a program
  function automatic void program_packets(int program_number, program_image_t image, ref fpr_packet packets [$]);
    for (int m = 0; m < PROGRAM_RAMS; m++)
      for (int w = 0; w < 4; w++)
        packets.push_back(program_write(program_number, m, w, image_word(image, m, w)));
  endfunction

endpackage
