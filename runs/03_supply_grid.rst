Static IR drop and the supply grid (r08)
=========================================

Run r07 was the first to measure static drop, and it missed the 3% limit on
both rails: 5.7% on VDD and 202% on VSS. The VSS figure is not a drop that a
working grid can give, so we read the solver's current files before changing
anything.

Cause
-----

- VSS carried its current along M5 and the M1 and M2 rails near the bottom
  edge, and almost no current passed between M6 and M7 in the lower arm east
  of x = 100 um. Counting the supply vias in the floorplan showed 536 full
  M5-to-M8 stacks on VDD but only 190 full and 52 partial ones on VSS.
- The M8 pitch is four M6 pitches, so every M8 strap sits at the same place
  against the M6 stripes. Each VSS M8 strap overlapped a VDD M6 stripe by a
  few nanometres, and a stack cannot put its M6 pad there. The offsets of the
  two layers count from different points of the stripe pair, which the grid
  script had not allowed for.
- VDD's worst points were the three survivor register files. Each is 28 um
  tall and meets one M8 strap of each net, and their 0.12 um M5 straps dropped
  up to 40 mV along their length.

Fix
---

- The M8 pair (4.2 um with its spacing) now lies centred in the 4.728 um gap
  between M6 pairs, 0.264 um clear on each side.
- The macro grid's M5 straps are 0.408 um wide, the nearest legal width over
  three times the core straps'. Their stacks to M8 now have five columns of
  cuts.

Result
------

Sign-off on commit 1c6dd6e (``--only power,ir,grid,drc,slack,electrical``):

======================  ===========  ==========
Figure                  r07          r08
======================  ===========  ==========
VSS stacks M5 to M8     190 + 52     304 + 226
VDD stacks M5 to M8     536          304 + 217
Static drop, VDD        5.7%         1.98%
Static drop, VSS        202%         2.57%
Power (workload)        158 mW       159 mW
Setup at SS             +5.4 ps      +10.1 ps
Hold                    +8.8 ps      +8.6 ps
DRC, grid, electrical   pass         pass
======================  ===========  ==========

The stack counts for r08 give core stacks (one column) plus macro stacks (five
columns); r07's VDD count is of core and macro stacks together. From the
sign-off log::

    VDD  Worstcase voltage: 6.86e-01 V   Average IR drop: 4.21e-03 V   Percentage drop: 1.98 %
    VSS  Worstcase voltage: 1.80e-02 V   Average IR drop: 4.34e-03 V   Percentage drop: 2.57 %

The drop is fed from the block's M9 pins over their full length, as the
sign-off command does when no bumps are given. The SRAM power is the 4 mW per
macro of the specification, and the macros' own drop is not modelled, so the
figure is an estimate for the macros. Current density was not judged.
