Cuanza-TTD design specification
===============================

Cuanza-TTD forms 16 beams from 32 antenna elements by true time delay and adds
them onto the beam sums of the previous chip of the panel, which chains 16
chips. Each element sample is first delayed by a whole number of samples in a
history memory (the coarse delay). It is then interpolated at quarter-sample
phases into a short window of taps, and for every element-beam pair a crossbar
picks one tap (the fine delay). The picked taps of a group of four elements are
added, and that partial sum is added onto the beam sum that passes through the
chip as a cascade. The block is built in ASAP7 at 1.0 GHz and hardened on two
levels, the tile ``ttd_tile`` placed eight times and the top ``cuanza_ttd``.

What is seen at the ports and at the configuration ring, cycle by cycle, is
fixed in the Cuanza-TTD interface specification, called the interface
specification below. This page gives the structure behind it. Both levels
have been synthesized and placed at full size, and the run records give the
figures of those runs. Every size marked (est.) is still an estimate, and so
is every figure that rests on the SRAM's typical-only model or on the tile's
views from its placed layout.

Numbers and formats
-------------------

=======================  ==========================================================
quantity                 value
=======================  ==========================================================
``clk_core``             1.0 GHz, so a sample period is two cycles (even and odd)
element sample           8-bit I and 8-bit Q, two's complement, 500 MS/s
window depth ``W``       6 samples, accepted from 3 to 6
taps per element         ``4W`` = 24, so a tap index has ``ceil(log2(4W))`` = 5 bits
tap                      10-bit I and Q, in quarters of an input step
partial sum of a tile    12-bit I and Q
beam sum                 20-bit I and Q, exact, modulo ``2**20``
coarse delay             9 bits, legal range 4 to 259 samples
configuration ring       ``L`` = 2868 bits on ``ring_clk`` at 50 MHz
=======================  ==========================================================

A full panel adds at most 16 chips x 32 elements x 512, which is ``2**18``, so
the 20-bit sums never overflow in a legal panel. The interpolator coefficients
and the rounding are given in the interface specification, section
Contribution.

The window depth is the one parameter that moves the size. The crossbar
(``4W``:1 selectors), the window registers and the ring follow it, while the
throughput and the cascade latency do not. A deeper window gives a wider fine
delay span within a sector.

=====  ====  ==========  ==============  ============  ======  =================
``W``  taps  index bits  window flops    tile segment  ``L``   span of the taps
=====  ====  ==========  ==============  ============  ======  =================
3      12    4           960             258           2356    2.75 samples
4      16    4           1280            258           2356    3.75 samples
5      20    5           1600            322           2868    4.75 samples
6      24    5           1920            322           2868    5.75 samples
=====  ====  ==========  ==============  ============  ======  =================

Units and pipeline
------------------

Top
~~~

The top holds 23,032 cells of its own besides its 16 macros (eight tiles and
eight SRAMs). With eight tiles of 21,395 cells the chip holds
8 x 21,395 + 23,032 = 194,192 cells. Both figures come from the synthesis of
the frozen RTL in the build of commit ``ebd2821``. Layout adds the clock trees
and repair buffers, and the run records give the routed counts. Release 1.1
added six cells to each routed tile by its ECO (the contribution flag, three
gates and two scan buffers) and none to the top. In release 1.2 the top
synthesizes to 23,058 cells of its own and the tile to 20,815, so the chip
holds 8 x 20,815 + 23,058 = 189,578 cells at synthesis, with 8 x 204 + 272 =
1,904 spare cells apart from them.

==============  ============================================================
unit            content
==============  ============================================================
pin registers   one register next to every element, ``bsum_in`` and ``bsum_out`` pin, in the south band
lane fan-out    two register stages that carry the lanes and ``elem_valid`` together to the feeders of each column, up to about 500 um (est.)
feeders (8)     one ``fakeram_256x64`` behind the wrapper ``ram_256x64``, write staging, read staging and the coarse delay of four elements
cascade ends    one transit register stage from the ``bsum_in`` pin registers to tile 0 and one from tile 7 to the ``bsum_out`` pin registers, each near the middle of its route of up to about 690 um (est.)
control         reset synchronizers and distribution, beam-switch sequencer, the top's ring segment, clock gates
==============  ============================================================

Carrying ``elem_valid`` through the same two stages as the lanes matters. With
a single stage the far feeders saw the valid one cycle after their samples.

