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
===  ==========  =====  =============  ========  ========  ===============  ========  ===  ==========  =====  =======

Sign-off on r06 (``--only slack,electrical``): setup -9.6 ps at SS, hold
+7.9 ps, electrical clean. Sign-off on r07 (``--only slack,power,ir``):
setup +5.4 ps, hold +8.8 ps, 158 mW, static drop 5.7% on VDD and 202% on VSS;
``--only drc``: no rule beyond a stock block's, so the six-row supply stacks
cleared M6.W.2.

``syn`` marks a figure from synthesis (ideal clocks, no repair). Cells is the
synthesized count; the placed runs add port buffers, repair, the clock tree,
taps and fill. Runs r03 and r04 (marked ``*``) used the work tree while the
matched filter and scheduler were being changed, so they name the nearest
commit only. Runs r05 and r06 are clean builds in their own folders; r06 adds the
scan enable repair and the shift-mode reset bound.

Records: ``01_first_synthesis.rst`` (the lane count), ``02_first_route.rst``
(the first routed design and the sign-off run on it).
