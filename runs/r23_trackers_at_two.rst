=========================================
r23  Trackers at two, with the tap check
=========================================

Release 1.1 builds the partition with ``TRACKERS`` = 2, the value nearest the
planned 25,000 cells (record r12). Each tracker serves two lane pairs. The
data delay stays at two stages, the pairs' decision latency, and the CRC
still takes its payload from the delay's last stage. An assertion in
``fxt_oh_tracker`` now ties that tap to the decisions: in the cycle in which
the CRC takes a block as overhead block 0 of a lane whose marker decode fired
(a block served at once, or the block that the hold register loads), that
block must decode as a marker (type 0x4B, O code 0x5). It is an immediate
assertion, which sign-off's Verilator bench and the four-state Icarus
simulation evaluate, inside ``ifndef SYNTHESIS`` so that synthesis keeps no
check cell.

Bench
=====

The locked testbench was run by ``signoff run ... --only
lock,design,bench,coverage,mutants`` on both levels. All twelve runs pass on
the RTL, with the same figures as release 1.0.1::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 162 s
    figures: bench_pull_latency_cycles=8 bench_line_gblocks_per_s=12.698 bench_cycles=15271

Two earlier forms failed. A ``$fatal`` call with its helper signals under
``ifndef SYNTHESIS`` failed the design check (``rtl/tool_switches``), since
RTL may switch on a tool only around assertions. A concurrent property
passed sign-off but stopped the four-state simulation, because Icarus 13
does not parse concurrent assertions (``Error in property_spec of concurrent
assertion item``). Unguarded, the immediate form left a ``$check`` cell in
Yosys's netlist. With the guard around the assertion alone, the design check
passes, and the partition's synthesized database is byte-identical to that
of the concurrent form (``1_synth.odb``).

The mutants meet the bars at both levels. Their survivors are given in the
next table. Four lie in the lane-pair logic under a shared tracker, which the
release 1.0 draw did not reach at four trackers, and the bench is locked in
this release, so they get no new test.

======  =====  ================================================================
Level   Draw   Survivor
======  =====  ================================================================
member  23     ``fxt_trk_pair.sv:95``, ``rep_step[1]`` stuck at 1 in the second
               lane's repetition count (``g_tracker[1]``, pair 1)
member  98     ``fxt_trk_pair.sv:290``, ``mf_state[0]`` stuck at 1 on entry to
               ``MF_SEEN`` (``g_tracker[0]``, pair 1)
member  101    ``fxt_trk_pair.sv:253``, ``stage_valid && !searching`` stuck at 1
               in ``event_first_now`` (``g_tracker[1]``, pair 0)
top     106    ``fxt_trk_pair.sv:159``, ``marker[0]`` stuck at 0 in
               ``anchor_second`` (``u_member3``, ``g_tracker[0]``, pair 1)
top     10     ``fxt_clock_monitor.sv:35``, as in release 1.0.1
top     14     ``fxt_eb_read.sv:61``, as in release 1.0.1
======  =====  ================================================================

Faults in a scratch copy
========================

``tests/trackers/run.sh`` copies the checkout outside it, edits one line and
runs sign-off's design and bench checks on both levels. Without a fault it
builds the copy with four trackers, the value of release 1.0, which passed
the design, bench and coverage checks on both levels. Two faults were seen to
fail the bench:

- ``--mutant`` swaps the held block's payload select. The ``overhead`` run
  fails on both levels (``member 0 CRC error counts: register 0113 reads
  1d001d00, expected 01000300``).
- ``--early-tap`` takes the CRC payload from the tracker bank's input, ahead
  of the data delay. Every run of both levels fails on the assertion, for
  example ``fxt_oh_tracker.sv:171: Assertion failed in
  gimli_fxt_tb.dut.u_member0.u_tracker_bank.g_tracker[0].u_tracker.unnamedblk1.tap_is_marker``.

Synthesis
=========

Synthesis of the partition at two trackers is set against release 1.0.1 in
the next table (``synth_stat.txt``). The partition's outline follows from it
(specification, section 6.1).

============================  ==============  ==============
Figure                        r21 (4)         1.1 (2)
============================  ==============  ==============
Cells                         27,712          27,047
Area, macros included         5,984.6 um2     5,905.6 um2
Flops (``DFFHQN``)            7,045           7,157
Projected placed area         7,156.9 um2     7,075.4 um2
Die                           178.200 x       176.958 x
                              77.490 um       76.950 um
============================  ==============  ==============

The shared trackers hold a 64-bit payload register and the deferred event's
fields each, so the flop count rises by 112 while the cell count falls by
665. Record r12 gave 27,036 cells at two trackers on the RTL of that time.

Not checked
===========

No bench run places a commit or a reset in the cycle in which a block waits
(finding B6). The netlists are simulated by the sign-off bench of the
release run, not here.
