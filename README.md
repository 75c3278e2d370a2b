# ec_farm

ec_farm is a binary arithmetic coder farm for an adaptive-bitrate video
transcoder, in ASAP7 at 800 MHz. Four credit-based 64-bit bin ports bring
binarized bins with their context indices and tile markers from the rung
encoders. A tile scheduler gives each tile to a lane, a crossbar in the spine
steers each port's words to that lane, and every lane codes one bin a cycle
with the CABAC arithmetic coder of ITU-T H.265 into its own 2 KB bitstream
buffer. An output merge drains the tiles of up to twelve streams, each in
stream order, onto a 128-bit AXI4-Stream port. Configuration and counters
sit on a 32-bit AXI4-Lite port at 400 MHz.

The design has two levels: the top `ec_farm`, which holds the spine, the
north and south bands and the tile queue SRAM, and the partition
`ec_cluster`, which holds `LANES` = 3 lanes and is placed four times (12
lanes in all).

![Top as make signoff built it, partitions as their abstracts (r23; r24's final DEF is the same)](runs/ec_farm_r23_final.png)

## Status

Both levels have full RTL, a self-checking testbench, Murphi protocol models
and their own flows. CI runs the function and placement checks of both
(`make ci`: 11 passed, 0 failed in 20 minutes from a clean clone with an
empty HOME at commit b435618). RTL is frozen at commit
d5736a0 (see below).

`make signoff` last ran to its end at commit 2712977 (r24, on this build
machine), with no error from make, and read every figure below as r23 had
at 3055736 (the two commits build the same final layout):

- `SIGNOFF PASS ec_cluster: 28 passed`.
- `SIGNOFF OPEN ec_farm (not signed off): 28 passed; open: ir`. Slack,
  electrical, routing, drc, lvs, power, equivalence, the gate-level
  simulations and the record pass; setup +19.0 ps at SS and hold +0.8 ps
  at FF, met at every corner in func and shift; no pin over the slew
  limit; 0 routing violations.
  - ir is a 'tool:' row (`ec_farm:ir` in `signoff/pending`): sign-off reads
    4.77% on VDD and 4.35% on VSS against 2.5%, with each partition's power
    on one node of each of its supply pin straps. `make ir-flat`, with the
    same solver and the partitions' cells, SRAMs and grids joined into the
    top, stands in and passes: 0.97% (VDD) and 0.98% (VSS) at the top's
    cells against 2.5%, 2.22% and 2.18% at any cell against 3%.
- Flat timing across both levels passes (92 of 92): setup +19.6 ps at SS,
  hold +0.8 ps at FF.
- The project's own checks on the final databases pass: lane latencies,
  four-state reset simulation of the netlists, shift of all 16 scan chains,
  layout figures.
- `make handoff` wrote both levels' views, and the standalone SDC of each
  mode passed its check on both levels.

So the partition is signed off, and the top is signed off except for the
drop figure of sign-off's ir check, which stands open as a tool row with
`make ir-flat` in its place.

The top's flow: placement, clock tree, repair on global route, detailed
route; then the ECO stage (`make farm-eco`): twin swaps of the same
footprint, two rounds of the wire ECO, which adds the slew and hold cells
that no swap can replace and routes only the nets it changed with every
other wire held, twin swaps again, and a last stage that routes again any
net whose M3 ends too near a partition's north or south edge and swaps the
capturing register of a hold path whose cells are all R twins for its R
twin. Record r23 follows that last stage and the sign-off runs r23 and
r24.

Each open item stands in `signoff/pending` with its figure. The testbench's
known weaknesses (what the ports cannot show, and the mutants that survive
for that reason) are the `bench_*` rows of `signoff/pending`; there is no
separate `tb/pending`. Records r06 to r23 trace the back end (r24 in r23's).

![Routed partition](runs/ec_cluster_route.png)

### RTL freeze

RTL was frozen at commit d5736a0, after the last change that a run called
for: each spine row sends one beat bus for its pair, which halved the spine
tracks of the bitstream path (r08). The partition's RTL is unchanged since
commit d3e4fef, on which its layout was built. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

### Targets

Targets against measured results are listed below. Each figure names the run
that gave it; runs are recorded in `runs/`.

| Target | Bound | Measured | Run | State |
|---|---|---|---|---|
| Core clock, func, SS, 5% OCV | 1.25 ns | partition: setup +27.7 ps SS, hold +1.6 ps FF; top: setup +19.0 ps SS, hold +0.8 ps FF, met at every corner in func and shift | sign-off's slack, `make signoff` r24 (2712977) | met |
| AXI4-Lite clock | 2.5 ns, edge-aligned | 99 cfg_clk port registers 755.1 to 760.6 ps at SS against a clk mean of 719.2 ps, placement estimate of the top's wires; sign-off's slack met | own figures and sign-off's slack, r24 (2712977) | met |
| Flat timing across levels | slack not negative | 92 of 92 rows pass; setup +19.6 ps SS, +197.3 ps TT, +260.9 ps FF; hold +7.6 ps SS, +6.9 ps TT, +0.8 ps FF; every spine segment passes | `make flat-timing` in `make signoff`, r24 (2712977) | met |
| Slew, every pin of the top | 320 ps at every corner | no pin over at any corner in func and shift (worst 268.1 ps at SS); partition met | sign-off's electrical check, r24 (2712977) | met |
| Sign-off of each level | `SIGNOFF PASS` | partition `SIGNOFF PASS`, 28 passed; top `SIGNOFF OPEN`, 28 passed, open only ir (a tool row) | `make signoff`, r24 (2712977) | partition closed; top open on the tool row `ec_farm:ir` |
| Sustained workload | at least 93.75% of lane-cycles | 99.92% | bench test=workload at d5736a0 | met in RTL simulation |
| Tiles larger than the buffer | reported | 54.92% | bench test=large_tiles at d5736a0 | outside the bound of specification 7.1, which holds with at most one open tile a lane |
| Bin word latency, every lane | at most 5 cycles, equal | 5 on all 12 lanes | `make lane-latency` on the r24 (2712977) final netlists of both levels (42 passed); RTL at d5736a0 | met |
| Credit latency, every lane | at most 5 cycles, equal | 4 on all 12 lanes | `make lane-latency` on the r24 (2712977) final netlists | met |
| Bitstream latency, every lane | at most 6 cycles, equal | 5 on all 12 lanes | `make lane-latency` on the r24 (2712977) final netlists | met |
| SLVT share | at most 28% | partition 9.2%, top 21.3%, farm 12.5% (routed databases) | `make own-figures` on r24 (2712977) | met |
| Partition starting utilization | 54% | 54.0% | own figures, r07 (dbdc650) | met |
| Spine and channel | at most 10 um | 9.99 and 9.72 um | own figures on r24 (2712977) | met |
| Skew at port registers | 5% of the period | partition met; top: 463 clk port registers 700.6 to 743.4 ps against a mean of 719.2 ps at SS, 24.2 ps off (16.8 ps TT, 15.4 ps FF), with the top's wires estimated from placement as `make signoff` runs it; spine within 10.8 ps, partitions within 28.5 ps | own figures on the r24 (2712977) final database | met |
| Static IR drop | 3% per rail (0.5% + 2.5%) | partition 0.19% at TT; top with the partitions joined in (`make ir-flat`): 0.97% (VDD) and 0.98% (VSS) at the top's cells, 2.22% and 2.18% at any cell, 2.07% and 1.99% as the top's share at the partitions' cells, at 156.59 mW; sign-off's figure, with each partition as one macro: 4.77% on VDD, 4.35% on VSS | r07 (dbdc650); r24 (2712977) | met by `make ir-flat`; sign-off's figure open as a tool row |
| Mutants | 26 of 30, 14 of 20 | top 28 and 20, partition 26 and 18 | CI at 12f90e7, r07 (dbdc650) | met |
| Coverage | 90% lines and branches | top 99.35% and 98.96%, partition 98.92% and 98.57% | signoff coverage in CI at 3cc0f36 and fdfb939 | met |
| Synthesized size | 1.5 x the planned cells | partition 28,780 of 72,000, top 36,623 of 45,000 | signoff size at d5736a0 | met |
| Cells as placed | about 111,000 | partition 30,324 routed; top 44,485 routed; 4 x 30,324 + 44,485 = 165,781 | own figures on the r24 (2712977) final databases | over the estimate at LANES = 3, the nearer size |

## Use

The tools the project needs are installed on the build machine: `signoff`
(the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with its slang reader, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. `make model` also needs Rumur, which it
installs from Debian's packages.

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the generated-file checks, the
four-state reset simulation, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the partition flow through global placement with its
constraint, SRAM and supply checks, the floorplan rules, and `signoff run
--early` on both levels. Other targets:

| Target | Result |
|---|---|
| `make model` | Murphi models of the bin-port protocol and the tile pipeline |
| `make cluster-place` | partition through detailed placement in `build/ec_cluster` |
| `make farm-place` | top through detailed placement in `build/ec_farm` |
| `make reset-xsim` | four-state reset simulation of the RTL |
| `make scan-shift NETLIST=... CHAINS=...` | shift simulation through every scan chain |
| `make cluster-route` | partition through clock tree, routing, final database and GDS |
| `make cluster-views` | partition LEF and Liberty from the placed database, ideal clock, in `build/ec_cluster/place_views` (for the top's early runs) |
| `make cluster-views-final` | partition LEF and Liberty from the routed database and sign-off's extraction of it, one corner a session, beside the final database, with each output's latest and earliest arrival at the slow, typical and fast corners |
| `make farm-cts`, `make farm-repair`, `make farm-global-route`, `make farm-route` | top through its clock tree, repair on its first global route (slew at a 25% margin), a global route of the repaired top in a session of its own, and detailed route with its GDS; violations that the detailed route leaves go to the ECO route's later passes |
| `make farm-eco` | the ECO on the routed top: twin swaps for setup and hold (same footprint, every wire kept), then two rounds of the wire ECO, which repairs slew, setup and hold with new cells (the nets it changes estimated at twice the platform's wire resistance), moves its new cells 0.5 um clear of the M5 supply straps and 54 nm clear of the clock nets' wires on M1 to M2 where free sites allow, and routes only the nets it changed with every other wire held as fixed shapes, its first pass on the router's whole schedule of 64 iterations (a first round whose third pass leaves only violations against a partition's abstract stands, with warning FLW-0955, and sign-off judges it after the last stage; a second round whose route is not clean after three passes is dropped, and the first round's database stands, with warning FLW-0944), then twin swaps again; then the last stage, which routes again, with M3 obstructions one pitch wide outside the partitions' north and south edges and every other wire held, each top net whose M3 shape lies in such a band (its end would face the abstract's obstruction), and swaps the capturing register of each hold path still under 5 ps for its R twin where its setup allows; the partitions' clock-to-output arcs take an early derate from their earliest arrivals (`ec_cluster_CORNER_outputs.txt`); the final database, DEF, netlist and GDS are written again |
| `make farm-power-sources` | bump feed points for the top's sign-off, from its power grid stage |
| `make flat-timing`, `make lane-latency`, `make own-figures` | flat timing across levels, per-lane latencies, and the layout figures that sign-off leaves out |
| `make ir-flat` | static drop of the top with every partition's cells, SRAMs and grid joined in, which stands in for sign-off's drop figure of the top (see `ec_farm:ir` in `signoff/pending`) |
| `make signoff` | every level from RTL to GDS, `signoff run` on both with the checks above that read only the final databases beside the top's, then flat timing, the joined drop analysis and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist and SPEF at three corners of both levels in `build/handoff`, after the sign-off runs, with one SDC for each mode (`func`, `shift`) of each level that sources no file and reads no variable, its port delays referred to the register that the final clock tree puts nearest each clock's mean arrival at all three corners (`scripts/handoff_sdc.tcl`); `scripts/check_handoff_sdc.py` loads each alone in OpenSTA and checks that hold from `scan_en` to every clock is timed at the launch edge |

`build/` holds every result and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: operation, clocking, latency plan, floorplan, budgets |
| `doc/interface.rst` | ports, word formats, protocol, registers, partition pins |
| `doc/design_review.rst` | faults found in the plan and the test or run that covers each |
| `doc/protocol_models.rst` | the Murphi models, their results and counterexamples |
