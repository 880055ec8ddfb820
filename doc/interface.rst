=====================================
Gimli-FXT interface specification
=====================================

Gimli-FXT receives four 400GBASE-R FlexE members, drops the blocks of the
calendar slots provisioned as unavailable, and merges the surviving blocks of
the four members onto one 16-block line word for each framer pull. The top
level ``gimli_fxt`` runs on ``core_clk`` and holds four copies of the member
partition ``fxt_member`` (instances ``u_member0`` to ``u_member3``). Each
partition receives its member on that member's recovered clock and hands whole
eight-block words to the top through an elastic buffer.

Bit fields are written ``[msb:lsb]``, bit 0 is the least significant, and a
multi-bit field of lane, block or instance ``j`` is the ``j``-th slice counted
from bit 0. Core cycle ``n`` is the interval between rising edges ``n`` and
``n + 1`` of ``core_clk``, so a signal high in cycle ``n`` is sampled at edge
``n + 1``.


1  Top-level ports
==================

The ports of ``gimli_fxt`` are listed in the next table. Index ``k`` runs from
0 to 3 and names the member.

=====================  ====  =====  ============  ==========================================
Port                   Dir   Width  Clock         Function
=====================  ====  =====  ============  ==========================================
``core_clk``           in    1                    Core clock, 1.0 GHz
``core_rst_n``         in    1      async         Core reset, active low
``rx_clk<k>``          in    1                    Recovered clock of member k, 781.25 MHz
``rx_rst_n<k>``        in    1      async         Reset of member k's receive side, active low
``rx_valid<k>``        in    1      rx_clk<k>     The eight blocks on ``rx_data<k>`` are present
``rx_data<k>``         in    528    rx_clk<k>     Eight 66b blocks (section 2.1)
``line_pull``          in    1      core_clk      Framer pull, one line word each
``line_valid``         out   1      core_clk      Line word present, 8 cycles after its pull
``line_data``          out   1056   core_clk      Two member words (section 5.2)
``line_tag``           out   86     core_clk      Tags of the two halves (section 5.2)
``line_count_valid``   out   1      core_clk      Count word present
``line_count_member``  out   2      core_clk      Member of the count word
``line_count_good``    out   1      core_clk      Count word may be used (section 5.4)
``line_count_data``    out   128    core_clk      Count word (section 5.3)
``cfg_in_valid``       in    1      core_clk      Configuration word offered
``cfg_in_ready``       out   1      core_clk      Configuration word accepted
``cfg_in_data``        in    32     core_clk      Configuration word
``cfg_in_last``        in    1      core_clk      Last word of a packet
``cfg_out_valid``      out   1      core_clk      Response word offered
``cfg_out_ready``      in    1      core_clk      Response word accepted
``cfg_out_data``       out   32     core_clk      Response word
``cfg_out_last``       out   1      core_clk      Last word of a response
``scan_en``            in    1                    Scan shift enable
``scan_in``            in    38                   Scan chain inputs
``scan_out``           out   38                   Scan chain outputs
=====================  ====  =====  ============  ==========================================

The member inputs have no back-pressure. A word on the configuration streams
moves in each cycle in which its valid and ready are both high. Scan bits
[5:0] are the six chains of the top level and bits [8m+13:8m+6] are the eight
chains of partition ``m``, in the order of its own scan ports (section 9.1).
The chains are stitched by the flow, and in functional mode ``scan_en`` must
be held low.


2  Member input
===============

2.1  Blocks and lanes
---------------------

Each cycle of ``rx_clk<k>`` with ``rx_valid<k>`` high carries eight 66b
blocks in stream order. The fields of block ``j`` (0 to 7) are given in the
next table.

====================  =====================================================
Bits of ``rx_data``   Content
====================  =====================================================
[66j+65:66j+64]       Sync header (2'b01 data, 2'b10 control)
[66j+63:66j]          64-bit payload, byte n at [66j+8n+7:66j+8n]
====================  =====================================================

Block 0 is the first in the stream. A member carries four 100G FlexE
instances interleaved block by block, so lanes ``p`` and ``p + 4`` (lane pair
``p``, p = 0 to 3) always carry the same instance and lane ``p`` is the
earlier of the two. Which instance a lane pair carries is learned from the
instance number in its overhead. Two lane pairs that carry the same instance
number are a source error, and the resulting status is not specified.

2.2  Frame structure
--------------------

A FlexE frame is one overhead block followed by ``20 * R`` calendar blocks,
where R is the repetition count of member register +0x02 (section 8.2). R is
1023 for the standard frame, and smaller values (1 to 1022) shorten the frame
for simulation and lab loopback. The frame length is ``L = 20 * R + 1``
blocks. Calendar block ``n`` of a frame (n = 0 to 20R - 1, counted after the
overhead block) belongs to slot ``n mod 20`` and repetition ``n div 20``.
Eight FlexE frames form an overhead frame, whose overhead blocks have index 0
to 7, and 32 overhead frames form an overhead multiframe.

2.3  Overhead fields used
-------------------------

Overhead block 0 (the marker) is recognised when its sync header is 2'b10,
payload [7:0] is 0x4B and payload [35:32] is 0x5. The payload fields that the
block reads are listed in the next table. All other bits of the marker and
all bits of overhead blocks 1 to 7 are forwarded without being interpreted.

==================  ===========================================================
Marker payload      Use
==================  ===========================================================
[7:0]               Block type, 0x4B
[8], [11], [12]     Three copies of the calendar in use C (0 = A, 1 = B)
[9]                 OMF, overhead multiframe bit
[17:16]             Instance number (bits [23:18] are not used)
[35:32]             O code, 0x5
==================  ===========================================================

The calendar in use is the majority of the three copies of C. It applies to
the marker and to each block of the overhead frame that the marker starts,
up to the next marker.

Payload bits [63:48] of overhead block 2 carry a CRC-16 over the payloads of
overhead blocks 0, 1 and 2, with the CRC field taken as zeros. The polynomial
is x^16 + x^12 + x^5 + 1 with an initial value of 0xFFFF, and the bits are
fed in the order block 0 bit 0, block 0 bit 1, up to block 2 bit 63, with no
reflection and no final inversion. The CRC field holds the 16-bit result
with its least significant bit at payload bit 48. The CRC is checked only
when the lane pair is in overhead lock at overhead block 2 (section 2.4). A
mismatch adds one to the instance's 8-bit CRC error count, which wraps from
255 to 0. The CRC has no effect on forwarding.

