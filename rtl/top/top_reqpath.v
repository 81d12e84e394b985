module top_reqpath (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [7:0]    req_valid,
  input  wire [1247:0] req_data,
  output wire          path_valid,
  output wire [2:0]    path_engine,
  output wire [155:0]  path_data
);

  reg [3:0]   stage_valid;
  reg [2:0]   stage_engine [0:3];
  reg [155:0] stage_data [0:3];

  reg [3:0]   column_valid;
  reg [2:0]   column_engine [0:3];
  reg [155:0] column_data [0:3];
  reg [3:0]   upstream_valid;
  reg [2:0]   upstream_engine [0:3];
  reg [155:0] upstream_data [0:3];

  integer c;
  integer s;

  // the engines drive zero data while not valid, so a column is an or of its two rows
  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      column_valid[c] = req_valid[c] | req_valid[c+4];
      column_data[c] = req_data[156*c +: 156] | req_data[156*(c+4) +: 156];
      column_engine[c] = column_valid[c] ? {req_valid[c+4], c[1:0]} : 3'd0;
    end
    upstream_valid[0] = 1'b0;
    upstream_engine[0] = 3'd0;
    upstream_data[0] = 156'd0;
    for (c = 1; c < 4; c = c + 1) begin
      upstream_valid[c] = stage_valid[c-1];
      upstream_engine[c] = stage_valid[c-1] ? stage_engine[c-1] : 3'd0;
      upstream_data[c] = stage_valid[c-1] ? stage_data[c-1] : 156'd0;
    end
  end

  // one stage per column, west to east
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end
    else begin
      stage_valid <= upstream_valid | column_valid;
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      stage_engine[s] <= upstream_engine[s] | column_engine[s];
      stage_data[s] <= upstream_data[s] | column_data[s];
    end
  end

  assign path_valid = stage_valid[3];
  assign path_engine = stage_engine[3];
  assign path_data = stage_data[3];

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  // each slot is written once
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_slot_check
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(upstream_valid[g] && column_valid[g]));
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(req_valid[g] && req_valid[g+4]));
    end
  endgenerate

endmodule
