// Packet delay line and merge of the lane results into the verdict.
module verdict_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cut_packet,
    input  wire [15:0] cut_tag,
    input  wire        cut_examined,
    input  wire [3:0]  res_valid,
    input  wire [3:0]  res_hit,
    input  wire [3:0]  res_insert,
    input  wire [3:0]  lane_busy,         // registered tile busy, same edge as the results
    input  wire        detect_only,
    output reg         verdict_valid,
    output reg  [15:0] verdict_tag,
    output reg         verdict_drop,
    output reg  [3:0]  verdict_lane_mask,
    output reg         verdict_examined,
    output reg  [3:0]  lane_insert
);

  localparam DEPTH = 7;   // window registers to result capture

  // DELAY LINE
  reg [DEPTH-1:0]    delay_packet;
  reg [DEPTH-1:0]    delay_examined;
  reg [16*DEPTH-1:0] delay_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      delay_packet <= {DEPTH{1'b0}};
      delay_examined <= {DEPTH{1'b0}};
    end else begin
      delay_packet <= {delay_packet[DEPTH-2:0], cut_packet};
      delay_examined <= {delay_examined[DEPTH-2:0], cut_examined};
    end
  end

  always @(posedge clk) begin
    delay_tag <= {delay_tag[16*(DEPTH-1)-1:0], cut_tag};
  end

  // RESULT CAPTURE
  reg [3:0] result_valid;
  reg [3:0] result_hit;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 4'd0;
      result_hit <= 4'd0;
      lane_insert <= 4'd0;
    end else begin
      result_valid <= res_valid;
      result_hit <= res_hit;
      lane_insert <= res_insert;
    end
  end

  // VERDICT
  wire       line_packet = delay_packet[DEPTH-1];
  wire [3:0] lane_mask = {4{line_packet}} & result_valid & result_hit & ~lane_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_drop <= 1'b0;
      verdict_lane_mask <= 4'd0;
      verdict_examined <= 1'b0;
    end else begin
      verdict_valid <= line_packet;
      // Tag bit 15 marks a packet that is never dropped. The bit is read from the line's last stage,
      // as verdict_tag is.
      verdict_drop <= |lane_mask & ~detect_only & ~delay_tag[16*DEPTH-1];
      verdict_lane_mask <= lane_mask;
      verdict_examined <= line_packet & delay_examined[DEPTH-1];
    end
  end

  always @(posedge clk) begin
    verdict_tag <= delay_tag[16*DEPTH-1 -: 16];
  end

endmodule