2.4  Overhead and multiframe lock
---------------------------------

Each lane pair searches for the marker on its own. A marker seen while
searching sets the calendar position (overhead index 0), and a second marker
exactly ``8 * L`` blocks later gives overhead lock. If that block is not a
marker, the pair searches again. Once a marker has been found, markers at
other positions are ignored.

Lock applies per block. The marker that completes lock is the first block of
the pair in lock, and every later block is in lock until the third
consecutive missing marker. In lock, a block at the expected marker position
that is not a marker counts one miss. It is still treated as overhead block 0
of its overhead frame, and it enters the CRC of that frame, so a marker
damaged in its payload counts a CRC error as well as a miss. The block of the
third consecutive miss is out of lock, and the pair searches again from the
next block. The instance number and C are taken only from a marker at its
expected position, the one that completes lock included, and they keep their
values through missed markers.

Multiframe lock is status only. In overhead lock it is gained when OMF
changes value and changes again exactly 16 overhead frames later. An OMF
change sooner than 16 overhead frames after the one that started the count
starts a new count. A missed marker, or a 16th frame without the change, ends
the count. Multiframe lock is lost when OMF differs from its expected value in
two consecutive overhead frames, or with overhead lock. A count starts only
with a change after the overhead frame in which multiframe lock was lost.

A commit that changes R (section 8.4) returns all four lane pairs of the
member to searching. A commit that changes only slot maps leaves lock alone.


3  Slot filter and member words
===============================

3.1  Keep rule
--------------

A block is kept when its lane pair is in overhead lock and it is either an
overhead block or a calendar block whose slot is available. Slot ``s`` is
available when bit ``s`` of the slot map of the block's instance and of the
calendar in use C of its overhead frame is 1 (section 8.3). Kept blocks leave
bit for bit as they arrived, and all other blocks are dropped.

3.2  Block tag and position
---------------------------

Each kept block carries a 4-bit tag, whose fields are given in the next table.

=======  ===============================================
Tag bit  Meaning
=======  ===============================================
[1:0]    Instance number
[2]      Overhead block
[3]      Calendar in use C of the block's overhead frame
=======  ===============================================

Each kept block also carries a 16-bit calendar position through the packer.
Its fields are given in the next table.

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
[4:0]    Slot 0 to 19, or 31 for an overhead block
[14:5]   Repetition 0 to 1022, or the overhead index 0 to 7
[15]     Calendar in use C
=======  ==========================================================

3.3  Words
----------

The kept blocks of each rx cycle are appended, in lane order, to an
accumulator of up to 15 blocks. When the accumulator holds eight or more
blocks, its oldest eight leave as one word, and at most one word leaves per
cycle. A word leaves only when it is full, so kept blocks can wait in the
accumulator for any length of time. A member word consists of the eight
blocks (528 bits, block 0 the oldest, in the layout of ``rx_data``), their
eight tags (block b at [4b+3:4b]) and the position of block 0.

The elastic buffer numbers the words it writes. The first word written after
the write side's reset has word number 0, and each later word is one higher,
so a 16-bit count N of words written is also the number of the next word.
Words are stored with the low eight bits of their number. A word that arrives
while the buffer is full is not written, gets no number and adds one to the
member's 8-bit overflow count, which wraps.


4  Elastic buffer
=================

4.1  Write side
---------------

The buffer holds 64 words. The write side reports the buffer full when it
holds 64 words according to the read pointer as synchronized into
``rx_clk``, so words already read can still count as held for a few cycles.
For each instance ``i`` the write side keeps a position record, loaded with
the word number and the block 0 position of each word written whose block 0
has instance ``i``. A record is zero after the write side's reset until such a
word is written. The write side's ready level falls as soon as ``rx_rst_n``
is asserted, also while ``rx_clk`` is stopped, and rises one cycle after the
write side leaves reset.

4.2  Read side
--------------

The read side runs on the member's regional core clock and has two states,
FLUSH and RUN. In FLUSH each request gets an empty word. The buffer is
discarded while ``rd_run`` (section 6.2) is low and while the read side is in
reset. The read pointer then steps one word per cycle towards the
synchronized write pointer, so that the Gray pointer seen by the write side
changes one bit at a time, and the buffer ends up empty. While the
synchronized ready level is low, and for two cycles after it rises, the
write side is restarting from 0, and the read pointer is set straight to the
synchronized write pointer. It is set the same way whenever the two pointers
are more than 64 words apart, which is not a legal fill. The ready level
falls with the reset pin and rises only after the write side has been reset
on its own clock edges, so after an rx reset the read side never leaves
FLUSH before the write side has restarted, whether or not ``rx_clk`` ran
during the pulse (section 10.4).

When ``rd_run`` is high, the reset has ended and the write side is not
restarting, the pointer stops, and the read side enters RUN once the fill
reaches the start level. The decision compares the fill of the cycle in
which it is made, so RUN starts with at least the start level in the buffer.
With a start level of 1 the first request in RUN therefore reads a word. In
RUN each request reads one word when the fill is at least one word, and
otherwise it returns an empty word and adds one to the empty-read count. The
read side returns to FLUSH when ``rd_run`` falls, when the synchronized ready
level falls and when it is reset. Requests answered in FLUSH are not counted
as empty reads.

The fill is the synchronized write pointer minus the read pointer, in words
(0 to 64). The fill level (``sts_level``) reads 0 while the read side is in
reset, while the write side is restarting and when the two pointers are more
than 64 words apart, and otherwise it gives the fill. The pointers
can stand that far apart for a cycle after the write side restarts, or after
the member's gate opens on a buffer that restarted while it was closed. The
high-level alarm is raised while the read side is in RUN and the fill is at
or above the alarm level. Empty reads are normal, because the schedule reads
each member slightly faster than it writes, and they raise no alarm. The
overflow count and the alarm are the error indications.


5  Line output
==============

5.1  Pulls and line frames
--------------------------

A pull is ``line_pull`` high for one cycle, and it can be repeated in every
cycle. The pull in cycle 0 gets its line word with ``line_valid`` high in
cycle 8. The latency does not depend on traffic, tables or members.

An entry pointer advances by one for each pull and steps through entries 0
to 255 of the active schedule table. One pass of the table is a line frame,
and 32 line frames form a line multiframe. The first pull after a core reset
reads entry 0 of line frame 0. The pull that reads entry 0 is the frame
boundary pull, and the one that reads entry 0 of frame 0 is the multiframe
boundary pull.

