..
   ===========================================================================
   r15_farm_eco_wires.rst  ECO with new cells and wires on the routed top
   ===========================================================================

==============================================================
R15 ECO with new cells and wires on the routed top
==============================================================

The r14 top was left with hold misses that no twin swap mends, with hold
misses that flat timing finds on the paths out of the partitions, and with
330 pins over the slew limit. All of them need new cells, and the router
rewrites every wire that it reads, so an ECO that routed the whole top
again (r14 trial) lost 40 ps of setup. This record adds an ECO stage that
keeps every unchanged wire and routes only the changed nets.

The wire ECO
============

``flow/ec_farm/eco_wires.tcl`` and ``flow/ec_farm/eco_route.py`` (with
``eco_session.tcl``), run by
``make farm-eco`` between the first twin swaps (``6_eco.odb``) and the
last (``6_eco_final.odb``):

Repair.
  On its own extraction of the input database, the repair step mends slew
  and capacitance (``repair_design``, 10% margins) and then hold
  (``repair_timing -hold``, 5 ps margin). The registers that the
  partitions' outputs feed (784 endpoints, 768 clock pins) take 20 ps more
  hold uncertainty, as the partitions' own clock pins do, since flat timing
  of r14 read those paths 10 to 20 ps worse than the top did with the
  partition's timing view. The fill cells are taken out first (49,682).
  The new and resized cells are placed with every other cell locked, the
  fill is put back wherever no placed cell now stands, and the rest of the
  freed sites take plain fillers, which carry no M1 shapes.

Nets to route.
  A net is routed again if it is new, if its pins changed, if one of its
  cells moved or changed footprint, or if its wires on M1 and M2 pass over
  a placed cell (a kept wire there can leave a new cell's pin without
  access).

Route.
  The detailed router routes every net that is not special. The route step
  makes every other net special for the router, with its wire's segments,
  vias and patches laid as special wires (patches read from the wire's own
  data, since the binding's ``getRect`` returns nothing and the path
  iterator leaves them out), detaches its own wire so that the router
  neither reads nor destroys it, and sets its guides aside. Stored access
  points are cleared, since the router took them up in part and then
  stopped on DRT-0300. After the route, every held net gets its wire and
  guides back. The step fails if a held wire's opcodes differ from before,
  if a listed net has no wire, or if a violation remains; a pass with
  violations is followed by one that routes again the nets they name.

A first trial on r14 with 40 nets taken at random and routed again: 0
violations in 4 min 40 s, 44,052 wires equal opcode by opcode, and the 30
others routed again (own comparison of the two databases).

Round one on r14 (run r15a)
===========================

On the r14 ECO database (commit 45702e5, stage by stage in the build
folder, the route stages as at e1efc5d):

