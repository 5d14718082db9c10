Nerja-EGS interface specification
=================================

This is what the mapper, the buffer manager and software see of the block. The
rules behind it are in the Nerja-EGS specification. A flow id is
``{row[7:0], index[3:0]}`` with an index of 0 to 11, which gives 3,072 flows in
12 banks.

This is release 1.1, which adds the ``IDLE_FILLS`` register by a functional
ECO on the layout of release 1.0. Release 1.0 lacks it and is otherwise the
same: there 0x0024 is unmapped, so an access to it ends with ``apb_pslverr``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, core reset (active low)
   * - ``map_req_valid``, ``map_req_ready``
     - in, out
     - 1
     - clk
     - position request handshake
   * - ``map_req_data``
     - in
     - 24
     - clk
     - ``{req_pos[15:0], req_slot[7:0]}``
   * - ``map_grant_valid``, ``map_grant_ready``
     - out, in
     - 1
     - clk
     - grant handshake
   * - ``map_grant_data``
     - out
     - 20
     - clk
     - ``{kind[1:0], flow[11:0], req_pos[5:0]}``
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1
     - clk
     - enqueue handshake
   * - ``enq_data``
     - in
     - 16
     - clk
     - ``{count[3:0], flow[11:0]}``, a count of 0 means 16 frames
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock, APB reset (active low)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3
   * - ``apb_paddr``
     - in
     - 16
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB3
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB3
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains (``scan_out`` is 0 until the chains are stitched)

All handshakes transfer when valid and ready are high at a rising edge of
``clk``. Valid and its data must stay stable until the transfer.

Requests and grants
-------------------

- ``map_req_ready`` is low in reset, in the cycle after every accepted request,
  and while the grant FIFO (eight grants) could not hold the grants in flight.
- Every accepted request gives exactly one grant, and grants leave in request
  order. Without back-pressure on ``map_grant_ready`` the grant is valid 10 cycles
  after the request was taken. After a stall, each grant waiting in the FIFO is
  valid from the edge that transfers the one before it.
- ``req_pos`` must advance by one per request. A break is counted in
  ``POS_BREAKS``; the grant is given as usual. ``req_pos[5:0]`` comes back in the
  grant.

.. list-table::
   :header-rows: 1

   * - kind
     - Name
     - flow
   * - 0
     - ``due``: a flow whose due time has come
     - winner
   * - 1
     - ``excess``: no flow was due, the backlogged flow with the most slack
     - winner
   * - 2
     - ``idle``: no backlogged flow in the window
     - 0
   * - 3
     - ``idle_disabled``: calendar entry invalid, container disabled, or block disabled
     - 0

The choice of flow and kind follows the Nerja-EGS specification (Credit rules,
Tournament) and the reference model. Each placement sees every earlier
placement, so for the same requests and flow words the grants do not depend on
request spacing, unless ``LOOKAHEAD_OFF`` is set.

Enqueue
-------

A word adds ``count`` frames to the flow's depth. A word that would take the
depth above 16,383 leaves it at 16,383. Such a saturation sets the flow's
``overflow`` flag and is counted in ``DEPTH_OVERFLOWS``. Words for one flow
that meet in a bank's queue are merged and applied as one, so they count once.
A word for an invalid flow id (index 12 to 15) is
accepted, dropped and counted in ``INVALID_ENQUEUES``. The buffer manager
numbers flows as ``{row, index}``, never as 0 to 3,071 (Nerja-EGS
specification, Flows, banks and containers).

``enq_ready`` is low in reset, while the block is disabled, while an APB access
to a flow word is pending, and while the skid buffer is full because the bank
of its head word has four queued words that it has not yet applied. A bank
applies its words at free port edges. A bank that keeps a full queue withholds
its candidates until it has room, so the wait is short. Words for one flow are
applied in the order they were accepted.

Registers
---------

