// Bucket stamp shadow

module bucket_shadow
  import transit_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [5:0]  version,
  input  logic [5:0]  oldest,
  input  logic        lookup_request,
  input  logic [7:0]  lookup_index,
  output logic        lookup_transition,
  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [5:0]  write_stamp,
  input  logic        write_differs
);

  logic [255:0]      entry_differs;
  logic [255:0][5:0] entry_stamp;
  logic [7:0]        age_index;
  logic [7:0]        select_index;
  logic [7:0]        read_index_q;
  logic              read_differs;
  logic [5:0]        read_stamp;
  logic              read_differs_q;
  logic [5:0]        read_stamp_q;
  logic              read_written_q;
  logic              read_newer;
  logic              clear_valid;
  logic [7:0]        clear_index;
  logic [5:0]        clear_stamp;
  logic              age_clear;
  logic [7:0]        update_index;
  logic              row_differs;
  logic [5:0]        row_stamp;

  // Select the lookup or the ageing walk
  // The index is registered ahead of the 256-way read so that the read has the whole cycle.
  always_ff @(posedge clk) begin
    select_index <= lookup_request ? lookup_index : age_index;
  end

  // Step the ageing walk
  always_ff @(posedge clk) begin
    if (core_reset) begin
      age_index <= '0;
    end else if (~lookup_request) begin
      age_index <= age_index + 8'd1;
    end
  end

  // Read one entry
  always_comb begin
    read_differs = 1'b0;
    read_stamp = '0;
    for (int b = 0; b < 256; b++) begin
      if (select_index == 8'(b)) begin
        read_differs = entry_differs[b];
        read_stamp = entry_stamp[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= select_index;
    read_differs_q <= read_differs;
    read_stamp_q <= read_stamp;
    read_written_q <= write_valid & (write_index == select_index);
  end

  // Judge the entry read
  // The lookup result is registered, because the shadow sits at the west end of the strip, away
  // from the register file, which samples it only after its access wait.
  assign read_newer = newer(read_stamp_q, version, oldest);

  always_ff @(posedge clk) begin
    lookup_transition <= read_differs_q & read_newer;
  end

  // Age an entry whose stamp has retired
  // A clear is dropped when a write reaches the entry after its read or in the same cycle,
  // and the walk comes back to that entry on its next round.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= read_differs_q & ~read_newer & ~read_written_q
                   & ~(write_valid & (write_index == read_index_q));
    end
    clear_index <= read_index_q;
    clear_stamp <= read_stamp_q;
  end

  assign age_clear = clear_valid & ~write_valid;

  // Share one index between writes and clears
  assign update_index = write_valid ? write_index : clear_index;

  // Form the row data
  // A clear writes the stamp back as it was read, so one row enable covers both fields.
  assign row_differs = ~core_reset & write_valid & write_differs;
  assign row_stamp = write_valid ? write_stamp : clear_stamp;

  // Store the rows behind their own clock gates
  // A row clock runs only for a write, a clear or the reset, so each row needs no load mux.
  for (genvar b = 0; b < 256; b++) begin : g_row
    logic       row_clock;
    logic       stored_differs;
    logic [5:0] stored_stamp;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (core_reset | ((write_valid | age_clear) & (update_index == 8'(b)))),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored_differs <= row_differs;
      stored_stamp <= row_stamp;
    end

    assign entry_differs[b] = stored_differs;
    assign entry_stamp[b] = stored_stamp;
  end

endmodule
