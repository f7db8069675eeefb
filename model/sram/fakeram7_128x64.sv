// Simulation model of the 128 x 64 single-port SRAM macro
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [0:127];

  // A write replaces the word and leaves the read data unknown. An unknown
  // control at an enabled edge corrupts the whole array.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
