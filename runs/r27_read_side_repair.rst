==================================================
r27  Read-side repair built
==================================================

Release 1.1's elastic buffer read side returned words written before an rx
reset when the reset was pulsed while ``rx_clk`` was stopped, and entered
RUN one word short of the start level. This run built the repair, release
1.1.1, by one ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` in a
fresh clone, whose ``build/`` started empty.

Repair
======

The read side took the rx reset through its own ``core_clk`` synchronizer
and treated its release as the end of the restart. With the clock stopped,
the write side could clear neither its ready level nor its pointer until the
clock returned, so the read side first ran on the old buffer and then met
the pointer jump with ready still high. The RUN decision compared the fill
registered in the previous cycle, so a word stepped over in that cycle was
still counted.

A first repair (fa96f6a) latched a restart wait in the read side, set while
the synchronized member reset was applied with ready high and cleared when
ready was seen low. A review of it found that the wait never ends after an
rx reset applied while the member's regional gate is closed, since the gated
read side then sees no ready low (design review, D3). The repair built here
clears the write side's ready flop asynchronously from the rx reset
synchronizer's last release stage (98cb15a), so the level falls with the pin
without a clock. A second review found that after a stopped-clock reset the
write pointer returns to zero only two rx cycles before ready rises, while
the read side's copy of the pointer passes one register more, which left
about 0.5 ns of margin (D4). The read side now follows the pointer for two
cycles after it sees ready high, jumps on any distance over 64 words and
never enters RUN on one (098870a, D5).

The bench's ``clock_stop`` and ``config`` runs gained the two cases. On the
RTL of release 1.1 they fail::

    MISMATCH  8188.000 ns: member 2: first empty answer after 1 words following an rx reset with its clock stopped, start level 8
    MISMATCH 10495.000 ns: member 2 instance 3: stale block 21478 (floor 21581)
    MISMATCH 16550.000 ns: member 0: 139 empty reads counted in line frame 22, 132 empty answers on the line after the first word since the enable (disabled for 57 cycles)

and they pass on the repair, on seeds 2 to 21 and 2 to 13 outside sign-off
as well. Checks added to existing runs caught five of the six mutant
survivors of the new draw (14 and 23, 101 in the partition, 10 and 105 in
the top). Draw 98 still survives (``signoff/pending``).

Starts
======

The run was started four times on 2026-12-25, each in a fresh clone with an
empty ``build/``:

- At fa96f6a (01:35), stopped in the partition's global placement when the
  review found D3.
- At 98cb15a (01:49), stopped in the partition's floorplan when the review
  found D4.
- At 098870a (01:55). The partition was built, but its ECO ended with hold
  at -2.5 ps, which sign-off confirmed on its own (``hold/func/FF:
  -0.002466 ns, rx_data[18] to _41356_/D; 3 of 7864 endpoints miss``).
  Every cell of those paths was already RVT. The run was stopped in the
  top's tree step.
- At 219c414 (03:21), after the ECO gained its capture-flop and clock-leaf
  rounds. Make kept every flow stage of the partition by content, ran its
  ECO again and built the top from synthesis. The clone was moved to
  95dc013 at 03:41, before sign-off. That commit changes only the
  testbench, documents and ``signoff/pending`` against 219c414, so sign-off
  judged the bench of 95dc013 on the layout of 219c414.

The last start ended at 05:25 (2 h 4 min) with exit status 2, from the
clock table alone.

ECO
===

The partition's flow left three member inputs short of hold, as in r26,
where routing and the ECO had brought them to +1.3 ps. Here the ECO's
rounds left them at -2.5 ps, with hold buffers, input buffer and AND gate
all RVT. The ECO now gives such a miss the slower flavour of its capture
flop, whose hold time is 1.6 ps shorter at RVT, and then the faster flavour
of that flop's leaf clock buffer, each set back if setup suffers::

    hold round 0 (target 0.0 ps, eco_capture_flops): 3 cells swapped slower
    hold leaf round 0 (target 0.0 ps): 1 clock leaves swapped faster
    after worst slack max 3.8 (max, both corners)
    after worst slack min 0.6 (min, both corners)

The top runs the same rounds against its 15 ps hold target, so they acted
there too, on a top whose worst hold was +1.8 ps before the ECO. They swapped
229 capture flops to slower flavours and 23 clock buffers to SLVT, and set
many more back::

    hold round 0 (target 15 ps, eco_capture_flops): 198 cells swapped slower
    hold leaf round 1 (target 15 ps): 14 clock leaves swapped faster
    after worst slack max 5.6 (max, both corners)
    after worst slack min 8.9 (min, both corners)

This was not the intent of the change, which aimed at misses below zero.
Every check of the top passes with it, and the clock table's top region was
already late before the ECO (next section), but the top's clock tree is no
longer the tree step's alone.

Sign-off and own checks
=======================

Both levels pass with the release bars, and every own check but the clock
table passes::

    SIGNOFF PASS fxt_member: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_fxt: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLOORPLAN CHECK PASS                     (both levels)
    SCAN SHIFT PASS  38 chains, 3264 cycles
    FOURSTATE PASS  600 cycles after reset, 8 control bits known in every cycle, members enabled from cycle 200
    FLAT TIMING PASS
    CLOCK TABLE FAIL: 1 checks missed, first top_core at SS: 462.1 to 516.5 ps outside the planned 405 to 505 ps
    judged inputs: fxt_member: 3 of 3 build files as judged
    judged inputs: gimli_fxt: 8 of 8 build files as judged

The mutant draw leaves one survivor, 98 in the partition (30 of 30 and 19
of 20 caught; the top 30 of 30 and 20 of 20).

Clock table
===========

The trunk plan was last changed before this run's tree (8c6f2a3 for its
windows, dd7ed0e for a comment), so this is the first routed table set
against a plan fixed before its clock tree. The top's ``core_clk``
registers stand at 462.1 to 516.5 ps at SS, against 405 to 505 ps. Every
other region is inside its window at both corners, the top's registers are
inside at FF (268.7 to 318.3 ps against 220 to 320 ps), and every limit of
the specification is met::

    top_core       core_clk  top        SS       5563   462.1   483.5   516.5   54.4       405-505    600  OUTSIDE
    core_clk insertion, every flop and macro     SS         516.7     600  met
    core_clk skew, top and partitions            SS          54.5     100  met

The alignment brings every register group to the mean arrival of the
latest group in the tree step. That was a clock gate of the top with 144
registers spread along the strip, at 480 to 519 ps in earlier builds, and
here at 532.8 ps::

    [INFO FLW-0979] latest: gate _34911_ of 144 sinks at 532.8 ps
    [INFO FLW-0973] core_clk pass 0: 133 groups, means 365.0 to 532.8 ps, target 532.8 ps

So the top's mean arrival moved from 465.2 ps (r26) to 483.5 ps, and its
latest registers past the window. The window was not widened. The miss
stands in ``signoff/pending`` until the gate's subtree is mended, for
example by splitting it or by placing its registers closer together.

Figures
=======

The main figures are given in the next table beside those of r26.

====================================  ===================  ===================
Figure                                r26 (1.1)            r27 (1.1.1)
====================================  ===================  ===================
Synthesized cells, partition          27,038               27,016
Cell area (um2), partition / top      4,990.3 / 4,340.6    4,984.2 / 4,345.0
Setup, partition / top (SS)           +0.05 / +0.1 ps      +3.8 / +5.6 ps
Hold, partition / top (FF)            +1.3 / +6.1 ps       +0.56 / +8.9 ps
Flat setup, core_clk / rx_clk (SS)    +0.11 / +1.27 ps     +1.56 / +5.06 ps
Flat hold, into partitions / worst    +70.4 / +4.3 ps      +65.8 / +4.8 ps
Clock slew, partition / top (TT)      31.3 / 39.6 ps       58.6 / 45.0 ps
IR drop, partition (VSS / VDD)        0.55 / 0.62%         0.84 / 0.95%
IR drop, top (VSS / VDD)              1.42 / 1.42%         1.42 / 1.42%
Hold buffers, partition / top         3,526 / 824          3,579 / 683
SLVT share, partition / top           5.6 / 10.7%          5.5 / 10.8%
``core_clk`` insertion, skew (SS)     507.3, 70.6 ps       516.7, 54.5 ps
``rx_clk`` insertion, skew (SS)       302.0, 50.7 ps       305.6, 50.7 ps
Clock table                           pass                 top_core at SS
                                                           outside
Block workload power                  316.27 mW            316.29 mW
====================================  ===================  ===================

``runs/r27_worst_paths.txt`` gives the six worst paths. The partition's
final database is ``fxt_member/base/6_final.odb`` (SHA-256 46478a00…) and
the top's ``gimli_fxt/eco/6_final.odb`` (b2ccfc59…).

Records and hand-off
====================

``make handoff`` wrote 22 views with their manifest from these databases,
and the layout pictures in ``runs/`` were drawn again from them. A second
sign-off of each level on the same build with ``--record`` refreshed
``runs/signoff.csv``, whose figures until then were r26's. Its record check
is not applicable while it writes::

    SIGNOFF PASS fxt_member: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_fxt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
===========

The partition's hold (+0.56 ps), clock slew (58.6 ps against 60) and drop
(0.95% against 1%) are close to their limits. The bench models no
crossing delay, so D4 rests on a simulation of the buffer alone. No bench
run closes a member's gate around an rx reset (D3). The ECO's new rounds at
the top, described above, were not intended and are not reviewed.
