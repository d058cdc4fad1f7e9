Testbenches of both levels
==========================

Both testbenches were written from the interface specification and check
every output word against the reference model. Sign-off's function group
(``signoff run signoff/NAME.toml --only lock,design,bench``) builds each in
Verilator and runs every entry of the design description. The figures below
are from those runs on commit ``1504136``.

Top
---

Sign-off bench check: 15 of 15 items pass, 89 s in all (build and runs),
10.4 s of simulation. The simulator's four-state runs (``make sim-top``,
every register starting unknown) pass all eleven in 50 s.

==================  ===================================================================  ===========
run                 what it checks                                                        covers
==================  ===================================================================  ===========
workload            distinct coarse and fine delays, distinct taps for beams b and b+8   R2, R5, R8, R12
core_reset          requests around a core reset, the shortest reset, lock in the first  R4
                    accepted cycle with a request and stream words
ring_reset          ring reset in a load with ``ring_en`` held high, refusal until a      S3
                    complete new load, ``ring_en`` in the first accepted cycle,
                    statuses taken just after a ring reset, shifted out by a load
switch_sweep        one request per cycle offset from -6 to +5 around the early flag's   R1, S1
                    rise and fall, 12 loads
switch_reset        31 and 32 cycles between requests, core reset 0 to 31 cycles into a  R1
                    swap, ring reset during a swap
stale_history       switch to a delay of 200 to 259 soon after a core reset and in the   S2
                    lock cycle
ring_readback       every ``ring_out`` bit, paused bursts, two images in one burst        S4
delay_jumps         all 64 combinations of old delay, new delay and switch time modulo   R6, S5
                    four
delay_limits        ``D_MIN``, ``D_MAX``, beyond them, clamping                            R9
stream_phase        gaps in both streams, ``elem_valid`` on odd cycles, lock on either    
                    valid
saturation          full-scale input on the fractional phases, beam sums at the wrap
==================  ===================================================================  ===========

========================  ==========  ========
figure                    required    measured
========================  ==========  ========
``pairs_per_cycle``       256         256
``bsum_latency_cycles``   20          20
``elem_latency_cycles``   at most 24  16
========================  ==========  ========

The first run of this bench failed in core_reset. After a core reset with the
lock in the first accepted cycle, tiles 3 to 7 got their first feed samples
on words that the reset had left even, dropped them and became ready two
samples late: beam sample 6 showed 395c6/c5835 in slot 7 where the model
gave 395b1/c582b, and tile 7's assertion that feeds come with odd words
fired. The transit stage and the tiles now reset the odd bit to 1 (commit
``de91f2b``), and the run passes.

Tile
----

Sign-off bench check: 9 of 9 items pass (five runs). ``bsum_latency_cycles``
is 2 in every run.

==============  =====================================================================
run             what it checks
==============  =====================================================================
workload        random feed and sums, a random matrix with distinct taps for beams b
                and b+8 (R12), a second matrix under traffic, then every index on
                every element and beam, past-window ones included
swap_busy       swaps while ``ring_busy`` is high are not taken, one 5 ns after it
                falls is, swaps on even or invalid words are not
resets          each reset alone in traffic, an access in the first cycle after it,
                status positions cleared by a ring reset, shifted out after it
ring_readback   whole segments in and out, paused bursts
limits          saturation, rounding half up, sums wrapping up and down
==============  =====================================================================

Coverage
--------

Sign-off's coverage check builds each bench with Verilator's line coverage
and runs every entry of the design description. Both benches reach every
counted line and branch of their RTL, so no exclusion is listed. CI runs the
check with each level's function group (``SIGNOFF_FUNCTION`` in the Makefile).

=====  ==============  ==============  ==========
level  lines           branches        check time
=====  ==============  ==============  ==========
top    334 of 334      101 of 101      256 s
tile   144 of 144      41 of 41        75 s
=====  ==============  ==============  ==========

The figures come from ``signoff run signoff/cuanza_ttd.toml -j 4 --only
lock,design,bench,coverage,mutants`` and the same command for
``signoff/ttd_tile.toml``, as CI runs them. The top counts the tile's lines
too. Sign-off runs the coverage check beside the others, so it costs CI
little time. We ran each level's function group alone, with and without it.

=====  ================  =============
level  without coverage  with coverage
=====  ================  =============
top    611 s             683 s
tile   284 s             268 s
=====  ================  =============

