Piapiac-ROB interface
=====================

This document specifies what is seen at the ports and the registers of ``rob_top`` and, for integration and
for the slice's own timing views, of ``rob_slice``. A testbench can be written from it alone. Every port is
synchronous to ``clk`` except the AHB-Lite ports, which are synchronous to ``fabric_clk``.

Formats
-------

.. list-table::
   :header-rows: 1

   * - item
     - bits
   * - tag
     - ``[23:12]`` segment sequence, ``[11:7]`` cell index (0 to 31), ``[6]`` last, ``[5:0]`` byte count of the cell (1 to 32)
   * - handle
     - ``[12:10]`` slice (0 to 5), ``[9:8]`` bank (0 to 2), ``[7:0]`` entry
   * - cell
     - two beats, the first beat in data bits ``[127:0]`` and the second in ``[255:128]``
   * - stored cell
     - four 72-bit words, each 64 data bits and 8 SEC-DED check bits; the bit order of both codes is given in
       "Protocol models", section "Reference model"
   * - header
     - ``[11:0]`` sequence, ``[16:12]`` cell index, ``[17]`` last, ``[22:18]`` byte count minus one,
       ``[25:23]`` stream, ``[31:26]`` SEC-DED check bits
   * - descriptor
     - ``[11:0]`` sequence, ``[24:12]`` head handle, ``[30:25]`` cell count (0 to 32), ``[41:31]`` byte count
       (0 to 1024), ``[44:42]`` stream, ``[47:45]`` status (0 complete, 1 released by timeout, 2 malformed),
       ``[63:48]`` zero
   * - read status
     - 0 clean, 1 corrected, 2 uncorrectable, 3 handle not stored

Both beats of a cell carry the same tag. A cell is in the window of its stream when
``(sequence - release_sequence) mod 4096 < 256``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock (0.909 ns) and core reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - fabric clock (2.0 ns, asynchronous to ``clk``) and fabric reset, treated alike
   * - ``scan_en``, ``test_mode``, ``scan_in[29:0]``, ``scan_out[29:0]``
     - in, out
     - scan shift enable, test mode (reset synchronizers bypassed); chains 0 to 23 run through the slices
       (slice s holds chains 4s to 4s+3), 24 to 28 through the top's core flops, 29 through its fabric flops.
       Hold ``scan_en`` and ``test_mode`` low in operation.
   * - ``ingress<s>_valid``, ``ingress<s>_ready``, ``ingress<s>_data[127:0]``, ``ingress<s>_tag[23:0]``
     - in, out, in, in
     - stream s (0 to 5): one beat is transferred in each cycle in which valid and ready are both high
   * - ``read<r>_valid``, ``read<r>_ready``, ``read<r>_handle[12:0]``
     - in, out, in
     - read port r (0 to 2): one request in each cycle in which valid and ready are both high
   * - ``read<r>_resp_valid``, ``read<r>_resp_data[255:0]``, ``read<r>_resp_tag[23:0]``,
       ``read<r>_resp_next[12:0]``, ``read<r>_resp_status[1:0]``
     - out
     - one response for each accepted request, in request order; there is no flow control, so the host must
       take a response in the cycle it is valid
   * - ``descriptor<s>_valid``, ``descriptor<s>_ready``, ``descriptor<s>_data[63:0]``
     - out, in, out
     - released segments of stream s, one in each cycle in which valid and ready are both high
   * - ``ahb_*``
     - 
     - AHB-Lite slave (see "Register map")

Every ready output comes from a register. A valid output stays high, with its data unchanged, until the
transfer takes place. Inputs are sampled only in the cycles stated; ``ingress<s>_data`` and ``_tag`` may change
freely while valid is low.

Ingress
-------

A source sends each cell as two beats with the same tag, the first beat holding data bits ``[127:0]``. It may
interleave segments of its stream in any order, and cells of a segment in any order. The byte count of a cell is
1 to 32, and the segment's byte count is the sum over its cells. A segment has at most 32 cells; the cell with
``last`` set has the highest index of the segment, and the segment is complete when every index from 0 to that
index has arrived once.

