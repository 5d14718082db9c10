Nerja-EGS integration notes
===========================

Nerja-EGS has three neighbours. The mapper asks for each payload position and
takes a grant back, the buffer manager reports queued frames on the enqueue
port, and software sets up calendars, containers and flows over APB. The block
holds 3,072 flows in 12 banks of 256 rows. Its rules are given in the
Nerja-EGS specification and the Nerja-EGS interface specification, and the
conditions that they put on the neighbours are repeated here.

Flow numbering
--------------

A flow id is ``{row[7:0], index[3:0]}``, and only indexes 0 to 11 are valid.
The buffer manager must number flows as ``{row, index}`` and never as 0 to
3,071, and software uses the same ids in ``FLOW_ID``. An enqueue word for an id
with an index of 12 to 15 is accepted, dropped and counted in
``INVALID_ENQUEUES``. A ``FLOW_CMD`` access to such an id ends with
``apb_pslverr`` and has no effect.

Booking containers
------------------

A row holds at most 12 flows, and each row of a container gets one placement
per pass of the scan pointer. Software therefore books no row above ``1/rows``
of its container's rate. For *N* equal flows in *R* rows this limits the
container to ``N / (R * ceil(N/R))`` of its rate, so 13 equal flows in two rows
can be booked at most 92.9%.

Software procedures
-------------------

- Software writes a flow's ``depth`` only while the flow is disabled.
  Otherwise a grant in flight counts against the new depth, and as an underflow
  if the depth was 0.
- A write that sets ``enable`` from 0 to 1 also sets ``empty``. When the old
  word is not known, as after power-up or core reset, the write that enables a
  flow sets ``empty`` itself. Software sets ``empty`` only in a write that
  enables the flow.
- Software writes ``GROUP_STATE`` only while the container is disabled.
- To move a row to another container, software disables each flow of the row,
  writes the ``GROUP_CFG`` words that change the row's owner, and then enables
  the flows again. The enable sets ``empty``, so the first examination with
  frames sets each due time to the new container's now, unless it lies within
  one period ahead. A flow left enabled through the move can take up to 2^14
  positions of credit that it never earned.

Reset
-----

``rst_n`` and ``presetn`` are active low and independent. Each is synchronized
by two flops in its own clock domain, and every register takes a synchronous
reset, so each clock must run while its reset is low. A reset must stay low
over at least two rising edges of its clock. In ``test_mode`` the registers
take both resets straight from the ports. The core reset is stretched to at
least 48 ``clk`` cycles inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - In core reset
     - After core reset
   * - ``map_req_ready``
     - low from two to three ``clk`` edges after ``rst_n`` falls
     - high about 50 ``clk`` cycles after ``rst_n`` rises
   * - ``map_grant_valid``
     - low from two to three ``clk`` edges after ``rst_n`` falls, and requests taken before the reset get no grant
     - one ``idle_disabled`` grant per request until ``CTRL.ENABLE`` is set
   * - ``enq_ready``
     - low from two to three ``clk`` edges after ``rst_n`` falls
     - low until ``CTRL.ENABLE`` is set
   * - APB
     - every access ends with ``apb_pslverr`` and has no effect
     - accesses complete as usual (``CTRL`` and the counters read 0)

In releases 1.0 to 2.0, ``map_grant_valid`` and ``enq_ready`` fall one edge
later than the table gives (release notes, errata of releases 1.0 to 2.0).

An APB reset alone ends the access in progress and leaves the scheduler
running. An access that had reached the core completes there once, and its
response is dropped.

Start-up
--------

The block comes out of core reset disabled. It answers every request with an
``idle_disabled`` grant and holds ``enq_ready`` low until software sets
``CTRL.ENABLE``, so the buffer manager is held off while depths are reloaded.
No reset clears the calendars, the group state or the flow words, so after
power-up or a core reset software brings the block up as follows:

1. Read ``CTRL`` until the access completes without ``apb_pslverr``, which
   shows that the core is out of reset.
2. Write every calendar slot, with the valid bit clear in the slots not used.
   While the block is disabled, each write reaches both copies.
