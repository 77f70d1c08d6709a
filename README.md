# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Routed lns_engine after its eco stage, the build of 8d61b21 with the slice of 83feea6 (make pictures-route): four slices around the spine, the pool in its east half, the ends beyond 60 um from the spine closed](doc/images/lns_engine_eco.png)

The reorder pool changed after both levels were signed off. It now keeps
one query a session, and every key write is fenced so that the packets
held for a removed session leave with reason 6 and never join a later
session of its way (doc/spec.rst, sequencing rules 2 and 6). The slice,
laid out again from that RTL at 83feea6, is signed off: its whole sign-off
run gives SIGNOFF PASS (setup +10.0 ps, hold +5.8 ps). The top, laid out
at d8cae13 around that slice with its eco stage run again at 8d61b21, is
not signed off. Its routed database reads
-27.1 ps on the flow's extraction, in bank 2's egress buffer by the bank,
and its whole sign-off run, about five hours alone, has not been made on
this build. The port budgets do not yet count the neighbours' 650 ps
trees, after a second attempt (runs/port_budgets.rst). The last signed-off
top is the build of f4c36c1, on the RTL before the pool changes. The open
items are listed below and in signoff/pending.

## Targets and measured results

Measured figures are from the builds of the current RTL: the slice laid out
at 83feea6 and the top at 8d61b21, unless a row names another run. SRAM
paths rest on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/port_budgets.rst (83feea6, configuration of dea99d3) |
| Sign-off, top | SIGNOFF PASS | not signed off; the sign-off's slack, electrical and clocks checks, run alone on this build, fail on setup and on slew at one pin (both listed), and the clocks check had not ended when this was written; SIGNOFF PASS on the build of f4c36c1, 29 checks | runs/port_budgets.rst; runs/top_closure.rst (f4c36c1) |
| Core clock, slice | 711.111 ps | +10.0 ps at sign-off; +3.4 ps in the gate | runs/port_budgets.rst |
| Core clock, top | 711.111 ps | -27.0 ps at sign-off (8 of 75,659 endpoints, TNS -82 ps), and the slices' minimum period passes; -27.1 ps after the eco stage and in the gate (TNS -123 ps, bank 2's SRAM and spare flag into its near egress buffer); flat -27.1 ps | runs/port_budgets.rst (8d61b21) |
| Port budgets | 285 ps ingress and 355 ps egress outside, against neighbours balanced to 650 ps | counted from the engine's own mean arrival (525.9 ps on the flow's extraction), not from the neighbours' trees; a listed miss | runs/port_budgets.rst |
| Hold | met at the fast corner | slice +5.8 ps at sign-off; top +5.5 ps in the gate; flat +3.7 ps | runs/port_budgets.rst |
| Router violations | none | 0 at both levels | runs/port_budgets.rst |
| Global-route overflow | none in macro channels | trial routes of the floorplans, unchanged: slice 0 tracks in the way channels (907 in all, 904 in the band), top 216, none at the pin edges | runs/slice_gaps.rst (7903af9), runs/top_closure.rst (82a2261) |
| Placed timing | within 5% of the period | top -67.8 ps on global routes after placement repair | runs/port_budgets.rst |
| Cells | about 295,000 instances as placed | 42,488 per slice and 103,667 at the top at synthesis (273,619 in all; the top's limit is 105,000); 55,823 per slice and 180,636 at the top routed (403,928) | runs/port_budgets.rst |
| Slice utilization | 62% at first placement | 61.22% at the floorplan, 64.13% routed | runs/port_budgets.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Clock insertion | at most 650 ps, skew 120 ps | 604.0 ps, skew 96.4 ps (slow corner, flat, every flop and SRAM); 383.2 ps and 78.0 ps fast | runs/port_budgets.rst (make clock-insertion) |
| Static IR drop | 3% per rail, 1% slice and 2% top | slice 0.82% (VSS) and 0.64% (VDD); top not run on this build (0.98% and 0.94% at f4c36c1), so the sum of both levels is not checked | runs/port_budgets.rst |
| SLVT share | at most 25% | 18.83% of the routed instances (76,057 of 403,928) | runs/port_budgets.rst (make slvt-share-final) |
| Scan | every chain shifts | 20 chains pass in the routed netlists (11,791 shift cycles) | runs/port_budgets.rst (make scan-shift) |
| Lane rate | 0.5 packets a cycle | 0.500 | bench, 7edaaa1 |
| Engine rate | 2.38 G packets/s | 5.625 (sustained), 3.152 (random sessions; the sign-off command's own bench build reads 3.214); 16 sequenced sessions with one packet in ten swapped: 8,800 packets offered at 1.69 a cycle leave in 6,874 cycles (1.28 a cycle, 1.80 G/s), none lost | bench, 7edaaa1 |
| Lane latency | at most 10 cycles | 12 for the fourth of four descriptors sent to an idle lane in consecutive cycles (9, 10, 11, 12), a listed miss; 9 in the sustained workload | bench run burst, 7edaaa1; slice sign-off of 83feea6 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.02% and 98.55% | slice sign-off of 83feea6; the sign-off command's sources run at the top, RTL of 7edaaa1 |
| Mutants | 26 of 30 and 14 of 20 | slice 29 and 20, top 29 and 15; survivors in runs/pool_fence.rst | same runs |

## Test command

    make -j3 ci

It lints the RTL, synthesizes both levels and proves each netlist equal to
the RTL, runs the layout flow of the slice and then of the top through
detailed routing and, at the top, a timing repair on the routed database
(the eco stage), and holds each routed database to a gate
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
commit 8d61b21 it took 46 minutes, beside other runs on the machine, and
every part passed. Its gate read setup +3.4 ps and hold +5.5 ps at the
slice, and at the top setup -27.1 ps (listed in signoff/pending as
lns_engine-flow-setup) and hold +5.5 ps, equal to the builds named above.
The sign-off command's bench at the top, 12 runs, takes most of it.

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
runs/pool_fence.rst. The timing changes of 1da7312, 7b1ae82 and 7edaaa1
have theirs in runs/port_budgets.rst.

## Closed

- Sequenced sessions that swap neighbouring packets lose none to a full
  pool: 6,000 of 6,000 delivered in pairs at 0.95 descriptors a cycle and
  8,800 of 8,800 at the line rate with one packet in ten swapped (bench run
  pool_faults; 4,403 and 7,502 left with reason 3 on the RTL of f4c36c1).
- A packet held for a removed session leaves with reason 6 and never joins
  a later session of its way, whatever generation that session has (bench
  run pool_faults, message model).
- The slice is signed off on the current RTL (SIGNOFF PASS, setup +10.0 ps,
  hold +5.8 ps, IR drop 0.82% against its 1%).
- `make signoff` runs the four-state check, which covers the resets and the
  sweep.
- Both testbenches pass every run, with a directed case for each finding of
  the design review (doc/design_review.rst), and the four-state run passes.
- The Murphi models pass (`make model`, at 31ad8e0); their scope and the
  rules they settled are in the specification, section "Models".
- Both levels route with no router violation, and the GDS of both is built.
- Clock insertion (604.0 ps) and skew (96.4 ps) are within their limits,
  flat over both levels; the SLVT share is 18.83%; every scan chain
  shifts.
- The trial floorplans' global routes, the slice's utilization and the
  channel between slices meet their targets (unchanged by this RTL).

## Open

- The top is not signed off on the current RTL. It reads -27.1 ps after
  its eco stage (TNS -123 ps), in bank 2's egress buffer by the bank: the
  SRAM's read data and the buffer's spare flag, which selects every bit of
  its output register. The sign-off's slack check, run with its electrical
  and clocks checks alone, reads -27.0 ps (8 of 75,659 endpoints), and the
  electrical check finds one pin over the slew limit, 363 ps against 320 ps
  at the slow corner, where `scan_in[0]` drives a setup repair buffer over
  a long wire. Its whole sign-off run, about five
  hours alone, has not been made on this build, so its DRC, LVS and power
  are not known for it.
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
- Flat timing misses by the top's own -27.1 ps at the slow corner; its
  hold passes (+3.7 ps).
- The clock trunk reaches the slices' pins at 258.5 to 272.6 ps on the
  routed top (the flow's own extraction), over its 250 ps budget in the
  specification; insertion is 604.0 ps against 650 ps.
- Mutant survivors that no test catches are explained in
  runs/pool_fence.rst and runs/bench_and_mutants.rst, by reasoning and
  port logs, not by a finished proof.
- `make signoff` from a clean checkout has not been run as one target; its
  parts were run one by one on the builds named above.
