Round-robin grants, whole-word forwarding and shift hold
========================================================

Verification of the RTL against the requirements and the interface
specification found two faults in the RTL and one check that sign-off did
not make. The allocator did not grant in round-robin order, rings that share
index words sustained under 3.5 completions a cycle, and shift mode had no
hold check at the scan pins of the ``reg_clk`` chains. This run record
covers the change to the RTL and the constraints, the tests that show each
fault, the bank's layout, which the new RTL unsettled, and the clean run
that followed.

The RTL
-------

The allocator ranked lanes by a free-running phase, so its priority never
followed the last grant. Commit ``c5ac2cc`` runs one round of request,
grant and accept with a round-robin pointer per bank and per lane, moved
only by accepted grants, and completes a maximal matching with a wavefront
over the lanes and banks left over (plan, Allocator and crossbar).

The slice held an operation back one cycle when its producer read met the
write of its partner ring in the same producer word. Commit ``c332b1f``
forwards whole producer words instead: the two operations ahead carry their
own index and the partner half that they read or took forwarded, and an
operation that meets either skips its read. Only a doorbell to a record's
consumer word still holds it back (plan, Bank slice).

The testbench gained two runs from the specification (commits ``d90d343``,
``4d4053e`` and ``105c26b``). ``fairness`` keeps every subset of two to four
lanes waiting on one bank and fails when two waiting lanes' counts differ
by more than one grant or another waiting lane is granted twice between two
grants of one lane. ``paired_rate`` draws three tables on rings 0 to 31,
two rings to a word in every bank, and fails under 3.5 completions per
cycle. Both run inside the sign-off command's twelve bench runs
(``latency,fairness`` and ``registers,paired_rate``).

.. list-table:: The new runs in the simulator
   :header-rows: 1

   * - Run
     - RTL of ``0539594``
     - RTL of ``c332b1f``
   * - ``fairness``, worst spread and wait
     - 75 and 3 grants, 40 errors (lanes 0, 1, 2 on one bank: 225, 150
       and 225 records in 600 cycles)
     - 0 and 1 (three lanes: 200 each)
   * - ``paired_rate``, three draws
     - 3.268, 3.284, 3.296, fails
     - 3.658, 3.662, 3.679
   * - ``workload``
     - 3.636
     - 3.715

The constraints
---------------

The last chain of each level holds the register ring node's flops on
``reg_clk``, but its scan pins were budgeted against ``clk``, and the hold
cut between the two clocks left no hold check from ``scan_in`` into the
chain's first flop or from its last flop to ``scan_out``. Commit
``872553b`` names each level's ``reg_clk`` chains in its common
constraints (lane 13, bank 47, top pins 13, 27, 41, 55, 103 and 107),
times their pins against ``reg_clk`` in every mode, gives ``scan_en`` a
second budget against ``reg_clk`` in shift, and has the layout's repair
take the same split. On the lane laid out at ``0539594``, with the
layout's 15 ps margin, the check from ``scan_in[13]`` read::

    before   chain 13 scan_in min   No paths found.
    after    u_ring_node.rr_out_data[15]$_DFF_P_/SI   39.7   14.3  -25.4 (VIOLATED)

which is 10.4 ps short against the budget itself. The lane laid out with
the new constraints reads +20.7 ps there with the margin.

The bank's layout
-----------------

The first layout of the new RTL (commit ``872553b``) closed the lane and
the top but not the bank partition. Its final report read setup 23.2 ps
short (TNS -51.0 ps, input ``rw_ready[1]``), shift hold 2.2 ps short at the
fast corner, and clock edges of up to 192.9 ps against the 80 ps limit, all
at the flops of slice 0's input queue. The hold-only ECO stage had added
5,809 hold buffers, and the bank carried 19,219 hold cells (15,211 before).

