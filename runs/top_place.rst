Top placement with the tile's placed views
==========================================

The top was synthesized and placed at full size with the eight tiles as
hardened blocks, timed by the SS and FF views written from the placed tile
(``make tile-views``, see the tile placement record). Those views come from a
tile with ideal clocks and estimated wires, so every figure here that crosses
a tile pin is an estimate. Run: ``make top-ci`` from an empty top build, at
the commit that adds this record.

Floorplan
---------

========================  =====================================================
item                      value
========================  =====================================================
tile                      108.432 um x 73.200 um, lower row R0, upper row MY
column step, row step     116.208 um, 81.168 um
channels                  7.776 um between columns, 7.968 um between rows
die                       487.080 um x 231.660 um
east and north margins    10.020 um, 2.268 um
SRAMs                     eight ``fakeram_256x64`` in the south strip, two under each column
========================  =====================================================

The pin registers of every element, ``bsum_in`` and ``bsum_out`` pin sit in
fences next to their pins, found by connectivity. In the first placement they
drifted up to 300 um away, and the port budgets then did not hold.

Timing at SS
------------

Ideal clocks, 5% derates, 10% on the SRAM's typical-only view, 30 ps setup
uncertainty, port budgets from the mean clock arrival.

=====================================================  ==========
path                                                   slack
=====================================================  ==========
tile 3 to tile 4 (``bsum_in_odd``, 714 ps setup in the view)   +75.1 ps
SRAM address (``feeder_7.sample_count`` to ``addr_in``)        +76.9 ps
``tile_7`` ``bsum_out`` to the output transit stage            +111.1 ps
tile 0 to tile 1                                               +113.4 ps
input transit stage to ``tile_0`` ``bsum_in``                  +125.0 ps
``ring_busy`` into the tiles (bounded crossing)                +156.7 ps
=====================================================  ==========

Setup WNS is +75.1 ps and TNS 0 on ``clk_core`` in ``func``. The worst slew
is 233.8 ps of 315 on ``tile_0/ft_ring_in_in``; no slew, capacitance or
fan-out limit is broken. With the tile as a black box (no Liberty) repair
could not drive 317 tile pins and left 321 slew violations; with the views it
found 104 and mended all of them. At the fast corner the worst hold slack is
-4.1 ps on ``elem_data`` into the pin registers, before any clock tree or hold
repair.

Cells
-----

=====================================  ========
kind                                   count
=====================================  ========
cells after synthesis (top's own)      23,044
registers                              10,249
standard cells after placement         36,242
of them timing-repair buffers          12,934
tap cells                              5,189
macros (8 tiles, 8 SRAMs)              16
utilization                            67%
=====================================  ========

The repair buffers sit mostly on the four cascade links and the lane buses,
which run up to 690 um and are timed with the platform's average wire RC.
They take the placed count past the 32,000-cell ceiling of the top's limits.
Routing those nets on M6 and M7 with their own RC is the next step to cut
them.

Checks
------

``make top-check`` passed 17,203 checks (channel widths, orientations, facing
pins on one track, SRAM positions, south pin order, supply mesh).
``make top-faults`` refused each of eight planted faults with its own message
and passed the clean stand-in. ``make top-early`` gave SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing.

Not run: clock tree, routing, hold repair; the tile's scan outputs have no
timing arcs yet, so ``scan_out`` is untimed.

.. image:: pictures/top_place.png
