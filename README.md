# Gimli-FXT

Gimli-FXT is the FlexE group transport block of a packet-optical line card, in
ASAP7 at a 1.0 GHz core clock. It takes four 400GBASE-R FlexE members, each on
its own 781.25 MHz recovered clock, drops the blocks of calendar slots
provisioned as unavailable, and merges the survivors onto one 16-block line
word for each framer pull, with count words that let the far end restore each
member's rate and calendar phase. The top level `gimli_fxt` holds four copies
of the hardened member partition `fxt_member`, two schedule RAMs and the
configuration engine. Each partition holds nine register-file macros as its
elastic buffer.

![Routed top level, coloured by unit](runs/gimli_fxt_routed.png)

The picture shows the routed top level of release 1.1 after its ECO (run
r26), with the four partitions as blocks on the west, the two schedule RAMs
at mid-east, the `core_clk` trunk buffers and clock gates as markers and the
top's own cells coloured by unit, as named in the key below it. Routing is
not drawn.

## Status

This is release 1.1 (`doc/release.rst`), which recovers area from release
1.0.1. The partition is built with two overhead trackers, its scan chains
are stitched again in clock-tree order after the tree, scan links are
hold-repaired to a margin of their own, and both outlines are derived again
from the new synthesis. One `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit f6575d1 built both levels from synthesis, each with
its timing ECO (run r26), and ended with exit status 0. The installed
`signoff` command gives `SIGNOFF PASS` with the release bars on both levels
(29 checks passed in the partition, 30 in the top), and every check of the
project's own passes: the layout check of both levels, the scan shift
through all 38 chains, the four-state simulation, flat timing and the clock
table. The figures below come from run r26, and only documents, run records
and `signoff/pending` were committed after f6575d1. The measured areas are
given in the next table, beside release 1.0.1 (run r21).

| Level | Cell area | Die area | Final utilization |
|---|---|---|---|
| `fxt_member` | 4,990.3 um2 (r21: 5,416.1), with 9 register files of 2,106.7 um2 | 13,617 um2, 176.958 x 76.950 um (r21: 13,809) | 54.3% (r21: 56.7%) |
| `gimli_fxt` | 4,340.6 um2 without the partitions (r21: 4,660.8) | 86,668 um2, 248.832 x 348.300 um (r21: 87,736) | 69.7% with partitions and RAMs (r21: 70.1%) |

The hold buffers on scan links fell from 4,321 to 38 in the partition and
from 3,688 to 46 in the top, and all hold buffers from 6,982 to 3,526 and
from 3,947 to 824 (records r20 and r25, and the power groups of run r26).

## Targets and results

The next table sets the specification's targets against the measured
figures of run r26. Bench figures are from the sign-off bench check.

| Target | Limit | Measured |
|---|---|---|
| Line throughput | at least 12.5 Gblocks/s | 12.698 Gblocks/s |
| Pull-to-data latency | at most 11 cycles | 8 cycles |
| Setup, partition (sign-off) | met at SS and FF, both modes | +0.05 ps at SS |
| Hold, partition (sign-off) | met at SS and FF, both modes | +1.3 ps at FF |
| Setup, top (sign-off) | met | +0.1 ps at SS |
| Hold, top (sign-off) | met | +6.1 ps at FF |
| Setup, flat hierarchy | met | `core_clk` +0.1 ps, `rx_clk` +1.27 ps at SS |
| Hold, flat hierarchy | met at FF | +4.3 ps |
| Data slew | at most 320 ps | 306.2 ps partition, 304.7 ps top |
| `core_clk` insertion, every flop and macro | at most 600 ps | 507.3 ps at SS, 310.2 ps at FF |
| `core_clk` skew, top and partitions | at most 100 ps | 70.6 ps at SS, 59.3 ps at FF |
| Regional gate clock pins | within 30 ps | 2.1 ps at SS, 2.0 ps at FF |
| Gate enables | met at SS and FF, no exception | setup +453.4 ps at SS, hold +164.5 ps at FF worst |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 302.0 ps, 50.7 ps at SS |
| Clock slew | at most 60 ps at TT | 31.3 ps partition, 39.6 ps top |
| Static IR drop | 1% partition, 2% top, 3% per rail in all | 0.55% / 0.62% partition, 1.42% / 1.42% top (VSS / VDD), sums 1.97% / 2.04% |
| DRC, LVS | clean | both levels clean |
| Partition utilization | 54% | 54.1% projected, 54.3% final |
| Channels | at most 12 um | 9.83 to 10.03 um |
| SLVT share | at most 32% of instances | 5.6% partition, 10.7% top |
| Scan chains | at most 1,000 flops, one domain | 8 a partition, 6 in the top, all 38 shift on the routed netlists |
| Coverage | at least 90% of lines and branches | 99.1% / 98.8% partition, 99.2% / 98.6% top |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 / 18 partition, 28 / 19 top |

The overhead trackers are built with `TRACKERS` = 2, the value nearest the
planned 25,000 partition cells: synthesis gives 27,047 cells at 2 against
27,712 at 4 (records r12 and r23). Each tracker serves two lane pairs, the
data delay stays at the pairs' two-cycle decision latency, and an assertion
checks in every simulation that the block the CRC takes as a marker is one.

## Open items

Four rows stand in `signoff/pending`. They are mutant survivors in the
lane-pair logic under a shared tracker, which the mutant draw of release 1.0
did not reach. The testbench is locked in this release, so they get no new
test (record r23). The mutant checks meet their bars.

The clock table of this release is not an independent test of the trunk
plan. The plan's windows were last drawn with the arrivals of run r25 in
view, and run r26's arrivals equal r25's. The windows of the partitions and
of the regional gates are also set from the build's own mean arrival, so
they cannot detect a shift of the whole tree, which only the absolute limits
of 600, 100 and 30 ps on `core_clk` and 350 and 80 ps on `rx_clk` bound.
Those limits and the enable slacks are measured and met.

The weaknesses below are listed in the release notes too.

- Setup margins are thin: +0.05 ps in the partition's sign-off, +0.1 ps in
  the top's and +1.27 ps on the member inputs in flat timing, against
  +16.6, +9.8 and +6.7 ps in release 1.0.1.
- The member inputs meet flat timing because the top's 2,116 port buffers
  on them are SLVT. The partition's own budget counts 40 ps for the top's
  buffer and wire, which does not cover the 23 ps by which the top's
  reference register stands after the partition's mean (record r26).
- About 1% of scan links may lose more hold slack from global routing to
  routing than their margin. The routed ECO holds them to 2.1 ps, and
  sign-off's shift hold at SS and FF passes on both levels.
- Sign-off adds the specification's macro power to each macro's own
  Liberty power, so its drop analysis draws 6.14 mW for each register file
  where the specification takes 1.2 mW (integration notes, section 3).
- No bench run places a commit or a reset in the cycle in which a shared
  tracker holds a block (design review, finding B6).

## Hand-off views

`make handoff` writes the views of both levels into `build/handoff/` with a
manifest (`MANIFEST.tsv`) that names the level, corner, mode, commit and
database of each file: GDS, LEF, Liberty at SS, TT and FF (each written with
that corner alone), netlist, SPEF per corner and the SDC of `func` and
`shift`.

## Tools

The installed `signoff` command is the project's sign-off, and only
`SIGNOFF PASS` is signed off. The flow uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.
Build results go to `build/`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the sign-off checks `lock`, `design`, `bench`,
`coverage` and `mutants` of both levels, the partition's flow through
placement with the placed-design check, and the early sign-off of both
levels.

`make signoff` builds every level from a clean checkout to GDS with its
timing ECO (`make member-eco`, `make top-eco`), writes the partition's views
(`make member-abstract`), runs both sign-off configurations and then the
project's own checks: the layout check, the scan shift simulation, the
four-state simulation, flat timing (`scripts/flat_timing.sh`) and the clock
table (`scripts/clock_table.py`), and ends by checking that no build file
that sign-off read has changed since (`scripts/judged_inputs.py`). A release
is judged with `make signoff SIGNOFF_FLAGS=--release`. From a clean checkout
it takes about two and a half hours on eight threads. Other targets:
`make member-final` and `make top-final` (each level to GDS without its
ECO), `make model` (the reference model's figures), `make scan-shift` and
`make fourstate`.

Each flow stage is kept or run again on the content of its inputs, not on
file dates (`flow/stamps.py`), so a cached `build/` survives a fresh
checkout. The thread count is one of those inputs, since the flow's results
depend on it: the figures here come from `NUM_CORES=8`, the default, and any
other count rebuilds every stage.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `member/` the partition, `top/` the top level, `models/` own models of the two kit macros |
| `tb/` | Self-checking testbench and the clock-gate cell model |
| `model/` | Python reference model, which writes the cases in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` with `scan_en` free) |
| `flow/` | ORFS configuration, floorplan, macro, pin, power-grid and scan scripts, with the top's trunk plan and trunk scripts in `flow/gimli_fxt/` |
| `signoff/` | Sign-off configuration and locked limits of both levels |
| `designs/` | The sign-off's design description of each level |
| `doc/` | Specification, interface, integration notes, design review and release notes |
| `runs/` | Run records and layout pictures |
| `scripts/` | The layout check against the floorplan and scan targets, flat timing, the clock table, the clock entry measurement, the hold-buffer classes, the scan-link hold comparison, power by group, the worst-path excerpts, the check of sign-off's inputs and the hand-off manifest |
| `tests/` | Cases written by the reference model, the model's tests, the scan shift and four-state simulations, and the bench on tracker variants in a scratch copy (`tests/trackers/run.sh`: four trackers, or a fault that must fail) |
