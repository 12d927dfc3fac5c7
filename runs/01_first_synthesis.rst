First synthesis and the lane count
==================================

Run: commit 649ec04's RTL with ``LANES = 12`` (the plan's value), synthesized
at SS with the grade's constraints, then floorplan and placement.

What it showed
--------------

The design came out at 2.4 times its planned size. Synthesis reported:

::

   cells 196909
   registers 25450
   area 36858 (of which macros 10134)
   worst slack -237 (ideal clocks, before repair)

Synthesized alone, one lane is about 11,000 cells (1,290 um2) and the matched
filter about 40,000 cells. The lane holds four constant multiplications by the
K table, two slicers, the cancellation and two distance sums at exact width,
and each constant multiplication costs 500 to 600 cells in every form that was
tried. The plan's estimate of 3,500 cells a lane assumed narrower arithmetic.

Placement at 12 lanes still met the period within the limit (worst setup slack
-25.1 ps at SS with the grade, 61.9% over the L), so timing is not what limits
the lane count.

Decision
--------

The requirements set the lane count from the first synthesis, nearest to
80,000 placed cells. Every lane count from 5 up lands above that, so we take
the bottom of the range, ``LANES = 5``. The worst case then needs five passes
per RE. The bench measures 242.8 cycles per RB on the workload run against the
goal of 251. The survivor store follows with three macros, so the block holds
13 SRAM macros rather than the 16 that the requirements mention.

=====  ==========  =========  ============  =================
Lanes  Synth cells  Registers  Area (um2)    Cycles per RB
=====  ==========  =========  ============  =================
12     196,909     25,450     36,858        146.7 (bench)
5      121,126     16,207     25,969        242.8 (bench)
=====  ==========  =========  ============  =================

The matched filter is the next largest unit. Sharing its products over two
cycles per fetch, with the Gram terms once per record on the same array, is
the next step.