The plan put the top at about 16,000 cells with no split by unit. The table
gives the measured cells of each unit, counted in the synthesized netlist of
the same run by ``scripts/unit_cells.py``. Registers and clock gates carry the
name of their unit. Every other cell goes to the unit of the nearest registers
it feeds, or to that of the cells driving it where it feeds only pins and
macros. The six cells left belong to the top module itself, a tie cell for
the upper tiles' feedthrough inputs and five buffers that hold
``scan_out[9:5]`` low until the top's own chains are stitched.

==============================  ======  =========  ======
unit                            cells   registers  share
==============================  ======  =========  ======
``pins``                        1,811   1,161      7.9%
``lanes``                       2,426   1,033      10.5%
``feeder_0`` to ``feeder_7``    16,628  7,016      72.2%
``transit_in``                  971     323        4.2%
``transit_out``                 322     321        1.4%
``core_reset``                  43      26         0.2%
``ring_reset``                  35      18         0.2%
``ring_front``                  103     27         0.4%
``ring_segment``                608     298        2.6%
``switch_sequencer``            79      26         0.3%
top module, tie-offs            6       0          0.0%
total                           23,032  10,249     100%
plan for the whole top (est.)   16,000
==============================  ======  =========  ======

The top comes out 7,032 cells (44%) above the plan, and the feeders alone hold
more than the whole estimate. Each feeder has 2,071 to 2,085 cells. Of its 877
flip-flops, 512 are the read staging (two 64-bit words for each of its four
elements) and 192 the write staging, and about 1,200 further cells are its
logic and clock gates. The pin registers, the lane stages and the cascade ends
add 5,530 cells, 2,838 of them flip-flops, and control takes 868.

Tile
~~~~

The tile was planned at about 25,000 cells at ``W`` = 4 (est.). The first synthesis gave 17,787 cells at ``W`` = 4, 20,028 at 5 and 21,617 at 6, so ``W`` = 6 comes nearest the estimate and is the depth we build. The synthesis of the frozen RTL in the build of commit ``ebd2821`` gives 21,395 cells at ``W`` = 6. Release 1.2's RTL gives 20,815 cells at synthesis in its release build (commit ``ef030a7``), 23,826 routed, with the 204 spare cells apart.

