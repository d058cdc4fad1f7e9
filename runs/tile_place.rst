Tile layout through placement
=============================

The tile is synthesized at 1.0 GHz against the slow corner (SS, 0.63 V,
100 C) with RVT and LVT cells, and laid out in five stages: floorplan, pins,
power grid, scan swap and placement. Each stage is a make target
(``make tile-floorplan`` to ``make tile-place``) that reads the previous
stage's database and writes its own DEF and database under
``build/ttd_tile/<stage>``. A stage runs again only when one of its inputs
changes. ``make tile`` runs them all, then holds the placed tile to its
floorplan targets, draws it and writes the views for the top.

Floorplan
---------

Synthesis keeps every register under its RTL name and keeps the nine clock
gates of the RTL. The floorplan sizes the core from the netlist with each flop
counted as its scan twin, plus 10% for the repairs that follow, at 52%
utilization. The die is 3:2 with the long side south and sits on the track
grid, so that every pin of the mirrored upper tile lands on a track too.

==========================  ===========================================
item                        value
==========================  ===========================================
cells after synthesis       21,617, of them 4,405 flops and 9 clock gates
cell area with scan flops   3,551.7 um2
core                        7,513 um2 asked, 106.272 um x 71.010 um built
die                         108.432 um x 73.200 um (251 x 0.432 um), ratio 1.481
rows                        263 of 0.27 um
routing                     M1-M6, supply straps on M5 and M6 (the pins)
==========================  ===========================================

The cascade ports (``bsum_in`` west, ``bsum_out`` east at the same heights)
and the scan ports are on M4, and the south and north ports on M5. The
clocks, resets and ``scan_en`` sit within 2 um of the middle of the south
edge. Every feedthrough enters the south edge in the east half at ``x`` and
leaves the north edge at the same ``x``, and the tile's own pin of that
signal sits at ``W - x``.

Placement
---------

After the swap every flop is a scan flop, with its scan input on its own D
net until the chains are stitched. Placement is timing-driven, at a target
density of 0.62, and is followed by buffers on the ports, repair of slew,
load and fan-out, setup repair on ideal clocks and legalization.

Timing is read at the slow corner in ``func`` with the committed constraints:
the scan flops and clock gates in place, 5% early and late derates on cells
and nets, 30 ps of setup uncertainty and the port budgets counted from the
mean clock arrival. Clocks are still ideal and wires are estimated from the
placement.

The first full run, without setup repair, missed by 10.3 ps on the cascade
outputs. Register B drove its output buffer at the east edge through an
INVx2 with 17 fF of wire, and the output's budget of 170 ps was used up. Setup
repair resized that inverter and about 5,100 other cells (2,260 of them to
another threshold voltage), took out 415 buffers and put in 289, and met
every endpoint.

==========================  =======================  =======================
figure                      placement, no setup      placement with setup
                            repair                   repair
==========================  =======================  =======================
worst setup slack, clk_core -10.3 ps                 +12.4 ps
total negative slack        -90.4 ps                 0
worst hold slack, clk_core  not read                 +16.8 ps (ideal clocks)
cells (taps aside)          23,717                   23,591
utilization                 50.6%                    50.3%
LVT / RVT / SLVT            not read                 12,786 / 10,805 / 0
==========================  =======================  =======================

The picture of the placed tile (``make tile-image``) shows the logic over the
whole core, with the cascade registers out at the west and east edges and
empty pockets in the corners, since the target density is above the
utilization. The port buffers add 759 cells. Synthesis and the five stages take under a
minute with four threads.

Worst paths
-----------

Three kinds of path share the worst slack, all within 1.2 ps of each other.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - arrival
     - slack
   * - ``cascade.bsum_out_data[157]``
     - ``bsum_out_data[157]``
     - 2 (inverter, port buffer)
     - 157.6 ps of 170
     - +12.4 ps
   * - ``control.filter_takes_i[1]``
     - ``interp.element[1].phase[3].filter.tail[14]``
     - 19, 7 of them full adders
     - 914.0 ps
     - +13.5 ps
   * - ``bsum_in_odd`` (250 ps input delay)
     - ``cascade.partial_i[171]``
     - 21, with the port buffer
     - 913.8 ps
     - +13.6 ps

The first is placement: register B should sit by its pin. The other two lie
in the RTL's structure, so the clock tree's skew can take their margin away.
Two pipelining changes would give them room without changing the latencies:

- Filter stage one (``tile_filter``) selects I or Q, weighs four samples and
  adds them in pairs in one cycle, while stage two has 85 ps to spare.
  Registering ``head`` and ``tail`` as a sum and a carry word moves the last
  carry chain into stage two.
- The partial sums (``tile_cascade``) take ``odd``, the crossbar's index
  multiplexers, the 24-to-1 tap selection and the pair adders in one cycle,
  behind a 250 ps input delay. Registering the four selected taps of each slot
  in place of the two pair sums moves the pair adders into register B's cycle,
  which has 54 ps to spare, for 288 more flops.

Checks
------

``make tile-check`` holds the placed tile to its floorplan: the outline and
grid, utilization between 43.3% and 52%, every cell inside the core, no pin
within 1.08 um of a corner, the side, layer, track and order of every pin,
supply pins on M6, shapes on M1-M6 only, and a scan twin for every flop.
``make tile-faults`` shows each refusal on a planted fault: a constraint that
matches nothing, an unconstrained output, a macro past the die edge and a
supply without its straps stop the placement stage; a moved pin, a cell in
the core margin and a plain flop fail the floorplan check; a port buffer
turned into an inverter fails the equivalence check.

``make tile-equiv`` proves the placed netlist equal to the RTL with
``scan_en`` held at 0. The proof lets registers match by behaviour rather
than one to one, and does not look for glitches on clocks and resets, since
the tile has two clocks. ``make tile-early`` runs the early sign-off on the
placed DEF, and gives a partial verdict with nothing failing.
``make tile-ci`` runs all of these from an empty build in about six and a
half minutes.

Views for the top
-----------------

``make tile-views`` writes the abstract ``ttd_tile.lef`` (pins, M6 supply
straps and SYMMETRY X Y) and one timing view for each of the SS, TT and FF
corners under ``build/flow_tile/views``. Each view is written with only its
corner loaded, from the constraints without their driving cells. They come
from the placed tile with ideal clocks and estimated wires, so the clock
latency and the port timing in them are estimates until the tile is routed.
Timing exceptions between the two clocks are left out of the views.

Open items
----------

- There is no clock tree yet, so hold is not repaired and the skew is not
  known.
- The scan chains are not stitched, and ``scan_out`` is still driven low.
- A check that pairs the registers one to one gives no answer on this tile,
  already on the synthesized netlist.
