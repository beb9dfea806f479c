Firebug-CQD interface
=====================

This is what is seen at the ports and registers of Firebug-CQD, the completion
queue distributor. It is written so that the block can be verified from it
alone. The pipeline, floorplan and clocking behind it are in the
Firebug-CQD specification. The ring count ``RINGS`` is 768, the
value in ``cqd_pkg`` set from the first synthesis, so rings are numbered 0 to
767 and each bank holds 192 of them.

Operation
---------

Four transport pipelines offer completions on the west side, one per lane.
Each completion carries a 24-bit flow number. The lane hashes the flow number
to one of 256 indirection entries, and the entry names a primary and an
alternate ring. The completion goes to the entry's current ring. That ring
lives in bank ``ring[1:0]`` at index ``ring[9:2]``, and bank N writes it to
host memory on the east port ``rwN``. The host hands ring slots back with
doorbells.

A flow keeps its order: all completions of one flow leave on one ring, in the
order they were accepted, unless the entry moves to its other ring, and an
entry moves only when none of its completions is in flight.

Ports of ``cqd_top``
--------------------

All ports are synchronous to ``clk`` except the register ring (``reg_clk``) and
the two resets. A transfer on a valid/ready link happens at a rising edge of
``clk`` where both are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     - register ring clock, 250 MHz or slower, in any phase to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register ring reset, active low, asynchronous
   * - ``cplN_valid``
     - in
     - 1
     - completion offered on lane N (N = 0 to 3)
   * - ``cplN_flow``
     - in
     - 24
     - flow number
   * - ``cplN_data``
     - in
     - 128
     - completion record, written to the host unchanged
   * - ``cplN_ready``
     - out
     - 1
     - lane N accepts a completion at this edge
   * - ``rwN_valid``
     - out
     - 1
     - ring write offered by bank N
   * - ``rwN_addr``
     - out
     - 48
     - host byte address, a multiple of 16
   * - ``rwN_data``
     - out
     - 128
     - the completion record
   * - ``rwN_ready``
     - in
     - 1
     - host accepts the write at this edge
   * - ``db_valid``
     - in
     - 1
     - doorbell, at most one per cycle, no backpressure
   * - ``db_ring``
     - in
     - 10
     - ring number
   * - ``db_index``
     - in
     - 16
     - new consumer index of the ring
   * - ``rr_in_valid``, ``rr_in_write``, ``rr_in_error``
     - in
     - 1 each
     - register request (``rr_in_error`` is ignored)
   * - ``rr_in_addr``, ``rr_in_data``
     - in
     - 20, 32
     - register address and write data
   * - ``rr_out_valid``, ``rr_out_write``, ``rr_out_error``
     - out
     - 1 each
     - register response
   * - ``rr_out_addr``, ``rr_out_data``
     - out
     - 20, 32
     - address of the request, and read data (write data for a write)
   * - ``mbist_mode``
     - in
     - 1
     - memory test mode, static
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan chain ends; ``scan_out`` is 0 in the RTL (chains are stitched in
       the layout)

Completions
-----------

``cplN_ready`` is driven from a register. It is low while the core is in reset
(``rst_n`` or ``mbist_mode``), while lane N is not enabled (``LANE_CTRL.enable``
= 0), while a register access to the lane's tables is waiting, and while the
lane's buffer has no room for all completions already in its pipeline plus one.
A completion whose ``cplN_valid`` is high at an edge where ``cplN_ready`` is
high is accepted. ``cplN_valid`` may be high while ready is low; nothing is
taken then.

The flow number is hashed by a Toeplitz hash with the lane's 31-bit key
``K[30:0]`` (``LANE_KEY``). Take the flow number as bits ``f[23:0]`` and the
index as ``h[7:0]``. Then ``h`` is the XOR, over every ``i`` from 0 to 23 with
``f[23-i]`` = 1, of the key window ``K[30-i : 23-i]``. For example, with
``K`` = ``0x7FFF_FFFF`` and flow 1 only ``i`` = 23 counts, which gives window
``K[7:0]`` = ``0xFF``. With key 0 every flow uses entry 0.

Entry ``h`` of the lane's indirection table gives ``primary`` and
``alternate``, and its select bit ``sel`` names the current ring (0: primary,
1: alternate). Each entry also has an in-flight count ``cnt``. When a
completion reaches the decision stage:

