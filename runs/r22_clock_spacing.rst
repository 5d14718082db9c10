r22: the clock's spacing after ECO 1, and its repair
=====================================================

ECO 1 routed its nets in a copy of release 1.0 in which every other net was
held as special wiring, which carries no non-default rule. Its wires could
therefore pass the clock trunks at the layer's default spacing, where the
clock's rule (``CTS_NDR_0``, twice the default spacing on M1 to M9) keeps
twice that. This run measured the fault, split the lateness of the latest
registers into load and coupling, and tried four repairs on the routed
database of release 1.1 (routed DEF SHA-256 4c353ed5..., as r21 built it).
The layouts are those of commits 9a59028 to 2c85864; the arrivals come from
``make clock_report`` on each layout (SS, extracted, every register), and
``scripts/clock_compare.py`` compares them register by register.

The clock set
-------------

Twenty-two nets carry the rule in the routed DEF of both releases: the ``clk``
tree from the port to the eleven ``clknet_leaf_N_clk`` trunks that feed the
leaf buffers and clock gates, the output of clock gate ``clockgate$_615``
(``_013930_``), and ``pclk`` with its root. The trunks whose capacitance rose
in release 1.1 are all among them:

======================  ========  ========  =======
Net                     1.0 (fF)  1.1 (fF)  Change
======================  ========  ========  =======
``clk``                 7.10      7.33      +3.2%
``clknet_0_clk``        33.45     34.51     +3.2%
``clknet_leaf_0_clk``   7.41      8.22      +10.9%
``clknet_leaf_5_clk``   17.54     19.80     +12.9%
``clknet_leaf_6_clk``   17.71     18.34     +3.5%
``clknet_leaf_7_clk``   16.60     16.98     +2.3%
======================  ========  ========  =======

The tree builder gave the rule to no net below a clock gate or a leaf buffer.
Several of those rose as well (``clknet_3_1__f__013930_`` +14.6%,
``clknet_0__013340_`` +49.6%). In release 1.0 their nearest neighbours sat at
the default spacing of each layer (18, 24 and 32 nm on M2, M4 and M6, read
from the DEF), so the spacing they keep as their own is the default, which
ECO 1's wires also keep. Their rise comes from new neighbours at legal
spacing, and the measure does not count it.

The measure
-----------

``scripts/clock_spacing.py measure`` takes every wire, wire end, via and patch
of each net outside the clock set on M1 to M7, leaf clock nets included, and
lists those closer to a clock-set shape of the same layer than the rule's
spacing (36 nm on M1 to M3, 48 on M4 and M5, 64 on M6 and M7). Clock-set
shapes drawn with ``TAPER`` keep the default rule by definition and are left
out (1,245 of them, at pins).

.. code-block:: text

   release 1.0: clock_spacing: 0 shapes of 0 nets closer than the rule's spacing (0.00 um)
   release 1.1: clock_spacing: 113 shapes of 49 nets closer than the rule's spacing (83.83 um)

All 49 nets are among the 1,439 that ECO 1 routed, and none is a leaf clock
net. By layer they are 6 nets on M3, 9 on M4, 11 on M5, 23 on M6 and 5 on
M7 (net-layer pairs).

Load and coupling
-----------------

The five latest registers of release 1.1 sit on no leaf that took ECO 1's
flops, so none of their lateness is load. It is coupling, partly on the
clock set and partly on nets without the rule:

.. code-block:: text

   u_bank_11.p4_read: 306.8 -> 313.3 ps (+6.5); loaded leaf +0.0, clock-set stages +2.5, other stages +3.4
       clknet_leaf_9__013930_ +2.10, clknet_3_1__f__013930_ +1.62, clknet_2_1_0__013930_ -0.37,
       _013930_ (set) +0.22, clknet_leaf_0_clk (set) +1.56, clknet_0_clk (set) +0.72
   u_group_state.u_regfile.u_macro/rclk: 304.3 -> 311.1 ps (+6.8); clock-set stages +3.9, other stages +2.2

The other 0.6 ps of the first is the port net: the root buffer's input moved
from 25.80 to 26.42 ps. With every clock-set stage back at its release 1.0
delay, the expected figures before the repair were a latest register at
310.8 ps and a skew over all registers of 38.7 ps (40.3 in release 1.1,
35.3 in release 1.0). Sign-off's own skew, which reads 39.2 ps on release 1.1
and 34.4 ps on release 1.0, was expected to fall by the same 1.6 ps, to
about 37.6 ps. The loaded leaves do not set the skew.

