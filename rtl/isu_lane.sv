// Lane partition: 64 bits of every vector register, in four banks of two
// macros. The lane registers the top's read control and selects at its west
// edge, reads the macros through their BIST collars and steers read data and
// forwarded results into ten operand registers on its east edge. Results from
// the east edge are written into both macros of their bank FWD_DEPTH cycles
// after they arrive.
module isu_lane (
  // clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [isu_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [isu_pkg::LANE_SCAN_CHAINS-1:0] scan_out,

  // read control from the top, west
  input  logic [isu_pkg::MACROS-1:0] ctl_rd_en,
  input  logic [isu_pkg::MACROS*isu_pkg::WORD_ADDR_BITS-1:0] ctl_rd_addr,
  input  logic [isu_pkg::OPERANDS*isu_pkg::SEL_BITS-1:0] ctl_sel,

  // memory BIST, west
  input  logic mbist_active,
  input  logic mbist_clear,
  input  logic mbist_write,
  input  logic mbist_read,
  input  logic [isu_pkg::WORD_ADDR_BITS-1:0] mbist_addr,
  input  logic [1:0] mbist_data,
  output logic [isu_pkg::MACROS-1:0] mbist_fail,

  // operands, east
  output logic [isu_pkg::LANE_BITS-1:0] opnd_mac0_a,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_mac0_b,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_mac0_c,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_mac1_a,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_mac1_b,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_mac1_c,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_alu_a,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_alu_b,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_perm_a,
  output logic [isu_pkg::LANE_BITS-1:0] opnd_perm_b,

  // write-back, east
  input  logic wb_mac0_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_mac0_tag,
  input  logic [isu_pkg::LANE_BITS-1:0] wb_mac0_data,
  input  logic wb_mac1_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_mac1_tag,
  input  logic [isu_pkg::LANE_BITS-1:0] wb_mac1_data,
  input  logic wb_alu_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_alu_tag,
  input  logic [isu_pkg::LANE_BITS-1:0] wb_alu_data,
  input  logic wb_perm_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_perm_tag,
  input  logic [isu_pkg::LANE_BITS-1:0] wb_perm_data
);

  import isu_pkg::*;

  // west input registers
  logic [MACROS-1:0] read_enable_q;
  logic [MACROS-1:0][WORD_ADDR_BITS-1:0] read_address_q;
  logic [OPERANDS-1:0][SEL_BITS-1:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= ctl_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= ctl_rd_addr;
    select_q <= ctl_sel;
  end

  // BIST operation registers
  logic bist_active_q;
  logic bist_clear_q;
  logic bist_write_q;
  logic bist_read_q;
  logic [WORD_ADDR_BITS-1:0] bist_address_q;
  logic [1:0] bist_data_q;

  // bist_active_q steers the collars' multiplexers between the BIST and the
  // functional macro inputs, so it has no reset: an asserting core reset
  // clears the enables at once and moves the multiplexers only at the next
  // edge, when mbist_active, cleared by the same reset, arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
    end else begin
      bist_clear_q <= mbist_clear;
      bist_write_q <= mbist_write;
      bist_read_q <= mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_active_q <= mbist_active;
    bist_address_q <= mbist_addr;
    bist_data_q <= mbist_data;
  end

  // write-back and forwarding
  logic [SLOTS-1:0] wb_valid;
  logic [SLOTS-1:0][TAG_BITS-1:0] wb_tag;
  logic [SLOTS-1:0][LANE_BITS-1:0] wb_data;
  logic [FWD_DEPTH-1:0][SLOTS-1:0][LANE_BITS-1:0] forward_data;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][WORD_ADDR_BITS-1:0] bank_address;
  logic [BANKS-1:0][LANE_BITS-1:0] bank_data;

  assign wb_valid = {wb_perm_valid, wb_alu_valid, wb_mac1_valid, wb_mac0_valid};
  assign wb_tag = {wb_perm_tag, wb_alu_tag, wb_mac1_tag, wb_mac0_tag};
  assign wb_data = {wb_perm_data, wb_alu_data, wb_mac1_data, wb_mac0_data};

  isu_lane_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active_q),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .wb_data(wb_data),
    .forward_data(forward_data),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_data(bank_data)
  );

  // register-file macros, macro m is port m[0] of bank m/2
  logic [MACROS-1:0][LANE_BITS-1:0] read_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam int BANK = macro / PORTS_PER_BANK;

    isu_regfile u_regfile (
      .clk(clk),
      .rst_n(rst_n),
      .read_enable(read_enable_q[macro]),
      .read_address(read_address_q[macro]),
      .read_data(read_data[macro]),
      .write_enable(bank_write[BANK]),
      .write_address(bank_address[BANK]),
      .write_data(bank_data[BANK]),
      .bist_active(bist_active_q),
      .bist_clear(bist_clear_q),
      .bist_write(bist_write_q),
      .bist_read(bist_read_q),
      .bist_address(bist_address_q),
      .bist_data(bist_data_q),
      .bist_fail(mbist_fail[macro])
    );
  end

  // operand crossbar
  logic [OPERANDS-1:0][LANE_BITS-1:0] operand;

  isu_lane_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .select(select_q),
    .read_data(read_data),
    .forward_data(forward_data),
    .operand(operand)
  );

  assign opnd_mac0_a = operand[OPND_MAC0_A];
  assign opnd_mac0_b = operand[OPND_MAC0_B];
  assign opnd_mac0_c = operand[OPND_MAC0_C];
  assign opnd_mac1_a = operand[OPND_MAC1_A];
  assign opnd_mac1_b = operand[OPND_MAC1_B];
  assign opnd_mac1_c = operand[OPND_MAC1_C];
  assign opnd_alu_a = operand[OPND_ALU_A];
  assign opnd_alu_b = operand[OPND_ALU_B];
  assign opnd_perm_a = operand[OPND_PERM_A];
  assign opnd_perm_b = operand[OPND_PERM_B];

  // scan chains are stitched in layout
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