Registers are 32 bits wide at word addresses. Bits that the table does not
name read 0, and writes to them are ignored. An access to an unmapped address
ends with ``apb_pslverr``. While the core is in reset, every access ends with
``apb_pslverr`` and has no effect. An access holds ``apb_pready`` low until the
core has performed it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [1] ``LOOKAHEAD_OFF``; 0 after core reset
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] active calendar copy, [1] swap pending, [2] swap done (set when a swap takes effect, cleared by the next swap request); 0 after core reset
   * - 0x0008
     - ``SWAP``
     - WO
     - writing 1 to [0] requests a calendar swap
   * - 0x0010
     - ``POS_BREAKS``
     - RO
     - [15:0] count, saturating
   * - 0x0014
     - ``DEPTH_UNDERFLOWS``
     - RO
     - [15:0] count, saturating
   * - 0x0018
     - ``DEPTH_OVERFLOWS``
     - RO
     - [15:0] count, saturating
   * - 0x001C
     - ``INVALID_PERIODS``
     - RO
     - [15:0] count, saturating
   * - 0x0020
     - ``INVALID_ENQUEUES``
     - RO
     - [15:0] count, saturating
   * - 0x0024
     - ``IDLE_FILLS``
     - RO
     - [31:0] count of transferred grants of kind 2 or 3, wrapping at 2^32 (release 1.1)
   * - 0x0040
     - ``FLOW_ID``
     - RW
     - [11:0] flow id ``{row, index}`` for ``FLOW_CMD``
   * - 0x0044
     - ``FLOW_CMD``
     - WO
     - 1: read the flow word, 2: masked write; the access completes when the bank has done it, and ends with ``apb_pslverr`` and no effect for any other value and for an invalid id (index 12 to 15)
   * - 0x0048, 0x004C
     - ``FLOW_WDATA_LO``, ``_HI``
     - RW
     - write data, bits 31:0 and 63:32
   * - 0x0050, 0x0054
     - ``FLOW_WMASK_LO``, ``_HI``
     - RW
     - write mask, a 1 writes the bit
   * - 0x0058, 0x005C
     - ``FLOW_RDATA_LO``, ``_HI``
     - RO
     - word of the last read
   * - 0x0400 + 4c
     - ``GROUP_CFG[c]``
     - RW
     - [7:0] base, [15:8] rows minus 1, [16] enable
   * - 0x0600 + 4c
     - ``GROUP_STATE[c]``
     - RW
     - [7:0] pointer, [11:8] rotation, [31:16] position count; written only while the container is disabled
   * - 0x1000 + 4s
     - ``CAL0[s]``
     - RW
     - calendar copy 0, slot s: [31] valid, [6:0] container
   * - 0x1400 + 4s
     - ``CAL1[s]``
     - RW
     - calendar copy 1, slot s

The counters count from 0 after core reset. A write to a read-only register
ends without ``apb_pslverr`` and has no effect, and a read of ``SWAP`` or
``FLOW_CMD`` returns 0. The SRAMs are not cleared by any
reset: software writes every calendar slot, container and flow word it uses.

Idle fills
----------

``IDLE_FILLS`` counts the positions that went out without a flow, which is the
spare capacity of the line. A grant counts at the rising edge of ``clk`` at
which ``map_grant_valid`` and ``map_grant_ready`` are both high and its kind is
2 or 3. Kind 3 is counted too, because software leaves calendar slots invalid
for capacity that it has not provisioned. A grant held by ``map_grant_ready``
counts once, at the edge that transfers it. At most one grant transfers per
cycle, so the count grows by one per cycle at most, and at 425 M positions/s it
wraps after 10.1 s at the earliest.

- Core reset clears the count. APB reset alone leaves it counting.
- A read performed at core edge t returns every counted grant transferred at
  or before edge t - 3, and none transferred later. The core edge of a read is
  the one at which the register file takes the read data, and all 32 bits are
  taken at that edge, so a read is never torn.
- A read or write of ``IDLE_FILLS`` ends without ``apb_pslverr``, outside core
  reset. A write has no effect.

The lag of three edges is the event register at the grant buffer, one stage
toward the register file and the counter itself.

The ``GROUP_STATE`` rotation is 4 bits wide. A write of 12 to 15 is accepted
without ``apb_pslverr`` and reads back as written until the container's next
placement. That placement takes it as 0, so the window starts at bank 0, and
writes back a rotation in range with the pointer and count.

Where requests meet
-------------------

Flow word. The scheduler's read, a verdict, an enqueue and an APB access can
meet on one flow word.

- Each placement sees the verdicts of every earlier placement, with one
  exception. A placement that reads a ``due`` written after an earlier due
  grant of the flow was examined, and before that grant's verdict, applies
  the credit rules to the written ``due`` and then adds the grant's period.
