// Top level of the hub: home node, ring of eight tiles, clamps and L3 crossing bus.
module ivh_top
  import ivh_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,
  input  logic                        ring_power_good,

  // mesh ingress
  input  logic                        ingress_valid,
  output logic                        ingress_ready,
  input  logic [INGRESS_WIDTH-1:0]    ingress_data,

  // completion
  output logic                        completion_valid,
  input  logic                        completion_ready,
  output logic [COMPLETION_WIDTH-1:0] completion_data,

  // register port
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  // L3 crossing bus
  input  logic [L3_WIDTH-1:0]         l3_in_data,
  output logic [L3_WIDTH-1:0]         l3_out_data,

  // agent 0
  output logic                        agent0_inv_valid,
  input  logic                        agent0_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent0_inv_data,
  input  logic                        agent0_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent0_ack_data,

  // agent 1
  output logic                        agent1_inv_valid,
  input  logic                        agent1_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent1_inv_data,
  input  logic                        agent1_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent1_ack_data,

  // agent 2
  output logic                        agent2_inv_valid,
  input  logic                        agent2_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent2_inv_data,
  input  logic                        agent2_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent2_ack_data,

  // agent 3
  output logic                        agent3_inv_valid,
  input  logic                        agent3_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent3_inv_data,
  input  logic                        agent3_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent3_ack_data,

  // agent 4
  output logic                        agent4_inv_valid,
  input  logic                        agent4_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent4_inv_data,
  input  logic                        agent4_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent4_ack_data,

  // agent 5
  output logic                        agent5_inv_valid,
  input  logic                        agent5_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent5_inv_data,
  input  logic                        agent5_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent5_ack_data,

  // agent 6
  output logic                        agent6_inv_valid,
  input  logic                        agent6_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent6_inv_data,
  input  logic                        agent6_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent6_ack_data,

  // agent 7
  output logic                        agent7_inv_valid,
  input  logic                        agent7_inv_ready,
  output logic [FLIT_WIDTH-1:0]       agent7_inv_data,
  input  logic                        agent7_ack_valid,
  input  logic [ACK_WIDTH-1:0]        agent7_ack_data,

  // test
  input  logic                        test_mode,
  input  logic                        scan_enable,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int TILE_SCAN_CHAINS = STOPS * TILE_CHAINS;

  // RESETS
  // The core reset is registered once after its synchronizer, so that the
  // synchronizer's output gives the clamp enables a cycle of notice.
  logic reset_next;
  logic reset;
  logic cfg_reset;

  ivh_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_n_async(rst_n),
    .reset      (reset_next)
  );

  always_ff @(posedge clk) begin
    reset <= reset_next;
  end

  ivh_reset_sync u_reset_sync_cfg (
    .clk        (cfg_clk),
    .rst_n_async(cfg_rst_n),
    .reset      (cfg_reset)
  );

  // POWER CONTROL
  logic [1:0]       power_state;
  logic             rail_good;
  logic             rail_lost;
  logic             inject_enable;
  logic             hold_next;
  logic             clamp_open;
  logic             tile_reset;
  logic             tile_clock_enable;
  logic             clamp_open_next;
  logic             tile_reset_out;
  logic             isolate;
  logic             drain_returned;

  ivh_power_ctrl u_power_ctrl (
    .clk              (clk),
    .reset            (reset),
    .ring_power_good  (ring_power_good),
    .isolate          (isolate),
    .drain_returned   (drain_returned),
    .test_mode        (test_mode),
    .power_state      (power_state),
    .rail_good        (rail_good),
    .rail_lost        (rail_lost),
    .inject_enable    (inject_enable),
    .hold_next        (hold_next),
    .clamp_open       (clamp_open),
    .tile_reset       (tile_reset),
    .tile_clock_enable(tile_clock_enable),
    .clamp_open_next  (clamp_open_next),
    .tile_reset_out   (tile_reset_out)
  );

  // INGRESS
  logic                     head_valid;
  logic                     head_inv;
  logic                     head_sync;
  logic                     head_reserved;
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic                     head_pop;

  ivh_ingress u_ingress (
    .clk          (clk),
    .reset        (reset),
    .hold_next    (hold_next),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data (ingress_data),
    .head_valid   (head_valid),
    .head_inv     (head_inv),
    .head_sync    (head_sync),
    .head_reserved(head_reserved),
    .head_payload (head_payload),
    .head_pop     (head_pop)
  );

  // SEQUENCER
  logic                        inject_free;
  logic                        token_pending;
  logic [SEQ_WIDTH-1:0]        token_stamp;
  logic                        inject_load;
  logic                        inject_token;
  logic [SEQ_WIDTH-1:0]        inject_seq;
  logic [PAYLOAD_WIDTH-1:0]    inject_payload;
  logic                        completion_space;
  logic                        local_complete;
  logic [COMPLETION_WIDTH-1:0] local_completion;
  logic                        local_ack;
  logic                        reserved_seen;
  logic [SEQ_WIDTH-1:0]        next_seq;

  ivh_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_inv        (head_inv),
    .head_sync       (head_sync),
    .head_reserved   (head_reserved),
    .head_payload    (head_payload),
    .head_pop        (head_pop),
    .power_state     (power_state),
    .inject_enable   (inject_enable),
    .inject_free     (inject_free),
    .token_pending   (token_pending),
    .token_stamp     (token_stamp),
    .inject_load     (inject_load),
    .inject_token    (inject_token),
    .inject_seq      (inject_seq),
    .inject_payload  (inject_payload),
    .completion_space(completion_space),
    .local_complete  (local_complete),
    .local_completion(local_completion),
    .local_ack       (local_ack),
    .reserved_seen   (reserved_seen),
    .next_seq        (next_seq)
  );

  // RING NETS
  // Index s is the input of stop s. Stop 0 is fed by the injection register.
  logic                     ring_valid   [STOPS];
  logic                     ring_token   [STOPS];
  logic [SEQ_WIDTH-1:0]     ring_seq     [STOPS];
  logic [PAYLOAD_WIDTH-1:0] ring_payload [STOPS];
  logic                     ring_ready   [STOPS];
  logic                     stop0_ready;
  logic                     return_valid_raw;
  logic                     return_token_raw;
  logic                     return_valid;
  logic                     return_token;
  logic [SEQ_WIDTH-1:0]     return_seq_unused;
  logic [PAYLOAD_WIDTH-1:0] return_payload_unused;

  // HOME RING
  logic                        token_return;
  logic                        token_lost;
  logic [COMPLETION_WIDTH-1:0] token_completion;
  logic [7:0]                  ring_count;
  logic [SEQ_WIDTH-1:0]        local_ack_count;

  ivh_home_ring u_home_ring (
    .clk             (clk),
    .reset           (reset),
    .inject_load     (inject_load),
    .inject_token    (inject_token),
    .inject_seq      (inject_seq),
    .inject_payload  (inject_payload),
    .local_ack       (local_ack),
    .inject_free     (inject_free),
    .token_pending   (token_pending),
    .ring_valid      (ring_valid[0]),
    .ring_token      (ring_token[0]),
    .ring_seq        (ring_seq[0]),
    .ring_payload    (ring_payload[0]),
    .ring_ready      (stop0_ready),
    .return_valid    (return_valid),
    .return_token    (return_token),
    .ring_live       (power_state[1]),
    .rail_lost       (rail_lost),
    .drain_returned  (drain_returned),
    .token_return    (token_return),
    .token_lost      (token_lost),
    .token_completion(token_completion),
    .ring_count      (ring_count),
    .local_ack_count (local_ack_count)
  );

  assign token_stamp = token_completion[COMPLETION_WIDTH-1 -: SEQ_WIDTH];

  // COMPLETION
  ivh_completion u_completion (
    .clk             (clk),
    .reset           (reset),
    .token_return    (token_return),
    .token_lost      (token_lost),
    .token_completion(token_completion),
    .local_complete  (local_complete),
    .local_completion(local_completion),
    .completion_space(completion_space),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_data (completion_data)
  );

  // REGISTERS
  logic [STOPS-1:0] agent_enable;
  logic [STOPS-1:0] ack_error_event;
  logic [STOPS-1:0] ack_timeout_event;

  ivh_cfg_regs u_cfg_regs (
    .cfg_clk          (cfg_clk),
    .cfg_reset        (cfg_reset),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .reset            (reset),
    .isolate          (isolate),
    .agent_enable     (agent_enable),
    .power_state      (power_state),
    .rail_good        (rail_good),
    .clamp_open       (clamp_open),
    .tile_reset       (tile_reset),
    .ack_error_event  (ack_error_event),
    .ack_timeout_event(ack_timeout_event),
    .reserved_event   (reserved_seen),
    .next_sequence    (next_seq),
    .ring_count       (ring_count),
    .local_ack_count  (local_ack_count)
  );

  // L3 CROSSING BUS
  ivh_l3_pipe u_l3_pipe (
    .clk        (clk),
    .l3_in_data (l3_in_data),
    .l3_out_data(l3_out_data)
  );

  // TILE CLOCK
  logic tile_clk;

  ivh_clock_gate u_tile_clock_gate (
    .clk        (clk),
    .enable     (tile_clock_enable),
    .test_enable(scan_enable),
    .gated_clk  (tile_clk)
  );

  // TILES
  logic                  tile_inv_valid [STOPS];
  logic [FLIT_WIDTH-1:0] tile_inv_data  [STOPS];
  logic [STOPS-1:0]      tile_ack_error;
  logic [STOPS-1:0]      tile_ack_timeout;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;

  ivh_tile u_tile_0 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(0)),
    .agent_enable    (agent_enable[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_token   (ring_token[0]),
    .ring_in_seq     (ring_seq[0]),
    .ring_in_payload (ring_payload[0]),
    .ring_in_ready   (ring_ready[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_token  (ring_token[1]),
    .ring_out_seq    (ring_seq[1]),
    .ring_out_payload(ring_payload[1]),
    .ring_out_ready  (ring_ready[1]),
    .agent_inv_valid (tile_inv_valid[0]),
    .agent_inv_ready (agent0_inv_ready),
    .agent_inv_data  (tile_inv_data[0]),
    .agent_ack_valid (agent0_ack_valid),
    .agent_ack_data  (agent0_ack_data),
    .ack_error       (tile_ack_error[0]),
    .ack_timeout     (tile_ack_timeout[0]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[1:0]),
    .scan_out        (tile_scan_out[1:0])
  );

  ivh_tile u_tile_1 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(1)),
    .agent_enable    (agent_enable[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_token   (ring_token[1]),
    .ring_in_seq     (ring_seq[1]),
    .ring_in_payload (ring_payload[1]),
    .ring_in_ready   (ring_ready[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_token  (ring_token[2]),
    .ring_out_seq    (ring_seq[2]),
    .ring_out_payload(ring_payload[2]),
    .ring_out_ready  (ring_ready[2]),
    .agent_inv_valid (tile_inv_valid[1]),
    .agent_inv_ready (agent1_inv_ready),
    .agent_inv_data  (tile_inv_data[1]),
    .agent_ack_valid (agent1_ack_valid),
    .agent_ack_data  (agent1_ack_data),
    .ack_error       (tile_ack_error[1]),
    .ack_timeout     (tile_ack_timeout[1]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[3:2]),
    .scan_out        (tile_scan_out[3:2])
  );

  ivh_tile u_tile_2 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(2)),
    .agent_enable    (agent_enable[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_token   (ring_token[2]),
    .ring_in_seq     (ring_seq[2]),
    .ring_in_payload (ring_payload[2]),
    .ring_in_ready   (ring_ready[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_token  (ring_token[3]),
    .ring_out_seq    (ring_seq[3]),
    .ring_out_payload(ring_payload[3]),
    .ring_out_ready  (ring_ready[3]),
    .agent_inv_valid (tile_inv_valid[2]),
    .agent_inv_ready (agent2_inv_ready),
    .agent_inv_data  (tile_inv_data[2]),
    .agent_ack_valid (agent2_ack_valid),
    .agent_ack_data  (agent2_ack_data),
    .ack_error       (tile_ack_error[2]),
    .ack_timeout     (tile_ack_timeout[2]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[5:4]),
    .scan_out        (tile_scan_out[5:4])
  );

  ivh_tile u_tile_3 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(3)),
    .agent_enable    (agent_enable[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_token   (ring_token[3]),
    .ring_in_seq     (ring_seq[3]),
    .ring_in_payload (ring_payload[3]),
    .ring_in_ready   (ring_ready[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_token  (ring_token[4]),
    .ring_out_seq    (ring_seq[4]),
    .ring_out_payload(ring_payload[4]),
    .ring_out_ready  (ring_ready[4]),
    .agent_inv_valid (tile_inv_valid[3]),
    .agent_inv_ready (agent3_inv_ready),
    .agent_inv_data  (tile_inv_data[3]),
    .agent_ack_valid (agent3_ack_valid),
    .agent_ack_data  (agent3_ack_data),
    .ack_error       (tile_ack_error[3]),
    .ack_timeout     (tile_ack_timeout[3]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[7:6]),
    .scan_out        (tile_scan_out[7:6])
  );

  ivh_tile u_tile_4 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(4)),
    .agent_enable    (agent_enable[4]),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_token   (ring_token[4]),
    .ring_in_seq     (ring_seq[4]),
    .ring_in_payload (ring_payload[4]),
    .ring_in_ready   (ring_ready[4]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_token  (ring_token[5]),
    .ring_out_seq    (ring_seq[5]),
    .ring_out_payload(ring_payload[5]),
    .ring_out_ready  (ring_ready[5]),
    .agent_inv_valid (tile_inv_valid[4]),
    .agent_inv_ready (agent4_inv_ready),
    .agent_inv_data  (tile_inv_data[4]),
    .agent_ack_valid (agent4_ack_valid),
    .agent_ack_data  (agent4_ack_data),
    .ack_error       (tile_ack_error[4]),
    .ack_timeout     (tile_ack_timeout[4]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[9:8]),
    .scan_out        (tile_scan_out[9:8])
  );

  ivh_tile u_tile_5 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(5)),
    .agent_enable    (agent_enable[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_in_token   (ring_token[5]),
    .ring_in_seq     (ring_seq[5]),
    .ring_in_payload (ring_payload[5]),
    .ring_in_ready   (ring_ready[5]),
    .ring_out_valid  (ring_valid[6]),
    .ring_out_token  (ring_token[6]),
    .ring_out_seq    (ring_seq[6]),
    .ring_out_payload(ring_payload[6]),
    .ring_out_ready  (ring_ready[6]),
    .agent_inv_valid (tile_inv_valid[5]),
    .agent_inv_ready (agent5_inv_ready),
    .agent_inv_data  (tile_inv_data[5]),
    .agent_ack_valid (agent5_ack_valid),
    .agent_ack_data  (agent5_ack_data),
    .ack_error       (tile_ack_error[5]),
    .ack_timeout     (tile_ack_timeout[5]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[11:10]),
    .scan_out        (tile_scan_out[11:10])
  );

  ivh_tile u_tile_6 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(6)),
    .agent_enable    (agent_enable[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_in_token   (ring_token[6]),
    .ring_in_seq     (ring_seq[6]),
    .ring_in_payload (ring_payload[6]),
    .ring_in_ready   (ring_ready[6]),
    .ring_out_valid  (ring_valid[7]),
    .ring_out_token  (ring_token[7]),
    .ring_out_seq    (ring_seq[7]),
    .ring_out_payload(ring_payload[7]),
    .ring_out_ready  (ring_ready[7]),
    .agent_inv_valid (tile_inv_valid[6]),
    .agent_inv_ready (agent6_inv_ready),
    .agent_inv_data  (tile_inv_data[6]),
    .agent_ack_valid (agent6_ack_valid),
    .agent_ack_data  (agent6_ack_data),
    .ack_error       (tile_ack_error[6]),
    .ack_timeout     (tile_ack_timeout[6]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[13:12]),
    .scan_out        (tile_scan_out[13:12])
  );

  ivh_tile u_tile_7 (
    .clk             (tile_clk),
    .tile_reset      (tile_reset_out),
    .stop_id         (STOP_WIDTH'(7)),
    .agent_enable    (agent_enable[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_in_token   (ring_token[7]),
    .ring_in_seq     (ring_seq[7]),
    .ring_in_payload (ring_payload[7]),
    .ring_in_ready   (ring_ready[7]),
    .ring_out_valid  (return_valid_raw),
    .ring_out_token  (return_token_raw),
    .ring_out_seq    (return_seq_unused),
    .ring_out_payload(return_payload_unused),
    .ring_out_ready  (1'b1),
    .agent_inv_valid (tile_inv_valid[7]),
    .agent_inv_ready (agent7_inv_ready),
    .agent_inv_data  (tile_inv_data[7]),
    .agent_ack_valid (agent7_ack_valid),
    .agent_ack_data  (agent7_ack_data),
    .ack_error       (tile_ack_error[7]),
    .ack_timeout     (tile_ack_timeout[7]),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[15:14]),
    .scan_out        (tile_scan_out[15:14])
  );

  // CLAMPS
  // Every tile output that reaches the home node or a port goes through one
  // AND clamp. Stop 7 is always taken, so its ring_out_ready is tied high,
  // and only the valid and token bits of its flit are used at home.
  logic                  agent_inv_valid [STOPS];
  logic [FLIT_WIDTH-1:0] agent_inv_data  [STOPS];

  // CLAMP ENABLES
  // One registered enable for the clamps of each tile, beside its agent
  // link's clamps in the strip. Stop 0's enable also takes its ready clamp
  // and stop 7's its return clamps, so each tile is isolated by one signal.
  // Loaded a cycle ahead from reset_next, an enable closes its clamps in the
  // first cycle of reset, and no path runs from the reset tree through the
  // clamps.
  logic tile_clamp_enable [STOPS];

  for (genvar s = 0; s < STOPS; s++) begin : g_enable
    ivh_clamp_enable u_clamp_enable (
      .clk            (clk),
      .reset_next     (reset_next),
      .clamp_open_next(clamp_open_next),
      .test_mode      (test_mode),
      .clamp_enable   (tile_clamp_enable[s])
    );
  end

  ivh_iso_and u_clamp_stop0_ready (
    .data_in   (ring_ready[0]),
    .clamp_open(tile_clamp_enable[0]),
    .data_out  (stop0_ready)
  );

  ivh_iso_and u_clamp_return_valid (
    .data_in   (return_valid_raw),
    .clamp_open(tile_clamp_enable[7]),
    .data_out  (return_valid)
  );

  ivh_iso_and u_clamp_return_token (
    .data_in   (return_token_raw),
    .clamp_open(tile_clamp_enable[7]),
    .data_out  (return_token)
  );

  for (genvar s = 0; s < STOPS; s++) begin : g_stop
    ivh_iso_and u_clamp_inv_valid (
      .data_in   (tile_inv_valid[s]),
      .clamp_open(tile_clamp_enable[s]),
      .data_out  (agent_inv_valid[s])
    );

    for (genvar b = 0; b < FLIT_WIDTH; b++) begin : g_inv_data
      ivh_iso_and u_clamp_inv_data (
        .data_in   (tile_inv_data[s][b]),
        .clamp_open(tile_clamp_enable[s]),
        .data_out  (agent_inv_data[s][b])
      );
    end

    ivh_iso_and u_clamp_ack_error (
      .data_in   (tile_ack_error[s]),
      .clamp_open(tile_clamp_enable[s]),
      .data_out  (ack_error_event[s])
    );

    ivh_iso_and u_clamp_ack_timeout (
      .data_in   (tile_ack_timeout[s]),
      .clamp_open(tile_clamp_enable[s]),
      .data_out  (ack_timeout_event[s])
    );

    for (genvar c = 0; c < TILE_CHAINS; c++) begin : g_scan
      ivh_iso_and u_clamp_scan_out (
        .data_in   (tile_scan_out[TILE_CHAINS*s+c]),
        .clamp_open(tile_clamp_enable[s]),
        .data_out  (scan_out[TILE_CHAINS*s+c])
      );
    end
  end

  // AGENT PORTS
  assign agent0_inv_valid = agent_inv_valid[0];
  assign agent0_inv_data = agent_inv_data[0];
  assign agent1_inv_valid = agent_inv_valid[1];
  assign agent1_inv_data = agent_inv_data[1];
  assign agent2_inv_valid = agent_inv_valid[2];
  assign agent2_inv_data = agent_inv_data[2];
  assign agent3_inv_valid = agent_inv_valid[3];
  assign agent3_inv_data = agent_inv_data[3];
  assign agent4_inv_valid = agent_inv_valid[4];
  assign agent4_inv_data = agent_inv_data[4];
  assign agent5_inv_valid = agent_inv_valid[5];
  assign agent5_inv_data = agent_inv_data[5];
  assign agent6_inv_valid = agent_inv_valid[6];
  assign agent6_inv_data = agent_inv_data[6];
  assign agent7_inv_valid = agent_inv_valid[7];
  assign agent7_inv_data = agent_inv_data[7];

  // TOP SCAN CHAINS
  // The top's own chains are stitched in the placed netlist, which replaces
  // these ties.
  logic [TOP_CHAINS-1:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[SCAN_CHAINS-1:TILE_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:TILE_SCAN_CHAINS] = '0;

endmodule
