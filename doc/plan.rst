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
of ``cqd_pkg`` with ``RINGS`` = 1,024.

Data flow
---------

A completion is sampled at the west port of its lane. The lane hashes the flow
number with a Toeplitz hash to one of 256 indirection entries and reads the
entry from its table macro. Each entry gives a primary and an alternate ring.
The select bit and the in-flight count of each entry are kept in flops beside
the decision logic, and the table macro holds only the ring pairs, which only
software writes. After the table read the lane registers the ring pair and
looks up both rings in its occupancy mirror, a 2-bit level for each of the
1,024 rings. The decision then reads the entry's select bit and count, picks
the ring and writes both back in the same cycle. The completion is written
into the lane's shared buffer on the list of its bank, and the allocator in the
top is told.

Ring ``r`` lives in bank ``r[1:0]`` at index ``r[9:2]``. For example, ring 37
(binary 10 0101) is in bank 1 at index 9. Taking the bank from the low bits
keeps the four banks equally loaded for any multiple of 4 rings, so ``RINGS``
can drop to 768 without idling a bank (Design review, row R5).

The allocator grants at most one completion per lane and one per bank in each
cycle. A granted lane reads the head of that bank's list and sends the record
(data, ring and entry index) east. The crossbar registers it once in the top
before it enters the bank slice.

A bank slice holds three macros for its 256 rings: the producer indices, the
consumer indices (two 16-bit indices in 32-bit slots per 64-bit word) and the
configuration words. A record reads the consumer index and configuration first
and the producer index one edge later. The slice forms the limit (consumer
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
ring's bit is set in the slice's 256-bit pending vector, where repeats merge,
and a recompute later reads the ring through the slice pipeline and broadcasts
its level if it changed.

Levels and units
----------------

The planned cell counts are the architecture's estimates. They are replaced by
the figures of the first synthesis. Until then, the sizes in this document
that depend on them are estimates.

============  ===============  ===========================================  =============  ======
Level         Instances        Units                                        Planned cells  Macros
============  ===============  ===========================================  =============  ======
``cqd_lane``  ``u_lane0`` to   hash, indirection table, occupancy mirror,   18,000 each    4 each
              ``u_lane3``      select bits and counts, shared buffer and
                               bank lists, lane registers, ring node
``cqd_bank``  ``u_bank``       four slices ``u_slice0`` to ``u_slice3``     24,000         12
                               (input queue, pipeline, recompute, output
                               queue), doorbell routing, bank registers,
                               ring node
``cqd_top``   top              allocator, crossbar, repeaters, reset        11,000 own     none
                               synchronizers, ring root and root
                               registers, memory test controller
============  ===============  ===========================================  =============  ======

This comes to about 107,000 cells and 28 macros. The ring count moves size
most, through the four mirrors (2,048 flops and 1,024 clock gates in each
lane).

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
                                              (two 1024:1 selects of a level-3 flag)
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
fan-out to 1,024 leaves, the 1024:1 select and the decision came to more than
one cycle even in SLVT (Design review, row R8). Because the decision reads and
writes the select bit and count in one cycle, the next completion of the same
entry sees the result without forwarding.

The ready output is registered. It opens only while the buffer has a free
place for each completion already in the four stages plus the one that may be
accepted at the coming edge, so the lane pipeline never stalls.

Allocator and crossbar
~~~~~~~~~~~~~~~~~~~~~~

The allocator is a 4x4 wavefront allocator. It keeps a count of queued
completions for each lane and bank and a credit count of ``SLICE_FIFO_DEPTH``
for each slice's input queue. It finds a maximal matching in each cycle, which
means a lane and a bank that could be paired are not both left idle. The
priority diagonal moves on each cycle and the direction turns after four
cycles, to keep the grants fair between lanes. The crossbar has one output mux
and register per bank, placed beside its slice.

Bank slice
~~~~~~~~~~

The loop register drives the producer macro's write port, and the index is
written back one edge after the loop. Forwarding two deep covers the two
operations whose write has not yet reached the macro, and the producer read is
skipped when a forward will replace it. The cycle before edge 14 also computes
the level from the new producer index and the three bounds, and a level that
differs from the last one broadcast for the ring is sent to the lanes.

An operation is a record, a register access to a ring's configuration or
producer index, or a recompute of a pending ring. Records take the slots they
can, and a recompute takes a slot with no record to issue. One slot in
``FORCED_SLOT_PERIOD`` (32) is given by force to a waiting register access or
recompute, alternately when both wait. This bounds the wait of a register
access under any traffic (Design review, row 5.4, and the interface
specification, section Bank registers). Pending rings whose last broadcast
level is 3 are recomputed first, then lower indices first.

Two hazards on the index macros are handled at issue. An operation that would
read the consumer word being written by a doorbell at that edge waits one
cycle, and then reads the new index. An operation whose producer read at the
next edge would meet a write to the other ring of the same word also waits one
cycle, because a read during a write of one address is undefined for these
macros. A producer read of the same ring needs no wait, since forwarding
replaces it.

Latency
~~~~~~~

==========================================================  ==========  =====
Stage                                                       Unit        Edges
==========================================================  ==========  =====
port, table read, ring pair, level, decision and enqueue    lane        5
grant, buffer read, lane output register                    top, lane   3
crossbar register, slice input register                     top, bank   2
consumer and configuration read, producer read, loop, head  bank        4
total, against the specification's limit of 16                          14
==========================================================  ==========  =====

The count holds only while the allocator grants on an enqueue pulse of the same
cycle, the slice issues straight from its input register, and empty queues are
bypassed. An extra register anywhere on this path uses one of the two spare
edges. The testbench measures the idle figure as ``FIGURE
idle_latency_cycles``, from the edge that samples ``cplN_valid`` to the edge
after which ``rwN_valid`` is high, with empty queues and the host ready.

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
with one doorbell per eight completions. Each slice then needs about 0.98 slots
per cycle. That left too little when recomputes took slots from records
(Design review, row R4). Recomputes now use only idle slots and the forced
slot. Records keep at least 31 slots in 32, so a doorbell every cycle lowers
the ceiling only to 31/32 of 4, which is 3.875 per cycle. Levels then reach the
lanes late, but none is lost, because a pending bit stays set until its
recompute has issued.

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
       back only its own list. 32 is also the depth of one buffer macro.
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

The testbench's workload run measures ``FIGURE completions_per_cycle`` (target
3.5 or more) and the completions of each bank, and a second run rings a
doorbell every cycle. These runs decide whether the depths hold, and no figure
is claimed here before them.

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
sides of a port. ``reg_clk`` drives only the ring nodes, about 110 flops in
each partition, and its tree is small.

