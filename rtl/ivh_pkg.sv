// Sizes and encodings shared by the hub's units.
package ivh_pkg;

  // SIZING
  localparam int AGENT_QUEUE_DEPTH = 24;  // nearest the planned tile size, see the plan
  // An invalidation loaded into the stop register at edge t is written at t+1,
  // goes to the link register at the same edge and transfers at t+2. Its
  // acknowledge is sampled at t+2+AGENT_QUEUE_DEPTH at the latest and retires
  // it one edge later, so at one invalidation a cycle AGENT_QUEUE_DEPTH+2
  // entries are valid. A load needs the count plus the pending write to stay
  // below TABLE_DEPTH, which takes AGENT_QUEUE_DEPTH+4 entries.
  localparam int TABLE_SLACK = 4;         // pipeline entries beyond the agent's depth
  localparam int TABLE_DEPTH = AGENT_QUEUE_DEPTH + TABLE_SLACK;

  // RING
  localparam int STOPS = 8;
  localparam int WINDOW_CYCLES = 16;
  localparam int SEQ_WIDTH = 16;
  localparam int PAYLOAD_WIDTH = 79;
  localparam int LINE_WIDTH = 46;           // line address is payload[45:0]
  localparam int TOKEN_DRAIN_BIT = 16;      // payload bit that marks the drain token
  localparam int TOKEN_FIELD_WIDTH = TOKEN_DRAIN_BIT + 1;  // tag and drain bit kept by a parked token
  localparam int STOP_WIDTH = $clog2(STOPS);
  localparam int WINDOW_COUNT_WIDTH = $clog2(STOPS * WINDOW_CYCLES);

  // PORT FORMATS
  localparam int INGRESS_WIDTH = 128;
  localparam int FLIT_WIDTH = 96;
  localparam int ACK_WIDTH = 24;
  localparam int COMPLETION_WIDTH = 32;
  localparam int L3_WIDTH = 272;
  localparam logic [1:0] OPCODE_INV = 2'b00;
  localparam logic [1:0] OPCODE_SYNC = 2'b01;

  // TIMEOUTS AND SEQUENCES
  localparam int ACK_TIMEOUT_CYCLES = 1024;
  localparam int ACK_TIMER_WIDTH = $clog2(ACK_TIMEOUT_CYCLES);
  localparam int WAKE_RESET_CYCLES = 8;

  // HOME QUEUES
  localparam int SYNC_QUEUE_DEPTH = 4;
  localparam int COMPLETION_QUEUE_DEPTH = 4;

  // SCAN
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = STOPS * TILE_CHAINS + TOP_CHAINS;

  // REGISTERS
  localparam logic [31:0] DESIGN_ID = 32'h4956_4801;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_AGENT_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_POWER_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_ACK_ERROR = 8'h10;
  localparam logic [7:0] ADDR_ACK_TIMEOUT = 8'h14;
  localparam logic [7:0] ADDR_NEXT_SEQUENCE = 8'h18;
  localparam logic [7:0] ADDR_RING_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_LOCAL_ACK_COUNT = 8'h20;
  localparam logic [7:0] ADDR_INGRESS_ERROR = 8'h24;

  // POWER STATES
  localparam logic [1:0] POWER_OFF = 2'd0;
  localparam logic [1:0] POWER_WAKING = 2'd1;
  localparam logic [1:0] POWER_ON = 2'd2;
  localparam logic [1:0] POWER_DRAINING = 2'd3;

endpackage
