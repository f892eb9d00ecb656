// Line-history ring: inbound wave capture, ring writes and the incident-wave reads.
module hss_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        stall,           // ring read copy
  input  logic        start,
  input  logic        start_next,      // start one cycle ahead
  input  logic [1:0]  line_enable,
  input  logic [1:0]  line_enable_written,
  input  logic        step_active,     // from a step start to its last write-back
  input  logic [4*8-1:0] line_delay,
  input  logic [7:0]  delay_limit,     // 255 minus the largest enabled delay in force
  input  logic [7:0]  written_limit,   // same over the configuration as written
  input  logic [7:0]  raise_limit,     // same after the line configuration write in check
  output logic        raise_fits,
  input  logic        wave_in_valid,
  input  logic        wave_in_line,
  input  logic [17:0] wave_in_wave0,
  input  logic [17:0] wave_in_wave1,
  output logic        wave_in_ready,
  input  logic [3:0]  read_slot,       // the step's last column in READ, CAPTURE, XFER or MUL
  input  logic [3:0]  read_slot_next,
  output logic        late_stall,      // stall request for the next cycle
  output logic        reads_owed,      // incident waves of the next step still to read
  output logic        reload,          // front buffer load after the owed reads
  output logic [4*18-1:0] wave,
  output logic [3:0]  wave_valid,
  output logic        line_error
);

  localparam int COUNT_WIDTH = 10;

  // PAIR CHANGE
  // A change of the pairs in force restarts the inbound side as a start command does, and no pair
  // in force holds it there. The ring reads only sets counted since the restart. The restart is
  // registered, so that the change reaches the ready and raise paths from a flop, and it comes one
  // cycle after the change. Both flops need no reset, since no pair is in force during a reset.
  logic [1:0] enable_seen_q;
  logic       ring_start;

  always_ff @(posedge clk) begin
    enable_seen_q <= line_enable;
    ring_start <= start_next | (line_enable != enable_seen_q) | (line_enable == 2'b0);
  end

  // INBOUND CAPTURE
  logic       accept;
  logic       both_pairs;
  logic       accept_second;
  logic       accept_pair;
  logic       accept_last;
  logic       accept_second_q;

  assign accept = wave_in_valid & wave_in_ready;
  assign both_pairs = &line_enable;

  // Pairs come in ascending order, so the pair is counted, not taken from wave_in_line
  assign accept_second = accept_second_q & both_pairs & ~ring_start;
  assign accept_pair = accept_second | ~line_enable[0];
  assign accept_last = accept_second | ~both_pairs;

  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic [38:0] entry [2];   // {last, pair, line, wave1, wave0}

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [38:0] entry_q;

    assign entry_enable = accept & (write_pointer_q == e);

    hss_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {accept_last, accept_pair, wave_in_line, wave_in_wave1, wave_in_wave0};
    end

    assign entry[e] = entry_q;
  end

  // RING WRITE
  logic        ring_read;
  logic        ring_write;
  logic [7:0]  write_slot_q;
  logic [35:0] head_wave;
  logic        head_line;
  logic        head_pair;
  logic        head_last;

  assign {head_last, head_pair, head_line, head_wave} = entry[read_pointer_q];

  // Reads win the single port, and beats wait in the two entries
  assign ring_write = (count_q != 2'd0) & ~ring_read;
  assign line_error = ring_write & (head_line != head_pair);

  // A start drops beats that are still waiting, except one taken at the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
      accept_second_q <= 1'b0;
      write_slot_q <= 8'd0;
    end else begin
      write_pointer_q <= write_pointer_q ^ accept;
      if (ring_start) begin
        read_pointer_q <= write_pointer_q;
        count_q <= {1'b0, accept};
        write_slot_q <= 8'd0;
      end else begin
        read_pointer_q <= read_pointer_q ^ ring_write;
        count_q <= count_q + {1'b0, accept} - {1'b0, ring_write};
        write_slot_q <= write_slot_q + {7'b0, ring_write & head_last};
      end
      if (accept) begin
        accept_second_q <= ~accept_second & both_pairs;
      end else begin
        accept_second_q <= accept_second;
      end
    end
  end

  // INCIDENT-WAVE READS
  logic [COUNT_WIDTH-1:0] read_step_q;   // step whose waves are read next
  logic       read_done;
  logic       long_run_q;    // step 256 reached since the start
  logic [3:0] reached;
  logic [3:0] use_wave;
  logic [3:0] missing;
  logic [1:0] read_end;
  logic [7:0] read_source;
  logic       set_wait;
  logic [3:0] any_slot;
  logic [3:0] deferred_q;    // the read in this cycle's slot goes without its set
  logic [3:0] owed_q;
  logic [6:0] owed_read_q;   // reads of line ends 0 to 3, then the wave capture
  logic [3:0] owed_slot;
  logic       owed_go;

  // Sets written and sets taken, each counted against the next step to read
  logic [COUNT_WIDTH-1:0] write_lead_q;
  logic [COUNT_WIDTH-1:0] accept_lead_q;
  logic [COUNT_WIDTH-1:0] write_lead_change;
  logic [COUNT_WIDTH-1:0] accept_lead_taken;   // next count of sets taken if a beat is taken now
  logic [COUNT_WIDTH-1:0] accept_lead_kept;    // next count if none is

  // Set read_step - DELAY_k is complete when write_lead + DELAY_k > 0
  for (genvar k = 0; k < 4; k++) begin : g_line_end
    logic [COUNT_WIDTH-1:0] margin;

    assign reached[k] = (read_step_q >= {{(COUNT_WIDTH-8){1'b0}}, line_delay[8*k +: 8]});
    assign use_wave[k] = line_enable[k/2] & (long_run_q | reached[k]);
    assign margin = write_lead_q + {{(COUNT_WIDTH-8){1'b0}}, line_delay[8*k +: 8]};
    assign missing[k] = use_wave[k] & (margin[COUNT_WIDTH-1] | (margin == '0));
  end

  assign set_wait = |(read_slot_next & missing);
  assign late_stall = set_wait & run;

  assign read_end = {any_slot[3] | any_slot[2], any_slot[3] | any_slot[1]};
  assign read_source = read_step_q[7:0] - line_delay[8*read_end +: 8];
  assign ring_read = ((|(read_slot & use_wave & ~deferred_q)) & ~stall) | (|(owed_slot & owed_q));
  assign read_done = (read_slot[3] & ~stall & ~(|owed_q) & ~deferred_q[3]) | owed_read_q[3];

  assign write_lead_change = {{(COUNT_WIDTH-1){1'b0}}, ring_write & head_last} - {{(COUNT_WIDTH-1){1'b0}}, read_done};

  // Both outcomes of the cycle's beat are counted from registers, so that wave_in_valid, which arrives late
  // from the far edge, only selects between them.
  assign accept_lead_kept = ring_start ? '1 : accept_lead_q - {{(COUNT_WIDTH-1){1'b0}}, read_done};
  assign accept_lead_taken = ring_start ? '1 + {{(COUNT_WIDTH-1){1'b0}}, accept_last}
                                        : accept_lead_q + {{(COUNT_WIDTH-1){1'b0}}, accept_last}
                                          - {{(COUNT_WIDTH-1){1'b0}}, read_done};

  // Every delay is below 256, so once the read step gets there the wave stays in use and the
  // 10-bit step count may wrap. Below 256 a raised delay reads zero again until it is reached.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step_q <= {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
      write_lead_q <= '1;
      accept_lead_q <= '1;
      long_run_q <= 1'b0;
    end else if (ring_start) begin
      read_step_q <= {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
      write_lead_q <= '1;
      accept_lead_q <= accept ? accept_lead_taken : accept_lead_kept;
      long_run_q <= 1'b0;
    end else begin
      write_lead_q <= write_lead_q + write_lead_change;
      accept_lead_q <= accept ? accept_lead_taken : accept_lead_kept;
      if (read_step_q[COUNT_WIDTH-1:8] != '0) begin
        long_run_q <= 1'b1;
      end
      if (read_done) begin
        read_step_q <= read_step_q + 1'b1;
      end
    end
  end

  // OWED READS
  // With RUN cleared no step follows this one, so its last column does not wait for a missing set.
  // The reads of that set are owed instead and made once it is in, while halted too, and the front
  // buffer is loaded again after them. The next step start waits for them.
  assign owed_slot = owed_read_q[3:0];
  assign any_slot = read_slot | owed_slot;
  assign owed_go = (|owed_q) & ~(|(owed_q & missing)) & ~step_active & (owed_read_q == '0);
  assign reads_owed = (|owed_q) | (|owed_read_q);
  assign reload = owed_read_q[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_q <= 4'b0;
      owed_q <= 4'b0;
      owed_read_q <= 7'b0;
    end else begin
      deferred_q <= read_slot_next & missing & {4{~run}};
      if (ring_start || owed_read_q[3]) begin
        owed_q <= 4'b0;
      end else if (!stall) begin
        owed_q <= owed_q | (read_slot & deferred_q);
      end
      if (ring_start) begin
        owed_read_q <= 7'b0;
      end else begin
        owed_read_q <= {owed_read_q[5:0], owed_go};
      end
    end
  end

  // Reads go on while the ring is held, so a disabled pair reads zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_valid <= 4'b0;
    end else if (!start && !stall) begin
      for (int k = 0; k < 4; k++) begin
        if (read_slot[k]) begin
          wave_valid[k] <= use_wave[k];
        end
      end
    end
  end

  // SRAM PINS
  logic       pin_enable_q;
  logic       pin_write_q;
  logic       pin_read_q;
  logic [1:0] pin_end_q;
  logic [8:0] pin_address_q;
  logic [35:0] pin_data_q;
  logic       pin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
      pin_write_q <= 1'b0;
      pin_read_q <= 1'b0;
    end else begin
      pin_enable_q <= ring_read | ring_write;
      pin_write_q <= ring_write;
      pin_read_q <= ring_read;
    end
  end

  hss_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ring_read | ring_write),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_end_q <= read_end;
    pin_address_q <= ring_read ? {read_source, read_end[1]} : {write_slot_q, head_pair};
    pin_data_q <= head_wave;
  end

  logic [63:0] read_data;

  hss_sram_512x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pin_enable_q),
    .write      (pin_write_q),
    .read       (pin_read_q),
    .address    (pin_address_q),
    .write_data ({28'b0, pin_data_q}),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // WAVE CAPTURE
  logic       sampled_q;
  logic [1:0] sampled_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_q <= 1'b0;
    end else begin
      sampled_q <= pin_read_q;
    end
  end

  always_ff @(posedge clk) begin
    sampled_end_q <= pin_end_q;
  end

  // Even line ends sit in bits [17:0] and odd ones in [35:18], so no mux follows A_DOUT
  for (genvar k = 0; k < 4; k++) begin : g_wave
    logic        wave_enable;
    logic        wave_clk;
    logic [17:0] wave_q;

    assign wave_enable = sampled_q & (sampled_end_q == k);

    hss_clock_gate u_wave_gate (
      .clk         (clk),
      .enable      (wave_enable),
      .test_enable (scan_en),
      .gated_clk   (wave_clk)
    );

    always_ff @(posedge wave_clk) begin
      wave_q <= read_data[18*(k%2) +: 18];
    end

    assign wave[18*k +: 18] = wave_q;
  end

  // INBOUND READY
  logic [2:0] count_bound;
  logic [COUNT_WIDTH-1:0] lead_bound;
  logic [COUNT_WIDTH-1:0] raise_lead;
  logic       ready_next;

  // The bounds assume a beat is taken whenever ready is high, so the port input is not on this path.
  // Between steps a written pair change holds ready low until it is in force, so that no beat of
  // the new pairs is taken before the restart. An active step, or a read that a halt left owed, may be
  // waiting for a set of the old pairs, so there ready is left to the bounds. The pairs in force are taken a cycle late, from
  // the flop beside the shadow, to keep the shadow's own net short on the ready path.
  assign count_bound = {1'b0, count_q} + {2'b0, wave_in_ready} - {2'b0, ring_write};
  assign lead_bound = accept_lead_q + {{(COUNT_WIDTH-1){1'b0}}, wave_in_ready & accept_last};
  assign ready_next = (line_enable != 2'b0)
                    & ((line_enable_written == enable_seen_q) | step_active | (|owed_q))
                    & (count_bound <= 3'd1)
                    & ($signed(lead_bound) <= $signed({{(COUNT_WIDTH-8){1'b0}}, delay_limit}))
                    & ($signed(lead_bound) <= $signed({{(COUNT_WIDTH-8){1'b0}}, written_limit}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_in_ready <= 1'b0;
    end else begin
      wave_in_ready <= ready_next;
    end
  end

  // RAISE CHECK
  // A beat is counted in this cycle whether ready is high or not. The beat in the next cycle was
  // allowed under the old bound and belongs at most to this set, while every later ready sees
  // the new written limit.
  assign raise_lead = accept_lead_q + {{(COUNT_WIDTH-1){1'b0}}, accept_last};
  assign raise_fits = $signed(raise_lead) <= $signed({{(COUNT_WIDTH-8){1'b0}}, raise_limit});

endmodule
