`timescale 1ns/1ps

module reset_x_tb;

  localparam RESET_CYCLES = 8;
  localparam QUIET_CYCLES = 100;
  localparam CHECK_CYCLES = 400;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [7:0]   req_valid = 8'd0;
  wire [7:0]   req_ready;
  reg  [191:0] req_data [0:7];
  wire [7:0]   rsp_valid;
  reg  [7:0]   rsp_ready = 8'hFF;
  wire [183:0] rsp_data [0:7];
  wire [127:0] pcs_tx_data;
  wire [1:0]   pcs_tx_ctl;
  reg          pcs_tx_ready = 1'b1;
  reg  [127:0] pcs_rx_data = 128'd0;
  reg  [1:0]   pcs_rx_ctl = 2'b00;
  reg          pcs_rx_valid = 1'b0;
  reg  [511:0] pt_in_data = 512'd0;
  wire [511:0] pt_out_data;
  reg          scan_en = 1'b0;
  reg  [36:0]  scan_in = 37'd0;
  wire [36:0]  scan_out;

  integer i;
  integer k;
  integer cycle;
  integer errors = 0;
  integer config_sent = 0;
  integer next_config;
  reg     [7:0] opcode;
  reg     [63:0] context_word;
  reg     toggling = 1'b0;
  integer accepted = 0;
  integer released = 0;
  integer data_words = 0;

  initial begin
    for (i = 0; i < 8; i = i + 1) begin
      req_data[i] = 192'd0;
    end
  end

  always #0.5 clk = ~clk;

  ila_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clu0_req_valid (req_valid[0]),
    .clu0_req_ready (req_ready[0]),
    .clu0_req_data  (req_data[0]),
    .clu0_rsp_valid (rsp_valid[0]),
    .clu0_rsp_ready (rsp_ready[0]),
    .clu0_rsp_data  (rsp_data[0]),
    .clu1_req_valid (req_valid[1]),
    .clu1_req_ready (req_ready[1]),
    .clu1_req_data  (req_data[1]),
    .clu1_rsp_valid (rsp_valid[1]),
    .clu1_rsp_ready (rsp_ready[1]),
    .clu1_rsp_data  (rsp_data[1]),
    .clu2_req_valid (req_valid[2]),
    .clu2_req_ready (req_ready[2]),
    .clu2_req_data  (req_data[2]),
    .clu2_rsp_valid (rsp_valid[2]),
    .clu2_rsp_ready (rsp_ready[2]),
    .clu2_rsp_data  (rsp_data[2]),
    .clu3_req_valid (req_valid[3]),
    .clu3_req_ready (req_ready[3]),
    .clu3_req_data  (req_data[3]),
    .clu3_rsp_valid (rsp_valid[3]),
    .clu3_rsp_ready (rsp_ready[3]),
    .clu3_rsp_data  (rsp_data[3]),
    .clu4_req_valid (req_valid[4]),
    .clu4_req_ready (req_ready[4]),
    .clu4_req_data  (req_data[4]),
    .clu4_rsp_valid (rsp_valid[4]),
    .clu4_rsp_ready (rsp_ready[4]),
    .clu4_rsp_data  (rsp_data[4]),
    .clu5_req_valid (req_valid[5]),
    .clu5_req_ready (req_ready[5]),
    .clu5_req_data  (req_data[5]),
    .clu5_rsp_valid (rsp_valid[5]),
    .clu5_rsp_ready (rsp_ready[5]),
    .clu5_rsp_data  (rsp_data[5]),
    .clu6_req_valid (req_valid[6]),
    .clu6_req_ready (req_ready[6]),
    .clu6_req_data  (req_data[6]),
    .clu6_rsp_valid (rsp_valid[6]),
    .clu6_rsp_ready (rsp_ready[6]),
    .clu6_rsp_data  (rsp_data[6]),
    .clu7_req_valid (req_valid[7]),
    .clu7_req_ready (req_ready[7]),
    .clu7_req_data  (req_data[7]),
    .clu7_rsp_valid (rsp_valid[7]),
    .clu7_rsp_ready (rsp_ready[7]),
    .clu7_rsp_data  (rsp_data[7]),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_ctl   (pcs_tx_ctl),
    .pcs_tx_ready (pcs_tx_ready),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_ctl   (pcs_rx_ctl),
    .pcs_rx_valid (pcs_rx_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_data  (pt_out_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  function [63:0] random64;
    input dummy;
    begin
      random64 = {$urandom, $urandom};
    end
  endfunction

  // configuration write on cluster 0: opcode 8'hFF, command 8'h02
  function [191:0] config_write;
    input [7:0]  address;
    input [31:0] value;
    begin
      config_write = {8'hFF, 4'd0, 52'd0, 8'h02, address, 80'd0, value};
    end
  endfunction

  task report_unknown;
    input [8*24-1:0] name;
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %0s is unknown", cycle, name);
      end
    end
  endtask

  // sampled mid-cycle, after the rising edge has settled
  task check_outputs;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        if (^req_ready[k] === 1'bx) report_unknown({"clu", "0" + k[7:0], "_req_ready"});
        if (^rsp_valid[k] === 1'bx) report_unknown({"clu", "0" + k[7:0], "_rsp_valid"});
      end
      if (^pcs_tx_ctl === 1'bx) report_unknown("pcs_tx_ctl");
      if (!toggling && ^pcs_tx_data === 1'bx) report_unknown("pcs_tx_data");
      if (pcs_tx_ctl[0] === 1'b1 && ^pcs_tx_data[63:0] === 1'bx) report_unknown("pcs_tx_data[63:0]");
      if (pcs_tx_ctl[1] === 1'b1 && ^pcs_tx_data[127:64] === 1'bx) report_unknown("pcs_tx_data[127:64]");

      // traffic seen, so that a quiet block cannot pass
      for (k = 0; k < 8; k = k + 1) begin
        accepted = accepted + (req_valid[k] & req_ready[k]);
        released = released + (rsp_valid[k] & rsp_ready[k]);
      end
      data_words = data_words + (pcs_tx_ready & ~pcs_tx_ctl[0]) + (pcs_tx_ready & ~pcs_tx_ctl[1]);
    end
  endtask

  // inputs toggle after the quiet phase, with the handshake kept on every cluster port
  always @(posedge clk) begin
    if (toggling) begin
      for (i = 0; i < 8; i = i + 1) begin
        if (!req_valid[i] || req_ready[i]) begin
          if (i == 0 && config_sent < 2) begin
            next_config = config_sent + (req_valid[0] && req_ready[0]);
            config_sent <= next_config;
            req_valid[0] <= next_config < 2;
            req_data[0] <= (next_config == 0) ? config_write(8'h12, 32'd8) : config_write(8'h11, 32'd40);
          end
          else begin
            opcode = (($urandom % 16) == 0) ? 8'hFF : 8'h01 + ($urandom % 8);
            context_word = random64(0);
            req_valid[i] <= ($urandom % 4) != 0;
            req_data[i] <= {opcode, context_word[55:0], random64(0), random64(0)};
          end
        end
      end
      rsp_ready <= $urandom;
      pcs_tx_ready <= ($urandom % 16) != 0;
      pcs_rx_valid <= $urandom;
      pcs_rx_ctl <= $urandom;
      pcs_rx_data <= {random64(0), random64(0)};
      for (i = 0; i < 16; i = i + 1) begin
        pt_in_data[32*i +: 32] <= $urandom;
      end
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

    $display("traffic: %0d requests accepted, %0d responses released, %0d data words sent", accepted, released, data_words);
    if (errors == 0 && (accepted == 0 || released == 0 || data_words == 0)) begin
      $display("FAIL reset-x ila_top: the toggling phase moved no traffic");
    end
    else if (errors == 0) begin
      $display("PASS reset-x ila_top: every control output known in %0d cycles after reset, %0d of them with toggling inputs", CHECK_CYCLES, CHECK_CYCLES - QUIET_CYCLES);
    end
    else begin
      $display("FAIL reset-x ila_top: %0d unknown control output samples in %0d cycles after reset", errors, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
