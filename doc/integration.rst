Piapiac-ROB integration notes
=============================

Piapiac-ROB is delivered as one hard block, ``rob_top``, of 642.82 x 430.38 um on ASAP7. It contains six hardened
copies of ``rob_slice`` and is closed at 1.1 GHz on the core clock and 500 MHz on the fabric clock. Signals are
routed up to M7. M8 and M9 carry only power, and you connect the supplies on M9. This note gives what you
need to place the block in the SmartNIC: its pins, clocks, resets, start-up sequence, supply and views. The
behaviour at the ports and registers is specified in Piapiac-ROB interface, and the design and its budgets in
Piapiac-ROB specification.

Pins and edges
--------------

Each port is registered next to its edge inside the block. The exact pin positions are in the LEF of the block,
which is the reference for your floorplan.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - clock
   * - ingress, streams 0 to 5
     - ``ingress<s>_valid``, ``_ready``, ``_data[127:0]``, ``_tag[23:0]``
     - 924
     - west, streams 0 to 5 from south to north
     - ``clk``
   * - read ports 0 to 2
     - ``read<r>_valid``, ``_ready``, ``_handle[12:0]``, ``read<r>_resp_valid``, ``_data[255:0]``,
       ``_tag[23:0]``, ``_next[12:0]``, ``_status[1:0]``
     - 933
     - east, between the descriptors of streams 0 to 2 (south) and 3 to 5 (north)
     - ``clk``
   * - descriptors, streams 0 to 5
     - ``descriptor<s>_valid``, ``_ready``, ``_data[63:0]``
     - 396
     - east
     - ``clk``
   * - AHB-Lite slave
     - ``ahb_*``
     - 93
     - north, at the middle column
     - ``fabric_clk``
   * - clocks, resets and test
     - ``clk``, ``fabric_clk``, ``rst_n``, ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[29:0]``,
       ``scan_out[29:0]``
     - 66
     - north, at the middle column
     -

The west and east pins are centred on the block's horizontal spine at a pitch of 0.15 um and alternate between
M4 and M6. The west pins span about 139 um and the east pins about 199 um of the 430 um edge. The north pins
are on M7 over the middle column of slices. The timing budgets at the pins, the drivers and
the loads that the block was closed with are given in Piapiac-ROB specification, Timing budgets. Each input was
timed with a ``BUFx2_ASAP7_75t_R`` driver and each output with a 10 fF load, so you must buffer a longer route
outside the block.

The read response has no ready signal. Your host write engine must take a response in each cycle that
``read<r>_resp_valid`` is high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - scan shift
     - uncertainty the block was closed with
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - setup 25 ps, hold 8 ps
   * - ``fabric_clk``
     - 500 MHz (2.0 ns)
     - 100 MHz
     - 60 ps

The two clocks are asynchronous to each other, and you can deliver them with any phase. Both pins are on the
north edge. The clock tree is balanced inside the block, and its insertion delay is in the Liberty views of the
block. Both clocks must run while their reset is asserted, because all flops but the reset synchronizers have a
synchronous reset.

Resets and their order
----------------------

``rst_n`` resets the core domain and ``fabric_rst_n`` the fabric domain. Both are active low. You can assert
either one at any time without regard to its clock, and you can release it at any time, because the block
synchronizes the release in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - hold asserted at least
     - after release
   * - ``rst_n``
     - 16 ``clk`` cycles with ``clk`` running
     - all streams disabled and their ingress ready low until enabled, read ready high and STATUS bit 0 reading
       1 once the core domain is up
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles with ``fabric_clk`` running
     - configuration registers at their reset values, which are then copied to the core

``ahb_readyout`` is held low while the fabric domain is in reset, which lasts until the second rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises, so a transfer that your fabric starts then waits. This departs from
the AHB-Lite advice that HREADYOUT be high during reset. Your interconnect must therefore accept wait states from
the block in and just after a fabric reset, and must not take a low ``ahb_readyout`` as a fault.

At power-up you assert both resets, start both clocks, wait the longer of the two hold times and release them in
either order. Either reset can also be applied alone while the other domain runs. Piapiac-ROB specification,
Clocks, resets and modes, says what each does alone.

Software start-up sequence
--------------------------

After both resets have been released, software brings the block up over AHB-Lite as follows:

