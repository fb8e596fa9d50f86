// Jinzhou-ISU sizes, field positions and encodings
package isu_pkg;

  // threads, registers, lanes
  localparam int THREADS = 4;
  localparam int REGS = 64;
  localparam int LANES = 8;
  localparam int LANE_BITS = 64;
  localparam int VECTOR_BITS = LANES * LANE_BITS;
  localparam int BANKS = 4;
  localparam int PORTS_PER_BANK = 2;
  localparam int MACROS = BANKS * PORTS_PER_BANK;
  localparam int WORDS = 64;
  localparam int WORD_ADDR_BITS = 6;

  // forwarding window in cycles, 2 or 3
  localparam int FWD_DEPTH = 3;

  // slots and operands
  localparam int SLOTS = 4;
  localparam int SLOT_MAC0 = 0;
  localparam int SLOT_MAC1 = 1;
  localparam int SLOT_ALU = 2;
  localparam int SLOT_PERM = 3;
  localparam int OPERANDS = 10;
  localparam int SLOT_LATENCY = 4;

  // operand index of each slot's sources a, b and c (-1: none)
  localparam int OPND_MAC0_A = 0;
  localparam int OPND_MAC0_B = 1;
  localparam int OPND_MAC0_C = 2;
  localparam int OPND_MAC1_A = 3;
  localparam int OPND_MAC1_B = 4;
  localparam int OPND_MAC1_C = 5;
  localparam int OPND_ALU_A = 6;
  localparam int OPND_ALU_B = 7;
  localparam int OPND_PERM_A = 8;
  localparam int OPND_PERM_B = 9;

  // operation fields
  localparam int OP_BITS = 40;
  localparam int PKT_BITS = SLOTS * OP_BITS;
  localparam int OP_VALID = 39;
  localparam int OP_WRITE = 38;
  localparam int OP_USE_C = 37;
  localparam int OP_USE_B = 36;
  localparam int OP_USE_A = 35;
  localparam int OP_DEST_LSB = 29;
  localparam int OP_SRC_C_LSB = 23;
  localparam int OP_SRC_B_LSB = 17;
  localparam int OP_SRC_A_LSB = 11;
  localparam int FUNC_BITS = 11;
  localparam int REG_BITS = 6;
  localparam int THREAD_BITS = 2;
  localparam int TAG_BITS = THREAD_BITS + REG_BITS;

  // lane operand select: zero, a macro's read data, or a forwarding stage of a slot
  localparam int SEL_BITS = 5;
  localparam int SEL_ZERO = 0;
  localparam int SEL_MACRO_BASE = 1;
  localparam int SEL_FWD_BASE = SEL_MACRO_BASE + MACROS;

  // queue depth per thread
  localparam int QUEUE_DEPTH = 2;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 15;
  localparam int CORE_SCAN_CHAINS = 21;
  localparam int RING_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + CORE_SCAN_CHAINS + RING_SCAN_CHAINS;

  // ring message
  localparam int RING_OP_READ = 0;
  localparam int RING_OP_WRITE = 1;
  localparam int RING_OP_READ_RESP = 2;
  localparam int RING_OP_WRITE_RESP = 3;

  // ring register map
  localparam logic [7:0] RING_ID_VALUE = 8'h49;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_ERR_CLEAR = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h08;

endpackage
