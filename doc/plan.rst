Nerja-EGS specification
=======================

Nerja-EGS is the OSU egress scheduler of one 400G line of the fine-grain OTN edge
chip. The mapper asks for every payload position in turn. For each position we
look up its ODUflex container in the level-1 calendar, read one 12-flow window of
that container from twelve flow banks, and run a tournament among the twelve
candidates. The winner goes back to the mapper as a grant and back to its bank
as a credit update. The chip carries two copies of the block, one per line.

The block is flat, on ASAP7, with a core clock of 850 MHz (``clk``, 1.1765 ns),
an APB clock of 100 MHz (``pclk``) asynchronous to it, 3,072 flows, about 60,000
cells and 15 SRAM macros. Ports, registers and the ordering rules at each shared
resource are given in the Nerja-EGS interface specification. The review of this
plan is kept in the Nerja-EGS design review, and the conditions that the block
puts on the buffer manager, software and the chip are collected in the
Nerja-EGS integration notes.

Units and memories
------------------

Every unit is one module in one file. SRAMs and synchronizers sit behind
wrappers. Clock gates are inserted by synthesis (see Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Macros
   * - ``egs_req_front``
     - request intake, position check, calendar and group-state sequencing, window broadcast
     -
   * - ``egs_calendar``
     - ping-pong calendar, swap control, APB access
     - 2 x fakeram7_256x32
   * - ``egs_group_state``
     - scan pointer, position count, rotation, base row, row count and enable per container
     - 1 x fakeregfile_128x64
   * - ``egs_bank`` (x ``NUM_BANKS``)
     - flow word store, in-flight table, enqueue queue, port scheduler, credit evaluation and update
     - 1 x fakeram_256x64 each
   * - ``egs_station``
     - one gated pipeline register on a candidate or verdict bus
     -
   * - ``egs_tournament``
     - win lookahead, first due, most slack, idle
     -
   * - ``egs_grant_buf``
     - grant FIFO and request credit
     -
   * - ``egs_enq``
     - enqueue skid buffer and dispatch to the banks' queues
     -
   * - ``egs_apb_bridge``, ``egs_csr``
     - APB3 slave on ``pclk`` with a four-phase handshake to ``clk``, registers and table access
     -
   * - wrappers
     - ``egs_sram_256x64``, ``egs_sram_256x32``, ``egs_regfile_128x64``, ``egs_sync``, ``egs_reset_sync``
     -

``NUM_BANKS`` is 12, so the block has 15 macros (12 x fakeram_256x64, 2 x
fakeram7_256x32, 1 x fakeregfile_128x64). We set the bank count from the cell
count. It may be 12 to 16, and we take the count whose synthesis comes nearest
the planned 48,000 cells. Trial synthesis at 16 banks gave 78,618 cells with
clock gates inferred (90,656 without), which is about 4,700 cells a bank and
3,300 for the rest. Most of a bank is its in-flight table with its scan flops,
and each of these flops needs an inverter because the ASAP7 scan flop has only
an inverted output. Twelve banks are therefore nearest. Their first synthesis
measured 59,790 cells (12,419 registers and 893 clock gates), 9,392 um2 of
standard cells and 9,219 um2 of macros, and the planned size is now about
60,000 cells. No function is cut and nothing is padded.

Flows, banks and containers
---------------------------

A flow id is ``{row[7:0], index[3:0]}``. Its bank is ``(index + row) mod
NUM_BANKS`` and its word address in that bank is ``row``, so one row holds one
flow per bank. Indexes 0 to 11 are valid, which gives 256 rows of 12 flows.
Ids with an index of 12 to 15 are invalid. An enqueue for one is dropped and
counted in ``INVALID_ENQUEUES``, and a ``FLOW_CMD`` access to one ends with
``apb_pslverr`` and has no effect. The buffer manager must number flows as
``{row, index}`` with an index of 0 to 11, never as 0 to 3,071. Numbered that
way, a quarter of the flows would get an invalid index and rows 192 to 255
would stay unused.

A container owns rows ``base`` to ``base + rows - 1`` (modulo 256). A window is
one of its rows, that is the 12 flows of that row, one in each bank. Each row
gets one placement per pass of the scan pointer, so software places a
container's flows such that no row is booked above ``1/rows`` of the
container's rate. The reference model checks this rule in every test
configuration and rejects a container that breaks it. For *N* equal flows in
*R* rows the fullest row holds ``ceil(N/R)`` of them, so the container can be
booked at most ``N / (R * ceil(N/R))`` of its rate. For example, 13 equal flows
need two rows (7 and 6) and can be booked at most 13/14 = 92.9%. At 95% the row
of 7 asks for 51.2% of the positions against its share of 50%.

A ``GROUP_CFG`` write that changes a container's base or row count can move
rows from one container to another. Software disables a row's flows before it
changes which container owns the row, and enables them after the move. The
enable sets ``empty``, so the first examination with frames sets each due time
to the new container's now unless it lies within one period ahead of now
(Credit rules). A flow that stays enabled through the move keeps a due time
counted in the old container's positions, and the ordinary credit rules then
apply to it. A due time more than 2^14 positions behind is raised only to
now - 2^14 at a due grant, so a backlogged flow can take up to 2^14 positions
of credit that it never earned.

The flow word is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``due``
     - due time in container positions, unsigned 16.8 fixed point
   * - 43:24
     - ``period``
     - rate period in container positions, unsigned 12.8; below 1.0 is invalid
   * - 57:44
     - ``depth``
     - frames queued, 0 to 16,383
   * - 58
     - ``enable``
     - the flow may be scheduled
   * - 59
     - ``empty``
     - set when a grant empties the queue and when the flow is enabled
   * - 60
     - ``overflow``
     - set when an enqueue saturates the depth
   * - 63:61
     - spare
     - kept as written

Due times count the container's own positions, so "now" for a flow is its
container's position count, a 16-bit value that advances by one at each
placement of the container.

Placement pipeline
------------------

A placement starts at most every second cycle. The pipeline never stalls after
the request is taken: ``map_req_ready`` is low when the grant FIFO could not
hold every grant in flight. Stage numbers are clock edges after the request is
taken at edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - P0
     - request registered, position checked, ``map_req_ready`` low for the next cycle
   * - P1
     - calendar read of the active copy (swap applied first at slot 0)
   * - P2
     - group-state read of the container
   * - P3
     - window row, now and rotation registered and broadcast; pointer, count and rotation written back
   * - P4
     - bank SRAM read; in-flight table looked up by row
   * - P5
     - read data merged with the table, including an update applied at this edge
   * - P6
     - due, backlog and slack evaluated for 0, 1 and 2 wins not yet applied; candidate registered; examination write into the table
   * - P7
     - candidate station at the notch corner
   * - P8
     - tournament stage 1: lookahead select, first half of the two reductions
   * - P9
     - tournament stage 2: winner, grant and verdict registered
   * - P10
     - grant on ``map_grant_data``; verdict station
   * - P11
     - verdict applied in the bank's table and written through to its SRAM

Request to grant is 10 cycles against the bound of 13. Bank read (P4) to
verdict applied (P11) is 7 cycles against the bound of 9. Every placement,
idle ones included, passes every stage and sends a verdict to every bank, so
verdicts reach the banks in placement order.

Timing of verdicts against reads: a read at P5 of placement *k* sees the
verdict of placement *j* exactly when ``t(k) - t(j) >= 6``, where *t* is the
cycle in which each request was taken. With requests two cycles apart, the two
placements before *k* are therefore not yet seen by its bank.

Group state and the front end
-----------------------------

The group-state word of container *c* holds its configuration, written by
software, and its scan state, written by the scheduler.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``base`` row
   * - 15:8
     - ``rows`` minus 1
   * - 16
     - ``enable``
   * - 24:17
     - scan ``pointer``
   * - 40:25
     - position ``count`` (now)
   * - 44:41
     - ``rotation``
   * - 63:45
     - spare, written as 0

Each placement of an enabled container does the following with the word read at
P2:

- A pointer at or beyond ``rows`` is taken as 0, so a new row count takes effect
  at the next placement.
- A rotation of ``NUM_BANKS`` or more (12 to 15, which the 4-bit field can
  hold) is taken as 0.
- The window row is ``base + pointer`` modulo 256, now is ``count``, and the
  window starts at bank ``rotation``.
- The pointer advances and wraps from ``rows - 1`` to 0. The rotation advances by
  one, modulo ``NUM_BANKS``, each time the pointer wraps. The count advances by
  one.
- Pointer, count and rotation are written back at P3 with a write mask, so
  software writes of the configuration bits never collide with them. An
  out-of-range pointer or rotation is thereby brought into range at the
  container's next placement. Software sets the scan state of a container
  while it is disabled, because no reset clears the register file.

A request whose calendar entry is invalid, whose container is disabled, or
that arrives while the block is disabled, passes the pipeline without a bank
read and ends as a grant of kind ``idle_disabled``. It does not advance any
container.

The position number of each request must be one more than the last (modulo
2^16). The first request after core reset or after the block is enabled only
sets the expected value. A break is counted in ``POS_BREAKS`` and the count
restarts from the new value.

Bank rules
----------

Every bank has a single-port SRAM of 256 words, an in-flight table of seven
entries, and a queue of four enqueue words. Each entry holds a row, the newest
word of that row, the count of placements that read it and whose verdict has
not arrived, a dirty bit and an owner (scheduler or auxiliary).

- Every placement with a window reads the bank's SRAM at P4. The table is
  looked up by row at the same edge. On a hit the entry is taken; on a miss a
  free entry is allocated and filled from the SRAM at P5. The entry then
  belongs to the scheduler until its last verdict.
- P5 merges the table's next value, so an update applied to the entry at the
  merge edge is seen by that read. Forwarding takes one cycle.
- The verdict of a placement is applied at P11 to the entry that placement
  read, whether or not the bank won, and decrements its read count. When the
  bank won, the new word is also written to the SRAM at the same edge, unless a
  P4 read takes the port there. An entry left dirty is written back at the next
  edge without a read.
- The port serves, in order: the P4 read, the verdict's write-through, the
  oldest dirty entry, an APB access, the head of the enqueue queue.
- An enqueue or APB access that hits the table changes the entry and needs no
  port. One that misses allocates an auxiliary entry and reads the SRAM. At most
  two entries are auxiliary. A P4 read that hits an auxiliary entry makes it a
  scheduler entry.
- An enqueue or APB change may not make a clean entry dirty while two entries
  are dirty; it waits in the queue, which fills and makes the bank hot. Without
  this rule, enqueue hits every third cycle on the rows of a bank that wins
  most placements kept entries dirty faster than the free port edges wrote them
  back, and the table ran out with four dirty entries and three awaiting
  verdicts. With at most two auxiliary and two dirty entries, the scheduler
  finds one of the five it needs at a round trip of 7.
- An entry is freed when it is clean and no verdict is pending on it.
- Enqueue and APB changes wait for an edge at which the entry is neither being
  filled, nor the target of a verdict, nor the target of an examination write.

Hot bank. A bank whose enqueue queue is full, or whose APB access has waited 32
cycles, offers no candidate until the queue has room or the access has
completed. Its flows keep their due times and so keep their credit, while the
missing wins free port edges for the waiting accesses.

Credit rules
------------

Let ``d = due - now`` as a signed 24-bit difference in 1/256 positions and ``p``
the period. An examination (P5 to P6) of an enabled flow with a valid period
applies two rules and writes their result into the entry:

- Entry rule: if ``empty`` is set and ``depth`` is not 0, ``empty`` is cleared,
  and ``due`` is set to now unless ``0 <= d <= p``. Idle time therefore earns no
  credit and a returning flow is not delayed.
- Ahead rule: otherwise, if ``d > p``, ``due`` is set to now. Ordinary grants never
  leave a due time more than one period ahead, so this value only appears after
  a row changed container while its flows were enabled, after a shorter period
  was written, or after the difference wrapped.

After these rules, ``e`` is the new difference. For ``m`` = 0, 1 and 2 the flow
is due when ``e + m*p <= 0``, and its slack is ``e + m*p`` in whole positions
(rounded down), 0 when due and saturated at 4,095. For ``n`` = 0, 1 and 2 the
flow is backlogged when ``depth > n``. The candidate carries all six results,
so the tournament can pick the set that matches the wins of this flow that the
bank has not seen yet.

A verdict that names the bank's flow as winner changes its word at P11:

- Due grant: ``due := max(due, now - 2^14) + p`` (the maximum taken on the signed
  difference), and one frame is taken. The lower bound keeps a backlogged flow
  that was held back from wrapping its difference.
- Excess grant: one frame is taken and ``due`` is kept.
- Taking a frame from a depth of 0 leaves 0 and is counted (``DEPTH_UNDERFLOWS``).
  A grant that leaves depth 0 sets ``empty``.

A flow with a period below 1.0 is never a candidate, and each placement in
which an enabled flow of that kind was examined is counted
(``INVALID_PERIODS``). Disabled flows are never candidates. The verdict of a
grant given before its flow was disabled is applied as usual.

Tournament
----------

Each candidate carries the bank's count (modulo 4) of verdicts applied at its
merge edge. With the placement's own sequence number this gives the number
``u`` (0 to 2) of earlier placements whose verdicts the bank has not seen. The
tournament keeps the winner, bank, row and kind of the last two placements.
For each candidate it counts the unseen wins of its flow (``n``) and the due
ones among them (``m``), and takes ``due[m]``, ``slack[m]`` and ``backlog[n]``.
This win lookahead makes every placement see every earlier one, except for
a written due time (interface specification, Where requests meet), so the
result does not depend on request spacing, and one flow can win every
placement. The ``LOOKAHEAD_OFF`` control bit forces ``m = n = 0``. It exists
to measure the bank round trip at the ports and is never set in service.

Window order starts at the container's rotation and wraps over the
``NUM_BANKS`` banks, that is a bank's rank is ``(bank - rotation) mod
NUM_BANKS``. Among backlogged candidates, the first due one in window order wins
a due grant. If none is due, the backlogged one with the most slack wins an
excess grant, ties going to window order. Otherwise the position is idle fill.
Disabled flows, invalid periods, disabled containers, invalid calendar entries
and a disabled block never produce a candidate.

Enqueue
-------

``egs_enq`` holds the port's words in a two-word skid buffer and sends each to
its bank, one per cycle, against a credit of four queue places per bank. A
bank's queue adds a word for a flow already queued to that entry (up to 255
frames) and returns the credit at once. The bank applies the queue head at a
free port edge. ``enq_ready`` is low only when the skid buffer is full, which
happens when the bank of its head word has no credit, while the block is
disabled or in reset, and while an APB flow access is pending.

