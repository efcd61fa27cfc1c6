// Reset synchronizer with asynchronous assertion, synchronous release and a scan bypass.
module trk_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // The tester drives reset directly in shift mode.
  assign rst_out_n = scan_mode ? rst_in_n : release_stage2;

endmodule
