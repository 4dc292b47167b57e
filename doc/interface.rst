=====================================================
hannayite-int: Ports, Registers and Ordering
=====================================================

.. sectnum::

The engine is seen at the ports of ``hla_top``. The ports of the slice
``hla_slice`` are given as well, because each slice is hardened and
integrated as a block of its own. Field layouts of records, entries and
rows are in the specification, section Data formats.

Top ports
=========

The ports of ``hla_top`` are listed below by interface. Every input of
the ``ing_``, ``exp_`` and ``csr_`` interfaces is captured by a register
at the port, and every output of them comes from a register.

=====================  ====  =====  ==========  ============================================
Port                   Dir   Width  Clock       Description
=====================  ====  =====  ==========  ============================================
``core_clk``           in    1                  datapath clock, 943 ps
``reg_clk``            in    1                  register clock, ``core_clk`` divided by 2
``rst_n``              in    1      async       engine reset, active low, 16 ``core_clk``
                                                cycles at least
``ing_tdata``          in    256    core_clk    ingress record beat
``ing_tvalid``         in    1      core_clk    ingress beat valid
``ing_tlast``          in    1      core_clk    high on beat 1 of a record
``ing_tready``         out   1      core_clk    ingress beat accepted when high with
                                                ``ing_tvalid``
``exp_tdata``          out   256    core_clk    export record beat
``exp_tvalid``         out   1      core_clk    export beat valid
``exp_tlast``          out   1      core_clk    high on beat 2 of an export record
``exp_tready``         in    1      core_clk    collector ready
``csr_awaddr``         in    12     reg_clk     AXI4-Lite write address (byte address)
``csr_awvalid``        in    1      reg_clk
``csr_awready``        out   1      reg_clk
``csr_wdata``          in    32     reg_clk     AXI4-Lite write data
``csr_wstrb``          in    4      reg_clk     byte strobes
``csr_wvalid``         in    1      reg_clk
``csr_wready``         out   1      reg_clk
``csr_bresp``          out   2      reg_clk     0 OKAY, 2 SLVERR
``csr_bvalid``         out   1      reg_clk
``csr_bready``         in    1      reg_clk
``csr_araddr``         in    12     reg_clk     AXI4-Lite read address (byte address)
``csr_arvalid``        in    1      reg_clk
``csr_arready``        out   1      reg_clk
``csr_rdata``          out   32     reg_clk     AXI4-Lite read data
``csr_rresp``          out   2      reg_clk     0 OKAY, 2 SLVERR
``csr_rvalid``         out   1      reg_clk
``csr_rready``         in    1      reg_clk
``tck``                in    1                  TAP clock, 20 ns, asynchronous
``tms``                in    1      tck         TAP mode select, sampled on rising ``tck``
``tdi``                in    1      tck         TAP data in, sampled on rising ``tck``
``tdo``                out   1      tck         TAP data out, changes on falling ``tck``
``trst_n``             in    1      async       TAP reset, active low
``scan_en``            in    1                  scan shift enable
``test_mode``          in    1                  test mode: reset bypass, clock gates open
``scan_in``            in    16                 scan chain inputs
``scan_out``           out   16                 scan chain outputs
=====================  ====  =====  ==========  ============================================

The AXI4-Lite port has no ``prot`` signals. ``tdo`` has no enable,
because the engine has no pads. In the RTL ``scan_out`` is driven low;
the chains are stitched in the layout.

AXI4-Stream rules
-----------------

Both streams follow AXI4-Stream: a beat moves in a cycle where valid and
ready are both high, and a source keeps valid and data stable until the
beat moves. The engine never lowers ``exp_tvalid`` before the beat
moves. The sink may raise or lower ``ing_tvalid`` freely between beats.

Registers
=========

The register file is on ``reg_clk`` and takes one transaction at a time.
Its ready signals rise at the first ``reg_clk`` edge that samples the
synchronized reset released, so an access offered in the next cycle is
taken. A write takes effect at the first ``reg_clk`` edge after the later
of its address and data handshakes, and ``csr_bvalid`` rises at the
fourth. Every address bit is decoded, so an unaligned address is
unmapped. Registers are 32 bits wide, at
word-aligned byte addresses. Bits not listed read 0 and ignore writes.
A write to a read-only or unmapped address, or a read of an unmapped
address, returns SLVERR and has no effect; such a read returns 0. Byte
strobes apply to read-write registers.

