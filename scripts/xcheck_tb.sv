// Unknown control outputs around each reset, on a netlist that starts unknown
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_HALF = 0.3555ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam realtime CLK_SKEW = 0.1ns;
  localparam realtime PCLK_SKEW = 1ns;
  localparam int READY_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 40;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_SCAN_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_CHANGE_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0f0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic bk_valid = 1'b0;
  logic [63:0] bk_data = 'x;
  logic bk_ready;
  logic cu_valid = 1'b0;
  logic [127:0] cu_data = 'x;
  logic cu_ready;
  logic vw_valid;
  logic [423:0] vw_data;
  logic vw_ready = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 'x;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [16:0] scan_out;

  // Data inputs are unknown whenever they are not part of a transfer, and
  // the scan inputs always are, so that no control output can lean on them.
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
    .scan_en(1'b0),
    .scan_in(17'bx),
    .scan_out(scan_out)
  );

  // Clocks at their function rates, with no common edge
  always #CLK_HALF clk = ~clk;
  initial begin
    #0.13ns;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Watch on the outputs
  // A domain's outputs are watched from the moment its reset pin falls for
  // the asynchronous-reset flops, and from the release for apb_slverr, which
  // resets at a pclk edge. Once watched, an output stays watched to the end.
  bit watch_core = 1'b0;
  bit watch_apb_ready = 1'b0;
  bit watch_apb_slverr = 1'b0;
  int failures = 0;
  string phase = "power-up";

  task automatic report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 20) begin
        $display("XCHECK FAIL %s is %b at %0t during %s", name, value, $realtime, phase);
      end
      failures++;
    end
  endtask

  always @(negedge clk) begin
    if (watch_core) begin
      report_unknown("bk_ready", bk_ready);
      report_unknown("cu_ready", cu_ready);
      report_unknown("vw_valid", vw_valid);
    end
  end

  always @(negedge pclk) begin
    if (watch_apb_ready) begin
      report_unknown("apb_ready", apb_ready);
    end
    if (watch_apb_slverr) begin
      report_unknown("apb_slverr", apb_slverr);
    end
  end

  // Transfers seen, so that a quiet netlist cannot pass
  int books = 0;
  int credits = 0;
  int views = 0;
  int apb_done = 0;
  int apb_errors = 0;

  always @(posedge clk) begin
    books += (bk_valid === 1'b1 && bk_ready === 1'b1);
    credits += (cu_valid === 1'b1 && cu_ready === 1'b1);
    views += (vw_valid === 1'b1 && vw_ready === 1'b1);
  end

  always @(posedge pclk) begin
    apb_done += (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1);
    apb_errors += (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1 && apb_slverr === 1'b1);
  end

  // Resets
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(CLK_SKEW);
    rst_n = 1'b0;
    #1ps;
    watch_core = 1'b1;
    repeat (cycles) @(posedge clk);
    #(CLK_SKEW);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(PCLK_SKEW);
    presetn = 1'b0;
    #1ps;
    watch_apb_ready = 1'b1;
    repeat (cycles) @(posedge pclk);
    #(PCLK_SKEW);
    presetn = 1'b1;
    watch_apb_slverr = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!(bk_ready === 1'b1 && cu_ready === 1'b1) && waited < READY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_CYCLES) begin
      $display("XCHECK FAIL bk_ready and cu_ready not both high %0d cycles after %s", READY_CYCLES, phase);
      failures++;
    end
    #(CLK_SKEW);
  endtask

  // Book changes and credit records
  function automatic logic [63:0] book_change(int op, int pair, int side, int level, int maker, int number);
    return {2'(op), 5'(pair), 1'(side), 6'(level), 6'(maker), 12'(number), 32'(1000 + pair)};
  endfunction

  function automatic logic [127:0] credit(int subscriber, int number, logic [31:0] mask, logic [63:0] makers);
    return {1'b1, 1'b1, 11'(subscriber), 19'(number), mask, makers};
  endfunction

  task automatic send_book(logic [63:0] record);
    int waited = 0;
    bk_valid = 1'b1;
    bk_data = record;
    do begin
      @(posedge clk);
      waited++;
    end while (bk_ready !== 1'b1 && waited < READY_CYCLES);
    #(CLK_SKEW);
    bk_valid = 1'b0;
    bk_data = 'x;
  endtask

  task automatic send_credit(logic [127:0] record);
    int waited = 0;
    cu_valid = 1'b1;
    cu_data = record;
    do begin
      @(posedge clk);
      waited++;
    end while (cu_ready !== 1'b1 && waited < READY_CYCLES);
    #(CLK_SKEW);
    cu_valid = 1'b0;
    cu_data = 'x;
  endtask

  task automatic book_traffic(int count, int seed);
    for (int index = 0; index < count; index++) begin
      send_book(book_change(0, (seed + 3 * index) % 32, index % 2, (seed + 5 * index) % 64,
                            (seed + 7 * index) % 64, seed + index));
    end
  endtask

  task automatic credit_traffic(int count, int seed);
    for (int index = 0; index < count; index++) begin
      send_credit(credit((seed + 8 * index + index % 8) % 2048, seed + index, 32'hffff_ffff,
                         64'h1 << ((seed + index) % 64)));
    end
  endtask

  // APB access, abandoned if the APB reset comes
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata);
    int waited = 0;
    @(posedge pclk);
    #(PCLK_SKEW);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 'x;
    @(posedge pclk);
    #(PCLK_SKEW);
    apb_enable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && presetn === 1'b1 && waited < APB_WAIT_LIMIT);
    #(PCLK_SKEW);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 'x;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic apb_traffic();
    apb_access(1'b0, ADDRESS_ID, '0);
    apb_access(1'b1, ADDRESS_CTRL, 32'h0);
    apb_access(1'b0, ADDRESS_CTRL, '0);
    apb_access(1'b0, ADDRESS_STATUS, '0);
    apb_access(1'b0, ADDRESS_SCAN_COUNT, '0);
    apb_access(1'b1, ADDRESS_STATUS, 32'h1);
    apb_access(1'b0, ADDRESS_UNMAPPED, '0);
    apb_access(1'b0, ADDRESS_CHANGE_COUNT, '0);
  endtask

  // Publisher refuses views now and then
  always @(posedge clk) begin
    #(CLK_SKEW);
    vw_ready <= ($urandom_range(0, 3) != 0);
  end

  initial begin
    $timeformat(-12, 0, " ps", 0);
    void'($urandom(11));
    repeat (4) @(posedge clk);

    // Core reset alone, from power-up
    phase = "core reset from power-up";
    core_reset(6);
    wait_ready();

    // APB reset alone, from power-up
    phase = "APB reset from power-up";
    apb_reset(3);
    repeat (3) @(posedge pclk);

    // Traffic on every port
    phase = "traffic after both resets";
    fork
      book_traffic(12, 1);
      credit_traffic(12, 2);
      apb_traffic();
    join
    repeat (300) @(posedge clk);

    // Core reset alone, in mid-traffic, with an access in the first cycles after
    phase = "core reset in traffic";
    fork
      book_traffic(40, 3);
      apb_access(1'b0, ADDRESS_STATUS, '0);
      begin
        repeat (30) @(posedge clk);
        core_reset(4);
        apb_access(1'b0, ADDRESS_SCAN_COUNT, '0);
      end
    join
    phase = "first transfers after the core reset";
    fork
      book_traffic(6, 4);
      credit_traffic(6, 5);
    join

    // APB reset alone, in mid-traffic, with an access in the first cycle after
    phase = "APB reset in traffic";
    fork
      book_traffic(20, 6);
      apb_access(1'b0, ADDRESS_CHANGE_COUNT, '0);
      begin
        repeat (3) @(posedge pclk);
        apb_reset(2);
      end
    join
    phase = "access after the APB reset";
    apb_traffic();
    repeat (300) @(posedge clk);

    $display("XCHECK transfers: %0d book changes, %0d credit records, %0d views, %0d APB accesses (%0d errors)",
             books, credits, views, apb_done, apb_errors);
    if (books == 0 || credits == 0 || views == 0 || apb_done == 0 || apb_errors == 0) begin
      $display("XCHECK FAIL: a port saw no transfer");
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS: no unknown control output after the core reset or the APB reset");
    end else begin
      $error("XCHECK FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
