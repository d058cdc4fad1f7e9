Reset check in four states
==========================

The requirements ask for a short four-state simulation in which no control
output is unknown after reset, for each reset alone and at both levels. Two
testbenches do this, ``tile_reset_tb`` on ``ttd_tile`` and ``top_reset_tb`` on
``cuanza_ttd`` with its SRAM model, and the target ``reset-check``
(``flow/reset.mk``) runs each of them twice in the simulator, with
``+reset=core`` and ``+reset=ring``. Every register starts unknown, the clocks
run at the periods of the design descriptions (1.0 ns and 20 ns, the ring
clock 7.37 ns out of phase with the core clock), and every data input holds a
known value throughout. A run stops with ``$error`` at the first unknown
output, naming it with its clock edge, and otherwise prints what it checked
and ends with ``BENCH PASS``. The target fails unless all four runs exit with
0 and print ``BENCH PASS`` last.

Runs
----

In the core runs ``rst_n`` is low from power-up for two ``clk_core`` edges,
the shortest reset the interface specification allows, and ``ring_rst_n`` is
never asserted. The core therefore has to come out of reset with the whole
ring domain unknown. The core's control inputs (``elem_valid``,
``bsum_in_valid`` and ``beam_switch`` at the top, the cascade controls and
``feed_valid`` at the tile) stay unknown up to the first accepted cycle,
because the chip takes no input before it. Both streams start in that cycle,
which is then the lock cycle.

In the ring runs the core gets the same power-up reset, and ``ring_rst_n`` is
then asserted alone for two ``ring_clk`` edges while the core runs. We reset
the core first because the ring carries core status in its read-only
positions (the tile's ``ready`` and ``swap_toggle``, the top's three toggles),
which have no value until the core has been reset. ``ring_en`` is unknown
until the first accepted ring cycle at the top, and at the tile until the
reset acts, as the top drives it there. Two whole loads are then shifted in
(2 x 2,868 bits at the top, 2 x 322 at the tile), with a short gap in which the
late flag falls and the read-only positions take the status.

The checks start at the edge at which the reset acts, which is ``E + 6`` at
the top and ``E + 1`` in the tile for a reset sampled low at edge ``E``
(interface specification, Resets and Tile timing).

======  ==========================================  =================================================
level   output                                      checked in every cycle
======  ==========================================  =================================================
top     ``bsum_out_valid``                          from the reset acting to the end of the run, and
                                                    low until the first accepted word leaves
top     ``ring_out``                                at the 20 read-only positions in the first load,
                                                    then from the end of that load to the end
top     ``bsum_out_data``                           from the first word accepted after the reset
tile    ``bsum_out_valid``, ``odd`` and ``swap``    from the reset acting to the end of the run
tile    feed and ring feedthroughs                  from the reset acting to the end of the run
tile    ``ring_out``                                at the two status positions in the first load,
                                                    then from the end of that load to the end
tile    ``bsum_out_data``                           from the first word accepted after the reset
======  ==========================================  =================================================

``ring_out`` shows the last ring position, and no reset clears the ring
positions, since a ring reset keeps the shadow contents. After a ring reset
only the read-only positions have a value, the status taken while the late
flag is low. So in the first load we check ``ring_out`` only when it shows a
read-only position, and in every cycle once the whole load has been shifted
in. The second load shifts the first one out together with the status taken
between the loads.

Unknown values are allowed where the specification gives no value:
``bsum_out_data`` of words that entered before the first accepted cycle (the
specification fixes only their ``valid``, which is low), ``ring_out`` at the
shadow positions shifted out in the first load after power-up, ``ring_out`` in
the core runs (the ring domain is never reset there), and ``scan_out``, which
has no function in mission mode.

Results
-------

``make -f flow/reset.mk reset-check`` with the RTL of commit ``f396cfa``:

==========  ==========  =======  =======================================================
level       reset       result   time (build and run)
==========  ==========  =======  =======================================================
tile        core        pass     95 ms
tile        ring        pass     634 ms
top         core        pass     417 ms
top         ring        pass     9,455 ms
==========  ==========  =======  =======================================================