Clocks, resets and modes
------------------------

- ``clk`` and ``pclk`` are asynchronous. The bridge raises a request, which is
  synchronized by two flops into ``clk``. The core performs the access once, on
  the request's rising edge, and raises an acknowledge, synchronized back into
  ``pclk``. The held address, write data and read data cross as qualified data.
- Registers take a synchronous reset from a reset synchronizer per domain,
  because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the
  reset comes straight from its port. "In reset" means the synchronized reset.
- The core reset is stretched to at least 48 ``clk`` cycles so that the APB side
  always sees it through its synchronizer. The bridge raises a request only
  while that flag is clear, and ends a waiting access with ``apb_pslverr`` when
  the flag rises. The core ignores a request that is already high when its reset
  ends, until it falls.
- Core reset alone flushes every pipeline, table and queue and drops requests in
  flight. SRAM contents are kept but not trusted. The block comes out of reset
  disabled: it answers requests with ``idle_disabled`` grants and holds
  ``enq_ready`` low until software enables it, so depths are reloaded while the
  buffer manager is quiet. An APB access to a core register ends with
  ``apb_pslverr`` and no effect while the core is in reset.
- APB reset alone ends any access in progress. An access that had reached the
  core completes there once and its response is dropped. The scheduler keeps
  running.
- Full scan with 16 chains, none mixing clock domains and none ending on a
  synchronizer's first stage. There are no multicycle paths inside ``clk``.
