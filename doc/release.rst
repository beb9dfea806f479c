Firebug-CQD releases
====================

Release 1.2
-----------

Release 1.2 changes the RTL for the first time since release 1.0. The
allocator grants in round-robin order: rounds of request, grant and accept
with pointers on both sides (commits ``c5ac2cc`` and ``dfc87c5``), a
lane that a bank passes over because another bank took it is owed a grant
there (commit ``b1a435f``), and a lane that turns a bank's grant down owes
it an acceptance (commits ``cee7043`` and ``f472927``). A waiting
completion sees at most 10 grants of its bank to other lanes, and its lane
turns down at most 3 grants of its bank.
The bank slices forward whole producer words, so rings that share an index
word no longer hold each other back (commit ``c332b1f``). The scan pins of
the ``reg_clk`` chains are timed against ``reg_clk`` in every mode (commit
``872553b``), the bank's layout fences the fields of slice 0's input queue
east of its macros and repairs on extracted wires in its ECO stage
(commits ``f800c7a``, ``044168a`` and ``a43e6ed``), and the interface and
the plan state the points that a verifier of the block needed. Its
candidate is the commit that adds the run records of the clean run at
commit ``a7512ea``. It is not released: the top keeps the item of release
1.1 that the sign-off command cannot judge for this floorplan, so no
release run was made.

.. list-table::
   :header-rows: 1

   * - Level
     - Clean run, commit a7512ea
   * - ``cqd_lane``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_bank``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_top``
     - SIGNOFF OPEN, 28 checks passed, ``electrical`` open on the
       port-buffer tool row alone; the mutant draw passed
   * - own checks
     - scan shift, reset unknowns, flat timing with skew per copy, physical
       targets with the ratio, IR share, facing ports and clock transitions
       all pass

The clean run was one ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record``
at ``a7512ea`` (run record Accept debts). Its lane and bank partitions were
laid out again from the inputs of ``a43e6ed``, which have not changed, and
gave that run's figures, and its top was laid out from the synthesis of
the allocator of ``f472927``. The run record of ``a43e6ed`` (Round-robin
grants, whole-word forwarding and shift hold) covers the layouts of the
partitions.

What changed:

* Grants: every lane that waits for a bank alone is granted in turn, also
  while other lanes send to several banks and after the bank was idle. The
  testbench keeps each of the 11 subsets of two to four lanes waiting on
  one bank (``fairness``, worst share spread 0), every pair and triple on
  every bank beside lanes on every bank (``fairness_cross``, spread 1, 115
  before ``dfc87c5``) and offers 192 sets of lanes to idle banks
  (``grant_order``); no lane waits more than one grant of each other lane.
  A lane that also holds completions for other banks keeps its turn: a
  bank that passes it over because another bank took it owes it a grant,
  a lane that turns a bank's grant down owes it an acceptance, and debts
  go first at the bank and at the lane, oldest first. A waiting completion
  sees at most 10 grants of its bank to other lanes (proved for the
  allocator of ``b1a435f``, not yet for the mended one) and its lane turns
  down at most 3 of its bank's grants (proved for every lane and bank
  pair, ``make check-alloc-turned``), so at most 52 cycles with a credit
  pass before its grant. ``starve_cross`` offers such a lane's completion
  to a crowded bank in every phase of the pointers' loop: 16 cycles at
  worst (1,136 before ``b1a435f``). ``starve_idle`` offers it to a bank
  that no other lane uses: 15 cycles at worst (not written within 200
  cycles in 29 of 48 cases before ``cee7043``).
* Rate: with rings 0 to 31, two rings to an index word in every bank, the
  worst of ``paired_rate``'s three draws sustains 3.673 completions per
  cycle in the sign-off bench (3.27 to 3.30 before, under the 3.5 target);
  the workload gives 3.732, and 3.674 with a doorbell every cycle. These
  move with the random draw and the order of grants: over 20 seeds the
  three average 3.651, 3.739 and 3.719 (3.646, 3.742 and 3.714 with the
  allocator of ``b1a435f`` on the same bench).
* Shift hold: the scan pins of the ``reg_clk`` chains (lane 13, bank 47,
  top 13, 27, 41, 55, 103 and 107) and ``scan_en`` are timed against the
  chains' own clock, and the layout repairs them. On the lane of release
  1.1 the check read 10.4 ps short against its budget.