==============  ============================================================
unit            content
==============  ============================================================
feed input      four element samples and a valid per sample period, from the feeder below
interpolators   three 4-tap phase filters per element, with I on the even and Q on the odd cycle, so 12 filter datapaths
window          ``W`` slots of four taps of 20 bits per element, one slot written per sample period under its own clock gate, and a newest pointer
crossbar        32 selectors (4 elements x 8 beams), each ``4W``:1 of 20 bits, beams 0-7 on even words and 8-15 on odd words, each entry turned into a slot by the newest pointer
beam adders     per slot, the four picked taps reduced to a sum and a carry word (a 12-bit partial sum in carry-save form) one cycle ahead, then the add of both onto the incoming sum
delay matrix    a shadow bank (the tile's ring segment, ``ring_clk``) and an active bank (``clk_core``) of 64 entries of 5 bits
==============  ============================================================

The crossbar is the largest unit. Each of its 640 bit selectors is a ``4W``:1
multiplexer (24:1 at ``W`` = 6), about 14,700 two-input multiplexers in all
(est.).

Since release 1.2 the window is a ring of ``W`` slots per element instead of
a shift register. A window load writes the new sample's four taps into the
slot after the newest one and moves the newest pointer there, so one slot in
``W`` is clocked per sample and the rest keep their values. A matrix entry
still names a tap by its depth ``d`` in samples and its phase, and the
crossbar finds depth ``d`` in slot ``newest - d`` (modulo ``W``). It forms the
slot of both entries of a selector (beams ``s`` and ``s + 8``) from the
registers alone, and the late ``odd`` bit then picks one of them, as it picked
one of the two entries before. A core reset sets the pointer to the last slot,
so the first load after it fills slot 0; until the window is full again the
partial sums are zero, as before.

The tile takes its crossbar half from the ``odd`` bit of the word at its own
input, not from a chip-wide phase. The window and the active matrix load only
between an odd word and the next even word, so both halves of one sample see
the same taps, and the feed's phase into the tile is set to match.

Beam-sum latency
~~~~~~~~~~~~~~~~

Every register on the cascade adds one cycle. The tile has exactly two,
register A at its west edge, which takes the previous tile's output across the
channel, and register B behind the adder at its east edge.

==================================  ===========
stage                               cycles
==================================  ===========
``bsum_in`` pin register            1
transit stage to tile 0             1
eight tiles, registers A and B      8 x 2 = 16
transit stage from tile 7           1
``bsum_out`` pin register           1
total                               20
==================================  ===========

The 20 cycles meet the limit exactly and are even, so beams 0-7 leave on
even cycles. No other stage may be added on the cascade.

Element latency
~~~~~~~~~~~~~~~

The element path is counted at the pins for tap ``j`` = 0 and a coarse delay
of ``D`` samples.

=========================================================================  ==========
stage                                                                      cycles
=========================================================================  ==========
pin register, two lane stages and the feeder, plus the coarse delay        7 + 2D
tile feed port to the adder of beams 0-7 for the window's newest sample    6
tap 0 lies one sample behind the newest sample                             2
beams 8-15 are added one cycle later                                       1
total less the programmed delay                                            16
=========================================================================  ==========

The limit is 24 cycles plus the programmed delay, so 8 cycles are left. The exact rule for every tap is in the interface specification, section
Latency.

Memories
--------

Each feeder has one single-port ``fakeram_256x64`` (16.72 um x 42 um, pins on
one long edge on M4). Four elements need four writes and four reads every four
samples, which is eight cycles. We therefore store four consecutive samples of
one element in one 64-bit word, so that a fixed eight-cycle schedule gives one
access per cycle and needs no arbitration. Each even cycle is a write slot and
each odd cycle a read slot.

=====================  ===========================================================
cycle of the period    access
=====================  ===========================================================
even                   write the block that one element completes with this sample
odd                    read for element ``i`` in the periods ``n = i (mod 4)``
=====================  ===========================================================

Element ``i`` starts its blocks ``i`` samples later than element 0. Then
exactly one block is complete in every sample period, and the one-block write
staging of an element is never overwritten before its slot. With aligned
blocks all four elements would finish in one cycle, and the staging of the
last one would be overwritten before its slot. Two read staging blocks per element cover the time between a
read and the use of the block.

With the feeder's output register four cycles after its input register, the
read of a block comes ``8*floor(D/4) - 5`` cycles after that block was written,
and block ``b + 64`` overwrites block ``b`` 512 cycles after its write (64
blocks of 8 cycles). The limits follow from these two numbers.

- ``D_MIN`` = 4 is the smallest delay at which the read follows the write
  (``8 - 5 = 3 > 0``, while ``D`` = 3 would read 5 cycles before the write).
- ``D_MAX`` = 259 is the largest at which the read still comes before the
  overwrite (``8*64 - 5 = 507 < 512``, while ``D`` = 260 gives 515).

A shadow value outside the range is clamped to the nearer limit when it is
loaded. A change of the coarse delay can need blocks that neither staging
block holds, so the feeder blanks eight samples (two blocks) of that element
after a change. The feeder also outputs zero for any sample that was not
written since the lock, which covers the stale history after a core reset and
the unwritten words after power-up. The interface specification, section
Coarse delay, gives both rules.

The kit's model of the SRAM ORs each write into the old word, so we simulate
with a behavioural model of our own. The SRAM has a typical Liberty view only,
which the constraints derate by 10%, and every SRAM timing figure is an
estimate.

Clocks, resets and modes
------------------------

============  ====  ==========  ===========  =====================================================
clock         pin   ``func``    ``shift``    domain
============  ====  ==========  ===========  =====================================================
``clk_core``  west  1.0 ns      10 ns        datapath, feeders, active matrices, switch sequencer
``ring_clk``  west  20 ns       10 ns        configuration ring and shadow banks
============  ====  ==========  ===========  =====================================================

The two clocks are asynchronous. In mode ``func`` ``scan_en`` is 0. In mode
``shift`` ``scan_en`` is 1 and the tester drives both clock pins at 100 MHz.
There is no clock multiplexer. Clock gates are the kit's ICG behind the wrapper
``clock_gate``, with the test enable tied to ``scan_en``. The window (one gate
per slot and element), the interpolator taps, the feed registers and the
active matrix are gated.

ASAP7's scan flops have no asynchronous reset, so every flop resets
synchronously. ``rst_n`` and ``ring_rst_n`` are synchronized in their own
domains by the wrapper ``sync_cell`` and then distributed through a pipeline
of equal depth to every tile and feeder, ending in the tile's own input
register. The whole domain therefore enters and leaves reset in one cycle, six
edges after the pin is sampled. Only control registers are reset. The active
matrices and coarse delays count as control, so a core reset sets every tile
and feeder to the same legal default. The shadow banks are kept.

Configuration ring and beam switch
----------------------------------

The ring runs from ``ring_in`` through the top's segment (4 status bits and
32 coarse delays of 9 bits, 292 bits) and then through the tiles in the order
0, 7, 1, 6, 2, 5, 3, 4 (322 bits each) to ``ring_out``. Each column's ring
goes up through the lower tile's feedthrough into the upper tile and comes back
down through the lower tile. The map is in the interface specification,
section Configuration ring.