The top's group is the longest job of CI, so coverage should add a little
over a minute to its 11 minutes.

A reference model fault under line coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first coverage check of the top failed every one of the eleven runs,
while the same runs passed in the bench check. In workload the first bad word
came 33 cycles after the first accepted switch (cycle 3870)::

  BENCH FAIL workload: cycle 3903 (input cycle 3883): bsum_out_valid 1 expected 1,
  data 244a5/5d5c7 b1ea8/984ef ... expected 23fb9/5d6cf b1f69/98b46 ...

The failing cycle did not move with Verilator's seed (1 to 6), so we looked
for a difference between the two builds rather than a race. A build with
tracing stopped on an internal error of Verilator 5.046, so we printed the
feeder outputs, the cascade links and the model's steps every cycle from a
build with and one without coverage. The design's words were the same in
both, cycle for cycle, and the model's were not. At the accepted request
``shadow_matrix()`` gave the same 320-bit word for all eight tiles. It took its part-select base from ``segment_base()``, which
calls ``ring_order_of_tile()``, a function with a ``?:``. A test of a few lines
that calls ``shadow_matrix()`` on a random ring image gets a wrong word for
every tile in Verilator 5.046 with ``--coverage-line`` and the right one
without it. With the base put into a variable first, both builds are right,
and the model now does that. The tile model's one similar part-select calls
``matrix_offset()``, which has no branch.

With the fix the coverage build of the top passes all eleven runs with no
``BENCH FAIL``, also from random start values (``+verilator+rand+reset+2``,
seeds 2, 3 and 4), from all ones, with ``--x-initial 0`` and with two other
stimulus seeds (``+seed=11`` and ``+seed=12``). From all ones and from seed 2
the feeders' own assertions fail in the first 2 ns, before the reset has
acted (see Weaknesses).

==========================  ==========  ==========
coverage check of the top   before      after
==========================  ==========  ==========
runs passing                0 of 11     11 of 11
lines, branches             not read    100 %, 100 %
==========================  ==========  ==========

Power workload
--------------

Sign-off's power check runs the workload on the final netlist with
``ring_clk`` at the func mode's period. The bench takes
``+ring_period_ns=P``, which runs every ring cycle at ``P``, bursts included.
Without it the runs keep the 1 ns middle of each burst. ``signoff/cuanza_ttd.toml``
gives the power check ``test=workload +ring_period_ns=20``, and the check
then passes its period items for both clocks::

  period/ring_clk pass the workload test=workload +ring_period_ns=20 runs ring_clk
  at 20 ns, and the mode func signs it off at 20 ns

The run takes 61.5 us of simulated time instead of 7.7 us, 1.7 s in RTL and
24 s on the final netlist. The whole power check took 490 s and gives
82.5 mW (TT), of which 55.4 mW are the tiles and SRAMs.

Since commit ``26cf093`` both workload runs end with at least 12 us of
mission traffic, and the power check counts only that window, which the
bench marks with ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. The
top's power run now lasts 73.5 us. The figures of that window are in
``runs/power_window.rst``.

Tile checks from a random start
-------------------------------

Gate-level simulation runs the top's netlists with the tiles in RTL, from
three random starts and from all ones. The tile's three assertions were
disabled only while ``reset_n`` was not 1, and from such a start it reads 1 at
the first edges, so the check that feeds come with odd words fired in tile 7
at 1 ns in every run. A flag that waits for any low ``reset_n`` was not
enough. From seed 2 the top's reset tree handed the tile a short low from its
own start values, and the check fired at 4 ns on the final netlist.

The checks now start after the first reset of their domain that holds for
seven samples. The top's reset path to a tile's ``reset_n`` has six registers,
so a random start can show at most six low samples before the pin's own
value arrives. The history and flag registers have start values and only the
assertions read them, so synthesis drops them; a tile synthesis before and
after the change gave the same netlist, byte for byte. The tile bench now
holds ``ring_rst_n`` for eight ring cycles at power-up, so that its ring check
starts too.

