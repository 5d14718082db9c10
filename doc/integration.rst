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
  flow sets ``empty`` itself.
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
     - low, and requests taken before the reset get no grant
     - one ``idle_disabled`` grant per request until ``CTRL.ENABLE`` is set
   * - ``enq_ready``
     - low
     - low until ``CTRL.ENABLE`` is set
   * - APB
     - every access ends with ``apb_pslverr`` and has no effect
     - accesses complete as usual (``CTRL`` and the counters read 0)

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
