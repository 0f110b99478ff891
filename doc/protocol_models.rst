Protocol models
===============

Two Murphi models check the rules by which cells, links, frees and reads move between the engines, the link
network, the banks and the read ports, and the engine's context loop that reads and writes those rules'
state. A Python reference model gives the expected port values for the testbench. The rules themselves are
specified in the interface specification, section "Slice ports", and in the plan, section "Data flow and
units".

You run both models and the reference model's self-test with ``make -C model``. Each verifier is generated
by rumur, compiled with ``-O2 -mcx16``, run on 4 threads and stopped after five minutes, which counts as a
failure. Generated C and binaries go to ``build/model``. ``make -C model faults`` builds one variant of a
model for each rule that a counterexample below depends on, with that rule turned off, and fails unless
every variant finds its counterexample.

Slice protocol model
--------------------

``model/rob_protocol.m`` holds two streams, two slices with one bank each and three handles (two in the bank
of slice 0, one in the bank of slice 1), a window of two contexts and segments of one or two cells. Each
message is a separate step, so every order of arrival between the units is explored:

* The allocator takes free entries into its pool, and a cell takes a pooled handle of either bank. The cell
  write enters the bank's write queue and the engine request enters the engine's input queue in the same
  step, which is the latest that the interface allows for the write.
* The bank moves its queued cell writes and link writes to the SRAMs in any order against reads and frees.
* The engine handles one request per step. It drops cells behind the window, duplicates, cells of a closed
  context and cells beyond a known last index, and sends their frees through the link network. It links
  every other cell behind its segment's tail, closes a segment as complete or malformed, closes the oldest
  segment on a timeout, and releases in sequence once its link writes are acknowledged.
* The link network carries each engine's link writes and frees to the bank queues in issue order.
  Acknowledgements return in any order.
* The host reads each released segment from its head, following ``next``, and every read frees its entry.

A message that the receiving state does not expect stops the check. The model checks the following.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - each handle is free, pooled, stored or being read, and the free bitmap, stored bitmap and pool agree
       with that state after every step; an engine free, link write or queued write reaches only a stored
       entry; the count of cells held for each stream equals its stored cells
   * - data
     - a read returns the cell written for its handle and, where the segment goes on, the link that the
       engine issued; a complete segment is read with every index up to its last exactly once
   * - order
     - segments are released in sequence, and an empty one only on a timeout
   * - deadlock
     - some step is always enabled

The model has 1,851,616 states and takes about 43 seconds. It leaves out the following, to stay below
five minutes:

* the second stream sends single-cell segments, oldest first, without duplicates;
* the engine input queue and the request queue hold one entry, the bank queues two;
* the pool handshake is one step, and quotas, reserves, bank busy and read contention are not modelled;
* a timeout is not taken while a cell waits in the engine's input queue, because the timer's period is far
  longer than the queue's drain time;
* a sender is never more than one window behind the release sequence;
* there is no liveness property. A rumur liveness check of this state space ran for more than five minutes;
* at three handles a read never meets a queued link write, so the bank's queued-link bypass, on which the
  link write counters rely, is not exercised.

Sequences are stored relative to the release sequence, and a released context is cleared in the model.
Neither changes what can be observed, since only differences of sequences matter and a released context is
never read again before a new generation overwrites it.

Engine loop model
-----------------

``model/rob_engine.m`` follows one engine cycle by cycle with two contexts, three handles, segments of up to
two cells and an eight-value sequence space. One rule is one clock edge, with the cycle's inputs (a timer
expiry, a link acknowledgement, a returned request credit and a returned descriptor credit) as its
parameters. The sender can place any cell of the window or the next two sequences in the lane between
edges, and software can enable or disable the stream, or reset the core.

The model holds the context SRAM, the bitmap SRAM, the staging SRAM, the valid and complete flags, the
release pointer, the lane's delayed copy of it and the link write counters. The context and bitmap SRAMs are
read in one cycle and written in the next, and a new read is issued only in a cycle without a write-back. A
timeout takes the next read cycle. A cell waits for a request credit. The staging SRAM is read at the
release pointer while a descriptor credit is held, and the descriptor goes out in the next cycle if every
link write issued before the segment closed is acknowledged. The model keeps the link write counts relative
to the acknowledged count, because only their difference is compared. Every SRAM is single-port, and a second access
in one cycle stops the check.

The model checks that descriptors leave in sequence, that each descriptor's chain holds exactly the cells
the engine accepted for that segment with no index twice, that a complete segment holds every index up to
its last, and that no cell ahead of the window reaches the loop.

The model is checked to a depth of 20 steps, which takes about 90 seconds and about 16 million states.
Without the bound it passed 45 million states in five minutes and was cut down. Every counterexample below
is at most 15 steps long. The link network and the banks are reduced to the credit and acknowledgement that
they return, the host frees a released chain at once, and byte counts are not modelled.

Counterexamples
---------------

Each case is written as cycles of one stream, counted from the enable. The testbench replays each one as a
case of the run ``+test=protocol``. The rule named after each case is the one that ``make -C model faults``
turns off to find it again.

