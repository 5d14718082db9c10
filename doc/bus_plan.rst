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
commit 25c039e.

.. table:: Candidate buses

   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   Bank  Station                            x (um)  y (um)  Layers  Bank to station (um)  Station to tournament (um)  Slack in (ps)  Slack out (ps)
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============
   0     ``u_cand_station_0``               46.2    183.4   M1-M7   74.7                  277.1                       948.4          396.4
   1     ``u_cand_station_1``               41.5    151.1   M2-M6   15.8                  166.2                       974.1          346.5
   2     ``u_cand_station_2``               79.3    169.9   M2-M7   62.8                  117.9                       971.7          314.6
   3     ``u_cand_station_3``               72.5    133.7   M2-M4   14.4                  53.6                        984.1          284.4
   4     ``u_cand_station_4``               84.1    137.2   M1-M5   29.4                  44.4                        973.1          264.2
   5     ``u_cand_station_5``               83.7    159.9   M1-M6   44.7                  109.0                       969.1          318.8
   6     ``u_cand_station_6``               207.2   60.1    M1-M6   54.5                  304.0                       939.7          434.4
   7     ``u_cand_station_7``               192.1   104.1   M1-M5   48.0                  219.6                       941.8          391.1
   8     ``u_cand_station_8``               119.1   88.1    M1-M5   20.2                  79.3                        930.3          277.7
   9     ``u_cand_station_9``               173.6   101.0   M1-M6   58.7                  151.1                       950.4          323.1
   10    ``u_cand_station_10``              127.0   55.1    M1-M7   84.3                  142.0                       939.4          349.5
   11    ``u_cand_station_11``              138.1   113.1   M1-M5   17.5                  77.9                        975.0          294.5
   12    ``gen_bank_12.u_cand_station_12``  44.2    67.6    M1-M6   62.4                  186.2                       914.1          414.0
   13    ``gen_bank_13.u_cand_station_13``  43.6    103.1   M1-M6   13.8                  128.0                       976.3          343.4
   14    ``gen_bank_14.u_cand_station_14``  84.6    68.3    M2-M5   32.9                  93.5                        986.1          374.5
   15    ``gen_bank_15.u_cand_station_15``  72.9    113.0   M1-M6   14.6                  30.5                        957.5          318.2
   ====  =================================  ======  ======  ======  ====================  ==========================  =============  ==============

.. table:: Verdict buses

   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   Bank  Station                               x (um)  y (um)  Layers  Tournament to station (um)  Station to bank (um)  Slack in (ps)  Slack out (ps)
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============
   0     ``u_verdict_station_0``               66.4    156.0   M1-M7   79.6                        234.7                 946.9          437.9
   1     ``u_verdict_station_1``               68.0    155.8   M1-M7   80.4                        196.6                 946.9          508.8
   2     ``u_verdict_station_2``               79.3    156.3   M1-M7   75.1                        229.5                 919.1          485.2
   3     ``u_verdict_station_3``               69.2    134.9   M1-M7   104.4                       185.4                 919.1          480.6
   4     ``u_verdict_station_4``               96.7    127.5   M1-M7   86.2                        224.9                 919.1          514.9
   5     ``u_verdict_station_5``               96.4    151.7   M1-M7   63.6                        174.5                 935.2          489.8
   6     ``u_verdict_station_6``               140.0   98.0    M1-M7   220.4                       349.1                 930.6          490.6
   7     ``u_verdict_station_7``               149.7   104.8   M1-M7   228.9                       173.4                 925.2          495.4
   8     ``u_verdict_station_8``               115.5   86.8    M1-M7   173.4                       266.3                 936.4          554.9
   9     ``u_verdict_station_9``               136.3   91.2    M1-M7   221.0                       366.3                 930.6          466.6
   10    ``u_verdict_station_10``              124.1   87.5    M1-M7   184.6                       264.2                 918.9          504.6
   11    ``u_verdict_station_11``              125.3   101.2   M1-M7   173.5                       189.0                 925.6          504.6
   12    ``gen_bank_12.u_verdict_station_12``  69.4    74.3    M1-M7   159.3                       205.5                 925.6          437.6
   13    ``gen_bank_13.u_verdict_station_13``  60.6    85.7    M1-M7   176.3                       184.8                 925.6          503.4
   14    ``gen_bank_14.u_verdict_station_14``  80.2    74.5    M1-M7   166.7                       180.5                 925.6          534.9
   15    ``gen_bank_15.u_verdict_station_15``  79.1    84.2    M1-M7   135.6                       186.0                 925.6          457.1
   ====  ====================================  ======  ======  ======  ==========================  ====================  =============  ==============

.. table:: Window broadcast

   ================  ====  ================  ====  ======
   Longest run (um)  Bank  Worst slack (ps)  Bank  Layers
   ================  ====  ================  ====  ======
   365.3             13    439.9             0     M1-M7
   ================  ====  ================  ====  ======

.. end generated bus plan