The stages of the pull-to-data pipeline are given in the next table, as the
``core_clk`` edge that loads each stage when ``line_pull`` is high in cycle 0.

====  =====================================================  ==========
Edge  Stage                                                  Level
====  =====================================================  ==========
1     Pull register                                          top
2     Active table read at the entry pointer                 top
3     Entry registered, requests ``rd_req`` launched         top
4     Request captured in the partition's input register     partition
5     Buffer macro read                                      partition
6     Word registered, ``rd_present`` and word driven        partition
7     Merge select register                                  top
8     Line output register, ``line_valid`` high in cycle 8   top
====  =====================================================  ==========

5.2  Line word
--------------

The line word has two halves. Half ``h`` (0 or 1) is taken from the member
that the entry names for that half. Its fields are given in the next table.

==========================  ================================================
Field of half h             Content
==========================  ================================================
line_data[528h+527:528h]    The member word's eight blocks, block 0 lowest
line_tag[43h+31:43h]        Block tags, block b at [4b+3:4b]
line_tag[43h+39:43h+32]     Word number [7:0]
line_tag[43h+41:43h+40]     Member
line_tag[43h+42]            Present
==========================  ================================================

A half is present when its entry marks it used, the active table is valid and
the named member returned a word. A half that is not present is all zeros in
``line_data`` and ``line_tag``. While ``line_valid`` is low, ``line_data`` and
``line_tag`` carry no meaning. An entry whose two used halves name one member
is read as if its half 1 were unused.

5.3  Count words
----------------

At each frame boundary pull the top asks each member's write side for a
snapshot of its count N and its four position records, which the partition
takes in ``rx_clk`` as one value. Snapshot ``k`` is the one requested at the
boundary of frame ``k``. At the boundary of frame ``k + 1`` the top emits one
count word per member for frame ``k - 1``, built from snapshots ``k - 1`` and
``k``. The four count words are emitted with ``line_count_valid`` high in
cycles 4 to 7 after the cycle in which the boundary pull is high, member 0
first. Their fields are given in the next table.

==========================  ======================================================
Field                       Content
==========================  ======================================================
line_count_data[15:0]       Blocks written in the frame, 8 * (N_k - N_(k-1)) mod 2^16
line_count_data[31:16]      N_k, words written by snapshot k
line_count_data[47:32]      Instance 0 position record, block 0 position
line_count_data[55:48]      Instance 0 position record, word number [7:0]
line_count_data[79:56]      Instance 1 position record, same layout
line_count_data[103:80]     Instance 2 position record, same layout
line_count_data[127:104]    Instance 3 position record, same layout
==========================  ======================================================

A position record ties an instance's calendar position to a word number,
and the same word number appears in ``line_tag`` when that word is carried.
The snapshot is taken when the request reaches the write side, a few cycles
after the boundary, so the count of one frame can differ from the words read
in that frame by a few words. The sum over consecutive good frames is exact.

5.4  Good count words
---------------------

A count word has ``line_count_good`` high exactly when all of the following
hold, and otherwise its data fields have no meaning:

- snapshots ``k - 1`` and ``k`` were both requested at their frame boundary
  and captured before the next one,
- the member's write side was ready and its clock was not lost, as seen by
  the top, throughout frame ``k - 1`` and the following frame ``k``, in
  which snapshot ``k`` is taken,
- no core reset fell into those two frames,
- the member is enabled when the count word is formed.

A new snapshot request is sent to a member only when its previous request has
been acknowledged. At a boundary where the previous request is still
outstanding no request is sent, and the count words that would use the
missing snapshot are not good. After a core reset the first count words
appear at the first boundary pull, which starts frame 0, and they are not
good, because the snapshot before them does not exist.


6  Schedule tables and regional gates
=====================================

6.1  Schedule entries
---------------------

The top holds two schedule tables of 256 entries. The active table is read
by the pulls and the standby table is written and read by configuration
(addresses 0x1000 to 0x10FF, section 8.2). The fields of an entry are given in
the next table.

=====  =======================
Bits   Meaning
=====  =======================
[0]    Half 0 used
[2:1]  Half 0 member
[4]    Half 1 used
[6:5]  Half 1 member
=====  =======================

Other bits are stored, read back and ignored. The member field of an unused
half is ignored. An entry whose two used halves name one member is stored as
written, and its half 1 is treated as unused.

Software must write tables that meet two rules, which the hardware does not
check. A member with a share of S entries per frame is read at S/256 words per
pull, and S must cover the member's written rate at +100 ppm with pulls in
every cycle. The entries of each member must also be spread evenly, so that
any 32 consecutive entries, counted cyclically across the frame boundary,
hold ``floor(32 * S / 256)`` or ``ceil(32 * S / 256)`` of them. The
Gimli-FXT specification, section 4, derives the buffer fill from these
rules.

6.2  Table load and swap
------------------------

A write packet that starts at 0x1000 and carries exactly 256 data words makes
the standby table complete and records its member mask, which is the set of
members named by a used half. Any other write to a standby entry clears
complete. Writing 1 to bit 0 of the control register (0x0001) requests a
swap. A request is ignored while the standby table is not complete, and the
bit then reads back 0. Otherwise the swap is pending until the multiframe
boundary pull, which is the first pull that reads the new active table.

At the swap the two tables change roles, together with their masks and flags.
The new active table becomes valid. The new standby table keeps the complete
flag it had, so a table that was loaded and made active once can be swapped
back in without a reload. A core reset clears the valid and complete flags of
both tables and makes table 0 active. While the active table is not valid,
each pull gets a line word with both halves empty, and no member is read.

A member is read only while the line may use it:

``rd_run[m] = enabled[m] and active table valid and active mask names m and not lost[m]``

No request is sent to a member whose ``rd_run`` is low, so the halves that
its entries name are empty.

6.3  Regional gates
-------------------

The top gates ``core_clk`` for each partition. Gate ``m`` is open while member
``m`` is enabled, while the active table is valid and names ``m``, and for 16
cycles after the last request to ``m``. Every gate is also held open during a
core reset and for 16 cycles after it, so that the partitions' gated registers
see the synchronous reset. Status register 0x0002 shows the gate state. While
a gate is closed the partition's core side is stopped, and its fill level and
empty-read count hold their last values. The gates follow ``scan_en`` in scan
shift.

