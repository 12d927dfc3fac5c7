Runs
====

Setup slack is at SS with the grade, hold at SS and FF, all from the flow's own
timing with estimated or routed parasitics as the stage gives. Area is the
standard-cell area without fill; utilization is over the L-shaped core.

===  ==========  =====  =============  ========  ========  ===============  ========  ===  ==========  =====  =======
Run  RTL         Lanes  Stage reached  WNS (ps)  TNS (ps)  Hold SS/FF (ps)  Overflow  DRC  Area (um2)  Util   Cells
===  ==========  =====  =============  ========  ========  ===============  ========  ===  ==========  =====  =======
r01  649ec04     12     placement      -25.1     -4,890    not timed        n/a       n/a  26,724 syn  61.9%  196,909
r02  649ec04     5      synthesis      -357 syn  n/a       n/a              n/a       n/a  15,835 syn  n/a    121,126
r03  21d75a4*    5      route          -18.6     -965      +21.4 / +6.8     0         0    22,520      64.0%  n/a
r04  21d75a4*    5      final (ECO)    -20.5     -1,358    +24.0 / +8.5     0         0    n/a         n/a    n/a
r05  189dce1     5      final (ECO)    +0.2      0         +23.2 / +9.8     0         0    18,424      63.7%  95,064
r06  r05, fixes  5      final (ECO)    -20.5     -1,287    +18.8 / +6.9     0         0    n/a         63.3%  95,064
r07  ab38b01     5      final (ECO)    -4.5      n/a       +21.6 / +7.4     0         0    n/a         63.4%  95,064
r08  1c6dd6e     5      final (ECO)    -0.1      -0.1      +22.1 / +8.3     0         0    18,326      63.5%  95,064
r09  cf6b388     5      final (ECO)    -16.6     -758      +22.4 / +8.5     0         0    18,225      63.6%  94,411
r10  r09, hooks  5      final (ECO)    -12.2     -335      +23.2 / +9.1     0         0    18,374      64.0%  94,411
r11  cf93733     5      final (ECO)    +22.7     0         +19.1 / +9.4     0         0    18,278      63.0%  96,626
r12  ca465f8     5      final (ECO)    +20.1     0         +20.6 / +9.7     0         0    18,290      63.0%  96,626
r14  f1182ff     5      final (ECO)    +13.0     0         +20.1 / +9.3     0         0    18,316      63.0%  96,626
r15  fce6748     5      final (ECO)    +16.9     0         +23.5 / +8.9     0         0    18,289      63.0%  96,626
r16  bcadb62     5      final (ECO)    +20.3     0         +23.9 / +8.9     0         0    18,381      63.2%  96,560
r17  5a58fe8     5      final (ECO)    +19.6     0         +23.0 / +8.7     0         0    18,386      63.2%  96,560
r18  f621285     5      final (ECO)    +19.6     0         +23.0 / +8.7     0         0    18,386      63.2%  96,560
r19  24247ac     6      final (ECO)    +19.1     0         +26.3 / +5.1     0         0    12,917      63.1%  65,578
r20  e8f110c     7      final (ECO)    +18.5     0         +21.9 / +8.8     0         0    13,066      63.2%  65,666
r21  9161a54     7      final (ECO)    +16.4     0         +24.7 / +9.5     0         0    12,142      63.3%  59,732
r22  34de770     7      final (ECO)    +30.2     0         +26.8 / +9.9     0         0    12,130      63.3%  59,732
r23  0fc560e     7      final (ECO)    +32.3     0         +24.8 / +9.8     0         0    n/a         n/a    59,732
r24  e64e95e     7      final (ECO)    +32.4     0         +24.8 / +9.8     0         0    12,130      63.3%  59,732
r25  e64e95e+    7      final (ECO)    +13.0     0         +20.3 / +5.5     0         0    11,438      61.3%  59,732
r26  664f1fb     7      final (ECO)    +30.7     0         +13.5 / +8.5     0         0    12,560      63.0%  66,256
r27  98f94e1     5      placement      +21.0     0         +7.6 / -8.9      n/a       n/a  12,646      62.1%  69,521
r28  98f94e1     6      placement      +35.5     0         +7.1 / -8.2      n/a       n/a  11,848      61.4%  65,145
r29  98f94e1     8      placement      +12.4     0         +8.0 / -8.3      n/a       n/a  14,573      70.4%  83,734
r30  b58ac2b     7      final (ECO)    +30.7     0         +13.5 / +8.5     0         0    12,560      63.0%  66,256
r31  d903fde     7      final (ECO)    +4.3      0         +19.5 / +9.0     0         0    12,321      62.3%  63,120
r32  30a323a     7      final (ECO)    +4.7      0         +22.2 / +7.7     0         0    12,283      62.2%  63,120
r33  4968c5e+    7      placement      +18.2     0         +7.6 / -8.5      n/a       n/a  14,068      67.2%  75,121
r34  deafc37+    7      placement      +27.1     0         +7.5 / -10.0     n/a       n/a  13,802      66.5%  74,765
r35  111e61a     7      final (ECO)    +24.9     0         +21.9 / +6.6     0         0    14,336      68.0%  76,330
r36  111e61a     7      placement      +17.3     0         n/a              n/a       n/a  13,991      67.0%  76,330
r37  c4dad21     7      final (ECO)    +24.9     0         +21.9 / +6.6     0         0    14,336      68.0%  76,330
r38  43518da     7      final (ECO)    +24.9     0         +21.9 / +6.6     0         0    14,336      68.0%  76,330
r39  3d460cb     6      final (ECO)    +21.8     0         +23.5 / +9.3     0         0    15,009      64.3%  80,578
r40  50b3504     7      placement      +38.7     0         +8.1 / -10.6     n/a       n/a  14,867      62.2%  80,621
r41  50b3504     6      placement      +27.3     0         +7.6 / -8.3      n/a       n/a  14,359      61.1%  80,578
r42  50b3504     5      placement      +23.4     0         +8.1 / -7.3      n/a       n/a  15,819      64.1%  83,253
r43  50b3504     8      placement      +11.5     0         +7.9 / -7.7      n/a       n/a  17,282      60.9%  100,083
r44  50b3504     7      placement      -0.3      -0.3      +7.6 / -7.3      n/a       n/a  14,466      61.2%  80,621
r45  50b3504     7      placement      +11.9     0         +7.5 / -7.7      n/a       n/a  14,480      62.4%  80,621
r46  50b3504     6      placement      +20.8     0         +8.5 / -8.3      n/a       n/a  14,416      61.6%  80,578
r47  50b3504     7      placement      +48.9     0         +7.3 / -9.4      n/a       n/a  14,880      63.8%  80,621
r48  50b3504     6      placement      +26.1     0         +7.2 / -7.8      n/a       n/a  14,442      62.8%  80,578
r49  50b3504     5      placement      +33.1     0         +7.6 / -7.8      n/a       n/a  15,862      65.3%  83,253
r50  50b3504     8      placement      +18.5     0         +7.6 / -8.2      n/a       n/a  18,355      64.8%  100,083
r51  3d460cb     6      final (ECO)    +21.8     0         +23.5 / +9.3     0         0    15,009      64.3%  80,578
r52  fe1a5cf     6      final (ECO)    +12.3     0         +13.7 / +9.8     0         0    15,880      66.6%  80,150
r53  fe1a5cf     6      final (ECO)    +15.1     0         +21.3 / +9.4     0         0    14,936      64.1%  80,150
r54  388a8ee     6      final (ECO)    +15.4     0         +21.0 / +8.6     0         0    15,345      65.2%  80,150
r55  46dbcdc     6      placement      +17.9     0         +7.5 / -9.9      n/a       n/a  16,229      67.5%  87,736
r56  46dbcdc+    6      placement      +18.8     0         +8.7 / -8.5      n/a       n/a  16,234      64.0%  87,736
r57  49a8b3e*    6      placement      +36.1     0         +7.2 / -8.2      n/a       n/a  16,296      64.1%  87,905
r58  49a8b3e     6      final (ECO)    +26.6     0         +22.5 / +7.3     n/a       n/a  16,907      65.6%  87,905
r59  9404fb5     6      final (ECO)    +10.3     0         +21.3 / +9.4     0         0    16,379      64.3%  87,905
r60  9404fb5+    6      placement      +30.5     0         +7.8 / -8.2      n/a       n/a  16,369      64.3%  87,905
r61  831fe14     6      final (ECO)    +10.3     0         +21.3 / +9.4     0         0    16,379      64.3%  87,905
r62  9e915de     6      final (ECO)    +12.7     0         +21.9 / +8.8     0         0    16,370      64.3%  87,905
===  ==========  =====  =============  ========  ========  ===============  ========  ===  ==========  =====  =======

