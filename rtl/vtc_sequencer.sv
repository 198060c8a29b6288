// Refill sequencer
// Each lane must take its refills in the order of its sequence numbers. A decoded block
// that its lane is owed now, with a refill credit, goes to the refill bus register. Any
// other block waits in one of four hold registers or is parked in slot {lane, seq} of the
// two parking macros, and a parked block is read back once its lane is owed it. Each lane's
// refill valid and credit register run on its slice's branch, while the one bus data
// register that all four slices read stays on clk.
module vtc_sequencer
  import vtc_pkg::*;
(
  input  logic                         clk,
  input  logic [LANES-1:0]             slice_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // decoded blocks
  input  logic                         block_valid,
  input  logic [LANE_W-1:0]            block_lane,
  input  logic [SEQ_W-1:0]             block_seq,
  input  logic [DECODED_W-1:0]         block_data,
  output logic                         block_stall,

  // last decoder stage before the output
  input  logic                         stage2_valid,
  input  logic [LANE_W-1:0]            stage2_lane,

  // refill bus
  output logic [LANES-1:0]             refill_valid,
  output logic [DECODED_W-1:0]         refill_data,
  input  logic [LANES-1:0]             refill_credit,

  // order state for the arbiter
  output logic [LANES-1:0][SEQ_W-1:0]  next_owed,
  output logic [LANES-1:0]             advance,
  output logic [LANES-1:0]             room,

  // events and activity
  output logic                         ev_parked,
  output logic [LANES-1:0]             wake,
  output logic                         idle
);

  localparam int SLOTS = 1 << SEQ_W;
  localparam int CREDIT_W = 3;
  localparam logic [CREDIT_W-1:0] CREDITS_FULL = CREDIT_W'(REFILL_CREDITS);
  localparam int ROW_W = LANE_W + SEQ_W;
  localparam int HALF_W = DECODED_W / 2;

  logic [LANES-1:0]                credit_return;
  logic [LANES-1:0]                credit_ok;
  logic [LANES-1:0][CREDIT_W-1:0]  credits;
  logic [LANES-1:0][SLOTS-1:0]     parked;

  localparam int HOLDS = 4;
  localparam int HOLD_W = $clog2(HOLDS);
  logic [HOLDS-1:0]                hold_valid;
  logic [HOLDS-1:0][LANE_W-1:0]    hold_lane;
  logic [HOLDS-1:0][SEQ_W-1:0]     hold_seq;
  logic [HOLDS-1:0][DECODED_W-1:0] hold_data;
  logic [HOLDS-1:0]                hold_owed_each;
  logic [HOLD_W-1:0]               hold_pick;
  logic [HOLDS-1:0]                hold_free_each;
  logic [HOLD_W-1:0]               hold_write;
  logic [LANE_W-1:0]               sent_hold_lane;

  logic                            read_pending;
  logic [LANE_W-1:0]               read_lane;
  logic [DECODED_W-1:0]            park_data;

  logic                            block_owed;
  logic                            hold_owed;
  logic                            send_hold;
  logic                            send_block;
  logic                            block_left;
  logic                            hold_free;
  logic                            block_to_hold;
  logic                            park_write;

  logic [LANES-1:0]                read_request;
  logic [LANES-1:0]                read_grant;
  logic                            read_start;
  logic [LANE_W-1:0]               read_grant_lane;
  logic [SEQ_W-1:0]                read_grant_seq;

  logic [HOLDS-1:0]                hold_clk;
  logic                            refill_load;
  logic [LANES-1:0]                refill_next;
  logic                            refill_clk;
  logic                            park_enable;
  logic [ROW_W-1:0]                park_row;
  logic                            credits_full;

  // refill credits, usable in the cycle they arrive
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_ok[lane] = (credits[lane] != '0) | credit_return[lane];
    end
  end

  // A lane has room for one more block from the arbiter while its credits exceed its
  // blocks in the last decoder stages and the hold registers. Blocks further back reach
  // the bus late enough that credits returned meanwhile cover them.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [CREDIT_W-1:0] in_flight;
      in_flight = CREDIT_W'(stage2_valid & (stage2_lane == LANE_W'(lane)))
                + CREDIT_W'(block_valid & (block_lane == LANE_W'(lane)));
      for (int index = 0; index < HOLDS; index++) begin
        in_flight = in_flight + CREDIT_W'(hold_valid[index] & (hold_lane[index] == LANE_W'(lane)));
      end
      room[lane] = (credits[lane] + CREDIT_W'(credit_return[lane])) > in_flight;
    end
  end

  // bus slot: parked read data first, then the hold registers, then the decoder
  assign block_owed = block_valid & (block_seq == next_owed[block_lane]) & credit_ok[block_lane];
  always_comb begin
    hold_pick = '0;
    for (int index = HOLDS - 1; index >= 0; index--) begin
      hold_owed_each[index] = hold_valid[index] & (hold_seq[index] == next_owed[hold_lane[index]]) & credit_ok[hold_lane[index]];
      if (hold_owed_each[index]) begin
        hold_pick = HOLD_W'(index);
      end
    end
  end
  assign hold_owed = |hold_owed_each;
  assign sent_hold_lane = hold_lane[hold_pick];
  assign send_hold = ~read_pending & hold_owed;
  assign send_block = ~read_pending & ~hold_owed & block_owed;

  // A block that is not sent moves into a free hold register, and is parked only when all
  // four stay full. Held blocks are never parked. The four registers keep the early blocks
  // of lanes that run ahead of the texel join off the single parking port. Parked reads
  // win the port, so the decoder holds for a cycle when its block must be parked while a
  // read goes out.
  assign block_left = block_valid & ~send_block;
  always_comb begin
    hold_write = '0;
    for (int index = HOLDS - 1; index >= 0; index--) begin
      hold_free_each[index] = ~hold_valid[index] | (send_hold & (hold_pick == HOLD_W'(index)));
      if (hold_free_each[index]) begin
        hold_write = HOLD_W'(index);
      end
    end
  end
  assign hold_free = |hold_free_each;
  assign block_to_hold = block_left & hold_free;
  assign park_write = block_left & ~hold_free & ~read_start;
  assign block_stall = block_left & ~hold_free & read_start;

  // parked reads
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_request[lane] = parked[lane][next_owed[lane]] & credit_ok[lane];
    end
  end

  vtc_round_robin #(
    .N(LANES)
  ) u_read_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(read_request),
    .advance(read_start),
    .grant(read_grant)
  );

  assign read_start = (read_request != '0);

  always_comb begin
    read_grant_lane = '0;
    read_grant_seq = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_grant_lane = read_grant_lane | ({LANE_W{read_grant[lane]}} & LANE_W'(lane));
      read_grant_seq = read_grant_seq | ({SEQ_W{read_grant[lane]}} & next_owed[lane]);
    end
  end

  // lanes moved on this cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      advance[lane] = (send_hold & (sent_hold_lane == LANE_W'(lane)))
                    | (send_block & (block_lane == LANE_W'(lane)))
                    | (read_start & read_grant[lane]);
    end
  end

  // parking macros
  assign park_enable = park_write | read_start;
  assign park_row = park_write ? {block_lane, block_seq} : {read_grant_lane, read_grant_seq};

  vtc_sram_park u_park_low (
    .clk(clk),
    .enable(park_enable),
    .write(park_write),
    .addr(park_row),
    .wdata(block_data[HALF_W-1:0]),
    .rdata(park_data[HALF_W-1:0])
  );

  vtc_sram_park u_park_high (
    .clk(clk),
    .enable(park_enable),
    .write(park_write),
    .addr(park_row),
    .wdata(block_data[DECODED_W-1:HALF_W]),
    .rdata(park_data[DECODED_W-1:HALF_W])
  );

  // order state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {LANES{CREDITS_FULL}};
      next_owed <= '0;
      parked <= '0;
      hold_valid <= 1'b0;
      read_pending <= 1'b0;
      read_lane <= '0;
      ev_parked <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane] <= credits[lane] + CREDIT_W'(credit_return[lane]) - CREDIT_W'(advance[lane]);
        next_owed[lane] <= next_owed[lane] + SEQ_W'(advance[lane]);
      end
      if (read_start) begin
        parked[read_grant_lane][read_grant_seq] <= 1'b0;
      end
      if (park_write) begin
        parked[block_lane][block_seq] <= 1'b1;
      end
      for (int index = 0; index < HOLDS; index++) begin
        if (block_to_hold && hold_write == HOLD_W'(index)) begin
          hold_valid[index] <= 1'b1;
        end else if (send_hold && hold_pick == HOLD_W'(index)) begin
          hold_valid[index] <= 1'b0;
        end
      end
      read_pending <= read_start;
      read_lane <= read_grant_lane;
      ev_parked <= park_write;
    end
  end

  // lane of the next bus block
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_pending) begin
        refill_next[lane] = (read_lane == LANE_W'(lane));
      end else if (send_hold) begin
        refill_next[lane] = (sent_hold_lane == LANE_W'(lane));
      end else begin
        refill_next[lane] = send_block & (block_lane == LANE_W'(lane));
      end
    end
  end

  // refill valid and credit registers on each slice's branch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic returned;
    logic sent;

    always_ff @(posedge slice_clk[lane]) begin
      if (!rst_n) begin
        returned <= 1'b0;
        sent <= 1'b0;
      end else begin
        returned <= refill_credit[lane];
        sent <= refill_next[lane];
      end
    end

    assign credit_return[lane] = returned;
    assign refill_valid[lane] = sent;
  end

  // hold registers
  for (genvar index = 0; index < HOLDS; index++) begin : g_hold
    vtc_clock_gate u_hold_gate (
      .clk(clk),
      .enable(block_to_hold & (hold_write == HOLD_W'(index))),
      .scan_en(scan_en),
      .gated_clk(hold_clk[index])
    );

    always_ff @(posedge hold_clk[index]) begin
      hold_lane[index] <= block_lane;
      hold_seq[index] <= block_seq;
      hold_data[index] <= block_data;
    end
  end

  // refill bus data
  assign refill_load = read_pending | send_hold | send_block;

  vtc_clock_gate u_refill_gate (
    .clk(clk),
    .enable(refill_load),
    .scan_en(scan_en),
    .gated_clk(refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    if (read_pending) begin
      refill_data <= park_data;
    end else if (send_hold) begin
      refill_data <= hold_data[hold_pick];
    end else begin
      refill_data <= block_data;
    end
  end

  // activity
  logic [LANES-1:0][HOLDS-1:0] hold_lanes_of;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < HOLDS; index++) begin
        hold_lanes_of[lane][index] = hold_lane[index] == LANE_W'(lane);
      end
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      wake[lane] = (parked[lane] != '0)
                 | (read_pending & (read_lane == LANE_W'(lane)))
                 | ((hold_valid & hold_lanes_of[lane]) != '0)
                 | (block_valid & (block_lane == LANE_W'(lane)))
                 | (stage2_valid & (stage2_lane == LANE_W'(lane)))
                 | refill_valid[lane]
                 | refill_credit[lane];
      credits_full = credits_full & (credits[lane] == CREDITS_FULL);
    end
  end

  assign idle = (parked == '0) & ~read_pending & ~|hold_valid & ~|refill_valid & ~|credit_return & credits_full;

endmodule
