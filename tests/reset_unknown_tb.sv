`timescale 1ns/1ps
// Reset unknown-state testbench

module reset_unknown_tb;

  localparam int RESET_CYCLES = 40;
  localparam int READY_LIMIT = 2000;
  localparam int WINDOW_CYCLES = 64;
  localparam int DRAIN_CYCLES = 16;
  localparam int APB_LIMIT = 100;
  localparam int CONTROL_COUNT = 11;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h54450100;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;

  // Keep the APB edges away from the core edges, where the outputs are sampled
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

  // Control outputs
  string  control_name [CONTROL_COUNT];
  logic   control [CONTROL_COUNT];
  int     checked_cycles [CONTROL_COUNT];
  int     unknown_cycles [CONTROL_COUNT];
  string  first_unknown [CONTROL_COUNT];
  bit     checking = 1'b0;
  string  phase = "reset";
  longint cycle = 0;
  int     results = 0;
  int     failures = 0;

  initial begin
    for (int p = 0; p < 8; p++) begin
      control_name[p] = $sformatf("res%0d_valid", p);
    end
    control_name[8] = "close_ready";
    control_name[9] = "apb_pready";
    control_name[10] = "apb_pslverr";
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      control[p] = res_valid[p];
    end
    control[8] = close_ready;
    control[9] = apb_pready;
    control[10] = apb_pslverr;
  end

  // Sample every control output in the middle of each core cycle
  always @(negedge clk) begin
    cycle++;
    for (int p = 0; p < 8; p++) begin
      if (res_valid[p] === 1'b1) results++;
    end
    if (checking) begin
      for (int i = 0; i < CONTROL_COUNT; i++) begin
        checked_cycles[i]++;
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $sformatf("%b at cycle %0d (%s)", control[i], cycle, phase);
            $display("ERROR %s is %b at cycle %0d, phase %s", control_name[i], control[i], cycle, phase);
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // Wait whole core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send one lookup on every pipeline
  task automatic send_lookups(input logic [7:0] flags, input int serial);
    @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      req_valid[p] = 1'b1;
      req_data[p] = {flags, 8'(p + 1), 112'(serial * 8 + p) * 112'h9e3779b97f4a7c15};
    end
    @(negedge clk);
    req_valid = '0;
    req_data = '0;
  endtask

  // Read one APB register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output bit done);
    done = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int i = 0; i < APB_LIMIT && !done; i++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // Stop a run that hangs
  initial begin
    #200us;
    $display("ERROR time-out at cycle %0d, phase %s", cycle, phase);
    $fatal(1, "RESET UNKNOWN FAIL: time-out");
  end

  // Main sequence
  initial begin
    logic [31:0] read_data;
    logic        read_error;
    bit          read_done;
    int          ready_wait;

    $display("checking %0d one-bit outputs of transit_engine for X and Z", CONTROL_COUNT);

    // Hold both resets with both clocks running
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    phase = "init pass";
    $display("cycle %0d: rst_n and presetn released", cycle);

    // Wait for the initialization pass
    ready_wait = 0;
    while (close_ready !== 1'b1 && ready_wait < READY_LIMIT) begin
      wait_cycles(1);
      ready_wait++;
    end
    if (close_ready !== 1'b1) begin
      $display("ERROR close_ready did not rise within %0d cycles of the reset release", READY_LIMIT);
      failures++;
    end else begin
      $display("cycle %0d: close_ready is high, %0d cycles after the reset release", cycle, ready_wait);
    end

    // Watch an idle window
    phase = "idle";
    wait_cycles(WINDOW_CYCLES);
    $display("cycle %0d: idle window of %0d cycles done", cycle, WINDOW_CYCLES);

    // Send a few lookups on every pipeline
    phase = "lookups";
    send_lookups(8'h02, 0);
    send_lookups(8'h10, 1);
    send_lookups(8'h02, 2);
    send_lookups(8'h18, 3);
    wait_cycles(DRAIN_CYCLES);
    $display("cycle %0d: four lookups sent on each of the eight pipelines, %0d results seen", cycle, results);

    // Read the identification register
    phase = "apb read";
    apb_read(ID_ADDRESS, read_data, read_error, read_done);
    if (!read_done) begin
      $display("ERROR the APB read got no PREADY within %0d pclk cycles", APB_LIMIT);
      failures++;
    end else begin
      $display("cycle %0d: APB read of ID gave 0x%08h, PSLVERR %b", cycle, read_data, read_error);
      if (^read_data === 1'bx || read_data !== ID_VALUE || read_error !== 1'b0) begin
        $display("ERROR ID read 0x%08h with PSLVERR %b, 0x%08h expected without error", read_data, read_error, ID_VALUE);
        failures++;
      end
    end

    // Watch a last window
    phase = "after traffic";
    wait_cycles(WINDOW_CYCLES);
    checking = 1'b0;

    // Report every output
    $display("%-12s %8s %8s  %s", "output", "cycles", "unknown", "first unknown");
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_cycles[i] == 0) first_unknown[i] = "-";
      else failures++;
      $display("%-12s %8d %8d  %s", control_name[i], checked_cycles[i], unknown_cycles[i], first_unknown[i]);
    end

    if (failures == 0) begin
      $display("RESET UNKNOWN PASS");
      $finish;
    end
    $fatal(1, "RESET UNKNOWN FAIL: %0d failures", failures);
  end

endmodule