Sign-off on r06 (``--only slack,electrical``): setup -9.6 ps at SS, hold
+7.9 ps, electrical clean. Sign-off on r07 (``--only slack,power,ir``):
setup +5.4 ps, hold +8.8 ps, 158 mW, static drop 5.7% on VDD and 202% on VSS;
``--only drc``: no rule beyond a stock block's, so the six-row supply stacks
cleared M6.W.2.

Sign-off on r08 (``--only power,ir,grid,drc,slack,electrical``): setup
+10.1 ps, hold +8.6 ps, 159 mW, static drop 1.98% on VDD and 2.57% on VSS,
DRC clean beyond a stock block's rules. Sign-off on r09 (``--only slack``):
setup -5.8 ps on 30 endpoints. r10 tried the repair priced for speed on r09's
RTL from the work tree and was not signed off. r11 onwards carry the frozen
RTL. A whole run on r12 was stopped after its slack (+30.6 ps setup, +9.9 ps
hold), electrical (the scan enable's port net over the slew limit), power and
DRC checks; r13 was overtaken by r14 unchecked; r14 is the layout of the
whole, recorded sign-off run, whose figures are in ``04_closure_and_freeze.rst``.
r15 is the clean ``make signoff`` run in a fresh clone with an empty build
folder (SIGNOFF PASS, setup +22.8 ps, hold +9.5 ps, every own check passing),
and its release run failed the rtl check on constant registers of the
survivor store. r16 carries that RTL fix and is the clean ``make signoff``
run of release 1.0 (SIGNOFF PASS, setup +27.4 ps, hold +8.8 ps), whose
figures ``runs/signoff.csv`` holds and the README gives; its own clock check
finds one trunk net partly on M4. Both release runs are recorded in
``06_release_1_0.rst``. r17 places each SRAM clock buffer beside its leaf
buffer, built from r16's placement in the work tree of commit 5a58fe8, and
its own clock check passes the trunk layers and guides. r18 is the clean
``make signoff`` run of release 1.1 (SIGNOFF PASS, setup +27.7 ps, hold
+9.1 ps, every own check passing); its final DEF is identical to r17's.

r19 to r24 carry the release 2.0 RTL (``08_area_recovery_and_seven_lanes.rst``):
r19 at six lanes, r20 at seven with release 1.1's matched filter (stopped at
its clock check), r21 with the half-array filter and the new outline, whose
clock check failed on one net's guides, r22 with the tree fix (its clean
sign-off run failed the rtl check on the RTL reader and the static drop), r23
with the denser supply mesh (its clean sign-off run failed one slew of the
``test_mode`` tree) and r24, the clean ``make signoff`` run of commit e64e95e:
SIGNOFF PASS, setup +41.7 ps, hold +9.45 ps, every own check passing.

