Port budgets
============

Firebug-CQD is hardened in three levels: the lane partition (placed four
times on the west edge), the bank partition (full height on the east edge)
and the top, whose logic sits in the column between them. Each partition is
closed apart from the others, so each of its ports gets a budget: the time that
lies outside the partition, counted from the mean clock arrival at the
registers. The partition's constraints give it as an input or output delay,
and the partition must meet the rest of the cycle by itself.

Partition outputs come straight from registers, and inputs reach a register
through little logic (see Firebug-CQD interface, Partition ports). So the
inside of a partition needs little time at its ports, and most of each cycle
goes to the top's wires and logic. The budgets below hold in the functional
and memory test modes. In scan shift every partition port takes 6,000 ps of
the 10 ns period.

How a budget is found
---------------------

We count with the following figures for the slow corner, before the 5% derate,
which comes out of each side's share.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Clock period, setup uncertainty
     - 1,000 ps, 30 ps (``clk``); 4,000 ps, 100 ps (``reg_clk``)
   * - Flip-flop clock-to-output, setup
     - 50 to 60 ps, 20 ps
   * - Buffered wire on M5 to M7
     - about 0.6 ps per um, repeaters included
   * - Register file setup
     - 50 ps, and 10% more for its typical-only view
   * - Wire from a block pin to the partition pin it faces, and margin
     - 50 ps

The distances come from the floorplan in the plan (Floorplan). The lane's east
edge is about 110 um from the allocator at mid-height for lanes 0 and 3, and
about 55 um for lanes 1 and 2. A lane's record runs up to about 210 um to the
crossbar mux beside the farthest slice (lane 0 to slice 3). The crossbar
register of a slice is within about 30 um of that slice's pins.

Three kinds of path cross a partition's edge, and each sets its budget
differently:

* Partition register to a top register. The output budget is the whole of the
  top's share: wire, top logic and setup. For example, ``alloc_enq_valid``
  leaves the lane with 780 ps for the top, and the lane must deliver it within
  1,000 - 30 - 780 = 190 ps of its clock.
* Top register to a partition register. The input budget is the top's
  clock-to-output plus its wire. ``rec_valid`` arrives at the bank 250 ps after
  the crossbar register's clock, which leaves the bank 720 ps.
* Block pin to the abutting partition. The block pin faces the partition pin
  across the die margin, and the top puts no buffer between them (Firebug-CQD
  specification, Floorplan). The partition's own port buffer sees the chip's
  driver through 2.2 um of M4, about 1 ps at the slow corner. The budget is
  the specification's pin delay plus 50 ps, which keeps 1.0's figure and
  leaves the rest as margin for the chip's wire. The lane takes ``cpl_*`` at
  400 + 50 = 450 ps.

The specification's pin delays count from the mean clock arrival at the
registers too, so the top's tree depth falls on neither side of a block pin,
and a partition whose mean arrival matches the top's (the top's tree builds
each partition's branch to that end) needs no allowance for it. Every input
is driven by a ``BUFx4`` and every output sees 4 fF, 10 fF on the ring write
and doorbell pins. The partition ports that face block pins carry the same
driver and load in their own constraints.

Where two partitions face each other with no top register between them, as in
the register ring, the two budgets must leave the top its wire: the output
budget of one plus the input budget of the other must be at least the period,
less the uncertainty, plus the wire. The ring gives 2,500 ps on each side of
the 4,000 ps ``reg_clk`` period, so up to 1,100 ps of wire fit between nodes.
In shift, 6,000 ps on each side of the 10,000 ps period leave 2,000 ps of wire
in the same way. That is also longer than the 2,000 ps that the specification
gives the block pins plus their wire, and each partition still keeps nearly
4,000 ps inside.

