// Write-back path of one lane.
// Results are registered at the east edge as forwarding stage 0 and shift
// through FWD_DEPTH stages, each of which the crossbar can select. Stage
// FWD_DEPTH-2 feeds the bank write multiplexers, so a result of cycle t is
// written into both macros of its bank at edge t+FWD_DEPTH, just as it leaves
// the forwarding window.
module isu_lane_writeback (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_active,

  // write-back ports, east
  input  logic [isu_pkg::SLOTS-1:0] wb_valid,
  input  logic [isu_pkg::SLOTS-1:0][isu_pkg::TAG_BITS-1:0] wb_tag,
  input  logic [isu_pkg::SLOTS-1:0][isu_pkg::LANE_BITS-1:0] wb_data,

  // forwarding stages to the crossbar
  output logic [isu_pkg::FWD_DEPTH-1:0][isu_pkg::SLOTS-1:0][isu_pkg::LANE_BITS-1:0] forward_data,

  // bank writes, one port per bank
  output logic [isu_pkg::BANKS-1:0] bank_write,
  output logic [isu_pkg::BANKS-1:0][isu_pkg::WORD_ADDR_BITS-1:0] bank_address,
  output logic [isu_pkg::BANKS-1:0][isu_pkg::LANE_BITS-1:0] bank_data
);

  import isu_pkg::*;

  localparam int WRITE_STAGE = FWD_DEPTH - 2;

  // Bank write selects
  // The lowest slot that names each bank is decoded into a one-hot select. With
  // a write stage after stage 0 the decode sits between stage 0 and stage 1, so
  // the write-back valid and tag pins go straight into flops: they reach the
  // lanes at both ends of the stack late from the middle channel. At depth 2
  // the decode has to sit ahead of stage 0 instead.
  function automatic logic [BANKS-1:0][SLOTS-1:0] lowest_slot(
    input logic [SLOTS-1:0] valid,
    input logic [SLOTS-1:0][TAG_BITS-1:0] tag
  );
    logic [BANKS-1:0] taken;
    for (int bank = 0; bank < BANKS; bank++) begin
      taken[bank] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        lowest_slot[bank][slot] = valid[slot] && (tag[slot][1:0] == bank[1:0]) && !taken[bank];
        taken[bank] = taken[bank] | lowest_slot[bank][slot];
      end
    end
  endfunction

  logic [SLOTS-1:0] accepted;

  assign accepted = wb_valid & {SLOTS{~bist_active}};

  logic [WRITE_STAGE:0][SLOTS-1:0] valid_q;
  logic [WRITE_STAGE:0][BANKS-1:0][SLOTS-1:0] select_q;
  logic [WRITE_STAGE:0][SLOTS-1:0][TAG_BITS-1:0] tag_q;
  logic [SLOTS-1:0][LANE_BITS-1:0] data_q;
  logic [SLOTS-1:0][LANE_BITS-1:0] stage_data [FWD_DEPTH];

  // east edge registers, stage 0
  // Results are dropped while the collars own the macros, and the valids
  // reset, so nothing is written during a core reset or a BIST run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= '0;
    end else begin
      valid_q[0] <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    tag_q[0] <= wb_tag;
    data_q <= wb_data;
  end

  assign stage_data[0] = data_q;

  // The write stage's selects have no reset and only its bank enables are
  // cleared by a core reset, so an asserting reset changes no macro address or
  // data input between clock edges: the enables fall while the address and
  // data hold, and only the word being written at that edge is at risk.
  logic [BANKS-1:0] write_q;

  function automatic logic [BANKS-1:0] any_slot(input logic [BANKS-1:0][SLOTS-1:0] select);
    for (int bank = 0; bank < BANKS; bank++) begin
      any_slot[bank] = |select[bank];
    end
  endfunction

  if (WRITE_STAGE == 0) begin : g_early_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= '0;
      end else begin
        write_q <= any_slot(lowest_slot(accepted, wb_tag));
      end
    end

    always_ff @(posedge clk) begin
      select_q[0] <= lowest_slot(accepted, wb_tag);
    end
  end else begin : g_late_select
    assign select_q[0] = '0;
  end

  // valid, select and tag up to the write stage
  for (genvar stage = 1; stage <= WRITE_STAGE; stage++) begin : g_tag_stage
    logic [BANKS-1:0][SLOTS-1:0] select_next;

    assign select_next = stage == 1 ? lowest_slot(valid_q[0], tag_q[0]) : select_q[stage-1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[stage] <= '0;
      end else begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end

    if (stage < WRITE_STAGE) begin : g_select_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select_q[stage] <= '0;
        end else begin
          select_q[stage] <= select_next;
        end
      end
    end else begin : g_write_stage
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_q <= '0;
        end else begin
          write_q <= any_slot(select_next);
        end
      end

      always_ff @(posedge clk) begin
        select_q[stage] <= select_next;
      end
    end

    always_ff @(posedge clk) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  // later forwarding stages
  // A stage loads only behind a valid result, because the top selects a
  // forwarding stage only for a result that was returned.
  for (genvar stage = 1; stage < FWD_DEPTH; stage++) begin : g_data_stage
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic stage_clk;
      logic [LANE_BITS-1:0] stage_data_q;

      isu_clock_gate u_clock_gate (
        .clk(clk),
        .enable(valid_q[stage-1][slot]),
        .test_mode(test_mode),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_data_q <= stage_data[stage-1][slot];
      end

      assign stage_data[stage][slot] = stage_data_q;
    end
  end

  for (genvar stage = 0; stage < FWD_DEPTH; stage++) begin : g_forward
    assign forward_data[stage] = stage_data[stage];
  end

  // bank write multiplexers
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = write_q[bank];
      bank_address[bank] = '0;
      bank_data[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bank_address[bank] |= {tag_q[WRITE_STAGE][slot][7:6], tag_q[WRITE_STAGE][slot][5:2]} & {WORD_ADDR_BITS{select_q[WRITE_STAGE][bank][slot]}};
        bank_data[bank] |= stage_data[WRITE_STAGE][slot] & {LANE_BITS{select_q[WRITE_STAGE][bank][slot]}};
      end
    end
  end

endmodule
