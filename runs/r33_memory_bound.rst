r33 make signoff within a memory bound
======================================

This run measured the memory that the steps of ``make signoff`` hold, bound
the lanes that run side by side by it, and measured a level's whole
``signoff run`` alone at 8, 4 and 3 jobs, in a memory group of 24,101 MiB
without swap. ``make signoff`` has not run to its end on the mended commit.

How the runs were made
----------------------

Each ``make signoff`` below ran on a clean clone, in a Linux memory group
(cgroup v1 ``memory`` controller) whose limit was 24,101 MiB, on a machine of
48 GB without swap, so that a process beyond the limit meets the
out-of-memory killer as on a machine of that size. The group's ``rss``
figure (anonymous memory, which cannot be reclaimed without swap) was read
by hand in the first run and sampled every 2 s from 12:09 on. Each
``.ci/run`` ran in a group of its own, without a limit, on processors that
the ``make signoff`` beside it did not use. Each step's line in
the log gives the peak of the resident memory of the step's process tree,
sampled every 2 s by ``scripts/run_steps.py``; it counts a page shared
between two processes twice. Its figures are MiB; at commits ed237f6 and
8ea7605 its lines print them as MB.

The cause
---------

Until commit ed237f6, ``make signoff`` started every lane of a group at once.
Four of its groups put a level's whole run beside eight or nine lanes of
checks on a routed layout. The steps' measured peaks below show what those
lanes add: in the first two groups, 1.0 to 1.7 GB for each session on a
routed layout (views, clock spacing) and up to 3.5 GB for an equivalence
proof; the check lanes of the later groups were not reached. A whole run at
8 jobs holds the memory group at its limit by itself (below), so nothing can
run beside it on a machine of 24 GB, and its own jobs must come down too.

The mend
--------

- Commit ed237f6: ``scripts/run_steps.py`` runs the groups. Each step
  declares its peak memory in ``scripts/step_memory.tsv``, and a step starts
  only when the declared memory of the running steps and its own fit in
  ``STEPS_MEM_MB`` (21,000 MB by default). Steps start in the order in which
  they become ready, and none passes one that waits. A whole run is declared
  at 20,000 MB, so nothing runs beside it. The ECO lane of releases 1.1 and
  1.2 moved to the group before release 1.0's whole run.
- Commit 8ea7605: ``WHOLE_RUN_JOBS`` sets the jobs of the five whole runs
  (4 at that commit); ``SIGNOFF_JOBS`` stays at 8 for the checks of the
  sources and early sign-off.
- Commit fce0d7e: early sign-off declared at 8,000 MB (it is not a step of
  ``make signoff``).
- Commit 0437f04: ``WHOLE_RUN_JOBS`` at 3, and a whole run declared at
  22,000 MiB, above the default bound, from the measures below.

make signoff of ed237f6, whole runs at 8 jobs
---------------------------------------------

On 8 processors, from 09:57:48 UTC. The first three groups passed:

.. code-block:: text

   == signoff group 1 of 8 ended in 781 s: steps held at most 3751 MB together, ...
   == signoff group 2 of 8 ended in 1270 s: steps held at most 5828 MB together, ...
   [signoff_run] SIGNOFF PASS nerja_egs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff step signoff_run passed in 2474 s, peak 24047 MB (declared 20000 MB, above its declared)

In group 4, release 1.1's whole run alone held the memory group at its
limit: at 11:21 its anonymous memory was 24,035 MiB of 24,101 MiB, with the
command's own process at about 8.5 GB, six timing sessions of 1.9 to 2.7 GB
and two simulator builds of 0.9 and 1.3 GB, and half of the processor time
was spent in the kernel reclaiming pages. The run was stopped at 11:23. The
out-of-memory killer ended no process (``oom_kill 0``), but a machine of
24 GB, whose system needs memory of its own, has no room left for it.

``.ci/run`` with an empty ``HOME`` on a clean clone of ed237f6, on the
other 7 processors beside it, from 09:57:50 to 10:27:57: ``ci: 25 passed,
0 failed``; its steps held at most 10,257 MiB together. The early sign-off
of the derivative held 6,600 MiB, above its declared 6,000, which commit
fce0d7e raised to 8,000.

