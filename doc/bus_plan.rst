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

The tables are those of release 1.2. Releases 1.0 and 1.1 match them within
the check's tolerances of 5 ps of slack, 5% of length and one point of share
(``make bus_plan``, ``make eco1_bus_plan``). Release 1.2 routed one net of bank
10's candidate bus again around the clock trunks, with 13 um of it on M3 and
M4, so that bus has 99.0% of its long runs on M5 to M7 where releases 1.0
and 1.1 have 100.0%.

.. begin generated bus plan

These tables are written by ``scripts/check_bus_plan.py --write`` from the
measurement that ``scripts/bus_plan.tcl`` made of the routed design at
commit adecb44.

.. table:: Candidate buses

   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================================  ===========  ====================  ==========================  =============  ==============
   Bank  Station                x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)                        On plan (%)  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================================  ===========  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``   81.7    126.9   north   yes     M5-M7    2314.8          M5 17.4, M6 52.9, M7 29.7                  100.0        73.7                  87.1                        881.6          195.1
   1     ``u_cand_station_1``   81.0    122.8   north   yes     M5-M7    791.4           M5 17.3, M6 52.7, M7 30.0                  100.0        33.1                  61.0                        900.1          227.6
   2     ``u_cand_station_2``   87.7    127.6   north   yes     M5-M7    1590.7          M5 33.8, M6 45.8, M7 20.4                  100.0        55.7                  86.0                        869.8          183.5
   3     ``u_cand_station_3``   96.3    125.9   north   yes     M5-M7    331.9           M5 53.5, M6 6.6, M7 39.8                   100.0        46.2                  50.3                        955.4          213.8
   4     ``u_cand_station_4``   68.3    97.3    corner  yes     M5-M7    1490.4          M5 26.0, M6 53.7, M7 20.3                  100.0        54.0                  78.2                        887.9          187.7
   5     ``u_cand_station_5``   69.0    92.6    corner  yes     M5-M7    3012.8          M3 0.4, M5 29.3, M6 21.2, M7 49.1          99.6         84.0                  106.8                       888.1          152.6
   6     ``u_cand_station_6``   72.8    93.7    corner  yes     M5-M7    887.3           M5 37.2, M6 29.3, M7 33.6                  100.0        35.3                  100.4                       911.5          186.7
   7     ``u_cand_station_7``   80.9    98.6    corner  yes     M5-M7    251.5           M5 48.7, M6 9.1, M7 42.2                   100.0        24.8                  52.6                        949.2          243.6
   8     ``u_cand_station_8``   142.5   94.2    east    yes     M5-M7    1718.1          M5 35.4, M6 20.1, M7 44.5                  100.0        103.5                 89.2                        870.6          191.5
   9     ``u_cand_station_9``   143.8   100.8   east    yes     M5-M7    525.0           M3 0.5, M4 0.2, M5 17.8, M6 70.8, M7 10.6  99.3         41.2                  56.8                        950.9          169.3
   10    ``u_cand_station_10``  157.1   98.9    east    yes     M5-M7    1289.8          M3 0.6, M4 0.4, M5 30.5, M6 34.7, M7 33.8  99.0         48.1                  124.8                       923.4          235.8
   11    ``u_cand_station_11``  155.7   93.9    east    yes     M5-M7    2327.4          M5 32.9, M6 16.9, M7 50.2                  100.0        74.1                  142.8                       896.3          206.3
   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================================  ===========  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============
   Bank  Station                   x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)        On plan (%)  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``   86.7    119.8   north   yes     M5-M7    459.7           M5 15.1, M6 45.0, M7 39.9  100.0        88.4                        263.3                 827.8          243.8
   1     ``u_verdict_station_1``   83.9    119.7   north   yes     M5-M7    300.6           M5 16.6, M6 54.5, M7 28.9  100.0        86.9                        179.6                 827.7          351.5
   2     ``u_verdict_station_2``   89.4    119.7   north   yes     M5-M7    374.6           M5 19.5, M6 42.3, M7 38.2  100.0        91.8                        246.1                 827.6          328.5
   3     ``u_verdict_station_3``   97.1    120.0   north   yes     M5-M7    315.6           M5 27.4, M6 37.7, M7 34.9  100.0        100.4                       172.4                 851.7          324.0
   4     ``u_verdict_station_4``   78.8    93.4    corner  yes     M5-M7    272.9           M5 5.9, M6 69.9, M7 24.2   100.0        89.5                        151.5                 846.6          300.7
   5     ``u_verdict_station_5``   78.7    92.4    corner  yes     M5-M7    344.7           M5 15.7, M6 47.8, M7 36.6  100.0        89.0                        255.2                 846.5          295.3
   6     ``u_verdict_station_6``   78.2    92.4    corner  yes     M5-M7    301.3           M5 5.7, M6 49.7, M7 44.6   100.0        89.8                        190.3                 846.4          280.5
   7     ``u_verdict_station_7``   79.0    97.5    corner  yes     M5-M7    276.1           M5 10.1, M6 65.6, M7 24.2  100.0        80.4                        293.6                 847.4          226.6
   8     ``u_verdict_station_8``   145.4   93.7    east    yes     M5-M7    536.7           M5 10.5, M6 53.7, M7 35.8  100.0        54.5                        235.9                 868.8          279.0
   9     ``u_verdict_station_9``   145.6   94.4    east    yes     M5-M7    335.1           M5 3.6, M6 83.6, M7 12.9   100.0        58.1                        243.9                 868.8          302.8
   10    ``u_verdict_station_10``  149.6   92.6    east    yes     M5-M7    360.8           M5 6.5, M6 75.2, M7 18.3   100.0        59.3                        222.2                 887.5          310.5
   11    ``u_verdict_station_11``  149.7   92.9    east    yes     M5-M7    482.5           M5 16.7, M6 62.7, M7 20.6  100.0        59.8                        278.7                 887.5          190.6
   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   457.9             2     224.3             11    M2-M7
   ================  ====  ================  ====  ======

