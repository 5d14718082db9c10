r32 make signoff to its end, and two of its lanes racing on the grade's stamps
==============================================================================

This run made ``make signoff`` of commit 1fd84f6 once to its end on a clean
clone, found in its lines a race between two lanes of one group that can fail
one of its 82 steps, and mended the race at commit 0384042.

make signoff of 1fd84f6
-----------------------

``make signoff`` on a clean clone of commit 1fd84f6 (build folder empty,
``SIGNOFF_JOBS`` 8, layout stages at 8 threads), from 22:03 to 01:31 UTC:
all 82 steps passed (``signoff: 82 passed, 0 failed``). Each level's whole
``signoff run`` ended with SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Drop (%)
     - Wall time (s)
   * - ``nerja_egs`` (release 1.0)
     - 29
     - +46.4
     - +6.8
     - 70.19
     - 1.75
     - 1,851
   * - ``nerja_egs_eco1`` (release 1.1)
     - 30
     - +45.2
     - +6.8
     - 70.25
     - 1.75
     - 1,977
   * - ``nerja_egs_eco2`` (release 1.2)
     - 30
     - +45.9
     - +6.8
     - 70.25
     - 1.75
     - 1,649
   * - ``nerja_egs_1ghz`` (release 2.1)
     - 30
     - +44.3
     - +8.8
     - 82.62
     - 1.46
     - 2,000
   * - ``nerja_egs_16b`` (derivative)
     - 29
     - +48.7
     - +9.1
     - 89.18
     - 1.73
     - 2,870

Setup is the worst at SS and hold the worst at FF, in the ``func`` and
``shift`` modes; power is the command's at TT; drop is the worse rail. The
derivative counts 29 checks where r31 counted 28, with the same figures. The
grade's and the derivative's figures are those recorded in r30 and r31.

Every check beside the runs passed, among them: releases 1.0, 1.1 and 1.2
rebuilt byte for byte (``eco1_start``, ``eco2_start``, ``released_def_1.2``,
and the three checks on a bad input, which failed as they must); the four
hand-off packages; scan on every level (12,419, 12,453, 12,453, 12,486 and
16,280 flops in 16 chains); SLVT shares 4.7%, 4.8%, 4.8%, 6.5% and 7.8%; the
four-state check on every level's sources (the derivative's with 163,290
samples); the bus plan, pin order and abstract, floorplan and clock report
of every level; the grade's mean ``clk`` insertion +2.3, +5.1 and +7.4 ps
from release 1.2's (254.0, 185.7 and 146.7 ps) at SS, TT and FF; and the own
drop cases:

.. code-block:: text

   level     case      VDD_pct VSS_pct  bound (VDD / VSS)
   1.0       workload   1.59    1.69    3.0 / 3.0
   1.0       margin     1.89    2.23    3.0 / 3.0
   1.0       slow       1.96    2.01    3.0 / 3.0
   2.1       workload   1.21    1.41    1.96 / 2.23
   2.1       margin     1.90    1.79    1.96 / 2.23
   2.1       slow       1.45    1.74    1.96 / 2.23
   3.0       workload   1.51    1.68    1.96 / 2.23
   3.0       margin     1.80    1.86    1.96 / 2.23
   3.0       slow       1.86    2.07    1.96 / 2.23

The race
--------

The lines of the same run show the fault. In the group that runs the
derivative's whole run, the grade's floorplan check (``grade_layout_check``)
and release 2.1's hand-off (``handoff``, through ``grade_views``) ran side by
side, and both weigh the grade's floorplan and placement stamps:

.. code-block:: text

   [handoff] place: inputs changed
   [grade_layout_check] mv: cannot stat 'build/nerja_egs_1ghz/place/inputs.sha256.new': No such file or directory
   [grade_layout_check] place: inputs changed

and each step's log goes on with the placement stage's run.

Nothing had changed. Both makes wrote the checksum to the same
``inputs.sha256.new``; one compared the other's half-written file with the
stamp, saw a change and renamed the file into place, and the other found
nothing left to rename. Both then rebuilt the grade's placement at once, each
removing and writing the same database. Here both wrote the same bytes (the
clock tree stage that follows saw no change), so both steps passed. A step
can fail when one make removes the database that the other has just written,
or reads a DEF that the other is writing.

Run again by hand on the same build folder, the two steps side by side
rebuilt a stage in each of four tries (the placement three times, the
floorplan twice, one try both), with ``mv: cannot stat`` in each.

The mend
--------

- Commit c6167d0: each make writes a stage's checksum to a file of its own,
  named by its shell's process number, compares that whole file with the
  stamp, and renames it into place. The ECO's settings file is written the
  same way (commit 0384042).
- Commit 0384042: ``handoff`` follows ``grade_layout_check`` in one lane of
  ``make signoff``. No other two lanes of a group reach the same layout
  stage: in each group, only one lane reaches the layout stages of a build
  folder.

After the mend
--------------

``make signoff`` with ``SIGNOFF_STEPS`` given on the command line as the
command's own groups without the five whole runs and the five own drop
checks (``ir_budget`` and its ``eco1_``, ``eco2_``, ``grade_`` and ``d16_``
forms, which read the whole runs' power tables), on a clean clone of commit
0384042 from 01:47 to 03:07 UTC: ``signoff: 72 passed, 0 failed``. No stage
was weighed as changed after the builds of the first groups, and
``grade_layout_check`` and ``handoff`` ran one after the other in one lane.

Every routed DEF, GDS and routed netlist that the whole runs read (releases
1.0, 1.1 and 1.2, the grade and the derivative) is byte for byte that of the
full run of 1fd84f6 above, and the grade's synthesized netlist too. The
commits between the two change no constraint, flow script, sign-off
configuration or source.

The two steps were then run side by side by hand on that clone's build
folder twelve times: no stage was weighed as changed, no ``mv`` failed and
no layout stage ran, and both steps passed each time (with the old rule, four
of four tries rebuilt a stage, above).

``.ci/run`` with an empty ``HOME`` on a clean clone of 0384042, beside the
reduced run, from 01:55 to 02:12 UTC: ``ci: 25 passed, 0 failed``.

Not run
-------

- ``make signoff`` of 0384042 to its end: the five whole runs and the five
  own drop checks, which read the whole runs' power tables, were left out of
  the reduced run above, because the whole command takes three and a half
  hours here. The layouts that they judge are byte for byte those of the
  full run of 1fd84f6 above.
- ``make release``: no level was held to the release bars on these layouts.
