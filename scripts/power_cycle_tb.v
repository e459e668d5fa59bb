`timescale 1ns/1ps
module power_cycle_tb;

  parameter real CLK_PERIOD = 1.0;
  parameter real CFG_PERIOD = 5.0;
  parameter integer TRAFFIC_CYCLES = 400;
  parameter integer RING_OFF_CYCLES = 200;
  parameter integer RAMP_CYCLES = 16;     // rail in range before ring_power_good rises
  parameter integer SLOW_ACK_CYCLES = 48; // agent 3 while the drain runs
  parameter integer AT_ONCE_CYCLES = 11;  // ring-off sync completion bound
  parameter integer WAIT_LIMIT = 4000;
  parameter integer MAX_INVALIDATIONS = 8192;

  localparam integer STRICT = 0;          // ON, every agent enabled and answering
  localparam integer UNSURE = 1;          // power state changing under the traffic
  localparam integer RING_OFF = 2;        // OFF: the home node acknowledges

`include "xsim_top.vh"
`include "tile_hooks.vh"
`include "forces.vh"

  integer x_delay_cycles;                 // from the fall of ring_power_good to the rail leaving its range
  integer seed;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.3);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // RESULTS
  integer unknown_samples = 0;
  integer errors = 0;
  integer lost = 0;
  integer early = 0;
  integer quiet_points = 0;
  integer clk_samples = 0;
  integer cfg_samples = 0;
  integer rail_off_samples = 0;
  integer strict_syncs_checked = 0;
  integer off_syncs_checked = 0;
  integer tile_unknown_after_reset = 0;
  integer tile_clock_edges_rail_off = 0;
  integer reset_edges_min = -1;
  integer power_ups = 0;
  integer drain_cycles = -1;

  task error(input [8*48-1:0] what, input integer value);
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("ERROR %0s (%0d) at cycle %0d", what, value, cycle);
    end
  endtask

  task unknown(input [8*24-1:0] port, input integer index);
    begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= 30)
        $display("UNKNOWN %0s[%0d] at cycle %0d", port, index, cycle);
    end
  endtask

  // RAIL AND TILE STATE
  reg checking = 1'b0;
  reg rail_out = 1'b0;                    // VDD_RING out of range, tile outputs forced unknown
  reg ramp = 1'b0;                        // rail back in range, ring_power_good still low
  reg [7:0] tile_live = 8'h00;            // out of reset since the rail last came up
  integer reset_edges [0:7];
  integer tile;

  // ALWAYS-ON OUTPUTS
  // Control outputs are sampled at every edge, data outputs while their valid
  // is high, the L3 bus at every edge, and every output that a tile drives
  // through a clamp at every edge while the rail is out. The clamps hold 0.
  integer agent;

  always @(posedge clk) if (checking) begin
    clk_samples = clk_samples + 1;
    if (^ingress_ready === 1'bx) unknown("ingress_ready", 0);
    if (^completion_valid === 1'bx) unknown("completion_valid", 0);
    if (completion_valid === 1'b1 && ^completion_data === 1'bx) unknown("completion_data", 0);
    if (^l3_out_data === 1'bx) unknown("l3_out_data", 0);
    for (agent = 0; agent < 8; agent = agent + 1) begin
      if (^inv_valid[agent] === 1'bx) unknown("agent_inv_valid", agent);
      if ((inv_valid[agent] === 1'b1 || rail_out) && ^inv_data[agent] === 1'bx) unknown("agent_inv_data", agent);
    end
    if (rail_out) begin
      rail_off_samples = rail_off_samples + 1;
      if (^scan_out[15:0] === 1'bx) unknown("scan_out", 0);
      if (inv_valid !== 8'h00 && ^inv_valid !== 1'bx) error("clamped agent_inv_valid not 0", inv_valid);
      for (agent = 0; agent < 8; agent = agent + 1)
        if (inv_data[agent] !== 96'd0 && ^inv_data[agent] !== 1'bx) error("clamped agent_inv_data not 0", agent);
      if (^tile_inv_valid_pins !== 1'bx) error("tile outputs not unknown with the rail out", 0);
    end

    // Tiles stay in reset from the rail leaving its range until ring_power_good is back.
    if ((rail_out || ramp) && tile_reset_pins !== 8'hff) error("tile_reset not held with the rail not good", tile_reset_pins);
    for (tile = 0; tile < 8; tile = tile + 1) begin
      if (rail_out) begin
        tile_live[tile] = 1'b0;
        reset_edges[tile] = 0;
      end else if (!tile_live[tile] && tile_reset_pins[tile] === 1'b0) begin
        tile_live[tile] = 1'b1;
        if (reset_edges_min < 0 || reset_edges[tile] < reset_edges_min) reset_edges_min = reset_edges[tile];
      end
      if (tile_live[tile] && ^tile_controls[tile] === 1'bx) begin
        tile_unknown_after_reset = tile_unknown_after_reset + 1;
        if (tile_unknown_after_reset <= 10)
          $display("UNKNOWN tile %0d control outputs %b after its reset at cycle %0d", tile, tile_controls[tile], cycle);
      end
    end
  end

  always @(posedge cfg_clk) if (checking) begin
    cfg_samples = cfg_samples + 1;
    if (^cfg_ack === 1'bx) unknown("cfg_ack", 0);
    if (cfg_ack === 1'b1 && ^cfg_rdata === 1'bx) unknown("cfg_rdata", 0);
  end

  // Edges of each tile clock pin: none with the rail out, and those with
  // the tile in reset after ring_power_good rises.
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_tile_clock
      always @(posedge tile_clock_pins[g]) begin
        if (rail_out) tile_clock_edges_rail_off = tile_clock_edges_rail_off + 1;
        else if (ring_power_good === 1'b1 && tile_reset_pins[g] === 1'b1) reset_edges[g] = reset_edges[g] + 1;
      end
    end
  endgenerate

  // REGISTER PORT
  task register(input write, input [7:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = data;
      waited = 0;
      @(posedge cfg_clk);
      while (cfg_ack !== 1'b1 && waited < 200) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      if (waited >= 200) error("register access never acknowledged", address);
      read_data = cfg_rdata;
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 200) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
    end
  endtask

  reg [31:0] register_value;

  task read_register(input [7:0] address);
    register(1'b0, address, 32'd0, register_value);
  endtask

  task write_register(input [7:0] address, input [31:0] data);
    reg [31:0] ignored;
    register(1'b1, address, data, ignored);
  endtask

  task wait_for_state(input [1:0] state);
    integer waited;
    begin
      waited = 0;
      read_register(8'h0C);
      while (register_value[1:0] !== state && waited < WAIT_LIMIT) begin
        repeat (20) @(posedge clk);
        waited = waited + 20;
        read_register(8'h0C);
      end
      if (register_value[1:0] !== state) error("power state not reached", state);
    end
  endtask

  // POWER_STATUS: [1:0] state, [4] rail good, [5] clamps open, [6] tile reset
  task expect_status(input [1:0] state, input rail_good, input clamps_open, input tile_reset_bit);
    begin
      read_register(8'h0C);
      if (register_value[1:0] !== state || register_value[4] !== rail_good || register_value[5] !== clamps_open ||
          register_value[6] !== tile_reset_bit)
        error("POWER_STATUS", register_value);
      $display("STATUS cycle %0d POWER_STATUS %02h", cycle, register_value[7:0]);
    end
  endtask

  // TRAFFIC STATE
  integer kind = UNSURE;
  integer rail_losses = 0;
  reg traffic = 1'b0;
  reg agents_muted = 1'b0;
  reg back_pressure = 1'b1;
  integer slow_agent = -1;

  // INVALIDATIONS AND SYNCS
  reg [127:0] message;
  reg message_is_sync;
  reg ingress_taken = 1'b0;
  integer invalidations = 0;
  integer syncs = 0;
  reg must_deliver [0:MAX_INVALIDATIONS-1];
  reg [15:0] sync_tags [0:4095];
  reg [15:0] sync_stamps [0:4095];
  integer sync_kind [0:4095];
  integer sync_losses [0:4095];
  integer sync_edge [0:4095];
  integer sync_head = 0;
  integer sync_tail = 0;
  reg sync_accepted = 1'b0;
  reg completion_waiting = 1'b0;
  integer last_completion_edge = 0;

  // AGENTS
  // Each agent takes a flit when its ready is high and acknowledges it 1 to
  // 8 cycles later, in delivery order. A muted agent has dropped its lines,
  // as every agent does once the power state leaves ON.
  integer deliveries [0:7];
  integer last_seq [0:7];
  integer checked [0:7];                  // sequence numbers judged for early completion
  integer doubled [0:7];                  // delivered and also acknowledged home at a rail loss
  reg [15:0] pending_seq [0:7][0:63];
  integer pending_due [0:7][0:63];
  integer pending_head [0:7];
  integer pending_tail [0:7];
  reg delivered [0:7][0:MAX_INVALIDATIONS-1];
  reg acked [0:7][0:MAX_INVALIDATIONS-1];
  integer stop;
  integer seq;
  integer index;

  initial begin
    for (stop = 0; stop < 8; stop = stop + 1) begin
      deliveries[stop] = 0;
      last_seq[stop] = -1;
      checked[stop] = -1;
      doubled[stop] = 0;
      pending_head[stop] = 0;
      pending_tail[stop] = 0;
      reset_edges[stop] = 0;
      for (index = 0; index < MAX_INVALIDATIONS; index = index + 1) begin
        delivered[stop][index] = 1'b0;
        acked[stop][index] = 1'b0;
      end
    end
    for (index = 0; index < MAX_INVALIDATIONS; index = index + 1) must_deliver[index] = 1'b0;
  end

  // A sync accepted in ON must not complete before every invalidation at or
  // before its stamp that had to reach the agents has been acknowledged at
  // every stop, at an earlier edge. One accepted in OFF completes at once.
  task completion_first_edge;
    integer start;
    integer number;
    begin
      if (sync_head != sync_tail) begin
        start = sync_edge[sync_head % 4096];
        if (last_completion_edge > start) start = last_completion_edge;
        if (sync_kind[sync_head % 4096] == RING_OFF) begin
          off_syncs_checked = off_syncs_checked + 1;
          if (cycle - start > AT_ONCE_CYCLES) error("ring-off sync late", cycle - start);
        end
        if (sync_kind[sync_head % 4096] == STRICT && sync_losses[sync_head % 4096] == rail_losses &&
            sync_stamps[sync_head % 4096] != 16'hffff) begin
          strict_syncs_checked = strict_syncs_checked + 1;
          for (stop = 0; stop < 8; stop = stop + 1) begin
            for (number = checked[stop] + 1; number <= sync_stamps[sync_head % 4096]; number = number + 1) begin
              if (must_deliver[number] && !acked[stop][number]) begin
                early = early + 1;
                if (early <= 10)
                  $display("EARLY completion of sync %0d at cycle %0d before seq %0d was acknowledged at stop %0d",
                           sync_tags[sync_head % 4096], cycle, number, stop);
              end
            end
            if (sync_stamps[sync_head % 4096] > checked[stop]) checked[stop] = sync_stamps[sync_head % 4096];
          end
        end
      end
    end
  endtask

  // EDGE BOOKKEEPING
  // Completions are judged first, so an acknowledge sampled at the same edge
  // does not count as earlier.
  always @(posedge clk) begin
    sync_accepted <= 1'b0;

    if (completion_valid === 1'b1 && !completion_waiting) begin
      completion_waiting = 1'b1;
      completion_first_edge;
    end
    if (completion_valid === 1'b1 && completion_ready === 1'b1) begin
      if (sync_head == sync_tail) begin
        error("completion without a sync", completion_data[15:0]);
      end else begin
        if (completion_data[15:0] !== sync_tags[sync_head % 4096]) error("completion tag", completion_data[15:0]);
        if (completion_data[31:16] !== sync_stamps[sync_head % 4096]) error("completion stamp", completion_data[31:16]);
        sync_head = sync_head + 1;
      end
      completion_waiting = 1'b0;
      last_completion_edge = cycle;
    end

    for (stop = 0; stop < 8; stop = stop + 1) begin
      if (inv_valid[stop] === 1'b1 && inv_ready[stop] === 1'b1) begin
        seq = inv_data[stop][94:79];
        if (^inv_data[stop] === 1'bx) error("unknown flit delivered", stop);
        else if (seq >= invalidations) error("invalidation never accepted", seq);
        else if (delivered[stop][seq]) error("invalidation delivered twice", seq);
        else if (seq <= last_seq[stop]) error("invalidation out of order", seq);
        else begin
          delivered[stop][seq] = 1'b1;
          last_seq[stop] = seq;
          deliveries[stop] = deliveries[stop] + 1;
          if (!agents_muted) begin
            pending_seq[stop][pending_tail[stop] % 64] = seq;
            pending_due[stop][pending_tail[stop] % 64] = cycle + 1 +
              (stop == slow_agent ? SLOW_ACK_CYCLES : ($random(seed) & 7));
            pending_tail[stop] = pending_tail[stop] + 1;
          end
        end
      end
      if (ack_valid[stop] === 1'b1) acked[stop][ack_data[stop][15:0]] = 1'b1;
    end

    if (ingress_valid === 1'b1 && ingress_ready === 1'b1) begin
      ingress_taken = 1'b1;
      if (drain_cycles < 0 && kind == RING_OFF && rail_losses == 0) drain_reached;
      if (ingress_data[127:126] == 2'b01) begin
        sync_tags[sync_tail % 4096] = ingress_data[15:0];
        sync_stamps[sync_tail % 4096] = invalidations - 1;
        sync_kind[sync_tail % 4096] = kind;
        sync_losses[sync_tail % 4096] = rail_losses;
        sync_edge[sync_tail % 4096] = cycle;
        sync_tail = sync_tail + 1;
        syncs = syncs + 1;
        sync_accepted <= 1'b1;
      end else if (invalidations >= MAX_INVALIDATIONS) begin
        error("more invalidations than the bench tracks", invalidations);
      end else begin
        must_deliver[invalidations] = kind == STRICT;
        invalidations = invalidations + 1;
      end
    end
  end

  // The first ingress transfer after the isolate write is in OFF, so the
  // drain token has come home: everything accepted before the write must
  // have been delivered and acknowledged at every stop.
  integer isolate_edge;
  integer isolate_start_count;
  integer isolate_ack_count;

  task drain_reached;
    integer number;
    begin
      drain_cycles = cycle - isolate_edge;
      for (stop = 0; stop < 8; stop = stop + 1)
        for (number = 0; number < isolate_start_count; number = number + 1)
          if (must_deliver[number] && !acked[stop][number]) begin
            early = early + 1;
            if (early <= 10) $display("EARLY drain end at cycle %0d before seq %0d was acknowledged at stop %0d",
                                      cycle, number, stop);
          end
    end
  endtask

  // STIMULUS
  always @(negedge clk) begin
    if (ingress_taken) begin
      ingress_valid = 1'b0;
      ingress_taken = 1'b0;
    end
    if (ingress_valid !== 1'b1 && traffic) begin
      message_is_sync = ($random(seed) & 15) == 0;
      message[127:126] = message_is_sync ? 2'b01 : 2'b00;
      message[125:79] = $random(seed);
      message[78:46] = {$random(seed), $random(seed)};
      // A few lines only, so that stops see matching addresses.
      message[45:0] = {$random(seed) & 46'h7, 3'b000};
      if (message_is_sync) message[15:0] = syncs + 1;
      ingress_data = message;
      ingress_valid = 1'b1;
    end

    completion_ready = ($random(seed) & 7) != 0;

    for (stop = 0; stop < 8; stop = stop + 1) begin
      ack_valid[stop] = 1'b0;
      if (agents_muted) begin
        pending_head[stop] = pending_tail[stop];
      end else if (pending_head[stop] != pending_tail[stop] && pending_due[stop][pending_head[stop] % 64] <= cycle) begin
        ack_valid[stop] = 1'b1;
        ack_data[stop] = {8'h00, pending_seq[stop][pending_head[stop] % 64]};
        pending_head[stop] = pending_head[stop] + 1;
      end
      inv_ready[stop] = back_pressure ? (($random(seed) & 7) != 0) : 1'b1;
    end
  end

  function agents_idle;
    input dummy;
    integer number;
    begin
      agents_idle = 1'b1;
      for (number = 0; number < 8; number = number + 1)
        if (pending_head[number] != pending_tail[number]) agents_idle = 1'b0;
    end
  endfunction

  // QUIET POINTS
  // With ingress stopped and the ring empty, every accepted invalidation has
  // reached every agent or been acknowledged by the home node, never both
  // except for those on the ring at a rail loss.
  reg [15:0] next_sequence;
  reg [15:0] local_acks;

  task quiet_point(input [8*16-1:0] name, input after_rail_loss);
    integer waited;
    integer shortfall;
    begin
      stop_if_failed;
      traffic = 1'b0;
      waited = 0;
      while ((ingress_valid === 1'b1 || !agents_idle(0) || sync_head != sync_tail) && waited < WAIT_LIMIT) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (20) @(posedge clk);
      if (sync_head != sync_tail) error("syncs not completed at a quiet point", sync_tail - sync_head);
      read_register(8'h1C);
      if (register_value[7:0] != 0) error("ring not empty at a quiet point", register_value[7:0]);
      read_register(8'h18);
      next_sequence = register_value[15:0];
      read_register(8'h20);
      local_acks = register_value[15:0];
      if (^{next_sequence, local_acks} === 1'bx) error("register read unknown at a quiet point", 0);
      else if (next_sequence != invalidations[15:0]) error("NEXT_SEQUENCE against accepted", next_sequence);
      quiet_points = quiet_points + 1;
      for (stop = 0; stop < 8; stop = stop + 1) begin
        shortfall = next_sequence - local_acks - deliveries[stop] + doubled[stop];
        if (shortfall > 0) lost = lost + shortfall;
        if (shortfall < 0 && after_rail_loss) doubled[stop] = doubled[stop] - shortfall;
        else if (shortfall < 0) error("deliveries beyond NEXT_SEQUENCE", -shortfall);
      end
      $display("QUIET %0s cycle %0d next_sequence %0d local_acks %0d deliveries %0d %0d %0d %0d %0d %0d %0d %0d syncs %0d completed %0d",
               name, cycle, next_sequence, local_acks, deliveries[0], deliveries[1], deliveries[2], deliveries[3],
               deliveries[4], deliveries[5], deliveries[6], deliveries[7], syncs, sync_head);
    end
  endtask

  // RAIL
  task rail_down;
    begin
      ring_power_good = 1'b0;
      $display("RAIL ring_power_good low at cycle %0d", cycle);
      repeat (x_delay_cycles) @(posedge clk);
      #(0.2);
      force_tiles;
      scramble_tiles;
      rail_out = 1'b1;
      $display("RAIL out of range at cycle %0d, tile outputs and flip-flops unknown", cycle);
    end
  endtask

  // The tiles come back with unknown flip-flops, so only their reset makes
  // their outputs known.
  task rail_up;
    begin
      @(negedge clk);
      release_tiles;
      rail_out = 1'b0;
      ramp = 1'b1;
      $display("RAIL in range at cycle %0d", cycle);
      repeat (RAMP_CYCLES) @(negedge clk);
      ring_power_good = 1'b1;
      ramp = 1'b0;
      power_ups = power_ups + 1;
      $display("RAIL ring_power_good high at cycle %0d", cycle);
    end
  endtask

  // RESULTS OUT
  // A run that has already failed stops after the phase, because unknowns in
  // the home node slow the simulation by orders of magnitude.
  task report;
    begin
      $display("FIGURE power_cycle_invalidations %0d", invalidations);
      $display("FIGURE power_cycle_syncs %0d", syncs);
      $display("FIGURE power_cycle_syncs_incomplete %0d", sync_tail - sync_head);
      $display("FIGURE power_cycle_strict_syncs_checked %0d", strict_syncs_checked);
      $display("FIGURE power_cycle_ring_off_syncs_checked %0d", off_syncs_checked);
      $display("FIGURE power_cycle_local_acks %0d", local_acks);
      $display("FIGURE power_cycle_drain_cycles %0d", drain_cycles);
      $display("FIGURE power_cycle_samples %0d", clk_samples + cfg_samples);
      $display("FIGURE power_cycle_rail_off_samples %0d", rail_off_samples);
      $display("FIGURE power_cycle_unknown_samples %0d", unknown_samples);
      $display("FIGURE power_cycle_lost_invalidations %0d", lost);
      $display("FIGURE power_cycle_early_completions %0d", early);
      $display("FIGURE power_cycle_tile_unknown_after_reset %0d", tile_unknown_after_reset);
      $display("FIGURE power_cycle_tile_reset_edges_min %0d", reset_edges_min);
      $display("FIGURE power_cycle_power_ups %0d", power_ups);
      $display("FIGURE power_cycle_errors %0d", errors);
      $display("FIGURE power_cycle_quiet_points %0d", quiet_points);
      $display("FIGURE power_cycle_cycles %0d", cycle);
      $finish;
    end
  endtask

  task stop_if_failed;
    if (errors || unknown_samples || lost || early || tile_unknown_after_reset) begin
      $display("STOP after a failed phase at cycle %0d", cycle);
      report;
    end
  endtask

  // SEQUENCE
  integer phase_start;
  reg [15:0] local_acks_before;

  initial begin
    if (!$value$plusargs("x_delay=%d", x_delay_cycles)) x_delay_cycles = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ring_power_good = 1'b1;
    ingress_valid = 1'b0;
    ingress_data = 128'd0;
    completion_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    l3_in_data = 272'd0;
    inv_ready = 8'hff;
    ack_valid = 8'h00;
    for (stop = 0; stop < 8; stop = stop + 1) ack_data[stop] = 24'd0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 19'd0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    wait_for_state(2'd2);
    expect_status(2'd2, 1'b1, 1'b1, 1'b0);
    kind = STRICT;

    $display("PHASE traffic at cycle %0d", cycle);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    quiet_point("traffic", 1'b0);
    stop_if_failed;
    local_acks_before = local_acks;

    // Planned power-down in mid-traffic, with agent 3 slow so that the drain
    // token waits at its stop.
    $display("PHASE isolate at cycle %0d", cycle);
    traffic = 1'b1;
    slow_agent = 3;
    repeat (60) @(posedge clk);
    kind = UNSURE;
    isolate_edge = cycle;
    isolate_start_count = invalidations;
    write_register(8'h04, 32'h01);
    isolate_ack_count = invalidations;
    kind = RING_OFF;
    wait_for_state(2'd0);
    slow_agent = -1;
    expect_status(2'd0, 1'b1, 1'b0, 1'b1);
    if (drain_cycles < 0) error("no ingress transfer after the drain", 0);
    $display("DRAIN isolate written at cycle %0d, %0d invalidations accepted by then, ingress open again %0d cycles later",
             isolate_edge, isolate_start_count, drain_cycles);
    rail_down;

    $display("PHASE ring_off at cycle %0d", cycle);
    repeat (RING_OFF_CYCLES) @(posedge clk);
    quiet_point("ring_off", 1'b0);
    if (local_acks - local_acks_before < invalidations - isolate_ack_count ||
        local_acks - local_acks_before > invalidations - isolate_start_count)
      error("ring-off invalidations not acknowledged home", local_acks - local_acks_before);
    stop_if_failed;

    // Power-up: the rail returns with the isolate bit still set, then the
    // bit is cleared with ring-off traffic running.
    $display("PHASE power_up at cycle %0d", cycle);
    traffic = 1'b1;
    rail_up;
    repeat (10) @(posedge clk);
    expect_status(2'd0, 1'b1, 1'b0, 1'b1);
    kind = UNSURE;
    write_register(8'h04, 32'h00);
    wait_for_state(2'd2);
    expect_status(2'd2, 1'b1, 1'b1, 1'b0);
    kind = STRICT;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    quiet_point("power_up", 1'b0);
    stop_if_failed;

    // Rail loss with traffic on and the token of a sync on the ring. Agents
    // hold ready high, so an invalidation that has come home has also been
    // delivered.
    $display("PHASE rail_loss at cycle %0d", cycle);
    back_pressure = 1'b0;
    traffic = 1'b1;
    repeat (100) @(posedge clk);
    phase_start = cycle;
    while (!sync_accepted && cycle < phase_start + WAIT_LIMIT) @(posedge clk);
    repeat (4) @(posedge clk);
    kind = UNSURE;
    agents_muted = 1'b1;
    rail_losses = rail_losses + 1;
    for (stop = 0; stop < 8; stop = stop + 1) checked[stop] = invalidations - 1;
    rail_down;
    kind = RING_OFF;
    repeat (RING_OFF_CYCLES) @(posedge clk);
    quiet_point("rail_loss", 1'b1);
    expect_status(2'd0, 1'b0, 1'b0, 1'b1);
    stop_if_failed;

    // Return of the rail after the loss, with the isolate bit clear.
    $display("PHASE recovery at cycle %0d", cycle);
    agents_muted = 1'b0;
    back_pressure = 1'b1;
    traffic = 1'b1;
    kind = UNSURE;
    rail_up;
    wait_for_state(2'd2);
    expect_status(2'd2, 1'b1, 1'b1, 1'b0);
    kind = STRICT;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    quiet_point("recovery", 1'b0);

    read_register(8'h10);
    if (register_value[7:0] !== 0) error("ACK_ERROR set", register_value[7:0]);
    read_register(8'h14);
    if (register_value[7:0] !== 0) error("ACK_TIMEOUT set", register_value[7:0]);
    if (sync_head != sync_tail) error("syncs not completed", sync_tail - sync_head);
    if (tile_clock_edges_rail_off != 0) error("tile clock edges with the rail out", tile_clock_edges_rail_off);

    report;
  end

endmodule
