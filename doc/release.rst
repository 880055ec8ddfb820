==============================
Gimli-FXT release notes
==============================

Gimli-FXT is delivered as the hard block ``gimli_fxt`` with four placed
copies of the member partition ``fxt_member``. Release 1.1.1 repairs the
elastic buffer's read side of release 1.1 and keeps its targets. It was
built by ``make signoff`` in a build folder that started empty, and both
levels pass sign-off with the release bars. The layout check, the scan
shift, the four-state simulation and flat timing pass. The clock table
finds the top's ``core_clk`` registers outside their window at SS, so the
release is not signed off by the project's own checks (section 5). Every
figure here comes from run r27 ("Read-side repair built") unless another
run is named.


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
1.1.1    219c414     ``make signoff``, started    Read-side repair, capture-flop and clock-leaf
                     twice in one build folder    rounds in the ECO, bench cases and mutant checks;
                                                  clock table outside at SS (run r27)
=======  ==========  ===========================  ==================================================

Run r27 was started at 098870a in an empty build folder and, after a change
to the ECO, again at 219c414, which kept the partition's flow stages by
content. Sign-off judged the testbench of 95dc013, which changes only the
testbench, documents and ``signoff/pending`` against 219c414. The commits
after 95dc013 change only ``doc/``, ``runs/``, the README and
``signoff/pending``, so the design, flow, scripts and testbench of any later
commit of 1.1.1 are those that run r27 judged. Earlier releases stay
buildable from their own commits.

The release holds the items in the next table. The hand-off views are built
by ``make handoff`` from the final databases and are not committed. Those of
release 1.1.1 were written from run r27's databases.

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


2  Changes in 1.1.1
===================

Release 1.1.1 repairs the elastic buffer's read side and keeps every target
of 1.1. The changes are these:

- The write side's ready flop is cleared asynchronously by the last release
  stage of the rx reset synchronizer, so the ready level falls with
  ``rx_rst_n<k>`` even while ``rx_clk<k>`` is stopped, and rises one cycle
  after the write side's own reset, as before. A reset pulsed while the
  clock was stopped used to end the read side's reset before the write side
  had cleared its ready level and pointer, so the read side ran on the old
  buffer (design review, D1). The flop is not on a scan chain.
- The read side decides RUN on the fill of the current cycle, so RUN no
  longer starts one word short of the start level (D2). It follows the
  write pointer for two cycles after it sees the ready level high (D4), the
  pointer jumps on any distance over 64 words, and RUN is never entered on
  one (D5). ``sts_level`` reads 0 while the write side restarts.
- The testbench's ``clock_stop`` run adds ten rx resets in short clock
  stops, and its ``config`` run adds 120 RUN entries at start level 1. Both
  fail on the RTL of 1.1. Checks added to existing runs catch five more
  mutants, and one survivor is left (section 5).
- The timing ECO gives a hold miss whose data cells have no slower flavour
  left the slower flavour of its capture flop and then the faster flavour of
  that flop's leaf clock buffer, each set back if setup suffers. It mended
  three member inputs of the partition (record r27).
- The interface specification, specification and integration notes state
  the repaired read side and close eleven gaps (multiframe lock counting,
  the CRC count out of lock, the reset pulse rule with a stopped clock, the
  enable lead before adding a member and others).


3  Sign-off
===========

The verdicts of the installed ``signoff`` command with the release bars,
from ``make signoff SIGNOFF_FLAGS=--release`` (run r27), are given in the
next table.

==============  ==================================================================
Level           Verdict with the release bars, run r27
==============  ==================================================================
``fxt_member``  ``SIGNOFF PASS``, 29 checks passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
``gimli_fxt``   ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
                rebuilt, faults
==============  ==================================================================

On the same databases the layout check of both levels, the scan shift
through all 38 chains, the four-state simulation and flat timing pass, and
every build file that sign-off read was found unchanged at the end. The
clock table fails in one region (section 5), so ``make signoff`` ended with
exit status 2. Its last start took 2 h 4 min on eight threads. The final
databases are ``fxt_member/base/6_final.odb`` (SHA-256 46478a00…) and
``gimli_fxt/eco/6_final.odb`` (b2ccfc59…). Record r27 gives the run, and
``runs/r27_worst_paths.txt`` its six worst paths.


4  Main figures
===============

The main figures of the release are given in the next table beside those of
release 1.1. Paths that touch the register files or the schedule RAMs rest
on the kit's typical-only views, and the power on the macros' Liberty, so
those figures are estimates.

