module apb4_port_rules (
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [15:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0]  apb_pstrb,
  input logic [2:0]  apb_pprot,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  logic access_phase;
  logic completing;

  assign access_phase = apb_psel & apb_penable;
  assign completing = access_phase & apb_pready;

  // SLAVE
  pready_in_access: assert property (@(posedge apb_clk) disable iff (!apb_rst_n) apb_pready |-> access_phase)
    else $error("apb_pready is high outside an access phase");

  pslverr_in_access: assert property (@(posedge apb_clk) disable iff (!apb_rst_n) apb_pslverr |-> access_phase)
    else $error("apb_pslverr is high outside an access phase");

  // MASTER
  // A selected cycle that does not complete the transfer is followed by an access phase with the same request
  request_held: assert property (@(posedge apb_clk) disable iff (!apb_rst_n)
                                 apb_psel && !completing |=> access_phase && $stable(apb_pwrite) && $stable(apb_paddr)
                                 && $stable(apb_pwdata) && $stable(apb_pstrb) && $stable(apb_pprot))
    else $error("the APB request changed or was withdrawn before apb_pready");

endmodule
