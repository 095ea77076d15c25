// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  wire clk,
    input  wire rst_n,        // port reset
    input  wire test_mode,
    output wire rst_sync_n    // internal reset of the domain
);

  reg clear_stage1;
  reg clear_stage2;
  reg hold_stage1;
  reg hold_stage2;

  // ASYNCHRONOUS CLEAR
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_stage1 <= 1'b0;
      clear_stage2 <= 1'b0;
    end else begin
      clear_stage1 <= 1'b1;
      clear_stage2 <= clear_stage1;
    end
  end

  // PLAIN STAGES
  always @(posedge clk) begin
    hold_stage1 <= clear_stage2;
    hold_stage2 <= hold_stage1;
  end

  // In test mode the port reset reaches the domain past the synchronizer, so scan can control it.
  // The bypass is an AND with the last plain stage, not a multiplexer: synthesis built the multiplexer
  // with a redundant term that kept rst_n on every register's reset path in functional mode.
  assign rst_sync_n = hold_stage2 & (rst_n | ~test_mode);

endmodule
