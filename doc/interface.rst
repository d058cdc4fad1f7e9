Cuanza-TTD interface specification
==================================

Cuanza-TTD forms 16 beams from 32 antenna elements by true time delay and adds
them onto the beam sums of the previous chip of the panel. This page fixes what
is seen at the ports and at the configuration ring, cycle by cycle, so that a
testbench and a reference model can be written from it alone. Numbers are given
for the chosen window depth ``WINDOW_DEPTH`` = 6 (written ``W``); where a
number follows ``W`` the rule is given too.

Clocks and sample phase
-----------------------

``clk_core`` runs at 1.0 GHz. One sample period is two ``clk_core`` cycles,
the even cycle and the odd cycle. ``ring_clk`` runs at 50 MHz and is
asynchronous to ``clk_core``. In scan shift both clocks run at 100 MHz.

The chip has one sample phase at its pins. After a core reset the phase is
free. It is fixed by the first accepted cycle in which ``elem_valid`` is
sampled high, or by the first accepted cycle in which ``bsum_in_valid`` is
sampled high after an accepted cycle in which it was sampled low, whichever
comes first. That cycle is an even cycle (the *lock* cycle, ``c_L``), and from
then on even and odd cycles alternate until the next core reset. Sample ``n``
(``n`` = 0, 1, 2, ...) is the one at the pins in cycle ``c_L + 2n``.

A beam-sum stream that is already running when the reset ends therefore fixes
nothing. In a running panel ``bsum_in_valid`` is high on every cycle and
``elem_valid`` on every even cycle of the array, so a core reset in mid-traffic
locks on the next ``elem_valid``, an even cycle of the array, at most two
cycles after the first accepted cycle. A beam-sum stream that starts after the
reset locks on its first word, which is why every sender must raise
``bsum_in_valid`` on a beams 0-7 word only. A chip whose element stream is
missing and whose beam-sum stream never pauses stays unlocked and passes no
word as valid.

Note: releases 1.0 to 1.2 lock on the first accepted cycle with either valid
high. With ``bsum_in_valid`` high throughout, a core reset in mid-traffic then
locks on whatever cycle the reset ends, an odd cycle of the array half of the
time, after which the chip drops every element sample as a phase error and
adds nothing.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - datapath clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``beam_switch``
     - in
     - 1
     - ``clk_core``
     - swap request, rising edge
   * - ``elem_valid``
     - in
     - 1
     - ``clk_core``
     - element samples present (even cycles)
   * - ``elem_data``
     - in
     - 512
     - ``clk_core``
     - lane ``e`` is ``[16e+15:16e]``, I in the high byte
   * - ``bsum_in_valid``
     - in
     - 1
     - ``clk_core``
     - incoming beam-sum word present
   * - ``bsum_in_data``
     - in
     - 320
     - ``clk_core``
     - slot ``s`` is ``[40s+39:40s]``, I in the high 20 bits
   * - ``bsum_out_valid``
     - out
     - 1
     - ``clk_core``
     - outgoing beam-sum word present
   * - ``bsum_out_data``
     - out
     - 320
     - ``clk_core``
     - same format as ``bsum_in_data``
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_en``
     - in
     - 1
     - ``ring_clk``
     - shift one ring bit per cycle
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - ring data in
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - ring data out
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in mission mode
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs (driven low until the chains are stitched)

Every data input and output has a register next to its pin. All timing below
is counted at the pins.

Element stream
--------------

``elem_valid`` is high on every even cycle while the array runs. The sample
of element ``e`` at sample ``n`` is

    ``x_e[n] = elem_valid ? elem_data[16e+15:16e] : 0``, at cycle ``c_L + 2n``.

So an even cycle without ``elem_valid`` enters a zero sample into every
element's history. ``elem_data`` is ignored on odd cycles and while
``elem_valid`` is low. I and Q are 8-bit two's complement.

