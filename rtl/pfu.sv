// Top of the CCIX port-to-port forwarding unit.
module pfu #(
  parameter int POOL_ENTRIES = 7
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Read only by the scan chains, which are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         l0_rx_valid,
  input  logic         l0_rx_sop,
  input  logic         l0_rx_eop,
  input  logic [1:0]   l0_rx_class,
  input  logic [255:0] l0_rx_data,
  output logic [2:0]   l0_rx_crd,
  output logic         l0_tx_valid,
  output logic         l0_tx_sop,
  output logic         l0_tx_eop,
  output logic [1:0]   l0_tx_class,
  output logic [255:0] l0_tx_data,
  input  logic [2:0]   l0_tx_crd,

  input  logic         l1_rx_valid,
  input  logic         l1_rx_sop,
  input  logic         l1_rx_eop,
  input  logic [1:0]   l1_rx_class,
  input  logic [255:0] l1_rx_data,
  output logic [2:0]   l1_rx_crd,
  output logic         l1_tx_valid,
  output logic         l1_tx_sop,
  output logic         l1_tx_eop,
  output logic [1:0]   l1_tx_class,
  output logic [255:0] l1_tx_data,
  input  logic [2:0]   l1_tx_crd,

  input  logic         l2_rx_valid,
  input  logic         l2_rx_sop,
  input  logic         l2_rx_eop,
  input  logic [1:0]   l2_rx_class,
  input  logic [255:0] l2_rx_data,
  output logic [2:0]   l2_rx_crd,
  output logic         l2_tx_valid,
  output logic         l2_tx_sop,
  output logic         l2_tx_eop,
  output logic [1:0]   l2_tx_class,
  output logic [255:0] l2_tx_data,
  input  logic [2:0]   l2_tx_crd,

  input  logic         l3_rx_valid,
  input  logic         l3_rx_sop,
  input  logic         l3_rx_eop,
  input  logic [1:0]   l3_rx_class,
  input  logic [255:0] l3_rx_data,
  output logic [2:0]   l3_rx_crd,
  output logic         l3_tx_valid,
  output logic         l3_tx_sop,
  output logic         l3_tx_eop,
  output logic [1:0]   l3_tx_class,
  output logic [255:0] l3_tx_data,
  input  logic [2:0]   l3_tx_crd,

  input  logic         fab_rx_valid,
  input  logic         fab_rx_sop,
  input  logic         fab_rx_eop,
  input  logic [1:0]   fab_rx_class,
  input  logic [255:0] fab_rx_data,
  output logic [2:0]   fab_rx_crd,
  output logic         fab_tx_valid,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [1:0]   fab_tx_class,
  output logic [255:0] fab_tx_data,
  input  logic [2:0]   fab_tx_crd,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  localparam int PORTS = 5;

  assign scan_out = '0;

  // CORE RESET
  // The synchronizer output stops credit return, tx and credit capture at once. The pipelined
  // copies reset the logic, and the stops are lifted three cycles after the last copy is
  // released, so P_tx_crd is counted from the eighth clk edge after rst_n rises. The AXI side
  // takes the control copy, a clk register, so its view of the core reset never changes
  // between axi_clk edges.
  logic       core_rst_sync_n;
  logic       reset_stage_q;
  logic [4:0] port_reset_q;
  logic       switch_reset_q;
  logic       control_reset_q;
  logic [2:0] release_q;
  logic       run;

  pfu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_q <= core_rst_sync_n;
    port_reset_q <= {PORTS{reset_stage_q}};
    switch_reset_q <= reset_stage_q;
    control_reset_q <= reset_stage_q;
    if (!core_rst_sync_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[1:0], switch_reset_q};
    end
  end

  assign run = core_rst_sync_n && release_q[2];

  // AXI RESET
  logic axi_rst_sync_n;

  pfu_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_sync_n)
  );

  // PIN GROUPS
  logic         rx_valid [PORTS];
  logic         rx_sop [PORTS];
  logic         rx_eop [PORTS];
  logic [1:0]   rx_class [PORTS];
  logic [255:0] rx_data [PORTS];
  logic [2:0]   rx_crd [PORTS];
  logic         tx_valid [PORTS];
  logic         tx_sop [PORTS];
  logic         tx_eop [PORTS];
  logic [1:0]   tx_class [PORTS];
  logic [255:0] tx_data [PORTS];
  logic [2:0]   tx_crd [PORTS];

  assign rx_valid[0] = l0_rx_valid;
  assign rx_sop[0] = l0_rx_sop;
  assign rx_eop[0] = l0_rx_eop;
  assign rx_class[0] = l0_rx_class;
  assign rx_data[0] = l0_rx_data;
  assign tx_crd[0] = l0_tx_crd;
  assign l0_rx_crd = rx_crd[0];
  assign l0_tx_valid = tx_valid[0];
  assign l0_tx_sop = tx_sop[0];
  assign l0_tx_eop = tx_eop[0];
  assign l0_tx_class = tx_class[0];
  assign l0_tx_data = tx_data[0];

  assign rx_valid[1] = l1_rx_valid;
  assign rx_sop[1] = l1_rx_sop;
  assign rx_eop[1] = l1_rx_eop;
  assign rx_class[1] = l1_rx_class;
  assign rx_data[1] = l1_rx_data;
  assign tx_crd[1] = l1_tx_crd;
  assign l1_rx_crd = rx_crd[1];
  assign l1_tx_valid = tx_valid[1];
  assign l1_tx_sop = tx_sop[1];
  assign l1_tx_eop = tx_eop[1];
  assign l1_tx_class = tx_class[1];
  assign l1_tx_data = tx_data[1];

  assign rx_valid[2] = l2_rx_valid;
  assign rx_sop[2] = l2_rx_sop;
  assign rx_eop[2] = l2_rx_eop;
  assign rx_class[2] = l2_rx_class;
  assign rx_data[2] = l2_rx_data;
  assign tx_crd[2] = l2_tx_crd;
  assign l2_rx_crd = rx_crd[2];
  assign l2_tx_valid = tx_valid[2];
  assign l2_tx_sop = tx_sop[2];
  assign l2_tx_eop = tx_eop[2];
  assign l2_tx_class = tx_class[2];
  assign l2_tx_data = tx_data[2];

  assign rx_valid[3] = l3_rx_valid;
  assign rx_sop[3] = l3_rx_sop;
  assign rx_eop[3] = l3_rx_eop;
  assign rx_class[3] = l3_rx_class;
  assign rx_data[3] = l3_rx_data;
  assign tx_crd[3] = l3_tx_crd;
  assign l3_rx_crd = rx_crd[3];
  assign l3_tx_valid = tx_valid[3];
  assign l3_tx_sop = tx_sop[3];
  assign l3_tx_eop = tx_eop[3];
  assign l3_tx_class = tx_class[3];
  assign l3_tx_data = tx_data[3];

  assign rx_valid[4] = fab_rx_valid;
  assign rx_sop[4] = fab_rx_sop;
  assign rx_eop[4] = fab_rx_eop;
  assign rx_class[4] = fab_rx_class;
  assign rx_data[4] = fab_rx_data;
  assign tx_crd[4] = fab_tx_crd;
  assign fab_rx_crd = rx_crd[4];
  assign fab_tx_valid = tx_valid[4];
  assign fab_tx_sop = tx_sop[4];
  assign fab_tx_eop = tx_eop[4];
  assign fab_tx_class = tx_class[4];
  assign fab_tx_data = tx_data[4];
  // PORT BUSES
  logic [14:0]   push_valid;
  logic [44:0]   push_egress;
  logic [29:0]   push_length;
  logic [4:0]    read_valid;
  logic [4:0]    read_first;
  logic [4:0]    read_last;
  logic [9:0]    read_class;
  logic [14:0]   link_credit;
  logic [4:0]    pool_return;
  logic [4:0]    grant_valid;
  logic [24:0]   grant_select;
  logic [9:0]    grant_class;
  logic [9:0]    grant_length;
  logic [4:0]    egress_idle;
  logic [1299:0] beat_in;
  logic [1299:0] beat_out;
  logic [4:0]    arrive_valid;
  logic [9:0]    arrive_class;
  logic [9:0]    arrive_length;
  logic [4:0]    arrive_soon;

  logic [4:0]    port_enable;
  logic [4:0]    enable_eff;
  logic [4:0]    ingress_empty;
  logic [4:0]    part_wr;
  logic [9:0]    part_class;
  logic [29:0]   part_base;
  logic [34:0]   part_size;
  logic [4:0]    part_done;
  logic [4:0]    part_err;
  logic [89:0]   part_base_all;
  logic [104:0]  part_size_all;
  logic [4:0]    tbl_req;
  logic [4:0]    tbl_we;
  logic [29:0]   tbl_addr;
  logic [104:0]  tbl_wdata;
  logic [4:0]    tbl_done;
  logic [4:0]    tbl_err;
  logic [104:0]  tbl_rdata;
  logic [4:0]    drop_beat;
  logic [19:0]   err_event;

  logic          bist_start;
  logic          bist_busy;
  logic          bist_done;
  logic          bist_fail_any;
  logic [24:0]   bist_fail_mask;
  logic          bist_sel;
  logic          bist_clear;
  logic          bist_we;
  logic          bist_re;
  logic [5:0]    bist_addr;
  logic          bist_data;
  logic          bist_cmp;
  logic          bist_exp;
  logic [24:0]   bist_fail;

  // PORT SLICES
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    pfu_port #(
      .POOL_ENTRIES (POOL_ENTRIES)
    ) u_port (
      .clk           (clk),
      .rst_n         (port_reset_q[p]),
      .run           (run),
      .scan_en       (scan_en),
      .rx_valid      (rx_valid[p]),
      .rx_sop        (rx_sop[p]),
      .rx_eop        (rx_eop[p]),
      .rx_class      (rx_class[p]),
      .rx_data       (rx_data[p]),
      .rx_crd        (rx_crd[p]),
      .tx_valid      (tx_valid[p]),
      .tx_sop        (tx_sop[p]),
      .tx_eop        (tx_eop[p]),
      .tx_class      (tx_class[p]),
      .tx_data       (tx_data[p]),
      .tx_crd        (tx_crd[p]),
      .push_valid    (push_valid[3*p +: 3]),
      .push_egress   (push_egress[9*p +: 9]),
      .push_length   (push_length[6*p +: 6]),
      .read_valid    (read_valid[p]),
      .read_first    (read_first[p]),
      .read_last     (read_last[p]),
      .read_class    (read_class[2*p +: 2]),
      .link_credit   (link_credit[3*p +: 3]),
      .pool_return   (pool_return[p]),
      .beat_out      (beat_in[260*p +: 260]),
      .arrive_valid  (arrive_valid[p]),
      .arrive_class  (arrive_class[2*p +: 2]),
      .arrive_length (arrive_length[2*p +: 2]),
      .arrive_soon   (arrive_soon[p]),
      .arrive_beat   (beat_out[260*p +: 260]),
      .port_enable   (port_enable[p]),
      .enable_eff    (enable_eff[p]),
      .ingress_empty (ingress_empty[p]),
      .part_wr       (part_wr[p]),
      .part_class    (part_class[2*p +: 2]),
      .part_base     (part_base[6*p +: 6]),
      .part_size     (part_size[7*p +: 7]),
      .part_done     (part_done[p]),
      .part_err      (part_err[p]),
      .part_base_all (part_base_all[18*p +: 18]),
      .part_size_all (part_size_all[21*p +: 21]),
      .tbl_req       (tbl_req[p]),
      .tbl_we        (tbl_we[p]),
      .tbl_addr      (tbl_addr[6*p +: 6]),
      .tbl_wdata     (tbl_wdata[21*p +: 21]),
      .tbl_done      (tbl_done[p]),
      .tbl_err       (tbl_err[p]),
      .tbl_rdata     (tbl_rdata[21*p +: 21]),
      .drop_beat     (drop_beat[p]),
      .err_event     (err_event[4*p +: 4]),
      .bist_sel      (bist_sel),
      .bist_clear    (bist_clear),
      .bist_we       (bist_we),
      .bist_re       (bist_re),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_cmp      (bist_cmp),
      .bist_exp      (bist_exp),
      .bist_fail     (bist_fail[5*p +: 5])
    );
  end

  // ALLOCATOR AND CROSSBAR
  pfu_allocator #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_allocator (
    .clk          (clk),
    .rst_n        (switch_reset_q),
    .run          (run),
    .push_valid   (push_valid),
    .push_egress  (push_egress),
    .push_length  (push_length),
    .pool_return  (pool_return),
    .link_credit  (link_credit),
    .read_valid   (read_valid),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_class   (read_class),
    .grant_valid  (grant_valid),
    .grant_select (grant_select),
    .grant_class  (grant_class),
    .grant_length (grant_length),
    .egress_idle  (egress_idle)
  );

  pfu_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (switch_reset_q),
    .run           (run),
    .grant_valid   (grant_valid),
    .grant_select  (grant_select),
    .grant_class   (grant_class),
    .grant_length  (grant_length),
    .beat_in       (beat_in),
    .beat_out      (beat_out),
    .arrive_valid  (arrive_valid),
    .arrive_class  (arrive_class),
    .arrive_length (arrive_length),
    .arrive_soon   (arrive_soon)
  );

  // CONTROL
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;

  pfu_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_sync_n),
    .core_rst_n    (control_reset_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err)
  );

  // The egress is empty once its pool credits are all back, which covers beats still on
  // their way through the crossbar.
  pfu_csr #(
    .POOL_ENTRIES (POOL_ENTRIES)
  ) u_csr (
    .clk            (clk),
    .rst_n          (control_reset_q),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err),
    .port_enable    (port_enable),
    .enable_eff     (enable_eff),
    .ingress_empty  (ingress_empty),
    .egress_empty   (egress_idle),
    .part_wr        (part_wr),
    .part_class     (part_class),
    .part_base      (part_base),
    .part_size      (part_size),
    .part_done      (part_done),
    .part_err       (part_err),
    .part_base_all  (part_base_all),
    .part_size_all  (part_size_all),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_err        (tbl_err),
    .tbl_rdata      (tbl_rdata),
    .drop_beat      (drop_beat),
    .err_event      (err_event),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail_any  (bist_fail_any),
    .bist_fail_mask (bist_fail_mask)
  );

  pfu_mbist u_mbist (
    .clk            (clk),
    .rst_n          (control_reset_q),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail_any  (bist_fail_any),
    .bist_fail_mask (bist_fail_mask),
    .bist_sel       (bist_sel),
    .bist_clear     (bist_clear),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_exp       (bist_exp),
    .bist_fail      (bist_fail)
  );

endmodule
