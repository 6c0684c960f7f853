// One 64x21 routing table macro with its BIST mux and fail flag.
module pfu_sram_1p_64x21 (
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

  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [20:0] macro_wdata;
  logic        mismatch;

  // BIST MUX
  assign macro_ce = bist_sel ? (bist_we | bist_re) : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {21{bist_data}} : wdata;

  // MACRO
  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  assign mismatch = rdata != {21{bist_exp}};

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
  // No reset reaches the wrapper, so the enable is checked from the cycle after
  // it is first known. The forms avoid implication and $isunknown, which some
  // readers of the RTL do not take.
  ce_known: assert property (@(posedge clk) ((^$past(ce)) === 1'bx) || ((^ce) !== 1'bx));
  bist_sel_known: assert property (@(posedge clk) ((^$past(bist_sel)) === 1'bx) || ((^bist_sel) !== 1'bx));
  we_known: assert property (@(posedge clk) (ce !== 1'b1) || ((^we) !== 1'bx));
  addr_known: assert property (@(posedge clk) (ce !== 1'b1) || ((^addr) !== 1'bx));

endmodule
