..
   ===========================================================================
   r11_farm_rebuild.rst  Both levels rebuilt from a clean build folder
   ===========================================================================

==========================================
R11 Both levels from a clean build folder
==========================================

Every result of this record was built in an empty build folder from the
committed files, on one machine, with the thread counts that the flows pin
(four, eight for detailed routing).

Partition
=========

``make cluster-final`` rebuilt the partition from its RTL (commit 42040a7):
detailed routing ended with no violations after 19 iterations, in about an
hour. ``make cluster-signoff`` then ended in ``SIGNOFF PASS ec_cluster: 28
passed`` (not applicable: frozen, antenna, rebuilt, levels, goals, faults),
and its record check found all 20 figures of ``runs/signoff.csv`` again:
setup +30.3 ps at SS and hold +0.6 ps at FF in ``func``, 30,320 placed
cells, IR drop 0.19%, no DRC markers. The rebuilt partition is the r07
partition.

Placement views over the final views
====================================

On this clean build the top's synthesis asked for
``build/ec_cluster/ec_cluster_slow.lib``, whose only rule was the placement
views' pattern rule. Its stamp was new, so make wrote the placed partition's
ideal-clock views over the final views that the same make had just written,
and the top's tree read a partition latency of 172.8 ps
(``FLW-0702``) instead of the final views' 215.1 ps. Earlier builds had
never met this, because their stamp was older than the final views. The
placement views now go to ``build/ec_cluster/place_views``, the final view
files have a rule of their own behind the final views' stamp, and CI's
early and floorplan runs of the top name the placement folder (commit
79741f1). ``make ci`` from a clean clone at that commit: 11 passed, 0 failed,
17 min 9 s.

Partition views with sign-off's parasitics
==========================================

Flat timing of both levels read hold into the partitions 30 to 47 ps worse
than the top's own timing through the partition's views (r10). The cause:
the views were timed with OpenRCX and the technology LEF's cut resistance,
while sign-off's extraction gives the cuts their own resistance (V1 to V3
17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 and V9 6.3 ohm, from its
extraction script). Timed alone at FF, the partition's clock reached its
registers 22 ps sooner with the LEF's cuts (minimum 57.8 against 79.9 ps,
mean 83.6 against 105.0 ps). ``views.tcl`` now reads the SPEF of a sign-off
parasitics run of its own (commit 42040a7), and the top's extra hold
uncertainty at the partition clock pins falls from 50 to 10 ps, for the
clock pin slew that the views leave out.

Clock tree paths of the final views (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``build/ec_cluster/ec_cluster_<corner>.lib``):

======== ====================== =====================
Corner   LEF cuts (r10 views)   sign-off SPEF (r11)
======== ====================== =====================
SS       106.6 to 177.7 ps      134.7 to 215.1 ps
TT       77.4 to 129.3 ps       102.1 to 165.7 ps
FF       60.8 to 102.1 ps       84.1 to 138.1 ps
======== ====================== =====================

The r10 column was read from the views of the r10 flow; the r11 column
from the views of this build.

Top: tree and its hold repair
=============================

The top was synthesized, placed and given its tree on the final views
(commit 79741f1). The tree stage read the partition latency of 215.1 ps and
hung the partition clock pins at a target of 381.6 ps for a registers' mean
of 596.7 ps, and ended at setup +17.3 ps and hold +1.9 ps
(``5_cts_timing.rpt``). Its hold repair found 4,190 endpoints and inserted
4,183 hold buffers. An own query on the tree database before repair
(``find_timing_paths`` at both corners, placement parasitics, 4,094
endpoints with negative hold slack) gives where they lie, in the groups of
more than 20 endpoints:

============================================ =========
Paths                                        Endpoints
============================================ =========
``scan_en`` to scan enables (7 units)        1,476    
``u_merge`` to ``u_merge`` scan inputs       1,258
``u_queue`` to ``u_queue`` scan inputs       262
``u_config`` to ``u_config`` scan inputs     252
``u_ingress`` to ``u_ingress`` scan inputs   71
============================================ =========

The scan-input misses are chain neighbours on either side of a clock gate:
for one of them the launching register behind ``u_config/u_snapshot_gate``
has its clock at 328.6 ps at FF and the capturing register, on the ungated
tree, at 420.7 ps, so hold misses by 69.4 ps. The tree builder balances the
registers behind each gate among themselves, not against the ungated tree.
A trial of the tree with ``-balance_levels`` on the same placement gave the
same registers' mean and the same 4,190 hold endpoints, and was dropped.
The gated subtrees stay early; this is also the early end of the port
registers' skew (``u_merge`` output registers, r10).

