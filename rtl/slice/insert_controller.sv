// Insert-and-spill controller

module insert_controller
  import transit_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,

  input  logic        head_valid,
  input  logic [39:0] head_tag,
  input  logic [6:0]  head_transit_set,
  input  logic [6:0]  head_spill_set,
  input  logic [11:0] head_backend,
  input  logic [5:0]  head_version,
  input  logic [5:0]  version,
  input  logic [5:0]  oldest,

  input  logic        scrub_open,
  input  logic [6:0]  scrub_set,

  output logic        read_request,
  input  logic        read_grant,

  input  logic [5:0]  way_valid,
  input  logic [5:0]  way_parity_ok,
  input  logic [5:0]  way_newer,

  output logic        open,
  output logic        write_request,
  output logic [2:0]  write_way,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  output logic        pop,
  output logic        insert_drop
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CHOOSE,
    WRITE,
    RELEASE,
    DROP,
    RETIRE
  } state_t;

  state_t     state;
  logic       set_held;
  logic [5:0] way_free;
  logic       transit_free;
  logic       spill_free;
  logic [2:0] chosen_way;
  logic       head_newer;

  // Keep off sets the scrubber holds
  assign set_held = scrub_open && ((scrub_set == head_transit_set) || (scrub_set == head_spill_set));
  assign read_request = (state == IDLE) && head_valid && !init_active && !set_held;
  assign open = state != IDLE;

  // Drop a head whose version retired before its write
  // Writing it could leave a stale stamp behind a scrub pass that already counts that version as clean.
  assign head_newer = newer(head_version, version, oldest);

  // Find the lowest free way
  assign way_free = ~(way_valid & way_parity_ok & way_newer);
  assign transit_free = |way_free[3:0];
  assign spill_free = |way_free[5:4];

  always_comb begin
    chosen_way = 3'd0;
    for (int w = 5; w >= 0; w--) begin
      if (way_free[w]) begin
        chosen_way = 3'(w);
      end
    end
  end

  // Step through read, choice and write
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (read_request && read_grant) begin
            state <= READ;
          end
        end
        READ: begin
          state <= CHOOSE;
        end
        CHOOSE: begin
          if (transit_free || spill_free) begin
            state <= WRITE;
          end else begin
            state <= DROP;
          end
        end
        WRITE: begin
          if (!head_newer) begin
            state <= RETIRE;
          end else if (write_grant) begin
            state <= RELEASE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the chosen way
  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      write_way <= chosen_way;
    end
  end

  assign write_request = (state == WRITE) && head_newer;
  assign write_address = write_way[2] ? head_spill_set : head_transit_set;
  assign write_data = make_entry(head_tag, head_backend, head_version);

  // Release the entry one edge after its write lands
  // Lookups that read in the write cycle still find the entry in the queue during their read stage.
  assign pop = (state == RELEASE) || (state == DROP) || (state == RETIRE);
  assign insert_drop = state == DROP;

endmodule
