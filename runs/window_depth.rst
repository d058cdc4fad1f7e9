Window depth from the first tile synthesis
==========================================

The tile was planned at about 25,000 cells with a window depth ``W`` of 4.
We synthesized the tile at 1.0 GHz (SS libraries, RVT and LVT, every register
kept, no scan yet) with ``W`` = 4, 5 and 6 from the same RTL, changing only
the depth constant. Commit ``97ffc08`` holds the RTL at ``W`` = 4; the other
two differ only in that constant.

========  ======  =========  =========  ===================  ==========
``W``     cells   registers  area um2   worst slack (ps)     TNS (ps)
========  ======  =========  =========  ===================  ==========
4         17,787  3,668      2,566.9    -41.3                -685.0
5         20,028  4,100      2,962.0    -21.0                -262.1
6         21,617  4,405      3,230.6    -43.5                -99.4
========  ======  =========  =========  ===================  ==========

The slacks are synthesis estimates with ideal clocks and fan-out wires, before
any repair. Each step of the depth adds 16 taps of 20 bits to the windows and
widens the crossbar's selectors, so the count grows by about 1,900 cells a
step. ``W`` = 6 comes nearest the estimate, so we build the tile at 6. The
ring then holds 2,868 bits (5-bit tap indices) and the fine delay spans 5.75
samples.

Not run: placement at ``W`` = 4 or 5.
