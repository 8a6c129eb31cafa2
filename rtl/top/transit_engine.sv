// Transit-table engine top

module transit_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req0_valid,
  input  logic [127:0] req0_data,
  input  logic         req1_valid,
  input  logic [127:0] req1_data,
  input  logic         req2_valid,
  input  logic [127:0] req2_data,
  input  logic         req3_valid,
  input  logic [127:0] req3_data,
  input  logic         req4_valid,
  input  logic [127:0] req4_data,
  input  logic         req5_valid,
  input  logic [127:0] req5_data,
  input  logic         req6_valid,
  input  logic [127:0] req6_data,
  input  logic         req7_valid,
  input  logic [127:0] req7_data,
  output logic         res0_valid,
  output logic [31:0]  res0_data,
  output logic         res1_valid,
  output logic [31:0]  res1_data,
  output logic         res2_valid,
  output logic [31:0]  res2_data,
  output logic         res3_valid,
  output logic [31:0]  res3_data,
  output logic         res4_valid,
  output logic [31:0]  res4_data,
  output logic         res5_valid,
  output logic [31:0]  res5_data,
  output logic         res6_valid,
  output logic [31:0]  res6_data,
  output logic         res7_valid,
  output logic [31:0]  res7_data,
  input  logic         close_valid,
  input  logic [31:0]  close_data,
  output logic         close_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out
);

  logic             core_reset;
  logic             core_ready;
  logic [7:0]       slice_valid;
  logic [7:0][31:0] slice_data;
  logic [7:0]       result_valid;
  logic [7:0][31:0] result_data;
  logic [7:0]       event_valid;
  logic [7:0][5:0]  event_version;
  logic [7:0]       scrub_done;
  logic [7:0][5:0]  scrub_version;
  logic [7:0][5:0]  scrub_oldest;
  logic [7:0]       init_done;
  logic [7:0][31:0] stat_data;
  logic [7:0][3:0]  slice_scan_out;
  logic [3:0]       lane_valid;
  logic [3:0][5:0]  lane_version;
  logic [5:0]       version;
  logic [5:0]       oldest;
  logic             wrapped;
  logic             version_free;
  logic             oldest_empty;
  logic             next_empty;
  logic             publish;
  logic [5:0]       count_select;
  logic [23:0]      read_count;
  logic             not_live_error;
  logic             underflow_error;
  logic             saturate_error;
  logic             bucket_valid;
  logic [7:0]       bucket_index;
  logic [11:0]      bucket_current;
  logic [11:0]      bucket_previous;
  logic [5:0]       bucket_stamp;
  logic             bucket_differs;
  logic             lookup_request;
  logic             lookup_transition;
  logic [3:0]       stat_select;
  logic             scrub_enable;
  logic [7:0]       inject_mask;
  logic [2:0]       inject_target;
  logic             inject_enable;
  logic [5:0]       bcast_version;
  logic [5:0]       bcast_oldest;
  logic             bcast_bucket_valid;
  logic [7:0]       bcast_bucket_index;
  logic [11:0]      bcast_bucket_current;
  logic [11:0]      bcast_bucket_previous;
  logic [5:0]       bcast_bucket_stamp;
  logic [3:0]       bcast_stat_select;
  logic [7:0][3:0]  bcast_inject;
  logic             bcast_scrub_enable;
  logic             apb_request;
  logic             held_write;
  logic [11:0]      held_address;
  logic [31:0]      held_wdata;
  logic             response_ack;
  logic [31:0]      response_data;
  logic             response_error;

  // Reset the core
  core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_done  (init_done),
    .core_reset (core_reset),
    .core_ready (core_ready)
  );

  // Place the slices
  transit_slice u_slice0 (
    .req_valid             (req0_valid),
    .req_data              (req0_data),
    .res_valid             (slice_valid[0]),
    .res_data              (slice_data[0]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[0]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[0]),
    .event_version         (event_version[0]),
    .scrub_done            (scrub_done[0]),
    .scrub_version         (scrub_version[0]),
    .scrub_oldest          (scrub_oldest[0]),
    .init_done             (init_done[0]),
    .stat_data             (stat_data[0]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (slice_scan_out[0])
  );

  transit_slice u_slice1 (
    .req_valid             (req1_valid),
    .req_data              (req1_data),
    .res_valid             (slice_valid[1]),
    .res_data              (slice_data[1]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[1]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[1]),
    .event_version         (event_version[1]),
    .scrub_done            (scrub_done[1]),
    .scrub_version         (scrub_version[1]),
    .scrub_oldest          (scrub_oldest[1]),
    .init_done             (init_done[1]),
    .stat_data             (stat_data[1]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (slice_scan_out[1])
  );

  transit_slice u_slice2 (
    .req_valid             (req2_valid),
    .req_data              (req2_data),
    .res_valid             (slice_valid[2]),
    .res_data              (slice_data[2]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[2]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[2]),
    .event_version         (event_version[2]),
    .scrub_done            (scrub_done[2]),
    .scrub_version         (scrub_version[2]),
    .scrub_oldest          (scrub_oldest[2]),
    .init_done             (init_done[2]),
    .stat_data             (stat_data[2]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[0]),
    .scan_out              (slice_scan_out[2])
  );

  transit_slice u_slice3 (
    .req_valid             (req3_valid),
    .req_data              (req3_data),
    .res_valid             (slice_valid[3]),
    .res_data              (slice_data[3]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[3]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[3]),
    .event_version         (event_version[3]),
    .scrub_done            (scrub_done[3]),
    .scrub_version         (scrub_version[3]),
    .scrub_oldest          (scrub_oldest[3]),
    .init_done             (init_done[3]),
    .stat_data             (stat_data[3]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[1]),
    .scan_out              (slice_scan_out[3])
  );

  transit_slice u_slice4 (
    .req_valid             (req4_valid),
    .req_data              (req4_data),
    .res_valid             (slice_valid[4]),
    .res_data              (slice_data[4]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[4]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[4]),
    .event_version         (event_version[4]),
    .scrub_done            (scrub_done[4]),
    .scrub_version         (scrub_version[4]),
    .scrub_oldest          (scrub_oldest[4]),
    .init_done             (init_done[4]),
    .stat_data             (stat_data[4]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[2]),
    .scan_out              (slice_scan_out[4])
  );

  transit_slice u_slice5 (
    .req_valid             (req5_valid),
    .req_data              (req5_data),
    .res_valid             (slice_valid[5]),
    .res_data              (slice_data[5]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[5]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[5]),
    .event_version         (event_version[5]),
    .scrub_done            (scrub_done[5]),
    .scrub_version         (scrub_version[5]),
    .scrub_oldest          (scrub_oldest[5]),
    .init_done             (init_done[5]),
    .stat_data             (stat_data[5]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[3]),
    .scan_out              (slice_scan_out[5])
  );

  transit_slice u_slice6 (
    .req_valid             (req6_valid),
    .req_data              (req6_data),
    .res_valid             (slice_valid[6]),
    .res_data              (slice_data[6]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[6]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[6]),
    .event_version         (event_version[6]),
    .scrub_done            (scrub_done[6]),
    .scrub_version         (scrub_version[6]),
    .scrub_oldest          (scrub_oldest[6]),
    .init_done             (init_done[6]),
    .stat_data             (stat_data[6]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[4]),
    .scan_out              (slice_scan_out[6])
  );

  transit_slice u_slice7 (
    .req_valid             (req7_valid),
    .req_data              (req7_data),
    .res_valid             (slice_valid[7]),
    .res_data              (slice_data[7]),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject[7]),
    .bcast_scrub_enable    (bcast_scrub_enable),
    .event_valid           (event_valid[7]),
    .event_version         (event_version[7]),
    .scrub_done            (scrub_done[7]),
    .scrub_version         (scrub_version[7]),
    .scrub_oldest          (scrub_oldest[7]),
    .init_done             (init_done[7]),
    .stat_data             (stat_data[7]),
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[5]),
    .scan_out              (slice_scan_out[7])
  );

  // Thread the slice scan chains by row
  assign scan_out[3:0] = slice_scan_out[6];
  assign scan_out[7:4] = slice_scan_out[7];
  assign scan_out[10:8] = '0;

  // Register the results
  result_registers u_result_registers (
    .clk          (clk),
    .slice_valid  (slice_valid),
    .slice_data   (slice_data),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // Drive the result pins
  assign res0_valid = result_valid[0];
  assign res0_data = result_data[0];
  assign res1_valid = result_valid[1];
  assign res1_data = result_data[1];
  assign res2_valid = result_valid[2];
  assign res2_data = result_data[2];
  assign res3_valid = result_valid[3];
  assign res3_data = result_data[3];
  assign res4_valid = result_valid[4];
  assign res4_data = result_data[4];
  assign res5_valid = result_valid[5];
  assign res5_data = result_data[5];
  assign res6_valid = result_valid[6];
  assign res6_data = result_data[6];
  assign res7_valid = result_valid[7];
  assign res7_data = result_data[7];

  // Accept close events
  close_port u_close_port (
    .clk          (clk),
    .core_reset   (core_reset),
    .core_ready   (core_ready),
    .close_valid  (close_valid),
    .close_data   (close_data),
    .close_ready  (close_ready),
    .lane_valid   (lane_valid),
    .lane_version (lane_version)
  );

  // Count live connections
  version_counters u_version_counters (
    .clk             (clk),
    .core_reset      (core_reset),
    .event_valid     (event_valid),
    .event_version   (event_version),
    .close_valid     (lane_valid),
    .close_version   (lane_version),
    .version         (version),
    .oldest          (oldest),
    .read_select     (count_select),
    .read_count      (read_count),
    .oldest_empty    (oldest_empty),
    .next_empty      (next_empty),
    .not_live_error  (not_live_error),
    .underflow_error (underflow_error),
    .saturate_error  (saturate_error)
  );

  // Control the version ring
  version_control u_version_control (
    .clk           (clk),
    .core_reset    (core_reset),
    .publish       (publish),
    .oldest_empty  (oldest_empty),
    .next_empty    (next_empty),
    .scrub_done    (scrub_done),
    .scrub_version (scrub_version),
    .scrub_oldest  (scrub_oldest),
    .version       (version),
    .oldest        (oldest),
    .wrapped       (wrapped),
    .version_free  (version_free)
  );

  // Shadow the bucket stamps
  bucket_shadow u_bucket_shadow (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .version           (version),
    .oldest            (oldest),
    .lookup_request    (lookup_request),
    .lookup_index      (bucket_index),
    .lookup_transition (lookup_transition),
    .write_valid       (bucket_valid),
    .write_index       (bucket_index),
    .write_stamp       (bucket_stamp),
    .write_differs     (bucket_differs)
  );

  // Bridge APB into the core
  apb_frontend u_apb_frontend (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_ready     (core_ready),
    .apb_request    (apb_request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .response_ack   (response_ack),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // Decode the registers
  register_file u_register_file (
    .clk               (clk),
    .core_reset        (core_reset),
    .core_ready        (core_ready),
    .apb_request       (apb_request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .response_ack      (response_ack),
    .response_data     (response_data),
    .response_error    (response_error),
    .version           (version),
    .oldest            (oldest),
    .wrapped           (wrapped),
    .version_free      (version_free),
    .publish           (publish),
    .bucket_valid      (bucket_valid),
    .bucket_index      (bucket_index),
    .bucket_current    (bucket_current),
    .bucket_previous   (bucket_previous),
    .bucket_stamp      (bucket_stamp),
    .bucket_differs    (bucket_differs),
    .lookup_request    (lookup_request),
    .lookup_transition (lookup_transition),
    .count_select      (count_select),
    .read_count        (read_count),
    .stat_select       (stat_select),
    .stat_data         (stat_data),
    .not_live_error    (not_live_error),
    .underflow_error   (underflow_error),
    .saturate_error    (saturate_error),
    .scrub_enable      (scrub_enable),
    .inject_mask       (inject_mask),
    .inject_target     (inject_target),
    .inject_enable     (inject_enable)
  );

  // Broadcast to the slices
  broadcast_registers u_broadcast_registers (
    .clk                   (clk),
    .core_reset            (core_reset),
    .version               (version),
    .oldest                (oldest),
    .bucket_valid          (bucket_valid),
    .bucket_index          (bucket_index),
    .bucket_current        (bucket_current),
    .bucket_previous       (bucket_previous),
    .bucket_stamp          (bucket_stamp),
    .stat_select           (stat_select),
    .inject_mask           (inject_mask),
    .inject_target         (inject_target),
    .inject_enable         (inject_enable),
    .scrub_enable          (scrub_enable),
    .bcast_version         (bcast_version),
    .bcast_oldest          (bcast_oldest),
    .bcast_bucket_valid    (bcast_bucket_valid),
    .bcast_bucket_index    (bcast_bucket_index),
    .bcast_bucket_current  (bcast_bucket_current),
    .bcast_bucket_previous (bcast_bucket_previous),
    .bcast_bucket_stamp    (bcast_bucket_stamp),
    .bcast_stat_select     (bcast_stat_select),
    .bcast_inject          (bcast_inject),
    .bcast_scrub_enable    (bcast_scrub_enable)
  );

endmodule
