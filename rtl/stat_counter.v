// Statistics counter of 48 bits with a latched high word.
module stat_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        increment,
    input  wire        read_low,       // low word read in this cycle
    output wire [31:0] count_low,
    output reg  [15:0] count_high      // high word latched by the last low-word read
);

  reg [47:0] count;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 48'd0;
    end else if (increment) begin
      count <= count + 48'd1;
    end
  end

  always @(posedge clk) begin
    if (read_low) begin
      count_high <= count[47:32];
    end
  end

  assign count_low = count[31:0];

endmodule