To add member ``m`` without a hit on the others, software enables ``m``
first, so that its gate opens and its read side discards, then loads a table
that names ``m`` and requests the swap. At the swap ``rd_run[m]`` rises and
the read side waits for the start level before it serves words. The enable
must reach the member at least 300 core cycles before the swap to a table
that names it, so that the words its buffer held while its gate was closed
are discarded. Otherwise its first words can be such words, and its fill can
start far above the start level. A full buffer of 64 words, discarded at one
word per cycle while a full member writes 0.78133 words per ns, empties in
64 / (1 - 0.78133) ns, about 293 ns.

To remove a member, the swap to a table without it comes first and the member
is disabled afterwards. An enabled member that the active table does not name
discards continuously, so it never overflows or raises the alarm. A disabled
member whose recovered clock runs is not read, so its buffer stays full and
its overflow count advances. That count carries no meaning until the member
is enabled.

6.4  Clock monitor
------------------

The top watches each recovered clock through ``sts_clk_toggle``, which changes
every four ``rx_clk`` cycles. Member ``m`` is marked lost when the
synchronized toggle has not changed for 32 core cycles, and it is no longer
lost after the toggle has changed 16 times with no gap over 32 core cycles. A
core reset clears the lost marks, and a member whose clock is stopped is
marked lost again 32 core cycles later. While a member is lost ``rd_run[m]``
is low, so its read side discards, its halves are empty, and its overhead and
multiframe lock bits read 0. The toggle stops during a member's own rx reset,
so an rx reset that lasts more than about 32 core cycles also marks the member
lost.


7  Configuration packets
========================

7.1  Packets
------------

Configuration arrives as packets on the ``cfg_in`` stream and each packet gets
one response on the ``cfg_out`` stream. A packet starts with a header word and
ends with the word that has ``cfg_in_last`` high. The header fields are given
in the next table.

=======  ==============================================
Bits     Header field
=======  ==============================================
[31:30]  Opcode, 2'b01 write, 2'b10 read
[29:28]  Reserved, ignored
[27:20]  Sequence tag, echoed in the response
[19:16]  Reserved, ignored
[15:0]   Start word address
=======  ==============================================

A write packet is the header and one or more data words. Data word ``n``
(from 0) is written to address ``start + n``, and addresses wrap from 0xFFFF
to 0x0000. Each word is checked as it arrives. A word to an unmapped address
is dropped and sets the packet's error flag, a word to a read-only register
is dropped without error, and the other words are written. A read packet is
exactly two words, the header and a count word whose bits [8:0] give the
number of registers to read (1 to 256). Bits [31:9] of the count word are
ignored.

Any other packet is refused and nothing of it is written. This covers the
opcodes 2'b00 and 2'b11, a write packet of the header alone, a read packet of
one word or of more than two words, and a read count of 0 or above 256.

7.2  Responses
--------------

The response words are given in the next table. A read response is a
header followed by one data word per register, in address order, and an
unmapped address reads 0 and sets the error flag. Bits that a table does not
name are 0.

==============  ==========  ======  ========  =============================  ========
Response        [31:30]     [29]    [27:20]   [15:0]                         Words
==============  ==========  ======  ========  =============================  ========
Write           2'b01       error   tag       Data words received mod 2^16   1
Read            2'b10       error   tag       Count                          1 + count
Refused         2'b11       1       tag       0                              1
==============  ==========  ======  ========  =============================  ========

``cfg_out_last`` is high on the final word of each response. The response is
sent after the last word of its packet is accepted and waits on
``cfg_out_ready`` for as long as needed. ``cfg_in_ready`` is low from the
cycle after a packet's last word is accepted up to the cycle in which the last
word of its response is accepted, and it rises in the next cycle. At all other
times after a core reset has ended, ``cfg_in_ready`` is high. Packets are
therefore handled one at a time and in order. A value written by a packet is
in effect, and reads back, by the time its response is offered. Nothing the
engine waits on depends on a recovered clock or on a gated region.


8  Register map
===============

8.1  Global registers
---------------------

The global registers are given in the next table. RO marks a read-only
register.

=======  =======  ====  ===============================================  ==========
Address  Bits     Type  Field                                            Reset
=======  =======  ====  ===============================================  ==========
0x0000   [31:0]   RO    Identifier                                       0x46585401
0x0001   [0]      RW    Swap request, reads 1 while the swap is pending  0
0x0002   [0]      RO    Active table (0 or 1)                            0
0x0002   [1]      RO    Swap pending                                     0
0x0002   [2]      RO    Active table valid                               0
0x0002   [3]      RO    Standby table complete                           0
0x0002   [7:4]    RO    Clock lost, bit 4 + m for member m               0
0x0002   [11:8]   RO    Commit pending, bit 8 + m for member m           0xF
0x0002   [15:12]  RO    Regional gate open, bit 12 + m for member m      0xF
0x0003   [15:0]   RO    Line frames begun since core reset, wraps        0
=======  =======  ====  ===============================================  ==========

Writing 0 to the swap request has no effect, and a pending swap can be
cleared only by a core reset. The line frame count advances at each frame
boundary pull, so it reads 1 after the first pull.

8.2  Member registers
---------------------

The registers of member ``m`` (0 to 3) lie at ``0x0100 + 0x20 * m`` plus the
offset in the next table. Registers marked S are shadow registers
(section 8.4). The standby schedule table occupies 0x1000 to 0x10FF, with
entry ``e`` at ``0x1000 + e``, read and write, 32 bits (section 6.1). All
other addresses are unmapped.

======  =======  ====  ================================================  =====
Offset  Bits     Type  Field                                             Reset
======  =======  ====  ================================================  =====
+0x00   [0]      RW    Member enabled                                    0
+0x01   [5:0]    RW    Start level, words                                8
+0x01   [13:8]   RW    Alarm level, words                                56
+0x02   [9:0]    S     Repetitions R (1 to 1023)                         1023
+0x08   [19:0]   S     Slot map, instance 0, calendar A                  0
+0x09   [19:0]   S     Slot map, instance 0, calendar B                  0
+0x0A   [19:0]   S     Slot map, instance 1, calendar A                  0
+0x0B   [19:0]   S     Slot map, instance 1, calendar B                  0
+0x0C   [19:0]   S     Slot map, instance 2, calendar A                  0
+0x0D   [19:0]   S     Slot map, instance 2, calendar B                  0
+0x0E   [19:0]   S     Slot map, instance 3, calendar A                  0
+0x0F   [19:0]   S     Slot map, instance 3, calendar B                  0
+0x10   [3:0]    RO    Overhead lock, bit i for instance i               rx
+0x10   [7:4]    RO    Multiframe lock, bit 4 + i for instance i         rx
+0x10   [11:8]   RO    Calendar in use, bit 8 + i for instance i         rx
+0x10   [12]     RO    High-level alarm                                  \-
+0x10   [13]     RO    Clock lost                                        0
+0x10   [14]     RO    Commit pending                                    1
+0x10   [15]     RO    Write side ready                                  rx
+0x11   [6:0]    RO    Fill level, words                                 \-
+0x12   [7:0]    RO    Overflow count                                    rx
+0x13   [31:0]   RO    CRC error count of instance i at [8i+7:8i]        rx
+0x14   [15:0]   RO    Empty reads in the last complete line frame       0
======  =======  ====  ================================================  =====

