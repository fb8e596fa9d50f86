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

endmodule