.. end generated bus plan

The 1 GHz grade
---------------

Release 2.0 runs the same buses at 1,000 ps. We derived the plan again for
that stage before its layout was built, from release 1.2's measured stages.

- Each stage has about 895 ps at SS for logic and wire: 1,000 ps less 25 ps
  of uncertainty and about 80 ps for the capturing flop's setup and the
  launching flop's clock-to-output with 5% OCV.
- Every stage of release 1.2 loses 176.5 ps at the shorter period. The
  candidate stages into the stations keep 693 to 779 ps, and the verdict
  stages keep at least 14 ps. The candidate stages from the stations into the
  tournament, which also hold the tournament's first logic, fall to -23.9 ps
  (bank 5) and -7.2 ps (bank 9). That stage is the one to close.
- Moving a region towards the tournament trades slack of the stage in for
  slack of the stage out. The north and corner regions already stand at the
  mouths of their channels, next to the tournament's registers. The east
  region lies east of the second calendar copy, which stands between it and
  the tournament. West of that copy is the front end channel, in front of the
  copy's pins, where a region would compete with the pin access. So no region
  moves, and the grade's synthesis at 1,000 ps and its repairs close the stage.
- A long run on M6 (11.9 ohm/um, 0.176 fF/um in the kit's wire model) driven
  and received by BUFx4 (about 22 ps intrinsic delay, 1.3 kohm drive and
  0.53 fF input at SS) has its least delay per length with a repeater every
  sqrt(2 R C / (r c)), about 146 um, and on M5 (19.3 ohm/um) about 116 um.
  The longest run from a station to the tournament in release 1.2 is 143 um,
  so a run needs one repeater at most. The repairs place it by their slew
  and capacitance limits, and we apply no spacing rule of our own.
- The long runs stay on M5 to M7, below the supply mesh on M8, which the
  grade makes denser, and above the macros.

The grade's floorplan moves the group state under the second calendar copy
(run r25). That is south of the east region and clear of it, so the regions
keep their place. On the grade's routed layout every stage holds at 1,000 ps.
The worst is bank 3's candidate stage into the tournament at +63.5 ps, and
the longest run from a station to the tournament is 94 um (bank 5). The tables below
are ``make grade_bus_plan_doc`` of that layout, and ``make grade_bus_plan``
holds the grade's layout to them.

.. begin generated bus groups (1 GHz grade)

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

.. end generated bus groups (1 GHz grade)

.. begin generated bus plan (1 GHz grade)

These tables are written by ``scripts/check_bus_plan.py --write`` from the
measurement that ``scripts/bus_plan.tcl`` made of the routed design at
commit fa33ac0.

.. table:: Candidate buses

   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ====================  ==========================  =============  ==============
   Bank  Station                x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)        On plan (%)  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``   81.3    126.7   north   yes     M5-M7    2118.4          M5 16.7, M6 57.4, M7 25.9  100.0        75.0                  64.1                        688.5          97.7
   1     ``u_cand_station_1``   80.2    122.0   north   yes     M5-M7    828.0           M5 11.4, M6 79.9, M7 8.6   100.0        55.7                  33.7                        725.7          141.4
   2     ``u_cand_station_2``   86.7    126.5   north   yes     M5-M7    1111.7          M5 22.1, M6 55.3, M7 22.7  100.0        50.5                  55.3                        712.0          104.0
   3     ``u_cand_station_3``   96.4    125.5   north   yes     M5-M7    318.6           M5 32.2, M6 32.6, M7 35.2  100.0        57.1                  46.8                        665.4          63.5
   4     ``u_cand_station_4``   68.7    97.4    corner  yes     M5-M7    1305.6          M5 26.9, M6 51.8, M7 21.3  100.0        54.4                  57.2                        706.0          175.9
   5     ``u_cand_station_5``   68.9    92.5    corner  yes     M5-M7    2276.8          M5 34.7, M6 15.4, M7 50.0  100.0        101.6                 94.0                        699.4          152.4
   6     ``u_cand_station_6``   75.3    91.8    corner  yes     M5-M7    1057.9          M5 42.9, M6 30.3, M7 26.8  100.0        52.1                  67.9                        705.7          156.8
   7     ``u_cand_station_7``   77.7    98.7    corner  yes     M5-M7    64.7            M5 33.4, M6 32.3, M7 34.3  100.0        24.8                  38.9                        751.1          175.5
   8     ``u_cand_station_8``   143.2   95.9    east    yes     M5-M7    927.6           M5 29.6, M6 46.0, M7 24.4  100.0        68.3                  70.7                        758.2          137.1
   9     ``u_cand_station_9``   152.4   94.4    east    yes     M5-M7    1666.3          M5 25.1, M6 12.4, M7 62.4  100.0        70.7                  68.0                        738.7          130.9
   10    ``u_cand_station_10``  156.3   99.7    east    yes     M5-M7    1053.5          M5 23.2, M6 56.8, M7 19.9  100.0        55.7                  68.8                        743.8          109.6
   11    ``u_cand_station_11``  156.7   95.2    east    yes     M5-M7    204.2           M5 32.0, M6 31.3, M7 36.7  100.0        35.0                  64.5                        754.7          112.9
   ====  =====================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============
   Bank  Station                   x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)        On plan (%)  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``   83.3    121.1   north   yes     M5-M7    420.3           M5 15.4, M6 50.9, M7 33.6  100.0        80.5                        230.3                 673.6          157.4
   1     ``u_verdict_station_1``   84.4    120.9   north   yes     M5-M7    276.1           M5 9.1, M6 73.6, M7 17.3   100.0        80.8                        212.8                 673.6          159.7
   2     ``u_verdict_station_2``   85.4    122.6   north   yes     M5-M7    346.8           M5 22.8, M6 44.8, M7 32.4  100.0        77.8                        228.1                 647.6          166.5
   3     ``u_verdict_station_3``   95.3    123.3   north   yes     M5-M7    244.3           M5 25.0, M6 40.5, M7 34.5  100.0        76.3                        184.1                 647.6          149.8
   4     ``u_verdict_station_4``   80.9    96.9    corner  yes     M5-M7    363.9           M5 20.0, M6 47.1, M7 32.9  100.0        107.1                       189.5                 607.1          207.7
   5     ``u_verdict_station_5``   81.1    94.1    corner  yes     M5-M7    485.6           M5 19.4, M6 38.3, M7 42.3  100.0        111.7                       225.7                 607.1          172.1
   6     ``u_verdict_station_6``   81.7    93.2    corner  yes     M5-M7    441.8           M5 16.1, M6 33.4, M7 50.4  100.0        112.4                       220.6                 607.1          197.7
   7     ``u_verdict_station_7``   81.1    99.0    corner  yes     M5-M7    331.7           M5 16.9, M6 49.9, M7 33.3  100.0        114.9                       214.2                 640.2          151.2
   8     ``u_verdict_station_8``   140.6   100.2   east    yes     M5-M7    445.4           M5 16.2, M6 60.2, M7 23.6  100.0        164.8                       175.8                 624.8          198.7
   9     ``u_verdict_station_9``   146.3   93.9    east    yes     M5-M7    607.8           M5 9.8, M6 49.4, M7 40.8   100.0        173.9                       257.9                 602.2          146.0
   10    ``u_verdict_station_10``  148.0   94.0    east    yes     M5-M7    551.4           M5 14.9, M6 57.3, M7 27.8  100.0        175.7                       241.6                 602.2          205.2
   11    ``u_verdict_station_11``  147.8   93.7    east    yes     M5-M7    499.1           M5 13.7, M6 57.0, M7 29.3  100.0        175.1                       204.1                 602.2          210.0
   ====  ========================  ======  ======  ======  ======  =======  ==============  =========================  ===========  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   617.2             11    104.6             11    M2-M7
   ================  ====  ================  ====  ======

