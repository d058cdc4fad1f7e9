Cuanza-TTD integration notes
============================

Cuanza-TTD is hardened as one block, ``cuanza_ttd``, of 483.624 um x
229.770 um in ASAP7. The floorplan follows the tile, whose size follows its
netlist, so the die moves a little with each change of the tile's RTL. It sits north of the array I/O block, with every wide
interface on its south edge and the clock, strobe, ring and scan pins on its
west edge. The ports and their cycle rules are given in the Cuanza-TTD
interface specification. This page lists what the chip must provide and what
it can expect. Figures marked (est.) are estimates until layout. Release
1.0 is built from commit ``da30429``, and the hand-off views and the figures
on this page come from its clean rebuild (``runs/release.rst``).

Power
-----

The block routes signals on M1-M7 and has its supply mesh on M8 and M9. We
assume one VDD and one VSS bump in every 50 um x 50 um cell of the bump array,
each feeding the M9 straps under it, and the power sources of our IR analysis
are placed that way. A different bump map must be checked again. Of the 3%
static IR drop per rail, the block takes 2% at the top level and 1% in each
tile. The analysis takes the bumps as ideal sources, so the drop in the
package and the bumps is outside this budget. Each of the eight SRAMs is
counted at 4 mW on top of its Liberty power.

On the mission window of the workload (every word valid, random samples,
distinct delays and taps, a ring load running), release 1.2 draws 195.5 mW at
TT, of which the eight tiles take 112.5 mW (14.07 mW each), the SRAMs
55.4 mW and the top's own cells 27.6 mW. The static drop is 1.82% on VDD and 1.81% on VSS at
the top, worst at the south pin band, and 0.64% and 0.77% inside a tile
(``runs/release.rst``). Release 1.1 drew 213.6 mW. These figures rest on the
SRAM's typical-only model and are estimates.

Clocks
------

``clk_core`` (1.0 GHz) and ``ring_clk`` (50 MHz) are asynchronous to each other
and enter on the west edge. The ``clk_core`` insertion delay from the pin to
our registers is at most 595 ps, with at most 100 ps of skew, so that it
matches the I/O block's clock. The chip must balance the I/O block's clock to
the same insertion. There is no clock multiplexer. In scan shift the tester
drives both clock pins at 100 MHz.

Port timing
-----------

Every data port has a register next to its pin. The budgets below count from
the mean clock arrival at our registers, which is what ``at_mean_arrival`` sets
in our constraints, and not from an ideal clock at the pin. The I/O block's
clock is taken to be matched to that mean. Each port is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

===========================  =============  ===========  ==================
ports                        mode           input max    output max
===========================  =============  ===========  ==================
``elem_*``                   ``func``       350 ps
``bsum_in_*``                ``func``       500 ps
``bsum_out_*``               ``func``                    400 ps
``beam_switch``              ``func``       500 ps
``ring_*``                   ``func``       10 ns        10 ns
``scan_*``                   ``func``       500 ps       500 ps
every port                   ``shift``      4 ns         4 ns
===========================  =============  ===========  ==================

South pin order
---------------

The south edge holds 1155 pins in the order fixed by the I/O block, from west
to east. Each bus has its valid pin at its west end, and every field is placed
I before Q, most significant bit first. The element pins spread over the west
two thirds of the edge and the 642 beam pins are packed into the east third.

=============  ===================  ============================================
pins           signal               order
=============  ===================  ============================================
0              ``elem_valid``
1 to 512       ``elem_data``        lane 0 to 31, bits ``16e+15`` down to ``16e``
513            ``bsum_in_valid``
514 to 833     ``bsum_in_data``     slot 0 to 7, bits ``40s+39`` down to ``40s``
834            ``bsum_out_valid``
835 to 1154    ``bsum_out_data``    slot 0 to 7, bits ``40s+39`` down to ``40s``
=============  ===================  ============================================

Inside the block, the upper row's tiles are the lower row's master mirrored.
Their feedthrough inputs (``ft_feed_in_*``, ``ft_ring_en_in``,
``ft_ring_busy_in``, ``ft_ring_in_in`` and ``ft_ring_out_in``) are tied low by
the top and their feedthrough outputs are left open. None of them reaches a
pin of the block.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, and every
flop resets synchronously. The clocks must therefore run while a reset is
held and for six edges after it is released.

In the table, ``E`` is the first edge at which the pin is sampled low (for the
assertion) or high (for the release).