- Clock gates are ASAP7 ICG cells (``ICGx2``) that synthesis puts on every
  register enable of eight bits or more. The layout flow ties their test enable
  to ``scan_en`` when it swaps in the scan flops. The RTL writes plain enables
  and instantiates no gate: in zero-delay simulation a register behind an
  RTL gate can take a value that a free-running register updated at the same
  edge, and a coverage-instrumented simulation of an earlier version lost
  enqueue words that the plain simulation kept.
- Mode ``func`` has ``scan_en`` and ``test_mode`` low. Mode ``shift`` has both high
  and both clocks at 10 ns from the tester.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Design
     - Bound
     - Measured by
   * - request to grant
     - 10 cycles
     - 13
     - ``request_grant_cycles``, uncontended worst case
   * - bank read to verdict applied
     - 7 cycles
     - 9
     - ``bank_round_trip_cycles``
   * - placements
     - one per two cycles, 425 M/s
     - 260 M/s needed
     - ``cycles_per_kplacement``, at most 2,000

The bank round trip is measured at the ports with ``LOOKAHEAD_OFF`` set. A single
backlogged flow of a one-row container is due once and then not due. Two
requests *s* cycles apart give a due grant and then an excess grant once the
first verdict is seen by the second read, and two due grants before that. The
smallest such *s* plus one is the round trip (6 + 1 = 7).

