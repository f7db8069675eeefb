// Reset synchronizer: asynchronous assertion, synchronous release
module bvg_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic sync_first;
  // The output clears the port flops asynchronously and all others synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic sync_second;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign reset_out_n = sync_second;

endmodule
