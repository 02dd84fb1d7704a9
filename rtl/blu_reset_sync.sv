// Two-flop synchronizer of the reset input.
module blu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // This pair stays out of the scan chains, so scan test holds the design out of reset here.
  assign rst_sync_n = second_stage | test_mode;

endmodule