``elem_valid`` sampled high on an odd cycle after the lock is a phase error.
That sample is dropped (the chip keeps its phase), and the first one sets the
status ``phase_error`` (see the ring), which holds until a core reset acts.
Only a core reset makes the chip take a new phase. The cure for a set flag is
to realign the element stream at its source and then apply a core reset;
``phase_error`` reads 0 again at the first load after the streams run.

``phase_error`` sees only the phase of ``elem_valid``. A slip of the data
lanes without their valid, or of the element stream against the beam-sum
stream before the lock, leaves it at 0.

Note: in releases 1.0 to 1.2 position 3 holds ``phase_error_toggle``, which
changes its value on every phase error. An even number of phase errors
between two loads reads there as none, and a stream that stays on the odd
phase changes it every second cycle, so a load captures it at random.

Beam-sum stream
---------------

``bsum_in`` carries beams 0-7 on the even cycle and beams 8-15 on the odd
cycle of a sample period: slot ``s`` of an even word is beam ``s``, of an odd
word beam ``s + 8``. Each slot holds a 20-bit I sum (bits ``[40s+39:40s+20]``)
and a 20-bit Q sum (bits ``[40s+19:40s]``), two's complement.

The chip passes every word from ``bsum_in`` to ``bsum_out`` in exactly 20
cycles and adds its own contribution to it:

    ``bsum_out_data(c + 20) = bsum_in_data(c) + contribution(c)``, per 20-bit field, modulo ``2**20``.

The adders always add, valid or not, so the first chip of a panel drives zero
sums with ``bsum_in_valid`` high. ``bsum_out_valid(c + 20)`` is
``bsum_in_valid(c)`` if the word was accepted (the chip was out of reset and the
phase was locked in cycle ``c``; the lock cycle itself counts), else 0. Since
the latency is even, beams 0-7 leave on even cycles. A beam sample ``m`` is the
pair of words at ``bsum_in`` in cycles ``c_L + 2m`` and ``c_L + 2m + 1``.

Contribution
------------

Element processing
~~~~~~~~~~~~~~~~~~

Each element ``e`` has an active coarse delay ``D_e`` (9 bits, legal range
``D_MIN`` = 4 to ``D_MAX`` = 259, see Coarse delay). Its feeder turns ``x_e``
into the delayed stream

    ``y_e[n] = x_e[n - D_e]`` if ``n - D_e >= 4`` and ``n`` is not blanked, else 0.

Blanking: when a swap changes ``D_e`` to a different value, the eight samples
``y_e[N .. N+7]`` from the switch sample ``N`` on are zero (see Beam switch). A
swap that loads the value ``D_e`` already has does not blank. The rule
``n - D_e >= 4`` keeps every sample that was not written since the lock out of
the beams, after a core reset and after any later change of ``D_e``.

Interpolation
~~~~~~~~~~~~~

From ``y`` the tile forms four taps per sample, for fractional delays
``f`` = 0, 1/4, 1/2, 3/4 behind ``y[n-1]``. For I and Q separately:

    ``tap(n, f) = sat10((c0*y[n] + c1*y[n-1] + c2*y[n-2] + c3*y[n-3] + 32) >> 6)``

with ``>>`` an arithmetic shift (floor) and ``sat10`` saturation to
``[-512, 511]``. The coefficients are cubic Lagrange weights for the point
``1 + f`` samples behind ``y[n]``, scaled by 256; at these phases they are exact.

.. list-table::
   :header-rows: 1

   * - ``f``
     - ``c0``
     - ``c1``
     - ``c2``
     - ``c3``
   * - 0
     - 0
     - 256
     - 0
     - 0
   * - 1/4
     - -14
     - 210
     - 70
     - -10
   * - 1/2
     - -16
     - 144
     - 144
     - -16
   * - 3/4
     - -10
     - 70
     - 210
     - -14

