Nerja-EGS bus plan
==================

Each of the twelve banks sends its candidate to the tournament and takes the
verdict back over buses of its own. The candidate (``cand_valid`` and
``cand_data``, 45 bits) is registered in the bank at P6 and passes one
candidate station at P7 on its way to ``u_tournament``. The verdict (``vrd``,
7 bits) is registered in the tournament at P9, passes the bank's verdict
station at P10 and is applied in the bank at P11. The window (``win_*`` of
``u_front``, registered at P3) is broadcast to every bank with no station.

Groups and stations
-------------------

The banks stand in three groups of four, one for each quadrant of the L. A
group's banks face one channel, whose mouth opens towards the notch corner,
near which the tournament's registers are placed. The floorplan binds the
candidate and verdict stations of a group, with the clock gates that clock
them alone, to one region. The routing hook gives the bus nets the planned
layer range for the repairs and both routers. The table below is written from
the plan that the flow reads.

.. begin generated bus groups

This table is written by ``scripts/check_bus_plan.py --write`` from the plan
that the floorplan and the routing hook apply.

.. table:: Bus groups

   ======  ============  =========  ==========  =========  ==========  ======
   Group   Banks         West (um)  South (um)  East (um)  North (um)  Layers
   ======  ============  =========  ==========  =========  ==========  ======
   north   0, 1, 2, 3    78.0       119.0       98.0       129.0       M5-M7
   corner  4, 5, 6, 7    66.0       90.0        86.0       100.0       M5-M7
   east    8, 9, 10, 11  139.0      92.0        159.0      102.0       M5-M7
   ======  ============  =========  ==========  =========  ==========  ======

.. end generated bus groups

A region lies between its group's channel mouth and the tournament. We place
it nearer the tournament than halfway, because the stage after a candidate
station also holds the tournament's first logic, while the stage before it
runs register to register. Region coordinates are in the database frame, the
same as the DEF.

- The north region lies below the inner column of the north arm (banks 2 and
  3), east of the channel mouth.
- The corner region lies just north of the corner quadrant's inner column
  (banks 6 and 7), east of the channel mouth and just west of the first
  calendar copy.
- The east region lies just north of the east arm's middle column (banks 8
  and 9), beside the channel mouth, with the second calendar copy between it
  and the tournament.

The long runs go above the macros, which obstruct M1 to M4 only, and below M8
and M9, which carry the supply mesh. The way into a pin may leave the range,
because the cells' pins are on M1.

Stations and latency
--------------------

The two stations are counted in the pipeline, so they cost no extra cycle
against the budgets:

- The bank round trip runs from the read at P4 through the candidate station
  (P7) and the verdict station (P10) to the verdict applied at P11. That is 7
  cycles against the bound of 9.
- Request to grant holds only the candidate station, because the grant leaves
  the tournament at P9 beside the verdict and the verdict station works in
  parallel with the grant output at P10. That is 10 cycles against the bound
  of 13.
- The window has the whole cycle from P3 to the bank read at P4. A station
  there would add a cycle to request to grant (11 of 13) and none to the round
  trip, and the measured slack shows that none is needed.

Measurement
-----------

``make bus_plan`` measures the routed DEF at the slow corner with parasitics
extracted from the routed wires, the functional constraints and propagated
clocks. It holds the layout to the plan and this document to the result.

- A station is found from the bank's candidate registers, or from the verdict
  registers, as the registers they reach outside the bank and the tournament.
  A verdict station belongs to the bank that its registers reach. The place is
  the mean of the centres of the station's registers.
- A station is inside when the cell box of every register of its unit lies in
  its group's region.
- The bus nets are the nets that the bank's candidate registers and the
  station's registers drive, followed through buffers and inverters. The
  verdict nets from the tournament are shared by all banks, so a verdict bus
  counts only their wire on the way to its own station.
- A long run is the wire of a bus net more than 2 um from every pin of that
  net. The router reaches a pin within its global routing cell (0.57 um), so
  the margin leaves out every way into a pin. The share on the planned layers
  is taken over the long-run length of the bus.
- The slack in is the worst setup slack of the paths from the launching
  registers to the station's registers and clock gates. The slack out is that
  of the paths from the station's registers to the tournament's registers, or
  to the bank's registers and SRAM. Scan inputs are left out.
- A length is the routed wire along the worst path to each endpoint of the
  stage, register to register, counted from each net's driver to the load on
  the routed tree. The longest endpoint is given. The figure therefore
  includes the wire inside the tournament's first stage and inside the bank's
  P11 logic.

The check fails in any of these cases:

- A bank of the layout is in no group, or a bank of the plan is missing.
- A bank lacks a candidate or a verdict station, or a stage's slack is
  negative.
- A register of a station lies outside its group's region.
- Less than 95% of a bus's long-run length is on the planned layers. That
  leaves room for short detours where the planned layers are congested. The
  16-bank layout, routed without the layer rule, ran 28% of its long runs
  below M5, and one of its buses still reached 91.9%.
- The groups table differs from the plan.
- A row below differs from the measurement by more than 5 ps of slack, 5% of
  length (0.05 um at least), 1 um of place or 1 point of a layer share, or
  names another station, group or inside state.

The check also fails when it cannot read the plan, the measurement or this
document. ``make bus_plan_doc`` rewrites the tables after a new layout or a
new plan.

Measured bus plan
-----------------

