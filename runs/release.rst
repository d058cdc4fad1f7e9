Release builds
==============

Each release is built in one clean rebuild from a fresh clone of the
repository, with ``build`` an empty link to a folder under ``/var/cache``.
Release 1.3 is the current one; the records of releases 1.2, 1.1 and 1.0
follow it unchanged.

Release 1.3: phase lock and phase error, a metal-only ECO
---------------------------------------------------------

Release 1.3 is built from commit ``7b82e70``: release 1.2's sources and flow,
the patches in ``eco/`` applied to a copy, and the metal-only ECO of release
1.2's routed top (``runs/eco_1.3.rst``). The tile is release 1.2's.

Commands::

  git clone <repository> release13b && cd release13b
  ln -s /var/cache/cuanza/release13b_build build
  make signoff THREADS=8
  signoff run signoff/ttd_tile.toml --release -j 4 --out build/release/ttd_tile
  signoff run signoff/cuanza_ttd_eco.toml --release -j 4 --out build/release/cuanza_ttd_eco

A first clean clone at ``11f9ad8`` (``THREADS=10``) passed the whole
sign-off of both levels and the project's checks up to ``eco-drc``, which
stopped: nothing in the run had streamed release 1.2's top, whose own
sign-off ``make signoff`` no longer runs. Commit ``7b82e70`` makes
``eco-drc`` build both GDS files; that clone was pulled to it and the rest of
the chain ran there, and its build also carried the release bars of both
levels. A second clean clone at ``7b82e70`` then ran ``make signoff`` from an
empty build, uninterrupted. It took 68 minutes
beside the first clone's release bars and passed: both sign-offs, every check
of ours with its planted fault, and the hand-off (21 files, ``manifest.json``
SHA-256 ``e038f9f1cfa450121f211c4c7f117cabea7b5f76375c12c7a2c4366e4d095d0c``,
commit ``7b82e70``, clean). The release bars ran on the first clone's build,
whose databases are the same (tile 18 minutes, top 57 minutes, side by side
with the second clone's run).

Both clones rebuilt release 1.2's databases exactly: the final DEF files of
the tile (SHA-256 ``3dc47af9...d6fe1a``) and of the top (``9e46098f...ae5459``)
equal the recorded ones, so the ECO's start check passed. The ECO's final
DEF has SHA-256 ``7fc4483b623ea6d5c15a86308629b32af1f6b6f8875c69963e6f10dd3caf5e2e``
in both.

Verdicts
~~~~~~~~

From ``make signoff`` at ``7b82e70``::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  eco: start is release 1.2's top ( OK)
  altered start: refused
  SIGNOFF PASS cuanza_ttd_eco: 31 passed; not applicable: antenna, rebuilt, faults
  channels: spares: 9 in use: spare_r0_c1_buf_0, spare_r0_c3_ao21_0, spare_r0_c3_buf_0, spare_r0_c3_inv_0, spare_r0_c3_nand2_0, spare_r0_c3_nor2_0, spare_r0_c3_nor2_1, spare_r0_c3_oa21_0, spare_r0_c3_sdfh_0
  channels: PASS: 472905 checks
  spare flop in use on a chain: refused (spare_scan)
  flat: func SS setup overall                  +22.6 ps  ok   tile_7/feed.history[219]$_DFF_P_/QN to tile_7/interp.element[3].phase[1].filter.head[9]$_DFF_P_/D
  flat: func FF hold  overall                   +8.9 ps  ok   tile_7/cascade.bsum_out_data[121]$_DFF_P_/QN to tile_7/window_bank.element[0].slot[2].fraction[24]$_DFF_P_/SI
  scan budget: scan_out[2] tile   +56.5 ps, flat  +152.8 ps (tile_7, worst of 8)  ok
  scan budget: the lowered flat slack is refused
  scan shift: 1221 shifts, seed 1, 0 of 5 chains failed
  scan shift: 8368 shifts, seed 1, 0 of 10 chains failed
  eco scan: the 10 chains hold release 1.2's flops in release 1.2's order
  cut corners: 193612 V1 cuts, 0 corners under 30 nm
  top core reset, elem_valid from cycle 7, layout: pass
  top core reset, elem_valid from cycle 7, layout: FAIL, exit 1, see build/eco/reset_layout/fault/top_core_7.log   (the planted fault)
  eco-drc: PASS 27 boxes, no new marker
  eco-drc: new M2.S.1 window_8_0 80.485 1.089 80.915 1.099   (the planted fault)
  ttd_tile: proof exit 0 after 7 s
  cuanza_ttd: proof exit 0 after 4 s
  placed power: own cells 21.91 mW, 8 macros with added power 55.45 mW, 8 tiles at 14.70 mW, total 194.97 mW
  placed power: VSS worst drop 11.00 mV (1.57% of 0.70 V) at load_slew34301, VSS, M1, 299.7540, 2.7000, over 32476 pins
  views: PASS
  manifest: 21 files, commit 7b82e70040de2f934312ef0188f4dab94aeaa860 (clean)

The release bars::

  ttd_tile        SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  cuanza_ttd_eco  SIGNOFF PASS cuanza_ttd_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
~~~~~~~

===================================  ==========================  ==========================
figure                               ``ttd_tile``                ``cuanza_ttd_eco``
===================================  ==========================  ==========================
setup slack, sign-off                +39.9 ps                    +51.1 ps
hold slack, sign-off                 +8.7 ps                     +8.6 ps
cells, synthesis                     20,815                      23,036
spare cells                          204 in 12 islands           272 in 16 islands, 9 in use
cells added, removed, moved, sized   -                           0, 0, 0, 0
nets rerouted                        -                           20 (goal at most 20)
die area                             7,786.2 um2                 111,122 um2
power, TT, mission window            14.07 mW (goal 14.7)        195.5 mW (goal 200.4)
static IR drop, worst rail           0.77% (limit 1%)            1.82% (limit 2%)
DRC, windows drawn                   0 markers, 36 of 88         0 markers, 226 of 1127
DRC of the ECO's windows             -                           no new marker in 27
mutants, all / control               30 of 30, 19 of 20          30 of 30, 18 of 20
line and branch coverage             100%, 100%                  100%, 100%
beam-sum latency                     2 cycles                    20 cycles
element latency less the delay       -                           16 cycles
===================================  ==========================  ==========================

Flat timing of the ECO top with release 1.2's tiles reads +22.6 ps setup at
SS and +8.9 ps hold at FF, clock insertion 497.9 ps and spread 30.3 ps, as
release 1.2. The scan budget's flat slack through tile 7 now reads +132.4 to
+165.7 ps, 32 ps more than release 1.2's: the new register joins
``clk_core``, and flat timing's output budgets now count from a tile 7
register at the same mean arrival (446.6 ps), whose clock path the launch
shares. The tile's own slack on each ``scan_out`` is unchanged.

Not checked or open
~~~~~~~~~~~~~~~~~~~

- The lock's new register is a spare flop on no scan chain; scan does not
  test it.
- The kit's deck, which the ECO's own DRC runs, does not flag a wire of the
  minimum width closer than the spacing rule beside another, and sign-off's
  DRC samples windows.
- The tile's mutant 98 and the top's mutants 91 and 99 survive, as before.
- The window and crossbar are checked only by the held benches.

Release 1.2: power recovery and spare cells
-------------------------------------------

Release 1.2 is built from commit ``31b4524``: release 1.1's function from
RTL with the circular window, the sized clock tree, the ``scan_out`` budget,
fixed outlines and spare islands (``runs/power.rst``).

Commands::

  git clone <repository> release12 && cd release12
  ln -s /var/cache/cuanza/release12_build build
  make signoff THREADS=10
  signoff run signoff/ttd_tile.toml --release -j 4 --out build/release/ttd_tile
  signoff run signoff/cuanza_ttd.toml --release -j 6 --out build/release/cuanza_ttd

The clone was made at ``d65d68a``. Its first ``make signoff`` (21 minutes)
built the tile from the RTL and passed every check of the tile's sign-off but
``record``: the crossbar's guard (``e9f041c``) came after the trial figures
were recorded and added 642 cells at synthesis. The tile's size and wire
figures, and then the top's size, placement and wire figures of the top that
``make top-gds THREADS=8`` laid out in the clone, were written by
``--record`` with ``--only`` those checks (commits ``faa7bd7`` and
``ef030a7``, which change only ``runs/signoff.csv``). The clone was pulled to
``ef030a7`` and ``make signoff`` ran again on the same build, which rebuilt no
stage: the whole sign-off of both levels passed, then the project's checks.
During that run ``31b4524`` was pulled, which takes out the placed top's
power target (sign-off's power check needs routed nets); the checks ran as
sub-makes of that commit, and the chain stopped where it named the removed
target, after every check but the power split. ``make power-split-tile
power-split-top handoff`` then ran on the same build at ``31b4524``; the
hand-off wrote 21 files from release 1.2's final databases with
``manifest.json`` (SHA-256
``64c80a1cec96b2e78c955a61ac0547549068000c630b8dc1efae5286889a2ea9``,
commit ``31b4524``, clean). The
tile's release run started at ``faa7bd7``, whose files differ from
``31b4524`` only in the top's rows of ``runs/signoff.csv`` and the top's
rules, and the top's at ``31b4524``. Once both release bars had passed,
``--record`` with ``--only power,slack,size,routing,placement`` on the same
build wrote the release's own figures of both levels into
``runs/signoff.csv`` (commit ``caf6028``).

Verdicts
~~~~~~~~

From ``make signoff``::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  channels: spares: 16 islands, 272 cells, 33.6 um2, 32 flops, beside 30792 function cells of 5887.8 um2
  channels: PASS: 472798 checks
  flat: func SS setup overall                  +22.6 ps  ok   tile_4/feed.history[219]$_DFF_P_/QN to tile_4/interp.element[3].phase[1].filter.head[9]$_DFF_P_/D
  flat: func FF hold  overall                   +8.9 ps  ok   tile_7/cascade.bsum_out_data[121]$_DFF_P_/QN to tile_7/window_bank.element[0].slot[2].fraction[24]$_DFF_P_/SI
  flat: func SS clk_core insertion  497.9 ps  limit 595  ok
  flat: func SS clk_core skew        30.3 ps  limit 100  ok
  scan budget: scan_out[0] tile   +72.7 ps, flat  +113.8 ps (tile_7, worst of 8)  ok
  scan budget: scan_out[1] tile   +73.2 ps, flat  +100.2 ps (tile_7, worst of 8)  ok
  scan budget: scan_out[2] tile   +56.5 ps, flat  +120.5 ps (tile_7, worst of 8)  ok
  scan budget: scan_out[3] tile   +65.8 ps, flat  +133.4 ps (tile_7, worst of 8)  ok
  scan budget: scan_out[2] tile   +56.5 ps, flat   +55.5 ps (tile_0, worst of 8)  MISS   (the planted fault)
  scan shift: 1221 shifts, seed 1, 0 of 5 chains failed
  scan shift: 8368 shifts, seed 1, 0 of 10 chains failed
  cut corners: 193612 V1 cuts, 0 corners under 30 nm
  tile core reset, layout: pass
  top ring reset, layout: pass
  ttd_tile: 57 register buses outside the proof
  cuanza_ttd: 0 register buses outside the proof
  ttd_tile: proof exit 0 after 8 s
  cuanza_ttd: proof exit 0 after 7 s
  flipped cascade operator: refused

The release bars::

  ttd_tile    SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
              wall 36 minutes
  cuanza_ttd  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
              wall 72 minutes, beside the top's run of make signoff

Figures
~~~~~~~

===================================  ==========================  ==========================
figure                               ``ttd_tile``                ``cuanza_ttd``
===================================  ==========================  ==========================
setup slack, sign-off                +39.9 ps                    +51.1 ps
hold slack, sign-off                 +8.7 ps                     +8.6 ps
cells, synthesis                     20,815                      23,058
spare cells                          204 in 12 islands           272 in 16 islands
die area                             7,786.2 um2                 111,122 um2
power, TT, mission window            14.07 mW (goal 14.7)        195.5 mW (goal 200.4)
static IR drop, VDD / VSS            0.64% / 0.77% (limit 1%)    1.82% / 1.81% (limit 2%)
clock insertion, spread (tile)       192.6 ps, 16.5 ps           497.9 ps, 30.3 ps (flat)
hold buffers, SLVT (tile)            2.3% of cell area, 0%
placed utilization (tile)            50.7% with the spares
DRC, windows drawn                   0 markers, 36 of 88         0 markers, 226 of 1127
mutants, all / control               30 of 30, 19 of 20          30 of 30, 18 of 20
line and branch coverage             100%, 100%                  100%, 100%
beam-sum latency                     2 cycles                    20 cycles
element latency less the delay       -                           16 cycles
===================================  ==========================  ==========================

The tile's insertion, spread, hold buffers and SLVT share come from ``make
tile-measure`` on the final tile. Flat timing is our own extraction. The
top's power counts each tile at the 14.07 mW of its own run and each SRAM at
its Liberty power and the 4.0 mW of the limits; the top's own cells draw 27.6
mW. Release 1.1 drew 16.35 mW a tile and 213.6 mW for the chip.

Not checked or open
~~~~~~~~~~~~~~~~~~~

- Sign-off's power and drop checks need routed nets, so in this build the
  top's power and drop were judged on every routed top but not on the placed
  one. The drop on VSS stayed under 1.9% (1.66%, 1.76% and 1.81% on the three
  routed tops), so no strap was added over the pin band; VDD rose to 1.82% on
  the release top. The project's own check of the placed top came with the
  rebuild below.
- The tile's mutant 98 and the top's mutants 91 and 99 survive, as before.
- DRC ran on sampled windows at both levels.
- The window and crossbar are checked only by the held benches; the rest of
  both levels is proved equal to release 1.1's RTL.


Release 1.2 rebuilt with the placed top's power check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``af27c1d`` adds the power and drop check of the placed top (``make
top-power-placed``, finding P5 of the design review), for which the top's
tree stage waits, and its planted fault to ``make signoff``; the design and
its layout scripts are release 1.2's. A fresh clone at ``af27c1d`` with an
empty build ran::

  make signoff THREADS=10

in 81 minutes. It rebuilt both levels from the RTL to the same databases as
release 1.2's build: the final DEF files of both levels, and 19 of the 21
hand-off files, have the same SHA-256 as there, and the two GDS files differ
only in the time stamps of their library and cell headers. Both sign-off
runs passed with their record figures, the placed top's check ran before
the top's tree, and every project check gave the figures of the release
build::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  placed power: activity from the simulation on 107913 of 110244 pins (97.9%)
  placed power: own cells 21.91 mW, 8 macros with added power 55.45 mW, 8 tiles at 14.70 mW, total 194.97 mW
  placed power: VDD worst drop 11.22 mV (1.60% of 0.70 V) at load_slew34335, VDD, M1, 308.6640, 2.9700, over 32476 pins
  placed power: VSS worst drop 11.00 mV (1.57% of 0.70 V) at load_slew34301, VSS, M1, 299.7540, 2.7000, over 32476 pins
  placed power: PASS
  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  channels: PASS: 472798 checks
  flat: func SS setup overall                  +22.6 ps  ok   tile_4/feed.history[219]$_DFF_P_/QN to tile_4/interp.element[3].phase[1].filter.head[9]$_DFF_P_/D
  flat: func FF hold  overall                   +8.9 ps  ok   tile_7/cascade.bsum_out_data[121]$_DFF_P_/QN to tile_7/window_bank.element[0].slot[2].fraction[24]$_DFF_P_/SI
  scan shift: 1221 shifts, seed 1, 0 of 5 chains failed
  scan shift: 8368 shifts, seed 1, 0 of 10 chains failed
  fault: VSS fed at 36 of 324 points
  placed power: FAIL VSS drop 36.42% passes 1.90%
  placed power check failed on the planted fault, as it should
  manifest: 21 files, commit af27c1d721c867cb30809bdabedd6e9a4a8c2c87 (clean)

The scan budget, cut corners, reset runs of the layouts with their fault and
equivalence between releases with its fault printed the lines quoted above
for the release build, but for the top's proof time (6 s against 7 s). The
power split gave 14.067 mW for the tile and 195.516 mW for the chip, with the
top's own cells at 27.58 mW. The clone was then pulled to
``3fd00e2``, which adds the corner-order check of the timing views, and
``make tile-views-check tile-views-fault handoff-views-check`` ran on the
same build without rebuilding a stage::

  views: TT against SS: 1316 arcs, largest ratio 0.736 (bsum_out_data/bsum_out_data[261] from clk_core, cell_fall: 176.79 against 240.21)
  views: FF against TT: 1316 arcs, largest ratio 0.798 (bsum_out_data/bsum_out_data[261] from clk_core, cell_fall: 141.04 against 176.79)
  views: PASS
  views: FAIL 1316 arcs or lists out of order
  views check failed on the planted fault, as it should
  views: TT against SS: 1328 arcs, largest ratio 0.761 (scan_out/scan_out[0] from clk_core, cell_fall: 523.22 against 687.59)
  views: FF against TT: 1328 arcs, largest ratio 0.815 (scan_out/scan_out[0] from clk_core, cell_fall: 426.65 against 523.22)
  views: PASS

(the tile's routed views, the planted fault, and the hand-off views of the
tile, equal to the routed ones, and of the top).

The release bars then ran on the same build, side by side (``signoff run
--release``, tile with ``-j 5``, top with ``-j 8``)::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
              wall 41 minutes
  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
              wall 64 minutes

The top's mutants 91 and 99 (``rtl/feeder.sv`` line 142) survive there, as
in every earlier run.


Release 1.2 rebuilt on a replaced build machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced by one on Debian 13 with the same tool
versions (``tools/README.rst``). A fresh clone at ``62bbc8b``, which adds
to ``3fd00e2`` the drop map of the placed top and records and changes no
RTL, constraint or layout stage, ran with an empty build::

  make signoff THREADS=10

in 39 minutes (81 on the earlier machine). Both sign-off runs passed with
the record figures of release 1.2 (tile 14.067 mW, setup +39.9 ps, hold
+8.7 ps; chip 195.52 mW, setup +51.1 ps, hold +8.6 ps), and every check of
ours printed the lines quoted above for the rebuild at ``af27c1d``: the
placed top's power and drop (97.9% of pins annotated, 194.97 mW, VDD 1.60%,
VSS 1.57%, and the planted fault refused at VSS 36.42%), channels, flat
timing (+22.6 ps setup at SS, +8.9 ps hold at FF), scan shift of both
levels, cut corners, the reset runs of the layouts and equivalence between
releases with their faults (the proofs took 6 s and 3 s), and the corner order of the routed and hand-off views with
its fault::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  manifest: 21 files, commit 62bbc8ba9e59bc23520b6c1d6a6311f4da8bf927 (clean)