The reset column gives the value after a core reset. Fields marked rx follow
the member's rx side, which a core reset does not touch, and they are cleared
by the member's rx reset. Fields marked rx are undefined until the member's rx
clock has run through an rx reset. The alarm and the fill level come from the
read side, which holds its last values while its gate is closed. Slot map bit
``s`` set means that slot ``s`` is available (kept). The offsets +0x03 to
+0x07 and +0x15 to +0x1F are unmapped. The status registers are indexed by the
instance number read from the overhead. An instance that no lane pair carries
in lock reads 0 in register +0x10, and its CRC error count keeps its value.
The overflow and CRC counts wrap. The empty-read register is the difference of
the member's running empty-read count between the last two frame boundary
pulls, so a read close to a boundary can fall into either frame, and the value
of a frame that overlaps a reset has no meaning.

The enable, start level and alarm level act on the member at once. The
start level matters only in FLUSH. A start level of 0 lets the read side
enter RUN as soon as it may run, and an alarm level of 0 raises the alarm
throughout RUN.

8.3  Slot map layout at the partition
-------------------------------------

The eight slot map registers reach the partition as ``cfg_slot_map[159:0]``,
where bit ``40i + 20c + s`` is the register of instance ``i`` and calendar
``c`` (0 = A, 1 = B), bit ``s``. R reaches it as ``cfg_reps[9:0]``.

8.4  Commits
------------

The shadow registers are copied to the partition as one unit, called a
commit. The top keeps a held copy of each member's shadow registers and
drives it on ``cfg_slot_map`` and ``cfg_reps``. A commit of member ``m``
starts when no packet is open (from its first word accepted to its last word
taken by the engine) and no register write is in flight, the member's
commit toggles agree (``cfg_req`` equals the synchronized ``cfg_ack``), and
either the shadow differs from the held copy or a forced commit is due. The
held copy then takes the shadow and ``cfg_req`` toggles. The partition takes
the held copy into its working copy and returns the toggle on ``cfg_ack``.
The held copy does not change until that acknowledge arrives.

A forced commit is due for each member after a core reset and for member
``m`` when its synchronized write-side ready level rises, and it is cleared
when its commit is sent. Commit pending is shown for member ``m`` while
``cfg_req`` differs from the synchronized ``cfg_ack``, while the shadow
differs from the held copy, or while a forced commit is due. After its own rx
reset the partition works with all slots unavailable and R = 1023 until the
next commit arrives.

The blocks that pass the slot filter after the commit reaches the working
copy are filtered with the new map. To change the slots of a running
instance without a hit, software writes the map of the calendar that is not
in use, waits until commit pending is clear, and then has the source switch
calendars.


9  Partition ports
==================

9.1  Port list
--------------

The ports of ``fxt_member`` are listed in the next table. The west ports run
on ``rx_clk`` and have the meaning of the top's ``rx_*<k>`` ports. The others
sit on the east edge. A toggle is a one-bit request or acknowledge that
changes value once per transfer, and held data is stable while its transfer
is in flight.

===================  ===  =====  ==============  ==========================================================
Port                 Dir  Width  Clock           Function
===================  ===  =====  ==============  ==========================================================
``rx_clk``           in   1                      Recovered clock
``rx_rst_n``         in   1      async           rx reset, raw, active low
``rx_valid``         in   1      rx_clk          Blocks present
``rx_data``          in   528    rx_clk          Eight 66b blocks
``core_clk``         in   1                      Regional gated core clock
``core_rst_n``       in   1      async           Core reset, raw, active low
``rd_run``           in   1      core_clk        Read side may run (section 6.2)
``rd_req``           in   1      core_clk        Read one word
``rd_present``       out  1      core_clk        Word present
``rd_data``          out  528    core_clk        Word blocks, block 0 lowest
``rd_tag``           out  40     core_clk        [31:0] block tags, [39:32] word number
``cnt_req``          in   1      core, toggle    Snapshot request
``cnt_ack``          out  1      rx, toggle      Snapshot acknowledge
``cnt_data``         out  112    rx, held        Snapshot
``cfg_req``          in   1      core, toggle    Commit request
``cfg_ack``          out  1      rx, toggle      Commit acknowledge
``cfg_slot_map``     in   160    core, held      Slot map (section 8.3)
``cfg_reps``         in   10     core, held      Repetitions R
``cfg_start_level``  in   6      core_clk        Start level, words
``cfg_alarm_level``  in   6      core_clk        Alarm level, words
``sts_ready``        out  1      rx              Write side ready
``sts_clk_toggle``   out  1      rx              Bit 2 of a free-running rx counter
``sts_oh_lock``      out  4      rx              Overhead lock, bit i for instance i
``sts_mf_lock``      out  4      rx              Multiframe lock, bit i for instance i
``sts_cal``          out  4      rx              Calendar in use, bit i for instance i
``sts_crc_gray``     out  32     rx, Gray        CRC error count of instance i at [8i+7:8i]
``sts_ovf_gray``     out  8      rx, Gray        Overflow count
``sts_level``        out  7      core_clk        Fill, words
``sts_alarm``        out  1      core_clk        High-level alarm
``sts_empty_count``  out  16     core_clk        Empty reads, running count, wraps, cleared by either reset
``scan_en``          in   1                      Scan shift enable
``scan_in``          in   8                      Scan chain inputs
``scan_out``         out  8                      Scan chain outputs
===================  ===  =====  ==============  ==========================================================

Scan bits [6:0] are the seven ``rx_clk`` chains of the partition, of at most
932 flops each, and bit 7 is its ``core_clk`` chain of 639 flops. The top's
own six chains hold at most 927 flops each.

