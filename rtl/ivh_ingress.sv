// Two-entry skid buffer and opcode decode on the mesh ingress.
module ivh_ingress
  import ivh_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     hold_next,      // ingress held from the next cycle

  // mesh ingress
  input  logic                     ingress_valid,
  output logic                     ingress_ready,
  input  logic [INGRESS_WIDTH-1:0] ingress_data,

  // skid head
  output logic                     head_valid,
  output logic                     head_inv,
  output logic                     head_sync,
  output logic                     head_reserved,
  output logic [PAYLOAD_WIDTH-1:0] head_payload,
  input  logic                     head_pop
);

  localparam int ENTRY_WIDTH = 2 + PAYLOAD_WIDTH;

  logic                   ready;
  logic                   push;
  logic [ENTRY_WIDTH-1:0] port_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] tail_entry;
  logic                   tail_valid;
  logic                   head_valid_next;
  logic                   tail_valid_next;
  logic                   head_load;
  logic                   tail_load;
  logic [1:0]             head_opcode;
  logic [INGRESS_WIDTH-ENTRY_WIDTH-1:0] ignored_unused;

  // Bits between the opcode and the payload carry nothing.
  assign port_entry = {ingress_data[INGRESS_WIDTH-1 -: 2], ingress_data[PAYLOAD_WIDTH-1:0]};
  assign ignored_unused = ingress_data[INGRESS_WIDTH-3:PAYLOAD_WIDTH];

  // The ready flop clears one edge into reset, so the reset itself closes
  // the port in that first cycle.
  assign ingress_ready = ready & ~reset;
  assign push = ingress_valid & ingress_ready;

  // ENTRY STATE
  assign head_valid_next = tail_valid | (head_valid & ~head_pop) | push;
  assign tail_valid_next = tail_valid ? (~head_pop | push) : (push & head_valid & ~head_pop);

  // The ready flop looks at the next occupancy only, so no port input
  // reaches ready without a register in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready <= ~hold_next & ~tail_valid_next;
    end
  end

  // ENTRY DATA
  assign head_load = head_pop | ~head_valid;
  assign tail_load = head_pop | ~tail_valid;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= tail_valid ? tail_entry : port_entry;
    end
    if (tail_load) begin
      tail_entry <= port_entry;
    end
  end

  // DECODE
  assign head_opcode = head_entry[ENTRY_WIDTH-1 -: 2];
  assign head_payload = head_entry[PAYLOAD_WIDTH-1:0];
  assign head_inv = head_valid & (head_opcode == OPCODE_INV);
  assign head_sync = head_valid & (head_opcode == OPCODE_SYNC);
  assign head_reserved = head_valid & head_opcode[1];

endmodule