.. end generated bus plan (1 GHz grade)

The sixteen-bank derivative
---------------------------

The derivative runs sixteen candidate and sixteen verdict buses at 1,176.5 ps
in its own outline, each with one station, because the grant at 10 cycles
and the round trip of 7 fix the station count. We derived the plan for its
floorplan before its layout was built.

- Each stage has about 1,070 ps at SS for logic and wire: 1,176.5 ps less
  25 ps of uncertainty and about 80 ps for the capturing flop's setup and the
  launching flop's clock-to-output with 5% OCV. Release 1.2's worst stage
  kept 152.6 ps at that period. The derivative's farthest bank macro (bank 7,
  in the corner quadrant's south-west corner) stands 217 um from the centre
  of the tournament's registers, Manhattan, which costs a few tens of ps of
  wire more than release 1.2's banks.
- The banks stand in three groups, one for each part of the L: six in the
  north arm, four in the corner quadrant and six in the east arm. Each group's
  stations are bound to one region, about two thirds of the way from the
  group's candidate registers to the tournament at the notch corner. A region
  is sized for its group's station cells at about 40% density, 20 x 15 um for
  six banks (332 cells) and 20 x 10 um for four (221 cells).
- The north region stands at the mouth of the band between the north arm's
  inner column and the notch's west edge, where the north banks' logic
  meets the tournament. The corner region lies north of the corner quadrant's
  inner column, at its channel's mouth, as in release 1.2. The east region
  lies under the second calendar copy, between the inner column of the east
  arm, whose pins face it, and the front end channel.
