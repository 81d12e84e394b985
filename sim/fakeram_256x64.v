module fakeram_256x64 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]       addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // read data is defined only after a read cycle: a write or an idle cycle leaves it unknown
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
