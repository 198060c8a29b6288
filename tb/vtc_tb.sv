// Vanadinite-TC top-level testbench
`timescale 1ns / 1ps

module vtc_tb;
  import vtc_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REQUESTER = 12'h00C;
  localparam logic [11:0] REG_L2_CREDITS = 12'h010;
  localparam logic [11:0] REG_L2_CREDIT_COUNT = 12'h014;
  localparam logic [11:0] REG_REQUESTS = 12'h020;
  localparam logic [11:0] REG_L0_HITS = 12'h024;
  localparam logic [11:0] REG_L0_MISSES = 12'h028;
  localparam logic [11:0] REG_L1_HITS = 12'h02C;
  localparam logic [11:0] REG_L1_MISSES = 12'h030;
  localparam logic [11:0] REG_REFILLS = 12'h034;
  localparam logic [11:0] REG_PARKED = 12'h038;
  localparam logic [11:0] REG_STALLS = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h5654_4301;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_POWER = 32'h2;
  localparam logic [31:0] CTRL_INVALIDATE = 32'h4;
  localparam int STATUS_STARTED = 0;
  localparam int STATUS_ON = 1;
  localparam int STATUS_INVALIDATING = 2;
  localparam int STATUS_TX_PWR_REQ = 3;
  localparam int STATUS_TX_PWR_ACK = 4;
  localparam int STATUS_DRAINED = 5;

  // textures
  localparam logic [11:0] HANDLE_BC1 = 12'h135;
  localparam logic [11:0] HANDLE_BC4 = 12'h9A2;
  localparam logic [3:0] MIP = 4'd3;

  // ports
  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [159:0] req_addr;
  logic tex_valid;
  logic tex_ready;
  logic [511:0] tex_data;
  logic l2_req_valid;
  logic [47:0] l2_req_data;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [4:0] l2_rsp_tag;
  logic [255:0] l2_rsp_data;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic hwrite;
  logic hready;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic tx_pwr_req;
  logic tx_pwr_ack;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  vtc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .tx_pwr_req(tx_pwr_req),
    .tx_pwr_ack(tx_pwr_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave, so the bus ready is its own
  assign hready = hreadyout;

  // L2 model
  int l2_latency_min;
  int l2_latency_max;
  int l2_credit_delay;
  int unsigned generation;
  logic [8:0] l2_requester;
  logic l2_credit_load;
  int l2_credit_init;
  int l2_errors;
  int l2_taken;
  int l2_outstanding;
  int l2_peak_outstanding;
  int l2_credits_available;

  vtc_tb_l2 u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_tag(l2_rsp_tag),
    .l2_rsp_data(l2_rsp_data),
    .latency_min(l2_latency_min),
    .latency_max(l2_latency_max),
    .credit_delay(l2_credit_delay),
    .generation(generation),
    .requester(l2_requester),
    .credit_load(l2_credit_load),
    .credit_init(l2_credit_init),
    .errors(l2_errors),
    .taken(l2_taken),
    .outstanding(l2_outstanding),
    .peak_outstanding(l2_peak_outstanding),
    .credits_available(l2_credits_available)
  );

  // L2 requests in the order they leave, and the most outstanding since the test last cleared it
  logic [33:0] l2_lines [$];
  int l2_phase_peak;

  // L2 round trip of each return, from the request cycle of its tag to the return cycle
  longint unsigned l2_request_cycle [32];
  int l2_round_trips [$];

  always @(posedge clk) begin
    if (rst_n && l2_rsp_valid) begin
      l2_round_trips.push_back(int'(cycle - l2_request_cycle[l2_rsp_tag]));
    end
    if (rst_n && l2_req_valid) begin
      l2_lines.push_back(l2_req_data[33:0]);
      l2_request_cycle[l2_req_data[38:34]] = cycle;
    end
    if (l2_outstanding > l2_phase_peak) begin
      l2_phase_peak = l2_outstanding;
    end
  end

  // run state
  string test_name;
  real clk_period_ns;
  longint unsigned cycle;
  longint unsigned hclk_cycle;
  longint unsigned watchdog_cycles;
  int errors;
  bit finished;

  // checker state
  int core_reset_edges;
  int fabric_reset_edges;
  bit core_reset_seen;
  bit enable_written;
  bit expect_off;
  bit hold_power;
  int ack_low_cycles;
  bit ack_clear_since_reset;
  int ack_high_cycles;
  logic tx_pwr_req_last;

  // request driver
  typedef struct packed {
    logic [159:0] address;
    logic measure;
  } quad_t;
  quad_t quad_source [$];
  int request_gap_percent;
  bit request_measure;
  longint unsigned requests_accepted;
  longint unsigned quads_total;
  longint unsigned stall_cycles;

  // texel ready driver (0 held high, 1 held low, 2 random)
  int tex_ready_mode;
  int tex_ready_percent;

  // scoreboard
  typedef struct packed {
    logic [159:0] address;
    logic [511:0] texels;
    logic [511:0] texels_old;
    logic either;
    logic measure;
    logic isolated;
    logic [63:0] accept_cycle;
  } expect_t;
  expect_t expected [$];
  bit either_window;
  int unsigned generation_old;
  bit head_valid_seen;
  longint unsigned head_valid_cycle;
  longint unsigned quads_checked;
  int hit_latency_max;
  int hit_latency_count;
  int isolated_latency;
  int progress_cycles;
  logic tex_hold_valid;
  logic [511:0] tex_hold_data;

  // throughput window
  bit window_open;
  longint unsigned window_cycles;
  longint unsigned window_quads;

  // texel transfer cycles, for a stream timed from quad to quad
  bit transfer_log_open;
  longint unsigned transfer_cycles [$];

  // request transfers after a write that stops acceptance
  bit stop_count_open;
  int stop_count;

  // regulator
  real regulator_delay_ns;

  // per-lane history of blocks, to keep every footprint an L0 miss
  logic [35:0] recent_blocks [4][$];

  // clocks

  initial begin
    clk_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // hclk runs at 2.5 ns from an offset, so its phase drifts against clk
  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // The regulator's acknowledge follows its request after a delay unrelated to either clock.
  initial begin
    tx_pwr_ack = 1'b0;
    regulator_delay_ns = 23.7;
    forever begin
      wait (tx_pwr_req !== tx_pwr_ack);
      #(regulator_delay_ns);
      tx_pwr_ack = tx_pwr_req;
    end
  end

  // reporting

  task automatic fail(string text);
    if (finished) begin
      return;
    end
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("too many errors");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    errors += l2_errors;
    $display("quads checked %0d, L2 lines taken %0d, peak L2 outstanding %0d", quads_checked, l2_taken,
             l2_peak_outstanding);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // core clock monitors

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      finish_run();
    end

    // reset state
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_edges <= 0;
    end

    // acknowledge history, for the stale-acknowledge check
    if (!rst_n && core_reset_edges == 0) begin
      ack_clear_since_reset <= 1'b0;
    end else if (ack_low_cycles >= 4) begin
      ack_clear_since_reset <= 1'b1;
    end
    ack_low_cycles <= tx_pwr_ack ? 0 : ack_low_cycles + 1;
    ack_high_cycles <= tx_pwr_ack ? ack_high_cycles + 1 : 0;
    tx_pwr_req_last <= tx_pwr_req;

    if (core_reset_seen) begin
      // outputs while the core is in reset
      if (!rst_n && core_reset_edges >= 1) begin
        if (req_ready) begin
          fail("req_ready is 1 during core reset");
        end
        if (tex_valid) begin
          fail("tex_valid is 1 during core reset");
        end
        if (l2_req_valid) begin
          fail("l2_req_valid is 1 during core reset");
        end
        if (tx_pwr_req) begin
          fail("tx_pwr_req is 1 during core reset");
        end
      end

      if (rst_n) begin
        // request link acceptance rules
        if (req_ready && !enable_written) begin
          fail("req_ready is 1 before ENABLE was written");
        end
        if (req_ready && !(tx_pwr_req && tx_pwr_ack && ack_high_cycles >= 2)) begin
          fail("req_ready is 1 while the slices are not powered");
        end
        if (req_ready && expect_off) begin
          fail("req_ready is 1 while the unit is powered off");
        end
        if (expect_off && (tex_valid || l2_req_valid)) begin
          fail("slice traffic while powered off");
        end

        // power request rules
        if (tx_pwr_req && !tx_pwr_req_last && !ack_clear_since_reset) begin
          fail("tx_pwr_req rose before the acknowledge was seen low after reset");
        end
        if (hold_power && !tx_pwr_req && tx_pwr_req_last) begin
          fail("tx_pwr_req fell while POWER stayed 1");
        end
      end
    end
  end

  // request driver and request monitor

  always @(posedge clk) begin
    bit transfer;
    expect_t entry;

    transfer = rst_n && core_reset_seen && req_valid && req_ready;

    if (rst_n && core_reset_seen && req_valid && !req_ready) begin
      stall_cycles++;
    end

    if (transfer) begin
      requests_accepted++;
      quads_total++;
      if (stop_count_open) begin
        stop_count++;
      end
      entry.address = req_addr;
      entry.texels = quad_texels(req_addr, generation);
      entry.texels_old = either_window ? quad_texels(req_addr, generation_old) : entry.texels;
      entry.either = either_window;
      entry.measure = request_measure;
      entry.isolated = (expected.size() == 0);
      entry.accept_cycle = cycle;
      expected.push_back(entry);
    end

    if (!req_valid || transfer) begin
      if (quad_source.size() > 0 && $urandom_range(99, 0) >= request_gap_percent) begin
        quad_t next_quad;
        next_quad = quad_source.pop_front();
        req_addr <= next_quad.address;
        request_measure <= next_quad.measure;
        req_valid <= 1'b1;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // texel ready driver

  always @(posedge clk) begin
    case (tex_ready_mode)
      0: tex_ready <= 1'b1;
      1: tex_ready <= 1'b0;
      default: tex_ready <= ($urandom_range(99, 0) < tex_ready_percent);
    endcase
  end

  // scoreboard

  task automatic check_quad(logic [511:0] data);
    expect_t entry;
    int latency;
    entry = expected.pop_front();
    quads_checked++;

    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 4; index++) begin
        logic [31:0] seen;
        logic [31:0] want;
        logic [31:0] want_old;
        seen = data[128*lane + 32*index +: 32];
        want = entry.texels[128*lane + 32*index +: 32];
        want_old = entry.texels_old[128*lane + 32*index +: 32];
        if (seen !== want && !(entry.either && seen === want_old)) begin
          fail($sformatf("quad accepted in cycle %0d, lane %0d address %h texel t%0d: expected %h%s, seen %h",
                         entry.accept_cycle, lane, entry.address[40*lane +: 40], index, want,
                         entry.either ? $sformatf(" or %h", want_old) : "", seen));
        end
      end
    end

    if (entry.measure && entry.isolated) begin
      latency = int'(head_valid_cycle - entry.accept_cycle);
      isolated_latency = latency;
      hit_latency_count++;
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n || !core_reset_seen) begin
      tex_hold_valid <= 1'b0;
      head_valid_seen = 1'b0;
      progress_cycles <= 0;
    end else begin
      // valid never drops and data never changes while the quad waits
      if (tex_hold_valid && !tex_valid) begin
        fail("tex_valid fell before its transfer");
      end
      if (tex_hold_valid && tex_valid && tex_data !== tex_hold_data) begin
        fail("tex_data changed while tex_valid waited for tex_ready");
      end
      tex_hold_valid <= tex_valid && !tex_ready;
      tex_hold_data <= tex_data;

      if (tex_valid && expected.size() == 0) begin
        fail("tex_valid with no quad outstanding");
      end else if (tex_valid) begin
        if (!head_valid_seen) begin
          head_valid_cycle = cycle;
        end
        head_valid_seen = !tex_ready;
        if (tex_ready) begin
          check_quad(tex_data);
          if (window_open) begin
            window_quads++;
          end
          if (transfer_log_open) begin
            transfer_cycles.push_back(cycle);
          end
        end
      end

      // no progress while texels are wanted
      if (tex_valid && tex_ready || expected.size() == 0) begin
        progress_cycles <= 0;
      end else if (tex_ready) begin
        progress_cycles <= progress_cycles + 1;
        if (progress_cycles == 4000) begin
          fail($sformatf("no quad returned for 4000 cycles with %0d outstanding", expected.size()));
          finish_run();
        end
      end
    end

    if (window_open) begin
      window_cycles++;
    end
  end

  // Stimulus from the test thread changes a little after each edge. Verilator runs a
  // non-blocking assignment in an initial block as a blocking one, which would race
  // the DUT at the edge.
  localparam realtime DRIVE_DELAY = 0.1;

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // AHB-Lite master. Each step lands just after an hclk edge, where the slave's outputs
  // for the cycle are read and the master's inputs for it are driven.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output bit aborted, input bit on_edge = 1'b0);
    bit error_first;
    int waits;

    error = 1'b0;
    aborted = 1'b0;
    read_data = '0;
    if (!on_edge) begin
      hclk_step();
    end

    // address phase, held until a cycle with hready high
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    while (!hreadyout && waits < 2000) begin
      hclk_step();
      waits++;
    end

    // data phase
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    error_first = 1'b0;
    waits = 0;
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
      end
      if (hreadyout) begin
        if (!aborted && hresp && !error_first) begin
          fail($sformatf("AHB ERROR at %h without its first cycle", address));
        end
        if (!aborted && !hresp && error_first) begin
          fail($sformatf("AHB ERROR at %h ended with OKAY", address));
        end
        read_data = hrdata;
        error = hresp;
        break;
      end
      if (error_first && !aborted) begin
        fail($sformatf("AHB ERROR at %h longer than two cycles", address));
      end
      error_first = hresp;
      hclk_step();
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB access to %h never completed", address));
        finish_run();
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, value, error, aborted);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, value, 3'd2, unused, error, aborted);
    if (error) begin
      fail($sformatf("write of %h to %h answered ERROR", value, address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] seen;
    reg_read(address, seen);
    if ((seen & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, seen, value, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(write, address, 32'hA5A5_5A5A, size, unused, error, aborted);
    if (!error) begin
      fail($sformatf("%s of %h with size %0d answered OKAY, expected ERROR", write ? "write" : "read", address, size));
    end
  endtask

  // software sequences

  task automatic wait_cycles(int count);
    repeat (count) clk_step();
  endtask

  task automatic wait_status(int bit_index, logic value, int limit);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d did not become %0d", bit_index, value));
  endtask

  // The bench starts the model's credits with the ENABLE write, before the core loads
  // its own, so that the model never counts fewer credits than the unit holds.
  task automatic start_unit(logic [8:0] requester, int credits);
    reg_write(REG_L2_CREDITS, 32'(credits));
    reg_write(REG_REQUESTER, 32'(requester));
    l2_requester = requester;
    l2_credit_init = credits;
    clk_step();
    l2_credit_load = 1'b1;
    clk_step();
    l2_credit_load = 1'b0;
    enable_written = 1'b1;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_POWER);
    wait_status(STATUS_ON, 1'b1, 200);
  endtask

  task automatic core_reset_begin();
    clk_step();
    rst_n = 1'b0;
    enable_written = 1'b0;
    expect_off = 1'b0;
    hold_power = 1'b0;
    clk_step();
    expected.delete();
    head_valid_seen = 1'b0;
    requests_accepted = 0;
    quads_total = 0;
    stall_cycles = 0;
  endtask

  task automatic core_reset_end();
    clk_step();
    rst_n = 1'b1;
  endtask

  // The slave sees the core reset through a synchroniser, so it may answer ERROR for
  // a few hclk cycles after rst_n rises.
  task automatic wait_registers_ready();
    repeat (8) hclk_step();
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((quad_source.size() > 0 || req_valid || expected.size() > 0) && waited < limit) begin
      clk_step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d quads still outstanding after %0d cycles", expected.size(), limit));
    end
    wait_cycles(20);
  endtask

  task automatic push_quad(logic [39:0] lane0, logic [39:0] lane1, logic [39:0] lane2, logic [39:0] lane3,
                           bit measure = 1'b0);
    quad_t entry;
    entry.address = {lane3, lane2, lane1, lane0};
    entry.measure = measure;
    quad_source.push_back(entry);
  endtask

  function automatic logic [39:0] at(logic [11:0] handle, int x, int y);
    return {handle, MIP, 12'(y), 12'(x)};
  endfunction

  task automatic clear_counters();
    for (logic [11:0] address = REG_REQUESTS; address <= REG_STALLS; address += 12'h4) begin
      reg_write(address, 32'd0);
    end
    stall_cycles = 0;
    requests_accepted = 0;
  endtask

  // footprint generators

  function automatic bit recently_used(int lane, logic [35:0] block);
    foreach (recent_blocks[lane][index]) begin
      if (recent_blocks[lane][index] == block) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void remember_block(int lane, logic [35:0] block);
    recent_blocks[lane].push_back(block);
    if (recent_blocks[lane].size() > 32) begin
      void'(recent_blocks[lane].pop_front());
    end
  endfunction

  // The warm region holds exactly one line for every bank and set of the L1. The BC1
  // texture covers x 0..127 and y 0..63, the BC4 texture x 0..127 and y 64..127. Any
  // other mix of lines can lose one to the round-robin victim choice.
  function automatic logic [35:0] warm_block(bit bc4, int block_x, int block_y);
    return block_of(bc4 ? HANDLE_BC4 : HANDLE_BC1, MIP, 12'(4 * block_x), 12'(4 * block_y + (bc4 ? 64 : 0)));
  endfunction

  // A footprint that needs one block, never one of the lane's last 32, so it misses
  // the L0. It lies in the warm region, or anywhere in a large cold one.
  function automatic logic [39:0] one_block_footprint(int lane, bit cold = 1'b0);
    bit bc4;
    int block_x;
    int block_y;
    int base_y;
    logic [35:0] block;
    do begin
      bc4 = 1'($urandom_range(1, 0));
      block_x = cold ? $urandom_range(255, 0) : $urandom_range(31, 0);
      block_y = cold ? $urandom_range(255, 64) : $urandom_range(15, 0);
      base_y = (bc4 && !cold) ? 64 : 0;
      block = block_of(bc4 ? HANDLE_BC4 : HANDLE_BC1, MIP, 12'(4 * block_x), 12'(4 * block_y + base_y));
    end while (recently_used(lane, block));
    remember_block(lane, block);
    return at(bc4 ? HANDLE_BC4 : HANDLE_BC1, 4 * block_x + 2 * $urandom_range(1, 0),
              4 * block_y + base_y + 2 * $urandom_range(1, 0));
  endfunction

  // A footprint at x = y = 3 mod 4 in the warm region, which needs four new blocks.
  function automatic logic [39:0] four_block_footprint(int lane);
    bit bc4;
    int block_x;
    int block_y;
    bit used;
    do begin
      bc4 = 1'($urandom_range(1, 0));
      block_x = $urandom_range(30, 0);
      block_y = $urandom_range(14, 0);
      used = 1'b0;
      for (int corner = 0; corner < 4; corner++) begin
        used |= recently_used(lane, warm_block(bc4, block_x + corner % 2, block_y + corner / 2));
      end
    end while (used);
    for (int corner = 0; corner < 4; corner++) begin
      remember_block(lane, warm_block(bc4, block_x + corner % 2, block_y + corner / 2));
    end
    return at(bc4 ? HANDLE_BC4 : HANDLE_BC1, 4 * block_x + 3, 4 * block_y + (bc4 ? 64 : 0) + 3);
  endfunction

  // One footprint for every line of the warm region.
  task automatic warm_regions();
    logic [39:0] lanes [4];
    int count;
    count = 0;
    for (int line_y = 0; line_y < 16; line_y++) begin
      for (int line_x = 0; line_x < 16; line_x++) begin
        lanes[count % 4] = at(line_y < 8 ? HANDLE_BC1 : HANDLE_BC4, 8 * line_x + 4 * (count % 2), 8 * line_y);
        remember_block(count % 4, block_of(lanes[count % 4][39:28], MIP, lanes[count % 4][11:0],
                                           lanes[count % 4][23:12]));
        count++;
        if (count % 4 == 0) begin
          push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
        end
      end
    end
  endtask

  task automatic open_window();
    window_quads = 0;
    window_cycles = 0;
    window_open = 1'b1;
  endtask

  // vector check of the bench's own decoder against the reference model

  logic [579:0] decode_vectors [64];
  logic [175:0] footprint_vectors [64];

  task automatic check_vectors();
    int checked;
    checked = 0;
    for (int index = 0; index < 64; index++) begin
      decode_vectors[index] = 'x;
    end
    for (int index = 0; index < 64; index++) begin
      footprint_vectors[index] = 'x;
    end
    $readmemh("tests/cases/decode_vectors.hex", decode_vectors);
    $readmemh("tests/cases/footprint_vectors.hex", footprint_vectors);

    foreach (decode_vectors[index]) begin
      logic [579:0] vector;
      vector = decode_vectors[index];
      if ($isunknown(vector)) begin
        fail($sformatf("decode vector %0d missing", index));
      end else if (decode_block(vector[576], vector[575:512]) !== vector[511:0]) begin
        fail($sformatf("bench decoder differs from the reference model on block %h", vector[575:512]));
      end else begin
        checked++;
      end
    end
    foreach (footprint_vectors[index]) begin
      logic [175:0] vector;
      vector = footprint_vectors[index];
      if ($isunknown(vector)) begin
        fail($sformatf("footprint vector %0d missing", index));
      end else if (footprint(vector[167:128], int'(vector[175:168])) !== vector[127:0]) begin
        fail($sformatf("bench memory or footprint differs from the reference model at %h", vector[167:128]));
      end else begin
        checked++;
      end
    end
    $display("reference vectors checked: %0d", checked);
  endtask

  // tests

  task automatic read_counters(output logic [31:0] values [8]);
    for (int index = 0; index < 8; index++) begin
      reg_read(REG_REQUESTS + 12'(4 * index), values[index]);
    end
    $display("REQUESTS %0d L0_HITS %0d L0_MISSES %0d L1_HITS %0d L1_MISSES %0d REFILLS %0d PARKED %0d STALLS %0d",
             values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
  endtask

  // Blocks per cycle over the window, from the quads returned. The stream's own count of
  // blocks per quad is scaled by REFILLS, in case the L0 kept a quad longer than the
  // generator allows for.
  task automatic measure_refills(int quads, int blocks_per_quad, string figure);
    logic [31:0] values [8];
    real rate;

    for (int quad = 0; quad < quads; quad++) begin
      if (blocks_per_quad == 4) begin
        push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
      end else begin
        push_quad(four_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
      end
    end
    wait_cycles(300);
    $display("FIGURE %s_start_ns %0.1f", figure, $realtime);
    open_window();
    wait_cycles(2000);
    window_open = 1'b0;
    $display("FIGURE %s_end_ns %0.1f", figure, $realtime);
    wait_drained(3000);

    read_counters(values);
    rate = real'(blocks_per_quad) * real'(window_quads) / real'(window_cycles);
    rate = rate * real'(values[5]) / real'(blocks_per_quad * quads);
    $display("FIGURE %s_blocks_per_cycle %0.4f", figure, rate);
    if (blocks_per_quad == 4) begin
      $display("FIGURE parked_fraction %0.4f", values[5] == 0 ? 0.0 : real'(values[6]) / real'(values[5]));
    end

    if (values[0] != 32'(quads)) begin
      fail($sformatf("REQUESTS %0d, %0d quads were sent", values[0], quads));
    end
    if (rate < 0.9) begin
      fail($sformatf("%0.4f blocks per cycle, far below one", rate));
    end
    if (blocks_per_quad == 4 && values[6] > values[5] / 50) begin
      fail($sformatf("PARKED %0d of %0d refills in a stream of one block a footprint", values[6], values[5]));
    end
    if (values[4] != 0) begin
      fail($sformatf("%0d L1 misses in the warmed stream", values[4]));
    end
    if (values[5] != values[3] + values[4]) begin
      fail($sformatf("REFILLS %0d differs from the %0d bank requests", values[5], values[3] + values[4]));
    end
    if (values[5] < 32'(blocks_per_quad * quads * 99 / 100)) begin
      fail($sformatf("REFILLS %0d, the stream needs about %0d", values[5], blocks_per_quad * quads));
    end
  endtask

  task automatic test_workload();
    start_unit(9'h0A5, 32);
    warm_regions();
    wait_drained(3000);
    clear_counters();
    measure_refills(660, 4, "refill");
  endtask

  // Lane 0 needs four blocks for each footprint, the other lanes one, first in a random
  // stream and then in three fixed ones. The last two must reach 0.937, the lowest rate
  // measured over 1,003 such streams, of which the last is the lowest.
  // With +uneven_stream=FILE the run measures only that stream, without a floor.
  localparam real UNEVEN_FLOOR = 0.937;

  task automatic test_uneven();
    string path;
    string paths [$];
    string figures [$];
    real floors [$];

    watchdog_cycles = 40000;
    if ($value$plusargs("uneven_stream=%s", path)) begin
      paths = '{path};
      figures = '{"uneven_sample"};
      floors = '{0.0};
    end else begin
      start_unit(9'h0A5, 32);
      warm_regions();
      wait_drained(3000);
      clear_counters();
      measure_refills(380, 7, "uneven");
      paths = '{"tests/cases/uneven_stream.hex", "tests/cases/uneven_stream_parked.hex",
                "tests/cases/uneven_stream_lowest.hex"};
      figures = '{"uneven_fixed", "uneven_parked", "uneven_lowest"};
      floors = '{0.99, UNEVEN_FLOOR, UNEVEN_FLOOR};
    end

    // one call, so that the simulator builds the long task once
    foreach (paths[index]) begin
      measure_fixed_stream(paths[index], figures[index], floors[index]);
    end
  endtask

  // fixed stream, x and y of lanes 0 to 3 in each of 64 quads
  logic [11:0] fixed_points [512];

  function automatic logic [159:0] fixed_quad(int quad);
    logic [159:0] address;
    for (int lane = 0; lane < 4; lane++) begin
      address[40*lane +: 40] = {12'h042, 4'd0, fixed_points[8*quad + 2*lane + 1], fixed_points[8*quad + 2*lane]};
    end
    return address;
  endfunction

  // The stream warms the L1 in one pass and is then sent 12 times back to back. Its rate
  // runs from the texel transfer of the last quad of the first pass to that of the twelfth.
  task automatic measure_fixed_stream(string path, string figure, real floor);
    logic [31:0] values [8];
    logic [159:0] address;
    longint unsigned cycles;
    real rate;

    foreach (fixed_points[index]) begin
      fixed_points[index] = 'x;
    end
    $readmemh(path, fixed_points);
    foreach (fixed_points[index]) begin
      if ($isunknown(fixed_points[index])) begin
        fail($sformatf("%s: entry %0d missing", path, index));
        return;
      end
    end

    // REQUESTER and L2_CREDITS are locked once STARTED, so the stream starts after a core reset.
    core_reset_begin();
    wait_cycles(4);
    core_reset_end();
    wait_registers_ready();
    start_unit(9'h006, 16);

    // warm pass
    for (int quad = 0; quad < 64; quad++) begin
      address = fixed_quad(quad);
      push_quad(address[39:0], address[79:40], address[119:80], address[159:120]);
    end
    wait_drained(3000);
    clear_counters();

    // measured passes
    transfer_cycles.delete();
    transfer_log_open = 1'b1;
    for (int pass = 0; pass < 12; pass++) begin
      for (int quad = 0; quad < 64; quad++) begin
        address = fixed_quad(quad);
        push_quad(address[39:0], address[79:40], address[119:80], address[159:120]);
      end
    end
    wait_drained(12000);
    transfer_log_open = 1'b0;

    read_counters(values);
    if (transfer_cycles.size() != 12 * 64) begin
      fail($sformatf("%s: %0d texel transfers, expected %0d", path, transfer_cycles.size(), 12 * 64));
      return;
    end
    cycles = transfer_cycles[12 * 64 - 1] - transfer_cycles[64 - 1];
    rate = real'(11 * 64 * 7) / real'(cycles);
    $display("FIGURE %s_blocks_per_cycle %0.4f", figure, rate);

    if (values[4] != 0) begin
      fail($sformatf("%s: L1_MISSES %0d after the warm pass", path, values[4]));
    end
    if (values[1] != 0) begin
      fail($sformatf("%s: L0_HITS %0d, every footprint needs new blocks", path, values[1]));
    end
    if (values[5] != 32'(12 * 64 * 7)) begin
      fail($sformatf("%s: REFILLS %0d, expected %0d", path, values[5], 12 * 64 * 7));
    end
    if (rate < floor) begin
      fail($sformatf("%s: %0.4f blocks per cycle over %0d cycles, below %0.4f", path, rate, cycles, floor));
    end
  endtask

  // Every lane keeps to the four quads of one block, so after the first pass every
  // footprint, odd positions included, hits the L0.
  function automatic logic [39:0] hit_footprint(int lane);
    logic [11:0] handle;
    handle = lane % 2 ? HANDLE_BC4 : HANDLE_BC1;
    return at(handle, 16 * lane + $urandom_range(2, 0), 8 + $urandom_range(2, 0));
  endfunction

  task automatic test_hits();
    logic [31:0] l0_hits;
    logic [31:0] l0_misses;
    int stream_quads;

    start_unit(9'h011, 8);
    for (int quad_y = 0; quad_y < 2; quad_y++) begin
      for (int quad_x = 0; quad_x < 2; quad_x++) begin
        push_quad(at(HANDLE_BC1, 2 * quad_x, 8 + 2 * quad_y), at(HANDLE_BC4, 16 + 2 * quad_x, 8 + 2 * quad_y),
                  at(HANDLE_BC1, 32 + 2 * quad_x, 8 + 2 * quad_y), at(HANDLE_BC4, 48 + 2 * quad_x, 8 + 2 * quad_y));
      end
    end
    wait_drained(2000);
    clear_counters();

    // isolated quads, for the latency
    for (int quad = 0; quad < 16; quad++) begin
      push_quad(hit_footprint(0), hit_footprint(1), hit_footprint(2), hit_footprint(3), 1'b1);
      wait_drained(200);
    end

    // back-to-back quads, for the rate
    stream_quads = 1100;
    for (int quad = 0; quad < stream_quads; quad++) begin
      push_quad(hit_footprint(0), hit_footprint(1), hit_footprint(2), hit_footprint(3), 1'b1);
    end
    wait_cycles(40);
    open_window();
    wait_cycles(1000);
    window_open = 1'b0;
    $display("FIGURE hit_footprints_per_cycle %0.4f", 4.0 * real'(window_quads) / real'(window_cycles));
    wait_drained(2000);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    if (hit_latency_max > 5) begin
      fail($sformatf("all-hit quad took %0d cycles, the limit is 5", hit_latency_max));
    end
    if (4 * window_quads < 399 * window_cycles / 100) begin
      fail($sformatf("%0d quads in %0d cycles of L0 hits", window_quads, window_cycles));
    end
    if (hit_latency_count < 16) begin
      fail($sformatf("only %0d quads measured for latency", hit_latency_count));
    end

    reg_read(REG_L0_HITS, l0_hits);
    reg_read(REG_L0_MISSES, l0_misses);
    if (l0_hits != 32'(4 * (16 + stream_quads)) || l0_misses != 0) begin
      fail($sformatf("L0_HITS %0d and L0_MISSES %0d, expected %0d and 0", l0_hits, l0_misses, 4 * (16 + stream_quads)));
    end
  endtask

  // Lane 0 waits on an L2 miss at its head while the other lanes stream L0 misses
  // that hit the L1, first with tex_ready held low and then with it high.
  task automatic test_stall();
    start_unit(9'h1C3, 16);
    warm_regions();
    wait_drained(3000);
    l2_latency_min = 600;
    l2_latency_max = 650;

    for (int phase = 0; phase < 2; phase++) begin
      tex_ready_mode = phase == 0 ? 1 : 0;
      push_quad(at(HANDLE_BC1, 1024 + 64 * phase, 512), one_block_footprint(1), one_block_footprint(2),
                one_block_footprint(3));
      for (int quad = 0; quad < 40; quad++) begin
        push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
      end
      wait_cycles(500);
      if (expected.size() == 0) begin
        fail("the stalled lane did not hold the stream back");
      end
      $display("phase %0d: %0d quads held, %0d still to send", phase, expected.size(), quad_source.size());
      wait_cycles(250);
      tex_ready_mode = 2;
      wait_drained(3000);
    end
  endtask

  // Off, on with a rewritten texture, off again with quads in flight. Each lane
  // has used 7 sequence numbers before the first power-off.
  task automatic test_power();
    logic [31:0] status;

    l2_latency_min = 10;
    l2_latency_max = 40;
    start_unit(9'h042, 16);
    hold_power = 1'b1;
    for (int quad = 0; quad < 7; quad++) begin
      push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
    end
    wait_drained(2000);

    for (int cycle_count = 0; cycle_count < 2; cycle_count++) begin
      // power off, with a request waiting
      hold_power = 1'b0;
      reg_write(REG_CTRL, CTRL_ENABLE);
      wait_status(STATUS_ON, 1'b0, 200);

      // the drain returns every quad taken before POWER fell
      for (int waited = 0; waited < 3000 && expected.size() > 0; waited++) begin
        clk_step();
      end
      if (expected.size() != 0) begin
        fail($sformatf("%0d quads still outstanding after the power-down drain", expected.size()));
      end
      expect_off = 1'b1;
      wait_status(STATUS_TX_PWR_ACK, 1'b0, 200);
      reg_read(REG_STATUS, status);
      if (status[STATUS_TX_PWR_REQ] || status[STATUS_ON]) begin
        fail($sformatf("STATUS %h after power-off", status));
      end
      push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
      wait_cycles(100);
      if (expected.size() != 0 || !req_valid) begin
        fail("a request was taken while powered off");
      end
      expect_reg(REG_ID, ID_VALUE, '1);
      if (cycle_count == 1) begin
        break;
      end

      // the texture changes while the slices are off
      generation++;
      expect_off = 1'b0;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_POWER);
      wait_status(STATUS_ON, 1'b1, 200);
      hold_power = 1'b1;
      for (int quad = 0; quad < 20; quad++) begin
        push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
      end
      wait_drained(3000);

      // Revisit earlier blocks, which the power-off must have dropped. The next power-off
      // comes with these quads in flight, so the drain and the clamps see traffic.
      tex_ready_mode = 2;
      for (int quad = 0; quad < 20; quad++) begin
        push_quad(at(HANDLE_BC1, 4 * quad, 0), at(HANDLE_BC4, 4 * quad, 4), at(HANDLE_BC1, 4 * quad + 2, 8),
                  at(HANDLE_BC4, 4 * quad, 12));
      end
      wait_cycles(30);
      if (expected.size() == 0) begin
        fail("no quad in flight at the second power-off");
      end
      $display("power-off with %0d quads in flight and %0d waiting", expected.size(), quad_source.size());
      tex_ready_mode = 0;
    end

    // the waiting request stays unanswered while off
    quad_source.delete();

    power_down_acceptance();
  endtask

  task automatic offer_quads();
    while (quad_source.size() < 100) begin
      push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
    end
  endtask

  task automatic power_up();
    expect_off = 1'b0;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_POWER);
    wait_status(STATUS_ON, 1'b1, 200);
    hold_power = 1'b1;
  endtask

  // The write is served at the third clk edge after E1, or at the fourth after a metastable
  // crossing, and req_ready follows it within two cycles, so the count starts at the seventh.
  task automatic write_ctrl_counted(logic [31:0] value);
    stop_count = 0;
    fork
      reg_write(REG_CTRL, value);
      begin
        do begin
          @(posedge hclk);
        end while (!(hsel && htrans[1] && hready && hwrite && haddr == REG_CTRL));
        @(posedge hclk);
        repeat (6) @(posedge clk);
        #(DRIVE_DELAY);
        stop_count_open = 1'b1;
      end
    join
  endtask

  task automatic close_count(string name);
    for (int waited = 0; waited < 6000 && tx_pwr_req; waited++) begin
      clk_step();
    end
    stop_count_open = 1'b0;
    $display("%s: %0d quads accepted before tx_pwr_req fell", name, stop_count);
    if (tx_pwr_req) begin
      fail($sformatf("%s: tx_pwr_req never fell", name));
    end
    if (stop_count != 0) begin
      fail($sformatf("%s: %0d quads accepted between the write and the fall of tx_pwr_req", name, stop_count));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d quads outstanding after the power-down", name, expected.size()));
    end
    wait_status(STATUS_TX_PWR_ACK, 1'b0, 200);
    expect_off = 1'b1;
  endtask

  // Quads are offered in every cycle, and none may be taken from a write that asks for a
  // power-down, alone or behind an invalidate, until tx_pwr_req falls.
  task automatic power_down_acceptance();
    logic [31:0] control;

    // POWER written 0 during a power-up, which a slow regulator holds open
    hold_power = 1'b0;
    regulator_delay_ns = 300.0;
    offer_quads();
    expect_off = 1'b0;
    write_ctrl_counted(CTRL_ENABLE | CTRL_POWER);
    for (int waited = 0; waited < 100 && !tx_pwr_req; waited++) begin
      clk_step();
    end
    reg_write(REG_CTRL, CTRL_ENABLE);
    if (!tx_pwr_req || tx_pwr_ack) begin
      fail("POWER was written 0 outside the power-up");
    end
    close_count("POWER 0 during a power-up");
    regulator_delay_ns = 23.7;

    // POWER 0 and INVALIDATE in one write
    offer_quads();
    power_up();
    wait_cycles(100);
    if (expected.size() == 0) begin
      fail("no quad in flight at the write of POWER 0 and INVALIDATE");
    end
    hold_power = 1'b0;
    write_ctrl_counted(CTRL_ENABLE | CTRL_INVALIDATE);
    close_count("POWER 0 with INVALIDATE");

    // POWER 0 while an invalidate waits for slow L2 returns
    offer_quads();
    power_up();
    l2_latency_min = 300;
    l2_latency_max = 340;
    wait_cycles(100);
    hold_power = 1'b0;
    write_ctrl_counted(CTRL_ENABLE | CTRL_POWER | CTRL_INVALIDATE);
    reg_write(REG_CTRL, CTRL_ENABLE);
    reg_read(REG_CTRL, control);
    if (!control[2]) begin
      fail("the invalidate was done before POWER was written 0");
    end
    l2_latency_min = 10;
    l2_latency_max = 40;
    close_count("POWER 0 behind INVALIDATE");

    // back on, and the rest of the stream checked
    power_up();
    wait_drained(6000);
  endtask

  // Random walks across block edges at odd positions, one lane wrapping at 4095.
  task automatic test_walk();
    int position_x [4];
    int position_y [4];
    logic [39:0] lanes [4];
    logic [11:0] handles [4];

    l2_latency_min = 5;
    l2_latency_max = 60;
    tex_ready_mode = 2;
    tex_ready_percent = 75;
    request_gap_percent = 15;
    handles = '{HANDLE_BC1, HANDLE_BC4, HANDLE_BC1, HANDLE_BC4};
    position_x = '{3, 7, 11, 4093};
    position_y = '{3, 5, 7, 4093};
    start_unit(9'h155, 24);

    // each footprint steps back over the block edge that the one before crossed
    for (int step = 0; step < 8; step++) begin
      push_quad(at(HANDLE_BC1, 3 + 4 * step, 3), at(HANDLE_BC1, 2 + 4 * step, 3),
                at(HANDLE_BC4, 4095, 3 + 4 * step), at(HANDLE_BC4, 4094, 2 + 4 * step));
      push_quad(at(HANDLE_BC1, 2 + 4 * step, 2), at(HANDLE_BC1, 3 + 4 * step, 2),
                at(HANDLE_BC4, 4095, 2 + 4 * step), at(HANDLE_BC4, 4095, 4095));
    end

    for (int quad = 0; quad < 500; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        position_x[lane] = (position_x[lane] + $urandom_range(6, 0) - 3) & 12'hFFF;
        position_y[lane] = (position_y[lane] + $urandom_range(6, 0) - 3) & 12'hFFF;
        lanes[lane] = at(handles[lane], position_x[lane], position_y[lane]);
      end
      push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    wait_drained(8000);
  endtask

  // Core reset with L2 misses outstanding and a register write waiting, a request and an
  // access in the first cycle after, then a core reset while the acknowledge of a
  // power-off is still 1.
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    bit aborted;

    l2_latency_min = 150;
    l2_latency_max = 250;
    start_unit(9'h0F0, 32);
    for (int quad = 0; quad < 40; quad++) begin
      push_quad(at(HANDLE_BC1, 128 * quad, 0), at(HANDLE_BC4, 8, 8 * quad), one_block_footprint(2),
                at(HANDLE_BC1, 64 * quad + 8, 256));
    end
    wait_cycles(300);
    if (l2_outstanding == 0) begin
      fail("no L2 request outstanding at the core reset");
    end
    $display("core reset with %0d L2 lines and %0d quads outstanding", l2_outstanding, expected.size());

    // A CTRL write that powers off is waiting when the reset begins. Whichever way it
    // is answered, it must not be in effect after the reset.
    fork
      ahb_transfer(1'b1, REG_CTRL, CTRL_ENABLE, 3'd2, value, error, aborted);
      begin
        @(negedge hreadyout);
        core_reset_begin();
        quad_source.delete();
      end
    join
    $display("write waiting at the core reset answered %s", error ? "ERROR" : "OKAY");

    // access during the reset, then one waiting when the reset ends
    wait_cycles(12);
    expect_error(1'b0, REG_ID, 3'd2);
    expect_error(1'b1, REG_CTRL, 3'd2);

    // a request and an access in the first cycle after
    push_quad(at(HANDLE_BC1, 6, 6), at(HANDLE_BC1, 7, 6), at(HANDLE_BC4, 6, 7), at(HANDLE_BC4, 7, 7));
    wait_cycles(2);
    core_reset_end();
    fork
      begin
        ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, value, error, aborted);
        for (int retry = 0; retry < 8 && error; retry++) begin
          ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, value, error, aborted);
        end
        if (error || value !== ID_VALUE) begin
          fail($sformatf("ID after core reset: error %0d value %h", error, value));
        end
      end
      begin
        wait_cycles(50);
        if (expected.size() != 0) begin
          fail("a request was taken before ENABLE after the core reset");
        end
      end
    join

    // reset values
    expect_reg(REG_CTRL, CTRL_POWER, '1);
    expect_reg(REG_REQUESTER, 32'd0, '1);
    expect_reg(REG_L2_CREDITS, 32'd8, '1);
    expect_reg(REG_STATUS, 32'd0, 32'h5);
    for (logic [11:0] address = REG_REQUESTS; address <= REG_L1_MISSES; address += 12'h4) begin
      expect_reg(address, 32'd0, '1);
    end

    // traffic after the reset, with a new requester number
    l2_latency_min = 10;
    l2_latency_max = 80;
    start_unit(9'h13C, 12);
    for (int quad = 0; quad < 30; quad++) begin
      push_quad(at(HANDLE_BC1, 128 * quad, 0), at(HANDLE_BC4, 8, 8 * quad), one_block_footprint(2),
                one_block_footprint(3));
    end
    wait_drained(3000);

    // power-off, then a core reset while the regulator still acknowledges
    regulator_delay_ns = 300.0;
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait (!tx_pwr_req);
    wait_cycles(5);
    if (!tx_pwr_ack) begin
      fail("the regulator model dropped its acknowledge too early");
    end
    core_reset_begin();
    wait_cycles(4);
    core_reset_end();
    regulator_delay_ns = 23.7;
    wait_registers_ready();
    start_unit(9'h0C1, 8);
    for (int quad = 0; quad < 20; quad++) begin
      push_quad(one_block_footprint(0), one_block_footprint(1), one_block_footprint(2), one_block_footprint(3));
    end
    wait_drained(3000);
  endtask

  // Fabric resets in mid-traffic: one during a read, one with a transfer driven while
  // hresetn is low, each followed by an access in the first hclk cycle after, then
  // one-edge resets across the data phase of a read.
  task automatic test_fabric_reset();
    logic [31:0] value;
    bit error;
    bit aborted;

    l2_latency_min = 10;
    l2_latency_max = 90;
    tex_ready_mode = 2;
    tex_ready_percent = 80;
    start_unit(9'h0D7, 32);
    hold_power = 1'b1;
    for (int quad = 0; quad < 250; quad++) begin
      push_quad(one_block_footprint(0, 1'b1), one_block_footprint(1, 1'b1), one_block_footprint(2, 1'b1),
                one_block_footprint(3, 1'b1));
    end
    wait_cycles(400);

    for (int round = 0; round < 2; round++) begin
      fork
        begin
          if (round == 0) begin
            ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, value, error, aborted);
          end
        end
        begin
          hclk_step();
          hclk_step();
          hresetn = 1'b0;
          hclk_step();
          hclk_step();
          if (round == 1) begin
            // a write that powers off, driven while the slave is in reset, must be ignored
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = REG_CTRL;
            hwrite = 1'b1;
            hsize = 3'd2;
            hclk_step();
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = 32'd0;
          end
          hclk_step();
          hclk_step();
          hresetn = 1'b1;

          // access in the first cycle after
          ahb_transfer(1'b0, REG_REQUESTER, 32'd0, 3'd2, value, error, aborted, 1'b1);
        end
      join
      if (error || value !== 32'h0D7) begin
        fail($sformatf("REQUESTER after fabric reset: error %0d value %h", error, value));
      end
      expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_POWER, '1);
      expect_reg(REG_STATUS, 32'h1B, 32'h1B);
      wait_cycles(300);
    end

    // one-edge resets at each point of a read's data phase
    for (int data_cycles = 0; data_cycles < 7; data_cycles++) begin
      fabric_reset_pulse(data_cycles, 32'h0D7);
      wait_cycles(20);
    end
    wait_drained(6000);
  endtask

  // A read of ID is cut by a fabric reset of one hclk edge after data_cycles cycles of its
  // data phase, and REQUESTER is read in the first cycle after. The acknowledge for ID may
  // still be on its way then, and must not complete the REQUESTER read with ID's value.
  task automatic fabric_reset_pulse(int data_cycles, logic [31:0] requester);
    logic [31:0] value;
    bit error;
    bit aborted;
    bit completed;
    longint unsigned start_cycle;
    int data_phase;

    hclk_step();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = REG_ID;
    hwrite = 1'b0;
    hsize = 3'd2;
    if (!hreadyout) begin
      fail("slave busy before the cut read");
    end
    hclk_step();
    hsel = 1'b0;
    htrans = 2'b00;
    completed = 1'b0;
    for (int step = 0; step < data_cycles && !completed; step++) begin
      if (hreadyout) begin
        completed = 1'b1;
        if (hresp || hrdata !== ID_VALUE) begin
          fail($sformatf("ID before the fabric reset: hresp %0d hrdata %h", hresp, hrdata));
        end
      end
      hclk_step();
    end

    hresetn = 1'b0;
    hclk_step();
    hresetn = 1'b1;
    if (!hreadyout || hresp) begin
      fail($sformatf("after a one-edge fabric reset hreadyout %0d hresp %0d", hreadyout, hresp));
    end

    start_cycle = hclk_cycle;
    ahb_transfer(1'b0, REG_REQUESTER, 32'd0, 3'd2, value, error, aborted, 1'b1);
    data_phase = int'(hclk_cycle - start_cycle);
    $display("fabric reset after %0d data cycles, read %0s: next access %0d hclk cycles", data_cycles,
             completed ? "done" : "cut", data_phase);
    if (error || value !== requester) begin
      fail($sformatf("REQUESTER after a fabric reset %0d cycles into a read: error %0d value %h", data_cycles,
                     error, value));
    end
    if (data_phase < 8 || data_phase > 12) begin
      fail($sformatf("first access after a fabric reset took %0d hclk cycles, not 8 to 12", data_phase));
    end
  endtask

  // A footprint at quad position quad (0 to 3) of block block (0 to 3) of a line given by
  // bank {y[3], x[3]}, set {y[6:4], x[6:4]} and a tag number that sets x[11:7] and y[11:7].
  function automatic logic [39:0] line_block(logic [11:0] handle, int bank, int set, int tag, int block,
                                             int quad = 0);
    int x;
    int y;
    x = 128 * (tag % 32) + 16 * (set % 8) + 8 * (bank % 2) + 4 * (block % 2) + 2 * (quad % 2);
    y = 128 * (tag / 32) + 16 * (set / 8) + 8 * (bank / 2) + 4 * (block / 2) + 2 * (quad / 2);
    return at(handle, x, y);
  endfunction

  function automatic int l2_line_index(logic [39:0] address);
    foreach (l2_lines[index]) begin
      if (l2_lines[index] == line_of(address)) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic begin_phase(int latency);
    wait_drained(3000);
    l2_latency_min = latency;
    l2_latency_max = latency + 40;
    clear_counters();
    l2_lines.delete();
    l2_phase_peak = 0;
  endtask

  task automatic expect_l2_lines(int count, string phase);
    if (l2_lines.size() != count) begin
      fail($sformatf("%s: %0d L2 requests, expected %0d", phase, l2_lines.size(), count));
    end
  endtask

  task automatic expect_busy(string phase);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[STATUS_DRAINED]) begin
      fail($sformatf("%s: STATUS.DRAINED is 1 with %0d quads outstanding", phase, expected.size()));
    end
  endtask

  // Resident lines for the directed cases. Lane k loads line R(k) in bank 0, set 60 + k,
  // and the BC4 lines H in every bank at sets 50 to 55, each through quad 3 of block 0,
  // which no later footprint uses.
  function automatic logic [39:0] resident(int lane, int block);
    return line_block(HANDLE_BC1, 0, 60 + lane, 0, block);
  endfunction

  task automatic load_resident_lines();
    push_quad(line_block(HANDLE_BC1, 0, 60, 0, 0, 3), line_block(HANDLE_BC1, 0, 61, 0, 0, 3),
              line_block(HANDLE_BC1, 0, 62, 0, 0, 3), line_block(HANDLE_BC1, 0, 63, 0, 0, 3));
    for (int set = 50; set < 56; set++) begin
      push_quad(line_block(HANDLE_BC4, 0, set, 0, 0, 3), line_block(HANDLE_BC4, 1, set, 0, 0, 3),
                line_block(HANDLE_BC4, 2, set, 0, 0, 3), line_block(HANDLE_BC4, 3, set, 0, 0, 3));
    end
    wait_drained(3000);
  endtask

  // Five missing lines in one set of bank 0: the fifth finds every way reserved and goes to
  // the retry register, and four hits queue behind it. Three lanes then ask bank 0 for quad
  // 25 and one for quad 26, and all four wait for a bank credit, so the three older
  // requests must reach the bank, and the L2, first. Quad 25 (binary 11001) sits in lane
  // queue entry 9, so a lane that sends a wrong number for it loses its place.
  task automatic case_set_full();
    logic [39:0] older [4];
    logic [39:0] younger;
    int younger_index;

    begin_phase(300);
    push_quad(line_block(HANDLE_BC1, 0, 20, 0, 0), line_block(HANDLE_BC1, 0, 20, 1, 0),
              line_block(HANDLE_BC1, 0, 20, 2, 0), line_block(HANDLE_BC1, 0, 20, 3, 0));
    wait_cycles(40);
    push_quad(line_block(HANDLE_BC1, 0, 20, 4, 0), line_block(HANDLE_BC1, 0, 20, 1, 0),
              line_block(HANDLE_BC1, 0, 20, 2, 0), line_block(HANDLE_BC1, 0, 20, 3, 0));
    wait_cycles(10);
    push_quad(resident(0, 1), resident(1, 1), resident(2, 1), resident(3, 1));
    wait_cycles(10);
    older[0] = line_block(HANDLE_BC1, 0, 24, 0, 0);
    older[1] = line_block(HANDLE_BC1, 0, 25, 0, 0);
    older[3] = line_block(HANDLE_BC1, 0, 26, 0, 0);
    younger = line_block(HANDLE_BC1, 0, 27, 0, 0);
    push_quad(older[0], older[1], resident(2, 1), older[3]);
    push_quad(older[0], older[1], younger, older[3]);
    wait_cycles(60);
    expect_busy("set case");
    wait_drained(4000);

    check_counters(5, 0, 20, 4, 9, 13);
    expect_l2_lines(9, "set case");
    younger_index = l2_line_index(younger);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2 && l2_line_index(older[lane]) > younger_index) begin
        fail($sformatf("set case: lane %0d's request for quad 25 reached the L2 after lane 2's for quad 26", lane));
      end
    end
  endtask

  // Sixteen requests for one missing line of bank 0 fill the waiter table, so a request for
  // a second line goes to the retry register, with a hit queued behind it.
  task automatic case_waiters_full();
    logic [39:0] lanes [4];

    begin_phase(300);
    for (int quad = 0; quad < 4; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = line_block(HANDLE_BC4, 0, 1, 0, (lane + quad) % 4);
      end
      push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    wait_cycles(40);
    lanes[0] = line_block(HANDLE_BC4, 0, 2, 0, 0);
    push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    wait_cycles(10);
    lanes[1] = resident(1, 2);
    push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    wait_drained(4000);

    check_counters(6, 0, 24, 1, 17, 18);
    expect_l2_lines(2, "waiter case");
  endtask

  // Nine missing lines of bank 0 in different sets: the ninth waits for a free tracker
  // entry, with a hit queued behind it, so no more than eight lines are ever outstanding.
  task automatic case_entries_full();
    logic [39:0] lanes [4];

    begin_phase(300);
    for (int quad = 0; quad < 2; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = line_block(HANDLE_BC1, 0, 8 + 4 * quad + lane, 1, 0);
      end
      push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    wait_cycles(40);
    lanes[0] = line_block(HANDLE_BC1, 0, 16, 1, 0);
    push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    wait_cycles(10);
    lanes[2] = resident(2, 2);
    push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    wait_drained(4000);

    check_counters(4, 0, 16, 1, 9, 10);
    expect_l2_lines(9, "tracker case");
    if (l2_phase_peak != 8) begin
      fail($sformatf("tracker case: %0d L2 requests outstanding at most, expected 8", l2_phase_peak));
    end
  endtask

  // A stream of L1 hits across all banks, as in the workload, keeps hits waiting in stage C
  // for a result credit, and every sixth quad one lane misses a new line with a short L2
  // latency, so fills arrive under those hits. Each hit must count once. Lane k takes block k
  // of the lines H, and every footprint is a new quad for its lane.
  task automatic case_fill_under_hits();
    logic [39:0] lanes [4];
    int bank;
    int visit;

    begin_phase(8);
    tex_ready_mode = 2;
    tex_ready_percent = 90;
    for (int quad = 0; quad < 60; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank = (lane + quad) % 4;
        visit = quad / 4;
        if (quad % 6 == 0 && lane == (quad / 6) % 4) begin
          lanes[lane] = line_block(HANDLE_BC4, bank, 40 + quad / 6, 0, 0);
        end else begin
          lanes[lane] = line_block(HANDLE_BC4, bank, 50 + visit % 6, 0, lane, visit / 6);
        end
      end
      push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    wait_drained(3000);
    tex_ready_mode = 0;

    check_counters(60, 0, 240, 230, 10, 240);
  endtask

  // One quad sent with the unit drained, so that it is the only one in flight. Its texels
  // must come exactly base cycles after the request, plus the L2 round trip when it takes a
  // line from the L2.
  task automatic isolated_quad(logic [39:0] lanes [4], int lines, int base, string path);
    int measured;
    int expected_latency;

    wait_drained(3000);
    wait_status(STATUS_DRAINED, 1'b1, 50);
    l2_round_trips.delete();
    measured = hit_latency_count;
    push_quad(lanes[0], lanes[1], lanes[2], lanes[3], 1'b1);
    wait_drained(3000);

    if (hit_latency_count != measured + 1) begin
      fail($sformatf("%s: quad not measured as isolated", path));
      return;
    end
    if (l2_round_trips.size() != lines) begin
      fail($sformatf("%s: %0d L2 returns, expected %0d", path, l2_round_trips.size(), lines));
      return;
    end
    expected_latency = base + (lines > 0 ? l2_round_trips[0] : 0);
    $display("%s: L2 round trip %0d, texels after %0d cycles, expected %0d", path,
             lines > 0 ? l2_round_trips[0] : 0, isolated_latency, expected_latency);
    if (isolated_latency != expected_latency) begin
      fail($sformatf("%s: texels %0d cycles after the request, expected %0d", path, isolated_latency,
                     expected_latency));
    end
  endtask

  // Isolated quads in which one lane misses the L1 and the other three hit their L0 take
  // 25 + T cycles. A second quad takes another block of the same line, an L1 hit, in 18.
  // Every lane misses in bank 0 first and then in the banks in turn.
  task automatic case_isolated_latency();
    logic [39:0] hit_lanes [4];
    logic [39:0] lanes [4];
    int bank;
    int set;

    tex_ready_mode = 0;
    l2_latency_min = 20;
    l2_latency_max = 60;
    for (int lane = 0; lane < 4; lane++) begin
      hit_lanes[lane] = line_block(HANDLE_BC1, lane, 0, 96, 0);
    end
    push_quad(hit_lanes[0], hit_lanes[1], hit_lanes[2], hit_lanes[3]);
    wait_drained(3000);
    clear_counters();

    for (int round = 0; round < 2; round++) begin
      for (int miss_lane = 0; miss_lane < 4; miss_lane++) begin
        bank = (round == 0) ? 0 : 3 - miss_lane;
        set = 4 * round + miss_lane;
        lanes = hit_lanes;
        lanes[miss_lane] = line_block(HANDLE_BC4, bank, set, 97, 0);
        isolated_quad(lanes, 1, 25, $sformatf("lane %0d L1 miss in bank %0d", miss_lane, bank));
        lanes[miss_lane] = line_block(HANDLE_BC4, bank, set, 97, 1);
        isolated_quad(lanes, 0, 18, $sformatf("lane %0d L1 hit in bank %0d", miss_lane, bank));
      end
    end

    check_counters(16, 48, 16, 8, 8, 16);
  endtask

  // Directed cases first, with a long L2 latency, then lines that collide at random:
  // many lines of one bank and set, and lanes that share lines. Isolated quads close the
  // run, for the miss and hit latency.
  task automatic test_l1_miss();
    logic [31:0] l1_misses;
    logic [31:0] l1_hits;
    logic [39:0] lanes [4];
    int lines_before;

    watchdog_cycles = 30000;
    l2_latency_min = 20;
    l2_latency_max = 40;
    start_unit(9'h07E, 63);
    load_resident_lines();
    for (int quad = 0; quad < 15; quad++) begin
      push_quad(line_block(HANDLE_BC1, 0, 60, 0, 0, 3), line_block(HANDLE_BC1, 0, 61, 0, 0, 3),
                line_block(HANDLE_BC1, 0, 62, 0, 0, 3), line_block(HANDLE_BC1, 0, 63, 0, 0, 3));
    end
    wait_drained(3000);
    if (requests_accepted != 22) begin
      fail($sformatf("%0d quads before the set case, which needs 22", requests_accepted));
    end
    case_set_full();
    case_waiters_full();
    case_entries_full();
    case_fill_under_hits();

    l2_latency_min = 60;
    l2_latency_max = 130;
    wait_drained(3000);
    clear_counters();
    lines_before = l2_taken;
    for (int quad = 0; quad < 120; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        case ($urandom_range(7, 0))
          // bank 0, set 0, one of twelve tags
          0: lanes[lane] = at(HANDLE_BC1, 128 * $urandom_range(11, 0) + 2 * $urandom_range(3, 0),
                              2 * $urandom_range(3, 0));
          // one of six lines shared by every lane
          1, 2: lanes[lane] = at(HANDLE_BC4, 8 * $urandom_range(5, 0) + 2 * $urandom_range(3, 0),
                                 16 + 2 * $urandom_range(3, 0));
          // a spread of lines in every bank
          default: lanes[lane] = at(quad % 2 ? HANDLE_BC4 : HANDLE_BC1, 2 * $urandom_range(255, 0),
                                    2 * $urandom_range(63, 0) + 64);
        endcase
      end
      push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    wait_cycles(400);
    $display("peak L2 outstanding %0d", l2_peak_outstanding);
    tex_ready_mode = 2;
    tex_ready_percent = 60;
    wait_drained(8000);
    reg_read(REG_L1_MISSES, l1_misses);
    reg_read(REG_L1_HITS, l1_hits);
    $display("L1_MISSES %0d L1_HITS %0d L2 lines %0d", l1_misses, l1_hits, l2_taken - lines_before);
    if (l1_misses < 32'(l2_taken - lines_before)) begin
      fail($sformatf("L1_MISSES %0d below the %0d lines fetched", l1_misses, l2_taken - lines_before));
    end
    if (l1_misses == 32'(l2_taken - lines_before)) begin
      fail("no bank request joined an outstanding miss");
    end

    case_isolated_latency();
  endtask

  // One L2 credit, returned late.
  task automatic test_credits();
    logic [31:0] count;

    l2_latency_min = 5;
    l2_latency_max = 20;
    l2_credit_delay = 25;
    start_unit(9'h101, 1);
    expect_reg(REG_L2_CREDIT_COUNT, 32'd1, 32'h7F);
    for (int quad = 0; quad < 12; quad++) begin
      push_quad(at(HANDLE_BC1, 8 * quad, 0), at(HANDLE_BC4, 8 * quad, 8), at(HANDLE_BC1, 8 * quad, 16),
                at(HANDLE_BC4, 4 * quad, 24));
    end
    wait_cycles(200);
    if (l2_peak_outstanding > 1) begin
      fail($sformatf("%0d L2 requests outstanding on one credit", l2_peak_outstanding));
    end
    tex_ready_mode = 2;
    tex_ready_percent = 50;
    wait_drained(9000);
    wait_cycles(60);
    expect_reg(REG_L2_CREDIT_COUNT, 32'd1, 32'h7F);
  endtask

  // The texture is rewritten in mid-traffic and then invalidated. Quads accepted after
  // the INVALIDATE write completes must show the new data.
  task automatic test_invalidate();
    logic [31:0] control;
    logic [39:0] lanes [4];

    l2_latency_min = 10;
    l2_latency_max = 60;
    tex_ready_mode = 2;
    tex_ready_percent = 85;
    start_unit(9'h1F0, 20);

    for (int round = 0; round < 2; round++) begin
      for (int quad = 0; quad < 250; quad++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lanes[lane] = at(lane % 2 ? HANDLE_BC4 : HANDLE_BC1, $urandom_range(23, 0), $urandom_range(23, 0));
        end
        push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
      end
      wait_cycles(400);

      // quads in flight may show either generation until the invalidate
      generation_old = generation;
      generation++;
      either_window = 1'b1;
      foreach (expected[index]) begin
        expected[index].either = 1'b1;
        expected[index].texels_old = expected[index].texels;
        expected[index].texels = quad_texels(expected[index].address, generation);
      end
      wait_cycles(50);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_POWER | CTRL_INVALIDATE);
      either_window = 1'b0;
      for (int poll = 0; poll < 200; poll++) begin
        reg_read(REG_CTRL, control);
        if (!control[2]) begin
          break;
        end
      end
      if (control[2]) begin
        fail("INVALIDATE never completed");
      end
      wait_drained(6000);
    end

    // invalidate while idle
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_POWER | CTRL_INVALIDATE);
    wait_status(STATUS_INVALIDATING, 1'b0, 100);
    expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_POWER, '1);
  endtask

  task automatic check_counters(int requests, int l0_hits, int l0_misses, int l1_hits, int l1_misses, int refills);
    if (requests_accepted != longint'(requests)) begin
      fail($sformatf("%0d quads were taken, the test sent %0d", requests_accepted, requests));
    end
    expect_reg(REG_REQUESTS, 32'(requests), '1);
    expect_reg(REG_L0_HITS, 32'(l0_hits), '1);
    expect_reg(REG_L0_MISSES, 32'(l0_misses), '1);
    expect_reg(REG_L1_HITS, 32'(l1_hits), '1);
    expect_reg(REG_L1_MISSES, 32'(l1_misses), '1);
    expect_reg(REG_REFILLS, 32'(refills), '1);
    expect_reg(REG_STALLS, 32'(stall_cycles), '1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] parked;
    logic [31:0] l1_hits;
    logic [31:0] l1_misses;
    bit error;
    bit aborted;

    // reset values
    expect_reg(REG_ID, ID_VALUE, '1);
    expect_reg(REG_CTRL, CTRL_POWER, '1);
    expect_reg(REG_REQUESTER, 32'd0, '1);
    expect_reg(REG_L2_CREDITS, 32'd8, '1);
    expect_reg(REG_STATUS, 32'd0, 32'h5);
    for (logic [11:0] address = REG_REQUESTS; address <= REG_STALLS; address += 12'h4) begin
      expect_reg(address, 32'd0, '1);
    end

    // writable until STARTED
    reg_write(REG_REQUESTER, 32'hFFFF_FE5A);
    expect_reg(REG_REQUESTER, 32'h05A, '1);
    reg_write(REG_L2_CREDITS, 32'hFFFF_FFC6);
    expect_reg(REG_L2_CREDITS, 32'h06, '1);

    // nothing is taken before ENABLE
    push_quad(at(HANDLE_BC1, 0, 0), at(HANDLE_BC1, 4, 0), at(HANDLE_BC4, 0, 4), at(HANDLE_BC4, 4, 4));
    wait_cycles(200);
    if (expected.size() != 0) begin
      fail("a request was taken before ENABLE");
    end
    start_unit(9'h1A5, 5);
    expect_reg(REG_STATUS, 32'h1B, 32'h1F);
    wait_drained(2000);
    expect_reg(REG_L2_CREDIT_COUNT, 32'd5, 32'h7F);

    // ignored once STARTED
    reg_write(REG_REQUESTER, 32'h0FF);
    reg_write(REG_L2_CREDITS, 32'h3);
    expect_reg(REG_REQUESTER, 32'h1A5, '1);
    expect_reg(REG_L2_CREDITS, 32'h5, '1);

    // event counters: six quads of new lines, the same six again from the L0, then
    // six quads of other blocks in the same lines
    clear_counters();
    for (int quad = 0; quad < 6; quad++) begin
      push_quad(at(HANDLE_BC1, 16 * quad, 32), at(HANDLE_BC1, 16 * quad, 48), at(HANDLE_BC4, 16 * quad, 64),
                at(HANDLE_BC4, 16 * quad, 80));
    end
    wait_drained(2000);
    for (int quad = 0; quad < 6; quad++) begin
      push_quad(at(HANDLE_BC1, 16 * quad + 2, 34), at(HANDLE_BC1, 16 * quad, 48), at(HANDLE_BC4, 16 * quad, 64),
                at(HANDLE_BC4, 16 * quad, 80));
    end
    wait_drained(2000);
    for (int quad = 0; quad < 6; quad++) begin
      push_quad(at(HANDLE_BC1, 16 * quad + 4, 32), at(HANDLE_BC1, 16 * quad + 4, 52), at(HANDLE_BC4, 16 * quad, 68),
                at(HANDLE_BC4, 16 * quad + 6, 86));
    end
    wait_drained(2000);
    check_counters(18, 18, 54, 30, 24, 54);
    reg_read(REG_PARKED, parked);
    if (parked > 54) begin
      fail($sformatf("PARKED %0d above the 54 blocks refilled", parked));
    end

    // Each lane sends footprint A across a block edge and then A', which needs only the
    // second block of A and shares its request, so four pairs make 8 requests a lane.
    clear_counters();
    for (int pair = 0; pair < 4; pair++) begin
      push_quad(at(HANDLE_BC1, 8 * pair + 3, 200), at(HANDLE_BC4, 8 * pair + 3, 208), at(HANDLE_BC1, 8 * pair + 3, 216),
                at(HANDLE_BC4, 8 * pair + 3, 224));
      push_quad(at(HANDLE_BC1, 8 * pair + 4, 200), at(HANDLE_BC4, 8 * pair + 4, 208), at(HANDLE_BC1, 8 * pair + 4, 216),
                at(HANDLE_BC4, 8 * pair + 4, 224));
    end
    wait_drained(2000);
    expect_reg(REG_L0_MISSES, 32'd32, '1);
    expect_reg(REG_REFILLS, 32'd32, '1);
    reg_read(REG_L1_HITS, l1_hits);
    reg_read(REG_L1_MISSES, l1_misses);
    if (l1_hits + l1_misses != 32'd32) begin
      fail($sformatf("L1_HITS %0d and L1_MISSES %0d, expected 32 bank requests", l1_hits, l1_misses));
    end

    // Each lane fills its L0 from a footprint at odd x and y (four quads of one block),
    // takes another block, and comes back to the quad at x + 1, y + 1, which must hit
    // although the last block taken is a different one. All-hit quads first move the
    // lane queues on, so that the last footprint uses queue entry 0.
    while ((quads_total + 2) % 16 != 0) begin
      push_quad(at(HANDLE_BC1, 28, 200), at(HANDLE_BC4, 28, 208), at(HANDLE_BC1, 28, 216), at(HANDLE_BC4, 28, 224));
      wait_drained(1000);
    end
    clear_counters();
    for (int step = 0; step < 3; step++) begin
      logic [39:0] lanes [4];
      for (int lane = 0; lane < 4; lane++) begin
        case (step)
          0: lanes[lane] = at(HANDLE_BC1, 401 + 16 * lane, 241);
          1: lanes[lane] = at(HANDLE_BC1, 409 + 16 * lane, 241);
          default: lanes[lane] = at(HANDLE_BC1, 402 + 16 * lane, 242);
        endcase
      end
      push_quad(lanes[0], lanes[1], lanes[2], lanes[3]);
      wait_drained(2000);
    end
    check_counters(3, 4, 8, 0, 8, 8);

    // a write clears a counter
    reg_write(REG_REQUESTS, 32'h1234_5678);
    expect_reg(REG_REQUESTS, 32'd0, '1);
    clear_counters();

    // ERROR responses
    expect_error(1'b0, REG_ID, 3'd0);
    expect_error(1'b0, REG_ID, 3'd1);
    expect_error(1'b1, REG_CTRL, 3'd0);
    expect_error(1'b0, 12'h002, 3'd2);
    expect_error(1'b1, 12'h006, 3'd2);
    expect_error(1'b0, 12'h018, 3'd2);
    expect_error(1'b0, 12'h040, 3'd2);
    expect_error(1'b1, 12'hFFC, 3'd2);
    expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_POWER, '1);

    // a read-only register keeps its value, whatever the response
    ahb_transfer(1'b1, REG_ID, 32'h0, 3'd2, value, error, aborted);
    expect_reg(REG_ID, ID_VALUE, '1);

    // clearing ENABLE stops acceptance, setting it again does not reload the credits
    reg_write(REG_CTRL, CTRL_POWER);
    enable_written = 1'b0;
    push_quad(at(HANDLE_BC1, 200, 200), at(HANDLE_BC1, 204, 200), at(HANDLE_BC4, 200, 204), at(HANDLE_BC4, 204, 204));
    wait_cycles(150);
    if (expected.size() != 0) begin
      fail("a request was taken with ENABLE clear");
    end
    expect_reg(REG_STATUS, 32'h3B, 32'h3F);
    enable_written = 1'b1;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_POWER);
    wait_drained(2000);
    expect_reg(REG_L2_CREDIT_COUNT, 32'd5, 32'h7F);
  endtask

  // Event counters against each other and against the bench's own counts. Every bank
  // request gives exactly one refill, and every footprint is an L0 hit or a miss.
  task automatic check_counter_totals();
    logic [31:0] values [8];
    for (int index = 0; index < 8; index++) begin
      reg_read(REG_REQUESTS + 12'(4 * index), values[index]);
    end
    if (values[0] != 32'(requests_accepted)) begin
      fail($sformatf("REQUESTS %0d, the bench saw %0d transfers", values[0], requests_accepted));
    end
    if (values[1] + values[2] != 4 * values[0]) begin
      fail($sformatf("L0_HITS %0d and L0_MISSES %0d for %0d quads", values[1], values[2], values[0]));
    end
    if (values[3] + values[4] != values[5]) begin
      fail($sformatf("L1_HITS %0d and L1_MISSES %0d for %0d refills", values[3], values[4], values[5]));
    end
    if (values[6] > values[5]) begin
      fail($sformatf("PARKED %0d above REFILLS %0d", values[6], values[5]));
    end
    if (!req_valid && values[7] != 32'(stall_cycles)) begin
      fail($sformatf("STALLS %0d, the bench saw %0d", values[7], stall_cycles));
    end
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 10);
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    hclk_cycle = 0;
    watchdog_cycles = 20000;
    rst_n = 1'b0;
    hresetn = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    request_measure = 1'b0;
    tex_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    l2_latency_min = 8;
    l2_latency_max = 40;
    l2_credit_delay = 2;
    generation = 0;
    generation_old = 0;
    l2_requester = '0;
    l2_credit_load = 1'b0;
    l2_credit_init = 0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    core_reset_seen = 1'b0;
    enable_written = 1'b0;
    expect_off = 1'b0;
    hold_power = 1'b0;
    ack_low_cycles = 0;
    ack_high_cycles = 0;
    ack_clear_since_reset = 1'b0;
    tx_pwr_req_last = 1'b0;
    request_gap_percent = 0;
    requests_accepted = 0;
    quads_total = 0;
    stall_cycles = 0;
    tex_ready_mode = 0;
    tex_ready_percent = 100;
    either_window = 1'b0;
    head_valid_seen = 1'b0;
    head_valid_cycle = 0;
    quads_checked = 0;
    hit_latency_max = 0;
    hit_latency_count = 0;
    isolated_latency = 0;
    progress_cycles = 0;
    tex_hold_valid = 1'b0;
    tex_hold_data = '0;
    window_open = 1'b0;
    window_cycles = 0;
    window_quads = 0;
    transfer_log_open = 1'b0;
    stop_count_open = 1'b0;
    stop_count = 0;
    l2_phase_peak = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
    check_vectors();

    // both resets, the fabric's released first
    repeat (12) clk_step();
    hclk_step();
    hresetn = 1'b1;
    repeat (3) clk_step();
    rst_n = 1'b1;
    wait_registers_ready();

    case (test_name)
      "workload": test_workload();
      "uneven": test_uneven();
      "hits": test_hits();
      "stall": test_stall();
      "power": test_power();
      "walk": test_walk();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "l1_miss": test_l1_miss();
      "credits": test_credits();
      "invalidate": test_invalidate();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every run ends idle
    check_counter_totals();
    if (!expect_off) begin
      wait_drained(4000);
      wait_status(STATUS_DRAINED, 1'b1, 50);
      expect_reg(REG_STATUS, 32'h20, 32'h24);
    end
    finish_run();
  end

  // hclk count, hreadyout during fabric reset

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
    if (!hresetn) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
      if (fabric_reset_edges >= 1 && !hreadyout) begin
        fail("hreadyout is 0 during fabric reset");
      end
    end else begin
      fabric_reset_edges <= 0;
    end
  end

endmodule
