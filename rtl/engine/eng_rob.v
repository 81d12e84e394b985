module eng_rob (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         rsp_valid,
  input  wire [191:0] rsp_data,

  input  wire [15:0]  release_pointer,
  input  wire [7:0]   release_next_index,
  input  wire [8:0]   tag_count,
  input  wire         release_fire,
  input  wire         timeout_fire,
  input  wire         read_request,
  input  wire         allocate,
  input  wire [7:0]   allocate_index,

  output reg          oldest_valid,
  output wire         write_busy,
  output wire         write_hit,
  output wire [3:0]   write_status,
  output wire [127:0] write_result,
  output wire [3:0]   oldest_status,
  output wire [127:0] read_data,

  output reg          crd_rsp_valid,
  output reg  [3:0]   crd_rsp_channel,
  output reg          evt_stale,
  output reg          evt_duplicate
);

  wire [7:0] release_index;

  assign release_index = release_pointer[7:0];

  // response input register
  reg          response_valid;
  reg  [3:0]   response_status;
  reg  [3:0]   response_channel;
  reg  [15:0]  response_tag;
  reg          response_local;
  reg  [127:0] response_result;
  wire         response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= rsp_valid;
    end
  end

  always @(posedge response_clk) begin
    response_status <= rsp_data[191:188];
    response_channel <= rsp_data[183:180];
    response_tag <= rsp_data[175:160];
    response_local <= rsp_data[159];
    response_result <= rsp_data[127:0];
  end

  // write stage
  reg          write_valid;
  reg  [7:0]   write_index;
  reg  [3:0]   write_status_q;
  reg  [127:0] write_result_q;
  wire         write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (response_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // valid bitmap and status
  reg  [255:0] valid_bits;
  wire [3:0]   status_bits [0:255];

  // tag check against the ring window
  wire [7:0]  response_index;
  wire [15:0] response_offset;
  wire        outstanding;
  wire        pending_match;
  wire        duplicate;
  wire        timeout_match;
  wire        accept;
  wire        stale;
  wire        duplicate_drop;

  assign response_index = response_tag[7:0];
  assign response_offset = response_tag - release_pointer;
  assign outstanding = (response_offset[15:8] == 8'd0) & ({1'b0, response_offset[7:0]} < tag_count);
  assign pending_match = write_valid & (write_index == response_index);
  assign duplicate = valid_bits[response_index] | pending_match;

  // a timeout in this cycle wins over a response for the same tag
  assign timeout_match = timeout_fire & (response_index == release_index);

  assign accept = response_valid & outstanding & ~timeout_match & ~duplicate;
  assign stale = response_valid & (~outstanding | timeout_match);
  assign duplicate_drop = response_valid & outstanding & ~timeout_match & duplicate;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      crd_rsp_valid <= 1'b0;
      crd_rsp_channel <= 4'd0;
      evt_stale <= 1'b0;
      evt_duplicate <= 1'b0;
    end
    else begin
      write_valid <= accept;
      crd_rsp_valid <= accept & ~response_local;
      if (response_valid) begin
        crd_rsp_channel <= response_channel;
      end
      evt_stale <= stale;
      evt_duplicate <= duplicate_drop;
    end
  end

  always @(posedge write_clk) begin
    write_index <= response_index;
    write_status_q <= response_status;
    write_result_q <= response_result;
  end

  assign write_busy = write_valid;
  assign write_hit = write_valid & (write_index == release_index);
  assign write_status = write_status_q;
  assign write_result = write_result_q;

  // bitmap update: set from the write stage, cleared when the slot is allocated
  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= 256'd0;
    end
    else begin
      for (slot = 0; slot < 256; slot = slot + 1) begin
        if (allocate && allocate_index == slot[7:0]) begin
          valid_bits[slot] <= 1'b0;
        end
        else if (write_valid && write_index == slot[7:0]) begin
          valid_bits[slot] <= 1'b1;
        end
      end
    end
  end

  // status flops, clock-gated in groups of 16 slots
  genvar group;

  generate
    for (group = 0; group < 16; group = group + 1) begin : g_status
      wire      group_clk;
      reg [3:0] status_q [0:15];
      integer   entry;

      clock_gate u_status_gate (
        .clk         (clk),
        .enable      (write_valid & (write_index[7:4] == group)),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
          if (write_index[3:0] == entry[3:0]) begin
            status_q[entry] <= write_status_q;
          end
        end
      end

      genvar member;
      for (member = 0; member < 16; member = member + 1) begin : g_member
        assign status_bits[group * 16 + member] = status_q[member];
      end
    end
  endgenerate

  assign oldest_status = status_bits[release_index];

  // valid bit of the oldest slot for the next cycle, so release never waits on the bitmap mux
  wire current_valid;
  wire next_valid;

  assign current_valid = (valid_bits[release_index] | write_hit) & ~(allocate & (allocate_index == release_index));
  assign next_valid = (valid_bits[release_next_index] | (write_valid & (write_index == release_next_index))) & ~(allocate & (allocate_index == release_next_index));

  always @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
    end
    else if (release_fire) begin
      oldest_valid <= next_valid;
    end
    else begin
      oldest_valid <= current_valid;
    end
  end

  // reorder buffer port, writes first
  wire [7:0] ram_address;

  assign ram_address = write_valid ? write_index : release_index;

  rob_ram u_rob_ram (
    .clk         (clk),
    .enable      (write_valid | read_request),
    .test_enable (scan_en),
    .write       (write_valid),
    .address     (ram_address),
    .write_data  (write_result_q),
    .read_data   (read_data)
  );

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  read_behind_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read_request && write_valid));
  write_slot_outstanding: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_valid && allocate && write_index == allocate_index));

endmodule
