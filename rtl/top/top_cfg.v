module top_cfg #(
  parameter ANSWER_DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cmd_valid,
  input  wire [2:0]   cmd_engine,
  input  wire [3:0]   cmd_channel,
  input  wire [15:0]  cmd_tag,
  input  wire [7:0]   cmd_command,
  input  wire [7:0]   cmd_address,
  input  wire [31:0]  cmd_data,
  input  wire [7:0]   evt_stale,
  input  wire [7:0]   evt_duplicate,
  input  wire [7:0]   evt_timeout,
  input  wire         crc_error,
  input  wire [1:0]   framing_errors,
  input  wire         unknown_engine,
  input  wire [143:0] outstanding,
  input  wire         answer_take,
  output wire [127:0] limit,
  output reg  [1:0]   burst_size,
  output reg  [15:0]  timeout,
  output reg  [15:0]  drain_cycles,
  output wire         answer_valid,
  output wire [2:0]   answer_engine,
  output wire [3:0]   answer_status,
  output wire [3:0]   answer_channel,
  output wire [15:0]  answer_tag,
  output wire [31:0]  answer_value,
  output reg          answer_pop
);

  localparam POINTER_BITS = $clog2(ANSWER_DEPTH);
  localparam COUNT_BITS = $clog2(ANSWER_DEPTH + 1);

  localparam [7:0] COMMAND_READ = 8'h01;
  localparam [7:0] COMMAND_WRITE = 8'h02;
  localparam [3:0] STATUS_GOOD = 4'h0;
  localparam [3:0] STATUS_ERROR = 4'hE;

  integer c;
  integer v;
  integer k;

  reg [7:0]  limits [0:15];
  reg [15:0] counter [0:4];

  // event pipeline
  reg [7:0] stale_seen;
  reg [7:0] duplicate_seen;
  reg [7:0] timeout_seen;
  reg       crc_seen;
  reg [1:0] framing_seen;
  reg       unknown_seen;
  reg [4:0] increment [0:4];

  // command decode
  reg        from_engine0;
  reg        is_read;
  reg        is_write;
  reg        known;
  reg        writable;
  reg        accepted;
  reg [31:0] current;
  reg        write;
  reg [3:0]  status;
  reg [31:0] value;

  // answer queue
  reg [58:0]             answer [0:ANSWER_DEPTH-1];
  reg [POINTER_BITS-1:0] answer_write;
  reg [POINTER_BITS-1:0] answer_read;
  reg [COUNT_BITS-1:0]   answer_count;

  function automatic [POINTER_BITS-1:0] advance;
    input [POINTER_BITS-1:0] pointer;
    begin
      if (pointer == ANSWER_DEPTH[POINTER_BITS-1:0] - 1'b1) begin
        advance = {POINTER_BITS{1'b0}};
      end
      else begin
        advance = pointer + 1'b1;
      end
    end
  endfunction

  function automatic [3:0] ones;
    input [7:0] bits;
    integer     b;
    begin
      ones = 4'd0;
      for (b = 0; b < 8; b = b + 1) begin
        ones = ones + {3'd0, bits[b]};
      end
    end
  endfunction

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_limit
      assign limit[8*g +: 8] = limits[g];
    end
  endgenerate

  // register read and write checks
  always @(*) begin
    from_engine0 = cmd_engine == 3'd0;
    is_read = cmd_command == COMMAND_READ;
    is_write = cmd_command == COMMAND_WRITE;
    known = 1'b1;
    writable = 1'b1;
    accepted = 1'b1;
    current = 32'd0;
    if (cmd_address[7:4] == 4'h0) begin
      current = {24'd0, limits[cmd_address[3:0]]};
      accepted = cmd_data[31:8] == 24'd0 && cmd_data[7:0] != 8'd0;
    end
    else if (cmd_address == 8'h10) begin
      current = {30'd0, burst_size};
      accepted = cmd_data == 32'd1 || cmd_data == 32'd2;
    end
    else if (cmd_address == 8'h11) begin
      current = {16'd0, timeout};
      accepted = cmd_data[31:16] == 16'd0 && cmd_data[15:0] != 16'd0;
    end
    else if (cmd_address == 8'h12) begin
      current = {16'd0, drain_cycles};
      accepted = cmd_data[31:16] == 16'd0;
    end
    else if (cmd_address[7:3] == 5'b00100 && cmd_address[2:0] <= 3'd4) begin
      current = {16'd0, counter[cmd_address[2:0]]};
    end
    else if (cmd_address[7:4] == 4'h3) begin
      current = {23'd0, outstanding[9*cmd_address[3:0] +: 9]};
      writable = 1'b0;
    end
    else begin
      known = 1'b0;
    end

    write = cmd_valid && from_engine0 && known && is_write && writable && accepted;
    if (from_engine0 && known && (is_read || write)) begin
      status = STATUS_GOOD;
    end
    else begin
      status = STATUS_ERROR;
    end

    // the answer carries the value after the command, and zero with an error status
    if (status == STATUS_ERROR) begin
      value = 32'd0;
    end
    else if (write && cmd_address[7:5] == 3'b001) begin
      value = 32'd0;
    end
    else if (write) begin
      value = cmd_data;
    end
    else begin
      value = current;
    end
  end

  // settings
  always @(posedge clk) begin
    if (!rst_n) begin
      for (c = 0; c < 16; c = c + 1) begin
        limits[c] <= 8'd1;
      end
      burst_size <= 2'd2;
      timeout <= 16'hFFFF;
      drain_cycles <= 16'hFFFF;
    end
    else if (write) begin
      if (cmd_address[7:4] == 4'h0) begin
        limits[cmd_address[3:0]] <= cmd_data[7:0];
      end
      if (cmd_address == 8'h10) begin
        burst_size <= cmd_data[1:0];
      end
      if (cmd_address == 8'h11) begin
        timeout <= cmd_data[15:0];
      end
      if (cmd_address == 8'h12) begin
        drain_cycles <= cmd_data[15:0];
      end
    end
  end

  // error events, registered and summed before they reach the counters
  always @(posedge clk) begin
    if (!rst_n) begin
      stale_seen <= 8'd0;
      duplicate_seen <= 8'd0;
      timeout_seen <= 8'd0;
      crc_seen <= 1'b0;
      framing_seen <= 2'd0;
      unknown_seen <= 1'b0;
      for (v = 0; v < 5; v = v + 1) begin
        increment[v] <= 5'd0;
      end
    end
    else begin
      stale_seen <= evt_stale;
      duplicate_seen <= evt_duplicate;
      timeout_seen <= evt_timeout;
      crc_seen <= crc_error;
      framing_seen <= framing_errors;
      unknown_seen <= unknown_engine;
      increment[0] <= {4'd0, crc_seen};
      increment[1] <= {3'd0, framing_seen} + {4'd0, unknown_seen};
      increment[2] <= {1'b0, ones(stale_seen)};
      increment[3] <= {1'b0, ones(duplicate_seen)};
      increment[4] <= {1'b0, ones(timeout_seen)};
    end
  end

  // saturating counters, a write clears
  always @(posedge clk) begin
    for (k = 0; k < 5; k = k + 1) begin
      if (!rst_n) begin
        counter[k] <= 16'd0;
      end
      else if (write && cmd_address[7:3] == 5'b00100 && cmd_address[2:0] == k[2:0]) begin
        counter[k] <= {11'd0, increment[k]};
      end
      else begin
        counter[k] <= saturate(counter[k], increment[k]);
      end
    end
  end

  function automatic [15:0] saturate;
    input [15:0] total;
    input [4:0]  extra;
    reg   [16:0] sum;
    begin
      sum = {1'b0, total} + {12'd0, extra};
      saturate = sum[16] ? 16'hFFFF : sum[15:0];
    end
  endfunction

  // answer queue
  always @(posedge clk) begin
    if (cmd_valid) begin
      answer[answer_write] <= {cmd_engine, status, cmd_channel, cmd_tag, value};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_write <= {POINTER_BITS{1'b0}};
      answer_read <= {POINTER_BITS{1'b0}};
      answer_count <= {COUNT_BITS{1'b0}};
      answer_pop <= 1'b0;
    end
    else begin
      if (cmd_valid) begin
        answer_write <= advance(answer_write);
      end
      if (answer_take) begin
        answer_read <= advance(answer_read);
      end
      answer_count <= answer_count + {{(COUNT_BITS-1){1'b0}}, cmd_valid} - {{(COUNT_BITS-1){1'b0}}, answer_take};
      answer_pop <= answer_take;
    end
  end

  assign answer_valid = answer_count != 0;
  assign answer_engine = answer[answer_read][58:56];
  assign answer_status = answer[answer_read][55:52];
  assign answer_channel = answer[answer_read][51:48];
  assign answer_tag = answer[answer_read][47:32];
  assign answer_value = answer[answer_read][31:0];

endmodule
