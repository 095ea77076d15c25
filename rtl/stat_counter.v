// Statistics counter of 48 bits in two halves, with a latched high word.
module stat_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        increment,
    input  wire        read_low,       // low word read in this cycle
    output wire [31:0] count_low,
    output reg  [15:0] count_high      // high word latched by the last low-word read
);

  reg [23:0] low;
  reg [23:0] high;
  reg        low_full;                 // low half is all ones

  // LOW HALF
  always @(posedge clk) begin
    if (!rst_n) begin
      low <= 24'd0;
    end else if (increment) begin
      low <= low + 24'd1;
    end
  end

  // The wrap of the low half is decoded one cycle ahead, so that the high half counts on a registered
  // enable and no carry crosses more than 24 bits in a cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_full <= 1'b0;
    end else if (increment) begin
      low_full <= (low == 24'hFF_FFFE);
    end else begin
      low_full <= (low == 24'hFF_FFFF);
    end
  end

  // HIGH HALF
  always @(posedge clk) begin
    if (!rst_n) begin
      high <= 24'd0;
    end else if (increment && low_full) begin
      high <= high + 24'd1;
    end
  end

  // HIGH-WORD LATCH
  always @(posedge clk) begin
    if (read_low) begin
      count_high <= high[23:8];
    end
  end

  assign count_low = {high[7:0], low};

endmodule
