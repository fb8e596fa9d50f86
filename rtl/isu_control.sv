// Control of the issue unit: resets, the register ring, the crossings between
// ring_clk and clk, the sticky errors and the memory BIST controller. The
// ring keeps the configuration and sends it to the core through one
// handshake, and the core sends its status back through another, over and
// over. After its reset the core stays stopped until a fresh copy of CTRL has
// arrived.
module isu_control
  import isu_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_pass,

  // ring ports, straight to the top's ports
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic ring_in_ready,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic [7:0] ring_out_data,
  input  logic ring_out_ready,

  // core side
  output logic core_rst_n,
  output logic core_running,
  output logic [3:0] thread_en,
  input  logic tag_error,
  input  logic pkt_error,
  input  logic [THREADS-1:0] packet_error,

  // memory BIST broadcast to the lanes, and their fail bits
  output logic mbist_active,
  output logic mbist_clear,
  output logic mbist_write,
  output logic mbist_read,
  output logic [5:0] mbist_addr,
  output logic [1:0] mbist_data,
  input  logic [63:0] mbist_fail
);

  localparam int STATUS_BITS = 8 + LANES * MACROS;

  // resets
  logic ring_reset_n;
  logic core_out_of_reset;

  isu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  isu_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_reset_n)
  );

  // The ring's view of the core reset, asserted at once with rst_n
  isu_reset_sync u_core_reset_seen (
    .clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_out_of_reset)
  );

  // register ring
  logic config_valid;
  logic config_ready;
  logic [4:0] config_data;
  logic status_valid;
  logic [STATUS_BITS-1:0] status_data;

  isu_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .config_valid(config_valid),
    .config_data(config_data),
    .config_ready(config_ready),
    .core_out_of_reset(core_out_of_reset),
    .status_valid(status_valid),
    .status_data(status_data)
  );

  // configuration, ring to core
  logic core_config_valid;
  logic [4:0] core_config_data;

  isu_cdc_handshake #(
    .WIDTH(5)
  ) u_config (
    .send_clk(ring_clk),
    .send_rst_n(ring_reset_n),
    .send_valid(config_valid),
    .send_data(config_data),
    .send_ready(config_ready),
    .receive_clk(clk),
    .receive_rst_n(core_rst_n),
    .receive_valid(core_config_valid),
    .receive_data(core_config_data)
  );

  logic configured;
  logic error_clear;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
      thread_en <= 4'h0;
    end else if (core_config_valid) begin
      configured <= 1'b1;
      thread_en <= core_config_data[3:0];
    end
  end

  assign error_clear = core_config_valid && core_config_data[4];

  // sticky errors
  logic tag_err;
  logic pkt_err;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_err <= 1'b0;
      pkt_err <= 1'b0;
    end else begin
      tag_err <= tag_error || (tag_err && !error_clear);
      pkt_err <= pkt_error || (pkt_err && !error_clear);
    end
  end

  // thread of the dropped packet
  // PKT_THREAD has no reset, so that spare flops can hold it: it is loaded
  // whenever PKT_ERR is clear or being cleared, and it is read only through
  // PKT_ERR, whose reset covers it.
  logic [1:0] pkt_thread;
  logic [1:0] first_dropped;

  always_comb begin
    if (packet_error[0]) begin
      first_dropped = 2'd0;
    end else if (packet_error[1]) begin
      first_dropped = 2'd1;
    end else if (packet_error[2]) begin
      first_dropped = 2'd2;
    end else if (packet_error[3]) begin
      first_dropped = 2'd3;
    end else begin
      first_dropped = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!pkt_err || error_clear) begin
      pkt_thread <= first_dropped;
    end
  end

  // mode
  // mbist_mode changes only while rst_n is low, so one register is enough.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_active <= 1'b0;
    end else begin
      mbist_active <= mbist_mode;
    end
  end

  assign core_running = configured && !mbist_active;

  // status, core to ring
  // The core offers its status in every idle cycle of the handshake, which
  // keeps the ring's mirror within a few ring cycles of the core.
  isu_cdc_handshake #(
    .WIDTH(STATUS_BITS)
  ) u_status (
    .send_clk(clk),
    .send_rst_n(core_rst_n),
    .send_valid(1'b1),
    .send_data({pkt_thread & {2{pkt_err}}, mbist_fail, mbist_pass, mbist_done, mbist_active, pkt_err, tag_err,
                configured}),
    // verilator lint_off PINCONNECTEMPTY
    .send_ready(),
    // verilator lint_on PINCONNECTEMPTY
    .receive_clk(ring_clk),
    .receive_rst_n(ring_reset_n),
    .receive_valid(status_valid),
    .receive_data(status_data)
  );

  // memory BIST
  isu_mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_active(mbist_active),
    .mbist_start(mbist_start),
    .mbist_fail(mbist_fail),
    .mbist_clear(mbist_clear),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_addr(mbist_addr),
    .mbist_data(mbist_data),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass)
  );

endmodule
