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

The block is planned at about 317,000 cells and 126 SRAMs. The sizing parameter is ``BANKS``, the number of
cell-buffer banks in a slice. It has a range of 1 to 4 and is set to 3. A slice holds ``3 + 6*BANKS`` SRAMs.
``BANKS`` is a parameter of ``rob_slice`` whose default is set in the RTL, and no instance overrides it.
``rob_top`` holds the same value as a localparam, and the two must agree.

The first synthesis gave 35,836 cells a slice and 77,668 at the top, 292,684 in all (First synthesis, Cell
counts). The top lies well above its estimate, because most of it is registers.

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
see only ``clk`` and a synchronous ``rst_n`` that a register of the top drives. The top's core logic is reset one
edge after the synchronized core reset falls. On release, the slices leave reset two cycles before the top's
logic, so that they can take the first transfer. All flops except the reset synchronizers are on scan chains,
and no chain mixes the two clock domains. The ASAP7 scan flop has only a QN output, so the chains invert.

There are 30 chains. Chains ``4s`` to ``4s+3`` are the four chains of ``u_slice<s>``, chains 24 to 28 are the
top's core chains, and chain 29 is the fabric chain. No chain ends on the first stage of a synchronizer. The
chains are stitched in layout. In the RTL the slices' ``scan_out`` and the top's ``scan_out[29:24]`` are tied to
zero.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears all core-domain flops, including the context valid bits, and returns all handles to the
free bitmaps. While it lasts, the outputs ``ingress<s>_ready``, ``read<r>_ready``, ``descriptor<s>_valid`` and
``read<r>_resp_valid`` are all low. All functional clock gates are open during the reset and for 16 cycles after
it, so that synchronous reset reaches flops behind a gate.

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
     - held in the lane until the window reaches it
   * - 2048 to 4095
     - behind the window
     - dropped by the engine, counted in WINDOW_DROPS, handle freed

The lane judges "ahead" from a delayed copy of the release sequence, which is never newer than the engine's, so
it can only err towards holding a cell. The engine itself drops every cell with ``d`` of 256 or more as a window
drop. A cell ahead of the window never reaches it, because the lane does not pass one.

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
SEC-DED (four (72,64) words and the (32,26) header code), applies any armed ECC injection and queues the cell in
a two-slot queue. A lane takes a beat every cycle, so a stream delivers one cell every two cycles. The head cell
is copied into a launch register while it waits for its grant. The lane holds a cell ahead of the window, which
then asks for no handle, and raises ``lane_waiting`` to the home slice while it does.

A lane admits a cell only against a token, a pooled handle that the allocator has reserved for it. It holds up
to four tokens and returns them when the stream goes idle or is disabled. ``ingress<s>_ready`` is a register
computed from the lane's beat room, tokens, quota room and enable, by the rules of Piapiac-ROB interface,
Ingress. The lane's copy of the stream enable is 10 cycles behind the core's copy.

Allocator (top)
~~~~~~~~~~~~~~~

The allocator keeps a pool of up to eight free handles for each of the 18 banks, which each bank refills from
its free bitmap. A pooled handle is already marked in use in the bitmap. The allocator also holds four write
credits for each bank, one for each entry of the write queue of the bank. Engine requests pass through a
six-entry queue at the home column, which holds the slice's four engine credits.

Tokens are handed out against pooled handles that no lane holds yet. The room for them is registered and lags
the fills and token returns by two cycles, so a handle is never counted twice. Every asking lane gets a token
while the room is at least 6, one lane a cycle gets one in turn while it is 1 to 5, and none does at 0.

A granted cell goes to its home slice, rotating over the home banks. If the home slice has no pooled handle and
credit, or its crossbar output is taken this cycle, the cell goes to the next slice in a fixed rotation that has
all three. A grant spends one token.

Each stream has a count of cells held, which rises a cycle after each grant and falls on each free, whether by
read or by drop. The stored header carries the stream of the cell, so a free names the stream that held it.
When the count reaches the QUOTA of the stream, the lane accepts only cells of the segment at the release sequence,
for which 32 further handles are reserved. The cell that the oldest segment waits for is therefore accepted when
it is presented. QUOTA resets to 736, which is 768 less the reserve.

Crossbar (top, spine)
~~~~~~~~~~~~~~~~~~~~~

The crossbar has six inputs and six outputs, one to the cell write port of each slice. Each output carries one
288-bit stored cell, its 32-bit header and its handle a cycle, so a slice can take its own stream and one steered
stream at full rate. In the same cycle the tag and handle go towards the engine of the home slice. A cell write
reaches its slice 1 to 3 cycles after the grant, by column, and never later than its engine request, so a cell is
in an SRAM or the write queue of its bank before its descriptor can leave.

