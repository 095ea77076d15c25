// Memory BIST and table clear for the macros of one tile.
module mbist_ctrl #(
  parameter SKETCH_ROWS = 4
) (
  input  wire                          clk,
  input  wire                          reset_n,
  input  wire                          start,
  input  wire [256+128*SKETCH_ROWS-1:0] read_data,    // macro order as the fail bits

  output reg                           busy,
  output reg                           done,
  output reg  [3+2*SKETCH_ROWS:0]      fail,

  output reg                           select,
  output reg  [6:0]                    address,
  output reg                           drop_read,
  output reg                           drop_write,
  output reg                           sketch_read,
  output reg                           sketch_write,
  output wire [63:0]                   write_data,
  output wire [63:0]                   write_mask
);

  localparam MACROS = 4 + 2 * SKETCH_ROWS;

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] DRAIN = 3'd1;
  localparam [2:0] MARCH = 3'd2;
  localparam [2:0] MASK  = 3'd3;
  localparam [2:0] CLEAR = 3'd4;

  // SEQUENCER
  // March C- over both backgrounds, then the write-mask elements, then the clear.
  reg [2:0] phase;
  reg [6:0] step;
  reg [2:0] element;
  reg       background;
  reg       bist_run;

  wire last_step = step == 7'd127;

  always @(posedge clk)
    if (!reset_n) begin
      phase      <= CLEAR;
      step       <= 7'd0;
      element    <= 3'd0;
      background <= 1'b0;
      bist_run   <= 1'b0;
      busy       <= 1'b1;
      done       <= 1'b0;
    end else begin
      case (phase)
        IDLE:
          if (start) begin
            phase    <= DRAIN;
            step     <= 7'd0;
            bist_run <= 1'b1;
            busy     <= 1'b1;
            done     <= 1'b0;
          end
        DRAIN: begin
          step <= step + 7'd1;
          if (step == 7'd7) begin
            phase      <= MARCH;
            step       <= 7'd0;
            element    <= 3'd0;
            background <= 1'b0;
          end
        end
        MARCH: begin
          step <= step + 7'd1;
          if (last_step) begin
            if (element == 3'd5) begin
              element    <= 3'd0;
              background <= 1'b1;
              if (background)
                phase <= MASK;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
        MASK: begin
          step <= step + 7'd1;
          if (last_step) begin
            element <= element + 3'd1;
            if (element == 3'd2)
              phase <= CLEAR;
          end
        end
        default: begin
          step <= step + 7'd1;
          if (last_step) begin
            phase    <= IDLE;
            bist_run <= 1'b0;
            busy     <= 1'b0;
            done     <= bist_run;
          end
        end
      endcase
    end

  // ELEMENT DECODE
  // Elements 3 and 4 run down. Patterns are two bits repeated over the word: 00 solid,
  // 01 and 10 the checkerboard rows, 11 the inverse of solid.
  wire       descending = (phase == MARCH) & ((element == 3'd3) | (element == 3'd4));
  wire [6:0] next_address = descending ? ~step : step;
  wire [1:0] base_pattern = background ? (next_address[0] ? 2'b10 : 2'b01) : 2'b00;
  wire       write_base   = (element == 3'd0) | (element == 3'd2) | (element == 3'd4);

  reg       next_select;
  reg       next_drop_read;
  reg       next_drop_write;
  reg       next_sketch_read;
  reg       next_sketch_write;
  reg [1:0] next_write_pattern;
  reg       next_half_mask;
  reg [2:0] next_expect;

  always @(*) begin
    next_select        = 1'b0;
    next_drop_read     = 1'b0;
    next_drop_write    = 1'b0;
    next_sketch_read   = 1'b0;
    next_sketch_write  = 1'b0;
    next_write_pattern = 2'b00;
    next_half_mask     = 1'b0;
    next_expect        = {1'b0, base_pattern};
    case (phase)
      MARCH: begin
        next_select        = 1'b1;
        next_sketch_read   = element != 3'd0;
        next_sketch_write  = element != 3'd5;
        next_drop_read     = next_sketch_read & ~next_address[6];
        next_drop_write    = next_sketch_write & ~next_address[6];
        next_write_pattern = write_base ? base_pattern : ~base_pattern;
        next_expect        = write_base ? {1'b0, ~base_pattern} : {1'b0, base_pattern};
      end
      MASK: begin
        next_select        = 1'b1;
        next_sketch_read   = element == 3'd2;
        next_sketch_write  = element != 3'd2;
        next_write_pattern = {2{element == 3'd1}};
        next_half_mask     = element == 3'd1;
        next_expect        = 3'b100;
      end
      CLEAR: begin
        next_select       = 1'b1;
        next_sketch_write = 1'b1;
        next_drop_write   = ~next_address[6];
      end
      default: ;
    endcase
  end

  // MACRO PINS
  reg [1:0] write_pattern;
  reg       half_mask;

  always @(posedge clk)
    if (!reset_n) begin
      select       <= 1'b0;
      drop_read    <= 1'b0;
      drop_write   <= 1'b0;
      sketch_read  <= 1'b0;
      sketch_write <= 1'b0;
    end else begin
      select       <= next_select;
      drop_read    <= next_drop_read;
      drop_write   <= next_drop_write;
      sketch_read  <= next_sketch_read;
      sketch_write <= next_sketch_write;
    end

  always @(posedge clk) begin
    address       <= next_address;
    write_pattern <= next_write_pattern;
    half_mask     <= next_half_mask;
  end

  assign write_data = {32{write_pattern}};
  assign write_mask = half_mask ? {2{16'hffff, 16'h0000}} : {64{1'b1}};

  // EXPECTED DATA
  // Read data reaches the compare two cycles after the address leaves these registers.
  reg [2:0] expect_issue;
  reg [2:0] expect_read;
  reg [2:0] expect_compare;
  reg       check_drop_read;
  reg       check_drop_compare;
  reg       check_sketch_read;
  reg       check_sketch_compare;

  always @(posedge clk)
    if (!reset_n) begin
      check_drop_read      <= 1'b0;
      check_drop_compare   <= 1'b0;
      check_sketch_read    <= 1'b0;
      check_sketch_compare <= 1'b0;
    end else begin
      check_drop_read      <= drop_read;
      check_drop_compare   <= check_drop_read;
      check_sketch_read    <= sketch_read;
      check_sketch_compare <= check_sketch_read;
    end

  always @(posedge clk) begin
    expect_issue   <= next_expect;
    expect_read    <= expect_issue;
    expect_compare <= expect_read;
  end

  wire [63:0] expected = expect_compare[2] ? {2{16'hffff, 16'h0000}} : {32{expect_compare[1:0]}};

  // FAIL BITS
  integer macro;

  always @(posedge clk)
    if (!reset_n)
      fail <= {MACROS{1'b0}};
    else if ((phase == IDLE) & start)
      fail <= {MACROS{1'b0}};
    else
      for (macro = 0; macro < MACROS; macro = macro + 1)
        if ((macro < 4 ? check_drop_compare : check_sketch_compare) & (read_data[64*macro +: 64] != expected))
          fail[macro] <= 1'b1;

endmodule
