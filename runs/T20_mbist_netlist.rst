===================================================
T20: Memory BIST on the first pass's final netlists
===================================================

.. sectnum::

The engine's memory BIST was simulated through the TAP on the final
netlists of the first pass, the top of T20 with four instances of the
slice of S13. Each netlist was written from its final database by
OpenROAD, with taps, fillers and decaps left out and names that hold a
'/' made flat. The cells take their functions from the kit's typical
Liberty, without delays, and the 32 SRAMs use the project's own models
(``rtl/models``). One Verilator build of the bench on both netlists took
20.3 minutes on two threads and served every run below.

These are the netlists that the revision replaces. The revised RTL has
no final top database yet, so it has not been simulated at gate level.

Commands
========

The checks were run from the project's root, with ``NETLIST`` and
``SIM_SLICE_NETLIST`` set to the ``6_final.odb`` of T20 and of S13:

.. code-block:: sh

  make mbist-gates  NETLIST=... SIM_SLICE_NETLIST=... SIM_BUILD=build/sim_t20_mbist
  make mbist-faults NETLIST=... SIM_SLICE_NETLIST=... SIM_BUILD=build/sim_t20_mbist
  SIM_FAULTS="stuck_elsewhere bist_absent" make sim-faults NETLIST=... SIM_SLICE_NETLIST=... SIM_BUILD=build/sim_t20_mbist

``mbist-gates`` runs the bench's ``test=mbist``, which makes five whole
BIST runs through the TAP (from idle, in traffic, with the request
inside a record, after three aborts by ``rst_n`` and with ``trst_n``
during a run) and checks ``MBIST_STATUS`` after each. A monitor bound
into the SRAM models (``scripts/sim/hla_bist_monitor.sv``) counts the
reads and writes of each SRAM while the slices' ``bist_start`` is high,
which is the controller's test state. The check fails unless every SRAM
that the two netlists hold had each of its words read and written there.

``mbist-faults`` makes one BIST run from reset (``test=mbist_status``)
without a fault, then one for each stuck bit in ``MBIST_FAULTS``. The
monitor plants the bit in the model of the named instance, and every
read of that word returns the stuck value. The check decodes the
``MBIST_STATUS`` word that the bench read through the TAP, by the FAIL
bits of the interface specification (section TAP), and fails unless
the run is done and names exactly the planted SRAM.

Pass
====

``test=mbist`` passed on the netlists, and every SRAM was exercised.
Lines from the check::

  run +test=mbist                          11.3 s
    first run: DONE 2778 cycles after the drain could have ended
    run in traffic: DONE 2755 cycles after the drain could have ended
    REQ inside a record: DONE 2930 cycles after the drain could have ended
    run after aborts: DONE 2778 cycles after the drain could have ended
    trst_n during a run: STATUS.MBIST_ACTIVE low 2735 cycles after the drain could have ended
    records 2774, exports 314, cycles 69278, time 65.3 us
    level       SRAMs  exercised     reads per SRAM    writes per SRAM
    hla_top         8          8       2176 to 8503       2304 to 9014
    hla_slice      24         24       4352 to 8502       4608 to 9013
  PASS: memory BIST on hla_top.v and hla_slice.v, 32 of 32 SRAMs exercised (13 s)

The figures of the pass are given in the table below.

==============================================  ==============  ==================
Figure                                          Top (T20)       Slices (S13)
==============================================  ==============  ==================
SRAMs in the netlists                           8               24 (6 in each of 4)
SRAMs with every word read and written by BIST  8               24
Reads per SRAM under BIST                       2,176 to 8,503  4,352 to 8,502
Writes per SRAM under BIST                      2,304 to 9,014  4,608 to 9,013
==============================================  ==============  ==================

The five runs reached ``DONE`` 2,735 to 2,930 cycles after the drain
could have ended, within the specification's bounds of 2,560 and 5,120
cycles. The bench run took 69,278 cycles (65.3 us), in 11.3 s. The run
without a fault of ``mbist-faults`` read ``MBIST_STATUS`` as
0x000000003 (``DONE`` and ``PASS``, no FAIL bit), and in it every SRAM
had exactly ten accesses per word under BIST, five reads and five
writes (640 each for a flow-table way, 1,280 for a 256-word SRAM and 320
for an export queue file). The larger counts of ``test=mbist`` include
its aborted runs.

Planted faults
==============

