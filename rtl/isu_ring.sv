// Register ring node on ring_clk. We take a whole three-byte message into a
// buffer, carry out or rewrite it in the cycle its last byte arrives, and
// shift it out from the same buffer while ring_in_ready is low. CTRL and
// SCRATCH live here, and STATUS and MBIST_FAIL are read from a mirror of the
// core's status, so a ring read never waits for the core.
module isu_ring
  import isu_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,

  // ring ports
  input  logic ring_in_valid,
  input  logic ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic ring_in_ready,
  output logic ring_out_valid,
  output logic ring_out_first,
  output logic [7:0] ring_out_data,
  input  logic ring_out_ready,

  // configuration to the core, {err_clear, thread_en}
  output logic config_valid,
  output logic [4:0] config_data,
  input  logic config_ready,

  // status from the core, {pkt_thread, mbist_fail, pass, done, mode, pkt_err, tag_err, configured}
  input  logic core_out_of_reset,
  input  logic status_valid,
  input  logic [8+LANES*MACROS-1:0] status_data
);

  // Bits 5:1 of the status word line up with those of STATUS, and its top two
  // bits are PKT_THREAD.
  localparam int STATUS_BITS = 8 + LANES * MACROS;
  localparam int STATUS_FAIL = 6;

  logic [7:0] message_head;
  logic [7:0] message_address;
  logic [7:0] message_data;
  logic [1:0] count;
  logic [3:0] thread_en;
  logic [7:0] scratch;
  logic config_pending;
  logic clear_pending;
  logic mirror_configured;
  logic [STATUS_BITS-1:1] mirror;

  // status mirror
  // The configured bit is held low while the ring sees the core reset. A
  // transfer that the core started before its reset is taken within three
  // ring cycles, and rst_n stays low at least that long, so a configured bit
  // taken later always comes with the sticky bits of after the reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mirror_configured <= 1'b0;
    end else if (!core_out_of_reset) begin
      mirror_configured <= 1'b0;
    end else if (status_valid) begin
      mirror_configured <= status_data[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_valid) begin
      mirror <= status_data[STATUS_BITS-1:1];
    end
  end

  logic core_reset;
  assign core_reset = !core_out_of_reset || !mirror_configured;

  // register read
  logic [7:0] status_value;
  logic [7:0] fail_value;
  logic [7:0] read_value;

  assign status_value = core_reset ? 8'h01 : {mirror[STATUS_BITS-1 -: 2], mirror[5:1], 1'b0};
  assign fail_value = core_reset ? 8'h00 : mirror[STATUS_FAIL + 8 * message_address[2:0] +: 8];

  always_comb begin
    if (message_address == ADDR_ID) begin
      read_value = RING_ID_VALUE;
    end else if (message_address == ADDR_CTRL) begin
      read_value = {4'b0000, thread_en};
    end else if (message_address == ADDR_SCRATCH) begin
      read_value = scratch;
    end else if (message_address == ADDR_STATUS) begin
      read_value = status_value;
    end else if ((message_address & 8'hF8) == ADDR_MBIST_FAIL) begin
      read_value = fail_value;
    end else begin
      read_value = 8'h00;
    end
  end

  // message decode
  logic [1:0] op;
  logic [5:0] hop;
  logic request;
  logic for_us;
  logic last_byte;
  logic write_here;
  logic [7:0] response_data;
  logic [7:0] forward_head;

  assign op = message_head[7:6];
  assign hop = message_head[5:0];
  assign request = !op[1];
  assign for_us = request && hop == 6'd0;
  assign last_byte = ring_in_ready && ring_in_valid && !ring_in_first && count == 2'd2;
  assign write_here = last_byte && for_us && op == 2'(RING_OP_WRITE);

  // The response carries the register's value after the access.
  always_comb begin
    if (op == 2'(RING_OP_WRITE) && message_address == ADDR_CTRL) begin
      response_data = {4'b0000, ring_in_data[3:0]};
    end else if (op == 2'(RING_OP_WRITE) && message_address == ADDR_SCRATCH) begin
      response_data = ring_in_data;
    end else begin
      response_data = read_value;
    end
  end

  always_comb begin
    if (for_us) begin
      forward_head = {1'b1, op[0], 6'd0};
    end else if (request) begin
      forward_head = {op, hop - 6'd1};
    end else begin
      forward_head = message_head;
    end
  end

  // receiver and sender
  // The head byte doubles as the output register, and the buffer shifts
  // toward it as bytes leave.
  assign ring_out_data = message_head;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      message_head <= 8'h00;
      count <= 2'd0;
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else if (ring_out_valid) begin
      if (ring_out_ready) begin
        message_head <= message_address;
        ring_out_first <= 1'b0;
        if (count == 2'd2) begin
          count <= 2'd0;
          ring_out_valid <= 1'b0;
          ring_in_ready <= 1'b1;
        end else begin
          count <= count + 2'd1;
        end
      end
    end else if (!ring_in_ready) begin
      ring_in_ready <= 1'b1;
    end else if (ring_in_valid) begin
      // Bytes without first outside a message are taken and dropped.
      if (ring_in_first) begin
        message_head <= ring_in_data;
        count <= 2'd1;
      end else if (count == 2'd1) begin
        count <= 2'd2;
      end else if (count == 2'd2) begin
        message_head <= forward_head;
        count <= 2'd0;
        ring_in_ready <= 1'b0;
        ring_out_valid <= 1'b1;
        ring_out_first <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      message_address <= message_data;
    end else if (ring_in_ready && ring_in_valid && !ring_in_first && count == 2'd1) begin
      message_address <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (last_byte) begin
      message_data <= for_us ? response_data : ring_in_data;
    end
  end

  // registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      thread_en <= 4'hF;
      scratch <= 8'h00;
    end else if (write_here && message_address == ADDR_CTRL) begin
      thread_en <= ring_in_data[3:0];
    end else if (write_here && message_address == ADDR_SCRATCH) begin
      scratch <= ring_in_data;
    end
  end

  // configuration transfer
  // A transfer is owed after a ring reset, after a write of CTRL or ERR_CLEAR,
  // and for as long as the core is in reset or unconfigured, which is how the
  // core asks for its reload.
  logic config_load;
  logic clear_write;

  assign config_valid = config_pending;
  assign config_data = {clear_pending, thread_en};
  assign config_load = config_valid && config_ready;
  assign clear_write = write_here && message_address == ADDR_ERR_CLEAR;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      config_pending <= (config_pending && !config_load) || core_reset || clear_write
                        || (write_here && message_address == ADDR_CTRL);
      clear_pending <= (clear_pending && !config_load) || clear_write;
    end
  end

endmodule
