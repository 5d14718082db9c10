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
commit 7f9db95.

.. table:: Candidate buses

   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   Bank  Station                            x (um)  y (um)  Layers  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``               44.8    188.5   M1-M7   24.2                  257.9                       955.4          352.5
   1     ``u_cand_station_1``               50.2    157.6   M2-M6   16.4                  162.2                       973.3          296.3
   2     ``u_cand_station_2``               76.4    150.5   M1-M7   66.3                  85.9                        976.4          369.7
   3     ``u_cand_station_3``               70.1    138.5   M2-M5   8.3                   60.9                        984.8          347.5
   4     ``u_cand_station_4``               94.1    137.4   M1-M5   17.6                  53.4                        970.6          282.9
   5     ``u_cand_station_5``               106.0   137.2   M1-M5   11.7                  72.6                        977.5          280.6
   6     ``u_cand_station_6``               213.1   82.7    M1-M5   25.8                  257.6                       927.0          327.3
   7     ``u_cand_station_7``               202.6   101.1   M1-M6   12.6                  201.6                       974.8          327.2
   8     ``u_cand_station_8``               122.3   58.6    M2-M7   47.3                  187.4                       975.4          302.6
   9     ``u_cand_station_9``               164.9   68.7    M2-M6   43.7                  222.6                       919.1          338.8
   10    ``u_cand_station_10``              159.2   102.0   M2-M4   18.9                  171.4                       970.8          317.6
   11    ``u_cand_station_11``              134.8   109.7   M1-M4   12.4                  78.4                        971.8          311.8
   12    ``gen_bank_12.u_cand_station_12``  44.8    66.2    M1-M6   15.1                  232.6                       985.1          350.6
   13    ``gen_bank_13.u_cand_station_13``  49.9    98.2    M1-M4   21.0                  120.3                       977.1          299.5
   14    ``gen_bank_14.u_cand_station_14``  90.5    52.2    M2-M7   47.1                  174.6                       974.2          330.6
   15    ``gen_bank_15.u_cand_station_15``  85.4    107.2   M1-M5   33.1                  30.2                        967.6          283.6
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   Bank  Station                               x (um)  y (um)  Layers  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``               63.2    144.2   M1-M7   104.9                       267.0                 908.8          548.3
   1     ``u_verdict_station_1``               64.5    144.3   M1-M7   104.9                       182.8                 906.2          544.7
   2     ``u_verdict_station_2``               74.7    143.7   M1-M7   108.0                       256.6                 908.8          426.0
   3     ``u_verdict_station_3``               66.7    130.0   M1-M7   81.7                        227.8                 905.1          374.3
   4     ``u_verdict_station_4``               85.6    139.6   M1-M7   122.1                       220.9                 909.4          503.8
   5     ``u_verdict_station_5``               101.2   138.6   M1-M7   138.1                       244.1                 918.2          540.0
   6     ``u_verdict_station_6``               161.4   110.3   M2-M7   189.1                       305.2                 929.0          469.2
   7     ``u_verdict_station_7``               164.4   111.5   M2-M7   191.8                       245.8                 929.0          541.9
   8     ``u_verdict_station_8``               123.5   59.5    M2-M7   128.2                       212.4                 931.6          481.7
   9     ``u_verdict_station_9``               134.2   59.0    M2-M7   139.0                       203.4                 912.8          507.5
   10    ``u_verdict_station_10``              154.0   111.3   M2-M7   163.7                       204.9                 933.9          502.1
   11    ``u_verdict_station_11``              117.3   110.4   M2-M7   75.2                        182.0                 914.8          443.2
   12    ``gen_bank_12.u_verdict_station_12``  72.4    57.4    M1-M7   171.0                       179.5                 909.1          427.3
   13    ``gen_bank_13.u_verdict_station_13``  65.8    111.0   M1-M7   95.5                        194.5                 906.7          464.1
   14    ``gen_bank_14.u_verdict_station_14``  82.3    58.0    M1-M7   163.7                       188.3                 915.2          458.3
   15    ``gen_bank_15.u_verdict_station_15``  81.5    82.4    M1-M7   139.9                       150.5                 915.5          463.3
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   402.9             12    416.0             5     M1-M7
   ================  ====  ================  ====  ======

.. end generated bus plan
