=====================================
r01  First placement of the partition
=====================================

The first run took ``fxt_member`` from the full RTL through global and
detailed placement with seven scan ports, the width planned before synthesis.
Timing was met with margin, but the placed-design check failed on the scan
chains, and the run decided the scan port widths of both levels.

Result
======

The placed-design check (``scripts/check_floorplan.py``) printed, among its
passing lines::

    FAIL  chain scan_in[0]         1068 flops, clocks ['rx_clk'], ends at scan_out[0], last u_packer.pk_data\[447\]$_DFF_P_
    FAIL  chain scan_in[5]         1068 flops, clocks ['rx_clk'], ends at scan_out[5], last _43292_
    PASS  chain scan_in[6]         637 flops, clocks ['core_clk'], ends at scan_out[6], last _43424_
    FLOORPLAN CHECK FAIL

The first synthesis gave 6,410 flops on ``rx_clk`` and 641 on ``core_clk``
per partition, against the plan's 4,500 and 1,000. Six ``rx_clk`` chains of
1,068 flops break the limit of 1,000 flops a chain.

Placed timing at SS with ideal clocks, scan flops and 5% OCV was
``core_clk`` +23.5 ps and ``rx_clk`` +395.2 ps, with 48.9% utilization.

Fix
===

The partition's scan ports were widened to eight (seven ``rx_clk`` chains of
at most 916 flops and one ``core_clk`` chain), and the top's to 38 (six chains
of its own for 5,559 flops and eight per partition). The same check also showed
the outline 1.2 points under its 54% target, because the die had been sized
for the projected area and the core margin then came off it. The outline
script now sizes the core inside the margin and rounds to the nearest row,
which gave 54.0% in run r02.

Not checked in this run: hold repair, clock tree, routing.
