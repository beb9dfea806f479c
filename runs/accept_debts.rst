Accept debts
============

The allocator of commit ``b1a435f`` put the banks that owe a lane a grant
first in that lane's accept order. A lane that sends to several banks, each
of which also serves a lane of its own, can be owed a grant in every cycle.
Lane 3 with a backlog for banks 1, 2 and 3, beside lanes 2, 1 and 0 on one
of them each, always held two debts and accepted the older, and each bank it
turned down paired with its own lane in a later round while its pointer
still had lane 3 ahead, so it owed lane 3 again. Bank 0, which no other lane
used, granted lane 3 in every cycle and was never accepted, and lane 3's
completion to bank 0 waited as long as the other lanes sent. The wait-bound
proof counted only the bank's grants to other lanes, and bank 0 granted no
other lane, so it could not see this. This run record covers the change,
the test and the proofs, the top's new layout and the clean run that
followed.

The RTL
-------

Commit ``cee7043`` gives lanes a second kind of debt. A lane that a bank
grants in a round in which it accepts another bank now owes the bank it
turned down an acceptance (16 flops). A lane's debts of both kinds share the
age matrix it already kept for owed banks, go first in its order, oldest
first, and a pair clears both kinds between its lane and bank. A debt that
the lane turns down again keeps its age. The lane turns a bank down only for
a bank ahead of it, and that pair clears any debt to the bank it took, so
at most two debts are older and the lane turns one bank down at most three
times before it accepts it. The banks' orders, pointers and debts are those
of ``b1a435f``.

In a simulation of the allocator alone with the failing case (every lane as
the lane with the backlog, every bank as the idle one, two or three other
banks that each serve a lane of their own, 16 phases), 448 of 1,024
completions to the idle bank were not granted within 6,000 cycles before
the change, and all were granted within 2 cycles after it. In random
traffic whose sets of banks and rates change every 50 to 2,049 cycles (four
runs of 2 million cycles), a waiting completion saw at most 7 cycles with a
credit before its grant (21 to 31 before) and at most 7 grants of its bank
to other lanes. With rates that change every 1 to 8 cycles (four more
runs) it saw at most 8 of each.

Laid out from synthesis on the kept partitions, this RTL ended 42.6 ps short
of slow setup in the top's final report with coupling (TNS -3,434.5 ps),
against +23.2 ps for the RTL of ``b1a435f`` laid out again here with the
same partitions (the figure of its run record, to the tenth). The miss was
not only at the debt ages: the pointers, queue counts and credit counts,
which follow the pairs alone, missed by 26 to 36 ps, so the rounds
themselves had become slower. Two trials that let the repair spend more
area for the period (20 and 30 percent of area for 1 percent of the period;
the top's cells take 9% of its core) ended 12.0 and 34.5 ps short and were
not kept. Commit ``f472927`` shortens the rounds instead. A lane that gets
any grant in a round accepts exactly one, so it closes for the next round on
its grants, and only the banks wait for the accept step. The pairs are the
same: six runs of a million cycles of random traffic on the allocator alone
gave the same grant sequence, cycle by cycle, on both RTLs. Synthesis gave
6,542 cells (6,711 for ``cee7043`` and 6,483 for ``b1a435f``; the sign-off
command counts 6,537).

The test
--------

``starve_idle`` (commits ``572051c``, ``ba8e9c2`` and ``a7512ea``, written
from the specification) gives one lane a backlog for two or three banks,
each of which also serves a lane of its own, and offers one completion of
that lane to the fourth bank, which no other lane uses. Every bank is the
idle one with two and with three other banks, the lane roles rotate, and six
consecutive offsets meet every phase of the allocator's loop (48 cases). A
case fails when the completion is written later than the idle latency plus
3 cycles, the interface's bound of 3 turned-down grants for a bank that no
other lane uses, or not within 200 cycles. It runs after ``alloc_stress``
in the sign-off bench's ``reset_core,grant_order,alloc_stress,starve_idle``
run.

.. list-table:: ``starve_idle``, Verilator bench, seed 1
   :header-rows: 1

   * - Figure
     - RTL of ``21df1df`` (``b1a435f``)
     - RTL of ``f472927``
   * - cases later than 16 cycles
     - 36 of 48 (29 not written within 200 cycles)
     - 0 of 48
   * - worst latency of those written, cycles
     - 164
     - 15

The simulator, with its own random stream and the test run alone, failed
36 of the 48 cases on the RTL before (32 not written within 200 cycles,
worst written 183) and passed all of them on the mended RTL (worst 15
cycles).

The proofs
----------

``scripts/alloc_bound.py`` now takes one of three counts while the watched
lane waits for the watched bank: the bank's grants to other lanes (as
before), the grants of the bank that the lane turns down for another bank,
and the cycles with a credit before the grant. ``make check-alloc-turned``
proves at most 3 turned-down grants for all 16 lane and bank pairs in 3.2
minutes on three cores, and a bound of 2 fails for lane 1 and bank 0
(``make check-alloc-turned-fault``, counterexample at step 24). Both run in
CI. The count needs the per-round grants, which the RTL of ``b1a435f`` does
not name, so it was not run there.

