// Decision and result stage

module slice_decision
  import transit_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             match_valid,
  input  logic             match_skip,
  input  logic             match_new,
  input  logic [7:0]       match_bucket,
  input  logic [5:0]       match_version,
  input  logic [5:0]       way_tag_equal,
  input  logic [5:0]       way_valid,
  input  logic [5:0]       way_parity_ok,
  input  logic [5:0]       way_newer,
  input  logic [71:0]      way_backend,
  input  logic [35:0]      way_version,
  input  logic [1:0][30:0] bucket_body,
  input  logic [1:0]       bucket_parity_ok,
  input  logic [1:0]       bucket_newer,
  input  logic [1:0]       bucket_differs,

  input  logic             pending_hit,
  input  logic [11:0]      pending_backend,
  input  logic [5:0]       pending_version,
  input  logic             queue_full,

  output logic             push,
  output logic [11:0]      push_backend,
  output logic [5:0]       push_stamp,

  output logic             res_valid,
  output logic [31:0]      res_data,
  output logic             event_valid,
  output logic [5:0]       event_version
);

  logic        half;
  logic [30:0] bucket;
  logic [11:0] current;
  logic [11:0] previous;
  logic [5:0]  stamp;
  logic        bucket_valid;
  logic        bucket_good;
  logic        transition;
  logic [5:0]  way_match;
  logic        transit_hit;
  logic        spill_hit;
  logic        entry_hit;
  logic [11:0] entry_backend;
  logic [5:0]  entry_version;
  logic        insert;

  result_t     result;

  // Select the lookup's bucket
  assign half = match_bucket[0];
  assign bucket = bucket_body[half];
  assign current = bucket[BUCKET_CURRENT_OFFSET +: 12];
  assign previous = bucket[BUCKET_PREVIOUS_OFFSET +: 12];
  assign stamp = bucket[BUCKET_STAMP_OFFSET +: 6];
  assign bucket_valid = bucket[BUCKET_VALID_BIT];
  assign bucket_good = bucket_valid && bucket_parity_ok[half];
  assign transition = bucket_good && bucket_differs[half] && bucket_newer[half];

  // Combine way checks
  assign way_match = way_tag_equal & way_valid & way_parity_ok & way_newer;
  assign transit_hit = |way_match[3:0];
  assign spill_hit = |way_match[5:4];
  assign entry_hit = pending_hit || transit_hit || spill_hit;

  // Pick the first matching entry
  always_comb begin
    entry_backend = pending_backend;
    entry_version = pending_version;
    if (!pending_hit) begin
      for (int w = 5; w >= 0; w--) begin
        if (way_match[w]) begin
          entry_backend = way_backend[12*w +: 12];
          entry_version = way_version[6*w +: 6];
        end
      end
    end
  end

  // Queue a tracked new connection
  assign insert = match_valid && !match_skip && bucket_good && !entry_hit && match_new && transition;
  assign push = insert && !queue_full;
  assign push_backend = current;
  assign push_stamp = stamp;

  // Decide the tier
  always_comb begin
    result = '0;
    result.bucket = match_bucket;
    if (match_skip || !bucket_valid) begin
      result.tier = TIER_NONE;
    end else if (!bucket_parity_ok[half]) begin
      result.tier = TIER_ERROR;
    end else begin
      result.transition = transition;
      if (entry_hit) begin
        result.tier = pending_hit ? TIER_PENDING : (transit_hit ? TIER_TRANSIT : TIER_SPILL);
        result.backend = entry_backend;
        result.version = match_new ? match_version : entry_version;
        result.counted = match_new;
      end else if (match_new) begin
        result.tier = !transition ? TIER_NEW : (queue_full ? TIER_DROPPED : TIER_TRACKED);
        result.backend = current;
        result.version = match_version;
        result.counted = 1'b1;
      end else if (transition) begin
        result.tier = TIER_PREVIOUS;
        result.backend = previous;
        result.version = stamp;
      end else begin
        result.tier = TIER_BUCKET;
        result.backend = current;
        result.version = stamp;
      end
    end
  end

  // Register result and count event
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      res_valid <= match_valid;
      event_valid <= match_valid && result.counted;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= result;
    event_version <= match_version;
  end

endmodule