- An enqueue counts from the edge at which its bank applies it. A placement
  whose bank read follows that edge sees the frames. The exact edge depends on
  port traffic, so a test may only rely on it after the bank's queue has
  drained.
- An APB access to a flow word completes after every earlier enqueue word for
  a flow of its bank, and ``enq_ready`` stays low while it is pending, so a depth write
  never lands before an earlier enqueue of the same flow.
- A masked write takes effect at one edge. Placements whose bank read follows
  it see the new word; verdicts of earlier placements are applied to the new
  word.
- Software writes ``depth`` only while the flow is disabled. Otherwise a grant in
  flight counts against the new depth (and is counted as an underflow if the
  depth was 0).
- A write that sets ``enable`` from 0 to 1 also sets ``empty``. Software sets
  ``empty`` only in a write that enables the flow.

Container word. The scheduler's update and an APB write of ``GROUP_CFG`` write
disjoint bits, so neither is lost. No reset clears the group state, so software
writes ``GROUP_STATE`` of every container it uses before it enables the
container. The scheduler never places a disabled container, so such a write
meets no update. A new configuration takes effect at the next
placement of that container whose group-state read follows the write. The
order between a write and a placement in flight is free. A ``GROUP_CFG`` write
that moves a row to another container is made while the row's flows are
disabled (Nerja-EGS specification, Flows, banks and containers).

Calendar.

- While the block is enabled, a write to the active copy ends with
  ``apb_pslverr`` and no effect. Writes to the standby copy take effect at once.
- While the block is disabled, a write to either copy writes both.
- A swap requested while enabled takes effect at the next request for slot 0,
  so a calendar cycle never mixes tables. ``STATUS`` shows it pending and then
  done. A swap requested while disabled, or still pending when the block is
  disabled, takes effect at once.
- Reads of either copy are always allowed. The order between a read and a
  request in flight is free.

Registers and resets.

- ``CTRL.ENABLE`` set to 0 makes every later request an ``idle_disabled`` grant
  and holds ``enq_ready`` low. Placements already past P0 complete as usual.
- The APB side stays in reset until the third rising edge of ``pclk`` after
  ``presetn`` rises, because no port accepts a transfer while the logic behind
  it is in reset. An access whose access phase begins before that edge is held,
  with ``apb_pready`` low and nothing passed to the core, and starts at the next
  rising edge.
- An access in the first ``pclk`` cycle after the APB side leaves reset is
  handled as in any other cycle. So are the first request and enqueue in the
  first ``clk`` cycle after core reset: the request is answered with
  ``idle_disabled`` and the enqueue waits for enable.

Sixteen-bank derivative
-----------------------

The sixteen-bank derivative (release 3.0, level ``nerja_egs_16b``) is the
block of release 2.1 with ``NUM_BANKS`` set to 16, closed at 850 MHz in an L
outline of its own. A window is 16 flows wide, and the block holds 4,096 flows
and 19 macros (16 x fakeram_256x64, 2 x fakeram7_256x32, 1 x
fakeregfile_128x64). The rest of this document holds for it, except for what
this section gives.

A flow id is still ``{row[7:0], index[3:0]}`` and its bank is
``(index + row) mod 16``. Every index from 0 to 15 is valid, so the ids run
densely from 0 to 4,095, and the buffer manager may number flows 0 to 4,095,
which is the same as ``{row, index}``. No invalid id exists, and the two cases
that were invalid at 12 banks become ordinary ones:

- An enqueue word with an index of 12 to 15 is taken and applied to its flow
  like any other.
- A ``FLOW_CMD`` access to such a flow is performed by its bank and completes
  without ``apb_pslverr``.

