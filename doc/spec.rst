==========================================================
hannayite-int: INT Hop-Latency Aggregation Engine
==========================================================

.. sectnum::

Design
======

The engine takes in-band telemetry (INT) records from the INT sink of a
carrier switch, keeps hop-latency histograms for up to 1,024 flows, and
exports a flow's statistics to the CPU-port collector when the flow is
evicted by a hash collision, aged out by the sweeper or flushed by
software. It is built in ASAP7 as two hardened levels that both close at
943 ps (1.06 GHz) at the SS corner, 0.63 V and 100 C:

* ``hla_slice``, the flow slice, instantiated four times. Each slice holds
  256 flow slots (two ways of 128 sets) and one sketch bank per hop.
* ``hla_top``, the shared top. It holds the ingress port, the latency and
  hash front end, the distributor, the key store, the export merger, the
  sweeper, the register file, memory BIST control and the TAP.

Every record is sent to exactly one slice, chosen by its flow hash, and
each slice accepts one record every two cycles on its own. The engine
therefore sustains one record every two cycles (530 M records/s) even when
every flow hashes to the same slice.

The engine behaves as if the records and sweeper operations sent to one
slice were applied one at a time, in the order in which the distributor
sent them. A sweeper operation can therefore overtake a record that the
ingress port has taken but the distributor has not yet sent. The pipelines, their forwarding paths and the credit loops are
built so that no interleaving changes a result. The reference model
``tb/hla_model.sv`` applies the rules of section 3 in exactly that way.

Data formats
============

All fields are little-endian bit ranges, least significant bit first.

Ingress record
--------------

A record is two 256-bit beats on the ``ing_`` AXI4-Stream port. Beat 0
has ``ing_tlast`` low and beat 1 has it high. The two beats form one
512-bit record ``R = {beat1, beat0}`` laid out as follows.

=============  =====  ===================================================
Bits of R      Width  Field
=============  =====  ===================================================
31:0           32     source IPv4 address
63:32          32     destination IPv4 address
79:64          16     source L4 port
95:80          16     destination L4 port
103:96         8      IP protocol
135:104        32     sequence number
138:136        3      hop count (values above 4 are taken as 4)
143:139        5      reserved, ignored
144+88h+31:    32     hop h ingress timestamp (h = 0 to 3)
144+88h
144+88h+63:    32     hop h egress timestamp
144+88h+32
144+88h+87:    24     hop h queue depth
144+88h+64
511:496        16     reserved, ignored
=============  =====  ===================================================

Bits 103:0 are the flow key (the 5-tuple). Hop h is present when h is
less than the hop count and less than ``HOPS``. Fields of absent hops are
ignored.

Flow-table entry
----------------

Each flow slot holds one 64-bit entry in its way's flow-table SRAM.

=====  =====  ==========================================================
Bits   Width  Field
=====  =====  ==========================================================
31:0   32     last sequence number
47:32  16     tag, hash bits 24:9
59:48  12     loss count, saturating at 4,095
61:60  2      age, sweeper passes since the flow was last seen,
              saturating at 3
62     1      recency bit
63     1      valid
=====  =====  ==========================================================

Sketch row
----------

Each sketch bank holds one 128-bit row per flow slot.

=======  =====  ========================================================
Bits     Width  Field
=======  =====  ========================================================
103:0    104    eight latency bin counters, bin b at bits 13b+12:13b,
                each 13 bits and saturating at 8,191
127:104  24     peak queue depth
=======  =====  ========================================================

Export record
-------------

An export record is three 256-bit beats on the ``exp_`` AXI4-Stream port,
with ``exp_tlast`` high on beat 2. The beats form one 768-bit record
``E = {beat2, beat1, beat0}``.

=========  =====  ======================================================
Bits of E  Width  Field
=========  =====  ======================================================
103:0      104    flow key, as in the ingress record
167:104    64     flow-table entry as it was before the export
169:168    2      reason: 1 eviction, 2 age-out, 3 flush
171:170    2      slice
179:172    8      flow slot {way, set}
255:180    76     zero
383:256    128    sketch row of hop 0
511:384    128    sketch row of hop 1
639:512    128    sketch row of hop 2
767:640    128    sketch row of hop 3 (zero when ``HOPS`` is 3)
=========  =====  ======================================================

