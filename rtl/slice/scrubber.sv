// Scrubber and bucket ageing

module scrubber
  import transit_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        scrub_enable,
  input  logic [5:0]  version,
  input  logic [5:0]  oldest,
  input  logic        inject_bucket,

  input  logic        controller_open,
  input  logic [6:0]  controller_transit_set,
  input  logic [6:0]  controller_spill_set,

  input  logic        remap_valid,
  input  logic [6:0]  remap_word,
  input  logic [1:0]      remap_held,
  input  logic [1:0][6:0] remap_held_address,

  output logic        read_request,
  input  logic        read_grant,

  input  logic [5:0]  way_valid,
  input  logic [5:0]  way_parity_ok,
  input  logic [5:0]  way_newer,
  input  logic [63:0] bucket_word,
  input  logic [1:0]  bucket_parity_ok,
  input  logic [1:0]  bucket_newer,
  input  logic [1:0]  bucket_differs,

  output logic        open,
  output logic [6:0]  set,
  output logic [5:0]  way_pending,
  output logic        bucket_pending,
  output logic [1:0]  bucket_half,
  output logic [63:0] bucket_data,
  input  logic [5:0]  way_grant,
  input  logic        bucket_grant,

  output logic [2:0]  free_count,
  output logic [3:0]  error_count,

  output logic        scrub_done,
  output logic [5:0]  scrub_version,
  output logic [5:0]  scrub_oldest
);

  typedef enum logic [1:0] {
    REQUEST,
    READ,
    EVALUATE,
    WRITE
  } state_t;

  state_t      state;
  logic        repeat_set;
  logic        set_held;
  logic        remap_waiting;
  logic        remap_hit;
  logic        closing;
  logic [5:0]  way_free;
  logic [5:0]  way_bad;
  logic [1:0]  bucket_age;
  logic [1:0]  bucket_bad;
  logic [30:0] aged_body [2];
  logic [63:0] aged_word;
  logic [2:0]  frees;
  logic [3:0]  errors;
  logic        bucket_clock;

  // Keep off sets the controller holds
  assign set_held = controller_open && ((controller_transit_set == set) || (controller_spill_set == set));

  // Wait for held remaps of this word
  // A held remap may then write whenever no lookup reads its word, which keeps the scrub read out of the bucket write arbitration.
  assign remap_waiting = (remap_held[0] && (remap_held_address[0] == set)) || (remap_held[1] && (remap_held_address[1] == set));

  assign read_request = (state == REQUEST) && init_done && scrub_enable && !set_held && !remap_waiting;
  assign open = state != REQUEST;

  // Watch for a remap of the open word
  // A remap accepted after the read would be overwritten by the aged copy, so the bucket write is dropped and the set is read again.
  assign remap_hit = open && remap_valid && (remap_word == set);

  // Find entries to free and buckets to age
  assign way_bad = ~way_parity_ok;
  assign way_free = way_bad | (way_valid & ~way_newer);
  assign bucket_bad = ~bucket_parity_ok;
  assign bucket_age = bucket_parity_ok & ~bucket_newer & bucket_differs;

  // Build aged buckets
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      aged_body[h] = {bucket_word[32*h+24 +: 7], bucket_word[32*h +: 12], bucket_word[32*h +: 12]};
      aged_word[32*h +: 32] = {bucket_parity(aged_body[h]) ^ inject_bucket, aged_body[h]};
    end
  end

  // Count frees and parity errors
  always_comb begin
    frees = '0;
    errors = '0;
    for (int w = 0; w < 6; w++) begin
      frees = frees + 3'(way_free[w]);
      errors = errors + 4'(way_bad[w]);
    end
    for (int h = 0; h < 2; h++) begin
      errors = errors + 4'(bucket_bad[h]);
    end
  end

  // Hold the aged word on a gated clock
  clock_gate u_bucket_gate (
    .clk       (clk),
    .enable    (state == EVALUATE),
    .scan_en   (scan_en),
    .gated_clk (bucket_clock)
  );

  always_ff @(posedge bucket_clock) begin
    bucket_data <= aged_word;
    bucket_half <= bucket_age;
  end

  // Close the set once every write has landed
  assign closing = (state == WRITE) && ((way_pending & ~way_grant) == 6'b0) && (!bucket_pending || bucket_grant || remap_hit);

  // Step through the sets
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= REQUEST;
      set <= '0;
      repeat_set <= 1'b0;
      way_pending <= '0;
      bucket_pending <= 1'b0;
      scrub_done <= 1'b0;
      scrub_version <= '0;
      scrub_oldest <= '0;
      free_count <= '0;
      error_count <= '0;
    end else begin
      scrub_done <= 1'b0;
      free_count <= '0;
      error_count <= '0;
      case (state)
        REQUEST: begin
          if (read_request && read_grant) begin
            state <= READ;
            repeat_set <= 1'b0;
            if (set == 7'd0) begin
              scrub_version <= version;
              scrub_oldest <= oldest;
            end
          end
        end
        READ: begin
          state <= EVALUATE;
          if (remap_hit) begin
            repeat_set <= 1'b1;
          end
        end
        EVALUATE: begin
          state <= WRITE;
          way_pending <= way_free;
          bucket_pending <= (|bucket_age) && !remap_hit && !repeat_set;
          free_count <= frees;
          error_count <= errors;
          if (remap_hit) begin
            repeat_set <= 1'b1;
          end
        end
        default: begin
          way_pending <= way_pending & ~way_grant;
          if (bucket_grant || remap_hit) begin
            bucket_pending <= 1'b0;
          end
          if (remap_hit) begin
            repeat_set <= 1'b1;
          end
          if (closing) begin
            state <= REQUEST;
            if (!repeat_set && !remap_hit) begin
              set <= set + 7'd1;
              scrub_done <= set == 7'd127;
            end
          end
        end
      endcase
    end
  end

endmodule
