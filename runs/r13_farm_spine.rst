..
   ===========================================================================
   r13_farm_spine.rst  The spine's density, the top's detailed route and ECO
   ===========================================================================

==============================================================
R13 The spine's density and the top's detailed route
==============================================================

The r11 and r12 tops stalled in detailed routing, with most violations in
the spine (5,970 of 6,247 after four passes on r11's database). This record
finds where the spine's cells stood, changes the top's placement, and takes
the top through detailed routing.

Where the spine's cells stood
=============================

An own query of cell area by 10 um stretch of the spine (x 104.4 to
114.4 um, rows 9.126 um wide) on the r12 repair database
(``6_1_repair.odb``, commit cf87607) gave 23 to 98% of each stretch's rows,
against 69% for the spine as a whole:

============ ============================================================
y (um)       Cell area in percent of the stretch's rows
============ ============================================================
30 to 70     28, 23, 28, 55
70 to 130    83, 94, 86, 88, 74, 80
130 to 190   73, 79, 80, 65, 52, 34
190 to 270   83, 97, 97, 98, 93, 95, 97, 94
270 to 301   78, 67, 33
============ ============================================================

The detailed-route violations of r11's fourth pass fell in the same
stretches: 1,563 between y 80 and 90, and 1,480 and 798 between y 200 and
220 (own binning of the router's report).

The same query in 20 um stretches, stage by stage on a scratch rerun of
the r12 placement (trial t1, same scripts, profile printed after each
step):

===================== ======================================================
After                 Percent of each 20 um stretch, from y 20 to 300
===================== ======================================================
global placement      10 21 53 72 59 60 59 42 36 67 63 66 61 36 0
repair_design         11 21 56 88 75 72 76 54 54 88 90 88 75 44 1
legalization          10 22 60 85 75 71 76 54 52 90 88 89 77 44 1
===================== ======================================================

The global placer held the spine to about its target density of 0.60.
repair_design then added 2,284 buffers in 940 nets and resized 595 cells
across the top, and placed each new cell on its net, in the stretches
where the spine's cells already stood; the legalizer packs them in place.
The spine grew from 1,304 to 1,575 um2 of cells (53 to 64% of its rows).

The 1,445 buffers in the spine on trial t1's legal placement serve the long
buses of the spine. An own trace of each buffer's chain back to its first
driver and on to its first loads that are no buffers:

==================================== =========
Chain                                Buffers
==================================== =========
``u_row_north`` to ``u_merge``       484
``u_ingress`` to ``u_row_south``     262
``u_ingress`` to both rows           170
``u_row_south`` to ``u_credit``      149
``u_scheduler`` to ``u_queue``       72
others, 35 or fewer each             308
==================================== =========

Trials on the placement
=======================

Each trial reran the top's global placement and legalization in a scratch
folder from the r12 power-grid database (4 threads), with the spine's
profile printed after each step.

t4, ``global_placement -incremental`` after repair.
  The placer found every cell placed and skipped the run (GPL-0156).

t5, repair kept during global placement (``-keep_resize_below_overflow
0.3``).
  The 2,616 buffers that the placer's repair kept had no region; legalized,
  the stretches read 50 to 77%. Cells without a region were what the
  earlier ``-keep_resize_below_overflow 0`` was there to prevent. Dropped.

t6, the new cells unplaced and placed again incrementally.
  The placer stopped at its first iteration (GPL-0304, step length not a
  number). Dropped.

t2 and t3, the channel joined to the spine's region as two more boxes.
  The placer took the region's bounding box, 59,329 um2 over the four
  partitions, as the region (GPL-0015). Stopped.

t7, a second global placement from the cells' positions.
  ``global_placement -skip_initial_place -routability_driven -density
  0.70`` after repair_design, with the target above the spine's 64%. The
  legalized stretches read 52 to 77% and setup stayed met (+1.1 ps,
  placement parasitics). Taken into the flow (commit 8d2209b); the r13
  placement is the same database.

t8, t7 with the channel as two regions of its own.
  After repair, the driving buffer of each net that crosses the channel
  went into a region over the channel rows beside the spine: 448 buffers,
  106 um2. The spine then held 1,480 um2 (60%), its stretches 29 to 72%,
  and legalized setup read -4.9 ps. Carried on in a scratch folder: tree
  stage setup +13.1 ps and hold +3.1 ps with 4,106 hold buffers; repair,
  then a global route with zero overflow after two extra iterations, setup
  -3.5 ps and hold -5.7 ps. Its detailed route (7 threads) left 24,856
  violations after its first pass, against 25,564 for r13 below, and was
  stopped in the second, when the two routes together had left 5 GB of the
  machine's 47 GB free. Not taken into the flow.

A detailed-route probe of t7's legal placement, with no clock tree and no
hold buffers (global route with the flow's adjustments, 8 threads, four
passes), left 20,977, 4,387, 3,964 and 277 violations. The same probe of
r11's database had left 33,896, 12,952, 12,163 and 6,247.

The r13 top
===========

The flow with the second global placement (commit 8d2209b, scripts as at
commit 05eceff for the later steps) was run from the r12 power-grid
database; synthesis, floorplan and grid were unchanged. Slacks of the flow
steps are at the flow's two corners, SS and FF, with the flow's parasitics.

Placement.
  39,987 cells, 6,211 um2. The spine's region holds 1,630 um2 (66%), its
  20 um stretches 52 to 77% from south to north (``region_profile`` in
  ``4_place.log``); the bands 50%. Setup +1.1 ps.

Tree stage.
  Setup +13.6 ps and hold +2.9 ps; 3,932 hold buffers for 3,674 endpoints
  (r12: 3,914). Register mean 731.9 ps at SS, partition pin target
  516.9 ps; cfg_clk 787.1 ps against 772.0 ps for clk in the north band
  after 25 delay buffers; 142 delay buffers ahead of clock gates.

Repair step.
  Its global route read setup -255.8 ps (TNS -19,376 ps) and hold
  -43.9 ps before repair. Repair added 37 buffers for setup and 358 hold
  buffers, and ended at hold +5.0 ps.

Global step.
  Zero overflow after four extra iterations; setup -12.1 ps, hold -4.2 ps.
  The first attempt of this step stopped at its gate with "overflow 4":
  the router had written no congestion report, since none remained, and
  the step counted the four cells of r12's report, left in the folder.
  Each route now deletes its report first (commit 2bf9066), and the step
  passed.

Detailed route.
  Zero violations in 1 h 36 min on 8 threads (peak 21.7 GB); the router's
  counts after each pass were 25,564, 5,423, 4,289, 315, 18, 1, 1 and 0. Wire length
  397,292 um, 506,367 vias. The routed spine's cells, fillers and decaps
  left out, fill 74.5% of its rows, 59 to 85% a stretch (own query of
  ``6_route.odb``).

Sign-off of the routed top
==========================

``signoff run signoff/ec_farm.toml`` (signoff 1.6d, 8 cores) on the route
stage's final database. The first whole run, with the pending list still
describing an unrouted top, failed every check whose pending row no longer
matched a miss, and showed three misses of the configuration: the 16
partition scan inputs that the stitch rewires (macros, and the same item
in equiv and rtl), the response bits ``cfg_bresp[0]`` and ``cfg_rresp[0]``,
always 0, and ``cfg_wdata[31:24]`` and ``cfg_wstrb[3]``, which no writable
register reads at ``LANES`` = 3 (structure). The last two are now listed
under ``[[allow]]`` with their reasons (commit ff6747d), and structure
passes. The scan inputs are items of equiv and rtl, not of the macros check,
which had failed on its stale pending row only. ``u_cluster_*/scan_in*``
under ``[[inserted]]`` ports stopped equiv and rtl with "matches no port
of the final netlist" (second whole run, stopped); the entry was taken out
again, and equiv stands as a 'tool:' row in ``signoff/pending``, with
``make scan-shift`` as the own check that stands in. The misses that
stand:

slack.
  Setup -14.8 ps at SS in func, 32 of 18,167 endpoints, TNS -193.7 ps,
  worst from ``u_queue/u_record_fifo/read_pointer[0]`` to the enable of
  the clock gate ``u_queue/g_next[126].u_gate/u_cell``. Hold -16.9 ps at
  SS (5 endpoints), -14.4 ps at TT (11) and -10.8 ps at FF (45), the same
  in shift, all inside ``u_config``.

electrical.
  330 pins over the 320 ps slew limit at SS (worst ``wire10844/A``,
  465 ps), 58 at TT and 96 at FF, in both modes.

ir.
  4.77% on VDD (33.4 mV, at ``u_cluster_nw``) and 4.35% on VSS, against
  the top's 2.5%, at 156 mW with each partition at 34.9 mW. The top's own
  cells in the spine see up to 24 mV. The drop was not split by layer.

rtl.
  1,376 of 8,483 registers' next states differ from the RTL, and 183 RTL
  registers and 171 netlist registers have no partner. equiv proves the
  final netlist equal to the synthesised one, and gatesim passes the bench
  on both, so the unpartnered registers, which synthesis merged or
  renamed, are the likely cause; it was not traced.

The flow's own timing had not shown the slew misses, and read setup
-12.1 ps and hold -4.2 ps at its global route.

The last whole run, with the configuration and pending list of commit
b6b94df and ``--record``, ended ``SIGNOFF OPEN ec_farm (not signed off):
24 passed; open: equiv, rtl, ir, slack, electrical``. drc ran its deck on
141 of the die's 704 windows; lvs traced the GDS's metal to the cells' pins,
since asap7 has no device deck. Its 18 figures (cell area 7,015.5 um2, wire
length 397,293 um, power 156.38 mW, setup -14.8 ps, hold -16.9 ps and the
rest) are the top's rows in ``runs/signoff.csv``, and its check lines,
with each pending text shortened, are in ``runs/ec_farm_signoff.txt``.

ECO on the routed database
==========================

``make farm-eco`` (``flow/ec_farm/eco.tcl``, commit 814a5b2) extracted the
routed top with the platform's rules and read setup -14.5 ps and hold
-19.4 ps, near sign-off's. repair_design then found 173 slew misses and
added 214 buffers, repair_timing repaired setup and hold with 5 ps margins
(hold +5.0 ps), and 834 nets lost their wires. Its detailed route read
guides for all 44,552 nets besides the wires that remained, counted
626,342 violations at 30% of its first pass, and was stopped. A first
attempt without repair_design had gone as far; buffer removal, left out,
had stopped repair_timing with a segmentation fault in a scratch trial.
``make signoff`` judges the route stage's database until the ECO's route
keeps the existing wires.

Own checks on the final netlists and databases
==============================================

``make own-figures`` (34 passed): top 43,713 cells, SLVT top 21.6%,
partition 9.2%, farm 12.5%; the 463 clk port registers 671.0 to 714.2 ps
against a mean of 701.7 ps at SS, 30.7 ps off (28.4 TT, 26.4 FF); spine
9.990 um, channels 9.720 um.

``make lane-latency`` on both final netlists (42 passed): bin word 5,
credit 4 and bitstream 5 cycles on all 12 lanes.

``make reset-xsim-netlist`` on both final databases: 50 passed.

``make scan-shift`` with 16 chains: 38 passed, 2 failed. Chains 2 to 15
shift exactly; chain 0 reads its input 1,884 cycles late where its 1,893
traced flops give 1,893, and chain 1 1,883 for 1,894. Not traced.

``make flat-timing`` (sign-off's netlists and SPEF of both levels): 77 of
88 rows pass. func setup -14.8 ps at SS, hold -16.9 ps at SS and -13.7 ps
at FF (TNS -499.2 ps); 7 spine segment rows miss hold, by 4.2 to 13.7 ps
at FF (worst the bin word from the crossbar slice into the ne partition),
and the sw bitstream row by 6.6 ps at SS too; every segment meets setup.

The partition's own whole run was repeated at this stop with signoff 1.6d:
``SIGNOFF PASS ec_cluster: 28 passed``.

Picture
=======

``ec_farm_r13_route.png`` is the route stage's final DEF, drawn by
``scripts/layout_png.py`` with the platform's LEF and the partition's final
abstract: the routed partitions under the top's M6 and M7 and the grid, the
bands, the spine and the channel, and the queue SRAM in the south-east
corner.

Next
====

- A denser grid over the partitions for the drop, which means a new power
  grid stage and a new placement.
- The ECO's detailed route: keep the existing wires and route only the
  changed nets.
- The rtl check's unpartnered registers, and the two short scan chains.
