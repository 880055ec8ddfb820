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

![Placed top level](runs/gimli_fxt_placed.png)

The picture shows the placed top level (run r02): the four partitions on the
west, with their register files at their east ends, and the top strip on the
east with the two schedule RAMs at mid-east.

## Status

The design is at its trial netlist: full RTL of both levels, a testbench that
passes all twelve runs, constraints for both modes, and both levels placed on
their designed floorplans. The partition has also been taken through its
clock tree and routing to GDS with no router violation, and a first
sign-off run on it was stopped part way (record r05). It is **not signed
off**. The top's trunk and tree, its routing and whole sign-off runs of both
levels are the next work, and every sign-off item that
is not yet met is listed in `signoff/pending`.

## Targets and results

The next table sets the specification's targets against the measured
figures. Placed figures are from run r02 (`runs/r02_both_levels_placed.rst`)
and bench figures from the sign-off bench check, on the RTL of commit e86412e for the placed figures (four top-level modules have since been rewritten in how they index arrays, with the same function), and the bench figures on commit ea27f70.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Line throughput | at least 12.5 Gblocks/s | 12.698 Gblocks/s | bench, workload run |
| Pull-to-data latency | at most 11 cycles | 8 cycles | bench, workload run |
| `core_clk` setup, placed (SS, ideal clocks) | within 5% of 1.0 ns | +22.0 ps partition, +62.9 ps top | r02 |
| `rx_clk` setup, placed (SS, ideal clocks) | within 5% of 1.2798 ns | +366.8 ps partition, +472.8 ps top (worst) | r02 |
| Hold, placed (ideal clocks) | met at SS and FF | -7.3 ps partition, -6.3 ps top, before repair | r02 |
| Partition cells at synthesis | planned 25,000 | 27,712 (25,869 logic without buffers and ties) | r02 |
| Top cells at synthesis | planned 15,000 | 22,696 (20,825 without buffers and ties) | r02 |
| Partition outline | 2.3 : 1 at 54% | 178.200 x 77.490 um, 54.0% projected, 50.0% placed | r02 |
| Die outline | 1.4 : 1 | 250.344 x 350.460 um | r02 |
| Channels | at most 12 um | 9.87 to 10.06 um | r02 |
| Routing layers | M1-M6 partition, M1-M7 top | set in the flow, checked at placement | r02 |
| SLVT share | at most 32% of instances | 5.4% partition, 4.2% top, placed | r02 |
| Scan chains | at most 1,000 flops, one domain | 8 a partition (<= 916), 6 in the top (<= 927) | r02 |
| `core_clk` insertion and skew | 600 ps, 100 ps, gates within 30 ps | partition after its tree: 245 ps max, 78 ps skew at SS; top not built | r05 |
| `rx_clk` insertion and skew | 350 ps, 80 ps | 305 ps max, 38 ps skew at SS | r05 |
| Static IR drop | 1% partition, 2% top | not measured: not routed yet | |
| DRC, LVS, antennas | clean | partition: router 0 violations, LVS clean, DRC not reached; top not routed | r05 |

The overhead trackers are built with `TRACKERS` = 4, the value nearest the
planned 25,000 cells. Two time-shared trackers save only about 5% of the
tracker area.

## Open items

- Mutants pass their bars: 27 of 30 and 20 of 20 in control logic at the
  top, 30 of 30 and 19 of 20 in the partition (record r04). Four
  survivors are explained there, one of them not yet understood.
- Clock trees, the trunk plan, routing, GDS, parasitics and the whole
  sign-off of both levels, with flat timing and the per-region clock table.
- Hold at the fast corner and in shift mode, measured only after the trees.
- The four-state (Icarus) simulation after reset passes on the RTL
  (`make fourstate`, record r06); it has not been run on the netlists.
- The scan shift simulation passes all 38 chains of the placed netlists
  (`make scan-shift`, record r07); the final netlists come with routing.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the sign-off checks `lock`, `design` and `bench` of
both levels, the partition's flow through placement with the placed-design
check, and the early sign-off of both levels. Other targets: `make
member-place`, `make top-place` (both levels through placement, with the
partition abstract), `make model` (the reference model's figures) and `make
signoff` (every level, once routing exists).

Tools: the installed `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest. Build results
go to `build/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `member/` the partition, `top/` the top level, `models/` own models of the two kit macros |
| `tb/` | Self-checking testbench and the clock-gate cell model |
| `model/` | Python reference model; `tests/cases/` holds the cases it writes |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` with `scan_en` free) |
| `flow/` | ORFS configuration, floorplan, macro, pin, power-grid and scan scripts |
| `signoff/` | Sign-off configuration and locked limits of both levels |
| `designs/` | The sign-off's design description of each level |
| `doc/` | Specification, interface, integration notes and the plan review |
| `runs/` | Run records and layout pictures |
| `scripts/` | The placed-design check against the floorplan and scan targets |
