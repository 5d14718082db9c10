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
commit b01fd71.

.. table:: Candidate buses

   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   Bank  Station                            x (um)  y (um)  Layers  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``               44.9    188.0   M2-M7   23.5                  217.1                       970.2          343.3
   1     ``u_cand_station_1``               49.0    160.0   M2-M7   10.5                  145.7                       971.2          304.7
   2     ``u_cand_station_2``               86.1    160.2   M2-M5   39.7                  65.6                        978.6          307.0
   3     ``u_cand_station_3``               71.0    132.6   M2-M4   12.4                  34.2                        983.2          321.8
   4     ``u_cand_station_4``               91.7    156.5   M2-M5   19.0                  74.5                        985.0          309.2
   5     ``u_cand_station_5``               98.4    123.0   M2-M4   22.4                  45.1                        975.4          296.6
   6     ``u_cand_station_6``               219.2   71.8    M2-M7   49.9                  355.0                       944.4          375.3
   7     ``u_cand_station_7``               194.5   104.3   M2-M7   13.2                  230.7                       975.8          307.8
   8     ``u_cand_station_8``               118.8   79.4    M2-M5   19.4                  76.0                        986.5          322.4
   9     ``u_cand_station_9``               167.0   71.6    M2-M7   45.4                  220.6                       965.6          368.8
   10    ``u_cand_station_10``              124.0   108.0   M2-M7   90.2                  26.9                        969.8          258.8
   11    ``u_cand_station_11``              143.4   110.3   M2-M5   16.5                  49.8                        968.0          269.9
   12    ``gen_bank_12.u_cand_station_12``  45.1    59.3    M2-M7   18.6                  214.6                       936.7          349.9
   13    ``gen_bank_13.u_cand_station_13``  47.3    98.9    M2-M5   17.6                  122.8                       946.8          302.6
   14    ``gen_bank_14.u_cand_station_14``  88.9    62.1    M2-M7   70.8                  109.0                       935.5          332.0
   15    ``gen_bank_15.u_cand_station_15``  84.9    105.7   M2-M4   11.6                  22.1                        981.3          286.2
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   Bank  Station                               x (um)  y (um)  Layers  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``               54.3    158.7   M2-M7   237.1                       232.8                 933.7          438.9
   1     ``u_verdict_station_1``               54.6    156.1   M2-M7   226.6                       167.2                 932.2          517.9
   2     ``u_verdict_station_2``               81.4    155.8   M2-M7   258.5                       231.7                 925.2          462.9
   3     ``u_verdict_station_3``               53.6    117.3   M2-M7   191.4                       163.0                 925.2          527.7
   4     ``u_verdict_station_4``               88.7    155.6   M2-M7   266.0                       227.2                 921.1          508.3
   5     ``u_verdict_station_5``               98.1    141.3   M2-M7   124.9                       197.1                 921.1          505.8
   6     ``u_verdict_station_6``               152.0   103.1   M2-M7   215.0                       327.5                 920.7          453.1
   7     ``u_verdict_station_7``               180.0   104.2   M2-M7   210.0                       171.7                 920.7          494.9
   8     ``u_verdict_station_8``               118.1   106.6   M2-M7   164.3                       287.5                 920.7          545.9
   9     ``u_verdict_station_9``               176.1   94.5    M2-M7   256.4                       271.4                 920.7          486.6
   10    ``u_verdict_station_10``              128.6   107.1   M2-M7   173.1                       282.7                 920.7          534.4
   11    ``u_verdict_station_11``              144.1   107.2   M2-M7   173.1                       117.4                 920.7          457.6
   12    ``gen_bank_12.u_verdict_station_12``  51.8    89.4    M2-M7   282.6                       275.1                 924.7          497.4
   13    ``gen_bank_13.u_verdict_station_13``  52.3    106.1   M2-M7   196.6                       170.3                 923.7          424.9
   14    ``gen_bank_14.u_verdict_station_14``  66.3    90.0    M2-M7   243.0                       244.1                 923.7          520.6
   15    ``gen_bank_15.u_verdict_station_15``  65.0    97.5    M2-M7   189.5                       151.8                 923.7          478.1
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   493.9             9     404.4             1     M2-M7
   ================  ====  ================  ====  ======

.. end generated bus plan