9.2  Read port
--------------

A request high on ``rd_req`` in cycle ``t`` is answered in cycle ``t + 3``
with ``rd_present``, ``rd_data`` and ``rd_tag``. An empty answer has
``rd_present`` low and zeros on ``rd_data`` and ``rd_tag``. Each request is
answered, whatever the state of the read side. The answer of a cycle without
a request is an empty word.

9.3  Toggle transfers
---------------------

The partition acts on a toggle whenever the synchronized request differs from
its own acknowledge, and then copies the request to the acknowledge. For
``cnt_req`` it loads ``cnt_data`` with the snapshot in the layout of the next
table and holds it until the next request. For ``cfg_req`` it copies
``cfg_slot_map`` and ``cfg_reps`` into its working copy and pulses a search
restart when R changed. The top keeps the held data stable from its toggle
until the acknowledge returns, and it sends no new request before then.

============  ==============================================
cnt_data      Content
============  ==============================================
[15:0]        N, words written since the write side's reset
[39:16]       Position record of instance 0
[63:40]       Position record of instance 1
[87:64]       Position record of instance 2
[111:88]      Position record of instance 3
============  ==============================================

A position record is ``{word number[7:0], block 0 position[15:0]}``. Both
acknowledges are 0 during an rx reset. Because the partition compares request
and acknowledge rather than looking for a change, a request that is left
unanswered by a reset on either side is answered once both sides run.


10  Resets and lost clocks
==========================

10.1  Reset timing
------------------

``core_rst_n`` and ``rx_rst_n<k>`` are asserted asynchronously and each
clock region synchronizes them on its own clock. The pin-level timing that
follows is given in the next table, with edges counted on the clock of the
region after the reset pin changes.

======================================================  ====================
Event                                                   Rising clock edge
======================================================  ====================
Registers take their reset values                       3rd after assertion
Last edge with the reset applied                        4th after release
First input transfer sampled in normal operation        5th after release
======================================================  ====================

Transfers offered in the two cycles after assertion can be lost, whether or
not they complete a handshake. While its clock runs, a reset pin must be held
low for at least eight cycles of its clock. An rx reset pulsed while
``rx_clk<k>`` is stopped must last at least 10.24 ns, and it takes effect on
the first edges after the clock returns. In the ``rx_clk<k>`` region both
assertion and release are then counted from the return of the clock, so the
region is in reset at the third and fourth edges only. The write side's ready
level is the exception, because it falls when the pin is asserted, with or
without a clock, and rises at the fifth edge (section 4.1). The first
accesses after each reset are given in section 11.4.

10.2  Core reset alone
----------------------

The effect of a core reset, with the rx resets released and the recovered
clocks running, is given at each port in the next table.

=======================  ==========================================================
Port                     Effect of a core reset alone
=======================  ==========================================================
``cfg_in_*``             ``cfg_in_ready`` is low. A packet partly accepted is
                         discarded, and the first word accepted afterwards is a
                         header.
``cfg_out_*``            ``cfg_out_valid`` is low and a response in progress is
                         abandoned.
``line_pull``            Ignored. Pulls in the pipeline are lost.
``line_valid``, data     ``line_valid`` is low.
``line_count_*``         ``line_count_valid`` is low. Count words resume at the
                         first boundary pull as stated in section 5.4.
``rx_*<k>``              Accepted as usual. The rx sides keep running, and their
                         buffers are not read until the members are enabled
                         again.
Registers                Reset values of section 8, both tables not valid and not
                         complete, no member lost, entry pointer 0.
Partition ports          Gates open, ``rd_req`` low, read sides in reset. A
                         forced commit per member brings each working copy back to
                         the reset values (all slots unavailable, R = 1023), and the
                         trackers then search again.
=======================  ==========================================================

A core reset alone does not clear the read pointers. While a read side is in
reset its pointer steps one word per cycle towards the synchronized write
pointer, as in any discard (section 4.2), and it does not jump, because the
write side stays ready. The gates stay open for 16 cycles after the core
reset ends, and the read sides go on discarding while ``rd_run`` is low. A
gate that then closes stops its read side where it is, and the discard
resumes when the gate opens again.

10.3  Member rx reset alone
---------------------------

The effect of a reset on ``rx_rst_n<k>`` alone is given at each port in the
next table.

=======================  ==========================================================
Port                     Effect of an rx reset of member k alone
=======================  ==========================================================
``rx_valid<k>``, data    Ignored, and the input register is cleared.
``line_*``               Pulls keep their latency. Member k's halves are empty for
                         each pull from three cycles before the cycle in which
                         ``rx_rst_n<k>`` falls, because the read side clears its
                         output register at the third edge after the fall. Earlier
                         pulls get their words. After the reset the read side
                         waits for the ready level, ``rd_run`` and the start
                         level. Other members are not affected.
``line_count_*``         Member k's count words are not good for each frame that
                         the reset overlaps (section 5.4).
``cfg_*``                Not affected. Member k's registers keep their values.
Status                   Lock, counts, fill and ready read 0. Commit pending is set
                         from the rise of the ready level until the forced commit
                         that follows it is acknowledged. During the reset
                         ``cfg_ack`` is 0, so commit pending is set only while
                         ``cfg_req`` is 1 or a commit is waiting, and the ready
                         bit shows the reset. Member k is marked lost if the
                         reset lasts over about 32 core cycles.
Partition                Accumulator, write pointer, word count, position records
                         and snapshot are cleared, the trackers search, and the
                         working copy takes the reset values until the next commit.
                         While the synchronized ready level is low, and for two
                         cycles after it rises, the read pointer is set straight to
                         the write pointer, so it follows it back to 0.
=======================  ==========================================================

10.4  Lost clock
----------------

When a recovered clock stops, the member is marked lost after 32 core cycles
(section 6.4) and its read side discards. Its commits and snapshot requests
stay outstanding, so commit pending stays set and its count words are not
good. When the clock returns, the member is no longer lost after 16 toggle
changes, and the read side restarts from FLUSH with the start level, so no
word completed before the stop is carried. Up to seven kept blocks that wait
in the accumulator when the clock stops can lead the first word completed
after the read side restarts.

