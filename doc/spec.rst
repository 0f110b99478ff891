Piapiac-ROB specification
=========================

Piapiac-ROB is the receive reorder buffer of the 400G SmartNIC. It takes cells from six ingress streams (four
100G MAC streams and two host DMA streams), stores each cell once, links the cells of a segment into a list and
hands complete segments to the host write engine in sequence, as descriptors. The host reads the cells by handle
on three read ports, and each read frees its cell. The block runs at 1.1 GHz on ASAP7. It is built as one top
level, ``rob_top``, that holds six hardened copies of one slice, ``rob_slice``. Stream ``s`` (0 to 5) has its
reassembly engine in ``u_slice<s>``, its home slice, and the hardware treats MAC and DMA streams alike.

What is seen at the ports and registers, and the bit layouts of tags, handles, headers and descriptors, are
specified in Piapiac-ROB interface. This document gives the structure behind them, the sizes and budgets of the
implementation and the plan for verifying it.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
     - SRAMs
   * - top
     - ``rob_top``
     - 1
     - 34,000 cells
     - none of its own
   * - slice
     - ``rob_slice``
     - ``u_slice0`` to ``u_slice5``
     - 47,000 cells
     - 21 (17 of 256x64, 4 of 256x32)

The block is about 317,000 cells and 126 SRAMs. The sizing parameter is ``BANKS``, the number of cell-buffer
banks in a slice. It has a range of 1 to 4 and is planned at 3. A slice holds ``3 + 6*BANKS`` SRAMs. ``BANKS`` is
a parameter of ``rob_slice`` whose default is set in the RTL, and no instance overrides it. After the first
synthesis, you set it within its range to the value that brings the cell count of the block nearest 317,000,
and you check there that each level stays within what sign-off can run (about 110,000 cells in one level).

At ``BANKS`` = 3 the buffer holds 18 banks of 256 entries, 4,608 cells in all. A stream may hold a sixth of
them, 768, of which 32 form its reserve (see Allocator).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - drives
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - 25 ps, 8 ps
     - the slices, ingress, allocator, crossbar, link network, read ports, descriptor outputs and the core side
       of the control unit
   * - ``fabric_clk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps, 60 ps
     - the AHB-Lite slave and the configuration registers

The two clocks are asynchronous. A crossing between them goes through ``rob_sync`` or is a held word
qualified by a synchronized signal.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks, reset synchronizers bypassed

Both resets are active low and asserted asynchronously. Each is released through ``rob_reset_sync`` in its own
domain. All other flops have a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The slices
see only ``clk`` and a synchronous ``rst_n`` that a register of the top drives. All flops except the reset
synchronizers are on scan chains, and no chain mixes the two clock domains. The ASAP7 scan flop has only a QN
output, so the chains invert.

There are 30 chains. Chains ``4s`` to ``4s+3`` are the four chains of ``u_slice<s>``, chains 24 to 28 are the
top's core chains, and chain 29 is the fabric chain. No chain ends on the first stage of a synchronizer.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears all core-domain flops, including the context valid bits, and returns all handles to the
free bitmaps. While it lasts, the outputs ``ingress<s>_ready``, ``read<r>_ready``, ``descriptor<s>_valid`` and
``read<r>_resp_valid`` are all low. All functional clock gates are open during the reset and for 16 cycles after it,
so that synchronous reset reaches flops behind a gate.

The AHB configuration lives in the fabric domain, survives the core reset and is copied to the core again once
the reset ends. The stream enables are the exception. Each stream comes out of a core reset disabled, with its
STREAM_CONTROL ``enable`` reading 0, and ``ingress<s>_ready`` stays low until software enables it. The first
enable after a core reset loads START_SEQUENCE into the engine as its release sequence. This keeps
the window aligned with the sender after a reset in mid-traffic.

An ingress source restarts on the first beat of a cell after a core reset. A lane that was reset between the two
beats of a cell may still see the second beat of the old cell first. The lane therefore compares the tags of the
two beats it pairs, and on a mismatch discards the older beat and pairs again from the newer one.

An AHB access to a core-side register (marked *core* in Piapiac-ROB interface, Register map) while the core is
in reset, or during which the core enters reset, ends with an ERROR response.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset clears the AHB slave and the configuration registers to their reset values. The core keeps
running on the configuration it last received until the reset values have been copied to it after the fabric
reset ends. From then on all streams are disabled, so ingress stops at a cell boundary, while cells already
accepted are still linked and released and reads are still served.

