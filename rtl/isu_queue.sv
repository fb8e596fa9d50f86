// Packet queue of one thread. A packet taken at the port is checked against
// the bank limits and predecoded in the same cycle, then written into the free
// one of two entries. An illegal packet is taken but never queued, and raises a
// one-cycle error. The merger reads the head entry and pops it when it issues.
module isu_queue
  import isu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic running,
  input  logic enable,

  // packet port
  input  logic pkt_valid,
  input  logic [PKT_BITS-1:0] pkt_data,
  output logic pkt_ready,
  output logic packet_error,

  // head, to the merger
  input  logic issue,
  output logic head_valid,
  output logic [SLOTS-1:0] head_op_valid,
  output logic [SLOTS-1:0] head_op_write,
  output logic [SLOTS-1:0][REG_BITS-1:0] head_dest,
  output logic [SLOTS-1:0][FUNC_BITS-1:0] head_func,
  output logic [OPERANDS-1:0] head_source_used,
  output logic [OPERANDS-1:0][REG_BITS-1:0] head_source,
  output logic [OPERANDS-1:0] head_second,
  output logic [BANKS-1:0] head_write_bank
);

  typedef struct packed {
    logic [SLOTS-1:0] op_valid;
    logic [SLOTS-1:0] op_write;
    logic [SLOTS-1:0][REG_BITS-1:0] dest;
    logic [SLOTS-1:0][FUNC_BITS-1:0] func;
    logic [OPERANDS-1:0] source_used;
    logic [OPERANDS-1:0][REG_BITS-1:0] source;
    logic [OPERANDS-1:0] second;
    logic [BANKS-1:0] write_bank;
  } entry_t;

  // operands 0 to 9 are MAC0 a b c, MAC1 a b c, ALU a b, PERM a b
  function automatic int operand_slot(int operand);
    if (operand < 6) return operand / 3;
    return 2 + (operand - 6) / 2;
  endfunction

  function automatic int operand_use_bit(int operand);
    int field;
    field = operand < 6 ? operand % 3 : (operand - 6) % 2;
    if (field == 0) return OP_USE_A;
    if (field == 1) return OP_USE_B;
    return OP_USE_C;
  endfunction

  function automatic int operand_lsb(int operand);
    int field;
    field = operand < 6 ? operand % 3 : (operand - 6) % 2;
    if (field == 0) return OP_SRC_A_LSB;
    if (field == 1) return OP_SRC_B_LSB;
    return OP_SRC_C_LSB;
  endfunction

  // operation fields
  logic [SLOTS-1:0] op_valid;
  logic [SLOTS-1:0] op_write;
  logic [SLOTS-1:0][REG_BITS-1:0] dest;
  logic [SLOTS-1:0][FUNC_BITS-1:0] func;
  logic [OPERANDS-1:0] source_used;
  logic [OPERANDS-1:0][REG_BITS-1:0] source;

  for (genvar s = 0; s < SLOTS; s++) begin : g_op
    assign op_valid[s] = pkt_data[s*OP_BITS + OP_VALID];
    assign op_write[s] = pkt_data[s*OP_BITS + OP_VALID] & pkt_data[s*OP_BITS + OP_WRITE];
    assign dest[s] = pkt_data[s*OP_BITS + OP_DEST_LSB +: REG_BITS];
    assign func[s] = pkt_data[s*OP_BITS +: FUNC_BITS];
  end

  for (genvar o = 0; o < OPERANDS; o++) begin : g_source
    localparam int BASE = operand_slot(o) * OP_BITS;
    assign source_used[o] = pkt_data[BASE + OP_VALID] & pkt_data[BASE + operand_use_bit(o)];
    assign source[o] = pkt_data[BASE + operand_lsb(o) +: REG_BITS];
  end

  // Register pairs
  // Each bank may hold two different source registers of the packet: the first
  // one met in operand order, and a second one marked here so that the merger
  // counts reads per bank with two OR gates.
  logic [OPERANDS-1:0][OPERANDS-1:0] same_bank;
  logic [OPERANDS-1:0][OPERANDS-1:0] apart;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      for (int p = 0; p < OPERANDS; p++) begin
        same_bank[o][p] = source[o][1:0] == source[p][1:0];
        apart[o][p] = source_used[o] && source_used[p] && same_bank[o][p] && source[o] != source[p];
      end
    end
  end

  logic [OPERANDS-1:0] first_in_bank;
  logic [OPERANDS-1:0] second;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      first_in_bank[o] = source_used[o];
      for (int p = 0; p < o; p++) begin
        if (source_used[p] && same_bank[o][p]) first_in_bank[o] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      second[o] = 1'b0;
      for (int p = 0; p < o; p++) begin
        if (first_in_bank[p] && apart[p][o]) second[o] = 1'b1;
      end
    end
  end

  // Legality
  // A bank is read for too many registers when three sources name three
  // different registers of it. We test every triple at once rather than
  // counting, because the result decides pkt_ready late in the cycle.
  logic read_conflict;

  always_comb begin
    read_conflict = 1'b0;
    for (int o = 0; o < OPERANDS; o++) begin
      for (int p = o + 1; p < OPERANDS; p++) begin
        for (int q = p + 1; q < OPERANDS; q++) begin
          if (apart[o][p] && apart[o][q] && apart[p][q]) read_conflict = 1'b1;
        end
      end
    end
  end

  logic [SLOTS-1:0][BANKS-1:0] op_write_bank;
  logic [BANKS-1:0] write_bank;
  logic write_conflict;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      op_write_bank[s] = '0;
      op_write_bank[s][dest[s][1:0]] = op_write[s];
    end
  end

  always_comb begin
    write_bank = '0;
    write_conflict = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      write_bank = write_bank | op_write_bank[s];
      for (int r = s + 1; r < SLOTS; r++) begin
        if ((op_write_bank[s] & op_write_bank[r]) != '0) write_conflict = 1'b1;
      end
    end
  end

  // entry contents
  entry_t incoming;

  assign incoming = '{
    op_valid: op_valid,
    op_write: op_write,
    dest: dest,
    func: func,
    source_used: source_used,
    source: source,
    second: second,
    write_bank: write_bank
  };

  // handshake
  logic legal;
  logic take;
  logic push;

  assign legal = !read_conflict && !write_conflict;
  assign take = pkt_valid && pkt_ready;
  assign push = take && legal;

  // Entries
  // An entry is written on every packet taken, legal or not, because only a
  // free entry is ever addressed and the valid bits decide what is queued. This
  // keeps the legality check out of the clock gate's enable.
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  entry_t [QUEUE_DEPTH-1:0] entry;
  logic [QUEUE_DEPTH-1:0] entry_valid;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;
    entry_t stored;

    isu_clock_gate u_clock_gate (
      .clk(clk),
      .enable(take && write_pointer == POINTER_BITS'(e)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // Head
  // The read pointer is kept in several copies, each steering a slice of the
  // head, because the head starts the merge decision and one flip-flop cannot
  // drive all 160 multiplexers in time. The copies are kept apart in synthesis.
  localparam int POINTER_COPIES = 8;
  localparam int SLICE = ($bits(entry_t) + POINTER_COPIES - 1) / POINTER_COPIES;

  (* keep *) logic [POINTER_COPIES-1:0][POINTER_BITS-1:0] read_pointer;
  entry_t head;

  always_comb begin
    for (int i = 0; i < $bits(entry_t); i++) begin
      head[i] = entry[read_pointer[i / SLICE]][i];
    end
  end

  // Occupancy
  // The legality result arrives last, so the next occupancy is prepared for
  // both outcomes and the result only selects between them.
  logic [QUEUE_DEPTH-1:0] entry_valid_kept;
  logic [QUEUE_DEPTH-1:0] entry_valid_pushed;
  logic [QUEUE_DEPTH-1:0] entry_valid_next;
  logic ready_kept;
  logic ready_pushed;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_valid_kept[e] = entry_valid[e] && !(issue && read_pointer[0] == POINTER_BITS'(e));
      entry_valid_pushed[e] = entry_valid_kept[e] || (take && write_pointer == POINTER_BITS'(e));
    end
  end

  assign ready_kept = running && enable && entry_valid_kept != '1;
  assign ready_pushed = running && enable && entry_valid_pushed != '1;
  assign entry_valid_next = legal ? entry_valid_pushed : entry_valid_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      pkt_ready <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer + POINTER_BITS'(push);
      for (int i = 0; i < POINTER_COPIES; i++) begin
        read_pointer[i] <= read_pointer[i] + POINTER_BITS'(issue);
      end
      pkt_ready <= legal ? ready_pushed : ready_kept;
      packet_error <= take && !legal;
    end
  end

  assign head_valid = entry_valid != '0;
  assign head_op_valid = head.op_valid;
  assign head_op_write = head.op_write;
  assign head_dest = head.dest;
  assign head_func = head.func;
  assign head_source_used = head.source_used;
  assign head_source = head.source;
  assign head_second = head.second;
  assign head_write_bank = head.write_bank;

  // checks
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) issue |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> entry_valid[read_pointer[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) read_pointer == {POINTER_COPIES{read_pointer[0]}});
  // verilator lint_on SYNCASYNCNET

endmodule
