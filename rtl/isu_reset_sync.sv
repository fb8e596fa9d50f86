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

  // Test bypass
  // In test mode the reset pin drives the flops directly so that ATPG controls
  // it. The multiplexer is a kit cell, because synthesis otherwise merges it
  // into a gate with a consensus term through which the raw reset reaches every
  // flop even with test_mode held low.
  logic functional;

  INVx1_ASAP7_75t_L u_test_inverter (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional),
    .B2(release_n),
    .Y(rst_sync_n)
  );

endmodule
