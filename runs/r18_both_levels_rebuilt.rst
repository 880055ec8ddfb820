===============================================
r18  Both levels rebuilt on consistent budgets
===============================================

Both levels were built again from synthesis on eight threads, with the
changes that the r16 and r17 sign-off runs and the r17 flat timing called
for. The RTL is unchanged.

==================================  =================================================
Change                              Cause
==================================  =================================================
Partition member inputs: latest     The flat run counted the top's 500 ps from the
arrival 540 ps after the rx_clk     partition registers' mean arrival, 262 ps after
registers' mean, earliest 0 ps      the pin, while the partition counted both bounds
at the pin                          from the pin, and its hold cells filled the
                                    difference (-260.5 ps flat, r17)
Partition handshake inputs count    They reach only rx_clk registers under a crossing
from core_clk at the pin            bound that ignores clock latency, and the mean
                                    reference added 274 ps to it (reps_load -26 ps at
                                    global route in a first build of this run)
Partition pins 0.384 um deep        One M6 short at a partition pin's inner end in
                                    r10 and in r17
Repair 30% under the slew limits    Routed slews 334 ps (partition) and 343 ps (top
                                    scan enable) against 320 ps, with repair aiming
                                    20% under
Top M7 pair centred on the          The drop analysis draws each partition's current
partitions' centre line             at its centre, 1.43 um from the nearest VDD strap
                                    and 0.76 um from the nearest VSS strap (2.21% and
                                    1.79%, r17)
Regional gates get equal chains     The alignment put one stage more ahead of the
                                    south gates than the north ones (35.1 ps, r17)
Plan: register windows 20 ps        r17's routed table, and the partition's latency
earlier, partition latency 230 ps   measured on this run's routed partition
==================================  =================================================

OpenSTA keeps one reference pin for both bounds of an input delay: a second
``set_input_delay -add_delay`` with ``-reference_pin`` moved the existing
minimum to that pin as well. So the partition's latest member input is given
as a delay from the pin, 540 ps plus ``mean_clock_arrival rx_clk`` (259 ps
on the r16 database, which then missed by 256 ps as expected).

Partition
=========

A first build with the member-input change alone reached global routing
with the held ``cfg_reps`` compare into ``reps_load`` at -26.0 ps: its input
delay of 600 ps counted from the ``core_clk`` registers' mean (274 ps), under
a 1000 ps crossing bound that ignores clock latency. None of the handshake
inputs reaches a ``core_clk`` register (``report_checks -to [get_clocks
core_clk]`` found no path), so they now count from ``core_clk`` at the pin,
and the sign-off entry for them reads ``against = "pin"``. That build was
stopped in detailed routing and the partition built again.

The tree step placed 2,675 hold buffers and global routing 2 more (7,209 and
179 in r16). Global routing ended at +25.2 ps of setup with
the flow's margin. Detailed routing took 31 minutes and ended with no
violation. The partition's clock alignment ended 28 ps later than in r14,
its latest groups being the register files' clock pins::

    [INFO FLW-0979] latest: registers clknet_regfile_16 of 1 sinks at 265.1 ps
    [INFO FLW-0976] core_clk aligned: 43 groups, means 255.2 to 277.5 ps

The ECO stage swapped flavours only::

    before worst slack max -17.0 (max, both corners)
    before worst slack min -0.3 (min, both corners)
    setup round 0: 238 cells swapped faster
    hold round 0: 2 cells swapped slower
    after worst slack max 0.2 (max, both corners)
    after worst slack min 1.5 (min, both corners)

Its sign-off run failed only on its pending row, which had nothing left
under it, and on the record's wire length (2.4% under r16's). The row was
removed and the run repeated with ``--record``::

    PASS  electrical   slew/func/SS: 0 pins over; worst _35560_/A 0.2862 ns (at most 0.32)
    PASS  ir           drop/VSS: 0.82157 % (at most 1); drop/VDD: 0.79229 % (at most 1)
    SIGNOFF PASS fxt_member: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's figures against r16 are given in the next table.

=============================  ===========  ===========
Figure                         r16          r18
=============================  ===========  ===========
Setup, worst (SS)              +2.8 ps      +16.6 ps
Hold, worst (FF)               +5.9 ps      +1.5 ps
Data slew, worst (SS)          334.3 ps     286.2 ps
Clock slew (TT)                40.2 ps      35.6 ps
Static drop, VSS / VDD         0.62 / 0.64  0.82 / 0.79 %
Cell area                      5,451.2 um2  5,416.1 um2
Hold buffers, tree and route   7,388        6,982
Verdict                        FAIL, 27     PASS, 28
=============================  ===========  ===========

The hold-buffer count of r18 is that of the database (record r20). It was
first given here as 2,677, read from the resizer's closing lines, which
count only the last stretch of a repair whose count starts again. The r16
figure was read from the log in the same way and was not checked against
its database.

The routed partition's own latency, with extracted parasitics, a 45 ps slew
at its pins and no driving cell, is 229.9 ps for ``core_clk`` and 233.9 ps
for ``rx_clk`` at SS, and 144.7 ps and 148.9 ps at FF. The trunk plan took
230 ps and 145 ps before the top's tree.

Top
===

The top was built from synthesis on the partition's r18 views. The tree
step aligned 136 groups and found the regional gates level without any
buffer of their own::

    [INFO FLW-0976] core_clk aligned: 136 groups, means 507.1 to 532.3 ps
    [INFO FLW-0982] regional gates: 0 buffers ahead, clock pins 234.0 to 235.6 ps