The START_SEQUENCE is not loaded again after a fabric reset, because only the first enable after a core reset
loads it. A later enable resumes the stream at the release sequence that the engine holds, which you read in
RELEASE_SEQUENCE after a SNAPSHOT write. The words that cross between the domains sit in holding registers that
have no reset and are loaded only while their handshake is idle, so a reset on either side in the middle of a
handshake never leaves a mixed word.

Formats
-------

The tag, handle, header, descriptor and read status are defined in Piapiac-ROB interface, Formats. The rules
below decide how a cell is treated and are not repeated there.

For a cell of sequence ``q`` on a stream whose release sequence is ``R``, let ``d = (q - R) mod 4096``.

.. list-table::
   :header-rows: 1

   * - ``d``
     - cell
     - handling
   * - 0 to 255
     - in the window
     - accepted and linked into context ``q mod 256``
   * - 256 to 2047
     - ahead of the window
     - held in the lane with ``ingress<s>_ready`` low until the window reaches it
   * - 2048 to 4095
     - behind the window
     - dropped by the engine, counted in WINDOW_DROPS, handle freed

The lane judges "ahead" from a delayed copy of the release sequence, which is never newer than the engine's, so
it can only err towards holding a cell.

A segment holds up to 32 cells. Its cells are linked in arrival order, so the host places each cell by the index
in its returned tag and follows ``next`` exactly ``count - 1`` times from the head in the descriptor. The last cell's
``next`` is undefined.

The stored cell is 320 bits in the five data SRAMs of its bank: four 72-bit words (64 data bits and 8 SEC-DED
bits each) and the 32-bit header. The context word holds a generation (the upper four bits of the sequence), head and
tail handles (13 bits each), cell count (6), last index and its valid bit (6), byte count (11) and the closed and
malformed flags, 55 bits of the 64. A context whose generation does not match the arriving sequence is taken as
empty, so released contexts are never cleared.

Data flow
---------

A beat enters an ingress lane on the west edge. The lane pairs it with the next beat into a cell, the allocator
chooses a bank, the crossbar carries the cell to that bank and its tag to the home engine, and the engine links
it behind the tail of its segment. When a segment is complete, the engine stages its descriptor and releases it in
sequence on the east edge. The host then reads the cells over the read ports, and each read frees its entry.

Ingress lanes (top, west band)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has one lane. The lane registers each beat at the edge, pairs two beats into a 256-bit cell, encodes
SEC-DED (four (72,64) words and the (32,26) header code), applies any armed ECC injection and asks the allocator
for a handle. A lane takes a beat every cycle, so a stream delivers one cell every two cycles. It holds a cell
ahead of the window and raises ``lane_waiting`` to the home slice while it does.

Allocator (top)
~~~~~~~~~~~~~~~

The allocator keeps a pool of up to eight free handles for each of the 18 banks, which each bank refills from
its free bitmap. A pooled handle is already marked in use in the bitmap. The allocator also holds four write
credits for each bank, one for each entry of the write queue of the bank.

A cell goes to its home slice, rotating over the home banks. If the home slice has no pooled handle and credit,
or its crossbar output is taken this cycle, the cell goes to the next slice in a fixed rotation that has all
three. With no handle anywhere, ``ingress<s>_ready`` falls.

Each stream has a count of cells held, which rises when a cell is accepted and falls on each free, whether by
read or by drop. The stored header carries the stream of the cell, so a free names the stream that held it.
When the count reaches the QUOTA of the stream, the lane accepts only cells of the segment at the release sequence,
for which 32 further handles are reserved. The cell that the oldest segment waits for is therefore accepted when
it is presented. QUOTA resets to 736, which is 768 less the reserve.

Crossbar (top, spine)
~~~~~~~~~~~~~~~~~~~~~

The crossbar has six inputs and six outputs, one to the cell write port of each slice. Each output carries one
288-bit stored cell, its 32-bit header and its handle a cycle, so a slice can take its own stream and one steered
stream at full rate. In the same cycle the tag and handle go to the engine of the home slice. The cell write
reaches the slice no later than its engine request, so a cell is in an SRAM or the write queue of its bank before its
descriptor can leave.