Phase 0 is ``4 * y[n-1]`` exactly. A full-scale input can saturate the
fractional phases (``(14 + 210 + 70 + 10) * 128 / 64 = 608``).

Window and tap index
~~~~~~~~~~~~~~~~~~~~

A tile keeps a window of ``4W`` taps per element. With newest sample ``N`` in
the window, tap index ``j`` (0 to ``4W - 1``) holds

    ``window(N, j) = tap(N - floor(j/4), (j mod 4)/4)``

so tap ``j`` lies ``1 + j/4`` samples behind ``y[N]``, and each new sample
moves every tap up by four indices.

Tiles and elements
~~~~~~~~~~~~~~~~~~

The eight tiles form the cascade in the order 0 to 7. Tile ``k`` serves four
elements, local index ``i`` = 0 to 3:

.. list-table::
   :header-rows: 1

   * - tile ``k``
     - place
     - elements
   * - 0 to 3
     - lower row, column ``k``
     - ``8k + i``
   * - 4 to 7
     - upper row, column ``7 - k``
     - ``8(7-k) + 4 + i``

Tile ``k`` processes beam sample ``m`` with a window whose newest sample is

    ``N = m + k - 5``.

Each tile has an active delay matrix ``M_k[i][b]`` of tap indices (``ceil(log2(4W))`` = 5 bits,
local element ``i``, beam ``b`` = 0 to 15). Its contribution to beam ``b`` of
sample ``m`` is

    ``P_k(m, b) = sum over i of window_i(N, M_k[i][b])``, I and Q separately,

which fits 12 bits. A tap index of ``4W`` or more (possible when ``4W`` is not
a power of two) selects a zero tap. ``contribution`` for beam ``b`` of sample ``m`` is the sum
of ``P_k(m, b)`` over the eight tiles.

A tile contributes zero, ``P_k(m, b) = 0`` on both words of sample ``m``, in
two cases:

- its window holds samples from before the lock (``N < W + 2``);
- it has not loaded its active matrix since the last core reset, that is,
  sample ``m`` comes before the sample ``S`` of the first accepted beam switch
  after the reset (see Beam switch).

From sample ``S`` on, both words use the loaded matrix, so the tile adds
nothing on the matrix that the reset left. Since an accepted switch loads all
eight tiles on the same sample and a refused one loads none, the chip's
contribution after a core reset is zero up to sample ``S`` and starts whole on
it (windows permitting). A ring reset does not change this state.

Release 1.0 had only the first case. After a core reset its tiles added the
tap-0 sum of their elements at ``D_MIN`` onto every beam from ``N = W + 2``
until the first accepted switch.

Latency
~~~~~~~

An element sample at the pins in cycle ``c`` reaches its beam adder (the cycle
in which the tile adds the tap onto the beam sum) in cycle
``c + 15 + 2*D + 2*floor(j/4)`` for beams 0-7 and one cycle later for beams
8-15, for a tap ``j`` with ``j mod 4 = 0``. The element latency less the
programmed delay is therefore 16 cycles at most. The beam-sum latency is 20.

Configuration ring
------------------

The ring is one shift register of ``L`` = 2868 bits on ``ring_clk``. Each
``ring_clk`` cycle in which ``ring_en`` is sampled high shifts the ring by
exactly one position, taking the ``ring_in`` bit sampled in that same cycle.
The shift itself takes place four ``ring_clk`` edges later (the bits are
delayed together inside the chip). ``ring_out`` is registered: in each cycle it
shows the bit that the last ring position held one cycle earlier.

Ring positions ``q`` = 0 to ``L - 1`` are counted from the ``ring_in`` end. A
burst that shifts ``L`` bits ``b[0], b[1], ... b[L-1]`` (``b[0]`` first) leaves
``b[L-1-q]`` at position ``q``, so a field whose bit ``t`` is at position
``p0 + t`` is sent most significant bit first. During that burst the old
contents leave at ``ring_out`` in the order ``q = L-1`` down to 0.

