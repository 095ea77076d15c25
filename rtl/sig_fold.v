// Folds the registered window into its signature, drop-table set and tag, and sketch row indexes.
module sig_fold #(
  parameter SKETCH_ROWS = 4
) (
  input  wire                      clk,
  input  wire                      reset_n,

  input  wire [127:0]              window_data,
  input  wire                      window_valid,
  input  wire                      scrub,
  input  wire                      scrub_full,
  input  wire [9:0]                scrub_pointer,
  input  wire [7:0]                epoch,

  output reg                       op_window,
  output reg                       op_scrub,
  output reg                       op_scrub_full,
  output reg  [5:0]                op_set,
  output reg  [54:0]               op_tag,
  output reg  [10*SKETCH_ROWS-1:0] op_index,
  output reg  [7:0]                op_epoch
);

  function [63:0] rotate_left;
    input [63:0] value;
    input integer amount;
    begin
      rotate_left = (value << amount) | (value >> (64 - amount));
    end
  endfunction

  function integer row_rotation;
    input integer row;
    begin
      case (row)
        0:       row_rotation = 0;
        1:       row_rotation = 16;
        2:       row_rotation = 32;
        3:       row_rotation = 48;
        default: row_rotation = 8;
      endcase
    end
  endfunction

  // SIGNATURE
  wire [63:0] low  = window_data[63:0];
  wire [63:0] high = window_data[127:64];

  wire [63:0] signature = low ^ rotate_left(low, 13) ^ rotate_left(low, 37)
                        ^ high ^ rotate_left(high, 7) ^ rotate_left(high, 29) ^ rotate_left(high, 51);

  // ROW INDEXES
  wire [10*SKETCH_ROWS-1:0] row_hash;

  genvar row;
  generate
    for (row = 0; row < SKETCH_ROWS; row = row + 1) begin : rows
      wire [63:0] turned = rotate_left(signature, row_rotation(row));
      assign row_hash[10*row +: 10] = turned[9:0] ^ turned[19:10] ^ turned[29:20] ^ turned[39:30]
                                    ^ turned[49:40] ^ turned[59:50] ^ {6'd0, turned[63:60]};
    end
  endgenerate

  // OPERATION REGISTER
  always @(posedge clk)
    if (!reset_n) begin
      op_window     <= 1'b0;
      op_scrub      <= 1'b0;
      op_scrub_full <= 1'b0;
    end else begin
      op_window     <= window_valid;
      op_scrub      <= scrub;
      op_scrub_full <= scrub_full;
    end

  // A scrub operation takes the same counter in every row and the set in pointer bits 5:0.
  always @(posedge clk) begin
    op_set   <= scrub ? scrub_pointer[5:0] : signature[5:0];
    op_tag   <= signature[60:6];
    op_index <= scrub ? {SKETCH_ROWS{scrub_pointer}} : row_hash;
    op_epoch <= epoch;
  end

endmodule
