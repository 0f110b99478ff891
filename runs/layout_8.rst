Layout-8: port buffers and setup kept in hand by the routed ECO (commit f4bbb31)
=================================================================================

The fourth whole sign-off of the top (``runs/signoff_top_4.rst``), on layout-7, failed two items that the flow
had not shown as misses:

* ``electrical:port_buffers``: the input ``read2_valid`` meets an AND2 with no buffer between. The port's buffer
  was there after global placement; the setup repair of detailed placement took it into the gate behind it
  (``remap25120``, an AND2x2 at ``4_2_detail_place``, AND2x4 from the clock tree on);
* ``slack:setup/func/SS``: -0.096 ps from ``ingress5_tag[9]`` to ``g_lane[5].u_lane.beat_tag[9]``, the path on
  which the flow itself read -0.7 ps. The ECO's setup repair aimed at 0 ps and reached +0.27 ps in its estimate;
  its hold repair (294 buffers) and the routing of the 426 nets that it changed then left -0.5 ps, and the final
  extraction -0.7 ps.

The routed ECO (``flow/eco.tcl``) now looks for ports that meet logic with no buffer between (inputs with a
load that is neither a buffer nor an inverter, outputs whose driver is neither; clock ports and the scan ports
left out), puts a buffer in (``port_buffer_cell``), keeps the repairs off that port's net, and stops with an
error if any port is still unbuffered once it has routed. Its setup repair keeps ``routed_setup_margin`` in hand:
5 ps at the top, none at the slice.

Layout-8 is layout-7 with this ECO. Every stage up to detailed routing is unchanged at both levels. Both ECOs
were first run from layout-7's routed databases in a scratch folder; CI's run of commit f4bbb31 (``runs/ci.rst``)
built both levels again from nothing, and the figures below are its.

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup / hold (ps)
     - top setup / hold (ps)
   * - detailed route (as layout-7)
     - +53.2 / +10.9
     - -38.7 / +3.1
   * - after the ECO
     - +53.3 / +14.4
     - +4.0 / +6.3
   * - final
     - +53.3 / +14.4
     - +3.8 / +6.3

At the top the ECO found one port, ``read2_valid``, the port that sign-off had failed, and routed 374 nets again
with no router violation; the top has 139,475 cells. At the slice it found none, and its extraction after the
ECO equals layout-7's byte for byte, so the slice of layout-8 is layout-7's slice (signed off in its seventh
whole run on the same GDS content; the GDS file itself carries its date). The first try of the search took only
buffers as buffers and flagged two slice inputs that meet an inverter (``scan_en`` and ``slice_id[1]``), which
sign-off's electrical check accepts; inverters now count too.

Sign-off's slack and electrical checks were run on layout-8's top alone (``--only slack,electrical``, with the
scratch folder's final DEF and GDS and layout-7's slice). Both passed: 13 of 13 electrical items, with every
port buffered, and 45 of 45 slack items, with the worst setup +4.8 ps (``ingress5_data[123]`` at SS) and the
worst hold +5.9 ps at FF (``runs/signoff_top_4.rst``). No whole sign-off of layout-8 has run.
