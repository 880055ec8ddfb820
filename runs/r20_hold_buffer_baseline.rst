===============================================
r20  Hold-buffer baseline on the r18 databases
===============================================

Release 1.1 is to halve the scan-link hold buffers of release 1.0 at each
level, counted on run r18's databases, and to set the repair margin on
scan-link endpoints from the difference between the flow's hold slack and
sign-off's on those links (Gimli-FXT implementation plan, section 9, and
Gimli-FXT design review, finding A1). This run measured both on the
databases of r18 and on the sign-off outputs of its release runs. Nothing
was built or changed. The databases were only read, and the flow,
constraints and sign-off configuration are those of release 1.0.

Method
======

``scripts/hold_buffers.tcl`` now classes the hold buffers of either level,
and takes the level from the block name. The top keeps its classes. The
partition's classes are given in the next table, in their order of
precedence, which decides the class of a chain that serves several paths.
A gate input counts under the clock of the flops that its logic reaches.

===================  ==========================================================
Class                Hold buffers on paths that
===================  ==========================================================
``scan_links``       end at an SI pin or a ``scan_out`` port, or start at ``scan_in``
``member_inputs``    start at ``rx_data`` or ``rx_valid``
``east_inputs``      start at any other input port (``rd_*``, ``cfg_*``, ``cnt_req``, ``scan_en``)
``outputs``          end at an output port
``macro_pins``       start or end at a register-file pin
``crossings``        run from a flop of one clock to a flop of the other
``core_clk_inside``  run between ``core_clk`` flops and clock gates
``rx_clk_inside``    run between ``rx_clk`` flops and clock gates
===================  ==========================================================

``scripts/scan_link_hold.tcl`` times every scan-link endpoint (each scan
flop's SI, the ``scan_out`` ports and the top's partition ``scan_in`` pins)
in a session set up as the ECO's. Both corners are loaded, the final SPEF is
read for each, and ``flow.sdc`` is read at load and again once the wires are
in. It writes the hold slack at each corner and, from the fast corner's
path, the start, the hold buffers' cell delay and, for a link from a flop,
the launch and capture clocks, clock to output, SI hold time, pessimism
removed and uncertainty. ``scripts/scan_link_hold.py`` sets these against
the per-endpoint hold slack in sign-off's own outputs (``sta.tsv`` of
``timing/shift/FF`` and ``timing/func/FF``) of the r18 release runs, which
were still in ``build/signoff``. From the checkout root::

    R=build/flow/results/asap7
    OUT=build/hold_baseline
    SIGNOFF=build/signoff

    HOLD_ODB="$R/fxt_member/base/4_cts.odb $R/fxt_member/base/6_final.odb" \
      HOLD_OUT=$OUT/fxt_member_hold_buffers.rpt \
      openroad -no_splash -exit scripts/hold_buffers.tcl
    HOLD_ODB="$R/gimli_fxt/base/4_cts.odb $R/gimli_fxt/base/6_final.odb $R/gimli_fxt/eco/6_final.odb" \
      HOLD_OUT=$OUT/gimli_fxt_hold_buffers.rpt \
      openroad -no_splash -exit scripts/hold_buffers.tcl

    FLOW_HOME=/opt/orfs/flow LINK_ODB=$R/fxt_member/base/6_final.odb \
      LINK_SPEF=$R/fxt_member/base/6_final.spef LINK_OUT=$OUT/fxt_member_scan_links.tsv \
      openroad -no_splash -exit -threads 2 scripts/scan_link_hold.tcl
    FLOW_HOME=/opt/orfs/flow LINK_ODB=$R/gimli_fxt/eco/6_final.odb \
      LINK_SPEF=$R/gimli_fxt/eco/6_final.spef LINK_VIEWS=build/flow/abstract \
      LINK_OUT=$OUT/gimli_fxt_scan_links.tsv \
      openroad -no_splash -exit -threads 2 scripts/scan_link_hold.tcl

    python3 scripts/scan_link_hold.py --level fxt_member --flow $OUT/fxt_member_scan_links.tsv \
      --signoff $SIGNOFF/fxt_member --out $OUT/fxt_member_scan_links.rpt
    python3 scripts/scan_link_hold.py --level gimli_fxt --flow $OUT/gimli_fxt_scan_links.tsv \
      --signoff $SIGNOFF/gimli_fxt --out $OUT/gimli_fxt_scan_links.rpt

The partition's ``base/6_final.odb`` is its ECO's result, which make copies
over the flow's. It and the top's ``eco/6_final.odb`` have the same SHA-256
as the ``layout/final.odb`` that the r18 sign-off runs read, and every input
had the same hash after the runs as before. Each session took under a
minute.

Hold buffers by class
=====================

