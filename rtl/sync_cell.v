// Two-flop synchronizer for one bit entering the domain of clk.
module sync_cell (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

  reg sync_stage1;
  reg sync_stage2;

  // No reset, so that the chain keeps tracking its source while this domain is in reset.
  always @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule
