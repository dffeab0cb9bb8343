// ======================================================================
//  fpr_sync.sv
//  Two-stage level synchronizer
// ======================================================================

module fpr_sync #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_RESET) begin : g_async_reset
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        first_stage  <= RESET_VALUE;
        second_stage <= RESET_VALUE;
      end else begin
        first_stage  <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : g_sync_reset
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        first_stage  <= RESET_VALUE;
        second_stage <= RESET_VALUE;
      end else begin
        first_stage  <= data_in;
        second_stage <= first_stage;
      end
    end
  end

  assign data_out = second_stage;

endmodule
