// Bundle merger. Every cycle it looks at the four queue heads, finds which are
// ready and which would collide in a slot, a bank write or the two reads of a
// bank, and takes the heads in rotating priority from the pointer on. The
// taken heads form the bundle register, and the pointer moves to the thread
// after the first one taken. The walk is built once for each pointer value
// from pairwise and three-way conflict flags, so no adder sits in the path.
module isu_merger
  import isu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // queue heads
  input  logic [THREADS-1:0] head_valid,
  input  logic [THREADS-1:0][SLOTS-1:0] head_op_valid,
  input  logic [THREADS-1:0][SLOTS-1:0] head_op_write,
  input  logic [THREADS-1:0][SLOTS-1:0][REG_BITS-1:0] head_dest,
  input  logic [THREADS-1:0][SLOTS-1:0][FUNC_BITS-1:0] head_func,
  input  logic [THREADS-1:0][OPERANDS-1:0] head_source_used,
  input  logic [THREADS-1:0][OPERANDS-1:0][REG_BITS-1:0] head_source,
  input  logic [THREADS-1:0][OPERANDS-1:0] head_second,
  input  logic [THREADS-1:0][BANKS-1:0] head_write_bank,

  // scoreboard
  input  logic [THREADS-1:0][REGS-1:0] pending,
  input  logic [FWD_DEPTH-1:0][SLOTS-1:0][THREADS-1:0] window_thread,
  input  logic [FWD_DEPTH-1:0][SLOTS-1:0][REG_BITS-1:0] window_register,

  output logic [THREADS-1:0] grant,

  // bundle register
  output logic [SLOTS-1:0][THREADS-1:0] bundle_thread,
  output logic [SLOTS-1:0] bundle_write,
  output logic [SLOTS-1:0][REG_BITS-1:0] bundle_dest,
  output logic [SLOTS-1:0][FUNC_BITS-1:0] bundle_func,
  output logic [OPERANDS-1:0] bundle_read,
  output logic [OPERANDS-1:0] bundle_second,
  output logic [OPERANDS-1:0][REG_BITS-1:0] bundle_source,
  output logic [OPERANDS-1:0][SEL_BITS-1:0] bundle_forward
);

  function automatic int operand_slot(int operand);
    if (operand < 6) return operand / 3;
    return 2 + (operand - 6) / 2;
  endfunction

  // Per head: ready, forwarding and reads per bank
  logic [THREADS-1:0] ready;
  logic [THREADS-1:0][OPERANDS-1:0] forwarded;
  logic [THREADS-1:0][OPERANDS-1:0][SEL_BITS-1:0] forward_select;
  logic [THREADS-1:0][BANKS-1:0] read_first;
  logic [THREADS-1:0][BANKS-1:0] read_second;

  for (genvar t = 0; t < THREADS; t++) begin : g_head
    logic [OPERANDS-1:0] source_pending;
    logic [OPERANDS-1:0][FWD_DEPTH-1:0][SLOTS-1:0] hit;
    logic [OPERANDS-1:0][FWD_DEPTH-1:0] stage_hit;

    always_comb begin
      for (int o = 0; o < OPERANDS; o++) begin
        source_pending[o] = head_source_used[t][o] && pending[t][head_source[t][o]];
      end
    end

    assign ready[t] = head_valid[t] && source_pending == '0;

    // forwarding match against the bundles of the window
    always_comb begin
      for (int o = 0; o < OPERANDS; o++) begin
        for (int d = 0; d < FWD_DEPTH; d++) begin
          for (int s = 0; s < SLOTS; s++) begin
            hit[o][d][s] = head_source_used[t][o] && window_thread[d][s][t]
                        && window_register[d][s] == head_source[t][o];
          end
          stage_hit[o][d] = hit[o][d] != '0;
        end
      end
    end

    // The youngest stage wins. Within a stage at most one slot can match,
    // because a legal packet writes each bank once.
    always_comb begin
      for (int o = 0; o < OPERANDS; o++) begin
        forwarded[t][o] = stage_hit[o] != '0;
        forward_select[t][o] = SEL_BITS'(SEL_ZERO);
        for (int d = 0; d < FWD_DEPTH; d++) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (hit[o][d][s] && (stage_hit[o] & FWD_DEPTH'((1 << d) - 1)) == '0) begin
              forward_select[t][o] = forward_select[t][o] | SEL_BITS'(SEL_FWD_BASE + SLOTS*d + s);
            end
          end
        end
      end
    end

    // bank reads of sources that are not forwarded
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        read_first[t][b] = 1'b0;
        read_second[t][b] = 1'b0;
        for (int o = 0; o < OPERANDS; o++) begin
          if (head_source_used[t][o] && !forwarded[t][o] && head_source[t][o][1:0] == 2'(b)) begin
            if (head_second[t][o]) read_second[t][b] = 1'b1;
            else read_first[t][b] = 1'b1;
          end
        end
      end
    end
  end

  // Conflicts
  // Reads per bank are 0, 1 or 2 for each head. Two heads collide when their
  // sum is above 2 and three heads when each reads the bank.
  logic [THREADS-1:0][BANKS-1:0] reads_one;
  logic [THREADS-1:0][BANKS-1:0] reads_two;
  logic [THREADS-1:0][THREADS-1:0] pair_conflict;
  logic [THREADS-1:0] triple_conflict;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      reads_one[t] = read_first[t] | read_second[t];
      reads_two[t] = read_first[t] & read_second[t];
    end
    for (int t = 0; t < THREADS; t++) begin
      for (int u = 0; u < THREADS; u++) begin
        pair_conflict[t][u] = (head_op_valid[t] & head_op_valid[u]) != '0
                           || (head_write_bank[t] & head_write_bank[u]) != '0
                           || (reads_two[t] & reads_one[u]) != '0
                           || (reads_one[t] & reads_two[u]) != '0;
      end
    end
    // triple_conflict[x] covers the three threads other than x
    for (int x = 0; x < THREADS; x++) begin
      logic [BANKS-1:0] all_read;
      all_read = '1;
      for (int t = 0; t < THREADS; t++) begin
        if (t != x) all_read = all_read & reads_one[t];
      end
      triple_conflict[x] = all_read != '0;
    end
  end

  // Priority walk, one per pointer value
  logic [THREADS-1:0] pointer;
  logic [THREADS-1:0][THREADS-1:0] taken;
  logic [THREADS-1:0][THREADS-1:0] pointer_after;

  always_comb begin
    for (int p = 0; p < THREADS; p++) begin
      logic [THREADS-1:0] accepted;
      logic fits;
      int t;
      int u;
      int v;
      accepted = '0;
      for (int n = 0; n < THREADS; n++) begin
        t = (p + n) % THREADS;
        fits = ready[t];
        for (int i = 0; i < n; i++) begin
          u = (p + i) % THREADS;
          if (accepted[u] && pair_conflict[u][t]) fits = 1'b0;
          for (int j = i + 1; j < n; j++) begin
            v = (p + j) % THREADS;
            // thread numbers add up to 6, so the one left out is 6 - t - u - v
            if (accepted[u] && accepted[v] && triple_conflict[6 - t - u - v]) fits = 1'b0;
          end
        end
        accepted[t] = fits;
      end
      taken[p] = accepted;
    end
  end

  // The first head taken is the first ready one, since nothing is in its way.
  always_comb begin
    for (int p = 0; p < THREADS; p++) begin
      int t;
      pointer_after[p] = THREADS'(1 << p);
      for (int n = THREADS - 1; n >= 0; n--) begin
        t = (p + n) % THREADS;
        if (ready[t]) pointer_after[p] = THREADS'(1 << ((t + 1) % THREADS));
      end
    end
  end

  logic [THREADS-1:0] pointer_next;

  always_comb begin
    grant = '0;
    pointer_next = '0;
    for (int p = 0; p < THREADS; p++) begin
      if (pointer[p]) begin
        grant = grant | taken[p];
        pointer_next = pointer_next | pointer_after[p];
      end
    end
  end

  // Bundle
  // A slot's owner is the granted thread whose head uses it, at most one.
  logic [SLOTS-1:0][THREADS-1:0] owner;
  logic [SLOTS-1:0] write_next;
  logic [SLOTS-1:0][REG_BITS-1:0] dest_next;
  logic [SLOTS-1:0][FUNC_BITS-1:0] func_next;
  logic [OPERANDS-1:0] read_next;
  logic [OPERANDS-1:0] second_next;
  logic [OPERANDS-1:0][REG_BITS-1:0] source_next;
  logic [OPERANDS-1:0][SEL_BITS-1:0] forward_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_next[s] = 1'b0;
      dest_next[s] = '0;
      func_next[s] = '0;
      for (int t = 0; t < THREADS; t++) begin
        owner[s][t] = grant[t] && head_op_valid[t][s];
        write_next[s] = write_next[s] | (owner[s][t] & head_op_write[t][s]);
        dest_next[s] = dest_next[s] | ({REG_BITS{owner[s][t]}} & head_dest[t][s]);
        func_next[s] = func_next[s] | ({FUNC_BITS{owner[s][t]}} & head_func[t][s]);
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      read_next[o] = 1'b0;
      second_next[o] = 1'b0;
      source_next[o] = '0;
      forward_next[o] = '0;
      for (int t = 0; t < THREADS; t++) begin
        if (owner[operand_slot(o)][t]) begin
          read_next[o] = read_next[o] | (head_source_used[t][o] & ~forwarded[t][o]);
          second_next[o] = second_next[o] | head_second[t][o];
          source_next[o] = source_next[o] | head_source[t][o];
          forward_next[o] = forward_next[o] | forward_select[t][o];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= THREADS'(1);
      bundle_thread <= '0;
      bundle_write <= '0;
      bundle_read <= '0;
      bundle_forward <= '0;
    end else begin
      pointer <= pointer_next;
      bundle_thread <= owner;
      bundle_write <= write_next;
      bundle_read <= read_next;
      bundle_forward <= forward_next;
    end
  end

  always_ff @(posedge clk) begin
    bundle_dest <= dest_next;
    bundle_func <= func_next;
    bundle_second <= second_next;
    bundle_source <= source_next;
  end

  // checks
  // verilator lint_off SYNCASYNCNET
  // A ready head stays ready until it issues, and waits at most three cycles.
  for (genvar t = 0; t < THREADS; t++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(ready[t] && !grant[t]
        && $past(ready[t] && !grant[t], 1)
        && $past(ready[t] && !grant[t], 2)
        && $past(ready[t] && !grant[t], 3)));
    assert property (@(posedge clk) disable iff (!rst_n) $past(ready[t] && !grant[t]) |-> ready[t]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot(pointer));
  assert property (@(posedge clk) disable iff (!rst_n) (pointer & ready & ~grant) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~ready) == '0);
  // verilator lint_on SYNCASYNCNET

endmodule
