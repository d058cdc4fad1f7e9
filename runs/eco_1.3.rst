Release 1.3 ECO: phase lock and phase error on release 1.2's routed top
========================================================================

Release 1.3 changes two rules of the sample phase at the top's pins
(interface specification, sections Clocks and sample phase, Element stream
and Resets). After a core reset the phase locks on ``elem_valid``, or on
``bsum_in_valid`` after an accepted cycle without it, and ring position 3
holds ``phase_error``, a flag set by the first odd ``elem_valid`` and held
until a core reset. We made the change in metal only on release 1.2's routed
top, with its base layers and the masks from V4 up frozen. The tile stays
release 1.2's. This record gives the change, the cells and nets it took, the
runs that shaped the script and the figures before and after.

Start
-----

``make`` rebuilds release 1.2's top, and the ECO stage first compares its
final DEF with the SHA-256 recorded from the clean rebuild at ``62bbc8b``
(``eco/release_1.2.sha256``, written by ``make eco-digests``)::

  eco: start is release 1.2's top ( OK)

``make eco-start-fault`` moves one placement of a copy of the DEF by one site
and sees the check refuse it::

  build/cuanza_ttd/final/cuanza_ttd.def: FAILED
  altered start: refused

Tests on release 1.2's RTL
--------------------------

``eco/bench.patch`` adds five tests to the chip bench (design review, rows M3
and M4). ``make eco-sim-release12`` runs each alone with the patched bench
and model on release 1.2's RTL, at commit ``cf91383``: the four tests of
changed rules fail there and the test of the kept rule passes::

  phase_error_held fails on release 1.2, as expected
    BENCH FAIL phase_error_held: load 1 after two odd-cycle samples: phase_error read back as 0, expected 1
  phase_error_stream fails on release 1.2, as expected
    BENCH FAIL phase_error_stream: load 1 with the element stream on the odd phase: phase_error read back as 0, expected 1
  phase_error_ring_reset fails on release 1.2, as expected
    BENCH FAIL phase_error_ring_reset: load right after a ring reset of 3 cycles: phase_error read back as 0, expected 1
  lock_mid_traffic fails on release 1.2, as expected
    BENCH FAIL lock_mid_traffic: core reset of 3 cycles, first accepted cycle odd in the array: bsum_out_valid 1 for the word of cycle 8238, expected 0 with the lock in cycle 8239
  lock_bsum_start passes on release 1.2, as expected

On release 1.3's RTL and on both of its netlists all 12 runs pass (sign-off's
bench and gate simulation of ``cuanza_ttd_eco``).

Netlist change
--------------

``flow/eco/patch.tcl`` finds every object by its connections: the gate that
reads both the lock register and the beam-sum valid register (its output is
``!in_phase``), the gate that feeds the word valid register, ``rst_n`` by
tracing the ``running`` register's input back through its buffers, a copy of
``!elem_valid_q`` below M5 nearest the lock, the spare island nearest the
lock and the ``clk_core`` leaf nearest its flop whose wires stay below M5.
The synthesized netlist of release 1.2 had simplified the word valid to
``rst_n and bsum_in_valid_q`` (``bsum_in_valid_q and in_phase`` is
``bsum_in_valid_q`` under the old lock), so the word valid register needs
``in_phase`` again under the new one.

.. list-table::
   :header-rows: 1

   * - spare cell
     - cell
     - site (um)
     - function
   * - ``spare_r0_c3_sdfh_0``
     - SDFHx1
     - 211.086, 21.870
     - ``bsum_was_low``; QN gives its complement
   * - ``spare_r0_c3_nand2_0``
     - NAND2x1
     - 211.842, 22.140
     - ``!(rst_n and running)``
   * - ``spare_r0_c3_nor2_0``
     - NOR2x1
     - 211.572, 21.600
     - next state ``rst_n and running and !bsum_in_valid_q``, from the word
       gate's ``rst_n and bsum_in_valid_q``
   * - ``spare_r0_c3_oa21_0``
     - OA21x2
     - 211.896, 21.600
     - ``!elem_valid_q and !bsum_was_low`` (A2 stays on the tie)
   * - ``spare_r0_c3_ao21_0``
     - AO21x1
     - 212.328, 22.140
     - new ``!in_phase``: the old one, or not locked and the term above; to
       the three loads of the old one
   * - ``spare_r0_c3_inv_0``
     - INVx1
     - 212.166, 22.140
     - ``!(rst_n and bsum_in_valid_q)``
   * - ``spare_r0_c3_nor2_1``
     - NOR2x1
     - 211.572, 22.680
     - ``rst_n and bsum_in_valid_q and in_phase``
   * - ``spare_r0_c3_buf_0``
     - BUFx4
     - 210.654, 22.140
     - drives that to the word valid register at 100.1, 11.9 um
   * - ``spare_r0_c1_buf_0``
     - BUFx4
     - 91.854, 22.680
     - drives ``running`` from its inverter at 88.5, 7.6 um to the island