The cause was where slice 0's input queue stood. In the layouts of release
1.1 all of its 2,336 flops lay east of the slice's macros. In every layout
of the new RTL the ring, entry and lane bits of its 16 entries, and a few
data bits, lay west of the configuration macro, most of them in the
forwarding channel between the producer and consumer macros. Slice 0 is the one slice with only a thin strip (3.4
to 7.4 um) between its macros and the core edge, and the other slices kept
their queues east. The gated tree of each entry then crossed the macros,
and its routed nets came out at up to 222 um (156 um of it on M5) for a
span of 60 um.

.. list-table:: Slice 0's input queue flops west of its macros (x under 35 um)
   :header-rows: 1

   * - Layout
     - Flops
   * - release 1.1 (RTL of ``0539594``, its constraints)
     - 0
   * - RTL of ``0539594`` with the new constraints (trial J)
     - 0
   * - new RTL: first layout and trial Q
     - 531
   * - new RTL: trial I
     - 458

The old RTL with the new constraints (trial J) still failed, by 17.2 ps of
setup with clock edges at 126.7 ps, although its queue stood east: a change
of one port's budget sent the bank's timing-driven placement elsewhere, and
its global routes were over capacity on 1.5% of the die, against 0.3% in
release 1.1. The bank was near its limit before this change.

Trials
------

Each trial built the bank from the new RTL's synthesis in a folder of its
own. Slack is the flow's report without coupling unless it says the
router's estimate.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
   * - H: forwarding channel 20 um wide (16)
     - tree stage fast hold 49.5 ps short (TNS -11,562 ps); global routes
       over capacity on 2.3% of the die at the strip above slice 0. Stopped.
   * - I: placement density 0.62 (0.68)
     - queue west as before; final setup 112.5 ps short. Not kept.
   * - J: RTL of ``0539594`` with the new constraints
     - final setup 17.2 ps short, clock edges 126.7 ps. Diagnosis only.
   * - K: routability-driven global placement
     - the placement came out identical, bit for bit. No effect.
   * - L: sink clusters at most 20 um across
     - tree stage fast hold 47.4 ps short; setup 58.3 ps short after the
       global route stage. Stopped.
   * - M: rows cut where a strip under 8 um lies between a macro and the
       core edge, alone and with L
     - global route stage 327.6 and 198.5 ps short of setup before its
       repair, tree stage hold short with L. Stopped.
   * - N: tree nets at most 25 um
     - tree stage hold 104.4 ps short (TNS -209,606 ps). Stopped.
   * - O: a fence for slice 0's input queue east of its macros, made in
       the macro stage
     - the scan stage replaces the queue's flops after that stage, so the
       fence kept almost none of them, and the queue stood west. Made in
       the global placement stage later (trials S and T).
   * - P: the first layout, repaired on extracted wires in rounds after
       the tree was evened out
     - setup +7.5 ps, hold +1.5 ps in the router's estimate, but 27 clock
       pins over 80 ps (worst 125.1 ps). Buffering long clock wires on top
       of it made hold 118 ps short. Not kept.
   * - Q: the tree evened out on the global routes, the repair on
       extracted wires, then the slow clock nets split (kept)
     - after the routed repair setup +19.7 ps and hold +3.0 ps with edges
       up to 153.4 ps; 21 nets split (every entry tree of slice 0's input
       queue), then 3; setup +2.6 ps and hold +5.1 ps in the router's
       estimate, no clock pin over its limit.

The change
----------

Commit ``f800c7a`` (with ``4ecebc3`` in ``tools/``) makes trial Q the
bank's flow. Its global route stage evens out the clock trees on the global
routes (``route_tree_repair``). Its ECO stage repairs setup, hold and
limits on extracted wires in rounds (``routed_repair``), then gives each
clock net whose far loads see an edge over 70 ps a BUFx12f for those loads,
first at their centre and then halfway from the driver, and repairs again
after each split. The lane and the top keep the hold-only ECO stage. The
stage run again on trial Q's routed bank from the committed scripts ended
at setup +4.9 ps and hold +3.9 ps in the router's estimate, splitting 21
and then 2 nets, with no clock pin over its limit.

