# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its eco stage, the build of fa10883 with the slice of f0a183d (make pictures-route): four slices around the spine, the pool in its east half, the ends beyond 60 um from the spine closed](doc/images/lns_engine_eco.png)

The reorder pool changed after both levels were signed off. Every query now
marks its entry due in the cycle it arrives, so none is dropped however
many sessions wait, a force from a packet beyond the window probes upward
from E + 1 and starts a run of the chain, and every key write is fenced so
that the packets held for a removed session leave with reason 6
(doc/spec.rst, "Reorder pool" and sequencing rules 2, 6 and 7). The slice,
laid out again at f0a183d with an eco stage of its own, is signed off: its
whole sign-off run gives SIGNOFF PASS (setup +8.3 ps, hold +8.0 ps). The
top, laid out at fa10883 around that slice, is not signed off. Its routed
database reads -19.6 ps on the flow's extraction, from `egr2_ready` into
bank 2's egress output register, and its registers lie 34 ps before the
slices' registers on that extraction, which fails the flat timing and the
flat clock skew (runs/pool_due.rst). Its whole sign-off run has not been
made on this build. Run in parts, the sign-off's slack check reads -10.4 ps
(listed), its electrical, power, gate-level simulation and structural
checks pass, and its clocks, IR drop, DRC, LVS, routing and timing audits
had not ended when this was written. The port budgets do not
yet count the neighbours' 650 ps trees (runs/port_budgets.rst). The last
signed-off top is the build of f4c36c1, on the RTL before the pool changes.
The open items are listed below and in signoff/pending.

## Targets and measured results

