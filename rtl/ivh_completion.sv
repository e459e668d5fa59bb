// Completion queue in front of the completion port.
module ivh_completion
  import ivh_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // sources, at most one a cycle
  input  logic                        token_return,
  input  logic                        token_lost,
  input  logic [COMPLETION_WIDTH-1:0] token_completion,
  input  logic                        local_complete,
  input  logic [COMPLETION_WIDTH-1:0] local_completion,
  output logic                        completion_space,

  // completion port
  output logic                        completion_valid,
  input  logic                        completion_ready,
  output logic [COMPLETION_WIDTH-1:0] completion_data
);

  localparam int COUNT_WIDTH = $clog2(COMPLETION_QUEUE_DEPTH + 1);

  logic [COMPLETION_WIDTH-1:0] entry [COMPLETION_QUEUE_DEPTH];
  logic [COUNT_WIDTH-1:0]      count;
  logic                        queue_valid;
  logic                        pop;
  logic                        arrival;
  logic                        write;
  logic [COMPLETION_WIDTH-1:0] write_data;

  assign queue_valid = count != '0;
  assign completion_space = count != COUNT_WIDTH'(COMPLETION_QUEUE_DEPTH);

  // PORT
  // A returning token is driven straight from the return register when the
  // queue is empty. This mux is the one level of logic after the register,
  // and it is what keeps the idle return at 11 cycles.
  assign completion_valid = (queue_valid | token_return) & ~reset;
  assign completion_data = queue_valid ? entry[0] : token_completion;

  // QUEUE
  // Entry 0 is always the oldest, so the port never sees a read pointer. An
  // arrival is written into the first free entry even when the port takes it
  // at once, because the count then stays put. This leaves completion_ready
  // only the last select in front of the entries.
  assign pop = queue_valid & completion_ready;
  assign arrival = local_complete | token_lost | token_return;
  assign write = local_complete | token_lost | (token_return & (queue_valid | ~completion_ready));
  assign write_data = local_complete ? local_completion : token_completion;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (write & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~write) begin
      count <= count - 1'b1;
    end
  end

  for (genvar i = 0; i < COMPLETION_QUEUE_DEPTH; i++) begin : g_entry
    logic [COMPLETION_WIDTH-1:0] hold_value;
    logic [COMPLETION_WIDTH-1:0] shift_value;

    assign hold_value = (arrival & (count == COUNT_WIDTH'(i))) ? write_data : entry[i];

    if (i < COMPLETION_QUEUE_DEPTH - 1) begin : g_shift
      assign shift_value = (arrival & (count == COUNT_WIDTH'(i + 1))) ? write_data : entry[i+1];
    end else begin : g_last
      assign shift_value = entry[i];
    end

    always_ff @(posedge clk) begin
      entry[i] <= pop ? shift_value : hold_value;
    end
  end

endmodule
