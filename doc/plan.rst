Firebug-CQD specification
=========================

Firebug-CQD is the completion queue distributor of an 800G RDMA NIC. Four
transport pipelines hand it up to one 128-bit completion per cycle each, tagged
with a 24-bit flow number. For each completion the block picks a completion
ring, moves the completion to the bank that owns the ring, checks that the
ring has space and writes the completion to host memory at its 48-bit address.
The lanes are told how full each ring is and can move a flow off a ring that
fills up. Software steers flows through indirection tables and ring
configuration on a daisy-chained register ring.

The block is built in ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It is hardened in three levels: four copies of the lane partition, one
bank partition and the top, which holds the crossbar and the shared units.
What is seen at the ports and registers is defined in the interface
specification, and this document does not repeat it. The sizes below are those
of ``cqd_pkg``.

The block has 768 rings (``RINGS``), 192 in each bank. The architecture allows
768 to 1,024, and we took the lower end at the first synthesis because it comes
nearest the planned size. The registers refuse ring numbers of 768 and up
(interface specification, sections Lane registers and Bank registers).

Data flow
---------

A completion is sampled at the west port of its lane. The lane hashes the flow
number with a Toeplitz hash to one of 256 indirection entries and reads the
entry from its table macro. Each entry gives a primary and an alternate ring.
The select bit and the in-flight count of each entry are kept in flops beside
the decision logic, and the table macro holds only the ring pairs, which only
software writes. After the table read the lane registers the ring pair and
looks up both rings in its occupancy mirror, a 2-bit level for each of the
768 rings. The decision then reads the entry's select bit and count, picks
the ring and writes both back in the same cycle. The completion is written
into the lane's shared buffer on the list of its bank, and the allocator in the
top is told.

Ring ``r`` lives in bank ``r[1:0]`` at index ``r[9:2]``. For example, ring 37
(binary 10 0101) is in bank 1 at index 9. Taking the bank from the low bits
keeps the four banks equally loaded for any multiple of 4 rings, and with 768
rings each bank holds indices 0 to 191 (Design review, row R5).

The allocator grants at most one completion per lane and one per bank in each
cycle. A granted lane reads the head of that bank's list and sends the record
(data, ring and entry index) east. The crossbar registers it once in the top
before it enters the bank slice.

A bank slice holds three macros for its 192 rings, each with room for 256: the
producer indices, the consumer indices (two 16-bit indices in 32-bit slots per
64-bit word, so rings ``2k`` and ``2k + 1`` of a slice share word ``k``) and
the configuration words. A record reads the consumer index and configuration
first and the producer index one edge later. The slice forms the limit (consumer
index plus ring size) before the producer data arrives. The producer loop then
has one cycle for select, compare and increment. The loop takes the index
forwarded from the two operations ahead when they hit the same ring. A record
to a full or disabled ring is dropped and counted, and it passes the index on
unchanged, so a drop never uses a slot (Design review, row R2). The host
address, base plus slot times 16, is formed into the output queue, and the
record leaves on the east port ``rwN``.

Each completion returns one retire to its lane, which decrements the entry's
count. A written completion retires when the host accepts it. A dropped one
passes through the output queue as an entry with no write and retires when it
reaches the head. Retires therefore come back in order, and an entry cannot
move to another ring while an older completion still waits for the host
(Design review, row R3). Each slice also broadcasts at most one level change
per cycle to every lane. A late level or a late retire can only delay a move,
so neither can break the order of a flow.

The host returns ring slots with doorbells on the east side, one per cycle and
without backpressure. The bank registers each doorbell once and writes the
consumer index through the consumer macro's write port at the next edge. The
ring's bit is set in the slice's 192-bit pending vector, where repeats merge,
and a recompute later reads the ring through the slice pipeline and broadcasts
its level if it changed.

Levels and units
----------------

The cell counts below are those of the synthesis of commit 49fc688, with 768
rings, beside the architecture's plan.

============  ===============  ==========================================  =========  ==============  ======
Level         Instances        Units                                       Planned    Synthesized     Macros
                                                                           cells      cells (flops)
============  ===============  ==========================================  =========  ==============  ======
``cqd_lane``  ``u_lane0`` to   hash, indirection table, occupancy mirror,  18,000     24,350          4 each
              ``u_lane3``      select bits and counts, shared buffer and   each       (5,559) each
                               bank lists, lane registers, ring node
``cqd_bank``  ``u_bank``       four slices ``u_slice0`` to ``u_slice3``    24,000     49,645          12
                               (input queue, pipeline, recompute, output              (20,181)
                               queue), doorbell routing, bank registers,
                               ring node
``cqd_top``   top              allocator, crossbar, repeaters, reset       11,000     5,260 own       none
                               synchronizers, ring root and root           own        (1,216)
                               registers, memory test controller
============  ===============  ==========================================  =========  ==============  ======

That is about 152,000 cells and 28 macros, against 107,000 planned, so the
design is off the planned size even at the lower ring count. Two parts account
for most of it. In each lane the in-flight counts take about 12,900 cells,
because a count can see five updates in a cycle (one decision and a retire
from each bank). In the bank each slice keeps its record queues in flops,
about 3,900 cells for the input queue and 2,600 for the output queue. Both
are needed at their size, and we neither padded nor cut function to reach the
plan. The floorplan is sized from these counts instead (see Partition sizes).

The mirror holds 1,536 flops in each lane. Its rings share one clock gate per
bank, four in a lane, since a bank updates at most one of its rings per cycle.

=================================  ======================  ===========  ===============
Macro                              Cell                    Size (um)    Count
=================================  ======================  ===========  ===============
indirection table (two-port)       ``fakeregfile_128x64``  8.36 x 33.6  one per lane
shared buffer word (two-port)      ``fakeregfile_32x46``   6.08 x 16.8  three per lane
producer, consumer (two-port)      ``fakeregfile_128x64``  8.36 x 33.6  two per slice
ring configuration (single-port)   ``fakeram_256x64``      16.72 x 42   one per slice
=================================  ======================  ===========  ===============

The three buffer macros sit side by side and hold 32 places of 138 bits (ring
and data). The table holds entry ``e`` in half ``e[0]`` of word ``e[7:1]``.

Planned size
------------

The planned size of each level is the standard cell count of its synthesis
with 768 rings, the smallest ring count the requirements accept. Macros and
the partition instances in the top are not counted. The requirements
estimated about 107,000 cells for the block, and the frozen RTL (commit
49fc688) synthesizes to 152,242. We plan from the synthesis and have neither
padded nor cut a unit to meet the estimate.

=============  ===========  ===========  ===========
Level          Estimate     Synthesis    Difference
=============  ===========  ===========  ===========
``cqd_lane``   18,000       24,346       +6,346
``cqd_bank``   24,000       49,633       +25,633
``cqd_top``    11,000       5,225        -5,775
block          107,000      152,242      +45,242
=============  ===========  ===========  ===========

The units below come from a second synthesis run of the same script that
keeps the RTL modules apart. It cannot share logic between modules, so it
comes out 1.2% (lane), 1.4% (bank) and 1.6% (top) above the flat synthesis.
The row of logic shared across modules gives that difference back. The flop
counts agree to within one.

Lane units
~~~~~~~~~~

====================================  ======================================  =======  ======
Unit                                  RTL                                     Cells    Flops
====================================  ======================================  =======  ======
select bits and in-flight counts      ``cqd_lane_entries``                    12,669   2,356
occupancy mirror                      ``cqd_lane_mirror``                     6,200    1,580
buffer lists and entry indices        ``cqd_lane_buffer``                     1,985    659
port, hash and stage registers        ``cqd_lane``                            1,815    607
macro wrappers and test collars       ``cqd_rf_128x64``, ``cqd_rf_32x46``     817      50
register ring node and bridge         ``cqd_ring_node``, ``cqd_ring_bridge``  621      196
lane registers                        ``cqd_lane_regs``                       537      112
logic shared across modules                                                   -298     -1
lane                                                                          24,346   5,559
====================================  ======================================  =======  ======

Two units make up three quarters of the lane. Every in-flight count takes the
decision's increment and up to four retires in the same cycle (section Lane).
Each of the 256 counts therefore has five 8-bit compares (the decision's entry
and the four retire entries), a sum of the hits and an 8-bit adder of its own,
about 40 cells of logic an entry. The select bits and counts must be flops,
because the decision reads and writes them in one cycle (Design review, row
R1). The mirror keeps 768 two-bit levels, each loaded on a compare with its
bank's update index, and reads the top bit of two rings every cycle through
768-way muxes. It grows with the ring count, and at 1,024 rings it would add
about 2,000 cells to each lane.

