Layout-9: decap cells in the top's fill (commit 207f43a)
========================================================

The top's whole sign-off had never reached its verdict within a working session. Sign-off sizes the memory of
each of its timing sessions by the routed database (22 bytes for each byte, and 60 for its own process), and
layout-8's top database was 770 MB, of which the fill made up most: 1,755,676 fill instances, against 139,475
cells. On this 47 GB machine the estimate allowed one session at a time, and each took about 14 minutes to load
and time one mode and corner.

The top's rows beside the slices (the west and east bands, and the channels between the slice columns) are
mostly empty, and the fillers are at most 0.108 um wide. Layout-9 fills the top with decap cells of 1.188,
0.756, 0.54, 0.324 and 0.216 um first, and with the two fillers last. Each is offered in the three threshold
flavours, and the fill step takes the flavour of the cells beside each gap (the top's fill holds 125,471
DECAPx10 cells, 108,634 of them RVT). The decap cells are spacers like the
fillers (LEF class ``CORE SPACER``), with supply pins only, no timing view, and metal on M1 alone, where the
router draws no wire at this level: the routed DEF holds no M1 segment, only the M1 ends of the V1 vias on
the cells' pins.

Every stage up to the routed ECO is unchanged. The build started from an empty folder on a new machine with
``make route handoff NUM_THREADS=8 ROUTE_THREADS=8``, and its stage reports give the same figures as layout-8.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-8
     - layout-9
   * - fill instances at the top
     - 1,755,676
     - 274,620
   * - top's final database
     - 770 MB
     - 424 MB
   * - top's final DEF
     -
     - 250 MB
   * - top, final setup / hold (ps)
     - +3.8 / +6.3
     - +3.7 / +6.4
   * - slice, final setup / hold (ps)
     - +53.3 / +14.4
     - +53.3 / +14.4

The 0.1 ps at the top comes from the final extraction, which sees the decap cells' M1. The slice is unchanged,
and passed its eighth whole sign-off on this build (``runs/signoff_slice_6.rst``).

The database is still too large for two of sign-off's sessions side by side on this machine: the routed wires
alone take 360 MB of it.

Own checks on layout-9
----------------------

``make -k checks NUM_THREADS=2`` on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - unknown control outputs after reset (four-state RTL)
     - pass, 0 of 1,016 core and 462 fabric cycles
   * - SLVT share
     - pass, slice 3.7%, top 11.3%
   * - stage slack against the routed figure
     - fails (listed): top synthesis +48.3 ps, detailed placement +64.2 ps and detailed routing -42.4 ps from the
       final +3.7 ps, against margins of 45, 40 and 10 ps
   * - scan shift
     - pass, slice 192 bits over 4 chains, top 1,440 bits over 30 chains
   * - pre-route layer RC
     - fails (listed): worst 57.6% at the slice and 56.3% at the top

The idle power and flat timing checks were started in the same call, and stopped when the simulator's build
of the routed netlists for the idle power check took 9 GB beside the top's sign-off, whose own process was then
stopped by the kernel for want of memory. Flat timing was run again alone once the sign-off had ended
(``make check-flat-timing``): setup +55.7 ps and hold +25.0 ps, as on layouts 7 and 8. A second try of the idle power
check, beside CI's run, was stopped when the session ended, after its simulation and before its power figures,
so its last figure stands (9.0% on layout-2). The flow check of the top
(``make check-flow-rob_top``) passes on layout-9 with nothing found.