============  ====================  ====  ==========  ==============================================
Address       Name                  Type  Reset       Description
============  ====================  ====  ==========  ==============================================
0x000         ``ID``                RO    0x484C4101  engine identifier
0x004         ``CTRL``              RW    0           bit 0 ``FLUSH``: write 1 to flush every flow,
                                                      reads 1 until every flush operation is sent;
                                                      bit 1 ``SNAPSHOT``: write 1 to copy every
                                                      counter to its register, reads 0
0x008         ``STATUS``            RO    0           bit 0 ``INIT_DONE``: flow tables cleared;
                                                      bit 1 ``FLUSH_DONE``: the last flush's exports
                                                      have left ``exp_``, cleared by writing 1 to
                                                      ``CTRL.FLUSH``; bit 2 ``MBIST_ACTIVE``: high
                                                      while a BIST run waits for the drain, tests
                                                      or clears, as ``MBIST_STATUS.BUSY``, and low
                                                      from ``DONE`` on
0x00C         ``BIN_SHIFT``         RW    6           bits 4:0, the bin base exponent S; values
                                                      above 24 act as 24
0x010         ``SWEEP_INTERVAL``    RW    1024        bits 15:0, ``core_clk`` cycles between two
                                                      sweep operations of one slice. Values below
                                                      16 are not met, since the sweeper sends one
                                                      operation every four cycles over the four
                                                      slices. An operation due waits for a free
                                                      slot and for spare export beats
                                                      (specification, section Credits), and an
                                                      expiry that finds the slice's operation
                                                      still waiting adds none. Each flow that a
                                                      sweep ages out costs six cycles of the
                                                      merger, so with no other traffic an
                                                      interval is met only if it is at least 24
                                                      cycles for each flow that an operation
                                                      exports. A new value takes effect when the
                                                      running interval ends, and 0 stops the
                                                      sweeper at once (a flush still runs).
0x014         ``AGE_LIMIT``         RW    2           bits 1:0, the age at which a sweep ages a
                                                      flow out; 0 ages out every valid flow
0x020         ``CNT_RECORDS``       RO    0           records accepted
0x024         ``CNT_HITS``          RO    0           records that hit
0x028         ``CNT_INSERTS``       RO    0           records inserted into an invalid way
0x02C         ``CNT_EVICTIONS``     RO    0           records that evicted a valid way
0x030         ``CNT_AGEOUTS``       RO    0           ways aged out by sweeps
0x034         ``CNT_FLUSHED``       RO    0           ways exported by flush
0x038         ``CNT_EXPORTS``       RO    0           export records sent on ``exp_``, counted at
                                                      the last beat (``exp_tlast``)
0x03C         ``CNT_DISCARDS``      RO    0           ingress beats discarded by framing
============  ====================  ====  ==========  ==============================================

The event counters are 32 bits wide, wrap, and count on ``core_clk``, so
that events of single ``core_clk`` cycles are never missed. Reading a
``CNT_`` register returns the value copied by the last
``CTRL.SNAPSHOT``. All eight counters are copied in the same
``core_clk`` cycle, and the write response of the snapshot write is
given after the copy, so a read issued after that response returns the
new values. An event in the cycle of the copy may be in it or not.

TAP
===

The TAP follows IEEE 1149.1, with a 4-bit instruction register. It has no
boundary-scan register. Capture-IR loads 0001. Test-Logic-Reset selects
IDCODE. The instruction is loaded on the falling edge of ``tck`` in
Update-IR.

=========  ==================  ======  ==============================================
IR         Instruction         DR      Description
=========  ==================  ======  ==============================================
0001       ``IDCODE``          32      0x1A700001
0010       ``MBIST_CTRL``      1       bit 0 ``REQ``: memory BIST request, a level
0011       ``MBIST_STATUS``    36      read only, see below
1111       ``BYPASS``          1       bypass; every other code selects it too
=========  ==================  ======  ==============================================