A pulse on ``rx_rst_n<k>`` while the clock is stopped (section 10.1) clears
the write side's ready level at once, while the write side keeps its pointer
until the clock returns. From the pulse on, the read side discards, returns
no word and reads a fill of 0. The write side is reset on the third and
fourth edges after the clock returns, and its ready level rises on the fifth.
The read side sets its pointer to the restarted write pointer until two
cycles after it sees that level high.
The top sees the same low level, so the count words of the frames that
contain it are not good (section 5.4) and a forced commit follows its rise
(section 8.4). This holds whether or not the stop is long enough to mark the
member lost.


11  Requests that meet
======================

Each case in which two requests can meet on one register, table, toggle pair
or port is given in this section with its outcome and the testbench run that
checks it, named by the bench's ``+test`` argument. Where the order is free,
both outcomes are correct and a testbench must accept either. Cycles are
counted as at the head of this document, and a configuration write is timed
from the cycle in which its data word is accepted on ``cfg_in``.

11.1  Shadow registers and commits
----------------------------------

A shadow register whose data word is accepted in cycle W holds the new value
from cycle W + 3. If the value differs from the held copy, commit pending is
set from cycle W + 4, and if no commit of the member is in flight, the commit
starts in cycle W + 4, so ``cfg_req`` toggles and the held copy changes at
edge W + 5. Otherwise the held copy is kept, and the next commit starts in the
first cycle in which the synchronized ``cfg_ack`` has returned and no packet
is open (section 8.4). A commit carries the shadow as it stands in the cycle
in which it starts.

The cases of the configuration registers are given in the next table.

+----------------------------+----------------------------------------------------------+--------------------+
| Case                       | Outcome                                                  | Bench run          |
+============================+==========================================================+====================+
| Write to a shadow register | The shadow takes the value and reads it back at once.    | ``commits``,       |
| while the member's commit  | The commit in flight completes with the old held copy,   | ``config``         |
| is in flight               | and the next commit carries the new value. A value that  |                    |
|                            | is overwritten before that commit starts never reaches   |                    |
|                            | the partition, which ends with the last value written.   |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Several shadow registers   | Committed together after the last word of the packet,    | ``commits``        |
| written by one packet      | never in part. A packet with a long gap between its      |                    |
|                            | words is not committed before its last word.             |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Two packets write one      | The packets are handled in order and the later value     | ``commits``        |
| register                   | stays. For a shadow register the partition can receive   |                    |
|                            | both values in turn or only the later one.               |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Read of a register that a  | A shadow register reads the written value. The held and  | ``config``         |
| commit is changing         | working copies cannot be read, and commit pending shows  |                    |
|                            | the progress of the commit.                              |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Several registers read by  | Each register is sampled when its response word is       | Not checked        |
| one packet                 | formed, so the words are not one snapshot.               |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Forced commit while a      | The commit waits for the end of the packet and carries   | Not checked        |
| packet is being accepted   | the shadow with that packet's writes.                    |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Commit in flight when an   | The reset returns the working copy to its reset values   | ``commits``        |
| rx reset of the member     | whether or not the commit reached it. The commit counts  |                    |
| takes effect               | as answered when the reset clears ``cfg_ack`` to the     |                    |
|                            | value of ``cfg_req``, and otherwise the partition        |                    |
|                            | answers it after its reset. The order is free. In both   |                    |
|                            | cases the forced commit that follows the ready level     |                    |
|                            | sends the held copy again, so the partition ends with    |                    |
|                            | it.                                                      |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Core reset while a commit  | The held copy takes its reset values, and ``cfg_req``    | Not checked        |
| is in flight               | follows the synchronized ``cfg_ack`` while the reset is  |                    |
|                            | applied, so the partition can take the held copy several |                    |
|                            | times. A commit in flight when the reset takes effect    |                    |
|                            | can see the held copy change as it is taken, so the      |                    |
|                            | working copy can hold a mixture of the old and the reset |                    |
|                            | values until the next commit reaches it, at the latest   |                    |
|                            | the forced commit after the reset. The buffers are       |                    |
|                            | discarded until the members are enabled again, so only a |                    |
|                            | restart of the search can show it. Commit pending can    |                    |
|                            | read clear and set again in the first cycles after the   |                    |
|                            | reset.                                                   |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Write to a member whose    | Accepted and answered as usual. Commit pending stays set | ``commits`` (rx    |
| clock is lost or in rx     | until the rx side runs and acknowledges.                 | reset only)        |
| reset                      |                                                          |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Enable, start level or     | In effect from the next cycle of the member's read side. | ``config``,        |
| alarm level written during | The start level is used only in FLUSH.                   | ``add_remove``     |
| traffic                    |                                                          |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Enable cleared while the   | The member is no longer read and its halves are empty.   | ``add_remove``     |
| active table names the     | Its gate stays open while the table names it.            |                    |
| member                     |                                                          |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Slot map of the calendar   | The working copy changes on the ``rx_clk`` edge that     | Not checked        |
| in use committed during    | toggles ``cfg_ack``. The transfer sampled at the input   |                    |
| traffic                    | register two edges earlier and all later transfers are   |                    |
|                            | filtered with the new map, so an overhead frame can be   |                    |
|                            | split between the two maps. The block does not order a   |                    |
|                            | commit against the source's calendar switch (section     |                    |
|                            | 8.4).                                                    |                    |
+----------------------------+----------------------------------------------------------+--------------------+

11.2  Schedule tables and swap
------------------------------

A swap request is timed from the cycle W in which the data word that writes
bit 0 of 0x0001 is accepted, and the multiframe boundary pull from the cycle P
in which ``line_pull`` is high. Swap pending is set from cycle W + 3 if the
standby table is complete. The boundary pull makes the swap in cycle P + 1
when swap pending is set in that cycle, and in that cycle it reads the table
that becomes active. In every other cycle the pulls read the active table and
the configuration engine reaches the standby table, so the two never meet on
one RAM. An engine access that falls in cycle P + 1 waits one cycle and then
reaches the new standby table.

The cases of the schedule tables are given in the next table.

