Hand-off trial
==============

We tried the hand-off as the chip team would receive it: a fresh folder with
a copy of ``build/handoff`` and nothing else from the project, the ASAP7 kit,
and OpenROAD, OpenSTA and KLayout only. The scripts are in ``tests/handoff``
and ``tests/handoff/run_trial.sh`` runs them all. It reads the top's abstract
and timing view, places the block in a 520 by 400 um test die, joins its
supply pins, times its ports at the slow and fast corners with the hand-off
constraints, and checks the GDS against the abstract. The layouts are the
final ones in the build tree at the time of the trial.

Constraints that needed the sign-off command
--------------------------------------------

The hand-off held copies of the flow's constraint files. Their
``common.sdc`` sources the sign-off command's ``sdc.tcl`` by its installed
path and places every port budget with its ``at_mean_arrival`` procedure, so
no chip team could read them.

Fix: ``scripts/handoff_constraints.tcl`` writes constraints that stand alone,
one file for each level, mode and corner. It reads the flow's files in an
interpreter of its own that only records the constraint commands, measures
the registers' mean clock arrival on the routed layout, and writes every
budget as a figure. The flow's comments come along with the commands. We
timed every port of the three levels under both sets of constraints
(``tests/handoff/compare_constraints.sh``):

.. list-table::
   :header-rows: 1

   * - Level
     - Largest difference in port slack, any mode, slow and fast
   * - ``cqd_lane``
     - 0.7 ps (``ret_valid`` setup, slow)
   * - ``cqd_bank``
     - 0.5 ps (``alloc_credit`` hold, fast)
   * - ``cqd_top``
     - 0.1 ps

The flow's reference pin is the register nearest the mean, which accounts for
these fractions. A first version subtracted the early arrival from output
budgets. That read 28.8 ps less slack on every lane output than the flow,
because the timer takes the late arrival of a reference pin for max delays.
The script now does the same.

Top views older than the top's layout
-------------------------------------

The first run of the script on the top reported the top's parasitics as not
matching its routed layout::

    [WARNING STA-1648] build/cqd_top/cqd_top_slow.spef line 139147, instance hold9092:A not found.
    Found 6227 partially unannotated drivers.

The top had been laid out again after its abstract, timing views and
parasitics were written, and the hand-off folder of the top was empty. A
whole ``make handoff`` rewrites these views from the new layout through its
dependencies. For the trial we wrote them again from the final database in a
scratch folder, with the layout flow's own abstract and timing model scripts.
The constraint script now stops when the parasitics leave any driver partly
annotated, so it cannot measure arrivals on a stale extraction.

Missing descriptions
--------------------

The folder said nothing about itself. The scan chain description gave only
the first and last flop of each chain, and the memory test's register map
was not there at all. ``make handoff`` now copies the integration notes as
``README.rst`` and the interface specification beside them.
``scripts/scan_description.py`` follows every chain through the routed
netlists and writes its whole flop order, after checking each chain against
its level's stitching. ``scripts/ring_map.py`` writes the memory test's
registers and fail bits as two CSV files, and the same tables into the
interface specification.

Supply pins
-----------

Our first floorplan ran chip M9 straps on the block's 8 um pitch, so that
each would lie on one of the block's M9 supply pins. The grid generator left
every strap out over the block::

    supply pins: 86 M9 pins of the block, 0 under a chip strap of their net

The abstract obstructs M9 over the whole block apart from the pins, and the
generator keeps a core grid off a block in any case (a copy of the abstract
without the M9 obstruction gave the same result). The block is meant to be
joined from above. With Pad straps every 20 um over the block and a macro
grid that drops V9 vias onto its pins, every pin was reached::

    supply pins: 2 nets, 86 M9 pins of the block, 86 with a via from a Pad strap of their net

The integration notes now say so, in place of "joins it on M9".

Port timing
-----------