``ingress<s>_ready`` is a register and is low while the core is in reset. In every other cycle it is high only
if each rule below held in the cycle before. The terms are those of the lane of stream ``s``: the beats it holds,
the tokens it holds (pooled handles reserved for it), and the cells it keeps (queued, being paired, and the one
that the next beat would open).

.. list-table::
   :header-rows: 1

   * - rule
     - condition for ready in the next cycle
   * - beat room
     - the beats held after this cycle (a beat taken now, a lone first beat, two for each queued cell) are at
       most 4, or at most 6 when the head cell is granted a handle in this cycle
   * - finishing a cell
     - if the lane holds or is taking a lone first beat, ready is high for its partner whatever the enable,
       tokens or quota, so a disabled or full stream finishes its cell; otherwise every rule below applies
   * - enable
     - the stream is enabled; the lane sees the enable 10 core cycles after the core's copy changes
   * - tokens
     - the tokens held plus the one issued in this cycle exceed the cells kept
   * - quota
     - the cells kept are fewer than QUOTA less HELD, where HELD here already includes this cycle's grant and
       a free counts one cycle after it reaches the allocator
   * - reserve
     - when the quota rule fails, a beat waiting at the port (valid high, ready low) is let in if its sequence
       equals the lane's copy of the release sequence and the cells kept are fewer than QUOTA + 32 less HELD;
       such a beat waits at least one cycle
   * - not idle
     - the lane is not empty, or the stream is enabled and has had valid high in the last 16 cycles; an idle
       lane also returns its tokens

A lane asks for a token while it is enabled, not idle and holding fewer than four. Tokens are given against
pooled handles that no lane holds: to every asking lane while at least 6 such handles are counted, to one lane a
cycle in turn while 1 to 5 are, and to none at 0. The count lags fills and token returns by two cycles. Each
cell granted a handle spends a token. Because an idle stream drops ready, a source must raise valid without
waiting for ready.

A full buffer therefore refuses cells at the port. A lane may still hold up to two cells that it took while the
last handles went, and its ready stays low until handles return. A cell at the head of the lane that is ahead of
the window asks for no handle, so the lane fills and ready falls by the beat room rule. The lane holds such a
cell until the window reaches it, so no cell ahead of the window is lost. A cell behind the window is accepted,
dropped and counted in WINDOW_DROPS.

HELD counts the cells of the stream from their grant until they are freed by a read or a drop, and shows a grant
one cycle after it. QUOTA resets to 736, and the reserve of 32 lets the segment at the release sequence complete
when the stream is at its quota.

When a stream is disabled, whether by a write of STREAM_CONTROL or by a fabric reset, the lane finishes the cell
whose first beat it has taken and then takes no beat. A source must restart on a cell's first beat before its
stream is enabled. If the two beats of a cell carry different tags, the lane discards the first one and pairs
the second with the next beat.

Cells of one segment are dropped, counted and freed in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a cell behind the window
     - dropped, WINDOW_DROPS
   * - an index that the segment already holds
     - dropped, DUPLICATES
   * - an index above the segment's known last index, a second cell with ``last`` set at a higher index
       included
     - dropped, DUPLICATES
   * - a cell of a segment closed by a timeout or found malformed
     - dropped, DUPLICATES
   * - a cell of a segment that is complete but not yet released
     - dropped, DUPLICATES
   * - a cell of a segment that has been released
     - dropped, WINDOW_DROPS, because it is then behind the window
   * - a cell with ``last`` set whose index is below an index already held or below the known last index
     - the cell is linked and counted; the segment is released as malformed (status 2), MALFORMED once

Descriptors
-----------

Each stream releases its segments strictly in sequence, starting at its start sequence. A descriptor gives the
head handle and the cell count of the segment; cells are linked in arrival order, so the host follows ``next``
exactly count - 1 times from the head and places each cell by the index in its returned tag. The last cell's
``next`` is undefined.