Banks (slice)
~~~~~~~~~~~~~

A bank holds five 256x64 data SRAMs, a 256x32 next-handle SRAM, a free bitmap and a stored bitmap of 256 flops
each, a four-entry write queue, a four-entry link queue and a find-first-free encoder that answers pool
requests. An entry is free, pooled or stored.

A read uses all six SRAMs of its bank and always takes the bank in the cycle after it enters the slice. A cell
write that meets a read waits in the write queue, and a link write waits in the link queue until a cycle with no
read. An entry counts as stored from the cycle its cell write enters the slice, queue included. A read or free
that finds the write of its entry still queued takes the queued cell (a read returns it), cancels the write and
returns its credit. A read of an entry whose link write is still queued returns the queued next handle. A read or
free of an entry that is not stored changes nothing, and the read returns status 3.

``bank_busy`` is high while either queue holds three or more entries. The east edge then holds reads to that
bank for a cycle, so that neither queue starves.

Engine (slice)
~~~~~~~~~~~~~~

The engine keeps 256 segment contexts in a 256x64 context SRAM and their arrival bitmaps in a 256x32 bitmap SRAM.
The two run a fixed two-cycle loop. In the first cycle the engine reads both at the context index. In the
second it takes the read data, sets the bit of the cell, checks for a duplicate, tests for completion, updates the
tail and writes both back. Reads and writes alternate, so the next cell of the same segment reads the written
value without a bypass, and each SRAM is busy in each cycle at full rate.

A cell that is not the first of its segment issues a link write ``next[old tail] = new handle`` to the link
network. When a segment completes, the engine writes its descriptor into the 256x64 staging SRAM at the context
index and sets the complete flag of the context (one of 256 flops). The release pointer advances over the complete
flags in order. It releases a segment only after all link writes issued up to the completion of that segment have
been acknowledged, which two epoch counters track, so a host that reads right after the descriptor always finds
the links written. It reads the staging SRAM only while it holds a credit for the east-edge descriptor FIFO.

The engine drops a cell, counts it and frees its handle in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - counter
   * - behind the window
     - WINDOW_DROPS
   * - index already held
     - DUPLICATES
   * - index beyond a known last index
     - DUPLICATES
   * - context of the segment closed by a timeout or as malformed
     - DUPLICATES

A last cell whose index lies below an index already held, or a second last cell with another index, makes the
segment malformed. That cell is still linked and counted in the descriptor. The context is written back closed,
the segment counts as complete and is released in its turn with status 2, and MALFORMED counts it once. Later
cells of the segment are dropped and freed, so each cell that the descriptor names can be read and freed by the
host.

Timeout
~~~~~~~

Each stream has a timer that counts core cycles while the segment at the release sequence is incomplete and the
stream has either an unreleased cell in some context or a cell waiting in its lane. It restarts when the
release sequence advances. The timer of an idle stream does not run. When the timer reaches TIMEOUT, the engine takes
one loop slot from its stream, reads the context, writes it back closed and releases what has arrived with
status 1. A segment with no cells is released with a cell count of 0, and its head is then meaningless.
TIMEOUTS counts each such release.

TIMEOUT resets to 0x1000 (4,096 cycles, about 3.7 us). Writing 0 disables it. A stream whose quota then fills
with incomplete segments stops until software acts.

Link network (top)
~~~~~~~~~~~~~~~~~~

The link network carries link writes and frees from the six engines to the bank that the handle names, and
returns an acknowledgement of each link write to its engine once the write is in the next-handle SRAM. It holds
an engine back, through its four credits, when the link queue of the target is full, and the engine then
holds its stream. Each link write, free, acknowledgement and credit raises ``wake`` of the target slice.

Read ports (top, east band, and slices)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request enters a two-entry queue at the east edge. ``read<r>_ready`` is a register output that falls when the
queue is full. The heads of the three queues are compared there. Two requests for one bank in the same cycle go
one after the other with rotating priority, and a request to a bank with ``bank_busy`` high waits a cycle. A
request leaving the queue travels along the spine to its slice and reads its bank, which frees the entry in the
same access. The cell, header and next handle come back on a return bus of the port, and the east band decodes
and corrects ECC. A port answers its requests in order. The response is not flow-controlled, which holds because
a read never loses at a bank.

