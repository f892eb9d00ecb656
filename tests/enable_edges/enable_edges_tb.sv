module enable_edges_tb;

  // REGISTERS
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEP_COUNT = 16'h000C;
  localparam logic [15:0] STEP_PERIOD = 16'h0010;
  localparam logic [15:0] LINE_ENABLE = 16'h0014;
  localparam logic [15:0] PROBE_MASK = 16'h0018;
  localparam logic [15:0] LINE_END = 16'h0020;
  localparam logic [15:0] COLUMN_SOURCE_LO = 16'h0030;
  localparam logic [15:0] COLUMN_SOURCE_HI = 16'h0034;
  localparam logic [15:0] HOLD = 16'h0080;
  localparam logic [15:0] COEF = 16'h4000;

  // TIMING
  localparam real CLK_PERIOD = 7.69;   // release 1.4's compute clock (design.json)
  localparam real APB_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;    // inputs change this long after the clk edge
  localparam int STEP_CYCLES = 39;      // back-to-back step at eight lanes
  localparam int FIRST_PROBE = 24;      // step start to its first probe word

  localparam int UNITY = 16384;         // 1.0 in Q2.14
  localparam int ROWS_PROBED = 4;

  localparam int OFF = 0;
  localparam int CONTINUOUS = 1;
  localparam int PACED = 2;
  localparam int FINISH_SET = 3;
  localparam int SCRIPTED = 4;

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
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        wave_in_valid = 1'b0;
  logic        wave_in_ready;
  logic        wave_in_line = 1'b0;
  logic [17:0] wave_in_wave0 = '0;
  logic [17:0] wave_in_wave1 = '0;
  logic        wave_out_valid;
  logic        wave_out_ready = 1'b1;
  logic        wave_out_line;
  logic [17:0] wave_out_wave0;
  logic [17:0] wave_out_wave1;
  logic [15:0] gate_in = '0;
  logic        gate_strobe = 1'b0;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // INTERNAL VIEW
  // Cycle S and the cycle of a line configuration check are not visible at the ports, so they are
  // taken from the sequencer and the register block. The first probe word of step e cross-checks S.
  wire       step_start_seen = dut.u_sequencer.step_start;
  wire       line_check_seen = dut.u_regs.line_check_q;
  wire [1:0] enable_written_seen = dut.u_regs.line_enable_config;
  wire [1:0] enable_in_force_seen = dut.u_regs.line_enable;
  wire       start_pulse_seen = dut.u_regs.start;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.7);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // RECORDS
  typedef struct {
    longint cycle;
    logic   line;
    logic [17:0] wave0;
    logic [17:0] wave1;
  } beat_t;

  typedef struct {
    longint cycle;
    logic [23:0] data;
  } probe_t;

  typedef struct {
    longint from;
    bit     line;
  } scripted_t;

  longint cycle = 0;
  string  case_name = "setup";
  int     case_misses = 0;
  int     total_misses = 0;
  bit     quiet_case = 0;               // a sweep trial reports through its sweep

  bit     ready_log [longint];
  bit     valid_log [longint];
  longint step_starts [$];
  longint line_checks [$];
  beat_t  old_beats [$];
  beat_t  new_beats [$];
  beat_t  later_beats [$];
  beat_t  outbound [$];
  probe_t probes [$];
  int     beats_in_s1 = 0;

  // CASE SETTINGS
  int     old_pairs [$];
  int     new_pairs [$];
  int     delay [4];
  int     change_step = -1;         // e
  longint change_cycle = -1;        // S
  bit     watch_change = 0;
  bit     extra_change = 0;
  bit     change_expected = 1;
  int     later_pairs [$];
  int     later_step = -1;          // second change, from the same run
  longint later_cycle = -1;
  bit     later_expected = 0;
  int     raised_end = -1;          // a delay raised without a restart
  int     raised_delay = 0;
  int     raised_from = 0;          // first step read with it
  bit     rebase_on_start = 0;
  longint start_cycle = -1;         // start command, shadows load at its end
  int     dropped_beats = 0;
  bit     dropped_error = 0;
  bit     last_line_error = 0;

  // PARTNER
  int     partner_mode = OFF;
  int     partner_lead = 4;
  bit     partner_force_new = 0;
  bit     withdraw = 0;
  bit     offer_taken = 0;
  int     old_taken = 0;
  int     new_taken = 0;
  int     serial = 0;
  int     partner_limit = -1;
  scripted_t script [$];
  bit     offer_scripted = 0;
  longint script_taken [$];

  // REPORTING
  function automatic void miss(string text);
    $display("MISS %s: %s", case_name, text);
    case_misses++;
    total_misses++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %s: %s", case_name, text);
  endfunction

  // CYCLE LOOP
  // Inputs are driven just after the rising edge and everything is sampled at the falling edge,
  // so a beat is taken in the cycle in which valid and ready are both seen high.
  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycle++;
      drive_partner();
      @(negedge clk);
      sample();
    end
  end

  function automatic bit partner_new();
    return partner_force_new || (change_cycle >= 0 && cycle >= change_cycle + 2);
  endfunction

  task automatic drive_partner();
    int count;
    int taken;
    int position;
    int set;
    int steps;
    bit offer;
    bit phase_new;
    if (withdraw) begin
      wave_in_valid = 1'b0;
      return;
    end
    if (wave_in_valid && !offer_taken) return;
    offer_taken = 0;
    offer_scripted = 0;
    wave_in_valid = 1'b0;
    phase_new = partner_new();

    // A scripted beat goes out from its cycle on, and an empty script continues paced with the new pairs
    if (partner_mode == SCRIPTED && script.size() != 0) begin
      if (cycle < script[0].from) return;
      serial++;
      offer_scripted = 1;
      wave_in_valid = 1'b1;
      wave_in_line = script[0].line;
      wave_in_wave0 = 18'(1000 + 2 * serial);
      wave_in_wave1 = 18'(-(1001 + 2 * serial));
      return;
    end
    if (partner_mode == SCRIPTED && !phase_new) return;

    count = phase_new ? new_pairs.size() : old_pairs.size();
    if (count == 0 || partner_mode == OFF) return;
    taken = phase_new ? new_taken : old_taken;
    if (partner_limit >= 0 && taken >= partner_limit) return;
    position = taken % count;
    set = taken / count;
    steps = step_starts.size();
    if (phase_new) steps = change_step < 0 ? 0 : steps - change_step;
    case (partner_mode)
      CONTINUOUS: offer = 1;
      PACED, SCRIPTED: offer = position != 0 || set < steps + partner_lead;
      FINISH_SET: offer = position != 0;
      default: offer = 0;
    endcase
    if (!offer) return;
    serial++;
    wave_in_valid = 1'b1;
    wave_in_line = phase_new ? new_pairs[position][0] : old_pairs[position][0];
    wave_in_wave0 = 18'(1000 + 2 * serial);
    wave_in_wave1 = 18'(-(1001 + 2 * serial));
  endtask

  task automatic sample();
    beat_t beat;
    ready_log[cycle] = wave_in_ready;
    valid_log[cycle] = wave_in_valid;
    if (rebase_on_start && start_pulse_seen) rebase();
    if (step_start_seen) begin
      if (watch_change && enable_written_seen != enable_in_force_seen) begin
        if (change_cycle < 0) begin
          change_cycle = cycle;
          change_step = step_starts.size();
        end else if (later_expected && later_cycle < 0) begin
          later_cycle = cycle;
          later_step = step_starts.size();
        end else begin
          extra_change = 1;
        end
      end
      step_starts.push_back(cycle);
    end
    if (line_check_seen) line_checks.push_back(cycle);
    if (wave_in_valid && wave_in_ready) begin
      beat = '{cycle, wave_in_line, wave_in_wave0, wave_in_wave1};
      offer_taken = 1;
      if (offer_scripted) begin
        void'(script.pop_front());
        script_taken.push_back(cycle);
      end
      if (change_cycle < 0 || cycle <= change_cycle) begin
        old_beats.push_back(beat);
      end else if (cycle == change_cycle + 1) begin
        beats_in_s1++;
        old_beats.push_back(beat);
      end else if (later_cycle < 0 || cycle <= later_cycle) begin
        new_beats.push_back(beat);
      end else if (cycle == later_cycle + 1) begin
        beats_in_s1++;
        new_beats.push_back(beat);
      end else begin
        later_beats.push_back(beat);
      end
      if (partner_new()) new_taken++;
      else old_taken++;
    end
    if (wave_out_valid && wave_out_ready) outbound.push_back('{cycle, wave_out_line, wave_out_wave0, wave_out_wave1});
    if (probe_valid) probes.push_back('{cycle, probe_data});
  endtask

  // The start pulse follows the command cycle. Beats taken before it are dropped, and the records
  // start again with the pairs that the command loads.
  function automatic void rebase();
    start_cycle = cycle - 1;
    rebase_on_start = 0;
    dropped_error = expected_line_error();
    dropped_beats = old_beats.size() + new_beats.size();
    step_starts.delete();
    probes.delete();
    outbound.delete();
    old_beats.delete();
    new_beats.delete();
    old_pairs = new_pairs;
    old_taken = new_taken;
    new_taken = 0;
    partner_force_new = 0;
  endfunction

  // APB MASTER
  longint issue_cycle = 0;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    issue_cycle = cycle;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      waited++;
      if (waited > 100) begin
        miss($sformatf("no pready within 100 apb_clk cycles for %04h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error) miss($sformatf("write of %08h to %04h ended with pslverr", data, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error) miss($sformatf("read of %04h ended with pslverr", address));
  endtask

  // WAITS
  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic wait_steps(int count);
    longint limit = cycle + 20000;
    while (step_starts.size() < count && cycle < limit) @(negedge clk);
    if (step_starts.size() < count) miss($sformatf("only %0d steps started, waiting for %0d", step_starts.size(), count));
  endtask

  task automatic wait_change();
    longint limit = cycle + 2000;
    while (change_cycle < 0 && cycle < limit) @(negedge clk);
    if (change_cycle < 0) miss("no step started with a changed copy of LINE_ENABLE");
  endtask

  task automatic wait_next_start();
    int count = step_starts.size();
    wait_steps(count + 1);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int attempt;
    for (attempt = 0; attempt < 200; attempt++) begin
      read_register(STATUS, status);
      if (!status[0]) break;
    end
    if (attempt == 200) miss("STATUS.BUSY stays high after RUN = 0");
  endtask

  // COEFFICIENTS AND FIXED SETTINGS
  // Set 0 is the identity on rows and columns 0 to 3 and zero elsewhere, and columns 0 to 3 take the
  // incident waves of line ends 0 to 3. The probe word of row k in step n is then the incident
  // wave of line end k for step n, and outbound pair p carries those of line ends 2p and 2p + 1.
  task automatic load_set_zero();
    logic [31:0] word;
    for (int column = 0; column < 16; column++) begin
      for (int pair = 0; pair < 8; pair++) begin
        word = '0;
        if (column < 4 && column / 2 == pair) begin
          if (column % 2 == 0) word[15:0] = 16'(UNITY);
          else word[31:16] = 16'(UNITY);
        end
        write_register(COEF + 16'(4 * (column * 8 + pair)), word);
      end
    end
    write_register(COLUMN_SOURCE_LO, 32'h2222_7654);
    write_register(COLUMN_SOURCE_HI, 32'h2222_2222);
    write_register(PROBE_MASK, 32'h0000_000F);
    for (int c = 0; c < 16; c++) write_register(HOLD + 16'(4 * c), 32'h0);
  endtask

  // CASE FRAME
  function automatic void set_pairs(int old_mask, int new_mask);
    old_pairs.delete();
    new_pairs.delete();
    for (int p = 0; p < 2; p++) begin
      if (old_mask >> p & 1) old_pairs.push_back(p);
      if (new_mask >> p & 1) new_pairs.push_back(p);
    end
  endfunction

  task automatic halt_and_drain();
    write_register(CTRL, 32'h0);
    wait_idle();
    repeat (80) @(negedge clk);
    withdraw = 1;
    partner_mode = OFF;
    repeat (2) @(negedge clk);
  endtask

  task automatic begin_case(input string name, input int old_mask, input int new_mask, input int delays [4],
                            input int period);
    halt_and_drain();
    case_name = name;
    case_misses = 0;
    quiet_case = 0;

    // A start with no pair written empties the ring, so the writes below are never raises
    write_register(LINE_ENABLE, 32'h0);
    for (int k = 0; k < 4; k++) begin
      delay[k] = delays[k];
      write_register(LINE_END + 16'(4 * k), 32'(k << 8 | delays[k]));
    end
    write_register(STEP_PERIOD, 32'(period));
    write_register(CTRL, 32'h2);
    write_register(LINE_ENABLE, 32'(old_mask));
    write_register(STATUS, 32'h6);
    repeat (4) @(negedge clk);

    set_pairs(old_mask, new_mask);
    ready_log.delete();
    valid_log.delete();
    step_starts.delete();
    line_checks.delete();
    old_beats.delete();
    new_beats.delete();
    later_beats.delete();
    outbound.delete();
    probes.delete();
    beats_in_s1 = 0;
    change_step = -1;
    change_cycle = -1;
    watch_change = 1;
    extra_change = 0;
    change_expected = 1;
    later_pairs.delete();
    later_step = -1;
    later_cycle = -1;
    later_expected = 0;
    raised_end = -1;
    rebase_on_start = 0;
    start_cycle = -1;
    dropped_beats = 0;
    dropped_error = 0;
    partner_force_new = 0;
    partner_limit = -1;
    script.delete();
    script_taken.delete();
    old_taken = 0;
    new_taken = 0;
    offer_taken = 0;
    withdraw = 0;

    // The second start loads the old pairs
    write_register(CTRL, 32'h2);
  endtask

  // EXPECTED WAVES
  // Incident wave of line end k for step n. Sets before the change count from the start and are built
  // from beats taken up to cycle S; sets after it count from step e and are built from beats taken from
  // S + 2 on, and the same holds for a second change. A beat taken in S + 1 is counted apart and belongs
  // to neither. The read for step n uses the delays loaded at the start of step n - 1.
  function automatic int read_delay(int step, int k);
    if (k == raised_end && step >= raised_from) return raised_delay;
    return delay[k];
  endfunction

  function automatic beat_t phase_beat(int phase, int index, output bit present);
    beat_t none;
    none = '{-1, 1'b0, '0, '0};
    present = 1;
    case (phase)
      0: if (index < old_beats.size()) return old_beats[index];
      1: if (index < new_beats.size()) return new_beats[index];
      default: if (index < later_beats.size()) return later_beats[index];
    endcase
    present = 0;
    return none;
  endfunction

  function automatic logic [17:0] incident(int step, int k, output bit known);
    int phase = 0;
    int base = 0;
    int lag;
    int position = -1;
    int index;
    int pairs [$];
    beat_t beat;
    bit present;
    known = 1;
    if (step == 0) return '0;
    pairs = old_pairs;
    if (later_step >= 0 && step > later_step) begin
      phase = 2;
      base = later_step;
      pairs = later_pairs;
    end else if (change_step >= 0 && step > change_step) begin
      phase = 1;
      base = change_step;
      pairs = new_pairs;
    end
    foreach (pairs[i]) if (pairs[i] == k / 2) position = i;
    lag = read_delay(step, k);
    if (position < 0 || step - base < lag) return '0;
    index = (step - base - lag) * pairs.size() + position;
    beat = phase_beat(phase, index, present);
    if (!present) begin
      known = 0;
      return '0;
    end
    return k % 2 == 0 ? beat.wave0 : beat.wave1;
  endfunction

  // Every beat is stored as the pair that its place in the order gives, and any other line flags it
  function automatic bit expected_line_error();
    bit found = dropped_error;
    foreach (old_beats[i]) if (old_pairs.size() != 0 && old_beats[i].line != old_pairs[i % old_pairs.size()][0]) found = 1;
    foreach (new_beats[i]) if (new_pairs.size() != 0 && new_beats[i].line != new_pairs[i % new_pairs.size()][0]) found = 1;
    foreach (later_beats[i])
      if (later_pairs.size() != 0 && later_beats[i].line != later_pairs[i % later_pairs.size()][0]) found = 1;
    return found;
  endfunction

  task automatic check_outputs(int steps);
    int expected_beats = 0;
    int beat = 0;
    int probe_misses = 0;
    int beat_misses = 0;
    bit known;
    logic [17:0] value;
    logic [17:0] wave0;
    logic [17:0] wave1;
    logic [23:0] word;
    int pairs [$];

    if (probes.size() != ROWS_PROBED * steps)
      miss($sformatf("%0d probe words for %0d steps, expected %0d", probes.size(), steps, ROWS_PROBED * steps));
    for (int index = 0; index < probes.size() && index < ROWS_PROBED * steps; index++) begin
      value = incident(index / ROWS_PROBED, index % ROWS_PROBED, known);
      word = {2'(index / ROWS_PROBED), 4'(index % ROWS_PROBED), value};
      if (!known) begin
        miss($sformatf("step %0d row %0d reads a set that was never taken", index / ROWS_PROBED,
                       index % ROWS_PROBED));
        probe_misses++;
      end else if (probes[index].data != word && probe_misses < 8) begin
        miss($sformatf("step %0d row %0d: probe %0d, expected %0d", index / ROWS_PROBED, index % ROWS_PROBED,
                       $signed(probes[index].data[17:0]), $signed(value)));
        probe_misses++;
      end
    end

    for (int step = 0; step < steps; step++) begin
      if (later_step >= 0 && step >= later_step) pairs = later_pairs;
      else if (change_step >= 0 && step >= change_step) pairs = new_pairs;
      else pairs = old_pairs;
      foreach (pairs[i]) begin
        expected_beats++;
        if (beat < outbound.size()) begin
          wave0 = incident(step, 2 * pairs[i], known);
          wave1 = incident(step, 2 * pairs[i] + 1, known);
          if ((outbound[beat].line != pairs[i][0] || outbound[beat].wave0 != wave0 || outbound[beat].wave1 != wave1)
              && known && beat_misses < 4) begin
            miss($sformatf("step %0d outbound beat of pair %0d: line %0d waves %0d %0d, expected %0d %0d", step,
                           pairs[i], outbound[beat].line, $signed(outbound[beat].wave0),
                           $signed(outbound[beat].wave1), $signed(wave0), $signed(wave1)));
            beat_misses++;
          end
        end
        beat++;
      end
    end
    if (outbound.size() != expected_beats)
      miss($sformatf("%0d outbound beats for %0d steps, expected %0d", outbound.size(), steps, expected_beats));
  endtask

  // Probe words after step e that carry a wave of a set taken after the change
  function automatic string coverage(int steps);
    int carried = 0;
    bit known;
    if (start_cycle >= 0) begin
      for (int step = 1; step < steps; step++) begin
        for (int row = 0; row < ROWS_PROBED; row++) begin
          if (incident(step, row, known) != '0) carried++;
        end
      end
      return $sformatf("%0d steps, %0d probe words and %0d outbound beats checked, %0d words carry sets taken after the start, %0d beats taken after it",
                       steps, probes.size(), outbound.size(), carried, old_beats.size());
    end
    for (int step = change_step + 1; change_step >= 0 && step < steps; step++) begin
      for (int row = 0; row < ROWS_PROBED; row++) begin
        if (incident(step, row, known) != '0) carried++;
      end
    end
    return $sformatf("%0d steps, %0d probe words and %0d outbound beats checked, %0d words carry new sets, %0d old and %0d new beats taken",
                     steps, probes.size(), outbound.size(), carried, old_beats.size(), new_beats.size());
  endfunction

  task automatic finish_case(input bit expect_overrun);
    logic [31:0] count;
    logic [31:0] status;
    halt_and_drain();
    read_register(STEP_COUNT, count);
    read_register(STATUS, status);
    if (count != step_starts.size())
      miss($sformatf("STEP_COUNT %0d, but %0d step starts were seen", count, step_starts.size()));
    last_line_error = status[2];
    if (status[2] && !expected_line_error()) miss("STATUS.LINE_ERROR is set");
    if (!status[2] && expected_line_error()) miss("STATUS.LINE_ERROR is clear after a beat with a line out of order");
    if (status[1] != expect_overrun) miss($sformatf("STATUS.OVERRUN is %0d, expected %0d", status[1], expect_overrun));
    if (extra_change) miss("a second step started with a changed copy of LINE_ENABLE");
    if (watch_change && change_expected && change_cycle < 0) miss("the change of the pairs never took effect");
    if (!change_expected && change_cycle >= 0) miss($sformatf("step %0d started with a changed copy of LINE_ENABLE", change_step));
    if (later_expected && later_cycle < 0) miss("the second change of the pairs never took effect");
    if (beats_in_s1 != 0) miss($sformatf("%0d beats were taken in cycle S + 1", beats_in_s1));

    // Step e is placed by its first probe word, which leaves at S + 24 without a stall
    if (change_step >= 0 && probes.size() > ROWS_PROBED * change_step &&
        probes[ROWS_PROBED * change_step].cycle != change_cycle + FIRST_PROBE)
      miss($sformatf("first probe word of step %0d in cycle S + %0d, expected S + %0d", change_step,
                     probes[ROWS_PROBED * change_step].cycle - change_cycle, FIRST_PROBE));
    check_outputs(int'(count));
    if (!quiet_case) note(coverage(int'(count)));
    if (!quiet_case) begin
      if (case_misses == 0) $display("CASE %s PASS", case_name);
      else $display("CASE %s FAIL %0d", case_name, case_misses);
    end
    watch_change = 0;
  endtask

  // READY AROUND S
  function automatic string ready_trace(int from, int to);
    string text = "";
    for (int offset = from; offset <= to; offset++) begin
      text = {text, $sformatf(" S%s%0d:%0d/%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                              valid_log[change_cycle + offset], ready_log[change_cycle + offset])};
    end
    return text;
  endfunction

  task automatic expect_ready(int offset, bit expected, string reason);
    longint at = change_cycle + offset;
    if (!ready_log.exists(at)) miss($sformatf("cycle S + %0d was not sampled", offset));
    else if (!valid_log[at]) miss($sformatf("no beat on offer in S + %0d, so the check of ready did not run", offset));
    else if (ready_log[at] != expected)
      miss($sformatf("wave_in_ready is %0d in S + %0d, expected %0d (%s)", ready_log[at], offset, expected, reason));
  endtask

  task automatic expect_first_new_beat(int offset);
    if (new_beats.size() == 0) miss("no beat of set 0 was taken");
    else if (new_beats[0].cycle != change_cycle + offset)
      miss($sformatf("first beat of set 0 taken in S + %0d, expected S + %0d", new_beats[0].cycle - change_cycle,
                     offset));
  endtask

  // CASES
  // Pairs 01 to 11 written in step e - 1 of a run, with the partner's beats on offer in every cycle
  // from the write to S + 8 and the ring far from its bound
  task automatic change_in_run(string name, int period);
    begin_case(name, 1, 3, '{3, 4, 2, 5}, period);
    partner_mode = PACED;
    partner_lead = 4;
    write_register(CTRL, 32'h1);
    wait_steps(6);
    wait_next_start();
    write_register(LINE_ENABLE, 32'h3);
    partner_mode = CONTINUOUS;
    wait_change();
    wait_cycle(change_cycle + 8);
    partner_mode = PACED;
    note($sformatf("change at step %0d, valid/ready%s", change_step, ready_trace(-2, 4)));
  endtask

  // Back-to-back steps. Step e - 1 ends at S - 1, so ready in S is left to the bound and a beat taken
  // there is old.
  task automatic run_back_to_back();
    change_in_run("run_back_to_back", 0);
    expect_ready(1, 0, "a written change is held off in S + 1");
    expect_ready(2, 1, "ready rule on the counts before the clear, far from the bound");
    expect_ready(3, 1, "ready rule on the counts before the clear, far from the bound");
    expect_ready(4, 1, "ready rule on the cleared counts");
    expect_first_new_beat(2);
    wait_steps(change_step + 12);
    finish_case(0);
  endtask

  // The same change under a step period longer than the step, so that the gap between step e - 1 and
  // step e holds ready low while the written copy differs from the one in force.
  task automatic run_with_gap();
    longint gap_start;
    int taken = 0;
    int ready_cycles = 0;
    change_in_run("run_with_gap", 60);
    if (line_checks.size() == 0 || line_checks[$] + 3 > change_cycle - 15) begin
      miss("the write of LINE_ENABLE did not land early enough in step e - 1");
    end else begin
      gap_start = step_starts[change_step - 1] + STEP_CYCLES + 1;
      if (line_checks[$] + 3 > gap_start) gap_start = line_checks[$] + 3;
      for (longint at = gap_start; at <= change_cycle + 1; at++) begin
        if (ready_log[at]) ready_cycles++;
        if (ready_log[at] && valid_log[at]) taken++;
      end
      note($sformatf("gap from S - %0d to S + 1: ready high in %0d cycles", change_cycle - gap_start, ready_cycles));
      if (ready_cycles != 0) miss($sformatf("wave_in_ready is high in %0d cycles between steps with the change written", ready_cycles));
    end
    expect_ready(1, 0, "a written change is held off in S + 1");
    expect_ready(2, 1, "ready rule on the counts before the clear, far from the bound");
    expect_ready(3, 1, "ready rule on the counts before the clear, far from the bound");
    expect_first_new_beat(2);
    wait_steps(change_step + 12);
    finish_case(0);
  endtask

  // A leading partner keeps the ring at its bound, so ready stays low in S + 2 and S + 3 on the counts
  // before the clear and rises in S + 4 on the cleared counts.
  task automatic run_full_ring();
    int sets;
    int read_step;
    int largest;
    bit room;
    begin_case("run_full_ring", 1, 3, '{10, 10, 10, 10}, 0);
    partner_mode = CONTINUOUS;
    write_register(CTRL, 32'h1);
    wait_steps(12);
    wait_next_start();
    write_register(LINE_ENABLE, 32'h3);
    wait_change();
    wait_cycle(change_cycle + 8);

    // Every old set holds one beat, and step e - 1 has read the waves of step e
    sets = 0;
    foreach (old_beats[i]) if (old_beats[i].cycle <= change_cycle + 1) sets++;
    read_step = change_step + 1;
    largest = 10;
    room = sets <= read_step + 255 - largest;
    note($sformatf("change at step %0d, next set %0d, r %0d, bound %0d, valid/ready%s", change_step, sets, read_step,
                   read_step + 255 - largest, ready_trace(-4, 5)));
    if (room) miss("the ring is not at its bound in S + 1, so the case does not test the counts before the clear");
    expect_ready(1, 0, "a written change is held off in S + 1");
    expect_ready(2, room, "ready rule on the counts before the clear");
    expect_ready(3, room, "ready rule on the counts before the clear");
    expect_ready(4, 1, "ready rule on the cleared counts");
    expect_first_new_beat(4);
    wait_steps(change_step + 14);
    finish_case(0);
  endtask

  // RAISES AROUND S
  // DELAY_1 is raised around the change from pair 0 to both pairs, with every end at delay 10. The
  // access is started at a chosen cycle and a shift of up to 16 ns, with S moved by zero to two stall
  // cycles against the APB clock, and the check cycle that results is taken from the register block.
  // Each sweep must hit S + 1, S + 2 and S + 3 and a cycle up to S.
  //
  // Margin sweep: the partner keeps the ring at its bound, so the raise to 40 is far over the bound on
  // the counts before the clear and far under it on the cleared counts.
  //
  // Boundary sweep: the partner stops four steps before the change, so M sets are taken and r is
  // e + 1 from S - 4 on. The raise goes to 256 + e - M, which fits with M as the next set and fails
  // with M + 1. Up to S the single old pair is in force, so an arriving beat would complete a set and
  // the raise is refused. In S + 1 and S + 2 the counts are those before the clear but the pairs in
  // force are the new two, with whose first beat no set completes, so the raise is accepted.
  int raise_hits [2][int];
  int raise_errors [2][int];
  int sweep_misses [2];

  task automatic raise_trial(bit boundary, int target, int shift, int stalls);
    logic [31:0] unused;
    logic [31:0] value;
    logic [9:0]  raised;
    bit error;
    bit expected;
    int latency;
    int offset;
    int checks;
    int sets;
    int change;
    string sweep = boundary ? "raise_boundary" : "raise_margin";
    begin_case($sformatf("%s_%0d_%0d_%0d", sweep, target, shift, stalls), 1, 3, '{10, 10, 10, 10}, 0);
    quiet_case = 1;
    partner_mode = CONTINUOUS;
    write_register(CTRL, 32'h1);

    // Every coefficient write stalls the pipeline one cycle, which moves S against the APB clock.
    // Set 31 is never selected.
    wait_steps(2);
    for (int write = 0; write < stalls; write++) write_register(COEF + 16'h3E00, 32'h0);
    wait_steps(10);
    if (boundary) begin
      partner_mode = FINISH_SET;
      wait_steps(16);
    end
    wait_next_start();
    write_register(LINE_ENABLE, 32'h3);
    latency = int'(line_checks[$] - issue_cycle);
    checks = line_checks.size();
    change = step_starts.size();
    sets = old_beats.size();
    raised = boundary ? 10'(1 << 8 | 256 + change - sets) : 10'h128;
    if (boundary && (256 + change - sets <= 10 || 256 + change - sets > 255))
      miss($sformatf("boundary delay %0d is not a raise from 10", 256 + change - sets));

    // Step e starts STEP_CYCLES after step e - 1 with no stall
    wait_cycle(step_starts[$] + STEP_CYCLES + target - latency);
    #(shift);
    apb_access(1, LINE_END + 16'h4, 32'(raised), unused, error);
    if (change_cycle < 0 || change_step != change || line_checks.size() != checks + 1) begin
      miss("the raise check or the change could not be placed");
      finish_case(0);
      sweep_misses[boundary] += case_misses;
      return;
    end
    offset = int'(line_checks[$] - change_cycle);
    expected = boundary ? offset <= 0 : offset <= 2;
    read_register(LINE_END + 16'h4, value);
    if (target == 0 && shift == 0 && stalls == 0)
      note($sformatf("next set %0d, r %0d at S + 1, raise from 10 to %0d", old_beats.size(), change + 1, raised[7:0]));
    if (boundary && old_beats.size() != sets) miss("an old beat was taken after the raise was chosen");
    if (error != expected)
      miss($sformatf("raise checked in S + %0d: pslverr %0d, expected %0d", offset, error, expected));
    if (value[9:0] != (expected ? 10'h10A : raised))
      miss($sformatf("LINE_END_1 reads %03h after the raise checked in S + %0d", value[9:0], offset));
    if (raise_hits[boundary].exists(offset)) raise_hits[boundary][offset]++;
    else raise_hits[boundary][offset] = 1;
    if (!raise_errors[boundary].exists(offset)) raise_errors[boundary][offset] = 0;
    raise_errors[boundary][offset] += error;

    // No raised delay is reached before the halt, so the expected waves do not depend on it
    if (step_starts.size() > change_step + 6) miss("the run went past step e + 5");
    finish_case(0);
    sweep_misses[boundary] += case_misses;
  endtask

  task automatic raise_sweep(bit boundary);
    string text = "";
    int early_hits = 0;
    sweep_misses[boundary] = 0;
    for (int stalls = 0; stalls < 3; stalls++) begin
      for (int target = -2; target <= 4; target++) begin
        for (int shift = 0; shift < 20; shift += 4) raise_trial(boundary, target, shift, stalls);
      end
    end
    foreach (raise_hits[boundary][offset]) begin
      text = {text, $sformatf(" S%s%0d:%0d/%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                              raise_errors[boundary][offset], raise_hits[boundary][offset])};
      if (offset <= 0) early_hits += raise_hits[boundary][offset];
    end
    case_name = boundary ? "raise_boundary" : "raise_margin";
    case_misses = sweep_misses[boundary];
    note($sformatf("refused/checked by cycle:%s", text));
    for (int offset = 1; offset <= 3; offset++)
      if (!raise_hits[boundary].exists(offset)) miss($sformatf("no raise was checked in S + %0d", offset));
    if (early_hits == 0) miss("no raise was checked in S or before");
    if (case_misses == 0) $display("CASE %s PASS", case_name);
    else $display("CASE %s FAIL %0d", case_name, case_misses);
  endtask

  // Halt in step e - 1, change the pairs while idle with the first new beat on offer, and run again
  // under a nonzero step period: longer than the step, shorter than the step, and long enough that
  // RUN is set again before the period after step e - 1 has run out.
  task automatic halt_and_run(string name, int old_mask, int new_mask, int delays [4], int period,
                              bit expect_overrun);
    longint written;
    longint run_issued;
    int ready_cycles = 0;
    int spacing;
    int halted_at;
    begin_case(name, old_mask, new_mask, delays, period);
    partner_mode = PACED;
    partner_lead = 4;
    write_register(CTRL, 32'h1);
    wait_steps(6);
    wait_next_start();
    write_register(CTRL, 32'h0);
    wait_idle();
    partner_mode = FINISH_SET;
    repeat (40) @(negedge clk);
    halted_at = step_starts.size();

    write_register(LINE_ENABLE, 32'(new_mask));
    written = cycle;
    partner_force_new = 1;
    partner_mode = PACED;
    repeat (200) @(negedge clk);
    for (longint at = written + 1; at <= cycle; at++) if (ready_log[at]) ready_cycles++;
    if (!wave_in_valid) miss("the first beat of the new pairs is not on offer while idle");
    if (ready_cycles != 0) miss($sformatf("wave_in_ready is high in %0d idle cycles with the change written", ready_cycles));
    if (new_taken != 0 || beats_in_s1 != 0) miss("a beat of the new pairs was taken while idle");

    write_register(CTRL, 32'h1);
    run_issued = issue_cycle;
    wait_change();
    partner_force_new = 0;
    if (change_step != halted_at) miss($sformatf("change at step %0d, expected %0d", change_step, halted_at));
    if (change_cycle - step_starts[change_step - 1] < longint'(period))
      miss("step e started before the period ran out after step e - 1");

    // A period that outlasts the halt holds step e back until it runs out
    if (step_starts[change_step - 1] + period > run_issued + 40 &&
        change_cycle != step_starts[change_step - 1] + period)
      miss($sformatf("step e started %0d cycles after step e - 1 under a period of %0d that was still running",
                     change_cycle - step_starts[change_step - 1], period));
    ready_cycles = 0;
    for (longint at = written + 1; at <= change_cycle + 1; at++) if (ready_log[at]) ready_cycles++;
    if (ready_cycles != 0) miss($sformatf("wave_in_ready is high in %0d cycles from the write to S + 1", ready_cycles));
    wait_cycle(change_cycle + 5);
    note($sformatf("change at step %0d, %0d cycles after step e - 1, valid/ready%s", change_step,
                   change_cycle - step_starts[change_step - 1], ready_trace(-2, 4)));
    expect_ready(1, 0, "a written change is held off in S + 1");
    expect_ready(2, 1, "ready rule on the counts before the clear, far from the bound");
    expect_first_new_beat(2);
    wait_steps(change_step + 12);

    spacing = period > STEP_CYCLES ? period : STEP_CYCLES;
    for (int step = change_step + 1; step < step_starts.size(); step++) begin
      if (step_starts[step] - step_starts[step - 1] != spacing) begin
        miss($sformatf("step %0d starts %0d cycles after step %0d, expected %0d", step,
                       step_starts[step] - step_starts[step - 1], step - 1, spacing));
        break;
      end
    end
    finish_case(expect_overrun);
  endtask

  // RAISES BY LINE_ENABLE AROUND S
  // Here the raise is a write of LINE_ENABLE = 3 that enables pair 1, whose ends carry a larger delay
  // than the ends in force. It is placed around a change of the pairs written earlier in step e - 1, in
  // the same way as the raises above.
  //
  // Margin sweep: pair 0 at delay 10 is in force with the ring at its bound and ends 2 and 3 at 40. The
  // change disables pair 0, so a refused raise leaves no pair from step e on. On the counts before the
  // clear the raise is far over the bound, and from the clear (m = 0, r = 1) it passes, after which
  // step e + 1 starts a second change.
  //
  // Boundary sweeps: both pairs at delay 10 are in force under a step period of 80 to 82 cycles, which
  // leaves step e - 1 room for three writes: the change, DELAY_2 raised to the exact bound while pair 1
  // is disabled as written, and the raise. The partner stops at a set boundary, so up to S the next
  // beat under both pairs completes no set and the raise fits. In S + 1 and S + 2 a new copy with
  // fewer than two pairs makes that beat complete a set, whether it keeps pair 0 or disables both, and
  // the raise is refused there. A raise accepted before S replaces the change, so both pairs stay in
  // force and step e + 1 reads end 2 at the raised delay.
  localparam int MARGIN = 0;
  localparam int BOUNDARY_ONE = 1;
  localparam int BOUNDARY_NONE = 2;

  int enable_hits [3][int];
  int enable_errors [3][int];
  int enable_misses [3];
  int raised_words [3];                 // nonzero probe words read at a raised delay

  function automatic string enable_sweep_name(int kind);
    case (kind)
      MARGIN: return "enable_raise_margin";
      BOUNDARY_ONE: return "enable_raise_boundary";
      default: return "enable_raise_boundary_none";
    endcase
  endfunction

  task automatic enable_raise_trial(int kind, int target, int shift, int variant);
    logic [31:0] unused;
    logic [31:0] value;
    bit error;
    bit accept;
    bit known;
    bit boundary = kind != MARGIN;
    int change_mask = kind == BOUNDARY_ONE ? 1 : 0;
    int latency;
    int offset;
    int checks;
    int change;
    int sets;
    int raised;
    int period = boundary ? 80 + variant : 0;
    longint previous;
    string sweep = enable_sweep_name(kind);
    if (boundary) begin_case($sformatf("%s_%0d_%0d_%0d", sweep, target, shift, variant), 3, change_mask, '{10, 10, 10, 10}, period);
    else begin_case($sformatf("%s_%0d_%0d_%0d", sweep, target, shift, variant), 1, 0, '{10, 10, 40, 40}, 0);
    quiet_case = 1;
    partner_mode = CONTINUOUS;
    write_register(CTRL, 32'h1);

    // Coefficient writes stall back-to-back steps to move S against the APB clock
    wait_steps(2);
    if (!boundary) for (int write = 0; write < variant; write++) write_register(COEF + 16'h3E00, 32'h0);
    if (boundary) begin
      wait_steps(10);
      partner_mode = FINISH_SET;
      wait_steps(16);
    end else begin
      wait_steps(12);
    end
    wait_next_start();
    previous = step_starts[$];
    change = step_starts.size();
    partner_mode = FINISH_SET;
    write_register(LINE_ENABLE, 32'(change_mask));
    latency = int'(line_checks[$] - issue_cycle);
    sets = old_beats.size() / old_pairs.size();
    raised = 256 + change - sets;
    if (boundary) begin
      if (old_beats.size() % 2 != 0) miss("the partner stopped inside a set");
      if (raised <= 10 || raised > 255) miss($sformatf("boundary delay %0d is not a raise from 10", raised));
      write_register(LINE_END + 16'h8, 32'(2 << 8 | raised));
      raised_end = 2;
      raised_delay = raised;
      raised_from = change + 1;
    end
    checks = line_checks.size();

    wait_cycle(previous + (boundary ? period : STEP_CYCLES) + target - latency);
    #(shift);
    apb_access(1, LINE_ENABLE, 32'h3, unused, error);
    wait_steps(change + 1);
    if (step_starts.size() <= change || line_checks.size() != checks + 1) begin
      miss("the raise check or step e could not be placed");
      finish_case(0);
      enable_misses[kind] += case_misses;
      return;
    end
    offset = int'(line_checks[$] - step_starts[change]);
    case (kind)
      MARGIN: accept = offset >= 3;
      default: accept = offset <= 0 || offset >= 3;
    endcase

    // What follows the raise
    if (accept && offset < 0) change_expected = 0;
    if (accept && offset >= 0) begin
      later_expected = 1;
      later_pairs = '{0, 1};
    end
    if (change_cycle >= 0 && change_cycle != step_starts[change]) miss("the change took effect at another step");
    if (target == 0 && shift == 0 && variant == 0)
      note($sformatf("next set %0d, r %0d at S + 1, raise to %0d", sets, change + 1, boundary ? raised : 40));
    if (error == accept) miss($sformatf("raise checked in %s: pslverr %0d, expected %0d", cycle_text(offset), error, !accept));
    read_register(LINE_ENABLE, value);
    if (value[1:0] != (accept ? 2'd3 : 2'(change_mask)))
      miss($sformatf("LINE_ENABLE reads %0d after the raise checked in %s", value[1:0], cycle_text(offset)));
    if (enable_hits[kind].exists(offset)) enable_hits[kind][offset]++;
    else enable_hits[kind][offset] = 1;
    if (!enable_errors[kind].exists(offset)) enable_errors[kind][offset] = 0;
    enable_errors[kind][offset] += error;

    // Step e + 1 shows the second change, or the raised delay when the raise replaced the change
    wait_steps(change + 3);
    if (boundary && old_beats.size() != 2 * sets) miss("an old beat was taken after the raise was chosen");
    if (step_starts.size() > change + 6) miss("the run went past step e + 5");
    finish_case(0);
    if (boundary && accept && offset < 0) begin
      for (int step = change + 1; step < step_starts.size(); step++) if (incident(step, 2, known) != '0) raised_words[kind]++;
    end
    enable_misses[kind] += case_misses;
  endtask

  task automatic enable_raise_sweep(int kind);
    string text = "";
    enable_misses[kind] = 0;
    raised_words[kind] = 0;
    for (int variant = 0; variant < 3; variant++) begin
      for (int target = -2; target <= 4; target++) begin
        for (int shift = 0; shift < 20; shift += 4) enable_raise_trial(kind, target, shift, variant);
      end
    end
    foreach (enable_hits[kind][offset])
      text = {text, $sformatf(" %s:%0d/%0d", offset_text(offset), enable_errors[kind][offset], enable_hits[kind][offset])};
    case_name = enable_sweep_name(kind);
    case_misses = enable_misses[kind];
    note($sformatf("refused/checked by cycle:%s", text));
    if (kind != MARGIN) begin
      note($sformatf("%0d probe words of line end 2 read at the raised delay after a raise that replaced the change",
                     raised_words[kind]));
      if (raised_words[kind] == 0) miss("no raise before S was followed by a read at the raised delay");
    end
    for (int offset = -1; offset <= 4; offset++)
      if (!enable_hits[kind].exists(offset)) miss($sformatf("no raise was checked in %s", cycle_text(offset)));
    if (case_misses == 0) $display("CASE %s PASS", case_name);
    else $display("CASE %s FAIL %0d", case_name, case_misses);
  endtask

  function automatic string offset_text(longint offset);
    return $sformatf("S%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string cycle_text(longint offset);
    return $sformatf("S %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // CHANGE LOADED BY A START COMMAND
  // Halt, let the partner deliver beats of the old pairs while idle (ending in half a set with two
  // pairs), write the change with the first beat of the new pairs on offer, and start. The command
  // cycle C is the cycle before the start pulse, since the shadows load at its end. Ready must stay
  // low up to C + 2, the first beat taken in C + 3 is set 0 of the lowest new pair, and every beat
  // taken before the command is dropped. RUN is set with the command or after 100 idle cycles.
  task automatic start_after_change(string name, int old_mask, int new_mask, int delays [4], bit with_run);
    longint written;
    int ready_cycles = 0;
    int idle_beats;
    begin_case(name, old_mask, new_mask, delays, 0);
    change_expected = 0;
    partner_mode = PACED;
    partner_lead = 4;
    write_register(CTRL, 32'h1);
    wait_steps(6);
    write_register(CTRL, 32'h0);
    wait_idle();
    repeat (40) @(negedge clk);

    // Old beats while idle
    idle_beats = old_beats.size();
    partner_limit = old_taken + old_pairs.size() + 1;
    partner_mode = CONTINUOUS;
    repeat (40) @(negedge clk);
    idle_beats = old_beats.size() - idle_beats;
    if (idle_beats != old_pairs.size() + 1) miss($sformatf("%0d old beats taken while idle, expected %0d", idle_beats,
                                                            old_pairs.size() + 1));

    write_register(LINE_ENABLE, 32'(new_mask));
    written = cycle;
    partner_limit = -1;
    partner_force_new = 1;
    partner_mode = PACED;
    repeat (100) @(negedge clk);
    rebase_on_start = 1;
    write_register(CTRL, with_run ? 32'h3 : 32'h2);
    wait_cycle(cycle + 20);
    if (start_cycle < 0) begin
      miss("no start pulse was seen");
      finish_case(0);
      return;
    end

    for (longint at = written + 1; at <= start_cycle + 2; at++) if (ready_log[at]) ready_cycles++;
    note($sformatf("%0d old beats dropped, written %0d cycles before the command, valid/ready%s", dropped_beats,
                   start_cycle - written, start_trace(-1, 4)));
    if (ready_cycles != 0)
      miss($sformatf("wave_in_ready is high in %0d cycles from the write to C + 2", ready_cycles));
    if (!valid_log[start_cycle + 3]) miss("no beat on offer in C + 3, so the check of ready did not run");
    else if (!ready_log[start_cycle + 3]) miss("wave_in_ready is 0 in C + 3, expected 1 (ready rule on an empty ring)");
    if (old_beats.size() == 0) miss("no beat of set 0 was taken");
    else if (old_beats[0].cycle != start_cycle + 3)
      miss($sformatf("first beat of set 0 taken in C + %0d, expected C + 3", old_beats[0].cycle - start_cycle));
    else if (old_beats[0].line != old_pairs[0][0])
      miss($sformatf("first beat of set 0 carries line %0d, expected the lowest pair %0d", old_beats[0].line,
                     old_pairs[0]));
    if (dropped_beats == 0 || (old_mask == 3 && dropped_beats % 2 == 0))
      miss("no half set was dropped by the start");

    if (!with_run) begin
      repeat (100) @(negedge clk);
      if (step_starts.size() != 0) miss("a step started before RUN was set");
      write_register(CTRL, 32'h1);
    end
    wait_steps(12);
    finish_case(0);
  endtask

  function automatic string start_trace(int from, int to);
    string text = "";
    for (int offset = from; offset <= to; offset++) begin
      text = {text, $sformatf(" C%s%0d:%0d/%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                              valid_log[start_cycle + offset], ready_log[start_cycle + offset])};
    end
    return text;
  endfunction

  // LINE_ERROR ACROSS A CHANGE
  // Two scripted beats are placed around S, with delays of 2 and 3 so that the sets they land in are
  // read and probed within the run. After them the partner sends the new pairs in order.
  //
  // Both pairs to one: the first beat of a set (line 0) is taken before the write of LINE_ENABLE and the
  // second (line 1) is offered from S + y. Taken up to S it completes the old set. Taken from S + 2 on it
  // is the first beat of set 0, so it sets LINE_ERROR when pair 0 stays enabled and is stored as pair 0,
  // and passes as pair 1 when pair 1 stays.
  //
  // One pair to both: the partner sends its first set of both pairs (line 0, then line 1) from S + x.
  // Beats taken up to S are sets of the old single pair, so a line 1 beat there, or a line 1 beat that
  // becomes the first beat of set 0, sets LINE_ERROR. In the last trial the line 0 beat is taken before
  // the write and the line 1 beat is held to S + 2.
  string error_text [string];
  int    error_misses [string];
  bit    error_offsets [string][longint];   // cycles, from S, of the beat that decides the trial

  task automatic line_error_trial(string sweep, int old_mask, int new_mask, longint first_at, longint second_at,
                                  bit first_early);
    longint previous;
    longint predicted;
    string  label;
    begin_case($sformatf("%s_%0d_%0d", sweep, first_at, second_at), old_mask, new_mask, '{2, 3, 2, 3}, 0);
    quiet_case = 1;
    partner_mode = PACED;
    partner_lead = 4;
    write_register(CTRL, 32'h1);
    wait_steps(5);
    partner_mode = FINISH_SET;
    wait_steps(6);
    wait_next_start();
    previous = step_starts[$];
    predicted = previous + STEP_CYCLES;
    if (wave_in_valid || old_beats.size() % old_pairs.size() != 0) miss("the partner is not at a set boundary");

    script.push_back('{first_early ? cycle + 1 : predicted + first_at, 1'b0});
    script.push_back('{predicted + second_at, 1'b1});
    partner_mode = SCRIPTED;
    if (first_early) begin
      while (script.size() == 2 && cycle < previous + 10) @(negedge clk);
      if (script.size() == 2) miss("the first scripted beat was not taken before the write");
    end
    write_register(LINE_ENABLE, 32'(new_mask));
    wait_change();
    wait_cycle(predicted + 12);
    if (change_cycle != predicted) miss($sformatf("step e started %0d cycles after step e - 1", change_cycle - previous));
    if (script_taken.size() != 2) begin
      miss("the scripted beats were not both taken");
      label = "?";
    end else begin
      if (first_early && script_taken[0] >= line_checks[$]) miss("the first scripted beat was taken after the write");
      label = $sformatf("%s/%s", first_early ? "early" : offset_text(script_taken[0] - change_cycle),
                        offset_text(script_taken[1] - change_cycle));
      error_offsets[sweep][script_taken[first_early ? 1 : 0] - change_cycle] = 1;
    end
    wait_steps(change_step + 8);
    finish_case(0);
    error_text[sweep] = {error_text[sweep], $sformatf(" %s:%0d", label, last_line_error)};
    error_misses[sweep] += case_misses;
  endtask

  task automatic line_error_sweep(string sweep, int old_mask, int new_mask);
    error_text[sweep] = "";
    error_misses[sweep] = 0;
    if (old_mask == 3) begin
      for (int y = -3; y <= 4; y++) line_error_trial(sweep, old_mask, new_mask, 0, y, 1);
    end else begin
      for (int x = -3; x <= 3; x++) line_error_trial(sweep, old_mask, new_mask, x, x + 1, 0);
      line_error_trial(sweep, old_mask, new_mask, 0, 2, 1);
    end
    case_name = sweep;
    case_misses = error_misses[sweep];
    note($sformatf("scripted beats taken in, LINE_ERROR:%s", error_text[sweep]));
    if (!error_offsets[sweep].exists(0) || !error_offsets[sweep].exists(2))
      miss("the deciding beat was not taken in both S and S + 2");
    if (case_misses == 0) $display("CASE %s PASS", case_name);
    else $display("CASE %s FAIL %0d", case_name, case_misses);
  endtask

  // SEQUENCE
  initial begin
    $display("enable_edges: clk %0.2f ns, apb_clk %0.2f ns", CLK_PERIOD, APB_PERIOD);
    repeat (12) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    load_set_zero();

    run_back_to_back();
    run_with_gap();
    run_full_ring();
    raise_sweep(0);
    raise_sweep(1);
    halt_and_run("halt_long_period", 1, 3, '{3, 4, 2, 5}, 60, 0);
    halt_and_run("halt_short_period", 3, 2, '{4, 3, 5, 3}, 25, 1);
    halt_and_run("halt_period_running", 2, 1, '{2, 3, 6, 4}, 600, 0);
    enable_raise_sweep(MARGIN);
    enable_raise_sweep(BOUNDARY_ONE);
    enable_raise_sweep(BOUNDARY_NONE);
    start_after_change("start_both_to_one", 3, 1, '{3, 4, 2, 5}, 0);
    start_after_change("start_run_one_to_both", 1, 3, '{3, 4, 2, 5}, 1);
    line_error_sweep("line_error_both_to_one", 3, 1);
    line_error_sweep("line_error_both_to_second", 3, 2);
    line_error_sweep("line_error_one_to_both", 1, 3);
    line_error_sweep("line_error_second_to_both", 2, 3);

    case_name = "end";
    if (total_misses == 0) $display("EDGES PASS");
    else $display("EDGES FAIL %0d", total_misses);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("EDGES FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
