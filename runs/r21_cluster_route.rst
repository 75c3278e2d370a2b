..
   ===========================================================================
   r21_cluster_route.rst  Hand-off constraints, CI coverage, and a make
   signoff stopped at the partition's detailed route
   ===========================================================================

==================================================
R21 hand-off constraints and the partition's route
==================================================

This record gives the runs behind the constraint and hand-off changes of
commits ee4d7e3 and 0af3931, the CI run that first held the coverage check
(3cc0f36), and a ``make signoff`` from an empty build folder that stopped
in the partition's detailed route.

Runs:

- r21: ``make -j2 signoff`` in a clean clone at commit ee4d7e3, run with
  only PATH, an empty HOME, FLOW_HOME and PYTHON_EXE set, from 22:07, its
  build folder empty (``/var/cache``, which held no earlier build on this
  machine). The clone was brought to 0af3931 at about 22:45; the commits
  between change documents, the CI commands and the hand-off target, and
  no stage's inputs. It stopped at 23:20 in the partition's detailed route.
- r21b: the same clone brought to 9105ab4, ``make -j2 signoff`` again from
  02:26.
- s21: OpenSTA runs on one flop (``tests/cases/handoff_sdc``), and
  ``scripts/handoff_sdc.tcl`` and ``scripts/check_handoff_sdc.py`` on the
  top that CI's run at 3cc0f36 placed (placement views of the partition, no
  clock tree, no extraction), in scratch folders.
- s21a to s21d: mending r21's routed partition in scratch copies of its
  build folder (below); s21e: the hand-off SDCs of s21d's final partition.
- CI at 3cc0f36 from a clean clone with an empty HOME (``.ci/run``).

The scan_en multicycle
======================

The SDC's flow-only multicycle pair from ``scan_en`` to ``cfg_clk`` gave
hold as ``-hold 3`` with no ``-end``, so it counted launch (``clk``) cycles.
OpenSTA on the flops of ``tests/cases/handoff_sdc/one_flop.v`` (DFFHQNx1
with D on ``scan_en``, TT Liberty, ideal clocks), hold required time at the
``cfg_clk`` flop:

================================================= ===================
SDC                                               hold required (ps)
================================================= ===================
f5e5017, ``-hold 3``                              3,762.83
f5e5017, then ``-hold -end 3`` as the stages did  12.83
ee4d7e3, ``-hold -end 3`` in the SDC              12.83
================================================= ===================

The stage scripts' second line replaced the first, so setup and hold
required times on both flops are the same with the mended SDC alone
(9,940.55 and 12.83 ps). The flow's timing is unchanged by the mend.

Hand-off SDC
============

``make handoff`` now writes one SDC for each mode of each level from the
final database and sign-off's extraction, and checks each with
``scripts/check_handoff_sdc.py``. On the placed top of CI's run (s21):

::

    == ec_farm_f5e5017.sdc
    FAIL  no variable                  $::SIGNOFF_MODE, $::env, ::env(SIGNOFF_MODE), SIGNOFF_MODE
    FAIL  loads standalone             ==== read_sdc error: Error: ec_farm_f5e5017.sdc, 71 sources /opt/signoff/sdc.tcl
    == farm_func.sdc
    PASS  no variable                  none read
    PASS  loads standalone             no error or warning
    PASS  hold scan_en to cfg_clk      launch clk at 0.00, capture edge cfg_clk at 0.00
    PASS  hold scan_en to clk          launch clk at 0.00, capture edge clk at 0.00

The shift file passed the same four items. On the cases of
``tests/cases/handoff_sdc``, ``launch_cycles.sdc`` failed on its hold check
(capture edge of ``cfg_clk`` at 3,750.00 ps), ``sourced.sdc`` on its
variable and its ``source`` line, and ``standalone.sdc`` passed. A
reference pin renamed in a copy of the written SDC failed the load
(``Warning 363 ... pin ... not found``). The files have not yet been
written from a final database (below).

CI with coverage
================

``.ci/run`` at 3cc0f36 from a clean clone with an empty HOME: 11 passed, 0
failed in 1,194 s, with r21 running beside it. The coverage check passed
at both levels, in 80 s on the top (99.35% lines, 98.96% branches) and 89 s
on the partition (98.92% and 98.57%).

The partition's detailed route
==============================

r21 rebuilt the partition from its RTL. Placement, tree and the repair on
the global route ended as before (27,629 cells placed; after repair setup
+10.4 ps and hold +5.0 ps by the global-route estimate). Detailed routing
on 8 threads (48 min) then stopped on one violation:

::

    violation type: Lef58EolKeepOut
        srcs: net:g_lane\[1\].u_lane.beat_word\[30\] net:g_lane\[1\].u_lane.read_data\[15\]
        bbox = (29.6350, 50.8080) - (29.6350, 50.8320) on Layer M4
    [ERROR FLW-0602] detailed route left 1 violations, see reports/6_route_drc.rpt