A first clean run
-----------------

A fresh clone of ``f800c7a`` built every layout with ``make -j3 signoff
JOBS=12 SIGNOFF_FLAGS=--record``. Its hand-off stopped the run: a placement
repair had put a CKINVDCx16 into a scan hop of slice 3's input queue, and
the scan description followed only BUF, HB and INV cells (mended in
``3e46df7``). Run again on the same build, the lane's sign-off failed its
crossings check on an entry for the ``reg_clk`` chain's ``scan_out``, which
the new constraints no longer time as a crossing (removed in ``e216cee``).
Run a third time at ``e216cee``, the lane passed and the bank failed two
checks::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       22 of 24 items passed, 1862 s
            fail port_skew/func/SS/clk: 0.064116 ns (at most 0.05), u_slice0.u_input.g_entry[8].stored[68]$_DFF_P_/CLK at 0.3148, mean 0.2507; 39 of 13459 port registers over
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 24031 (at most 23950)

The split buffers had mended the clock edges but added their delay to the
far loads, all port registers of slice 0's input queue. The die had grown
because the floorplan takes the bank's width from the synthesized cell
area, which the new RTL raised by 68 um2. The top's sign-off was stopped.

Width and fence
---------------

Commit ``044168a`` raised the bank's starting utilization from 52% to
52.35%, which gave the width of release 1.1 again (106.434 um, 23,909 um2),
and fenced the 288 flops of slice 0's queue fields in a 12 by 28 um block
east of its macros. Commit ``a43e6ed`` went back to 52% and kept the
fence (trial U).

