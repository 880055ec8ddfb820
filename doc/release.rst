==============================
Gimli-FXT release notes
==============================

Gimli-FXT is delivered as the hard block ``gimli_fxt`` with four placed
copies of the member partition ``fxt_member``. Release 1.0.1 is the same
design as release 1.0, built again from a clean checkout by one
``make signoff`` and signed off with the release bars. It adds a testbench
case, a hold-buffer baseline, path and power records, and a build that
leaves every kept stage as it is. Every figure here comes from run r21
("Release 1.0.1 from a clean checkout") unless another run is named.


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
=======  ==========  ===========================  ==================================================


Release 1.0.1's notes, run records and README figures were committed after
79d537a and change only ``doc/``, ``runs/`` and the README, so the design,
flow, scripts and testbench of any later commit of 1.0.1 are those that run
r21 built.

The release holds the items in the next table. The hand-off views are built
by ``make handoff`` from the final databases and are not committed. Those of
release 1.0.1 were written from run r21's databases at commit 79d537a.

=====================  ==================================================================
Item                   Content
=====================  ==================================================================
RTL                    ``rtl/``, with the wrappers of the SRAMs, clock gates and
                       synchronizers, and own models of the two kit macros
Testbench              ``tb/``, self-checking, with the reference model in ``model/``
Constraints            ``constraints/``, by level and mode (``func``, ``shift``, ``flow``)
Flow                   ``flow/``: synthesis, scan, floorplan, pins, power grid, trunk
                       plan, clock tree, alignment, routing and the timing ECO stages
Sign-off               ``signoff/``: configuration and locked limits of both levels
Documents              Specification, interface specification, integration notes,
                       design review and these notes
Run records            ``runs/``, with the runs table and the sign-off figures
Hand-off views         GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and
                       SDC of ``func`` and ``shift``, for both levels, with a manifest
=====================  ==================================================================


2  Changes in 1.0.1
===================

The RTL, constraints, floorplan, power grid, clock trees and ECO scripts are
those of release 1.0, and every flow stage has the inputs of 1.0. The final
partition database of run r21 is byte-identical to run r18's, and the top's
gives r18's figures and layout picture (section 3). The changes are these:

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


3  Sign-off
===========

The verdicts of the installed ``signoff`` command with the release bars,
from ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the
release commit, are given in the next table.

==============  ==================================================================
Level           Verdict with the release bars, run r21
==============  ==================================================================
``fxt_member``  ``SIGNOFF PASS``, 29 checks passed; not applicable: frozen, antenna,
                rebuilt, levels, faults
``gimli_fxt``   ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
                rebuilt, faults
==============  ==================================================================

The project's own checks passed on the same databases: the layout check of
both levels against the floorplan and scan targets, the scan shift through
all 38 chains, the four-state simulation, flat timing of the routed
hierarchy at both corners in both modes, and the clock table. ``make
signoff`` ran each flow stage of each level once and ended by finding every
build file that sign-off read unchanged. The whole run took 2 h 37 min on
eight threads.