* if the current ring's occupancy level in the lane's mirror is 3 and
  ``cnt`` = 0, ``sel`` is inverted and the completion takes the other ring;
* otherwise it takes the current ring;
* ``cnt`` is incremented.

Back-to-back completions of one entry see each other's decision. The level
used is the lane's mirror, which may lag the bank by a few cycles (see
Occupancy). The other ring's level does not matter: a completion moves even if
the other ring is at level 3 too.

``cnt`` is decremented once for every retire of that entry. A completion
retires when its ring write is accepted by the host, or, if it was dropped,
when it reaches the head of its bank's output queue. A completion still in the
lane or in transit has not retired.

Ring writes
-----------

For each accepted completion the bank ``ring[1:0]`` checks its ring:

* The ring is **disabled** if its ``enable`` bit is 0 or its ``log2_size`` is
  outside 6 to 15. The completion is dropped and counted in
  ``DROP_DISABLED``.
* The ring is **full** if ``producer - consumer`` (16 bits, modulo 2^16)
  equals ``2^log2_size``. The completion is dropped and counted in
  ``DROP_FULL``.
* Otherwise it is **admitted**: slot ``s = producer``, the producer index
  becomes ``producer + 1`` (modulo 2^16) and a ring write follows with
  ``rwN_addr = {base[47:4] + (s mod 2^log2_size), 4'b0}`` (44-bit sum,
  carries beyond bit 47 lost) and ``rwN_data`` = the completion's data.

A dropped completion uses no slot and makes no ring write.

Ring writes of one bank leave in the order the bank admitted them.
``rwN_valid`` stays high and ``rwN_addr`` and ``rwN_data`` stay stable until
``rwN_ready`` is high. Completions of one flow that go to one ring are admitted
in acceptance order, and so are completions of one lane to one bank.
Completions of different lanes to one ring are admitted in an order chosen by
the allocator.

Software must keep ``0 <= producer - consumer <= size`` on every enabled ring.
A doorbell that moves the consumer index beyond the producer index leaves the
ring's behaviour undefined until it is reinitialized.

Doorbells
---------

A doorbell (``db_valid`` = 1) with ring ``r`` and index ``c`` sets ring
``r``'s consumer index to ``c``. It is ignored while the core is in reset and
when ``r >= RINGS``. A doorbell sampled at edge ``d`` is seen by every
admission check that reads the consumer index after edge ``d``, so it always
counts for a completion accepted at a west port at edge ``d`` or later. The
ring is then recomputed (see Occupancy).

A doorbell can meet a completion that is reading the same consumer word in the
bank. The bank holds the completion back for one cycle, so the completion sees
the doorbell's value. A doorbell is never delayed or lost.

Occupancy
---------

Each ring has a level from 0 to 3. With occupancy ``o = producer -
consumer`` and ``o_scaled = o >> (log2_size - 5)`` (0 to 32), the level is the
number of thresholds ``t1``, ``t2``, ``t3`` (5 bits each, in 32nds of the ring)
with ``o_scaled >= t``. A full ring has ``o_scaled`` = 32 and so is at level 3
for any thresholds. A disabled ring is at level 0.

The bank recomputes a ring's level after each completion to it (admitted or
dropped), after each doorbell to it, and after each register write to its
configuration, producer index or consumer index. The last two are queued in a
pending bit per ring, where repeats merge. A new level that differs from the
last one broadcast for the ring is broadcast to all four lanes, which keep a
mirror of every ring's level. Mirrors and the banks' last levels are 0 after
reset.

A recompute takes an idle cycle of the bank's pipeline. Every 32nd cycle is
given to a waiting register access or recompute, alternately, even while
completions wait. Rings whose last broadcast level is 3 are recomputed first,
then lower ring indices first. A change of level therefore reaches the
mirrors late but is never lost. A forced cycle whose owner is held back is
tried again in the next two cycles, so completions keep at least 29 cycles in
32, less the cycles in which a doorbell to a record's consumer word holds it
back.

Register ring
-------------

