==============================
Gimli-FXT release notes
==============================

Gimli-FXT is delivered as the hard block ``gimli_fxt`` with four placed
copies of the member partition ``fxt_member``. Release 1.1 recovers area from
release 1.0.1 and keeps every target of 1.0: the partition is built with two
overhead trackers, its scan chains are stitched again in clock-tree order
after the tree, scan links are hold-repaired to a margin of their own, and
both outlines are derived again from the new synthesis. It was built by one
``make signoff`` from a clean checkout, and both levels pass sign-off with the
release bars. Two of the project's own checks fail in that run (flat timing
and the clock table's planned windows), so the release is not closed.
Every figure here comes from run r25 ("Release 1.1 from a clean checkout")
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
1.1      0c1cf73     one clean ``make signoff``   Two trackers, scan chains in tree order, scan-link
                                                  hold margins, smaller outlines (run r25)
=======  ==========  ===========================  ==================================================

Release 1.1's notes, run records and README figures were committed after
0c1cf73 and change only ``doc/``, ``runs/`` and the README, so the design,
flow, scripts and testbench of any later commit of 1.1 are those that run
r25 built. Release 1.0.1 stays buildable from its own commit.

The release holds the items in the next table. The hand-off views are built
by ``make handoff`` from the final databases and are not committed. Those of
release 1.1 were written from run r25's databases at commit 0c1cf73.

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
Level           Verdict with the release bars, run r25
==============  ==================================================================
``fxt_member``  ``SIGNOFF PASS``, 29 checks passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
``gimli_fxt``   ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
                rebuilt, faults
==============  ==================================================================

On the same databases the layout check of both levels, the scan shift
through all 38 chains and the four-state simulation pass. Flat timing fails
on 8 member-input paths (``rx_clk`` setup -3.76 ps at SS), and the clock
table, with every limit of the specification met, finds 5 regions outside
the trunk plan's windows (section 5). ``make signoff`` ran each flow stage
of each level once, ended by finding every build file that sign-off read
unchanged, and took 2 h 44 min on eight threads, with exit status 2 for the
two failed checks. The final databases are ``fxt_member/base/6_final.odb``
(SHA-256 6790b885…) and ``gimli_fxt/eco/6_final.odb`` (7a4c571c…). Record
r25 gives the run, and ``runs/r25_worst_paths.txt`` its six worst paths.


4  Main figures
===============

The main figures of the release are given in the next table beside those of
release 1.0.1. Paths that touch the register files or the schedule RAMs rest
on the kit's typical-only views, and the power on the macros' Liberty, so
those figures are estimates.

========================================  ===========================  ===========================  ===========
Figure                                    1.1 (r25)                    1.0.1 (r21)                  Limit
========================================  ===========================  ===========================  ===========
Synthesized cells, partition              27,038                       27,703                       none
Cell area, partition / top                4,990.3 / 4,340.6 um2        5,416.1 / 4,660.8 um2        none
Die, partition                            13,617 um2                   13,809 um2                   13,809
Die, block                                86,668 um2                   87,736 um2                   90,770
Utilization, partition, final             54.3%                        56.7%                        none
Hold buffers on scan links, part. / top   38 / 46                      4,321 / 3,688                2,160 / 1,844
Hold buffers, partition / top             3,526 / 824                  6,982 / 3,947                none
Setup, partition / top / flat             +0.05 / +0.1 / -3.76 ps      +16.6 / +9.8 / +6.7 ps (SS)  met
Hold, partition / top / flat              +1.3 / +6.1 / +4.3 ps (FF)   +1.5 / +3.3 / +4.6 ps (FF)   met
``core_clk`` insertion, skew (SS)         507.3 ps, 70.6 ps            510.3 ps, 49.6 ps            600, 100 ps
``rx_clk`` insertion, skew (SS)           302.0 ps, 50.7 ps            300.0 ps, 46.6 ps            350, 80 ps
Regional gate clock pins (SS / FF)        2.1 / 2.0 ps                 3.1 / 2.6 ps                 30 ps
Static IR drop, partition / top (VSS)     0.55% / 1.42%                0.82% / 0.75%                1% / 2%
Line throughput, pull latency             12.698 Gblocks/s, 8 cycles   12.698 Gblocks/s, 8 cycles   12.5, 11
Workload power, block                     316.2 mW (132.6 mW with the  318.3 mW (134.4 mW)          none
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
``gimli_fxt``   7.24 / 1.60      5.13        6.29   6.28   0.04          316.22 / 132.61
==============  ===============  ==========  =====  =====  ============  ===============

The top's total holds its four partitions at 291.23 mW (113.26 mW with the
specification's macros).


5  Open items and weaknesses
============================

Six rows stand in ``signoff/pending``, each with its figure and cause, after
one attempt each:

- ``flat_timing``: ``rx_clk`` setup -3.76 ps at SS on 8 paths from
  ``rx_data`` into a partition's input register. The partition's ECO now
  times these inputs as sign-off does and stops at 0 ps (+0.05 ps in its
  sign-off), and the top's port wiring adds about 4 ps. A setup margin for
  the member inputs in the partition's ECO is the fix that follows.
- ``clock_table``: every limit of the specification is met, but 5 regions
  lie outside the trunk plan's windows, which were taken from the
  development build (partition latency 236 ps against 184 ps here). The
  regional gates stand at 251 ps against 130 to 220 ps at SS. Windows
  derived from the measured latency are the fix that follows.
- Four mutant survivors in the lane-pair logic under a shared tracker
  (draws 23, 98 and 101 in the partition, 106 in the top). The mutant
  checks meet their bars, and the testbench is locked in this release, so
  they get no new test (record r23).

The following were found by the runs or by reasoning and are left as they
are.

- Setup margins are thin: +0.05 ps in the partition's sign-off and +0.1 ps
  in the top's, against +16.6 and +9.8 ps in 1.0.1.
- The top's static drop rose from 0.75% to 1.42% (VSS), with its worst
  point at the centre of ``u_member3``, where the analysis draws the
  partition's current. The cause was not traced. The summed drop is 1.97%
  (VSS) and 2.04% (VDD) of 3%.
- ``runs/signoff.csv`` holds the development build's figures (record r24).
  The release run's record check found its own within 2% of them, and it
  was not recorded again, since sign-off refuses ``--record`` with
  ``--release``.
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
