module huahine_sss_tb;

  // TABLE SIZES
  localparam int OPS_DEPTH = 4096;
  localparam int GATE_DEPTH = 8192;
  localparam int BEAT_DEPTH = 8192;
  localparam int PROBE_DEPTH = 16384;
  localparam int FINAL_DEPTH = 4096;
  localparam int COEFFICIENT_DEPTH = 8192;

  // OPCODES AND RUN FLAGS, as written by model/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RUN = 3;
  localparam int OP_CALL = 4;
  localparam int OP_LOAD = 5;
  localparam int OP_HEADER = 7;
  localparam logic [31:0] HEADER_MAGIC = 32'h4853_5343;

  localparam int RUN_NEW_SEGMENT = 1 << 0;
  localparam int RUN_WRITE_START = 1 << 1;
  localparam int RUN_PACE_ON_TIME = 1 << 2;
  localparam int RUN_RANDOM_IN = 1 << 3;
  localparam int RUN_RANDOM_OUT = 1 << 4;
  localparam int RUN_LONG_OUT_STALL = 1 << 5;
  localparam int RUN_GATE_SWEEP = 1 << 6;
  localparam int RUN_MEASURE = 1 << 7;
  localparam int RUN_BACKGROUND_WRITES = 1 << 8;
  localparam int RUN_BACKGROUND_READS = 1 << 9;
  localparam int RUN_GATE_NOISE = 1 << 10;
  localparam int RUN_RING_BOUND = 1 << 11;
  localparam int RUN_RESET_COMPUTE = 1 << 12;
  localparam int RUN_RESET_APB = 1 << 13;
  localparam int RUN_RESET_MINIMUM = 1 << 14;
  localparam int RUN_MARKER_BEAT = 1 << 15;
  localparam int RUN_START_WHILE_BUSY = 1 << 16;
  localparam int RUN_CONFIG_IN_STEP = 1 << 17;
  localparam int RUN_BACKGROUND_REPEAT = 1 << 18;
  localparam int RUN_PARTNER_BLOCKED = 1 << 19;
  localparam int RUN_INBOUND_GAPS = 1 << 20;
  localparam int RUN_PAIR_CHANGE = 1 << 21;
  localparam int RUN_TIMED_ENABLE = 1 << 22;
  localparam int RUN_IDLE_CHANGE = 1 << 23;

  localparam int CALL_SWEEP_COMPUTE_RESET = 1;
  localparam int CALL_SWEEP_APB_RESET = 2;
  localparam int CALL_SWEEP_BOTH_RESETS = 3;
  localparam int CALL_REPEAT_AFTER_COMPUTE_RESET = 4;
  localparam int CALL_REPEAT_AFTER_APB_RESET = 5;
  localparam int CALL_FIRST_ACCESS_AFTER_RESET = 6;
  localparam int CALL_RESET_TIMING = 7;
  localparam int CALL_RESET_BYPASS = 8;
  localparam int CALL_ACCESS_AFTER_REFUSAL = 9;

  // REGISTERS
  localparam logic [15:0] HWCFG = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEP_COUNT = 16'h000C;
  localparam logic [15:0] STEP_PERIOD = 16'h0010;
  localparam logic [15:0] LINE_ENABLE = 16'h0014;
  localparam logic [15:0] HOLD = 16'h0080;
  localparam logic [15:0] STATE = 16'h00C0;

  // LIMITS
  localparam int APB_CYCLES_MAX = 12;
  localparam int COMPUTE_RESET_MIN = 8;
  localparam int APB_RESET_MIN = 4;
  localparam int FABRIC_LATENCY = 2;

  // Step period under which a write issued after a step's marker lands in that step. The marker comes 24 cycles
  // after the start and an access takes at most 13 apb_clk cycles with the idle one, about 31 clk cycles.
  localparam int TIMED_PERIOD = 96;

  // Inputs change this long after the clock edge that samples them. Verilator lets a non-blocking write from an
  // initial process reach the design in the same edge, so every input is driven with a blocking write instead.
  localparam real DRIVE_DELAY = 1.0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic wave_in_valid = 1'b0;
  logic wave_in_ready;
  logic wave_in_line = 1'b0;
  logic [17:0] wave_in_wave0 = '0;
  logic [17:0] wave_in_wave1 = '0;
  logic wave_out_valid;
  logic wave_out_ready = 1'b1;
  logic wave_out_line;
  logic [17:0] wave_out_wave0;
  logic [17:0] wave_out_wave1;
  logic [15:0] gate_in = '0;
  logic gate_strobe = 1'b0;
  logic probe_valid;
  logic [23:0] probe_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .wave_in_valid(wave_in_valid),
    .wave_in_ready(wave_in_ready),
    .wave_in_line(wave_in_line),
    .wave_in_wave0(wave_in_wave0),
    .wave_in_wave1(wave_in_wave1),
    .wave_out_valid(wave_out_valid),
    .wave_out_ready(wave_out_ready),
    .wave_out_line(wave_out_line),
    .wave_out_wave0(wave_out_wave0),
    .wave_out_wave1(wave_out_wave1),
    .gate_in(gate_in),
    .gate_strobe(gate_strobe),
    .probe_valid(probe_valid),
    .probe_data(probe_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  apb4_port_rules u_apb4_port_rules (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // CASE TABLES
  logic [127:0] ops [OPS_DEPTH];
  logic [15:0] gate_table [GATE_DEPTH];
  logic [36:0] inbound_table [BEAT_DEPTH];
  logic [36:0] outbound_table [BEAT_DEPTH];
  logic [23:0] probe_table [PROBE_DEPTH];
  logic [31:0] final_table [FINAL_DEPTH];
  logic [63:0] coefficient_table [COEFFICIENT_DEPTH];

  string test_name;
  string cases_dir = "tests/cases/";
  int unsigned seed = 1;
  real period_ns = 8.51;
  real apb_phase_ns;

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % int'(high - low + 1));
  endfunction

  // Stall and delay lengths: mostly short, sometimes hundreds of cycles
  function automatic int random_stall_length();
    int pick = random_range(0, 99);
    if (pick < 70) return random_range(1, 6);
    if (pick < 90) return random_range(7, 60);
    if (pick < 98) return random_range(61, 300);
    return random_range(301, 1500);
  endfunction

  // RESULTS
  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %0t: %s", $time, message);
    if (errors == 40) $display("further failures are counted but not printed");
  endtask

  // STREAM STATE
  bit segment_active = 0;
  bit free_running = 0;
  bit manual_inbound = 0;
  int run_flags = 0;
  int segment_steps = 0;
  int segment_pairs = 0;
  int segment_probes = 0;
  int gate_base = 0;
  int inbound_base = 0;
  int outbound_base = 0;
  int probe_base = 0;
  int final_next = 0;
  int coefficient_next = 0;
  int beats_seen = 0;
  int probes_seen = 0;
  int sets_sent = 0;
  int set_beats_sent = 0;
  int markers = 0;
  int largest_delay = 0;
  int long_stall_step = -1;
  int long_stall_cycles = 0;
  bit inbound_stop = 0;
  bit inbound_hold = 0;
  int inbound_limit = 0;                // sets the partner may send before the held step's accesses, 0 for any
  longint first_beat_cycle [GATE_DEPTH];

  // CHANGE OF THE PAIRS IN FORCE
  // Steps from change_step on carry change_pairs beats each way. Inbound sets count from 0 again there. Before
  // the write of LINE_ENABLE the partner sends the old_sets sets that the solver reads and extra_beats more,
  // which the change discards. Every beat taken up to the start cycle of step e is old, so during a run the
  // partner starts the new pairs at set 0 only after the first outbound beat of step e, which leaves 24 cycles
  // after that start. With idle_change the run halts at step e, and the first new beat is offered while idle.
  int change_step = 0;
  int change_pairs = 0;
  int old_sets = 0;
  int extra_beats = 0;
  int change_delay = 0;
  int timed_value = 0;
  bit change_written = 0;
  bit inbound_changed = 0;
  bit idle_change = 0;
  bit new_pairs_open = 0;
  bit idle_offer = 0;
  bit ready_low_reported = 0;

  bit gate_pending = 0;
  longint gate_due = 0;
  logic [15:0] gate_next = '0;
  logic [15:0] gate_last = '0;
  bit gate_now = 0;

  int ready_low_left = 0;
  bit config_hold = 0;
  int config_beat = 0;
  bit release_known = 0;
  longint release_cycle = 0;
  int beat_gap_left = 0;

  bit outputs_judged = 0;
  int compute_low_edges = 0;
  longint compute_reset_end = -1000;
  int apb_low_edges = 0;

  bit outbound_valid_before = 0;
  bit outbound_ready_before = 0;
  logic [36:0] outbound_beat_before = '0;

  // BEATS PER STEP
  function automatic int beats_before(int step);
    if (change_step == 0 || step <= change_step) return step * segment_pairs;
    return change_step * segment_pairs + (step - change_step) * change_pairs;
  endfunction

  function automatic int step_of_beat(int beat);
    if (change_step == 0 || beat < change_step * segment_pairs) return beat / segment_pairs;
    return change_step + (beat - change_step * segment_pairs) / change_pairs;
  endfunction

  // STEP MARKERS AND GATE SCHEDULE
  // A step's marker is its first probe word (a first-pass row) or its first outbound beat. The gate value of
  // step n+1 is strobed right after the marker of step n. That is about 14 cycles before step n+1 starts, well
  // ahead of the four cycles that a strobe needs to be seen by the next step.
  task automatic mark_step(int step);
    if (gate_pending) fail($sformatf("gate of step %0d was not strobed before the marker of step %0d", step, step));
    markers = step + 1;
    if (step + 1 < segment_steps) begin
      gate_next = gate_table[gate_base + step + 1];
      gate_due = cycle + 1 + ((run_flags & RUN_GATE_SWEEP) != 0 ? step % 64 : 0);
      gate_pending = 1;
    end
    if ((run_flags & RUN_LONG_OUT_STALL) != 0 && step == long_stall_step) ready_low_left = long_stall_cycles;
  endtask

  // OUTBOUND BEATS
  task automatic watch_outbound();
    logic [36:0] beat;
    logic [36:0] expected;
    int step;
    beat = {wave_out_line, wave_out_wave1, wave_out_wave0};
    if (outbound_valid_before && !outbound_ready_before && rst_n && compute_low_edges == 0 &&
        cycle - compute_reset_end > 4) begin
      if (!wave_out_valid) fail("wave_out_valid fell before its beat was taken");
      else if (beat != outbound_beat_before) fail("outbound beat changed before it was taken");
    end
    outbound_valid_before = wave_out_valid;
    outbound_ready_before = wave_out_ready;
    outbound_beat_before = beat;
    if (!(wave_out_valid && wave_out_ready) || free_running) return;
    last_progress = cycle;
    if (!segment_active || beats_before(segment_steps) == 0) begin
      fail($sformatf("outbound beat outside a run: line %0d waves %0d %0d", wave_out_line,
                     $signed(wave_out_wave0), $signed(wave_out_wave1)));
      return;
    end
    if (beats_seen >= beats_before(segment_steps)) begin
      fail($sformatf("outbound beat %0d is past the halt window", beats_seen));
      return;
    end
    step = step_of_beat(beats_seen);
    expected = outbound_table[outbound_base + beats_seen];
    if (beat != expected)
      fail($sformatf("step %0d beat %0d: expected line %0d waves %0d %0d, seen line %0d waves %0d %0d",
                     step, beats_seen - beats_before(step), expected[36], $signed(expected[17:0]),
                     $signed(expected[35:18]), beat[36], $signed(beat[17:0]), $signed(beat[35:18])));
    if (beats_seen == beats_before(step)) begin
      first_beat_cycle[step] = cycle;
      if ((run_flags & RUN_MARKER_BEAT) != 0) mark_step(step);
    end
    beats_seen++;
  endtask

  // PROBE WORDS
  task automatic watch_probe();
    logic [23:0] expected;
    int step;
    if (!probe_valid || free_running) return;
    last_progress = cycle;
    if (!segment_active || segment_probes == 0) begin
      fail($sformatf("probe word %06h outside a run", probe_data));
      return;
    end
    if (probes_seen >= segment_steps * segment_probes) begin
      fail($sformatf("probe word %0d is past the halt window", probes_seen));
      return;
    end
    step = probes_seen / segment_probes;
    expected = probe_table[probe_base + probes_seen];
    if (probe_data != expected)
      fail($sformatf("step %0d probe word %0d: expected step %0d row %0d value %0d, seen step %0d row %0d value %0d",
                     step, probes_seen % segment_probes, expected[23:22], expected[21:18], $signed(expected[17:0]),
                     probe_data[23:22], probe_data[21:18], $signed(probe_data[17:0])));
    if (probes_seen % segment_probes == 0 && (run_flags & RUN_MARKER_BEAT) == 0) mark_step(step);
    probes_seen++;
  endtask

  // OUTPUTS IN COMPUTE RESET
  // The synchronizer takes two cycles and the output registers a third, so the check starts at the fourth edge.
  task automatic watch_compute_reset();
    if (!rst_n) compute_low_edges++;
    else begin
      if (compute_low_edges != 0) compute_reset_end = cycle;
      compute_low_edges = 0;
    end
    if (compute_low_edges >= 4) begin
      if (wave_in_ready) fail("wave_in_ready is high in compute reset");
      if (wave_out_valid) fail("wave_out_valid is high in compute reset");
      if (probe_valid) fail("probe_valid is high in compute reset");
    end
  endtask

  // READY POLICY
  // Under a timed change the stalls pause from the marker of step e - 2 until LINE_ENABLE is written, because a
  // stall in step e - 1 would delay its marker past the start of step e.
  task automatic drive_ready();
    if ((run_flags & RUN_TIMED_ENABLE) != 0 && markers >= change_step - 2 && !change_written) begin
      ready_low_left = 0;
      ready_next = 1'b1;
    end else if (config_hold && beats_seen >= config_beat) begin
      ready_next = 1'b0;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      ready_next = 1'b0;
    end else if (segment_active && (run_flags & RUN_RANDOM_OUT) != 0 && random_range(0, 29) == 0) begin
      ready_low_left = random_stall_length() - 1;
      ready_next = 1'b0;
    end else begin
      ready_next = 1'b1;
    end
  endtask

  // PARTNER BEATS
  // A leading partner offers every set as soon as the ring takes it. An on-time partner offers set m a fixed
  // fabric latency after our own step m sent its first beat, as an instance in phase with ours would. When a run
  // ends, a first beat that the ring cannot take is withdrawn, because the next START would count it as set 0.
  // Where the pairs change, the partner stops after the old pairs' beats and starts the new pairs at set 0 once
  // step e has sent its first beat, or at once when the bench offers it while idle.
  task automatic drive_inbound();
    logic [36:0] beat;
    int set;
    int set_step;
    int phase_pairs;
    int phase_delay;
    int phase_base;
    bit more;
    bit released;
    inbound_held = 0;
    if (manual_inbound) return;
    check_ready_without_pairs();
    if (change_step != 0 && !inbound_changed && !wave_in_valid && change_written) begin
      if (old_beats_sent() != old_sets * segment_pairs + extra_beats)
        fail($sformatf("the partner sent %0d beats of the old pairs, not %0d", old_beats_sent(),
                       old_sets * segment_pairs + extra_beats));
      inbound_changed = 1;
      sets_sent = 0;
      set_beats_sent = 0;
      release_known = 0;
    end
    if (inbound_changed && beats_seen > beats_before(change_step)) new_pairs_open = 1;
    phase_base = inbound_changed ? change_step : 0;
    phase_pairs = inbound_changed ? change_pairs : segment_pairs;
    phase_delay = inbound_changed ? change_delay : largest_delay;
    if (wave_in_valid && wave_in_ready) begin
      last_progress = cycle;
      if ((run_flags & RUN_RING_BOUND) != 0 && set_beats_sent == 0 &&
          sets_sent > markers - phase_base + 257 - phase_delay)
        fail($sformatf("set %0d was taken with only %0d step markers seen and delay %0d", sets_sent,
                       markers - phase_base, phase_delay));
      set_beats_sent++;
      idle_offer = 0;
      if (set_beats_sent == phase_pairs) begin
        set_beats_sent = 0;
        sets_sent++;
        release_known = 0;
      end
    end else if (wave_in_valid && segment_active && !(inbound_stop && set_beats_sent == 0)) begin
      inbound_held = 1;
      return;
    end
    released = 0;
    set = sets_sent;
    set_step = phase_base + set;
    if (inbound_changed) more = set < segment_steps - change_step;
    else if (change_step != 0) more = old_beats_sent() < old_sets * segment_pairs + extra_beats && !change_written;
    else more = set < segment_steps;
    if (segment_active && !inbound_hold && phase_pairs != 0 && more && !(inbound_stop && set_beats_sent == 0) &&
        !(inbound_limit != 0 && set >= inbound_limit) && (!inbound_changed || new_pairs_open || idle_offer)) begin
      if (set_beats_sent != 0) begin
        if (beat_gap_left > 0) beat_gap_left--;
        else released = 1;
      end else if (idle_offer) begin
        released = 1;
      end else if ((run_flags & (RUN_PACE_ON_TIME | RUN_RANDOM_IN)) == 0) begin
        if ((run_flags & RUN_INBOUND_GAPS) != 0 && beat_gap_left > 0) beat_gap_left--;
        else released = 1;
      end else if (beats_seen > beats_before(set_step)) begin
        if (!release_known) begin
          release_cycle = first_beat_cycle[set_step] + FABRIC_LATENCY;
          if ((run_flags & RUN_RANDOM_IN) != 0) release_cycle += random_stall_length() - 1;
          release_known = 1;
        end
        released = cycle >= release_cycle;
      end
    end
    if (released) begin
      beat = inbound_table[inbound_base + beats_before(set_step) + set_beats_sent];
      inbound_valid_next = 1'b1;
      inbound_beat_next = beat;
      if ((run_flags & RUN_RANDOM_IN) != 0 && random_range(0, 4) == 0) beat_gap_left = random_range(1, 10);
      if ((run_flags & RUN_INBOUND_GAPS) != 0 && random_range(0, 4) == 0) beat_gap_left = random_stall_length();
    end else begin
      inbound_valid_next = 1'b0;
      inbound_beat_next = 37'(random_word()) << 5 ^ 37'(random_word());
    end
  endtask

  function automatic int old_beats_sent();
    return sets_sent * segment_pairs + set_beats_sent;
  endfunction

  // With no pair in force wave_in_ready is low. The marker of step n comes after its start, and the marker of step
  // e - 1 before the start of step e.
  task automatic check_ready_without_pairs();
    bit none;
    if (!segment_active || markers == 0 || ready_low_reported) return;
    if (change_step == 0) none = segment_pairs == 0;
    else none = segment_pairs == 0 && markers < change_step || change_pairs == 0 && markers > change_step;
    if (none && wave_in_ready) begin
      fail($sformatf("wave_in_ready is high after the marker of step %0d with no pair in force", markers - 1));
      ready_low_reported = 1;
    end
  endtask

  // GATE INPUTS
  task automatic drive_gate();
    if (gate_now || (gate_pending && cycle >= gate_due)) begin
      gate_in_next = gate_pending ? gate_next : gate_last;
      if (gate_pending) gate_last = gate_next;
      strobe_next = 1'b1;
      gate_pending = 0;
      gate_now = 0;
    end else if (segment_active && (run_flags & RUN_GATE_NOISE) != 0 && random_range(0, 15) == 0) begin
      gate_in_next = gate_last;
      strobe_next = 1'b1;
    end else begin
      strobe_next = 1'b0;
      if ((run_flags & RUN_GATE_NOISE) != 0) gate_in_next = 16'(random_word());
    end
  endtask

  // COMPUTE CLOCK PROCESS
  logic ready_next = 1'b1;
  logic inbound_valid_next = 1'b0;
  logic [36:0] inbound_beat_next = '0;
  bit inbound_held = 0;
  logic [15:0] gate_in_next = '0;
  logic strobe_next = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (outputs_judged) begin
        watch_outbound();
        watch_probe();
      end
      watch_compute_reset();
      drive_ready();
      drive_inbound();
      drive_gate();
      if (cycle - last_progress > 100000) begin
        fail("no transfer on any port for 100000 cycles");
        report_state();
        finish_run();
      end
      #(DRIVE_DELAY);
      wave_out_ready = ready_next;
      gate_in = gate_in_next;
      gate_strobe = strobe_next;
      if (!manual_inbound && !inbound_held) begin
        wave_in_valid = inbound_valid_next;
        {wave_in_line, wave_in_wave1, wave_in_wave0} = inbound_beat_next;
      end
    end
  end

  // APB CLOCK PROCESS
  // The gap is the number of edges with apb_psel low between a completing edge and the next setup phase, so 0 is a
  // back-to-back transfer. A setup phase at the first edge after apb_rst_n rises is counted apart.
  int apb_gap = -1;
  int apb_last_gap = -1;
  int apb_back_to_back = 0;
  int apb_first_cycle_setups = 0;

  initial begin
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        apb_low_edges++;
        apb_gap = -1;
      end else begin
        if (apb_psel && !apb_penable) begin
          apb_last_gap = apb_gap;
          if (apb_gap == 0) apb_back_to_back++;
          if (apb_low_edges != 0) apb_first_cycle_setups++;
        end
        if (apb_psel && apb_penable && apb_pready) apb_gap = 0;
        else if (!apb_psel && apb_gap >= 0) apb_gap++;
        apb_low_edges = 0;
      end
      if (apb_low_edges >= 2 && apb_pready) fail("apb_pready is high in APB reset");
    end
  end

  // APB MASTER
  bit apb_lock = 0;
  bit apb_relaxed = 0;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output bit aborted, output int cycles, input int idle = 1, input bit keep_select = 0);
    while (apb_lock) @(posedge apb_clk);
    apb_lock = 1;
    while (!apb_rst_n) @(posedge apb_clk);
    read_data = '0;
    error = 0;
    aborted = 0;
    cycles = 0;
    repeat (idle) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(random_word());
    @(posedge apb_clk or negedge apb_rst_n);
    if (!apb_rst_n) begin
      aborted = 1;
    end else begin
      cycles = 1;
      @(negedge apb_clk or negedge apb_rst_n);
      if (apb_rst_n) apb_penable = 1'b1;
      forever begin
        if (!apb_rst_n) begin
          aborted = 1;
          break;
        end
        @(posedge apb_clk or negedge apb_rst_n);
        if (!apb_rst_n) begin
          aborted = 1;
          break;
        end
        cycles++;
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (cycles > 400) begin
          fail($sformatf("APB access to %04h has no pready after 400 cycles", address));
          aborted = 1;
          break;
        end
      end
    end
    // With keep_select the caller starts the next setup phase at once, so apb_psel stays high
    if (apb_rst_n) @(negedge apb_clk or negedge apb_rst_n);
    if (!keep_select || aborted || !apb_rst_n) apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted) last_progress = cycle;
    if (!aborted && !apb_relaxed && cycles > APB_CYCLES_MAX)
      fail($sformatf("APB access to %04h took %0d apb_clk cycles", address, cycles));
    if (!aborted && !write && error && read_data != 0)
      fail($sformatf("read of %04h ended with an error but prdata %08h", address, read_data));
    apb_lock = 0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit expect_error, input int idle = 1, input bit keep_select = 0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(1, address, data, strobe, unused, error, aborted, cycles, idle, keep_select);
    if (aborted) fail($sformatf("write of %08h to %04h was abandoned", data, address));
    else if (error != expect_error)
      fail($sformatf("write of %08h to %04h strobe %h: pslverr %0d, expected %0d", data, address, strobe, error,
                     expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit error, input int idle = 1,
                          input bit keep_select = 0);
    bit aborted;
    int cycles;
    apb_transfer(0, address, 0, 0, data, error, aborted, cycles, idle, keep_select);
    if (aborted) fail($sformatf("read of %04h was abandoned", address));
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input bit expect_error, input string what, input int idle = 1, input bit keep_select = 0);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error, idle, keep_select);
    if (error != expect_error)
      fail($sformatf("%s: read of %04h gave pslverr %0d, expected %0d", what, address, error, expect_error));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // Reads a register once the APB side sees the compute domain out of reset
  task automatic apb_read_settled(input logic [15:0] address, output logic [31:0] data);
    bit error;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_read(address, data, error);
      if (!error) return;
      repeat (4) @(posedge apb_clk);
    end
    fail($sformatf("read of %04h still ends with an error after the compute reset", address));
  endtask

  // RESETS
  task automatic compute_reset_pulse(int edges);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // Asserted at once, whatever the phase of apb_clk; released half a cycle after the last low edge, so that the
  // next edge is the first one out of reset
  task automatic apb_reset_pulse(int edges);
    apb_rst_n = 1'b0;
    repeat (edges) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  task automatic settle(int edges);
    repeat (edges) @(posedge clk);
  endtask

  // BACKGROUND APB TRAFFIC
  bit background_enable = 0;
  bit background_busy = 0;
  int background_first = 0;
  int background_next = 0;
  int background_last = 0;
  bit background_tolerant = 0;

  task automatic background_traffic(int flags);
    logic [63:0] entry;
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    int seen;
    logic [15:0] address;
    background_busy = 1;
    while (background_enable) begin
      repeat (random_range(0, 30)) @(posedge apb_clk);
      if (!background_enable) break;
      if ((flags & RUN_BACKGROUND_REPEAT) != 0 && background_next == background_last)
        background_next = background_first;
      if ((flags & RUN_BACKGROUND_WRITES) != 0 && background_next < background_last &&
          ((flags & RUN_BACKGROUND_READS) == 0 || random_range(0, 1) == 0)) begin
        entry = coefficient_table[background_next];
        background_next++;
        apb_write(entry[47:32], entry[31:0], entry[51:48], 0);
      end else if ((flags & RUN_BACKGROUND_READS) != 0) begin
        address = random_range(0, 2) == 0 ? STATUS : random_range(0, 1) == 0 ? STEP_COUNT : CTRL;
        seen = markers;
        apb_transfer(0, address, 0, 0, data, error, aborted, cycles);
        if (!aborted && !background_tolerant) begin
          if (error) fail($sformatf("background read of %04h ended with an error", address));
          else if (address == STATUS && !data[0]) fail("STATUS.BUSY is low in a run");
          else if (address == CTRL && data != 1) fail($sformatf("CTRL reads %08h in a run", data));
          else if (address == STEP_COUNT && (data < seen || data > markers + 2))
            fail($sformatf("STEP_COUNT reads %0d with %0d to %0d steps seen", data, seen, markers));
        end
      end else begin
        break;
      end
    end
    background_busy = 0;
  endtask

  // RUNS
  task automatic run_segment(input logic [127:0] head, input logic [127:0] first, input logic [127:0] second,
                            input logic [127:0] third);
    int target;
    int steps;
    int pairs;
    int probes;
    int window;
    int held_delay;
    int flags;
    int background_count;
    int reset_step;
    int window_base;
    int count;
    int entry;
    int needed_sets;
    logic [31:0] data;
    bit error;
    longint limit;

    target = head[95:64];
    steps = head[63:32];
    pairs = head[7:0];
    probes = head[15:8];
    window = head[23:16];
    held_delay = head[31:24];
    flags = first[95:64];
    background_count = first[63:32];
    reset_step = second[63:32];

    if ((flags & RUN_NEW_SEGMENT) != 0) begin
      gate_base += segment_steps;
      inbound_base += beats_before(segment_steps);
      outbound_base += beats_before(segment_steps);
      probe_base += segment_steps * segment_probes;
      segment_steps = steps;
      segment_pairs = pairs;
      segment_probes = probes;
      change_step = (flags & RUN_PAIR_CHANGE) != 0 ? int'(third[95:64]) : 0;
      change_pairs = int'(third[47:32]);
      old_sets = int'(third[63:48]);
      change_delay = int'(third[7:0]);
      timed_value = int'(third[15:8]);
      extra_beats = int'(third[31:16]);
      change_written = 0;
      inbound_changed = 0;
      idle_change = (flags & RUN_IDLE_CHANGE) != 0;
      new_pairs_open = 0;
      idle_offer = 0;
      ready_low_reported = 0;
      beats_seen = 0;
      probes_seen = 0;
      sets_sent = 0;
      set_beats_sent = 0;
      markers = 0;
      release_known = 0;
    end
    run_flags = flags;
    largest_delay = second[31:0];
    long_stall_step = first[31:0];
    long_stall_cycles = second[95:64];
    inbound_limit = (flags & RUN_CONFIG_IN_STEP) != 0 ? int'(second[95:64]) : 0;
    window_base = final_next;
    final_next += (window + 1) * 18;
    background_first = coefficient_next;
    background_next = coefficient_next;
    background_last = coefficient_next + background_count;
    coefficient_next += background_count;

    // gate of the first step, then start
    gate_next = gate_table[gate_base + markers];
    gate_pending = 1;
    gate_now = 1;
    settle(2);
    // A START clears the inbound count, so the partner waits until the write has been performed
    inbound_stop = 0;
    inbound_hold = (flags & RUN_WRITE_START) != 0;
    config_hold = (flags & RUN_CONFIG_IN_STEP) != 0;
    config_beat = beats_before(long_stall_step) - 2;
    segment_active = 1;
    background_tolerant = (flags & (RUN_RESET_COMPUTE | RUN_RESET_APB)) != 0;
    if ((flags & (RUN_BACKGROUND_WRITES | RUN_BACKGROUND_READS)) != 0) begin
      background_enable = 1;
      fork
        background_traffic(flags);
      join_none
    end
    if (idle_change && !change_written && (flags & RUN_NEW_SEGMENT) == 0) idle_pair_change();
    apb_write(CTRL, (flags & RUN_WRITE_START) != 0 ? 32'd3 : 32'd1, 4'hF, 0);
    inbound_hold = 0;

    // With no step held by its beats, a long period keeps step e - 1 open for the write of LINE_ENABLE. The period
    // is written after the marker of step e - 3, so it is in force from step e - 1 at the latest. The gap after
    // step e - 1 is where RUN alone keeps ready to the ring bound.
    if ((flags & RUN_TIMED_ENABLE) != 0) begin
      wait (markers >= change_step - 2);
      apb_write(STEP_PERIOD, TIMED_PERIOD, 4'hF, 0);
      wait (markers >= change_step);
      if (segment_pairs != 0) wait_old_beats();
      apb_write(LINE_ENABLE, timed_value, 4'hF, 0);
      change_written = 1;
      if (markers > change_step)
        fail($sformatf("the write of LINE_ENABLE in step %0d ended after the marker of step %0d", change_step - 1,
                       change_step));
      if (segment_pairs != 0 && change_pairs != 0) check_ready_until_change();
      apb_write(STEP_PERIOD, 32'd0, 4'hF, 0);
    end

    // The first beat of step n-1 is held on the port, so step n stalls at its first-pass results because the
    // buffer still holds the second beat. With one pair the held beat is that of step n-2. The accesses land in
    // that stall, inside step n, before step n reads the waves of step n+1.
    if ((flags & RUN_CONFIG_IN_STEP) != 0) begin
      wait (beats_seen >= config_beat && wave_out_valid);
      settle(150);
      wait_step_count(long_stall_step + 1);
      if ((flags & RUN_PARTNER_BLOCKED) != 0) wait_partner_blocked();
      if (inbound_limit != 0) wait_inbound_limit();
      if (change_step == long_stall_step + 1) wait_old_beats();
      while (background_next < background_last) begin
        held_step_access(coefficient_table[background_next]);
        background_next++;
      end
      if (change_step == long_stall_step + 1 && !idle_change) begin
        change_written = 1;
        check_ready_open();
      end
      apb_check(STEP_COUNT, long_stall_step + 1, 32'hFFFF_FFFF, 0,
                $sformatf("STEP_COUNT after the accesses in held step %0d", long_stall_step));
      inbound_limit = 0;

      // r stays at n + 1 while the step is held, so the partner may complete sets up to r + 255 - D and no more
      if (held_delay != 0) begin
        settle(500);
        if (sets_sent > long_stall_step - (inbound_changed ? change_step : 0) + 257 - held_delay)
          fail($sformatf("the partner completed %0d sets in held step %0d, over the ready bound of delay %0d",
                         sets_sent, long_stall_step, held_delay));
      end
      config_hold = 0;
    end

    if ((flags & RUN_START_WHILE_BUSY) != 0) begin
      wait (markers >= 3);
      apb_write(CTRL, 32'd3, 4'hF, 1);
      apb_write(CTRL, 32'd2, 4'hF, 1);
      apb_check(CTRL, 32'd1, 32'hFFFF_FFFF, 0, "CTRL after a start while busy");
      apb_check(STATUS, 32'd1, 32'd1, 0, "STATUS.BUSY in a run");
      apb_write(CTRL, 32'd1, 4'hF, 0);
    end

    // A compute reset comes while an outbound beat is held on offer, which the reset must drop
    if ((flags & (RUN_RESET_COMPUTE | RUN_RESET_APB)) != 0) begin
      wait (markers >= reset_step + 1);
      if ((flags & RUN_RESET_COMPUTE) != 0) begin
        ready_low_left = 200;
        settle(random_range(20, 60));
      end else begin
        settle(random_range(0, 40));
      end
      apply_run_resets(flags);
      if ((flags & RUN_RESET_COMPUTE) != 0) begin
        background_enable = 0;
        wait (!background_busy);
        settle(COMPUTE_RESET_MIN + 4);
        abandon_segment();
        apb_read_settled(HWCFG, data);
        return;
      end
    end

    // halt after the marker of the last wanted step
    wait (markers >= target);
    background_enable = 0;
    wait (!background_busy);
    background_tolerant = 0;
    apb_write(CTRL, 32'd0, 4'hF, 0);
    for (entry = 0; entry < 500; entry++) begin
      apb_read(STATUS, data, error);
      if (!error && !data[0]) break;
    end
    if (entry == 500) fail("STATUS.BUSY stays high after RUN was cleared");
    apb_read(STEP_COUNT, data, error);
    count = int'(data);
    if (error || count < target || count > target + window) begin
      fail($sformatf("STEP_COUNT is %0d after a halt requested at step %0d (window %0d)", count, target, window));
      count = count < target ? target : target + window;
    end
    if (idle_change && !change_written && count != change_step)
      fail($sformatf("the run halted after %0d steps, not at the change step %0d", count, change_step));
    limit = cycle + 50000;
    while ((beats_seen < beats_before(count) || probes_seen < count * segment_probes) && cycle < limit)
      @(posedge clk);
    settle(64);
    if (beats_seen != beats_before(count))
      fail($sformatf("%0d outbound beats after %0d steps, expected %0d", beats_seen, count, beats_before(count)));
    if (probes_seen != count * segment_probes)
      fail($sformatf("%0d probe words after %0d steps, expected %0d", probes_seen, count, count * segment_probes));
    if (markers != count) fail($sformatf("%0d step markers after %0d steps", markers, count));

    // A step that ends with RUN = 0 does not wait for the partner's sets. The reads of a set that is missing then
    // are made once it is in, and the front buffer is loaded again, so the registers are read only after the
    // partner has completed every set up to the one for the last step, and a margin later.
    needed_sets = idle_change && !change_written ? old_sets : count - (inbound_changed ? change_step : 0);
    if ((inbound_changed ? change_pairs : segment_pairs) != 0) begin
      limit = cycle + 50000;
      while (sets_sent < needed_sets && cycle < limit) @(posedge clk);
      if (sets_sent < needed_sets)
        fail($sformatf("the partner completed %0d sets after a halt at step %0d, not %0d", sets_sent, count, needed_sets));
      settle(32);
    end

    // registers against the model at the step where the solver halted
    entry = window_base + (count - target) * 18;
    apb_check(STATUS, final_table[entry], final_table[entry + 1], 0, $sformatf("STATUS after step %0d", count - 1));
    for (int column = 0; column < 16; column++)
      apb_check(STATE + 16'(4 * column), final_table[entry + 2 + column], 32'hFFFF_FFFF, 0,
                $sformatf("STATE_%0d after step %0d", column, count - 1));
    apb_check(CTRL, 32'd0, 32'hFFFF_FFFF, 0, "CTRL after a halt");

    // the bench-side coefficient writes that the run left undone
    while (background_next < background_last) begin
      apb_write(coefficient_table[background_next][47:32], coefficient_table[background_next][31:0],
                coefficient_table[background_next][51:48], 0);
      background_next++;
    end

    inbound_stop = 1;
    limit = cycle + 20000;
    while (set_beats_sent != 0 && cycle < limit) @(posedge clk);
    if (set_beats_sent != 0) fail("the partner could not finish its last set");
    settle(4);
    segment_active = 0;
    $display("run of %0d steps (halt requested at %0d) ended at cycle %0d", count, target, cycle);
    if ((flags & RUN_MEASURE) != 0) report_step_cycles(target);
  endtask

  // HELD STEP
  // An entry carries the expected pslverr in bit 52 and marks a read in bit 53, whose data is then the expected value
  task automatic held_step_access(logic [63:0] entry);
    if (entry[53])
      apb_check(entry[47:32], entry[31:0], 32'hFFFF_FFFF, entry[52],
                $sformatf("read back in held step %0d", long_stall_step));
    else
      apb_write(entry[47:32], entry[31:0], entry[51:48], entry[52]);
  endtask

  task automatic wait_step_count(int count);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_read(STEP_COUNT, data, error);
      if (!error && int'(data) == count) return;
      settle(20);
    end
    fail($sformatf("STEP_COUNT never reached %0d while step %0d was held", count, count - 1));
  endtask

  task automatic wait_partner_blocked();
    int blocked = 0;
    longint limit = cycle + 50000;
    while (blocked < 32 && cycle < limit) begin
      @(posedge clk);
      blocked = wave_in_valid && !wave_in_ready ? blocked + 1 : 0;
    end
    if (blocked < 32)
      fail($sformatf("the partner did not reach the ring bound while step %0d was held", long_stall_step));
  endtask

  task automatic wait_inbound_limit();
    longint limit = cycle + 50000;
    while (!(sets_sent == inbound_limit && set_beats_sent == 0) && cycle < limit) @(posedge clk);
    settle(8);
    if (sets_sent != inbound_limit || set_beats_sent != 0)
      fail($sformatf("the partner sent %0d sets, not %0d, before held step %0d", sets_sent, inbound_limit,
                     long_stall_step));
  endtask

  // Every old beat is taken before the write, so that none is still on offer when step e starts
  task automatic wait_old_beats();
    longint limit = cycle + 50000;
    while (old_beats_sent() < old_sets * segment_pairs + extra_beats && cycle < limit) @(posedge clk);
    settle(8);
    if (old_beats_sent() != old_sets * segment_pairs + extra_beats)
      fail($sformatf("the partner sent %0d beats, not %0d, before held step %0d", old_beats_sent(),
                     old_sets * segment_pairs + extra_beats, long_stall_step));
  endtask

  // During a run a written change leaves ready to the ring bound, which the case keeps open here
  task automatic check_ready_open();
    int closed = 0;
    repeat (32) begin
      @(negedge clk);
      if (!wave_in_ready) closed++;
    end
    if (closed != 0)
      fail($sformatf("wave_in_ready is low in %0d of 32 cycles of held step %0d after LINE_ENABLE was written",
                     closed, long_stall_step));
  endtask

  // From the write up to the first beat of step e no beat arrives. Between steps the written change may hold ready
  // low, and once step e has started the cleared counts leave the bound open.
  task automatic check_ready_until_change();
    int cycles = 0;
    longint limit = cycle + 5000;
    while (beats_seen <= beats_before(change_step) && cycle < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (!wave_in_ready || cycles < 2)
      fail($sformatf("wave_in_ready is %0b at the first outbound beat of step %0d, %0d cycles after the write of LINE_ENABLE",
                     wave_in_ready, change_step, cycles));
  endtask

  // Halt, write and run: with RUN = 0 and BUSY = 0 the written change holds ready low, so the offered beat waits
  // for the run and becomes set 0
  task automatic idle_pair_change();
    logic [31:0] data;
    bit error;
    int attempt;
    int high = 0;
    longint limit;
    for (attempt = 0; attempt < 500; attempt++) begin
      apb_read(STATUS, data, error);
      if (!error && !data[0]) break;
    end
    if (attempt == 500) fail("STATUS.BUSY stays high before the idle change of LINE_ENABLE");
    if (markers != change_step) fail($sformatf("idle change after %0d steps, not %0d", markers, change_step));
    apb_write(LINE_ENABLE, timed_value, 4'hF, 0);
    change_written = 1;
    idle_offer = 1;
    limit = cycle + 1000;
    while (!wave_in_valid && cycle < limit) @(posedge clk);
    if (!wave_in_valid) fail("the partner did not offer the first beat of the new pairs");
    repeat (200) begin
      @(negedge clk);
      if (wave_in_ready) high++;
    end
    if (high != 0)
      fail($sformatf("wave_in_ready is high in %0d of 200 idle cycles with LINE_ENABLE changed", high));
    apb_check(STATUS, 32'd0, 32'd1, 0, "STATUS.BUSY with the idle change pending");
    if (sets_sent != 0 || set_beats_sent != 0 || !wave_in_valid)
      fail("the first beat of the new pairs was taken while idle");
  endtask

  task automatic abandon_segment();
    segment_active = 0;
    gate_pending = 0;
    ready_low_left = 0;
    set_beats_sent = 0;
    release_known = 0;
    $display("run abandoned by a compute reset at cycle %0d after %0d steps", cycle, markers);
  endtask

  task automatic apply_run_resets(int flags);
    bit minimum = (flags & RUN_RESET_MINIMUM) != 0;
    int compute_edges = minimum ? COMPUTE_RESET_MIN : random_range(COMPUTE_RESET_MIN, 40);
    int apb_edges = minimum ? APB_RESET_MIN : random_range(APB_RESET_MIN, 20);
    int lag = random_range(0, 120);
    if ((flags & RUN_RESET_COMPUTE) != 0 && (flags & RUN_RESET_APB) != 0) begin
      fork
        compute_reset_pulse(compute_edges);
        begin
          #(real'(lag));
          apb_reset_pulse(apb_edges);
        end
      join
    end else if ((flags & RUN_RESET_COMPUTE) != 0) begin
      compute_reset_pulse(compute_edges);
    end else begin
      #(real'(lag % 20) + 0.3);
      apb_reset_pulse(apb_edges);
    end
    $display("reset applied at cycle %0d (compute %0d, apb %0d, minimum %0d)", cycle,
             (flags & RUN_RESET_COMPUTE) != 0, (flags & RUN_RESET_APB) != 0, minimum);
  endtask

  task automatic report_step_cycles(int target);
    int first = 10;
    int last = target - 10;
    longint shortest = 0;
    longint longest = 0;
    longint total;
    if (last <= first + 1) begin
      fail("the measured run is too short for step_cycles");
      return;
    end
    for (int step = first; step < last; step++) begin
      longint span = first_beat_cycle[step + 1] - first_beat_cycle[step];
      if (step == first || span < shortest) shortest = span;
      if (span > longest) longest = span;
    end
    total = first_beat_cycle[last] - first_beat_cycle[first];
    $display("step spans from steps %0d to %0d: shortest %0d, longest %0d, total %0d cycles", first, last, shortest,
             longest, total);
    $display("FIGURE step_cycles %0d", (total + (last - first) - 1) / (last - first));
  endtask

  // BENCH ROUTINES
  task automatic send_beat(input logic line, input logic [17:0] wave0, input logic [17:0] wave1);
    longint limit = cycle + 2000;
    @(posedge clk);
    #(DRIVE_DELAY);
    wave_in_valid = 1'b1;
    wave_in_line = line;
    wave_in_wave0 = wave0;
    wave_in_wave1 = wave1;
    do @(posedge clk); while (!wave_in_ready && cycle < limit);
    if (!wave_in_ready) fail("an inbound beat was not taken within 2000 cycles");
    #(DRIVE_DELAY);
    wave_in_valid = 1'b0;
  endtask

  // A reset in each cycle of a single access: compute reset, APB reset, or both
  task automatic sweep_resets(bit compute, bit apb);
    int errors_seen = 0;
    int aborts_seen = 0;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit error;
    bit aborted;
    int cycles;
    bit is_write;
    for (int offset = 0; offset < 40; offset++) begin
      is_write = offset % 4 != 3;
      previous = 32'h0_2000 + offset;
      value = 32'h1_3000 + offset;
      if (!compute) apb_write(HOLD + 16'd20, previous, 4'hF, 0);
      apb_relaxed = 1;
      fork
        apb_transfer(is_write, is_write ? HOLD + 16'd20 : HWCFG, value, 4'hF, data, error, aborted, cycles);
        begin
          wait (apb_psel);
          repeat (offset) @(posedge clk);
          #(real'(random_range(0, 7)) + 0.25);
          if (compute && apb) begin
            fork
              compute_reset_pulse(COMPUTE_RESET_MIN);
              begin
                #(real'(random_range(0, 40)));
                apb_reset_pulse(APB_RESET_MIN);
              end
            join
          end else if (compute) begin
            compute_reset_pulse(COMPUTE_RESET_MIN);
          end else begin
            apb_reset_pulse(APB_RESET_MIN);
          end
        end
      join
      if (error) errors_seen++;
      if (aborted) aborts_seen++;
      if (compute && !apb && aborted)
        fail($sformatf("offset %0d: the access was abandoned without an APB reset", offset));
      if (!is_write && !aborted && !error && data[31:8] != 24'h012010)
        fail($sformatf("offset %0d: HWCFG read %08h across a reset", offset, data));
      settle(12);

      // first access once the resets are over
      if (compute) begin
        apb_read_settled(HOLD + 16'd20, data);
      end else begin
        apb_read(HOLD + 16'd20, data, error);
        if (error) fail($sformatf("offset %0d: the first access after an APB reset ended with an error", offset));
      end
      apb_relaxed = 0;
      if (compute) begin
        if (data != 0) fail($sformatf("offset %0d: HOLD_5 is %08h after a compute reset", offset, data));
      end else if (is_write && !aborted && !error) begin
        if (data != value)
          fail($sformatf("offset %0d: HOLD_5 is %08h after a completed write of %08h", offset, data, value));
      end else if (is_write && data != value && data != previous) begin
        fail($sformatf("offset %0d: HOLD_5 is %08h, neither %08h nor %08h", offset, data, previous, value));
      end else if (!is_write && data != previous) begin
        fail($sformatf("offset %0d: HOLD_5 is %08h after a read, expected %08h", offset, data, previous));
      end
      apb_write(HOLD + 16'd20, 32'h3_FFFF, 4'hF, 0);
      apb_check(HOLD + 16'd20, 32'h3_FFFF, 32'hFFFF_FFFF, 0, "write after a reset sweep step");
    end
    $display("reset sweep (compute %0d, apb %0d): %0d accesses ended with an error, %0d were abandoned", compute, apb,
             errors_seen, aborts_seen);
    compute_reset_pulse(COMPUTE_RESET_MIN);
    settle(12);
  endtask

  // After a reset of one side, the other side must not perform the last access again
  task automatic repeat_after_compute_reset();
    logic [31:0] data;
    for (int lag = 0; lag < 12; lag++) begin
      apb_write(HOLD + 16'd12, 32'h1_5A50 + lag, 4'hF, 0);
      repeat (lag) @(posedge apb_clk);
      compute_reset_pulse(COMPUTE_RESET_MIN + lag);
      settle(30);
      apb_read_settled(HOLD + 16'd12, data);
      if (data != 0)
        fail($sformatf("lag %0d: HOLD_3 is %08h after a compute reset, so the write was repeated", lag, data));
    end
    for (int lag = 0; lag < 8; lag++) begin
      free_running = 1;
      apb_write(CTRL, 32'd3, 4'hF, 0);
      settle(3 * lag);
      compute_reset_pulse(COMPUTE_RESET_MIN);
      settle(4);
      free_running = 0;
      settle(300);
      apb_read_settled(STEP_COUNT, data);
      if (data != 0)
        fail($sformatf("lag %0d: STEP_COUNT is %0d after a compute reset, so START was repeated", lag, data));
      apb_check(CTRL, 32'd0, 32'hFFFF_FFFF, 0, "CTRL after a compute reset");
      apb_check(STATUS, 32'd0, 32'hFFFF_FFFF, 0, "STATUS after a compute reset");
      settle(200);
      apb_check(STEP_COUNT, 32'd0, 32'hFFFF_FFFF, 0, "STEP_COUNT well after a compute reset");
    end
  endtask

  task automatic repeat_after_apb_reset();
    // step 0 loads the configuration, then a long period keeps step 1 away
    apb_write(STEP_PERIOD, 32'hFFFF, 4'hF, 0);
    apb_write(LINE_ENABLE, 32'd1, 4'hF, 0);
    free_running = 1;
    apb_write(CTRL, 32'd3, 4'hF, 0);
    manual_inbound = 1;
    send_beat(1'b1, 18'h00123, 18'h3FF00);
    apb_check(STATUS, 32'd4, 32'd4, 0, "LINE_ERROR after a beat on the wrong line");
    for (int lag = 0; lag < 12; lag++) begin
      apb_write(STATUS, 32'd4, 4'hF, 0);
      send_beat(1'b1, 18'(lag), 18'(lag * 7));
      repeat (lag) @(posedge apb_clk);
      #(real'(random_range(0, 19)) + 0.5);
      apb_reset_pulse(APB_RESET_MIN);
      repeat (random_range(0, 3)) @(posedge apb_clk);
      apb_relaxed = 1;
      apb_check(STATUS, 32'd4, 32'd4, 0,
                $sformatf("lag %0d: LINE_ERROR after an APB reset (clear if the clear was repeated)", lag));
      apb_relaxed = 0;
    end
    manual_inbound = 0;
    apb_write(CTRL, 32'd0, 4'hF, 0);
    settle(100);
    free_running = 0;
    compute_reset_pulse(COMPUTE_RESET_MIN);
    settle(12);
  endtask

  task automatic first_access_after_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    // compute reset: the access starts on the first apb_clk edge after rst_n rises
    for (int lag = 0; lag < 6; lag++) begin
      apb_write(LINE_ENABLE, 32'd3, 4'hF, 0);
      compute_reset_pulse(COMPUTE_RESET_MIN);
      apb_relaxed = 1;
      manual_inbound = 1;
      fork
        begin
          repeat (lag) @(posedge apb_clk);
          apb_transfer(1, HOLD + 16'd8, 32'h2_0000 + lag, 4'hF, data, error, aborted, cycles);
        end
        begin
          wave_in_valid = 1'b1;
          for (int edge_count = 0; edge_count < 60; edge_count++) begin
            @(posedge clk);
            if (wave_in_ready) fail("wave_in_ready is high after a compute reset with no pair enabled");
          end
          #(DRIVE_DELAY);
          wave_in_valid = 1'b0;
        end
      join
      manual_inbound = 0;
      apb_read_settled(HOLD + 16'd8, data);
      apb_relaxed = 0;
      if (aborted) fail("the first access after a compute reset was abandoned");
      else if (!error && data != 32'h2_0000 + lag)
        fail($sformatf("lag %0d: a write completed after a compute reset but HOLD_2 is %08h", lag, data));
      else if (error && data != 0)
        fail($sformatf("lag %0d: a write failed after a compute reset but HOLD_2 is %08h", lag, data));
    end
    // APB reset: the access starts on the first apb_clk edge after apb_rst_n rises
    for (int lag = 0; lag < 4; lag++) begin
      #(real'(random_range(0, 19)) + 0.5);
      apb_reset_pulse(APB_RESET_MIN);
      apb_relaxed = 1;
      if (lag == 0) begin
        apb_transfer(1, HOLD + 16'd8, 32'h1_1000, 4'hF, data, error, aborted, cycles, 0);
        if (aborted || error) fail("the access in the first cycle after an APB reset failed");
      end else begin
        repeat (lag) @(posedge apb_clk);
        apb_write(HOLD + 16'd8, 32'h1_1000 + lag, 4'hF, 0);
      end
      apb_relaxed = 0;
      apb_check(HOLD + 16'd8, 32'h1_1000 + lag, 32'hFFFF_FFFF, 0, "HOLD_2 written right after an APB reset");
    end
    // both resets, released in either order
    for (int order = 0; order < 2; order++) begin
      fork
        compute_reset_pulse(COMPUTE_RESET_MIN + 6 * order);
        begin
          #(real'(random_range(0, 9)) + 0.5);
          apb_reset_pulse(APB_RESET_MIN + 3 * (1 - order));
        end
      join
      apb_relaxed = 1;
      apb_transfer(1, HOLD + 16'd8, 32'h0_0777 + order, 4'hF, data, error, aborted, cycles);
      apb_read_settled(HOLD + 16'd8, data);
      apb_relaxed = 0;
      if (aborted) fail("the first access after both resets was abandoned");
      else if (!error && data != 32'h0_0777 + order)
        fail($sformatf("order %0d: a write completed after both resets but HOLD_2 is %08h", order, data));
      else if (error && data != 0)
        fail($sformatf("order %0d: a write failed after both resets but HOLD_2 is %08h", order, data));
    end
    compute_reset_pulse(COMPUTE_RESET_MIN);
    settle(12);
  endtask

  // Reset release and assertion seen at the ports, with the synchronizers or with their scan bypass. Both resets are
  // high whenever scan_mode changes, so the reset select cannot glitch.
  task automatic reset_timing(bit bypass);
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    int setups;
    int shortest = bypass ? 5 : 7;
    bit expected;
    scan_mode = bypass;

    // APB reset: the synchronizer holds the APB side for two more edges after apb_rst_n rises
    for (int trial = 0; trial < 8; trial++) begin
      repeat (8) @(posedge apb_clk);
      #(real'(random_range(0, 19)) + 0.5);
      setups = apb_first_cycle_setups;
      apb_reset_pulse(APB_RESET_MIN + random_range(0, 2));
      apb_relaxed = 1;
      apb_transfer(1, HOLD + 16'(4 * trial), 32'h2_4000 + trial, 4'hF, data, error, aborted, cycles, 0);
      apb_relaxed = 0;
      if (apb_first_cycle_setups != setups + 1)
        fail($sformatf("scan_mode %0d: no setup phase in the first cycle after apb_rst_n rose", bypass));
      if (aborted || error)
        fail($sformatf("scan_mode %0d: the access in the first cycle after an APB reset failed", bypass));
      else if (cycles < shortest || cycles > shortest + 1)
        fail($sformatf("scan_mode %0d: the first access after an APB reset took %0d cycles, not %0d or %0d",
                       bypass, cycles, shortest, shortest + 1));
      apb_check(HOLD + 16'(4 * trial), 32'h2_4000 + trial, 32'hFFFF_FFFF, 0, "HOLD written right after an APB reset");
    end

    // compute reset: wave_in_ready falls at once with the bypass, and after the two synchronizer edges without it
    apb_write(LINE_ENABLE, 32'd1, 4'hF, 0);
    apb_write(CTRL, 32'd2, 4'hF, 0);
    settle(6);
    if (!wave_in_ready) fail("wave_in_ready is low after a start with line pair 0 enabled");
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      expected = !bypass && edge_count < 3;
      if (wave_in_ready != expected)
        fail($sformatf("scan_mode %0d: wave_in_ready is %0d at clk edge %0d after rst_n fell", bypass, wave_in_ready,
                       edge_count));
    end
    repeat (COMPUTE_RESET_MIN - 3) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    settle(12);
    scan_mode = 1'b0;
    compute_reset_pulse(COMPUTE_RESET_MIN);
    settle(12);
    apb_read_settled(HWCFG, data);
  endtask

  // ACCESS AFTER A REFUSAL
  // Each write is refused by a compute reset of minimum length. The setup cycle ends 0 to one clk period before a
  // clk edge, in 0.1 ns steps, and rst_n falls after the first, second or third clk edge from there, so that in
  // some trials the reset meets the crossing in the middle of the write.
  realtime last_clk_edge = 0.0;

  always @(posedge clk) last_clk_edge = $realtime;

  task automatic access_after_refusal();
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    int attempts;
    int refusals = 0;
    int lead_steps = int'(period_ns * 10.0);
    real since_edge;
    real lead;
    real target;
    for (int trial = 0; trial < 3 * lead_steps; trial++) begin
      target = real'(trial % lead_steps) / 10.0;

      // setup cycle ending the wanted time before a clk edge
      do begin
        @(negedge apb_clk);
        since_edge = $realtime + 10.0 - last_clk_edge;
        lead = period_ns - (since_edge - period_ns * $floor(since_edge / period_ns));
      end while (lead < target || lead >= target + 0.1);

      apb_relaxed = 1;
      fork
        apb_transfer(1, HOLD + 16'd24, 32'h2_5000 + trial, 4'hF, data, error, aborted, cycles, 0);
        begin
          @(posedge apb_clk);
          repeat (trial / lead_steps) @(posedge clk);
          compute_reset_pulse(COMPUTE_RESET_MIN);
        end
      join
      apb_relaxed = 0;
      if (aborted) fail($sformatf("trial %0d: the write was abandoned", trial));
      if (!error) begin
        settle(COMPUTE_RESET_MIN + 4);
        apb_read_settled(HWCFG, data);
        continue;
      end
      refusals++;

      // retry after one idle cycle until accepted
      attempts = 0;
      do begin
        apb_transfer(0, HWCFG, 0, 0, data, error, aborted, cycles);
        attempts++;
      end while (error && !aborted && attempts < 20);
      if (aborted || error)
        fail($sformatf("trial %0d: no access was accepted within %0d attempts after a refusal", trial, attempts));
      else if (cycles < 5 || cycles > 6)
        fail($sformatf("trial %0d: the first access accepted after a refusal took %0d apb_clk cycles", trial, cycles));
    end
    $display("access after a refusal: %0d of %0d writes refused", refusals, 3 * lead_steps);
  endtask

  // CASE FILES
  // Each table ends in a sentinel at the length that the header gives, so a missing or short file fails.
  task automatic check_tables();
    int ops_count = int'(ops[0][63:32]);
    if (ops[0][103:96] != OP_HEADER || ops[0][95:64] != HEADER_MAGIC || ops_count < 4 || ops_count >= OPS_DEPTH ||
        ops[ops_count - 1][103:96] != OP_END) begin
      fail($sformatf("%s%s_ops.hex is missing or damaged", cases_dir, test_name));
      finish_run();
    end
    check_sentinel("gate", gate_table[int'(ops[1][95:64])] == 16'hA5C3);
    check_sentinel("inbound", inbound_table[int'(ops[1][63:32])] == 37'h15_A5A5_A5A5);
    check_sentinel("outbound", outbound_table[int'(ops[1][31:0])] == 37'h15_A5A5_A5A5);
    check_sentinel("probe", probe_table[int'(ops[2][95:64])] == 24'hA5_A5A5);
    check_sentinel("final", final_table[int'(ops[2][63:32])] == 32'hA5A5_A5A5);
    check_sentinel("coefficients", coefficient_table[int'(ops[2][31:0])] == 64'hA5A5_A5A5_A5A5);
  endtask

  task automatic check_sentinel(string kind, bit present);
    if (!present) begin
      fail($sformatf("%s%s_%s.hex is missing, damaged or longer than the bench's table", cases_dir, test_name,
                     kind));
      finish_run();
    end
  endtask

  // PROGRAM
  task automatic run_program();
    int pc = 3;
    logic [127:0] op;
    logic [63:0] entry;
    forever begin
      op = ops[pc];
      case (int'(op[103:96]))
        OP_END: return;
        OP_WRITE: begin
          apb_write(op[79:64], op[63:32], op[107:104], op[108], transfer_idle(op), ops[pc + 1][109]);
          check_gap(op, pc);
          pc++;
        end
        OP_READ: begin
          apb_check(op[79:64], op[63:32], op[31:0], op[108], $sformatf("operation %0d", pc), transfer_idle(op),
                    ops[pc + 1][109]);
          check_gap(op, pc);
          pc++;
        end
        OP_LOAD: begin
          for (int index = 0; index < int'(op[95:64]); index++) begin
            entry = coefficient_table[coefficient_next];
            coefficient_next++;
            apb_write(entry[47:32], entry[31:0], entry[51:48], 0);
          end
          pc++;
        end
        OP_RUN: begin
          run_segment(op, ops[pc + 1], ops[pc + 2], ops[pc + 3]);
          pc += (ops[pc + 1][95:64] & RUN_PAIR_CHANGE) != 0 ? 4 : 3;
        end
        OP_CALL: begin
          case (int'(op[95:64]))
            CALL_SWEEP_COMPUTE_RESET: sweep_resets(1, 0);
            CALL_SWEEP_APB_RESET: sweep_resets(0, 1);
            CALL_SWEEP_BOTH_RESETS: sweep_resets(1, 1);
            CALL_REPEAT_AFTER_COMPUTE_RESET: repeat_after_compute_reset();
            CALL_REPEAT_AFTER_APB_RESET: repeat_after_apb_reset();
            CALL_FIRST_ACCESS_AFTER_RESET: first_access_after_reset();
            CALL_RESET_TIMING: reset_timing(0);
            CALL_RESET_BYPASS: reset_timing(1);
            CALL_ACCESS_AFTER_REFUSAL: access_after_refusal();
            default: fail($sformatf("unknown routine %0d", op[95:64]));
          endcase
          pc++;
        end
        default: begin
          fail($sformatf("unknown operation %0d at %0d", op[103:96], pc));
          return;
        end
      endcase
    end
  endtask

  // A transfer operation either follows the previous one back to back (bit 109) or after 1 + op[119:112] idle cycles
  function automatic int transfer_idle(logic [127:0] op);
    return op[109] ? 0 : 1 + int'(op[119:112]);
  endfunction

  task automatic check_gap(logic [127:0] op, int pc);
    if ((op[109] || op[119:112] != 0) && apb_last_gap != transfer_idle(op))
      fail($sformatf("operation %0d: %0d idle cycles before the setup phase on the port, expected %0d", pc,
                     apb_last_gap, transfer_idle(op)));
  endtask

  task automatic report_state();
    $display("state: %0d steps marked, %0d beats out, %0d probe words, %0d sets in (%0d beats of the next)",
             markers, beats_seen, probes_seen, sets_sent, set_beats_sent);
    $display("ports: wave_in valid %0d ready %0d, wave_out valid %0d ready %0d, apb psel %0d pready %0d",
             wave_in_valid, wave_in_ready, wave_out_valid, wave_out_ready, apb_psel, apb_pready);
  endtask

  task automatic finish_run();
    $display("APB port: %0d back-to-back transfers, %0d setup phases in the first cycle after apb_rst_n",
             apb_back_to_back, apb_first_cycle_setups);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    bit error;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("cases=%s", cases_dir) && cases_dir.len() != 0 && cases_dir[cases_dir.len() - 1] != "/")
      cases_dir = {cases_dir, "/"};
    random_state ^= seed * 32'h9E37_79B9;
    repeat (4) void'(random_word());
    apb_phase_ns = real'(random_range(0, 199)) / 10.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    $readmemh({cases_dir, test_name, "_ops.hex"}, ops);
    $readmemh({cases_dir, test_name, "_gate.hex"}, gate_table);
    $readmemh({cases_dir, test_name, "_inbound.hex"}, inbound_table);
    $readmemh({cases_dir, test_name, "_outbound.hex"}, outbound_table);
    $readmemh({cases_dir, test_name, "_probe.hex"}, probe_table);
    $readmemh({cases_dir, test_name, "_final.hex"}, final_table);
    $readmemh({cases_dir, test_name, "_coefficients.hex"}, coefficient_table);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #10.0 apb_clk = ~apb_clk;
      end
      begin
        watchdog_ns = 4.0e6;
        #(watchdog_ns);
        fail("watchdog: the run did not end within 4 ms of simulated time");
        report_state();
        finish_run();
      end
    join_none

    // both resets from time zero; outputs mean nothing until they have acted
    settle(12);
    outputs_judged = 1;
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    apb_read(HWCFG, data, error);
    if (error || data[31:8] != 24'h012010 || (data[7:0] != 8 && data[7:0] != 4))
      fail($sformatf("HWCFG reads %08h with pslverr %0d", data, error));
    if (test_name == "workload") $display("FIGURE lanes %0d", data[7:0]);

    check_tables();
    run_program();
    settle(20);
    finish_run();
  end

endmodule
