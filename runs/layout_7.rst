Layouts 6 and 7
===============

Both were built on a new machine with ``make route handoff NUM_THREADS=4 ROUTE_THREADS=4``, layout-6 in a build
folder that held layout-5, and layout-7's slice in an empty one; layout-7's top comes from CI's run (below). The
same command on the flow of layout-5 first gave back layout-5 at both levels (slice
+50.1 / +15.5 ps with 47,893 cells, top +31.7 / +6.7 ps with 137,004 cells). A first build with eight threads,
from an empty folder, gave the same slice but another top (+5.9 / +7.1 ps); that top had been synthesized
without the slice's views (see layout-7 below), so the build shows nothing about the thread count. Every layout
on record keeps four threads, as CI does.

Layout-6: slice margins (commit b7364af)
----------------------------------------

The slice's SS timing view of layout-5 states a minimum period of 912.4 ps for its clock pin, which the top's
sign-off holds against the 909 ps clock. The view writer's own timer, in the session that writes the view,
reads 858.9 ps (``report_clock_min_period``), which is the clock less the slice's worst slack of +50.1 ps. Runs
in that session showed:

* with the setup uncertainty set to 0, both figures fall by its 25 ps (887.4 ps against 833.9 ps);
* with the derates taken off, the timer reads 808.0 ps and the view 875.6 ps, so the gap is no fixed offset;
* false paths from the registers of each bank or of the engine leave the view's figure unchanged, and its
  figure disappears only when every register's paths are false; the view has no latch or falling edge to count;
* the writer warns that it leaves out exceptions given with ``-through`` or ``-to``; the slice has only one,
  a false path to its scan outputs.

The view's figure therefore counts register paths with less credit for the clock tree's skew than the timer
gives; the writer's method was not read further. Two slices were built to test a cure, each in a build folder
of its own, with three threads:

* 20 to 25 ps more setup margin in repair (placement 40 to 60 ps, clock tree 30 to 55 ps, global route 25 to 45
  ps): the slice ended at +62.7 ps and the view stated 884.9 ps;
* the clock tree's skew bounded to 20 ps: the slice ended at +30.6 ps and the view stated 944.6 ps.

Layout-6 takes the margins. Its slice (47,891 cells, +62.7 / +14.6 ps) failed the sixth whole sign-off on
static drop alone, 1.24% on VSS along the top row's rail (``runs/signoff_slice_5.rst``). Its top ended at +8.0
/ +5.9 ps with 144,686 cells, 7,682 more than layout-5.

Layout-7: pins clear of the grid's via stacks (commit 41a6f08)
--------------------------------------------------------------

The floorplan kept each pin clear of the straps on its own layer. The M3 pins of the slice's north edge stood
on the stacks from the M5 straps down to the rails, which pass M3 and M4, so the grid left seven VSS vias of the
top row's rail out (``reports/3_pdn_failed_vias.rpt``), among them the only one between x = 65.1 um and 119.1
um. The floorplan now keeps pins clear of the layers that a strap's vias pass through as well. The slice's grid
has no failed VSS via, and the slice passed its seventh whole sign-off with 0.52% of drop.

Layout-7's top is the one that CI's run of commit 41a6f08 built (``runs/ci.rst``). The main build of the same
commit, started by ``make route handoff`` in an empty build folder, synthesized the top without the slice's
views: the Makefile took them by a wildcard read when make started, before the slice existed. That top had
83,068 cells at synthesis against 80,472, and 151,275 after routing with -13.4 ps of setup. Commit 1f09a5e makes
the views prerequisites of the top's synthesis; CI, which synthesizes the top in a make of its own after the
slice, gave the same netlist with the fix as without it.

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup / hold (ps)
     - top setup / hold (ps)
   * - detailed placement
     - +80.4
     - +67.9
   * - clock tree, before its repair
     - -23.2 / -68.8
     - -45.6 / -92.8
   * - after the clock tree's repair
     - +73.1 / +12.0
     - +10.8 / +5.6
   * - global route
     - +22.2 / +12.2, no overflow
     - +1.8 / +5.1, no overflow
   * - detailed route
     - +53.2 / +10.9, no violation
     - -38.7 / +3.1, no violation
   * - final, after the ECO
     - +53.3 / +14.4
     - **-0.7** / +6.3

The slice has 48,388 cells and SLVT is 3.7% of them; its SS view states a minimum period of 878.8 ps. The top
has 139,474 cells, 2,470 more than layout-5, and SLVT is 11.3% of them (CI's SLVT check, limit 32%).

The top misses setup in the flow's own extracted timing by 0.7 ps (total -1.1 ps), on two paths from the inputs
``ingress5_tag[9]`` and ``ingress3_data[107]`` to their lane registers, the first through three hold buffers.
Detailed routing took the top from +1.8 ps at global route to -40.8 ps (total -659 ps, as the ECO reads it),
and the ECO's repair brought it back to -0.7 ps. The miss is open (``flow_rob_top_setup`` in
``signoff/pending``). The slice's FF view of layout-7 asks 8.0 ps more hold at its 482 inputs on average than
layout-5's (96.6 against 104.7 ps, up to 28.9 ps more on one pin), and its clock tree paths are 6.5 ps (minimum)
and 12.2 ps (maximum) longer; layout-5's slice was built again from commit ee4fcb1 for the comparison.

Flat timing of the whole hierarchy, the stage slack check and the SLVT check were run on this build; see the
README's table for their figures. The layer RC check and idle power were not run on layouts 6 and 7, and no
sign-off check of the top has judged layout-7.
