// Power state of the ring, with its clamps, tile reset and tile clock.
module ivh_power_ctrl
  import ivh_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       ring_power_good,     // asynchronous
  input  logic       isolate,
  input  logic       drain_returned,
  input  logic       test_mode,

  // state
  output logic [1:0] power_state,
  output logic       rail_good,
  output logic       rail_lost,
  output logic       inject_enable,
  output logic       hold_next,

  // ring controls
  output logic       clamp_open,
  output logic       tile_reset,
  output logic       tile_clock_enable,
  output logic       clamp_open_next,
  output logic       tile_reset_out
);

  localparam int WAKE_CYCLES = WAKE_RESET_CYCLES + 2;
  localparam int WAKE_WIDTH = $clog2(WAKE_CYCLES + 1);

  logic [1:0]            state_next;
  logic [WAKE_WIDTH-1:0] wake_count;
  logic [WAKE_WIDTH-1:0] wake_count_next;
  logic                  waking_next;

  // RAIL
  // The synchronizer has no reset, so the rail is already known when rst_n
  // rises and ingress_ready stays low into WAKING.
  ivh_sync2 u_sync_rail (
    .clk     (clk),
    .async_in(ring_power_good),
    .sync_out(rail_good)
  );

  assign rail_lost = ~rail_good & (power_state != POWER_OFF);
  assign inject_enable = power_state[1] & rail_good;

  // NEXT STATE
  always_comb begin
    state_next = power_state;
    case (power_state)
      POWER_OFF: begin
        if (rail_good & ~isolate) begin
          state_next = POWER_WAKING;
        end
      end
      POWER_WAKING: begin
        if (wake_count == WAKE_WIDTH'(WAKE_CYCLES - 1)) begin
          state_next = POWER_ON;
        end
      end
      POWER_ON: begin
        if (isolate) begin
          state_next = POWER_DRAINING;
        end
      end
      default: begin
        if (drain_returned) begin
          state_next = POWER_OFF;
        end
      end
    endcase
    if (rail_lost) begin
      state_next = POWER_OFF;
    end
  end

  assign wake_count_next = (power_state == POWER_WAKING) ? wake_count + 1'b1 : '0;
  assign waking_next = state_next == POWER_WAKING;

  // WAKING and DRAINING are the odd encodings.
  assign hold_next = state_next[0];

  // STATE AND RING CONTROLS
  // The tiles' clamp enables load clamp_open's next value, reset term
  // included.
  assign clamp_open_next = ~reset & (state_next[1] | (waking_next & (wake_count_next >= WAKE_WIDTH'(WAKE_RESET_CYCLES))));

  always_ff @(posedge clk) begin
    if (reset) begin
      power_state <= POWER_OFF;
      wake_count <= '0;
      clamp_open <= 1'b0;
      tile_reset <= 1'b1;
      tile_clock_enable <= 1'b0;
    end else begin
      power_state <= state_next;
      wake_count <= wake_count_next;
      clamp_open <= clamp_open_next;
      tile_reset <= (state_next == POWER_OFF) | (waking_next & (wake_count_next < WAKE_WIDTH'(WAKE_CYCLES - 1)));
      tile_clock_enable <= state_next != POWER_OFF;
    end
  end

  // Shift mode releases the tiles.
  assign tile_reset_out = tile_reset & ~test_mode;

endmodule