The bound of 10 grants to other lanes gave no result on this RTL. Each
pair of ``b1a435f`` was proved in 6 to 21 minutes of one core, and there a
bound of 9 failed for lane 1 and bank 0 at step 14 (run record Owed
grants). Here PDR ran on lane 1 and bank 0 for 123 minutes without
an answer (at bound 9 for 60 minutes, also without one), and lane 0 with
banks 0 to 3 ran for 38 minutes each without one, after which the other
pairs were not started. A bounded check of lane 1 and bank 0 (SymbiYosys
BMC) found no wait with more than 10 grants in its first 20 cycles, in 67
minutes, and was stopped 28 minutes into the next. The allocator-alone simulation above, 22 million cycles on this
RTL in all, saw at most 8. The bound of 10 therefore rests on simulation
for this RTL, and the README lists it as open.

A bound in cycles follows from the two. In a cycle with a credit in which
the bank pairs with no lane, its first-round grant went to a lane that
turned it down. Each lane turns the bank down at most 3 times while it
waits for it, and each wait of another lane that ends meanwhile ends in one
of the bank's 10 grants to other lanes, so at most 10 + 3 + 3 x (10 + 3) =
52 cycles with a credit pass before the grant. The direct proof of a cycle
bound (``--count cycles``) on the RTL of ``cee7043`` gave no result for
lane 1 and bank 0 in 38 minutes at bounds of 8 and 12, and was stopped.
The simulation of the allocator alone saw at most 8 such cycles.

The top's layout
----------------

Only the top's RTL changed, so the lane and bank partitions were laid out
again from the same inputs as at ``a43e6ed`` on this machine, and the top
from its synthesis, in about 4 minutes. The global route stage read +0.7 ps
of slow setup in the router's estimate with coupling before its repair and
+6.1 ps after it, with 3 gcell edges over their adjusted capacity (free
tracks left), and detailed routing ended with 0 violations. The worst path
runs from a lane's enqueue valid through the rounds into a lane's debt
ages.

.. list-table:: The top, router's estimate with coupling, and sign-off
   :header-rows: 1

   * - Figure
     - Top of ``b1a435f``
     - Top of ``f472927``
   * - final report, slow setup / fast hold
     - +23.2 / +8.4 ps
     - +7.2 / +8.3 ps
   * - sign-off setup / hold (worst of every mode and corner)
     - +80.1 / +12.4 ps
     - +78.8 / +12.7 ps (setup at ``u_alloc.lane_newer[4]``, from
       ``u_lane3``)
   * - placed cells, hold cells, spare cells
     - 11,133, 1,020, 119
     - 11,480, 1,027, 119
   * - worst clock transition, slow corner
     - 66.0 ps
     - 68.3 ps
   * - SLVT share of the top's cells
     - 18.8%
     - 18.2%
   * - power with the partitions
     - 233.2 mW
     - 233.2 mW

.. image:: images/accept_debts_cqd_top.png
   :width: 480

Clean run
---------

