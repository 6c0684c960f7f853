// Egress of one port: link credit counters, beat pool with per-class order, tx register.
module pfu_egress #(
  parameter int POOL_ENTRIES = 7
) (
  input  logic         clk,              // trunk clock
  input  logic         gclk,             // egress slice clock
  input  logic         rst_n,
  input  logic         run,              // low while the core reset is asserted

  input  logic         arrive_valid,
  input  logic [1:0]   arrive_class,
  input  logic [1:0]   arrive_length,
  input  logic         arrive_soon,      // a beat arrives in the next cycle
  input  logic [259:0] arrive_beat,      // {eop, sop, class, data}

  input  logic [2:0]   tx_crd,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [1:0]   tx_class,
  output logic [255:0] tx_data,

  output logic [2:0]   link_credit,
  output logic         pool_return,
  output logic         clock_request
);

  localparam int CLASSES = 3;
  localparam int PAIRS = POOL_ENTRIES * (POOL_ENTRIES - 1) / 2;

  function automatic int pair(input int first, input int second);
    return first * POOL_ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // CREDIT CAPTURE
  // Captured on the trunk clock, ahead of the slice gate, so no link credit is lost while the
  // egress clock is stopped.
  logic [2:0] capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= run ? tx_crd : 3'd0;
    end
  end

  assign link_credit = capture_q;

  // POOL STATE
  logic [POOL_ENTRIES-1:0] entry_valid_q;
  logic [259:0]            entry_beat_q [POOL_ENTRIES];
  logic [PAIRS-1:0]        older_q;      // entry a arrived before entry b, for a < b
  logic [6:0]              credit_q [CLASSES];
  logic [2:0]              class_mask_q;
  logic [1:0]              tx_left_q;
  logic [1:0]              tx_class_q;
  logic                    tx_valid_q;

  // CLASS HEADS
  // Each entry is checked against the link credits of its class alongside the age compare,
  // so the check does not wait for the head of the class to be found.
  logic [POOL_ENTRIES-1:0] in_class [CLASSES];
  logic [POOL_ENTRIES-1:0] oldest [CLASSES];
  logic [POOL_ENTRIES-1:0] entry_ok;
  logic [CLASSES-1:0]      pooled;
  logic [CLASSES-1:0]      pool_ok;
  logic [1:0]              pool_length [CLASSES];

  always_comb begin
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      case (entry_beat_q[e][257:256])
        2'd0:    entry_ok[e] = credit_q[0] >= {5'd0, entry_beat_q[e][17:16]};
        2'd1:    entry_ok[e] = credit_q[1] >= {5'd0, entry_beat_q[e][17:16]};
        default: entry_ok[e] = credit_q[2] >= {5'd0, entry_beat_q[e][17:16]};
      endcase
    end
    for (int c = 0; c < CLASSES; c++) begin
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        in_class[c][e] = entry_valid_q[e] && entry_beat_q[e][257:256] == 2'(c);
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      pool_length[c] = '0;
      for (int e = 0; e < POOL_ENTRIES; e++) begin
        logic younger;
        younger = 1'b0;
        for (int f = 0; f < POOL_ENTRIES; f++) begin
          if (f < e) begin
            younger = younger || (in_class[c][f] && older_q[pair(f, e)]);
          end else if (f > e) begin
            younger = younger || (in_class[c][f] && !older_q[pair(e, f)]);
          end
        end
        oldest[c][e] = in_class[c][e] && !younger;
        if (oldest[c][e]) begin
          pool_length[c] = pool_length[c] | entry_beat_q[e][17:16];
        end
      end
      pooled[c] = in_class[c] != '0;
      pool_ok[c] = (oldest[c] & entry_ok) != '0;
    end
  end

  // TX SELECTION
  // A message starts only with link credits for all its beats. Its later beats follow on
  // the next cycles, from the pool or straight from the crossbar.
  logic                    continuing;
  logic [CLASSES-1:0]      start_ok;
  logic [1:0]              start_class;
  logic [CLASSES-1:0]      class_after;
  logic                    send;
  logic [1:0]              send_class;
  logic [1:0]              send_length;
  logic                    bypass;
  logic [POOL_ENTRIES-1:0] take;
  logic                    keep;
  logic [POOL_ENTRIES-1:0] slot;
  logic [259:0]            pool_beat;

  always_comb begin
    logic [CLASSES-1:0] search;
    logic seen;
    logic arrive_ok;

    continuing = tx_left_q != 2'd0;
    arrive_ok = arrive_valid && credit_q[arrive_class[1] ? 2 : arrive_class[0] ? 1 : 0] >= {5'd0, arrive_length};
    for (int c = 0; c < CLASSES; c++) begin
      start_ok[c] = !continuing && (pooled[c] ? pool_ok[c] : arrive_ok && arrive_class == 2'(c));
    end

    search = start_ok;
    if ((start_ok & class_mask_q) != '0) begin
      search = start_ok & class_mask_q;
    end
    seen = 1'b0;
    start_class = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (search[c] && !seen) begin
        start_class = 2'(c);
      end
      class_after[c] = seen;
      seen = seen || search[c];
    end

    send = continuing || start_ok != '0;
    send_class = continuing ? tx_class_q : start_class;
    send_length = pooled[send_class[1] ? 2 : send_class[0] ? 1 : 0] ? pool_length[send_class[1] ? 2 : send_class[0] ? 1 : 0]
                                                                      : arrive_length;
    bypass = send && !pooled[send_class[1] ? 2 : send_class[0] ? 1 : 0];
    take = send ? oldest[send_class[1] ? 2 : send_class[0] ? 1 : 0] : '0;

    // The arriving beat stays out of the pool only when it is sent now, which needs an
    // empty pool for its class.
    keep = arrive_valid && (pooled[arrive_class[1] ? 2 : arrive_class[0] ? 1 : 0] || !send || send_class != arrive_class);

    seen = 1'b0;
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      slot[e] = !entry_valid_q[e] && !seen;
      seen = seen || !entry_valid_q[e];
    end

    pool_beat = '0;
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      if (take[e]) begin
        pool_beat = pool_beat | entry_beat_q[e];
      end
    end
  end

  // POOL UPDATE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~take) | (keep ? slot : '0);
    end
    for (int e = 0; e < POOL_ENTRIES; e++) begin
      if (keep && slot[e]) begin
        entry_beat_q[e] <= arrive_beat;
      end
    end
    if (keep) begin
      for (int a = 0; a < POOL_ENTRIES; a++) begin
        for (int b = a + 1; b < POOL_ENTRIES; b++) begin
          if (slot[b]) begin
            older_q[pair(a, b)] <= 1'b1;
          end else if (slot[a]) begin
            older_q[pair(a, b)] <= 1'b0;
          end
        end
      end
    end
  end

  // LINK CREDITS AND TX REGISTER
  always_ff @(posedge gclk) begin
    for (int c = 0; c < CLASSES; c++) begin
      logic spent;
      spent = send && send_class == 2'(c);
      if (!rst_n) begin
        credit_q[c] <= '0;
      end else if (spent && !capture_q[c]) begin
        credit_q[c] <= credit_q[c] - 7'd1;
      end else if (!spent && capture_q[c] && credit_q[c] != 7'd127) begin
        credit_q[c] <= credit_q[c] + 7'd1;
      end
    end

    if (!rst_n) begin
      class_mask_q <= '0;
      tx_left_q <= '0;
      tx_valid_q <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_class_q <= '0;
    end else begin
      tx_valid_q <= send;
      if (continuing) begin
        tx_left_q <= tx_left_q - 2'd1;
      end else if (send) begin
        tx_left_q <= send_length - 2'd1;
        class_mask_q <= class_after;
      end
      if (send) begin
        {tx_eop, tx_sop, tx_class_q} <= bypass ? arrive_beat[259:256] : pool_beat[259:256];
      end
    end
    if (send) begin
      tx_data <= bypass ? arrive_beat[255:0] : pool_beat[255:0];
    end
  end

  always_comb begin
    tx_valid = tx_valid_q && run;
    tx_class = tx_class_q;
    pool_return = tx_valid_q;
    clock_request = arrive_soon || arrive_valid || entry_valid_q != '0 || tx_valid_q
                    || continuing || (run && tx_crd != 3'd0);
  end

  // ASSERTIONS
  logic tx_open_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tx_open_q <= 1'b0;
    end else if (tx_valid_q) begin
      tx_open_q <= !tx_eop;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n && run) begin
      assert (!keep || slot != '0);
      assert (keep == (arrive_valid && !bypass));
      assert (!(continuing && bypass && !(arrive_valid && !arrive_beat[258] && arrive_class == tx_class_q)));
      assert (!(!continuing && bypass && !arrive_beat[258]));
      assert (!(send && !bypass && (pool_beat[258] == continuing)));
      assert (!(send && credit_q[send_class[1] ? 2 : send_class[0] ? 1 : 0] == 7'd0));
      assert (!(arrive_valid && arrive_beat[257:256] != arrive_class));
      assert (!(tx_valid_q && tx_open_q && tx_sop));
      assert (!(tx_valid_q && !tx_open_q && !tx_sop));
      assert (!(tx_open_q && !tx_valid_q));
      for (int c = 0; c < CLASSES; c++) begin
        assert (!(send && send_class == 2'(c) && bypass && pooled[c]));
        assert ((take & in_class[c] & ~oldest[c]) == '0);
        assert ((oldest[c] & (oldest[c] - 1'b1)) == '0);
      end
    end
  end

endmodule