Floorplan
---------

We size the outline from 52% utilization of the L-shaped core, counting standard
cells and macros. The line framer and the OSU mapper occupy the upper-right
quarter of the bounding box, and the block wraps around their west and south
sides. The die is a polygon, so rows and the grid stop at the notch edges.

The first synthesis at 12 banks holds 9,392 um2 of standard cells beside
9,219 um2 of macros (12 x 702, 2 x 351 and 281 um2, Liberty areas), 18,611 um2
in all. At 52% that asks for an L core of 35,790 um2. A square die of 224.2 um
with a notch of 112.1 um and a core margin of 2.16 um gives a core L of
35,754 um2, so the outline is 224.2 x 224.2 um (50,266 um2 of bounding box)
and the synthesized utilization is 52.1%. Scan flops, the clock tree and hold
repair add about 8 points after synthesis.

- Four banks stand in each quadrant of the L, as two columns of two macros
  that face one channel with their pins. The north arm's columns hang from the
  top edge and the corner quadrant's stand on the south edge, both against the
  west edge, so that their channels open towards the band between them and the
  notch corner. The east arm's columns stand on the south edge against the
  east edge. The three groups are then about equally far from the notch
  corner, where the tournament sits.
- A channel is 50 um wide. Four banks' logic is about 3,000 um2 of cells
  after placement, which fills the 50 x 84 um channel to about 70% and spills
  out of its mouth toward the notch corner.
- The two calendar copies hang from the notch's south edge and face each other
  over the front end channel, which runs down from the notch corner under the
  request pins. The first copy backs onto the corner quadrant's inner column
  and the second onto the east arm's middle column. The group state sits
  under the first copy. Its pins stand three M4 tracks apart, each next to one
  of its M4 supply bars, so M5 is blocked along its pin edge and cells keep a
  4 um band clear in front of it, and the router takes those pins on M4.
- The mapper's pins run from the notch corner along the notch edges, grants on
  the west one and requests on the south one, over the front end channel. The
  enqueue pins sit at the middle of the west edge, between the north and corner
  columns. APB and test pins take the south end of the front end channel, and
  the scan pins pair up in the mouths of the two bank channels on the south
  edge.
- Each group's candidate and verdict stations are bound to a placement region
  about two thirds of the way from its candidate registers to the tournament,
  and the bus nets are routed on M5 to M7. The Nerja-EGS bus plan gives the
  regions, the layers and the routed result.
- Each bank macro is unrotated or mirrored, so that its M4 pins face its
  channel. Macros have a halo for pin access and taps, and sit flush with the
  core edge or at least 14 um from it. Gaps too narrow for useful rows are
  blocked. A macro that is not flush with a core edge stands with its pin
  column on the M5 tracks. Each macro's lowest pin ends 24 nm from the VSS bar
  in its corner, so at the south edge M5 is blocked over that corner and the
  pin is reached on M4 from the channel.
- Power uses M1 and M2 rails, M5 straps across the rows and over the macros' M4
  pins, M6 straps, M7 straps over the macro columns and in the east arm's
  channel to join M6 to M8, and a mesh on M8 and M9 with the block's supply
  pins on M9. Signals route on M2 to M7 and clocks on M4 to M7. M1 is left to
  the cells' pins, because router wire on M1 over a cell's contact breaks the
  deck's V0 width rule.
- The clock tree is built for the registers alone. Each SRAM then gets a leaf
  buffer of its own, a copy of the nearest register leaf's buffer on the same
  input net, so that it is clocked at the depth of the registers around it
  without loading their leaf.
