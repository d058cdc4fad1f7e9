Top from placement to GDS
=========================

The top now goes on from placement through three more stages, each a make
target with its own database, DEF and reports under ``build/cuanza_ttd``:
the clock trees (``make top-cts``), routing (``make top-route``) and the final
database (``make top-final``). ``make top-gds`` streams the final DEF in
KLayout with the kit's cell layouts and the tile's own GDS, and ``make
top-clock`` and ``make top-clock-final`` measure the clock across the
hierarchy. None of these is part of CI, which ends with the top's placement.

The tile views are now those of the routed tile (``build/flow_tile/routed_views``,
make variable ``TOP_TILE_VIEWS``). The routed tile is 107.568 um x 72.384 um,
so the floorplan script, which derives everything from the tile, gives a die
of 483.624 um x 229.770 um. Its clock pin has a load of 2.9 fF and a tree of
152 ps to 224 ps behind it at SS, where the placed view had 637 fF and none.
Every figure below is from the last run of the stages with the files of the
commit that adds this record, unless a line says otherwise.

Repair buffers
--------------

Of the 12,934 repair buffers of the committed placement, about 11,800 came from
timing-driven global placement, which buffers and sizes twice, and from
``repair_design``. Both cut every long wire where a buffer gains a
picosecond, at the platform's average wire RC: a 600 um cascade bit from
``transit_out`` to its ``bsum_out`` register carried 13 buffers, BUFx2 and
BUFx3 every 35 um to 70 um. Priced as M6 and M7 the same net was still cut
every 60 um, whatever the buffer or ``-max_wire_length``.

Placement now goes as follows.

- Global placement stays timed but leaves the netlist alone
  (``-keep_resize_below_overflow 0``), and the ports get their buffers right
  after it.
- Every point-to-point net over 150 um (1,018 of them) gets BUFx12f repeaters
  at equal steps of at most 150 um along an L whose horizontal leg runs in the
  strip (1,331 repeaters). The chains are routed on M4 to M7 and estimated
  with those layers' RC, and they are ``dont_touch``.
- Nets over 50 um that are not chains are kept from ``repair_design`` while it
  mends slew and load elsewhere, and their drivers are sized up instead, in
  rounds, until no pin breaks a limit.
- Setup repair only sizes and swaps pins. With buffering it added 1,500 to
  3,900 buffers after the slack was already met.
- The tool's repair of nets into and over the tiles against switching
  neighbours, which no limit asks for, is off (a hook in ``tools/``). On
  global routes it added 8,500 buffers in one trial.

M6 and M7 alone did not route. The first trial put the chains there and
detailed routing ended with 124,000 markers, nearly all shorts on M6 and M7 in
the strip's south band and in the west margin. The west margin carries the 642
``bsum`` links upright, and M7 has 312 tracks across its 20 um. With the
chains on M4 to M7 and the other nets free, the same placement routed with no
marker.

The pin registers were drifting along their fence: an element register sat
300 um from its pin behind six buffers and missed setup after the tree. The
two fences along the south edge are now 18, each over 64 pins (the last of
each bus over the rest).

=========================================  =============  =============  ============
placement                                  committed      repeaters,     this flow,
                                                          placed views   routed views
=========================================  =============  =============  ============
standard cells (taps and macros aside)     36,242         27,014         26,572
repair buffers (ports and repeaters too)   12,934         3,707          2,782
worst setup slack at SS, ideal clocks      +75.1 ps       +59.2 ps       +90.3 ps
=========================================  =============  =============  ============

The middle column is the first trial of the repeaters, still on the placed
tile views, with the chains on M6 and M7 and setup repair that buffers. The
last column's slack is taken with 60 ps more setup uncertainty at the tiles'
clock pins, which only placement uses (below), and 12 pins on long nets stay
up to 172 ps over their 320 ps slew limit there; the later stages mend them.

Clock trees
-----------

