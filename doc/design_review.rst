Cuanza-TTD design review
========================

The plan was checked against the requirements before design work began, by
working concrete cases through it. Rows R1 to R12 are the faults found then,
and rows S1 to S5 the faults found in a second pass over the fixed plan. Each
fix is described as it is now built and specified in the Cuanza-TTD interface
specification. A status of "passes" means that the named test or check passed
in sign-off's bench check of both levels or in the layout runs of both levels
recorded under ``runs/``; "fails" gives what failed and the record of it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - R1
     - A switch accepted just after ``ring_en`` rose loaded the matrix in the
       first tiles and was refused by the later ones, while every feeder took
       the new coarse delays. A ring or core reset in mid-swap split it the
       same way.
     - high
     - One decision in the top, never refused by a tile. The top decides on
       the early busy flag and the tiles on the late flag, which rises two
       ``ring_clk`` cycles later, so a swap is over before any tile can see
       it. A core reset sets every active matrix and delay in one cycle, and
       a ring reset keeps the shadows.
     - switch_sweep, switch_reset
     - passes
   * - R2
     - With one extra stage at the output end only, the beam-sum latency was
       19 cycles, which sends beams 0-7 out on odd cycles.
     - high
     - One transit stage at each end, so the latency is 20 and even. No other
       stage is allowed on the cascade.
     - ``bsum_latency_cycles`` printed by every run and equal to 20
     - passes
   * - R3
     - Port delays counted from an ideal clock at the pin made a ``bsum_out``
       register launched at 595 ps about 140 ps late, and the element inputs
       missed hold by about 280 ps.
     - high
     - Port delays count from the mean clock arrival at our registers
       (``at_mean_arrival``), and the pin registers sit within sign-off's
       window around that mean.
     - sign-off port budgets and clock checks at the top, flat timing
     - passes on the routed top: sign-off's slack and clocks groups in both
       modes, and flat timing in ``func`` (+14.4 ps setup at SS, +7.7 ps hold
       at FF, ``runs/top_scan.rst``)
   * - R4
     - After a core reset alone, old history, windows and matrices went into
       valid sums for up to about 250 samples. At power-up an unwritten SRAM
       word read X and reached ``bsum_out``.
     - medium
     - The feeder outputs zero for a sample not written since the lock, each
       tile adds zero until its window has refilled, and the active matrices
       and delays reset to a default. A sweep of zero writes was rejected,
       since it costs 256 cycles of reset and the windows still need clearing.
     - core_reset, the four-state reset simulation of both levels
     - passes
   * - R5
     - With aligned blocks all four elements of a feeder finished a block in
       one cycle, and the last one's write staging was overwritten before its
       write slot.
     - medium
     - Element ``i`` starts its blocks ``i`` samples later, so one block
       completes in every sample period and is written in its even slot.
     - workload, the feeder's SRAM-access assertions
     - passes
   * - R6
     - A jump of the coarse delay (101 to 150) needed blocks that neither
       staging block held, and the first samples after it belonged to neither
       delay.
     - medium
     - The feeder blanks the element after a change, now for eight samples
       (S5). A third staging block with prefetch was rejected, since it still
       left some cases wrong.
     - delay_jumps
     - passes
   * - R7
     - Tile origins at 20, 136, 252 and 368 um put the columns at different
       offsets to the M3 and M5 tracks, a mirrored feed pin half a pitch off
       its partner, and M4 pins on the grid in one row only.
     - medium
     - Tile width, channels, margins and column step are multiples of
       0.432 um and the row step of the M4 pitch. M3 and M5 tracks start half a
       pitch from the origin at both levels.
     - the channel check on the placed top (facing pins on one track), and again on the routed top
     - passes on the placed top, and on the routed top since the route
       stage holds every channel net on its straight wire
       (``runs/top_close.rst``); five of the 2,244 channel nets had jogged
       before the middle channel was kept clear of cells, and one more on
       a ``ring_clk`` wire after that (``runs/top_scan.rst``)
   * - R8
     - With one fan-out stage, ``elem_valid`` reached the far feeders, about
       500 um away, a cycle after their samples, and live data was written as
       zeros.
     - low
     - Two lane stages, with ``elem_valid`` carried alongside the lanes.
     - workload, setup timing of the placed top
     - passes
   * - R9
     - ``D_MAX`` taken as 256 samples less the staging gave about 244, while a
       block is overwritten only by the block 64 later.
     - low
     - ``D_MAX`` = 259, derived from the last read of a block before its
       overwrite. Values outside the range are clamped.
     - delay_limits
     - passes
   * - R10
     - The floorplan counted 644 beam pins where the ports give 642.
     - low
     - The floorplan now has 642 beam pins.
     - the south pin order in the channel check, in CI
     - passes
   * - R11
     - In shift ``ring_clk`` runs at 10 ns, so a 10 ns output delay on
       ``ring_out`` left -30 ps before clock-to-output and route.
     - low
     - Ring budgets of 10 ns in ``func`` only, and 4 ns on every port in
       ``shift``.
     - sign-off port budgets and clock checks at the top, flat timing, in
       mode ``shift``
     - passes on the routed top: sign-off's slack and clocks groups in
       ``shift``, and flat timing in ``shift`` (+331.6 ps setup at SS,
       +7.7 ps hold at FF)
   * - R12
     - Beams 0-7 reach each tile's adder one cycle off the chip's phase, so a
       tile that served beams 0-7 on the chip's even cycle added beam 8's taps
       into beam 0. Following the ``odd`` bit alone let the window change
       between the two halves of a sample.
     - high
     - Each tile takes its half from the ``odd`` bit at its input, loads its
       window and matrix only between an odd and the next even word, and gets
       its feed in the matching phase.
     - workload of both testbenches (distinct taps for beams b and b+8), the tile's window-stability assertion
     - passes
   * - S1
     - A switch just after a ring load was accepted by the top but blocked in
       the tiles, because the late flag fell after the early flag.
     - high
     - The late flag falls one ``ring_clk`` cycle before the early flag.
     - switch_sweep
     - passes
   * - S2
     - A switch soon after a core reset played stale or never-written history
       into valid beams.
     - medium
     - The feeder outputs zero unless the source sample was written since the
       lock (``n - D >= 4``), which also holds after every delay change.
     - stale_history
     - passes
   * - S3
     - A ring reset during a load ended with a displaced matrix that read as
       loaded.
     - medium
     - ``ring_en`` is ignored after a ring reset until it is sampled low, and
       the ring reads as loaded only after a whole multiple of ``L`` shifts.
     - ring_reset
     - passes
   * - S4
     - A controller that marks its data with ``ring_en`` lost the first bits
       of every load.
     - high
     - ``ring_en`` and ``ring_in`` are delayed together by four edges inside
       the chip, so each cycle with ``ring_en`` high shifts exactly one bit.
     - ring_readback
     - passes
   * - S5
     - Blanking four samples after a coarse-delay change did not cover every
       jump, so wrong samples could follow the blanked ones.
     - medium
     - Eight blanked samples (two blocks).
     - delay_jumps
     - passes