r25 to r29 belong to release 2.0's second part
(``09_compaction_filter_rate_and_second_freeze.rst``). r25 is r24's RTL with
the placement settings that keep the synthesized netlist (commit 926d47b,
marked ``+``; its hold missed by 8.3 ps before the ECO). r26 is the clean
``make signoff`` run of commit 664f1fb, the second RTL freeze with the
full-array filter and compaction: SIGNOFF PASS, setup +42.8 ps and hold
+8.45 ps at sign-off, every own check passing. r27 to r29 place five, six and
eight lanes for the lane count, each on an outline sized by the floorplan's
rule except r29, which uses release 2.0's first outline; their hold at FF is
before the clock tree's hold repair.

r30 is release 2.0 (``10_release_2_0.rst``): the clean ``make signoff`` run
of commit b58ac2b, whose RTL differs from r26's only in the design's
assertions (freeze e10b5c4); its netlist and routed DEF equal r26's, and the
release run and the hand-off views were judged on its build.

r31 and r32 are release 2.1's power recovery (``11_power_recovery.rst``),
clean ``make signoff`` runs of the gated RTL with the flow's recovery passes.
r31 failed the sign-off rtl check (arrays with a clock for each element read
as memories) and electrical (92.8 ps at eight SRAM clock buffers' trunk
net). r32 ended in SIGNOFF PASS; its own clock check and the hand-off views'
constraint check fail, and it is not released. The standard cells' power
(``power_mw - macro_power_mw`` at TT on the workload) against the 35.9 mW
goal:

==========================================  ========  =====================
Attempt                                     mW        Judged by
==========================================  ========  =====================
r30, release 2.0                            42.12     sign-off power check
flow recovery alone on release 2.0's RTL    39.54     sign-off power check
all gates and the first flow recovery       34.02     sign-off power check
r31                                         34.12     sign-off power check
r32                                         34.49     sign-off power check
==========================================  ========  =====================