Processing rules
================

Flow hash
---------

The flow hash ``H`` is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7,
reflected input and output, initial value 0xFFFFFFFF, final XOR
0xFFFFFFFF) over the 13 bytes of the flow key, byte k being key bits
8k+7:8k, in the order k = 0 to 12. It is the value that ``zlib.crc32``
returns for those bytes. The hash selects:

=========  ==========  =================================================
Hash bits  Name        Use
=========  ==========  =================================================
1:0        slice       the slice that owns the flow
8:2        set         the flow-table set inside the slice
24:9       tag         stored in the entry and compared on lookup
=========  ==========  =================================================

Two flows with equal hash bits 24:0 are one flow to the engine. Their
records update the same entry, and the key store keeps the key of the
record that inserted it.

Hop latency and bins
--------------------

The latency of hop h is ``L = (egress - ingress) mod 2^32``. With ``S``
the value of the ``BIN_SHIFT`` register (0 to 24), the bin index is

* 0 when ``L < 2^S``,
* otherwise the smaller of 7 and ``floor(log2(L)) - S + 1``.

Bin 7 so collects every latency from ``2^(S+6)`` upwards. With the reset
value ``S = 6`` and a 1 ns timestamp unit the bin edges are 64, 128, 256,
512, 1,024, 2,048 and 4,096 ns.

Lookup
------

For a record of flow key K, the slice reads both ways of set
``H[8:2]``. Way w hits when its entry is valid and its tag equals
``H[24:9]``. Way 0 is taken when both hit; this only happens if an entry
was written with a tag equal to the other way's, which the rules below
never do.

Hit
---

On a hit in way w the entry is updated as follows, and every present hop
h updates row {w, set} of bank h.

* Sequence: let ``D`` be ``seq - last`` as a signed 32-bit number. If
  ``D > 0``, the loss count adds ``D - 1`` (saturating at 4,095) and
  ``last`` becomes ``seq``. If ``D <= 0`` (a late, duplicate or
  reordered record), neither field changes.
* Age becomes 0.
* The recency bit of way w is written so that the two ways' recency bits
  XOR to w. The other way's entry is not written.
* Sketch: the counter of the hop's bin adds 1, saturating at 8,191, and
  the peak depth becomes the larger of the stored peak and the hop's
  queue depth.

Banks of hops that the record does not carry are not changed.

Miss, insert and eviction
-------------------------

On a miss the record takes a victim way:

* the lower-numbered invalid way, if either way is invalid (an insert);
* otherwise the older way, which is way ``1 - (r0 XOR r1)``, r0 and r1
  being the recency bits (an eviction).

On an eviction the old entry and the rows of slot {victim, set} in every
bank are exported with reason 1, before any change. The new entry is
valid, with the record's tag, ``last = seq``, loss count 0, age 0, and
its recency bit written so that the two bits XOR to the victim way.
Every bank's row of the slot restarts from zero, and each present hop
then counts once in its bin, with its queue depth as the peak.

Sweep
-----

A sweep operation on set s of a slice visits way 0, then way 1. A valid
way whose age is at least ``AGE_LIMIT`` is aged out: its entry and its
rows in every bank are exported with reason 2, and the entry is written
invalid (all 64 bits zero). A valid way below the limit has its age
increased by 1, saturating at 3, with every other field unchanged. An
invalid way is left alone. The sweep changes no recency bit.

The sweeper visits the sets of each slice in order 0 to 127 and then
starts again. Each slice has its own set pointer, which reset clears and
a flush leaves as it is.

Flush
-----

Writing 1 to ``CTRL.FLUSH`` makes the sweeper send a flush operation to
every set of every slice. Each slice's flush walks its own sets 0 to 127
in order, from a flush pointer of its own that advances as the slice
accepts its operations, so the slices that records leave idle are flushed
while a busy slice waits. A flush exports each valid way with reason 3
and writes it invalid. ``CTRL.FLUSH`` reads 1 until the last flush
operation of every slice has been accepted, and the status bit
``STATUS.FLUSH_DONE`` then rises once the last exported record has left
the ``exp_`` port. Records that arrive during the flush are processed
normally, in order with the flush operations of their slice. No sweep
operation is sent while a flush runs, also to a slice whose flush has
ended, and a sweep that falls due meanwhile waits for the end of the flush.