3. Write ``GROUP_CFG`` with the enable clear and ``GROUP_STATE`` for every
   container in use.
4. Write every flow word in the rows of those containers, with its depth,
   with ``empty`` set where ``enable`` is set, and with ``enable`` clear for
   the flows not used.
5. Set the enable of each container in ``GROUP_CFG``, and then
   ``CTRL.ENABLE``. ``enq_ready`` rises and requests are placed from then on.

Spare capacity
--------------

Release 1.1 adds ``IDLE_FILLS``, the count of grants that carried no flow
(the Nerja-EGS interface specification, Idle fills). Software reads it twice,
some time apart, and divides the difference by the positions requested in
between (425 M per second when the mapper asks every other cycle) to get the
spare share of the line. The count wraps at 2^32, which takes at least 10.1 s,
so two reads less than that apart give the difference modulo 2^32. Core reset
clears it, and APB reset does not. Release 1.0 has no such register, and an
access to 0x0024 ends there with ``apb_pslverr``.

Physical integration
--------------------

Release 1.1 was made by a functional ECO on the layout of release 1.0, so its
outline, pins, abstract, macros, bus stations and clock tree are those of
release 1.0, and a top level built around release 1.0 takes the new views in
place of the old ones. The cells that the ECO added sit in free sites of the
register file and beside the grant buffer, and only the nets that the ECO
touched were routed again. The figures below are those of release 1.1 where
they differ.

Release 1.2 changes only signal wiring on M2 to M7. The nets that ECO 1
routed beside the clock trunks closer than the clock rule's spacing were
routed again, so cells, pins, abstract, supply wiring and the M8 and M9
layers are those of release 1.1 (frozen in its sign-off level), and the views
of release 1.2 replace those of release 1.1 in place.

The block is an L: its bounding box is 224.2 x 224.2 um with the origin at the
lower left, and the upper right quarter, 112.1 x 112.1 um, is a notch for the
line framer and the mapper. The outline runs through (0, 0), (0, 224.2),
(112.1, 224.2), (112.1, 112.1), (224.2, 112.1) and (224.2, 0). The LEF
abstract must give a rectangle for SIZE, so its SIZE is the bounding box, and
the kit's technology LEF has no OVERLAP layer. The notch is therefore shown by
the obstructions alone: they cover the L on every layer and leave the notch
free. The top level must place its own cells in the notch by its floorplan,
because a placer that reads only SIZE takes the notch as part of the block.

Signal pins are 24 nm wide and 0.6 um deep, on M4 on the vertical edges and
on M5 on the horizontal ones, 0.384 um apart. The pins on the notch edges
stop 0.096 um short of the edge, because the router keeps that end-of-line
space to the notch. The abstract leaves a strip free on the pin's layer from
each of these pins to the edge, one 24 nm spacing wider than the pin on both
sides, and the top level's router reaches the pin through it. The pin order of
each edge is given in the Nerja-EGS interface specification (Pin order).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - Notch west edge (x = 112.1)
     - M4
     - 24
     - y 113.1 to 124.14
     - ``clk``, ``rst_n`` and the grants
   * - Notch south edge (y = 112.1)
     - M5
     - 26
     - x 114.06 to 123.66
     - the requests
   * - West edge (x = 0)
     - M4
     - 18
     - y 108.588 to 115.116
     - the enqueue port
   * - South edge (y = 0)
     - M5
     - 121
     - x 21.804 to 202.332
     - APB, ``pclk``, ``presetn``, test and scan

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are pins on M9, 11 straps each, 1.6 um wide at a 20 um
pitch and alternating (``VDD`` at x = 6.36 + 20k um, ``VSS`` 10 um further).
Over the west half of the L they run from y = 2.151 to 221.949 um, and over
the east arm from y = 2.151 to 111.1 um. Below them, M8 straps at the same
pitch and M7, M6 and M5 straps carry the supply to the M1 and M2 rails and
to the macros' M4 pins. The top level must connect every M9 strap along its
whole length, from its own grid or bumps above M9. The block's drop figures
hold the supply at every point of those pins, so a strap fed only at its ends
drops more.

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7, and M1
carries only the cells' pins. M8 and M9 carry the block's supply mesh. The
abstract obstructs M1 to M9 over the whole L, so the top level routes no
signal over the block, and its supply grid lands on the M9 straps.

