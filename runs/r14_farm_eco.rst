..
   ===========================================================================
   r14_farm_eco.rst  ECO on the routed top, equivalence, drop and views
   ===========================================================================

==============================================================
R14 ECO on the routed top, equivalence, drop and views
==============================================================

The r13 top routed clean but left slack, slew, drop, equivalence against
the RTL and its hand-off views open. This record repairs timing on the
routed database, settles the equivalence items, and replaces the drop
figure of the command with a flat analysis.

ECO on the routed database
==========================

The r13 ECO (commit 814a5b2) repaired on its own extraction and destroyed
the wires of the 834 nets that it changed, but the detailed router read the
guides of all 44,552 nets beside their wires and counted 626,342 violations
at 30% of its first pass. Three ways on were tried on the r13 routed
database, and the third is the stage now.

Full route again.
  The ECO removed every signal wire after the incremental global route and
  routed the whole top again from its guides, with repair margins of 8 ps.
  repair_design found 173 nets over the slew limit and inserted 214
  buffers, repair_timing inserted 478 hold buffers and resized 480 cells
  in all. The detailed route (8 threads, 1 h 35 min, peak 22.7 GB) counted
  25,958, 4,988, 4,411, 306, 26 and 2 violations after its first passes,
  then 1 through its last, an M3 spacing between net ``steer_word[37]``
  and the obstruction of ``u_cluster_nw`` at (100.44, 301.29) um, next to
  the driver ``u_ingress/_3659_`` in the row above the partition. Extracted
  after the route, in a session of its own from the routed database:

  ============================ ============== ==============
  Figure                       Before         After
  ============================ ============== ==============
  Setup, SS (ps)               -14.5          -40.5
  Setup TNS (ps)               -186.8         -514.4
  Hold (ps, flow's margins)    -19.4          +5.8
  Pins over the slew limit     376            473 (949 ps)
  Pins over the cap limit      0              75
  Router's violations          0              1
  ============================ ============== ==============

  The worst slews sit on the ECO's own buffers (``wire16297/Y``, 936 ps)
  and their loads in ``u_merge``: repair_design placed them with wire-load
  estimates (EST-0027), and the full route gave their nets other wires.
  This result was not taken.

One net routed again.
  On the database with one marker, every net but ``steer_word[37]`` lost
  its guide and that net lost its wires. The router still took up the
  other nets: it counted 379 and then 700 violations by half of its first
  pass and stopped on DRT-1231 (a pin with no access point on an untouched
  net). Stopped.

Twins only.
  ``flow/ec_farm/eco.tcl`` now times the routed top on its own extraction
  and repairs setup with the resizer's threshold-voltage swaps alone
  (``repair_timing -sequence vt_swap``). The L, R and SL twins share
  footprint and pins, so no wire changes. The stage runs in three sessions.
  The first extracts and writes the SPEF, since extract_parasitics drops
  the router's patches from the database in memory. The second repairs and
  writes the list of swaps. The third makes the swaps on the routed
  database with odb's ``swapMaster`` and writes the final database, DEF,
  netlist and GDS. A database written in one session after extraction,
  with the resizer's swaps made while the global router took its changes,
  failed sign-off with 25 open nets and thousands of spacing markers. With
  the extraction in a session of its own, the written DEF still lacked the
  wires of the 25 nets on the swapped cells, so the swaps moved to a
  session of their own as well. ``make farm-eco`` on r13: 7 cells swapped to SL
  (``u_queue/u_record_fifo/read_pointer[0,2]``, three gates in
  ``u_queue`` and two buffers in ``u_merge/u_skid``), setup from -14.5
  to +5.3 ps on the flow's extraction.

Twins for hold.
  A first trial swapped the cells of hold paths for their L twins (210
  cells) and made hold worse (``u_config/clear_mask_q[2]/SI`` from -17
  to -35 ps): in asap7, L (LVT) is faster than R (RVT), and SL faster
  still. The stage now swaps the cells of each hold path between
  registers for their R twins, where their outputs keep 60 ps of setup
  slack, in rounds until no cell is left (196 cells in two rounds). The
  paths are read in full before any query of slack, since that query
  freed them and crashed the session. With the 7 setup swaps, 203 cells
  change flavour, and the final DEF differs from the route stage's in
  those 203 masters alone. The flow's view after the swaps, in a fresh
  session: setup +5.3 ps, hold -12.3 ps at the partitions' inputs with
  the flow's 20 ps partition margin, and ``u_config`` within 0.4 ps.
  The session that made the swaps read setup -3,855 ps, which a fresh
  session with the same swaps did not (+5.3 ps), so the stage times them
  in the session that writes the database.

The routed database already carries the platform's cut resistances
(V1 17.2 ohm, V4 11.8 ohm, V6 8.2 ohm a cut, read from it in a scratch
session), the values that sign-off sets, so the ECO's SPEF of the r13
database equals sign-off's in every net's total resistance and
capacitance (own comparison of the two files, 44,082 nets). A procedure
that set them again from ``setRC.tcl`` (commit 351b3b3) gave a SPEF equal
to one extracted without it, line for line, and was taken out again. A scratch
session with sign-off's SS parasitics read the same 376 pins over the
320 ps slew limit as the ECO's own report, and the same 464.7 ps at
``wire10844/A`` as sign-off, so the slew misses of r13 were visible to the
flow on its extraction, and repair_design counts them by net (173).

Equivalence
===========

equiv and rtl had failed their macros item on the 16 partition scan inputs
that the stitch rewires, and rtl had left 1,376 next states unmatched.

Scan inputs.
  With ``scan_en`` held at 0 every partition's scan enable is 0 (it is the
  port's buffer tree, net ``net11249`` and its siblings in the r13
  netlist), so its scan inputs select nothing. ``[[inserted]]`` now holds
  ``ec_cluster/scan_in*`` at 0 with ``scan_en``. ``signoff run --only
  equiv`` on r13 (commit ae357a0's configuration): 6 of 6 items passed.

Renamed registers.
  rtl's list of registers without a partner showed that synthesis swaps
  the indices of unpacked arrays (the RTL's ``u_merge.timer[11][2]`` is
  ``u_merge.timer[2][11]`` in the netlist, and ``u_merge.stream_q`` comes
  out as three rows of 16 bits), and that the RTL side names the merge's
  output registers after the top's nets (``merge_drain_request``) where the
  netlist keeps ``u_merge.drain_request``. Pairing by name had compared
  different bits (``u_queue.head_lane_q[1][0]``). These registers are now
  listed under ``[[retimed]]``. ``signoff run --only rtl`` on r13: 7 of 7
  items passed, with 8,647 of 8,647 next states, 926 macro inputs and 227
  outputs proved equal to the RTL.

Static drop
===========

Sign-off's drop analysis takes a partition as one macro. In its current
file of the r13 top, 47.8 of the 50 mA of ``u_cluster_nw`` enter the top's
M6 within 16 um of the partition's middle row (own sum of the M5 to M6
via currents by row), and every VDD pin strap of the partition has one
node at its middle, at y = 235.98 um, where 2.33 mA enter. 11 mV of the
33.4 mV fall along the 2.3 um of 0.12 um wide M5 between that node and
the nearest M6 strap. The partition's rows draw their current all along
those straps, so the figure belongs to the macro model, not to the grid.
ir's row in ``signoff/pending`` now starts with 'tool:'.

