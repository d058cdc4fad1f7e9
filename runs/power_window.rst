Power and IR drop on mission traffic
====================================

Sign-off's power check used to average the whole workload run. At the top
that run lasts 61.5 us with ``ring_clk`` at 20 ns, and about 57 us of it is
the first ring load, during which every tap still sits at index 0. Only the
last 4 us carried traffic as in service, so the power and the static IR drop
rested mostly on an unrepresentative workload.

Change
------

Both workload runs now end with a window of mission traffic of at least 12 us
(commit ``26cf093``). Every beam-sum word is valid, the element samples are
random over the whole 8-bit range, every element has its own coarse delay and
every beam of an element its own tap (so beams ``b`` and ``b+8`` differ), and
the next configuration loads on the ring meanwhile. The tile loads a new
matrix of distinct taps at its 20.064 ns ring period, swaps it in and starts
the next one. At the top the load of all 2868 ring bits at 20 ns outlasts the
window. The bench prints the window's bounds as ``FIGURE power_from_ns`` and
``FIGURE power_to_ns``, and ``[power]`` in both configurations names these
figures, so the check counts only the window. The bench runs themselves keep
the fast ring bursts, so the window is part of every bench and gate-level run.

Both checks ran with ``--only power,ir`` on the layouts rebuilt from commit
``ebd2821`` (the tile's layout is that of ``6e20d98``, the top's that of
``4195bbd``)::

  ttd_tile    note: activity is counted from 235531 to 247550 ns of the run's 248874
              PASS  ir  VDD over its 13 pin shapes on M6; VSS over its 13 pin shapes on M6
              figures: power_mw=16.344 ir_drop_pct=0.684
  cuanza_ttd  note: activity is counted from 61477 to 73476.5 ns of the run's 73476.5
              note: each ttd_tile counts with the 16.34 mW of its own run
              drop/VDD 1.5457 % (at most 2), 10.8 mV at load_slew26891 (299.106, 2.97)
              drop/VSS 1.9204 % (at most 2), 13.4 mV at _31846_ (376.677, 4.86)
              figures: power_mw=213.55

==========================  ===================  ===================
figure                      whole run            mission window
==========================  ===================  ===================
tile power (TT)             15.51 mW             16.34 mW
tile IR drop                0.68%                0.68%
top power (TT)              206.9 mW             213.6 mW
top IR drop, VDD / VSS      1.54% / 1.92%        1.55% / 1.92%
==========================  ===================  ===================

The whole-run figures are those of ``runs/tile_route.rst`` and
``runs/top_close.rst``. Neither level's drop exceeds its share (tile 1%, top
2%), so the grid is unchanged. The margin on the top's VSS stays at 0.08
points.

How the top's figure is made up
-------------------------------

The top's check simulates the tiles as RTL but does not take their power from
that run. Each tile instance counts with the power of the tile's own sign-off
run, now 16.34 mW on the tile's mission window. Each SRAM counts with its
Liberty power on the run's activity plus the 4.0 mW per instance that the
specification's limits add for the memory, whose model is typical only. The
split below comes from the per-instance powers in the check's IR script and in
``power/instances.tsv``.

=========================  =========  ======
part                       power      share
=========================  =========  ======
8 tiles, own runs          130.75 mW  61.2%
8 SRAMs, Liberty           23.45 mW   11.0%
8 SRAMs, 4.0 mW added      32.00 mW   15.0%
the top's own cells        27.36 mW   12.8%
total                      213.55 mW  100%
=========================  =========  ======

The IR analysis draws these same powers from the top's grid, each tile's and
each SRAM's at the instance, so the tile's current enters the top's drop as
one 16.34 mW load per tile on the top's grid. The voltages
that the solver gives at the tiles lie between 0.694 and 0.697 V on VDD and
7.5 to 10.0 mV on VSS, that is at most 0.74% and 1.42% of 0.70 V. The tile's
own analysis (0.68%) feeds its cells from ideal supplies on its M6 pins, so a
tile cell sees at most about 1.42% + 0.68% = 2.1% on VSS, within the 3% of the
rail. The worst points of the top stay at the south pin band, where the
top's own pin registers and their buffers sit, away from the tiles.

A second run of the top's check with the window set from 0 to 57,000 ns, the
first ring load, gave 27.30 mW for the top's own cells against 27.36 mW in
the mission window. The top's own activity hardly depends on the taps, since
the streams flow in both parts of the run. The whole change of the top's
figure comes from the tiles' own runs (15.51 to 16.34 mW each).

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is left
out at both levels. The SRAMs' share rests on their typical-only model and the
4.0 mW per instance of the limits, so the top's power and drop are estimates.
The drop is static. The tile's share of the chip-level drop is the sum of two
separate analyses, not one solved together.
