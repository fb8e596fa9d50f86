// One register-file macro behind its memory BIST collar.
// In functional mode the lane's registered read port and its bank write
// multiplexer drive the macro. While bist_active is high the collar drives both
// macro ports from the registered BIST operation instead, and one cycle after a
// BIST read it compares the read data with the expected pattern and sets a
// sticky fail bit on a mismatch.
module isu_regfile (
  input  logic clk,
  input  logic rst_n,

  // functional read port
  input  logic read_enable,
  input  logic [isu_pkg::WORD_ADDR_BITS-1:0] read_address,
  output logic [isu_pkg::LANE_BITS-1:0] read_data,

  // functional write port
  input  logic write_enable,
  input  logic [isu_pkg::WORD_ADDR_BITS-1:0] write_address,
  input  logic [isu_pkg::LANE_BITS-1:0] write_data,

  // registered BIST operation
  input  logic bist_active,
  input  logic bist_clear,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [isu_pkg::WORD_ADDR_BITS-1:0] bist_address,
  input  logic [1:0] bist_data,
  output logic bist_fail
);

  import isu_pkg::*;

  // pattern of the BIST operation
  logic pattern_value;
  logic pattern_checkerboard;
  logic pattern_even;
  logic pattern_odd;
  logic [LANE_BITS-1:0] pattern;

  assign pattern_value = bist_data[0];
  assign pattern_checkerboard = bist_data[1];
  assign pattern_even = pattern_value ^ (pattern_checkerboard & bist_address[0]);
  assign pattern_odd = pattern_value ^ (pattern_checkerboard & ~bist_address[0]);
  assign pattern = {(LANE_BITS / 2){pattern_odd, pattern_even}};

  // macro input multiplexers
  logic macro_read_enable;
  logic [WORD_ADDR_BITS-1:0] macro_read_address;
  logic macro_write_enable;
  logic [WORD_ADDR_BITS-1:0] macro_write_address;
  logic [LANE_BITS-1:0] macro_write_data;

  assign macro_read_enable = bist_active ? bist_read : read_enable;
  assign macro_read_address = bist_active ? bist_address : read_address;
  assign macro_write_enable = bist_active ? bist_write : write_enable;
  assign macro_write_address = bist_active ? bist_address : write_address;
  assign macro_write_data = bist_active ? pattern : write_data;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(macro_read_enable),
    .raddr_in(macro_read_address),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(macro_write_enable),
    .waddr_in(macro_write_address),
    .wdata_in(macro_write_data),
    .wmask_in({LANE_BITS{1'b1}})
  );

  // expected word, aligned with the macro's data cycle
  logic check_q;
  logic expect_even_q;
  logic expect_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_even_q <= pattern_even;
    expect_odd_q <= pattern_odd;
  end

  // compare and sticky fail bit
  // The compare is a second load on read_data beside the crossbar, so that its
  // XOR and reduction tree stay off the operand path.
  logic mismatch;

  assign mismatch = |(read_data ^ {(LANE_BITS / 2){expect_odd_q, expect_even_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
