Firebug-CQD integration notes
=============================

The block is delivered as one hard macro, ``cqd_top``, 317.520 um by
228.960 um, with the four lanes and the bank partition inside it as hardened
blocks. ``make handoff`` writes the hand-off to ``build/handoff``: a folder
for each level, the scan chain description and the memory test's register
map. These notes go with it as ``README.rst``, together with the interface
specification as ``interface.rst``.

To place and route the chip around the block, the chip needs the ``cqd_top``
folder's GDS, abstract and timing views, the scan chain description and the
register map. The netlists, parasitics and the partitions' folders are for
timing the block flat inside the chip, and for debug.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Used for
   * - ``cqd_top/cqd_top.gds``
     - layout, with the partitions' GDS merged in
     - chip GDS. The kit's SRAMs have no layout, so their three cells are
       empty and the chip must stream them in.
   * - ``cqd_top/cqd_top.lef``
     - abstract: size, pins, obstructions and the supply pins on M9
     - chip floorplan and routing
   * - ``cqd_top/cqd_top_{slow,typical,fast}.lib``
     - timing views of function mode, one corner each
     - chip timing before the block is timed flat
   * - ``cqd_top/constraints/cqd_top_{mode}_{corner}.sdc``
     - the block's constraints in ``func``, ``mbist`` and ``shift`` at each
       corner, every port budget given as a figure
     - the budgets at the block's pins, and timing of the block's netlist
   * - ``cqd_top/cqd_top.v``, ``cqd_top_{corner}.spef``
     - routed netlist with the partitions as instances of ``cqd_lane`` and
       ``cqd_bank``, and parasitics of the top's own wires
     - flat timing
   * - ``cqd_lane/``, ``cqd_bank/``
     - the same set of views for each partition
     - flat timing and debug
   * - ``scan_chains.txt``
     - every scan chain with its ends, clock, length and flop order
     - test pattern generation
   * - ``memory_test_registers.csv``, ``memory_test_macros.csv``
     - the registers of the memory test, and each fail bit's macro and place
     - memory test and failure analysis

Everything is built with the ASAP7 kit, whose technology LEF, cell LEFs,
Liberty files (LVT and SLVT) and SRAM views (``fakeregfile_128x64``,
``fakeregfile_32x46``, ``fakeram_256x64``) the chip reads beside these.

For flat timing we read the top's netlist with the two partition netlists,
the top's parasitics first, and then the lane's parasitics once for each copy
(``read_spef -path u_laneN``) and the bank's for ``u_bank``. The timing views
of the partitions are only needed to time the top's netlist alone.

Constraints
-----------

The hand-off constraints are written from the flow's own constraints by
``scripts/handoff_constraints.tcl``. Every budget of the flow counts from the
mean clock arrival at the level's registers. The script measures that
arrival on the routed layout, in each mode and at each corner, and writes the
budget plus the arrival as a plain input or output delay. Each file lists the
arrivals it used at its head. For example, in the current layout the top's
registers take ``clk`` 314.2 ps after the pin (late arrival, slow corner), so
the 400 ps budget of the completion inputs becomes an input delay of
714.2 ps.
On every port this gives the same slack as the flow's constraints to within
1 ps.

Because the arrival differs between corners, there is one file for each
corner, and a timing session reads the file of the corner it has loaded. Two
lines of the top's files name the top's own registers
(``u_reset.test_mode*``), so a session that reads them with the block's
timing view in place of its netlist warns that these are missing and goes
on.

Placement and power
-------------------

Completions enter on the west edge beside their lanes, ring writes and
doorbells leave and enter on the east edge, clocks, resets and the register
ring are on the north edge over the column, and the test pins are on the
south edge under the column (Firebug-CQD specification, section Block pins).
The completion, ring write and doorbell pins lead straight into the
partitions' own port buffers, 2.2 um inside the die edge, so the chip's
drivers and loads on them must be those of the Port budgets document. The
block uses M1 to M7 for signals and M8 and M9 for its own mesh of 0.6 um
straps every 8 um.

The supply pins are the M9 straps over the whole height and the M9 sides of
a supply ring in the die margin, 82 pins of ``VDD`` and ``VSS`` in all. The
ring's M8 sides join the straps over the bank partition, which no M8 strap
of the top crosses. The abstract obstructs M9 over the whole block apart
from these pins, so the chip cannot run M9 of its own across the block. The
chip joins the pins from the Pad layer with V9 vias. In the hand-off trial,
Pad straps every 20 um reached all 82 pins.

Static drop inside the block is within 1% in each partition and 2% at the
top, fed from every M9 strap, and the chip's own bumps and straps come on top
of that. Power is about 230 mW at 1 GHz with the workload's activity, most of
it the SRAMs' estimates.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 250 MHz, asynchronous to it.
Both trees are built inside the block, so the chip drives each clock pin
from a balanced point of its own tree. The resets, the modes and the rules
for ``mbist_mode`` are in the Firebug-CQD interface, sections Resets, Memory
test and Test features. ``mbist_mode`` and ``scan_en`` are static pins,
changed only while ``rst_n`` is low.

