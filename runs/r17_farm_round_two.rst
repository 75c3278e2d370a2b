..
   ===========================================================================
   r17_farm_round_two.rst  The clean build's second wire-ECO round, and the
   first sign-off of a database made with the derate
   ===========================================================================

==============================================================
R17 Round two of the clean build, and sign-off after round one
==============================================================

Run r16d, the build from an empty folder, had reached the third route pass
of its second wire-ECO round when the machine stopped. This record takes
that round on, and signs off in part a copy of the build's database after
its first round, with the last twin swaps applied, to test the fill of the
moved cells' sites (commit f514baf) and the partitions' early derate
(commit 0dfb432) before the whole stage ends.

Figures come from the stage logs and reports named with each. r17 is the
clean build (its clone at commit c5e4d6a, whose stage inputs are those of
c878a5b); r17a is a scratch copy of its database, worked on by hand with
the committed scripts.

Round two's route passes (r17)
==============================

Pass 3 ran again from pass 2's database, with the recipe's command
(``6_eco_wires2_route_pass3.log``): the 3 nets that pass 2's two
violations name and 569 near them, 572 nets in all. It repeated the
stopped run's counts (221 at iteration 7, 189 at 8) and ended at iteration
20 with 8 violations: 4,247 at iteration 0, 66 at 10, 54 at 11 and 12, 22
from 13 to 15, 12 at 16, 16 at 17 and 18, 9 at 19.

============================================ =================================
Violation                                    Where
============================================ =================================
3 M3 spacing, 3 to 15 nm wide                against the VSS and VDD pads of the
                                             M2-to-M5 via stacks at x 108.345
                                             and 108.537 um (y 231.6, 232.5 and
                                             287.8 um)
4 M3 shorts and 1 M2 short                   north spine rows, x 108.7 to 111.0
                                             um, y 196 to 288 um, between
                                             crossbar nets
============================================ =================================

The via-stack pads stand every 0.54 um along each M5 strap (VSS 108.255 to
108.345 um, VDD 108.447 to 108.537 um, 34 nm tall), and a signal wire on
the M3 track beside them meets the spacing rule only between pads. One of
the three nets that run there, ``u_credit/net9698``, is a 115 um net along
the spine (from ``u_credit/wire9705`` at y 188.7 um to pins at y 302 to 304
um). Own probe of the pass-3 database in OpenROAD's Python, not committed.
r16a's pass 1 had 25 such slivers; the full detailed route of the top
(r13, r16d) had none, since there every wire near the pads could move.

The stage allows three passes, so the committed recipe fails here. Pass 4
ran by hand with the same command (the 12 nets named and 1,326 near them,
1,338 in all): 5,738 violations at iteration 0, 102 at 7, 44 at 11, 11 at
15 and 16, 29 at 17 and 24 at 20, where it ended and failed
(``6_eco_wires2_route_pass4.log``); its report puts 17 of the 24 within
1.5 um of (108.9, 305.5) um, where the spine meets the north band, among
``u_credit`` nets, nets of ECO buffers and the clock (an M5 short on
``clk``, an M7 spacing on a clock delay net).

The same pass on a copy of the pass-3 database, with 40 iterations in a
scratch copy of ``eco_route.py``, repeated those counts to iteration 20 and
went on: 9 at 22, 5 at 23 and 24, 6 from 27 to 31, 5 at 32, then 38 at 33
(a stubborn-tiles iteration), 18 at 34 and 35 and 9 at 36. It was stopped in iteration
37, whose last tile had run for over ten minutes. More iterations do not
end this pass either.

Sign-off after round one (r17a)
===============================

A scratch copy of the project at commit c5e4d6a, its build folder holding
r17's ``6_eco_wires1.odb`` (round one, routed clean) and ``1_2_yosys.v``,
and r17's partition through a link. The last twin swaps ran there with the
stage's three commands (``eco.tcl`` steps extract, repair and apply, from
``6_eco_wires1.odb``): setup -34.2 ps and hold -4.9 ps before, with the
flow's margins, 57 cells swapped (49 for hold in the first round, none in
the second), setup +19.5 ps and hold -4.9 ps after. Then ``signoff run
signoff/ec_farm.toml --only parasitics,slack,electrical,lvs,routing -j 2``
with its own --out:

