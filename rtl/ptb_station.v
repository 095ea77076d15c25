// One register stage of the neighbor's pass-through bus.
module ptb_station (
    input  wire         clk,
    input  wire [511:0] data_in,
    input  wire [31:0]  side_in,
    output reg  [511:0] data_out,
    output reg  [31:0]  side_out
);

  always @(posedge clk) begin
    data_out <= data_in;
    side_out <= side_in;
  end

endmodule
