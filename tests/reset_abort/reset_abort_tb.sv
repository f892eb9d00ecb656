// Directed testbench of APB accesses aborted by a compute reset.
module reset_abort_tb;

  // REGISTERS
  localparam logic [15:0] HWCFG = 16'h0000;
  localparam logic [15:0] LINE_END = 16'h0020;
  localparam logic [15:0] HOLD_5 = 16'h0094;
  localparam logic [31:0] HWCFG_VALUE = 32'h0120_1008;
  localparam logic [31:0] LINE_END_RESET = 32'h0000_0001;

  // TIMING
  localparam real APB_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;     // rst_n changes this long after a clk edge
  localparam real LEAD_STEP = 0.1;       // resolution of the setup edge against clk
  localparam int COMPUTE_RESET_MIN = 8;  // clk cycles
  localparam int REFUSAL_WINDOW = 6;     // apb_clk cycles after the compute domain leaves reset
  localparam int ANSWER_LIMIT = 40;      // apb_clk cycles before an access counts as abandoned
  localparam int FOLLOW_LIMIT = 30;
  localparam int SETTLE_CYCLES = 8;

  // SWEEP
  localparam int KINDS = 3;              // HOLD_5 write, LINE_END_0 write, HWCFG read
  localparam int FIRST_EDGE = -2;        // rst_n falls after clk edge c(j), c(1) is the first after the setup edge
  localparam int EDGES = 16;
  localparam int GAPS = 3;               // idle cycles before each follow-up access
  localparam int CALIBRATION_READS = 4;  // isolated reads per lead bin

  // CASES
  // Isolated reads come first. The others are named by the handshake state that the compute reset edge meets.
  localparam int ISOLATED_ACCESS = 0;
  localparam int BEFORE_REQUEST = 1;
  localparam int REQUEST_RAISED = 2;
  localparam int REQUEST_SEEN = 3;
  localparam int ACCESS_DONE = 4;
  localparam int ACKNOWLEDGE_RAISED = 5;
  localparam int AFTER_RESPONSE = 6;
  localparam int CASES = 7;

  string case_names [CASES] = '{"isolated_access", "before_request", "request_raised", "request_seen", "access_done",
                                "acknowledge_raised", "after_response"};

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        wave_in_ready;
  logic        wave_out_valid;
  logic        wave_out_line;
  logic [17:0] wave_out_wave0;
  logic [17:0] wave_out_wave1;
  logic        probe_valid;
  logic [23:0] probe_data;
  logic [7:0]  scan_out;

  huahine_sss dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .wave_in_valid(1'b0),
    .wave_in_ready(wave_in_ready),
    .wave_in_line(1'b0),
    .wave_in_wave0(18'b0),
    .wave_in_wave1(18'b0),
    .wave_out_valid(wave_out_valid),
    .wave_out_ready(1'b1),
    .wave_out_line(wave_out_line),
    .wave_out_wave0(wave_out_wave0),
    .wave_out_wave1(wave_out_wave1),
    .gate_in(16'b0),
    .gate_strobe(1'b0),
    .probe_valid(probe_valid),
    .probe_data(probe_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // INTERNAL VIEW
  // The handshake state at the compute reset edge only names the case of a trial. Every check is made at the ports.
  wire compute_reset_n = dut.compute_rst_n;
  wire compute_request = dut.u_apb_cdc.request_seen;
  wire compute_access_done = dut.u_apb_cdc.access_done;
  wire compute_acknowledge = dut.u_apb_cdc.acknowledge;

  // CLOCKS
  // The compute clock defaults to release 1.4's period and is set with +period_ns
  function automatic real period_argument();
    real period = 7.69;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real clk_period = period_argument();

  initial forever #(clk_period / 2.0) clk = ~clk;

  initial begin
    #(3.7);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  realtime last_clk_edge = 0.0;

  always @(posedge clk) last_clk_edge = $realtime;

  // RESET EDGE MONITOR
  // The compute side changes only on rising clk edges, so the values at the falling edge before the reset edge are
  // the ones that the reset meets.
  bit      reset_edge_found = 0;
  realtime reset_edge_time;
  bit      reset_edge_request_seen;
  bit      reset_edge_access_done;
  bit      reset_edge_acknowledge;
  bit      previous_reset_n = 0;
  bit      previous_request_seen = 0;
  bit      previous_access_done = 0;
  bit      previous_acknowledge = 0;

  always @(negedge clk) begin
    if (previous_reset_n && !compute_reset_n && !reset_edge_found) begin
      reset_edge_found = 1;
      reset_edge_time = last_clk_edge;
      reset_edge_request_seen = previous_request_seen;
      reset_edge_access_done = previous_access_done;
      reset_edge_acknowledge = previous_acknowledge;
    end
    previous_reset_n = compute_reset_n;
    previous_request_seen = compute_request;
    previous_access_done = compute_access_done;
    previous_acknowledge = compute_acknowledge;
  end

  // RESULTS
  // A trial's misses are held until the reset edge has named its case.
  int    trials [CASES];
  int    refused [CASES];
  int    failed [CASES];
  int    misses [CASES];
  int    total_misses = 0;
  string trial_misses [$];
  string trial_text;

  function automatic void miss(string text);
    trial_misses.push_back(text);
  endfunction

  function automatic void report(int case_index);
    foreach (trial_misses[index]) begin
      if (misses[case_index] < 20)
        $display("MISS %s: %s, %s", case_names[case_index], trial_text, trial_misses[index]);
      misses[case_index]++;
      total_misses++;
    end
    trials[case_index]++;
    if (trial_misses.size() != 0) failed[case_index]++;
    trial_misses.delete();
  endfunction

  // SETUP PHASE
  // The lead of a setup edge is the time from it to the next rising clk edge, in (0, clk_period].
  int lead_bins;

  function automatic real lead_of(realtime setup_time);
    real since_edge = setup_time - last_clk_edge;
    return clk_period - (since_edge - clk_period * $floor(since_edge / clk_period));
  endfunction

  function automatic int lead_bin_of(real lead);
    int lead_bin = int'($floor(lead / LEAD_STEP));
    return lead_bin >= lead_bins ? lead_bins - 1 : lead_bin;
  endfunction

  // APB MASTER
  // Starts just after a falling apb_clk edge and returns just after the falling edge that follows the completing
  // edge. apb_psel is left high, so the caller can begin the next transfer back to back.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int gap,
                            output logic [31:0] read_data, output bit error, output int cycles,
                            output realtime setup_time, output realtime done_time, output bit abandoned);
    if (gap > 0) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (gap) @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    setup_time = $realtime + APB_PERIOD / 2.0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 2;
    abandoned = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      cycles++;
      if (cycles > ANSWER_LIMIT) begin
        abandoned = 1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    done_time = $realtime + APB_PERIOD / 2.0;
    @(negedge apb_clk);
    apb_penable = 1'b0;
  endtask

  task automatic apb_idle(int cycles);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(negedge apb_clk);
  endtask

  // ISOLATED LATENCY
  // An idle crossing answers in a number of cycles set by the lead of the setup edge alone. The lowest and highest
  // count seen in each lead bin are kept, and a check accepts the range of the bin and its two neighbours, since
  // the lead where the count steps lies inside one bin.
  int latency_low [];
  int latency_high [];

  function automatic bit isolated_latency(real lead, int cycles);
    int lead_bin = lead_bin_of(lead);
    int low = ANSWER_LIMIT;
    int high = 0;
    for (int offset = -1; offset <= 1; offset++) begin
      int neighbour = (lead_bin + offset + lead_bins) % lead_bins;
      if (latency_low[neighbour] < low) low = latency_low[neighbour];
      if (latency_high[neighbour] > high) high = latency_high[neighbour];
    end
    return cycles >= low && cycles <= high;
  endfunction

  task automatic calibrate();
    int          samples [] = new[lead_bins];
    int          remaining = lead_bins * CALIBRATION_READS;
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          cycles;
    realtime     setup_time;
    realtime     done_time;
    int          lead_bin;
    latency_low = new[lead_bins];
    latency_high = new[lead_bins];
    foreach (latency_low[index]) begin
      latency_low[index] = ANSWER_LIMIT;
      latency_high[index] = 0;
    end
    while (remaining > 0) begin
      @(negedge apb_clk);
      lead_bin = lead_bin_of(lead_of($realtime + APB_PERIOD / 2.0));
      if (samples[lead_bin] >= CALIBRATION_READS) continue;
      samples[lead_bin]++;
      remaining--;
      trial_text = $sformatf("read 0000, lead bin %0d", lead_bin);
      apb_access(0, HWCFG, 0, 0, data, error, cycles, setup_time, done_time, abandoned);
      apb_idle(SETTLE_CYCLES);
      if (abandoned || error) begin
        miss(abandoned ? "the read was abandoned" : "the read was refused");
      end else if (data != HWCFG_VALUE) begin
        miss($sformatf("HWCFG read as %08h", data));
      end else if (cycles < 5 || cycles > 6) begin
        miss($sformatf("the read took %0d apb_clk cycles", cycles));
      end else begin
        if (cycles < latency_low[lead_bin]) latency_low[lead_bin] = cycles;
        if (cycles > latency_high[lead_bin]) latency_high[lead_bin] = cycles;
      end
      report(ISOLATED_ACCESS);
    end
  endtask

  // COMPUTE RESET
  bit      released;
  realtime release_time;

  task automatic compute_reset(realtime fall_time);
    #(fall_time - $realtime);
    rst_n = 1'b0;
    repeat (COMPUTE_RESET_MIN) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // the compute side leaves reset at the second rising clk edge after rst_n rises
    repeat (2) @(posedge clk);
    release_time = $realtime;
    released = 1;
  endtask

  // TRIAL
  // The access is set up at setup_time, lead ns before clk edge c(1), and rst_n falls just after c(edge_index).
  task automatic run_trial(int kind, int edge_index, int gap, real lead, realtime setup_time);
    bit          write = kind != 2;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          cycles;
    realtime     main_setup;
    realtime     main_done;
    bit          main_error;
    logic [31:0] main_data;
    int          main_cycles;
    bit          main_abandoned;
    bit          refusal_seen;
    realtime     follow_setup;
    realtime     follow_done;
    realtime     fall_time;
    int          case_index;

    case (kind)
      0: begin
        address = HOLD_5;
        value = 32'h0001_3000 | 32'(edge_index + 8);
        reset_value = 32'h0;
      end
      1: begin
        address = LINE_END;
        value = 32'h0000_0300 | 32'(edge_index + 8);
        reset_value = LINE_END_RESET;
      end
      default: begin
        address = HWCFG;
        value = 32'h0;
        reset_value = HWCFG_VALUE;
      end
    endcase
    fall_time = setup_time + lead + real'(edge_index - 1) * clk_period + DRIVE_DELAY;
    reset_edge_found = 0;
    released = 0;
    trial_text = $sformatf("%s %04h, lead %0.1f ns, rst_n after c(%0d), gap %0d", write ? "write" : "read", address,
                           lead, edge_index, gap);

    fork
      compute_reset(fall_time);
      begin
        @(negedge apb_clk);
        apb_access(write, address, value, 0, main_data, main_error, main_cycles, main_setup, main_done,
                   main_abandoned);

        // follow-up reads until one is accepted
        refusal_seen = main_error;
        for (int attempt = 0; attempt < FOLLOW_LIMIT && !main_abandoned; attempt++) begin
          apb_access(0, HWCFG, 0, gap, data, error, cycles, follow_setup, follow_done, abandoned);
          if (abandoned) begin
            miss($sformatf("follow-up %0d was abandoned", attempt));
            break;
          end
          if (error) begin
            if (data != 0) miss($sformatf("follow-up %0d was refused with prdata %08h", attempt, data));
            if (released && follow_setup > release_time + REFUSAL_WINDOW * APB_PERIOD)
              miss($sformatf("follow-up %0d was refused %0.1f ns after the compute side left reset", attempt,
                             follow_setup - release_time));
            refusal_seen = 1;
            continue;
          end
          if (data != HWCFG_VALUE) miss($sformatf("follow-up %0d read HWCFG as %08h", attempt, data));

          // A refusal leaves the crossing idle, so the next accepted access is answered like an isolated one
          if (refusal_seen && (cycles < 5 || cycles > 6 || !isolated_latency(lead_of(follow_setup), cycles)))
            miss($sformatf("the first access accepted after a refusal took %0d apb_clk cycles at lead %0.2f ns",
                           cycles, lead_of(follow_setup)));
          break;
        end
        apb_idle(0);
      end
    join

    // CASE FROM THE RESET EDGE
    if (!reset_edge_found) begin
      miss("the compute reset edge was not seen");
      case_index = BEFORE_REQUEST;
    end else if (reset_edge_time <= main_setup) begin
      case_index = BEFORE_REQUEST;
    end else if (main_done < reset_edge_time) begin
      case_index = AFTER_RESPONSE;
    end else if (reset_edge_acknowledge) begin
      case_index = ACKNOWLEDGE_RAISED;
    end else if (reset_edge_access_done) begin
      case_index = ACCESS_DONE;
    end else if (reset_edge_request_seen) begin
      case_index = REQUEST_SEEN;
    end else begin
      case_index = REQUEST_RAISED;
    end

    // ABORTED ACCESS
    // Waiting when the reset is seen means a refusal, an access answered before the reset edge is an ordinary one,
    // and one whose acknowledge met the reset may end either way.
    if (main_abandoned) begin
      miss("the access was abandoned");
    end else begin
      if (main_error) refused[case_index]++;
      if (case_index inside {BEFORE_REQUEST, REQUEST_RAISED, REQUEST_SEEN} && !main_error)
        miss("the access was not refused");
      if (case_index == AFTER_RESPONSE && main_error) miss("the access answered before the reset was refused");
      if (case_index == AFTER_RESPONSE && (main_cycles < 5 || main_cycles > 6))
        miss($sformatf("the access took %0d apb_clk cycles", main_cycles));
      if (!write && main_error && main_data != 0) miss($sformatf("refused read with prdata %08h", main_data));
      if (!write && !main_error && main_data != HWCFG_VALUE) miss($sformatf("HWCFG read as %08h", main_data));
    end

    // REGISTER AFTER THE RESET
    // The reset clears the register whether or not the write was made, so any other value is a write made after it.
    // The read waits for the crossing to return to idle after the last follow-up, so it is an isolated access.
    apb_idle(SETTLE_CYCLES);
    while ($realtime < release_time + (REFUSAL_WINDOW + 1) * APB_PERIOD) @(negedge apb_clk);
    apb_access(0, address, 0, 0, data, error, cycles, follow_setup, follow_done, abandoned);
    apb_idle(0);
    if (abandoned || error)
      miss($sformatf("the read of %04h after the reset was %s", address, abandoned ? "abandoned" : "refused"));
    else if (data != reset_value) miss($sformatf("%04h reads %08h after the reset", address, data));
    else if (cycles < 5 || cycles > 6 || !isolated_latency(lead_of(follow_setup), cycles))
      miss($sformatf("the read after the reset took %0d apb_clk cycles", cycles));

    report(case_index);
    apb_idle(SETTLE_CYCLES);
  endtask

  // SWEEP
  // Every lead bin over one clk period is combined with every kind, reset edge and gap. A trial runs when the next
  // setup edge falls in a bin that still has work, so both clocks run free throughout.
  initial begin
    int      combinations;
    int      remaining;
    int      next_combination [];
    int      lead_bin;
    int      combination;
    realtime setup_time;
    real     lead;

    $display("reset_abort: clk %0.2f ns, apb_clk %0.2f ns", clk_period, APB_PERIOD);
    repeat (12) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    lead_bins = int'($ceil(clk_period / LEAD_STEP - 1.0e-6));
    calibrate();

    combinations = KINDS * EDGES * GAPS;
    next_combination = new[lead_bins];
    remaining = lead_bins * combinations;
    while (remaining > 0) begin
      @(negedge apb_clk);
      setup_time = $realtime + 1.5 * APB_PERIOD;
      lead = lead_of(setup_time);
      lead_bin = lead_bin_of(lead);
      if (next_combination[lead_bin] >= combinations) continue;
      combination = next_combination[lead_bin];
      next_combination[lead_bin]++;
      remaining--;
      run_trial(combination % KINDS, FIRST_EDGE + (combination / KINDS) % EDGES, combination / (KINDS * EDGES), lead,
                setup_time);
    end

    // SUMMARY
    for (int case_index = 0; case_index < CASES; case_index++) begin
      $display("NOTE %s: %0d trials, %0d refused, %0d failed", case_names[case_index], trials[case_index],
               refused[case_index], failed[case_index]);
      if (trials[case_index] == 0) begin
        $display("CASE %s FAIL no trial", case_names[case_index]);
        total_misses++;
      end else if (misses[case_index] != 0) begin
        $display("CASE %s FAIL %0d", case_names[case_index], misses[case_index]);
      end else begin
        $display("CASE %s PASS", case_names[case_index]);
      end
    end
    if (total_misses == 0) $display("ABORT PASS %0d trials", lead_bins * (combinations + CALIBRATION_READS));
    else $display("ABORT FAIL %0d", total_misses);
    $finish;
  end

  initial begin
    #(50_000_000.0);
    $display("ABORT FAIL time-out");
    $finish;
  end

endmodule
