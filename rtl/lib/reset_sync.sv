// Reset synchronizer whose output asserts and releases at clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic delay1;
  logic delay2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain flops move assertion onto a clock edge as well, so every
  // synchronous-reset flop and clock-gate enable sees it in the same cycle.
  // The first may go metastable when stage2 falls, and the second settles it.
  always_ff @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
  end

  // Test mode hands the pin straight to the core so that scan controls reset.
  assign rst_n_out = test_mode ? rst_n_in : delay2;

endmodule
