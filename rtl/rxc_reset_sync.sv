// Reset synchronizer: asynchronous assert into two cleared stages, then two plain stages,
// so that the reset leaves the wrapper on a clock edge when it asserts as well as when it releases
module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_stage1;
  logic reset_stage2;
  logic reset_stage3;
  logic reset_stage4;

  // cleared stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // The cleared stages fall at any moment, so the logic behind them must not see them directly.
  // Two plain flops take the assertion to a clock edge, and the first of them may go metastable.
  always_ff @(posedge clk) begin
    reset_stage3 <= !reset_stage2;
    reset_stage4 <= reset_stage3;
  end

  assign rst = reset_stage4;

endmodule
