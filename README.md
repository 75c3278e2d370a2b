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

![Top as make signoff built it, partitions under the grid (r18)](runs/ec_farm_r18_final.png)

## Status

Both levels have full RTL, a self-checking testbench, Murphi protocol models
and their own flows. CI runs the function and placement checks of both
(`make ci`: 11 passed, 0 failed in 27 minutes from a clean clone with an
empty HOME at commit 744e2a4, niced beside the top's detailed route; its
coverage lines read `PASS  coverage     3 of 3 items passed, 98 s` on the
top and `... 180 s` on the partition). RTL is frozen at commit d5736a0 (see
below).

The partition `ec_cluster` is routed and signed off: `signoff run
signoff/ec_cluster.toml` ends in `SIGNOFF PASS ec_cluster: 28 passed` in
r21b and again in r22 (`make signoff` on this build machine, setup +27.7 ps
at SS, hold +1.6 ps at FF, 186,901 um of wire), and its record check finds
every figure of `runs/signoff.csv` again (first signed off in r07). Its
final views for the top are timed with sign-off's own extraction of the
final database, one corner a session.

The top `ec_farm` is routed and not signed off. After its detailed route,
the ECO stage (`make farm-eco`) swaps cells for threshold-voltage twins of
the same footprint, which keeps every wire; then adds the slew and hold
buffers that no swap can replace and routes only the nets that it changed,
every other wire held as fixed shapes, in up to two rounds; then swaps
twins again for the timing that the new wires changed.

The last `make signoff` that ran to its end did so at commit 22606ae (r18)
and ended with make's error status:

- `SIGNOFF PASS ec_cluster: 27 passed`.
- `SIGNOFF OPEN ec_farm (not signed off): 27 passed; open: ir, electrical`.
  Slack, routing, drc (0 violations), lvs and the record pass; setup +9.2
  ps at SS and hold +1.4 ps at FF, met at every corner in func and shift.
  - electrical: 68 pins over the 320 ps slew limit at SS, 71 at TT and
    136 at FF, on nets that the wire ECO's first round had routed again
    past its new cells; its second round, which was to mend them, did not
    route clean and was dropped (warning FLW-0944).
  - ir, a 'tool:' row: 4.77% on VDD against 2.5%, with each partition's
    power on one node of each supply pin strap; `make ir-flat`, which joins
    the partitions' cells, SRAMs and grids into the top, stands in and
    passes (0.95% at the top's cells, 2.22% at any cell against 3%).
- Flat timing across both levels: hold -2.8 ps at FF on one segment (the
  se bitstream, partition output to spine row); setup met.
- The project's own checks on the final databases passed (lane latencies,
  four-state reset simulation, shift of all 16 scan chains, layout
  figures), and the hand-off views were written.

What the top's flow has gained since, and what runs have shown of it (none
has yet reached the end of a `make signoff`; records r19 to r22):

- The wire ECO estimates the nets that it changes at twice the platform's
  wire resistance, repairs nets of more than 16 loads that it made again to
  30% of the slew limit, repairs slew at a 25% margin in its first round
  and 10% in its second, then setup, then hold (d13117b, 06a83df, c716542).
- Its new and resized cells keep 0.5 um clear of the M5 straps and 54 nm
  clear of the clock nets' wires on M1 to M2, or where no free site allows
  that, clear of the straps and clock wires themselves (22606ae, 6d45371,
  d299dcf).
- The 768 registers that partition outputs feed take 8 ps more hold
  uncertainty in both ECO stages (06a83df); both read the extraction before
  the constraints, so that the port budgets' reference register is the
  one sign-off chooses (7be96fe).
- The route stage repairs slew at the ECO's 25% margin before detailed
  routing (744e2a4), and the ECO's first route pass runs the router's whole
  schedule of 64 iterations (cc3cf22).
- The SDC's hold multicycle from `scan_en` to `cfg_clk` counts capture
  cycles (ee4d7e3), which changes no stage's timing, and `make handoff`
  writes a standalone SDC for each mode of each level (0af3931).
- On r20 (6d45371) the first round's route left 44 violations after its
  first pass, 25 of them beside the spine's strap column, and its second
  pass read 1,039 at iteration 5 when the build was stopped. On r20's input
  with d299dcf (scratch s20e) the first pass left 22; with the last twin
  swaps that database read no pin over the slew limit, setup -3.7 ps at SS
  (the `bs_tready` input path) and hold -1.9 ps at FF, by sign-off's
  electrical and slack checks.

