// Pending-insert queue

module pending_queue
  import transit_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  early_version,
  input  logic [5:0]  early_oldest,
  input  logic [5:0]  version,
  input  logic [5:0]  oldest,

  input  logic        lookup_valid,
  input  logic [39:0] lookup_tag,
  input  logic [6:0]  lookup_transit_set,
  input  logic [6:0]  lookup_spill_set,

  input  logic [39:0] ahead_tag,
  input  logic [6:0]  ahead_transit_set,
  input  logic [6:0]  ahead_spill_set,
  input  logic [5:0]  ahead_stamp,

  input  logic        push,
  input  logic [11:0] push_backend,
  input  logic [5:0]  push_version,
  input  logic        pop,

  output logic        pending_hit,
  output logic [11:0] pending_backend,
  output logic [5:0]  pending_version,
  output logic        full,
  output logic        head_valid,
  output logic [39:0] head_tag,
  output logic [6:0]  head_transit_set,
  output logic [6:0]  head_spill_set,
  output logic [11:0] head_backend,
  output logic [5:0]  head_version
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int KEY_BITS = 54;
  localparam int PAYLOAD_BITS = 18;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  logic [DEPTH-1:0]        slot_valid;
  logic [DEPTH-1:0]        slot_newer;
  logic [KEY_BITS-1:0]     slot_key [DEPTH];
  logic [PAYLOAD_BITS-1:0] slot_payload [DEPTH];
  logic [DEPTH-1:0]        slot_clock;

  pointer_t               head;
  pointer_t               tail;
  pointer_t               head_next;
  logic [COUNT_WIDTH-1:0] count;

  logic [KEY_BITS-1:0]     lookup_key;
  logic [KEY_BITS-1:0]     ahead_key;
  logic [KEY_BITS-1:0]     push_key;
  logic [PAYLOAD_BITS-1:0] push_payload;
  logic [DEPTH-1:0]        slot_match;
  logic [PAYLOAD_BITS-1:0] match_payload;

  logic                    queue_hit;
  logic [PAYLOAD_BITS-1:0] queue_payload;
  logic                    ahead_hit;
  logic                    pushed;
  logic [PAYLOAD_BITS-1:0] pushed_payload;

  assign lookup_key = {lookup_tag, lookup_transit_set, lookup_spill_set};
  assign ahead_key = {ahead_tag, ahead_transit_set, ahead_spill_set};
  assign push_key = ahead_key;
  assign push_payload = {push_backend, push_version};

  // Step a pointer round the ring
  function automatic pointer_t next_pointer(input pointer_t pointer);
    if (pointer == pointer_t'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + pointer_t'(1);
  endfunction

  // Load each slot on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (tail == pointer_t'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[i])
    );

    logic [KEY_BITS-1:0]     key;
    logic [PAYLOAD_BITS-1:0] payload;

    always_ff @(posedge slot_clock[i]) begin
      key <= push_key;
      payload <= push_payload;
    end

    assign slot_key[i] = key;
    assign slot_payload[i] = payload;
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        slot_valid[tail] <= 1'b1;
        tail <= next_pointer(tail);
      end
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= next_pointer(head);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  assign full = count == COUNT_WIDTH'(DEPTH);

  // Register the head entry
  // The controller, the read-port grant and the scrubber interlock all start from the head, so it comes from flops.
  // A push into an empty queue reaches the head one cycle later, which keeps the push decision out of this path.
  assign head_next = pop ? next_pointer(head) : head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= slot_valid[head_next];
    end
  end

  always_ff @(posedge clk) begin
    {head_tag, head_transit_set, head_spill_set} <= slot_key[head_next];
    {head_backend, head_version} <= slot_payload[head_next];
  end

  // Evaluate each slot's version a cycle ahead
  // The early copies of version and oldest lead the ones used by the rest of the lookup by one cycle, so the registered result agrees with them.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (tail == pointer_t'(i))) begin
        slot_newer[i] <= newer(push_version, early_version, early_oldest);
      end else begin
        slot_newer[i] <= newer(slot_payload[i][5:0], early_version, early_oldest);
      end
    end
  end

  // Compare the read-stage lookup with every slot
  always_comb begin
    match_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      slot_match[i] = slot_valid[i] && slot_newer[i] && (slot_key[i] == lookup_key);
      match_payload = match_payload | ({PAYLOAD_BITS{slot_match[i]}} & slot_payload[i]);
    end
  end

  // Register queue and ahead matches
  // The lookup one stage ahead may push on this edge, so its key is compared now and qualified by the push next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_hit <= 1'b0;
      ahead_hit <= 1'b0;
      pushed <= 1'b0;
    end else begin
      queue_hit <= lookup_valid && (|slot_match);
      ahead_hit <= lookup_valid && (lookup_key == ahead_key) && newer(ahead_stamp, version, oldest);
      pushed <= push;
    end
  end

  always_ff @(posedge clk) begin
    queue_payload <= match_payload;
    pushed_payload <= push_payload;
  end

  // Combine for the decision
  assign pending_hit = queue_hit || (ahead_hit && pushed);
  assign {pending_backend, pending_version} = (ahead_hit && pushed) ? pushed_payload : queue_payload;

endmodule
