// Transit table slice

module transit_slice
  import transit_pkg::*;
(
  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic [5:0]   bcast_version,
  input  logic [5:0]   bcast_oldest,
  input  logic         bcast_bucket_valid,
  input  logic [7:0]   bcast_bucket_index,
  input  logic [11:0]  bcast_bucket_current,
  input  logic [11:0]  bcast_bucket_previous,
  input  logic [5:0]   bcast_bucket_stamp,
  input  logic [3:0]   bcast_stat_select,
  input  logic [3:0]   bcast_inject,
  input  logic         bcast_scrub_enable,
  output logic         event_valid,
  output logic [5:0]   event_version,
  output logic         scrub_done,
  output logic [5:0]   scrub_version,
  output logic [5:0]   scrub_oldest,
  output logic         init_done,
  output logic [31:0]  stat_data,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic reset;

  // Broadcast
  logic [5:0]  early_version;
  logic [5:0]  early_oldest;
  logic [5:0]  version;
  logic [5:0]  oldest;
  logic        remap_valid;
  logic [7:0]  remap_index;
  logic [11:0] remap_current;
  logic [11:0] remap_previous;
  logic [5:0]  remap_stamp;
  logic [3:0]  stat_select;
  logic        inject_enable;
  logic [2:0]  inject_target;
  logic        scrub_enable;

  // Request and hash stages
  logic         request_valid;
  logic [127:0] request_data;
  logic         lookup_valid;
  logic         lookup_new;
  logic [7:0]   lookup_bucket;
  logic [6:0]   lookup_transit_set;
  logic [6:0]   lookup_spill_set;
  logic [39:0]  lookup_tag;

  // Read stage
  logic        read_valid;
  logic        read_skip;
  logic [39:0] read_tag;
  logic [6:0]  read_transit_set;
  logic [6:0]  read_spill_set;
  logic [6:0]  bucket_read_address;

  // Match stage
  logic             match_valid;
  logic             match_skip;
  logic             match_new;
  logic [7:0]       match_bucket;
  logic [6:0]       match_transit_set;
  logic [6:0]       match_spill_set;
  logic [39:0]      match_tag;
  logic [5:0]       match_version;
  logic [5:0]       way_tag_equal;
  logic [5:0]       way_valid;
  logic [5:0]       way_parity_ok;
  logic [5:0]       way_newer;
  logic [71:0]      way_backend;
  logic [35:0]      way_version;
  logic [63:0]      bucket_word;
  logic [1:0]       bucket_parity_ok;
  logic [1:0]       bucket_newer;
  logic [1:0]       bucket_differs;
  logic [5:0]       match_stamp;

  // Pending queue
  logic        pending_hit;
  logic [11:0] pending_backend;
  logic [5:0]  pending_version;
  logic        queue_full;
  logic        head_valid;
  logic [39:0] head_tag;
  logic [6:0]  head_transit_set;
  logic [6:0]  head_spill_set;
  logic [11:0] head_backend;
  logic [5:0]  head_version;
  logic        push;
  logic [11:0] push_backend;
  logic [5:0]  push_stamp;
  logic        pop;

  // Controller
  logic        controller_read_request;
  logic        controller_read_grant;
  logic        controller_open;
  logic        controller_write_request;
  logic [2:0]  controller_way;
  logic [6:0]  controller_address;
  logic [63:0] controller_data;
  logic        controller_write_grant;
  logic        insert_drop;

  // Scrubber
  logic        scrub_read_request;
  logic        scrub_read_grant;
  logic        scrub_open;
  logic [6:0]  scrub_set;
  logic [5:0]  scrub_way_pending;
  logic        scrub_bucket_pending;
  logic [1:0]  scrub_bucket_half;
  logic [63:0] scrub_bucket_data;
  logic [5:0]  scrub_way_grant;
  logic        scrub_bucket_grant;
  logic [2:0]  free_count;
  logic [3:0]  error_count;

  // Initialization
  logic       init_active;
  logic [6:0] init_address;
  logic       init_grant;

  // Held bucket writes
  logic [1:0]       remap_held;
  logic [1:0][6:0]  remap_held_address;
  logic [1:0][1:0]  remap_held_half;
  logic [1:0][63:0] remap_held_data;

  // Macro pins
  logic [6:0]       read_enable;
  logic [6:0][6:0]  read_address;
  logic [6:0][63:0] read_data;
  logic [6:0]       write_enable;
  logic [6:0][6:0]  write_address;
  logic [6:0][63:0] write_data;
  logic [6:0][63:0] write_mask;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  assign scan_out = 4'd0;

  slice_broadcast u_broadcast (
    .clk                   (clk),
    .rst                   (reset),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .early_version         (early_version),
    .early_oldest          (early_oldest),
    .version               (version),
    .oldest                (oldest),
    .remap_valid           (remap_valid),
    .remap_index           (remap_index),
    .remap_current         (remap_current),
    .remap_previous        (remap_previous),
    .remap_stamp           (remap_stamp),
    .stat_select           (stat_select),
    .inject_enable         (inject_enable),
    .inject_target         (inject_target),
    .scrub_enable          (scrub_enable)
  );

  slice_request u_request (
    .clk           (clk),
    .rst           (reset),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .request_valid (request_valid),
    .request_data  (request_data)
  );

  slice_hash u_hash (
    .clk                (clk),
    .rst                (reset),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .lookup_valid       (lookup_valid),
    .lookup_new         (lookup_new),
    .lookup_bucket      (lookup_bucket),
    .lookup_transit_set (lookup_transit_set),
    .lookup_spill_set   (lookup_spill_set),
    .lookup_tag         (lookup_tag)
  );

  table_init u_init (
    .clk         (clk),
    .rst         (reset),
    .write_grant (init_grant),
    .active      (init_active),
    .address     (init_address),
    .init_done   (init_done)
  );

  table_port u_port (
    .clk                      (clk),
    .rst                      (reset),
    .scan_en                  (scan_en),
    .lookup_valid             (lookup_valid),
    .lookup_bucket_word       (lookup_bucket[7:1]),
    .lookup_transit_set       (lookup_transit_set),
    .lookup_spill_set         (lookup_spill_set),
    .init_active              (init_active),
    .init_address             (init_address),
    .init_grant               (init_grant),
    .controller_read_request  (controller_read_request),
    .controller_transit_set   (head_transit_set),
    .controller_spill_set     (head_spill_set),
    .controller_read_grant    (controller_read_grant),
    .controller_write_request (controller_write_request),
    .controller_way           (controller_way),
    .controller_address       (controller_address),
    .controller_data          (controller_data),
    .controller_write_grant   (controller_write_grant),
    .scrub_read_request       (scrub_read_request),
    .scrub_set                (scrub_set),
    .scrub_read_grant         (scrub_read_grant),
    .scrub_way_pending        (scrub_way_pending),
    .scrub_bucket_pending     (scrub_bucket_pending),
    .scrub_bucket_half        (scrub_bucket_half),
    .scrub_bucket_data        (scrub_bucket_data),
    .scrub_way_grant          (scrub_way_grant),
    .scrub_bucket_grant       (scrub_bucket_grant),
    .remap_valid              (remap_valid),
    .remap_index              (remap_index),
    .remap_current            (remap_current),
    .remap_previous           (remap_previous),
    .remap_stamp              (remap_stamp),
    .inject_enable            (inject_enable),
    .inject_target            (inject_target),
    .bucket_read_address      (bucket_read_address),
    .remap_held               (remap_held),
    .remap_held_address       (remap_held_address),
    .remap_held_half          (remap_held_half),
    .remap_held_data          (remap_held_data),
    .read_enable              (read_enable),
    .read_address             (read_address),
    .write_enable             (write_enable),
    .write_address            (write_address),
    .write_data               (write_data),
    .write_mask               (write_mask)
  );

  // Connect transit ways
  table_ram u_transit0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  table_ram u_transit1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  table_ram u_transit2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  table_ram u_transit3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  // Connect spill ways
  table_ram u_spill0 (
    .clk           (clk),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .write_mask    (write_mask[4])
  );

  table_ram u_spill1 (
    .clk           (clk),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .write_mask    (write_mask[5])
  );

  // Connect bucket table
  table_ram u_bucket (
    .clk           (clk),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .write_mask    (write_mask[6])
  );

  tier_match u_match (
    .clk                 (clk),
    .rst                 (reset),
    .version             (version),
    .oldest              (oldest),
    .lookup_valid        (lookup_valid),
    .lookup_skip         (init_active),
    .lookup_new          (lookup_new),
    .lookup_bucket       (lookup_bucket),
    .lookup_transit_set  (lookup_transit_set),
    .lookup_spill_set    (lookup_spill_set),
    .lookup_tag          (lookup_tag),
    .bucket_read_address (bucket_read_address),
    .way_data            (read_data[5:0]),
    .bucket_data         (read_data[6]),
    .held_valid          ({scrub_bucket_pending, remap_held}),
    .held_address        ({scrub_set, remap_held_address}),
    .held_half           ({scrub_bucket_half, remap_held_half}),
    .held_data           ({scrub_bucket_data, remap_held_data}),
    .read_valid          (read_valid),
    .read_skip           (read_skip),
    .read_tag            (read_tag),
    .read_transit_set    (read_transit_set),
    .read_spill_set      (read_spill_set),
    .match_valid         (match_valid),
    .match_skip          (match_skip),
    .match_new           (match_new),
    .match_bucket        (match_bucket),
    .match_transit_set   (match_transit_set),
    .match_spill_set     (match_spill_set),
    .match_tag           (match_tag),
    .match_version       (match_version),
    .way_tag_equal       (way_tag_equal),
    .way_valid           (way_valid),
    .way_parity_ok       (way_parity_ok),
    .way_newer           (way_newer),
    .way_backend         (way_backend),
    .way_version         (way_version),
    .bucket_word         (bucket_word),
    .bucket_parity_ok    (bucket_parity_ok),
    .bucket_newer        (bucket_newer),
    .bucket_differs      (bucket_differs)
  );

  // Select the stamp of the lookup ahead
  assign match_stamp = match_bucket[0] ? bucket_word[56 +: 6] : bucket_word[24 +: 6];

  pending_queue u_queue (
    .clk                (clk),
    .rst                (reset),
    .scan_en            (scan_en),
    .early_version      (early_version),
    .early_oldest       (early_oldest),
    .version            (version),
    .oldest             (oldest),
    .lookup_valid       (read_valid && !read_skip),
    .lookup_tag         (read_tag),
    .lookup_transit_set (read_transit_set),
    .lookup_spill_set   (read_spill_set),
    .ahead_tag          (match_tag),
    .ahead_transit_set  (match_transit_set),
    .ahead_spill_set    (match_spill_set),
    .ahead_stamp        (match_stamp),
    .push               (push),
    .push_backend       (push_backend),
    .push_version       (push_stamp),
    .pop                (pop),
    .pending_hit        (pending_hit),
    .pending_backend    (pending_backend),
    .pending_version    (pending_version),
    .full               (queue_full),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_transit_set   (head_transit_set),
    .head_spill_set     (head_spill_set),
    .head_backend       (head_backend),
    .head_version       (head_version)
  );

  slice_decision u_decision (
    .clk              (clk),
    .rst              (reset),
    .match_valid      (match_valid),
    .match_skip       (match_skip),
    .match_new        (match_new),
    .match_bucket     (match_bucket),
    .match_version    (match_version),
    .way_tag_equal    (way_tag_equal),
    .way_valid        (way_valid),
    .way_parity_ok    (way_parity_ok),
    .way_newer        (way_newer),
    .way_backend      (way_backend),
    .way_version      (way_version),
    .bucket_body      ({bucket_word[62:32], bucket_word[30:0]}),
    .bucket_parity_ok (bucket_parity_ok),
    .bucket_newer     (bucket_newer),
    .bucket_differs   (bucket_differs),
    .pending_hit      (pending_hit),
    .pending_backend  (pending_backend),
    .pending_version  (pending_version),
    .queue_full       (queue_full),
    .push             (push),
    .push_backend     (push_backend),
    .push_stamp       (push_stamp),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .event_valid      (event_valid),
    .event_version    (event_version)
  );

  insert_controller u_controller (
    .clk              (clk),
    .rst              (reset),
    .init_active      (init_active),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_transit_set (head_transit_set),
    .head_spill_set   (head_spill_set),
    .head_backend     (head_backend),
    .head_version     (head_version),
    .version          (version),
    .oldest           (oldest),
    .scrub_open       (scrub_open),
    .scrub_set        (scrub_set),
    .read_request     (controller_read_request),
    .read_grant       (controller_read_grant),
    .way_valid        (way_valid),
    .way_parity_ok    (way_parity_ok),
    .way_newer        (way_newer),
    .open             (controller_open),
    .write_request    (controller_write_request),
    .write_way        (controller_way),
    .write_address    (controller_address),
    .write_data       (controller_data),
    .write_grant      (controller_write_grant),
    .pop              (pop),
    .insert_drop      (insert_drop)
  );

  scrubber u_scrubber (
    .clk                    (clk),
    .rst                    (reset),
    .scan_en                (scan_en),
    .init_done              (init_done),
    .scrub_enable           (scrub_enable),
    .version                (version),
    .oldest                 (oldest),
    .inject_bucket          (inject_enable && (inject_target == TARGET_BUCKET)),
    .controller_open        (controller_open),
    .controller_transit_set (head_transit_set),
    .controller_spill_set   (head_spill_set),
    .remap_valid            (remap_valid),
    .remap_word             (remap_index[7:1]),
    .remap_held             (remap_held),
    .remap_held_address     (remap_held_address),
    .read_request           (scrub_read_request),
    .read_grant             (scrub_read_grant),
    .way_valid              (way_valid),
    .way_parity_ok          (way_parity_ok),
    .way_newer              (way_newer),
    .bucket_word            (bucket_word),
    .bucket_parity_ok       (bucket_parity_ok),
    .bucket_newer           (bucket_newer),
    .bucket_differs         (bucket_differs),
    .open                   (scrub_open),
    .set                    (scrub_set),
    .way_pending            (scrub_way_pending),
    .bucket_pending         (scrub_bucket_pending),
    .bucket_half            (scrub_bucket_half),
    .bucket_data            (scrub_bucket_data),
    .way_grant              (scrub_way_grant),
    .bucket_grant           (scrub_bucket_grant),
    .free_count             (free_count),
    .error_count            (error_count),
    .scrub_done             (scrub_done),
    .scrub_version          (scrub_version),
    .scrub_oldest           (scrub_oldest)
  );

  slice_statistics u_statistics (
    .clk         (clk),
    .rst         (reset),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_tier    (res_data[RESULT_TIER_OFFSET +: RESULT_TIER_WIDTH]),
    .event_valid (event_valid),
    .insert_drop (insert_drop),
    .free_count  (free_count),
    .error_count (error_count),
    .stat_select (stat_select),
    .stat_data   (stat_data)
  );

  // Check that the controller and the scrubber never hold one set
  always @(posedge clk) begin
    if (!reset && controller_open && scrub_open) begin
      assert ((scrub_set != head_transit_set) && (scrub_set != head_spill_set));
    end
  end

endmodule