=========================================================  ============================================
run                                                        result
=========================================================  ============================================
gate-level simulation, synthesized and final top           22 of 22 pass (11 runs, 4 starts each)
top RTL bench, random starts (seeds 2 to 4) and all ones   no tile assertion fires, 11 of 11 pass
tile 7 fed on even words (scratch copy of the top)         feed check fails at 309 ns, from every start
``ring_busy`` of tile 7 tied low (scratch copy)            ring check fails at 412 ns, from every start
tile bench with ``ring_busy`` held low (scratch copy)      ring check fails at 231 ns in all five runs
=========================================================  ============================================

Status positions after a ring reset
-----------------------------------

The interface specification now fixes what the read-only ring positions hold
in and just after a ring reset (sections Resets and Tile timing). A tile's two
positions are cleared to 0 at every edge at which the reset acts and hold 0
until they next shift or take their status. The top's four have no reset, and
at the chip's pins every status is taken again at the third edge after the
reset, before any shift can reach it. Both reference models now predict these
bits where they used to leave them unknown.

The tile bench's resets run gained a step that shifts ones into both status
positions, keeps ``ring_busy`` high into a ring reset and turns the segment
once after it. The top bench's ring_reset run ends with a ring reset over a
loaded ring and a load from the first edge that counts ``ring_en``, which
shifts out the 20 statuses taken just after the reset, ``loaded`` among them as
0. From ``signoff run signoff/ttd_tile.toml --only design,bench,coverage -j 4``
and the same for the top, where all three checks pass at both levels::

  resets: 10 status bits read as a ring reset cleared them
  ring_reset: 20 status bits taken just after a ring reset checked, loaded among them as 0 1 times

The committed benches and models (commit ``cc08d18``) are the "before"
column. Mutant figures are from ``signoff run signoff/ttd_tile.toml --only
mutants -j 4``. Tile mutant 2 inverts bit 1 of the reset value in
``status <= 2'b00;`` (``tile_matrix.sv``, line 59).

==============================  ==========================  ================================
item                            before                      after
==============================  ==========================  ================================
tile mutant 2                   survived                    caught by limits, ring cycle 331
tile mutants, all and control   29 of 30, 20 of 20          30 of 30, 20 of 20
tile resets run                 50 us, 2,163 bits checked   63 us, 2,828 bits checked
top ring_reset run              17 us, 7,252 bits checked   21 us, 10,188 bits checked
==============================  ==========================  ================================

Every tile run now catches a reset value other than 0 in its first load, which
shifts out the zeros of the power-up ring reset. We also applied faults by
hand to scratch copies of the RTL and ran the bench built as sign-off builds
it.

================================================  ==================================================
fault                                             result
================================================  ==================================================
tile status reset value ``2'b01``                 resets fails at ring cycle 332
tile status reset value ``2'b10`` or ``2'b11``    resets fails at ring cycle 331
tile status kept through the reset                resets fails at ring cycle 1713, after the ring
                                                  reset alone, which clears a ``ready`` of 1
only the ``swap_toggle`` position kept            resets fails at ring cycle 2377, in the new step
top ``loaded`` kept through the reset             ring_reset fails at ring cycle 14524, in the new
                                                  step and nowhere earlier in the run
tile status reset value ``2'b11``, top bench      ring_reset passes
================================================  ==================================================

The top's mutant check (``signoff run signoff/cuanza_ttd.toml --only mutants
-j 4``, 580 s) catches 30 of 30 and 18 of 20, with one mutant set aside. Its
only survivors are mutants 91 and 99 of the table below. The draw no longer
holds the mutant 30 described there.

Both benches with the new models also pass every run in the simulator's
four-state runs (all registers starting unknown, with the commands of
``make sim-tile`` and ``make sim-top``), and sign-off's gate-level simulation
(``--only gatesim``) passes 10 of 10 items for the tile and 22 of 22 for the
top.

Weaknesses
----------

- The top bench runs ``ring_clk`` at 1 ns in the middle of each burst to keep
  the runs short. The first and last 12 bits of every burst and all idle time
  run at 20.064 ns, so every change of a busy flag is seen at the real period.
  Only the power workload runs every ring cycle at 20 ns.
- The power check averages over the whole workload run. At 20 ns the ring
  load takes about 57 us of its 61.5 us, with traffic on all taps at index 0,
  and the steady traffic after the switch only the last 4 us.
- The feeders' assertions are disabled only while their reset is not 1, as
  the tile's were. From all ones and from some random starts they fail in the
  RTL in the first 2 ns, before any reset has acted. Gate-level simulation
  runs the top as a netlist, so it does not see them.
