==============================
Gimli-FXT specification
==============================

Gimli-FXT is the FlexE group transport block of a packet-optical line card.
Each of the four blocks of the chip serves one 800G coherent line and four
400GBASE-R FlexE members. The block receives eight 66b blocks per cycle from
each member, keeps the overhead blocks and the blocks of available calendar
slots, and merges the survivors of all four members onto a 16-block line
word for each framer pull. It is implemented in ASAP7 at a 1.0 GHz core
clock.

The design has two levels. The top level ``gimli_fxt`` holds the
configuration engine, the schedule tables, the pull pipeline, the line merge
and the count words. The member partition ``fxt_member`` is hardened once
and placed four times (``u_member0`` to ``u_member3``). The ports, formats
and registers are given in the Gimli-FXT interface specification, and this
document does not repeat them.

The levels are summarized in the next table. The plan column holds the
estimates made before the RTL. The measured column holds the synthesized
cell counts with buffers and tie cells, for the top from its first synthesis
(run "Both levels placed", 20,825 cells without them) and for the partition
at two trackers (run "Trackers at two, with the tap check").

===========  ==============  ==================  ================  ===========================  ======  =========
Level        Module          Cells, plan         Cells, measured   Macros                       Layers  IR share
===========  ==============  ==================  ================  ===========================  ======  =========
Top          ``gimli_fxt``   15,000 of its own   22,696            2 x ``fakeram7_256x32``      M1-M7   2.0%
Partition    ``fxt_member``  25,000 each         27,047 each       9 x ``fakeregfile_64x64``    M1-M6   1.0%
===========  ==============  ==================  ================  ===========================  ======  =========


1  Function
===========

1.1  Member input
-----------------

Each partition captures ``rx_data`` and ``rx_valid`` in an input register at
its west edge on the member's recovered clock. There is no back-pressure,
so data that arrives while the member is in reset is lost. A member carries
four 100G instances interleaved block by block, so each instance occupies
one lane pair (lanes p and p + 4) once its overhead phase is found.

1.2  Overhead tracking
----------------------