====================================== ===============================
Step                                   Result
====================================== ===============================
Slew repair                            174 pins, 219 buffers on 172 nets, 34 cells resized
Hold repair                            369 endpoints under the margins, 381 delay cells (HB4xp67)
Placement                              600 new and 34 resized cells; 48,822 fill cells put back, 1,534 fillers
Nets to route                          1,192 (600 new, 539 with new pins, 53 on moved cells), and 1,750 over placed cells
Route, pass 1                          41,740 nets held, 2,942 routed: 3 violations on 2 nets
Route, pass 2                          the 2 nets: 0 violations; no held wire changed
Flow timing after the round            setup -13.8 ps, hold -2.2 ps (with the flow's margins)
Last twin swaps                        2 cells to SL for setup, 104 to R for hold; setup +7.4 ps, hold +3.0 ps
====================================== ===============================

The resizer's summary line reads 15 hold buffers; the database gained 381
cells named ``hold*`` (own census against ``6_eco.odb``). The setup loss
of the round sat on the read pointer tree of ``u_merge/u_skid``, where a
slew buffer (``wire16293``, BUFx16f R) joined the path to ``bs_tkeep``;
the last twin swaps took it back.

``signoff run signoff/ec_farm.toml -j 6 --record`` (signoff 1.6d) on that
database ended with slack met at every corner, hold included, so its
pending row no longer applies, but it failed lvs on one n-well that
reaches no tap, at (106.083, 76.8825) um, and left 43 pins over the slew
limit at SS (worst ``u_queue/_06223_/B``, 398 ps) and 115 at FF. The ir
item read 4.77% and 4.35%, as before (tried again: the same figures).

Two faults of the round, mended in commit f514baf:

- The repair step filled the sites of the fill cells that it could not put
  back, but not the old sites of the 34 resized cells that the placer
  moved. Those sites now take plain fillers too.
- The remaining slew misses are on nets that the round routed again past
  its new cells, which only the routed extraction shows. The stage now
  runs a second round on the first round's routed extraction.

Flat timing of round one, and the partition's views
====================================================

``make flat-timing`` on the r15a sign-off netlists and SPEF: 76 of 88 rows
passed. Func setup +7.2 ps at SS; hold -8.7 ps at SS (TNS -29.7 ps) and
-2.1 ps at FF. The bin word into the partitions now meets hold on every
segment (r14: -4.8 and -6.5 ps at FF into nw and ne); the misses are all
on paths out of the partitions into the spine rows: the bitstream from nw,
sw and ne (-6.1, -1.8 and -8.7 ps at SS) and from se (-1.6 ps at FF), the
nw credit, release and busy, and the ne drain status (-0.2 to -1.8 ps).

The partition's Liberty view gives each output one clock-to-output arc
(``credit_slot[23]``: a single ``cell_rise`` and ``cell_fall`` table
related to ``clk``, read from ``ec_cluster_slow.lib``), and the top times
hold with it as well as setup, while the flat design launches through the
partition's fastest paths. The repair had held these paths to 20 ps over
their hold check by the view; flat timing read at least 26 ps less. The
margin at the registers that the partitions' outputs feed is now 40 ps
(``eco_wires.tcl``), and sign-off's own figure for these paths, which uses
the views, stays optimistic by that spread: flat timing is the check for
them.

The top's hand-off views
========================

The top's view sessions read hold -14.6 ps at SS on r14 where sign-off
read it met. A scratch session of the slow view that reported its worst
hold paths: ``bs_tready`` to ``u_merge/u_skid/read_pointer[3]`` (-14.6 ps),
``read_pointer[2]`` and ``[0]`` (-13.1 and -12.8 ps), and, for
``cfg_clk``, ``cfg_wvalid`` to ``u_config/wdata_q[15]`` (+0.7 ps). All
start at input ports. The views' SDC copy drops ``set_driving_cell``, which
``write_timing_model`` would count into every arc, so those inputs switch
with no slew and no drive delay; sign-off, with the driving cells, reads
them as met. The view sessions now report their worst hold paths
(``views.tcl``, commit 4a16fd3).

Repeatability
=============

A build of commit 45702e5 from an empty folder (``make signoff``, started
at 06:17) gave byte-equal databases up to the top's global placement
(``1_2_yosys.v`` to ``4_1_global_place.odb``) and a partition equal in its
final database, netlist, Liberty and LEF. The top's detailed placement
differed from the one in the build folder, whose fingerprint lists the
same inputs: 39,992 cells at the same places with the same masters, and
one cell in the other orientation (own comparison of the two databases):
``wire11507``, a BUFx6f that repair_design added at (108.972, 93.150) um,
is MX in the build folder and R180 in the new build, that is, mirrored
about its vertical axis. ``optimize_mirroring`` makes such flips; why the
two runs decided this one differently was not traced. Every later
stage of the top differs from then on.

Sign-off of round one (r15a)
============================

``signoff run signoff/ec_farm.toml -j 6 --record`` (signoff 1.6d) on the
final database of commit 45702e5's ECO ended ``SIGNOFF FAIL ec_farm (not
signed off): 25 passed; failed: lvs, slack; open: ir, electrical``. Its 18
figures are in ``runs/signoff.csv`` and its check lines in
``runs/ec_farm_signoff.txt``.

