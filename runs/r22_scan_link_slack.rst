=================================================
r22  Scan-link slack from tree step to routing
=================================================

Release 1.1 repairs scan links to a margin of their own, set from the loss of
their hold slack between the step that repairs them and the routed database.
Record r20 showed that routed, the flow's hold slack on these links equals
sign-off's between flops and lies within 2.05 ps of it at ports. This run
measured the other part, on the databases of release 1.0.1 (run r21, the
design of r18). Nothing was built or changed.

Method
======

``scripts/scan_link_hold.tcl`` takes ``LINK_PARASITICS``. With ``spef``
(the default) the session is set up as the ECO's, as in r20. With
``placement`` it is set up as the tree step's repair: the platform's RC,
clock wires on M5, ``estimate_parasitics -placement``, and ``flow.sdc``
read again with the tree built. With ``global_route`` it reads the SDC that
the tree step wrote, as the global-route step does, and estimates from the
database's global routes. From the checkout root, with ``R`` the release
build's ``flow/results/asap7``::

    LINK_PARASITICS=placement LINK_ODB=$R/fxt_member/base/4_cts.odb \
      LINK_OUT=fxt_member_cts.tsv FLOW_HOME=/opt/orfs/flow \
      openroad -no_splash -exit -threads 2 scripts/scan_link_hold.tcl
    LINK_PARASITICS=global_route LINK_ODB=$R/fxt_member/base/5_1_grt.odb \
      LINK_OUT=fxt_member_grt.tsv FLOW_HOME=/opt/orfs/flow \
      openroad -no_splash -exit -threads 2 scripts/scan_link_hold.tcl

and the same for the top (``gimli_fxt/base/4_cts.odb`` and ``5_1_grt.odb``
with ``LINK_VIEWS`` set), beside the routed sessions of r20. The routed
sessions gave r20's figures exactly (worst scan-link slack +12.49 ps in the
partition and +5.74 ps at the top, and the same flow-to-sign-off table).
Each session took about a minute. The endpoints were matched by a scratch
script outside the checkout, which traced the cells ahead of each endpoint in
both databases.

An endpoint is compared only when its start and the chain of cells ahead of
it are the same in both databases. From the tree step that holds for 6,943
of 7,053 endpoints in the partition and 5,554 of 5,629 at the top; the rest
gained hold buffers at global routing. From global routing it holds for
every endpoint.

Results
=======

The loss of hold slack at FF on links from a flop's QN to an SI pin is given
in the next table, as the routed slack less the slack of the earlier step
(ps, negative where routing lost slack).

=================================  ======  ======  ======  ======  ======  =======
Links                              Count   Median  5%      1%      99%     Min
=================================  ======  ======  ======  ======  ======  =======
Partition, tree step to routed     6,928   +0.01   -3.08   -8.89   +14.65  -55.08
Partition, global route to routed  7,037   -0.72   -3.05   -4.80   +4.62   -18.35
Top, tree step to routed           5,479   -0.12   -5.25   -11.79  +10.83  -35.29
Top, global route to routed        5,553   -0.76   -4.09   -8.38   +7.54   -20.84
=================================  ======  ======  ======  ======  ======  =======

The clock part of the slack (launch less capture, with the pessimism
removed) moves most, from -6.9 to +9.9 ps (1% to 99%) in the partition
from the tree step. Clock to output, SI hold time and wire move by under
2 ps at the median on either side. Port links carry 29 ps or more of
routed slack in the partition and 52 ps or more at the top, and are not
set by this table.

The partition's tree-step figures also carry the legalization after the
repair. Its ``4_cts.odb`` does not time as the repair's last line reports
(+9.521 ps at ``_42889_/D`` in the log, +48.381 ps in this session),
because ``detailed_placement`` moved cells by 22,373 um in all after 7,206
hold buffers went in. At the top, whose legalization moved little, the
session gave the repair's last line exactly (+15.001 ps at
``_37478_/SI``). The global-route session gave the top's last repair line
exactly and the partition's within 0.9 ps.

Margins
=======

Global routing repairs every link that the tree step's estimate missed, so
the margin that the routed database needs is the loss from global routing.
Release 1.1 takes its 1% point, rounded up: 5 ps in the partition and 9 ps at
the top. The tree step aims at the same margin, since a tighter one only adds
buffers that global routing would otherwise place. Links that lose more than
the margin (about 1% of them) are left to the routed ECO, which holds scan
links to 2.1 ps, the port difference of r20.

Not measured
============

The tree step's own view of the partition before legalization was not kept,
so the partition's tree-step figures are an upper bound of the estimate's
error. Only the fast corner was compared. The links measured are those of
the serpentine chains of release 1.0, most of which join flops of different
leaf nets. Release 1.1 stitches the chains in tree order, which leaves far
fewer such links, so its losses were expected to be smaller; that is
checked on its own databases. The run built nothing, so it has no row in
the runs table.