``clk_core`` gets a trunk of its own on M6 and M7: a BUFx24 root at the west
pin, two feeds, and in the strip (20 um up, under the SRAMs) and in the middle
channel a fork and two branch buffers down to one tap under each column. Each
tile's clock pin has a BUFx24 of its own beside it, fed from the strip tap of
its column (lower tiles) or the channel tap (upper tiles). Every other sink
hangs on the nearest tap. The tree builder then builds below the taps, which
are ``dont_touch``, and balances every flop, clock gate and tile against the
tree inside each tile from its view (``max_clock_tree_path``). It may copy the
clock gates: ``lanes.first_gate`` alone clocks 513 flops along the whole
strip, and its branch set the insertion. ``ring_clk``
gets a tree of its own, which does not wait for ``clk_core``'s. The SRAMs'
clock pins are taken off before the tree and put on the nearest leaf net of
the register tree after it. Trunk and trees are LVT, as in the tile: in RVT
the insertion came out 639 ps on global routes.

Against ideal clocks the timer aligns the flops inside a tile with the top's
own. Behind the tree the 5% derates on the diverging part of the clock paths
cost a path from a top flop into a tile 50 ps to 80 ps more, so
``transit_in`` to ``tile_0/bsum_in_odd`` missed setup by 61 ps after the tree.
Placement now takes 60 ps more setup uncertainty at the tiles' clock pins, and
keeps those registers next to the tile.

After the tree, setup and hold are repaired on global routes, since placement
estimates priced the trunk's long wires at over twice the delay that the
routes give (107 ps against 45 ps for one feed). Hold padding may use the
kit's HB delay cells, which halved the hold cells, and pads only the ends that
miss hold.

Clock figures from ``scripts/clock_report.tcl``: each corner in a session of
its own, late arrivals with derates, a tile counted as its pin plus the tree
inside it for the slew at its pin. Skew is the spread of the late arrivals of
all sinks.

=================================  ==========  ==========  =========  =========
wires                              insertion   insertion   skew       skew
                                   SS          FF          SS         FF
=================================  ==========  ==========  =========  =========
global routes, after the tree      587.1 ps    385.5 ps    73.3 ps    65.4 ps
the flow's extraction, final       357.4 ps    214.0 ps    85.7 ps    55.4 ps
sign-off's extraction, final       543.6 ps    341.7 ps    64.0 ps    34.9 ps
=================================  ==========  ==========  =========  =========

The limits are 595 ps and 100 ps. On sign-off's parasitics at SS the top's
flops arrive from 479.6 ps to 536.1 ps, the SRAM clock pins from 519.0 ps to
543.6 ps, and the tiles' flops from 488.7 ps to 512.4 ps, with 162 ps to
197 ps of that inside the tile. The 1,156 flops on port paths lie within
-17.1 ps and +5.4 ps of the flops' mean arrival of 496.7 ps. ``ring_clk``
arrives from 284 ps to 518 ps. ``make top-clock`` gives the first line,
``make top-clock-final`` the second and ``make top-clock-signoff`` the third,
and ``make top-clock-fault`` shows that the script refuses the placed top
(``clock: FAIL no tree``). The flow's own extraction reads the wires far
faster than sign-off's, which we take.

Routing
-------

Global routing uses M2 to M7 with a quarter of every layer's tracks held
back. It leaves no edge short of tracks; 175 gcell edges exceed the reduced
capacity by 179 tracks, all with free tracks left, and after the later
repairs 293 edges by 306 tracks. On the global routes ``repair_design``
mends 116 slew violations with 304 buffers, and hold repair adds 22 cells.

Detailed routing runs on M1 to M7, with the supply mesh on M8 and M9, and
ends with no marker after 346 s. The repair on extracted wires then starts
from 47.0 ps of setup slack, -8.5 ps of hold slack and 5 pins over a limit,
and its one kept round ends at +46.9 ps, +5.1 ps and none, with 96 more hold
cells and a second detailed route of 102 s. Its report is again free of
markers. The route stage also moves the cells of any net that the router
marks and routes it again; this run needed none of that, while an earlier
run had left one marker between two abutting hold cells, which it cured.

