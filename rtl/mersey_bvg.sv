// Credit-screened best-price view generator for one shard of 32 pairs.
// Book changes update the level store and mark their book pending. The
// scheduler loads one pending book into the working matrix per scan, and the
// eight lanes screen 2,048 subscribers against it, eight a cycle, into bundles
// of eight views.
module mersey_bvg
  import bvg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   bk_valid,
  input  logic [BK_WIDTH-1:0]    bk_data,
  output logic                   bk_ready,

  input  logic                   cu_valid,
  input  logic [CU_WIDTH-1:0]    cu_data,
  output logic                   cu_ready,

  output logic                   vw_valid,
  output logic [VW_WIDTH-1:0]    vw_data,
  input  logic                   vw_ready,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  input  logic                   scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Resets
  logic reset_n;
  logic apb_reset_n;

  bvg_reset_sync u_reset_sync_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  bvg_reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  // Ingress outputs
  logic                   book_mark;
  logic [BOOK_BITS-1:0]   book_mark_index;
  logic                   anchor_begin;
  logic                   anchor_commit;
  logic [PAIR_BITS-1:0]   anchor_pair;
  logic                   store_read;
  logic [3:0]             store_macro;
  logic [BOOK_BITS-1:0]   store_address;
  logic [1:0]             store_op;
  logic [1:0]             store_level;
  logic [5:0]             store_maker;
  logic [31:0]            scan_anchor;
  logic [31:0]            change_count;
  logic [11:0]            feed_sequence;

  // Scheduler outputs
  logic                   scan_block;
  logic                   clear_done;
  logic                   clearing;
  logic [STEP_BITS-1:0]   clear_address;
  logic                   scan_start;
  logic [BOOK_BITS-1:0]   scan_book;
  logic                   scan_slot;
  logic                   matrix_load;
  logic                   step_issue;
  logic [STEP_BITS-1:0]   step_index;
  logic [PAIR_BITS-1:0]   step_pair;
  logic                   lane_enable;
  logic [1:0]             bank_writable;
  logic                   mask_writable;
  logic                   result_valid;
  logic [STEP_BITS-1:0]   result_step;
  logic                   result_slot;
  logic                   scan_active;
  logic [31:0]            scan_count;

  // Level store, credit path, lanes, merge and registers
  logic [MATRIX_BITS-1:0] matrix;
  logic [LANES-1:0]       slot_busy;
  logic [LANES-1:0]       elig_write;
  logic [STEP_BITS-1:0]   credit_index;
  logic [MAKERS-1:0]      elig_data;
  logic [LANES-1:0]       mask_fill;
  logic [PAIRS-1:0]       mask_data;
  logic [31:0]            credit_count;
  logic [18:0]            credit_sequence;
  logic [LANES-1:0]       result_subscribed;
  logic [RESULT_BITS-1:0] result [LANES];
  logic                   stall;
  logic                   scan_pause;

  // Ingress
  bvg_ingress u_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .bk_valid        (bk_valid),
    .bk_data         (bk_data),
    .bk_ready        (bk_ready),
    .clear_done      (clear_done),
    .scan_block      (scan_block),
    .book_mark       (book_mark),
    .book_mark_index (book_mark_index),
    .anchor_begin    (anchor_begin),
    .anchor_commit   (anchor_commit),
    .anchor_pair     (anchor_pair),
    .store_read      (store_read),
    .store_macro     (store_macro),
    .store_address   (store_address),
    .store_op        (store_op),
    .store_level     (store_level),
    .store_maker     (store_maker),
    .scan_pair       (scan_book[BOOK_BITS-1:1]),
    .scan_anchor     (scan_anchor),
    .change_count    (change_count),
    .feed_sequence   (feed_sequence)
  );

  // Scheduler
  bvg_scheduler u_scheduler (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_pause      (scan_pause),
    .stall           (stall),
    .book_mark       (book_mark),
    .book_mark_index (book_mark_index),
    .anchor_begin    (anchor_begin),
    .anchor_commit   (anchor_commit),
    .anchor_pair     (anchor_pair),
    .scan_block      (scan_block),
    .clearing        (clearing),
    .clear_address   (clear_address),
    .clear_done      (clear_done),
    .scan_start      (scan_start),
    .scan_book       (scan_book),
    .scan_slot       (scan_slot),
    .matrix_load     (matrix_load),
    .step_issue      (step_issue),
    .step_index      (step_index),
    .step_pair       (step_pair),
    .lane_enable     (lane_enable),
    .bank_writable   (bank_writable),
    .mask_writable   (mask_writable),
    .result_valid    (result_valid),
    .result_step     (result_step),
    .result_slot     (result_slot),
    .scan_active     (scan_active),
    .scan_count      (scan_count)
  );

  // Level store and working matrix
  bvg_level_store u_level_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .clear_address (clear_address),
    .store_read    (store_read),
    .store_macro   (store_macro),
    .store_address (store_address),
    .store_op      (store_op),
    .store_level   (store_level),
    .store_maker   (store_maker),
    .scan_start    (scan_start),
    .scan_book     (scan_book),
    .matrix_load   (matrix_load),
    .matrix        (matrix)
  );

  // Credit path
  bvg_credit u_credit (
    .clk             (clk),
    .reset_n         (reset_n),
    .cu_valid        (cu_valid),
    .cu_data         (cu_data),
    .cu_ready        (cu_ready),
    .clear_done      (clear_done),
    .bank_writable   (bank_writable),
    .slot_busy       (slot_busy),
    .elig_write      (elig_write),
    .credit_index    (credit_index),
    .elig_data       (elig_data),
    .mask_fill       (mask_fill),
    .mask_data       (mask_data),
    .credit_count    (credit_count),
    .credit_sequence (credit_sequence)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bvg_lane u_lane (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .clearing          (clearing),
      .clear_address     (clear_address),
      .step_issue        (step_issue),
      .step_index        (step_index),
      .step_pair         (step_pair),
      .lane_enable       (lane_enable),
      .mask_writable     (mask_writable),
      .matrix            (matrix),
      .elig_write        (elig_write[lane]),
      .credit_index      (credit_index),
      .elig_data         (elig_data),
      .mask_fill         (mask_fill[lane]),
      .mask_data         (mask_data),
      .slot_busy         (slot_busy[lane]),
      .result_subscribed (result_subscribed[lane]),
      .result            (result[lane])
    );
  end

  // Output merge
  bvg_merge u_merge (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .scan_start        (scan_start),
    .scan_slot         (scan_slot),
    .scan_book         (scan_book),
    .scan_anchor       (scan_anchor),
    .result_valid      (result_valid),
    .result_step       (result_step),
    .result_slot       (result_slot),
    .result_subscribed (result_subscribed),
    .result            (result),
    .vw_valid          (vw_valid),
    .vw_data           (vw_data),
    .vw_ready          (vw_ready),
    .stall             (stall)
  );

  // APB registers
  bvg_regs u_regs (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .clk             (clk),
    .reset_n         (reset_n),
    .clear_done      (clear_done),
    .scan_active     (scan_active),
    .scan_count      (scan_count),
    .change_count    (change_count),
    .credit_count    (credit_count),
    .feed_sequence   (feed_sequence),
    .credit_sequence (credit_sequence),
    .scan_pause      (scan_pause)
  );

endmodule
