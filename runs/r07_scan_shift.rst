=====================================
r07  Scan shift through every chain
=====================================

The shift simulation pushes a pattern through all 38 chains of the placed
design at once, through the netlists of both levels: the top netlist with its
four ``fxt_member`` instances, and the partition netlist. It was run with::

    make scan-shift

which calls ``tests/scan/run.sh``. The script writes both netlists into
``build/scan`` with ``flow/write_netlist.tcl`` (``read_db``, ``write_verilog``)
from the final databases once they exist, and from ``3_place.odb`` until then.
Other databases or ready netlists can be given with ``--member-odb``,
``--top-odb``, ``--member-netlist`` and ``--top-netlist``.

The standard cells are modelled from the kit's typical Liberty of all three
flavours (L, R and SL), which Yosys ``read_liberty`` turns into Verilog at run
time. The kit's Verilog models cover RVT only and use primitive tables that
Verilator does not read. The clock gate is described in Liberty by a state
table that Yosys does not import, so ``ICGx2_ASAP7_75t_R`` takes the
testbench's latch model, and the tap cell gets
an empty module. The register files and schedule RAMs use the models in
``rtl/models``. Verilator 5.046 built the simulation on two threads in 173 s
and ran it in 0.3 s. The whole target took 2 min 57 s.

Test
====

All five clocks run at 10 ns in phase, ``scan_en`` is 1 and every reset is
held high. Each port gets 1,000 cycles of zeros, then a one that walks across
the ports (``scan_in[p]`` at cycle 1,000 + p), then 1,200 cycles of
pseudo-random words that differ from port to port, and 1,000 more cycles to
empty the chains, 3,264 cycles in all.

The length of each chain comes from the stitch reports of both levels
(``scan_chains.txt``), with partition chain k of member m on port 8m + 6 + k.
Every scan flop is an SDFH with ``QN`` only, so a chain of odd length inverts.
A chain passes when the walking one arrives exactly its length after entering,
with the expected polarity, and when every later bit on ``scan_out`` equals
the bit shifted in that many cycles earlier.

Result
======

All 38 chains passed. Some of the lines printed::

    scan_in[ 4]  gimli_fxt  chain 4  core_clk  flops 927  measured 927  inverted  mismatches    0  PASS
    scan_in[ 5]  gimli_fxt  chain 5  core_clk  flops 924  measured 924  direct    mismatches    0  PASS
    scan_in[12]  u_member0  chain 6  rx_clk0   flops 912  measured 912  direct    mismatches    0  PASS
    scan_in[13]  u_member0  chain 7  core_clk  flops 637  measured 637  inverted  mismatches    0  PASS
    scan_in[30]  u_member3  chain 0  rx_clk3   flops 916  measured 916  direct    mismatches    0  PASS
    SCAN SHIFT PASS  38 chains, 3264 cycles

The chains are summarized in the next table.

===============================  ======  ======  ==========  ============
Chains                           Ports   Flops   Measured    Polarity
===============================  ======  ======  ==========  ============
``gimli_fxt`` 0 to 4, core_clk   5       927     927         inverted
``gimli_fxt`` 5, core_clk        1       924     924         direct
``u_member<m>`` 0 to 5, rx_clk   24      916     916         direct
``u_member<m>`` 6, rx_clk        4       912     912         direct
``u_member<m>`` 7, core_clk      4       637     637         inverted
===============================  ======  ======  ==========  ============

The chains run through the buffers that placement repair added on the long
scan nets (``wire10929`` on ``scan_in[4]``, for example), and the partitions'
chains through the top's port buffers.

Failure check
=============

To confirm that the check fails, it was run on two broken copies of a
netlist. In the first, the ``SI`` nets of flops 100 and 200 of top chain 4
(``_37922_`` and ``_40998_``) were swapped, which cuts 100 flops out of the
chain into a loop::

    cp build/scan/gimli_fxt.v /tmp/scan/broken/gimli_fxt.v
    sed -i -e '/ _37922_ (/,/;$/ s/\.SI(_00805_)/.SI(_04218_)/' \
           -e '/ _40998_ (/,/;$/ s/\.SI(_04218_)/.SI(_00805_)/' /tmp/scan/broken/gimli_fxt.v
    tests/scan/run.sh --member-netlist build/scan/fxt_member.v \
      --top-netlist /tmp/scan/broken/gimli_fxt.v --out /tmp/scan/broken

In the second, the ``SI`` of flop 100 of partition chain 7 (``_43527_``) was
tied to 0 in a copy of the partition netlist. The results are given in the
next table.

============================================  =====================  =========================
Netlist                                       Ports failed           Exit status
============================================  =====================  =========================
As built                                      none                   0
Top chain 4, two ``SI`` nets swapped          4                      1
Partition chain 7, one ``SI`` tied to 0       13, 21, 29, 37         1
============================================  =====================  =========================

The first copy printed::

    scan_in[ 4]  gimli_fxt  chain 4  core_clk  flops 927  measured 827  inverted  mismatches  666  FAIL (first at cycle 1830)
    SCAN SHIFT FAIL  1 of 38 chains

and the second, on each member, lines such as::

    scan_in[13]  u_member0  chain 7  core_clk  flops 637  measured   0  direct    mismatches 2038  FAIL (first at cycle 636)
    SCAN SHIFT FAIL  4 of 38 chains

The script also exits non-zero when a netlist cannot be written, when a cell
of the netlists has no model, when a stitch report is missing or does not
name all 38 ports, and when the build fails.

Not covered
===========

- The simulation has zero delay and two states. Shift timing and hold in
  shift mode are left to static timing, and the flops start at 0 rather
  than unknown.
- Only the placed netlists were run. The final netlists, with clock trees and
  hold buffers, are picked up by the same target once ``6_final.odb`` exists.
- The clocks are in phase, so skew between the rx and core clock domains is
  not exercised. Each chain stays within one domain.
- The order of the flops inside a chain is not compared with the stitch,
  only the chain's length and polarity from port to port.
- Capture (``scan_en`` at 0), the clock gates' functional enables and
  pattern generation are not covered. The clock gate model is the
  testbench's own, not the kit's.
