// APB registers.
// The APB inputs are registered on pclk and a transfer is decoded from its
// first cycle. ID and CTRL answer at once. Core registers are read through a
// four-phase request and acknowledge: the core samples the selected register
// into a holding register, which stays still while the acknowledge is high.
module bvg_regs
  import bvg_pkg::*;
(
  // APB side
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        scan_en,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // Byte offsets within a word are ignored, and CTRL has one bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Core side
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear_done,
  input  logic        scan_active,
  input  logic [31:0] scan_count,
  input  logic [31:0] change_count,
  input  logic [31:0] credit_count,
  input  logic [11:0] feed_sequence,
  input  logic [18:0] credit_sequence,
  output logic        scan_pause
);

  // APB input registers
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic        wdata_q;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= apb_sel;
      enable_q <= apb_enable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= apb_write;
    word_q <= apb_addr[11:2];
    wdata_q <= apb_wdata[0];
  end

  // Crossings into the APB domain
  logic core_up;
  logic acknowledge_sync;
  logic acknowledge;

  bvg_sync u_sync_core_up (
    .clk      (pclk),
    .data_in  (reset_n),
    .data_out (core_up)
  );

  bvg_sync u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Transfer start
  // A transfer starts from its setup phase, or from its access phase when the
  // APB reset ended after the setup. After a response we wait for the enable
  // to fall, because the input registers still show the finished access.
  logic armed;
  logic start;
  logic busy;
  logic respond;
  logic core_register;
  logic [2:0] core_index_next;

  assign start = sel_q && (armed || !enable_q) && !busy;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      armed <= 1'b1;
    end else if (respond) begin
      armed <= 1'b0;
    end else if (!enable_q) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    core_register = 1'b1;
    core_index_next = 3'd0;
    case (word_q)
      REG_STATUS: core_index_next = 3'd0;
      REG_SCAN_COUNT: core_index_next = 3'd1;
      REG_CHANGE_COUNT: core_index_next = 3'd2;
      REG_CREDIT_COUNT: core_index_next = 3'd3;
      REG_FEED_SEQ: core_index_next = 3'd4;
      REG_CREDIT_SEQ: core_index_next = 3'd5;
      default: core_register = 1'b0;
    endcase
  end

  // Transfer control
  logic        request;
  logic [2:0]  core_index;
  logic [31:0] response_data;
  logic        response_error;
  logic        control_write;
  logic [31:0] holding;
  logic        scan_pause_control;

  always_comb begin
    respond = 1'b0;
    response_data = '0;
    response_error = 1'b0;
    control_write = 1'b0;
    if (start) begin
      if (core_register && !write_q) begin
        if (!core_up) begin
          respond = 1'b1;
          response_error = 1'b1;
        end
      end else if (word_q == REG_ID && !write_q) begin
        respond = 1'b1;
        response_data = ID_VALUE;
      end else if (word_q == REG_CTRL) begin
        respond = 1'b1;
        control_write = write_q;
        response_data = {31'd0, scan_pause_control && !write_q};
      end else begin
        respond = 1'b1;
        response_error = 1'b1;
      end
    end else if (busy) begin
      if (!core_up) begin
        respond = 1'b1;
        response_error = 1'b1;
      end else if (request && acknowledge_sync) begin
        respond = 1'b1;
        response_data = holding;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      core_index <= '0;
    end else if (start) begin
      busy <= core_register && !write_q && core_up;
      core_index <= core_index_next;
    end else if (busy) begin
      if (respond) begin
        busy <= 1'b0;
        request <= 1'b0;
      end else if (!request && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  // Ready is a port flop cleared at once by the APB reset
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= respond;
    end
  end

  // Response and control registers
  logic response_clk;

  bvg_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!apb_reset_n) begin
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
      scan_pause_control <= 1'b0;
    end else begin
      apb_rdata <= response_data;
      apb_slverr <= response_error;
      if (control_write) begin
        scan_pause_control <= wdata_q;
      end
    end
  end

  // Core side
  logic request_sync;
  logic [31:0] selected;

  bvg_sync u_sync_scan_pause (
    .clk      (clk),
    .data_in  (scan_pause_control),
    .data_out (scan_pause)
  );

  bvg_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_comb begin
    case (core_index)
      3'd0: selected = {29'd0, scan_pause, scan_active, clear_done};
      3'd1: selected = scan_count;
      3'd2: selected = change_count;
      3'd3: selected = credit_count;
      3'd4: selected = {20'd0, feed_sequence};
      default: selected = {13'd0, credit_sequence};
    endcase
  end

  // The holding register changes only while the acknowledge is low. The
  // acknowledge follows the request through a core reset, so a read in
  // flight keeps its sampled value and is never torn.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge) begin
      holding <= selected;
    end
  end

endmodule
