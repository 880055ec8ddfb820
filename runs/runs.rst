==============
Gimli-FXT runs
==============

The flow runs that reached a stage are listed in the next table.

===  ==========  =========  =====================  ========  =========  ========  ===  ==========================
Run  Level       Stage      WNS (ps)               TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2, cells + macros)
===  ==========  =========  =====================  ========  =========  ========  ===  ==========================
r01  fxt_member  placement  core +23.5, rx +395.2  0         not read                  4,517 + 2,107
r02  fxt_member  placement  core +22.0, rx +366.8  0         -7.3                      4,527 + 2,107
r02  gimli_fxt   placement  core +62.9, rx +472.8  0         -6.3                      4,065 + 55,937
r05  fxt_member  GDS        core +15.4, rx +336.7  0         -2.4 FF    0         0    partial sign-off
r08  fxt_member  sign-off   +38.0 SS               0         +9.3 FF    0         0    5,204 + 2,107
r10  gimli_fxt   sign-off   -11.7 SS               -29.1     -10.9 FF   0         1    5,081 + 55,937
r14  fxt_member  sign-off   +10.9 SS               0         +7.4 FF    0         0    5,234 + 2,107
r16  fxt_member  sign-off   +2.8 SS                0         +5.9 FF    0         0    5,451 + 2,107
r17  gimli_fxt   sign-off   +4.8 SS                0         +1.6       0         1    4,695 + 55,937
r18  fxt_member  sign-off   +16.6 SS               0         +1.5 FF    0         0    5,416 + 2,107
r18  gimli_fxt   sign-off   +9.8 SS                0         +3.3 FF    0         0    4,661 + 55,937
r21  fxt_member  sign-off   +16.6 SS               0         +1.5 FF    0         0    5,416 + 2,107
r21  gimli_fxt   sign-off   +9.8 SS                0         +3.3 FF    0         0    4,661 + 55,937
r24  fxt_member  sign-off   +4.0 SS                0         +2.6 FF    0         0    5,022 + 2,107
r24  gimli_fxt   sign-off   +0.5 SS                0         +6.2 FF    0         0    4,286 + 55,170
r25  fxt_member  sign-off   +0.05 SS               0         +1.3 FF    0         0    4,990 + 2,107
r25  gimli_fxt   sign-off   +0.1 SS                0         +6.1 FF    0         0    4,341 + 55,170
r26  fxt_member  sign-off   +0.05 SS               0         +1.3 FF    0         0    4,990 + 2,107
r26  gimli_fxt   sign-off   +0.1 SS                0         +6.1 FF    0         0    4,341 + 55,170
r27  fxt_member  sign-off   +3.8 SS                0         +0.56 FF   0         0    4,984 + 2,107
r27  gimli_fxt   sign-off   +5.6 SS                0         +8.9 FF    0         0    4,345 + 55,170
===  ==========  =========  =====================  ========  =========  ========  ===  ==========================

The testbench and sign-off runs that decided something are recorded too:
r03 (first runs of the testbench), r04 (mutation check baseline), r06
(four-state simulation after reset), r07 (scan shift through every chain),
r09 (the top's trunk and clock tree trials) and r11 (the last mutant of the
partition caught, and coverage in CI). Slack and area of r08 and r10 are
sign-off's, with extracted parasitics. The DRC column of r10 counts the
router's short that sign-off found.

Record r13 measures ``core_clk``'s entry into the partitions on the r10
outputs, and r15 is the top's tree step on the revised clock plan, which
failed legalization and kept nothing. The r16 row gives the sign-off of the
partition after its ECO. The r18 rows give the sign-off of both levels
after the rebuild on consistent budgets, the top's after its fourth ECO.

The r21 rows give release 1.0.1, built by one ``make signoff`` from a clean
checkout, with every stage run once and every figure equal to r18's. Record
r19 runs the testbench with ``TRACKERS`` = 2 given to the simulation, and
record r20 classes the hold buffers of the r18 databases and compares the
flow's hold slack with sign-off's on the scan links. Neither built a
layout, so neither has a row.

Record r12 compares the cell counts of the partition synthesized with
``TRACKERS`` = 2, 3 and 4. It stops at synthesis, so it has no row.

The r24 rows give release 1.1's development build, built stage by stage,
whose top sign-off failed checks that were then fixed (record r24). The r25
rows give release 1.1's first build by one ``make signoff`` from a clean
checkout (commit 0c1cf73):
both levels pass sign-off, while flat timing misses ``rx_clk`` setup by
3.76 ps and the clock table finds regions outside the trunk plan's windows.
The r26 rows give release 1.1 built again from a clean checkout with the
top's member-input buffers in SLVT and the clock windows counted from the
top's mean and the measured latency: both levels pass sign-off, and flat
timing and the clock table pass (record r26). A first start of r26, with a
555 ps member-input budget in the partition, was stopped in the partition's
detailed routing and has no row.
The r27 rows give release 1.1.1, the read-side repair, built from a clean
checkout: both levels pass sign-off, and the clock table finds the top's
registers outside their window at SS (record r27). Three earlier starts of
r27 were stopped, two in the partition's first stages and one in the top's
tree step after the partition's ECO had left hold at -2.5 ps, and have no
row.
Records r22 (scan-link slack from the tree step to routing) and r23 (trackers
at two, testbench runs only) built no layout, so neither has a row.
