Coupling
========

Sign-off times every level with extracted parasitics but without coupling:
a neighbour's capacitance counts as grounded, whatever the neighbour does.
On ASAP7's tight metal pitch more than half of the wire capacitance that a
net sees is to its neighbours (53% in the lane's extraction, 55% in the
bank's, 54% in the top's own wires), so a neighbour that switches against a
net slows it and one that switches with it hastens it. This run record
covers two estimates of that on the release 1.1 candidate (the clean run's
layouts at commit ``ac78b46``), the change that makes every layout stage
time and repair with the router's estimate, the trials on the way and the
clean run that followed.

Estimates on the release 1.1 candidate
--------------------------------------

The router has a timing mode with coupling, which slows late edges by each
net's share of coupled wire and by the neighbours whose timing windows meet
them, and hastens early edges by that share, the input's edge and the
driving gate. ``make coupling-estimate`` reads each final layout, extracts
it and reports the slack without and with it (``tools/``).

.. list-table:: The router's estimate, release 1.1 candidate, ``func`` (ps)
   :header-rows: 1

   * - Level
     - Slow setup, without / with
     - Slow hold, without / with
     - Fast hold, without / with
     - TNS with, setup slow / hold fast
   * - ``cqd_lane``
     - +42.0 / -151.2
     - +29.5 / -6.3
     - +10.2 / -40.0
     - -19,907 / -4,438
   * - ``cqd_bank``
     - +84.0 / -116.2
     - +19.9 / -37.0
     - +9.3 / -58.0
     - -37,003 / -104,955
   * - ``cqd_top``
     - +142.2 / +108.9
     - +30.8 / -6.8
     - +9.8 / -25.2
     - 0 / -711

The lane's worst setup path runs from ``pair_primary[3]`` through a chain of
weak gates (``NOR5xp2``, ``OAI331xp33``) to ``primary_top``: the flop's
output alone took 196 ps with coupling against about 116 ps without. The
worst hold misses are at SRAM inputs (the bank's configuration RAM write
data, the lane's table read address) and at the ring root's ``rr_out_data``
in the top.

The open timer has no crosstalk analysis, so ``make coupling-bound`` gives a
bound of our own in it: flat timing of the whole block as the flat check
runs it, with every data net's coupling capacitance doubled for setup and
left out for hold, and the clock nets' as extracted. The script scales the
extracted SPEF files, since the timer's ``read_spef
-coupling_reduction_factor`` took every factor above zero as 1 here, and
reading separate early and late files by instance path dropped the top's
own parasitics.

.. list-table:: Bound in the open timer, release 1.1 candidate, flat, ``func`` (ps)
   :header-rows: 1

   * - Check
     - Without coupling
     - Bound
     - Failing endpoints, where
   * - setup, slow
     - +64.2
     - -4.5
     - 4, each lane's ``pair_alternate`` to ``alternate_top``
   * - hold, fast
     - +8.8
     - -11.8
     - 51, the bank's ``cfg_staging`` and ``held_wdata`` into the
       configuration RAM's write data
   * - hold, slow
     - +21.1
     - +11.6
     - none
   * - setup, fast
     - +281.3
     - +270.3
     - none

The router's estimate is far worse than the bound (151 against 4.5 ps of
setup, 58 against 11.8 ps of hold), because it also lets a slow input edge
and a weak gate stretch the coupled stage. Neither is a sign-off. Both read
hold misses inside the partitions at the fast corner, where a miss stops
the block at every clock rate, and both put the top's own paths clear of
setup.

The change
----------

Every layout stage now times and repairs with the router's estimate:
``read_constraints`` in ``flow/setup.tcl`` calls ``time_with_coupling`` where
the router's settings define it (``tools/layout_settings.tcl``). The router
keeps the setting in its database, so the flow's own reports read with
coupling too. The partitions' timing views, the flat check and every
sign-off check still time without it. The top keeps the router's buffering
against coupling off, as before.

Trials
------

Each trial built the layouts again in a folder of its own, from the
candidate's synthesis.

