Hold margin of the bank's tree stage
====================================

The flow repairs hold at three stages: after the clock tree, on the global
routes and in the ECO on the routed layout, with margins of 8, 4 and 6 ps
over the constraints' 10 ps of hold uncertainty. Since every stage times
with the router's estimate of coupling (run record `Coupling
<coupling.rst>`_), the bank partition carried 16,161 hold cells, and the
router's estimate read its setup short on four endpoints of the final
layout (commit ``5ceb8f6``): 9.8, 7.9, 5.8 and 2.6 ps, TNS -26.1 ps, all on
paths from the input ports ``rw_ready``, ``rst_n`` and ``db_*`` against
their budgets. The run record Coupling and the README at that commit
counted three. This run record covers the change that
lowers the tree stage's margin of the bank to 4 ps, the trials on the way
and the clean run that followed.

The cause
---------

The bank's tree stage of the clean run at ``5ceb8f6`` found 27,469
endpoints under its 8 ps hold margin, 15,080 of which met hold and missed
only the margin. Its hold repair stopped at the repair's buffer limit, after
12,184 buffers, and the stage ended with fast hold 30.5 ps short (TNS
-828.7 ps) in the flow's estimate with coupling. The global route stage
then had to mend that hold and repair setup on the same rows: setup stood
26.4 ps short after the stage, and its hold repair reported that most ends
lacked the setup slack for cells that make way. After the ECO the flow's
estimate read setup 17.1 ps short. The lane's and the top's tree stages
stayed under the limit. The router's lines are quoted in ``tools/README.rst``.

The 8 ps margin was set, before the layout timed coupling, for the error of the
placement's wire estimate. With 4 ps, the global route stage's margin, the
tree stage's repair keeps within the limit, and the two routed stages keep
their margins, so the hold left at sign-off is still set by the ECO's 6 ps.

The change
----------

``flow/cts.tcl`` repairs hold after the tree to ``tree_hold_margin``, which
``flow/setup.tcl`` sets to 8 ps and ``flow/cqd_bank.tcl`` to 4 ps. The lane
and the top keep 8 ps.

Trials
------

Each trial built the layouts again from the same synthesis in a folder of
its own, and read the flow's reports with the coupling estimate.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
   * - E: the bank's hold repair with the kit's delay cells, port buffers
       kept and delay cells moved behind them, as the lane's (run record
       `Delay cells for hold <delay_cells.rst>`_)
     - after the tree stage slow setup -172.6 ps (TNS -1,880 ps) in the
       estimate; after the ECO -33.8 ps (TNS -373 ps), fast hold +6.3 ps;
       15,206 hold cells, 73,333 placed cells, 11,746 um2. Not kept: setup
       missed by more than before.
   * - F: 4 ps at the tree stage of every level
     - bank: hold met after the tree stage (fast +1.1 ps) within the buffer
       limit; after the ECO setup +17.8 ps, fast hold +6.0 ps; 15,211 hold
       cells, 72,848 placed cells. Lane: 3,423 hold cells (4,464), 30,708
       placed cells (31,677), but the ECO ended 68.3 ps short of setup
       (TNS -176 ps; 22.5 ps short before its hold repair, +23.9 ps with
       8 ps). The lane's margin was not changed.
   * - G: 4 ps at the bank's tree stage only (kept)
     - bank as in F, its final DEF equal bit for bit; the lane's final DEF
       equal to that of ``5ceb8f6``; top 8,836 placed cells, 1,105 hold
       cells (860). The router's estimate of the bank with coupling: slow
       setup +24.8 ps (-9.8), fast hold +6.2 ps (+6.2); without: +58.6 /
       +11.1 ps. Sign-off command's ``slack`` and ``electrical`` of the
       bank and ``slack`` and ``clocks`` of the top pass (top setup
       +114.9 ps, hold +12.2 ps). Flat timing passes in every mode:
       setup +107.6 ps, hold +11.0 ps, ``clk`` skew margin 16.9 ps
       (``u_bank``, fast). Clock transitions and facing ports pass.

In trial F the lane's global route stage, which had ended at +8.2 ps of
setup, ended 43.0 ps short;
the ECO's 770 hold cells (507 with 8 ps) cost it 46 ps more. The lane never
reached the buffer limit, so the cause found in the bank does not apply to
it, and it keeps 8 ps.

Clean run
---------

One ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone of
``af7017a`` with an empty ``build/`` ended after 4,153 s with exit 0. Its
final DEFs equal those of trial G.

.. list-table:: Verdicts of the clean run at af7017a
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
    PASS cqd_top SLVT share of the chip: 7.6 % (15857 SLVT of 208392 cells: cqd_lane x4 8.9 %, cqd_bank 6.1 %, cqd_top 1.3 %), at most 35.0 %
    PASS chip IR drop VSS: 1.69 % (cqd_lane and cqd_top), at most 3 %; cqd_lane 0.62 % of its 1 %, cqd_bank 0.47 % of its 1 %, cqd_top 1.06 % of its 2 %

The lane's layout is the one of ``5ceb8f6``; the bank partition and the top
are new.

.. list-table:: Clean run at 5ceb8f6 against the clean run at af7017a
   :header-rows: 1

   * - Figure
     - 5ceb8f6
     - af7017a
   * - placed cells, lane / bank / top
     - 31,677 / 73,639 / 8,832
     - 31,677 / 72,848 / 8,836
   * - placed cells, block (four lanes)
     - 209,179
     - 208,392
   * - hold cells, lane / bank / top
     - 4,464 / 16,161 / 860
     - 4,464 / 15,211 / 1,105
   * - hold cells, block
     - 34,877
     - 34,172
   * - timing and wire repair, bank / top
     - 5,246 / 2,262
     - 5,537 / 2,029
   * - cell area, lane / bank / top (um2)
     - 4,367 / 11,956 / 1,148
     - 4,367 / 11,894 / 1,174
   * - routed utilization, lane / bank
     - 63.2 / 63.4%
     - 63.2 / 63.1%
   * - SLVT share, lane / bank / top / chip
     - 8.9 / 5.4 / 1.4 / 7.4%
     - 8.9 / 6.1 / 1.3 / 7.6%
   * - power, workload, typical corner (lane / bank / top with partitions)
     - 33.7 / 92.3 / 231.0 mW
     - 33.7 / 92.4 / 231.1 mW
   * - setup / hold slack, sign-off, lane
     - +83.0 / +12.3 ps
     - +83.0 / +12.3 ps
   * - setup / hold slack, sign-off, bank
     - +36.5 / +10.9 ps
     - +64.9 / +11.0 ps
   * - setup / hold slack, sign-off, top
     - +93.5 / +12.7 ps
     - +114.9 / +12.2 ps
   * - flat timing, setup / hold, every mode
     - +75.4 / +10.9 ps
     - +107.6 / +11.0 ps
   * - flat ``clk`` skew, slow / fast, worst margin to 30 ps
     - -2.0..+8.7 / +5.7..+16.3 ps, 13.7 ps (``u_lane3``, fast)
     - -1.2..+8.3 / +8.1..+13.1 ps, 16.9 ps (``u_bank``, fast)
   * - flat ``reg_clk`` skew, worst (bound 100 ps)
     - 4.6 ps
     - 30.5 ps (``u_lane3``, slow)
   * - static drop, worst rail summed
     - VSS 1.69%
     - VSS 1.69%
   * - worst clock transition, slow corner (limit 80 ps), lane / bank / top
     - 63.7 / 64.2 / 68.1 ps
     - 63.7 / 64.3 / 60.9 ps
   * - the router's estimate with coupling, slow setup, lane / bank / top
     - +31.9 / -9.8 / +95.0 ps
     - +31.9 / +24.8 / +115.1 ps
   * - the router's estimate with coupling, fast hold, lane / bank / top
     - +8.0 / +6.2 / +8.1 ps
     - +8.0 / +6.2 / +8.2 ps
   * - bound in the open timer, slow setup / fast hold
     - +62.4 / +10.8 ps
     - +93.8 / +10.4 ps

The last three rows come from ``make coupling-estimate`` and ``make
coupling-bound``, outside ``make signoff``, on the build of trial G, whose
final DEFs equal the clean run's.

The bank partition gained 28.4 ps of setup at sign-off and 34.6 ps in the
router's estimate with coupling, which now reads every check clear at every
level; it lost 950 hold cells, 62 um2 of cells and 791 placed cells, and its
power rose by 0.1 mW. The top, whose tree and repairs were built again on
the bank's new views, took 245 more hold cells and 233 fewer repair cells.
Its ``reg_clk`` tree now reaches ``u_lane3`` 30.5 ps after the ring's
other registers at the slow corner, against 4.6 ps before, inside the
100 ps bound: in the tree stage's second branch choice every source for
that branch that came closer than 19 ps on placement estimates gave its
input a slower edge than the tree's figure. The ``clk`` skew margin rose to
16.9 ps.

.. image:: images/tree_hold_margin_cqd_bank.png
   :width: 240

The routed bank partition of the clean run at ``af7017a``.

.. image:: images/tree_hold_margin_cqd_top.png
   :width: 480

The routed top of the same run.

Release run
-----------

``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--release`` at the candidate commit
``3e13330``, on the clean run's build, ended after 3,527 s with exit 2: the
lane and the bank partition SIGNOFF PASS (29 checks each), the top SIGNOFF
FAIL on ``electrical`` alone (the port-buffer item, 1,339 ports, which the
release bars do not let stand open as a tool row), its mutant draw passed,
and all seven own checks passed.

Not done or not checked
-----------------------

* The stages together still put about as many hold buffers into the bank as
  before: the tree stage's log counts 9,810 (12,221 with 8 ps), the global
  route stage's 3,690 (1,601) and the ECO's 2,976 (2,398). The logs count
  passes that the repair later undid, so these sums are above the final
  count of 15,211.
* The ECO's 6 ps margin and the global route stage's 4 ps were not changed.
* The top's hold repair still uses plain buffers, and the bank's trial with
  delay cells (E) was not kept.