.. list-table::
   :header-rows: 1

   * - case
     - scenario
     - expected outcome
   * - 1
     - Enable with start sequence 0 and present cell 1 (last) of sequence 2, which waits in the lane and
       runs the timer. Let the timeout close segments 0 and 1 with no cells, and hold the descriptor ready
       low after segment 0 so that segment 1 waits at the release pointer. Send cell 0 of sequence 2, and
       return the descriptor credit in the cycle in which segment 2's last write-back completes it.
       (``STAGING_READ_IN_READ_CYCLE``)
     - Without a rule, the release pointer reads the staging SRAM for segment 1 in the same cycle in which
       segment 2's write-back writes its descriptor there. The release pointer must read the staging SRAM
       only in a cycle without a loop write-back.
   * - 2
     - Enable with start sequence 0, and present cell 0 of sequence 2, which waits in the lane and runs the
       timer. Let the timer expire in two consecutive cycles, so that a second timeout for segment 0 is
       requested while the first one's slot is in flight. Segments 0 and 1 are then released by timeout,
       and the cell of sequence 2 enters the engine. (``TIMEOUT_RECHECK``)
     - Without a rule, the second timeout slot closes segment 0 again after its release and sets its
       complete flag. Segment 2 uses the same context, so it is released at once as an empty timeout and
       its cell is never released. A timeout slot must do nothing unless, at its write-back, its sequence
       is still the release sequence and the complete flag is clear.
   * - 3
     - Enable with start sequence 0 and present a cell of sequence 2, which waits in the lane. Release
       segments 0 and 1 by timeout, so that the cell enters the engine, then disable and enable the stream
       again before the cell is written back. (``START_AT_FIRST_ENABLE_ONLY``)
     - Without a rule, the second enable loads the start sequence again, the release sequence goes back to
       0, and the queued cell of segment 2 reaches the loop ahead of the window. The start sequence must be
       loaded only at the first enable after a core reset.
   * - 4
     - A single-cell segment is written to a bank whose reads keep its write in the write queue. The
       segment is released, and the host reads its head before the write leaves the queue. The same holds
       for a dropped cell whose free reaches the bank first. (``QUEUED_WRITE_BYPASS``)
     - Without a rule, the read returns the SRAM's older contents. The read must return the queued cell,
       a free must take the queued cell's header for the stream's count, and both must cancel the queued
       write and return its credit.

Decisions
---------

The modeller had to decide the following where the plan and the interface specification leave a choice.
The models are written to them, and the RTL must follow them.

.. list-table::
   :header-rows: 1

   * - topic
     - decision
   * - link write counters
     - The engine counts link writes issued and link acknowledgements. A closing segment records the issued
       count in its staging entry (in descriptor bits ``[63:48]``, which leave the block as zero), and is
       released once the acknowledged count has reached it. Acknowledgements can return in any order,
       because the link network delivers each engine's requests to the bank queues in issue order and a
       read of an entry whose link write is still queued returns the queued next handle.
   * - cell writes and next handles
     - A cell write does not write the next-handle SRAM, so a link write that reaches the next-handle SRAM
       before its cell's data is kept.
   * - malformed cell
     - The cell that makes a segment malformed is linked and counted, so the host frees it with the rest.
       The context is then closed, and later cells of the segment are dropped and freed.
   * - timeout of an empty segment
     - A segment with no cells is released by timeout with a cell count of 0 and a head handle of 0.
   * - timer
     - The timer runs while the context table holds a linked, unreleased cell of the stream or the lane
       holds a cell ahead of the window. A cell in the engine's input queue does not start it.
   * - stream disable
     - Clearing ``enable`` stops the lane only. The engine goes on linking and releasing the cells already
       accepted.
   * - core reset
     - The SRAM contents are left as they are. The valid and complete flags are cleared, so nothing in the
       SRAMs is read before it is written again.

Reference model
---------------

``model/rob_model.py`` models the block at the level of transactions. You give it a list of events
(enable, disable, core reset, an armed ECC injection, a cell with its stream, tag, data and handle, a
timeout, and a read of a handle), and it returns each stream's descriptors in order, each read's data, tag,
next handle and status, and each stream's counters. The handle of each cell is an input, because the
allocator's choice is not visible at the ports. Timeouts are events, because the model has no clock. Run
``python3 model/rob_model.py --case FILE`` with a JSON list of events to print the expected values as JSON,
or ``python3 model/rob_model.py --self-test`` to run its own checks.

The SEC-DED codes are extended Hamming codes. The data bits sit in the codeword positions from 3 upwards
that are not powers of two, in ascending order, data bit 0 at position 3. Check bit ``j`` is the
exclusive-OR of the data bits whose position has bit ``j`` set. The last check bit makes the parity of the
whole word even.

.. list-table::
   :header-rows: 1

   * - code
     - data bits
     - check bits
     - example
   * - stored word, (72,64)
     - ``[63:0]``
     - ``[70:64]`` Hamming check bits 0 to 6, ``[71]`` overall parity
     - data 1 gives check bits ``0x83``
   * - header, (32,26)
     - ``[25:0]``
     - ``[30:26]`` Hamming check bits 0 to 4, ``[31]`` overall parity
     - data 1 gives check bits ``0x23``

The stored cell holds word ``w`` (cell data bits ``[64w+63:64w]``) in stored bits ``[72w+71:72w]``, and the
bit numbers of ECC_INJECT count in that order. A decoder reports a word as corrected when the overall
parity is odd (a zero syndrome or a single-bit syndrome then names a check bit), and as uncorrectable when
the parity is even with a non-zero syndrome, or when the syndrome names no bit of the word. The read status
is the worst of the four data words and the header.
