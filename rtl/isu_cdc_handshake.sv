// Four-phase handshake that carries one word between two asynchronous clocks.
// The sender loads the holding register and raises the request only while its
// own request and the returned acknowledge are both low. The receiver
// synchronises the request, sends it straight back as the acknowledge, and
// takes the holding register in the cycle after the synchronised request rises.
module isu_cdc_handshake #(
  parameter int WIDTH = 1
) (
  // sending side
  input  logic send_clk,
  input  logic send_rst_n,
  input  logic send_valid,
  input  logic [WIDTH-1:0] send_data,
  output logic send_ready,

  // receiving side
  input  logic receive_clk,
  input  logic receive_rst_n,
  output logic receive_valid,
  output logic [WIDTH-1:0] receive_data
);

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_before;
  logic [WIDTH-1:0] holding;

  // sending side
  assign send_ready = !request && !acknowledge_seen;

  always_ff @(posedge send_clk) begin
    if (send_valid && send_ready) begin
      holding <= send_data;
    end
  end

  always_ff @(posedge send_clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      request <= 1'b0;
    end else if (send_valid && send_ready) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // After a reset of the sender we take the receiver as busy until a low
  // acknowledge has come through, so that a transfer the reset cut short can
  // finish before the holding register changes.
  isu_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(send_clk),
    .rst_n(send_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // receiving side
  // A receiver in reset acknowledges at once, so the sender cannot load while
  // it is down. A request that is already high when the receiver leaves reset
  // was loaded before the reset and is acknowledged without being taken.
  isu_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(receive_clk),
    .rst_n(receive_rst_n),
    .d(request),
    .q(acknowledge)
  );

  always_ff @(posedge receive_clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      request_before <= 1'b1;
    end else begin
      request_before <= acknowledge;
    end
  end

  assign receive_valid = acknowledge && !request_before;
  assign receive_data = holding;

endmodule
