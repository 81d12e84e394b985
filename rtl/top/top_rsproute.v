module top_rsproute (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         link_valid,
  input  wire [2:0]   link_engine,
  input  wire [3:0]   link_status,
  input  wire [3:0]   link_channel,
  input  wire [15:0]  link_tag,
  input  wire [127:0] link_result,
  input  wire         answer_valid,
  input  wire [2:0]   answer_engine,
  input  wire [3:0]   answer_status,
  input  wire [3:0]   answer_channel,
  input  wire [15:0]  answer_tag,
  input  wire [31:0]  answer_value,
  output wire         answer_take,
  output reg  [7:0]   rsp_valid,
  output reg  [191:0] rsp_data
);

  reg  [7:0]   east_valid;
  reg  [191:0] east_data;
  wire         east_load = link_valid | answer_valid;
  wire         spine_load = |east_valid;
  wire         east_clk;
  wire         spine_clk;
  wire [2:0]   engine = link_valid ? link_engine : answer_engine;

  // link responses go first, configuration answers wait
  assign answer_take = answer_valid & !link_valid;

  // east end register
  always @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 8'd0;
    end
    else begin
      // the engine field is known only with a load, so it is not read without one
      if (east_load) begin
        east_valid <= 8'd1 << engine;
      end
      else begin
        east_valid <= 8'd0;
      end
    end
  end

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // word 0 bit 31 is the local flag
  always @(posedge east_clk) begin
    if (link_valid) begin
      east_data <= {link_status, 4'd0, link_channel, 1'b0, link_engine, link_tag, 32'd0, link_result};
    end
    else begin
      east_data <= {answer_status, 4'd0, answer_channel, 1'b0, answer_engine, answer_tag, 1'b1, 31'd0, 96'd0, answer_value};
    end
  end

  // register in the middle of the spine
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 8'd0;
    end
    else begin
      rsp_valid <= east_valid;
    end
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_load),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always @(posedge spine_clk) begin
    rsp_data <= east_data;
  end

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (rsp_valid & (rsp_valid - 8'd1)) == 8'd0);

endmodule
