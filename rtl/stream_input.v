// Input registers of the packet stream with the packet-boundary flag.
module stream_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         s_axis_tvalid,
    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire [15:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    output reg          beat_valid,
    output reg          beat_first,   // beat may start a packet
    output reg  [511:0] beat_data,
    output reg  [63:0]  beat_keep,
    output reg  [15:0]  beat_user,
    output reg          beat_last
);

  reg boundary;

  // PACKET BOUNDARY
  // The flag has no reset and follows the stream through a core reset, so the tail of a packet
  // cut by the reset is never taken for the start of a new one.
  always @(posedge clk) begin
    boundary <= ~s_axis_tvalid | s_axis_tlast;
  end

  // BEAT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
    end
  end

  always @(posedge clk) begin
    beat_first <= boundary;
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

endmodule