1. Read ID and check that it is 0x524F4201.
2. Poll STATUS until bit 0 reads 1, which shows that the core domain is out of reset.
3. Write TIMEOUT, the QUOTA of each stream and CONTROL if the reset values do not suit you.
4. For each stream, write START_SEQUENCE with the sequence of the first segment that the sender will send.
5. Poll STATUS until bit 1 reads 0, so that the start sequences are in force in the core.
6. Write STREAM_CONTROL with ``enable`` set for each stream. The lane takes beats once the enable has reached
   it.

The sender of each stream must start on the first beat of a cell, and must raise valid without waiting for
``ingress<s>_ready``, because an idle lane holds ready low. To stop a stream, you clear its ``enable``. The lane
finishes a cell whose first beat it has taken. Segments that are complete are still released, and incomplete
ones are released by the timeout.

After a core reset alone, each STREAM_CONTROL ``enable`` reads 0 and the rest of the configuration is kept. You
repeat steps 2, 4, 5 and 6 with the sequence at which each sender restarts. Descriptors and cells that were in
the block are lost, and all handles are free again.

After a fabric reset alone, the configuration registers read their reset values, and once these reach the core
every stream is disabled. Write SNAPSHOT, poll STATUS until bit 2 reads 0, and read each stream's
RELEASE_SEQUENCE. Then write the configuration again (step 3) and enable the streams (step 6). The engines resume
at their own release sequences and ignore START_SEQUENCE until the next core reset, so the senders continue
where they stopped.

Scan
----

The block has 30 scan chains, shifted at 100 MHz with ``scan_en`` and ``test_mode`` both at 1. ``test_mode``
bypasses the reset synchronizers, so both resets act directly in that mode. Chains ``4s`` to ``4s+3`` run
through ``u_slice<s>``, chains 24 to 28 through the core domain of the top and chain 29 through the fabric domain.
The chains invert, because the ASAP7 scan flop has only a QN output. For functional operation you hold
``scan_en`` and ``test_mode`` at 0.

Power
-----

The block has one supply, VDD, and one ground, VSS, at the ASAP7 nominal 0.70 V. Timing is closed at the slow
corner, 0.63 V. The static drop budget of 3% a rail (21 mV) is split into 2% for the grid of the top and 1% inside
each slice.

The supply pins of the block are its M9 straps, which run north and south at a pitch of 10.8 um, VDD and VSS
alternating. M8 below them runs east and west at the same pitch. The drop analysis of the top holds each rail at
its nominal voltage along every one of its M9 straps, so your package and redistribution layer must connect to
the M9 straps of both rails across the whole block. If they feed fewer points, the drop of the top must be
analysed again with your feed points.

The SRAMs alone draw 233 mW (333 mA) at the stated 2.0 mW for each 256x64 and 1.2 mW for each 256x32. The
standard-cell power comes from the sustained workload and is reported with the sign-off results of the block.

Hand-off views
--------------

The Makefile must build each of these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``rob_top``
     - ``rob_slice``
   * - GDS
     - merged, with the six slices and the SRAM layouts
     - the slice alone
   * - LEF
     - abstract with pins on its edges and obstructions to M9
     - abstract with pins on its north edge and obstructions to M6
   * - Liberty
     - slow, typical and fast, each written in a session of its own
     - slow, typical and fast
   * - netlist
     - routed, with scan chains stitched
     - routed, with scan chains stitched
   * - SPEF
     - extracted from the routed top
     - extracted from the routed slice
   * - SDC
     - one file for the ``func`` and ``shift`` modes, chosen by ``SIGNOFF_MODE``
     - the same for the slice

The SRAM macros (``fakeram_256x64`` and ``fakeram7_256x32``) are not part of the hand-off. You take their LEF
and Liberty from the ASAP7 platform. The views of the slice are needed only if you time the hierarchy flat.

Figures that are estimates
--------------------------

The following figures do not rest on a full characterization, and you should treat them as estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - reason
   * - every delay through an SRAM, the SRAM stage of the read latency and the Liberty arcs that include it
     - the SRAM views are typical only, timed with a 10% derate
   * - SRAM power and the static drop that rests on it
     - 2.0 and 1.2 mW are stated figures, not the views' own
   * - the drop of the top
     - the analysis feeds every M9 strap, not the bumps of the SmartNIC's package
