Runs
====

Every run that decided something has a record here, with its layout picture
under ``images/``. Slack is at SS (0.63 V, 100 C) for setup and FF for hold,
with 5% OCV and the specification's uncertainty, in ps. Before the clock tree
the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
   * - `r01 <r01_first_placement.rst>`_
     - 1b131ad
     - global placement
     - -44
     - -363
     - not run
     - 0
     - not run
     - die 52,663, cells 26,434
   * - `r02 <r02_synthesis_margin.rst>`_
     - 53f9aaa
     - global placement
     - 0.0
     - 0.0
     - not run
     - 0
     - not run
     - die 52,838, cells 26,443
   * - `r03 <r03_first_route.rst>`_
     - fbfc119
     - detailed route, fill, GDS
     - 0.0 (flow's timing)
     - 0.0
     - +4.8 (FF)
     - 0
     - 0 (router); decks not run
     - die 52,838, cells 27,240
