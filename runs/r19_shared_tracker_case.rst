=================================================
r19  Shared-tracker case in the overhead run
=================================================

The Gimli-FXT specification (section 1.2) allows 2 to 4 overhead trackers
per partition, and with fewer than four some trackers serve two lane pairs
in turn. At ``TRACKERS`` = 2, tracker t serves lane pairs 2t and 2t + 1.
When both pairs present an overhead block in the same cycle, the tracker
takes pair 2t at once and pair 2t + 1 one cycle later from a hold register,
so only the CRC of the waiting pair takes the extra cycle. In the testbench
of release 1.0 the first marker of each instance came 37 cycles after the
previous one. No two pairs ever presented overhead in one cycle, so that
path was never driven (Gimli-FXT design review, finding A2).

This run gives the ``overhead`` run frame-aligned instances with CRC errors
on the waiting pairs. It shows that the released design passes the changed
bench, and that with ``TRACKERS`` = 2 the bench drives the deferred path and
catches a mutant of its payload select, where the old bench did not. The RTL
is unchanged. The value 2 was set only in scratch copies outside the
checkout.

Change
======

``setup_stream`` in ``tb/gimli_fxt_tb.sv`` takes a new argument
``aligned``, which puts the first marker of every instance of a member in
the same cycle and on the same lane. Only the ``overhead`` run sets it. That
run uses R = 1, so a frame is 21 blocks, an odd number. Overhead blocks 0
and 2 of an overhead frame then fall on one lane of each pair and block 1 on
the other, and both lanes of the waiting pair pass through the hold
register. The eleven other runs keep the 37-cycle spacing.

The old run injected three CRC errors on instance 1 of member 0 and one on
instance 3 of member 2, and read the counts of those two members. The run
now injects errors on lane pairs 1 and 3 of every member, and on one leading
pair of members 1 and 3, as given in the next table. The expected value of
member register +0x13 follows from the Gimli-FXT interface specification,
sections 2.3 and 8.2. Each checked frame with a mismatch adds one to the
8-bit count of its instance, and the count of instance i is at bits
[8i+7:8i]. Lane pair p of member m carries instance (p + m) mod 4 in this
run.

======  ======  ======  ======  ======  ==================
Member  Pair 0  Pair 1  Pair 2  Pair 3  Expected at +0x13
======  ======  ======  ======  ======  ==================
0       0       3       0       1       0x01000300
1       1       1       0       2       0x00010102
2       0       1       0       2       0x01000200
3       0       2       1       3       0x00030102
======  ======  ======  ======  ======  ==================

The counts of all four members are read 900 ns after the request. The rest
of the run is unchanged: calendar B, two and three missing markers, OMF
errors, and the marker drill with the CRC counts unchanged across it. The
run simulates 14.9 us instead of 15.1 us.

Commands
========

The released design was checked at both levels from the checkout root::

    signoff run signoff/fxt_member.toml --only lock,design,bench,coverage,mutants --out build/signoff/trk-member -j 4
    signoff run signoff/gimli_fxt.toml --only lock,design,bench,coverage,mutants --out build/signoff/trk-top -j 4

``tests/trackers/run.sh`` repeats the runs with two trackers. It copies the
checkout without ``build/`` and ``.git`` to a scratch folder, sets the
default of ``TRACKERS`` in the copy's ``rtl/member/fxt_member.sv`` to 2 by
``sed``, and stops if the line is not found exactly once or does not change.
``--mutant`` swaps the two operands of the deferred payload select in the
copy's ``fxt_oh_tracker.sv`` in the same way. ``--bench REV`` replaces the
copy's ``tb/`` with that of a commit. It then runs ``design``, ``bench`` and
``coverage`` (``design`` and ``bench`` with a mutant) for both levels, each
with its own ``--out`` in the copy. With ``--mutant`` it passes only when a
bench run fails. The four cases were run as::

    tests/trackers/run.sh
    tests/trackers/run.sh --copy /tmp/fxt_trackers_mutant --mutant
    tests/trackers/run.sh --copy /tmp/fxt_trackers_old --bench HEAD
    tests/trackers/run.sh --copy /tmp/fxt_trackers_old_mutant --bench HEAD --mutant

``HEAD`` held the bench of release 1.0 (``tb/`` identical to commit
f6c0e09), so ``--bench f6c0e09`` repeats the last two. The mutant is::

    hold_payload <= defer_second ? payload[191:128] : payload[255:192];

The tools were signoff 1.6d and Verilator 5.046.

Released design
===============

