Continuous integration
======================

CI runs ``make test`` on every landing. You start it the way CI does with ``bash .ci/run`` in a clean
checkout; sign-off's ``lock`` check compares the locked limits with the copy that the machine keeps beside the
checkout. The script installs the packages that the checks use, empties
the checkout's own ``build`` folder and runs ``make test`` with four threads. Where ``build`` is a link to the
team's build folder, the script points it at ``build/ci`` below that folder first, so that the team's results
stay. Each step prints its time, and the list of times is kept in
``build/ci/times.txt`` of the run.

``make test`` runs sign-off's ``lock``, ``design``, ``bench`` and ``mutants`` checks on both levels, then
``ci-flow``:

#. synthesis and the whole flow of the slice through detailed routing, the final DEF, GDS and its views;
#. synthesis of the top, which then reads the slice's views, and the top's flow through detailed routing,
   while the slice's checks run beside it;
#. the checks of the top, and the flow check on its failing case.

The checks of each level are the floorplan and scan check on the placed layout, the SLVT share of the last
layout, the flow check (``scripts/check_flow``), the equivalence of the last netlist with the RTL
(``make equiv-final``) and ``signoff run --early`` on the placed DEF. A level whose flow stops before its
final netlist has the netlist of its placed layout proved instead. The flow check judges the routed layout,
or the last stage that a level reached, and passes only where every finding is on the list of open items.

The layouts at both levels take ``ROUTE_THREADS`` from the thread count, so that no tool of a CI run takes
more than four threads.

Run of commit c634feb
---------------------

This run started from an empty build folder while a whole sign-off of the slice and other runs of the top's
flow shared the machine. It took 47 minutes 48 seconds. The top's layout is the longest step, and its
detailed routing alone took about 20 of its 26 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``rob_slice`` sign-off checks (lock, design, bench)
     - 214
     - pass
   * - ``rob_top`` sign-off checks (lock, design, bench)
     - 218
     - pass
   * - ``rob_slice`` synthesis
     - 20
     - pass
   * - ``rob_slice`` layout, final DEF, GDS and views
     - 286
     - pass
   * - ``rob_top`` synthesis
     - 47
     - pass
   * - ``rob_slice`` floorplan check
     - 3
     - pass
   * - ``rob_slice`` SLVT check
     - 2
     - pass (3.1 %)
   * - ``rob_slice`` flow check
     - 94
     - pass, nothing found
   * - ``rob_slice`` equivalence of ``6_final.v``
     - 35
     - proved
   * - ``rob_slice`` early sign-off
     - 364
     - partial, nothing failed
   * - ``rob_top`` layout, final DEF, GDS and views
     - 1538
     - routed, 0 router violations, 0 overflow
   * - ``rob_top`` floorplan check
     - 2
     - pass
   * - ``rob_top`` SLVT check
     - 7
     - pass (15.9 %)
   * - ``rob_top`` equivalence of ``6_final.v``
     - 76
     - proved
   * - ``rob_top`` flow check
     - 208
     - fail, setup slack not on the list
   * - ``rob_top`` early sign-off
     - 536
     - fail, ``sdc`` item ``input_delay/func``
   * - flow check on its failing case
     - 15
     - failed, as it must

The top routed for the first time in CI at this commit. Its final report gives:

.. code-block:: text

   stage final
   worst slack -29.7 ps
   worst hold slack 5.5 ps
   router violations 0
   overflow 0

The routed ECO took the worst setup slack from -36.9 ps to -29.7 ps and the worst hold slack from -0.8 ps to
5.5 ps. The flow check then found one item, and the early sign-off of the top one more:

.. code-block:: text

   check_flow: rob_top: setup slack at SS -29.7 ps, total -140.2 ps (6_final.rpt): NOT LISTED
   FAIL  sdc          20 of 21 items passed, 533 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21 more: no [[timing.port]]
           gives input_ns (the SDC has [0, 0.4] ns as written at SS)

Both are open items, with the keys ``flow_rob_top_setup`` and ``early/rob_top:sdc:input_delay/func``. Sign-off
refuses to run while both ``tb/pending`` and ``signoff/pending`` exist, even where one of them is empty, so the
two rows belong in whichever of the two files the project keeps. Until they stand there, CI fails at these two
steps.

Run with the two rows
---------------------

