..
   ===========================================================================
   r23_farm_release.rst  The last ECO stage and make signoff to its end
   ===========================================================================

==========================================================
R23 the last ECO stage, and make signoff to its end
==========================================================

r22b's ``make signoff`` (record r22) ran to its end and failed the top's
sign-off on one routing marker against ``u_cluster_nw``'s abstract and on
hold at FF by 0.3 ps; slew was met. This record follows the stage that
mends both (commit 04f35b4) and the ``make signoff`` that ran on it.

Runs:

- s23: a scratch folder beside r22b's build. The stage's finder in its
  check step on r22b's final database and on its wire ECO database
  (``6_final.odb``, ``6_eco_wires.odb``); its prepare, route and finish
  steps on ``6_eco_wires.odb``; and sign-off's own timing script of r22b
  (``timing/func/FF/sta.tcl``, its set-up only) with the capturing
  register ``u_config/active_map[19]`` replaced by its R and SL twins.
- r23: r22b's clone and build folder (this build machine). ``make
  farm-eco`` ran the new stage there at 15:35 with the stage's files copied
  in before they were committed, byte for byte those of 04f35b4; the other
  stages came from the build folder by their content stamps. The clone was
  then reset and brought to 3055736, and ``make -j2 signoff`` (only PATH,
  an empty HOME, FLOW_HOME and PYTHON_EXE set) ran from 15:55 to 16:53;
  it ran no flow stage again (no stage's inputs had changed) and ended
  without an error from make.
- CI at 3055736 from a clean clone with an empty HOME (``.ci/run``),
  niced, beside r23: 11 passed, 0 failed in 1,712 s.
- s23r: ``signoff run signoff/ec_farm.toml --only
  placement,size,routing,slack,power,exceptions --record`` (own --out) in
  r23's clone on its final database, which renewed the top's rows of
  ``runs/signoff.csv``.

Figures come from the stage logs and reports named with each.

The finder (s23)
================

``flow/ec_farm/eco_edges.py`` takes, for each partition, the band of one
M3 pitch (36 nm) outside each of the abstract's M3 obstruction boxes whose
north or south side lies on the partition's north or south edge (10 bands
for the four partitions), and lists each signal net with an M3 shape (a
segment or a via's pad) in a band. Its check step on r22b's final database
and on its wire ECO database found one net each time,
``u_credit/net16544``, M3 shape (91.188, 301.311) to (91.206, 301.413) um
in the band of ``u_cluster_nw``, and failed, as it is to on such a
database; sign-off's routing check had named the same net at (91.197,
301.298) um. The shape is the pad of a V2 via on the first M2 track above
the partition; its end lies 22 nm from the obstruction, under M3's
end-of-line spacing of 25 nm (technology LEF).

The stage's route (s23 and r23)
===============================

Prepare destroyed that net's wire and put an M3 obstruction on each of
the 10 bands; ``eco_route.py`` routed the one net with 44,853 nets held
(1,062,247 shapes) in 1 min 29 s (peak 5.0 GB): 19 violations after its
first iteration, then 2, 2 and 0; 0 nets without wires and 0 held wires changed.
Finish removed the 10 obstructions and found no net in a band. r23's
stage (``6_eco_edges_*.log``) read the same.

Register swaps (s23 and r23)
============================

r22b's hold miss runs from ``lane_map_q[19]`` (cfg_clk) through a NAND2x1
and an OA211x2 to ``active_map[19]`` (clk), all of them R except the
capturing register (SDFHx1, L). Sign-off's own timing set-up on r22b's
final database at FF read that endpoint at -0.33 ps; with the capturing
register as SDFHx1 R, +1.22 ps, and as SL, +1.04 ps (the R register's hold
time is the smaller). ``flow/ec_farm/eco_ends.tcl`` swaps the capturing
register of each hold path under the twin swaps' 5 ps margin for its R
twin where its outputs keep 60 ps of setup slack and its data pin 20 ps.
r23's stage (``6_eco_ends.log``, ``6_eco_ends_apply.log``): setup +16.9
ps and hold -0.6 ps before (flow margins); round 0 with 58 endpoints
under 5 ps, 20 registers to R (``active_map`` bits 5, 9, 13, 15, 19, 20,
22, 23; nine spine row registers; two skid buffer entries; one ingress
register); round 1 with
53 and none; after, setup +16.9 ps and hold -0.6 ps (flow margins, the
worst at partition inputs, where the flow takes 10 ps more uncertainty
than sign-off).

Sign-off
========

Partition: ``SIGNOFF PASS ec_cluster: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``.