A request is one cycle of ``rr_in_valid`` = 1 at a ``reg_clk`` edge, with
``rr_in_write``, ``rr_in_addr`` and ``rr_in_data``. Exactly one response
follows with ``rr_out_valid`` = 1 for one cycle, carrying the request's write
bit and address, the read data (or, for a write, the write data) and
``rr_out_error``. Only one request may be outstanding, and a request sent
before the previous response is undefined. ``reg_clk`` may stop while no
request is outstanding, since traffic does not depend on it. A response comes
after at least 8 ``reg_clk`` cycles. Its longest wait is set by the access
(see the register tables). The error bit is set for an unknown address, a write to a read-only
register, an access to a node whose core is in reset, and the cases named
below. An access with the error bit set has no effect, with one exception:
when ``rst_n`` falls while a node's core is performing an access, the access
is answered with an error and a write may or may not have taken effect, so
software reads the register again after the reset. With ``rr_out_error``
set, the read data is undefined.

Address bits ``[19:16]`` select the node and ``[15:0]`` the register (one
32-bit register per address). Bits outside the listed fields read 0, and
writes ignore them.

.. list-table::
   :header-rows: 1

   * - Node
     - Owner
   * - 0
     - root: block identity, memory test
   * - 1 to 4
     - lane 0 to lane 3
   * - 5
     - bank partition, all four banks
   * - 6 to 15
     - none (error)

Root registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~~

These stay reachable while ``mbist_mode`` = 1, but not while ``rst_n`` holds
the core in reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4351_4401
   * - 0x0001
     - ``PARAMS``
     - RO
     - [15:0] ``RINGS``, [23:16] number of macros (28)
   * - 0x0010
     - ``BIST_CTRL``
     - WO
     - [0] start. Error unless ``mbist_mode`` = 1 and no test runs. Reads 0.
   * - 0x0011
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] fail (any macro)
   * - 0x0012
     - ``BIST_FAIL``
     - RO
     - [27:0] fail bit of each macro, see Memory test
   * - 0x0013
     - ``BIST_CYCLES``
     - RO
     - [31:0] ``clk`` cycles from start to done of the last test

Lane registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``LANE_CTRL``
     - RW
     - [0] enable: the lane accepts completions. 0 after core reset.
   * - 0x0001
     - ``LANE_KEY``
     - RW
     - [30:0] Toeplitz key. 0 after core reset.
   * - 0x0002
     - ``LANE_STATUS``
     - RO
     - [0] pipeline and buffer empty, [1] every ``cnt`` is 0
   * - 0x0100 + e
     - ``ENTRY``
     - RW
     - [9:0] primary, [25:16] alternate; on read also [31] ``sel``
   * - 0x0200 + e
     - ``ENTRY_STATE``
     - RO
     - [7:0] ``cnt``, [8] ``sel``

Table and key changes wait for the flow to drain. A write to ``ENTRY e`` first
holds ``cplN_ready`` low, then waits until the lane's pipeline holds no
completion and ``cnt`` of entry ``e`` is 0, writes the entry, sets its ``sel``
to 0 and releases ``cplN_ready``. A write to ``LANE_KEY`` waits in the same way
until every ``cnt`` is 0. A read of ``ENTRY`` holds ``cplN_ready`` low for the
few cycles it needs the table's read port, and so does a read of
``ENTRY_STATE``. Both wait for the lane's four pipeline stages to empty. An
``ENTRY`` read holds ``cplN_ready`` low for 5 cycles on an idle lane and for
at most 9, and an ``ENTRY_STATE`` read for 3 and at most 7. A write of ``ENTRY`` that names a ring number of
``RINGS`` or more gets an error and changes nothing. The wait is unbounded while the host
holds back the writes that the counts wait for. With ``LANE_CTRL.enable`` = 0
and the lane drained, these writes take a few cycles.

Bank registers (node 5)
~~~~~~~~~~~~~~~~~~~~~~~

Ring ``r`` (0 to ``RINGS`` - 1) is in bank ``r[1:0]``. An access to a ring
register with ``r >= RINGS`` gets an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000 + r
     - ``RING_CFG_LO``
     - RW
     - configuration word [31:0]; a write commits ``{CFG_HI staging, data}``
   * - 0x0400 + r
     - ``RING_CFG_HI``
     - RW
     - configuration word [63:32]; a write only loads the staging register
   * - 0x0800 + r
     - ``RING_PROD``
     - RW
     - [15:0] producer index
   * - 0x0C00 + r
     - ``RING_CONS``
     - RW
     - [15:0] consumer index
   * - 0x1000 + n
     - ``DROP_FULL``
     - RW
     - [31:0] completions of bank n dropped as full (wraps); 0 after reset
   * - 0x1004 + n
     - ``DROP_DISABLED``
     - RW
     - [31:0] completions of bank n dropped as disabled; 0 after reset

