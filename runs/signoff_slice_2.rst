Second whole sign-off of the slice
==================================

The second whole ``signoff run signoff/rob_slice.toml`` judged the slice as a clean checkout of dfd0865
built it (``make route handoff NUM_THREADS=8``, in its own build folder). That flow gives the same layout as
layout-2: +39.5 ps setup and +13.2 ps hold at the end of the flow, 47,604 cells placed. The run took 55
minutes. The verdict was SIGNOFF FAIL: 25 checks passed and 3 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - fix
   * - slack, hold (shift)
     - fail, -31.7 ps at SS (-22.1 at TT, -16.8 at FF), one endpoint
     - ``scan_in[2]`` drives the first flop of its chain with no buffer. Setup repair's buffer removal had
       taken out the input buffers of chains 2 and 3, and hold repair never timed the scan inputs, which the
       functional constraints false-path
     - the input buffers are dont_touch, and every hold repair frees the scan ports as well as the scan
       enable (commit c95542a)
   * - electrical, ``port_buffers``
     - fail, ``scan_in[2]`` and ``scan_in[3]``
     - the same two removed buffers
     - the same fix
   * - record
     - error, no row in ``runs/signoff.csv``
     - no run has been recorded
     - a ``--record`` run once the rest passes

The four failures of the first run that were fixed before this one now pass: IR drop 0.76% (5.3 mV, was
1.14% with the SRAMs' power counted twice), structure (one driver on each scan output), DRC and LVS on a GDS
that follows the final database, and gate simulation from all ones and all zeros (24 of 24 items). Mutants:
27 of 30 caught (90%), control 15 of 20 (75%).

Other figures of this run (``report.json``):

.. code-block:: text

   setup_slack_func_SS_ns   0.046326     hold_slack_func_FF_ns   0.012809
   setup_slack_shift_SS_ns  7.613219     hold_slack_shift_SS_ns -0.031652
   clock_skew_ns 0.042852   port_skew_ns 0.018508   clock_slew_ps 28.7
   utilisation_pct 64.7     power_mw 55.46 (SRAMs 39.29, estimate: typical-only views)
   ir_drop_pct 0.762        drc_violations 0 (32143 markers in rules that stock blocks break too)
   lines_percent 100.0      branches_percent 99.48
   bench_ingress_permille 1000   bench_read_latency_cycles 10
