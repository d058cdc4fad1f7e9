Power recovery of release 1.2
=============================

Release 1.2 has to draw at most 14.7 mW per tile and 200.4 mW for the chip
at TT on the mission window, against release 1.1's 16.35 mW and 213.6 mW.
Every figure below is sign-off's power check (``--only power,slack``, or the
whole run where named) on one layout, split with ``scripts/power_split.py``
(``make power-split-tile``, ``make power-split-top``).

The split before any change
---------------------------

The layouts are those of the folded source (commit ``f7f7471``), built in
a clone of that commit: the tile with a whole sign-off run, which passed
every check but ``record`` (the new layout's wire length is 5% over release
1.1's recorded one), and the top with ``--only power,ir`` on that tile's
run. The rebuilt tile draws 16.62 mW, 0.27 mW more than release 1.1's ECO
tile, and the top 215.38 mW.

Tile, by class::

  class                  cells  internal mW  switching mW  leakage mW  total mW   share
  clock tree buffers       294        0.975         0.969       0.001     1.945   11.7%
  clock gates                9        0.021         0.023       0.000     0.045    0.3%
  register clock pins     4406        2.981         0.000       0.000     2.981   17.9%
  register data           4406        2.053         0.895       0.003     2.950   17.8%
  logic cells            12678        2.334         2.682       0.010     5.026   30.2%
  buffers and inverters   7423        0.823         2.845       0.002     3.671   22.1%
  total                  24810        9.187         7.415       0.016    16.618  100.0%

Tile, by unit (mW; logic goes to the unit of the registers it feeds)::

  unit         flops   tree  gates  clk pins  reg data  logic  buf/inv  total   share
  cascade        998  0.743  0.000     1.216     1.254  4.013    1.995  9.235   55.6%
  window_bank   1824  0.646  0.018     1.012     0.980  0.000    1.095  3.753   22.6%
  interp         664  0.428  0.015     0.569     0.537  0.989    0.331  2.870   17.3%
  feed           256  0.091  0.011     0.144     0.134  0.000    0.145  0.526    3.2%
  matrix         650  0.025  0.001     0.023     0.020  0.006    0.030  0.104    0.6%
  control         14  0.010  0.000     0.018     0.021  0.009    0.007  0.064    0.4%

The largest register groups are the window's 1,440 fraction flops (1.58 mW,
1.10 uW a flop) and 384 whole-sample flops (0.40 mW), then the cascade's
output register B (320 flops, 0.99 mW), register A (0.69 mW) and partial
sums (0.82 mW). The clock network (tree, gates and register clock pins)
draws 30% of the tile, and leakage 0.1%.

Top, by class, with each tile at the 16.62 mW of its own run and each SRAM
at its Liberty power and the 4.0 mW that the limits add::

  class                  cells  internal mW  switching mW  leakage mW  added mW  total mW   share
  clock tree buffers       430        1.351         2.209       0.001     0.000     3.562    1.7%
  clock gates              615        0.555         0.456       0.000     0.000     1.011    0.5%
  register clock pins    10249        4.404         0.000       0.000     0.000     4.404    2.0%
  register data          10249        3.672         1.654       0.003     0.000     5.329    2.5%
  logic cells             7342        0.541         0.567       0.001     0.000     1.108    0.5%
  buffers and inverters  11611        1.933         9.674       0.002     0.000    11.609    5.4%
  fakeram_256x64 macros      8       21.624         0.757       1.031    32.000    55.412   25.7%
  ttd_tile macros            8       73.493        59.317       0.131     0.000   132.942   61.7%
  total                  30263      107.573        74.634       1.170    32.000   215.377  100.0%

The top's own cells draw 27.02 mW, most of it in the buffers of the long
routes (pin band, transit and the cascade between the tiles) and in the
clock network (9.0 mW). The tiles are 62% of the chip, so the tile is where
the chip's goal is met. The drop on this top was 1.52% on VDD and 1.66% on
VSS, both in the south pin band.

The levers named in the plan, against the split
-----------------------------------------------