``ring_en`` and ``ring_in`` are delayed together by four ``ring_clk`` edges
inside the chip. Every cycle with ``ring_en`` high then shifts exactly one bit,
the one sampled with it, while the busy flags rise ahead of the shift. A
controller cannot mark its data with ``ring_en`` and lose the first bits.

For ``ring_en`` first sampled high at ring edge ``k`` and last at ``k'``:

=============================  ============
event                          ring edge
=============================  ============
early busy flag rises          ``k``
late busy flag rises           ``k + 2``
first shift                    ``k + 4``
last shift                     ``k' + 4``
late busy flag falls           ``k' + 5``
early busy flag falls          ``k' + 6``
=============================  ============

A swap is decided once, in the top, and never refused by a tile. The top
accepts a request only while its synchronizer shows the early flag low and the
ring loaded. Each tile loads its active matrix only while its own synchronizer
of the late flag is low. Two margins keep a swap whole.

- An accepted request saw the early flag low, so that flag rose at most about
  3 ns before the request. The late flag then rises 40 ns after it, about
  37 ns after the request at the earliest. The last tile loads its matrix 28
  cycles (28 ns) after the request at most, so every tile has loaded about
  9 ns before the late flag can even reach its synchronizer.
- The late flag falls one ``ring_clk`` cycle (20 ns) before the early flag. By
  the time the top sees the early flag low, every tile has seen the late flag
  low for about 20 ns less one synchronizer delay.

If the late flag fell after the early flag, a request accepted just after a
load could reach a tile that still saw the late flag high. That tile would keep
its old matrix while the rest took the new one. The shadows change only at the
first shift of a burst, 80 ns after the early flag rises, so a controller needs
no quiet time after a request.

A ring reset stops a burst, clears ``loaded`` and keeps the shadows. After it
``ring_en`` is ignored until it has been sampled low, and the ring reads as
loaded only after a whole multiple of ``L`` shifts, at least ``L``. A reset in
the middle of a load can therefore never leave a displaced matrix marked as
loaded.

An accepted request at pin cycle ``c_s`` applies to the beam sample whose even
word reaches ``bsum_in`` in the first even cycle at or after ``c_s + 12``. The
top sets the ``swap`` marker on the odd word just ahead of that sample, so
every tile swaps for the same output beam sample, and it switches each feeder's
coarse delays at the sample that matches its tile's place in the cascade.
A request less than 32 cycles after one accepted since the last core reset
is refused. The cycle rules are in the interface specification, section Beam
switch.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every signal that passes between ``clk_core`` and ``ring_clk`` leaves a
register and is either synchronized in two stages or held still by a busy flag
while the other domain takes it.

=========================================  ============  =============================================
signal                                     taken on      made safe by
=========================================  ============  =============================================
top status toggles                         ``ring_clk``  synchronizers in the top's ring segment
``ready`` (early flag low, ring loaded)    ``clk_core``  synchronizer in the beam-switch sequencer
late busy flag                             ``clk_core``  synchronizer in each tile
shadow coarse delays                       ``clk_core``  held by the early busy flag
shadow matrix                              ``clk_core``  held by the late busy flag (inside the tile)
tile ``ready`` and ``swap_toggle``         ``ring_clk``  synchronizers in each tile
=========================================  ============  =============================================

The feeders take the shadow coarse delays without a synchronizer. Their active
delays load only when the swap pulse of an accepted request opens their clock
gate, and feeder 7 loads 18 or 19 cycles after the accept. The accept comes at
most about 3 ns after ``ready`` falls, which happens at the ring edge at which
the early flag rises. The shadow first shifts 80 ns after that edge, so the
last feeder has loaded with more than 55 ns to spare.

