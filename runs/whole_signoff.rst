Whole sign-off of every level, partition grid and hold ECO
==========================================================

This record covers the first whole sign-off runs of ``cqd_bank`` and
``cqd_top``, the second of ``cqd_lane``, and the two layout changes that they
led to. The RTL is that of commit 49fc688 throughout, which is also the RTL
freeze. Every run used ``signoff run signoff/LEVEL.toml -j 8``, one level at a
time.

First runs: the lane's drop
---------------------------

The lane's run on the layout of commit 94bb585 passed every check that reads
the final netlist, now that the clock tree's SRAM buffers and their nets have
distinct names, but missed the lane's 1% share of static drop by a wide margin::

    FAIL  ir           0 of 2 items passed, 520 s
            fail drop/VDD: 2.8751 % (at most 1), 20.1 mV at u_buffer_ram2.u_macro (148.354, 23.664)
            fail drop/VSS: 2.9016 % (at most 1), 20.3 mV at u_buffer_ram2.u_macro (148.354, 22.896)
    OPEN  mutants      1 of 2 items passed, 855 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The worst nodes were the three 32x46 register files on the lane's east side
and the table macro. Sign-off takes each macro's power from its Liberty view
and adds the specification's estimate to it (``power.macro_mw``), so each
register file draws 5.5 mW plus 0.8 or 1.5 mW, and the macros carry 26 of the
lane's 33.6 mW. A 32x46 register file is 6.1 um wide, and its M4 supply rails
were crossed by only one M5 strap of the core grid, joined to M6 by three
vias. The standard-cell rails were the next worst at 6.1 mV (0.87%), with M5
straps every 5.4 um. The bank's first run passed its drop (0.85%) but sat
close to its share.

Fix: the partition grid now has M5 straps every 2.7 um, and a macro grid over
each SRAM with its own M5 straps every 1.08 um, joined to M4 and to the core's
M6. Before the change, each variant was judged on the routed lane in a scratch
session with the run's instance powers (worst drop 3.40% for the old grid,
1.05% with macro straps alone, 0.65% with both). The denser M5 cost the lane
48 ps of setup slack (+75.6 to +27.3 ps), which is the one price we found.

The bank's routed layout with the new grid missed fast-corner hold by 0.8 ps
on four scan hops between clock-gate branches, in the flow's extracted report.
A new stage repairs hold on the routed database (``flow/eco.tcl``): it extracts
the wires, repairs hold with a 6 ps margin, places only the new buffers (the
other cells are locked), removes the wires of the touched nets and routes them
again. It added 1,806 buffers to the bank and took about 15 seconds.

Second runs
-----------

.. list-table::
   :header-rows: 1

   * - Level and run
     - Setup SS (ps)
     - Hold FF (ps)
     - Drop VDD / VSS
     - Checks
   * - ``cqd_lane``, layout 94bb585
     - +75.6
     - +6.7
     - 2.88% / 2.90%
     - 17 passed; ir and mutants missed
   * - ``cqd_lane``, layout 8d8c664
     - +27.3
     - +8.0
     - 0.60% / 0.58%
     - every check passed except mutants (old bench, 25 of 30) and record
   * - ``cqd_bank``, layout 94bb585
     - +39.2
     - +1.3
     - 0.85% / 0.80%
     - 26 passed; mutants 17 of 30, control 13 of 20
   * - ``cqd_bank``, layout 8d8c664
     - +40.2
     - +6.7
     - 0.48% / 0.47%
     - SIGNOFF OPEN: 26 passed, open mutants (18 of 30, control 13 of 20) and record