``MBIST_CTRL`` captures the current ``REQ`` and takes the shifted value on
the falling edge of ``tck`` in Update-DR, so the core sees a new ``REQ``
even with ``tck`` stopped low after that edge. Only ``trst_n`` clears
``REQ``; Test-Logic-Reset reached through ``tms`` keeps it.
``MBIST_STATUS`` is captured at Capture-DR:

=======  ===========  =======================================================
Bits     Name         Description
=======  ===========  =======================================================
0        ``DONE``     the run has finished; held until ``REQ`` falls
1        ``PASS``     the finished run found no fault
2        ``ABORTED``  a reset of ``rst_n`` met a high ``REQ``; held until
                      ``REQ`` has been seen low
3        ``BUSY``     a run is waiting for the drain, testing or clearing.
                      It is synchronized apart from ``DONE``, so one
                      capture at the end of a run may show both or
                      neither.
35:4     ``FAIL``     one bit per SRAM, valid with ``DONE``
=======  ===========  =======================================================

``FAIL`` bits 6s+5:6s belong to slice s (flow-table way 0, way 1, sketch
banks 0 to 3), bits 27:24 to key store SRAMs 0 to 3 and bits 31:28 to
export queue SRAMs 0 to 3. With ``HOPS`` = 3 the bits of bank 3 read 0.

A run starts when the core sees ``REQ`` rise. ``DONE`` and ``PASS`` are
levels that stay stable until ``REQ`` falls. ``DONE`` crosses to ``tck``
through a two-flop synchronizer, and ``PASS`` and ``FAIL`` are read only
under the synchronized ``DONE``. The host must wait for ``DONE``
before it drops ``REQ``, and for ``DONE`` low before a new run.

Slice ports
===========

The ports of ``hla_slice`` are listed below. Every input but ``scan_en``
and ``test_mode`` is captured by a register at the slice edge, with no
logic between pin and register, and every output comes from a register.
``scan_en`` reaches the flops and gates through a buffer tree.
``test_mode`` has no load inside the slice, because the slice's reset
arrives from the top's synchronizer, which applies the test bypass.

=====================  ====  =====  ====================================================
Port                   Dir   Width  Description
=====================  ====  =====  ====================================================
``core_clk``           in    1      slice clock
``rst_n``              in    1      synchronous reset, active low, from the top
``wake``               in    1      opens the root clock gate; leads a request by two
                                    cycles at least
``req_valid``          in    1      request beat valid
``req_last``           in    1      low on beat 0, high on beat 1
``req_data``           in    88     request beat
``rsp_credit``         out   2      return-buffer credits given back this cycle (0 to 3)
``rsp_dec_valid``      out   1      decision valid
``rsp_dec_kind``       out   3      0 hit, 1 insert, 2 eviction, 3 age-out, 4 flush
``rsp_dec_slot``       out   8      flow slot {way, set}
``rsp_ret_valid``      out   1      returned-row beat valid
``rsp_ret_last``       out   1      high on beat 2 of a return
``rsp_ret_data``       out   192    returned-row beat
``rsp_ret_ready``      in    1      the top can take returned beats
``rsp_idle``           out   1      no request, stage, entry or beat is held
``rsp_init_done``      out   1      the flow-table clearing has finished
``cfg_age_limit``      in    2      ``AGE_LIMIT``
``bist_start``         in    1      BIST request, a level
``bist_done``          out   1      BIST finished; held until ``bist_start`` falls
``bist_fail``          out   6      fail per SRAM: way 0, way 1, banks 0 to 3
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode
``scan_in``            in    8      scan chain inputs
``scan_out``           out   8      scan chain outputs
=====================  ====  =====  ====================================================

Requests
--------

A request is two beats on consecutive cycles, beat 0 with ``req_last``
low and beat 1 with it high. Requests to one slice are at least two
cycles apart, and ``wake`` is high from at least two cycles before beat 0
until four cycles after beat 1.