Export order
------------

The exports of one slice leave in the order in which the slice made them.
Exports of different slices may interleave in any order at record
boundaries, except that an eviction is never held behind an age-out or a
flush export of another slice that is waiting at the same time. The bench
compares the exports of each slice as a separate ordered stream.

Key store
---------

The key store holds the flow key of every slot. A slice reports a
decision for every record and for every way that a sweep or flush
exports, in its processing order, with the slot concerned. At a decision
that exports, the top reads the old key of the slot into the export
queue's key list before any later key write to that slot, and at a
decision that inserts, it writes the record's key. An export therefore
always carries the key of the flow whose rows it holds, even when a new
flow takes the slot before the rows reach the merger.

Ingress framing
---------------

The ingress port frames records by ``ing_tlast``. When a first beat is
expected, a beat with ``ing_tlast`` high is discarded and counted in
``CNT_DISCARDS``. When a second beat is expected, a beat with
``ing_tlast`` low replaces the held first beat, which is discarded and
counted. After every reset the port expects a first beat. A reset between
the two beats of a record therefore loses that record, counts its second
beat as a discard, and leaves every later record aligned.

Throughput and flow control
===========================

Rate
----

The ingress port accepts one beat every cycle while ``ing_tready`` is
high, so a record every two cycles. ``ing_tready`` stays high under a
sustained record every two cycles, with every flow in one slice and at
most one record in two evicting, while ``exp_tready`` is high. The bench
measures the figure ``hot_slice_records_per_kcycle`` (goal: at least
499.5) over a window of such traffic.

Credits
-------

Each slice has a return buffer of six entries, each holding one exported
flow (576 bits). The distributor keeps one credit counter per slice,
which reset sets to 6. A record costs one credit and a sweep or flush
operation costs two, so that an operation never finds the return buffer
full. The slice returns a credit when a record hits or inserts without
eviction, when a sweep or flush way does not export, and when an export
has left its return buffer. The distributor sends nothing to a slice
whose counter is below the cost.

The export merger gives evictions priority over age-outs and flushes,
and the operations are paced by the merger's spare beats. The merger
moves one row a cycle, so a backlog of exports waits in the slices'
return buffers, where an eviction decided behind an operation's export
leaves after it. The merger therefore keeps a balance of spare beats.
Each cycle in which the export queue has room for a record and the
merger has no row to write adds one beat, up to 7, and each age-out or
flush export takes its three rows when its key is listed. Reset sets the
balance to 7. Over any long stretch, age-outs and flushes therefore take
at most half of the beats that evictions leave, and an exported flow
costs them six beats of the merger. At one record in two evicting,
evictions need three beats in four, and a flush of a full table takes
about 15,000 cycles, against about 6,300 with no traffic. A flush waits for as long as either of two kinds of
traffic lasts: evictions that take every beat, because two records in
three or more evict or the collector is slower than they are, and, at
its own slice only, records that keep three of the slice's credits out,
as an evicting record every four cycles does (see below). The first
operation after an idle spell can wait for the balance to come back,
for up to 48 cycles.

The sweeper arms one operation at a time, for the next slice in rotation
that has an operation due and four credits, and sends it three cycles later
at the earliest, once the export queue has room for two export records
beyond all that is already owed to it and the balance of spare beats is
not negative. A slice that owes an export (one decided whose last beat
has not reached the merger) is passed over when the operation is armed,
since the operation's exports would join that backlog and the slice's
next evictions would wait behind them. The operation goes only into a
two-cycle slot in which no record request of that slice is under way,
and if that slot is taken in four cycles in a row from the earliest send,
the operation is dropped and the slice is tried again on its next turn.
A slice that receives a record
every two or three cycles is therefore not swept or flushed while that
lasts.