- A request within about three cycles of the early flag's change may go
  either way; the model allows both outcomes within 4 ns of the change.
- The element latency is measured from an impulse at ``bsum_out``, with the
  adder's cycle taken from the specified pipeline, since the bench does not
  look inside the design.
- Verilator starts from zeros. Only the simulator's four-state runs
  (``make sim-top``, ``make sim-tile``) show that unwritten SRAM words stay
  out of the output.
- The zeros that a ring reset leaves in the tiles' status positions never
  reach the chip's ``ring_out``, so only the tile bench checks them. A scratch
  copy with the reset value ``2'b11`` passes the top's ring_reset run.
- No port shows a feeder that also reads the blocks that lie before the lock
  (top mutants 91 and 99, the guard of the read request in ``feeder_0`` and
  ``feeder_4`` stuck at 1). Such a read comes in an odd cycle, in which the
  SRAM is never written, so it displaces no write and changes no word. It
  loads a staging word with a block from before the lock, or in the
  four-state runs with an unwritten word of unknown value. The output stage
  selects that word only for samples with ``n - D < 4``, which it zeroes
  ahead of the multiplexer, and every sample it keeps comes from a block
  that the design reads too, after any such extra read under the same delay.
  The outputs are therefore the same in two and in four states. The feeder's
  own assertion that a read follows its block's write since the lock fires at
  the first extra read, but the mutant check simulates the RTL without
  assertions.
- A feeder loads its blanking counter at the end of an even cycle
  (``swap_settle``), and its output register loads only in odd cycles. A
  counter loaded one cycle early (top mutant 30, ``swap_settle`` stuck at 1
  in ``feeder_6``) therefore differs only in that even cycle and changes no
  output either.

Mutants
-------

Sign-off's mutant check passes both bars: 29 of 30 mutants drawn over all
modules and 18 of 20 in control logic are caught (567 s with four jobs). The
three survivors are all in the feeder, and none of them changes a port.

======  ============================  ====================================  ==========================================
mutant  place                         change                                why no run catches it
======  ============================  ====================================  ==========================================
30      ``feeder_6``, ``blank``       ``swap_settle`` stuck at 1            differs only in a cycle no output reads
91      ``feeder_0``, read request    guard against blocks before the lock  extra reads feed only zeroed samples
                                      stuck at 1
99      ``feeder_4``, read request    the same                              the same
======  ============================  ====================================  ==========================================

The output stage selects ``y[n]`` in odd cycles. With a switch at sample
``N``, ``swap_held`` is the cycle that selects ``y[N-1]``, the last sample
kept with the old delay, and ``swap_settle`` the even cycle before ``y[N]``
is selected. Mutant 30 loads the blanking counter already at the end of
``swap_held``, so it differs only in
``swap_settle``, where nothing reads it. The swap pulse reaches feeder ``k``
``2k + 2`` cycles after the switch sequencer's lead pulse, which always comes
with an odd word, so this holds for every input sequence.

We still made delay_jumps keep both edges of every blanking in view, so that
a blanking that starts or ends one sample off cannot pass. At each switch
every element gets a phase-0 tap in a beam of its own (two elements to a
beam, in different tap groups) and no other tap of that beam reaches those
beam samples, and the run drives no all-zero element sample. After each of
its five switches the run checks for all 32 elements that the delay changed
and that ``y[N-1]`` and ``y[N+8]``, the first sample after the blanking, are
non-zero. The words that carry them are compared with the model like all
others. The run now takes 2.5 s of simulation instead of 1.5 s, and the
bench check passes 15 of 15 items in 100 s (8.5 s of simulation).

Faults applied by hand to a copy of the RTL gave these results.

==================================================  ========================================
fault                                               result
==================================================  ========================================
blanking one sample early, one element (32 cases)   delay_jumps fails at the first switch in
                                                    every case, as did the previous bench
blanking one sample early, one feeder (8 cases)     delay_jumps fails in every case
mutant 30 in ``feeder_6``                           all eleven runs pass, in Verilator and in
                                                    four states
mutants 91 and 99                                   all eleven runs pass, in Verilator and in
                                                    four states
mutants 91 and 99, feeder assertions kept           workload and stale_history fail on the
                                                    feeder's read assertion
==================================================  ========================================