The earlier machine's build folders went with it, so this build's files
were not compared with release 1.2's byte for byte; its final DEF files
have these SHA-256 sums, for a later rebuild to compare with::

  3dc47af9bf92739f348f1d03e735c7db654411f36219ebb7f3cccff8a7d6fe1a  ttd_tile.def
  9e46098f04dd0addedca04bfcfd8f5954407e26dd9ab368afa630bb313ae5459  cuanza_ttd.def

The release bars then ran on the same build, side by side (``signoff run
--release``, tile with ``-j 5``, top with ``-j 8``)::

  SIGNOFF PASS ttd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
              wall 13 minutes
  SIGNOFF PASS cuanza_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
              wall 26 minutes

with the tile's mutant 98 and the top's mutants 91 and 99 surviving, as
before. ``make top-power-placed-map`` on the same build drew the VSS drop
map byte for byte equal to ``runs/pictures/top_place_vss_drop_1_2.png``
(the same SHA-256), so the placed top's pin voltages came out as on the
earlier machine.


Release 1.1: the ECO on release 1.0
-----------------------------------

Release 1.1 is built from commit ``85c1d88``. Its RTL is release 1.0's with
the patch ``eco/contribution.patch``, and its layouts are release 1.0's with
the ECO of ``flow/eco/tile.tcl`` on the tile (``runs/eco.rst``).

