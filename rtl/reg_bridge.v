// Register port crossing from reg_clk into the core domain by a four-phase handshake.
module reg_bridge (
    // register side
    input  wire        reg_clk,
    input  wire        reg_rst_n,        // internal register-domain reset
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    // core side
    input  wire        clk,
    input  wire        rst_n,            // internal core reset
    output wire        access,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_wdata,
    input  wire [31:0] read_data
);

  reg  request;             // register side
  reg  release_wait;        // acknowledged, requester still holds reg_req
  wire acknowledge_sync;
  reg  acknowledge;         // core side
  wire request_sync;
  reg  [31:0] read_held;

  // REGISTER SIDE
  wire start = reg_rst_n & reg_req & ~request & ~release_wait & ~acknowledge_sync;
  wire complete = request & acknowledge_sync;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      release_wait <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_sync);
      release_wait <= complete | (release_wait & reg_req);
      reg_ack <= complete;
    end
  end

  // The core side reads these while the request is high, so they load only at the start.
  always @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always @(posedge reg_clk) begin
    reg_rdata <= (complete & ~access_write) ? read_held : 32'd0;
  end

  sync_cell u_acknowledge_sync (
      .clk      (reg_clk),
      .data_in  (acknowledge),
      .data_out (acknowledge_sync)
  );

  // CORE SIDE
  sync_cell u_request_sync (
      .clk      (clk),
      .data_in  (request),
      .data_out (request_sync)
  );

  assign access = rst_n & request_sync & ~acknowledge;

  // A core reset clears the acknowledge only once the request has fallen. An access done before
  // the reset is therefore never repeated after it, and the register side never sees the
  // acknowledge fall while its request is still high.
  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= acknowledge & request_sync;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always @(posedge clk) begin
    if (access & ~access_write) begin
      read_held <= read_data;
    end
  end

endmodule
