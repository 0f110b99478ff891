Idle power, first measurement on the routed hierarchy
======================================================

The idle power check ran on layout-2 (the flow of commit dfd0865, whose netlists and parasitics are the same
files as those of layout-2), with activity dumped from the testbench's
workload run on both final netlists (six slice copies and the top, 463,087 instances, every one of the
1,650,220 cell pins annotated from the dump). The power is taken at the typical corner with each slice copy's
parasitics, and the SRAMs' own power is left out.

Windows
-------

Both windows come from one run of ``+test=workload`` on the routed netlists, which passed (``BENCH PASS``,
ingress 1000 per mille).

.. list-table::
   :header-rows: 1

   * - window
     - dumped (ns)
     - core cycles
     - measured by the testbench (ns)
     - dump
   * - workload
     - 9715.615 to 10625.615
     - 1,000, from 9,500 cycles into the load
     - 1071 to 19271
     - 324.5 MB
   * - idle
     - 20377.175 to 21742.175
     - 1,500, once every port had been quiet for 300 cycles
     - 20288 to 22108
     - 101.2 MB

Figures
-------

.. list-table::
   :header-rows: 1

   * - case
     - standard cells (mW)
     - sequential (mW)
     - combinational with the clock trees (mW)
   * - workload
     - 207.327
     - 66.435
     - 140.893
   * - idle
     - 18.652
     - 8.459
     - 10.193
   * - share
     - 9.0 % (limit 15 %), CHECK PASS
     -
     -

Cause and fix
-------------

The check could not run because nothing wrote the two activity files. The simulator was tried first. It runs
the routed top at about 500 core cycles a second, but once it records activity it drops to about one cycle a
second, so a dump of the idle window would need hours. Verilator 5.046 stopped on the testbench as soon as
tracing was on (internal error in V3Localize), so the run is built with Debian's Verilator 5.032, with cell
models written from the Liberty views because it does not read UDP tables. The first build traced only about
half the cells (752,519 pins annotated, 897,701 not), because most instance names begin with an underscore,
and ``--trace-underscore`` mended it.

The timing tool takes the activity of every pin of a clock network from the clock, not from the dump, so the
gated branches of the slices would have counted as running in the idle window (a two-flop case gave the same
power with its clock toggling and with it stopped). The power run now replaces the clocks by one on no pin,
so that the dumped clock activity is used. The clock trees are then counted with the combinational cells.

What failed or is unchecked
---------------------------

The first two complete power runs were stopped from outside (exit -15) before the idle report, so the figures
come from the third, which took 27 minutes. Each power report takes about 25 minutes, so the check now runs one timing-tool session per dump, side by side. The
activity build takes 53 minutes and the run 6.5, so ``make check-idle-power`` takes about 1.5 hours from a
clean build folder, and CI does not run it. Layout-4 (the flow of 81e36c0) has not been measured. SRAM power
is not counted, and the load window is 1,000 of the 20,000 measured cycles.
