# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its eco stage, the build of ec96bc4 with the slice of 2835a01 (make pictures-route): four slices around the spine, the pool in its east half, the ends beyond 60 um from the spine closed](doc/images/lns_engine_eco.png)

The reorder pool changed after both levels were first signed off. Every
query marks its entry due in the cycle it arrives, so none is dropped
however many sessions wait. A force from a packet beyond the window
searches the session's entries from E up to that packet by aligned blocks
of Ns values, about 30 probes at any distance, and starts a run of the
chain; each lane of a slice keeps one force waiting. Every key write is
fenced, so that the packets held for a removed session leave with reason 6
(doc/spec.rst, "Reorder pool" and sequencing rules 2, 6 and 7).

The slice of this RTL, laid out at 2835a01 with its M5 straps moved so that
every channel's rails end near a strap, is signed off (SIGNOFF PASS, 28
checks). The top, laid out around it at ec96bc4, meets setup (+4.6 ps)
and hold (+5.3 ps) after its eco stage on the sign-off's extraction, and
the sign-off's slack and electrical checks, run in parts, pass (setup
+4.3 ps, hold +6.0 ps). Its whole sign-off run has not been made. Flat
timing still misses at the egress ports, and the flat clock skew misses
its limit at the slow corner (both listed). Two sessions
of one slice that lose packets at the same time at the lane rate can still
fill their bank (`make bench-pairs`, listed, runs/pool_pairs.rst). The port
budgets do not yet count the neighbours' 650 ps trees
(runs/port_budgets.rst). The last signed-off top is the build of f4c36c1,
on the RTL before the pool changes. The open items are listed below and in
signoff/pending.

## Targets and measured results