The final databases are ``fxt_member/base/6_final.odb`` (SHA-256
3e64c735…, byte-identical to run r18's) and ``gimli_fxt/eco/6_final.odb``
(SHA-256 b5e95504…), as ``MANIFEST.tsv`` of the hand-off names them. Every
figure that the sign-off record holds came out as in r18, and the layout
pictures drawn from r21's databases are byte-identical to r18's. Record r21
gives the run, and ``runs/r21_worst_paths.txt`` its six worst paths.


4  Main figures
===============

The main figures of the release are given in the next table. Paths that
touch the register files or the schedule RAMs rest on the kit's typical-only
views, and the power on the macros' Liberty, so those figures are estimates.

========================================  ===========================  ===========
Figure                                    Measured                     Limit
========================================  ===========================  ===========
Setup, partition / top / flat hierarchy   +16.6 / +9.8 / +6.7 ps (SS)  met
Hold, partition / top / flat hierarchy    +1.5 / +3.3 / +4.6 ps (FF)   met
``core_clk`` insertion, skew              510.3 ps, 49.6 ps (SS)       600, 100 ps
Regional gate clock pins                  3.1 ps (SS), 2.6 ps (FF)     30 ps
``rx_clk`` insertion, skew                300.0 ps, 46.6 ps (SS)       350, 80 ps
Static IR drop, partition / top           0.82% / 0.75% (VSS)          1% / 2%
Line throughput, pull latency             12.698 Gblocks/s, 8 cycles   12.5, 11
Workload power, block                     318.3 mW (134.4 mW with the  none
                                          specification's macros)
Hold buffers, partition / top             6,982 / 3,947                none
========================================  ===========================  ===========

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
``fxt_member``  55.37 / 10.80    8.51        5.50   3.20   0.64          73.20 / 28.64
``gimli_fxt``   7.24 / 1.60      5.17        6.57   6.29   0.25          318.34 / 134.43
==============  ===============  ==========  =====  =====  ============  ===============

The top's total holds its four partitions at 292.82 mW (114.55 mW with the
specification's macros).


5  Open items and weaknesses
============================

Nothing stands in ``signoff/pending``. The following were found by the runs
or by reasoning and are left as they are.

- The top's own sign-off reads the partitions by their abstracts, which show
  no register behind the member inputs' pins, so it counts the latest member
  input from the pin, about 260 ps earlier than the registers' mean. Flat
  timing of the routed hierarchy holds those inputs.
- Hold margins are thin: +1.5 ps in the partition and +3.3 ps in the top at
  FF. The partition's ECO still times its port budgets against the SDC
  written at its tree step, which the top's ECO no longer does.
- Sign-off adds the specification's macro power (1.2 mW for a register file,
  0.8 mW for a schedule RAM) to each macro's Liberty power, so its drop
  analysis draws more current than the specification takes, and its power
  figure counts each register file at 6.15 mW.
- Of the hold buffers on scan links, 741 in the partition and 918 in the top
  serve links whose capture clock is 13 to 47 ps later than the launch
  clock, so they are needed for sign-off itself and not only for the flow's
  15 ps margin (record r20).
- The top's ECO session reads its worst setup slack at -358.8 ps, on a
  scan input into a partition's ``rx_clk`` chain that the flow SDC bounds
  as a crossing. Sign-off times scan inputs in the ``shift`` mode alone,
  where they pass. The ECO's summary line therefore shows no real setup
  miss of the top; the ECO guards setup at each swapped cell instead
  (record r21).
- The drop analysis draws each partition's current at its centre, and the
  top's M7 straps are placed with one pair on that line. The drop that the
  partitions' distributed load gives at the top was not analysed apart.
- ``TRACKERS`` = 4 was fixed at RTL freeze, while 2 gives the cell count
  nearest the 25,000-cell estimate (record r12). No assertion ties the CRC
  payload tap to the data delay.
- The testbench ties a 33-bit scan port where the top has 38 bits, which is
  harmless while ``scan_en`` is low.


6  Next release
===============

Release 1.1 is to recover area with ``TRACKERS`` = 2, fewer scan-link hold
buffers and a smaller outline, and to meet every target of 1.0 again. Its
plan was reviewed against release 1.0, with findings A1 to A3 (Gimli-FXT
design review). Release 1.0.1 covers A2 with the ``overhead`` run and leaves
the testbench at the content that 1.1 starts from. It measures A1's
baseline (record r20): between flops the flow's hold slack at FF equals
sign-off's, so the flow's 15 ps margin lies wholly above sign-off's check on
those links after routing. The fixes of A1 and A3 are part of 1.1.


7  Release 1.0
==============

Release 1.0 (commit f6c0e09, run r18) was the first signed-off release,
with ``SIGNOFF PASS`` on both levels under the release bars (29 checks
passed in the partition, 30 in the top) and every own check passing. It was
built by the make targets of ``make signoff`` run one by one in one build
folder, with the top's ECO run again each time its script changed, and not
by one clean ``make signoff``. Its notes gave the partition's hold buffers
as 2,677, a count corrected in release 1.0.1.