Measured figures are from the builds of the current RTL: the slice laid out
at f0a183d and the top at fa10883, unless a row names another run. SRAM
paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/pool_due.rst (f0a183d, --record) |
| Sign-off, top | SIGNOFF PASS | not signed off; the whole run of this build has not been made. In parts: slack open at -10.4 ps (listed), and lock, size, structure, design, equiv, rtl, placement, gatesim, crossings, electrical and power pass; clocks, ir, drc, lvs, routing, levels and the timing audits had not ended when this was written. SIGNOFF PASS on the build of f4c36c1, 29 checks | runs/pool_due.rst; runs/top_closure.rst (f4c36c1) |
| Core clock, slice | 711.111 ps | +8.3 ps at sign-off; +17.4 ps in the gate | runs/pool_due.rst |
| Core clock, top | 711.111 ps | -10.4 ps at sign-off (38 of 72,098 endpoints, TNS -192.5 ps, listed), hold +4.7 ps; -19.6 ps after the eco stage and in the gate (TNS -669 ps, `egr2_ready` into bank 2's egress output register); flat -50.2 ps | runs/pool_due.rst (fa10883) |
| Port budgets | 285 ps ingress and 355 ps egress outside, against neighbours balanced to 650 ps | counted from the engine's own mean arrival (545.5 ps on the flow's extraction), not from the neighbours' trees; a listed miss | runs/port_budgets.rst, runs/pool_due.rst |
| Hold | met at the fast corner | slice +8.0 ps at sign-off; top +10.2 ps in the gate; flat -24.4 ps at the egress outputs, a listed miss | runs/pool_due.rst |
| Router violations | none | 0 at both levels | runs/pool_due.rst |
| Global-route overflow | none in macro channels | trial routes of the floorplans, unchanged: slice 0 tracks in the way channels (907 in all, 904 in the band), top 216, none at the pin edges | runs/slice_gaps.rst (7903af9), runs/top_closure.rst (82a2261) |
| Placed timing | within 5% of the period | top +1.1 ps on global routes after placement repair | runs/pool_due.rst |
| Cells | about 295,000 instances as placed | 42,735 per slice and 102,692 at the top at synthesis (273,632 in all; the top's limit is 105,000); 55,490 per slice and 166,963 at the top routed (388,923) | runs/pool_due.rst |
| Slice utilization | 62% at first placement | 61.15% at the floorplan, 63.95% routed | runs/pool_due.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 649.6 ps, skew 121.7 ps (slow corner, flat, every flop and SRAM), a listed miss; 414.7 ps and 103.7 ps fast | runs/pool_due.rst (make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.59% (VDD) and 0.89% (VSS); the top's check had not ended on this build (0.98% and 0.94% at f4c36c1), so the sum of both levels is not checked | runs/pool_due.rst |
| SLVT share | at most 25% | 19.62% of the routed instances (76,314 of 388,923) | runs/pool_due.rst (make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists (11,218 shift cycles) | runs/pool_due.rst (make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench, fa10883 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.206 (random sessions); 16 sequenced sessions with one packet in ten swapped: 8,800 packets offered at 1.69 a cycle leave in 6,852 cycles (1.28 a cycle, 1.81 G/s), none lost | bench, fa10883 |
| Lane latency | at most 10 cycles | 12 for the fourth of four descriptors sent to an idle lane in consecutive cycles (9, 10, 11, 12), a listed miss; 9 in the sustained workload | bench run burst; slice sign-off of f0a183d |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.04% and 98.25% | slice sign-off of f0a183d; the sign-off command's sources run in the CI replica of 7086203 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 and 18, top 27 and 15 (27 and 17 at 7086203, before two cases were sharpened; the later run could not try its survivors for equivalence); survivors in runs/pool_due.rst | the sign-off command's sources runs in the CI replicas of 7086203 and 9051771 |

## Test command

    make -j3 ci

It lints the RTL, synthesizes both levels and proves each netlist equal to
the RTL, runs the layout flow of the slice and then of the top through
detailed routing and a timing repair on each routed database (the eco
stage, which leaves a level that meets timing on its extraction as it is),
and holds each routed database to a gate
(checks/flow_gate.tcl): no endpoint untimed in both modes, no constraint
that matches nothing, legal macros, every supply pin connected, no unrouted
net, and no router violation or negative slack that signoff/pending does not
list. Once a level has its clock tree, the gate times it with its clocks
propagated and reads the constraints again after the parasitics, so that the
port budgets count from the mean clock arrival as sign-off counts them
(before e5a614a it timed routed levels with ideal clocks). The slice's
views for the top come from its routed and extracted database. It then runs the floorplan and scan check, the early sign-off on
both placed DEFs, the SLVT share, and the sign-off command `signoff` (a
needed tool) with `--only lock,design,bench,mutants,coverage` at both
levels.
`.ci/run` installs what it uses and calls it. On a clean checkout of
commit 7086203 it took 51 minutes, beside other runs on the machine, and
every part passed. Its gate read setup +17.4 ps and hold +7.5 ps at the
slice, and at the top setup -19.6 ps (listed in signoff/pending as
lns_engine-flow-setup) and hold +10.2 ps, equal to the builds named above.
The sign-off command's bench and mutants at the top take most of it.

`make signoff` runs the whole sign-off at both levels from the routed GDS,
then the project's own checks: flat timing of both levels' netlists with
their parasitics (`make flat-timing`), flat clock insertion and skew
(`make clock-insertion`), the sum of both levels' static drops
(`make ir-sum`), a shift through every scan chain of the routed netlists
(`make scan-shift`), the SLVT share of the routed netlists
(`make slvt-share-final`), the floorplan check and the four-state run
(`make xcheck`), which checks `ing*_ready`, `egr*_valid` and `reg_ack` from
the fifth clock edge after each reset through the reset and the memory
sweep. It fails at the end if any part failed. `make handoff` collects GDS, LEF, Liberty, netlist, SPEF
and SDC of both levels in build/handoff/.

The tools and which one runs each step are in tools/README.rst. The
project's own checks are in checks/, with their bad inputs in tests/cases/.

## RTL freeze

The RTL was frozen at commit 8e3ff60 (egress skid buffer by the bank). A
later change needs a reason from a report, a review or a failing test,
recorded in runs/ or doc/design_review.rst. The pool changes of 4a26bb3 and
8b75a32 have theirs in doc/design_review.rst (B1 and B2) and
runs/pool_fence.rst, those of b9ea14c, faccbdf and fa10883 in
doc/design_review.rst (B6 and B7) and runs/pool_due.rst. The timing changes
of 1da7312, 7b1ae82 and 7edaaa1 have theirs in runs/port_budgets.rst.
The ECO scripts of 34dde5b and f4c36c1 became the top's eco stage, which
this layout still runs, so no earlier ECO patch stands outside the build.

## Closed

- Sequenced sessions lose no packet to a full pool when more than four
  sessions of a slice wait for the chain, beside key writes, or when a
  session at the lane rate loses one packet: every packet is delivered in
  Ns order in the pool_load cases of bench run pool_faults (32 sessions at
  the line rate with half their pairs swapped, 64 sessions beside about 70
  key writes, one loss at one packet every two, four and eight cycles).
  On the RTL of 0ae0248 they lost 4,866, 5,029, 7,308, 180 and 15 packets
  with reason 3. The earlier cases of adjacent swaps (6,000 of 6,000 in
  pairs, 8,800 of 8,800 at the line rate) still pass.
- A packet held for a removed session leaves with reason 6 and never joins
  a later session of its way, whatever generation that session has, and a
  force pending across the key write ends with the purge (bench run
  pool_faults, message model).
- The slice is signed off on the current RTL (SIGNOFF PASS, setup +8.3 ps,
  hold +8.0 ps, IR drop 0.89% against its 1%).
- `make signoff` runs the four-state check, which covers the resets and the
  sweep.
- Both testbenches pass every run, with a directed case for each finding of
  the design review (doc/design_review.rst), and the four-state run passes.
- The Murphi models pass (`make model`, at 6db0f37); their scope and the
  rules they settled are in the specification, section "Models".
- Both levels route with no router violation, and the GDS of both is built.
- The SLVT share is 19.62%, and every scan chain shifts.
- The trial floorplans' global routes, the slice's utilization and the
  channel between slices meet their targets (unchanged by this RTL).

## Open

- The top is not signed off on the current RTL. It reads -19.6 ps after
  its eco stage (TNS -669 ps), from `egr2_ready` into bank 2's egress
  output register, whose clock arrives 77 ps before the reference register
  of the port budgets and whose port net carries three hold buffers.
  The sign-off's slack check, run in parts, reads -10.4 ps (38 of 72,098
  endpoints). Its whole run, about five hours alone, has not been made on
  this build, and its clocks, IR drop, DRC, LVS, routing, levels and
  timing-audit checks had not ended when this was written.
- On the extraction the top's registers lie 34 ps before the slices'
  registers, because the tree stage balances them on placement estimates.
  Flat timing then misses by -50.2 ps (setup, slow) and -24.4 ps (hold,
  fast) at the egress ports, and the flat clock skew is 121.7 ps against
  120 ps. A trial that adds two delay stages ahead of the top's register
  tree on the extraction brought them to -25.4 ps, -12.4 ps and 86.4 ps,
  at -22.0 ps in the top's gate, and one that takes out the hold buffers
  left on late paths ahead of their fanout, such as the two on
  `egr2_ready`, brought the gate to -11.4 ps (runs/pool_due.rst). Neither
  is in this build.
- The port budgets do not yet count the neighbours' 650 ps trees. With the
  difference on the input -max and output -min delays, the first attempt
  (c1c0987) read -398.2 ps from `egr*_ready` and hold -176.7 ps at the
  egress outputs. The second (e8cb949) also clocked the egress port
  registers 75 ps later, but the steps before extraction time the tree on
  global-route parasitics, on which those registers read early, and repair
  put up to 14 hold buffers on each output (-418 ps on global routes). Both
  went back (runs/port_budgets.rst).
- Lane latency: the third and fourth of four descriptors sent in
  consecutive cycles to an idle lane answer 11 and 12 cycles after the
  slice's port took them, against 10 (bench run burst).
- In the line-rate case with swaps the engine takes 1.28 descriptors a
  cycle of the 1.69 offered, because about half the packets pass through
  the pool after a swap; none is lost.
- The clock trunk reaches the slices' pins at 257.5 to 269.2 ps on the
  routed top (the flow's own extraction), over its 250 ps budget in the
  specification; insertion is 649.6 ps against 650 ps.
- Mutant survivors that no test catches are explained in
  runs/pool_fence.rst and runs/bench_and_mutants.rst, by reasoning and
  port logs, not by a finished proof; the survivors of this RTL are listed
  in runs/pool_due.rst.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
