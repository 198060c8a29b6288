// Slice power controller on the ungated clk.
// It follows the POWER bit through the regulator handshake: power-up raises the
// request, waits for the acknowledge, resets the slices with their clocks forced
// on and then unclamps; power-down drains, clamps, resets and stops the clocks,
// then drops the request. The invalidate sequence drains and sends one pulse.
module vtc_power_ctrl (
  input  logic clk,
  input  logic rst_n,

  // register fields
  input  logic ctrl_power,
  input  logic ctrl_enable,
  input  logic invalidate_start,
  output logic invalidating,

  // regulator
  output logic tx_pwr_req,
  input  logic tx_pwr_ack,
  output logic tx_pwr_ack_seen,

  // datapath
  input  logic drained,
  output logic accept_enable,
  output logic clamp,
  output logic clamp_next,
  output logic slice_rst_n,
  output logic slice_clock_force,
  output logic slice_clock_allow,
  output logic invalidate
);

  typedef enum logic [3:0] {
    SETTLE,
    OFF,
    UP_REQUEST,
    UP_RESET,
    UP_RELEASE,
    ON,
    INV_DRAIN,
    INV_PULSE,
    DOWN_DRAIN,
    DOWN_CLAMP,
    DOWN_RESET,
    DOWN_WAIT
  } power_state_t;

  // last step of each timed wait
  localparam logic [2:0] QUIET_END = 3'd3;
  localparam logic [2:0] RESET_END = 3'd3;
  localparam logic [2:0] RELEASE_END = 3'd1;

  // Drained is not looked at before the eighth cycle after accept_enable
  // falls, which leaves room for a request that the registered req_ready
  // still took.
  localparam logic [2:0] DRAIN_END = 3'd7;

  power_state_t state;
  power_state_t state_next;
  logic [2:0]   step_count;
  logic         invalidating_next;

  // acknowledge synchroniser
  vtc_sync u_ack_sync (
    .clk(clk),
    .async_in(tx_pwr_ack),
    .sync_out(tx_pwr_ack_seen)
  );

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      SETTLE: begin
        if (step_count == QUIET_END && !tx_pwr_ack_seen) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (ctrl_power) begin
          state_next = UP_REQUEST;
        end
      end
      UP_REQUEST: begin
        if (tx_pwr_ack_seen) begin
          state_next = UP_RESET;
        end
      end
      UP_RESET: begin
        if (step_count == RESET_END) begin
          state_next = UP_RELEASE;
        end
      end
      UP_RELEASE: begin
        if (step_count == RELEASE_END) begin
          state_next = ON;
        end
      end
      ON: begin
        if (invalidating) begin
          state_next = INV_DRAIN;
        end else if (!ctrl_power) begin
          state_next = DOWN_DRAIN;
        end
      end
      INV_DRAIN: begin
        if (step_count == DRAIN_END && drained) begin
          state_next = INV_PULSE;
        end
      end
      INV_PULSE: begin
        state_next = ON;
      end
      DOWN_DRAIN: begin
        if (step_count == DRAIN_END && drained) begin
          state_next = DOWN_CLAMP;
        end
      end
      DOWN_CLAMP: begin
        state_next = DOWN_RESET;
      end
      DOWN_RESET: begin
        if (step_count == RESET_END) begin
          state_next = DOWN_WAIT;
        end
      end
      DOWN_WAIT: begin
        if (!tx_pwr_ack_seen) begin
          state_next = OFF;
        end
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
    end else begin
      state <= state_next;
    end
  end

  // step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= 3'd0;
    end else if (state_next != state) begin
      step_count <= 3'd0;
    end else if (state == SETTLE && tx_pwr_ack_seen) begin
      step_count <= 3'd0;
    end else if (step_count != 3'd7) begin
      step_count <= step_count + 3'd1;
    end
  end

  // Invalidate requests wait for a steady state. Off there is nothing to
  // clear, so the request completes there without a pulse.
  always_comb begin
    invalidating_next = invalidating;
    if (state == INV_PULSE || state == OFF) begin
      invalidating_next = 1'b0;
    end
    if (invalidate_start) begin
      invalidating_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidating <= 1'b0;
    end else begin
      invalidating <= invalidating_next;
    end
  end

  // outputs
  assign clamp_next = state_next != ON && state_next != INV_DRAIN && state_next != INV_PULSE && state_next != DOWN_DRAIN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_pwr_req <= 1'b0;
      clamp <= 1'b1;
      slice_rst_n <= 1'b0;
      slice_clock_force <= 1'b0;
      slice_clock_allow <= 1'b0;
      invalidate <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      tx_pwr_req <= state_next != SETTLE && state_next != OFF && state_next != DOWN_WAIT;
      clamp <= clamp_next;
      slice_rst_n <= state_next == UP_RELEASE || state_next == ON || state_next == INV_DRAIN || state_next == INV_PULSE || state_next == DOWN_DRAIN || state_next == DOWN_CLAMP;
      slice_clock_force <= state_next == UP_RESET || state_next == UP_RELEASE || state_next == DOWN_RESET;
      slice_clock_allow <= state_next != SETTLE && state_next != OFF && state_next != UP_REQUEST && state_next != DOWN_WAIT;
      invalidate <= state_next == INV_PULSE;
      accept_enable <= state_next == ON && ctrl_enable && ctrl_power && !invalidating_next;
    end
  end

endmodule