Banks (slice)
~~~~~~~~~~~~~

A bank holds five 256x64 data SRAMs, a 256x32 next-handle SRAM, a free bitmap and a stored bitmap of 256 flops
each, a four-entry write queue, a four-entry link queue and a find-first-free encoder that answers pool
requests. An entry is free, pooled or stored.

A read uses all six SRAMs of its bank and always takes the bank in the cycle after it enters the slice. A cell
write that meets a read waits in the write queue, and a link write waits in the link queue until a cycle with no
read. The rules for an entry that a read, a free and a write meet on are given in Piapiac-ROB interface, Slice
ports.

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
flags in order. Each staged descriptor carries, in bits ``[63:48]``, the count of link writes that the engine had
issued up to the completion of its segment, and the segment is released once the count of acknowledgements
reaches that number. These bits leave the slice as zero. The top delivers the link writes of each engine to the
banks in issue order, and a read finds a link that is still in a link queue, so the acknowledgements may return
in any order and a host that reads right after the descriptor always finds the links. The engine reads the
staging SRAM only while it holds a credit for the east-edge descriptor FIFO.

The engine drops a cell, counts it and frees its handle in the cases that Piapiac-ROB interface, Ingress, lists.
A last cell whose index lies below an index already held, or below a known last index, makes the segment
malformed. That cell is still linked and counted in the descriptor. The context is written back closed, the
segment counts as complete and is released in its turn with status 2, and MALFORMED counts it once. Later cells
of the segment are dropped and freed, so each cell that the descriptor names can be read and freed by the host.

Timeout
~~~~~~~

Each stream has a timer. It counts a core cycle only while the stream has started (its start sequence is
loaded), TIMEOUT is not 0, the segment at the release sequence is incomplete, and either a segment holding cells
is unreleased or ``lane_waiting`` is high. In any other cycle it holds its count, so the timer of an idle stream
does not run. It clears when the release sequence advances or is loaded. After TIMEOUT counted cycles, the
engine takes the next loop slot for the timeout, reads the context, writes it back closed and releases what has
arrived with status 1. A segment with no cells gives a descriptor with count 0, byte count 0 and head 0, and its
context is closed. TIMEOUTS counts each such release.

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

The width is fixed at 190.08 um. The flow takes the height from the 62% utilization target, counting the
synthesized cells, the scan flops and 5% for taps and repair buffers, and never less than the SRAM rows and a
logic band of 42 um. The slice is 190.08 x 169.02 um.

The SRAMs stand in three rows of seven at a pitch of 42.288 um, bank 0 next to the logic band, which runs along
the north edge. Each row holds the five data SRAMs of one bank, one engine SRAM in the sixth place and the bank's
next-handle SRAM. The rows are 0.288 um apart, because the lowest pin of a macro lies 48 nm above its edge and
the router cannot reach it beside an abutted macro. The macros of a row are placed alternately MY and R0, so
they stand back to back in pairs and each of the four channels faces pin edges. A row is 108.68 um of macros,
which leaves channels of 20.30 um for the registers of the bank and the hold buffers of the SRAM inputs. Gaps
beside a macro with less than 14 um between the 2 um halos are blocked, because they get no taps.

All slice pins are on the spine-facing edge (north in the frame of the slice), on M3 and M5. The slice has 1,665
signal pins (488 inputs and 1,177 outputs, of which 1,005 are the three read response buses). The edge offers
5,277 M3 and 3,958 M5 tracks, so the pins take about a fifth of them at one pin every other track. The clock pin
is at the middle of the edge on M5. Slices route M1 to M6.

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
for pin access, which gives 49.4 tracks a micrometre. At 70% use, 3,163 signals need 91 um. The spine is set at
90 um and comes to 90.18 um on the row grid, which is 71% use. The top has routed at this height with no overflow
(Continuous integration, Run of commit c634feb), and the spine has not been shrunk.

Die
~~~

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - size
   * - east-west
     - west band of 25.92 um, three slices of 190.08 um, two channels of 10.37 um, east band of 25.92 um
     - 642.82 um
   * - north-south
     - two slices of 169.02 um, the spine of 90.18 um and a strip of 2.16 um above the top row
     - 430.38 um

The die is 642.82 x 430.38 um, 1.49:1. The band and channel widths are multiples of 1.728 um, which lies on the
M3, M5, M7 and site grids at once, so that the slice pins land on the top's tracks. The slices are placed in
stream order, ``u_slice0`` to ``u_slice2`` in the bottom row from west to east (R0) and ``u_slice3`` to
``u_slice5`` in the top row (MX), so that each pin edge faces the spine. The ``COLUMNS`` localparam of
``rob_top`` records this order. The channels between columns are plain channels of 10.37 um, within the 12 um
limit.