- With the kit's wire model and BUFx4 repeaters the least delay per length
  comes with a repeater every 146 um on M6 and 116 um on M5, as for the 1 GHz
  grade. We apply no spacing rule of our own, and the repairs place repeaters
  by their slew and capacitance limits.
- The long runs stay on M5 to M7, above the macros and below the supply mesh
  on M8 and M9.

On the derivative's routed layout every stage holds at 1,176.5 ps with one
station. The worst is bank 8's candidate stage into the tournament at
+130.4 ps, the longest run from a station to the tournament is 198 um (bank
6), and every bus has at least 98.6% of its long runs on M5 to M7. The
tables below are ``make d16_bus_plan_doc`` of that layout, and ``make
d16_bus_plan`` holds the layout to them.

.. begin generated bus groups (sixteen-bank derivative)

This table is written by ``scripts/check_bus_plan.py --write`` from the plan
that the floorplan and the routing hook apply.

.. table:: Bus groups

   ======  ======================  =========  ==========  =========  ==========  ======
   Group   Banks                   West (um)  South (um)  East (um)  North (um)  Layers
   ======  ======================  =========  ==========  =========  ==========  ======
   north   0, 1, 2, 3, 4, 5        96.0       128.0       116.0      143.0       M5-M7
   corner  6, 7, 8, 9              66.0       90.0        86.0       100.0       M5-M7
   east    10, 11, 12, 13, 14, 15  118.0      62.0        138.0      77.0        M5-M7
   ======  ======================  =========  ==========  =========  ==========  ======

