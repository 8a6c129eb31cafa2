// Per-version connection counters

module version_counters
  import transit_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic [7:0]      event_valid,
  input  logic [7:0][5:0] event_version,
  input  logic [3:0]      close_valid,
  input  logic [3:0][5:0] close_version,
  input  logic [5:0]      version,
  input  logic [5:0]      oldest,
  input  logic [5:0]      read_select,
  output logic [23:0]     read_count,
  output logic            oldest_empty,
  output logic            next_empty,
  output logic            not_live_error,
  output logic            underflow_error,
  output logic            saturate_error
);

  localparam logic [23:0] FULL_SCALE = 24'hFFFFFF;

  logic [7:0]        event_valid_q;
  logic [7:0][7:0]   event_upper;
  logic [7:0][7:0]   event_lower;
  logic [3:0]        close_valid_q;
  logic [3:0]        close_live;
  logic [3:0][7:0]   close_upper;
  logic [3:0][7:0]   close_lower;
  logic [63:0][23:0] count;
  logic [63:0]       underflow;
  logic [63:0]       overflow;
  logic [63:0]       empty;
  logic [7:0]        underflow_group;
  logic [7:0]        overflow_group;
  logic [5:0]        read_select_q;

  // Register the count events
  // Each version is held as two one-hot halves, so the per-version decode is one gate.
  for (genvar i = 0; i < 8; i++) begin : g_event
    logic [5:0] event_number;

    assign event_number = event_version[i];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        event_valid_q[i] <= 1'b0;
      end else begin
        event_valid_q[i] <= event_valid[i];
      end
      event_upper[i] <= 8'd1 << event_number[5:3];
      event_lower[i] <= 8'd1 << event_number[2:0];
    end
  end

  // Check the close lanes against the live range
  // The check takes a cycle of its own ahead of the decode, so closes reach the counters one
  // cycle after count events. It uses V and O of the cycle after the close was accepted.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [5:0] close_number;

    assign close_number = close_version[k];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        close_valid_q[k] <= 1'b0;
        close_live[k] <= 1'b0;
      end else begin
        close_valid_q[k] <= close_valid[k];
        close_live[k] <= close_valid[k] & live(close_number, version, oldest);
      end
      close_upper[k] <= 8'd1 << close_number[5:3];
      close_lower[k] <= 8'd1 << close_number[2:0];
    end
  end

  // Flag a close for a version that is not live
  always_ff @(posedge clk) begin
    if (core_reset) begin
      not_live_error <= 1'b0;
    end else begin
      not_live_error <= |(close_valid_q & ~close_live);
    end
  end

  // Keep one counter per version
  for (genvar v = 0; v < 64; v++) begin : g_version
    logic [11:0] tally;
    logic [1:0]  group0;
    logic [1:0]  group1;
    logic [1:0]  group2;
    logic [1:0]  group3;
    logic [2:0]  half0;
    logic [2:0]  half1;
    logic [3:0]  ones;
    logic [4:0]  delta;
    logic [25:0] total;
    logic        saturated;

    // Count events and closes
    // The change is counted as the events plus the absent closes, less four, so one balanced
    // tree of full adders replaces an adder and a subtractor.
    for (genvar i = 0; i < 8; i++) begin : g_event_match
      assign tally[i] = event_valid_q[i] & event_upper[i][v/8] & event_lower[i][v%8];
    end

    for (genvar k = 0; k < 4; k++) begin : g_close_match
      assign tally[8+k] = ~(close_live[k] & close_upper[k][v/8] & close_lower[k][v%8]);
    end

    assign group0 = {1'b0, tally[0]} + {1'b0, tally[1]} + {1'b0, tally[2]};
    assign group1 = {1'b0, tally[3]} + {1'b0, tally[4]} + {1'b0, tally[5]};
    assign group2 = {1'b0, tally[6]} + {1'b0, tally[7]} + {1'b0, tally[8]};
    assign group3 = {1'b0, tally[9]} + {1'b0, tally[10]} + {1'b0, tally[11]};
    assign half0 = {1'b0, group0} + {1'b0, group1};
    assign half1 = {1'b0, group2} + {1'b0, group3};
    assign ones = {1'b0, half0} + {1'b0, half1};

    // Register the net change
    always_ff @(posedge clk) begin
      if (core_reset) begin
        delta <= '0;
      end else begin
        delta <= {1'b0, ones} - 5'd4;
      end
    end

    // Add the change with clamping
    assign total = {2'b00, count[v]} + {{21{delta[4]}}, delta};
    assign underflow[v] = ~saturated & total[25];
    assign overflow[v] = ~saturated & ~total[25] & total[24];

    // Update the counter
    // A saturated counter holds full scale and ignores closes until reset, so that its version
    // can never retire while connections are still open.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        count[v] <= '0;
        saturated <= 1'b0;
      end else if (saturated) begin
        count[v] <= FULL_SCALE;
      end else if (underflow[v]) begin
        count[v] <= '0;
      end else if (overflow[v]) begin
        count[v] <= FULL_SCALE;
        saturated <= 1'b1;
      end else begin
        count[v] <= total[23:0];
      end
    end

    // Detect a drained version
    // The flag is registered to keep the retire path short. It is a cycle late, which the
    // drain interval covers because no count event for a version arrives that late.
    always_ff @(posedge clk) begin
      empty[v] <= (count[v] == '0);
    end
  end

  // Flag the counter errors
  // The flags are gathered in two registered steps to keep them off the adder's path.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      underflow_group <= '0;
      overflow_group <= '0;
      underflow_error <= 1'b0;
      saturate_error <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        underflow_group[g] <= |underflow[8*g +: 8];
        overflow_group[g] <= |overflow[8*g +: 8];
      end
      underflow_error <= |underflow_group;
      saturate_error <= |overflow_group;
    end
  end

  // Register the drained flags of O and O + 1
  // The 64-to-1 selection by O takes a cycle of its own, so that the retire decision starts from
  // flops. The flag of O + 1 serves in the cycle after a retire, when O has just moved.
  always_ff @(posedge clk) begin
    oldest_empty <= empty[oldest];
    next_empty <= empty[oldest + 6'd1];
  end

  // Read one counter
  // The select is registered here first, because the register file sits away from the counters.
  always_ff @(posedge clk) begin
    read_select_q <= read_select;
    read_count <= count[read_select_q];
  end

endmodule
