// Version ring control

module version_control
  import transit_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            publish,
  input  logic            oldest_empty,
  input  logic            next_empty,
  input  logic [7:0]      scrub_done,
  input  logic [7:0][5:0] scrub_version,
  input  logic [7:0][5:0] scrub_oldest,
  output logic [5:0]      version,
  output logic [5:0]      oldest,
  output logic            wrapped,
  output logic            version_free
);

  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  logic [3:0]      drain_count;
  logic            retire;
  logic            retired_last;
  logic            oldest_drained;
  logic [5:0]      next_version;
  logic [7:0]      stored_valid;
  logic [7:0][5:0] stored_version;
  logic [7:0][5:0] stored_oldest;
  logic [7:0]      slice_clean;
  logic [5:0]      after_next;
  logic            fresh;

  assign next_version = version + 6'd1;
  assign after_next = version + 6'd2;

  // Count the drain interval
  always_ff @(posedge clk) begin
    if (core_reset | publish) begin
      drain_count <= '0;
    end else if (drain_count != DRAIN_CYCLES) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  // Retire the oldest version
  // The drained flags are two cycles behind the counters, which the ninth drain cycle covers.
  assign oldest_drained = retired_last ? next_empty : oldest_empty;
  assign retire = (oldest != version) & oldest_drained & (drain_count == DRAIN_CYCLES);

  // Advance the ring
  always_ff @(posedge clk) begin
    if (core_reset) begin
      version <= '0;
      oldest <= '0;
      wrapped <= 1'b0;
    end else begin
      if (publish) begin
        version <= next_version;
      end
      if (publish & (version == 6'd63)) begin
        wrapped <= 1'b1;
      end
      if (retire) begin
        oldest <= oldest + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retired_last <= 1'b0;
    end else begin
      retired_last <= retire;
    end
  end

  // Keep the last scrub report of each slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (core_reset) begin
        stored_valid[s] <= 1'b0;
      end else if (scrub_done[s]) begin
        stored_valid[s] <= 1'b1;
        stored_version[s] <= scrub_version[s];
        stored_oldest[s] <= scrub_oldest[s];
      end
    end
  end

  // Check that every slice has scrubbed the version after next
  // A publish brings V+2 into the newer range as the new V+1, so it is the number that must be
  // clean. A pass covers it when it was not newer at the start of that pass.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (core_reset) begin
        slice_clean[s] <= 1'b0;
      end else begin
        slice_clean[s] <= stored_valid[s] & ~newer(after_next, stored_version[s], stored_oldest[s]);
      end
    end
  end

  // Take numbers not yet used since reset as clean
  assign fresh = ~wrapped & (version != 6'd63);

  // Register the version-free flag
  // The flag trails a publish by two cycles, and the register file never looks at it that soon.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      version_free <= 1'b0;
    end else begin
      version_free <= (after_next != oldest) & (fresh | (&slice_clean));
    end
  end

endmodule
