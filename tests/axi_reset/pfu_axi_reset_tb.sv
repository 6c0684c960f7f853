// AXI reset hold-off check: no AXI handshake at or after the fall of axi_rst_n.
`timescale 1ns/1ps
module pfu_axi_reset_tb;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        axi_rst_sync_n;
  logic        awvalid = 1'b0;
  logic        wvalid = 1'b0;
  logic        arvalid = 1'b0;
  logic        awready;
  logic        wready;
  logic        arready;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        holdoff_model;
  int          misses = 0;
  int          cases = 0;
  real         offsets[3] = '{0.2, 0.5, 1.0};  // ns after ready rises

  always #0.66667 axi_clk = ~axi_clk;

  pfu_reset_sync u_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (axi_rst_sync_n)
  );

  pfu_axi_slave u_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_sync_n),
    .core_rst_n    (1'b1),
    .s_axi_awaddr  (12'h004),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (32'h1),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h008),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (1'b0),
    .ack_rdata     (32'h0),
    .ack_err       (1'b0)
  );

  // A handshake counts at an edge where valid and ready are both high. With
  // +holdoff_model the readies are taken as held off by the synchronizer's
  // output, which the specification asks for, to show that the check passes
  // on a design that does it.
  function automatic logic taken(input logic valid, input logic ready);
    return valid && ready && (!holdoff_model || axi_rst_sync_n);
  endfunction

  // ONE CASE
  // Raise a request, wait for its ready, then let axi_rst_n fall at a given
  // offset before the next edge. No handshake may happen at that edge or any
  // later one while the reset lasts.
  task automatic run_case(input logic write, input real offset);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);
    #0.1;
    if (write) begin
      awvalid = 1'b1;
      wvalid = 1'b1;
    end else begin
      arvalid = 1'b1;
    end
    wait ((write ? awready : arready) === 1'b1);
    #(offset);
    axi_rst_n = 1'b0;
    cases++;
    repeat (3) begin
      @(posedge axi_clk);
      if (write ? (taken(awvalid, awready) || taken(wvalid, wready)) : taken(arvalid, arready)) begin
        $display("BENCH FAIL: %s handshake at %0.3f ns, axi_rst_n fell %0.2f ns before the edge",
                 write ? "write" : "read", $realtime, 1.33334 - offset);
        misses++;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    repeat (2) @(posedge axi_clk);
  endtask

  initial begin
    holdoff_model = $test$plusargs("holdoff_model");
    repeat (4) @(posedge axi_clk);
    foreach (offsets[i]) begin
      run_case(1'b1, offsets[i]);
      run_case(1'b0, offsets[i]);
    end
    $display("axi reset: %0d cases, %0d with a handshake in reset", cases, misses);
    if (misses == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
