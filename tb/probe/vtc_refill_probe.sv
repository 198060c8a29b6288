// Refill bus use in the fixed-stream window, for scripts/uneven_sample.py
// Bound into vtc_top. Each cycle of the window after the first pass is put in the first
// class that holds: a block goes out, a parked read starts, an owed block waits for a
// credit, the decoder's block is not owed, an owed block is in the decoder, results wait
// that are not owed, or nothing is waiting.
module vtc_refill_probe
  import vtc_pkg::*;
(
  input logic                                    clk,
  input logic                                    tex_valid,
  input logic                                    tex_ready,
  input logic                                    sent,
  input logic                                    read_start,
  input logic                                    block_valid,
  input logic [LANE_W-1:0]                       block_lane,
  input logic [SEQ_W-1:0]                        block_seq,
  input logic [3:0]                              hold_valid,
  input logic [3:0][LANE_W-1:0]                  hold_lane,
  input logic [3:0][SEQ_W-1:0]                   hold_seq,
  input logic [LANES-1:0][(1 << SEQ_W)-1:0]      parked,
  input logic [LANES-1:0][SEQ_W-1:0]             next_owed,
  input logic [LANES-1:0]                        credit_ok,
  input logic                                    park_write,
  input logic                                    block_stall,
  input logic                                    decoder_busy,
  input logic                                    results_waiting
);

  int transfers;
  longint classes [7];
  longint parks;
  longint stalls;
  bit open_seen;

  function automatic int cycle_class();
    logic owed_without_credit;
    logic block_owed;

    owed_without_credit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic present;
      present = parked[lane][next_owed[lane]]
              | (block_valid & (block_lane == LANE_W'(lane)) & (block_seq == next_owed[lane]));
      for (int index = 0; index < 4; index++) begin
        present |= hold_valid[index] & (hold_lane[index] == LANE_W'(lane)) & (hold_seq[index] == next_owed[lane]);
      end
      owed_without_credit |= present & ~credit_ok[lane];
    end
    block_owed = block_valid & (block_seq == next_owed[block_lane]);

    if (sent) return 0;
    if (read_start) return 1;
    if (owed_without_credit) return 2;
    if (block_valid & ~block_owed) return 3;
    if (decoder_busy) return 4;
    if (results_waiting) return 5;
    return 6;
  endfunction

  always @(posedge clk) begin
    if (vtc_tb.transfer_log_open) begin
      open_seen = 1'b1;
      if (transfers >= 64 && transfers < 768) begin
        classes[cycle_class()]++;
        parks += park_write;
        stalls += block_stall;
      end
      if (tex_valid && tex_ready) begin
        transfers++;
      end
    end else if (open_seen) begin
      open_seen = 1'b0;
      $display("PROBE cycles %0d sent %0d parked_read %0d no_credit %0d not_owed %0d in_decoder %0d waiting_not_owed %0d empty %0d parks %0d stalls %0d",
               classes.sum(), classes[0], classes[1], classes[2], classes[3], classes[4], classes[5], classes[6], parks, stalls);
      transfers = 0;
      foreach (classes[index]) classes[index] = 0;
      parks = 0;
      stalls = 0;
    end
  end

endmodule

bind vtc_top vtc_refill_probe u_refill_probe (
  .clk(clk),
  .tex_valid(tex_valid),
  .tex_ready(tex_ready),
  .sent(u_sequencer.refill_load),
  .read_start(u_sequencer.read_start),
  .block_valid(u_sequencer.block_valid),
  .block_lane(u_sequencer.block_lane),
  .block_seq(u_sequencer.block_seq),
  .hold_valid(u_sequencer.hold_valid),
  .hold_lane(u_sequencer.hold_lane),
  .hold_seq(u_sequencer.hold_seq),
  .parked(u_sequencer.parked),
  .next_owed(u_sequencer.next_owed),
  .credit_ok(u_sequencer.credit_ok),
  .park_write(u_sequencer.park_write),
  .block_stall(u_sequencer.block_stall),
  .decoder_busy(u_decoder.in_valid | u_decoder.stage1_valid | u_decoder.stage2_valid),
  .results_waiting(|u_result_arbiter.slot_valid)
);
