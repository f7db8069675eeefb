// Search lane.
// The lane owns one subscription macro and two eligibility banks for the
// subscribers s with s[2:0] equal to its number. For each step it ANDs the
// subscriber's eligibility with every level of the working matrix and ranks
// the eligible levels in three stages: stage A keeps the first eligible level
// of each group of eight with its makers, stage B picks the best group, and
// the rank stage finds the next three levels and counts the best one's makers.
// A mask write waits in the lane's slot and replaces the read of its step.
module bvg_lane
  import bvg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Clearing after reset
  input  logic                   clearing,
  input  logic [STEP_BITS-1:0]   clear_address,

  // Steps
  input  logic                   step_issue,
  input  logic [STEP_BITS-1:0]   step_index,
  input  logic [PAIR_BITS-1:0]   step_pair,
  input  logic                   lane_enable,
  input  logic                   mask_writable,
  input  logic [MATRIX_BITS-1:0] matrix,

  // Credit writes
  input  logic                   elig_write,
  input  logic [STEP_BITS-1:0]   credit_index,
  input  logic [MAKERS-1:0]      elig_data,
  input  logic                   mask_fill,
  input  logic [PAIRS-1:0]       mask_data,
  output logic                   slot_busy,

  // View
  output logic                   result_subscribed,
  output logic [RESULT_BITS-1:0] result
);

  logic pipe_clk;

  bvg_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Mask slot
  logic                 slot_valid;
  logic [STEP_BITS-1:0] slot_address;
  logic [PAIRS-1:0]     slot_mask;
  logic                 slot_hit;
  logic                 slot_idle_write;

  assign slot_hit = slot_valid && step_issue && (slot_address == step_index);
  assign slot_idle_write = slot_valid && mask_writable;
  assign slot_busy = slot_valid;

  // The mask resets to zero, so it doubles as the clearing data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
      slot_address <= '0;
      slot_mask <= '0;
    end else if (mask_fill) begin
      slot_valid <= 1'b1;
      slot_address <= credit_index;
      slot_mask <= mask_data;
    end else if (slot_hit || slot_idle_write) begin
      slot_valid <= 1'b0;
    end
  end

  // Subscription macro
  logic                 sub_enable;
  logic                 sub_write;
  logic [STEP_BITS-1:0] sub_address;
  logic [PAIRS-1:0]     sub_data;
  logic                 sub_clk;

  assign sub_enable = clearing || step_issue || slot_idle_write;
  assign sub_write = clearing || slot_hit || slot_idle_write;

  always_comb begin
    if (clearing) begin
      sub_address = clear_address;
    end else if (step_issue) begin
      sub_address = step_index;
    end else begin
      sub_address = slot_address;
    end
  end

  bvg_clock_gate u_sub_gate (
    .clk         (clk),
    .enable      (sub_enable),
    .test_enable (scan_en),
    .gated_clk   (sub_clk)
  );

  bvg_sram_256x32 u_sub (
    .clk          (sub_clk),
    .chip_enable  (sub_enable),
    .write_enable (sub_write),
    .address      (sub_address),
    .write_data   (slot_mask),
    .read_data    (sub_data)
  );

  // Eligibility banks, interleaved on the step's low bit
  logic [MAKERS-1:0] bank_data [2];
  logic              bank_clear;
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_clk;
  logic [6:0]        bank_address [2];

  assign bank_clear = clearing && !clear_address[7];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = step_issue && (step_index[0] == bank);
    assign bank_write[bank] = elig_write && (credit_index[0] == bank);
    assign bank_enable[bank] = bank_clear || bank_read[bank] || bank_write[bank];
    assign bank_address[bank] = bank_clear ? clear_address[6:0] :
                                bank_read[bank] ? step_index[7:1] : credit_index[7:1];

    bvg_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    assert property (@(posedge clk) disable iff (!reset_n) !(bank_read[bank] && bank_write[bank]));
  end

  bvg_sram_128x64 u_elig0 (
    .clk          (bank_clk[0]),
    .chip_enable  (bank_enable[0]),
    .write_enable (!bank_read[0]),
    .address      (bank_address[0]),
    .write_data   (elig_data),
    .read_data    (bank_data[0])
  );

  bvg_sram_128x64 u_elig1 (
    .clk          (bank_clk[1]),
    .chip_enable  (bank_enable[1]),
    .write_enable (!bank_read[1]),
    .address      (bank_address[1]),
    .write_data   (elig_data),
    .read_data    (bank_data[1])
  );

  // Step read in flight, and the slot's bit when the slot replaced the read
  logic                 from_slot;
  logic                 slot_bit;
  logic [PAIR_BITS-1:0] read_pair;
  logic                 read_bank;

  always_ff @(posedge pipe_clk) begin
    from_slot <= slot_hit;
    slot_bit <= slot_mask[step_pair];
    read_pair <= step_pair;
    read_bank <= step_index[0];
  end

  // Lane input register
  logic              input_subscribed;
  logic [MAKERS-1:0] input_elig;

  always_ff @(posedge pipe_clk) begin
    input_subscribed <= from_slot ? slot_bit : sub_data[read_pair];
    input_elig <= read_bank ? bank_data[1] : bank_data[0];
  end

  // Stage A: the only reader of the matrix
  // A group's makers come from a tree that masks each half by the hits of
  // the half before it. Level makers are zero where a level has no hit, so
  // the earliest hit wins without a one-hot select, and the masks, which
  // fan out to 64 bits, are needed only late in the tree.
  logic [MAKERS-1:0] level_makers [LEVELS];
  logic [LEVELS-1:0] level_hit;
  logic [MAKERS-1:0] pair_makers [GROUPS][4];
  logic [3:0]        pair_hit [GROUPS];
  logic [MAKERS-1:0] quad_makers [GROUPS][2];
  logic [1:0]        quad_hit [GROUPS];
  logic [2:0]        group_first [GROUPS];
  logic [MAKERS-1:0] group_makers [GROUPS];

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      level_makers[level] = matrix[MAKERS * level +: MAKERS] & input_elig;
      level_hit[level] = |level_makers[level];
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_makers[group][pair] = level_makers[GROUP_SIZE * group + 2 * pair] |
                                   (level_makers[GROUP_SIZE * group + 2 * pair + 1] &
                                    {MAKERS{!level_hit[GROUP_SIZE * group + 2 * pair]}});
        pair_hit[group][pair] = level_hit[GROUP_SIZE * group + 2 * pair] |
                                level_hit[GROUP_SIZE * group + 2 * pair + 1];
      end
      for (int quad = 0; quad < 2; quad++) begin
        quad_makers[group][quad] = pair_makers[group][2 * quad] |
                                   (pair_makers[group][2 * quad + 1] &
                                    {MAKERS{!pair_hit[group][2 * quad]}});
        quad_hit[group][quad] = pair_hit[group][2 * quad] | pair_hit[group][2 * quad + 1];
      end
      group_makers[group] = quad_makers[group][0] |
                            (quad_makers[group][1] & {MAKERS{!quad_hit[group][0]}});
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group][2] = !quad_hit[group][0];
      group_first[group][1] = quad_hit[group][0] ? !pair_hit[group][0] : !pair_hit[group][2];
      group_first[group][0] = 1'b0;
      for (int pair = 0; pair < 4; pair++) begin
        if (group_first[group][2:1] == 2'(pair)) begin
          group_first[group][0] = !level_hit[GROUP_SIZE * group + 2 * pair];
        end
      end
    end
  end

  logic              stage_a_subscribed;
  logic [LEVELS-1:0] stage_a_hit;
  logic [GROUPS-1:0] stage_a_group_any;
  logic [2:0]        stage_a_group_first [GROUPS];
  logic [MAKERS-1:0] stage_a_group_makers [GROUPS];

  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;

  always_ff @(posedge pipe_clk) begin
    stage_a_subscribed <= input_subscribed;
    stage_a_hit <= level_hit;
    stage_a_group_any <= group_load;
  end

  // A group's makers and first level load only when the group has a hit.
  // Stage B reads them only through best_group_hot, which needs the hit bit
  // of the same edge, so a value held from an earlier step is never read.
  // In the workload run a group had no hit in about 83% of the lane's
  // clocked cycles, and these 4,288 registers of the eight lanes drew about
  // a sixth of the standard-cell power, nearly all of it on clock edges.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_load[group] = |level_hit[GROUP_SIZE * group +: GROUP_SIZE];

    bvg_clock_gate u_group_gate (
      .clk         (pipe_clk),
      .enable      (group_load[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    // Registers of their own: written from one process per group, an
    // array element would be read as a memory with eight write ports.
    logic [2:0]        stage_a_first;
    logic [MAKERS-1:0] stage_a_makers;

    always_ff @(posedge group_clk[group]) begin
      stage_a_first <= group_first[group];
      stage_a_makers <= group_makers[group];
    end

    assign stage_a_group_first[group] = stage_a_first;
    assign stage_a_group_makers[group] = stage_a_makers;
  end

  // Counts travel as thermometer codes saturating at five, so adding two of
  // them, and the prefix over the groups, is a small AND-OR network.
  function automatic logic [4:0] add_at_least(input logic [4:0] left, input logic [4:0] right);
    logic [5:0] left_code;
    logic [5:0] right_code;
    logic [4:0] sum;
    left_code = {left, 1'b1};
    right_code = {right, 1'b1};
    sum = '0;
    for (int total = 1; total <= 5; total++) begin
      for (int part = 0; part <= total; part++) begin
        sum[total - 1] = sum[total - 1] | (left_code[part] & right_code[total - part]);
      end
    end
    return sum;
  endfunction

  // Count code and the positions of the first four hits in four levels
  function automatic logic [11:0] half_figures(input logic [3:0] hits);
    logic [2:0] count;
    logic [1:0] position [4];
    count = '0;
    for (int rank = 0; rank < 4; rank++) begin
      position[rank] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      for (int rank = 0; rank < 4; rank++) begin
        if (hits[index] && (count == 3'(rank))) begin
          position[rank] = 2'(index);
        end
      end
      count = count + 3'(hits[index]);
    end
    return {count >= 3'd4, count >= 3'd3, count >= 3'd2, count >= 3'd1,
            position[3], position[2], position[1], position[0]};
  endfunction

  // Stage B: best group, and per-group figures for the rank stage
  logic [GROUPS-1:0] best_group_hot;
  logic [2:0]        best_group;
  logic [2:0]        best_index;
  logic [MAKERS-1:0] best_makers;
  logic [2:0]        chunk_count [16];
  logic [4:0]        group_at_least [GROUPS];
  logic [4:0]        pair_at_least [GROUPS];
  logic [2:0]        group_position [GROUPS][4];

  always_comb begin
    best_group = '0;
    best_index = '0;
    best_makers = '0;
    for (int group = 0; group < GROUPS; group++) begin
      best_group_hot[group] = stage_a_group_any[group] &&
                              !(|(stage_a_group_any & ((GROUPS)'(1) << group) - (GROUPS)'(1)));
      if (best_group_hot[group]) begin
        best_group = best_group | 3'(group);
      end
      best_index = best_index | ({3{best_group_hot[group]}} & stage_a_group_first[group]);
      best_makers = best_makers | ({MAKERS{best_group_hot[group]}} & stage_a_group_makers[group]);
    end
  end

  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      chunk_count[chunk] = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        chunk_count[chunk] = chunk_count[chunk] + 3'(best_makers[4 * chunk + bit_index]);
      end
    end
  end

  // Counts and positions per group, from its two halves of four levels
  logic [11:0] low_half [GROUPS];
  logic [11:0] high_half [GROUPS];
  logic [4:0]  low_code [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      low_half[group] = half_figures(stage_a_hit[GROUP_SIZE * group +: 4]);
      high_half[group] = half_figures(stage_a_hit[GROUP_SIZE * group + 4 +: 4]);
      low_code[group] = {low_half[group][11:8], 1'b1};
      group_at_least[group] = add_at_least({1'b0, low_half[group][11:8]},
                                           {1'b0, high_half[group][11:8]});
      for (int rank = 0; rank < 4; rank++) begin
        group_position[group][rank] = {1'b0, low_half[group][2 * rank +: 2]};
        if (!low_code[group][rank + 1]) begin
          for (int below = 0; below <= rank; below++) begin
            if (low_code[group][below] && !low_code[group][below + 1]) begin
              group_position[group][rank] = {1'b1, high_half[group][2 * (rank - below) +: 2]};
            end
          end
        end
      end
    end
  end

  // First level of the prefix over the groups: this group and the one before
  always_comb begin
    pair_at_least[0] = group_at_least[0];
    for (int group = 1; group < GROUPS; group++) begin
      pair_at_least[group] = add_at_least(group_at_least[group], group_at_least[group - 1]);
    end
  end

  logic              stage_b_subscribed;
  logic              stage_b_found;
  logic [5:0]        stage_b_level;
  logic [2:0]        stage_b_chunk_count [16];
  logic [4:0]        stage_b_pair_at_least [GROUPS];
  logic [2:0]        stage_b_position [GROUPS][4];

  always_ff @(posedge pipe_clk) begin
    stage_b_subscribed <= stage_a_subscribed;
    stage_b_found <= |stage_a_group_any;
    stage_b_level <= {best_group, best_index};
    stage_b_chunk_count <= chunk_count;
    stage_b_pair_at_least <= pair_at_least;
    stage_b_position <= group_position;
  end

  // Rank stage
  logic [4:0] prefix_two [GROUPS];
  logic [4:0] through [GROUPS];
  logic [5:0] preceding [GROUPS];
  logic [6:0] field [1:3];
  logic [6:0] maker_count;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      prefix_two[group] = (group >= 2) ? add_at_least(stage_b_pair_at_least[group],
                                                      stage_b_pair_at_least[group - 2])
                                       : stage_b_pair_at_least[group];
    end
    for (int group = 0; group < GROUPS; group++) begin
      through[group] = (group >= 4) ? add_at_least(prefix_two[group], prefix_two[group - 4])
                                    : prefix_two[group];
    end
    preceding[0] = 6'b000001;
    for (int group = 1; group < GROUPS; group++) begin
      preceding[group] = {through[group - 1], 1'b1};
    end
  end

  // Eligible level number i (counting from 0) is the j-th of group g when
  // exactly i - j eligible levels lie in the groups below g and the groups up
  // to g hold more than i
  always_comb begin
    for (int place = 1; place <= 3; place++) begin
      field[place] = {through[GROUPS - 1][place], 6'd0};
      for (int group = 0; group < GROUPS; group++) begin
        for (int rank = 0; rank <= place; rank++) begin
          if (through[group][place] && preceding[group][place - rank] &&
              !preceding[group][place - rank + 1]) begin
            field[place][5:0] = field[place][5:0] | {3'(group), stage_b_position[group][rank]};
          end
        end
      end
    end
  end

  always_comb begin
    maker_count = '0;
    for (int chunk = 0; chunk < 16; chunk++) begin
      maker_count = maker_count + 7'(stage_b_chunk_count[chunk]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    result_subscribed <= stage_b_subscribed;
    result <= {through[GROUPS - 1][4], maker_count, stage_b_found, stage_b_level,
               field[1], field[2], field[3]};
  end

endmodule