- Hold is repaired with the drivers that sign-off assumes, since a driving
  cell that the constraints set holds its port for the whole session. The
  hand-off timing model is written without drivers, which makes the input
  paths faster, so ``make views`` reports its own worst hold at each corner.
  No input of it may ask the top level for hold margin.
- Static drop is held to 3% per rail, with 1.8 mW per 256x64, 1.0 mW per
  256x32 and 1.2 mW for the 128x64 added to the macros. These powers are
  assumed, because the SRAM models carry none, so the drop is an estimate.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Plan
   * - Cells
     - measured at about 4,700 per bank (879 flops, each with the inverter that a QN-only scan flop needs) and 3,300 for the rest, 59,790 in all at 12 banks
   * - Clock
     - 1,176 ps at SS 0.63 V 100 C with 5% OCV and 25 ps setup uncertainty; the SRAMs get a 10% derate because their views are typical only
   * - Worst stages
     - tournament stage 1, the bank merge (SRAM clock to output of 218 ps, 240 ps derated) and the bus runs of up to about 170 um
   * - Vt
     - LVT by default, SLVT at most 28% of cells

Release 1.1: the idle-fill counter
----------------------------------

Software that provisions a line needs the spare capacity of the line, the
positions that went out without a flow (425 M positions/s offered against
about 260 M needed by a full 400G server). Release 1.1 adds ``IDLE_FILLS``
(the Nerja-EGS interface specification, Idle fills), and adds it by a
functional ECO on the signed-off layout of release 1.0, because that layout's
outline, pins, macros, bus stations and clock tree are what the top level has
integrated. Release 1.0 lacks the register.

Function
~~~~~~~~

- ``u_grant_buf.idle_fill`` registers a transferred grant of kind 2 or 3 at the
  grant buffer. ``u_csr.idle_fill_seen`` registers it again in the register
  file, like the other counter flags, and ``u_csr.idle_fills`` counts it. A
  read takes the count at the edge that ends the access's decode, so it returns
  every grant transferred three edges before that or earlier.
- Core reset clears all three stages. The 48-cycle core reset flushes the
  pipeline, and APB reset does not reach it.
- The decode gets an entry at 0x0024, so the read data and the error flag
  change as well as the counter.

ECO method
~~~~~~~~~~

The release 1.0 RTL stays in ``rtl/``, which the lock holds. The RTL, model
and bench changes are patches in ``eco/eco1``, applied by make to a copy under
``build/eco1``, and the patched RTL goes through the same synthesis script.

- Start. ``make eco1_start`` checks that the rebuilt routed DEF of release 1.0
  has the SHA-256 recorded at release 1.0 (``eco/eco1/start.sha256``).
- Logic. The registers whose next state the patch changes are copied from the
  patched synthesis with their fan-in cones, which stop at registers, macros
  and ports (``eco/eco1/registers.txt``, ``scripts/eco_patch.py``). The list has
  67 registers: the 34 new flops, the 32 read data flops and the error flag.
  Equivalence decides it. The ECO netlist passes against the patched
  synthesis and the patched RTL, and fails on the error flag when that is left
  off the list. Cells left without loads are removed and listed.
- Placement. Each new cell goes to the free site nearest the placed cells that
  it connects to, with every start cell locked. A new register whose cone reads
  only start registers of its own unit sits beside them, so the event flop
  stands at the grant buffer. New cells keep 0.1 um off the clock's wires and
  vias on M1 and M2, whose pins would otherwise be shut in, and a filler comes
  out only where a new cell lands.
- Clock and scan. The new flops are scan flops. Each hangs on the nearest
  ungated leaf of the clk tree whose sinks arrive inside the registers' range
  at SS and that has fewer sinks than the largest ungated leaf (14). No clock
  buffer or gate is added, because the patched synthesis gates the counter no
  more than the five counters of release 1.0, whose core reset takes priority
  over the enable. The flops join the clk chain whose end lies nearest them,
  just ahead of its last flop, so the path from that flop to its scan_out
  port keeps the drivers that repair gave it, and no scan port is added.
- Routing. Only the nets that gained, lost or moved a pin are routed, in a copy
  of the layout where every other net is held as fixed special wiring, and
  their wires are spliced into the layout. A held signal net that shuts a new
  pin in or crowds the router's last violations is released and routed too.
  Clock nets are never released (run r20).
- Closure. Cells on failing setup paths are swapped to the SLVT cell of the
  same footprint and pins, which moves no wire. Fill, GDS and views follow.

Size and timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Registers copied
     - 67 (34 new, 33 changed)
   * - Cells added
     - 582 (548 cone cells and 34 flops), 66.8 um2
   * - Cells removed
     - 360 dead cells, 39.2 um2
   * - Nets rerouted
     - 1,283 touched and 157 released, out of 73,658
   * - Event path
     - one stage of 48 um from ``u_grant_buf.idle_fill`` (113.9, 101.5 um) to ``u_csr.idle_fill_seen`` (111.9, 55.1 um), 850.6 ps of setup slack at SS
   * - Counter
     - 32-bit increment, the carry chain of OR gates: +5.0 ps for the block after routing, then 22 SLVT swaps on it, +187.7 ps on the counter and +41.8 ps for the block
   * - Clock
     - 34 flops on 8 ungated leaves, none above 14 sinks
   * - Scan
     - 34 flops ahead of the last flop of the chain of ``scan_out[1]``

