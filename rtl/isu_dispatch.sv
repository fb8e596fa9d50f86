// Operand routing for the bundle register. Every source that is not forwarded
// gets a bank read port: per bank, the reads are ranked by thread and then by
// the packet's own first and second register of the bank, and the first read
// takes port 0 (the south macro) and the other port 1. The read enables,
// addresses and operand selects go to all eight lanes in the same cycle.
module isu_dispatch
  import isu_pkg::*;
(
  // bundle register
  input  logic [SLOTS-1:0][THREADS-1:0] bundle_thread,
  input  logic [OPERANDS-1:0] bundle_read,
  input  logic [OPERANDS-1:0] bundle_second,
  input  logic [OPERANDS-1:0][REG_BITS-1:0] bundle_source,
  input  logic [OPERANDS-1:0][SEL_BITS-1:0] bundle_forward,

  // to the lanes
  output logic [MACROS-1:0] ctl_rd_en,
  output logic [MACROS-1:0][WORD_ADDR_BITS-1:0] ctl_rd_addr,
  output logic [OPERANDS-1:0][SEL_BITS-1:0] ctl_sel
);

  function automatic int operand_slot(int operand);
    if (operand < 6) return operand / 3;
    return 2 + (operand - 6) / 2;
  endfunction

  // operand thread and bank, one-hot
  logic [OPERANDS-1:0][THREADS-1:0] thread;
  logic [OPERANDS-1:0][BANKS-1:0] bank;
  logic [OPERANDS-1:0][WORD_ADDR_BITS-1:0] word;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      thread[o] = bundle_thread[operand_slot(o)];
      bank[o] = '0;
      bank[o][bundle_source[o][1:0]] = 1'b1;
      word[o] = {THREAD_BITS'(0), bundle_source[o][REG_BITS-1:2]};
      for (int t = 0; t < THREADS; t++) begin
        if (thread[o][t]) word[o] = word[o] | {THREAD_BITS'(t), (REG_BITS - 2)'(0)};
      end
    end
  end

  // reads per thread and bank
  logic [THREADS-1:0][BANKS-1:0] read_first;
  logic [THREADS-1:0][BANKS-1:0] read_any;
  logic [THREADS-1:0][BANKS-1:0] read_before;

  always_comb begin
    read_first = '0;
    read_any = '0;
    for (int o = 0; o < OPERANDS; o++) begin
      for (int t = 0; t < THREADS; t++) begin
        if (bundle_read[o] && thread[o][t]) begin
          read_any[t] = read_any[t] | bank[o];
          if (!bundle_second[o]) read_first[t] = read_first[t] | bank[o];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      read_before[t] = '0;
      for (int u = 0; u < t; u++) begin
        read_before[t] = read_before[t] | read_any[u];
      end
    end
  end

  // port and macro of each read
  logic [OPERANDS-1:0] port;
  logic [OPERANDS-1:0][MACROS-1:0] macro;

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      port[o] = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        if (thread[o][t]) begin
          port[o] = port[o] | ((read_before[t] | ({BANKS{bundle_second[o]}} & read_first[t])) & bank[o]) != '0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        macro[o][PORTS_PER_BANK*b] = bundle_read[o] && bank[o][b] && !port[o];
        macro[o][PORTS_PER_BANK*b + 1] = bundle_read[o] && bank[o][b] && port[o];
      end
    end
  end

  // Lane controls
  // Every read of one register carries the same word, so ORing them is safe.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      ctl_rd_en[m] = 1'b0;
      ctl_rd_addr[m] = '0;
      for (int o = 0; o < OPERANDS; o++) begin
        ctl_rd_en[m] = ctl_rd_en[m] | macro[o][m];
        ctl_rd_addr[m] = ctl_rd_addr[m] | ({WORD_ADDR_BITS{macro[o][m]}} & word[o]);
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OPERANDS; o++) begin
      ctl_sel[o] = bundle_forward[o];
      for (int m = 0; m < MACROS; m++) begin
        if (macro[o][m]) ctl_sel[o] = ctl_sel[o] | SEL_BITS'(SEL_MACRO_BASE + m);
      end
    end
  end

endmodule