.. list-table:: Trials of the width and the fence
   :header-rows: 1

   * - Trial
     - Result
   * - R: 52.35%, no fence, the ECO stage of ``f800c7a``
     - 544 queue flops west of the macros at placement; final setup 3.1 ps
       short, one split buffer's input at 90.8 ps; slice 0's queue up to
       +107 ps from the mean clock arrival (the flow's own estimate). With
       both splits halfway from the driver: +92 ps. Not kept.
   * - S: 52.35%, the whole queue of slice 0 fenced in its band east of
       the macros
     - no queue flop west; the slice's other logic pushed out of the band,
       6.2% of the global routes over capacity, the tree stage 40 ps short
       of hold. Stopped.
   * - T: 52.35%, the queue fields alone fenced, 12 by 28 um
     - no queue flop west at placement or after routing; final setup
       +20.7 ps, hold +6.2 ps (shift +6.2 ps), no clock pin over its limit,
       no clock net split, slice 0's queue within +11.5 ps of the mean
       clock arrival. Kept, but the floorplan check in CI failed the
       52.35% utilization against the specification's 52%.
   * - U: T at the specification's 52% (kept, commit ``a43e6ed``)
     - bank 106.97 by 224.64 um (24,031 um2); final setup +10.9 ps, hold
       +6.3 ps (shift +6.2 ps), no clock pin over its limit, no clock net
       split, the queue within +12.6 ps of the mean; 78,115 placed cells.
       Top die 317.520 by 228.960 um, setup +103.5 ps, hold +6.9 ps.

The specification fixes the bank's starting utilization at 52%, and the
bank's die area limit of 23,950 um2 was derived from the RTL at its freeze
at that utilization. With the 68 um2 that the new RTL adds, the two cannot
both hold, so the bank keeps 52% and its die area item stands in
``signoff/pending``. The top grows by one 0.432 um step, to 72,699 um2.

Clean run
---------

A fresh clone made at ``044168a`` built every layout from an empty
``build/`` in its first ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record``,
which was stopped in the lane's sign-off when the floorplan check in CI
failed the 52.35% utilization. At ``a43e6ed`` the same command built the
bank and the top again, kept the lane, whose inputs had not changed, and
ran every check::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF OPEN cqd_bank (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF OPEN cqd_top (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  electrical   18 of 19 items passed, 37 s
            fail port_buffers: 1339 ports meet logic with no buffer or pad between: cpl0_data[0], ... [open: tool: ...]
    OPEN  goals        0 of 1 items passed, 0 s
    PASS  clocks       24 of 24 items passed, 1697 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS flat timing: all 6 corner and mode runs
    PASS cqd_top SLVT share of the chip: 7.1 % (15256 SLVT of 213415 cells: cqd_lane x4 9.1 %, cqd_bank 4.5 %, cqd_top 2.2 %), at most 35.0 %
    PASS cqd_top die outline: 317.520 x 228.960 um (72699 um2), 1.387:1 east-west, between 1.35 and 1.45
    PASS chip IR drop VSS: 1.69 % (cqd_lane and cqd_top), at most 3 %; cqd_lane 0.62 % of its 1 %, cqd_bank 0.51 % of its 1 %, cqd_top 1.07 % of its 2 %
    PASS cqd_bank slow func: worst clkbuf_leaf_1__021167_/A (buffer, clk rise) 63.6 ps, limit 80.0 ps, 0 of 24068 pins over

The run took 5,373 s and ended with exit 0; the scan, reset, facing-port
and physical checks passed as well. Flat timing read setup +85.4 ps and
hold +11.3 ps, and ``clk`` skew at the partition copies of +2.1 to +23.4 ps
at the slow corner (margin 6.6 ps at ``u_bank``, 16.9 ps in release 1.1)
and +9.9 to +21.6 ps at the fast one.

The bank's ``goals`` item is the die area in ``signoff/pending``, and the
top's ``levels`` item is the bank's open verdict. The top's port-buffer
item is the tool row of release 1.1, tried again with signoff 1.6d here and
unchanged.

.. list-table:: Release 1.1 (clean run at af7017a) against release 1.2 (clean run at a43e6ed)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - sign-off setup / hold, lane
     - +83.0 / +12.3 ps
     - +74.0 / +11.7 ps
   * - sign-off setup / hold, bank
     - +64.9 / +11.0 ps
     - +44.4 / +11.3 ps
   * - sign-off setup / hold, top
     - +114.9 / +12.2 ps
     - +107.6 / +12.5 ps
   * - synthesized cells, bank / top
     - 49,633 / 5,225
     - 49,955 / 5,276
   * - placed cells, lane / bank / top
     - 31,677 / 72,848 / 8,836
     - 31,544 / 78,115 / 9,124
   * - placed cells, block
     - 208,392
     - 213,415
   * - hold cells, lane / bank / top
     - 4,464 / 15,211 / 1,105
     - 4,379 / 19,486 / 856
   * - bank partition
     - 106.43 by 224.64 um
     - 106.97 by 224.64 um
   * - die
     - 317.088 by 228.960 um, 72,600 um2
     - 317.520 by 228.960 um, 72,699 um2
   * - power with the partitions
     - 231.1 mW
     - 232.8 mW
   * - static IR drop, lane / bank / top
     - 0.62 / 0.59 / 1.06%
     - 0.62 / 0.51 / 1.07%
   * - bench: workload, paired rings, fairness spread
     - 3.658, not run, not run
     - 3.730, 3.645, 0

The hand-off trial from a bare folder passed on this run's hand-off (run
record Hand-off trial). CI from a fresh clone of ``a43e6ed`` with an empty
``HOME`` passed 14 of 14 steps in 2,403 s on 4 threads.

Not checked
-----------

The bank's result still depends on small changes of its inputs, as trial J
shows, and the fence holds only slice 0's queue fields. The split buffers,
where the ECO stage still makes some, stand where the rows had room, up to
62 um from the point asked for. The router's estimate with coupling was
read on the trials' banks alone; the flat check and sign-off time without
coupling.