A second run of ``make test`` on a fresh clone of the same commit, at the same path and with an empty home
folder, kept the first run's build folder, with the two rows added to ``tb/pending`` in the clone alone. Every
stage of both flows was found up to date, and the checks ran again. It passed in 23 minutes 24 seconds, the
top's flow check with ``1 found, 1 listed, 0 not listed`` and its early sign-off as ``SIGNOFF PARTIAL`` with
``sdc`` open. No run with the rows committed has been made.

Run of commit 6cf9d71
---------------------

``.ci/run`` on a fresh clone of 6cf9d71, with an empty home folder, passed (exit 0) in 83 minutes beside a
whole sign-off of the top on the same machine. It built layout-4 (``runs/layout_4.rst``).

.. code-block:: text

   rob_slice sign-off checks 791 s    mutants 27 of 30, PASS
   rob_top sign-off checks  1377 s    mutants 25 of 30 (83.3%), OPEN as listed
   rob_slice layout          227 s    final +50.1 / +15.5 ps, 0 violations
   rob_top layout           1827 s    clean after 15 iterations, final +1.3 / +6.4 ps
   both flow checks                   CHECK PASS flow_items 0 found, 0 listed, 0 not listed
   both equivalence checks            equal
   both early sign-offs               SIGNOFF PARTIAL

Run of commit 8df6133, on landing
---------------------------------

CI's own run of 8df6133 failed (exit 2) after 37 minutes, when the slice's detailed routing could not write
its DEF: the machine's disk was full of earlier builds. Nothing in the checkout was at fault, but nothing
landed. ``.ci/run`` now stops at once, naming the free space, when the build folder's disk has less than
20 GB free (commit a62e1ec), and the old builds were removed.

Runs of commits ada3ad1 and 69b2a1f
-----------------------------------

``.ci/run`` on a fresh clone of ada3ad1 passed the slice's sign-off checks (exit 0, mutants 27 of 30) and was
then stopped, because beside the top's whole sign-off the machine ran short of memory. CI's flow and its
checks (``make ci-flow NUM_THREADS=4``) then ran on a fresh clone of 69b2a1f, beside the top's whole sign-off,
and passed (exit 0) in 49 minutes. The commits between them change only run records and the open items. The
top's sign-off checks of ``make test`` were not repeated there: the top's whole run of the same testbench and
RTL (``runs/signoff_top_3.rst``) makes the same checks.

.. code-block:: text

   rob_slice sign-off checks 4169 s    PASS (paused 55 minutes for memory)
   rob_slice layout           294 s    final +50.1 / +15.5 ps, 0 violations
   rob_top layout            1879 s    clean after 10 iterations, final +31.7 / +6.7 ps
   both flow checks                    CHECK PASS flow_items 0 found, 0 listed, 0 not listed
   both equivalence checks             equal (33 s and 76 s)
   both early sign-offs                SIGNOFF PARTIAL (408 s and 681 s)

Both levels' final DEFs are byte-identical to those of the layout-5 build (``runs/layout_5.rst``).

Run of commit ee4fcb1
---------------------

``.ci/run`` on a fresh clone of ee4fcb1, on a new machine with an empty build folder and nothing else built,
passed (exit 0) in 73 minutes 43 seconds. Its first half ran beside the main build of layouts 6 and 7, with
about four more cores busy.

.. code-block:: text

   rob_slice sign-off checks  753 s   exit 0 (mutants pass)
   rob_top sign-off checks   1141 s   exit 0 (mutants open, listed)
   rob_slice layout           251 s   exit 0
   rob_top layout            1604 s   exit 0
   both flow checks                   CHECK PASS flow_items 0 found, 0 listed, 0 not listed
   both SLVT checks                   3.9% and 13.1% (limit 32%)
   both equivalence checks            exit 0 (28 s and 65 s)
   both early sign-offs               exit 0 (335 s and 600 s)

The flow of ee4fcb1 is that of layout-5, and both levels came out with its figures (slice +50.1 / +15.5 ps,
top +31.7 / +6.7 ps, 137,004 cells at the top). The previous CI run on record had stopped after 37 minutes on a
full disk during the slice's detailed route; ``.ci/run`` now checks the free space first.

Run of commit 41a6f08
---------------------

``.ci/run`` on a fresh clone of 41a6f08 (layout-7) passed (exit 0) in 94 minutes 48 seconds, beside the slice's
seventh whole sign-off and the main build's top. The top's flow ends at -0.7 ps of setup, which the flow check
found listed among the open items.