.. list-table::
   :header-rows: 1

   * - positions
     - field
   * - 0
     - top status ``loaded`` (read only)
   * - 1
     - top status ``accepted_toggle`` (read only)
   * - 2
     - top status ``refused_toggle`` (read only)
   * - 3
     - top status ``phase_error`` (read only)
   * - ``4 + 9e + t``
     - bit ``t`` of shadow coarse delay of element ``e`` (0 to 31)
   * - ``292 + 322r + 0``
     - tile status ``ready`` of the ``r``-th tile in ring order (read only)
   * - ``292 + 322r + 1``
     - tile status ``swap_toggle`` (read only)
   * - ``292 + 322r + 2 + 5(16i + b) + t``
     - bit ``t`` of shadow tap index for local element ``i``, beam ``b``

The tiles follow the top's segment in ring order ``r`` = 0 to 7: tiles 0, 7,
1, 6, 2, 5, 3, 4 (each column's lower tile, then its upper tile). A tile
segment has ``2 + 16 * 4 * ceil(log2(4W))`` bits.

Read-only bits take the value of their status in every ``ring_clk`` cycle in
which the late busy flag is low, and shift like the other bits during a burst,
so a burst shifts out the status as it was when the burst began. Core status
reaches these positions through two-stage synchronizers, so a burst shows the
outcome of a beam switch request only if its first ``ring_en`` comes at least
three ``ring_clk`` cycles after the request. The value shifted into them is
lost once the late flag falls at the end of a complete load. What they hold in and just after a ring reset is given under Resets.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - ``loaded``
     - the ring has shifted a whole multiple of ``L`` bits since the ring reset, at least ``L``
   * - ``accepted_toggle``
     - changes on every beam switch that the top accepts; it reports the
       decision only, not that the tiles contribute (read their ``ready``)
   * - ``refused_toggle``
     - changes on every refused beam switch
   * - ``phase_error``
     - an ``elem_valid`` has been sampled on an odd cycle since the last core
       reset; cleared by a core reset only
   * - tile ``ready``
     - the tile contributes: its windows hold only samples from since the
       lock, and it has loaded its active matrix since the last core reset
   * - tile ``swap_toggle``
     - changes each time the tile loads its active matrix

Shift sequence and busy flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``ring_en`` be sampled high at ring edge ``k``. The early busy flag is high
after edge ``k``, the late busy flag after edge ``k + 2``, and the shift of
that bit happens at edge ``k + 4``. When the last high ``ring_en`` was sampled
at edge ``k'``, its shift happens at edge ``k' + 4``, the late flag falls at
edge ``k' + 5`` (if the shifts since the ring reset are then a whole multiple
of ``L``, else when they next are) and the early flag at edge ``k' + 6``. The top accepts a beam
switch only while it sees the early flag low and ``loaded`` high. Each tile
loads its active matrix only while its own synchronizer shows the late flag
low. An accepted swap is over in every tile before the late flag can rise, and
no tile can see the late flag fall later than the top sees the early flag
fall, so a swap is never split between tiles.

A controller may pause ``ring_en`` in a burst. The late flag then stays high
for as long as the number of bits shifted since the ring reset is not a whole
multiple of ``L``, so a paused burst keeps every bit, including those that sit
in read-only positions. The ring reads as ``loaded`` again only after a whole
multiple of ``L`` bits. The early flag stays high for as long as the late flag
does, and the top refuses every beam switch while the ring is not loaded.

Beam switch
-----------

A request is a cycle in which ``beam_switch`` is sampled high after it was
sampled low in the previous cycle. The previous cycle counts also while the
core reset acts. A request at pin cycle ``c_s`` is accepted when all of these
hold in that cycle: the core is out of reset and the phase is locked (the lock
cycle counts), the ring shows idle and ``loaded`` through the top's
synchronizer, and no request accepted since the last core reset lies in the 31
cycles before it. Otherwise it is refused.
The synchronizer takes two ``clk_core`` edges, so a request within about three
cycles of the early flag changing may go either way; every other request is
decided by the rule above.