``make -j3 signoff JOBS=12 SIGNOFF_FLAGS=--record`` ran at ``a7512ea`` in a
fresh clone, on the layouts above, in 7,429 s, with the proofs, CI and the
bench comparisons beside it::

    cqd_lane: SIGNOFF PASS cqd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_bank: SIGNOFF PASS cqd_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    cqd_top: SIGNOFF OPEN cqd_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  electrical   18 of 19 items passed, 59 s
            fail port_buffers: 1339 ports meet logic with no buffer or pad between: cpl0_data[0], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1915 s
    PASS flat timing: all 6 corner and mode runs
    PASS cqd_top SLVT share of the chip: 7.9 % (17152 SLVT of 215771 cells: cqd_lane x4 9.1 %, cqd_bank 4.5 %, cqd_top 18.2 %), at most 35.0 %
    PASS cqd_top slow func: worst clkbuf_2_3__f_reg_clk/A (buffer, reg_clk rise) 68.3 ps, limit 80.0 ps, 0 of 1553 pins over

The scan, reset, flat timing, physical, IR share, facing-port and clock
transition checks passed. The lane and the bank gave the figures of the
clean run at ``f9b8733`` (setup, hold, cells, wire length and area to the
last digit), apart from power and the bench, whose activity follows the
grants. Flat timing read setup +78.3 ps (from ``u_lane3``'s enqueue valid
into a lane's debt ages) and hold +11.3 ps, and ``clk`` skew at the
partition copies of -0.4 to +5.6 ps at the slow corner and +8.8 to +14.1
ps at the fast one (worst margin 15.9 ps at ``u_lane3``, fast; 18.3 ps
before). ``reg_clk`` skew stayed within 10.0 ps. The top's draw left the
three survivors of the runs before, none in the allocator, and this time
the command's attempt to prove them equivalent ran to its end. The block
has 215,771 placed cells and 38,029 hold cells.

.. list-table:: Sign-off bench, clean runs at f9b8733 and a7512ea
   :header-rows: 1

   * - Figure
     - ``f9b8733``
     - ``a7512ea``
   * - ``workload``, completions per cycle
     - 3.748
     - 3.732
   * - the same with a doorbell every cycle
     - 3.709
     - 3.674
   * - ``paired_rate``, worst of three draws
     - 3.629
     - 3.673
   * - ``fairness`` and ``fairness_cross``, worst spread and wait
     - 0, 1 and 1, 1
     - 0, 1 and 1, 1
   * - ``starve_cross``, worst latency
     - 15 cycles
     - 16 cycles
   * - ``starve_idle``, worst latency
     - not run (164 cycles or never on this RTL)
     - 15 cycles
   * - idle latency
     - 13 cycles
     - 13 cycles

The one-seed rates move with the order of grants. Over 20 seeds each, on
the same Verilator build of the bench with the allocator of ``b1a435f``
put back for the comparison, the rates held: ``workload`` 3.739 (3.630 to
3.787) against 3.742 (3.640 to 3.777), 3.719 (3.647 to 3.772) against
3.714 (3.647 to 3.760) with a doorbell every cycle, and 3.651 (3.586 to
3.678) against 3.646 (3.607 to 3.678) for ``paired_rate``'s worst draw.

The hand-off trial from a bare folder on this run's hand-off ended with
exit 0 in 354 s, with no negative port slack (76.8 ps of setup at
``rw3_ready``, +18.5 ps of hold at ``rr_in_data``). CI from a fresh clone
of ``32ee887`` (this run's commit and a note in ``tools/README.rst``) with
an empty ``HOME`` passed 16 of 16 steps in 2,708 s on 4 threads, beside
this run.

Not checked
-----------

The proofs cover the allocator alone, on a model that frees the credits and
the queue depths. The bound in cycles is derived from the two proved
bounds, not proved on its own, and it counts cycles in which the bank has
a credit: a bank whose host holds ready low grants no one. The tests check
cycles only with every host ready. The coupling estimate read every level
clear (top +7.2 ps of slow setup and +8.3 ps of fast hold; lane and bank
unchanged), and the bound in the open timer met setup by +42.7 ps (+50.4
ps before, at the same allocator path) and hold by +10.9 ps. Both are
estimates, not sign-off. The sign-off command's bench figures in this run
were 42 s (lane), 41 s (bank) and 72 s (top), with proofs, CI and other
simulations beside it, over the 40 s it asks for. Run alone with two proof
jobs beside it, the command gave 74 s for this bench and 65 s for the
bench of ``21df1df`` on this machine, against 38.8 s for the clean run at
``f9b8733`` on the machine of that run. By instruction counts the bench
grew by 0.75% with ``starve_idle``. No release
run was made, since the top cannot pass the port-buffer item.