Clocks
~~~~~~

``clk`` enters on the notch west edge at (111.704, 113.1) on M4, and ``pclk``
on the south edge at (95.532, 0.3) on M5. The insertion delay from the pin to
the register and SRAM clock pins, with an ideal edge at the pin, is written by
``make views`` for each corner in a session of its own (``*.insertion.txt`` in
the hand-off folder). The timing models count it into their arcs, and the port
budgets of the Nerja-EGS specification count from the mean arrival, so the top
level balances its own clock tree against the mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 12,377 sinks: min, mean, max (ps)
     - ``pclk``, 91 sinks: min, mean, max (ps)
   * - SS 0.63 V 100 C
     - 240.6, 260.8, 279.8
     - 70.5, 81.3, 84.0
   * - TT 0.70 V 25 C
     - 177.1, 192.2, 206.1
     - 52.4, 60.3, 62.6
   * - FF 0.77 V 0 C
     - 140.0, 153.3, 163.4
     - 42.2, 48.4, 50.5

These are the layout of release 1.2 (run r24), which a clean checkout
rebuilds to the same DEF. Release 1.0 had 12,343 ``clk`` sinks with a mean
of 261.1, 192.5 and 153.5 ps at SS, TT and FF, and release 1.1 a mean of
262.5, 193.4 and 154.2 ps with its latest sink at 282.5 ps at SS, because the
leaves that took the 34 new flops are slower and the trunks carried the
coupling of the new wires. Release 1.2 gave the trunks their spacing back, so
its latest sink at SS is 2.7 ps earlier than in release 1.1.

Timing models
~~~~~~~~~~~~~

``make views`` writes a Liberty timing model and a SPEF for SS, TT and FF, each
in a session of its own, so the fast model never takes the slow corner's
clock-to-output. The models are written from the functional mode's constraints
with ideal input transitions, because the top level brings its own drivers,
and the flow repairs hold for that case. The worst hold in the models' own
sessions is +12.2 ps at SS and +3.3 ps at FF. No model is written for the shift
mode, whose paths the top level times from the netlist and SPEF.

The model writer leaves out every exception with ``-through`` or ``-to``. In
these constraints that is the ``set_max_delay`` of one ``clk`` period and the
hold false path in each direction between ``clk`` and ``pclk``. Both bound
paths from register to register inside the block, between the APB bridge's
held words and its synchronizers, which have no arc in a model. The bounds on
``rst_n`` and ``presetn`` name only ``-from`` and are kept. The arcs of the
model are therefore those of the block, and the dropped exceptions change no
arc that the top level sees.

Static drop
~~~~~~~~~~~

The specification allows 3% of the supply per rail, chip and block together,
and the drops of the two levels add. Every figure here is static, fed from the
block's M9 pins, and the corner of each is named. These are the figures of
release 1.0, run r19 and ``make ir_budget``:

.. list-table::
   :header-rows: 1

   * - Case
     - Corner and supply
     - Cells (mW)
     - Macros (mW)
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - the workload, in sign-off
     - TT, 0.70 V, 25 C
     - 6.8
     - 63.4
     - 1.62
     - 1.75
   * - the workload's cells at twice their power
     - TT, 0.70 V, 25 C
     - 13.5
     - 63.4
     - 1.89
     - 2.23
   * - the workload's activity on the slow corner's cells
     - SS, 0.63 V, 100 C
     - 6.7
     - 63.4
     - 1.96
     - 2.01

Release 1.1 gives the same figures to the hundredth of a percent, except
1.63% on ``VDD`` in sign-off (run r21).

At the slow corner the cells' leakage is 1.31 mW against 0.15 mW at TT, but
their switching power is lower, so the drop rises mostly because the supply is
lower. The top level's own drop up to the M9 pins must therefore stay under
1.04% on ``VDD``, set by the slow corner, and 0.77% on ``VSS``, set by the
doubled cells at TT. The flow's own estimate (the slow corner's cells at the
default activity, solved at 0.70 V) is not held to the limit.

