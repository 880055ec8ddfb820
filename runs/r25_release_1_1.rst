=========================================
r25  Release 1.1 from a clean checkout
=========================================

Release 1.1 was built by one ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` in a fresh clone of commit 0c1cf73, whose ``build/`` started
empty. The run started at 01:58 and ended at 04:42 on 2026-12-24 (2 h 44
min), with exit status 2: both sign-off runs passed with the release bars,
and two of the project's own checks failed (flat timing and the clock table).
``make handoff`` then wrote the hand-off views from the same databases.

A first start, at commit 4b45ad1, was stopped in the partition's routing.
Its tree step aligned the partition's ``core_clk`` groups at 217 to 240 ps
against 255 to 278 ps in the development build (record r24), whose
synthesized database differed from this one with the same cells, so the
partition placed differently. The trunk plan carried the development
build's latency (236 ps at SS), which this partition no longer had. Commit
e083f3b lets make measure the routed partition's latency before the top's
tree, and 0c1cf73 widened the trunk plan's windows.

Stages
======

Each flow stage of each level ran once. The partition's latency was measured
as 184.3 ps at SS and 114.4 ps at FF, against 236.1 and 147.2 ps in r24, and
the top's tree took it::

    [INFO FLW-0965] partition core_clk latency 184.33 ps at SS, measured
    [INFO FLW-0976] core_clk aligned: 135 groups, means 505.7 to 529.9 ps
    [INFO FLW-0982] regional gates: 0 buffers ahead, clock pins 280.6 to 280.9 ps
    [INFO FLW-0945] scan order: 4970 SI pins restitched in tree order, 445 links between leaf nets, 45 unloaded buffers removed

The partition's restitch gave 6,546 SI pins restitched and 441 links between
leaf nets. Its ECO went from -0.8 to 0.0 ps of setup and -1.5 to +1.3 ps of
hold in its session. The top's went from -9.8 to +0.1 ps and +2.7 to +6.1
ps, swapping 35 cells faster and 9 slower; no port register needed its leaf
buffer swapped. Both detailed routes ended with no violation. The last step
found every build file that sign-off read as judged (3 of 3 and 8 of 8).

Hold buffers
============

The hold buffers of both levels are set against r20 (release 1.0.1's
databases) in the next table, counted as ``hold<N>`` instances by
``scripts/hold_buffers.tcl``.

=========================  ============  ============  ============  ============
Hold buffers               Partition,    Partition,    Top, r20      Top, r25
                           r20           r25
=========================  ============  ============  ============  ============
Scan links, tree step      4,212         32            3,615         39
Scan links, routed         4,321         38            3,688         46
All classes, tree step     7,206         3,758         3,831         747
All classes, routed        6,982         3,526         3,947         824
=========================  ============  ============  ============  ============

The targets were at most 2,160 in the partition and 1,844 in the top. Of
the other classes, routed, the partition's member inputs hold 1,804 (r20:
1,778), its register-file pins 507 (183) and its ``rx_clk`` paths 1,164
(684), and the top's strip 745 (240) and ports 32 (19). Some functional
paths that shared a buffer with a scan link in 1.0 now have their own.

Sign-off
========

Both levels pass with the release bars::

    SIGNOFF PASS fxt_member: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_fxt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with ``runs/signoff.csv``,
which holds those of the development build, and found them within 2%. The
project's own checks gave::

    FLOORPLAN CHECK PASS                     (both levels)
    SCAN SHIFT PASS  38 chains, 3264 cycles
    FOURSTATE PASS  600 cycles after reset, 8 control bits known in every cycle, members enabled from cycle 200
    FLAT TIMING FAIL: 5 checks miss
    CLOCK TABLE FAIL: 5 checks missed, first gates at SS: 251.1 to 253.2 ps outside the planned 130 to 220 ps

Flat timing misses ``rx_clk`` setup by up to 3.76 ps at SS on two endpoints
of each partition, paths from ``rx_data`` into the partition's input
register (``runs/r25_worst_paths.txt``). The partition's own sign-off holds
them at +0.05 ps, since its ECO now times them as sign-off does and stops at
0 ps, and the top adds about 4 ps of port wiring. In release 1.0.1 the
partition kept +16.6 ps there. Every other flat check passes, hold by
+4.32 ps at FF in ``shift``.

The clock table met every limit of the specification: ``core_clk``
insertion 507.3 ps and skew 70.6 ps at SS (310.2 and 59.3 ps at FF), the
regional gates within 2.1 ps, ``rx_clk`` insertion 302.0 ps and skew 50.7
ps. Five regions fell outside the trunk plan's windows, which were taken
from the development build: the regional gates at 251.1 to 253.2 ps against
130 to 220 ps (SS) and 153.9 to 155.9 ps against 75 to 140 ps (FF), and
three partitions' registers up to 507.3 ps against 505 ps. The gates stand
later because this partition's latency is 52 ps shorter, so the alignment
puts the same target behind less partition delay.

Both misses are listed in ``signoff/pending`` with their figures, after one
attempt each. The fixes that follow from them, not yet made, are a setup
margin for the partition's ECO on its member inputs and windows derived from
the measured partition latency.

Against release 1.0.1
=====================

The main figures are set against run r21 in the next table.

==========================================  ===================  ===================
Figure                                      r21 (1.0.1)          r25 (1.1)
==========================================  ===================  ===================
Synthesized cells, partition / top          27,703 / 21,365      27,038 / 21,365
Cell area, partition / top (um2)            5,416.1 / 4,660.8    4,990.3 / 4,340.6
Die, partition / block (um2)                13,809 / 87,736      13,617 / 86,668
Utilization, partition / top, final         56.7% / 70.1%        54.3% / 69.7%
Setup, partition / top / flat (SS, ps)      +16.6 / +9.8 / +6.7  +0.05 / +0.1 / -3.76
Hold, partition / top / flat (FF, ps)       +1.5 / +3.3 / +4.6   +1.3 / +6.1 / +4.3
``core_clk`` insertion / skew (SS, ps)      510.3 / 49.6         507.3 / 70.6
``rx_clk`` insertion / skew (SS, ps)        300.0 / 46.6         302.0 / 50.7
Regional gate pins (SS / FF, ps)            3.1 / 2.6            2.1 / 2.0
IR drop, partition VSS / VDD                0.82% / 0.79%        0.55% / 0.62%
IR drop, top VSS / VDD                      1.43% / 1.43%        1.42% / 1.42%
IR drop, summed VSS / VDD                   2.25% / 2.22%        1.97% / 2.04%
Power, partition / block (mW)               73.20 / 318.34       72.81 / 316.22
Power with the specification's macros       28.64 / 134.43       28.32 / 132.61
Hold buffers, partition / top               6,982 / 3,947        3,526 / 824
Line throughput, pull latency               12.698, 8 cycles     12.698, 8 cycles
==========================================  ===================  ===================

The synthesized-cell figures are sign-off's (``synth_cells``). The top's
worst drop point is the centre of ``u_member3`` (93.501, 302.6 um), where
the analysis draws the partition's current. This table first gave r21's top
drop as 0.75% / 0.60%, figures of run r18; r21's own sign-off report
(``ir_drop_pct``, both nets) reads 1.43%, so the top's drop did not rise.

Hand-off
========

``make handoff`` wrote the 22 views of both levels and ``MANIFEST.tsv`` at
commit 0c1cf73, from the final databases ``fxt_member/base/6_final.odb``
(SHA-256 6790b885…) and ``gimli_fxt/eco/6_final.odb`` (SHA-256 7a4c571c…).
CI (``.ci/run`` in a fresh clone, empty HOME) passed at 0c1cf73 in 9 min 3 s
and at the first commit of these records in 10 min 10 s.

Not checked
===========

``runs/signoff.csv`` was not recorded again from this run, because
sign-off refuses ``--record`` with ``--release`` and no time was left for a
second run; it holds the development build's figures.