=================================  ======================  ======================
rule                               ``rst_n``               ``ring_rst_n``
=================================  ======================  ======================
shortest low pulse                 2 ``clk_core`` edges    2 ``ring_clk`` edges
reset acts at edge                 ``E + 6``               ``E + 6``
first accepted cycle ends at edge  ``E + 6``               ``E + 6``
=================================  ======================  ======================

While the core is in reset, no stream word is accepted and ``bsum_out_valid``
is low. After power-up, assert both resets, then load the whole ring before
the first beam switch, because the shadow banks are not reset. A ring reset
alone keeps the shadows and the datapath running, but every beam switch is
refused until a full ring load has followed it. After a core reset, the first
``elem_valid``, or the first ``bsum_in_valid`` after a cycle without it, fixes
the sample phase, so a reset in mid-traffic locks on the array's next even
cycle (interface specification, section Clocks and sample phase). Every
sender must raise ``bsum_in_valid`` on a beams 0-7 word only. The chip then adds
zero to every beam until its windows have refilled and the first beam switch
after the reset has been accepted, which loads every tile's matrix on the same
beam sample. A chip that is reset alone, or brought up after the others of a
panel, therefore leaves the steered sums of the chips behind it untouched
(each beam 1/16 weaker) until the controller switches it, provided its element
stream runs. Without one, and with a beam-sum stream that never pauses, it
stays unlocked and passes no beam-sum word as valid, so the sums of every chip
before it are dropped. Release 1.0 added the tiles' unsteered tap-0 sums in
that time.

A controller learns that the chip contributes from the eight tile ``ready``
bits of a ring load, which read 1 only once the windows have refilled and a
switch has been accepted since the last core reset. They read 0 after any
core reset, also one that the controller did not cause, until the next
accepted switch. ``accepted_toggle`` only reports the top's decision on a
request, and a core reset clears it to 0, so it cannot show this: after a
reset it reads as if a switch had been accepted whenever it was 1 before.

The controller should read ``phase_error`` (ring position 3) with every load.
It reads 1 once an ``elem_valid`` has come on an odd cycle since the last core
reset, and stays 1 through ring resets. The chip then drops every such
sample. To recover:

1. Realign the element stream at its source, so that ``elem_valid`` comes on
   the array's even cycles.
2. Apply a core reset (``rst_n`` low for at least two ``clk_core`` edges).
   The streams may keep running through it.
3. Load the ring and check that ``phase_error`` reads 0, then raise
   ``beam_switch`` as in step 4 of Power-up and check the tile ``ready``
   bits with the next load.

The flag sees only the phase of ``elem_valid``. A slip of data lanes that
keeps their valid in place, or of the element stream against the beam-sum
stream before the lock, leaves it at 0. Release 1.2 and earlier report a
toggle in this position, which an even number of errors between two loads
leaves unchanged.

Power-up
--------

The chip brings the block up in this order.

1. Start both clocks with ``scan_en`` low, and hold ``rst_n`` and
   ``ring_rst_n`` low for at least two edges of their clocks.
2. Release ``ring_rst_n``, then ``rst_n``. Each release acts six edges after
   it is sampled high, and every read-only ring position holds its status
   from the third ``ring_clk`` edge after that.
3. Start the streams. The first ``elem_valid``, or the first word of a
   beam-sum stream that starts after the reset, fixes the sample phase.
4. Load the whole ring, wait seven ``ring_clk`` cycles and raise
   ``beam_switch``. Read ``accepted_toggle`` with the next load that starts
   at least three ``ring_clk`` cycles after the request. Until that
   switch is accepted, the chip adds nothing to the beams.
5. Load the ring again (or go on with the next image) and check that all
   eight tile ``ready`` bits read 1: the chip now contributes.

After scan shift the same order applies from step 1, because scan leaves
every register, the shadows included, in an arbitrary state.

Configuration ring and beam switch
----------------------------------

The ring holds ``L`` = 2868 bits, so a full load takes about 57.4 us at
50 MHz. Its map and bit order are in the interface specification, section
Configuration ring. We load and switch as follows.

1. Send the ``L`` bits of the image with ``ring_en`` high for each bit. The
   controller may pause ``ring_en``, but the total must be a whole multiple of
   ``L`` for the ring to read as loaded. The old contents leave at
   ``ring_out`` during the load, with the status as it was when the load
   began.
