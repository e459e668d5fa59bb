// Table of the invalidations outstanding at one agent, in flip-flops.
module ivh_agent_table
  import ivh_pkg::*;
(
  input  logic                     clk,
  input  logic                     tile_reset,
  input  logic                     scan_enable,
  input  logic                     agent_enable,

  input  logic                     stop_valid,
  input  logic                     stop_token,
  input  logic                     stop_fresh,
  input  logic [SEQ_WIDTH-1:0]     stop_seq,
  input  logic [PAYLOAD_WIDTH-1:0] stop_payload,

  output logic                     write_enable,
  output logic                     match,
  output logic                     table_room,     // stop register may load
  output logic                     table_busy,
  output logic [SEQ_WIDTH-1:0]     head_seq,
  output logic                     head_delivered,

  output logic                     delivery_waiting,
  output logic [FLIT_WIDTH-1:0]    delivery_flit,
  input  logic                     deliver_bypass,  // written entry goes straight to the link
  input  logic                     deliver_load,    // entry at the delivery pointer goes to the link
  input  logic                     link_valid,
  input  logic                     retire
);

  localparam int FLIT_SEQ_LSB = PAYLOAD_WIDTH;

  logic [FLIT_WIDTH-1:0]  entry_flit [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] entry_valid;
  logic [TABLE_DEPTH-1:0] entry_loaded;     // handed to the link register
  logic [TABLE_DEPTH-1:0] entry_hit;
  logic [TABLE_DEPTH-1:0] write_pointer;    // one-hot pointers
  logic [TABLE_DEPTH-1:0] head_pointer;
  logic [TABLE_DEPTH-1:0] load_pointer;
  logic [TABLE_DEPTH-1:0] write_pointer_next;
  logic [TABLE_DEPTH-1:0] head_pointer_next;
  logic [TABLE_DEPTH-1:0] load_pointer_next;
  logic [TABLE_DEPTH-1:0] link_pointer;
  logic [SEQ_WIDTH-1:0]   second_seq;
  logic                   second_valid;
  logic                   head_loaded;
  logic                   head_in_link;
  logic                   head_from_write;

  assign write_pointer_next = {write_pointer[TABLE_DEPTH-2:0], write_pointer[TABLE_DEPTH-1]};
  assign head_pointer_next = {head_pointer[TABLE_DEPTH-2:0], head_pointer[TABLE_DEPTH-1]};
  assign load_pointer_next = {load_pointer[TABLE_DEPTH-2:0], load_pointer[TABLE_DEPTH-1]};
  assign link_pointer = {load_pointer[0], load_pointer[TABLE_DEPTH-1:1]};

  // WRITE
  assign write_enable = stop_fresh && stop_valid && !stop_token && agent_enable;

  // Count plus pending write must stay below the depth. The entry after the
  // write pointer is valid only with one slot left, the one at it only when full.
  assign table_room = !(|(write_pointer_next & entry_valid))
                   || (!(|(write_pointer & entry_valid)) && !write_enable);

  // ENTRIES
  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [FLIT_WIDTH-1:0] flit;

    ivh_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable && write_pointer[i]),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= {match, stop_seq, stop_payload};
    end

    assign entry_flit[i] = flit;
    assign entry_hit[i] = entry_valid[i] && (entry_flit[i][LINE_WIDTH-1:0] == stop_payload[LINE_WIDTH-1:0]);
  end

  // ADDRESS COMPARE
  assign match = |entry_hit;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (tile_reset || !agent_enable) begin
      entry_valid <= '0;
      entry_loaded <= '0;
      write_pointer <= TABLE_DEPTH'(1);
      head_pointer <= TABLE_DEPTH'(1);
      load_pointer <= TABLE_DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~({TABLE_DEPTH{retire}} & head_pointer))
                   | ({TABLE_DEPTH{write_enable}} & write_pointer);
      entry_loaded <= (entry_loaded & ~({TABLE_DEPTH{retire}} & head_pointer))
                    | ({TABLE_DEPTH{deliver_bypass}} & write_pointer)
                    | ({TABLE_DEPTH{deliver_load}} & load_pointer);
      if (write_enable) begin
        write_pointer <= write_pointer_next;
      end
      if (retire) begin
        head_pointer <= head_pointer_next;
      end
      if (deliver_bypass || deliver_load) begin
        load_pointer <= load_pointer_next;
      end
    end
  end

  assign table_busy = |entry_valid;

  // ONE-HOT READS
  always_comb begin
    delivery_flit = '0;
    second_seq = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      delivery_flit = delivery_flit | ({FLIT_WIDTH{load_pointer[i]}} & entry_flit[i]);
      second_seq = second_seq | ({SEQ_WIDTH{head_pointer_next[i]}} & entry_flit[i][FLIT_SEQ_LSB +: SEQ_WIDTH]);
    end
  end

  assign delivery_waiting = |(load_pointer & entry_valid & ~entry_loaded);
  assign second_valid = |(head_pointer_next & entry_valid);

  // HEAD
  // The head is delivered once it has left the link register.
  assign head_loaded = |(head_pointer & entry_loaded);
  assign head_in_link = link_valid && |(head_pointer & link_pointer);
  assign head_delivered = head_loaded && !head_in_link;

  // Head number kept in its own register to keep the table read off the
  // token park compare.
  assign head_from_write = write_enable && (!table_busy || (retire && !second_valid));

  always_ff @(posedge clk) begin
    if (head_from_write) begin
      head_seq <= stop_seq;
    end else if (retire) begin
      head_seq <= second_seq;
    end
  end

endmodule