.. list-table:: Trials (with: the router's estimate; without: as sign-off times)
   :header-rows: 1

   * - Trial
     - Result
   * - Lane only, the router's sign-off mode for routed wires (pin
       resistance counted)
     - 34,958 cells, 4,748 um2, 68.8% routed, SLVT 12.7%; with coupling
       +25.0 / +6.2 ps (slow setup / fast hold); 3.7 minutes
   * - Every level, the mode for tables alone (as committed)
     - lane 33,183 cells, 4,550 um2, with +28.6 / +7.3 ps, without
       +57.0 / +12.2 ps; bank 73,639 cells, 11,956 um2, with -9.8 /
       +6.2 ps (three setup endpoints, TNS -26 ps), without +31.8 /
       +11.0 ps; top 8,594 cells, with +102.8 / +8.2 ps; flat timing
       +74.8 / +10.9 ps in every mode, skew within its bounds; clock
       transitions of the partitions within 64.8 ps
   * - Top only, on the candidate's partitions
     - top 8,961 cells, with +120.9 / +8.1 ps, without +133.0 / +12.5 ps;
       not kept, since the partitions' misses stay

The cost is hold buffers. With coupling the bank's tree stage found 27,469
endpoints under its 8 ps hold margin, 15,080 of them short of the margin
alone, and added 12,184 buffers; the lane's found 2,796 and added 4,691.
In the clean run's layouts 6,323 of the bank's 16,161 hold buffers and
2,073 of the lane's 5,742 lead only to scan inputs, where every chain shifts
at once beside its neighbours; the rest lead to data inputs of flops, to
gates and to SRAM pins (traced through the final DEFs). The margins were kept: the tree stage's covers the placement
estimate's error and the ECO's the partitions' few picoseconds worse hold
in flat timing, neither of which coupling includes.

The clean run at commit ``dbd8f09``, the first with the change, gave the
layouts of the second trial again and every level its verdict (lane and
bank SIGNOFF PASS, top SIGNOFF OPEN on the port-buffer tool row alone, all
seven own checks PASS). Its clock transition check noted one net of the
top's tree that drives nothing, ``clknet_leaf_1_clk``: the second branch
choice had left that leaf buffer idle, and the idle buffers were removed
only after the first. Commit ``1308d1b`` removes them after the second
choice too, and the coupling bound, which stopped on that net since it has
no wire, leaves such nets out (``dabae9d``).

Clean run
---------

One ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone of
``dabae9d`` with an empty ``build/`` ended after 4,387 s with exit
0.

.. list-table:: Verdicts of the clean run at dabae9d
   :header-rows: 1

   * - Level or check
     - Verdict
   * - ``cqd_lane``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_bank``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_top``
     - SIGNOFF OPEN, 28 checks passed, ``electrical`` open on the
       port-buffer tool row alone; the mutant draw passed (1,284 s)
   * - own checks
     - scan shift, reset unknowns, flat timing, physical targets, IR share,
       facing ports and clock transitions all pass

::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF PASS cqd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF OPEN cqd_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  electrical   18 of 19 items passed, 30 s
    PASS flat timing: all 6 corner and mode runs
    PASS clock slew: all 18 level, corner and mode runs

The partitions' layouts are those of the clean run at ``dbd8f09``, and the
top differs by the idle leaf buffer and what its removal moved.

