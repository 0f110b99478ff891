Layouts 3 and 4
===============

Layout-3 is the flow of commit c95542a, which keeps the scan chains' input buffers through repair and times
the scan ports in every hold repair (the slice's second whole sign-off failed shift hold and port buffers
without them). Layout-4 is the flow of commit 81e36c0, which adds the ECO's slew repair with the scan enable
free (commit 9ab7a87), a soft placement blockage 5 um deep along each slice's pin edge at the top, and up to 64
iterations of the top's detailed route. Layout-4 was built by the CI run of commit 6cf9d71 on a clean checkout
(``make test NUM_THREADS=4``); commits after 81e36c0 up to 6cf9d71 change only the testbench and the project's
checks. Both levels were built at full size from synthesis.

Layout-3
--------

The slice ended at +50.1 ps setup and +15.5 ps hold with no router violation, and its third whole sign-off
(``runs/signoff_slice_3.rst``) failed only on slew at the scan enable's last buffer and on the missing record.
The top did not route: eight iterations of the detailed route left 3,316 markers (1,708 shorts, 1,267 metal
spacing), all within 20 um under the pin edge of the top row of slices between x = 200 and 400 um, and
extraction refused the layout. The first pass had left 198,214 markers, against 33,568 on layout-2, for a
global route with the same overflow (none) and about the same congestion (6.9% of the die over what detailed
routing can fill, against 5.4%).

Two trials from the same flow, with a soft blockage along each pin edge, gave at the first, third and eighth
iteration:

.. list-table::
   :header-rows: 1

   * - band along the pin edges
     - first
     - third
     - eighth
     - clean after
   * - none (layout-3)
     - 198,214
     - 77,668
     - 3,316
     - not reached in 8
   * - 5 um
     - 64,364
     - 3,960
     - 145
     - 23 iterations
   * - 10 um
     - 58,318
     - 26,647
     - stopped
     - 

Layout-4 keeps the 5 um band and lets the route run until it is clean.

Layout-4
--------

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup / hold (ps)
     - top setup / hold (ps)
   * - global placement
     - -22.8
     - -102.4
   * - detailed placement
     - +58.2
     - +56.0
   * - after the clock tree and its repair
     - +66.3 / +12.0
     - +18.7 / +5.6
   * - global route
     - +27.1 / +12.2, no overflow
     - +0.7 / +5.5, no overflow
   * - detailed route
     - +49.7 / +11.5, no violation
     - -0.8 / -19.4, no violation (clean after 15 iterations)
   * - final, after the ECO
     - +50.1 / +15.5
     - +1.3 / +6.4

The slice has 47,893 cells placed and the top 136,623 (423,981 in all with six slices). SLVT is 3.9% of the
slice's cells and 9.6% of the top's. Both final netlists were proved equal to the RTL, and the flow checks
found no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply or unrouted net. Flat
timing of the whole hierarchy (both final netlists, each slice copy with its own parasitics) reads +45.1 ps
setup and +23.5 ps hold (``make check-flat-timing``, CHECK PASS).

Sign-off's ``electrical`` and ``slack`` checks on the slice of layout-4 (``--only electrical,slack``) passed,
13 of 13 and 36 of 36 items, with +56.9 ps setup and +15.0 ps hold: the ECO's repair with the scan enable free
cleared the slew misses of the slice's third whole run.

The stage slack check fails at the top on layout-4: detailed placement read +56.0 ps against +1.3 ps at the
end (margin 40 ps). The top's slack fell from +56.0 ps at placement to +0.7 ps at global routing (+33.4 ps on
layout-2), and the paths behind the fall have not been read yet. The layer RC check still fails (57.2% at the
slice, 56.3% at the top, M2 resistance worst). Neither level of layout-4 has had a whole sign-off run, and its
idle power was not measured.
