module top_rxparse (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         drain,
  input  wire [127:0] pcs_rx_data,
  input  wire [1:0]   pcs_rx_ctl,
  input  wire         pcs_rx_valid,
  output wire         link_valid,
  output wire [2:0]   link_engine,
  output wire [3:0]   link_status,
  output wire [3:0]   link_channel,
  output wire [15:0]  link_tag,
  output wire [127:0] link_result,
  output wire         unknown_engine,
  output reg          crc_error,
  output reg  [1:0]   framing_errors
);

  localparam [23:0] CRC_START = 24'hFFFFFF;

  localparam [1:0] ENTRY_EMPTY = 2'd0;
  localparam [1:0] ENTRY_PENDING = 2'd1;
  localparam [1:0] ENTRY_GOOD = 2'd2;
  localparam [1:0] ENTRY_BAD = 2'd3;

  integer e;

  // input register
  reg [127:0] rx_data;
  reg [1:0]   rx_ctl;
  reg         rx_valid;

  // framing state
  reg        burst_open;
  reg [2:0]  data_count;
  reg [23:0] crc_run;
  reg        parity;
  reg [1:0]  write_pointer;
  reg [1:0]  current_entry;

  // verdict of the burst closed in the previous cycle
  reg verdict_valid;
  reg verdict_good;
  reg verdict_parity;

  // response entries, freed in order
  reg [1:0]  entry_state [0:3];
  reg [3:0]  entry_parity;
  reg [1:0]  read_pointer;
  wire [27:0] entry_header [0:3];
  wire [63:0] entry_high [0:3];
  wire [63:0] entry_low [0:3];

  wire [63:0] word0 = rx_data[63:0];
  wire [63:0] word1 = rx_data[127:64];
  wire [63:0] word0_covered = rx_ctl[0] ? {word0[63:24], 24'd0} : word0;
  wire [63:0] word1_covered = rx_ctl[1] ? {word1[63:24], 24'd0} : word1;
  wire [23:0] crc_first;
  wire [23:0] crc_both;
  wire [23:0] crc_fresh;

  // slot decode
  reg        close0;
  reg        close1;
  reg        data0;
  reg        data1;
  reg        stray0;
  reg        stray1;
  reg        open_after0;
  reg [2:0]  count_after0;
  reg        good0;
  reg        good1;
  reg        framing0;
  reg        framing1;
  reg        crc_bad0;
  reg        crc_bad1;
  reg        allocate0;
  reg        allocate1;
  reg [1:0]  target0;
  reg [1:0]  target1;
  reg [1:0]  pointer_after0;
  reg [1:0]  entry_after0;
  reg        open_next;
  reg [2:0]  count_next;
  reg [23:0] crc_next;
  reg        parity_next;
  reg [1:0]  write_pointer_next;
  reg [1:0]  current_entry_next;

  // reader
  wire [1:0] read_state = entry_state[read_pointer];
  wire       resolving = read_state == ENTRY_PENDING && verdict_valid && entry_parity[read_pointer] == verdict_parity;
  wire       read_good = read_state == ENTRY_GOOD || resolving && verdict_good;
  wire       read_bad = read_state == ENTRY_BAD || resolving && !verdict_good;
  wire       read_advance = read_good | read_bad;
  wire [27:0] read_header = entry_header[read_pointer];

  always @(posedge clk) begin
    rx_data <= pcs_rx_data;
    rx_ctl <= pcs_rx_ctl;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end
    else begin
      rx_valid <= pcs_rx_valid;
    end
  end

  // the crc field of a closing word counts as zero, and the sent field is inverted
  crc24_update #(
    .WIDTH (64)
  ) u_crc_first (
    .crc_in  (crc_run),
    .data    (word0_covered),
    .crc_out (crc_first)
  );

  crc24_update #(
    .WIDTH (128)
  ) u_crc_both (
    .crc_in  (crc_run),
    .data    ({word0_covered, word1_covered}),
    .crc_out (crc_both)
  );

  crc24_update #(
    .WIDTH (64)
  ) u_crc_fresh (
    .crc_in  (CRC_START),
    .data    (word1),
    .crc_out (crc_fresh)
  );

  // slot 0
  always @(*) begin
    close0 = rx_ctl[0] & burst_open;
    data0 = !rx_ctl[0] & burst_open;
    stray0 = !rx_ctl[0] & !burst_open;
    open_after0 = rx_ctl[0] ? word0[62] & word0[61] : burst_open;
    if (rx_ctl[0]) begin
      count_after0 = 3'd0;
    end
    else if (burst_open && data_count != 3'd7) begin
      count_after0 = data_count + 3'd1;
    end
    else begin
      count_after0 = data_count;
    end
    framing0 = word0[60:57] != 4'b1000 || data_count != 3'd3 && data_count != 3'd6;
    crc_bad0 = !framing0 && ~crc_first != word0[23:0];
    good0 = !framing0 && !crc_bad0;
    allocate0 = data0 && (data_count == 3'd0 || data_count == 3'd3);
    target0 = allocate0 ? write_pointer : current_entry;
    pointer_after0 = allocate0 ? write_pointer + 2'd1 : write_pointer;
    entry_after0 = target0;
  end

  // slot 1, after slot 0
  always @(*) begin
    close1 = rx_ctl[1] & open_after0;
    data1 = !rx_ctl[1] & open_after0;
    stray1 = !rx_ctl[1] & !open_after0;
    framing1 = word1[60:57] != 4'b1000 || count_after0 != 3'd3 && count_after0 != 3'd6;
    crc_bad1 = !framing1 && ~crc_both != word1[23:0];
    good1 = !framing1 && !crc_bad1;
    allocate1 = data1 && (count_after0 == 3'd0 || count_after0 == 3'd3);
    target1 = allocate1 ? pointer_after0 : entry_after0;
    write_pointer_next = allocate1 ? pointer_after0 + 2'd1 : pointer_after0;
    current_entry_next = target1;
    open_next = rx_ctl[1] ? word1[62] & word1[61] : open_after0;
    if (rx_ctl[1]) begin
      count_next = 3'd0;
    end
    else if (open_after0 && count_after0 != 3'd7) begin
      count_next = count_after0 + 3'd1;
    end
    else begin
      count_next = count_after0;
    end
    if (rx_ctl[1]) begin
      crc_next = CRC_START;
    end
    else if (rx_ctl[0]) begin
      crc_next = crc_fresh;
    end
    else begin
      crc_next = crc_both;
    end
    parity_next = parity ^ close0 ^ close1;
  end

  // framing registers
  always @(posedge clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      data_count <= 3'd0;
      crc_run <= CRC_START;
      parity <= 1'b0;
      write_pointer <= 2'd0;
      current_entry <= 2'd0;
      verdict_valid <= 1'b0;
      verdict_good <= 1'b0;
      verdict_parity <= 1'b0;
      crc_error <= 1'b0;
      framing_errors <= 2'd0;
    end
    else begin
      verdict_valid <= rx_valid & (close0 | close1);
      verdict_good <= close0 ? good0 : good1;
      verdict_parity <= parity;
      crc_error <= rx_valid & (close0 & crc_bad0 | !close0 & close1 & crc_bad1);
      framing_errors <= {1'b0, rx_valid & (stray0 | close0 & framing0)} + {1'b0, rx_valid & (stray1 | close1 & framing1)};
      if (rx_valid) begin
        burst_open <= open_next;
        data_count <= count_next;
        crc_run <= crc_next;
        parity <= parity_next;
        write_pointer <= write_pointer_next;
        current_entry <= current_entry_next;
      end
    end
  end

  // response entries, one clock gate per word
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_entry
      wire        write0_header = allocate0 && target0 == g;
      wire        write0_high = data0 && target0 == g && (data_count == 3'd1 || data_count == 3'd4);
      wire        write0_low = data0 && target0 == g && (data_count == 3'd2 || data_count == 3'd5);
      wire        write1_header = allocate1 && target1 == g;
      wire        write1_high = data1 && target1 == g && (count_after0 == 3'd1 || count_after0 == 3'd4);
      wire        write1_low = data1 && target1 == g && (count_after0 == 3'd2 || count_after0 == 3'd5);
      wire        header_clk;
      wire        high_clk;
      wire        low_clk;
      reg  [27:0] header;
      reg  [63:0] high;
      reg  [63:0] low;

      clock_gate u_header_gate (
        .clk         (clk),
        .enable      (rx_valid & (write0_header | write1_header)),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (rx_valid & (write0_high | write1_high)),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (rx_valid & (write0_low | write1_low)),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      // status, channel, engine and tag
      always @(posedge header_clk) begin
        header <= write0_header ? {word0[63:60], word0[55:32]} : {word1[63:60], word1[55:32]};
      end

      always @(posedge high_clk) begin
        high <= write0_high ? word0 : word1;
      end

      always @(posedge low_clk) begin
        low <= write0_low ? word0 : word1;
      end

      assign entry_header[g] = header;
      assign entry_high[g] = high;
      assign entry_low[g] = low;
    end
  endgenerate

  // entry states
  always @(posedge clk) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_EMPTY;
        entry_parity[e] <= 1'b0;
      end
      else if (rx_valid && allocate0 && write_pointer == e[1:0]) begin
        entry_state[e] <= ENTRY_PENDING;
        entry_parity[e] <= parity;
      end
      else if (rx_valid && allocate1 && pointer_after0 == e[1:0]) begin
        entry_state[e] <= ENTRY_PENDING;
        entry_parity[e] <= parity ^ close0;
      end
      else if (read_advance && read_pointer == e[1:0]) begin
        entry_state[e] <= ENTRY_EMPTY;
      end
      else if (entry_state[e] == ENTRY_PENDING && verdict_valid && entry_parity[e] == verdict_parity) begin
        entry_state[e] <= verdict_good ? ENTRY_GOOD : ENTRY_BAD;
      end
    end
  end

  // reader, one entry a cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
    end
    else if (read_advance) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  // drained and unknown-engine responses are dropped here
  assign link_valid = read_good & !read_header[19] & !drain;
  assign unknown_engine = read_good & read_header[19] & !drain;
  assign link_status = read_header[27:24];
  assign link_channel = read_header[23:20];
  assign link_engine = read_header[18:16];
  assign link_tag = read_header[15:0];
  assign link_result = {entry_high[read_pointer], entry_low[read_pointer]};

endmodule
