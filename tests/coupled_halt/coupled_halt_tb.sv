// Directed testbench of two coupled instances halted, brought to one step count and run on other line pairs.
module coupled_halt_tb;

  // REGISTERS
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEP_COUNT = 16'h000C;
  localparam logic [15:0] STEP_PERIOD = 16'h0010;
  localparam logic [15:0] LINE_ENABLE = 16'h0014;
  localparam logic [15:0] STATE = 16'h00C0;
  localparam logic [15:0] END_ADDRESS = 16'hFFFF;
  localparam logic [31:0] CHANGED_PAIRS = 32'h1;   // pair 0 alone

  // TABLES FROM expected.py
  localparam int ROWS = 16;
  localparam int STEPS = 64;                       // steps kept for each change step
  localparam int CHANGE_STEPS = 25;
  localparam int REGISTER_ENTRIES = 64;
  localparam int COEFFICIENT_ENTRIES = 160;
  localparam int STEP_WORDS = 2 + ROWS;            // beats and probe words so far, then the front buffer
  localparam int BEAT_WORDS = CHANGE_STEPS * 2 * STEPS;
  localparam int PROBE_WORDS = CHANGE_STEPS * ROWS * STEPS;
  localparam int STEP_TABLE_WORDS = CHANGE_STEPS * STEPS * STEP_WORDS;
  localparam logic [63:0] SENTINEL = 64'h5E_A1ED;

  // TIMING
  localparam real APB_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;       // resets change this long after a clock edge
  localparam int STEP_CYCLES = 39;
  localparam int FIRST_BEAT = 24;          // step start to its first outbound beat
  localparam int FABRIC_LATENCY = 2;
  localparam int FABRIC_DEPTH = 64;
  localparam int ANSWER_LIMIT = 40;        // apb_clk cycles before an access counts as abandoned
  localparam int ACCESS_CYCLES = 20;       // clk cycles that one isolated access can take, with its alignment
  localparam int BUSY_LIMIT = 200;         // clk cycles from a RUN = 0 write to BUSY = 0
  localparam int WATCH_LIMIT = 3000;
  localparam int CATCH_UP_PERIOD = 256;
  localparam int RUN_AFTER_CHANGE = 12;
  localparam int SETTLE_CYCLES = 20;       // an owed read is loaded about ten cycles after its set
  localparam int HALT_STEP = 10;           // A's step in which its first RUN = 0 lands

  // PLANS FOR THE SECOND WRITE
  localparam int WAITING = 0;              // B's step 11, while it waits at S + 32 for A's set 11
  localparam int EARLY = 1;                // B's step 11, before S + 32
  localparam int NEXT_STEP = 2;            // B's step 11
  localparam int SECOND_STEP = 3;          // B's step 12
  localparam int BACK_TO_BACK = 4;         // straight after the write to A

  // CASES
  localparam int CASES = 4;
  localparam int BACK_TO_BACK_PHASES = 13;

  string case_names [CASES] = '{"delay1_apart", "delay1_early", "delay2_apart", "back_to_back"};
  string side_names [2] = '{"A", "B"};

  localparam int A = 0;
  localparam int B = 1;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [1:0]  apb_psel = '0;
  logic [1:0]  apb_penable = '0;
  logic [1:0]  apb_pwrite = '0;
  logic [15:0] apb_paddr [2] = '{default: '0};
  logic [31:0] apb_pwdata [2] = '{default: '0};
  logic [3:0]  apb_pstrb [2] = '{default: '0};
  logic [31:0] apb_prdata [2];
  logic [1:0]  apb_pready;
  logic [1:0]  apb_pslverr;
  logic [1:0]  wave_in_valid = '0;
  logic [1:0]  wave_in_ready;
  logic [1:0]  wave_in_line = '0;
  logic [17:0] wave_in_wave0 [2] = '{default: '0};
  logic [17:0] wave_in_wave1 [2] = '{default: '0};
  logic [1:0]  wave_out_valid;
  logic [1:0]  wave_out_ready = '1;
  logic [1:0]  wave_out_line;
  logic [17:0] wave_out_wave0 [2];
  logic [17:0] wave_out_wave1 [2];
  logic [1:0]  probe_valid;
  logic [23:0] probe_data [2];
  logic [7:0]  scan_out [2];

  for (genvar side = 0; side < 2; side++) begin : g_solver
    huahine_sss u_solver (
      .clk(clk),
      .rst_n(rst_n),
      .apb_clk(apb_clk),
      .apb_rst_n(apb_rst_n),
      .apb_psel(apb_psel[side]),
      .apb_penable(apb_penable[side]),
      .apb_pwrite(apb_pwrite[side]),
      .apb_paddr(apb_paddr[side]),
      .apb_pwdata(apb_pwdata[side]),
      .apb_pstrb(apb_pstrb[side]),
      .apb_pprot(3'b0),
      .apb_prdata(apb_prdata[side]),
      .apb_pready(apb_pready[side]),
      .apb_pslverr(apb_pslverr[side]),
      .wave_in_valid(wave_in_valid[side]),
      .wave_in_ready(wave_in_ready[side]),
      .wave_in_line(wave_in_line[side]),
      .wave_in_wave0(wave_in_wave0[side]),
      .wave_in_wave1(wave_in_wave1[side]),
      .wave_out_valid(wave_out_valid[side]),
      .wave_out_ready(wave_out_ready[side]),
      .wave_out_line(wave_out_line[side]),
      .wave_out_wave0(wave_out_wave0[side]),
      .wave_out_wave1(wave_out_wave1[side]),
      .gate_in(16'hA5C3),
      .gate_strobe(1'b0),
      .probe_valid(probe_valid[side]),
      .probe_data(probe_data[side]),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(8'b0),
      .scan_out(scan_out[side])
    );
  end

  // CLOCKS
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

  // FABRIC AND RECORDS
  // A beat taken from one side at edge k is offered to the other side from edge k + 2 and held until it is taken.
  longint      cycle = 0;
  logic [36:0] fabric_beats [2][$];
  longint      fabric_taken [2][$];
  bit          fabric_full = 0;
  logic [36:0] out_beats [2][$];
  longint      out_beat_cycle [2][$];
  logic [23:0] probe_words [2][$];
  longint      probe_cycle [2][$];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int side = 0; side < 2; side++) begin
        fabric_beats[side].delete();
        fabric_taken[side].delete();
        wave_in_valid[side] <= 1'b0;
        wave_out_ready[side] <= 1'b1;
      end
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (wave_in_valid[side] && wave_in_ready[side]) begin
          void'(fabric_beats[1 - side].pop_front());
          void'(fabric_taken[1 - side].pop_front());
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (wave_out_valid[side] && wave_out_ready[side]) begin
          fabric_beats[side].push_back({wave_out_line[side], wave_out_wave0[side], wave_out_wave1[side]});
          fabric_taken[side].push_back(cycle);
          out_beats[side].push_back({wave_out_line[side], wave_out_wave0[side], wave_out_wave1[side]});
          out_beat_cycle[side].push_back(cycle);
        end
        if (probe_valid[side]) begin
          probe_words[side].push_back(probe_data[side]);
          probe_cycle[side].push_back(cycle);
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (fabric_beats[1 - side].size() != 0 && fabric_taken[1 - side][0] + FABRIC_LATENCY <= cycle + 1) begin
          wave_in_valid[side] <= 1'b1;
          wave_in_line[side] <= fabric_beats[1 - side][0][36];
          wave_in_wave0[side] <= fabric_beats[1 - side][0][35:18];
          wave_in_wave1[side] <= fabric_beats[1 - side][0][17:0];
        end else begin
          wave_in_valid[side] <= 1'b0;
        end
        wave_out_ready[side] <= fabric_beats[side].size() < FABRIC_DEPTH;
        if (fabric_beats[side].size() >= FABRIC_DEPTH) fabric_full = 1;
      end
    end
    cycle++;
  end

  function automatic bit drained();
    return wave_out_valid == 2'b00 && fabric_beats[A].size() == 0 && fabric_beats[B].size() == 0;
  endfunction

  // RESULTS
  int    case_index;
  int    attempt;
  int    misses [CASES];
  int    total_misses = 0;
  int    attempts_run = 0;

  function automatic void miss(string text);
    if (misses[case_index] < 20) $display("MISS %s: attempt %0d, %s", case_names[case_index], attempt, text);
    misses[case_index]++;
    total_misses++;
  endfunction

  // EXPECTED TABLES
  // Indexed by delay (1 or 2, stored at 0 and 1) and side. One block per change step.
  logic [47:0] coefficient_table [2][COEFFICIENT_ENTRIES];
  logic [47:0] register_table [2][2][REGISTER_ENTRIES];
  logic [36:0] expected_beats [2][2][BEAT_WORDS];
  logic [23:0] expected_probes [2][2][PROBE_WORDS];
  logic [31:0] expected_steps [2][2][STEP_TABLE_WORDS];
  logic [63:0] file_words [$];
  string       table_folder;

  // A table must hold exactly its words, and an expected table ends in the sentinel.
  task automatic read_table(string name, int words, bit sentinel, output bit ok);
    int          handle;
    int          status;
    logic [63:0] value;
    string       path = {table_folder, "/", name};
    file_words.delete();
    ok = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("MISS tables: missing %s", path);
      return;
    end
    forever begin
      status = $fscanf(handle, "%h\n", value);
      if (status != 1) break;
      file_words.push_back(value);
    end
    $fclose(handle);
    if (file_words.size() != words + (sentinel ? 1 : 0)) begin
      $display("MISS tables: %s holds %0d words, %0d expected", path, file_words.size(), words + (sentinel ? 1 : 0));
    end else if (sentinel && file_words[words] != SENTINEL) begin
      $display("MISS tables: %s does not end in the sentinel", path);
    end else begin
      ok = 1;
    end
  endtask

  task automatic read_tables(output bit ok);
    bit read_ok;
    ok = 1;
    for (int side = 0; side < 2; side++) begin
      read_table($sformatf("coefficients_%s.hex", side ? "b" : "a"), COEFFICIENT_ENTRIES, 0, read_ok);
      ok &= read_ok;
      if (read_ok) for (int index = 0; index < COEFFICIENT_ENTRIES; index++)
        coefficient_table[side][index] = file_words[index][47:0];
      for (int delay = 1; delay <= 2; delay++) begin
        string prefix = $sformatf("d%0d_%s", delay, side ? "b" : "a");
        read_table({prefix, "_registers.hex"}, REGISTER_ENTRIES, 0, read_ok);
        ok &= read_ok;
        if (read_ok) for (int index = 0; index < REGISTER_ENTRIES; index++)
          register_table[delay - 1][side][index] = file_words[index][47:0];
        read_table({prefix, "_beats.hex"}, BEAT_WORDS, 1, read_ok);
        ok &= read_ok;
        if (read_ok) for (int index = 0; index < BEAT_WORDS; index++)
          expected_beats[delay - 1][side][index] = file_words[index][36:0];
        read_table({prefix, "_probes.hex"}, PROBE_WORDS, 1, read_ok);
        ok &= read_ok;
        if (read_ok) for (int index = 0; index < PROBE_WORDS; index++)
          expected_probes[delay - 1][side][index] = file_words[index][23:0];
        read_table({prefix, "_steps.hex"}, STEP_TABLE_WORDS, 1, read_ok);
        ok &= read_ok;
        if (read_ok) for (int index = 0; index < STEP_TABLE_WORDS; index++)
          expected_steps[delay - 1][side][index] = file_words[index][31:0];
      end
    end
  endtask

  // APB MASTER
  // One master serves both buses, one access at a time. Called just after a falling apb_clk edge, it returns just
  // after the falling edge that follows the completing edge, with apb_psel low, so a call straight after it gives
  // back-to-back accesses.
  longint last_setup_cycle;

  task automatic apb_access(input int side, input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int cycles = 2;
    apb_psel[side] = 1'b1;
    apb_penable[side] = 1'b0;
    apb_pwrite[side] = write;
    apb_paddr[side] = address;
    apb_pwdata[side] = write ? data : 32'h0;
    apb_pstrb[side] = write ? 4'hF : 4'h0;
    last_setup_cycle = cycle;
    @(negedge apb_clk);
    apb_penable[side] = 1'b1;
    while (!apb_pready[side] && cycles <= ANSWER_LIMIT) begin
      @(negedge apb_clk);
      cycles++;
    end
    read_data = apb_prdata[side];
    error = apb_pslverr[side];
    if (cycles > ANSWER_LIMIT) begin
      miss($sformatf("%s access to %04h abandoned", side_names[side], address));
      error = 1;
    end
    @(negedge apb_clk);
    apb_psel[side] = 1'b0;
    apb_penable[side] = 1'b0;
  endtask

  task automatic write_register(int side, logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(side, 1, address, data, ignored, error);
    if (error) miss($sformatf("%s write %04h = %08h refused", side_names[side], address, data));
  endtask

  task automatic read_register(int side, logic [15:0] address, output logic [31:0] data);
    bit error;
    apb_access(side, 0, address, 0, data, error);
    if (error) miss($sformatf("%s read %04h refused", side_names[side], address));
  endtask

  task automatic read_counts(output int counts [2]);
    logic [31:0] data;
    for (int side = 0; side < 2; side++) begin
      read_register(side, STEP_COUNT, data);
      counts[side] = int'(data);
    end
  endtask

  // Waits for cycle number target, then aligns to apb_clk for the next access
  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
    @(negedge apb_clk);
  endtask

  task automatic wait_beat(int side, int index, output bit seen);
    longint limit = cycle + WATCH_LIMIT;
    while (out_beat_cycle[side].size() <= index && cycle < limit) @(posedge clk);
    seen = out_beat_cycle[side].size() > index;
    if (!seen) miss($sformatf("%s sent no beat %0d", side_names[side], index));
  endtask

  // Every outbound beat taken and delivered, held for a few cycles
  task automatic wait_drained();
    longint limit = cycle + WATCH_LIMIT;
    int     quiet = 0;
    while (quiet < 4 && cycle < limit) begin
      @(posedge clk);
      quiet = drained() ? quiet + 1 : 0;
    end
    if (quiet < 4) miss("outbound beats still on their way");
    @(negedge apb_clk);
  endtask

  // HALT
  bit     side_idle [2];
  bit     gave_up [2];
  longint halt_setup [2];
  longint busy_cycles [2];

  task automatic halt_write(int side);
    write_register(side, CTRL, 32'h0);
    halt_setup[side] = last_setup_cycle;
    side_idle[side] = 0;
    gave_up[side] = 0;
  endtask

  // The cycles run from the RUN = 0 write's setup to the completion of the first STATUS read with BUSY = 0.
  task automatic poll_busy(int side);
    logic [31:0] status;
    read_register(side, STATUS, status);
    if (!status[0]) begin
      side_idle[side] = 1;
      busy_cycles[side] = cycle - halt_setup[side];
    end else if (cycle - halt_setup[side] > WATCH_LIMIT) begin
      gave_up[side] = 1;
    end
  endtask

  task automatic wait_idle();
    while ((!side_idle[A] && !gave_up[A]) || (!side_idle[B] && !gave_up[B]))
      for (int side = 0; side < 2; side++)
        if (!side_idle[side] && !gave_up[side]) poll_busy(side);
  endtask

  function automatic bit halted_in_time(string stage);
    bit ok = 1;
    for (int side = 0; side < 2; side++) begin
      if (!side_idle[side]) begin
        miss($sformatf("%s, %s BUSY still 1 %0d cycles after its RUN = 0 write", stage, side_names[side],
                       WATCH_LIMIT));
        ok = 0;
      end else if (busy_cycles[side] > BUSY_LIMIT) begin
        miss($sformatf("%s, %s BUSY fell %0d cycles after its RUN = 0 write", stage, side_names[side],
                       busy_cycles[side]));
      end
    end
    return ok;
  endfunction

  // The cycle at which the write to B is due, or -1 while it cannot be told. Before its trigger beat is seen the
  // beat two earlier gives an estimate one step ahead.
  function automatic longint due_estimate(int index, int offset);
    if (out_beat_cycle[B].size() > index) return out_beat_cycle[B][index] + offset;
    if (out_beat_cycle[B].size() > index - 2) return out_beat_cycle[B][index - 2] + STEP_CYCLES + offset;
    return -1;
  endfunction

  // Step 1 of the procedure. A's write is timed from A's first beat of step 9, so that it lands inside step 10, and
  // the write to B from B's beats as the plan says. A is polled while B's write is not yet due.
  task automatic first_halt(int plan, int phase, output bit ok);
    bit     seen;
    longint due;
    int     trigger;
    int     offset;

    ok = 0;
    wait_beat(A, 2 * (HALT_STEP - 1), seen);
    if (!seen) return;
    due = out_beat_cycle[A][2 * (HALT_STEP - 1)] + STEP_CYCLES - FIRST_BEAT;   // start of step 10
    due += plan == BACK_TO_BACK ? phase - 4 : 6;
    wait_cycle(due);
    halt_write(A);

    if (plan == BACK_TO_BACK) begin
      halt_write(B);
    end else begin
      case (plan)
        WAITING: begin
          trigger = 2 * (HALT_STEP + 1);
          offset = 12;                                // S + 36 of step 11
        end
        EARLY: begin
          trigger = 2 * HALT_STEP;
          offset = STEP_CYCLES - FIRST_BEAT + 2;      // S + 2 of step 11
        end
        NEXT_STEP: begin
          trigger = 2 * HALT_STEP;
          offset = STEP_CYCLES - FIRST_BEAT + 6;      // S + 6 of step 11
        end
        default: begin
          trigger = 2 * (HALT_STEP + 1);
          offset = STEP_CYCLES - FIRST_BEAT + 6;      // S + 6 of step 12
        end
      endcase
      forever begin
        due = due_estimate(trigger, offset);
        if (out_beat_cycle[B].size() > trigger && cycle + 2 >= due) break;
        if (cycle - halt_setup[A] > WATCH_LIMIT) begin
          miss($sformatf("B sent no beat %0d", trigger));
          return;
        end
        if (due >= 0 && !side_idle[A] && cycle + ACCESS_CYCLES + 8 < due) begin
          @(negedge apb_clk);
          poll_busy(A);
        end else begin
          @(posedge clk);
        end
      end
      wait_cycle(due);
      if (cycle > due + 4) miss($sformatf("the write to B started %0d cycles late", cycle - due));
      halt_write(B);
    end
    wait_idle();
    ok = halted_in_time("first halt");
  endtask

  // Step 2 of the procedure for one instance that shows less than the highest count
  task automatic catch_up(int side, int target);
    logic [31:0] data;
    longint      limit;
    write_register(side, STEP_PERIOD, CATCH_UP_PERIOD);
    write_register(side, CTRL, 32'h1);
    limit = cycle + CATCH_UP_PERIOD * (target + 2) + WATCH_LIMIT;
    do read_register(side, STEP_COUNT, data);
    while (int'(data) < target && cycle < limit);
    halt_write(side);
    side_idle[1 - side] = 1;
    busy_cycles[1 - side] = 0;
    wait_idle();
    void'(halted_in_time($sformatf("catch-up of %s", side_names[side])));
    write_register(side, STEP_PERIOD, 32'h0);
    read_register(side, STEP_COUNT, data);
    if (int'(data) != target) miss($sformatf("catch-up of %s ended at %0d, %0d wanted", side_names[side], data,
                                             target));
  endtask

  function automatic string busy_text(int side);
    return side_idle[side] ? $sformatf("%0d", busy_cycles[side]) : "no";
  endfunction

  function automatic void note_halt(string stage, int counts [2]);
    $display("NOTE %s attempt %0d: %s, RUN = 0 to BUSY = 0 in %s (A) and %s (B) cycles, counts %0d and %0d",
             case_names[case_index], attempt, stage, busy_text(A), busy_text(B), counts[A], counts[B]);
  endfunction

  task automatic one_count(string stage, input int counts [2], output int count);
    count = counts[A] > counts[B] ? counts[A] : counts[B];
    for (int side = 0; side < 2; side++)
      if (counts[side] < count) catch_up(side, count);
    read_counts(counts);
    $display("NOTE %s attempt %0d: %s, one count %0d and %0d", case_names[case_index], attempt, stage, counts[A],
             counts[B]);
    if (counts[A] != counts[B]) miss($sformatf("%s, counts %0d and %0d after the catch-up", stage, counts[A],
                                               counts[B]));
  endtask

  // STATE AFTER A HALT
  // A side whose last step could not read its partner's next set shows, in the wave columns, the waves of that step
  // and elsewhere the next vector. Columns 0 to 3 take the waves here.
  task automatic check_halted_state(int delay, int change_step, int counts [2]);
    logic [31:0] data;
    logic [17:0] wanted;
    int          row;
    int          wrong;
    for (int side = 0; side < 2; side++) begin
      bit owed = counts[side] - counts[1 - side] >= delay;
      wrong = 0;
      for (int column = 0; column < ROWS; column++) begin
        row = change_step * STEPS * STEP_WORDS + (counts[side] - (owed && column < 4 ? 2 : 1)) * STEP_WORDS;
        wanted = expected_steps[delay - 1][side][row + 2 + column][17:0];
        read_register(side, STATE + 16'(4 * column), data);
        if (data !== {14'b0, wanted}) begin
          if (wrong < 4) miss($sformatf("%s STATE_%0d reads %05h after the halt, %05h expected", side_names[side],
                                        column, data, wanted));
          wrong++;
        end
      end
      if (wrong == 0 && owed)
        $display("NOTE %s attempt %0d: %s STATE after the halt matched, with its last step's waves in columns 0 to 3",
                 case_names[case_index], attempt, side_names[side]);
      else if (wrong == 0)
        $display("NOTE %s attempt %0d: %s STATE after the halt matched", case_names[case_index], attempt,
                 side_names[side]);
    end
  endtask

  // SECOND PASS GAP
  // Cycles from the first beat of a step to its first probe word of the second pass, which grow by the length of a
  // stall at S + 32. Returns -1 if the step is not in the record.
  function automatic int second_pass_gap(int side, int step);
    longint start;
    if (out_beat_cycle[side].size() <= 2 * step) return -1;
    start = out_beat_cycle[side][2 * step];
    for (int index = 0; index < probe_words[side].size(); index++) begin
      if (probe_cycle[side][index] >= start && probe_words[side][index][21:18] >= 4'd8) begin
        if (probe_words[side][index][23:22] != 2'(step)) return -1;
        return int'(probe_cycle[side][index] - start);
      end
    end
    return -1;
  endfunction

  // RESETS AND CONFIGURATION
  bit coefficients_loaded = 0;

  task automatic reset_both();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    repeat (6) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (12) @(negedge apb_clk);
  endtask

  task automatic play_table(int side, bit coefficients, int delay_index);
    logic [47:0] entry;
    int          limit = coefficients ? COEFFICIENT_ENTRIES : REGISTER_ENTRIES;
    for (int index = 0; index < limit; index++) begin
      entry = coefficients ? coefficient_table[side][index] : register_table[delay_index][side][index];
      if (entry[47:32] == END_ADDRESS) break;
      write_register(side, entry[47:32], entry[31:0]);
    end
  endtask

  // CHECKS
  task automatic check_results(int delay_index, int change_step, int final_count);
    int          row = change_step * STEPS * STEP_WORDS + (final_count - 1) * STEP_WORDS;
    int          beats;
    int          probes;
    int          wrong;
    logic [31:0] data;
    logic [17:0] wanted;
    for (int side = 0; side < 2; side++) begin
      string name = side_names[side];
      beats = int'(expected_steps[delay_index][side][row]);
      probes = int'(expected_steps[delay_index][side][row + 1]);
      if (out_beats[side].size() != beats)
        miss($sformatf("%s sent %0d beats, %0d expected", name, out_beats[side].size(), beats));
      wrong = 0;
      for (int index = 0; index < out_beats[side].size() && index < beats; index++) begin
        logic [36:0] expected_beat = expected_beats[delay_index][side][change_step * 2 * STEPS + index];
        if (out_beats[side][index] !== expected_beat) begin
          if (wrong < 4) miss($sformatf("%s beat %0d is %010h, %010h expected", name, index,
                                        out_beats[side][index], expected_beat));
          wrong++;
        end
      end
      if (probe_words[side].size() != probes)
        miss($sformatf("%s sent %0d probe words, %0d expected", name, probe_words[side].size(), probes));
      for (int index = 0; index < probe_words[side].size() && index < probes; index++) begin
        logic [23:0] expected_probe = expected_probes[delay_index][side][change_step * ROWS * STEPS + index];
        if (probe_words[side][index] !== expected_probe) begin
          if (wrong < 4) miss($sformatf("%s probe word %0d is %06h, %06h expected", name, index,
                                        probe_words[side][index], expected_probe));
          wrong++;
        end
      end
      for (int column = 0; column < ROWS; column++) begin
        read_register(side, STATE + 16'(4 * column), data);
        wanted = expected_steps[delay_index][side][row + 2 + column][17:0];
        if (data !== {14'b0, wanted}) begin
          if (wrong < 4) miss($sformatf("%s STATE_%0d reads %05h, %05h expected", name, column, data, wanted));
          wrong++;
        end
      end
      read_register(side, STEP_COUNT, data);
      if (int'(data) != final_count) miss($sformatf("%s STEP_COUNT reads %0d, %0d expected", name, data,
                                                    final_count));
      read_register(side, STATUS, data);
      if (data[2]) miss($sformatf("%s STATUS.LINE_ERROR set", name));
      if (wrong == 0)
        $display("NOTE %s attempt %0d: %s matched %0d beats, %0d probe words and STATE at step count %0d",
                 case_names[case_index], attempt, name, beats, probes, final_count);
    end
  endtask

  // ATTEMPT
  // Returns whether the first halt left the two instances at different counts.
  task automatic run_attempt(int delay, int plan, int phase, int first_side, output bit apart);
    int     delay_index = delay - 1;
    int     change_step;
    int     final_count;
    int     counts [2];
    int     gaps [2];
    int     lagging;
    bit     ok;
    longint limit;

    apart = 0;
    attempts_run++;
    reset_both();
    for (int side = 0; side < 2; side++) begin
      out_beats[side].delete();
      out_beat_cycle[side].delete();
      probe_words[side].delete();
      probe_cycle[side].delete();
    end
    if (!coefficients_loaded) begin
      play_table(A, 1, 0);
      play_table(B, 1, 0);
      coefficients_loaded = 1;
    end
    play_table(A, 0, delay_index);
    play_table(B, 0, delay_index);

    // Both are started before either runs, so that no beat reaches a side before its own start command
    write_register(A, CTRL, 32'h2);
    write_register(B, CTRL, 32'h2);
    write_register(A, CTRL, 32'h1);
    write_register(B, CTRL, 32'h1);

    // STEP 1, HALT
    first_halt(plan, phase, ok);
    read_counts(counts);
    note_halt("first halt", counts);
    apart = counts[A] != counts[B];
    if (!ok) return;
    if (plan != BACK_TO_BACK) begin
      int planned = HALT_STEP + (plan == SECOND_STEP ? 3 : 2);
      $display("NOTE %s attempt %0d: the writes to A and B were set up %0d cycles apart", case_names[case_index],
               attempt, halt_setup[B] - halt_setup[A]);
      if (counts[A] != HALT_STEP + 1 || counts[B] != planned)
        miss($sformatf("the writes landed at counts %0d and %0d, %0d and %0d planned", counts[A], counts[B],
                       HALT_STEP + 1, planned));
    end
    if (plan == WAITING || plan == EARLY) begin
      gaps[0] = second_pass_gap(B, HALT_STEP - 1);
      gaps[1] = second_pass_gap(B, HALT_STEP + 1);
      $display("NOTE %s attempt %0d: B first beat to second pass, %0d cycles in step %0d, %0d in step %0d",
               case_names[case_index], attempt, gaps[0], HALT_STEP - 1, gaps[1], HALT_STEP + 1);
      if (gaps[0] < 0 || gaps[1] < 0) miss("B's second pass of step 9 or 11 is missing");
      else if (plan == WAITING && gaps[1] <= gaps[0]) miss("B's write landed before B waited");
      else if (plan == EARLY && gaps[1] > gaps[0]) miss("B waited in step 11");
    end
    change_step = counts[A] > counts[B] ? counts[A] : counts[B];
    if (change_step >= CHANGE_STEPS || change_step < 2) begin
      miss($sformatf("count %0d lies outside the expected tables", change_step));
      return;
    end
    check_halted_state(delay, change_step, counts);

    // STEP 2, ONE COUNT
    lagging = counts[A] < counts[B] ? A : counts[B] < counts[A] ? B : -1;
    one_count("first halt", counts, change_step);

    // STEP 3, CHANGE OF THE PAIRS
    wait_drained();
    write_register(A, LINE_ENABLE, CHANGED_PAIRS);
    write_register(B, LINE_ENABLE, CHANGED_PAIRS);
    write_register(first_side, CTRL, 32'h1);
    write_register(1 - first_side, CTRL, 32'h1);

    // The side that was brought up waits out the catch-up period from its last step start
    if (lagging >= 0) begin
      bit seen;
      longint distance;
      wait_beat(lagging, 2 * change_step, seen);
      if (seen) begin
        distance = out_beat_cycle[lagging][2 * change_step] - out_beat_cycle[lagging][2 * change_step - 2];
        $display("NOTE %s attempt %0d: %s started its first step after the change %0d cycles after its last",
                 case_names[case_index], attempt, side_names[lagging], distance);
        if (distance < CATCH_UP_PERIOD) miss($sformatf("%s started step %0d %0d cycles after step %0d",
                                                       side_names[lagging], change_step, distance, change_step - 1));
      end
      @(negedge apb_clk);
    end

    // RUN ON THE NEW PAIRS
    limit = cycle + (RUN_AFTER_CHANGE + 4) * STEP_CYCLES * 2 + CATCH_UP_PERIOD + WATCH_LIMIT;
    do read_counts(counts);
    while ((counts[A] < change_step + RUN_AFTER_CHANGE || counts[B] < change_step + RUN_AFTER_CHANGE) &&
           cycle < limit);
    if (counts[A] < change_step + RUN_AFTER_CHANGE || counts[B] < change_step + RUN_AFTER_CHANGE) begin
      miss($sformatf("counts %0d and %0d after the change, %0d wanted", counts[A], counts[B],
                     change_step + RUN_AFTER_CHANGE));
      return;
    end

    // FINAL HALT
    halt_write(first_side);
    halt_write(1 - first_side);
    wait_idle();
    read_counts(counts);
    note_halt("final halt", counts);
    if (!halted_in_time("final halt")) return;
    one_count("final halt", counts, final_count);
    if (final_count > STEPS) begin
      miss($sformatf("count %0d lies outside the expected tables", final_count));
      return;
    end
    wait_drained();
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge apb_clk);
    check_results(delay_index, change_step, final_count);
    if (fabric_full) miss("a fabric queue filled");
  endtask

  // CASES
  initial begin
    bit ok;
    bit apart;
    int apart_attempts;

    $display("coupled_halt: clk %0.2f ns, apb_clk %0.2f ns", clk_period, APB_PERIOD);
    case_index = 0;
    attempt = 0;
    if (!$value$plusargs("tables=%s", table_folder)) table_folder = ".";
    read_tables(ok);
    if (!ok) begin
      $display("COUPLED FAIL tables");
      $finish;
    end

    case_index = 0;
    attempt = 0;
    run_attempt(1, WAITING, 0, A, apart);

    case_index = 1;
    run_attempt(1, EARLY, 0, B, apart);

    case_index = 2;
    run_attempt(2, NEXT_STEP, 0, A, apart);
    attempt = 1;
    run_attempt(2, SECOND_STEP, 0, B, apart);

    // Phases 3 cycles apart sweep A's write over its step 10, and B's follows it by one access
    case_index = 3;
    apart_attempts = 0;
    for (attempt = 0; attempt < BACK_TO_BACK_PHASES; attempt++) begin
      run_attempt(1, BACK_TO_BACK, 3 * attempt, attempt % 2, apart);
      apart_attempts += int'(apart);
    end
    attempt = BACK_TO_BACK_PHASES;
    $display("NOTE back_to_back: the writes landed in different steps in %0d of %0d attempts", apart_attempts,
             BACK_TO_BACK_PHASES);
    if (apart_attempts == 0) miss("no attempt landed the two writes in different steps");

    // SUMMARY
    for (int index = 0; index < CASES; index++) begin
      if (misses[index] != 0) $display("CASE %s FAIL %0d", case_names[index], misses[index]);
      else $display("CASE %s PASS", case_names[index]);
    end
    if (total_misses == 0) $display("COUPLED PASS %0d attempts", attempts_run);
    else $display("COUPLED FAIL %0d", total_misses);
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("COUPLED FAIL time-out");
    $finish;
  end

endmodule
