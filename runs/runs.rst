Runs
====

One line per flow run that decided something. Timing is setup at the slow
corner in functional mode unless said otherwise; before the clock tree the
clocks are ideal.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 12 10 12 10 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - detailed placement
     - -16.0
     - -42.2
     - not timed
     - 0.0996 (placer)
     - not run
     - 6,172.8 (+ 2,762.1 macros)
   * - 2
     - clock tree
     - -27.9
     - -178.8
     - +9.8 (FF)
     -
     - not run
     - 7,209.8
   * - 2
     - global route
     - -44.5
     - -984.9
     - +9.7 (FF)
     - 0
     - not run
     - 7,339.9
   * - 2
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 15,758 (iteration 0)
     - 7,339.9
   * - 3
     - clock tree
     - -27.9
     - -143.9
     - +4.4 (FF)
     -
     - not run
     - 7,174.4
   * - 3
     - global route
     - -42.0
     - -925.5
     - +7.2 (FF)
     - 0
     - not run
     - 7,235.7
   * - 3
     - detailed route, final, sign-off
     - -14.6
     - -58.6
     - +1.7 (FF, func); -140.7 (SS, shift)
     - 0
     - 0 router, 0 deck
     - 7,145.3 (sign-off count)
   * - 4
     - detailed route, final, sign-off
     - -15.4
     - -54.9
     - -3.0 (FF, func); -32.1 (SS, shift)
     - 0
     - 0 router
     - 7,229.1 (flow count)
   * - 5
     - clock tree
     - -10.1
     - -10.1
     - +9.8 (FF)
     -
     - not run
     - 7,166.0
   * - 5
     - global route
     - +2.9
     - 0
     - +7.7 (FF)
     - 0
     - not run
     - 7,201.6
   * - 5
     - detailed route, final, sign-off
     - -3.8
     - -3.8
     - +1.9 (FF, func); -9.6 (FF, shift)
     - 0
     - 0 router, 0 deck
     - 7,111.2 (sign-off count)
   * - 6
     - routed ECO on run 5, whole block routed again, final, sign-off
     - +5.1
     - 0
     - +9.2 (FF, func); +5.5 (FF, shift)
     - 0
     - 0 router, 0 deck
     - 7,122.5 (sign-off count)
   * - 7
     - clock tree, from an empty build folder
     - +0.6
     - 0
     - +10.0 (FF)
     -
     - not run
     - 7,132.1
   * - 7
     - global route
     - +0.1
     - 0
     - +4.4 (FF)
     - 0
     - not run
     - 7,197.9
   * - 7
     - detailed route, routed ECO, final, sign-off (``runs/run7_clean.rst``)
     - -6.2
     - -21.6
     - +7.3 (FF, func and shift)
     - 0
     - 0 router, 0 deck
     - 7,122.4 (sign-off count)
   * - 8
     - clock tree, from an empty build folder
     - +0.6
     - 0
     - +9.8 (FF)
     -
     - not run
     - 7,133.6
   * - 8
     - global route
     - -1.0
     - -1.0
     - +6.4 (FF)
     - 0
     - not run
     - 7,198.8
   * - 8
     - detailed route, routed ECO, final (``runs/run8_clean.rst``); sign-off
       ``slack`` passed
     - +10.6 (flow)
     - 0
     - +7.6 (FF, flow)
     - 0
     - 0 router
     - 7,215.1 (flow, before fill)
   * - 9
     - clock tree to detailed route, from an empty build folder
     - as run 8
     - as run 8
     - as run 8
     - 0
     - 0 router
     - as run 8
   * - 9
     - routed ECO with electrical repair, final (``runs/run9_clean.rst``);
       sign-off ``electrical`` passed, ``slack`` failed
     - -0.133 (sign-off, 1 endpoint)
     - -0.133
     - +8.6 (FF)
     - 0
     - 0 router, 0 deck
     - 7,129.1 (sign-off count)
   * - 10
     - clock tree to detailed route, from an empty build folder
     - as run 8
     - as run 8
     - as run 8
     - 0
     - 0 router
     - as run 8
   * - 10
     - routed ECO without the electrical margin, at ``d7976be``
       (``runs/run10_clean.rst``)
     - -17.6 (flow)
     - -17.6
     - +8.1 (FF, flow)
     - 0
     - 0 router
     - 7,217.7 (flow, before fill)
   * - 10
     - Vt ECO, final, sign-off at ``8dd753c`` in the same build folder;
       ``SIGNOFF PASS``
     - +8.147 (sign-off)
     - 0
     - +8.06 (FF)
     - 0
     - 0 router, 0 deck
     - 7,127.7 (sign-off count)
   * - 11
     - placement and clock tree at ``7ca8541`` (``runs/run11_rtl_repairs.rst``)
     - -256.6 (clock tree)
     - -33,694.1
     - +11.2 (SS)
     -
     - not run
     - 7,311.5 (flow)
   * - 11
     - clock tree to the routed ECO at ``5b4394d``, stopped on port skew
     - -1.7 (global route)
     - -1.7
     - +10.0 (FF)
     - 0
     - 0 router
     - 7,248.1 (flow, global route)
   * - 12
     - whole run from an empty build folder at ``b789781``
       (``runs/run12_clean.rst``); ``SIGNOFF FAIL`` on ``electrical`` alone
       (slew at FF, 22 pins, pending)
     - +11.457 (sign-off)
     - 0
     - +8.811 (FF)
     - 0
     - 0 router, 0 deck
     - 7,171.9 (sign-off count)
   * - 13
     - slew stage, Vt ECO, final and sign-off at ``4dd8045`` in run 12's build
       folder (``runs/run13_slew_stage.rst``); ``SIGNOFF PASS``
     - +5.978 (sign-off)
     - 0
     - +8.970 (FF)
     - 0
     - 0 router, 0 deck
     - 7,172.3 (sign-off count)
   * - 14
     - whole run from an empty build folder at ``4dd8045``
       (``runs/run14_clean.rst``); ``SIGNOFF PASS``, the same databases as
       runs 12 and 13
     - +5.978 (sign-off)
     - 0
     - +8.970 (FF)
     - 0
     - 0 router, 0 deck
     - 7,172.3 (sign-off count)
