// Slot control from the bundle register to the east edge
module isu_slot_pipe
  import isu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [SLOTS-1:0] bundle_valid,
  input  logic [SLOTS-1:0] bundle_write,
  input  logic [SLOTS-1:0][FUNC_BITS-1:0] bundle_func,
  input  logic [SLOTS-1:0][TAG_BITS-1:0] bundle_tag,

  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0] slot_write,
  output logic [SLOTS-1:0][FUNC_BITS-1:0] slot_func,
  output logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag
);

  // Three stages put the last one at the east edge in the same cycle as the
  // lanes' operand registers. All stages are reset because the outputs must
  // read zero during a core reset.
  localparam int STAGES = 3;

  logic [STAGES-1:0][SLOTS-1:0] valid;
  logic [STAGES-1:0][SLOTS-1:0] write;
  logic [STAGES-1:0][SLOTS-1:0][FUNC_BITS-1:0] func;
  logic [STAGES-1:0][SLOTS-1:0][TAG_BITS-1:0] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      write <= '0;
      func <= '0;
      tag <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], bundle_valid};
      write <= {write[STAGES-2:0], bundle_write};
      func <= {func[STAGES-2:0], bundle_func};
      tag <= {tag[STAGES-2:0], bundle_tag};
    end
  end

  assign slot_valid = valid[STAGES-1];
  assign slot_write = write[STAGES-1];
  assign slot_func = func[STAGES-1];
  assign slot_tag = tag[STAGES-1];

endmodule
