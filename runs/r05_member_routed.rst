===============================================
r05  Partition clock tree, routing and sign-off
===============================================

The partition was taken from its placed database (run r02, with the supply
hook of that record) through clock tree synthesis, global and detailed
routing, fill and GDS on eight cores, and a whole sign-off run was started
on the result. The partition RTL is the one of run r02. The run was stopped
after 2 min 9 s of sign-off, before every check had reported.

Stages
======

The stages and their results are given in the next table.

===================  ===========  ===============================================================
Stage                Time         Result
===================  ===========  ===============================================================
Clock tree, repair   1 min 28 s   5,124 hold buffers, +7.5% area (a first try stopped at RSZ-0060
                                  after 6,670)
Global route         3 min 46 s   0 overflow, M2 at 43% at most, 340 mm of wire, 196 hold buffers
Detailed route       28 min 20 s  0 violations
Fill, final report   1 min 42 s   ``6_final`` database, GDS (register files left empty), netlist,
                                  SPEF
===================  ===========  ===============================================================

Three fixes came out of the clock tree stage. Clock wires are estimated on
M5 (``flow/pre_cts.tcl``). The 18 register-file clock pins are detached
before the tree is built, because the tree builder put them on a macro tree
of their own, and each gets its own ``BUFx12`` fed from the net above the
nearest flop leaf (``flow/post_cts.tcl``). Hold repair may use the kit's
hold cells. At global route the flow timed both corners in one session and
read the worst ``core_clk`` path at +2 ps, where SS alone read -10.3 ps, so
global-route repair now keeps 25 ps of setup margin (``flow/pre_grt.tcl``).

Clock and slack figures
=======================

Insertion and skew after the tree, with placement parasitics and one corner
per session (``flow/report_clocks.tcl``), are given in the next table. They
were not measured again on the routed database.

==========  ======  =================================  =========  ===================
Clock       Corner  Insertion min / mean / max (ps)    Skew (ps)  Limit
==========  ======  =================================  =========  ===================
rx_clk      SS      266 / 285 / 305                    38         350, skew 80
rx_clk      FF      154 / 168 / 181                    26
core_clk    SS      167 / 192 / 245                    78         600, skew 100 with
                                                                  the top
core_clk    FF      91 / 112 / 150                     59
==========  ======  =================================  =========  ===================

Slack per stage at SS (setup and hold) and FF (hold) is given in the next
table.

==========================  =================  =================  ============  ============
Stage                       core_clk setup/    rx_clk setup/      core_clk      rx_clk
                            hold SS (ps)       hold SS (ps)       hold FF (ps)  hold FF (ps)
==========================  =================  =================  ============  ============
Placed (r02)                +22.0 / -7.3       +366.8 / +29.0
After clock tree            -10.3 / +38.7      +336.7 / +20.4     +14.9         +13.7
Global route, 25 ps margin  +15.4 / +38.7      +336.7 / +33.4     +14.9         +7.9
==========================  =================  =================  ============  ============

Sign-off
========

The sign-off run on the routed partition (extracted parasitics, both modes,
SS and FF) reported these lines before it was stopped::

    PASS  size         2 of 2 items passed, 35 s
    OPEN  crossings    1 of 2 items passed, 82 s
            fail unlisted/func: 203 crossings with no [[crossing]] entry: cfg_reps[8] (core_clk) to _44313_ (rx_clk), cfg_req (core_clk) to u_sync_cfg_req.stage1 (rx_clk) ...
    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 109 s
    OPEN  electrical   10 of 13 items passed, 127 s
            fail slew/func/SS: 15 pins over; worst load_slew9917/A 0.3706 ns (at most 0.32)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[2], scan_in[4], scan_out[0], scan_out[4], scan_out[7]
    OPEN  slack        37 of 39 items passed, 128 s
            fail hold/func/FF: -0.00244 ns (at least 0), _42779_/QN to _42351_/SI; 1 of 14795 endpoints miss

Placement, structure, equivalence, grid, parasitics, corners, antennas (the
kit has none) and LVS found nothing, and failed only because the pending
list still named them. Setup is met at both corners in both modes. The
open items are the crossing list, 15 slew violations and five scan ports
without a port buffer (the scan ports are added after the flow's port
buffering), and one scan link 2.4 ps short of hold at FF.

Not reached: gate-level simulation, the RTL comparison, macros, routing,
power, IR drop, DRC, clocks, the SDC checks and the record. The top level has
no clock tree and no routing yet.
