module isu (
  // clocks and resets
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [isu_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [isu_pkg::SCAN_CHAINS-1:0] scan_out,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_pass,

  // packet ports, west
  input  logic pkt0_valid,
  input  logic [isu_pkg::PKT_BITS-1:0] pkt0_data,
  output logic pkt0_ready,
  input  logic pkt1_valid,
  input  logic [isu_pkg::PKT_BITS-1:0] pkt1_data,
  output logic pkt1_ready,
  input  logic pkt2_valid,
  input  logic [isu_pkg::PKT_BITS-1:0] pkt2_data,
  output logic pkt2_ready,
  input  logic pkt3_valid,
  input  logic [isu_pkg::PKT_BITS-1:0] pkt3_data,
  output logic pkt3_ready,

  // operands, east
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_mac0_a,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_mac0_b,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_mac0_c,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_mac1_a,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_mac1_b,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_mac1_c,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_alu_a,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_alu_b,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_perm_a,
  output logic [isu_pkg::VECTOR_BITS-1:0] opnd_perm_b,

  // slot control, east middle
  output logic slot_mac0_valid,
  output logic slot_mac0_write,
  output logic [isu_pkg::FUNC_BITS-1:0] slot_mac0_func,
  output logic [isu_pkg::TAG_BITS-1:0] slot_mac0_tag,
  output logic slot_mac1_valid,
  output logic slot_mac1_write,
  output logic [isu_pkg::FUNC_BITS-1:0] slot_mac1_func,
  output logic [isu_pkg::TAG_BITS-1:0] slot_mac1_tag,
  output logic slot_alu_valid,
  output logic slot_alu_write,
  output logic [isu_pkg::FUNC_BITS-1:0] slot_alu_func,
  output logic [isu_pkg::TAG_BITS-1:0] slot_alu_tag,
  output logic slot_perm_valid,
  output logic slot_perm_write,
  output logic [isu_pkg::FUNC_BITS-1:0] slot_perm_func,
  output logic [isu_pkg::TAG_BITS-1:0] slot_perm_tag,

  // write-back, east
  input  logic wb_mac0_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_mac0_tag,
  input  logic [isu_pkg::VECTOR_BITS-1:0] wb_mac0_data,
  input  logic wb_mac1_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_mac1_tag,
  input  logic [isu_pkg::VECTOR_BITS-1:0] wb_mac1_data,
  input  logic wb_alu_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_alu_tag,
  input  logic [isu_pkg::VECTOR_BITS-1:0] wb_alu_data,
  input  logic wb_perm_valid,
  input  logic [isu_pkg::TAG_BITS-1:0] wb_perm_tag,
  input  logic [isu_pkg::VECTOR_BITS-1:0] wb_perm_data,

  // register ring, north
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic ring_in_ready,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic [7:0] ring_out_data,
  input  logic ring_out_ready
);

endmodule
