// Ring hop of one stop: stop register, skid entry and token arbiter.
module ivh_stop_ring
  import ivh_pkg::*;
(
  input  logic                         clk,
  input  logic                         tile_reset,
  input  logic                         scan_enable,
  input  logic [STOP_WIDTH-1:0]        stop_id,

  input  logic                         ring_in_valid,
  input  logic                         ring_in_token,
  input  logic [SEQ_WIDTH-1:0]         ring_in_seq,
  input  logic [PAYLOAD_WIDTH-1:0]     ring_in_payload,
  output logic                         ring_in_ready,

  output logic                         ring_out_valid,
  input  logic                         ring_out_ready,

  output logic                         stop_valid,
  output logic                         stop_token,
  output logic [SEQ_WIDTH-1:0]         stop_seq,
  output logic [PAYLOAD_WIDTH-1:0]     stop_payload,
  output logic                         stop_fresh,      // first cycle of a new flit
  output logic                         park_take,       // parked token enters at this edge

  input  logic                         table_room,
  input  logic                         park_now,
  input  logic                         park_releasable,
  input  logic [SEQ_WIDTH-1:0]         park_stamp,
  input  logic [TOKEN_FIELD_WIDTH-1:0] park_field
);

  logic                         select_up;
  logic                         select_skid;
  logic                         select_park;
  logic                         stop_free;
  logic                         stop_take;
  logic                         stop_clk;

  logic                         skid_valid;
  logic                         skid_token;
  logic [SEQ_WIDTH-1:0]         skid_seq;
  logic [PAYLOAD_WIDTH-1:0]     skid_payload;
  logic                         skid_capture;
  logic                         skid_valid_next;
  logic                         skid_clk;

  logic [WINDOW_COUNT_WIDTH-1:0] window_count;
  logic                         window_owned;
  logic                         priority_held;
  logic                         park_priority;
  logic                         park_next;

  // STOP REGISTER
  // A token that parks is not offered, and it leaves for the park register.
  // Without table room the register is vacated but takes no new flit from
  // the ring. A parked token re-enters whatever the table holds, because the
  // room it would wait for depends on acknowledges of later invalidations.
  assign ring_out_valid = stop_valid && !park_now;
  assign stop_free = !ring_out_valid || ring_out_ready;
  assign stop_take = stop_free && (table_room || select_park);
  assign park_take = select_park && stop_take;

  ivh_clock_gate u_stop_gate (
    .clk(clk),
    .enable(stop_free || tile_reset),
    .test_enable(scan_enable),
    .gated_clk(stop_clk)
  );

  always_ff @(posedge stop_clk) begin
    if (tile_reset) begin
      stop_valid <= 1'b0;
    end else begin
      stop_valid <= (table_room && ((select_up && ring_in_valid) || select_skid)) || select_park;
    end
  end

  // One select level with registered one-hot selects
  always_ff @(posedge stop_clk) begin
    stop_token <= (select_up && ring_in_token) || (select_skid && skid_token) || select_park;
    stop_seq <= ({SEQ_WIDTH{select_up}} & ring_in_seq)
              | ({SEQ_WIDTH{select_skid}} & skid_seq)
              | ({SEQ_WIDTH{select_park}} & park_stamp);
    stop_payload <= ({PAYLOAD_WIDTH{select_up}} & ring_in_payload)
                  | ({PAYLOAD_WIDTH{select_skid}} & skid_payload)
                  | ({PAYLOAD_WIDTH{select_park}} & PAYLOAD_WIDTH'(park_field));
  end

  always_ff @(posedge clk) begin
    stop_fresh <= stop_take && !tile_reset;
  end

  // SKID ENTRY
  assign skid_capture = ring_in_valid && ring_in_ready && !(select_up && stop_take);
  assign skid_valid_next = skid_capture || (skid_valid && !(select_skid && stop_take));

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      skid_valid <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ring_in_ready <= !skid_valid_next;
    end
  end

  // The skid registers load on every edge at which the skid is empty, since
  // their contents are read only while skid_valid is set, and ring_in_ready
  // is set only while it is clear. The gate's enable then comes from a
  // register: from the ring input through the capture term it missed setup
  // by 39.3 ps at SS on the routed tile, the gate being clocked about 130 ps
  // ahead of its flip-flops.
  ivh_clock_gate u_skid_gate (
    .clk(clk),
    .enable(ring_in_ready),
    .test_enable(scan_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_token <= ring_in_token;
    skid_seq <= ring_in_seq;
    skid_payload <= ring_in_payload;
  end

  // PRIORITY WINDOWS
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      window_count <= '0;
    end else begin
      window_count <= window_count + 1'b1;
    end
  end

  assign window_owned = window_count[WINDOW_COUNT_WIDTH-1 -: STOP_WIDTH] == stop_id;

  // A releasable token seen in its own window keeps priority until it enters,
  // so a stall pattern in step with the windows cannot starve it.
  assign park_priority = window_owned || priority_held;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      priority_held <= 1'b0;
    end else begin
      priority_held <= park_releasable && park_priority;
    end
  end

  // NEXT SELECTS
  assign park_next = park_releasable && (!skid_valid_next || park_priority);

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      select_up <= 1'b0;
      select_skid <= 1'b0;
      select_park <= 1'b0;
    end else begin
      select_up <= !park_next && !skid_valid_next;
      select_skid <= !park_next && skid_valid_next;
      select_park <= park_next;
    end
  end

endmodule
