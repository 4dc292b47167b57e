// -----------------------------------------------------------------------------
// hla_export.sv: export merger, export queue and export stream
// -----------------------------------------------------------------------------

module hla_export
  import hla_pkg::*;
(
  input  logic                               clk,
  input  logic                               west_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [SLICES-1:0]                  dec_export,
  input  logic [SLICES-1:0]                  old_valid,
  input  logic [SLICES-1:0][KEY_W-1:0]       old_key,
  input  logic [SLICES-1:0][1:0]             old_reason,
  input  logic [SLICES-1:0][SLOT_W-1:0]      old_slot,

  input  logic [SLICES-1:0]                  rsp_ret_valid,
  input  logic [SLICES-1:0]                  rsp_ret_last,
  input  logic [SLICES-1:0][RET_BEAT_W-1:0]  rsp_ret_data,
  output logic [SLICES-1:0]                  rsp_ret_ready,

  output logic [255:0]                       exp_tdata,
  output logic                               exp_tvalid,
  output logic                               exp_tlast,
  input  logic                               exp_tready,

  input  logic [4:0]                         credit_used,
  output logic                               sweep_room,
  output logic [SLICES-1:0]                  export_owed,

  input  logic                               bist_active,
  input  logic [3:0]                         eq_write,
  input  logic [3:0]                         eq_read,
  input  logic [5:0]                         eq_addr,
  input  logic [63:0]                        eq_wdata,
  input  logic                               eq_check,
  input  logic                               bist_expect,
  output logic [3:0]                         eq_mismatch,

  output logic                               export_sent,
  output logic                               flush_sent,
  output logic                               idle,

  input  logic                               bist_busy,
  output logic                               wake,
  output logic                               west_lead,
  output logic                               west_active,
  output logic                               west_busy
);

  localparam int SKID     = 3;
  localparam int LIST     = RETURN_SLOTS + 1;
  localparam int WINDOW   = 6;
  localparam int ROWS     = 64;

  typedef struct packed {
    logic                  last;
    logic [RET_BEAT_W-1:0] data;
  } beat_t;

  typedef struct packed {
    logic [KEY_W-1:0]  key;
    logic [1:0]        reason;
    logic [SLOT_W-1:0] slot;
  } listed_t;

  function automatic logic [2:0] ring_next(logic [2:0] index);
    return (index == 3'(LIST - 2)) ? '0 : index + 1'b1;
  endfunction

  // Group gates of the registers without an enable
  logic group_clk;
  logic west_group_clk;

  hla_icg u_group_gate (
    .clk        (clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  hla_icg u_west_group_gate (
    .clk        (west_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (west_group_clk)
  );

  // merger side of each slice
  logic                              locked;
  logic [SLICES-1:0]                 head_valid;
  beat_t [SLICES-1:0]                head_beat;
  logic [SLICES-1:0]                 take;
  logic [SLICES-1:0]                 listed;
  listed_t [SLICES-1:0]              list_head;
  logic [SLICES-1:0][2:0]            stored;
  logic [SLICES-1:0]                 slice_idle;
  logic [SLICES-1:0]                 slice_wake;
  logic [SLICES-1:0]                 slice_listed;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    // -------------------------------------------------------------------------
    // Return port registers
    // -------------------------------------------------------------------------

    logic       arrived;
    beat_t      arrival;
    logic       held;
    logic [2:0] returns;

    always_ff @(posedge group_clk) begin
      arrived <= rsp_ret_valid[s];
    end

    // -------------------------------------------------------------------------
    // Beat buffer behind the port register
    // -------------------------------------------------------------------------

    // The port register is one more buffer place: a beat that finds the
    // buffer full stays there, and the ready window keeps the next beat out.
    beat_t [SKID-1:0] buffer;
    logic [1:0]       count;
    logic [1:0]       count_kept;
    logic [1:0]       count_next;
    logic             held_next;
    logic             waiting;
    logic             direct;
    logic             shift;
    logic             push;

    assign waiting    = arrived | held;
    assign shift      = take[s] & count != '0;
    assign direct     = take[s] & count == '0;
    assign count_kept = count - 2'(shift);
    assign push       = waiting & ~direct & count_kept != 2'(SKID);
    assign held_next  = waiting & ~direct & ~push;
    assign count_next = count_kept + 2'(push);

    for (genvar i = 0; i < SKID; i++) begin : g_place
      logic load_arrival;
      logic load_above;

      assign load_arrival = push & count_kept == 2'(i);
      if (i < SKID - 1) begin : g_above
        assign load_above = shift & count > 2'(i + 1);
      end else begin : g_top
        assign load_above = 1'b0;
      end

      always_ff @(posedge clk) begin
        if (load_arrival | load_above) begin
          buffer[i] <= load_arrival ? arrival : buffer[(i + 1) % SKID];
        end
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        count <= '0;
        held  <= 1'b0;
      end else begin
        count <= count_next;
        held  <= held_next;
      end
    end

    // A beat can only come while a return is owed, and never while a beat
    // waits here with the buffer full, which is the only case in which a
    // beat stays. That enables the registers, and the pins go straight in.
    always_ff @(posedge clk) begin
      if ((returns != '0 | dec_export[s]) & ~(waiting & count == 2'(SKID))) begin
        arrival <= {rsp_ret_last[s], rsp_ret_data[s]};
      end
    end

    assign head_valid[s]  = count != '0 | waiting;
    assign export_owed[s] = returns != '0;
    assign head_beat[s]   = (count != '0) ? buffer[0] : arrival;
    assign stored[s]      = 3'(count) + 3'(waiting);

    // -------------------------------------------------------------------------
    // Ready window
    // -------------------------------------------------------------------------

    // A ready cycle lets the slice send at most one beat, which lands in the
    // port register two to five cycles later. Each arrival retires the oldest
    // ready cycle that could have sent it, and ready stays high only while
    // every beat still possible fits in the buffer places. Ready is also
    // held low while the slice owes no return, so the wire rests when idle.
    logic [2:0]        returns_next;
    logic [WINDOW-1:0] window;
    logic [WINDOW-1:0] retired;
    logic [2:0]        open;
    logic              ready_next;

    assign window[0] = rsp_ret_ready[s];

    always_comb begin
      logic found;
      retired = window;
      found   = ~arrived;
      for (int age = WINDOW - 1; age >= 2; age--) begin
        if (!found && retired[age]) begin
          retired[age] = 1'b0;
          found        = 1'b1;
        end
      end
      open = '0;
      for (int age = 0; age < WINDOW - 1; age++) begin
        open = open + 3'(retired[age]);
      end
    end

    assign returns_next = returns + 3'(dec_export[s]) - 3'(arrived & arrival.last);
    assign ready_next   = returns_next != '0 & (4'(count_next) + 4'(held_next) + 4'(open)) < 4'(SKID + 1);

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        window[WINDOW-1:1] <= '0;
        rsp_ret_ready[s]   <= 1'b0;
        returns            <= '0;
      end else begin
        returns            <= returns_next;
        window[WINDOW-1:1] <= retired[WINDOW-2:0];
        rsp_ret_ready[s]   <= ready_next;
      end
    end

    // -------------------------------------------------------------------------
    // Key list
    // -------------------------------------------------------------------------

    // Every export decision owes one return, and a slice holds at most six
    // returns with one more already through its port, so seven places
    // cannot overflow. The oldest entry is held in its own head register,
    // so that the merger's decision and the queue's write data start from a
    // flop and not from a read of the list. The other six places form a
    // ring behind it.
    listed_t [LIST-2:0] list;
    listed_t            head;
    listed_t            entering;
    logic [2:0]         list_write;
    logic [2:0]         list_read;
    logic [2:0]         list_count;
    logic               list_pop;
    logic               ring_empty;
    logic               to_head;
    logic               from_ring;

    // The key is taken from the list a cycle after its record starts. The
    // merger stays locked on the record for at least two more cycles, so it
    // never reads a head that is about to move, and the list's flops are
    // enabled from a register rather than from the merger's decision.
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        list_pop <= 1'b0;
      end else begin
        list_pop <= take[s] & ~locked;
      end
    end

    assign entering   = {old_key[s], old_reason[s], old_slot[s]};
    assign ring_empty = list_count <= 3'd1;
    assign from_ring  = list_pop & ~ring_empty;
    assign to_head    = old_valid[s] & (list_count == '0 | list_pop & ring_empty);

    always_ff @(posedge clk) begin
      if (old_valid[s] & ~to_head) begin
        list[list_write] <= entering;
      end
    end

    always_ff @(posedge clk) begin
      if (from_ring) begin
        head <= list[list_read];
      end else if (to_head) begin
        head <= entering;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_write <= '0;
        list_read  <= '0;
      end else begin
        if (old_valid[s] & ~to_head) begin
          list_write <= ring_next(list_write);
        end
        if (from_ring) begin
          list_read <= ring_next(list_read);
        end
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        list_count <= '0;
      end else begin
        list_count <= list_count + 3'(old_valid[s]) - 3'(list_pop);
      end
    end

    assign listed[s]    = list_count != '0;
    assign list_head[s] = head;

    assign slice_idle[s] = ~waiting & count == '0 & list_count == '0;

    // Anything here that can still change: a beat in the port register or
    // the buffer, a return owed, a ready cycle whose beat may come, a key
    // listed or leaving
    assign slice_wake[s]   = waiting | count != '0 | returns != '0 | window[WINDOW-1:1] != '0
                           | rsp_ret_ready[s] | list_count != '0 | list_pop;
    assign slice_listed[s] = list_count != '0;
  end

  // ---------------------------------------------------------------------------
  // Merger
  // ---------------------------------------------------------------------------

  // A record is started only with its key at hand and room for all three
  // rows, and then takes its slice's beats until the last one, so the rows
  // of one record stay together in the queue.
  logic [6:0]              used;
  logic                    room;
  logic [SLICES-1:0]       eligible;
  logic [SLICES-1:0]       evicting;
  logic [SLICES-1:0]       candidates;
  logic [1:0]              rotate;
  logic [1:0]              chosen;
  logic [1:0]              lock_slice;
  logic [1:0]              source;
  logic                    start;
  logic                    write;
  beat_t                   beat;
  listed_t                 head_key;
  logic [ROW_W-1:0]        hold;
  logic [255:0]            row;

  assign room = used <= 7'(ROWS - 3);

  for (genvar s = 0; s < SLICES; s++) begin : g_eligible
    assign eligible[s] = head_valid[s] & listed[s];
    assign evicting[s] = eligible[s] & list_head[s].reason == REASON_EVICT;
  end

  // evictions first, then round robin
  assign candidates = (evicting != '0) ? evicting : eligible;

  always_comb begin
    logic found;
    found  = 1'b0;
    chosen = rotate;
    for (int k = 0; k < SLICES; k++) begin
      if (!found && candidates[2'(rotate + 2'(k))]) begin
        chosen = 2'(rotate + 2'(k));
        found  = 1'b1;
      end
    end
  end

  assign start  = ~locked & room & candidates != '0;
  assign source = locked ? lock_slice : chosen;
  assign beat   = head_beat[source];
  assign head_key = list_head[source];
  assign write  = start | (locked & head_valid[lock_slice]);

  for (genvar s = 0; s < SLICES; s++) begin : g_take
    assign take[s] = write & source == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else if (start) begin
      rotate <= chosen + 1'b1;
    end
  end

  // Single flops with an enable of their own get no gate of their own in
  // synthesis, so they take the group gate of the registers without one.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (start) begin
      locked <= 1'b1;
    end else if (write & beat.last) begin
      locked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lock_slice <= chosen;
    end
  end

  // row 0 of the return waits for row 1, and half of row 2 for its rest
  always_ff @(posedge clk) begin
    if (start) begin
      hold <= beat.data[RET_BEAT_W-1:ENTRY_W];
    end else if (write & ~beat.last) begin
      hold[63:0] <= beat.data[RET_BEAT_W-1:RET_BEAT_W-64];
    end
  end

  // export record rows: key and entry, rows 0 and 1, rows 2 and 3
  assign row = ~locked   ? {76'b0, head_key.slot, chosen, head_key.reason,
                            beat.data[ENTRY_W-1:0], head_key.key}
             : beat.last ? {beat.data, hold[63:0]}
             :             {beat.data[ROW_W-1:0], hold};

  // ---------------------------------------------------------------------------
  // Export queue
  // ---------------------------------------------------------------------------

  logic [5:0]   write_index;
  logic [5:0]   read_index;
  logic         read;
  logic [255:0] rdata;

  // A row is written to the queue a cycle after the merger forms it, so
  // that the merger's decision and the register files' write setup do not
  // share a cycle. used counts it from the merger's write, for room, and
  // filled from the register files' write, for reading.
  logic         row_write;
  logic [5:0]   row_index;
  logic [255:0] row_held;
  logic [6:0]   filled;

  // The merger's count takes a read one cycle late, so that the read
  // decision stays beside the output stage in the west strip. Room is then
  // short by one row for that cycle.
  logic         read_seen;

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      row_write <= 1'b0;
    end else begin
      row_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      row_index <= write_index;
      row_held  <= row;
    end
  end

  // BIST port registers
  // The BIST engine lies in the middle block, two slices away, so its select,
  // enables, address, data and compare controls are registered here beside
  // the register files. The long wires then end at flops and not at the
  // macros' pins, and the engine allows for the extra cycle.
  logic        test_select;
  logic [3:0]  test_write;
  logic [3:0]  test_read;
  logic        test_check;
  logic [5:0]  test_addr;
  logic [63:0] test_wdata;
  logic        test_expect;
  logic        test_load;

  assign test_load = bist_active | test_select;

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      test_select <= 1'b0;
      test_write  <= '0;
      test_read   <= '0;
      test_check  <= 1'b0;
    end else if (test_load) begin
      test_select <= bist_active;
      test_write  <= eq_write;
      test_read   <= eq_read;
      test_check  <= eq_check;
    end
  end

  always_ff @(posedge west_clk) begin
    if (test_load) begin
      test_addr   <= eq_addr;
      test_wdata  <= eq_wdata;
      test_expect <= bist_expect;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_rf
    logic        rf_write;
    logic        rf_read;
    logic [5:0]  rf_write_addr;
    logic [5:0]  rf_read_addr;
    logic [63:0] rf_wdata;

    // BIST port mux
    assign rf_write      = test_select ? test_write[i] : row_write;
    assign rf_read       = test_select ? test_read[i]  : read;
    assign rf_write_addr = test_select ? test_addr     : row_index;
    assign rf_read_addr  = test_select ? test_addr     : read_index;
    assign rf_wdata      = test_select ? test_wdata    : row_held[i*64 +: 64];

    // register file clock, opened by its accesses
    logic rf_clk;

    hla_icg u_rf_gate (
      .clk        (west_clk),
      .enable     (rf_write | rf_read),
      .test_enable(scan_en),
      .gated_clk  (rf_clk)
    );

    hla_rf_64x64 u_rf (
      .clk       (rf_clk),
      .write     (rf_write),
      .write_addr(rf_write_addr),
      .wdata     (rf_wdata),
      .read      (rf_read),
      .read_addr (rf_read_addr),
      .rdata     (rdata[i*64 +: 64])
    );

    // BIST compare, first OR level beside the register file
    logic [3:0] bist_flags;

    always_ff @(posedge west_clk) begin
      if (test_check) begin
        for (int c = 0; c < 4; c++) begin
          bist_flags[c] <= |(rdata[i*64 + c*16 +: 16] ^ {16{test_expect}});
        end
      end
    end

    assign eq_mismatch[i] = |bist_flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      used        <= '0;
    end else begin
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      if (write ^ read_seen) begin
        used <= used + 7'(write) - 7'(read_seen);
      end
    end
  end

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      read_index <= '0;
      filled     <= '0;
    end else begin
      if (read) begin
        read_index <= read_index + 1'b1;
      end
      if (row_write ^ read) begin
        filled <= filled + 7'(row_write) - 7'(read);
      end
    end
  end

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= read;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // The port registers load on the collector's ready itself, because a
  // stream source that learns of a taken beat one cycle late would repeat
  // it. The ready only enables registers and never selects their data, so
  // that it reaches clock-gate enables alone. The queue is read ahead
  // through a registered count, so two skid places take the rows already
  // read when the port stalls.
  typedef struct packed {
    logic         first;
    logic         last;
    logic [255:0] data;
  } out_t;

  logic [1:0]     read_beat;
  logic           fetched;
  logic           fetched_first;
  logic           fetched_last;
  out_t           fetched_row;
  out_t [1:0]     skid;
  logic [1:0]     skid_count;
  logic [1:0]     skid_kept;
  logic           port_valid;
  logic           port_first;
  logic           port_free;
  logic           from_skid;
  logic           skid_push;

  assign read = filled != '0 & (3'(port_valid) + 3'(skid_count) + 3'(fetched)) <= 3'd2;

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      read_beat <= '0;
    end else if (read) begin
      read_beat <= (read_beat == 2'd2) ? '0 : read_beat + 1'b1;
    end
  end

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
    end else begin
      fetched <= read;
    end
  end

  always_ff @(posedge west_clk) begin
    if (read) begin
      fetched_first <= read_beat == 2'd0;
      fetched_last  <= read_beat == 2'd2;
    end
  end

  assign fetched_row = {fetched_first, fetched_last, rdata};

  assign port_free = ~port_valid | exp_tready;
  assign from_skid = port_free & skid_count != '0;
  assign skid_kept = skid_count - 2'(from_skid);
  assign skid_push = fetched & ~(port_free & skid_count == '0);

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_kept + 2'(skid_push);
    end
  end

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= skid_count != '0 | fetched;
    end
  end

  always_ff @(posedge west_clk) begin
    if (skid_push & skid_kept == 2'd0 | from_skid & skid_count == 2'd2) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : fetched_row;
    end
    if (skid_push & skid_kept == 2'd1) begin
      skid[1] <= fetched_row;
    end
  end

  // Only the last flag is reset, so that no control output of the engine is
  // unknown after reset; the data stay unreset. With its reset the flag has
  // an enable of its own, so it takes the strip's group gate.
  out_t port_next;
  logic port_load;

  assign port_next = (skid_count != '0) ? skid[0] : fetched_row;
  assign port_load = port_free & (skid_count != '0 | fetched);

  always_ff @(posedge west_clk) begin
    if (port_load) begin
      {port_first, exp_tdata} <= {port_next.first, port_next.data};
    end
  end

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      exp_tlast <= 1'b0;
    end else if (port_load) begin
      exp_tlast <= port_next.last;
    end
  end

  assign exp_tvalid = port_valid;

  // ---------------------------------------------------------------------------
  // Records sent
  // ---------------------------------------------------------------------------

  // The collector's ready is registered, so a beat is known to have moved
  // one cycle after it did.
  logic ready_seen;
  logic shown_valid;
  logic shown_first;
  logic shown_last;
  logic shown_flush;
  logic moved;
  logic flush_record;

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= port_valid;
    end
  end

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      flush_record <= 1'b0;
    end else if (moved & shown_first) begin
      flush_record <= shown_flush;
    end
  end

  // The collector's ready matters here only in the cycle after a valid beat,
  // so its register may rest with the strip's clock.
  always_ff @(posedge west_group_clk) begin
    ready_seen  <= exp_tready;
    shown_first <= port_first;
    shown_last  <= exp_tlast;
    shown_flush <= exp_tdata[169:168] == REASON_FLUSH;
  end

  assign moved       = shown_valid & ready_seen;
  assign export_sent = moved & shown_last;
  assign flush_sent  = export_sent & flush_record;

  // ---------------------------------------------------------------------------
  // Room for sweeper exports
  // ---------------------------------------------------------------------------

  // Every credit in use may still bring one export record, and beats
  // waiting at the top are counted once more as rows.
  logic [7:0] owed_rows;

  always_comb begin
    owed_rows = 8'(used) + 8'(credit_used) * 8'd3 + 8'd6;
    for (int s = 0; s < SLICES; s++) begin
      owed_rows = owed_rows + 8'(stored[s]);
    end
  end

  // Spare beats for operations
  //
  // Room in the queue does not show spare beats at the port: the merger
  // moves one row a cycle, and a backlog waits in the slices' return
  // buffers instead. Each cycle in which the merger has room and nothing
  // to write adds a beat, and each age-out or flush export takes its three
  // rows once its key is listed. Operations are sent only while the
  // balance is not negative, so over a long stretch they take at most half
  // of the beats that evictions leave. The cap of 7 lets about one
  // operation's exports in after a quiet spell. At most 16 operation ways
  // (48 rows) can be charged after a send, so seven bits hold the balance.
  localparam logic [6:0] SPARE_MAX = 7'd7;

  logic [6:0] spare_beats;
  logic [3:0] operation_rows;
  logic       spare_add;

  always_comb begin
    operation_rows = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (old_valid[s] & old_reason[s] != REASON_EVICT) begin
        operation_rows = operation_rows + 4'd3;
      end
    end
  end

  assign spare_add = room & ~write & spare_beats != SPARE_MAX;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_beats <= SPARE_MAX;
    end else if (spare_add | operation_rows != '0) begin
      spare_beats <= spare_beats + 7'(spare_add) - 7'(operation_rows);
    end
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      sweep_room <= 1'b0;
    end else begin
      sweep_room <= (owed_rows <= 8'(ROWS)) & ~spare_beats[6];
    end
  end

  assign idle = &slice_idle & ~locked & used == '0 & ~fetched & skid_count == '0 & ~port_valid;

  // ---------------------------------------------------------------------------
  // Clock gate enables
  // ---------------------------------------------------------------------------

  // The merger's side in the middle block runs while a return, a key, a
  // record or a row is on its way there.
  assign wake = slice_wake != '0 | locked | used != '0 | row_write | west_lead;

  // The west strip must run in the cycle in which a row reaches its register
  // files and through memory BIST. A row is written two cycles after a key
  // is listed or read, or while a record is locked, and BIST opens with its
  // drain, at least two cycles ahead of the first access. The lead is
  // registered here and once more beside the strip's gate, so that only
  // wire lies between the blocks.
  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      west_lead <= 1'b0;
    end else begin
      west_lead <= slice_listed != '0 | old_valid != '0 | locked | bist_busy;
    end
  end

  // The strip's own work: rows in the queue, beats in the output stage or on
  // the port, the BIST stage. west_busy repeats it one cycle late and tells
  // the middle block about the records still leaving the port.
  assign west_active = filled != '0 | fetched | skid_count != '0 | port_valid | shown_valid | read_seen
                     | test_select | test_check;

  always_ff @(posedge west_group_clk) begin
    if (!rst_n) begin
      west_busy <= 1'b1;
    end else begin
      west_busy <= west_active;
    end
  end

endmodule