Clock gates are integrated clock gate cells behind ``cqd_clock_gate``, with
their test enable on ``scan_en``. The lane gates each mirror ring and each
buffer place's link and entry index, and the bank gates each queue place. This
keeps the large flop arrays free of hold muxes.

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
answers each request at once with an error. ``mbist_mode`` passes a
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
entry selectors. In a bank, accesses to configuration and producer index take a
slice slot in order with records. A consumer index write takes the consumer
write port in the first cycle without a doorbell for that bank (Design review,
row P2). The waits and outcomes are listed in the interface specification.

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
last read has been compared, and then sets done. A run therefore takes about 2,565 ``clk``
cycles, against the specification's limit of 20,000. Two-port macros are
written through their write port and read through their read port. The fail
bits return to the root as 28 static signals and are read on the register ring
(interface specification, section Memory test). The macro models used in
simulation take a stuck-at fault from the testbench's fault package, and one
run can inject a fault into each macro in turn.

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
flops clocked in shift. Chains are stitched in the layout by placement, with these
rules:

* At most 500 flops a chain.
* One clock a chain, so each partition has one ``reg_clk`` chain for its ring
  node and the rest on ``clk``.
* A chain never ends on a synchronizer's first stage, because that flop may
  hold an asynchronous value that has not settled when it is shifted out.

Each partition brings its chains out unchained to its ``scan_in`` and
``scan_out`` ports, and the top wires them to its own. The chain counts are
derived from estimated flop counts and are set again from the first synthesis.

============  =================  ============================  ===========  ===========
Level         Flops (estimate)   Chains                        clk chains   Average
============  =================  ============================  ===========  ===========
``cqd_lane``  about 5,000        ``LANE_SCAN_CHAINS`` = 12     11           about 445
``cqd_bank``  about 22,000       ``BANK_SCAN_CHAINS`` = 48     47           about 466
``cqd_top``   about 1,200        ``TOP_SCAN_CHAINS`` = 4       3            about 330
============  =================  ============================  ===========  ===========

