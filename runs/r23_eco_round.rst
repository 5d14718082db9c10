r23: the general ECO round on one buffer
=========================================

The block's general ECO round (``make eco_route ECO_ROUND=edits.tcl``,
stages ``eco``, ``eco_wires`` and ``eco_route``) took every signal wire off
and routed about 74,000 nets again, because of 1,905 shorts that r20 could
not reproduce. It now routes only the touched nets, in the held copy that
the ECO stages of releases 1.1 and 1.2 use, and shares their scripts
(``flow/nerja_egs/held_route.tcl`` and ``scripts/def_hold.py``). Release
1.0's build never ran it, so its layout does not change.

The round starts from the routed layout of release 1.2 (``ECO_FROM``, by
default ``eco2_finish``). New cells start at the mean of their placed
neighbours, the fillers within two rows and ten sites of them are taken out,
the legalizer moves only new and resized cells with every other cell locked,
and new fillers close the gaps. A net is touched when its pins changed or it
reaches a new, moved or resized cell. The edit script is an input of the
first stage alone, so a round leaves the stamps of every release stage as
they were. Before commit 2c85864 it was passed as ``ECO_EDITS``, which is
part of every stage's settings, and a round restamped the whole flow.

Run
---

The edit of ``tests/cases/eco_buffer`` puts one ``BUFx2`` ahead of the D pin of
``u_csr.core_rdata[3]``, on the layout of commit 457ad42 at 4 threads.

.. code-block:: text

   eco: 1 new cells placed, 16 fillers taken out
   eco: 2 nets to route again
   held route: attempt 1, 0 violations
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   def_wires: 73880 nets at the start, 73881 after
   def_wires: 1 rewired, 1 added, 0 removed, 0 supply nets changed
   def_wires: 0 rewired nets outside the 2 listed

The three stages took 12, 26 and 21 s. No cell but the buffer moved or was
added, 7 fillers went and 5 came back, and the flow's setup and hold slacks
stayed at +41.1 and +6.9 ps. ``make eco_wires_check`` compares the round's
DEF with its start and fails on any net rewired outside the round's list or
on any change of the supply wiring.

Not checked here
----------------

- The round was not signed off, and it adds no scan or clock cell. A round
  that adds flops needs the scan and clock steps of ECO 1.
- The legalizer warned that fillers were present (DPL-0037). It placed the
  buffer in the room the round made, and ``check_placement`` passed.