The second lane run was made with the bench of commit 94bb585, and its other
failures were only pending rows that no longer failed ("nothing fails under
the pending row: remove the row"), which ``signoff/pending`` no longer holds.
The bench of commit 6e9d144 catches 28 of 30 of the lane's mutants and all 20
control mutants, measured with ``--only mutants``.

Power is 33.6 mW a lane and 91.1 mW for the bank partition, of which 26.0 and
75.4 mW are the macros' Liberty power and the estimates. The power figures
are estimates, since the SRAM views are typical only.

The top's first run
-------------------

The top's first whole run (layout of commit e583b1e) passed 26 checks,
including slack (+84.9 / +9.9 ps), clocks, electrical, LVS, the bench and the
mutant draw over the whole design, and failed ir, drc and levels::

    FAIL  ir           0 of 2 items passed, 464 s
            fail drop/VDD: 4.3901 % (at most 2), 30.7 mV at u_lane0 (122.733, 227.117)
            fail drop/VSS: 2.7401 % (at most 2), 19.2 mV at u_lane0 (122.112, 226.512)
    FAIL  drc          3 of 6 items passed, 1421 s
            fail rule/M6.W.2: 255 of 'Max. vertical width of M6 : 640nm'
            fail rule/M7.W.2: 90 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 925 of 'Min. spacing between V6 : 45nm'

The drop came from the partitions' M8 straps in the top's grid. They run
parallel to the partitions' M6 pins, and a strap of one net blocked the via
stacks onto the pins of the other beneath it, so two of every three M6 pins
of each lane had no via from the top (the drop analysis warned that 66.7% of
``u_lane0/VDD`` was joined to no source). The DRC markers were the pads of
the same stacks: under a 1.6 um M8 or M9 strap, the M6 and M7 pads grew past
the 0.64 um width limit, and the stacks' cuts stood 0.114 um apart, which
leaves V6 cuts 34 nm apart against 45.

Fix (commit 014c007): no M8 over the partitions, M8 and M9 straps 0.6 um wide
every 8 um, and a 0.16 um cut pitch in every stack. Trials on the routed top
with the run's instance powers read 0.51% with the partitions' M8 taken out
alone, and 0.44% with the narrower straps.

The top's second run (layout of commit e8ffdba, with that grid) passed the
drop and 27 checks, and failed DRC on one new rule::

    PASS  ir           2 of 2 items passed, 557 s
    FAIL  drc          3 of 4 items passed, 1556 s
            fail rule/M7.W.3: 683 of 'M7 horizontal width may not be an even integer
            multiple of its minimum width' at (228.16, 122.65) in cqd_top ...
    figures: setup_slack_ns=0.072683 hold_slack_ns=0.009233 power_mw=230.5

The drop was 1.28% on VDD and 1.15% on VSS, so with the lane's 0.60% the
chip's worst rail sums to 1.88% against 3%. Every M7.W.3 marker was a 0.512 um
M7 pad of the kit's wide power via from M6 to M7, which pdngen picks for the
0.288 um pins under a 0.6 um strap. The stacks now leave that via rule out
(commit 0ac6949) and use the plain rule, whose pads are 0.6 um.

The third run (layout of commit 0ac6949) passed the drop again (1.36% on VDD,
1.22% on VSS; setup +62.6 ps, hold +9.0 ps) and still failed M7.W.3, with 679
markers of the same 0.512 um width. The pads were those of the plain via
rule: four cuts at a 0.16 um pitch span 0.512 um, whatever the rule. The cut
pitch is now 0.15 um (commit b37a135), which spans 0.482 um and keeps the V6
cuts 118 nm apart.

The fourth run (layout of commit b37a135, recorded with ``--record``) gives
SIGNOFF OPEN: 28 checks passed, and ``levels`` is open only because the
bank's own report is OPEN on its mutant draw::

    PASS  ir           2 of 2 items passed, 497 s
    PASS  drc          3 of 3 items passed, 1177 s
            note: the deck ran on 182 of the die's 910 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1550 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail cqd_bank: build/signoff/cqd_bank/report.json says OPEN [open: listed at the block's level]
    figures: setup_slack_ns=0.072128 hold_slack_ns=0.009162 power_mw=230.49
    SIGNOFF OPEN cqd_top (not signed off): 28 passed; open: levels

The top's drop is 1.36% on VDD and 1.22% on VSS, and ``make check-ir-share``
sums the worst rail to 1.96% against 3%. The top's mutant draw over the whole
design caught 27 of 30 (90%) and all 20 control mutants; coverage is 99.8% of
lines and 99.7% of branches. The DRC deck ran on a fifth of the top's windows,
as the command draws them.

The lane's last run (layout 8d8c664, the same database as every later
layout, since the partitions' stages give identical results for identical
inputs) gives SIGNOFF PASS with 28 checks, and its figures are recorded in
``runs/signoff.csv``. The bank's figures were recorded by a last whole run
with ``--record`` (26 checks passed, mutants open as before). That run
overlapped a whole lane run started by mistake from ``make -n signoff``,
because the recipe called make for the own checks; the recipe now calls it
so that ``-n`` does not run it. The lane's run gave SIGNOFF PASS again.

Flat timing
-----------

``make check-flat-timing`` on the layouts of commit 014c007 passed setup and
hold at both corners in every mode (slow func +53.0 / +21.6 ps, fast func
+247.2 / +6.7 ps, shift hold +2.8 ps) but failed its skew bound on one
boundary: the lane registers of ``u_lane3`` took the clock 31.1 ps after the
top's registers at the other end of its ports, against 30 ps. All four lane
clock pins hang on one tree net of the top whose routed wire runs the length
of the stack, and every lane ended 13 to 31 ps late (the bank 19 ps).

A buffer beside each partition clock pin, balanced in the same way, was
tried (commit d64d241) and made it worse: the lanes ended 21 to 32 ps late
at both corners, because the placement estimate that balances the pins
still misses the routed wire and now also the buffer. It was taken out
again.

On the final layouts (commit b37a135, the top's grid rebuilt twice since, so
its tree was placed again) the check passes at both corners in every mode:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow func, mbist
     - +53.0
     - +21.6
   * - slow shift
     - +946.5
     - +3.7
   * - fast func, mbist
     - +247.2
     - +6.7
   * - fast shift
     - +971.4
     - +3.5

The lanes' registers now take ``clk`` 11.5 to 16.7 ps after the top's, the
bank's 3.6 to 11.3 ps, and ``reg_clk`` stays within 6.4 ps. The worst setup
path runs inside each lane into a buffer SRAM's write data, and the worst
hold paths are scan hops inside the bank (6.7 ps flat against 6.7 ps alone).
Nothing is left for an ECO at the top. The skew passed here because the
tree was rebuilt on a new placement, not because of a fix: the four lane pins
still share one tree net, and a later layout can move them past the bound
again.