=============================== ===================== =====================
Figure                          r14 (twins)           r15a (wire ECO)
=============================== ===================== =====================
Setup, SS, func (ps)            +5.0                  +7.2
Hold, worst corner (ps)         -2.3 (FF)             +4.8
Pins over the slew limit, SS    330                   43
Pins over the slew limit, FF    96                    115
lvs                             pass                  1 n-well without tap
Drop, VDD / VSS                 4.77% / 4.35%         4.77% / 4.35%
Power (mW)                      156.38                156.44
Cell area (um2)                 7,016                 7,075
Wire length (um)                397,293               401,134
=============================== ===================== =====================

slack failed only because its pending row had nothing under it: every
corner of both modes met setup and hold. That row is gone from
``signoff/pending``, ``ec_farm:electrical`` carries the r15a figures, and
a row ``ec_farm:lvs`` names the n-well.

The project's own checks on r15a's final databases and netlists:

============================= ============================================================
Check                         Result
============================= ============================================================
``make ir-flat``              6 passed: 0.95% and 0.98% at the top's cells, 2.22% and 2.18% at any cell, 2.07% and 1.99% as the top's share
``make flat-timing``          76 of 88 rows; func setup +7.2 ps SS, hold -8.7 ps SS, -2.1 ps FF
``make own-figures``          34 passed (SLVT 21.4% top, 9.2% partition, 12.5% farm; 44,313 top cells)
``make lane-latency``         42 passed; 5, 4 and 5 cycles on all 12 lanes
``make reset-xsim-netlist``   50 passed
``make scan-shift``           40 passed, all 16 chains
============================= ============================================================

The top's clock port registers sit 32 ps later than on r14 (mean 733.9 ps
at SS against 701.7 ps), with 32.5 ps of spread against the 62.5 ps bound.
143 of the 1,925 clock nets have other wires than on r14 (own comparison
of the two databases): the round routed again every net whose wires on M1
or M2 pass over a placed cell, clock leaves among them. Keeping clock nets
out of that rule is left for the next run of the stage.

Picture
=======

``ec_farm_r15a_route.png`` is r15a's final DEF, drawn by
``scripts/layout_png.py`` with the platform's LEF, the queue SRAM's LEF and
the partition's final abstract. At the whole die the ECO's 600 cells do
not show; the picture looks as r13's did.

The committed stage, unfinished
===============================

The stage as committed at 70f029e (two rounds, the old sites filled, the 40
ps margin) ran from its first round's repair step at 06:57: 931 endpoints
under the margins, 937 hold cells and 219 slew buffers, 1,190 placed cells,
and 4,450 nets to route (2,296 listed and 2,154 over placed cells). Its
first route pass had 88 violations after iteration 34 of 40 at 09:27, and
between 72 and 101 from iteration 29 on; iterations took 3 to 15 minutes
from iteration 18 on, where the count first stayed between 116 and 149. The
run was stopped unfinished, before its second round. ``eco_route.py`` now
ends a pass at iteration 20 and leaves the rest to the next pass; that
setting has not run yet.

The build from an empty folder
==============================

``make signoff`` from a clean clone and an empty build folder ran at
commit e1efc5d from 04:20, was stopped at 06:17 in the top's detailed
route, continued at commit 45702e5 (the same partition and route-stage
inputs) and was stopped at 07:52 in the top's detailed route again, to
leave the machine to the ECO runs. It rebuilt the partition through
``SIGNOFF PASS ec_cluster: 27 passed`` (the record check does not run
there) and its final views, equal byte for byte to those in the build
folder, and the top through its global route. See Repeatability above
for where the two builds of the top part.

Next
====

- Run the committed ECO stage to its end, then the whole sign-off, flat
  timing and the own checks on its result.
- Keep clock nets out of the rule that routes again the nets over placed
  cells.
- Find why the top's detailed placement does not repeat, and make
  ``make signoff`` run to its end from an empty build folder.
