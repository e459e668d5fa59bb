// Agent link output, acknowledge check and acknowledge timeout of one stop.
module ivh_agent_port
  import ivh_pkg::*;
(
  input  logic                     clk,
  input  logic                     tile_reset,
  input  logic                     scan_enable,
  input  logic                     agent_enable,

  output logic                     agent_inv_valid,
  input  logic                     agent_inv_ready,
  output logic [FLIT_WIDTH-1:0]    agent_inv_data,
  input  logic                     agent_ack_valid,
  input  logic [SEQ_WIDTH-1:0]     agent_ack_seq,
  output logic                     ack_error,
  output logic                     ack_timeout,

  input  logic                     write_enable,
  input  logic                     match,
  input  logic [SEQ_WIDTH-1:0]     stop_seq,
  input  logic [PAYLOAD_WIDTH-1:0] stop_payload,
  input  logic                     delivery_waiting,
  input  logic [FLIT_WIDTH-1:0]    delivery_flit,
  input  logic [SEQ_WIDTH-1:0]     head_seq,
  input  logic                     head_delivered,
  output logic                     deliver_bypass,
  output logic                     deliver_load,
  output logic                     retire
);

  logic                       link_free;
  logic                       link_clk;
  logic                       ack_valid;
  logic [SEQ_WIDTH-1:0]       ack_seq;
  logic                       ack_check;
  logic                       ack_match;
  logic                       ack_pending;
  logic [ACK_TIMER_WIDTH-1:0] ack_timer;
  logic                       ack_timer_done;
  logic                       ack_timer_last;

  // LINK REGISTER
  // A new invalidation skips the table when nothing older waits for the link.
  assign link_free = !agent_inv_valid || agent_inv_ready;
  assign deliver_bypass = link_free && write_enable && !delivery_waiting;
  assign deliver_load = link_free && agent_enable && delivery_waiting;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      agent_inv_valid <= 1'b0;
    end else begin
      agent_inv_valid <= agent_enable && (deliver_bypass || deliver_load || !link_free);
    end
  end

  ivh_clock_gate u_link_gate (
    .clk(clk),
    .enable(deliver_bypass || deliver_load),
    .test_enable(scan_enable),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    agent_inv_data <= delivery_waiting ? delivery_flit : {match, stop_seq, stop_payload};
  end

  // ACKNOWLEDGE REGISTER
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= agent_ack_valid && agent_enable;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq <= agent_ack_seq;
  end

  // ACKNOWLEDGE CHECK
  assign ack_check = ack_valid && agent_enable;
  assign ack_match = head_delivered && (ack_seq == head_seq);
  assign retire = ack_check && ack_match;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      ack_error <= 1'b0;
    end else begin
      ack_error <= ack_check && !ack_match;
    end
  end

  // ACKNOWLEDGE TIMEOUT
  // The timer restarts for every new head and fires once for it.
  assign ack_pending = agent_enable && head_delivered && !retire;
  assign ack_timer_last = ack_timer == ACK_TIMER_WIDTH'(ACK_TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (tile_reset || !ack_pending) begin
      ack_timer <= '0;
      ack_timer_done <= 1'b0;
    end else if (!ack_timer_done) begin
      ack_timer <= ack_timer + 1'b1;
      ack_timer_done <= ack_timer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      ack_timeout <= 1'b0;
    end else begin
      ack_timeout <= ack_pending && !ack_timer_done && ack_timer_last;
    end
  end

endmodule
