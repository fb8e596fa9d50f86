// Simulation model of the ASAP7 fakeregfile_64x64 macro, with the ports of its LEF and Liberty

// Stuck-at fault of one bit of one macro, set by a testbench
package fakeregfile_fault;

  // pieces of the faulty macro's instance path, with * between them; empty for none
  string stuck_instance = "";
  int stuck_word = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

endpackage

// Write inputs that moved between clock edges, counted over every macro
package fakeregfile_check;

  int write_input_moves = 0;

endpackage

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0] raddr_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic ren_in,
  input  logic wclk,
  input  logic rclk
);

  logic [63:0] memory [64];

  // fault match on the instance path
  string path;

  // A netlist names the macro with an escaped identifier, so the backslash
  // and the closing space are dropped before matching.
  initial begin
    string raw;
    raw = $sformatf("%m");
    path = "";
    for (int index = 0; index < raw.len(); index++) begin
      if (raw[index] != "\\" && raw[index] != " ") begin
        path = {path, raw.substr(index, index)};
      end
    end
  end

  // The pattern's pieces between '*' must appear in the path in order, so that
  // "u_lane1.*g_macro[5]." also matches a netlist that prefixes its names.
  function automatic bit path_contains(input string pattern);
    int position;
    int piece_start;
    string piece;
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    position = 0;
    piece_start = 0;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == "*") begin
        piece = pattern.substr(piece_start, index - 1);
        if (piece.len() > 0) begin
          bit found;
          found = 1'b0;
          for (int start = position; start + piece.len() <= path.len(); start++) begin
            if (!found && path.substr(start, start + piece.len() - 1) == piece) begin
              found = 1'b1;
              position = start + piece.len();
            end
          end
          if (!found) begin
            return 1'b0;
          end
        end
        piece_start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] with_fault(input logic [63:0] word, input logic [5:0] address);
    logic [63:0] result;
    result = word;
    if (int'(address) == fakeregfile_fault::stuck_word && path_contains(fakeregfile_fault::stuck_instance)) begin
      for (int index = 0; index < 64; index++) begin
        if (index == fakeregfile_fault::stuck_bit) begin
          result[index] = fakeregfile_fault::stuck_value;
        end
      end
    end
    return result;
  endfunction

  // write port
  // An unknown enable or address makes the words it may have written unknown.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        if ($isunknown(waddr_in) || waddr_in == 6'(word)) begin
          memory[word] <= 'x;
        end
      end
    end
  end

  // write inputs between clock edges
  // At zero delay the write address and data move only at rising edges of
  // wclk. A move at another time while the enable is high, or was high in the
  // same time step, is an asynchronous reset reaching them, which in silicon
  // can write a partly cleared address. The order within a time step is the
  // simulator's, so each step is judged when the next one begins. Steps before
  // the first edge are power-up, when no word holds a value yet.
  realtime step_time = -1.0;
  bit step_enabled = 1'b0;
  bit step_moved = 1'b0;
  bit step_edge = 1'b0;
  bit step_clocked = 1'b0;
  bit clocked = 1'b0;

  function automatic void judge_step();
    if (step_moved && step_enabled && !step_edge && step_clocked) begin
      fakeregfile_check::write_input_moves++;
      if (fakeregfile_check::write_input_moves <= 20) begin
        $error("write address or data moved at time %0t, between clock edges, with the write enable high",
               step_time);
      end
    end
  endfunction

  function automatic void next_step();
    if ($realtime != step_time) begin
      judge_step();
      step_time = $realtime;
      step_enabled = 1'b0;
      step_moved = 1'b0;
      step_edge = 1'b0;
      step_clocked = clocked;
    end
  endfunction

  always @(posedge wclk) begin
    next_step();
    step_edge = 1'b1;
    clocked = 1'b1;
  end

  always @(wen_in) begin
    next_step();
    step_enabled |= wen_in === 1'b1;
  end

  // A falling enable was high earlier in this step. Four-state simulators
  // also count a fall from X.
  always @(negedge wen_in) begin
    next_step();
    step_enabled = 1'b1;
  end

  always @(waddr_in or wdata_in) begin
    next_step();
    step_moved = 1'b1;
    step_enabled |= wen_in === 1'b1;
  end

  final begin
    judge_step();
  end

  // read port
  // The lane clocks both ports from one net, so a write at this edge is seen
  // as wclk already high. A read of the word being written returns X.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (wclk === 1'b1 && wen_in !== 1'b0 && ($isunknown(waddr_in) || waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= with_fault(memory[raddr_in], raddr_in);
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