An operation is sent only while its slice still has four credits, so that
two stay for the slice's records. Its own two come back only once its ways
are decided or their exports have left the return buffer, and a record at
the queue head whose slice has no credit holds the records of every slice
behind it. A slice with fewer than four credits is passed over when the
next operation is armed, and an armed operation waits until they are back.
A busy slice is therefore swept only while at most two of its credits are
out. A slice whose records hit and arrive every four cycles or less often
keeps most of its turns, so it is swept and flushed, and so is one that
takes a record every four cycles with one in two evicting, between its
exports. An evicting record
keeps its credit until its export has left the return buffer, so a slice
that takes an evicting record every four cycles keeps three credits out
nearly all the time. Such a slice is not swept, and its flush waits for
as long as that traffic lasts, as does that of a slice whose own exports
fill its return buffer.

Ingress back-pressure
---------------------

``ing_tready`` falls when a record cannot be sent because its slice has no
credit and the ingress skid buffer fills. It also stays low in reset,
during memory BIST, and during the flow-table clearing after reset and
after BIST. When memory BIST is requested, the port still takes the second
beat of a record already begun, and a first beat that replaces the held
one (section Ingress framing), and takes no other first beat.
``ing_tready`` may drop for single cycles before that second beat.

Clocks, resets and modes
========================

Clocks
------

=============  ==============================  ============  ===============
Clock          Source                          Period        Domain
=============  ==============================  ============  ===============
``core_clk``   port                            943 ps        datapath, both
                                                             levels
``reg_clk``    port, ``core_clk`` divided by   1,886 ps      ``hla_csr``,
               2 in the chip's clock                         AXI4-Lite port
               controller
``tck``        port, asynchronous              20 ns         ``hla_tap``
=============  ==============================  ============  ===============

The rising edges of ``reg_clk`` fall on rising edges of ``core_clk``, and
the two are timed together as related clocks, so that no synchronizer
stands between them. The AXI4-Lite master is clocked by the same
``reg_clk``. The only asynchronous crossings are between ``tck`` and
``core_clk``. ``REQ``, ``DONE`` and ``ABORTED`` are the handshake levels,
which cross through two-flop synchronizers and stay stable until the
other side has answered (a four-phase handshake). In shift mode
``core_clk`` and ``reg_clk`` both run at 10 ns. Setup uncertainty is
28 ps and hold uncertainty 8 ps in every mode. The chip may leave up to
30 ps between the rising edges of the two clocks at their pins, so paths
between ``core_clk`` and ``reg_clk`` take 58 ps for setup and 38 ps for
hold.

Resets
------

==========  ==========  =====================================================
Reset       Kind        Effect
==========  ==========  =====================================================
``rst_n``   active low  resets the ``core_clk`` and ``reg_clk`` domains of
                        the top and, through a registered synchronous reset,
                        every slice
``trst_n``  active low  resets the TAP asynchronously
==========  ==========  =====================================================

``rst_n`` enters a two-flop synchronizer in each of the ``core_clk`` and
``reg_clk`` domains. The synchronized ``core_clk`` reset is registered
once in the top and once more at each slice's edge, on the slice's
ungated clock, and it holds the slice's root clock gate open. The minimum
``rst_n`` pulse is 16 ``core_clk`` cycles (15.1 ns): two synchronizer
stages in the ``reg_clk`` domain take at most three ``reg_clk`` edges
(six ``core_clk`` cycles), the distribution and slice edge registers two,
the root gate one, and the pipelines' deepest flow of valid bits in a
slice (request, lookup, update, write-back, return) seven more, which
totals 16.

A reset of ``rst_n`` alone empties every pipeline, buffer, credit counter
and queue, drops any record half received, clears every register to its
reset value, and starts the flow-table clearing. Flow-table contents and
exports not yet sent are lost. An export record partly sent is cut after
the beats already taken, and an AXI4-Lite access whose response has not
been given gets none, so the collector and the AXI4-Lite master must be
reset with ``rst_n``. The TAP keeps its state. If the TAP is
requesting memory BIST at that moment, the core does not start BIST again
after the reset: it reports the run as aborted (``MBIST_STATUS.ABORTED``)
until the TAP drops its request, and takes the next rising request as a
new run. This holds for any ``tck`` frequency, and with ``tck`` stopped.