The flow fields of ``map_grant_data`` and ``enq_data`` keep their 12 bits and
carry indexes 12 to 15 as well. No register moves or changes width. The fields
below keep their bits, and their range or meaning follows ``NUM_BANKS``.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Field
     - Bits
     - 12 banks
     - 16 banks
   * - ``FLOW_ID``
     - 0x0040
     - index of the flow id
     - [3:0]
     - 0 to 11 valid, 12 to 15 invalid
     - 0 to 15, all valid
   * - ``FLOW_CMD``
     - 0x0044
     - command
     - [1:0]
     - ends with ``apb_pslverr`` and no effect for an index of 12 to 15
     - performed for every flow id
   * - ``INVALID_ENQUEUES``
     - 0x0020
     - count
     - [15:0]
     - enqueue words with an index of 12 to 15, saturating
     - reads 0, because no word is invalid, so it never counts
   * - ``GROUP_STATE[c]``
     - 0x0600 + 4c
     - rotation
     - [11:8]
     - 0 to 11 used, wrapping from 11 to 0. A write of 12 to 15 is accepted and reads back as written, and the next placement takes it as 0
     - 0 to 15 accepted and used as written, wrapping from 15 to 0
   * - ``DEPTH_OVERFLOWS``
     - 0x0018
     - count
     - [15:0]
     - one per saturating application of a bank's queue entry, so at most 12 added per cycle
     - one per saturating application of a bank's queue entry, so at most 16 added per cycle

A row holds one flow per bank, so a row can now hold 16 of a container's
flows and a container of *N* flows needs at least ``ceil(N/16)`` rows. The
booking rule itself does not change (Nerja-EGS specification, Flows, banks and
containers). No row may be booked above ``1/R`` of the container's rate, so
*N* equal flows in *R* rows can be booked at most ``N / (R * ceil(N/R))`` of
it. For example, 13 equal flows at 95% need two rows at 12 banks, where the
bound is 13/14 = 92.9%. At 16 banks they fit one row, whose bound is 13/13, so
95% is allowed. Seventeen equal flows need two rows (9 and 8) and can be
booked at most 17/18 = 94.4%. At 95% the row of 9 would ask for 50.3% of the
positions against its share of 50%.

The cycle behaviour is that of release 2.1 and does not depend on the bank
count:

- A grant is valid 10 cycles after its request was taken, and
  ``map_req_ready`` is low in the cycle after every accepted request (Requests
  and grants).
- The bank round trip from read to verdict applied is 7 cycles. A verdict
  updates the due time at one edge, and a read that merges at that edge sees
  the update, so forwarding takes one cycle (Nerja-EGS specification, Placement
  pipeline and Bank rules).
- Register and flow word accesses behave as in Registers and Where requests
  meet.
- An enqueue word is taken into a register stage behind the port and decoded
  one edge later, as in release 2.0 (Nerja-EGS specification, Release 2.0: the
  1 GHz grade). It counts from the edge at which its bank applies it (Where
  requests meet).

Pin order
~~~~~~~~~

The derivative has the ports of the 12-bank block with the same names, on
the same sides: the mapper ports on the notch edges, enqueue on the west
edge, APB, test and scan on the south edge, and the supplies on M9. The
mapper pins keep the order of release 1.2 on the notch edges. The outline is
the derivative's own, so the positions are not those of the 12-bank block.
The tables below are generated from the derivative's routed layout by ``make
d16_pin_doc`` and checked by ``make d16_pin_order``.

.. begin generated pin order (sixteen-bank derivative)

Notch west edge
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``clk``
     - M4
     - 128.892
     - 128.892
   * - ``rst_n``
     - M4
     - 129.900
     - 129.900
   * - ``map_grant_valid``
     - M4
     - 131.868
     - 131.868
   * - ``map_grant_ready``
     - M4
     - 132.252
     - 132.252
   * - ``map_grant_data[0]`` to ``[19]``
     - M4
     - 132.636
     - 139.932

