// Simulation model of the ASAP7 fakeregfile_64x64 macro, with the ports of its LEF and Liberty

// Stuck-at fault of one bit of one macro, set by a testbench
package fakeregfile_fault;

  // substring of the faulty macro's instance path, empty for none
  string stuck_instance = "";
  int stuck_word = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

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

  initial begin
    path = $sformatf("%m");
  end

  function automatic bit path_contains(input string pattern);
    int length;
    length = pattern.len();
    if (length == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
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
