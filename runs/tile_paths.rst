Tile pipelining of the two tightest paths
=========================================

The placed tile met 1.0 GHz by only +12.4 to +13.6 ps with ideal clocks
(see the tile placement record), and two of its three worst paths lie in the
RTL's structure. We took both into carry-save form and synthesized the tile
again (tile synthesis into a scratch build, SS, ideal clocks).

========================================  ===================  ===================
figure                                    before               both changes
========================================  ===================  ===================
worst slack, synthesis's own estimate     -43.5 ps             -17.3 ps
cells, registers                          21,617, 4,405        20,903, 4,369
area                                      3,230.6 um2          3,117.6 um2
filter stage one, without wires           829.9 ps             690.1 ps
cascade register P, without wires         858.6 ps             687.0 ps
========================================  ===================  ===================

The cascade change (register P holds a sum and a carry word per slot and
half, and register B adds them) is in the RTL since commit ``de91f2b``. A
formal check with the registers made transparent proved it equal to the
earlier module, and the tile bench passes with it.

The filter change (every set bit of a weight as one row, reduced by full
adders to a sum and a carry word in stage one) was compared with the
specification's formula on all 2^32 inputs of each phase with no error, but
we left it out. Its constant functions made the top bench's Verilator build
take 1,034 s instead of 77 s, and the runs 189 s instead of 7.7 s, which
would have pushed the bench and mutant checks past CI's budget. Its path
(``control.filter_takes_i`` to ``filter.tail``) keeps its placed slack of
+13.5 ps, and the filter is the first place to look if the clock tree takes
that margin.

Synthesis spends time that is freed at 1.0 GHz on smaller cells, so the
placed slack does not grow by the same amount unless synthesis keeps a
margin. Placement after this change is in the record of the next tile run.
