Partition clock branches
========================

The clean run of release 1.1 at commit ``7e89a70`` failed one own check:
flat timing read a ``clk`` skew of 34.3 ps (slow) and 32.1 ps (fast) across
the ``u_lane3`` boundary against the bound of 30 ps, with ``u_lane0`` at
29.2 ps and the bank partition at 26.2 ps. This run record covers the cause,
the change at commit ``ac78b46``, the trials on the way and the clean run
that followed (one ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` from a
fresh clone of ``ac78b46`` with an empty ``build/``).

Skew here is the flat check's figure: the mean clock arrival at a partition
copy's port registers less the mean at the registers at the other end of its
ports, all of them top registers for ``clk``.

Cause
-----

Flat timing of the layouts of the clean run at ``7e89a70`` (a session of our
own in the timer, built like the flat check's, slow corner, ``func``) gave
the arrival at each branch buffer of the top and the mean arrival at all
registers behind it.

.. list-table:: Flat arrivals at the slow corner, clean run at 7e89a70 (ps)
   :header-rows: 1

   * - Copy
     - Source net of the branch
     - Branch input, arrival and transition
     - Branch output
     - Mean at the copy's registers
     - Latency from the branch output
     - Latency in the timing view's file
   * - ``u_lane0``
     - ``clknet_leaf_3_clk``
     - 137.5, 13.9
     - 157.3
     - 314.8
     - 157.5
     - 152.2
   * - ``u_lane1``
     - ``clknet_2_0__f_clk``
     - 106.1, 44.1
     - 132.2
     - 289.8
     - 157.6
     - 152.2
   * - ``u_lane2``
     - ``clknet_2_0__f_clk``
     - 109.7, 50.4
     - 136.6
     - 294.3
     - 157.7
     - 152.2
   * - ``u_lane3``
     - ``clknet_leaf_1_clk``
     - 142.5, 14.5
     - 162.5
     - 319.8
     - 157.3
     - 152.2
   * - ``u_bank``
     - ``clknet_1_0__f_clk``
     - 69.4, 24.7
     - 91.7
     - 311.1
     - 219.4
     - 214.3

The top's 1,033 ``clk`` registers had a mean of 285.4 ps, so a lane's branch
output should have stood near 128 ps and the bank's near 66 ps. Three causes
show in these figures and in the layout database:

* Lanes 0 and 3 hung on a leaf buffer of the top's tree that drove nothing
  but their branch, one level below ``clknet_2_0__f_clk``, which lanes 1 and
  2 took. That net, fed straight to the lanes at the die's corners, left the
  branch input at 82 ps in the clock tree stage's estimate, beyond the tree's
  70 ps, so the choice fell on the leaf. Three more leaf buffers of the tree
  drove nothing at all: their only sink had been a partition pin.
* The partitions' latency files were read with an ideal edge at the clock
  pin. Behind the branch buffer's 19 ps edge the lanes' registers stand
  5.2 ps later (2.6 ps at the fast corner) and the bank's 5.1 ps (2.4 ps).
* The global route stage chose the branch sources again on its own
  estimates, which read the top's eight-level tree about 10% slower than
  extraction (mean 322.0 ps against 292.9 ps in the top's own final
  timing) and the short branches less so (the ``u_lane3`` branch output
  189.7 against 169.1 ps). Its gaps came out 5 to 27 ps later in flat
  timing (slow corner 11 to 27); the clock tree stage's placement estimates
  came out 4 to 17 ps later, about 5 ps of it the latency files'. At ``u_lane0`` the global route
  stage had moved the branch from ``clknet_2_0__f_clk`` to the later leaf.

The bank partition's latency, 214 ps, nearly equals the top's whole tree,
so its branch has to start near the root, where the wires to its pin are
long.

The change
----------

``flow/partition_clocks.tcl``, ``flow/cqd_top.tcl``, ``flow/timing_model.tcl``
and ``flow/global_route.tcl`` at commit ``ac78b46``:

* Each branch may take a repeater, a ``BUFx12f`` placed midway between its
  source net's driver and the branch buffer. The choice tries every net on
  the pin's path up the tree, straight and repeated, and keeps the smallest
  gap among those whose buffer inputs stay within 70 ps.
* The tree buffers that the choice leaves with nothing to drive are taken
  out, and the choice is made a second time on the lighter nets.
* The top's own ``clk`` registers get one ``BUFx12f`` stage in front of each
  tree buffer that a tapped net feeds and that leads to no tapped net (one
  stage in this tree, in front of ``clkbuf_3_0_0_clk``).
* Each partition's latency file is read behind a ``BUFx12f`` drive at its
  clock pins. Its timing views are still written without a driving cell.
* The global route stage reports the gaps and no longer chooses.

Trials
------

Both trials ran on a copy of the clean run's build at ``7e89a70``, with the
partitions' timing views rewritten and the top laid out again (about one
minute), then the flat check in ``func``.

.. list-table:: Flat ``clk`` skew, slow / fast (ps), bound 30
   :header-rows: 1

   * - Copy
     - Clean run at 7e89a70
     - Repeaters, idle buffers out, latency behind the branch drive
     - The same and the top's register stage, no choice at global route
   * - ``u_lane0``
     - 29.2 / 26.6
     - 4.7 / 13.8
     - -11.8 / 2.5
   * - ``u_lane1``
     - 4.3 / 9.7
     - -4.2 / 7.4
     - -10.7 / 1.1
   * - ``u_lane2``
     - 8.8 / 14.7
     - 30.8 / 28.6 (fails)
     - -9.4 / 2.3
   * - ``u_lane3``
     - 34.3 / 32.1 (fails)
     - 20.4 / 25.6
     - -10.7 / 3.7
   * - ``u_bank``
     - 26.2 / 21.9
     - 26.9 / 24.1
     - 3.9 / 10.3

In the first trial three repeaters hung on ``clknet_1_0__f_clk``, whose
``BUFx6f`` then could not keep lane 3's repeater within 70 ps, so lane 3
took a net one level lower; and the global route stage moved lane 2's branch
to ``clknet_2_0__f_clk`` through a repeater placed for the net above, 18 ps
later in flat timing than its estimate. The second trial is the change as
committed. Its top was signed off on that build: SIGNOFF OPEN with 29 checks
passed and only the port-buffer tool row open, setup +147.2 ps and hold
+9.3 ps; flat timing passed in all six corner and mode runs, and the top's
worst clock transition was 59.1 ps.

Clean run
---------

One ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone of
``ac78b46`` with an empty ``build/`` ended after 3,341 s with exit 2. The
layouts, the figures and the flat check came out as in the second trial.

.. list-table:: Verdicts of the clean run at ac78b46
   :header-rows: 1

   * - Level or check
     - Verdict
   * - ``cqd_lane``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_bank``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_top``
     - SIGNOFF FAIL, 27 checks passed: ``electrical`` open on the
       port-buffer tool row, and ``mutants`` failed because the synthesis
       tool that the sign-off command runs to read the RTL for the mutant
       draw stopped with a segmentation fault (kernel log: ``yosys.bin``
       segfault, 03:45:30); the group run again alone on the same clone
       (``signoff run signoff/cqd_top.toml -j 12 --only mutants``) passed,
       2 of 2 items in 917 s, with the three survivors known since
       release 1.0
   * - own checks
     - scan shift, reset unknowns, flat timing, physical targets, IR share,
       facing ports and clock transitions all pass

::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF PASS cqd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF FAIL cqd_top (not signed off): 27 passed; failed: mutants; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    ERROR mutants      0 of 1 items passed, 119 s
            error run: Yosys cannot read the RTL: 13. Executing OPT_CLEAN pass (remove unused cells and wires).
    PASS flat timing: all 6 corner and mode runs

.. list-table:: Clean run at 7e89a70 against the clean run at ac78b46
   :header-rows: 1

   * - Figure
     - 7e89a70
     - ac78b46
   * - flat ``clk`` skew, slow corner (lane 0 / 1 / 2 / 3 / bank, ps)
     - 29.2 / 4.3 / 8.8 / 34.3 / 26.2
     - -11.8 / -10.7 / -9.4 / -10.7 / 3.9
   * - flat ``clk`` skew, fast corner (ps)
     - 26.6 / 9.7 / 14.7 / 32.1 / 21.9
     - 2.5 / 1.1 / 2.3 / 3.7 / 10.3
   * - worst ``clk`` margin to the 30 ps bound
     - -4.3 ps (``u_lane3``, slow)
     - 18.2 ps (``u_lane0``, slow)
   * - worst ``reg_clk`` skew (bound 100 ps)
     - 30.9 ps
     - 45.4 ps (``u_lane3``, slow)
   * - mean clock arrival at the top's ``clk`` registers, slow / fast
     - 285.4 / 168.0 ps
     - 305.7 / 179.7 ps
   * - top clock tree cells (tree / branch / repeater / stage)
     - 60 / 10 / 0 / 0
     - 50 / 10 / 6 / 1
   * - top placed cells, of them hold buffers
     - 7,876, 258
     - 7,856, 244
   * - top cell area, sign-off
     - 994.3 um2
     - 989.7 um2
   * - top setup / hold slack, sign-off
     - +156.7 / +5.0 ps
     - +147.2 / +9.3 ps
   * - flat setup / hold slack, every mode
     - +64.2 / +8.8 ps
     - +64.2 / +8.8 ps
   * - worst clock transition of the top, slow corner (limit 80 ps)
     - 65.6 ps
     - 59.1 ps (a register clock pin)
   * - power of the block, workload, typical corner
     - 229.5 mW
     - 229.5 mW
   * - SLVT share, top / chip
     - 13.6% / 1.4%
     - 14.9% / 1.5%

The lanes' and the bank's layouts and figures did not change: only their
latency files did. The lanes now stand 10 ps ahead of the top's registers at
the slow corner and 1 to 4 ps behind at the fast one; the bank 4 and 10 ps
behind. The worst paths of flat timing are inside the partitions, as before:
setup +64.2 ps from ``retire_valid`` to ``total`` inside each lane, hold
+8.8 ps on a scan hop of the bank's input queue at the fast corner.

.. image:: images/partition_clocks_cqd_top.png
   :width: 480

The routed top of the clean run at ``ac78b46``.

The sign-off command's port-buffer item was tried again with signoff 1.6d
on the clean run's layouts of ``7e89a70`` before the change
(``--only electrical``): the same 1,339 ports fail, so the row stays.

Release run
-----------

``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--release`` at the candidate commit
``44eb10c``, on the clean run's build, rebuilt nothing but the hand-off's
listings and ended after 3,666 s with exit 2: ``cqd_lane`` and ``cqd_bank``
SIGNOFF PASS with 29 checks each, ``cqd_top`` SIGNOFF FAIL with 29 checks
passed and ``electrical`` failed on the port-buffer item, which the release
bars do not let stand open. The top's mutant draw passed (2 of 2 items,
1,221 s), and all seven own checks passed.
