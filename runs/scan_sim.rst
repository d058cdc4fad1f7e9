Scan shift simulation of the routed netlists
============================================

In shift mode (``scan_en`` high) every scan flop of the tile is an SDFH cell
whose SI pin reads the QN pin of the flop before it, so a chain is a shift
register that inverts at each stage. The tile has five chains (four on
``clk_core``, one on ``ring_clk``). At the chip, chains 0 to 4 run from
``scan_in[k]`` through the tile chain ``k`` of ``tile_0`` to ``tile_7`` in
turn to ``scan_out[k]``, and chains 5 to 9 are the top's own (four on
``clk_core``, one on ``ring_clk``). We check in simulation that each chain of
the routed netlists shifts a pattern from its scan input to its scan output
with the length and polarity that its connections give.

Method
------

The tile's netlist is written from its final database with fill and tap
cells kept (``scripts/scan_netlist.tcl``). The chip is simulated from the
netlist of its final stage, with every tile taken from that routed tile
netlist and the SRAMs from their simulation model. The cells run on the
kit's Verilog models. The kit models the RVT cells only (fill and tap cells
as empty modules), so the LVT cells take the RVT models with the names
changed, written into the build folder at run time. No empty module of our
own was needed.

Each chain's expected length and polarity come from ``scripts/scan_chains.py``,
which follows the netlist from ``scan_in[k]`` through buffers, inverters, SI
to QN of every scan flop and, at the chip, through the tile netlist of each
instance, until it reaches a scan output. A chain is marked broken when it
ends at another chain's output, forks, loops, has a flop on another clock
than its own, or has a scan enable or a clock gate's test enable that does
not come from ``scan_en``. For the tile the traced lengths must also equal the
placement's stitch lines.

The testbench ``tb/scan_shift_tb.sv`` takes these figures as plusargs. Its
top ``scan_shift_tb`` holds the tile and ``chip_scan_shift_tb`` the chip. Both clocks run at 100 MHz, ``ring_clk`` 3.7 ns
out of phase, with ``scan_en`` high before the first edge. Every chain gets
its own pseudo-random stream from seed 1, all chains shift at once on their
own clocks for the longest traced length plus 200 bits, and ``scan_out`` is
sampled at each falling edge. A chain passes when every bit from the traced
length on equals the input delayed by that length and inverted by its parity,
none is unknown, and the delay measured in the simulation (the first delay at
which the output follows the input, either polarity, to the end of the run)
equals the traced length. The functional inputs are held low and both resets
asserted throughout. The simulation has no delays (zero-delay cell models,
no SDF).

Results
-------

``make tile-scan-sim`` on the tile's final database (1,220 shifts):

=====  ==========  ======  =========  ========  ======
chain  clock       traced  inverted   measured  result
=====  ==========  ======  =========  ========  ======
0      clk_core    1,020   no         1,020     pass
1      clk_core    1,020   no         1,020     pass
2      clk_core    1,020   no         1,020     pass
3      clk_core    1,018   no         1,018     pass
4      ring_clk    327     yes        327       pass
=====  ==========  ======  =========  ========  ======

``make top-scan-sim`` ran twice on the chip (8,360 shifts), first on the
final netlist written before the top's own chains were stitched, then on the
re-routed top whose placement stitches them:

=====  ==========  ======  =========  ===============  ==================
chain  clock       traced  inverted   measured         result
=====  ==========  ======  =========  ===============  ==================
0      clk_core    8,160   no         8,160            pass, pass
1      clk_core    8,160   no         8,160            pass, pass
2      clk_core    8,160   no         8,160            pass, pass
3      clk_core    8,144   no         8,144            pass, pass
4      ring_clk    2,616   no         2,616            pass, pass
5      clk_core    2,477   yes        2,477 inverted   FAIL (open), pass
6      clk_core    2,477   yes        2,477 inverted   FAIL (open), pass
7      clk_core    2,477   yes        2,477 inverted   FAIL (open), pass
8      clk_core    2,475   yes        2,475 inverted   FAIL (open), pass
9      ring_clk    343     yes        343 inverted     FAIL (open), pass
=====  ==========  ======  =========  ===============  ==================

The lengths of chains 5 to 9 are those of the re-routed top, and they match
its stitch lines. In the first layout ``scan_in[9:5]`` drove nothing and
``scan_out[9:5]`` were tied low, so the trace found these chains open and the
bench failed them, as expected.

On the re-routed top every chain passes, but the target still fails. The
simulator exits with 1 because the SRAM model's assertion (controls known
whenever the macro is enabled) failed 204 times in all eight feeders, from
shift 92 to shift 2,414, the first in ``feeder_0.ram.macro``.

Now that the top's registers shift, the feeders' SRAM enable and write
(``write_request || read_request``) and the address come from scan flops.
Nothing holds the SRAMs off while ``scan_en`` is high, so they are enabled
with unknown controls until the top's chains are full, and with random
controls after that. On silicon every shift then writes random words into
the SRAMs. The SRAM wrapper now ands the enable with ``not scan_en`` (commit
``4257d16``), and on the top routed from that RTL, and again on the top of
commits ``7aec4c2``, ``b536bdf`` and ``4195bbd`` (with the tile routed from
M2), ``make top-scan-sim`` passes: all ten chains with the
lengths above, no model check fails, and the simulator exits with 0
(``scan shift: 8360 shifts, seed 1, 0 of 10 chains failed``).

The simulation itself took 0.9 to 1.8 s for the tile (other runs shared the machine)
and 8.0 s and 11.6 to 13.7 s for the two chip layouts, with four threads. The whole tile
target took 7.6 s from the routed database, and the chip's trace about 8 s.

Planted faults
--------------

``make tile-scan-sim-fault`` simulates copies of the tile netlist, each with
one fault, against the lengths traced in the intact netlist. Each must fail
exactly the chains hit, and the trace of the copy must find the same chains
broken.

.. list-table::
   :header-rows: 1

   * - fault
     - bench
     - trace of the copy
   * - ``cross``: flop 500 of chain 1 and flop 700 of chain 2 swap their SI
       nets
     - chains 1 and 2 fail, with no measured length and wrong or unknown bits
     - chain 1 ends at ``scan_out[2]`` after 820 flops, chain 2 at
       ``scan_out[1]`` after 1,220
   * - ``drop``: the flop after flop 400 of chain 0 reads the SI net of flop
       400
     - chain 0 fails, measured 1,019 inverted, 93 of 201 bits wrong
     - chain 0 forks after 400 flops
   * - ``gate``: the feed clock gate's test enable tied low
     - chains 0 and 1 fail, unknown throughout
     - chains 0 and 1 have a clock gate without test enable

The tile target and its faults run in CI.

Open points
-----------

- The chip target fails on the SRAM model's assertion during shift, as
  described above.
- The simulation has no delays, so hold on the chain hops (inside the tiles
  and from tile to tile) is not checked here and is left to static timing in
  shift mode.
- The chip run does not check that the tile netlist it loads is the one the
  top was built from. Both are taken from the same build folder, and the
  ports must match for the chip to elaborate.
