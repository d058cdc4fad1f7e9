Cuanza-TTD integration notes
============================

Cuanza-TTD is hardened as one block, ``cuanza_ttd``, of 483.624 um x
229.770 um in ASAP7. The floorplan follows the tile, whose size follows its
netlist, so the die moves a little with each change of the tile's RTL. It sits north of the array I/O block, with every wide
interface on its south edge and the clock, strobe, ring and scan pins on its
west edge. The ports and their cycle rules are given in the Cuanza-TTD
interface specification. This page lists what the chip must provide and what
it can expect. Figures marked (est.) are estimates until layout, and no
hand-off view below has been built from a routed layout yet.

Power
-----

The block routes signals on M1-M7 and has its supply mesh on M8 and M9. We
assume one VDD and one VSS bump in every 50 um x 50 um cell of the bump array,
each feeding the M9 straps under it, and the power sources of our IR analysis
are placed that way. A different bump map must be checked again. Of the 3%
static IR drop per rail, the block takes 2% at the top level and 1% in each
tile. The analysis takes the bumps as ideal sources, so the drop in the
package and the bumps is outside this budget. Each of the eight SRAMs is
counted at 4 mW.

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
``elem_valid`` or ``bsum_in_valid`` fixes the sample phase, and each tile adds
zero until its windows refill (status bit ``ready``).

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
   Keep requests at least 32 cycles apart. The new matrix and coarse delays
   apply from the beam sample whose even word reaches ``bsum_in`` 12 or 13
   cycles after the request.
4. Read ``accepted_toggle`` and ``refused_toggle`` with the next load to confirm
   the switch.

A request during a load is refused. One within about three ``clk_core`` cycles
of the early flag changing may go either way. In every case a switch is applied
to all tiles or to none. A new load can start right after a request,
because the shadows change only at the first shift, four ``ring_clk`` cycles
after ``ring_en`` is sampled. After a ring reset the controller must hold
``ring_en`` low for at least one cycle before a new load.

Scan
----

``scan_en`` is 0 in mission mode and 1 in scan shift. No chain mixes clocks.
The tile's chains are stitched through the cascade from tile 0 to tile 7 on
facing pins. Every stage is a scan flop whose only output is inverted, so a
chain of odd length hands out the complement of what went in. Scan shift
leaves every register, the active matrices and coarse delays too, in an
arbitrary state, so the chip applies a core reset and a ring reset, and
loads the ring again, before it returns to mission mode.

=========  ==============  ==============================================
chain      clock           content
=========  ==============  ==============================================
0 to 3     ``clk_core``    the tile's four core chains, through tiles 0 to 7
4          ``ring_clk``    the tile's ring chain, through tiles 0 to 7
5 to 8     ``clk_core``    the top's own core chains
9          ``ring_clk``    the top's own ring chain
=========  ==============  ==============================================

Hand-off views
--------------

The views below are planned for the tile and the top, all from one clean
rebuild. None of them has been built yet.

==================  ==========================================================
view                content
==================  ==========================================================
GDS                 tile and top layout, with the SRAM cells merged
LEF                 tile and top abstracts with pins and blockages
Liberty             tile and top timing models at the slow (SS, 0.63 V,
                    100 C), typical and fast corners
netlist             gate-level Verilog of tile and top
SPEF                extracted parasitics of tile and top
SDC                 constraints for the modes ``func`` and ``shift``
latencies           the measured ``bsum_latency_cycles`` and
                    ``elem_latency_cycles`` from the testbench
==================  ==========================================================

Every timing figure that involves the SRAMs rests on their typical-only model
and is an estimate.
