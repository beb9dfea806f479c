Runs
====

One row for each layout run that decided something. Slack is the worst setup
slack at the slow corner in ``func`` (``mbist`` was equal in every run so far),
from the flow's own report unless the row says sign-off. Area is standard-cell
area without macros.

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