make signoff of 8ea7605, whole runs at 4 jobs
---------------------------------------------

On 15 processors (8 for its first 10 s), from 11:24:04 UTC:

.. code-block:: text

   == signoff group 1 of 8 ended in 410 s: steps held at most 3944 MB together, ...
   == signoff group 2 of 8 ended in 1179 s: steps held at most 5984 MB together, ...
   [signoff_run] SIGNOFF PASS nerja_egs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff step signoff_run passed in 4087 s, peak 18618 MB (declared 20000 MB)

Every step of the first two groups passed, among them the start checks of
both ECOs and release 1.2's DEF check, so releases 1.0, 1.1 and 1.2
rebuild byte for byte, and the four hand-off packages. The steps' measured
peaks, in MiB: the layout flows 2,414 (release 1.0), 2,560 (grade) and 3,191
(derivative), the ECO flows 1,630 and 1,646, the views 1,246 to 1,657, the
equivalence proofs 2,963 and 3,487, the patched bench 1,463, every other
step below 1,200. Release 1.0's whole run gave the figures of r32: setup
+46.4 ps, hold +6.8 ps, 70.194 mW.

In group 4, release 1.1's whole run at four jobs reached 23,631 MiB of
anonymous memory at 13:05:23, about 400 s in, as its LVS and coverage checks
ended. At 13:20 it held 21,469 MiB: its routing check's session (4 threads)
at 7.5 GB, the command's own process at 9.5 GB and two timing sessions of
2.1 and 2.2 GB. Four jobs are too many for 24 GB. The run was stopped at
13:29.

``.ci/run`` of fce0d7e beside it ended with ``ci: 23 passed, 2 failed``:
``early`` and ``d16_early`` were ended by the signal that stopped the
``make signoff`` above (``Error 143``), not by a fault; the run was made
again on the next commit (below).

The derivative's whole run alone at 3 jobs
------------------------------------------

``make signoff_16b_run WHOLE_RUN_JOBS=3`` on the build folder of the run
above, alone in the memory group, from 13:29:50 UTC, on 15 processors and
on 10 from 13:37.

Its anonymous memory peaked at 21,651 MiB at 13:35:57, six minutes in,
as its LVS check ran: the command's own process at 14.1 GB beside three
timing sessions of 2.0, 2.6 and 2.6 GB. At 13:55 it held 21,571 MiB: its
routing check's session (3 threads) at 10.6 GB, the command's process at
8.6 GB and one timing session at 2.6 GB.
By 15:27, 6,437 s in, 24 of its checks had passed and none had failed
(its routing check at 4,402 s, against 2,603 s for release 1.0's at four
jobs); its gate-level simulation, DRC and mutant checks were still running,
and the run was then stopped so that this work could land. Its peak above
is that of those 6,437 s, not of the whole run.

The command's own process and the routing check held 19.2 GB between them
at 13:55, and the process alone 14.1 GB at its LVS check; each further job
adds a timing session of up to 2.6 GB. Three jobs leave about 2.4 GiB of a
machine of 24,101 MiB for its system, four would leave none, and commit
0437f04 sets ``WHOLE_RUN_JOBS`` to 3 and declares a whole run at
22,000 MiB.

``.ci/run`` with an empty ``HOME`` on a clean clone of 0437f04, on 5
processors beside this run, from 14:03:16 to 14:29:19: ``ci: 25 passed, 0
failed``; its steps held at most 10,742 MiB together, the derivative's
early sign-off 6,502 MiB of its declared 8,000.

Not run
-------

- ``make signoff`` of 0437f04 or any later commit, to its end. Release 1.0's
  whole run took 1,851 s at eight jobs (r32) and 4,087 s at four (above);
  scaled to three jobs, the five whole runs alone come to about eight and a
  half hours here, and the whole command to about nine. That is longer
  than this run could hold.
- The whole runs of releases 1.1 and 1.2 and of the grade at three jobs, and
  the grade's and release 1.2's at any job count in a memory group: their
  peaks at three jobs are not measured.
- The derivative's whole run at three jobs to its end: it was stopped after
  6,437 s, with 24 checks passed and three still running.
- ``make release``.
