module ila_engine #(
  parameter REQ_DEPTH = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         clu_req_valid,
  output wire         clu_req_ready,
  input  wire [191:0] clu_req_data,
  output wire         clu_rsp_valid,
  input  wire         clu_rsp_ready,
  output wire [183:0] clu_rsp_data,

  output wire         iss_lookup_valid,
  output wire [3:0]   iss_lookup_channel,
  output wire         iss_cfg_valid,
  input  wire         iss_grant_lookup,
  input  wire         iss_grant_cfg,
  output wire         iss_req_valid,
  output wire [155:0] iss_req_data,

  input  wire         rsp_valid,
  input  wire [191:0] rsp_data,

  input  wire [15:0]  cfg_timeout,
  input  wire         tmo_hold,

  output wire         crd_rsp_valid,
  output wire [3:0]   crd_rsp_channel,
  output wire         crd_tmo_valid,
  output wire [3:0]   crd_tmo_channel,

  output wire         evt_stale,
  output wire         evt_duplicate,
  output wire         evt_timeout
);

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  wire         allocate;
  wire [7:0]   allocate_index;
  wire [63:0]  context_write_word;
  wire         push_lookup;
  wire         push_config;
  wire [155:0] push_data;
  wire         queue_full;
  wire         hold_full;
  wire         oldest_queued;

  wire [15:0]  release_pointer;
  wire [7:0]   release_next_index;
  wire [8:0]   tag_count;
  wire         release_fire;
  wire         timeout_fire;
  wire         read_request;

  wire         oldest_valid;
  wire         write_busy;
  wire         write_hit;
  wire [3:0]   write_status;
  wire [127:0] write_result;
  wire [3:0]   oldest_status;
  wire [127:0] rob_read_data;

  wire         context_valid;
  wire [63:0]  context_word;

  eng_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clu_req_valid  (clu_req_valid),
    .clu_req_ready  (clu_req_ready),
    .clu_req_data   (clu_req_data),
    .tags_full      (tag_count[8]),
    .queue_full     (queue_full),
    .hold_full      (hold_full),
    .allocate       (allocate),
    .allocate_index (allocate_index),
    .context_word   (context_write_word),
    .push_lookup    (push_lookup),
    .push_config    (push_config),
    .push_data      (push_data)
  );

  eng_reqq #(
    .REQ_DEPTH (REQ_DEPTH)
  ) u_reqq (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .push_lookup        (push_lookup),
    .push_config        (push_config),
    .push_data          (push_data),
    .queue_full         (queue_full),
    .hold_full          (hold_full),
    .release_index      (release_pointer[7:0]),
    .oldest_queued      (oldest_queued),
    .iss_lookup_valid   (iss_lookup_valid),
    .iss_lookup_channel (iss_lookup_channel),
    .iss_cfg_valid      (iss_cfg_valid),
    .iss_grant_lookup   (iss_grant_lookup),
    .iss_grant_cfg      (iss_grant_cfg),
    .iss_req_valid      (iss_req_valid),
    .iss_req_data       (iss_req_data)
  );

  eng_ctx u_ctx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (allocate),
    .write_index  (allocate_index),
    .write_word   (context_write_word),
    .tag_count    (tag_count),
    .release_fire (release_fire),
    .head_valid   (context_valid),
    .head_word    (context_word)
  );

  eng_rob u_rob (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .release_pointer    (release_pointer),
    .release_next_index (release_next_index),
    .tag_count          (tag_count),
    .release_fire       (release_fire),
    .timeout_fire       (timeout_fire),
    .read_request       (read_request),
    .allocate           (allocate),
    .allocate_index     (allocate_index),
    .oldest_valid       (oldest_valid),
    .write_busy         (write_busy),
    .write_hit          (write_hit),
    .write_status       (write_status),
    .write_result       (write_result),
    .oldest_status      (oldest_status),
    .read_data          (rob_read_data),
    .crd_rsp_valid      (crd_rsp_valid),
    .crd_rsp_channel    (crd_rsp_channel),
    .evt_stale          (evt_stale),
    .evt_duplicate      (evt_duplicate)
  );

  eng_release u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .allocate           (allocate),
    .release_pointer    (release_pointer),
    .release_next_index (release_next_index),
    .tag_count          (tag_count),
    .release_fire       (release_fire),
    .timeout_fire       (timeout_fire),
    .read_request       (read_request),
    .oldest_valid       (oldest_valid),
    .oldest_queued      (oldest_queued),
    .write_busy         (write_busy),
    .write_hit          (write_hit),
    .write_status       (write_status),
    .write_result       (write_result),
    .oldest_status      (oldest_status),
    .read_data          (rob_read_data),
    .context_valid      (context_valid),
    .context_word       (context_word),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .clu_rsp_valid      (clu_rsp_valid),
    .clu_rsp_ready      (clu_rsp_ready),
    .clu_rsp_data       (clu_rsp_data),
    .crd_tmo_valid      (crd_tmo_valid),
    .crd_tmo_channel    (crd_tmo_channel),
    .evt_timeout        (evt_timeout)
  );

endmodule
