// Shift test of the stitched scan chains on a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_LENGTH = 4096;
  localparam realtime HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic [423:0] vw_data;
  logic [31:0] apb_rdata;
  logic bk_ready;
  logic cu_ready;
  logic vw_valid;
  logic apb_ready;
  logic apb_slverr;

  // Shift mode holds both resets inactive and every functional input at 0
  mersey_bvg dut (
    .clk(clk),
    .rst_n(1'b1),
    .bk_valid(1'b0),
    .bk_data(64'd0),
    .bk_ready(bk_ready),
    .cu_valid(1'b0),
    .cu_data(128'd0),
    .cu_ready(cu_ready),
    .vw_valid(vw_valid),
    .vw_data(vw_data),
    .vw_ready(1'b0),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate, in phase
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  int length [CHAINS];
  int inverters [CHAINS];
  logic inverting [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic shifted_in [CHAINS][2 * MAX_LENGTH + 2];
  logic shifted_out [CHAINS][2 * MAX_LENGTH + 2];
  int sample_cycle;
  int probed [CHAINS];
  int misplaced [CHAINS];
  int failures;

  // Chain table
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int extra;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, extra) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: bad line in %s: chain %0d, %0d flops", path, index, flops);
      end
      length[index] = flops;
      inverters[index] = extra;
      seen[index] = 1'b1;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "SCAN FAIL: %s has no line for chain %0d", path, chain);
      end
    end
  endtask

  // Pattern source, one maximal-length LFSR per chain with its own seed
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10];
    lfsr[chain] = {lfsr[chain][14:0], feedback};
    return feedback;
  endfunction

  // Flop at a position of a chain, once every chain is full. Its QN shows
  // the bit shifted in that many cycles ago, inverted once for each flop and
  // inverter up to and including it.
  function automatic void check_flop(int chain, int position, int inverters_before, logic value,
                                     string name);
    logic expected = ~(shifted_in[chain][sample_cycle - position] ^ ((position + inverters_before) % 2));
    probed[chain]++;
    if (value !== expected) begin
      if (misplaced[chain] < 4) begin
        $display("SCAN FAIL chain %0d position %0d: %s holds %b, expected %b", chain, position, name,
                 value, expected);
      end
      misplaced[chain]++;
    end
  endfunction

  `include "scan_probes.svh"

  // Delay at which the output best follows the input, for the report
  function automatic int measured_length(int chain, int cycles);
    int best = -1;
    int best_agreeing = -1;
    for (int delay = 1; delay <= MAX_LENGTH && delay < cycles; delay++) begin
      int agreeing = 0;
      for (int cycle = delay - 1; cycle < cycles; cycle++) begin
        if (shifted_out[chain][cycle] === (shifted_in[chain][cycle - delay + 1] ^ ((delay + inverters[chain]) % 2))) begin
          agreeing++;
        end
      end
      if (agreeing == cycles - delay + 1 && agreeing > best_agreeing) begin
        best = delay;
        best_agreeing = agreeing;
      end
    end
    return best;
  endfunction

  initial begin
    int longest;
    int cycles;
    int position;
    int found;
    int checked [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];

    read_chains();
    longest = 0;
    failures = 0;
    foreach (length[chain]) begin
      // Each flop of the chain inverts, and so does each inverter between them
      inverting[chain] = (length[chain] + inverters[chain]) % 2;
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1357);
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      probed[chain] = 0;
      misplaced[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Fill every chain and then push all of it out
    cycles = 2 * longest + 2;
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = next_bit(chain);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle == longest - 1) begin
        sample_cycle = cycle;
        sample_flops();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain] + 1;
        shifted_out[chain][cycle] = scan_out[chain];
        if (position >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (shifted_in[chain][position] ^ inverting[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = position;
            end
          end
        end
      end
    end

    // Report by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (probed[chain] != length[chain]) begin
        failures++;
        $display("SCAN FAIL chain %0d: the order names %0d flops, the chain table %0d", chain,
                 probed[chain], length[chain]);
      end else if (wrong[chain] == 0 && misplaced[chain] == 0) begin
        $display("SCAN chain %0d: %0d flops in order, %0s, %0d bits out", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", checked[chain]);
      end else if (wrong[chain] == 0) begin
        failures++;
        $display("SCAN FAIL chain %0d: %0d flops hold other bits than their positions give", chain,
                 misplaced[chain]);
      end else begin
        found = measured_length(chain, cycles);
        failures++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at input bit %0d", chain,
                 wrong[chain], checked[chain], first_wrong[chain]);
        if (found > 0) begin
          $display("SCAN FAIL chain %0d: expected %0d flops, the output follows a chain of %0d", chain,
                   length[chain], found);
        end else begin
          $display("SCAN FAIL chain %0d: expected %0d flops, the output follows no single chain", chain,
                   length[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
