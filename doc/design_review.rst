==============================
Gimli-FXT design review
==============================

The plan was reviewed before design work by working concrete cases through
it: ordinary traffic, limits and errors, mode changes, and the budgets
recomputed from the requirements. Findings R1 to R11 came from the first
review and S1 to S5 from a second one. Each finding is given in the next
table with its severity, the fix now in the Gimli-FXT specification and the
test or run that covers it. The bench runs named are runs of the top-level
testbench, and "planned" marks a run or check that has not been made yet.

+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| ID  | Failing case                       | Severity | Fix                                    | Covered by                   |
+=====+====================================+==========+========================================+==============================+
| R1  | Count and calendar position        | high     | Each word carries the position of its  | Bench runs workload (far-end |
|     | crossed separately and could be    |          | first block. Count and four position   | restores rate and phase with |
|     | torn, one phase stood for four     |          | records are held in one register and   | uneven slot maps) and resets |
|     | instances, and a one-domain reset  |          | read through a request and acknowledge | (not-good marking).          |
|     | made the Gray count jump.          |          | toggle pair. Frames that overlap a     |                              |
|     |                                    |          | reset or miss the acknowledge are      |                              |
|     |                                    |          | marked not good.                       |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R2  | A 48-slot member's 121 entries     | high     | Spreading rule for schedule entries.   | Bench run worst_schedule     |
|     | bunched at the start of the frame  |          | The worst fill under the rule is       | (worst legal table at +100   |
|     | leave 135 ns without reads, and    |          | derived in the specification (28.75 of | ppm without loss, bunched    |
|     | more words arrive than the buffer  |          | 64 words).                             | table shows overflow).       |
|     | holds.                             |          |                                        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R3  | Latency was counted from the pull  | high     | Latency counted pin to pin, channel    | Bench run workload (pull     |
|     | register and the macro read had no |          | registers removed and the macro read   | latency figure, goal of at   |
|     | stage, so the pipeline was 12      |          | given its own edge. Fixed at 8 cycles. | most 11).                    |
|     | cycles at the pins against 11.     |          |                                        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R4  | Over-provisioned reads find a full | low      | Empty reads are a per-frame count.     | Bench run workload (no alarm |
|     | member's buffer empty about once a |          | Overflow and the high-level alarm are  | in normal traffic).          |
|     | frame, so an underflow alarm would |          | the error indications.                 |                              |
|     | be raised all the time.            |          |                                        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R5  | Removing a member closed its gate  | high     | A gate stays open while the member is  | Bench run add_remove.        |
|     | while the old table still named    |          | enabled, while the active table names  |                              |
|     | it, so the merge took a frozen     |          | it and for 16 cycles after the last    |                              |
|     | word as data, and stale words left |          | request. The merge uses its own        |                              |
|     | first on return.                   |          | request record. The read side discards |                              |
|     |                                    |          | while the member is not in use.        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R6  | A commit toggle without            | high     | Shadow and held copy with a request    | Bench run commits.           |
|     | acknowledge lost commits on back-  |          | and acknowledge toggle pair, commit    |                              |
|     | to-back writes and during a member |          | pending in status, reload after the    |                              |
|     | reset.                             |          | partition's reset.                     |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R7  | With a recovered clock stopped, a  | high     | The read side is released only by the  | Bench run clock_stop.        |
|     | reset pulse never reached the      |          | write side's ready level. A clock      |                              |
|     | write pointer, and the read side   |          | monitor marks the member lost, returns |                              |
|     | later read stale words while       |          | empty words and discards its buffer.   |                              |
|     | status showed lock.                |          |                                        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R8  | The schedule macros have no reset  | high     | A valid flag per table, cleared by     | Bench run resets (pull in    |
|     | state, so the first pull after a   |          | reset and set by a swap onto a         | the first cycle after core   |
|     | core reset read an undefined       |          | complete table. Pulls return empty     | reset). Four-state           |
|     | entry.                             |          | words while the active table is not    | simulation after reset.      |
|     |                                    |          | valid.                                 |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R9  | Flop counts were understated,      | medium   | Flop, chain and scan port counts       | First synthesis report       |
|     | which broke the 1,000-flop chain   |          | derived from the first synthesis.      | (planned). Scan chain report |
|     | limit and the planned utilization. |          | Partition estimate of 171 x 74 um,     | and shift simulation         |
|     |                                    |          | outline fixed at RTL freeze.           | (planned).                   |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R10 | Registers on both sides of the 10  | high     | No channel registers. Top and          | Flat timing of the routed    |
|     | um channel left 13 ps of hold      |          | partition trees balanced at SS and FF, | levels at FF (planned).      |
|     | margin at FF on 2,308 bits.        |          | and boundary hold cells counted in the |                              |
|     |                                    |          | top's plan.                            |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| R11 | In shift the gates' test enable at | high     | The flow's SDC leaves scan_en free,    | Sign-off shift mode hold at  |
|     | 1 stops timing through the gates,  |          | and the sign-off modes hold it by case | FF on both levels (planned). |
|     | so the flow left the gated flops   |          | analysis.                              |                              |
|     | unrepaired for shift hold.         |          |                                        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| S1  | An added member's buffer overflows | high     | The read side discards while the       | Bench run add_remove.        |
|     | before the swap that starts its    |          | active table does not name an enabled  |                              |
|     | reads.                             |          | member, and the start level applies at |                              |
|     |                                    |          | the swap.                              |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| S2  | After a core reset alone a         | high     | A forced commit per member after each  | Bench run commits.           |
|     | partition keeps its old slot map   |          | core reset, and after each rise of the |                              |
|     | while the registers show the       |          | member's write-side ready level.       |                              |
|     | defaults.                          |          |                                        |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| S3  | The count word's calendar          | high     | Word numbers in the stored word, on    | Bench run phase.             |
|     | positions cannot be tied to any    |          | the line tag and in the count word's   |                              |
|     | word on the line.                  |          | position records.                      |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| S4  | Asynchronous reset assertion       | high     | Two ordinary flops after each reset    | Bench run resets (empty      |
|     | drives synchronous logic in a      |          | synchronizer, so assertion reaches     | answers from the first pull  |
|     | clock domain that is still         |          | synchronous logic on a clock edge.     | after an rx reset). Clock-   |
|     | running.                           |          |                                        | domain crossing check of     |
|     |                                    |          |                                        | sign-off.                    |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+
| S5  | A multi-word slot map update is    | high     | The packet is the unit of commit. No   | Bench run commits.           |
|     | committed after its first word.    |          | commit starts while a packet is partly |                              |
|     |                                    |          | accepted.                              |                              |
+-----+------------------------------------+----------+----------------------------------------+------------------------------+

No requirement was relaxed as a result of either review. The kit's Verilog
models of ``fakeregfile_64x64`` (one clock and one address, unlike its LEF and
Liberty views) and of ``fakeram7_256x32`` (writes combined with the old word)
do not match the macros as used, so the project simulates with its own models
of both.
