`timescale 1ns/1ps

// compiled with -DSCAN_TOP=ila_engine -DCHAINS=4 or -DSCAN_TOP=ila_top -DCHAINS=36
module scan_shift_tb;

  localparam MAX_LENGTH = 60000;

  reg                 clk = 1'b0;
  reg                 scan_en = 1'b0;
  reg  [`CHAINS-1:0]  scan_in = {`CHAINS{1'b0}};
  wire [`CHAINS-1:0]  scan_out;

  // other inputs float, which can put unknowns on D but never on the shift path
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  integer length [0:`CHAINS-1];
  integer invert [0:`CHAINS-1];
  integer longest = 0;
  integer errors = 0;
  integer chain;
  integer index;
  integer inversions;
  integer cycle;
  integer file;
  reg [MAX_LENGTH-1:0] history [0:`CHAINS-1];
  reg [8*256-1:0] chain_file;
  reg [8*32-1:0]  level;
  reg expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan-shift: no +chains file");
      $finish;
    end
    if (!$value$plusargs("level=%s", level)) level = "dut";
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL scan-shift: cannot open %0s", chain_file);
      $finish;
    end
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      if ($fscanf(file, "%d %d %d\n", index, length[chain], inversions) != 3 || index != chain) begin
        $display("FAIL scan-shift: unreadable line for chain %0d in %0s", chain, chain_file);
        $finish;
      end
      invert[chain] = inversions % 2;
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
    if (longest + 256 > MAX_LENGTH) begin
      $display("FAIL scan-shift: chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    // random bits on every chain; each must come out of scan_out after its own length
    scan_en = 1'b1;
    for (cycle = 0; cycle < longest + 256; cycle = cycle + 1) begin
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        scan_in[chain] = $urandom;
        history[chain][cycle] = scan_in[chain];
      end
      #4;
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= 20) begin
              $display("FAIL cycle %0d: scan_out[%0d] is %b, expected %b from cycle %0d", cycle, chain, scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
      end
      @(posedge clk);
      #1;
    end

    if (errors == 0) begin
      $display("PASS scan-shift %0s: %0d chains, every bit out after its chain length (longest %0d)", level, `CHAINS, longest);
    end
    else begin
      $display("FAIL scan-shift %0s: %0d wrong scan_out samples", level, errors);
    end
    $finish;
  end

endmodule
