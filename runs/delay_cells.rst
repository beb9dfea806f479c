Delay cells for hold
====================

Since every layout stage times with the router's estimate of coupling (run
record `Coupling <coupling.rst>`_), hold buffers are the largest part of
what the layout adds: 5,742 in each lane, 16,161 in the bank partition and
837 in the top at commit ``dabae9d``, of 214,923 placed cells over the
block. Hold repair could only use plain buffers (BUFx2 and up), because the
flow bars every thin cell whose name holds ``xp``, and with it the kit's
delay cells HB1xp67 to HB4xp67. This run record covers the change that lets
the lane's hold repair use them, the trials on the way and the clean run
that followed.

The cells
---------

From the kit's LVT Liberty (input edge 10 ps, a load of one to two small
inputs), read by a few lines of Python, not part of the project:

.. list-table:: Buffers and delay cells, LVT
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay, fast corner (ps)
     - Delay, slow corner (ps)
   * - BUFx2
     - 0.073
     - 12.1
     - 20.6
   * - BUFx4
     - 0.102
     - 16.8
     - 27.7
   * - HB1xp67
     - 0.058
     - 11.0
     - 19.0
   * - HB2xp67
     - 0.073
     - 16.6
     - 28.6
   * - HB3xp67
     - 0.087
     - 22.7
     - 39.5
   * - HB4xp67
     - 0.102
     - 29.6
     - 51.6

HB4xp67 gives two and a half times a BUFx2's delay at the fast corner, where
hold is repaired, for 1.4 times its area. Its slow-corner delay grows in
about the same ratio as a buffer's (1.74 against 1.70), so a hold fix costs
about as much setup slack either way; fewer cells are the gain.

The change
----------

``repair_hold`` in ``flow/setup.tcl`` replaces the three hold repairs of
the flow (tree stage, global route, ECO). At a level that names
``hold_delay_cells`` (only the lane, in ``flow/cqd_lane.tcl``) it frees those
cells for the hold repair alone and bars them again after it. Two rules keep
the partition's ports as the top expects them:

* the port buffers (``input*``, ``output*``) are kept from resizing during
  the repair, since resized to HB1xp67 a port buffer drives its net with a
  third of a BUFx2's strength;
* delay cells that the repair puts between an input port and its buffer are
  moved behind the buffer (the buffer's input is joined to the port's net
  and the chain of delay cells to its output), so that the buffer stays the
  first cell behind the pin. The ECO stage routes the nets that this
  changes again with those of its new cells.

The bank partition and the top repair hold with plain buffers, as before.

Trials
------

Each trial built the layouts again from the synthesis of ``dabae9d`` in a
folder of its own, and read the flow's reports (with the coupling
estimate), ``make check-flat-timing``, ``make check-facing-ports``, ``make
check-scan``, ``make check-clock-slew`` and, for the kept one, the sign-off
command's ``slack``, ``electrical`` and ``clocks`` groups of the lane.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
   * - A: delay cells at every level, ports not kept
     - lane: 4,152 hold cells (5,742 before); 371 of its 545 port buffers
       resized to delay cells, so 212 of the top's 1,339 facing pins failed
       ``check-facing-ports``. Bank: the tree stage put in 4,708 hold cells
       instead of 12,184, then took back the fixes of a batch of 5,000
       endpoints whose setup cost the setup repair could not win back
       (fast hold -50.5 ps, TNS -47,168 ps after the stage against -21.8 and
       -829 before); after the ECO, fast hold stayed 22.4 ps short
       (TNS -120 ps), with 14,163 hold cells. Top: its tree came out with
       64.5 ps of skew (20.0 before), its registers 39 ps earlier at the slow
       corner, and no branch source for ``u_lane3`` within the tree's slew
       came closer than 37 ps, so the flat check failed ``clk`` skew at
       ``u_lane3`` (38.3 ps slow, 30.2 ps fast, bound 30)
   * - B: lane only, port buffers kept from resizing
     - lane 4,628 hold cells; top tree skew 10.7 ps, flat timing passed;
       4 facing pins met a delay cell that the repair had put between the
       port and its buffer (``cpl0_data[49]`` meets an HB3xp67)
   * - C: as B, with the ports' nets kept from the repair too
     - lane 5,808 hold cells, more than before: the global route stage
       alone put in 1,302 for 53 failing endpoints; not kept
   * - D: as B, delay cells moved behind the port buffer (kept)
     - 38, 5 and 1 delay cells moved behind a port buffer (tree stage,
       global route, ECO); lane 4,464 hold cells, 31,677 placed cells; with
       coupling +23.7 / +7.7 ps (slow setup / fast hold); sign-off groups of
       the lane: setup +83.0 ps, hold +12.3 ps, electrical and clocks pass;
       top 8,832 placed cells; flat timing passes in every mode with
       ``clk`` skew margin 13.7 ps; facing ports, scan shift and clock
       transitions pass

The bank's layout in trial D is the one of ``dabae9d`` bit for bit (its
final DEF compared equal), since its flow did not change.

Trial A showed again that the top's clock tree moves with the partitions'
timing views: with the lanes of trial A its registers came 39 ps earlier,
which no branch choice made up. That is a weakness of the top's tree, not
of the delay cells, and it stays listed in the README.

Clean run
---------

One ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone of
``5ceb8f6`` with an empty ``build/`` ended after 4,607 s with exit 0.

.. list-table:: Verdicts of the clean run at 5ceb8f6
   :header-rows: 1

   * - Level or check
     - Verdict
   * - ``cqd_lane``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_bank``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_top``
     - SIGNOFF OPEN, 28 checks passed, ``electrical`` open on the
       port-buffer tool row alone; the mutant draw passed
   * - own checks
     - scan shift, reset unknowns, flat timing, physical targets, IR share,
       facing ports and clock transitions all pass

::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF PASS cqd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF OPEN cqd_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat timing: all 6 corner and mode runs
    PASS facing ports: 1339 block pins without a top buffer each reach a partition's port buffer alone (...)
    PASS cqd_top SLVT share of the chip: 7.4 % (15412 SLVT of 209179 cells: cqd_lane x4 8.9 %, cqd_bank 5.4 %, cqd_top 1.4 %), at most 35.0 %

The bank partition's layout is the one of ``dabae9d``; the lanes and the top
are new.

.. list-table:: Clean run at dabae9d against the clean run at 5ceb8f6
   :header-rows: 1

   * - Figure
     - dabae9d
     - 5ceb8f6
   * - placed cells, lane / bank / top
     - 33,183 / 73,639 / 8,552
     - 31,677 / 73,639 / 8,832
   * - placed cells, block (four lanes)
     - 214,923
     - 209,179
   * - hold cells, lane / bank / top
     - 5,742 / 16,161 / 837
     - 4,464 / 16,161 / 860
   * - hold cells, block
     - 39,966
     - 34,877
   * - timing and wire repair, lane / top
     - 2,377 / 2,005
     - 2,126 / 2,262
   * - cell area, lane / bank / top (um2)
     - 4,550 / 11,956 / 1,153
     - 4,367 / 11,956 / 1,148
   * - routed utilization, lane / bank
     - 65.9 / 63.4%
     - 63.2 / 63.4%
   * - SLVT share, lane / bank / top / chip
     - 8.8 / 5.4 / 0.7 / 7.3%
     - 8.9 / 5.4 / 1.4 / 7.4%
   * - power, workload, typical corner (lane / bank / top with partitions)
     - 34.0 / 92.3 / 232.2 mW
     - 33.7 / 92.3 / 231.0 mW
   * - setup / hold slack, sign-off, lane
     - +80.4 / +12.2 ps
     - +83.0 / +12.3 ps
   * - setup / hold slack, sign-off, bank
     - +36.5 / +10.9 ps
     - +36.5 / +10.9 ps
   * - setup / hold slack, sign-off, top
     - +100.9 / +12.7 ps
     - +93.5 / +12.7 ps
   * - flat timing, setup / hold, every mode
     - +75.5 / +10.9 ps
     - +75.4 / +10.9 ps
   * - flat ``clk`` skew, slow / fast, worst margin to 30 ps
     - -0.9..+17.6 / +11.5..+20.6 ps, 9.4 ps (``u_lane0``, fast)
     - -2.0..+8.7 / +5.7..+16.3 ps, 13.7 ps (``u_lane3``, fast)
   * - static drop, worst rail summed
     - VSS 1.69%
     - VSS 1.69%
   * - worst clock transition, slow corner (limit 80 ps), lane / bank / top
     - 64.8 / 64.2 / 57.7 ps
     - 63.7 / 64.2 / 68.1 ps
   * - the router's estimate with coupling, slow setup, lane / bank / top
     - +28.6 / -9.8 / +105.0 ps
     - +31.9 / -9.8 / +95.0 ps
   * - the router's estimate with coupling, fast hold, lane / bank / top
     - +7.3 / +6.2 / +8.2 ps
     - +8.0 / +6.2 / +8.1 ps
   * - bound in the open timer, slow setup / fast hold
     - +62.5 / +10.8 ps
     - +62.4 / +10.8 ps

The last three rows come from ``make coupling-estimate`` and ``make
coupling-bound`` on the clean run's build, outside ``make signoff``.

The lane lost 1,278 hold cells and 183 um2 of cells (4%), the block 5,744
placed cells (2.7%) and 1.2 mW. Of the lane's 4,464 hold cells, 4,176 are
delay cells. The top's clock transition rose to 68.1 ps, on the branch
buffer of ``u_lane3`` (57.7 ps before on the same buffer), with the
branch chosen again on the new lanes' views.

.. image:: images/delay_cells_cqd_lane.png
   :width: 480

The routed lane of the clean run at ``5ceb8f6``.

.. image:: images/delay_cells_cqd_top.png
   :width: 480

The routed top of the same run.

Release run
-----------

``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--release`` at the candidate commit
``6026542``, on the clean run's build, ended after 3,884 s with exit 2: the
lane and the bank partition SIGNOFF PASS (29 checks each), the top SIGNOFF
FAIL on ``electrical`` alone (the port-buffer item, 1,339 ports, which the
release bars do not let stand open as a tool row), its mutant draw passed,
and all seven own checks passed.

Not done or not checked
-----------------------

* The bank partition, which holds 16,161 of the block's 34,877 hold cells,
  still repairs with plain buffers. The one trial with delay cells failed
  hold; no other way of letting it use them was tried.
* The top's hold repair was not tried with delay cells (860 hold cells).
* The hold margins of the flow were not changed.
