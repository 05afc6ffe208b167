Macro row across the strip
==========================

The first routed design (route-2) had its six macros in a centred row of 3,586 um with 60 um channels. Its placement picture left about 0.5 mm at the west end and the north band east of the OFDM profiles almost empty, and its congestion map had both bands along the row at their full met1 and met3 share near the middle, with every channel at 70 to 100% of its vertical tracks. Every cell sat in the two bands, so the bands carried all the horizontal traffic of the strip, and a net between the bands had to find a 60 um channel.

Change
------

``flow/floorplan.tcl`` now spans the row over the core: it starts 150 um from the west edge (the AHB slave and register file beside their pins) and the length that is left goes to five equal channels, so each channel can hold the logic that joins the two bands. The soft blockage that filled each channel became a 20 um strip along each macro's east and west face, where the address and select pins are. The outline is unchanged; the floorplan stage now builds it from the frozen row and pitch counts rather than from the netlist's area.

Run groute-7 judged the row ending flush with the east edge (channels of 241.96 um). A review of the revised plan then showed that the last macro's port 1 control pins face that edge with nothing but the die margin in front of them, so the row now ends 50 um short of it, with channels of 232.48 um (232.76 um as placed in run synth-4). groute-9 is on that row.

Before and after
----------------

Same frozen outline. groute-6 and groute-7 use the old wire estimate at placement (the mean of met2 and met3) and differ in the floorplan, the clock trunk (cts-3 against cts-4), the placement of the read-capture registers and the repair's constraints (functional mode with scan_en free in groute-6, both modes in groute-7). Usage and wire are the global router's own figures; met1 share is met1's part of the routed demand.

.. list-table::
   :header-rows: 1

   * - Run
     - Row
     - Wire (m)
     - met1 share
     - Usage
     - Overflow
     - Setup ss before repair (WNS / TNS, ns)
     - Setup ss after repair
     - Hold ss / ff after repair
   * - groute-6 (cts-3)
     - 3,586 um, 60 um channels, centred
     - 4.99
     - 32.6%
     - 31.6%
     - 0
     - -4.148 / -376.1
     - -1.999, -0.751 after antennas
     - +0.209 / -0.163
   * - groute-7 (cts-4)
     - 4,495 um, 242 um channels, from 150 um to within 5 um of the east edge
     - 4.75
     - 32.4%
     - 30.2%
     - 0
     - -2.339 / -188.8
     - -0.517, -0.517 after antennas
     - +0.271 / +0.091

The wider row took 5% off the wire and halved the setup miss before repair. The met1 share stayed where it was, because the short nets inside each unit still run on met1; the gain is in the long nets, which now cross the row in a channel near their units. The worst path before repair in groute-7 ends at ``u_dsss.u_search.partial[21]``, inside the DSSS search, where groute-6's crossed the strip from the register file to the arbiter. The congestion map of groute-7 shows the horizontal load spread along both bands, with the densest vertical traffic in the channel between Barker profile 1 and history bank 0, where the timing loop sits (peak 1.09 horizontal and 1.04 vertical of the open tracks in single gcells, 93 gcells over).

The final netlist on the revised row
------------------------------------

synth-4 added about 1,750 logic cells (the registers beside the consumers and the drift tracking), and the fitted wire estimate and the 600 um limit added about 5,000 buffers at placement, so cts-7 carried 86,864 cells where cts-4 had 79,913. Its global route did not converge:

.. list-table::
   :header-rows: 1

   * - Run
     - Row and bands
     - Wire (m)
     - Usage
     - Overflow (edges)
     - Result
   * - groute-8 (cts-7)
     - 50 um from the east edge, bands 190:270
     - 5.12
     - 32.3%
     - 82, none over by more than 3 tracks
     - failed (GRT-0116) after 100 extra iterations and two rounds that dropped the non-default rule of a trunk net
   * - groute-9 (cts-7)
     - same
     - 5.11
     - 32.2%
     - 181 after 50 iterations, kept
     - repair_design crawled through the incremental router in the congested gcells; stopped after 23 minutes
   * - groute-10 (cts-7)
     - same
     - 5.10
     - 32.2%
     - 129, kept
     - no repair at global route; antenna repair, then detailed routing
   * - groute-11 (place-10, cts-8)
     - bands 230:230, the row 38 um higher
     - 4.89
     - 31.0%
     - 0 after 11 extra iterations
     - placement WNS -0.09 ns against place-9's -0.60 ns; its clock tree and route timing are void (constraints with the reset bound fault, see the clock record)

``doc/images/congestion.png`` is now the congestion map of groute-49 (release-h) and ``doc/images/place.png`` the placement of place-14 (release-c, the same placement as release-b's; release-h's place-18 draws the same picture); the figures of this record are groute-12's and place-11's. The congestion map of groute-8 shows where the earlier bands failed: the south band under history bank 0, where most of the strip's east-west traffic passes, and the channel between Barker profile 1 and history bank 0, which holds the timing loop. Bands of equal height give the south band 40 um more, and the same netlist then routed without overflow. Experiments used the same scripts as the final run but from their own copies, and groute-11 used a copy of the constraints that still carried a fault found afterwards, so only its placement and its global route's usage and overflow stand.

Not checked
-----------

groute-7's clock tree is an intermediate version of the redesigned trunk (see the clock tree record), so part of the change in setup comes from the tree. The west end (150 um) is still lightly used. The congestion map of groute-7 was drawn by ``scripts/congestion_map.tcl`` and is not committed; the committed map is that of the final run.
