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
and their own flows, and CI runs the function and placement checks of both
(`make ci`: 11 passed, 0 failed in 21 minutes from a clean clone with an
empty HOME at commit fdfb939, with a `make signoff` running beside it; its
coverage lines read `PASS  coverage     3 of 3 items passed, 71 s` on the
top and `... 102 s` on the partition). RTL is frozen at commit d5736a0 (see below).

The partition `ec_cluster` is routed and signed off. Rebuilt from an empty
build folder (r11), `signoff run signoff/ec_cluster.toml` ends in `SIGNOFF
PASS ec_cluster: 28 passed`, again with signoff 1.6d at r13 and in `make
signoff` at r18 (27 passed, the lock check not applicable in that clone)
and at r20 (28 passed, with the die-area goal of the current limits),
and, routed again on this build machine, in r21b at 9105ab4 (28 passed),
and its record check finds every figure of `runs/signoff.csv` again (first
signed off in r07). Its final views for the
top are timed with sign-off's own extraction of the final database, one
corner a session (r11).

The top `ec_farm` is routed and not signed off: two checks stay open. Its
detailed route had stalled in the spine (r10 to r12); the top's placement
now spreads the cells again after repair, and the router ends with zero
violations (r13). The ECO stage (`make farm-eco`) then works on the routed
database in three steps. It swaps cells for twins of the same footprint,
which keeps every wire (r14). It adds the slew and hold buffers that no
swap can replace, and routes only the nets that it changed: every other
net is held for the router as fixed shapes and keeps its wires exactly
(r15). A second round repairs the slew that the first round's route left,
where it left any (since r19). Last, it swaps twins again for the timing
that the new wires changed.

The last `make signoff` that ran to its end did so from a clean clone at commit 22606ae,
with an empty HOME (r18, 23:48 to 03:14; the stages whose inputs had not
changed came from the build folder by their content stamps: those of r16d
and r17, and the ECO stage's twin swaps from a first start at 3f0a210). It ended with make's error status, since the top's sign-off is
not a pass and flat timing has a miss:

- `signoff run signoff/ec_cluster.toml`: `SIGNOFF PASS ec_cluster: 27
  passed`.
- `signoff run signoff/ec_farm.toml -j 8`: `SIGNOFF OPEN ec_farm (not
  signed off): 27 passed; open: ir, electrical`. Slack, routing, drc
  (0 violations), lvs and the record pass. Setup +9.2 ps at SS and hold
  +1.4 ps at FF (+18.9 ps SS, +9.6 ps TT), met at every corner in func and
  shift, with TNS 0.
- electrical (open): 68 pins over the 320 ps slew limit at SS, 71 at TT
  and 136 at FF (r17a: 91, 93 and 182). They lie on nets that the wire
  ECO's first round routed again past its new cells. Its second round,
  which repairs them on the first round's routed extraction, has not ended
  its route on any build. On r18 its three passes left 2, 6 and 7
  violations, in the spine rows beside an M5 strap's via-stack pads and
  where the spine meets the north band. So the stage kept the first
  round's routed database, as it now does in that case (commit 3f0a210,
  warning FLW-0944). Since commit 22606ae the ECO moves its new cells
  0.5 um clear of the M5 straps. On the same database, that took round
  two's first pass from 14 violations to 4 (r18a), but not to zero.
- ir (open, a 'tool:' row): 4.77% on VDD against the top's 2.5%, at
  156.5 mW. Sign-off's analysis puts each partition's whole power on one
  node at the middle of each of its supply pin straps. `make ir-flat`,
  which joins the partitions' cells, SRAMs and grids into the top, stands
  in for it and passes on r18: 0.95% at the top's cells, 2.22% at any cell
  against 3%, and 2.07% as the top's share at the partitions' cells.
- Flat timing across both levels (`make flat-timing` on sign-off's
  netlists and SPEF): 85 of 88 rows pass. Setup +10.4 ps at SS. Hold +1.0
  ps at SS and -2.8 ps at FF (TNS -3.9 ps), on one segment, the se
  bitstream from partition output to spine row (r17a: -5.4 ps on four).
  Flat timing now has a TT corner too (commit 1ddbf9a): on r18's netlists
  and SPEF it reads setup +180.4 ps and hold +6.6 ps at TT, every segment
  met there, 89 of 92 rows (s19).
  A partition's view has one clock-to-output arc an output, from its
  latest path, and the top's global derate scales it again (r17), so
  sign-off's hold on paths out of a partition is optimistic by the spread
  of the partition's paths (14 to 24 ps at FF, r16). The ECO times those
  arcs with an early derate from the partition's earliest arrivals
  (0.855), and with its 5 ps hold margin this leaves that path 2.8 ps
  short.