The event path has one stage for the run from the grant buffer to the
register strip. Of the 1,176 ps period, 25 ps of uncertainty and about 25 ps
of setup leave some 1,100 ps for the event flop's clock to output (about
140 ps at SS) and the wire, and a 48 um run on M2 to M4 takes well under
100 ps, so the stage needs no repeater. The counter's increment is the longer
path, with about 1,100 ps of logic before the swaps.

The slacks are the flow's, at SS with 5% OCV and 25 ps of setup uncertainty.
Sign-off's figures for both levels are in the run record of release 1.1.

Release 1.2: the clock's spacing
--------------------------------

ECO 1 routed its nets in a copy of the layout where every other net was held
as special wiring, which carries no non-default rule. Its wires could pass the
clock trunks at the default spacing where the clock's rule (``CTS_NDR_0``,
twice the default spacing) keeps more. That is legal for the deck, but the
trunks' capacitance rose by 3% to 13% and every register's clock came 1 to
7 ps later at SS (run r22). Release 1.2 repairs the spacing by a metal-only
ECO on the routed layout of release 1.1. No cell is added, removed, moved or
resized, so the function is that of release 1.1.

Clock set and measure
~~~~~~~~~~~~~~~~~~~~~

- The clock set is the 22 nets that carry the rule in the routed DEF: the clk
  tree from the port to the eleven trunks that feed the leaf buffers and clock
  gates, the output of one clock gate, and the pclk root. Every trunk whose
  capacitance rose in release 1.1 is among them. Nets below the gates and the
  leaves carry no rule, and their spacing in release 1.0 was the layers'
  default, which they keep.
- The measure (``scripts/clock_spacing.py``) lists every wire, wire end, via
  and patch of a net outside the set on M1 to M7, leaf clock nets included,
  that comes closer to a clock-set shape of its layer than the rule's spacing
  (36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7). Shapes that
  the clock draws with ``TAPER`` keep the default rule and are left out. It
  finds nothing on release 1.0 and 113 shapes of 49 nets on release 1.1, all
  of them nets that ECO 1 routed.

Repair
~~~~~~

- Start. ``make eco2_start`` checks the rebuilt routed DEF of release 1.1
  against the SHA-256 in ``eco/eco2/start.sha256``. The RTL patch of release
  1.1 is locked with ``rtl/``.
- Wires. The found nets are routed again in the held copy. There the clock
  set has no wires of its own; its wires, vias and cuts are blockages, each
  grown by the rule's spacing less the default one and given the default
  width, so that the router keeps the rule's spacing to the clock and only
  the default spacing to other metal. Where a grown box would take the access
  of a pin to be routed, or meets a port's pin, the shape is blocked as drawn
  and the spot listed. Released held nets are routed under the same
  blockages. Only the nets' new wiring is spliced into release 1.1, so no
  blockage reaches the released DEF.
- Checks. The spliced layout has no router or antenna violation, the measure
  finds nothing on it, and ``make eco2_wires_check`` finds no net rewired
  outside the 114 listed and no change of supply wiring. A timing, slew or
  antenna miss would be mended by wiring alone, and none arose.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Nets rerouted
     - none
     - 49 found and 65 released
   * - The six trunks that rose in release 1.1, against release 1.0
     - +2.3% to +12.9%
     - -0.7% to +3.7%
   * - Registers off the loaded leaves within 1 ps of release 1.0
     - none of 12,283
     - 3,434 of 12,283
   * - Latest register at SS
     - 313.3 ps
     - 311.4 ps
   * - Skew over all registers
     - 40.3 ps
     - 39.2 ps (38.7 expected)

