// ======================================================================
//  fpr_reset_sync.sv
//  Core reset synchronizer with test-mode bypass
// ======================================================================

module fpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;
  logic core_reset_n;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The plain output register lets every synchronous reset in the core
  // assert at the same edge, so no memory sees a partly reset driver.
  always_ff @(posedge clk) begin
    core_reset_n <= second_stage;
  end

  // Test mode hands the reset to the pin
  // The bypass is one kit cell, (core_reset_n | test_mode) & (rst_n | !test_mode),
  // so that the held test mode blocks the pin inside a single gate. Left to
  // synthesis, the multiplexer came out in a consensus form whose extra term
  // kept rst_n on the core's reset in a structural trace of functional mode.
  logic test_mode_n;

  assign test_mode_n = !test_mode;

  OA22x2_ASAP7_75t_R u_bypass (
    .A1(core_reset_n),
    .A2(test_mode),
    .B1(rst_n),
    .B2(test_mode_n),
    .Y (rst_n_sync)
  );

endmodule