Commands::

  git clone <repository> release11 && cd release11
  ln -s /var/cache/cuanza/release11_build build
  make signoff THREADS=10
  git pull && make eco-handoff THREADS=4
  signoff run signoff/ttd_tile_eco.toml --release -j 4 --out build/release/ttd_tile_eco
  signoff run signoff/cuanza_ttd_eco.toml --release -j 4 --out build/release/cuanza_ttd_eco

``make signoff`` rebuilt release 1.0's layouts of both levels from the RTL,
found their netlist, DEF, SPEF and database equal to release 1.0's digests,
applied the ECO, ran the whole sign-off of ``ttd_tile_eco`` and then of
``cuanza_ttd_eco``, then our own checks of the ECO layouts, and ended with
the hand-off of release 1.1. It ran for 4,622 s and passed every sign-off
and check before its last step, the hand-off, stopped on a name check of our
own figures script, which compared the run's name ``ttd_tile_eco`` with the
level's. After that fix (commit ``a1e1200``, which changes only the
hand-off's scripts) ``make eco-handoff`` ran on the same build in 56 s
and wrote 21 files with ``manifest.json`` (SHA-256
``a81ee9bfbd8f74fe13c31130c619929ac5b16c6666f083c0dcb3949f7c0a0066``, commit
``a1e1200``, clean). Its GDS, netlist, SPEF and timing views of the tile are
the ECO tile's, and the top's GDS holds it. The two release runs went
alongside it on the same build, the tile's once its layout was done and the
top's once the tile had passed. Release 1.0's own sign-off configurations
were not run again in this build (``SIGNOFF_RELEASE_1_0`` left at 0); their
record is in the section below.

