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

AHB-Lite, 32-bit words, word addresses only (``ahb_addr[1:0]`` ignored). Only single transfers of 32 bits
are supported; other sizes are treated as 32-bit. Unmapped addresses read 0, ignore writes and respond OKAY.
Registers marked *core* are served from the core domain; an access to them while the core domain is in
reset, or during which it enters reset, ends with an ERROR response.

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
     - ``[15:0]`` segment timeout in core cycles; 0 disables the timeout
   * - 0x00C
     - ECC_INJECT
     - RW
     - 0
     - ``[8:0]`` first bit, ``[17:9]`` second bit (of the 288 stored bits), ``[18]`` flip two bits,
       ``[22:20]`` stream, ``[31]`` arm; writing arm as 1 flips the chosen bits of the next cell that the stream
       writes; reads return the last value written
   * - 0x010
     - SNAPSHOT
     - WO, core
     - 
     - writing any value copies every status counter and release sequence into the readable snapshot
   * - 0x014
     - STATUS
     - RO
     - 
     - bit 0 core domain out of reset, bit 1 configuration transfer in progress, bit 2 snapshot in progress
   * - 0x020
     - ECC_CORRECTED
     - RO, core
     - 0
     - corrected read count (snapshot)
   * - 0x024
     - ECC_UNCORRECTABLE
     - RO, core
     - 0
     - uncorrectable read count (snapshot)
   * - 0x028
     - FREE_HANDLES
     - RO, core
     - 4608
     - free entries over all banks (snapshot)
   * - 0x100 + 0x40 s
     - STREAM_CONTROL
     - RW
     - 0
     - bit 0 ``enable`` of stream s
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
     - the engine's release sequence (snapshot)
   * - 0x110 + 0x40 s
     - HELD
     - RO, core
     - 0
     - cells held by the stream (snapshot)
   * - 0x114 + 0x40 s
     - ACCEPTED
     - RO, core
     - 0
     - cells accepted (snapshot)
   * - 0x118 + 0x40 s
     - DUPLICATES
     - RO, core
     - 0
     - duplicate cells dropped (snapshot)
   * - 0x11C + 0x40 s
     - WINDOW_DROPS
     - RO, core
     - 0
     - cells behind the window dropped (snapshot)
   * - 0x120 + 0x40 s
     - MALFORMED
     - RO, core
     - 0
     - segments released as malformed (snapshot)
   * - 0x124 + 0x40 s
     - TIMEOUTS
     - RO, core
     - 0
     - segments released by timeout (snapshot)

Counters are 32 bits and wrap. Configuration written over AHB reaches the core a few fabric and core cycles
later (STATUS bit 1 reads 0 once it has); software that needs the value in force polls that bit.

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
