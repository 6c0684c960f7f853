// Routing table of one port, 64 entries of 21 bits.
module pfu_route_table (
  input  logic        clk,

  // FUNCTIONAL PORTS
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata,

  // BIST BUS
  input  logic        bist_sel,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  output logic        bist_fail
);

  pfu_sram_1p_64x21 u_sram (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_fail  (bist_fail)
  );

endmodule
