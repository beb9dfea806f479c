Firebug-CQD integration notes
=============================

The block is delivered as one hard macro, ``cqd_top``, 349.056 um by
254.880 um, with the four lanes and the bank partition inside it as hardened
blocks. ``make handoff`` writes every view to ``build/handoff``, one folder
for each level. The chip needs only the ``cqd_top`` folder and the scan chain
description. The partitions' folders are there for flat timing and for
debug.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cqd_top.gds``
     - layout, with the partitions' GDS merged in. The kit's SRAMs have no
       layout, so their cells are empty and the chip must stream them in.
   * - ``cqd_top.lef``
     - abstract: size, pins, obstructions and the supply pins on M9
   * - ``cqd_top_{slow,typical,fast}.lib``
     - timing views, each written in a session with one corner loaded, from
       constraints without driving cells
   * - ``cqd_top.v``
     - routed netlist, the partitions as instances of ``cqd_lane`` and
       ``cqd_bank``
   * - ``cqd_top_{slow,typical,fast}.spef``
     - parasitics of the top's own wires
   * - ``constraints/``
     - the block's constraints for ``func``, ``mbist`` and ``shift``
   * - ``scan_chains.txt``
     - the scan chain description (in ``build/handoff``)

The constraints compute the port budgets from the registers' mean clock
arrival with the procedures of the sign-off command (``sdc.tcl`` of its
installation), which must be present where they are read.

Placement and power
-------------------

Completions enter on the west edge beside their lanes, ring writes and
doorbells leave and enter on the east edge, clocks, resets and the register
ring are on the north edge over the column, and the test pins are on the
south edge (``doc/plan.rst``, section Pins). The block uses M1 to M7
for signals. It has a mesh of 0.6 um M8 and M9 straps every 8 um, and the
chip's grid joins it on M9 over the whole area. Static drop inside the block
is within 1% in each partition and 2% at the top, fed from every M9 strap;
the chip's own bumps and straps come on top of that. Power is about 230 mW
at 1 GHz with the workload's activity, most of it the SRAMs' estimates.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 250 MHz, asynchronous to it.
Both trees are built inside the block, so the chip drives each clock pin
from a balanced point of its own tree. The resets, the modes and the rules
for ``mbist_mode`` are in ``doc/interface.rst``, sections Resets, Memory test
and Test features. ``mbist_mode`` and ``scan_en`` are static pins, changed
only while ``rst_n`` is low.

Port budgets
------------

The chip must meet the input and output delays of ``doc/budgets.rst`` at the
block's pins, against the clock at the block's registers. The register ring
has 1.6 ns on each side.

Memory test and scan
--------------------

The memory test is started and read over the register ring: ``BIST_CTRL``,
``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` at node 0, with one fail bit
for each of the 28 macros (``doc/interface.rst``, sections Root registers and
Memory test). A full test takes 2,565 ``clk`` cycles.

Scan has 108 chains, ``scan_in[K]`` to ``scan_out[K]``, of at most 428 flops,
shifted at 100 MHz with ``scan_en`` = 1 and ``mbist_mode`` = 0. The chain
description lists for each chain its clock, length, the partition copy that
holds it and its first and last flop. Each scan flop drives the next from its
inverted output, so a chain of odd length inverts the data.

Known limits
------------

The SRAM timing and power views of the kit are typical only, so paths
through SRAMs, power and drop are estimates. The sustained rate falls to
3.32 completions a cycle when only eight rings a bank in adjacent pairs carry
the traffic (``doc/design_review.rst``, row P5).
