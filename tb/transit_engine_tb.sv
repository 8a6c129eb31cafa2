// Transit engine testbench

`timescale 1ns/1ps

module transit_engine_tb;
  import transit_model_pkg::*;

  // Flag patterns
  localparam bit [7:0] FLAGS_SYN = 8'h02;
  localparam bit [7:0] FLAGS_ACK = 8'h10;
  localparam bit [7:0] FLAGS_SYN_ACK = 8'h12;
  localparam bit [7:0] FLAGS_FIN_ACK = 8'h11;
  localparam bit [7:0] FLAGS_PSH_ACK = 8'h18;
  localparam bit [7:0] FLAGS_SYN_FIN = 8'h03;

  // Traffic sources
  localparam int BACKGROUND_IDLE = 0;
  localparam int BACKGROUND_FILLER = 1;
  localparam int BACKGROUND_WORKLOAD = 2;

  // Reset and init windows in clk cycles
  localparam int RESULT_LATENCY = 6;
  localparam int RESET_RELEASE = 4;
  localparam int INIT_MIN = 128;
  localparam int INIT_MAX = 1000;
  localparam int SETTLE_CYCLES = 2000;
  localparam int HOLD_AFTER = 16;
  localparam int READY_EDGE = 133;

  // Clocks and resets
  realtime clk_period;
  logic    clk;
  logic    pclk;
  logic    rst_n;
  logic    presetn;

  // Pins
  logic         req_valid [SLICES];
  logic [127:0] req_data [SLICES];
  logic         res_valid [SLICES];
  logic [31:0]  res_data [SLICES];
  logic         close_valid;
  logic [31:0]  close_data;
  logic         close_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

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
  typedef struct {
    bit        valid;
    bit        optional;
    bit [15:0] tier_mask;
    bit        log;
    bit        boundary;
    result_t   result;
    result_t   later;
  } expect_t;

  typedef struct {
    bit        valid;
    request_t  request;
    bit [15:0] tier_mask;
    bit        log;
    bit        boundary;
    result_t   result;
    result_t   later;
  } item_t;

  typedef struct {
    longint  cycle;
    result_t result;
  } logged_t;

  transit_model model;
  string        test_name;
  int           failures;
  longint       cycle;
  longint       cycle_limit;
  expect_t      expected [SLICES][16];
  item_t        directed [SLICES][$];
  logged_t      result_log [SLICES][$];
  int           background [SLICES];
  request_t     filler [SLICES][$];
  request_t     flows [SLICES][$];
  request_t     tracked [SLICES][$];
  request_t     held_filler [SLICES][$];
  bit           hold_new;
  bit           hold_bucket [BUCKETS];
  bit           rst_level;
  longint       fall_cycle;
  longint       rise_cycle;
  bit           ready_seen;
  longint       ready_cycle;
  bit           ready_late_reported;
  bit           first_result_reported;
  bit [5:0]     owed [$];
  bit [5:0]     close_queue [$];
  bit [5:0]     close_wheel [4096][$];
  bit           close_holding;
  bit [31:0]    close_word;
  bit           close_offer_in_reset;
  longint       close_transfers;
  bit           workload_closes;
  int           workload_new_percent;
  bit           measuring;
  longint       measure_results [SLICES];
  longint       measure_cycles;
  longint       requests_sent;
  longint       results_checked;
  longint       apb_accesses;
  int           filler_idle_percent;
  int           filler_slot_period;
  longint       filler_slot_base;
  int           close_lane_count;
  bit           publish_settles;
  bit           boundary_passed [SLICES];
  bit           boundary_straddled [SLICES];

  // Failure reporting
  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("checked %0d results and %0d register accesses", results_checked, apb_accesses);
    if (results_checked == 0) fail("no result was checked");
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Clock generation
  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Each half period of pclk is lengthened by at most 40 ps until its lag reaches the wanted
  // value, so that the reset cases can move pclk's phase against clk within 1% of its period.
  realtime pclk_lag;
  realtime pclk_lag_wanted;

  initial begin
    pclk = 0;
    pclk_lag = 0;
    pclk_lag_wanted = 0;
    #3.7;
    forever begin
      realtime step;
      step = pclk_lag_wanted - pclk_lag;
      if (step > 0.04) step = 0.04;
      pclk_lag += step;
      #(5.0 + step) pclk = ~pclk;
    end
  end

  // Per-cycle driver and checker
  initial begin
    forever begin
      @(negedge clk);
      clock_step();
    end
  end

  function automatic void clock_step();
    cycle++;
    track_reset();
    check_results();
    check_close_ready();
    drive_requests();
    drive_close();
    if (measuring) measure_cycles++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  endfunction

  // Reset windows
  function automatic void track_reset();
    bit level;
    level = rst_n;
    if (!level && rst_level) begin
      fall_cycle = cycle;
      for (int s = 0; s < SLICES; s++) begin
        for (int back = 1; back <= RESULT_LATENCY; back++) expected[s][(cycle - back + RESULT_LATENCY) % 16].optional = 1;
      end
      core_reset_seen();
    end
    if (level && !rst_level) begin
      rise_cycle = cycle;
      first_result_reported = 0;
      ready_late_reported = 0;
    end
    rst_level = level;
  endfunction

  // Drop what the ingress pipelines held across a core reset
  function automatic void core_reset_seen();
    model.reset_core();
    ready_seen = 0;
    owed.delete();
    close_queue.delete();
    foreach (close_wheel[i]) close_wheel[i].delete();
    close_holding = 0;
  endfunction

  function automatic bit accepting();
    return rst_level && cycle >= rise_cycle + RESET_RELEASE;
  endfunction

  // Result pins
  function automatic void check_results();
    for (int s = 0; s < SLICES; s++) begin
      expect_t slot;
      slot = expected[s][cycle % 16];
      expected[s][cycle % 16].valid = 0;
      if (cycle < 12) continue;
      if (res_valid[s] === 1'b1) begin
        if (!slot.valid) begin
          fail($sformatf("slice %0d: result %08h without a request", s, res_data[s]));
        end
        else begin
          check_word(s, slot, res_data[s]);
          if (measuring) measure_results[s]++;
          if (s == 0 && !first_result_reported && rise_cycle < cycle && cycle < rise_cycle + 50) begin
            $display("first result after core reset: request at edge %0d after rst_n rose", cycle - RESULT_LATENCY - rise_cycle + 1);
            first_result_reported = 1;
          end
        end
      end
      else if (res_valid[s] !== 1'b0) begin
        if (!(cycle < fall_cycle + 8)) fail($sformatf("slice %0d: res_valid is %b", s, res_valid[s]));
      end
      else if (slot.valid && !slot.optional) begin
        fail($sformatf("slice %0d: no result for the request six cycles earlier (expected %s)", s, result_text(slot.result)));
      end
    end
  endfunction

  function automatic void check_word(int s, expect_t slot, logic [31:0] word);
    result_t got;
    bit      good;
    got = word;
    results_checked++;
    if (slot.boundary) begin
      check_boundary(s, slot, word);
      return;
    end
    if (slot.tier_mask == 0) begin
      good = word === 32'(slot.result);
    end
    else begin
      result_t same;
      same = slot.result;
      same.tier = got.tier;
      good = !$isunknown(word) && word == 32'(same) && slot.tier_mask[got.tier];
    end
    if (!$isunknown(word) && !transition_agrees(got)) fail($sformatf("slice %0d: result %08h (%s) has a transition bit that its tier rules out", s, word, result_text(got)));
    if (!good) fail($sformatf("slice %0d: result %08h (%s), expected %s%s", s, word, result_text(got),
                              result_text(slot.result), slot.tier_mask != 0 ? $sformatf(" with tier mask %04h", slot.tier_mask) : ""));
    if (good && slot.tier_mask != 0 && got.tier != slot.result.tier) model.retally(s, slot.result.tier, got.tier);
    if (slot.log) result_log[s].push_back('{cycle, got});
  endfunction

  // Accept either view of O, but never the earlier one after the later
  function automatic void check_boundary(int s, expect_t slot, logic [31:0] word);
    result_t got;
    int      counter;
    got = word;
    if (!$isunknown(word) && !transition_agrees(got)) fail($sformatf("slice %0d: result %08h (%s) has a transition bit that its tier rules out", s, word, result_text(got)));
    if (word === 32'(slot.later)) begin
      if (!boundary_passed[s] && got.tier == TIER_BUCKET) boundary_straddled[s] = 1;
      boundary_passed[s] = 1;
    end
    else if (word !== 32'(slot.result)) begin
      fail($sformatf("slice %0d: result %08h (%s), expected %s or %s", s, word, result_text(got), result_text(slot.result), result_text(slot.later)));
      return;
    end
    else if (boundary_passed[s]) begin
      fail($sformatf("slice %0d: result %08h (%s) sees O from before a later result", s, word, result_text(got)));
    end
    model.slice[s].stat[STAT_LOOKUPS]++;
    counter = model.tier_stat(got.tier);
    if (counter >= 0) model.slice[s].stat[counter]++;
  endfunction

  // An entry hit implies a bucket in transition, because an entry stays newer than O only as
  // long as the stamp of its bucket does, and a bucket in transition cannot be remapped.
  function automatic bit transition_agrees(result_t got);
    case (got.tier)
      TIER_PENDING, TIER_TRANSIT, TIER_SPILL, TIER_TRACKED, TIER_DROPPED, TIER_PREVIOUS: return got.transition;
      TIER_NEW, TIER_BUCKET: return !got.transition;
      default: return 1;
    endcase
  endfunction

  // close_ready follows core ready
  function automatic void check_close_ready();
    if (cycle < 12) return;
    if (!rst_level) begin
      if (cycle >= fall_cycle + 6 && close_ready !== 1'b0) fail($sformatf("close_ready is %b in core reset", close_ready));
      return;
    end
    if (!ready_seen) begin
      if (close_ready === 1'b1) begin
        if (cycle < rise_cycle + RESET_RELEASE + INIT_MIN - 4) fail("close_ready rose before the initialization pass could end");
        ready_seen = 1;
        ready_cycle = cycle;
      end
      else if (close_ready !== 1'b0) begin
        fail($sformatf("close_ready is %b", close_ready));
      end
      else if (cycle > rise_cycle + INIT_MAX && !ready_late_reported) begin
        fail("close_ready did not rise after the initialization pass");
        ready_late_reported = 1;
      end
    end
    else if (close_ready !== 1'b1) begin
      fail($sformatf("close_ready fell to %b outside core reset", close_ready));
    end
  endfunction

  // Request pins
  function automatic void drive_requests();
    for (int s = 0; s < SLICES; s++) begin
      item_t item;
      item.valid = 0;
      item.tier_mask = 0;
      item.log = 0;
      item.boundary = 0;
      if (directed[s].size() > 0) item = directed[s].pop_front();
      else background_item(s, item);
      req_valid[s] = item.valid;
      req_data[s] = item.valid ? item.request.data : {$urandom, $urandom, $urandom, $urandom};
      if (item.valid && accepting()) begin
        expect_t slot;
        slot.valid = 1;
        slot.optional = 0;
        slot.tier_mask = item.tier_mask;
        slot.log = item.log;
        slot.boundary = item.boundary;
        slot.later = item.later;
        if (item.boundary) begin
          slot.result = item.result;
          if (item.result.counted) begin
            model.slice[s].stat[STAT_NEW]++;
            model.count_event(item.result.version);
          end
        end
        else begin
          slot.result = model.lookup(s, item.request, 1);
        end
        expected[s][(cycle + RESULT_LATENCY) % 16] = slot;
        requests_sent++;
        if (!ready_seen) model.slice[s].lookups_maybe_init++;
        if (slot.result.counted) begin
          if (background[s] == BACKGROUND_WORKLOAD && directed[s].size() == 0 && workload_closes)
            close_wheel[(cycle + 40 + $urandom_range(1500)) % 4096].push_back(slot.result.version);
          else
            owed.push_back(slot.result.version);
        end
      end
    end
  endfunction

  function automatic void background_item(int s, output item_t item);
    item.valid = 0;
    item.tier_mask = 0;
    item.log = 0;
    item.boundary = 0;
    if (background[s] == BACKGROUND_FILLER && filler[s].size() > 0) begin
      item.valid = 1;
      if (filler_idle_percent > 0 && $urandom_range(99) < filler_idle_percent) item.valid = 0;
      if (filler_slot_period > 0 && cycle >= filler_slot_base && (cycle - filler_slot_base) % filler_slot_period == 0) item.valid = 0;
      item.request = filler[s][$urandom_range(filler[s].size() - 1)];
    end
    if (background[s] == BACKGROUND_WORKLOAD && flows[s].size() > 0) begin
      request_t request;
      for (int attempt = 0; attempt < 64 && !item.valid; attempt++) begin
        request = flows[s][$urandom_range(flows[s].size() - 1)];
        if (!hold_bucket[request.hash.bucket]) item.valid = 1;
      end
      if (item.valid) begin
        bit [7:0] flags;
        flags = 8'($urandom) | 8'h10;
        if (!hold_new && $urandom_range(99) < workload_new_percent) flags = ($urandom_range(3) == 0) ? FLAGS_SYN_FIN : FLAGS_SYN;
        item.request = with_flags(request, flags);
      end
    end
  endfunction

  // Close port
  // With close_offer_in_reset set, closes of version 50 are offered while rst_n is low. Those
  // taken before close_ready falls are cleared by the core reset, so the model does not see them.
  function automatic void drive_close();
    if (!rst_level && close_offer_in_reset) begin
      close_valid = 1;
      close_data = {4{2'b10, 6'd50}};
      return;
    end
    foreach (close_wheel[cycle % 4096][i]) close_queue.push_back(close_wheel[cycle % 4096][i]);
    close_wheel[cycle % 4096].delete();
    if (!close_holding && close_queue.size() > 0 && rst_level) begin
      int lanes;
      lanes = close_lane_count > 0 ? close_lane_count : $urandom_range(1, 4);
      close_word = {$urandom} & 32'h3f3f_3f3f;
      for (int lane = 0; lane < 4 && close_queue.size() > 0; lane++) begin
        if (lane < lanes || (close_lane_count == 0 && $urandom_range(1) == 1)) begin
          close_word[8 * lane +: 8] = {2'b10, close_queue.pop_front()};
        end
      end
      close_holding = 1;
    end
    close_valid = close_holding;
    close_data = close_holding ? close_word : $urandom;
    if (close_holding && close_ready === 1'b1 && rst_level) begin
      model.close_transfer(close_word);
      close_holding = 0;
      close_transfers++;
    end
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_directed();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int s = 0; s < SLICES; s++) busy |= directed[s].size() > 0;
    end while (busy);
    wait_cycles(RESULT_LATENCY + 2);
  endtask

  task automatic wait_closes();
    while (close_queue.size() > 0 || close_holding) @(negedge clk);
    wait_cycles(40);
    wait_oldest();
  endtask

  function automatic void set_background(int mode);
    for (int s = 0; s < SLICES; s++) background[s] = mode;
  endfunction

  // Idle until inserts land and every scrubber has finished a pass in the present state
  task automatic settle();
    set_background(BACKGROUND_IDLE);
    wait_directed();
    wait_cycles(SETTLE_CYCLES);
    model.settle_oldest();
    model.drain_all();
    if (model.scrub_enable) model.scrub_settled();
  endtask

  // Idle long enough for queued inserts alone
  task automatic land_inserts();
    set_background(BACKGROUND_IDLE);
    wait_directed();
    wait_cycles(200);
    model.drain_all();
  endtask

  // Directed stimulus
  function automatic void send(int s, request_t request, bit [15:0] tier_mask = 0, bit log = 0);
    item_t item;
    item.valid = 1;
    item.boundary = 0;
    item.request = request;
    item.tier_mask = tier_mask;
    item.log = log;
    directed[s].push_back(item);
  endfunction

  function automatic void gap(int s, int count);
    item_t item;
    item.valid = 0;
    item.boundary = 0;
    item.tier_mask = 0;
    item.log = 0;
    repeat (count) directed[s].push_back(item);
  endfunction

  // Lookup that may see O before or after a step, with the result of each view
  function automatic void send_boundary(int s, request_t request, result_t earlier, result_t later);
    item_t item;
    item.valid = 1;
    item.request = request;
    item.tier_mask = 0;
    item.log = 0;
    item.boundary = 1;
    item.result = earlier;
    item.later = later;
    directed[s].push_back(item);
  endfunction

  function automatic void send_filler(int s, int count);
    repeat (count) send(s, filler[s][$urandom_range(filler[s].size() - 1)]);
  endfunction

  function automatic request_t find_key(int bucket, int transit_set = -1, int spill_set = -1, bit [7:0] flags = FLAGS_ACK);
    return key_search::find(bucket, transit_set, spill_set, flags);
  endfunction

  // Filler keys on buckets the test leaves alone
  function automatic void make_filler(int low_bucket, int high_bucket);
    for (int s = 0; s < SLICES; s++) begin
      filler[s].delete();
      repeat (48) filler[s].push_back(find_key($urandom_range(high_bucket, low_bucket), -1, -1, FLAGS_PSH_ACK));
    end
  endfunction

  // APB master
  task automatic apb_transfer_body(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit completed,
                              input bit immediate = 0);
    int waited;
    completed = 0;
    rdata = 0;
    slverr = 0;
    if (!immediate) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      apb_psel = 0;
      return;
    end
    apb_penable = 1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b", apb_pready));
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to %03h did not complete", address));
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_accesses++;
    if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown at completion");
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
    completed = 1;
  endtask

  task automatic apb_read_body(input bit [11:0] address, output bit [31:0] rdata, output bit slverr);
    bit completed;
    apb_transfer_body(0, address, $urandom, rdata, slverr, completed);
  endtask

  task automatic apb_write_body(input bit [11:0] address, input bit [31:0] data, output bit slverr);
    bit [31:0] rdata;
    bit        completed;
    apb_transfer_body(1, address, data, rdata, slverr, completed);
  endtask

  task automatic read_expect_body(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hffff_ffff, bit error = 0,
                             bit error_data = 1);
    bit [31:0] rdata;
    bit        slverr;
    apb_read_body(address, rdata, slverr);
    if (slverr !== error) fail($sformatf("APB read %03h: PSLVERR %b, expected %b", address, slverr, error));
    else if (error && error_data && rdata !== 0) fail($sformatf("APB read %03h: PRDATA %08h with PSLVERR, expected 0", address, rdata));
    else if (!error && (rdata & mask) !== (value & mask))
      fail($sformatf("APB read %03h: %08h, expected %08h under mask %08h", address, rdata, value, mask));
  endtask

  task automatic write_expect_body(bit [11:0] address, bit [31:0] data, bit error);
    bit slverr;
    apb_write_body(address, data, slverr);
    if (slverr !== error) fail($sformatf("APB write %03h <= %08h: PSLVERR %b, expected %b", address, data, slverr, error));
  endtask

  // Register file operations
  task automatic set_control(bit enable);
    write_expect(REG_CONTROL, {31'd0, enable}, 0);
    model.set_scrub_enable(enable);
  endtask

  task automatic set_inject(bit [31:0] value);
    write_expect(REG_INJECT, value, 0);
    model.inject = value;
  endtask

  task automatic clear_errors(bit [3:0] bits);
    write_expect(REG_ERRORS, {28'd0, bits}, 0);
    model.errors &= ~bits;
  endtask

  // Remap one bucket, with lookups of that bucket held back until it has reached every slice
  task automatic remap_body(bit [7:0] index, bit [11:0] current, bit [11:0] previous);
    bit refuse;
    bit slverr;
    refuse = model.remap_refused(index);
    hold_bucket[index] = 1;
    apb_write_body(REG_BUCKET, {index, previous, current}, slverr);
    if (slverr !== refuse)
      fail($sformatf("remap of bucket %0d: PSLVERR %b, expected %b", index, slverr, refuse));
    if (slverr === 1'b0) model.remap(index, current, previous);
    wait_cycles(HOLD_AFTER);
    hold_bucket[index] = 0;
  endtask

  // Publish V+1, with new connections held back while V changes
  task automatic publish_body();
    int free;
    bit slverr;
    free = model.version_free();
    hold_new = 1;
    apb_write_body(REG_PUBLISH, $urandom, slverr);
    if (free >= 0 && slverr !== (free == 0))
      fail($sformatf("publish at V %0d O %0d: PSLVERR %b, expected %b", model.version, model.oldest, slverr, free == 0));
    if (slverr === 1'b0) model.publish();
    wait_cycles(HOLD_AFTER);
    hold_new = 0;
    if (publish_settles) wait_oldest_body();
    else model.settle_oldest();
  endtask

  // APB operations run in one process, so that each body is built once
  localparam int OPERATION_TRANSFER = 0;
  localparam int OPERATION_READ_EXPECT = 1;
  localparam int OPERATION_WRITE_EXPECT = 2;
  localparam int OPERATION_REMAP = 3;
  localparam int OPERATION_PUBLISH = 4;
  localparam int OPERATION_WAIT_OLDEST = 5;

  bit        operation_busy;
  int        operation_code;
  bit        operation_write;
  bit [11:0] operation_address;
  bit [31:0] operation_data;
  bit [31:0] operation_mask;
  bit        operation_error;
  bit        operation_error_data;
  bit        operation_immediate;
  bit [11:0] operation_previous;
  bit [31:0] operation_rdata;
  bit        operation_slverr;
  bit        operation_completed;

  initial begin
    operation_busy = 0;
    forever begin
      wait (operation_busy);
      case (operation_code)
        OPERATION_TRANSFER: apb_transfer_body(operation_write, operation_address, operation_data, operation_rdata,
                                              operation_slverr, operation_completed, operation_immediate);
        OPERATION_READ_EXPECT: read_expect_body(operation_address, operation_data, operation_mask, operation_error,
                                                operation_error_data);
        OPERATION_WRITE_EXPECT: write_expect_body(operation_address, operation_data, operation_error);
        OPERATION_REMAP: remap_body(operation_address[7:0], operation_data[11:0], operation_previous);
        OPERATION_PUBLISH: publish_body();
        default: wait_oldest_body();
      endcase
      operation_busy = 0;
    end
  end

  task automatic run_operation(int code);
    operation_code = code;
    operation_busy = 1;
    wait (!operation_busy);
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit completed,
                              input bit immediate = 0);
    operation_write = write;
    operation_address = address;
    operation_data = wdata;
    operation_immediate = immediate;
    run_operation(OPERATION_TRANSFER);
    rdata = operation_rdata;
    slverr = operation_slverr;
    completed = operation_completed;
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata, output bit slverr);
    bit completed;
    apb_transfer(0, address, $urandom, rdata, slverr, completed);
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output bit slverr);
    bit [31:0] rdata;
    bit        completed;
    apb_transfer(1, address, data, rdata, slverr, completed);
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hffff_ffff, bit error = 0,
                             bit error_data = 1);
    operation_address = address;
    operation_data = value;
    operation_mask = mask;
    operation_error = error;
    operation_error_data = error_data;
    run_operation(OPERATION_READ_EXPECT);
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit error);
    operation_address = address;
    operation_data = data;
    operation_error = error;
    run_operation(OPERATION_WRITE_EXPECT);
  endtask

  task automatic remap(bit [7:0] index, bit [11:0] current, bit [11:0] previous);
    operation_address = {4'd0, index};
    operation_data = {20'd0, current};
    operation_previous = previous;
    run_operation(OPERATION_REMAP);
  endtask

  task automatic publish();
    run_operation(OPERATION_PUBLISH);
  endtask

  // Poll O until it reaches the value the counters allow, since the specification bounds only its rate
  task automatic wait_oldest_body();
    bit [5:0]  target;
    bit [31:0] rdata;
    bit        slverr;
    int        tries;
    target = model.settled_oldest();
    if (target == model.oldest) return;
    wait_cycles(40);
    tries = 0;
    do begin
      apb_read_body(REG_VERSION, rdata, slverr);
      tries++;
    end while (rdata[13:8] != target && tries < 100);
    if (rdata[13:8] != target) fail($sformatf("O stopped at %0d, expected %0d", rdata[13:8], target));
    $display("O reached %0d after %0d polls", rdata[13:8], tries);
    model.settle_oldest();
  endtask

  task automatic wait_oldest();
    run_operation(OPERATION_WAIT_OLDEST);
  endtask

  // Close connections the directed cases opened
  task automatic close_owed(int count = -1);
    if (count < 0) count = owed.size();
    repeat (count) begin
      if (owed.size() > 0) close_queue.push_back(owed.pop_front());
    end
    wait_closes();
  endtask

  task automatic close_versions(bit [5:0] versions [$]);
    foreach (versions[i]) close_queue.push_back(versions[i]);
    wait_closes();
  endtask

  // Register comparison against the model
  task automatic check_status();
    int free;
    free = model.version_free();
    read_expect(REG_STATUS, model.status_word(1), free < 0 ? 32'hffff_fffd : 32'hffff_ffff);
  endtask

  task automatic check_stat(int s, int k);
    bit [31:0] rdata;
    bit        slverr;
    range_t    range;
    range = model.slice[s].stat_range(k, model.version, model.oldest);
    apb_read(REG_STAT + 12'(64 * s + 4 * k), rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("STAT[%0d][%0d]: PSLVERR", s, k));
    else if (range.low == range.high && rdata !== 32'(range.low))
      fail($sformatf("STAT[%0d][%0d]: %0d, expected %0d", s, k, rdata, range.low));
    else if (range.low != range.high && (longint'(rdata) < range.low || longint'(rdata) > range.high))
      fail($sformatf("STAT[%0d][%0d]: %0d, expected %0d to %0d", s, k, rdata, range.low, range.high));
  endtask

  task automatic compare_state();
    set_background(BACKGROUND_IDLE);
    wait_directed();
    while (close_queue.size() > 0 || close_holding) @(negedge clk);
    wait_cycles(300);
    model.settle_oldest();
    model.drain_all();
    $display("compare: registers, counters and statistics against the model");
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CONTROL, model.control_word());
    check_status();
    read_expect(REG_VERSION, model.version_word());
    read_expect(REG_ERRORS, {28'd0, model.errors});
    read_expect(REG_INJECT, model.inject_word());
    for (int v = 0; v < VERSIONS; v++) read_expect(REG_COUNT + 12'(4 * v), model.count_word(v));
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < STAT_COUNT; k++) check_stat(s, k);
    end
  endtask

  // Reset sequencing
  task automatic core_reset_level(bit level);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = level;
  endtask

  task automatic apb_reset_level(bit level);
    @(posedge pclk);
    #3.1;
    presetn = level;
  endtask

  task automatic wait_core_ready();
    bit [31:0] rdata;
    bit        slverr;
    int        tries;
    while (!ready_seen) begin
      @(negedge clk);
      if (cycle > rise_cycle + INIT_MAX + 50) begin
        fail("core ready never rose");
        finish_run();
      end
    end
    tries = 0;
    do begin
      apb_read(REG_STATUS, rdata, slverr);
      tries++;
    end while ((slverr !== 1'b0 || rdata[0] !== 1'b1) && tries < 20);
    if (tries >= 20) fail("STATUS never showed core ready");
  endtask

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    wait_cycles(20);
    fork
      apb_reset_level(1);
      core_reset_level(1);
    join
    wait_core_ready();
  endtask

  // Hash definition check on typed-in vectors
  task automatic hash_self_test();
    bit [119:0] keys [3];
    bit [62:0]  answers [3];
    key_hash_t  hash;
    keys[0] = 120'h0123456789ABCDEFFEDCBA98765432;
    keys[1] = 120'hA50000000000000000000000000001;
    keys[2] = {120{1'b1}};
    answers[0] = {8'ha7, 7'h27, 7'h78, 40'h8be1e24c5c};
    answers[1] = {8'hab, 7'h2d, 7'h5c, 40'h9b212a7642};
    answers[2] = {8'h03, 7'h7f, 7'h7f, 40'h7117411dd1};
    foreach (keys[i]) begin
      hash = hash_key(keys[i]);
      if ({hash.bucket, hash.transit_set, hash.spill_set, hash.tag} !== answers[i]) fail($sformatf("hash of vector %0d", i));
    end
    $display("hash vectors checked");
  endtask

  // Keys on a bucket range and, where given, one transit set
  function automatic request_t find_key_group(int low_bucket, int high_bucket, int transit_set, bit [7:0] flags = FLAGS_ACK);
    return key_search::find(-1, transit_set, -1, flags, low_bucket, high_bucket);
  endfunction

  function automatic void make_workload_flows(int count);
    for (int s = 0; s < SLICES; s++) begin
      flows[s].delete();
      repeat (count) flows[s].push_back(find_key(-1));
    end
  endfunction

  function automatic void shuffle_buckets(ref int order [BUCKETS]);
    foreach (order[i]) order[i] = i;
    for (int i = BUCKETS - 1; i > 0; i--) begin
      int j;
      int t;
      j = $urandom_range(i);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
  endfunction

  // Sustained lookups on all pipelines with remaps, publishes and closes under way
  task automatic test_workload();
    int     order [BUCKETS];
    int     next_fresh;
    int     window;
    bit     window_over;
    longint total;
    real    figure;
    request_t anchor;
    window = 10000;
    void'($value$plusargs("window=%d", window));
    power_on();
    $display("workload: setup");
    shuffle_buckets(order);
    make_workload_flows(192);

    // Remap a first set of buckets
    for (int i = 0; i < 40; i++) remap(8'(order[i]), 12'h200 + 12'(i), 12'h100 + 12'(i));
    for (int i = 40; i < 60; i++) remap(8'(order[i]), 12'h300 + 12'(i), 12'h300 + 12'(i));

    // Hold O at 0 with connections that stay open
    for (int s = 0; s < SLICES; s++) begin
      anchor = find_key(order[40 + s], -1, -1, FLAGS_SYN);
      send(s, anchor);
    end
    wait_directed();

    // Land a first set of transit entries
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 12; i++) send(s, with_flags(flows[s][$urandom_range(flows[s].size() - 1)], FLAGS_SYN));
    end
    land_inserts();
    publish();
    for (int i = 60; i < 80; i++) remap(8'(order[i]), 12'h400 + 12'(i), 12'h380 + 12'(i));
    next_fresh = 80;

    // Measure the lookup rate
    $display("workload: %0d cycles at one lookup per cycle on every pipeline", window);
    workload_closes = 1;
    workload_new_percent = 6;
    set_background(BACKGROUND_WORKLOAD);
    wait_cycles(8);
    foreach (measure_results[s]) measure_results[s] = 0;
    measure_cycles = 0;
    measuring = 1;
    window_over = 0;
    fork
      begin
        wait_cycles(window);
        measuring = 0;
        window_over = 1;
      end
      begin
        int operation;
        int remaps;
        int publishes;
        int refused;
        remaps = 0;
        publishes = 0;
        refused = 0;
        while (!window_over) begin
          operation = $urandom_range(99);
          if (operation < 15 && model.version < 40) begin
            publish();
            publishes++;
          end
          else if (operation < 30) begin
            int index;
            index = order[$urandom_range(39)];
            remap(8'(index), 12'h7ff, 12'h7fe);
            refused++;
          end
          else if (next_fresh < BUCKETS) begin
            remap(8'(order[next_fresh]), 12'h500 + 12'(next_fresh), 12'h480 + 12'(next_fresh));
            next_fresh++;
            remaps++;
          end
          if (remaps % 16 == 0) $display("workload: cycle %0d, %0d remaps, %0d publishes, %0d refused remaps", cycle, remaps, publishes, refused);
        end
        $display("workload: window over, %0d remaps, %0d publishes, %0d refused remaps", remaps, publishes, refused);
      end
    join
    total = 0;
    foreach (measure_results[s]) total += measure_results[s];
    figure = real'(total) / real'(SLICES * measure_cycles);
    $display("workload: %0d results over %0d cycles on %0d pipelines", total, measure_cycles, SLICES);
    $display("FIGURE lookups_per_cycle %0.3f", figure);

    // Drain and check every flow
    set_background(BACKGROUND_IDLE);
    workload_closes = 0;
    $display("workload: drain and check every flow");
    settle();
    for (int s = 0; s < SLICES; s++) begin
      foreach (flows[s][i]) send(s, with_flags(flows[s][i], FLAGS_PSH_ACK));
    end
    wait_directed();

    // Close everything
    while (close_queue.size() > 0 || close_holding || wheel_busy()) @(negedge clk);
    close_owed();
    wait_cycles(100);
    model.settle_oldest();
    if (model.oldest != model.version) fail($sformatf("model: O %0d did not reach V %0d after every close", model.oldest, model.version));
    compare_state();
  endtask

  function automatic bit wheel_busy();
    foreach (close_wheel[i]) if (close_wheel[i].size() > 0) return 1;
    return 0;
  endfunction

  // Register reset values, access types and errors
  task automatic test_registers();
    bit [11:0] unmapped [$];
    bit [11:0] read_only [$];
    request_t  keys [$];
    rst_n = 0;
    presetn = 0;
    wait_cycles(20);
    fork
      apb_reset_level(1);
      core_reset_level(1);
    join

    // Access the registers while core ready is low
    $display("registers: accesses during the initialization pass");
    read_expect(REG_ID, 0, 0, 1, 0);
    write_expect(REG_CONTROL, 0, 1);
    wait_core_ready();

    // Read every reset value
    $display("registers: reset values");
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_CONTROL, 32'h1);
    read_expect(REG_STATUS, 32'h3);
    read_expect(REG_VERSION, 32'h0);
    read_expect(REG_ERRORS, 32'h0);
    read_expect(REG_INJECT, 32'h0);
    for (int v = 0; v < VERSIONS; v++) read_expect(REG_COUNT + 12'(4 * v), 0);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < STAT_COUNT; k++) read_expect(REG_STAT + 12'(64 * s + 4 * k), 0);
    end

    // Check each access type
    $display("registers: access types");
    read_only = '{REG_ID, REG_STATUS, REG_VERSION, REG_COUNT, REG_COUNT + 12'h0FC, REG_STAT, REG_STAT + 12'h1EC, REG_STAT + 12'h0A4};
    foreach (read_only[i]) write_expect(read_only[i], 32'hffff_ffff, 1);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_VERSION, 32'h0);
    read_expect(REG_PUBLISH, 0, 0, 1);
    read_expect(REG_BUCKET, 0, 0, 1);
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h200, 12'h3FC, 12'h430, 12'h43C, 12'h4F0, 12'h5FC, 12'h600, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, 0, 1);
      write_expect(unmapped[i], 32'h1234_5678, 1);
    end
    set_control(0);
    read_expect(REG_CONTROL, 32'h0);
    set_control(1);
    read_expect(REG_CONTROL, 32'h1);
    set_inject(32'h0000_05A5);
    read_expect(REG_INJECT, 32'h0000_05A5);
    set_inject(32'h0001_0300);
    read_expect(REG_INJECT, 32'h0001_0300);
    set_inject(0);
    read_expect(REG_INJECT, 0);

    // Set and clear the sticky errors
    $display("registers: sticky errors");
    close_versions('{6'd9});
    close_versions('{6'd0});
    read_expect(REG_ERRORS, 32'h3);
    write_expect(REG_ERRORS, 32'h0, 0);
    read_expect(REG_ERRORS, 32'h3);
    clear_errors(4'b0001);
    read_expect(REG_ERRORS, 32'h2);
    clear_errors(4'b1110);
    read_expect(REG_ERRORS, 32'h0);

    // Give every slice its own statistics
    $display("registers: statistics of each slice");
    remap(8'd60, 12'h0A1, 12'h0A1);
    remap(8'd61, 12'h0B2, 12'h0B1);
    remap(8'd61, 12'h0B3, 12'h0B2);
    for (int s = 0; s < SLICES; s++) begin
      keys.delete();
      repeat (s + 1) send(s, find_key(62));
      repeat (s + 2) send(s, find_key(60));
      repeat (s + 3) send(s, find_key(61, -1, -1, FLAGS_FIN_ACK));
      repeat (s + 1) send(s, find_key(60, -1, -1, FLAGS_SYN));
      repeat (s % 3 + 1) keys.push_back(find_key(61));
      foreach (keys[i]) send(s, with_flags(keys[i], FLAGS_SYN));
      foreach (keys[i]) send(s, keys[i]);
      tracked[s] = keys;
    end
    land_inserts();
    for (int s = 0; s < SLICES; s++) begin
      foreach (tracked[s][i]) repeat (i + 1) send(s, tracked[s][i]);
    end
    wait_directed();
    publish();
    for (int s = 0; s < SLICES; s++) repeat (8 - s) send(s, find_key(60, -1, -1, FLAGS_SYN));
    wait_directed();
    close_owed(5);
    for (int v = 0; v < 3; v++) read_expect(REG_COUNT + 12'(4 * v), model.count_word(v));
    compare_state();
  endtask

  // State that a core reset must clear
  task automatic dirty_core_state(int pass);
    request_t anchor;
    remap(8'(100 + pass), 12'h111, 12'h110);
    remap(8'(120 + pass), 12'h222, 12'h222);
    publish();
    for (int s = 0; s < SLICES; s++) begin
      anchor = find_key(120 + pass, -1, -1, FLAGS_SYN);
      send(s, anchor);
    end
    wait_directed();
    set_control(0);
    set_inject(32'h0000_0305);
    close_versions('{6'd40});
  endtask

  // Core reset alone, in mid-traffic and in mid-access
  task automatic test_reset_core();
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    power_on();
    make_workload_flows(64);
    for (int pass = 0; pass < 3; pass++) begin
      $display("reset_core: state before reset %0d", pass);
      dirty_core_state(pass);
      workload_closes = 1;
      set_background(BACKGROUND_WORKLOAD);
      wait_cycles(150 + 37 * pass);

      // Reset the core in mid-traffic, with an access while rst_n is low
      $display("reset_core: rst_n low in mid-traffic");
      core_reset_level(0);
      wait_cycles(60);
      read_expect(REG_VERSION, 0, 0, 1, 0);
      wait_cycles(20 + 23 * pass);

      // Send a request, a close and an access in the first cycle after the reset
      $display("reset_core: first cycle after rst_n rises");
      core_reset_level(1);
      close_queue.push_back(6'd0);
      close_queue.push_back(6'd5);
      apb_transfer(0, REG_VERSION, 0, rdata, slverr, completed, 1);
      if (!completed || slverr !== 1'b1) fail("access in the first cycle after core reset did not end with PSLVERR");
      wait_core_ready();
      set_background(BACKGROUND_IDLE);
      wait_directed();
      wait_cycles(40);
      $display("reset_core: registers after reset %0d", pass);
      read_expect(REG_CONTROL, 32'h1);
      read_expect(REG_INJECT, 32'h0);
      read_expect(REG_VERSION, 32'h0);
      read_expect(REG_ERRORS, {28'd0, model.errors});
      if (model.errors != 4'b0011) fail("model: the stale closes did not set underflow and not-live");
      for (int v = 0; v < 4; v++) read_expect(REG_COUNT + 12'(4 * v), 0);
      check_status();
      clear_errors(4'b0011);
    end

    // Closes of a version that is not live, taken before rst_n falls and on the edges after it
    // until close_ready falls: the core reset reaches them while they set the not-live flag,
    // and after the reset ERRORS must read 0.
    $display("reset_core: closes of a version that is not live offered across rst_n falling");
    repeat (8) close_queue.push_back(6'd50);
    wait_cycles(3);
    close_offer_in_reset = 1;
    core_reset_level(0);
    repeat (3) @(posedge clk);
    #(0.3 * clk_period);
    close_offer_in_reset = 0;
    rst_n = 1;
    wait_core_ready();
    read_expect(REG_ERRORS, {28'd0, model.errors});
    if (model.errors != 4'b0000) fail("model: ERRORS is not clear after the core reset");
    read_expect(REG_COUNT + 12'(4 * 50), 0);

    // Reset the core in mid-access
    for (int pass = 0; pass < 6; pass++) begin
      realtime offset;
      bit      write;
      offset = 3.3 + 8.3 * pass;
      write = pass % 2;
      if (write) $display("reset_core: rst_n low %0.1f ns into an APB write", offset);
      else $display("reset_core: rst_n low %0.1f ns into an APB read", offset);
      fork
        apb_transfer(write, write ? REG_CONTROL : REG_ID, 0, rdata, slverr, completed);
        begin
          @(posedge apb_psel);
          #(offset);
          rst_n = 0;
          wait_cycles(40);
          core_reset_level(1);
        end
      join
      if (completed && slverr) $display("reset_core: the access ended with PSLVERR");
      if (completed && !slverr) $display("reset_core: the access ended with OKAY");
      if (!completed) fail("APB access cut by a core reset did not complete");
      else if (!write && slverr === 1'b0 && rdata !== ID_VALUE) fail($sformatf("APB read cut by a core reset returned OKAY %08h", rdata));
      wait_core_ready();
      read_expect(REG_CONTROL, 32'h1);
      read_expect(REG_ID, ID_VALUE);
    end

    // Cut writes with a short core reset just after their setup phase
    for (int pass = 0; pass < 12; pass++) begin
      shift_pclk(0.29);
      cut_write(pass % 4, pass / 2, pass % SLICES);
    end

    // Sample a write's setup phase after a short core reset, while the front end still sees core ready
    for (int pass = 0; pass < 24; pass++) begin
      shift_pclk(0.41);
      cut_write_early(pass % 4, 11.0 + pass / 2, pass % SLICES);
    end

    // Sweep a core reset across the acknowledge of a read
    for (int sweep = 0; sweep < 2; sweep++) begin
      shift_pclk(0.47);
      cut_read_sweep();
    end
    compare_state();
  endtask

  // Move pclk later against clk
  task automatic shift_pclk(realtime amount);
    pclk_lag_wanted += amount;
    wait (pclk_lag_wanted - pclk_lag < 0.001);
    @(posedge pclk);
  endtask

  // Release rst_n three cycles after the next clk edge
  task automatic release_core_reset();
    repeat (3) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1;
  endtask

  // Wait until close_ready has been high for 40 ns
  task automatic wait_reset_end();
    while (!ready_seen) begin
      @(negedge clk);
      if (cycle > rise_cycle + INIT_MAX + 50) begin
        fail("core ready never rose");
        finish_run();
      end
    end
    if (ready_cycle != rise_cycle + READY_EDGE)
      fail($sformatf("close_ready rose after edge %0d from rst_n rising, expected %0d", ready_cycle - rise_cycle, READY_EDGE));
    #40;
  endtask

  // Check the reset state
  task automatic check_reset_state(int s);
    wait_reset_end();
    read_expect(REG_VERSION, 32'h0);
    read_expect(REG_CONTROL, 32'h1);
    read_expect(REG_INJECT, 32'h0);
    send(s, find_key(9));
    wait_directed();
  endtask

  // Write of each kind that a core reset must undo
  function automatic void write_case(int kind, output bit [11:0] address, output bit [31:0] data, output string name);
    case (kind)
      0: begin address = REG_PUBLISH; data = $urandom; name = "PUBLISH"; end
      1: begin address = REG_CONTROL; data = 32'h0; name = "CONTROL"; end
      2: begin address = REG_INJECT; data = 32'h0001_0003; name = "INJECT"; end
      default: begin address = REG_BUCKET; data = {8'd9, 12'h099, 12'h099}; name = "BUCKET"; end
    endcase
  endfunction

  // Write cut by a core reset that falls a few cycles after its setup phase is sampled
  task automatic cut_write(int kind, int delay, int s);
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    string     name;
    write_case(kind, address, data, name);
    $display("reset_core: %s write, rst_n low %0d cycles after its setup phase, pclk lag %0.2f ns", name, delay, pclk_lag);
    fork
      apb_transfer(1, address, data, rdata, slverr, completed);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        repeat (delay + 1) @(posedge clk);
        #(0.3 * clk_period);
        rst_n = 0;
        release_core_reset();
      end
    join
    if (!completed) fail($sformatf("%s write cut by a core reset did not complete", name));
    else $display("reset_core: the write ended with %s", slverr ? "PSLVERR" : "OKAY");
    check_reset_state(s);
  endtask

  // Write whose setup phase is sampled a given time after rst_n falls for three cycles
  task automatic cut_write_early(int kind, realtime lead, int s);
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    string     name;
    write_case(kind, address, data, name);
    $display("reset_core: %s setup phase sampled %0.1f ns after rst_n falls, pclk lag %0.2f ns", name, lead, pclk_lag);
    fork
      begin
        @(posedge pclk);
        #(30.0 - lead);
        rst_n = 0;
        release_core_reset();
      end
      begin
        repeat (3) @(posedge pclk);
        #1;
        apb_transfer(1, address, data, rdata, slverr, completed, 1);
      end
    join
    if (!completed) fail($sformatf("%s write after a short core reset did not complete", name));
    else if (slverr !== 1'b1) fail($sformatf("%s write sampled in the initialization pass ended OKAY", name));
    else $display("reset_core: the write ended with PSLVERR");
    check_reset_state(s);
  endtask

  // Reads of ID cut by a core reset at later and later times
  // The register file answers at a time that the reset does not move, so once one read has ended
  // OKAY every later reset must leave the answer too.
  task automatic cut_read_sweep();
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    bit        answered;
    realtime   offset;
    answered = 0;
    for (int step = 0; step < 12; step++) begin
      offset = 0.7 + 1.9 * step;
      fork
        apb_transfer(0, REG_ID, 0, rdata, slverr, completed);
        begin
          @(posedge apb_psel);
          @(posedge pclk);
          #(offset);
          rst_n = 0;
          release_core_reset();
        end
      join
      $display("reset_core: rst_n low %0.1f ns after the setup phase of an ID read, pclk lag %0.2f ns: %s", offset, pclk_lag,
               !completed ? "no completion" : slverr ? "PSLVERR" : "OKAY");
      if (!completed) fail("ID read cut by a core reset did not complete");
      else if (slverr !== 1'b0 && rdata !== 0) fail($sformatf("ID read cut by a core reset: PSLVERR with PRDATA %08h", rdata));
      else if (slverr === 1'b0 && rdata !== ID_VALUE) fail($sformatf("ID read cut by a core reset: OKAY with PRDATA %08h", rdata));
      else if (slverr === 1'b1 && answered) fail("ID read cut by a later core reset ended with PSLVERR after an earlier one ended OKAY");
      if (completed && slverr === 1'b0) answered = 1;
      wait_reset_end();
    end
  endtask

  // The front end may still see core ready low just after its own reset, so PSLVERR is allowed
  function automatic void check_first_access(bit completed, bit slverr, bit [31:0] rdata, bit [31:0] value);
    if (!completed) fail("first access after APB reset did not complete");
    else if (slverr === 1'b1) $display("reset_apb: first access after APB reset ended with PSLVERR");
    else if (slverr !== 1'b0 || rdata !== value) fail($sformatf("first access after APB reset: PSLVERR %b data %08h, expected %08h", slverr, rdata, value));
  endfunction

  // APB reset alone
  task automatic test_reset_apb();
    bit [31:0] rdata;
    bit        slverr;
    bit        completed;
    request_t  anchor;
    power_on();
    remap(8'd70, 12'h171, 12'h170);
    remap(8'd71, 12'h181, 12'h181);
    for (int s = 0; s < SLICES; s++) begin
      anchor = find_key(71, -1, -1, FLAGS_SYN);
      send(s, anchor);
    end
    wait_directed();
    publish();
    set_control(0);
    set_inject(32'h0000_0403);
    make_workload_flows(96);
    workload_closes = 1;
    set_background(BACKGROUND_WORKLOAD);
    wait_cycles(300);

    // Reset the front end with no access under way
    $display("reset_apb: presetn low in mid-traffic");
    apb_reset_level(0);
    wait_cycles(50);
    apb_reset_level(1);
    apb_transfer(0, REG_CONTROL, 0, rdata, slverr, completed, 1);
    check_first_access(completed, slverr, rdata, 32'h0);
    wait_cycles(200);
    read_expect(REG_VERSION, model.version_word());

    // Reset the front end in mid-access
    for (int pass = 0; pass < 12; pass++) begin
      realtime offset;
      offset = 2.3 + 7.9 * pass;
      $display("reset_apb: presetn low %0.1f ns into an APB read", offset);
      fork
        apb_transfer(0, REG_VERSION, 0, rdata, slverr, completed);
        begin
          @(posedge apb_psel);
          #(offset);
          presetn = 0;
        end
      join
      if (completed) $display("reset_apb: the read completed before the reset");
      else $display("reset_apb: the read was abandoned");
      if (completed && (slverr !== 1'b0 || rdata !== model.version_word()))
        fail($sformatf("read that completed before the APB reset: PSLVERR %b data %08h", slverr, rdata));
      wait_cycles(30);
      apb_reset_level(1);
      apb_transfer(0, REG_INJECT, 0, rdata, slverr, completed, 1);
      check_first_access(completed, slverr, rdata, 32'h0000_0403);
    end

    // Cut a publish with the reset, which may land or not
    $display("reset_apb: presetn low in mid-publish");
    hold_new = 1;
    fork
      apb_transfer(1, REG_PUBLISH, 0, rdata, slverr, completed);
      begin
        @(posedge apb_psel);
        #(12.7);
        presetn = 0;
      end
    join
    wait_cycles(30);
    apb_reset_level(1);
    wait_cycles(100);
    apb_read(REG_VERSION, rdata, slverr);
    if (slverr !== 1'b0) fail("VERSION read after an abandoned publish failed");
    else if (rdata[5:0] == model.version + 6'd1 && model.version_free() != 0) model.publish();
    else if (rdata[5:0] != model.version) fail($sformatf("V %0d after an abandoned publish from %0d", rdata[5:0], model.version));
    wait_cycles(HOLD_AFTER);
    hold_new = 0;
    $display("reset_apb: V is %0d after the abandoned publish", model.version);
    wait_cycles(300);
    set_background(BACKGROUND_IDLE);
    workload_closes = 0;
    while (close_queue.size() > 0 || close_holding || wheel_busy()) @(negedge clk);
    compare_state();
  endtask

  // Decision table, queue limit, spill tier, insert drops and the insert window
  task automatic test_tiers();
    request_t keys [$];
    request_t set_keys [$];
    request_t flow;
    int       transit_set;
    int       spill_set;
    bit [15:0] pending_or_transit;
    pending_or_transit = 16'h0001 << TIER_PENDING | 16'h0001 << TIER_TRANSIT;
    power_on();
    make_filler(200, 255);
    remap(8'd10, 12'h0A1, 12'h0A1);
    remap(8'd11, 12'h0B2, 12'h0B1);

    // Look up each plain kind once
    $display("tiers: none, bucket, previous, new");
    for (int s = 0; s < SLICES; s++) begin
      send(s, find_key(5));
      send(s, find_key(5, -1, -1, FLAGS_SYN));
      send(s, find_key(10));
      send(s, find_key(11));
      send(s, find_key(11, -1, -1, FLAGS_SYN_ACK));
      send(s, find_key(10, -1, -1, FLAGS_SYN));
      send(s, find_key(10, -1, -1, FLAGS_SYN_FIN));
    end
    wait_directed();

    // Fill the queue without idle reads
    $display("tiers: tracked until the queue is full, then dropped, with pending hits");
    for (int s = 0; s < SLICES; s++) begin
      tracked[s].delete();
      repeat (QUEUE_DEPTH + 2) tracked[s].push_back(find_key(11));
      foreach (tracked[s][i]) send(s, with_flags(tracked[s][i], FLAGS_SYN));
      foreach (tracked[s][i]) send(s, tracked[s][i]);
      send(s, with_flags(tracked[s][0], FLAGS_SYN));
      send(s, with_flags(tracked[s][QUEUE_DEPTH], FLAGS_SYN));
    end
    land_inserts();
    for (int s = 0; s < SLICES; s++) begin
      foreach (tracked[s][i]) send(s, tracked[s][i]);
      send(s, with_flags(tracked[s][1], FLAGS_SYN));
    end
    wait_directed();

    // Fill one transit set and one spill set
    $display("tiers: four transit ways, two spill ways, then an insert drop");
    transit_set = $urandom_range(SETS - 1);
    spill_set = $urandom_range(SETS - 1);
    set_keys.delete();
    while (set_keys.size() < 7) begin
      flow = find_key(-1, transit_set, spill_set);
      if (flow.hash.bucket >= 12 && flow.hash.bucket < 200 && !model.shadow[flow.hash.bucket].valid) begin
        set_keys.push_back(flow);
        remap(flow.hash.bucket, 12'h600 + 12'(set_keys.size()), 12'h5F0 + 12'(set_keys.size()));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      foreach (set_keys[i]) send(s, with_flags(set_keys[i], FLAGS_SYN));
      send_filler(s, 4);
    end
    land_inserts();
    for (int s = 0; s < SLICES; s++) begin
      foreach (set_keys[i]) send(s, set_keys[i]);
      send(s, with_flags(set_keys[4], FLAGS_SYN));
      send(s, with_flags(set_keys[6], FLAGS_SYN));
    end
    wait_directed();
    land_inserts();
    for (int s = 0; s < SLICES; s++) foreach (set_keys[i]) send(s, set_keys[i]);
    wait_directed();

    // Look up each flow while its insert lands. The bench cannot see the write cycle, so these
    // lookups accept pending or transit with every other field exact, and never pending after transit.
    $display("tiers: lookups while each insert lands");
    for (int g = 1; g <= 10; g++) begin
      for (int s = 0; s < SLICES; s++) begin
        do flow = find_key(11); while (!model.transit_room(s, flow.hash.transit_set));
        send(s, with_flags(flow, FLAGS_SYN));
        send_filler(s, 6);
        gap(s, g);
        if (g % 2 == 1) begin
          repeat (12) begin
            send(s, flow, pending_or_transit, 1);
            send_filler(s, 1);
          end
        end
        else begin
          repeat (16) send(s, flow, pending_or_transit, 1);
          send_filler(s, 3);
          repeat (6) begin
            send(s, flow, pending_or_transit, 1);
            gap(s, 1);
          end
        end
        send_filler(s, 4);
      end
      wait_directed();
      check_monotonic();
    end
    land_inserts();

    // Retire version 0 while one more entry waits in every queue behind busy read ports
    $display("tiers: retire and look up again, with an entry still queued");
    make_filler(200, 255);
    for (int s = 0; s < SLICES; s++) send(s, with_flags(find_key(11), FLAGS_SYN));
    set_background(BACKGROUND_FILLER);
    publish();
    close_owed();
    land_inserts();
    for (int s = 0; s < SLICES; s++) begin
      foreach (tracked[s][i]) send(s, tracked[s][i]);
      foreach (set_keys[i]) send(s, set_keys[i]);
    end
    wait_directed();
    land_under_full_rate();
    retire_under_pairs();
    compare_state();
  endtask

  // Give a queued insert one idle read, then send a full queue of tracked connections at full
  // rate, so the insert must write between lookups of other sets to leave room for the last one.
  // The inserts share one transit set and one spill set, so round j writes way j.
  task automatic land_under_full_rate();
    request_t burst [$];
    request_t head;
    request_t flow;
    int       transit_set;
    int       spill_set;
    $display("tiers: inserts land between full-rate lookups, one round for each way");
    remap(8'd4, 12'h0E4, 12'h0E3);
    transit_set = $urandom_range(SETS - 1);
    spill_set = $urandom_range(SETS - 1);
    for (int round = 0; round < TRANSIT_WAYS + SPILL_WAYS; round++) begin
      burst.delete();
      while (burst.size() < QUEUE_DEPTH) begin
        flow = find_key(4);
        if (flow.hash.transit_set != transit_set && flow.hash.spill_set != spill_set) burst.push_back(flow);
      end
      head = key_search::find(-1, transit_set, spill_set, FLAGS_ACK, 100, 199);
      if (!model.shadow_transition(head.hash.bucket)) remap(head.hash.bucket, 12'h7C0 + 12'(round), 12'h7B0 + 12'(round));
      for (int s = 0; s < SLICES; s++) begin
        send(s, with_flags(head, FLAGS_SYN));
        send_filler(s, 4);
        gap(s, 1);
        foreach (burst[i]) send(s, with_flags(burst[i], FLAGS_SYN));
        send_filler(s, 8);
      end
      for (int s = 0; s < SLICES; s++) model.slice[s].auto_drain = 1;
      wait_directed();
      for (int s = 0; s < SLICES; s++) model.slice[s].auto_drain = 0;
      land_inserts();
      for (int s = 0; s < SLICES; s++) send(s, head);
      wait_directed();
    end
    close_owed();
  endtask

  // Let O reach the stamp of a bucket while new flows on it arrive in pairs
  // Each pair is a SYN and then the same flow's next packet. A pair that straddles the step of O
  // must see the bucket stable on its second lookup and must not match the push. The halves of
  // the slices start a cycle apart and swap in the second round, so every slice gets both phases.
  task automatic retire_under_pairs();
    request_t flow;
    bit [5:0] stamp;
    bit [7:0] index;
    result_t  tracked_result;
    result_t  pending_result;
    result_t  new_result;
    result_t  bucket_result;
    string    straddled;
    close_lane_count = 4;
    for (int round = 0; round < 2; round++) begin
      index = 8'(3 - round);
      $display("tiers: pairs of lookups on bucket %0d while O reaches its stamp", index);
      set_background(BACKGROUND_IDLE);
      remap(index, 12'h0D3, 12'h0D2);
      stamp = model.version + 6'd1;
      for (int s = 0; s < SLICES; s++) send(s, find_key(10, -1, -1, FLAGS_SYN));
      wait_directed();
      publish();
      if (!model.shadow_transition(index) || model.oldest + 6'd1 != stamp) fail($sformatf("model: bucket %0d should retire with the next step of O", index));

      // Predict both views
      tracked_result = '{counted: 1, transition: 1, bucket: index, tier: TIER_TRACKED, version: model.version, backend: 12'h0D3};
      pending_result = '{counted: 0, transition: 1, bucket: index, tier: TIER_PENDING, version: stamp, backend: 12'h0D3};
      new_result = '{counted: 1, transition: 0, bucket: index, tier: TIER_NEW, version: model.version, backend: 12'h0D3};
      bucket_result = '{counted: 0, transition: 0, bucket: index, tier: TIER_BUCKET, version: stamp, backend: 12'h0D3};
      foreach (boundary_passed[s]) boundary_passed[s] = 0;
      foreach (boundary_straddled[s]) boundary_straddled[s] = 0;

      // Send the pairs, then close the held flows
      for (int s = 0; s < SLICES; s++) begin
        if ((s >= SLICES / 2) != (round == 1)) gap(s, 1);
        repeat (28) begin
          flow = find_key(index);
          send_boundary(s, with_flags(flow, FLAGS_SYN), tracked_result, new_result);
          send_boundary(s, flow, pending_result, bucket_result);
        end
      end
      wait_cycles(16);
      repeat (SLICES) close_queue.push_back(owed.pop_front());
      wait_directed();
      wait_closes();
      if (model.oldest != stamp) fail($sformatf("model: O did not reach the stamp of bucket %0d", index));
      foreach (boundary_passed[s]) if (!boundary_passed[s]) fail($sformatf("slice %0d: no lookup saw O after its step", s));
      straddled = "";
      foreach (boundary_straddled[s]) if (boundary_straddled[s]) straddled = {straddled, $sformatf(" %0d", s)};
      $display("tiers: slices with a pair across the step:%s", straddled);
      land_inserts();
      close_owed();
    end
    close_lane_count = 0;
  endtask

  // A lookup never falls back from transit to pending
  function automatic void check_monotonic();
    for (int s = 0; s < SLICES; s++) begin
      bit seen_transit;
      seen_transit = 0;
      foreach (result_log[s][i]) begin
        if (result_log[s][i].result.tier == TIER_TRANSIT) seen_transit = 1;
        else if (seen_transit) fail($sformatf("slice %0d: %s hit after a transit hit of the same flow", s, tier_name(result_log[s][i].result.tier)));
      end
      result_log[s].delete();
    end
  endfunction

  // Reopened connection and counter rules
  task automatic test_connections();
    request_t keys [SLICES];
    bit [5:0] versions [$];
    power_on();
    make_filler(200, 255);

    // Sweep the stamp shadow with every bucket
    // A bucket whose index has an odd number of ones goes into transition and the others stay
    // unwritten, so two indices that differ in one bit always hold different states. The second
    // remap is refused for exactly the odd ones and moves the others into transition.
    $display("connections: remap every bucket twice against the stamp shadow");
    for (int b = 0; b < BUCKETS; b++) begin
      if (b == 20 || b == 21 || $countones(b) % 2 == 0) continue;
      remap(8'(b), {4'h3, 8'(b)}, {4'h2, 8'(b)});
    end
    for (int b = 0; b < BUCKETS; b++) begin
      if (b == 20 || b == 21) continue;
      if (model.remap_refused(8'(b)) != ($countones(b) % 2 == 1)) fail($sformatf("model: bucket %0d in the wrong state", b));
      remap(8'(b), {4'h4, 8'(b)}, {4'h3, 8'(b)});
    end
    remap(8'd20, 12'h0C2, 12'h0C1);

    // Open, land and close one flow in every slice
    $display("connections: a flow opens on a bucket in transition and closes");
    for (int s = 0; s < SLICES; s++) begin
      keys[s] = find_key(20);
      send(s, with_flags(keys[s], FLAGS_SYN));
    end
    land_inserts();
    close_owed();
    read_expect(REG_COUNT, 0);

    // Reopen the flows on their entries
    $display("connections: reopened flow hits its entry and is counted");
    for (int s = 0; s < SLICES; s++) send(s, with_flags(keys[s], FLAGS_SYN));
    wait_directed();
    wait_cycles(20);
    read_expect(REG_COUNT, 8);
    publish();
    read_expect(REG_VERSION, model.version_word());
    for (int s = 0; s < SLICES; s++) send(s, keys[s]);
    wait_directed();
    remap(8'd20, 12'h0C3, 12'h0C2);
    close_owed();
    read_expect(REG_VERSION, model.version_word());
    remap(8'd20, 12'h0C3, 12'h0C2);
    for (int s = 0; s < SLICES; s++) send(s, keys[s]);
    wait_directed();

    // Check the counter rule at small counts
    $display("connections: counts, four-lane closes, underflow and closes of versions not live");
    remap(8'd21, 12'h0D1, 12'h0D1);
    repeat (3) begin
      for (int s = 0; s < SLICES; s++) send(s, find_key(21, -1, -1, FLAGS_SYN));
    end
    wait_directed();
    wait_cycles(20);
    read_expect(REG_COUNT + 12'(4 * model.version), model.count_word(model.version));
    close_lane_count = 4;
    versions.delete();
    repeat (4) versions.push_back(model.version);
    close_versions(versions);
    read_expect(REG_COUNT + 12'(4 * model.version), model.count_word(model.version));
    close_lane_count = 0;
    owed.delete();
    versions.delete();
    repeat (22) versions.push_back(model.version);
    close_versions(versions);
    read_expect(REG_COUNT + 12'(4 * model.version), 0);
    read_expect(REG_ERRORS, {28'd0, model.errors});
    close_versions('{6'd33});
    read_expect(REG_ERRORS, {28'd0, model.errors});
    for (int s = 0; s < SLICES; s++) send(s, find_key(21, -1, -1, FLAGS_SYN));
    wait_directed();
    wait_cycles(20);
    read_expect(REG_COUNT + 12'(4 * model.version), 8);
    clear_errors(4'b0011);
    close_owed();
    compare_state();
  endtask

  // Ring filled to 63 live versions, with remaps in that state
  task automatic test_ring();
    request_t held [SLICES];
    request_t entry [SLICES];
    request_t stable [SLICES];
    bit [5:0] versions [$];
    power_on();
    remap(8'd30, 12'h0E1, 12'h0E1);
    remap(8'd31, 12'h0F1, 12'h0F1);
    remap(8'd40, 12'h111, 12'h111);

    // Hold a connection on A under version 0, then remap A to B
    $display("ring: connection held on version 0, bucket remapped");
    for (int s = 0; s < SLICES; s++) begin
      held[s] = find_key(30);
      send(s, with_flags(held[s], FLAGS_SYN));
    end
    wait_directed();
    remap(8'd30, 12'h0E2, 12'h0E1);
    for (int s = 0; s < SLICES; s++) begin
      entry[s] = find_key(30);
      send(s, with_flags(entry[s], FLAGS_SYN));
    end
    land_inserts();

    // Fill the ring
    $display("ring: publish versions 1 to 62");
    for (int v = 1; v < VERSIONS - 1; v++) begin
      if (v == VERSIONS - 2) remap(8'd41, 12'h412, 12'h411);
      publish();
      if (v % 16 == 0 || v == VERSIONS - 2) begin
        for (int s = 0; s < SLICES; s++) begin
          send(s, held[s]);
          send(s, entry[s]);
        end
        wait_directed();
      end
    end
    read_expect(REG_VERSION, 32'h0000_003E);
    read_expect(REG_STATUS, 32'h1);

    // Refuse the publish that would make V+2 equal O
    $display("ring: 63 versions live, publish refused");
    if (model.version_free() != 0) fail("model: V+2 should not be free with 63 versions live");
    publish();
    read_expect(REG_VERSION, 32'h0000_003E);

    // Close each of versions 1 to 62 once while its counter is 0
    $display("ring: one close too many on each of versions 1 to 62");
    versions.delete();
    for (int v = 1; v < VERSIONS - 1; v++) versions.push_back(6'(v));
    close_versions(versions);
    if (model.errors != 4'b0010) fail("model: the closes should set the underflow error alone");
    read_expect(REG_ERRORS, 32'h2);
    clear_errors(4'b0010);

    // Remap a stable bucket in that state and keep its open connections on the old backend
    $display("ring: remap of a stable bucket with 63 versions live");
    for (int s = 0; s < SLICES; s++) begin
      stable[s] = find_key(40);
      send(s, with_flags(stable[s], FLAGS_SYN));
      send(s, held[s]);
      send(s, find_key(31, -1, -1, FLAGS_SYN));
    end
    wait_directed();
    if (model.remap_refused(8'd40)) fail("model: a remap of stable bucket 40 should be accepted");
    remap(8'd40, 12'h112, 12'h111);
    if (!model.shadow_transition(8'd40) || model.shadow[40].stamp != 6'd63) fail("model: bucket 40 should be in transition with stamp 63");
    for (int s = 0; s < SLICES; s++) begin
      send(s, stable[s]);
      send(s, find_key(40));
      send(s, held[s]);
      send(s, entry[s]);
    end
    land_inserts();

    // Fill every queue slot with a stamp 63 entries ahead of O, and look each one up two
    // cycles after its push and again later
    $display("ring: a full queue of stamp 63 entries looked up at once");
    for (int s = 0; s < SLICES; s++) begin
      tracked[s].delete();
      repeat (QUEUE_DEPTH) tracked[s].push_back(find_key(40));
      for (int i = 0; i < QUEUE_DEPTH; i += 2) begin
        send(s, with_flags(tracked[s][i], FLAGS_SYN));
        send(s, with_flags(tracked[s][i + 1], FLAGS_SYN));
        send(s, tracked[s][i]);
        send(s, tracked[s][i + 1]);
      end
      foreach (tracked[s][i]) send(s, tracked[s][i]);
    end
    land_inserts();

    // Refuse remaps of buckets in transition
    $display("ring: remaps of buckets in transition refused");
    remap(8'd40, 12'h113, 12'h112);
    remap(8'd30, 12'h0E3, 12'h0E2);
    read_expect(REG_VERSION, 32'h0000_003E);
    for (int s = 0; s < SLICES; s++) begin
      send(s, stable[s]);
      send(s, held[s]);
    end
    wait_directed();

    // Drain version 0, then publish up to the wrap once a scrub pass covers V+2
    $display("ring: version 0 drains");
    close_owed(2 * SLICES);
    read_expect(REG_VERSION, model.version_word());
    for (int s = 0; s < SLICES; s++) begin
      send(s, held[s]);
      send(s, entry[s]);
      send(s, stable[s]);
      send(s, find_key(41));
    end
    wait_directed();
    settle();
    check_status();
    publish();
    check_status();
    publish();
    read_expect(REG_STATUS, 32'h7);
    for (int s = 0; s < SLICES; s++) send(s, stable[s]);
    wait_directed();
    compare_state();
  endtask

  // Ring wrap with a bucket left alone, then a wrap with no finished scrub pass
  task automatic test_wrap();
    request_t old [SLICES];
    bit [31:0] rdata;
    bit        slverr;
    power_on();
    remap(8'd50, 12'h1B2, 12'h1B1);
    $display("wrap: flows on a remapped bucket, then the bucket is left alone");
    for (int s = 0; s < SLICES; s++) begin
      old[s] = find_key(50);
      send(s, with_flags(old[s], FLAGS_SYN));
    end
    land_inserts();
    close_owed();
    publish();
    settle();
    for (int s = 0; s < SLICES; s++) send(s, old[s]);
    wait_directed();

    // Run one lap with short connections
    $display("wrap: one lap of the ring");
    publish_settles = 0;
    for (int attempt = 0; attempt < VERSIONS && model.version != 0; attempt++) begin
      publish();
      if (model.version % 16 == 5) begin
        for (int s = 0; s < SLICES; s++) send(s, find_key(50, -1, -1, FLAGS_SYN));
        wait_directed();
        close_owed();
      end
    end
    wait_oldest();
    publish_settles = 1;
    read_expect(REG_VERSION, model.version_word());
    read_expect(REG_STATUS, 32'h5, 32'h5);

    // Judge V+2 by passes that started in this state
    $display("wrap: scrub passes at V 0 after the wrap");
    settle();
    check_status();
    $display("wrap: stamp 1 is V+1 again");
    for (int s = 0; s < SLICES; s++) begin
      send(s, old[s]);
      send(s, with_flags(old[s], FLAGS_SYN));
    end
    wait_directed();
    close_owed();

    // Run a second lap with no finished scrub pass
    $display("wrap: core reset, pipelines busy, scrubbing off");
    make_filler(200, 255);
    set_background(BACKGROUND_FILLER);
    core_reset_level(0);
    wait_cycles(30);
    core_reset_level(1);
    wait_core_ready();
    set_control(0);
    model.forget_pass_states();
    set_background(BACKGROUND_IDLE);
    $display("wrap: second lap");
    publish_settles = 0;
    repeat (VERSIONS) publish();
    wait_oldest();
    publish_settles = 1;
    if (model.version_free() != 0) fail("model: version 1 should not be free");
    check_status();
    publish();
    remap(8'd51, 12'h1C1, 12'h1C0);
    read_expect(REG_VERSION, model.version_word());
    compare_state();
  endtask

  // Inserts landing while the scrubber frees the same sets
  task automatic test_scrub_insert();
    request_t first [SETS];
    request_t second [SETS];
    scrub_against_lookups();
    insert_against_scrub_write();
    set_background(BACKGROUND_IDLE);
    power_on();
    make_filler(200, 255);
    for (int b = 0; b < 32; b++) remap(8'(b), 12'h400 + 12'(b), 12'h300 + 12'(b));

    // Leave a stale entry in way 0 of every transit set
    $display("scrub_insert: an entry in every transit set");
    for (int t = 0; t < SETS; t++) first[t] = find_key_group(0, 31, t);
    for (int batch = 0; batch < SETS / QUEUE_DEPTH; batch++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) send(s, with_flags(first[batch * QUEUE_DEPTH + i], FLAGS_SYN));
      end
      land_inserts();
    end
    set_control(0);
    publish();
    close_owed();
    if (model.oldest != 1) fail("model: version 0 did not drain");

    // Insert on those sets with the scrubber running
    $display("scrub_insert: inserts interleaved with scrub reads");
    for (int b = 0; b < 32; b++) remap(8'(b), 12'h500 + 12'(b), 12'h400 + 12'(b));
    for (int i = 0; i < SETS; i++) second[i] = find_key_group(0, 31, $urandom_range(SETS - 1));
    set_control(1);

    // Each insert lands within its own episode, so the model lands it before the next lookup
    for (int s = 0; s < SLICES; s++) model.slice[s].auto_drain = 1;
    for (int i = 0; i < SETS; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(s, with_flags(second[(i + 16 * s) % SETS], FLAGS_SYN));
        send_filler(s, 5 + s % 3);
        gap(s, 1 + s % 2);
        send_filler(s, 2);
        gap(s, 1 + (i + s) % 3);
        send_filler(s, 3);
      end
    end
    wait_directed();
    for (int s = 0; s < SLICES; s++) model.slice[s].auto_drain = 0;
    settle();

    // Look up every flow
    $display("scrub_insert: look up every flow");
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < SETS; i++) send(s, second[i]);
      for (int t = 0; t < SETS; t++) send(s, first[t]);
    end
    wait_directed();
    compare_state();
  endtask

  // Meet the scrubber's tier writes with lookups of their set, then queue an insert right behind
  // a scrub read that finds nothing to write. Lookups run from the core reset on, so the
  // scrubber waits at set 0 until the bench gives it an idle read.
  task automatic scrub_against_lookups();
    request_t fill [$];
    request_t blockers [$];
    request_t flow;
    request_t key;

    // Look up the other bucket of word 1 in every cycle, away from sets 0 and 1
    flow = key_search::find(-1, 1, -1, FLAGS_ACK, 2, 3);
    for (int s = 0; s < SLICES; s++) begin
      filler[s].delete();
      while (filler[s].size() < 8) begin
        key = find_key(5 - flow.hash.bucket, -1, -1, FLAGS_PSH_ACK);
        if (key.hash.transit_set > 1 && key.hash.spill_set > 1) filler[s].push_back(key);
      end
    end
    set_background(BACKGROUND_FILLER);
    power_on();
    set_control(0);
    set_background(BACKGROUND_IDLE);

    // Park retired entries in the four transit ways and both spill ways of set 0
    $display("scrub_insert: retired entries in every way of set 0");
    while (fill.size() < TRANSIT_WAYS) fill.push_back(key_search::find(-1, 0, -1, FLAGS_ACK, 4, 255));
    while (fill.size() < TRANSIT_WAYS + SPILL_WAYS) fill.push_back(key_search::find(-1, 0, 0, FLAGS_ACK, 4, 255));
    foreach (fill[i]) begin
      if (!model.shadow[fill[i].hash.bucket].valid) remap(fill[i].hash.bucket, 12'h6C0 + 12'(i), 12'h6B0 + 12'(i));
    end
    for (int s = 0; s < SLICES; s++) foreach (fill[i]) send(s, with_flags(fill[i], FLAGS_SYN));
    land_inserts();
    publish();
    close_owed();
    if (model.oldest != 1) fail("model: version 0 did not drain");

    // Put the flow's bucket in transition while no lookup reads its word, so its write is not held
    remap(flow.hash.bucket, 12'h6D1, 12'h6D0);

    // Read set 0 in one idle cycle, then look up set 0 of both tiers while its writes wait
    $display("scrub_insert: scrub writes of set 0 wait for lookups of set 0");
    for (int i = TRANSIT_WAYS; i < TRANSIT_WAYS + SPILL_WAYS; i++) blockers.push_back(with_flags(fill[i], FLAGS_PSH_ACK));
    set_background(BACKGROUND_FILLER);
    set_control(1);
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      gap(s, 1);
      repeat (12) foreach (blockers[i]) send(s, blockers[i]);
    end
    wait_directed();

    // Read set 1, where nothing needs a write, then give the next idle read to an insert for set
    // 1. Every lookup reads bucket word 1 meanwhile.
    $display("scrub_insert: insert for set 1 in the idle read after the scrub read of set 1");
    for (int s = 0; s < SLICES; s++) begin
      gap(s, 1);
      send_filler(s, 4);
      send(s, with_flags(flow, FLAGS_SYN));
      send_filler(s, 12);
      gap(s, 1);
      send_filler(s, 16);
    end
    wait_directed();
    model.drain_all();
    for (int s = 0; s < SLICES; s++) send(s, flow);
    wait_directed();
    land_inserts();
  endtask

  // Hold the scrubber's write of spill set 0 with lookups while an insert for that spill set
  // waits, so that the controller must not read the set in the idle cycle that lets the write land
  task automatic insert_against_scrub_write();
    request_t fill [$];
    request_t spilled;
    request_t flow;
    request_t blockers [$];
    make_filler(200, 255);
    set_background(BACKGROUND_FILLER);
    power_on();
    set_control(0);
    set_background(BACKGROUND_IDLE);

    // Park a retired entry in spill way 0 of set 0 behind a full transit set
    $display("scrub_insert: a retired entry in spill way 0 of set 0");
    spilled = key_search::find(-1, -1, 0, FLAGS_ACK, 64, 199);
    while (fill.size() < TRANSIT_WAYS) fill.push_back(key_search::find(-1, spilled.hash.transit_set, -1, FLAGS_ACK, 64, 199));
    fill.push_back(spilled);
    foreach (fill[i]) begin
      if (!model.shadow[fill[i].hash.bucket].valid) remap(fill[i].hash.bucket, 12'h6A0 + 12'(i), 12'h690 + 12'(i));
    end
    for (int s = 0; s < SLICES; s++) foreach (fill[i]) send(s, with_flags(fill[i], FLAGS_SYN));
    land_inserts();
    publish();
    close_owed();
    if (model.oldest != 1) fail("model: version 0 did not drain");

    // Give the scrubber set 0, then hold its write while the insert waits for an idle read
    $display("scrub_insert: insert for spill set 0 while the scrub write of set 0 waits");
    do flow = key_search::find(-1, -1, 0, FLAGS_ACK, 64, 199);
    while (flow.hash.transit_set == 0 || model.shadow[flow.hash.bucket].valid);
    remap(flow.hash.bucket, 12'h6B1, 12'h6B0);
    repeat (16) blockers.push_back(key_search::find(-1, -1, 0, FLAGS_PSH_ACK, 200, 255));
    set_background(BACKGROUND_FILLER);
    set_control(1);
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      gap(s, 1);
      send(s, with_flags(flow, FLAGS_SYN));
      for (int i = 0; i < 7; i++) send(s, blockers[i]);
      gap(s, 1);
      for (int i = 7; i < 16; i++) send(s, blockers[i]);
      send(s, flow);
    end
    wait_directed();
    land_inserts();
    for (int s = 0; s < SLICES; s++) begin
      send(s, flow);
      send(s, spilled);
    end
    wait_directed();
  endtask

  // Remaps landing while the scrubber ages the same bucket words
  task automatic test_scrub_remap();
    request_t even [SETS];
    int       period;
    longint   start;
    period = 100;
    for (int s = 0; s < SLICES; s++) begin
      filler[s].delete();
      while (filler[s].size() < 64) begin
        request_t key;
        key = find_key(-1, -1, -1, FLAGS_PSH_ACK);
        if (key.hash.bucket[0]) filler[s].push_back(key);
      end
    end

    // Keep every read port busy from reset on, so the scrubber waits at set 0
    set_background(BACKGROUND_FILLER);
    power_on();
    $display("scrub_remap: stale even buckets in words 0 to 63");
    for (int w = 0; w < SETS / 2; w++) remap(8'(2 * w), 12'h700 + 12'(w), 12'h600 + 12'(w));
    publish();
    if (model.oldest != 1) fail("model: version 0 did not drain");

    // Leave one idle read every period and place each remap at a different point of it
    $display("scrub_remap: remaps against scrub reads, one idle cycle in %0d", period);
    start = cycle + 200;
    filler_slot_base = start;
    filler_slot_period = period;
    for (int w = 0; w < SETS / 2; w++) begin
      longint target;

      // Hold the first scrub write of word 0 with lookups of bucket 1 while bucket 0 is remapped
      if (w == 0) begin
        for (int s = 0; s < SLICES; s++) begin
          held_filler[s] = filler[s];
          filler[s].delete();
          repeat (4) filler[s].push_back(find_key(1, -1, -1, FLAGS_PSH_ACK));
        end
        target = start + 20;
      end
      else begin
        target = start + longint'(w) * period - (w * 37) % 96;
      end
      while (cycle < target) @(negedge clk);
      remap(8'(2 * w), 12'h800 + 12'(w), 12'h700 + 12'(w));
      if (w == 0) begin
        for (int s = 0; s < SLICES; s++) filler[s] = held_filler[s];
      end
    end
    filler_slot_period = 0;
    settle();

    // Look up every even bucket in every slice
    $display("scrub_remap: look up every even bucket");
    for (int w = 0; w < SETS / 2; w++) even[w] = find_key(2 * w);
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < SETS / 2; w++) send(s, even[w]);
    end
    wait_directed();
    compare_state();
  endtask

  // Lookups reading a bucket word while it is written
  task automatic test_bucket_collision();
    request_t low [SLICES][$];
    request_t high [SLICES][$];
    power_on();
    remap(8'd90, 12'h911, 12'h911);
    remap(8'd91, 12'h921, 12'h921);
    for (int s = 0; s < SLICES; s++) begin
      repeat (4) low[s].push_back(find_key(90));
      repeat (4) high[s].push_back(find_key(91, -1, -1, FLAGS_FIN_ACK));
    end

    // Remap one half while lookups read the word every cycle
    $display("bucket_collision: remap bucket 90 under lookups of bucket 91");
    for (int s = 0; s < SLICES; s++) filler[s] = high[s];
    set_background(BACKGROUND_FILLER);
    wait_cycles(20);
    remap(8'd90, 12'h912, 12'h911);

    // Remap buckets of other words while the write of bucket 90 still waits
    $display("bucket_collision: remap buckets 92 and 95 behind the waiting write");
    remap(8'd92, 12'h933, 12'h929);
    remap(8'd95, 12'h953, 12'h949);
    for (int s = 0; s < SLICES; s++) filler[s] = low[s];
    wait_cycles(40);
    $display("bucket_collision: remap bucket 91 under lookups of bucket 90");
    remap(8'd91, 12'h922, 12'h921);
    for (int s = 0; s < SLICES; s++) begin
      filler[s] = low[s];
      foreach (high[s][i]) filler[s].push_back(high[s][i]);
    end
    wait_cycles(200);
    set_background(BACKGROUND_IDLE);
    wait_cycles(50);
    for (int s = 0; s < SLICES; s++) begin
      foreach (low[s][i]) send(s, low[s][i]);
      foreach (high[s][i]) send(s, high[s][i]);
      send(s, find_key(92));
      send(s, find_key(95));
    end
    wait_directed();

    // Age and remap under half-rate lookups
    $display("bucket_collision: ageing and remaps under half-rate lookups");
    set_control(0);
    publish();
    filler_idle_percent = 50;
    set_background(BACKGROUND_FILLER);
    set_control(1);
    wait_cycles(3000);
    for (int s = 0; s < SLICES; s++) filler[s] = high[s];
    wait_cycles(8);
    remap(8'd90, 12'h913, 12'h912);
    for (int s = 0; s < SLICES; s++) begin
      filler[s] = low[s];
      foreach (high[s][i]) filler[s].push_back(high[s][i]);
    end
    wait_cycles(1000);
    filler_idle_percent = 0;
    settle();
    for (int s = 0; s < SLICES; s++) begin
      foreach (low[s][i]) send(s, low[s][i]);
      foreach (high[s][i]) send(s, high[s][i]);
    end
    wait_directed();
    hold_second_remap();
    compare_state();
  endtask

  // Keep a remap in the second entry of the held bucket writes while APB accesses change the
  // broadcast bucket data. The second entry fills only while the first waits, and it stays only
  // if the lookups move to its word in the very next cycle, which the bench cannot see. Each
  // slice therefore moves at another offset from the aligned APB write, and over the rounds every
  // slice meets every offset of the window.
  localparam int HOLD_ROUNDS = 8;
  localparam int HOLD_SWITCH_BASE = 26;

  task automatic hold_second_remap();
    request_t first_other;
    request_t second_odd;
    bit [7:0] first_bucket;
    bit [7:0] second_even;
    int       first_word;
    int       second_word;
    int       offset;
    for (int round = 0; round < HOLD_ROUNDS; round++) begin
      first_word = 80 + 2 * round;
      second_word = 81 + 2 * round;
      first_bucket = 8'(2 * first_word + round % 2);
      second_even = 8'(2 * second_word);
      first_other = find_key(2 * first_word + 1 - round % 2);
      second_odd = find_key(second_even + 1);
      $display("bucket_collision: round %0d, remaps of buckets %0d and %0d held behind lookups", round, first_bucket, second_even);

      // Write the odd bucket of the second word, which the round writes again unchanged
      set_background(BACKGROUND_IDLE);
      remap(second_even + 8'd1, 12'hA00 + 12'(round), 12'hA00 + 12'(round));

      // Hold the first remap with lookups of the other bucket of its word
      for (int s = 0; s < SLICES; s++) begin
        filler[s].delete();
        filler[s].push_back(first_other);
      end
      set_background(BACKGROUND_FILLER);
      wait_cycles(4);
      remap(first_bucket, 12'hB00 + 12'(round), 12'hB00 + 12'(round));

      // Align to pclk, then move each slice's lookups to the second word at its own offset
      @(posedge pclk);
      #1;
      for (int s = 0; s < SLICES; s++) begin
        offset = HOLD_SWITCH_BASE + (s + round) % HOLD_ROUNDS;
        repeat (offset) send(s, first_other);
        filler[s].delete();
        filler[s].push_back(second_odd);
      end
      remap(second_even, 12'hC00 + 12'(round), 12'hC00 + 12'(round));
      remap(second_even + 8'd1, 12'hA00 + 12'(round), 12'hA00 + 12'(round));

      // Change the broadcast data with a read while the writes still wait
      read_expect(REG_ID, ID_VALUE);
      wait_cycles(8);

      // Let the writes land and read all three buckets
      set_background(BACKGROUND_IDLE);
      wait_directed();
      for (int s = 0; s < SLICES; s++) begin
        send(s, find_key(first_bucket));
        send(s, find_key(second_even));
        send(s, second_odd);
        send(s, first_other);
      end
      wait_directed();
    end
  endtask

  // Parity errors injected into the bucket table and a transit way
  task automatic test_inject();
    request_t bad [SLICES];
    request_t odd [SLICES];
    request_t aged [SLICES];
    request_t neighbour [SLICES];
    request_t set_keys [$];
    int       transit_set;
    int       spill_set;
    power_on();

    // Write bucket 80 with bad parity next to a bucket that needs ageing, and bucket 83 alone
    $display("inject: buckets 80 and 83 written with bad parity in some slices");
    remap(8'd81, 12'h8B2, 12'h8B1);
    set_control(0);
    set_inject(32'h0001_0667);
    remap(8'd80, 12'h012, 12'h012);
    set_inject(32'h0001_069A);
    remap(8'd83, 12'h034, 12'h034);
    set_inject(0);
    publish();
    if (model.oldest != 1) fail("model: version 0 did not drain");
    set_control(1);
    for (int s = 0; s < SLICES; s++) begin
      bad[s] = find_key(80);
      odd[s] = find_key(83);
      neighbour[s] = find_key(81);
      send(s, bad[s]);
      send(s, odd[s]);
      send(s, neighbour[s]);
    end
    wait_directed();
    read_expect(REG_ERRORS, 32'h8);

    // Look it up again after a full scrub pass
    $display("inject: lookups after a full scrub pass");
    settle();
    for (int s = 0; s < SLICES; s++) begin
      send(s, bad[s]);
      send(s, with_flags(bad[s], FLAGS_SYN));
      send(s, odd[s]);
      send(s, neighbour[s]);
    end
    wait_directed();

    // Rewrite the buckets
    remap(8'd80, 12'h013, 12'h013);
    remap(8'd83, 12'h035, 12'h035);
    for (int s = 0; s < SLICES; s++) begin
      send(s, bad[s]);
      send(s, odd[s]);
    end
    wait_directed();

    // Age bucket 86 while injection targets the bucket macro of some slices
    $display("inject: bucket 86 aged with injection on");
    remap(8'd86, 12'h862, 12'h861);
    close_owed();
    set_control(0);
    publish();
    if (model.oldest != 2) fail("model: version 1 did not drain");
    set_inject(32'h0001_06C3);
    set_control(1);
    settle();
    set_inject(0);
    for (int s = 0; s < SLICES; s++) begin
      aged[s] = find_key(86);
      send(s, aged[s]);
    end
    wait_directed();
    remap(8'd86, 12'h863, 12'h863);
    for (int s = 0; s < SLICES; s++) send(s, aged[s]);
    wait_directed();

    // Write the entry that lands in macro t of slice t with bad parity, for every tier macro
    $display("inject: one bad entry in each tier macro");
    transit_set = $urandom_range(SETS - 1);
    spill_set = $urandom_range(SETS - 1);
    set_keys.delete();
    while (set_keys.size() < 6) begin
      request_t key;
      key = find_key(-1, transit_set, spill_set);
      if (key.hash.bucket >= 96 && !model.shadow[key.hash.bucket].valid) begin
        set_keys.push_back(key);
        remap(key.hash.bucket, 12'h8C0 + 12'(set_keys.size()), 12'h8A0 + 12'(set_keys.size()));
      end
    end
    set_control(0);
    for (int t = 0; t < 6; t++) begin
      set_inject(32'h0001_0000 | (t << 8) | (1 << t));
      for (int s = 0; s < SLICES; s++) send(s, with_flags(set_keys[t], FLAGS_SYN));
      land_inserts();
      set_inject(0);
    end
    set_control(1);
    for (int s = 0; s < SLICES; s++) foreach (set_keys[i]) send(s, set_keys[i]);
    wait_directed();
    settle();
    for (int s = 0; s < SLICES; s++) begin
      foreach (set_keys[i]) send(s, set_keys[i]);
      foreach (set_keys[i]) send(s, with_flags(set_keys[i], FLAGS_SYN));
    end
    land_inserts();
    for (int s = 0; s < SLICES; s++) foreach (set_keys[i]) send(s, set_keys[i]);
    wait_directed();
    compare_state();
  endtask

  // Counter saturation at full scale
  // Full scale takes 2^24 count events, which no run can afford, so this run starts from a
  // counter of version 0 that the bench preloads just below full scale after the first core
  // reset (tests/counter_preload.sv, bound into the counters, with +preload_count). Real count
  // events then cross full scale. The model takes the preloaded value from COUNT 0.
  task automatic test_saturation();
    int unsigned preload;
    int          below;
    request_t    held [SLICES];
    if (!$value$plusargs("preload_count=%h", preload)) begin
      fail("saturation: the run needs +preload_count and the counter preload");
      return;
    end
    below = int'(COUNT_MAX - preload);
    if (below < SLICES || below > 64) begin
      fail($sformatf("saturation: a preload of %06h is not 8 to 64 below full scale", preload));
      return;
    end
    power_on();

    // Take over the preloaded count
    $display("saturation: counter of version 0 preloaded by the bench to %06h, %0d below full scale", preload, below);
    read_expect(REG_COUNT, preload);
    model.count[0] = preload;
    remap(8'd12, 12'h0C1, 12'h0C1);
    remap(8'd13, 12'h0D2, 12'h0D1);

    // Reach full scale exactly, the last eight events in one cycle
    $display("saturation: %0d count events up to full scale", below);
    repeat (below - SLICES) send(0, find_key(12, -1, -1, FLAGS_SYN));
    wait_directed();
    for (int s = 0; s < SLICES; s++) send(s, find_key(12, -1, -1, FLAGS_SYN));
    wait_directed();
    wait_cycles(20);
    read_expect(REG_COUNT, 32'h00FF_FFFF);
    read_expect(REG_ERRORS, 32'h0);

    // Pass full scale with eight events in one cycle
    $display("saturation: eight count events in one cycle past full scale");
    for (int s = 0; s < SLICES; s++) send(s, find_key(12, -1, -1, FLAGS_SYN));
    wait_directed();
    wait_cycles(20);
    read_expect(REG_COUNT, 32'h00FF_FFFF);
    read_expect(REG_ERRORS, 32'h4);
    if (!model.saturated[0] || model.errors != 4'b0100) fail("model: version 0 should be saturated with ERRORS bit 2 alone");

    // Close every connection that was opened
    $display("saturation: %0d closes of version 0 leave the counter at full scale", owed.size());
    close_owed();
    read_expect(REG_COUNT, 32'h00FF_FFFF);
    read_expect(REG_ERRORS, 32'h4);

    // Publish until the ring stops at version 0, with bucket 13 still in transition
    $display("saturation: version 0 stays live through a full ring of publishes");
    for (int s = 0; s < SLICES; s++) begin
      held[s] = find_key(13);
      send(s, held[s]);
    end
    wait_directed();
    for (int v = 1; v < VERSIONS - 1; v++) publish();
    wait_cycles(100);
    read_expect(REG_VERSION, 32'h0000_003E);
    read_expect(REG_STATUS, 32'h1);
    publish();
    read_expect(REG_VERSION, 32'h0000_003E);
    for (int s = 0; s < SLICES; s++) send(s, held[s]);
    wait_directed();
    compare_state();

    // Clear the counter with a core reset, then count and retire version 0 as usual
    $display("saturation: a core reset clears the saturated counter");
    core_reset_level(0);
    wait_cycles(20);
    core_reset_level(1);
    wait_core_ready();
    read_expect(REG_COUNT, 32'h0);
    read_expect(REG_ERRORS, 32'h0);
    remap(8'd12, 12'h0C3, 12'h0C3);
    for (int s = 0; s < SLICES; s++) send(s, find_key(12, -1, -1, FLAGS_SYN));
    wait_directed();
    wait_cycles(20);
    read_expect(REG_COUNT, 32'h8);
    close_owed();
    read_expect(REG_COUNT, 32'h0);
    publish();
    read_expect(REG_VERSION, 32'h0000_0101);
    read_expect(REG_ERRORS, 32'h0);
  endtask


  // Run selection
  initial begin
    model = new();
    failures = 0;
    cycle = 0;
    cycle_limit = 400000;
    rst_n = 0;
    presetn = 0;
    rst_level = 0;
    fall_cycle = 0;
    rise_cycle = 1 << 30;
    ready_seen = 0;
    ready_cycle = 0;
    ready_late_reported = 0;
    first_result_reported = 1;
    hold_new = 0;
    foreach (hold_bucket[b]) hold_bucket[b] = 0;
    close_holding = 0;
    close_word = 0;
    close_transfers = 0;
    workload_closes = 0;
    workload_new_percent = 6;
    measuring = 0;
    measure_cycles = 0;
    requests_sent = 0;
    results_checked = 0;
    apb_accesses = 0;
    filler_idle_percent = 0;
    filler_slot_period = 0;
    filler_slot_base = 0;
    close_lane_count = 0;
    publish_settles = 1;
    foreach (measure_results[s]) measure_results[s] = 0;
    foreach (background[s]) background[s] = BACKGROUND_IDLE;
    foreach (expected[s, i]) expected[s][i] = '{default: '0};
    foreach (req_valid[s]) begin
      req_valid[s] = 0;
      req_data[s] = 0;
    end
    close_valid = 0;
    close_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "reset_apb", "tiers": cycle_limit = 40000;
      "ring", "bucket_collision", "inject", "scrub_remap", "scrub_insert", "saturation": cycle_limit = 60000;
      default: cycle_limit = 90000;
    endcase
    $display("run %s, clk period %0.3f ns", test_name, clk_period);
    hash_self_test();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "registers": test_registers();
      "tiers": test_tiers();
      "connections": test_connections();
      "ring": test_ring();
      "wrap": test_wrap();
      "scrub_insert": test_scrub_insert();
      "scrub_remap": test_scrub_remap();
      "bucket_collision": test_bucket_collision();
      "inject": test_inject();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
