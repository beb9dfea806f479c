Grants beside traffic to several banks
======================================

The allocator of release 1.2 granted lanes that wait on one bank in turn
only while no other lane took part. It ran one round of request, grant and
accept with its pointers and then completed the matching with a wavefront
in a fixed order, in which bank b tried lanes b, b-1, b-2 and b-3 whatever
its last grant was. Lanes that send to several banks often accept another
bank in the round, so the wavefront completed the matching in many cycles,
and each time the first lane of the fixed order won. This run record covers
the change to the allocator, the test that shows the fault, the top's new
layout and the clean run that followed.

The RTL
-------

Commit ``dfc87c5`` replaces the wavefront with further rounds. Three rounds
pick by the pointers on both sides, and a pair made in any round moves the
bank's pointer past the lane and the lane's pointer past the bank. A round
that leaves an open lane with a request to an open bank adds a pair, so
after three rounds at most one such lane and bank remain, and a fourth
round pairs them without a pick (plan, Allocator and crossbar). The order
masks of the picks come from the pointer registers alone. Kept: one grant
per lane and per bank a cycle, a maximal matching, an enqueue pulse that
requests in its own cycle (idle latency 13 cycles), the credit counts and
the peak of four completions a cycle.

A scratch bench of the allocator alone (not in the tree) drove random
enqueues and credits for 400,000 cycles a seed at loads of 10 to 100% and
checked three rules every cycle: no lane or bank paired twice, no open lane
with a request to an open bank left at the end, and no bank paired with a
lane while a lane ahead of it in the bank's order requested it and stayed
unpaired. On the new allocator all three held for seeds 1 to 3 (802,783
pairs for seed 1). On the allocator of release 1.2 the third rule failed
18,065 times in the same 400,000 cycles.

The test
--------

The testbench gained ``fairness_cross`` (commits ``a005012``, ``9fbacde``
and ``3bc7abd``), written from the specification. Two or three lanes offer
completions to one bank alone in every cycle, while the other lanes offer to
all sixteen rings of the four banks. It runs every pair of lanes on every
bank beside the other two (24 cases) and every triple beside the fourth
(16 cases), each with 400 cycles of warm-up and a 600-cycle window, and
fails when the lanes that wait on the bank alone differ by more than one
grant, or one of them is granted twice while another waits. It runs in the
sign-off bench's ``latency,fairness,fairness_cross`` run.

.. list-table:: ``fairness_cross`` in the simulator, seed 1
   :header-rows: 1

   * - Case
     - RTL of release 1.2 (``5121563``)
     - RTL of ``dfc87c5``
   * - lanes 2 and 3 on bank 3, beside 0 and 1
     - 128 and 214 records, worst wait 4
     - 176 and 177, worst wait 1
   * - lanes 0, 1 and 2 on bank 3, beside 3
     - 144, 144 and 169, worst wait 3
     - 158 each, worst wait 1
   * - every case
     - worst spread 115, worst wait 5, 200 errors
     - worst spread 1, worst wait 1

Two more tests followed from the sign-off command's mutant draw of the top
in a first clean run at ``3bc7abd`` (below), which left two mutants of the
allocator alive. One held bit 0 of bank 2's pointer at 1 whenever the bank
made no pair, so after an idle cycle the bank could skip a lane. The bench
kept every bank busy in the fairness tests and never saw it.
``grant_order`` (commit ``5e4a74d``) offers 48 random sets of one to four
lanes to each bank, one completion from each lane in the same cycle after a
rest, and fails when a set is not written in turn from the lane after the
last one; with that mutant on, 11 of 192 sets came out of order.
``alloc_stress`` (commit ``bf2a4be``) keeps every lane at full rate for
20,000 cycles on random subsets of banks that change every 10 to 60 cycles,
often with most lanes crowding one bank, so that the later rounds decide
(the scoreboard checks every record). Both run in the ``reset_core`` run
of the sign-off bench. The other mutant cut lanes 1 and 2 out of lane 0's
grant check in the third round (traced by hand to that gate in the draw's
netlist). A SAT proof of the allocator's pairs with
and without that change, every register state left free, found them equal
(a scratch run, not in the tree; the same change in the second round gives
a counterexample), so no test can catch it.

The top's layout
----------------

Only the top's RTL changed, so the lane and bank partitions of the clean
run at ``a43e6ed`` were kept and the top was laid out again from its
synthesis. Synthesis gave 5,580 cells (5,276) and 6.7% SLVT cells in the top
(2.2%), since the rounds deepen the path from the lanes' enqueue pins to
the allocator's counters. Global routing read the router's estimate with
coupling at +47.1 ps of setup (+76.7 ps for the top of ``a43e6ed``), with
0.1% of the die over what detailed routing can fill, and the stages went
on to the end unchanged.

.. list-table:: The top, router's estimate with coupling, and sign-off
   :header-rows: 1

   * - Figure
     - Top of ``a43e6ed``
     - Top of ``dfc87c5``
   * - final report, slow setup / fast hold
     - +103.5 / +6.9 ps
     - +63.3 / +8.1 ps
   * - sign-off setup / hold (worst of every mode and corner)
     - +107.6 / +12.5 ps
     - +97.4 / +12.5 ps (setup at ``rw3_ready``)
   * - worst setup into the allocator, sign-off, slow corner
     - +199.9 ps
     - +128.7 ps (from ``u_lane2/alloc_enq_valid``)
   * - placed cells, hold cells, spare cells
     - 9,124, 856, 102
     - 9,420, 920, 102
   * - worst clock transition, slow corner
     - 62.4 ps
     - 57.3 ps
   * - power with the partitions
     - 232.8 mW
     - 232.8 mW