There is one staging register for the whole partition. A read of
``RING_CFG_HI`` returns the stored word, not the staging register.

The ring configuration word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [43:0]
     - ``base``: ring base byte address [47:4]
   * - [47:44]
     - ``log2_size``: 6 to 15 (64 to 32,768 entries of 16 bytes)
   * - [48]
     - ``enable``
   * - [53:49], [58:54], [63:59]
     - thresholds ``t1``, ``t2``, ``t3``

Register accesses to a ring's configuration and producer index take a slot of
its bank's pipeline, in order with completions. A write to a consumer index
takes the consumer write port in the first cycle with no doorbell for that
bank, and then behaves as a doorbell. Every write to ``RING_CFG_LO``,
``RING_PROD`` or ``RING_CONS`` sets the ring's pending bit, so its level is
recomputed and rebroadcast if it changed. A register access waits for a slot at
most 64 ``clk`` cycles under any traffic, with two exceptions that wait for
the stream to pause: a consumer write under an unbroken stream of doorbells to
its bank, and a read of a consumer index under a stream of doorbells to the
word that holds it, since no operation reads a consumer word in the cycle it is
written. Such a read needs a forced slot with no doorbell to its word, so it
waits for the stream when the doorbells come every cycle, and also when they
come in most cycles while completions take the bank's other slots.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two completions of one entry on consecutive cycles
     - The second sees the first's ``sel`` and ``cnt``.
   * - Ring write to an entry with completions in flight
     - The write waits until ``cnt`` is 0 and the lane pipeline is empty.
       ``sel`` is 0 afterwards.
   * - ``LANE_KEY`` write under traffic
     - Waits until every ``cnt`` is 0.
   * - Doorbell and completion on one ring in one cycle
     - The doorbell counts for the completion.
   * - Doorbell and completion reading one consumer word in the bank
     - The completion waits one cycle and sees the new index.
   * - Register access and completions on one ring
     - Served in bank pipeline order. A completion behind a producer write
       takes the written index.
   * - Register access and traffic on one macro
     - The table macro: the lane pauses input. Bank macros: the access takes a
       pipeline slot (configuration, producer) or the consumer write port.
   * - Read during write on a two-port macro
     - Never made. The producer index is forwarded from the two operations
       ahead; the consumer word is protected as above; the lane buffer is never
       read at an address written in the same cycle.
   * - Two completions to one full ring back to back
     - Both dropped; the producer index is unchanged.
   * - Retires of one entry from several banks in one cycle
     - All are counted.
   * - Completions from several lanes to one bank in one cycle
     - One is granted per cycle; the others wait. Grant order is round
       robin: each bank grants the first waiting lane after the last one it
       granted in turn, also while other lanes send to several banks. When
       the lane whose turn it is takes another bank in that cycle, the bank
       grants the next waiting lane and owes the lane it passed a grant.
       Owed lanes are granted first, the oldest debt first, and such a grant
       leaves the turn where it was. A lane that several banks grant in one
       cycle takes one and owes each of the others an acceptance. It takes
       the banks it owes an acceptance and the banks that owe it a grant
       before any other, the oldest of these debts first, and the rest in
       turn. Whatever the other lanes and the banks' credits do, a waiting
       completion sees at most 10 grants of its bank to other lanes and its
       lane turns down at most 3 grants of its bank. So at most 52 cycles in
       which its bank has a credit pass before it is granted, and at most 3
       when no other lane sends to that bank.

Resets
------

