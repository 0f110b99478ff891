Second whole sign-off of the top
================================

The second whole ``signoff run signoff/rob_top.toml`` judged the top as a clean checkout of dfd0865 built it
(``make route handoff NUM_THREADS=8``), which gives the same layout as layout-2 (top +18.4 ps setup and +6.6 ps
hold at the end of the flow). The slice's whole run on that layout is the second (``runs/signoff_slice_2.rst``,
SIGNOFF FAIL), so the check ``levels`` cannot pass. Two earlier starts were ended by the machine running out of
memory beside other jobs (the command's own process grows to about 20 GB at the top).

The run was stopped after 2 hours 22 minutes, before DRC had finished: the deck runs the die in 572 windows,
about two a minute on four cores, and had done 216. The run gave no verdict.

Checks that reported
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, bench, placement, crossings, coverage, rtl, gatesim, lvs, grid,
       parasitics, corners, macros
     - pass (the structure and crossing entries added after the first run now hold)
   * - electrical
     - fail: slew over 320 ps at SS on 621 pins (worst 389 ps), in both modes; ``read2_valid`` meets logic
       with no buffer
   * - slack
     - fail: removal in shift mode, -20.6 ps at TT and -32.6 ps at FF, from ``fabric_rst_n`` to the fabric
       reset synchronizer (4 endpoints); 43 of 45 items pass, setup and hold included in both modes
   * - frozen, rebuilt, antenna
     - not applicable

Equivalence proved the synthesized and final netlists equal to the RTL with scan held off, except 342 of
84,694 compare points in the free-handle pools, which rest on 20,000 random cycles. LVS traced the GDS's metal
and vias to the cells' and slices' pins (the kit has no LVS deck).

Timing
------

From the run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func   SS  setup +0.1835 ns  hold +0.0183 ns
   func   TT  setup +0.4099 ns  hold +0.0125 ns
   func   FF  setup +0.5308 ns  hold +0.0066 ns
   shift  SS  setup +7.7599 ns  hold +0.0009 ns
   shift  FF  setup +7.8524 ns  hold -0.0326 ns (removal)

The slew misses are the scan enable's tree (552 SE pins and the 69 buffers that drive them), the cause found
on the slice: the flow's timer gives a net that case analysis holds constant no transition, so no repair saw
them. Layout-4's ECO repairs design rules with the enable free, at both levels; it has not been judged by a
whole run at the top.

The removal misses are at the first two stages of the fabric reset synchronizer, from ``fabric_rst_n``
(-32.6 ps at FF; the run counts 4 endpoints missing at TT and 2 at FF). In shift mode the synchronizers are bypassed and the
ports reach the flops' resets directly, and the flow repairs hold with the functional constraints only, which
do not time these paths. This is not fixed.

The port without a buffer, ``read2_valid``, drives an AND gate into which repair had merged its port buffer.
On layout-4 the same port drives its buffer.

Not reached: DRC, IR drop, power, routing, clocks, the constraint checks, mutants (69 of its simulation runs had
finished), levels and record. The top is not signed off.
