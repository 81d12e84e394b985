module top_reset (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pcs_tx_ready,
  input  wire [15:0] drain_cycles,
  output reg  [7:0]  engine_rst_n,
  output reg         top_rst_n,
  output reg         drain,
  output reg         tmo_hold
);

  wire       rst_sync_n;
  reg [15:0] cycles_since_reset;
  reg        tx_stalled;

  sync_2ff u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // One register beside each engine and one for the spine. They hold equal values, and synthesis merges equal
  // registers into one unless each is kept: merged, the one register drove all eight engines from one place and
  // its reset missed setup into the far engines' clock gates in flat timing.
  genvar engine;
  generate
    for (engine = 0; engine < 8; engine = engine + 1) begin : g_engine_reset
      (* keep *)
      always @(posedge clk) begin
        engine_rst_n[engine] <= rst_sync_n;
      end
    end
  endgenerate

  (* keep *)
  always @(posedge clk) begin
    top_rst_n <= rst_sync_n;
  end

  // drain after reset, once: a later write of drain_cycles must not raise it again
  always @(posedge clk) begin
    if (!top_rst_n) begin
      cycles_since_reset <= 16'd0;
      drain <= 1'b1;
    end
    else begin
      if (cycles_since_reset != 16'hFFFF) begin
        cycles_since_reset <= cycles_since_reset + 16'd1;
      end
      drain <= drain && cycles_since_reset < drain_cycles;
    end
  end

  // timeout hold, two cycles behind the transmit stall
  always @(posedge clk) begin
    if (!top_rst_n) begin
      tx_stalled <= 1'b0;
      tmo_hold <= 1'b0;
    end
    else begin
      tx_stalled <= !pcs_tx_ready;
      tmo_hold <= tx_stalled;
    end
  end

endmodule
