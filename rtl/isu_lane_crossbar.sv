// Operand crossbar of one lane.
// Each of the ten operands picks zero, the read data of one of the eight macros
// or one forwarding stage of one slot. The 5-bit selects are decoded a cycle
// early into registered one-hot selects, so that in the macro's data cycle the
// read data only passes an AND-OR tree into the operand registers.
module isu_lane_crossbar (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // operand selects, registered at the lane input
  input  logic [isu_pkg::OPERANDS-1:0][isu_pkg::SEL_BITS-1:0] select,

  // sources
  input  logic [isu_pkg::MACROS-1:0][isu_pkg::LANE_BITS-1:0] read_data,
  input  logic [isu_pkg::FWD_DEPTH-1:0][isu_pkg::SLOTS-1:0][isu_pkg::LANE_BITS-1:0] forward_data,

  // operand registers
  output logic [isu_pkg::OPERANDS-1:0][isu_pkg::LANE_BITS-1:0] operand
);

  import isu_pkg::*;

  localparam int SOURCES = MACROS + SLOTS * FWD_DEPTH;

  // sources in select order, from SEL_MACRO_BASE
  logic [SOURCES-1:0][LANE_BITS-1:0] source;

  assign source = {forward_data, read_data};

  // one-hot selects
  // The select registers reset to zero so that the operands clear at the first
  // edge of a core reset, although the operand registers have no reset.
  logic [OPERANDS-1:0][SOURCES-1:0] onehot;
  logic [OPERANDS-1:0][SOURCES-1:0] onehot_q;

  always_comb begin
    for (int index = 0; index < OPERANDS; index++) begin
      for (int number = 0; number < SOURCES; number++) begin
        onehot[index][number] = (select[index] == SEL_BITS'(SEL_MACRO_BASE + number));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      onehot_q <= '0;
    end else begin
      onehot_q <= onehot;
    end
  end

  // AND-OR multiplexers
  logic [OPERANDS-1:0][LANE_BITS-1:0] selected;

  always_comb begin
    for (int index = 0; index < OPERANDS; index++) begin
      selected[index] = '0;
      for (int number = 0; number < SOURCES; number++) begin
        selected[index] |= source[number] & {LANE_BITS{onehot_q[index][number]}};
      end
    end
  end

  // gated operand registers
  // An operand is clocked while it selects a source and once more after, to
  // load the zero. The held flag resets to one, so the first edge of a reset
  // clears the register.
  logic [OPERANDS-1:0] held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '1;
    end else begin
      for (int index = 0; index < OPERANDS; index++) begin
        held_q[index] <= |onehot_q[index];
      end
    end
  end

  for (genvar index = 0; index < OPERANDS; index++) begin : g_operand
    logic load;
    logic operand_clk;
    logic [LANE_BITS-1:0] operand_q;

    assign load = (|onehot_q[index]) | held_q[index];

    isu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load),
      .test_mode(test_mode),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_q <= selected[index];
    end

    assign operand[index] = operand_q;
  end

endmodule