Record r18 gives the partition 2,677 hold buffers, 2,675 from the tree step
and 2 from global routing. The databases hold 7,206 instances named
``hold<N>`` after the tree step and 6,982 after routing. The r18 figures
are the resizer's closing lines, and these count only the last stretch of
its repair. In the tree step's progress table the buffer count starts again
from zero twice while the area keeps growing::

    1850 |       0 |    2779 |            0 |    +4.1% | -111.613 | -28296.430 | _42634_/SI
    1860 |       0 |       8 |            0 |    +4.1% | -111.613 | -28296.430 | _42634_/SI
    3930 |       0 |    1746 |            0 |    +6.7% | -111.613 | -28296.430 | _42634_/SI
    3940 |       0 |       4 |            0 |    +6.7% | -111.613 | -28296.430 | _42634_/SI
    [INFO RSZ-0032] Inserted 2675 hold buffers.

The three stretches add up to 7,200 by the last printed row of each
(2,779, 1,746 and 2,675, with rows printed every ten iterations), against
the 7,206 in the database, whose buffers are numbered ``hold4640`` to
``hold11847`` with two gaps. At global routing the setup repair removed 441
buffers (``RSZ-0059 Removed 441 buffers``), all of them hold buffers of the
tree step, and the hold repair added 217 (``hold11848`` and above) where
its closing line reads 2. The top's figures (3,831 and 116) agree with its
database, since its repair never started its count again. Every total below
is a count of ``hold<N>`` instances in the database.

The top's hold buffers are given by class in the next table. Its ECO swaps
flavours only, so the table is the same before and after it.

====================  ==========  ===============  ==========
Class                 Tree step   Routed, no ECO   After ECO
====================  ==========  ===============  ==========
scan_links            3,615       3,688            3,688
into_partitions       0           0                0
out_of_partitions     0           0                0
ports                 3           19               19
inside_strip          213         240              240
Total                 3,831       3,947            3,947
====================  ==========  ===============  ==========

The partition's hold buffers are given by class in the next table. Its
routed database is the ECO's result.

====================  ==========  ==================
Class                 Tree step   Routed, after ECO
====================  ==========  ==================
scan_links            4,212       4,321
member_inputs         2,115       1,778
east_inputs           4           6
outputs               0           0
macro_pins            178         183
crossings             0           0
core_clk_inside       10          10
rx_clk_inside         687         684
Total                 7,206       6,982
====================  ==========  ==================

After routing, 3,818 of the partition's scan-link buffers are on
``rx_clk`` chains and 503 on the ``core_clk`` chain, and 29 of them are on
the eight links from the ``scan_in`` ports, up to five in series. The
member inputs have 337 fewer after routing, where the setup repair removed
buffers from them and the hold repair added some. The top's scan links are
93% of its hold buffers after routing, and the partition's are 62%.

Flow and sign-off on scan links
===============================

The scan-link endpoints number 7,053 in the partition (7,045 SI pins and 8
ports) and 5,629 at the top (5,559 SI pins, 38 ports and 32 partition
pins). Sign-off at FF in ``shift`` mode timed all of them. In ``func`` mode
it times none, because the constraints disable the SI checks and cut the
paths to ``scan_out`` in that mode, so no difference exists there. The
difference between the flow's worst hold slack over both corners and
sign-off's slack in ``shift`` at FF is given in the next table (ps). The
fast corner gave the flow's worst slack on every endpoint.

=========  ==========================  =========  ======  ======  ======  ======  ======  ======
Level      Links                       Endpoints  Mean    Median  5%      95%     Min     Max
=========  ==========================  =========  ======  ======  ======  ======  ======  ======
Partition  all                         7,053      0.000   0.000   0.000   0.000   0.000   +1.715
Partition  QN to SI                    7,037      0.000   0.000   0.000   0.000   0.000   0.000
Partition  scan_in to SI               8          0.000   0.000   0.000   0.000   0.000   0.000
Partition  QN to scan_out              8          +0.242  +0.031  +0.031  +1.126  +0.031  +1.715
Top        all                         5,629      0.000   0.000   0.000   0.000   -2.046  +2.046
Top        QN to SI                    5,553      0.000   0.000   0.000   0.000   0.000   0.000
Top        scan_in to SI               6          +2.045  +2.045  +2.045  +2.046  +2.045  +2.046
Top        QN to scan_out              6          -2.045  -2.045  -2.046  -2.045  -2.046  -2.045
Top        scan_in to partition pin    32         +0.256  0.000   0.000   +2.045  0.000   +2.046
Top        partition pin to scan_out   32         -0.256  0.000   -2.045  0.000   -2.045  0.000
=========  ==========================  =========  ======  ======  ======  ======  ======  ======

Between flops the two agree to the 0.001 ps to which sign-off writes its
slack, and every worst path starts at the same pin in both. Sign-off's
extraction of each level matches the flow's final SPEF line for line apart
from the date, and both read the kit's FF views, of which sign-off's copy
drops only a clock gate's enable condition. The differences therefore lie
in the constraints, and on these links they show only at the ports. There
sign-off counts the port budgets from the register nearest each corner's
own mean arrival, while the two-corner session takes one register for both
(record r18). That moves the top's port links by 2.05 ps either way and the
partition's ``scan_out`` links by up to 1.7 ps. After routing, the flow's
15 ps (``HOLD_SLACK_MARGIN``) on links between flops therefore lies wholly
above sign-off's own check.