r22 and r22b (`make signoff` on this build machine, record r22) carried
the top on from r21b's tree stage with the last four of those changes. The
route stage's repair at the 25% margin left no pin over the slew limit at
global route (21 with the repair at the limit, scratch s22), for setup -12.7
ps against +2.0 ps there. The detailed route ended clean at iteration 7.
The twin swaps took setup from -33.3 to +19.0 ps and hold from -20.9 to
-18.1 ps (flow margins). The wire ECO's first round placed 592 new and 67
resized cells (r20: 823 and 140); its first route pass, on the router's
whole schedule, fell from 13,320 violations to 1 in 42 minutes, and each of
its three passes ended with one M3 spacing between a top net and the
obstruction of `u_cluster_nw`'s abstract at the partition's north edge,
where the partition itself has no shape (its M3 wires near that edge lie
at x 30 to 37 um; the markers at x 88 to 98 um). r22 stopped there. Since
ad77a2c such a route stands for sign-off to judge (warning FLW-0955), and
r22b, from 07:41, was running that stage again when this page was
written. Continued by hand from r22's third pass, then the last twin
swaps (scratch s22x, second round not run), sign-off with `--only
drc,lvs,electrical,slack,routing` read: drc and lvs pass; routing fails on
that one marker (sign-off reads the partition's abstract too); setup
+17.7 ps at SS and hold -0.3 ps at FF (2 endpoints, `u_config/lane_map_q`
to `active_map`, cfg_clk to clk); one pin over the slew limit at SS in func
and shift (`u_row_north/_0955_/A`, 370.2 ps), which the ECO's second round is
to mend. So the top is not yet signed off, and the hand-off SDCs have not
yet been written from a final database of the top.

Each open item stands in `signoff/pending` with its figure. The testbench's
known weaknesses (what the ports cannot show, and the mutants that survive
for that reason) are the `bench_*` rows of `signoff/pending`; there is no
separate `tb/pending`. Records r06 to r22 trace the back end; the picture
at the top of this page is r18's final layout.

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
| Core clock, func, SS, 5% OCV | 1.25 ns | partition signed off: setup +27.7 ps SS, hold +1.6 ps FF; top as `make signoff` last built it to its end: setup +9.2 ps SS, hold +1.4 ps FF, met at every corner in func and shift; r22's top after the wire ECO's first round and the last twin swaps (scratch s22x, second round not run): setup +17.7 ps SS, hold -0.3 ps FF (2 endpoints, cfg_clk to clk in `u_config`) | partition r21b (9105ab4) and r22; top r18 (`make signoff` at 22606ae); s22x (ad77a2c's flow on r22's build, sign-off with `--only`) | partition met; top open |
| AXI4-Lite clock | 2.5 ns, edge-aligned | tree stage: cfg_clk registers' mean 787.1 ps against 772.0 ps for clk in the north band (25 delay buffers at the cfg_clk root); final top: 99 cfg_clk port registers 755.2 to 760.6 ps at SS, placement estimate of the top's wires; sign-off's slack met | r13 tree stage (8d2209b), own figures and sign-off's slack on r18 (22606ae) | met |
| Flat timing across levels | slack not negative | r18 top and partition, sign-off's netlists and SPEF: 85 of 88 rows pass; func setup +10.4 ps SS, hold +1.0 ps SS and -2.8 ps FF (TNS -3.9 ps), on the se bitstream from partition output to spine row; every segment meets setup (r17a: hold -5.4 ps FF on four segments); with TT added, 89 of 92, TT setup +180.4 ps and hold +6.6 ps | `make flat-timing` in `make signoff`, r18 (22606ae); TT: s19 at 1ddbf9a on r18's netlists and SPEF | setup met; hold open |
| Slew, every pin of the top | 320 ps at every corner | r18: 68 pins over at SS, 71 at TT, 136 at FF (worst u_xbar_nw/_1224_/B1, 356 to 374 ps); s22x: 1 pin at SS (`u_row_north/_0955_/A`, 370.2 ps), none at TT and FF, before the second round that is to mend it; partition met | sign-off's electrical check: r18 (`make signoff` at 22606ae); s22x (sign-off with `--only`) | open (`ec_farm:electrical` in `signoff/pending`) |
| Sign-off of each level | `SIGNOFF PASS` | partition `SIGNOFF PASS`, 28 passed (r21b, r22); top `SIGNOFF OPEN`, 27 passed, open ir and electrical (r18); s22x: drc and lvs pass, routing fails on one M3 spacing against a partition's abstract, slack fails on hold at FF (-0.3 ps), electrical one pin | `make signoff`: r18 (22606ae), r21b (9105ab4), r22; s22x with `--only drc,lvs,electrical,slack,routing` | partition closed; top open |
| Sustained workload | at least 93.75% of lane-cycles | 99.92% | bench test=workload at d5736a0 | met in RTL simulation |
| Tiles larger than the buffer | reported | 54.92% | bench test=large_tiles at d5736a0 | outside the bound of specification 7.1, which holds with at most one open tile a lane |
| Bin word latency, every lane | at most 5 cycles, equal | 5 on all 12 lanes | `make lane-latency` on the r18 (22606ae) final netlists of both levels (42 passed); RTL at d5736a0 | met |
| Credit latency, every lane | at most 5 cycles, equal | 4 on all 12 lanes | `make lane-latency` on the r18 (22606ae) final netlists | met |
| Bitstream latency, every lane | at most 6 cycles, equal | 5 on all 12 lanes | `make lane-latency` on the r18 (22606ae) final netlists | met |
| SLVT share | at most 28% | partition 9.2%, top 21.3%, farm 12.5% (routed databases) | `make own-figures` on r18 (22606ae) | met |
| Partition starting utilization | 54% | 54.0% | own figures, r07 (dbdc650) | met |
| Spine and channel | at most 10 um | 9.99 and 9.72 um | own figures on r18 (22606ae) | met |
| Skew at port registers | 5% of the period | partition met; top: 463 clk port registers 700.3 to 743.0 ps against a mean of 718.7 ps at SS, 24.3 ps off (16.6 ps TT, 15.2 ps FF), with the top's wires estimated from placement as `make signoff` runs it; spine within 10.8 ps, partitions within 29.1 ps; sign-off's port skew 35.5 ps (r17a with sign-off's extraction: 34.5 ps) | own figures and sign-off on the r18 (22606ae) final database | met |
| Static IR drop | 3% per rail (0.5% + 2.5%) | partition 0.19% at TT; top with the partitions joined in (`make ir-flat`): 0.95% (VDD) and 0.98% (VSS) at the top's cells, 2.22% and 2.18% at any cell, 2.07% and 1.99% as the top's share at the partitions' cells, at 156.5 mW; sign-off's figure, with each partition as one macro: 4.77% on VDD | r07 (dbdc650); r18 (22606ae) | met by `make ir-flat`; sign-off's figure open as a tool row |
| Mutants | 26 of 30, 14 of 20 | top 28 and 20, partition 26 and 18 | CI at 12f90e7, r07 (dbdc650) | met |
| Coverage | 90% lines and branches | top 99.35% and 98.96%, partition 98.92% and 98.57% | signoff coverage in CI at 3cc0f36 and fdfb939 | met |
| Synthesized size | 1.5 x the planned cells | partition 28,780 of 72,000, top 36,623 of 45,000 | signoff size at d5736a0 | met |
| Cells as placed | about 111,000 | partition 30,320 routed; top 44,108 routed; 4 x 30,320 + 44,108 = 165,388 | r07 (dbdc650), own figures on the r18 (22606ae) final database | over the estimate at LANES = 3, the nearer size |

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
| `make farm-eco` | the ECO on the routed top: twin swaps for setup and hold (same footprint, every wire kept), then two rounds of the wire ECO, which repairs slew, setup and hold with new cells (the nets it changes estimated at twice the platform's wire resistance), moves its new cells 0.5 um clear of the M5 supply straps and 54 nm clear of the clock nets' wires on M1 to M2 where free sites allow, and routes only the nets it changed with every other wire held as fixed shapes, its first pass on the router's whole schedule of 64 iterations (a first round whose third pass leaves only violations against a partition's abstract stands, with warning FLW-0955, for sign-off to judge; a second round whose route is not clean after three passes is dropped, and the first round's database stands, with warning FLW-0944), then twin swaps again; the partitions' clock-to-output arcs take an early derate from their earliest arrivals (`ec_cluster_CORNER_outputs.txt`); the final database, DEF, netlist and GDS are written again |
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