The overhead trackers follow each instance: marker search and overhead lock,
multiframe lock from the OMF bit, the CRC-16 of overhead blocks 0 to 2, the
calendar in use by majority of the three C copies, and the calendar position
(slot 0 to 19, repetition 0 to R - 1) of each block. Each lane pair has its
own lock state and position counter. The parameter ``TRACKERS`` sets the
number of trackers per partition (2 to 4), and the partition is built with 2,
so each tracker serves two lane pairs and shares one CRC datapath between
them. Throughput is the same for every value. Synthesis of the partition
gives 27,036, 27,354 and 27,712 cells at 2, 3 and 4 trackers (run "Tracker
count against the cell estimate"). Every value is above the 25,000-cell
estimate, and 2 comes nearest it.

Every pair makes its filter decisions (lock, overhead, instance and calendar
position) two cycles after its blocks enter the tracker bank, one cycle for
the marker decode and one for the decision register, and this latency does
not depend on ``TRACKERS``. A data delay of exactly two stages holds the
blocks beside the decisions, so that the slot filter sees each block with its
own decisions. The CRC takes its payload from the last stage of that delay,
in the cycle in which the decision register flags the block as overhead.
Each pair reads the instance number and the C copies from its own marker
block, beside its lock decision, and keeps its own CRC remainder and overhead
block index. CRC errors are counted per instance, for the instance number
that the erring pair holds. A tracker shares only the CRC update logic
between its pairs. A pair presents overhead blocks to it only once out of
search, at its expected overhead positions, so one pair's blocks are at
least ten cycles apart. When both pairs of a shared tracker present an
overhead block in the same cycle, the first pair is served at once and the
block of the second pair is held for one cycle. A reset clears the held
block. A restart leaves it, and its check uses the lock recorded with it.
That extra cycle lies on the CRC and overhead-field status path alone, never
on the data or the filter decisions. In simulation an assertion checks that
every block that the CRC takes as overhead block 0 of a pair whose marker
decode fired is itself a marker, the held block included, so a tap or delay
that is one stage off fails the simulation.

Lock is decided per block. A pair that has found a marker waits for the
confirming marker one overhead frame later, and a miss there returns it to
search. The confirming marker and every later block are in lock, up to the
block of the third consecutive missed marker, which is not. The instance
number and C are taken only from a marker at its expected place and are kept
through missed markers. The search restarts only when a commit changes R.
The CRC of an overhead frame is checked only if the pair is in lock at its
overhead block 2. A marker missed in lock still enters the CRC as overhead
block 0, so a marker damaged in its payload counts a CRC error as well as a
miss.

1.3  Slot filter
----------------

The filter keeps a block when its lane pair is in overhead lock and the block
is an overhead block or belongs to an available slot of its instance and
calendar. Kept blocks are passed bit for bit with a 4-bit tag and a 16-bit
calendar position. The slot map holds 4 instances x 2 calendars x 20 slots.

1.4  Packer
-----------

The packer compacts up to eight survivors a cycle into full eight-block words
in three stages (keep count, compaction, accumulator). The accumulator holds
up to 15 blocks, because at most 7 blocks wait after a word leaves and at most
8 arrive in the next cycle. At most one word leaves per cycle, which matches
the input rate of one word of blocks per cycle. Each word carries its eight
tags and the calendar position of block 0.

1.5  Elastic buffer
-------------------

The elastic buffer moves words from the recovered clock to the core clock.
It is 64 words deep and 576 bits wide, built from nine ``fakeregfile_64x64``
macros (macro k holds word bits [64k+63:64k]). The stored word is the 528
block bits, the 32 tag bits and the 8-bit word number, with the top 8 bits
zero. The pointers cross as 7-bit Gray codes through two-flop synchronizers.

The write side numbers the words it writes and keeps, for each instance, a
record of the word number and block 0 position of the last word that started
with a block of that instance. The word count and the four records are held in
one register and are read by the top through a request and acknowledge toggle
pair, so that they are always sampled together.

The read side runs on the partition's gated core clock. It discards while
the member is not in use, waits for the start level after each flush, and
then returns one word per request, or an empty word when the buffer is empty.
Empty reads are expected because reads are over-provisioned, and they are
counted rather than raised as an alarm. Overflow and the high-level alarm
are the error indications. Section 4 derives the depth and the thresholds.

A core reset alone does not clear the read pointer. While the read side is
in reset or ``rd_run`` is low, the pointer steps one word per cycle towards
the synchronized write pointer, so that the Gray pointer seen by the write
side changes one bit at a time, and the buffer ends up empty. The pointer
jumps straight to the write pointer while the synchronized ready level is
low, which means that the write side is restarting from 0, and for two
cycles after the level rises, because the pointer crosses through one more
register than the level does. Because the read pointer has no reset value,
it also jumps whenever the distance is over 64 words, which is not a legal
fill, and RUN is never entered on such a distance.

The write side clears its pointer only on edges of ``rx_clk``, which may be
stopped while its reset pin is pulsed, and the read side's own reset can then
end long before the write side restarts. The write side's ready flop is
therefore cleared asynchronously by the rx reset synchronizer's release
stages (section 2.3), so the ready level falls with the pin and rises only
one cycle after the write side's own reset has ended. The read side, which
follows the write pointer while that level is low, never runs on the old
buffer. The multi-bit jump of the read pointer reaches the write side only
while its ready level is low, when it neither writes nor counts overflows,
and no word is written after an rx reset before the overhead locks again.
The RUN decision compares the start level with the fill of the cycle in
which it is made, so a word stepped over in the previous cycle is not
counted and RUN starts with at least the start level in the buffer. The fill
status reads 0 during the reset, while the write side restarts and when the
pointers are more than 64 words apart, because the two pointers can disagree
for a cycle while the write side restarts.

1.6  Line merge and schedule
----------------------------

Each pull reads one entry of the active schedule table. The entry names up to
two members, one for each half of the line word, and the top sends a read
request to each of them whose ``rd_run`` is high. The two answers are placed
side by side with their tags. The merge decides whether a half is present
from its own record of the requests it sent and from the word-present bit of
the partition, and it never samples a partition whose gate is closed.

The active and standby tables are two ``fakeram7_256x32`` macros. Software
loads the standby table and requests a swap, which takes effect at the next
line multiframe (32 frames of 256 pulls), so that members are added and
removed without a hit on the others. Each table has a valid flag, because the
macros have no reset state, and pulls return empty halves while the active
table is not valid.

1.7  Count words
----------------

At each line frame boundary the top requests a snapshot from each member and
emits, one frame later, a count word with the number of blocks written in the
previous frame and the four position records. Because each record is tied to
a word number that also appears in the line tag, the far end can restore each
member's rate and the calendar phase of each instance whatever the buffer
fill. A count word is marked not good when the member was not enabled, when
a snapshot missed its frame, or when a reset of either domain or a lost clock
overlapped its frame or the next one, in which its closing snapshot is taken.

1.8  Configuration
------------------

The configuration engine takes packets from a 32-bit valid/ready stream on
the north edge and answers each with a response. It runs on the ungated core
clock and waits on nothing that depends on a recovered clock or a gated
region. Member settings that the rx side uses (slot maps and R) are written
into shadow registers and sent to the partition as one commit per packet
through a request and acknowledge toggle pair, with the held copy stable until
the acknowledge returns. After either reset a forced commit sends the
settings again, so the partition and the registers cannot disagree.


2  Clocks, modes and resets
===========================

2.1  Clocks
-----------

The clocks are listed in the next table. The recovered clocks are
asynchronous to ``core_clk`` and to each other.

===================  =================  ====================  ===========  ===================
Clock                Partition port     Functional period     Shift        Setup / hold unc.
===================  =================  ====================  ===========  ===================
``core_clk``         ``core_clk``       1.000 ns              10 ns        30 ps / 10 ps
``rx_clk0..3``       ``rx_clk``         1.2798 ns             10 ns        40 ps / 10 ps
===================  =================  ====================  ===========  ===================

The recovered clock period is that of 781.25 MHz at +100 ppm. The
partition's ``core_clk`` is the output of its regional gate in the top.

2.2  Modes
----------

In functional mode ``scan_en`` is held at 0. In scan shift every clock runs at
100 MHz, ``scan_en`` is held at 1 and the resets are held inactive. Timing is
signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with
5% OCV. The SRAM views of the kit are typical only and are derated by 10%, so
figures that rest on them are estimates. The flow's own SDC leaves
``scan_en`` free, because a test enable held at 1 stops the static timer from
passing clock edges through the gates and would leave the gated flops
untimed during hold repair in shift. The sign-off modes hold it by case
analysis. Because that SDC times shift paths at the functional clocks, the
top's flow gives the paths from its ``scan_in`` ports and to its
``scan_out`` ports seven cycles for setup, at most 9 ns on either clock and
within the 10 ns shift period, with hold at the launch edge. With
``scan_en`` at 0 no flop reads its SI pin, so these ports carry no
functional data. ``scan_en`` itself changes only between shift and capture,
so its paths get 7 ns in place of a cycle or the crossing bound. The flow times each partition scan port on the clock of
its own chain (seven ``rx_clk`` chains, then the ``core_clk`` chain), where
the sign-off modes time it on both.

2.3  Resets
-----------

Both resets are asserted asynchronously and released through a synchronizer
in each clock region (``fxt_reset_sync``). The synchronizer has two
asynchronous-reset flops followed by two ordinary flops, so synchronous logic
sees the assertion only on a clock edge of its own region. All other logic
uses the last flop as a synchronous reset, because the ASAP7 scan flops have
no reset pin. The one exception is the write side's ready flop, which the
last asynchronous flop of the rx synchronizer clears directly (section 1.5).
The read side of each buffer has its own synchronizer for the member's rx
reset and is in reset while either reset is active.

A synchronous reset needs clock edges. Every clock gate is therefore held
open during a core reset, and the regional gates stay open for the hold time
given in the Gimli-FXT interface specification, section 6.3, so that the
gated registers see their reset. For the same reason the write side raises a
ready level once its reset has been clocked through, and the read side does
not leave FLUSH before it sees that level. The level falls with the reset
pin, so this holds whether or not ``rx_clk`` ran during the pulse (section
1.5). No port accepts a transfer while the logic behind it is in reset.

2.4  Lost clocks
----------------

The top watches each recovered clock from its ungated domain through a
toggle that the partition drives from a free-running counter. A member whose
toggle stops for 32 core cycles is marked lost. Its reads return empty words
and its buffer is discarded, so no word written before the stop is carried
after the clock returns. A reset pulse that arrives while the clock is
stopped is applied in the rx region on the first edges after it returns,
because the asynchronous flops of the synchronizer hold it. Those flops have
already been released, so the rx region is reset on two edges only. The
write side's ready level falls with the pulse itself and rises on the fifth
edge after the clock returns, so the read side discards from the pulse on,
and the top's forced commit and good-count rule see the restart, whether or
not the stop is long enough to mark the member lost.


3  Pull-to-data pipeline
========================

The pull-to-data latency is counted at the pins, from the cycle in which
``line_pull`` is high to the cycle in which ``line_valid`` is high for that
pull. The framer allows at most 11 cycles, and the design takes 8, which
leaves 3 cycles for later physical needs. The stages are given in the next
table, with ``line_pull`` high in cycle 0.

====  ================================================  ====================  ======
Edge  Stage                                             Place                 Cycles
====  ================================================  ====================  ======
1     ``line_pull`` captured in the pull register       Top, east edge        1
2     Active table macro read at the entry pointer      Top, east edge        1
3     Entry registered and decoded, requests launched   Top                   1
4     Request captured in the partition input register  Partition, east edge  1
5     Buffer macro read                                 Partition             1
6     Word registered in the partition output register  Partition, east edge  1
7     Merge select register                             Top, middle           1
8     Line output register drives ``line_valid``        Top, east edge        1
9-11  Spare up to the framer limit                                            3
====  ================================================  ====================  ======

The path crosses the block twice through two macro reads. No register sits in
the channel on either side of the partition boundary, so the paths from edge 3
to edge 4 and from edge 6 to edge 7 carry the strip wiring, the channel and
the partition's edge wiring in one cycle. This also keeps the boundary paths
long enough for hold at FF without a hold cell on each of the 572 read bits.


4  Elastic buffer sizing
========================

4.1  Read rate
--------------

A fully provisioned member keeps all eight blocks of each rx cycle, which is
one word per rx cycle, or 0.78133 words/ns at +100 ppm. With the framer
pulling in every cycle, a member named S times in the 256 entries of a frame
is read at S/256 words/ns, so a full member needs S = 201 (200.02 rounded up).
Four members together need about 401 of the 512 halves for the 12.5 Gblocks/s
that the line is provisioned for, plus one entry per member for rounding.

4.2  Worst fill
---------------

The schedule rule requires any 32 consecutive entries to hold
``m = floor(S/8)`` or ``m + 1`` entries of a member with share S. The largest
excess of writes over reads over a window of n pulls is bounded as follows,
with n = 32q + r and the write rate taken as S/256 words/ns:

- q consecutive 32-entry windows hold at least
  ``max(q * m, S - (8 - q)(m + 1))`` reads,
- r further entries hold at least ``max(0, r - 32 + m)`` reads, because the
  32-entry window that contains them holds at least m,
- after a whole frame of 256 pulls the excess is not positive.

Evaluating this bound for every S from 1 to 256 gives at most 10.25 words, at
S = 132 with q = 4 and r = 16. For a full member (S = 201) the bound is
6.4 words.

The worst fill is the sum of the terms in the next table. The fill is
counted from the last time the read side found the buffer empty or entered
RUN.

=========================================================  ===========
Term                                                       Words
=========================================================  ===========
Start level at RUN entry                                   8
Write pointer lag into ``core_clk`` (about 4 ns)           4
Schedule excess, any legal table                           10.25
Largest survivor burst                                     2.5
Read pointer lag into ``rx_clk`` (3 rx cycles, 3.84 ns)    4
Total, as seen by the write side                           28.75
=========================================================  ===========

The survivor burst is largest when 10 of the 20 slots of each instance are
available and contiguous, and all four instances are in phase. The packer then
delivers words at the full rate of one per rx cycle for 5 cycles and nothing
for the next 5, which is 2.5 words above the average. Fewer or more available
slots give a smaller burst.

The worst fill of 28.75 words stays within the 64 words of the buffer with a
margin of 35 words. A bunched table breaks this. A member of 48 slots (121
entries) with all its entries at the start of the frame goes 135 ns without a
read, in which 63 words arrive on top of the start level.

4.3  Start level and alarm
--------------------------

The start level defaults to 8 words, a reserve of about the schedule excess of
a full member (6.4 words), so that the first frames after a start seldom find
the buffer empty. Empty reads are harmless, and each word of start level adds
one word to the worst fill. The alarm level defaults to 56 words. It sits 27
words above the worst legal fill, so legal traffic never raises it, and 8
words below full, which gives about 10 ns of warning before a full member
overflows.


5  Clock plan
=============

5.1  Trunk and gates
--------------------

``core_clk`` enters at the middle of the east edge. A root buffer beside the
pin drives two spine buffers at y = 101.0 and 274.9 um, each midway between
the ``core_clk`` pins of two partitions. The trunk nets take a non-default
rule of double spacing at the layer's own width, which cuts their coupling to
neighbours. Each spine buffer drives the regional gates of its two partitions,
which stand beside the partitions' ``core_clk`` pins (y = 57.6, 144.5, 231.5
and 318.3 um), and two taps in the top strip level with those gates. The taps
carry the trees of the top's registers, its own clock gates and the schedule
RAMs. The merge datapath gate hangs from the root. Each regional gate is an
``ICGx4_ASAP7_75t_R`` that drives its partition's pin alone, and the merge
gate is an ``ICGx2_ASAP7_75t_R``, each with ``scan_en`` as test enable. All
trunk buffers are ``BUFx12_ASAP7_75t_L``, and the tree builder grows trees
only below the taps and the top's own gates, so that it adds no delay to the
trunk.

