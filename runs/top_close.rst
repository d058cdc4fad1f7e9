Closing the top's DRC, IR drop and slew
=======================================

The last whole sign-off of the top (``runs/top_scan.rst``, layout of
``b536bdf``) left two groups open: DRC, with 476 markers of M6.W.2 and 2 of
V0.M1.AUX.3, and static IR drop, 4.46% on VDD and 3.59% on VSS against the
top's 2%. This record covers the fixes, the misses that the next runs showed
on the way, and the whole sign-off of both levels that followed. The RTL is
the frozen RTL; only layout scripts changed.

M6 pads of the grid's via stacks
--------------------------------

The M5 strap pairs join the M8 mesh through stacks of V5, V6 and V7. With no
limit, each stack took as many rows of cuts as the M8 strap is tall, and its
M6 pad (``VIA56_20_1_78_78``) was 1.536 um tall, over the 640 nm maximum
width of M6. Both M5-to-M8 connections of the grid (core and SRAMs) now take
``-max_rows 8``, which gives ``VIA56_8_1_78_78`` with a pad 0.600 um tall.
Fewer cuts add resistance on the way to the mesh, which the IR figures below
include.

V0 under the router's M1 wires
------------------------------

Both V0.M1.AUX.3 markers lay inside standard cells, one in the top's
``OAI21x1`` at (42.95, 46.58) and one in a tile's ``OR2x2``. In each, the
router had joined two V1 vias on one pin with an M1 wire 3 nm off the cell's
own M1, so the M1 across the cell's V0 was wider than the V0. The tile's own
sign-off had passed because none of its 36 sampled windows held such a pin.
The detailed route of both levels now starts at M2, as the stock flow does.
The routed tile and top then hold no M1 wire (9,053 and 6,426 before), and
both still route with no violation. The tile passed its whole sign-off again,
and two more draws of its DRC windows (``--seed 2`` and ``--seed 3``, 36
windows each) pass too.

Feeds across the middle channel
-------------------------------

All VDD nodes over 2% lay in the two cell rows of the middle channel. M5 is
kept free over the channel for the tile pins' straight wires, so the
channel's rails met straps only where the vertical channels cross it, up to
58 um from the ``clk_core`` trunk's buffers in the middle of each column. In
each column, the two M5 strap pairs nearest the upper tile's clock pin, one
on each side and clear of its clock pins, now run across the channel as
well: the grid stage opens their windows in the blockage that keeps pdngen
off M5 there. Each pair has a tile pin track between its straps with at
least 70 nm to spare on either side, so the crossing wires keep their
tracks:

::

    pdn: middle channel fed at x 63.506 to 64.846 and 82.730 to 84.070
    pdn: middle channel fed at x 178.850 to 180.190 and 198.074 to 199.414

Straight wires across the channels
----------------------------------

The next layout failed the routed-top channel check (R7): one crossing net
jogged onto M6 and M7 in the middle channel, because a ``ring_clk`` tree wire
had taken its M5 track for 5 um. The check had passed before by chance. The
route stage now gives every net between two facing tile pins on one track
(2,244 nets) its straight wire as a special wire before global routing, so
both routers keep off those tracks, and makes it an ordinary wire of the net
again after the last detailed route. The check passes on every layout since.

The mesh under the south pins
-----------------------------

With the channel fed, the IR check moved to the south edge: 3.30% on VSS
(23.1 mV at ``input23958``, (309.39, 2.70)), where the pin rows' input
buffers and long-link repeaters draw 1.7 mW within 10 um of the edge
between x 280 um and 340 um. From
the solver's currents, about half of that drop lay in the 7.5 um of 0.12 um
M5 (0.46 ohm a square) between those rows and the nearest VSS strap on M8,
and a quarter in the 35 um of M9 up to the nearest VSS bump. VDD, whose first
M8 strap lay 5 um lower and whose bumps lie 25 um nearer, read 1.68%. The
mesh now has a strap of each net every 5 um on M8 and M9, 1.4 um wide and
1.1 um apart (the deck asks 1 um beside wide metal and allows 2 um of
width), with the first M8 strap on the core's lower edge. The power sources
follow the new M9 straps, three under each bump.

=====================  ==============  ==============  ==============
static IR drop         ``b536bdf``     channel fed     5 um mesh
=====================  ==============  ==============  ==============
VDD                    4.46%           1.68%           1.55%
VSS                    3.59%           3.30%           1.84%
worst place            middle channel  south pins      south pins
=====================  ==============  ==============  ==============

Slew of the scan enable
-----------------------