Verdicts
~~~~~~~~

From ``make signoff``::

  start: PASS, 4 views of ttd_tile are those of release 1.0
  start: PASS, 4 views of cuanza_ttd are those of release 1.0
  eco: matrix.matrix_loaded$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) at 18.036 28.350
  eco: 13 nets routed anew
  eco: repair changed nothing
  SIGNOFF PASS ttd_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cuanza_ttd_eco: 31 passed; not applicable: antenna, rebuilt, faults
  altered start: refused
  start: PASS, 4 views of cuanza_ttd are those of release 1.0   (eco-top-frozen, on the copies sign-off read)
  cut corners: 192912 V1 cuts, 0 corners under 30 nm
  scan shift: 1220 shifts, seed 1, 0 of 5 chains failed
  scan shift: 8360 shifts, seed 1, 0 of 10 chains failed
  flat: func SS setup overall                  +14.0 ps  ok   tile_7/cascade.bsum_out_data[77]$_DFF_P_/QN to scan_out[1]
  flat: func FF hold  overall                   +9.2 ps  ok   tile_4/cascade.bsum_out_data[297]$_DFF_P_/QN to tile_4/window_bank.element[0].fraction[120]$_DFF_P_/SI
  flat: func SS clk_core insertion  527.8 ps  limit 595  ok
  flat: func SS clk_core skew        40.9 ps  limit 100  ok
  tile core reset: pass in 91 ms        (the changed RTL)
  top ring reset: pass in 9980 ms
  tile core reset, layout: pass         (the ECO netlists)
  top ring reset, layout: pass
  reset check of the layout failed on the planted fault, as it should