Measured figures are from the builds of the current RTL: the slice laid out
at 2835a01 and the top at ec96bc4, unless a row names another run. SRAM
paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS on the layout of 2835a01, 28 checks (setup +24.0 ps, hold +7.4 ps, VDD 0.51%, VSS 0.57%) | runs/grid_and_gates.rst (--record) |
| Sign-off, top | SIGNOFF PASS | not signed off; the whole run of this build has not been made. In parts: slack and electrical pass on the build of ec96bc4 (`--only slack,electrical`), and power (860.1 mW) and IR drop pass on that of a7eb201, which differs from it in one flop. SIGNOFF PASS on the build of f4c36c1, 29 checks | runs/grid_and_gates.rst; runs/top_closure.rst (f4c36c1) |
| Core clock, slice | 711.111 ps | +24.0 ps at sign-off, +22.6 ps in the gate | runs/grid_and_gates.rst (2835a01) |
| Core clock, top | 711.111 ps | +4.3 ps at sign-off (slack check, ec96bc4); +4.6 ps after the eco stage and in the gate (-3.6 ps at a7eb201); flat -30.8 ps (listed) | runs/grid_and_gates.rst (ec96bc4) |
| Port budgets | 285 ps ingress and 355 ps egress outside, against neighbours balanced to 650 ps | counted from the engine's own mean arrival, not from the neighbours' trees; a listed miss | runs/port_budgets.rst, runs/pool_due.rst |
| Hold | met at the fast corner | slice +7.4 ps at sign-off; top +5.3 ps in the gate and +6.0 ps at sign-off (ec96bc4, in parts); flat -1.7 ps at the egress outputs, a listed miss | runs/grid_and_gates.rst |
| Router violations | none | 0 at both levels | runs/grid_and_gates.rst |
| Global-route overflow | none in macro channels | trial routes of the floorplans, unchanged: slice 0 tracks in the way channels (907 in all, 904 in the band), top 216, none at the pin edges | runs/slice_gaps.rst (7903af9), runs/top_closure.rst (82a2261) |
| Placed timing | within 5% of the period | top -14.9 ps on global routes after placement repair, within the 35.6 ps | runs/grid_and_gates.rst (a7eb201) |
| Cells | about 295,000 instances as placed | 42,807 per slice and 102,954 at the top at synthesis (the top's limit is 105,000); routed, 54,860 per slice and 170,359 at the top | runs/grid_and_gates.rst |
| Slice utilization | 62% at first placement | 61.23% at the floorplan, 64.22% routed | runs/grid_and_gates.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 639.5 ps, skew 149.1 ps at the slow corner (flat, every flop and SRAM), a listed miss; 414.0 ps and 116.5 ps fast | runs/grid_and_gates.rst (make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.51% (VDD) and 0.57% (VSS); top 0.99% and 1.21% (build of a7eb201, in parts); both levels 1.50% and 1.78% | runs/grid_and_gates.rst (make ir-sum) |
| SLVT share | at most 25% | 21.92% of the routed instances (85,462 of 389,799) | runs/grid_and_gates.rst (make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists (11,342 shift cycles) | runs/grid_and_gates.rst (make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench, eb49840 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.215 (random sessions); 16 sequenced sessions with one packet in ten swapped: 8,800 packets offered at 1.69 a cycle leave in 6,636 cycles (1.33 a cycle, 1.86 G/s), none lost | bench, eb49840 |
| Lane latency | at most 10 cycles | 12 for the fourth of four descriptors sent to an idle lane in consecutive cycles (9, 10, 11, 12), a listed miss; 9 in the sustained workload | bench run burst; slice sign-off of 2835a01 |
| Coverage | 90% of lines and branches | slice 100% and 100%; top passed in the CI run of 5d00f65 (RTL of 19156e0), its figures not kept; the run on the current RTL had not finished | slice sign-off of 2835a01; CI of 5d00f65 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 and 18; top 28 and 15 in the CI run of 5d00f65 (RTL of 19156e0), whose survivors 26 and 28 bench case P catches since fd5cd0f; the run on the current RTL had not finished | slice sign-off of 2835a01; CI of 5d00f65, runs/bench_and_mutants.rst |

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
commit cc53de6 it took 94 minutes, beside the top's sign-off in parts, and
every part passed; the sign-off command's mutants at the top (78 minutes)
take most of it. A clean checkout of the current commit has not been run.
On the builds named above the gate reads setup +22.6 ps and hold +6.4 ps at
the slice, and setup +4.6 ps and hold +5.3 ps at the top.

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
doc/design_review.rst (B6 and B7) and runs/pool_due.rst, and that of
eb49840 in doc/design_review.rst (B8) and runs/pool_search.rst, those of
19156e0 and 946ffcb in runs/pool_pairs.rst, and that of 0a70ef3 in
runs/grid_and_gates.rst. The timing changes
of 1da7312, 7b1ae82 and 7edaaa1 have theirs in runs/port_budgets.rst.
The ECO scripts of 34dde5b and f4c36c1 became the top's eco stage, which
this layout still runs, so no earlier ECO patch stands outside the build.

## Closed

- Sequenced sessions lose no packet to a full pool when more than four
  sessions of a slice wait for the chain, beside key writes, or when a
  session at the lane rate loses one packet, or loses one and then a burst:
  every packet sent is delivered in Ns order in the pool_load cases of bench
  run pool_faults (32 sessions at the line rate with half their pairs
  swapped, 64 sessions beside about 70 key writes, one loss at one packet
  every two, four and eight cycles, and case D, a loss with up to 30
  packets held behind it and then bursts of 30 to 30,000 losses at one
  packet every two, four and eight cycles). Case D lost 37 to 320 packets
  with reason 3 in five of its seven sub-cases on the RTL of 9dd096a, the
  other cases 4,866, 5,029, 7,308, 180 and 15 on the RTL of 0ae0248. The
  earlier cases of adjacent swaps (6,000 of 6,000 in pairs, 8,800 of 8,800
  at the line rate) still pass.
- A packet held for a removed session leaves with reason 6 and never joins
  a later session of its way, whatever generation that session has, and a
  force pending across the key write ends with the purge (bench run
  pool_faults, message model).
- `make signoff` runs the four-state check, which covers the resets and the
  sweep.
- Both testbenches pass every run, with a directed case for each finding of
  the design review (doc/design_review.rst), and the four-state run passes.
- The Murphi models and the search model pass (`make model`, at eb49840);
  their scope and the rules they settled are in the specification, section
  "Models".
- Both levels route with no router violation, and the GDS of both is built.
- The slice is signed off on the current RTL (layout of 2835a01). Its VSS
  drop, 1.09% on the layout of 51b43db, is 0.57% since the M5 straps sit
  near the row ends of every channel (runs/grid_and_gates.rst).
- The SLVT share is 21.92% and every scan chain shifts.
- The trial floorplans' global routes, the slice's utilization and the
  channel between slices meet their targets (unchanged by this RTL).

## Open

- The top is not signed off on the current RTL. Its whole sign-off run,
  about five hours alone, has not been made on the build of ec96bc4, which
  meets setup and hold after its eco stage. Its slack and electrical checks pass when run in parts (setup +4.3 ps, hold +6.0 ps), and its power and IR checks passed on the build of a7eb201, which differs from it in one flop.
  Flat timing misses by -30.8 ps (setup, slow, from `egr1_ready`) and
  -1.7 ps (hold, fast) at the egress ports.
- Flat clock skew is 149.1 ps at the slow corner against 120 ps: the top's
  flops reach 490 to 572 ps after its eco stage, about 40 ps earlier than
  on the build before, while the slices' registers stay near 575 ps. The
  cause was not found.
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
- In the line-rate case with swaps the engine takes 1.33 descriptors a
  cycle of the 1.69 offered, because about half the packets pass through
  the pool after a swap; none is lost.
- The clock trunk reaches the slices' pins at 260.6 to 271.5 ps on the
  routed top of a7eb201 (its eco stage's report), over its 250 ps budget
  in the specification; the flat insertion is 639.5 ps against 650 ps.
- Mutant survivors that no test catches are explained in
  runs/pool_fence.rst and runs/bench_and_mutants.rst, by reasoning and
  port logs, not by a finished proof. Of the top's survivors on the RTL
  of 19156e0, 26 and 28 are caught by bench case P since fd5cd0f; the
  search's block fit (92), the scanner's stale flag (102) and the search's
  first half flag (105) were not given a test.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