.. begin generated bus plan

These tables are written by ``scripts/check_bus_plan.py --write`` from the
measurement that ``scripts/bus_plan.tcl`` made of the routed design at
commit 062206b.

.. table:: Candidate buses

   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ====================  ==========================  =============  ==============
   Bank  Station                x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)        On plan (%)  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``   81.8    126.9   north   yes     M5-M7    2283.0          M5 21.9, M6 52.5, M7 25.6  100.0        73.7                  80.5                        973.4          339.2
   1     ``u_cand_station_1``   80.8    122.6   north   yes     M5-M7    854.8           M5 29.0, M6 53.6, M7 17.5  100.0        34.0                  51.1                        969.6          342.3
   2     ``u_cand_station_2``   87.8    127.5   north   yes     M5-M7    1657.4          M5 29.2, M6 45.4, M7 25.4  100.0        61.6                  72.1                        968.1          327.6
   3     ``u_cand_station_3``   96.2    125.8   north   yes     M5-M7    307.0           M5 44.7, M6 5.6, M7 49.7   100.0        47.3                  46.4                        979.0          278.7
   4     ``u_cand_station_4``   68.7    97.6    corner  yes     M5-M7    1573.4          M5 23.8, M6 53.3, M7 22.8  100.0        56.4                  69.7                        963.7          288.5
   5     ``u_cand_station_5``   68.9    92.9    corner  yes     M5-M7    3057.4          M5 28.1, M6 21.2, M7 50.8  100.0        85.2                  105.9                       970.1          336.0
   6     ``u_cand_station_6``   72.9    93.2    corner  yes     M5-M7    929.5           M5 40.2, M6 28.5, M7 31.2  100.0        34.6                  106.0                       968.6          414.5
   7     ``u_cand_station_7``   81.3    98.5    corner  yes     M5-M7    278.3           M5 45.1, M6 11.6, M7 43.3  100.0        31.3                  50.2                        983.1          414.0
   8     ``u_cand_station_8``   142.7   94.1    east    yes     M5-M7    1631.3          M5 38.4, M6 19.3, M7 42.3  100.0        113.1                 81.6                        968.3          316.9
   9     ``u_cand_station_9``   144.0   100.8   east    yes     M5-M7    615.8           M5 16.3, M6 66.3, M7 17.4  100.0        43.3                  52.6                        973.5          305.0
   10    ``u_cand_station_10``  157.2   99.0    east    yes     M5-M7    1281.7          M5 33.4, M6 33.0, M7 33.6  100.0        51.8                  80.2                        969.3          362.3
   11    ``u_cand_station_11``  155.9   94.0    east    yes     M5-M7    2278.9          M5 30.9, M6 15.8, M7 53.3  100.0        70.6                  101.0                       976.5          365.4
   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============
   Bank  Station                   x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)        On plan (%)  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``   86.7    119.7   north   yes     M5-M7    482.1           M5 15.3, M6 45.4, M7 39.3  100.0        113.6                       264.5                 958.5          524.6
   1     ``u_verdict_station_1``   84.0    119.6   north   yes     M5-M7    313.6           M5 8.4, M6 54.5, M7 37.1   100.0        111.7                       184.4                 958.5          534.2
   2     ``u_verdict_station_2``   89.4    119.8   north   yes     M5-M7    396.8           M5 12.2, M6 41.8, M7 46.0  100.0        117.4                       252.7                 957.0          521.8
   3     ``u_verdict_station_3``   97.2    120.0   north   yes     M5-M7    321.0           M5 8.6, M6 39.4, M7 52.0   100.0        126.4                       186.7                 957.0          493.3
   4     ``u_verdict_station_4``   78.1    93.2    corner  yes     M5-M7    285.0           M5 5.6, M6 68.5, M7 25.8   100.0        110.8                       151.8                 957.0          422.2
   5     ``u_verdict_station_5``   78.1    91.9    corner  yes     M5-M7    353.9           M5 10.1, M6 47.2, M7 42.7  100.0        111.3                       251.1                 962.3          496.4
   6     ``u_verdict_station_6``   78.0    91.8    corner  yes     M5-M7    328.6           M5 20.6, M6 47.8, M7 31.6  100.0        111.4                       196.5                 962.3          466.6
   7     ``u_verdict_station_7``   79.3    97.5    corner  yes     M5-M7    279.3           M5 10.5, M6 64.8, M7 24.7  100.0        103.3                       275.0                 938.9          540.7
   8     ``u_verdict_station_8``   145.4   93.7    east    yes     M5-M7    521.2           M5 3.5, M6 50.0, M7 46.5   100.0        52.4                        280.3                 938.9          576.6
   9     ``u_verdict_station_9``   145.9   94.4    east    yes     M5-M7    328.3           M5 3.2, M6 82.0, M7 14.8   100.0        49.9                        258.9                 938.9          556.3
   10    ``u_verdict_station_10``  149.7   92.7    east    yes     M5-M7    360.0           M5 8.8, M6 74.9, M7 16.3   100.0        56.7                        226.5                 958.2          479.7
   11    ``u_verdict_station_11``  150.0   93.2    east    yes     M5-M7    546.2           M5 12.8, M6 59.1, M7 28.1  100.0        57.9                        249.7                 958.2          447.1
   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   533.5             9     426.0             5     M2-M7
   ================  ====  ================  ====  ======

.. end generated bus plan