2. Wait at least seven ``ring_clk`` cycles after the last cycle with
   ``ring_en`` high. The early busy flag falls six edges after that cycle, and
   the top needs about three ``clk_core`` cycles to see it.
3. Raise ``beam_switch`` for at least one cycle after at least one low cycle.
   Leave at least 32 cycles after an accepted request before the next one; a
   core reset ends that wait (interface specification, section Beam switch).
   The new matrix and coarse delays apply from the beam sample whose even word
   reaches ``bsum_in`` 12 or 13 cycles after the request.
4. Read ``accepted_toggle`` and ``refused_toggle`` with the next load that
   starts at least three ``ring_clk`` cycles after the request to confirm the
   switch, and the tile ``ready`` bits to confirm that the chip contributes.

A request during a load is refused. One within about three ``clk_core`` cycles
of the early flag changing may go either way. In every case a switch is applied
to all tiles or to none, so after a core reset the chip contributes whole or
not at all. A new load can start right after a request,
because the shadows change only at the first shift, four ``ring_clk`` cycles
after ``ring_en`` is sampled, but its status may not yet show the request's
outcome (step 4). After a ring reset the controller must hold ``ring_en`` low
for at least one cycle before a new load.

Scan
----

``scan_en`` is 0 in mission mode and 1 in scan shift. No chain mixes clocks.
The tile's chains are stitched through the cascade from tile 0 to tile 7 on
facing pins. Every stage is a scan flop whose only output is inverted, so a
chain of odd length hands out the complement of what went in. Scan shift
leaves every register, the active matrices and coarse delays too, in an
arbitrary state, so the chip applies a core reset and a ring reset, and
loads the ring again, before it returns to mission mode.

The lengths below are those that the scan shift simulation of release 1.2's
routed netlists traced and shifted. The window's newest pointer adds three
flops to each tile and the tile's chains are stitched again from the new
placement, so chip chains 0 to 2 are eight flops longer than in release 1.1.
The spare flops are on no chain.

=========  ==============  ======  ==============================================
chain      clock           flops   content
=========  ==============  ======  ==============================================
0 to 2     ``clk_core``    8,168   the tile's core chains 0 to 2, through tiles 0 to 7
3          ``clk_core``    8,152   the tile's core chain 3, through tiles 0 to 7
4          ``ring_clk``    2,616   the tile's ring chain, through tiles 0 to 7
5 to 7     ``clk_core``    2,477   the top's own core chains
8          ``clk_core``    2,475   the top's own core chain
9          ``ring_clk``    343     the top's own ring chain
=========  ==============  ======  ==============================================

Spare cells
-----------

From release 1.2 both levels carry islands of spare cells for a change in
metal only. Every island holds two SDFHx1, two each of NAND2x1, NOR2x1 and
INVx1, one each of AOI22x1, OAI22x1, OA21x2, AO21x1 and XOR2x2, two BUFx4
and a TIEHIx1 and TIELOx1 pair, all of the R flavour: 17 cells. Their inputs
are held by the island's own tie cells and their outputs are open. The spare
flops are off the scan chains and off the clock tree, and the kit has no
scan flop with a reset, so a change that needs one builds the reset from the
island's gates.

=======  =======  ===============================================  =========
level    islands  where                                            cells
=======  =======  ===============================================  =========
tile     12       a grid of four columns by three rows over the    204
                  core, in every tile instance
top      16       a grid of eight columns by two rows over the     272
                  strip between the pin register rows and the
                  lower tiles, among the feeders and lanes
=======  =======  ===============================================  =========

Cells are named ``spare_r<row>_c<column>_<kind>_<index>``, rows from the south
and columns from the west (``spare_r1_c2_nand2_0``). None stands in the pin
register rows. They are fixed from placement on and sit in the same place in
every later database, the hand-off's included.

Release 1.3's metal-only change uses nine of the top's spares: seven gates,
one SDFHx1 and one BUFx4 in island ``r0_c3`` and one BUFx4 in island ``r0_c1``
(design specification, section Spare cells). The top keeps 263 spares and
each tile its 204. The SDFHx1 in use is clocked from a ``clk_core`` leaf and
is on no scan chain, so scan does not test it.

Latencies
---------

The bench measures these in its workload runs, and the hand-off target copies
them from the sign-off reports of the same build into ``latencies.json``.
Releases 1.1 and 1.2 keep every latency of release 1.0.