An accepted request applies to the beam sample ``S`` whose even word is at
``bsum_in`` in the first even cycle at or after ``c_s + 12``. For each tile
``k``:

- its active matrix takes the shadow matrix for samples ``S`` and later;
- the active coarse delay of each of its elements takes the shadow value for
  samples ``n >= N_k = S + k - 5`` of ``y`` (with blanking, as above).

So the output beam sample ``S`` (at ``bsum_out`` from cycle ``c_S + 20``) is the
first one formed with the new tap indices in every tile. The interpolators
and the blanking give a transient of up to ``W + 10`` samples in each element's
contribution after that. After a core reset, ``S`` of the first accepted
switch is also the first sample to which the tiles contribute. The last tile loads its matrix ``c_s + 28`` cycles
after the request at most. The shadows may change from the first shift of a
new burst on, which is four ``ring_clk`` cycles after ``ring_en`` is sampled,
so a controller needs no quiet time after a request.

Coarse delay
------------

Each feeder keeps a 256-sample history per element in one 256 x 64 SRAM: a
word holds four consecutive samples of one element, and element ``i`` of the
feeder starts its blocks ``i`` samples later than element 0, so exactly one
block is complete in every sample period. The SRAM is accessed in every cycle
on a fixed schedule of four write slots and four read slots in eight cycles.

A block of element ``i`` that ends with sample ``n`` is written in the even
cycle in which sample ``n`` is at the feeder's input. Element ``i`` reads in the
odd cycles of the sample periods ``n = i (mod 4)``, and it reads the block whose
first use is nearest ahead. Two staged blocks per element cover the time
between read and use.

With the feeder's output register four cycles after its input register, the
read of a block comes ``8*floor(D/4) - 5`` cycles after the block's own write,
and block ``b + 64`` overwrites block ``b`` 512 cycles after that write.
``D_MIN`` = 4 is the smallest delay at which the read follows the write.
``D_MAX`` = 259 is the largest at which the read still comes before the
overwrite (``8*64 - 5 < 512``). A shadow value outside ``[D_MIN, D_MAX]`` is
clamped to the nearer limit when it is loaded into the active delay, and the
clamped value decides whether the element is blanked.

Resets
------

Both reset pins are asynchronous. Each is synchronized in its own domain and
distributed through a pipeline of equal depth to every tile and feeder, so the
whole domain enters and leaves reset in one cycle. ``rst_n`` must be low for at
least two ``clk_core`` edges, ``ring_rst_n`` for two ``ring_clk`` edges.

If ``rst_n`` is sampled low at edge ``E`` and high at ``E - 1``, the reset acts
at edge ``E + 6``: every control register takes its reset value there, every
word in flight is dropped, and ``bsum_out_valid`` is low from that edge on. If
``rst_n`` is sampled high at edge ``E`` and low at ``E - 1``, the first pin
cycle whose inputs the chip accepts is the one that ends at edge ``E + 6``. The
same counts hold for ``ring_rst_n`` and ``ring_en`` on ``ring_clk``.

A core reset alone sets, in every feeder and tile in the same cycle: the phase
free (no lock), every active coarse delay to ``D_MIN``, every active tap index
to 0, no swap in flight, every tile not loaded and not ready,
``accepted_toggle``, ``refused_toggle`` and every ``swap_toggle`` cleared to 0,
and ``phase_error`` cleared. ``bsum_out_valid`` is low for every word that
entered while the core was in reset or before the lock. The shadow matrices,
shadow coarse delays and the ring state are kept. The chip then adds nothing
to the beams until the first accepted beam switch after the reset (see
Contribution), also where its windows have refilled long before.

