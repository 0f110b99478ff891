Layout-5
========

Layout-5 is the flow of commit df2e28e, which times the top's asynchronous reset ports in every hold repair as
shift mode does. The functional constraints leave ``rst_n`` and ``fabric_rst_n`` without a hold check, because
a reset synchronizer follows each, so no repair saw the removal check that shift mode makes at the
synchronizers' flops. On layout-4 the flow's timer read it at -32.0 ps at FF, from ``fabric_rst_n`` to
``u_fabric_reset_sync.stage1``, where the top's second whole sign-off had read -32.6 ps on layout-2.

During each hold repair the flow now gives both ports a minimum input delay against their clock's mean arrival
at the registers, the reference that the constraints use for every port, 20 ps early for margin, and lifts their
hold false paths. The slice has no asynchronous reset port and is unchanged: its stages ran again and wrote
byte-identical DEF, netlist, GDS, LEF and Liberty views, so the slice of layout-5 is the slice of layout-4.

Layout-5 was built from the layout-4 build of the CI run of 6cf9d71, with ``make rob_top-route NUM_THREADS=4
ROUTE_THREADS=4``, which ran the slice again from global placement and the top from the clock tree.

.. list-table::
   :header-rows: 1

   * - stage of the top
     - layout-4 setup / hold (ps)
     - layout-5 setup / hold (ps)
   * - detailed placement
     - +56.0
     - +56.0
   * - after the clock tree and its repair
     - +18.7 / +5.6
     - +18.7 / +5.6
   * - global route
     - +0.7 / +5.5, no overflow
     - +0.4 / +7.1, no overflow
   * - detailed route
     - -0.8 / -19.4, no violation
     - +28.7 / -5.7, no violation (clean after 10 iterations)
   * - final, after the ECO
     - +1.3 / +6.4
     - +31.7 / +6.7

The top has 137,004 cells placed (21,095 um2), 381 more than on layout-4, and SLVT is 13.1% of them (9.6% on
layout-4; ``make check-slvt``, limit 32%). Global routing added 427 hold buffers against 387 on layout-4, and the
detailed route converged in 10 iterations against 15. Flat timing of the whole hierarchy (both final netlists,
each slice copy with its own parasitics) reads +70.2 ps setup and +25.4 ps hold (``make check-flat-timing``, CHECK
PASS). The ECO's shift-mode figure, which now includes the reset ports' removal with the 20 ps margin, is +6.7 ps.
The 30 ps gain in setup should not be credited to the change: after the clock tree the two layouts differ by one
buffer, and the top's repairs and routing amplify small differences.

The stage slack check (``make check-stage-slack``) still fails at the top, now on the other side: the clock
tree stage reads -85.4 ps before its repair and global routing +0.4 ps, 117.1 ps and 31.3 ps below the final
+31.7 ps (margins 100 ps and 25 ps). Detailed placement is now within its margin (gap 24.3 ps).

The layer RC check and idle power were not run on layout-5.
