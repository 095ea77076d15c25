// One 64x64 drop-table way macro with its clock gates, BIST mux and read data register.
module drop_ram (
  input  wire        clk,
  input  wire        test_mode,

  input  wire        read_enable,
  input  wire [5:0]  read_address,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,

  input  wire        bist_select,
  input  wire        bist_read,
  input  wire        bist_write,
  input  wire [5:0]  bist_address,
  input  wire [63:0] bist_data,

  output reg  [63:0] read_data
);

  // BIST MUX
  wire        macro_read  = bist_select ? bist_read    : read_enable;
  wire [5:0]  macro_raddr = bist_select ? bist_address : read_address;
  wire        macro_write = bist_select ? bist_write   : write_enable;
  wire [5:0]  macro_waddr = bist_select ? bist_address : write_address;
  wire [63:0] macro_wdata = bist_select ? bist_data    : write_data;

  // CLOCK GATES
  wire read_clock;
  wire write_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (test_mode),
    .gated_clk   (read_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  // MACRO
  // Every write is a whole word.
  wire [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (macro_read),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (write_clock),
    .wen_in    (macro_write),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // READ DATA REGISTER
  always @(posedge clk)
    read_data <= macro_rdata;

endmodule