A reset of ``trst_n`` alone puts the TAP in Test-Logic-Reset with
IDCODE selected and clears its MBIST request. ``trst_n`` acts on the TAP
state flops directly, both at assertion and at release, with no release
synchronizer. ``tms`` must be high while ``trst_n`` is released, so that
the next state is Test-Logic-Reset whichever ``tck`` edge comes first,
and the first ``tck`` edge after release already follows ``tms``. The
minimum ``trst_n`` pulse is one ``tck`` period (20 ns). It acts on the
TAP's flops asynchronously, and the request that it clears stays low
after its release, so no handshake needs a longer pulse. A BIST run that
is under way completes, and the core then waits for the request to be low
before it accepts another.

No port accepts a transfer in reset: ``ing_tready``, the AXI4-Lite
ready signals and ``exp_tvalid`` are low while the logic behind them is in
reset. After ``rst_n`` the AXI4-Lite port accepts an access in the first
``reg_clk`` cycle after the synchronized reset ends, and ``ing_tready``
rises when the flow-table clearing ends (at most 144 ``core_clk`` cycles
after ``rst_n`` rises).

Modes
-----

======== =========== ============= ===================================================
Mode     test_mode   scan_en       Description
======== =========== ============= ===================================================
func     0           0             normal operation at 943 ps
mbist    0           0             BIST engines own the SRAMs at 943 ps, ingress off
shift    1           1             scan chains shift at 10 ns on both core clocks
======== =========== ============= ===================================================

``scan_en`` and ``test_mode`` reach every flop and clock gate through
buffer trees, never through a register. ``test_mode`` bypasses the
reset synchronizers so that the scan chains control every reset.

Clock gating and power
======================

Slice root gates
----------------

Every slice has a root clock gate right after its clock pin. Its enable
is the OR of the registered ``wake``, the slice's reset, BIST active and
the slice's own busy flag (a request, pipeline stage, return-buffer entry
or ``rsp_`` beat valid). The distributor raises a slice's ``wake`` at
least two cycles before it sends that slice a request and holds it for
four cycles after the last one. Inside the slice and in the top every
pipeline register is loaded only with its stage's valid, through clock
gates that synthesis infers, so that flop clock power follows the record
rate. At least 90% of the flops are behind clock gates.

While a slice receives no record and exports nothing, its root gate opens
only for the sweep operations that it receives, and for at most 12 cycles
for each of them: the two-cycle lead, the two request beats, the seven
pipeline stages and the idle flag.

Top region gates
----------------

The top's registers on ``core_clk`` are clocked through two levels of
gates. The first level has one gate for each region of the floorplan,
after the clock's trunk, and the second one gate for each register group.
A group with an enable condition takes the gate that synthesis infers for
it. A group without one, and a single register with an enable of its own,
which synthesis leaves ungated, sits behind an explicit gate whose enable
is held high. Every register of the top on ``core_clk`` therefore has
exactly one region gate and one group gate ahead of it, so every branch of
the top's clock tree holds the same cells. The slices' clock pins take
``core_clk`` itself, since each slice gates its own clock. Every gate is an
integrated clock gate whose test enable is ``scan_en``, as at the slice's
root.

The region gates are listed below. Each gate also stays open for one
cycle after the last condition that opened it, so that registers loaded
from the last change settle.

==========================  ============  ===========================================
Gate                        Region        Open while
==========================  ============  ===========================================
``u_middle_gate``           middle block  reset or the flow-table clearing runs, a
                                          beat is in the ingress port registers, a
                                          record, sweep or flush operation, decision,
                                          key, return or export row is in flight
                                          there, a slice holds a credit or is not
                                          idle, a register access is under way, a
                                          record is still leaving the export port, or
                                          memory BIST runs or changes state
``u_west_gate``             west strip    reset, rows wait in the export queue, beats
                                          are in the output stage or on the port, the
                                          BIST register stage is active, or the middle
                                          block's lead is up
``u_steady_gate``           middle block  always (enable held high)
``u_west_steady_gate``      west strip    always (enable held high)
==========================  ============  ===========================================

The middle block holds ingress, the hash, the latency stages, the
distributor, the key store, the sweeper, the counters, the export merger
with the queue's write side, the BIST controller and the slice reset and
status registers. The west strip holds the export queue's register files
and read side, the output stage, the records-sent flags and the BIST
register stage.

