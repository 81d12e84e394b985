module eng_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         clu_req_valid,
  output reg          clu_req_ready,
  input  wire [191:0] clu_req_data,

  input  wire         tags_full,
  input  wire         queue_full,
  input  wire         hold_full,

  output wire         allocate,
  output wire [7:0]   allocate_index,
  output wire [63:0]  context_word,
  output wire         push_lookup,
  output wire         push_config,
  output wire [155:0] push_data
);

  // skid register ahead of the opcode decode
  reg          request_valid;
  reg  [191:0] request_data;
  wire         accept;
  wire         request_clk;

  assign accept = clu_req_valid & clu_req_ready;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_data <= clu_req_data;
  end

  // decode
  wire [7:0]   opcode;
  wire [3:0]   channel;
  wire [51:0]  request_context;
  wire [127:0] key;
  wire         is_config;

  assign opcode = request_data[191:184];
  assign channel = request_data[183:180];
  assign request_context = request_data[179:128];
  assign key = request_data[127:0];
  assign is_config = opcode == 8'hFF;

  // tag allocation
  reg [15:0] allocate_pointer;

  assign allocate = request_valid & ~tags_full & (is_config ? ~hold_full : ~queue_full);
  assign allocate_index = allocate_pointer[7:0];
  assign push_lookup = allocate & ~is_config;
  assign push_config = allocate & is_config;
  assign push_data = {opcode, channel, allocate_pointer, key};
  assign context_word = {opcode, channel, request_context};

  always @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= 16'd0;
    end
    else if (allocate) begin
      allocate_pointer <= allocate_pointer + 16'd1;
    end
  end

  // ready is registered, so at most one request enters every two cycles
  wire request_valid_next;

  assign request_valid_next = accept | (request_valid & ~allocate);

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      clu_req_ready <= 1'b0;
    end
    else begin
      request_valid <= request_valid_next;
      clu_req_ready <= ~request_valid_next;
    end
  end

endmodule
