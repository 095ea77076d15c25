// Header parser for Ethernet, one VLAN tag and option-free IPv4/UDP.
module pkt_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         beat_valid,
    input  wire         beat_first,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [511:0] beat_data,        // addresses and checksums are not parsed
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]  beat_keep,
    input  wire [15:0]  beat_user,
    input  wire         beat_last,
    input  wire [15:0]  cfg_offsets,      // four 4-bit fields, offset / 4
    output reg          packet_valid,     // first beat accepted
    output reg  [15:0]  packet_tag,
    output reg          packet_last,      // first beat had tlast
    output reg          header_ok,
    output reg  [3:0]   lane_ok,          // offset field legal and window inside the UDP payload
    output reg  [15:0]  window_start,     // per lane, 4-byte steps from byte 42
    output reg  [175:0] head_data,        // bytes 42 to 63 of the first beat
    output reg  [21:0]  head_keep,
    output reg          framing_error
);

  // ETHERNET AND VLAN
  wire [15:0] ether_type = {beat_data[12*8 +: 8], beat_data[13*8 +: 8]};
  wire [15:0] inner_type = {beat_data[16*8 +: 8], beat_data[17*8 +: 8]};
  wire        vlan = (ether_type == 16'h8100);
  wire        ipv4 = vlan ? (inner_type == 16'h0800) : (ether_type == 16'h0800);

  // IPV4 AND UDP FIELDS
  wire [7:0]  version_ihl = vlan ? beat_data[18*8 +: 8] : beat_data[14*8 +: 8];
  wire [13:0] fragment = vlan ? {beat_data[24*8 +: 6], beat_data[25*8 +: 8]}
                              : {beat_data[20*8 +: 6], beat_data[21*8 +: 8]};
  wire [7:0]  protocol = vlan ? beat_data[27*8 +: 8] : beat_data[23*8 +: 8];
  wire [15:0] udp_length = vlan ? {beat_data[42*8 +: 8], beat_data[43*8 +: 8]}
                                : {beat_data[38*8 +: 8], beat_data[39*8 +: 8]};
  wire        header_delivered = vlan ? (&beat_keep[43:0]) : (&beat_keep[39:0]);

  // MF and the fragment offset must be zero. The DF bit is allowed.
  wire        whole_datagram = (fragment == 14'd0);

  wire        header_match = ipv4 & (version_ihl == 8'h45) & (protocol == 8'd17) &
                             whole_datagram & header_delivered;

  // LANE WINDOWS
  // A lane's window fits the payload when offset + 16 <= length - 8.
  reg  [3:0]  lane_fits;
  reg  [15:0] lane_start;
  integer lane;
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_fits[lane] = (cfg_offsets[4*lane +: 4] <= 4'd12) &&
                        (udp_length >= (16'd24 + {10'd0, cfg_offsets[4*lane +: 4], 2'b00}));
      lane_start[4*lane +: 4] = lane_fits[lane] ? (cfg_offsets[4*lane +: 4] + {3'd0, vlan}) : 4'd0;
    end
  end

  // PARSE REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= beat_valid & beat_first;
    end
  end

  always @(posedge clk) begin
    packet_tag <= beat_user;
    packet_last <= beat_last;
    header_ok <= header_match;
    lane_ok <= lane_fits;
    window_start <= lane_start;
    head_data <= beat_data[511:336];
    head_keep <= beat_keep[63:42];
  end

  // FRAMING
  // A packet is open after an accepted beat without tlast. A cycle without a beat while it is
  // open ends it as a framing error. Beats of no open packet are ignored.
  reg packet_open;
  wire packet_start = beat_valid & beat_first;
  wire packet_continue = beat_valid & ~beat_first & packet_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      packet_open <= (packet_start | packet_continue) & ~beat_last;
      framing_error <= ~beat_valid & packet_open;
    end
  end

endmodule
