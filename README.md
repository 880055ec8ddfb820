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

The picture shows the routed top level of release 1.1.1 after its ECO (run
r27), with the four partitions as blocks on the west, the two schedule RAMs
at mid-east, the `core_clk` trunk buffers and clock gates as markers and the
top's own cells coloured by unit, as named in the key below it. Routing is
not drawn.

## Status

This is release 1.1.1 (`doc/release.rst`), which repairs the elastic
buffer's read side of release 1.1. The write side's ready level now falls
with the rx reset pin even while the recovered clock is stopped, the read
side follows the write pointer until two cycles after ready rises, and RUN
is decided on the fill of the current cycle. `make signoff
SIGNOFF_FLAGS=--release` built both levels from synthesis in a build folder
that started empty, each with its timing ECO (run r27). It was started at
098870a and, after a change to the ECO, again at 219c414, which kept the
partition's flow stages by content. The installed `signoff`
command gives `SIGNOFF PASS` with the release bars on both levels (29
checks passed in the partition, 30 in the top). The layout check of both
levels, the scan shift through all 38 chains, the four-state simulation
and flat timing pass.

The clock table fails in one region, so the release is not signed off by
the project's own checks. Run r27 is the first routed build judged against
a trunk plan fixed before its clock tree, and its top `core_clk` registers
stand at 462.1 to 516.5 ps at SS against the plan's 405 to 505 ps. Every
other region, both corners' other windows and every limit of the
specification are met (section Open items).

Sign-off judged the testbench of 95dc013, which changes only the
testbench, documents and `signoff/pending` against 219c414. The figures
below come from run r27. Later commits hold documents, run records and
`signoff/pending` only. The measured areas are given in the next table,
beside release 1.1 (run r26).

| Level | Cell area | Die area | Final utilization |
|---|---|---|---|
| `fxt_member` | 4,984.2 um2 (r26: 4,990.3), with 9 register files of 2,106.7 um2 | 13,617 um2, 176.958 x 76.950 um (r26: the same) | 54.2% (r26: 54.3%) |
| `gimli_fxt` | 4,345.0 um2 without the partitions (r26: 4,340.6) | 86,668 um2, 248.832 x 348.300 um (r26: the same) | 69.7% with partitions and RAMs (r26: 69.7%) |

## Targets and results

The next table sets the specification's targets against the measured
figures of run r27. Bench figures are from the sign-off bench check.

| Target | Limit | Measured |
|---|---|---|
| Line throughput | at least 12.5 Gblocks/s | 12.698 Gblocks/s |
| Pull-to-data latency | at most 11 cycles | 8 cycles |
| Setup, partition (sign-off) | met at SS and FF, both modes | +3.8 ps at SS |
| Hold, partition (sign-off) | met at SS and FF, both modes | +0.56 ps at FF |
| Setup, top (sign-off) | met | +5.6 ps at SS |
| Hold, top (sign-off) | met | +8.9 ps at FF |
| Setup, flat hierarchy | met | `core_clk` +1.56 ps, `rx_clk` +5.06 ps at SS |
| Hold, flat hierarchy | met at FF | +4.8 ps |
| `core_clk` insertion, every flop and macro | at most 600 ps | 516.7 ps at SS, 322.1 ps at FF |
| `core_clk` skew, top and partitions | at most 100 ps | 54.5 ps at SS, 53.4 ps at FF |
| Regional gate clock pins | within 30 ps | 6.0 ps at SS, 6.2 ps at FF |
| Gate enables | met at SS and FF, no exception | setup +416.6 ps at SS, hold +176.7 ps at FF worst |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 305.6 ps, 50.7 ps at SS |
| Trunk plan windows | each region inside at SS and FF | top registers outside at SS (516.5 ps against 505 ps), all others inside |
| Clock slew | at most 60 ps at TT | 58.6 ps partition, 45.0 ps top |
| Static IR drop | 1% partition, 2% top, 3% per rail in all | 0.84% / 0.95% partition, 1.42% / 1.42% top (VSS / VDD), sums 2.26% / 2.37% |
| DRC, LVS | clean | both levels clean |
| Partition utilization | 54% | 54.1% projected, 54.2% final |
| Channels | at most 12 um | 9.83 to 10.03 um |
| SLVT share | at most 32% of instances | 5.5% partition, 10.8% top |
| Scan chains | at most 1,000 flops, one domain | 8 a partition, 6 in the top, all 38 shift on the routed netlists |
| Coverage | at least 90% of lines and branches | 99.1% / 98.8% partition, 99.2% / 98.6% top |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 / 19 partition, 30 / 20 top |

The overhead trackers are built with `TRACKERS` = 2, the value nearest the
planned 25,000 partition cells: synthesis gives 27,016 cells at 2 (run r27)
against 27,712 at 4 (record r12). Each tracker serves two lane pairs, the
data delay stays at the pairs' two-cycle decision latency, and an assertion
checks in every simulation that the block the CRC takes as a marker is one.

## Open items

Two rows stand in `signoff/pending`:

- The clock table (above). The alignment brings every register group to the
  latest group's mean arrival in the tree step, which here was a clock gate
  of the top with 144 registers along the strip at 532.8 ps, against 480 to
  519 ps in earlier builds. The top's registers therefore came out about
  18 ps later than in release 1.1. The window is not widened, and the tree
  is to be mended (record r27).
- Mutant 98 of the partition survives in the lane-pair logic. By the
  reasoning of record r27 no input reaches it, but sign-off's proof did not
  finish. The mutant checks meet their bars.

The clock table of release 1.1 was not an independent test of the trunk
plan, since its windows were drawn with that build's arrivals in view. The
table of release 1.1.1 is such a test, and it found the miss above.

The weaknesses below are listed in the release notes too.

- The partition's hold (+0.56 ps), clock slew (58.6 ps against 60 ps) and
  static drop (0.95% against 1%) are close to their limits.
- The timing ECO's capture-flop and clock-leaf rounds, meant for misses
  below zero, also act at the top against its 15 ps hold target. There they
  swapped 229 flops to slower flavours and 23 clock buffers to SLVT (record
  r27).
- The testbench models no crossing delay, so the read side's two-cycle
  follow after ready rises (design review, D4) rests on a simulation of the
  buffer alone, and no bench run closes a member's gate around an rx reset
  (D3).
- Sign-off adds the specification's macro power to each macro's own
  Liberty power, so its drop analysis draws 6.15 mW for each register file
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
