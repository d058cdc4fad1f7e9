Top with its own scan chains, re-routed
=======================================

The first whole sign-off of the routed top (commit ``995121d``) left six
groups failing: structure, crossings, placement, clocks, power and gatesim.
This record covers the layout side of the second pass: the top's own scan
chains, the SRAM clock pins, the register fences and the scan enable's slew,
and the one RTL change that the scan shift simulation asked for. The bench
side (coverage, the gate simulation's checks, the power workload) is in
``runs/bench.rst``.

Scan chains of the top
----------------------

The top's flops were plain, and ``scan_in[9:5]`` and ``scan_out[9:5]`` were
tied off, which structure failed. A new stage after the power grid
(``make top-scan``) swaps all 10,249 flops for their SDFH twins, keeping
each flop's fence, and placement stitches them by location right after the
first global placement, as in the tile. The register fences are now sized
for the scan flops.

======  ======  ============  ===================================================
chain   flops   clock         first and last flop
======  ======  ============  ===================================================
5       2,477   ``clk_core``  ``pins.sample_data[10]`` to ``pins.bsum_out_data[282]``
6       2,477   ``clk_core``  ``pins.beam_switch_q`` to a feeder 4 staging word
7       2,477   ``clk_core``  a feeder 0 staging word to ``feeder_4.feed_valid``
8       2,475   ``clk_core``  ``transit_in.control_out[0]`` to a feeder 4 staging word
9       343     ``ring_clk``  ``ring_reset.reset_sync.stage[0]`` to ``ring_segment.shadow[276]``
======  ======  ============  ===================================================

Each chain runs west to east and ends far from its ``scan_out`` pin on the
west edge, so repair drives the way back through inverter pairs. The channel
check (``make top-check``) now also requires every flop to carry scan and
each of the top's chains to end on a scan flop, and a copy with one plain
flop is refused.

The scan shift simulation (``runs/scan_sim.rst``) then found that the SRAM
controls come from scan flops during shift: the SRAM model's check that its
controls are known whenever it is enabled fired 204 times. On silicon every
shift would write random words. The SRAM wrapper now ands the enable with
``not scan_en``, and all ten chains of the routed top shift correctly.

SRAM clock pins
---------------

At TT, 58 clock pins were over the 60 ps slew limit, the worst 78.4 ps at
``core_reset.column_n[0]``. Each was a register on a leaf net that also
carried an SRAM clock pin: the SRAM's pin and the 20 um to 30 um of wire to
it had been hung on a BUFx4 leaf after the tree was built. Each SRAM clock
pin now gets a BUFx8 of its own, beside the macro, fed from the net that
feeds the nearest leaf driver, so it sits at the same depth as the leaves.

Register fences
---------------

Three cells (``_40022_``, ``hold24760``, ``hold24761``) stood in the fence
``element_registers_7`` but belonged to ``beam_registers_0``. The two fences
overlapped by 0.384 um where the element pins end and the beam pins begin,
since each bus's fences were cut on their own. Neighbours across that border
now meet halfway too, and the final stage checks every cell against the
fences. Run on the old database that check stopped with
``fences: _40022_ stands in 2 fences at once``.

Slew of the scan enable
-----------------------

The first layout with the chains, from the scripts before commit
``8341a9c``, had 33 ``SE`` pins at 0.331 ns against a
limit of 0.32 ns at SS, all behind one BUFx2 that repair had put on the scan
enable. Slew is now repaired on the global routes with a 10% margin.

The final stage's report
------------------------

The final stage and the clock report on extracted wires wrote a SPEF but
never read it back, so the timer reported them without wires (its message
LPN-0014). Both now read the SPEF back. The flat timing record found this.

Layout of 750c13d
-----------------

The layout steps took 10 minutes on 8 threads. Sign-off ran
``--only size,structure,equiv,rtl,crossings,placement,grid,routing,macros,lvs,drc,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions``
into ``build/flow_top/signoff_layout`` on this layout (commit ``750c13d``),
and every group that finished passed but for clocks, whose one failure was
the stale pending row of the slew that is now met. Its DRC had not finished
when the layout was replaced. The worst setup path ran from
``feeder_2.sample_count[0]`` to the SRAM's address (+25.3 ps at SS), and the
worst hold path was a shift path in the input transit stage (+4.9 ps at FF).
Hold checks at the scan inputs count in ``func`` as well, since the scan
flops' Liberty gives them no condition on ``SE``.

Two faults remained. The channel check on the routed top
(``make top-check-routed``) failed: five of the 2,244 nets that cross a
channel jogged there (23 pieces of wire on M3 to M7), all in the middle
channel between the tile rows. Their straight tracks were taken by cells that
placement, repair and the ``ring_clk`` tree had left in that channel (a
transit flop, repeaters, tie cells of the upper tiles' unused inputs, a
``ring_clk`` buffer) and by those cells' wires. And every chain ended on the
east edge, 450 um from its ``scan_out`` pin on the west edge, which repair
bridged with inverter pairs; in mission mode that path missed the 500 ps port
budget of ``scan_out`` by 10 ps on the flow's extraction.

Middle channel and chain ends
-----------------------------

From placement on, hard blockages keep every cell out of the middle channel
but the ``clk_core`` trunk's buffers, with a window around each of them, and
the fixed well taps, whose windows are too narrow for any logic cell. Each
chain now runs east through the lower half of its height band and back west
through the upper half, so it ends near its pin.

The first whole sign-off of this layout (``7aec4c2``) failed LVS: 34
n-wells in the middle channel reached no tap, since the fillers kept out of
its blockages too and left the wells of the trunk's buffers standing alone.
The final stage now takes the channel's blockages away before it places the
fillers (``b536bdf``), and LVS passes. The routes are the same.

Results
-------

==================================  ==================  ==================  ==================
figure                              ``995121d``         ``750c13d``         ``b536bdf``
==================================  ==================  ==================  ==================
standard cells, routed              30,919              31,224              31,292
setup, SS, flow extraction          -                   +13.7 ps            +33.4 ps
hold, flow extraction               -                   +10.2 ps            +10.1 ps
setup, SS, sign-off                 +58.8 ps            +25.3 ps            +72.1 ps
hold, FF, sign-off                  +2.8 ps             +4.9 ps             +6.5 ps
clock pins over 60 ps at TT         58                  0                   0
cells in a foreign fence            3                   0                   0
channel nets that jog, routed       not run             5                   0
``clk_core`` insertion, SS, flat    535.1 ps            514.1 ps            514.3 ps
``clk_core`` skew, SS, flat         66.7 ps             47.3 ps             40.4 ps
setup, SS, flat                     +26.6 ps            +14.4 ps            +26.6 ps
hold, FF, flat                      +5.1 ps             +7.7 ps             +7.7 ps
chains shifting in simulation       5 of 10             10 of 10            10 of 10
==================================  ==================  ==================  ==================

The flat figures are from ``make top-flat`` on our own parasitics
(``runs/flat_timing.rst``) and the same on ``7aec4c2`` and ``b536bdf``; the
worst flat setup path now lies inside a tile
(``tile_7``, +26.6 ps, the tile's own worst path on our extraction). The
channel check on the routed top passes all 468,981 of its checks, and the
placed top's channel and floorplan check, with its planted faults, passes as
before.

Static IR drop
--------------

The top's IR drop was judged for the first time in this pass, since the
earlier whole run had no workload power. It fails, on ``7aec4c2`` and again
on ``b536bdf``, whose fillers in the channel move the worst point:

::

    OPEN  ir           0 of 2 items passed, 2110 s
            fail drop/VDD: 4.4646 % (at most 2), 31.3 mV at clock_channel_feed30330 (62.37, 151.47)
            fail drop/VSS: 3.5864 % (at most 2), 25.1 mV at clock_tile_tile_430310 (419.256, 153.9)

On ``7aec4c2`` all 605 nodes over 2% on VDD lay in the two cell rows of the
middle channel, at y 151.5 um and 153.6 um, along its whole length. The grid feeds the
channel's rails only where the M5 strap pairs of the vertical channels cross
it, since M5 is kept free for the tile pins' straight wires across the
channel. The trunk's buffers in the middle of a column, the BUFx24 drivers
of the upper tiles among them, are then up to 58 um of 18 nm rails away from
a strap. Two fixes are open, and neither has been built. Thin M4 straps
along the channel, under the tile pins' M5 wires, each over one rail of the
rows that hold the trunk's buffers and joined to the crossing M5 pairs,
would cut that resistance about sixfold, but they must leave room between
them for the trunk's own drops to its buffers. Or the trunk's channel
buffers move to where the vertical channels cross, and reach the upper
tiles' clock pins on M6 and M7. The miss stands in ``signoff/pending``.


Whole sign-off of b536bdf
-------------------------

``signoff run signoff/cuanza_ttd.toml -j 6`` into
``build/flow_top/signoff_final`` took 75 minutes, most of it DRC on 226
windows. It ends::

    OPEN  ir           0 of 2 items passed, 2110 s
    PASS  clocks       16 of 16 items passed, 2317 s
    PASS  routing      6 of 6 items passed, 2689 s
    PASS  mutants      2 of 2 items passed, 3117 s
    FAIL  drc          3 of 5 items passed, 4461 s
            fail rule/M6.W.2: 476 of 'Max. vertical width of M6 : 640nm' at (44.58, 53.58) in cuanza_ttd, (45.20, 58.58) in cuanza_ttd, (304.11, 3.58) in cuanza_ttd and 473 more; stock blocks have none
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (42.95, 46.58) in cuanza_ttd, (212.90, 135.91) in cuanza_ttd; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail ttd_tile: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cuanza_ttd: run once with --record, and commit it
    SIGNOFF FAIL cuanza_ttd (not signed off): 26 passed; failed: drc, levels, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Lock, size, structure, design, crossings, bench, equiv, coverage, rtl,
placement, grid, LVS, gate simulation, parasitics, electrical, corners,
slack, power, macros, exceptions, clocks, constrained, sdc, routing, mutants
and goals pass. The M6 markers lie at the lower edges of the M8 mesh straps,
every 5 um in y: the via stacks from the M5 strap pairs up to the 1.6 um M8
straps leave M6 pads as tall as the M8 strap, over the 640 nm that M6
allows: the grid's via definition ``VIA56_20_1_78_78`` has 20 rows of cuts
and an M6 shape 1.536 um tall. In a scratch copy of the power grid stage,
``-max_rows 8`` on the two M5-to-M8 connections gave ``VIA56_8_1_78_78``,
0.600 um tall on M6. That change has not been taken through the layout and
sign-off, so it is not in the flow; the two V0 markers have not been read. The levels check
looks for the tile's whole run under ``build/signoff/ttd_tile``, where
``make tile-signoff`` now writes it; with the tile's run there,
``--only levels`` passes. The top has no row in ``runs/signoff.csv`` yet.

A second whole run with ``--record`` (``make top-signoff``, into
``build/signoff/cuanza_ttd``) on the same layout, with the tile's run under
``build/signoff/ttd_tile``, ends::

    OPEN  drc          3 of 5 items passed, 4144 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row cuanza_ttd:record:run: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cuanza_ttd (not signed off): 27 passed; failed: record; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Its figures are the top's row in ``runs/signoff.csv``. The power figure
there, 206.5 mW at TT, counts each tile copy with its own run's power, now
that levels passes; the top's own workload gives 82.4 mW.