In this clone the ``lock`` check compared the project's limits with the
locked copies and passed at both levels, and the ``record`` check judged the
figures against ``runs/signoff.csv`` (18 of 18 items at the tile, 20 of 20 at
the top). The top's release run shared the machine with the top's sign-off
of ``make signoff`` and later with a CI run, so its wall time is long.

The release bars::

  ttd_tile_eco    SIGNOFF PASS ttd_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
                  wall 2022 s
  cuanza_ttd_eco  SIGNOFF PASS cuanza_ttd_eco: 31 passed; not applicable: antenna, rebuilt, faults
                  wall 5961 s

Figures
~~~~~~~

===================================  ==========================  ==========================
figure                               ``ttd_tile_eco``            ``cuanza_ttd_eco``
===================================  ==========================  ==========================
setup slack, SS (``func``)           +32.1 ps                    +45.3 ps
hold slack, FF                       +9.3 ps                     +5.7 ps
frozen: cells added / moved          6 / 0 (13 nets rerouted)    0 added, removed, resized
cells, synthesis / placed            21,517 / 24,691             23,032 / 31,433
die area                             7,786.2 um2                 111,122 um2
power, TT, mission window            16.35 mW                    213.6 mW (tiles by their own run)
static IR drop, VDD / VSS            0.61% / 0.68% (limit 1%)    1.55% / 1.92% (limit 2%)
DRC, windows drawn                   0 markers, 36 of 88         0 markers, 226 of 1127
mutants, all / control               30 of 30, 19 of 20          30 of 30, 18 of 20
line and branch coverage             100%, 100%                  100%, 100%
beam-sum latency                     2 cycles                    20 cycles
element latency less the delay       -                           16 cycles
===================================  ==========================  ==========================