Each stream has a timer. It counts a core cycle while the stream has been enabled since the last core reset,
TIMEOUT is not 0, the segment at the release sequence is incomplete, and either some unreleased segment holds
cells or the lane holds a cell ahead of the window. In other cycles it holds its count. It clears when the
release sequence advances or is loaded. After TIMEOUT counted cycles the segment is released with status 1 and
what has arrived, and later cells of it are dropped. A segment with no cells gives count 0, byte count 0 and
head 0. TIMEOUT = 0 disables the timeout, and a stream whose quota then fills with incomplete segments stops
until software acts.

A descriptor is released only once every link write of its cells is in the next-handle memory, so a host that
reads the head right after the descriptor always finds the links. ``descriptor<s>_ready`` may fall in any cycle
without loss.

Reads
-----

A read returns the cell stored under the handle and frees it in the same access. Status 0 is a clean cell,
1 a cell whose single-bit error was corrected (in data or header), 2 an uncorrectable one (the data returned is
as read), and 3 a handle that is not stored (free, pooled, already read or out of range), which changes nothing.
The response data holds the 256 corrected data bits, the tag rebuilt from the header (byte count as stored plus
one), and the next handle.

Without contention, the response is launched at the tenth rising edge of ``clk`` after the edge that accepts
the request, so ``read<r>_resp_valid`` is high in the cycle after that edge. Requests of one port are answered in
order. ``read<r>_ready`` is low during a core reset and rises once the core domain is out of reset. Reads do not
depend on any stream's enable. The host should spread its three ports over different banks:
two requests for one bank at the heads of two ports go one after the other, and so do requests to a bank
whose queues are nearly full, so each such meeting costs a cycle of the port that waits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a read and a cell write on one bank in one cycle
     - the read takes the bank; the write waits in the bank's write queue and is not lost
   * - a read of an entry whose cell write is still queued
     - the read returns the queued cell and frees the entry; the write is cancelled
   * - a read and a link write on one next-handle entry
     - the read returns the new next handle if the link write entered the slice in the same cycle as the read
       or earlier, else the old one; a host that reads only cells named by released descriptors always sees the
       new one
   * - two ports with requests for one bank in one cycle
     - they go one after the other in rotating priority; each port keeps its own order
   * - a read of a free, pooled or already read handle
     - status 3; nothing changes
   * - a drop's free of a cell whose write is still queued
     - the write is cancelled and the entry freed
   * - two streams wanting the same bank or slice
     - the order is free; each gets a distinct handle
   * - an AHB write while traffic runs
     - the new value takes effect in the core at some cycle after the write ends (STATUS bit 1 reads 0 once
       it has); each configuration word changes as a whole
   * - a late cell of a segment and the release of that segment
     - DUPLICATES if the cell reaches the engine before the cycle of the release, WINDOW_DROPS after it
   * - a core reset alone
     - every core flop is cleared, every handle returns to free, every ready and valid output of the core
       domain is low within 5 core cycles of ``rst_n`` falling; ``ingress<s>_ready`` stays low until the
       stream is enabled again, and ``read<r>_ready`` rises once the core domain is up; streams come out
       disabled and load their start sequence at their first enable; configuration in the fabric survives,
       but the stream enables read 0
   * - a fabric reset alone
     - the AHB slave and configuration return to their reset values, which are then copied to the core (so every
       stream is disabled); the core keeps every held cell, context and release sequence, and a later enable
       resumes at the engine's release sequence
   * - the first cycle after a reset ends
     - an ingress beat is refused (ready low until enabled); a read request is refused until ``read<r>_ready``
       rises; an AHB access is served, ending in ERROR for a core register while the core domain is not yet up

Register map
------------

