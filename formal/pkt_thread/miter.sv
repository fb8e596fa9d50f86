// Original and mutated isu_control on the same inputs, every output compared
module pkt_thread_miter (
  input clk,
  input ring_clk,
  input rst_n,
  input ring_rst_n,
  input test_mode,
  input mbist_mode,
  input mbist_start,
  input ring_in_valid,
  input ring_in_first,
  input [7:0] ring_in_data,
  input ring_out_ready,
  input tag_error,
  input pkt_error,
  input [3:0] packet_error,
  input [63:0] mbist_fail
);

`define CONTROL(kind, prefix) \
  kind prefix (.clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), \
    .test_mode(test_mode), .mbist_mode(mbist_mode), .mbist_start(mbist_start), \
    .mbist_done(prefix``_mbist_done), .mbist_pass(prefix``_mbist_pass), \
    .ring_in_valid(ring_in_valid), .ring_in_first(ring_in_first), .ring_in_data(ring_in_data), \
    .ring_in_ready(prefix``_ring_in_ready), .ring_out_valid(prefix``_ring_out_valid), \
    .ring_out_first(prefix``_ring_out_first), .ring_out_data(prefix``_ring_out_data), \
    .ring_out_ready(ring_out_ready), .core_rst_n(prefix``_core_rst_n), \
    .core_running(prefix``_core_running), .thread_en(prefix``_thread_en), .tag_error(tag_error), \
    .pkt_error(pkt_error), .packet_error(packet_error), .mbist_active(prefix``_mbist_active), \
    .mbist_clear(prefix``_mbist_clear), .mbist_write(prefix``_mbist_write), \
    .mbist_read(prefix``_mbist_read), .mbist_addr(prefix``_mbist_addr), \
    .mbist_data(prefix``_mbist_data), .mbist_fail(mbist_fail));

`define OUTPUTS(prefix) \
  wire prefix``_mbist_done, prefix``_mbist_pass, prefix``_ring_in_ready, prefix``_ring_out_valid; \
  wire prefix``_ring_out_first, prefix``_core_rst_n, prefix``_core_running, prefix``_mbist_active; \
  wire prefix``_mbist_clear, prefix``_mbist_write, prefix``_mbist_read; \
  wire [7:0] prefix``_ring_out_data; \
  wire [3:0] prefix``_thread_en; \
  wire [5:0] prefix``_mbist_addr; \
  wire [1:0] prefix``_mbist_data;

  `OUTPUTS(gold)
  `OUTPUTS(mutant)
  `CONTROL(gold_control, gold)
  `CONTROL(mutant_control, mutant)

  // inputs
  // Both resets are asserted in the first step, and rst_n stays low for the
  // first five edges of clk, as the interface's 30 ns minimum with clk running
  // allows. The registers without a reset power up at any value in each copy,
  // and the BIST start's synchroniser and history, which have none, agree in
  // both copies once four edges have shifted mbist_start through them.
  // pkt_error is held to the OR of packet_error, as in isu, because the
  // mutants of the encoder's default value and of the mask show on the ring
  // without it.
  reg [2:0] reset_edges = 3'd0;

  always @(posedge clk) begin
    if (reset_edges != 3'd7) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end
    if (reset_edges < 3'd5) begin
      assume (!rst_n);
    end
    assume (pkt_error == |packet_error);
  end

  // outputs
  always @* begin
    mbist_done_equal: assert (gold_mbist_done == mutant_mbist_done);
    mbist_pass_equal: assert (gold_mbist_pass == mutant_mbist_pass);
    ring_in_ready_equal: assert (gold_ring_in_ready == mutant_ring_in_ready);
    ring_out_valid_equal: assert (gold_ring_out_valid == mutant_ring_out_valid);
    ring_out_first_equal: assert (gold_ring_out_first == mutant_ring_out_first);
    ring_out_data_equal: assert (gold_ring_out_data == mutant_ring_out_data);
    core_rst_n_equal: assert (gold_core_rst_n == mutant_core_rst_n);
    core_running_equal: assert (gold_core_running == mutant_core_running);
    thread_en_equal: assert (gold_thread_en == mutant_thread_en);
    mbist_active_equal: assert (gold_mbist_active == mutant_mbist_active);
    mbist_clear_equal: assert (gold_mbist_clear == mutant_mbist_clear);
    mbist_write_equal: assert (gold_mbist_write == mutant_mbist_write);
    mbist_read_equal: assert (gold_mbist_read == mutant_mbist_read);
    mbist_addr_equal: assert (gold_mbist_addr == mutant_mbist_addr);
    mbist_data_equal: assert (gold_mbist_data == mutant_mbist_data);
  end

endmodule
