// Configuration and status registers with step-boundary shadows.
module hss_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:2]      access_address,
  input  logic [31:0]      access_data,
  input  logic [3:0]       access_strobe,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_read_data,
  output logic             run,
  output logic             start,
  output logic             start_next,       // start one cycle ahead
  input  logic             step_start,
  input  logic             busy,
  output logic [15:0]      step_period,
  output logic [1:0]       line_enable,
  output logic [1:0]       line_enable_written,
  output logic [15:0]      probe_mask,
  output logic [29:0]      set_map,
  output logic [4*8-1:0]   line_delay,
  output logic [4*2-1:0]   out_row,
  output logic [7:0]       delay_limit,      // 255 minus the largest enabled delay in force
  output logic [7:0]       written_limit,    // same over the configuration as written
  output logic [7:0]       raise_limit,      // same after the line configuration write in check
  input  logic             raise_fits,
  output logic [8*18-1:0]  threshold_level,
  output logic [8*4-1:0]   threshold_row,
  output logic [16*3-1:0]  column_source,
  output logic [16*18-1:0] hold_value,
  output logic             coef_write_valid,
  output logic [11:0]      coef_write_address,
  output logic [31:0]      coef_write_data,
  output logic [3:0]       coef_write_strobe,
  input  logic             coef_write_done,
  input  logic [31:0]      step_count,
  input  logic             overrun,
  input  logic             line_error,
  input  logic [4:0]       set_index,
  input  logic [7:0]       flags,
  output logic [3:0]       state_select,
  input  logic [17:0]      state_value
);

  localparam logic [31:0] HARDWARE_CONFIG = {8'd1, 8'd32, 8'd16, 8'(LANES)};
  localparam logic [29:0] SET_MAP_RESET = 30'h1861_8618;

  // The gates of banks with a reset are held open during reset. Such a bank is otherwise only
  // reset by an edge on rst_n, which a simulation that starts in reset never gives.
  logic resetting;

  assign resetting = ~rst_n;

  // CONFIGURATION STORAGE
  logic [15:0] step_period_config;
  logic [1:0]  line_enable_config;
  logic [15:0] probe_mask_config;
  logic [29:0] set_map_config;
  logic [9:0]  line_end_config [4];
  logic [2:0]  column_source_config [16];
  logic [21:0] threshold_config [8];
  logic [17:0] hold_config [16];

  // STATUS STORAGE
  logic       overrun_flag;
  logic       line_error_flag;
  logic [4:0] latest_set_index;

  // DECODE
  logic [5:0]  index;
  logic        register_page;
  logic        coef_window;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_view;
  logic [30:0] byte_mask;
  logic [30:0] written;
  logic        delay_zero;
  logic        start_command;
  logic        start_refused;
  logic        error;
  logic        register_write;
  logic        line_write;
  logic        coef_write_accept;
  logic        shadow_load;

  assign index = access_address[7:2];
  assign register_page = access_address[15:8] == 8'h00;
  assign coef_window = access_address[15:14] == 2'b01;
  assign state_select = index[3:0];

  always_comb begin
    read_view = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    casez (index)
      6'b000000: begin
        read_view = HARDWARE_CONFIG;
        read_only = 1'b1;
      end
      6'b000001: read_view = {31'b0, run};
      6'b000010: read_view = {8'b0, flags, 3'b0, latest_set_index, 5'b0, line_error_flag, overrun_flag, busy};
      6'b000011: begin
        read_view = step_count;
        read_only = 1'b1;
      end
      6'b000100: read_view = {16'b0, step_period_config};
      6'b000101: read_view = {30'b0, line_enable_config};
      6'b000110: read_view = {16'b0, probe_mask_config};
      6'b000111: read_view = {2'b0, set_map_config};
      6'b0010??: read_view = {22'b0, line_end_config[index[1:0]]};
      6'b00110?: begin
        for (int j = 0; j < 8; j++) begin
          read_view[4*j +: 3] = column_source_config[{index[0], 3'(j)}];
        end
      end
      6'b010???: read_view = {4'b0, threshold_config[index[2:0]][21:18], 6'b0, threshold_config[index[2:0]][17:0]};
      6'b10????: read_view = {14'b0, hold_config[index[3:0]]};
      6'b11????: begin
        read_view = {14'b0, state_value};
        read_only = 1'b1;
      end
      default: mapped = 1'b0;
    endcase
  end

  // Byte strobes merge the write data into the register as it reads now
  assign byte_mask = {{7{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign written = (access_data[30:0] & byte_mask) | (read_view[30:0] & ~byte_mask);

  // ERRORS
  // A zero delay is judged on the LINE_END register that the index selects, merged with the write data as
  // `written` merges it, but without the whole read view: every register write enable waits on this error, and
  // the read view's mux in front of it took 3 ns of the APB crossing's one-period bound.
  logic [7:0] line_end_written;

  assign line_end_written = (access_data[7:0] & byte_mask[7:0]) | (line_end_config[index[1:0]][7:0] & ~byte_mask[7:0]);
  assign delay_zero = (index[5:2] == 4'b0010) & (line_end_written == 8'd0);
  assign start_command = (index == 6'd1) & access_strobe[0] & access_data[1];
  assign start_refused = start_command & (busy | step_start);

  always_comb begin
    if (coef_window) begin
      error = ~access_write;
    end else if (!register_page || !mapped) begin
      error = 1'b1;
    end else if (access_write) begin
      error = read_only | delay_zero | start_refused;
    end else begin
      error = 1'b0;
    end
  end

  assign line_write = access_valid & access_write & register_page & ((index == 6'd5) | (index[5:2] == 4'b0010));
  assign register_write = access_valid & access_write & register_page & ~error & ~line_write;
  assign coef_write_accept = access_valid & access_write & coef_window;

  // LINE CONFIGURATION CHECK
  // A write to LINE_ENABLE or LINE_END_k completes one cycle after it arrives. The first cycle
  // registers the largest enabled delay as it would be after the write, and the second refuses a
  // raise that the ring cannot hold and commits the write otherwise.
  logic       line_check_q;
  logic       line_check_error_q;
  logic [1:0] enable_after;
  logic [7:0] delay_after [4];
  logic [7:0] largest_after;
  logic       raise;
  logic       line_refused;
  logic       line_commit;

  // The largest is taken over the four masked delays as a tree of two levels, not a chain of four compares,
  // which kept this APB crossing path within one compute period.
  logic [7:0] enabled_after [4];
  logic [7:0] larger_after [2];

  always_comb begin
    enable_after = line_enable_config;
    if (index == 6'd5 && access_strobe[0]) begin
      enable_after = access_data[1:0];
    end
    for (int k = 0; k < 4; k++) begin
      delay_after[k] = line_end_config[k][7:0];
      if (index == 6'(8 + k) && access_strobe[0]) begin
        delay_after[k] = access_data[7:0];
      end
      enabled_after[k] = enable_after[k/2] ? delay_after[k] : 8'd0;
    end
    for (int h = 0; h < 2; h++) begin
      larger_after[h] = (enabled_after[2*h + 1] > enabled_after[2*h]) ? enabled_after[2*h + 1] : enabled_after[2*h];
    end
    largest_after = (larger_after[1] > larger_after[0]) ? larger_after[1] : larger_after[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_check_q <= 1'b0;
      line_check_error_q <= 1'b0;
      raise_limit <= 8'd255;
    end else begin
      line_check_q <= line_write;
      if (line_write) begin
        line_check_error_q <= error;
        raise_limit <= ~largest_after;
      end
    end
  end

  // A lower limit means a larger delay
  assign raise = raise_limit < written_limit;
  assign line_refused = line_check_error_q | (raise & ~raise_fits);
  assign line_commit = line_check_q & ~line_refused;

  // Kept equal to 255 minus the largest enabled delay of the configuration registers, so the
  // ready bound never computes that maximum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_limit <= 8'd255;
    end else if (line_commit) begin
      written_limit <= raise_limit;
    end
  end

  // ACCESS RESPONSE
  assign access_done = (access_valid & ~coef_write_accept & ~line_write) | coef_write_done | line_check_q;
  assign access_error = line_check_q ? line_refused : (access_valid & error);
  assign access_read_data = (access_write | error) ? 32'b0 : read_view;

  // CONTROL AND STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      start <= 1'b0;
      overrun_flag <= 1'b0;
      line_error_flag <= 1'b0;
    end else begin
      if (register_write && index == 6'd1 && access_strobe[0]) begin
        run <= access_data[0];
      end
      start <= start_next;
      if (register_write && index == 6'd2 && access_strobe[0]) begin
        overrun_flag <= overrun | (overrun_flag & ~access_data[1]);
        line_error_flag <= line_error | (line_error_flag & ~access_data[2]);
      end else begin
        overrun_flag <= overrun | overrun_flag;
        line_error_flag <= line_error | line_error_flag;
      end
    end
  end

  logic status_clk;

  hss_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (step_start | resetting),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_set_index <= '0;
    end else begin
      latest_set_index <= set_index;
    end
  end

  // CONFIGURATION WRITES
  logic [3:0]  single_clk;
  logic [3:0]  line_end_clk;
  logic [1:0]  column_source_clk;
  logic [7:0]  threshold_clk;
  logic [15:0] hold_clk;

  hss_clock_gate u_step_period_gate (
    .clk         (clk),
    .enable      ((register_write & (index == 6'd4)) | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_clk[0])
  );

  hss_clock_gate u_line_enable_gate (
    .clk         (clk),
    .enable      ((line_commit & (index == 6'd5)) | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_clk[1])
  );

  hss_clock_gate u_probe_mask_gate (
    .clk         (clk),
    .enable      ((register_write & (index == 6'd6)) | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_clk[2])
  );

  hss_clock_gate u_set_map_gate (
    .clk         (clk),
    .enable      ((register_write & (index == 6'd7)) | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_clk[3])
  );

  always_ff @(posedge single_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      step_period_config <= '0;
    end else begin
      step_period_config <= written[15:0];
    end
  end

  always_ff @(posedge single_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      line_enable_config <= '0;
    end else begin
      line_enable_config <= written[1:0];
    end
  end

  always_ff @(posedge single_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      probe_mask_config <= '0;
    end else begin
      probe_mask_config <= written[15:0];
    end
  end

  always_ff @(posedge single_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      set_map_config <= SET_MAP_RESET;
    end else begin
      set_map_config <= written[29:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_line_end
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      ((line_commit & (index == 6'(8 + k))) | resetting),
      .test_enable (scan_en),
      .gated_clk   (line_end_clk[k])
    );

    logic [9:0] stored;

    always_ff @(posedge line_end_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= {2'(k), 8'd1};
      end else begin
        stored <= written[9:0];
      end
    end

    assign line_end_config[k] = stored;
  end

  for (genvar h = 0; h < 2; h++) begin : g_column_source
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write & (index == 6'(12 + h))) | resetting),
      .test_enable (scan_en),
      .gated_clk   (column_source_clk[h])
    );

    for (genvar j = 0; j < 8; j++) begin : g_field
      logic [2:0] stored;

      always_ff @(posedge column_source_clk[h] or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= written[4*j +: 3];
        end
      end

      assign column_source_config[8*h + j] = stored;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_threshold
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write & (index == 6'(16 + i))) | resetting),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk[i])
    );

    logic [21:0] stored;

    always_ff @(posedge threshold_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {written[27:24], written[17:0]};
      end
    end

    assign threshold_config[i] = stored;
  end

  for (genvar c = 0; c < 16; c++) begin : g_hold
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      ((register_write & (index == 6'(32 + c))) | resetting),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[c])
    );

    logic [17:0] stored;

    always_ff @(posedge hold_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= written[17:0];
      end
    end

    assign hold_config[c] = stored;
  end

  // SHADOWS
  // A start command loads the shadows one cycle ahead of the start pulse, so the
  // sequencer already sees them when it acts on start.
  assign start_next = register_write & start_command;
  assign shadow_load = step_start | start_next;

  assign line_enable_written = line_enable_config;

  // SET_MAP has no shadow because it is only read in the step-start cycle, which is
  // exactly when a shadow would capture it.
  assign set_map = set_map_config;

  logic [2:0]  single_shadow_clk;
  logic [3:0]  line_end_shadow_clk;
  logic [1:0]  column_source_shadow_clk;
  logic [7:0]  threshold_shadow_clk;
  logic [15:0] hold_shadow_clk;

  hss_clock_gate u_step_period_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_shadow_clk[0])
  );

  hss_clock_gate u_line_enable_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_shadow_clk[1])
  );

  hss_clock_gate u_probe_mask_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (single_shadow_clk[2])
  );

  always_ff @(posedge single_shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      step_period <= '0;
    end else begin
      step_period <= step_period_config;
    end
  end

  always_ff @(posedge single_shadow_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      line_enable <= '0;
    end else begin
      line_enable <= line_enable_config;
    end
  end

  always_ff @(posedge single_shadow_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      probe_mask <= '0;
    end else begin
      probe_mask <= probe_mask_config;
    end
  end

  // The limit is loaded with the shadows it describes. Taking it from the shadows a cycle later
  // would leave a cycle in which a lowered written limit and the old limit in force both
  // allow a set that the newly loaded delays still need.
  always_ff @(posedge single_shadow_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      delay_limit <= 8'd255;
    end else begin
      delay_limit <= written_limit;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_line_end_shadow
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (line_end_shadow_clk[k])
    );

    logic [9:0] shadow;

    always_ff @(posedge line_end_shadow_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= {2'(k), 8'd1};
      end else begin
        shadow <= line_end_config[k];
      end
    end

    assign line_delay[8*k +: 8] = shadow[7:0];
    assign out_row[2*k +: 2] = shadow[9:8];
  end

  for (genvar h = 0; h < 2; h++) begin : g_column_source_shadow
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (column_source_shadow_clk[h])
    );

    for (genvar j = 0; j < 8; j++) begin : g_field
      logic [2:0] shadow;

      always_ff @(posedge column_source_shadow_clk[h] or negedge rst_n) begin
        if (!rst_n) begin
          shadow <= '0;
        end else begin
          shadow <= column_source_config[8*h + j];
        end
      end

      assign column_source[3*(8*h + j) +: 3] = shadow;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_threshold_shadow
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (threshold_shadow_clk[i])
    );

    logic [21:0] shadow;

    always_ff @(posedge threshold_shadow_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else begin
        shadow <= threshold_config[i];
      end
    end

    assign threshold_level[18*i +: 18] = shadow[17:0];
    assign threshold_row[4*i +: 4] = shadow[21:18];
  end

  for (genvar c = 0; c < 16; c++) begin : g_hold_shadow
    hss_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (hold_shadow_clk[c])
    );

    logic [17:0] shadow;

    always_ff @(posedge hold_shadow_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else begin
        shadow <= hold_config[c];
      end
    end

    assign hold_value[18*c +: 18] = shadow;
  end

  // COEFFICIENT WRITE
  logic coef_clk;

  hss_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_write_accept),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_write_address <= access_address[13:2];
    coef_write_data <= access_data;
    coef_write_strobe <= access_strobe;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_valid <= 1'b0;
    end else begin
      coef_write_valid <= coef_write_accept | (coef_write_valid & ~coef_write_done);
    end
  end

endmodule
