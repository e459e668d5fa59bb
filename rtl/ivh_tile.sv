// One ring stop with its agent link, the hardened tile of the ring.
module ivh_tile
  import ivh_pkg::*;
(
  input  logic                     clk,
  input  logic                     tile_reset,
  input  logic [STOP_WIDTH-1:0]    stop_id,
  input  logic                     agent_enable,

  input  logic                     ring_in_valid,
  input  logic                     ring_in_token,
  input  logic [SEQ_WIDTH-1:0]     ring_in_seq,
  input  logic [PAYLOAD_WIDTH-1:0] ring_in_payload,
  output logic                     ring_in_ready,

  output logic                     ring_out_valid,
  output logic                     ring_out_token,
  output logic [SEQ_WIDTH-1:0]     ring_out_seq,
  output logic [PAYLOAD_WIDTH-1:0] ring_out_payload,
  input  logic                     ring_out_ready,

  output logic                     agent_inv_valid,
  input  logic                     agent_inv_ready,
  output logic [FLIT_WIDTH-1:0]    agent_inv_data,
  input  logic                     agent_ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ACK_WIDTH-1:0]     agent_ack_data,   // [23:16] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     ack_error,
  output logic                     ack_timeout,

  // Scan chains are stitched in the netlist, so test_mode and scan_in
  // have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     scan_enable,
  output logic [TILE_CHAINS-1:0]   scan_out
);

  logic                         stop_valid;
  logic                         stop_token;
  logic [SEQ_WIDTH-1:0]         stop_seq;
  logic [PAYLOAD_WIDTH-1:0]     stop_payload;
  logic                         stop_fresh;
  logic                         park_take;
  logic                         park_now;
  logic                         park_releasable;
  logic [SEQ_WIDTH-1:0]         park_stamp;
  logic [TOKEN_FIELD_WIDTH-1:0] park_field;
  logic                         write_enable;
  logic                         match;
  logic                         table_room;
  logic                         table_busy;
  logic [SEQ_WIDTH-1:0]         head_seq;
  logic                         head_delivered;
  logic                         delivery_waiting;
  logic [FLIT_WIDTH-1:0]        delivery_flit;
  logic                         deliver_bypass;
  logic                         deliver_load;
  logic                         retire;

  assign scan_out = '0;

  // RING HOP
  ivh_stop_ring u_stop_ring (
    .clk(clk),
    .tile_reset(tile_reset),
    .scan_enable(scan_enable),
    .stop_id(stop_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_token(ring_in_token),
    .ring_in_seq(ring_in_seq),
    .ring_in_payload(ring_in_payload),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .stop_valid(stop_valid),
    .stop_token(stop_token),
    .stop_seq(stop_seq),
    .stop_payload(stop_payload),
    .stop_fresh(stop_fresh),
    .park_take(park_take),
    .table_room(table_room),
    .park_now(park_now),
    .park_releasable(park_releasable),
    .park_stamp(park_stamp),
    .park_field(park_field)
  );

  assign ring_out_token = stop_token;
  assign ring_out_seq = stop_seq;
  assign ring_out_payload = stop_payload;

  // TOKEN PARK
  ivh_token_park u_token_park (
    .clk(clk),
    .tile_reset(tile_reset),
    .scan_enable(scan_enable),
    .stop_valid(stop_valid),
    .stop_token(stop_token),
    .stop_seq(stop_seq),
    .stop_field(stop_payload[TOKEN_FIELD_WIDTH-1:0]),
    .park_take(park_take),
    .table_busy(table_busy),
    .head_seq(head_seq),
    .park_now(park_now),
    .park_releasable(park_releasable),
    .park_stamp(park_stamp),
    .park_field(park_field)
  );

  // AGENT TABLE
  ivh_agent_table u_agent_table (
    .clk(clk),
    .tile_reset(tile_reset),
    .scan_enable(scan_enable),
    .agent_enable(agent_enable),
    .stop_valid(stop_valid),
    .stop_token(stop_token),
    .stop_fresh(stop_fresh),
    .stop_seq(stop_seq),
    .stop_payload(stop_payload),
    .write_enable(write_enable),
    .match(match),
    .table_room(table_room),
    .table_busy(table_busy),
    .head_seq(head_seq),
    .head_delivered(head_delivered),
    .delivery_waiting(delivery_waiting),
    .delivery_flit(delivery_flit),
    .deliver_bypass(deliver_bypass),
    .deliver_load(deliver_load),
    .link_valid(agent_inv_valid),
    .retire(retire)
  );

  // AGENT PORT
  ivh_agent_port u_agent_port (
    .clk(clk),
    .tile_reset(tile_reset),
    .scan_enable(scan_enable),
    .agent_enable(agent_enable),
    .agent_inv_valid(agent_inv_valid),
    .agent_inv_ready(agent_inv_ready),
    .agent_inv_data(agent_inv_data),
    .agent_ack_valid(agent_ack_valid),
    .agent_ack_seq(agent_ack_data[SEQ_WIDTH-1:0]),
    .ack_error(ack_error),
    .ack_timeout(ack_timeout),
    .write_enable(write_enable),
    .match(match),
    .stop_seq(stop_seq),
    .stop_payload(stop_payload),
    .delivery_waiting(delivery_waiting),
    .delivery_flit(delivery_flit),
    .head_seq(head_seq),
    .head_delivered(head_delivered),
    .deliver_bypass(deliver_bypass),
    .deliver_load(deliver_load),
    .retire(retire)
  );

endmodule
