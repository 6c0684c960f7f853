// One port slice: ingress and egress behind their own slice clock gates.
module pfu_port #(
  parameter int POOL_ENTRIES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,              // low while the core reset is asserted
  input  logic         scan_en,

  // LINK PINS
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [1:0]   rx_class,
  input  logic [255:0] rx_data,
  output logic [2:0]   rx_crd,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [1:0]   tx_class,
  output logic [255:0] tx_data,
  input  logic [2:0]   tx_crd,

  // ALLOCATOR
  output logic [2:0]   push_valid,
  output logic [8:0]   push_egress,
  output logic [5:0]   push_length,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [1:0]   read_class,
  output logic [2:0]   link_credit,
  output logic         pool_return,

  // CROSSBAR
  output logic [259:0] beat_out,
  input  logic         arrive_valid,
  input  logic [1:0]   arrive_class,
  input  logic [1:0]   arrive_length,
  input  logic         arrive_soon,
  input  logic [259:0] arrive_beat,

  // CONTROL REGISTERS
  input  logic         port_enable,
  output logic         enable_eff,
  output logic         ingress_empty,
  input  logic         part_wr,
  input  logic [1:0]   part_class,
  input  logic [5:0]   part_base,
  input  logic [6:0]   part_size,
  output logic         part_done,
  output logic         part_err,
  output logic [17:0]  part_base_all,
  output logic [20:0]  part_size_all,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [5:0]   tbl_addr,
  input  logic [20:0]  tbl_wdata,
  output logic         tbl_done,
  output logic         tbl_err,
  output logic [20:0]  tbl_rdata,
  output logic         drop_beat,
  output logic [3:0]   err_event,

  // MEMORY BIST
  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  output logic [4:0]   bist_fail
);

  // BIST BUS REGISTER
  // One copy per port ahead of the fan-out to its five macros.
  logic       bist_sel_q;
  logic       bist_clear_q;
  logic       bist_we_q;
  logic       bist_re_q;
  logic       bist_cmp_q;
  logic [5:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_exp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_clear_q <= 1'b1;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_cmp_q <= 1'b0;
    end else if ({bist_sel, bist_clear, bist_we, bist_re, bist_cmp}
                 != {bist_sel_q, bist_clear_q, bist_we_q, bist_re_q, bist_cmp_q}) begin
      bist_sel_q <= bist_sel;
      bist_clear_q <= bist_clear;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_cmp_q <= bist_cmp;
    end
    if (bist_sel) begin
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_exp_q <= bist_exp;
    end
  end

  // SLICE CLOCK GATES
  // The gates sit near the clock root, where the clock arrives early, so each enable comes
  // from a flop beside its gate and is computed a cycle ahead. Both open during reset.
  logic ingress_request;
  logic egress_request;
  logic ingress_enable_q;
  logic egress_enable_q;
  logic ingress_clk;
  logic egress_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable_q <= 1'b1;
      egress_enable_q <= 1'b1;
    end else begin
      ingress_enable_q <= ingress_request || bist_sel || bist_sel_q || bist_cmp_q
                          || (bist_clear_q && bist_fail != 5'd0);
      egress_enable_q <= egress_request;
    end
  end

  pfu_clock_gate u_ingress_gate (
    .clk     (clk),
    .en      (ingress_enable_q),
    .test_en (scan_en),
    .gclk    (ingress_clk)
  );

  pfu_clock_gate u_egress_gate (
    .clk     (clk),
    .en      (egress_enable_q),
    .test_en (scan_en),
    .gclk    (egress_clk)
  );

  // INGRESS
  pfu_ingress u_ingress (
    .clk           (clk),
    .gclk          (ingress_clk),
    .rst_n         (rst_n),
    .run           (run),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_class      (rx_class),
    .rx_data       (rx_data),
    .rx_crd        (rx_crd),
    .push_valid    (push_valid),
    .push_egress   (push_egress),
    .push_length   (push_length),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_last     (read_last),
    .read_class    (read_class),
    .beat_out      (beat_out),
    .port_enable   (port_enable),
    .enable_eff    (enable_eff),
    .ingress_empty (ingress_empty),
    .part_wr       (part_wr),
    .part_class    (part_class),
    .part_base     (part_base),
    .part_size     (part_size),
    .part_done     (part_done),
    .part_err      (part_err),
    .part_base_all (part_base_all),
    .part_size_all (part_size_all),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_err       (tbl_err),
    .tbl_rdata     (tbl_rdata),
    .drop_beat     (drop_beat),
    .err_event     (err_event),
    .bist_sel      (bist_sel_q),
    .bist_clear    (bist_clear_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_addr     (bist_addr_q),
    .bist_data     (bist_data_q),
    .bist_cmp      (bist_cmp_q),
    .bist_exp      (bist_exp_q),
    .bist_fail     (bist_fail),
    .clock_request (ingress_request)
  );

  // EGRESS
  pfu_egress #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_egress (
    .clk           (clk),
    .gclk          (egress_clk),
    .rst_n         (rst_n),
    .run           (run),
    .arrive_valid  (arrive_valid),
    .arrive_class  (arrive_class),
    .arrive_length (arrive_length),
    .arrive_soon   (arrive_soon),
    .arrive_beat   (arrive_beat),
    .tx_crd        (tx_crd),
    .tx_valid      (tx_valid),
    .tx_sop        (tx_sop),
    .tx_eop        (tx_eop),
    .tx_class      (tx_class),
    .tx_data       (tx_data),
    .link_credit   (link_credit),
    .pool_return   (pool_return),
    .clock_request (egress_request)
  );

endmodule
