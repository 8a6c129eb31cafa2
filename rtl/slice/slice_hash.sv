// Hash and bucket stage

module slice_hash
  import transit_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         request_valid,
  input  logic [127:0] request_data,
  output logic         lookup_valid,
  output logic         lookup_new,
  output logic [7:0]   lookup_bucket,
  output logic [6:0]   lookup_transit_set,
  output logic [6:0]   lookup_spill_set,
  output logic [39:0]  lookup_tag
);

  logic [119:0] key;
  logic         syn;
  logic         ack;

  assign key = request_data[KEY_WIDTH-1:0];
  assign syn = request_data[SYN_BIT];
  assign ack = request_data[ACK_BIT];

  // Register lookup valid
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  // Register hashes and new-connection flag
  always_ff @(posedge clk) begin
    lookup_new <= syn & ~ack;
    lookup_bucket <= bucket_hash(key);
    lookup_transit_set <= transit_hash(key);
    lookup_spill_set <= spill_hash(key);
    lookup_tag <= tag_hash(key);
  end

endmodule
