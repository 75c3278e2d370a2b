..
   ===========================================================================
   runs.rst  Table of runs that decided something
   ===========================================================================

=============
ec_farm runs
=============

Each run that decided something is listed below, failed ones too. Slacks are
at the slow corner in ``func`` with ideal clocks. Cell counts leave out tap
and filler cells and the SRAMs. Overflow marked GR comes from a scratch
global route on the placed database.

===== ========== ====================== ========== ======== ======== ========== ====== ======= ========== ======== =========================
Run   Level      Stage reached          WNS (ps)   TNS (ps) Hold     Overflow   DRC    Cells   Area (um2) Commit   Record
===== ========== ====================== ========== ======== ======== ========== ====== ======= ========== ======== =========================
r01   ec_cluster synthesis, LANES 4     n/a        n/a      n/a      n/a        n/a    51,601  6,647      25518e4  ``r01_lanes_choice.rst``
r01   ec_farm    synthesis, LANES 4     n/a        n/a      n/a      n/a        n/a    41,499  n/a        25518e4  ``r01_lanes_choice.rst``
r02   ec_cluster placement, LANES 3     +151.5     0        n/a      n/a        n/a    27,629  4,283      f06136b  ``r02_cluster_place.rst``
r03   ec_farm    placement, LANES 3     +9.7       0        n/a      2,864 (GR) n/a    40,954  6,323      0aea515  ``r03_farm_place.rst``
r04   ec_farm    placement, LANES 3     -2.4       -16.9    n/a      n/a        n/a    40,613  6,343      e7d20a5  ``r04_farm_place_credit.rst``
r05   ec_cluster detailed route, run 3  +11.1      0        +5.0     0          2      n/a     7,573      0c13298  ``r05_cluster_backend.rst``
r06   ec_farm    global route (r03)     +12.1      0        -18.7    2,529      n/a    49,776  n/a        e7d20a5  ``r06_farm_cts.rst``
r07   ec_cluster sign-off, PASS         +30.3      0        +0.6     0          0      30,320  4,563      dbdc650  ``r07_cluster_signoff.rst``
r08   ec_farm    tree, global route     +15.4      0        +2.9     0 on M2-M9 n/a    n/a     n/a        b00d8a6  ``r08_farm_layers.rst``
r08   ec_farm    placement, merged      +3.5       0        n/a      696 (GR)   n/a    n/a     n/a        d5736a0  ``r08_farm_layers.rst``
r09   ec_farm    tree, one region       +23.0      0        +3.2     172 (GR)   n/a    43,268  n/a        82824e7  ``r09_farm_grt.rst``
r09   ec_farm    global route           -84.4      -6,301.9 -80.0    0          n/a    n/a     n/a        82824e7  ``r09_farm_grt.rst``
r10   ec_farm    global route, 0.10     +14.6      0        +0.4     0          n/a    n/a     n/a        894950e  ``r10_farm_route.rst``
r10   ec_farm    detailed route, pass 1 +13.8      0        +1.0     0          36,920 n/a     n/a        91aea29  ``r10_farm_route.rst``
r10   ec_farm    global route, SRAM on  +10.7      0        +5.0     0          n/a    n/a     n/a        2a8284d  ``r10_farm_route.rst``
r11   ec_cluster sign-off, PASS, again  +30.3      0        +0.6     0          0      30,320  4,563      42040a7  ``r11_farm_rebuild.rst``
r11   ec_farm    tree, final views      +17.3      0        +1.9     n/a        n/a    n/a     n/a        79741f1  ``r11_farm_rebuild.rst``
r11   ec_farm    repair, first route    +10.2      n/a      +5.0     0          n/a    n/a     n/a        8f89331  ``r11_farm_rebuild.rst``
r11   ec_farm    global route, new      -25.2      -675.2   -16.1    0          n/a    n/a     n/a        8f89331  ``r11_farm_rebuild.rst``
r11   ec_farm    detailed route, pass 6 n/a        n/a      n/a      0          4,523  n/a     n/a        8f89331  ``r11_farm_rebuild.rst``
r12   ec_farm    detailed route, r11 db n/a        n/a      n/a      0          6,247  n/a     n/a        8f89331  ``r12_farm_clock.rst``
r12   ec_farm    tree, north root       +14.5      0        -1.5     n/a        n/a    n/a     n/a        cf87607  ``r12_farm_clock.rst``
r12   ec_farm    repair, first route    +15.6      n/a      +5.0     0          n/a    n/a     n/a        cf87607  ``r12_farm_clock.rst``
r12   ec_farm    global route, new      -0.2       -0.2     -19.4    5          n/a    n/a     n/a        cf87607  ``r12_farm_clock.rst``
r12   ec_farm    detailed route, pass 1 n/a        n/a      n/a      5          35,112 n/a     n/a        cf87607  ``r12_farm_clock.rst``
r13   ec_cluster sign-off, PASS, 1.6d   +30.3      0        +0.6     0          0      30,320  4,563      05eceff  ``r13_farm_spine.rst``
r13   ec_farm    placement, respread    +1.1       0        n/a      n/a        n/a    39,987  6,211      8d2209b  ``r13_farm_spine.rst``
r13   ec_farm    tree                   +13.6      0        +2.9     n/a        n/a    n/a     n/a        8d2209b  ``r13_farm_spine.rst``
r13   ec_farm    global route           -12.1      n/a      -4.2     0          n/a    n/a     n/a        2bf9066  ``r13_farm_spine.rst``
r13   ec_farm    detailed route         n/a        n/a      n/a      0          0      n/a     n/a        2bf9066  ``r13_farm_spine.rst``
r13   ec_farm    sign-off, OPEN         -14.8      -193.7   -16.9    0          0      43,713  7,016      b6b94df  ``r13_farm_spine.rst``
r14   ec_farm    ECO, full route trial  -40.5      -514.4   +5.8     n/a        1      n/a     n/a        trial    ``r14_farm_eco.rst``
r14   ec_farm    ECO, twins             +5.3       0        -19.4    n/a        0      43,713  n/a        351b3b3  ``r14_farm_eco.rst``
r14   ec_farm    sign-off, OPEN         +5.0       0        -16.9    0          0      43,713  7,016      351b3b3  ``r14_farm_eco.rst``
r14   ec_farm    ECO, hold twins        +5.3       0        -12.3    n/a        0      43,713  n/a        0235a39  ``r14_farm_eco.rst``
r14   ec_farm    sign-off, OPEN         +5.0       0        -2.3     0          0      43,713  7,016      0235a39  ``r14_farm_eco.rst``
r15   ec_farm    wire ECO, round one    -13.8      -46.8    -2.2     n/a        0      44,313  n/a        45702e5  ``r15_farm_eco_wires.rst``
r15   ec_farm    ECO, last twins        +7.4       0        +3.0     n/a        0      44,313  n/a        45702e5  ``r15_farm_eco_wires.rst``
r15a  ec_farm    sign-off, FAIL (lvs)   +7.2       0        +4.8     0          0      44,313  7,075      45702e5  ``r15_farm_eco_wires.rst``
r16a  ec_farm    wire ECO, 40 ps margin +5.3       n/a      -25.0    n/a        126    n/a     n/a        70f029e  ``r16_farm_eco_derate.rst``
r16c  ec_farm    wire ECO, derate       +5.3       n/a      -12.3    n/a        4      n/a     n/a        0dfb432  ``r16_farm_eco_derate.rst``
r16d  ec_farm    detailed route, clean  n/a        n/a      n/a      0          1      n/a     n/a        703f6d9  ``r16_farm_eco_derate.rst``
r16d  ec_farm    route, later passes    n/a        n/a      n/a      n/a        0      n/a     n/a        b97059c  ``r16_farm_eco_derate.rst``
r16d  ec_farm    ECO, twins             +5.4       0        -10.4    n/a        0      n/a     n/a        0dfb432  ``r16_farm_eco_derate.rst``
r16d  ec_farm    wire ECO, round one    n/a        n/a      n/a      n/a        0      n/a     n/a        0dfb432  ``r16_farm_eco_derate.rst``
r16d  ec_farm    wire ECO, round two    n/a        n/a      -4.9     n/a        27     n/a     n/a        c878a5b  ``r16_farm_eco_derate.rst``
r17   ec_farm    round two, pass 3      n/a        n/a      n/a      n/a        8      n/a     n/a        c5e4d6a  ``r17_farm_round_two.rst``
r17   ec_farm    round two, pass 4      n/a        n/a      n/a      n/a        24     n/a     n/a        c5e4d6a  ``r17_farm_round_two.rst``
r17   ec_farm    pass 4, iteration 36   n/a        n/a      n/a      n/a        9      n/a     n/a        trial    ``r17_farm_round_two.rst``
r17a  ec_farm    round one, last twins  +19.5      n/a      -4.9     n/a        0      n/a     n/a        c5e4d6a  ``r17_farm_round_two.rst``
r17a  ec_farm    sign-off, part, FAIL   +6.1       0        +4.2     n/a        0      44,075  n/a        c5e4d6a  ``r17_farm_round_two.rst``
r17a  ec_farm    flat timing            +13.5      0        -5.4     n/a        n/a    n/a     n/a        c5e4d6a  ``r17_farm_round_two.rst``
r17b  ec_farm    round one, estimate    n/a        n/a      n/a      n/a        0      n/a     n/a        2c0b284  ``r17_farm_round_two.rst``
r17b  ec_farm    round two, pass 2      n/a        n/a      n/a      n/a        15     n/a     n/a        2c0b284  ``r17_farm_round_two.rst``
r18a  ec_farm    round two, keep-out    n/a        n/a      n/a      n/a        4      n/a     n/a        22606ae  ``r18_farm_release.rst``
r18   ec_farm    wire ECO, round one    -20.0      n/a      -7.3     n/a        0      n/a     n/a        22606ae  ``r18_farm_release.rst``
r18   ec_farm    round two, pass 3      n/a        n/a      n/a      n/a        7      n/a     n/a        22606ae  ``r18_farm_release.rst``
r18   ec_farm    ECO, last twins        +10.6      n/a      -0.7     n/a        0      n/a     n/a        22606ae  ``r18_farm_release.rst``
r18   ec_cluster sign-off, PASS         +30.3      0        +0.6     0          0      30,320  4,563      22606ae  ``r18_farm_release.rst``
r18   ec_farm    sign-off, OPEN         +9.2       0        +1.4     0          0      44,108  7,092      22606ae  ``r18_farm_release.rst``
r18   ec_farm    flat timing            +10.4      0        -2.8     n/a        n/a    n/a     n/a        22606ae  ``r18_farm_release.rst``
s19   ec_farm    flat timing with TT    +10.4      0        -2.8     n/a        n/a    n/a     n/a        1ddbf9a  ``r19_farm_closure.rst``
s19a  ec_farm    round one, split       -67.1      n/a      -6.5     n/a        1      n/a     n/a        trial    ``r19_farm_closure.rst``
r19   ec_cluster sign-off, PASS         +30.3      0        +0.6     0          0      30,320  4,563      06a83df  ``r19_farm_closure.rst``
r19   ec_farm    ECO, twins             +5.4       n/a      -14.5    n/a        0      n/a     n/a        06a83df  ``r19_farm_closure.rst``
r19   ec_farm    round one, pass 1      -21.0      n/a      -0.9     n/a        1      n/a     n/a        06a83df  ``r19_farm_closure.rst``
r19   ec_farm    round one, pass 2      n/a        n/a      n/a      n/a        33     n/a     n/a        06a83df  ``r19_farm_closure.rst``
s19b  ec_farm    round two, slew alone  n/a        n/a      n/a      n/a        66     n/a     n/a        06a83df  ``r19_farm_closure.rst``
s19c  ec_farm    round one, 25% margin  -58.5      n/a      -7.0     n/a        0      n/a     n/a        trial    ``r19_farm_closure.rst``
r20   ec_cluster sign-off, PASS         +30.3      0        +0.6     0          0      30,320  4,563      6d45371  ``r20_farm_eco_estimate.rst``
r20   ec_farm    round one, pass 1      -40.8      -773.5   -8.4     n/a        44     n/a     n/a        6d45371  ``r20_farm_eco_estimate.rst``
r20   ec_farm    round one, pass 2      n/a        n/a      n/a      n/a        1,039  n/a     n/a        6d45371  ``r20_farm_eco_estimate.rst``
s20   ec_farm    last twins on pass 1   -0.3       -0.3     +0.1     n/a        44     n/a     n/a        6d45371  ``r20_farm_eco_estimate.rst``
s20e  ec_farm    round one, fallback    -42.2      -856.3   -10.4    n/a        22     n/a     n/a        d299dcf  ``r20_farm_eco_estimate.rst``
s20e  ec_farm    last twins on pass 1   -3.7       -3.7     -1.9     n/a        22     n/a     n/a        d299dcf  ``r20_farm_eco_estimate.rst``
r21   ec_cluster detailed route         +10.4      0        +5.0     n/a        1      27,629  n/a        ee4d7e3  ``r21_cluster_route.rst``
s21a  ec_cluster route, later pass 2    n/a        n/a      n/a      n/a        1      n/a     n/a        trial    ``r21_cluster_route.rst``
s21b  ec_cluster pass 2, 1 um window    n/a        n/a      n/a      n/a        5      n/a     n/a        trial    ``r21_cluster_route.rst``
s21d  ec_cluster route, 64 iterations   n/a        n/a      n/a      n/a        0      n/a     n/a        9105ab4  ``r21_cluster_route.rst``
r21b  ec_cluster sign-off, PASS         +27.7      0        +1.6     0          0      n/a     4,563      9105ab4  ``r21_cluster_route.rst``
s22   ec_farm    global route, at limit +2.0       0        -1.4     0          n/a    n/a     n/a        12d24a5  ``r22_farm_release.rst``
r22   ec_cluster sign-off, PASS         +27.7      0        +1.6     0          0      n/a     4,563      9e6152f  ``r22_farm_release.rst``
r22   ec_farm    global route, 25%      -12.7      -43.6    +2.2     0          n/a    n/a     n/a        744e2a4  ``r22_farm_release.rst``
r22   ec_farm    detailed route, clean  n/a        n/a      n/a      0          0      n/a     n/a        744e2a4  ``r22_farm_release.rst``
r22   ec_farm    ECO, twins             +19.0      n/a      -18.1    n/a        0      n/a     n/a        cc3cf22  ``r22_farm_release.rst``
r22   ec_farm    round one, pass 3      n/a        n/a      n/a      n/a        1      n/a     n/a        cc3cf22  ``r22_farm_release.rst``
s22x  ec_farm    last twins, part       +17.7      0        -0.3     n/a        1      n/a     n/a        ad77a2c  ``r22_farm_release.rst``
r22b  ec_farm    round two, clean       +16.9      n/a      -9.8     n/a        0      n/a     n/a        ad77a2c  ``r22_farm_release.rst``
r22b  ec_farm    sign-off, FAIL         +18.5      0        -0.3     n/a        1      n/a     n/a        5731c8b  ``r22_farm_release.rst``
s23   ec_farm    last stage, trial      n/a        n/a      n/a      n/a        0      n/a     n/a        04f35b4  ``r23_farm_release.rst``
r23   ec_farm    last stage             +16.9      n/a      -0.6     n/a        0      n/a     n/a        04f35b4  ``r23_farm_release.rst``
r23   ec_cluster sign-off, PASS         +27.7      0        +1.6     0          0      30,324  4,563      3055736  ``r23_farm_release.rst``
r23   ec_farm    sign-off, OPEN (ir)    +19.0      0        +0.8     n/a        0      44,485  n/a        3055736  ``r23_farm_release.rst``
s24   ec_farm    last stage, eco.tcl    +16.9      n/a      -0.6     n/a        0      n/a     n/a        2712977  ``r23_farm_release.rst``
r24   ec_farm    sign-off, OPEN (ir)    +19.0      0        +0.8     n/a        0      44,485  n/a        2712977  ``r23_farm_release.rst``
===== ========== ====================== ========== ======== ======== ========== ====== ======= ========== ======== =========================
