// AXI reset hold-off check: every AXI ready and valid is low at each axi_clk edge while axi_rst_n is low.
`timescale 1ns/1ps
module pfu_axi_reset_tb;
  realtime     half_period = 0.667;
  realtime     step = 0.001;               // the time precision
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        axi_rst_sync_n;
  logic        awvalid = 1'b0;
  logic        wvalid = 1'b0;
  logic [3:0]  wstrb = 4'hf;
  logic        bready = 1'b1;
  logic        arvalid = 1'b0;
  logic        rready = 1'b1;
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
  logic        ack = 1'b0;
  int          ack_delay = 1;
  int          req_age = 0;
  logic        holdoff_model;
  realtime     last_edge = 0;
  realtime     fall_time;
  realtime     offsets[4];                 // after the ready or valid rises

  typedef enum int {WRITE_READY, READ_READY, WRITE_RESPONSE, READ_RESPONSE} kind_t;
  localparam int KINDS = 4;
  localparam int RESET_EDGES = 4;
  string       kind_names[KINDS] = '{"write ready", "read ready", "write response waiting", "read response waiting"};
  int          cases[KINDS] = '{default: 0};
  int          misses[KINDS] = '{default: 0};

  always #(half_period) axi_clk = ~axi_clk;

  always @(posedge axi_clk) last_edge = $realtime;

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
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (12'h008),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (32'h0055_aa33),
    .ack_err       (1'b0)
  );

  // CORE SIDE
  // The acknowledge is high for one cycle, ack_delay cycles after req rises.
  always @(posedge axi_clk) begin
    if (req !== 1'b1 || ack) begin
      req_age <= 0;
      ack <= 1'b0;
    end else begin
      req_age <= req_age + 1;
      ack <= req_age + 1 >= ack_delay;
    end
  end

  // An output counts as high at an edge unless it is low there. With
  // +holdoff_model it is taken as held off by the synchronizer's output,
  // which the specification asks for, to show that the check passes on a
  // design that does it.
  function automatic logic high(input logic out);
    return out !== 1'b0 && (!holdoff_model || axi_rst_sync_n);
  endfunction

  // ONE CASE
  // Bring the slave to a ready high with its valid, or to a response waiting
  // with its ready low, then let axi_rst_n fall at a given offset. Every
  // ready and valid must be low at each following edge while it stays low.
  task automatic run_case(input kind_t kind, input realtime offset);
    string high_outputs;
    bit missed;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    wstrb = 4'hf;
    bready = 1'b1;
    rready = 1'b1;
    ack_delay = 1 + cases[kind] % 2;
    axi_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);
    #0.1;

    case (kind)
      WRITE_READY: begin
        awvalid = 1'b1;
        wvalid = 1'b1;
        wait (awready === 1'b1);
      end
      READ_READY: begin
        arvalid = 1'b1;
        wait (arready === 1'b1);
      end
      WRITE_RESPONSE: begin
        bready = 1'b0;
        wstrb = 4'h3;
        awvalid = 1'b1;
        wvalid = 1'b1;
        @(posedge axi_clk iff awready === 1'b1);
        #0.1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        wait (bvalid === 1'b1);
      end
      READ_RESPONSE: begin
        rready = 1'b0;
        arvalid = 1'b1;
        @(posedge axi_clk iff arready === 1'b1);
        #0.1;
        arvalid = 1'b0;
        wait (rvalid === 1'b1);
      end
    endcase

    // Outputs rise only at an edge, so the last edge is the one they rose at
    #(last_edge + offset - $realtime);
    axi_rst_n = 1'b0;
    fall_time = $realtime;
    cases[kind]++;
    missed = 1'b0;
    repeat (RESET_EDGES) begin
      @(posedge axi_clk);
      high_outputs = "";
      if (high(awready)) high_outputs = {high_outputs, " awready"};
      if (high(wready)) high_outputs = {high_outputs, " wready"};
      if (high(arready)) high_outputs = {high_outputs, " arready"};
      if (high(bvalid)) high_outputs = {high_outputs, " bvalid"};
      if (high(rvalid)) high_outputs = {high_outputs, " rvalid"};
      if (high_outputs != "") begin
        $display("BENCH FAIL: %s, high at the axi_clk edge at %0.3f ns, %0.3f ns after axi_rst_n fell:%s",
                 kind_names[kind], $realtime, $realtime - fall_time, high_outputs);
        missed = 1'b1;
      end
    end
    if (missed) misses[kind]++;

    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    #0.1;
  endtask

  initial begin
    int total_misses;
    holdoff_model = $test$plusargs("holdoff_model");
    offsets = '{0.2, 0.5, 1.0, 2.0 * half_period - step};
    repeat (4) @(posedge axi_clk);
    foreach (offsets[i]) begin
      run_case(WRITE_READY, offsets[i]);
      run_case(READ_READY, offsets[i]);
      run_case(WRITE_RESPONSE, offsets[i]);
      run_case(READ_RESPONSE, offsets[i]);
    end

    total_misses = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("axi reset: %s, %0d cases, %0d failed", kind_names[kind], cases[kind], misses[kind]);
      total_misses += misses[kind];
    end
    if (total_misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d cases)", total_misses);
    $finish;
  end

endmodule
