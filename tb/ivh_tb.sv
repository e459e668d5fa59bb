`timescale 1ns/1ps

module ivh_tb;

  // SIZES AND LIMITS
  localparam int STOPS = 8;
  localparam int QUEUE_DEPTH = 24;          // AGENT_QUEUE_DEPTH
  localparam int TIMEOUT_CYCLES = 1024;
  localparam int RETURN_CYCLES = 11;
  localparam int WAKING_CYCLES = 10;
  localparam int RESET_EDGE = 3;            // clk edge after rst_n moves that enters or leaves reset
  localparam int WINDOW_CYCLES = 16;
  localparam int REENTRY_CYCLES = 8 * WINDOW_CYCLES;
  localparam int WINDOW_OFFSET = 1;         // window count at the edge where ingress opens
  localparam int STORM_WINDOW = 2000;
  localparam int MAX_INV = 1 << 17;
  localparam int FLAG_LATENCY = 8;          // event to register value, generous
  localparam int AT_ONCE_CYCLES = 11;       // ring-off sync completion bound
  localparam longint NEVER = 64'sd1 << 50;
  localparam longint NONE = -(64'sd1 << 50);

  localparam logic [31:0] DESIGN_ID = 32'h4956_4801;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_AGENT_ENABLE = 8'h08;
  localparam logic [7:0] REG_POWER_STATUS = 8'h0C;
  localparam logic [7:0] REG_ACK_ERROR = 8'h10;
  localparam logic [7:0] REG_ACK_TIMEOUT = 8'h14;
  localparam logic [7:0] REG_NEXT_SEQUENCE = 8'h18;
  localparam logic [7:0] REG_RING_COUNT = 8'h1C;
  localparam logic [7:0] REG_LOCAL_ACK_COUNT = 8'h20;
  localparam logic [7:0] REG_INGRESS_ERROR = 8'h24;

  localparam logic [31:0] STATUS_ON = 32'h32;          // ON, rail good, clamps open
  localparam logic [31:0] STATUS_DRAINING = 32'h33;
  localparam logic [31:0] STATUS_OFF_RAIL_GOOD = 32'h50;
  localparam logic [31:0] STATUS_OFF_RAIL_LOW = 32'h40;

  // delivery class of one invalidation at one stop
  localparam logic [1:0] CLS_NONE = 2'd0;
  localparam logic [1:0] CLS_MAY = 2'd1;
  localparam logic [1:0] CLS_MUST = 2'd2;

  // power and enable as the bench knows them
  localparam int PV_OFF = 0;
  localparam int PV_ON = 1;
  localparam int PV_MAY = 2;
  localparam int EV_DIS = 0;
  localparam int EV_EN = 1;
  localparam int EV_MAY = 2;

  // agent and port behaviour
  localparam int ACK_FIXED = 0;
  localparam int ACK_RANDOM = 1;
  localparam int ACK_PERIOD = 2;
  localparam int ACK_HOLD = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_NEVER = 3;
  localparam int ING_IDLE = 0;
  localparam int ING_TRAFFIC = 1;
  localparam int ING_SYNC_ONLY = 2;

  // flag families
  localparam int FLAG_ACK_ERROR = 0;
  localparam int FLAG_ACK_TIMEOUT = 8;
  localparam int FLAG_INGRESS = 16;
  localparam int FLAG_BITS = 17;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ring_power_good = 1'b1;

  logic ingress_valid = 1'b0;
  logic [127:0] ingress_data = '0;
  wire ingress_ready;
  wire completion_valid;
  wire [31:0] completion_data;
  logic completion_ready = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  logic [271:0] l3_in_data = '0;
  wire [271:0] l3_out_data;

  wire [STOPS-1:0] agent_inv_valid;
  wire [95:0] agent_inv_data [STOPS];
  logic [STOPS-1:0] agent_inv_ready = '0;
  logic [STOPS-1:0] agent_ack_valid = '0;
  logic [23:0] agent_ack_data [STOPS];

  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  initial begin
    for (int s = 0; s < STOPS; s++) begin
      agent_ack_data[s] = '0;
    end
  end

  ivh_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ring_power_good(ring_power_good),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_data(completion_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .l3_in_data(l3_in_data),
    .l3_out_data(l3_out_data),
    .agent0_inv_valid(agent_inv_valid[0]),
    .agent0_inv_ready(agent_inv_ready[0]),
    .agent0_inv_data(agent_inv_data[0]),
    .agent0_ack_valid(agent_ack_valid[0]),
    .agent0_ack_data(agent_ack_data[0]),
    .agent1_inv_valid(agent_inv_valid[1]),
    .agent1_inv_ready(agent_inv_ready[1]),
    .agent1_inv_data(agent_inv_data[1]),
    .agent1_ack_valid(agent_ack_valid[1]),
    .agent1_ack_data(agent_ack_data[1]),
    .agent2_inv_valid(agent_inv_valid[2]),
    .agent2_inv_ready(agent_inv_ready[2]),
    .agent2_inv_data(agent_inv_data[2]),
    .agent2_ack_valid(agent_ack_valid[2]),
    .agent2_ack_data(agent_ack_data[2]),
    .agent3_inv_valid(agent_inv_valid[3]),
    .agent3_inv_ready(agent_inv_ready[3]),
    .agent3_inv_data(agent_inv_data[3]),
    .agent3_ack_valid(agent_ack_valid[3]),
    .agent3_ack_data(agent_ack_data[3]),
    .agent4_inv_valid(agent_inv_valid[4]),
    .agent4_inv_ready(agent_inv_ready[4]),
    .agent4_inv_data(agent_inv_data[4]),
    .agent4_ack_valid(agent_ack_valid[4]),
    .agent4_ack_data(agent_ack_data[4]),
    .agent5_inv_valid(agent_inv_valid[5]),
    .agent5_inv_ready(agent_inv_ready[5]),
    .agent5_inv_data(agent_inv_data[5]),
    .agent5_ack_valid(agent_ack_valid[5]),
    .agent5_ack_data(agent_ack_data[5]),
    .agent6_inv_valid(agent_inv_valid[6]),
    .agent6_inv_ready(agent_inv_ready[6]),
    .agent6_inv_data(agent_inv_data[6]),
    .agent6_ack_valid(agent_ack_valid[6]),
    .agent6_ack_data(agent_ack_data[6]),
    .agent7_inv_valid(agent_inv_valid[7]),
    .agent7_inv_ready(agent_inv_ready[7]),
    .agent7_inv_data(agent_inv_data[7]),
    .agent7_ack_valid(agent_ack_valid[7]),
    .agent7_ack_data(agent_ack_data[7]),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  real period_ns = 0.8888;
  real half_ns = 0.4444;
  string test_name = "storm";
  longint unsigned seed = 1;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  longint watchdog_edge = 400000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    half_ns = period_ns / 2.0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = (rng_state ^ longint'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    if (rng_state == 0) rng_state = 1;
    forever #(half_ns) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // RANDOM NUMBERS
  // A private xorshift generator keeps a run identical for one seed whatever the simulator does to $urandom.
  function automatic longint unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned rnd_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'(rnd() % longint'(limit));
  endfunction

  function automatic bit chance(int unsigned permille);
    return rnd_below(1000) < permille;
  endfunction

  // FAILURE AND NOTES
  int fail_count = 0;
  string phase = "bring-up";

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (edge %0d, %0t, %s)", reason, cyc, $realtime, phase);
    fail_count++;
    $finish;
  endfunction

  // SCOREBOARD STATE
  longint cyc = 0;

  // invalidation records, indexed by acceptance order over the whole run
  logic [15:0] inv_seq [MAX_INV];
  logic [78:0] inv_payload [MAX_INV];
  longint inv_edge [MAX_INV];
  logic [1:0] inv_cls [MAX_INV][STOPS];
  longint inv_deliv [MAX_INV][STOPS];
  longint inv_ack [MAX_INV][STOPS];
  int n_inv = 0;
  int last_inv = -1;
  bit any_inv = 1'b0;
  logic [15:0] next_seq = 16'd0;
  logic [15:0] seq_history [1024];
  int epoch_first = 0;
  int comp_checked = -1;

  // per agent: expected deliveries, delivered and not retired, match history
  int exp_q [STOPS][$];
  int outst [STOPS][$];
  longint outst_due [STOPS][$];
  longint front_since [STOPS];
  int hist_idx [STOPS][$];
  logic [45:0] hist_line [STOPS][$];
  longint hist_lo [STOPS][$];
  longint hist_hi [STOPS][$];
  longint match_waive_until [STOPS];
  longint last_retired_seq [STOPS];
  int delivered_count [STOPS];
  int match_ones = 0;
  int match_checked_ones = 0;
  int match_checked_zeros = 0;

  // expected completions
  logic [15:0] cq_stamp [$];
  logic [15:0] cq_tag [$];
  int cq_idx [$];
  longint cq_edge [$];
  int cq_pv [$];
  int cq_ninv [$];
  bit cq_measure [$];
  bit cq_pass_check [$];
  int syncs_accepted = 0;
  int ingress_accepts = 0;
  int syncs_completed = 0;
  longint last_comp_edge = NONE;
  longint last_latency = -1;
  int pass_checked = 0;

  // power and enable views
  int pv = PV_ON;
  int ev [STOPS];
  longint quiet_from = NEVER;
  bit link_free [STOPS];
  bit agent_mute [STOPS];

  // flags: may-set edge, must-set edge, last clear window
  longint flag_may [FLAG_BITS];
  longint flag_must [FLAG_BITS];
  longint flag_clear_start [FLAG_BITS];
  longint flag_clear_end [FLAG_BITS];

  // register expectations
  logic [7:0] enable_exp = 8'hFF;
  logic [31:0] control_exp = 32'd0;
  longint local_ack_lo = 0;
  longint local_ack_hi = 0;

  // reset tracking
  bit rst_low = 1'b0;
  longint rst_fall = NONE;
  longint rst_rise = NONE;
  bit in_grace = 1'b0;
  bit in_reset = 1'b0;
  longint first_ready_after_reset = NONE;
  bit await_ready_after_reset = 1'b0;

  // rail tracking
  bit rail_seen = 1'b1;
  longint rail_fall = NONE;
  bit rail_loss_pending = 1'b0;

  // watchers
  int pu_watch = 0;           // power-up: 1 armed, 2 ingress held
  longint ring_on_edge = NONE; // ingress opened at the end of the last WAKING
  longint pu_low_start = NONE;
  int pu_min = WAKING_CYCLES;
  int pu_max = WAKING_CYCLES + 2;
  int dr_watch = 0;           // drain: 1 armed, 2 ingress held
  longint dr_low_start = NONE;
  longint dr_done_edge = NONE;
  bit ready_must = 1'b0;
  int ready_low_edges = 0;

  // throughput window
  bit storm_counting = 1'b0;
  longint window_open = NONE;
  int window_count = 0;
  longint first_agent7_edge = NONE;

  // token bound tracking
  bit bound_active = 1'b0;
  int bound_idx = -1;
  int bound_scan = 0;
  longint bound_acked_edge = NONE;
  longint bound_cycles = 0;
  int bound_tag = -1;
  bit bound_done = 1'b0;
  longint bound_complete_edge = NONE;
  longint bound_accept_edge = NONE;

  // ingress generator
  int ing_mode = ING_IDLE;
  int ing_offer = 1000;
  int ing_sync_permille = 0;
  int ing_reserved_permille = 0;
  int ing_sync_every = 0;
  int ing_since_sync = 0;
  logic [45:0] line_pool [64];
  int line_pool_size = 0;
  int line_cursor = 0;
  bit line_cycle = 1'b0;
  logic [127:0] dir_q [$];
  bit ing_xfer = 1'b0;
  bit measure_next_sync = 1'b0;
  bit pass_check_syncs = 1'b0;
  logic [15:0] tag_counter = 16'h5000;

  // agent behaviour
  int ack_mode [STOPS];
  int ack_lo [STOPS];
  int ack_hi [STOPS];
  int ack_same_edge [STOPS];
  longint period_due [STOPS];
  int ready_mode [STOPS];
  int ready_permille [STOPS];
  int ready_stretch_max [STOPS];
  int stretch_left [STOPS + 1];
  bit stretch_level [STOPS + 1];
  logic [15:0] inject_q [STOPS][$];
  int inject_kind [STOPS][$];

  // completion sink
  int cr_mode = READY_ALWAYS;
  int cr_permille = 1000;
  int cr_stretch_max = 1;

  // previous samples for stability rules
  bit prev_cv = 1'b0;
  bit prev_cr = 1'b0;
  logic [31:0] prev_cd = '0;
  bit comp_presenting = 1'b0;
  longint comp_first = NONE;
  bit prev_av [STOPS];
  bit prev_ar [STOPS];
  logic [95:0] prev_ad [STOPS];

  // L3 stream
  logic [271:0] l3_hist [4];
  int l3_samples = 0;
  longint l3_checked = 0;

  initial begin
    for (int s = 0; s < STOPS; s++) begin
      ev[s] = EV_EN;
      link_free[s] = 1'b0;
      agent_mute[s] = 1'b0;
      front_since[s] = NONE;
      match_waive_until[s] = NONE;
      last_retired_seq[s] = 16'h0;
      delivered_count[s] = 0;
      ack_mode[s] = ACK_FIXED;
      ack_lo[s] = 2;
      ack_hi[s] = 2;
      ack_same_edge[s] = 0;
      period_due[s] = 0;
      ready_mode[s] = READY_ALWAYS;
      ready_permille[s] = 1000;
      ready_stretch_max[s] = 1;
      prev_av[s] = 1'b0;
      prev_ar[s] = 1'b0;
      prev_ad[s] = '0;
    end
    for (int b = 0; b < FLAG_BITS; b++) begin
      flag_may[b] = NONE;
      flag_must[b] = NONE;
      flag_clear_start[b] = NONE;
      flag_clear_end[b] = NONE;
    end
    for (int k = 0; k <= STOPS; k++) begin
      stretch_left[k] = 0;
      stretch_level[k] = 1'b1;
    end
    for (int i = 0; i < 1024; i++) seq_history[i] = 16'd0;
    for (int i = 0; i < 4; i++) l3_hist[i] = '0;
  end

  // CLASSIFICATION
  function automatic logic [1:0] class_for(int s);
    if (pv == PV_OFF || ev[s] == EV_DIS) return CLS_NONE;
    if (pv == PV_ON && ev[s] == EV_EN) return CLS_MUST;
    return CLS_MAY;
  endfunction

  function automatic bit stop_deaf(int s);
    return pv == PV_OFF || ev[s] == EV_DIS;
  endfunction

  // SCOREBOARD ACTIONS
  function automatic void scoreboard_clear();
    for (int s = 0; s < STOPS; s++) begin
      exp_q[s].delete();
      outst[s].delete();
      outst_due[s].delete();
      hist_idx[s].delete();
      hist_line[s].delete();
      hist_lo[s].delete();
      hist_hi[s].delete();
      inject_q[s].delete();
      inject_kind[s].delete();
      front_since[s] = NONE;
    end
  endfunction

  function automatic void on_reset_fall();
    scoreboard_clear();
    cq_stamp.delete();
    cq_tag.delete();
    cq_idx.delete();
    cq_edge.delete();
    cq_pv.delete();
    cq_ninv.delete();
    cq_measure.delete();
    cq_pass_check.delete();
    next_seq = 16'd0;
    any_inv = 1'b0;
    last_inv = -1;
    epoch_first = n_inv;
    comp_checked = n_inv - 1;
    comp_presenting = 1'b0;
    for (int b = 0; b < FLAG_BITS; b++) begin
      flag_may[b] = NONE;
      flag_must[b] = NONE;
      flag_clear_start[b] = NONE;
      flag_clear_end[b] = NONE;
    end
    enable_exp = 8'hFF;
    control_exp = 32'd0;
    local_ack_lo = 0;
    local_ack_hi = 0;
    for (int s = 0; s < STOPS; s++) begin
      ev[s] = EV_EN;
      link_free[s] = 1'b1;
      match_waive_until[s] = NONE;
    end
    pu_watch = 0;
    dr_watch = 0;
    ready_must = 1'b0;
    bound_active = 1'b0;
    rail_loss_pending = 1'b0;
    quiet_from = NEVER;
  endfunction

  function automatic void on_reset_rise();
    // Ingress stays closed until the end of WAKING, so nothing is accepted before the ring is on.
    pv = ring_power_good ? PV_ON : PV_OFF;
    for (int s = 0; s < STOPS; s++) link_free[s] = 1'b0;
    await_ready_after_reset = ring_power_good;
    first_ready_after_reset = NONE;
  endfunction

  function automatic void accept(logic [127:0] message);
    logic [1:0] opcode;
    int idx;
    opcode = message[127:126];
    ingress_accepts++;
    if (opcode == 2'b00) begin
      idx = n_inv;
      if (idx >= MAX_INV) fail("bench capacity of invalidation records exceeded");
      n_inv++;
      inv_seq[idx] = next_seq;
      inv_payload[idx] = message[78:0];
      inv_edge[idx] = cyc;
      for (int s = 0; s < STOPS; s++) begin
        inv_cls[idx][s] = class_for(s);
        inv_deliv[idx][s] = NONE;
        inv_ack[idx][s] = NONE;
        if (inv_cls[idx][s] != CLS_NONE) exp_q[s].push_back(idx);
      end
      if (pv == PV_OFF) begin
        local_ack_lo++;
        local_ack_hi++;
      end else if (pv == PV_MAY) begin
        local_ack_hi++;
      end
      last_inv = idx;
      any_inv = 1'b1;
      next_seq = next_seq + 16'd1;
    end else if (opcode == 2'b01) begin
      cq_stamp.push_back(any_inv ? inv_seq[last_inv] : 16'hFFFF);
      cq_tag.push_back(message[15:0]);
      cq_idx.push_back(any_inv ? last_inv : -1);
      cq_edge.push_back(cyc);
      cq_pv.push_back(pv);
      cq_ninv.push_back(n_inv);
      cq_measure.push_back(measure_next_sync);
      cq_pass_check.push_back(pass_check_syncs);
      measure_next_sync = 1'b0;
      syncs_accepted++;
      if (storm_counting) fail("sync accepted during the throughput window");
    end else begin
      flag_may[FLAG_INGRESS] = cyc;
      flag_must[FLAG_INGRESS] = cyc;
    end
  endfunction

  function automatic void hist_push(int s, int idx);
    hist_idx[s].push_back(idx);
    hist_line[s].push_back(inv_payload[idx][45:0]);
    hist_lo[s].push_back(ev[s] == EV_MAY ? cyc : NEVER);
    hist_hi[s].push_back(NEVER);
  endfunction

  function automatic void hist_retire(int s, int idx, longint lo, longint hi);
    for (int i = 0; i < hist_idx[s].size(); i++) begin
      if (hist_idx[s][i] == idx) begin
        if (lo != NONE) hist_lo[s][i] = lo;
        else if (hist_lo[s][i] > hi) hist_lo[s][i] = hi;
        hist_hi[s][i] = hi;
        return;
      end
    end
  endfunction

  // Entries retired before the oldest pending ingress edge can no longer decide a flag.
  function automatic void hist_prune(int s, longint horizon);
    while (hist_idx[s].size() > 0 && hist_hi[s][0] < horizon) begin
      void'(hist_idx[s].pop_front());
      void'(hist_line[s].pop_front());
      void'(hist_lo[s].pop_front());
      void'(hist_hi[s].pop_front());
    end
  endfunction

  // Every entry of the history retires at lo at the earliest and at hi at the latest.
  function automatic void hist_all_retire(int s, longint lo, longint hi);
    for (int i = 0; i < hist_idx[s].size(); i++) begin
      if (hist_hi[s][i] == NEVER) begin
        if (hist_lo[s][i] > lo) hist_lo[s][i] = lo;
        hist_hi[s][i] = hi;
      end
    end
  endfunction

  function automatic longint ack_delay(int s);
    longint due;
    case (ack_mode[s])
      ACK_FIXED: return ack_lo[s];
      ACK_RANDOM: return ack_lo[s] + rnd_below(ack_hi[s] - ack_lo[s] + 1);
      ACK_PERIOD: begin
        due = cyc > period_due[s] ? cyc : period_due[s];
        due = ((due - ack_hi[s]) / ack_lo[s] + 1) * ack_lo[s] + ack_hi[s];
        period_due[s] = due;
        return due - cyc;
      end
      default: return NEVER / 2;
    endcase
  endfunction

  function automatic void deliver(int s, logic [95:0] flit);
    logic [15:0] seq;
    int idx;
    bit found;
    bit must_one;
    bit must_zero;
    seq = flit[94:79];
    found = 1'b0;
    idx = -1;
    while (exp_q[s].size() > 0) begin
      idx = exp_q[s].pop_front();
      if (inv_seq[idx] == seq) begin
        found = 1'b1;
        break;
      end
      if (inv_cls[idx][s] == CLS_MUST) begin
        fail($sformatf("agent %0d: invalidation %04h never delivered, %04h came instead", s, inv_seq[idx], seq));
        return;
      end
    end
    if (!found) begin
      fail($sformatf("agent %0d: unexpected flit %024h", s, flit));
      return;
    end
    if (flit[78:0] != inv_payload[idx]) begin
      fail($sformatf("agent %0d: seq %04h payload %020h, expected %020h", s, seq, flit[78:0], inv_payload[idx]));
      return;
    end

    // match flag window
    hist_prune(s, inv_edge[idx]);
    must_one = 1'b0;
    must_zero = 1'b1;
    for (int i = 0; i < hist_idx[s].size(); i++) begin
      if (hist_line[s][i] == inv_payload[idx][45:0]) begin
        if (hist_lo[s][i] > cyc) must_one = 1'b1;
        if (hist_hi[s][i] >= inv_edge[idx]) must_zero = 1'b0;
      end
    end
    if (flit[95]) match_ones++;
    if (cyc > match_waive_until[s]) begin
      if ((must_one && !flit[95]) || (must_zero && flit[95])) begin
        for (int i = 0; i < hist_idx[s].size(); i++) begin
          if (hist_line[s][i] == inv_payload[idx][45:0])
            $display("  earlier seq %04h of the line: retired between edges %0d and %0d", inv_seq[hist_idx[s][i]], hist_lo[s][i], hist_hi[s][i]);
        end
        fail($sformatf("agent %0d: seq %04h (accepted at edge %0d) has match flag %0d, expected %0d",
                       s, seq, inv_edge[idx], flit[95], must_one));
        return;
      end
      if (must_one) match_checked_ones++;
      if (must_zero) match_checked_zeros++;
    end

    inv_deliv[idx][s] = cyc;
    delivered_count[s]++;
    if (outst[s].size() == 0) front_since[s] = cyc;
    outst[s].push_back(idx);
    outst_due[s].push_back(cyc + ack_delay(s));
    hist_push(s, idx);
    if (s == 7 && first_agent7_edge == NONE) first_agent7_edge = cyc;
  endfunction

  function automatic void process_ack(int s, logic [15:0] seq);
    int idx;
    if (outst[s].size() > 0 && inv_seq[outst[s][0]] == seq) begin
      idx = outst[s].pop_front();
      void'(outst_due[s].pop_front());
      last_retired_seq[s] = seq;
      front_since[s] = cyc;
      if (stop_deaf(s)) return;
      if (ev[s] == EV_MAY || pv == PV_MAY) begin
        hist_retire(s, idx, NONE, cyc);
      end else begin
        inv_ack[idx][s] = cyc;
        hist_retire(s, idx, cyc, cyc);
      end
      return;
    end
    if (stop_deaf(s)) return;
    flag_may[FLAG_ACK_ERROR + s] = cyc;
    if (ev[s] == EV_EN && pv == PV_ON) flag_must[FLAG_ACK_ERROR + s] = cyc;
  endfunction

  function automatic void complete(logic [31:0] data, longint first_edge);
    logic [15:0] stamp;
    logic [15:0] tag;
    int idx;
    longint start;
    if (cq_stamp.size() == 0) begin
      fail($sformatf("unexpected completion %08h", data));
      return;
    end
    stamp = cq_stamp.pop_front();
    tag = cq_tag.pop_front();
    idx = cq_idx.pop_front();
    if (data != {stamp, tag}) begin
      fail($sformatf("completion %08h, expected %04h%04h", data, stamp, tag));
      return;
    end

    // every acknowledge at or before the stamp came first
    for (int i = comp_checked + 1; i <= idx; i++) begin
      for (int s = 0; s < STOPS; s++) begin
        if (inv_cls[i][s] == CLS_MUST && (inv_ack[i][s] == NONE || inv_ack[i][s] >= first_edge)) begin
          fail($sformatf("completion %08h reported at edge %0d before seq %04h was acknowledged at stop %0d",
                         data, first_edge, inv_seq[i], s));
          return;
        end
      end
    end
    if (idx > comp_checked) comp_checked = idx;

    start = cq_edge[0];
    if (last_comp_edge > start) start = last_comp_edge;
    if (cq_pv[0] == PV_OFF && first_edge - start > AT_ONCE_CYCLES) begin
      fail($sformatf("ring-off sync %04h took %0d cycles", tag, first_edge - start));
      return;
    end
    if (cq_measure[0]) last_latency = first_edge - cq_edge[0];
    if (cq_pass_check[0]) begin
      if (n_inv == cq_ninv[0]) begin
        fail($sformatf("sync %04h held every later invalidation until it completed", tag));
        return;
      end
      pass_checked++;
    end
    if (bound_active && tag == bound_tag[15:0]) begin
      bound_done = 1'b1;
      bound_complete_edge = first_edge;
    end
    void'(cq_edge.pop_front());
    void'(cq_pv.pop_front());
    void'(cq_ninv.pop_front());
    void'(cq_measure.pop_front());
    void'(cq_pass_check.pop_front());
    last_comp_edge = cyc;
    syncs_completed++;
  endfunction

  // Rail loss: ring contents count as acknowledged and undelivered ones may or may not arrive.
  function automatic void on_rail_fall();
    rail_fall = cyc;
    if (pv == PV_OFF) return;
    rail_loss_pending = 1'b1;
    pv = PV_MAY;
    for (int s = 0; s < STOPS; s++) begin
      link_free[s] = 1'b1;
      foreach (exp_q[s][i]) begin
        if (inv_cls[exp_q[s][i]][s] == CLS_MUST) inv_cls[exp_q[s][i]][s] = CLS_MAY;
      end
      foreach (outst[s][i]) begin
        if (inv_cls[outst[s][i]][s] == CLS_MUST) inv_cls[outst[s][i]][s] = CLS_MAY;
      end
      agent_mute[s] = 1'b1;
    end
  endfunction

  function automatic void rail_loss_step();
    if (!rail_loss_pending) return;
    if (cyc == rail_fall + 3) pv = PV_OFF;
    if (cyc == rail_fall + 7) begin
      quiet_from = cyc;
      for (int s = 0; s < STOPS; s++) begin
        exp_q[s].delete();
        outst[s].delete();
        outst_due[s].delete();
        inject_q[s].delete();
        inject_kind[s].delete();
        hist_idx[s].delete();
        hist_line[s].delete();
        hist_lo[s].delete();
        hist_hi[s].delete();
      end
      local_ack_hi += 256;
      rail_loss_pending = 1'b0;
    end
  endfunction

  // MONITOR
  always @(posedge clk) begin
    bit iv;
    bit ir;
    bit clamps_shut;
    logic [127:0] idata;
    bit cv;
    bit cr;
    logic [31:0] cd;
    cyc = cyc + 1;

    // resets
    if (!rst_n) begin
      if (!rst_low) begin
        rst_low = 1'b1;
        rst_fall = cyc;
        on_reset_fall();
      end
    end else if (rst_low) begin
      rst_low = 1'b0;
      rst_rise = cyc;
      on_reset_rise();
    end
    // rst_fall and rst_rise are the first edges that sample rst_n moved, and
    // each edge sees what the one before it loaded. The last reset edge still
    // loads reset values, so leaving shows one edge later than entering.
    // Flops start unknown at power-on, so the first reset gets two more edges before outputs are judged.
    in_grace = rst_low && cyc < rst_fall + (rst_fall == 1 ? RESET_EDGE + 2 : RESET_EDGE);
    in_reset = rst_low ? cyc >= rst_fall + RESET_EDGE : cyc < rst_rise + RESET_EDGE + 1;

    // rail
    if (rail_seen && !ring_power_good && !rst_low) on_rail_fall();
    rail_seen = ring_power_good;
    rail_loss_step();

    // L3 crossing bus
    l3_hist[3] = l3_hist[2];
    l3_hist[2] = l3_hist[1];
    l3_hist[1] = l3_in_data;
    if (l3_samples < 3) begin
      l3_samples++;
    end else if (l3_out_data !== l3_hist[3]) begin
      fail($sformatf("L3 output %068h, expected %068h from two edges before", l3_out_data, l3_hist[3]));
    end else begin
      l3_checked++;
    end

    // ingress
    iv = ingress_valid;
    ir = ingress_ready;
    idata = ingress_data;
    ing_xfer = iv && ir;
    if (in_reset && ir) fail("ingress_ready high in reset");
    if (ready_must && ir !== 1'b1) fail("ingress_ready low with full-rate traffic and prompt agents");
    if (!ir && !in_reset && !in_grace) ready_low_edges++;
    if (await_ready_after_reset && !in_reset && ir) begin
      await_ready_after_reset = 1'b0;
      first_ready_after_reset = cyc;
      ring_on_edge = cyc;
      if (cyc - rst_rise < RESET_EDGE + WAKING_CYCLES || cyc - rst_rise > 32)
        fail($sformatf("ingress opened %0d edges after rst_n rose", cyc - rst_rise));
    end
    if (pu_watch == 1 && !ir) begin
      pu_watch = 2;
      pu_low_start = cyc;
    end else if (pu_watch == 2 && ir) begin
      if (cyc - pu_low_start < pu_min || cyc - pu_low_start > pu_max)
        fail($sformatf("ingress held %0d edges at power-up, expected %0d to %0d", cyc - pu_low_start, pu_min, pu_max));
      pu_watch = 0;
      ring_on_edge = cyc;
      pv = PV_ON;
      quiet_from = NEVER;
      for (int s = 0; s < STOPS; s++) begin
        link_free[s] = 1'b0;
        agent_mute[s] = 1'b0;
      end
    end
    if (dr_watch == 1 && !ir) begin
      dr_watch = 2;
      dr_low_start = cyc;
    end else if (dr_watch == 2 && ir) begin
      if (cyc - dr_low_start < RETURN_CYCLES - 1)
        fail($sformatf("drain took only %0d edges", cyc - dr_low_start));
      dr_watch = 0;
      dr_done_edge = cyc;
      pv = PV_OFF;
      quiet_from = cyc;
      for (int s = 0; s < STOPS; s++) begin
        foreach (exp_q[s][i]) begin
          if (inv_cls[exp_q[s][i]][s] == CLS_MUST)
            fail($sformatf("ingress opened after the isolate write with seq %04h undelivered at stop %0d", inv_seq[exp_q[s][i]], s));
        end
        if (outst[s].size() > 0)
          fail($sformatf("ingress opened after the isolate write with seq %04h unacknowledged at stop %0d", inv_seq[outst[s][0]], s));
        hist_idx[s].delete();
        hist_line[s].delete();
        hist_lo[s].delete();
        hist_hi[s].delete();
      end
    end
    if (iv && ir && !in_grace && !in_reset) accept(idata);

    // Clamps are closed in reset, in OFF and in the first eight cycles of WAKING.
    // The WAKING spans below stop two cycles short of the clamps opening.
    clamps_shut = (in_reset && !in_grace) ||
                  (!rst_low && rst_rise != NONE && cyc < rst_rise + RESET_EDGE + WAKING_CYCLES - 3) ||
                  (pu_watch == 2 ? cyc <= pu_low_start + 5 : cyc >= quiet_from);

    // agents
    for (int s = 0; s < STOPS; s++) begin
      bit av;
      bit ar;
      logic [95:0] ad;
      av = agent_inv_valid[s];
      ar = agent_inv_ready[s];
      ad = agent_inv_data[s];
      if (!in_grace && !in_reset && !link_free[s] && prev_av[s] && !prev_ar[s]) begin
        if (av !== 1'b1) fail($sformatf("agent %0d: inv_valid dropped without a transfer", s));
        else if (ad !== prev_ad[s]) fail($sformatf("agent %0d: inv_data changed while waiting", s));
      end
      if (clamps_shut && (av !== 1'b0 || ad !== '0))
        fail($sformatf("agent %0d: link reads valid %0d data %024h with the clamps closed", s, av, ad));
      if (av === 1'b1) begin
        if (in_reset) fail($sformatf("agent %0d: inv_valid high in reset", s));
        if (cyc >= quiet_from) fail($sformatf("agent %0d: inv_valid high with the ring off", s));
        if (ev[s] == EV_DIS && !link_free[s]) fail($sformatf("agent %0d: inv_valid high with the agent disabled", s));
      end
      if (av && ar && !in_grace && !in_reset) deliver(s, ad);
      if (agent_ack_valid[s] && !in_grace && !in_reset) process_ack(s, agent_ack_data[s][15:0]);
      prev_av[s] = av;
      prev_ar[s] = ar;
      prev_ad[s] = ad;

      // acknowledge timeout
      if (outst[s].size() > 0 && !stop_deaf(s) && ev[s] == EV_EN && pv == PV_ON) begin
        longint delivered;
        longint waited_from;
        delivered = inv_deliv[outst[s][0]][s];
        waited_from = delivered > front_since[s] ? delivered : front_since[s];
        if (delivered != NONE && cyc >= delivered + TIMEOUT_CYCLES - 2 && cyc <= waited_from + TIMEOUT_CYCLES + FLAG_LATENCY)
          flag_may[FLAG_ACK_TIMEOUT + s] = cyc;
        if (cyc == waited_from + TIMEOUT_CYCLES + 2) flag_must[FLAG_ACK_TIMEOUT + s] = cyc;
      end
    end

    // completion
    cv = completion_valid;
    cr = completion_ready;
    cd = completion_data;
    if (in_reset && cv) fail("completion_valid high in reset");
    if (!in_grace && !in_reset && prev_cv && !prev_cr) begin
      if (cv !== 1'b1) fail("completion_valid dropped without a transfer");
      else if (cd !== prev_cd) fail("completion_data changed while waiting");
    end
    if (!cv) comp_presenting = 1'b0;
    if (cv && !comp_presenting) begin
      comp_presenting = 1'b1;
      comp_first = cyc;
    end
    if (cv && cr) begin
      if (!in_grace && !in_reset) complete(cd, comp_first);
      comp_presenting = 1'b0;
    end
    prev_cv = cv;
    prev_cr = cr;
    prev_cd = cd;

    // token bound
    if (bound_active && !bound_done && bound_idx >= 0) begin
      while (bound_scan <= bound_idx) begin
        bit acked;
        acked = 1'b1;
        for (int s = 0; s < STOPS; s++) begin
          if (inv_cls[bound_scan][s] == CLS_MUST && inv_ack[bound_scan][s] == NONE) acked = 1'b0;
        end
        if (!acked) break;
        bound_scan++;
      end
      if (bound_scan > bound_idx && bound_acked_edge == NONE) bound_acked_edge = cyc;
      if (bound_acked_edge != NONE && cyc > bound_acked_edge + bound_cycles)
        fail($sformatf("sync %04h still out %0d cycles after its last acknowledge", bound_tag, cyc - bound_acked_edge));
    end

    seq_history[cyc[9:0]] = next_seq;
    if (storm_counting && window_open == NONE && first_agent7_edge != NONE) window_open = first_agent7_edge;
    if (cyc > watchdog_edge) fail("watchdog");
  end

  // DRIVERS
  function automatic logic [127:0] make_message();
    logic [127:0] message;
    logic [45:0] line;
    int pick;
    message = {rnd(), rnd()};
    if (ing_mode == ING_SYNC_ONLY) begin
      message[127:126] = 2'b01;
      message[15:0] = tag_counter;
      tag_counter = tag_counter + 16'd1;
      return message;
    end
    if (ing_sync_every > 0 && ing_since_sync >= ing_sync_every) begin
      ing_since_sync = 0;
      message[127:126] = 2'b01;
      message[15:0] = tag_counter;
      tag_counter = tag_counter + 16'd1;
      return message;
    end
    pick = rnd_below(1000);
    if (pick < ing_sync_permille) begin
      message[127:126] = 2'b01;
      message[15:0] = tag_counter;
      tag_counter = tag_counter + 16'd1;
    end else if (pick < ing_sync_permille + ing_reserved_permille) begin
      message[127:126] = chance(500) ? 2'b10 : 2'b11;
    end else begin
      message[127:126] = 2'b00;
      if (line_pool_size > 0) begin
        if (line_cycle) begin
          line = line_pool[line_cursor];
          line_cursor = (line_cursor + 1) % line_pool_size;
        end else begin
          line = line_pool[rnd_below(line_pool_size)];
        end
        message[45:0] = line;
      end
      ing_since_sync++;
    end
    return message;
  endfunction

  // port k is agent k, or the completion sink for k = STOPS
  function automatic bit drive_ready(int k, int mode, int permille, int stretch_max);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(permille);
      READY_STRETCH: begin
        if (stretch_left[k] <= 0) begin
          stretch_level[k] = chance(permille);
          stretch_left[k] = 1 + rnd_below(stretch_max);
        end
        stretch_left[k]--;
        return stretch_level[k];
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    // ingress requester holds its offer until the transfer
    if (ing_xfer || !ingress_valid) begin
      ing_xfer = 1'b0;
      if (dir_q.size() > 0) begin
        ingress_valid = 1'b1;
        ingress_data = dir_q.pop_front();
      end else if (ing_mode != ING_IDLE && chance(ing_offer)) begin
        ingress_valid = 1'b1;
        ingress_data = make_message();
      end else begin
        ingress_valid = 1'b0;
        ingress_data = {rnd(), rnd()};
      end
    end

    completion_ready = drive_ready(STOPS, cr_mode, cr_permille, cr_stretch_max);

    for (int s = 0; s < STOPS; s++) begin
      bit r;
      bit av;
      logic [15:0] ad;
      r = drive_ready(s, ready_mode[s], ready_permille[s], ready_stretch_max[s]);
      agent_inv_ready[s] = r;
      av = 1'b0;
      ad = 16'd0;
      if (!agent_mute[s]) begin
        if (inject_q[s].size() > 0) begin
          av = 1'b1;
          ad = inject_q[s].pop_front();
          case (inject_kind[s].pop_front())
            1: ad = last_retired_seq[s][15:0];
            2: ad = outst[s].size() > 0 ? inv_seq[outst[s][0]] ^ 16'h0100 : ad;
            3: ad = outst[s].size() > 1 ? inv_seq[outst[s][1]] : (outst[s].size() > 0 ? inv_seq[outst[s][0]] + 16'd1 : ad);
            4: ad = outst[s].size() > 0 ? inv_seq[outst[s][0]] : ad;
            default: ;
          endcase
        end else if (outst[s].size() > 0 && outst_due[s][0] <= cyc + 1) begin
          av = 1'b1;
          ad = inv_seq[outst[s][0]];
        end else if (outst[s].size() == 0 && agent_inv_valid[s] && r && ack_same_edge[s] > 0 &&
                     chance(ack_same_edge[s])) begin
          av = 1'b1;
          ad = agent_inv_data[s][94:79];
        end
      end
      agent_ack_valid[s] = av;
      agent_ack_data[s] = {rnd_below(256) == 0 ? 8'hFF : 8'(rnd()), ad};
    end

    l3_in_data = {rnd(), rnd(), rnd(), rnd(), 16'(rnd())};
  end

  // REGISTER PORT
  bit cfg_rst_low = 1'b1;
  longint cfg_edge = 0;
  longint cfg_rst_fall_edge = 2;
  longint cfg_rst_rise_edge = NONE;
  bit prev_cfg_ack = 1'b0;
  bit prev_cfg_req = 1'b0;
  bit prev_cfg_write = 1'b0;
  logic [31:0] prev_cfg_rdata = '0;
  bit cfg_abort = 1'b0;
  bit cfg_busy = 1'b0;
  int cfg_accesses = 0;

  always @(posedge cfg_clk) begin
    bit quiet;
    cfg_edge++;
    if (!cfg_rst_n && !cfg_rst_low) begin
      cfg_rst_low = 1'b1;
      cfg_rst_fall_edge = cfg_edge;
    end else if (cfg_rst_n && cfg_rst_low) begin
      cfg_rst_low = 1'b0;
      cfg_rst_rise_edge = cfg_edge;
    end
    quiet = cfg_rst_low || cfg_edge < cfg_rst_rise_edge + 3;
    if (cfg_rst_low && cfg_edge >= cfg_rst_fall_edge + 2 && cfg_ack) fail("cfg_ack high in register port reset");
    if (!quiet) begin
      if (cfg_ack && !prev_cfg_ack && !cfg_req) fail("cfg_ack rose without a request");
      if (prev_cfg_ack && prev_cfg_req && !cfg_ack) fail("cfg_ack fell while the request was still high");
      if (cfg_ack && prev_cfg_ack && !prev_cfg_write && cfg_rdata !== prev_cfg_rdata) fail("cfg_rdata changed during the acknowledge");
    end
    prev_cfg_ack = cfg_ack;
    prev_cfg_req = cfg_req;
    prev_cfg_write = cfg_write;
    prev_cfg_rdata = cfg_rdata;
  end

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output longint r0, output longint r1);
    while (cfg_busy) @(negedge cfg_clk);
    cfg_busy = 1'b1;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    r0 = cyc;
    do @(posedge cfg_clk); while (!cfg_ack && !cfg_abort);
    r1 = cyc;
    rdata = cfg_rdata;
    cfg_accesses++;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'(rnd());
    cfg_addr = 8'(rnd());
    cfg_wdata = 32'(rnd());
    if (!cfg_abort) begin
      do @(posedge cfg_clk); while (cfg_ack && !cfg_abort);
    end
    cfg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value, output longint r0, output longint r1);
    cfg_access(1'b0, addr, 32'(rnd()), value, r0, r1);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value, output longint r0, output longint r1);
    logic [31:0] unused;
    cfg_access(1'b1, addr, value, unused, r0, r1);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    longint r0;
    longint r1;
    reg_write(addr, value, r0, r1);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    longint r0;
    longint r1;
    reg_read(addr, value, r0, r1);
    if (value !== expected) fail($sformatf("register %02h (%s) read %08h, expected %08h", addr, what, value, expected));
  endtask

  // One access on a set cfg_clk schedule. cfg_req is first sampled high at
  // edge first_edge and first sampled low hold edges after cfg_ack. The port's
  // outputs are read at the falling edge, where they hold the value that the
  // next rising edge samples.
  task automatic cfg_timed(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                           input longint first_edge, input int hold,
                           output logic [31:0] rdata, output longint request_cyc, output longint ack_edge);
    while (cfg_busy) @(negedge cfg_clk);
    cfg_busy = 1'b1;
    if (cfg_edge >= first_edge) fail($sformatf("register request due at cfg_clk edge %0d, now %0d", first_edge, cfg_edge));
    while (cfg_edge < first_edge - 1) @(negedge cfg_clk);
    if (cfg_ack) fail("cfg_ack high before the request");
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;

    // clk edges are counted once both clocks have settled at this edge
    @(posedge cfg_clk);
    #0.01;
    request_cyc = cyc;

    ack_edge = NONE;
    while (ack_edge == NONE) begin
      @(negedge cfg_clk);
      if (cfg_ack) ack_edge = cfg_edge + 1;
      else if (cfg_edge > first_edge + 40) fail("register request never acknowledged");
    end
    rdata = cfg_rdata;

    while (cfg_edge < ack_edge + hold - 1) @(negedge cfg_clk);
    if (!cfg_ack) fail($sformatf("cfg_ack fell %0d cfg_clk edges after it rose, with cfg_req high", cfg_edge + 1 - ack_edge));
    cfg_req = 1'b0;
    cfg_write = 1'(rnd());
    cfg_addr = 8'(rnd());
    cfg_wdata = 32'(rnd());
    @(negedge cfg_clk);
    if (cfg_ack) fail("cfg_ack still high at the edge after cfg_req was sampled low");
    cfg_accesses++;
    cfg_busy = 1'b0;
  endtask

  function automatic void flag_compare(int base, int count, logic [31:0] value, longint r0, string name);
    for (int b = 0; b < 32; b++) begin
      bit must_one;
      bit may_one;
      if (b >= count) begin
        if (value[b]) fail($sformatf("%s bit %0d set, not defined", name, b));
        continue;
      end
      must_one = flag_must[base + b] != NONE && flag_must[base + b] + FLAG_LATENCY <= r0 &&
                 flag_must[base + b] > flag_clear_end[base + b];
      may_one = flag_may[base + b] != NONE && flag_may[base + b] >= flag_clear_start[base + b];
      if (must_one && !value[b]) fail($sformatf("%s bit %0d clear, expected set", name, b));
      if (!may_one && value[b]) fail($sformatf("%s bit %0d set, expected clear", name, b));
    end
  endfunction

  task automatic check_flags();
    logic [31:0] value;
    longint r0;
    longint r1;
    reg_read(REG_ACK_ERROR, value, r0, r1);
    flag_compare(FLAG_ACK_ERROR, 8, value, r0, "ACK_ERROR");
    reg_read(REG_ACK_TIMEOUT, value, r0, r1);
    flag_compare(FLAG_ACK_TIMEOUT, 8, value, r0, "ACK_TIMEOUT");
    reg_read(REG_INGRESS_ERROR, value, r0, r1);
    flag_compare(FLAG_INGRESS, 1, value, r0, "INGRESS_ERROR");
  endtask

  task automatic clear_flags(input logic [7:0] addr, input logic [31:0] mask);
    int base;
    int count;
    longint r0;
    longint r1;
    base = addr == REG_ACK_ERROR ? FLAG_ACK_ERROR : (addr == REG_ACK_TIMEOUT ? FLAG_ACK_TIMEOUT : FLAG_INGRESS);
    count = addr == REG_INGRESS_ERROR ? 1 : 8;
    for (int b = 0; b < count; b++) if (mask[b]) flag_clear_start[base + b] = cyc;
    reg_write(addr, mask, r0, r1);
    for (int b = 0; b < count; b++) if (mask[b]) flag_clear_end[base + b] = r1;
  endtask

  // NEXT_SEQUENCE lies between the count a few edges before the request and the count at the acknowledge.
  task automatic check_next_sequence();
    logic [31:0] value;
    longint r0;
    longint r1;
    logic [15:0] low;
    logic [15:0] span;
    reg_read(REG_NEXT_SEQUENCE, value, r0, r1);
    // two accepted messages may still wait in the ingress buffer unnumbered
    low = seq_history[10'(r0 - 4)] - 16'd2;
    span = next_seq - low;
    if (value[31:16] != 16'd0 || 16'(value[15:0] - low) > span)
      fail($sformatf("NEXT_SEQUENCE read %08h, expected %04h to %04h", value, low, next_seq));
  endtask

  task automatic check_local_ack_count();
    logic [31:0] value;
    longint r0;
    longint r1;
    reg_read(REG_LOCAL_ACK_COUNT, value, r0, r1);
    if (value[31:16] != 16'd0 || 16'(value[15:0] - 16'(local_ack_lo)) > 16'(local_ack_hi - local_ack_lo))
      fail($sformatf("LOCAL_ACK_COUNT read %08h, expected %04h to %04h", value, 16'(local_ack_lo), 16'(local_ack_hi)));
    local_ack_lo = local_ack_lo + 16'(value[15:0] - 16'(local_ack_lo));
    local_ack_hi = local_ack_lo;
  endtask

  task automatic check_ring_count_idle();
    expect_reg(REG_RING_COUNT, 32'd0, "RING_COUNT idle");
  endtask

  // TEST HELPERS
  task automatic tick(int edges = 1);
    repeat (edges) @(posedge clk);
    #0.1;
  endtask

  task automatic agent_fast(int s);
    ack_mode[s] = ACK_RANDOM;
    ack_lo[s] = 1;
    ack_hi[s] = 6;
    ack_same_edge[s] = 0;
    ready_mode[s] = READY_ALWAYS;
  endtask

  task automatic agents_fast();
    for (int s = 0; s < STOPS; s++) agent_fast(s);
  endtask

  task automatic agents_storm();
    for (int s = 0; s < STOPS; s++) begin
      ack_mode[s] = ACK_FIXED;
      ack_lo[s] = QUEUE_DEPTH;
      ack_same_edge[s] = 0;
      ready_mode[s] = READY_ALWAYS;
    end
  endtask

  task automatic make_lines(int count);
    line_pool_size = count;
    for (int i = 0; i < count; i++) begin
      if (i > 0 && chance(500)) line_pool[i] = line_pool[rnd_below(i)] ^ (46'd1 << rnd_below(46));
      else line_pool[i] = 46'(rnd());
    end
    line_cursor = 0;
  endtask

  function automatic logic [127:0] sync_message(logic [15:0] tag);
    logic [127:0] message;
    message = {rnd(), rnd()};
    message[127:126] = 2'b01;
    message[15:0] = tag;
    return message;
  endfunction

  function automatic logic [127:0] inv_message(logic [45:0] line);
    logic [127:0] message;
    message = {rnd(), rnd()};
    message[127:126] = 2'b00;
    message[45:0] = line;
    return message;
  endfunction

  function automatic void dump_state();
    for (int s = 0; s < STOPS; s++) begin
      if (exp_q[s].size() > 0) $display("  stop %0d waits for seq %04h", s, inv_seq[exp_q[s][0]]);
      if (outst[s].size() > 0) $display("  stop %0d holds seq %04h unacknowledged since edge %0d", s, inv_seq[outst[s][0]], inv_deliv[outst[s][0]][s]);
      if (agent_inv_valid[s]) $display("  link %0d offers %024h", s, agent_inv_data[s]);
    end
    if (cq_stamp.size() > 0) $display("  %0d completions outstanding, next %04h%04h", cq_stamp.size(), cq_stamp[0], cq_tag[0]);
    $display("  power view %0d, enables %02h, ingress_ready %0d", pv, enable_exp, ingress_ready);
  endfunction

  task automatic wait_ingress_empty();
    int guard;
    guard = 0;
    while (dir_q.size() > 0 || ingress_valid) begin
      tick();
      guard++;
      if (guard > 20000) begin
        dump_state();
        fail("ingress offer never taken");
      end
    end
  endtask

  function automatic bit scoreboard_idle();
    for (int s = 0; s < STOPS; s++) begin
      foreach (exp_q[s][i]) if (inv_cls[exp_q[s][i]][s] == CLS_MUST) return 1'b0;
      if (outst[s].size() > 0) return 1'b0;
    end
    return cq_stamp.size() == 0;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    ing_mode = ING_IDLE;
    ready_must = 1'b0;
    wait_ingress_empty();
    waited = 0;
    while (!scoreboard_idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        dump_state();
        fail("traffic did not drain");
      end
    end
    tick(24);
    for (int s = 0; s < STOPS; s++) exp_q[s].delete();
  endtask

  task automatic send_sync_wait(logic [15:0] tag, bit measure);
    int guard;
    int accepted_before;
    accepted_before = syncs_completed;
    measure_next_sync = measure;
    dir_q.push_back(sync_message(tag));
    guard = 0;
    while (syncs_completed == accepted_before) begin
      tick();
      guard++;
      if (guard > 5000) fail($sformatf("sync %04h never completed", tag));
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ring_power_good = 1'b1;
    completion_ready = 1'b1;
    agents_fast();
    tick(8);
    // rst_n no earlier than the fourth cfg_clk edge after cfg_rst_n fell, so that the handshake is reset first
    repeat (4) @(posedge cfg_clk);
    tick();
    #0.23;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_ring_on();
  endtask

  task automatic wait_ring_on();
    int guard;
    guard = 0;
    while (in_reset || rst_low || ingress_ready !== 1'b1) begin
      tick();
      guard++;
      if (guard > 200) fail("ingress never opened after reset");
    end
  endtask

  task automatic final_checks();
    check_flags();
    expect_reg(REG_NEXT_SEQUENCE, {16'd0, next_seq}, "NEXT_SEQUENCE");
    expect_reg(REG_AGENT_ENABLE, {24'd0, enable_exp}, "AGENT_ENABLE");
    expect_reg(REG_CONTROL, control_exp, "CONTROL");
    expect_reg(REG_ID, DESIGN_ID, "ID");
    check_local_ack_count();
    if (pv == PV_ON) begin
      check_ring_count_idle();
      expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS");
    end
  endtask

  task automatic finish_pass();
    $display("INFO %s: %0d edges, %0d invalidations, %0d syncs, %0d register accesses, %0d L3 words, match ones %0d (checked %0d must-one, %0d must-zero)",
             test_name, cyc, n_inv, syncs_completed, cfg_accesses, l3_checked, match_ones, match_checked_ones, match_checked_zeros);
    if (fail_count == 0) $display("BENCH PASS");
    $finish;
  endtask

  // Enable changes: the stop may still deliver until the write has been carried out.
  task automatic set_enables(logic [7:0] value);
    logic [7:0] dropping;
    logic [7:0] adding;
    longint r0;
    longint r1;
    dropping = enable_exp & ~value;
    adding = value & ~enable_exp;
    for (int s = 0; s < STOPS; s++) begin
      if (dropping[s]) begin
        ev[s] = EV_MAY;
        link_free[s] = 1'b1;
        foreach (exp_q[s][i]) if (inv_cls[exp_q[s][i]][s] == CLS_MUST) inv_cls[exp_q[s][i]][s] = CLS_MAY;
        foreach (outst[s][i]) if (inv_cls[outst[s][i]][s] == CLS_MUST) inv_cls[outst[s][i]][s] = CLS_MAY;
        hist_all_retire(s, cyc, NEVER);
        match_waive_until[s] = NEVER;
      end
      if (adding[s]) begin
        // invalidations still on the ring may reach the stop after the enable
        int first;
        first = n_inv;
        while (first > epoch_first && inv_edge[first - 1] >= cyc - 400) first--;
        exp_q[s].delete();
        for (int i = first; i < n_inv; i++) begin
          if (inv_cls[i][s] == CLS_NONE && pv != PV_OFF) begin
            inv_cls[i][s] = CLS_MAY;
            exp_q[s].push_back(i);
          end
        end
        ev[s] = EV_MAY;
        match_waive_until[s] = NEVER;
      end
    end
    reg_write(REG_AGENT_ENABLE, {24'd0, value}, r0, r1);
    enable_exp = value;
    for (int s = 0; s < STOPS; s++) begin
      if (dropping[s]) begin
        ev[s] = EV_DIS;
        link_free[s] = 1'b0;
        outst[s].delete();
        outst_due[s].delete();
        hist_all_retire(s, NONE, r1);
        hist_idx[s].delete();
        hist_line[s].delete();
        hist_lo[s].delete();
        hist_hi[s].delete();
        foreach (exp_q[s][i]) inv_cls[exp_q[s][i]][s] = CLS_MAY;
      end
      if (adding[s]) begin
        ev[s] = EV_EN;
        match_waive_until[s] = r1 + 64;
      end
    end
  endtask

  // Drop the rail without notice and bring it back with the isolate bit clear.
  task automatic rail_drop();
    @(negedge clk);
    #0.21;
    ring_power_good = 1'b0;
    tick(10);
  endtask

  task automatic power_up_by(bit rail);
    int guard;
    int saved_mode;
    saved_mode = ing_mode;
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    cr_mode = READY_ALWAYS;
    ing_mode = ING_SYNC_ONLY;
    tick(12);
    pu_min = WAKING_CYCLES;
    pu_max = rail ? WAKING_CYCLES + 6 : WAKING_CYCLES + 2;
    pu_watch = 1;
    if (rail) begin
      @(negedge clk);
      #0.17;
      ring_power_good = 1'b1;
    end else begin
      control_exp = 32'd0;
      write_reg(REG_CONTROL, 32'd0);
    end
    guard = 0;
    while (pv != PV_ON) begin
      tick();
      guard++;
      if (guard > 400) fail("ring did not come on");
    end
    ing_mode = saved_mode;
  endtask

  // The write is made with ingress idle; from its acknowledge on, ingress must stay held until OFF.
  task automatic isolate_start();
    longint r0;
    longint r1;
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    control_exp = 32'd1;
    reg_write(REG_CONTROL, 32'd1, r0, r1);
    dr_low_start = r0;
    dr_watch = 2;
  endtask

  task automatic wait_off();
    int guard;
    guard = 0;
    while (pv != PV_OFF) begin
      tick();
      guard++;
      if (guard > 20000) fail("drain never finished");
    end
  endtask

  // TESTS
  task automatic test_storm();
    int kcycle;
    longint first_accept;
    power_on();
    agents_storm();
    make_lines(8);
    line_cycle = 1'b1;
    storm_counting = 1'b1;
    ing_offer = 1000;
    ing_mode = ING_TRAFFIC;
    while (n_inv == 0) tick();
    first_accept = cyc;
    ready_must = 1'b1;
    while (window_open == NONE || cyc < window_open + STORM_WINDOW + 50) tick();
    window_count = 0;
    for (int i = epoch_first; i < n_inv; i++) begin
      if (inv_edge[i] >= window_open && inv_edge[i] < window_open + STORM_WINDOW) window_count++;
    end
    kcycle = window_count * 1000 / STORM_WINDOW;
    $display("INFO storm window opens at edge %0d, %0d edges after the first accept, %0d accepted in %0d edges",
             window_open, window_open - first_accept, window_count, STORM_WINDOW);
    $display("FIGURE invalidations_per_kcycle %0d", kcycle);
    if (kcycle < 1000) fail($sformatf("throughput %0d per kilocycle", kcycle));
    ing_mode = ING_IDLE;
    ready_must = 1'b0;
    storm_counting = 1'b0;
    drain();
    if (match_ones < n_inv * STOPS - 8 * STOPS - STOPS) fail($sformatf("only %0d of %0d flits matched in the storm", match_ones, n_inv * STOPS));
    send_sync_wait(16'hC0DE, 1'b0);
    drain();
    final_checks();
  endtask

  task automatic test_latency();
    int figure;
    power_on();
    agents_fast();
    tick(20);
    send_sync_wait(16'h0A11, 1'b1);
    figure = int'(last_latency);
    $display("FIGURE return_cycles %0d", figure);
    if (figure > RETURN_CYCLES) fail($sformatf("return latency %0d cycles", figure));
    if (figure != RETURN_CYCLES) fail($sformatf("return latency %0d cycles, the specification gives %0d", figure, RETURN_CYCLES));

    // again after traffic, on an idle ring
    make_lines(3);
    ing_mode = ING_TRAFFIC;
    tick(40);
    drain();
    tick(20);
    send_sync_wait(16'h0A12, 1'b1);
    if (last_latency != RETURN_CYCLES) fail($sformatf("idle return latency %0d after traffic", last_latency));

    // completion back-pressure, syncs back to back
    cr_mode = READY_NEVER;
    dir_q.push_back(sync_message(16'h0B01));
    dir_q.push_back(sync_message(16'h0B02));
    dir_q.push_back(sync_message(16'h0B03));
    dir_q.push_back(inv_message(46'h12345));
    dir_q.push_back(sync_message(16'h0B04));
    tick(60);
    cr_mode = READY_RANDOM;
    cr_permille = 300;
    drain();
    cr_mode = READY_ALWAYS;

    // held acknowledges hold the sync
    for (int s = 0; s < STOPS; s++) begin
      ack_mode[s] = ACK_FIXED;
      ack_lo[s] = 40 + 5 * s;
    end
    dir_q.push_back(inv_message(46'h777));
    dir_q.push_back(sync_message(16'h0B05));
    drain();
    agents_fast();
    tick(20);
    send_sync_wait(16'h0A13, 1'b1);
    if (last_latency != RETURN_CYCLES) fail($sformatf("idle return latency %0d at the end", last_latency));
    final_checks();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    longint r0;
    longint r1;
    logic [7:0] unlisted [12] = '{8'h28, 8'h2C, 8'h30, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC, 8'h01, 8'h05, 8'h0E, 8'h25};
    power_on();
    agents_fast();

    phase = "access latency";
    reg_latency();

    // reset values
    phase = "reset values";
    expect_reg(REG_ID, DESIGN_ID, "ID");
    expect_reg(REG_CONTROL, 32'd0, "CONTROL");
    expect_reg(REG_AGENT_ENABLE, 32'hFF, "AGENT_ENABLE");
    expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS");
    expect_reg(REG_ACK_ERROR, 32'd0, "ACK_ERROR");
    expect_reg(REG_ACK_TIMEOUT, 32'd0, "ACK_TIMEOUT");
    expect_reg(REG_NEXT_SEQUENCE, 32'd0, "NEXT_SEQUENCE");
    expect_reg(REG_RING_COUNT, 32'd0, "RING_COUNT");
    expect_reg(REG_LOCAL_ACK_COUNT, 32'd0, "LOCAL_ACK_COUNT");
    expect_reg(REG_INGRESS_ERROR, 32'd0, "INGRESS_ERROR");

    // unlisted addresses and read-only registers
    phase = "unlisted and read-only";
    foreach (unlisted[i]) expect_reg(unlisted[i], 32'd0, "unlisted");
    foreach (unlisted[i]) write_reg(unlisted[i], 32'hFFFF_FFFF);
    write_reg(REG_ID, 32'd0);
    write_reg(REG_POWER_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_NEXT_SEQUENCE, 32'h0000_1234);
    write_reg(REG_RING_COUNT, 32'h0000_00FF);
    write_reg(REG_LOCAL_ACK_COUNT, 32'h0000_FFFF);
    write_reg(REG_ACK_ERROR, 32'd0);
    write_reg(REG_ACK_TIMEOUT, 32'd0);
    write_reg(REG_INGRESS_ERROR, 32'd0);
    foreach (unlisted[i]) expect_reg(unlisted[i], 32'd0, "unlisted after write");
    expect_reg(REG_ID, DESIGN_ID, "ID after write");
    expect_reg(REG_CONTROL, 32'd0, "CONTROL after writes");
    expect_reg(REG_AGENT_ENABLE, 32'hFF, "AGENT_ENABLE after writes");
    expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS after write");
    expect_reg(REG_NEXT_SEQUENCE, 32'd0, "NEXT_SEQUENCE after write");
    expect_reg(REG_RING_COUNT, 32'd0, "RING_COUNT after write");
    expect_reg(REG_LOCAL_ACK_COUNT, 32'd0, "LOCAL_ACK_COUNT after write");
    check_flags();

    // numbering and the reserved opcodes
    phase = "reserved opcodes";
    make_lines(5);
    for (int i = 0; i < 37; i++) dir_q.push_back(inv_message(line_pool[i % 5]));
    wait_ingress_empty();
    drain();
    expect_reg(REG_NEXT_SEQUENCE, 32'd37, "NEXT_SEQUENCE after 37");
    dir_q.push_back({2'b10, 126'h0});
    wait_ingress_empty();
    tick(10);
    expect_reg(REG_INGRESS_ERROR, 32'd1, "INGRESS_ERROR after opcode 10");
    write_reg(REG_INGRESS_ERROR, 32'd0);
    expect_reg(REG_INGRESS_ERROR, 32'd1, "INGRESS_ERROR after writing 0");
    clear_flags(REG_INGRESS_ERROR, 32'd1);
    expect_reg(REG_INGRESS_ERROR, 32'd0, "INGRESS_ERROR after W1C");
    dir_q.push_back({2'b11, 126'h3FFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF});
    dir_q.push_back(inv_message(46'h55));
    wait_ingress_empty();
    drain();
    expect_reg(REG_INGRESS_ERROR, 32'd1, "INGRESS_ERROR after opcode 11");
    expect_reg(REG_NEXT_SEQUENCE, 32'd38, "NEXT_SEQUENCE after reserved messages");
    clear_flags(REG_INGRESS_ERROR, 32'hFFFF_FFFF);
    check_flags();

    // acknowledge errors at every stop, cleared bit by bit
    phase = "W1C";
    for (int s = 0; s < STOPS; s++) begin
      inject_q[s].push_back(16'h4000 + 16'(s));
      inject_kind[s].push_back(0);
      tick(3);
    end
    tick(10);
    expect_reg(REG_ACK_ERROR, 32'hFF, "ACK_ERROR at every stop");
    clear_flags(REG_ACK_ERROR, 32'h0F);
    expect_reg(REG_ACK_ERROR, 32'hF0, "ACK_ERROR after clearing the low half");
    clear_flags(REG_ACK_ERROR, 32'h30);
    expect_reg(REG_ACK_ERROR, 32'hC0, "ACK_ERROR after clearing two");
    clear_flags(REG_ACK_ERROR, 32'hFFFF_FF00);
    expect_reg(REG_ACK_ERROR, 32'hC0, "ACK_ERROR after writing upper bits");
    clear_flags(REG_ACK_ERROR, 32'hC0);
    check_flags();

    // agent enables read back and steer delivery
    phase = "agent enables";
    set_enables(8'hA5);
    expect_reg(REG_AGENT_ENABLE, 32'hA5, "AGENT_ENABLE A5");
    ing_mode = ING_TRAFFIC;
    ing_sync_permille = 20;
    tick(150);
    set_enables(8'h5A);
    expect_reg(REG_AGENT_ENABLE, 32'h5A, "AGENT_ENABLE 5A");
    tick(150);
    set_enables(8'h00);
    tick(100);
    set_enables(8'hFF);
    tick(150);
    ing_sync_permille = 0;
    drain();
    expect_reg(REG_AGENT_ENABLE, 32'hFF, "AGENT_ENABLE FF");

    // back-to-back reads and writes
    phase = "back-to-back";
    for (int i = 0; i < 12; i++) begin
      reg_read(i[0] ? REG_ID : REG_AGENT_ENABLE, value, r0, r1);
      if (value !== (i[0] ? DESIGN_ID : 32'hFF)) fail($sformatf("back-to-back read %0d gave %08h", i, value));
      write_reg(REG_AGENT_ENABLE, 32'hFF);
    end

    phase = "ring count";
    ring_count_stalled();

    // control bit, ring-off numbering and the local count
    phase = "control";
    isolate_timed();
    wait_off();
    expect_reg(REG_CONTROL, 32'd1, "CONTROL isolate");
    expect_reg(REG_POWER_STATUS, STATUS_OFF_RAIL_GOOD, "POWER_STATUS off");
    for (int i = 0; i < 21; i++) dir_q.push_back(inv_message(46'(i)));
    dir_q.push_back(sync_message(16'h0FF0));
    wait_ingress_empty();
    tick(20);
    check_local_ack_count();
    if (local_ack_lo != 21) fail($sformatf("local acknowledge count %0d after 21 ring-off invalidations", local_ack_lo));
    expect_reg(REG_NEXT_SEQUENCE, {16'd0, next_seq}, "NEXT_SEQUENCE ring off");
    power_up_by(1'b0);
    expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS on again");
    ing_mode = ING_TRAFFIC;
    tick(100);
    drain();
    final_checks();
  endtask

  // REGISTER ACCESS LATENCY
  // Edge pairs (hold, wait) for the accesses after the first: hold is how many
  // cfg_clk edges cfg_req stays high from the acknowledge, wait how many edges
  // the next request comes later than the earliest the handshake allows.
  // Without a wait the request is raised before the port is free again.
  task automatic reg_latency();
    logic [31:0] value;
    longint request_cyc;
    longint ack_edge;
    longint last_ack;
    longint first;
    longint expected;
    int hold;
    int holds [7] = '{1, 1, 2, 1, 3, 1, 1};
    int waits [7] = '{0, 1, 0, 0, 0, 6, 2};
    logic [7:0] addr;
    bit write;

    // an idle port answers four cfg_clk edges after taking the request
    while (cfg_busy || cfg_edge < cfg_rst_rise_edge + 10) @(negedge cfg_clk);
    first = cfg_edge + 2;
    cfg_timed(1'b0, REG_ID, 32'(rnd()), first, 1, value, request_cyc, ack_edge);
    if (ack_edge != first + 4)
      fail($sformatf("idle port: cfg_ack first sampled high %0d cfg_clk edges after the request, expected 4", ack_edge - first));
    if (value !== DESIGN_ID) fail($sformatf("ID read %08h in the latency run", value));
    last_ack = ack_edge;
    hold = 1;

    // The next request is taken 4 edges after the previous acknowledge at the
    // earliest, so one raised as soon as cfg_ack is low waits.
    foreach (holds[i]) begin
      first = last_ack + hold + 1 + waits[i];
      expected = (first > last_ack + 4 ? first : last_ack + 4) + 4;
      write = i % 3 == 1;
      addr = i % 3 == 0 ? REG_ID : REG_AGENT_ENABLE;
      cfg_timed(write, addr, write ? 32'hFFFF_FFFF : 32'(rnd()), first, holds[i], value, request_cyc, ack_edge);
      if (ack_edge != expected)
        fail($sformatf("access %0d raised %0d cfg_clk edges after the previous acknowledge: cfg_ack first sampled high %0d edges after that acknowledge, expected %0d",
                       i, first - last_ack, ack_edge - last_ack, expected - last_ack));
      if (!write && value !== (addr == REG_ID ? DESIGN_ID : 32'hFF))
        fail($sformatf("register %02h read %08h in the latency run", addr, value));
      last_ack = ack_edge;
      hold = holds[i];
    end
  endtask

  // clk edge that first samples ingress_ready low once the watch is set
  longint ready_watch_from = NEVER;
  longint ready_low_edge = NONE;

  always @(negedge clk) begin
    if (cyc >= ready_watch_from && ready_low_edge == NONE && !ingress_ready) ready_low_edge = cyc + 1;
  end

  // The isolate write is carried out at the third or fourth clk edge after the
  // cfg_clk edge that takes it. The state decision at the next edge enters
  // DRAINING, so ingress_ready is first sampled low at the fifth or sixth.
  task automatic isolate_timed();
    logic [31:0] unused;
    longint request_cyc;
    longint ack_edge;
    longint first;
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    tick(4);
    if (ingress_ready !== 1'b1) fail("ingress_ready low on an idle ingress before the isolate write");
    control_exp = 32'd1;
    ready_low_edge = NONE;
    ready_watch_from = cyc;
    first = cfg_edge + 4;
    cfg_timed(1'b1, REG_CONTROL, 32'd1, first, 1, unused, request_cyc, ack_edge);
    dr_low_start = request_cyc;
    dr_watch = 2;
    ready_watch_from = NEVER;
    if (ack_edge != first + 4)
      fail($sformatf("isolate write: cfg_ack first sampled high %0d cfg_clk edges after the request, expected 4", ack_edge - first));
    if (ready_low_edge == NONE || ready_low_edge < request_cyc + 5 || ready_low_edge > request_cyc + 6)
      fail($sformatf("isolate write: ingress_ready first sampled low %0d clk edges after the cfg_clk edge of the request, expected 5 or 6",
                     ready_low_edge - request_cyc));
  endtask

  // Agent 7 holds every acknowledge, so its table fills and the ring backs
  // up to the ingress. Once the ingress has stalled nothing moves. Every
  // invalidation delivered at stop 0 and not at stop 7 is then on the ring,
  // and one more can wait in the skid entry of stop 0.
  task automatic ring_count_stalled();
    int base0;
    int base7;
    int on_ring;
    int stalled;
    int guard;
    logic [31:0] value;
    longint r0;
    longint r1;
    agents_fast();
    drain();
    base0 = delivered_count[0];
    base7 = delivered_count[7];
    ack_mode[7] = ACK_HOLD;
    ing_sync_permille = 0;
    ing_reserved_permille = 0;
    ing_offer = 1000;
    ing_mode = ING_TRAFFIC;
    stalled = 0;
    guard = 0;
    while (stalled < 60) begin
      tick();
      stalled = ingress_valid && !ingress_ready ? stalled + 1 : 0;
      guard++;
      if (guard > 2000) fail("the ring never backed up behind agent 7");
    end
    reg_read(REG_RING_COUNT, value, r0, r1);
    on_ring = (delivered_count[0] - base0) - (delivered_count[7] - base7);
    if (value < on_ring || value > on_ring + 1)
      fail($sformatf("RING_COUNT %08h on a stalled ring with %0d invalidations between stops 0 and 7", value, on_ring));
    ing_mode = ING_IDLE;
    release_heads();
    drain();
    check_ring_count_idle();
  endtask

  task automatic test_sync();
    power_on();
    agents_storm();
    make_lines(12);
    line_cycle = 1'b0;

    // a sync every 64 invalidations at full rate
    phase = "sync every 64";
    pass_check_syncs = 1'b1;
    ing_sync_every = 64;
    ing_mode = ING_TRAFFIC;
    ready_low_edges = 0;
    tick(1500);
    $display("INFO sync every 64: ingress held %0d of 1500 edges, %0d syncs done", ready_low_edges, syncs_completed);

    // bursts of syncs
    phase = "sync bursts";
    ing_sync_every = 0;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 5; i++) dir_q.push_back(sync_message(16'hE000 + 16'(b * 8 + i)));
      tick(120);
    end

    // completion back-pressure
    phase = "completion back-pressure";
    pass_check_syncs = 1'b0;
    ing_sync_every = 16;
    cr_mode = READY_STRETCH;
    cr_permille = 500;
    cr_stretch_max = 60;
    tick(1200);
    cr_mode = READY_ALWAYS;

    // syncs at a high rate
    phase = "dense syncs";
    ing_sync_every = 3;
    tick(600);
    ing_sync_every = 0;
    drain();
    if (pass_checked < 10) fail($sformatf("only %0d syncs were passed by later invalidations", pass_checked));

    phase = "number window";
    number_window();
    final_checks();
  endtask

  // Syncs are offered with the completion port held until the ingress
  // stalls on them. Invalidations are then offered behind them, and
  // completions are let out one at a time until the first invalidation
  // reaches an agent. Every sync carries the same stamp and some are still
  // waiting, so numbering must stop with the next number 16384 past it.
  task automatic number_window();
    logic [15:0] stamp;
    logic [31:0] value;
    longint r0;
    longint r1;
    int stalled;
    int guard;
    int delivered;
    int completed;
    agents_fast();
    drain();
    stamp = next_seq - 16'd1;
    cr_mode = READY_NEVER;
    stalled = 0;
    guard = 0;
    while (stalled < 40) begin
      if (dir_q.size() == 0) begin
        dir_q.push_back(sync_message(tag_counter));
        tag_counter = tag_counter + 16'd1;
      end
      tick();
      stalled = ingress_valid && !ingress_ready ? stalled + 1 : 0;
      guard++;
      if (guard > 2000) fail("ingress never stalled on syncs with the completion port held");
    end
    dir_q.delete();

    ing_sync_permille = 0;
    ing_offer = 1000;
    ing_mode = ING_TRAFFIC;
    delivered = delivered_count[0];
    guard = 0;
    while (delivered_count[0] == delivered) begin
      completed = syncs_completed;
      cr_mode = READY_ALWAYS;
      while (syncs_completed == completed) tick();
      cr_mode = READY_NEVER;
      tick(30);
      guard++;
      if (guard > 20) fail("invalidations never got past the waiting syncs");
    end

    stalled = 0;
    guard = 0;
    while (stalled < 100) begin
      tick();
      stalled = ingress_valid && !ingress_ready ? stalled + 1 : 0;
      guard++;
      if (guard > 20000) fail("numbering never paused behind a waiting sync");
    end
    reg_read(REG_NEXT_SEQUENCE, value, r0, r1);
    if (value !== {16'd0, stamp + 16'h4000})
      fail($sformatf("NEXT_SEQUENCE %08h with a sync of stamp %04h waiting, expected %04h", value, stamp, stamp + 16'h4000));
    cr_mode = READY_ALWAYS;
    drain();
  endtask

  task automatic test_match();
    power_on();
    for (int round = 0; round < 4; round++) begin
      make_lines(round == 0 ? 4 : (round == 1 ? 1 : (round == 2 ? 16 : 2)));
      line_cycle = 1'b0;
      for (int s = 0; s < STOPS; s++) begin
        ack_mode[s] = ACK_RANDOM;
        ack_lo[s] = 0;
        ack_hi[s] = round == 2 ? 12 : 60;
        ack_same_edge[s] = 300;
        ready_mode[s] = READY_STRETCH;
        ready_permille[s] = 650;
        ready_stretch_max[s] = round == 3 ? 80 : 30;
      end
      cr_mode = READY_STRETCH;
      cr_permille = 600;
      cr_stretch_max = 40;
      ing_sync_permille = 25;
      ing_offer = round == 3 ? 400 : 900;
      ing_mode = ING_TRAFFIC;
      tick(1000);
    end
    ing_sync_permille = 0;
    agents_fast();
    cr_mode = READY_ALWAYS;
    drain();
    if (match_checked_ones < 200 || match_checked_zeros < 50)
      fail($sformatf("match cases too few: %0d must-one, %0d must-zero", match_checked_ones, match_checked_zeros));
    final_checks();
  endtask

  task automatic test_acks();
    logic [31:0] value;
    longint r0;
    longint r1;
    longint first_held;
    longint last_held;
    power_on();
    agents_fast();
    make_lines(6);
    ing_offer = 600;
    ing_sync_permille = 20;
    ing_mode = ING_TRAFFIC;
    tick(200);

    // duplicate, wrong, early and empty acknowledges
    phase = "bad acknowledges";
    inject_q[2].push_back(0);
    inject_kind[2].push_back(1);
    tick(30);
    inject_q[5].push_back(0);
    inject_kind[5].push_back(2);
    tick(30);
    inject_q[1].push_back(0);
    inject_kind[1].push_back(3);
    tick(30);
    ing_mode = ING_IDLE;
    drain();
    inject_q[6].push_back(16'h1357);
    inject_kind[6].push_back(0);
    tick(20);
    expect_reg(REG_ACK_ERROR, 32'h66, "ACK_ERROR after four bad acknowledges");
    check_flags();
    clear_flags(REG_ACK_ERROR, 32'h04);
    expect_reg(REG_ACK_ERROR, 32'h62, "ACK_ERROR after clearing stop 2");
    clear_flags(REG_ACK_ERROR, 32'hFF);
    check_flags();

    // missing acknowledges at every stop
    phase = "missing acknowledges";
    for (int s = 0; s < STOPS; s++) ack_mode[s] = ACK_HOLD;
    ing_offer = 900;
    ing_mode = ING_TRAFFIC;
    hold_heads(first_held, last_held);
    while (cyc < first_held + 850) tick();
    check_flags();
    reg_read(REG_ACK_TIMEOUT, value, r0, r1);
    if (value !== 32'd0) fail($sformatf("ACK_TIMEOUT %08h before 1024 cycles", value));
    while (cyc < last_held + TIMEOUT_CYCLES + 20) tick();
    expect_reg(REG_ACK_TIMEOUT, 32'hFF, "ACK_TIMEOUT at every stop");
    check_flags();
    tick(200);
    expect_reg(REG_ACK_TIMEOUT, 32'hFF, "ACK_TIMEOUT stays set");
    clear_flags(REG_ACK_TIMEOUT, 32'hFF);
    tick(2 * TIMEOUT_CYCLES + 100);
    expect_reg(REG_ACK_TIMEOUT, 32'h00, "ACK_TIMEOUT set again by the same invalidation");
    release_heads();
    tick(300);
    check_flags();

    // a later head times out again
    phase = "second missing acknowledges";
    for (int s = 0; s < STOPS; s++) ack_mode[s] = ACK_HOLD;
    hold_heads(first_held, last_held);
    while (cyc < last_held + TIMEOUT_CYCLES + 20) tick();
    expect_reg(REG_ACK_TIMEOUT, 32'hFF, "ACK_TIMEOUT for a later invalidation");
    check_flags();
    clear_flags(REG_ACK_TIMEOUT, 32'hFF);
    release_heads();
    tick(300);
    check_flags();

    // an agent disabled in mid-traffic, with acknowledges sent while disabled
    phase = "agent disabled";
    ack_mode[4] = ACK_FIXED;
    ack_lo[4] = 1;
    ing_offer = 1000;
    tick(100);
    set_enables(8'hEF);
    expect_reg(REG_AGENT_ENABLE, 32'hEF, "AGENT_ENABLE without stop 4");
    tick(200);
    inject_q[4].push_back(16'h2222);
    inject_kind[4].push_back(0);
    tick(200);
    set_enables(8'h6E);
    tick(300);
    set_enables(8'hEF);
    tick(100);
    set_enables(8'hFF);
    tick(300);
    ing_mode = ING_IDLE;
    drain();
    check_flags();
    expect_reg(REG_ACK_ERROR, 32'h00, "ACK_ERROR after disabled acknowledges");

    // acknowledge with the enable dropping at the same time
    phase = "enable dropped under acknowledges";
    ack_mode[0] = ACK_FIXED;
    ack_lo[0] = 30;
    ing_mode = ING_TRAFFIC;
    tick(100);
    set_enables(8'hFE);
    tick(100);
    set_enables(8'hFF);
    tick(200);
    ing_sync_permille = 0;
    agents_fast();
    drain();
    final_checks();
  endtask

  // Wait until every stop has a held head, and give the earliest and latest delivery edges.
  task automatic hold_heads(output longint first, output longint last);
    int guard;
    bit waiting;
    guard = 0;
    do begin
      tick();
      guard++;
      if (guard > 2000) fail("a stop got nothing to hold");
      waiting = 1'b0;
      for (int s = 0; s < STOPS; s++) begin
        if (outst[s].size() == 0) waiting = 1'b1;
        else if (outst_due[s][0] < NEVER / 4) waiting = 1'b1;
      end
    end while (waiting);
    first = NEVER;
    last = NONE;
    for (int s = 0; s < STOPS; s++) begin
      longint delivered;
      delivered = inv_deliv[outst[s][0]][s];
      if (delivered < first) first = delivered;
      if (delivered > last) last = delivered;
    end
  endtask

  task automatic release_heads();
    agents_fast();
    for (int s = 0; s < STOPS; s++) begin
      for (int i = 0; i < outst[s].size(); i++) outst_due[s][i] = cyc + 2;
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint r0;
    longint r1;
    logic [15:0] seq_at_reset;
    power_on();

    // register port reset alone during a storm
    phase = "cfg_rst_n in a storm";
    agents_storm();
    make_lines(8);
    line_cycle = 1'b1;
    ing_offer = 1000;
    ing_mode = ING_TRAFFIC;
    while (n_inv == 0) tick();
    ready_must = 1'b1;
    tick(150);
    fork
      begin
        reg_read(REG_ID, value, r0, r1);
      end
    join_none
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b0;
    cfg_abort = 1'b1;
    repeat (5) @(posedge cfg_clk);
    #1.9;
    cfg_rst_n = 1'b1;
    cfg_abort = 1'b0;
    check_next_sequence();

    // register port reset while an acknowledge is high
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_AGENT_ENABLE;
    do @(posedge cfg_clk); while (!cfg_ack);
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #0.4;
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    #0.9;
    cfg_rst_n = 1'b1;
    expect_reg(REG_AGENT_ENABLE, 32'hFF, "AGENT_ENABLE in the first access after cfg_rst_n");
    expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS after cfg_rst_n");
    expect_reg(REG_AGENT_ENABLE, 32'hFF, "AGENT_ENABLE after cfg_rst_n");
    expect_reg(REG_ID, DESIGN_ID, "ID after cfg_rst_n");
    tick(200);
    ready_must = 1'b0;
    drain();
    final_checks();

    // core reset alone in mid-traffic, with a register access in the first cycle after it
    phase = "rst_n in traffic";
    for (int s = 0; s < STOPS; s++) begin
      ack_mode[s] = ACK_RANDOM;
      ack_lo[s] = 10;
      ack_hi[s] = 70;
      ready_mode[s] = READY_RANDOM;
      ready_permille[s] = 800;
    end
    line_cycle = 1'b0;
    ing_sync_permille = 40;
    cr_mode = READY_STRETCH;
    cr_permille = 500;
    cr_stretch_max = 30;
    ing_mode = ING_TRAFFIC;
    set_enables(8'h7F);
    inject_q[1].push_back(0);
    inject_kind[1].push_back(2);
    tick(400);
    seq_at_reset = next_seq;
    @(negedge clk);
    #0.13;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.31;
    rst_n = 1'b1;
    reg_read(REG_AGENT_ENABLE, value, r0, r1);
    if (value !== 32'hFF) fail($sformatf("AGENT_ENABLE %08h in the first access after rst_n", value));
    if (r1 < rst_rise + RESET_EDGE) fail("register access answered before the core left reset");
    expect_reg(REG_ACK_ERROR, 32'd0, "ACK_ERROR after rst_n");
    wait_ring_on();
    tick(400);
    $display("INFO rst_n dropped traffic up to seq %04h, numbering restarted, ingress opened %0d edges after rst_n rose",
             seq_at_reset, first_ready_after_reset - rst_rise);

    // core reset with a register access waiting through it
    phase = "rst_n with a waiting access";
    inject_q[4].push_back(0);
    inject_kind[4].push_back(2);
    tick(50);
    @(negedge clk);
    #0.37;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    fork
      begin
        longint a0;
        longint a1;
        logic [31:0] v;
        reg_read(REG_ACK_ERROR, v, a0, a1);
        if (v !== 32'd0) fail($sformatf("ACK_ERROR %08h read across rst_n", v));
        if (a1 < rst_rise + RESET_EDGE) fail("register access answered while the core was in reset");
      end
    join_none
    repeat (12) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    wait_ring_on();
    tick(60);
    expect_reg(REG_CONTROL, 32'd0, "CONTROL after rst_n");
    tick(300);
    ing_sync_permille = 0;
    agents_fast();
    cr_mode = READY_ALWAYS;
    drain();
    final_checks();

    // core reset against a register read, at every offset from the edge that takes it
    phase = "rst_n against a read";
    for (int trial = 0; trial < 68; trial++) begin
      logic [31:0] v;
      longint a0;
      longint a1;
      bit done;
      set_enables(8'h7F);
      done = 1'b0;
      fork
        begin
          reg_read(REG_AGENT_ENABLE, v, a0, a1);
          done = 1'b1;
        end
      join_none
      wait (cfg_req === 1'b1);
      @(posedge cfg_clk);
      repeat (trial % 17) @(posedge clk);
      #(0.13 + 0.17 * (trial / 17));
      rst_n = 1'b0;
      repeat (4 + trial % 9) @(posedge clk);
      #0.29;
      rst_n = 1'b1;
      while (!done) tick();
      if (v !== 32'hFF && v !== 32'h7F) fail($sformatf("AGENT_ENABLE read %08h across rst_n", v));
      wait_ring_on();
      expect_reg(REG_AGENT_ENABLE, 32'hFF, "AGENT_ENABLE after rst_n against a read");
      tick(20);
    end
    final_checks();
  endtask

  task automatic agents_wrap();
    for (int s = 0; s < STOPS; s++) begin
      ack_mode[s] = ACK_RANDOM;
      ack_lo[s] = 1;
      ack_hi[s] = 15;
      ack_same_edge[s] = 50;
      ready_mode[s] = READY_ALWAYS;
    end
  endtask

  task automatic test_wrap();
    power_on();
    agents_wrap();
    make_lines(32);
    line_cycle = 1'b0;
    ing_offer = 1000;
    ing_sync_every = 997;
    ing_reserved_permille = 1;
    ing_mode = ING_TRAFFIC;
    while (n_inv < 32768 - 600) tick(50);
    phase = "ring off at 7FFF";
    off_with_ones(16'h7FFF);
    phase = "wrap";
    while (n_inv < 65536 - 3000) tick(50);
    phase = "ring off at F7FF";
    off_with_ones(16'hF7FF);

    // stamps with the top four bits set
    for (int k = 0; k < STOPS - 1; k++) begin
      phase = $sformatf("stamp compare at stop %0d near the wrap", k);
      stamp_at_stop(k, 256);
    end
    agents_wrap();
    ing_mode = ING_TRAFFIC;
    phase = "wrap";
    while (n_inv < 65536 - 400) tick(50);
    ing_sync_every = 23;
    cr_mode = READY_STRETCH;
    cr_permille = 700;
    cr_stretch_max = 20;
    for (int s = 0; s < STOPS; s++) begin
      ack_hi[s] = 40;
      ready_mode[s] = READY_RANDOM;
      ready_permille[s] = 900;
    end
    while (n_inv < 65536 + 600) tick(10);
    ing_sync_every = 0;
    ing_reserved_permille = 0;
    cr_mode = READY_ALWAYS;
    agents_fast();
    drain();
    final_checks();
  endtask

  // Isolate with every link register holding an all-ones flit numbered
  // last_seq, so that each clamp bit has a 1 behind it while the ring is off.
  task automatic off_with_ones(logic [15:0] last_seq);
    int saved_mode;
    int count;
    saved_mode = ing_mode;
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    count = int'(16'(last_seq - next_seq)) + 1;
    if (count < 2 || count > 4000) fail($sformatf("next number %04h too far from %04h", next_seq, last_seq));
    for (int i = 0; i < count - 2; i++) dir_q.push_back(inv_message(46'(rnd())));
    repeat (2) dir_q.push_back({2'b00, {126{1'b1}}});
    wait_ingress_empty();
    isolate_start();
    wait_off();
    tick(40);
    expect_reg(REG_POWER_STATUS, STATUS_OFF_RAIL_GOOD, "POWER_STATUS with the ring isolated");
    power_up_by(1'b0);
    ing_mode = saved_mode;
  endtask

  task automatic test_park();
    logic [15:0] tag;
    power_on();
    make_lines(16);
    line_cycle = 1'b0;
    ing_offer = 1000;
    ing_mode = ING_TRAFFIC;
    for (int k = 0; k < STOPS; k++) begin
      for (int s = 0; s < STOPS; s++) begin
        ack_mode[s] = ACK_RANDOM;
        ack_lo[s] = 2;
        ack_hi[s] = 12;
      end
      // The token parks behind the medium agent at stop k and must re-enter
      // while the slow agent at the next stop keeps the ring full.
      ack_mode[k] = ACK_FIXED;
      ack_lo[k] = 60;
      ack_mode[(k + 1) % STOPS] = ACK_FIXED;
      ack_lo[(k + 1) % STOPS] = 260;
      phase = $sformatf("token parked at stop %0d", k);
      tick(100);
      tag = 16'hA000 + 16'(k);
      park_sync(tag, REENTRY_CYCLES * STOPS + 64);
      $display("INFO park at stop %0d: sync %04h done %0d cycles after its last acknowledge",
               k, tag, bound_complete_edge - bound_acked_edge);
      for (int j = 0; j < STOPS; j++) begin
        agent_fast(j);
        for (int i = 0; i < outst[j].size(); i++) if (outst_due[j][i] > cyc + 40) outst_due[j][i] = cyc + 40;
      end
    end
    for (int p = 32; p <= 128; p = p * 2) begin
      phase = $sformatf("acknowledge period %0d", p);
      agents_fast();
      drain();
      // stagger the acknowledge edge from stop to stop so a free slot downstream never lines up with one here
      for (int s = 0; s < STOPS; s++) begin
        ack_mode[s] = ACK_PERIOD;
        ack_lo[s] = p;
        ack_hi[s] = (s * 37) % p;
        period_due[s] = 0;
      end
      ing_mode = ING_TRAFFIC;
      tick(40);
      tag = 16'hB000 + 16'(p);
      park_sync(tag, STOPS * (REENTRY_CYCLES + 2 * p + 16) + 40);
      $display("INFO period %0d: sync %04h done %0d cycles after its last acknowledge, %0d after its ingress",
               p, tag, bound_complete_edge - bound_acked_edge, bound_complete_edge - bound_accept_edge);
    end
    for (int k = 0; k < STOPS; k++) begin
      phase = $sformatf("stamp compare at stop %0d", k);
      stamp_at_stop(k, 4096);
    end
    // stop 7 is left out, since the return register never stalls it
    for (int k = 0; k < STOPS - 1; k++) begin
      phase = $sformatf("priority window of stop %0d", k);
      window_at_stop(k);
    end
    agents_fast();
    drain();
    final_checks();
  endtask

  // The token parks at stop k behind 16 held invalidations. The last nine
  // before the stamp are acknowledged 25 cycles apart, which is longer than
  // the token needs to get home, so a token let go one number early is seen
  // completing before the acknowledge. Later ones are held 250 cycles, so one
  // let go late misses the re-entry bound. Stop k + 1 holds the stamp's own
  // invalidation 40 cycles longer, so the token must park there again with
  // the stamp it re-entered with. Padding makes the stamp end in ones up to
  // the modulus, so that a lost 1 in any of those bits lets it go early.
  task automatic stamp_at_stop(int k, int modulus);
    int first_idx;
    int stamp_idx;
    int next_stop;
    int completed_before;
    int guard;
    int padding;
    longint due;
    longint last_ack;
    agents_fast();
    drain();
    padding = int'((16'(modulus - 16) - next_seq) & 16'(modulus - 1));
    for (int i = 0; i < padding; i++) dir_q.push_back(inv_message(46'(rnd())));
    drain();

    next_stop = k + 1;
    ack_mode[k] = ACK_HOLD;
    if (next_stop < STOPS) ack_mode[next_stop] = ACK_HOLD;
    completed_before = syncs_completed;
    first_idx = n_inv;
    stamp_idx = first_idx + 15;
    for (int i = 0; i < 16; i++) dir_q.push_back(inv_message(46'(rnd())));
    dir_q.push_back(sync_message(16'hD000 + 16'(k)));
    for (int i = 0; i < 6; i++) dir_q.push_back(inv_message(46'(rnd())));
    wait_ingress_empty();
    guard = 0;
    while (outst[k].size() < 22 || (next_stop < STOPS && outst[next_stop].size() < 22)) begin
      tick();
      guard++;
      if (guard > 200) fail($sformatf("stops %0d and %0d hold %0d and %0d of 22 invalidations",
                                      k, next_stop, outst[k].size(), next_stop < STOPS ? outst[next_stop].size() : 22));
    end

    // acknowledge schedule
    due = cyc + 4;
    for (int i = 0; i < outst[k].size(); i++) begin
      if (outst[k][i] > stamp_idx) begin
        outst_due[k][i] = due + 250;
      end else begin
        if (outst[k][i] > stamp_idx - 9) due += 25;
        outst_due[k][i] = due;
      end
    end
    if (next_stop < STOPS) begin
      for (int i = 0; i < outst[next_stop].size(); i++) begin
        if (outst[next_stop][i] < stamp_idx) outst_due[next_stop][i] = cyc + 4 + i;
        else if (outst[next_stop][i] == stamp_idx) outst_due[next_stop][i] = due + 40;
        else outst_due[next_stop][i] = due + 250;
      end
    end

    guard = 0;
    while (syncs_completed == completed_before) begin
      tick();
      guard++;
      last_ack = inv_ack[stamp_idx][k];
      if (next_stop < STOPS && (last_ack == NONE || inv_ack[stamp_idx][next_stop] == NONE)) last_ack = NONE;
      else if (next_stop < STOPS && inv_ack[stamp_idx][next_stop] > last_ack) last_ack = inv_ack[stamp_idx][next_stop];
      if (last_ack != NONE && cyc > last_ack + REENTRY_CYCLES)
        fail($sformatf("sync with stamp %04h still out %0d cycles after its last acknowledge",
                       inv_seq[stamp_idx], cyc - last_ack));
      if (guard > 2000) fail("stamp sync never completed");
    end
    agent_fast(k);
    if (next_stop < STOPS) agent_fast(next_stop);
  endtask

  // Stop k + 1 loads one flit for each acknowledge its agent sends, so the
  // ring is full back to the ingress and every load there frees exactly one
  // ingress transfer. A token that re-enters at stop k takes a load and frees
  // none, until it parks again at stop k + 1. Released outside its window, the
  // token must let the loads before the window pass, so each of them still
  // frees a transfer before the next load. It must then take the first load
  // after the window, which here comes only once the window is over.
  task automatic window_at_stop(int k);
    int next_stop;
    int counted [7];
    longint window_start;
    longint release_edge;
    int offsets [6] = '{-80, -51, -30, -6, 25, 50};   // loads at stop k + 1 around the window
    next_stop = k + 1;
    agents_fast();
    drain();
    make_lines(16);
    line_cycle = 1'b0;
    ing_sync_permille = 0;
    ing_sync_every = 0;
    ing_reserved_permille = 0;
    ing_offer = 1000;

    // The token reaches stop k on an empty ring, since a full one would hold
    // it at every stop before for that stop's window. Stop k then holds only
    // the last invalidation before the sync, so its table never fills before
    // that of stop k + 1.
    ack_mode[k] = ACK_HOLD;
    ack_mode[next_stop] = ACK_HOLD;
    repeat (8) dir_q.push_back(inv_message(46'(rnd())));
    dir_q.push_back(sync_message(16'hE700 + 16'(k)));
    wait_ingress_empty();
    tick(40 + 12 * k);
    if (outst[k].size() != 8) fail($sformatf("stop %0d holds %0d of 8 invalidations", k, outst[k].size()));
    for (int i = 0; i < 7; i++) outst_due[k][i] = cyc + i;
    tick(20);
    ing_mode = ING_TRAFFIC;
    tick(150);

    // release clear of the window
    window_start = next_window(k, cyc + 150);
    release_edge = window_start - 100;
    while (cyc < release_edge - 1) tick();
    counted[0] = ingress_accepts;
    agent_fast(k);
    for (int i = 0; i < outst[k].size(); i++) outst_due[k][i] = cyc + i;
    foreach (offsets[i]) begin
      while (cyc < window_start + offsets[i] - 1) tick();
      counted[i + 1] = ingress_accepts;
      load_once(next_stop);
    end
    if (counted[1] != counted[0]) fail($sformatf("stop %0d: ingress moved with stop %0d stalled", k, next_stop));
    for (int i = 1; i < 5; i++) begin
      if (counted[i + 1] - counted[i] != 1)
        fail($sformatf("stop %0d: %0d ingress transfers after the load %0d cycles from its window, so the token left early",
                       k, counted[i + 1] - counted[i], offsets[i - 1]));
    end
    if (counted[6] != counted[5]) fail($sformatf("stop %0d: the token let the first load after its window pass", k));

    ing_mode = ING_IDLE;
    agent_fast(next_stop);
    for (int i = 0; i < outst[next_stop].size(); i++) outst_due[next_stop][i] = cyc + i;
  endtask

  function automatic longint next_window(int k, longint after);
    longint start;
    start = after;
    while (((start - ring_on_edge + WINDOW_OFFSET) % REENTRY_CYCLES) != k * WINDOW_CYCLES) start++;
    return start;
  endfunction

  task automatic load_once(int s);
    inject_q[s].push_back(16'd0);
    inject_kind[s].push_back(4);
  endtask

  task automatic park_sync(logic [15:0] tag, longint limit);
    int guard;
    int accepted_before;
    accepted_before = syncs_accepted;
    bound_active = 1'b1;
    bound_done = 1'b0;
    bound_tag = tag;
    bound_cycles = limit;
    bound_acked_edge = NONE;
    bound_idx = -1;
    dir_q.push_back(sync_message(tag));
    guard = 0;
    while (syncs_accepted == accepted_before) begin
      tick();
      guard++;
      if (guard > 20000) fail("sync not accepted");
    end
    bound_idx = cq_idx[cq_idx.size() - 1];
    bound_accept_edge = cq_edge[cq_edge.size() - 1];
    bound_scan = comp_checked + 1;
    if (bound_scan < epoch_first) bound_scan = epoch_first;
    while (!bound_done) begin
      tick();
      if (ing_mode != ING_TRAFFIC) fail("traffic stopped before the sync completed");
    end
    bound_active = 1'b0;
  endtask

  task automatic test_power();
    logic [31:0] value;
    longint r0;
    longint r1;
    power_on();
    agents_fast();
    make_lines(10);
    ing_offer = 1000;
    ing_sync_every = 50;
    ing_mode = ING_TRAFFIC;
    tick(200);

    // isolate with a slow agent holding the drain token, ingress offered while draining
    phase = "isolate";
    ing_sync_every = 0;
    ack_mode[3] = ACK_FIXED;
    ack_lo[3] = 150;
    tick(60);
    isolate_start();
    reg_read(REG_POWER_STATUS, value, r0, r1);
    if (pv != PV_OFF && value !== STATUS_DRAINING) fail($sformatf("POWER_STATUS %08h while draining", value));
    ing_sync_every = 20;
    ing_mode = ING_TRAFFIC;
    wait_off();
    agent_fast(3);
    expect_reg(REG_POWER_STATUS, STATUS_OFF_RAIL_GOOD, "POWER_STATUS after isolate");
    expect_reg(REG_CONTROL, 32'd1, "CONTROL after isolate");

    // ring-off traffic, bad acknowledges ignored
    phase = "ring-off traffic";
    cr_mode = READY_RANDOM;
    cr_permille = 700;
    tick(300);
    inject_q[2].push_back(16'h0042);
    inject_kind[2].push_back(0);
    inject_q[5].push_back(16'h0043);
    inject_kind[5].push_back(0);
    tick(100);
    cr_mode = READY_ALWAYS;
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    tick(20);
    check_local_ack_count();

    // rail falls and rises with the isolate bit set: ingress stays open
    phase = "rail toggle while isolated";
    ing_mode = ING_TRAFFIC;
    tick(5);
    ready_must = 1'b1;
    @(negedge clk);
    #0.3;
    ring_power_good = 1'b0;
    tick(100);
    expect_reg(REG_POWER_STATUS, STATUS_OFF_RAIL_LOW, "POWER_STATUS rail low");
    @(negedge clk);
    #0.2;
    ring_power_good = 1'b1;
    tick(150);
    expect_reg(REG_POWER_STATUS, STATUS_OFF_RAIL_GOOD, "POWER_STATUS rail back, isolated");
    ready_must = 1'b0;
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    tick(20);
    check_local_ack_count();
    check_flags();

    // power-up by clearing the isolate bit
    phase = "power-up";
    ing_mode = ING_TRAFFIC;
    power_up_by(1'b0);
    expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS after power-up");
    ing_sync_every = 30;
    tick(300);

    // unplanned rail loss with a token parked at stop 6
    phase = "rail loss";
    ack_mode[6] = ACK_FIXED;
    ack_lo[6] = 60;
    tick(120);
    while (cq_stamp.size() == 0) tick();
    rail_drop();
    while (cq_stamp.size() > 0 && cyc < rail_fall + 80) tick();
    if (cq_stamp.size() > 0) fail("syncs accepted before the rail loss did not all complete");
    agent_fast(6);
    tick(200);
    ing_mode = ING_IDLE;
    wait_ingress_empty();
    tick(20);
    expect_reg(REG_POWER_STATUS, STATUS_OFF_RAIL_LOW, "POWER_STATUS after rail loss");
    check_local_ack_count();
    check_flags();

    // rail back with the isolate bit clear
    phase = "rail return";
    ing_mode = ING_TRAFFIC;
    power_up_by(1'b1);
    expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS after the rail returned");
    ing_sync_every = 25;
    tick(400);
    ing_sync_every = 0;
    drain();
    final_checks();
  endtask

  task automatic test_random();
    logic [31:0] value;
    longint r0;
    longint r1;
    power_on();
    for (int round = 0; round < 10; round++) begin
      make_lines(1 + rnd_below(24));
      line_cycle = 1'b0;
      for (int s = 0; s < STOPS; s++) begin
        ack_mode[s] = chance(200) ? ACK_FIXED : ACK_RANDOM;
        ack_lo[s] = rnd_below(8);
        ack_hi[s] = ack_lo[s] + rnd_below(50);
        ack_same_edge[s] = chance(300) ? 400 : 0;
        ready_mode[s] = chance(500) ? READY_STRETCH : (chance(500) ? READY_RANDOM : READY_ALWAYS);
        ready_permille[s] = 500 + rnd_below(500);
        ready_stretch_max[s] = 1 + rnd_below(40);
      end
      cr_mode = chance(500) ? READY_STRETCH : READY_ALWAYS;
      cr_permille = 400 + rnd_below(600);
      cr_stretch_max = 1 + rnd_below(30);
      ing_offer = 300 + rnd_below(701);
      ing_sync_permille = rnd_below(60);
      ing_reserved_permille = rnd_below(8);
      ing_mode = ING_TRAFFIC;
      tick(200 + rnd_below(300));
      if (chance(500)) begin
        int s;
        s = rnd_below(STOPS);
        inject_q[s].push_back(16'(rnd()));
        inject_kind[s].push_back(1 + rnd_below(3));
      end
      case (rnd_below(4))
        0: check_flags();
        1: check_next_sequence();
        2: begin
          reg_read(REG_RING_COUNT, value, r0, r1);
          if (value[31:8] != 0) fail($sformatf("RING_COUNT %08h", value));
        end
        default: expect_reg(REG_POWER_STATUS, STATUS_ON, "POWER_STATUS in traffic");
      endcase
      if (round == 4 || round == 7) begin
        logic [7:0] mask;
        mask = 8'hFF & ~(8'd1 << rnd_below(STOPS));
        for (int s = 0; s < STOPS; s++) if (!mask[s]) begin
          ack_mode[s] = ACK_RANDOM;
          ack_lo[s] = 0;
          ack_hi[s] = 3;
        end
        set_enables(mask);
        tick(300);
        set_enables(8'hFF);
      end
    end
    ing_sync_permille = 0;
    ing_reserved_permille = 0;
    agents_fast();
    cr_mode = READY_ALWAYS;
    drain();
    final_checks();
  endtask

  // SEQUENCE
  initial begin
    #0.05;
    phase = test_name;
    case (test_name)
      "storm": watchdog_edge = 20000;
      "latency": watchdog_edge = 20000;
      "regs": watchdog_edge = 60000;
      "sync": watchdog_edge = 60000;
      "match": watchdog_edge = 30000;
      "acks": watchdog_edge = 40000;
      "resets": watchdog_edge = 30000;
      "wrap": watchdog_edge = 160000;
      "park": watchdog_edge = 120000;
      "power": watchdog_edge = 40000;
      "random": watchdog_edge = 60000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // Every test has its own initial block. The simulator inlines every task
  // call into the calling process, and one process holding all the tests
  // took a quarter of an hour to compile.
  initial begin
    #0.05;
    if (test_name == "storm") begin
      test_storm();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "latency") begin
      test_latency();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "regs") begin
      test_regs();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "sync") begin
      test_sync();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "match") begin
      test_match();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "acks") begin
      test_acks();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "resets") begin
      test_resets();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "wrap") begin
      test_wrap();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "park") begin
      test_park();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "power") begin
      test_power();
      finish_pass();
    end
  end

  initial begin
    #0.05;
    if (test_name == "random") begin
      test_random();
      finish_pass();
    end
  end

endmodule
