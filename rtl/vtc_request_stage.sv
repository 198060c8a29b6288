// North request register with one queue-credit counter per lane
module vtc_request_stage
  import vtc_pkg::*;
(
  input  logic                         clk,
  input  logic [LANES-1:0]             slice_clk,
  input  logic                         rst_n,
  input  logic                         lanes_rst_n,
  input  logic                         scan_en,
  input  logic                         accept_enable,

  // request link
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [LANES*ADDR_W-1:0]      req_addr,

  // lanes
  output logic [LANES-1:0]             lane_req_valid,
  output logic [LANES-1:0][ADDR_W-1:0] lane_req_addr,
  output logic [QUAD_NUM_W-1:0]        lane_req_quad,
  input  logic [LANES-1:0]             lane_req_credit,

  // events and activity
  output logic                         ev_request,
  output logic                         ev_stall,
  output logic                         transfer,
  output logic [LANES-1:0]             wake,
  output logic                         idle
);

  localparam int CREDIT_W = 5;
  localparam logic [CREDIT_W-1:0] CREDITS_FULL = CREDIT_W'(LANE_QUEUE_DEPTH);

  logic [LANES-1:0]                 credit_return;
  logic [LANES-1:0][CREDIT_W-1:0]   credits;
  logic [LANES-1:0][CREDIT_W-1:0]   credits_next;
  logic                             ready_next;
  logic                             credits_full;

  assign transfer = req_valid & req_ready;

  // queue credits
  always_comb begin
    ready_next = accept_enable;
    credits_full = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      credits_next[lane] = credits[lane] - CREDIT_W'(transfer) + CREDIT_W'(credit_return[lane]);
      ready_next = ready_next & (credits_next[lane] != '0);
      credits_full = credits_full & (credits[lane] == CREDITS_FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (!lanes_rst_n) begin
      credits <= {LANES{CREDITS_FULL}};
      req_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      req_ready <= ready_next;
    end
  end

  // credit registers behind the clamps, on each slice's branch
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    logic returned;

    always_ff @(posedge slice_clk[lane]) begin
      if (!lanes_rst_n) begin
        returned <= 1'b0;
      end else begin
        returned <= lane_req_credit[lane];
      end
    end

    assign credit_return[lane] = returned;
  end

  // request register, one clock gate per lane so that each sits by its lane's flops
  // It stays on clk, unlike the other registers that feed a slice. A transfer is known only
  // in its own cycle, and the root gates could cover it only by running every branch
  // whenever req_ready is high, which is every idle cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              lane_clk;
    logic [ADDR_W-1:0] address;

    vtc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(transfer),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      address <= req_addr[ADDR_W*lane +: ADDR_W];
    end

    assign lane_req_addr[lane] = address;

    // Each lane keeps its own valid flop beside its slice. Synthesis would
    // otherwise merge the four equal flops into one that drives all four
    // slices across the die.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!lanes_rst_n) begin
        lane_req_valid[lane] <= 1'b0;
      end else begin
        lane_req_valid[lane] <= transfer;
      end
    end
  end

  // quad number, the count of quads accepted
  logic [QUAD_NUM_W-1:0] quad_count;

  always_ff @(posedge clk) begin
    if (!lanes_rst_n) begin
      quad_count <= '0;
      lane_req_quad <= '0;
    end else if (transfer) begin
      quad_count <= quad_count + 1'b1;
      lane_req_quad <= quad_count;
    end
  end

  // Stalls are counted while the slices are off too, so this flop sees the core reset only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_stall <= 1'b0;
    end else begin
      ev_stall <= req_valid & ~req_ready;
    end
  end

  // The request event has a register of its own in the centre. Lane 0's valid
  // register stands beside slice 0, across the die from the event counters'
  // clock gates, and synthesis would otherwise merge the two equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!lanes_rst_n) begin
      ev_request <= 1'b0;
    end else begin
      ev_request <= transfer;
    end
  end

  // A credit pulse from a slice opens its branch for the edge that clears the credit register.
  assign wake = lane_req_credit;

  assign idle = ~|lane_req_valid & ~|credit_return & credits_full;

endmodule