The signal wire comes to 655,376 um (M4 165,682, M6 152,772, M5 108,114,
M7 91,552) with 363,893 vias. The final stage fills every row, with LVT
fillers where the clock tree's LVT buffers stand, and writes the database,
the DEF, the netlist and the SPEF. ``make top-gds`` merges the final DEF
with the kit's RVT and LVT cell layouts and the tile's GDS
(``build/ttd_tile/final/ttd_tile.gds``) into a GDS of 262 cells; the
``fakeram_256x64`` cell stays empty, as the kit has no layout for it.

Timing and cells
----------------

=====================================  ==========  ==========  ==========
stage                                  std cells   setup SS    hold
=====================================  ==========  ==========  ==========
placement, ideal clocks                26,572      +90.3 ps    +5.2 ps
clock trees, global routes             30,492      +15.8 ps    -11.7 ps
routed, extracted by the repair        30,919      +46.9 ps    +5.1 ps
final, sign-off slack group            30,919      +58.8 ps    +2.8 ps
=====================================  ==========  ==========  ==========

Standard cells count everything but taps, fillers and the 16 macros. Of the
30,919, 1,331 are repeaters, 1,171 port buffers, 2,833 hold cells (mostly
HB3 and HB4), 485 clock buffers, 509 copies of clock gates with 208 buffers
on their enables, and 10,249 flops. The ceiling is 32,000.

Hold repair after the tree finds 1,706 ends under its 5 ps margin and
leaves the worst at -11.7 ps; the route stage closes the rest. The final
stage's own report, on a full extraction with the platform's rules, reads
+98.6 ps of setup and -34.0 ps of hold, far from what sign-off and the
repair's own extraction read. We take sign-off's figures and leave that
report aside until the two extractions are compared.

Run times on 4 threads, from the stages' logs and files: placement under a
minute (0.4 GB), clock trees about 40 s (0.9 GB), routing 8 minutes
(2.5 GB), the final stage and the GDS under a minute each, the chain from
placement to the GDS, the clock reports and the picture 10.4 minutes, and
the two sign-off groups 6.2 minutes (3.3 GB).

Sign-off
--------

``signoff run signoff/cuanza_ttd.toml --only slack,electrical -j 4 --out
build/flow_top/signoff_slack`` (``make top-signoff-slack``)::

    PASS  electrical   13 of 13 items passed, 366 s
    PASS  slack        36 of 36 items passed, 367 s
    figures: period_ns=1 setup_slack_ns=0.058843 hold_slack_ns=0.002834

The run before this one failed electrical on one pin: ``tile_0``'s ring
output loops back along the tile's south edge into its own feedthrough input,
105 um that its driver brought to 351 ps against the pin's 317 ps. Such loops
were kept as plain wires with the other tile-to-tile nets; repair may now
buffer them. The paths through the SRAMs use their typical view, and the
tiles are timed by their views, not flat.

Checks
------

``make top-ci`` passes on the new placement: the channel check passes 17,203
checks, the eight planted faults are refused with their own messages, the
power sources match the layout, and the early sign-off passes lock,
placement, exceptions, constrained and sdc. ``make top-clock-fault`` runs the
clock report on the placed top, which has no tree, and sees it fail.

Not run or open
---------------

- The whole sign-off of the top was not run; only the slack and electrical
  groups were. Routing, DRC, LVS, antenna, IR and the clocks group wait for
  it.
- Hold at sign-off stands at +2.8 ps, near its edge. The flow's own final
  extraction disagrees with sign-off's by up to 60 ps and is not used.
- The skew across the hierarchy is 64 ps at SS on sign-off's parasitics, but
  85.7 ps on the flow's own extraction, so its margin to the 100 ps limit
  depends on the extraction.
- The die follows the routed tile, whose size follows its netlist, so each
  change of the tile's RTL moves the die a little (487.080 um x 231.660 um
  at the first placement, 483.624 um x 229.770 um now).
- The tiles' scan outputs still have no timing arcs in their views, so
  ``scan_out`` is untimed.
- The copies of clock gates come from the layout and are not yet in an
  equivalence check of the routed netlist.

The picture of the routed top in ``runs/pictures/top_route.png`` is kept at
the latest layout, which the README names.
