Third whole sign-off of the slice
=================================

The third whole ``signoff run signoff/rob_slice.toml`` judged layout-3 of the slice: the flow of commit
c95542a (input buffers of the scan chains kept, scan ports timed in every hold repair), built from a clean
checkout with ``make route handoff NUM_THREADS=8``. The flow ended at +50.1 ps setup and +15.5 ps hold with
no router violation. The run took 72 minutes beside other runs. The verdict was SIGNOFF FAIL: 26 checks
passed and 2 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - fix
   * - electrical, slew (func and shift, SS)
     - fail, 13 SE pins at up to 328 ps against 320 ps
     - one buffer of the scan enable's tree drives 18 loads over 120 um. The flow's timer gives a net that
       case analysis holds constant no transition, so it read 184 ps there and never repaired it; with the
       enable free it reads 332 ps, as sign-off does
     - the ECO repairs slew and load with the enable free, at a 5% margin (commit 9ab7a87). On this layout it
       resized two cells and added one buffer, and the open timer then read 183 ps at those pins
   * - record
     - error, no row in ``runs/signoff.csv``
     - no run has been recorded
     - a ``--record`` run once the rest passes

Both failures of the second run are gone: shift hold passes at every corner (+30.3 ps at SS, +15.0 ps at FF)
and every port that switches has a buffer. Mutants: 27 of 30 caught (90%), control 15 of 20 (75%); the
survivors are the root gate's test enable held at 1, a link count bit stored with a descriptor, the held
tail's low bit, and five clock-gate enable terms (a gate held open changes no output).

Figures of this run (``report.json``):

.. code-block:: text

   setup_slack_func_SS_ns   0.056903     hold_slack_func_FF_ns   0.014966
   setup_slack_shift_SS_ns  7.595430     hold_slack_shift_SS_ns  0.030256
   clock_skew_ns 0.036194   port_skew_ns 0.023413   clock_slew_ps 29.1
   placed_cells 47892       utilisation_pct 64.7
   power_mw 55.47 (SRAMs 39.30, estimate: typical-only views)
   ir_drop_pct 0.943 (6.6 mV)   drc_violations 0 (31894 markers in rules that stock blocks break too)
   lines_percent 100.0      branches_percent 99.48
   bench_ingress_permille 1000   bench_read_latency_cycles 10