.. list-table:: Release 1.1 candidate at ac78b46 against the clean run at dabae9d
   :header-rows: 1

   * - Figure
     - ac78b46
     - dabae9d
   * - placed cells, lane / bank / top
     - 27,981 / 58,622 / 7,856
     - 33,183 / 73,639 / 8,552
   * - placed cells, block (four lanes)
     - 178,402
     - 214,923
   * - hold buffers, lane / bank / top
     - 1,654 / 3,087 / 244
     - 5,742 / 16,161 / 837
   * - cell area, lane / bank / top (um2)
     - 4,128 / 10,731 / 990
     - 4,550 / 11,956 / 1,153
   * - routed utilization, lane / bank
     - 59.8 / 56.9%
     - 65.9 / 63.4%
   * - SLVT share, lane / bank / top / chip
     - 0.9 / 0.8 / 14.9 / 1.5%
     - 8.8 / 5.4 / 0.7 / 7.3%
   * - spare cells with their ties, lane / bank / top
     - 289 / 578 / 85
     - 289 / 595 / 85
   * - power, workload, typical corner (lane / bank / top with partitions)
     - 33.7 / 91.1 / 229.5 mW
     - 34.0 / 92.3 / 232.2 mW
   * - setup / hold slack, sign-off, lane
     - +61.2 / +8.0 ps
     - +80.4 / +12.2 ps
   * - setup / hold slack, sign-off, bank
     - +90.7 / +7.2 ps
     - +36.5 / +10.9 ps
   * - setup / hold slack, sign-off, top
     - +147.2 / +9.3 ps
     - +100.9 / +12.7 ps
   * - flat timing, setup / hold, every mode
     - +64.2 / +8.8 ps
     - +75.5 / +10.9 ps
   * - flat ``clk`` skew, worst margin to 30 ps
     - 18.2 ps (``u_lane0``, slow)
     - 9.4 ps (``u_lane0``, fast)
   * - the router's estimate with coupling, slow setup, lane / bank / top
     - -151.2 / -116.2 / +108.9 ps
     - +28.6 / -9.8 / +105.0 ps
   * - the router's estimate with coupling, fast hold, lane / bank / top
     - -40.0 / -58.0 / -25.2 ps
     - +7.3 / +6.2 / +8.2 ps
   * - bound in the open timer, slow setup / fast hold
     - -4.5 / -11.8 ps
     - +62.5 / +10.8 ps
   * - worst clock transition, slow corner (limit 80 ps), lane / bank / top
     - 63.1 / 64.0 / 59.1 ps
     - 64.8 / 64.2 / 57.7 ps
   * - static drop, worst rail summed
     - VSS 1.68%
     - VSS 1.69%

``make coupling-estimate`` and ``make coupling-bound`` on the clean run's
layouts::

    cqd_bank with coupling
    corner slow   setup worst    -9.8 TNS     -26.1  hold worst    25.3 TNS       0.0
    corner fast   setup worst   184.3 TNS       0.0  hold worst     6.2 TNS       0.0
    corner side  check     WNS       TNS  fail  worst endpoint
    slow   late  setup    62.5       0.0     0  rw2_ready  ->  u_bank/u_slice2.u_output.read_pointer[2]$_SDFFE_PP0P_/D
    fast   early hold     10.8       0.0     0  u_bank/u_slice3.u_output.g_entry[2].result[26]$_DFF_P_/QN  ->  u_bank/u_slice3.u_output.g_entry[2].result[25]$_DFF_P_/SI

Sign-off's setup slack of the bank fell from +90.7 to +36.5 ps. Its worst
path is now the ring write handshake input ``rw_ready[3]`` into
``u_slice3.u_output.completed[2]``, which passes three hold buffers that
the repair with coupling put there (+75.5 ps in flat timing, where the
top's wire replaces the port budget). The flat check's worst hold is a scan hop inside the bank's
configuration registers at the fast corner (+10.9 ps). The lanes' own clock
trees came out later (latency 185 ps at the slow corner, 152 ps before), so
the ``clk`` skew margin at the partition copies fell to 9.4 ps. Power rose
by 2.7 mW over the block, 1.2%.

.. image:: images/coupling_cqd_top.png
   :width: 480

The routed top of the clean run at ``dabae9d``.

.. image:: images/coupling_cqd_bank.png
   :width: 240

The routed bank partition of the same run, at 63.4% utilization.

Release run
-----------

``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--release`` at the candidate commit
``6a66efb``, on the clean run's build, rebuilt nothing but the hand-off's
listings and ended after 3,853 s with exit 2: ``cqd_lane`` and ``cqd_bank``
SIGNOFF PASS with 29 checks each, ``cqd_top`` SIGNOFF FAIL with 29 checks
passed and ``electrical`` failed on the port-buffer item alone, which the
release bars do not let stand open. The top's mutant draw passed (1,268 s),
and all seven own checks passed, with their scripts as changed after the
clean run (commit ``33f541d``). The port-buffer item, tried again alone
with signoff 1.6d on the layouts of ``ac78b46`` before this work, failed on
the same 1,339 ports, as it did in both runs here.

Not done or not checked
-----------------------

* Neither estimate is a sign-off, and the router's model is its own: we
  have no timer here that analyses crosstalk to compare it with.
* No glitch (functional noise) analysis runs at any level.
* The three bank endpoints that the router's estimate reads 9.8 ps short of
  setup were left so.
* The hold margins of the flow were not lowered for the coupling estimate,
  although the router reports that part of them pays for coupling twice.
* The partitions' timing views and the flat check time without coupling, as
  sign-off does.
