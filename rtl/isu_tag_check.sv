// Write-back check against the slot control sent four cycles earlier
module isu_tag_check
  import isu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_active,

  // slot control at the east edge
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0] slot_write,
  input  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag,

  // write-back ports
  input  logic [SLOTS-1:0] wb_valid,
  input  logic [SLOTS-1:0][TAG_BITS-1:0] wb_tag,

  output logic tag_error
);

  // A result returns SLOT_LATENCY cycles after its operands and is registered
  // once at the east edge, so the expected tags wait one cycle longer.
  localparam int DELAY = SLOT_LATENCY + 1;

  logic [DELAY-1:0][SLOTS-1:0] expected_valid;
  logic [DELAY-1:0][SLOTS-1:0][TAG_BITS-1:0] expected_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_valid <= '0;
    end else begin
      expected_valid <= {expected_valid[DELAY-2:0], slot_valid & slot_write};
    end
  end

  always_ff @(posedge clk) begin
    expected_tag <= {expected_tag[DELAY-2:0], slot_tag};
  end

  // east register
  logic [SLOTS-1:0] returned_valid;
  logic [SLOTS-1:0][TAG_BITS-1:0] returned_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_valid <= '0;
    end else begin
      returned_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_tag <= wb_tag;
  end

  // compare
  logic mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (returned_valid[s] != expected_valid[DELAY-1][s]) mismatch = 1'b1;
      if (returned_valid[s] && returned_tag[s] != expected_tag[DELAY-1][s]) mismatch = 1'b1;
    end
  end

  // The error is registered at the east edge and once more on its way to the
  // status registers at the north end of the west column.
  logic error_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_east <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      error_east <= mismatch && !mbist_active;
      tag_error <= error_east;
    end
  end

endmodule
