==============================
Gimli-FXT release notes
==============================

Gimli-FXT is delivered as the hard block ``gimli_fxt`` with four placed
copies of the member partition ``fxt_member``. Release 1.1 recovers area from
release 1.0.1 and keeps every target of 1.0: the partition is built with two
overhead trackers, its scan chains are stitched again in clock-tree order
after the tree, scan links are hold-repaired to a margin of their own, and
both outlines are derived again from the new synthesis. It was built by one
``make signoff`` from a clean checkout, both levels pass sign-off with the
release bars, and every check of the project's own passes. Every figure
here comes from run r26 ("Release 1.1 built again with its two fixes")
unless another run is named.


1  Releases
===========

The releases are given in the next table. The repository carries no tags,
so each release is named by its commit.

=======  ==========  ===========================  ==================================================
Release  Commit      Built by                     Content
=======  ==========  ===========================  ==================================================
1.0      f6c0e09     make targets, one by one     Both levels signed off (run r18)
1.0.1    79d537a     one clean ``make signoff``   Same design, stable stages, shared-tracker case,
                                                  hold-buffer baseline, records (run r21)
1.1      f6575d1     one clean ``make signoff``   Two trackers, scan chains in tree order, scan-link
                                                  hold margins, smaller outlines, SLVT member-input
                                                  buffers, clock windows by reference (run r26)
=======  ==========  ===========================  ==================================================

Release 1.1's notes, run records and README figures were committed after
f6575d1 and change only ``doc/``, ``runs/``, the README and the open items
of ``signoff/pending``, so the design, flow, scripts and
testbench of any later commit of 1.1 are those that run r26 built. Run r25
built an earlier commit of 1.1 (0c1cf73), on which flat timing and the clock
table failed. Release 1.0.1 stays buildable from its own commit.

The release holds the items in the next table. The hand-off views are built
by ``make handoff`` from the final databases and are not committed. Those of
release 1.1 were written from run r26's databases at commit f6575d1.

=====================  ==================================================================
Item                   Content
=====================  ==================================================================
RTL                    ``rtl/``, with the wrappers of the SRAMs, clock gates and
                       synchronizers, and own models of the two kit macros
Testbench              ``tb/``, self-checking, with the reference model in ``model/``
Constraints            ``constraints/``, by level and mode (``func``, ``shift``, ``flow``)
Flow                   ``flow/``: synthesis, scan, floorplan, pins, power grid, trunk
                       plan, clock tree, alignment, scan order, routing and the timing
                       ECO stages
Sign-off               ``signoff/``: configuration and locked limits of both levels
Documents              Specification, interface specification, integration notes,
                       design review and these notes
Run records            ``runs/``, with the runs table and the sign-off figures
Hand-off views         GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and
                       SDC of ``func`` and ``shift``, for both levels, with a manifest
=====================  ==================================================================


2  Changes in 1.1
=================

The testbench is that of release 1.0.1, locked, and the sign-off modes'
constraints are unchanged. The changes are these:

- ``TRACKERS`` is 2, so each overhead tracker serves two lane pairs. The
  data delay stays at the pairs' two-cycle decision latency, the CRC takes
  its payload from the delay's last stage, and an assertion checks in every
  simulation that a block which the CRC takes as a marker is one. The bench
  passes at two and at four trackers, and fails on the assertion when the
  tap is moved ahead of the delay (record r23).
- After the clock tree, each domain's scan chains are stitched again in
  depth-first order of the tree (``flow/scan_order.tcl``), with the chain
  count, lengths, ports and end rule of 1.0. Hold repair keeps 15 ps on
  functional endpoints and 5 ps (partition) or 9 ps (top) on scan links, the
  1% point of their slack lost from global routing to routing (record r22).
  Both ECOs hold scan links to 2.1 ps.
- The partition outline is derived again at 54% from the new synthesis, at
  least 76.46 um tall for its west pins, and the block follows at 1.4 : 1.
  The trunk sites, the M7 strap pair on the partitions' centre line and the
  trunk plan's partition latency are taken from the built floorplan and the
  new routed partition.
- The flow SDC of the top times each partition scan port on its own chain's
  clock and gives scan ports seven cycles and ``scan_en`` 7 ns. The ECO
  sessions of both levels read their SDC afresh after the SPEF, so their
  summaries name real paths (the top's read -358.8 ps on a scan input in
  r21, and now its real worst setup path).
- The top's ECO swaps the leaf buffer of a port register that lies more
  than 45 ps after the port registers' mean clock arrival to SLVT.
- The partition's ``core_clk`` latency is measured on the routed partition
  by make, before the top's tree, and the top's alignment takes it. The
  trunk plan's windows were derived again for the shorter strip.
- The top's ECO swaps the port buffer of each member input to SLVT, because
  the top counts the inputs' 500 ps from a register that stands up to 23 ps
  after the partition's own mean arrival, which the partition's 40 ps for
  the top's buffer and wire did not cover (records r25 and r26).
