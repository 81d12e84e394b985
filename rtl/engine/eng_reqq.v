module eng_reqq #(
  parameter REQ_DEPTH = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         push_lookup,
  input  wire         push_config,
  input  wire [155:0] push_data,
  output wire         queue_full,
  output wire         hold_full,

  input  wire [7:0]   release_index,
  output wire         oldest_queued,

  output reg          iss_lookup_valid,
  output reg  [3:0]   iss_lookup_channel,
  output reg          iss_cfg_valid,
  input  wire         iss_grant_lookup,
  input  wire         iss_grant_cfg,
  output reg          iss_req_valid,
  output reg  [155:0] iss_req_data
);

  localparam POINTER_WIDTH = $clog2(REQ_DEPTH);
  localparam COUNT_WIDTH = $clog2(REQ_DEPTH + 1);
  localparam [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(REQ_DEPTH - 1);
  localparam [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(REQ_DEPTH);

  reg  [POINTER_WIDTH-1:0] write_pointer;
  reg  [POINTER_WIDTH-1:0] read_pointer;
  reg  [COUNT_WIDTH-1:0]   count;
  wire [POINTER_WIDTH-1:0] read_pointer_next;
  wire [155:0]             entries [0:REQ_DEPTH-1];
  wire [11:0]              entry_heads [0:REQ_DEPTH-1];

  assign queue_full = count == FULL;
  assign read_pointer_next = (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;

  // queue entries, each written once per lap under its own clock gate
  genvar position;

  generate
    for (position = 0; position < REQ_DEPTH; position = position + 1) begin : g_entry
      localparam [POINTER_WIDTH-1:0] SLOT = POINTER_WIDTH'(position);
      wire         entry_clk;
      reg  [155:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push_lookup & (write_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= push_data;
      end

      assign entries[position] = entry_data;
      assign entry_heads[position] = {entry_data[147:144], entry_data[135:128]};
    end
  endgenerate

  wire pop;

  assign pop = iss_grant_lookup;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      count <= {COUNT_WIDTH{1'b0}};
    end
    else begin
      if (push_lookup) begin
        write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push_lookup && !pop) begin
        count <= count + 1'b1;
      end
      else if (!push_lookup && pop) begin
        count <= count - 1'b1;
      end
    end
  end

  // head as presented to the top in the next cycle
  reg  [7:0]  head_index;
  wire        head_from_push;
  wire        head_from_next;
  wire        head_present;
  wire [11:0] head_next;
  wire [11:0] push_head;
  wire [11:0] next_head;
  wire [11:0] current_head;

  assign push_head = {push_data[147:144], push_data[135:128]};
  assign next_head = entry_heads[read_pointer_next];
  assign current_head = {iss_lookup_channel, head_index};

  assign head_from_next = pop & (count > 1);
  assign head_from_push = pop ? (count == 1) : (count == 0);
  assign head_present = push_lookup | (count > 1) | ((count == 1) & ~pop);
  assign head_next = head_from_next ? next_head : head_from_push ? push_head : current_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      iss_lookup_valid <= 1'b0;
      iss_lookup_channel <= 4'd0;
      head_index <= 8'd0;
    end
    else begin
      iss_lookup_valid <= head_present;
      if (head_present) begin
        iss_lookup_channel <= head_next[11:8];
        head_index <= head_next[7:0];
      end
    end
  end

  // configuration holding register
  reg  [147:0] hold_data;
  wire         hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (push_config),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data <= push_data[147:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      iss_cfg_valid <= 1'b0;
    end
    else if (push_config) begin
      iss_cfg_valid <= 1'b1;
    end
    else if (iss_grant_cfg) begin
      iss_cfg_valid <= 1'b0;
    end
  end

  assign hold_full = iss_cfg_valid;

  // the oldest tag is unissued exactly while it waits here
  assign oldest_queued = ((count != 0) & (head_index == release_index)) | (iss_cfg_valid & (hold_data[135:128] == release_index));

  // granted request, zero while not valid because the top ORs the columns
  wire         grant;
  wire         request_clk;
  wire [155:0] request_next;

  assign grant = iss_grant_lookup | iss_grant_cfg;
  assign request_next = iss_grant_lookup ? entries[read_pointer] : iss_grant_cfg ? {8'hFF, hold_data} : 156'd0;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (grant | iss_req_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      iss_req_valid <= 1'b0;
    end
    else begin
      iss_req_valid <= grant;
    end
  end

  always @(posedge request_clk) begin
    if (!rst_n) begin
      iss_req_data <= 156'd0;
    end
    else begin
      iss_req_data <= request_next;
    end
  end

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  both_grants: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(iss_grant_lookup && iss_grant_cfg));
  lookup_grant_presented: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !iss_grant_lookup || ($past(iss_lookup_valid) && count != 0));
  config_grant_presented: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !iss_grant_cfg || ($past(iss_cfg_valid) && iss_cfg_valid));
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push_lookup && queue_full));
  hold_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push_config && hold_full));

endmodule
