`timescale 1ns/1ps
// Result latency testbench

module latency_tb;
  import transit_pkg::*;

  localparam int LATENCY_LIMIT = 8;
  localparam int RESET_CYCLES = 40;
  localparam int RELEASE_CYCLES = 8;
  localparam int READY_LIMIT = 2000;
  localparam int DRAIN_CYCLES = 24;
  localparam int APB_LIMIT = 100;
  localparam int FLOW_COUNT = 8;
  localparam int TRACKED_FLOWS = 6;
  localparam logic [7:0] TARGET_BUCKET = 8'd77;
  localparam logic [11:0] BUCKET_ADDRESS = 12'h014;

  // Traffic modes
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_GAPS = 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // Pins
  logic [7:0]        req_valid = '0;
  logic [7:0][127:0] req_data = '0;
  logic [7:0]        res_valid;
  logic [7:0][31:0]  res_data;
  logic              close_valid = 1'b0;
  logic [31:0]       close_data = '0;
  logic              close_ready;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [11:0]       apb_paddr = '0;
  logic [31:0]       apb_pwdata = '0;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              scan_en = 1'b0;
  logic [10:0]       scan_in = '0;
  logic [10:0]       scan_out;

  transit_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req_valid[0]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1]),
    .req1_data   (req_data[1]),
    .req2_valid  (req_valid[2]),
    .req2_data   (req_data[2]),
    .req3_valid  (req_valid[3]),
    .req3_data   (req_data[3]),
    .req4_valid  (req_valid[4]),
    .req4_data   (req_data[4]),
    .req5_valid  (req_valid[5]),
    .req5_data   (req_data[5]),
    .req6_valid  (req_valid[6]),
    .req6_data   (req_data[6]),
    .req7_valid  (req_valid[7]),
    .req7_data   (req_data[7]),
    .res0_valid  (res_valid[0]),
    .res0_data   (res_data[0]),
    .res1_valid  (res_valid[1]),
    .res1_data   (res_data[1]),
    .res2_valid  (res_valid[2]),
    .res2_data   (res_data[2]),
    .res3_valid  (res_valid[3]),
    .res3_data   (res_data[3]),
    .res4_valid  (res_valid[4]),
    .res4_data   (res_data[4]),
    .res5_valid  (res_valid[5]),
    .res5_data   (res_data[5]),
    .res6_valid  (res_valid[6]),
    .res6_data   (res_data[6]),
    .res7_valid  (res_valid[7]),
    .res7_data   (res_data[7]),
    .close_valid (close_valid),
    .close_data  (close_data),
    .close_ready (close_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  // Requests in flight are kept in a ring per pipeline, because Icarus has no arrays of queues.
  localparam int RING_DEPTH = 64;

  longint       ring_cycle [8][RING_DEPTH];
  logic [7:0]   ring_bucket [8][RING_DEPTH];
  int           ring_head [8];
  int           ring_tail [8];
  logic [119:0] flow_key [8][FLOW_COUNT];
  bit           flow_opened [8][FLOW_COUNT];
  int           sent [8];
  int           received [8];
  int           shortest [8];
  int           longest [8];
  int           tier_seen [16];
  int           traffic = TRAFFIC_OFF;
  bit           watching = 1'b0;
  logic [31:0]  lfsr = 32'h1;
  longint       cycle = 0;
  int           failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Pick flow keys, most of them on the bucket that the remap puts in transition
  initial begin
    for (int p = 0; p < 8; p++) begin
      logic [111:0] signature;
      signature = 112'(p) << 96;
      for (int f = 0; f < FLOW_COUNT; f++) begin
        signature++;
        if (f < TRACKED_FLOWS) begin
          while (bucket_hash({8'(p + 1), signature}) != TARGET_BUCKET) signature++;
        end
        flow_key[p][f] = {8'(p + 1), signature};
        flow_opened[p][f] = 1'b0;
      end
      shortest[p] = 1 << 30;
      longest[p] = 0;
      ring_head[p] = 0;
      ring_tail[p] = 0;
    end
  end

  // Match results to requests, then drive the next requests
  always @(negedge clk) begin
    cycle++;

    if (watching) begin
      for (int p = 0; p < 8; p++) begin
        if (res_valid[p] !== 1'b0 && res_valid[p] !== 1'b1) begin
          fail($sformatf("res%0d_valid is %b", p, res_valid[p]));
        end else if (res_valid[p]) begin
          if (ring_head[p] == ring_tail[p]) begin
            fail($sformatf("res%0d_valid without a request", p));
          end else begin
            int latency;
            logic [7:0] bucket;
            logic [31:0] result;
            result = res_data[p];
            latency = int'(cycle - ring_cycle[p][ring_head[p] % RING_DEPTH]);
            bucket = ring_bucket[p][ring_head[p] % RING_DEPTH];
            ring_head[p]++;
            received[p]++;
            if (latency < shortest[p]) shortest[p] = latency;
            if (latency > longest[p]) longest[p] = latency;
            tier_seen[result[RESULT_TIER_OFFSET +: RESULT_TIER_WIDTH]]++;
            if (latency > LATENCY_LIMIT) begin
              fail($sformatf("pipeline %0d result %0d cycles after its request", p, latency));
            end
            if (result[RESULT_BUCKET_OFFSET +: 8] !== bucket) begin
              fail($sformatf("pipeline %0d result for bucket %0d, request was for bucket %0d",
                             p, result[RESULT_BUCKET_OFFSET +: 8], bucket));
            end
          end
        end
        if (ring_head[p] != ring_tail[p] && cycle - ring_cycle[p][ring_head[p] % RING_DEPTH] > LATENCY_LIMIT) begin
          fail($sformatf("pipeline %0d request of cycle %0d got no result within %0d cycles",
                         p, ring_cycle[p][ring_head[p] % RING_DEPTH], LATENCY_LIMIT));
          ring_head[p]++;
        end
      end
    end

    for (int p = 0; p < 8; p++) begin
      bit send;
      int f;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      send = (traffic == TRAFFIC_FULL) || (traffic == TRAFFIC_GAPS && lfsr[3:2] != 2'b00);
      f = int'(lfsr[15:8]) % FLOW_COUNT;
      req_valid[p] = send;
      req_data[p] = '0;
      if (send) begin
        req_data[p] = {flow_opened[p][f] ? 8'h10 : 8'h02, flow_key[p][f]};
        flow_opened[p][f] = 1'b1;
        ring_cycle[p][ring_tail[p] % RING_DEPTH] = cycle;
        ring_bucket[p][ring_tail[p] % RING_DEPTH] = bucket_hash(flow_key[p][f]);
        ring_tail[p]++;
        sent[p]++;
      end
    end
  end

  // Wait whole core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Write one APB register
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error, output bit done);
    done = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < APB_LIMIT && !done; i++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        error = apb_pslverr;
        done = 1'b1;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Stop a run that hangs
  initial begin
    #200us;
    $display("ERROR time-out at cycle %0d", cycle);
    $fatal(1, "LATENCY FAIL: time-out");
  end

  // Main sequence
  initial begin
    logic write_error;
    bit   write_done;
    int   ready_wait;
    int   worst;
    int   pending;

    // Reset both domains
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    $display("cycle %0d: resets released", cycle);

    // Send during the initialization pass
    wait_cycles(RELEASE_CYCLES);
    traffic = TRAFFIC_FULL;
    wait_cycles(24);
    traffic = TRAFFIC_OFF;
    $display("cycle %0d: lookups in every cycle during the initialization pass", cycle);

    // Wait for the core
    ready_wait = 0;
    while (close_ready !== 1'b1 && ready_wait < READY_LIMIT) begin
      wait_cycles(1);
      ready_wait++;
    end
    if (close_ready !== 1'b1) fail("close_ready never rose");
    $display("cycle %0d: core ready", cycle);

    // Let the core-ready level cross into the APB domain
    repeat (4) @(negedge pclk);

    // Remap the flows' bucket under traffic with gaps
    traffic = TRAFFIC_GAPS;
    apb_write(BUCKET_ADDRESS, {TARGET_BUCKET, 12'h0a5, 12'h05a}, write_error, write_done);
    if (!write_done) fail("the bucket write got no PREADY");
    else if (write_error !== 1'b0) $display("note: the bucket write was refused, so no flow is tracked");
    $display("cycle %0d: bucket %0d remapped", cycle, TARGET_BUCKET);

    // Open every flow again on the remapped bucket
    for (int p = 0; p < 8; p++) begin
      for (int f = 0; f < FLOW_COUNT; f++) flow_opened[p][f] = 1'b0;
    end

    // Run at full rate, then with gaps for the inserts
    traffic = TRAFFIC_FULL;
    wait_cycles(100);
    $display("cycle %0d: lookups in every cycle", cycle);
    traffic = TRAFFIC_GAPS;
    wait_cycles(150);
    $display("cycle %0d: lookups with idle cycles", cycle);
    traffic = TRAFFIC_OFF;
    wait_cycles(DRAIN_CYCLES);
    watching = 1'b0;

    // Report the figure
    worst = 0;
    $display("%-9s %8s %8s %8s %8s", "pipeline", "requests", "results", "shortest", "longest");
    for (int p = 0; p < 8; p++) begin
      pending = ring_tail[p] - ring_head[p];
      $display("%-9d %8d %8d %8d %8d", p, sent[p], received[p], received[p] == 0 ? 0 : shortest[p], longest[p]);
      if (sent[p] == 0) fail($sformatf("pipeline %0d sent no request", p));
      if (pending != 0) fail($sformatf("pipeline %0d: %0d requests got no result", p, pending));
      if (longest[p] > worst) worst = longest[p];
    end
    $display("tiers seen: none %0d, error %0d, pending %0d, transit %0d, spill %0d, tracked %0d, dropped %0d, new %0d, previous %0d, bucket %0d",
             tier_seen[TIER_NONE], tier_seen[TIER_ERROR], tier_seen[TIER_PENDING], tier_seen[TIER_TRANSIT], tier_seen[TIER_SPILL],
             tier_seen[TIER_TRACKED], tier_seen[TIER_DROPPED], tier_seen[TIER_NEW], tier_seen[TIER_PREVIOUS],
             tier_seen[TIER_BUCKET]);
    $display("LATENCY %0d cycles at most, limit %0d", worst, LATENCY_LIMIT);

    if (failures == 0) begin
      $display("LATENCY PASS");
      $finish;
    end
    $fatal(1, "LATENCY FAIL: %0d failures", failures);
  end

endmodule
