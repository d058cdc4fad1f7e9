Runs
====

One row for each run that decided something; the records beside this table
give the paths, the reports and the figures before and after. Slacks are at
the SS corner in mode ``func`` unless the row says otherwise. "-" means not
reached by that run.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - window_depth
     - tile
     - ``97ffc08``
     - synthesis at depths 4, 5, 6
     - -43.5 ps (depth 6, estimate)
     - -99.4 ps
     - -
     - -
     - -
     - 3,230.6 um2 cells (21,617)
   * - tile_place
     - tile
     - ``cc05095``
     - placement
     - +12.4 ps
     - 0
     - +16.8 ps (ideal clocks)
     - -
     - -
     - 108.432 x 73.200 um, 50.3%, 23,591 cells
   * - top_place
     - top
     - ``3455416``
     - placement
     - +75.1 ps
     - 0
     - -4.1 ps at FF (ideal clocks)
     - -
     - -
     - 487.080 x 231.660 um, 67%, 36,242 cells
   * - tile_paths
     - tile
     - ``de91f2b``
     - synthesis with both carry-save changes; the filter's was then left out
     - -17.3 ps (estimate)
     - -
     - -
     - -
     - -
     - 3,117.6 um2 cells (20,903)
   * - bench
     - both
     - ``1504136``
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