The chip session reads the top's timing view inside a wrapper with the same
ports and the top's hand-off constraints. The netlist session reads the
top's hand-off netlist and parasitics with the partitions' timing views.
Worst slack in function mode (memory test mode reads the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - Timing view setup / hold (ps)
     - Netlist setup / hold (ps)
     - Largest hold gap (ps)
   * - slow
     - +72.9 / +58.7
     - +72.1 / +36.0
     - +23.8 at ``rr_in_valid``
   * - fast
     - +254.2 / +20.4
     - +254.7 / +9.2
     - +11.9 at ``rr_in_valid``

Setup agrees within 15 ps on every port that meets a register, and the view
is the more pessimistic on the ring write outputs. The view reads more hold
slack than the netlist at the inputs, most at the register ring's, and the
integration notes ask for hold at the block's pins to be closed flat. The
view is of function mode, so ``mbist_mode`` has no arcs and ``scan_in`` no
hold check in it, and test modes are timed on the netlist. ``rst_n`` reads
up to 267 ps more slack in the view, because its bound ignores clock latency
while the view's arcs hold the latency inside the block. Two lines of the top's constraints name the top's own
registers and only warn when the view stands in for the netlist.

Timed on their own netlists and parasitics with their hand-off constraints,
the partitions meet every budget. The lane's worst port is ``alloc_grant_bank``
at +26.7 ps setup (slow) and the bank's is ``rw_ready`` at +39.9 ps.

GDS
---

::

    top cell cqd_top: 349.056 by 254.880 um from (0.000, 0.000), abstract 349.056 by 254.880 um
    pins: 1689 in the abstract with 1773 rectangles, 0 without a pin shape, 0 without a label
    cqd_lane: 4 placed, with layout
    cqd_bank: 1 placed, with layout
    cells without layout: fakeram_256x64, fakeregfile_128x64, fakeregfile_32x46

The three empty cells are the kit's SRAMs, which the chip streams in.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Constraints
     - the flow's files, needing the sign-off installation
     - 27 files standing alone, port slack within 0.7 ps of the flow
   * - Scan description
     - first and last flop of 108 chains
     - flop order of all 43,633 flops, traced and checked
   * - Memory test register map
     - none
     - 7 fields and 28 fail bits with die places, CSV and interface
   * - Description of the hand-off
     - none
     - integration notes and interface specification
   * - Supply join in the test die
     - 0 of 86 pins (chip M9)
     - 86 of 86 pins (Pad and V9)
   * - Top views against the final layout
     - 6227 drivers partly annotated
     - written again, and the constraint script checks it

Not done or not checked
-----------------------

``make handoff`` was not run as one command in the build of the first trial. Its
dependencies would have laid out again whatever had changed since, so the
hand-off was written by its recipe from the final layouts, with the top's
views from the scratch folder. The test die was not routed, so the signal
pins were placed but not reached, and no DRC or LVS ran on it. The timing
views of the test modes and the hold gap of the views are left as they are,
since the layout flow writes them. The scan chains were not shifted in the trial.

On the release layouts
----------------------

The clean sign-off run (commit 6219368) wrote the hand-off with ``make
handoff`` as part of ``make signoff``, and ``tests/handoff/run_trial.sh`` ran
on it again from a bare folder in 3 minutes 45 seconds::

    supply pins: 2 nets, 86 M9 pins of the block, 86 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 349.056 by 254.880 um from (0.000, 0.000), abstract 349.056 by 254.880 um
    pins: 1689 in the abstract with 1773 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    cqd_bank_func_slow: 40 ports, worst setup 59.1 ps (rw_ready), worst hold 39.3 ps (rec_data)
    cqd_lane_func_slow: 38 ports, worst setup 54.5 ps (alloc_enq_bank), worst hold 57.8 ps (occ_index)
    port timing: no negative slack

The chip's view of the block's ports agreed with the block's netlist within
18.9 ps of hold at the slow corner (``rr_in_valid``) and 9.9 ps at the fast
one, the views being the more optimistic, as noted above. ``mbist_mode`` is
timed in the netlist but has no arc in the views.

On the layouts of release 1.1
-----------------------------

The clean run of release 1.1 (commit 7e89a70, outline without port-buffer
rows) wrote the hand-off as part of ``make signoff``, now with
``spare_cells.csv``, and ``tests/handoff/run_trial.sh`` ran on it again from a
bare folder::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.088 by 228.960 um from (0.000, 0.000), abstract 317.088 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    cqd_bank_func_slow: 40 ports, worst setup 90.7 ps (rw_ready), worst hold 14.3 ps (rec_data)
    cqd_lane_func_slow: 38 ports, worst setup 61.4 ps (alloc_enq_bank), worst hold 32.1 ps (occ_level)
    port timing: no negative slack

The supply pins are 82 now, the M9 straps of the narrower die and the ring
in its margin. The block's netlist reads the thinnest hold at the block's
pins at ``cpl3_data`` at the fast corner, +5.1 ps, where the completion pins
now lead straight into the lane's port buffer. The views read up to 21.2 ps
more hold slack than the netlist (``rw1_valid``, slow), as before. The
partitions' worst hold against their budgets is now on the register-fed
inputs (``rec_entry`` +7.4 ps and ``occ_level`` +7.9 ps at the fast corner),
which keep their budget's hold alone since this release.

After the change of the partition clock branches
------------------------------------------------

The clean run at commit ``ac78b46`` (run record Partition clock branches)
wrote the hand-off again, and ``tests/handoff/run_trial.sh`` ran on it from a
bare folder in 3 minutes 25 seconds::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.088 by 228.960 um from (0.000, 0.000), abstract 317.088 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     289.0 rw2_ready          19.6 rr_in_data        293.2 rw2_ready          10.5 rr_in_data     +175.6 rst_n            +11.2 rw1_valid
    func   slow       47     134.7 rw3_ready          54.0 rr_in_data        147.3 rw3_ready          38.1 rr_in_data     +291.0 rst_n            +20.9 rw2_ready
    cqd_bank_func_fast: 40 ports, worst setup 233.3 ps (rw_ready), worst hold 7.4 ps (rec_entry)
    cqd_lane_func_fast: 38 ports, worst setup 121.0 ps (alloc_enq_bank), worst hold 7.9 ps (occ_level)
    port timing: no negative slack

The columns of the two ``func`` lines are those of the table above: mode,
corner, ports, the chip's worst setup and hold, the netlist's, and the
largest gaps between the two. The block's netlist now reads its thinnest
hold at ``rr_in_data``, +10.5 ps at the fast corner, where it read +5.1 ps at
``cpl3_data`` before the change: the lanes' registers now stand a little
ahead of the top's instead of behind them. The partitions' figures are
unchanged, as their layouts are.

With the coupling estimate in the layout
----------------------------------------

The clean run at commit ``dabae9d`` (run record Coupling) wrote the
hand-off again, and ``tests/handoff/run_trial.sh`` ran on it from a bare
folder in 3 minutes 55 seconds::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.088 by 228.960 um from (0.000, 0.000), abstract 317.088 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     274.6 rw3_ready          23.1 rr_in_data        278.6 rw3_ready          15.7 rr_in_data     +190.5 rst_n            +12.0 rr_out_addr
    func   slow       47      90.2 rw3_ready          65.9 rr_in_data        101.3 rw3_ready          48.4 rr_in_data     +315.0 rst_n            +22.4 rw3_ready
    cqd_bank_func_fast: 40 ports, worst setup 211.6 ps (rw_ready), worst hold 31.0 ps (rec_entry)
    cqd_lane_func_fast: 38 ports, worst setup 129.3 ps (alloc_enq_bank), worst hold 30.9 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is now 90.2 ps at the slow corner
(``rw3_ready``, 134.7 ps before), and its thinnest hold +15.7 ps in the
netlist at ``rr_in_data``. The partitions' worst hold against their budgets
rose from about 7.5 ps to 31 ps. We take it that the hold repair with
coupling delayed those inputs further, and did not trace it.

With delay cells in the lane's hold repair
------------------------------------------

The clean run at commit ``5ceb8f6`` (run record Delay cells for hold) wrote
the hand-off again, and ``tests/handoff/run_trial.sh`` ran on it from a bare
folder in 3 minutes 42 seconds::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.088 by 228.960 um from (0.000, 0.000), abstract 317.088 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     267.6 rw3_ready          27.4 rr_in_data        272.9 rw3_ready          18.0 rr_in_data     +182.9 rst_n            +11.6 rr_out_write
    func   slow       47      78.3 rw3_ready          70.5 rr_in_data         92.9 rw3_ready          53.8 rr_in_data     +305.3 rst_n            +22.7 rw2_ready
    cqd_bank_func_fast: 40 ports, worst setup 211.6 ps (rw_ready), worst hold 31.0 ps (rec_entry)
    cqd_lane_func_fast: 38 ports, worst setup 128.3 ps (alloc_enq_bank), worst hold 30.4 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is 78.3 ps at the slow corner
(``rw3_ready``, 90.2 ps before) and its thinnest hold +18.0 ps in the
netlist at ``rr_in_data`` (15.7 ps before). The lane's worst hold against
its budgets is 30.4 ps (30.9 ps before).

With 4 ps at the bank's tree stage
----------------------------------

The clean run at commit ``af7017a`` (run record Hold margin of the bank's
tree stage) wrote the hand-off again, and ``tests/handoff/run_trial.sh`` ran
on it from a bare folder in 3 minutes 42 seconds::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.088 by 228.960 um from (0.000, 0.000), abstract 317.088 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     271.4 rw2_ready          24.5 rr_in_write       276.1 rw2_ready          15.4 rr_in_write    +175.9 rst_n            +12.3 rr_out_write
    func   slow       47      99.4 rw2_ready          66.9 rr_in_write       114.8 rw2_ready          50.8 rr_in_write    +291.1 rst_n            +23.5 rw2_ready
    cqd_bank_func_fast: 40 ports, worst setup 217.3 ps (rw_ready), worst hold 31.8 ps (rec_entry)
    cqd_lane_func_fast: 38 ports, worst setup 128.3 ps (alloc_enq_bank), worst hold 30.4 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is 99.4 ps at the slow corner
(``rw2_ready``, 78.3 ps at ``rw3_ready`` before) and its thinnest hold
+15.4 ps in the netlist at ``rr_in_write`` (18.0 ps at ``rr_in_data``
before). The bank's worst setup against its budgets is 64.3 ps at the slow
corner and its worst hold 31.8 ps at the fast one.

Release 1.2
-----------

The clean run at commit ``a43e6ed`` (run record Round-robin grants,
whole-word forwarding and shift hold) wrote the hand-off again. The lines
first recorded here for it do not match that hand-off. Run again on it,
``tests/handoff/run_trial.sh`` gave::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.520 by 228.960 um from (0.000, 0.000), abstract 317.520 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     262.9 rw3_ready          23.2 rr_in_data        267.1 rw3_ready          15.5 rr_in_data     +214.6 rst_n            +12.0 rw2_ready
    func   slow       47      93.2 rw3_ready          64.7 rr_in_data        107.5 rw3_ready          46.6 rr_in_data     +355.4 rst_n            +27.3 db_ring
    cqd_bank_func_slow: 40 ports, worst setup 45.0 ps (rw_ready), worst hold 79.3 ps (rec_valid)
    cqd_lane_func_fast: 38 ports, worst setup 123.5 ps (alloc_enq_bank), worst hold 31.2 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is 93.2 ps in the chip's view at the
slow corner (``rw3_ready``) and its thinnest hold +15.5 ps in the netlist
at ``rr_in_data``. The bank's worst setup against its budgets is 45.0 ps at
the slow corner.

After the allocator's rounds
----------------------------

The clean run at commit ``4299eee`` (run record Grants beside traffic to
several banks), with a new top and the partitions of ``a43e6ed``, wrote
the hand-off again, and ``tests/handoff/run_trial.sh`` ran on it from a
bare folder and ended with exit 0::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.520 by 228.960 um from (0.000, 0.000), abstract 317.520 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     258.8 rw3_ready          29.7 rr_in_data        262.8 rw3_ready          20.3 rr_in_data     +201.5 rst_n            +12.2 rr_out_write
    func   slow       47      84.6 rw3_ready          74.7 rr_in_addr         97.4 rw3_ready          58.6 rr_in_addr     +336.5 rst_n            +23.2 rr_out_write
    cqd_bank_func_slow: 40 ports, worst setup 45.0 ps (rw_ready), worst hold 79.3 ps (rec_valid)
    cqd_lane_func_fast: 38 ports, worst setup 123.5 ps (alloc_enq_bank), worst hold 31.2 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is 84.6 ps in the chip's view at the
slow corner (``rw3_ready``, 93.2 ps before) and its thinnest hold +20.3 ps
in the netlist at ``rr_in_data`` (+15.5 ps before). The partitions' lines
are those of ``a43e6ed``, whose views did not change.

After the owed grants
---------------------

The clean run at commit ``f9b8733`` (run record Owed grants), with a new
top and the partitions of ``a43e6ed``, wrote the hand-off again, and
``tests/handoff/run_trial.sh`` ran on it from a bare folder and ended with
exit 0 in 3m15s::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    chip floorplan: die 520.0 by 400.0 um, block at (80.028, 70.2), 53 ports
    top cell cqd_top: 317.520 by 228.960 um from (0.000, 0.000), abstract 317.520 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     252.3 rw3_ready          27.6 rr_in_addr        257.8 rw3_ready          18.0 rr_in_addr     +193.3 rst_n            +11.2 rr_out_write
    func   slow       47      78.2 rw3_ready          70.1 rr_in_addr         92.9 rw3_ready          52.8 rr_in_addr     +327.0 rst_n            +22.7 rw3_ready
    cqd_bank_func_slow: 40 ports, worst setup 45.0 ps (rw_ready), worst hold 79.3 ps (rec_valid)
    cqd_lane_func_fast: 38 ports, worst setup 123.5 ps (alloc_enq_bank), worst hold 31.2 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is 78.2 ps in the chip's view at the
slow corner (``rw3_ready``, 84.6 ps before) and its thinnest hold +18.0 ps
in the netlist at ``rr_in_addr`` (+20.3 ps at ``rr_in_data`` before). The
partitions' lines are those of ``a43e6ed``.

After the acceptance debts
--------------------------

The clean run at commit ``a7512ea`` (run record Accept debts), with a new
top and the partitions laid out again from the inputs of ``a43e6ed``, wrote
the hand-off again, and ``tests/handoff/run_trial.sh`` ran on it from a bare
folder and ended with exit 0 in 5m54s, beside the clean run's own checks::

    supply pins: 2 nets, 82 M9 pins of the block, 82 with a via from a Pad strap of their net
    top cell cqd_top: 317.520 by 228.960 um from (0.000, 0.000), abstract 317.520 by 228.960 um
    pins: 1689 in the abstract with 1769 rectangles, 0 without a pin shape, 0 without a label
    gds check: PASS
    func   fast       47     254.5 rw3_ready          28.5 rr_in_data        260.1 rw3_ready          18.5 rr_in_data     +194.0 rst_n            +12.1 rr_out_write
    func   slow       47      76.8 rw3_ready          71.3 rr_in_data         91.7 rw3_ready          53.8 rr_in_data     +326.4 rst_n            +22.8 rr_out_write
    cqd_bank_func_slow: 40 ports, worst setup 45.0 ps (rw_ready), worst hold 79.3 ps (rec_valid)
    cqd_lane_func_fast: 38 ports, worst setup 123.5 ps (alloc_enq_bank), worst hold 31.2 ps (scan_out)
    port timing: no negative slack

The block's worst setup at its pins is 76.8 ps in the chip's view at the
slow corner (``rw3_ready``, 78.2 ps before) and its thinnest hold +18.5 ps
in the netlist at ``rr_in_data`` (+18.0 ps at ``rr_in_addr`` before). The
partitions' lines are those of ``a43e6ed``.
