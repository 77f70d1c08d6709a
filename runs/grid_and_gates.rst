Slice grid, egress clock gates and flop sizing
==============================================

The top of 19156e0 and 946ffcb had not finished its eco stage, and the
slice of 51b43db missed its VSS drop. This pass finished the top's layout,
took the slice's drop back under its share, and closed most of the top's
setup miss.

Eco stage stopped at an output port
-----------------------------------

On a clean checkout of 5d00f65 the CI's top eco stage stopped with

::

   [WARNING STA-0363] pin 'egr0_hdr[319]' not found.
   [ERROR STA-2200] get_property was given no object.

The step that takes hold buffers off late paths read each endpoint's
setup slack through ``get_pins``, and one late path ended at an egress
output port. It now looks the endpoint up as a pin and else as a port
(ddfaa73). The stage then ran to its end on the existing routed top:
setup -107.3 ps (TNS -5,457 ps), hold +7.2 ps, no router violations.

Near skid buffer's clock gate
-----------------------------

The worst path of that build ran from the port skid buffer's ``in_ready``
register at the east edge into the enable of the near skid buffer's output
clock gate, which 946ffcb had put in place of the hold multiplexer::

   u_pool.g_bank[2].u_egress.u_skid.in_ready$_DFF_P_/CLK        547.7
   ... 15 repeaters across the die ...
   u_near_skid.g_gated.u_out_gate.u_gate/ENA                    1053.2
   u_near_skid.g_gated.u_out_gate.u_gate/CLK                    1013.8 - 711.1
   library setup time                                           -74.9
   slack                                                        -107.3

The gate drove all 448 output flops, so the tree builder put it about
245 ps ahead of them. The skid buffer now takes ``GATE_BITS``, and the near
skid buffer puts each 32 bits of its output and spare registers behind a
gate of its own (0a70ef3). The top synthesizes to 102,954 cells (was
103,926). Going back to the multiplexer would need 105,650 cells, above the
size limit of 105,000. The slice's skid buffer keeps one gate, and its
synthesized netlist is byte for byte the same.

On global routes the split gates gained less than hoped: the first gate's
clock came 56 ps later, and the path read -57.6 ps.

Scan flops sized up by repair
-----------------------------

Every scan flop was SDFHx1, because the flow kept all SDF cells from
repair. The pool paths of the same build began at such flops, for example
``u_pool.g_bank[1].u_skid.out_valid`` with 165 ps from clock to output at
158 ps of slew into ``u_chain.match[56]`` (-36.7 ps). The route and eco
stages now let repair use SDFHx2 to SDFHx4 (a7eb201), and 6,807 flops were
sized up.

Slice grid
----------

The VSS hot spot of the slice sat at the east end of the rails in the
channel between SRAM columns at x = 71.9 to 87.1 um. Those rails ended
30 nm into the M5 strap at x = 87.13 um, too little for a via, so every
rail of that channel was fed from the strap 5.4 um to the west, and the
repair buffers at its end drew their current along that length. Moving
the M5 straps to an offset of 2.796 um (on the M5 track grid) leaves at
most 4.4 um of rail beyond the last via at the row ends of every channel,
and 1.6 and 2.9 um in that channel (2835a01). The figure comes from the
channel ends of the routed DEF.

Results
-------

The slice was laid out again with the new grid; its synthesized netlist is
unchanged. The top was laid out around it with all changes above.

=============================  ==================  ==================
Figure                         before              after
=============================  ==================  ==================
Slice gate setup, hold         -2.3 ps, +9.5 ps    +22.6 ps, +6.4 ps
Slice sign-off setup, hold     +1.7 ps, +9.5 ps    +24.0 ps, +7.4 ps
Slice VDD, VSS drop            0.69%, 1.09%        0.51%, 0.57%
Slice whole sign-off           FAIL (ir)           SIGNOFF PASS, 28
Top cells at synthesis         103,926             102,954
Top before the eco stage       -108.4 ps           -11.0 ps
Top eco stage setup (TNS)      -107.3 ps (-5,457)  -3.6 ps (-6.7)
Top eco stage hold             +7.2 ps             +5.5 ps
SLVT share, routed             15.86%              21.92%
=============================  ==================  ==================

The slice's whole run (``signoff run signoff/lns_slice.toml --record``)
ended with ``SIGNOFF PASS lns_slice: 28 passed``. Its power figure is
178.24 mW. The SLVT share comes from ``make slvt-share-final``: the top's
routed netlist now holds 54,121 SLVT cells of 170,359.

On this build (a7eb201) two endpoints were left, the enables of the first
two split gates of bank 2's near skid buffer (-3.6 and -3.1 ps); the next
gate had +3.3 ps, and the pool's comparator paths passed. The sign-off's
slack check read the same (-3.6 ps, 2 of 72,958 endpoints, hold +6.0 ps
at the fast corner).

Last late start flop
--------------------

Both endpoints start at ``u_pool.g_bank[2].u_egress.u_skid.in_ready``, an
SDFHx1 of the regular flavour with 94 ps from clock to output, which repair
had left. The eco stage now tries the start flops of the paths still late
in the SLVT scan cells, one at a time, and keeps a cell where the total
negative slack shrinks and hold keeps its margin (ec96bc4)::

   eco: u_pool.g_bank[2].u_egress.u_skid.in_ready$_DFF_P_ SDFHx1_ASAP7_75t_R
        to SDFHx1_ASAP7_75t_SL, setup -4.4 to 4.6 ps, total -8.3 to 0.0 ps,
        hold 5.9 ps

The eco stage of ec96bc4 ends at setup +4.6 ps and hold +5.3 ps, with no
router violations. It ran first from a copy of the routed database in a
scratch build folder, where the sign-off's slack and electrical checks
timed it, and its outputs were then taken into the main build, whose gate
reads the same figures.

Checks on the built levels
--------------------------

========================================  ====================================
Check and build                           Result
========================================  ====================================
Top sign-off in parts, a7eb201            slack -3.6 ps (2 of 72,958
(``--only slack,electrical,power,ir``)    endpoints), hold +6.0 ps fast;
                                          electrical, power (860.1 mW) and
                                          IR (VDD 0.99%, VSS 1.21%) pass
Top slack and electrical, ec96bc4         setup +4.3 ps, hold +6.0 ps fast,
                                          electrical passes; the run failed
                                          only on the stale pending row of
                                          its slack, since removed
Flat timing, ec96bc4 with 2835a01         setup -30.8 ps (``egr1_ready`` into
                                          bank 1's egress output register),
                                          hold -1.7 ps at the egress outputs
Flat clock insertion, ec96bc4             639.5 ps, skew 149.1 ps slow (FAIL);
                                          414.0 ps, 116.5 ps fast
Both levels' IR drop (``ir_sum.py``)      VDD 1.50%, VSS 1.78% of 3%
SLVT share, ec96bc4                       21.92%
Scan shift, a7eb201                       20 chains, 11,342 shift cycles
========================================  ====================================

The flat skew is new: after the eco stage the top's flops reach 490 to
572 ps, about 40 ps earlier than on the build of 946ffcb (532 to 611 ps),
while the slices' registers stay near 575 ps. At the clock tree stage they
sat at 527 to 563 ps. The cause was not found in this pass, and
the miss is listed. The flat setup and hold misses at the egress ports are
those of the port budgets, which count from a slice register when timed
flat (listed).
