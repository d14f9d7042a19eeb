module sru_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clk;
  logic access;

  // enables held off in reset, clock open in reset
  assign access = ce & rst_n;

  sru_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (we & access),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
