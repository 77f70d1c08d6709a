First whole sign-off runs
=========================

Both levels were taken to GDS and through ``signoff run`` whole, in the
``func`` and ``shift`` modes at the slow, typical and fast corners, and the
project's own checks were run on the routed netlists.

Slice
-----

The first whole run, on the slice of commit 522cac9, gave SIGNOFF FAIL.
Apart from pending rows that no longer matched anything, it found:

* ``crossings``, ``equiv``, ``rtl``, ``power`` and ``ir``: the netlist
  could not be read, because each channel floor clock buffer and its net
  had the same name (``macro_clock_floor_1``).
* ``lvs``: nine n-wells without a tap, under the channel clock buffers,
  because the channel blockages kept the fillers out of those rows.
* ``drc``: 70 M4 spacing markers at the SRAM pins, from the SRAM
  abstracts that the GDS drew as metal.
* ``electrical``: ``res_ready`` met logic without an input buffer.
* ``gatesim``: the slice bench judged the outputs at the first clock edge,
  before the synchronous reset had cleared them, and failed every run
  from a random or all-ones start.
* ``structure``: ``dsc_meta[47:42]`` unread. The interface reserves them.
* ``slack``: -11.6 ps on one context SRAM read (typical-only SRAM view).

After the fixes (runs/port_band.rst for the layout ones), the second run
read 1.58% (VDD) and 1.65% (VSS) of static drop against the slice's 1%. With
M5 straps at 5.4 um instead of 10.8 um and setup repair in passes, the
third run, at commit 45505b3 with ``--record``, ended in SIGNOFF PASS:

====================  ==================================================
Check                 Result
====================  ==================================================
slack                 setup +9.3 ps, hold +7.5 ps (fast), every mode and
                      corner; shift setup +9.30 ns
clocks                slew 19.6 ps (60), port skew 9.4 ps (35.6)
ir                    VDD 0.99%, VSS 0.57% (1%)
electrical            no slew or capacitance over its limit
routing, drc, lvs     no violation; DRC on 98 of 486 windows, beyond the
                      rules that stock blocks break too
power                 176.5 mW on the workload run, typical corner
coverage, mutants     100% of lines and branches; 29 of 30 and 20 of 20
====================  ==================================================

Its figures stand in runs/signoff.csv.

Top
---

The top was routed on the views of the signed-off slice, each corner's
view written in a session of its own. Four runs, eight threads each, on
the same slice views, decided the top's structure:

==========================================  ==========  ===========  =========  ====
Run                                         Setup WNS   Setup TNS    Hold       DRC
==========================================  ==========  ===========  =========  ====
Flops by every slice pin (global route)     -293.4 ps   -391.3 ns    +5.1 ps    -
Flops by slice outputs only, 45505b3        -233.0 ps   -303.6 ns    +2.1 ps    0
Crossbar outputs halfway, 7a21c6f           -250.9 ps   -224.1 ns    -4.6 ps    0
Second egress skid buffer, 35d5fd4          -173.9 ps   -18.9 ns     +10.1 ps   0
==========================================  ==========  ===========  =========  ====

Setup is at the slow corner and hold at the fast one, from the route
stage's extraction. Setting the crossbar's output flops by the east slices'
pins only moved their miss to the crossbar's select logic (-185 ps at
placement), and the pool's input flops, set by the slice outputs, left
their banks (TNS three times worse, and 33 ps short of hold into the pool
SRAMs in the flat check). Halfway placement of the crossbar outputs took
the crossbar out of the worst paths. The egress round trip then dominated:
the port skid buffer's registered ready ran 385 um west to bank 2's stream
logic, whose valid came back in the same cycle into 448 multiplexers. A
second skid buffer by the bank (commit 8e3ff60) took TNS from -224 ns to
-18.9 ns. The pool's channels also widened from 24 to 30 um, after the
router left 70 violations at the read-data pins of banks 2 and 3, and
the router is now called again while a call clears violations.

The worst paths left, from the route stage's report:

