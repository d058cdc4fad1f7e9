Tile layout from placement to GDS
=================================

The placed tile now goes on through three more stages, each a make target
that reads the previous stage's database and writes its own database, DEF and
reports under ``build/ttd_tile/<stage>``: the clock tree (``make tile-cts``),
routing (``make tile-route``) and the final database (``make tile-final``).
``make tile-gds`` streams the final DEF with the kit's cell layouts in
KLayout, ``make tile-routed-views`` writes the abstract and the timing views
of the routed tile, and ``make tile-signoff`` runs the whole sign-off. As
before, a stage runs again only when the content of one of its inputs
changes. CI runs the clock tree, routing and final stages too, since the
top's placement takes the routed tile's views, but not the GDS or the
sign-off.

The run below is on the RTL with the pipelined filter and the carry-save
partial sums. With it the netlist is 21,395 cells after synthesis, and the
floorplan, which is sized from the netlist, gives a die of
107.568 um x 72.384 um.

Scan chains
-----------

The chains are stitched by a script right after the first global placement,
so that the repairs that follow see the shift paths. Four chains run on
``clk_core`` and one on ``ring_clk``, and no chain mixes the two clocks. The
``clk_core`` flops are sorted by height and cut into four bands of equal
count, chain 0 the lowest. Within its band each chain snakes up and down
through columns 2 um wide from the west edge to the east edge, so it starts
near its ``scan_in`` pin on the west edge and ends near ``scan_out`` on the
east edge, at the same height. The ``ring_clk`` flops form chain 4 in the same
way. A chain never ends on a synchronizer stage. The last flop's QN takes over
the port buffer that synthesis had put on the tie-low net, and the tie cell
goes. Every scan flop is SDFHx1 or a larger size, whose only output is QN, so
each stage shifts the complement of the one before. The clock gates' test
enable is ``scan_en`` from the RTL on.

==========  ======  ====================================
chain       flops   clock
==========  ======  ====================================
0 to 2      1,020   ``clk_core``, one height band each
3           1,018   ``clk_core``, the top band
4           327     ``ring_clk``
==========  ======  ====================================

The equivalence check of the placed netlist now takes ``scan_out`` off both
sides, since the RTL ties it low. It proves the rest equal with ``scan_en``
held at 0, and sign-off's ``equiv`` and ``rtl`` do the same.

Clock tree
----------

The tree is built from BUFx12 in LVT, with the clock wires priced as M5 and
clusters of at most 20 sinks within 30 um. The stock repair of the tree step
is left out. Once the tree stands the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival, and then setup is repaired at the slow corner
with 10 ps in hand and hold at both corners with 10 ps in hand. From this
stage on repair may also size the scan flops. Without that the outputs of
register B missed setup by 5 ps to 10 ps after the tree, since an SDFHx1 has
to drive both the output inverter and the next flop's scan input.

Larger and wider clusters (40 sinks in 40 um, 60 in 50 um) and other tree
buffers (BUFx16f, BUFx24) were tried on the same placement. The latest arrival
stayed between 197 ps and 228 ps at the tree step, and the setup slack before
repair between -9 ps and -26 ps, against -12 ps for the settings kept. The
larger clusters also raised the largest slew at a register from 26 ps to
38 ps and 45 ps, so the settings above stayed.

=============================  ============  ==========================================
figure                         value         measured by
=============================  ============  ==========================================
insertion delay, ``clk_core``  218.0 ps      ``make tile-measure``: latest late arrival
                                             at a register, SS, extracted wires
insertion delay, ``ring_clk``  202.5 ps      the same
arrival spread, ``clk_core``   22.4 ps       the same, latest less earliest
tree                           274 buffers   the tree step, 195 ps to 210 ps at SS
hold buffers                   2.6% of area  ``make tile-measure``, limit 8%
SLVT cells                     0             ``make tile-measure``, limit 25%
=============================  ============  ==========================================

``make tile-measure`` holds these figures to their limits (insertion delay
250 ps, spread 40 ps) and fails on a miss. ``make tile-route-faults`` shows it
failing on two planted faults: twelve buffers ahead of the ``clk_core`` tree
(502 ps of insertion delay) and half the logic cells in SLVT (40%).

