`timescale 1ns/1ps

// Self-checking top-level testbench of Jinzhou-ISU
module isu_tb;

  import isu_pkg::*;
  import isu_tb_pkg::*;

  // run selection
  // +test takes one test or several separated by commas, run one after the
  // other in one simulation.
  string test_name = "workload";
  string test_names [$];
  int seed = 1;
  real period_ns = 1.01725;
  real ring_period_ns = 10.0;

  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        test_names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
  end

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that its edges walk across the core clock's.
  initial begin
    #3.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // design ports
  logic rst_n;
  logic ring_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  wire  mbist_done;
  wire  mbist_pass;

  logic [THREADS-1:0] pkt_valid = '0;
  packet_t pkt_data [THREADS];
  wire  [THREADS-1:0] pkt_ready;

  wire  [VECTOR_BITS-1:0] opnd [OPERANDS];
  wire  [SLOTS-1:0] slot_valid;
  wire  [SLOTS-1:0] slot_write;
  wire  [FUNC_BITS-1:0] slot_func [SLOTS];
  wire  [TAG_BITS-1:0] slot_tag [SLOTS];

  logic [SLOTS-1:0] wb_valid = '0;
  logic [TAG_BITS-1:0] wb_tag [SLOTS];
  vector_t wb_data [SLOTS];

  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire  ring_in_ready;
  wire  ring_out_valid;
  wire  ring_out_first;
  wire  [7:0] ring_out_data;
  logic ring_out_ready = 1'b1;

  initial begin
    for (int index = 0; index < THREADS; index++) begin
      pkt_data[index] = '0;
    end
    for (int index = 0; index < SLOTS; index++) begin
      wb_tag[index] = '0;
      wb_data[index] = '0;
    end
  end

  isu dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .pkt0_valid(pkt_valid[0]),
    .pkt0_data(pkt_data[0]),
    .pkt0_ready(pkt_ready[0]),
    .pkt1_valid(pkt_valid[1]),
    .pkt1_data(pkt_data[1]),
    .pkt1_ready(pkt_ready[1]),
    .pkt2_valid(pkt_valid[2]),
    .pkt2_data(pkt_data[2]),
    .pkt2_ready(pkt_ready[2]),
    .pkt3_valid(pkt_valid[3]),
    .pkt3_data(pkt_data[3]),
    .pkt3_ready(pkt_ready[3]),
    .opnd_mac0_a(opnd[OPND_MAC0_A]),
    .opnd_mac0_b(opnd[OPND_MAC0_B]),
    .opnd_mac0_c(opnd[OPND_MAC0_C]),
    .opnd_mac1_a(opnd[OPND_MAC1_A]),
    .opnd_mac1_b(opnd[OPND_MAC1_B]),
    .opnd_mac1_c(opnd[OPND_MAC1_C]),
    .opnd_alu_a(opnd[OPND_ALU_A]),
    .opnd_alu_b(opnd[OPND_ALU_B]),
    .opnd_perm_a(opnd[OPND_PERM_A]),
    .opnd_perm_b(opnd[OPND_PERM_B]),
    .slot_mac0_valid(slot_valid[SLOT_MAC0]),
    .slot_mac0_write(slot_write[SLOT_MAC0]),
    .slot_mac0_func(slot_func[SLOT_MAC0]),
    .slot_mac0_tag(slot_tag[SLOT_MAC0]),
    .slot_mac1_valid(slot_valid[SLOT_MAC1]),
    .slot_mac1_write(slot_write[SLOT_MAC1]),
    .slot_mac1_func(slot_func[SLOT_MAC1]),
    .slot_mac1_tag(slot_tag[SLOT_MAC1]),
    .slot_alu_valid(slot_valid[SLOT_ALU]),
    .slot_alu_write(slot_write[SLOT_ALU]),
    .slot_alu_func(slot_func[SLOT_ALU]),
    .slot_alu_tag(slot_tag[SLOT_ALU]),
    .slot_perm_valid(slot_valid[SLOT_PERM]),
    .slot_perm_write(slot_write[SLOT_PERM]),
    .slot_perm_func(slot_func[SLOT_PERM]),
    .slot_perm_tag(slot_tag[SLOT_PERM]),
    .wb_mac0_valid(wb_valid[SLOT_MAC0]),
    .wb_mac0_tag(wb_tag[SLOT_MAC0]),
    .wb_mac0_data(wb_data[SLOT_MAC0]),
    .wb_mac1_valid(wb_valid[SLOT_MAC1]),
    .wb_mac1_tag(wb_tag[SLOT_MAC1]),
    .wb_mac1_data(wb_data[SLOT_MAC1]),
    .wb_alu_valid(wb_valid[SLOT_ALU]),
    .wb_alu_tag(wb_tag[SLOT_ALU]),
    .wb_alu_data(wb_data[SLOT_ALU]),
    .wb_perm_valid(wb_valid[SLOT_PERM]),
    .wb_perm_tag(wb_tag[SLOT_PERM]),
    .wb_perm_data(wb_data[SLOT_PERM]),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready)
  );

  // errors and end of run
  int errors = 0;
  longint cycle = 0;

  bit finished = 1'b0;

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished && fakeregfile_check::write_input_moves != 0) begin
      errors++;
      $display("ERROR %s cycle %0d (%0t): write inputs of the macros moved %0d times between clock edges", test_name,
               cycle, $realtime, fakeregfile_check::write_input_moves);
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string hex512(vector_t value);
    return $sformatf("%0h", value);
  endfunction

  // ------------------------------------------------------------------
  // Reference model of the issue logic, cycle by cycle
  // ------------------------------------------------------------------

  packet_t model_queue [THREADS][QUEUE_DEPTH];
  int model_count [THREADS];
  // ages 1 to 5 are pending, 6 to 5+FWD_DEPTH forwarded
  localparam int HISTORY = 6 + FWD_DEPTH;
  logic [63:0] model_writes [HISTORY][THREADS];
  int model_pointer = 0;
  bit model_running = 1'b0;
  longint run_start_cycle = 0;
  longint release_cycle = 0;
  longint ready_since [THREADS];
  int running_limit_cycles;

  // thread enables as the bench believes them, and which bits are certain now
  logic [THREADS-1:0] en_expected = 4'hF;
  logic [THREADS-1:0] en_sure = 4'hF;
  // while set, pkt_ready of a running core may only take the values whose bits are set here
  bit en_watch = 1'b0;
  logic [15:0] en_allowed = '0;

  typedef struct packed {
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0] write;
    logic [SLOTS*FUNC_BITS-1:0] func;
    logic [SLOTS*TAG_BITS-1:0] tag;
  } east_t;

  east_t east_pipe [SLOT_LATENCY];

  task automatic model_flush();
    for (int thread = 0; thread < THREADS; thread++) begin
      model_count[thread] = 0;
      ready_since[thread] = -1;
      for (int age = 0; age < HISTORY; age++) begin
        model_writes[age][thread] = '0;
      end
    end
    model_pointer = 0;
    for (int stage = 0; stage < SLOT_LATENCY; stage++) begin
      east_pipe[stage] = '0;
    end
  endtask

  function automatic logic [63:0] pending_mask(int thread);
    logic [63:0] mask;
    mask = '0;
    for (int age = 1; age <= 5; age++) begin
      mask |= model_writes[age][thread];
    end
    return mask;
  endfunction

  function automatic logic [63:0] forwarded_mask(int thread);
    logic [63:0] mask;
    mask = '0;
    for (int age = 6; age < HISTORY; age++) begin
      mask |= model_writes[age][thread];
    end
    return mask;
  endfunction

  // one running cycle: merge, take packets, and leave the bundle for the east edge
  logic [SLOTS-1:0] slots_used;
  logic [BANKS-1:0] banks_written;
  int reads [BANKS];
  int first_taken;
  bit ready_bit;
  int thread;
  packet_t head;
  logic [63:0] sources;
  logic [63:0] bank_reads;
  logic [BANKS-1:0] head_banks;
  bit fits;
  op_t operation;
  east_t bundle;
  logic [THREADS-1:0] issued;

  // the merger's look at one head, in pointer order
  task automatic merge_head(input int offset);
    thread = (model_pointer + offset) % THREADS;
    head = model_queue[thread][0];
    sources = ops::source_mask(head);
    bank_reads = sources & ~forwarded_mask(thread);
    head_banks = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ops::writes(ops::op_of(head, slot))) begin
        head_banks |= 4'(1) << (ops::dest_reg(ops::op_of(head, slot)) % BANKS);
      end
    end
    fits = model_count[thread] != 0 && (sources & pending_mask(thread)) == 0;
    if (fits && ready_since[thread] < 0) begin
      ready_since[thread] = cycle;
    end
    if ((ops::slot_mask(head) & slots_used) != 0 || (head_banks & banks_written) != 0) begin
      fits = 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reads[bank] + $countones(bank_reads & BANK_MASK[bank]) > 2) begin
        fits = 1'b0;
      end
    end
    if (fits) begin
      issued |= 4'(1) << thread;
      if (first_taken < 0) begin
        first_taken = thread;
      end
      slots_used |= ops::slot_mask(head);
      banks_written |= head_banks;
      for (int bank = 0; bank < BANKS; bank++) begin
        reads[bank] += $countones(bank_reads & BANK_MASK[bank]);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        operation = ops::op_of(head, slot);
        if (operation[OP_VALID]) begin
          bundle.valid |= 4'(1) << slot;
          bundle.write |= 4'(operation[OP_WRITE]) << slot;
          bundle.func |= (SLOTS*FUNC_BITS)'(operation[FUNC_BITS-1:0]) << (FUNC_BITS * slot);
          bundle.tag |= (SLOTS*TAG_BITS)'({2'(thread), 6'(ops::dest_reg(operation))}) << (TAG_BITS * slot);
        end
      end
    end
  endtask

  task automatic model_step();
    slots_used = '0;
    banks_written = '0;
    first_taken = -1;
    bundle = '0;
    issued = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      reads[bank] = 0;
    end

    // ready outputs
    for (thread = 0; thread < THREADS; thread++) begin
      ready_bit = en_expected[thread] && model_count[thread] < QUEUE_DEPTH;
      if (en_sure[thread] && !en_watch && pkt_ready[thread] !== ready_bit) begin
        fail($sformatf("pkt%0d_ready is %b, expected %b (queue holds %0d, THREAD_EN %b)", thread,
                       pkt_ready[thread], ready_bit, model_count[thread], en_expected[thread]));
      end
    end

    // merger, in pointer order
    merge_head(0);
    merge_head(1);
    merge_head(2);
    merge_head(3);

    // a ready head waits at most three cycles
    for (thread = 0; thread < THREADS; thread++) begin
      if (issued[thread]) begin
        ready_since[thread] = -1;
      end else if (ready_since[thread] >= 0 && cycle - ready_since[thread] >= 3) begin
        fail($sformatf("ready head of thread %0d waits more than three cycles", thread));
      end
    end
    if (first_taken >= 0) begin
      model_pointer = (first_taken + 1) % THREADS;
    end

    // queues and scoreboard history
    for (int age = HISTORY - 1; age > 1; age--) begin
      model_writes[age] = model_writes[age - 1];
    end
    for (thread = 0; thread < THREADS; thread++) begin
      model_writes[1][thread] = issued[thread] ? ops::write_mask(model_queue[thread][0]) : '0;
      if (issued[thread]) begin
        model_queue[thread][0] = model_queue[thread][1];
        model_count[thread]--;
      end
      if (pkt_valid[thread] && pkt_ready[thread] && ops::is_legal(pkt_data[thread])) begin
        if (model_count[thread] >= QUEUE_DEPTH) begin
          fail($sformatf("thread %0d took a packet into a full queue", thread));
        end else begin
          model_queue[thread][model_count[thread]] = pkt_data[thread];
          model_count[thread]++;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Register shadow, execution slots and figures
  // ------------------------------------------------------------------

  vector_t shadow [THREADS][REGS];
  bit known [THREADS][REGS];
  longint last_result_cycle [THREADS][REGS];
  longint east_cycle [THREADS][REGS];

  // A result that left the east edge at cycle n is written into the macros at
  // edge n+6. While keep_registers is set, a core reset forgets only the
  // registers whose results had not been written before it.
  localparam int MACRO_WRITE_CYCLES = SLOT_LATENCY + FWD_DEPTH - 1;
  bit keep_registers = 1'b0;
  longint reset_cycle = -1;

  // packets taken and not yet seen on the east edge, in program order
  packet_t outstanding [THREADS][$];
  longint outstanding_taken [THREADS][$];

  // results due on the write-back ports, by cycle modulo 8
  bit due_valid [8][SLOTS];
  logic [TAG_BITS-1:0] due_tag [8][SLOTS];
  vector_t due_data [8][SLOTS];
  vector_t due_old [8][SLOTS];
  bit due_old_known [8][SLOTS];

  // write-back faults injected by the errors run
  int inject_kind = 0;
  int inject_slot = 0;
  logic [TAG_BITS-1:0] inject_tag = '0;
  vector_t inject_data = '0;
  bit injected = 1'b0;
  bit writeback_noise = 1'b0;

  // figures
  int issue_latency = 1000;
  int forward_latency = 0;
  bit count_ops = 1'b0;
  longint op_count = 0;
  longint window_cycles = 0;
  int thread_ops [THREADS];

  // expected sticky status
  bit tag_err_expected = 1'b0;
  bit pkt_err_expected = 1'b0;
  logic [1:0] pkt_thread_expected = 2'd0;
  longint drop_cycle [THREADS];
  bit mbist_done_expected = 1'b0;
  bit mbist_pass_expected = 1'b0;

  // one report of a non-zero idle operand is enough to fail a run
  bit zero_reported = 1'b0;
  // operands are zero from the second clock edge of a core reset on
  int reset_edges = 0;

  task automatic forget_registers();
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int reg_index = 0; reg_index < REGS; reg_index++) begin
        if (!keep_registers || east_cycle[thread][reg_index] + MACRO_WRITE_CYCLES >= cycle) begin
          known[thread][reg_index] = 1'b0;
        end
      end
      outstanding[thread].delete();
      outstanding_taken[thread].delete();
    end
  endtask

  task automatic check_east();
    // idle slots are zero
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_valid[slot] !== 1'b1) begin
        if (slot_valid[slot] !== 1'b0 || slot_write[slot] !== 1'b0 || slot_func[slot] !== '0 ||
            slot_tag[slot] !== '0) begin
          fail($sformatf("idle slot %0d drives valid %b write %b func %h tag %h", slot, slot_valid[slot],
                         slot_write[slot], slot_func[slot], slot_tag[slot]));
        end
        for (int which = 0; which < 3; which++) begin
          int operand;
          operand = ops::operand_index(slot, which);
          if (operand >= 0 && reset_edges >= 2 && opnd[operand] !== '0 && !zero_reported) begin
            zero_reported = 1'b1;
            fail($sformatf("operand %0d of idle slot %0d is not zero%s", operand, slot,
                           rst_n === 1'b0 ? " in reset" : ""));
          end
        end
      end
    end

    // each thread's operations belong to its oldest outstanding packet
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [SLOTS-1:0] seen;
      packet_t expected;
      longint taken_cycle;
      seen = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] === 1'b1 && slot_tag[slot][7:6] == 2'(thread)) begin
          seen |= 4'(1) << slot;
        end
      end
      if (seen == 0) begin
        continue;
      end
      if (outstanding[thread].size() == 0) begin
        fail($sformatf("slots %b carry thread %0d with no packet outstanding", seen, thread));
        continue;
      end
      expected = outstanding[thread].pop_front();
      taken_cycle = outstanding_taken[thread].pop_front();
      if (seen != ops::slot_mask(expected)) begin
        fail($sformatf("thread %0d packet %h: slots %b on the east edge, expected %b", thread, expected, seen,
                       ops::slot_mask(expected)));
      end
      if (cycle - taken_cycle < issue_latency) begin
        issue_latency = int'(cycle - taken_cycle);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        op_t operation;
        operation = ops::op_of(expected, slot);
        if (!seen[slot] || !operation[OP_VALID]) begin
          continue;
        end
        if (slot_write[slot] !== operation[OP_WRITE] || slot_func[slot] !== operation[FUNC_BITS-1:0] ||
            slot_tag[slot] !== {2'(thread), 6'(ops::dest_reg(operation))}) begin
          fail($sformatf("slot %0d of thread %0d: write %b func %h tag %h, expected %b %h %h", slot, thread,
                         slot_write[slot], slot_func[slot], slot_tag[slot], operation[OP_WRITE],
                         operation[FUNC_BITS-1:0], {2'(thread), 6'(ops::dest_reg(operation))}));
        end
        for (int which = 0; which < 3; which++) begin
          int operand;
          int source;
          operand = ops::operand_index(slot, which);
          source = ops::source_reg(operation, which);
          if (operand < 0) begin
            continue;
          end
          if (!ops::source_used(operation, slot, which)) begin
            if (opnd[operand] !== '0) begin
              fail($sformatf("operand %0d is unused by thread %0d but not zero", operand, thread));
            end
            continue;
          end
          if (known[thread][source] && opnd[operand] !== shadow[thread][source]) begin
            fail($sformatf("operand %0d of thread %0d reads v%0d as %s, expected %s", operand, thread, source,
                           hex512(opnd[operand]), hex512(shadow[thread][source])));
          end
          if (last_result_cycle[thread][source] >= taken_cycle + 3 &&
              cycle - last_result_cycle[thread][source] > forward_latency) begin
            forward_latency = int'(cycle - last_result_cycle[thread][source]);
          end
        end
      end

      // a packet never sees its own results, so update after every operand is checked
      for (int slot = 0; slot < SLOTS; slot++) begin
        op_t operation;
        operation = ops::op_of(expected, slot);
        if (seen[slot] && ops::writes(operation)) begin
          int index;
          int dest;
          index = int'((cycle + SLOT_LATENCY) % 8);
          dest = ops::dest_reg(operation);
          due_old[index][slot] = shadow[thread][dest];
          due_old_known[index][slot] = known[thread][dest];
          shadow[thread][dest] = result_of(slot);
          known[thread][dest] = 1'b1;
          east_cycle[thread][dest] = cycle;
        end
      end
    end

    // the execution slots answer every operation that writes
    for (int slot = 0; slot < SLOTS; slot++) begin
      int index;
      index = int'((cycle + SLOT_LATENCY) % 8);
      due_valid[index][slot] = slot_valid[slot] === 1'b1 && slot_write[slot] === 1'b1;
      due_tag[index][slot] = slot_tag[slot];
      due_data[index][slot] = result_of(slot);
      if (count_ops && slot_valid[slot] === 1'b1) begin
        op_count++;
        thread_ops[slot_tag[slot][7:6]]++;
      end
    end
    if (count_ops) begin
      window_cycles++;
    end
  endtask

  function automatic vector_t result_of(int slot);
    vector_t operand_c;
    operand_c = slot < SLOT_ALU ? opnd[ops::operand_index(slot, 2)] : '0;
    return ops::slot_result(opnd[ops::operand_index(slot, 0)], opnd[ops::operand_index(slot, 1)], operand_c, slot_func[slot]);
  endfunction

  // drive the write-back ports for the next cycle
  task automatic drive_writeback();
    int index;
    bit faulty;
    bit driven [SLOTS];
    logic [TAG_BITS-1:0] tags [SLOTS];
    vector_t values [SLOTS];
    index = int'((cycle + 1) % 8);
    faulty = 1'b0;

    for (int slot = 0; slot < SLOTS; slot++) begin
      driven[slot] = due_valid[index][slot];
      tags[slot] = due_tag[index][slot];
      values[slot] = due_data[index][slot];
    end

    // fault injection: 1 wrong tag, 2 missing result, 3 result nobody asked for
    if (inject_kind != 0 && !injected) begin
      if (inject_kind == 1 && driven[inject_slot]) begin
        tags[inject_slot] = inject_tag;
        faulty = 1'b1;
      end else if (inject_kind == 2 && driven[inject_slot]) begin
        driven[inject_slot] = 1'b0;
        faulty = 1'b1;
      end else if (inject_kind == 3 && !driven[inject_slot]) begin
        driven[inject_slot] = 1'b1;
        tags[inject_slot] = inject_tag;
        values[inject_slot] = inject_data;
        faulty = 1'b1;
      end
      if (faulty) begin
        injected = 1'b1;
        tag_err_expected = 1'b1;
      end
    end

    // The shadow took the expected results in program order. Where a fault changed
    // the writes, put back what the lowest-slot rule really writes.
    if (faulty) begin
      logic [BANKS-1:0] banks;
      banks = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (due_valid[index][slot]) begin
          int thread;
          int dest;
          thread = int'(due_tag[index][slot][7:6]);
          dest = int'(due_tag[index][slot][5:0]);
          shadow[thread][dest] = due_old[index][slot];
          known[thread][dest] = due_old_known[index][slot];
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (driven[slot] && !banks[tags[slot][1:0]]) begin
          banks |= 4'(1) << tags[slot][1:0];
          shadow[tags[slot][7:6]][tags[slot][5:0]] = values[slot];
          known[tags[slot][7:6]][tags[slot][5:0]] = 1'b1;
        end
      end
    end

    // results that nobody asked for, while the ports must ignore them
    if (writeback_noise) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        driven[slot] = 1'($urandom);
        tags[slot] = TAG_BITS'($urandom);
        values[slot] = {16{32'($urandom)}};
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      wb_valid[slot] <= driven[slot];
      wb_tag[slot] <= driven[slot] ? tags[slot] : TAG_BITS'($urandom);
      wb_data[slot] <= driven[slot] ? values[slot] : '0;
      if (driven[slot]) begin
        last_result_cycle[tags[slot][7:6]][tags[slot][5:0]] = cycle + 1;
      end
      due_valid[index][slot] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Packet generators, one program per thread
  // ------------------------------------------------------------------

  packet_t program_packets [THREADS][$];
  int program_gaps [THREADS][$];
  int wait_cycles [THREADS];
  bit hold = 1'b1;

  task automatic add_packet(int thread, int gap, packet_t value);
    if (program_packets[thread].size() == 0) begin
      wait_cycles[thread] = gap;
    end
    program_packets[thread].push_back(value);
    program_gaps[thread].push_back(gap);
  endtask

  task automatic drive_packets();
    for (int thread = 0; thread < THREADS; thread++) begin
      bit offer;
      if (pkt_valid[thread] && pkt_ready[thread]) begin
        if (!ops::is_legal(pkt_data[thread])) begin
          if (!pkt_err_expected) begin
            pkt_thread_expected = 2'(thread);
          end
          pkt_err_expected = 1'b1;
          drop_cycle[thread] = cycle;
        end else if (ops::slot_mask(pkt_data[thread]) != 0) begin
          outstanding[thread].push_back(pkt_data[thread]);
          outstanding_taken[thread].push_back(cycle);
        end
        void'(program_packets[thread].pop_front());
        void'(program_gaps[thread].pop_front());
        if (program_gaps[thread].size() != 0) begin
          wait_cycles[thread] = program_gaps[thread][0];
        end
      end else if (!pkt_valid[thread] && wait_cycles[thread] > 0 && model_running && !hold) begin
        wait_cycles[thread]--;
      end
      offer = !hold && program_packets[thread].size() != 0 && wait_cycles[thread] == 0;
      pkt_valid[thread] <= offer;
      pkt_data[thread] <= offer ? program_packets[thread][0] : {5{32'($urandom)}};
    end
  endtask

  function automatic bit programs_done();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (program_packets[thread].size() != 0 || outstanding[thread].size() != 0 || model_count[thread] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Traces of the reference model for directed cases
  // ------------------------------------------------------------------

  localparam int STIMULUS_BITS = 8 + 16 + PKT_BITS;
  localparam int EXPECT_BITS = 88 + 64 * OPERANDS;
  localparam int TRACE_LINES = 256;

  logic [STIMULUS_BITS-1:0] case_stimulus [TRACE_LINES];
  logic [EXPECT_BITS-1:0] case_expect [TRACE_LINES];
  int case_cycles = 0;
  bit case_armed = 1'b0;
  bit case_active = 1'b0;
  longint case_base = 0;

  task automatic load_case(input string name);
    int line;
    for (int line = 0; line < TRACE_LINES; line++) begin
      case_stimulus[line] = 'x;
      case_expect[line] = 'x;
    end
    $readmemh({"tests/cases/", name, "_stim.hex"}, case_stimulus);
    $readmemh({"tests/cases/", name, "_expect.hex"}, case_expect);
    line = 0;
    while (line < TRACE_LINES && case_stimulus[line][STIMULUS_BITS-1 -: 8] != 8'hFF) begin
      add_packet(int'(case_stimulus[line][STIMULUS_BITS-1 -: 8]), int'(case_stimulus[line][PKT_BITS +: 16]),
                 case_stimulus[line][PKT_BITS-1:0]);
      line++;
    end
    case_cycles = line < TRACE_LINES ? int'(case_stimulus[line][PKT_BITS +: 16]) : 0;
    if (case_cycles == 0 || case_cycles > TRACE_LINES || $isunknown(case_expect[case_cycles - 1])) begin
      fail({"case ", name, " has no complete trace"});
    end
    case_armed = 1'b1;
  endtask

  task automatic wait_case();
    int count;
    count = 0;
    while (case_active && count < TRACE_LINES) begin
      @(posedge clk);
      count++;
    end
    if (case_active || case_armed) begin
      fail("the model's trace did not finish");
    end
  endtask

  task automatic check_case_cycle();
    int line;
    logic [EXPECT_BITS-1:0] expected;
    logic [EXPECT_BITS-1:0] seen;
    line = int'(cycle - case_base);
    expected = case_expect[line];
    seen = '0;
    seen = EXPECT_BITS'({slot_write, slot_valid, pkt_ready});
    for (int slot = 0; slot < SLOTS; slot++) begin
      seen |= EXPECT_BITS'(slot_tag[slot]) << (12 + 8 * slot);
      seen |= EXPECT_BITS'(slot_func[slot]) << (44 + FUNC_BITS * slot);
    end
    for (int operand = 0; operand < OPERANDS; operand++) begin
      seen |= EXPECT_BITS'(ops::fold(opnd[operand])) << (88 + 64 * operand);
    end
    if (seen !== expected) begin
      fail($sformatf("trace line %0d: ready %b valid %b write %b, model %b %b %b, other fields %s", line,
                     seen[3:0], seen[7:4], seen[11:8], expected[3:0], expected[7:4], expected[11:8],
                     seen[EXPECT_BITS-1:12] === expected[EXPECT_BITS-1:12] ? "equal" : "differ"));
    end
    if (line == case_cycles - 1) begin
      case_active = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Core clock: sample, check against the model, drive the next cycle
  // ------------------------------------------------------------------

  bit rst_fell = 1'b0;
  bit was_in_reset = 1'b1;
  bit core_reset_acted = 1'b0;
  bit running_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_fell = 1'b1;
    reset_edges = 0;
  end

  always @(mbist_mode) begin
    if (rst_n !== 1'b0 && $realtime > 0) begin
      fail("mbist_mode changed while rst_n is high");
    end
  end

  always @(posedge clk) begin
    bit in_reset;
    bit reset_seen;
    east_t expected_east;

    // From a random start with rst_n low since time 0 there is no falling edge,
    // so the reset acts only at the first clock edge: outputs sampled at that
    // edge are judged from the next one on.
    in_reset = rst_n !== 1'b1 || rst_fell;
    reset_seen = core_reset_acted || rst_fell;
    rst_fell = 1'b0;
    if (in_reset) begin
      core_reset_acted = 1'b1;
    end

    // no unknown control output once the reset has acted
    if (reset_seen && $isunknown({pkt_ready, slot_valid, slot_write, mbist_done, mbist_pass})) begin
      fail($sformatf("unknown control output: ready %b valid %b write %b mbist %b%b", pkt_ready, slot_valid,
                     slot_write, mbist_done, mbist_pass));
    end
    if (reset_seen && !mbist_mode && (mbist_done !== 1'b0 || mbist_pass !== 1'b0)) begin
      fail("mbist_done or mbist_pass high outside BIST mode");
    end

    expected_east = east_pipe[SLOT_LATENCY-1];
    bundle = '0;
    issued = '0;
    if (in_reset || mbist_mode) begin
      if (reset_seen && pkt_ready !== '0) begin
        fail($sformatf("pkt_ready %b in reset or BIST mode", pkt_ready));
      end
      if (in_reset) begin
        if (model_running || !was_in_reset) begin
          reset_cycle = cycle;
          forget_registers();
          tag_err_expected = 1'b0;
          pkt_err_expected = 1'b0;
          pkt_thread_expected = 2'd0;
          mbist_done_expected = 1'b0;
          mbist_pass_expected = 1'b0;
        end
        model_flush();
        expected_east = '0;
      end
      model_running = 1'b0;
    end else begin
      if (was_in_reset) begin
        release_cycle = cycle;
      end
      if (!model_running && pkt_ready !== '0) begin
        model_running = 1'b1;
        running_seen = 1'b1;
        run_start_cycle = cycle;
        if (cycle - release_cycle > running_limit_cycles) begin
          fail($sformatf("pkt_ready rose %0d cycles after the reset release, limit %0d", cycle - release_cycle,
                         running_limit_cycles));
        end
        if (case_armed) begin
          case_armed = 1'b0;
          case_active = 1'b1;
          case_base = cycle;
        end
      end
      if (model_running) begin
        if (en_watch && !en_allowed[pkt_ready]) begin
          fail($sformatf("pkt_ready %b is neither the old nor the new THREAD_EN", pkt_ready));
        end
        model_step();
      end
    end
    was_in_reset = in_reset;

    // slot control against the model, then operands against the shadow
    if (reset_seen && {slot_valid, slot_write, slot_func[0], slot_func[1], slot_func[2], slot_func[3], slot_tag[0], slot_tag[1],
         slot_tag[2], slot_tag[3]} !== {expected_east.valid, expected_east.write,
                                        expected_east.func[10:0], expected_east.func[21:11],
                                        expected_east.func[32:22], expected_east.func[43:33],
                                        expected_east.tag[7:0], expected_east.tag[15:8],
                                        expected_east.tag[23:16], expected_east.tag[31:24]}) begin
      fail($sformatf("east edge: valid %b write %b, model %b %b (tags %h %h %h %h, model %h)", slot_valid,
                     slot_write, expected_east.valid, expected_east.write, slot_tag[0], slot_tag[1], slot_tag[2],
                     slot_tag[3], expected_east.tag));
    end
    for (int stage = SLOT_LATENCY - 1; stage > 0; stage--) begin
      east_pipe[stage] = east_pipe[stage - 1];
    end
    east_pipe[0] = bundle;
    if (case_active) begin
      check_case_cycle();
    end
    if (reset_seen) begin
      check_east();
    end
    if (reset_edges < 2) begin
      reset_edges++;
    end

    drive_writeback();
    drive_packets();
    cycle++;
  end

  // ------------------------------------------------------------------
  // Ring controller
  // ------------------------------------------------------------------

  logic [23:0] ring_messages [$];
  logic [23:0] ring_partial = '0;
  int ring_received = 0;
  int ring_retries = 0;
  int ring_in_count = 0;
  int ring_wait_cycles = 0;
  bit ring_reset_acted = 1'b0;
  bit ring_out_random = 1'b0;
  bit ring_rst_fell = 1'b0;

  always @(negedge ring_rst_n) ring_rst_fell = 1'b1;

  always @(posedge ring_clk) begin
    bit in_ring_reset;
    bit ring_reset_seen;
    in_ring_reset = ring_rst_n !== 1'b1 || ring_rst_fell;
    ring_reset_seen = ring_reset_acted || ring_rst_fell;
    ring_rst_fell = 1'b0;
    if (in_ring_reset) begin
      ring_reset_acted = 1'b1;
      ring_received = 0;
      if (ring_reset_seen && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)) begin
        fail($sformatf("ring reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      end
    end
    if (ring_reset_acted && $isunknown({ring_in_ready, ring_out_valid, ring_out_first})) begin
      fail("unknown ring control output");
    end
    if (ring_reset_seen && ring_out_valid === 1'b1 && ring_in_ready === 1'b1) begin
      fail("ring_in_ready is high while the core sends");
    end
    if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
      ring_in_count++;
    end
    if (!in_ring_reset && ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_out_first) begin
        if (ring_received != 0) begin
          fail("ring message cut short by a new first byte");
        end
        ring_partial[23:16] = ring_out_data;
        ring_received = 1;
      end else if (ring_received == 0) begin
        fail("ring byte without first outside a message");
      end else begin
        ring_partial[23 - 8 * ring_received -: 8] = ring_out_data;
        ring_received++;
        if (ring_received == 3) begin
          ring_messages.push_back(ring_partial);
          ring_received = 0;
        end
      end
    end
    ring_out_ready <= ring_out_random ? 1'($urandom % 3 != 0) : 1'b1;
  end

  // A task that wakes on a clock edge can see outputs already updated by that
  // edge, so transfers are counted by the ring clock's process above.
  task automatic ring_put(input logic [7:0] data, input bit first);
    int count_before;
    #0.5;
    count_before = ring_in_count;
    ring_in_valid <= 1'b1;
    ring_in_first <= first;
    ring_in_data <= data;
    do begin
      @(posedge ring_clk);
      #0.5;
    end while (ring_in_count == count_before);
    ring_in_valid <= 1'b0;
    ring_in_first <= 1'b0;
    ring_in_data <= 8'($urandom);
  endtask

  // One process sends every request and waits for the next message to come out,
  // repeating the request on a time-out. Tasks post to it rather than run the
  // handshake themselves, which keeps the bench small when it is compiled.
  logic [31:0] ring_request;
  logic [23:0] ring_reply;
  int ring_tries = 4;
  bit ring_busy = 1'b0;
  bit ring_answered = 1'b0;

  initial begin
    forever begin
      wait (ring_busy);
      ring_answered = 1'b0;
      repeat (ring_tries) begin
        if (ring_answered) begin
          break;
        end
        @(posedge ring_clk);
        if (ring_messages.size() != 0) begin
          fail($sformatf("ring message %h came out unasked", ring_messages[0]));
          ring_messages.delete();
        end
        ring_put(ring_request[31:24], 1'b1);
        ring_put(ring_request[23:16], 1'b0);
        ring_put(ring_request[15:8], 1'b0);
        ring_wait_cycles = 0;
        while (ring_messages.size() == 0 && ring_wait_cycles < 40) begin
          @(posedge ring_clk);
          ring_wait_cycles++;
        end
        if (ring_messages.size() != 0) begin
          ring_reply = ring_messages.pop_front();
          ring_answered = 1'b1;
        end else begin
          ring_retries++;
        end
      end
      if (!ring_answered) begin
        ring_reply = 'x;
        fail($sformatf("no ring reply to %h after %0d tries", ring_request[31:8], ring_tries));
      end
      ring_busy = 1'b0;
    end
  end

  task automatic ring_exchange(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] address,
                               input logic [7:0] data, output logic [23:0] reply, input int tries = 4);
    ring_request = {op, hop, address, data, 8'h00};
    ring_tries = tries;
    ring_busy = 1'b1;
    wait (!ring_busy);
    reply = ring_reply;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] value, input int tries = 4);
    logic [23:0] reply;
    logic [1:0] op;
    logic [1:0] answer;
    op = write ? 2'(RING_OP_WRITE) : 2'(RING_OP_READ);
    answer = write ? 2'(RING_OP_WRITE_RESP) : 2'(RING_OP_READ_RESP);
    ring_exchange(op, 6'd0, address, write ? data : 8'($urandom), reply, tries);
    if (reply[23:8] !== {answer, 6'd0, address}) begin
      fail($sformatf("ring reply %h to op %0d address %h", reply, op, address));
    end
    value = reply[7:0];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    ring_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] value;
    ring_access(1'b1, address, data, value);
    if (value !== expected) begin
      fail($sformatf("write of %h to register %h answers %h, expected %h", data, address, value, expected));
    end
  endtask

  function automatic logic [7:0] status_expected();
    return {pkt_err_expected ? pkt_thread_expected : 2'd0, mbist_pass_expected, mbist_done_expected, mbist_mode,
            pkt_err_expected, tag_err_expected, !model_running && !mbist_mode};
  endfunction

  // status follows the core within ten ring cycles
  task automatic expect_status();
    repeat (12) @(posedge ring_clk);
    expect_register(ADDR_STATUS, status_expected());
  endtask

  task automatic clear_errors();
    write_register(ADDR_ERR_CLEAR, 8'hFF, 8'h00);
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
    tag_err_expected = 1'b0;
    pkt_err_expected = 1'b0;
    pkt_thread_expected = 2'd0;
    expect_status();
  endtask

  // a write of CTRL takes effect in the core within ten ring cycles
  task automatic write_thread_enable(input logic [3:0] value);
    @(negedge clk);
    en_sure &= ~(value ^ en_expected);
    write_register(ADDR_CTRL, {4'h0, value}, {4'h0, value});
    repeat (11) @(posedge ring_clk);
    @(negedge clk);
    en_expected = value;
    en_sure = 4'hF;
  endtask

  // ------------------------------------------------------------------
  // Resets and waiting
  // ------------------------------------------------------------------

  task automatic wait_cycles_core(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_running();
    int limit;
    limit = 0;
    while (!model_running && limit < 400) begin
      @(posedge clk);
      limit++;
    end
    @(negedge clk);
    if (!model_running) begin
      fail("the core did not start running after its reset");
    end
  endtask

  task automatic wait_drained(input int limit = 4000);
    int count;
    count = 0;
    while (!programs_done() && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!programs_done()) begin
      fail("programs did not drain");
      for (int thread = 0; thread < THREADS; thread++) begin
        $display("  thread %0d: %0d to send, %0d outstanding, %0d queued", thread, program_packets[thread].size(),
                 outstanding[thread].size(), model_count[thread]);
      end
    end
    wait_cycles_core(12);
  endtask

  // core reset, asserted a third of a cycle after a clock edge
  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_reset_begin();
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_reset_end();
  endtask

  // The ring's CTRL returns to 0x0F, which the core loads some time after the
  // release. No bound is specified, so allow 40 ring cycles.
  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    en_sure &= en_expected;
  endtask

  task automatic ring_reset_end();
    fork
      begin
        repeat (40) @(posedge ring_clk);
        @(negedge clk);
        en_expected = 4'hF;
        en_sure = 4'hF;
      end
    join_none
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    en_expected = 4'hF;
    en_sure = 4'hF;
    wait_running();
  endtask

  // ------------------------------------------------------------------
  // Programs
  // ------------------------------------------------------------------

  // every register of every thread gets a value, one register of each bank per packet
  task automatic program_init(input int gap = 0);
    @(negedge clk);
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int row = 0; row < REGS / BANKS; row++) begin
        packet_t value;
        value = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          value = ops::with_op(value, bank, ops::make_op(1'b1, BANKS * row + bank, 3'b000, 0, 0, 0, $urandom));
        end
        add_packet(thread, row == 0 ? gap : 0, value);
      end
    end
  endtask

  // withdraw what is left of the programs
  task automatic stop_programs();
    @(negedge clk);
    hold = 1'b1;
    wait_cycles_core(2);
    for (int thread = 0; thread < THREADS; thread++) begin
      program_packets[thread].delete();
      program_gaps[thread].delete();
    end
  endtask

  task automatic start_programs();
    @(negedge clk);
    hold = 1'b0;
  endtask

  task automatic init_registers();
    @(negedge clk);
    hold = 1'b1;
    program_init();
    start_programs();
    wait_drained();
  endtask

  // Thread t's packet i has one operation in slot (t+i)%4, writes bank (t+2i)%4 and
  // reads bank (t+3i+1)%4, so four threads in step fill every slot with no conflict.
    // MAC operations take c from the result of six to eight packets back, which is forwarded.
  task automatic program_workload(input int count);
    @(negedge clk);
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int index = 0; index < count; index++) begin
        int slot;
        int write_bank;
        int read_bank;
        int dest;
        int src_a;
        int src_b;
        int back;
        int src_c;
        slot = (thread + index) % SLOTS;
        write_bank = (thread + 2 * index) % BANKS;
        read_bank = (thread + 3 * index + 1) % BANKS;
        dest = BANKS * (index % 16) + write_bank;
        src_a = BANKS * ((index + 8) % 16) + read_bank;
        src_b = BANKS * ((index + 9) % 16) + read_bank;
        back = index % 4 == 3 ? 7 : 6;
        src_c = index >= back ? BANKS * ((index - back) % 16) + (thread + 2 * (index - back)) % BANKS : src_a;
        add_packet(thread, 0, ops::with_op('0, slot, ops::make_op(1'b1, dest, 3'b111, src_a, src_b, src_c, $urandom)));
      end
    end
  endtask

  // random legal packets, with recent results as sources and repeated registers
  task automatic program_random(input int count, input int max_gap);
    @(negedge clk);
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int index = 0; index < 8; index++) begin
        ops::recent[thread][index] = $urandom % REGS;
      end
    end
    for (int index = 0; index < count; index++) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        int gap;
        gap = $urandom % 3 == 0 ? $urandom % (max_gap + 1) : 0;
        add_packet(thread, gap, ops::random_packet(thread));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  task automatic run_workload();
    reset_all();
    init_registers();
    hold = 1'b1;
    program_workload(500);
    start_programs();
    wait_cycles_core(40);
    count_ops = 1'b1;
    wait_cycles_core(400);
    count_ops = 1'b0;
    wait_drained();
    if (window_cycles == 0) begin
      fail("no cycles in the throughput window");
    end else begin
      real per_cycle;
      per_cycle = real'(op_count) / real'(window_cycles);
      print_figure("gops", per_cycle * 0.98304);
      if (per_cycle * 0.98304 < 3.9) begin
        fail($sformatf("%0d operations in %0d cycles is under 3.9 G operations/s", op_count, window_cycles));
      end
    end
    expect_status();
  endtask

  task automatic run_latency();
    load_case("latency");
    start_programs();
    reset_all();
    wait_drained();
    wait_case();
    print_figure("issue_latency", issue_latency);
    print_figure("forward_latency", forward_latency);
    if (issue_latency != 5 || forward_latency != 2) begin
      fail($sformatf("latencies %0d and %0d, expected 5 and 2", issue_latency, forward_latency));
    end
    expect_status();
  endtask

  // count the operations of each thread on the east edge over a window
  task automatic shares(input int window, output int counts [THREADS]);
    for (int thread = 0; thread < THREADS; thread++) begin
      thread_ops[thread] = 0;
    end
    @(negedge clk);
    count_ops = 1'b1;
    wait_cycles_core(window);
    count_ops = 1'b0;
    counts = thread_ops;
  endtask

  task automatic run_contention();
    int counts [THREADS];
    load_case("merge");
    start_programs();
    reset_all();
    wait_drained();
    wait_case();
    init_registers();

    // two threads on MAC0, then three on the ALU
    hold = 1'b1;
    for (int index = 0; index < 80; index++) begin
      add_packet(0, 0, ops::with_op('0, SLOT_MAC0, ops::make_op(1'b1, 4 * (index % 16) + 2, 3'b001,
                                                                4 * (index % 4) + 1, 0, 0, $urandom)));
      add_packet(2, 0, ops::with_op('0, SLOT_MAC0, ops::make_op(1'b1, 4 * (index % 16), 3'b011, 3, 7, 0,
                                                                $urandom)));
    end
    start_programs();
    wait_cycles_core(20);
    shares(100, counts);
    if (counts[0] != 50 || counts[2] != 50) begin
      fail($sformatf("MAC0 shares of threads 0 and 2 are %0d and %0d of 100", counts[0], counts[2]));
    end
    wait_drained();

    hold = 1'b1;
    for (int index = 0; index < 120; index++) begin
      for (int thread = 1; thread < THREADS; thread++) begin
        add_packet(thread, 0, ops::with_op('0, SLOT_ALU, ops::make_op(index % 3 == 0,
                                                                     4 * (index % 16) + (thread + 1) % BANKS,
                                                                     3'b011, thread, thread + 4, 0, $urandom)));
      end
    end
    start_programs();
    wait_cycles_core(20);
    shares(99, counts);
    if (counts[1] != 33 || counts[2] != 33 || counts[3] != 33) begin
      fail($sformatf("ALU shares of threads 1 to 3 are %0d, %0d and %0d of 99", counts[1], counts[2], counts[3]));
    end
    wait_drained();

    // random heads on all four threads keep the pointer moving
    hold = 1'b1;
    program_random(150, 0);
    start_programs();
    wait_drained();
    expect_status();
  endtask

  task automatic run_random();
    reset_all();
    init_registers();
    hold = 1'b1;
    program_random(400, 4);
    start_programs();
    wait_drained();
    expect_status();
  endtask

  // BIST runs, optionally with one stuck bit in macro MACRO of lane LANE. A
  // failing session adds two runs with a bit stuck at 0 in every macro, on an
  // even bit of an even word and on an odd bit of an odd word. A collar whose
  // pattern lost its data bit on one half of the word never writes a 1 there,
  // and those macros would pass.
  task automatic bist_session(input int lane, input int macro);
    longint start_cycle;
    longint cycles_taken [4];
    int runs;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #5;
    mbist_mode = 1'b1;
    #35;
    ring_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    hold = 1'b1;
    program_random(20, 0);
    start_programs();
    writeback_noise = 1'b1;
    repeat (14) @(posedge ring_clk);
    expect_status();

    runs = lane < 0 ? 2 : 4;
    for (int run = 0; run < runs; run++) begin
      if (run >= 2) begin
        fakeregfile_fault::stuck_instance = "u_macro";
        fakeregfile_fault::stuck_word = run == 2 ? 36 : 9;
        fakeregfile_fault::stuck_bit = run == 2 ? 20 : 43;
        fakeregfile_fault::stuck_value = 1'b0;
      end
      @(posedge clk);
      #(period_ns * 0.3);
      mbist_start = 1'b1;
      start_cycle = cycle;
      wait_cycles_core(4);
      mbist_start = 1'b0;
      wait_cycles_core(8);
      if (mbist_done !== 1'b0) begin
        fail("mbist_done still high after a new start");
      end

      // a second start during the run is ignored
      if (run == 1) begin
        wait_cycles_core(300);
        mbist_start = 1'b1;
        wait_cycles_core(4);
        mbist_start = 1'b0;
      end
      while (mbist_done !== 1'b1 && cycle - start_cycle < 15000) begin
        @(posedge clk);
      end
      cycles_taken[run] = cycle - start_cycle;
      @(negedge clk);
      if (mbist_done !== 1'b1 || cycles_taken[run] > 1400) begin
        fail($sformatf("BIST run %0d not done after %0d cycles, limit 1400", run, cycles_taken[run]));
      end
      if (mbist_pass !== (lane < 0)) begin
        fail($sformatf("mbist_pass is %b", mbist_pass));
      end
      mbist_done_expected = 1'b1;
      mbist_pass_expected = lane < 0;
      expect_status();
      for (int index = 0; index < LANES; index++) begin
        expect_register(ADDR_MBIST_FAIL + 8'(index), run >= 2 ? 8'hFF : (index == lane ? 8'(1 << macro) : 8'h00));
      end
    end
    print_figure("mbist_cycles", real'(cycles_taken[0]));
    if (cycles_taken[1] != cycles_taken[0]) begin
      fail($sformatf("a start during the run changed its length from %0d to %0d", cycles_taken[0], cycles_taken[1]));
    end
    writeback_noise = 1'b0;
    stop_programs();
    wait_cycles_core(8);

    // leave BIST mode through a core reset, read what a passing run left, then run traffic
    @(negedge clk);
    rst_n = 1'b0;
    #5;
    mbist_mode = 1'b0;
    #30;
    rst_n = 1'b1;
    fakeregfile_fault::stuck_instance = "";
    wait_running();
    if (lane < 0) begin
      read_background();
    end
    init_registers();
    hold = 1'b1;
    program_random(40, 1);
    start_programs();
    wait_drained();
    expect_status();
  endtask

  // Every register of every thread holds the last March background after a
  // passing run. Nothing was written since the run, so every source is a bank
  // read.
  task automatic read_background();
    @(negedge clk);
    hold = 1'b1;
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int reg_index = 0; reg_index < REGS; reg_index++) begin
        shadow[thread][reg_index] = {LANES{reg_index[2] ? 64'h5555_5555_5555_5555 : 64'hAAAA_AAAA_AAAA_AAAA}};
        known[thread][reg_index] = 1'b1;
      end
    end
    read_every_register();
  endtask

  // Each packet reads two registers of every bank, and every register is read
  // once through each macro of its bank.
  task automatic read_every_register();
    hold = 1'b1;
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int row = 0; row < REGS / BANKS / 2; row++) begin
        for (int order = 0; order < 2; order++) begin
          int registers [OPERANDS];
          for (int bank = 0; bank < BANKS; bank++) begin
            registers[2 * bank] = BANKS * (2 * row + order) + bank;
            registers[2 * bank + 1] = BANKS * (2 * row + 1 - order) + bank;
          end
          registers[8] = registers[1];
          registers[9] = registers[6];
          add_packet(thread, 0, sources_packet(registers, '1, '1, registers[0]));
        end
      end
    end
    start_programs();
    wait_drained();
  endtask

  task automatic run_bist();
    bist_session(-1, 0);
  endtask

  task automatic run_bist_fail();
    int lane;
    int macro;
    lane = seed % LANES;
    macro = (3 * seed + 2) % MACROS;
    fakeregfile_fault::stuck_instance = $sformatf("u_lane%0d.*g_macro[%0d].", lane, macro);
    fakeregfile_fault::stuck_word = 37;
    fakeregfile_fault::stuck_bit = 21;
    fakeregfile_fault::stuck_value = 1'b1;
    bist_session(lane, macro);
  endtask

  // BIST starts across a core reset. A rise of mbist_start while rst_n is low,
  // or a level that is already high when rst_n rises, starts no run. A rise
  // after the release does, from the release itself on.
  task automatic bist_rise(output longint start_cycle);
    mbist_start = 1'b1;
    start_cycle = cycle;
    wait_cycles_core(4);
    mbist_start = 1'b0;
  endtask

  task automatic expect_bist_run(input longint start_cycle, input string what);
    while (mbist_done !== 1'b1 && cycle - start_cycle <= 1400) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b1 || mbist_pass !== 1'b1) begin
      fail($sformatf("%s: mbist_done %b mbist_pass %b after %0d cycles, limit 1400", what, mbist_done, mbist_pass,
                     cycle - start_cycle));
    end
    mbist_done_expected = 1'b1;
    mbist_pass_expected = 1'b1;
    wait_cycles_core(4);
  endtask

  task automatic expect_no_bist_run(input string what);
    longint release_cycle;
    release_cycle = cycle;
    while (mbist_done !== 1'b1 && cycle - release_cycle <= 1410) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b0) begin
      fail($sformatf("%s: mbist_done rose %0d cycles after the release", what, cycle - release_cycle));
    end
  endtask

  // A core reset of at least 35 ns whose release comes 0.3 of a cycle after a
  // clock edge. RISE 1 raises mbist_start 10 ns into the reset, RISE 2 two
  // cycles before the release.
  task automatic bist_reset(input bit mode, input int rise = 0);
    @(negedge clk);
    rst_n = 1'b0;
    #5;
    mbist_mode = mode;
    #5;
    if (rise == 1) begin
      mbist_start = 1'b1;
    end
    #25;
    @(posedge clk);
    if (rise == 2) begin
      #(period_ns * 0.3);
      mbist_start = 1'b1;
      repeat (2) @(posedge clk);
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic run_bist_start();
    longint start_cycle;
    real delays [10];
    reset_all();

    // held high from functional mode into BIST mode
    wait_cycles_core(20);
    mbist_start = 1'b1;
    wait_cycles_core(4);
    bist_reset(1'b1);
    expect_no_bist_run("mbist_start held across the reset into BIST mode");
    expect_status();
    mbist_start = 1'b0;
    wait_cycles_core(4);
    bist_rise(start_cycle);
    expect_bist_run(start_cycle, "first start after a held level");
    expect_status();

    // risen early and late in a reset in BIST mode, held through the release
    for (int rise = 1; rise <= 2; rise++) begin
      bist_reset(1'b1, rise);
      expect_no_bist_run($sformatf("mbist_start risen %s in the reset", rise == 1 ? "early" : "late"));
      expect_status();
      mbist_start = 1'b0;
      wait_cycles_core(4);
      bist_rise(start_cycle);
      expect_bist_run(start_cycle, "first start after a rise in reset");
    end

    // a rise at each delay after the release
    delays = '{0.0, 0.25, 0.5, 0.75, 1.0, 1.5, 2.0, 3.0, 4.0, 5.0};
    foreach (delays[index]) begin
      bist_reset(1'b1);
      #(delays[index] * period_ns);
      bist_rise(start_cycle);
      expect_bist_run(start_cycle, $sformatf("start %0.2f cycles after the release", delays[index]));
    end
    expect_status();

    // back to functional mode
    bist_reset(1'b0);
    wait_running();
    expect_status();
  endtask

  task automatic run_ring();
    logic [23:0] reply;
    reset_all();

    // reset values and the register map
    expect_register(ADDR_ID, RING_ID_VALUE);
    expect_register(ADDR_CTRL, 8'h0F);
    expect_register(ADDR_ERR_CLEAR, 8'h00);
    expect_register(ADDR_SCRATCH, 8'h00);
    expect_status();
    for (int address = 5; address < 8; address++) begin
      expect_register(8'(address), 8'h00);
    end
    for (int index = 0; index < LANES; index++) begin
      expect_register(ADDR_MBIST_FAIL + 8'(index), 8'h00);
    end
    expect_register(8'h10, 8'h00);
    expect_register(8'h83, 8'h00);
    expect_register(8'hFF, 8'h00);

    // writes, with the value after the access as answer
    write_register(ADDR_SCRATCH, 8'hA5, 8'hA5);
    expect_register(ADDR_SCRATCH, 8'hA5);
    ring_out_random = 1'b1;
    write_register(ADDR_SCRATCH, 8'h5A, 8'h5A);
    write_register(ADDR_ID, 8'h00, RING_ID_VALUE);
    write_register(ADDR_STATUS, 8'hFF, status_expected());
    write_register(8'h05, 8'h77, 8'h00);
    write_register(ADDR_MBIST_FAIL, 8'hFF, 8'h00);
    write_register(8'hC3, 8'h12, 8'h00);
    ring_out_random = 1'b0;
    expect_register(8'h05, 8'h00);
    expect_register(ADDR_SCRATCH, 8'h5A);
    write_register(ADDR_ERR_CLEAR, 8'h01, 8'h00);

    // requests for cores further on lose one hop, responses pass unchanged
    ring_exchange(2'(RING_OP_READ), 6'd3, ADDR_SCRATCH, 8'h11, reply);
    if (reply !== {2'(RING_OP_READ), 6'd2, ADDR_SCRATCH, 8'h11}) begin
      fail($sformatf("read with hop 3 passed on as %h", reply));
    end
    ring_exchange(2'(RING_OP_WRITE), 6'd1, ADDR_SCRATCH, 8'h99, reply);
    if (reply !== {2'(RING_OP_WRITE), 6'd0, ADDR_SCRATCH, 8'h99}) begin
      fail($sformatf("write with hop 1 passed on as %h", reply));
    end
    ring_exchange(2'(RING_OP_WRITE), 6'd63, ADDR_CTRL, 8'h00, reply);
    if (reply !== {2'(RING_OP_WRITE), 6'd62, ADDR_CTRL, 8'h00}) begin
      fail($sformatf("write with hop 63 passed on as %h", reply));
    end
    ring_exchange(2'(RING_OP_READ_RESP), 6'd5, ADDR_STATUS, 8'h3C, reply);
    if (reply !== {2'(RING_OP_READ_RESP), 6'd5, ADDR_STATUS, 8'h3C}) begin
      fail($sformatf("read response passed on as %h", reply));
    end
    ring_exchange(2'(RING_OP_WRITE_RESP), 6'd0, ADDR_SCRATCH, 8'h00, reply);
    if (reply !== {2'(RING_OP_WRITE_RESP), 6'd0, ADDR_SCRATCH, 8'h00}) begin
      fail($sformatf("write response passed on as %h", reply));
    end
    expect_register(ADDR_SCRATCH, 8'h5A);
    expect_register(ADDR_CTRL, 8'h0F);

    // a first byte drops a part-received message, stray bytes are dropped
    @(posedge ring_clk);
    ring_put({2'(RING_OP_WRITE), 6'd0}, 1'b1);
    ring_put(ADDR_SCRATCH, 1'b0);
    write_register(ADDR_SCRATCH, 8'h3C, 8'h3C);
    @(posedge ring_clk);
    ring_put(8'h40, 1'b0);
    ring_put(ADDR_SCRATCH, 1'b0);
    ring_put(8'hEE, 1'b0);
    expect_register(ADDR_SCRATCH, 8'h3C);
    repeat (40) @(posedge ring_clk);
    if (ring_messages.size() != 0) begin
      fail("a dropped message was answered");
    end

    // THREAD_EN stops a port and leaves its queued packets to issue
    init_registers();
    hold = 1'b1;
    program_random(300, 0);
    start_programs();
    wait_cycles_core(30);
    write_thread_enable(4'hB);
    wait_cycles_core(60);
    if (program_packets[2].size() == 0) begin
      fail("thread 2 sent every packet while disabled");
    end else if (outstanding[2].size() != 0 || model_count[2] != 0) begin
      fail("queued packets of thread 2 did not issue after its port stopped");
    end
    write_thread_enable(4'h0);
    wait_cycles_core(20);
    write_thread_enable(4'hF);
    wait_drained();

    // a start of BIST outside BIST mode is ignored
    mbist_start = 1'b1;
    wait_cycles_core(5);
    mbist_start = 1'b0;
    wait_cycles_core(30);
    expect_status();
    if (ring_retries != 0) begin
      fail($sformatf("%0d ring requests needed a retry", ring_retries));
    end
  endtask

  // build a packet from up to four operations
  function automatic packet_t packet_of(op_t mac0, op_t mac1, op_t alu, op_t perm);
    return {perm, alu, mac1, mac0};
  endfunction

  function automatic op_t write_op(int dest, int src_a, int src_b, int src_c, logic [2:0] use_bits);
    return ops::make_op(1'b1, dest, use_bits, src_a, src_b, src_c, $urandom);
  endfunction

  function automatic op_t read_op(int src_a, int src_b, int src_c, logic [2:0] use_bits);
    return ops::make_op(1'b0, 0, use_bits, src_a, src_b, src_c, $urandom);
  endfunction

  // one write-back fault on thread 0, then a packet that reads what it left behind
  task automatic tag_fault(input int kind, input int slot, input logic [TAG_BITS-1:0] tag, input packet_t writer,
                           input packet_t reader);
    @(negedge clk);
    inject_kind = kind;
    inject_slot = slot;
    inject_tag = tag;
    inject_data = {16{32'($urandom)}};
    injected = 1'b0;
    hold = 1'b1;
    if (writer != '0) begin
      add_packet(0, 0, writer);
    end
    add_packet(tag[7:6], 14, reader);
    start_programs();
    wait_drained();
    if (!injected) begin
      fail($sformatf("write-back fault %0d was not applied", kind));
    end
    inject_kind = 0;
    expect_status();
    clear_errors();
  endtask

  // three sources in bank 0, or two writes to bank 1
  function automatic packet_t illegal_packet(int kind);
    if (kind % 2 == 0) begin
      return packet_of(read_op(0, 4, 8, 3'b111), '0, write_op(2, 0, 0, 0, 3'b000), '0);
    end
    return packet_of('0, write_op(5, 0, 0, 0, 3'b000), '0, write_op(9, 3, 0, 0, 3'b001));
  endfunction

  // one illegal packet on each thread of the mask, all offered in one cycle
  task automatic drop_packets(input logic [THREADS-1:0] threads);
    longint first_drop;
    @(negedge clk);
    hold = 1'b1;
    for (int thread = 0; thread < THREADS; thread++) begin
      drop_cycle[thread] = -1;
      if (threads[thread]) begin
        add_packet(thread, 0, illegal_packet(thread));
      end
    end
    start_programs();
    wait_drained();
    first_drop = -1;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!threads[thread]) begin
        continue;
      end
      if (first_drop < 0) begin
        first_drop = drop_cycle[thread];
      end
      if (drop_cycle[thread] < 0 || drop_cycle[thread] != first_drop) begin
        fail($sformatf("the illegal packets of threads %b were not dropped in one cycle", threads));
        break;
      end
    end
  endtask

  // thread of the dropped packet in STATUS
  task automatic packet_thread_cases();
    logic [7:0] value;
    logic [5*THREADS-1:0] together;
    together = {4'b1111, 4'b1110, 4'b1100, 4'b1010, 4'b0110};

    for (int thread = 0; thread < THREADS; thread++) begin
      drop_packets(4'(1) << thread);
      expect_status();
      clear_errors();
    end
    for (int index = 0; index < 5; index++) begin
      drop_packets(together[THREADS*index +: THREADS]);
      expect_status();
      clear_errors();
    end

    drop_packets(4'b0100);
    drop_packets(4'b0010);
    drop_packets(4'b1001);
    expect_status();
    clear_errors();
    drop_packets(4'b0010);
    expect_status();

    // Thread 3 drops a packet in every cycle across the ERR_CLEAR write, so
    // one is dropped in the cycle where the clear takes effect.
    @(negedge clk);
    hold = 1'b1;
    for (int index = 0; index < 800; index++) begin
      add_packet(3, 0, illegal_packet(index));
    end
    start_programs();
    wait_cycles_core(40);
    expect_status();
    write_register(ADDR_ERR_CLEAR, 8'h00, 8'h00);
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
    if (program_packets[3].size() == 0) begin
      fail("thread 3 ran out of illegal packets before ERR_CLEAR took effect");
    end
    pkt_err_expected = 1'b0;
    pkt_thread_expected = 2'd0;
    wait_drained();
    if (!pkt_err_expected || pkt_thread_expected != 2'd3) begin
      fail("no illegal packet of thread 3 was taken after ERR_CLEAR");
    end
    expect_status();

    // errors stand before a core reset, read 0x01 during it and 0 after it
    fork
      core_reset(600.0);
      begin
        repeat (3) @(posedge ring_clk);
        ring_access(1'b0, ADDR_STATUS, 8'h00, value);
        if (value !== 8'h01) begin
          fail($sformatf("STATUS during a core reset with PKT_THREAD 3 reads %h", value));
        end
      end
    join
    wait_running();
    expect_status();
    drop_packets(4'b0100);
    expect_status();
  endtask

  task automatic run_errors();
    reset_all();
    init_registers();

    // illegal packets among legal ones
    hold = 1'b1;
    add_packet(1, 0, packet_of('0, '0, write_op(1, 5, 6, 0, 3'b011), '0));
    add_packet(1, 0, packet_of(write_op(2, 0, 4, 8, 3'b111), '0, '0, '0));
    add_packet(1, 0, packet_of(read_op(12, 12, 12, 3'b111), '0, read_op(5, 9, 0, 3'b011), '0));
    add_packet(1, 0, packet_of(write_op(1, 0, 0, 0, 3'b000), '0, write_op(5, 0, 0, 0, 3'b000), '0));
    add_packet(1, 0, packet_of('0, read_op(2, 6, 0, 3'b011), '0, read_op(10, 2, 0, 3'b011)));
    add_packet(1, 0, packet_of('0, '0, '0, write_op(7, 3, 3, 3, 3'b011)));
    add_packet(1, 0, packet_of(read_op(0, 4, 0, 3'b011), '0, read_op(1, 1, 8, 3'b111), '0));
    program_random(30, 1);
    start_programs();
    wait_drained();
    if (!pkt_err_expected) begin
      fail("no illegal packet was taken");
    end
    expect_status();
    clear_errors();

    // wrong tag, missing result, a result nobody asked for
    tag_fault(1, SLOT_ALU, 8'h06, packet_of('0, '0, write_op(1, 4, 0, 0, 3'b001), '0),
              packet_of('0, '0, '0, read_op(1, 6, 0, 3'b011)));
    tag_fault(2, SLOT_MAC1, 8'h00, packet_of('0, write_op(8, 1, 2, 3, 3'b111), '0, '0),
              packet_of(read_op(8, 8, 8, 3'b001), '0, '0, '0));
    tag_fault(3, SLOT_PERM, 8'h8D, '0, packet_of('0, '0, read_op(13, 1, 0, 3'b011), '0));

    // two results in one bank, every pair of slots in each bank: the lower slot writes
    tag_fault(1, SLOT_PERM, 8'h05, packet_of('0, '0, write_op(1, 0, 0, 0, 3'b000), write_op(2, 0, 0, 0, 3'b000)),
              packet_of(read_op(1, 2, 5, 3'b111), '0, '0, '0));
    tag_fault(1, SLOT_MAC0, 8'h09, packet_of(write_op(4, 0, 0, 0, 3'b000), '0, write_op(1, 0, 0, 0, 3'b000), '0),
              packet_of('0, '0, read_op(1, 9, 0, 3'b011), read_op(4, 4, 0, 3'b001)));
    tag_fault(1, SLOT_ALU, 8'h08, packet_of('0, write_op(0, 0, 0, 0, 3'b000), write_op(3, 0, 0, 0, 3'b000), '0),
              packet_of(read_op(0, 8, 3, 3'b111), '0, '0, '0));
    tag_fault(1, SLOT_MAC0, 8'h10, packet_of(write_op(5, 0, 0, 0, 3'b000), '0, '0, write_op(12, 0, 0, 0, 3'b000)),
              packet_of('0, '0, read_op(16, 12, 0, 3'b011), read_op(5, 5, 0, 3'b001)));
    tag_fault(1, SLOT_PERM, 8'h0E, packet_of(write_op(2, 0, 0, 0, 3'b000), '0, '0, write_op(7, 0, 0, 0, 3'b000)),
              packet_of('0, read_op(2, 14, 7, 3'b111), '0, '0));
    tag_fault(1, SLOT_MAC1, 8'h0A, packet_of('0, write_op(1, 0, 0, 0, 3'b000), write_op(6, 0, 0, 0, 3'b000), '0),
              packet_of('0, '0, read_op(10, 6, 0, 3'b011), read_op(1, 1, 0, 3'b001)));
    tag_fault(1, SLOT_PERM, 8'h0B, packet_of('0, '0, write_op(3, 0, 0, 0, 3'b000), write_op(4, 0, 0, 0, 3'b000)),
              packet_of('0, read_op(3, 11, 4, 3'b111), '0, '0));
    tag_fault(1, SLOT_MAC0, 8'h13, packet_of(write_op(8, 0, 0, 0, 3'b000), write_op(15, 0, 0, 0, 3'b000), '0, '0),
              packet_of('0, '0, read_op(19, 15, 0, 3'b011), read_op(8, 8, 0, 3'b001)));

    // The winner's word OR the loser's has a bit the winner's lacks, so a result let
    // through beside the winner moves the write to another word.
    tag_fault(1, SLOT_MAC0, 8'h08, packet_of(write_op(5, 0, 0, 0, 3'b000), write_op(20, 0, 0, 0, 3'b000), '0, '0),
              packet_of('0, '0, read_op(8, 20, 0, 3'b011), read_op(5, 5, 0, 3'b001)));
    tag_fault(1, SLOT_ALU, 8'h18, packet_of(write_op(0, 0, 0, 0, 3'b000), '0, write_op(6, 0, 0, 0, 3'b000), '0),
              packet_of('0, read_op(0, 6, 24, 3'b111), '0, '0));
    tag_fault(1, SLOT_MAC1, 8'h04, packet_of('0, write_op(9, 0, 0, 0, 3'b000), '0, write_op(28, 0, 0, 0, 3'b000)),
              packet_of('0, '0, read_op(4, 28, 0, 3'b011), read_op(9, 9, 0, 3'b001)));
    tag_fault(1, SLOT_PERM, 8'h20, packet_of('0, '0, write_op(12, 0, 0, 0, 3'b000), write_op(3, 0, 0, 0, 3'b000)),
              packet_of(read_op(12, 3, 32, 3'b111), '0, '0, '0));

    tag_fault(1, SLOT_MAC1, 8'h11, packet_of(write_op(13, 0, 0, 0, 3'b000), write_op(2, 0, 0, 0, 3'b000), '0, '0),
              packet_of(read_op(13, 2, 17, 3'b111), '0, '0, '0));
    tag_fault(1, SLOT_MAC0, 8'h19, packet_of(write_op(7, 0, 0, 0, 3'b000), '0, write_op(21, 0, 0, 0, 3'b000), '0),
              packet_of('0, '0, read_op(25, 21, 0, 3'b011), read_op(7, 7, 0, 3'b001)));
    tag_fault(1, SLOT_ALU, 8'h1D, packet_of('0, write_op(1, 0, 0, 0, 3'b000), write_op(11, 0, 0, 0, 3'b000), '0),
              packet_of(read_op(1, 11, 29, 3'b111), '0, '0, '0));
    tag_fault(1, SLOT_MAC1, 8'h05, packet_of('0, write_op(14, 0, 0, 0, 3'b000), '0, write_op(33, 0, 0, 0, 3'b000)),
              packet_of('0, '0, read_op(5, 33, 0, 3'b011), read_op(14, 14, 0, 3'b001)));

    tag_fault(1, SLOT_MAC0, 8'h0A, packet_of(write_op(3, 0, 0, 0, 3'b000), write_op(18, 0, 0, 0, 3'b000), '0, '0),
              packet_of('0, '0, read_op(10, 18, 0, 3'b011), read_op(3, 3, 0, 3'b001)));
    tag_fault(1, SLOT_ALU, 8'h16, packet_of(write_op(6, 0, 0, 0, 3'b000), '0, write_op(0, 0, 0, 0, 3'b000), '0),
              packet_of('0, read_op(6, 0, 22, 3'b111), '0, '0));
    tag_fault(1, SLOT_PERM, 8'h1A, packet_of('0, write_op(2, 0, 0, 0, 3'b000), '0, write_op(9, 0, 0, 0, 3'b000)),
              packet_of(read_op(2, 9, 26, 3'b111), '0, '0, '0));
    tag_fault(1, SLOT_ALU, 8'h22, packet_of('0, '0, write_op(13, 0, 0, 0, 3'b000), write_op(30, 0, 0, 0, 3'b000)),
              packet_of('0, '0, read_op(34, 30, 0, 3'b011), read_op(13, 13, 0, 3'b001)));

    tag_fault(1, SLOT_ALU, 8'h17, packet_of(write_op(7, 0, 0, 0, 3'b000), '0, write_op(4, 0, 0, 0, 3'b000), '0),
              packet_of('0, read_op(7, 4, 23, 3'b111), '0, '0));
    tag_fault(1, SLOT_MAC0, 8'h0B, packet_of(write_op(1, 0, 0, 0, 3'b000), '0, '0, write_op(27, 0, 0, 0, 3'b000)),
              packet_of('0, '0, read_op(11, 27, 0, 3'b011), read_op(1, 1, 0, 3'b001)));
    tag_fault(1, SLOT_MAC1, 8'h23, packet_of('0, write_op(8, 0, 0, 0, 3'b000), write_op(31, 0, 0, 0, 3'b000), '0),
              packet_of('0, '0, read_op(35, 31, 0, 3'b011), read_op(8, 8, 0, 3'b001)));
    tag_fault(1, SLOT_PERM, 8'h27, packet_of('0, write_op(3, 0, 0, 0, 3'b000), '0, write_op(6, 0, 0, 0, 3'b000)),
              packet_of(read_op(3, 6, 39, 3'b111), '0, '0, '0));

    packet_thread_cases();
  endtask

  // a ring access that must not need a retry
  task automatic ring_access_once();
    logic [7:0] value;
    ring_access(1'b0, ADDR_ID, 8'h00, value, 1);
    if (value !== RING_ID_VALUE) begin
      fail($sformatf("first ring access after the reset read ID as %h", value));
    end
  endtask

  task automatic run_resets();
    logic [7:0] value;
    reset_all();
    init_registers();
    hold = 1'b1;
    program_random(2000, 1);
    start_programs();

    // A STATUS read whose last byte is taken after rst_n falls shows CORE_RESET,
    // so rst_n falls between the edges that take the second and the third byte.
    wait_cycles_core(80);
    expect_status();
    @(posedge ring_clk);
    ring_put({2'(RING_OP_READ), 6'd0}, 1'b1);
    ring_put(ADDR_STATUS, 1'b0);
    #(2.0 + real'($urandom % 60) / 10.0);
    rst_n = 1'b0;
    fork
      begin
        #30.0;
        rst_n = 1'b1;
      end
      ring_put(8'($urandom), 1'b0);
    join
    ring_wait_cycles = 0;
    while (ring_messages.size() == 0 && ring_wait_cycles < 10) begin
      @(posedge ring_clk);
      ring_wait_cycles++;
    end
    if (ring_messages.size() == 0) begin
      fail("no reply to a STATUS read across the fall of rst_n");
    end else if (ring_messages[0] !== {2'(RING_OP_READ_RESP), 6'd0, ADDR_STATUS, 8'h01}) begin
      fail($sformatf("STATUS read across the fall of rst_n answers %h, expected CORE_RESET alone",
                     ring_messages[0]));
    end
    ring_messages.delete();
    wait_running();
    wait_cycles_core(60);
    expect_status();

    // core reset of minimum length in mid-traffic, packets offered throughout
    wait_cycles_core(80);
    core_reset(30.0);
    wait_running();
    wait_cycles_core(60);
    expect_status();

    // a long core reset: status is answered at once, a CTRL write is held for the core
    fork
      core_reset(600.0);
      begin
        repeat (3) @(posedge ring_clk);
        ring_access(1'b0, ADDR_STATUS, 8'h00, value);
        if (value !== 8'h01 || ring_wait_cycles > 6) begin
          fail($sformatf("STATUS during a core reset reads %h after %0d ring cycles", value, ring_wait_cycles));
        end
        write_register(ADDR_CTRL, 8'h0D, 8'h0D);
        @(negedge clk);
        en_expected = 4'hD;
        en_sure = 4'hF;
      end
    join
    wait_running();
    wait_cycles_core(60);
    write_thread_enable(4'hF);

    // ring reset of minimum length in mid-traffic, then an access at once
    ring_reset(20.0);
    ring_access_once();
    write_thread_enable(4'h7);
    ring_reset(20.0);
    ring_access_once();
    repeat (40) @(posedge ring_clk);
    expect_register(ADDR_CTRL, 8'h0F);
    expect_register(ADDR_SCRATCH, 8'h00);
    expect_status();

    // both resets at their minimum lengths from random points of the traffic
    for (int round = 0; round < 4; round++) begin
      real offset;
      offset = real'($urandom % 400) / 10.0 - 20.0;
      wait_cycles_core(20 + $urandom % 100);
      write_register(ADDR_SCRATCH, 8'(round + 1), 8'(round + 1));
      fork
        begin
          if (offset > 0) begin
            #(offset);
          end
          core_reset(30.0);
        end
        begin
          if (offset < 0) begin
            #(-offset);
          end
          ring_reset(20.0);
        end
      join
      ring_access_once();
      wait_running();
      expect_register(ADDR_SCRATCH, 8'h00);
      expect_status();
    end

    // ring reset in the middle of a request: the held byte is taken and dropped later
    @(posedge ring_clk);
    ring_put({2'(RING_OP_WRITE), 6'd0}, 1'b1);
    ring_put(ADDR_SCRATCH, 1'b0);
    fork
      ring_reset(20.0);
      begin
        wait (ring_rst_n === 1'b0);
        ring_put(8'h77, 1'b0);
      end
    join
    repeat (30) @(posedge ring_clk);
    if (ring_messages.size() != 0) begin
      fail("a request cut by a ring reset was answered");
    end
    write_register(ADDR_SCRATCH, 8'h3C, 8'h3C);

    // ring reset while the core sends an answer
    fork
      ring_access(1'b0, ADDR_ID, 8'h00, value);
      begin
        wait (ring_out_valid === 1'b1);
        @(posedge ring_clk);
        ring_reset(20.0);
      end
    join
    if (value !== RING_ID_VALUE) begin
      fail($sformatf("ID read across a ring reset gives %h", value));
    end
    expect_register(ADDR_SCRATCH, 8'h00);

    stop_programs();
    wait_drained();
    expect_status();
  endtask

  // Core resets that fall while the write stage holds a result for every bank.
  // Thread 3's marker packet writes v60 to v63 from its four slots, and rst_n
  // falls in the cycle before the edge that writes them, at points from 10 ps
  // after an edge to 3 ps before the next. The other threads run the workload
  // around it. Every register whose result was still in flight is forgotten,
  // and every other register must read back its value.
  task automatic run_reset_write();
    real offsets [6];
    packet_t marker;
    offsets = '{0.010, 0.25 * period_ns, 0.5 * period_ns, 0.8 * period_ns, period_ns - 0.010, period_ns - 0.003};
    marker = packet_of(write_op(63, 1, 2, 0, 3'b011), write_op(60, 5, 0, 0, 3'b001), write_op(61, 6, 0, 0, 3'b001),
                       write_op(62, 3, 0, 0, 3'b001));
    reset_all();
    keep_registers = 1'b1;
    foreach (offsets[point]) begin
      longint marker_cycle;
      int kept;
      init_registers();

      hold = 1'b1;
      program_workload(12 + 3 * point);
      add_packet(3, 0, marker);
      program_workload(20);
      start_programs();

      // the marker on the east edge, then the reset before its write edge
      marker_cycle = -1;
      for (int count = 0; count < 200 && marker_cycle < 0; count++) begin
        @(negedge clk);
        if (slot_valid[SLOT_MAC0] === 1'b1 && slot_tag[SLOT_MAC0] === 8'hFF) begin
          marker_cycle = cycle;
        end
      end
      if (marker_cycle < 0) begin
        fail("the marker packet did not reach the east edge");
        break;
      end
      repeat (MACRO_WRITE_CYCLES) @(posedge clk);
      #(offsets[point]);
      rst_n = 1'b0;
      stop_programs();
      #(30.0);
      rst_n = 1'b1;
      wait_running();
      if (reset_cycle != marker_cycle + MACRO_WRITE_CYCLES) begin
        fail($sformatf("reset at %0.3f ns into the cycle acted at cycle %0d, the marker's write edge is %0d",
                       offsets[point], reset_cycle, marker_cycle + MACRO_WRITE_CYCLES));
      end

      // at most six bundles were in flight
      kept = 0;
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int reg_index = 0; reg_index < REGS; reg_index++) begin
          kept += known[thread][reg_index];
        end
      end
      if (kept < THREADS * REGS - MACRO_WRITE_CYCLES * SLOTS || known[3][63]) begin
        fail($sformatf("%0d registers kept across the reset", kept));
      end
      @(negedge clk);
      read_every_register();
    end
    keep_registers = 1'b0;
    expect_status();
  endtask

  // Step a reset over the cycles of a CTRL transfer to the core. The ports are
  // idle, so pkt_ready shows THREAD_EN, which must only ever take whole values.
  task automatic run_handshake();
    logic [7:0] value;
    reset_all();
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 40; step++) begin
        logic [3:0] final_value;
        final_value = kind == 0 ? 4'hA : 4'hF;
        write_thread_enable(4'h5);
        @(negedge clk);
        en_allowed = '0;
        en_allowed[4'h5] = 1'b1;
        en_allowed[4'hA] = 1'b1;
        en_allowed[4'hF] = kind == 1;
        en_watch = 1'b1;
        @(posedge ring_clk);
        ring_put({2'(RING_OP_WRITE), 6'd0}, 1'b1);
        ring_put(ADDR_CTRL, 1'b0);
        ring_put(8'h0A, 1'b0);
        #(3.37 * step);
        if (kind == 0) begin
          core_reset(30.0);
          wait_running();
        end else begin
          ring_reset(20.0);
        end
        repeat (kind == 0 ? 16 : 42) @(posedge ring_clk);
        @(negedge clk);
        ring_messages.delete();
        en_watch = 1'b0;
        en_expected = final_value;
        en_sure = 4'hF;
        expect_register(ADDR_CTRL, {4'h0, final_value});
      end
    end
    expect_status();
  endtask

  // ------------------------------------------------------------------
  // Legality sweep
  // ------------------------------------------------------------------

  // A packet from the registers named at the ten source positions. Positions
  // whose used bit is 0 still name their register, and so do operations whose
  // valid bit is 0. The ignored source c of the ALU and PERM operations names
  // the spare register with its use bit set.
  function automatic packet_t sources_packet(int registers [OPERANDS], logic [OPERANDS-1:0] used,
                                             logic [SLOTS-1:0] valid, int spare);
    packet_t value;
    value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int base;
      op_t operation;
      base = ops::operand_index(slot, 0);
      if (slot < SLOT_ALU) begin
        operation = ops::make_op(1'b0, spare, {used[base + 2], used[base + 1], used[base]}, registers[base],
                                 registers[base + 1], registers[base + 2], $urandom);
      end else begin
        operation = ops::make_op(1'b0, spare, {1'b1, used[base + 1], used[base]}, registers[base],
                                 registers[base + 1], spare, $urandom);
      end
      operation[OP_VALID] = valid[slot];
      value = ops::with_op(value, slot, operation);
    end
    return value;
  endfunction

  function automatic int slot_of_position(int position);
    return position < 6 ? position / 3 : 2 + (position - 6) / 2;
  endfunction

  // the 120 triples of source positions, in order
  int triple [120][3];

  function automatic void list_triples();
    int index;
    index = 0;
    for (int first = 0; first < OPERANDS; first++) begin
      for (int second = first + 1; second < OPERANDS; second++) begin
        for (int third = second + 1; third < OPERANDS; third++) begin
          triple[index][0] = first;
          triple[index][1] = second;
          triple[index][2] = third;
          index++;
        end
      end
    end
  endfunction

  // Triple NUMBER names three registers of one bank (illegal), or the first
  // register twice and the second once, at the triple's position KIND (legal).
  // The legal packet names the third register of the bank in its unused
  // positions and in the operations that are not valid.
  function automatic packet_t triple_packet(int number, int kind, bit illegal);
    int registers [OPERANDS];
    logic [OPERANDS-1:0] used;
    logic [SLOTS-1:0] valid;
    int bank;
    int first;
    int second;
    int third;
    bank = number % BANKS;
    first = BANKS * (number % 16) + bank;
    second = BANKS * ((number + 5) % 16) + bank;
    third = BANKS * ((number + 11) % 16) + bank;
    valid = '0;
    for (int which = 0; which < 3; which++) begin
      valid |= 4'(1) << slot_of_position(triple[number][which]);
    end
    used = '0;
    for (int position = 0; position < OPERANDS; position++) begin
      registers[position] = illegal ? first : third;
      if (!valid[slot_of_position(position)]) begin
        used |= OPERANDS'(1) << position;
      end
    end
    for (int which = 0; which < 3; which++) begin
      int position;
      position = triple[number][which];
      used |= OPERANDS'(1) << position;
      if (illegal) begin
        registers[position] = which == 0 ? first : (which == 1 ? second : third);
      end else begin
        registers[position] = which == kind ? second : first;
      end
    end
    return sources_packet(registers, used, valid, third);
  endfunction

  // Pair NUMBER (six slot pairs times four banks) has both slots of the pair
  // write one bank (illegal), or a legal near miss: KIND 0 clears the write bit
  // of the higher slot, 1 its valid bit, 2 the write bit of the lower slot, and
  // 3 moves the higher slot's write to the fourth bank. The other two slots
  // write the next two banks.
  function automatic packet_t write_packet(int number, int kind, bit illegal);
    int pair_low [6] = '{0, 0, 0, 1, 1, 2};
    int pair_high [6] = '{1, 2, 3, 2, 3, 3};
    packet_t value;
    int low;
    int high;
    int bank;
    int other;
    low = pair_low[number % 6];
    high = pair_high[number % 6];
    bank = number / 6;
    other = 1;
    value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      op_t operation;
      int dest;
      bit write;
      write = 1'b1;
      if (slot == low) begin
        dest = BANKS * (number % 16) + bank;
        write = illegal || kind != 2;
      end else if (slot == high) begin
        dest = number % 2 == 0 ? BANKS * (number % 16) + bank : BANKS * ((number + 7) % 16) + bank;
        write = illegal || kind != 0;
        if (!illegal && kind == 3) begin
          dest = BANKS * ((number + 3) % 16) + (bank + 3) % BANKS;
        end
      end else begin
        dest = BANKS * ((number + 9) % 16) + (bank + other) % BANKS;
        other++;
      end
      operation = ops::make_op(write, dest, 3'b000, 0, 0, 0, $urandom);
      if (!illegal && kind == 1 && slot == high) begin
        operation[OP_VALID] = 1'b0;
      end
      value = ops::with_op(value, slot, operation);
    end
    return value;
  endfunction

  // Legal near misses first, which must leave PKT_ERR clear, then every
  // illegal triple and pair, each followed by a legal packet.
  task automatic run_legality();
    reset_all();
    init_registers();
    list_triples();

    hold = 1'b1;
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int step = 0; step < 120; step++) begin
        int number;
        number = (step + 30 * thread) % 120;
        for (int kind = 0; kind < 3; kind++) begin
          add_packet(thread, 0, triple_packet(number, kind, 1'b0));
        end
      end
      for (int step = 0; step < 24; step++) begin
        for (int kind = 0; kind < 4; kind++) begin
          add_packet(thread, 0, write_packet((step + 6 * thread) % 24, kind, 1'b0));
        end
      end
    end
    start_programs();
    wait_drained();
    expect_status();

    hold = 1'b1;
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int step = 0; step < 120; step++) begin
        int number;
        number = (step + 30 * thread) % 120;
        add_packet(thread, 0, triple_packet(number, 0, 1'b1));
        add_packet(thread, 0, triple_packet(number, step % 3, 1'b0));
      end
      for (int step = 0; step < 24; step++) begin
        add_packet(thread, 0, write_packet((step + 6 * thread) % 24, 0, 1'b1));
        add_packet(thread, 0, write_packet((step + 6 * thread) % 24, step % 4, 1'b0));
      end
    end
    start_programs();
    wait_drained();
    if (!pkt_err_expected) begin
      fail("no illegal packet was taken");
    end
    expect_status();
    clear_errors();
  endtask

  task automatic run_xcheck();
    reset_all();
    expect_status();
    init_registers();
    hold = 1'b1;
    program_random(30, 1);
    start_programs();
    wait_drained();
    core_reset(30.0);
    ring_reset(20.0);
    wait_running();
    ring_access_once();
    expect_status();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // Both resets fall from X just after time zero, so that asynchronous resets see an edge.
  initial begin
    #0.05;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    void'($urandom(seed));
    #0.06;
    running_limit_cycles = int'(10.0 * ring_period_ns / period_ns) + 4;
    model_flush();
    forget_registers();
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int reg_index = 0; reg_index < REGS; reg_index++) begin
        last_result_cycle[thread][reg_index] = -1000;
        east_cycle[thread][reg_index] = -1000;
      end
      thread_ops[thread] = 0;
    end
    for (int index = 0; index < test_names.size(); index++) begin
      test_name = test_names[index];

      // A later test resets both domains at once, so it starts between ring
      // clock edges, as the first one does.
      if (index > 0) begin
        @(negedge ring_clk);
        @(negedge clk);
      end
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "contention": run_contention();
        "random": run_random();
        "resets": run_resets();
        "reset_write": run_reset_write();
        "handshake": run_handshake();
        "ring": run_ring();
        "errors": run_errors();
        "bist": run_bist();
        "bist_fail": run_bist_fail();
        "bist_start": run_bist_start();
        "legality": run_legality();
        "xcheck": run_xcheck();
        default: fail({"unknown test ", test_name});
      endcase
    end
    finish_run();
  end

  // watchdog
  initial begin
    #(400us);
    $display("ERROR %s: watchdog at %0t", test_name, $realtime);
    errors++;
    finish_run();
  end

endmodule
