// Table read and write ports

module table_port
  import transit_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             lookup_valid,
  input  logic [6:0]       lookup_bucket_word,
  input  logic [6:0]       lookup_transit_set,
  input  logic [6:0]       lookup_spill_set,

  input  logic             init_active,
  input  logic [6:0]       init_address,
  output logic             init_grant,

  input  logic             controller_read_request,
  input  logic [6:0]       controller_transit_set,
  input  logic [6:0]       controller_spill_set,
  output logic             controller_read_grant,
  input  logic             controller_write_request,
  input  logic [2:0]       controller_way,
  input  logic [6:0]       controller_address,
  input  logic [63:0]      controller_data,
  output logic             controller_write_grant,

  input  logic             scrub_read_request,
  input  logic [6:0]       scrub_set,
  output logic             scrub_read_grant,
  input  logic [5:0]       scrub_way_pending,
  input  logic             scrub_bucket_pending,
  input  logic [1:0]       scrub_bucket_half,
  input  logic [63:0]      scrub_bucket_data,
  output logic [5:0]       scrub_way_grant,
  output logic             scrub_bucket_grant,

  input  logic             remap_valid,
  input  logic [7:0]       remap_index,
  input  logic [11:0]      remap_current,
  input  logic [11:0]      remap_previous,
  input  logic [5:0]       remap_stamp,
  input  logic             inject_enable,
  input  logic [2:0]       inject_target,

  output logic [6:0]       bucket_read_address,
  output logic [1:0]       remap_held,
  output logic [1:0][6:0]  remap_held_address,
  output logic [1:0][1:0]  remap_held_half,
  output logic [1:0][63:0] remap_held_data,

  output logic [6:0]       read_enable,
  output logic [6:0][6:0]  read_address,
  output logic [6:0]       write_enable,
  output logic [6:0][6:0]  write_address,
  output logic [6:0][63:0] write_data,
  output logic [6:0][63:0] write_mask
);

  logic       lookup_read;
  logic       tier_read;
  logic       bucket_read;
  logic [6:0] transit_read_address;
  logic [6:0] spill_read_address;
  logic [6:0] inject_macro;

  logic [5:0][6:0] lookup_address;
  logic [5:0] tier_blocked_controller;
  logic [5:0] tier_blocked_scrub;
  logic [5:0] controller_commit;
  logic [5:0] scrub_commit;
  logic [63:0] tier_data;

  logic [1:0] remap_blocked;
  logic [1:0] remap_commit;
  logic [1:0] remap_remaining;
  logic [1:0] remap_merge;
  logic [1:0] remap_allocate;
  logic [1:0] remap_take;
  logic [1:0] remap_in_half;
  logic [31:0] remap_in_data;
  logic [1:0][1:0] half_clock;
  logic       init_bucket;
  logic       scrub_bucket_commit;

  // Give the read port to a lookup, else to an idle read
  // Lookups during the initialization pass leave the macros unread, so the pass never meets a read.
  assign lookup_read = lookup_valid && !init_active;
  assign controller_read_grant = !lookup_read && !init_active && controller_read_request;
  assign scrub_read_grant = !lookup_read && !init_active && !controller_read_request && scrub_read_request;

  assign tier_read = lookup_read || controller_read_grant || scrub_read_grant;
  assign bucket_read = lookup_read || scrub_read_grant;

  // Select read addresses
  always_comb begin
    if (lookup_read) begin
      transit_read_address = lookup_transit_set;
      spill_read_address = lookup_spill_set;
      bucket_read_address = lookup_bucket_word;
    end else if (controller_read_grant) begin
      transit_read_address = controller_transit_set;
      spill_read_address = controller_spill_set;
      bucket_read_address = scrub_set;
    end else begin
      transit_read_address = scrub_set;
      spill_read_address = scrub_set;
      bucket_read_address = scrub_set;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      read_enable[k] = tier_read;
      read_address[k] = (k < 4) ? transit_read_address : spill_read_address;
    end
    read_enable[6] = bucket_read;
    read_address[6] = bucket_read_address;
  end

  // Decode the injection target
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      inject_macro[k] = inject_enable && (inject_target == 3'(k));
    end
  end

  // Arbitrate tier writes
  // A write waits while its word is being read, because the macro returns undefined data then.
  // Only a lookup can read a word that the controller or the scrubber is writing, since neither reads while it writes and each keeps off the other's open sets.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      lookup_address[k] = (k < 4) ? lookup_transit_set : lookup_spill_set;
      tier_blocked_controller[k] = lookup_read && (lookup_address[k] == controller_address);
      tier_blocked_scrub[k] = lookup_read && (lookup_address[k] == scrub_set);
      controller_commit[k] = !init_active && controller_write_request && (controller_way == 3'(k)) && !tier_blocked_controller[k];
    end
  end

  assign controller_write_grant = |controller_commit;

  // Hold scrub writes while the controller owns the shared tier data
  // The data and address selects come from registered requests, not from the grants, to keep the read-address compare out of the wide data path.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      scrub_commit[k] = !init_active && !controller_write_request && scrub_way_pending[k] && !tier_blocked_scrub[k];
    end
  end

  assign scrub_way_grant = scrub_commit;
  assign tier_data = controller_write_request ? controller_data : 64'd0;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      write_enable[k] = init_active || controller_commit[k] || scrub_commit[k];
      write_mask[k] = '1;
      write_data[k] = {tier_data[63:60], tier_data[ENTRY_PARITY_BIT] ^ inject_macro[k], tier_data[58:0]};
      if (init_active) begin
        write_address[k] = init_address;
      end else if (controller_write_request && (controller_way == 3'(k))) begin
        write_address[k] = controller_address;
      end else begin
        write_address[k] = scrub_set;
      end
    end
  end

  // Arbitrate bucket writes
  // The scrubber does not read a word with a held remap, so only lookups can block one.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      remap_blocked[e] = lookup_read && (lookup_bucket_word == remap_held_address[e]);
    end
  end

  assign remap_commit[0] = remap_held[0] && !remap_blocked[0];
  assign remap_commit[1] = remap_held[1] && !remap_blocked[1] && !remap_commit[0];
  assign init_bucket = init_active && !(|remap_commit);
  assign scrub_bucket_commit = !init_active && !(|remap_commit) && scrub_bucket_pending && !(lookup_read && (lookup_bucket_word == scrub_set));

  assign init_grant = init_bucket;
  assign scrub_bucket_grant = scrub_bucket_commit;

  always_comb begin
    write_enable[6] = (|remap_commit) || init_bucket || scrub_bucket_commit;
    if (remap_commit[0]) begin
      write_address[6] = remap_held_address[0];
      write_data[6] = remap_held_data[0];
      write_mask[6] = {{32{remap_held_half[0][1]}}, {32{remap_held_half[0][0]}}};
    end else if (remap_commit[1]) begin
      write_address[6] = remap_held_address[1];
      write_data[6] = remap_held_data[1];
      write_mask[6] = {{32{remap_held_half[1][1]}}, {32{remap_held_half[1][0]}}};
    end else if (init_active) begin
      write_address[6] = init_address;
      write_data[6] = {inject_macro[6], 31'd0, inject_macro[6], 31'd0};
      write_mask[6] = '1;
    end else begin
      write_address[6] = scrub_set;
      write_data[6] = scrub_bucket_data;
      write_mask[6] = {{32{scrub_bucket_half[1]}}, {32{scrub_bucket_half[0]}}};
    end
  end

  // Place an accepted remap
  // Two entries are enough, because the read port blocks at most one word a cycle and so one entry always drains.
  assign remap_in_half = {remap_index[0], !remap_index[0]};
  assign remap_in_data = {make_bucket(remap_current, remap_previous, remap_stamp) ^ {inject_macro[6], 31'd0}};
  assign remap_remaining = remap_held & ~remap_commit;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      remap_merge[e] = remap_valid && remap_remaining[e] && (remap_held_address[e] == remap_index[7:1]);
    end
  end

  assign remap_allocate[0] = remap_valid && !(|remap_merge) && !remap_remaining[0];
  assign remap_allocate[1] = remap_valid && !(|remap_merge) && remap_remaining[0] && !remap_remaining[1];
  assign remap_take = remap_merge | remap_allocate;

  always_ff @(posedge clk) begin
    if (rst) begin
      remap_held <= '0;
    end else begin
      remap_held <= remap_remaining | remap_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (remap_allocate[e]) begin
        remap_held_address[e] <= remap_index[7:1];
        remap_held_half[e] <= remap_in_half;
      end else if (remap_merge[e]) begin
        remap_held_half[e] <= remap_held_half[e] | remap_in_half;
      end
    end
  end

  // Load remap halves on gated clocks
  for (genvar e = 0; e < 2; e++) begin : g_remap
    for (genvar h = 0; h < 2; h++) begin : g_half
      clock_gate u_gate (
        .clk       (clk),
        .enable    (remap_take[e] && remap_in_half[h]),
        .scan_en   (scan_en),
        .gated_clk (half_clock[e][h])
      );

      logic [31:0] data;

      always_ff @(posedge half_clock[e][h]) begin
        data <= remap_in_data;
      end

      assign remap_held_data[e][32*h +: 32] = data;
    end
  end

  // Check that no remap is lost
  always @(posedge clk) begin
    if (!rst && remap_valid) begin
      assert (|remap_take);
    end
  end

endmodule