Routing and the final database
------------------------------

Global routing uses M2 to M6 for signals and M4 to M6 for clocks, with a
quarter of the tracks held back on every layer. Design and timing repair run
again on the global routes, and the cells that moved are routed anew. The
detailed route uses M1 to M6 and ends with no violation. The final stage
fills every row with fillers of each threshold voltage, checks the supply
grid, writes the DEF and the database and then extracts the wires for its
reports.

The first whole sign-off, on the RTL before the carry-save change, failed the
deck's rule V1.S.3 (30 nm between the corners of two V1 cuts that have no M2
end cap) at 47 places in 36 of the 88 windows. The technology LEF does not
hold that rule, so the router broke it beside the V1 arrays of the supply via
stacks. Half of the places were signal vias, and the other half the V1 cuts in
the pins of the scan flops, which lie 27 nm from the rail. The route stage now
does two things before the detailed route:

- Where a cell's own V1 cut lies within 30 nm of a cut of a supply V1 array,
  the array keeps only its longest run of clear cuts (221 arrays of about
  5,200 lose one or two of their three cuts). Where no cut is clear, the whole
  stack at that strap crossing goes (2 stacks).
- Blockages on V1, 30 nm around every supply via on M1, keep the router's own
  cuts away. They go again after the route.

Our first try removed the whole stack wherever a cell's cut was near (212
stacks). That cleared the rule, but the next sign-off read 2.04% of static
drop on VSS (14.3 mV, against the tile's 1%) at the port buffers by the west
edge, whose rails had lost their feed from the nearest strap. With the arrays
trimmed instead, the drop is 0.68%. Our own check of the whole GDS
(``make tile-cut-check``, with the rule as the deck states it) found 85 such
corners on the first layout and finds none now. ``make tile-route-faults``
shows it refusing a planted pair of cuts 27 nm apart.

=========================  ===========  ===========  ===========  ===========
figure                     placement    tree         global       final
                           (ideal)      (estimated)  route        (extracted)
=========================  ===========  ===========  ===========  ===========
worst setup slack, SS      +9.5 ps      +18.6 ps     +11.8 ps     +16.0 ps
worst hold slack           not read     +10.0 ps     +1.2 ps      +6.8 ps
total negative slack       0            0            0            0
design area                3,694 um2    3,877 um2    not read     3,902 um2
utilization                50%          52%          not read     53%
=========================  ===========  ===========  ===========  ===========

The tree step read -22.4 ps of setup and -21.5 ps of hold before its repair.
At global route the hold slack is that of the estimate before the second hold
repair. The worst setup paths after the tree are the ports of the cascade:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack after the tree
   * - ``cascade.bsum_out_data[86]``
     - ``bsum_out_data[86]``
     - +18.6 ps
   * - ``control.filter_takes_i[1]``
     - ``interp.element[1].phase[1].filter.head[13]``
     - +19.5 ps
   * - ``bsum_in_odd``
     - ``cascade.partial_sum[103]``
     - +20.6 ps

The worst hold paths after the tree sit at the 10 ps margin, most of them
shift paths into scan inputs. After extraction the worst hold path is an input of the
cascade (``bsum_in_data[36]`` to ``cascade.data_a[36]``).

Each stage takes under a minute with four threads (the detailed route 17 s to
40 s), ``make tile-final tile-gds`` from synthesis took 2 min 20 s, and no
step used more than 1.2 GB.

Views of the routed tile
------------------------

``make tile-routed-views`` writes ``ttd_tile.lef`` and one timing view for
each of SS, TT and FF under ``build/flow_tile/routed_views``, each view in a
session of its own with only its corner loaded, from the constraints without
the driving cells, with the tree propagated and the wires extracted. The
views that the top uses now, from the placed tile, stay where they are. In
the SS view the clock tree paths of ``clk_core`` run from 158 ps to 236 ps
over the table of input slews (93 ps to 139 ps at FF).

Sign-off
--------

``make tile-signoff`` (``signoff run signoff/ttd_tile.toml -j 4``) was run
three times. The first run failed ``crossings``, ``drc`` and ``record``. The
crossings were a gap in the configuration, not in the design: the status bits
from ``clk_core`` into the ring (``control.ready``, ``matrix.swap_toggle``)
and the copy of the shadow into the active matrix had no entry, and the entry
of the busy flag also took in the status positions, which ``ring_busy`` feeds
on its own clock. Each now has its own entry with its reason. The copy of the
shadow is listed as ``other``, since the load enable follows from the
synchronizer of an input port, which the structural check cannot trace back
to ``ring_clk``. The DRC fault and the drop of the second run are described
above.

The third run ends OPEN, with every check passed but ``record``:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 269 s
   PASS  slack        30 of 30 items passed, 386 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1230 s
           note: the deck ran on 36 of the die's 88 windows; --seed draws others
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN ttd_tile (not signed off): 27 passed; open: record

=========================  ==============  ==============  ==============
figure                     first run       second run      third run
=========================  ==============  ==============  ==============
verdict                    FAIL            FAIL            OPEN
failed                     crossings, drc  ir              none
setup slack (SS, func)     +36.2 ps        +33.5 ps        +33.6 ps
hold slack (FF)            +5.1 ps         +7.8 ps         +7.6 ps
static drop, worst rail    within 1%       2.04% (VSS)     0.68%
cell area                  3,789.2 um2     3,871.7 um2     3,871.7 um2
power (workload)           15.15 mW        15.51 mW        15.51 mW
wall time, peak memory     32 min, 3.2 GB  31 min, 3.3 GB  23 min, 3.2 GB
=========================  ==============  ==============  ==============

The first run was on the RTL before the carry-save change. In the third run
the mean clock arrival is 190 ps at SS and 112 ps at FF, the skew 20.7 ps, the
skew of the port registers 10.3 ps and the clock slew 22 ps. Hold is worst at
FF in both modes (+7.6 ps), and setup at SS in ``func`` (+33.6 ps). The peak
memory is that of the largest single process.

A fourth run with ``--record`` wrote the tile's figures to
``runs/signoff.csv`` and failed only ``record``, because the pending row no
longer covered a miss. With the row removed, a fifth run on the same layout
(commit ``eb86ce0``, 27 minutes) passes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 136 s
   PASS  equiv        5 of 5 items passed, 402 s
   PASS  crossings    6 of 6 items passed, 443 s
   PASS  slack        30 of 30 items passed, 729 s
   PASS  gatesim      10 of 10 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1467 s
   PASS  mutants      2 of 2 items passed, 1595 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

On the frozen RTL
-----------------

The RTL changes up to the freeze at ``a92837d`` touched the tile only in its
checks, which synthesis drops, so the tile rebuilt from ``9da8efb`` is the
same layout, with the same figures. Its whole sign-off ran again
(``build/flow_tile/signoff_final``) and ends::

   PASS  gatesim      10 of 10 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  mutants      2 of 2 items passed, 2104 s
   SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Routed from M2
--------------

The top's DRC found rule V0.M1.AUX.3 broken inside one tile copy, at a cell
pin where the router had joined two V1 vias with an M1 wire 3 nm off the
cell's own M1 (``runs/top_close.rst``). None of the tile's 36 sampled windows
had held such a pin. The detailed route now starts at M2 (commit
``6e20d98``), the routed tile holds no M1 wire (9,053 before), the route
ends with no violation, and ``make tile-cut-check`` still finds no V1 corner
under 30 nm. The whole sign-off (``make tile-signoff``, 23 minutes on six
threads) passes::

   PASS  drc          3 of 3 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup is +32.1 ps at SS and hold +9.3 ps at FF. Two more draws of the DRC
windows, ``--only drc --seed 2`` and ``--seed 3`` (36 windows each), pass as
well.

Open items
----------

- The deck ran on 36 of the 88 windows of the die in each draw, and on three
  draws since the route starts at M2. Our own check covers V1.S.3 over the
  whole GDS; the other rules were not run on the windows that no draw took.
- Hold at FF (+9.3 ps at sign-off) is below the 10 ps that the repair aims
  for, since the margin is spent against estimated wires. Flat timing of the
  top reads the same hold inside the tiles as the tile alone
  (``runs/flat_timing.rst``).
- The chains shift correctly in simulation (``runs/scan_sim.rst``), without
  delays.
