module ila_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clu0_req_valid,
  output wire         clu0_req_ready,
  input  wire [191:0] clu0_req_data,
  output wire         clu0_rsp_valid,
  input  wire         clu0_rsp_ready,
  output wire [183:0] clu0_rsp_data,
  input  wire         clu1_req_valid,
  output wire         clu1_req_ready,
  input  wire [191:0] clu1_req_data,
  output wire         clu1_rsp_valid,
  input  wire         clu1_rsp_ready,
  output wire [183:0] clu1_rsp_data,
  input  wire         clu2_req_valid,
  output wire         clu2_req_ready,
  input  wire [191:0] clu2_req_data,
  output wire         clu2_rsp_valid,
  input  wire         clu2_rsp_ready,
  output wire [183:0] clu2_rsp_data,
  input  wire         clu3_req_valid,
  output wire         clu3_req_ready,
  input  wire [191:0] clu3_req_data,
  output wire         clu3_rsp_valid,
  input  wire         clu3_rsp_ready,
  output wire [183:0] clu3_rsp_data,
  input  wire         clu4_req_valid,
  output wire         clu4_req_ready,
  input  wire [191:0] clu4_req_data,
  output wire         clu4_rsp_valid,
  input  wire         clu4_rsp_ready,
  output wire [183:0] clu4_rsp_data,
  input  wire         clu5_req_valid,
  output wire         clu5_req_ready,
  input  wire [191:0] clu5_req_data,
  output wire         clu5_rsp_valid,
  input  wire         clu5_rsp_ready,
  output wire [183:0] clu5_rsp_data,
  input  wire         clu6_req_valid,
  output wire         clu6_req_ready,
  input  wire [191:0] clu6_req_data,
  output wire         clu6_rsp_valid,
  input  wire         clu6_rsp_ready,
  output wire [183:0] clu6_rsp_data,
  input  wire         clu7_req_valid,
  output wire         clu7_req_ready,
  input  wire [191:0] clu7_req_data,
  output wire         clu7_rsp_valid,
  input  wire         clu7_rsp_ready,
  output wire [183:0] clu7_rsp_data,
  output wire [127:0] pcs_tx_data,
  output wire [1:0]   pcs_tx_ctl,
  input  wire         pcs_tx_ready,
  input  wire [127:0] pcs_rx_data,
  input  wire [1:0]   pcs_rx_ctl,
  input  wire         pcs_rx_valid,
  input  wire [511:0] pt_in_data,
  output wire [511:0] pt_out_data,
  input  wire         scan_en,
  // chains 32 to 36 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [36:0]  scan_out
);

  localparam FIFO_DEPTH = 8;
  localparam ANSWER_DEPTH = 4;

  // reset
  wire [7:0]   engine_rst_n;
  wire         top_rst_n;
  wire         drain;
  wire         tmo_hold;

  // issue
  wire [7:0]    iss_lookup_valid;
  wire [31:0]   iss_lookup_channel;
  wire [7:0]    iss_cfg_valid;
  wire [7:0]    iss_grant_lookup;
  wire [7:0]    iss_grant_cfg;
  wire [7:0]    iss_req_valid;
  wire [1247:0] iss_req_data;
  wire [7:0]    crd_rsp_valid;
  wire [31:0]   crd_rsp_channel;
  wire [7:0]    crd_tmo_valid;
  wire [31:0]   crd_tmo_channel;
  wire [143:0]  outstanding;
  wire          fifo_pop;
  wire          answer_pop;

  // request path
  wire         path_valid;
  wire [2:0]   path_engine;
  wire [155:0] path_data;
  wire         path_cfg = path_data[155:148] == 8'hFF;

  // responses
  wire         link_valid;
  wire [2:0]   link_engine;
  wire [3:0]   link_status;
  wire [3:0]   link_channel;
  wire [15:0]  link_tag;
  wire [127:0] link_result;
  wire         unknown_engine;
  wire         crc_error;
  wire [1:0]   framing_errors;
  wire         answer_valid;
  wire [2:0]   answer_engine;
  wire [3:0]   answer_status;
  wire [3:0]   answer_channel;
  wire [15:0]  answer_tag;
  wire [31:0]  answer_value;
  wire         answer_take;
  wire [7:0]   rsp_valid;
  wire [191:0] rsp_data;

  // settings and events
  wire [127:0] limit;
  wire [1:0]   burst_size;
  wire [15:0]  cfg_timeout;
  wire [15:0]  drain_cycles;
  wire [7:0]   evt_stale;
  wire [7:0]   evt_duplicate;
  wire [7:0]   evt_timeout;

  assign scan_out[36:32] = 5'd0;

  top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pcs_tx_ready (pcs_tx_ready),
    .drain_cycles (drain_cycles),
    .engine_rst_n (engine_rst_n),
    .top_rst_n    (top_rst_n),
    .drain        (drain),
    .tmo_hold     (tmo_hold)
  );

  top_pass u_pass (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  top_issue #(
    .FIFO_DEPTH   (FIFO_DEPTH),
    .ANSWER_DEPTH (ANSWER_DEPTH)
  ) u_issue (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .drain           (drain),
    .lookup_valid    (iss_lookup_valid),
    .lookup_channel  (iss_lookup_channel),
    .cfg_valid       (iss_cfg_valid),
    .grant_lookup    (iss_grant_lookup),
    .grant_cfg       (iss_grant_cfg),
    .limit           (limit),
    .crd_rsp_valid   (crd_rsp_valid),
    .crd_rsp_channel (crd_rsp_channel),
    .crd_tmo_valid   (crd_tmo_valid),
    .crd_tmo_channel (crd_tmo_channel),
    .fifo_pop        (fifo_pop),
    .answer_pop      (answer_pop),
    .outstanding     (outstanding)
  );

  top_reqpath u_reqpath (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .req_valid   (iss_req_valid),
    .req_data    (iss_req_data),
    .path_valid  (path_valid),
    .path_engine (path_engine),
    .path_data   (path_data)
  );

  top_txpack #(
    .DEPTH (FIFO_DEPTH)
  ) u_txpack (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .push         (path_valid & !path_cfg),
    .push_engine  (path_engine),
    .push_data    (path_data),
    .burst_size   (burst_size),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_ctl   (pcs_tx_ctl),
    .fifo_pop     (fifo_pop)
  );

  top_rxparse u_rxparse (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .drain          (drain),
    .pcs_rx_data    (pcs_rx_data),
    .pcs_rx_ctl     (pcs_rx_ctl),
    .pcs_rx_valid   (pcs_rx_valid),
    .link_valid     (link_valid),
    .link_engine    (link_engine),
    .link_status    (link_status),
    .link_channel   (link_channel),
    .link_tag       (link_tag),
    .link_result    (link_result),
    .unknown_engine (unknown_engine),
    .crc_error      (crc_error),
    .framing_errors (framing_errors)
  );

  top_cfg #(
    .ANSWER_DEPTH (ANSWER_DEPTH)
  ) u_cfg (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .cmd_valid      (path_valid & path_cfg),
    .cmd_engine     (path_engine),
    .cmd_channel    (path_data[147:144]),
    .cmd_tag        (path_data[143:128]),
    .cmd_command    (path_data[127:120]),
    .cmd_address    (path_data[119:112]),
    .cmd_data       (path_data[31:0]),
    .evt_stale      (evt_stale),
    .evt_duplicate  (evt_duplicate),
    .evt_timeout    (evt_timeout),
    .crc_error      (crc_error),
    .framing_errors (framing_errors),
    .unknown_engine (unknown_engine),
    .outstanding    (outstanding),
    .answer_take    (answer_take),
    .limit          (limit),
    .burst_size     (burst_size),
    .timeout        (cfg_timeout),
    .drain_cycles   (drain_cycles),
    .answer_valid   (answer_valid),
    .answer_engine  (answer_engine),
    .answer_status  (answer_status),
    .answer_channel (answer_channel),
    .answer_tag     (answer_tag),
    .answer_value   (answer_value),
    .answer_pop     (answer_pop)
  );

  top_rsproute u_rsproute (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .link_valid     (link_valid),
    .link_engine    (link_engine),
    .link_status    (link_status),
    .link_channel   (link_channel),
    .link_tag       (link_tag),
    .link_result    (link_result),
    .answer_valid   (answer_valid),
    .answer_engine  (answer_engine),
    .answer_status  (answer_status),
    .answer_channel (answer_channel),
    .answer_tag     (answer_tag),
    .answer_value   (answer_value),
    .answer_take    (answer_take),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

  // engines, north row 0 to 3 and south row 4 to 7, west to east

  ila_engine u_eng0 (
    .clk                (clk),
    .rst_n              (engine_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .clu_req_valid      (clu0_req_valid),
    .clu_req_ready      (clu0_req_ready),
    .clu_req_data       (clu0_req_data),
    .clu_rsp_valid      (clu0_rsp_valid),
    .clu_rsp_ready      (clu0_rsp_ready),
    .clu_rsp_data       (clu0_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[0]),
    .iss_lookup_channel (iss_lookup_channel[3:0]),
    .iss_cfg_valid      (iss_cfg_valid[0]),
    .iss_grant_lookup   (iss_grant_lookup[0]),
    .iss_grant_cfg      (iss_grant_cfg[0]),
    .iss_req_valid      (iss_req_valid[0]),
    .iss_req_data       (iss_req_data[155:0]),
    .rsp_valid          (rsp_valid[0]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[0]),
    .crd_rsp_channel    (crd_rsp_channel[3:0]),
    .crd_tmo_valid      (crd_tmo_valid[0]),
    .crd_tmo_channel    (crd_tmo_channel[3:0]),
    .evt_stale          (evt_stale[0]),
    .evt_duplicate      (evt_duplicate[0]),
    .evt_timeout        (evt_timeout[0])
  );

  ila_engine u_eng1 (
    .clk                (clk),
    .rst_n              (engine_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .clu_req_valid      (clu1_req_valid),
    .clu_req_ready      (clu1_req_ready),
    .clu_req_data       (clu1_req_data),
    .clu_rsp_valid      (clu1_rsp_valid),
    .clu_rsp_ready      (clu1_rsp_ready),
    .clu_rsp_data       (clu1_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[1]),
    .iss_lookup_channel (iss_lookup_channel[7:4]),
    .iss_cfg_valid      (iss_cfg_valid[1]),
    .iss_grant_lookup   (iss_grant_lookup[1]),
    .iss_grant_cfg      (iss_grant_cfg[1]),
    .iss_req_valid      (iss_req_valid[1]),
    .iss_req_data       (iss_req_data[311:156]),
    .rsp_valid          (rsp_valid[1]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[1]),
    .crd_rsp_channel    (crd_rsp_channel[7:4]),
    .crd_tmo_valid      (crd_tmo_valid[1]),
    .crd_tmo_channel    (crd_tmo_channel[7:4]),
    .evt_stale          (evt_stale[1]),
    .evt_duplicate      (evt_duplicate[1]),
    .evt_timeout        (evt_timeout[1])
  );

  ila_engine u_eng2 (
    .clk                (clk),
    .rst_n              (engine_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .clu_req_valid      (clu2_req_valid),
    .clu_req_ready      (clu2_req_ready),
    .clu_req_data       (clu2_req_data),
    .clu_rsp_valid      (clu2_rsp_valid),
    .clu_rsp_ready      (clu2_rsp_ready),
    .clu_rsp_data       (clu2_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[2]),
    .iss_lookup_channel (iss_lookup_channel[11:8]),
    .iss_cfg_valid      (iss_cfg_valid[2]),
    .iss_grant_lookup   (iss_grant_lookup[2]),
    .iss_grant_cfg      (iss_grant_cfg[2]),
    .iss_req_valid      (iss_req_valid[2]),
    .iss_req_data       (iss_req_data[467:312]),
    .rsp_valid          (rsp_valid[2]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[2]),
    .crd_rsp_channel    (crd_rsp_channel[11:8]),
    .crd_tmo_valid      (crd_tmo_valid[2]),
    .crd_tmo_channel    (crd_tmo_channel[11:8]),
    .evt_stale          (evt_stale[2]),
    .evt_duplicate      (evt_duplicate[2]),
    .evt_timeout        (evt_timeout[2])
  );

  ila_engine u_eng3 (
    .clk                (clk),
    .rst_n              (engine_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .clu_req_valid      (clu3_req_valid),
    .clu_req_ready      (clu3_req_ready),
    .clu_req_data       (clu3_req_data),
    .clu_rsp_valid      (clu3_rsp_valid),
    .clu_rsp_ready      (clu3_rsp_ready),
    .clu_rsp_data       (clu3_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[3]),
    .iss_lookup_channel (iss_lookup_channel[15:12]),
    .iss_cfg_valid      (iss_cfg_valid[3]),
    .iss_grant_lookup   (iss_grant_lookup[3]),
    .iss_grant_cfg      (iss_grant_cfg[3]),
    .iss_req_valid      (iss_req_valid[3]),
    .iss_req_data       (iss_req_data[623:468]),
    .rsp_valid          (rsp_valid[3]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[3]),
    .crd_rsp_channel    (crd_rsp_channel[15:12]),
    .crd_tmo_valid      (crd_tmo_valid[3]),
    .crd_tmo_channel    (crd_tmo_channel[15:12]),
    .evt_stale          (evt_stale[3]),
    .evt_duplicate      (evt_duplicate[3]),
    .evt_timeout        (evt_timeout[3])
  );

  ila_engine u_eng4 (
    .clk                (clk),
    .rst_n              (engine_rst_n[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .clu_req_valid      (clu4_req_valid),
    .clu_req_ready      (clu4_req_ready),
    .clu_req_data       (clu4_req_data),
    .clu_rsp_valid      (clu4_rsp_valid),
    .clu_rsp_ready      (clu4_rsp_ready),
    .clu_rsp_data       (clu4_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[4]),
    .iss_lookup_channel (iss_lookup_channel[19:16]),
    .iss_cfg_valid      (iss_cfg_valid[4]),
    .iss_grant_lookup   (iss_grant_lookup[4]),
    .iss_grant_cfg      (iss_grant_cfg[4]),
    .iss_req_valid      (iss_req_valid[4]),
    .iss_req_data       (iss_req_data[779:624]),
    .rsp_valid          (rsp_valid[4]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[4]),
    .crd_rsp_channel    (crd_rsp_channel[19:16]),
    .crd_tmo_valid      (crd_tmo_valid[4]),
    .crd_tmo_channel    (crd_tmo_channel[19:16]),
    .evt_stale          (evt_stale[4]),
    .evt_duplicate      (evt_duplicate[4]),
    .evt_timeout        (evt_timeout[4])
  );

  ila_engine u_eng5 (
    .clk                (clk),
    .rst_n              (engine_rst_n[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .clu_req_valid      (clu5_req_valid),
    .clu_req_ready      (clu5_req_ready),
    .clu_req_data       (clu5_req_data),
    .clu_rsp_valid      (clu5_rsp_valid),
    .clu_rsp_ready      (clu5_rsp_ready),
    .clu_rsp_data       (clu5_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[5]),
    .iss_lookup_channel (iss_lookup_channel[23:20]),
    .iss_cfg_valid      (iss_cfg_valid[5]),
    .iss_grant_lookup   (iss_grant_lookup[5]),
    .iss_grant_cfg      (iss_grant_cfg[5]),
    .iss_req_valid      (iss_req_valid[5]),
    .iss_req_data       (iss_req_data[935:780]),
    .rsp_valid          (rsp_valid[5]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[5]),
    .crd_rsp_channel    (crd_rsp_channel[23:20]),
    .crd_tmo_valid      (crd_tmo_valid[5]),
    .crd_tmo_channel    (crd_tmo_channel[23:20]),
    .evt_stale          (evt_stale[5]),
    .evt_duplicate      (evt_duplicate[5]),
    .evt_timeout        (evt_timeout[5])
  );

  ila_engine u_eng6 (
    .clk                (clk),
    .rst_n              (engine_rst_n[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .clu_req_valid      (clu6_req_valid),
    .clu_req_ready      (clu6_req_ready),
    .clu_req_data       (clu6_req_data),
    .clu_rsp_valid      (clu6_rsp_valid),
    .clu_rsp_ready      (clu6_rsp_ready),
    .clu_rsp_data       (clu6_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[6]),
    .iss_lookup_channel (iss_lookup_channel[27:24]),
    .iss_cfg_valid      (iss_cfg_valid[6]),
    .iss_grant_lookup   (iss_grant_lookup[6]),
    .iss_grant_cfg      (iss_grant_cfg[6]),
    .iss_req_valid      (iss_req_valid[6]),
    .iss_req_data       (iss_req_data[1091:936]),
    .rsp_valid          (rsp_valid[6]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[6]),
    .crd_rsp_channel    (crd_rsp_channel[27:24]),
    .crd_tmo_valid      (crd_tmo_valid[6]),
    .crd_tmo_channel    (crd_tmo_channel[27:24]),
    .evt_stale          (evt_stale[6]),
    .evt_duplicate      (evt_duplicate[6]),
    .evt_timeout        (evt_timeout[6])
  );

  ila_engine u_eng7 (
    .clk                (clk),
    .rst_n              (engine_rst_n[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .clu_req_valid      (clu7_req_valid),
    .clu_req_ready      (clu7_req_ready),
    .clu_req_data       (clu7_req_data),
    .clu_rsp_valid      (clu7_rsp_valid),
    .clu_rsp_ready      (clu7_rsp_ready),
    .clu_rsp_data       (clu7_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid[7]),
    .iss_lookup_channel (iss_lookup_channel[31:28]),
    .iss_cfg_valid      (iss_cfg_valid[7]),
    .iss_grant_lookup   (iss_grant_lookup[7]),
    .iss_grant_cfg      (iss_grant_cfg[7]),
    .iss_req_valid      (iss_req_valid[7]),
    .iss_req_data       (iss_req_data[1247:1092]),
    .rsp_valid          (rsp_valid[7]),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid[7]),
    .crd_rsp_channel    (crd_rsp_channel[31:28]),
    .crd_tmo_valid      (crd_tmo_valid[7]),
    .crd_tmo_channel    (crd_tmo_channel[31:28]),
    .evt_stale          (evt_stale[7]),
    .evt_duplicate      (evt_duplicate[7]),
    .evt_timeout        (evt_timeout[7])
  );

endmodule