The registers sit behind an AHB-Lite slave on ``fabric_clk``. Every register is a 32-bit word at a word
address, and ``ahb_addr[1:0]``, ``ahb_size``, ``ahb_burst`` and ``ahb_prot`` are ignored, so every transfer is
taken as a single 32-bit access. Unmapped addresses and reserved bits read 0, and writes to them are ignored
with an OKAY response. The configuration registers (RW) live in the fabric domain and are copied to the core as
a whole. The registers marked *core* show a snapshot of state kept in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x524F4201
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 ``gate_override``: every functional clock gate held open
   * - 0x008
     - TIMEOUT
     - RW
     - 0x1000
     - ``[15:0]`` segment timeout in core cycles, where 0 disables the timeout
   * - 0x00C
     - ECC_INJECT
     - RW
     - 0
     - ``[8:0]`` first bit, ``[17:9]`` second bit (of the 288 stored bits), ``[18]`` flip two bits,
       ``[22:20]`` stream, ``[31]`` arm. Writing arm as 1 flips the chosen bits of the next cell that the
       stream writes. Reads return the fields and the arm bit last written.
   * - 0x010
     - SNAPSHOT
     - WO, core
     - 
     - writing any value takes a new snapshot of every register marked *core*, and reads return 0
   * - 0x014
     - STATUS
     - RO
     - 
     - bit 0 core domain up, bit 1 configuration copy in progress, bit 2 snapshot in progress
   * - 0x020
     - ECC_CORRECTED
     - RO, core
     - 0
     - reads with a corrected error, over the three read ports
   * - 0x024
     - ECC_UNCORRECTABLE
     - RO, core
     - 0
     - reads with an uncorrectable error, over the three read ports
   * - 0x028
     - FREE_HANDLES
     - RO, core
     - 4608
     - entries that hold no cell: the free entries of every bank plus the handles pooled in the top, so 4608
       with the buffer empty
   * - 0x100 + 0x40 s
     - STREAM_CONTROL
     - RW
     - 0
     - bit 0 ``enable`` of stream s, which reads 0 and cannot be set while STATUS bit 0 reads 0
   * - 0x104 + 0x40 s
     - START_SEQUENCE
     - RW
     - 0
     - ``[11:0]`` release sequence loaded at the first enable after a core reset
   * - 0x108 + 0x40 s
     - QUOTA
     - RW
     - 736
     - ``[12:0]`` cells the stream may hold, the reserve of 32 aside
   * - 0x10C + 0x40 s
     - RELEASE_SEQUENCE
     - RO, core
     - 0
     - ``[11:0]`` the engine's release sequence
   * - 0x110 + 0x40 s
     - HELD
     - RO, core
     - 0
     - ``[12:0]`` cells held by the stream, counted from their grant (see Ingress)
   * - 0x114 + 0x40 s
     - ACCEPTED
     - RO, core
     - 0
     - cells taken at the lane, counted at their grant, including cells that are later dropped
   * - 0x118 + 0x40 s
     - DUPLICATES
     - RO, core
     - 0
     - duplicate cells dropped
   * - 0x11C + 0x40 s
     - WINDOW_DROPS
     - RO, core
     - 0
     - cells behind the window dropped
   * - 0x120 + 0x40 s
     - MALFORMED
     - RO, core
     - 0
     - segments released as malformed
   * - 0x124 + 0x40 s
     - TIMEOUTS
     - RO, core
     - 0
     - segments released by timeout

The counters are 32 bits wide and wrap. The reset column of a register marked *core* gives the value in the
snapshot that is taken by itself after a core reset.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - transfer
     - wait states
     - response
   * - write to any register except SNAPSHOT
     - 0
     - OKAY
   * - read of a register not marked *core*
     - 1
     - OKAY
   * - read of a register marked *core*
     - 1, or more while STATUS bit 2 is set
     - OKAY
   * - write to SNAPSHOT
     - until the snapshot is taken, 7 at the nominal clocks when no snapshot is already in progress
     - OKAY
   * - any transfer to a register marked *core* while the core domain is down
     - 
     - ERROR

