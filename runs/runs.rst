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
