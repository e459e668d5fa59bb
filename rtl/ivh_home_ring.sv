// Injection and return registers of the home node, with the ring accounting.
module ivh_home_ring
  import ivh_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // from the sequencer
  input  logic                        inject_load,
  input  logic                        inject_token,
  input  logic [SEQ_WIDTH-1:0]        inject_seq,
  input  logic [PAYLOAD_WIDTH-1:0]    inject_payload,
  input  logic                        local_ack,
  output logic                        inject_free,
  output logic                        token_pending,

  // stop 0
  output logic                        ring_valid,
  output logic                        ring_token,
  output logic [SEQ_WIDTH-1:0]        ring_seq,
  output logic [PAYLOAD_WIDTH-1:0]    ring_payload,
  input  logic                        ring_ready,      // clamped

  // stop 7
  input  logic                        return_valid,    // clamped
  input  logic                        return_token,    // clamped

  // power controller
  input  logic                        ring_live,       // ON or DRAINING
  input  logic                        rail_lost,
  output logic                        drain_returned,

  // completion queue
  output logic                        token_return,
  output logic                        token_lost,
  output logic [COMPLETION_WIDTH-1:0] token_completion,

  // status
  output logic [7:0]                  ring_count,
  output logic [SEQ_WIDTH-1:0]        local_ack_count
);

  logic                 inject_fire;
  logic                 returned_valid;
  logic                 returned_token;
  logic                 token_back;
  logic                 token_drain;
  logic [SEQ_WIDTH-1:0] token_stamp;
  logic [SEQ_WIDTH-1:0] token_tag;
  logic                 injected_inv;
  logic                 returned_inv;
  logic                 flush;

  // INJECTION REGISTER
  // Stop 0 sees this register as its upstream stop register.
  assign inject_fire = ring_valid & ring_ready;
  assign inject_free = ~ring_valid | ring_ready;

  always_ff @(posedge clk) begin
    if (reset | rail_lost) begin
      ring_valid <= 1'b0;
    end else if (inject_load) begin
      ring_valid <= 1'b1;
    end else if (inject_fire) begin
      ring_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_load) begin
      ring_token <= inject_token;
      ring_seq <= inject_seq;
      ring_payload <= inject_payload;
    end
  end

  // RETURN REGISTER
  // Stop 7 is never stalled. Only valid and token are kept, because the
  // token's fields are held at home until it returns.
  always_ff @(posedge clk) begin
    returned_valid <= return_valid;
    returned_token <= return_token;
  end

  // TOKEN AT HOME
  // The return register can hold a flit captured at the edge of a rail loss,
  // so it counts only while the ring is live.
  assign token_back = ring_live & returned_valid & returned_token;

  always_ff @(posedge clk) begin
    if (reset | rail_lost) begin
      token_pending <= 1'b0;
    end else if (inject_load & inject_token) begin
      token_pending <= 1'b1;
    end else if (token_back) begin
      token_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_load & inject_token) begin
      token_drain <= inject_payload[TOKEN_DRAIN_BIT];
      token_stamp <= inject_seq;
      token_tag <= inject_payload[SEQ_WIDTH-1:0];
    end
  end

  assign token_completion = {token_stamp, token_tag};
  assign token_return = token_back & ~token_drain;
  assign drain_returned = token_back & token_drain;
  assign token_lost = rail_lost & token_pending & ~token_back & ~token_drain;

  // RING ACCOUNTING
  // On a rail loss the invalidation in the injection register is counted as
  // injected whether or not stop 0 took it. The next cycle moves the whole
  // count to the local acknowledges.
  assign injected_inv = ring_valid & ~ring_token & (ring_ready | rail_lost);
  assign returned_inv = ring_live & returned_valid & ~returned_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
    end else begin
      flush <= rail_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      ring_count <= '0;
    end else if (injected_inv & ~returned_inv) begin
      ring_count <= ring_count + 1'b1;
    end else if (returned_inv & ~injected_inv) begin
      ring_count <= ring_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      local_ack_count <= '0;
    end else if (flush | local_ack) begin
      local_ack_count <= local_ack_count + SEQ_WIDTH'(ring_count & {8{flush}}) + SEQ_WIDTH'(local_ack);
    end
  end

endmodule