In scan shift every scan flop loads its scan input, so the path from the
shadow into the active delays captures nothing, and no chain mixes the two
clocks. Scan shift leaves the active delays undefined until a core reset sets
them to ``D_MIN``. The SRAMs stay disabled while ``scan_en`` is high.

Partitions and floorplan
------------------------

``ttd_tile`` is one master, placed R0 in the lower row and MY in the upper row.
Tiles 0 to 3 are the lower row from west to east and tiles 4 to 7 the upper
row from east to west, so the cascade runs east through the lower row, turns
up in the east margin and runs west through the upper row. Column ``c`` serves
elements ``8c`` to ``8c+7``.

======================  ==============================  ==================================================
item                    size                            derivation
======================  ==============================  ==================================================
tile cells, synthesis   3,171 um2                       21,395 cells, synthesis of the frozen RTL in the build of commit ``ebd2821``
tile cells, placed      3,694 um2                       49.9% of the 7,399.6 um2 core, with scan flops, timing repair and tap cells, same build
tile cells, routed      3,902 um2                       53% of the core, with the clock trees and hold buffers, same build
tile die area           7,786.2 um2                     107.568 um x 72.384 um
tile                    107.568 um x 72.384 um          3:2 with the long side south, 249 x 0.432 um, 260 rows of 0.27 um plus margins, sized from the netlist with scan flops at 52%, 3,492.6 um2 x 1.10 / 0.52 = 7,388 um2 of core
vertical channels       7.776 um                        at most 8 um, 18 x 0.432 um, for the cascade hop and the scan hop
column step             115.344 um                      tile plus channel, 267 x 0.432 um
middle channel          7.968 um                        row step 80.352 um, a multiple of the 0.048 um M4 pitch, for the upper row's feed, ring, clocks and resets
east margin             10.020 um                       the 328-net turn from tile 3 up to tile 4, about 640 vertical tracks on M3, M5 and M7
west margin             20.004 um                       ``bsum_in`` up to tile 0, tile 7's output down to the strip, and the west pins
south strip             75.024 um                       a 42 um macro row over a band of about 33 um for pin registers and the horizontal buses
die                     483.624 um x 229.770 um         20.004 + 4 x 107.568 + 3 x 7.776 + 10.020, and 75.024 + 2 x 72.384 + 7.968 plus a 2.010 um north margin
======================  ==============================  ==================================================

The channels hold nets that join facing pins on one track, so the sizes are set
on the routing grid. The vertical layers M3 and M5 have pitches of 36 nm and
48 nm and the site is 54 nm wide, so tile width, channels, margins and column
step are multiples of 0.432 um. Then every column has the same offset to the
M3 and M5 tracks. The row step is a whole number of pitches of every
horizontal layer that carries tile pins. Only M4 (48 nm) does, so the row
step is a multiple of 0.048 um and the cascade pins are on the grid in both
rows. Under the MY mirror a pin at ``x`` moves to
``W_tile - x``. The kit's tracks start a quarter pitch from the origin, which
would put a mirrored pin half a pitch off its partner's track. Both levels
therefore start their M3 and M5 tracks half a pitch from the origin, and the
tile width is a multiple of both pitches, so the tile's pin tracks map onto
themselves.

A feedthrough enters the south edge at ``x`` and leaves the north edge at the
same ``x``, and the tile's own feed pins sit at ``W_tile - x``. After the
mirror, the upper tile's own feed pins face the lower tile's feedthrough
outputs across the middle channel on one track. The upper tile's feedthrough
inputs are tied off by the top. The clock pins sit in the middle of the south
edge, where the mirror leaves them.

In each column of the strip we place, from west to east, the lower feeder's
logic, its SRAM (R0, pins facing west), the upper feeder's SRAM (MY, pins
facing east) and the upper feeder's logic. Each feeder's logic then sits under
the tile pins it drives. The two SRAMs take 33.4 um of the 115.8 um column
step, which leaves about 82 um for the two feeders' logic and the halos (est.).