Clean run
---------

A first ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` at ``3bc7abd``,
in a fresh clone on the new top and the kept partitions, gave the lane and
the bank SIGNOFF PASS and the top SIGNOFF OPEN on the port-buffer tool row
alone, with the two allocator mutants above among the survivors. After the
two tests the same command ran again at ``4299eee`` in a fresh clone on the
same layouts::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF PASS cqd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF OPEN cqd_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  electrical   18 of 19 items passed, 27 s
            fail port_buffers: 1339 ports meet logic with no buffer or pad between: cpl0_data[0], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1191 s
            note: survivor 107 (control): rtl/top/cqd_alloc.sv:92: 'blocked || (lane_ahead[bank][lane][other] && request[other][bank] && lane_open[other])' stuck at 0, in the logic of u_alloc.match
    PASS flat timing: all 6 corner and mode runs
    PASS cqd_top SLVT share of the chip: 7.3 % (15685 SLVT of 213711 cells: cqd_lane x4 9.1 %, cqd_bank 4.5 %, cqd_top 6.7 %), at most 35.0 %
    PASS cqd_top slow func: worst u_ring_root.request_data[2]$_DFFE_PP_/CLK (register, reg_clk rise) 57.3 ps, limit 80.0 ps, 0 of 1398 pins over

The run took 3,913 s, and the scan, reset, flat timing, physical, IR
share, facing-port and clock transition checks passed as well. Flat timing
read setup +83.3 ps and hold +11.3 ps (+85.4 and +11.3 ps on the top of
``a43e6ed``), and ``clk`` skew at the partition copies of +0.1 to +16.1 ps
at the slow corner and +9.8 to +19.4 ps at the fast one (worst margin
10.6 ps at ``u_lane2``, fast; 6.6 ps at ``u_bank`` before). CI from a fresh
clone of ``4299eee`` with an empty ``HOME`` passed 14 of 14 steps in
2,367 s on 4 threads, beside this run. The hand-off trial from a bare
folder passed on its hand-off (run record Hand-off trial).

The bank's ``goals`` item now passes: its die of 24,031 um2 is within the
24,050 um2 that the specification's limit derives from the RTL with
whole-word forwarding at 52%, and the item left ``signoff/pending``
(commit ``5121563``). The other survivors of the top's draw are those of
release 1.2 before this change.

.. list-table:: Sign-off bench, clean runs at a43e6ed and 4299eee
   :header-rows: 1

   * - Figure
     - ``a43e6ed``
     - ``4299eee``
   * - ``workload``, completions per cycle
     - 3.730
     - 3.731
   * - the same with a doorbell every cycle
     - 3.741
     - 3.663
   * - ``paired_rate``, worst of three draws
     - 3.645
     - 3.627
   * - ``fairness``, worst spread and wait
     - 0, 1
     - 0, 1
   * - ``fairness_cross``, worst spread and wait
     - not run (115 and 5 on this RTL in the simulator)
     - 1, 1
   * - idle latency
     - 13 cycles
     - 13 cycles

Two of the rates fell in the sign-off bench. Each of its runs uses one
seed, and the figures move from seed to seed by more than that. The bench
program that the sign-off command built for each RTL ran both runs again
for seeds 1 to 20:

.. list-table:: 20 seeds of each run, completions per cycle
   :header-rows: 1

   * - Figure
     - RTL of ``a43e6ed``, mean (range)
     - RTL of ``dfc87c5``, mean (range)
   * - ``workload``
     - 3.732 (3.704 to 3.756)
     - 3.752 (3.699 to 3.788)
   * - doorbell every cycle
     - 3.710 (3.647 to 3.745)
     - 3.721 (3.663 to 3.757)
   * - ``paired_rate``, worst of three draws
     - 3.650 (3.590 to 3.682)
     - 3.655 (3.594 to 3.689)

The new allocator sustains as much as the old one or a little more, but
the sign-off run's own figures of 3.663 and 3.627 stand below the 3.741
and 3.645 that release 1.2 stated before this change. Each figure is one
seed, so those of the two releases compare only through the table above.

Not checked
-----------

The coupling estimate and the bound in the open timer ran on the clean
run's layouts, outside ``make signoff``. Both read every check clear: the
router's estimate with coupling at worst +10.9 ps of slow setup and +6.3 ps
of fast hold (both in the bank; lane +24.9 and +7.0 ps, top +63.3 and
+8.1 ps), and the bound setup +73.3 ps and hold +10.9 ps. They are
estimates, not sign-off. The ``fairness_cross`` test infers from the bank's writes that the lanes alone
waited in every cycle, and does not check the share of the lanes that send
to every bank. ``grant_order`` keeps the other banks idle, and
``alloc_stress`` checks records but not grant order. The bench's twelve
runs now take about 58 s in the sign-off command, which notes that over
40 s slows the gate-level runs and the mutant draw. No release run was
made, since the top cannot pass the port-buffer item.
