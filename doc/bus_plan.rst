Nerja-EGS bus plan
==================

Each of the sixteen banks sends its candidate to the tournament and takes the
verdict back over buses of its own. The candidate (``cand_valid`` and
``cand_data``, 45 bits) is registered in the bank at P6 and passes one
candidate station at P7 on its way to ``u_tournament``. The verdict (``vrd``,
7 bits) is registered in the tournament at P9, passes the bank's verdict
station at P10 and is applied in the bank at P11. The window (``win_*`` of
``u_front``, registered at P3) is broadcast to every bank with no station.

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

We gave the placer no region for the stations and the router no layer rule
for the buses. Every candidate station therefore sits close to its bank's
candidate registers rather than at the notch corner, and the long run falls
into the stage after the station, which is also the first stage of the
tournament. That stage has the least slack of the bus stages, and it is still
well positive. The verdict stations gather between the tournament, whose
registers sit just west of the notch corner, and the banks' logic. Many of the
bus nets stay below M6, where the router found room.

Measurement
-----------

``make bus_plan`` measures the routed DEF at the slow corner with parasitics
extracted from the routed wires, the functional constraints and propagated
clocks, and holds this document to the result.

- A station is found from the bank's candidate registers, or from the verdict
  registers, as the registers they reach outside the bank and the tournament.
  A verdict station belongs to the bank that its registers reach. The place is
  the mean of the centres of the station's registers.
- The slack in is the worst setup slack of the paths from the launching
  registers to the station's registers and clock gates. The slack out is that
  of the paths from the station's registers to the tournament's registers, or
  to the bank's registers and SRAM. Scan inputs are left out.
- A length is the routed wire along the worst path to each endpoint of the
  stage, register to register, counted from each net's driver to the load on
  the routed tree. The longest endpoint is given. The figure therefore
  includes the wire inside the tournament's first stage and inside the bank's
  P11 logic.
- Layers are those with wire on the bus's own nets, from the launching
  register through buffers and inverters to the first gate, over both stages.

The check fails when a bank lacks a station, when a stage's slack is negative,
or when a row below differs from the measurement by more than 5 ps of slack,
5% of length (0.05 um at least) or 1 um of place, or names another station or
other layers. ``make bus_plan_doc`` rewrites the tables after a new layout.

Measured bus plan
-----------------

.. begin generated bus plan

These tables are written by ``scripts/check_bus_plan.py --write`` from the
measurement that ``scripts/bus_plan.tcl`` made of the routed design at
commit 2df0461.

.. table:: Candidate buses

   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   Bank  Station                            x (um)  y (um)  Layers  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``               44.5    187.5   M2-M7   25.4                  226.1                       974.6          342.5
   1     ``u_cand_station_1``               50.6    158.6   M2-M5   26.1                  136.8                       970.4          327.5
   2     ``u_cand_station_2``               75.9    150.5   M2-M7   65.3                  79.9                        974.5          341.8
   3     ``u_cand_station_3``               70.1    137.5   M2-M4   14.1                  43.0                        975.4          321.3
   4     ``u_cand_station_4``               94.4    136.6   M2-M5   21.1                  56.4                        976.1          304.7
   5     ``u_cand_station_5``               107.0   136.4   M2-M5   14.9                  49.6                        968.4          308.7
   6     ``u_cand_station_6``               211.4   84.1    M2-M6   51.8                  185.1                       942.6          332.2
   7     ``u_cand_station_7``               201.5   102.1   M2-M6   11.2                  202.2                       980.0          330.9
   8     ``u_cand_station_8``               122.1   57.7    M2-M7   43.2                  171.1                       958.1          349.2
   9     ``u_cand_station_9``               163.9   70.1    M2-M7   89.7                  184.2                       914.6          361.7
   10    ``u_cand_station_10``              159.3   106.7   M2-M5   18.8                  72.0                        962.2          298.2
   11    ``u_cand_station_11``              134.8   109.8   M2-M5   16.1                  45.1                        971.0          292.2
   12    ``gen_bank_12.u_cand_station_12``  43.6    64.0    M2-M7   22.2                  227.4                       969.1          363.8
   13    ``gen_bank_13.u_cand_station_13``  49.7    99.5    M2-M4   20.3                  98.6                        931.1          335.5
   14    ``gen_bank_14.u_cand_station_14``  90.7    50.5    M2-M7   48.3                  188.0                       978.5          335.9
   15    ``gen_bank_15.u_cand_station_15``  85.6    108.5   M2-M5   32.8                  48.2                        957.2          291.9
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   Bank  Station                               x (um)  y (um)  Layers  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``               63.8    144.3   M2-M7   107.0                       267.7                 930.1          528.4
   1     ``u_verdict_station_1``               64.8    144.1   M2-M7   108.2                       187.2                 930.1          518.8
   2     ``u_verdict_station_2``               73.0    142.5   M2-M7   87.0                        266.8                 930.1          532.4
   3     ``u_verdict_station_3``               67.0    129.9   M2-M7   82.4                        179.9                 961.3          430.2
   4     ``u_verdict_station_4``               85.7    139.0   M2-M7   72.0                        239.9                 936.3          526.5
   5     ``u_verdict_station_5``               101.3   138.7   M2-M7   81.7                        226.3                 936.3          556.3
   6     ``u_verdict_station_6``               162.6   109.6   M2-M7   177.1                       269.4                 928.1          511.1
   7     ``u_verdict_station_7``               166.2   111.8   M2-M7   188.1                       236.0                 928.1          530.3
   8     ``u_verdict_station_8``               121.7   59.6    M2-M7   122.0                       259.6                 928.1          566.5
   9     ``u_verdict_station_9``               132.2   60.3    M2-M7   145.5                       211.0                 928.1          503.9
   10    ``u_verdict_station_10``              155.6   110.2   M2-M7   156.4                       187.0                 928.1          538.2
   11    ``u_verdict_station_11``              125.6   111.2   M2-M7   79.7                        143.9                 928.1          434.0
   12    ``gen_bank_12.u_verdict_station_12``  77.1    58.4    M2-M7   143.4                       194.2                 930.0          489.1
   13    ``gen_bank_13.u_verdict_station_13``  66.4    109.6   M2-M7   91.3                        156.2                 930.0          439.8
   14    ``gen_bank_14.u_verdict_station_14``  82.8    58.3    M2-M7   143.1                       208.2                 930.0          480.6
   15    ``gen_bank_15.u_verdict_station_15``  80.8    82.9    M2-M7   156.3                       149.5                 930.0          446.7
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   371.3             12    413.7             6     M2-M7
   ================  ====  ================  ====  ======

.. end generated bus plan
