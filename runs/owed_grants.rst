Owed grants
===========

The allocator of commit ``dfc87c5`` moved a bank's pointer past the lane it
paired with in whichever round the pair was made. When the lane at a bank's
pointer accepted another bank in an earlier round, the bank paired with a
lane after it and its pointer passed over the lane whose turn it was. That
lane then came round again only after every other waiting lane, and it
could be taken elsewhere each time. With lanes 0 and 2 on bank 0 alone and
lane 1 holding completions for banks 1 and 3, the pointers of bank 0 and
lane 1 fell into a loop of two cycles in which lane 1 never reached bank 0,
and its completion to bank 0 waited as long as the other two lanes sent.
This run record covers the change, the test and the proof that show it,
the top's new layout and the clean run that followed.

The RTL
-------

Commit ``b1a435f`` keeps the rounds and the pointers, and adds debts. A bank
that pairs with a lane it does not owe has passed over every lane ahead of
it in pointer order that still requests it. Each of them was taken by
another bank in an earlier round, and it is now owed a grant at this bank
(16 flops). Owed lanes come first in the bank's order, the oldest debt
first, and a pair with an owed lane clears the debt and leaves the bank's
pointer alone. Banks that owe a lane come first in the lane's order, again
the oldest first. The ages sit in a 4x4 matrix of flops for each bank and
each lane (128 flops), and both orders come from registers, so each pick in
a round is still one AND-OR. Lanes that wait for one bank alone are never
owed, so they are still granted in turn. Kept: one grant per lane and per
bank a cycle and a maximal matching (both proved with the bound below), an
enqueue pulse that requests in its own cycle (idle latency 13 cycles in the
bench), the credit counts, which the change does not touch, and the peak of
four completions a cycle, which follows from the maximal matching when each
lane sends to a bank of its own.

Simpler rules failed the proof below, in scratch runs of the same model
before it was in the tree. Owed lanes in pointer order failed a bound of 8
grants. With lanes also ranking the banks that owe them first, by their
own pointer, a bound of 12 failed: a lane served as owed without moving
the pointer stayed ahead of another owed lane and was owed again. A second
pointer for the owed lanes, moved past each owed lane served, failed 16
with or without that lane rule: a lane owed by three banks turned each of
them down in turn. Ranking debts by age on both sides removes these loops.

The test
--------

``starve_cross`` (commits ``c308f8c`` and ``af7b545``, written from the
specification) programs four rings in each bank and puts two lanes on one
bank alone, a third lane on that bank and two or three others, and leaves
the fourth idle. The third lane's other hosts hold ready low for 80 cycles
so that it builds a backlog, every host is ready after that, and 40 to 47
cycles later the third lane offers one completion to the crowded bank.
Every bank is the crowded one with two and with three other banks, the lane
roles rotate, and the eight offsets meet every phase of the pointers' loop
(64 cases). A case fails when that completion is written later than the
idle latency plus 10 cycles, the interface's bound of 10 grants to other
lanes (commit ``e210c07``), or not within 2,000 cycles. It runs in the
sign-off bench's ``latency,fairness,fairness_cross,starve_cross`` run and
takes about 1.3 s there.

.. list-table:: ``starve_cross``, Verilator bench, seed 1
   :header-rows: 1

   * - Figure
     - RTL of ``dfc87c5``
     - RTL of ``b1a435f``
   * - cases later than 23 cycles
     - 17 of 64 (59 to 1,136 cycles)
     - 0 of 64
   * - worst latency, cycles
     - 1,136
     - 15
   * - bank 0, lanes 0 and 2 alone, lane 1 on banks 1 and 3
     - 769, 872 and 1,136 cycles at offsets 41, 42 and 44
     - 13 to 15 cycles

The simulator, with its own random stream, failed 17 of the 64 cases on the
RTL before as well (worst 1,487 cycles).

The proof
---------

The testbench sees the cases it builds. ``make check-alloc-bound``
(commit ``ea27f51``) proves the bound for every lane and bank pair. It
takes the allocator's RTL, turns each queue count into a waiting flag that a
grant may or may not clear, frees the credit flags in every cycle, and adds
a counter of the bank's grants to other lanes while the watched lane waits.
Both changes only add behaviour, so a bound proved on this model holds for
the RTL. Each pair is one job of the open model checker's PDR engine, and
the matching properties (one pair per lane and bank, a maximal matching)
are proved with it. A time-out or no answer fails the check.

.. list-table:: Wait bound, lane 1 and bank 0
   :header-rows: 1

   * - Bound (grants to other lanes)
     - Result
   * - 3 (``make check-alloc-bound-fault``)
     - counterexample at step 10
   * - 8
     - counterexample at step 46
   * - 9
     - counterexample at step 14 (scratch run)
   * - 10
     - proved, as for every other pair
   * - 10, on the RTL of ``dfc87c5``
     - counterexample at step 29 (lane 0 and bank 0: step 26)

The counterexamples to bounds 8 and 9 that we read change credits from
cycle to cycle, but credits are not needed for long waits: with every
credit held present, a scratch run of the same model still found 9 grants
(a bound of 8 fails at step 13), through lanes whose requests come and go.
With steady requests and every host ready the test above never saw more
than two grants.

``make check-alloc-bound JOBS=7`` proved all 16 pairs in 1,782 s, each in 6
to 21 minutes of one core. It stays outside ``make signoff`` and CI for that
time.

The top's layout
----------------