The top has 4 x 12 + 48 + 4 = 100 chains in all. In the lane the mirror (2,048
flops) and the entries' select bits and counts (2,304) make up most of the
estimate. Eleven ``clk`` chains hold at most 5,500 flops, so a lane that comes
out above that needs a thirteenth chain. The bank's flops are mostly queue
places (16 of 146 bits and 8 of 183 bits in each slice), and its chains have
7% headroom. A chain of 500 flops shifts in 5 us at 100 MHz.

Floorplan
---------

The die is about 298 um by 208 um (1.43:1), wider east-west. Completions enter
on the west and ring writes leave on the east, and the floorplan follows the
data from west to east.

* The four lanes stack on the west edge, lane 0 at the north.
* The top's column runs between the lanes and the bank partition. It holds the
  crossbar muxes, each beside its slice, the allocator at mid-height, the
  repeaters, and the memory test controller and ring root near the north.
* The bank partition runs full height on the east, with slice N in line with
  lane N.

===========================================  =====
Width                                        um
===========================================  =====
lane                                         152
channel, lane to column                      12
top column                                   32
channel, column to bank                      12
bank partition                               87
core                                         295
die, with about 1.5 um of margin each side   298
===========================================  =====

The height is four 42 um lanes and three 12 um channels, 204 um, which the
bank partition matches. With about 2 um of margin above and below, the die is
208 um high. No channel is wider than the specification's 12 um.

Partition sizes
~~~~~~~~~~~~~~~

Each partition keeps the height that the top gives it and takes the width that
gives its starting utilization. The floorplan script computes this width from
the synthesized cell area, counting flops at their scan size. The figures here
are estimates from the planned counts.

A lane holds about 5,000 scan flops at 0.36 um2 (1,820 um2), 1,024 mirror clock
gates (270 um2) and about 12,000 other cells near 0.10 um2 (1,200 um2), about
3,300 um2 of cells in all. At 54% that needs about 6,100 um2, and with the
587 um2 of macros a 42 um high lane is about 152 um wide. At 144 um, the
width first planned, a lane would come to 57% with its halos (Design review,
row R10).

The bank partition was planned at about 87 um by 204 um at 52%, which holds
about 6,600 um2 of cells beside its 5,060 um2 of macros. The flop estimate of
about 22,000 is well above what the planned 24,000 cells assumed, and those
flops alone take about 8,000 um2. We therefore expect the bank partition to
come out wider than 87 um, and the die wider than 298 um, unless the queues are
made smaller in area. The first synthesis decides this, and the outline is
fixed from it.

The top's own cells, about 11,000, need about 1,400 um2, a fifth of the
column. The column's width is set by routing. At the middle of the column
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

Each slice is centred on the height of its lane, 54 um apart (a 42 um lane and
a 12 um channel).

Pins
~~~~

=====  ==========================================================================
Level  Pin sides
=====  ==========================================================================
top    ``cplN_*`` west beside lane N, ``rwN_*`` east beside slice N, doorbells
       east at mid-height, clocks, resets and the register ring north over the
       column, test pins south
lane   completions west, ``rr_in_*`` north and ``rr_out_*`` south so the ring
       runs down the stack, scan south, everything else east toward the column
bank   slice N's records, credits, levels and retires west at slice N's height,
       its ring writes east at the same height, doorbells east at mid-height,
       ``rr_in_*`` and scan south, ``rr_out_*`` north, the rest west at
       mid-height
=====  ==========================================================================

Pins are on M4 on the east and west edges and on M5 on the north and south
edges. Partition outputs come from registers and inputs reach a register
through little logic, which lets one lane budget hold in all four lane
placements.

Power grid
----------

Partitions use M1 to M6. Their grid has M1 and M2 rails along the rows, M5
straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um pitch, and supply pins
on M6. The macros' M4 rails are strapped by the M5 straps that cross them. The
top routes signals up to M7 and keeps M8 and M9 for power, a mesh of 1.6 um
straps at a 16 um pitch on both layers, with the same lower grid in the column
and vias from M8 down to the partitions' M6 pins.

The static IR-drop limit of 3% of the supply is shared between the levels,
because their drops add. Each partition may lose 1% inside its own grid and the
top 2%. The top's share is larger because it carries the current of the whole
block over the full die to the partition pins. Static analysis uses the
activity of the workload run for the cells and these estimates for the macros:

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