The top's ring run reports::

    core reset from power-up: rst_n low at edges 0 to 1, acting at edge 6
      bsum_out_valid unknown before it in 6 cycles
      bsum_out_valid known in 115691 cycles, edges 6 to 115697
      bsum_out_valid low from edge 6, first high after edge 27 for the word of edge 8
      bsum_out_data known in 115670 words since the first accepted one, 115670 of them valid
    ring reset alone: ring_rst_n low at ring edges 3 to 4, acting at ring edge 9
      ring_out unknown before it in 9 ring cycles
      ring_out known at the 20 read-only positions in the first load
      ring_out known in 2898 ring cycles, from the end of a 2868-bit load (edge 2886) through a second load to edge 5784
    BENCH PASS

No output of the RTL was found unknown after either reset. Each bench also
fails if its outputs were known before the reset acted, so a run that did not
start from unknown registers cannot pass.

Planted fault
-------------

A copy of the RTL in ``build/reset_check/valid_fault`` lacks the line
``bsum_out_valid <= 1'b0;`` in register B of the tile cascade, so that
``bsum_out_valid`` keeps its value through a reset. Run through the same
target with ``RESET_CHECK_RTL=build/reset_check/valid_fault``, all four runs
fail and make exits with 2::

    tile core reset: FAIL in 67 ms, exit 1, see build/reset_check/run_valid_fault/tile_core.log
    BENCH FAIL core reset: bsum_out_valid=x after clk_core edge 1 (2.000 ns), 0 edges after the core reset acted
    top core reset: FAIL in 150 ms, exit 1, see build/reset_check/run_valid_fault/top_core.log
    BENCH FAIL core reset: bsum_out_valid=x after clk_core edge 9 (10.000 ns), 3 edges after the core reset acted

At the top the unknown value leaves tile 7 after the reset, passes the output
transit stage and reaches the pin register three edges later. The target
``reset-check-fault`` builds this copy, runs the check on it and passes only
if the tile's core run fails on ``bsum_out_valid``.

We removed 16 other resets in the same way, one copy each, to see what the
check finds:

==================================  ==============================================
reset removed                       first failure
==================================  ==============================================
tile cascade, register A valid      tile edge 3 and top edge 10, ``bsum_out_valid``
tile cascade, ``bsum_out_odd``      tile edge 1; not seen at the top
tile control, ``ready``             tile edge 4 and top edge 27, ``bsum_out_data``
tile matrix, active matrix          tile edge 26 and top edge 39, ``bsum_out_data``
tile matrix, ``swap_toggle``        ring runs, ``ring_out`` at a status position
top pins, ``bsum_out_valid``        top edge 6
top pins, ``locked``                top edge 27, ``bsum_out_valid``
output transit stage                top edge 8, ``bsum_out_valid``
top switch, ``accepted_toggle``     top ring run, read-only position 1
top ring, shift count               top ring run, read-only position 3
top ring, ``loaded``                top ring run, read-only position 0
tile matrix, status positions       not seen
top lanes, first ``valid``          not seen
feeder, ``feed_valid``              not seen
top ring, ``ring_en`` delay line    not seen
top ring, ``armed``                 not seen
==================================  ==============================================

Not covered
-----------

- Only the shortest reset is run. A longer reset lets a register without
  reset take known data from a reset one and hides it.
- RTL simulation takes an unknown ``if`` condition as false. The feeder's
  ``feed_valid`` without reset sends an unknown flag into the tile's ready
  count, whose ``if`` then keeps the count at zero, so the outputs stay known
  although real hardware could count one sample too many. A four-state run of
  the netlist with the kit's cell models would be more pessimistic; it was not
  run.
- The tile's status positions, the ``ring_en`` delay line and ``armed`` are
  overwritten before any output shows them (``armed`` is set once ``ring_en``
  is seen low). Holding ``ring_en`` high across a ring reset, which the top
  testbench's ring_reset run does, is not repeated here.
- Resets during a swap or a load, and beam switches, are not exercised here.
- When ``rst_n`` is high at power-up and goes low only later, the feeders'
  assertion of one SRAM access per cycle fails on the unknown state. In a
  trial with ``rst_n`` low at edges 6 and 7 it failed in all eight feeders at
  edges 5 to 10, from the edge at which the high pin first reaches them until
  the reset does. The core runs therefore assert ``rst_n`` from power-up, and
  the ring runs reset the core before the ring. The function is not defined
  before the first core reset, so we do not count this as a fault of the RTL.