============ ======= ================================================================
Check        Result  Figures
============ ======= ================================================================
lvs          fail    7 of 8 items; the one that fails is the pending row for
                     the n-well, since nothing fails under it: every n-well
                     reaches a tap
slack        pass    36 of 36; setup +6.1 ps at SS, hold +4.2 ps at FF (+19.1 ps
                     SS, +9.9 ps TT), the same in shift
routing      pass    6 of 6
parasitics   pass    3 of 3
electrical   open    slew over 320 ps on 91 pins at SS (worst u_queue/_06223_/B,
                     443 ps), 93 at TT and 182 at FF (worst the scan enables of
                     u_queue/u_record_fifo entry 8, 415 ps), in func and shift
============ ======= ================================================================

The run ended ``SIGNOFF FAIL ec_farm (not signed off): 3 passed; failed:
lvs; open: electrical``, the other checks not run.

Of the 91 pins over the limit in sign-off's SS report, 32 are scan-enable
and gate pins of ``u_queue/u_record_fifo`` (9 of them in entry 8), 7 more
are in ``u_queue``, 25 in ``u_xbar_nw``, 18 in ``u_row_north`` and 4 in
``u_xbar_ne``; at FF, of 182, 53 are in ``u_queue`` (33 of them in the
record FIFO), 33 in ``u_row_north``, 32 in ``u_xbar_nw`` and 30 in
``u_config`` (own count of ``timing/func/CORNER/max_slew.rpt``). These are the misses that round two
exists for: its repair step found 41 nets over the limit on round one's
routed extraction (``6_eco_wires2_repair.log``, RSZ-0034, a count of nets
where sign-off counts pins) and added 33 buffers.

``make flat-timing`` on that sign-off run's netlist and SPEF and the
partition's: 80 of 88 rows pass.

=========== ========== ========== ==========
Mode        Setup WNS  Hold WNS   Hold TNS
=========== ========== ========== ==========
func SS     +13.5 ps   -3.9 ps    -4.4 ps
func FF     +245.5 ps  -5.4 ps    -10.7 ps
=========== ========== ========== ==========

shift reads the same hold. The four segments that fail are paths out of the
partitions: the nw bitstream (-0.3 ps at SS), the se bitstream (-5.4 ps at
FF), and the drain status of nw (-3.9 ps at SS) and ne (-0.2 ps at SS).
r15a, with a 20 ps margin in place of the derate, read -8.7 ps at SS and
-2.1 ps at FF. The derate of 0.855 with the ECO's 5 ps hold margin leaves
these paths up to 5.4 ps short in flat timing, at FF. The sign-off
command's notes on closing (``signoff help closing``) report hold inside a
block 4 to 6 ps worse in flat timing than alone on another design.

Where the slew misses come from
===============================

