Both levels from synthesis to GDS
=================================

This run built both levels from an empty build folder in a clean checkout of commit 14d2d79, with
``make NUM_THREADS=6 route``, in 24 minutes of wall time beside other work on the machine. It is the layout
that the top's first whole sign-off judges (``runs/signoff_top_1.rst``). Slack is at SS with 5% OCV and the
stated uncertainty, from each stage's report; the area column of the table of runs is standard-cell area,
with the SRAMs (13,343 um2 a slice) added for the slice.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - worst slack (ps)
     - hold (ps)
     - cells
   * - ``rob_slice``
     - synthesis
     - 
     - 
     - 35,836
   * - ``rob_slice``
     - placement
     - +58.2
     - 
     - 
   * - ``rob_slice``
     - after the clock tree
     - +29.7
     - +12.0
     - 45,415
   * - ``rob_slice``
     - final (routed, ECO)
     - +39.5
     - +13.2
     - 47,604
   * - ``rob_top``
     - synthesis
     - 
     - 
     - 83,068
   * - ``rob_top``
     - placement
     - +57.0
     - 
     - 
   * - ``rob_top``
     - after the clock tree
     - +20.5
     - +5.7
     - 113,881
   * - ``rob_top``
     - final (routed, ECO)
     - +18.4
     - +6.6
     - 139,733

Both levels route with no global-route overflow and no router violation. Before this run, the top's RTL was
changed to close placement: the read port gained an east-band register ahead of the SEC-DED decoder (read
latency 9 to 10 cycles), the link network and read arbiter compare banks and engines as one-hot words, the
descriptor FIFO chooses its next head ahead of ``descriptor_ready``, and the lanes' quota, reserve and token
rooms are registered. The top's placed worst slack went from -208.3 ps (place-1, commit 06b8111) to +57.0 ps.

At global routing the router's repair adds about 25,000 buffers to the top (113,881 to 139,034 cells), most
of them on nets into or over the slices, which it buffers for sharper edges. The block holds 6 x 47,604 +
139,733 = 425,357 cells as placed, against the plan's 317,000. The cell count was taken at the first
synthesis, where ``BANKS`` = 3 gave 305,741 cells, the nearest of its range to 317,000 (``runs/synthesis.rst``);
the growth from synthesis to layout is scan, hold and repair buffering, and is not a reason to change
``BANKS``.

What was not checked in this run: the stage slack of detailed routing and the ECO against a written margin
(the settings give those stages none), and the clock tree stage, whose report is taken before the
constraints are read again with the tree built, so its slack is not comparable.
