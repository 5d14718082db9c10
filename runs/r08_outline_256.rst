r08: the frozen outline of 256 um
=================================

The RTL of commit 5d2141a synthesizes to 79,653 standard cells (16,213
flops, 1,174 clock gates) and 24,397 um2, of which 11,971 um2 are the 19
macros. The 254 um outline of r03 was sized against an L core of 46,755 um2,
but that figure shrank the notch by the core margin. The notch keeps its full
size inside the core, so the real core L was 46,163 um2 and the synthesized
utilization 52.8%. A 256 um die with a 128 um notch gives a core L of
46,944 um2 and 52.0%, and it is the outline of the RTL freeze.

The flow on the new outline (commit 2304a52 with the route margin below):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - place
     - +80.1
     - -6.6 (no tree yet)
     - static IR estimate 2.03% on VDD, 1.77% on VSS
   * - cts
     - +7.5
     - +10.0
     - clk latency 339 to 364 ps, skew 24.9 ps, largest register slew 33.0 ps
   * - route
     - +13.2
     - +9.2
     - global-route overflow in 19 gcells (one track each), 2 router violations
   * - finish
     - +13.2
     - +9.2
     - routed L 58.9%, design area 27,668 um2

The first route on this outline, with the stock setup repair, ended at
-12.8 ps on one endpoint:

.. code-block:: text

   Startpoint: u_bank_4.p4_select[1]$_DFFE_PP_
   Endpoint: u_bank_4.u_sram.u_macro (wd_in[14])
     ... _143030_/Y (AND4x1) hold17945/Y hold18805/Y hold19445/Y _143031_/Y (INVx1, 125.7 ps slew)
   -12.8   slack (VIOLATED)

Global-route repair had left it at +1.1 ps. Three hold buffers of the SRAM
input's short paths sit on the same net, and the last inverter drives the
macro pin with a weak cell. The route stage now repairs setup with a 20 ps
margin, which covers the change from global-route estimates to extracted
wires, and the same endpoint closes.

The two router violations are one M4 end-of-line spacing fault between the
group state macro's corner pin (``rdata_out[0]``) and the end of its own VSS
bar. The macro stood 10 nm off the M5 tracks, so the router's via onto the
pin sat off centre and its patch reached toward the bar. Macros that are not
flush with a core edge are now moved west by less than one track pitch, so
that their pin columns sit on the M5 tracks (r09).

The hand-off views written from this layout: slow model worst slack +13.2 ps
setup and +4.6 ps hold, fast model +293.6 ps and +4.4 ps, both with ideal
input transitions.
