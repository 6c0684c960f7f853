// Ingress of one port: rx register, message checks, class queues, table lookup and credit return.
module pfu_ingress (
  input  logic         clk,              // trunk clock
  input  logic         gclk,             // ingress slice clock
  input  logic         rst_n,
  input  logic         run,              // low while the core reset is asserted

  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [1:0]   rx_class,
  input  logic [255:0] rx_data,
  output logic [2:0]   rx_crd,

  output logic [2:0]   push_valid,
  output logic [8:0]   push_egress,
  output logic [5:0]   push_length,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [1:0]   read_class,
  output logic [259:0] beat_out,         // {eop, sop, class, data}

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

  input  logic         bist_sel,
  input  logic         bist_clear,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  output logic [4:0]   bist_fail,

  output logic         clock_request
);

  localparam int CLASSES = 3;

  function automatic logic [5:0] next_slot(input logic [5:0] slot, input logic [5:0] base,
                                           input logic [5:0] last);
    return slot == last ? base : slot + 6'd1;
  endfunction

  // RX REGISTER
  logic         rx_valid_q;
  logic         rx_sop_q;
  logic         rx_eop_q;
  logic [1:0]   rx_class_q;
  logic [255:0] rx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid && run;
    end
    if (rx_valid) begin
      rx_sop_q <= rx_sop;
      rx_eop_q <= rx_eop;
      rx_class_q <= rx_class;
      rx_data_q <= rx_data;
    end
  end

  // PARTITION REQUEST
  // The request is taken on the trunk clock because the slice clock only opens a cycle later.
  logic       part_pending_q;
  logic [1:0] part_class_q;
  logic [5:0] part_base_q;
  logic [6:0] part_size_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_pending_q <= 1'b0;
    end else begin
      part_pending_q <= part_wr;
    end
    if (part_wr) begin
      part_class_q <= part_class;
      part_base_q <= part_base;
      part_size_q <= part_size;
    end
  end

  // CLASS STATE
  logic [5:0] base_q [CLASSES];
  logic [6:0] size_q [CLASSES];
  logic [5:0] last_q [CLASSES];         // base + size - 1
  logic [6:0] outstanding_q [CLASSES];
  logic [6:0] occupied_q [CLASSES];
  logic [6:0] free_q [CLASSES];
  logic [5:0] head_q [CLASSES];         // next slot to read
  logic [5:0] tail_q [CLASSES];         // next slot to write
  logic [5:0] offer_q [CLASSES];        // header of the oldest message not yet offered
  logic [6:0] backlog_q [CLASSES];      // complete messages not yet offered
  logic [1:0] queued_q [CLASSES];       // messages held by the allocator
  logic       enable_q;
  logic [2:0] crd_q;

  // MESSAGE STATE
  logic       msg_open_q;
  logic       msg_bad_q;
  logic [1:0] msg_class_q;
  logic [1:0] msg_length_q;
  logic [1:0] msg_count_q;
  logic [5:0] msg_start_q;
  logic       msg_routed_q;
  logic [2:0] msg_egress_q;

  // LOOKUP STAGE
  logic       lookup_valid_q;
  logic       lookup_single_q;          // one-beat message, complete at its header
  logic [1:0] lookup_class_q;
  logic [1:0] lookup_length_q;
  logic [5:0] lookup_slot_q;

  // ROUTE ARRAY
  logic [2:0] route_egress_q [64];
  logic [1:0] route_length_q [64];

  // MEMORIES
  logic        buffer_wr_en;
  logic [5:0]  buffer_wr_addr;
  logic        buffer_rd_en;
  logic [5:0]  buffer_rd_addr;
  logic [255:0] buffer_rd_data;
  logic        table_ce;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [20:0] table_wdata;
  logic [20:0] table_rdata;

  pfu_ingress_buffer u_buffer (
    .clk        (gclk),
    .wr_en      (buffer_wr_en),
    .wr_addr    (buffer_wr_addr),
    .wr_data    (rx_data_q),
    .rd_en      (buffer_rd_en),
    .rd_addr    (buffer_rd_addr),
    .rd_data    (buffer_rd_data),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_fail  (bist_fail[3:0])
  );

  pfu_route_table u_table (
    .clk        (gclk),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_fail  (bist_fail[4])
  );

  // BEAT CHECKS
  logic [3:0] credit_there;             // indexed by class, class 3 never has one
  logic       has_credit;
  logic       beat_c3;
  logic [1:0] header_length;
  logic       starts;
  logic       continues;
  logic       stray;
  logic       gap;
  logic [1:0] count_next;
  logic       count_last;
  logic       class_change;
  logic       framing_ok;
  logic       continue_ends;
  logic       continue_store;
  logic       header_ends;
  logic       header_framing_ok;
  logic       header_store;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      credit_there[c] = outstanding_q[c] != 7'd0;
    end
    credit_there[3] = 1'b0;
    has_credit = credit_there[rx_class_q];
    beat_c3 = rx_class_q == 2'd3;
    header_length = rx_data_q[17:16];

    starts = rx_valid_q && rx_sop_q;
    continues = rx_valid_q && !rx_sop_q && msg_open_q;
    stray = rx_valid_q && !rx_sop_q && !msg_open_q;
    gap = !rx_valid_q && msg_open_q;

    count_next = msg_count_q + 2'd1;
    count_last = count_next == msg_length_q;
    class_change = rx_class_q != msg_class_q;
    framing_ok = !class_change && rx_eop_q == count_last;
    continue_ends = continues && (rx_eop_q || count_last || class_change);
    continue_store = continues && !msg_bad_q && framing_ok && has_credit;

    header_ends = rx_eop_q || header_length <= 2'd1;
    header_framing_ok = header_length != 2'd0 && rx_eop_q == (header_length == 2'd1);
    header_store = starts && enable_q && !beat_c3 && has_credit && header_framing_ok;
  end

  // ROUTE DECODE
  logic [3:0] route_field;
  logic       route_ok;
  logic [2:0] route_egress;
  logic       single_done;
  logic       route_open;

  always_comb begin
    case (lookup_class_q)
      2'd0:    route_field = table_rdata[3:0];
      2'd1:    route_field = table_rdata[10:7];
      default: route_field = table_rdata[17:14];
    endcase
    route_egress = route_field[2:0];
    route_ok = route_field[3] && route_field[2:0] <= 3'd4;
    single_done = lookup_valid_q && lookup_single_q;
    route_open = lookup_valid_q && !lookup_single_q;
  end

  // MESSAGE OUTCOME
  // Beats are written before the route is known. A message that fails later is taken back by
  // returning the class tail to its header, and its beats become free slots.
  logic       open_fail;
  logic       open_complete;
  logic       single_fail;
  logic       single_complete;
  logic       complete;
  logic [1:0] complete_class;
  logic [1:0] complete_length;
  logic [2:0] complete_egress;
  logic [5:0] complete_slot;
  logic       rollback;
  logic [1:0] rollback_class;
  logic [5:0] rollback_slot;
  logic [1:0] rollback_count;
  logic       store;
  logic       reuse;
  logic [5:0] write_slot;
  logic       msg_open_next;
  logic [2:0] drop_now;
  logic [3:0] errors;

  always_comb begin
    open_fail = msg_open_q && !msg_bad_q
                && (starts || gap || (continues && (!framing_ok || !has_credit)) || (route_open && !route_ok));
    open_complete = continue_ends && continue_store && !open_fail && (msg_routed_q || route_open);
    single_fail = single_done && !route_ok;
    single_complete = single_done && route_ok;

    complete = open_complete || single_complete;
    complete_class = single_done ? lookup_class_q : msg_class_q;
    complete_length = single_done ? 2'd1 : msg_length_q;
    complete_egress = lookup_valid_q ? route_egress : msg_egress_q;
    complete_slot = single_done ? lookup_slot_q : msg_start_q;

    rollback = open_fail || single_fail;
    rollback_class = single_done ? lookup_class_q : msg_class_q;
    rollback_slot = single_done ? lookup_slot_q : msg_start_q;
    rollback_count = single_done ? 2'd1 : msg_count_q + {1'b0, continue_store};

    store = header_store || continue_store;

    // A header that follows a dropped message of its own class takes the slot freed by the drop.
    reuse = header_store && rollback && rollback_class == rx_class_q;
    write_slot = reuse ? rollback_slot : tail_q[rx_class_q[1] ? 2 : rx_class_q[0] ? 1 : 0];

    msg_open_next = msg_open_q;
    if (starts) begin
      msg_open_next = !header_ends;
    end else if (continue_ends || gap) begin
      msg_open_next = 1'b0;
    end

    drop_now = {1'b0, rollback ? rollback_count : 2'd0} + {2'd0, rx_valid_q && !store};

    errors = '0;
    if (enable_q && rx_valid_q) begin
      errors[0] = starts && beat_c3;
      errors[2] = !beat_c3 && !has_credit;
      errors[3] = (starts && (msg_open_q || !header_framing_ok)) || stray || (continues && !framing_ok);
    end
    errors[1] = single_fail || (route_open && !route_ok && !starts && !gap);
    if (enable_q && gap) begin
      errors[3] = 1'b1;
    end
  end

  // MEMORY ACCESS
  logic       lookup;
  logic       table_access;
  logic       table_busy_q;
  logic       table_read_q;
  logic [4:0] table_wait_q;

  // A table access never starts in reset, so a write reaches the macro only in an edge that
  // also raises its done.
  always_comb begin
    lookup = header_store;
    table_access = tbl_req && !table_busy_q && !lookup && rst_n;

    buffer_wr_en = store;
    buffer_wr_addr = continue_store ? tail_q[msg_class_q[1] ? 2 : msg_class_q[0] ? 1 : 0] : write_slot;
    buffer_rd_en = read_valid;
    buffer_rd_addr = head_q[read_class[1] ? 2 : read_class[0] ? 1 : 0];

    table_ce = lookup || table_access;
    table_we = table_access && tbl_we;
    table_addr = lookup ? (rx_class_q == 2'd2 ? rx_data_q[13:8] : rx_data_q[5:0]) : tbl_addr;
    table_wdata = tbl_wdata;
  end

  // OFFERS TO THE ALLOCATOR
  // A complete message goes straight to the allocator while its queue there has room and no
  // older message of the class waits. Others wait in the backlog and are offered from the
  // route array, one for each message the allocator takes.
  logic [2:0] pop;
  logic [2:0] refill;
  logic [2:0] direct;
  logic [2:0] to_backlog;
  logic [5:0] refill_slot;
  logic [2:0] refill_egress;
  logic [1:0] refill_length;

  always_comb begin
    refill_slot = offer_q[read_class[1] ? 2 : read_class[0] ? 1 : 0];
    refill_egress = route_egress_q[refill_slot];
    refill_length = route_length_q[refill_slot];
    for (int c = 0; c < CLASSES; c++) begin
      logic room;
      logic mine;
      pop[c] = read_valid && read_first && read_class == 2'(c);
      room = queued_q[c] != 2'd2 || pop[c];
      mine = complete && complete_class == 2'(c);
      refill[c] = pop[c] && backlog_q[c] != 7'd0;
      direct[c] = mine && backlog_q[c] == 7'd0 && room;
      to_backlog[c] = mine && !direct[c];
      push_valid[c] = refill[c] || direct[c];
      push_egress[3*c +: 3] = direct[c] ? complete_egress : refill_egress;
      push_length[2*c +: 2] = direct[c] ? complete_length : refill_length;
    end
  end

  // PARTITION CHECK
  // The check is registered and applied a cycle later. Nothing it reads can change in between,
  // because the port is disabled and the control registers serve one access at a time.
  logic       part_ok;
  logic       part_check_q;
  logic       part_ok_q;
  logic [7:0] part_end;                 // a size of up to 127 is written, so the end needs 8 bits

  always_comb begin
    part_end = {2'b0, part_base_q} + {1'b0, part_size_q};
    part_ok = part_class_q != 2'd3 && !enable_q && ingress_empty
              && part_size_q >= 7'd3 && part_end <= 8'd64;
    for (int c = 0; c < CLASSES; c++) begin
      if (part_class_q == 2'(c)) begin
        part_ok = part_ok && part_size_q >= outstanding_q[c];
      end else begin
        part_ok = part_ok && (part_end <= {2'b0, base_q[c]} || {2'b0, base_q[c]} + {1'b0, size_q[c]} <= {2'b0, part_base_q});
      end
    end
  end

  // CLASS COUNTERS AND POINTERS
  logic [6:0] backlog_less [CLASSES];
  logic [6:0] backlog_more [CLASSES];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      backlog_less[c] = backlog_q[c] - 7'd1;
      backlog_more[c] = backlog_q[c] + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < CLASSES; c++) begin
      logic        beat_here;
      logic        credit_used;
      logic        stored;
      logic        dropped;
      logic        read;
      logic        returned;
      logic [1:0]  rolled;
      logic [6:0]  outstanding_next;
      logic [6:0]  occupied_base;
      logic [6:0]  free_base;

      beat_here = rx_valid_q && rx_class_q == 2'(c);
      credit_used = beat_here && has_credit;
      stored = store && rx_class_q == 2'(c);
      dropped = credit_used && !stored;
      read = read_valid && read_class == 2'(c);
      returned = enable_q && free_q[c] != 7'd0;
      rolled = rollback && rollback_class == 2'(c) ? rollback_count : 2'd0;
      outstanding_next = outstanding_q[c] + {6'd0, returned} - {6'd0, credit_used};

      // A rollback is known late, from the table, so both outcomes are formed beforehand.
      occupied_base = occupied_q[c] + {6'd0, stored} - {6'd0, read};
      free_base = free_q[c] - {6'd0, returned} + {6'd0, dropped} + {6'd0, read};

      if (!rst_n) begin
        base_q[c] <= c == 0 ? 6'd0 : c == 1 ? 6'd22 : 6'd43;
        size_q[c] <= c == 0 ? 7'd22 : 7'd21;
        last_q[c] <= c == 0 ? 6'd21 : c == 1 ? 6'd42 : 6'd63;
        outstanding_q[c] <= '0;
        occupied_q[c] <= '0;
        free_q[c] <= c == 0 ? 7'd22 : 7'd21;
        head_q[c] <= c == 0 ? 6'd0 : c == 1 ? 6'd22 : 6'd43;
        tail_q[c] <= c == 0 ? 6'd0 : c == 1 ? 6'd22 : 6'd43;
        offer_q[c] <= c == 0 ? 6'd0 : c == 1 ? 6'd22 : 6'd43;
        backlog_q[c] <= '0;
        queued_q[c] <= '0;
        crd_q[c] <= 1'b0;
      end else begin
        crd_q[c] <= returned;
        outstanding_q[c] <= outstanding_next;
        occupied_q[c] <= rolled != 2'd0 ? occupied_base - {5'd0, rollback_count} : occupied_base;

        if (part_check_q && part_ok_q && part_class_q == 2'(c)) begin
          base_q[c] <= part_base_q;
          size_q[c] <= part_size_q;
          last_q[c] <= part_base_q + part_size_q[5:0] - 6'd1;
          free_q[c] <= part_size_q - outstanding_next;
          head_q[c] <= part_base_q;
          tail_q[c] <= part_base_q;
          offer_q[c] <= part_base_q;
        end else begin
          free_q[c] <= rolled != 2'd0 ? free_base + {5'd0, rollback_count} : free_base;

          if (read) begin
            head_q[c] <= next_slot(head_q[c], base_q[c], last_q[c]);
          end

          if (rolled != 2'd0) begin
            tail_q[c] <= header_store && rx_class_q == 2'(c) ? next_slot(rollback_slot, base_q[c], last_q[c])
                                                             : rollback_slot;
          end else if (stored) begin
            tail_q[c] <= next_slot(tail_q[c], base_q[c], last_q[c]);
          end

          if (refill[c]) begin
            logic [6:0] sum;
            sum = {1'b0, offer_q[c]} + {5'd0, refill_length};
            offer_q[c] <= sum > {1'b0, last_q[c]} ? 6'(sum - size_q[c]) : sum[5:0];
          end else if (to_backlog[c] && backlog_q[c] == 7'd0) begin
            offer_q[c] <= complete_slot;
          end
        end

        if (refill[c] && !to_backlog[c]) begin
          backlog_q[c] <= backlog_less[c];
        end else if (to_backlog[c] && !refill[c]) begin
          backlog_q[c] <= backlog_more[c];
        end
        queued_q[c] <= queued_q[c] - {1'b0, pop[c]} + {1'b0, push_valid[c]};
      end
    end
  end

  // MESSAGE AND LOOKUP REGISTERS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      msg_open_q <= 1'b0;
      lookup_valid_q <= 1'b0;
    end else begin
      msg_open_q <= msg_open_next;
      if (!msg_open_next) begin
        enable_q <= port_enable;
      end
      lookup_valid_q <= lookup;
    end

    if (lookup) begin
      lookup_single_q <= header_ends;
      lookup_class_q <= rx_class_q;
      lookup_length_q <= header_length;
      lookup_slot_q <= write_slot;
    end

    if (starts) begin
      msg_bad_q <= !header_store;
      msg_class_q <= rx_class_q;
      msg_length_q <= header_length;
      msg_count_q <= 2'd1;
      msg_start_q <= write_slot;
      msg_routed_q <= 1'b0;
    end else if (continues) begin
      msg_count_q <= count_next;
      if (open_fail || !continue_store) begin
        msg_bad_q <= 1'b1;
      end
      if (route_open) begin
        msg_routed_q <= route_ok;
        msg_egress_q <= route_egress;
      end
    end

    if (lookup_valid_q) begin
      route_egress_q[lookup_slot_q] <= route_egress;
      route_length_q[lookup_slot_q] <= lookup_length_q;
    end
  end

  // TABLE ACCESS
  // An access takes the first cycle without a lookup and gives up after 32 cycles. A write is
  // done in the edge that writes the macro, and a read in the edge after, with its data.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
      table_read_q <= 1'b0;
      table_wait_q <= '0;
      tbl_done <= 1'b0;
      tbl_err <= 1'b0;
    end else begin
      table_read_q <= table_access && !tbl_we;
      tbl_done <= (table_access && tbl_we) || table_read_q;
      tbl_err <= 1'b0;
      if (!tbl_req) begin
        table_busy_q <= 1'b0;
        table_wait_q <= '0;
      end else if (!table_busy_q) begin
        if (!lookup) begin
          table_busy_q <= 1'b1;
        end else if (table_wait_q == 5'd31) begin
          table_busy_q <= 1'b1;
          tbl_done <= 1'b1;
          tbl_err <= 1'b1;
        end else begin
          table_wait_q <= table_wait_q + 5'd1;
        end
      end
    end
    if (table_read_q) begin
      tbl_rdata <= table_rdata;
    end
  end

  // PARTITION RESULT, DROPS AND ERRORS
  logic [2:0] drop_pending_q;
  logic [3:0] drop_total;

  assign drop_total = {1'b0, drop_pending_q} + {1'b0, drop_now};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      part_check_q <= 1'b0;
      part_ok_q <= 1'b0;
      part_done <= 1'b0;
      part_err <= 1'b0;
      drop_pending_q <= '0;
      drop_beat <= 1'b0;
      err_event <= '0;
    end else begin
      part_check_q <= part_pending_q;
      part_ok_q <= part_ok;
      part_done <= part_check_q;
      part_err <= part_check_q && !part_ok_q;
      drop_beat <= drop_total != 4'd0;
      drop_pending_q <= drop_total == 4'd0 ? 3'd0 : 3'(drop_total - 4'd1);
      err_event <= errors;
    end
  end

  // READ PIPELINE
  logic       read_valid_q;
  logic       read_first_q;
  logic       read_last_q;
  logic [1:0] read_class_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
    if (read_valid) begin
      read_first_q <= read_first;
      read_last_q <= read_last;
      read_class_q <= read_class;
    end
    if (read_valid_q) begin
      beat_out <= {read_last_q, read_first_q, read_class_q, buffer_rd_data};
    end
  end

  // STATUS AND CLOCK REQUEST
  always_comb begin
    rx_crd = run ? crd_q : 3'd0;
    enable_eff = enable_q;
    ingress_empty = occupied_q[0] == 7'd0 && occupied_q[1] == 7'd0 && occupied_q[2] == 7'd0;
    for (int c = 0; c < CLASSES; c++) begin
      part_base_all[6*c +: 6] = base_q[c];
      part_size_all[7*c +: 7] = size_q[c];
    end
    clock_request = (rx_valid && run) || rx_valid_q || lookup_valid_q || msg_open_q || !ingress_empty
                    || read_valid_q || crd_q != 3'd0 || port_enable != enable_q
                    || (enable_q && (free_q[0] != 7'd0 || free_q[1] != 7'd0 || free_q[2] != 7'd0))
                    || part_wr || part_pending_q || part_check_q || part_done || tbl_req || tbl_done || table_read_q
                    || drop_pending_q != 3'd0 || drop_beat || err_event != 4'd0;
  end

  // ASSERTIONS
  always_ff @(posedge gclk) begin
    if (rst_n && run) begin
      assert (!buffer_wr_en || (rx_valid_q && store));
      assert (!buffer_rd_en || (read_valid && occupied_q[read_class[1] ? 2 : read_class[0] ? 1 : 0] != 7'd0));
      assert (!table_ce || lookup || (tbl_req && !table_busy_q));
      assert (!(lookup && table_access));
      assert (drop_total <= 4'd7);
      assert (!(route_open && !msg_open_q));
      assert (!(single_done && msg_open_q));
      for (int c = 0; c < CLASSES; c++) begin
        assert (outstanding_q[c] + occupied_q[c] + free_q[c] == size_q[c]);
        assert (outstanding_q[c] + occupied_q[c] <= size_q[c]);
        assert (!(rx_valid_q && rx_class_q == 2'(c) && has_credit && outstanding_q[c] == 7'd0));
        assert (queued_q[c] <= 2'd2);
        assert (!(queued_q[c] != 2'd2 && !pop[c] && backlog_q[c] != 7'd0));
      end
    end
  end

endmodule
