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
     - four 72-bit words, each 64 data bits and 8 SEC-DED check bits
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
     - free entries over all banks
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
     - ``[12:0]`` cells held by the stream
   * - 0x114 + 0x40 s
     - ACCEPTED
     - RO, core
     - 0
     - cells accepted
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
changed. A transfer in the first cycle after the fabric reset is served as usual.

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
     - one pulse for each link write of this engine that has reached its next-handle SRAM
   * - descriptor
     - ``descriptor_valid``, ``descriptor_data``; ``descriptor_credit``
     - 8 credits, one for each entry of the east-edge descriptor FIFO
   * - cell write
     - ``cell_valid``, ``cell_bank``, ``cell_entry``, ``cell_data``, ``cell_header``; ``write_credit[b]``
     - one cell a cycle; each write takes a credit of its bank, returned once the cell is in the SRAM or its
       queued write is cancelled; 4 credits a bank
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
     - at most one read a bank a cycle; the response leaves exactly 4 cycles after the request enters, with
       the stored cell, header and next handle, or ``read_resp_not_stored`` set; the read frees the entry
   * - bank status
     - ``bank_busy[b]``
     - the bank's write or link queue holds 3 or more entries; the top then holds reads to it for a cycle
   * - stream
     - ``stream_enable``, ``start_sequence``, ``timeout_cycles``, ``lane_waiting``; ``release_sequence``
     - configuration held stable by the top; ``lane_waiting`` says that the home lane holds a cell ahead of
       the window
   * - clocking
     - ``wake``, ``gate_override``
     - the slice's root clock gate is open while either is high, while the slice has work, during reset
       and for 16 cycles after it

Read requests and cell writes meet at a bank as follows. A read always takes the bank in the cycle after it
enters; a cell write that meets it waits in the bank's write queue. An entry is stored from the cycle its cell
write enters the slice, queue included. A read or free of an entry whose write is still queued takes the
queued cell (a read returns it), cancels the write and returns its credit. A link write waits in the link
queue and reaches the next-handle SRAM in a cycle with no read of that bank; a read of an entry whose link
write is still queued returns the queued next handle.
