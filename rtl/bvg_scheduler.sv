// Scan scheduler.
// Books wait in a pending set and are granted round robin, skipping pairs
// held by an anchor move. A granted book starts its scan at the next
// advancing edge with the level-store read, then issues one step an edge.
// The step pipeline beside the lanes carries each step's number and scan slot,
// and every register of it holds while the output is stalled.
module bvg_scheduler
  import bvg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Control
  input  logic                  scan_pause,
  input  logic                  stall,

  // Ingress
  input  logic                  book_mark,
  input  logic [BOOK_BITS-1:0]  book_mark_index,
  input  logic                  anchor_begin,
  input  logic                  anchor_commit,
  input  logic [PAIR_BITS-1:0]  anchor_pair,
  output logic                  scan_block,

  // Store clearing after reset
  output logic                  clearing,
  output logic [STEP_BITS-1:0]  clear_address,
  output logic                  clear_done,

  // Scan start and matrix load
  output logic                  scan_start,
  output logic [BOOK_BITS-1:0]  scan_book,
  output logic                  scan_slot,
  output logic                  matrix_load,

  // Step issue to the lanes
  output logic                  step_issue,
  output logic [STEP_BITS-1:0]  step_index,
  output logic [PAIR_BITS-1:0]  step_pair,
  output logic                  lane_enable,
  output logic [1:0]            bank_writable,
  output logic                  mask_writable,

  // Step leaving the rank stage
  output logic                  result_valid,
  output logic [STEP_BITS-1:0]  result_step,
  output logic                  result_slot,

  // Status
  output logic                  scan_active,
  output logic [31:0]           scan_count
);

  logic advance;

  assign advance = !stall;

  // Store clearing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // Pending books and held pairs
  logic [BOOKS-1:0]     pending;
  logic [PAIRS-1:0]     hold;
  logic [BOOKS-1:0]     eligible;
  logic [BOOKS-1:0]     after_last;
  logic [BOOKS-1:0]     candidates;
  logic [BOOK_BITS-1:0] last_grant;
  logic [BOOK_BITS-1:0] pick;
  logic [BOOKS-1:0]     pending_next;
  logic [PAIRS-1:0]     hold_next;
  logic [BOOKS-1:0]     eligible_next;
  logic                 any_eligible;

  always_comb begin
    for (int book = 0; book < BOOKS; book++) begin
      eligible[book] = pending[book] && !hold[book / 2];
      after_last[book] = eligible[book] && (book > int'(last_grant));
    end
  end

  assign candidates = (|after_last) ? after_last : eligible;

  always_comb begin
    pick = '0;
    for (int book = BOOKS - 1; book >= 0; book--) begin
      if (candidates[book]) begin
        pick = BOOK_BITS'(book);
      end
    end
  end

  // Grant
  logic                 grant_valid;
  logic                 grant_next;
  logic                 running;
  logic [STEP_BITS-1:0] step;
  logic                 load_pending;
  logic                 last_step_issue;

  assign last_step_issue = running && advance && (step == STEP_BITS'(STEPS - 1));
  assign grant_next = !grant_valid && clear_done && !scan_pause && any_eligible &&
                      (!running || last_step_issue);

  // A mark at the edge of the grant wins, so the book is scanned again
  always_comb begin
    pending_next = pending;
    hold_next = hold;
    for (int book = 0; book < BOOKS; book++) begin
      if (book_mark && (int'(book_mark_index) == book)) begin
        pending_next[book] = 1'b1;
      end else if (anchor_commit && (int'(anchor_pair) == book / 2)) begin
        pending_next[book] = 1'b1;
      end else if (grant_next && (int'(pick) == book)) begin
        pending_next[book] = 1'b0;
      end
    end
    if (anchor_begin) begin
      hold_next[anchor_pair] = 1'b1;
    end
    if (anchor_commit) begin
      hold_next[anchor_pair] = 1'b0;
    end
    for (int book = 0; book < BOOKS; book++) begin
      eligible_next[book] = pending_next[book] && !hold_next[book / 2];
    end
  end

  // Whether any book can be granted is kept in a register, because it gates
  // the ingress through the scan block and that path ends at the macros.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      hold <= '0;
      any_eligible <= 1'b0;
    end else begin
      pending <= pending_next;
      hold <= hold_next;
      any_eligible <= |eligible_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      scan_book <= '0;
      last_grant <= '0;
    end else if (grant_next) begin
      grant_valid <= 1'b1;
      scan_book <= pick;
      last_grant <= pick;
    end else if (scan_start) begin
      grant_valid <= 1'b0;
    end
  end

  // Scan start, steps and matrix load
  logic                 scan_slot_q;
  logic [PAIR_BITS-1:0] scan_pair;

  assign scan_start = advance && grant_valid;
  assign step_issue = advance && (grant_valid || running);
  assign step_index = step;
  assign step_pair = grant_valid ? scan_book[BOOK_BITS-1:1] : scan_pair;
  assign scan_slot = !scan_slot_q;
  assign matrix_load = advance && load_pending;
  assign scan_block = grant_next || grant_valid || load_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      step <= '0;
      load_pending <= 1'b0;
      scan_slot_q <= 1'b0;
      scan_pair <= '0;
      scan_count <= '0;
    end else begin
      if (step_issue) begin
        running <= (step != STEP_BITS'(STEPS - 1));
        step <= step + 8'd1;
      end
      if (scan_start) begin
        load_pending <= 1'b1;
        scan_slot_q <= !scan_slot_q;
        scan_pair <= scan_book[BOOK_BITS-1:1];
        scan_count <= scan_count + 32'd1;
      end else if (matrix_load) begin
        load_pending <= 1'b0;
      end
    end
  end

  // Step pipeline: macro read, lane input, stage A, stage B, rank
  logic                 read_valid;
  logic [STEP_BITS-1:0] read_step;
  logic                 read_slot;
  logic                 input_valid;
  logic [STEP_BITS-1:0] input_step;
  logic                 input_slot;
  logic                 stage_a_valid;
  logic [STEP_BITS-1:0] stage_a_step;
  logic                 stage_a_slot;
  logic                 stage_b_valid;
  logic [STEP_BITS-1:0] stage_b_step;
  logic                 stage_b_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      input_valid <= 1'b0;
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= grant_valid || running;
      input_valid <= read_valid;
      stage_a_valid <= input_valid;
      stage_b_valid <= stage_a_valid;
      result_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_step <= step;
      read_slot <= grant_valid ? !scan_slot_q : scan_slot_q;
      input_step <= read_step;
      input_slot <= read_slot;
      stage_a_step <= input_step;
      stage_a_slot <= input_slot;
      stage_b_step <= stage_a_step;
      stage_b_slot <= stage_a_slot;
      result_step <= stage_b_step;
      result_slot <= stage_b_slot;
    end
  end

  assign lane_enable = advance && (grant_valid || running || read_valid || input_valid ||
                                   stage_a_valid || stage_b_valid);

  // Macro access rules for the credit path
  // A read that the stall holds keeps its macro untouched until it is taken.
  logic read_held;

  assign read_held = stall && read_valid;
  assign bank_writable[0] = !(step_issue && !step[0]) && !(read_held && !read_step[0]);
  assign bank_writable[1] = !(step_issue && step[0]) && !(read_held && read_step[0]);
  assign mask_writable = !step_issue && !read_held;

  assign scan_active = running;

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_n) !(grant_valid && running));
  assert property (@(posedge clk) disable iff (!reset_n) !(step_issue && clearing));

endmodule