* Layout: the bank's flow fences the ring, entry and lane bits of slice
  0's input queue east of its macros, evens out its clock trees on the
  global routes and repairs setup, hold and limits on extracted wires in
  its ECO stage, which would also split slow clock nets (none in the clean
  run). The bank partition is 106.97 um wide at the specification's 52%
  (24,031 um2, limit 24,050 um2), and the die 317.520 by 228.960 um
  (72,699 um2, 1.387:1). Placed cells rose to 215,771 over the block
  (208,392 in release 1.1; bank 78,115 against 72,848, top 11,480 against
  8,836), with 38,029 hold cells, and power to 233.2 mW (231.1 mW).
  Sign-off setup and hold: lane +74.0 / +11.7 ps, bank +44.4 / +11.3 ps,
  top +78.8 / +12.7 ps.
* Documents: the interface and the plan give the figures and rules that a
  verifier needed (thirteen points, among them the occupancy share of 29
  cycles in 32, the answers around a ring reset, the input pause of a lane
  register read and the fault package's variables).

Open items of release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Port buffers at the top (sign-off ``electrical``)
     - 1,339 block pins meet a partition with no top buffer
     - as in release 1.1 (fault of the tool, pending; tried again with
       signoff 1.6d alone on the layouts of ``a43e6ed`` and in the clean
       runs at ``4299eee``, ``f9b8733`` and ``a7512ea``, unchanged)
   * - Wait of a completion in cycles
     - at most 52 cycles in which its bank has a credit, no bound in all
       cycles
     - a bank without credits grants no one while its host holds ready low
   * - The bound of 10 grants to other lanes
     - not proved on the mended allocator (no result in the time tried);
       at most 8 seen in simulation
     - the proof of the acceptance debts is far slower than that of
       ``b1a435f``; the 52 cycles rest on it
   * - The bank's layout
     - slice 0's queue fields fenced east of its macros
     - slice 0 has only a thin strip above its macros, and the bank's
       layout moves with small changes of its inputs

The open items of release 1.1 below stand too, apart from the sustained
rate with paired rings, which release 1.2 mends.

Release 1.1
-----------

Release 1.1 takes the port-buffer rows out of the die, adds spare cells at
every level, limits clock transitions, explains and cuts the cells that the
layout adds, balances the top's partition clock branches, closes every
level to the router's estimate of coupling, repairs the lane's hold with
the kit's delay cells and keeps the bank's tree stage within the hold
repair's buffer limit. The RTL is still the one frozen at commit
``49fc688``. Its candidate is the commit that adds the run records of the
clean run at commit ``af7017a``. It is not released: the top keeps one item
open that the sign-off command cannot judge for this floorplan, so ``make
signoff SIGNOFF_FLAGS=--release`` cannot pass at the top. The release runs
at the earlier candidate commits ``6a66efb`` and ``6026542`` and (below) at
this one, ``3e13330``, confirm it.

.. list-table::
   :header-rows: 1

   * - Level
     - Clean run, commit af7017a
   * - ``cqd_lane``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_bank``
     - SIGNOFF PASS, 28 checks passed
   * - ``cqd_top``
     - SIGNOFF OPEN, 28 checks passed: ``electrical`` open on the tool
       row alone
   * - own checks
     - scan shift, reset unknowns, flat timing with skew per copy, physical
       targets with the ratio, IR share, facing ports and clock transitions
       all pass

The clean run was one ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record``
from a fresh clone with an empty ``build/``, which ended after 4,153 s
with exit 0 (run record Hold margin of the bank's tree stage). The clean
runs before it, at
commits ``7e89a70`` and ``ac78b46``, built the layouts without the coupling
estimate (run records Outline without port-buffer rows and Partition clock
branches); the one at ``dbd8f09`` built the bank partition of today and a
top whose tree kept one idle leaf buffer, which commit ``1308d1b`` removes;
the one at ``dabae9d`` (run record Coupling) built the lanes with plain hold
buffers, and the one at ``5ceb8f6`` (run record Delay cells for hold) the
bank partition with an 8 ps margin at its tree stage.

The release run was ``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--release`` at
the candidate commit ``3e13330`` on the clean run's build. It rebuilt
nothing but the hand-off's listings, ran every check again against the
release bars and ended after 3,527 s with exit 2::

    cqd_lane: SIGNOFF PASS cqd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cqd_bank: SIGNOFF PASS cqd_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cqd_top: SIGNOFF FAIL cqd_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    FAIL  electrical   18 of 19 items passed, 26 s
            fail port_buffers: 1339 ports meet logic with no buffer or pad between: cpl0_data[0], ...
    PASS  mutants      2 of 2 items passed, 1185 s

The release runs at the earlier candidates ``6a66efb``, on the build of the
clean run at ``dabae9d``, and ``6026542``, on that of the clean run at
``5ceb8f6``, ended the same way after 3,853 s and 3,884 s.

The lane and the bank partition meet the release bars, with their ``record``
checks comparing every figure with ``runs/signoff.csv``. At the top every
check passes but ``electrical``, whose port-buffer item the release bars do
not let stand open. All seven own checks passed again.

What changed:

* The die is 317.088 by 228.960 um (72,600 um2, 1.385:1), against 88,967 um2.
  The lanes and the bank partition stand at the die edge, the block pins
  that lead into a partition face its pin with no top buffer, and the
  channels between lanes are 6.48 um with no rows.
* Every layout stage times and repairs with the router's estimate of
  coupling, which reads every check clear at every level, where the
  layouts before the change read up to 151 ps short of setup and 58 ps of
  hold. The cost is hold buffers: the lane's rose from 1,654 to 5,742 and
  the bank's from 3,087 to 16,161.
* The bank's tree stage repairs hold to 4 ps instead of 8 ps, which keeps
  it within the repair's buffer limit: the bank's sign-off setup slack rose
  from +36.5 to +64.9 ps, its setup in the router's estimate with coupling
  from -9.8 to +24.8 ps, and its hold cells fell to 15,211.
* The lane's hold repair uses the kit's delay cells HB1xp67 to HB4xp67,
  with its port buffers kept as buffers and first behind their pins: the
  lane's hold cells fell from 5,742 to 4,464.
* Placed cells rose from 189,290 in release 1.0 to 208,392 over the block
  (178,402 before the coupling estimate, 214,923 with plain hold buffers in
  the lanes, 209,179 with 8 ps at the bank's tree stage), the top's fell
  from 14,822 to 8,836, with 1,836 spare cells added. Power is 231.1 mW
  against 230.5 mW in release 1.0.
* Spare cells: 272 in the lane, 560 in the bank and 80 in the top, with a
  tie cell for each group of 16, listed in the hand-off's
  ``spare_cells.csv``.
* Clock-path transitions are limited to 80 ps in every mode, and the worst
  pin reads 64.3 ps (the clock buffer of a bank SRAM) at the slow corner.
* The top's partition clock branches may take a repeater, the top's own
  registers are clocked one stage below the nets they tap, and the flat
  ``clk`` skew at every partition copy lies within 13.1 ps (bound 30 ps).
* The top's supply mesh has a ring in the die margin, which joins the straps
  over the bank partition.

Open items of release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Port buffers at the top (sign-off ``electrical``)
     - 1,339 block pins meet a partition with no top buffer
     - the command times the top by the partitions' timing views and cannot
       see their port buffers; ``make check-facing-ports`` shows each pin
       reaching one port buffer alone (fault of the tool, pending; tried
       again with signoff 1.6d on 2026-12-26, unchanged)
   * - Mutant draw of the top
     - the RTL read crashed (segmentation fault) in the clean run at
       ``ac78b46``
     - the synthesis tool that the sign-off command runs stopped with a
       segmentation fault; the group passed when run again alone on the
       same clone, and in the clean runs at ``dbd8f09``, ``dabae9d``,
       ``5ceb8f6`` and ``af7017a`` (a fault of the installed tool, seen
       once)
   * - Coupling
     - the router's estimate reads every check clear (worst +24.8 ps slow
       setup and +6.2 ps fast hold, in the bank); the bound in the open
       timer meets both checks
     - sign-off has no check of it, the layouts close to the router's
       estimate, and no glitch analysis runs
   * - Constant ring write address bits
     - 16 tie nets of 110 to 170 um through the die margin
     - the top has no rows east of the bank partition (review row F4)

The open items of release 1.0 below stand too, apart from the clock slew
check, which now runs, and the clock branch estimate, which the branches no
longer rest on. The placed cells are more than in release 1.0 (208,392
against 189,290), now that the layout pays hold cells for coupling; the
bank partition still repairs hold with plain buffers (15,211 of the
block's 34,172 hold cells), since its two trials with delay cells left hold
22 ps short and setup 34 ps short in the router's estimate.

Release 1.0
-----------

Release 1.0 is the block at commit ``7bed1c3``: the RTL frozen at commit
``49fc688``, the layouts that the clean sign-off run built at commit
``6219368``, and documents and run records that only describe them. Every
level ends SIGNOFF PASS in the clean run and in the release runs. It stays
buildable from that commit: a checkout of ``7bed1c3`` and ``make signoff``
rebuild it, since every result comes from committed files. Its lock check
then compares it with today's specification, whose die area goal of 76,000
um2 release 1.0 does not meet.

Verdicts
~~~~~~~~

The clean run is one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone with an empty ``build/`` (run record Clean sign-off run). The release
runs are ``make signoff SIGNOFF_FLAGS=--release`` at the release commit, on
the same build, so that every check runs again against the release bars with
nothing open.

.. list-table::
   :header-rows: 1

   * - Level
     - Clean run, commit 6219368
     - Release run, commit 7bed1c3
   * - ``cqd_lane``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``cqd_bank``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``cqd_top``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - own checks
     - scan shift, reset unknowns, flat timing, physical targets and IR
       share all pass
     - all five pass again

The release commit is 7bed1c3, the commit that added this note. The release
runs rebuilt nothing, since no input of synthesis or layout had changed, and
ended with exit 0 after 4,330 s. Each level's report reads ``"release":
true``, and its ``record`` check, which ``--record`` had left out in the
clean run, now compares every figure with ``runs/signoff.csv`` and passes.
That is the one check more at each level::

    cqd_lane: SIGNOFF PASS cqd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cqd_bank: SIGNOFF PASS cqd_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    cqd_top: SIGNOFF PASS cqd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
~~~~~~~~

``make handoff`` writes ``build/handoff``. The chip needs the ``cqd_top``
folder's GDS (partitions merged), abstract with its M9 supply pins, timing
views at three corners and stand-alone constraints of every mode and corner,
the scan chain description (``scan_chains.txt``, 108 chains with their whole
flop order) and the memory test's register map (two CSV files). The
partitions' folders, the netlists and the parasitics serve flat timing and
debug. The integration notes come along as ``README.rst`` and the interface
specification as ``interface.rst``. A trial from a bare folder with open
tools only placed the block in a test die, joined its 86 supply pins, timed
its ports at both corners without a negative slack and matched the GDS to
the abstract (run record Hand-off trial).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Surviving mutants
     - bank 26 of 30, lane 28 of 30, top 27 of 30 (bars met)
     - the survivors change only what the specification leaves free or no
       port can show: the collar's own reset, the answer address that the
       ring root restores, a level reset to 1, unused producer reads,
       duplicate recomputes, the top bit of an in-flight count, table reads
       that nothing returns, a collar address bit that only reorders the
       March C- addresses, and a buffer macro's read enable held on
   * - Sustained rate with paired rings
     - 3.32 completions a cycle with eight rings a bank in adjacent pairs
     - one-cycle waits on shared producer and consumer words (design review
       row P5)
   * - SRAM views
     - typical only
     - SRAM paths, power (230.5 mW) and drop are estimates
   * - Top DRC
     - 182 of 910 windows
     - the sign-off command draws the windows
   * - Clock branch estimate
     - 5 to 12 ps later flat than at global route
     - the partitions' timing views assume an ideal clock at the pin
   * - Placed cells
     - 189,290 against the requirements' 107,000
     - 152,242 at synthesis (plan, section Planned size) and 37,000 added by
       the layout, mostly hold buffers and the top's wire repeaters
   * - Netlist simulation
     - two runs end on unknowns without random macro contents
     - four-state pessimism on never-written macro words
   * - Clock slew
     - no own check
     - the constraints set no slew limit on clock paths
   * - Register reads under doorbells
     - a consumer-index read can wait for a whole doorbell stream to its
       word while the bank is busy
     - no operation reads a consumer word in the cycle it is written; the
       specification states the wait (design review rows P8 and P9)
   * - Hand-off views
     - timing views of function mode only, and M9 blocked in the top's
       abstract
     - the chip joins the supply pins from above and times the test modes
       on the netlist (integration notes)