A transfer to a register marked *core* ends with ERROR when the slave sees the core domain down in its address
phase or in any of its wait states. The core domain is down from the assertion of ``rst_n`` until STATUS bit 0
reads 1. The slave sees the assertion at most five core cycles plus three fabric cycles after ``rst_n`` falls,
so a transfer that ends within that time can still end with OKAY. STATUS bit 0 rises at most 24 core cycles
plus three fabric cycles after ``rst_n`` is released.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

A write to a configuration register takes effect in the fabric domain at once, and reading the register back
returns the new value. The whole configuration is then copied to the core, which takes each copy in a single
core clock edge, so the core never holds part of one copy and part of another. Writes made while a copy is in
flight go into the next copy, and copies reach the core in the order of the writes. STATUS bit 1 reads 1 from
the cycle after the write until the core holds every value written, which is at most 13 fabric cycles plus 13
core cycles after the write. When one value must be in force before another, such as START_SEQUENCE before
``enable``, you write the first, wait for STATUS bit 1 to read 0, and then write the second.

Writing ECC_INJECT with arm set raises ``ecc_inject_pulse`` for one core cycle when the copy that carries it
reaches the core. The chosen bits and stream are in force from that cycle until a later copy changes them.
Arms written before the copy of an earlier arm has started give a single pulse. An arm written while STATUS
bit 0 reads 0, or not yet copied when the core domain goes down, is dropped.

Snapshots
~~~~~~~~~

Writing SNAPSHOT samples every register marked *core* in one core cycle, and the write ends only when the
sampled words are readable. Reads then return those values until the next snapshot. An event counted in the
core before the SNAPSHOT write begins is always included, and an event after the write ends never is.

After every core reset, a snapshot is taken by itself once the core domain is up. STATUS bit 2 reads 1 until
it is done, and reads of registers marked *core* wait for it.

Resets
~~~~~~

A fabric reset returns the slave and every configuration register to its reset value. Once the reset ends, the
reset values are copied to the core, which runs on its last configuration until then. A copy or snapshot that
is in flight when the fabric reset arrives still completes, so neither side takes a word that is being
changed. ``ahb_readyout`` is low while the fabric domain is in reset, which lasts until the second rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises; a transfer started in those cycles waits and is then served as
usual.

A core reset clears the counters and the core's copy of the configuration. The fabric keeps every
configuration register except the stream enables, which read 0 from the time the slave sees the core domain
down. Once the core domain is up, the configuration is copied to it again and a new snapshot is taken. A copy
or snapshot that was in flight is abandoned and started again, so that the core never takes a word from before
its reset.

Slice ports
-----------

