// Issue unit top level with the eight lane partitions
module isu
  import isu_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  // test
  input  logic test_mode,
  input  logic scan_en,
  // The top's own chains are stitched in layout, so their inputs have no load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [isu_pkg::SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  // Control, ring and memory BIST
  logic core_rst_n;
  logic core_running;
  logic [THREADS-1:0] thread_en;
  logic tag_error;
  logic pkt_error;
  logic mbist_active;
  logic mbist_clear;
  logic mbist_write;
  logic mbist_read;
  logic [WORD_ADDR_BITS-1:0] mbist_addr;
  logic [1:0] mbist_data;
  logic [LANES-1:0][MACROS-1:0] mbist_fail;

  isu_control u_control (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .core_rst_n(core_rst_n),
    .core_running(core_running),
    .thread_en(thread_en),
    .tag_error(tag_error),
    .pkt_error(pkt_error),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail)
  );

  // Packet queues
  logic [THREADS-1:0] pkt_valid;
  logic [THREADS-1:0][PKT_BITS-1:0] pkt_data;
  logic [THREADS-1:0] pkt_ready;
  logic [THREADS-1:0] packet_error;
  logic [THREADS-1:0] grant;
  logic [THREADS-1:0] head_valid;
  logic [THREADS-1:0][SLOTS-1:0] head_op_valid;
  logic [THREADS-1:0][SLOTS-1:0] head_op_write;
  logic [THREADS-1:0][SLOTS-1:0][REG_BITS-1:0] head_dest;
  logic [THREADS-1:0][SLOTS-1:0][FUNC_BITS-1:0] head_func;
  logic [THREADS-1:0][OPERANDS-1:0] head_source_used;
  logic [THREADS-1:0][OPERANDS-1:0][REG_BITS-1:0] head_source;
  logic [THREADS-1:0][OPERANDS-1:0] head_second;
  logic [THREADS-1:0][BANKS-1:0] head_write_bank;

  assign pkt_valid = {pkt3_valid, pkt2_valid, pkt1_valid, pkt0_valid};
  assign pkt_data = {pkt3_data, pkt2_data, pkt1_data, pkt0_data};
  assign pkt0_ready = pkt_ready[0];
  assign pkt1_ready = pkt_ready[1];
  assign pkt2_ready = pkt_ready[2];
  assign pkt3_ready = pkt_ready[3];

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    isu_queue u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .running(core_running),
      .enable(thread_en[t]),
      .pkt_valid(pkt_valid[t]),
      .pkt_data(pkt_data[t]),
      .pkt_ready(pkt_ready[t]),
      .packet_error(packet_error[t]),
      .issue(grant[t]),
      .head_valid(head_valid[t]),
      .head_op_valid(head_op_valid[t]),
      .head_op_write(head_op_write[t]),
      .head_dest(head_dest[t]),
      .head_func(head_func[t]),
      .head_source_used(head_source_used[t]),
      .head_source(head_source[t]),
      .head_second(head_second[t]),
      .head_write_bank(head_write_bank[t])
    );
  end

  assign pkt_error = packet_error != '0;

  // Scoreboard and merger
  logic [THREADS-1:0][REGS-1:0] pending;
  logic [FWD_DEPTH-1:0][SLOTS-1:0][THREADS-1:0] window_thread;
  logic [FWD_DEPTH-1:0][SLOTS-1:0][REG_BITS-1:0] window_register;
  logic [SLOTS-1:0][THREADS-1:0] bundle_thread;
  logic [SLOTS-1:0] bundle_valid;
  logic [SLOTS-1:0] bundle_write;
  logic [SLOTS-1:0][REG_BITS-1:0] bundle_dest;
  logic [SLOTS-1:0][FUNC_BITS-1:0] bundle_func;
  logic [SLOTS-1:0][TAG_BITS-1:0] bundle_tag;
  logic [OPERANDS-1:0] bundle_read;
  logic [OPERANDS-1:0] bundle_second;
  logic [OPERANDS-1:0][REG_BITS-1:0] bundle_source;
  logic [OPERANDS-1:0][SEL_BITS-1:0] bundle_forward;

  isu_merger u_merger (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_op_valid(head_op_valid),
    .head_op_write(head_op_write),
    .head_dest(head_dest),
    .head_func(head_func),
    .head_source_used(head_source_used),
    .head_source(head_source),
    .head_second(head_second),
    .head_write_bank(head_write_bank),
    .pending(pending),
    .window_thread(window_thread),
    .window_register(window_register),
    .grant(grant),
    .bundle_thread(bundle_thread),
    .bundle_write(bundle_write),
    .bundle_dest(bundle_dest),
    .bundle_func(bundle_func),
    .bundle_read(bundle_read),
    .bundle_second(bundle_second),
    .bundle_source(bundle_source),
    .bundle_forward(bundle_forward)
  );

  // slot valid and tag of the bundle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bundle_valid[s] = bundle_thread[s] != '0;
      bundle_tag[s] = {THREAD_BITS'(0), bundle_dest[s]};
      for (int t = 0; t < THREADS; t++) begin
        if (bundle_thread[s][t]) bundle_tag[s] = bundle_tag[s] | {THREAD_BITS'(t), REG_BITS'(0)};
      end
    end
  end

  isu_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant(grant),
    .head_op_write(head_op_write),
    .head_dest(head_dest),
    .bundle_write(bundle_write),
    .bundle_tag(bundle_tag),
    .pending(pending),
    .window_thread(window_thread),
    .window_register(window_register)
  );

  // Operand routing to the lanes
  logic [MACROS-1:0] ctl_rd_en;
  logic [MACROS*WORD_ADDR_BITS-1:0] ctl_rd_addr;
  logic [OPERANDS*SEL_BITS-1:0] ctl_sel;

  isu_dispatch u_dispatch (
    .bundle_thread(bundle_thread),
    .bundle_read(bundle_read),
    .bundle_second(bundle_second),
    .bundle_source(bundle_source),
    .bundle_forward(bundle_forward),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel)
  );

  // Slot control and write-back check
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0][FUNC_BITS-1:0] slot_func;
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag;

  isu_slot_pipe u_slot_pipe (
    .clk(clk),
    .rst_n(core_rst_n),
    .bundle_valid(bundle_valid),
    .bundle_write(bundle_write),
    .bundle_func(bundle_func),
    .bundle_tag(bundle_tag),
    .slot_valid(slot_valid),
    .slot_write(slot_write),
    .slot_func(slot_func),
    .slot_tag(slot_tag)
  );

  assign slot_mac0_valid = slot_valid[SLOT_MAC0];
  assign slot_mac0_write = slot_write[SLOT_MAC0];
  assign slot_mac0_func = slot_func[SLOT_MAC0];
  assign slot_mac0_tag = slot_tag[SLOT_MAC0];
  assign slot_mac1_valid = slot_valid[SLOT_MAC1];
  assign slot_mac1_write = slot_write[SLOT_MAC1];
  assign slot_mac1_func = slot_func[SLOT_MAC1];
  assign slot_mac1_tag = slot_tag[SLOT_MAC1];
  assign slot_alu_valid = slot_valid[SLOT_ALU];
  assign slot_alu_write = slot_write[SLOT_ALU];
  assign slot_alu_func = slot_func[SLOT_ALU];
  assign slot_alu_tag = slot_tag[SLOT_ALU];
  assign slot_perm_valid = slot_valid[SLOT_PERM];
  assign slot_perm_write = slot_write[SLOT_PERM];
  assign slot_perm_func = slot_func[SLOT_PERM];
  assign slot_perm_tag = slot_tag[SLOT_PERM];

  logic [SLOTS-1:0] wb_valid;
  logic [SLOTS-1:0][TAG_BITS-1:0] wb_tag;

  assign wb_valid = {wb_perm_valid, wb_alu_valid, wb_mac1_valid, wb_mac0_valid};
  assign wb_tag = {wb_perm_tag, wb_alu_tag, wb_mac1_tag, wb_mac0_tag};

  isu_tag_check u_tag_check (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_active(mbist_active),
    .slot_valid(slot_valid),
    .slot_write(slot_write),
    .slot_tag(slot_tag),
    .wb_valid(wb_valid),
    .wb_tag(wb_tag),
    .tag_error(tag_error)
  );

  // Lanes, south to north
  isu_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[0]),
    .opnd_mac0_a(opnd_mac0_a[0*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[0*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[0*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[0*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[0*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[0*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[0*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[0*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[0*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[0*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[0*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[0*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[0*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[0*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[1]),
    .opnd_mac0_a(opnd_mac0_a[1*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[1*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[1*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[1*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[1*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[1*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[1*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[1*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[1*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[1*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[1*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[1*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[1*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[1*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[2]),
    .opnd_mac0_a(opnd_mac0_a[2*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[2*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[2*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[2*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[2*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[2*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[2*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[2*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[2*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[2*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[2*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[2*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[2*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[2*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[3]),
    .opnd_mac0_a(opnd_mac0_a[3*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[3*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[3*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[3*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[3*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[3*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[3*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[3*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[3*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[3*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[3*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[3*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[3*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[3*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[4]),
    .opnd_mac0_a(opnd_mac0_a[4*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[4*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[4*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[4*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[4*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[4*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[4*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[4*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[4*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[4*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[4*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[4*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[4*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[4*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[5]),
    .opnd_mac0_a(opnd_mac0_a[5*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[5*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[5*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[5*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[5*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[5*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[5*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[5*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[5*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[5*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[5*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[5*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[5*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[5*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[6]),
    .opnd_mac0_a(opnd_mac0_a[6*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[6*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[6*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[6*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[6*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[6*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[6*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[6*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[6*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[6*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[6*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[6*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[6*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[6*LANE_BITS +: LANE_BITS])
  );

  isu_lane u_lane7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .ctl_rd_en(ctl_rd_en),
    .ctl_rd_addr(ctl_rd_addr),
    .ctl_sel(ctl_sel),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_fail(mbist_fail[7]),
    .opnd_mac0_a(opnd_mac0_a[7*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_b(opnd_mac0_b[7*LANE_BITS +: LANE_BITS]),
    .opnd_mac0_c(opnd_mac0_c[7*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_a(opnd_mac1_a[7*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_b(opnd_mac1_b[7*LANE_BITS +: LANE_BITS]),
    .opnd_mac1_c(opnd_mac1_c[7*LANE_BITS +: LANE_BITS]),
    .opnd_alu_a(opnd_alu_a[7*LANE_BITS +: LANE_BITS]),
    .opnd_alu_b(opnd_alu_b[7*LANE_BITS +: LANE_BITS]),
    .opnd_perm_a(opnd_perm_a[7*LANE_BITS +: LANE_BITS]),
    .opnd_perm_b(opnd_perm_b[7*LANE_BITS +: LANE_BITS]),
    .wb_mac0_valid(wb_mac0_valid),
    .wb_mac0_tag(wb_mac0_tag),
    .wb_mac0_data(wb_mac0_data[7*LANE_BITS +: LANE_BITS]),
    .wb_mac1_valid(wb_mac1_valid),
    .wb_mac1_tag(wb_mac1_tag),
    .wb_mac1_data(wb_mac1_data[7*LANE_BITS +: LANE_BITS]),
    .wb_alu_valid(wb_alu_valid),
    .wb_alu_tag(wb_alu_tag),
    .wb_alu_data(wb_alu_data[7*LANE_BITS +: LANE_BITS]),
    .wb_perm_valid(wb_perm_valid),
    .wb_perm_tag(wb_perm_tag),
    .wb_perm_data(wb_perm_data[7*LANE_BITS +: LANE_BITS])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // mbist_mode is static and changes only in reset.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!core_rst_n) mbist_mode == $past(mbist_mode));
  // verilator lint_on SYNCASYNCNET

endmodule
