First whole sign-off of the top
===============================

The first whole ``signoff run signoff/rob_top.toml`` judged layout-2 (both levels built from a clean checkout of
14d2d79, ``runs/layout_2.rst``), run from a checkout of f668454, whose only differences from 14d2d79 are two
RTL assertions removed from the ingress lane and the top's budgets for its scan ports in functional mode. The
slice's own whole run on this layout was not made, so the check ``levels`` cannot pass.

The run started with eight cores and was stopped after 2 hours 10 minutes, before timing, drop, DRC and LVS
had reported (the DRC deck runs the die in windows, one after another), so that CI could have the machine. It
gave no verdict. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - fix
   * - lock, design, size, bench, equiv, rtl, coverage, gatesim, placement, grid, macros, power
     - pass
     - 
     - 
   * - structure
     - fail: 96 constant outputs (``descriptor*_data[63:48]``) and 22 unread AHB inputs
     - the descriptor format's zero bits, and the AHB inputs that single word transfers do not need
     - each listed under ``[[allow]]`` with its reason (commit 8e51ba5)
   * - crossings
     - fail: 1,407 crossings with no ``[[crossing]]`` entry
     - the configuration had none
     - the reset synchronizers, the reset fan-out registers, the handshake synchronizers and the two held words
       listed with their schemes and reasons (commit 2e5e99a)
   * - mutants
     - error: with no mutant on, the workload run fails on the RTL as the mutant check reads it
     - the AHB slave wrote START_SEQUENCE and QUOTA through a variable part-select, which the mutant check's
       reading turns into a write of stream 0 alone; gate simulation of both netlists passed, so the
       synthesized design was right
     - constant indices in the slave (commit 8698555); the check then runs and catches 17 of 30 (listed open)

Gate simulation passed on both netlists from three random starts and from all ones, and the synthesized and
final netlists were proved equal to the RTL. The top is not signed off; the next whole run starts from the
fixes above, and the slice's whole run must pass on the same layout first for ``levels``.

