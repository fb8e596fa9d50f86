// Memory BIST controller. A rising edge of mbist_start in BIST mode runs
// March C- over all 64 macros at once, first on a solid background and then
// on a checkerboard, broadcasting one operation per cycle to the lanes'
// collars. The collars compare every read and keep sticky fail bits, and once
// the last compare has landed we raise mbist_done with mbist_pass.
module isu_mbist_ctrl
  import isu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_active,
  input  logic mbist_start,
  input  logic [LANES*MACROS-1:0] mbist_fail,

  // broadcast to the lanes
  output logic mbist_clear,
  output logic mbist_write,
  output logic mbist_read,
  output logic [WORD_ADDR_BITS-1:0] mbist_addr,
  output logic [1:0] mbist_data,

  output logic mbist_done,
  output logic mbist_pass
);

  // The fail bit of a read broadcast in cycle k is set at edge k+3.
  localparam logic [1:0] COLLAR_LATENCY = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // start edge
  // The synchroniser and the edge's history have no reset, so they follow the
  // pin through a core reset: a rise while rst_n is low, or a level that is
  // already high when it rises, has passed by the time the controller leaves
  // reset and starts no run. The edge is taken one stage after the
  // synchroniser, so that a rise in the cycle in which rst_n rises reaches the
  // controller after mbist_active has loaded BIST mode.
  logic start_sync;
  logic start_late;
  logic start_before;
  logic start;

  isu_sync #(
    .RESET(1'b0)
  ) u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(mbist_start),
    .q(start_sync)
  );

  always_ff @(posedge clk) begin
    start_late <= start_sync;
    start_before <= start_late;
  end

  assign start = start_late && !start_before;

  // March C- elements
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 down (r0). A read expects the complement of the
  // element's lowest bit and a write stores that bit, and in element 0 and 5
  // this gives w0 and r0.
  logic running;
  logic background;
  logic [2:0] element;
  logic [1:0] settle;
  logic value;
  logic ascending;
  logic last_word;
  logic word_done;
  logic [2:0] next_element;

  assign ascending = element < 3'd3;
  assign last_word = ascending ? &mbist_addr : ~|mbist_addr;
  assign word_done = mbist_write || element == LAST_ELEMENT;
  assign next_element = element + 3'd1;
  assign mbist_data = {background, value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      settle <= 2'd0;
      value <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_addr <= '0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end else if (!mbist_active) begin
      running <= 1'b0;
      settle <= 2'd0;
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end else if (running) begin
      mbist_clear <= 1'b0;
      if (!word_done) begin
        // second half of a read-write pair
        mbist_read <= 1'b0;
        mbist_write <= 1'b1;
        value <= element[0];
      end else if (!last_word) begin
        mbist_addr <= ascending ? mbist_addr + 1'b1 : mbist_addr - 1'b1;
        mbist_write <= element == 3'd0;
        mbist_read <= element != 3'd0;
        value <= element != 3'd0 && !element[0];
      end else if (element != LAST_ELEMENT) begin
        // The address wraps into the next element's first word, except at
        // the turn from up to down, where it stays on the top word.
        element <= next_element;
        if (element != 3'd2) begin
          mbist_addr <= ascending ? mbist_addr + 1'b1 : mbist_addr - 1'b1;
        end
        mbist_write <= 1'b0;
        mbist_read <= 1'b1;
        value <= !next_element[0];
      end else if (!background) begin
        background <= 1'b1;
        element <= 3'd0;
        mbist_write <= 1'b1;
        mbist_read <= 1'b0;
        value <= 1'b0;
      end else begin
        running <= 1'b0;
        settle <= COLLAR_LATENCY;
        mbist_write <= 1'b0;
        mbist_read <= 1'b0;
      end
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
      if (settle == 2'd1) begin
        mbist_done <= 1'b1;
        mbist_pass <= ~|mbist_fail;
      end
    end else if (start) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= 3'd0;
      value <= 1'b0;
      mbist_clear <= 1'b1;
      mbist_write <= 1'b1;
      mbist_read <= 1'b0;
      mbist_addr <= '0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end
  end

endmodule
