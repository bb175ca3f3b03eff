// Bad case for the reset synchronizer unit bench: the cleared stages drive the output directly
module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst = !reset_stage2;

endmodule
