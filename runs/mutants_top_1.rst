Mutant check of the top after the bring-up reads
================================================

``signoff run signoff/rob_top.toml --only mutants -j 3`` drew the same 30 mutants over all modules and 20 in
control logic before and after the bench's reads through the core's bring-up (commit 06505e7). Before them the
check stood at 25 of 30 (83.3%, bar 85%), listed in ``signoff/pending``. After them it catches 26 of 30 and
passes, and the row is removed.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 85%
   * - control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%

.. code-block:: text

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Cause and fix
-------------

Mutant 6 drops SNAPSHOT from the slave's address-phase decode of core registers. A SNAPSHOT transfer made
while the core domain is down then takes one OKAY wait state before its ERROR response, which no row of the
response table forbids. It differs in one case only: when the slave sees the core come up in that wait state,
the transfer waits for the bring-up's snapshot and ends with OKAY. The core_reset run now locks the fabric clock
to four core periods, repeats the core reset 26 times and reads SNAPSHOT or FREE_HANDLES at 0 to 12 fabric
cycles after each reset ends. The ERROR rule of Piapiac-ROB interface, Register map, is the same for every
register marked core, so both must answer alike at every offset. With the mutant, SNAPSHOT answered OKAY at 6
fabric cycles where FREE_HANDLES answered ERROR. The run also requires that a read answering OKAY there has
waited for the bring-up's snapshot (STATUS bit 2 clear in the next transfer).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - 17
     - engine queue of stream 5 always active
     - keeps slice 5's wake high, so its root gate stays open; clock gating is transparent at every port
   * - 22
     - test enable of lane 0's clock gate held at 1
     - keeps the lane's gate open; every register behind it loads only what is read in an open cycle anyway
   * - 19
     - status crossing's acknowledge reset to 1
     - the acknowledge reaches the fabric in the same edge as the core-down level, which returns the fabric
       half to idle, and it clears in the first cycle after the reset, 16 cycles before the core is up again
   * - 29
     - one bit of a free arbiter's reset mask
     - changes only which of two frees for one slice goes first after a reset, an order the specification
       leaves free
   * - 94 (control)
     - slice 0's registered wake held at 1
     - as 17, for slice 0
   * - 97 (control)
     - the link network's fresh-head hold stuck in reset
     - shortens the lead of ``wake`` over a link write or free from two cycles to one, which the slice's gate
       rule still covers
   * - 105 (control)
     - slice 0's request credit register reset to 1
     - gives engine 0 a fifth credit after reset, which only matters when four of its requests wait in the link
       network at once; no run holds them there that long

A watch on every clock gate cell during the idle windows caught 17, 22 and 94, but sign-off's bench rule
refuses a bench that reaches inside the design (``bench/inside``), so it was not kept. The idle rule of
Piapiac-ROB specification, Clocking and clock gating, is left to the idle power check on the routed netlists.

The bench with the new reads passes every run with no mutant on, at both levels (``--only design,bench``,
simulation 23.1 s for the top against 40 s).
