module crc24_update #(
  parameter WIDTH = 64
) (
  input  wire [23:0]      crc_in,
  input  wire [WIDTH-1:0] data,
  output wire [23:0]      crc_out
);

  localparam [23:0] POLYNOMIAL = 24'h328B63;

  // serial reference, most significant data bit first
  function automatic [23:0] serial;
    input [WIDTH+23:0] crc_and_data;
    reg   [23:0]       crc;
    integer            k;
    begin
      crc = crc_and_data[WIDTH+23:WIDTH];
      for (k = WIDTH - 1; k >= 0; k = k - 1) begin
        crc = {crc[22:0], 1'b0} ^ ((crc[23] ^ crc_and_data[k]) ? POLYNOMIAL : 24'd0);
      end
      serial = crc;
    end
  endfunction

  // inputs that feed one output bit, found from the response to each single input bit
  function automatic [WIDTH+23:0] taps;
    input [4:0]   output_bit;
    reg   [23:0]  response;
    integer       b;
    begin
      taps = {(WIDTH+24){1'b0}};
      for (b = 0; b < WIDTH + 24; b = b + 1) begin
        response = serial({{(WIDTH+23){1'b0}}, 1'b1} << b);
        taps[b] = response[output_bit];
      end
    end
  endfunction

  // one balanced xor tree per output bit
  genvar j;
  generate
    for (j = 0; j < 24; j = j + 1) begin : g_bit
      localparam [WIDTH+23:0] TAPS = taps(j[4:0]);
      assign crc_out[j] = ^({crc_in, data} & TAPS);
    end
  endgenerate

endmodule