After the tree, every group of clock sinks (the registers on one net, the
subtree of one clock gate, one macro clock pin, and each partition behind its
regional gate with the partition's own latency) is brought to the mean
arrival of the latest group by buffers ahead of it. A subtree whose groups are
all early is delayed once, ahead of its highest buffer. The partition aligns
its own groups the same way, and a leaf whose registers span more than 40 um
is split before the alignment.

Each gate enable comes from a register placed beside the gate on the top's
leaf clock. The enable therefore launches at full leaf insertion delay into a
gate that is clocked early on the trunk. This is the one intentional offset
between regions, and it is timed with the offset at both corners, with no
exception. The trunk plan (buffer, tap and gate sites, the partition's
latency and a window of arrivals per region at SS and FF) is committed as a
file before clock tree synthesis, and the routed result is reported against
it for each region at both corners.

5.2  Planned latencies
----------------------

The latest group sets the target of the alignment. In every build so far that
was a clock gate of the top whose 144 registers are spread along the strip,
at 480 to 533 ps at SS in the tree step, depending on the placement (532.8 ps
in run r27, section 5.6). The
partitions are delayed ahead of their regional gates, so that each
partition's registers meet the top's. Only the top's registers therefore
have a window counted from the port. A partition's registers are planned
against the top's mean arrival as routed, and the regional gates against
the point where a partition's tree must start, which is the top's mean less
the partition's own latency. The flow measures that latency on the routed
partition, with a 45 ps edge at its pin, before the top's tree is built
(194 ps at SS and 121 ps at FF in run r27, 184 ps and 114 ps in run r25). A
regional gate and its pin wire add about 47 ps at SS and 19 ps at FF. At FF
the cells take about 0.55 to 0.65 of their SS delay.

The windows are given in the next table, as earliest and latest arrival
from the reference (sink counts of run r25). The top's window is 100 ps wide as the skew limit, and
a partition may stand 50 ps either side of the top's mean, half that limit.

==============================  =====================  ==============  ==============  ============  ========
Region                          Sinks                  Reference       SS              FF            Limit
==============================  =====================  ==============  ==============  ============  ========
Top core registers              5,561 flops, 2 macros  port            405-505 ps      220-320 ps    600 ps
Partition core registers        641 flops, 9 macros    top's mean      -50 to +50 ps   -50 to +50    600 ps
Regional gate pins              4 gates                top's mean      -115 to +20 ps  -90 to +45
                                                       less latency
Partition recovered clock       6,522 flops, 9 macros  port            230-350 ps      135-230 ps    350 ps
==============================  =====================  ==============  ==============  ============  ========

The top's groups are aligned at SS to the latest group, using the partition
latency measured at SS. Buffer chains, the partition's tree and the top's
trees all scale between corners as cells do, and the trunk's wires, which do
not, are shared by the partitions and the taps alike, so the regions stay
together at FF.

5.3  Port registers
-------------------

Port budgets are counted from the mean clock arrival at the registers of each
level, because the chip balances its own tree to the block's clock pins and
sees the block's ports relative to that arrival. A line output must
therefore reach its pin 1000 - 450 - 30 = 520 ps after the mean arrival, and a
configuration output 1000 - 500 - 30 = 470 ps after it. Clock-to-output (about
50 ps at SS), the port buffer and up to 60 um of wire take under 150 ps of
this. The port registers are balanced with the other top leaves, so no offset
is planned for them, and the sign-off holds them within 30 ps of the mean
arrival at every corner.

The member inputs' maximum input delay of 500 ps counts from the mean
arrival of ``rx_clk`` at the partition's registers, and their minimum of 0
from the ``rx_clk`` edge at the block's pin, which comes about 260 ps earlier
at SS. The partition therefore delays its inputs for hold itself, and the
delay cells and the input path must fit in 1280 - 540 - 40 = 700 ps after
the mean arrival, where 540 ps includes the top's port buffer and wire. The
partition's constraints give the latest input as a delay from the pin, 540 ps
plus the mean arrival, because OpenSTA keeps one reference for both bounds of
a port. The top counts its 500 ps from the register nearest its mean
arrival, which flat timing found up to 23 ps after the partition's own mean
(run r25), so the top's port buffer on each member input is SLVT, and its
buffer and wire take about 24 ps at SS.

5.4  Skew budgets
-----------------

The core skew limit of 100 ps across top and partitions and the recovered
clock limit of 80 ps are shared out as given in the next table (plan
estimates).

==========================================  ==========  ==========
Share                                       SS          FF
==========================================  ==========  ==========
Spread inside a partition after alignment   25 ps       25 ps
Alignment tolerance and overshoot           30 ps       20 ps
Leaf tree spread within one top group       25 ps       15 ps
Reserve                                     20 ps       40 ps
Core total (limit 100 ps)                   100 ps      100 ps
Recovered-clock tree skew (limit 80 ps)     50 ps       40 ps
==========================================  ==========  ==========

5.5  Gate enable window
-----------------------

The enable offset is the top leaf latency minus the gate pin latency, which is
about 255 ps at SS and about 145 ps at FF. For setup the enable must reach the
gate before the next edge at the gate pin, so clock-to-output, wire and gate
setup share 1000 - 255 - 30 = 715 ps at SS. For hold the enable changes at
least the offset after the edge at the gate pin, which leaves about
145 - 10 = 135 ps at FF before the gate's own hold time. The window is checked
at both corners with the offset that each corner delivers.

5.6  Routed clock table
-----------------------

The routed block of run "Read-side repair built" (r27) gives the arrivals in
the next table, as the mean of early and late arrival at each sink from the
clock pin, read by the project's clock table on the sign-off extraction. The
plan's windows are those of section 5.2, with the top's routed mean of
483.5 ps (SS) and 289.3 ps (FF) and the measured partition latency of
194.2 ps and 120.5 ps as references. The trunk plan was committed before
this build's clock tree.

==============================  ===============  ===============  ==================
Region                          SS (ps)          FF (ps)          Against the plan
==============================  ===============  ===============  ==================
Regional gate pins              252.1-258.1      154.1-160.3      inside
Partition core registers        478.5-516.7      284.1-322.1      inside
Top core registers              462.1-516.5      268.7-318.3      outside at SS,
                                                                  inside at FF
Partition recovered clock       254.1-305.6      150.5-190.3      inside
==============================  ===============  ===============  ==================

The top's core registers end 11.5 ps past their window at SS, because the
alignment's target, the latest group of the tree step, came out at 532.8 ps
in this build. ``core_clk`` insertion is 516.7 ps at SS and 322.1 ps at FF,
and its skew across top and partitions 54.5 ps at SS and 53.4 ps at FF. The
regional gates' clock pins stand within 6.0 ps of each other at SS and 6.2
ps at FF. Every gate enable meets setup (at least +416.6 ps at SS) and hold
(at least +176.7 ps at FF). The enable offset, from the gates' window to the
registers' window, is about 230 ps at SS and 135 ps at FF in this run.

5.7  Timing at first placement
------------------------------

Both levels were timed after their first placement at SS with ideal clocks,
scan flops, clock gates, 5% OCV and the setup uncertainty of section 2.1.
The worst setup slacks are given in the next table (measured, run "Both
levels placed").

=============  ============  ===========
Level          Clock         Setup slack
=============  ============  ===========
Partition      ``core_clk``  +22.0 ps
Partition      ``rx_clk``    +366.8 ps
Top            ``core_clk``  +62.9 ps
Top            ``rx_clk0``   +589.4 ps
Top            ``rx_clk1``   +589.5 ps
Top            ``rx_clk2``   +543.9 ps
Top            ``rx_clk3``   +472.8 ps
=============  ============  ===========

The worst partition ``core_clk`` path starts at the ``cfg_start_level``
port and ends at the read side's RUN flag. Before hold repair, and with ideal
clocks, the worst hold slack on ``core_clk`` is about -7 ps at both levels.
The clock trees, hold repair, routing and the FF corner were not part of
that run.


6  Floorplan
============

6.1  Partition
--------------

The partition area follows from the plan's cell count, the kit's cell sizes
and the macros. The plan takes 0.15 um2 per cell with one cell in five a scan
flop, which leaves 0.0975 um2 for the other cells, and uses the flop count of
section 8. The arithmetic is given in the next table (plan estimate).

===================================================  ===============
Item                                                 Area
===================================================  ===============
5,500 scan flops x 0.3645 um2 (``SDFHx1``)           2,005 um2
19,500 other cells x 0.0975 um2                      1,901 um2
Growth for scan, tree and repair, 20%                781 um2
9 macros x 234.1 um2 (8.36 x 28.0 um)                2,107 um2
Placed area                                          6,794 um2
Partition at 54% utilization                         12,581 um2
===================================================  ===============

At 2.3 : 1 this gives 170.1 x 74.0 um, and the partition core is planned at
about 171 x 74 um (all four in orientation R0). Inside the partition the data
flows west to east. The input register sits at the west edge, the trackers,
filter and packer in the west and middle, and the nine macros in the east part
with their pin edges (M4, on one side of each macro) facing logic channels.
The read side and the output registers sit at the east edge.

The built outline is sized by the flow from the synthesized area, as given in
the next table for the partition at two trackers (measured, run "Trackers at
two, with the tap check"). Scan growth is the area of an ``SDFHx1`` over a
``DFFHQNx1`` (0.0729 um2) for each flop, and 15% of the logic is added for
the clock tree and repair.

===================================================  ===============
Item                                                 Area
===================================================  ===============
Synthesized area, 9 macros of 2,106.7 um2 included   5,905.6 um2
Scan growth, 7,157 flops x 0.0729 um2                521.7 um2
Clock tree and repair, 15% of 4,320.6 um2 of logic   648.1 um2
Projected placed area                                7,075.4 um2
Core at 54% utilization                              13,103 um2
===================================================  ===============

The built partition die is 176.958 x 76.950 um (2.30 : 1), against 178.200 x
77.490 um with four trackers. Its core of 174.80 x 74.79 um lies 1.08 um
inside the die edge and is rounded to whole rows, which gives a projected
utilization of 54.1%. The die is never less than 76.46 um tall, so that the
531 west pins keep three M4 tracks each (section 6.3).

6.2  Die
--------

The planned die dimensions are derived in the next table (plan estimate).

===================================================  ===============
Item                                                 Size
===================================================  ===============
Four partitions, 4 x 74 um                           296 um
Three channels between partitions, 3 x 10 um         30 um
South and north margins, 2 x 5 um                    10 um
Die height                                           336 um
West margin (port buffers, recovered-clock roots)    5 um
Partition width                                      171 um
Channel between partitions and top strip             10 um
Top strip                                            54 um
Die width                                            240 um
===================================================  ===============

The planned die is 240 x 336 um, which is 1 : 1.40. Partition k occupies x = 5
to 176 um and y = 5 + 84k to 79 + 84k um. The channels are 10 um wide, within
the 12 um limit. The top strip runs from x = 186 to 240 um, with configuration
at its north end, the schedule tables and pull register at mid-east and the
merge in the middle. Its own cells and the two 351 um2 table macros take about
3,900 um2 on the same rule, about 22% of the strip, which leaves room for the
boundary wiring of 572 read bits per partition.

The built die follows the same rule from the partition die, as given in the
next table for release 1.1 (measured, run "Release 1.1 development build").
Positions are rounded up to the 0.054 um site grid across and to the 0.270
um rows up the die.

===================================================  ===============
Item                                                 Size
===================================================  ===============
Four partitions, 4 x 76.95 um                        307.80 um
Three channels between partitions, 3 x 10 um         30 um
South and north margins, 2 x 5 um                    10 um
Die height, rounded up to the 0.54 um rail pitch     348.300 um
Die width, die height / 1.40 on the site grid        248.832 um
Partition x                                          5.022 um
Top strip from x = 5 + 176.958 + 10 um               191.970 um
===================================================  ===============

The built die is 248.832 x 348.300 um (1 : 1.40), against 250.344 x 350.460
um with four trackers. The outline places the partitions at x = 5.022 um and
y = 5.130, 92.070, 179.010 and 265.950 um. After the macro placer's snapping
they sit at y = 5.184, 92.160, 179.136 and 265.920 um, which leaves channels
of 9.83 to 10.03 um. The top strip is 56.9 um wide. The top's own
synthesized area is 3,756.7 um2 without the partitions, and projected as for
the partition it needs 8,668 um2 at 54% utilization, which is 45% of the
strip's 19,308 um2 of core.

6.3  Pins
---------

The pin counts per edge are given in the next table, with the length over
which each group is spread at the built outline. Pins on the east edges use
the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), and pins on the
west edges use M4 alone. The north and south pins use M5 and M7 and sit over
the top strip.

====================  ================================================  =====  ===========
Edge                  Pins                                              Count  Spread over
====================  ================================================  =====  ===========
Top west              Member k beside partition k, 531 each             2,124  4 x 77.0 um
Top east              Line, pull, count words, ``core_clk``, reset      1,278  348.3 um
Top north             Configuration streams                             70     56.9 um
Top south             Scan                                              77     56.9 um
Partition west        ``rx_*``                                          531    77.0 um
Partition east        ``core_*``, ``rd_*``, ``cnt_*``, ``cfg_*``,       966    77.0 um
                      ``sts_*``, ``scan_*``
====================  ================================================  =====  ===========

The densest rows are the west edges, where 531 pins on M4 alone give one pin
per 145 nm, about three M4 tracks. The partition's east edge has 966 pins on
77.0 um, which over M4 and M6 is one pin per 159 nm on each layer, or three
M4 tracks and two and a half M6 tracks. The partition's pins reach 0.384 um
into its outline, twice the top's, so that the top's router can land wires
and vias on them clear of the partition's full-layer obstruction.


7  Power plan
=============

The partition grid has M1 and M2 rails and M5 and M6 straps, and its supply
pins are on M6. The top adds M7 straps over the whole block, joined to the
partitions' M6 pins, and its supply pins are on M7. The block is fed where the
chip's M8 straps cross the block's M7 straps. The top's M7 straps stand in
VSS and VDD pairs at a 5.4 um pitch, and one pair is centred on the
partitions' vertical centre line (x = 93.501 um), because the drop analysis
draws each partition's current at its centre and carries it along the
partition's M6 pins to the nearest straps.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. The partition takes 1% (7 mV at 0.70 V) and the top
2% (14 mV). Static drop is computed at the TT workload power with the macro
powers of the next table.

=========================  ======  ========  ============
Macro                      Each    Count     Total
=========================  ======  ========  ============
``fakeregfile_64x64``      1.2 mW  36        43.2 mW
``fakeram7_256x32``        0.8 mW  2         1.6 mW
=========================  ======  ========  ============

The logic power comes from the workload run's activity and is not estimated
here.


8  Test
=======

Every functional register is a scan flop (``SDFH``, so the chains invert),
except the asynchronous-reset flops of the reset synchronizers and the write
side's ready flop. Chains stay within one clock domain and hold at most 1,000
flops. The chain counts follow from the flop counts of synthesis, which are
given in the next table beside the plan estimates (measured, the top in run
"Both levels placed", the partition in run "Read-side repair built").

==================  ===============  ==============  ============  ======  ==============
Domain              Flops, plan      Scan flops      Asynchronous  Chains  Longest chain
==================  ===============  ==============  ============  ======  ==============
Partition rx_clk    4,500            6,519           3             7       932
Partition core_clk  1,000            639             4             1       639
Top core_clk        4,500            5,559           2             6       927
==================  ===============  ==============  ============  ======  ==============

Seven chains are the fewest that hold the partition's 6,519 ``rx_clk``
flops within the limit, and six the fewest for the top's 5,559. Each
partition therefore has 8 chains, seven on ``rx_clk`` and one on
``core_clk``, and the top has 6 of its own. The top's scan ports are
6 + 4 x 8 = 38 bits wide. The partition's core domain has four asynchronous
flops because its read side has a synchronizer of its own for the rx reset,
and its rx domain has three, the ready flop among them.
The flow swaps in the scan flops after the floorplan and stitches the chains
after global placement, in serpentine order across bands of 5.4 um, which
keeps the chain wires short while the cells are placed. Shift runs at 100 MHz
with the clock gates held open by ``scan_en``.

Once the clock tree is built, each domain's chains are stitched again in the
order of the tree. The domain's scan flops are taken leaf net by leaf net, in
depth-first order of the tree with the later branch first by the early
arrival at FF, and cut into the same number of chains as before, of equal
length. The flops of one leaf net follow each other by location. Links
inside one leaf net then share their whole clock path, so common-path credit
leaves no clock pessimism on them, and a link from one branch to the next
captures on the earlier branch. A link between subtrees shares only the path
above their common node and is repaired like any other. The chain count, the
1,000-flop limit, one clock domain per chain and the ports stay as given
above, and no chain ends on a synchronizer's first stage.

Hold repair keeps 15 ps over the hold check on every functional endpoint,
at both corners. A scan link between flops has no logic, and after routing
the flow's hold slack on it equals sign-off's, while port links differ by up
to 2.05 ps (run "Hold-buffer baseline on the r18 databases"). Scan-link
endpoints (SI pins, ``scan_out`` ports and the top's partition ``scan_in``
pins) are therefore repaired to a smaller margin, which covers the loss of
their slack from global routing to the routed database. On the release 1.0
databases that loss reached 4.8 ps in the partition and 8.4 ps at the top on
1% of the links from flops (run "Scan-link slack from tree step to
routing"). The tree step aims at the same margin, and global routing repairs
what the tree step's estimate missed. The margins are given in the next
table. The routed ECO holds scan links to 2.1 ps, which covers the port
difference, and every other endpoint to its own target.

==================  ==========================  ================  ================
Step                Functional endpoints        Scan links,       Scan links, top
                                                partition
==================  ==========================  ================  ================
Clock tree          15 ps                       5 ps              9 ps
Global routing      15 ps                       5 ps              9 ps
Routed ECO          0 ps partition, 15 ps top   2.1 ps            2.1 ps
==================  ==========================  ================  ================

Sign-off times shift hold at SS and FF with the full 10 ps uncertainty.