Bank units
~~~~~~~~~~

====================================  ======================================  =======  ======
Unit                                  RTL                                     Cells    Flops
====================================  ======================================  =======  ======
input queues                          ``cqd_slice_input``, four               15,892   9,496
pending vectors and recompute         ``cqd_slice_recompute``, four           12,168   2,340
output queues                         ``cqd_slice_output``, four              10,544   6,016
slice pipelines                       ``cqd_slice``, four                     6,268    1,564
macro wrappers and test collars       ``cqd_rf_128x64``, ``cqd_ram_256x64``   2,880    172
bank registers and doorbell routing   ``cqd_bank``                            1,975    397
register ring node and bridge         ``cqd_ring_node``, ``cqd_ring_bridge``  620      196
logic shared across modules                                                   -714     0
bank                                                                          49,633   20,181
====================================  ======================================  =======  ======

The bank's flops alone (20,181) are close to the whole estimate, and 15,512 of
them are the record queues. Each slice queues 16 records of 146 bits at its
input and 8 with their host address at its output, at the depths that the
section Throughput derives. The queues are flops because the block has only
the 28 macros of the requirements. A 146-bit queue would take four
``fakeregfile_32x46`` macros side by side, and the eight queues would add 32
macros to the bank. Beside the flops, a queue costs its read mux (16 or 8
places wide) and little else, since its entries are clock gated. The
recompute keeps a pending bit and the last broadcast level of each of the
slice's 192 rings (576 flops) and picks the next ring over all 192 in one
cycle, level-3 rings first, so each slice spends about 3,000 cells on it.

Top units
~~~~~~~~~

====================================  ======================================  =======  ======
Unit                                  RTL                                     Cells    Flops
====================================  ======================================  =======  ======
crossbar muxes and registers          ``cqd_xbar``                            2,718    620
allocator                             ``cqd_alloc``                           1,258    156
register ring root                    ``cqd_ring_root``                       599      180
root registers                        ``cqd_root_regs``                       271      92
broadcast repeaters                   ``cqd_bcast``                           242      104
memory test controller                ``cqd_mbist_ctrl``                      122      26
reset synchronizers and glue          ``cqd_reset_sync``, ``cqd_top``         98       38
logic shared across modules                                                   -83      0
top                                                                           5,225    1,216
====================================  ======================================  =======  ======

The top's own logic is under half the estimate. Its units are narrow apart
from the crossbar, which registers one record for each bank. The long
wires between the partitions are buffered by the layout, and with those
buffers the routed top is larger than the estimate (next table).

Placed and routed
~~~~~~~~~~~~~~~~~