These figures are estimates. The SRAM views are typical only and carry no
power, so each macro takes its library's clock power and an assumed power
(1.8 mW per 256x64, 1.0 mW per 256x32 and 1.2 mW for the 128x64) at every
corner, its leakage is not raised at the slow corner, and SRAM timing is
derated by 10% at every corner.

The 1 GHz grade (release 2.1)
-----------------------------

Release 2.1 is the block closed at a core clock of 1.000 ns, with the
function and cycle behaviour of release 1.2 and the three mends of the
errata of releases 1.0 to 2.0 (release notes). It replaces release 2.0. Its outline, its pins and their
order, and the supply pins on M9 are those of release 1.2, which its sign-off
level holds by a frozen check against release 1.2's routed DEF, so a top
level built around release 1.2 takes its views in place of the old ones. The
netlist and everything inside the outline are new, and the top level must
take the grade's timing models, insertion and drop figures below.

Budgets
~~~~~~~

The port budgets are those of the Nerja-EGS specification at both grades,
counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Left inside at 1.000 ns
   * - ``map_`` inputs and outputs
     - 420 ps
     - 555 ps
   * - ``enq_`` inputs and outputs
     - 590 ps
     - 385 ps
   * - ``apb_`` inputs and outputs (``pclk``, 100 MHz)
     - 4.5 ns
     - 5.5 ns

The setup uncertainty stays 25 ps and the hold uncertainty 8 ps. The enqueue
ports feed a register stage alone in this grade, so a word is applied one
edge later than in release 1.2, which the interface specification leaves
free.

Clock insertion
~~~~~~~~~~~~~~~

The grade's tree was built anew and its mean ``clk`` insertion was held to
release 1.2's. ``make grade_clock_insertion`` compares the two layouts by the
same measure (the clock report's extraction, ideal port drivers) and puts the
grade 2.3 ps later at SS, 5.1 ps at TT and 7.4 ps at FF, inside the plan's
10 ps. The views, which the top level balances against, use the flow's own
extraction and give:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 12,410 sinks: min, mean, max (ps)
     - Mean against release 1.2 (ps)
     - ``pclk``, 91 sinks: min, mean, max (ps)
   * - SS 0.63 V 100 C
     - 243.5, 264.9, 285.4
     - +4.1
     - 82.0, 85.5, 87.1
   * - TT 0.70 V 25 C
     - 182.6, 199.0, 211.8
     - +6.8
     - 63.1, 65.1, 66.6
   * - FF 0.77 V 0 C
     - 148.4, 162.2, 171.9
     - +8.9
     - 52.2, 53.5, 55.0

By the views too the grade is within 10 ps of release 1.2 at every corner,
so a top level balanced against release 1.2 keeps its ``clk`` tree. The
``pclk`` tree comes 4 to 5 ps later than release 1.2's (81.3, 60.3 and
48.4 ps). The worst hold in the models' own sessions is +14.2 ps at SS,
+7.5 ps at TT and +2.2 ps at FF.

Drop and current
~~~~~~~~~~~~~~~~

``make grade_ir_budget`` solves the grade's own cases on its routed layout
with the SRAM powers of the sheet scaled to 1 GHz (2.12 mW per 256x64, 1.18
mW per 256x32 and 1.42 mW for the 128x64) and holds each to the share that
release 1.2 takes, 1.96% on ``VDD`` and 2.23% on ``VSS``. The grid gains a
second set of M8 straps, a second M5 pair over the group state and an M5 pair
inside each row end beside a macro for it.

.. list-table::
   :header-rows: 1

   * - Case
     - Corner and supply
     - Cells (mW)
     - Macros (mW)
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - the workload
     - TT, 0.70 V, 25 C
     - 8.3
     - 74.3
     - 1.21
     - 1.41
   * - the workload's cells at twice their power
     - TT, 0.70 V, 25 C
     - 16.7
     - 74.3
     - 1.90
     - 1.79
   * - the workload's activity on the slow corner's cells
     - SS, 0.63 V, 100 C
     - 8.2
     - 74.3
     - 1.45
     - 1.74

