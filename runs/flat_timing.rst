Flat timing of the top across the tiles
=======================================

Sign-off and the top's layout stages time the eight tiles by their Liberty
views. ``make top-flat`` times the top with every tile as its own netlist and
parasitics instead, so that paths inside the tiles, paths across their edges
and the clock down to every register are seen at once. It runs four sessions,
``func`` and ``shift`` at SS and FF, each on its own, and collects their
``flat:`` lines in ``build/flat/summary.txt``. The target fails on a limit
missed there, and a session fails on a missing input, a cell that no library
holds, a loaded net without parasitics or a gap in the constraints.

How it works
------------

``scripts/flat_parasitics.tcl`` writes the netlist and the SPEF of a level
from its final database, with the platform's extraction rules as the tile's
final stage uses them. ``scripts/flat_timing.tcl`` reads the cell libraries
of both levels (RVT and LVT at the corner) and the SRAM's Liberty, then the
two netlists, and links the top from Liberty alone. The tile's own Liberty
view is never loaded, and the script stops if it is. Every ``ttd_tile``
instance it finds (``tile_0`` to ``tile_7``) gets the tile's SPEF with
``read_spef -path``.

The parasitics are checked in two ways. ``report_parasitic_annotation`` must
list no driver with a load, and every port net inside each tile must be in
that tile's file, since the report counts a net that crosses the edge as
annotated once its top part is. Drivers without any load (the spare outputs
of the adder cells and the unused ``scan_in[5]`` to ``scan_in[9]``) have no
wire and are left out. The constraints are the top's, read with the trees
built, and ``check_setup`` must come back clean but for those unused inputs.

Slack is reported four ways for setup and hold: overall, across a tile edge
(paths through a tile's ports), inside one tile (every pin of the data path
in one tile) and within the top alone. Insertion and skew of ``clk_core`` are
the latest late arrival and the spread of late arrivals over every register
clocked by it, the tiles' flops and the SRAMs included, as the clock report
of the top counts them.

Inputs
------

The databases are the routed top of commit ``a0cf84a``, on which sign-off's
slack and electrical groups ran, and the tile's final database, rebuilt from
the files of ``995121d``. While this record was written the top was
being placed and routed again from new layout scripts, so we timed saved
copies of the two databases::

    make -j2 top-flat top-flat-faults FLAT_BUILD=build/flat/a0cf84a \
      FLAT_TOP_DATABASE=build/flat/saved/cuanza_ttd.odb FLAT_TILE_DATABASE=build/flat/saved/ttd_tile.odb

The plain ``make top-flat`` takes the final databases and rebuilds them
first where their inputs have changed. The figures below will move with the
re-routed top.

Both levels' parasitics come from our own make rules, not from sign-off's
files, so that the target rebuilds from what is committed. Our top SPEF has
exactly the values of the one that the top's final stage writes. Sign-off
extracts its own, and over the whole top it reads 1.2% more resistance and
5.5% less capacitance than ours. One corner of parasitics serves both SS and
FF, since ASAP7 has one set of extraction rules, and sign-off's SS and FF
files are identical as well.

Note that the top's final stage and the clock report on "extracted wires"
write that SPEF but never read it back, and the router's timer sees no wires
until ``read_spef`` brings them (its message LPN-0014). Their figures on the
flow's extraction (357.4 ps of insertion at SS, +98.6 ps of setup and
-34.0 ps of hold) are therefore timed without wires. Read back, the same SPEF
gives 535.1 ps here.

Results
-------

Each session took 20 s to 30 s and 1.7 GB on 4 threads, and the whole target
46 s with two sessions at a time. From ``build/flat/a0cf84a/summary.txt``::

    flat: func SS setup overall                  +26.6 ps  ok   tile_0/feed.history[227]$_DFF_P_/QN to tile_0/interp.element[3].phase[3].filter.tail[14]$_DFF_P_/D
    flat: func SS setup within the top           +47.0 ps  ok   feeder_3.sample_count[0]$_DFFE_PP_/QN to feeder_3.feed_data[42]$_DFF_P_/D
    flat: func FF hold  overall                   +5.1 ps  ok   lanes.feeder_lane[1].second_data[55]$_DFF_P_/QN to feeder_1.ram.macro/wd_in[55]
    flat: func SS clk_core insertion  535.1 ps  limit 595  ok
    flat: func SS clk_core skew        66.7 ps  limit 100  ok

