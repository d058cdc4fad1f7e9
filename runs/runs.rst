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
   * - tile_route
     - tile
     - ``a77eeec``
     - final, whole sign-off (OPEN on the record alone, which was then written)
     - +33.6 ps (sign-off)
     - 0
     - +7.6 ps at FF (sign-off)
     - none
     - 0 router markers, sign-off drc passes
     - 7,786 um2 die, 3,871.7 um2 cells, 53%
   * - top_route
     - top
     - ``a0cf84a``
     - final and GDS, sign-off slack and electrical groups
     - +58.8 ps (sign-off)
     - 0
     - +2.8 ps (sign-off)
     - none short of tracks
     - 0 router markers, deck not run
     - 483.624 x 229.770 um, 30,919 cells
   * - top_scan
     - top
     - ``750c13d``
     - final and GDS with the top's own chains, sign-off layout groups but DRC
     - +25.3 ps (sign-off)
     - 0
     - +4.9 ps at FF (sign-off)
     - none short of tracks
     - 0 router markers, deck not finished
     - 31,224 cells
   * - top_scan
     - top
     - ``b536bdf``
     - final and GDS, middle channel kept clear, whole sign-off (FAIL: DRC, IR, levels, record)
     - +72.1 ps (sign-off)
     - 0
     - +6.5 ps at FF (sign-off)
     - none short of tracks
     - 0 router markers; sign-off DRC 476 M6.W.2 and 2 V0.M1.AUX.3
     - 31,292 cells
   * - flat_timing
     - both
     - ``b536bdf``
     - flat timing of the routed top with the routed tiles
     - +26.6 ps (flat)
     - 0
     - +7.7 ps at FF (flat)
     - -
     - -
     - -
   * - scan_sim
     - both
     - ``b536bdf``
     - scan shift simulation of the routed netlists
     - -
     - -
     - -
     - -
     - -
     - 10 of 10 chip chains and 5 of 5 tile chains shift
   * - tile_route
     - tile
     - ``6e20d98``
     - final, routed from M2, whole sign-off (PASS)
     - +32.1 ps (sign-off)
     - 0
     - +9.3 ps at FF (sign-off)
     - none
     - 0 router markers, sign-off drc passes (three draws of windows)
     - 3,871.7 um2 cells
   * - top_close
     - top
     - ``7b7e951``
     - final and GDS, 5 um mesh, whole sign-off with ``--record`` (FAIL: electrical)
     - sign-off slack passes
     - 0
     - sign-off slack passes
     - none short of tracks
     - 0 router markers, sign-off drc passes
     - -
   * - top_close
     - top
     - ``4195bbd``
     - final and GDS, scan enable slew repaired, whole sign-off with ``--record`` (PASS)
     - +45.3 ps (sign-off)
     - 0
     - +5.7 ps at FF (sign-off)
     - none short of tracks
     - 0 router markers, sign-off drc passes
     - 31,433 cells
   * - flat_timing
     - both
     - ``4195bbd``
     - flat timing of the routed top with the routed tiles
     - +13.9 ps (flat)
     - 0
     - +9.2 ps at FF (flat)
     - -
     - -
     - -
   * - scan_sim
     - both
     - ``4195bbd``
     - scan shift simulation of the routed netlists
     - -
     - -
     - -
     - -
     - -
     - 10 of 10 chip chains and 5 of 5 tile chains shift
   * - top_close
     - both
     - ``76ce1b4``
     - clean checkout: both levels from the RTL, whole sign-off of each (PASS, record judged)
     - +45.3 ps (sign-off)
     - 0
     - +5.7 ps at FF (sign-off)
     - none short of tracks
     - 0 router markers, sign-off drc passes
     - same layout as ``4195bbd``
   * - power_window
     - both
     - ``ebd2821``
     - power and IR drop on the mission window of the workload
     - -
     - -
     - -
     - -
     - -
     - tile 16.34 mW, 0.68%; top 213.6 mW, 1.55% / 1.92%
   * - release
     - both
     - ``da30429``
     - clean checkout: ``make signoff`` in one piece, release bars, hand-off views
     - +45.3 ps (sign-off)
     - 0
     - +5.7 ps at FF (sign-off)
     - none short of tracks
     - 0 router markers, sign-off drc passes
     - tile 7,786.2 um2, top 111,122 um2 (outline goals met)
   * - eco
     - tile
     - ``9efa478``
     - ECO on release 1.0's routed tile, whole sign-off of the release 1.1 tile (PASS)
     - +32.1 ps (sign-off)
     - 0
     - +9.3 ps at FF (sign-off)
     - none (13 nets routed anew)
     - 0 router markers, sign-off drc passes
     - 6 cells added, 0 moved; 3,872.5 um2 of cells
   * - release (1.1)
     - both
     - ``85c1d88``
     - clean checkout: ``make signoff`` of release 1.1 in one piece, release bars, hand-off views
     - +45.3 ps (sign-off)
     - 0
     - +5.7 ps at FF (sign-off)
     - none (the ECO's 13 nets)
     - 0 router markers, sign-off drc passes
     - tile 7,786.2 um2, top 111,122 um2 (outline goals met)
   * - power (fold)
     - both
     - ``f7f7471``
     - layouts of the folded source; whole tile sign-off, top power and drop
     - +37.7 ps (tile, sign-off)
     - 0
     - +4.0 ps at FF (tile, sign-off)
     - none
     - tile drc passes
     - tile 16.62 mW, top 215.38 mW; the split before any change
   * - power (A)
     - tile
     - ``5b2cef9``
     - routed; sign-off power and slack
     - +45.0 ps
     - 0
     - +4.4 ps at FF
     - none
     - -
     - circular window and scan_out budget: 14.69 mW
   * - power (C)
     - tile
     - ``1a9943e``
     - routed; sign-off power and slack
     - +27.3 ps
     - 0
     - +7.4 ps at FF
     - none
     - -
     - clock tree sized to its loads: 14.23 mW
   * - power (B3, CB)
     - tile
     - ``1a9943e`` with recovery
     - routed; sign-off power and slack
     - +20.8 / +27.3 ps
     - 0
     - +4.8 / +7.8 ps at FF
     - none
     - -
     - recovery: 14.32 mW on A's tree, 14.23 mW on C's (nothing recovered); dropped
   * - trial (1.2)
     - both
     - ``e24bcad``
     - both levels routed with spares; whole tile sign-off, top sign-off
       without drc, gatesim and power, flat timing, scan budget
     - tile +36.2 ps, top +55.4 ps, flat +30.8 ps
     - 0
     - tile +9.8 ps, top +8.1 ps, flat +10.1 ps at FF
     - none
     - tile drc passes
     - tile 14.11 mW, top 195.33 mW; figures recorded in runs/signoff.csv
   * - release (1.2)
     - both
     - ``31b4524``
     - clean clone: ``make signoff`` (after the record figures), release bars, hand-off views
     - tile +39.9 ps, top +51.1 ps, flat +22.6 ps (sign-off, flat)
     - 0
     - tile +8.7 ps, top +8.6 ps, flat +8.9 ps at FF
     - none
     - 0 router markers, sign-off drc passes at both levels
     - tile 14.07 mW, chip 195.5 mW; 50.7% placed with the spares
   * - rebuild (1.2)
     - both
     - ``af27c1d``, views check at ``3fd00e2``
     - clean clone: ``make signoff`` with the placed top's power and drop
       check before the top's tree; release bars pass at both levels; views
       check on the same build
     - tile +39.9 ps, top +51.1 ps, flat +22.6 ps (sign-off, flat)
     - 0
     - tile +8.7 ps, top +8.6 ps, flat +8.9 ps at FF
     - none
     - databases equal to release 1.2's (final DEF SHA-256 at both levels)
     - placed top 194.97 mW with tiles at goal, drop VDD 1.60% / VSS 1.57%
   * - rebuild (1.2), replaced machine
     - both
     - ``62bbc8b``
     - clean clone on a replaced build machine: ``make signoff`` in 39
       minutes; release bars pass at both levels (13 and 26 minutes)
     - tile +39.9 ps, top +51.1 ps, flat +22.6 ps (sign-off, flat)
     - 0
     - tile +8.7 ps, top +8.6 ps, flat +8.9 ps at FF
     - none
     - sign-off drc passes at both levels; placed top's VSS drop map equal
       to the recorded one
     - tile 14.07 mW, chip 195.5 mW; placed top 194.97 mW, drop VDD 1.60% /
       VSS 1.57%
   * - eco_1.3, release (1.3)
     - both
     - ``11f9ad8`` pulled to ``7b82e70``; ``7b82e70``
     - clean clones: ``make signoff`` (release 1.2's levels, the ECO, sign-off
       of ``ttd_tile`` and ``cuanza_ttd_eco``, own checks, hand-off); release
       bars of both levels
     - tile +39.9 ps, top +51.1 ps, flat +22.6 ps (sign-off, flat)
     - 0
     - tile +8.7 ps, top +8.6 ps, flat +8.9 ps at FF
     - none
     - sign-off drc passes at both levels; no new marker in the ECO's 27
       windows; 0 router markers on the 20 changed nets
     - tile 14.07 mW, chip 195.5 mW; 0 cells added, removed, moved or resized,
       20 nets rerouted
