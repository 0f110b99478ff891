First synthesis
===============

Both levels were synthesized from the first complete RTL at commit 8df1ad8, with ``make synth``, at the slow
corner with the functional constraints. The slice holds its 21 SRAMs as macros. At the top ``rob_slice`` is a
black box, because the slice's timing views did not exist yet. The slice was synthesized again at commit 50de1e8,
after its RTL shortened the context loop, bank and root-gate paths.

Cell counts
-----------

Cells are standard cells without the SRAMs. Slack is the worst setup slack against the clock by the estimate of
the layout that synthesis makes, with wires, buffers and the clock tree. The unbuffered slack times the same
netlist with ideal clocks and fan-out wires before any buffering, and is the pessimistic bound. Synthesis gives
no total negative slack by its estimate, so the table of runs leaves that column empty. Its area counts the cells
and, in a slice, the SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - SLVT
     - slack (ps)
     - unbuffered slack (ps)
   * - ``rob_slice``
     - 8df1ad8
     - 35,475
     - 9,674
     - 1,240
     - 5,501
     - 1.0%
     - +46
     - -77.7
   * - ``rob_slice``
     - 50de1e8
     - 35,836
     - 9,693
     - 1,243
     - 5,577
     - 1.2%
     - +52
     - -70.5
   * - ``rob_top``
     - 8df1ad8
     - 90,725
     - 28,703
     - 2,642
     - 15,207
     - 5.5%
     - +24
     - -68.4
   * - ``rob_top``
     - 0d3e1f0
     - 77,668
     - 23,516
     - 2,471
     - 12,926
     - 7.1%
     - -26
     - -214.4

At 0d3e1f0 the top reads the slice's timing views from its first placement, so paths into and out of the
slices are timed, and its RTL has a smaller crossbar and read return. Its slack is that of a timing of the whole
design with ideal clocks, which is lower than the estimate with clock trees (+47 ps).

Six slices and the top come to 6 x 35,836 + 90,725 = 305,741 cells at the first synthesis, and
6 x 35,836 + 77,668 = 292,684 at 0d3e1f0, against the planned 6 x 47,000 + 34,000 = 316,000. The split is far from the plan. A slice is 76% of its estimate, so the slice's 21 SRAMs (13,071 um2)
and 5,577 um2 of cells fill 18,650 um2, close to the plan's 19,840 um2 at 62% utilization. The top is 2.3 to 2.7 times
its estimate of 34,000 cells and above its size limit of 68,000 cells. Most of it is registers: the ingress
lanes (5,742 flops), read ports (4,632), crossbar (4,428), east spine and descriptor FIFOs (3,972) and the
control unit (2,915). Sign-off's size check allows the synthesized netlist 1.5 times the limit, so the top
passes there, but placement and the clock tree will take it near the 110,000 cells that sign-off fits on this
machine.

Setup margin
------------

A trial on the RTL in the working tree, shortly before it was committed, met the slice's clock by 1 ps and
missed the top's by 26 ps by the estimate. Synthesis then counted the port delays from the ideal clock, while the
constraints count them from the mean clock arrival at the registers once the tree is built. Output paths lost the
whole tree latency and input paths gained it, and the top's worst path ran from ``descriptor2_ready``. Synthesis
now takes the registers' clock as its reference for ports, and aims 45 ps inside the clock, the synthesis stage's
setup margin in the Makefile, to leave room for the wires, hold buffers and scan multiplexers of layout.

.. list-table::
   :header-rows: 1

   * - level
     - slack before (ps)
     - slack after (ps)
     - unbuffered before (ps)
     - unbuffered after (ps)
     - SLVT before
     - SLVT after
   * - ``rob_slice``
     - +1
     - +46
     - -199.5
     - -77.7
     - 4.8%
     - 1.0%
   * - ``rob_top``
     - -26
     - +24
     - not read
     - -68.4
     - not read
     - 5.5%

The top does not reach the 45 ps margin. Its latest paths are listed below.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - note
   * - ``rob_slice``
     - ``g_bank[1].u_bank.free_map[6]``
     - ``g_bank[1].u_bank.fill_pending[3]``
     - find-first-free of the pool refill, latest path at 50de1e8
   * - ``rob_slice``
     - ``read_in_valid[2]``
     - ``g_bank[0].u_bank.read2_not_stored``
     - read hit against the write queue, latest path at 8df1ad8
   * - ``rob_slice``
     - ``cell_in_entry[3]``
     - ``g_bank[0].u_bank.write_credit``
     - worst unbuffered path at 8df1ad8
   * - ``rob_top``
     - ``u_link_network.buffer_read[1][1]``
     - ``u_link_network.done_count[1][3]``
     - latest path by the estimate
   * - ``rob_top``
     - ``u_link_network.buffer_read[5][1]``
     - ``u_link_network.buffer_read[3][1]``
     - latest path at 0d3e1f0, 26 ps short
   * - ``rob_top``
     - ``g_read[2].u_port.g_return[2].data[173]``
     - ``g_read[2].u_port.event_corrected``
     - SEC-DED decode of 288 bits into the event in one cycle
   * - ``rob_top``
     - ``descriptor0_ready``
     - ``g_east_spine[0].u_fifo.count[3]``
     - the ready input is used before it is registered
   * - ``rob_top``
     - ``g_lane[5].u_lane.first_tag[9]``
     - ``g_lane[5].u_lane.slot_hold[1]``
     - worst unbuffered path

Not checked
-----------

The slice netlist of 50de1e8 (35,836 cells) was proved equal to its RTL in 24 s, and a copy with one AND2
changed to an OR2 was seen to fail. The top's first attempt ran out of its 25-minute budget without a relation between the
registers, because the inner stages that guide the proof named the slices without defining them. With the slices'
ports added to those stages, the top netlist of a528179 (77,376 cells, with the slice's views) was proved equal to
its RTL in under a minute. At 8df1ad8 the paths into and out of the slices are not timed at the top, where the black box's outputs
are taken to arrive at 0.4 of the period, and the top's scan outputs from the slices show as its latest port
paths for that reason. Hold is not timed in synthesis. The SRAM timing rests on their
typical-only views, so every SRAM path here is an estimate.

Early sign-off passed its sdc, constrained and exceptions checks in both modes on the slice's netlist and on its
placed layout with stitched chains, once the slice's configuration gave its derived port budgets (0.5 ns each way
in functional mode, 2 ns in shift). It passed the same checks on the top's netlist with the slice's views and on the
top's placed layout, once the constraints gave the scan ports false paths in functional mode beside their delays.
Without those delays the scan ports fail the constrained check, and without the false paths they fail the sdc
check, since the top's limits give no functional budget for them.