Notch south edge
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``map_req_valid``
     - M5
     - 129.900
     - 129.900
   * - ``map_req_ready``
     - M5
     - 130.284
     - 130.284
   * - ``map_req_data[0]`` to ``[23]``
     - M5
     - 130.668
     - 139.500

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``enq_valid``
     - M4
     - 113.100
     - 113.100
   * - ``enq_ready``
     - M4
     - 113.484
     - 113.484
   * - ``enq_data[0]`` to ``[15]``
     - M4
     - 113.868
     - 119.628

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``scan_in[0]``
     - M5
     - 21.804
     - 21.804
   * - ``scan_out[0]``
     - M5
     - 22.188
     - 22.188
   * - ``scan_in[1]``
     - M5
     - 28.044
     - 28.044
   * - ``scan_out[1]``
     - M5
     - 28.428
     - 28.428
   * - ``scan_in[2]``
     - M5
     - 34.284
     - 34.284
   * - ``scan_out[2]``
     - M5
     - 34.668
     - 34.668
   * - ``scan_in[3]``
     - M5
     - 40.524
     - 40.524
   * - ``scan_out[3]``
     - M5
     - 40.908
     - 40.908
   * - ``scan_in[4]``
     - M5
     - 46.812
     - 46.812
   * - ``scan_out[4]``
     - M5
     - 47.196
     - 47.196
   * - ``scan_in[5]``
     - M5
     - 53.052
     - 53.052
   * - ``scan_out[5]``
     - M5
     - 53.436
     - 53.436
   * - ``scan_in[6]``
     - M5
     - 59.292
     - 59.292
   * - ``scan_out[6]``
     - M5
     - 59.676
     - 59.676
   * - ``scan_in[7]``
     - M5
     - 65.532
     - 65.532
   * - ``scan_out[7]``
     - M5
     - 65.916
     - 65.916
   * - ``pclk``
     - M5
     - 95.532
     - 95.532
   * - ``presetn``
     - M5
     - 95.916
     - 95.916
   * - ``apb_psel``
     - M5
     - 96.300
     - 96.300
   * - ``apb_penable``
     - M5
     - 96.684
     - 96.684
   * - ``apb_pwrite``
     - M5
     - 97.068
     - 97.068
   * - ``apb_paddr[0]`` to ``[15]``
     - M5
     - 97.452
     - 103.212
   * - ``apb_pwdata[0]`` to ``[31]``
     - M5
     - 103.596
     - 115.500
   * - ``apb_prdata[0]`` to ``[31]``
     - M5
     - 115.884
     - 127.788
   * - ``apb_pready``
     - M5
     - 128.172
     - 128.172
   * - ``apb_pslverr``
     - M5
     - 128.556
     - 128.556
   * - ``scan_en``
     - M5
     - 128.940
     - 128.940
   * - ``test_mode``
     - M5
     - 129.324
     - 129.324
   * - ``scan_in[8]``
     - M5
     - 189.804
     - 189.804
   * - ``scan_out[8]``
     - M5
     - 190.188
     - 190.188
   * - ``scan_in[9]``
     - M5
     - 196.092
     - 196.092
   * - ``scan_out[9]``
     - M5
     - 196.476
     - 196.476
   * - ``scan_in[10]``
     - M5
     - 202.332
     - 202.332
   * - ``scan_out[10]``
     - M5
     - 202.716
     - 202.716
   * - ``scan_in[11]``
     - M5
     - 208.572
     - 208.572
   * - ``scan_out[11]``
     - M5
     - 208.956
     - 208.956
   * - ``scan_in[12]``
     - M5
     - 214.812
     - 214.812
   * - ``scan_out[12]``
     - M5
     - 215.196
     - 215.196
   * - ``scan_in[13]``
     - M5
     - 221.100
     - 221.100
   * - ``scan_out[13]``
     - M5
     - 221.484
     - 221.484
   * - ``scan_in[14]``
     - M5
     - 227.340
     - 227.340
   * - ``scan_out[14]``
     - M5
     - 227.724
     - 227.724
   * - ``scan_in[15]``
     - M5
     - 233.580
     - 233.580
   * - ``scan_out[15]``
     - M5
     - 233.964
     - 233.964

.. end generated pin order (sixteen-bank derivative)

Pin order
---------

The mapper's ports sit on the two notch edges, grants and the clock on the
notch's west edge and requests on its south edge, each group in bit order
starting at the notch corner. Enqueue ports are on the west edge, and APB,
test and scan ports on the south edge. Every pin is 24 nm wide and 0.6 um
deep, on M4 on the vertical edges and on M5 on the horizontal ones. The
tables give each run of ports with the positions of its first and last pin
along the edge, in um from the die's origin. They are generated from the
routed layout by ``make pin_doc`` and checked by ``make pin_order``.

.. begin generated pin order

Notch west edge
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``clk``
     - M4
     - 113.100
     - 113.100
   * - ``rst_n``
     - M4
     - 114.060
     - 114.060
   * - ``map_grant_valid``
     - M4
     - 116.076
     - 116.076
   * - ``map_grant_ready``
     - M4
     - 116.460
     - 116.460
   * - ``map_grant_data[0]`` to ``[19]``
     - M4
     - 116.844
     - 124.140