The layout adds hold buffers, repair buffers on long wires and slow nets,
port buffers, the clock tree, tie cells and spare cells. Timing repair also
replaces a few synthesis cells. The counts below are those of the final DEFs
of the clean sign-off run at commit ``af7017a`` (run record Hold margin of
the bank's tree stage), in which every layout stage times with coupling, the
lane's hold repair uses the kit's delay cells and the bank's tree stage
repairs hold to 4 ps, without filler, decap, tap cells and macros, which is
how sign-off counts ``placed_cells``. The counts of the clean run at
``5ceb8f6``, with 8 ps at the bank's tree stage, are in brackets; the lane's
layout is the same in both.

==================================  ===============  ===============  ===============
Cells                               ``cqd_lane``     ``cqd_bank``     ``cqd_top``
==================================  ===============  ===============  ===============
synthesis                           24,346           49,633           5,225
synthesis cells left after repair   23,922           48,883 (49,013)  5,206 (5,203)
hold cells                          4,464            15,211 (16,161)  1,105 (860)
timing and wire repair              2,126            5,537 (5,246)    2,029 (2,262)
port buffers                        545              1,599 (1,601)    329 (329)
clock tree                          194              1,019 (1,019)    69 (77)
tie cells                           137              4 (4)            13 (16)
spare cells with their ties         289              595 (595)        85 (85)
placed and routed                   31,677           72,848 (73,639)  8,836 (8,832)
==================================  ===============  ===============  ===============

The block then holds 208,392 placed cells (four lanes, the bank and the top),
against 209,179 at ``5ceb8f6``, 214,923 with plain hold buffers in the lane,
178,402 before the layout timed with coupling and 189,290 in release 1.0, of
which 1,836 are spares. The top
lost its port buffers in front of partition pins, and most of its repair
buffers once placement stopped repairing on rough places and the router's
buffering against coupling was turned off (run record Outline without
port-buffer rows). Hold cells are the largest part of what the layout adds
to the partitions, and timing with coupling more than tripled them: a
neighbour that switches with a short path hastens it. In the layouts of
commit ``dbd8f09`` about two fifths of the bank's led only to scan inputs,
where every chain shifts at once. The
lane's hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which
give up to two and a half times a BUFx2's delay; 4,176 of its 4,464 hold
cells are delay cells. The bank's repair, tried with them twice, left hold
22 ps short and then setup 34 ps short in the router's estimate, so it keeps
plain buffers. Its tree stage repairs hold to 4 ps over the uncertainty,
not 8 ps: at 8 ps that repair reached its buffer limit with hold 30 ps
short, and the setup repair on the global routes then lost to the hold
buffers (run record Hold margin of the bank's tree stage). The top's clock
tree includes the ten buffers and seven repeaters of the partition clock
branches and the stage ahead of its own registers.

Pipeline
--------

Edges are counted from the edge that samples ``cplN_valid`` (edge 1). A macro
read takes an edge of its own, and the count includes these edges.

====  ======  ==============================  ==========================================
Edge  Unit    Register                        Work in the cycle before the edge
====  ======  ==============================  ==========================================
1     lane    port register                   ``cplN_valid`` and ``cplN_ready`` accept
                                              the completion
2     lane    table read                      the hash of the port register drives the
                                              table macro's read address
3     lane    ring pair register              the half of the word holding the entry
                                              is selected
4     lane    level register                  both rings are looked up in the mirror
                                              (two 768:1 selects of a level-3 flag)
5     lane    decision, buffer write,         select bit and count are read, decided
              enqueue pulse                   and written back, and the completion is
                                              appended to its bank's list
6     top     grant register                  the enqueue pulse of this cycle already
                                              counts as a request
7     lane    buffer read                     the head of the granted bank's list
                                              addresses the buffer macros
8     lane    lane output register            record and its entry index (flops beside
                                              the buffer)
9     top     crossbar register               the grant, delayed by two registers,
                                              selects the lane for each bank
10    bank    slice input register            the record is captured at the slice
11    bank    consumer and configuration      the slice issues one operation straight
              read                            from the input register when its queue
                                              is empty
12    bank    producer read, limit register   limit, enable and the three threshold
                                              bounds are formed
13    bank    loop register                   the producer index, read or forwarded,
                                              is compared with the limit and
                                              incremented if admitted
14    bank    output queue head,              base plus slot goes straight into the
              ``rwN_valid``                   head of the output queue when it is empty
====  ======  ==============================  ==========================================

Lane
~~~~

The mirror lookups got a stage of their own because the table read, ring pick,
fan-out to every ring of the mirror, the wide select and the decision came to
more than one cycle even in SLVT (Design review, row R8, counted at 1,024
rings). Because the decision reads and writes the select bit and count in one
cycle, the next completion of the same entry sees the result without
forwarding.

An entry moves only when its count is 0, so all of its completions in flight
are on one ring and come back from one bank. Two banks therefore never retire
one entry in the same cycle, although the lane would count both. A retire that
arrives in the cycle of a decision may count for that decision or not, and
either order keeps flows in order, because a late retire can only delay a
move. For the same reason the mirror may lag the banks by any number of cycles
and needs no bound for correctness. The 8-bit count cannot overflow. One
entry's completions in flight fit in the lane buffer (32), one slice input
queue (16), one output queue (8) and about a dozen pipeline and retire
registers, some 70 in all. The lane decision model checks these points
(Protocol models, section Lane decision).

The ready output is registered. It opens only while the buffer has a free
place for each completion already in the four stages plus the one that may be
accepted at the coming edge, so the lane pipeline never stalls.

Allocator and crossbar
~~~~~~~~~~~~~~~~~~~~~~

The allocator keeps a count of queued completions for each lane and bank and a
credit count of ``SLICE_FIFO_DEPTH`` for each slice's input queue. Each cycle
it runs rounds of request, grant and accept. In a round, every open bank with
a credit grants the first open lane in its order that requests it, and every
lane accepts the first granting bank in its own order. A round that leaves an
open lane with a request to an open bank adds at least one pair, so three
rounds leave at most one such lane and bank, and a fourth pairs them. The
result is a maximal matching: a lane and a bank that could be paired are never
both left idle.

Each bank and each lane has a round-robin pointer, and a pair moves the bank's
pointer to the lane after the one it granted and the lane's pointer to the
bank after the one it accepted. Lanes that wait for one bank alone are
therefore granted it in turn (0, 1, 2, 0, 1, 2 for three lanes), also while
other lanes send to several banks. A lane that sends to several banks needs
more than the pointers. When the lane at a bank's pointer accepts another
bank in an earlier round, the bank pairs with a lane after it, and moving
the pointer past that lane would skip the one whose turn it was, possibly in
every cycle for as long as the traffic lasts. So a bank owes a grant to
every requesting lane it passes over in this way (one debt flop for each
bank and lane). Owed lanes come first in the bank's order, the
oldest debt first, and a pair with an owed lane clears the debt and leaves
the pointer where it is. A lane has debts too. A bank that owes it a grant
is one, and so is a bank whose grant it turned down for another bank in
the same round (a second flop for each lane and bank). The lane takes its
debts first, the oldest first, and then follows its pointer, and a pair
clears both kinds of debt between its lane and bank. A debt that a lane
turns down again stays as old as it was. The lane turns a bank down only
for a bank that is ahead of it, and that pair clears any debt to the bank
it took, so once the bank is a debt at most two older ones are left, and a
lane turns one bank down at most three times before it accepts it. Without
the second kind, a lane on several banks that each serve a lane of their
own can be owed a grant in every cycle, and it then never takes a bank
that owes it nothing, although that bank grants it in every cycle. The age
of the debts is kept in a 4x4 matrix of flops for each bank and each lane.
Both orders come from registers alone, so each pick in a round stays one
AND-OR. A lane that gets any grant in a round accepts exactly one, so it
closes for the next round on its grants alone, which keeps the accept step
off its path into the next round.

With these rules a waiting completion sees at most 10 grants of its bank to
other lanes before it is granted, and its lane turns down at most 3 grants
of that bank, with any arrivals and any pattern of credits. In a cycle in
which the bank has a credit and grants neither the waiting lane nor any
other, its first grant went to a lane that turned it down. Each lane turns
a bank down at most 3 times while it waits for it, and every wait of
another lane that ends meanwhile ends in one of the 10 grants, so at most
10 + 3 + 3 x (10 + 3) = 52 cycles with a credit pass before the grant, and
at most 3 when no other lane sends to that bank. ``make check-alloc-turned``
(in CI) proves the bound of 3 for every lane and bank pair on an
abstraction of the RTL in which a queue count becomes a waiting flag and
credits are free in every cycle, and a bound of 2 fails for lane 1 and
bank 0. ``make check-alloc-bound`` proved the bound of 10 on the same
abstraction for the allocator before the acceptance debts (where 9 failed),
but on this allocator it has given no result, so that bound, and the 52
cycles derived from it, rest on simulation: the allocator alone saw at most
8 grants to other lanes and 8 cycles with a credit in 22 million cycles of
random traffic. The testbench checks
the order for every subset of two to four lanes alone (``fairness``) and
for every pair
and triple of lanes on one bank beside lanes that send to every bank
(``fairness_cross``). ``grant_order`` offers sets of lanes to a bank after it
was idle, which must be written in turn from the lane after the last one.
``starve_cross`` puts two lanes on one bank alone and a third on that bank
and two or three others, and offers the third lane's completion to the
crowded bank in eight consecutive cycles, for every bank. It must be written
within the idle latency plus 10 cycles. ``starve_idle`` gives a lane a
backlog for two or three banks that each serve a lane of their own, and
offers its completion to a bank that no other lane uses, in consecutive
cycles that meet every phase of the pointers' loop, for every bank. It must
be written within the idle latency plus 3 cycles. In the sign-off bench of
the clean run at commit ``a7512ea`` the worst share spread was 0 for lanes
alone and 1 beside lanes on every bank, no lane waited more than one grant
of each other lane, the crowded bank wrote the third lane's completion
within 16 cycles of its acceptance, and the idle bank wrote the
lane's completion within 15 cycles. The crossbar has one output mux
and register per bank, placed beside its slice.

Bank slice
~~~~~~~~~~

The loop register drives the producer macro's write port, and the index is
written back one edge after the loop. Forwarding two deep covers the two
operations whose write has not yet reached the macro, and the producer read is
skipped when a forward will replace it. Only records (dropped ones included)
and producer writes forward, and each forwards its whole producer word: its
own index and the partner ring's half, which it read or took forwarded. A producer write passes through the
loop like a record, so the operation behind it takes the written index.
Recomputes and configuration writes leave the index alone and forward
nothing. The cycle before edge 14 also computes the level from the new
producer index and the three bounds, and a level that differs from the last
one broadcast for the ring is sent to the lanes.

An operation is a record, a register access to a ring's configuration, producer
index or consumer index, or a recompute of a pending ring. A read of
``RING_CONS`` needs the consumer read port and so takes a slot, as a read of
``RING_PROD`` does. A consumer write goes to the write port instead (see
Register ring). Records take the slots they can, and a recompute takes a slot
with no record to issue. One slot in ``FORCED_SLOT_PERIOD`` (32) is given by
force to a waiting register access or recompute, alternately when both wait.
This bounds the wait of a register access under any traffic (Design review,
row 5.4, and the interface specification, section Bank registers). A forced
slot whose owner is held back by a consumer write (below) is tried again in
the next two cycles. Pending rings whose last broadcast level is 3 are
recomputed first, then lower indices first.

A recompute clears its ring's pending bit when it takes its slot (the bit falls
at the edge after issue), rather than when it leaves the loop. A doorbell that
sets the bit at the same edge wins, so a change made while the recompute is in
flight is recomputed again. A register write of a ring's configuration or producer index
sets the bit when it takes its own slot, not when the request arrives, so no
recompute can pass it. A consumer write sets it at the write port, as a
doorbell does.

Neither index macro is ever read at a word that is being written:

* An operation that reads the consumer index (a record, a recompute or a
  register read) waits one cycle when a doorbell writes its consumer word at
  that edge. The check compares words, not rings, because rings ``2k`` and
  ``2k + 1`` share one. The operation then reads the new index, and it waits
  again for as long as doorbells keep writing that word.
* The producer macro also holds two rings a word, and its read during a
  write is undefined. An operation whose producer read at the next edge meets
  a write to either ring of its word skips the read and takes the word from
  the forwarding, so it never waits. A register write of a producer index
  reads its word first, for the partner half that it forwards. The slice
  pipeline model forwards whole words in the same way.

Software programs a ring in a fixed order: configuration with ``enable`` = 0,
then the producer and consumer indices, then configuration with ``enable`` = 1
(interface specification, section Resets). Each write sets the pending bit,
and in any other order a recompute may read stale indices of an enabled ring
and broadcast a wrong level until the index writes correct it (Design review,
row P4).

The slice pipeline model checks these rules cycle by cycle on three rings, two
of them in one word (Protocol models, section Slice pipeline).

Latency
~~~~~~~

Latency is counted in cycles from the edge that samples ``cplN_valid`` (edge 1)
to the edge after which ``rwN_valid`` is high (edge 14), with empty queues and
the host ready.

==========================================================  ==========  ======
Stage                                                       Unit        Cycles
==========================================================  ==========  ======
table read, ring pair, level, decision and enqueue          lane        4
grant, buffer read, lane output register                    top, lane   3
crossbar register, slice input register                     top, bank   2
consumer and configuration read, producer read, loop, head  bank        4
total, against the specification's limit of 16                          13
==========================================================  ==========  ======

The count holds only while the allocator grants on an enqueue pulse of the same
cycle, the slice issues straight from its input register, and empty queues are
bypassed. An extra register anywhere on this path uses one of the three spare
cycles. The testbench measured 13 cycles on the RTL in the simulator (``FIGURE
idle_latency_cycles``, the worst of every lane to every bank).

A level computed in the cycle before edge 14 is registered in the slice, once
in the top's repeaters and once at the lane's mirror input. The mirror holds it
four edges after the loop register. A retire takes the same three registers
to the lane's counts.

Throughput
----------

The peak is 4 completions per cycle. It is reached when each lane sends to a
different bank. Each lane then accepts one completion per cycle and each slice
issues one record per cycle.

The sustained target is 3.5 completions per cycle over uniformly hashed flows,
with one doorbell per eight completions. It holds for tables that give each
bank an equal share of the flows, because a bank writes at most one record a
cycle, which limits any table to one completion per cycle over the busiest
bank's share. At that rate each slice needs about 0.98 slots per cycle. That left too little when recomputes took slots from records
(Design review, row R4). Recomputes now use only idle slots and the forced
slot. Records lose the forced slot and, when its owner is held back, its two
retries, so they keep at least 29 slots in 32. A record also waits a cycle
whenever a doorbell writes its consumer word. Rings that share index words
lose nothing else, because producer words are forwarded whole (Bank slice):
with the flows on rings 0 to 31, two rings to a word in every bank, the
worst of three draws sustains 3.629 completions per cycle (``paired_rate``
in the sign-off bench of the clean run at commit ``f9b8733``; 3.654 on
average over 20 seeds). Under a doorbell every cycle
levels reach the lanes late, but none is lost, because a pending bit stays set
until its recompute has issued.

==================================================  ================
Load per slice at 3.5 completions per cycle         Slots per cycle
==================================================  ================
records (3.5 / 4)                                   0.875
recomputes after doorbells (3.5 / 8 / 4)            0.109 at most
forced slot, used only when something waits         0.031 at most
==================================================  ================

The queue depths come from ``cqd_pkg``. Each is set by a round trip that it
must cover at full rate, and the rest absorbs contention.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Queue
     - Places
     - Why it is enough
   * - lane buffer (``LANE_BUFFER_DEPTH``)
     - 32
     - Five places are held for the four pipeline stages and the next
       acceptance, and a place is freed two edges after its grant. The other
       25 or so hold completions whose bank was won by another lane. With one
       list per bank there is no head-of-line blocking, and a slow bank holds
       back only its own list until that list fills the buffer. The lane then
       stops accepting, and its completions to other banks wait too. 32 is
       also the depth of one buffer macro.
   * - bank input queue (``SLICE_FIFO_DEPTH``)
     - 16
     - A credit used at grant edge G comes back for the grant at G + 7 (record
       at the slice input at G + 4, credit registered at G + 5, counted at
       G + 6). Seven credits keep a slice busy at one record per cycle, and
       the other nine absorb bursts when several lanes pick one bank. The
       input register counts as one of the 16 places.
   * - output queue (``OUT_FIFO_DEPTH``)
     - 8
     - A record holds a place from its issue until it leaves the head, four
       cycles with the host ready, so four places sustain one write per cycle.
       The other four let ``rwN_ready`` drop for up to four cycles before the
       slice stops issuing. A slice only issues a record with a free place, so
       the slice pipeline never stalls.

The testbench measured these rates on the RTL in the simulator, with every
lane offering a completion in every cycle:

==============================================  =======================
Run                                             Completions per cycle
==============================================  =======================
``workload``, one doorbell per eight            3.65 (target 3.5)
completions (``completions_per_cycle``)
``doorbell_storm``, a doorbell every cycle      3.63
(``storm_completions_per_cycle``)
==============================================  =======================

Both rates were reached with the depths above. The workload run also checks
that each bank carries 20% to 30% of the completions.

Clocks and modes
----------------

=============  ======================  ===============  ========================================
Clock          Period, func and mbist  Period, shift    Drives
=============  ======================  ===============  ========================================
``clk``        1.0 ns                  10 ns            everything but the ring halves of the
                                                        register nodes
``reg_clk``    4.0 ns                  10 ns            ring halves of the register nodes and
                                                        the ring root
=============  ======================  ===============  ========================================

The two clocks are asynchronous. A signal between them passes a two-flop
synchronizer (``cqd_sync``) or is a word held stable until a synchronized
toggle has moved. These paths are bounded by a maximum delay of one ``clk``
period and have no hold check. The reset pins reach only the first stages of
their synchronizers and are bounded the same way.

Each mode is defined by the pins it holds, and constraints and limits are kept
per mode.

==========  ======================================  =================================================
Mode        Case settings                           Use
==========  ======================================  =================================================
``func``    ``mbist_mode`` = 0, ``scan_en`` = 0     normal operation
``mbist``   ``mbist_mode`` = 1, ``scan_en`` = 0     memory test at 1.0 GHz, functional logic in reset
``shift``   ``scan_en`` = 1                         scan shift, both clocks at 100 MHz
==========  ======================================  =================================================

``clk`` enters on the north side over the top's column. The top's tree runs
down the column and reaches each lane at its east edge and the bank partition
at the middle of its west edge. Each partition builds its own tree from its
clock pin, and the top balances its registers against the partitions'
insertion delays taken from their timing models. Port budgets count from the
mean clock arrival at the registers, which keeps the depth of a tree off both
sides of a port.

Every partition clock pin has a branch of its own in the top: a buffer beside
the pin (``BUFx12f``), fed from one net on the pin's path up the tree, either
straight or through a second ``BUFx12f`` placed midway between that net's
driver and the buffer. The net and the way are chosen so that the pin's
arrival plus the partition's mean latency meets the mean arrival at the top's
registers, at the worse of the two corners, among the choices that keep both
buffers' inputs within the tree's 70 ps. The partition's latency is read in
its timing view's session behind a ``BUFx12f`` drive at its clock pin, as the
branch gives it. The clock tree stage makes the choice on placement
estimates, in two passes: the tree buffers that the first pass leaves with
nothing to drive (the leaves that held only a partition pin) are taken out,
which lightens the nets above them, and the second pass chooses again.

The top's own ``clk`` registers are clocked one ``BUFx12f`` stage below the
nets that the branches tap: the stage goes in front of each tree buffer that
such a net feeds and that leads to none. The bank's partition latency is
222 ps at the slow corner against 283 ps for the top's whole tree without the
stage, so its branch had to start at the root, where no net reaches its pin
within the tree's transition, and the lanes at the die's corners took a leaf
one level too deep. The stage moves the top's mean arrival to 306 ps.

The bound on port-register skew is 30 ps for ``clk``, and we allow for it as
follows.

====================================================  ===========
Term                                                  ``clk``
====================================================  ===========
bound on a copy's mean skew to the far registers      30 ps
half the step between neighbouring choices            5 to 10 ps
corner split of the tree ratios (1.6 against 1.7)     about 7 ps
placement estimate against flat timing, routed        -7 to +4 ps
expected worst skew                                   about 15 ps
margin                                                about 15 ps
====================================================  ===========

The second row comes from the gaps of a branch's candidates, straight and
repeated, in the clock tree stage's log, which lie 10 to 20 ps apart. The third comes from
the partitions' trees, whose slow-corner delay is 1.6 times the fast one,
against 1.7 for the top's, so a branch that meets one corner misses the other
by some 10 to 15 ps and the choice splits it. The fourth was measured on the
release 1.1 layouts. Global route estimates read the top's deep tree about
10% slower than extraction does and its short branches less so: a choice
made on them came out 11 to 27 ps later in flat timing at the slow corner,
and the stage that re-chose on them was dropped (run record Partition clock
branches).

The flat timing check prints the skew and the margin left for every copy at
both corners. On the clean run at commit ``af7017a`` (run record Hold
margin of the bank's tree stage) the ``clk`` skew lies between -1.2 and
+13.1 ps, a margin of 16.9 ps or more.
The lanes' own trees grew later when the layout began to time with
coupling (185 ps of latency at the slow corner, against 152 ps), and the
branches make up for most of it. ``reg_clk`` is bounded by its 100 ps setup
uncertainty and lies within 30.5 ps (``u_lane3`` at the slow corner; 4.6 ps
at ``5ceb8f6``, before the top's tree was built again on the bank's new
views).

``reg_clk`` drives only the ring nodes, about 110 flops in
each partition, and its tree is small.

Clock gates are integrated clock gate cells behind ``cqd_clock_gate``, with
their test enable on ``scan_en``. The lane gates each buffer place's link and
entry index, and the bank gates each queue place, which keeps these flop
arrays free of hold muxes. The lane mirror has one gate per bank, four in all,
opened by that bank's update, and each ring's two flops load on a match of
the ring index. A gate per ring made every ring a clock domain of its own,
which slowed the simulator about sixfold for some 770 cells a lane saved.

Clock transition limit
~~~~~~~~~~~~~~~~~~~~~~

Both clocks are distributed by trees of LVT buffers (``BUFx2`` to
``BUFx16f``), with ``ICGx1`` clock gates in the partitions. A leaf buffer
(``BUFx6f`` or ``BUFx8``) drives at most 64 register clock pins of 0.46 fF
each, about 30 fF with the wire of its cluster, and the tree is built for
60 ps at the registers at the slow corner. Every pin of both trees must see a
transition of at most 80 ps at the slow corner, in every mode: the clock
ports and root buffers, the tree buffers' inputs and outputs, clock gate
inputs and outputs, register and SRAM clock pins, and the partitions' clock
pins at the top. The same figure binds the typical and fast corners, where
the trees are faster.

The limit is set by the cells, not by the period, so ``clk`` and ``reg_clk``
share it. We derived it from three things.

* The sign-off allows 60 ps at the register clock pins at the typical
  corner. At the loads of the tree the kit's buffers switch 1.38
  (``BUFx16f``) to 1.52 (``BUFx6f``) times slower at the slow corner than
  at typical, and on the routed register clock pins of release 1.0 the
  ratio has a median of 1.40 to 1.43. 60 ps times 1.38 is 83 ps, and we
  round down to 80 ps. A register pin at 80 ps at the slow corner is then
  about 57 ps at typical. Pins whose transition comes mostly from wire scale
  less (down to 1.17 in the bank), so the sign-off's typical figure is
  still checked on its own.
* The kit's tables are characterised at clock transitions of 5, 10, 20, 40,
  80, 160 and 320 ps. Up to 80 ps every clock pin stays in the finer half of
  the tables. At the slow corner the clock-to-output delay of ``SDFHx1``
  grows by about 6 ps from 40 to 80 ps of clock transition and by 8 ps more
  up to 160 ps, and its setup time by about 5 ps for each doubling. The
  SRAM views are flat from 9 to 227 ps and do not model the transition at
  all, so their clock pins are held to the registers' figure.
* A phase of ``clk`` lasts 500 ps. The minimum pulse width of ``SDFHx1`` at
  the slow corner equals the clock transition above 40 ps, 81 ps at the
  limit, so the duty cycle does not bind.

The tree must therefore keep its trunk wires short. A trunk net on M5
(19.3 ohm and 0.17 fF a micron, the tree's wire estimate) with 10 fF at its
far end adds about 57 ps of transition over 80 um, which with the 50 ps of a
``BUFx16f`` reaches about 76 ps.

On the release 1.0 layouts the trees miss the limit at the slow corner. The
figures are the same in all three modes.

=====================================  ============  ============  ============
Worst transition, slow corner (ps)     ``cqd_lane``  ``cqd_bank``  ``cqd_top``
=====================================  ============  ============  ============
clock ports and root buffers           60.6          50.6          45.4
tree buffers                           110.8         104.0         97.7
clock gates                            64.9          86.0          none
register clock pins                    61.0          66.4          43.1
SRAM clock pins                        83.8          67.7          none
partition clock pins                   none          none          25.9
pins over 80 ps (of all tree pins)     9 of 6,095    38 of 22,089  1 of 1,378
register clock pins at typical         43.5          56.5          30.2
worst pin at the fast corner           76.4          94.3          92.5
=====================================  ============  ============  ============

The worst pin, 110.8 ps, is the output of the lane's clock buffer for its
table SRAM. Each SRAM's buffer takes the cell of the leaf buffer beside it
(``BUFx6f`` or ``BUFx8``), and the SRAM's two clock pins load it with 50 fF.
In the bank, single ``BUFx16f`` nets that feed the queue entries' clock gates
span about 100 um and reach 104.0 ps at their far loads, and the top's
``reg_clk`` branch to lane 3 is fed from the root net, 206 um away at the
north edge, and reaches 97.7 ps. These three are wire or load limited, which
is why the fast corner misses too. The register clock pins meet the limit
everywhere.

The tree stage now builds each tree for 60 ps on every clock pin in the
partitions and 70 ps at the top, inside the 80 ps limit for what routing
adds. Each SRAM's clock buffer is a ``BUFx12f``, about 60 ps into its 50 fF,
and a partition clock branch of the top takes its source from a net that
keeps the branch input within the tree's figure before it weighs the
branch's arrival. The check on the final layouts is ``make check-clock-slew``,
one of the own checks of ``make signoff``. In the clean run at commit
``af7017a`` the worst pins at the slow corner read 63.7 ps in the lane,
64.3 ps in the bank and 60.9 ps in the top (a crossbar register's clock
pin).

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins. Each is synchronized
once in the top (``cqd_reset_sync``) by a two-flop synchronizer and then passes
one register stage, with a separate copy for each partition and the top placed
beside the logic it drives. All partitions therefore leave reset in the same
cycle. Partition reset ports are synchronous, and there are no
asynchronous-reset flops, because the ASAP7 scan flops have no reset.

=====================  ==========================================  ========================================
Partition port         Source                                      Resets
=====================  ==========================================  ========================================
``rst_n``              ``rst_n``, also low while ``mbist_mode``    functional logic
                       is 1
``mbist_rst_n``        ``rst_n`` alone                             memory test controller, command
                                                                   repeaters and collars
``reg_rst_n``          ``reg_rst_n`` in ``reg_clk``                ring halves of the register nodes
``reg_core_rst_n``     ``reg_rst_n`` synchronized into ``clk``     core halves of the register nodes
=====================  ==========================================  ========================================

Both halves of each register bridge are reset by ``reg_rst_n`` only, never by
``rst_n``, so the request and acknowledge toggles cannot disagree after either
reset alone (Design review, row R6). While the core is in reset, the core half
answers each request at once with an error. A register write that the core
reset cuts while the core half performs it is also answered with an error, and
it may or may not have taken effect, so software reads the register again
(interface specification, section Register ring). ``mbist_mode`` passes a
synchronizer and a distribution register of the same depth as ``rst_n``. A
change of ``mbist_mode`` made at least two ``clk`` cycles before ``rst_n``
rises reaches the partitions no later than the release. The effect of each
reset at the ports is given in the interface specification, section Resets.

Minimum lengths
~~~~~~~~~~~~~~~

The synchronizer and the distribution register delay the fall and the rise of
a reset by the same three edges. A pulse therefore reaches the partitions about
as long as it was at the pin, one cycle shorter at worst because the
asynchronous edge may miss the first sampling edge. The length is set by what
the reset must clear once it is there.

``rst_n`` must clear the lane's data stages, which have no reset term. The
port register loads zero while nothing is accepted and the three stages behind
it copy it, which takes four edges. Everything else takes one edge,
including the mirror levels, buffer links and entry indices, which are written
to zero through clock gates that the reset opens.

=====================================================  =============
``rst_n``                                              ``clk`` cycles
=====================================================  =============
the fall may miss the first edge                       1
port register and the three data stages behind it      4
needed at the pin                                      5
required by the specification                          16
=====================================================  =============

The ports close four or five edges after the pin falls, once the distribution
register has passed the reset on. We ask for 16 cycles, about three times the
need. The figure then still holds if stages are added to the lane pipeline at
timing closure.

``reg_rst_n`` must clear a handshake between the two clocks, and here the
different delays of the two domains matter. The ring half of a node enters
reset up to five ``reg_clk`` edges after the pin falls (a missed first edge,
two synchronizer stages, the distribution register and the node's own flop),
which is 20 ns. The core half leaves reset as early as three ``clk`` edges
after the pin rises. It must not leave before the cleared request toggle has
crossed its two-flop synchronizer, or it would see the old toggle and replay
the last request.

=====================================================  ===============
``reg_rst_n``                                          ``reg_clk`` cycles
=====================================================  ===============
ring halves in reset, at worst                         5
cleared toggle through the core half's synchronizer,   under 1
less the core half's release delay
needed at the pin                                      about 5
required by the specification, with ``clk`` running    8
=====================================================  ===============

The other direction needs no extra time. The core halves are reset within
about four ``clk`` edges of the fall, and the ring halves' acknowledge
synchronizers take the cleared toggle two ``reg_clk`` edges later, long before
the ring halves are released three ``reg_clk`` edges after the rise. A request
taken by the root just before the fall is still in the root's four-stage
request hold when the reset arrives, and is dropped. The root holds each
request four cycles before sending it round, which is why a request in the
first cycle after the release is still served.

Register ring
-------------

The ring runs at ``reg_clk`` in one direction: root, lane 0 to lane 3, bank,
and back to the root. It follows the floorplan from the root at the north of
the column down the lane stack, into the bank partition at its south edge and
out at its north edge. Each node is one register on the ring, and one request
is in flight at a time.

A node owns a word whose node field (address bits ``[19:16]``) is 1. It
forwards any other word with a field above 1 decremented by one, so lane L
owns top-level field L + 1, the bank owns 5, and no partition needs to know
its place. The owning node holds the word, toggles its request to the core
half and waits for the acknowledge toggle to come back through a two-flop
synchronizer. The request fields are held stable from the toggle until the
acknowledge, and only the toggles are synchronized. The response leaves with
field 0. The root restores the request's address in the response, and answers
with an error a word that comes back with any other field.

Register accesses reach the tables and macros through the functional paths of
their partition. In a lane, a table access closes the port and waits for the
pipeline to drain, because it borrows the table's ports and the decision's
entry selectors. In a bank, accesses to configuration and producer index and
reads of the consumer index take a slice slot in order with records. A
consumer index write takes the consumer write port in the first cycle without
a doorbell for that bank (Design review, row P2). The waits and outcomes are
listed in the interface specification.

On an idle block the testbench sees a response 11 ``reg_clk`` cycles after the
request for the root's registers and 15 to 16 cycles for a lane or the bank,
in the simulator on the RTL, against the interface specification's minimum
of 8 cycles.

Memory test
-----------

The memory test controller ``cqd_mbist_ctrl`` in the top runs March C- on all
28 macros at once at 1.0 GHz, with the elements
⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0) and ⇕(r0). Addresses run over
0 to 255, set by the 256-deep configuration macros, and a collar ignores
addresses beyond its macro's depth. The first and last elements take 256
operations each and the four read-write elements 512 each. A run is
2 x 256 + 4 x 512 = 2,560 operations of one cycle each.

Each macro wrapper holds its collar and one 2:1 test mux on each macro input,
on the pin side. A command passes these registers:

=========  ==============================================================
Edge       Where
=========  ==============================================================
k          controller command register
k + 1      repeater register in the top
k + 2      collar command register, out-of-range addresses dropped
k + 3      macro access through the pin-side mux
k + 4      read data compared into the sticky fail flop
=========  ==============================================================

The controller counts four cycles past the last operation, by which time the
last read has been compared, and then sets done. A run of the RTL took 2,565
``clk`` cycles in the simulator, against the specification's limit of 20,000.
Two-port macros are written through their write port and read through their
read port. The fail bits return to the root as 28 static signals and are read
on the register ring (interface specification, section Memory test). The
macro models used in simulation take a stuck-at fault from the testbench's
fault package, and one run can inject a fault into each macro in turn.

The architecture placed each test mux on the D side of the register that
drives the macro. The table macro's address comes straight from the hash of
the port register, so no such register exists for it (Design review, row P1).
The collars therefore sit in the wrappers with the mux at the pins. This adds
one 2:1 mux to each functional path into a macro, about the same delay on all
of them. The producer write port keeps its single mux after the loop
register, so the forwarding loop holds no test logic (Design review, row R11).
The functional paths through these muxes are timed in ``func`` and the test
paths in ``mbist``.

``mbist_mode`` may change only while ``rst_n`` is low, and while it is 1 the
functional logic is held in reset, so the ports stay closed (Design review,
row R7). March C- leaves every macro at zero, and software reprograms tables,
ring configuration and indices after a test.

Scan
----

Every flop is a scan flop. Synthesis maps to plain flops, and the floorplan
counts each at the size of its scan twin, which replaces it after the
floorplan. Clock gates have their test enable on ``scan_en``, which keeps all
flops clocked in shift. Chains are stitched in the layout by clock gate and
placement, with these rules:

* At most 500 flops a chain.
* One clock a chain, so each partition has one ``reg_clk`` chain for its ring
  node and the rest on ``clk``.
* A chain never ends on a synchronizer's first stage, because that flop may
  hold an asynchronous value that has not settled when it is shifted out.
* The flops behind one clock gate follow each other in a chain. A hop
  between two gated branches sees their skew, up to 90 ps from the tree
  builder, and chains that ignored the gates took 14,000 hold buffers in the
  bank.

Each partition brings its chains out unchained to its ``scan_in`` and
``scan_out`` ports, and the top wires them to its own. The chain counts were
set from the flops of the first synthesis, and the lengths are those stitched
in the layout.

============  ==========  ============================  ======================  ==========
Level         Flops       Chains                        ``clk`` chains          ``reg_clk``
                                                                                chain
============  ==========  ============================  ======================  ==========
``cqd_lane``  5,559       ``LANE_SCAN_CHAINS`` = 14     13 of 419 to 420 flops  108 flops
``cqd_bank``  20,317      ``BANK_SCAN_CHAINS`` = 48     47 of 429 to 430 flops  108 flops
``cqd_top``   1,224 own   ``TOP_SCAN_CHAINS`` = 4       3 of 345 to 346 flops   188 flops
============  ==========  ============================  ======================  ==========

The ``reg_clk`` chain of each level is on its last port. The top's ports carry
4 x 14 + 48 + 4 = 108 chains, lanes 0 to 3 first, then the bank, then the
top's own. In the lane the entries' select bits and counts (2,304 flops) and
the mirror (1,536) make up most of the flops, and the bank's are mostly queue
places (16 of 146 bits and 8 of 183 bits in each slice). The longest chain,
430 flops, leaves 14% headroom and shifts in 4.3 us at 100 MHz.

Floorplan
---------

The die is 317.5 um by 229.0 um (1.387:1), wider east-west. Completions enter
on the west and ring writes leave on the east, and the floorplan follows the
data from west to east.

* The four lanes stack on the west edge, lane 0 at the north, each with a
  narrow channel below it.
* The top's column runs between the lanes and the bank partition. It holds the
  crossbar muxes, each beside its slice, the allocator at mid-height, the
  repeaters, and the memory test controller and ring root near the north.
* The bank partition runs full height on the east, with slice N in line with
  lane N.

The lanes' west edges and the bank partition's east edge stand at the die
edge, with only the 2.16 um die margin outside them. A block pin that leads
straight into a partition (``cplN_*``, ``rwN_*`` and the doorbells) stands on
the die edge in line with the partition pin that it faces, on the same layer,
so its top wire is a straight 2.2 um run of M4. The top puts no buffer on it,
because the partition's own port buffer and budget serve it (Port budgets).

===========================================  ======
Width                                        um
===========================================  ======
lane                                         150.82
column with a channel each side              55.24
bank partition                               106.97
east edge of the bank to the core edge       0.16
core                                         313.20
die, with 2.16 um of margin each side        317.52
===========================================  ======

The column and its channels are planned as 12 + 32 + 12 um. The
partitions stand on a grid of 0.432 um by 2.16 um, where their pins meet the
top's tracks, and the floorplan script rounds the core down a step of it, so
the gap between the lanes and the bank partition comes out at 55.24 um and
neither channel beside the column exceeds 12 um. The bank partition's east
edge stands 0.16 um inside the core, on that grid.

The height is four lane pitches of 56.16 um, each a 49.68 um lane and the
6.48 um channel below it, which makes 224.64 um. The bank partition is
224.64 um high (832 rows), the full height of the stack, and with the margins
the die is 228.96 um high. The floorplan script rounds the core and the
margins up to its placement grid. No channel is wider than the specification's
12 um.

Channels
~~~~~~~~

Each channel is as wide as what crosses it needs.

* Beside the column, the two 12 um channels carry the records of all four
  lanes, the level broadcasts, retires and grants to and from the partition
  pins, and they hold top cells like the column itself. The column's width is
  set by routing (see below).
* Between two lanes, the channel carries only the register ring, the scan
  ports of the lane above it and supply. The ring passes straight down the
  stack, because each ``rr_out_*`` pin of a lane stands over the ``rr_in_*``
  pin of the next (55 wires of 6.5 um on M5). The lane's 14 chains and
  ``scan_en`` leave its south edge, so 29 wires run west along the channel
  from the column, on M4 (135 tracks in 6.48 um) and M6 (101 tracks). The
  supply crosses above on M9. Lane 3's scan ports face the die's south edge,
  so lane 3 keeps a channel below it too, and the stack is four equal
  pitches. Lane 3's ring outputs leave its south edge near the east end and
  turn into the column toward the bank partition's ring input. The top cuts its rows in these channels back to the lanes' east
  edge, so no cell, tap or rail stands in them.

The lane pitch must be a whole number of 2.16 um steps, where the
partitions' pins meet the top's tracks, and the pitch and the lane height
set the die's proportions together. With today's column and 12 um channels
beside it, channels just under 12 um between the lanes would make a 76,880 um2
die at 1.36:1 (74,600 um2 at 1.4:1 with lane 3 on the die edge, which leaves
its scan ports no room). The channels between the lanes are then cut as far as the
outline allows:

===========  ===========  ============  ===============  =======  ===========
Lane pitch   Lane height  Lane channel  Die              Ratio    Area
===========  ===========  ============  ===============  =======  ===========
58.32 um     46.44 um     11.88 um      323.6 x 237.6    1.36     76,880 um2
56.16 um     48.87 um     7.29 um       319.7 x 229.0    1.40     73,190 um2
56.16 um     49.68 um     6.48 um       317.1 x 229.0    1.385    72,600 um2
56.16 um     51.84 um     4.32 um       310.6 x 229.0    1.36     71,120 um2
54.00 um     49.68 um     4.32 um       321.0 x 220.3    1.46     70,720 um2
===========  ===========  ============  ===============  =======  ===========

The table was worked out with the bank partition of release 1.1, 106.43 um
wide. The bank of release 1.2 is 0.54 um wider, which adds one 0.432 um step
to the core, so the chosen row's die is 317.5 by 229.0 um (72,699 um2,
1.387:1). The ratio stays between 1.35 and 1.45, which the physical check holds. A
pitch of 54 um puts the die over the 1.45 bound, and at 56.16 um a taller
lane makes the die narrower. We stop at a 6.48 um
channel (three steps of the macro grid): the 29 scan wires take about an
eighth of its M4 and M6 tracks, and the die stays near the requirement's
1.4:1. A 4.32 um channel would save another 2% of area for a 1.36:1 die,
one grid step above the check's bound.

Block pins
~~~~~~~~~~

=====  ======================================  ========  ================================
Edge   Pins                                    Count     Span and tracks
=====  ======================================  ========  ================================
west   ``cplN_*`` in line with lane N's pins   4 x 154   lane N's 49.68 um, 1,035 M4
                                                         tracks each
east   ``rwN_*`` in line with slice N's pins   4 x 178   slice N's 49.68 um, 1,035 M4
                                                         tracks each
east   doorbells in line with the bank's pins  27        mid-height, within 8 um
north  clocks, resets, register ring           114       over the column, 55.2 um, 1,150
                                                         M5 tracks
south  108 chains in and out, ``scan_en``,     218       under the column, 55.2 um, 1,150
       ``mbist_mode``                                    M5 tracks
=====  ======================================  ========  ================================

Four bits of each ``rwN_addr`` are constants, driven by a tie cell in the
top, and take a free track in their slice's span. The top has no rows east of
the bank partition, so each of these 16 nets runs from the column through the
north or south die margin, 110 to 170 um. They carry no timing.

The scan pins stand under the column, where the top's own chains start. The
lanes' chains run up the column and west along each lane's channel. The bank
partition's scan and ring inputs face the column on its west edge between
slices 2 and 3, and its ring outputs between slices 0 and 1, so neither uses
the die margin. Lane 0's ring inputs stand on its north edge within 13 um of
its east end, and reach the ring root in the column through the north margin
(55 wires on M4 and M6, 79 tracks in 2.16 um, over at most 25 um).

Die outline
~~~~~~~~~~~

The die is 317.520 um by 228.960 um, so ``die_area_um2`` is 72,699 against
the specification's 76,000. Release 1.0 had 16.5 um rows of port buffers on
the west, east and south edges and measured 349.056 um by 254.880 um
(88,967 um2). Those rows held 1,542 buffers in front of partition pins that
have buffers of their own, and took 15% of the die.

Partition sizes
~~~~~~~~~~~~~~~

Each partition keeps the height that the top gives it and takes the width that
gives its starting utilization. The floorplan script computes this width from
the synthesized cell area, counting each flop at the size of its scan twin.

=====================================  ===============  ===============
Item                                   ``cqd_lane``     ``cqd_bank``
=====================================  ===============  ===============
cells, flops at scan size              3,729 um2        9,866 um2
starting utilization                   54%              52%
area for the cells                     6,905 um2        18,973 um2
macros                                 587 um2          5,056 um2
core area                              7,492 um2        24,031 um2
height                                 49.68 um         224.64 um
                                       (184 rows)       (832 rows)
width, rounded up to whole sites       150.82 um        106.97 um
=====================================  ===============  ===============

For example, the lane's width is (3,729 / 0.54 + 587) / 49.68 = 150.81 um,
which rounds up to 150.82 um at the 0.054 um site. The bank's die is
24,031 um2, within the specification's limit of 24,050 um2.

Clock tree, hold repair and routing add cells, mostly hold buffers. In the
clean run at commit ``a43e6ed`` the routed lane holds 31,544 cells at 63.5%
utilization and the routed bank partition 78,115 at 65.5%, against 24,346
and 49,955 at synthesis.

The top's own cells take about 740 um2 at synthesis, a tenth of the column.
The column's width is set by routing. At the middle of the column
the records of all four lanes cross (4 x 146 bits), because each lane feeds a
mux beside each slice. With the level broadcasts, retires, grants and test
signals that makes about 700 vertical signals. M5 and M7 give about 1,160
vertical tracks in 32 um. The crossing takes about 60% of them and leaves M3
to the cells.

Macro placement
~~~~~~~~~~~~~~~

Macro pins sit on the macro's left edge (M4) in R0, and each macro is turned
so that its pins face the logic that uses them. Macros keep a 2 um halo, and
rows are cut around them.

==========  ===============  ==============================================================
Partition   Macro            Placement
==========  ===============  ==============================================================
lane        table            near the west edge, centred, mirrored (MY) so its pins face
                             east toward the hash logic, since the lookup comes early
lane        buffer words     near the east edge where records leave, R0 with pins facing
                             west, 6 um apart
bank        producer         near the west edge of its slice, mirrored so its pins face
                             east into a 16 um gap that holds the forwarding loop
bank        consumer         across that gap, R0, pins facing the loop
bank        configuration    back to back with the consumer macro, mirrored so its pins
                             face the output queue and the east edge
==========  ===============  ==============================================================

Each slice is centred on the height of its lane, 56.16 um apart (a 49.68 um
lane and the 6.48 um channel below it). Slice 0's macros come within 3.4 to
7.4 um of the bank's north edge, so its input queue is fenced into the part
of its band east of the macros. Without the fence the placement of release
1.2 put the ring, entry and lane bits of the queue's entries west of the
macros, and the entries' gated clock trees crossed them (run record
Round-robin grants, whole-word forwarding and shift hold).

Pins
~~~~

=====  ==========================================================================
Level  Pin sides
=====  ==========================================================================
top    ``cplN_*`` west beside lane N, ``rwN_*`` east beside slice N, doorbells
       east at mid-height, each in line with the partition pin it faces,
       clocks, resets and the register ring north over the column, test pins
       south under the column
lane   completions west, ``rr_in_*`` north and ``rr_out_*`` south so the ring
       runs down the stack, scan south, everything else east toward the column
bank   slice N's records, credits, levels and retires west at slice N's height,
       its ring writes east at the same height, doorbells east at mid-height,
       ``rr_in_*`` and scan west between slices 2 and 3, ``rr_out_*`` west
       between slices 0 and 1, the rest west at mid-height
=====  ==========================================================================

Pins are on M4 on the east and west edges and on M5 on the north and south
edges. Partition outputs come from registers and inputs reach a register
through little logic, which lets one lane budget hold in all four lane
placements.

Spare cells
-----------

Each level carries spare cells, so that a fix found after a release can be
made in the metal and via layers alone, on the base layers of that release.
The spares stand in groups of 16, spread over the level's own rows, and each
group has a tie cell that holds its inputs low.

The placement stage counts the level's cells after timing repair, takes 1%
of them and rounds up to whole groups. The clock tree and hold repair add
cells after that, a fifth of them in the partitions now that the layout
times with coupling, so the spares come to 0.76 to 0.91% of the routed
cells.

============  ===============  ======  ===========  =====  ============  =============
Level         Cells before     Groups  Spare cells  Tie    Routed cells  Spares in the
              the spares                            cells                routed cells
============  ===============  ======  ===========  =====  ============  =============
``cqd_lane``  26,510           17      272          17     31,677        0.86%
``cqd_bank``  55,288           35      560          35     72,848        0.77%
``cqd_top``   7,776            5       80           5      8,836         0.91%
============  ===============  ======  ===========  =====  ============  =============

For example, the lane has 26,510 cells when the spares go in, 1% of that is
266 cells, and 266 / 16 rounds up to 17 groups. The figures are those of
the clean sign-off run at commit ``af7017a``.

Mix
~~~

A group holds the cells that a small logic fix most often needs. The kit has
no mux cell, so AOI22 or OAI22 with an inverter serves as one. Flops are few
because a fix seldom adds state, but with one in every group a flop is never
far away. All are LVT and of x1 drive or more. The thin xp cells, which the
flow keeps out of repair because their pins crowd the routing, are left out.

============  =====  ===================================================
Cell          Count  Used for
============  =====  ===================================================
INVx2         2      inverting a signal, or a mux select with AOI22
INVx4         1      the same with more drive
BUFx2, BUFx4  1 + 1  driving a longer wire, or a hold delay
NAND2x1       2      gating and decoding, the most common fix
NOR2x1        2      the same in the other polarity
AOI21x1       1      an AND-OR term, such as a qualified set or clear
OAI21x1       1      an OR-AND term
AOI22x1       1      a two-input mux or a merge of two terms
OAI22x1       1      the same in the other polarity
XOR2x1        1      a compare, a parity bit or a controlled inversion
XNOR2x1       1      the same in the other polarity
DFFHQNx1      1      an added pipeline stage or a state bit
TIELOx1       1      the tie of the group's inputs
============  =====  ===================================================

Placement
~~~~~~~~~

The groups stand on a regular grid over the level's own rows. In a partition
that is the core less the macros and their 2 um halo. In the top it is the
rows outside the partitions, which carry their own spares. The script cuts
the bounding box of these rows into columns and lines of nearly square cells,
no more than 1.5 times as wide as high or the other way round. Of the cuts
whose cell centres fall on free rows for at least all the groups, it takes
the one with the fewest such centres. Where centres are left over, every
few are dropped along the lines, so that the groups stay evenly spread.

A group is laid out on four rows, about 2 um wide, around its centre, and
detailed placement then gives each cell its site, a micron or so away.

============  ===============  ============  ==========================
Level         Grid             Cell (um)     Centres on free rows, used
============  ===============  ============  ==========================
``cqd_lane``  8 x 3            18.9 x 16.6   19, 17
``cqd_bank``  6 x 9            17.7 x 25.0   35, 34
``cqd_top``   1 x 5            53.2 x 44.9   5, 5
============  ===============  ============  ==========================

The macro channels of the partitions hold spares only where a line of the
grid crosses them, so the bank's forwarding gaps have none. The top's own
rows are the column and the channels beside it, so its five groups stand in
one line down the column.

Ties, clocks and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's D included, is tied low by the group's
own TIELOx1. The tie nets are about 4 um long (half perimeter, 5.4 um at
most). The outputs are left open, and so is the flop's QN.

The flop's clock pin is on the level's ``clk`` root, and the tree builder
gives it a leaf like any other register. A flop with its clock tied would
add no clock load, but the timer would see an unclocked register, which the
sign-off check of the constraints reports, and a fix that used it would have
to reach the tree first. A clocked spare costs one clock pin for each group
(17 of 5,576 in the lane) and can be used as a register at once.

The gates, the tie cells and the tie nets are marked dont_touch, so that
repair never resizes, removes or buffers them. The flops are not, because
the tree builder must move their clock pins onto the tree and stops at a
dont_touch instance. Repair leaves them alone anyway, since their D is
constant and their QN drives nothing.

Names
~~~~~

Every spare is named ``spare_KIND_N`` (for example ``spare_nand2_12``), with
``N`` counting each kind over the level, and the tie nets ``spare_low_N``.
The scan checks count the spare flops apart from the functional flops, each
of which must be on a chain. A sign-off comparison of base layers can
exempt the spares by the one pattern ``spare_*``.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A fix takes the nearest spare of the kind it needs from the hand-off's list
of spares. It lifts the inputs it uses off the tie net, wires them and the
output to the function nets in the metal and via layers, and leaves the
other inputs tied. A spare flop keeps its clock leaf, so only D and QN are
wired, and the new register must then be put on a scan chain or listed as
unscanned. A fix in the lane is made once in the lane's layout and so
reaches all four copies.

Power grid
----------

Partitions use M1 to M6. Their grid has M1 and M2 rails along the rows, M5
straps of 0.12 um every 2.7 um, M6 straps of 0.288 um every 5.4 um, and supply
pins on M6. Each SRAM has M5 straps of its own every 1.08 um across its M4
rails, because a register file draws several milliwatts through rails only
6 um long. The top routes signals up to M7 and keeps M8 and M9 for power, a
mesh of 0.6 um straps every 8 um on both layers, with the partitions' lower
grid in the column and the channels beside it. Over the partitions the top has
M9 only, and a via stack joins each M9 strap to every M6 pin that it crosses.
An M8 strap over a partition would block the stacks onto the pins of the
other net beneath it. The bank partition fills the core's height on the east, so no M8 strap
crosses the M9 straps over it. A supply ring of 0.5 um M8 and M9 wires in the
die margin, 0.3 um outside the core, joins those straps to the rest of the
mesh at their ends.

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add. Each partition may lose 1% inside its own grid and the
top 2%. The top's share is larger because it carries the current of the whole
block over the full die to the partition pins. Static analysis uses the
activity of the workload run for the cells and these estimates for the macros,
which the sign-off command adds to the power that the macros' Liberty views
give (about 5.5 mW each at 1 GHz), so the analysis is pessimistic:

===========  ================  =====  ========
Macro        Power (estimate)  Count  Total
===========  ================  =====  ========
128x64       1.5 mW            12     18.0 mW
32x46        0.8 mW            12     9.6 mW
256x64       2.0 mW            4      8.0 mW
===========  ================  =====  ========

That is 3.9 mW of macros in each lane and 20 mW in the bank partition.

Threshold voltage
-----------------

Cells are LVT. SLVT is allowed on at most 35% of the cells of each level, for
the NIC's leakage budget, and timing repair uses it on critical paths only. The
share is checked on the final netlist of each level.

Timing targets
--------------

=========================================  ==========================================
Target                                     Value
=========================================  ==========================================
setup uncertainty                          30 ps on ``clk``, 100 ps on ``reg_clk``
hold uncertainty                           10 ps
on-chip variation                          5% derate, early and late, cells and nets
completion ports ``cplN_*`` (west)         400 ps input and output delay
ring writes ``rwN_*`` (east)               500 ps input and output delay
doorbells (east)                           500 ps input delay
register ring                              1.6 ns input and output delay
every pin in shift                         2.0 ns
=========================================  ==========================================

Each mode is timed at the slow and fast corners with extracted parasitics.
The macros have a typical view only, so they take twice the derate (10%), and a
figure that rests on them is an estimate. The partitions' port budgets are
derived in Port budgets, and the top is also timed flat across both levels.

Sign-off counts a neighbour's capacitance as grounded. More than half of a
net's wire capacitance is to its neighbours here, so every layout stage also
times and repairs with the router's estimate of coupling: a neighbour that
switches against a net slows its late edge, and one that switches with it
hastens its early edge (run record Coupling).

Departures from the architecture
--------------------------------

The design follows the Firebug-CQD architecture as corrected by the design
review. These decisions were made later, while the specification and RTL were
written.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Decision
     - Reason
     - Design review
   * - Each collar sits in its macro's wrapper with the test mux on the pin
       side.
     - The table macro has no register ahead of its address.
     - P1
   * - Doorbells are registered once in the bank, and an operation that would
       read the consumer word being written waits one cycle.
     - A write and a read of one word at one edge gave a mixed word and a
       wrong limit.
     - 5.3
   * - Register accesses share the forced slot with recomputes, alternately.
     - A bank saturated by drops never gave the configuration macro to a
       register write.
     - 5.4
   * - Every register write of a ring's configuration, producer or consumer
       index sets its pending bit.
     - A ring reinitialized after a level-3 broadcast stayed at level 3 in the
       lanes.
     - 5.5
   * - Each lane has an enable register, cleared by the core reset.
     - The SRAMs keep stale state through a reset, and a completion must not
       reach an unprogrammed ring.
     - 5.1
   * - ``RINGS`` is 768, the lower end of the accepted range, in place of the
       planned 1,024.
     - Synthesis came out well above the planned cell counts, and 768 comes
       nearest them.
     - R5
   * - Forwarding carries whole producer words, and an operation whose word
       is written at its read edge takes the forwarded word.
     - The producer macro holds two rings a word, and forwarding on a ring
       match does not cover a read of a word being written.
     - P3
   * - Software programs a ring with ``enable`` = 0, then its indices, then
       ``enable`` = 1.
     - A ring enabled before its indices are written is recomputed from stale
       indices.
     - P4
