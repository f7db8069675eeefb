// Simulation model of the 256 x 32 single-port SRAM macro
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [31:0] memory [0:255];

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
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
