// Two-stage synchroniser for one level signal. Every level synchroniser of the
// design is an instance of this wrapper, so that its first stage is the flop
// named meta.
// With RESET at 0 the two stages have no reset and rst_n is not read: they then
// follow the input through a reset of their own clock domain.
module isu_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= RESET_VALUE;
        q <= RESET_VALUE;
      end else begin
        meta <= d;
        q <= meta;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
