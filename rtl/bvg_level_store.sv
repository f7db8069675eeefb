// Level store and working matrix.
// Sixteen 64x256 macros hold four levels each for every pair and side. A book
// change reads its word and writes the modified word back one edge later,
// with the modify logic next to the macro so no full word crosses the die. A
// scan start reads all sixteen macros at once and the matrix takes the words
// at the next advancing edge.
module bvg_level_store
  import bvg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Clearing after reset
  input  logic                   clearing,
  input  logic [STEP_BITS-1:0]   clear_address,

  // Change read from the ingress
  input  logic                   store_read,
  input  logic [3:0]             store_macro,
  input  logic [BOOK_BITS-1:0]   store_address,
  input  logic [1:0]             store_op,
  input  logic [1:0]             store_level,
  input  logic [5:0]             store_maker,

  // Scan start
  input  logic                   scan_start,
  input  logic [BOOK_BITS-1:0]   scan_book,
  input  logic                   matrix_load,

  output logic [MATRIX_BITS-1:0] matrix
);

  logic clear_write;

  assign clear_write = clearing && (clear_address[7:6] == 2'b00);

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_macro
    logic                 change_read;
    logic                 write_back;
    logic [BOOK_BITS-1:0] write_address;
    logic [1:0]           write_op;
    logic [1:0]           write_level;
    logic [5:0]           write_maker;
    logic                 chip_enable;
    logic                 write_enable;
    logic [BOOK_BITS-1:0] address;
    logic [255:0]         read_data;
    logic [255:0]         write_data;
    logic [3:0]           level_hot;
    logic [3:0]           keep_level;
    logic [3:0]           keep_makers;
    logic [3:0]           add_level;
    logic [MAKERS-1:0]    maker_hot;
    logic                 macro_clk;
    logic                 matrix_clk;
    logic [255:0]         matrix_slice;

    assign change_read = store_read && (store_macro == m);

    // Write-back registers at the macro
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_back <= 1'b0;
      end else begin
        write_back <= change_read;
      end
    end

    always_ff @(posedge clk) begin
      if (change_read) begin
        write_address <= store_address;
        write_op <= store_op;
        write_level <= store_level;
        write_maker <= store_maker;
      end
    end

    // Modify the word that was read
    // The change is decoded per level and per maker, which leaves a small
    // AND-OR per bit at the macro. A bit is kept unless its level is cleared
    // or it is the maker removed, and the maker added is set.
    always_comb begin
      for (int level = 0; level < 4; level++) begin
        level_hot[level] = (write_level == 2'(level));
        keep_level[level] = !clear_write && !((write_op == OP_CLEAR) && level_hot[level]);
        keep_makers[level] = keep_level[level] && !((write_op == OP_REMOVE) && level_hot[level]);
        add_level[level] = !clear_write && (write_op == OP_ADD) && level_hot[level];
      end
      for (int maker = 0; maker < MAKERS; maker++) begin
        maker_hot[maker] = (write_maker == 6'(maker));
      end
      for (int level = 0; level < 4; level++) begin
        for (int maker = 0; maker < MAKERS; maker++) begin
          write_data[MAKERS * level + maker] =
            (read_data[MAKERS * level + maker] && keep_makers[level]) ||
            (read_data[MAKERS * level + maker] && keep_level[level] && !maker_hot[maker]) ||
            (add_level[level] && maker_hot[maker]);
        end
      end
    end

    // Macro port
    assign chip_enable = clear_write || write_back || change_read || scan_start;
    assign write_enable = clear_write || write_back;

    always_comb begin
      if (clear_write) begin
        address = clear_address[5:0];
      end else if (write_back) begin
        address = write_address;
      end else if (scan_start) begin
        address = scan_book;
      end else begin
        address = store_address;
      end
    end

    bvg_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (chip_enable),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    bvg_sram_64x256 u_sram (
      .clk          (macro_clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    // Working matrix slice
    bvg_clock_gate u_matrix_gate (
      .clk         (clk),
      .enable      (matrix_load),
      .test_enable (scan_en),
      .gated_clk   (matrix_clk)
    );

    always_ff @(posedge matrix_clk) begin
      matrix_slice <= read_data;
    end

    assign matrix[256 * m +: 256] = matrix_slice;

    // One access per edge, and a scan-start read stays put until the matrix takes it
    assert property (@(posedge clk) disable iff (!reset_n)
                     !(write_back && (change_read || scan_start)));
    assert property (@(posedge clk) disable iff (!reset_n)
                     !(change_read && scan_start));
  end

endmodule
