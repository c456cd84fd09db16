Runs
====

Each row is one run of the flow or of the sign-off command. Setup figures
are at SS (0.63 V, 100 C) and hold figures at FF, both with 5% OCV and the
specification's uncertainty. Records of the runs that decided something are
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - ENTRIES
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 5fb036e
     - synthesis
     - 32 to 64
     - 26,591 to 49,572
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,982 to 7,786
     - `r01_entries`_
   * - r02
     - a10c9bd
     - global placement
     - 48
     - 39,433
     - +0.063
     - 0
     - not run
     - not run
     - not run
     - 6,159 (synthesis)
     - `r02_first_placement`_

.. _r01_entries: r01_entries.rst
.. _r02_first_placement: r02_first_placement.rst
