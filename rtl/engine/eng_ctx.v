module eng_ctx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        write_enable,
  input  wire [7:0]  write_index,
  input  wire [63:0] write_word,

  input  wire [8:0]  tag_count,
  input  wire        release_fire,

  output wire        head_valid,
  output wire [63:0] head_word
);

  // prefetch of the two oldest context words
  reg  [7:0]  prefetch_index;
  reg         read_pending;
  reg  [1:0]  fill;
  reg         write_slot;
  reg         read_slot;
  reg  [63:0] entry0;
  reg  [63:0] entry1;
  wire [63:0] read_data;

  wire [1:0] occupied;
  wire       fetch_space;
  wire       unfetched;
  wire       prefetch_read;

  assign occupied = fill + {1'b0, read_pending};
  assign fetch_space = ~occupied[1];
  assign unfetched = occupied[0] ? (tag_count[8:1] != 8'd0) : (tag_count != 9'd0);

  // the request write goes first
  assign prefetch_read = fetch_space & unfetched & ~write_enable;

  ctx_ram u_ctx_ram (
    .clk         (clk),
    .enable      (write_enable | prefetch_read),
    .test_enable (scan_en),
    .write       (write_enable),
    .address     (write_enable ? write_index : prefetch_index),
    .write_data  (write_word),
    .read_data   (read_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      prefetch_index <= 8'd0;
      read_pending <= 1'b0;
      fill <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end
    else begin
      read_pending <= prefetch_read;
      if (prefetch_read) begin
        prefetch_index <= prefetch_index + 8'd1;
      end
      if (read_pending) begin
        write_slot <= ~write_slot;
      end
      if (release_fire) begin
        read_slot <= ~read_slot;
      end
      if (read_pending && !release_fire) begin
        fill <= fill + 2'd1;
      end
      else if (!read_pending && release_fire) begin
        fill <= fill - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (read_pending && !write_slot) begin
      entry0 <= read_data;
    end
    if (read_pending && write_slot) begin
      entry1 <= read_data;
    end
  end

  assign head_valid = fill != 2'd0;
  assign head_word = read_slot ? entry1 : entry0;

  // the assertions wait for a first reset, because every flop starts unknown at power-up
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  fill_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fill <= 2'd2 && !(fill == 2'd2 && read_pending));
  release_with_context: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !release_fire || head_valid);

endmodule
