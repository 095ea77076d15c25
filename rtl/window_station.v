// Window register beside one lane tile.
module window_station (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cut_valid,
    input  wire [127:0] cut_data,
    output reg          win_valid,
    output reg  [127:0] win_data
);

  always @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= cut_valid;
    end
  end

  always @(posedge clk) begin
    win_data <= cut_data;
  end

endmodule