========================================  ===========================  ===========================  ===========
Figure                                    1.1.1 (r27)                  1.1 (r26)                    Limit
========================================  ===========================  ===========================  ===========
Synthesized cells, partition              27,016                       27,038                       none
Cell area, partition / top                4,984.2 / 4,345.0 um2        4,990.3 / 4,340.6 um2        none
Die, partition / block (um2)              13,617 / 86,668              13,617 / 86,668              13,809 / 90,770
Hold buffers, partition / top             3,579 / 683                  3,526 / 824                  none
Setup, partition / top / flat (SS)        +3.8 / +5.6 / +1.56 ps       +0.05 / +0.1 / +0.11 ps      met
Setup, flat, member inputs (SS)           +5.06 ps                     +1.27 ps                     met
Hold, partition / top / flat (FF)         +0.56 / +8.9 / +4.8 ps       +1.3 / +6.1 / +4.3 ps        met
``core_clk`` insertion, skew (SS)         516.7 ps, 54.5 ps            507.3 ps, 70.6 ps            600, 100 ps
``rx_clk`` insertion, skew (SS)           305.6 ps, 50.7 ps            302.0 ps, 50.7 ps            350, 80 ps
Regional gate clock pins (SS / FF)        6.0 / 6.2 ps                 2.1 / 2.0 ps                 30 ps
Trunk plan windows                        top registers outside at SS  pass (not independent)       inside
Clock slew, partition / top (TT)          58.6 / 45.0 ps               31.3 / 39.6 ps               60 ps
Static IR drop, partition / top (VDD)     0.95% / 1.42%                0.62% / 1.42%                1% / 2%
SLVT share, partition / top               5.5% / 10.8%                 5.6% / 10.7%                 32%
Mutants caught, partition / top           30+19 / 30+20 of 30+20       29+18 / 28+19 of 30+20       26+14
Line throughput, pull latency             12.698 Gblocks/s, 8 cycles   12.698 Gblocks/s, 8 cycles   12.5, 11
Workload power, block                     316.3 mW (132.4 mW with the  316.3 mW (132.7 mW)          none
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
``fxt_member``  55.36 / 10.80    8.64        5.21   3.18   0.37          72.77 / 28.21
``gimli_fxt``   7.24 / 1.60      5.12        6.36   6.44   0.04          316.29 / 132.39
==============  ===============  ==========  =====  =====  ============  ===============

The top's total holds its four partitions at 291.08 mW (112.83 mW with the
specification's macros).


5  Open items and weaknesses
============================

Two rows stand in ``signoff/pending``, each with its cause:

- The clock table. Run r27 is the first routed build judged against a trunk
  plan fixed before its clock tree, and its top ``core_clk`` registers stand
  at 462.1 to 516.5 ps at SS against 405 to 505 ps. Every other region, the
  top's registers at FF and every limit of the specification are met. The
  alignment brings every register group to the latest group's mean arrival
  in the tree step, which here was a clock gate of the top with 144
  registers along the strip at 532.8 ps, against 480 to 519 ps in earlier
  builds, so the top's registers came out about 18 ps later than in 1.1.
  The window is not widened, and the tree is to be mended.
- Mutant 98 of the partition, in the lane-pair logic. By the reasoning of
  record r27 no input reaches it, but sign-off's proof did not finish. The
  mutant checks meet their bars.

The clock table of release 1.1 was not an independent test of the trunk
plan, since its windows were last drawn with run r25's arrivals in view and
run r26's arrivals equal r25's.

The following were found by the runs or by reasoning and are left as they
are.

- The partition's hold (+0.56 ps), clock slew (58.6 ps against 60 ps) and
  static drop (0.95% against 1%) are close to their limits.
- The ECO's capture-flop and clock-leaf rounds were meant for misses below
  zero, but they also act at the top against its 15 ps hold target. There
  they swapped 229 flops to slower flavours and 23 clock buffers to SLVT,
  which raised the top's hold from the ECO's +1.8 ps at entry to +8.9 ps.
- The testbench models no crossing delay, so the read side's two-cycle
  follow after ready rises (design review, D4) rests on a simulation of the
  buffer alone. No bench run closes a member's gate around an rx reset (D3).
- The summed static drop is 2.26% (VSS) and 2.37% (VDD) of 3%.
- The partition's flow ends its global-route hold repair short on member
  inputs, because that repair keeps a 25 ps setup margin. The ECO brings
  them to +0.56 ps at sign-off.
- About 1% of scan links may lose more hold slack from global routing to
  routing than their margin (record r22). The routed ECO holds them to
  2.1 ps, and sign-off's shift hold at SS and FF passes on both levels.
- The top's own sign-off reads the partitions by their abstracts, so it
  counts the latest member input from the pin. Flat timing, which reads
  both netlists, checks the member inputs against the registers' mean.
- Sign-off adds the specification's macro power (1.2 mW for a register file,
  0.8 mW for a schedule RAM) to each macro's Liberty power, so its drop
  analysis draws more current than the specification takes, and its power
  figure counts each register file at 6.15 mW.
- No bench run places a commit or a reset in the cycle in which a shared
  tracker holds a block (design review, finding B6).


6  Release 1.1
==============

Release 1.1 (commit f6575d1, run r26) recovered area from release 1.0.1 and
was built by one clean ``make signoff``, with ``SIGNOFF PASS`` on both
levels under the release bars and every own check passing, the clock table
included. Its testbench was that of release 1.0.1, and its changes against
1.0.1 were these:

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


7  Release 1.0.1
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


8  Release 1.0
==============

Release 1.0 (commit f6c0e09, run r18) was the first signed-off release,
with ``SIGNOFF PASS`` on both levels under the release bars (29 checks
passed in the partition, 30 in the top) and every own check passing. It was
built by the make targets of ``make signoff`` run one by one in one build
folder, with the top's ECO run again each time its script changed, and not
by one clean ``make signoff``. Its notes gave the partition's hold buffers
as 2,677, a count corrected in release 1.0.1.
