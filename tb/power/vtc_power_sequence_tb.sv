// Off-on-off power sequence of the vtc_top netlist with traffic, four-state
`timescale 1ns/1ps
module vtc_power_sequence_tb;

  localparam int MAX_QUADS = 1024;
  localparam int MAX_LINES = 4096;
  localparam int WATCHDOG_CYCLES = 12000;

  // Regulator timing in ns. The rail is dropped as soon as the acknowledge
  // falls, which is the earliest the handshake rules allow.
  localparam real RAIL_UP_DELAY = 30.0;
  localparam real ACK_UP_DELAY = 12.0;
  localparam real ACK_DOWN_DELAY = 25.0;

  localparam int L2_LATENCY_MIN = 4;
  localparam int L2_LATENCY_SPAN = 32;
  localparam int L2_CREDIT_DELAY = 2;
  localparam int OFF_CYCLES = 200;
  localparam int STALL_CYCLES = 150;
  localparam int STREAM_TIMEOUT = 2000;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REQUESTER = 12'h00C;
  localparam logic [11:0] REG_L2_CREDITS = 12'h010;
  localparam logic [11:0] REG_L2_CREDIT_COUNT = 12'h014;
  localparam logic [11:0] REG_REQUESTS = 12'h020;
  localparam logic [11:0] REG_L0_HITS = 12'h024;
  localparam logic [11:0] REG_L1_MISSES = 12'h030;
  localparam logic [11:0] REG_REFILLS = 12'h034;
  localparam logic [11:0] REG_PARKED = 12'h038;
  localparam logic [11:0] REG_STALLS = 12'h03C;

  localparam logic [8:0] REQUESTER = 9'h1A5;
  localparam int L2_CREDITS = 8;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // ports
  logic          req_valid = 1'b0;
  logic [159:0]  req_addr = '0;
  logic          tex_ready = 1'b1;
  logic          l2_req_credit = 1'b0;
  logic          l2_rsp_valid = 1'b0;
  logic [4:0]    l2_rsp_tag = '0;
  logic [255:0]  l2_rsp_data = '0;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [31:0]   hwdata = '0;
  logic          tx_pwr_ack = 1'b0;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;

  wire           req_ready;
  wire           tex_valid;
  wire [511:0]   tex_data;
  wire           l2_req_valid;
  wire [47:0]    l2_req_data;
  wire           hreadyout;
  wire           hresp;
  wire [31:0]    hrdata;
  wire           tx_pwr_req;
  wire [39:0]    scan_out;
  wire           hready = hreadyout;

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

  // Domain list, state access and isolation cells, written from the UPF and
  // the netlists by scripts/power_sequence.py.
  `include "power_intent.vh"

  // vectors
  logic [675:0] quad_table [0:MAX_QUADS-1];
  logic [547:0] line_table [0:MAX_LINES-1];
  integer quad_count = 0;
  integer warm_up_count = 0;
  integer line_count = 0;
  reg [8*512-1:0] quads_file;
  reg [8*512-1:0] lines_file;

  initial begin
    if (!$value$plusargs("quads=%s", quads_file) || !$value$plusargs("lines=%s", lines_file)
        || !$value$plusargs("quad_count=%d", quad_count) || !$value$plusargs("line_count=%d", line_count)
        || quad_count > MAX_QUADS || line_count > MAX_LINES) begin
      $display("error vector files or counts not given");
      $finish;
    end
    $readmemh(quads_file, quad_table, 0, quad_count - 1);
    $readmemh(lines_file, line_table, 0, line_count - 1);
    for (warm_up_count = 0; quad_table[warm_up_count][675:672] == 4'd0; warm_up_count = warm_up_count + 1) begin
    end
    $display("vectors quads %0d warm-up %0d lines %0d", quad_count, warm_up_count, line_count);
  end

  // bookkeeping
  integer cycle = 0;
  integer errors = 0;
  reg [8*24-1:0] step = "reset";
  reg armed = 1'b0;
  reg finished = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 1000 == 0) begin
      $display("progress cycle %0d %0.3f %0s", cycle, $realtime, step);
      $fflush;
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $display("timeout in step %0s at %0.3f ns", step, $realtime);
      finish_run();
    end
  end

  task automatic fail(input [8*160-1:0] text);
    begin
      errors = errors + 1;
      if (errors <= 40) begin
        $display("error %0.3f %0s %0s", $realtime, step, text);
      end
    end
  endtask

  task automatic enter(input [8*24-1:0] name);
    begin
      step = name;
      $display("step %0s %0.3f cycle %0d", name, $realtime, cycle);
      $fflush;
    end
  endtask

  // pseudo-random numbers for the L2 and tex_ready
  reg [31:0] lfsr = 32'h1234_5678;

  function automatic [31:0] next_random(input [31:0] value);
    next_random = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // regulator
  initial begin
    domain_off();
    forever begin
      wait (tx_pwr_req === 1'b1);
      #RAIL_UP_DELAY;
      if (tx_pwr_req === 1'b1) begin
        domain_on();
        $display("rail on %0.3f", $realtime);
        #ACK_UP_DELAY;
        if (tx_pwr_req === 1'b1) begin
          tx_pwr_ack = 1'b1;
        end
      end
      wait (tx_pwr_req !== 1'b1);
      #ACK_DOWN_DELAY;
      tx_pwr_ack = 1'b0;
      if (rail_on) begin
        domain_off();
        $display("rail off %0.3f", $realtime);
      end
    end
  end

  // L2: out-of-order returns from a fixed line table, credits returned late
  integer       generation = 0;
  reg           pending [0:31];
  reg [33:0]    pending_line [0:31];
  integer       pending_generation [0:31];
  integer       pending_due [0:31];
  integer       credit_due [0:255];
  integer       credit_head = 0;
  integer       credit_tail = 0;
  integer       l2_taken = 0;
  integer       l2_outstanding = 0;
  integer       credits_while_off = 0;
  integer       credits_to_hold = 0;
  integer       credits_held = 0;
  reg           release_credits = 1'b0;
  integer       tag_index;
  integer       pick;
  integer       search;
  reg [4:0]     tag;
  reg           found;
  reg [255:0]   line_data;

  initial begin
    for (tag_index = 0; tag_index < 32; tag_index = tag_index + 1) begin
      pending[tag_index] = 1'b0;
    end
  end

  always @(posedge clk) begin
    l2_rsp_valid <= #0.1 1'b0;
    l2_req_credit <= #0.1 1'b0;
    lfsr = next_random(lfsr);
    if (!rst_n) begin
      for (tag_index = 0; tag_index < 32; tag_index = tag_index + 1) begin
        pending[tag_index] = 1'b0;
      end
      credit_head = credit_tail;
      l2_outstanding = 0;
    end else begin

      // take a request
      if (l2_req_valid === 1'b1) begin
        tag = l2_req_data[38:34];
        if (pending[tag]) begin
          fail("L2 request reuses an outstanding tag");
        end
        if (l2_req_data[47:39] !== REQUESTER) begin
          fail("L2 request carries the wrong requester");
        end
        pending[tag] = 1'b1;
        pending_line[tag] = l2_req_data[33:0];
        pending_generation[tag] = generation;
        pending_due[tag] = cycle + L2_LATENCY_MIN + (lfsr[15:0] % L2_LATENCY_SPAN);
        l2_taken = l2_taken + 1;
        l2_outstanding = l2_outstanding + 1;
      end else if (l2_req_valid !== 1'b0) begin
        fail("l2_req_valid unknown");
      end

      // return one due line, starting the search at a random tag
      pick = -1;
      for (search = 0; search < 32; search = search + 1) begin
        tag_index = (search + lfsr[20:16]) % 32;
        if (pick < 0 && pending[tag_index] && pending_due[tag_index] <= cycle) begin
          pick = tag_index;
        end
      end
      if (pick >= 0) begin
        found = 1'b0;
        line_data = '0;
        for (search = 0; search < line_count; search = search + 1) begin
          if (line_table[search][545:512] == pending_line[pick]) begin
            found = 1'b1;
            line_data = pending_generation[pick] == 0 ? line_table[search][255:0] : line_table[search][511:256];
          end
        end
        if (!found) begin
          fail("L2 request for a line that is not in the table");
        end
        l2_rsp_valid <= #0.1 1'b1;
        l2_rsp_tag <= #0.1 pick[4:0];
        l2_rsp_data <= #0.1 line_data;
        pending[pick] = 1'b0;
        l2_outstanding = l2_outstanding - 1;
        credit_due[credit_tail % 256] = cycle + L2_CREDIT_DELAY;
        credit_tail = credit_tail + 1;
      end

      // One credit a cycle at most. A few are held back at the end of the
      // warm-up and returned while the slices are off.
      if (release_credits && credits_held > 0) begin
        credits_held = credits_held - 1;
        l2_req_credit <= #0.1 1'b1;
        if (!rail_on) begin
          credits_while_off = credits_while_off + 1;
        end
      end else if (credit_head != credit_tail && credit_due[credit_head % 256] <= cycle) begin
        credit_head = credit_head + 1;
        if (credits_to_hold > 0) begin
          credits_to_hold = credits_to_hold - 1;
          credits_held = credits_held + 1;
        end else begin
          l2_req_credit <= #0.1 1'b1;
          if (!rail_on) begin
            credits_while_off = credits_while_off + 1;
          end
        end
      end
    end
  end

  // requests
  integer send_limit = 0;
  integer sent = 0;
  integer accepted_while_off = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready === 1'b1) begin
      sent = sent + 1;
      if (!rail_on) begin
        accepted_while_off = accepted_while_off + 1;
      end
    end
    if (rst_n && sent < send_limit) begin
      req_valid <= #0.1 1'b1;
      req_addr <= #0.1 quad_table[sent][671:512];
    end else begin
      req_valid <= #0.1 1'b0;
    end
  end

  // texels, checked in order
  integer received = 0;
  reg     stall_texels = 1'b0;
  integer mismatches_warm_up = 0;
  integer mismatches_after = 0;
  integer checked_warm_up = 0;
  integer checked_after = 0;
  integer lane;

  always @(posedge clk) begin
    if (received + 24 == warm_up_count && credits_held == 0) begin
      credits_to_hold = 3;
    end
    if (tex_valid === 1'b1 && tex_ready === 1'b1) begin
      if (received >= quad_count) begin
        fail("more quads out than were sent");
      end else begin
        if (tex_data !== quad_table[received][511:0]) begin
          for (lane = 0; lane < 4; lane = lane + 1) begin
            if (tex_data[128*lane +: 128] !== quad_table[received][128*lane +: 128]) begin
              $display("mismatch quad %0d lane %0d address %h got %h expected %h", received, lane,
                       quad_table[received][512 + 40*lane +: 40], tex_data[128*lane +: 128],
                       quad_table[received][128*lane +: 128]);
            end
          end
          if (received < warm_up_count) begin
            mismatches_warm_up = mismatches_warm_up + 1;
          end else begin
            mismatches_after = mismatches_after + 1;
          end
        end
        if (received < warm_up_count) begin
          checked_warm_up = checked_warm_up + 1;
        end else begin
          checked_after = checked_after + 1;
        end
      end
      received = received + 1;
    end else if (tex_valid !== 1'b0 && tex_valid !== 1'b1 && armed) begin
      fail("tex_valid unknown");
    end
    tex_ready <= #0.1 !stall_texels && lfsr[27:25] != 3'd0;
  end

  // AHB-Lite master
  reg [31:0] read_value;
  reg        read_error;
  integer    ahb_okay_while_off = 0;
  integer    ahb_error_while_off = 0;

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    begin
      @(posedge hclk);
      #0.1;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = 3'b010;
      @(posedge hclk);
      while (hready !== 1'b1) begin
        @(posedge hclk);
      end
      #0.1;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      @(posedge hclk);
      while (hready !== 1'b1) begin
        @(posedge hclk);
      end
      value = hrdata;
      error = hresp;
      if (armed && !rail_on) begin
        if (error === 1'b0) begin
          ahb_okay_while_off = ahb_okay_while_off + 1;
        end else begin
          ahb_error_while_off = ahb_error_while_off + 1;
        end
      end
    end
  endtask

  // ERROR is retried, because the slave answers ERROR for a while after a core reset.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    integer tries;
    begin
      tries = 0;
      read_error = 1'b1;
      while (read_error !== 1'b0 && tries < 40) begin
        ahb_access(1'b0, address, 32'd0, value, read_error);
        tries = tries + 1;
      end
      if (read_error !== 1'b0) begin
        fail("AHB read keeps failing");
      end
      $display("ahb read %h %h %0s", address, value, step);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    integer tries;
    reg [31:0] ignored;
    begin
      tries = 0;
      read_error = 1'b1;
      while (read_error !== 1'b0 && tries < 40) begin
        ahb_access(1'b1, address, data, ignored, read_error);
        tries = tries + 1;
      end
      if (read_error !== 1'b0) begin
        fail("AHB write keeps failing");
      end
      $display("ahb write %h %h %0s", address, data, step);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    integer polls;
    begin
      polls = 0;
      read_value = ~value;
      while ((read_value & mask) !== value && polls < 400) begin
        ahb_read(REG_STATUS, read_value);
        polls = polls + 1;
      end
      if ((read_value & mask) !== value) begin
        fail("STATUS never reached the expected value");
      end
    end
  endtask

  // A stream that stops ends the run, because nothing later can be checked.
  task automatic wait_texels(input integer count);
    integer quiet;
    integer last;
    begin
      quiet = 0;
      last = received;
      while (received < count && quiet < STREAM_TIMEOUT) begin
        @(posedge clk);
        quiet = received == last ? quiet + 1 : 0;
        last = received;
      end
      if (received < count) begin
        fail("texel stream stopped");
        finish_run();
      end
    end
  endtask

  // Checks at every falling edge of either clock, where all flops are settled.
  reg [TOP_STATE_BITS-1:0] state_now;
  reg [TOP_STATE_BITS-1:0] state_reported = '0;
  reg [TOP_STATE_BITS-1:0] state_snapshot = '0;
  reg [9:0]                outputs_reported = '0;
  reg [ISOLATED_BITS-1:0]  isolated_now;
  integer unknown_state_samples = 0;
  integer unknown_output_samples = 0;
  integer isolation_errors = 0;
  integer refused_errors = 0;
  integer samples = 0;
  integer off_samples = 0;
  integer bit_index;

  // Each flop and each output is listed once, at its first unknown sample.
  task automatic report_state(input [8*16-1:0] kind, inout [TOP_STATE_BITS-1:0] reported);
    begin
      read_top_state(state_now);
      for (bit_index = 0; bit_index < TOP_STATE_BITS; bit_index = bit_index + 1) begin
        if (state_now[bit_index] !== 1'b0 && state_now[bit_index] !== 1'b1 && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          $display("%0s %0d %0.3f %0s", kind, bit_index, $realtime, step);
        end
      end
    end
  endtask

  task automatic check_output(input integer index, input [8*16-1:0] name, input [511:0] value, input integer width);
    integer position;
    integer unknown;
    begin
      unknown = 0;
      for (position = 0; position < width; position = position + 1) begin
        if (value[position] !== 1'b0 && value[position] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      if (unknown > 0 && !outputs_reported[index]) begin
        outputs_reported[index] = 1'b1;
        $display("unknown-output %0s %0.3f %0s %0d %b", name, $realtime, step, unknown, value[63:0]);
      end
    end
  endtask

  always @(negedge clk or negedge hclk) begin
    if (armed && !finished) begin
      samples = samples + 1;

      // top flops
      read_top_state(state_now);
      if ((^state_now) === 1'bx) begin
        unknown_state_samples = unknown_state_samples + 1;
        report_state("unknown-flop", state_reported);
      end

      // top outputs
      if ((^{req_ready, tex_valid, tex_data, l2_req_valid, l2_req_data, hreadyout, hresp, hrdata,
             tx_pwr_req, scan_out}) === 1'bx) begin
        unknown_output_samples = unknown_output_samples + 1;
        check_output(0, "req_ready", req_ready, 1);
        check_output(1, "tex_valid", tex_valid, 1);
        check_output(2, "tex_data", tex_data, 512);
        check_output(3, "l2_req_valid", l2_req_valid, 1);
        check_output(4, "l2_req_data", l2_req_data, 48);
        check_output(5, "hreadyout", hreadyout, 1);
        check_output(6, "hresp", hresp, 1);
        check_output(7, "hrdata", hrdata, 32);
        check_output(8, "tx_pwr_req", tx_pwr_req, 1);
        check_output(9, "scan_out", scan_out, 40);
      end

      // isolation while the rail is off
      if (!rail_on) begin
        off_samples = off_samples + 1;
        read_isolated(isolated_now);
        if (isolation_signals !== {ISOLATION_SIGNALS{ISOLATION_ACTIVE}} || isolated_now !== {ISOLATED_BITS{CLAMP_VALUE}}) begin
          isolation_errors = isolation_errors + 1;
          if (isolation_errors <= 5) begin
            $display("isolation-error %0.3f %0s signals %b clamped bits %0d of %0d", $realtime, step,
                     isolation_signals, count_clamped(isolated_now), ISOLATED_BITS);
          end
        end
        if (req_ready !== 1'b0) begin
          refused_errors = refused_errors + 1;
        end
      end
    end
  end

  function automatic integer count_clamped(input [ISOLATED_BITS-1:0] value);
    integer index;
    begin
      count_clamped = 0;
      for (index = 0; index < ISOLATED_BITS; index = index + 1) begin
        if (value[index] === CLAMP_VALUE) begin
          count_clamped = count_clamped + 1;
        end
      end
    end
  endfunction

  // sequence
  reg [31:0] requests_before;
  reg [31:0] stalls_before;

  initial begin
    #0.01;
    enter("reset");
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // configuration
    enter("configure");
    ahb_read(REG_ID, read_value);
    if (read_value !== 32'h5654_4301) begin
      fail("ID register");
    end
    ahb_write(REG_REQUESTER, {23'd0, REQUESTER});
    ahb_write(REG_L2_CREDITS, L2_CREDITS);
    ahb_write(REG_CTRL, 32'h3);
    wait_status(32'h2, 32'h2);

    // warm-up: traffic until the top's data registers have all been written
    // The texel stream stops for a while near the end, so that result slots,
    // parking and every FIFO entry of the top fill up and get written.
    enter("warm-up");
    send_limit = warm_up_count;
    wait_texels(warm_up_count - 60);
    stall_texels = 1'b1;
    repeat (STALL_CYCLES) @(posedge clk);
    stall_texels = 1'b0;
    wait_texels(warm_up_count);
    ahb_read(REG_REQUESTS, requests_before);
    ahb_read(REG_L0_HITS, read_value);
    ahb_read(REG_L1_MISSES, read_value);
    ahb_read(REG_REFILLS, read_value);
    ahb_read(REG_PARKED, read_value);
    ahb_read(REG_L2_CREDIT_COUNT, read_value);
    ahb_read(REG_STALLS, stalls_before);
    repeat (4) @(negedge clk);

    // From here to the end no top flop or output may be unknown.
    enter("power-off-1");
    report_state("warm-up-unknown", state_snapshot);
    report_top_memories();
    armed = 1'b1;
    ahb_write(REG_CTRL, 32'h1);
    wait_status(32'h1A, 32'h0);
    wait (!rail_on);

    // Off: the texture changes in the L2, one quad is offered and must wait,
    // and the registers and the L2 port keep answering.
    enter("off-1");
    generation = 1;
    send_limit = warm_up_count + 1;
    repeat (OFF_CYCLES / 2) @(posedge clk);
    release_credits = 1'b1;
    repeat (OFF_CYCLES / 2) @(posedge clk);
    ahb_read(REG_STATUS, read_value);
    ahb_read(REG_REQUESTS, read_value);
    if (read_value !== requests_before) begin
      fail("REQUESTS changed while off");
    end
    ahb_read(REG_STALLS, read_value);
    if (read_value == stalls_before) begin
      fail("STALLS did not count while off");
    end
    ahb_read(REG_L2_CREDIT_COUNT, read_value);
    if (read_value !== L2_CREDITS) begin
      fail("L2 credit count not back to L2_CREDITS while off");
    end

    // power-up and traffic with checked texels
    enter("power-on");
    ahb_write(REG_CTRL, 32'h3);
    wait_status(32'h2, 32'h2);
    enter("after-power-on");
    send_limit = quad_count;
    wait_texels(quad_count);
    ahb_read(REG_REQUESTS, read_value);

    // second power-off
    enter("power-off-2");
    ahb_write(REG_CTRL, 32'h1);
    wait_status(32'h1A, 32'h0);
    wait (!rail_on);
    enter("off-2");
    repeat (OFF_CYCLES / 2) @(posedge clk);
    ahb_read(REG_STATUS, read_value);
    ahb_read(REG_L2_CREDIT_COUNT, read_value);
    repeat (OFF_CYCLES / 2) @(posedge clk);

    finish_run();
  end

  task automatic finish_run;
    begin
      finished = 1'b1;
      $display("summary samples %0d off-samples %0d unknown-state-samples %0d unknown-output-samples %0d",
               samples, off_samples, unknown_state_samples, unknown_output_samples);
      $display("summary isolation-errors %0d refused-errors %0d accepted-while-off %0d", isolation_errors,
               refused_errors, accepted_while_off);
      $display("summary texels warm-up %0d of %0d mismatches %0d", checked_warm_up, warm_up_count,
               mismatches_warm_up);
      $display("summary texels after-power-on %0d of %0d mismatches %0d", checked_after,
               quad_count - warm_up_count, mismatches_after);
      $display("summary l2 taken %0d outstanding %0d credits-while-off %0d", l2_taken, l2_outstanding,
               credits_while_off);
      $display("summary ahb-while-off okay %0d error %0d", ahb_okay_while_off, ahb_error_while_off);
      $display("summary errors %0d cycles %0d", errors, cycle);
      $display("finished %0.3f", $realtime);
      $finish;
    end
  endtask

endmodule