One lane budget must hold in all four placements, so each row below takes the
lane that lies farthest from the other end: lanes 0 and 3 for the allocator,
lane 0 for the records, lane 3 for the memory test repeater near the north.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget (ps)
     - Other end
     - Derivation
   * - ``cpl_valid``, ``cpl_flow``, ``cpl_data``
     - in
     - 450
     - block pins ``cplN_*``
     - specification's 400 plus 50
   * - ``cpl_ready``
     - out
     - 450
     - block pin
     - specification's 400 plus 50
   * - ``alloc_enq_valid``, ``alloc_enq_bank``
     - out
     - 780
     - allocator, grant register
     - 70 of wire over 110 um, about 690 for the count, matching, grant and setup
   * - ``alloc_grant_valid``, ``alloc_grant_bank``
     - in
     - 250
     - grant register
     - 60 clock-to-output, 70 of wire, 30 to fan out, margin
   * - ``rec_valid``, ``rec_ring``, ``rec_entry``, ``rec_data``
     - out
     - 550
     - crossbar register beside the slice
     - 130 of wire over 210 um, 60 for the 4:1 mux, setup, and room for detours
       of the record buses
   * - ``occ_*``, ``ret_*``
     - in
     - 350
     - repeater register in the column
     - 60 clock-to-output, 70 of wire, 60 to fan out to four lanes, margin
   * - ``mbist_valid``, ``mbist_write``, ``mbist_addr``, ``mbist_invert``, ``mbist_clear``
     - in
     - 400
     - memory test repeater near the north
     - 60 clock-to-output, 120 of wire over 190 um, fan-out to five partitions
   * - ``mbist_fail``
     - out
     - 600
     - root registers near the north
     - 120 of wire, read selection and setup
   * - ``rst_n``, ``mbist_rst_n``, ``reg_core_rst_n``
     - in
     - 300
     - reset stage registers in the top
     - 60 clock-to-output, 100 of wire, margin; the lane keeps 670 for its
       reset tree
   * - ``rr_in_*``, ``reg_rst_n``
     - in
     - 2,500 (``reg_clk``)
     - previous ring node
     - half the ring's sum, see above
   * - ``rr_out_*``
     - out
     - 2,500 (``reg_clk``)
     - next ring node
     - half the ring's sum
   * - ``mbist_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 500
     - test pins on the south edge
     - half the period in function and memory test (6,000 ps in shift, as
       every port). ``scan_in[13]`` and ``scan_out[13]``, the ring node's
       chain, count against ``reg_clk``, and in shift ``scan_en`` against
       both clocks

The grant is the one input that does not end at a register. It selects the
head of the granted bank's list and drives the buffer macros' read address
directly, so that the record leaves two edges after the grant. The lane still
keeps 720 ps for that mux and the macro's setup.

The enqueue pulse is the other tight port. The lane has 190 ps from its clock
to the pin, so the enqueue register must be placed by the lane's east edge.

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget (ps)
     - Other end
     - Derivation
   * - ``rec_valid``, ``rec_lane``, ``rec_index``, ``rec_entry``, ``rec_data``
     - in
     - 250
     - crossbar register beside the slice
     - 60 clock-to-output, 20 of wire over 30 um, fan-out, margin
   * - ``alloc_credit``
     - out
     - 600
     - allocator's credit counters
     - 70 of wire over 110 um, counter update and setup
   * - ``rw_valid``, ``rw_addr``, ``rw_data``
     - out
     - 550
     - block pins ``rwN_*``
     - specification's 500 plus 50
   * - ``rw_ready``, ``db_valid``, ``db_ring``, ``db_index``
     - in
     - 550
     - block pins
     - specification's 500 plus 50
   * - ``occ_*``, ``ret_*``
     - out
     - 600
     - repeater register in the column
     - 70 of wire over 110 um, the retire's lane compare and setup
   * - ``mbist_valid``, ``mbist_write``, ``mbist_addr``, ``mbist_invert``, ``mbist_clear``
     - in
     - 400
     - memory test repeater
     - as in the lane
   * - ``mbist_fail``
     - out
     - 600
     - root registers
     - as in the lane
   * - ``rst_n``, ``mbist_rst_n``, ``reg_core_rst_n``
     - in
     - 300
     - reset stage registers
     - as in the lane
   * - ``rr_in_*``, ``reg_rst_n``, ``rr_out_*``
     - in, out
     - 2,500 (``reg_clk``)
     - lane 3, root
     - half the ring's sum
   * - ``mbist_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 500
     - test pins
     - half the period in function and memory test (6,000 ps in shift, as
       every port). ``scan_in[47]`` and ``scan_out[47]``, the ring node's
       chain, count against ``reg_clk``, and in shift ``scan_en`` against
       both clocks

