  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n;
  reg cfg_rst_n;
  reg ring_power_good;

  // MESH, COMPLETION AND REGISTER PORTS
  reg          ingress_valid;
  wire         ingress_ready;
  reg  [127:0] ingress_data;
  wire         completion_valid;
  reg          completion_ready;
  wire [31:0]  completion_data;
  reg          cfg_req;
  reg          cfg_write;
  reg  [7:0]   cfg_addr;
  reg  [31:0]  cfg_wdata;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  reg  [271:0] l3_in_data;
  wire [271:0] l3_out_data;

  // AGENTS
  wire [7:0]   inv_valid;
  reg  [7:0]   inv_ready;
  wire [95:0]  inv_data [0:7];
  reg  [7:0]   ack_valid;
  reg  [23:0]  ack_data [0:7];

  // TEST
  reg          test_mode;
  reg          scan_enable;
  reg  [18:0]  scan_in;
  wire [18:0]  scan_out;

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
    .agent0_inv_valid(inv_valid[0]),
    .agent0_inv_ready(inv_ready[0]),
    .agent0_inv_data(inv_data[0]),
    .agent0_ack_valid(ack_valid[0]),
    .agent0_ack_data(ack_data[0]),
    .agent1_inv_valid(inv_valid[1]),
    .agent1_inv_ready(inv_ready[1]),
    .agent1_inv_data(inv_data[1]),
    .agent1_ack_valid(ack_valid[1]),
    .agent1_ack_data(ack_data[1]),
    .agent2_inv_valid(inv_valid[2]),
    .agent2_inv_ready(inv_ready[2]),
    .agent2_inv_data(inv_data[2]),
    .agent2_ack_valid(ack_valid[2]),
    .agent2_ack_data(ack_data[2]),
    .agent3_inv_valid(inv_valid[3]),
    .agent3_inv_ready(inv_ready[3]),
    .agent3_inv_data(inv_data[3]),
    .agent3_ack_valid(ack_valid[3]),
    .agent3_ack_data(ack_data[3]),
    .agent4_inv_valid(inv_valid[4]),
    .agent4_inv_ready(inv_ready[4]),
    .agent4_inv_data(inv_data[4]),
    .agent4_ack_valid(ack_valid[4]),
    .agent4_ack_data(ack_data[4]),
    .agent5_inv_valid(inv_valid[5]),
    .agent5_inv_ready(inv_ready[5]),
    .agent5_inv_data(inv_data[5]),
    .agent5_ack_valid(ack_valid[5]),
    .agent5_ack_data(ack_data[5]),
    .agent6_inv_valid(inv_valid[6]),
    .agent6_inv_ready(inv_ready[6]),
    .agent6_inv_data(inv_data[6]),
    .agent6_ack_valid(ack_valid[6]),
    .agent6_ack_data(ack_data[6]),
    .agent7_inv_valid(inv_valid[7]),
    .agent7_inv_ready(inv_ready[7]),
    .agent7_inv_data(inv_data[7]),
    .agent7_ack_valid(ack_valid[7]),
    .agent7_ack_data(ack_data[7]),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