.. end generated bus groups (sixteen-bank derivative)

.. begin generated bus plan (sixteen-bank derivative)

These tables are written by ``scripts/check_bus_plan.py --write`` from the
measurement that ``scripts/bus_plan.tcl`` made of the routed design at
commit fa33ac0.

.. table:: Candidate buses

   ====  =================================  ======  ======  ======  ======  =======  ==============  ================================  ===========  ====================  ==========================  =============  ==============
   Bank  Station                            x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)               On plan (%)  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =================================  ======  ======  ======  ======  =======  ==============  ================================  ===========  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``               101.2   141.0   north   yes     M5-M7    4042.0          M5 21.1, M6 44.5, M7 34.3         100.0        122.1                 85.0                        870.1          203.1
   1     ``u_cand_station_1``               98.0    137.9   north   yes     M5-M7    3131.7          M5 15.9, M6 56.5, M7 27.6         100.0        108.1                 101.5                       834.4          174.2
   2     ``u_cand_station_2``               101.4   129.1   north   yes     M5-M7    2170.4          M4 0.1, M5 6.1, M6 86.0, M7 7.8   99.9         86.9                  40.6                        838.2          252.2
   3     ``u_cand_station_3``               114.2   139.6   north   yes     M5-M7    1614.0          M5 48.5, M6 2.0, M7 49.5          100.0        78.3                  34.1                        902.7          266.6
   4     ``u_cand_station_4``               108.3   141.4   north   yes     M5-M7    956.8           M5 56.6, M6 3.4, M7 40.0          100.0        36.5                  61.2                        909.1          211.0
   5     ``u_cand_station_5``               100.1   132.5   north   yes     M5-M7    119.2           M4 1.3, M5 6.3, M6 35.8, M7 56.5  98.7         24.2                  40.0                        917.1          213.7
   6     ``u_cand_station_6``               69.3    95.0    corner  yes     M5-M7    1733.0          M5 15.8, M6 62.6, M7 21.6         100.0        59.4                  198.4                       882.5          143.3
   7     ``u_cand_station_7``               69.8    91.4    corner  yes     M5-M7    2532.2          M5 38.6, M6 33.3, M7 28.1         100.0        73.7                  198.0                       890.8          168.1
   8     ``u_cand_station_8``               71.6    98.6    corner  yes     M5-M7    223.2           M5 5.2, M6 70.8, M7 24.0          100.0        22.8                  194.0                       929.4          130.4
   9     ``u_cand_station_9``               82.8    93.4    corner  yes     M5-M7    2811.0          M5 38.6, M6 25.9, M7 35.4         100.0        101.2                 150.4                       888.3          148.2
   10    ``u_cand_station_10``              125.0   75.6    east    yes     M5-M7    501.7           M5 40.8, M6 29.9, M7 29.2         100.0        38.2                  89.8                        888.8          229.5
   11    ``u_cand_station_11``              127.7   63.3    east    yes     M5-M7    390.0           M5 59.4, M6 8.4, M7 32.2          100.0        25.0                  126.1                       920.9          241.7
   12    ``gen_bank_12.u_cand_station_12``  134.5   73.1    east    yes     M5-M7    2003.2          M5 21.2, M6 46.0, M7 32.7         100.0        73.2                  63.2                        877.7          213.4
   13    ``gen_bank_13.u_cand_station_13``  134.3   65.4    east    yes     M5-M7    3912.0          M5 11.7, M6 62.3, M7 25.9         100.0        126.5                 115.5                       844.5          175.8
   14    ``gen_bank_14.u_cand_station_14``  134.1   75.7    east    yes     M5-M7    3227.0          M5 9.3, M6 82.4, M7 8.3           100.0        96.9                  63.3                        872.6          209.7
   15    ``gen_bank_15.u_cand_station_15``  136.5   67.0    east    yes     M5-M7    3962.1          M5 10.0, M6 74.1, M7 15.9         100.0        128.9                 90.7                        874.6          190.8
   ====  =================================  ======  ======  ======  ======  =======  ==============  ================================  ===========  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ====================================  ======  ======  ======  ======  =======  ==============  ================================  ===========  ==========================  ====================  =============  ==============
   Bank  Station                               x (um)  y (um)  Group   Inside  Planned  Long runs (um)  Long-run layers (%)               On plan (%)  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ====================================  ======  ======  ======  ======  =======  ==============  ================================  ===========  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``               98.9    135.9   north   yes     M5-M7    271.8           M5 16.1, M6 45.2, M7 38.7         100.0        164.1                       292.1                 768.0          323.5
   1     ``u_verdict_station_1``               99.8    135.8   north   yes     M5-M7    319.9           M5 12.5, M6 59.6, M7 27.9         100.0        166.7                       259.8                 768.0          264.3
   2     ``u_verdict_station_2``               99.1    134.9   north   yes     M5-M7    207.2           M5 7.4, M6 76.8, M7 15.8          100.0        161.9                       228.2                 768.5          278.2
   3     ``u_verdict_station_3``               113.2   137.0   north   yes     M5-M7    214.7           M5 8.7, M6 8.8, M7 82.5           100.0        183.5                       249.3                 767.1          238.1
   4     ``u_verdict_station_4``               105.5   136.4   north   yes     M5-M7    198.9           M5 45.1, M6 26.1, M7 28.8         100.0        174.0                       214.7                 775.8          264.1
   5     ``u_verdict_station_5``               102.5   134.8   north   yes     M5-M7    120.9           M5 28.5, M6 36.4, M7 35.2         100.0        169.9                       163.2                 767.5          274.7
   6     ``u_verdict_station_6``               78.9    98.5    corner  yes     M5-M7    482.2           M5 7.5, M6 41.9, M7 50.6          100.0        130.1                       196.0                 808.7          380.6
   7     ``u_verdict_station_7``               78.9    96.7    corner  yes     M5-M7    505.3           M5 10.3, M6 37.2, M7 52.4         100.0        134.5                       267.4                 846.5          247.8
   8     ``u_verdict_station_8``               78.1    98.3    corner  yes     M5-M7    392.8           M4 0.1, M5 9.2, M6 41.1, M7 49.6  99.9         131.3                       138.3                 846.5          329.3
   9     ``u_verdict_station_9``               82.9    98.0    corner  yes     M5-M7    545.2           M5 15.5, M6 29.5, M7 55.0         100.0        125.3                       247.3                 805.3          251.6
   10    ``u_verdict_station_10``              122.5   71.4    east    yes     M5-M7    349.6           M5 68.7, M6 13.4, M7 17.9         100.0        162.1                       169.1                 767.0          312.0
   11    ``u_verdict_station_11``              122.7   69.8    east    yes     M5-M7    414.9           M5 57.5, M6 6.6, M7 36.0          100.0        165.8                       194.8                 770.9          237.4
   12    ``gen_bank_12.u_verdict_station_12``  121.6   75.4    east    yes     M5-M7    474.6           M5 51.6, M6 26.7, M7 21.7         100.0        150.0                       255.3                 771.9          243.9
   13    ``gen_bank_13.u_verdict_station_13``  123.3   71.4    east    yes     M5-M7    548.1           M5 47.5, M6 28.0, M7 24.5         100.0        158.0                       267.9                 767.1          219.1
   14    ``gen_bank_14.u_verdict_station_14``  122.9   73.8    east    yes     M5-M7    506.5           M5 50.7, M6 29.7, M7 19.6         100.0        154.4                       284.8                 767.4          189.7
   15    ``gen_bank_15.u_verdict_station_15``  123.9   72.6    east    yes     M5-M7    574.4           M5 44.4, M6 32.8, M7 22.9         100.0        156.0                       290.1                 767.2          213.7
   ====  ====================================  ======  ======  ======  ======  =======  ==============  ================================  ===========  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   587.5             0     202.3             13    M2-M7
   ================  ====  ================  ====  ======

.. end generated bus plan (sixteen-bank derivative)