The count fell from 12,204 to 2 by the twelfth report and stayed at 1 or 2
from there to the last iteration. ``g_lane[1].u_lane.read_data[15]`` is an
SRAM output that nothing reads, so the marker lies between a wire and that
pin's shape. No input of the partition's stages has changed since r11
(commit 42040a7), where the same route ended with no violation after 19
iterations; this machine is new to the project, and r21 is its first
build.

Mends tried on r21's failed database (scratch, none committed):

======= ====================================================== ======== =====================================
Run     Change                                                 Nets     Result
======= ====================================================== ======== =====================================
s21a    the route stage's later pass (``eco_route.py``, pass    145      1 Short on M4 at (35.737, 46.608)
        2, 2 um window), top layer M5, the unread SRAM output            between ``_09462_`` and ``net2039``,
        left as it is, 20 iterations                                     in the same lane
s21a    the same, 40 iterations                                 145      1, from iteration 17 to 40
s21a    pass 3 on that database                                 336      183 at iteration 8, stopped
s21b    pass 2 with a 4 um window                               391      68 at iteration 14, stopped
s21b    pass 2 with a 1 um window                               59       5 at iteration 18, stopped
s21c    ``detailed_route`` again on the failed database         all      DRT-1231, no access point for
        (existing wires kept), with and without its stored               ``u_init.row_data[45]$_DFF_P_/SE``
        access points, and with the fill taken out and
        ``pin_access`` run again
======= ====================================================== ======== =====================================

The router's own schedule has 64 iterations, of which ``route.tcl`` ran
50. s21d ran the same stage with ``-droute_end_iter 64`` on r21's tree
database (scratch, 01:12 to 02:24). Its counts followed r21's through
iteration 49; the router then ran three guide-tile iterations and cleared
the marker in its first stubborn-tile iteration:

::

    [INFO DRT-0195] Start 53rd stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The stage then wrote its final database and GDS. Commit 9105ab4 sets 64
in ``route.tcl``; a route that converges before iteration 50, as r11's
did, is unchanged by it. r21b, ``make signoff`` in the same clone brought
to 9105ab4, started again at 02:26 from the partition's route stage, whose
inputs had changed. In r21b the stage took the same course (counts as r21's, 0 at
iteration 53), wrote the final partition at 03:28, and the partition's
sign-off ended ``SIGNOFF PASS ec_cluster: 28 passed`` (not applicable:
lock, frozen, antenna, rebuilt, levels, faults), with setup +27.7 ps at SS
(``g_lane[1].u_lane.u_packer.fill[1]`` to
``g_lane[1].u_lane.u_buffer.staging_data[59]``), hold +1.6 ps at FF,
186,901 um of wire and 34.90 mW, its record check passing on all 20
figures. The top's flow was in its tree stage at 03:47. The picture is r21b's final partition (``ec_cluster_r21b_route.png``, from its DEF by ``scripts/layout_png.py``). Why this machine's
route differs from r11's was not found; the wire length differs by 0.03% (186,901 um against r07's 186,949
um of ``runs/signoff.csv``).

Hand-off SDC on the final partition
===================================

s21e took s21d's final partition, extracted it with ``signoff run
signoff/ec_cluster.toml --only parasitics`` (own --out), and ran
``scripts/handoff_sdc.tcl`` for both modes and the check on them:

::

    == ec_cluster_f5e5017.sdc
    FAIL  no variable                  $::SIGNOFF_MODE, $::env, ::env(SIGNOFF_MODE), SIGNOFF_MODE
    FAIL  loads standalone             ==== read_sdc error: Error: ec_cluster_f5e5017.sdc, 86 sources /opt/signoff/sdc.tcl
    == ec_cluster_func.sdc
    PASS  no variable                  none read
    PASS  loads standalone             no error or warning
    PASS  hold scan_en to clk          launch clk at 0.00, capture edge clk at 0.00

The shift file passed the same items. The written func SDC chose
``g_lane[1].u_lane.u_coder.low[17]$_SDFFE_PN0P_/CLK``, 0.1 to 0.4 ps off
the mean arrival at each corner, and the three-corner session read the
same means as one-corner sessions at SS (225.6 ps) and FF (128.7 ps). In
one-corner sessions on that database and extraction, the flow's SDC in
``func`` and the written SDC gave the same worst slacks:

======= ============ ==========
Corner  Setup (ps)   Hold (ps)
======= ============ ==========
SS      +27.7        +9.2
FF      +323.3       +1.6
======= ============ ==========

These are OpenSTA sessions of the project's own, not sign-off runs; the
partition's sign-off in r21b judges it.
