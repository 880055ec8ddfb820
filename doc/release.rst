==============================
Gimli-FXT release notes, 1.0
==============================

Release 1.0 of Gimli-FXT is the hard block ``gimli_fxt`` with four placed
copies of the member partition ``fxt_member``, built from the RTL frozen at
commit 28197ea and the flow of the commit tagged ``v1.0``. Every figure here
comes from run r18 ("Both levels rebuilt on consistent budgets").


1  Delivered
============

The release holds the items in the next table. The hand-off views are built
by ``make handoff`` from the final databases and are not committed. The
views of this release were written at commit 2a564e1, whose flow and
constraints are those of the tag.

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


2  Sign-off
===========

The verdicts of the installed ``signoff`` command with the release bars
(``signoff run --release``) are given in the next table.

=============  ==================================================================
Level          Verdict with the release bars, run r18
=============  ==================================================================
``fxt_member`` SIGNOFF PASS, 29 checks passed
``gimli_fxt``  SIGNOFF PASS, 30 checks passed
=============  ==================================================================

The top's earlier runs on the same database failed only on bookkeeping.
The first found no run of the partition that had judged its GDS, because
``make layout-check`` had written that GDS again with a new date in its
header after the partition's sign-off, and the partition was signed off
again. The next found the top's recorded power of 25.5 mW, written while the
partition had no passing run, against 318.3 mW once each partition copy's
own power was counted, so the top's row was recorded again.

The project's own checks passed on the same databases: flat timing of the
routed hierarchy (``FLAT TIMING PASS``), the clock table (``CLOCK TABLE
PASS``), the layout check of both levels (``FLOORPLAN CHECK PASS``), the scan
shift through all 38 chains (``SCAN SHIFT PASS``, 3264 cycles) and the
four-state simulation after reset (``FOURSTATE PASS``).


3  Main figures
===============

The main figures of the release are given in the next table. Paths that
touch the register files or the schedule RAMs rest on the kit's typical-only
views and are estimates.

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
========================================  ===========================  ===========


4  Open items and weaknesses
============================

Nothing stands in ``signoff/pending`` at this release. The following were
found by the runs or by reasoning and are left as they are.

- The release was not built by one ``make signoff`` from a clean checkout.
  Both levels were built from synthesis in one build folder by the make
  targets that ``make signoff`` runs, with every stage kept or run again on
  its inputs' content, and the top's ECO was run again each time its script
  changed (record r18). A clean ``make signoff`` takes about four hours on
  eight threads and was not run for this release.
- The top's own sign-off reads the partitions by their abstracts, which show
  no register behind the member inputs' pins, so it counts the latest member
  input from the pin, about 260 ps earlier than the registers' mean. Flat
  timing of the routed hierarchy holds those inputs at +12.2 ps (SS).
- Hold margins are thin: +1.5 ps in the partition and +3.3 ps in the top at
  FF. The partition's ECO still times its port budgets against the SDC
  written at its tree step, which the top's ECO no longer does.
- Any make target that goes through ``member-final`` writes the partition's
  GDS again with a new date, which makes the top's finish stage run again and
  leaves the partition's GDS unjudged for the top's ``levels`` check.
- The drop analysis draws each partition's current at its centre, and the
  top's M7 straps are placed with one pair on that line. The drop that the
  partitions' distributed load gives at the top was not analysed apart.
- ``TRACKERS`` = 4 was fixed at RTL freeze, while 2 gives the cell count
  nearest the 25,000-cell estimate (record r12).
- The testbench ties a 33-bit scan port where the top has 38 bits, which is
  harmless while ``scan_en`` is low.