The drain matches the fill. Six streams deliver three cells a cycle, and three ports can read three cells a
cycle when they spread their requests over different banks. The host must therefore keep the three ports on
different banks wherever it can, and the host model of the testbench does so.

Descriptor outputs (top, east band)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptors of each slice are registered once in the spine and end in an eight-entry FIFO at the east edge. A
credit returns to the engine when the FIFO pops. The credit loop is about eight cycles and a stream completes at
most one segment every two cycles, so eight entries keep ``descriptor<s>_valid`` busy, and
``descriptor<s>_ready`` can fall in any cycle without loss.

Control (top, fabric domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave holds the control, timeout, quota, clock-gating override and ECC injection registers and
serves the status counters. Configuration crosses to the core by a request and acknowledge handshake with the
data held stable. Counters cross back the same way on a SNAPSHOT write. The registers are listed in Piapiac-ROB
interface, Register map.

Memories
--------

Both SRAMs are single-port, have a typical view only, a clock-to-output of 218 ps and 50 ps of setup and hold.
Every figure of this document that times a path through them is an estimate. Their pins are on the west edge on
M4, so they are placed R0 or MY with the pin edge facing a channel of logic.

.. list-table::
   :header-rows: 1

   * - use
     - macro (size)
     - wrapper
     - in a slice
   * - context, staging
     - ``fakeram_256x64`` (16.72 x 42 um)
     - ``rob_sram_256x64``
     - 2
   * - cell data, five a bank
     - ``fakeram_256x64``
     - ``rob_sram_256x64``
     - 5 x ``BANKS``
   * - arrival bitmap
     - ``fakeram7_256x32`` (8.36 x 42 um)
     - ``rob_sram_256x32``
     - 1
   * - next handle, one a bank
     - ``fakeram7_256x32``
     - ``rob_sram_256x32``
     - ``BANKS``

The views carry power of their own (1.345 pJ a clock edge and 129 uW of leakage). The drop analysis uses the
stated 2.0 mW for each 256x64 and 1.2 mW for each 256x32 instead, so the flow gives sign-off a run-time copy of
each Liberty view without its power groups.

Floorplan
---------

Slice
~~~~~

The slice area follows from its SRAMs and cells at 62% utilization:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 17 x 256x64 at 702.2 um2
     - 11,938 um2
   * - 4 x 256x32 at 351.1 um2
     - 1,405 um2
   * - 47,000 cells (a sixth scan flops at 0.36 um2, the rest at about 0.09 um2)
     - about 6,500 um2
   * - sum over 0.62
     - about 32,000 um2

The height comes from the SRAM rows. The SRAMs stand in three rows of seven, each 42 um deep, behind a logic band
about 42 um deep along the pin edge, which gives 168 um. The width is then 32,000 / 168, or 190 um. The slice is
190 x 168 um.

Each row holds the six SRAMs of one bank and one engine SRAM. The macros of a row are placed in back-to-back pairs, so
each vertical channel of at least 14 um serves two pin edges and holds the registers of that bank and the hold
buffers of the SRAM inputs. A row of six 256x64 and one 256x32 is 108.7 um of macros, and with four channels of
14 um it is 164.7 um, which leaves 25 um of the 190 um for the logic beside it. Rows narrower than 14 um next to
a macro are blocked, because they get no taps.

All slice pins are on the spine-facing edge (north in the frame of the slice), on M3 and M5. The slice has 1,665
signal pins (488 inputs and 1,177 outputs, of which 1,005 are the three read response buses). The edge offers
5,277 M3 and 3,958 M5 tracks, so the pins take about a fifth of them at one pin every other track. The clock pin
is at the middle of the edge. Slices route M1 to M6.

Spine
~~~~~

The top routes only M7 over a slice, and M7 runs north and south, so all east-west signals of the top run in
the spine on M2, M4 and M6. The count below is taken from the port lists at the boundary between the west and
middle columns, where it is largest. It assumes the lanes, allocator and crossbar at the west end, the link
network in the middle column and the read and descriptor logic at the east end.

.. list-table::
   :header-rows: 1

   * - group
     - signals
   * - cell writes and engine requests to the four slices east of the boundary (4 x 369)
     - 1,476
   * - their engine and write credits (4 x 4)
     - 16
   * - read return buses (3 x 335)
     - 1,005
   * - read requests to the west column (3 x 14)
     - 42
   * - descriptors and credits of the west column (2 x 66)
     - 132
   * - link writes, frees, acknowledgements and credits of the west column (2 x 83)
     - 166
   * - pool refill of the four east slices (4 x 40)
     - 160
   * - stream configuration, events, reset and wake of the west column (2 x 48)
     - 96
   * - release sequence and lane waiting of the four east slices (4 x 13)
     - 52
   * - bank status of the west column, frees reported by the read ports
     - 18
   * - total
     - 3,163

The horizontal layers offer 25.9 tracks a micrometre on M2 (seven tracks each 270 nm cell row), 20.8 on M4
(48 nm pitch) and 15.6 on M6 (64 nm pitch). M2 is counted at half, because the cells of the spine take much of it
for pin access, which gives 49.4 tracks a micrometre. At 70% use, 3,163 signals need 91 um. The spine is planned
at 90 um, which is 71% use. Global routing of the first placed top decides whether it can shrink.

Die
~~~

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - size
   * - east-west
     - 25 um west band, three slices of 190 um, two channels of 10 um, 25 um east band
     - 640 um
   * - north-south
     - two slices of 168 um and the 90 um spine
     - 426 um

The die is 640 x 426 um, 1.50:1. The slices are placed in stream order, ``u_slice0`` to ``u_slice2`` in the
bottom row from west to east (R0) and ``u_slice3`` to ``u_slice5`` in the top row (MX), so that each pin edge
faces the spine. The channels between columns are plain channels of 10 um, within the 12 um limit.

Ingress pins are spread along the west edge, read ports and descriptors along the east edge, and the AHB, clock,
reset and test pins sit on the north edge at the middle column. The cells of the top (about 34,000, roughly
4,800 um2) go in the two bands and the spine, where they fill under a tenth of the area. The spine is sized by
its wires, not its cells.

Clocking and clock gating
-------------------------

The core clock enters at the north edge, runs over the middle slice of the top row on M7 to a root at the centre of
the spine and branches east and west along the spine to the six slice clock pins and the two bands. The top's
tree is balanced to the slices' insertion delay as their timing views give it. The registers on port paths sit
at the ends of matched branches, so that port timing does not depend on which band a port is in. The fabric
clock has a small tree at the north end.

Each slice gates its whole tree with one root clock gate next to its clock pin. The gate is open while the slice
has cell, link, read, release or timeout work, while ``wake`` from the top is high, while
``gate_override`` is set, while configuration inputs change, and during a core reset and 16 cycles after it. The
top raises ``wake`` for a slice at least two cycles before any transfer reaches it: cells and engine requests
from the ingress registers, reads from the east-edge queues, and link writes, frees, acknowledgements and
credits from the registers of the link network. Wide registers below the root gate have their own gates, which
synthesis infers from their enables. The top gates each ingress lane, crossbar output and read port the same
way. Each clock gate is an ASAP7 ICG cell behind ``rob_clock_gate`` with its test enable on ``scan_en``.

With all streams idle and no reads, only the trunk of the top, the root gates and the fabric domain toggle. That is
what keeps idle standard-cell power under 15% of the sustained workload's.

Power grid and IR drop
----------------------

Slices have M1 rails and M5 and M6 straps, with their supply pins on M6. The top adds M7 straps over the slices
and the spine, M8 and M9 above them, and is fed from the bump array that Piapiac-ROB integration notes, Power,
assumes. The M7 straps take at most a tenth of the M7 tracks, which are the only north-south routes of the top over
the slices.

The requirement is a static drop of 3% on each rail. The drops of the two levels add, because the slice
analysis feeds the slice pins while the top analysis sees each slice as a load at those pins. The analysis runs
at the typical corner, 0.70 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - limit
     - path
   * - slice
     - 1%
     - 7 mV
     - M6 supply pins, M5 and M6 straps, M1 rails
   * - top
     - 2%
     - 14 mV
     - bumps, M9, M8, M7 straps to the M6 pins of the slices and the rails of the spine
   * - hierarchy
     - 3%
     - 21 mV
     -

The top gets the larger share because its grid carries the current of the whole block over hundreds of micrometres
of the thin M9 and M8, while a slice draws a sixth of it through M7 straps spread over its whole area and carries
it at most half a strap pitch on its layers. The SRAMs alone draw 38.8 mW a slice (17 x 2.0 mW and
4 x 1.2 mW), 55 mA at 0.70 V, and 233 mW for the block. Standard-cell power comes from the sustained workload's
activity.

Timing budgets
--------------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5% derates on cells and
nets, early and late, and 10% on the SRAMs, whose views are typical only. A register-to-register path has 884 ps after the 25 ps
setup uncertainty, which is about 12 to 14 gate levels. The clock-to-output of an SRAM counts against the cycle in
which its data lands.

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Each port of the top is registered next
to its edge.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - left inside the block
   * - ingress inputs
     - 350 ps
     - 534 ps to the edge register
   * - read request inputs, descriptor ready
     - 400 ps
     - 484 ps to the edge register
   * - ingress and read ready, read response, descriptors
     - 450 ps
     - 434 ps from the edge register
   * - AHB-Lite, both ways (on ``fabric_clk``)
     - 900 ps
     - 1,040 ps

The ready outputs and the descriptor ready input have no budget of their own in the requirements. They take the
output figure of the core clock (450 ps) and the input figure of the host side (400 ps).

Slice ports
~~~~~~~~~~~

Every slice port is registered inside the slice and driven by a register of the top, so each crossing of the
slice edge is one register-to-register path of 884 ps. It is split as follows.

.. list-table::
   :header-rows: 1

   * - direction
     - top share
     - slice share
     - slice constraint
   * - into the slice
     - 500 ps, top register to slice pin
     - 384 ps, pin to register including setup
     - input delay 500 ps
   * - out of the slice
     - 500 ps, slice pin to top register including setup
     - 384 ps, register to pin
     - output delay 500 ps

The top share covers the clock-to-output of its spine register (about 60 ps at the slow corner with derates)
and a buffered route of up to half a slice width (95 um) along the spine and the height of the spine (90 um) across
it. For this reason the top places a register in the spine at each column for each slice transfer, the crossbar
outputs included. Inside the slice a port register stands in the 42 um logic band next to its pin, so the
slice share holds a short route, one or two buffers and the setup or clock-to-output, with room for the hold
buffers that the fast corner may need. Inputs and outputs get the same shares because they see the same wires.
Both hold budgets are 0 ps.

SRAM paths
~~~~~~~~~~

These figures rest on the typical-only SRAM views and are estimates. With the 10% derate the clock-to-output is
240 ps and the setup 55 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - context loop, SRAM output through bitmap set, duplicate check, completion test and tail update to the
       SRAM inputs
     - 884 - 240 - 55 = 589 ps of logic and wire
   * - read data, SRAM output to the bank read register
     - 884 - 240 = 644 ps less the setup of the register, for the queue bypass multiplexer and the channel wire
   * - bank address register to the SRAM inputs
     - 884 - 55 = 829 ps less clock-to-output

Read latency
~~~~~~~~~~~~

The latency is counted from the edge that accepts a request to the edge that launches its response, without
contention.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - level
   * - 1
     - east-edge request register
     - top
   * - 2
     - spine request register at the target column
     - top
   * - 3
     - slice input register
     - slice
   * - 4
     - bank address to the SRAMs
     - slice
   * - 5
     - SRAM data (240 ps derated, an estimate) into the bank read register
     - slice
   * - 6
     - slice return multiplexer and output register
     - slice
   * - 7
     - spine return register
     - top
   * - 8
     - east-band return register
     - top
   * - 9
     - ECC decode and correction into the response register
     - top

Nine cycles are planned against the limit of 12. The slice part is the four cycles that Piapiac-ROB
interface, Slice ports, fixes. The three spare cycles are for spine registers that placement may show to be
needed, since a spine stage carries up to about 500 um of wire from the east band to the west column.

Stage setup margins
~~~~~~~~~~~~~~~~~~~

Each stage of the flow repairs setup to its margin, and its worst slack must land within that margin of the
extracted post-route figure. The margins hold at both levels.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - what the stage does not see yet
   * - synthesis
     - 130 ps
     - wires, placement, clock skew
   * - floorplan
     - 130 ps
     - as synthesis, with the macros placed
   * - placement
     - 40 ps
     - the clock tree (skew up to about 30 ps), hold buffers and routing detours
   * - clock tree
     - 30 ps
     - routing detours and coupling
   * - global route
     - 25 ps
     - the layer choice and vias of the detailed router
   * - detailed route
     - 15 ps
     - extraction
   * - extracted post-route
     - 0
     - the reference

A slice keeps at least 10 ps of hold slack at the fast corner, because a slice read flat in the hierarchy can
lose a few picoseconds of hold against its timing views.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The protocol between engines, allocator, link network, banks and read ports is model-checked in Murphi before
its RTL. The first model holds two streams, two slices of one bank each and three handles, and treats a message
that a state does not expect as an error. It checks handle ownership (free, pooled, stored, being read), that a
read sees its cell and its link, release in sequence, and freedom from deadlock. The second model follows the
context loop of the engine cycle by cycle with its tables (context, bitmap, complete flags, staging, release pointer,
epoch counters) and only the stalls and bypasses stated here. What the models found, what their writer decided
and what each leaves out are recorded in "Protocol models", and each counterexample is a case of the
``protocol`` run. ``make model`` runs them outside CI.

Reference model
~~~~~~~~~~~~~~~

A Python reference model gives the expected descriptors of each stream in order and the read data and status of
each handle, with the SEC-DED codes computed as Piapiac-ROB interface, Formats, defines them.

Testbench
~~~~~~~~~

The testbench of the top is self-checking, written from this specification and Piapiac-ROB interface, and tests the
slices where they stand. It runs in Verilator at full size, all runs together under 40 s. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - all six streams at a beat a cycle for at least 20,000 cycles while three read ports drain over different
       banks, occupancy printed, ``FIGURE ingress_permille`` (must be 1000)
   * - ``+test=latency``
     - uncontended reads, ``FIGURE read_latency_cycles`` as the largest latency (at most 12)
   * - ``+test=ordering``
     - a read and a cell write on one bank in one cycle, two ports on one bank, three ports under full ingress
       with the order and data of each response checked, descriptor ready toggled at random during a burst of
       releases
   * - ``+test=drops``
     - duplicates, cells behind the window, cells ahead of the window held while descriptors stall past a full
       window, malformed segments, cells after a segment has turned malformed
   * - ``+test=timeout``
     - a late cell between a timeout and its release, the quota deadlock with the completing cell next and
       behind other cells, an idle stream whose timer must not run
   * - ``+test=full``
     - a full buffer, steering forced by full home pools with HELD of each stream back to zero, reads of a
       free, a pooled and a just-read handle, a free meeting a queued cell write
   * - ``+test=ecc``
     - single- and double-bit injection, statuses 1 and 2, the ECC counters
   * - ``+test=idle_wake``
     - all streams idle and then traffic, one stream idle while another steers cells into its slice, a core
       reset while slices are gated
   * - ``+test=ahb``
     - every register, AHB writes while traffic runs
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic, a reset between the two beats of a cell, an ingress beat in the first
       cycle after the reset (refused) and after the enable (accepted), an AHB access in the first cycle after
   * - ``+test=fabric_reset``
     - a fabric reset alone in mid-traffic and in mid-handshake, restart of a stream after it, an AHB access in
       the first cycle after
   * - ``+test=protocol``
     - each counterexample of the protocol models as a directed case

Sign-off and project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command is configured for ``rob_slice`` and ``rob_top``. It runs the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, electrical rules, placement, routing, the power grid and static drop, DRC and LVS. The targets that it
does not measure are held by scripts of the project:

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - slice utilization (cells, taps and SRAMs over the core)
     - 62%
   * - plain channels between slices
     - at most 12 um
   * - SLVT share of cells, each level
     - at most 32%
   * - idle standard-cell power against the sustained workload's
     - at most 15%
   * - pre-route layer RC against extraction, each layer, routed nets over 20 um
     - within 5%
   * - worst slack of each stage against the extracted post-route figure
     - within the margin of the stage
   * - outline, pin sides, macro orientation, routing layers and scan chains
     - as in Floorplan and Clocks, resets and modes
   * - scan shift through each chain
     - all 30 chains shift a pattern through
   * - four-state simulation after reset
     - no control output unknown
   * - flat timing of the hierarchy
     - no negative setup or hold slack

Every miss that is not yet closed is listed with its figure in the sign-off pending list, and the run records
say what was run and what was not.
