// Register port on cfg_clk, with the registers themselves in the clk domain.
module ivh_cfg_regs
  import ivh_pkg::*;
(
  // register port
  input  logic                 cfg_clk,
  input  logic                 cfg_reset,
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // core domain
  input  logic                 clk,
  input  logic                 reset,
  output logic                 isolate,
  output logic [STOPS-1:0]     agent_enable,
  input  logic [1:0]           power_state,
  input  logic                 rail_good,
  input  logic                 clamp_open,
  input  logic                 tile_reset,
  input  logic [STOPS-1:0]     ack_error_event,
  input  logic [STOPS-1:0]     ack_timeout_event,
  input  logic                 reserved_event,
  input  logic [SEQ_WIDTH-1:0] next_sequence,
  input  logic [7:0]           ring_count,
  input  logic [SEQ_WIDTH-1:0] local_ack_count
);

  // CFG_CLK SIDE
  logic        request;                // level crossing to clk
  logic        port_ack;               // cfg_ack before the reset gate
  logic        ack_sync;
  logic [1:0]  quiet_count;
  logic        start;
  logic        ack_seen;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [STOPS-1:0] hold_wdata;         // no register has a field above bit 7
  logic [31:STOPS]  wdata_unused;

  // CLK SIDE
  logic        request_sync;
  logic        request_seen;           // also the acknowledge level
  logic        access;
  logic        write_strobe;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [STOPS-1:0] ack_error;
  logic [STOPS-1:0] ack_timeout;
  logic        ingress_error;
  logic [STOPS-1:0] ack_error_clear;
  logic [STOPS-1:0] ack_timeout_clear;
  logic        ingress_error_clear;

  // REQUEST
  // The acknowledge synchronizer is not reset, so it still shows a late
  // acknowledge for a request cut by cfg_rst_n. A new request also waits for
  // two cycles of low acknowledge, so that such an acknowledge is never taken
  // for the new request, whatever the clock ratio or the state of rst_n.
  ivh_sync2 u_sync_ack (
    .clk     (cfg_clk),
    .async_in(request_seen),
    .sync_out(ack_sync)
  );

  assign start = cfg_req & ~request & ~port_ack & ~ack_sync & quiet_count[1];
  assign ack_seen = request & ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
      port_ack <= 1'b0;
      quiet_count <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      if (ack_seen) begin
        port_ack <= 1'b1;
      end else if (~cfg_req) begin
        port_ack <= 1'b0;
      end
      if (ack_sync) begin
        quiet_count <= '0;
      end else if (~quiet_count[1]) begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  assign wdata_unused = cfg_wdata[31:STOPS];

  assign cfg_ack = port_ack & ~cfg_reset;

  // Held while the request level is up, so the clk side samples them stable.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata[STOPS-1:0];
    end
  end

  // The clk side holds read_data from the access until the next one, so it
  // is stable whenever the synchronized acknowledge is high.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= '0;
    end else if (ack_seen) begin
      cfg_rdata <= read_data;
    end
  end

  // ACCESS
  // rst_n holds the clk side of the handshake instead of clearing it. A
  // cleared acknowledge could already be in the cfg_clk synchronizer, which
  // would then capture read_data while the repeated access reloads it. In
  // reset the acknowledge can only fall, and a pending access waits.
  ivh_sync2 u_sync_request (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync & (request_seen | ~reset);
  end

  assign access = request_sync & ~request_seen & ~reset;
  assign write_strobe = access & hold_write;

  // READ
  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDR_ID: read_value = DESIGN_ID;
      ADDR_CONTROL: read_value[0] = isolate;
      ADDR_AGENT_ENABLE: read_value[STOPS-1:0] = agent_enable;
      ADDR_POWER_STATUS: read_value[6:0] = {tile_reset, clamp_open, rail_good, 2'b00, power_state};
      ADDR_ACK_ERROR: read_value[STOPS-1:0] = ack_error;
      ADDR_ACK_TIMEOUT: read_value[STOPS-1:0] = ack_timeout;
      ADDR_NEXT_SEQUENCE: read_value[SEQ_WIDTH-1:0] = next_sequence;
      ADDR_RING_COUNT: read_value[7:0] = ring_count;
      ADDR_LOCAL_ACK_COUNT: read_value[SEQ_WIDTH-1:0] = local_ack_count;
      ADDR_INGRESS_ERROR: read_value[0] = ingress_error;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      isolate <= 1'b0;
      agent_enable <= '1;
    end else begin
      if (write_strobe & (hold_addr == ADDR_CONTROL)) begin
        isolate <= hold_wdata[0];
      end
      if (write_strobe & (hold_addr == ADDR_AGENT_ENABLE)) begin
        agent_enable <= hold_wdata[STOPS-1:0];
      end
    end
  end

  // STICKY FLAGS
  // A flag being set in the cycle of its write-one-to-clear stays set.
  assign ack_error_clear = hold_wdata[STOPS-1:0] & {STOPS{write_strobe & (hold_addr == ADDR_ACK_ERROR)}};
  assign ack_timeout_clear = hold_wdata[STOPS-1:0] & {STOPS{write_strobe & (hold_addr == ADDR_ACK_TIMEOUT)}};
  assign ingress_error_clear = hold_wdata[0] & write_strobe & (hold_addr == ADDR_INGRESS_ERROR);

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_error <= '0;
      ack_timeout <= '0;
      ingress_error <= 1'b0;
    end else begin
      ack_error <= (ack_error & ~ack_error_clear) | ack_error_event;
      ack_timeout <= (ack_timeout & ~ack_timeout_clear) | ack_timeout_event;
      ingress_error <= (ingress_error & ~ingress_error_clear) | reserved_event;
    end
  end

  // CROSSING CHECKS
  // Simulation only. read_data must not change within a cfg_clk cycle of the
  // edge that captures it, and the held request fields must not change
  // within a clk cycle of the access that reads them. Two-state simulation
  // shows neither race at the ports.
  int unsigned access_count = 0;
  int unsigned access_count_seen = 0;
  int unsigned start_count = 0;
  int unsigned start_count_seen = 0;
  logic        captured = 1'b0;
  logic        accessed = 1'b0;

  always_ff @(posedge clk) begin
    if (access) begin
      access_count <= access_count + 1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      start_count <= start_count + 1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ack_seen | captured) begin
      assert (access_count == access_count_seen)
        else $error("read_data reloaded within a cfg_clk cycle of its capture");
    end
    access_count_seen <= access_count;
    captured <= ack_seen;
  end

  always_ff @(posedge clk) begin
    if (access | accessed) begin
      assert (start_count == start_count_seen)
        else $error("held request fields changed within a clk cycle of their access");
    end
    start_count_seen <= start_count;
    accessed <= access;
  end

endmodule