``make ir-flat`` (``scripts/ir_flat.py``) stands in for it. It joins every
partition's cells, SRAMs and supply wires into the top's database, placed
and mirrored as its instance, sets the power of each instance from both
levels' sign-off runs and the SRAM power of the configuration, feeds each
rail at the bump sites of ``signoff/ec_farm_power.toml``, and solves with
OpenROAD's PDN analysis. Sheet resistances come from the platform's
``setRC.tcl`` (M8 and M9 take M7's 0.401 ohm a square). On the r13 final
databases (3 min 36 s):

========================================== ========== ========== ========
Figure                                      VDD        VSS        Limit
========================================== ========== ========== ========
Drop at the top's cells                     0.95%      0.98%      2.5%
Drop at any cell                            2.22%      2.18%      3.0%
Top's share at the partitions' cells        2.07%      1.99%      2.5%
Partitions kept as macros (``--lumped``)    4.77%      4.35%      2.5%
========================================== ========== ========== ========

The top's share at a partition cell is the flat drop less the drop that
the partition's own sign-off run found at that cell (313,472 cells
compared). The worst cells of both rails are the context SRAMs of lane 1,
near the partitions' west edges. ``--lumped`` reproduces the command's
4.77% and 4.35% exactly and fails, which is the check's run on a bad input.

Scan shift
==========