Both resets are sampled through synchronizers, so a reset must be held for its
minimum length to take effect. Each may be applied alone at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every functional register in ``clk``: lane pipelines, buffers, ``sel``,
       ``cnt``, mirrors, ``LANE_CTRL``, ``LANE_KEY``; bank queues, pending
       bits, last levels, drop counters, the configuration staging register;
       allocator and crossbar; the memory test controller and its fail bits
     - all SRAM contents (tables, configuration, indices); the register ring
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (with ``clk`` running)
     - the register ring and both halves of every clock-crossing bridge
     - all traffic and all functional state
   * - ``mbist_mode`` = 1
     - (static)
     - holds all functional logic in reset, as ``rst_n`` does
     - memory test controller, collars, register ring, root registers

Within five ``clk`` cycles of ``rst_n`` falling, and until it has risen,
``cplN_ready`` and ``rwN_valid`` are low, doorbells are ignored and register accesses to nodes 0 to 5 get an error response. After
``rst_n`` rises, traffic is accepted only once software has set
``LANE_CTRL.enable``. Before that it must reprogram every ring in use
(configuration, producer and consumer index) and the lane's key and table
entries, because the SRAMs keep stale state through a reset and power up
random. A ring is programmed in this order: its configuration with ``enable``
= 0, its producer and consumer indices, then its configuration with
``enable`` = 1. In another order the ring is briefly recomputed from stale
indices and may broadcast a wrong level until the index writes recompute it
again (in a four-state simulation that level is unknown). A register request
in flight when ``reg_rst_n`` falls may still be answered in the first five
``reg_clk`` cycles of the reset, and otherwise gets no response. A write in
flight may or may not have been performed. A request in the first ``reg_clk``
cycle after ``reg_rst_n`` rises is served normally, and so is one in the first
``reg_clk`` cycle after ``rst_n`` rises. A completion offered in the first
cycle after ``rst_n`` rises is not accepted (ready is low until enabled).

``mbist_mode`` may change only while ``rst_n`` is low, and must be stable for
at least two ``clk`` cycles before ``rst_n`` rises.

Memory test
-----------

With ``mbist_mode`` = 1 and ``rst_n`` high, a write of 1 to ``BIST_CTRL``
starts March C- on all 28 macros at once: ⇕(w0); ⇑(r0, w1); ⇑(r1, w0);
⇓(r0, w1); ⇓(r1, w0); ⇕(r0). Addresses run over 0 to 255; a macro ignores
addresses beyond its depth. Each operation is one cycle; a read and a write of
one address take two. The test takes 2,560 operations and finishes within
2,600 ``clk`` cycles of the start, against the limit of 20,000. It clears all
fail bits when it starts, sets ``BIST_STATUS.done`` when it ends and leaves
every macro at zero. A macro's fail bit is set when any read differs from the
expected word in any bit. Two-port macros are written through the write port
and read through the read port. While the test runs, completions, doorbells and
ring writes stay closed.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro
     - Instance
   * - 4L + 0
     - lane L indirection table (128x64)
     - ``u_laneL.u_table_ram.u_macro``
   * - 4L + 1 to 4L + 3
     - lane L buffer, words 0 to 2 (32x46)
     - ``u_laneL.u_buffer_ramK.u_macro``, K = 0 to 2
   * - 16 + 3N + 0
     - bank N producer indices (128x64)
     - ``u_bank.u_sliceN.u_prod_ram.u_macro``
   * - 16 + 3N + 1
     - bank N consumer indices (128x64)
     - ``u_bank.u_sliceN.u_cons_ram.u_macro``
   * - 16 + 3N + 2
     - bank N configuration (256x64)
     - ``u_bank.u_sliceN.u_cfg_ram.u_macro``

The instance names are part of the interface, because the macro models used
in simulation take a stuck-at fault from the testbench's package
``cqd_fault_pkg``, which names one macro by the end of its instance path. A
testbench sets the package's variables below, and the models apply the fault
on every read.

.. list-table::
   :header-rows: 1

   * - Variable
     - Type
     - Meaning
   * - ``fault_macro``
     - ``string``
     - the end of the macro's instance path, empty for no fault
   * - ``fault_word``
     - ``int``
     - the faulty word, or -1 for every word
   * - ``fault_bit``
     - ``int``
     - the faulty bit of the word
   * - ``fault_value``
     - ``bit``
     - the stuck value

.. ring map begin

