Release 1.1 ECO: the contribution flag on the routed tile
=========================================================

Release 1.1 makes a tile add nothing from a core reset until its first matrix
load after it (interface specification, section Contribution). We made the
change as a functional ECO on the routed databases of release 1.0:
``flow/eco/tile.tcl`` on the tile, and nothing on the top but a new GDS merge
over the ECO tile. This record gives the netlist change, the runs that shaped
the script, the frozen figures and the timing before and after.

Start
-----

``make`` rebuilds release 1.0's databases, and the ECO starts only once their
netlist, DEF, SPEF and database match the digests recorded for release 1.0
(``eco/release_1.0.sha256``, written by ``make eco-digests`` from the clean
rebuild of ``da30429``). Both levels matched::

  start: PASS, 4 views of ttd_tile are those of release 1.0
  start: PASS, 4 views of cuanza_ttd are those of release 1.0

On a copy of the tile's start with one cell of the DEF moved by one site,
``make eco-start-fault`` stops as it should::

  start: build/ttd_tile/final/ttd_tile.def DIFFERS from release 1.0
  altered start: refused

Netlist change
--------------

The script finds every object by query and adds six cells, each in free sites
next to what it drives. No placed cell moves: the fillers make way and come
back around the new cells.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - site (um)
     - function
   * - ``matrix.matrix_loaded$_DFFE_PP_``
     - SDFHx1 (RVT)
     - 18.036, 28.350
     - the flag, named as synthesis of the changed RTL names it
   * - ``eco_flag_logic``
     - OA21x2
     - 17.496, 27.810
     - next state: reset_n and (flag or matrix enable)
   * - ``eco_flag_inverter``
     - INVx1
     - 17.334, 28.350
     - the flag from the flop's QN
   * - ``eco_ready_gate``
     - AND2x2
     - 17.118, 24.030
     - ready and flag, into the partial sums' gating tree and the ready
       synchronizer
   * - ``eco_scan_out_buffer``
     - BUFx6f
     - 17.496, 28.350
     - the flag's QN to the end of core chain 3
   * - ``eco_scan_in_buffer``
     - BUFx2
     - 104.166, 69.390
     - the old end of chain 3 to the flag's SI

The matrix's load enable is ``load or not reset_n``, so the next state
``reset_n and (flag or enable)`` equals ``reset_n and (flag or load)``: the
reset wins, and the flag needs no gate of its own on the load. The gate sits
on the net that the ready synchronizer and the gating tree of the partial-sum
register share, so the flag acts on the first word that uses the new matrix
(finding E2 of the design review). The flag ends core chain 3, the shortest
(1,018 flops, now 1,019), on the clock leaf and scan enable of the nearest
core flop. Thirteen nets were routed anew.

What shaped the script
----------------------

Each attempt was signed off in part with the ECO configuration; the figures
are sign-off's unless marked as the flow's.

1. The flag's SI took the QN of chain 3's last flop directly, across the
   tile. That flop also drives ``bsum_out_swap``, whose output budget then
   missed by 57.9 ps (flow's extraction). A buffer at each end of the long
   scan wires followed.
2. With a BUFx2 driving the scan output across the tile, flat timing of the
   chip missed by 15.3 ps at SS from the flag to the chip's ``scan_out[3]``,
   which the top times at 1 GHz in mission mode too (the tile's own budget
   still had 213.6 ps). A BUFx6f there brought flat setup back to +14.0 ps,
   0.1 ps better than release 1.0.
3. Equivalence with the new synthesis failed on one register::

     fail registers: 1 of 4406 registers' next states differ from the synthesised netlist: control.ready

   Synthesis had fed the ready register's own hold term from a leaf of the
   gating tree (``_38802_/B2``, after three inverters). With the gate in front
   of that tree, ready could fall again before a load. The script now walks
   the tree and gives every cell that drives a register other than the partial
   sums the ungated ready at the polarity it had; equivalence then passed.
4. The crossing check found the flag as a second source of the ready
   synchronizer's first stage. It is listed as scheme ``other`` with its
   reason, beside the synchronizer of ``control.ready`` gated by the flag.
5. Repair on global-route estimates, tried first, added hold buffers all over
   the tile, at ends that meet hold on extracted wires, and left 657 nets to
   route anew. Repair now runs after the
   detailed route, on extracted wires, with every cell and net of release 1.0
   held; it found nothing to do.

Two sign-off findings concerned the benches and the patch rather than the
layout. The tile's gate simulation failed the new scan run at the first edge
of scan shift, which the bench had still expected to be functional; the bench
now forgets its expectations when ``scan_en`` rises. The top's gate
simulation, which runs the tiles as RTL inside the top's netlist, stopped on
a tile assertion in scan shift, where the top's shifted registers drove
``ring_en`` without ``ring_busy`` into a tile. The patch now stops the tile's
checks at ``scan_en`` and arms them again at the next reset; the top's gate
simulation then passed 24 of 24 items.

Frozen figures
--------------

The tile's ``[frozen]`` table compares the ECO with release 1.0's DEF on
ports, placement, clock tree, pins, pin order and outline, with the flag
allowed as the one new clock sink. Netlist, logic, base layers and the routing
layers are left out, since the change adds cells and routes 13 nets anew.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - cells_added
     - 6 (goal at most 16)
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0 (goal 0)
     - not measured
   * - nets_rerouted
     - 13
     - not measured

The top's DEF is byte for byte release 1.0's, and sign-off refuses a
``[frozen]`` start that equals the final layout. Its table therefore starts
from release 1.0's final netlist and keeps ports, netlist, clock tree and
logic, with goals of 0 on cells added, removed and resized. That no top cell
moved and no top wire changed rests on ``make eco-top-frozen``, which finds the
top's netlist, DEF, SPEF and database of release 1.1 equal to release 1.0's
digests.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tile setup, sign-off (SS)
     - +32.1 ps
     - +32.1 ps
   * - tile hold, sign-off (FF)
     - +9.3 ps
     - +9.3 ps
   * - tile setup / hold, flow's extraction
     - +18.4 / +7.5 ps
     - +18.5 / +7.5 ps
   * - flat setup (SS) / hold (FF)
     - +13.9 / +9.2 ps
     - +14.0 / +9.2 ps
   * - flat insertion / skew (SS)
     - 527.8 / 41.0 ps
     - 527.8 / 40.9 ps

Not checked
-----------

The repair step has not been seen to change anything, since the change left
no violation. The tile's DRC ran on sampled windows, as in release 1.0.