============================  ==========  ==========  ==========  ==========
worst slack, insertion, skew  func SS     func FF     shift SS    shift FF
============================  ==========  ==========  ==========  ==========
setup overall                 +26.6 ps    +265.5 ps   +167.9 ps   +573.6 ps
setup across tile edges       +113.5 ps   +265.5 ps   +167.9 ps   +573.6 ps
setup inside tiles            +26.6 ps    +466.3 ps   +747.7 ps   +886.4 ps
setup within the top          +47.0 ps    +306.8 ps   +459.8 ps   +665.9 ps
hold overall                  +16.7 ps    +5.1 ps     +16.7 ps    +5.1 ps
hold across tile edges        +44.9 ps    +10.8 ps    +44.9 ps    +10.8 ps
hold inside tiles             +33.4 ps    +7.7 ps     +33.4 ps    +7.7 ps
hold within the top           +16.7 ps    +5.1 ps     +16.7 ps    +5.1 ps
``clk_core`` insertion        535.1 ps    332.2 ps    535.1 ps    332.2 ps
``clk_core`` skew             66.7 ps     35.1 ps     66.7 ps     35.1 ps
============================  ==========  ==========  ==========  ==========

Every figure is within its limit in both modes. Hold is the same in both,
since it does not depend on the period and the hold checks at the scan flops'
``SI`` pins stay in ``func`` too. At SS the top's flops arrive from 468.4 ps
to 530.1 ps, the SRAM clock pins up to 535.1 ps and the tiles' 32,624 flops
from 474.5 ps to 512.0 ps.

Against sign-off
----------------

To tell the flat view from the extraction, we also ran ``func`` once on
sign-off's own SPEF files of the top and the tile (the same script by hand,
with ``FLOW_SPEF`` and ``FLOW_TILE_SPEF`` set to them).

==============================  ==============  ==============  ==============
figure                          sign-off,       flat, sign-off  flat, our
                                tile views      parasitics      parasitics
==============================  ==============  ==============  ==============
top setup, SS                   +58.8 ps        +53.3 ps        +47.0 ps
top hold, FF                    +2.8 ps         +2.8 ps         +5.1 ps
setup inside tiles, SS          +33.6 ps (*)    +33.6 ps        +26.6 ps
hold inside tiles, FF           +7.6 ps (*)     +7.6 ps         +7.7 ps
insertion, SS                   543.6 ps        543.6 ps        535.1 ps
skew, SS                        64.0 ps         69.0 ps         66.7 ps
insertion, FF                   341.7 ps        341.7 ps        332.2 ps
skew, FF                        34.9 ps         39.4 ps         35.1 ps
==============================  ==============  ==============  ==============

(*) the tile's own sign-off. The top's sign-off figures are those of the
record of the routed top, its clock figures from the clock report on
sign-off's parasitics.

On the same parasitics the flat sessions give sign-off's hold on its own path
(``feeder_6.ram.macro/wd_in[62]``), its insertion at both corners, and the
tile's own setup and hold on the same paths. Inside the tiles flat timing
reads the same as the tile alone here. The skew grows by 4 to 5 ps, because
the tiles' flops spread from 474.6 ps to 520.7 ps flat against 488.7 ps to
512.4 ps that the views' tree tables give, and the earliest tile flop sets
the low end. The top's worst setup path reads 5.5 ps worse flat on the same
parasitics, from stage delays that differ by up to 4.8 ps (the AO332x1
``_36325_``). We have not traced that.

Our own extraction reads the tile's worst setup 7 ps worse and the clock
8 ps to 10 ps faster than sign-off's, and these two differences set the gap
in the last column.

Port budgets follow the register nearest the mean clock arrival. Flat, the
mean counts the tiles' flops too, and that register may lie in a tile
(``tile_7/window_bank.element[0].fraction[76]`` at SS on our parasitics). A
port path then gets the clock pessimism credit that it shares with that
register, so ``tile_7`` to ``scan_out[2]`` reads +113.5 ps with 42 ps of
credit on our parasitics, and +72.5 ps on sign-off's, where that register is
a top flop. Sign-off times that output from the tile's pin (+129.6 ps), since
the views have no arc for ``scan_out``. Slack on port paths is therefore not
comparable between the two ways.

