..
   ===========================================================================
   r22_farm_release.rst  The top's route and wire ECO on this build
   machine, and the ECO's leftover violations against a partition's abstract
   ===========================================================================

======================================================
R22 the top's route and wire ECO on this build machine
======================================================

r21b signed the partition off on this build machine and left the top's
flow in its tree stage. This record follows ``make signoff`` on from there,
with four changes to the top's route and wire ECO made during the run, and
the runs beside it.

Runs:

- r22: ``make -j2 signoff`` in r21's clean clone, run with only PATH, an
  empty HOME, FLOW_HOME and PYTHON_EXE set, its build folder r21b's, from
  04:08 at 9e6152f. The clone was brought to 12d24a5 (twelve routing
  threads) at 04:11 and to 744e2a4 (the route stage's slew margin) at
  04:12, while the top's tree stage ran and before the stages that those
  commits change had started, and to cc3cf22 (the ECO's first route pass
  on the router's whole schedule) at 06:10, before the ECO stage. The
  partition's stages came from the build folder by their content stamps;
  its sign-off ran again. The run stopped at 07:37 in the wire ECO, whose
  first round's three route passes each left one violation.
- r22b: the same clone brought to ad77a2c, ``make -j2 signoff`` again from
  07:41; only the wire ECO's stage ran again, its inputs having changed.
- s22: the route stage's repair and global route steps at 12d24a5 (slew
  repaired to the limit itself) on r22's tree database, in a scratch
  folder beside r22, for comparison.
- s22ir: ``signoff run signoff/ec_farm.toml --only power,ir`` (own --out)
  in a scratch clone on r22's routed top before the ECO (``6_route.odb``),
  with r22's partition sign-off report.
- s22x: a scratch copy of r22's build folder at 07:39, continued by hand
  from the first round's third route pass: that pass's database taken as
  the round's route, the round's extraction and final step, then the last
  twin swaps, then ``signoff run signoff/ec_farm.toml --only
  drc,lvs,electrical,slack,routing`` (own --out). The second round was not
  run.
- CI at 744e2a4 from a clean clone with an empty HOME (``.ci/run``),
  niced, beside r22's detailed route: 11 passed, 0 failed in 1,649 s;
  coverage lines ``PASS  coverage     3 of 3 items passed, 98 s`` (top)
  and ``... 180 s`` (partition).

Figures come from the stage logs and reports named with each.

The partition
=============

r22's partition sign-off, on r21b's final database: ``SIGNOFF PASS
ec_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``, setup +27.7 ps at SS, hold +1.6 ps at FF, 186,901 um of
wire, 34.90 mW, as in r21b.

The route stage's slew margin (744e2a4)
=======================================

The route stage repaired slew on its first global route to the limit
itself, and the wire ECO's first round then found hundreds of nets over the
limit on the routed extraction (r18: 184 at a 10% margin; r20: 367 at 25%).
744e2a4 gives that repair the ECO's 25% margin. On r22's tree database:

======================================= ================ ================
Route stage, repair and global route    s22 (at limit)   r22 (25%)
======================================= ================ ================
Slew violations found by repair         22               173
Buffers inserted, nets                  29 in 22         229 in 133
Cells resized                           0                42
Hold buffers                            157              155
Design area after repair (um2)          62,057           62,091
Global route overflow                   0                0
Setup at global route (ps)              +2.0             -12.7
Hold at global route (ps)               -1.4             +2.2
Pins over the slew limit there          21               0
======================================= ================ ================

s22's 21 pins lie in ``u_merge/u_skid``; r22's worst setup paths end at
the skid buffer's outputs (``bs_tid[3]``, ``bs_tkeep[1]`` to ``[13]``).

The top's detailed route
========================

On twelve threads (12d24a5), 04:46 to 06:26 (1 h 35 min in the router),
peak 22.9 GB: 25,454 violations after iteration 0, then 5,590, 4,456, 390,
67, 3, 3 and 0 at iteration 7; 397,635 um of wire and 509,822 vias. The
router used about four cores through most of the run (390% in ``top``
during iteration 2).

The ECO stage (twin swaps)
==========================

``6_eco.log``: setup -33.3 ps and hold -20.9 ps before (flow margins), 45
setup endpoints, 7 cells swapped for setup; hold rounds with 502, 221 and
211 endpoints under 5 ps, 427 cells to R twins; 434 cells swapped in all;
setup +19.0 ps and hold -18.1 ps after.

The wire ECO, round one
=======================

Repair (``6_eco_wires1_repair.log``): at the 25% margin 241 slew
violations, 345 buffers in 220 nets and 67 resized cells; 30 nets of more
than 16 loads repaired again, 32 buffers in 23 nets; no setup endpoint to
repair; 214 hold endpoints, 215 hold buffers; 592 new and 67 resized cells
(r20: 823 and 140). 376 of the 659 cells to place stood in the keep-outs;
358 were moved out, 15 beside a strap, and 3 stayed on a strap or clock
wire (``wire16589``, ``wire16508``, ``wire16505``, BUFx16f in the spine).
1,131 nets to route and 1,983 released over the new and moved cells (3
clock nets), 3,114 in all.

Route pass 1 (cc3cf22: up to 64 iterations), 42 min 34 s in the router:

::

    iteration  0 13,320    4  750     8  139    12  31 (guide tiles)
               1  6,254    5  388     9  106    14   5 (stubborn tiles)
               2  5,570    6  248    10   72    21   2
               3  1,792    7  167    11   37    32   1, to the last

The one violation left, and those of passes 2 and 3 (2 um windows, 79 and
77 nets, each ending at 1 from about its fifth iteration):

======= ============================================ ===========================
Pass    Sources                                      Box on M3 (um)
======= ============================================ ===========================
1       ``u_cluster_nw``, ``steer_word[57]``         (98.496, 301.289) to
                                                     (98.514, 301.306)
2       ``u_cluster_nw``, ``spine_status_busy[6]``   (88.092, 301.289) to
                                                     (88.110, 301.306)
3       ``u_cluster_nw``, ``u_credit/net16544``      (91.188, 301.289) to
                                                     (91.206, 301.306)
======= ============================================ ===========================

Each is a Metal Spacing on M3 between a top net and the obstruction of
``u_cluster_nw``'s abstract, at the partition's north edge: the abstract
(``write_abstract_lef -bloat_occupied_layers``) covers M1 to M5 from
0.043 to 130.649 um of the partition's 130.68 um height, so its top edge
lies at y 301.289 um in the top. ``u_credit/net16544`` runs from a new
repeater in the spine (``u_credit/wire16550`` at (110.4, 203.9) um) to
four loads at x 112.8 to 116.8 um in the north band, and was routed west
over the partition to x 91.2 um. r14's full route again of the top had
left its one violation of the same kind (``steer_word[37]`` against the
same partition's obstruction at (100.44, 301.29) um).

The stage failed there (07:37), and r22 with it.

A route left against a partition's abstract (ad77a2c)
=====================================================

The marker lies against the abstract, which stands in for the partition's
own shapes; sign-off's drc reads the merged layout, with the partition's
GDS in place of its abstract. ad77a2c lets the first round's route stand
when its third pass leaves only violations whose sources name a partition
instance (``flow/ec_farm/abstract_markers.py``), with warning FLW-0955 and
``6_eco_wires1_route_left.txt``; any other violation still fails the
stage. The script's cases (``tests/cases/route_markers``) and their tests
run in CI. The script passed r22's third-pass report and failed a report
with a short between two nets, one without a box, an empty one and a
missing one; with its test of the sources disabled, two of the six tests
failed.

r22's route continued by hand (s22x)
====================================

s22x took r22's third-pass database as the first round's route, as
ad77a2c's stage does, and ran the round's extraction and final step
(``6_eco_wires1_final.log``): setup +16.9 ps and hold -9.8 ps (flow
margins), 1 pin over the slew limit, so the stage would run its second
round. s22x did not run it, and went on to the last twin swaps
(``6_eco_final.log``): hold rounds with 204, 59 and 57 endpoints under 5
ps, 186 cells swapped, setup +16.9 ps and hold -0.5 ps after (flow
margins). ``signoff run signoff/ec_farm.toml --only
drc,lvs,electrical,slack,routing -j 8`` (own --out) on its final database,
07:52 to 08:30:

::

    OPEN  electrical   11 of 13 items passed, 343 s
            fail slew/func/SS: 1 pins over; worst u_row_north/_0955_/A 0.3702 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 346 s
            fail hold/func/FF: -0.000343 ns (at least 0), u_config/lane_map_q[19]$_SDFFE_PN0P_/QN to u_config/active_map[19]$_SDFFE_PN0P_/D; 2 of 18167 endpoints miss, by 0.000483 ns in all
    PASS  lvs          7 of 7 items passed, 593 s
    FAIL  routing      5 of 6 items passed, 691 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_cluster_nw and u_credit/net16544 at 91.197 301.298 um
    PASS  drc          3 of 3 items passed, 2256 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    figures: wire_length_um=4.045e+05 period_ns=1.25 setup_slack_ns=0.017696 hold_slack_ns=-0.000343

The shift mode read the same slew and hold items. Sign-off's routing check
reads the partition's abstract as the router does, and fails on the
marker; its drc, on the merged layout, passed on the windows it drew.

The marker's shapes (own probe of s22x's final database): the net comes
down from M6 over the partition (y 301.248 to 301.280 um) through M5 and
M4 to an M3 segment at x 91.197 um, and a V2 via at (91.197, 301.320) um
onto an M2 wire along the first M2 track above the partition (y 301.311
to 301.329 um) to x 104.6 um. The via's M3 pad ends at y 301.306 um, 17
nm above the obstruction. The partition's final database (own probe) has
signal wires within 200 nm of its north edge on M2 (5 shapes), M3 (12)
and M4 (1), up to 130.644 um, all at x 30.2 to 37.3 um, and its M5 pins
end at 130.536 um: at x 88 to 99 um nothing of the partition lies near
the edge. An abstract whose obstructions follow the partition's shapes
there would remove the marker's cause, but it is an input of every top
stage from the floorplan on, and no build has run one.


r22b
====

r22b ran the wire ECO's stage again at ad77a2c from 07:41. Its first
round's first route pass read the same counts as r22's, iteration by
iteration (13,320 at 0 to 1 at 13), as a run at a fixed thread count
should.

Its three passes left the same one marker each as r22's (pass 3:
``u_credit/net16544`` against ``u_cluster_nw`` at (91.188, 301.289) um),
and the round's route stood with warning FLW-0955. The round's final step
read setup +16.9 ps and hold -9.8 ps (flow margins) and 1 pin over the
slew limit, so the second round ran (09:07 to 09:18,
``6_eco_wires2_repair.log``): at the 10% margin 2 + 2 buffers, 4 new
cells, 6 nets to route and 28 released over them, 34 in all; its first
route pass went 133, 21, 13, 12, 12 and 0 violations, clean. Its final
step read setup +16.9 ps, hold -9.8 ps and no pin over the slew limit, and
its database became ``6_eco_wires.odb`` (the first time a second round
routed clean in a ``make signoff``). The second round does not route the
first round's marker again, which stayed. The last twin swaps
(``6_eco_final.log``): hold rounds with 204, 60 and 58 endpoints under 5
ps, 186 cells swapped, setup +16.9 ps and hold -0.5 ps after (flow
margins).

