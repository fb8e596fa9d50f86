// Scoreboard of the four threads. A pending bit per register is set when a
// packet that writes it issues and cleared five cycles later, when its result
// comes into reach of forwarding. A delay line keeps the write tags of the
// last bundles, so that a clear is skipped while a younger write of the same
// register is still in flight, and hands the merger the bundles whose results
// are in the forwarding window.
module isu_scoreboard
  import isu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // issue
  input  logic [THREADS-1:0] grant,
  input  logic [THREADS-1:0][SLOTS-1:0] head_op_write,
  input  logic [THREADS-1:0][SLOTS-1:0][REG_BITS-1:0] head_dest,
  input  logic [SLOTS-1:0] bundle_write,
  input  logic [SLOTS-1:0][TAG_BITS-1:0] bundle_tag,

  // to the merger
  output logic [THREADS-1:0][REGS-1:0] pending,
  output logic [FWD_DEPTH-1:0][SLOTS-1:0][THREADS-1:0] window_thread,
  output logic [FWD_DEPTH-1:0][SLOTS-1:0][REG_BITS-1:0] window_register
);

  // Entry i of the line holds the bundle that issued i+1 cycles ago, and entry
  // 0 is the bundle register. A register stays pending for the bundles of
  // entries 0 to 4, and the next FWD_DEPTH bundles form the forwarding window.
  localparam int PENDING_CYCLES = 5;
  localparam int CLEAR_ENTRY = PENDING_CYCLES - 1;

  logic [CLEAR_ENTRY:0][SLOTS-1:0] line_write;
  logic [CLEAR_ENTRY:0][SLOTS-1:0][TAG_BITS-1:0] line_tag;

  assign line_write[0] = bundle_write;
  assign line_tag[0] = bundle_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write[CLEAR_ENTRY:1] <= '0;
    end else begin
      line_write[CLEAR_ENTRY:1] <= line_write[CLEAR_ENTRY-1:0];
    end
  end

  always_ff @(posedge clk) begin
    line_tag[CLEAR_ENTRY:1] <= line_tag[CLEAR_ENTRY-1:0];
  end

  // Forwarding window
  // The window keeps the writing thread one-hot, so that each thread's
  // compares in the merger start from a flop with a small load.
  logic [SLOTS-1:0][THREADS-1:0] entering_thread;

  always_comb begin
    entering_thread = '0;
    for (int s = 0; s < SLOTS; s++) begin
      entering_thread[s][line_tag[CLEAR_ENTRY][s][REG_BITS +: THREAD_BITS]] = line_write[CLEAR_ENTRY][s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_thread <= '0;
    end else begin
      window_thread[0] <= entering_thread;
      for (int d = 1; d < FWD_DEPTH; d++) begin
        window_thread[d] <= window_thread[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      window_register[0][s] <= line_tag[CLEAR_ENTRY][s][REG_BITS-1:0];
    end
    for (int d = 1; d < FWD_DEPTH; d++) begin
      window_register[d] <= window_register[d-1];
    end
  end

  // Younger writes
  // An entry is superseded when a younger entry writes the same register. The
  // flag is kept for entries 2 to 4, and each cycle the bundle register is
  // compared with entries 1 to 4.
  logic [CLEAR_ENTRY:1][SLOTS-1:0] newest_match;
  logic [CLEAR_ENTRY:1][SLOTS-1:0] superseded;
  logic [CLEAR_ENTRY:2][SLOTS-1:0] younger_write;

  always_comb begin
    for (int i = 1; i <= CLEAR_ENTRY; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        newest_match[i][s] = 1'b0;
        for (int n = 0; n < SLOTS; n++) begin
          if (bundle_write[n] && bundle_tag[n] == line_tag[i][s]) newest_match[i][s] = 1'b1;
        end
      end
    end
  end

  assign superseded[1] = newest_match[1];
  assign superseded[CLEAR_ENTRY:2] = newest_match[CLEAR_ENTRY:2] | younger_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      younger_write <= '0;
    end else begin
      younger_write <= superseded[CLEAR_ENTRY-1:1];
    end
  end

  // Pending bits
  // The writes of every head are decoded ahead of its grant, so that the grant
  // meets the pending bits in the last gate.
  logic [THREADS-1:0][REGS-1:0] head_writes;
  logic [THREADS-1:0][REGS-1:0] pending_clear;
  logic [THREADS-1:0][REGS-1:0] pending_kept;

  always_comb begin
    head_writes = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (head_op_write[t][s]) head_writes[t][head_dest[t][s]] = 1'b1;
      end
    end
  end

  always_comb begin
    pending_clear = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (line_write[CLEAR_ENTRY][s] && !superseded[CLEAR_ENTRY][s]) begin
        pending_clear[line_tag[CLEAR_ENTRY][s][REG_BITS +: THREAD_BITS]][line_tag[CLEAR_ENTRY][s][REG_BITS-1:0]] = 1'b1;
      end
    end
  end

  assign pending_kept = pending & ~pending_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        pending[t] <= pending_kept[t] | ({REGS{grant[t]}} & head_writes[t]);
      end
    end
  end

endmodule