The ring writes and doorbells run straight to the block's east pins, which face
the bank's own, so the bank gets the specification's delays plus the 50 ps of
a block pin. Note
that ``rw_ready`` reaches the output queue's pointers and counts, and leaves
the bank 420 ps for that logic.

Top
---

The top's ports carry the specification's budgets unchanged: 400 ps on the
completion pins, 500 ps on the ring write and doorbell pins (with a 10 fF
load), 1,600 ps on the register ring against ``reg_clk`` and 2,000 ps on every
pin in shift. In shift each scan pin counts against the clock of its chain
(``reg_clk`` at pins 13, 27, 41, 55, 103 and 107) and ``scan_en`` against
both clocks, so that hold is checked where a chain meets its pin.
``rst_n`` and ``reg_rst_n`` are asynchronous and only bounded,
to 1,000 ps, on their way to the first stages of their synchronizers. The
scan pins are cut in function and memory test, where ``scan_en`` is held low.

The tightest path of the top runs from a lane's enqueue register through the
allocator's counts and matching to the grant register. The top has 780 ps for
it, of which the wire from lane 0 or lane 3 takes about 70 ps. The allocator's
logic must therefore fit in about 690 ps, setup included, which is about 22
gate levels.

Budgets in the hand-off
-----------------------

The hand-off carries these budgets in a form that a timer reads. Each
partition's folder holds a constraint file for every mode and corner
(``cqd_lane/constraints/cqd_lane_func_slow.sdc`` and so on), in which each
budget above is an input or output delay against the partition's own clock
pins. The file adds the partition's mean clock arrival at that corner to an
input budget and takes it from an output budget, so the figures differ from
corner to corner while the budgets do not. For example, the lane's
``alloc_enq_valid`` budget of 780 ps becomes an output delay of 599.3 ps at the
slow corner, because the lane's registers take ``clk`` 180.7 ps after the
pin (late, in the current layout).

The lane has one set of files for its four copies. Each lane row above
already takes the lane that lies farthest from the other end, so the same
file holds in every placement, and a lane copy that meets it meets its share
wherever it sits.

First synthesis
---------------

The table gives the worst slack at each tight port group of the first
synthesized netlists, timed by OpenSTA against these budgets with ideal clocks
and no wires. They are estimates, and show where the partitions use most of
their share.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Worst slack (ps)
   * - lane
     - ``alloc_enq_*``
     - 100
   * - lane
     - ``alloc_grant_*``
     - 297
   * - lane
     - ``rst_n``
     - 267
   * - bank
     - ``rw_ready``
     - 144
   * - bank
     - ``rw_valid``, ``rw_addr``, ``rw_data``
     - 197
   * - bank
     - ``alloc_credit``, ``occ_*``, ``ret_*``
     - 249

Flat timing
-----------

The budgets assume that the top's tree brings the clock to each partition
pin early by the partition's own mean latency, so that registers on both
sides of a partition port see the clock together. Flat timing
(``make check-flat-timing``) times the whole block with every copy's own
parasitics and measures this directly. It allows the partition side to
differ from the other end by 30 ps on ``clk``, the top tree's skew target,
and by 100 ps on ``reg_clk``, the setup uncertainty that the ring's budgets
already leave for skew between nodes. On the final layouts (commit b37a135)
the lanes' registers take ``clk`` 11.5 to 16.7 ps after the top's and the
bank's 3.6 to 11.3 ps after, with setup and hold met on every port. An
earlier layout read up to 31.1 ps on ``u_lane3``, because all four lane clock
pins share one net of the top's tree.