Sign-off's electrical check then failed once more on slew at SS: first 30
pins of one scan enable leaf at 0.387 ns, and on the next layout one buffer
input at 0.3204 ns, against 0.32 ns. Both sat in the scan enable's tree,
which the flow never judged: ``scan_en`` is held by case analysis in both
modes, so the timer gives that tree no slew, and repair of slew and load
passed it by. Sign-off judges its slew all the same. With ``scan_en`` set
free, our extraction of that layout read the same leaf at 0.329 ns. The route
stage now sets ``scan_en`` free around its two repairs of slew and load, on
the global routes (10% margin) and on extracted wires (5% margin, followed by
an incremental route), and holds it again for timing repair. The worst slew
with ``scan_en`` free is then 312.4 ps, at a long-link repeater's input.

Whole sign-off of 4195bbd
-------------------------

With ``signoff/pending`` empty, ``signoff run signoff/cuanza_ttd.toml -j 14
--record`` on the layout of commit ``7b7e951`` (the mesh, before the scan
enable fix) passed every group but electrical, including DRC (0 markers in
226 windows) and IR drop. On the layout of commit ``4195bbd``, with the
tile's whole run of ``6e20d98`` under ``build/signoff/ttd_tile``, the same
command (35 minutes, ``build/signoff/cuanza_ttd``) ends::

    PASS  electrical   13 of 13 items passed, 712 s
    PASS  slack        36 of 36 items passed, 717 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  clocks       16 of 16 items passed, 1675 s
    PASS  routing      6 of 6 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 2101 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cuanza_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's row of ``runs/signoff.csv``, so ``record`` is not judged
in that run.

==================================  ==============  ==============
figure                              ``b536bdf``     ``4195bbd``
==================================  ==============  ==============
verdict                             FAIL            PASS
standard cells, placed (sign-off)   -               31,433
setup, SS, sign-off                 +72.1 ps        +45.3 ps
hold, FF, sign-off                  +6.5 ps         +5.7 ps
worst slew, SS                      -               312.5 ps (320)
static IR drop, VDD / VSS           4.46% / 3.59%   1.54% / 1.92%
DRC markers, sampled windows        478             0
power at TT (workload)              206.5 mW        206.9 mW
setup, SS, flat                     +26.6 ps        +13.9 ps
hold, FF, flat                      +7.7 ps         +9.2 ps
``clk_core`` insertion, SS, flat    514.3 ps        527.8 ps
``clk_core`` skew, SS, flat         40.4 ps         41.0 ps
channel check, routed               468,981 pass    458,723 pass
chains shifting in simulation       10 of 10        10 of 10
==================================  ==============  ==============

The worst setup path at sign-off runs from ``feeder_3.sample_count[1]`` to
its SRAM's ``ce_in`` and the worst hold path from the ``elem_data[71]`` pin
to its pin register. The flat figures are from ``make top-flat`` on our own
extraction (``runs/flat_timing.rst``), the chains from ``make top-scan-sim``
and ``make tile-scan-sim`` (``runs/scan_sim.rst``).

From a clean checkout
---------------------

``make signoff THREADS=12`` on a clean checkout of commit ``dfeae89`` built
both levels from the RTL and passed the tile's whole sign-off
(``SIGNOFF PASS ttd_tile: 27 passed``; ``lock`` is not applicable there,
since that checkout has no lock copy beside it). It then stopped at the
top's sign-off, whose groups could not read the tile's TT timing view: the
layout asks only for the SS and FF views, and nothing else built it. A first
try on ``38d3515`` had stopped earlier, where the top's synthesis started
before the tile's abstract was written. Both prerequisites are now in the
Makefile (``dfeae89``, ``76ce1b4``). In the same checkout, at ``76ce1b4``,
``make top-signoff`` built the TT view, left the layouts as they were and
ends::

    PASS  drc          3 of 3 items passed, 2043 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cuanza_ttd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal those of the ``--record`` run (setup +45.3 ps, hold
+5.7 ps, 206.89 mW), so the clean build gave the same layout, and
``record`` passes against the committed row. The steps of ``make signoff``
after the top's run then passed in the same checkout: the routed-top
channel check (458,723 checks), flat timing (+13.9 ps, +9.2 ps), the scan
shift of the tile (5 of 5 chains) and the chip (10 of 10), the tile's V1
corners (none under 30 nm in 192,882 cuts) and the four-state reset
simulation of both resets at both levels.

Not run or open
---------------

- ``make signoff`` has not yet run in one piece from a clean checkout.
- The deck ran on 226 of the die's 1127 windows. The other windows were not
  checked.
- The IR drop on VSS (1.92%) leaves 0.08 points of the top's 2%, at the south
  pin rows. Another row of VSS bumps nearer the south edge, or a tighter
  bump map, would widen it, but the bump map is the chip's.
- Hold at FF is +5.7 ps at sign-off, on an input port path, and +9.2 ps flat
  inside ``tile_4``.