=========  ==================================================================
Bits       Beat 0
=========  ==================================================================
1:0        operation: 0 record, 1 sweep, 2 flush
8:2        set
24:9       tag
56:25      sequence number
60:57      hop present mask, bit h for hop h
63:61      bin of hop 0
87:64      queue depth of hop 0
=========  ==================================================================

=========  ==================================================================
Bits       Beat 1
=========  ==================================================================
2:0        bin of hop 1
26:3       queue depth of hop 1
29:27      bin of hop 2
53:30      queue depth of hop 2
56:54      bin of hop 3
80:57      queue depth of hop 3
87:81      zero
=========  ==================================================================

Sweep and flush operations use only the operation and the set.

Decisions and returns
---------------------

A slice reports one decision for every record and one for every way that
a sweep or flush exports, in processing order, at most one a cycle, and
never two in consecutive cycles for one record. A decision of kind 2, 3
or 4 is followed by a return of three 192-bit beats, no earlier than the
cycle after the decision. The returns leave in decision order. A return
is the 576-bit word ``{bank 3 row, bank 2 row, bank 1 row, bank 0 row,
entry}``, beat k carrying bits 192k+191:192k.

The slice sends a returned beat only while its registered copy of
``rsp_ret_ready`` is high. The top accepts every beat sent up to three
cycles after it lowers ``rsp_ret_ready``.

Each slice has six return-buffer entries and the distributor's credit
counter starts at 6. A record costs one credit and a sweep or flush
operation two. The slice gives a credit back for a record that hits or
inserts without eviction, for a way of a sweep or flush that does not
export, and for each return once its last beat has left.

BIST
----

The slice runs March C- on its six SRAMs when its registered
``bist_start`` rises, raises ``bist_done`` with ``bist_fail`` at the end,
and holds both until ``bist_start`` falls. It then clears its flow table
and raises ``rsp_init_done``. ``rsp_init_done`` is low from the start of
BIST, and after reset, until the clearing ends.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one
address or resource.

====================================  =================================================================
Case                                  Outcome
====================================  =================================================================
Two records of one flow back to back  The second sees every update of the first (hit, sequence,
                                      loss, age, recency and every bank's row).
Two records of one set, other tags    Applied in order: the second looks up after the first's insert
                                      or eviction, and its victim follows the recency bits that the
                                      first wrote.
A hit on a slot just taken over       The record hits the new flow's entry and counts from the rows
                                      that the insert wrote; nothing of the old flow remains.
A sweep and a record on one set       Applied in the order in which the distributor sent them; a
                                      sweep goes only into a slot without a record.
A flush and records together          Applied in send order per slice; a flow inserted behind the
                                      flush pointer stays until a later sweep or eviction.
``CTRL.FLUSH`` written during a       The flush restarts at set 0 of every slice.
flush
An age-out and a new insert on one    The age-out's export carries the old flow's key, read at its
slot                                  decision, before the new key is written.
Two exports of one sweep or flush     Way 0 first.
Exports of different slices           Free order at record boundaries, evictions ahead of waiting
                                      age-outs and flushes; per slice in processing order.
``exp_tready`` held low               The export queue fills, then the return buffers, then the
                                      credits run out and ``ing_tready`` falls; nothing is lost.
AXI4-Lite write and read together     The write is taken first; the read returns the new value.
A configuration write during traffic  Applies to every record accepted after the write response;
                                      records still in the front end may use either value.
``CTRL.SNAPSHOT`` during traffic      An event in the cycle of the copy may be in it or not.
BIST requested during traffic         ``ing_tready`` falls at the next record boundary; every record
                                      accepted is processed and exported before the run. The flow
                                      table is then lost without export; flush first to keep it.
                                      A flush under way, or written during the run, is finished
                                      after the run on the cleared table, so the flows that it has
                                      not yet reached are lost without export.
``rst_n`` between two record beats    The half record is lost; its second beat is discarded and
                                      counted; later records are aligned.
``rst_n`` with BIST requested         The run is not restarted; ``ABORTED`` until ``REQ`` falls.
``trst_n`` during a run               The run completes; ``REQ`` is cleared, so the core returns to
                                      idle after it.
====================================  =================================================================