Sign-off of the top (``build/signoff/ec_farm``, read from the clone's
``signoff/pending`` as of 5731c8b's parent commits, so without the rows
that 13e0bb5 added)::

    FAIL  electrical   13 of 14 items passed, 137 s
            fail pending/*: nothing fails under the pending row ec_farm:electrical: remove the row
    FAIL  slack        34 of 36 items passed, 140 s
            fail hold/func/FF: -0.000334 ns (at least 0), u_config/lane_map_q[19]$_SDFFE_PN0P_/QN to u_config/active_map[19]$_SDFFE_PN0P_/D; 2 of 18167 endpoints miss, by 0.000464 ns in all
            fail hold/shift/FF: (the same)
    OPEN  ir           0 of 2 items passed, 550 s
            fail drop/VDD: 4.7719 % (at most 2.5), 33.4 mV at u_cluster_nw (52.111, 235.98) [open: tool: ...]
            fail drop/VSS: 4.35 % (at most 2.5), 30.5 mV at u_cluster_ne (166.923, 235.98) [open: tool: ...]
    FAIL  routing      5 of 6 items passed, 763 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: inst:u_cluster_nw and u_credit/net16544 at 91.197 301.298 um
    PASS  drc          3 of 3 items passed, 1941 s
    figures: ... power_mw=156.59 ... setup_slack_ns=0.018483 hold_slack_ns=-0.000334
    SIGNOFF FAIL ec_farm (not signed off): 25 passed; failed: routing, slack, electrical; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

So slew was met at every corner in func and shift; lvs, drc, equiv,
power, gatesim, mutants, coverage and the record passed. The hold miss:
``lane_map_q[19]`` (cfg_clk, an R register) through ``u_config/_7186_``
(NAND2x1, R) and ``_7187_`` (OA211x2, R) to ``active_map[19]`` (clk, an L
register), slack -0.3 ps; the second endpoint is ``active_map[22]``,
-0.1 ps. No cell on the path has a slower twin, so the twin swaps could not
mend it.

Flat timing (``make flat-timing``): 90 of 92 rows pass; func setup +19.6
ps at SS, +197.3 ps at TT and +260.9 ps at FF; hold +7.6 ps at SS, +6.9 ps
at TT and -0.3 ps at FF (TNS -0.5 ps, the same two endpoints), the same in
shift; every spine segment passes. ``make ir-flat``: 6 passed (2.22% VDD
and 2.18% VSS at any cell, at 156.59 mW). Own figures 34 passed, lane
latencies 42 passed, four-state reset simulation of the netlists 50
passed, shift of the 16 scan chains 40 passed. ``make handoff`` wrote
both levels' views and the standalone SDCs of each mode from the final
databases, and their check passed: 6 of 6 for the partition (no variable
read, loads alone, hold from ``scan_en`` to ``clk`` at the launch edge) and
8 of 8 for the top (the same, and hold from ``scan_en`` to ``cfg_clk`` at
the launch edge). make then stopped with the sign-off's error status.
