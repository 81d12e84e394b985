module top_pass (
  input  wire         clk,
  input  wire [511:0] pt_in_data,
  output reg  [511:0] pt_out_data
);

  reg [511:0] west_stage;

  // no reset and no enable, so the bus keeps running through a block reset
  always @(posedge clk) begin
    west_stage <= pt_in_data;
    pt_out_data <= west_stage;
  end

endmodule