Register map for the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection is generated by ``scripts/ring_map.py`` from its list of
registers and macros (``scripts/memory_test_map.json``) and the final
layouts. ``make ring-map-doc`` writes it again, and ``make handoff`` writes
the same tables as CSV files into the hand-off. Addresses are whole register ring addresses, with the node
in bits [19:16]. Reset values hold after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - Register
     - Bits
     - Field
     - Reset
     - Access
   * - 0
     - ``0x00001``
     - ``PARAMS``
     - [23:16]
     - number of macros
     - 28
     - RO
   * - 0
     - ``0x00010``
     - ``BIST_CTRL``
     - [0]
     - start, taken only in memory test mode with no test running
     - 0
     - WO
   * - 0
     - ``0x00011``
     - ``BIST_STATUS``
     - [0]
     - busy
     - 0
     - RO
   * - 0
     - ``0x00011``
     - ``BIST_STATUS``
     - [1]
     - done
     - 0
     - RO
   * - 0
     - ``0x00011``
     - ``BIST_STATUS``
     - [2]
     - fail, any macro
     - 0
     - RO
   * - 0
     - ``0x00012``
     - ``BIST_FAIL``
     - [27:0]
     - fail bit of each macro
     - 0
     - RO
   * - 0
     - ``0x00013``
     - ``BIST_CYCLES``
     - [31:0]
     - clk cycles from start to done of the last test
     - 0
     - RO

The place of a macro is the lower left corner of its outline on the
``cqd_top`` die, in um, as the final DEFs of the top and its partitions give
it. The orientation is the macro's own on the die.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro
     - Cell
     - Instance
     - Copy
     - x (um)
     - y (um)
     - Orientation
   * - 0
     - indirection table
     - ``fakeregfile_128x64``
     - ``u_lane0/u_table_ram.u_macro``
     - ``u_lane0``
     - 20.628
     - 211.680
     - FN
   * - 1
     - buffer, word 0
     - ``fakeregfile_32x46``
     - ``u_lane0/u_buffer_ram0.u_macro``
     - ``u_lane0``
     - 139.698
     - 218.160
     - N
   * - 2
     - buffer, word 1
     - ``fakeregfile_32x46``
     - ``u_lane0/u_buffer_ram1.u_macro``
     - ``u_lane0``
     - 151.794
     - 218.160
     - N
   * - 3
     - buffer, word 2
     - ``fakeregfile_32x46``
     - ``u_lane0/u_buffer_ram2.u_macro``
     - ``u_lane0``
     - 163.890
     - 218.160
     - N
   * - 4
     - indirection table
     - ``fakeregfile_128x64``
     - ``u_lane1/u_table_ram.u_macro``
     - ``u_lane1``
     - 20.628
     - 151.200
     - FN
   * - 5
     - buffer, word 0
     - ``fakeregfile_32x46``
     - ``u_lane1/u_buffer_ram0.u_macro``
     - ``u_lane1``
     - 139.698
     - 157.680
     - N
   * - 6
     - buffer, word 1
     - ``fakeregfile_32x46``
     - ``u_lane1/u_buffer_ram1.u_macro``
     - ``u_lane1``
     - 151.794
     - 157.680
     - N
   * - 7
     - buffer, word 2
     - ``fakeregfile_32x46``
     - ``u_lane1/u_buffer_ram2.u_macro``
     - ``u_lane1``
     - 163.890
     - 157.680
     - N
   * - 8
     - indirection table
     - ``fakeregfile_128x64``
     - ``u_lane2/u_table_ram.u_macro``
     - ``u_lane2``
     - 20.628
     - 90.720
     - FN
   * - 9
     - buffer, word 0
     - ``fakeregfile_32x46``
     - ``u_lane2/u_buffer_ram0.u_macro``
     - ``u_lane2``
     - 139.698
     - 97.200
     - N
   * - 10
     - buffer, word 1
     - ``fakeregfile_32x46``
     - ``u_lane2/u_buffer_ram1.u_macro``
     - ``u_lane2``
     - 151.794
     - 97.200
     - N
   * - 11
     - buffer, word 2
     - ``fakeregfile_32x46``
     - ``u_lane2/u_buffer_ram2.u_macro``
     - ``u_lane2``
     - 163.890
     - 97.200
     - N
   * - 12
     - indirection table
     - ``fakeregfile_128x64``
     - ``u_lane3/u_table_ram.u_macro``
     - ``u_lane3``
     - 20.628
     - 30.240
     - FN
   * - 13
     - buffer, word 0
     - ``fakeregfile_32x46``
     - ``u_lane3/u_buffer_ram0.u_macro``
     - ``u_lane3``
     - 139.698
     - 36.720
     - N
   * - 14
     - buffer, word 1
     - ``fakeregfile_32x46``
     - ``u_lane3/u_buffer_ram1.u_macro``
     - ``u_lane3``
     - 151.794
     - 36.720
     - N
   * - 15
     - buffer, word 2
     - ``fakeregfile_32x46``
     - ``u_lane3/u_buffer_ram2.u_macro``
     - ``u_lane3``
     - 163.890
     - 36.720
     - N
   * - 16
     - bank 0 producer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice0.u_prod_ram.u_macro``
     - ``u_bank``
     - 229.284
     - 209.520
     - FN
   * - 17
     - bank 0 consumer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice0.u_cons_ram.u_macro``
     - ``u_bank``
     - 253.746
     - 209.520
     - N
   * - 18
     - bank 0 configuration
     - ``fakeram_256x64``
     - ``u_bank/u_slice0.u_cfg_ram.u_macro``
     - ``u_bank``
     - 262.494
     - 205.200
     - FN
   * - 19
     - bank 1 producer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice1.u_prod_ram.u_macro``
     - ``u_bank``
     - 229.284
     - 149.040
     - FN
   * - 20
     - bank 1 consumer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice1.u_cons_ram.u_macro``
     - ``u_bank``
     - 253.746
     - 149.040
     - N
   * - 21
     - bank 1 configuration
     - ``fakeram_256x64``
     - ``u_bank/u_slice1.u_cfg_ram.u_macro``
     - ``u_bank``
     - 262.494
     - 144.720
     - FN
   * - 22
     - bank 2 producer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice2.u_prod_ram.u_macro``
     - ``u_bank``
     - 229.284
     - 88.560
     - FN
   * - 23
     - bank 2 consumer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice2.u_cons_ram.u_macro``
     - ``u_bank``
     - 253.746
     - 88.560
     - N
   * - 24
     - bank 2 configuration
     - ``fakeram_256x64``
     - ``u_bank/u_slice2.u_cfg_ram.u_macro``
     - ``u_bank``
     - 262.494
     - 84.240
     - FN
   * - 25
     - bank 3 producer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice3.u_prod_ram.u_macro``
     - ``u_bank``
     - 229.284
     - 28.080
     - FN
   * - 26
     - bank 3 consumer indices
     - ``fakeregfile_128x64``
     - ``u_bank/u_slice3.u_cons_ram.u_macro``
     - ``u_bank``
     - 253.746
     - 28.080
     - N
   * - 27
     - bank 3 configuration
     - ``fakeram_256x64``
     - ``u_bank/u_slice3.u_cfg_ram.u_macro``
     - ``u_bank``
     - 262.494
     - 23.760
     - FN

