Clock tree, routing and the lane's first whole sign-off
========================================================

This run took every level from placement through clock tree, hold repair at
both corners, global and detailed routing, fill and GDS, on the RTL of commit
49fc688 with the outline set from the first synthesis (49 um lanes, a 232 um
bank). The figures in the first table are from the flow's own final report
with extracted parasitics, read before sign-off. The lane was then run through
the whole sign-off command once, with the testbench of commit a2884f5.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Cells
     - Utilization
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
   * - ``cqd_lane``
     - 153.4 x 48.9
     - 28,535
     - 60.1%
     - +64.6 / +119.2
     - +18.1 / +6.7
   * - ``cqd_bank``
     - 103.1 x 231.9
     - 73,284
     - 63.6%
     - +37.5 / +201.4
     - +15.8 / +1.7
   * - ``cqd_top``
     - 312.8 x 233.3
     - 12,763 own
     - (column)
     - +68.9 / +255.1
     - +18.8 / +4.7

Hold repair added most of the new cells: the bank grew from 52,933 placed cells
to 73,284, since every SRAM input needs about 50 ps of hold and the register
queues are wide. The top's die is about 317 by 238 um (1.33:1).

The lane's whole sign-off run ended SIGNOFF FAIL with 17 checks passed. Slack,
clocks, electrical, sdc, constrained, exceptions, drc, lvs, routing,
placement, grid, macros, size, design and bench passed::

    PASS  slack        54 of 54 items passed, 322 s
    PASS  clocks       24 of 24 items passed, 1103 s
    PASS  drc          3 of 3 items passed, 1043 s
    figures: setup_slack_ns=0.0756 hold_slack_ns=0.0067 clock_skew_ns=0.0209
             clock_latency_ns=0.1707 port_skew_ns=0.0146 router_violations=0

The failures and their causes:

* The clock tree step names each SRAM's clock buffer and the net it drives
  alike (``clkbuf_u_table_ram_u_macro``). The netlist reader refuses the final
  netlist, so equiv, rtl, structure, crossings, power, ir and the final
  netlist's gate simulation could not run, and the four nets lost their
  parasitics. The fix is a distinct net name in the clock tree script.
* Gate simulation of the synthesized netlist failed every run at cycle 1 from
  an all-ones start, because the ring write sinks judged the outputs before
  the first reset, and the memory test run failed because the flattened lane
  renames its macros. Both were fixed in the bench (commit a2884f5) and the
  failing runs were repeated by hand on the same build: they pass.
* Coverage: the coverage build fails run ``reset_both +seed=7`` with no
  response to a root read, which passes in the plain bench and in the
  simulator. Not yet diagnosed.
* Mutants: 17 of 30 caught in the lane's draw (21 of 30 in the top's). The
  survivors sit on single entries, rings and collar address bits that the
  bench's programmed entries never reach.

.. image:: images/route_cqd_top.png
   :width: 600

What was not run: the bank and the top have not had a whole sign-off run yet.
The bank's check run (slack, electrical, clocks) found three hold buffers over
the slew limit in shift mode. All timing rests on the SRAMs' typical-only
views, so SRAM paths are estimates.

Top floorplan with port rows
----------------------------

The first routed top had 1,367 ports wired straight into partition pins
with no buffer, and its channels beside the column measured 12.08 um. The
next run gave the top 16.5 um of rows on its west, east and south edges for
the port buffers and rounded the core a site step narrower. Sign-off's slack,
electrical and clocks checks then passed on every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - Clock skew (ps)
     - Die (um)
   * - ``cqd_lane``
     - +75.6 / +6.7
     - 20.9
     - 153.4 x 48.9
   * - ``cqd_bank``
     - +39.2 / +1.3
     - 21.4
     - 103.1 x 231.9
   * - ``cqd_top``
     - +49.6 / +6.7
     - 10.7
     - 349.1 x 254.9

The die grows from about 317 by 238 um to 349 by 255 um (1.37:1). Hold in the
bank at the fast corner is thin (1.3 ps), and about 17,000 hold buffers sit
mostly on scan inputs. DRC, LVS, power and IR were not run on this layout.