+----------------------------+----------------------------------------------------------+--------------------+
| Case                       | Outcome                                                  | Bench run          |
+============================+==========================================================+====================+
| Swap request and the       | For W <= P - 2 the swap is made at this boundary, and    | Not checked,       |
| multiframe boundary pull   | for W >= P - 1 at the next one. Status 0x0002 shows      | because the bench  |
|                            | which table is active.                                   | keeps requests     |
|                            |                                                          | away from the      |
|                            |                                                          | boundary           |
+----------------------------+----------------------------------------------------------+--------------------+
| Swap request while a swap  | No effect for W <= P - 1, and one swap takes place. A    | ``config`` (away   |
| is pending                 | request with W = P - 1 falls on the swap cycle and is    | from the boundary) |
|                            | lost. A request with W >= P is a new request, so the     |                    |
|                            | table that has just left the line is swapped back in at  |                    |
|                            | the next boundary if it is complete.                     |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Write to a standby entry   | The word is dropped and sets the error flag. The standby | ``config``         |
| while a swap is pending    | table keeps its entries and its complete flag, and the   |                    |
|                            | swap goes ahead.                                         |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Write packet to the        | Words accepted up to cycle P are dropped with the error  | Not checked        |
| standby table that spans   | flag. Words accepted from cycle P + 1 on are written to  |                    |
| the swap                   | the new standby table, which is the table that has just  |                    |
|                            | left the line, and clear its complete flag. The packet   |                    |
|                            | does not make that table complete.                       |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Swap request and table     | The words act in address order. If the standby table is  | Not checked        |
| words in one packet        | complete, the request becomes pending and the later      |                    |
|                            | table words are dropped with error. Otherwise the        |                    |
|                            | request is ignored and the table words are written.      |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Read of standby entries    | Each word returns the entry of the table that is standby | Not checked        |
| across a swap              | when the engine reads it. A read packet that spans the   |                    |
|                            | swap returns entries of the table that becomes active    |                    |
|                            | first and then entries of the new standby table.         |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Configuration access to    | No conflict, as stated above. Only a read can meet the   | ``config`` (away   |
| the standby table and a    | swap cycle, because table writes are refused while the   | from the swap)     |
| pull                       | swap is pending.                                         |                    |
+----------------------------+----------------------------------------------------------+--------------------+

11.3  Count snapshots
---------------------

The top sends a snapshot request at each frame boundary pull, and the request
is outstanding until the partition's acknowledge returns a few cycles later.
An rx reset clears ``cnt_ack`` and ``cnt_data`` (section 9.3), so it can meet
a request.

The cases of the count snapshots are given in the next table.

+----------------------------+----------------------------------------------------------+--------------------+
| Case                       | Outcome                                                  | Bench run          |
+============================+==========================================================+====================+
| rx reset takes effect      | The order is free. Either the partition answers before   | ``resets`` (count  |
| while a request is         | its reset takes effect, or the reset clears ``cnt_ack``. | words not good)    |
| outstanding                | When the cleared acknowledge equals ``cnt_req``, the top |                    |
|                            | takes the cleared snapshot (N = 0 and zero records) as   |                    |
|                            | the answer, and otherwise the partition answers after    |                    |
|                            | its reset with its restarted count. In every case the    |                    |
|                            | count words built from this snapshot are not good,       |                    |
|                            | because the write side's ready level falls in the same   |                    |
|                            | frame.                                                   |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| rx reset while no request  | When the reset clears ``cnt_ack`` away from ``cnt_req``, | ``resets`` (count  |
| is outstanding             | the partition answers a request that was not sent once   | words good again)  |
|                            | its reset ends, and the top ignores that answer.         |                    |
|                            | Requests resume at the first boundary at which the       |                    |
|                            | toggles agree.                                           |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Frame boundary pull during | A request is sent only if the toggles agree, and the     | ``resets``         |
| an rx reset                | partition answers it after its reset. Count words of     |                    |
|                            | frames that overlap the reset are not good (section      |                    |
|                            | 5.4).                                                    |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Core reset while a request | The top's toggle follows the synchronized acknowledge    | Not checked        |
| is outstanding             | during the reset. This withdraws the request, but the    |                    |
|                            | partition can still answer it, so the first boundary     |                    |
|                            | after the reset can send no request. The count words of  |                    |
|                            | frame 0 are then not good.                               |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Snapshot request due while | No request is sent. The count words that need the        | ``clock_stop``     |
| the previous one is        | missing snapshot are not good (section 5.4).             |                    |
| unacknowledged             |                                                          |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Acknowledge during the     | The snapshot is held while the four count words are      | Not checked        |
| count word output          | sent, so an acknowledge that arrives in those cycles is  |                    |
|                            | taken after the fourth word.                             |                    |
+----------------------------+----------------------------------------------------------+--------------------+

11.4  First access after a reset
--------------------------------

Edges are counted on the clock of the region after the reset pin rises, as in
section 10.1. The outcome of an access in the first cycle that the logic
accepts after each reset is given in the next table.

+----------------------------+----------------------------------------------------------+--------------------+
| Case                       | Outcome                                                  | Bench run          |
+============================+==========================================================+====================+
| Pull in the first cycle    | A pull sampled at the fifth edge is accepted, and pulls  | ``resets``         |
| after a core reset         | sampled earlier are ignored. It reads entry 0 of frame 0 |                    |
|                            | and is the frame and multiframe boundary pull. Its line  |                    |
|                            | word follows 8 cycles later with both halves all zeros,  |                    |
|                            | because no table is valid. Register 0x0003 then reads 1, |                    |
|                            | and the four count words of this boundary are not good.  |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Configuration word in the  | ``cfg_in_ready`` rises at the fifth edge, so the first   | ``resets``         |
| first cycle after a core   | word is taken at the sixth edge. It is read as a header. |                    |
| reset                      |                                                          |                    |
+----------------------------+----------------------------------------------------------+--------------------+
| Pull in the first cycle    | Accepted with the usual latency, and the other members   | ``resets`` (empty  |
| after an rx reset of       | are not affected. Member k's half is empty. Its read     | half, no earlier   |
| member k                   | side takes requests again from the fifth ``core_clk``    | word).             |
|                            | edge, but it answers empty words, which are not counted  |                    |
|                            | as empty reads, until the ready level, which falls with  | ``clock_stop``     |
|                            | the reset pin, has risen again and the fill has reached  | (pulse with the    |
|                            | the start level. This holds also when ``rx_clk<k>`` was  | clock stopped, no  |
|                            | stopped during the pulse. No word written before the     | earlier word, fill |
|                            | reset is returned.                                       | at most 64).       |
+----------------------------+----------------------------------------------------------+--------------------+
| rx transfer in the first   | The transfer sampled at the fifth ``rx_clk`` edge is the | ``first_transfer`` |
| cycle after an rx reset    | first one taken, and the one at the fourth edge is       |                    |
|                            | dropped.                                                 |                    |
+----------------------------+----------------------------------------------------------+--------------------+
