// Deterministic stand-in for the SRAM macro, the same on both sides of an equivalence proof.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= A_DIN ^ {55'b0, A_ADDR} ^ {A_BM[31:0], 32'b0} ^ {63'b0, A_WEN};
    end
  end

endmodule