The testbench also runs stream_phase (gaps in the streams and ``elem_valid`` on
the wrong phase) and saturation (full-scale input on the fractional phases),
which cover cases that no fault above names.

Change after release 1.0
------------------------

Release 1.1 adds the contribution flag of each tile: from a core reset until
the tile's first matrix load after it, the tile adds nothing to the beams
(interface specification, sections Contribution, Beam switch and Resets). The
plan of the change was reviewed in the same way before it was built. Rows E1
to E4 are the faults found. The tests named ran in sign-off's bench check of
the release 1.1 configurations (``ttd_tile_eco``, ``cuanza_ttd_eco``, at
commit ``85c1d88``). Since the release 1.1 change was folded into the
source, they run in the bench check of ``ttd_tile`` and ``cuanza_ttd``; the
ECO's own runs (E4) belong to release 1.1's build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - E1
     - If the early busy flag fell with the late one, the top would accept a
       switch that every tile refuses, and the chip would add nothing while
       ``accepted_toggle`` reports the switch as accepted.
     - high as stated
     - No fault of the design as specified: the late flag falls at edge
       ``k' + 5`` and the early flag at ``k' + 6``, so every tile sees the
       ring idle about one ring cycle before the top can accept. A test was
       added.
     - chip: flag_fall_load, flag_fall_reset (a switch at every cycle from
       -50 ns to +50 ns around the early flag's fall, after a load and after
       a ring reset; every tile contributes or none)
     - passes
   * - E2
     - A flag that rises with the matrix but gates the partial sums one
       register later lets the odd word (beams 8-15) of the sample before the
       load carry the tap-0 sum while its even word carried nothing.
     - medium
     - The flag is set by the qualified load, cleared by the core reset with
       priority, and gates the partial-sum register at the same edge at which
       the active matrix loads, so the first word with the new matrix is the
       first with a partial sum.
     - tile: first_load; chip: first_switch (both words of the samples on
       each side of the first load after a core reset)
     - passes
   * - E3
     - After a core reset that the controller did not cause, every tile
       stopped contributing and nothing on the ring showed it.
     - medium
     - The tile status ``ready`` means "the tile contributes" (windows refilled
       and a matrix loaded since the core reset), and ``accepted_toggle``
       reports only the top's decision.
     - tile: reset_status; chip: core_reset_alone (a core reset alone in
       traffic, a load that reads every ``ready`` as 0, a switch, a load that
       reads them as 1)
     - passes
   * - E4
     - The ECO's start is a rebuild of release 1.0 that nothing compared with
       the signed-off release, so a rebuild that differed would pass the
       ``[frozen]`` check unnoticed.
     - low
     - The ECO stage first compares the rebuilt views of release 1.0 (netlist,
       DEF, SPEF and database of both levels) with the digests recorded for
       release 1.0 and stops on a mismatch.
     - the start check in ``make signoff``, and ``make eco-start-fault``, in
       which a DEF with one cell moved by a site is refused
     - passes

