# lns_engine: L2TP network-server session engine

`lns_engine` terminates L2TP data sessions on a BNG line card. It takes packet
descriptors on four ingress channels, finds each packet's session, checks its
Ns and restores the order of sequenced sessions in a shared reorder pool,
counts the packet, and passes the inner header with a verdict on four egress
channels. It is built in ASAP7 for a 1.40625 GHz core clock, as a top level
and four placed copies of the hardened partition `lns_slice` (two lanes each,
nine SRAMs a lane), with 8 pool SRAMs at the top. The design is described in
doc/spec.rst and its ports and registers in doc/interface.rst.

![Trial placement of lns_engine](doc/images/lns_engine_place.png)

Not signed off. This is a trial netlist with placed trial floorplans.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 711.111 ps | slice placed WNS +25.7 ps, top -14.4 ps (slow corner, ideal clocks) | runs/trial_placement.rst |
| Cells | 65,000 per slice, 295,000 in all | 43,258 per slice, 87,259 top, 260,291 in all (synthesis) | runs/synthesis.rst |
| Top cell limit | 105,000 logic cells | 87,259 | runs/synthesis.rst |
| Slice utilization | 62% | 61.93% placed | runs/trial_placement.rst |
| Channel between slices | at most 12 um | 11.664 um | runs/trial_placement.rst |
| Global-route overflow | none in macro channels and at pin edges | slice channels 6 tracks, top pin edges 0, over the pool 10,881 | runs/trial_placement.rst |
| Lane rate | 0.5 packets a cycle | 0.500 (engine bench workload run, which fails other checks) | testbench, not passing |
| Engine rate | 2.38 G packets/s | 5.625 (same run) | testbench, not passing |
| Lane latency | at most 10 cycles | 11 (slice bench workload run) | testbench, not passing |
| SLVT share | at most 25% | 0% in synthesis | runs/synthesis.rst |

Synthesis figures come from commit 97f5298 and layout figures from commit 80ac091.

## Test command

    make ci

It lints the RTL, synthesizes both levels, proves each netlist equal to the
RTL, runs the early sign-off of the slice, and runs the sign-off command
`signoff` (a needed tool) with `--only lock,design,bench` at both levels.
`.ci/run` installs what it uses and calls it. The tools and which one runs
each step are in tools/README.rst.

## Open

- Both testbenches fail checks in most runs, and the failures are not yet
  triaged between testbench and RTL. They stand in signoff/pending.
- The top's global route overflows over the reorder pool. The pool macros are
  to be rearranged along the spine's edges.
- After global routing the slice misses by 188 ps on the SRAM read data
  buffered down its channel.
- CI does not yet run the layout flow, the floorplan check or the top's early
  sign-off, which needs the slice's views.
- The Murphi models (make model) pass: lns_messages 4,443,940 states in 96 s, lns_pipeline 9,637,136 states in 71 s. Their findings are not yet folded into the specification.
- Scan stitching, clock trees, routing and the whole sign-off are next.
