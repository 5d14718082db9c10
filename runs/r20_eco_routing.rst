r20: routing only the nets that an ECO touches
==============================================

The ECO stage of release 1.0 took every signal wire off and routed about
95,000 nets again, because an earlier try that routed only the touched nets
had left 1,905 shorts for one buffer. That is not an ECO: the bus groups and
the clock trunks would be routed anew with everything else. Before ECO 1 we
looked for the cause, on the signed-off layout of release 1.0 (the routed DEF
of commit fdec62d, SHA-256 04e7d1ef...).

Reproducing the shorts
----------------------

The report of the earlier try was not kept, so we repeated it with one
buffer on a register input of the register file (``insert_buffer`` on the D
net of ``u_csr.core_rdata[3]``), its placement with every other cell locked,
``dbWire_destroy`` on its two nets, ``global_route -start_incremental`` and
``-end_incremental`` around the edit, and ``detailed_route`` on M2 to M7. Each
trial changed one thing that the earlier try may have had:

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Router violations
   * - base
     - finish database, fillers taken out first
     - 0
   * - a
     - route database, parasitics estimated from global routing before the edit, as the release 1.0 ECO stage does
     - 0
   * - c
     - as a, with M1 as the lowest routing layer, as the flow had before commit 2df0461
     - 3 in the first passes, 0 at the end
   * - g
     - as a, after ``extract_parasitics``, which drops the router's patches
     - 0

None of them showed a short. The router of this machine routes the touched
nets of a routed layout cleanly, and the 1,905 shorts could not be traced.

What the router does to the other nets
--------------------------------------

Routing only the touched nets is clean but not incremental. We ran the real
ECO 1 patch (582 new cells, 360 dead cells removed, 1,285 touched nets) and
compared every net's wiring in the DEF with the start (``scripts/def_wires.py``):

.. code-block:: text

   def_wires: 1109 rewired, 582 added, 360 removed, 0 supply nets changed
   def_wires: 406 rewired nets outside the 1285 listed

The router loads the wires that are already there and moves them to make way
for the new ones. The 406 nets lie around the new cells in the register file.
Setting every other net dont_touch changed nothing (406 again), and naming
them with ``-first_nets`` left 353.

Fix
---

The touched nets are routed in a scratch copy of the layout read from a DEF in
which every other net is a special net with its wires as special wires of the
same shapes (``scripts/def_hold.py hold``). The router takes special wiring as
fixed metal. Their new wiring is then spliced into the start DEF, net by net,
so every other line of the layout stays as it was (``def_hold.py splice``, the
``eco1_wires`` and ``eco1_route`` stages).

Held metal can shut a new pin in (DRT-0073) or leave the router with no way
out of a crowded spot. The stage then releases held signal nets, routed again
with the touched ones: those over the shut-in cell on M1 and M2, those that
the router's remaining violations name, and, where those are all routed
already, those within a micron of a violation on M1 to M3. Clock nets are
never released. Two placement rules cut the releases: new cells keep 0.1 um
away from the clock's wires and vias on M1 and M2, and each keeps a free site
on either side while it is legalized.

.. list-table::
   :header-rows: 1

   * - Method
     - Nets rerouted
     - Other nets rewired
     - Clock nets rewired
     - Router violations
   * - touched nets only
     - 1,285
     - 406
     - 0
     - 0
   * - touched nets only, the rest dont_touch
     - 1,285
     - 406
     - 0
     - 0
   * - touched nets only, the rest routed first
     - 1,285
     - 353
     - 0
     - 0
   * - the rest held as special wiring, releases
     - 1,283 touched and 157 released
     - 0
     - 0
     - 0

The last row is the ECO of commit c1c570c's flow as changed since, at 8
threads (``make eco1_finish``, 8 minutes). ``make eco1_wires_check`` holds every
later build to it: it fails if a net outside the stage's list, or the supply
wiring, differs from the start.

Not checked here
----------------

- The releases go by the router's own violation report. The deck's view of the
  spliced layout is the sign-off DRC of the ECO level.
- A held net loses its non-default rule with its move to special wiring, so a
  touched net may pass a clock wire at the default spacing, which is legal but
  closer than the clock's own double spacing. Growing the held clock wires on
  M4 to M7 by the rule's extra spacing did not serve: the router checks
  special wiring against the layers' width tables, and the grown wires gave
  1,795 width and spacing violations that no release could clear.
