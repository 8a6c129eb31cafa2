// Slice statistics

module slice_statistics
  import transit_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [3:0]  res_tier,
  input  logic        event_valid,
  input  logic        insert_drop,
  input  logic [2:0]  free_count,
  input  logic [3:0]  error_count,
  input  logic [3:0]  stat_select,
  output logic [31:0] stat_data
);

  logic [3:0]  increment [STAT_COUNT];
  logic [3:0]  step [STAT_COUNT];
  logic [31:0] counter [STAT_COUNT];
  logic [STAT_COUNT-1:0] counter_clock;

  // Form each counter's step
  always_comb begin
    increment[STAT_LOOKUPS] = 4'(res_valid);
    increment[STAT_PENDING] = 4'(res_valid && (res_tier == TIER_PENDING));
    increment[STAT_TRANSIT] = 4'(res_valid && (res_tier == TIER_TRANSIT));
    increment[STAT_SPILL] = 4'(res_valid && (res_tier == TIER_SPILL));
    increment[STAT_PREVIOUS] = 4'(res_valid && (res_tier == TIER_PREVIOUS));
    increment[STAT_BUCKET] = 4'(res_valid && (res_tier == TIER_BUCKET));
    increment[STAT_NEW] = 4'(event_valid);
    increment[STAT_TRACKED] = 4'(res_valid && (res_tier == TIER_TRACKED));
    increment[STAT_DROPS] = 4'(res_valid && (res_tier == TIER_DROPPED));
    increment[STAT_INSERT_DROPS] = 4'(insert_drop);
    increment[STAT_SCRUB_FREES] = 4'(free_count);
    increment[STAT_PARITY_ERRORS] = error_count + 4'(res_valid && (res_tier == TIER_ERROR));
  end

  // Register the steps
  // This keeps the tier decode out of the 32-bit adders, so every counter lags its event by one cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAT_COUNT; i++) begin
      if (rst) begin
        step[i] <= '0;
      end else begin
        step[i] <= increment[i];
      end
    end
  end

  // Count on gated clocks
  for (genvar i = 0; i < STAT_COUNT; i++) begin : g_counter
    clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (step[i] != 4'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clock[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clock[i]) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'(step[i]);
      end
    end

    assign counter[i] = count;
  end

  // Register the selected counter
  always_ff @(posedge clk) begin
    if (stat_select < 4'(STAT_COUNT)) begin
      stat_data <= counter[stat_select];
    end else begin
      stat_data <= '0;
    end
  end

endmodule