- Registers clocked every cycle but loaded once per sample. In the tile,
  every register group on the free clock takes a new value every cycle: the
  cascade's registers A, P and B take a word each cycle, and the filters'
  stages alternate the I and Q bytes. The groups loaded once per sample
  (window, interpolator taps, feed history, active matrix) were gated
  already. What the split shows instead is the window's shift: every load
  moved all six samples of every element, so a gated window flop still
  toggled its data at every load. That is the first fix below. At the top,
  gating the 512 element pin registers on odd cycles would save well under
  1 mW; it was not done.
- The clock tree for power: confirmed (second fix).
- Power recovery on paths with slack: tried in five ways, dropped (third).

Fixes, each on one layout and one power run
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - tile mW
     - setup ps
     - hold ps
     - note
   * - folded source, ``f7f7471``
     - 16.618
     - +37.7
     - +4.0
     - P1 run
   * - circular window and scan_out budget (A)
     - 14.687
     - +45.0
     - +4.4
     - 
   * - A, clock tree sized to its loads (C)
     - 14.232
     - +27.3
     - +7.4
     - 
   * - A, recovery on global routes, margin 20 ps
     - not run
     - 
     - 
     - nothing recovered, 174 hold buffers added
   * - A, recovery on global routes, margin 5 ps
     - not run
     - 
     - 
     - nothing recovered
   * - A, recovery on global routes, margin 0 (B3)
     - 14.320
     - +20.8
     - +4.8
     - 2,042 cells resized
   * - C, recovery on global routes, margin 0 (CB)
     - 14.231
     - +27.3
     - +7.8
     - nothing recovered
   * - C, recovery after the clock tree, margin 0
     - not run
     - 
     - 
     - nothing recovered

Setup and hold are sign-off's worst slack over both modes and corners.

Circular window (A, commit ``5442757``). Each element keeps its six samples
in a ring of slots behind a clock gate per slot, and a load writes one slot.
The window's registers fell from 1.98 to 0.64 mW, their clock network with
them, and the tile from 16.62 to 14.69 mW. The crossbar now turns each
matrix entry into slot and phase, which added 0.49 mW of logic in the
cascade's share. Register and clock figures by class::

  class                  folded    A       C
  clock tree buffers     1.945   1.577   1.240
  clock gates            0.045   0.075   0.072
  register clock pins    2.981   2.200   2.148
  register data          2.950   2.545   2.378
  logic cells            5.026   5.512   5.497
  buffers and inverters  3.671   2.778   2.897
  total                 16.618  14.687  14.232

The same layout carried the new ``scan_out`` budget (commit ``5b2cef9``),
which shortened the chain ends' paths; that is part of the buffers' fall.

Clock tree sized to its loads (C, commit ``1a9943e``). With only BUFx12 in
LVT, the tree drew 1.58 mW. With BUFx4 to BUFx12 to choose from, the tree
builder used 108 BUFx4, 235 BUFx6f, 9 BUFx8 and 9 BUFx12, which drew 1.24
mW; the register clock pins and data fell by 0.22 mW more with the slower
edges. Hold at sign-off rose from +4.4 to +7.4 ps and setup fell from +45 to
+27 ps.

Power recovery. The place-and-route tool's repair with ``-recover_power 100`` on the global
routes resized cells only when it was given no setup margin. On A's tree it
sized 2,042 cells (778 down, 810 to a higher threshold, 454 up) and saved
0.37 mW, for 24 ps of setup. On C's tree it took back every change, at the
global routes and after the tree alike, since its own full timing ended
worse than it began, and C with recovery measured 14.231 mW, the same as C.
The step was therefore left out of the flow.

The release build
-----------------

The release build (commit ``ef030a7``, ``runs/release.rst``) carries every
fix above and the spare islands. Its tile draws 14.067 mW and its chip
195.5 mW, against goals of 14.7 and 200.4 mW::

  class                  folded   release 1.2
  clock tree buffers     1.945    1.236
  clock gates            0.045    0.070
  register clock pins    2.981    2.131
  register data          2.950    2.454
  logic cells            5.026    5.340
  buffers and inverters  3.671    2.836
  total                 16.618   14.067

