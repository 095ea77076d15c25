module stat_counter_equal (
    input wire clk,
    input wire rst_n,
    input wire increment,
    input wire read_low
);

  // REFERENCE
  reg [47:0] count;
  reg [15:0] count_high;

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

  // SPLIT COUNTER
  wire [31:0] split_low;
  wire [15:0] split_high;

  stat_counter u_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .increment  (increment),
      .read_low   (read_low),
      .count_low  (split_low),
      .count_high (split_high)
  );

  // FIRST CYCLE
  // Every register starts at any value. The first cycle is in reset and has no read, and the two latches,
  // which have no reset, start equal.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
      assume (!read_low);
      assume (split_high == count_high);
    end
  end

  // EQUAL WORDS
  always @(*) begin
    assert (split_high == count_high);
    if (started) begin
      assert (split_low == count[31:0]);
    end
  end

endmodule
