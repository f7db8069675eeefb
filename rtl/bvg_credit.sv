// Credit-update path.
// Records queue in a two-entry buffer. A record that writes anything waits
// for its lane's mask slot, and an eligibility write also waits for its bank
// to be free of step reads. Both halves of a record then issue at one edge,
// so no step sees one half without the other.
module bvg_credit
  import bvg_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // Credit-update port
  input  logic                 cu_valid,
  input  logic [CU_WIDTH-1:0]  cu_data,
  output logic                 cu_ready,

  // Scheduler and lanes
  input  logic                 clear_done,
  input  logic [1:0]           bank_writable,
  input  logic [LANES-1:0]     slot_busy,
  output logic [LANES-1:0]     elig_write,
  output logic [STEP_BITS-1:0] credit_index,
  output logic [MAKERS-1:0]    elig_data,
  output logic [LANES-1:0]     mask_fill,
  output logic [PAIRS-1:0]     mask_data,

  // Status
  output logic [31:0]          credit_count,
  output logic [18:0]          credit_sequence
);

  // Input buffer: the head holds the oldest record and the tail the next
  logic [CU_WIDTH-1:0] head;
  logic [CU_WIDTH-1:0] tail;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                accept;
  logic                issue;
  logic                head_from_tail;
  logic                head_from_port;
  logic                tail_from_port;

  assign accept = cu_valid & cu_ready;
  assign head_from_tail = issue && (count == 2'd2);
  assign head_from_port = accept && ((count == 2'd0) || ((count == 2'd1) && issue));
  assign tail_from_port = accept && (count == 2'd1) && !issue;

  // The head's eligibility word resets to zero and is the clearing data,
  // because no record enters before the clear is done. That keeps the clear
  // off the broadcast to the sixteen eligibility macros.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head[CU_ELIG_HI:CU_ELIG_LO] <= '0;
    end else if (head_from_tail) begin
      head[CU_ELIG_HI:CU_ELIG_LO] <= tail[CU_ELIG_HI:CU_ELIG_LO];
    end else if (head_from_port) begin
      head[CU_ELIG_HI:CU_ELIG_LO] <= cu_data[CU_ELIG_HI:CU_ELIG_LO];
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head[CU_WIDTH-1:CU_ELIG_HI+1] <= tail[CU_WIDTH-1:CU_ELIG_HI+1];
    end else if (head_from_port) begin
      head[CU_WIDTH-1:CU_ELIG_HI+1] <= cu_data[CU_WIDTH-1:CU_ELIG_HI+1];
    end
    if (tail_from_port) begin
      tail <= cu_data;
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
      cu_ready <= 1'b0;
    end else begin
      cu_ready <= clear_done & (count_next != 2'd2);
    end
  end

  // Head record
  logic                 head_mask;
  logic                 head_elig;
  logic [LANE_BITS-1:0] head_lane;
  logic [STEP_BITS-1:0] head_index;
  logic                 lane_free;
  logic                 bank_free;

  assign head_mask = head[CU_WRITE_MASK];
  assign head_elig = head[CU_WRITE_ELIG];
  assign head_lane = head[CU_SUB_LO +: LANE_BITS];
  assign head_index = head[CU_SUB_HI:CU_SUB_LO + LANE_BITS];
  assign lane_free = !slot_busy[head_lane];
  assign bank_free = bank_writable[head_index[0]];

  assign issue = (count != 2'd0) &&
                 (!(head_mask || head_elig) || (lane_free && (!head_elig || bank_free)));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign elig_write[lane] = issue && head_elig && (head_lane == lane);
    assign mask_fill[lane] = issue && head_mask && (head_lane == lane);
  end

  // The clearing after reset writes this bus as its zero data
  assign credit_index = head_index;
  assign elig_data = head[CU_ELIG_HI:CU_ELIG_LO];
  assign mask_data = head[CU_MASK_HI:CU_MASK_LO];

  // Counters
  // The count takes a registered copy of the accept, because the port's
  // budget leaves no room for a 32-bit increment behind it.
  logic accepted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      credit_count <= '0;
      credit_sequence <= '0;
    end else begin
      accepted <= accept;
      if (accepted) begin
        credit_count <= credit_count + 32'd1;
      end
      if (issue) begin
        credit_sequence <= head[CU_SEQ_HI:CU_SEQ_LO];
      end
    end
  end

endmodule
