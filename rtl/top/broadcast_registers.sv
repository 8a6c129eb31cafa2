// Broadcast registers

module broadcast_registers (
  input  logic            clk,
  input  logic            core_reset,
  input  logic [5:0]      version,
  input  logic [5:0]      oldest,
  input  logic            bucket_valid,
  input  logic [7:0]      bucket_index,
  input  logic [11:0]     bucket_current,
  input  logic [11:0]     bucket_previous,
  input  logic [5:0]      bucket_stamp,
  input  logic [3:0]      stat_select,
  input  logic [7:0]      inject_mask,
  input  logic [2:0]      inject_target,
  input  logic            inject_enable,
  input  logic            scrub_enable,
  output logic [5:0]      bcast_version,
  output logic [5:0]      bcast_oldest,
  output logic            bcast_bucket_valid,
  output logic [7:0]      bcast_bucket_index,
  output logic [11:0]     bcast_bucket_current,
  output logic [11:0]     bcast_bucket_previous,
  output logic [5:0]      bcast_bucket_stamp,
  output logic [3:0]      bcast_stat_select,
  output logic [7:0][3:0] bcast_inject,
  output logic            bcast_scrub_enable
);

  // Register the controls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bcast_bucket_valid <= 1'b0;
      bcast_scrub_enable <= 1'b1;
      for (int s = 0; s < 8; s++) begin
        bcast_inject[s] <= '0;
      end
    end else begin
      bcast_bucket_valid <= bucket_valid;
      bcast_scrub_enable <= scrub_enable;
      for (int s = 0; s < 8; s++) begin
        bcast_inject[s] <= {inject_enable & inject_mask[s], inject_target};
      end
    end
  end

  // Register the values
  always_ff @(posedge clk) begin
    bcast_version <= version;
    bcast_oldest <= oldest;
    bcast_bucket_index <= bucket_index;
    bcast_bucket_current <= bucket_current;
    bcast_bucket_previous <= bucket_previous;
    bcast_bucket_stamp <= bucket_stamp;
    bcast_stat_select <= stat_select;
  end

endmodule
