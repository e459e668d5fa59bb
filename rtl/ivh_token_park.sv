// Reserved entry that holds the sync token until older entries retire.
module ivh_token_park
  import ivh_pkg::*;
(
  input  logic                         clk,
  input  logic                         tile_reset,
  input  logic                         scan_enable,

  input  logic                         stop_valid,
  input  logic                         stop_token,
  input  logic [SEQ_WIDTH-1:0]         stop_seq,
  input  logic [TOKEN_FIELD_WIDTH-1:0] stop_field,
  input  logic                         park_take,

  input  logic                         table_busy,
  input  logic [SEQ_WIDTH-1:0]         head_seq,

  output logic                         park_now,
  output logic                         park_releasable,
  output logic [SEQ_WIDTH-1:0]         park_stamp,
  output logic [TOKEN_FIELD_WIDTH-1:0] park_field
);

  logic [SEQ_WIDTH-1:0] stop_distance;
  logic [SEQ_WIDTH-1:0] park_distance;
  logic                 park_valid;
  logic                 park_clk;

  // PARK DECISION
  // The head is the oldest entry, so one signed compare against it covers
  // every entry at or before the stamp.
  assign stop_distance = stop_seq - head_seq;
  assign park_now = stop_valid && stop_token && table_busy && !stop_distance[SEQ_WIDTH-1];

  // PARKED TOKEN
  // A parking token is not offered, so it always leaves the stop register.
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park_now || (park_valid && !park_take);
    end
  end

  ivh_clock_gate u_park_gate (
    .clk(clk),
    .enable(park_now),
    .test_enable(scan_enable),
    .gated_clk(park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_stamp <= stop_seq;
    park_field <= stop_field;
  end

  // RELEASE
  // A token that leaves at this edge is not offered again.
  assign park_distance = park_stamp - head_seq;
  assign park_releasable = park_valid && !park_take && !(table_busy && !park_distance[SEQ_WIDTH-1]);

endmodule
