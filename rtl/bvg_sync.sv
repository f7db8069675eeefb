// Two-flop synchronizer for a level signal
module bvg_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= data_in;
    sync_second <= sync_first;
  end

  assign data_out = sync_second;

endmodule
