// One count-min sketch row: read-modify-write of a 16-bit counter with decay, saturation and forwarding.
module sketch_row (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_mode,

  input  wire         op_valid,
  input  wire         op_increment,
  input  wire [9:0]   op_index,
  input  wire [3:0]   op_epoch,

  output wire [11:0]  count,

  input  wire         bist_select,
  input  wire         bist_read,
  input  wire         bist_write,
  input  wire [6:0]   bist_address,
  input  wire [63:0]  bist_data,
  input  wire [63:0]  bist_mask,
  output wire [127:0] read_data
);

  // READ STAGE
  reg        read_valid;
  reg        read_increment;
  reg [9:0]  read_index;
  reg [3:0]  read_epoch;

  // MERGE STAGE
  reg        merge_valid;
  reg        merge_increment;
  reg [9:0]  merge_index;
  reg [3:0]  merge_epoch;
  reg        merge_near;      // previous operation, forwarded in the loop
  reg [3:0]  merge_near_age;
  reg [8:0]  merge_source;    // one-hot: eight counters of the two read words, then the forwarded value
  reg [11:0] merge_forward;
  reg [3:0]  merge_forward_age;

  // WRITE STAGE
  reg [15:0] result;
  reg        write_valid;
  reg [9:0]  write_index;
  reg [1:0]  write_enable;
  reg [3:0]  write_lane;

  // RETIRE STAGE
  reg        retire_valid;
  reg [9:0]  retire_index;
  reg [15:0] retire_value;

  // MACROS
  // Counter bit 9 picks the macro, bits 8:2 the word and bits 1:0 the 16-bit lane.
  wire [63:0] lane_mask = {{16{write_lane[3]}}, {16{write_lane[2]}}, {16{write_lane[1]}}, {16{write_lane[0]}}};

  genvar macro;
  generate
    for (macro = 0; macro < 2; macro = macro + 1) begin : macros
      sketch_ram u_ram (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (op_valid & (op_index[9] == macro)),
        .read_address  (op_index[8:2]),
        .write_enable  (write_enable[macro]),
        .write_address (write_index[8:2]),
        .write_data    ({4{result}}),
        .write_mask    (lane_mask),
        .bist_select   (bist_select),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_mask     (bist_mask),
        .read_data     (read_data[64*macro +: 64])
      );
    end
  endgenerate

  // PIPELINE VALIDS
  always @(posedge clk)
    if (!reset_n) begin
      read_valid   <= 1'b0;
      merge_valid  <= 1'b0;
      write_valid  <= 1'b0;
      write_enable <= 2'b00;
      retire_valid <= 1'b0;
    end else begin
      read_valid   <= op_valid;
      merge_valid  <= read_valid;
      write_valid  <= merge_valid;
      write_enable <= {merge_valid & merge_index[9], merge_valid & ~merge_index[9]};
      retire_valid <= write_valid;
    end

  // FORWARDING SELECTS
  // The read misses the three operations ahead of it. The one just ahead is forwarded inside
  // the loop; the two before it are picked here, a cycle early, from the write and retire stages.
  // The ages of forwarded values are formed here too, since their stamps are known a cycle early.
  wire match_merge  = merge_valid  & (read_index == merge_index);
  wire match_write  = write_valid  & (read_index == write_index);
  wire match_retire = retire_valid & (read_index == retire_index);

  wire [15:0] forward = match_write ? result : retire_value;

  always @(posedge clk) begin
    read_increment    <= op_increment;
    read_index        <= op_index;
    read_epoch        <= op_epoch;

    merge_increment   <= read_increment;
    merge_index       <= read_index;
    merge_epoch       <= read_epoch;
    merge_near        <= match_merge;
    merge_near_age    <= read_epoch - merge_epoch;
    merge_forward     <= forward[11:0];
    merge_forward_age <= read_epoch - forward[15:12];
    if (match_write | match_retire)
      merge_source <= 9'h100;
    else
      merge_source <= 9'h001 << {read_index[9], read_index[1:0]};
  end

  // BASE VALUE
  reg [15:0] word;
  integer    lane;

  always @(*) begin
    word = 16'd0;
    for (lane = 0; lane < 8; lane = lane + 1)
      if (merge_source[lane])
        word = word | read_data[16*lane +: 16];
  end

  wire [3:0]  word_age   = merge_epoch - word[15:12];
  wire [3:0]  base_age   = merge_source[8] ? merge_forward_age : word_age;
  wire [11:0] base_count = merge_source[8] ? merge_forward : word[11:0];

  // UPDATE LOOP
  // Only the forward mux, the decay and the saturating increment sit between result and result,
  // because a repeat update in the next cycle must see this one.
  wire [3:0]  age      = merge_near ? merge_near_age : base_age;
  wire [11:0] current  = merge_near ? result[11:0] : base_count;
  wire [11:0] decayed  = (age >= 4'd12) ? 12'd0 : (current >> age);
  wire [12:0] sum      = {1'b0, decayed} + {12'd0, merge_increment};
  wire [11:0] updated  = sum[12] ? 12'hfff : sum[11:0];

  always @(posedge clk) begin
    result       <= {merge_epoch, updated};
    write_index  <= merge_index;
    write_lane   <= 4'b0001 << merge_index[1:0];
    retire_index <= write_index;
    retire_value <= result;
  end

  assign count = result[11:0];

endmodule
