Piapiac-ROB design review
=========================

The plan was reviewed twice before design work by reviewers who worked concrete cases through it. Each row below
is a fault that a review showed with its failing case, together with the fix now in Piapiac-ROB specification
and the testbench run or flow run that covers it. Rows R1 to R15 come from the first review and S1 to S6 from the
second.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port 0 accepts a read of slice 1, bank 2, then a read of slice 4. A cell write takes the bank of the first read,
       and the ready output cannot fall in time, so the first response either collides with the second on the
       return bus or arrives after it.
     - serious
     - Reads always win at a bank. Cell writes wait in a four-entry write queue with read bypass and allocator
       credits, link writes in the link queue. Bank conflicts between ports are settled in a two-entry queue a
       port at the east edge, with a registered ready.
     - ``ordering``, ``protocol``
   * - R2
     - With writes winning, about a quarter of reads lose, the drain falls to about 2.2 cells a cycle against a
       fill of three, the buffer fills in about 6,000 cycles and ingress drops to about 70% of line rate.
     - serious
     - The rule of R1, and a host that spreads its three ports over different banks. The goal stays at full line rate
       on every stream.
     - ``workload``
   * - R3
     - The host drops descriptor ready while ten staged descriptors drain. Four are in flight against three
       places, one is overwritten and its cells are never freed.
     - serious
     - An eight-entry descriptor FIFO at the east edge, with credits back to the engine.
     - ``ordering``
   * - R4
     - A cell of stream 0 is steered to slice 3. Its read names no stream, so the held count of stream 0 never falls.
     - serious
     - The stored header carries the stream, and each free reports it to the allocator.
     - ``full``
   * - R5
     - A timeout releases segment 40 with cells 0 and 3. Cell 1 arrives before the release leaves, is linked and
       counted, and is never read, so its handle leaks.
     - serious
     - A timeout writes the context back closed, and cells of a closed context are dropped and freed.
     - ``timeout``
   * - R6
     - Slice 3 is idle and gated. A link write from engine 0 reaches it, is not clocked in and is never
       acknowledged, so stream 0 stops.
     - serious
     - The link network raises ``wake`` of the target slice for each link write, free, acknowledgement and
       credit.
     - ``idle_wake``
   * - R7
     - Descriptor ready is held low while 256 segments complete. Cells of the next segment fall outside the
       window and are dropped while the port keeps accepting.
     - serious
     - Only cells behind the window are dropped. A cell ahead of it waits in its lane with ready low.
     - ``drops``
   * - R8
     - Stream 0 sends one cell of each of 25 segments of 32 cells in turn. At the quota none is complete, and the
       completing cells wait behind ready.
     - serious
     - A reserve of 32 handles a stream for cells of the segment at the release sequence, and a non-zero reset
       value of the timeout. A timeout of 0 can still stop such a stream, as the specification states.
     - ``timeout``
   * - R9
     - The host reads a handle twice. The second read frees an entry that is already back in a pool, which is
       then allocated twice.
     - serious
     - A stored bitmap. A read or free of an entry that is not stored changes nothing and the read returns
       status 3.
     - ``full``
   * - R10
     - Stream 0 is at sequence 1000 when the core reset pulses. The release sequence restarts at 0, so the
       sender's cells lie outside the window and the stream stalls or drops segments until its sequence wraps.
     - serious
     - Streams come out of a core reset disabled and are enabled over AHB with a start sequence.
     - ``core_reset``
   * - R11
     - A fabric reset falls between the two synchronizer edges of a configuration handshake and the core takes a
       mixed word. In the mirror case a counter read returns mixed data with an OKAY response.
     - serious
     - Holding registers without reset, loaded only while the handshake is idle, and an ERROR response for an
       access during which the core enters reset.
     - ``fabric_reset``, ``core_reset``
   * - R12
     - Two rows of SRAMs in a half slice leave 5.7 um for each of eleven pin channels, with no room for
       registers or hold buffers and more nets than tracks.
     - serious
     - Three rows of seven SRAMs in back-to-back pairs, channels of at least 14 um serving two pin edges, and a
       logic band of about 42 um.
     - the slice's flow and floorplan check in CI (Continuous integration)
   * - R13
     - Cells 0 to 4 and 6 arrive, then cell 5 marked last. The segment either completes as seven cells or never
       completes.
     - minor
     - Such a segment is malformed and released with status 2.
     - ``drops``
   * - R14
     - The stated SRAM power is added to the views' own, so the drop is judged at about 5 mW a 256x64 instead
       of 2.0 mW.
     - minor
     - Sign-off reads a run-time copy of each SRAM view without its power groups.
     - sign-off's ``ir`` check (First whole sign-off of the slice)
   * - R15
     - The size ceiling of twice the estimate lets a slice of 141,000 cells pass, above what sign-off can run
       in one level.
     - serious
     - Not changed. The ceiling stays at twice the estimate of each level, because synthesis settings alone move the
       count by half. The count is taken at the first synthesis, ``BANKS`` is set from it, and the tool's
       capacity is checked there.
     - synthesis of both levels (First synthesis)
   * - S1
     - A stream goes idle. Its timer keeps running, times out empty segments and moves the window away from the
       sender.
     - serious
     - The timer counts only while some unreleased segment holds cells or the lane holds a cell ahead of the
       window, and holds its count otherwise. A timeout of an empty segment gives a descriptor with a cell count,
       byte count and head of 0.
     - ``timeout``
   * - S2
     - The host frees a handle whose cell write still waits in the write queue. The free finds the entry not
       stored and does nothing, and the write then lands and leaks the entry.
     - serious
     - An entry is stored from the cycle its write is in the slice's input register, queue included. A free or
       read that matches an incoming or queued write cancels it and returns its credit.
     - ``full``
   * - S3
     - A core reset falls between the two beats of a cell. After the reset the lane pairs the old second beat
       with the first beat of a new cell.
     - serious
     - A source restarts on a cell's first beat before its stream is enabled. The lane compares the tags of the
       two beats and on a mismatch discards the older beat and pairs again.
     - ``core_reset``
   * - S4
     - A slice is gated when the core reset arrives. Its flops see no clock edge and keep their state through a
       synchronous reset.
     - serious
     - All functional clock gates are open during a core reset and 16 cycles after, and while configuration
       inputs change.
     - ``idle_wake``
   * - S5
     - After a fabric reset software enables a stream again, the engine reloads the start sequence (now 0) and
       its old contexts no longer match the window.
     - serious
     - The start sequence is loaded only at the first enable after a core reset. A later enable resumes at the
       engine's release sequence, which software reads over AHB.
     - ``fabric_reset``
   * - S6
     - A segment turns malformed and is released. Later cells of it are linked into the released list, are
       never read and leak their handles.
     - serious
     - The context is written back closed, and later cells are dropped and freed. The cell that makes the
       segment malformed is linked and counted in its descriptor.
     - ``drops``

The cases that held were the two-cycle context loop with back-to-back cells of one segment, release after link
acknowledgement, window and generation reuse in ordinary traffic, and the field widths of context, handle and
descriptor.
