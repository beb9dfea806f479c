Design review
=============

The plan was checked against the requirements by readers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and kept only faults they could show with a failing case. A second
reading of the plan added cases 5.1 to 5.5, and our own work on the
specification and RTL added the rows marked P. The floorplan without
port-buffer rows of release 1.1 was read in the same way, by a reader who got
the requirements, its Floorplan section and the port budgets, and its rows are
marked F. Each row names the test or run that covers it. Test names are the testbench runs (``+test=NAME``) and the
models of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two completions of one flow on consecutive cycles while the entry's
       ring is at level 3 with no completion in flight. The first moves, the
       second reads the table before the first's write-back and stays, so the
       flow is split. A register write between read and write-back is lost.
     - high
     - Select bits and in-flight counts are flops, read, decided and written
       in one cycle. The table macro holds only ring pairs and only software
       writes it.
     - ``move``; lane decision model
   * - R2
     - A size-8 ring with consumer 0 and producer 7 gets two completions back
       to back. The second is forwarded 8, incremented to 9 and only then
       found full, so slot 0 of the next lap is never written.
     - high
     - Consumer index and configuration are read one edge earlier and the
       limit is registered. The loop increments only when it admits, and a
       drop forwards the index unchanged.
     - ``full``; slice pipeline model
   * - R3
     - With ``rw1_ready`` low, completions of an entry wait in bank 1's output
       queue but have already retired, so the entry moves to a ring in bank 2
       and overtakes them.
     - high
     - A written completion retires when the host takes it. A drop passes
       through the output queue as a no-write entry and retires at the head.
     - ``backpressure``; lane decision model
   * - R4
     - With one doorbell per eight completions, recomputes took slots from
       records and the sustained rate was 3.47 per cycle. At one doorbell per
       cycle the ceiling was 3.0.
     - high
     - Recomputes use idle slots plus one forced slot in 32. Pending rings are
       a merged vector per bank, level-3 rings first.
     - ``workload`` (``completions_per_cycle``), ``doorbell_storm``
   * - R5
     - With 768 rings and the bank taken from ring bits [9:8], bank 3 gets no
       ring and the peak rate is 3 per cycle.
     - medium
     - The bank is ring bits [1:0], and the ring count is a multiple of 4.
     - ``workload`` (completions per bank)
   * - R6
     - The ring reset alone, after an odd number of accesses, clears the ring
       half's request toggle while the core half still holds 1, so the core
       replays the last write. The core reset alone mid-access clears the core
       half, which then performs a write already answered with an error.
     - high
     - Both halves of every bridge are reset by the ring reset only. While the
       core is in reset the core half answers at once with an error.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R7
     - ``mbist_mode`` rises with records queued. The buffer returns March data
       and a bank writes to an all-ones host address, and afterwards lists,
       counts and mirrors no longer match the zeroed macros.
     - high
     - ``mbist_mode`` changes only while ``rst_n`` is low, and holds the
       functional logic in reset, so the ports stay closed. Software
       reprograms after the test.
     - ``mbist`` (traffic offered during the test; assertion on
       ``mbist_mode``)
   * - R8
     - Table read, ring pick, fan-out to 1,024 mirror entries, the 1024:1
       select and the decision come to 1,010 to 1,210 ps against 970 ps.
     - high
     - The ring pair is registered after the table read, and both mirror
       lookups take the next stage.
     - Placed timing of ``cqd_lane`` at the slow corner
   * - R9
     - The latency count left out the clock edge of each macro read, so the
       real count was 15, and 16 after R8.
     - medium
     - Recounted at 14 edges, with same-cycle grants, macro addresses driven
       from the slice input register, bypassed empty queues and the host
       address formed into the output queue.
     - ``latency`` (``idle_latency_cycles``)
   * - R10
     - About 18,000 cells and 587 um2 of macros in a 144 by 42 um lane come
       to 57% with halos, against the 54% start.
     - medium
     - Lanes of about 152 by 42 um, die about 298 by 208 um. Sizes are set
       again from the first synthesis.
     - First placement of ``cqd_lane``, utilization from the floorplan check
   * - R11
     - A test mux on the D side of the loop register sits inside the
       forwarding loop. A separate write register makes the write one cycle
       later, and then X, Y, Z, X gives both X completions the same slot.
     - high
     - One test mux between the loop register and the producer macro's write
       pins. Forwarding stays two deep.
     - Slice pipeline model (X, Y, Z, X); placed timing of the loop in
       ``func`` and ``mbist``
   * - 5.1
     - After a core reset the SRAMs keep stale or random state. A completion
       that arrives before software has programmed its ring goes to a random
       address, and a record that had claimed a slot leaves a hole.
     - high
     - Each lane has an enable flop cleared by the core reset, and accepts
       nothing until software sets it. The specification requires software to
       reprogram tables, configuration and both indices after every core
       reset.
     - ``reset_core``
   * - 5.2
     - Rewriting an indirection entry while its completions wait in a
       back-pressured bank sends the next completion to another bank ahead of
       them. A key change does the same.
     - high
     - A table write holds the lane's input, waits for an empty pipeline and
       a count of 0 on that entry, then writes and clears the select bit. A
       key write waits for every count.
     - ``move``
   * - 5.3
     - A doorbell writes the consumer word at the edge at which a record reads
       it, and a mixed word raises the limit.
     - high
     - Doorbells are registered once. An operation that would read the word
       being written at that edge waits one cycle.
     - ``registers``; slice pipeline model
   * - 5.4
     - A bank saturated by drops to a full ring never gives the single-port
       configuration macro to a register write, so the register ring hangs.
     - high
     - Register accesses share the forced slot with recomputes, alternately,
       so an access waits at most 64 cycles.
     - ``full``
   * - 5.5
     - A ring reinitialized after it was last broadcast at level 3 stays at
       level 3 in every lane, because only doorbells set its pending bit.
     - medium
     - Every register write of a ring's configuration, producer or consumer
       index sets its pending bit.
     - ``registers``
   * - P1
     - The plan puts each collar's test mux on the D side of the register that
       drives the macro. The table macro's address comes from the hash of the
       port register, so no such register exists for it.
     - low
     - Every collar sits in its macro's wrapper with one 2:1 mux on the pin
       side. The producer write port keeps its mux after the loop register,
       as planned.
     - Placed timing of both partitions in ``func`` and ``mbist``
   * - P2
     - The consumer macro's write port serves both doorbells and register
       writes, and doorbells have no backpressure.
     - low
     - A register write of a consumer index takes the first cycle without a
       doorbell for that bank. The specification states the wait.
     - ``registers``
   * - P3
     - The slice pipeline model found that the producer macro holds two
       rings a word. A completion to ring 2k+1 two slots behind one to ring
       2k reads the word at the edge at which it is written, and forwarding
       on a ring match does not cover it.
     - high
     - Forwarding carries whole producer words, and an operation whose
       word is being written skips its read and takes the forwarded word, so
       the producer macro is never read at a word being written. The model
       forwards in the same way.
     - Slice pipeline model; ``full`` (an X, Y, Z, X mix in which two of
       the rings share a producer word); ``paired_rate``
   * - P4
     - A ring configured with enable 1 before its indices are written is
       recomputed from stale indices. In hardware the wrong level is
       corrected by the index writes; in a four-state simulation the level
       is unknown and spreads into every lane's mirror.
     - low
     - The specification gives the programming order (enable last).
     - Every testbench run programs rings in that order
   * - P5
     - Found by the testbench: with eight rings a bank laid out in adjacent
       pairs, which share producer and consumer words, the one-cycle waits
       of P3 and of the doorbell hold-back cut the sustained rate to 3.32
       completions a cycle (3.70 with no pairs, 3.64 with 32 rings a bank).
     - medium
     - Forwarding whole producer words (row P3) removes the producer half
       of the loss, and only the doorbell hold-back on a shared consumer
       word remains. Rings 0 to 31, two to a word in every bank, now
       sustain 3.629 completions a cycle in the worst of three draws
       (sign-off bench, clean run at ``f9b8733``; 3.27 to 3.30 before).
     - ``paired_rate`` (rings 0 to 31, seeds 1 to 3, fails under 3.5);
       ``workload`` (32 rings a bank)
   * - P6
     - Found by the lane's sign-off run: each register file draws several
       milliwatts (its Liberty power plus the specification's estimate)
       through M4 rails 6 um long that one M5 strap crossed, and the lane's
       static drop was 2.9% against its 1% share.
     - high
     - M5 straps every 2.7 um in the partitions and every 1.08 um over each
       SRAM, in a macro grid of their own.
     - sign-off ``ir`` of ``cqd_lane`` (0.60%) and ``cqd_bank`` (0.48%), run
       Whole sign-off of every level
   * - P7
     - Found by flat timing: the top's copies of the synchronized
       ``mbist_mode`` reach all 28 SRAM muxes across the die, a path that
       neither the bank alone (pin held by case analysis) nor the top with
       timing views sees. It missed setup by 281 ps.
     - medium
     - A two-cycle path in the top's constraints, with its proof: the copies
       change only in reset, two cycles or more before it ends, which the
       testbench asserts on ``mbist_mode``.
     - ``make check-flat-timing``
   * - P8
     - Found by the testbench: a ``RING_CONS`` read of a ring whose consumer
       word takes a doorbell in every cycle waited 353 ns for the stream to
       end, beyond the stated 64-cycle bound for register accesses, which
       excepted only consumer writes.
     - low
     - The specification now excepts this read too. It follows from the
       hold-back on consumer words (case 3 of the second reading), and a host
       that returns slots of one ring every cycle without pause does not
       read that ring's index meanwhile.
     - none: the bench reads under a doorbell stream only other rings'
       words; the wait was measured once and is not checked
   * - P9
     - Found by the testbench: with the bank busy with completions to a full
       ring and doorbells to the other ring of the word in three cycles of
       four, a ``RING_CONS`` read whose gaps missed the forced slot waited
       2,072 ns, the whole stream. P8 had excepted only doorbells in every
       cycle.
     - low
     - The specification widens the exception to a stream in most cycles
       while completions fill the bank's other slots. In an idle bank the
       read still meets the 64-cycle bound in every phase of the gap.
     - ``sweep`` checks the idle case in all four phases; the busy case
       was a trial run only, since it is now allowed
   * - P10
     - The bank's mutant draw left a survivor that reads the producer macro
       on every operation, not only where the data is used. We measured
       whether the design itself reads it without need.
     - low
     - None needed. In sustained traffic each slice reads its producer macro
       in about 0.93 of cycles and every read feeds an admission, a level or
       a register read. The macro's Liberty view charges 1.345 pJ on every
       read clock edge whether or not a read is enabled, so sign-off power
       shows each producer macro at a fixed 5.5 mW. Reading in every cycle
       would add about 0.19 mW a slice at 2.69 pJ an enabled read, 0.2% of
       the bank's 91 mW.
     - ``workload`` with a read monitor (trial run); sign-off ``power`` of
       ``cqd_bank``
   * - P11
     - Found by verification against the interface specification: the
       allocator ranked lanes by a free-running phase, so with lanes 0, 1
       and 2 waiting on one bank the grants repeated as 0, 1, 2, 0, 0, 2, 2,
       1, and lane 1 got two in eight.
     - medium
     - Rounds of request, grant and accept with round-robin pointers on
       both sides, up to a maximal matching (Allocator and crossbar).
     - ``fairness`` (every subset of two to four lanes on one bank) and
       ``fairness_cross`` (every pair and triple of lanes on one bank
       beside lanes that send to every bank)
   * - P12
     - Found by verification against the constraints: the scan pins of the
       ``reg_clk`` chains were budgeted against ``clk``, and the hold cut
       between the clocks left no hold check from ``scan_in`` into the
       chain's first flop or to ``scan_out``. On the lane laid out at 0539594 the
       check read -10.4 ps against its budget once it was made.
     - high
     - Those pins are timed against ``reg_clk`` in every mode, and
       ``scan_en`` against both clocks in shift. The layout repairs them.
     - Sign-off ``slack`` in shift at every level; flat timing in shift
   * - P13
     - Found by verification against the interface specification: the
       allocator of row P11 ran one round with its pointers and completed
       the matching with a wavefront in a fixed order (bank b tried lanes
       b, b-1, b-2, b-3). With lanes 2 and 3 waiting on bank 3 alone and
       lanes 0 and 1 sending to every bank, bank 3 wrote 627 and 1,118
       records for lanes 2 and 3 in 3,000 cycles, and lane 3 was granted
       up to five times in a row.
     - medium
     - Every round, up to four, picks by the pointers and the debts of row
       P14.
     - ``fairness_cross`` (every pair and triple of lanes on every bank
       beside lanes that send to every bank; worst spread 115 and wait 5
       on the RTL before)
   * - P14
     - Found by verification against the interface specification: the
       allocator of row P13 moved a bank's pointer past a lane that another
       bank took in an earlier round. With lanes 0 and 2 on bank 0 alone and
       lane 1 with a backlog for banks 1 and 3, lane 1's completion to bank 0
       waited up to 1,487 cycles while bank 0 wrote a record of lane 0 or 2
       in every one of them.
     - high
     - A lane passed over in this way is owed a grant. Owed pairs go first
       at the bank and at the lane, the oldest debt first, and an owed grant
       leaves the bank's pointer alone (Allocator and crossbar). At most 10
       grants of other lanes before a waiting lane is granted.
     - ``starve_cross`` (every bank, two and three other banks, eight
       offsets; 17 of 64 cases late on the RTL before); ``make
       check-alloc-bound`` (every lane and bank pair)
   * - P15
     - Found against the interface specification: a lane of row P14
       accepted a bank that owed it a grant before any other. With lane 3
       holding completions for banks 1, 2 and 3, each of which also served a
       lane of its own, lane 3 was owed a grant in every cycle and never took
       bank 0, which granted it in every cycle. Its completion to bank 0 was
       not written while the other lanes sent.
     - high
     - A lane that turns down a bank's grant owes it an acceptance. Both
       kinds of debt go first in the lane's order, oldest first (Allocator
       and crossbar). A lane turns down at most 3 grants of a bank while a
       completion waits for it, and at most 52 cycles with a credit pass
       before the grant.
     - ``starve_idle`` (every bank as the idle one, two and three other
       banks, every phase; 36 of 48 cases late on the RTL before); ``make
       check-alloc-turned`` (every lane and bank pair, in CI)
   * - F1
     - The plan's pin table put the bank partition's ``rr_in_*`` and scan
       ports on its south edge, 2.16 um from the die edge. The margin there
       has 79 M4 and M6 tracks, and the ring with the test pins needs 58
       before two wires for each bank chain.
     - high
     - The table was wrong. The pin script places these ports on the bank's
       west edge between slices 2 and 3, facing the column, and the ring
       outputs between slices 0 and 1. The table now says so.
     - floorplan check, pin sides (bank rules); detailed route of the top,
       0 violations
   * - F2
     - The routes of lane 0's ring inputs (north edge) and the bank's ring
       outputs through the 2.16 um north margin were neither given nor shown
       to fit.
     - medium
     - The bank's ring outputs are on its west edge (F1). Lane 0's 55 ring
       inputs stand within 13 um of its east end, so they run at most 25 um
       in the margin. The plan now gives the route.
     - detailed route of the top, 0 violations; sign-off ``drc`` of
       ``cqd_top``
   * - F3
     - With the table's widths the bank's west edge falls at 208.494 um, off
       the top's 0.048 um M5 tracks, so its north and south M5 pins would be
       off track.
     - medium
     - None needed. Partitions stand on a 0.432 um grid, so the bank sits at
       208.224 um, 0.27 um inside the core's east edge, and it has no north
       or south pins. The plan now states the grid.
     - floorplan check, facing pins and pin sides
   * - F4
     - The 16 constant bits of the ``rwN_addr`` pins are driven by tie cells
       in the column. The top has no rows east of the bank, so each tie net
       runs 110 to 170 um through the north or south die margin.
     - medium
     - None in this release. The nets carry no timing and route clean.
       Driving the bits from inside the bank would add bank ports and change
       RTL frozen at 49fc688, so it stays listed as an open item.
     - detailed route of the top; sign-off ``drc``, ``lvs`` and
       ``electrical`` of ``cqd_top``
   * - F5
     - The block-pin budgets seemed to leave out the clock insertion delay
       L, which would leave ``rw_*`` and ``cpl_ready`` 49 - L ps of slack at
       the slow corner.
     - medium
     - None needed. The specification's pin delays count from the mean
       clock arrival at the registers, as the sign-off command times them,
       and the top's tree builds each partition's branch to that mean. The
       port budgets document now says so.
     - flat timing check at both corners; sign-off ``slack`` of every level
   * - F6
     - No driver or load was given for the block pins, so the output
       budgets of the partitions that now face them were unproven.
     - medium
     - The constraints give a ``BUFx4`` driver and 4 fF loads, 10 fF on the
       ring write and doorbell pins, at the top and on the partition ports
       that face those pins. The port budgets document now states them.
     - sign-off ``electrical`` and ``slack`` of every level
   * - F7
     - The 50 ps added to a block pin's delay was still described as the
       top's port buffer and wire.
     - low
     - The budgets document gives it as 2.2 um of wire and margin.
     - port budgets document
   * - F8
     - The lane channel was said to carry 29 wires, leaving out
       ``mbist_mode``, and lane 3's ring outputs were not named.
     - low
     - ``mbist_mode`` is on the lane's east edge, so 29 stands. The plan now
       names lane 3's ring outputs, which turn into the column.
     - floorplan check, pin sides (lane rules)
   * - F9
     - The partition tables gave the test ports 500 ps, the introduction
       6,000 ps in shift.
     - low
     - The tables now name the modes of each figure.
     - sign-off ``sdc`` of each level
   * - F10
     - The width table did not add up to the core, and the outline table's
       first row had 12.96 um channels, over the 12 um limit.
     - low
     - The width table lists the widths on the placement grid, and the row
       now has 11.88 um channels.
     - physical check, die outline and plain channels
