`timescale 1ns/10ps
// Scan shift testbench

module scan_shift_tb;

`ifdef ENGINE
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW = 128;
  localparam int MAX_CYCLES = 16384;
  localparam int CLOCKS = 2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held at 0, since only the chains are under test
`ifdef ENGINE
  transit_engine dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .req0_valid  (1'b0),
    .req0_data   (128'b0),
    .req1_valid  (1'b0),
    .req1_data   (128'b0),
    .req2_valid  (1'b0),
    .req2_data   (128'b0),
    .req3_valid  (1'b0),
    .req3_data   (128'b0),
    .req4_valid  (1'b0),
    .req4_data   (128'b0),
    .req5_valid  (1'b0),
    .req5_data   (128'b0),
    .req6_valid  (1'b0),
    .req6_data   (128'b0),
    .req7_valid  (1'b0),
    .req7_data   (128'b0),
    .close_valid (1'b0),
    .close_data  (32'b0),
    .pclk        (pclk),
    .presetn     (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  transit_slice dut (
    .clk                   (clk),
    .rst                   (1'b0),
    .req_valid             (1'b0),
    .req_data              (128'b0),
    .bcast_version         (6'b0),
    .bcast_oldest          (6'b0),
    .bcast_bucket_valid    (1'b0),
    .bcast_bucket_index    (8'b0),
    .bcast_bucket_current  (12'b0),
    .bcast_bucket_previous (12'b0),
    .bcast_bucket_stamp    (6'b0),
    .bcast_stat_select     (4'b0),
    .bcast_inject          (4'b0),
    .bcast_scrub_enable    (1'b0),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );
`endif

  // Chain table from the netlist trace: chain, clock (0 clk, 1 pclk), flops, inversions
  int chain_clock [CHAINS];
  int chain_length [CHAINS];
  int chain_inversions [CHAINS];
  logic [31:0] pattern [CHAINS];
  logic in_history [CHAINS][WINDOW];
  logic out_history [CHAINS][MAX_CYCLES];
  int failures = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int clock;
    int length;
    int inversions;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain table %s cannot be read", path);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_length[k] = -1;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d\n", chain, clock, length, inversions);
      if (count != 4 || chain < 0 || chain >= CHAINS || clock < 0 || clock >= CLOCKS
          || length < 1 || length + WINDOW > MAX_CYCLES) begin
        $display("FAIL unreadable line in chain table %s", path);
        $finish;
      end
      chain_clock[chain] = clock;
      chain_length[chain] = length;
      chain_inversions[chain] = inversions;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_length[k] < 0) begin
        $display("FAIL chain %0d is missing from the chain table", k);
        $finish;
      end
    end
  endtask

  // Step each chain's own 32-bit LFSR, so that chains carry different patterns
  function automatic logic next_bit(int k);
    logic out;
    out = pattern[k][0];
    pattern[k] = (pattern[k] >> 1) ^ (out ? 32'h80200003 : 32'h0);
    return out;
  endfunction

  function automatic string polarity(logic invert);
    if (invert) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // Count the window's bits that differ from the input at one delay and polarity
  function automatic int differences(int k, int delay, logic invert);
    int count = 0;
    for (int i = 0; i < WINDOW; i++) begin
      if (out_history[k][delay + i] !== (in_history[k][i] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Compare one chain's output with its input, delayed and inverted as the netlist says
  task automatic check_chain(int k, int cycles);
    int length;
    logic invert;
    int unknowns = 0;
    int mismatches;
    int found = -1;
    logic found_invert;
    length = chain_length[k];
    invert = (chain_inversions[k] % 2) != 0;
    for (int i = 0; i < WINDOW; i++) begin
      if (out_history[k][length + i] !== 1'b0 && out_history[k][length + i] !== 1'b1) begin
        unknowns++;
      end
    end
    mismatches = differences(k, length, invert);
    if (mismatches == 0) begin
      $display("PASS chain %0d: pattern returned after %0d clocks, %s", k, length, polarity(invert));
      return;
    end
    failures++;
    if (unknowns != 0) begin
      $display("FAIL chain %0d: scan_out[%0d] is unknown in %0d of %0d clocks after %0d shifts",
               k, k, unknowns, WINDOW, length);
    end else begin
      $display("FAIL chain %0d: %0d of %0d bits differ after %0d shifts", k, mismatches, WINDOW, length);
    end

    // Look for the delay at which the pattern did come back, to name the fault
    for (int delay = 1; delay + WINDOW <= cycles && found < 0; delay++) begin
      if (differences(k, delay, 1'b0) == 0) begin
        found = delay;
        found_invert = 1'b0;
      end else if (differences(k, delay, 1'b1) == 0) begin
        found = delay;
        found_invert = 1'b1;
      end
    end
    if (found >= 0) begin
      $display("FAIL chain %0d: the pattern returns after %0d clocks, %s, where the netlist gives %0d, %s",
               k, found, polarity(found_invert), length, polarity(invert));
    end else begin
      $display("FAIL chain %0d: the pattern does not return at any delay up to %0d clocks", k, cycles - WINDOW);
    end
  endtask

  // Shift every chain of one clock, with the other clock held low
  task automatic shift(int clock);
    int cycles = 0;
    int count = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_clock[k] == clock) begin
        count++;
        if (chain_length[k] + WINDOW > cycles) begin
          cycles = chain_length[k] + WINDOW;
        end
      end
    end
    if (count == 0) begin
      return;
    end
    if (clock == 0) begin
      $display("shifting %0d chains on clk for %0d clocks", count, cycles);
    end else begin
      $display("shifting %0d chains on pclk for %0d clocks", count, cycles);
    end

    // Send one window of pattern, then zeros
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_clock[k] == clock) begin
          out_history[k][c] = scan_out[k];
          if (c < WINDOW) begin
            in_history[k][c] = next_bit(k);
            scan_in[k] = in_history[k][c];
          end else begin
            scan_in[k] = 1'b0;
          end
        end
      end
      #5;
      if (clock == 0) begin
        clk = 1'b1;
      end else begin
        pclk = 1'b1;
      end
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      if (c % 1000 == 999) begin
        $display("  %0d clocks", c + 1);
      end
    end

    // Check each chain of this clock
    #5;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_clock[k] == clock) begin
        check_chain(k, cycles);
      end
    end
  endtask

  initial begin
    read_chains();
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = 32'h1234_5679 + 32'h9E37_79B8 * k;
    end
    #10;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift(clock);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