A region's gate opens early enough that no beat, request or register
access is lost. The ingress port registers run on the steady clock, so a
beat is always taken, and a valid beat opens the middle block for the
cycle in which it is framed. A register access opens the middle block
from its address or data handshake on, through a register on the steady
clock that samples the register file's busy flag (``csr_arready`` low),
so the toggles and settings that the access changes are seen in the cycle
after they change. A TAP request enters its synchronizer on the steady
clock and opens the block once it moves the BIST controller's state. The
slices answer only requests that the top has sent, and the block stays
open while a credit is out and until every slice reports idle. Between
the two regions each lead is registered on both sides, with only wire
between: the middle block raises the west strip's lead two cycles ahead
of a row write and with the BIST drain, and the west strip's busy flag
reaches the middle block two cycles ahead of the last count of a record
that leaves the port.

Each region gate takes its enable from a register of its own, placed
beside the gate and clocked on that region's steady clock, so that only
wire and at most two cells lie between a register and the gate's enable
pin, whatever the depth of the region's tree. The register is loaded with
the region's activity and with a lead of its outside events. Its output
in each cycle is the activity of the cycle before together with the events
that reach the region in this cycle, whose lead it took a cycle earlier.
The gate therefore sees the same enable in every cycle as the activity of
that cycle and the cycle before would give. The register is reset asynchronously to an open gate, so
the region's clock runs from the start of a reset.

The lead of each region is listed below, with the event that it comes
ahead of by one cycle. Every lead is a register output or a port, so that
only wire and the activity OR lie between it and the enable register.

==============  ==================================  =====================================
Region          Lead                                Ahead of
==============  ==================================  =====================================
west strip      the middle block's lead             the strip's first row or BIST stage
middle block    ``csr_arready`` low                 the register access flag
middle block    the west strip's busy flag          its copy in the middle block
middle block    ``ing_tvalid``                      the ingress port registers' valid
middle block    the sweeper's lead register         the sweeper's expiry register
==============  ==================================  =====================================

The sweeper's expiry and lead are registers on the steady clock beside the
interval timer, loaded from the timer's next count in the cycle before. Both
are cleared while the interval is 0. Their loads are listed below, with the
timer and the interval as they stand before the edge.

==================  ========================  ================================
Timer               Expiry loaded with        Lead loaded with
==================  ========================  ================================
in reset            0                         1 if the interval is 1
0 or 1 (reloading)  1 if the interval is 1    1 if the interval is 1 or 2
2                   1                         1 if the interval is 1
3                   0                         1
4 or more           0                         0
==================  ========================  ================================

The expiry is then high while the timer is at 1, and the lead while the
timer is at 2 or reloads to 1, as long as the interval has not changed
since they were loaded. A register write that changes the interval can
make them differ from the timer for one cycle. That write holds
``csr_arready`` low in the cycle after it takes effect, so the middle
block's lead is up and its enable register loads the same value as from
the timer. A stop takes precedence over the expiry for the pending
operations, which therefore follow the timer in every cycle.

A change of the BIST request has no such lead. The synchronizer's output
moves the controller's state in the cycle that it changes, and only the
first stage sees the change a cycle earlier, which may feed nothing but
the second stage. The middle block's enable is therefore the register's
output ORed with a term for that cycle, which is true while the
controller waits for the request to rise (state ``IDLE``) and the
synchronized request is high, or while it waits for the request to fall
(states ``WAIT_LOW`` and ``DONE``) and the synchronized request is low. Two flags beside the gate hold the waiting
states. They load the state register's next value, reset included, on
every steady-clock edge, which matches the state register because that
register moves only while the gate is open. In the synthesized netlist at
most two cells lie between these registers and the gate's enable pin, an
AO211 gate and, on the synchronized request and the falling-edge flag, an
inverter or an AND gate ahead of it. Each register stores
the inverse of its value, so that the kit's flops, which have only a QN
output, need no inverter of their own.

The enable registers are listed below, with their instance names in the
synthesized netlist.

=======================  =================  ===============================================
Instance                 Gate               Registers
=======================  =================  ===============================================
``u_west_wake_reg``      ``u_west_gate``    ``resting``
``u_middle_wake_reg``    ``u_middle_gate``  ``resting``, ``g_request_edge.not_waiting_rise``,
                                            ``g_request_edge.not_waiting_fall``