The tile's synthesis count is that of the changed RTL, against which
equivalence ran; the ECO's own netlist is release 1.0's with six cells more.
The top's slacks come from the ECO tile's Liberty views and equal release
1.0's. Flat timing with
the ECO tile's netlist and our own extraction gives +14.0 ps at SS (release
1.0: +13.9 ps) and +9.2 ps at FF.

Not checked or open
~~~~~~~~~~~~~~~~~~~

- The top's frozen table compares netlists only, since sign-off refuses a
  start equal to the final layout; that the top's DEF, SPEF and database are
  release 1.0's rests on ``make eco-top-frozen``.
- DRC ran on sampled windows at both levels, as in release 1.0.
- The ECO's repair step found nothing to do, so its path that changes cells
  and routes them again has not run.
- Release 1.0's weaknesses stand: the top's hold at FF, the VSS drop, the
  SRAM's empty layout and typical-only model, the views that no run reads,
  and the scan shift simulation without delays.

Release 1.0: one clean rebuild
------------------------------

Release 1.0 is built from commit ``da30429``. The RTL is the one frozen at
``a92837d``; the commits since then changed the benches, the reference models,
the sign-off configurations, the hand-off target and the documents. Every
figure below comes from this one rebuild.

Commands
~~~~~~~~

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
~~~~~~~~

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
~~~~~~~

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
element latency less the delay       -                           16 cycles
===================================  ==========================  ==========================

The top's slacks come from the tiles' Liberty views, and paths through the
SRAMs rest on their typical-only model. Flat timing with both levels'
netlists and our own extraction gives +13.9 ps at SS and +9.2 ps at FF.

Hand-off
~~~~~~~~

``make handoff`` wrote 21 files into ``build/handoff/`` with
``manifest.json`` (SHA-256 ``016bf98bf29f35d62887c55477d4502d34d08e9efeaf539c0bfe223610d04276``),
from the final databases and sign-off reports of this build. The latencies in
``latencies.json`` are the bench figures of the two sign-off runs: 2 cycles for
the tile and 20 and 16 cycles for the top. The views are described in the
integration notes.

Not checked or open
~~~~~~~~~~~~~~~~~~~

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