Repairs
-------

Each repair routed its nets again in the held copy, with the clock set drawn
as blockages grown by the rule's extra spacing (``eco2_wires``). Attempt 1
is the method of the plan. The others widen the reach after attempt 1 left
most registers more than 1 ps late, because of coupling that the rule does not
cover. "Within 1 ps" counts the 12,283 registers off the loaded leaves that
arrive within 1 ps of release 1.0. The bound row is no layout: it removes
the wires of the 710 nets of the third row and shows how much of the lateness
those wires explain.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed (found + released)
     - Router
     - Skew, all registers (ps)
     - Within 1 ps
     - Change against 1.0 (ps)
     - Flow setup / hold (ps)
   * - 1: the rule's spacing to the clock set (``ECO2_REACH=set``)
     - 49 + 65
     - clean after 2 routes
     - 39.2
     - 3,434
     - +0.56 to +6.91, mean +1.20
     - +41.1 / +6.9
   * - 2a: the rule's spacing from every clock net, for ECO 1's nets, on M2 to M7
     - 710 + not finished
     - 1,236 violations after 4 routes (eolKeepOut on M2 where blockages take the pins' tracks), stopped
     -
     -
     -
     -
   * - 2b: as 2a, blockages grown on M4 to M7 only (``ECO2_REACH=every``)
     - 710 + 5,691
     - clean after 3 routes
     - 34.2
     - 584
     - -9.75 to +0.10, mean -1.83
     - +20.8 / +7.3
   * - 3: twice the rule's spacing to the clock set (``ECO2_SCALE=2``)
     - 73 + 1,053
     - clean after 5 routes, 30 grown blockages cut back at violations
     - 41.5
     - 3,008
     - -3.18 to +6.66, mean -1.09
     - +23.0 / +6.5
   * - bound: 710 nets of 2b without wires
     - (no layout)
     -
     - 34.5
     - 9,983
     - mean -0.81
     -

Attempt 1 is kept. It meets the measure, touches 114 nets and brings the
trunks back within 2.1% of release 1.0 (``clknet_leaf_0_clk`` +1.8%,
``clknet_leaf_5_clk`` +2.1%, ``clknet_0_clk`` +0.1%), but only 3,434 registers
come within 1 ps. The remaining lateness of the registers off the loaded
leaves averages +1.20 ps, of which +0.72 ps is the port net (the root buffer's
input at 26.52 ps) and +0.33 ps the clock-set stages behind it. The port
net ``clk`` stays 3.7% above release 1.0 although the measure finds nothing
beside it: its new neighbours lie beyond the rule's spacing (ECO 1's
``net945``, for example, ends 98 to 140 nm from the root buffer's vias on M4
and M5). The rest is coupling on gated trunks and leaves that carry no rule. The rerouted nets also moved
next to such a trunk: ``u_bank_0.p4_read`` went from 297.4 ps in release 1.1
to 301.2 ps. Attempts 2b and 3 move more wires of release 1.0 than they
restore: 2b makes the clock up to 9.75 ps earlier than release 1.0 and
releases 5,691 nets, 3 lands further from release 1.0 on its worst register.
The bound shows that ECO 1's wires beside clock nets explain the lateness, so
a repair that restores release 1.0's arrivals would have to keep ECO 1's wires
from every clock net at more than the rule's spacing without moving release
1.0's wires, which the held copy cannot route at this density.

After the repair
----------------

.. code-block:: text

   clock_spacing: 0 shapes of 0 nets closer than the rule's spacing (0.00 um), 0 inside listed spots
   def_wires: 114 rewired, 0 added, 0 removed, 0 supply nets changed
   def_wires: 0 rewired nets outside the 114 listed
   clk    registers  12362     272.3     291.9     311.4      39.2      58.8  PASS

The two listed spots are the port pins of ``clk`` and ``pclk``, where the
blockages stop 100 nm short of the pin because the router counts a blockage
on a port's pin as a short. The spliced layout has no router violation and no
antenna violation, and the trial sign-off of the level (with ``--record``)
read setup +45.9 ps, hold +6.8 ps, sign-off skew 38.0 ps against the 37.6 ps
expected, 114 nets rerouted and no cell added, removed, resized or moved.

Not checked here
----------------

- Coupling across layers (a wire crossing a trunk on the layer above or
  below) is neither measured nor kept apart. The rule speaks of spacing on
  one layer only.
- The attempts were judged on the clock report alone. Attempts 2b and 3 were
  not signed off.
