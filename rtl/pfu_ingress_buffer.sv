// Ingress buffer of four 64x64 banks, one 256-bit beat per entry.
module pfu_ingress_buffer (
  input  logic         clk,

  // FUNCTIONAL PORTS
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,

  // BIST BUS
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  output logic [3:0]   bist_fail
);

  // Bank b holds data bits [64b+63:64b]
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pfu_sram_2p_64x64 u_sram (
      .clk        (clk),
      .wr_en      (wr_en),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data[64*bank +: 64]),
      .rd_en      (rd_en),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data[64*bank +: 64]),
      .bist_sel   (bist_sel),
      .bist_clear (bist_clear),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_cmp   (bist_cmp),
      .bist_exp   (bist_exp),
      .bist_fail  (bist_fail[bank])
    );
  end

endmodule
