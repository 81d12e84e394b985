module ctx_ram (
  input  wire          clk,
  input  wire          enable,
  input  wire          test_enable,
  input  wire          write,
  input  wire [7:0]    address,
  input  wire [63:0]  write_data,
  output wire [63:0]  read_data
);

  wire ram_clk;

  // the clock runs only in access cycles, which also keeps the macro's idle clock power out
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
