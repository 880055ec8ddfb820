==============================
Gimli-FXT design review
==============================

The plan was reviewed before design work by working concrete cases through it:
ordinary traffic, limits and errors, mode changes, and the budgets recomputed
from the targets. Findings R1 to R11 came from the first review and S1 to S5
from a second one. Findings C1 to C5 came from a later review of the revised
``core_clk`` plan, with figures estimated from the kit's cell tables before
the top was rebuilt. Their fixes were made before run r17, except that of C2,
which was not made for the reason given in its row. Findings A1 to A3 came
from a review of the area-recovery plan of release 1.1 (two trackers, fewer
scan-link hold buffers and a smaller outline) against release 1.0. A2 is
covered in release 1.0.1, A1 has its baseline measured there, and the fixes
of A1 and A3 are part of release 1.1. Findings B1 to B16 came from a review of
the revised specification of release 1.1 by a reviewer who was given only
the requirements and that specification, before the RTL and flow were
changed. Findings D1 to D5 came from fault
reports against release 1.1's read side (D1, D2) and from a review of the
repair's RTL by a reviewer who had no part in it (D3 to D5), each worked
edge by edge. Their fixes are part of release 1.1.1.

Each finding is given in the next table with its severity, the fix now in the
Gimli-FXT specification, and the test or run that covers it. The bench runs
named are runs of the top-level testbench. All twelve bench runs (workload,
resets, clock_stop, overhead, worst_schedule, add_remove, commits, config,
phase, markers, packing and first_transfer) pass on the RTL and on the
netlists of both levels in the sign-off of release 1.1.1 (run r27).

