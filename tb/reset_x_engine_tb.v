`timescale 1ns/1ps

module reset_x_engine_tb;

  localparam RESET_CYCLES = 4;
  localparam QUIET_CYCLES = 50;
  localparam CHECK_CYCLES = 400;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [3:0]   scan_in = 4'd0;
  wire [3:0]   scan_out;
  reg          clu_req_valid = 1'b0;
  wire         clu_req_ready;
  reg  [191:0] clu_req_data = 192'd0;
  wire         clu_rsp_valid;
  reg          clu_rsp_ready = 1'b1;
  wire [183:0] clu_rsp_data;
  wire         iss_lookup_valid;
  wire [3:0]   iss_lookup_channel;
  wire         iss_cfg_valid;
  reg          iss_grant_lookup = 1'b0;
  reg          iss_grant_cfg = 1'b0;
  wire         iss_req_valid;
  wire [155:0] iss_req_data;
  reg          rsp_valid = 1'b0;
  reg  [191:0] rsp_data = 192'd0;
  reg  [15:0]  cfg_timeout = 16'd60;
  reg          tmo_hold = 1'b0;
  wire         crd_rsp_valid;
  wire [3:0]   crd_rsp_channel;
  wire         crd_tmo_valid;
  wire [3:0]   crd_tmo_channel;
  wire         evt_stale;
  wire         evt_duplicate;
  wire         evt_timeout;

  integer cycle;
  integer errors = 0;
  integer accepted = 0;
  integer issued = 0;
  integer released = 0;
  integer credits = 0;
  reg     toggling = 1'b0;

  always #0.5 clk = ~clk;

  ila_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .clu_req_valid      (clu_req_valid),
    .clu_req_ready      (clu_req_ready),
    .clu_req_data       (clu_req_data),
    .clu_rsp_valid      (clu_rsp_valid),
    .clu_rsp_ready      (clu_rsp_ready),
    .clu_rsp_data       (clu_rsp_data),
    .iss_lookup_valid   (iss_lookup_valid),
    .iss_lookup_channel (iss_lookup_channel),
    .iss_cfg_valid      (iss_cfg_valid),
    .iss_grant_lookup   (iss_grant_lookup),
    .iss_grant_cfg      (iss_grant_cfg),
    .iss_req_valid      (iss_req_valid),
    .iss_req_data       (iss_req_data),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .cfg_timeout        (cfg_timeout),
    .tmo_hold           (tmo_hold),
    .crd_rsp_valid      (crd_rsp_valid),
    .crd_rsp_channel    (crd_rsp_channel),
    .crd_tmo_valid      (crd_tmo_valid),
    .crd_tmo_channel    (crd_tmo_channel),
    .evt_stale          (evt_stale),
    .evt_duplicate      (evt_duplicate),
    .evt_timeout        (evt_timeout)
  );

  task report_unknown;
    input [8*24-1:0] name;
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %0s is unknown", cycle, name);
      end
    end
  endtask

  // iss_req_data must be zero, so known, while iss_req_valid is low
  task check_outputs;
    begin
      if (^clu_req_ready === 1'bx) report_unknown("clu_req_ready");
      if (^clu_rsp_valid === 1'bx) report_unknown("clu_rsp_valid");
      if (^iss_lookup_valid === 1'bx) report_unknown("iss_lookup_valid");
      if (^iss_cfg_valid === 1'bx) report_unknown("iss_cfg_valid");
      if (^iss_req_valid === 1'bx) report_unknown("iss_req_valid");
      if (iss_req_valid === 1'b0 && ^iss_req_data === 1'bx) report_unknown("iss_req_data");
      if (^crd_rsp_valid === 1'bx) report_unknown("crd_rsp_valid");
      if (^crd_tmo_valid === 1'bx) report_unknown("crd_tmo_valid");
      if (^evt_stale === 1'bx) report_unknown("evt_stale");
      if (^evt_duplicate === 1'bx) report_unknown("evt_duplicate");
      if (^evt_timeout === 1'bx) report_unknown("evt_timeout");

      accepted = accepted + (clu_req_valid & clu_req_ready);
      issued = issued + iss_req_valid;
      released = released + (clu_rsp_valid & clu_rsp_ready);
      credits = credits + crd_rsp_valid + crd_tmo_valid;
    end
  endtask

  // issued tags wait here for their responses, which return in random order
  reg  [15:0] pending_tag [0:255];
  reg  [3:0]  pending_channel [0:255];
  integer     pending = 0;
  integer     pick;
  reg  [3:0]  opcode_pick;
  reg  [63:0] random_word;

  always @(posedge clk) begin
    if (toggling) begin
      // cluster side, with the handshake kept
      if (!clu_req_valid || clu_req_ready) begin
        opcode_pick = $urandom;
        random_word = {$urandom, $urandom};
        clu_req_valid <= ($urandom % 3) != 0;
        clu_req_data <= {(opcode_pick == 4'd0) ? 8'hFF : {4'd0, opcode_pick}, random_word[55:0], $urandom, $urandom, $urandom, $urandom};
      end
      clu_rsp_ready <= ($urandom % 4) != 0;

      // grants only for what was presented in the previous cycle, never twice in a row
      iss_grant_cfg <= iss_cfg_valid && !iss_grant_cfg && !iss_grant_lookup && ($urandom % 2);
      iss_grant_lookup <= iss_lookup_valid && !iss_grant_lookup && !iss_grant_cfg && !iss_cfg_valid && ($urandom % 2);

      // responses: mostly to issued tags, now and then a stale or repeated one
      if (iss_req_valid) begin
        pending_tag[pending % 256] = iss_req_data[143:128];
        pending_channel[pending % 256] = iss_req_data[147:144];
        pending = pending + 1;
      end
      rsp_valid <= 1'b0;
      if (pending > 0 && ($urandom % 3) == 0) begin
        pick = $urandom % pending;
        random_word = {$urandom, $urandom};
        rsp_valid <= 1'b1;
        rsp_data <= {random_word[3:0] % 4'd14, 4'd0, pending_channel[pick], 4'd0, pending_tag[pick], 32'd0, $urandom, $urandom, $urandom, $urandom};
        if (($urandom % 8) != 0) begin
          pending = pending - 1;
          pending_tag[pick] = pending_tag[pending];
          pending_channel[pick] = pending_channel[pending];
        end
      end
      else if (($urandom % 16) == 0) begin
        rsp_valid <= 1'b1;
        rsp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom} & ~(192'd1 << 159);
      end
      tmo_hold <= ($urandom % 8) == 0;
    end
  end

  initial begin
    cycle = -RESET_CYCLES;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      if (cycle == QUIET_CYCLES) toggling = 1'b1;
      @(negedge clk);
      check_outputs;
      @(posedge clk);
    end

    $display("traffic: %0d requests accepted, %0d issued, %0d responses released, %0d credits returned", accepted, issued, released, credits);
    if (errors == 0 && (accepted == 0 || issued == 0 || released == 0 || credits == 0)) begin
      $display("FAIL reset-x ila_engine: the toggling phase moved no traffic");
    end
    else if (errors == 0) begin
      $display("PASS reset-x ila_engine: every control output known in %0d cycles after reset, %0d of them with toggling inputs", CHECK_CYCLES, CHECK_CYCLES - QUIET_CYCLES);
    end
    else begin
      $display("FAIL reset-x ila_engine: %0d unknown control output samples in %0d cycles after reset", errors, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