A controller reads whether the chip contributes from the eight tile
``ready`` bits of a ring load: all eight read 1 only once the windows have
refilled and a switch has been accepted since the last core reset. A core
reset that the controller did not cause therefore shows as eight zeros in the
next load. ``accepted_toggle`` is no such indication, since it reports only the
top's decision on a request. After a core reset it changes only if it was 1,
and a change then looks like an accepted switch.

A ring reset alone stops any burst, clears ``loaded``, and keeps the shadow
contents and ``phase_error``. Until ``ring_en`` has been sampled low after the ring reset, it is
ignored. The ring then reads as not loaded, and every beam switch is refused,
until a full ``L`` bits have been shifted again. A ring reset raises the early
flag at once and the late flag two ``ring_clk`` cycles later. The datapath and
the active matrices carry on unchanged.

The read-only positions hold the following in and after a ring reset. Here
``R`` is the edge that ends the first ring cycle the chip accepts after the
reset (``E + 6`` for ``ring_rst_n`` sampled high at edge ``E``).

.. list-table::
   :header-rows: 1

   * - positions
     - at each edge at which the ring reset acts
     - from edge ``R`` until they next take their status or shift
   * - top ``loaded``, ``accepted_toggle``, ``refused_toggle``,
       ``phase_error``
     - no reset: they take their status whenever the late flag is low, as at
       any other edge
     - hold
   * - tile ``ready``, ``swap_toggle``
     - cleared to 0
     - hold 0

After the reset the late flag falls at edge ``R + 2``. The first ``ring_en``
sample that can count comes at ``R + 1``, raises the flag again only after
edge ``R + 3`` and shifts at ``R + 5``. So every read-only position takes its
status at edge ``R + 3`` at the latest, ``loaded`` as 0, and a burst after a
ring reset shifts out the status taken then or later. The zeros of the tiles'
positions never reach the chip's ``ring_out``. They show only at a tile's own
ports (see Tile timing).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a request less than 32 cycles after one accepted since the last core
       reset
     - it is refused (see Beam switch)
   * - a request and a ring burst
     - decided by the early flag as seen through the synchronizer
   * - a request and a core reset
     - a swap that has not reached every tile and feeder when the reset acts is dropped everywhere
   * - a ring reset during an accepted swap
     - the swap completes, since the shadows keep their values
   * - ``elem_valid`` and ``bsum_in_valid`` in the lock cycle
     - both are accepted
   * - SRAM write and read
     - never in one cycle, by the slot schedule

Modes
-----

In mission mode ``scan_en`` is 0. In scan shift ``scan_en`` is 1 and both
clocks run at 100 MHz; the chip's function is then not defined.

Tile ports
----------

``ttd_tile`` is hardened once and placed eight times. Its ports, as placed R0:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk_core``, ``ring_clk``
     - in
     - 1
     - south
     - clocks
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous core reset from the top's tree, active low
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - synchronous ring reset from the top's tree, active low
   * - ``bsum_in_valid``, ``bsum_in_odd``, ``bsum_in_swap``
     - in
     - 1
     - west
     - cascade control in
   * - ``bsum_in_data``
     - in
     - 320
     - west
     - cascade data in
   * - ``bsum_out_valid``, ``bsum_out_odd``, ``bsum_out_swap``
     - out
     - 1
     - east
     - cascade control out
   * - ``bsum_out_data``
     - out
     - 320
     - east
     - cascade data out, each pin at the height of its input
   * - ``feed_valid``
     - in
     - 1
     - south
     - own feed sample present
   * - ``feed_data``
     - in
     - 64
     - south
     - local element ``i`` is ``[16i+15:16i]``, I in the high byte
   * - ``ft_feed_in_valid``, ``ft_feed_in_data``
     - in
     - 1, 64
     - south
     - feed of the tile above, passed straight through
   * - ``ft_feed_out_valid``, ``ft_feed_out_data``
     - out
     - 1, 64
     - north
     - the same signals, same ``x``
   * - ``ring_en``
     - in
     - 1
     - south
     - shift enable (already delayed by the top)
   * - ``ring_busy``
     - in
     - 1
     - south
     - late busy flag, ``ring_clk`` domain
   * - ``ring_in``
     - in
     - 1
     - south
     - ring data into position 0 of the segment
   * - ``ring_out``
     - out
     - 1
     - south
     - last position of the segment
   * - ``ft_ring_en_in``, ``ft_ring_busy_in``, ``ft_ring_in_in``
     - in
     - 1
     - south
     - ring signals of the tile above, passed straight through
   * - ``ft_ring_en_out``, ``ft_ring_busy_out``, ``ft_ring_in_out``
     - out
     - 1
     - north
     - the same signals, same ``x``
   * - ``ft_ring_out_in``
     - in
     - 1
     - north
     - ``ring_out`` of the tile above
   * - ``ft_ring_out_out``
     - out
     - 1
     - south
     - the same signal, same ``x``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 5
     - west
     - chains 0-3 on ``clk_core``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 5
     - east
     - driven low until the chains are stitched

