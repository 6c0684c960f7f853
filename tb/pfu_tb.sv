`timescale 1ns/1ps

module pfu_tb;

  import pfu_ref_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 0.66667;
  realtime half_period = 0.333;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  // LINK PINS
  logic         rx_valid [PORTS];
  logic         rx_sop   [PORTS];
  logic         rx_eop   [PORTS];
  logic [1:0]   rx_class [PORTS];
  logic [255:0] rx_data  [PORTS];
  wire  [2:0]   rx_crd   [PORTS];
  wire          tx_valid [PORTS];
  wire          tx_sop   [PORTS];
  wire          tx_eop   [PORTS];
  wire  [1:0]   tx_class [PORTS];
  wire  [255:0] tx_data  [PORTS];
  logic [2:0]   tx_crd   [PORTS];

  // AXI PINS
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  // TEST PINS
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // DEVICE UNDER TEST
`define PFU_LINK(name, index) \
    .name``_rx_valid (rx_valid[index]), \
    .name``_rx_sop   (rx_sop[index]), \
    .name``_rx_eop   (rx_eop[index]), \
    .name``_rx_class (rx_class[index]), \
    .name``_rx_data  (rx_data[index]), \
    .name``_rx_crd   (rx_crd[index]), \
    .name``_tx_valid (tx_valid[index]), \
    .name``_tx_sop   (tx_sop[index]), \
    .name``_tx_eop   (tx_eop[index]), \
    .name``_tx_class (tx_class[index]), \
    .name``_tx_data  (tx_data[index]), \
    .name``_tx_crd   (tx_crd[index]),

  pfu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    `PFU_LINK(l0, 0)
    `PFU_LINK(l1, 1)
    `PFU_LINK(l2, 2)
    `PFU_LINK(l3, 3)
    `PFU_LINK(fab, 4)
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef PFU_LINK

  // INPUT TIMING
  // The bench sets the _d copies at the rising edge, and the pins follow a
  // quarter period later. Clock-gated flops in the unit sample a little after
  // the edge itself, and an input changed at the edge could reach them early.
  realtime drive_delay = 0.166;
  logic         rx_valid_d [PORTS];
  logic         rx_sop_d   [PORTS];
  logic         rx_eop_d   [PORTS];
  logic [1:0]   rx_class_d [PORTS];
  logic [255:0] rx_data_d  [PORTS];
  logic [2:0]   tx_crd_d   [PORTS];
  logic [11:0]  s_axi_awaddr_d = '0;
  logic         s_axi_awvalid_d = 1'b0;
  logic [31:0]  s_axi_wdata_d = '0;
  logic [3:0]   s_axi_wstrb_d = '0;
  logic         s_axi_wvalid_d = 1'b0;
  logic         s_axi_bready_d = 1'b0;
  logic [11:0]  s_axi_araddr_d = '0;
  logic         s_axi_arvalid_d = 1'b0;
  logic         s_axi_rready_d = 1'b0;

  always @(posedge clk) begin : drive_inputs
    #(drive_delay);
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = rx_valid_d[p];
      rx_sop[p] = rx_sop_d[p];
      rx_eop[p] = rx_eop_d[p];
      rx_class[p] = rx_class_d[p];
      rx_data[p] = rx_data_d[p];
      tx_crd[p] = tx_crd_d[p];
    end
    s_axi_awaddr = s_axi_awaddr_d;
    s_axi_awvalid = s_axi_awvalid_d;
    s_axi_wdata = s_axi_wdata_d;
    s_axi_wstrb = s_axi_wstrb_d;
    s_axi_wvalid = s_axi_wvalid_d;
    s_axi_bready = s_axi_bready_d;
    s_axi_araddr = s_axi_araddr_d;
    s_axi_arvalid = s_axi_arvalid_d;
    s_axi_rready = s_axi_rready_d;
  end

  // SAMPLED OUTPUTS
  // Every output is sampled at the falling edge of clk, where it has settled,
  // and the logic on rising edges uses only these copies. A task resumed by
  // a clock edge may otherwise see a value the edge has already changed.
  logic [2:0]   rx_crd_s   [PORTS];
  logic         tx_valid_s [PORTS];
  logic         tx_sop_s   [PORTS];
  logic         tx_eop_s   [PORTS];
  logic [1:0]   tx_class_s [PORTS];
  logic [255:0] tx_data_s  [PORTS];
  logic         awready_s;
  logic         wready_s;
  logic         bvalid_s;
  logic [1:0]   bresp_s;
  logic         arready_s;
  logic         rvalid_s;
  logic [1:0]   rresp_s;
  logic [31:0]  rdata_s;
  logic         awvalid_s;
  logic         wvalid_s;
  logic         bready_s;
  logic         arvalid_s;
  logic         rready_s;
  logic         axi_rst_n_s;
  bit           bvalid_prev = 1'b0;
  bit           rvalid_prev = 1'b0;
  longint       bvalid_rise = 0;
  longint       rvalid_rise = 0;

  function automatic void sample_outputs();
    for (int p = 0; p < PORTS; p++) begin
      rx_crd_s[p] = rx_crd[p];
      tx_valid_s[p] = tx_valid[p];
      tx_sop_s[p] = tx_sop[p];
      tx_eop_s[p] = tx_eop[p];
      tx_class_s[p] = tx_class[p];
      tx_data_s[p] = tx_data[p];
    end
    awready_s = s_axi_awready;
    wready_s = s_axi_wready;
    bvalid_s = s_axi_bvalid;
    bresp_s = s_axi_bresp;
    arready_s = s_axi_arready;
    rvalid_s = s_axi_rvalid;
    rresp_s = s_axi_rresp;
    rdata_s = s_axi_rdata;
    awvalid_s = s_axi_awvalid;
    wvalid_s = s_axi_wvalid;
    bready_s = s_axi_bready;
    arvalid_s = s_axi_arvalid;
    rready_s = s_axi_rready;
    axi_rst_n_s = axi_rst_n;
    if (bvalid_s === 1'b1 && !bvalid_prev) bvalid_rise = now() + 1;
    if (rvalid_s === 1'b1 && !rvalid_prev) rvalid_rise = now() + 1;
    bvalid_prev = bvalid_s === 1'b1;
    rvalid_prev = rvalid_s === 1'b1;
  endfunction

  always @(negedge clk) sample_outputs();

  // BENCH STATE
  pfu_ref model;
  pfu_rng rng;
  string test_name = "workload";
  int max_errors = 1;
  longint watchdog_limit = 40000;
  bit x_armed = 1'b0;
  bit ending = 1'b0;

  // Upstream senders, one per ingress
  pfu_list #(pfu_plan) send_queue [PORTS];
  pfu_plan send_plan [PORTS];
  int send_index [PORTS];
  int unsigned next_tag = 1;
  bit auto_on [PORTS];
  int auto_percent [PORTS];
  bit [2:0] auto_classes [PORTS];
  int auto_length_min [PORTS];
  int auto_length_max [PORTS];
  int auto_dest [PORTS][CLASSES];     // -1 draws from auto_dest_mask
  bit [4:0] auto_dest_mask [PORTS];

  // Downstream link controllers, one per egress
  int link_initial [PORTS][CLASSES];
  int link_initial_left [PORTS][CLASSES];
  int link_extra [PORTS][CLASSES];
  bit link_return [PORTS][CLASSES];
  int link_latency_min [PORTS];
  int link_latency_max [PORTS];
  pfu_list #(longint) link_due [PORTS][CLASSES];
  int edges_high = 0;
  bit link_noise = 1'b0;               // random P_tx_crd where the unit must not count it

  // Routing used by the tests
  int route_map [PORTS][CLASSES][PORTS];

  // Fixed beat contents in place of random data, header fields and tag aside
  bit pattern_on = 1'b0;
  logic [255:0] pattern_word;

  // Cycle bookkeeping
  bit prev_rst_low = 1'b0;
  bit released_once = 1'b0;            // outputs are judged only after the first reset has acted
  realtime core_release_time = 0;
  realtime axi_release_time = 0;

  // CYCLE INDEX
  // Edge k of clk is at (2k - 1) half periods. A value sampled at edge k is
  // said to be in cycle k.
  function automatic longint now();
    return longint'($floor(($realtime / half_period + 1.0) / 2.0 + 0.001));
  endfunction

  function automatic realtime edge_time(longint cycle);
    return (2.0 * cycle - 1.0) * half_period;
  endfunction

  // CLOCK GENERATION
  initial begin
    int half_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = int'(period_ns * 500.0);
    half_period = half_ps / 1000.0;
    drive_delay = half_period / 2;

    #(half_period / 4);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(half_period * 3 / 4);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period);
      clk = 1'b0;
      #(half_period);
    end
  end

  // The first axi_clk edge comes before the first clk falling edge, and the
  // AXI reset is already low there, so the outputs are sampled once early.
  // A separate block rather than a fork, which Verilator's tracing build
  // cannot take.
  initial begin
    wait (half_period > 0.0);
    #(half_period / 2) sample_outputs();
  end

  // RUN END
  task automatic end_run();
    if (ending) return;
    ending = 1'b1;
    $display("SUMMARY delivered %0d messages, dropped %0d, pin-to-pin checked %0d (max %0d/%0d/%0d cycles for 1/2/3 beats), credit checks %0d",
             model.delivered_msgs, model.dropped_msgs, model.timed_msgs, model.latency_max[1],
             model.latency_max[2], model.latency_max[3], model.credit_checks);
    $display("SUMMARY enable latency checks %0d, %0d of them on an ingress with work", enable_checks,
             enable_checks_work);
    $display("FIGURE cycles %0d", now());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("test %s failed", test_name);
    end
    $finish(0);
  endtask

  // SENDER
  function automatic pfu_plan message_to_agent(int port, int cls, int length, int agent, int field = -1);
    pfu_plan plan;
    pfu_beat_t beat;
    logic [255:0] header;
    plan = new();
    header = pattern_on ? pattern_word : rng.word();
    if (cls == 2) header[13:8] = 6'(agent);
    else header[5:0] = 6'(agent);
    header[17:16] = 2'(field >= 0 ? field : length);
    header[255:224] = next_tag;
    next_tag++;
    for (int b = 0; b < length; b++) begin
      beat.valid = 1'b1;
      beat.sop = (b == 0);
      beat.eop = (b == length - 1);
      beat.cls = 2'(cls);
      beat.data = (b == 0) ? header : pattern_on ? pattern_word : rng.word();
      plan.beats.push_back(beat);
    end
    return plan;
  endfunction

  function automatic pfu_plan new_message(int port, int cls, int length, int egress);
    int agent;
    agent = model.pick_agent(port, cls, egress, rng);
    if (agent < 0) begin
      fail($sformatf("bench: no table entry of %s routes class %0d to %s", port_name(port), cls, port_name(egress)));
      return null;
    end
    return message_to_agent(port, cls, length, agent);
  endfunction

  function automatic bit plan_fits(int port, pfu_plan plan);
    for (int c = 0; c < CLASSES; c++) begin
      if (model.outstanding[port][c] < plan.need(c)) return 0;
    end
    return 1;
  endfunction

  function automatic int random_dest(int port);
    int options[$];
    for (int e = 0; e < PORTS; e++) if (auto_dest_mask[port][e]) options.push_back(e);
    if (options.size() == 0) return -1;
    return options[rng.range(0, options.size() - 1)];
  endfunction

  function automatic pfu_plan auto_message(int port);
    int length;
    int first;
    int cls;
    int dest;
    if (!rng.chance(auto_percent[port])) return null;
    length = rng.range(auto_length_min[port], auto_length_max[port]);
    first = rng.range(0, CLASSES - 1);
    for (int k = 0; k < CLASSES; k++) begin
      cls = (first + k) % CLASSES;
      if (!auto_classes[port][cls] || model.outstanding[port][cls] < length) continue;
      dest = auto_dest[port][cls] >= 0 ? auto_dest[port][cls] : random_dest(port);
      if (dest < 0) return null;
      return new_message(port, cls, length, dest);
    end
    return null;
  endfunction

  task automatic sender_step(int port);
    pfu_beat_t beat;
    if (send_plan[port] == null) begin
      if (send_queue[port].size() > 0) begin
        if (send_queue[port].at(0).forced || plan_fits(port, send_queue[port].at(0))) begin
          send_plan[port] = send_queue[port].pop();
          send_index[port] = 0;
        end
      end else if (auto_on[port]) begin
        send_plan[port] = auto_message(port);
        send_index[port] = 0;
      end
    end
    if (send_plan[port] == null) begin
      rx_valid_d[port] = 1'b0;
      rx_sop_d[port] = 1'b0;
      rx_eop_d[port] = 1'b0;
      return;
    end
    beat = send_plan[port].beats[send_index[port]];
    rx_valid_d[port] = beat.valid;
    rx_sop_d[port] = beat.valid & beat.sop;
    rx_eop_d[port] = beat.valid & beat.eop;
    if (beat.valid) begin
      rx_class_d[port] = beat.cls;
      rx_data_d[port] = beat.data;
    end
    send_index[port]++;
    if (send_index[port] == send_plan[port].beats.size()) send_plan[port] = null;
  endtask

  function automatic bit senders_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (send_plan[p] != null || send_queue[p].size() > 0) return 0;
    end
    return 1;
  endfunction

  // DOWNSTREAM LINK CONTROLLER
  // Credits are driven from edge 7 after release, so the unit samples the
  // first one at edge 8, the earliest the interface allows.
  task automatic link_step(int egress, longint cycle);
    logic [2:0] pulses;
    int latency;
    pulses = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (edges_high < LINK_CREDIT_EDGE - 1) begin
        pulses[c] = link_noise && rng.chance(50);
        continue;
      end
      if (link_initial_left[egress][c] > 0) begin
        pulses[c] = 1'b1;
        link_initial_left[egress][c]--;
      end else if (link_extra[egress][c] > 0) begin
        pulses[c] = 1'b1;
        link_extra[egress][c]--;
      end else if (link_return[egress][c] && link_due[egress][c].size() > 0 &&
                   link_due[egress][c].at(0) <= cycle) begin
        pulses[c] = 1'b1;
        void'(link_due[egress][c].pop());
      end
    end
    tx_crd_d[egress] = pulses;
    if (tx_valid_s[egress] === 1'b1 && tx_class_s[egress] !== 2'd3) begin
      latency = rng.range(link_latency_min[egress], link_latency_max[egress]);
      link_due[egress][tx_class_s[egress]].push(cycle + latency);
    end
  endtask

  task automatic links_reset();
    for (int p = 0; p < PORTS; p++) begin
      send_plan[p] = null;
      rx_valid_d[p] = 1'b0;
      rx_sop_d[p] = 1'b0;
      rx_eop_d[p] = 1'b0;
      tx_crd_d[p] = link_noise ? 3'(rng.range(0, 7)) : 3'b000;
      for (int c = 0; c < CLASSES; c++) begin
        link_initial_left[p][c] = link_initial[p][c];
        link_extra[p][c] = 0;
        link_due[p][c].clear();
      end
    end
  endtask

  // CYCLE STEP
  always @(posedge clk) begin : cycle_step
    longint cycle;
    cycle = now();
    if (x_armed) check_known();

    if (rst_n !== 1'b1) begin
      if (prev_rst_low) begin
        for (int p = 0; p < PORTS; p++) begin
          if (rx_crd_s[p] !== 3'b000) fail($sformatf("%s_rx_crd is %b in core reset", port_name(p), rx_crd_s[p]));
          if (tx_valid_s[p] !== 1'b0) fail($sformatf("%s_tx_valid is %b in core reset", port_name(p), tx_valid_s[p]));
        end
      end else if (released_once) begin
        // A message cut short by the reset is dropped without a framing error.
        for (int p = 0; p < PORTS; p++)
          if (tx_valid_s[p] === 1'b1)
            model.tx_cycle(p, cycle, 1'b1, tx_sop_s[p], tx_eop_s[p], tx_class_s[p], tx_data_s[p]);
      end
      if (!model.in_reset) model.core_reset(cycle);
      links_reset();
      enable_clear();
      prev_rst_low = 1'b1;
      edges_high = 0;
    end else begin
      if (model.in_reset) model.core_release(cycle);
      prev_rst_low = 1'b0;
      released_once = 1'b1;
      edges_high++;

      for (int p = 0; p < PORTS; p++)
        model.rx_cycle(p, cycle, rx_valid[p] === 1'b1, rx_sop[p], rx_eop[p], rx_class[p], rx_data[p],
                       (rx_crd_s[p] === 3'bxxx) ? 3'b000 : rx_crd_s[p]);
      model.check_credits(cycle);
      enable_check(cycle);
      if (cycle == enable_write_edge) begin
        enable_arm(cycle);
        enable_write_edge = 0;
      end
      for (int p = 0; p < PORTS; p++)
        model.tx_cycle(p, cycle, tx_valid_s[p] === 1'b1, tx_sop_s[p], tx_eop_s[p], tx_class_s[p], tx_data_s[p]);
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (tx_crd[p][c] !== 1'b1) continue;
          if (edges_high < LINK_CREDIT_EDGE) begin
            if (!link_noise) fail("bench: link credit before the eighth edge after reset");
            continue;
          end
          model.link_credit(p, c);
        end
      end

      for (int p = 0; p < PORTS; p++) sender_step(p);
      for (int p = 0; p < PORTS; p++) link_step(p, cycle);
    end


    if (trace_port >= 0) begin
      if (rx_valid[trace_port] === 1'b1 || rx_crd_s[trace_port] != 0)
        $display("RX %0d %s v%b s%b e%b c%0d tag %0d crd %b", cycle, port_name(trace_port), rx_valid[trace_port],
                 rx_sop[trace_port], rx_eop[trace_port], rx_class[trace_port], rx_data[trace_port][255:224],
                 rx_crd_s[trace_port]);
      if (tx_valid_s[trace_port] === 1'b1 || tx_crd[trace_port] != 0)
        $display("TX %0d %s v%b s%b e%b c%0d tag %0d crd %b", cycle, port_name(trace_port), tx_valid_s[trace_port],
                 tx_sop_s[trace_port], tx_eop_s[trace_port], tx_class_s[trace_port], tx_data_s[trace_port][255:224],
                 tx_crd[trace_port]);
    end

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      end_run();
    end
    if (error_count >= max_errors) end_run();
  end

  // UNKNOWN OUTPUTS
  task automatic check_known();
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(rx_crd_s[p])) fail($sformatf("%s_rx_crd is unknown", port_name(p)));
      if ($isunknown(tx_valid_s[p])) fail($sformatf("%s_tx_valid is unknown", port_name(p)));
      if (tx_valid_s[p] === 1'b1 && $isunknown({tx_sop_s[p], tx_eop_s[p], tx_class_s[p], tx_data_s[p]}))
        fail($sformatf("%s_tx beat has unknown bits", port_name(p)));
    end
    if ($isunknown({awready_s, wready_s, bvalid_s, arready_s, rvalid_s}))
      fail("AXI ready or valid output is unknown");
    if (bvalid_s === 1'b1 && $isunknown(bresp_s)) fail("bresp_s is unknown");
    if (rvalid_s === 1'b1 && $isunknown(rresp_s)) fail("s_axi_rresp is unknown");
  endtask

  // ENABLE LATENCY
  // A PORT_ENABLE write is made at the second clk edge after the axi_clk edge that accepts it.
  // A disabled port with an empty buffer returns its first credit of each class with free
  // slots exactly three edges later, or two if a beat arrived at that edge or at one of the
  // two before it. A port that surely holds beats in its buffer takes two edges too. Other
  // ports are left to the bound.
  localparam int ACCEPT_TO_WRITE_EDGES = 2;
  localparam int ENABLE_EDGES_IDLE = 3;
  localparam int ENABLE_EDGES_BEAT = 2;
  longint enable_write_edge = 0;       // 0 when no write is due
  logic [4:0] enable_ports_checked;
  logic [4:0] enable_ports_empty;      // nothing in the buffer at the accept
  longint enable_due [PORTS][CLASSES]; // cycle of the first credit, 0 when not checked
  longint enable_checks = 0;
  longint enable_checks_work = 0;

  task automatic enable_accept(logic [4:0] data, longint cycle);
    enable_write_edge = cycle + ACCEPT_TO_WRITE_EDGES;
    for (int p = 0; p < PORTS; p++) begin
      enable_ports_checked[p] = data[p] && !model.en_value[p] && model.en_settle[p] < cycle && !model.rx_open[p];
      enable_ports_empty[p] = model.pend_from[p] == 0 && model.maybe_from[p] == 0;
    end
  endtask

  // Beats still to leave an ingress for one egress beyond what the pool and the pipeline can
  // hold, less the two that can leave before the write edge, must be in its buffer.
  function automatic bit buffer_surely_held(int port);
    int held;
    for (int e = 0; e < PORTS; e++) begin
      held = 0;
      for (int c = 0; c < CLASSES; c++) held += model.pend_beats[port][c][e];
      if (held > model.pool_entries + PIPELINE_BEATS + 2) return 1;
    end
    return 0;
  endfunction

  task automatic enable_arm(longint write_edge);
    int edges;
    for (int p = 0; p < PORTS; p++) begin
      if (!enable_ports_checked[p] || model.rx_open[p]) continue;
      if (buffer_surely_held(p)) begin
        edges = ENABLE_EDGES_BEAT;
      end else if (enable_ports_empty[p]) begin
        edges = model.last_rx[p] < write_edge - 2 ? ENABLE_EDGES_IDLE : ENABLE_EDGES_BEAT;
      end else begin
        continue;
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (!model.free_surely(p, c) || model.last_credit[p][c] >= write_edge - ACCEPT_TO_WRITE_EDGES) continue;
        // A credit set by edge k is sampled in cycle k + 1.
        enable_due[p][c] = write_edge + edges + 1;
        if (edges == ENABLE_EDGES_BEAT) enable_checks_work++;
      end
    end
  endtask

  task automatic enable_check(longint cycle);
    longint credit_edge;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (enable_due[p][c] == 0) continue;
        if (rx_crd_s[p][c] === 1'b1 || cycle > enable_due[p][c]) begin
          enable_checks++;
          credit_edge = enable_due[p][c] - 1;
          if (rx_crd_s[p][c] !== 1'b1 || cycle != enable_due[p][c])
            fail($sformatf("%s class %0d: first credit after the enable set by edge %0d, expected edge %0d",
                           port_name(p), c, rx_crd_s[p][c] === 1'b1 ? cycle - 1 : -1, credit_edge));
          enable_due[p][c] = 0;
        end
      end
    end
  endtask

  task automatic enable_clear();
    enable_write_edge = 0;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++) enable_due[p][c] = 0;
  endtask

  // AXI PROTOCOL CHECKS
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int core_low_edges = 0;
  int axi_high_edges = 0;
  localparam int SYNC_EDGES = 2;           // release through a two-stage synchronizer
  logic b_wait = 1'b0;
  logic [1:0] b_resp_held;
  logic r_wait = 1'b0;
  logic [33:0] r_held;

  bit trace_axi = 1'b0;
  int trace_port = -1;
  bit accept_seen = 1'b0;
  longint accept_seen_cycle = 0;
  int accept_seen_edges = 0;

  always @(posedge axi_clk) begin : axi_monitor
    if (trace_axi)
      $display("AXI %t aw %b%b w %b%b b %b%b%b ar %b%b r %b%b%b %h", $realtime, awvalid_s, awready_s,
               wvalid_s, wready_s, bvalid_s, bready_s, bresp_s, arvalid_s, arready_s,
               rvalid_s, rready_s, rresp_s, rdata_s);
    if (axi_rst_n !== 1'b1) begin
      if (axi_rst_n_s !== 1'b0)
        fail("bench: axi_rst_n fell between the output sample and the axi_clk edge");
      else if ({awready_s, wready_s, bvalid_s, arready_s, rvalid_s} !== 5'b0)
        fail($sformatf("AXI ready or valid high at an axi_clk edge in AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       awready_s, wready_s, bvalid_s, arready_s, rvalid_s));
      axi_high_edges = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_wait = 1'b0;
      r_wait = 1'b0;
    end else begin
      if (axi_high_edges < 1000) axi_high_edges++;
      // Ready rises at the first edge after the synchronizer releases, or after
      // the pin in test_mode, and the handshake is seen one edge later.
      if (axi_high_edges <= (test_mode ? 0 : SYNC_EDGES) + 1 &&
          (awvalid_s && awready_s === 1'b1 || wvalid_s && wready_s === 1'b1 || arvalid_s && arready_s === 1'b1))
        fail($sformatf("transfer accepted at axi_clk edge %0d after the AXI reset ends, before its synchronizer releases",
                       axi_high_edges));
      core_low_edges = (rst_n === 1'b1) ? 0 : core_low_edges + 1;
      if (core_low_edges >= 3 && {awready_s, wready_s, arready_s} !== 3'b0)
        fail("AXI accepts a transfer while the core is in reset");

      if (bvalid_s === 1'b1 && (aw_count <= b_count || w_count <= b_count))
        fail("bvalid_s without an accepted write");
      if (rvalid_s === 1'b1 && ar_count <= r_count) fail("rvalid_s without an accepted read");
      if (b_wait && (bvalid_s !== 1'b1 || bresp_s !== b_resp_held))
        fail("write response changed or dropped before it was taken");
      if (r_wait && (rvalid_s !== 1'b1 || {rresp_s, rdata_s} !== r_held))
        fail("read response changed or dropped before it was taken");

      if (!accept_seen && (awvalid_s && awready_s === 1'b1 || arvalid_s && arready_s === 1'b1)) begin
        accept_seen = 1'b1;
        accept_seen_cycle = now();
        accept_seen_edges = axi_high_edges;
      end
      if (awvalid_s && awready_s === 1'b1 && wvalid_s && wready_s === 1'b1 && rst_n === 1'b1 && !model.bist_busy &&
          s_axi_awaddr == REG_PORT_ENABLE && s_axi_wstrb == 4'hf) begin
        enable_accept(s_axi_wdata[4:0], now());
      end
      if (awvalid_s && awready_s === 1'b1) aw_count++;
      if (wvalid_s && wready_s === 1'b1) w_count++;
      if (arvalid_s && arready_s === 1'b1) ar_count++;
      b_wait = bvalid_s === 1'b1 && !bready_s;
      b_resp_held = bresp_s;
      r_wait = rvalid_s === 1'b1 && !rready_s;
      r_held = {rresp_s, rdata_s};
      if (bvalid_s === 1'b1 && bready_s) b_count++;
      if (rvalid_s === 1'b1 && rready_s) r_count++;
    end
  end

  // AXI MASTER
  localparam int AXI_TIMEOUT = 400;
  bit axi_skew = 1'b1;
  int axi_ready_fixed = 0;             // response wait when axi_skew is off

  typedef struct {
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    longint start;
    longint finish;
    longint accepted;
    bit across_reset;
  } axi_result_t;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output axi_result_t result);
    int aw_wait;
    int w_wait;
    int ready_wait;
    int count;
    bit aw_done;
    bit w_done;
    longint resets;
    result.done = 0;
    result.resp = 'x;
    result.data = 'x;
    result.finish = 0;
    result.accepted = 0;
    result.across_reset = 0;
    aw_wait = axi_skew ? rng.range(0, 2) : 0;
    w_wait = axi_skew ? rng.range(0, 2) : 0;
    ready_wait = axi_skew ? rng.range(0, 3) : axi_ready_fixed;
    @(posedge axi_clk);
    while (axi_rst_n !== 1'b1) @(posedge axi_clk);
    resets = model.reset_count;
    s_axi_awaddr_d = addr;
    s_axi_wdata_d = data;
    s_axi_wstrb_d = strb;
    model.write_started(addr, data, strb);
    result.start = now() + 1 + ((aw_wait > w_wait) ? aw_wait : w_wait) * 2;
    aw_done = 0;
    w_done = 0;
    count = 0;
    if (aw_wait == 0) s_axi_awvalid_d = 1'b1;
    if (w_wait == 0) s_axi_wvalid_d = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid_d = 1'b0;
        s_axi_wvalid_d = 1'b0;
        model.write_abandoned(addr, data, strb, now(), 0);
        return;
      end
      if (s_axi_awvalid && awready_s === 1'b1) begin
        aw_done = 1;
        s_axi_awvalid_d = 1'b0;
      end
      if (s_axi_wvalid && wready_s === 1'b1) begin
        w_done = 1;
        s_axi_wvalid_d = 1'b0;
      end
      count++;
      if (!aw_done && count == aw_wait) s_axi_awvalid_d = 1'b1;
      if (!w_done && count == w_wait) s_axi_wvalid_d = 1'b1;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h not accepted in %0d cycles", addr, AXI_TIMEOUT));
        s_axi_awvalid_d = 1'b0;
        s_axi_wvalid_d = 1'b0;
        return;
      end
    end
    result.accepted = now();
    count = 0;
    s_axi_bready_d = (ready_wait == 0);
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        s_axi_bready_d = 1'b0;
        model.write_abandoned(addr, data, strb, now(), 1);
        return;
      end
      if (bvalid_s === 1'b1 && s_axi_bready) begin
        result.resp = bresp_s;
        result.finish = bvalid_rise;
        s_axi_bready_d = 1'b0;
        break;
      end
      count++;
      if (count >= ready_wait) s_axi_bready_d = 1'b1;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h: no response in %0d cycles", addr, AXI_TIMEOUT));
        s_axi_bready_d = 1'b0;
        return;
      end
    end
    result.done = 1;
    result.across_reset = model.reset_count != resets || model.in_reset;
  endtask

  task automatic axi_read(input logic [11:0] addr, output axi_result_t result);
    int ar_wait;
    int ready_wait;
    int count;
    longint resets;
    result.done = 0;
    result.resp = 'x;
    result.data = 'x;
    result.finish = 0;
    result.accepted = 0;
    result.across_reset = 0;
    ar_wait = axi_skew ? rng.range(0, 2) : 0;
    ready_wait = axi_skew ? rng.range(0, 3) : axi_ready_fixed;
    @(posedge axi_clk);
    while (axi_rst_n !== 1'b1) @(posedge axi_clk);
    resets = model.reset_count;
    s_axi_araddr_d = addr;
    result.start = now() + 1 + ar_wait * 2;
    count = 0;
    if (ar_wait == 0) s_axi_arvalid_d = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        s_axi_arvalid_d = 1'b0;
        return;
      end
      if (s_axi_arvalid && arready_s === 1'b1) begin
        s_axi_arvalid_d = 1'b0;
        break;
      end
      count++;
      if (count == ar_wait) s_axi_arvalid_d = 1'b1;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h not accepted in %0d cycles", addr, AXI_TIMEOUT));
        s_axi_arvalid_d = 1'b0;
        return;
      end
    end
    result.accepted = now();
    count = 0;
    s_axi_rready_d = (ready_wait == 0);
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        s_axi_rready_d = 1'b0;
        return;
      end
      if (rvalid_s === 1'b1 && s_axi_rready) begin
        result.resp = rresp_s;
        result.data = rdata_s;
        result.finish = rvalid_rise;
        s_axi_rready_d = 1'b0;
        break;
      end
      count++;
      if (count >= ready_wait) s_axi_rready_d = 1'b1;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h: no response in %0d cycles", addr, AXI_TIMEOUT));
        s_axi_rready_d = 1'b0;
        return;
      end
    end
    result.done = 1;
    result.across_reset = model.reset_count != resets || model.in_reset;
  endtask

  // REGISTER ACCESS
  task automatic reg_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output axi_result_t result);
    axi_write(addr, data, strb, result);
    if (result.done)
      model.write_done(addr, data, strb, result.start, result.finish, result.accepted, result.resp,
                       result.across_reset);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    axi_result_t result;
    reg_write_full(addr, data, 4'hf, result);
  endtask

  task automatic reg_write_resp(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    axi_result_t result;
    reg_write_full(addr, data, 4'hf, result);
    resp = result.resp;
  endtask

  task automatic reg_read_full(input logic [11:0] addr, output axi_result_t result);
    axi_read(addr, result);
    if (result.done) model.read_done(addr, result.start, result.finish, result.resp, result.data, result.across_reset);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    axi_result_t result;
    reg_read_full(addr, result);
    data = result.data;
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic expect_resp(input logic [1:0] resp, input logic [1:0] wanted, input string what);
    if (resp !== wanted) fail($sformatf("%s: response %b, expected %b", what, resp, wanted));
  endtask

  // SEQUENCES
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_watchdog(longint cycles);
    watchdog_limit = now() + cycles;
  endtask

  task automatic traffic_defaults();
    for (int p = 0; p < PORTS; p++) begin
      auto_on[p] = 0;
      auto_percent[p] = 100;
      auto_classes[p] = 3'b111;
      auto_length_min[p] = 1;
      auto_length_max[p] = 3;
      auto_dest_mask[p] = 5'h1f;
      for (int c = 0; c < CLASSES; c++) auto_dest[p][c] = -1;
      link_latency_min[p] = 1;
      link_latency_max[p] = 3;
      for (int c = 0; c < CLASSES; c++) begin
        link_initial[p][c] = 64;
        link_return[p][c] = 1;
      end
    end
  endtask

  task automatic auto_to(int port, int dest);
    for (int c = 0; c < CLASSES; c++) auto_dest[port][c] = dest;
  endtask

  // Power-on reset: both resets low together, longer than either minimum.
  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    #(half_period * 0.6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release_time = $realtime;
    axi_release_time = $realtime;
    wait_cycles(12);
  endtask

  // Core reset alone at its minimum length, released just after a clk edge
  // that is an axi_clk rising edge, or one that is not.
  task automatic core_reset_alone(bit axi_edge);
    @(posedge clk);
    #(half_period * 0.6);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(half_period * 0.6);
    while (axi_clk !== axi_edge) begin
      @(posedge clk);
      #(half_period * 0.6);
    end
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_cycles(12);
  endtask

  function automatic logic [20:0] table_entry(int port, int agent);
    logic [20:0] entry;
    entry = '0;
    for (int c = 0; c < CLASSES; c++) begin
      entry[7*c +: 3] = 3'(route_map[port][c][agent % PORTS]);
      entry[7*c + 3] = 1'b1;
      entry[7*c + 4 +: 3] = 3'(rng.range(0, 7));
    end
    return entry;
  endfunction

  task automatic new_route_map();
    int order[PORTS];
    int pick;
    int swap;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int e = 0; e < PORTS; e++) order[e] = e;
        for (int e = PORTS - 1; e > 0; e--) begin
          pick = rng.range(0, e);
          swap = order[e];
          order[e] = order[pick];
          order[pick] = swap;
        end
        for (int e = 0; e < PORTS; e++) route_map[p][c][e] = order[e];
      end
    end
  endtask

  task automatic program_tables(int first, int count);
    for (int p = 0; p < PORTS; p++)
      for (int a = first; a < first + count; a++) reg_write(reg_table(p, a), 32'(table_entry(p, a)));
  endtask

  // Agents 60 to 63 carry invalid routes: valid bit clear, then egress 5, 6 and 7.
  task automatic program_invalid_routes();
    logic [20:0] entry;
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 60; a < 64; a++) begin
        entry = '0;
        for (int c = 0; c < CLASSES; c++) begin
          entry[7*c +: 3] = (a == 60) ? 3'(rng.range(0, 4)) : 3'(a - 56);
          entry[7*c + 3] = (a != 60);
          entry[7*c + 4 +: 3] = 3'(rng.range(0, 7));
        end
        reg_write(reg_table(p, a), 32'(entry));
      end
    end
  endtask

  task automatic check_reset_state();
    reg_check(REG_ID);
    reg_check(REG_PORT_ENABLE);
    reg_check(REG_PORT_STATUS);
    reg_check(REG_BIST_STATUS);
    reg_check(REG_BIST_FAIL);
    for (int p = 0; p < PORTS; p++) begin
      reg_check(reg_err_status(p));
      reg_check(reg_drop_count(p));
      for (int c = 0; c < CLASSES; c++) reg_check(reg_part(p, c));
    end
  endtask

  // Waits until every class of the given ports holds its whole partition
  // upstream. Credits come one per cycle, so the size plus a small start
  // bounds the wait.
  task automatic wait_credits_full(bit [4:0] mask, int limit);
    bit full;
    for (int count = 0; count <= limit; count++) begin
      full = 1;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLASSES; c++)
          if (mask[p] && model.outstanding[p][c] != model.part_size[p][c]) full = 0;
      if (full) return;
      wait_cycles(1);
    end
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++)
        if (mask[p] && model.outstanding[p][c] != model.part_size[p][c])
          fail($sformatf("%s class %0d: %0d of %0d credits after %0d cycles", port_name(p), c,
                         model.outstanding[p][c], model.part_size[p][c], limit));
  endtask

  task automatic enable_ports(bit [4:0] mask, bit wait_full = 1);
    bit [4:0] fresh;
    fresh = mask & ~model.enable_reg;
    reg_write(REG_PORT_ENABLE, 32'(mask));
    if (wait_full) wait_credits_full(fresh, BUFFER_BEATS / 2 + ENABLE_CREDIT_LIMIT + 8);
  endtask

  task automatic bring_up(int agents);
    power_on_reset();
    check_reset_state();
    new_route_map();
    model.agent_limit = agents;
    program_tables(0, agents);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) auto_on[p] = 0;
    while (!senders_idle()) wait_cycles(1);
  endtask

  function automatic int forwarded_pending();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += model.pend_from[p];
    return total;
  endfunction

  task automatic drain(int limit);
    stop_traffic();
    for (int count = 0; count < limit && forwarded_pending() != 0; count++) wait_cycles(1);
    wait_cycles(64);
    model.resolve_all();
    if (model.pending_total() != 0) model.report_missing(8);
  endtask

  // After traffic has drained, every enabled port holds all its credits
  // upstream again, and the drop and error registers match the model.
  task automatic final_checks();
    drain(4000);
    wait_cycles(EVENT_SETTLE + 8);
    for (int p = 0; p < PORTS; p++) begin
      if (model.enable_state(p, now()) != EN_ON) continue;
      for (int c = 0; c < CLASSES; c++) begin
        if (model.outstanding[p][c] != model.part_size[p][c])
          fail($sformatf("%s class %0d: %0d credits upstream after traffic drained, partition size %0d",
                         port_name(p), c, model.outstanding[p][c], model.part_size[p][c]));
      end
    end
    reg_check(REG_PORT_STATUS);
    for (int p = 0; p < PORTS; p++) begin
      reg_check(reg_err_status(p));
      reg_check(reg_drop_count(p));
    end
  endtask

  task automatic queue_plan(int port, pfu_plan plan);
    if (plan != null) send_queue[port].push(plan);
  endtask

  // Waits for a queued message to be received whole, then to come out.
  task automatic wait_accepted(int unsigned tag, string what, output bit accepted);
    int count;
    count = 0;
    while (!model.pending.exists(tag) && !model.delivered.exists(tag) && count < 4000) begin
      wait_cycles(1);
      count++;
    end
    accepted = model.pending.exists(tag) || model.delivered.exists(tag);
    if (!accepted) fail($sformatf("%s: tag %0d was never accepted for forwarding", what, tag));
  endtask

  task automatic wait_delivered(int unsigned tag, int limit, string what);
    bit accepted;
    wait_accepted(tag, what, accepted);
    if (!accepted) return;
    for (int count = 0; count < limit; count++) begin
      if (!model.pending.exists(tag)) return;
      wait_cycles(1);
    end
    if (model.pending.exists(tag)) fail($sformatf("%s: tag %0d not delivered in %0d cycles", what, tag, limit));
  endtask

  function automatic longint delivered_total(bit [4:0] mask);
    longint total = 0;
    for (int p = 0; p < PORTS; p++) if (mask[p]) total += model.delivered_beats[p];
    return total;
  endfunction

  // HELPERS FOR TESTS
  task automatic new_derangement(output int dest [PORTS]);
    bit fixed;
    int pick;
    int swap;
    do begin
      for (int p = 0; p < PORTS; p++) dest[p] = p;
      for (int p = PORTS - 1; p > 0; p--) begin
        pick = rng.range(0, p);
        swap = dest[p];
        dest[p] = dest[pick];
        dest[pick] = swap;
      end
      fixed = 0;
      for (int p = 0; p < PORTS; p++) if (dest[p] == p) fixed = 1;
    end while (fixed);
  endtask

  function automatic real rate_pct(longint beats, int ports, longint cycles);
    return 100.0 * beats / (1.0 * ports * cycles);
  endfunction

  task automatic split_beats(int port, int cls, int egress, int beats);
    int length;
    while (beats > 0) begin
      length = rng.range(1, beats < 3 ? beats : 3);
      queue_plan(port, new_message(port, cls, length, egress));
      beats -= length;
    end
  endtask

  // Sends class cls from port to egress until the port holds no credit of
  // that class and none has come back for a while.
  task automatic fill_until_stuck(int port, int cls, int egress);
    for (int count = 0; count < 2000; count++) begin
      if (send_queue[port].size() == 0 && send_plan[port] == null && model.outstanding[port][cls] > 0)
        queue_plan(port, new_message(port, cls, 1, egress));
      wait_cycles(1);
      if (model.outstanding[port][cls] == 0 && send_plan[port] == null && model.last_credit[port][cls] < now() - 64) begin
        send_queue[port].clear();
        return;
      end
    end
    fail($sformatf("bench: %s class %0d never ran out of credits", port_name(port), cls));
  endtask

  // WORKLOAD
  // Full load: every ingress at line rate to a fresh derangement of the five
  // ports each epoch, so every egress also runs at line rate.
  task automatic test_workload();
    localparam int WARMUP = 400;
    localparam int EPOCH = 1500;
    localparam int WINDOW = 6000;
    int dest [PORTS];
    longint start_cycle;
    longint start_beats;
    longint end_cycle;
    longint end_beats;
    real rate;
    set_watchdog(WARMUP + WINDOW + 6000);
    bring_up(20);
    enable_ports(5'h1f);
    new_derangement(dest);
    for (int p = 0; p < PORTS; p++) begin
      auto_to(p, dest[p]);
      auto_on[p] = 1;
    end
    for (int count = 1; count <= WARMUP + WINDOW; count++) begin
      wait_cycles(1);
      if (count == WARMUP) begin
        start_cycle = now();
        start_beats = delivered_total(5'h1f);
      end
      if (count % EPOCH == 0) begin
        new_derangement(dest);
        for (int p = 0; p < PORTS; p++) auto_to(p, dest[p]);
      end
    end
    end_cycle = now();
    end_beats = delivered_total(5'h1f);
    rate = rate_pct(end_beats - start_beats, PORTS, end_cycle - start_cycle);
    $display("FIGURE line_rate_pct %0.2f", rate);
    $display("FIGURE full_load_start_ns %0.3f", edge_time(start_cycle));
    $display("FIGURE full_load_end_ns %0.3f", edge_time(end_cycle));
    if (rate < 99.5) fail($sformatf("full load carries %0.2f%% of line rate, below 99.5%%", rate));
    final_checks();
  endtask

  // PARTIAL LOAD
  task automatic test_partial();
    localparam int WARMUP = 300;
    localparam int WINDOW = 4000;
    longint start_cycle;
    longint start_beats;
    real rate;
    set_watchdog(WARMUP + WINDOW + 5000);
    bring_up(20);
    enable_ports(5'h1f);
    auto_to(0, 4);
    auto_to(4, 0);
    auto_on[0] = 1;
    auto_on[4] = 1;
    wait_cycles(WARMUP);
    start_cycle = now();
    start_beats = delivered_total(5'h11);
    wait_cycles(WINDOW);
    rate = rate_pct(delivered_total(5'h11) - start_beats, 2, now() - start_cycle);
    $display("FIGURE partial_start_ns %0.3f", edge_time(start_cycle));
    $display("FIGURE partial_end_ns %0.3f", edge_time(now()));
    $display("partial load: l0 and fab carry %0.2f%% of line rate", rate);
    if (rate < 99.5) fail($sformatf("l0 and fab carry %0.2f%% of line rate, below 99.5%%", rate));
    final_checks();
  endtask

  // EXACT LINK CREDITS
  // Four one-beat messages of a class without link credits hold the pool of
  // an egress down to three free entries. A message of another class, given
  // exactly the link credits for its length, must still be granted.
  task automatic exact_credits(int egress, int starved);
    pfu_plan plan;
    pfu_plan parked [4];
    int source;
    int length;
    bit accepted;
    source = (egress + 1) % PORTS;
    for (int k = 0; k < 4; k++) begin
      parked[k] = new_message(source, starved, 1, egress);
      queue_plan(source, parked[k]);
    end
    for (int k = 0; k < 4; k++) wait_accepted(parked[k].beats[0].data[255:224], "message parked in a pool", accepted);
    wait_cycles(24);
    for (int c = 0; c < CLASSES; c++) begin
      if (c == starved) continue;
      length = rng.range(1, 3);
      link_extra[egress][c] = length;
      wait_cycles(12);
      plan = new_message((egress + 2) % PORTS, c, length, egress);
      queue_plan((egress + 2) % PORTS, plan);
      wait_delivered(plan.beats[0].data[255:224], 40,
                     $sformatf("%0d-beat message with exactly its link credits beside a held pool", length));
    end
    link_extra[egress][starved] = 4;
    for (int k = 0; k < 4; k++) wait_delivered(parked[k].beats[0].data[255:224], 40, "message parked in a pool");
  endtask

  // IDLE
  // Trained links with credit returns only. Link credits arrive at gated
  // egresses one at a time, and the traffic after the window needs exactly
  // those credits.
  task automatic test_idle();
    int given [PORTS][CLASSES];
    int egress;
    int cls;
    int source;
    longint start_cycle;
    pfu_plan plan;
    pfu_plan held [PORTS][CLASSES];
    int unsigned last_tag;
    set_watchdog(14000);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        link_initial[p][c] = 0;
        link_return[p][c] = 0;
        given[p][c] = 0;
      end
    end
    bring_up(20);
    enable_ports(5'h1f);
    wait_cycles(40);

    start_cycle = now();
    for (int slot = 0; slot < 60; slot++) begin
      wait_cycles(rng.range(30, 70));
      egress = rng.range(0, PORTS - 1);
      cls = rng.range(0, CLASSES - 1);
      if (given[egress][cls] < 8) begin
        link_extra[egress][cls]++;
        given[egress][cls]++;
      end
    end
    wait_cycles(40);
    $display("FIGURE idle_start_ns %0.3f", edge_time(start_cycle));
    $display("FIGURE idle_end_ns %0.3f", edge_time(now()));

    for (int e = 0; e < PORTS; e++) begin
      for (int c = 0; c < CLASSES; c++) begin
        source = (e + rng.range(1, PORTS - 1)) % PORTS;
        split_beats(source, c, e, given[e][c]);
      end
    end
    drain(3000);
    for (int e = 0; e < PORTS; e++)
      for (int c = 0; c < CLASSES; c++)
        if (model.link_avail[e][c] != 0)
          fail($sformatf("bench: %s class %0d keeps %0d link credits", port_name(e), c, model.link_avail[e][c]));

    // Every egress has used all its credits: one more message per class
    // must wait for a new one.
    for (int e = 0; e < PORTS; e++) begin
      for (int c = 0; c < CLASSES; c++) begin
        held[e][c] = new_message((e + 1) % PORTS, c, 1, e);
        queue_plan((e + 1) % PORTS, held[e][c]);
      end
    end
    wait_cycles(100);
    for (int e = 0; e < PORTS; e++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (!model.pending.exists(held[e][c].beats[0].data[255:224]))
          fail($sformatf("%s_tx sent class %0d beyond its link credits", port_name(e), c));
        link_extra[e][c] = 1;
      end
    end
    for (int e = 0; e < PORTS; e++)
      for (int c = 0; c < CLASSES; c++)
        wait_delivered(held[e][c].beats[0].data[255:224], 40, "message waiting for one link credit");

    // Exact link credits beside a held pool at every egress and class.
    for (int round = 0; round < 2; round++)
      for (int e = 0; e < PORTS; e++) exact_credits(e, (e + round) % CLASSES);

    // Credits beyond 127 are lost at the egress.
    link_extra[0][1] = LINK_CREDIT_MAX + 3;
    wait_cycles(LINK_CREDIT_MAX + 20);
    for (int count = 0; count < LINK_CREDIT_MAX / 3; count++) queue_plan(2, new_message(2, 1, 3, 0));
    plan = new_message(2, 1, 1, 0);
    queue_plan(2, plan);
    last_tag = plan.beats[0].data[255:224];
    plan = new_message(2, 1, 1, 0);
    queue_plan(2, plan);
    wait_delivered(last_tag, 600, "messages using 127 link credits");
    wait_cycles(64);
    if (!model.pending.exists(plan.beats[0].data[255:224]))
      fail("l0_tx counted more than 127 link credits of class 1");
    link_extra[0][1] = 1;
    wait_delivered(plan.beats[0].data[255:224], 40, "message after the link credit limit");
    final_checks();
  endtask

  // CLASS TURNS AT AN INGRESS
  // An ingress last grants class 1, then holds one-beat messages of classes 2
  // and 0 for an egress without link credits, while another ingress parks
  // class 1 messages in that egress's pool. Link credits of classes 2 and 0
  // then come back in the same cycle, so both classes turn eligible together.
  // Round robin from class 1 reads class 2 first and then alternates, which
  // the ingress's credit returns show.
  task automatic class_turns(int port, int egress);
    int source;
    longint seen [CLASSES];
    string order;
    pfu_plan plan;
    source = (egress + 1) % PORTS == port ? (egress + 2) % PORTS : (egress + 1) % PORTS;
    for (int c = 0; c < CLASSES; c++) begin
      link_return[egress][c] = 0;
      split_beats(source, c, egress, model.link_avail[egress][c]);
    end
    drain(1000);
    plan = new_message(port, 1, 1, (egress + 1) % PORTS);
    queue_plan(port, plan);
    wait_delivered(plan.beats[0].data[255:224], 64, "class 1 message ahead of the class turns");
    for (int k = 0; k < 4; k++) queue_plan(source, new_message(source, 1, 1, egress));
    for (int k = 0; k < 4; k++) begin
      queue_plan(port, new_message(port, 2, 1, egress));
      queue_plan(port, new_message(port, 0, 1, egress));
    end
    while (!senders_idle()) wait_cycles(1);
    wait_cycles(64);
    for (int c = 0; c < CLASSES; c++) seen[c] = model.returned[port][c];
    link_return[egress][2] = 1;
    link_return[egress][0] = 1;
    order = "";
    for (int count = 0; count < 64 && order.len() < 4; count++) begin
      wait_cycles(1);
      for (int c = CLASSES - 1; c >= 0; c--) begin
        if (model.returned[port][c] != seen[c]) order = {order, $sformatf("%0d", c)};
        seen[c] = model.returned[port][c];
      end
    end
    $display("class turns at %s to %s: credit order %s", port_name(port), port_name(egress), order);
    if (order.substr(0, 3) != "2020")
      fail($sformatf("%s read its classes out of turn after a class 1 grant: credits by class %s, expected 2020",
                     port_name(port), order));
    link_return[egress][1] = 1;
    drain(1000);
  endtask

  // POOL ENTRIES
  // A three-beat and a one-beat message of the parked class wait in an
  // egress pool without link credits, in entries 0 to 3, while a one-beat
  // stream of another class passes straight through. When the parked class
  // gets its credits it must leave within POOL_RELEASE_LIMIT cycles although
  // the stream goes on. With four entries held, the pool credits let the
  // stream through in three cycles of every five, so the credits are given
  // at each of the five offsets from a gap in turn. At one of them a stream
  // beat arrives as the parked class starts and waits in entry 4, which is
  // the highest entry that holds a beat without a link controller fault.
  localparam int POOL_RELEASE_LIMIT = 16;

  task automatic pool_entries(int egress, int parked, int stream, logic [255:0] pattern);
    int holder;
    int source;
    int count;
    pfu_plan first;
    pfu_plan second;
    bit accepted;
    holder = (egress + 1) % PORTS;
    source = (egress + 2) % PORTS;
    link_return[egress][parked] = 0;
    split_beats(holder, parked, egress, model.link_avail[egress][parked]);
    drain(1000);

    pattern_on = 1'b1;
    pattern_word = pattern;
    auto_classes[source] = 3'(1 << stream);
    auto_length_max[source] = 1;
    auto_to(source, egress);
    for (int offset = 0; offset < 5; offset++) begin
      first = new_message(holder, parked, 3, egress);
      second = new_message(holder, parked, 1, egress);
      queue_plan(holder, first);
      queue_plan(holder, second);
      wait_accepted(second.beats[0].data[255:224], "message parked in a pool", accepted);
      wait_cycles(24);
      if (!model.pending.exists(first.beats[0].data[255:224]) || !model.pending.exists(second.beats[0].data[255:224]))
        fail($sformatf("%s_tx sent class %0d without link credits", port_name(egress), parked));

      auto_on[source] = 1;
      wait_cycles(30);
      count = 0;
      while (tx_valid_s[egress] !== 1'b1 && count < 20) begin
        wait_cycles(1);
        count++;
      end
      while (tx_valid_s[egress] === 1'b1 && count < 20) begin
        wait_cycles(1);
        count++;
      end
      wait_cycles(offset);
      link_extra[egress][parked] = 4;
      wait_delivered(second.beats[0].data[255:224], POOL_RELEASE_LIMIT,
                     $sformatf("class %0d leaving the %s pool beside a class %0d stream", parked,
                               port_name(egress), stream));
      wait_cycles(20);
      stop_traffic();
      drain(1000);
    end

    pattern_on = 1'b0;
    auto_length_max[source] = 3;
    auto_classes[source] = 3'b111;
    for (int c = 0; c < CLASSES; c++) auto_dest[source][c] = -1;
    link_return[egress][parked] = 1;
    drain(1000);
  endtask

  // SINGLE-BEAT MESSAGES AT LINE RATE
  task automatic test_single();
    localparam int WARMUP = 200;
    localparam int WINDOW = 1500;
    localparam int BACKLOG_SLACK = 16;
    int source [3] = '{1, 4, 2};
    int target [3] = '{3, 0, 2};
    int cls [3] = '{1, 0, 2};
    int held;
    longint start_cycle;
    longint start_beats;
    real rate;
    set_watchdog(3 * (WARMUP + WINDOW + 200) + 5000);
    for (int p = 0; p < PORTS; p++) link_latency_max[p] = 2;
    bring_up(20);
    enable_ports(5'h1f);
    for (int phase = 0; phase < 3; phase++) begin
      auto_classes[source[phase]] = 3'(1 << cls[phase]);
      auto_length_max[source[phase]] = 1;
      auto_to(source[phase], target[phase]);
      auto_on[source[phase]] = 1;
      wait_cycles(WARMUP);
      start_cycle = now();
      start_beats = delivered_total(5'(1 << target[phase]));
      wait_cycles(WINDOW);
      rate = rate_pct(delivered_total(5'(1 << target[phase])) - start_beats, 1, now() - start_cycle);
      $display("single-beat class %0d from %s to %s: %0.2f%% of line rate", cls[phase], port_name(source[phase]),
               port_name(target[phase]), rate);
      if (rate < 99.5)
        fail($sformatf("single-beat class %0d from %s to %s at %0.2f%% of line rate, below 99.5%%", cls[phase],
                       port_name(source[phase]), port_name(target[phase]), rate));
      stop_traffic();
      auto_length_max[source[phase]] = 3;
      auto_classes[source[phase]] = 3'b111;
      wait_cycles(50);
    end

    // A backlog of one-beat messages leaves at line rate once link credits
    // return. l3 holds back its class 1 credits, so l1's class 1 buffer and
    // the l3 pool fill first.
    link_return[3][1] = 0;
    split_beats(1, 1, 3, model.link_avail[3][1]);
    drain(1000);
    fill_until_stuck(1, 1, 3);
    held = model.pend_beats[1][1][3];
    start_beats = model.delivered_beats[3];
    start_cycle = now();
    link_return[3][1] = 1;
    while (model.delivered_beats[3] - start_beats < held && now() - start_cycle < held + BACKLOG_SLACK + 100)
      wait_cycles(1);
    $display("backlog of %0d one-beat messages from l1 to l3 left in %0d cycles", held, now() - start_cycle);
    if (held < 20) fail($sformatf("bench: only %0d one-beat messages held from l1 to l3", held));
    if (now() - start_cycle > held + BACKLOG_SLACK)
      fail($sformatf("backlog of %0d one-beat messages took %0d cycles to leave l3, limit %0d", held,
                     now() - start_cycle, held + BACKLOG_SLACK));
    drain(1000);

    for (int p = 0; p < PORTS; p++) class_turns(p, (p + 3) % PORTS);

    // Zeros, ones and alternate bits through the pool of every egress
    set_watchdog(40000);
    for (int e = 0; e < PORTS; e++) begin
      pool_entries(e, 2, 0, '0);
      pool_entries(e, 1, 0, '1);
      pool_entries(e, 2, 1, {128{2'b01}});
    end
    final_checks();
  endtask

  // RANDOM DESTINATIONS
  task automatic test_random();
    pfu_plan plan;
    longint timed_before;
    int op;
    int port;
    int agent;
    logic [31:0] data;
    set_watchdog(24000);
    bring_up(24);
    program_tables(40, 8);
    enable_ports(5'h1f);

    // Pin to pin, one message at a time, every ingress to every egress.
    timed_before = model.timed_msgs;
    for (int length = 1; length <= 3; length++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int e = 0; e < PORTS; e++) begin
          plan = new_message(i, rng.range(0, CLASSES - 1), length, e);
          queue_plan(i, plan);
          wait_delivered(plan.beats[0].data[255:224], 64, "single message");
          wait_cycles(10);
        end
      end
    end
    if (model.timed_msgs - timed_before < 60)
      fail($sformatf("bench: only %0d of 75 single messages were checked pin to pin", model.timed_msgs - timed_before));

    // Contention, with slow and uneven links and register traffic.
    for (int p = 0; p < PORTS; p++) begin
      link_latency_min[p] = rng.range(1, 4);
      link_latency_max[p] = link_latency_min[p] + rng.range(0, 20);
      auto_percent[p] = rng.range(60, 100);
      auto_on[p] = 1;
    end
    for (int count = 0; count < 120; count++) begin
      op = rng.range(0, 9);
      port = rng.range(0, PORTS - 1);
      axi_skew = rng.chance(70);
      case (op)
        0: reg_check(REG_PORT_STATUS);
        1: reg_check(reg_err_status(port));
        2: reg_check(reg_drop_count(port));
        3: reg_check(reg_part(port, rng.range(0, CLASSES - 1)));
        4: reg_check(REG_ID);
        5, 6: reg_check(reg_table(port, rng.range(0, 23)));
        7, 8: reg_write(reg_table(port, rng.range(40, 47)), 32'(table_entry(port, rng.range(0, 63))));
        default: reg_check(reg_table(port, rng.range(40, 47)));
      endcase
      wait_cycles(rng.range(0, 20));
    end
    axi_skew = 1;
    final_checks();
  endtask

  // STARVED LINK CREDITS
  // A long message must be granted within LONG_WAIT cycles of being received
  // whole. Its turn at the egress comes after a few grants, and the trickled
  // variant below gives a credit every 16 cycles, so a message that keeps the
  // credits it reserves needs about a fifth of this.
  localparam int LONG_WAIT = 256;
  localparam int TRICKLE_RATE = 50;

  task automatic test_starve();
    pfu_plan plan;
    int unsigned tag;
    longint start_cycle;
    longint start_beats;
    longint last_count;
    longint last_progress;
    longint waited;
    longint worst;
    bit accepted;
    set_watchdog(60000);
    link_initial[2][0] = 0;
    link_return[2][0] = 0;
    link_initial[4][0] = 0;
    link_return[4][0] = 0;
    bring_up(20);
    enable_ports(5'h1f);

    // l2 gets no class 0 credits, while classes 1 and 2 keep flowing to it.
    for (int p = 0; p < PORTS; p++) begin
      if (p == 2) continue;
      auto_to(p, 2);
      auto_percent[p] = 40;
      auto_on[p] = 1;
    end
    auto_dest[4][0] = 1;
    start_cycle = now();
    start_beats = delivered_total(5'b00100);
    last_count = start_beats;
    last_progress = now();
    for (int count = 0; count < 2500; count++) begin
      wait_cycles(1);
      if (delivered_total(5'b00100) != last_count) begin
        last_count = delivered_total(5'b00100);
        last_progress = now();
      end
      if (now() - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("l2_tx stopped for %0d cycles with class 0 starved", now() - last_progress));
        break;
      end
    end
    $display("starved class 0 at l2: classes 1 and 2 carry %0.2f%% of line rate",
             rate_pct(delivered_total(5'b00100) - start_beats, 1, now() - start_cycle));
    stop_traffic();
    for (int p = 0; p < PORTS; p++) auto_dest[p][0] = -1;
    link_return[2][0] = 1;
    link_extra[2][0] = 64;
    drain(4000);

    // A 3-beat message with link credits behind one-beat messages of
    // another class, at an egress whose pool partly holds messages without
    // link credits.
    for (int k = 0; k < 8; k++) queue_plan(0, new_message(0, 0, 1, 4));
    for (int p = 1; p <= 2; p++) begin
      auto_classes[p] = 3'b010;
      auto_length_max[p] = 1;
      auto_to(p, 4);
      auto_percent[p] = 100;
      auto_on[p] = 1;
    end
    wait_cycles(200);
    worst = 0;
    for (int k = 0; k < 6; k++) begin
      plan = new_message(3, 2, 3, 4);
      tag = plan.beats[0].data[255:224];
      queue_plan(3, plan);
      wait_accepted(tag, "3-beat message behind one-beat messages", accepted);
      start_cycle = now();
      wait_delivered(tag, LONG_WAIT, "3-beat message behind one-beat messages");
      waited = now() - start_cycle;
      if (waited > worst) worst = waited;
      wait_cycles(rng.range(20, 60));
    end
    $display("3-beat message behind one-beat messages: delivered within %0d cycles", worst);

    // The same with link credits trickling in and a competing one-beat stream
    // of the long message's class, so the long message must keep the credits
    // it reserves. Every egress and class is tried.
    auto_on[1] = 0;
    auto_on[2] = 0;
    for (int count = 0; count < 4000 && model.pend_from[3] != 0; count++) wait_cycles(1);
    for (int p = 1; p <= 2; p++) begin
      auto_classes[p] = 3'b111;
      auto_length_max[p] = 3;
      auto_percent[p] = 40;
      for (int c = 0; c < CLASSES; c++) auto_dest[p][c] = -1;
    end
    link_return[4][0] = 1;
    link_extra[4][0] = 64;
    drain(4000);
    worst = 0;
    for (int e = 0; e < PORTS; e++) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int k = 2; k <= 3; k++) begin
          long_trickle(e, c, (e + k) % PORTS, waited);
          if (waited > worst) worst = waited;
        end
      end
    end
    $display("3-beat message with trickled link credits: delivered within %0d cycles", worst);
    drain(4000);

    for (int e = 0; e < PORTS; e++)
      for (int c = 0; c < CLASSES; c++) trickle(e, c);
    final_checks();
  endtask

  // A 3-beat message against one-beat streams of its class from every other
  // ingress, while that class gets a link credit every 16 cycles. waited
  // counts the cycles from the message's last beat to its delivery.
  task automatic long_trickle(int egress, int cls, int source, output longint waited);
    pfu_plan plan;
    int unsigned tag;
    bit accepted;
    longint start_cycle;
    link_return[egress][cls] = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p == source) continue;
      auto_classes[p] = 3'(1 << cls);
      auto_length_max[p] = 1;
      auto_to(p, egress);
      auto_percent[p] = 100;
      auto_on[p] = 1;
    end
    for (int count = 0; count < 400 && model.link_avail[egress][cls] > 0; count++) wait_cycles(1);
    wait_cycles(64);
    plan = new_message(source, cls, 3, egress);
    tag = plan.beats[0].data[255:224];
    queue_plan(source, plan);
    wait_accepted(tag, "3-beat message with trickled link credits", accepted);
    start_cycle = now();
    for (int count = 0; count < 4 * LONG_WAIT && model.pending.exists(tag); count++) begin
      if (count % 16 == 0) link_extra[egress][cls]++;
      wait_cycles(1);
    end
    waited = now() - start_cycle;
    if (waited > LONG_WAIT)
      fail($sformatf("3-beat class %0d message tag %0d from %s to %s with trickled link credits took %0d cycles, limit %0d",
                     cls, tag, port_name(source), port_name(egress), waited, LONG_WAIT));
    stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      auto_classes[p] = 3'b111;
      auto_length_max[p] = 3;
      auto_percent[p] = 40;
      for (int c = 0; c < CLASSES; c++) auto_dest[p][c] = -1;
    end
    link_return[egress][cls] = 1;
    link_extra[egress][cls] = 64;
    drain(2000);
  endtask

  // TRICKLED LINK CREDITS
  // One class gets a link credit every 16 cycles at an egress, while every
  // other ingress sends all classes there. The trickled class may hold at most
  // four pool entries, so the other two keep most of the egress.
  task automatic trickle(int egress, int cls);
    localparam int PHASE = 300;
    longint start_cycle;
    longint others;
    real rate;
    int source;
    source = (egress + 1) % PORTS;
    link_return[egress][cls] = 0;
    split_beats(source, cls, egress, model.link_avail[egress][cls]);
    drain(1000);
    for (int p = 0; p < PORTS; p++) begin
      if (p == egress) continue;
      auto_to(p, egress);
      auto_percent[p] = 50;
      auto_on[p] = 1;
    end
    wait_cycles(100);
    start_cycle = now();
    others = delivered_beats_except(egress, cls);
    for (int count = 0; count < PHASE; count++) begin
      if (count % 16 == 0) link_extra[egress][cls]++;
      wait_cycles(1);
    end
    rate = rate_pct(delivered_beats_except(egress, cls) - others, 1, now() - start_cycle);
    $display("class %0d trickled at %s: the other classes carry %0.2f%% of line rate", cls, port_name(egress), rate);
    if (rate < TRICKLE_RATE)
      fail($sformatf("class %0d trickled at %s leaves the other classes %0.2f%% of line rate, below %0d%%", cls,
                     port_name(egress), rate, TRICKLE_RATE));
    stop_traffic();
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++) auto_dest[p][c] = -1;
    link_return[egress][cls] = 1;
    link_extra[egress][cls] = 64;
    drain(2000);
  endtask

  function automatic longint delivered_beats_except(int egress, int cls);
    longint total = 0;
    for (int c = 0; c < CLASSES; c++) if (c != cls) total += model.delivered_class[egress][c];
    return total;
  endfunction

  // CONFIGURATION
  function automatic logic [31:0] part_word(int base, int size);
    return {17'b0, 7'(size), 2'b0, 6'(base)};
  endfunction

  // Moves every class of a disabled, empty port to the given windows,
  // through windows of three beats at the top of the buffer. Every step is
  // legal when the old windows end at or below 55 and the new ones are the
  // reset layout or end at or below 55 too.
  task automatic move_partitions(int port, int base [CLASSES], int size [CLASSES]);
    logic [1:0] resp;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      reg_write_resp(reg_part(port, c), part_word(55 + 3 * c, 3), resp);
      expect_resp(resp, RESP_OKAY, $sformatf("%s class %0d parked at the top", port_name(port), c));
    end
    for (int c = 0; c < CLASSES; c++) begin
      reg_write_resp(reg_part(port, c), part_word(base[c], size[c]), resp);
      expect_resp(resp, RESP_OKAY, $sformatf("%s class %0d moved to base %0d size %0d", port_name(port), c,
                                             base[c], size[c]));
    end
    for (int c = 0; c < CLASSES; c++) reg_check(reg_part(port, c));
  endtask

  task automatic part_try(int port, int cls, int base, int size, logic [1:0] wanted, string what);
    logic [1:0] resp;
    reg_write_resp(reg_part(port, cls), part_word(base, size), resp);
    expect_resp(resp, wanted, $sformatf("%s class %0d %s (base %0d size %0d)", port_name(port), cls, what, base,
                                        size));
  endtask

  // A layout on a disabled, empty port in the given class order, with random
  // sizes, the first two windows touching and the last two apart. Each pair
  // of neighbours is then written touching (OKAY) and one beat into each other
  // (SLVERR) from both sides, and every class is written past the end of the
  // buffer and below three beats (SLVERR). Refused writes must leave base and
  // size as they were.
  task automatic partition_edges(int port, int order [CLASSES]);
    int base [CLASSES];
    int size [CLASSES];
    int next_base;
    int gap;
    int lower;
    int upper;
    next_base = 0;
    for (int k = 0; k < CLASSES; k++) begin
      size[order[k]] = rng.range(3, 14);
      base[order[k]] = next_base + ((k == 1) ? 0 : rng.range(1, 3));
      next_base = base[order[k]] + size[order[k]];
    end
    move_partitions(port, base, size);

    for (int k = 0; k < CLASSES - 1; k++) begin
      lower = order[k];
      upper = order[k + 1];
      gap = base[upper] - base[lower] - size[lower];
      if (gap == 0) begin
        part_try(port, lower, base[lower], size[lower], RESP_OKAY, "rewritten touching the next window");
        part_try(port, upper, base[upper], size[upper], RESP_OKAY, "rewritten touching the previous window");
        part_try(port, lower, base[lower], size[lower] + 1, RESP_SLVERR, "one beat into the next window");
        part_try(port, upper, base[upper] - 1, size[upper], RESP_SLVERR, "one beat into the previous window");
      end else begin
        part_try(port, lower, base[lower], size[lower] + gap + 1, RESP_SLVERR, "one beat past the gap");
        part_try(port, lower, base[lower], size[lower] + gap, RESP_OKAY, "grown to touch the next window");
        part_try(port, lower, base[lower], size[lower], RESP_OKAY, "set back");
        part_try(port, upper, base[upper] - gap - 1, size[upper] + gap + 1, RESP_SLVERR,
                 "one beat past the gap downwards");
        part_try(port, upper, base[upper] - gap, size[upper] + gap, RESP_OKAY, "grown to touch the previous window");
        part_try(port, upper, base[upper], size[upper], RESP_OKAY, "set back");
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      part_try(port, c, 62, 3, RESP_SLVERR, "past the end of the buffer");
      part_try(port, c, base[c], 2, RESP_SLVERR, "below three beats");
    end
    for (int c = 0; c < CLASSES; c++) reg_check(reg_part(port, c));
  endtask

  task automatic test_config();
    logic [31:0] data;
    logic [1:0] resp;
    axi_result_t result;
    axi_result_t read_result;
    logic [20:0] entry;
    bit [4:0] mask;
    set_watchdog(30000);
    bring_up(20);

    // Partition windows on every port, edges included, and traffic through
    // them. A core reset then brings back the reset layout that the steps
    // below rely on.
    // Two class orders put every class below a neighbour at least once.
    for (int p = 0; p < PORTS; p++) begin
      partition_edges(p, '{0, 1, 2});
      partition_edges(p, '{2, 1, 0});
    end
    enable_ports(5'h1f);
    for (int p = 0; p < PORTS; p++) auto_on[p] = 1;
    wait_cycles(400);
    drain(3000);
    wait_credits_full(5'h1f, 80);
    core_reset_alone(1'b0);
    check_reset_state();

    // Address map and access rules, with every port disabled.
    begin
      logic [11:0] unlisted [12] = '{12'h00c, 12'h01c, 12'h034, 12'h054, 12'h10c, 12'h14c, 12'h150,
                                     12'h3fc, 12'h900, 12'hffc, 12'h006, 12'h402};
      foreach (unlisted[index]) begin
        reg_check(unlisted[index]);
        reg_write(unlisted[index], 32'hffff_ffff);
      end
    end
    reg_write_full(REG_PORT_ENABLE, 32'h1f, 4'b0001, result);
    reg_check(REG_PORT_ENABLE);
    reg_write_full(reg_table(3, 30), 32'h1f_ffff, 4'b0111, result);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_BIST_STATUS, 32'h7);
    reg_check(REG_ID);
    reg_check(REG_BIST_CTRL);
    reg_write(reg_part(0, 0), 32'ha5a5_96c0);
    reg_check(reg_part(0, 0));
    reg_write(reg_table(3, 31), 32'hffe0_0000 | 32'(table_entry(3, 31)));
    reg_check(reg_table(3, 31));

    // A write and a read waiting together: the read sees the write.
    entry = table_entry(3, 30);
    axi_skew = 0;
    fork
      reg_write(reg_table(3, 30), 32'(entry));
      axi_read(reg_table(3, 30), read_result);
    join
    axi_skew = 1;
    if (read_result.resp !== RESP_OKAY || read_result.data !== 32'(entry))
      fail($sformatf("read beside a write of TABLE_3[30]: %b %h, expected the new entry %h", read_result.resp,
                     read_result.data, entry));

    // Bad partitions on a disabled, empty port.
    reg_write_resp(reg_part(1, 0), 32'h0000_0200, resp);
    expect_resp(resp, RESP_SLVERR, "partition size 2");
    reg_write_resp(reg_part(1, 0), 32'h0000_0000, resp);
    expect_resp(resp, RESP_SLVERR, "partition size 0");
    reg_write_resp(reg_part(1, 2), 32'h0000_162b, resp);
    expect_resp(resp, RESP_SLVERR, "partition base 43 size 22");
    reg_write_resp(reg_part(1, 0), 32'h0000_0a14, resp);
    expect_resp(resp, RESP_SLVERR, "partition overlapping class 1");
    reg_write_resp(reg_part(1, 1), 32'h0000_4000, resp);
    expect_resp(resp, RESP_SLVERR, "partition of 64 beats");
    reg_write_resp(reg_part(1, 2), 32'h0000_7f00, resp);
    expect_resp(resp, RESP_SLVERR, "partition size 127");
    for (int c = 0; c < CLASSES; c++) reg_check(reg_part(1, c));

    enable_ports(5'h1f);
    reg_write_resp(reg_part(2, 0), 32'h0000_1600, resp);
    expect_resp(resp, RESP_SLVERR, "partition write on an enabled port");

    // Size below the credits outstanding, then a shrink once upstream has
    // spent credits on the disabled port.
    reg_write(REG_PORT_ENABLE, 32'h1d);
    wait_cycles(ENABLE_SETTLE + 8);
    reg_write_resp(reg_part(1, 0), 32'h0000_1500, resp);
    expect_resp(resp, RESP_SLVERR, "partition size 21 with 22 credits outstanding");
    queue_plan(1, new_message(1, 0, 2, 3));
    wait_cycles(EMPTY_SETTLE + 8);
    reg_write_resp(reg_part(1, 0), 32'h0000_1500, resp);
    expect_resp(resp, RESP_OKAY, "partition size 21 with 20 credits outstanding");
    reg_write_resp(reg_part(1, 1), 32'h0000_1615, resp);
    expect_resp(resp, RESP_OKAY, "partition base 21 size 22");
    reg_write_resp(reg_part(1, 2), 32'h0000_152b, resp);
    expect_resp(resp, RESP_OKAY, "partition base 43 size 21 rewritten");
    for (int c = 0; c < CLASSES; c++) reg_check(reg_part(1, c));
    reg_write(REG_PORT_ENABLE, 32'h1f);
    wait_cycles(40);
    wait_credits_full(5'h02, 40);

    // Enable and disable in the middle of traffic.
    for (int p = 0; p < PORTS; p++) auto_on[p] = 1;
    for (int step = 0; step < 8; step++) begin
      wait_cycles(rng.range(150, 400));
      mask = 5'(rng.range(0, 31));
      reg_write(REG_PORT_ENABLE, 32'(mask));
      wait_cycles(ENABLE_SETTLE + 4);
      reg_check(REG_PORT_STATUS);
    end
    reg_write(REG_PORT_ENABLE, 32'h1f);
    drain(4000);
    wait_credits_full(5'h1f, 80);
    reg_check(REG_PORT_STATUS);
    for (int p = 0; p < PORTS; p++) reg_check(reg_drop_count(p));

    // Enables with a beat at the write edge. Each port is disabled and takes eight
    // dropped one-beat messages, so that their class has free slots, and is
    // enabled while one more message arrives.
    for (int p = 0; p < PORTS; p++) begin
      int cls;
      cls = p % CLASSES;
      reg_write(REG_PORT_ENABLE, 32'(5'h1f & ~(5'd1 << p)));
      wait_cycles(ENABLE_SETTLE + 8);
      for (int n = 0; n < 8; n++) queue_plan(p, new_message(p, cls, 1, (p + 1) % PORTS));
      wait_cycles(40);
      fork
        reg_write(REG_PORT_ENABLE, 32'h1f);
        begin
          do @(posedge axi_clk); while (!(s_axi_awvalid && awready_s === 1'b1));
          queue_plan(p, new_message(p, cls, 1, (p + 1) % PORTS));
        end
      join
      wait_cycles(40);
      wait_credits_full(5'h1f, 80);
    end

    // Re-enable a port that still holds beats: l3 gives no class 1 credits,
    // so l1's class 1 buffer fills. While disabled, l1 drops six class 0
    // messages, so that class 0 has credits to return at the re-enable.
    link_return[3][1] = 0;
    split_beats(1, 1, 3, model.link_avail[3][1]);
    drain(1000);
    fill_until_stuck(1, 1, 3);
    wait_cycles(PROGRESS_LIMIT + 16);
    reg_check(REG_PORT_STATUS);
    reg_write(REG_PORT_ENABLE, 32'h1d);
    wait_cycles(ENABLE_SETTLE + 4);
    for (int n = 0; n < 6; n++) queue_plan(1, new_message(1, 0, 1, 2));
    wait_cycles(40);
    reg_write_resp(reg_part(1, 0), 32'h0000_1500, resp);
    expect_resp(resp, RESP_SLVERR, "partition write while the ingress holds beats");
    reg_write_resp(REG_BIST_CTRL, 32'h1, resp);
    expect_resp(resp, RESP_SLVERR, "BIST start while buffers hold beats");
    reg_check(REG_PORT_STATUS);
    reg_write(REG_PORT_ENABLE, 32'h1f);
    wait_cycles(200);
    link_return[3][1] = 1;
    drain(2000);
    wait_credits_full(5'h1f, 80);

    // Table access against line-rate single-beat lookups on l2.
    auto_classes[2] = 3'b001;
    auto_length_max[2] = 1;
    auto_to(2, 4);
    auto_on[2] = 1;
    wait_cycles(200);
    reg_read_full(reg_table(2, 5), result);
    $display("TABLE_2[5] read under single-beat traffic: response %b after %0d cycles", result.resp,
             result.finish - result.start);
    if (result.finish - result.start > TABLE_WAIT + 48) fail("table read under traffic waited too long");
    reg_write_full(reg_table(2, 50), 32'h0a_bcde, 4'hf, result);
    for (int k = 0; k < 4; k++) begin
      reg_read_full(k == 0 ? REG_ID : k == 1 ? REG_PORT_STATUS : k == 2 ? reg_drop_count(2) : reg_part(2, 1), result);
      if (result.finish - result.start > 40)
        fail($sformatf("register read took %0d cycles beside table traffic", result.finish - result.start));
    end
    reg_check(reg_table(3, 5));
    stop_traffic();
    auto_classes[2] = 3'b111;
    auto_length_max[2] = 3;
    wait_cycles(40);
    reg_check(reg_table(2, 5));
    reg_check(reg_table(2, 50));

    // Table reads on every port against one-beat lookups in most cycles, so
    // that each read waits a few cycles for its turn.
    for (int p = 0; p < PORTS; p++) begin
      auto_length_max[p] = 1;
      auto_percent[p] = 80;
      auto_to(p, (p + 1) % PORTS);
      auto_on[p] = 1;
      wait_cycles(100);
      for (int k = 0; k < 12; k++) begin
        axi_skew = 0;
        reg_read_full(reg_table(p, rng.range(0, 19)), result);
        axi_skew = 1;
      end
      stop_traffic();
      auto_length_max[p] = 3;
      auto_percent[p] = 100;
      for (int c = 0; c < CLASSES; c++) auto_dest[p][c] = -1;
    end

    // Table writes whose 32-cycle wait ends near the end of a burst of
    // lookups, on every port. A write answered SLVERR must leave the old
    // entry, also when a free cycle follows at once. The entries are known
    // beforehand, so the read afterwards tells old from new.
    program_tables(50, 6);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 1; k < 8; k++) begin
        int agent;
        agent = 50 + k % 6;
        for (int n = 0; n < 36 + k; n++) queue_plan(p, new_message(p, 0, 1, (p + 1) % PORTS));
        wait_cycles(4);
        axi_skew = 0;
        reg_write_full(reg_table(p, agent), 32'(table_entry(p, agent)), 4'hf, result);
        axi_skew = 1;
        while (!senders_idle()) wait_cycles(1);
        wait_cycles(8);
        reg_check(reg_table(p, agent));
      end
    end
    final_checks();
  endtask

  // PARTITION END
  // The caller keeps the other two windows of the port below the written base, so that only
  // the end of the window can refuse the write. The register is compared with its own earlier
  // value, because the model takes on whatever the unit answers OKAY.
  task automatic part_end_refused(int port, int cls, int base, int size);
    logic [31:0] previous;
    logic [31:0] readback;
    reg_read(reg_part(port, cls), previous);
    part_try(port, cls, base, size, RESP_SLVERR, $sformatf("ending at %0d", base + size));
    reg_read(reg_part(port, cls), readback);
    if (readback !== previous)
      fail($sformatf("%s class %0d: PART reads %h after a refused write of base %0d size %0d, %h before",
                     port_name(port), cls, readback, base, size, previous));
  endtask

  task automatic test_partition_end();
    set_watchdog(4000);
    power_on_reset();

    // Class 2 on top, reset layout
    part_end_refused(3, 2, 43, 85);
    part_end_refused(3, 2, 63, 127);
    part_end_refused(1, 2, 44, 120);
    part_end_refused(2, 2, 43, 127);

    // Class 0 and class 1 on top
    move_partitions(0, '{16, 0, 8}, '{16, 8, 8});
    move_partitions(4, '{0, 20, 10}, '{10, 30, 10});
    part_end_refused(0, 0, 16, 112);
    part_end_refused(0, 0, 30, 100);
    part_end_refused(0, 0, 63, 127);
    part_end_refused(4, 1, 20, 108);
    part_end_refused(4, 1, 50, 127);

    // Windows ending at the top of the buffer
    part_try(3, 2, 45, 19, RESP_OKAY, "ending at 64");
    part_try(0, 0, 40, 24, RESP_OKAY, "ending at 64");
    part_try(4, 1, 36, 28, RESP_OKAY, "ending at 64");
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++) reg_check(reg_part(p, c));

    // Credits on enable show the sizes the ingress kept.
    enable_ports(5'h1f);
    final_checks();
  endtask

  // ERRORS
  task automatic check_errors(int port, int bit_index, int beats);
    int low;
    int high;
    wait_cycles(EVENT_SETTLE + 24);
    if (bit_index >= 0 && model.err_first_sure[port][bit_index] < 0)
      fail($sformatf("bench: model did not flag error bit %0d on %s", bit_index, port_name(port)));
    model.drop_range(port, now(), low, high);
    if (low != beats || high != beats)
      fail($sformatf("bench: model expects %0d to %0d dropped beats on %s, the case drops %0d", low, high,
                     port_name(port), beats));
    reg_check(reg_err_status(port));
    reg_check(reg_drop_count(port));
    reg_write(reg_err_status(port), 32'hf);
    reg_write(reg_drop_count(port), 32'h0);
    wait_cycles(4);
    reg_check(reg_err_status(port));
    reg_check(reg_drop_count(port));
  endtask

  task automatic test_errors();
    pfu_plan plan;
    pfu_plan extra;
    pfu_beat_t beat;
    int port;
    int cls;
    int dest;
    set_watchdog(24000);
    link_initial[3][2] = 0;
    link_return[3][2] = 0;
    bring_up(20);
    program_invalid_routes();
    enable_ports(5'h1f);

    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 12; kind++) begin
        port = (kind + round * 3) % PORTS;
        cls = (kind + round) % 2;
        dest = (port + 1 + kind % 3) % PORTS;
        if (dest == 3) dest = 4;
        queue_plan(port, new_message(port, cls, rng.range(1, 3), dest));
        case (kind)
          0: begin
            plan = new_message(port, cls, 1 + round, dest);
            foreach (plan.beats[b]) plan.beats[b].cls = 2'd3;
            queue_plan(port, plan);
            queue_plan(port, new_message(port, cls, 1, dest));
            check_errors(port, 0, 1 + round);
          end
          // In the second round the bad route is a one-beat message with a good one of its
          // class right behind it, which must take the slot the drop frees.
          1, 2, 3, 4: begin
            queue_plan(port, message_to_agent(port, cls, 2 - round, 59 + kind));
            if (round == 1) queue_plan(port, new_message(port, cls, 1, dest));
            check_errors(port, 1, 2 - round);
          end
          5: begin
            plan = new_message(port, cls, 3, dest);
            beat = plan.beats[2];
            plan.beats[2].valid = 0;
            plan.beats.push_back(beat);
            queue_plan(port, plan);
            check_errors(port, 3, 3);
          end
          6: begin
            plan = new_message(port, cls, 3, dest);
            plan.beats[1].eop = 1;
            void'(plan.beats.pop_back());
            queue_plan(port, plan);
            check_errors(port, 3, 2);
          end
          7: begin
            plan = new_message(port, cls, 2, dest);
            plan.beats[1].eop = 0;
            queue_plan(port, plan);
            check_errors(port, 3, 2);
          end
          8: begin
            plan = new_message(port, cls, 3, dest);
            extra = new_message(port, round == 0 ? 1 - cls : cls, 1, dest);
            plan.beats[1] = extra.beats[0];
            void'(plan.beats.pop_back());
            queue_plan(port, plan);
            check_errors(port, 3, 1);
          end
          9: begin
            plan = new_message(port, cls, 2, dest);
            plan.beats[1].cls = 2'(1 - cls);
            queue_plan(port, plan);
            check_errors(port, 3, 2);
          end
          10: begin
            queue_plan(port, message_to_agent(port, cls, 1, model.pick_agent(port, cls, dest, rng), 0));
            check_errors(port, 3, 1);
          end
          default: begin
            plan = new_message(port, cls, 1, dest);
            plan.beats[0].sop = 0;
            plan.beats[0].eop = round;
            queue_plan(port, plan);
            check_errors(port, 3, 1);
          end
        endcase
      end
    end

    // Beats without credits: l3 holds back class 2, so l0's class 2 buffer
    // fills and upstream runs out of credits.
    fill_until_stuck(0, 2, 3);
    plan = new_message(0, 2, 1, 1);
    plan.forced = 1;
    queue_plan(0, plan);
    check_errors(0, 2, 1);
    plan = new_message(0, 2, 3, 1);
    plan.forced = 1;
    queue_plan(0, plan);
    check_errors(0, 2, 3);
    link_return[3][2] = 1;
    link_extra[3][2] = 64;
    final_checks();
  endtask

  // MEMORY BIST
  function automatic bit [24:0] stuck_macros();
    string suffix;
    string path;
    string plain;
    bit [24:0] mask;
    mask = '0;
    if (!$value$plusargs("sram_stuck=%s", suffix)) return mask;
    plain = "";
    for (int index = 0; index < suffix.len(); index++) begin
      byte character;
      character = suffix[index];
      if (character >= "A" && character <= "Z") character = character + 8'd32;
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9"))
        plain = {plain, string'(character)};
    end
    for (int m = 0; m < MACROS; m++) begin
      if (m < 20) path = $sformatf("pfutbdutgport%0duportuingressubuffergbank%0dusramumacro", m / 4, m % 4);
      else path = $sformatf("pfutbdutgport%0duportuingressutableusramumacro", m - 20);
      if (plain.len() > 0 && plain.len() <= path.len() &&
          path.substr(path.len() - plain.len(), path.len() - 1) == plain) mask[m] = 1;
    end
    return mask;
  endfunction

  task automatic run_bist(bit [24:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    longint start_cycle;
    model.bist_expect = expected;
    reg_write_resp(REG_BIST_CTRL, 32'h1, resp);
    expect_resp(resp, RESP_OKAY, "BIST start with every port disabled and empty");
    if (resp !== RESP_OKAY) return;
    start_cycle = now();
    reg_write_resp(REG_PORT_ENABLE, 32'h1f, resp);
    expect_resp(resp, RESP_SLVERR, "PORT_ENABLE write during BIST");
    reg_check(reg_table(1, 3));
    reg_write_resp(reg_table(1, 3), 32'h0, resp);
    expect_resp(resp, RESP_SLVERR, "TABLE write during BIST");
    reg_write_resp(REG_BIST_CTRL, 32'h1, resp);
    expect_resp(resp, RESP_SLVERR, "second BIST start");
    reg_check(REG_ID);
    reg_check(REG_BIST_STATUS);
    queue_plan(1, message_to_agent(1, 0, 2, 0));
    while (model.bist_busy && now() < start_cycle + BIST_LIMIT + 400) begin
      wait_cycles(60);
      reg_check(REG_BIST_STATUS);
    end
    if (model.bist_busy) fail("BIST never finished");
    reg_check(REG_BIST_FAIL);
    reg_check(REG_BIST_STATUS);
    reg_check(reg_drop_count(1));
    $display("BIST done in under %0d cycles, failing macros %h", now() - start_cycle, model.bist_mask);
  endtask

  task automatic test_mbist(bit with_fault);
    logic [1:0] resp;
    bit [24:0] expected;
    set_watchdog(14000);
    expected = stuck_macros();
    if (with_fault && expected == 0) fail("mbist_fault needs +sram_stuck naming a macro");
    if (!with_fault && expected != 0) fail("mbist runs without +sram_stuck");
    link_initial[4][0] = 0;
    link_return[4][0] = 0;
    bring_up(20);
    enable_ports(5'h1f);

    auto_classes[0] = 3'b110;
    auto_to(0, 4);
    auto_on[0] = 1;
    wait_cycles(150);
    reg_write_resp(REG_BIST_CTRL, 32'h1, resp);
    expect_resp(resp, RESP_SLVERR, "BIST start during traffic");
    stop_traffic();

    // Disabled ports, but beats held in l0 and in the fab pool.
    for (int k = 0; k < 8; k++) queue_plan(0, new_message(0, 0, 1, 4));
    wait_cycles(PROGRESS_LIMIT + 32);
    reg_write(REG_PORT_ENABLE, 32'h0);
    wait_cycles(ENABLE_SETTLE + 8);
    reg_write_resp(REG_BIST_CTRL, 32'h1, resp);
    expect_resp(resp, RESP_SLVERR, "BIST start with beats held in a pool");
    link_return[4][0] = 1;
    link_extra[4][0] = 16;
    drain(1000);
    wait_cycles(EMPTY_SETTLE + 8);
    reg_check(REG_PORT_STATUS);

    run_bist(expected);

    // BIST again after a core reset released on the other clk edge of the
    // axi_clk period, so the start reaches BIST on the other edge too.
    link_initial[4][0] = 64;
    core_reset_alone(1'b1);
    run_bist(expected);

    program_tables(0, 20);
    enable_ports(5'h1f);
    if (!with_fault) begin
      for (int p = 0; p < PORTS; p++) auto_on[p] = 1;
      wait_cycles(600);
    end
    final_checks();
  endtask

  // RESETS
  // The AXI outputs are sampled at a clk falling edge and judged at the next
  // axi_clk rising edge, so the AXI reset must not fall between the two. It
  // is moved on in steps of a tenth of a clk period until it falls clear of
  // both edges and outside that half cycle.
  task automatic axi_reset_slot();
    real phase;
    forever begin
      phase = $realtime / half_period - 1.0;
      phase = phase - 4.0 * $floor(phase / 4.0);
      if (phase > 0.1 && phase < 2.9 && (phase < 0.9 || phase > 1.1)) return;
      #(half_period * 0.2);
    end
  endtask

  // Asserts the resets at a random point inside a cycle, each for its
  // minimum length. A positive axi_after starts the AXI reset that many
  // cycles after the core reset, a negative one the other way round.
  task automatic assert_resets(bit core, bit axi, int axi_after);
    realtime fraction;
    fraction = half_period * (0.3 + 1.2 * rng.range(0, 100) / 100.0);
    #(fraction);
    fork
      if (core) begin
        if (axi_after < 0) #(2.0 * half_period * -axi_after);
        rst_n = 1'b0;
        #(2.0 * half_period * 16);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if (axi) begin
        if (axi_after > 0) #(2.0 * half_period * axi_after);
        axi_reset_slot();
        axi_rst_n = 1'b0;
        #(2.0 * half_period * 16);
        axi_rst_n = 1'b1;
        axi_release_time = $realtime;
      end
    join
  endtask

  // An access in the first cycle after the resets end. The first transfer
  // accepted afterwards may be one that waited through the reset, which the
  // slave can take first.
  task automatic first_access(bit use_write, int port, int agent);
    axi_result_t result;
    realtime release_time;
    longint release_cycle;
    longint accepted;
    release_time = core_release_time > axi_release_time ? core_release_time : axi_release_time;
    release_cycle = longint'($floor((release_time / half_period + 1.0) / 2.0 + 0.001));
    accept_seen = 1'b0;
    if (use_write) reg_write_full(reg_table(port, agent), 32'(table_entry(port, agent)), 4'hf, result);
    else reg_read_full(REG_ID, result);
    accepted = accept_seen ? accept_seen_cycle : result.accepted;
    if (!result.done) fail("access after the reset got no response");
    else if (accepted > release_cycle + 2 * 8 + 1)
      fail($sformatf("no transfer accepted within 8 axi_clk cycles after the reset ended (first after %0d cycles)",
                     accepted - release_cycle));
  endtask

  task automatic reset_during_transfer(int kind, int offset, int op);
    int port;
    int agent;
    int axi_after;
    bit core;
    bit axi;
    axi_result_t result;
    port = rng.range(0, PORTS - 1);
    agent = 40 + rng.range(0, 7);
    core = kind != 1;
    axi = kind != 0;
    axi_after = kind == 2 ? rng.range(-4, 4) : 0;
    axi_skew = 0;
    axi_ready_fixed = (offset % 3) * 2;
    fork
      begin
        case (op)
          0: reg_write_full(reg_table(port, agent), 32'(table_entry(port, agent)), 4'hf, result);
          1: reg_read_full(reg_table(port, agent), result);
          2: reg_read_full(REG_ID, result);
          3: reg_write_full(REG_PORT_ENABLE, 32'(model.enable_reg), 4'hf, result);
          default: reg_write_full(reg_part(4, 2), 32'h0000_142b, 4'hf, result);
        endcase
      end
      begin
        @(posedge axi_clk);
        repeat (offset) @(posedge clk);
        assert_resets(core, axi, axi_after);
        first_access(op == 1 || op == 2, (port + 1) % PORTS, 40 + (agent - 39) % 8);
      end
    join
    axi_skew = 1;
    axi_ready_fixed = 0;
    if (op == 0) reg_check(reg_table(port, agent));
    reg_check(REG_PORT_ENABLE);
    reg_check(reg_part(4, 2));
    reg_check(reg_err_status(port));
    reg_check(reg_drop_count(port));
    if (core) begin
      reg_check(REG_BIST_STATUS);
      reg_check(REG_BIST_FAIL);
      enable_ports(5'h1f, 0);
    end
  endtask

  // AXI reset alone with a read raised at the first axi_clk edge after the
  // release, as early as AXI allows. Gives the axi_clk edge of its handshake.
  task automatic axi_release_edges(bit bypass, output int edges);
    axi_result_t result;
    test_mode = bypass;
    wait_cycles(4);
    accept_seen = 1'b0;
    axi_skew = 0;
    axi_ready_fixed = 0;
    fork
      assert_resets(0, 1, 0);
      begin
        wait (axi_rst_n === 1'b0);
        reg_read_full(REG_ID, result);
      end
    join
    axi_skew = 1;
    edges = accept_seen ? accept_seen_edges : 0;
    if (!result.done) fail($sformatf("read after the AXI reset with test_mode %b got no response", bypass));
    test_mode = 1'b0;
    wait_cycles(4);
  endtask

  // AXI reset alone, falling in the axi_clk cycle where a ready is high with
  // its valid (kinds 0 and 1), or while a write or read response waits with
  // bready or rready low (kinds 2 and 3). The write of kind 2 has a partial
  // strobe, so its SLVERR response comes without the core.
  task automatic axi_reset_in_handshake(int kind);
    axi_result_t result;
    bit seen;
    axi_skew = 0;
    axi_ready_fixed = 6;
    seen = 1'b0;
    fork
      case (kind)
        0: reg_write_full(reg_table(2, 44), 32'(table_entry(2, 44)), 4'hf, result);
        1: reg_read_full(REG_ID, result);
        2: reg_write_full(reg_table(2, 44), 32'(table_entry(2, 44)), 4'h3, result);
        default: reg_read_full(REG_ID, result);
      endcase
      while (!seen) begin
        @(posedge axi_clk);
        #(half_period * 1.3);
        case (kind)
          0: seen = awvalid_s && awready_s === 1'b1 && wvalid_s && wready_s === 1'b1;
          1: seen = arvalid_s && arready_s === 1'b1;
          2: seen = bvalid_s === 1'b1 && !bready_s;
          default: seen = rvalid_s === 1'b1 && !rready_s;
        endcase
        if (seen) begin
          $display("AXI reset of kind %0d falls at %t", kind, $realtime);
          axi_rst_n = 1'b0;
          #(2.0 * half_period * 16);
          axi_rst_n = 1'b1;
          axi_release_time = $realtime;
        end
      end
    join
    axi_skew = 1;
    axi_ready_fixed = 0;
    if (result.done) fail($sformatf("AXI reset of kind %0d fell after its transfer had ended", kind));
    reg_check(reg_table(2, 44));
    reg_check(REG_ID);
  endtask

  task automatic test_resets();
    int release_edges [2];
    axi_result_t result;
    int duration;
    pfu_plan plan;
    int unsigned tag;
    set_watchdog(60000);
    bring_up(20);
    program_tables(40, 8);
    reg_write(reg_part(4, 2), 32'h0000_142b);
    reg_check(reg_part(4, 2));
    enable_ports(5'h1f);
    for (int p = 0; p < PORTS; p++) begin
      auto_percent[p] = 60;
      auto_on[p] = 1;
    end
    link_noise = 1'b1;

    axi_skew = 0;
    reg_write_full(reg_table(1, 40), 32'(table_entry(1, 40)), 4'hf, result);
    axi_skew = 1;
    duration = int'(result.finish - result.start) + 6;
    $display("table write takes %0d cycles, sweeping reset assertion over %0d cycles", duration - 6, duration + 2);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= duration + 2; offset++) begin
        reset_during_transfer(kind, offset, (offset + kind) % 4);
        wait_cycles(rng.range(30, 90));
      end
    end

    // A partition write of an enabled port, which gets SLVERR, under the AXI
    // reset alone, so the port stays enabled throughout.
    for (int offset = 0; offset <= duration + 2; offset++) begin
      reset_during_transfer(1, offset, 4);
      wait_cycles(rng.range(30, 90));
    end

    for (int kind = 0; kind < 4; kind++) begin
      axi_reset_in_handshake(kind);
      wait_cycles(rng.range(30, 90));
    end

    // test_mode bypasses the AXI reset synchronizer, so the same read is
    // taken earlier than in functional mode.
    for (int bypass = 0; bypass < 2; bypass++) axi_release_edges(bypass, release_edges[bypass]);
    $display("read after the AXI reset taken at axi_clk edge %0d, %0d with test_mode", release_edges[0],
             release_edges[1]);
    if (release_edges[1] >= release_edges[0])
      fail($sformatf("test_mode does not bypass the AXI reset synchronizer: read taken at edge %0d, %0d without it",
                     release_edges[1], release_edges[0]));

    // Link credits after a core reset are counted from the eighth edge.
    link_noise = 1'b0;
    stop_traffic();
    drain(2000);
    link_initial[2][1] = 5;
    link_return[2][1] = 0;
    assert_resets(1, 0, 0);
    wait_cycles(4);
    enable_ports(5'h1f);
    queue_plan(0, new_message(0, 1, 2, 2));
    plan = new_message(0, 1, 3, 2);
    tag = plan.beats[0].data[255:224];
    queue_plan(0, plan);
    wait_delivered(tag, 100, "messages using the five link credits given from the eighth edge");
    plan = new_message(0, 1, 1, 2);
    queue_plan(0, plan);
    wait_cycles(60);
    if (!model.pending.exists(plan.beats[0].data[255:224])) fail("l2_tx sent without a link credit after reset");
    link_initial[2][1] = 64;
    link_return[2][1] = 1;
    link_extra[2][1] = 1;
    wait_delivered(plan.beats[0].data[255:224], 40, "message after the reset credits");
    final_checks();
  endtask

  // MAIN
  initial begin : main
    longint seed;
    $timeformat(-9, 3, " ns", 12);
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_axi = $test$plusargs("trace_axi");
    void'($value$plusargs("trace_port=%d", trace_port));
    for (int index = 0; index < test_name.len(); index++) seed = seed * 31 + longint'(test_name[index]);
    rng = new(64'(seed));
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p] = new();
      for (int c = 0; c < CLASSES; c++) link_due[p][c] = new();
    end
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_class[p] = 2'd0;
      rx_data[p] = '0;
      tx_crd[p] = '0;
      rx_valid_d[p] = 1'b0;
      rx_sop_d[p] = 1'b0;
      rx_eop_d[p] = 1'b0;
      rx_class_d[p] = 2'd0;
      rx_data_d[p] = '0;
      tx_crd_d[p] = '0;
      send_plan[p] = null;
      send_index[p] = 0;
    end
    traffic_defaults();
    links_reset();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, 2.0 * half_period);
    fork
      begin
        repeat (4) @(posedge clk);
        x_armed = 1'b1;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "single": test_single();
      "random": test_random();
      "starve": test_starve();
      "config": test_config();
      "errors": test_errors();
      "partition_end": test_partition_end();
      "mbist": test_mbist(0);
      "mbist_fault": test_mbist(1);
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
