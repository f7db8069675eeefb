// Stimulus source and scoreboard of the Mersey-BVG testbench
package bvg_tb_pkg;

  import bvg_ref_pkg::*;

  // A change can reach a bundle no sooner than this many cycles after its
  // transfer, and a credit record no sooner than the lane pipeline allows.
  localparam int BOOK_DELAY_MIN = 8;
  localparam int CREDIT_DELAY_MIN = 4;
  localparam int ERRORS_SHOWN = 25;

  // xorshift64*, for the same stimulus in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Each bit set with probability density/8
    function logic [63:0] bits(int density);
      logic [63:0] value;
      case (density)
        0: value = '0;
        1: value = next() & next() & next();
        2: value = next() & next();
        3: value = next() & (next() | next() & next());
        4: value = next();
        6: value = next() | next();
        7: value = next() | next() | next();
        8: value = '1;
        default: value = next() | (next() & next());
      endcase
      return value;
    endfunction
  endclass

  class book_version;
    book_t book;
    logic [31:0] anchor;
    bit held;
    longint cycle;
  endclass

  class credit_version;
    logic [31:0] mask;
    logic [63:0] elig;
    longint cycle;
  endclass

  // Scoreboard
  // Every accepted record adds a version to the history of the book or
  // subscriber it touches. A scan must match one book version for all of its
  // bundles, and each lane view one credit version of its subscriber, and
  // neither may go back behind what an earlier bundle already showed.
  class scoreboard;
    bvg_model model;
    longint now;
    int errors;

    book_version books [BOOKS][$];
    int book_seen [BOOKS];
    int book_seen_newest [BOOKS];
    int book_floor [BOOKS];
    int book_changes [BOOKS];
    int book_scans [BOOKS];
    longint hold_since [PAIRS];

    credit_version credits [SUBSCRIBERS][$];
    int credit_seen [SUBSCRIBERS];
    int credit_floor [SUBSCRIBERS];

    bit in_scan;
    int scan_book;
    logic [31:0] scan_anchor;
    int step;
    int candidates [$];
    longint scan_first_cycle;
    longint scan_last_cycle;
    int scan_last_book;
    logic [31:0] scan_last_anchor;

    int scans;
    longint scan_starts [$];
    longint change_count;
    longint credit_count;
    int scans_since_reset;
    int changes_since_reset;
    int credits_since_reset;
    longint last_change_cycle;
    longint last_credit_cycle;
    int last_credit_sequence;
    int last_feed_sequence;

    bit strict;
    bit check_order;
    int hold_margin;

    function new();
      model = new();
      errors = 0;
      now = 0;
      strict = 0;
      check_order = 0;
      hold_margin = 0;
      scans = 0;
      change_count = 0;
      credit_count = 0;
      clear();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= ERRORS_SHOWN)
        $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function void note(string text);
      $display("NOTE cycle %0d: %s", now, text);
    endfunction

    // Core reset
    // The clear leaves every store at zero and bundles in flight are dropped.
    function void clear();
      model.clear();
      for (int b = 0; b < BOOKS; b++) begin
        book_version version = new();
        version.book = '0;
        version.anchor = '0;
        version.held = 0;
        version.cycle = now;
        books[b].delete();
        books[b].push_back(version);
        book_seen[b] = 0;
        book_seen_newest[b] = 0;
        book_floor[b] = 0;
        book_changes[b] = 0;
        book_scans[b] = 0;
      end
      for (int pair = 0; pair < PAIRS; pair++)
        hold_since[pair] = -1;
      for (int s = 0; s < SUBSCRIBERS; s++) begin
        credit_version version = new();
        version.mask = '0;
        version.elig = '0;
        version.cycle = now;
        credits[s].delete();
        credits[s].push_back(version);
        credit_seen[s] = 0;
        credit_floor[s] = 0;
      end
      in_scan = 0;
      candidates.delete();
      scan_last_book = -1;
      scans_since_reset = 0;
      changes_since_reset = 0;
      credits_since_reset = 0;
      last_feed_sequence = 0;
      last_credit_sequence = 0;
    endfunction

    // Accepted records
    function void take_change(logic [63:0] record);
      logic [BOOKS-1:0] touched = model.apply_change(record);
      int pair = int'(record[61:57]);
      change_count++;
      changes_since_reset++;
      last_change_cycle = now;
      last_feed_sequence = int'(record[43:32]);
      if (record[63:62] == OP_ANCHOR)
        hold_since[pair] = record[56] ? -1 : now;
      for (int b = 0; b < BOOKS; b++) begin
        if (touched[b]) begin
          book_version version = new();
          version.book = model.book[b];
          version.anchor = model.live_anchor[b/2];
          version.held = model.hold[b/2];
          version.cycle = now;
          books[b].push_back(version);
          if (record[63:62] != OP_ANCHOR || record[56])
            book_changes[b]++;
        end
      end
    endfunction

    function void take_credit(logic [127:0] record);
      int s = int'(record[125:115]);
      credit_count++;
      credits_since_reset++;
      last_credit_cycle = now;
      last_credit_sequence = int'(record[114:96]);
      if (model.apply_credit(record)) begin
        credit_version version = new();
        version.mask = model.mask[s];
        version.elig = model.elig[s];
        version.cycle = now;
        credits[s].push_back(version);
      end
    endfunction

    function int latest_credit(int s);
      return credits[s].size() - 1;
    endfunction

    function int latest_book(int b);
      return books[b].size() - 1;
    endfunction

    // Views of subscriber s from now on must show its latest record.
    function void require_latest_credit(int s);
      credit_floor[s] = latest_credit(s);
    endfunction

    function void require_latest_book(int b);
      book_floor[b] = latest_book(b);
    endfunction

    // Credit version search
    function int credit_match(int s, book_t book, int pair, view_t got);
      int low = credit_seen[s] > credit_floor[s] ? credit_seen[s] : credit_floor[s];
      int high = latest_credit(s);
      if (strict)
        low = high;
      for (int i = low; i <= high; i++) begin
        credit_version version = credits[s][i];
        if (version.cycle + CREDIT_DELAY_MIN > now)
          break;
        if (lane_view(book, version.elig, version.mask[pair], s) === got)
          return i;
      end
      return -1;
    endfunction

    // Scan start
    function void begin_scan(int b, logic [31:0] anchor);
      int low;
      int high;
      int newest_before;
      int pair = b / 2;
      in_scan = 1;
      scan_book = b;
      scan_anchor = anchor;
      step = 0;
      scan_first_cycle = now;
      scans++;
      scans_since_reset++;
      scan_starts.push_back(now);
      book_scans[b]++;

      if (book_scans[b] > book_changes[b])
        error($sformatf("scan %0d of pair %0d side %0d with only %0d changes to it since reset",
                        book_scans[b], pair, b % 2, book_changes[b]));
      if (hold_margin > 0 && model.hold[pair] && hold_since[pair] >= 0 &&
          hold_since[pair] + hold_margin <= now)
        error($sformatf("scan of pair %0d side %0d starts while its anchor move begun at cycle %0d is open",
                        pair, b % 2, hold_since[pair]));

      if (check_order) begin
        int expected = model.next_grant();
        if (expected >= 0 && expected != b)
          error($sformatf("round-robin order: scan of pair %0d side %0d where pair %0d side %0d was due",
                          pair, b % 2, expected / 2, expected % 2));
      end
      model.grant(b);

      // Candidate book versions
      low = book_seen[b] > book_floor[b] ? book_seen[b] : book_floor[b];
      high = latest_book(b);
      if (strict)
        low = high;
      candidates.delete();
      for (int i = low; i <= high; i++) begin
        book_version version = books[b][i];
        if (version.cycle + BOOK_DELAY_MIN > now)
          break;
        if (!version.held && version.anchor === anchor)
          candidates.push_back(i);
      end
      if (candidates.size() == 0) begin
        book_version newest = books[b][high];
        error($sformatf("scan of pair %0d side %0d with anchor %0d fits no version from %0d to %0d (latest anchor %0d, held %0d)",
                        pair, b % 2, anchor, low, high, newest.anchor, newest.held));
        for (int i = low; i <= high; i++)
          if (!books[b][i].held)
            candidates.push_back(i);
        if (candidates.size() == 0)
          candidates.push_back(high);
      end

      // A change accepted before this scan's first bundle is either in this
      // scan or leaves its book pending, and then the next scan includes it.
      newest_before = 0;
      for (int i = high; i >= 0; i--)
        if (books[b][i].cycle < now) begin
          newest_before = i;
          break;
        end
      book_floor[b] = newest_before;
    endfunction

    // Lane views of one bundle against every candidate book version
    function void check_views(bundle_t bundle, int pair);
      int survivors [$];
      int oldest [LANES];
      for (int lane = 0; lane < LANES; lane++)
        oldest[lane] = 1 << 30;
      foreach (candidates[c]) begin
        book_version version = books[scan_book][candidates[c]];
        int match [LANES];
        bit fits = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          match[lane] = credit_match(8 * step + lane, version.book, pair, bundle_view(bundle, lane));
          if (match[lane] < 0) begin
            fits = 0;
            break;
          end
        end
        if (fits) begin
          survivors.push_back(candidates[c]);
          for (int lane = 0; lane < LANES; lane++)
            if (match[lane] < oldest[lane])
              oldest[lane] = match[lane];
        end
      end

      if (survivors.size() == 0) begin
        report_mismatch(bundle, pair);
        return;
      end
      candidates = survivors;
      for (int lane = 0; lane < LANES; lane++)
        credit_seen[8 * step + lane] = oldest[lane];
    endfunction

    function void report_mismatch(bundle_t bundle, int pair);
      book_version version = books[scan_book][candidates[candidates.size()-1]];
      for (int lane = 0; lane < LANES; lane++) begin
        int s = 8 * step + lane;
        view_t got = bundle_view(bundle, lane);
        if (credit_match(s, version.book, pair, got) < 0) begin
          credit_version newest = credits[s][latest_credit(s)];
          int low = credit_seen[s] > credit_floor[s] ? credit_seen[s] : credit_floor[s];
          credit_version oldest = credits[s][low];
          error($sformatf("pair %0d side %0d step %0d lane %0d subscriber %0d: got [%s] expected [%s] from credit version %0d or up to [%s] from version %0d (book version %0d of %0d)",
                          pair, scan_book % 2, step, lane, s, view_text(got),
                          view_text(lane_view(version.book, oldest.elig, oldest.mask[pair], s)), low,
                          view_text(lane_view(version.book, newest.elig, newest.mask[pair], s)),
                          latest_credit(s), candidates[candidates.size()-1], latest_book(scan_book)));
          return;
        end
      end
    endfunction

    // Bundle
    function void take_bundle(bundle_t bundle);
      int pair;
      int b;
      int got_step;
      if ($isunknown(bundle)) begin
        error($sformatf("bundle with unknown bits: %h", bundle));
        return;
      end
      pair = bundle_pair(bundle);
      b = book_index(pair, bundle_side(bundle));
      got_step = view_subscriber(bundle_view(bundle, 0)) / LANES;

      if (in_scan && bundle_first(bundle)) begin
        error($sformatf("first flag at step %0d of the scan of pair %0d side %0d", step,
                        scan_book / 2, scan_book % 2));
        in_scan = 0;
      end
      if (!in_scan) begin
        if (!bundle_first(bundle))
          error($sformatf("bundle of pair %0d side %0d step %0d outside a scan", pair, b % 2, got_step));
        begin_scan(b, bundle_anchor(bundle));
      end else if (b != scan_book || bundle_anchor(bundle) !== scan_anchor) begin
        error($sformatf("step %0d shows pair %0d side %0d anchor %0d inside the scan of pair %0d side %0d anchor %0d",
                        step, pair, b % 2, bundle_anchor(bundle), scan_book / 2, scan_book % 2, scan_anchor));
      end

      if (got_step != step) begin
        error($sformatf("step %0d arrived where step %0d was due (pair %0d side %0d)", got_step, step,
                        scan_book / 2, scan_book % 2));
        step = got_step;
      end
      for (int lane = 1; lane < LANES; lane++)
        if (view_subscriber(bundle_view(bundle, lane)) != LANES * step + lane)
          error($sformatf("lane %0d of step %0d shows subscriber %0d", lane, step,
                          view_subscriber(bundle_view(bundle, lane))));
      if (bundle_last(bundle) != (step == STEPS - 1))
        error($sformatf("last flag %0d at step %0d", bundle_last(bundle), step));

      check_views(bundle, scan_book / 2);

      step++;
      if (step == STEPS) begin
        in_scan = 0;
        book_seen[scan_book] = candidates[0];
        book_seen_newest[scan_book] = candidates[candidates.size()-1];
        scan_last_cycle = now;
        scan_last_book = scan_book;
        scan_last_anchor = scan_anchor;
      end
    endfunction

    // Every book's latest state must have been published. Versions that no
    // view can tell apart all fit a scan, and the newest that fitted counts.
    function void check_published();
      for (int b = 0; b < BOOKS; b++) begin
        book_version newest = books[b][latest_book(b)];
        book_version seen = books[b][book_seen_newest[b]];
        if (newest.held)
          error($sformatf("pair %0d is still inside an anchor move", b / 2));
        else if (seen.book !== newest.book || seen.anchor !== newest.anchor)
          error($sformatf("pair %0d side %0d: the last scan showed version %0d, the latest is %0d",
                          b / 2, b % 2, book_seen_newest[b], latest_book(b)));
      end
    endfunction
  endclass

endpackage
