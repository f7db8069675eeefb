// Output merge.
// The view register assembles the eight lane views of a step with the scan's
// pair, side and anchor. The output register loads whenever it is empty or
// the publisher takes its bundle. A bundle that moves while the output is
// refused waits in the skid register, and the registered refusal stalls the
// pipeline from the next edge on.
module bvg_merge
  import bvg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Scan slots
  input  logic                   scan_start,
  input  logic                   scan_slot,
  input  logic [BOOK_BITS-1:0]   scan_book,
  input  logic [31:0]            scan_anchor,

  // Lane results
  input  logic                   result_valid,
  input  logic [STEP_BITS-1:0]   result_step,
  input  logic                   result_slot,
  input  logic [LANES-1:0]       result_subscribed,
  input  logic [RESULT_BITS-1:0] result [LANES],

  // View port
  output logic                   vw_valid,
  output logic [VW_WIDTH-1:0]    vw_data,
  input  logic                   vw_ready,
  output logic                   stall
);

  logic advance;

  assign advance = !stall;

  // Book and anchor of the two scans that can be in flight
  logic [BOOK_BITS-1:0] slot_book [2];
  logic [31:0]          slot_anchor [2];

  always_ff @(posedge clk) begin
    if (scan_start) begin
      slot_book[scan_slot] <= scan_book;
      slot_anchor[scan_slot] <= scan_anchor;
    end
  end

  // Bundle assembly
  logic [VW_WIDTH-1:0] bundle;

  always_comb begin
    bundle[VW_FIRST] = (result_step == 8'h00);
    bundle[VW_LAST] = (result_step == STEP_BITS'(STEPS - 1));
    bundle[VW_PAIR_HI:VW_PAIR_LO] = slot_book[result_slot][BOOK_BITS-1:1];
    bundle[VW_SIDE] = slot_book[result_slot][0];
    bundle[VW_ANCHOR_HI:VW_ANCHOR_LO] = slot_anchor[result_slot];
    for (int lane = 0; lane < LANES; lane++) begin
      bundle[VIEW_BITS * lane + 47] = result_subscribed[lane];
      bundle[VIEW_BITS * lane + 36 +: 11] = {result_step, 3'(lane)};
      bundle[VIEW_BITS * lane +: RESULT_BITS] = result[lane] &
                                                {RESULT_BITS{result_subscribed[lane]}};
    end
  end

  // View register
  logic                view_valid;
  logic [VW_WIDTH-1:0] view_data;
  logic                view_enable;
  logic                view_clk;

  assign view_enable = advance && result_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      view_valid <= 1'b0;
    end else if (advance) begin
      view_valid <= result_valid;
    end
  end

  bvg_clock_gate u_view_gate (
    .clk         (clk),
    .enable      (view_enable),
    .test_enable (scan_en),
    .gated_clk   (view_clk)
  );

  always_ff @(posedge view_clk) begin
    view_data <= bundle;
  end

  // Output and skid registers
  // vw_ready reaches only the three load enables, never through a register,
  // so a bundle on offer is either taken or held at every edge.
  logic skid_valid;
  logic view_moves;
  logic output_free;
  logic output_enable;
  logic skid_enable;
  logic output_clk;
  logic skid_clk;
  logic [VW_WIDTH-1:0] skid_data;

  assign view_moves = advance && view_valid;
  assign output_free = !vw_valid || vw_ready;
  assign output_enable = output_free && (skid_valid || view_moves);
  assign skid_enable = !output_free && view_moves;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vw_valid <= 1'b0;
    end else if (output_free) begin
      vw_valid <= skid_valid || view_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (view_moves) begin
        skid_valid <= 1'b1;
      end
      stall <= vw_valid && !vw_ready;
    end
  end

  bvg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  bvg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    vw_data <= skid_valid ? skid_data : view_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= view_data;
  end

  // The skid register is only full while the pipeline is stalled
  assert property (@(posedge clk) disable iff (!reset_n) !(skid_valid && !stall));
  assert property (@(posedge clk) disable iff (!reset_n) !(skid_valid && view_moves));

endmodule