Chains 0 and 1 are the only chains with ``cfg_clk`` flops (88 and 44).
Their clock passes 27 buffers, among them the 25 delay buffers that
balance ``cfg_clk`` to ``clk`` in the north band, where a ``clk`` flop's
passes 18 to 21. The kit's cell models have no delay, so at each of the 9
and 11 places where a chain passes from a ``clk`` flop to a ``cfg_clk``
flop, the ``cfg_clk`` flop took its predecessor's new value in the same
time step: chain 0 read 1,884 cycles for 1,893 flops, chain 1 1,883 for
1,894. A scratch bench that printed every flop's QN each cycle showed the
skip at exactly those crossings, and none elsewhere. The simulation now
gives each flop and latch output 10 ps in copies of the models (commit
0843345). Scratch runs on the r13 final netlists gave 40 passed, 0
failed; with two chain flops made negative-edge (``SDFLx1``) in a copy of
the netlist, chains 0 and 2 failed (36 passed, 2 failed). Hold at these
crossings is sign-off's: r13 missed it at ``u_config/clear_mask_q[0,2,3,6]``
in shift.

Hand-off views
==============

The top's view sessions read the SDC without ``::clock_tree_built`` and
without a mode, so the port budgets did not follow the tree and
``scan_en`` was free. They now set both, as sign-off's sessions do
(function mode). A scratch session of the r13 slow view then read setup
-14.5 ps and hold -17.2 ps, against sign-off's -14.8 and -16.9 ps, where
the views had read -496.5 and -3,637.7 ps. Of the 830 drivers without
parasitics in that session, 757 are the tree's dummy loads
(``clkload*``), 60 are SRAM outputs and 9 are unread input ports, none
with a routed wire. The other four are the SRAM gate's delay cells, whose
nets sign-off's SPEF names with their hierarchy twice, so those four nets
are timed without wires.

Picture
=======

The r14 layout is r13's with 203 masters swapped for twins of the same
footprint, and no shape moved, so no new picture was drawn:
``runs/ec_farm_r13_route.png`` shows it.

Sign-off of the r14 top
=======================

``signoff run signoff/ec_farm.toml --record`` (signoff 1.6d, 8 cores) on
the final database of the ECO with both its setup and hold swaps (commit
0235a39) ended ``SIGNOFF OPEN ec_farm (not signed off): 26 passed; open:
ir, slack, electrical``. Its check lines are in
``runs/ec_farm_signoff.txt`` and its 18 figures in ``runs/signoff.csv``. A
run of the ECO with the setup swaps alone (commit 351b3b3) had given the
same verdict with hold as on r13.

=============================== ===================== =====================
Figure                          r13 (route stage)     r14 (ECO)
=============================== ===================== =====================
Setup, SS, func (ps)            -14.8                 +5.0
Hold, SS / TT / FF (ps)         -16.9 / -14.4 / -10.8 met / met / -2.3
Pins over the slew limit, SS    330                   330
Drop, VDD / VSS                 4.77% / 4.35%         4.77% / 4.35%
Power (mW)                      156.38                156.38
equiv, rtl                      open                  pass
Checks passed                   24                    26
=============================== ===================== =====================

The project's own checks on the final databases and netlists of that ECO:

========================= ============================================================
Check                     Result
========================= ============================================================
``make ir-flat``          6 passed (0.95% and 0.98% at the top's cells, 2.22% at any cell)
``make flat-timing``      78 of 88 rows; func setup +5.0 ps SS, hold -6.6 ps SS, -10.0 ps FF
``make own-figures``      34 passed (SLVT 21.6% top, 9.2% partition, 12.5% farm)
``make lane-latency``     42 passed (5, 4 and 5 cycles on all 12 lanes)
``make reset-xsim``       50 passed on the final netlists
``make scan-shift``       40 passed (all 16 chains)
``make handoff``          views of both levels written; the top's slow view reads
                          setup +5.3 ps and hold -14.6 ps (path not traced)
========================= ============================================================

Hold at sign-off misses only at FF, by 2.3 ps on 3 partition inputs. Flat
timing, with the partitions' netlists in place of their views, finds 6
spine segments into and out of the partitions that miss hold by 4.8 to
10.0 ps at FF, and the bitstream from the sw partition to its spine row
by 6.6 ps at SS. The ECO takes cells only from paths that a register of
the top launches, so the paths that leave a partition keep their cells.
Those misses, and the slew misses, need cells with wires. The next step
is an ECO that adds hold and slew buffers and routes only their nets,
which the router here does not do: it routes every net that has a guide,
and a database whose other nets keep their wires without guides made it
take those up as well.