``rob_slice`` is hardened once and placed six times. Its ports are registered on both sides of its edge:
every input is captured by a register inside the slice, and every output comes from a register, so that the
top can treat each transfer as a fixed number of cycles. ``slice_id`` is a strap that names the slice in the
handle's slice field. Transfers use credits wherever the receiver can fall behind; each side starts with the
credit counts below when its reset ends, and a credit output is a one-cycle pulse that returns one credit.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
     - rule
   * - engine request
     - ``engine_valid``, ``engine_tag``, ``engine_handle``; ``engine_credit``
     - one cell of the home stream for the engine; 4 credits. The cell's write must be presented on the cell
       write port of its slice no later than its engine request.
   * - engine output
     - ``request_valid``, ``request_free``, ``request_handle``, ``request_next``; ``request_credit``
     - a link write ``next[request_handle] = request_next`` (``request_free`` low) or the free of a dropped
       cell ``request_handle`` (``request_free`` high); 4 credits
   * - link acknowledgement
     - ``link_ack``
     - one pulse for each link write of this engine that has reached its next-handle SRAM, in any order. The
       top delivers each engine's link writes to the banks in the order the engine issued them, so once the
       engine has counted as many acknowledgements as it had issued link writes, every one of those is in its
       next-handle SRAM or in its bank's link queue, where a read finds it
   * - descriptor
     - ``descriptor_valid``, ``descriptor_data``; ``descriptor_credit``
     - 8 credits, one for each entry of the east-edge descriptor FIFO; bits ``[63:48]`` are zero at the slice
       output, and the top drives them as zero
   * - cell write
     - ``cell_valid``, ``cell_bank``, ``cell_entry``, ``cell_data``, ``cell_header``; ``write_credit[b]``
     - one cell a cycle; each write takes a credit of its bank, returned once the cell is in the SRAM or its
       queued write is cancelled; 4 credits a bank; a credit pulse follows its event by one cycle, and a bank
       returns at most one a cycle, owing the rest
   * - pool refill
     - ``pool_request[b]``; ``pool_fill_valid[b]``, ``pool_fill_entry``
     - each request pulse is answered by exactly one fill with an entry that was free and is now pooled;
       the top keeps at most 8 pooled and requested handles a bank
   * - link write in
     - ``link_valid``, ``link_bank``, ``link_entry``, ``link_next``, ``link_engine``; ``link_credit[b]``
     - one a cycle into the bank's link queue; 4 credits a bank; ``link_done_valid[b]`` with
       ``link_done_engine`` pulses once the write is in the next-handle SRAM
   * - free in
     - ``free_valid``, ``free_bank``, ``free_entry``
     - one a cycle; frees a stored entry (cancelling its queued write, if any); changes nothing otherwise
   * - read
     - ``read_valid[r]``, ``read_bank``, ``read_entry``; ``read_resp_*[r]``
     - at most one read a bank a cycle; the response is at the output pins exactly 4 cycles after the request
       is at the input pins, with the stored cell, header and next handle, or ``read_resp_not_stored`` set; the
       read frees the entry; data and next are undefined when the entry is not stored, next is undefined for
       the last cell of a segment, and a read of a bank at or above ``BANKS`` returns not stored
   * - bank status
     - ``bank_busy[b]``
     - the registered state of the bank's write or link queue shows 3 or more entries; the top then holds reads
       to it for a cycle
   * - stream
     - ``stream_enable``, ``start_sequence``, ``timeout_cycles``, ``lane_waiting``; ``release_sequence``
     - configuration held stable by the top; ``lane_waiting`` says that the home lane holds a cell ahead of
       the window; ``start_sequence`` is loaded once, in the first cycle after reset in which
       ``stream_enable`` is high, and a later enable resumes at the current release sequence
   * - status
     - ``free_count``, ``event_duplicate``, ``event_window_drop``, ``event_malformed``, ``event_timeout``
     - ``free_count`` counts the entries that are neither stored nor pooled; one-cycle event pulses for the
       counters, ``event_malformed`` once a segment and ``event_timeout`` once a timeout; a duplicate index,
       an index above a known last index or a cell of a closed context raises ``event_duplicate``
   * - clocking
     - ``wake``, ``gate_override``
     - see the gate rule below

The slice registers ``rst_n``, ``wake``, ``gate_override`` and its configuration inputs on the free-running
clock. Its root clock gate is open in each of these cases:

* while the registered ``rst_n`` is low and for 16 cycles after it rises;
* while the registered ``wake`` or ``gate_override`` is high;
* for one cycle after any change of ``stream_enable``, ``start_sequence``, ``timeout_cycles`` or
  ``lane_waiting``;
* while any queue, pipeline stage, timer or output pulse of the slice is active.

A transfer at the pins is therefore always caught when ``wake`` was high at the pin in the cycle before it. The
top raises ``wake`` at least two cycles before any transfer reaches the slice.

Read requests and cell writes meet at a bank as follows. A read always takes the bank in the cycle after it
enters; a cell write that meets it waits in the bank's write queue. An entry is stored from the cycle its cell
write is in the slice's input register, queue included. A read or free of an entry whose write is incoming or
still queued cancels the write, returns one credit and frees the entry, and a read returns the queued cell. A
read and a free of one entry in the same cycle free it once. A link write waits in the link queue and reaches
the next-handle SRAM in a cycle with no read of that bank. A read returns the newest next handle of its entry,
whether queued or incoming. Link writes are never cancelled and are always acknowledged.