The south edge holds 1155 pins. The element bus (513 pins) spreads over the
west two thirds, about 0.63 um a pin (est.), so each column's lanes arrive near
it. The 642 beam pins are packed into the east third, about 0.25 um a pin
(est.). ``bsum_in`` runs west along the band and up the west margin into tile
0, and tile 7's output runs down the west margin and east along the band to the
``bsum_out`` pins. The band's M4 and M6 tracks, about 1,200 in 33 um, carry
these 642 nets and the lanes that move east (est.).

Spare cells
-----------

Both levels carry islands of spare cells, so that a later change can be made
in metal only. Every island holds the same 17 cells, named
``spare_r<row>_c<column>_<kind>_<index>`` with rows counted from the south and
columns from the west (``spare_r1_c2_nand2_0``).

=====  =======================  =====  ==============
kind   cell                     count  inputs held by
=====  =======================  =====  ==============
sdfh   ``SDFHx1_ASAP7_75t_R``   2      tielo
nand2  ``NAND2x1_ASAP7_75t_R``  2      tiehi
nor2   ``NOR2x1_ASAP7_75t_R``   2      tielo
inv    ``INVx1_ASAP7_75t_R``    2      tiehi
aoi22  ``AOI22x1_ASAP7_75t_R``  1      tiehi
oai22  ``OAI22x1_ASAP7_75t_R``  1      tielo
oa21   ``OA21x2_ASAP7_75t_R``   1      tielo
ao21   ``AO21x1_ASAP7_75t_R``   1      tiehi
xor2   ``XOR2x2_ASAP7_75t_R``   1      tielo
buf    ``BUFx4_ASAP7_75t_R``    2      tiehi
tiehi  ``TIEHIx1_ASAP7_75t_R``  1
tielo  ``TIELOx1_ASAP7_75t_R``  1
=====  =======================  =====  ==============

The inputs of a spare go to its own island's tie cells and its outputs stay
open. The spare flops' clock, scan enable, scan input and data are all held
low, which keeps them off the scan chains and the clock tree. The tile has 12 islands
on a grid of four columns by three rows over its core. The top has 16 islands
on a grid of eight columns by two rows over the strip, between the pin
register fences and the lower tiles, where the feeders' and lanes' logic
stands. They are placed after detailed placement, each cell on the free site
nearest its island's grid point, and are then fixed and dont_touch, so no
later stage moves, sizes or removes them. The floorplan check of the tile and
the channel check of the top count every island and cell and fail on a spare
flop that reaches anything but its island's tie cells.

An island takes 7.776 um of sites in one row height, 2.10 um2. The tile's 12
islands take 25.2 um2, 0.34% of its 7,399.6 um2 core, and count against the
52% of placed utilization. The top's 16 islands take 33.6 um2.

Release 1.3 uses nine of the top's spares and none of the tile's. They stay
in place, keep their names and join the function by metal alone.

=======================  ===========  ==================================================
cell                     kind         function in release 1.3
=======================  ===========  ==================================================
``spare_r0_c3_sdfh_0``   SDFHx1       ``bsum_was_low``, the lock's register without reset
``spare_r0_c3_nand2_0``  NAND2x1      ``rst_n`` and ``running``
``spare_r0_c3_nor2_0``   NOR2x1       next state of ``bsum_was_low``
``spare_r0_c3_oa21_0``   OA21x2       no ``elem_valid`` and no low beam-sum word
``spare_r0_c3_ao21_0``   AO21x1       ``!in_phase`` of the new lock
``spare_r0_c3_inv_0``    INVx1        ``rst_n`` and ``bsum_in_valid_q``, inverted
``spare_r0_c3_nor2_1``   NOR2x1       the word valid register's input
``spare_r0_c3_buf_0``    BUFx4        the word valid register's input, 122 um away
``spare_r0_c1_buf_0``    BUFx4        ``running`` to the lock's island, 121 um away
=======================  ===========  ==================================================

The top keeps 263 spares: island r0_c3 nine of its 17 cells (one SDFHx1, one
NAND2x1, one INVx1, the AOI22x1, OAI22x1 and XOR2x2, one BUFx4 and the tie
pair), island r0_c1 all but one BUFx4, and the other 14 islands all of
theirs. Each tile keeps its 204. The new register has no scan
(the spare flops are off the chains), so scan does not test it.

Power
-----