With random taps in place of the dedicated ones, the new check fails at the
first switch (``bench: element 0, delay 4 to 139 at sample 1786 ... no beam
shows them alone``).

Release 1.1: no contribution before the first matrix load
---------------------------------------------------------

Release 1.1 changes the rule for a tile after a core reset, so both reference
models and both benches changed with it. They are part of the release's patch
(``eco/contribution.patch``) and run in the release 1.1 configurations
(``ttd_tile_eco``, ``cuanza_ttd_eco``). Tests that relied on a contribution
right after a reset now load a matrix first, as a controller does, and keep
what they checked. The power windows of both workload runs are those of
release 1.0, with every tile contributing.

The tile bench has three new runs.

==============  ==========================================================================  ======
run             what it checks                                                              covers
==============  ==========================================================================  ======
first_load      both words of the samples on each side of the first load after a core       E2
                reset: the sample whose odd word carries the load adds nothing, the next
                one adds the loaded matrix's sums; with the windows refilled before the
                load, with the load two cycles after the reset, and on the refilling word
reset_status    a ring reset alone keeps a contributing tile contributing; a core reset     E3
                alone reads ``ready`` 0, swaps on even words or under the busy flag load
                nothing, the next swap starts the contribution on its sample and ``ready``
                reads 1
scan            scan shift with random inputs, then both resets, a load and a swap,
                contribution from exactly the loaded sample
==============  ==========================================================================  ======

The chip bench takes a list of tests in one run, since sign-off allows twelve
runs, and each test starts from its own power-up. The twelfth run holds the
six new tests.

================  ========================================================================  ======
test              what it checks                                                            covers
================  ========================================================================  ======
first_switch      both words of samples S-4 to S+3 of the first accepted switch after       E2
                  power-up and after four core resets in traffic, the request on both
                  phases, and one switch in the lock cycle
core_reset_alone  a core reset in traffic with the ring kept: the next load reads all       E3
                  eight ``ready`` bits 0, zero up to S and the contribution from S, and
                  the load after the switch reads all eight 1
refused_switch    requests refused before the first load, in a burst, in a paused burst
                  and after a ring reset leave the chip at zero; an accepted switch then
                  starts the contribution
scan_reset        scan shift for 800 ns with random inputs, then both resets, a load
                  (``ready`` 0), a switch and a load (``ready`` 1)
flag_fall_load    a request at every cycle from -50 to +50 around the early flag's fall,    E1
                  one per load with a core reset in it: outside four cycles of the fall
                  the outcome is fixed, and always the chip contributes whole or not at
                  all, as the next load's toggles and ``ready`` bits say (49 accepted, 52
                  refused)
flag_fall_reset   the same sweep after 101 ring resets: all refused, the chip at zero       E1
================  ========================================================================  ======

Sign-off's runs on the patched copy: the tile bench passes 12 of 12 items
and the chip bench 16 of 16; line and branch coverage stay at 100% at both
levels; mutants are caught 30 of 30 and 19 of 20 at the tile and 30 of 30
and 18 of 20 at the chip. The chip's survivors are release 1.0's two at
``rtl/feeder.sv`` line 142. The tile's survivor is new: the core reset term
of the active matrix's clock-gate enable stuck at 0. Since the change a
tile adds nothing until a load, and a load overwrites the whole active
matrix, so the reset value of the active matrix no longer shows at any port.
We left the RTL as it is and list the survivor here.

Faults put by hand into copies of the changed RTL, each caught:

=========================================================  ==========================================
fault                                                      caught by
=========================================================  ==========================================
flag set one register late (gating one word late)          tile first_load, reset_status, scan
flag not cleared by the core reset                         tile reset_status, first_load, scan
flag set by the matrix's clock enable, no reset priority   chip first_switch, core_reset_alone
ready synchronizer fed from the ungated ready              chip first_switch, core_reset_alone
``||`` for ``&&``, ``ready`` dropped, flag set on any      tile runs (one or more each)
odd or even-word swap
=========================================================  ==========================================

What these runs leave out: the E1 sweeps run the ring at 20.064 ns around the
flag's fall and at 0.05 ns in the middle of each burst, to stay within the
bench's time budget. The chip's scan test runs with the streams off and the
phase unlocked, and the tile's with every word odd, because the tile's
assertion that both words of a sample see one matrix does not exclude
``scan_en``. Both scan tests run at the mission clock rates, not at 100 MHz.
