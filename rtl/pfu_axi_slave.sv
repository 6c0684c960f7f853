// AXI4-Lite slave that hands one access at a time to the core clock.
module pfu_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // No register holds a written bit above 20
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REQUEST TO THE CORE
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  // No register reads a bit above 24
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ack_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ack_err
);

  // The register map writes bits [20:0] and reads bits [24:0] at most
  localparam int WRITE_BITS = 21;
  localparam int READ_BITS = 25;

  logic                  core_up_q;
  logic                  write_accept_q;
  logic                  read_accept_q;
  logic                  req_q;
  logic                  req_write_q;
  logic [11:0]           req_addr_q;
  logic [WRITE_BITS-1:0] req_wdata_q;
  logic                  bvalid_q;
  logic                  rvalid_q;
  logic                  resp_err_q;
  logic [READ_BITS-1:0]  rdata_q;

  logic                  idle;
  logic                  start_write;
  logic                  start_read;
  logic                  write_taken;
  logic                  read_taken;
  logic                  strobe_error;
  logic                  access_start;
  logic                  access_done;
  logic                  access_abort;

  // CORE RESET VIEW
  always_ff @(posedge axi_clk) begin
    core_up_q <= core_rst_n;
  end

  // ACCEPT
  // Ready is raised for one cycle after a valid is seen. A waiting write
  // address goes first, and the read waits for the write response.
  assign idle = !(write_accept_q || read_accept_q || req_q || bvalid_q || rvalid_q);
  assign start_write = idle && core_up_q && s_axi_awvalid && s_axi_wvalid;
  assign start_read = idle && core_up_q && !s_axi_awvalid && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_accept_q <= 1'b0;
      read_accept_q <= 1'b0;
    end else begin
      write_accept_q <= start_write;
      read_accept_q <= start_read;
    end
  end

  // A core reset seen in the ready cycle takes ready away, so nothing is taken
  assign write_taken = write_accept_q && core_up_q;
  assign read_taken = read_accept_q && core_up_q;
  assign strobe_error = s_axi_wstrb != 4'hF;

  always_ff @(posedge axi_clk) begin
    if (write_taken) begin
      req_write_q <= 1'b1;
      req_addr_q <= s_axi_awaddr;
      req_wdata_q <= s_axi_wdata[WRITE_BITS-1:0];
    end else if (read_taken) begin
      req_write_q <= 1'b0;
      req_addr_q <= s_axi_araddr;
    end
  end

  // CORE HANDSHAKE
  // The request falls once the acknowledge is seen. A core reset seen before
  // the acknowledge ends the access with SLVERR.
  assign access_start = read_taken || (write_taken && !strobe_error);
  assign access_done = req_q && ack;
  assign access_abort = req_q && !ack && !core_up_q;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      req_q <= 1'b0;
    end else if (access_start) begin
      req_q <= 1'b1;
    end else if (access_done || access_abort) begin
      req_q <= 1'b0;
    end
  end

  // A response and a new accept lie between two requests, so the core has
  // long dropped its acknowledge when the next request rises.
  request_after_ack: assert property (@(posedge axi_clk) disable iff (!axi_rst_n || !core_up_q) !(access_start === 1'b1 && ack === 1'b1));

  // RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
    end else if (write_taken && strobe_error) begin
      bvalid_q <= 1'b1;
    end else if ((access_done || access_abort) && req_write_q) begin
      bvalid_q <= 1'b1;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
    end else if ((access_done || access_abort) && !req_write_q) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      resp_err_q <= 1'b0;
    end else if (write_taken && strobe_error) begin
      resp_err_q <= 1'b1;
    end else if (access_done) begin
      resp_err_q <= ack_err;
    end else if (access_abort) begin
      resp_err_q <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (access_done && !req_write_q) begin
      rdata_q <= ack_rdata[READ_BITS-1:0];
    end
  end

  // OUTPUTS
  // Readies drop with the core reset view, and valids hold through it. The
  // AXI reset is the synchronizer's output, which falls at once with
  // axi_rst_n: it holds every ready and valid low from then on, so that no
  // handshake happens at the edge where the flops above take their reset.
  // What the flops load at that edge is never used, since req_q, bvalid_q
  // and rvalid_q clear there.
  assign s_axi_awready = write_accept_q && core_up_q && axi_rst_n;
  assign s_axi_wready = write_accept_q && core_up_q && axi_rst_n;
  assign s_axi_arready = read_accept_q && core_up_q && axi_rst_n;
  assign s_axi_bvalid = bvalid_q && axi_rst_n;
  assign s_axi_bresp = {resp_err_q, 1'b0};
  assign s_axi_rvalid = rvalid_q && axi_rst_n;
  assign s_axi_rresp = {resp_err_q, 1'b0};
  assign s_axi_rdata = {{(32 - READ_BITS){1'b0}}, rdata_q};

  assign req = req_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = {{(32 - WRITE_BITS){1'b0}}, req_wdata_q};

endmodule