.. ring map end

Test features
-------------

``scan_en`` = 1 shifts every chain by one bit per edge of its clock,
``scan_in[K]`` to ``scan_out[K]``. The chains at ``K`` = 13, 27, 41, 55, 103 and
107 hold the register ring nodes' flops and run on ``reg_clk``, and the others
run on ``clk``. Their scan pins are timed against their own clock, and
``scan_en`` against both. Chains are described in the scan chain description
of the hand-off. The RTL ties ``scan_out`` low; the layout stitches the chains.

Partition ports
---------------

Each partition's outputs come straight from registers, and each input reaches a
register through little logic, so one port budget serves every placement. The
cycle figures below count ``clk`` edges. Vectors indexed by bank or lane pack
bank (or lane) N at bits ``[N*W +: W]``.

Resets and test ports are the same in every partition:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reg_clk``
     - in
     - 1
     - clocks
   * - ``rst_n``
     - in
     - 1
     - functional reset, synchronous to ``clk``; low during core reset and
       memory test
   * - ``mbist_rst_n``
     - in
     - 1
     - core reset alone, synchronous to ``clk``, for the memory test logic
   * - ``reg_rst_n``
     - in
     - 1
     - register ring reset, synchronous to ``reg_clk``
   * - ``reg_core_rst_n``
     - in
     - 1
     - register ring reset synchronized into ``clk``, for the core halves of
       bridges
   * - ``rr_in_valid``, ``rr_in_write``, ``rr_in_error``, ``rr_in_addr[19:0]``, ``rr_in_data[31:0]``
     - in
     - 
     - register ring word from the previous node (``reg_clk``)
   * - ``rr_out_*``
     - out
     - 
     - the same word to the next node, one register later
   * - ``mbist_mode``
     - in
     - 1
     - static test mode, selects the collars' path to the macros
   * - ``mbist_valid``, ``mbist_write``, ``mbist_addr[7:0]``, ``mbist_invert``, ``mbist_clear``
     - in
     - 
     - registered memory test command; ``mbist_invert`` = 1 means data all
       ones; ``mbist_clear`` clears the fail bits
   * - ``mbist_fail``
     - out
     - 4 (lane), 12 (bank)
     - sticky fail bit of each macro, numbered as in Memory test
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, K, K
     - K is ``LANE_SCAN_CHAINS``, ``BANK_SCAN_CHAINS`` or ``TOP_SCAN_CHAINS``

