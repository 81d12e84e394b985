module eng_release (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         allocate,
  output reg  [15:0]  release_pointer,
  output reg  [7:0]   release_next_index,
  output reg  [8:0]   tag_count,
  output wire         release_fire,
  output wire         timeout_fire,
  output wire         read_request,

  input  wire         oldest_valid,
  input  wire         oldest_queued,
  input  wire         write_busy,
  input  wire         write_hit,
  input  wire [3:0]   write_status,
  input  wire [127:0] write_result,
  input  wire [3:0]   oldest_status,
  input  wire [127:0] read_data,

  input  wire         context_valid,
  input  wire [63:0]  context_word,

  input  wire [15:0]  cfg_timeout,
  input  wire         tmo_hold,

  output reg          clu_rsp_valid,
  input  wire         clu_rsp_ready,
  output reg  [183:0] clu_rsp_data,

  output reg          crd_tmo_valid,
  output reg  [3:0]   crd_tmo_channel,
  output reg          evt_timeout
);

  // read stage
  reg         pipe_valid;
  reg  [3:0]  pipe_status;
  reg  [51:0] pipe_context;

  // output stage and its skid entry
  reg          skid_valid;
  reg  [183:0] skid_data;

  // timeout of the oldest tag
  reg  [15:0] timeout_count;
  reg         timeout_expired;

  // release decision
  wire any_outstanding;
  wire can_release;
  wire bypass_fire;
  wire direct_fire;

  wire read_space;

  // a read is committed one cycle ahead, so it counts on no drain of the output stage
  assign read_space = ~((clu_rsp_valid & pipe_valid) | skid_valid);
  assign any_outstanding = tag_count != 9'd0;
  assign can_release = any_outstanding & context_valid & ~pipe_valid & ~skid_valid;
  assign bypass_fire = can_release & write_hit;
  assign read_request = any_outstanding & context_valid & read_space & oldest_valid & ~write_busy;
  assign timeout_fire = can_release & timeout_expired & ~oldest_valid & ~write_hit;
  assign direct_fire = bypass_fire | timeout_fire;
  assign release_fire = direct_fire | read_request;

  // ring pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= 16'd0;
      release_next_index <= 8'd1;
    end
    else if (release_fire) begin
      release_pointer <= release_pointer + 16'd1;
      release_next_index <= release_next_index + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= 9'd0;
    end
    else if (allocate && !release_fire) begin
      tag_count <= tag_count + 9'd1;
    end
    else if (!allocate && release_fire) begin
      tag_count <= tag_count - 9'd1;
    end
  end

  // timeout counts only while the oldest tag is issued and the top does not hold it
  wire counting;

  assign counting = any_outstanding & ~oldest_queued;

  always @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= 16'd0;
      timeout_expired <= 1'b0;
    end
    else if (release_fire) begin
      timeout_count <= 16'd0;
      timeout_expired <= 1'b0;
    end
    else begin
      if (counting && !tmo_hold && !timeout_expired) begin
        timeout_count <= timeout_count + 16'd1;
      end
      if (counting && timeout_count >= cfg_timeout) begin
        timeout_expired <= 1'b1;
      end
    end
  end

  // read stage: status and context wait here for the reorder-buffer data
  always @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end
    else begin
      pipe_valid <= read_request;
    end
  end

  always @(posedge clk) begin
    pipe_status <= oldest_status;
    pipe_context <= context_word[51:0];
  end

  // item entering the output stage
  wire         push;
  wire [3:0]   direct_status;
  wire [127:0] direct_result;
  wire [183:0] push_data;

  assign push = pipe_valid | direct_fire;
  assign direct_status = write_hit ? write_status : 4'hF;
  assign direct_result = write_hit ? write_result : 128'd0;
  assign push_data = pipe_valid ? {pipe_status, pipe_context, read_data} : {direct_status, context_word[51:0], direct_result};

  // output register with one skid entry
  wire output_free;
  wire push_candidate;
  wire output_load;
  wire skid_load;
  wire output_clk;
  wire skid_clk;

  assign output_free = ~clu_rsp_valid | clu_rsp_ready;
  assign push_candidate = pipe_valid | write_hit | timeout_expired;
  assign output_load = output_free & (skid_valid | push_candidate);
  // The skid register loads whenever it is empty, so that clu_rsp_ready, which arrives late from the cluster, does
  // not reach its clock gate. Its data is read only once skid_valid is set, which needs a push while the output
  // register is held.
  assign skid_load = ~skid_valid & push_candidate;

  always @(posedge clk) begin
    if (!rst_n) begin
      clu_rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (output_free) begin
      clu_rsp_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid | push;
    end
  end

  // data is cleared in reset so the port is known before the first response
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n) begin
      clu_rsp_data <= 184'd0;
    end
    else begin
      clu_rsp_data <= skid_valid ? skid_data : push_data;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  // timeout credit and event
  always @(posedge clk) begin
    if (!rst_n) begin
      crd_tmo_valid <= 1'b0;
      crd_tmo_channel <= 4'd0;
      evt_timeout <= 1'b0;
    end
    else begin
      crd_tmo_valid <= timeout_fire & (context_word[63:56] != 8'hFF);
      if (context_valid) begin
        crd_tmo_channel <= context_word[55:52];
      end
      evt_timeout <= timeout_fire;
    end
  end

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  push_into_free_stage: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && skid_valid));
  ring_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tag_count <= 9'd256);
  release_only_outstanding: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !release_fire || any_outstanding);
  output_holds: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !($past(clu_rsp_valid && !clu_rsp_ready)) || (clu_rsp_valid && clu_rsp_data == $past(clu_rsp_data)));

endmodule