The ingress pins are on the west edge and the read port and descriptor pins on the east edge, each set centred
on the spine at a pitch of 0.15 um and alternating M4 and M6, because their registers sit in the spine and the
bands beside it. From south to north the west edge holds streams 0 to 5, and the east edge the descriptors of
streams 0 to 2, read ports 0 to 2 and the descriptors of streams 3 to 5. The AHB, clock, reset and test pins are
on M7 on the north edge over the middle column, where the top row leaves the top only M7. The strip above the
top row gives their wires room to step sideways onto a free track. The cells of the top (12,926 um2 at
synthesis, First synthesis) go in the two bands and the spine, where they fill about 15% of the area. The spine
is sized by its wires, not its cells. Global placement keeps out of a band 5 um deep along each slice's pin edge,
because every wire into a slice turns onto its pins there. Without the band the placer packed registers and
repair buffers against the pins, and the detailed route of one netlist ended with 3,316 shorts and spacing
markers under the top row's pin edge (Layouts 3 and 4).

Clocking and clock gating
-------------------------

The core clock enters at the north edge, runs over the middle slice of the top row on M7 to a root at the centre of
the spine and branches east and west along the spine to the six slice clock pins and the two bands. The top's
tree is balanced to the slices' insertion delay as their timing views give it. The registers on port paths sit
at the ends of matched branches, so that port timing does not depend on which band a port is in. The fabric
clock has a small tree at the north end.

Each slice gates its whole tree with one root clock gate next to its clock pin. The slice registers its reset,
``wake``, ``gate_override`` and configuration inputs on the free-running clock and opens the gate from them and
from its own work, by the rule of Piapiac-ROB interface, Slice ports. The top raises ``wake`` for a slice at
least two cycles before any transfer reaches it: cells and engine requests from the ingress registers, reads
from the east-edge queues, and link writes, frees, acknowledgements and credits from the registers of the link
network. Wide registers below the root gate have their own gates, which
synthesis infers from their enables. The top gates each ingress lane, crossbar output and read port the same
way. Each clock gate is an ASAP7 ICG cell behind ``rob_clock_gate`` with its test enable on ``scan_en``.

With all streams idle and no reads, only the trunk of the top, the root gates and the fabric domain toggle. That is
what keeps idle standard-cell power under 15% of the sustained workload's.

Power grid and IR drop
----------------------

Slices have rails on M1 and M2 and straps on M5 and M6 at a pitch of 5.4 um, with their supply pins on M6. The
top keeps the same rails and M6 pitch, doubles the M5 straps in the spine and bands to a pitch of 2.7 um, and
adds M7 straps at 5.4 um over the slices and the spine, with M8 and M9 at 10.8 um above them. The M7 straps take a
fifth of the M7 tracks, which are the only north-south routes of the top over the slices. The supply pins of
the top are its M9 straps, and the drop analysis of the top feeds each rail there.

.. list-table::
   :header-rows: 1

   * - layer
     - slice pitch (um)
     - top pitch (um)
   * - M1, M2
     - rails
     - rails
   * - M5
     - 5.4
     - 2.7
   * - M6
     - 5.4 (supply pins)
     - 5.4
   * - M7
     -
     - 5.4
   * - M8, M9
     -
     - 10.8 (supply pins on M9)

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
     - M6 supply pins, M5 and M6 straps, M1 and M2 rails
   * - top
     - 2%
     - 14 mV
     - M9 supply pins, M8, M7 straps to the M6 pins of the slices and the rails of the spine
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

The latency is counted from the edge that accepts a request (edge 0) to the edge that launches its response,
without contention. A request to column ``c`` (0 in the west to 2 in the east) passes ``1 + c`` spine request
registers on its way west and ``2 - c`` spine return registers on its way back, so every column answers at the
same edge.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - 1
     - queue head into the first spine request register
     - top
   * - 2 to ``2 + c``
     - further spine request registers
     - top
   * - ``3 + c``
     - slice input register
     - slice
   * - ``4 + c``
     - bank address to the SRAMs
     - slice
   * - ``5 + c``
     - SRAM data (240 ps derated, an estimate) into the bank read register
     - slice
   * - ``6 + c``
     - slice return multiplexer and output register
     - slice
   * - ``7 + c`` to 8
     - spine return registers
     - top
   * - 9
     - east-band return register
     - top
   * - 10
     - SEC-DED decode and correction into the response register
     - top

The total is 10 cycles against the limit of 12. The slice part is the four cycles from its input pins to its
output pins that Piapiac-ROB interface, Slice ports, fixes.