``cqd_lane``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cpl_valid``, ``cpl_flow``, ``cpl_data``, ``cpl_ready``
     - in, in, in, out
     - 1, 24, 128, 1
     - the lane's completion port, as ``cplN_*``
   * - ``alloc_enq_valid``, ``alloc_enq_bank``
     - out
     - 1, 2
     - a completion for that bank was queued at this edge (one per cycle)
   * - ``alloc_grant_valid``, ``alloc_grant_bank``
     - in
     - 1, 2
     - send the head of that bank's queue. Never for an empty queue; may come
       one edge after the ``alloc_enq_valid`` that filled it.
   * - ``rec_valid``, ``rec_ring``, ``rec_entry``, ``rec_data``
     - out
     - 1, 10, 8, 128
     - the granted record, two edges after the grant edge
   * - ``occ_valid``, ``occ_index``, ``occ_level``
     - in
     - 4, 4x8, 4x2
     - occupancy change of ring ``{occ_index[N], N}``, from bank N
   * - ``ret_valid``, ``ret_entry``
     - in
     - 4, 4x8
     - a retire of this lane's entry, from bank N

``cqd_bank``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rec_valid``, ``rec_lane``, ``rec_index``, ``rec_entry``, ``rec_data``
     - in
     - 4, 4x2, 4x8, 4x8, 4x128
     - a record for bank N (ring ``{rec_index[N], N}``), from the crossbar
       register
   * - ``alloc_credit``
     - out
     - 4
     - bank N freed one place of its input queue (``SLICE_FIFO_DEPTH`` places)
   * - ``rw_valid``, ``rw_addr``, ``rw_data``, ``rw_ready``
     - out, out, out, in
     - 4, 4x48, 4x128, 4
     - the ring write ports, wired to ``rwN_*``
   * - ``db_valid``, ``db_ring``, ``db_index``
     - in
     - 1, 10, 16
     - doorbells, wired from the block's ports
   * - ``occ_valid``, ``occ_index``, ``occ_level``
     - out
     - 4, 4x8, 4x2
     - occupancy change broadcast by bank N
   * - ``ret_valid``, ``ret_lane``, ``ret_entry``
     - out
     - 4, 4x2, 4x8
     - a retire from bank N

In the top, the allocator grants at most one completion per lane and one per
bank in each cycle, counting the lanes' enqueue pulses of the same cycle, and
holds a credit count of ``SLICE_FIFO_DEPTH`` per bank. The crossbar registers
each bank's record once. Occupancy changes and retires pass through one
register stage in the top to every lane; a retire goes only to the lane it
names. The memory test command passes through one register stage in the top.
The register ring runs root, lane 0 to 3, bank, root.

In the ring, a node owns a request whose node field ``rr_in_addr[19:16]`` is 1.
It holds the word until its core has answered, then forwards the response with
the node field set to 0. A node forwards a field above 1 decremented by one,
and a field of 0 unchanged. So lane L owns the top-level field L + 1 and the
bank owns 5, and no partition needs to know its place. The root restores the
request's address in the response, and answers with an error a word that
returns with a field other than 0.