Notch south edge
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``map_req_valid``
     - M5
     - 114.060
     - 114.060
   * - ``map_req_ready``
     - M5
     - 114.444
     - 114.444
   * - ``map_req_data[0]`` to ``[23]``
     - M5
     - 114.828
     - 123.660

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``enq_valid``
     - M4
     - 108.588
     - 108.588
   * - ``enq_ready``
     - M4
     - 108.972
     - 108.972
   * - ``enq_data[0]`` to ``[15]``
     - M4
     - 109.356
     - 115.116

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Layer
     - From (um)
     - To (um)
   * - ``scan_in[0]``
     - M5
     - 21.804
     - 21.804
   * - ``scan_out[0]``
     - M5
     - 22.188
     - 22.188
   * - ``scan_in[1]``
     - M5
     - 28.044
     - 28.044
   * - ``scan_out[1]``
     - M5
     - 28.428
     - 28.428
   * - ``scan_in[2]``
     - M5
     - 34.284
     - 34.284
   * - ``scan_out[2]``
     - M5
     - 34.668
     - 34.668
   * - ``scan_in[3]``
     - M5
     - 40.524
     - 40.524
   * - ``scan_out[3]``
     - M5
     - 40.908
     - 40.908
   * - ``scan_in[4]``
     - M5
     - 46.812
     - 46.812
   * - ``scan_out[4]``
     - M5
     - 47.196
     - 47.196
   * - ``scan_in[5]``
     - M5
     - 53.052
     - 53.052
   * - ``scan_out[5]``
     - M5
     - 53.436
     - 53.436
   * - ``scan_in[6]``
     - M5
     - 59.292
     - 59.292
   * - ``scan_out[6]``
     - M5
     - 59.676
     - 59.676
   * - ``scan_in[7]``
     - M5
     - 65.532
     - 65.532
   * - ``scan_out[7]``
     - M5
     - 65.916
     - 65.916
   * - ``pclk``
     - M5
     - 95.532
     - 95.532
   * - ``presetn``
     - M5
     - 95.916
     - 95.916
   * - ``apb_psel``
     - M5
     - 96.300
     - 96.300
   * - ``apb_penable``
     - M5
     - 96.684
     - 96.684
   * - ``apb_pwrite``
     - M5
     - 97.068
     - 97.068
   * - ``apb_paddr[0]`` to ``[15]``
     - M5
     - 97.452
     - 103.212
   * - ``apb_pwdata[0]`` to ``[31]``
     - M5
     - 103.596
     - 115.500
   * - ``apb_prdata[0]`` to ``[31]``
     - M5
     - 115.884
     - 127.788
   * - ``apb_pready``
     - M5
     - 128.172
     - 128.172
   * - ``apb_pslverr``
     - M5
     - 128.556
     - 128.556
   * - ``scan_en``
     - M5
     - 128.940
     - 128.940
   * - ``test_mode``
     - M5
     - 129.324
     - 129.324
   * - ``scan_in[8]``
     - M5
     - 158.172
     - 158.172
   * - ``scan_out[8]``
     - M5
     - 158.556
     - 158.556
   * - ``scan_in[9]``
     - M5
     - 164.412
     - 164.412
   * - ``scan_out[9]``
     - M5
     - 164.796
     - 164.796
   * - ``scan_in[10]``
     - M5
     - 170.700
     - 170.700
   * - ``scan_out[10]``
     - M5
     - 171.084
     - 171.084
   * - ``scan_in[11]``
     - M5
     - 176.940
     - 176.940
   * - ``scan_out[11]``
     - M5
     - 177.324
     - 177.324
   * - ``scan_in[12]``
     - M5
     - 183.180
     - 183.180
   * - ``scan_out[12]``
     - M5
     - 183.564
     - 183.564
   * - ``scan_in[13]``
     - M5
     - 189.420
     - 189.420
   * - ``scan_out[13]``
     - M5
     - 189.804
     - 189.804
   * - ``scan_in[14]``
     - M5
     - 195.660
     - 195.660
   * - ``scan_out[14]``
     - M5
     - 196.044
     - 196.044
   * - ``scan_in[15]``
     - M5
     - 201.948
     - 201.948
   * - ``scan_out[15]``
     - M5
     - 202.332
     - 202.332

.. end generated pin order
