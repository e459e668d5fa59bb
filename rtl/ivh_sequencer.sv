// Numbering, sync queue and choice of the next flit for the injection register.
module ivh_sequencer
  import ivh_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // skid head
  input  logic                        head_valid,
  input  logic                        head_inv,
  input  logic                        head_sync,
  input  logic                        head_reserved,
  input  logic [PAYLOAD_WIDTH-1:0]    head_payload,
  output logic                        head_pop,

  // power state
  input  logic [1:0]                  power_state,
  input  logic                        inject_enable,

  // injection register
  input  logic                        inject_free,
  input  logic                        token_pending,
  input  logic [SEQ_WIDTH-1:0]        token_stamp,
  output logic                        inject_load,
  output logic                        inject_token,
  output logic [SEQ_WIDTH-1:0]        inject_seq,
  output logic [PAYLOAD_WIDTH-1:0]    inject_payload,

  // completions and local acknowledges
  input  logic                        completion_space,
  output logic                        local_complete,
  output logic [COMPLETION_WIDTH-1:0] local_completion,
  output logic                        local_ack,

  // status
  output logic                        reserved_seen,
  output logic [SEQ_WIDTH-1:0]        next_seq
);

  localparam int INDEX_WIDTH = $clog2(SYNC_QUEUE_DEPTH);
  localparam logic [SEQ_WIDTH-1:0] STAMP_WINDOW = SEQ_WIDTH'(1 << (SEQ_WIDTH - 2));

  logic [SEQ_WIDTH-1:0]        last_seq;
  logic [SEQ_WIDTH-1:0]        sync_tag;
  logic [SEQ_WIDTH-1:0]        token_tag;
  logic                        power_off;
  logic                        local_sync_mode;
  logic                        draining;
  logic                        token_slot;
  logic                        queue_inject;
  logic                        sync_bypass;
  logic                        drain_inject;
  logic                        inv_inject;
  logic                        queue_push;
  logic                        queue_pop;
  logic                        queue_empty;
  logic                        queue_full;
  logic [COMPLETION_WIDTH-1:0] queue_entry [SYNC_QUEUE_DEPTH];
  logic [COMPLETION_WIDTH-1:0] queue_head;
  logic [INDEX_WIDTH-1:0]      queue_read;
  logic [INDEX_WIDTH-1:0]      queue_write;
  logic [INDEX_WIDTH:0]        queue_count;
  logic [SEQ_WIDTH-1:0]        oldest_stamp;
  logic [SEQ_WIDTH-1:0]        stamp_distance;
  logic                        number_hold;

  // A sync is stamped with the last number issued, 16'hFFFF before the first.
  assign last_seq = next_seq - 1'b1;
  assign sync_tag = head_payload[SEQ_WIDTH-1:0];

  assign power_off = power_state == POWER_OFF;
  assign local_sync_mode = ~power_state[1];
  assign draining = power_state == POWER_DRAINING;

  // INJECTION CHOICE
  // One token on the ring at a time, and only with a completion entry free
  // for it, so a returning token never waits for the completion queue.
  assign token_slot = inject_enable & inject_free & ~token_pending & completion_space;
  assign queue_inject = token_slot & ~queue_empty;
  assign sync_bypass = token_slot & queue_empty & head_sync;
  assign drain_inject = draining & inject_enable & inject_free & ~token_pending & queue_empty & ~head_valid;
  assign inv_inject = head_inv & inject_enable & inject_free & ~queue_inject & ~number_hold;

  assign inject_load = queue_inject | sync_bypass | drain_inject | inv_inject;
  assign inject_token = ~inv_inject;
  assign inject_seq = inv_inject ? next_seq : (queue_inject ? queue_head[COMPLETION_WIDTH-1 -: SEQ_WIDTH] : last_seq);
  assign token_tag = queue_inject ? queue_head[SEQ_WIDTH-1:0] : (sync_tag & {SEQ_WIDTH{sync_bypass}});

  always_comb begin
    inject_payload = '0;
    inject_payload[TOKEN_DRAIN_BIT] = drain_inject;
    inject_payload[SEQ_WIDTH-1:0] = token_tag;
    if (inv_inject) begin
      inject_payload = head_payload;
    end
  end

  // SKID HEAD
  // Invalidations are acknowledged here only in OFF. In WAKING and in the
  // cycle of a rail loss they wait in the skid.
  assign local_ack = head_inv & power_off & ~number_hold;
  assign queue_push = head_sync & ~sync_bypass & ~queue_full;
  assign head_pop = head_reserved | inv_inject | local_ack | sync_bypass | queue_push;
  assign reserved_seen = head_reserved;

  // NUMBERING
  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
    end else if (inv_inject | local_ack) begin
      next_seq <= next_seq + 1'b1;
    end
  end

  // NUMBER WINDOW
  // Numbering pauses while the oldest waiting stamp lies a quarter of the
  // range behind the next number. Every compare of two numbers in the ring
  // then spans less than half the range, so its sign is exact. The distance
  // grows only by the number taken in this cycle, so the hold is registered
  // from the distance after it; registered from the distance before, it let
  // one more invalidation take a number.
  assign oldest_stamp = token_pending ? token_stamp : queue_head[COMPLETION_WIDTH-1 -: SEQ_WIDTH];
  assign stamp_distance = next_seq - oldest_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      number_hold <= 1'b0;
    end else begin
      number_hold <= (token_pending | ~queue_empty)
                   & ((stamp_distance >= STAMP_WINDOW)
                   | ((stamp_distance == STAMP_WINDOW - 1'b1) & (inv_inject | local_ack)));
    end
  end

  // SYNC QUEUE
  // With the ring down every earlier invalidation is already acknowledged,
  // so a queued sync completes in order as soon as the completion queue has
  // room. WAKING counts as down because nothing is injected before ON.
  assign local_complete = local_sync_mode & ~queue_empty & completion_space;
  assign queue_pop = queue_inject | local_complete;
  assign queue_empty = queue_count == '0;
  assign queue_full = queue_count == (INDEX_WIDTH+1)'(SYNC_QUEUE_DEPTH);
  assign queue_head = queue_entry[queue_read];
  assign local_completion = queue_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {last_seq, sync_tag};
    end
  end

endmodule