Port budgets
------------

The chip must meet the input and output delays of the Port budgets document
at the block's pins, against the clock at the block's registers. The
constraints above give them as figures at each corner. The register ring has
1.6 ns on each side.

The timing views describe function mode, where ``mbist_mode`` and
``scan_en`` are held, so these two pins have no arcs and ``scan_in`` has no
hold check. Test modes are timed on the netlist with the hand-off
constraints. The views also read more hold slack than the netlist with its
parasitics at some inputs, by up to 24 ps at the register ring's inputs at
the slow corner and 12 ps at the fast corner, so hold at the block's pins is
closed in flat timing.

Spare cells
-----------

Every level carries spare cells for a metal-only change on the base layers
of this release. ``spare_cells.csv`` lists them, one line for each spare in
each place, with its level, instance name (``spare_KIND_N``, for example
``spare_nand2_12``), cell, lower left corner and orientation in the level,
and its instance path and lower left corner on the ``cqd_top`` die. A lane
spare therefore has four lines, one for each of ``u_lane0`` to ``u_lane3``,
and a change to the lane is made in all four copies, since they share one
layout. The spares stand in groups of 16 (inverters, buffers, NAND2, NOR2,
AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2 and one ``DFFHQNx1`` flop) on a
regular grid over each level's own rows, with every input tied low by the
group's own ``TIELOx1`` (net ``spare_low_N``) and the outputs left open. The
flop's clock pin is on a leaf of the ``clk`` tree, so a change that uses it
wires only D and QN. The spare flops are on no scan chain and are not in
``scan_chains.txt``. To use a spare, a change lifts the inputs it needs off
the tie net, wires them and the output to the function nets in the metal and
via layers, and leaves the other inputs tied.

Memory test and scan
--------------------

The memory test is started and read over the register ring: ``BIST_CTRL``,
``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` at node 0, with one fail bit
for each of the 28 macros. A full test takes 2,565 ``clk`` cycles. The
Firebug-CQD interface, section Memory test, has the rules and the generated
register map. ``memory_test_registers.csv`` holds the same registers and
``memory_test_macros.csv`` gives each fail bit's macro, its instance path in
the hand-off netlists, its partition copy and the lower left corner of the
macro on the ``cqd_top`` die.

The block has 108 scan chains, ``scan_in[K]`` to ``scan_out[K]``, of at most
430 flops, shifted at 100 MHz with ``scan_en`` = 1 and ``mbist_mode`` = 0.
Chains 0 to 55 are the lanes' 14 each, 56 to 103 the bank's and 104 to 107
the top's own. Chains 13, 27, 41, 55, 103 and 107 hold the register ring
nodes and shift on ``reg_clk``, the others on ``clk``. In shift the tester
drives each chain's pins against its own clock and ``scan_en`` against
both, as the shift mode constraints of each level give them.

``make check-scan`` shifts 170 chains over the three levels, because it
checks each level's netlist on its own: the lane's 14 chains, the bank's 48
and the top's 108, in which each partition chain is a model of its described
length. A partition's chains are thus shifted through their cells in the
partition's netlist, and as models through the top's wiring.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``scan_chains.txt`` is written by ``scripts/scan_description.py``, which
follows each chain through the routed netlists from ``scan_in[K]`` to
``scan_out[K]`` and checks it against the stitching of each level. Lines
starting with ``#`` are comments. A table comes first, one line for each
chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``scan_in``, ``scan_out``
     - the block's pins at the two ends
   * - ``clock``
     - ``clk`` or ``reg_clk``
   * - ``instance``
     - the partition copy that holds the chain, or ``cqd_top``
   * - ``chain``
     - the chain's number within that level
   * - ``length``
     - flops in the chain
   * - ``polarity``
     - ``inverting`` when ``scan_out`` gives the inverse of the bit that
       entered. Each flop passes its inverted output on, so a chain of odd
       length inverts.
   * - first and last flop
     - instance paths in the hand-off netlists

The flop order follows, a block for each chain::

    chain scan_in[0] scan_out[0] clk u_lane0 419
        1 u_lane0/u_entries.count[180][5]$_SDFF_PP0_
        2 ...
      419 u_lane0/u_entries.count[188][7]$_SDFF_PP0_
    end

Flop 1 is next to ``scan_in`` and takes the first bit shifted in. The last
flop drives ``scan_out``.

Known limits
------------

The SRAM timing and power views of the kit are typical only, so paths
through SRAMs, power and drop are estimates. The kit has no timing view of its tap
cells, so a timing session reads them as empty black boxes.