The phase error register keeps its cell, place, name
(``pins.phase_error_toggle$_DFFE_PP_``) and chain position. Its next-state
gate, an AO32 (``A1 A2 A3 + B1 B2``), took the enable (``elem_valid`` on an odd
word, or reset) at A1, ``rst_n`` at A2, the flag's complement at A3, and the
flag and the enable's complement at B1 and B2. A3 now goes to the tie-high of
the nearest island, so the gate gives ``rst_n and enable or flag and not
enable``: set and held, cleared by the reset. No gate lost its function, so
none had to be tied. The new register's SI and SE stay on the island's
tie-low, so it is on no chain, and the spare check names it as in use.

Changed nets
------------

Twenty nets changed, the goal's limit, all routed in the scratch session on
M2-M4 (``build/eco/final/changed_nets.txt``)::

  _10125_                                         18.7 um  M2 M3 M4 V1 V2 V3
  _10153_                                          2.2 um  M2 M3 M4 V1 V2 V3
  _17336_                                         18.2 um  M2 M3 M4 V1 V2 V3
  _18198_                                         18.1 um  M2 M3 M4 V1 V2 V3
  _18204_                                         26.2 um  M2 M3 M4 V1 V2 V3
  _23369_                                         57.6 um  M2 M3 M4 V1 V2 V3
  _25613_                                         19.2 um  M2 M3 M4 V1 V2 V3
  clknet_leaf_100_clock_strip_tap1_net34777       23.2 um  M2 M3 M4 V1 V2 V3
  eco_accepting_n                                  1.1 um  M2 M3 M4 V1 V2 V3
  eco_bsum_accepted_n                              1.2 um  M2 M3 M4 V1 V2 V3
  eco_bsum_was_low_n                               0.6 um  M2 M3 M4 V1 V2 V3
  eco_bsum_was_low_next                            0.7 um  M2 M3 M4 V1 V2 V3
  eco_element_or_low_n                             0.7 um  M2 M3 V1 V2
  eco_in_phase_n                                  19.5 um  M2 M3 M4 V1 V2 V3
  eco_running                                    121.1 um  M2 M3 M4 V1 V2 V3
  eco_word_valid                                 121.5 um  M2 M3 M4 V1 V2 V3
  eco_word_valid_near                              1.7 um  M2 M3 M4 V1 V2 V3
  spare_r0_c1_high                                22.1 um  M2 M3 M4 V1 V2 V3
  spare_r0_c3_high                                 2.5 um  M2 M3 V1 V2
  spare_r0_c3_low                                  4.0 um  M2 M3 M4 V1 V2 V3

Nine are new, eleven existed: seven gained or lost loads, the clock leaf
gained the new register, and three tie nets lost the inputs that the change
took. None of the eleven had wires on M5 or above in release 1.2, which the
patch script checks, so their old wires could go whole.

Masks: M2, M3, M4, V1, V2 and V3 changed. V4 to M9 were held, as sign-off's
``[frozen]`` check shows for each layer. M1 carries the bottom landing of every
V1 via, so the 18 nets with a new V1 change it there; a trial with M1 in the
frozen list failed on exactly those (``_10125_ (VIA12 new at 212.355
22.185)`` and 17 more) and M1 is not listed. No M1 wire was drawn. The base
layers, the cells and their places, fill included, are unchanged.

.. figure:: pictures/eco_1_3_nets.png
   :width: 600

   The 20 changed nets (highlighted) over the cells from x = 80 to 230 um,
   y = 0 to 40 um: the lock's island at the right, the ``running`` buffer's
   island at the left, and the word valid register near x = 100 um
   (``make eco-image``).

Routing
-------

``flow/eco/route.tcl`` reads the patched DEF in a scratch session, turns
every other net (35,464) into a special net with its 859,155 wire shapes as
special boxes and vias, adds the keepouts of ``flow/eco/settings.tcl`` (one,
below), and routes the 20 changed nets alone on M2-M4. The stage fails if the
router leaves a marker on a changed net; its last check also marks held wires
beside the keepout, which exists in that session only::

  eco route: 35464 nets held as special, 859155 shapes
  eco route: no marker on a changed net; 9 between held wires and the keepouts, 0 between held wires

``flow/eco/splice.py`` copies the 20 nets' wiring into the patched DEF after
checking that each net connects the same pins in both files, and the ECO
database is read from that DEF. The whole ECO, from the start check to the
GDS, takes under a minute.

What failed on the way
----------------------

1. The first layout used seven cells of the lock's island and changed 18
   nets. Sign-off's electrical check failed on slew at SS: 334 ps at the
   island's NAND2 from ``running``'s INVx1 over 121 um, and the flow's report
   gave 352 ps at the word valid register from the island's NOR2 over
   122 um, against 320 ps. A spare BUFx4 now drives each long wire, the one
   of the island nearest ``running``'s inverter and the lock island's own.
   That made 21 nets, so the phase error gate's A3 went from the enable's net
   to the nearest tie-high, which changes a tie net that the running buffer
   had already changed, and saves the enable's net: 20 nets.