Tile timing
-----------

All counts are at the tile's ports, in ``clk_core`` cycles.

- A cascade word at ``bsum_in_*`` in cycle ``t`` leaves at ``bsum_out_*`` in
  cycle ``t + 2`` with ``valid``, ``odd`` and ``swap`` unchanged and each slot
  increased by the tile's partial sum. ``odd`` = 0 selects beams 0-7
  (slot ``s`` is beam ``s``), ``odd`` = 1 beams 8-15 (slot ``s`` is beam
  ``s + 8``).
- At the end of every cycle whose input word has ``odd`` = 1 the tile loads
  its window with the taps of its newest feed sample, and, if that word has
  ``swap`` = 1 and the tile's synchronizer of ``ring_busy`` is low, its active
  matrix from its shadow matrix. Both therefore change only between an odd
  word and the next even word, and both halves of a sample see the same taps.
- ``feed_valid`` is high in one cycle of each sample period, a cycle whose
  input word has ``odd`` = 1. A sample fed in cycle ``t`` is the newest sample
  of the window used for the words at the input in cycles ``t + 5`` and
  ``t + 6``.
- Number the feed samples since the tile's reset ended 0, 1, 2, ... The tile's
  partial sums are zero while the newest sample of its window has a number
  below ``W + 2``, and on every word up to the first matrix load after the
  reset (the load's own odd word included). The first word after that load
  uses the new matrix and is the first with a partial sum. The status bit
  ``ready`` is high once both hold, and stays high until the next core reset.
  A ring reset leaves this state alone.
- ``rst_n`` is registered once inside the tile: sampled low at edge ``E``, it
  acts at edge ``E + 1``. ``ring_rst_n`` likewise on ``ring_clk``. A word
  whose pass through the tile meets a core reset leaves with ``valid`` = 0,
  ``swap`` = 0 and ``odd`` = 1. The top's input transit stage does the same,
  and the top marks every word before the lock odd, so the first feed samples
  after a reset meet odd words at every tile, however short the reset.
- The segment shifts at each ``ring_clk`` edge at which ``ring_en`` is high:
  position 0 takes ``ring_in`` and position ``q`` takes position ``q - 1``.
  ``ring_out`` is the last position (321) itself. Positions 0 and 1 take the
  synchronized status in every cycle in which ``ring_busy`` is low and
  ``ring_en`` is low.
- At every edge at which the ring reset acts, positions 0 and 1 are cleared
  to 0, also when ``ring_en`` is high there (the rest of the segment then
  still shifts, position 2 taking position 1). After the reset they hold 0
  until the first edge with ``ring_en`` high, from which the zeros shift on,
  or with both ``ring_busy`` and ``ring_en`` low, at which they take the
  status.
- Feedthroughs are plain wires, with no register.
