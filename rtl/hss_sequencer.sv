// Step sequencer: step start, column and pass counters, step timer and the stall register.
module hss_sequencer #(
  parameter int LANES = 8,
  localparam int PASS_BITS = (LANES == 8) ? 1 : 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             start,
  input  logic [15:0]      step_period,
  input  logic [4:0]       set_index,
  input  logic             coef_write_done,
  input  logic             beat_stall,
  input  logic             late_stall,
  input  logic             reads_owed,
  output logic             step_start,
  output logic             busy,
  output logic             step_active,    // from a step start to its last write-back
  output logic             overrun,
  output logic [31:0]      step_count,
  output logic             issue_valid,
  output logic [4:0]       issue_set,
  output logic [PASS_BITS-1:0] issue_pass,
  output logic [3:0]       issue_column,
  output logic [3:0]       element_column,
  output logic             xfer_valid,
  output logic             xfer_first,
  output logic             mul_valid,
  output logic             acc_valid,
  output logic             rnd_valid,
  output logic [3:0]       read_slot,
  output logic [3:0]       read_slot_next,
  output logic             results_due,
  output logic             result_valid,
  output logic [1:0]       result_pass,
  output logic [1:0]       result_step,
  output logic             swap,
  output logic [LANES-1:0] lane_stall,
  output logic [3:0]       sram_stall,
  output logic             ring_stall
);

  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(16 / LANES - 1);

  localparam int ISSUE = 0;
  localparam int READ = 1;
  localparam int CAPTURE = 2;
  localparam int XFER = 3;
  localparam int MUL = 4;
  localparam int ACC = 5;
  localparam int RND = 6;
  localparam int STAGES = 7;

  // STALL
  logic stall_next;
  logic stall_q;

  // A coefficient write is accepted one cycle ahead of the stall cycle it uses
  assign stall_next = coef_write_done | beat_stall | late_stall;

  // Identical copies, one per consumer group, which synthesis must not merge
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_stall
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_stall[k] <= 1'b0;
      end else begin
        lane_stall[k] <= stall_next;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sram_stall
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_stall[i] <= 1'b0;
      end else begin
        sram_stall[i] <= stall_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stall <= 1'b0;
    end else begin
      ring_stall <= stall_next;
    end
  end

  // STEP TIMER
  logic [15:0] timer_q;
  logic [15:0] timer_next;
  logic [16:0] timer_count;
  logic        timer_done_next;
  logic        timer_done_q;
  logic        step_active_q;

  // The timer holds the start while the pipeline is empty, which is its stall. So do reads that a
  // halt left owed, since the step takes its incident waves from them.
  assign step_start = run & ~start & ~step_active_q & ~stall_q & timer_done_q & ~reads_owed;

  // A late start is flagged in the cycle the period runs out
  assign overrun = run & ~start & (step_period != 16'd0) & (timer_q == step_period) & ~step_start;

  always_comb begin
    if (start) begin
      timer_next = 16'hFFFF;
    end else if (step_start) begin
      timer_next = 16'd1;
    end else if (timer_q != 16'hFFFF) begin
      timer_next = timer_q + 16'd1;
    end else begin
      timer_next = timer_q;
    end
  end

  // The compare is registered to keep it off the start path. The period shadow only changes
  // at a start, so the one-cycle lag never decides a start.
  assign timer_count = {1'b0, timer_q} + 17'd1;

  always_comb begin
    if (start) begin
      timer_done_next = 1'b1;
    end else if (step_start) begin
      timer_done_next = (step_period <= 16'd1);
    end else begin
      timer_done_next = (timer_count >= {1'b0, step_period});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_q <= 16'hFFFF;
      timer_done_q <= 1'b1;
    end else begin
      timer_q <= timer_next;
      timer_done_q <= timer_done_next;
    end
  end

  // STEP COUNT
  logic [4:0] step_set_q;
  logic       count_clk;

  hss_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start | step_start),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= 32'd0;
    end else if (start) begin
      step_count <= 32'd0;
    end else begin
      step_count <= step_count + 32'd1;
    end
  end

  always_ff @(posedge count_clk) begin
    step_set_q <= set_index;
  end

  // PIPELINE TAGS
  logic [STAGES-1:0] valid_q;
  logic [3:0]        column_q [STAGES];
  logic [PASS_BITS-1:0] pass_q [STAGES];
  logic [STAGES-1:0] step_last;
  logic              continuing;

  for (genvar s = 0; s < STAGES; s++) begin : g_step_last
    assign step_last[s] = valid_q[s] & (column_q[s] == 4'd15) & (pass_q[s] == LAST_PASS);
  end

  assign continuing = valid_q[ISSUE] & ~step_last[ISSUE];

  // The first column takes the set index straight from the flags and the gate register
  assign issue_valid = step_start | continuing;
  assign issue_set = step_start ? set_index : step_set_q;
  assign issue_column = step_start ? 4'd0 : column_q[ISSUE] + 4'd1;
  assign issue_pass = step_start ? '0 : pass_q[ISSUE] + PASS_BITS'(column_q[ISSUE] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int s = 0; s < STAGES; s++) begin
        column_q[s] <= 4'd0;
        pass_q[s] <= '0;
      end
    end else if (!stall_q) begin
      valid_q <= {valid_q[STAGES-2:0], issue_valid};
      column_q[ISSUE] <= issue_column;
      pass_q[ISSUE] <= issue_pass;
      for (int s = 1; s < STAGES; s++) begin
        column_q[s] <= column_q[s-1];
        pass_q[s] <= pass_q[s-1];
      end
    end
  end

  // LANE CONTROL
  assign element_column = column_q[CAPTURE];
  assign xfer_valid = valid_q[CAPTURE];
  assign xfer_first = (column_q[CAPTURE] == 4'd0);
  assign mul_valid = valid_q[XFER];
  assign acc_valid = valid_q[MUL];
  assign rnd_valid = valid_q[ACC] & (column_q[ACC] == 4'd15);

  // RING AND OUTBOUND SCHEDULE
  logic pass_result;

  assign pass_result = valid_q[RND] & (column_q[RND] == 4'd15);
  assign read_slot = step_last[MUL:READ];
  assign read_slot_next = stall_q ? step_last[MUL:READ] : step_last[XFER:ISSUE];
  assign results_due = stall_q ? pass_result & (pass_q[RND] == '0) : rnd_valid & (pass_q[ACC] == '0);

  // RESULTS BUS
  logic last_write_back;

  assign result_valid = pass_result & ~stall_q;
  assign result_pass = 2'(pass_q[RND]);
  assign result_step = step_count[1:0] - 2'd1;
  assign last_write_back = result_valid & (pass_q[RND] == LAST_PASS);

  // STEP STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active_q <= 1'b0;
      swap <= 1'b0;
    end else begin
      step_active_q <= step_start | (step_active_q & ~last_write_back);
      swap <= last_write_back;
    end
  end

  assign busy = run | step_active_q | (|valid_q) | swap;
  assign step_active = step_active_q;

endmodule