2. The four-state reset run of the ECO netlist passed with the new register's
   input forced unknown, since the reset bench starts ``elem_valid`` with the
   beam-sum stream, and ``elem_valid`` alone locks. A third run with the
   beam-sum stream alone for the first 7 cycles (``+element_start``, added to a
   copy of the reset bench by ``eco/reset.patch``) now refuses that netlist
   (``BENCH FAIL core reset: bsum_out_valid=x``) and passes the ECO's.
3. M1 in the frozen list, as above.
4. The ECO's own DRC (below) found two new M4.S.5 markers in the first route
   that had passed sign-off: ``_10125_`` ran on M4 at y = 6.348 um from
   x = 211.090 um, 30 nm beside the end of a held M4 wire (and its via) on
   the adjacent track, under the deck's minimum parallel run of 44 nm, which
   the router does not know::

     eco-drc: new M4.S.5 window_21_0 211.09 6.312 211.091 6.312
     eco-drc: new M4.S.5 window_21_0 211.09 6.336 211.091 6.336

   A keepout of M4 on that track from x = 211.0 to 211.2 um, in the scratch
   session only, sent the net's M4 jog to start at x = 211.293 um, and the
   check then passed. Sign-off's DRC had not drawn that window.

Timing before and after
-----------------------

Worst slack through each changed net on the flow's extracted wires, the
worse of SS and FF, in mission mode (``make eco-paths``; shift mode gives
the same hold figures and setup figures 9 ns larger)::

  net                       setup 1.2   setup 1.3   hold 1.2   hold 1.3
  _10125_                   +341.4      +274.0      +22.5      +30.6
  _10153_                   +773.7      +778.5      +27.2      +25.3
  _17336_                   +208.5      +119.5      +60.8      +97.4
  _18198_                   +397.6      +363.9      +81.2      +84.7
  _18204_                   +541.8      +474.8      +108.1     +89.8
  _23369_                   +237.5      +88.6       +144.5     +161.7
  _25613_                   +594.0      +566.8      +69.9      +80.5
  eco_accepting_n           -           +611.5      -          +84.7
  eco_bsum_accepted_n       -           +474.8      -          +136.5
  eco_bsum_was_low_n        -           +353.3      -          +56.3
  eco_bsum_was_low_next     -           +592.6      -          +84.7
  eco_element_or_low_n      -           +88.6       -          +56.3
  eco_in_phase_n            -           +88.6       -          +56.3
  eco_running               -           +635.1      -          +89.0
  eco_word_valid            -           +355.8      -          +91.2
  eco_word_valid_near       -           +355.8      -          +91.2

The tightest changed path is ``!elem_valid_q`` into the lock (+88.6 ps, from
+237.5 ps), which now runs 58 um to the island. The design's own worst paths
lie elsewhere and did not move:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top setup (SS) / hold (FF), sign-off
     - +51.1 / +8.6 ps
     - +51.1 / +8.6 ps
   * - top setup / hold, flow's extraction
     - +41.5 / +10.1 ps
     - +41.5 / +10.1 ps
   * - flat setup (SS) / hold (FF)
     - +22.6 / +8.9 ps
     - +22.6 / +8.9 ps
   * - chip power at TT, sign-off
     - 195.52 mW
     - 195.52 mW
   * - static IR drop, worst rail, sign-off
     - 1.82%
     - 1.82%

Sign-off's slack, electrical, clocks and sdc checks pass at both corners in
both modes on the ECO layout, with no repair step: the route alone met them.

DRC of the change
-----------------

Sign-off's DRC draws 226 of the top's 1,127 windows of 10 um, so it sees the
ECO's windows only by chance (finding M2). The final stage writes every
10 um window of the die grid that a changed wire or a used cell touches (27
windows, ``build/eco/final/drc_boxes.txt``), and ``make eco-drc`` runs the
flow's KLayout deck on each window with 2 um around it, in release 1.2's GDS
and in the ECO's, and compares the markers by rule and shape::

  eco-drc: window_21_0 before 453 after 453 new 0
  eco-drc: PASS 27 boxes, no new marker
  eco-drc: 54 deck runs in 566 s

The markers that both clips have belong to the rules that stock blocks break
too (via widths against the upper metal, M4 and M5 parallel runs, rules
inside the cells). ``make eco-drc-fault`` draws an M2 rectangle 10 nm beside
a wire in the first window and sees the check fail::

  eco-drc: new M2.S.1 window_8_0 80.485 1.089 80.915 1.099
  ECO DRC failed on the planted fault with a new M2.S.1 marker, as it should

The deck drops spacing markers on edges of 36 nm or less, so it does not flag
a wire of the minimum width (18 nm on M2) beside another: the planted
rectangle is 40 nm wide for that reason. A narrow ECO wire too close to a
neighbour would pass this check; the router keeps the LEF's spacing.
