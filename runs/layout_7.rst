Layouts 6 and 7
===============

Both were built on a new machine from an empty build folder with ``make route handoff NUM_THREADS=4
ROUTE_THREADS=4``. The same command on the flow of layout-5 first gave back layout-5 at both levels (slice
+50.1 / +15.5 ps with 47,893 cells, top +31.7 / +6.7 ps with 137,004 cells). With eight threads the slice came
out the same but the top did not (+5.9 / +7.1 ps), so every layout on record keeps four threads.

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

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup / hold (ps)
     - top setup / hold (ps)
   * - detailed placement
     - +80.4
     - +62.1
   * - clock tree, before its repair
     - -23.2 / -68.8
     - -55.3 / -101.2
   * - after the clock tree's repair
     - +73.1 / +12.0
     - +28.3 / +6.1
   * - global route
     - +22.2 / +12.2, no overflow
     - -37.0 / +6.1, no overflow
   * - detailed route
     - +53.2 / +10.9, no violation
     - -83.5 / -31.8 as the ECO reads it (total -65.6 ns), no violation after 20 iterations
   * - final, after the ECO
     - +53.3 / +14.4
     - **-13.4** / +4.8

The slice has 48,388 cells and SLVT is 3.7% of them; its SS view states a minimum period of 878.8 ps. The top
has 151,275 cells, 14,271 more than layout-5, most of them hold buffers (global routing took it from 115,486 to
149,580), and SLVT is 14.2% of them (``make check-slvt``, limit 32%). Its detailed route needed 20 iterations against 10 on layout-5.

The top misses setup in the flow's own extracted timing by 13.4 ps, on a path from the read response register
of port 1 to the output ``read1_resp_data[229]``, which carries seven hold buffers (about 230 ps at SS) ahead of
its output buffer. The next paths miss by 1.8 ps and less. The detailed route left a total negative slack of
-65.6 ns, which the ECO's repair cut to -16.5 ps. A comparison of the slice's FF views, with layout-5's slice built again from commit ee4fcb1 for it, shows
where the hold buffers come from: the hold requirement of the slice's 482 inputs rose by 8.0 ps on average
(96.6 to 104.7 ps; by up to 28.9 ps on one pin), and the view's clock tree paths by 6.5 ps (minimum) and 12.2 ps
(maximum). Every input of the six copies then needs that much more delay from the spine. Why the top's timing
fell so far in detailed routing has not been found yet; the miss is open (``rob_top:slack`` in
``signoff/pending``).

Flat timing of the whole hierarchy (``make check-flat-timing``) and the stage slack check were run on layout-7;
see the README's table for their figures. The layer RC check and idle power were not run on layouts 6 and 7.