Both levels passed with the bench, coverage and mutation scores of
release 1.0. The partition's check gave::

    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 210 s
    lines 99.072 % (at least 90), 427 of 431 covered
    branches 98.726 % (at least 90), 155 of 157 covered
    all 100 % (at least 85), 30 of 30 caught (4 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

and the top's::

    PASS  bench        19 of 19 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 513 s
    lines 99.213 % (at least 90), 883 of 890 covered
    branches 98.534 % (at least 90), 336 of 341 covered
    all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The top's three survivors (mutants 10, 14 and 29 of the draw) are those of
the release 1.0 sign-off. The lock check passed on both levels. At
``TRACKERS`` = 4 each tracker serves one pair, the shared branch of
``fxt_oh_tracker`` is not elaborated, and neither coverage nor mutants count
it.

Two trackers
============

With the changed bench all twelve runs passed at both levels. The partition
counts 445 lines and 167 branches at 2, against 431 and 157 at 4, because
the shared branch is now elaborated. ``coverage/uncovered.txt`` lists no
line of ``fxt_oh_tracker.sv``. With the old bench the twelve runs passed as
well, but the file lists the two branches that only a deferred overhead
block takes::

    rtl/member/fxt_oh_tracker.sv:144  fxt_oh_tracker  cond_then  assign serve_index = hold_valid ? hold_index : pick_index;
    rtl/member/fxt_oh_tracker.sv:145  fxt_oh_tracker  cond_then  assign serve_locked = hold_valid ? hold_locked : pick_locked;

The per-run coverage data of the changed bench show these two arms taken in
the ``overhead`` run alone, 3,251 times over the eight shared trackers. The
other statements of the deferred path are the registered selects and hold
registers (lines 116 to 139) and the waited error (line 229). They run in
every cycle, so line coverage shows them covered with either bench and does
not tell whether the path is driven. The same holds for both arms of the
``defer_second`` select on line 139, which loads in every cycle. A probe in
a scratch copy of the bench, not kept, counted 404 to 409 deferred overhead
blocks on each of the eight shared trackers in the ``overhead`` run, about
two thirds on the first lane of the pair. Their CRC mismatches equalled the
errors injected on pairs 1 and 3.

The mutant failed only the ``overhead`` run, at both levels::

    FAIL  bench        15 of 16 items passed, 66 s
        fail run/test=overhead: BENCH FAIL, after: MISMATCH  3275.000 ns: member 0 CRC error counts: register 0113 reads 1d001d00, expected 01000300 under mask ffffffff
    TRACKERS fxt_member: mutant caught by run/test=overhead

Every overhead frame of pairs 1 and 3 then counts a CRC error, 28 or 29 on
each of their instances by that read. With the old bench the same mutant
passed all twelve runs at both levels::

    PASS  bench        16 of 16 items passed, 48 s
    TRACKERS FAIL  fxt_member: mutant not caught, no bench run failed

Results
=======

The figures at both values and with both benches are given in the next
table. The column for the old bench at 4 is release 1.0's sign-off (run
r18), which read the same RTL and bench. Simulation time is the sum of the
twelve runs' wall time as the check reports it, on a machine shared with
flow builds.

==============================  ==============  ==============  ==============  ==============
Figure                          4, old bench    4, new bench    2, old bench    2, new bench
==============================  ==============  ==============  ==============  ==============
Runs passed, partition          12 of 12        12 of 12        12 of 12        12 of 12
Runs passed, top                12 of 12        12 of 12        12 of 12        12 of 12
Lines, partition                427 of 431      427 of 431      441 of 445      441 of 445
Branches, partition             155 of 157      155 of 157      163 of 167      165 of 167
Lines, top                      883 of 890      883 of 890      897 of 904      897 of 904
Branches, top                   336 of 341      336 of 341      344 of 351      346 of 351
Deferred branches (144, 145)    not built       not built       not taken       taken
Swapped deferred select         not built       not built       survives        caught
Mutants, partition              30/30, 20/20    30/30, 20/20    not run         not run
Mutants, top                    27/30, 20/20    27/30, 20/20    not run         not run
Simulation, partition           15.0 s          15.2 s          15.6 s          16.9 s
Simulation, top                 16.0 s          20.0 s          13.6 s          14.6 s
==============================  ==============  ==============  ==============  ==============

No run failed at ``TRACKERS`` = 2, so this run leaves no finding against
the RTL.

Not checked
===========

- Only the RTL was simulated. Gate-level simulation of the changed bench
  and every check other than those named above were not run at either value.
- At ``TRACKERS`` = 2 the mutation check was not run, only the one mutant
  above. ``TRACKERS`` = 3 was not run.
- The aligned case is in the ``overhead`` run alone, at R = 1. The other
  runs keep the 37-cycle spacing and never drive the deferred path.
- Finding A3 of the Gimli-FXT design review asks for an assertion that ties
  the CRC payload tap to the data delay. The RTL of this run has none, so no
  run checks that tie.