* slice scan outputs to the top's ``scan_out`` ports in the functional
  mode, -174 ps (a south slice's chain end to the north edge),
* pool SRAM reads into the new skid buffer by the bank, -142 ps,
* the new skid buffer to the port skid buffer, -127 ps,
* crossbar outputs to the east slices' descriptor pins, -116 ps,
* the hold limit register to the force scanner's pointer, -105 ps.

The tree reaches the top's flops at 503 to 553 ps, the pool SRAMs at 491
to 513 ps and the slices' registers (pin plus the view's tree) at 561 to
563 ps, from the route stage's report.

The whole sign-off run of the top at commit 35d5fd4
(``signoff run signoff/lns_engine.toml``, started 00:42) had reported 22
checks when this record was written, 2 h 10 min in, and was still in the
functional mode's timing audit at the slow corner. Checks marked "stale
row" failed only because signoff/pending still listed them from before the
first route; nothing else under them failed.

===========  =============================================================
Check        Result
===========  =============================================================
design,      pass: benches 15 of 15, coverage 99.64% of lines and 99.40%
bench,       of branches, mutants 30 of 30 and 17 of 20
coverage,
mutants
gatesim      22 of 23, stale row: every run passes on the synthesized and
             the routed netlists, from random and all-ones starts
equiv, rtl   pass apart from stale rows (scan_en at 0)
structure,   pass apart from stale rows; the scan inputs are listed as a
crossings    functional-mode crossing with their reason
placement,   pass apart from stale rows
grid,
parasitics,
corners,
power
drc          pass apart from the stale row: 623 of 3,111 windows, beyond
             the rules that stock blocks break too
electrical   open: 38 ports meet logic without an input buffer
             (egr0_ready, ing0_valid to ing3_valid and 33 more)
slack        open: setup -102.4 ps at the slow corner in the functional
             mode (577 endpoints, -7.58 ns), bank 2's pool reads into the
             egress skid buffer by the bank; -122.6 ps on slice scan
             outputs to the top's ``scan_out`` ports; hold -9.1 ps at the
             fast corner on ``ing1_hdr[88]`` into its port register
macros,      not reported when this record was written
routing,
ir, lvs,
clocks,
levels,
record
===========  =============================================================

The run's own IR step had written its VDD voltages by then: the lowest
node reads 0.6096 V of 0.7 V, a drop of 12.9% against the top's 2%, so the
top's grid and its feeds are the first thing the next pass must answer.
The VSS analysis had not run. These two figures are read from the run's
files, not from its report.

Own checks
----------

Run on the routed netlists and extractions of the slice at 45505b3 and
the top at 35d5fd4, each with its make target:

======================  ====================================================
Check                   Result
======================  ====================================================
flat timing             FAIL. Functional mode, slow corner: setup -119.4 ps,
                        TNS -25.4 ns; fast corner: hold -2.4 ps (TNS
                        -6.8 ps) on egress outputs. Shift mode: slow corner
                        passes, fast corner hold -2.4 ps (same ports).
clock insertion         PASS. 100,235 sinks of clk_core: 608.2 ps and
                        106.1 ps of skew (slow), 385.7 ps and 74.8 ps
                        (fast); clk_reg 135.5 ps, 2.8 ps of skew.
scan shift              PASS. All 20 chains (16 through the slices) shift
                        a pattern through the routed netlists, 11,657
                        cycles.
SLVT share              PASS. 68,201 of 415,211 routed instances, 16.43%.
IR sum                  not run: the top's sign-off run had not reported
                        its drop.
======================  ====================================================

The flat hold miss is the output budget's: the egress port flops are
clocked about 72 ps ahead of the mean clock arrival from which the output
delay's -min 0 counts, and the flow, timing both corners in one session,
read +10.1 ps there. The first flat run, on the layout of commit 45505b3,
read -33.4 ps of hold from pool input flops set by the slice pins into the
pool SRAMs, which led to removing those placements. An earlier shift-mode
miss of -20 ps, from ``scan_in[17]`` to its chain's first flop, came from
the functional SDC's cut of the scan inputs, which is now setup only.