- The trunk plan gives absolute windows only to the top's ``core_clk``
  registers and to ``rx_clk``. The partitions' ``core_clk`` registers are
  planned within 50 ps of the top's routed mean, and the regional gates
  against that mean less the partition latency that the flow measured, so
  the clock table follows a partition whose latency changes (section 5 of
  the specification).
- ``flow/stamps.py`` records a stage only up to the one that make built, so
  a later stage whose own inputs change is built again.
- The design review holds findings B1 to B16 of a review of the revised
  specification (Gimli-FXT design review).


3  Sign-off
===========

The verdicts of the installed ``signoff`` command with the release bars,
from ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the
release commit, are given in the next table.

==============  ==================================================================
Level           Verdict with the release bars, run r26
==============  ==================================================================
``fxt_member``  ``SIGNOFF PASS``, 29 checks passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
``gimli_fxt``   ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
                rebuilt, faults
==============  ==================================================================

On the same databases the layout check of both levels, the scan shift
through all 38 chains, the four-state simulation, flat timing and the clock
table pass. ``make signoff`` ran each flow stage of each level once, ended
by finding every build file that sign-off read unchanged, and took 2 h 43
min on eight threads, with exit status 0. The final databases are
``fxt_member/base/6_final.odb`` (SHA-256 eaba24f5…) and
``gimli_fxt/eco/6_final.odb`` (66419880…). Record r26 gives the run, and
``runs/r26_worst_paths.txt`` its six worst paths.


4  Main figures
===============

The main figures of the release are given in the next table beside those of
release 1.0.1. Paths that touch the register files or the schedule RAMs rest
on the kit's typical-only views, and the power on the macros' Liberty, so
those figures are estimates.

========================================  ===========================  ===========================  ===========
Figure                                    1.1 (r26)                    1.0.1 (r21)                  Limit
========================================  ===========================  ===========================  ===========
Synthesized cells, partition              27,038                       27,703                       none
Cell area, partition / top                4,990.3 / 4,340.6 um2        5,416.1 / 4,660.8 um2        none
Die, partition                            13,617 um2                   13,809 um2                   13,809
Die, block                                86,668 um2                   87,736 um2                   90,770
Utilization, partition, final             54.3%                        56.7%                        none
Hold buffers on scan links, part. / top   38 / 46                      4,321 / 3,688                2,160 / 1,844
Hold buffers, partition / top             3,526 / 824                  6,982 / 3,947                none
Setup, partition / top / flat             +0.05 / +0.1 / +0.11 ps      +16.6 / +9.8 / +6.7 ps (SS)  met
Setup, flat, member inputs (SS)           +1.27 ps                     not recorded                 met
Hold, partition / top / flat              +1.3 / +6.1 / +4.3 ps (FF)   +1.5 / +3.3 / +4.6 ps (FF)   met
``core_clk`` insertion, skew (SS)         507.3 ps, 70.6 ps            510.3 ps, 49.6 ps            600, 100 ps
``rx_clk`` insertion, skew (SS)           302.0 ps, 50.7 ps            300.0 ps, 46.6 ps            350, 80 ps
Regional gate clock pins (SS / FF)        2.1 / 2.0 ps                 3.1 / 2.6 ps                 30 ps
Static IR drop, partition / top (VSS)     0.55% / 1.42%                0.82% / 1.43%                1% / 2%
SLVT share, partition / top               5.6% / 10.7%                 not recorded                 32%
Line throughput, pull latency             12.698 Gblocks/s, 8 cycles   12.698 Gblocks/s, 8 cycles   12.5, 11
Workload power, block                     316.3 mW (132.7 mW with the  318.3 mW (134.4 mW)          none
                                          specification's macros)
========================================  ===========================  ===========================  ===========

The workload power by group is given in the next table (mW, from sign-off's
instance power report, ``scripts/power_groups.py``). Macros are counted as
sign-off counts them, with the specification's figure added to the kit's
Liberty power, and, after the slash, at the specification's figure alone
(1.2 mW a register file, 0.8 mW a schedule RAM). Both are estimates: the
macro views are typical-only models, and the workload is one testbench run
at the typical corner. The integration notes, section 3, give the cell
counts.

==============  ===============  ==========  =====  =====  ============  ===============
Level           Macros           Registers   Clock  Logic  Hold buffers  Total
==============  ===============  ==========  =====  =====  ============  ===============
``fxt_member``  55.29 / 10.80    8.66        5.09   3.40   0.36          72.81 / 28.32
``gimli_fxt``   7.24 / 1.60      5.13        6.29   6.33   0.04          316.27 / 132.66
==============  ===============  ==========  =====  =====  ============  ===============

The top's total holds its four partitions at 291.23 mW (113.26 mW with the
specification's macros).


5  Open items and weaknesses
============================

Four rows stand in ``signoff/pending``, each with its cause. They are
mutant survivors in the lane-pair logic under a shared tracker (draws 23, 98
and 101 in the partition, 106 in the top). The mutant checks meet their
bars, and the testbench is locked in this release, so they get no new test
(record r23).

The clock table of release 1.1 is not an independent test of the trunk
plan. The plan's windows were last drawn with the arrivals of run r25 in
view, and run r26's arrivals equal r25's. The windows of the partitions and
of the regional gates are set from the build's own mean arrival, so they
cannot detect a shift of the whole tree, which only the absolute limits of
600, 100 and 30 ps on ``core_clk`` and 350 and 80 ps on ``rx_clk`` bound.
Those limits and the enable slacks are measured and met.

Run r25 failed two own checks, both of which pass in run r26 after these
fixes:

- Flat timing missed ``rx_clk`` setup by 3.76 ps at SS on 8 member inputs.
  The top counts their 500 ps from the register nearest its mean arrival,
  which stands up to 23 ps after the partition's own mean, so the top's
  buffer and wire overran the 40 ps that the partition leaves them. The
  top's port buffers on the member inputs are now SLVT (+1.27 ps). A
  partition budget of 555 ps was tried first and stopped at global route,
  where it left member-input hold at -16.2 ps (record r26).
- The clock table found 5 regions outside windows that were taken from the
  development build, whose partition latency was 236 ps against 184 ps.
  The windows of the partitions and gates now count from the top's routed
  mean and the measured latency.

The following were found by the runs or by reasoning and are left as they
are.

- Setup margins are thin: +0.05 ps in the partition's sign-off, +0.1 ps in
  the top's and +1.27 ps on the member inputs in flat timing, against
  +16.6, +9.8 and +6.7 ps in 1.0.1.
- The top's static drop is 1.42% (VSS and VDD), with its worst point at the
  centre of ``u_member3``, where the analysis draws the partition's current.
  The summed drop is 1.97% (VSS) and 2.04% (VDD) of 3%. The notes of run
  r25 gave release 1.0.1's top drop as 0.75%, a figure of run r18; r21's
  own sign-off report reads 1.43%.
- The partition's flow ends its global-route hold repair 10.6 ps short on
  member inputs, because that repair keeps a 25 ps setup margin. Routing
  and the ECO bring them to +1.3 ps at sign-off.
- About 1% of scan links may lose more hold slack from global routing to
  routing than their margin (record r22). The routed ECO holds them to
  2.1 ps, and sign-off's shift hold at SS and FF passes on both levels.
- The top's own sign-off reads the partitions by their abstracts, so it
  counts the latest member input from the pin. Flat timing, which reads
  both netlists, is the check that finds the member-input miss above.
- Sign-off adds the specification's macro power (1.2 mW for a register file,
  0.8 mW for a schedule RAM) to each macro's Liberty power, so its drop
  analysis draws more current than the specification takes, and its power
  figure counts each register file at 6.14 mW.