=======================  =================  ===============================================

The BIST request synchronizer's output register
(``u_mbist.u_request_sync``) is the only other register that launches to
the middle block's enable pin.

While no record is sent and nothing is exported, the west strip's gate
passes no edge, and the middle block's opens only for the sweep
operations, for at most 24 cycles for each: the lead and the request
beats, the slice's time under the rule of section Slice root gates, the
return of the credit and of the slice's idle flag through the top's port
registers, and the cycle after.

Always-running registers
------------------------

The registers that must see every ``core_clk`` edge are listed below.
They sit behind the steady gates, and each group behind its own gate held
open. No other register of the top on ``core_clk`` runs while its region
rests. The TAP runs on ``tck`` and the register file on ``reg_clk``, and
neither is behind a region gate.

==================================  =====  =========================================
Register                            Flops  Reason
==================================  =====  =========================================
``core_clk`` reset synchronizer     2      samples ``rst_n``
BIST request synchronizer           2      samples the TAP's request on ``tck``
sweep interval timer, expiry and    18     paces the sweeper while all else rests
lead
ingress valid, last and ready       3      take a beat whenever ``ing_tready`` is
                                           high
register access flag                1      opens the middle block for a register
                                           access
west strip busy, as seen in the     1      opens the middle block while a record
middle block                               leaves the export port
west strip gate enable register     1      opens the west strip ahead of a row
                                           write or of BIST, and while it works
middle block gate enable register   3      opens the middle block for its
and BIST waiting flags                     activity, its outside events and a
                                           change of the BIST request
==================================  =====  =========================================

The ingress data register (256 flops) is also on the steady clock, behind
a group gate opened by ``ing_tvalid``, so its clock pins toggle only with
a beat.

SRAM clocks
-----------

No SRAM has its enable asserted in a cycle without an access. A hit reads
only the banks of the hops that the record carries. Each SRAM of the top
also takes its clock through a gate of its own, behind its region's gate:
a key store SRAM's is opened by its chip select, an export queue register
file's by its write or read enable. A macro's clock pin so toggles only in
a cycle with an access. Read data are captured in the cycle after the
read, as before.

Power budget
------------

With uniform hashing a slice gets a record every 8 cycles at full load and
every 32 at quarter load. A record keeps the root gate open about 11
cycles (lead, pipeline and busy), so the gate is open about 75% of the
time at full load and 29% at quarter load, a ratio of 0.39 for the
root-gated trees. The per-stage gates bring the flops' share down to the
record rate (0.25), and the sweeper at its reset interval of 1,024 cycles
opens each gate about 1% of the time at idle. The always-on part (the
top's trunk to the slices and to its region gates, the always-running
registers, leakage) must stay under about 10% of full-load power for the
idle target of 15%.

Standard-cell power, the SRAM macros left out, is limited against the
full-load run (``test=workload``) at the typical corner, each run over its
bench window, as the table gives.

==================  ==========  ================================
Run                 Load        Limit against ``test=workload``
==================  ==========  ================================
``test=quarter``    25%         40%
``test=idle``       0           15%
==================  ==========  ================================

Memories, BIST and clearing
===========================

Memories
--------

The engine uses 32 ASAP7 SRAM macros. Their timing rests on typical-only
Liberty with a 10% derate, so every figure that depends on it is an
estimate.

==============  =====================  ==================  =====  ======
Group           Macro                  Size (um)           Count  Level
==============  =====================  ==================  =====  ======
sketch banks    ``fakeram_256x128``    16.72 x 84.0        4 per  slice
                                                           slice
flow table      ``fakeram7_128x64``    16.72 x 21.6        2 per  slice
                                                           slice
key store       ``fakeram_256x128``    16.72 x 84.0        4      top
export queue    ``fakeregfile_64x64``  8.36 x 28.0         4      top
==============  =====================  ==================  =====  ======

Read data of a single-port SRAM is valid only in the cycle after the
read, and is captured there.

Memory BIST
-----------