Only the top's RTL changed, so the lane and bank partitions of ``a43e6ed``
were kept again and the top was laid out from its synthesis, in 93 s. The
debts and ages add 144 flops and their update logic behind the rounds:
synthesis gave 6,478 cells (5,580) and the top's SLVT share rose to 18.8%
(6.7%). The global route stage read -2.3 ps of slow setup in the router's
estimate with coupling before its repair and +11.9 ps after it, with 2 gcell
edges over their adjusted capacity (free tracks left), and detailed routing
ended with 0 violations. The worst path now runs from a lane's enqueue bank
through the rounds into the debt ages.

.. list-table:: The top, router's estimate with coupling, and sign-off
   :header-rows: 1

   * - Figure
     - Top of ``dfc87c5``
     - Top of ``b1a435f``
   * - final report, slow setup / fast hold
     - +63.3 / +8.1 ps
     - +23.2 / +8.4 ps
   * - sign-off setup / hold (worst of every mode and corner)
     - +97.4 / +12.5 ps
     - +80.1 / +12.4 ps (setup at ``u_alloc.bank_newer[45]``, from
       ``u_lane2``)
   * - placed cells, hold cells, spare cells
     - 9,420, 920, 102
     - 11,133, 1,020, 119
   * - worst clock transition, slow corner
     - 57.3 ps
     - 66.0 ps
   * - power with the partitions
     - 232.8 mW
     - 233.2 mW

.. image:: images/owed_grants_cqd_top.png
   :width: 480

Clean run
---------

``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` ran at ``f9b8733`` in a
fresh clone on the new top and the kept partitions, in 3,551 s::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF PASS cqd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF OPEN cqd_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  electrical   18 of 19 items passed, 26 s
            fail port_buffers: 1339 ports meet logic with no buffer or pad between: cpl0_data[0], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1032 s
            note: survivors were not tried for equivalence: yosys exited with -9: ...
    PASS flat timing: all 6 corner and mode runs
    PASS cqd_top SLVT share of the chip: 8.0 % (17151 SLVT of 215424 cells: cqd_lane x4 9.1 %, cqd_bank 4.5 %, cqd_top 18.8 %), at most 35.0 %
    PASS cqd_top slow func: worst clkbuf_3_6__f_reg_clk/A (buffer, reg_clk rise) 66.0 ps, limit 80.0 ps, 0 of 1547 pins over

The scan, reset, flat timing, physical, IR share, facing-port and clock
transition checks passed. Flat timing read setup +81.4 ps (at the same
allocator path) and hold +11.3 ps, and ``clk`` skew at the partition copies
of -11.2 to +5.0 ps at the slow corner and +2.5 to +11.7 ps at the fast one
(worst margin 18.3 ps at ``u_lane2``, fast; 10.6 ps before). ``reg_clk``
skew stayed within 7.9 ps. The top's draw left the three survivors of the
run before, none in the allocator. Its own attempt to prove the survivors
equivalent ended with exit -9 (killed) while CI ran beside it; the command
notes this, and the draw passed on the survivors' share. The block now has 215,424 placed cells (213,711)
and 38,022 hold cells (37,922), and the top's scan chains hold 393 or 394
flops (the lane's 430 stay the longest).

.. list-table:: Sign-off bench, clean runs at 4299eee and f9b8733
   :header-rows: 1

   * - Figure
     - ``4299eee``
     - ``f9b8733``
   * - ``workload``, completions per cycle
     - 3.731
     - 3.748
   * - the same with a doorbell every cycle
     - 3.663
     - 3.709
   * - ``paired_rate``, worst of three draws
     - 3.627
     - 3.629
   * - ``fairness`` and ``fairness_cross``, worst spread and wait
     - 0, 1 and 1, 1
     - 0, 1 and 1, 1
   * - ``starve_cross``, worst latency
     - not run (1,136 cycles on this RTL)
     - 15 cycles
   * - idle latency
     - 13 cycles
     - 13 cycles

Over 20 seeds each, built from the same bench for both RTLs, the rates
held: ``workload`` 3.748 (3.706 to 3.786) against 3.752 (3.699 to 3.788),
3.713 (3.638 to 3.759) against 3.721 (3.663 to 3.757) with a doorbell every
cycle, and 3.654 (3.620 to 3.682) against 3.655 (3.594 to 3.689) for
``paired_rate``'s worst draw.

The hand-off trial from a bare folder on this run's hand-off ended with
exit 0 (run record Hand-off trial), and the coupling estimate and the
bound in the open timer ran on these layouts (below). CI from a fresh clone
of ``f9b8733`` with an empty ``HOME`` passed 14 of 14 steps in 2,062 s on 4
threads, beside this run.

Not checked
-----------

The proof covers the allocator alone, on a model that frees the credits and
the queue depths, and it bounds grants, not cycles: a bank without credits
grants no one, so a wait in cycles has no bound while its host holds ready
low. The test checks cycles only with every host ready. The coupling
estimate read every level clear (top +23.2 ps of slow setup and +8.4 ps of
fast hold; lane and bank unchanged), and the bound in the open timer met
setup by +50.4 ps (+73.3 ps before, now at the same allocator path) and
hold by +10.9 ps. Both are estimates, not sign-off.
The bench's twelve runs took 39.7 s one after another with the sign-off
command's bench program (its own figure 38.8 s, and 38.9 s at ``4299eee``),
just under the 40 s it asks for. The README gave about 58 s for them
before; that figure is not the command's, and its source was not kept. No
release run was made, since the top cannot pass the port-buffer item.