Own probes in OpenROAD on r17's databases (not committed): the flow's
Liberty at both corners, the top's SDC, and the stage's own extraction
read for both, counted with ``report_check_types -max_slew -violators`` per
corner. On r17a's database this count equals sign-off's (91 pins at SS,
183 against sign-off's 182 at FF).

================================= ============= =============
Database                          Pins over, SS Pins over, FF
================================= ============= =============
before round one (``6_eco.odb``)  385           165
after round one                   91            183
================================= ============= =============

After round one the pins over the limit lie on 12 nets at SS and 10 at FF,
most of them driven by buffers that round one added:

=========================== ================= ===== ==========
Net                         Driver            Loads Wire (um)
=========================== ================= ===== ==========
``net16448``                BUFx24, new       67    70.4
``net16222``                BUFx16f, new      54    101.1
``u_queue/net16241``        BUFx16f, new      93    174.2
``u_queue/net16255``        BUFx2, new        1     189.4
``u_config/net10374``       BUFx24, route     108   134.0
``u_xbar_nw/_0207_``        AND2x4            64    156.0
=========================== ================= ===== ==========

Every repair step of the wire ECO logs ``EST-0027 no estimated parasitics.
Using wire load models``: the step reads the extraction for timing, but the
resizer has no estimate for the nets that it creates or changes, and sizes
and places its buffers as if their wires had neither resistance nor
capacitance. Round one of r17 found 184 nets over the limit and added 234
buffers; those buffers then drive the routed wires above. Estimates of the
same nets, against the extraction (slew at the worst load):

- from placement (``estimate_parasitics -placement``, the platform's wire
  RC): 0.36 to 0.63 of the extracted slew; over 207 nets longer than 40 um,
  the extracted wire capacitance is 1.24 times the estimate;
- from the global routes that the routed database still holds
  (``estimate_parasitics -global_routing`` after ``global_route
  -start_incremental``): 0.54 to 0.92, with 1,001 pins that have no route.

Round one with an estimate for the repair (r17b)
================================================

The repair step now calls ``estimate_parasitics -placement`` after the
incremental global route starts and reads the extraction again over it
(``eco_wires.tcl``), so that timing still reads the extracted parasitics of
every net the repair leaves alone, and the resizer estimates the nets that
it changes from their placement instead of taking them as bare pins
(EST-0027 gone from the log).

Run r17b: round one of the stage with that change, in a scratch copy of
the project, from r17's ``6_eco.odb`` (the clean build's input to round
one), steps extract, repair and route pass 1 with the committed commands,
then the extract step on the routed database and the slew count above:

================================ ================= ======================
Figure                           r17 (committed)   r17b (with estimate)
================================ ================= ======================
nets over the slew limit found   184               184
buffers, cells resized           234, 28           267, 28
hold endpoints, cells added      197, 199          197, 199
new cells                        433               466
nets to route in pass 1          2,309             2,670
route pass 1                     2 at iteration 20 0 at iteration 16
pins over the slew limit, SS     91                69
pins over the slew limit, FF     183               178
================================ ================= ======================

The pins over the limit at SS fall by a quarter, and at FF hardly at all.
At FF they lie on 8 nets, 6 of them driven by BUFx24 or BUFx16f over long
spine wires (39, 32 and 30 pins on the three worst). In a session of the
fast corner alone the repair finds 18 nets over the limit and inserts one
buffer, which suggests that once it has changed a net it judges it by the
placement estimate, lighter than the extraction. Scaling the estimate's wire
resistance and capacitance does not close that gap: with the capacitance
times 1.24 (the ratio measured above) and the resistance times 1 to 4, the
estimated slew of four of the ten worst nets stays at 0.40 to 0.48 of the
extracted, while others pass it (own probe, not committed).

Round two went on from there in the same copy, by hand with the recipe's
commands (the final step of round one, then extract, repair and the route
passes of round two). After round one the flow read setup -31.1 ps and
hold -6.4 ps with its margins (r17: -34.2 and -4.9). Round two's repair
found 28 nets over the slew limit (r17: 41) and added 19 buffers (33),
and found 146 endpoints under the hold margin (101): 166 new cells (136)
and 329 nets changed. Its route pass 1 ended at iteration 20 with 14 violations (r17:
27): 11 in the north spine rows (x 107.4 to 111.2 um, y 200 to 222 um),
2 M3 spacing against the VSS pads at x 108.345 um, and one M2 short in
``u_queue/u_record_fifo`` at (45.0, 24.2) um. Pass 2 (18 nets named, 1,121
near them) ended at iteration 20 with 15, all on M2 and M3 at x 107 to 109
um: 13 at y 225 to 228 um in the north spine rows and 2 at y 262 and 268
um, 7 of the 15 against the VSS or VDD pads. Pass 3 was started and stopped at the end of the session. Round two
does not converge with the estimate either; its misses stay in the north
spine rows beside the via-stack pads.