The repair gives back what the rule covers, but most registers stay more than
1 ps later than in release 1.0. The port net ``clk`` and the gated trunks and
leaves carry new neighbours beyond the rule's spacing or at the default
spacing that they always had. Three wider repairs (ECO 1's nets kept from every
clock net, or at twice the rule's spacing) either did not route, or moved
thousands of release 1.0 wires and left the clock further from release 1.0
(run r22). Release 1.2 keeps the rule's repair.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is a faster grade of release 1.2 for a chip whose line side runs
the core clock at 1.000 ns. It keeps the function and the cycle behaviour of
release 1.2, the outline, the pins and their order, and the supply pins on
M9, so the top level takes it without moving anything in its floorplan. One
placement every two cycles is 500 M positions per second. Its netlist and its
layout inside the outline are new.

Release 2.1 is the same grade with three RTL mends, whose faults the release
notes list as errata of releases 1.0 to 2.0, laid out again. What follows
holds for both, and the clock tree is release 2.1's.

Constraints
~~~~~~~~~~~

- Each grade's period and port budgets stand in one file, ``grade_850.sdc``
  for releases 1.0 to 1.2 and ``grade_1ghz.sdc`` for release 2.0, sourced by
  the mode files of the grade. The other files stay arranged by clock and
  interface and serve both grades. ``make sdc_text`` writes each mode's
  constraints back through the timer and checks that the released levels
  state what they stated in release 1.2.
- The port budgets stay the sheet's 420 ps (mapper), 590 ps (enqueue) and
  4.5 ns (APB), because they stand for the neighbours' launch and the top
  level's wire. Behind an enqueue port that leaves 385 ps of the 1,000 ps.
  The uncertainty (25 ps setup, 8 ps hold) and the derates are those of
  release 1.2.

RTL
~~~

The grade's sources are release 1.2's with the patches in ``grade/``,
applied by make to a copy after ECO 1's: ``enq_stage.patch`` and
``rtl.patch`` (below) and, in release 2.1, ``verdict_reset.patch`` (the
release notes' errata). ``rtl/`` and ``eco/eco1/`` stay as they are.

- Enqueue stage (``grade/enq_stage.patch``). The enqueue input path missed by
  60 to 82 ps after layout with 438 ps of cells behind the port (run r25), so
  the port now feeds a register stage alone, and the word is decoded one edge
  later. The skid buffer gains a third place, and ``enq_ready`` counts the
  word in the stage, so that a steady flow of one word per cycle keeps it
  high and no accepted word is lost. The ``drained`` flags are taken from the
  present state, one edge later than before, and stay low while a word may
  cross the port or wait in the stage. The interface leaves the edge at which
  a bank applies a word free, so the interface specification does not change.
- Answer in reset (``grade/rtl.patch``). At 1 GHz the bench's ``core_reset``
  run found a ``GROUP_CFG`` write that took effect while its access ended
  with ``apb_pslverr``. The core had written the word and raised its
  acknowledge for one ``clk`` cycle before the core reset cleared it, between
  two ``pclk`` edges, and the bridge then ended the access on the reset flag.
  The window exists at 850 MHz too, at offsets that the bench does not try.
  Now only the core ends a launched access: in reset it acknowledges a
  pending request and holds the acknowledge until the request falls, with an
  error exactly when the access had no effect. The group state and the
  calendar make no access while in reset, so the core knows which writes
  happened. Outside reset every access behaves as before.

Layout
~~~~~~

- Floorplan. The grade starts from release 1.2's floorplan. At 1,000 ps the
  synthesized netlist filled the corner quadrant to 60.4% at placement, and
  threshold swaps ahead of upsizing left it at 60.5%, so the group state moves
  under the second calendar copy, mirrored, with its pins on the same channel.
  The corner falls to 58.7% (run r25, ``make grade_layout_check``).
- Threshold swaps come first in the setup repair at placement. SLVT is used
  where synthesis and the repairs find that it pays.
- Power grid. The SRAM powers of the sheet, taken at 850 MHz, are scaled by
  1,000/850 and rounded up (2.12, 1.18 and 1.42 mW). A second set of M8
  straps between the others halves the current of each M8 feed into the M7
  straps, so that the grade's own drop cases stay at or under release 1.2's
  1.96% on ``VDD`` and 2.23% on ``VSS``. M9 and the supply pins do not move.
  Clock leaf buffers gather at the macros' pin edges, where a row end can lie
  up to a pitch past the last M5 pair, so every row end beside a macro that
  no pair covers within 1 um gets a pair 0.3 um inside it (1.90% on ``VDD``
  with the cells doubled, against 2.17% without, run r31).
- Clock. The tree is built anew with the clock rule of release 1.0. With the
  builder's own trunk it comes out deeper than release 1.2's and 20 to 26 ps
  later, which would break the top level's balance. Its root buffer is a
  BUFx24 and its trunk runs on BUFx12f, which makes it shallower and about
  11 ps early at SS, and one BUFx12f between the ``clk`` port and the root
  delays the whole tree by one stage. The mean ``clk`` insertion is then
  within 10 ps of release 1.2's at SS, TT and FF (``make
  grade_clock_insertion``).
- Buses. The bus plan is derived again for the 1,000 ps stage in the bus plan
  document, which gives the grade's own tables.

Release 3.0: the sixteen-bank derivative
----------------------------------------

The derivative is the block of release 2.1 at ``NUM_BANKS`` = 16, the top of
the sheet's accepted range, for a chip that needs the sheet's full 4,096 flows
per line. It runs the core clock at 850 MHz against every target of the
hand-off sheet, in an L outline of its own, as level ``nerja_egs_16b``. A
window is 16 flows wide, and the block holds 19 macros: sixteen bank SRAMs
(256x64), the two calendar copies (256x32) and the group state (128x64
register file).

Sources
~~~~~~~

The derivative's sources are release 2.1's (release 1.2's with the grade's
patches) with one patch in ``derivative/``, which sets the default of
``NUM_BANKS`` in the top to 16, applied by make to a copy. No other RTL change
was needed: the block keeps release 2.1's cycle behaviour at every point that
the interface specification fixes (grant 10 cycles after its request,
``map_req_ready`` low in the next cycle, the round trip of 7, the one-cycle
due-time update and its forwarding, the register accesses). Its flow ids are
dense from 0 to 4,095; the interface specification gives the derivative's
registers, booking rule and pins in a section of its own.

Sizes
~~~~~

The first synthesis at 1,176.5 ps gave 79,050 cells, 16,280 registers and
1,180 clock gates: 12,409.7 um2 of standard cells and 11,970.7 um2 of macros,
24,380.4 um2 in all (run r28). That is within 1.2% of the plan's estimate of
about 80,000 cells, so the planned size stands. A bank is 1,388.5 um2 at
synthesis, 702.2 of macro and 686.3 of cells; the central logic is 2,164 um2,
984 of it macros.

Outline
~~~~~~~

At 52% of the core L the synthesis asks for 46,885 um2 of core. A square die of
255.8 um with a notch of 127.9 um for the framer and mapper and a core margin
of 2.16 um gives a core L of 46,842 um2 after snapping to rows and sites, so
the synthesized utilization is 52.05%. The die area, as the command reports
it, is 65,433.6 um2.

Floorplan
~~~~~~~~~

The floorplan is designed from the data flow. Every bank sends its candidates
to the tournament at the notch corner and takes the verdicts back, so the
central logic (both calendar copies, the group state, the front end, the
tournament and the grant buffer) stands in the corner quadrant, at the notch
corner beside the mapper pins, and the banks are split over the three parts
of the L so that their distances to it stay even.

- Split. Six banks stand in the north arm, four in the corner quadrant and six
  in the east arm. Two trial placements gave quadrant tables of 57.0%, 56.5%
  and 58.1%, and 57.3%, 56.2% and 57.7% (run r28). The mean over the L is
  57.0%, so no split puts every quadrant under it; the second trial takes the
  widest quadrant 0.7 points over the mean, and the outline was frozen on it.
  On the routed layout the quadrants stand at 57.2%, 56.2% and 57.6%
  (``make d16_layout_check``).
- North arm. Two columns of three banks hang from the top edge with their
  pins east. The west column's logic fills a 45 um channel sized for three
  banks' cells, and the inner column's the band along the notch's west edge;
  both open towards the notch corner.
- Corner quadrant. Two columns of two banks stand on the south edge and face
  one 50 um channel, as in release 1.2. The calendar copies stand at the notch
  corner under the north arm's lowest banks and face each other over the front
  end channel; the first backs onto the inner bank column, with the group
  state under it.
- East arm. It is too low for three banks a column, so it holds three columns
  of two on the south edge: the east pair faces one 50 um channel, and the
  inner column backs onto the middle one and faces the central logic.
- Pins. The mapper's pins run along the notch edges in release 1.2's order,
  grants on the west one and requests on the south one. The enqueue pins
  stand in the gap between the west edge's columns, as near the middle of the
  edge as the north arm's lowest bank allows, and the APB and test pins by the
  south edge between the calendar column and the east arm.
- Macros face channels of 14 um or more with their pins and keep a 2 um
  halo, and gaps too narrow for useful rows are blocked, as in release 1.2.

Buses
~~~~~

Sixteen candidate and sixteen verdict buses each keep one station, because the
grant at 10 cycles and the round trip of 7 fix the count. The stations of each
group (north six, corner four, east six) are bound to one region about two
thirds of the way from the group's candidate registers to the tournament, and
the long runs go on M5 to M7. On the routed layout the worst stage is bank
8's candidate stage at +130.4 ps, and every bus has at least 98.6% of its
long runs on M5 to M7 (``make d16_bus_plan``). The Nerja-EGS bus plan gives
the derivation and the tables.

Power grid
~~~~~~~~~~

The derivative keeps release 1.2's grid: M1 and M2 rails, M5 and M6 straps at
5.4 um, a pair of M7 straps over each macro column and between the east arm's
columns, placed from the macros' positions, and a mesh of M8 and M9 at 20 um
with the supply pins on M9. The sheet's SRAM powers give 32.0 mW for
19 macros (16 x 1.8, 2 x 1.0 and 1.2 mW) against 24.8 mW for release 1.2's 15,
but over a die 1.30 times larger, and the M7 straps follow the new floorplan's
macro columns. The pitches hold the block's own drop cases at
or under release 1.2's shares of the 3% limit, 1.96% on ``VDD`` at the slow
corner and 2.23% on ``VSS`` with the cells at twice the workload's power, so
the derivative's top level gives the block the same share: 1.86% on ``VDD``
and 2.07% on ``VSS`` at worst (both SS 0.63 V, run r31) by ``make
d16_ir_budget``. The SRAM powers are assumed, so the drop is an estimate.

Clock and scan
~~~~~~~~~~~~~~

The tree is built with the clock rule of release 1.0, and each SRAM gets a
leaf buffer of its own. Over all 16,189 ``clk`` registers the arrivals spread
by 37.9 ps at SS, within 5% of the period (58.8 ps), and the 20 macro clock
pins' by 23.9 ps (``make d16_clock_report``). The mean ``clk`` insertion is 292.1,
214.8 and 170.5 ps at SS, TT and FF by the clock report; the integration
notes give the views' figures, against which the top level balances. Sixteen
scan chains hold 16,280 flops, one clock each, and shift end to end
(``make d16_scan_check``). The route stage repairs hold first with ideal
inputs, as the hand-off views are written, and then with the sheet's
drivers, so that the views ask the top level for no hold margin (+9.2 ps at
FF, run r31).

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen as it stands at commit 3cdfa35: release 2.1's
sources, which are release 2.0's with the grade's three RTL mends, with
``derivative/num_banks.patch``. The mends came from failing cases and leave
the outline, whose die area is 65,433.6 um2 as the command reports it, and
the placement stays inside the quadrant bound (north 57.7%, corner 55.4%,
east 57.7%). Any later RTL change needs a reason from a report, a review or
a failing run, goes into ``derivative/`` or ``grade/`` as a patch, and
unfreezes the outline.
