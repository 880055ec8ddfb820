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

The picture shows the routed top level after its ECO (run r18; run r21
draws the same picture byte for byte), with the four partitions as blocks on the west, the two schedule RAMs at mid-east, the
`core_clk` trunk buffers and clock gates as markers and the top's own cells
coloured by unit, as named in the key below it. Routing is not drawn.

## Status

Release 1.1 (two overhead trackers, scan chains stitched again in
clock-tree order, scan-link hold margins of their own, smaller outlines) is
committed up to the design and flow, and its clean `make signoff` has not
yet finished, so it is not signed off and has no figures here. Its
development build (record r24) cut the scan-link hold buffers from 4,321 to
47 in the partition and from 3,688 to 45 in the top, the partition die from
13,809 to 13,617 um2 and the block from 87,736 to 86,668 um2. The status,
figures and targets below are those of release 1.0.1, whose design and
flow stay buildable from commit 79d537a.

This is release 1.0.1 (`doc/release.rst`), the design of release 1.0
(commit f6c0e09) built again. Both levels are signed off. One
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
79d537a built the partition `fxt_member` and the top level `gimli_fxt` from
synthesis, each with its timing ECO, and ran every stage once (run r21). The
installed `signoff` command gives `SIGNOFF PASS` with the release bars on
both: 29 checks passed in the partition and 30 in the top. The project's own checks pass on the same
databases: flat timing of the routed hierarchy, the clock table, the layout
check of both levels, the scan shift through all 38 chains and the
four-state simulation. Nothing stands in `signoff/pending`. The figures
below come from run r21, and the hand-off views were written from its
databases at the same commit. Only documents and run records were
committed after it. The measured areas are given in the next table.

| Level | Cell area | Die area | Final utilization |
|---|---|---|---|
| `fxt_member` | 5,416.1 um2, with 9 register files of 2,106.7 um2 | 13,809 um2 (178.200 x 77.490 um) | 56.7% |
| `gimli_fxt` | 4,660.8 um2 without the partitions | 87,736 um2 (250.344 x 350.460 um) | 70.1% with partitions and RAMs |

## Targets and results

The next table sets the specification's targets against the measured
figures, all from run r21. Bench figures are from the sign-off bench check.

| Target | Limit | Measured |
|---|---|---|
| Line throughput | at least 12.5 Gblocks/s | 12.698 Gblocks/s |
| Pull-to-data latency | at most 11 cycles | 8 cycles |
| Setup, partition (sign-off) | met at SS and FF, both modes | +16.6 ps at SS |
| Hold, partition (sign-off) | met at SS and FF, both modes | +1.5 ps at FF |
| Setup, top (sign-off) | met | +9.8 ps at SS |
| Hold, top (sign-off) | met | +3.3 ps at FF |
| Setup, flat hierarchy | met | `core_clk` +6.7 ps, `rx_clk` +12.2 ps at SS |
| Hold, flat hierarchy | met at FF | +4.6 ps |
| Data slew | at most 320 ps | 286.2 ps partition, 303.4 ps top |
| `core_clk` insertion, every flop and macro | at most 600 ps | 510.3 ps at SS, 322.1 ps at FF |
| `core_clk` skew, top and partitions | at most 100 ps | 49.6 ps at SS, 54.3 ps at FF |
| Regional gate clock pins | within 30 ps | 3.1 ps at SS, 2.6 ps at FF |
| Gate enables | met at SS and FF, no exception | setup +334.6 ps at SS, hold +178.4 ps at FF worst |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 300.0 ps, 46.6 ps at SS |
| Clock slew | at most 60 ps at TT | 35.6 ps partition, 44.7 ps top |
| Static IR drop | 1% partition, 2% top, 3% per rail in all | 0.82% / 0.79% partition, 0.75% / 0.60% top (VSS / VDD), sums 1.57% / 1.39% |
| DRC, LVS | clean | both levels clean |
| Partition utilization | 54% | 54.0% projected, 56.7% final |
| Channels | at most 12 um | 9.87 to 10.06 um |
| SLVT share | at most 32% of instances | 4.6% partition, 3.2% top |
| Scan chains | at most 1,000 flops, one domain | 8 a partition, 6 in the top, all 38 shift on the routed netlists |
| Coverage | at least 90% of lines and branches | 99.1% / 98.7% partition, 99.2% / 98.5% top |
| Mutants | 26 of 30, 14 of 20 in control logic | 100% / 100% partition, 90% / 100% top |

The overhead trackers are built with `TRACKERS` = 4, one for each lane pair.
Synthesis gives 27,036, 27,354 and 27,712 partition cells at 2, 3 and 4
trackers (r12), so 2 would be nearest the planned 25,000 cells. The value was
fixed at RTL freeze, before these counts were taken.

## Open items

Nothing is pending. The weaknesses below are listed in the release notes too.

- The top's own sign-off reads the partitions by their abstracts and so
  counts the latest member input from the partition pin, about 260 ps
  earlier than the registers' mean. Flat timing holds those inputs (+12.2 ps
  at SS, records r18 and r21).
- Hold margins are thin (+1.5 ps in the partition, +3.3 ps in the top). The
  partition's ECO still times its port budgets against the SDC written at
  its tree step.
- Sign-off adds the specification's macro power to each macro's own
  Liberty power, so its drop analysis draws 6.15 mW for each register file
  where the specification takes 1.2 mW. Power by group, with the macros
  counted both ways, is in the integration notes, section 3.
- Of the hold buffers on scan links, 741 in the partition and 918 in the top
  serve links whose capture clock comes 13 to 47 ps after the launch clock,
  so sign-off itself needs them (record r20).
- The top's ECO session reads its worst setup slack at -358.8 ps, on a
  scan input into a partition's `rx_clk` chain that the flow SDC bounds as
  a crossing; sign-off times it in `shift` alone, where it passes. The
  ECO's summary line therefore shows no real setup miss of the top
  (record r21).
- No assertion ties the overhead trackers' CRC payload tap to the data
  delay.
- The top's M7 straps place one pair on the partitions' centre line, where
  the drop analysis draws each partition's current.
- The top's mutant survivors are explained in record r04. The partition has
  none since record r11.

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
| `tests/` | Cases written by the reference model, the model's tests, the scan shift and four-state simulations, and the bench at `TRACKERS` = 2 (`tests/trackers/run.sh`) |
