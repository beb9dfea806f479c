First placement
===============

This run took every level from its first full synthesis through floorplan,
macro placement, pins, power grid, scan swap, global placement, chain
stitching, repair and detailed placement, with ideal clocks and placed wire
estimates at the slow corner. The RTL is that of commit 9cec36c (768 rings,
before the lane mirror's clock gates were merged), the flow that of commit
f3743f1.

The point of the run was to see whether the plan's outline holds once real
cell counts are known. It does not. Synthesis gave 22,752 cells a lane and
49,645 in the bank partition against 18,000 and 24,000 planned, so at the
specification's starting utilization the lane grows to 179 by 42 um and the
bank to 117 by 204 um. The die becomes 356 by 208 um (1.71:1) instead of
298 by 208 um. Most of the bank is its record queues in flops (about 3,900
cells an input queue and 2,600 an output queue, per slice) and most of the
lane is the in-flight counts with five updates a cycle (12,900 cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Cells
     - Utilization
     - func WNS
     - mbist WNS
     - shift WNS
     - Longest chain
   * - ``cqd_lane``
     - 179.1 x 42.1
     - 24,239
     - 56.1%
     - +62 ps
     - +62 ps
     - +3,098 ps
     - 420 flops
   * - ``cqd_bank``
     - 117.1 x 204.1
     - 52,933
     - 54.2%
     - +80 ps
     - +80 ps
     - +2,981 ps
     - 428 flops
   * - ``cqd_top``
     - 352.2 x 204.7
     - 11,382 own
     - (column)
     - +140 ps
     - +140 ps
     - +955 ps
     - 343 flops

The worst lane path runs from a retire register through the sum of all
in-flight counts (``u_entries.total``, a ripple of full adders), with 62 ps
to spare::

    Startpoint: u_entries.retire_valid[0]$_SDFF_PP0_
    Endpoint: u_entries.total[15]$_SDFF_PP0_
    ...     855.7 v _27821_/Y (XNOR2xp5_ASAP7_75t_L)
                               871.5   data arrival time
                                62.0   slack (MET)

In the bank the worst paths are ``rw_ready`` into the output queue (+80 ps)
and the configuration macro's read data into the limit adders (+90 ps). In the
top they are ``rwN_ready`` into the bank (+140 ps) and the lanes' enqueue
pulses into the allocator's credit counts (+202 ps).

.. image:: images/first_place_cqd_top.png
   :width: 600

What was not checked: no clock tree, no hold, no routing, and the top was
timed with the partitions' views from this placement. Slack rests on the
typical-only SRAM views, so it is an estimate.

What followed: the outline is set again from these sizes (the specification's
floorplan section), and the die keeps about 1.4:1 only if it grows in height
as well as width.
