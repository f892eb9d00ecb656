module arraytest_top;

  huahine_sss_tb bench ();

  // SEGMENTS AND CLOCK COUNTS
  int segment = 0;
  longint clk_cycles = 0;
  longint apb_cycles = 0;

  always @(posedge bench.clk) begin
    clk_cycles++;
    if (bench.dut.start) begin
      segment++;
      $display("ARRAY SEGMENT %0d %0d %0d", segment, clk_cycles, apb_cycles);
    end
  end

  always @(posedge bench.apb_clk) apb_cycles++;

  final $display("ARRAY END %0d %0d", clk_cycles, apb_cycles);

  // STUCK CELL
  // The cell is forced between the edges, so a write lands first and every later read sees the stuck value.
  int fault_sram = -1;
  int fault_word = 0;
  int fault_bit = 0;
  int fault_value = 0;

  initial begin
    void'($value$plusargs("fault_sram=%d", fault_sram));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (fault_sram >= 0)
      $display("ARRAY FAULT sram %0d word %0d bit %0d stuck at %0d", fault_sram, fault_word, fault_bit, fault_value);
  end

  always @(negedge bench.clk) begin
    case (fault_sram)
      0: bench.dut.u_coef_store.u_sram_w0_d0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] =
           1'(fault_value);
      1: bench.dut.u_coef_store.u_sram_w1_d0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] =
           1'(fault_value);
      2: bench.dut.u_coef_store.u_sram_w0_d1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] =
           1'(fault_value);
      3: bench.dut.u_coef_store.u_sram_w1_d1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] =
           1'(fault_value);
      4: bench.dut.u_ring.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = 1'(fault_value);
      default: ;
    endcase
  end

  // READS AT THE MACRO PINS
  arraytest_monitor #(.NAME("u_coef_store.u_sram_w0_d0")) u_monitor_w0_d0 (
    .clk     (bench.dut.u_coef_store.u_sram_w0_d0.u_macro.A_CLK),
    .men     (bench.dut.u_coef_store.u_sram_w0_d0.u_macro.A_MEN),
    .wen     (bench.dut.u_coef_store.u_sram_w0_d0.u_macro.A_WEN),
    .ren     (bench.dut.u_coef_store.u_sram_w0_d0.u_macro.A_REN),
    .address (bench.dut.u_coef_store.u_sram_w0_d0.u_macro.A_ADDR),
    .dout    (bench.dut.u_coef_store.u_sram_w0_d0.u_macro.A_DOUT),
    .segment (segment)
  );

  arraytest_monitor #(.NAME("u_coef_store.u_sram_w1_d0")) u_monitor_w1_d0 (
    .clk     (bench.dut.u_coef_store.u_sram_w1_d0.u_macro.A_CLK),
    .men     (bench.dut.u_coef_store.u_sram_w1_d0.u_macro.A_MEN),
    .wen     (bench.dut.u_coef_store.u_sram_w1_d0.u_macro.A_WEN),
    .ren     (bench.dut.u_coef_store.u_sram_w1_d0.u_macro.A_REN),
    .address (bench.dut.u_coef_store.u_sram_w1_d0.u_macro.A_ADDR),
    .dout    (bench.dut.u_coef_store.u_sram_w1_d0.u_macro.A_DOUT),
    .segment (segment)
  );

  arraytest_monitor #(.NAME("u_coef_store.u_sram_w0_d1")) u_monitor_w0_d1 (
    .clk     (bench.dut.u_coef_store.u_sram_w0_d1.u_macro.A_CLK),
    .men     (bench.dut.u_coef_store.u_sram_w0_d1.u_macro.A_MEN),
    .wen     (bench.dut.u_coef_store.u_sram_w0_d1.u_macro.A_WEN),
    .ren     (bench.dut.u_coef_store.u_sram_w0_d1.u_macro.A_REN),
    .address (bench.dut.u_coef_store.u_sram_w0_d1.u_macro.A_ADDR),
    .dout    (bench.dut.u_coef_store.u_sram_w0_d1.u_macro.A_DOUT),
    .segment (segment)
  );

  arraytest_monitor #(.NAME("u_coef_store.u_sram_w1_d1")) u_monitor_w1_d1 (
    .clk     (bench.dut.u_coef_store.u_sram_w1_d1.u_macro.A_CLK),
    .men     (bench.dut.u_coef_store.u_sram_w1_d1.u_macro.A_MEN),
    .wen     (bench.dut.u_coef_store.u_sram_w1_d1.u_macro.A_WEN),
    .ren     (bench.dut.u_coef_store.u_sram_w1_d1.u_macro.A_REN),
    .address (bench.dut.u_coef_store.u_sram_w1_d1.u_macro.A_ADDR),
    .dout    (bench.dut.u_coef_store.u_sram_w1_d1.u_macro.A_DOUT),
    .segment (segment)
  );

  arraytest_monitor #(.NAME("u_ring.u_sram")) u_monitor_ring (
    .clk     (bench.dut.u_ring.u_sram.u_macro.A_CLK),
    .men     (bench.dut.u_ring.u_sram.u_macro.A_MEN),
    .wen     (bench.dut.u_ring.u_sram.u_macro.A_WEN),
    .ren     (bench.dut.u_ring.u_sram.u_macro.A_REN),
    .address (bench.dut.u_ring.u_sram.u_macro.A_ADDR),
    .dout    (bench.dut.u_ring.u_sram.u_macro.A_DOUT),
    .segment (segment)
  );

endmodule

module arraytest_monitor #(
  parameter string NAME = ""
) (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [8:0]  address,
  input logic [63:0] dout,
  input int          segment
);

  logic       read_q = 1'b0;
  logic [8:0] address_q;
  int         segment_q;

  // A read is taken at the rising edge and its data is stable on A_DOUT by the falling edge
  always @(posedge clk) begin
    read_q <= men & ren & ~wen;
    address_q <= address;
    segment_q <= segment;
  end

  always @(negedge clk) begin
    if (read_q) $display("ARRAY READ %s %0d %0d %016h", NAME, segment_q, address_q, dout);
  end

endmodule
