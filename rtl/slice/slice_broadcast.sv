// Broadcast input registers

module slice_broadcast (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  bcast_version,
  input  logic [5:0]  bcast_oldest,
  input  logic        bcast_bucket_valid,
  input  logic [7:0]  bcast_bucket_index,
  input  logic [11:0] bcast_bucket_current,
  input  logic [11:0] bcast_bucket_previous,
  input  logic [5:0]  bcast_bucket_stamp,
  input  logic [3:0]  bcast_stat_select,
  input  logic [3:0]  bcast_inject,
  input  logic        bcast_scrub_enable,
  output logic [5:0]  early_version,
  output logic [5:0]  early_oldest,
  output logic [5:0]  version,
  output logic [5:0]  oldest,
  output logic        remap_valid,
  output logic [7:0]  remap_index,
  output logic [11:0] remap_current,
  output logic [11:0] remap_previous,
  output logic [5:0]  remap_stamp,
  output logic [3:0]  stat_select,
  output logic        inject_enable,
  output logic [2:0]  inject_target,
  output logic        scrub_enable
);

  // Register control inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      remap_valid <= 1'b0;
      inject_enable <= 1'b0;
      scrub_enable <= 1'b0;
    end else begin
      remap_valid <= bcast_bucket_valid;
      inject_enable <= bcast_inject[3];
      scrub_enable <= bcast_scrub_enable;
    end
  end

  // Register data inputs
  // Version and oldest pass a second register, so that the queue can evaluate its entries against them one cycle ahead of every other user.
  always_ff @(posedge clk) begin
    early_version <= bcast_version;
    early_oldest <= bcast_oldest;
    version <= early_version;
    oldest <= early_oldest;
    remap_index <= bcast_bucket_index;
    remap_current <= bcast_bucket_current;
    remap_previous <= bcast_bucket_previous;
    remap_stamp <= bcast_bucket_stamp;
    stat_select <= bcast_stat_select;
    inject_target <= bcast_inject[2:0];
  end

endmodule
