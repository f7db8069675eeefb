// Reference model of the Mersey-BVG stores and lane search
package bvg_ref_pkg;

  localparam int PAIRS = 32;
  localparam int BOOKS = 2 * PAIRS;
  localparam int LEVELS = 64;
  localparam int MAKERS = 64;
  localparam int SUBSCRIBERS = 2048;
  localparam int LANES = 8;
  localparam int STEPS = SUBSCRIBERS / LANES;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_REMOVE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_ANCHOR = 2'd3;

  // Level l of a book sits at bits 64l+63:64l, maker m at bit m of its level.
  typedef logic [LEVELS*MAKERS-1:0] book_t;
  typedef logic [47:0] view_t;
  typedef logic [423:0] bundle_t;

  // Record builders
  function automatic logic [63:0] book_change(logic [1:0] op, int pair, bit side, int level,
                                              int maker, int sequence_number, logic [31:0] price);
    logic [4:0] pair_field = pair[4:0];
    logic [5:0] level_field = level[5:0];
    logic [5:0] maker_field = maker[5:0];
    logic [11:0] sequence_field = sequence_number[11:0];
    return {op, pair_field, side, level_field, maker_field, sequence_field, price};
  endfunction

  function automatic logic [127:0] credit_update(bit write_mask, bit write_elig, int subscriber,
                                                 int sequence_number, logic [31:0] mask,
                                                 logic [63:0] elig);
    logic [10:0] subscriber_field = subscriber[10:0];
    logic [18:0] sequence_field = sequence_number[18:0];
    return {write_mask, write_elig, subscriber_field, sequence_field, mask, elig};
  endfunction

  function automatic int book_index(int pair, bit side);
    return 2 * pair + int'(side);
  endfunction

  // Bundle fields
  function automatic bit bundle_first(bundle_t bundle);
    return bundle[423];
  endfunction

  function automatic bit bundle_last(bundle_t bundle);
    return bundle[422];
  endfunction

  function automatic int bundle_pair(bundle_t bundle);
    return int'(bundle[421:417]);
  endfunction

  function automatic bit bundle_side(bundle_t bundle);
    return bundle[416];
  endfunction

  function automatic logic [31:0] bundle_anchor(bundle_t bundle);
    return bundle[415:384];
  endfunction

  function automatic view_t bundle_view(bundle_t bundle, int lane);
    return bundle[48*lane +: 48];
  endfunction

  function automatic int view_subscriber(view_t view);
    return int'(view[46:36]);
  endfunction

  // Lane search
  // A level is eligible when its makers meet the subscriber's eligibility.
  // Levels are searched from 0, the best, and the search stops at the fifth
  // eligible level because only the more flag depends on the rest.
  function automatic view_t lane_view(book_t book, logic [63:0] elig, logic subscribed,
                                      int subscriber);
    view_t view = '0;
    int found = 0;
    view[46:36] = subscriber[10:0];
    if (subscribed !== 1'b1)
      return view;
    view[47] = 1'b1;
    for (int level = 0; level < LEVELS; level++) begin
      logic [63:0] makers = book[64*level +: 64] & elig;
      if (makers != 0) begin
        if (found == 0)
          view[34:28] = 7'($countones(makers));
        if (found < 4)
          view[27-7*found -: 7] = {1'b1, 6'(level)};
        found++;
        if (found > 4)
          break;
      end
    end
    view[35] = found > 4;
    return view;
  endfunction

  function automatic string view_text(view_t view);
    string text;
    text = $sformatf("valid %0d subscriber %0d more %0d count %0d levels", view[47],
                     view[46:36], view[35], view[34:28]);
    for (int field = 0; field < 4; field++) begin
      logic [6:0] value = view[27-7*field -: 7];
      if (value[6])
        text = {text, $sformatf(" %0d", value[5:0])};
      else if (value != 0)
        text = {text, $sformatf(" bad(%h)", value)};
      else
        text = {text, " -"};
    end
    return text;
  endfunction

  // Block state as seen from the ports
  class bvg_model;
    book_t book [BOOKS];
    logic [31:0] live_anchor [PAIRS];
    logic [31:0] shadow_anchor [PAIRS];
    bit pending [BOOKS];
    bit hold [PAIRS];
    int last_grant;
    logic [31:0] mask [SUBSCRIBERS];
    logic [63:0] elig [SUBSCRIBERS];
    logic [11:0] feed_sequence;
    logic [18:0] credit_sequence;

    function new();
      clear();
    endfunction

    // The clear after a core reset leaves every store at zero. The round-robin
    // pointer has no stated reset value, so it is unknown until a first grant.
    function void clear();
      for (int b = 0; b < BOOKS; b++) begin
        book[b] = '0;
        pending[b] = 0;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        live_anchor[pair] = '0;
        shadow_anchor[pair] = '0;
        hold[pair] = 0;
      end
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        mask[s] = '0;
        elig[s] = '0;
      end
      last_grant = -1;
      feed_sequence = '0;
      credit_sequence = '0;
    endfunction

    // Returns one bit per book whose levels, anchor or hold changed.
    function logic [BOOKS-1:0] apply_change(logic [63:0] record);
      logic [1:0] op = record[63:62];
      int pair = int'(record[61:57]);
      bit side = record[56];
      int level = int'(record[55:50]);
      int maker = int'(record[49:44]);
      int b = book_index(pair, side);
      logic [BOOKS-1:0] touched = '0;
      feed_sequence = record[43:32];
      case (op)
        OP_ADD: book[b][64*level + maker] = 1'b1;
        OP_REMOVE: book[b][64*level + maker] = 1'b0;
        OP_CLEAR: book[b][64*level +: 64] = '0;
        default: ;
      endcase
      if (op != OP_ANCHOR) begin
        pending[b] = 1;
        touched[b] = 1'b1;
      end else if (!side) begin
        shadow_anchor[pair] = record[31:0];
        hold[pair] = 1;
        touched[2*pair +: 2] = 2'b11;
      end else begin
        live_anchor[pair] = shadow_anchor[pair];
        hold[pair] = 0;
        pending[2*pair] = 1;
        pending[2*pair+1] = 1;
        touched[2*pair +: 2] = 2'b11;
      end
      return touched;
    endfunction

    // Returns whether the record wrote either store.
    function bit apply_credit(logic [127:0] record);
      int subscriber = int'(record[125:115]);
      credit_sequence = record[114:96];
      if (record[127])
        mask[subscriber] = record[95:64];
      if (record[126])
        elig[subscriber] = record[63:0];
      return record[127] || record[126];
    endfunction

    function view_t view(int b, int subscriber);
      return lane_view(book[b], elig[subscriber], mask[subscriber][b/2], subscriber);
    endfunction

    // Round-robin pick
    function int next_grant();
      if (last_grant < 0)
        return -1;
      for (int offset = 1; offset <= BOOKS; offset++) begin
        int b = (last_grant + offset) % BOOKS;
        if (pending[b] && !hold[b/2])
          return b;
      end
      return -1;
    endfunction

    function void grant(int b);
      pending[b] = 0;
      last_grant = b;
    endfunction
  endclass

endpackage