Checks
------

``make top-flat-faults`` plants five faults and sees each refused with its
own message::

    flat: parasitics tile_5      23603 nets from partial.spef, 2622 loaded nets without  FAIL
    flat: parasitics tile_5      25357 nets from ports.spef, 868 loaded nets without  FAIL
    flat: missing or empty input build/flat/a0cf84a/faults/missing.spef
    flat: cuanza_ttd does not link, some cells are in no Liberty file
    flat: constraints leave gaps: {Warning: There is 1 input port missing set_input_delay.} ...

The first gives ``tile_5`` a SPEF with every tenth net left out, the second
one with only its 868 port nets left out, the third a file that does not
exist, the fourth a tile netlist with one cell renamed, and the fifth
constraints with ``ring_clk`` as a virtual clock. The annotation report
alone did not notice the 86 port nets that the first fault drops, which
is why the port nets are also looked up by name.

The re-routed top
-----------------

The plain ``make top-flat`` then ran on the top with its own scan chains,
first on the layout of commit ``750c13d`` and then on those of ``7aec4c2``
and ``b536bdf``, which differ only in their fillers,
with the tile's final database unchanged:

============================  ==========  ==========  ==========  ==========
``b536bdf``                   func SS     func FF     shift SS    shift FF
============================  ==========  ==========  ==========  ==========
setup overall                 +26.6 ps    +247.9 ps   +239.6 ps   +601.2 ps
setup within the top          +62.4 ps    +299.4 ps   +429.1 ps   +646.6 ps
hold overall                  +31.7 ps    +7.7 ps     +31.7 ps    +7.7 ps
``clk_core`` insertion        514.3 ps    335.1 ps    514.3 ps    335.1 ps
``clk_core`` skew             40.4 ps     37.7 ps     40.4 ps     37.7 ps
============================  ==========  ==========  ==========  ==========

On ``750c13d`` setup at SS was +14.4 ps overall, on a path from the end of
a scan chain to its ``scan_out`` pin, insertion 514.1 ps and skew 47.3 ps.
With the SRAM clock pins on buffers of their own the clock reaches the
registers 21 ps sooner and spreads 26 ps less than on ``a0cf84a``. The worst
setup path now lies inside ``tile_7`` and the worst hold path inside
``tile_4``, both the tile's own.

The closed top
--------------

On the layout of commit ``4195bbd`` (the route from M2, the 5 um mesh, the
channel nets held on straight wires and the scan enable's slew repair), with
the tile routed from M2 as well:

============================  ==========  ==========  ==========  ==========
``4195bbd``                   func SS     func FF     shift SS    shift FF
============================  ==========  ==========  ==========  ==========
setup overall                 +13.9 ps    +238.5 ps   +182.3 ps   +564.2 ps
setup within the top          +36.1 ps    +294.3 ps   +423.0 ps   +640.6 ps
hold overall                  +31.4 ps    +9.2 ps     +31.4 ps    +9.2 ps
``clk_core`` insertion        527.8 ps    335.4 ps    527.8 ps    335.4 ps
``clk_core`` skew             41.0 ps     27.9 ps     41.0 ps     27.9 ps
============================  ==========  ==========  ==========  ==========

The worst setup path at SS now runs from the end of ``tile_7``'s chain 1 to
the ``scan_out[1]`` pin, a port path that mission mode times against the
pin's budget. The worst hold path lies inside ``tile_4``, the tile's own.

Not run or open
---------------

- The typical corner, which sign-off also times, is not part of the target.
- The tile's ring output loops back into its own feedthrough input on
  ``tile_2`` and ``tile_3``. Those two nets appear under two of the tile's
  ports, and the reader sums their entries with a note (STA-3280), which the
  script lets pass.
- The 5.5 ps on the top's worst setup path and the extraction gap against
  sign-off are not explained.
- The target is not part of CI, which ends with the top's placement.