.. code-block:: text

   rob_slice sign-off checks 1082 s   exit 0
   rob_top sign-off checks   1328 s   exit 0 (mutants open, listed)
   rob_slice layout           356 s   exit 0, final +53.3 / +14.4 ps
   rob_top layout            2037 s   exit 0, final -0.7 / +6.3 ps, 0 violations after 11 iterations
   both flow checks                   CHECK PASS (the top's setup miss listed)
   both SLVT checks                   3.7% and 11.3% (limit 32%)
   both equivalence checks            exit 0 (43 s and 66 s)
   both early sign-offs               exit 0 (421 s and 792 s)

This run's build is layout-7's top (``runs/layout_7.rst``). After it had passed its flow check, the fix of the
top's synthesis prerequisites (commit 1f09a5e) was tried in its folder: ``make ci-rob_top-route`` synthesized
the top again to the same netlist (80,472 cells) and redid no stage of its layout.

Run of commit 1f09a5e
---------------------

``.ci/run`` on a fresh clone of 1f09a5e, with the machine otherwise idle for most of the run, passed all of its
steps (exit 0) in 77 minutes 49 seconds. The top's synthesis, which now waits for the slice's views, gave the
same netlist as in the run of 41a6f08 (80,472 cells), and the top's flow ended at the same -0.7 ps, listed
among the open items. The commits after 1f09a5e change only run records, the README and the open items' texts.

.. code-block:: text

   rob_slice sign-off checks  931 s   exit 0
   rob_top sign-off checks   1230 s   exit 0 (mutants open, listed)
   rob_slice layout           257 s   exit 0
   rob_top layout            1573 s   exit 0
   both flow checks                   CHECK PASS (the top's setup miss listed as flow_rob_top_setup)
   both equivalence checks            exit 0 (26 s and 56 s)
   both early sign-offs               exit 0 (286 s and 616 s)

Run of commit f4bbb31
---------------------

``.ci/run`` on a fresh clone of f4bbb31 passed all of its steps (exit 0) in 85 minutes 14 seconds, while the
fourth whole sign-off of the top and a run of sign-off's slack and electrical checks shared the machine. It
built layout-8: both levels equal layout-7 up to detailed routing, and the routed ECO put a buffer at the top's
``read2_valid`` and ended the top at +3.8 ps (``runs/layout_8.rst``). The flow checks found nothing at either
level, so the row for the top's former setup miss is gone.

.. code-block:: text

   rob_slice sign-off checks  863 s   exit 0
   rob_top sign-off checks   1248 s   exit 0 (mutants open, listed)
   rob_slice layout           329 s   exit 0
   rob_top layout            1822 s   exit 0
   both flow checks                   CHECK PASS flow_items 0 found (112 s and 287 s)
   both equivalence checks            exit 0 (33 s and 72 s)
   both early sign-offs               exit 0 (405 s and 771 s)

Run of commit 22f7658
---------------------

``.ci/run`` on a fresh clone of 22f7658 passed all of its steps (exit 0) in 71 minutes, beside the project's
own idle power check. It built layout-9, with decap cells in the top's fill (``runs/layout_9.rst``), and ran
the testbench with the reads through the core's bring-up, on which the top's mutant check now passes. The
clone had no locked limits beside it, so ``lock`` had nothing to compare (N/A).

.. code-block:: text

   rob_slice sign-off checks  751 s   exit 0
   rob_top sign-off checks   1106 s   exit 0 (mutants pass)
   rob_slice layout           211 s   exit 0
   rob_top layout            1429 s   exit 0
   both flow checks                   exit 0 (80 s and 156 s)
   both equivalence checks            exit 0 (28 s and 61 s)
   both early sign-offs               exit 0 (307 s and 536 s)

Notes
-----

The technology set-up writes absolute paths of the checkout into ``build/tech/tech.tcl``, and every stage's key
holds that file. A checkout at another path therefore runs every stage again, which is why CI empties its
folder and starts cold rather than keeping results between runs.

The run takes the four-thread limit for every tool, detailed routing included. The two ``bench`` checks run
the same testbench, once for each level, and take 7 minutes between them before the flow starts. The run is
well inside the limit of 180 minutes but above the aim of 30. The top's detailed routing and the two early
sign-off runs (6 and 9 minutes) set the time, and more routing threads on a machine that CI has to itself
would shorten the longest of them.