By unit, the window fell from 3.75 to 1.15 mW and the cascade, which now
carries the crossbar's slot logic in its share, rose from 9.24 to 9.47 mW.
The 24 spare flops and their islands draw nothing but leakage. The top's own
cells draw 27.6 mW (27.02 mW on the fold's top) and the drop on VSS is
1.81%, below the 1.9% at which straps over the pin band were to be added.

Power and drop of the placed top
--------------------------------

Sign-off's power and drop checks need routed nets, so each placed top gets
the project's own check (``make top-power-placed``, finding P5 of the design
review), and the top's tree stage waits for it. It runs the chip bench's
power workload on the RTL for the start of the power window, then on the
placed netlist with the tiles' RTL and the kit's cell models, and dumps the
top level's nets from 100 ns before that start. The place-and-route tool
reads that activity over the bench's window (61841 to 73841 ns), estimates
the wires from the placement, takes each tile at its 14.7 mW goal and each
SRAM with the 4.0 mW that the top's limits add, and solves VDD and VSS over
the grid as built, fed at the feed points of the top's power sources. A drop
of either net past 1.9% fails. On release 1.2's placed top, in the rebuild
at ``af27c1d`` whose databases equal the release build's (``runs/release.rst``)::

  placed power: activity from the simulation on 107913 of 110244 pins (97.9%)
  placed power: own cells 21.91 mW, 8 macros with added power 55.45 mW, 8 tiles at 14.70 mW, total 194.97 mW
  placed power: VDD worst drop 11.22 mV (1.60% of 0.70 V) at load_slew34335, VDD, M1, 308.6640, 2.9700, over 32476 pins
  placed power: VSS worst drop 11.00 mV (1.57% of 0.70 V) at load_slew34301, VSS, M1, 299.7540, 2.7000, over 32476 pins
  placed power: PASS

Both worst nodes lie in the south pin band, as at sign-off. The routed top
reads VSS 1.81% and VDD 1.82% at sign-off, 0.24 and 0.22 points more: the
placed top has no clock trees and no repair buffers yet (its own cells draw
21.91 mW against 27.6 mW routed), and its wires are estimated. A placed top
near 1.7% can therefore still pass the 2% share once routed; sign-off's
``ir`` check on the routed top stays the judge. The SRAMs' 55.45 mW agree
with sign-off's figure for them (Liberty power and the limits' 4.0 mW each).

.. figure:: pictures/top_place_vss_drop_1_2.png
   :width: 600

   The VSS drop of release 1.2's placed top, written by ``make
   top-power-placed-map`` (``scripts/drop_map.py``) from the check's voltage
   file in the rebuild at ``af27c1d``: the worst drop of the pins in each
   2 um bin, from dark blue (none) to red (2%); the white square marks the
   worst bin, 1.57% at (298, 2) um in the south pin band. The tiles and SRAMs
   are blocks whose inside the check does not see, and bins without a pin of
   the top's own cells stay black.

``make top-power-placed-fault`` feeds VSS at its westmost bump column only
(36 of 324 points), and the check fails on it: VSS 36.42%. The check also
stops without the dump, without a time scale in the dump's header, and when
under 95% of the pins take activity from the dump; reading the dump by pin
names alone gave activity to 0.0% of the cells' pins, and the check refused
that run. The whole check takes about 5 minutes, most of it the netlist
simulation (3.5 minutes, a 467 MB dump).

The split itself
----------------

``scripts/power_split.py`` stops unless its classes add up to the run's
total within 0.1%. It was seen to stop on broken copies of release 1.1's
tile run: ``instances.tsv`` cut in mid-line ("cannot parse") and at a line's
end (an instance of the netlist missing from the table), one clock buffer's
power raised tenfold (the classes add up to 16.5494 mW against 16.3457),
``report.json`` removed, and a tile run given as the top's. These were run
by hand, and no make target plants them.

What was not tried or not run
-----------------------------

- The runs marked not run were judged from the repair's log alone, which
  showed no cell changed.
- No register was retimed and no other RTL changed for power.
- The top's own cells are as in release 1.1.
