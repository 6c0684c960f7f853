// March C- over every buffer bank and routing table at once.
module pfu_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL AND STATUS
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail_any,
  output logic [24:0] bist_fail_mask,  // bit 4p+b bank b of port p, bit 20+p table of port p

  // BIST BUS
  output logic        bist_sel,
  output logic        bist_clear,
  output logic        bist_we,
  output logic        bist_re,
  output logic [5:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_exp,
  input  logic [24:0] bist_fail        // port p at [5p +: 5], table at the top
);

  localparam int PORTS = 5;
  localparam logic [2:0] FIRST_DOWN = 3'd3;
  localparam logic [2:0] SECOND_DOWN = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] LAST_DRAIN = 2'd3;

  logic        running_q;
  logic        draining_q;
  logic [2:0]  element_q;
  logic [5:0]  count_q;
  logic        phase_q;
  logic [1:0]  drain_count_q;
  logic        start_accept;
  logic        single_op;
  logic        write_op;
  logic        descending;
  logic        address_step;
  logic        element_end;
  logic        march_end;
  logic        drain_end;
  logic [24:0] fail_remap;

  // MARCH SEQUENCE
  // Elements 0 to 5 are {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}.
  // Every write stores element_q[0] and every read expects its inverse.
  assign start_accept = bist_start && !bist_busy;
  assign single_op = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
  assign write_op = (element_q == 3'd0) || (!single_op && phase_q);
  assign descending = (element_q == FIRST_DOWN) || (element_q == SECOND_DOWN);
  assign address_step = single_op || phase_q;
  assign element_end = address_step && (count_q == 6'd63);
  assign march_end = running_q && element_end && (element_q == LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (start_accept) begin
      running_q <= 1'b1;
    end else if (march_end) begin
      running_q <= 1'b0;
    end
  end

  // Sequence state returns to zero at the end of every run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_q <= 3'd0;
      count_q <= 6'd0;
      phase_q <= 1'b0;
    end else if (running_q) begin
      if (!single_op) begin
        phase_q <= !phase_q;
      end
      if (address_step) begin
        count_q <= count_q + 6'd1;
      end
      if (element_end) begin
        element_q <= (element_q == LAST_ELEMENT) ? 3'd0 : element_q + 3'd1;
      end
    end
  end

  // DRAIN
  // The last read passes the port register, the macro and the compare before
  // its flag is seen here, so the result is taken in the fourth cycle after
  // the march ends.
  assign drain_end = draining_q && (drain_count_q == LAST_DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
      drain_count_q <= 2'd0;
    end else if (march_end) begin
      draining_q <= 1'b1;
    end else if (draining_q) begin
      drain_count_q <= drain_count_q + 2'd1;
      if (drain_end) begin
        draining_q <= 1'b0;
      end
    end
  end

  // RESULT
  for (genvar port = 0; port < PORTS; port++) begin : g_remap
    assign fail_remap[4*port +: 4] = bist_fail[5*port +: 4];
    assign fail_remap[20 + port] = bist_fail[5*port + 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail_mask <= 25'd0;
    end else if (start_accept) begin
      bist_done <= 1'b0;
      bist_fail_mask <= 25'd0;
    end else if (drain_end) begin
      bist_done <= 1'b1;
      bist_fail_mask <= fail_remap;
    end
  end

  assign bist_busy = running_q | draining_q;
  assign bist_fail_any = |bist_fail_mask;

  // BUS REGISTERS
  // The fail flags are held clear whenever no run is in progress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_clear <= 1'b1;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_cmp <= 1'b0;
    end else begin
      bist_sel <= running_q;
      bist_clear <= !bist_busy;
      bist_we <= running_q && write_op;
      bist_re <= running_q && !write_op;
      bist_cmp <= bist_re;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~count_q : count_q;
    bist_data <= element_q[0];
    bist_exp <= !bist_data;
  end

endmodule
