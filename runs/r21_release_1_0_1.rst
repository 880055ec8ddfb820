============================================
r21  Release 1.0.1 from a clean checkout
============================================

Release 1.0.1 was built by one ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` in a fresh clone of commit 79d537a, whose ``build/`` started
empty. The design, constraints, floorplan, trees and ECO scripts are those
of release 1.0 (run r18). The run started at 18:23 and ended at 21:00 on
2026-12-23 (2 h 37 min), with exit status 0. ``make handoff`` then wrote the
hand-off views from the same databases, at the same commit.

Stages
======

Every flow stage of each level ran once. The make log names each stage that
``flow/stamps.py`` found out of date, and no stage is named twice::

    stamps: fxt_member reruns from synth        stamps: gimli_fxt reruns from synth
    stamps: fxt_member reruns from floorplan    stamps: gimli_fxt reruns from floorplan
    stamps: fxt_member reruns from place        stamps: gimli_fxt reruns from place
    stamps: fxt_member reruns from cts          stamps: gimli_fxt reruns from cts
    stamps: fxt_member reruns from route        stamps: gimli_fxt reruns from route
    stamps: fxt_member reruns from finish       stamps: gimli_fxt reruns from finish

The partition's ECO and its timing views ran once, before the top's
synthesis, and the top's ECO once after its finish stage (one ECO report
line ``before worst slack max`` for each level in the log). After
both sign-off runs, ``make layout-check`` and the scan shift found every
stage of both levels kept (twelve ``unchanged through`` lines) and started
no ORFS step. The last step of ``make signoff`` found every build file that
sign-off read as sign-off judged it::

    judged inputs: fxt_member: 3 of 3 build files as judged
    judged inputs: gimli_fxt: 8 of 8 build files as judged

It gave the same answer again after ``make handoff``.

Each level's ECO report equals the lines that record r18 gives: the
partition swapped 238 cells faster and 2 slower (worst slack in the ECO's
session from -17.0 to +0.2 ps for setup and -0.3 to +1.5 ps for hold), the
top 215 cells slower in three hold rounds (hold +1.3 to +5.3 ps).

The top's ECO session reads its worst setup slack at -358.8 ps, before and
after its swaps. That path runs from ``scan_in[35]`` to ``u_member3``'s
``scan_in[5]``, a scan chain of ``rx_clk3``: the flow SDC leaves
``scan_en`` free and counts ``scan_in`` from ``core_clk``, so the path is
bounded as a crossing, and the partition's timing view gives its pin a
setup time of 392.4 ps. Sign-off times scan inputs in the ``shift`` mode
alone, where they pass. The ECO guards setup at each swapped cell's outputs
and swaps nothing on that path.

Sign-off
========

Both levels pass with the release bars::

    SIGNOFF PASS fxt_member: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_fxt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No sign-off check was skipped. The longest checks were the top's ``drc``
(1,079 s) and its ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
(about 775 s each, run side by side). The twelve bench runs took 16.1 s of
simulation in the partition's run and 16.3 s in the top's (``bench``
figure ``rtl_simulation_s``).

All 32 figures that ``runs/signoff.csv`` records for the two levels came out
equal to the record's precision. The partition's final database is
byte-identical to r18's (SHA-256 3e64c735…), as it was in an earlier start
of this run that a machine restart stopped in the top's routing. r18's top
database was not kept on this machine, so the top is compared by its
figures and its picture. Both layout pictures, drawn again from this run's
databases by ``make member-image`` and ``make top-image``, are
byte-identical to the committed ones from r18.

The project's own checks passed on the same databases::

    FLOORPLAN CHECK PASS                     (both levels)
    SCAN SHIFT PASS  38 chains, 3264 cycles
    FOURSTATE PASS  600 cycles after reset, 8 control bits known in every cycle, members enabled from cycle 200
    FLAT TIMING PASS
    CLOCK TABLE PASS

Flat timing gave ``core_clk`` setup +6.69 ps and ``rx_clk`` setup +12.24 ps
at SS and hold +4.63 ps at FF. The clock table gave ``core_clk`` insertion
510.3 ps and skew 49.6 ps at SS, and gate clock pins 3.1 ps apart at SS
and 2.6 ps at FF. These are r18's figures.

Worst paths
===========

``runs/r21_worst_paths.txt`` holds the six worst paths, written by
``scripts/worst_paths.py`` from sign-off's ``func`` reports and from flat
timing. They are summed up in the next table.

==============  ======  ============================  ===============================  =========
Level           Check   Start                         End                              Slack
==============  ======  ============================  ===============================  =========
``fxt_member``  setup   ``rx_data[201]``              input register (``in_data``)     +16.6 ps
``fxt_member``  hold    ``rx_data[10]``               input register (``in_data``)     +1.5 ps
``gimli_fxt``   setup   ``u_member0`` (view)          line merge register              +9.8 ps
``gimli_fxt``   hold    ``cfg_in_data[29]``           configuration buffer register    +3.3 ps
flat            setup   ``u_member0`` ``rd_present``  line merge register              +6.69 ps
flat            hold    ``u_member3`` empty count     member status register           +4.63 ps
==============  ======  ============================  ===============================  =========

The partition's worst paths both end at its member input register, where
the port budgets set the margin. The top's worst setup path, in its own run
and flat, ends in the line merge behind the partitions' read ports, and its
own worst hold path starts at a configuration input port.

Power by group
==============

``scripts/power_groups.py`` wrote the workload power by group from
sign-off's instance power reports (``build/signoff/power_groups.txt``). The
table is given in the integration notes, section 3. The partition totals
73.20 mW as sign-off counts it and 28.64 mW with the specification's macro
figures, the top 318.34 mW and 134.43 mW.

Hand-off
========

``make handoff`` wrote the 22 views of both levels and ``MANIFEST.tsv`` in
6.5 minutes, at commit 79d537a. The manifest names the final databases
``fxt_member/base/6_final.odb`` (SHA-256 3e64c735…) and
``gimli_fxt/eco/6_final.odb`` (SHA-256 b5e95504…).
