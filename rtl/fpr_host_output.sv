// ======================================================================
//  fpr_host_output.sv
//  Host output packetizer
// ======================================================================

module fpr_host_output (
  input  logic         clk,
  input  logic         rst_n,

  // Host output stream
  output logic [127:0] host_out_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,

  // Status packet
  input  logic         status_request,
  output logic         status_pending,
  input  logic [127:0] status_header,
  input  logic [127:0] status_detail,

  // Result packet
  input  logic         result_ready,
  input  logic         changes_ready,
  input  logic [127:0] result_header,
  input  logic [127:0] result_values,
  input  logic [127:0] result_changes,
  output logic         result_loaded,
  output logic         result_sent,

  // One cycle after the header of an oscillating result was loaded
  output logic         oscillating_loaded,

  output logic         idle
);

  // ====================================================================
  //  Packet selection
  // ====================================================================

  // The packet is chosen as its header is loaded. A pending status packet
  // goes ahead of a waiting result unless the last header loaded was a
  // status header, so a host that keeps a status request pending cannot
  // hold back the results.
  typedef enum logic [1:0] {
    NONE,
    STATUS,
    RESULT
  } packet_t;

  packet_t      packet;
  logic [1:0]   beat;
  logic         result_waiting;
  logic         last_status;
  logic         result_waited;
  logic         pick_status;
  logic         beat_available;
  logic         last_beat;
  logic [127:0] beat_next;
  logic [127:0] status_snapshot;

  // A result whose last beat was loaded in the previous cycle is still
  // shown as ready until the engine has seen result_loaded.
  assign result_waiting = result_ready & !result_loaded;
  assign pick_status    = status_pending & !(last_status & result_waited);

  always_comb begin
    unique case (packet)
      STATUS: begin
        beat_available = 1'b1;
        last_beat      = 1'b1;
      end
      RESULT: begin
        beat_available = (beat != 2'd2) | changes_ready;
        last_beat      = beat == 2'd2;
      end
      default: begin
        beat_available = status_pending | result_waiting;
        last_beat      = 1'b0;
      end
    endcase
  end

  always_comb begin
    unique case ({packet, beat})
      {STATUS, 2'd1}: beat_next = status_snapshot;
      {RESULT, 2'd1}: beat_next = result_values;
      {RESULT, 2'd2}: beat_next = result_changes;
      default:        beat_next = pick_status ? status_header : result_header;
    endcase
  end

  // ====================================================================
  //  Output register
  // ====================================================================

  // host_out_ready only loads the output register and steps the beat, to
  // keep its path short. The data register loads whenever the register
  // is free, with or without a beat, so its enable is one gate from the
  // port.
  logic take;
  logic advance;
  logic last_in_output;

  assign take    = !host_out_valid | host_out_ready;
  assign advance = take & beat_available;

  always_ff @(posedge clk) begin
    if (take) begin
      host_out_data <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_out_valid <= 1'b0;
      last_in_output <= 1'b0;
      result_sent    <= 1'b0;
    end else begin
      if (take) begin
        host_out_valid <= beat_available;
        last_in_output <= beat_available & (packet == RESULT) & last_beat;
      end
      result_sent <= host_out_valid & host_out_ready & last_in_output;
    end
  end

  // The engine learns one cycle late that the last result beat is
  // loaded, which keeps host_out_ready out of its logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_loaded <= 1'b0;
    end else begin
      result_loaded <= advance & (packet == RESULT) & last_beat;
    end
  end

  // The status unit counts oscillating results from this pulse. A status
  // header is loaded three cycles after the result header ahead of it at
  // the earliest, so the count that it shows includes every result ahead
  // of it in the stream, one cycle late being safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oscillating_loaded <= 1'b0;
    end else begin
      oscillating_loaded <= advance & (packet == NONE) & !pick_status & result_header[24];
    end
  end

  // ====================================================================
  //  Packet sequence
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet <= NONE;
      beat   <= 2'd0;
    end else if (advance) begin
      if (packet == NONE) begin
        packet <= pick_status ? STATUS : RESULT;
        beat   <= 2'd1;
      end else if (last_beat) begin
        packet <= NONE;
        beat   <= 2'd0;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (status_request) begin
      status_pending <= 1'b1;
    end else if (advance & (packet == NONE) & pick_status) begin
      status_pending <= 1'b0;
    end
  end

  // The choice counts a result as waiting from the cycle after the engine
  // offers it, which keeps the engine's late ready out of the header
  // select. Right after a result packet this copy can still show the
  // result just sent, but last_status is then 0 and the copy unread.
  always_ff @(posedge clk) begin
    result_waited <= result_waiting;
  end

  // Kind of the last header loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_status <= 1'b0;
    end else if (advance & (packet == NONE)) begin
      last_status <= pick_status;
    end
  end

  // ====================================================================
  //  Status snapshot
  // ====================================================================

  // The second status beat shows the state of the cycle in which the
  // header is loaded. The snapshot follows the state until that edge and
  // then holds.
  always_ff @(posedge clk) begin
    if ((packet == NONE) & status_pending) begin
      status_snapshot <= status_detail;
    end
  end

  assign idle = (packet == NONE) & !host_out_valid & !status_pending;

endmodule