The endpoints whose sign-off hold slack at FF in ``shift`` lies above each
threshold are counted in the next table, as routed and with the cell delay
of the hold buffers on each link's path taken off its slack.

=========  ==============  ==============  ==============  ==============
Above      Partition       Partition,      Top             Top,
(ps)                       no buffers                      no buffers
=========  ==============  ==============  ==============  ==============
0          7,053           6,304           5,629           4,710
5          7,053           5,895           5,629           4,311
10         7,053           5,020           5,626           3,535
15         6,970           2,892           5,616           2,016
=========  ==============  ==============  ==============  ==============

A link's hold buffers give 45.5 ps at the median in the partition (43.7 to
52.7 ps from the 5th to the 95th percentile) and 45.7 ps at the top. The
worst scan-link slack is +12.49 ps in the partition and +5.74 ps at the top,
with 82 and 13 endpoints under the flow's 15 ps margin.

Bare links against the plan
===========================

The plan takes a bare QN to SI link at FF as about 28.3 ps of clock to
output, 6.7 ps of SI hold time and 10 ps of uncertainty, which leaves
11.6 ps at zero skew. The links that kept no cell between the flops and the
links that got hold buffers give the figures in the next table (FF, flow
timing, medians with the 5th and 95th percentiles). Skew is the capture
clock less the launch clock and the pessimism removed, so that the slack is
the zero-skew figure less the skew.

==============================  ====================  ====================  ====================  ====================
Figure (ps)                     Partition, bare       Partition, buffered   Top, bare             Top, buffered
==============================  ====================  ====================  ====================  ====================
Links                           2,762                 4,273                 1,888                 3,664
Clock to output (QN)            40.8 (31.0 to 52.1)   29.4 (26.5 to 37.2)   35.2 (30.7 to 49.1)   30.3 (27.0 to 39.1)
SI hold time                    5.1 (1.7 to 5.8)      5.4 (4.9 to 6.2)      5.3 (1.9 to 6.3)      5.5 (4.5 to 6.6)
Uncertainty                     10.0                  10.0                  10.0                  10.0
Pessimism removed               19.2 (10.7 to 22.1)   16.4 (0.0 to 21.7)    35.0 (23.3 to 37.8)   27.9 (3.1 to 36.3)
Skew                            0.8 (-0.2 to 8.0)     4.4 (0.1 to 25.7)     0.5 (-0.7 to 6.9)     7.7 (0.1 to 33.4)
Slack at zero skew              26.0 (15.7 to 41.5)   14.0 (10.9 to 21.9)   20.3 (15.4 to 38.2)   14.6 (11.6 to 23.8)
==============================  ====================  ====================  ====================  ====================

The buffered links' zero-skew figure leaves out the wire, which is 0.3 ps
at the median on the bare links. Their clock to output is shorter than on
the bare links (31.5 ps on ``core_clk`` and 41.1 ps on ``rx_clk`` at the
partition's median), and within about 2 ps of the plan's. Their SI hold
time is 1.2 to 1.3 ps under the plan's, so such a link falls 0.4 to 1.0 ps
short of the 15 ps margin at zero skew, not 3.4 ps. The shortest clock to
output is 29.3 ps on a bare link and 25.2 ps on a buffered one. Less of the
buffered links' clock paths is shared, so less pessimism is removed and
their skew is larger.

The buffered links are split in the next table by the sign-off slack that
each would have without its buffers.

=====================  ==========  ====================  ==========  ====================
Slack without buffers  Partition   Skew, partition (ps)  Top         Skew, top (ps)
=====================  ==========  ====================  ==========  ====================
Under 0 ps             741         22.0 (13.5 to 43.9)   918         24.8 (15.5 to 46.8)
0 to 15 ps             3,333       3.7 (0.1 to 14.0)     2,692       4.5 (0.1 to 17.9)
15 ps and more         199         0.5 (-2.5 to 13.3)    54          2.1 (-3.6 to 18.4)
=====================  ==========  ====================  ==========  ====================

The 0 to 15 ps links, 78% of the partition's buffered links and 73% of the
top's, hold their buffers only for the margin. The links under 0 ps have a
capture clock 13 to 47 ps later than their launch (5th to 95th
percentile), and need delay for sign-off itself, whatever the margin.

Not measured
============

The flow and sign-off were compared at FF only, so sign-off's ``shift``
hold at SS was not set against the flow's slow corner. The slack without
buffers is an estimate, since each buffer's cell delay was taken off
sign-off's slack and the change of wire and load on the flop's output was
left out. No database was timed without its buffers. The tree step's hold
repair works on placement parasitics, and its slack on the scan links was
not set against the routed slack, so the part of the margin that covers
that estimate is not known. The partition's ECO session reads the SDC that
the flow wrote instead of reading ``flow.sdc`` again. That can move only its
8 ``scan_out`` links, and such a session was not run. No chain was re-ordered. The run
built nothing, so it has no row in the runs table.
