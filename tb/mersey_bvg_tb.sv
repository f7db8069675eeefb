// Self-checking top-level testbench of mersey_bvg
module mersey_bvg_tb;

  import bvg_ref_pkg::*;
  import bvg_tb_pkg::*;

  localparam int CLEAR_CYCLES = 256;
  localparam int READY_RISE_SLACK = 14;
  localparam int LATENCY_PLANNED = 11;
  localparam int LATENCY_LIMIT = 15;
  localparam int SCAN_CYCLES_LIMIT = 256;
  localparam int IDLE_CYCLES = 40;
  localparam int ERROR_STOP = 60;
  localparam longint CYCLE_LIMIT = 150000;
  localparam int PCLK_PERIOD_PS = 10000;
  localparam int APB_OUTPUT_DELAY_PS = 1000;
  localparam int CORE_READ_WAIT_STATES = 5;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_SCAN_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_CHANGE_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_CREDIT_COUNT = 12'h01c;
  localparam logic [11:0] ADDRESS_FEED_SEQ = 12'h020;
  localparam logic [11:0] ADDRESS_CREDIT_SEQ = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4256_4701;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTY,
    READY_TOGGLE,
    READY_AFTER_VALID,
    READY_PLAN
  } publisher_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bk_valid = 1'b0;
  logic [63:0] bk_data = '0;
  logic bk_ready;
  logic cu_valid = 1'b0;
  logic [127:0] cu_data = '0;
  logic cu_ready;
  logic vw_valid;
  logic [423:0] vw_data;
  logic vw_ready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mersey_bvg dut (
    .clk(clk),
    .rst_n(rst_n),
    .bk_valid(bk_valid),
    .bk_data(bk_data),
    .bk_ready(bk_ready),
    .cu_valid(cu_valid),
    .cu_data(cu_data),
    .cu_ready(cu_ready),
    .vw_valid(vw_valid),
    .vw_data(vw_data),
    .vw_ready(vw_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  int seed;
  scoreboard sb;
  random_source traffic_random;
  random_source ready_random;
  random_source test_random;

  longint cycle = 0;
  bit checking = 0;
  bit apb_checking = 0;
  logic [63:0] bk_queue [$];
  logic [127:0] cu_queue [$];
  int feed_sequence = 0;
  int credit_sequence = 0;

  publisher_t publisher = READY_HIGH;
  int ready_percent = 100;
  int low_left = 0;
  bit stall_armed = 0;
  int stall_step = 0;
  int stall_length = 0;
  int stall_left = 0;

  bit offer_refused = 0;
  logic [423:0] offered_bundle;
  longint first_valid_cycle = -1;

  bit apb_timed = 0;
  bit apb_in_access = 0;
  bit apb_access_write;
  logic [11:0] apb_access_address;
  int apb_wait_states;

  longint release_cycle = -1;
  bit bk_rose = 1;
  bit cu_rose = 1;

  // Clocks
  real period_ns = 0.711;
  int period_ps = 0;
  int clk_high_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    forever begin
      #((period_ps - clk_high_ps) * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #(2345ps);
    forever begin
      pclk = ~pclk;
      #((PCLK_PERIOD_PS / 2) * 1ps);
    end
  end

  // Port process
  always @(posedge clk) begin
    bit bundle_taken;
    bit was_in_scan;
    int next_step;
    longint since;
    cycle++;
    if (sb != null) begin
      sb.now = cycle;

      // Handshake outputs
      if (checking && $isunknown({bk_ready, cu_ready, vw_valid}))
        sb.error($sformatf("unknown handshake output: bk_ready %b cu_ready %b vw_valid %b",
                           bk_ready, cu_ready, vw_valid));
      if (checking && !rst_n && (bk_ready === 1'b1 || cu_ready === 1'b1 || vw_valid === 1'b1))
        sb.error($sformatf("rst_n low at an edge with bk_ready %b cu_ready %b vw_valid %b",
                           bk_ready, cu_ready, vw_valid));

      // Book changes and credit updates
      if (bk_valid && bk_ready === 1'b1) begin
        sb.take_change(bk_data);
        void'(bk_queue.pop_front());
      end
      if (cu_valid && cu_ready === 1'b1) begin
        sb.take_credit(cu_data);
        void'(cu_queue.pop_front());
      end

      // Ready after the clear
      if (rst_n && release_cycle >= 0) begin
        since = cycle - release_cycle;
        if (!bk_rose && bk_ready === 1'b1) begin
          bk_rose = 1;
          check_ready_rise("bk_ready", since, bk_valid);
        end
        if (!cu_rose && cu_ready === 1'b1) begin
          cu_rose = 1;
          check_ready_rise("cu_ready", since, cu_valid);
        end
        if ((!bk_rose || !cu_rose) && since > CLEAR_CYCLES + READY_RISE_SLACK) begin
          sb.error($sformatf("bk_ready %b cu_ready %b still low %0d cycles after rst_n rose",
                             bk_ready, cu_ready, since));
          bk_rose = 1;
          cu_rose = 1;
        end
      end

      // Views
      was_in_scan = sb.in_scan;
      bundle_taken = vw_valid === 1'b1 && vw_ready;
      if (offer_refused && (vw_valid !== 1'b1 || vw_data !== offered_bundle))
        sb.error("a refused bundle was withdrawn or changed before its transfer");
      if (was_in_scan && vw_ready && vw_valid !== 1'b1)
        sb.error($sformatf("no bundle on offer at step %0d of the scan of pair %0d side %0d with vw_ready high",
                           sb.step, sb.scan_book / 2, sb.scan_book % 2));
      if (vw_valid === 1'b1 && first_valid_cycle < 0)
        first_valid_cycle = cycle;
      if (bundle_taken)
        sb.take_bundle(vw_data);
      offer_refused = rst_n && vw_valid === 1'b1 && !vw_ready;
      offered_bundle = vw_data;
      next_step = sb.in_scan ? sb.step : 0;

      // Publisher
      case (publisher)
        READY_HIGH: vw_ready <= 1'b1;
        READY_LOW: vw_ready <= 1'b0;
        READY_RANDOM: vw_ready <= ready_random.chance(ready_percent);
        READY_BURSTY: begin
          if (low_left > 0)
            low_left--;
          else if (!ready_random.chance(ready_percent))
            low_left = ready_random.range(1, 12);
          vw_ready <= low_left == 0;
        end
        READY_TOGGLE: vw_ready <= !vw_ready;
        READY_AFTER_VALID: vw_ready <= vw_valid === 1'b1 && !bundle_taken && ready_random.chance(ready_percent);
        READY_PLAN: begin
          if (stall_left > 0)
            stall_left--;
          if (bundle_taken && stall_armed && next_step == stall_step) begin
            stall_left = stall_length;
            stall_armed = 0;
          end
          vw_ready <= stall_left == 0;
        end
        default: vw_ready <= 1'b1;
      endcase

      // Senders
      bk_valid <= bk_queue.size() > 0;
      if (bk_queue.size() > 0)
        bk_data <= bk_queue[0];
      cu_valid <= cu_queue.size() > 0;
      if (cu_queue.size() > 0)
        cu_data <= cu_queue[0];

      if (sb.errors >= ERROR_STOP) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, sb.errors);
        $finish;
      end
      if (cycle > CYCLE_LIMIT) begin
        sb.error($sformatf("watchdog: the test did not end within %0d cycles", CYCLE_LIMIT));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  function automatic void check_ready_rise(string name, longint since, logic valid);
    if (since <= CLEAR_CYCLES)
      sb.error($sformatf("%s rose %0d cycles after rst_n, inside the %0d-cycle clear", name, since,
                         CLEAR_CYCLES));
    else if (valid !== 1'b1)
      sb.note($sformatf("%s rose %0d cycles after rst_n with nothing on offer", name, since));
    else
      sb.note($sformatf("%s rose %0d cycles after rst_n, transfer at its first edge", name, since));
  endfunction

  // Reset edges
  always @(negedge rst_n) begin
    if (sb != null) begin
      sb.clear();
      offer_refused = 0;
      release_cycle = -1;
      #(1ps);
      if (checking && (bk_ready !== 1'b0 || cu_ready !== 1'b0 || vw_valid !== 1'b0))
        sb.error($sformatf("rst_n fell but bk_ready %b cu_ready %b vw_valid %b did not",
                           bk_ready, cu_ready, vw_valid));
    end
  end

  always @(negedge presetn) begin
    #(1ps);
    if (apb_checking && sb != null && apb_ready !== 1'b0)
      sb.error($sformatf("presetn fell but apb_ready is %b", apb_ready));
  end

  always @(posedge pclk) begin
    if (apb_checking && sb != null) begin
      if ($isunknown(apb_ready))
        sb.error("apb_ready is unknown");
      if (!presetn && apb_ready === 1'b1)
        sb.error("apb_ready high at a pclk edge with presetn low");
    end
  end

  // APB wait states
  // Every APB signal changes at a pclk rising edge, so the falling edge sees
  // each cycle settled. The first access after an APB reset may meet the end
  // of that reset, and its wait states are not checked.
  always @(negedge pclk) begin
    if (!presetn) begin
      apb_timed = 0;
      apb_in_access = 0;
    end else if (apb_sel && !apb_enable) begin
      apb_in_access = 1;
      apb_access_write = apb_write;
      apb_access_address = apb_addr;
      apb_wait_states = 0;
    end else if (apb_in_access && apb_ready === 1'b1) begin
      apb_in_access = 0;
      if (apb_timed && sb != null)
        check_wait_states(apb_access_write, apb_access_address, apb_slverr, apb_wait_states);
      apb_timed = 1;
    end else if (apb_in_access && apb_enable) begin
      apb_wait_states++;
    end
  end

  // A clk slow enough to push the acknowledge past a pclk edge costs a core
  // read one more wait state.
  function automatic void check_wait_states(bit write, logic [11:0] address, logic slverr,
                                            int waited);
    bit core_read = !write && slverr === 1'b0 && address[11:2] >= ADDRESS_STATUS[11:2] &&
                    address[11:2] <= ADDRESS_CREDIT_SEQ[11:2];
    int fewest = core_read ? CORE_READ_WAIT_STATES : 1;
    int most = fewest;
    if (core_read && 4 * period_ps >= PCLK_PERIOD_PS)
      most++;
    if (waited < fewest || waited > most)
      sb.error($sformatf("APB %0s of %h (apb_slverr %b) took %0d wait states, expected %0d%0s",
                         write ? "write" : "read", address, slverr, waited, fewest,
                         most > fewest ? " or one more" : ""));
  endfunction

  // Waiting
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (bk_queue.size() > 0 || cu_queue.size() > 0)
      tick();
  endtask

  task automatic wait_idle();
    int quiet = 0;
    wait_sent();
    while (quiet < IDLE_CYCLES) begin
      tick();
      if (vw_valid === 1'b1 || sb.in_scan)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic wait_scan_start();
    int seen = sb.scans;
    while (sb.scans == seen)
      tick();
  endtask

  task automatic wait_scan_end();
    while (sb.in_scan)
      tick();
  endtask

  task automatic wait_step(int step);
    while (!(sb.in_scan && sb.step >= step))
      tick();
  endtask

  task automatic wait_ready();
    while (!(bk_ready === 1'b1 && cu_ready === 1'b1))
      tick();
  endtask

  function automatic int random_phase_ps();
    return test_random.range(period_ps * 4 / 100, period_ps * 95 / 100);
  endfunction

  // Records
  function automatic void send_change(logic [1:0] op, int pair, bit side, int level, int maker,
                                      logic [31:0] price);
    bk_queue.push_back(book_change(op, pair, side, level, maker, feed_sequence, price));
    feed_sequence = (feed_sequence + 1) % 4096;
  endfunction

  function automatic void add_maker(int pair, bit side, int level, int maker);
    send_change(OP_ADD, pair, side, level, maker, 32'(test_random.next()));
  endfunction

  function automatic void remove_maker(int pair, bit side, int level, int maker);
    send_change(OP_REMOVE, pair, side, level, maker, 32'(test_random.next()));
  endfunction

  function automatic void clear_level(int pair, bit side, int level);
    send_change(OP_CLEAR, pair, side, level, test_random.below(64), 32'(test_random.next()));
  endfunction

  // The begin carries the price, and the other fields of an anchor record
  // are filled with noise because the block must ignore them.
  function automatic void anchor_begin(int pair, logic [31:0] price);
    send_change(OP_ANCHOR, pair, 1'b0, test_random.below(64), test_random.below(64), price);
  endfunction

  function automatic void anchor_commit(int pair);
    send_change(OP_ANCHOR, pair, 1'b1, test_random.below(64), test_random.below(64),
                32'(test_random.next()));
  endfunction

  function automatic void send_credit(bit write_mask, bit write_elig, int subscriber,
                                      logic [31:0] mask, logic [63:0] elig);
    cu_queue.push_back(credit_update(write_mask, write_elig, subscriber, credit_sequence, mask, elig));
    credit_sequence = (credit_sequence + 1) % (1 << 19);
  endfunction

  function automatic int present_maker(int pair, bit side, int level);
    logic [63:0] makers = sb.model.book[book_index(pair, side)][64*level +: 64];
    int start = traffic_random.below(64);
    for (int i = 0; i < 64; i++)
      if (makers[(start + i) % 64])
        return (start + i) % 64;
    return start;
  endfunction

  function automatic logic [31:0] random_mask();
    int pick = traffic_random.below(100);
    logic [63:0] value = traffic_random.bits(6);
    if (pick < 6)
      return '0;
    if (pick < 14)
      return '1;
    return value[31:0];
  endfunction

  function automatic logic [63:0] random_elig();
    int pick = traffic_random.below(100);
    if (pick < 4)
      return '0;
    if (pick < 8)
      return '1;
    if (pick < 55)
      return traffic_random.bits(1);
    return traffic_random.bits(2);
  endfunction

  function automatic int random_level();
    return traffic_random.chance(75) ? traffic_random.below(12) : traffic_random.below(64);
  endfunction

  // Random traffic
  bit traffic_on = 0;
  bit traffic_done = 1;
  int book_percent = 0;
  int credit_percent = 0;
  int move_percent = 0;
  int traffic_pair_base = 0;
  int traffic_pairs = 8;
  int moving_pair = -1;
  int rewrites_left = 0;

  function automatic void random_change();
    int pair;
    bit side;
    int level;
    int pick;
    if (moving_pair >= 0 && rewrites_left == 0) begin
      anchor_commit(moving_pair);
      moving_pair = -1;
      return;
    end
    if (moving_pair < 0 && move_percent > 0 && traffic_random.chance(move_percent)) begin
      moving_pair = traffic_pair_base + traffic_random.below(traffic_pairs);
      rewrites_left = traffic_random.range(1, 5);
      anchor_begin(moving_pair, 32'(traffic_random.range(1000, 900000)));
      return;
    end
    pair = traffic_pair_base + traffic_random.below(traffic_pairs);
    if (moving_pair >= 0 && traffic_random.chance(40)) begin
      pair = moving_pair;
      rewrites_left--;
    end
    side = traffic_random.chance(50);
    level = random_level();
    pick = traffic_random.below(100);
    if (pick < 55)
      add_maker(pair, side, level, traffic_random.below(64));
    else if (pick < 88)
      remove_maker(pair, side, level, present_maker(pair, side, level));
    else
      clear_level(pair, side, level);
  endfunction

  function automatic void random_credit();
    int subscriber = traffic_random.below(SUBSCRIBERS);
    int pick = traffic_random.below(100);
    logic [31:0] mask = random_mask();
    logic [63:0] elig = random_elig();
    if (pick < 40)
      send_credit(1, 1, subscriber, mask, elig);
    else if (pick < 70)
      send_credit(0, 1, subscriber, mask, elig);
    else if (pick < 92)
      send_credit(1, 0, subscriber, mask, elig);
    else
      send_credit(0, 0, subscriber, mask, elig);
  endfunction

  task automatic traffic();
    traffic_done = 0;
    while (traffic_on) begin
      if (bk_queue.size() < 2 && traffic_random.chance(book_percent))
        random_change();
      if (cu_queue.size() < 2 && traffic_random.chance(credit_percent))
        random_credit();
      tick();
    end
    if (moving_pair >= 0) begin
      anchor_commit(moving_pair);
      moving_pair = -1;
    end
    traffic_done = 1;
  endtask

  task automatic start_traffic(int books, int credits, int moves);
    book_percent = books;
    credit_percent = credits;
    move_percent = moves;
    traffic_on = 1;
    traffic_done = 0;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (!traffic_done)
      tick();
  endtask

  // Scan keeper
  // At every scan start it changes a book so that another scan is pending
  // when this one ends: the scanned book itself, or the other of two books.
  bit keeper_on = 0;
  int keeper_books [2] = '{0, 0};

  task automatic keeper();
    int seen = sb.scans;
    while (keeper_on) begin
      tick();
      if (sb.scans != seen && sb.in_scan) begin
        int target = sb.scan_book;
        seen = sb.scans;
        if (keeper_books[0] != keeper_books[1])
          target = sb.scan_book == keeper_books[0] ? keeper_books[1] : keeper_books[0];
        if (sb.model.book[target][64*63 + 63])
          remove_maker(target / 2, target % 2, 63, 63);
        else
          add_maker(target / 2, target % 2, 63, 63);
      end
    end
  endtask

  task automatic start_keeper(int first, int second);
    keeper_books[0] = first;
    keeper_books[1] = second;
    keeper_on = 1;
    fork
      keeper();
    join_none
  endtask

  // Preloads
  task automatic preload_subscribers();
    for (int s = 0; s < SUBSCRIBERS; s++)
      send_credit(1, 1, s, random_mask(), random_elig());
  endtask

  task automatic preload_books(int first_pair, int pairs, int adds);
    for (int pair = first_pair; pair < first_pair + pairs; pair++)
      for (int side = 0; side < 2; side++)
        repeat (adds)
          add_maker(pair, side[0], random_level(), traffic_random.below(64));
  endtask

  // Block start and end
  // Both resets fall after time zero, so that asynchronous clears see an edge
  // whatever state the flops start in.
  task automatic start_block();
    #(1ps);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    checking = 1;
    repeat (3) @(posedge clk);
    release_core_reset();
    @(posedge pclk);
    apb_checking = 1;
    #(test_random.range(300, 9000) * 1ps);
    presetn = 1'b1;
    wait_ready();
    tick(2);
  endtask

  // The ready watch starts with the release, in the same step, so that a
  // test waiting for ready never sees the flags of an earlier reset.
  task automatic release_core_reset();
    @(posedge clk);
    #(random_phase_ps() * 1ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    bk_rose = 0;
    cu_rose = 0;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(random_phase_ps() * 1ps);
    rst_n = 1'b0;
    repeat (cycles - 1) @(posedge clk);
    release_core_reset();
  endtask

  // A scan of pair 0 side 0 after everything has settled must show the
  // latest book and the latest record of every subscriber.
  task automatic strict_flush();
    int seen;
    wait_idle();
    sb.check_published();
    sb.strict = 1;
    seen = sb.scans;
    add_maker(0, 0, 0, test_random.below(64));
    wait_sent();
    while (sb.scans == seen || sb.in_scan)
      tick();
    sb.strict = 0;
    wait_idle();
  endtask

  task automatic finish_test();
    $display("%s: %0d cycles, %0d scans, %0d book changes, %0d credit records", test_name, cycle,
             sb.scans, sb.change_count, sb.credit_count);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, sb.errors);
    $finish;
  endtask

  // APB master
  // An access that presetn cuts off is abandoned, and done stays low. The
  // outputs change a little after the edge, as a master's flops would, because
  // a simulator may otherwise let the block sample them at the edge that
  // drives them.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited = 0;
    done = 0;
    rdata = '0;
    slverr = 0;
    @(posedge pclk);
    #(APB_OUTPUT_DELAY_PS * 1ps);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(posedge pclk);
    #(APB_OUTPUT_DELAY_PS * 1ps);
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn)
        break;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        done = 1;
        break;
      end
      if (++waited > 400) begin
        sb.error($sformatf("APB access to %h got no apb_ready", address));
        break;
      end
    end
    #(APB_OUTPUT_DELAY_PS * 1ps);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit slverr);
    bit done;
    apb_access(0, address, '0, data, slverr, done);
    if (!done)
      sb.error($sformatf("APB read of %h did not complete", address));
  endtask

  task automatic apb_write_register(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] unused;
    bit slverr;
    bit done;
    apb_access(1, address, data, unused, slverr, done);
    if (!done)
      sb.error($sformatf("APB write of %h did not complete", address));
    else if (slverr != expect_error)
      sb.error($sformatf("APB write of %h to %h: apb_slverr %0d, expected %0d", data, address,
                         slverr, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            bit expect_error);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr != expect_error)
      sb.error($sformatf("APB read of %h: apb_slverr %0d, expected %0d", address, slverr,
                         expect_error));
    else if ((data & mask) !== (expected & mask))
      sb.error($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, data,
                         expected, mask));
  endtask

  // A core register read while the core is in reset
  task automatic apb_expect_reset_error(logic [11:0] address);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (!slverr || data !== '0)
      sb.error($sformatf("APB read of %h with the core in reset gave %h, apb_slverr %0d", address,
                         data, slverr));
  endtask

  // An access that presetn is expected to cut off
  task automatic apb_abandoned_read(logic [11:0] address);
    logic [31:0] data;
    bit slverr;
    bit done;
    apb_access(0, address, '0, data, slverr, done);
    if (done)
      sb.note($sformatf("the access to %h before the APB reset completed before presetn fell",
                        address));
  endtask

  task automatic apb_expect_counters();
    apb_expect(ADDRESS_SCAN_COUNT, sb.scans_since_reset, '1, 0);
    apb_expect(ADDRESS_CHANGE_COUNT, 32'(sb.changes_since_reset), '1, 0);
    apb_expect(ADDRESS_CREDIT_COUNT, 32'(sb.credits_since_reset), '1, 0);
    apb_expect(ADDRESS_FEED_SEQ, sb.last_feed_sequence, 32'h0000_0fff, 0);
    apb_expect(ADDRESS_CREDIT_SEQ, sb.last_credit_sequence, 32'h0007_ffff, 0);
  endtask

  // Workload
  task automatic test_workload();
    int first;
    longint span;
    longint shortest;
    longint longest;
    start_block();
    publisher = READY_HIGH;
    traffic_pairs = 12;
    preload_books(0, 12, 6);
    preload_subscribers();
    wait_sent();

    start_traffic(35, 30, 3);
    wait_scan_start();
    wait_scan_start();
    first = sb.scans - 1;
    while (sb.scans < first + 21)
      tick();
    span = sb.scan_starts[first + 20] - sb.scan_starts[first];
    shortest = span;
    longest = 0;
    for (int i = first; i < first + 20; i++) begin
      longint spacing = sb.scan_starts[i + 1] - sb.scan_starts[i];
      if (spacing < shortest)
        shortest = spacing;
      if (spacing > longest)
        longest = spacing;
    end
    if (span % 20 == 0)
      $display("FIGURE scan_cycles %0d", span / 20);
    else
      $display("FIGURE scan_cycles %0.2f", real'(span) / 20.0);
    sb.note($sformatf("20 scan intervals from %0d to %0d cycles", shortest, longest));
    if (span > 20 * SCAN_CYCLES_LIMIT)
      sb.error($sformatf("mean scan spacing %0.2f cycles is above %0d", real'(span) / 20.0,
                         SCAN_CYCLES_LIMIT));

    stop_traffic();
    strict_flush();
  endtask

  // Latency
  task automatic test_latency();
    int latency [$];
    int worst = 0;
    int best = 1 << 30;
    start_block();
    publisher = READY_HIGH;
    preload_books(0, 4, 4);
    preload_subscribers();
    wait_idle();

    for (int i = 0; i < 32; i++) begin
      int op = i % 4;
      int pair = test_random.below(PAIRS);
      bit side = test_random.chance(50);
      int level = 4 * (i % 16) + test_random.below(4);
      longint accepted;
      int seen;
      if (op == 3) begin
        anchor_begin(pair, 32'(test_random.range(1, 1 << 30)));
        wait_idle();
      end
      tick(test_random.below(8));
      seen = sb.scans;
      case (op)
        0: add_maker(pair, side, level, test_random.below(64));
        1: remove_maker(pair, side, level, present_maker(pair, side, level));
        2: clear_level(pair, side, level);
        default: anchor_commit(pair);
      endcase
      wait_sent();
      accepted = sb.last_change_cycle;
      while (sb.scans == seen)
        tick();
      if (sb.scan_book / 2 != pair || (op != 3 && sb.scan_book % 2 != side))
        sb.error($sformatf("change to pair %0d side %0d was followed by a scan of pair %0d side %0d",
                           pair, side, sb.scan_book / 2, sb.scan_book % 2));
      latency.push_back(int'(sb.scan_first_cycle - accepted));
      if (latency[i] > worst)
        worst = latency[i];
      if (latency[i] < best)
        best = latency[i];
      wait_scan_end();
      if (sb.scan_last_cycle - sb.scan_first_cycle != STEPS - 1)
        sb.error($sformatf("scan took %0d cycles from first to last bundle with vw_ready high",
                           sb.scan_last_cycle - sb.scan_first_cycle + 1));
      wait_idle();
    end

    $display("FIGURE latency_cycles %0d", worst);
    sb.note($sformatf("latency from %0d to %0d cycles over %0d changes, planned %0d", best, worst,
                      latency.size(), LATENCY_PLANNED));
    if (worst > LATENCY_LIMIT)
      sb.error($sformatf("latency %0d cycles is above %0d", worst, LATENCY_LIMIT));
    if (best < LATENCY_PLANNED)
      sb.error($sformatf("latency %0d cycles is below the pipeline's %0d", best, LATENCY_PLANNED));
    if (best != worst)
      sb.error($sformatf("latency into an idle block varies from %0d to %0d cycles", best, worst));
  endtask

  // Back-pressure
  task automatic test_backpressure();
    int seen;
    longint sent;
    start_block();
    publisher = READY_HIGH;
    traffic_pairs = 8;
    preload_books(0, 8, 5);
    preload_subscribers();
    wait_sent();
    start_traffic(15, 15, 2);

    publisher = READY_RANDOM;
    ready_percent = 50;
    seen = sb.scans;
    while (sb.scans < seen + 4)
      tick();

    // A scan spans 511 cycles when every high cycle transfers
    publisher = READY_TOGGLE;
    wait_scan_start();
    for (int i = 0; i < 3; i++) begin
      wait_scan_start();
      wait_scan_end();
      if (sb.scan_last_cycle - sb.scan_first_cycle != 2 * (STEPS - 1))
        sb.error($sformatf("scan under alternating vw_ready took %0d cycles, expected %0d",
                           sb.scan_last_cycle - sb.scan_first_cycle + 1, 2 * STEPS - 1));
    end

    publisher = READY_BURSTY;
    ready_percent = 85;
    seen = sb.scans;
    while (sb.scans < seen + 4)
      tick();

    publisher = READY_RANDOM;
    ready_percent = 20;
    wait_scan_start();
    wait_scan_end();

    stop_traffic();
    publisher = READY_RANDOM;
    ready_percent = 60;
    wait_idle();

    // Mask records while a stall holds a step read
    // A record that writes only a mask waits for its lane's slot and not for
    // an eligibility bank, so with every slot empty one record per lane must
    // transfer at consecutive edges, though the held read blocks one bank.
    publisher = READY_HIGH;
    add_maker(1, 1, 2, test_random.below(64));
    wait_scan_start();
    wait_step(test_random.range(40, 200));
    publisher = READY_LOW;
    tick(4);
    sent = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      int s = 8 * (2 * test_random.below(STEPS / 2) + lane % 2) + lane;
      send_credit(1, 0, s, sb.model.mask[s] ^ 32'h2, '0);
    end
    tick(LANES + 4);
    if (cu_queue.size() > 0 || sb.last_credit_cycle > sent + LANES + 1)
      sb.error($sformatf("%0d of %0d mask records for empty slots were still waiting %0d cycles into a stall",
                         cu_queue.size(), LANES, cycle - sent));
    publisher = READY_HIGH;
    wait_idle();
    strict_flush();
  endtask

  // Publisher that waits for vw_valid
  task automatic test_idle_wait();
    start_block();
    publisher = READY_AFTER_VALID;
    ready_percent = 100;
    preload_subscribers();
    preload_books(0, 4, 5);
    wait_idle();

    // One change into an idle block with vw_ready low
    for (int i = 0; i < 6; i++) begin
      longint accepted;
      int pair = 4 + i;
      publisher = READY_LOW;
      wait_idle();
      tick(test_random.below(5));
      first_valid_cycle = -1;
      add_maker(pair, i % 2, test_random.below(16), test_random.below(64));
      wait_sent();
      accepted = sb.last_change_cycle;
      while (first_valid_cycle < 0 && cycle < accepted + 3 * LATENCY_LIMIT)
        tick();
      if (first_valid_cycle < 0)
        sb.error("no vw_valid after a change into an idle block while vw_ready is low");
      else if (first_valid_cycle - accepted > LATENCY_LIMIT)
        sb.error($sformatf("vw_valid rose %0d cycles after the change, too late for a transfer within %0d",
                           first_valid_cycle - accepted, LATENCY_LIMIT));
      else
        sb.note($sformatf("vw_valid rose %0d cycles after the change with vw_ready low",
                          first_valid_cycle - accepted));
      tick(test_random.below(20));
      publisher = READY_AFTER_VALID;
      ready_percent = i < 3 ? 100 : 60;
      wait_scan_start();
      wait_scan_end();
    end

    // Back-to-back scans with the same publisher
    publisher = READY_AFTER_VALID;
    ready_percent = 70;
    for (int pair = 0; pair < 4; pair++)
      add_maker(pair, pair % 2, test_random.below(16), test_random.below(64));
    anchor_begin(2, 32'd77_000);
    add_maker(2, 1, 3, 5);
    anchor_commit(2);
    wait_idle();
    strict_flush();
  endtask

  // Core reset
  task automatic test_core_reset();
    start_block();
    publisher = READY_RANDOM;
    ready_percent = 75;
    traffic_pairs = 6;
    preload_books(0, 6, 6);
    preload_subscribers();
    wait_sent();
    start_traffic(45, 45, 3);

    for (int round = 0; round < 5; round++) begin
      tick(test_random.range(300, 1100));
      sb.note($sformatf("core reset %0d, %0s", round, sb.in_scan ? "inside a scan" : "between scans"));
      core_reset_pulse(test_random.range(1, 10));
      if (round == 2) begin
        tick(test_random.range(20, 200));
        sb.note("core reset inside the clear");
        core_reset_pulse(test_random.range(1, 3));
      end

      // Subscribers with a mask and no eligibility, and some that see every
      // maker, show whatever the clear left behind.
      for (int i = 0; i < 48; i++)
        send_credit(1, 0, 40 * i + i % 8, '1, '0);
      for (int i = 0; i < 24; i++)
        send_credit(1, 1, 80 * i + 3 + i % 5, '1, '1);
      add_maker(round % 6, round % 2, 1, 9);
      while (!(bk_rose && cu_rose))
        tick();
    end

    tick(600);
    stop_traffic();
    publisher = READY_HIGH;
    strict_flush();
  endtask

  // APB registers
  task automatic test_apb();
    logic [31:0] data;
    bit slverr;
    int seen;
    longint accepted_before;
    logic [11:0] read_only [7] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SCAN_COUNT,
                                   ADDRESS_CHANGE_COUNT, ADDRESS_CREDIT_COUNT, ADDRESS_FEED_SEQ,
                                   ADDRESS_CREDIT_SEQ};
    logic [11:0] unmapped [8] = '{12'h008, 12'h00c, 12'h028, 12'h02c, 12'h040, 12'h100, 12'h800,
                                  12'hffc};
    logic [11:0] answered [2] = '{ADDRESS_ID, ADDRESS_CHANGE_COUNT};
    start_block();
    publisher = READY_HIGH;

    // Register map after reset
    apb_expect(ADDRESS_ID, ID_VALUE, '1, 0);
    apb_expect(ADDRESS_ID | 12'h003, ID_VALUE, '1, 0);
    apb_expect(ADDRESS_CTRL, '0, 32'h1, 0);
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h7, 0);
    apb_expect_counters();

    // Error responses
    foreach (read_only[i])
      apb_write_register(read_only[i], 32'hffff_ffff, 1);
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], '0, '0, 1);
      apb_write_register(unmapped[i], 32'hffff_ffff, 1);
    end
    apb_expect(ADDRESS_ID | 12'h001, ID_VALUE, '1, 0);
    apb_expect(ADDRESS_CTRL, '0, 32'h1, 0);
    apb_expect_counters();

    // Control bit
    apb_write_register(ADDRESS_CTRL, 32'h1, 0);
    apb_expect(ADDRESS_CTRL | 12'h002, 32'h1, 32'h1, 0);
    apb_write_register(ADDRESS_CTRL, 32'h0, 0);
    apb_expect(ADDRESS_CTRL, 32'h0, 32'h1, 0);

    // Counters and sequence numbers
    feed_sequence = 12'hfe0;
    credit_sequence = 19'h7_ffe8;
    for (int s = 0; s < 64; s++)
      send_credit(s % 9 != 0, s % 9 != 1 && s % 9 != 0, 37 * s % SUBSCRIBERS, random_mask(),
                  random_elig());
    for (int i = 0; i < 40; i++)
      add_maker(i % 3, i % 2, test_random.below(10), test_random.below(64));
    wait_idle();
    apb_expect_counters();

    // Scan in progress
    add_maker(2, 1, 1, 1);
    wait_scan_start();
    apb_expect(ADDRESS_STATUS, 32'h3, 32'h7, 0);
    wait_idle();
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h7, 0);

    // Pause: the running scan completes and no other starts
    add_maker(3, 0, 2, 2);
    wait_scan_start();
    apb_write_register(ADDRESS_CTRL, 32'h1, 0);
    apb_expect(ADDRESS_STATUS, 32'h7, 32'h7, 0);
    add_maker(4, 0, 1, 4);
    add_maker(4, 1, 1, 5);
    add_maker(5, 1, 1, 6);
    add_maker(9, 0, 1, 7);
    add_maker(2, 0, 1, 8);
    wait_sent();
    wait_scan_end();
    seen = sb.scans;
    tick(1200);
    if (sb.scans != seen)
      sb.error($sformatf("%0d scans started while CTRL.scan_pause was set", sb.scans - seen));
    apb_expect(ADDRESS_STATUS, 32'h5, 32'h7, 0);
    sb.check_order = 1;
    apb_write_register(ADDRESS_CTRL, 32'h0, 0);
    wait_idle();
    sb.check_order = 0;
    if (sb.scans != seen + 5)
      sb.error($sformatf("%0d scans after the pause was lifted, expected 5", sb.scans - seen));
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h7, 0);
    apb_expect_counters();

    // Core registers while the core is in reset
    @(posedge clk);
    #(random_phase_ps() * 1ps);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_expect_reset_error(ADDRESS_SCAN_COUNT);
    apb_expect_reset_error(ADDRESS_STATUS);
    apb_expect_reset_error(ADDRESS_FEED_SEQ);
    apb_expect(ADDRESS_ID, ID_VALUE, '1, 0);
    apb_write_register(ADDRESS_CTRL, 32'h1, 0);
    apb_expect(ADDRESS_CTRL, 32'h1, 32'h1, 0);
    apb_write_register(ADDRESS_CTRL, 32'h0, 0);
    release_core_reset();
    wait_ready();
    repeat (4) @(posedge pclk);
    apb_expect(ADDRESS_STATUS, 32'h1, 32'h7, 0);
    apb_expect_counters();

    // APB reset while apb_ready is high
    foreach (answered[i]) begin
      fork
        apb_abandoned_read(answered[i]);
      join_none
      @(posedge apb_ready);
      #(test_random.range(300, 9000) * 1ps);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #(test_random.range(300, 9700) * 1ps);
      presetn = 1'b1;
      repeat (2) @(posedge pclk);
      apb_expect(ADDRESS_ID, ID_VALUE, '1, 0);
      apb_expect(ADDRESS_CTRL, 32'h0, 32'h1, 0);
    end
    apb_expect_counters();

    // APB reset alone, in mid-traffic
    traffic_pairs = 6;
    preload_books(0, 6, 4);
    for (int s = 0; s < 512; s++)
      send_credit(1, 1, 4 * s + s % 4, random_mask(), random_elig());
    wait_sent();
    publisher = READY_RANDOM;
    ready_percent = 80;
    start_traffic(25, 15, 2);
    apb_write_register(ADDRESS_CTRL, 32'h1, 0);
    apb_expect(ADDRESS_STATUS, 32'h4, 32'h4, 0);
    wait_scan_end();
    tick(400);
    seen = sb.scans_since_reset;
    accepted_before = sb.change_count;
    fork
      apb_abandoned_read(ADDRESS_CHANGE_COUNT);
    join_none
    @(posedge pclk);
    #(test_random.range(300, 9700) * 1ps);
    presetn = 1'b0;
    sb.note("presetn asserted");
    repeat (60) @(posedge pclk);
    if (sb.scans_since_reset == seen)
      sb.error("no scan started while presetn held CTRL at its reset value");
    #(test_random.range(300, 9700) * 1ps);
    presetn = 1'b1;
    apb_expect(ADDRESS_CTRL, 32'h0, 32'h1, 0);
    apb_expect(ADDRESS_ID, ID_VALUE, '1, 0);
    apb_read(ADDRESS_SCAN_COUNT, data, slverr);
    if (slverr || data < seen || data > sb.scans_since_reset)
      sb.error($sformatf("SCAN_COUNT after the APB reset reads %0d (apb_slverr %0d), bench counts %0d",
                         data, slverr, sb.scans_since_reset));
    if (sb.change_count == accepted_before)
      sb.error("no book change was accepted around the APB reset");

    stop_traffic();
    publisher = READY_HIGH;
    wait_idle();
    repeat (2) @(posedge pclk);
    apb_expect_counters();
    strict_flush();
  endtask

  // Anchor moves
  task automatic test_anchor();
    int scans_before [2];
    logic [31:0] running_anchor;
    start_block();
    publisher = READY_HIGH;
    preload_books(0, 8, 6);
    preload_subscribers();
    wait_idle();
    sb.hold_margin = 16;

    // Move between scans, held while other pairs scan
    scans_before[0] = sb.book_scans[6];
    scans_before[1] = sb.book_scans[7];
    anchor_begin(3, 32'd1010);
    tick(3);
    clear_level(3, 0, 0);
    add_maker(3, 0, 0, 9);
    add_maker(3, 0, 1, 3);
    remove_maker(3, 1, 2, present_maker(3, 1, 2));
    add_maker(3, 1, 0, 17);
    add_maker(5, 0, 2, 40);
    add_maker(6, 1, 3, 41);
    tick(500);
    add_maker(3, 1, 4, 4);
    add_maker(5, 1, 2, 42);
    tick(300);
    if (sb.book_scans[6] != scans_before[0] || sb.book_scans[7] != scans_before[1])
      sb.error("pair 3 was scanned inside its anchor move");
    anchor_commit(3);
    wait_sent();
    sb.require_latest_book(6);
    sb.require_latest_book(7);
    wait_idle();
    if (sb.book_scans[6] != scans_before[0] + 1 || sb.book_scans[7] != scans_before[1] + 1)
      sb.error($sformatf("pair 3 sides had %0d and %0d scans after the commit, expected one each",
                         sb.book_scans[6] - scans_before[0], sb.book_scans[7] - scans_before[1]));

    // Begin and commit inside a running scan of the pair
    add_maker(4, 0, 3, 12);
    while (!(sb.in_scan && sb.scan_book == 8))
      tick();
    running_anchor = sb.scan_anchor;
    wait_step(40);
    anchor_begin(4, 32'd2020);
    add_maker(4, 0, 1, 1);
    add_maker(4, 1, 1, 2);
    anchor_commit(4);
    wait_sent();
    wait_scan_end();
    if (sb.scan_last_book != 8 || sb.scan_last_anchor !== running_anchor)
      sb.error($sformatf("the running scan of pair 4 ended with anchor %0d, it began with %0d",
                         sb.scan_last_anchor, running_anchor));
    sb.require_latest_book(8);
    sb.require_latest_book(9);
    wait_idle();

    // Begin inside a running scan, commit long after
    add_maker(5, 1, 2, 7);
    while (!(sb.in_scan && sb.scan_book == 11))
      tick();
    wait_step(100);
    anchor_begin(5, 32'd3030);
    clear_level(5, 1, 2);
    add_maker(5, 0, 0, 33);
    add_maker(6, 0, 0, 34);
    wait_scan_end();
    scans_before[0] = sb.book_scans[10];
    scans_before[1] = sb.book_scans[11];
    tick(600);
    add_maker(5, 1, 5, 35);
    tick(100);
    if (sb.book_scans[10] != scans_before[0] || sb.book_scans[11] != scans_before[1])
      sb.error("pair 5 was scanned inside its anchor move");
    anchor_commit(5);
    wait_idle();

    // Overlapping moves among random traffic
    traffic_pairs = 8;
    start_traffic(35, 10, 10);
    anchor_begin(7, 32'd6060);
    tick(1500);
    anchor_commit(7);
    tick(1500);
    stop_traffic();
    wait_idle();

    // Begin for a pair whose scan start is held by a stall
    // Pair 3 is granted at the edge that issues step 255 of the scan of pair 2,
    // and the refusal of bundle 248 at that edge holds its scan-start read. A
    // begin for pair 3 and a commit of pair 1 take effect inside the stall, so
    // the held scan must still latch the old anchor of pair 3. Its first bundle
    // comes well after the begin, which the hold margin would call a late scan.
    anchor_begin(1, 32'd8080);
    wait_idle();
    running_anchor = sb.model.live_anchor[3];
    sb.hold_margin = 0;
    add_maker(2, 0, 5, 21);
    wait_scan_start();
    add_maker(3, 0, 6, 22);
    stall_step = STEPS - 8;
    stall_length = 20;
    stall_armed = 1;
    publisher = READY_PLAN;
    while (stall_armed)
      tick();
    anchor_begin(3, 32'd7070);
    anchor_commit(1);
    add_maker(3, 0, 7, 23);
    wait_scan_start();
    if (sb.scan_book != 6 || sb.scan_anchor !== running_anchor)
      sb.error($sformatf("the scan granted before the begin shows pair %0d side %0d anchor %0d, expected pair 3 side 0 anchor %0d",
                         sb.scan_book / 2, sb.scan_book % 2, sb.scan_anchor, running_anchor));
    wait_scan_end();
    publisher = READY_HIGH;
    anchor_commit(3);
    wait_sent();
    sb.hold_margin = 16;
    wait_idle();

    // A commit without a begin, and two begins before one commit
    anchor_commit(6);
    anchor_begin(2, 32'd4040);
    anchor_begin(2, 32'd5050);
    add_maker(2, 0, 2, 2);
    anchor_commit(2);
    wait_idle();
    if (sb.model.live_anchor[2] != 32'd5050)
      sb.error("the model lost the second begin of pair 2");
    strict_flush();
  endtask

  // Credit updates
  task automatic test_credit();
    int later [$];
    int due [$];
    int due_last [$];
    logic [63:0] pattern [2] = '{64'h0000_0000_0000_0400, 64'h0000_0000_4010_0000};
    start_block();
    publisher = READY_HIGH;
    preload_subscribers();
    add_maker(0, 0, 2, 10);
    add_maker(0, 0, 2, 11);
    add_maker(0, 0, 5, 20);
    for (int maker = 30; maker < 34; maker++)
      add_maker(0, 0, 9, maker);
    add_maker(0, 0, 40, 50);
    preload_books(1, 3, 6);
    wait_idle();

    // Best level at every level number in every lane
    // Maker m quotes at level m alone on pair 8 bid, so the lowest maker that
    // a subscriber holds credit with gives its best level. In each lane one
    // subscriber per level sees every maker from that level up, so that every
    // level above the best is eligible too, and another sees a random few.
    for (int level = 0; level < LEVELS; level++)
      add_maker(8, 0, level, level);
    wait_idle();
    for (int lane = 0; lane < LANES; lane++)
      for (int level = 0; level < LEVELS; level++) begin
        int s = 8 * (64 * (lane % 4) + level) + lane;
        int t = 8 * (64 * ((lane + 2) % 4) + level) + lane;
        logic [63:0] above = traffic_random.bits(2) << level;
        send_credit(1, 1, s, sb.model.mask[s] | 32'h100, '1 << level);
        send_credit(1, 1, t, sb.model.mask[t] | 32'h100, above | (64'h1 << level));
        later.push_back(s);
        later.push_back(t);
      end
    wait_sent();
    tick(CREDIT_DELAY_MIN);
    foreach (later[j])
      sb.require_latest_credit(later[j]);
    later.delete();
    add_maker(8, 0, 0, 0);
    wait_idle();

    // Mask writes around the step that a scan reads
    // A write for a step well ahead must show in the running scan. Those
    // near or behind the step are only held to the third scan after, because
    // a record can wait for its own step and, before that, behind records of
    // other lanes whose slots are still full.
    start_keeper(0, 0);
    add_maker(0, 0, 63, 62);
    wait_scan_start();
    for (int i = 0; i < 6; i++) begin
      int step = 40 + 25 * i;
      int ahead = 8 * (step + 24) + i % 8;
      int unsubscribe;
      wait_scan_start();
      if (i > 0 && sb.scan_starts[sb.scan_starts.size()-1] - sb.scan_starts[sb.scan_starts.size()-2] != STEPS)
        sb.error($sformatf("scans %0d cycles apart with mask writes waiting",
                           sb.scan_starts[sb.scan_starts.size()-1] - sb.scan_starts[sb.scan_starts.size()-2]));
      foreach (due_last[j])
        sb.require_latest_credit(due_last[j]);
      due_last = due;
      due = later;
      later.delete();
      wait_step(step);
      send_credit(1, 0, ahead, sb.model.mask[ahead] ^ 32'h1, '0);
      wait_sent();
      sb.require_latest_credit(ahead);
      for (int offset = -1; offset <= 9; offset += 5) begin
        int s = 8 * (step + offset) + (i + 2 + offset) % 8;
        send_credit(1, 0, s, sb.model.mask[s] ^ 32'h1, '0);
        later.push_back(s);
      end
      unsubscribe = 8 * test_random.below(STEPS) + (i + 5) % 8;
      while (!sb.model.mask[unsubscribe][0])
        unsubscribe = 8 * test_random.below(STEPS) + (i + 5) % 8;
      send_credit(1, 0, unsubscribe, sb.model.mask[unsubscribe] & ~32'h1, '0);
      later.push_back(unsubscribe);
    end
    keeper_on = 0;
    wait_idle();
    foreach (due_last[j])
      later.push_back(due_last[j]);
    foreach (due[j])
      later.push_back(due[j]);
    due_last.delete();
    due.delete();

    // Writes with no scan running
    for (int lane = 0; lane < LANES; lane++) begin
      int s = 8 * test_random.below(STEPS) + lane;
      send_credit(1, 0, s, sb.model.mask[s] ^ 32'h1, '0);
      later.push_back(s);
      s = 8 * test_random.below(STEPS) + lane;
      send_credit(0, 1, s, '0, pattern[lane % 2]);
      later.push_back(s);
    end
    wait_sent();
    foreach (later[j])
      sb.require_latest_credit(later[j]);
    later.delete();
    add_maker(0, 0, 63, 61);
    wait_idle();

    // Records with both writes, close to the step that reads them
    // Each flips the subscription to pair 0 and changes the eligibility to a
    // pattern with another view. A view built from one half of the old record
    // and one half of the new one then fits neither.
    start_keeper(0, 0);
    add_maker(0, 0, 63, 60);
    wait_scan_start();
    for (int i = 0; i < 4; i++) begin
      int step = 20 + 55 * i;
      wait_scan_start();
      foreach (due_last[j])
        sb.require_latest_credit(due_last[j]);
      due_last = due;
      due = later;
      later.delete();
      wait_step(step);
      for (int lane = 0; lane < LANES; lane++) begin
        int s = 8 * (step + 2 * lane + i % 2) + lane;
        logic [63:0] elig = pattern[0];
        view_t old_view = lane_view(sb.model.book[0], sb.model.elig[s], 1'b1, s);
        if (lane_view(sb.model.book[0], elig, 1'b1, s) === old_view)
          elig = pattern[1];
        send_credit(1, 1, s, sb.model.mask[s] ^ 32'h1, elig);
        later.push_back(s);
      end
    end
    repeat (3) begin
      wait_scan_start();
      foreach (due_last[j])
        sb.require_latest_credit(due_last[j]);
      due_last = due;
      due = later;
      later.delete();
    end

    // Back-to-back records for one subscriber keep their order
    for (int i = 0; i < 4; i++) begin
      int s = 8 * test_random.below(STEPS) + 2 * i;
      for (int j = 0; j < 5; j++)
        send_credit(j % 3 != 1, j % 3 != 0, s, random_mask(), random_elig());
      send_credit(0, 0, s, '0, '0);
      later.push_back(s);
    end
    wait_sent();
    repeat (3)
      wait_scan_start();
    foreach (later[j])
      sb.require_latest_credit(later[j]);
    later.delete();

    // Bursts to one eligibility bank, then to the other under back-pressure
    for (int i = 0; i < 96; i++) begin
      int s = 8 * (2 * (i % 128)) + 3;
      if (i % 6 == 0)
        send_credit(1, 0, 8 * (2 * i + 1) + 3, random_mask(), '0);
      send_credit(0, 1, s, '0, random_elig());
    end
    wait_sent();
    publisher = READY_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < 64; i++)
      send_credit(i % 4 == 0, 1, 8 * (2 * i + 1) + 5, random_mask(), random_elig());
    for (int i = 0; i < 8; i++)
      send_credit(0, 0, i, '0, '0);
    wait_sent();
    wait_scan_start();
    wait_scan_end();
    publisher = READY_HIGH;
    keeper_on = 0;
    wait_idle();
    strict_flush();
  endtask

  // Book-change bursts
  task automatic test_bursts();
    int scans_before [BOOKS];
    start_block();
    publisher = READY_HIGH;
    preload_subscribers();
    wait_sent();

    // One macro, eight books
    for (int i = 0; i < 32; i++) begin
      int b = i % 8;
      int level = 12 + test_random.below(4);
      case (test_random.below(3))
        0: add_maker(b / 2, b % 2, level, test_random.below(64));
        1: remove_maker(b / 2, b % 2, level, present_maker(b / 2, b % 2, level));
        default: clear_level(b / 2, b % 2, level);
      endcase
    end
    wait_idle();

    // One word, with each change depending on the one before
    add_maker(5, 1, 20, 3);
    add_maker(5, 1, 20, 3);
    remove_maker(5, 1, 20, 3);
    add_maker(5, 1, 20, 4);
    add_maker(5, 1, 21, 7);
    clear_level(5, 1, 21);
    add_maker(5, 1, 21, 8);
    for (int maker = 1; maker < 7; maker++)
      add_maker(5, 1, 22, maker);
    remove_maker(5, 1, 22, 4);
    clear_level(5, 1, 23);
    add_maker(5, 1, 23, 63);
    remove_maker(5, 1, 23, 63);
    add_maker(5, 1, 23, 0);
    add_maker(5, 1, 20, 5);
    clear_level(5, 1, 20);
    add_maker(5, 1, 20, 6);
    wait_idle();

    // Across a scan start
    for (int offset = 0; offset < 8; offset++) begin
      add_maker(6, offset % 2, 4, offset);
      tick(offset);
      for (int i = 0; i < 12; i++) begin
        int b = 12 + i % 4;
        add_maker(b / 2, b % 2, 4 + i % 4, test_random.below(64));
      end
      wait_idle();
    end

    // Across the end of one scan and the start of the next
    start_keeper(16, 16);
    add_maker(8, 0, 0, 1);
    for (int offset = 0; offset < 6; offset++) begin
      wait_scan_start();
      wait_step(248 + offset);
      for (int i = 0; i < 10; i++)
        add_maker(8 + i % 2, (i / 2) % 2, i % 4, test_random.below(64));
    end
    keeper_on = 0;
    wait_idle();

    // Under back-pressure
    publisher = READY_RANDOM;
    ready_percent = 45;
    for (int round = 0; round < 4; round++) begin
      add_maker(10, round % 2, 8, round);
      tick(test_random.range(5, 200));
      for (int i = 0; i < 16; i++)
        add_maker(10 + i % 3, i % 2, 8 + i % 4, test_random.below(64));
      wait_sent();
    end
    wait_idle();
    publisher = READY_HIGH;

    // Several changes during a scan of the same book give one more scan
    for (int b = 0; b < BOOKS; b++)
      scans_before[b] = sb.book_scans[b];
    add_maker(7, 1, 0, 1);
    while (!(sb.in_scan && sb.scan_book == 15))
      tick();
    for (int step = 30; step < 256; step += 50) begin
      wait_step(step);
      add_maker(7, 1, step % 8, step % 64);
    end
    wait_idle();
    if (sb.book_scans[15] != scans_before[15] + 2)
      sb.error($sformatf("pair 7 side 1 had %0d scans for changes during its own scan, expected 2",
                         sb.book_scans[15] - scans_before[15]));

    // Changes to waiting books give one scan each
    for (int b = 0; b < BOOKS; b++)
      scans_before[b] = sb.book_scans[b];
    add_maker(10, 0, 1, 1);
    while (!(sb.in_scan && sb.scan_book == 20))
      tick();
    for (int i = 0; i < 9; i++) begin
      int b = i < 4 ? 22 : i < 7 ? 23 : 24;
      tick(15);
      add_maker(b / 2, b % 2, i, i);
    end
    wait_idle();
    for (int b = 20; b <= 24; b++)
      if (sb.book_scans[b] != scans_before[b] + (b == 21 ? 0 : 1))
        sb.error($sformatf("pair %0d side %0d had %0d scans, expected %0d", b / 2, b % 2,
                           sb.book_scans[b] - scans_before[b], b == 21 ? 0 : 1));

    // Every maker added at every level and removed again
    // The records go round the 16 macros so that one issues every cycle, and
    // the anchor move keeps the pair from being scanned until the book is
    // empty again. A bit that a remove leaves behind then shows as a level.
    anchor_begin(13, 32'd9090);
    for (int op = 0; op < 2; op++)
      for (int maker = 0; maker < MAKERS; maker++)
        for (int place = 0; place < 4; place++)
          for (int store_macro = 0; store_macro < 16; store_macro++)
            send_change(op == 0 ? OP_ADD : OP_REMOVE, 13, 1'b1, 4 * store_macro + place, maker, '0);
    anchor_commit(13);
    wait_idle();
    strict_flush();
  endtask

  // Stalls at the scan boundary
  // Subscribers of the first and last steps see every maker of pairs 0 and
  // 1, whose books differ, so a last step searched against the next book
  // shows in their views.
  task automatic test_boundary_stall();
    int steps [14] = '{245, 246, 247, 248, 249, 250, 251, 252, 253, 254, 255, 0, 1, 2};
    int lengths [7] = '{1, 2, 3, 4, 6, 9, 13};
    start_block();
    publisher = READY_HIGH;
    preload_subscribers();
    for (int s = 0; s < 24; s++)
      send_credit(1, 1, s, '1, '1);
    for (int s = SUBSCRIBERS - 48; s < SUBSCRIBERS; s++)
      send_credit(1, 1, s, '1, '1);
    for (int level = 1; level < 16; level += 3)
      for (int maker = 0; maker <= level; maker++)
        add_maker(0, 0, level, 2 * maker);
    for (int level = 0; level < 16; level += 2)
      add_maker(1, 0, level, 63 - level);
    preload_books(2, 2, 6);
    wait_sent();
    wait_idle();

    start_keeper(0, 2);
    traffic_pair_base = 2;
    traffic_pairs = 2;
    start_traffic(40, 0, 0);
    publisher = READY_PLAN;
    add_maker(0, 0, 63, 1);
    wait_scan_start();
    for (int plan = 0; plan < 14; plan++) begin
      int step = steps[plan];
      int k;
      stall_step = step;
      stall_length = lengths[plan % 7];
      stall_armed = 1;
      while (stall_armed || vw_ready)
        tick();
      k = step >= 128 ? test_random.range(250, 255) : test_random.range(0, 3);
      send_credit(1, 1, 8 * k + plan % 8, random_mask() | 32'h3, random_elig());
      send_credit(0, 1, 8 * (k ^ 1) + (plan + 3) % 8, '0, random_elig());
      while (!vw_ready)
        tick();
      wait_scan_start();
    end
    stop_traffic();
    keeper_on = 0;
    publisher = READY_HIGH;
    wait_idle();
    strict_flush();
  endtask

  // Mixed soak
  task automatic test_soak();
    start_block();
    publisher = READY_HIGH;
    traffic_pairs = 16;
    preload_books(0, 16, 4);
    preload_subscribers();
    wait_sent();
    start_traffic(30, 25, 4);

    for (int phase = 0; phase < 24; phase++) begin
      book_percent = test_random.chance(20) ? 100 : test_random.range(3, 60);
      credit_percent = test_random.chance(20) ? 100 : test_random.range(0, 50);
      case (test_random.below(6))
        0: publisher = READY_HIGH;
        1: begin
          ready_percent = test_random.range(30, 95);
          publisher = READY_RANDOM;
        end
        2: begin
          ready_percent = test_random.range(70, 97);
          publisher = READY_BURSTY;
        end
        3: publisher = READY_TOGGLE;
        4: begin
          stall_step = test_random.chance(50) ? test_random.range(240, 255) : test_random.range(0, 8);
          stall_length = test_random.range(1, 20);
          stall_armed = 1;
          publisher = READY_PLAN;
        end
        default: begin
          ready_percent = test_random.range(50, 100);
          publisher = READY_AFTER_VALID;
        end
      endcase
      if (phase % 8 == 5) begin
        apb_write_register(ADDRESS_CTRL, 32'h1, 0);
        tick(test_random.range(100, 700));
        apb_write_register(ADDRESS_CTRL, 32'h0, 0);
      end
      if (phase == 13) begin
        core_reset_pulse(test_random.range(1, 6));
        while (!(bk_rose && cu_rose))
          tick();
      end
      tick(test_random.range(300, 1500));
    end

    stop_traffic();
    publisher = READY_HIGH;
    strict_flush();
  endtask

  // Test selection
  longint name_hash = 17;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      name_hash = name_hash * 31 + longint'(test_name[i]);
    sb = new();
    traffic_random = new(name_hash + 7919 * seed);
    ready_random = new(name_hash + 104729 * seed);
    test_random = new(name_hash + 1299709 * seed);
    wait (period_ps > 0);
    $display("test %s, seed %0d, clock period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "idle_wait": test_idle_wait();
      "core_reset": test_core_reset();
      "apb": test_apb();
      "anchor": test_anchor();
      "credit": test_credit();
      "bursts": test_bursts();
      "boundary_stall": test_boundary_stall();
      "soak": test_soak();
      default: sb.error($sformatf("no test named %s", test_name));
    endcase
    finish_test();
  end

endmodule
