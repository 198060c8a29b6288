// L2 port: bank misses out under credit, returned lines fanned out as fills
// Each bank's miss FIFO and fill register run on its slice's branch. The arbiter, the
// credit count and the link registers at the east edge stay on clk.
module vtc_l2_port
  import vtc_pkg::*;
(
  input  logic                              clk,
  input  logic [LANES-1:0]                  slice_clk,
  input  logic                              rst_n,
  input  logic                              lanes_rst_n,
  input  logic                              scan_en,

  // tracker misses (clamped)
  input  logic [LANES-1:0]                  miss_valid,
  input  logic [LANES-1:0][ENTRY_W-1:0]     miss_entry,
  input  logic [LANES-1:0][LINE_ADDR_W-1:0] miss_line,

  // control
  input  logic [REQUESTER_W-1:0]            requester,
  input  logic                              credit_load,
  input  logic [L2_CREDIT_W-1:0]            credit_init,
  output logic [L2_CREDIT_W:0]              credit_count,

  // L2 link
  output logic                              l2_req_valid,
  output logic [L2_REQ_W-1:0]               l2_req_data,
  input  logic                              l2_req_credit,
  input  logic                              l2_rsp_valid,
  input  logic [L2_TAG_W-1:0]               l2_rsp_tag,
  input  logic [LINE_W-1:0]                 l2_rsp_data,

  // fills
  output logic [LANES-1:0]                  fill_valid,
  output logic [LANES-1:0][ENTRY_W-1:0]     fill_entry,
  output logic [LANES-1:0][LINE_W-1:0]      fill_data,

  // activity
  output logic [LANES-1:0]                  wake_bank,
  output logic                              idle
);

  localparam int MISS_W = ENTRY_W + LINE_ADDR_W;
  // Eight misses a bank, and eight more for each slice reset that the L2 has not yet answered
  localparam int OWED_W = 5;

  logic [LANES-1:0][MISS_W-1:0]  head;
  logic [LANES-1:0]              empty;
  logic [LANES-1:0]              grant;
  logic                          send;
  logic [MISS_W-1:0]             selected;
  logic [1:0]                    selected_bank;

  logic                          request_clk;
  logic                          response_clk;
  logic [LANES-1:0]              fill_clk;
  logic [LANES-1:0]              fill_next;
  logic                          credit_return;
  logic                          response_valid;
  logic                          response_owed;
  logic [L2_TAG_W-1:0]           response_tag;
  logic [LINE_W-1:0]             response_data;

  // miss FIFOs, one per bank
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    vtc_fifo #(
      .WIDTH(MISS_W),
      .DEPTH(L2_MISS_FIFO_DEPTH)
    ) u_fifo (
      .clk(slice_clk[bank]),
      .rst_n(lanes_rst_n),
      .scan_en(scan_en),
      .push(miss_valid[bank]),
      .push_data({miss_entry[bank], miss_line[bank]}),
      .pop(grant[bank]),
      .head(head[bank]),
      .empty(empty[bank])
    );
  end

  // request arbiter
  vtc_round_robin #(
    .N(LANES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(lanes_rst_n),
    .request(~empty & {LANES{credit_count != '0}}),
    .advance(send),
    .grant(grant)
  );

  assign send = |grant;

  always_comb begin
    selected = '0;
    selected_bank = '0;
    for (int bank = 0; bank < LANES; bank++) begin
      selected = selected | ({MISS_W{grant[bank]}} & head[bank]);
      selected_bank = selected_bank | ({2{grant[bank]}} & 2'(bank));
    end
  end

  // The L2 shares the core reset, so the credit count and the link registers follow rst_n alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count <= '0;
      l2_req_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit_return <= l2_req_credit;
      if (credit_load) begin
        credit_count <= {1'b0, credit_init} + (L2_CREDIT_W + 1)'(credit_return) - (L2_CREDIT_W + 1)'(send);
      end else begin
        credit_count <= credit_count + (L2_CREDIT_W + 1)'(credit_return) - (L2_CREDIT_W + 1)'(send);
      end
      l2_req_valid <= send;
      response_valid <= l2_rsp_valid;
    end
  end

  // request word {requester, bank, entry, line}
  vtc_clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l2_req_data <= {requester, selected_bank, selected};
  end

  // returns owed to each bank
  // A bank's branch stays open while the L2 owes it a return, so that the fill register
  // loads. Waking on the return itself would put the port, the enable register and the
  // root gate into one 1.4-cycle path across the die. The count follows rst_n, as the
  // L2 does, so it also covers returns for misses sent before a slice reset.
  logic [LANES-1:0][OWED_W-1:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      for (int bank = 0; bank < LANES; bank++) begin
        owed[bank] <= owed[bank]
                    + OWED_W'(send && (selected_bank == 2'(bank)))
                    - OWED_W'(response_valid && (response_tag[4:3] == 2'(bank)));
      end
    end
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_owed_check
    always @(negedge clk) begin
      if (rst_n) begin
        owed_range: assert (!(send && (selected_bank == 2'(bank)) && (owed[bank] == '1))
                            && !(response_valid && (response_tag[4:3] == 2'(bank)) && (owed[bank] == '0)))
          else $error("bank %0d: returns owed out of range", bank);
      end
    end
  end

  // returns, registered at the edge
  // The gate opens while any return is owed, not on l2_rsp_valid itself, whose
  // path from the port to the gate's enable missed setup by 192 ps at SS (top-cts-t23).
  // Between returns the registers take words that no valid qualifies.
  assign response_owed = owed != '0;

  vtc_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_owed),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_tag <= l2_rsp_tag;
    response_data <= l2_rsp_data;
  end

  // fill registers, one per bank
  // The return register sits at the east edge and slice 0's fill pins are over 500 um
  // away, so each bank gets its own copy, which placement puts beside its slice.
  for (genvar bank = 0; bank < LANES; bank++) begin : g_fill
    assign fill_next[bank] = response_valid & (response_tag[4:3] == 2'(bank));

    logic filled;

    always_ff @(posedge slice_clk[bank]) begin
      if (!lanes_rst_n) begin
        filled <= 1'b0;
      end else begin
        filled <= fill_next[bank];
      end
    end

    assign fill_valid[bank] = filled;

    vtc_clock_gate u_fill_gate (
      .clk(slice_clk[bank]),
      .enable(fill_next[bank]),
      .scan_en(scan_en),
      .gated_clk(fill_clk[bank])
    );

    logic [ENTRY_W-1:0] entry;
    logic [LINE_W-1:0]  line;

    always_ff @(posedge fill_clk[bank]) begin
      entry <= response_tag[2:0];
      line <= response_data;
    end

    assign fill_entry[bank] = entry;
    assign fill_data[bank] = line;
  end

  // activity
  for (genvar bank = 0; bank < LANES; bank++) begin : g_wake
    assign wake_bank[bank] = ~empty[bank] | miss_valid[bank] | (owed[bank] != '0);
  end

  assign idle = &empty & ~l2_req_valid & ~response_valid & ~|fill_valid;

endmodule
