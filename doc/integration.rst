==================================
Gimli-FXT integration notes
==================================

Gimli-FXT is delivered as one hard block, ``gimli_fxt``, with four placed
copies of the hardened member partition ``fxt_member`` inside it. The block is
248.832 x 348.300 um in ASAP7 and uses routing layers M1 to M7. The member
PHYs abut its west edge, the framer and the count word consumer sit to the
east, and the control fabric reaches it on the north edge. Port formats,
register map and reset behaviour are given in the Gimli-FXT interface
specification.


1  Clocks and resets
====================

The chip provides the clocks and resets in the next table.

=================  ==============================  ==========================================
Pin                Source                          Requirement
=================  ==============================  ==========================================
``core_clk``       Chip core clock, mid-east pin   1.0 GHz, 100 MHz in scan shift
``rx_clk<k>``      Recovered clock of PHY k        781.25 MHz +/-100 ppm, on the west edge
``core_rst_n``     Chip reset control              Asynchronous assertion, active low
``rx_rst_n<k>``    PHY k reset control             Asynchronous assertion, active low
=================  ==============================  ==========================================

Each recovered clock is asynchronous to ``core_clk`` and to the other three.
The block synchronizes each reset in every clock region itself, so the chip
needs no synchronizer of its own. The minimum pulse width and the timing of
each reset at the ports are given in the Gimli-FXT interface specification,
section 10. A member's reset can be asserted and released with its clock
stopped. The member's buffer stops delivering words at once, and the rest of
its reset takes effect when the clock returns.


The block's insertion delays, from its clock pins to its registers and
macros, are given in the next table (run "Read-side repair built", r27,
release 1.1.1). The chip's tree balances its own registers against these
figures, since the block's port budgets count from the mean arrival, which
is 483.5 ps at SS and 289.3 ps at FF for the top's ``core_clk`` registers.

==============  ================  ================
Clock           SS                FF
==============  ================  ================
``core_clk``    462 to 517 ps     269 to 322 ps
``rx_clk<k>``   254 to 306 ps     151 to 190 ps
==============  ================  ================


2  Port timing budgets
======================

The budgets at the block pins are given in the next table. The external
delay is the part of the period used outside the block, and the internal
budget is what remains after the setup uncertainty. Port drivers are
modelled as ``BUFx4_ASAP7_75t_R`` and output loads as 3 fF.

==================================  ===========  ========  ===========  ===========
Ports                               Clock        Period    External     Internal
==================================  ===========  ========  ===========  ===========
``rx_valid<k>``, ``rx_data<k>``     rx_clk<k>    1280 ps   500 ps in    740 ps
``line_pull``                       core_clk     1000 ps   450 ps in    520 ps
``line_*`` outputs                  core_clk     1000 ps   450 ps out   520 ps
``cfg_in_*``, ``cfg_out_ready``     core_clk     1000 ps   500 ps in    470 ps
``cfg_out_*``, ``cfg_in_ready``     core_clk     1000 ps   500 ps out   470 ps
==================================  ===========  ========  ===========  ===========

The minimum external delay is 0 on every input. No port reaches another port
through logic inside the block. The ``core_clk`` budgets count from the mean
clock arrival at the block's registers, and the port registers are balanced
with the other leaves of the top, as stated in the Gimli-FXT specification,
section 5.3. The latest member input counts from the mean arrival of
``rx_clk<k>`` at the partition's registers, and the earliest from the
``rx_clk<k>`` edge at the block's pin. So ``rx_data<k>`` and ``rx_valid<k>``
may change at the edge at the pin, and the partition delays them for hold
itself. The top's own sign-off reads the partition by its abstract, which
shows no register behind the pin, and so counts the latest input from the
pin as well, about 260 ps earlier at SS. The flat timing of the routed
hierarchy checks the latest input against the registers' mean.

In scan shift every clock runs at 100 MHz (10 ns), ``scan_en`` is held at 1
and the resets are held inactive. The scan inputs and outputs have 300 ps
of external delay in both modes. They count from the mean arrival of
``core_clk``, and those of the partitions' recovered-clock chains also from
``rx_clk<k>`` at the pin. In functional mode the scan paths are not timed
(section 4).


3  Power
========