The tile bench also runs ``scan`` and the chip bench ``refused_switch`` and
``scan_reset`` (scan shift, then the resets, a load and a switch), which no
row above names.

Release 1.2
-----------

Release 1.2 implements release 1.1's function again from RTL for less power
and adds spare cells for metal-only changes. Its plan was reviewed in the same
way before it was built, and rows P1 to P6 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - P1
     - With the ECO configurations gone, the level configurations would run
       only release 1.0's 5 tile and 11 chip tests, and the tile's crossing
       check would fail on the ready status gated by the contribution flag.
     - high
     - The fold (commit ``f7f7471``) carries release 1.1's bench runs and the
       two crossing entries of the gated ready status into ``ttd_tile`` and
       ``cuanza_ttd``.
     - sign-off of the unchanged 1.1 function on layouts of the fold commit:
       bench (8 tile runs, 12 chip runs), gate simulation, crossings and
       equivalence at both levels (``runs/power.rst``, ``runs/release.rst``)
     - passes
   * - P2
     - The floorplans sized the tile from its netlist's area, so a few square
       micrometres more cells would add a row or a width step and push both
       levels past their locked die areas.
     - high
     - Both dies are fixed inputs (tile 107.568 x 72.384 um with 260 rows,
       top 483.624 x 229.770 um); the top's floorplan stops if the tile grid
       does not fit.
     - the tile's floorplan check fails above 52% of placed utilization with
       the spares, seen to fail on a planted DEF at 72.6% (``make
       tile-faults``)
     - passes
   * - P3
     - Power recovery judged in the tile would size down the chain ends'
       drivers, whose slack the chip's path from tile 7 to the ``scan_out``
       pins needs (+14 ps flat against +311 ps in the tile in release 1.1).
     - medium
     - The tile's ``scan_out[3:0]`` budget is 800 ps, leaving 200 ps from the
       last flop to the pin as on ``bsum_out``.
     - ``make scan-budget-check`` (the tile's sign-off slack on each chain end
       at most the flat slack through it) and ``make scan-budget-fault``
     - passes
   * - P4
     - With every tile at 14.7 mW the chip draws 200.4 mW, not the 198 mW
       first planned, and no lever of the top's own reaches the difference.
     - medium
     - The chip's goal is 200.4 mW. Registers gated on the sample phase or
       re-encoded are listed by the equivalence between releases.
     - sign-off's power check at both levels with the goals; ``make
       release-equiv``
     - passes
   * - P5
     - The top's VSS drop stays near 1.92% whatever the tiles draw, and a
       re-placed top with spares along the pin band could pass the 2% share.
     - medium
     - No spare or new cell goes into the pin register rows (the channel
       check fails on one), and straps are added over the band if the drop
       passes 1.9%. It did not: on the release 1.2 placed top the check
       reads VSS 1.57% and VDD 1.60%, and sign-off's routed top reads VSS
       1.81% and VDD 1.82% (1.66% and 1.76% on VSS on the fold's and the
       trial's tops), so no strap was added.
     - ``make top-power-placed`` on each placed top (the top's tree stage
       waits for it): the chip bench's power workload on the placed netlist,
       the top's power with each tile at its goal, and the drop of VDD and
       VSS, failing past 1.9%; ``make top-power-placed-fault`` (VSS fed at
       its west column only, refused at 36.42%); sign-off's ``ir`` check on
       every routed top. Sign-off's own power and drop checks need routed
       nets, so the check at placement is the project's own.
     - passes
   * - P6
     - The kit has no scan flop with a reset, and the island first listed
       held 17 cells, not 16.
     - low
     - SDFHx1 spares; a change that needs a reset builds it from the
       island's gates. Islands of 17 cells, 204 a tile.
     - the spare counts of the floorplan and channel checks, and the size
       figures with the spares apart
     - passes

Release 1.3
-----------

Release 1.3 fixes the sample phase after a core reset in mid-traffic and
turns the phase error toggle into a held flag, as a metal-only ECO of
release 1.2's routed top (interface specification, sections Clocks and
sample phase, Element stream and Resets). Its plan was reviewed in the same
way before it was built, and rows M1 to M5 are the faults found. The tests
named run in sign-off's bench check of ``cuanza_ttd_eco``, and the runs in
``make signoff`` (``runs/eco_1.3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - M1
     - An incremental route on the routed top cannot hold the masks from V4
       up: the detailed router also moves neighbours and clock trunks on M6
       and M7, a lowered top layer stops at the old guides, and the top keeps
       signal wires off M1.
     - high
     - The changed nets are routed in a scratch session from the patched DEF,
       with every other net made special with its shapes, on M2 to M4 only,
       and their wires are spliced into the patched DEF. A changed net may
       not have wires on M5 or above; the ECO takes its signals from nets
       that stay below M5.
     - sign-off's ``[frozen]`` check of ``cuanza_ttd_eco`` with the layers
       V4 to M9 held and the count of rerouted nets (20, at most 20); the
       ECO's layer report of every changed net
     - passes
   * - M2
     - Sign-off's DRC checks about a fifth of the top's 10 um windows and
       cannot be told which, so it would see every window of the ECO only by
       chance, and a deck-only rule such as V0.M1.AUX.3 would pass unseen.
     - medium
     - The project runs the flow's KLayout deck on the box of every changed
       net and used cell, in release 1.2's GDS and in the ECO's, and fails
       on a marker that only the ECO's clip has.
     - ``make eco-drc`` in ``make signoff``, and ``make eco-drc-fault`` with
       a planted marker
     - passes
   * - M3
     - In a panel ``bsum_in_valid`` is high on every cycle, so the first
       accepted cycle after a core reset fixed the phase whatever its parity.
       Released on an odd cycle of the array, the chip dropped every element
       sample and added nothing. Releases 1.0 to 1.2 have this fault.
     - medium
     - After a core reset the phase is fixed by ``elem_valid``, or by a
       ``bsum_in_valid`` after an accepted cycle without it, which one spare
       register without reset remembers.
     - chip: lock_mid_traffic (core resets of 3 and 2 cycles in mid-traffic,
       released on each parity of the array, each followed by a load that
       reads 0 and a switch after which the chip contributes) and
       lock_bsum_start (a beam-sum stream that starts after the reset locks
       on its first word); ``make eco-sim-release12`` sees lock_mid_traffic
       fail on release 1.2's RTL
     - passes
   * - M4
     - A single odd valid, a reset then one odd valid, and a ring reset read
       the same from release 1.2's toggle as from the new flag, so those
       tests could not fail on release 1.2.
     - medium
     - Every phase error test sends an even number of odd valids before each
       read.
     - chip: phase_error_held, phase_error_stream, phase_error_ring_reset;
       ``make eco-sim-release12`` sees all three fail on release 1.2's RTL
     - passes
   * - M5
     - One ``elem_valid`` serves all lanes, so the flag cannot see a lane
       group's slip, as the plan's example assumed.
     - low
     - The interface specification states that the flag reports only the
       phase of ``elem_valid`` and gives the cure (realign the source, then
       a core reset); the integration notes give the controller's procedure.
     - none, a statement of scope
     - stated