Every stuck bit was reported at its SRAM. Lines from the check::

  stuck bit in                                   MBIST_STATUS  failing SRAM       DONE after drain
  no fault                                       0x000000003   none               2778 cycles
  u_slice2.u_flow_table.g_way[1].u_sram.u_macro  0x000020001   slice 2 way 1      2778 cycles
  u_slice1.g_bank[2].u_bank.u_sram.u_macro       0x000004001   slice 1 bank 2     2778 cycles
  u_keystore.g_slice[3].u_sram.u_macro           0x080000001   key store 3        2778 cycles
  u_export.g_rf[1].u_rf.u_macro                  0x200000001   export queue 1     2778 cycles
  PASS: 4 stuck bits reported at their SRAMs through the TAP, over 3 kinds (9 s)

The table lists each fault with the SRAM that took it and the FAIL bit
that the TAP returned. The bench reported each bit planted in exactly
one model, for example
``STUCK hla_tb.dut.u_slice1.g_bank_2__u_bank_u_sram_u_macro number 10
word 200 bit 100 value 0``, where the flow wrote the bank's name flat.

==================  ========================  ====  ===  =====  ============  ========
Kind                SRAM                      Word  Bit  Stuck  MBIST_STATUS  FAIL bit
==================  ========================  ====  ===  =====  ============  ========
fakeram7_128x64     slice 2 flow-table way 1  77    40   1      0x000020001   13
fakeram_256x128     slice 1 sketch bank 2     200   100  0      0x000004001   10
fakeram_256x128     key store 3               3     127  1      0x080000001   27
fakeregfile_64x64   export queue 1            63    0    0      0x200000001   29
==================  ========================  ====  ===  =====  ============  ========

Each run read ``DONE`` 1, ``PASS`` 0 and ``ABORTED`` 0, and the bench
passed, since ``test=mbist_status`` judges only that the run finished.

Bad-input cases
===============

Both new checks fail on a bad input, and both cases stand in
``make sim-faults``:

* ``stuck_elsewhere`` plants the same four bits but tells the check to
  expect the sketch bank fault in bank 3. The check printed the same
  table and then::

    u_slice1.g_bank[2].u_bank.u_sram.u_macro: MBIST_STATUS 0x000004001 (DONE 1, PASS 0, ABORTED 0) names slice 1 bank 2, not slice 1 bank 3
    FAIL: 1 of 5 BIST runs reported other than expected

* ``bist_absent`` runs ``mbist-gates`` on ``test=idle``, which makes no
  BIST run::

    level       SRAMs  exercised     reads per SRAM    writes per SRAM
    hla_top         8          0             0 to 0             0 to 0
    hla_slice      24          0             0 to 0             0 to 0
    FAIL: 32 SRAMs not exercised by BIST in +test=idle

``sim-faults`` reported both as caught (8.9 s and 4.9 s). Its older
case ``stuck_bit``, which patches bit 0 of every flow-table model to
read 1 in a copy of the models and so needs a build of its own, was run
again on these netlists with ``SIM_FAULTS=stuck_bit`` and caught in
1,119 s. Its first BIST run read FAIL 0x000c30c3, the eight flow-table
ways.

SRAM numbers on the written slice netlist
=========================================

The bench's fault package found no model for the sketch banks of the
written slice netlist, because the flow writes their names flat
(``g_bank_2__u_bank_u_sram_u_macro``). The package now reads a
generate index after ``g_bank_`` as well as after ``g_bank[``. The
bench's own ``test=mbist_fault`` was run on both gate-level builds to
compare:

=====================================  ============================  ==========
Build                                  Models found (FAIL bits)      Result
=====================================  ============================  ==========
the power check's, before the change   0xff0c30c3 (no sketch bank)   5 errors
this record's                          0xffffffff                    BENCH PASS
=====================================  ============================  ==========

Not checked here
================

* Timing. The simulation has no delays, so BIST at 943 ps rests on the
  static timing of the ``mbist`` mode in sign-off.
* Other fault types. Only a stuck bit on read, one SRAM a run in
  ``mbist-faults``, was planted. The bench's ``test=mbist_fault`` adds
  several SRAMs at once and bits that appear late in a run. Coupling
  and transition faults, and faults in the BIST logic itself, were
  not planted.
* The kit's own SRAM models. Every run used the project's models.
* ``make power-ratios`` was not run on this build. The build traces
  for the power check, and the monitor is kept out of that trace. An
  idle SAIF from the build held no monitor signal.
* The cases of ``make sim-faults`` for the reset, SRAM enable, power
  and scan checks, which did not change, were not run again.
