// Tier match

module tier_match
  import transit_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [5:0]       version,
  input  logic [5:0]       oldest,

  input  logic             lookup_valid,
  input  logic             lookup_skip,
  input  logic             lookup_new,
  input  logic [7:0]       lookup_bucket,
  input  logic [6:0]       lookup_transit_set,
  input  logic [6:0]       lookup_spill_set,
  input  logic [39:0]      lookup_tag,
  input  logic [6:0]       bucket_read_address,

  input  logic [383:0]     way_data,
  input  logic [63:0]      bucket_data,

  input  logic [2:0]       held_valid,
  input  logic [20:0]      held_address,
  input  logic [5:0]       held_half,
  input  logic [191:0]     held_data,

  output logic             read_valid,
  output logic             read_skip,
  output logic [39:0]      read_tag,
  output logic [6:0]       read_transit_set,
  output logic [6:0]       read_spill_set,

  output logic             match_valid,
  output logic             match_skip,
  output logic             match_new,
  output logic [7:0]       match_bucket,
  output logic [6:0]       match_transit_set,
  output logic [6:0]       match_spill_set,
  output logic [39:0]      match_tag,
  output logic [5:0]       match_version,
  output logic [5:0]       way_tag_equal,
  output logic [5:0]       way_valid,
  output logic [5:0]       way_parity_ok,
  output logic [5:0]       way_newer,
  output logic [71:0]      way_backend,
  output logic [35:0]      way_version,
  output logic [63:0]      bucket_word,
  output logic [1:0]       bucket_parity_ok,
  output logic [1:0]       bucket_newer,
  output logic [1:0]       bucket_differs
);

  logic       read_new;
  logic [7:0] read_bucket;
  logic [6:0] read_word;

  logic [5:0]  tag_equal;
  logic [5:0]  entry_valid;
  logic [5:0]  entry_parity_ok;
  logic [5:0]  entry_newer;
  logic [63:0] merged;
  logic [1:0]  half_parity_ok;
  logic [1:0]  half_newer;
  logic [1:0]  half_differs;

  // Register lookup at the read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_skip <= lookup_skip;
    read_new <= lookup_new;
    read_bucket <= lookup_bucket;
    read_transit_set <= lookup_transit_set;
    read_spill_set <= lookup_spill_set;
    read_tag <= lookup_tag;
    read_word <= bucket_read_address;
  end

  // Check each way
  always_comb begin
    for (int w = 0; w < 6; w++) begin
      tag_equal[w] = way_data[64*w +: 40] == read_tag;
      entry_valid[w] = way_data[64*w + ENTRY_VALID_BIT];
      entry_parity_ok[w] = ~^way_data[64*w +: 60];
      entry_newer[w] = newer(way_data[64*w + ENTRY_VERSION_OFFSET +: 6], version, oldest);
    end
  end

  // Merge held bucket writes
  // A bucket write waits while its word is read, so the read data of that word is patched here.
  always_comb begin
    merged = bucket_data;
    for (int k = 2; k >= 0; k--) begin
      for (int h = 0; h < 2; h++) begin
        if (held_valid[k] && held_half[2*k + h] && (held_address[7*k +: 7] == read_word)) begin
          merged[32*h +: 32] = held_data[64*k + 32*h +: 32];
        end
      end
    end
  end

  // Decode both buckets of the word
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_parity_ok[h] = ~^merged[32*h +: 32];
      half_newer[h] = newer(merged[32*h+24 +: 6], version, oldest);
      half_differs[h] = merged[32*h +: 12] != merged[32*h+12 +: 12];
    end
  end

  // Register match results
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_skip <= read_skip;
    match_new <= read_new;
    match_bucket <= read_bucket;
    match_transit_set <= read_transit_set;
    match_spill_set <= read_spill_set;
    match_tag <= read_tag;
    match_version <= version;
    way_tag_equal <= tag_equal;
    way_valid <= entry_valid;
    way_parity_ok <= entry_parity_ok;
    way_newer <= entry_newer;
    for (int w = 0; w < 6; w++) begin
      way_backend[12*w +: 12] <= way_data[64*w + ENTRY_BACKEND_OFFSET +: 12];
      way_version[6*w +: 6] <= way_data[64*w + ENTRY_VERSION_OFFSET +: 6];
    end
    bucket_word <= merged;
    bucket_parity_ok <= half_parity_ok;
    bucket_newer <= half_newer;
    bucket_differs <= half_differs;
  end

endmodule
