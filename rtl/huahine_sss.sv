// Huahine-SSS switched state-space solver macro.
module huahine_sss #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        wave_in_valid,
  output logic        wave_in_ready,
  input  logic        wave_in_line,
  input  logic [17:0] wave_in_wave0,
  input  logic [17:0] wave_in_wave1,
  output logic        wave_out_valid,
  input  logic        wave_out_ready,
  output logic        wave_out_line,
  output logic [17:0] wave_out_wave0,
  output logic [17:0] wave_out_wave1,
  input  logic [15:0] gate_in,
  input  logic        gate_strobe,
  output logic        probe_valid,
  output logic [23:0] probe_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic compute_rst_n;
  logic apb_sync_rst_n;

  hss_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (compute_rst_n)
  );

  hss_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_sync_rst_n)
  );

  // APB AND CLOCK CROSSING
  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        request_ready;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        compute_ready;
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  hss_apb_slave u_apb_slave (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_sync_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[15:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .request_ready   (request_ready),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .compute_ready   (compute_ready)
  );

  hss_apb_cdc u_apb_cdc (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_sync_rst_n),
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .request_ready    (request_ready),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_data    (response_data),
    .compute_ready    (compute_ready),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_strobe    (access_strobe),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data)
  );

  // REGISTERS
  logic              run;
  logic              start;
  logic              step_start;
  logic              busy;
  logic              step_active;
  logic              start_next;
  logic [15:0]       step_period;
  logic [1:0]        line_enable;
  logic [1:0]        line_enable_written;
  logic [15:0]       probe_mask;
  logic [29:0]       set_map;
  logic [4*8-1:0]    line_delay;
  logic [4*2-1:0]    out_row;
  logic [7:0]        delay_limit;
  logic [7:0]        written_limit;
  logic [7:0]        raise_limit;
  logic              raise_fits;
  logic [8*18-1:0]   threshold_level;
  logic [8*4-1:0]    threshold_row;
  logic [16*3-1:0]   column_source;
  logic [16*18-1:0]  hold_value;
  logic              coef_write_valid;
  logic [11:0]       coef_write_address;
  logic [31:0]       coef_write_data;
  logic [3:0]        coef_write_strobe;
  logic              coef_write_done;
  logic [31:0]       step_count;
  logic              overrun;
  logic              line_error;
  logic [4:0]        set_index;
  logic [7:0]        flags;
  logic [3:0]        state_select;
  logic [17:0]       state_value;

  hss_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_strobe      (access_strobe),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .run                (run),
    .start              (start),
    .start_next         (start_next),
    .step_start         (step_start),
    .busy               (busy),
    .step_period        (step_period),
    .line_enable        (line_enable),
    .line_enable_written (line_enable_written),
    .probe_mask         (probe_mask),
    .set_map            (set_map),
    .line_delay         (line_delay),
    .out_row            (out_row),
    .delay_limit        (delay_limit),
    .written_limit      (written_limit),
    .raise_limit        (raise_limit),
    .raise_fits         (raise_fits),
    .threshold_level    (threshold_level),
    .threshold_row      (threshold_row),
    .column_source      (column_source),
    .hold_value         (hold_value),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_write_strobe  (coef_write_strobe),
    .coef_write_done    (coef_write_done),
    .step_count         (step_count),
    .overrun            (overrun),
    .line_error         (line_error),
    .set_index          (set_index),
    .flags              (flags),
    .state_select       (state_select),
    .state_value        (state_value)
  );

  // SEQUENCER
  localparam int PASS_BITS = (LANES == 8) ? 1 : 2;

  logic             beat_stall;
  logic             late_stall;
  logic             reads_owed;
  logic             reload;
  logic             issue_valid;
  logic [4:0]       issue_set;
  logic [PASS_BITS-1:0] issue_pass;
  logic [3:0]       issue_column;
  logic [3:0]       element_column;
  logic             xfer_valid;
  logic             xfer_first;
  logic             mul_valid;
  logic             acc_valid;
  logic             rnd_valid;
  logic [3:0]       read_slot;
  logic [3:0]       read_slot_next;
  logic             results_due;
  logic             result_valid;
  logic [1:0]       result_pass;
  logic [1:0]       result_step;
  logic             swap;
  logic [LANES-1:0] lane_stall;
  logic [3:0]       sram_stall;
  logic             ring_stall;

  hss_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .start           (start),
    .step_period     (step_period),
    .set_index       (set_index),
    .coef_write_done (coef_write_done),
    .beat_stall      (beat_stall),
    .late_stall      (late_stall),
    .reads_owed      (reads_owed),
    .step_start      (step_start),
    .busy            (busy),
    .step_active     (step_active),
    .overrun         (overrun),
    .step_count      (step_count),
    .issue_valid     (issue_valid),
    .issue_set       (issue_set),
    .issue_pass      (issue_pass),
    .issue_column    (issue_column),
    .element_column  (element_column),
    .xfer_valid      (xfer_valid),
    .xfer_first      (xfer_first),
    .mul_valid       (mul_valid),
    .acc_valid       (acc_valid),
    .rnd_valid       (rnd_valid),
    .read_slot       (read_slot),
    .read_slot_next  (read_slot_next),
    .results_due     (results_due),
    .result_valid    (result_valid),
    .result_pass     (result_pass),
    .result_step     (result_step),
    .swap            (swap),
    .lane_stall      (lane_stall),
    .sram_stall      (sram_stall),
    .ring_stall      (ring_stall)
  );

  // COEFFICIENT STORE
  logic [LANES*16-1:0] coefficient;

  hss_coef_store #(
    .LANES (LANES)
  ) u_coef_store (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .scan_en            (scan_en),
    .stall              (sram_stall),
    .issue_valid        (issue_valid),
    .issue_set          (issue_set),
    .issue_pass         (issue_pass),
    .issue_column       (issue_column),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_write_strobe  (coef_write_strobe),
    .coef_write_done    (coef_write_done),
    .coefficient        (coefficient)
  );

  // STATE VECTOR
  logic [17:0]      element;
  logic [4*18-1:0]  wave;
  logic [3:0]       wave_valid;
  logic [LANES*18-1:0] result_value;

  hss_state_vector #(
    .LANES (LANES)
  ) u_state_vector (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .swap           (swap),
    .reload         (reload),
    .hold_value     (hold_value),
    .column_source  (column_source),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .result_value   (result_value),
    .wave           (wave),
    .wave_valid     (wave_valid),
    .element_column (element_column),
    .element        (element),
    .state_select   (state_select),
    .state_value    (state_value)
  );

  // LANES
  hss_lane u_lane_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .stall       (lane_stall[0]),
    .xfer_valid  (xfer_valid),
    .first       (xfer_first),
    .mul_valid   (mul_valid),
    .acc_valid   (acc_valid),
    .rnd_valid   (rnd_valid),
    .element     (element),
    .coefficient (coefficient[15:0]),
    .result      (result_value[17:0])
  );

  hss_lane u_lane_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .stall       (lane_stall[1]),
    .xfer_valid  (xfer_valid),
    .first       (xfer_first),
    .mul_valid   (mul_valid),
    .acc_valid   (acc_valid),
    .rnd_valid   (rnd_valid),
    .element     (element),
    .coefficient (coefficient[31:16]),
    .result      (result_value[35:18])
  );

  hss_lane u_lane_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .stall       (lane_stall[2]),
    .xfer_valid  (xfer_valid),
    .first       (xfer_first),
    .mul_valid   (mul_valid),
    .acc_valid   (acc_valid),
    .rnd_valid   (rnd_valid),
    .element     (element),
    .coefficient (coefficient[47:32]),
    .result      (result_value[53:36])
  );

  hss_lane u_lane_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .stall       (lane_stall[3]),
    .xfer_valid  (xfer_valid),
    .first       (xfer_first),
    .mul_valid   (mul_valid),
    .acc_valid   (acc_valid),
    .rnd_valid   (rnd_valid),
    .element     (element),
    .coefficient (coefficient[63:48]),
    .result      (result_value[71:54])
  );

  // Lanes 4 to 7 exist only in the eight-lane build
  if (LANES == 8) begin : g_upper_lanes
    hss_lane u_lane_4 (
      .clk         (clk),
      .scan_en     (scan_en),
      .stall       (lane_stall[4]),
      .xfer_valid  (xfer_valid),
      .first       (xfer_first),
      .mul_valid   (mul_valid),
      .acc_valid   (acc_valid),
      .rnd_valid   (rnd_valid),
      .element     (element),
      .coefficient (coefficient[79:64]),
      .result      (result_value[89:72])
    );

    hss_lane u_lane_5 (
      .clk         (clk),
      .scan_en     (scan_en),
      .stall       (lane_stall[5]),
      .xfer_valid  (xfer_valid),
      .first       (xfer_first),
      .mul_valid   (mul_valid),
      .acc_valid   (acc_valid),
      .rnd_valid   (rnd_valid),
      .element     (element),
      .coefficient (coefficient[95:80]),
      .result      (result_value[107:90])
    );

    hss_lane u_lane_6 (
      .clk         (clk),
      .scan_en     (scan_en),
      .stall       (lane_stall[6]),
      .xfer_valid  (xfer_valid),
      .first       (xfer_first),
      .mul_valid   (mul_valid),
      .acc_valid   (acc_valid),
      .rnd_valid   (rnd_valid),
      .element     (element),
      .coefficient (coefficient[111:96]),
      .result      (result_value[125:108])
    );

    hss_lane u_lane_7 (
      .clk         (clk),
      .scan_en     (scan_en),
      .stall       (lane_stall[7]),
      .xfer_valid  (xfer_valid),
      .first       (xfer_first),
      .mul_valid   (mul_valid),
      .acc_valid   (acc_valid),
      .rnd_valid   (rnd_valid),
      .element     (element),
      .coefficient (coefficient[127:112]),
      .result      (result_value[143:126])
    );
  end

  // SWITCH DETECTION
  hss_switch_detect #(
    .LANES (LANES)
  ) u_switch_detect (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .scan_en         (scan_en),
    .gate_in         (gate_in),
    .gate_strobe     (gate_strobe),
    .start           (start),
    .result_valid    (result_valid),
    .result_pass     (result_pass),
    .result_value    (result_value),
    .threshold_level (threshold_level),
    .threshold_row   (threshold_row),
    .set_map         (set_map),
    .set_index       (set_index),
    .flags           (flags)
  );

  // LINE-HISTORY RING
  hss_ring u_ring (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .run            (run),
    .stall          (ring_stall),
    .start          (start),
    .start_next     (start_next),
    .line_enable    (line_enable),
    .line_enable_written (line_enable_written),
    .step_active    (step_active),
    .line_delay     (line_delay),
    .delay_limit    (delay_limit),
    .written_limit  (written_limit),
    .raise_limit    (raise_limit),
    .raise_fits     (raise_fits),
    .wave_in_valid  (wave_in_valid),
    .wave_in_line   (wave_in_line),
    .wave_in_wave0  (wave_in_wave0),
    .wave_in_wave1  (wave_in_wave1),
    .wave_in_ready  (wave_in_ready),
    .read_slot      (read_slot),
    .read_slot_next (read_slot_next),
    .late_stall     (late_stall),
    .reads_owed     (reads_owed),
    .reload         (reload),
    .wave           (wave),
    .wave_valid     (wave_valid),
    .line_error     (line_error)
  );

  // OUTBOUND WAVES
  hss_wave_out #(
    .LANES (LANES)
  ) u_wave_out (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .line_enable    (line_enable),
    .out_row        (out_row),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .result_value   (result_value),
    .results_due    (results_due),
    .beat_stall     (beat_stall),
    .wave_out_valid (wave_out_valid),
    .wave_out_line  (wave_out_line),
    .wave_out_wave0 (wave_out_wave0),
    .wave_out_wave1 (wave_out_wave1),
    .wave_out_ready (wave_out_ready)
  );

  // PROBE
  hss_probe #(
    .LANES (LANES)
  ) u_probe (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_pass  (result_pass),
    .result_step  (result_step),
    .result_value (result_value),
    .probe_mask   (probe_mask),
    .probe_valid  (probe_valid),
    .probe_data   (probe_data)
  );

  // SCAN
  assign scan_out = 8'b0;

endmodule