+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| ID  | Failing case                       | Severity | Fix                                    | Covered by                             |
+=====+====================================+==========+========================================+========================================+
| R1  | Count and calendar position        | high     | Each word carries the position of its  | Bench runs workload (far-end restores  |
|     | crossed separately and could be    |          | first block. Count and four position   | rate and phase with uneven slot maps)  |
|     | torn, one phase stood for four     |          | records are held in one register and   | and resets (not-good marking).         |
|     | instances, and a one-domain reset  |          | read through a request and acknowledge |                                        |
|     | made the Gray count jump.          |          | toggle pair. Frames that overlap a     |                                        |
|     |                                    |          | reset or miss the acknowledge are      |                                        |
|     |                                    |          | marked not good.                       |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R2  | A 48-slot member's 121 entries     | high     | Spreading rule for schedule entries.   | Bench run worst_schedule (worst legal  |
|     | bunched at the start of the frame  |          | The worst fill under the rule is       | table at +100 ppm without loss,        |
|     | leave 135 ns without reads, and    |          | derived in the specification (28.75 of | bunched table shows overflow).         |
|     | more words arrive than the buffer  |          | 64 words).                             |                                        |
|     | holds.                             |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R3  | Latency was counted from the pull  | high     | Latency counted pin to pin, channel    | Bench run workload (pull latency       |
|     | register and the macro read had no |          | registers removed and the macro read   | figure, goal of at most 11).           |
|     | stage, so the pipeline was 12      |          | given its own edge. Fixed at 8 cycles. |                                        |
|     | cycles at the pins against 11.     |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R4  | Over-provisioned reads find a full | low      | Empty reads are a per-frame count.     | Bench run workload (no alarm in normal |
|     | member's buffer empty about once a |          | Overflow and the high-level alarm are  | traffic).                              |
|     | frame, so an underflow alarm would |          | the error indications.                 |                                        |
|     | be raised all the time.            |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R5  | Removing a member closed its gate  | high     | A gate stays open while the member is  | Bench run add_remove.                  |
|     | while the old table still named    |          | enabled, while the active table names  |                                        |
|     | it, so the merge took a frozen     |          | it and for 16 cycles after the last    |                                        |
|     | word as data, and stale words left |          | request. The merge uses its own        |                                        |
|     | first on return.                   |          | request record. The read side discards |                                        |
|     |                                    |          | while the member is not in use.        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R6  | A commit toggle without            | high     | Shadow and held copy with a request    | Bench run commits.                     |
|     | acknowledge lost commits on        |          | and acknowledge toggle pair, commit    |                                        |
|     | back-to-back writes and during a   |          | pending in status, reload after the    |                                        |
|     | member reset.                      |          | partition's reset.                     |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R7  | With a recovered clock stopped, a  | high     | The read side is released only by the  | Bench run clock_stop.                  |
|     | reset pulse never reached the      |          | write side's ready level. A clock      |                                        |
|     | write pointer, and the read side   |          | monitor marks the member lost, returns |                                        |
|     | later read stale words while       |          | empty words and discards its buffer.   |                                        |
|     | status showed lock.                |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R8  | The schedule macros have no reset  | high     | A valid flag per table, cleared by     | Bench run resets (pull in the first    |
|     | state, so the first pull after a   |          | reset and set by a swap onto a         | cycle after core reset). Four-state    |
|     | core reset read an undefined       |          | complete table. Pulls return empty     | simulation after reset (run r06).      |
|     | entry.                             |          | words while the active table is not    |                                        |
|     |                                    |          | valid.                                 |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R9  | Flop counts were understated,      | medium   | Flop, chain and scan port counts       | First synthesis report and the chain   |
|     | which broke the 1,000-flop chain   |          | derived from the first synthesis.      | counts derived from it (run "Both      |
|     | limit and the planned utilization. |          | Partition estimate of 171 x 74 um,     | levels placed"). Placed-design check   |
|     |                                    |          | outline fixed at RTL freeze.           | of chains and utilization. Scan shift  |
|     |                                    |          |                                        | simulation through all 38 chains on    |
|     |                                    |          |                                        | the routed netlists, runs r07 and r18. |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R10 | Registers on both sides of the 10  | high     | No channel registers. Top and          | Sign-off hold at FF after routing      |
|     | um channel left 13 ps of hold      |          | partition trees balanced at SS and FF, | (+1.5 ps partition, +3.3 ps top) and   |
|     | margin at FF on 2,308 bits.        |          | and boundary hold cells counted in the | flat timing of the routed levels at FF |
|     |                                    |          | top's plan.                            | (+4.6 ps), run r18.                    |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| R11 | In shift the gates' test enable at | high     | The flow's SDC leaves ``scan_en``      | Flow SDC that leaves ``scan_en`` free  |
|     | 1 stops timing through the gates,  |          | free, and the sign-off modes hold it   | (``constraints/*/flow.sdc``). Sign-off |
|     | so the flow left the gated flops   |          | by case analysis.                      | shift-mode hold at SS and FF on both   |
|     | unrepaired for shift hold.         |          |                                        | levels after routing, run r18.         |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| S1  | An added member's buffer overflows | high     | The read side discards while the       | Bench run add_remove.                  |
|     | before the swap that starts its    |          | active table does not name an enabled  |                                        |
|     | reads.                             |          | member, and the start level applies at |                                        |
|     |                                    |          | the swap.                              |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| S2  | After a core reset alone a         | high     | A forced commit per member after each  | Bench run commits.                     |
|     | partition keeps its old slot map   |          | core reset, and after each rise of the |                                        |
|     | while the registers show the       |          | member's write-side ready level.       |                                        |
|     | defaults.                          |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| S3  | The count word's calendar          | high     | Word numbers in the stored word, on    | Bench run phase.                       |
|     | positions cannot be tied to any    |          | the line tag and in the count word's   |                                        |
|     | word on the line.                  |          | position records.                      |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| S4  | Asynchronous reset assertion       | high     | Two ordinary flops after each reset    | Synchronizer structure, two            |
|     | drives synchronous logic in a      |          | synchronizer, so assertion reaches     | asynchronous flops then two ordinary   |
|     | clock domain that is still         |          | synchronous logic on a clock edge.     | flops (``fxt_reset_sync``). Bench run  |
|     | running.                           |          |                                        | resets (a member's halves empty from 1 |
|     |                                    |          |                                        | ns after its reset falls). Crossings   |
|     |                                    |          |                                        | check of sign-off on both routed       |
|     |                                    |          |                                        | levels, run r18.                       |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| S5  | A multi-word slot map update is    | high     | The packet is the unit of commit. No   | Bench run commits.                     |
|     | committed after its first word.    |          | commit starts while a packet is partly |                                        |
|     |                                    |          | accepted.                              |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| C1  | The trunk plan (Planned windows)   | medium   | The SS windows were derived again      | Clock table of the routed top, runs    |
|     | takes the gate clock pins at 130   |          | before the tree from the kit's tables  | r17 and r18.                           |
|     | ps and the gate at 35 ps at SS.    |          | (gate pins 125 to 175 ps, registers    |                                        |
|     | The kit's ICGx4 takes 54 to 59 ps  |          | 360 to 450 ps), and once more from the |                                        |
|     | into the partition pin's 11.4 fF   |          | tree step of run r15, whose latest     |                                        |
|     | with a 40 to 58 ps input edge, and |          | group (a top clock gate with 144       |                                        |
|     | the root and spine buffers on      |          | registers over 272 um of the strip)    |                                        |
|     | about 205 and 150 um of trunk put  |          | set the target near 500 ps: gate pins  |                                        |
|     | the gate pins at 144 ps (the       |          | 200 to 290 ps, registers 460 to 560 ps |                                        |
|     | flow's M5 estimate) to 149 ps      |          | at SS, 255 to 360 ps at FF.            |                                        |
|     | (double-width wire). The partition |          |                                        |                                        |
|     | registers then arrive at 392 to    |          |                                        |                                        |
|     | 420 ps, and the top is aligned to  |          |                                        |                                        |
|     | their mean of 400 to 407 ps, so    |          |                                        |                                        |
|     | both 330 to 400 ps windows are     |          |                                        |                                        |
|     | missed and the clock table fails.  |          |                                        |                                        |
|     | The 600 ps limit keeps about 160   |          |                                        |                                        |
|     | ps of margin.                      |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| C2  | The specification (sections 5.1    | low      | Not made. The merge gate takes the     | Gate enable lines of the clock table,  |
|     | and 5.2) puts five gates within 30 |          | alignment's chain like every other     | runs r17 and r18.                      |
|     | ps at 180 ps, but the trunk plan   |          | group, and the clock table has no      |                                        |
|     | hangs the merge gate from the root |          | scope for a single gate, so its        |                                        |
|     | and gives it no window. Its clock  |          | arrival is read from the table's gate  |                                        |
|     | pin sits at 61 to 76 ps at SS, and |          | lines only.                            |                                        |
|     | the alignment then puts a chain of |          |                                        |                                        |
|     | about eight BUFx12 (180 ps) ahead  |          |                                        |                                        |
|     | of it, so it ends near 240 to 260  |          |                                        |                                        |
|     | ps against 144 to 149 ps for the   |          |                                        |                                        |
|     | regional gates. The clock table    |          |                                        |                                        |
|     | checks only its enable.            |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| C3  | The trunk plan (Planned windows)   | low      | The trunk plan lists the enable offset | Gate enable lines of the clock table   |
|     | states that no region is offset on |          | with its reason and the figure of each | at SS and FF, runs r17 and r18.        |
|     | purpose. The gate enables still    |          | corner.                                |                                        |
|     | launch from top registers at about |          |                                        |                                        |
|     | 400 ps at SS and 225 ps at FF into |          |                                        |                                        |
|     | gate pins at about 145 and 80 ps,  |          |                                        |                                        |
|     | an offset of about 255 and 145 ps. |          |                                        |                                        |
|     | Every intentional offset must be   |          |                                        |                                        |
|     | listed with its reason. The window |          |                                        |                                        |
|     | itself holds, with about +550 ps   |          |                                        |                                        |
|     | of setup slack at SS and +170 ps   |          |                                        |                                        |
|     | of hold slack at FF.               |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| C4  | Section 5 of the specification     | low      | Section 5 of the specification was     | Clock table at SS and FF, runs r17 and |
|     | still describes the earlier trunk  |          | rewritten from the revised plan, with  | r18.                                   |
|     | (ICGx2 gates, taps on the root,    |          | the alignment at SS and the windows of |                                        |
|     | 430 ps at SS, 240 ps at FF, an     |          | both corners.                          |                                        |
|     | enable offset of 250 and 130 ps)   |          |                                        |                                        |
|     | and a top tree balanced to the     |          |                                        |                                        |
|     | partition's views at SS and FF.    |          |                                        |                                        |
|     | The revised flow aligns at SS      |          |                                        |                                        |
|     | only, with the trunk plan's 199    |          |                                        |                                        |
|     | ps, and reads the plan's FF figure |          |                                        |                                        |
|     | of 122 ps nowhere. The FF residual |          |                                        |                                        |
|     | is small by the kit's tables (the  |          |                                        |                                        |
|     | merge group about 7 ps ahead of    |          |                                        |                                        |
|     | the partitions, the tap groups     |          |                                        |                                        |
|     | within 2 ps), so no limit fails,   |          |                                        |                                        |
|     | but the specification does not     |          |                                        |                                        |
|     | describe what is built.            |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| C5  | The trunk plan (Partition latency) | low      | Run record r14 gives the partition's   | Run record r14.                        |
|     | takes 199 ps at SS and 122 ps at   |          | entry at SS and FF, with and without   |                                        |
|     | FF from run r14, the partition     |          | pin slew.                              |                                        |
|     | rebuilt with aligned groups, but   |          |                                        |                                        |
|     | no run record of r14 exists. The   |          |                                        |                                        |
|     | figures and the 45 ps pin slew     |          |                                        |                                        |
|     | behind them cannot be traced.      |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| A1  | Scan-link buffers come from the    | high     | Scan links are repaired to their own   | Records r20 (baseline: no              |
|     | flow's 15 ps hold margin, not from |          | margin, the 1% point of their slack    | flow-to-sign-off difference between    |
|     | skew. A bare QN to SI link at FF   |          | lost from global routing to routing (5 | flops at FF), r22 (margins) and r24    |
|     | (about 28.3 ps clock to output,    |          | ps partition, 9 ps top, record r22),   | and r25 (scan-link hold buffers 4,321  |
|     | 6.7 ps SI hold, 10 ps uncertainty) |          | and the routed ECO holds them to 2.1   | to 47 in the partition and 3,688 to 45 |
|     | ends 3.4 ps short of that margin   |          | ps. The chains are stitched again in   | in the top, routed), sign-off shift    |
|     | at zero skew, and re-stitching by  |          | clock-tree order after the tree. The   | hold at SS and FF and the scan shift   |
|     | arrival gains at most about 0.06   |          | sign-off constraints stay as they are. | through all 38 chains (record r25).    |
|     | ps a link, so the planned          |          | The baseline is classed on the r18     |                                        |
|     | re-stitch would leave nearly every |          | databases of both levels.              |                                        |
|     | buffer. The plan's baseline        |          |                                        |                                        |
|     | (3,990) was r17's.                 |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| A2  | The bench never drives a shared    | high     | One existing bench run gets            | Bench run overhead, at TRACKERS = 4 in |
|     | tracker's collision path. Each     |          | frame-aligned instances, so that both  | sign-off and at 2 in a scratch copy,   |
|     | instance's first marker comes 37   |          | pairs of each shared tracker present   | where the deferred branches are taken  |
|     | cycles after the previous one, so  |          | overhead in one cycle, with a CRC      | and the swapped payload select is      |
|     | the two instances that one tracker |          | error injected on the waiting pair and | caught (run r19). In release 1.1,      |
|     | serves at TRACKERS = 2 never       |          | checked at the status registers.       | built at 2, that mutant fails the      |
|     | present overhead in the same       |          |                                        | overhead run on both levels (record    |
|     | cycle, and a mutant that inverts   |          |                                        | r23).                                  |
|     | the deferred payload select        |          |                                        |                                        |
|     | survives every run.                |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| A3  | A data delay equal to the longest  | high     | The data delay stays at the pairs'     | All twelve bench runs at TRACKERS = 2  |
|     | decision latency would misalign    |          | 2-cycle latency at every TRACKERS      | with the assertion, on RTL and         |
|     | the filter at TRACKERS = 2. The    |          | value, the extra cycle lies on the CRC | netlists (record r25). A scratch copy  |
|     | pairs decide in 2 cycles, and only |          | status path only, and the CRC takes    | with the tap ahead of the delay fails  |
|     | the waiting pair's CRC takes a     |          | its payload from the delay's last      | all 24 runs of both levels on the      |
|     | third, so a 3-stage delay pairs    |          | stage. An assertion checks that every  | assertion (tests/trackers/run.sh       |
|     | each word's blocks with the next   |          | block the CRC takes as a marker is     | --early-tap, record r23).              |
|     | word's decisions and every checked |          | one.                                   |                                        |
|     | frame counts a CRC error.          |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B1  | The specification builds the       | medium   | Sections 6.1, 6.2 and 8 and the        | Floorplan check (CI and layout check), |
|     | partition with two trackers, but   |          | summary table give the figures of the  | records r24 and r25.                   |
|     | its outline, flop and chain        |          | two-tracker build. The chain count of  |                                        |
|     | figures are those of the           |          | 1.0 is kept, every chain within 1,000  |                                        |
|     | four-tracker build, so the outline |          | flops.                                 |                                        |
|     | does not follow from its own rule. |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B2  | Coordinates derived from the 1.0   | low      | Every position is placed by query from | Clock table at SS and FF and IR drop   |
|     | outline (strap centre line, top    |          | the built outline, and the trunk plan  | of the release run, record r25.        |
|     | strip, partition rows, trunk and   |          | takes the partition latency measured   |                                        |
|     | gate sites, partition latency in   |          | on the new routed partition before the |                                        |
|     | the trunk plan) go stale on a      |          | top's tree.                            |                                        |
|     | smaller partition.                 |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B3  | One CRC datapath for two pairs     | medium   | Section 1.2 states that each pair      | Bench run overhead (frame-aligned      |
|     | does not say that the remainder is |          | keeps its own CRC remainder, block     | instances, CRC error on the waiting    |
|     | kept per pair. A shared remainder  |          | index and error count, and only the    | pair) at TRACKERS = 2.                 |
|     | would mix the frames of            |          | update logic is shared.                |                                        |
|     | frame-aligned instances and count  |          |                                        |                                        |
|     | an error on every clean frame.     |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B4  | A held block could meet a new      | low      | None needed. A pair in search presents | Bench runs overhead and markers at     |
|     | block of the same tracker, for     |          | no block to the CRC, and a pair out of | TRACKERS = 2.                          |
|     | example from a pair in search that |          | search presents one at its expected    |                                        |
|     | sees marker-like blocks in         |          | overhead positions only, at least ten  |                                        |
|     | consecutive cycles, and be lost.   |          | cycles apart. Section 1.2 says so.     |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B5  | If the calendar majority or the    | medium   | Section 1.2 states that C and the      | Bench runs phase and markers at        |
|     | instance number came from the CRC  |          | instance number are read from the      | TRACKERS = 2.                          |
|     | tap, the waiting pair would switch |          | marker block by each pair's own        |                                        |
|     | calendars one cycle late and       |          | decode, beside the lock decision, and  |                                        |
|     | filter two blocks against the      |          | never from the CRC path.               |                                        |
|     | wrong slot map.                    |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B6  | A commit that changes R or an rx   | low      | A reset clears the held block with the | Bench runs commits and resets. No run  |
|     | reset in the cycle in which a      |          | tracker. A restart leaves it, and its  | places a commit in the waiting cycle,  |
|     | block waits is not specified.      |          | check uses the lock recorded with its  | and the locked bench takes no new case |
|     |                                    |          | event, exactly as an undeferred block  | in this release (listed).              |
|     |                                    |          | of the same cycle would. Section 1.2   |                                        |
|     |                                    |          | says so.                               |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B7  | An assertion that reads only the   | low      | The assertion checks every block that  | Bench run overhead at TRACKERS = 2,    |
|     | blocks served at once misses a     |          | the CRC takes, the held copy in the    | where the deferred path is taken. A    |
|     | held block taken from the wrong    |          | cycle in which it is loaded.           | scratch copy with the tap ahead of the |
|     | stage.                             |          |                                        | data delay fails on the assertion      |
|     |                                    |          |                                        | (tests/trackers/run.sh --early-tap,    |
|     |                                    |          |                                        | record r23).                           |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B8  | Which corner decides the later     | medium   | Chains are ordered by the early clock  | Sign-off shift hold at FF and SS, and  |
|     | branch is not stated. A branch     |          | arrival at the fast corner, the hold   | the hold buffers by class at the tree  |
|     | later at SS through buffers can be |          | corner.                                | step and routed (records r24 and r25). |
|     | earlier at FF through wire.        |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B9  | Depth-first order shares the clock | medium   | Section 8 claims the shared path for   | Scan-link hold buffers by class        |
|     | only inside one parent. At a       |          | links inside one leaf net only. A link | against r20, and the count of links    |
|     | change of subtree, a link shares   |          | between subtrees is repaired as any    | between leaf nets (records r24 and     |
|     | only the path above a higher node  |          | other, because the flow and sign-off   | r25).                                  |
|     | and can still need delay.          |          | time its skew alike.                   |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B10 | The smaller margins had no value,  | medium   | The order is tree, alignment,          | Record r22 (the measurement), sign-off |
|     | and the flow's order of alignment, |          | restitch, repair, at both corners. The | shift hold at SS and FF of the release |
|     | restitch and repair was not        |          | margins are the 1% point of the        | run (record r25).                      |
|     | stated.                            |          | scan-link slack lost from global       |                                        |
|     |                                    |          | routing to routing on the 1.0.1        |                                        |
|     |                                    |          | databases, 5 ps in the partition and 9 |                                        |
|     |                                    |          | ps at the top, and the routed ECO      |                                        |
|     |                                    |          | keeps 2.1 ps for the port difference.  |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B11 | The routed ECO could erode scan    | medium   | The ECO swaps threshold flavours only  | Sign-off shift hold at SS and FF, scan |
|     | links repaired to a small margin.  |          | and adds no cell or flop. It now holds | shift through all 38 chains of the     |
|     |                                    |          | scan links to 2.1 ps and every other   | routed netlists (record r25).          |
|     |                                    |          | endpoint to its own target, with the   |                                        |
|     |                                    |          | routed parasitics and a freshly read   |                                        |
|     |                                    |          | SDC.                                   |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B12 | With scan_en held at 1 the timer   | medium   | Sign-off times those registers in      | Sign-off clocks and constrained checks |
|     | may pass no clock through the      |          | shift mode. The flow leaves scan_en    | in shift mode at SS and FF (record     |
|     | gates, so flops behind them would  |          | free so that its repair sees them      | r25).                                  |
|     | go untimed in shift.               |          | (finding R11).                         |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B13 | A synchronizer's first stage may   | low      | As in 1.0 the first stage only drives  | Sign-off crossings check on the routed |
|     | drive a scan link to a distant     |          | the next SI, and a chain that would    | netlists (record r25).                 |
|     | flop, and a cut may fall on it.    |          | end on a first stage ends on its last  |                                        |
|     |                                    |          | other flop, with its length kept.      |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B14 | Chain ends in tree order can lie   | low      | The port buffers stay, and design      | Sign-off slew, capacitance and fanout, |
|     | far from the scan ports, with long |          | repair at global routing buffers long  | and setup at SS, of the release run    |
|     | wires on a flop output.            |          | links.                                 | (record r25).                          |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B15 | CI checks the chains at placement, | low      | The restitch writes the chain report   | Layout check and scan shift through    |
|     | before the restitch, and chains of |          | again, and the layout check and the    | all 38 chains of the release run       |
|     | different length invert            |          | scan shift read the routed database    | (record r25).                          |
|     | differently.                       |          | and that report.                       |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| B16 | The 531 west pins need 76.46 um of | low      | The outline keeps the partition at     | Floorplan check of the release run     |
|     | edge at three M4 tracks a pin, and |          | least 76.46 um tall, ahead of the 2.3  | (record r25).                          |
|     | a smaller partition could fall     |          | : 1 shape.                             |                                        |
|     | below it.                          |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| D1  | An rx reset pulsed while rx_clk is | high     | The write side's ready flop is cleared | Bench run clock_stop (ten short stops  |
|     | stopped ends the read side's own   |          | asynchronously by the rx reset         | with an rx reset, low and high, no     |
|     | reset before the write side has    |          | synchronizer's last release stage, so  | earlier word, fill at most 64); fails  |
|     | cleared its ready level or         |          | the level falls with the pin without a | on release 1.1's RTL.                  |
|     | pointer, so the read side runs on  |          | clock.                                 |                                        |
|     | the old buffer and returns words   |          |                                        |                                        |
|     | written before the reset.          |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| D2  | The RUN decision compares the      | medium   | RUN is decided on the fill of the      | Bench run config (120 RUN entries at   |
|     | start level with the fill          |          | current cycle.                         | start level 1); fails on release 1.1's |
|     | registered in the previous cycle,  |          |                                        | RTL.                                   |
|     | so RUN starts one word short of    |          |                                        |                                        |
|     | the start level and, at level 1,   |          |                                        |                                        |
|     | counts empty reads before the      |          |                                        |                                        |
|     | first word.                        |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| D3  | A restart wait latched in the read | high     | No latched wait. The ready level       | Design change. No bench run closes a   |
|     | side, as first proposed for D1,    |          | itself carries the reset (D1).         | gate around an rx reset.               |
|     | never ends after an rx reset       |          |                                        |                                        |
|     | applied while the member's         |          |                                        |                                        |
|     | regional gate is closed, because   |          |                                        |                                        |
|     | the gated read side sees no ready  |          |                                        |                                        |
|     | low.                               |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| D4  | After a stopped-clock rx reset the | medium   | The read side follows the write        | A simulation of the buffer alone, with |
|     | write pointer returns to zero only |          | pointer for two cycles after it sees   | the pointer crossing 0.7 ns late,      |
|     | two rx cycles before ready rises,  |          | ready high.                            | failed 11 of 100 rounds without the    |
|     | and the read side's copy of the    |          |                                        | fix and none of 100 with it. The bench |
|     | pointer passes one more register,  |          |                                        | models no crossing delay, so it does   |
|     | so a late pointer crossing or a    |          |                                        | not cover D4.                          |
|     | slow core_clk leaves an old        |          |                                        |                                        |
|     | pointer.                           |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+
| D5  | RUN can start on a distance over   | low      | The pointer jumps on any distance over | Not run on the bench.                  |
|     | 64 words, which only stale         |          | 64 words, and RUN is never entered on  |                                        |
|     | pointers give, and the fill clamp  |          | one.                                   |                                        |
|     | hides it.                          |          |                                        |                                        |
+-----+------------------------------------+----------+----------------------------------------+----------------------------------------+

An RTL simulation cannot show metastability, so the resets run checks only
the function of the synchronizers, and S4 rests on their structure and on
the crossings check.

No target was relaxed as a result of any review. The kit's Verilog models
of ``fakeregfile_64x64`` (one clock and one address, unlike its LEF and
Liberty views) and of ``fakeram7_256x32`` (writes combined with the old word)
do not match the macros as used, so the project simulates with its own models
of both.
