// Double-buffered state vector with the column broadcast and the next-vector select.
module hss_state_vector #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                swap,           // edge after the last pass's write-back
  input  logic                reload,         // incident waves read after a halt
  input  logic [16*18-1:0]    hold_value,
  input  logic [16*3-1:0]     column_source,
  input  logic                result_valid,
  input  logic [1:0]          result_pass,
  input  logic [LANES*18-1:0] result_value,
  input  logic [4*18-1:0]     wave,           // incident waves for the next step
  input  logic [3:0]          wave_valid,
  input  logic [3:0]          element_column,
  output logic [17:0]         element,
  input  logic [3:0]          state_select,
  output logic [17:0]         state_value
);

  localparam int PASSES = 16 / LANES;

  // BACK BUFFER
  logic [17:0] back_q [16];

  for (genvar p = 0; p < PASSES; p++) begin : g_back
    logic                back_enable;
    logic                back_clk;
    logic [LANES*18-1:0] rows_q;

    assign back_enable = result_valid & (result_pass == p);

    hss_clock_gate u_back_gate (
      .clk         (clk),
      .enable      (back_enable),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk) begin
      rows_q <= result_value;
    end

    for (genvar k = 0; k < LANES; k++) begin : g_row
      assign back_q[p*LANES+k] = rows_q[18*k +: 18];
    end
  end

  // NEXT VECTOR
  logic [17:0] next_entry [16];

  for (genvar c = 0; c < 16; c++) begin : g_next
    logic [2:0]  source;
    logic [1:0]  line_end;
    logic [17:0] incident;

    assign source = column_source[3*c +: 3];
    assign line_end = source[1:0];
    assign incident = wave_valid[line_end] ? wave[18*line_end +: 18] : 18'b0;

    always_comb begin
      if (start) begin
        next_entry[c] = hold_value[18*c +: 18];
      end else if (source[2]) begin
        next_entry[c] = incident;
      end else if (source[1]) begin
        next_entry[c] = 18'b0;
      end else if (source[0]) begin
        next_entry[c] = hold_value[18*c +: 18];
      end else begin
        next_entry[c] = back_q[c];
      end
    end
  end

  // FRONT BUFFER
  logic [17:0] front_q [16];
  logic        front_clk;

  hss_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (start | swap | reload),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  // STATE_c reads zero after reset, so the front buffer has one
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        front_q[c] <= 18'b0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        front_q[c] <= next_entry[c];
      end
    end
  end

  // COLUMN BROADCAST
  assign element = front_q[element_column];

  // REGISTER READ
  assign state_value = front_q[state_select];

endmodule
