==================================================
r26  Release 1.1 built again with its two fixes
==================================================

Run r25 left two of the project's own checks failing: flat timing missed
``rx_clk`` setup by 3.76 ps on member inputs, and the clock table found five
regions outside the trunk plan's windows. This run rebuilt release 1.1 with
a fix for each, by one ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``
in a fresh clone of commit f6575d1, whose ``build/`` started empty.

Member inputs
=============

The failing paths run from a top port ``rx_dataN[438]`` through the top's
port buffer into the partition's input register. Flat timing and the
partition's own sign-off time the same partition cells, so the difference
lies in where each counts the 500 ps from. The top counts it from the
register nearest its mean arrival (287.1 ps, late), and the partition adds
540 ps to its own mean (264.4 ps), which leaves the top 40 ps for its buffer
and wire. In flat timing the input reached the partition's pin 7.5 ps later
than the partition's budget, and its capture clock 3.7 ps later::

    789.38 v rx_data2[438] (in)
    816.31 v input1548/Y (BUFx2_ASAP7_75t_L)
   1484.92   data arrival time      1481.16   data required time     -3.76 slack

The partition's sign-off gave the twelve worst member inputs +0.05 to
+8.1 ps of setup at SS, each with 42 to 49 ps of hold at FF, so the window
between the two bounds is not what binds.

A first start raised the partition's budget to 555 ps. Its global route
ended with member-input hold at -16.2 ps (r25: -10.6 ps) and 282 endpoints
short of their margin, because the flow's hold repair keeps a 25 ps setup
margin, which the tighter budget took from these paths. The release's ECO
swaps flavours only and adds no cell, so it could not have recovered that,
and the start was stopped in the partition's detailed routing.

The fix taken keeps the budget at 540 ps and makes the top's share smaller.
The top's ECO now swaps the port buffer of each member input to SLVT (2,116
``BUFx2_ASAP7_75t_L``). On r25's sign-off outputs, flat timing with those
buffers replaced in the session gave ``rx_clk`` setup +1.27 ps at SS
(-3.76 ps before) and hold 158.8 ps on the same inputs at FF (160.1 ps
before). The partition is built from the same inputs as in r25.

Clock table
===========

The windows of r25's trunk plan were absolute, and came from the
development build, whose partition latency was 236 ps against 184 ps in
the release build. The regional gates stand at the alignment target less
the partition's latency, so they moved 94 ps with it. The plan now gives
only the top's ``core_clk`` registers (405 to 505 ps at SS) and the
``rx_clk`` regions an absolute window. Each partition's ``core_clk``
registers must lie within 50 ps of the top's routed mean, and the regional
gates within -115 to +20 ps (SS) of that mean less the measured partition
latency, which ``scripts/clock_table.py`` reads from the build. On r25's
arrivals (``--reuse``) the table passes, and with the development build's
latency (236.1 and 147.2 ps) in place of the measured one it fails on the
gates at SS (251.1 to 253.2 ps against 114 to 249 ps). These windows were
planned with r25's arrivals in view, so that table is no independent test,
and this run's is the first.

Stages
======

The run started at 05:44 and ended at 08:28 on 2026-12-24 (2 h 43 min),
with exit status 0. Each flow stage of each level ran once. The partition
came out as in r25: the same global-route repair (hold -10.6 ps at
``_41878_/D`` in the flow's two-corner session), the same ECO (7 cells
faster, 1 slower) and the same measured latency, 184.33 ps at SS and
114.39 ps at FF. Its final database differs from r25's in its bytes (SHA-256
eaba24f5… against 6790b885…), while every sign-off figure of the partition
is equal. The top's tree, alignment and restitch logged the same lines as
r25, and its ECO added the member-input swaps::

    member-input buffers swapped to SLVT: 2116
    setup round 0: 35 cells swapped faster
    hold round 0 (target 15 ps): 9 cells swapped slower
    after worst slack max 0.1 (max, both corners)
    after worst slack min 6.1 (min, both corners)

Sign-off and own checks
=======================

Both levels pass with the release bars, and every own check passes::

    SIGNOFF PASS fxt_member: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_fxt: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLOORPLAN CHECK PASS                     (both levels)
    SCAN SHIFT PASS  38 chains, 3264 cycles
    FOURSTATE PASS  600 cycles after reset, 8 control bits known in every cycle, members enabled from cycle 200
    FLAT TIMING PASS
    CLOCK TABLE PASS
    judged inputs: fxt_member: 3 of 3 build files as judged
    judged inputs: gimli_fxt: 8 of 8 build files as judged

The flat path of r25's worst member input now reads::

    789.41 v rx_data2[438] (in)
    811.67 v input1548/Y (BUFx2_ASAP7_75t_SL)
   1479.89   data arrival time      1481.16   data required time     +1.27 slack

The clock table's references were the top's mean of 465.2 ps (SS) and
277.1 ps (FF) and the measured latency, which put the gates' windows at 166
to 301 ps and 73 to 208 ps. The gates stood at 251.1 to 253.2 ps and 153.9
to 155.9 ps, and the partitions' registers at 469.2 to 507.3 ps against 415
to 515 ps (SS). The arrivals are those of r25, since the top's tree and
routing did not change.

The figures that changed against r25 are given in the next table. Every
other sign-off figure of both levels is equal to r25's, among them cell
area, utilization, setup and hold of each level, drop and the clock table.

====================================  ===================  ===================
Figure                                r25                  r26
====================================  ===================  ===================
Flat ``rx_clk`` setup (SS)            -3.76 ps, 8 paths    +1.27 ps
Flat setup, worst (SS)                -3.76 ps             +0.11 ps (core_clk)
Flat hold into partitions (FF)        70.36 ps             70.36 ps
Clock table                           5 regions outside    pass
SLVT cells, top                       3.3%                 10.7% (3,065 of 28,692)
Top leakage (TT)                      0.304 mW             0.323 mW
Block workload power                  316.22 mW            316.27 mW
====================================  ===================  ===================

``runs/r26_worst_paths.txt`` gives the six worst paths. The flat worst
setup path is now the top's ``core_clk`` path ``_35194_`` to ``_35172_``.

Records and hand-off
====================

A second sign-off of each level on the same build with ``--record``
refreshed ``runs/signoff.csv`` (sign-off refuses ``--record`` with
``--release``), whose figures until then were the development build's of
record r24. Its record check is not applicable while it writes::

    SIGNOFF PASS fxt_member: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_fxt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` wrote the views from this run's databases
(``fxt_member/base/6_final.odb``, SHA-256 eaba24f5…, and
``gimli_fxt/eco/6_final.odb``, 66419880…), 22 views with their manifest.
The routed pictures drawn again from these databases came out byte-equal to
r25's in ``runs/``, since a flavour swap moves no cell. CI (``.ci/run`` in a
fresh clone, empty HOME) passed at the first commit of this record in
14 min 4 s.

Not checked
===========

The member-input margin in flat timing is thin (+1.27 ps), and it rests on
the partition's own ECO, which stops its member inputs at 0 ps. The
partition's hold repair in the flow ends 10.6 ps short at global route, as
in r25, and sign-off's +1.3 ps of hold at FF comes from routing and the
ECO. Neither was changed.
