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
commit e67ac36.

.. table:: Candidate buses

   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   Bank  Station                            x (um)  y (um)  Layers  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``               45.1    190.0   M1-M6   75.2                  250.8                       936.2          377.7
   1     ``u_cand_station_1``               51.7    159.0   M1-M5   26.0                  162.6                       969.5          336.3
   2     ``u_cand_station_2``               86.5    199.1   M1-M7   7.6                   238.0                       971.5          454.7
   3     ``u_cand_station_3``               69.6    136.3   M1-M4   8.4                   48.7                        979.3          356.1
   4     ``u_cand_station_4``               92.2    131.5   M2-M7   47.1                  47.2                        978.6          305.5
   5     ``u_cand_station_5``               104.3   131.2   M1-M5   14.9                  41.1                        968.9          331.1
   6     ``u_cand_station_6``               202.7   91.8    M1-M6   54.5                  178.4                       912.2          398.1
   7     ``u_cand_station_7``               196.5   105.2   M1-M4   12.4                  145.0                       980.4          373.9
   8     ``u_cand_station_8``               116.8   66.1    M2-M7   42.0                  130.9                       966.3          362.3
   9     ``u_cand_station_9``               171.7   105.8   M1-M5   11.8                  77.3                        982.5          346.9
   10    ``u_cand_station_10``              164.4   59.0    M1-M7   18.7                  190.2                       948.7          367.3
   11    ``u_cand_station_11``              122.3   105.0   M1-M4   12.9                  28.0                        978.5          326.0
   12    ``gen_bank_12.u_cand_station_12``  42.0    66.3    M1-M6   36.1                  220.6                       958.3          390.1
   13    ``gen_bank_13.u_cand_station_13``  43.8    102.9   M1-M4   16.8                  120.9                       981.1          332.4
   14    ``gen_bank_14.u_cand_station_14``  83.0    61.8    M2-M7   42.0                  141.7                       978.9          369.9
   15    ``gen_bank_15.u_cand_station_15``  76.4    110.1   M1-M4   34.7                  33.1                        967.7          298.3
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   Bank  Station                               x (um)  y (um)  Layers  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``               64.5    146.2   M2-M7   101.5                       245.0                 947.4          463.9
   1     ``u_verdict_station_1``               64.1    146.3   M1-M7   100.9                       184.7                 949.6          499.6
   2     ``u_verdict_station_2``               71.9    146.1   M2-M7   94.4                        244.6                 949.6          494.1
   3     ``u_verdict_station_3``               67.5    130.1   M2-M7   70.9                        184.3                 946.8          457.5
   4     ``u_verdict_station_4``               78.0    132.6   M2-M7   87.7                        221.6                 934.0          482.8
   5     ``u_verdict_station_5``               99.6    130.3   M2-M7   62.0                        203.1                 934.0          533.1
   6     ``u_verdict_station_6``               172.9   108.4   M1-M7   123.5                       286.1                 926.9          535.6
   7     ``u_verdict_station_7``               173.6   109.6   M2-M7   126.2                       187.9                 926.9          543.6
   8     ``u_verdict_station_8``               113.3   73.6    M1-M7   106.0                       250.4                 926.9          508.9
   9     ``u_verdict_station_9``               162.4   82.2    M2-M7   140.0                       141.2                 926.9          505.3
   10    ``u_verdict_station_10``              162.5   80.9    M2-M7   138.1                       231.8                 926.9          423.2
   11    ``u_verdict_station_11``              125.3   109.7   M2-M7   73.0                        169.5                 920.7          514.4
   12    ``gen_bank_12.u_verdict_station_12``  75.7    69.4    M1-M7   133.4                       196.6                 920.7          424.1
   13    ``gen_bank_13.u_verdict_station_13``  64.9    116.7   M2-M7   100.2                       179.9                 920.7          514.9
   14    ``gen_bank_14.u_verdict_station_14``  89.0    70.2    M2-M7   90.5                        189.7                 925.3          448.5
   15    ``gen_bank_15.u_verdict_station_15``  85.9    97.5    M2-M7   81.8                        159.1                 925.3          440.0
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   374.6             7     432.4             1     M1-M7
   ================  ====  ================  ====  ======

.. end generated bus plan
