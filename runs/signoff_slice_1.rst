First whole sign-off of the slice
=================================

The first whole ``signoff run signoff/rob_slice.toml`` judged the slice as the flow of commit 59b4c96 had
built it (RTL of the slice unchanged since 724a7da), started with the repository at 5ed5546. It took 53
minutes beside other runs. The verdict was SIGNOFF FAIL: 19 checks passed and 9 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - fix
   * - setup (func, SS, TT, FF)
     - pass, +64.5 ps at SS
     - 
     - 
   * - hold (func)
     - pass, +15.7 ps at FF
     - 
     - 
   * - hold (shift)
     - fail, -31.4 ps at SS, 2 endpoints
     - ``scan_in[2]`` reaches the first flop of its chain with no buffer: the ports were buffered before the
       chains were stitched
     - a buffer at each scan input pin, placed with the chain (commit 0394764)
   * - electrical
     - fail, ``port_buffers``
     - the same two scan inputs
     - the same buffer
   * - structure
     - fail, ``drivers`` on ``scan_out[0..3]``
     - the stitching left the synthesized port buffers, tied low, on nets named after the scan outputs
     - those buffers and ties are removed when a scan output is stitched (commit b76b911)
   * - drc, lvs
     - fail, 12,291 wires and 10,254 cells differ between GDS and database
     - the GDS was older than the final database: the final stage had run again with the same inputs, and
       the GDS stage keys only on the inputs' content
     - run from a build in which the GDS follows the final database
   * - ir
     - fail, VSS 1.14% (7.96 mV) against 1%
     - the SRAMs' Liberty power (about 58 mW) came on top of the stated 38.8 mW, as review finding R14 foresaw
     - the SRAMs' views without power groups under ``[[macro]]``
   * - gatesim
     - fail, every run from all ones
     - an RTL assertion in the descriptor FIFO fires before the bench's reset has acted
     - the assertions come out of the RTL
   * - mutants
     - fail, 21 of 30 caught (70%); control 15 of 20 (75%, passes)
     - survivors in the bank's queued-write cancel, complete flags, link counts and clock-gate enables
     - directed cases in the bench
   * - record
     - error, no row in ``runs/signoff.csv``
     - 
     - a ``--record`` run once the others pass

Other figures of this run: ``bench_ingress_permille`` 1000, ``bench_read_latency_cycles`` 9, lines 99.5% and
branches 98.4% covered, clock skew 30 ps, clock slew 29 ps, utilization 65.0% of the core, power 114 mW (of
which 97 mW in the SRAMs, an estimate that rests on their typical-only views), 31,385 DRC markers all in rules
that stock blocks break too, and no router violation.