=========================================  ======  ==================================
figure                                     cycles  run
=========================================  ======  ==================================
beam-sum latency of the chip               20      top bench, workload, release 1.1
element latency less the programmed delay  16      top bench, workload, release 1.1
beam-sum latency of one tile               2       tile bench, every run, release 1.1
=========================================  ======  ==================================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``, at the end of
``make signoff``, once both level configurations have passed. Every view
comes from the final databases of that build. The target reads each level's
sign-off report (``build/signoff/NAME/report.json``) and stops unless the run
passed. Release 1.1's views were written from its ECO databases by ``make
eco-handoff`` at commit ``a1e1200``. A
missing input or a failed step stops it as well, and nothing is rebuilt on
the way.

==============  ===========================  =================================================
view            files                        content
==============  ===========================  =================================================
GDS             ``ttd_tile.gds``,            the final layouts, as sign-off read them
                ``cuanza_ttd.gds``
LEF             ``ttd_tile.lef``,            abstracts with every pin and each used layer
                ``cuanza_ttd.lef``           blocked over the whole block
Liberty         ``NAME_SS.lib``,             one cell for each level, mode ``func``
                ``NAME_TT.lib``,
                ``NAME_FF.lib``
netlist         ``NAME.v``                   the logic, and at the top the SRAMs and tiles,
                                             without supplies, taps and fillers
netlist         ``NAME.pg.v``                every instance, taps and fillers too, with
                                             ``VDD`` and ``VSS`` as ports and on every cell
SPEF            ``NAME.spef``                the level's own nets, extracted from its final
                                             database
SDC             ``NAME_func.sdc``,           the constraints of each mode, written flat
                ``NAME_shift.sdc``
latencies       ``latencies.json``           ``bsum_latency_cycles`` of the tile, and
                                             ``bsum_latency_cycles`` and
                                             ``elem_latency_cycles`` of the top
manifest        ``manifest.json``            size and SHA-256 of every file, and the commit
                                             with any uncommitted changes
==============  ===========================  =================================================

The top's GDS places the tile's own layout at each of the eight tiles. The kit
has no layout for the SRAM, so each of the eight SRAMs is an empty cell named
``fakeram_256x64``, under which the chip must merge the memory's layout.

The tile's supply pins are its M6 straps. The top's grid is built without pins,
since the chip feeds it from bumps, so the target gives ``VDD`` and ``VSS`` pins
on the M8 and M9 mesh to a copy of the final database and writes the top's
abstract and its netlist with supplies from that copy. The tile's abstract is the
one that the top was built and signed off with.

The Liberty views are written at the kit's three corners, SS (0.63 V, 100 C),
TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each in a session of its own from the
routed block with propagated clocks and extracted wires. The tile's are the
views that the top's layout and sign-off read. The top's take those views for
its tiles and the SRAM's Liberty, which is typical only, at every corner. Every
figure of a path through an SRAM therefore rests on the typical model with the
10% derate of our constraints, and is an estimate at SS and FF. The views leave
out the exceptions between ``clk_core`` and ``ring_clk``, so a port path that
crosses between the two clocks is timed more tightly in them than in our
constraints.

The kit has one set of extraction rules, so each SPEF serves all three corners,
as in our sign-off. The top's SPEF holds only the top's own nets, and the nets
inside the tiles are in ``ttd_tile.spef``. The netlists without supplies and
the SPEF files are written by the same script as those of our flat timing
(``make top-flat``), which reads them with ``read_spef -path`` for each tile.

Each SDC is written by the timer after it has read our constraints with
``SIGNOFF_MODE`` set, on the routed block at SS with its extracted wires. The
clocks are propagated, and each port budget names the register nearest the
mean clock arrival, as ``at_mean_arrival`` chose it there. Sign-off makes that
choice in a session of its own and can name another register. The files carry
no ``set_units``, so their times are in ps and their loads in fF, the units of
the kit's libraries and of our constraints. No procedure or variable is left
in them.

Of these views, our own runs read the GDS files (both sign-off runs), the
tile's LEF and Liberty (the top's layout and sign-off) and the netlists without
supplies and the SPEF files (flat timing). Each level's Liberty views are
written one corner a session, and ``make handoff-views-check`` holds every
clock-to-output arc of both levels' views to fall by 5% or more from SS to TT
and from TT to FF (on release 1.2: tile 1,316 and top 1,328 delay tables, the
fast view at most 0.815 of the typical one), so that no view carries another
corner's delays. No run of ours times the chip with the top's Liberty or
reads the top's LEF, the netlists with supplies or the flat SDC files.