Every case stays within the shares. With the cells at twice their power the
grade leaves the top level 1.10% on ``VDD`` and 1.21% on ``VSS`` up to the M9
pins, against release 1.2's 1.04% and 0.77%, and at least 1.26% in the
others. The workload draws about 118 mA on each rail at
0.70 V.

Power
~~~~~

Sign-off's workload run gives 82.6 mW at TT for the grade, against 70.25 mW
for release 1.2, most of it in the macros at the scaled SRAM powers. The
figures are estimates for the same reasons as release 1.2's.

The sixteen-bank derivative (release 3.0, in progress)
------------------------------------------------------

The derivative is the block of release 2.1 at 16 banks and 850 MHz, with
4,096 flows, for a chip that needs the sheet's full count. It is not yet
released: its whole sign-off run passes on its layout of commit fa33ac0
(run r31), and the release follows. The figures below are those of
that layout, and a top level planned on them must take the release's views
when they come.

- Outline. A square of 255.8 um with the framer and mapper's notch of
  127.9 um in the upper-right quarter, 65,433.6 um2 of bounding box, against
  224.2 um and 112.1 um for the 12-bank block.
- Pins. The same ports and names as the 12-bank block on the same edges,
  with the mapper's pins in release 1.2's order along the notch edges. The
  positions are the derivative's own and are given in its table in the
  interface specification, which ``make d16_pin_order`` holds to the routed
  layout and the abstract.
- Budgets, uncertainty and modes are those of release 1.2 at 850 MHz.
- Flow ids are dense from 0 to 4,095 and a window is 16 flows wide; the
  booking rule and the registers whose widths follow ``NUM_BANKS`` are in the
  interface specification's section for the derivative.

Clock insertion
~~~~~~~~~~~~~~~

The derivative's tree is new and longer than release 1.2's, since its
registers spread over a larger L. Its views give, for each corner in a
session of its own (``make d16_views``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 16,208 sinks: min, mean, max (ps)
     - ``pclk``, 91 sinks: min, mean, max (ps)
   * - SS 0.63 V 100 C
     - 284.3, 310.0, 331.9
     - 138.8, 151.6, 156.3
   * - TT 0.70 V 25 C
     - 210.6, 228.6, 243.9
     - 102.7, 111.8, 115.4
   * - FF 0.77 V 0 C
     - 167.9, 182.0, 193.3
     - 81.8, 89.1, 92.0

The clock report gives 302.2, 221.5 and 175.3 ps for the mean ``clk``
insertion (``make d16_clock_insertion``), 6.7 to 7.8 ps under the views, as
the two measures differ on the earlier releases. The worst hold in the
models' own sessions is +22.3 ps at SS, +15.1 ps at TT and +9.2 ps at FF,
since the route stage repairs hold with ideal inputs, as the models are
written, before it repairs with the sheet's drivers.

Drop and current
~~~~~~~~~~~~~~~~

``make d16_ir_budget`` solves the derivative's own cases on its routed
layout with the sheet's SRAM powers (32.0 mW for the 19 macros) and holds
each to release 1.2's shares, 1.96% on ``VDD`` and 2.23% on ``VSS``:

.. list-table::
   :header-rows: 1

   * - Case
     - Corner and supply
     - Cells (mW)
     - Macros (mW)
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - the workload
     - TT, 0.70 V, 25 C
     - 8.9
     - 80.3
     - 1.51
     - 1.68
   * - the workload's cells at twice their power
     - TT, 0.70 V, 25 C
     - 17.8
     - 80.3
     - 1.80
     - 1.86
   * - the workload's activity on the slow corner's cells
     - SS, 0.63 V, 100 C
     - 8.9
     - 80.3
     - 1.86
     - 2.07

The derivative therefore leaves the top level at least 1.14% on ``VDD`` and
0.93% on ``VSS`` up to the M9 pins, more than release 1.2's 1.04% and 0.77%.
Sign-off's workload run gives 89.2 mW at TT, about 127 mA on each rail at
0.70 V. The SRAM powers are assumed, so these figures are estimates.