Stage setup margins
~~~~~~~~~~~~~~~~~~~

Each stage of the flow repairs setup to its margin, and its worst slack must land within that margin of the
extracted post-route figure. The margins are those that the flow carries, the synthesis margin in the Makefile
and the rest in the settings of each level, and they are the same at both levels.

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - what the stage does not see yet
   * - synthesis
     - 45 ps
     - placement, routed wires, hold buffers and scan multiplexers
   * - global placement
     - 180 ps
     - setup repair, which has recovered up to 140 ps on the slice, and all that placement does not see
   * - placement
     - 40 ps
     - the clock tree, hold buffers and routing detours
   * - clock tree
     - 30 ps
     - routing detours and coupling
   * - global route
     - 25 ps
     - the layer choice and vias of the detailed router
   * - extracted post-route
     - 0
     - the reference

The floorplan stage reports no slack. The detailed route and the routed ECO carry no written margin in the
settings, so the check of stage slack cannot judge them and fails there.

A slice keeps at least 10 ps of hold slack at the fast corner after routing (12 ps while the clock tree and global
route repair hold), because a slice read flat in the hierarchy can lose a few picoseconds of hold against its
timing views. The top repairs hold to 5 ps before routing and to 0 ps in the routed ECO.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

The protocol between engines, allocator, link network, banks and read ports is model-checked in Murphi before
its RTL. The first model holds two streams, two slices of one bank each and three handles, and treats a message
that a state does not expect as an error. It checks handle ownership (free, pooled, stored, being read), that a
read sees its cell and its link, release in sequence, and freedom from deadlock. The second model follows the
context loop of the engine cycle by cycle with its tables (context, bitmap, complete flags, staging with the
link count of each descriptor, release pointer, count of outstanding acknowledgements) and only the stalls and
bypasses stated here. What the models found, what their writer decided and what each leaves out are recorded in
"Protocol models", and each counterexample is a case of the ``protocol`` run. ``make model`` runs them outside CI.

Reference model
~~~~~~~~~~~~~~~

A Python reference model gives the expected descriptors of each stream in order and the read data and status of
each handle, with the SEC-DED codes computed as Piapiac-ROB interface, Formats, defines them.

Testbench
~~~~~~~~~

The testbench of the top is self-checking, written from this specification and Piapiac-ROB interface, and tests the
slices where they stand. It runs in the simulator at full size, one run for each ``+test`` value below. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - all six streams at a beat a cycle for 20,000 cycles while three read ports drain over different banks,
       occupancy printed, ``FIGURE ingress_permille`` (must be 1000), then an idle window for idle power
   * - ``+test=latency``
     - uncontended reads, ``FIGURE read_latency_cycles`` as the largest latency measured (at most 12); every
       uncontended read must take the same number of cycles
   * - ``+test=ordering``
     - two and three ports on one bank under full ingress with the order and data of each response checked,
       descriptor ready held low during a burst of releases and then toggled at random
   * - ``+test=drops``
     - duplicates, cells behind the window, cells ahead of the window held while descriptors stall past a full
       window, malformed segments, cells after a segment has turned malformed, a full window lap
   * - ``+test=timeout``
     - a late cell between a timeout and its release, the quota deadlock with the completing cell next and
       behind other cells, an idle stream whose timer must not run, a timeout of two cycles at full rate
   * - ``+test=full``
     - a full buffer with at most two cells held in a lane, steering forced by full home pools with HELD of
       each stream back to zero, reads of a free, a pooled and a just-read handle, frees meeting queued cell
       writes
   * - ``+test=ecc``
     - single- and double-bit injection, statuses 1 and 2, the ECC counters
   * - ``+test=idle_wake``
     - all streams idle and then traffic, one stream idle while another steers cells into its slice, a core
       reset while slices are gated
   * - ``+test=ahb``
     - every register, AHB writes while traffic runs
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic, a reset between the two beats of a cell, an ingress beat in the first
       cycle after the reset (refused) and after the enable (accepted), an AHB access in the first cycle after,
       contexts reused after the reset, and reads of two core registers in each fabric cycle of the bring-up,
       which must answer alike
   * - ``+test=fabric_reset``
     - a fabric reset alone in mid-traffic and in mid-handshake, restart of a stream after it, an AHB access in
       the first cycle after
   * - ``+test=protocol``
     - each counterexample of the protocol models as a directed case, a read and a cell write meeting on one
       bank, one handle read on two ports in one cycle, reads of guessed handles that meet queued and arriving
       cell writes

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

Every miss that is not yet closed is listed with its figure in ``signoff/pending``, the one list of open items,
because the sign-off command refuses a second list beside it. The run records say what was run and what was not.
