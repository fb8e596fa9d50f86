// Packet fields, legality and the execution slots' result function for the testbench
package isu_tb_pkg;

  import isu_pkg::*;

  typedef logic [PKT_BITS-1:0] packet_t;
  typedef logic [OP_BITS-1:0] op_t;
  typedef logic [VECTOR_BITS-1:0] vector_t;

  // bank masks over the 64 registers
  localparam logic [63:0] BANK_MASK [4] = '{64'h1111_1111_1111_1111, 64'h2222_2222_2222_2222,
                                            64'h4444_4444_4444_4444, 64'h8888_8888_8888_8888};

  // Class methods stay out-of-line in Verilator, which would otherwise inline
  // every call and unroll its loops into the bench's processes.
  // Vectors are built with shifts and ORs throughout the bench: Verilator 5.046
  // loses a bit-select write made inside a loop that it does not unroll.
  class ops;

    static function op_t op_of(packet_t value, int slot);
      return value[OP_BITS*slot +: OP_BITS];
    endfunction

    static function int operand_index(int slot, int which);
      if (which == 2 && slot >= SLOT_ALU) begin
        return -1;
      end
      return slot < SLOT_ALU ? 3 * slot + which : 6 + 2 * (slot - SLOT_ALU) + which;
    endfunction

    static function bit source_used(op_t operation, int slot, int which);
      return operation[OP_VALID] && operation[OP_USE_A + which] && operand_index(slot, which) >= 0;
    endfunction

    static function int source_reg(op_t operation, int which);
      return int'(operation[OP_SRC_A_LSB + 6 * which +: REG_BITS]);
    endfunction

    static function int dest_reg(op_t operation);
      return int'(operation[OP_DEST_LSB +: REG_BITS]);
    endfunction

    static function bit writes(op_t operation);
      return operation[OP_VALID] && operation[OP_WRITE];
    endfunction

    static function logic [3:0] slot_mask(packet_t value);
      logic [3:0] mask;
      for (int slot = 0; slot < SLOTS; slot++) begin
        mask |= 4'(op_of(value, slot)[OP_VALID]) << slot;
      end
      return mask;
    endfunction

    static function logic [63:0] source_mask(packet_t value);
      logic [63:0] mask;
      mask = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int which = 0; which < 3; which++) begin
          if (source_used(op_of(value, slot), slot, which)) begin
            mask |= 64'd1 << source_reg(op_of(value, slot), which);
          end
        end
      end
      return mask;
    endfunction

    static function logic [63:0] write_mask(packet_t value);
      logic [63:0] mask;
      mask = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (writes(op_of(value, slot))) begin
          mask |= 64'd1 << dest_reg(op_of(value, slot));
        end
      end
      return mask;
    endfunction

    static function int write_count(packet_t value, int bank);
      int count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (writes(op_of(value, slot)) && dest_reg(op_of(value, slot)) % BANKS == bank) begin
          count++;
        end
      end
      return count;
    endfunction

    static function bit is_legal(packet_t value);
      logic [63:0] sources;
      sources = source_mask(value);
      for (int bank = 0; bank < BANKS; bank++) begin
        if ($countones(sources & BANK_MASK[bank]) > 2 || write_count(value, bank) > 1) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static function op_t make_op(bit write, int dest, logic [2:0] use_bits, int src_a, int src_b,
                                    int src_c, int func);
      op_t operation;
      operation = '0;
      operation[OP_VALID] = 1'b1;
      operation[OP_WRITE] = write;
      operation[OP_USE_C:OP_USE_A] = use_bits;
      operation[OP_DEST_LSB +: REG_BITS] = REG_BITS'(dest);
      operation[OP_SRC_C_LSB +: REG_BITS] = REG_BITS'(src_c);
      operation[OP_SRC_B_LSB +: REG_BITS] = REG_BITS'(src_b);
      operation[OP_SRC_A_LSB +: REG_BITS] = REG_BITS'(src_a);
      operation[FUNC_BITS-1:0] = FUNC_BITS'(func);
      return operation;
    endfunction

    // slot result, the same mix as the reference model's slot_result
    static function logic [63:0] rotl64(logic [63:0] value, int amount);
      return (value << amount) | (value >> (64 - amount));
    endfunction

    static function vector_t slot_result(vector_t a, vector_t b, vector_t c, logic [FUNC_BITS-1:0] func);
      vector_t result;
      logic [63:0] mixed;
      logic [63:0] seed;
      result = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        seed = ({53'd0, func} << 8 | 64'(lane)) * 64'h9E37_79B9_7F4A_7C15;
        mixed = a[64*lane +: 64] ^ rotl64(b[64*lane +: 64], 21) ^ rotl64(c[64*lane +: 64], 42) ^ seed;
        mixed = (mixed ^ (mixed >> 29)) * 64'hBF58_476D_1CE4_E5B9;
        result |= vector_t'(mixed ^ (mixed >> 32)) << (64 * lane);
      end
      return result;
    endfunction

    static function logic [63:0] fold(vector_t value);
      logic [63:0] folded;
      folded = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        folded ^= value[64*lane +: 64];
      end
      return folded;
    endfunction

    static function packet_t with_op(packet_t value, int slot, op_t operation);
      packet_t result;
      result = value;
      result[OP_BITS*slot +: OP_BITS] = operation;
      return result;
    endfunction

    // destinations of recent random packets, per thread
    static int recent [THREADS][8];

    // a random legal packet, with recent results as sources and repeated registers
    static function packet_t random_packet(int thread);
      packet_t value;
      for (int attempt = 0; attempt < 20; attempt++) begin
        int used [$];
        value = '0;
        if ($urandom % 12 == 0) begin
          return '0;
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          int sources [3];
          logic [2:0] use_bits;
          if ($urandom % 8 < 3) begin
            continue;
          end
          for (int which = 0; which < 3; which++) begin
            int choice;
            choice = $urandom % 10;
            if (choice < 3 && used.size() != 0) begin
              sources[which] = used[$urandom % used.size()];
            end else if (choice < 6) begin
              sources[which] = recent[thread][$urandom % 8];
            end else begin
              sources[which] = $urandom % REGS;
            end
            used.push_back(sources[which]);
          end
          use_bits = 3'($urandom % 8);
          value = with_op(value, slot, make_op($urandom % 4 != 0, $urandom % REGS, use_bits, sources[0],
                                               sources[1], sources[2], $urandom));
        end
        if (is_legal(value)) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (writes(op_of(value, slot))) begin
              recent[thread][$urandom % 8] = dest_reg(op_of(value, slot));
            end
          end
          return value;
        end
      end
      return '0;
    endfunction

  endclass

endpackage
