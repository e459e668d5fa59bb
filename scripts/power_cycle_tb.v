`timescale 1ns/1ps
module power_cycle_tb;

  parameter real CLK_PERIOD = 1.0;
  parameter real CFG_PERIOD = 5.0;
  parameter integer TRAFFIC_CYCLES = 400;
  parameter integer RING_OFF_CYCLES = 200;
  parameter integer WAIT_LIMIT = 4000;

`include "xsim_top.vh"
`include "tile_forces.vh"

  integer x_delay_cycles;                 // from the fall of ring_power_good to the forced unknowns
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
  integer quiet_points = 0;

  task error(input [8*40-1:0] what, input integer value);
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

  // ALWAYS-ON OUTPUTS
  // Control outputs are checked at every edge, data outputs while their valid
  // is high, and every output that a tile drives through a clamp at every
  // edge while the tiles are forced unknown.
  reg checking = 1'b0;
  reg tiles_forced = 1'b0;
  integer agent;

  always @(posedge clk) if (checking) begin
    if (^ingress_ready === 1'bx) unknown("ingress_ready", 0);
    if (^completion_valid === 1'bx) unknown("completion_valid", 0);
    if (completion_valid === 1'b1 && ^completion_data === 1'bx) unknown("completion_data", 0);
    if (^l3_out_data === 1'bx) unknown("l3_out_data", 0);
    for (agent = 0; agent < 8; agent = agent + 1) begin
      if (^inv_valid[agent] === 1'bx) unknown("agent_inv_valid", agent);
      if ((inv_valid[agent] === 1'b1 || tiles_forced) && ^inv_data[agent] === 1'bx) unknown("agent_inv_data", agent);
    end
    if (tiles_forced && ^scan_out[15:0] === 1'bx) unknown("scan_out", 0);
  end

  always @(posedge cfg_clk) if (checking) begin
    if (^cfg_ack === 1'bx) unknown("cfg_ack", 0);
    if (cfg_ack === 1'b1 && ^cfg_rdata === 1'bx) unknown("cfg_rdata", 0);
  end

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

  // INGRESS
  reg traffic = 1'b0;
  reg [127:0] message;
  reg message_is_sync;
  integer invalidations = 0;
  integer syncs = 0;
  integer sync_tag = 0;
  reg [15:0] sync_tags [0:4095];
  reg [15:0] sync_stamps [0:4095];
  integer sync_head = 0;
  integer sync_tail = 0;
  reg sync_accepted = 1'b0;

  always @(negedge clk) begin
    if (ingress_valid !== 1'b1 && traffic) begin
      message_is_sync = ($random(seed) & 15) == 0;
      message[127:126] = message_is_sync ? 2'b01 : 2'b00;
      message[125:79] = $random(seed);
      message[78:46] = {$random(seed), $random(seed)};
      // A few lines only, so that stops see matching addresses.
      message[45:0] = {$random(seed) & 46'h7, 3'b000};
      if (message_is_sync) message[15:0] = sync_tag[15:0];
      ingress_data = message;
      ingress_valid = 1'b1;
    end
  end

  always @(posedge clk) begin
    sync_accepted <= 1'b0;
    if (ingress_valid === 1'b1 && ingress_ready === 1'b1) begin
      if (ingress_data[127:126] == 2'b01) begin
        sync_tags[sync_tail % 4096] = ingress_data[15:0];
        sync_stamps[sync_tail % 4096] = invalidations - 1;
        sync_tail = sync_tail + 1;
        sync_tag = sync_tag + 1;
        syncs = syncs + 1;
        sync_accepted <= 1'b1;
      end else begin
        invalidations = invalidations + 1;
      end
      #(0.1);
      ingress_valid = 1'b0;
    end
  end

  // COMPLETIONS
  always @(negedge clk) completion_ready = ($random(seed) & 7) != 0;

  always @(posedge clk) begin
    if (completion_valid === 1'b1 && completion_ready === 1'b1) begin
      if (sync_head == sync_tail) begin
        error("completion without a sync", completion_data[15:0]);
      end else begin
        if (completion_data[15:0] !== sync_tags[sync_head % 4096]) error("completion tag", completion_data[15:0]);
        if (completion_data[31:16] !== sync_stamps[sync_head % 4096]) error("completion stamp", completion_data[31:16]);
        sync_head = sync_head + 1;
      end
    end
  end

  // AGENTS
  // Each agent takes a flit when its ready is high and acknowledges it 1 to
  // 8 cycles later, in delivery order. A muted agent has dropped its lines,
  // as every agent does once the power state leaves ON.
  reg agents_muted = 1'b0;
  reg back_pressure = 1'b1;
  integer deliveries [0:7];
  integer last_seq [0:7];
  reg [15:0] pending_seq [0:7][0:63];
  integer pending_due [0:7][0:63];
  integer pending_head [0:7];
  integer pending_tail [0:7];
  reg delivered [0:7][0:65535];
  integer stop;
  integer seq;

  initial begin
    for (stop = 0; stop < 8; stop = stop + 1) begin
      deliveries[stop] = 0;
      last_seq[stop] = -1;
      pending_head[stop] = 0;
      pending_tail[stop] = 0;
    end
  end

  always @(posedge clk) begin
    for (stop = 0; stop < 8; stop = stop + 1) begin
      if (inv_valid[stop] === 1'b1 && inv_ready[stop] === 1'b1) begin
        seq = inv_data[stop][94:79];
        if (^inv_data[stop] === 1'bx) error("unknown flit delivered", stop);
        else if (delivered[stop][seq] === 1'b1) error("invalidation delivered twice", seq);
        else if (seq <= last_seq[stop]) error("invalidation out of order", seq);
        else if (seq >= invalidations) error("invalidation never accepted", seq);
        else begin
          delivered[stop][seq] = 1'b1;
          last_seq[stop] = seq;
          deliveries[stop] = deliveries[stop] + 1;
          if (!agents_muted) begin
            pending_seq[stop][pending_tail[stop] % 64] = seq;
            pending_due[stop][pending_tail[stop] % 64] = cycle + 1 + ($random(seed) & 7);
            pending_tail[stop] = pending_tail[stop] + 1;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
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
    integer index;
    begin
      agents_idle = 1'b1;
      for (index = 0; index < 8; index = index + 1)
        if (pending_head[index] != pending_tail[index]) agents_idle = 1'b0;
    end
  endfunction

  // QUIET POINTS
  // With ingress stopped and the ring empty, every accepted invalidation
  // has reached every agent or been acknowledged by the home node. After a
  // rail loss an invalidation on the ring may be both.
  reg [15:0] next_sequence;
  reg [15:0] local_acks;

  task quiet_point(input [8*16-1:0] name, input after_rail_loss);
    integer waited;
    integer shortfall;
    begin
      traffic = 1'b0;
      waited = 0;
      while ((ingress_valid === 1'b1 || !agents_idle(0) || sync_head != sync_tail) && waited < WAIT_LIMIT) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (20) @(posedge clk);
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
        shortfall = next_sequence - local_acks - deliveries[stop];
        if (shortfall > 0) lost = lost + shortfall;
        if (shortfall < 0 && !after_rail_loss) error("deliveries beyond NEXT_SEQUENCE", -shortfall);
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
      repeat (x_delay_cycles) @(posedge clk);
      force_tiles;
      tiles_forced = 1'b1;
      $display("RAIL off at cycle %0d, tiles forced unknown", cycle);
    end
  endtask

  task rail_up;
    begin
      release_tiles;
      tiles_forced = 1'b0;
      ring_power_good = 1'b1;
      $display("RAIL on at cycle %0d", cycle);
    end
  endtask

  // SEQUENCE
  integer phase_start;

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
    $display("PHASE traffic at cycle %0d", cycle);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    quiet_point("traffic", 1'b0);

    $display("PHASE isolate at cycle %0d", cycle);
    write_register(8'h08, 32'h00);
    write_register(8'h04, 32'h01);
    wait_for_state(2'd0);
    rail_down;

    $display("PHASE ring_off at cycle %0d", cycle);
    traffic = 1'b1;
    repeat (RING_OFF_CYCLES) @(posedge clk);
    quiet_point("ring_off", 1'b0);

    $display("PHASE power_up at cycle %0d", cycle);
    rail_up;
    write_register(8'h08, 32'hff);
    write_register(8'h04, 32'h00);
    wait_for_state(2'd2);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    quiet_point("power_up", 1'b0);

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
    agents_muted = 1'b1;
    rail_down;
    repeat (RING_OFF_CYCLES) @(posedge clk);
    quiet_point("rail_loss", 1'b1);

    read_register(8'h10);
    if (register_value[7:0] != 0) error("ACK_ERROR set", register_value[7:0]);
    read_register(8'h14);
    if (register_value[7:0] != 0) error("ACK_TIMEOUT set", register_value[7:0]);
    if (sync_head != sync_tail) error("syncs not completed", sync_tail - sync_head);

    $display("FIGURE power_cycle_invalidations %0d", invalidations);
    $display("FIGURE power_cycle_syncs %0d", syncs);
    $display("FIGURE power_cycle_syncs_incomplete %0d", sync_tail - sync_head);
    $display("FIGURE power_cycle_local_acks %0d", local_acks);
    $display("FIGURE power_cycle_lost_invalidations %0d", lost);
    $display("FIGURE power_cycle_unknown_samples %0d", unknown_samples);
    $display("FIGURE power_cycle_errors %0d", errors);
    $display("FIGURE power_cycle_quiet_points %0d", quiet_points);
    $display("FIGURE power_cycle_cycles %0d", cycle);
    $finish;
  end

endmodule