Top: global route in sessions of their own
==========================================

The first route of the repair step reached zero overflow after 27 extra
iterations (21 min 57 s, 515,444 um). Repair then inserted 54 buffers,
resized 37 cells and added 613 hold buffers, to setup +10.2 ps and hold
+5.0 ps. The global step routed the repaired top again in a new session,
from its database: zero overflow after 31 extra iterations in 25 min 7 s
(528,071 um), where every second route in one session, incremental or full,
had run 35 to over 70 minutes without ending (r09, r10 and the views fix's
run). From the global step's log:

::

    M6              892110         58104            6.51%             0 /  0 /  0
    M7             1799585        198444           11.03%             0 /  0 /  0
    Total          4535279        761231           16.78%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:25:07
    [INFO FLW-0712] global route: overflow 0, setup -25.2 ps, hold -16.1 ps

That route moved the clock nets, and the slack with them: setup fell to
-25.2 ps (TNS -675.2 ps), on ``u_merge/u_skid/bs_tkeep`` and the tile
queue's clock gate enables, and hold to -16.1 ps, on ``u_ingress``,
``u_credit`` and ``u_config`` registers (``6_1_grt_timing.rpt``). The gate
before detailed routing stopped it at 20 ps of setup and 5 ps of hold. It
now lets detailed routing start within 30 ps of setup and 20 ps of hold
(commit 8f89331). The edit also changed the repair step's fingerprint, so
make ran the repair step again: the same 515,444 um, 54 buffers, 613 hold
buffers and +10.2 ps as before. The global step was not run again: the
database that it had written beside the gate, ``6_1_grt-failed.odb``, was
copied to ``6_1_grt.odb``, since the step's code up to the gate is the same
and it writes both from the same point.

ECO trial on the routed partition
=================================

An ECO stage on the routed database was tried on the routed partition
(scratch, not committed): OpenRCX extraction, hold repair of 45 endpoints,
fillers removed and placed again, ``global_route -start_incremental`` and
``-end_incremental`` in a new session (13 s, with a congestion warning), and
``detailed_route``. Detailed routing began again with pin access and track
assignment of the whole partition and had not started its first pass after
9 minutes; the trial was stopped. An ECO that reroutes only the repaired
nets is not yet in the flow.

Own figures on the global-route database
========================================

``make own-figures FIGURES_TOP=build/ec_farm/6_1_grt.odb`` (placement
parasitics for the top, the routed partition extracted): 31 passed, 3
failed. SLVT share 21.5% at the top, 9.2% in the partition and 12.5% in all;
partition utilization 54.0%; spine 9.990 um and channels 9.720 um. The
registers of all four partitions lie within 50.7 ps of the registers' mean
at every corner (u_cluster_nw was up to 99.7 ps late on the r09 tree with
the earlier views). The three failures are the top's 463 clk port
registers, 559.1 to 709.4 ps at SS against a mean of 596.4 ps (113.0 ps
off; 96.6 ps at TT, 88.1 ps at FF), against 62.5 ps.

Picture
=======

``ec_farm_r11_grt.png`` is the global step's database (``6_1_grt.odb``),
written to DEF by OpenROAD and drawn by ``scripts/layout_png.py`` with the
platform's LEF and the partition's final abstract: the bands and the spine
are full of cells, the partitions under the grid, the queue SRAM in the
south-east corner.

Top: detailed route
===================

The detail step filled the rows and routed with eight threads from the
global step's database (commit 8f89331). Violations after each pass, from
``6_route.log``:

===== ============ ============================================
Pass  Violations   Note
===== ============ ============================================
1     33,896       about 33 minutes, pin access included
2     12,952       about 20 minutes
3     12,163
4     6,247
5     5,057
6     4,523        2 h after the start of routing
===== ============ ============================================

After the third pass the markers lay on M2 to M4 for the most part:
end-of-line keep-out (2,853 on M2, 1,438 on M3, 940 on M4), shorts (941 on
M2, 1,135 on M3) and metal spacing (1,077 on M3). The cells of the bands and
the spine stand at 90% utilization after the tree stage's 4,183 and the
repair's 613 hold buffers, so pin access on the low layers has little room.
The run was stopped in its seventh pass, before it ended; the top has no
routed database from this record. The next run should lower that density
first: balance the clock gates' subtrees against the ungated tree, which
removes most of the scan-input hold misses, and revisit the padding of
``scan_en``.