It placed 3,831 hold buffers and global routing 116 more (4,081 and 139 in
r17), with no overflow. Detailed routing reached no violation in seven
iterations and 54 minutes (r17: stopped after 20 iterations and 70 minutes
with 2 left).

The first ECO swapped nothing: the flow's own timing, with both corners in
one session, read its worst hold at +5.6 ps. Its sign-off run then met
electrical, routing and the static drop, whose pending rows were removed,
and missed hold by 0.75 ps at FF on four endpoints behind ``cfg_in_last``::

    fail hold/func/FF: -0.000752 ns (at least 0), cfg_in_last to _34919_/D; 4 of 7664 endpoints miss, by 0.001598 ns in all

Sign-off times each corner alone and counts the port budgets from the
register nearest that corner's mean (``_35257_/CLK`` at 268.2 ps at FF),
while the ECO session picks one register for both corners. The ECO's hold
swaps therefore take a target above zero at the top (``TOP_ECO_HOLD_MARGIN``)
and keep each swapped cell's outputs above the same setup slack. A target of
8 ps swapped 31 cells and left the same four endpoints, and 15 ps was used
for the final ECO.

Two build faults showed on the way. ``make layout-check`` runs
``member-final``, which wrote the partition's GDS again with a new date in
its header, so the top's finish stage, which hashes that GDS, ran again.
The ECO that followed started while its script was being edited and
stopped on a Tcl error, so it was run again by hand.

The 15 ps target still left ``cfg_in_last`` alone: the SDC that the flow
wrote at the tree step references the top's input budgets to ``_36306_/CLK``,
which the ECO session kept, so that session read the path well above 15 ps.
The ECO now reads the flow SDC afresh once the SPEF is in, as the tree step
does, and then read its worst hold at +1.3 ps::

    before worst slack min 1.3 (min, both corners)
    hold round 0: 133 cells swapped slower
    hold round 1: 74 cells swapped slower
    hold round 2: 8 cells swapped slower
    after worst slack min 5.3 (min, both corners)
      input112 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R

Its sign-off run, with ``--record``, passed every check of the design and
failed two of bookkeeping. ``levels`` found the partition's GDS unjudged,
since ``make layout-check`` had written it again (above), and ``record``
found the pending row for the top's first row, which this run wrote::

    PASS  slack        39 of 39 items passed
    PASS  ir           drop/VSS: 0.74614 % (at most 2); drop/VDD: 0.59986 % (at most 2)
    PASS  clocks       slew/func/TT: 44.689 ps (at most 60)
    SIGNOFF FAIL gimli_fxt (not signed off): 28 passed; failed: levels, record

The partition was then signed off again on its present GDS with the release
bars (``SIGNOFF PASS fxt_member: 29 passed``). A top run with the release bars
that started while that run was still going found no judged partition GDS
either, and passed every other check (29 passed). The top's release run was
started again once the partition's had ended.

The top's figures against r17 are given in the next table.

=============================  ===============  ===============
Figure                         r17              r18
=============================  ===============  ===============
Setup, worst (SS)              +4.8 ps          +9.8 ps
Hold, worst (FF)               +1.6 ps          +3.3 ps
Data slew, worst (SS)          342.7 ps         303.4 ps
Clock slew (TT)                met              44.7 ps
Static drop, VSS / VDD         met / 2.21 %     0.75 / 0.60 %
Router shorts                  1                0
Hold buffers, tree and route   4,220            3,947
Cell area, without partitions  4,695.1 um2      4,660.8 um2
Verdict                        FAIL, 21         PASS, 30
=============================  ===============  ===============

Project checks
==============

Flat timing of the routed hierarchy passed at both corners and in both
modes (``FLAT TIMING PASS``): ``core_clk`` setup +6.7 ps and ``rx_clk`` setup
+12.2 ps at SS, where r17 missed the member inputs by 260.5 ps, and hold
+4.6 ps at FF. The clock table passed (``CLOCK TABLE PASS``), with the
figures of the specification's section 5.6: ``core_clk`` insertion 510.3 ps
and skew 49.6 ps at SS, regional gate clock pins 3.1 ps apart at SS and
2.6 ps at FF, and every region inside its window. The layout check passed on
both final databases, the scan shift passed through all 38 chains
(``SCAN SHIFT PASS  38 chains, 3264 cycles``) and the four-state simulation
passed (``FOURSTATE PASS``).

Release runs
============

Both levels were then run with the release bars. The partition passed::

    SIGNOFF PASS fxt_member: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first release run started while the partition's was still going
and failed ``levels`` as above, with 29 passed. The second found the
partition's passing run and failed ``record`` alone::

    fail power_mw: 318.34, recorded as 25.518 (within 0.51)

The top's row had been written by a run in which the partition had no
passing run, so the four partition copies' power (73.2 mW each) was not
counted. ``--release`` refuses ``--record`` ("CI and releases compare figures
with the record; write it in a run of your own"), so the power was recorded
by ``signoff run --only power,levels,record --record`` and the release run
repeated::

    SIGNOFF PASS gimli_fxt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the 22 views of both levels and their manifest
at commit 2a564e1.

Nothing was left unchecked among the sign-off checks. The release was not
built by one ``make signoff`` from a clean checkout: the make targets that
it runs were run one by one in this build folder, and the top's ECO ran
again each time its script changed.
