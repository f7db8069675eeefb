// Lane pipeline clock rule, bound into the scheduler

module lane_clock_check (
  input logic clk,
  input logic reset_n,
  input logic stall,
  input logic step_issue,
  input logic read_valid,
  input logic input_valid,
  input logic stage_a_valid,
  input logic stage_b_valid,
  input logic lane_enable
);

  // The clock runs at an advancing edge that issues a step or finds an
  // earlier step in the read, input, stage A or stage B registers, and at
  // no other edge.
  logic lane_busy;
  logic expected;

  assign lane_busy = step_issue || read_valid || input_valid || stage_a_valid || stage_b_valid;
  assign expected = !stall && lane_busy;

  // Edge counts
  int unsigned enabled_edges = 0;
  int unsigned stopped_edges = 0;
  int unsigned errors = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      if (lane_enable !== expected) begin
        errors <= errors + 1;
        $error("LANE CLOCK FAIL at %t: lane_enable %b, stall %b, step issue %b, lane registers valid %b%b%b%b",
               $time, lane_enable, stall, step_issue, read_valid, input_valid, stage_a_valid, stage_b_valid);
      end
      if (lane_enable === 1'b1)
        enabled_edges <= enabled_edges + 1;
      else
        stopped_edges <= stopped_edges + 1;
    end
  end

  final begin
    $display("LANE CLOCK edges enabled %0d stopped %0d errors %0d", enabled_edges, stopped_edges, errors);
  end

endmodule

bind bvg_scheduler lane_clock_check u_lane_clock_check (
  .clk           (clk),
  .reset_n       (reset_n),
  .stall         (stall),
  .step_issue    (step_issue),
  .read_valid    (read_valid),
  .input_valid   (input_valid),
  .stage_a_valid (stage_a_valid),
  .stage_b_valid (stage_b_valid),
  .lane_enable   (lane_enable)
);
