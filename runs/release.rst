Release 1.0: one clean rebuild
==============================

Release 1.0 is built from commit ``da30429``. The RTL is the one frozen at
``a92837d``; the commits since then changed the benches, the reference models,
the sign-off configurations, the hand-off target and the documents. Every
figure below comes from this one rebuild.

Commands
--------

A fresh clone of the repository, with ``build`` an empty link to a folder
under ``/var/cache``::

  git clone <repository> release && cd release
  ln -s /var/cache/cuanza/release_build build
  make signoff THREADS=10
  signoff run signoff/ttd_tile.toml --release -j 4 --out build/release/ttd_tile
  signoff run signoff/cuanza_ttd.toml --release -j 8 --out build/release/cuanza_ttd
  signoff run signoff/cuanza_ttd.toml --only drc --seed 2 -j 3 --out build/release/drc_seed2
  signoff run signoff/cuanza_ttd.toml --only drc --seed 3 -j 3 --out build/release/drc_seed3

``make signoff`` synthesizes and lays out both levels from the RTL, runs the
tile's whole sign-off and then the top's, then our own checks of the routed
layouts (channels, flat timing, scan shift of both levels, V1 corners of the
tile, four-state reset simulation), and ends with ``make handoff``. It ran in
one piece in 4,296 s of wall time and exited 0. The tile's release run went
alongside the top's part of ``make signoff`` on the finished tile, and the
top's release run and the two DRC draws went side by side after it.

Verdicts
--------

From ``make signoff``::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  channels: PASS: 458723 checks
  flat: func SS setup overall                  +13.9 ps  ok   tile_7/cascade.bsum_out_data[77]$_DFF_P_/QN to scan_out[1]
  flat: func FF hold  overall                   +9.2 ps  ok   tile_4/cascade.bsum_out_data[297]$_DFF_P_/QN to tile_4/window_bank.element[0].fraction[120]$_DFF_P_/SI
  flat: func SS clk_core insertion  527.8 ps  limit 595  ok
  flat: func SS clk_core skew        41.0 ps  limit 100  ok
  scan shift: 1220 shifts, seed 1, 0 of 5 chains failed
  scan shift: 8360 shifts, seed 1, 0 of 10 chains failed
  cut corners: 192882 V1 cuts, 0 corners under 30 nm
  tile core reset: pass in 97 ms
  tile ring reset: pass in 548 ms
  top core reset: pass in 407 ms
  top ring reset: pass in 12833 ms
  manifest: 21 files, commit da30429c8d6d382fc10e2f345f480e1b042e46bb (clean)

In this clone the ``lock`` check compared the project's limits with the locked
copies and passed at both levels. The goals include the outline (tile
7,786.2 um2 against at most 7,850, top 111,122 um2 against at most 112,000),
and the top's ``record`` check judged every figure against
``runs/signoff.csv`` (20 of 20 items).

The release bars::

  ttd_tile    SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
              wall 1873.67 s
  cuanza_ttd  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
              wall 3181.09 s
  drc --seed 2   PASS  drc  3 of 3 items passed; the deck ran on 226 of the die's 1127 windows
                 wall 5328.17 s
  drc --seed 3   PASS  drc  3 of 3 items passed; the deck ran on 226 of the die's 1127 windows
                 wall 5261.82 s

Figures
-------

===================================  ==========================  ==========================
figure                               ``ttd_tile``                ``cuanza_ttd``
===================================  ==========================  ==========================
setup slack, SS (``func``)           +32.1 ps                    +45.3 ps
hold slack, FF                       +9.3 ps                     +5.7 ps
slew, worst against 320 ps           252 ps                      312.5 ps
cells, synthesis / placed            21,395 / 24,685             23,032 / 31,433
die area                             7,786.2 um2                 111,122 um2
power, TT, mission window            16.34 mW                    213.6 mW (tiles by their own run)
static IR drop, VDD / VSS            0.61% / 0.68% (limit 1%)    1.55% / 1.92% (limit 2%)
DRC, windows drawn                   0 markers, 36 of 88         0 markers, 226 of 1127
mutants, all / control               30 of 30, 20 of 20          30 of 30, 18 of 20
line and branch coverage             100%, 100%                  100%, 100%
beam-sum latency                     2 cycles                    20 cycles
element latency less the delay                                   16 cycles
===================================  ==========================  ==========================

The top's slacks come from the tiles' Liberty views, and paths through the
SRAMs rest on their typical-only model. Flat timing with both levels'
netlists and our own extraction gives +13.9 ps at SS and +9.2 ps at FF.

Hand-off
--------

``make handoff`` wrote 21 files into ``build/handoff/`` with
``manifest.json`` (SHA-256 ``016bf98bf29f35d62887c55477d4502d34d08e9efeaf539c0bfe223610d04276``),
from the final databases and sign-off reports of this build. The latencies in
``latencies.json`` are the bench figures of the two sign-off runs: 2 cycles for
the tile and 20 and 16 cycles for the top. The views are described in the
integration notes.

Not checked or open
-------------------

- DRC runs on sampled windows at both levels, including the release runs.
  The top's three draws (the default and seeds 2 and 3) cover at most 678
  of its 1127 windows, since draws may overlap, and the tile's release run
  36 of its 88.
- The hold margin of the top at FF is +5.7 ps, on the input path from
  ``elem_data[71]`` to its pin register. The VSS drop leaves 0.08 points of
  the top's 2%.
- The top's survivors are the two known feeder mutants (``rtl/feeder.sv``
  line 142), described in ``runs/bench.rst``.
- The SRAM has no layout in the kit. Its cell in the top's GDS is empty, and
  its timing and power rest on the typical-only model and the 4.0 mW per
  instance of the limits.
- The top's LEF and Liberty, the netlists with supplies and the flat SDC files
  are written but read by no run of ours.
- The scan shift simulation runs without delays.