Tiles route on M1-M6 and place their supply straps on M5 and M6. The top
routes signals on M1-M7 and places its mesh on M8 and M9, which drops through
M7 to the tiles' M6 straps and to the top's own rails. We assume the chip
feeds the block from a bump array with one VDD and one VSS bump in every
50 um x 50 um cell, each feeding the M9 straps under it, which gives about 45
pairs over the die (est.). The top's power sources in the IR analysis follow
that array. The static IR drop limit of 3% per rail is split as 1% for the
tile and 2% for the top, since the drops add. Each SRAM is counted at 4 mW.
Each placed top is checked before its clock tree (``make
top-power-placed``): with the tiles at their power goal and the top's
activity simulated on the placed netlist, a drop past 1.9% on either rail
calls for VSS straps over the pin band before the top goes on.

Release 1.2 draws 14.7 mW a tile at most and 200.4 mW for the chip at TT on
the mission window, against release 1.1's 16.35 mW and 213.6 mW. The chip's
figure is eight tiles at the tile's goal with the SRAMs (55.45 mW) and the
top's own cells (27.36 mW) as in release 1.1. Sign-off's power check on the
release build gives the measured figures, in the README and the release
record.

Clock structure
---------------

``clk_core`` enters on the west edge. The top builds a designed trunk with one
branch along the strip for the lower tiles, the feeders and the SRAMs, and one
along the middle channel for the upper tiles. The top balances its own
registers and the SRAM clock pins to the tiles' total insertion, which gives
at most 595 ps of insertion, to match the I/O block, and at most 100 ps of
skew across the hierarchy. Both are measured flat. ``ring_clk`` gets a small
tree of its own.

Port delays count from the mean clock arrival at our registers (the
constraints' ``at_mean_arrival``), which stands for the I/O block's clock,
matched to ours. The pin registers must therefore sit within sign-off's window
around that mean, 5% of the period or 30 ps on ASAP7. Timed from an ideal
clock at the pin, a ``bsum_out`` register launched at 595 ps would reach the
pin about 140 ps late, and the inputs would miss hold by about 280 ps.

The hop from register B of one tile to register A of the next must close in
one cycle at the slow and the fast corner. The tile's constraints give every
input a minimum input delay of 0, and the tile's hold repair keeps a flat
10 ps in hand at the slow and the fast corner; nothing is budgeted from the
skew between tiles. The hop meets hold because the top's sign-off times it with
the tiles' timing views, and flat timing checks it across the hierarchy.

Budgets
-------

==============================  ===================================================  =================================
item                            budget                                               plan
==============================  ===================================================  =================================
``bsum_in`` to ``bsum_out``     at most 20 cycles, even                              1 + 1 + 8 x 2 + 1 + 1 = 20
tile cascade                    exactly 2 cycles                                     registers A and B
element to its adder            at most 24 cycles plus the programmed delay          16
input delay in ``func``         elements 350 ps, ``bsum_in`` and ``beam_switch``     a register next to every pin
                                500 ps, ring 10 ns
output delay in ``func``        ``bsum_out`` 400 ps, ring 10 ns                      a register next to every pin
port delays in ``shift``        4 ns on every port                                   ring's 10 ns in ``func`` only
uncertainty                     setup 30 ps, hold 8 ps                               in every mode
clock insertion and skew        at most 595 ps and 100 ps                            measured flat
hop between tiles               one cycle at SS and FF                               timed at the top with the tiles'
                                                                                     views, checked by flat timing
SRAM inputs                     about 50 ps of hold at every corner (est.)           hold buffers beside the pins
hold buffers                    under 8% of tile cell area
SLVT cells                      at most 25% of cells                                 RVT, then LVT, SLVT where needed
static IR drop                  1% in the tile, 2% in the top                        3% per rail in all
==============================  ===================================================  =================================

RTL freeze
----------

The RTL of both levels is frozen at commit ``a92837d``. Its last changes were
asked for by failing runs: the SRAMs are held off while ``scan_en`` is high
(the scan shift simulation of the routed top), and the checks in the tile and
the feeders start after a first whole reset (sign-off's gate simulation from
random starts). From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. A change asked for as
an ECO leaves the frozen RTL as it is and comes as a patch with its own
sign-off configuration.

Release 1.1's change was folded into the source at commit ``f7f7471``. Release
1.2 changes the tile's window and crossbar for power (commit ``5442757``,
asked for by the power split in the power record); every port, latency and
the held benches are unchanged, and ``make release-equiv`` proves the rest of
both levels equal to release 1.1's RTL.