- The project's own checks on the final databases pass: lane latencies
  of 5 (bin word), 4 (credit) and 5 (bitstream) cycles on all 12 lanes
  (42 passed), the four-state reset simulation (50 passed), the shift of
  all 16 scan chains (40 passed), and the layout figures (34 passed).
- The hand-off views were written (`build/handoff`); see
  `handoff_views` in `signoff/pending`.

Since r18 the wire ECO has changed at the causes of both misses (records
r19 and r20):

- Its repair times the nets that it changes by their placement estimate,
  which left out the vias of the routed nets: r18's slew misses lay on
  nets that it had sized so (0.29 to 0.44 of sign-off's slew), and on
  scratch run s19c it read the skid buffer's worst path at +3.5 ps of
  setup where the routed database read -58.3 ps. The estimate now takes
  twice the platform's signal wire resistance (commit d13117b); the nets of
  more than 16 loads that the repair made or changed are repaired again to
  30% of the slew limit (06a83df).
- The first round repairs slew at a 25% margin, then setup by the
  resizer's moves, then hold (d13117b); the second round, on the first
  round's routed extraction, at 10% (c716542).
- New and resized cells keep clear of the clock nets' wires on M1 to M2
  as well as of the M5 straps, so that the route takes up a clock net only
  beside a cell left in a keep-out for want of free sites (d13117b,
  6d45371).
- The 768 registers that partition outputs feed take 8 ps more hold
  uncertainty in both ECO stages (06a83df).
- Both ECO stages read the extraction before the constraints, so that the
  port budgets' reference register is chosen on extracted clock arrivals,
  as sign-off chooses it (7be96fe): read before it, the SDC took a register
  40.5 ps earlier than sign-off's, and the flow read the `bs_tready` input
  path at +36.9 ps of setup where sign-off read -3.7 ps (s20e). No build
  has run this change yet.

No `make signoff` has yet run these changes to its end. r19 (06a83df) was
stopped in its first round's second route pass. r20, `make signoff` at
6d45371 from 11:39, signed off the partition again (`SIGNOFF PASS
ec_cluster: 28 passed`). Its first round's route left 44 violations after
its first pass (11:54 to 13:12), 25 of them beside the spine's strap
column, where 32 of the round's repeaters found no free site outside the
keep-outs; its second pass read 1,039 at iteration 5, and the build was
stopped there at 13:53, hours short of sign-off.
On the first pass's database, sign-off's electrical and slack checks (run
with `--only`) read no pin over the slew limit at SS or TT and 7 at FF
(324.4 ps at worst, on scan-enable nets), setup -40.8 ps at SS and hold
-8.4 ps at FF. The last twin swaps, run on that database in a scratch copy
(s20), took them to setup -0.3 ps at SS (one input-port path,
`bs_tready` to a skid entry's clock gate) and hold +0.1 ps at FF, by the
same sign-off checks. The hold miss before the swaps is a cfg_clk to clk
path whose clk side read 33.7 ps more at FF after the route, in the clock
root's stages, whose wires the route had not changed.

Since commit d299dcf a cell that finds no free site outside the keep-outs
takes the nearest one clear of the straps themselves and of the clock
wires. Round one with it on r20's input (scratch s20e) left 8 cells on a
strap or clock wire in place of 32, and its first route pass 22
violations in place of 44, 17 of them still at the strap column. With the
last twin swaps its database read no pin over the slew limit at any
corner, setup -3.7 ps at SS (the `bs_tready` input path) and hold -1.9 ps
at FF (7 endpoints in `u_config`), by sign-off's electrical and slack
checks. Open there: the route at the strap column, and those last few
picoseconds of setup and hold.

r21, `make signoff` from an empty build folder at commit ee4d7e3 on this
build machine, stopped in the partition's detailed route. One violation
(Lef58EolKeepOut on M4 in lane 1, beside the pin of an SRAM output that
nothing reads) stayed from iteration 12 to the last of the 50 that the
stage allowed, where r11, with the same stage inputs, ended with none. The
router's whole schedule of 64 iterations clears it at iteration 53 (s21d),
and the stage runs that schedule since commit 9105ab4. r21b, `make
signoff` at that commit from 02:26, routed the partition clean at
iteration 53 and signed it off again (`SIGNOFF PASS ec_cluster: 28
passed`, setup +27.7 ps at SS and hold +1.6 ps at FF, 186,901 um of wire);
the top's flow was in its tree stage at this page's commit, so no sign-off
run has judged the committed top since r20. The constraints of commit
ee4d7e3 give the flow's stages the same setup and hold required times as
before (r21). The hand-off SDCs of commit 0af3931 were written and checked
on CI's placed top and on s21d's final partition, where they gave the same
worst slacks as the flow's SDC in `func` at SS and FF (s21e, record r21),
not yet in a `make signoff`.

Each open item stands in `signoff/pending` with its figure. The testbench's
known weaknesses (what the ports cannot show, and the mutants that survive
for that reason) are the `bench_*` rows of `signoff/pending`; there is no
separate `tb/pending`. Records r06 to r21 trace the back end; the
picture at the top of this page is r18's final layout.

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
| Core clock, func, SS, 5% OCV | 1.25 ns | partition signed off: setup +30.3 ps SS, hold +0.6 ps FF; top as `make signoff` built it, sign-off's extraction: setup +9.2 ps SS, hold +1.4 ps FF (+18.9 ps SS, +9.6 ps TT), met at every corner in func and shift, TNS 0 (r17a: +6.1 ps, +4.2 ps); r20's wire ECO, first round after its first route pass: setup -40.8 ps SS, hold -8.4 ps FF, and with the last twin swaps (scratch s20) -0.3 ps and +0.1 ps | r07 (dbdc650); r18 (`make signoff` at 22606ae); r20 (6d45371), sign-off with `--only electrical,slack` | met at both levels by sign-off; flat hold open (below) |
| AXI4-Lite clock | 2.5 ns, edge-aligned | tree stage: cfg_clk registers' mean 787.1 ps against 772.0 ps for clk in the north band (25 delay buffers at the cfg_clk root); final top: 99 cfg_clk port registers 755.2 to 760.6 ps at SS, placement estimate of the top's wires; sign-off's slack met | r13 tree stage (8d2209b), own figures and sign-off's slack on r18 (22606ae) | met |
| Flat timing across levels | slack not negative | r18 top and partition, sign-off's netlists and SPEF: 85 of 88 rows pass; func setup +10.4 ps SS, hold +1.0 ps SS and -2.8 ps FF (TNS -3.9 ps), on the se bitstream from partition output to spine row; every segment meets setup (r17a: hold -5.4 ps FF on four segments); with TT added, 89 of 92, TT setup +180.4 ps and hold +6.6 ps | `make flat-timing` in `make signoff`, r18 (22606ae); TT: s19 at 1ddbf9a on r18's netlists and SPEF | setup met; hold open |
| Slew, every pin of the top | 320 ps at every corner | 68 pins over at SS, 71 at TT, 136 at FF (worst u_xbar_nw/_1224_/B1, 356 to 374 ps); partition met; r19's wire ECO, first round after its first route pass, before the last twin swaps: 23, 21 and 69; r20's: none, none and 7 (324.4 ps at worst) | sign-off's electrical check, r18 (22606ae); r19 (06a83df, stopped) and r20 (6d45371, first round's first route pass), sign-off with `--only electrical,slack` | open (`ec_farm:electrical` in `signoff/pending`) |
| Sign-off of each level | `SIGNOFF PASS` | partition `SIGNOFF PASS`, 27 passed (28 at r20, with the die-area goal of the current limits, and at r21b, routed again on this build machine: setup +27.7 ps SS, hold +1.6 ps FF); top `SIGNOFF OPEN`, 27 passed, open ir and electrical; DRC 0 and LVS clean at both levels | `make signoff`, r18 (22606ae); partition also r20 (6d45371) and r21b (9105ab4) | partition closed; top open |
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
| `make farm-cts`, `make farm-repair`, `make farm-global-route`, `make farm-route` | top through its clock tree, repair on its first global route, a global route of the repaired top in a session of its own, and detailed route with its GDS; violations that the detailed route leaves go to the ECO route's later passes |
| `make farm-eco` | the ECO on the routed top: twin swaps for setup and hold (same footprint, every wire kept), then two rounds of the wire ECO, which repairs slew, setup and hold with new cells (the nets it changes estimated at twice the platform's wire resistance), moves its new cells 0.5 um clear of the M5 supply straps and 54 nm clear of the clock nets' wires on M1 to M2 where free sites allow, and routes only the nets it changed with every other wire held as fixed shapes (a second round whose route is not clean after three passes is dropped, and the first round's database stands, with warning FLW-0944), then twin swaps again; the partitions' clock-to-output arcs take an early derate from their earliest arrivals (`ec_cluster_CORNER_outputs.txt`); the final database, DEF, netlist and GDS are written again |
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