r33 to r38 are the repair of release 2.0's RTL and release 2.2
(``12_repair_of_release_2_0.rst``). r33 and r34 placed the work tree (marked
``+``: the scheduler's estimates at a 10-bit cut, then with the group's terms
taken at its start, and a lane still being written). r35 is the final RTL
through the flow, and r36 its placement with timing repair by sizing before
buffering (not kept). r37 is the clean ``make signoff`` of c4dad21: SIGNOFF
FAIL on the coverage check (an exclusion still naming the old shift) and the
mutant check (the directed bench's lane-count override did not build there).
r38 is the clean ``make signoff`` of 43518da, whose layout equals r35's and
r37's (the same routed DEF).

r39 to r54 are the rank 2 repair, the six lanes and release 2.3
(``13_release_2_3.rst``). r39 is the clean ``make signoff`` of 43fe659,
whose RTL is 3d460cb's, with SIGNOFF FAIL on two checks of the benches. r40 to r50 are the lane study's placements of the
final RTL, made before r39, with the lane count given to synthesis as a
parameter: r40 to r43 on the rule's outlines at 19% growth, r44 with the
wide-net trees on r40's outline, r45 and r46 with the trees on the largest
rule outline within 51,000 um2, and r47 to r50 with the trees on the rule's
outlines at 15% growth, which set the lane count.
r51 is the clean ``make signoff`` of 9b64e08, with the benches mended after
r39 and r39's layout. r52 took the scheduler's reads by slot compare (RTL
freeze fe1a5cf) through the flow, which ended at 66.6% utilization routed; its
sign-off run was stopped. r53 is the clean ``make signoff`` of 494ec96, with
the placement stage's last repairs in the new order, whose own clock check on
the tree's estimated wires failed at one SRAM clock pin. r54 is the clean
``make signoff`` of 388a8ee, with the macro clock buffers of far leaves moved
halfway to their pins, and the release build of release 2.3.

r55 to r61 are the exact rank 2 estimates and release 2.4
(``14_release_2_4.rst``). r55 placed the new RTL on release 2.3's outline
(67.5%), r56 on the rule's outline for it (``+``: the outline not yet
committed). r57 (``*``: the work tree, the products summed in halves before
the commit) placed with the first timing repair as before, which added 21,128
buffers, and r58 is the same RTL with that repair sizing only, through the
ECO, whose clock checks failed at the tree stage (one SRAM clock pin) and on
one trunk net's guides. r59 hangs far macro clock buffers one level higher
and passes all three clock checks. r60 tried a first timing repair that changes a few
cells at a time: from -297 ps it changed nothing, and the next repair added
19,848 buffers (not kept).
r61 is the clean ``make signoff`` of 831fe14, whose layout equals r59's, and
the release build of release 2.4.

r62 is release 2.5 (``15_release_2_5.rst``): release 2.4's RTL with the tree
stage's driver rule for the clock-path slew limit, and the clean ``make
signoff`` of 9e915de, the release build of release 2.5.

``syn`` marks a figure from synthesis (ideal clocks, no repair). Cells is the
synthesized count; the placed runs add port buffers, repair, the clock tree,
taps and fill. Runs r03 and r04 (marked ``*``) used the work tree while the
matched filter and scheduler were being changed, so they name the nearest
commit only. Runs r05 and r06 are clean builds in their own folders; r06 adds the
scan enable repair and the shift-mode reset bound.

Records: ``01_first_synthesis.rst`` (the lane count), ``02_first_route.rst``
(the first routed design and the sign-off run on it), ``03_supply_grid.rst``
(the static IR drop), ``04_closure_and_freeze.rst`` (setup closure, the clock
tree's macro pins and trunk layers, RTL freeze and the whole sign-off run),
``05_clock_trunks_resets_and_signoff.rst`` (the clock trunks off M4, reset
release in either order and the clean sign-off run), ``06_release_1_0.rst``
(release 1.0), ``07_release_1_1.rst`` (the SRAM clock buffers, the route
guides and release 1.1) and ``08_area_recovery_and_seven_lanes.rst`` (the
unit breakdown, the specialised lanes, the lane count and the release 2.0 RTL
freeze) and ``09_compaction_filter_rate_and_second_freeze.rst`` (compaction,
the full-array filter, the lane count set again, the placement growth, the
directed bench, the lane proofs and the second freeze) and
``10_release_2_0.rst`` (the timing models' ring-input hold, the reset and
start-up checks, the held-decision rule and release 2.0) and
``11_power_recovery.rst`` (the power split, the clock gates, the flow's
recovery passes and the release 2.1 candidate) and
``12_repair_of_release_2_0.rst`` (the repaired arithmetic, the zero-forcing
estimates, the filter's rate from 13 lanes up, the assertions in shift mode
and release 2.2) and ``13_release_2_3.rst`` (the rank 2 candidate pair, the
wide-net trees, the lane count set again at six and release 2.3) and
``14_release_2_4.rst`` (the exact rank 2 estimates, the outline for them,
placement's first timing repair and release 2.4) and ``15_release_2_5.rst``
(the clock-path slew limit, the electrical check of the routed design and
release 2.5).
