// Reset synchroniser: asynchronous assert, two-stage release
module isu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // In test mode the reset pin drives the flops directly so that ATPG controls it
  assign rst_sync_n = test_mode ? rst_n : release_n;

endmodule