The top's global derate on the partitions' arcs
===============================================

r16 left open whether the top's global derate applies to the partition's
clock-to-output arcs. Own probe in OpenROAD (the build folder's
``6_eco.odb``, the slow Liberty files and the top's SDC, ideal clock, not
committed), through ``u_cluster_nw/drain_data[109]``: the arc's table gives
418.3 ps rising (``report_dcalc``). The path shows 224.1 ps to the output
with the SDC's derates and 203.2 ps with every derate set to 1; the
difference, 20.9 ps, is 5% of the table's 418.3 ps. So the top's late
derate of 1.05 does scale the partition's arcs, which were written from
paths that already carry the partition's own 1.05: setup on the paths out
of the partitions counts the late derate twice, about 21 ps here, which is
pessimistic. Early, the view's arc (latest path) times 0.95 is what the top
reads for hold, as r16 found.

Picture and excerpts
====================

No new picture was drawn: r17a's layout is r16d's after round one
(``runs/ec_farm_r16d_round1.png``, its ``6_final.def`` then) with 57 cells
swapped for twins of the same footprint, and at the whole die neither
r17b's cells nor the spine rows' violations show.

From r17's ``6_eco_wires2_route_pass4.log`` and ``6_eco_wires1_repair.log``,
r17a's sign-off and flat timing, and r17b's ``6_eco_wires1_repair.log`` and
``6_eco_wires1_route_pass1.log``::

  [INFO FLW-0934] ECO route pass 4: the 12 nets that the last pass's violations name
  [INFO FLW-0936] ECO route pass 4: 1326 more nets routed again, whose wires pass within 2 um of the 8 violations
  [INFO FLW-0932] ECO route: 24 violations, 0 nets without wires, 0 held wires changed
  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  FAIL  lvs          7 of 8 items passed, 237 s
          fail pending/*: nothing fails under the pending row ec_farm:lvs: remove the row
  PASS  slack        36 of 36 items passed, 377 s
  figures: wire_length_um=4.0065e+05 period_ns=1.25 setup_slack_ns=0.006099 hold_slack_ns=0.004167
  SIGNOFF FAIL ec_farm (not signed off): 3 passed; failed: lvs; open: electrical; not run: ...
  FAIL  func FF                                 245.5         0.0       -5.4      -10.7
  FAIL  bitstream: partition output -> spine row        se           905.2   1045.4   9655.2   9795.4      9.6     -5.4      9.6     -5.4
  [INFO RSZ-0034] Found 184 slew violations.
  [INFO RSZ-0038] Inserted 267 buffers in 184 nets.
  [INFO FLW-0932] ECO route: 0 violations, 0 nets without wires, 0 held wires changed

Open
====

- Round two of the clean build did not end its route in three passes, nor
  in a fourth of 20 or of 36 iterations. Its violations gather where the
  spine meets the north band and beside the via-stack pads, among nets of
  ECO buffers.
- The wire ECO's repair sized buffers with no estimate of the wires that
  they will drive (EST-0027), and round one's buffers left 91 pins over
  the slew limit at SS and 182 at FF. With the placement estimate (r17b)
  they leave 69 and 178; the estimate stays lighter than the extraction on
  the long spine nets, and the FF misses remain. Round two exists to mend
  them and adds cells in the same crowded spots.
- Round two's own result, the last twin swaps on it, the top's whole
  sign-off and the project's checks have not run on the clean build. The
  clean build's eco_wires stage must run again from ``6_eco.odb`` for the
  estimate (commit 2c0b284).
- Every round's route misses lie in the north spine rows (x 106 to 113 um,
  y 196 to 306 um) and beside the M3 pads of the via stacks under the
  spine's M5 straps, where the ECO places its buffers among held wires.
- Flat timing after round one misses hold by up to 5.4 ps on paths out of
  the partitions.
- Slew at FF exceeds slew at SS on the same pins in sign-off's reports; the
  flow's repair step's own corner-by-corner count was not read.