- No bench run places a commit or a reset in the cycle in which a shared
  tracker holds a block (design review, finding B6).


6  Release 1.0.1
================

Release 1.0.1 (commit 79d537a, run r21) was release 1.0's design built again
by one clean ``make signoff``, with ``SIGNOFF PASS`` on both levels under the
release bars (29 checks passed in the partition, 30 in the top). Its
changes against 1.0 were these:

- A flow stage whose inputs are unchanged no longer starts ORFS at all. In
  release 1.0 a later make target (``make layout-check``) ran the
  partition's GDS merge again, which wrote the GDS with a new date in its
  header, so the top's finish stage and ECO ran again and the scan shift
  read a rebuilt database. ``make signoff`` now ends by checking that every
  build file that sign-off read is unchanged (``scripts/judged_inputs.py``),
  and takes ``SIGNOFF_FLAGS=--release`` for a release.
- The testbench's ``overhead`` run gives every instance of a member its
  first marker in the same cycle, with CRC errors on the waiting pairs, so
  that a tracker serving two lane pairs takes its deferred path. The
  released design (``TRACKERS`` = 4) passes it with unchanged coverage and
  mutation scores. With ``TRACKERS`` = 2 given to the simulation only, all
  twelve runs pass, the deferred branches are taken, and a mutant that
  swaps the deferred payload select is caught, which the bench of 1.0
  missed (record r19).
- The hold buffers of both r18 databases are classed by path group, and the
  flow's hold slack is set against sign-off's at FF on every scan link
  (record r20). The partition holds 6,982 hold buffers, not the 2,677 that
  record r18 gave from the resizer's closing lines.
- Run r21 records the worst setup path (SS) and hold path (FF) of each
  level and of the flat hierarchy, and the workload power by group at each
  level (integration notes, section 3).
- The layout pictures draw macros, partitions, the trunk buffers, the clock
  gates and the main units in colours of their own, with a key.
- The design review table holds findings A1 to A3 of the review of release
  1.1's plan, and names the runs that covered R9 to R11 and S4.


7  Release 1.0
==============

Release 1.0 (commit f6c0e09, run r18) was the first signed-off release,
with ``SIGNOFF PASS`` on both levels under the release bars (29 checks
passed in the partition, 30 in the top) and every own check passing. It was
built by the make targets of ``make signoff`` run one by one in one build
folder, with the top's ECO run again each time its script changed, and not
by one clean ``make signoff``. Its notes gave the partition's hold buffers
as 2,677, a count corrected in release 1.0.1.
