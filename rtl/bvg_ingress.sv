// Book-change ingress with the live and shadow anchors.
// Accepted changes queue in a two-entry buffer. A level change reads its word
// in the level-store macro of its level and writes it back one cycle later at
// that macro, then marks the book pending. Anchor moves touch no macro: a
// begin fills the pair's shadow anchor and holds the pair, a commit copies the
// shadow to the live anchor and releases it.
module bvg_ingress
  import bvg_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Book-change port
  input  logic                      bk_valid,
  input  logic [BK_WIDTH-1:0]       bk_data,
  output logic                      bk_ready,

  // Scheduler
  input  logic                      clear_done,
  input  logic                      scan_block,
  output logic                      book_mark,
  output logic [BOOK_BITS-1:0]      book_mark_index,
  output logic                      anchor_begin,
  output logic                      anchor_commit,
  output logic [PAIR_BITS-1:0]      anchor_pair,

  // Level-store read for a change
  output logic                      store_read,
  output logic [3:0]                store_macro,
  output logic [BOOK_BITS-1:0]      store_address,
  output logic [1:0]                store_op,
  output logic [1:0]                store_level,
  output logic [5:0]                store_maker,

  // Scan anchor
  input  logic [PAIR_BITS-1:0]      scan_pair,
  output logic [31:0]               scan_anchor,

  // Status
  output logic [31:0]               change_count,
  output logic [11:0]               feed_sequence
);

  // Input buffer: the head holds the oldest record and the tail the next
  logic [BK_WIDTH-1:0] head;
  logic [BK_WIDTH-1:0] tail;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                accept;
  logic                issue;
  logic                head_from_tail;
  logic                head_from_port;
  logic                tail_from_port;

  assign accept = bk_valid & bk_ready;
  assign head_from_tail = issue && (count == 2'd2);
  assign head_from_port = accept && ((count == 2'd0) || ((count == 2'd1) && issue));
  assign tail_from_port = accept && (count == 2'd1) && !issue;

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head <= tail;
    end else if (head_from_port) begin
      head <= bk_data;
    end
    if (tail_from_port) begin
      tail <= bk_data;
    end
  end

  always_comb begin
    count_next = count;
    if (accept && !issue) begin
      count_next = count + 2'd1;
    end else if (!accept && issue) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Ready is a port flop cleared at once by the core reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bk_ready <= 1'b0;
    end else begin
      bk_ready <= clear_done & (count_next != 2'd2);
    end
  end

  // Head record
  logic [1:0]           head_op;
  logic [PAIR_BITS-1:0] head_pair;
  logic                 head_side;
  logic [5:0]           head_level;
  logic [3:0]           head_macro;
  logic                 head_is_anchor;

  assign head_op = head[BK_OP_HI:BK_OP_LO];
  assign head_pair = head[BK_PAIR_HI:BK_PAIR_LO];
  assign head_side = head[BK_SIDE];
  assign head_level = head[BK_LEVEL_HI:BK_LEVEL_LO];
  assign head_macro = head_level[5:2];
  assign head_is_anchor = (head_op == OP_ANCHOR);

  // Issue
  // A level change may not read a macro that takes its write-back at this
  // edge, nor any macro while a scan-start read is due or held.
  logic                 written_back;
  logic [3:0]           written_macro;
  logic                 macro_busy;

  assign macro_busy = written_back && (written_macro == head_macro);
  assign issue = (count != 2'd0) && (head_is_anchor || (!macro_busy && !scan_block));

  assign store_read = issue && !head_is_anchor;
  assign store_macro = head_macro;
  assign store_address = {head_pair, head_side};
  assign store_op = head_op;
  assign store_level = head_level[1:0];
  assign store_maker = head[BK_MAKER_HI:BK_MAKER_LO];

  // Effects one edge after issue
  logic                 done_valid;
  logic                 done_anchor;
  logic                 done_side;
  logic [PAIR_BITS-1:0] done_pair;
  logic [31:0]          done_price;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      done_anchor <= 1'b0;
      done_side <= 1'b0;
      done_pair <= '0;
      written_back <= 1'b0;
      written_macro <= '0;
    end else begin
      done_valid <= issue;
      done_anchor <= head_is_anchor;
      done_side <= head_side;
      done_pair <= head_pair;
      written_back <= store_read;
      written_macro <= head_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      done_price <= head[BK_PRICE_HI:BK_PRICE_LO];
    end
  end

  assign book_mark = done_valid && !done_anchor;
  assign book_mark_index = {done_pair, done_side};
  assign anchor_begin = done_valid && done_anchor && !done_side;
  assign anchor_commit = done_valid && done_anchor && done_side;
  assign anchor_pair = done_pair;

  // Anchors, one clock gate per pair and kind
  logic [31:0] live_anchor [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_anchor
    logic [31:0] live;
    logic [31:0] shadow;
    logic live_clk;
    logic shadow_clk;
    logic live_enable;
    logic shadow_enable;

    assign live_enable = !reset_n || (anchor_commit && (done_pair == pair));
    assign shadow_enable = !reset_n || (anchor_begin && (done_pair == pair));

    bvg_clock_gate u_live_gate (
      .clk         (clk),
      .enable      (live_enable),
      .test_enable (scan_en),
      .gated_clk   (live_clk)
    );

    bvg_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge live_clk) begin
      if (!reset_n) begin
        live <= '0;
      end else begin
        live <= shadow;
      end
    end

    always_ff @(posedge shadow_clk) begin
      if (!reset_n) begin
        shadow <= '0;
      end else begin
        shadow <= done_price;
      end
    end

    assign live_anchor[pair] = live;
  end

  assign scan_anchor = live_anchor[scan_pair];

  // Counters
  // The count takes a registered copy of the accept, because the port's
  // budget leaves no room for a 32-bit increment behind it.
  logic accepted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      change_count <= '0;
      feed_sequence <= '0;
    end else begin
      accepted <= accept;
      if (accepted) begin
        change_count <= change_count + 32'd1;
      end
      if (issue) begin
        feed_sequence <= head[BK_SEQ_HI:BK_SEQ_LO];
      end
    end
  end

endmodule