The block's supply pins are its M7 straps. The chip feeds them where its M8
straps, at a 20 um pitch, cross the block's M7 straps, so the block needs no
M8 inside its outline. The static IR-drop share of the block is 3% per rail,
of which the top takes 2% and each partition 1%. The sign-off run of
release 1.1.1 (run r27) measures 0.84% (VSS) and 0.95% (VDD) in the
partition and 1.42% on both rails in the top, so the block's sums are 2.26%
on VSS and 2.37% on VDD against 3%. The specification takes 1.2 mW for each of the 36
``fakeregfile_64x64`` and 0.8 mW for each of the two ``fakeram7_256x32`` in
the drop analysis. Sign-off adds these figures to each macro's own power from
the kit's typical Liberty (4.95 mW for a register file and 2.82 mW for a
schedule RAM in the workload), so its drop analysis draws 6.15 mW and
3.62 mW for each, more than the specification takes.

The workload power of each level is given by group in the next table, from
sign-off's instance power report of run r27 (``scripts/power_groups.py``).
Each partition copy counts at the partition's own total. The first column
counts the macros as sign-off does, the second at the specification's
figures alone. Both are estimates, because the kit's macro views are
typical-only models and the workload is one testbench run at the typical
corner.

============  ==============  ========  ================  ======================
Level         Group           Cells     Sign-off (mW)     Specification (mW)
============  ==============  ========  ================  ======================
fxt_member    macros          9         55.36             10.80
fxt_member    registers       7,165     8.64              8.64
fxt_member    clock network   780       5.21              5.21
fxt_member    logic           21,099    3.18              3.18
fxt_member    hold buffers    3,579     0.37              0.37
fxt_member    total           32,632    72.77             28.21
gimli_fxt     partitions      4         291.08            112.83
gimli_fxt     macros          2         7.24              1.60
gimli_fxt     registers       5,561     5.12              5.12
gimli_fxt     clock network   1,318     6.36              6.36
gimli_fxt     logic           21,149    6.44              6.44
gimli_fxt     hold buffers    683       0.04              0.04
gimli_fxt     total           28,717    316.29            132.39
============  ==============  ========  ================  ======================

The register files take 178 mW of the block's 316.3 mW by their Liberty
views alone, so the block's power rests mostly on a macro model. Cells are
counted without fillers, tap cells and decaps. The clock network holds the
clock gates and the buffers of the trunk and trees, and logic holds every
other cell, the port and repair buffers among them.


4  Test
=======

The scan ports are given in the next table.

==============  =====  ===  ========================================================
Port            Width  Dir  Use
==============  =====  ===  ========================================================
``scan_en``     1      in   Shift enable, also the test enable of every clock gate
``scan_in``     38     in   Chain inputs, [5:0] top, [8m+13:8m+6] partition m
``scan_out``    38     out  Chain outputs, same order
==============  =====  ===  ========================================================

The top has six chains of its own on ``core_clk``. Each partition has eight,
of which the lowest seven run on ``rx_clk<m>`` and the highest on the
partition's regional ``core_clk``. Each chain stays within one clock domain
and holds at most 1,000 flops (927 at most in the built design). In scan shift
all clocks run at 100 MHz, ``scan_en`` is held at 1 and both resets are held
inactive. In functional mode ``scan_en`` must be held at 0. The scan flops are
SDFH cells with an inverting output, so a chain can deliver its data inverted,
as the scan definition of the netlist states. The asynchronous-reset flops of
the reset synchronizers and the write side's ready flop of each partition are
not scanned.


5  Hand-off views
=================

The block is handed over as the views in the next table, all written by
``make handoff`` from the final databases of both levels, with a manifest
that names the commit and the database of each file.

==============  ====================================================================
View            Content
==============  ====================================================================
GDS             Layout of the block with both levels merged
LEF             Abstract of the block, with pins on the edges given in the Gimli-FXT
                specification, section 6.3, and obstructions on M1 to M7
Liberty         Timing views of the block at SS, TT and FF, each written with only
                that corner loaded and with no driving cell on the inputs
Netlist         Verilog netlist with the partitions as modules
SPEF            Parasitics of both levels, one extraction written for each corner,
                since the kit has one set of extraction rules
SDC             Constraints of the functional and the scan shift mode, with the
                port budgets resolved against the routed clock tree
==============  ====================================================================

The partition's views (GDS, LEF, Liberty, netlist, SPEF and SDC of
``fxt_member``) are delivered too, because the top level is timed and routed
against them. The partition's port budgets are derived from the top's
budgets and the channel wiring. Timing figures that rest on the kit's
typical-only SRAM and register-file views are estimates.