Top (``build/signoff/ec_farm``)::

    PASS  electrical   13 of 13 items passed, 338 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  routing      6 of 6 items passed, 480 s
    PASS  power        4 of 4 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 528 s
    OPEN  ir           0 of 2 items passed, 656 s
            fail drop/VDD: 4.7719 % (at most 2.5), 33.4 mV at u_cluster_nw (52.111, 235.98) [open: tool: ...]
            fail drop/VSS: 4.35 % (at most 2.5), 30.5 mV at u_cluster_ne (166.923, 235.98) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1750 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    PASS  record       20 of 20 items passed, 0 s
    figures: ... wire_length_um=4.0453e+05 power_mw=156.59 period_ns=1.25 setup_slack_ns=0.018976 hold_slack_ns=0.000846 ...
    SIGNOFF OPEN ec_farm (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +19.0 ps at SS (``bs_tready`` to ``u_merge/skid_space[3]``),
+198.8 ps at TT and +264.6 ps at FF; hold +16.7 ps at SS, +9.7 ps at TT
and +0.8 ps at FF (``u_config/lane_map_q[22]`` to ``active_map[22]``, now
an R register); the same in shift. Slew: no pin over 320 ps at any corner
(worst 268.1 ps at SS). Routing: 0 violations, 0 opens, 0 shorts,
404,528 um of wire, 537,726 vias. The lock check reads ``N/A``: the clone
lies where no locked copy of the limits stands beside it.

The ir item is the tool row ``ec_farm:ir`` of ``signoff/pending``, tried
again here at signoff 1.6d: 4.7719% and 4.35%, as on every build since
r13.

Flat timing and own checks
==========================

``make flat-timing``: 92 passed, 0 failed. Whole design: func setup +19.6
ps at SS, +197.3 ps at TT, +260.9 ps at FF; hold +7.6 ps at SS, +6.9 ps
at TT, +0.8 ps at FF; the same in shift; every spine segment passes.

``make ir-flat`` (156.59 mW): 6 passed; VDD 0.97% at the top's cells,
2.22% at any cell, 2.07% as the top's share at the partitions' cells; VSS
0.98%, 2.18% and 1.99%.

``make own-figures``: 34 passed; SLVT share 21.3% of the top (9,460 of
44,485 cells), 9.2% of the partition (2,800 of 30,324), 12.5% of the farm
(20,660 of 165,781, the partition counted four times); spine 9.990 um,
channels 9.720 um; clk port registers 700.6 to 743.4 ps against a mean of
719.2 ps at SS (24.2 ps off; 16.8 ps at TT, 15.4 ps at FF), with the top's
wires estimated from placement.

``make lane-latency``: 42 passed (bin word 5, credit 4, bitstream 5 cycles
on all 12 lanes). ``make reset-xsim-netlist``: 50 passed. ``make
scan-shift`` (16 chains): 40 passed.

``make handoff``: both levels' GDS, LEF, netlists, Liberty and sign-off's
SPEF at three corners, and the standalone SDC of each mode; their check
passed 6 of 6 for the partition and 8 of 8 for the top.

r24: the register swaps on eco.tcl's steps (2712977)
====================================================

``eco_ends.tcl`` had carried its own copies of ``eco.tcl``'s extraction and
apply steps; 2712977 makes it the repair step alone, between those two
steps of ``eco.tcl``, whose file names it takes (``STEM_before.spef``,
``STEM_swaps.txt``). s24 ran the changed stage by ``make farm-eco`` in
r23's clone (17:37 to 17:46), with the files of 2712977 copied in before
the commit: the same one net routed again, the same 20 registers swapped,
and a final DEF byte for byte r23's (md5 ef6dbc53a98fb42f24aeae1da4515a77).

r24: ``make -j2 signoff`` in the same clone at 2712977, 17:52 to 18:53,
with the same environment as r23; no flow stage ran again. Every item and
figure of both sign-off runs, flat timing, ``ir-flat``, own figures, lane
latencies, the reset and scan-shift simulations and the hand-off check
read as in r23, apart from run times: ``SIGNOFF PASS ec_cluster: 28
passed``; ``SIGNOFF OPEN ec_farm (not signed off): 28 passed; open: ir``;
setup +19.0 ps at SS, hold +0.8 ps at FF, 404,528 um, 156.59 mW. The
sign-off excerpts in ``runs/`` are r24's.

Picture
=======

``runs/ec_farm_r23_final.png``: r23's final DEF (r24's is the same) with
the partitions as their abstracts, by ``scripts/layout_png.py``.
