Runs
====

One row for each layout run that decided something. Slack is the worst setup
slack at the slow corner in ``func`` (``mbist`` was equal in every run so far),
from the flow's own report unless the row says sign-off. Area is standard-cell
area without macros. ``runs/signoff.csv`` is written by the sign-off command
(``signoff run --record``) from a whole run, and its later runs compare their
figures with it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First placement <first_placement.rst>`_
     - 9cec36c
     - ``cqd_lane``
     - detailed placement
     - +62
     - 0
     - not timed
     - not routed
     - not routed
     - 3,905
   * -
     - 9cec36c
     - ``cqd_bank``
     - detailed placement
     - +80
     - 0
     - not timed
     - not routed
     - not routed
     - 10,212
   * -
     - 9cec36c
     - ``cqd_top``
     - detailed placement
     - +140
     - 0
     - not timed
     - not routed
     - not routed
     - 1,406
   * - `Route and lane sign-off <route_and_lane_signoff.rst>`_
     - 49fc688
     - ``cqd_lane``
     - GDS; whole sign-off
     - +64.6 (sign-off +75.6)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (router)
     - 4,154
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS
     - +37.5
     - 0
     - +1.7
     - 0
     - not read
     - 11,995
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS
     - +68.9
     - 0
     - +4.7
     - 0
     - not read
     - 1,466
   * - Top port rows (same record)
     - 49fc688
     - ``cqd_top``
     - GDS; slack, electrical, clocks
     - +49.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (router)
     - 1,543
   * - `Whole sign-off <whole_signoff.rst>`_
     - 49fc688
     - ``cqd_lane``
     - GDS; whole sign-off, layout 94bb585
     - +75.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,154
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; whole sign-off, layout 94bb585
     - +39.2 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 11,995
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS, layout 8d8c664 (new grid, ECO)
     - +27.3 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,218
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF OPEN (mutants), layout 8d8c664
     - +40.2 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 11,875
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; whole sign-off, layout e583b1e
     - +84.9 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 1,270 markers in 3 rules (sign-off)
     - 1,630
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; whole sign-off, layout e8ffdba (new top grid)
     - +72.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 683 markers of M7.W.3 (sign-off)
     - 1,652
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; whole sign-off, layout 0ac6949 (plain via rule)
     - +62.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 679 markers of M7.W.3 (sign-off)
     - 1,640
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (the bank's mutants), layout b37a135
     - +72.1 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0 (sign-off, 182 of 910 windows)
     - 1,625
   * - `Hold repair cost and the top's clock branches <hold_and_clock.rst>`_
     - 49fc688
     - ``cqd_lane``
     - GDS, layout 0e67ad5 (chains by clock gate)
     - +52.4
     - 0
     - +7.4
     - 0
     - 0
     - 4,144
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS, layout 0e67ad5
     - +47.5
     - 0
     - +9.8
     - 0
     - 0
     - 10,891
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS, layout 0e67ad5 (a clock branch for each partition pin)
     - +95.7
     - 0
     - +10.2
     - 0
     - 0
     - 1,626
   * - `Clean sign-off run <clean_signoff.rst>`_
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit 6219368
     - +54.6 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,144
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit 6219368
     - +58.9 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,891
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF PASS, commit 6219368
     - +93.6 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0 (sign-off, 182 of 910 windows)
     - 1,626
   * - `Outline without port-buffer rows <outline_1_1.rst>`_
     - 49fc688
     - ``cqd_top``
     - GDS, first trial of the outline (separate build); flat shift hold
       -24.7 ps at the top's scan inputs
     - +84.7
     - 0
     - +0.7
     - 0
     - 0
     - 989
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; clean run at 93007c6: sign-off grid, macros and ir fail (bank
       supply cut off), flat ``clk`` skew 34.2 ps at ``u_lane3``
     - +156.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 994
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit 7e89a70
     - +61.2 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,128
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit 7e89a70
     - +90.7 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,731
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), commit 7e89a70; flat
       ``clk`` skew 34.3 ps at ``u_lane3``
     - +156.7 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 994
   * - `Partition clock branches <partition_clocks.rst>`_
     - 49fc688
     - ``cqd_top``
     - GDS, first trial on the build of 7e89a70 (repeaters, idle tree
       buffers out); flat ``clk`` skew 30.8 ps at ``u_lane2``
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS, second trial (the top's register stage, no choice at global
       route); SIGNOFF OPEN (port buffers, tool row); flat check passes
     - +147.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 990
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit ac78b46
     - +61.2 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,128
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit ac78b46
     - +90.7 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,731
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF FAIL, commit ac78b46 (mutant draw's RTL read crashed;
       port buffers open, tool row); flat ``clk`` skew within 11.8 ps
     - +147.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 990
   * - `Coupling <coupling.rst>`_
     - 49fc688
     - ``cqd_lane``
     - GDS, trial with the router's coupling estimate in its mode for
       routed wires; the estimate's slack
     - +25.0
     - 0
     - +6.2
     - 0
     - not run
     - 4,748
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS, trial with the coupling estimate at the top alone, on the
       partitions of ac78b46; the estimate's slack; not kept
     - +120.9
     - 0
     - +8.1
     - 0
     - not run
     - 1,169
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit dbd8f09 (every level
       with the coupling estimate)
     - +80.4 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,550
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit dbd8f09
     - +36.5 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 11,956
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), commit dbd8f09; one
       idle leaf buffer in the tree
     - +98.9 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,157
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit dabae9d (layout as at
       dbd8f09)
     - +80.4 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,550
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit dabae9d (layout as at dbd8f09)
     - +36.5 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 11,956
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), commit dabae9d; flat
       ``clk`` skew within 20.6 ps
     - +100.9 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,153
   * - `Delay cells for hold <delay_cells.rst>`_
     - 49fc688
     - ``cqd_lane``
     - GDS, trial A (delay cells at every level, ports not kept); the
       flow's report with coupling; not kept
     - +15.0
     - 0
     - +7.5
     - 0
     - not run
     - not read
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS, trial A; the flow's report with coupling; hold short; not kept
     - -5.6
     - -15.9
     - -22.4
     - 0
     - not run
     - not read
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit 5ceb8f6 (delay cells
       for the lane's hold repair)
     - +83.0 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,367
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit 5ceb8f6 (layout as at dbd8f09)
     - +36.5 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 11,956
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), commit 5ceb8f6; flat
       ``clk`` skew within 16.3 ps
     - +93.5 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,148
   * - `Hold margin of the bank's tree stage <tree_hold_margin.rst>`_
     - 49fc688
     - ``cqd_bank``
     - GDS, trial E (delay cells in the bank's hold repair); the flow's
       report with coupling; setup short; not kept
     - -33.8
     - -372.9
     - +6.3
     - 0
     - not read
     - 11,746
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS, trial F (4 ps at every tree stage); the flow's report with
       coupling; setup short; the lane not kept
     - -68.3
     - -176.3
     - +6.1
     - 0
     - not read
     - not read
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS, trials F and G (4 ps at the bank's tree stage, kept); the
       flow's report with coupling
     - +17.8
     - 0
     - +6.0
     - 0
     - not read
     - 11,894
   * - 
     - 49fc688
     - ``cqd_lane``
     - GDS; SIGNOFF PASS from a fresh clone, commit af7017a (layout as at
       5ceb8f6)
     - +83.0 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,367
   * - 
     - 49fc688
     - ``cqd_bank``
     - GDS; SIGNOFF PASS, commit af7017a (4 ps at the tree stage)
     - +64.9 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 11,894
   * - 
     - 49fc688
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), commit af7017a; flat
       ``clk`` skew within 13.1 ps
     - +114.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,174
   * - `Round-robin grants, whole-word forwarding and shift hold <grants_and_forwarding.rst>`_
     - c332b1f
     - ``cqd_bank``
     - GDS, first layout of the new RTL (commit 872553b); the flow's
       report; clock edges up to 192.9 ps
     - -23.2
     - -51.0
     - +0.1 (shift -2.2)
     - 1.5% of the die over capacity (global routes)
     - not read
     - 12,405
   * - 
     - c332b1f
     - ``cqd_bank``
     - GDS, trial Q (routed repair and split clock nets); the flow's
       report; clock edges up to 153.4 ps before the split
     - +19.7
     - 0
     - +3.0
     - 1.5% (global routes)
     - not read
     - 12,434
   * - 
     - c332b1f
     - ``cqd_bank``
     - GDS, trial U (queue fields fenced, 52%), commit a43e6ed; the flow's
       report
     - +10.9
     - 0
     - +6.3
     - 0.3% (global routes)
     - not read
     - 12,423
   * - 
     - c332b1f
     - ``cqd_lane``
     - GDS; SIGNOFF PASS, clean run at a43e6ed
     - +74.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,384
   * - 
     - c332b1f
     - ``cqd_bank``
     - GDS; SIGNOFF OPEN (die area, pending), clean run at a43e6ed
     - +44.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 12,423
   * - 
     - c332b1f
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row; the bank's pending
       item), clean run at a43e6ed
     - +107.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,172
   * - `Grants beside traffic to several banks <cross_grants.rst>`_
     - dfc87c5
     - ``cqd_top``
     - global routes; the router's estimate with coupling
     - +47.1
     - 0
     - +6.1
     - 0.1% of the die over capacity
     - not routed
     - not read
   * - 
     - dfc87c5
     - ``cqd_lane``
     - GDS of ``a43e6ed`` kept; SIGNOFF PASS, clean run at 4299eee
     - +74.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,384
   * - 
     - dfc87c5
     - ``cqd_bank``
     - GDS of ``a43e6ed`` kept; SIGNOFF PASS, clean run at 4299eee
     - +44.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 12,423
   * - 
     - dfc87c5
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), clean run at 4299eee
     - +97.4 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,218
   * - `Owed grants <owed_grants.rst>`_
     - b1a435f
     - ``cqd_top``
     - global routes; the router's estimate with coupling
     - +11.9
     - 0
     - +6.1
     - 2 gcell edges over adjusted capacity, free tracks left
     - not routed
     - not read
   * - 
     - b1a435f
     - ``cqd_lane``
     - GDS of ``a43e6ed`` kept; SIGNOFF PASS, clean run at f9b8733
     - +74.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,384
   * - 
     - b1a435f
     - ``cqd_bank``
     - GDS of ``a43e6ed`` kept; SIGNOFF PASS, clean run at f9b8733
     - +44.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 12,423
   * - 
     - b1a435f
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), clean run at f9b8733
     - +80.1 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,434
   * - `Accept debts <accept_debts.rst>`_
     - cee7043
     - ``cqd_top``
     - GDS; the router's estimate with coupling (not kept)
     - -42.6
     - -3,434.5
     - +7.7
     - not read
     - not read
     - 1,471
   * - 
     - cee7043
     - ``cqd_top``
     - GDS, repair priced at 20 and 30% of area for 1% of the period
       (not kept)
     - -12.0 and -34.5
     - -263.5 and -2,040.9
     - +8.2 and +8.3
     - not read
     - not read
     - not read
   * - 
     - f472927
     - ``cqd_top``
     - global routes; the router's estimate with coupling
     - +6.1
     - 0
     - +5.5
     - 3 gcell edges over adjusted capacity, free tracks left
     - not routed
     - not read
   * - 
     - f472927
     - ``cqd_lane``
     - GDS laid out again from the inputs of ``a43e6ed``; SIGNOFF PASS,
       clean run at a7512ea
     - +74.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 4,384
   * - 
     - f472927
     - ``cqd_bank``
     - GDS laid out again from the inputs of ``a43e6ed``; SIGNOFF PASS,
       clean run at a7512ea
     - +44.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 12,423
   * - 
     - f472927
     - ``cqd_top``
     - GDS; SIGNOFF OPEN (port buffers, tool row), clean run at a7512ea
     - +78.8 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 1,447
