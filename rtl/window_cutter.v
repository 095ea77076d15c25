// Cuts the four lane windows from the first two beats of a packet.
module window_cutter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         packet_valid,
    input  wire [15:0]  packet_tag,
    input  wire         packet_last,
    input  wire         header_ok,
    input  wire [3:0]   lane_ok,
    input  wire [15:0]  window_start,
    input  wire [175:0] head_data,
    input  wire [21:0]  head_keep,
    input  wire         beat_valid,      // second beat, one cycle after the first
    input  wire [367:0] beat_data,       // its bytes 0 to 45
    input  wire [45:0]  beat_keep,
    output reg  [3:0]   cut_valid,
    output reg  [511:0] cut_data,        // lane i in bits 128i+127:128i
    output reg          cut_packet,
    output reg  [15:0]  cut_tag,
    output reg          cut_examined
);

  // PAYLOAD BYTES 42 TO 109
  // The second beat counts only when the first had no tlast. If the first beat has no tlast and
  // the second is missing, the whole packet is not examined.
  wire         second_present = beat_valid & ~packet_last;
  wire         packet_whole = packet_last | beat_valid;
  wire [543:0] payload_data = {beat_data, head_data};
  wire [67:0]  payload_keep = {beat_keep & {46{second_present}}, head_keep};

  wire [16:0] group_kept;
  genvar group;
  generate
    for (group = 0; group < 17; group = group + 1) begin : g_group
      assign group_kept[group] = &payload_keep[4*group +: 4];
    end
  endgenerate

  // LANE SELECT
  reg [3:0]   lane_valid;
  reg [511:0] lane_data;
  integer lane;
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_data[128*lane +: 128] = payload_data[32*window_start[4*lane +: 4] +: 128];
      lane_valid[lane] = packet_valid & header_ok & packet_whole & lane_ok[lane] &
                         (&group_kept[{1'b0, window_start[4*lane +: 4]} +: 4]);
    end
  end

  // CUTTER REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 4'd0;
      cut_packet <= 1'b0;
      cut_examined <= 1'b0;
    end else begin
      cut_valid <= lane_valid;
      cut_packet <= packet_valid;
      cut_examined <= |lane_valid;
    end
  end

  always @(posedge clk) begin
    cut_data <= lane_data;
    cut_tag <= packet_tag;
  end

endmodule
