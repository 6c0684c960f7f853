// One 64x64 buffer bank with its BIST mux and fail flag.
module pfu_sram_2p_64x64 (
  input  logic        clk,

  // FUNCTIONAL PORTS
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,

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

  logic        macro_wen;
  logic        macro_ren;
  logic [5:0]  macro_waddr;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic        mismatch;

  // BIST MUX
  assign macro_wen = bist_sel ? bist_we : wr_en;
  assign macro_ren = bist_sel ? bist_re : rd_en;
  assign macro_waddr = bist_sel ? bist_addr : wr_addr;
  assign macro_raddr = bist_sel ? bist_addr : rd_addr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wr_data;

  // MACRO
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

  // BIST COMPARE
  assign mismatch = rd_data != {64{bist_exp}};

  // Written as an OR rather than an enable, so unknown read data under
  // compare shows as an unknown flag instead of a pass.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail | (bist_cmp & mismatch);
    end
  end

  // CHECKS
  // No reset reaches the wrapper, so an enable is checked from the cycle after
  // it is first known. The forms avoid implication and $isunknown, which some
  // readers of the RTL do not take.
  wr_en_known: assert property (@(posedge clk) ((^$past(wr_en)) === 1'bx) || ((^wr_en) !== 1'bx));
  rd_en_known: assert property (@(posedge clk) ((^$past(rd_en)) === 1'bx) || ((^rd_en) !== 1'bx));
  bist_sel_known: assert property (@(posedge clk) ((^$past(bist_sel)) === 1'bx) || ((^bist_sel) !== 1'bx));
  wr_addr_known: assert property (@(posedge clk) (wr_en !== 1'b1) || ((^wr_addr) !== 1'bx));
  rd_addr_known: assert property (@(posedge clk) (rd_en !== 1'b1) || ((^rd_addr) !== 1'bx));

endmodule