Memory BIST is requested through the TAP (``MBIST_CTRL``). The core first
holds ingress off and waits until every slice and the export queue are
empty at a record boundary. It then runs March C- with solid data
backgrounds on all 32 SRAMs at once (each slice's engine on its six, the
top's engine on the key store and the export queue), clears the flow
tables, and reports done and a fail bit per SRAM in ``MBIST_STATUS``.
Every engine makes one access a cycle, and March C- makes ten accesses
per word, so the 256-word SRAMs keep a run busy for at least 2,560
``core_clk`` cycles (2.41 us) between the end of the drain and ``DONE``.
A run makes one March C- pass, so ``DONE`` rises less than 5,120 cycles
after the end of the drain.
The SRAM contents are undefined after BIST. A run leaves the registers,
the event counters and the sweep set pointers as they are.

The export queue lies in the west strip, two slices away from the top's
engine. Its select, enables, address, data and compare controls are
therefore registered beside its register files, and every export queue
access reaches the files one cycle after the engine issues it. Its compare
flags are folded into the fail bits one cycle after the key store's. The
queue's last read comes 192 accesses before the key store's, so the extra
cycle leaves the run's length unchanged.

Flow-table clearing
-------------------

After every reset and every BIST run each slice writes both ways of all
128 sets to zero, one set a cycle (128 cycles, all slices in parallel).
Ingress and the sweeper are held off until every slice reports it done
(``STATUS.INIT_DONE``). The sketch banks and the key store are not
cleared, because an insert writes every bank's row and the key before any
of them is read.

Sizing parameter
================

``HOPS`` (default 4, allowed 3 or 4) sets the number of sketch banks per
slice. It is set after the first synthesis to the value whose cell count
comes nearest 24,000 per slice and 17,000 for the top's own logic.

Testbench
=========

The testbench drives the engine at its ports and compares every export,
counter and register read with the reference model. A second build of the
same bench, named in the sign-off configuration, binds two more checks
into the SRAM macros and the clock-gate cells, for faults that no port
shows. The bench proper may not reach inside the design, so these checks
stand in that build, which counts for mutants and coverage.

SRAM writes
-----------

Each SRAM macro carries a check that every write is one that the
processing rules call for, as the table gives. Memory BIST owns every
SRAM from the TAP request until the flow-table clearing after the run, or
after the reset that aborts it, and writes in that time and in reset are
not judged.

====================  ======================================================
SRAM                  Written only
====================  ======================================================
flow-table way        by the clearing after a reset (zero, sets 0 to 127 in
                      order), by each record of its slice (the entry of the
                      slot that the record takes, with its tag, in record
                      order), and by a sweep or flush operation on a valid
                      entry (its age raised by one, or written invalid)
sketch bank *h*       by each record of its slice that hits and carries hop
                      *h*, or that misses (the slot's new row, in record
                      order)
key store             by each record of its slice that misses (its key, at
                      the slot that it takes, in record order)
export queue file     at the row after the last one written, never over a
                      row not yet read, from row 0 after a reset
====================  ======================================================

Clock gates at idle
-------------------

The idle run counts the edges of each slice's root gate and of the top's
middle block and west strip gates over an idle window of 16,384 cycles,
with the sweeper at its interval of 1,024 cycles. The rules of sections
Slice root gates and Top region gates are applied per sweep interval,
because every slice takes one operation in each interval and the four
operations of an interval share one opening of the middle block gate. The
window spans 16 intervals, and one more is allowed for an interval begun
before it, so the limits below are taken 17 times.

The sweeper sends the four operations of an interval one after another,
each four cycles (its two-cycle lead and two request beats) after the one
before. The last one therefore begins 12 cycles after the first, and the
middle block gate is open at most those 12 cycles and the 24 of the last
operation. That is 3.5% of the interval, within the 4% that the
implementation plan, section Power budget, takes for a region gate at
idle. The limits are given in the table.

===================  ============  ==========
Gate                 Per interval  Per window
===================  ============  ==========
slice root gate      12            204
``u_middle_gate``    36            612
``u_west_gate``      0             0
===================  ============  ==========

Each gate but the west strip's must also pass at least the two request
beats of every operation that the flush ages show.

Floorplan and budgets
=====================

The floorplan, the timing budgets across the levels and the IR-drop
budget are derived in the implementation plan.
