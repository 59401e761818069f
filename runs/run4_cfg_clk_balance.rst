Run 4: cfg_clk delayed to the core clock's latency
==================================================

Run 3's whole sign-off failed only on slack. Its largest miss was shift-mode
hold, -140.7 ps at SS on 661 paths from ``cfg_clk`` flops into ``clk`` flops.
The ``cfg_clk`` tree was 141 ps deep at SS and the ``clk`` tree 320 ps, and the
tester drives both clocks in phase during scan. Run 4 starts from run 3's
placed database. ``flow/cts.tcl`` now inserts BUFx4 cells at the ``cfg_clk``
root after the tree, until the mean ``cfg_clk`` latency at SS is within 15 ps
of the ``clk`` mean. In the functional mode the two clocks are asynchronous,
and the register port's budgets count from the mean arrival, so the delay
costs nothing there::

  cfg_clk mean 143.7 ps, clk mean 332.4 ps at slow
  cfg_clk delayed by 8 BUFx4_ASAP7_75t_L cells: mean 336.1 ps at slow, -3.7 ps short of clk

All other stages were unchanged. Global route had no overflow (setup WNS
-42.0 ps, TNS -888.4 ps after repair). Detailed routing took 62.2 minutes on 12
threads and converged to 0 violations (12,897 after iteration 0, 1,246 after
iteration 1). Final stage reports with extracted parasitics::

  6_final, mode func
  slow  setup WNS    -15.4 ps  TNS      -54.9 ps
  slow  hold  WNS      9.1 ps
  fast  hold  WNS     -3.0 ps  TNS       -3.0 ps
  clk     slow latency mean  320.0 ps, spread 62.6 ps
  cfg_clk slow latency mean  342.1 ps, spread 11.8 ps

``signoff`` slack, run 3 against run 4:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 3
     - Run 4
   * - setup, func, SS
     - -14.6 ps, 11 endpoints, TNS -58.6 ps
     - -15.4 ps, 8 endpoints, TNS -54.9 ps
   * - hold, func, FF
     - +1.7 ps
     - -3.0 ps, 1 endpoint (skid register into window SRAM 1)
   * - hold, shift, SS
     - -140.7 ps, 661 endpoints, TNS -34.43 ns
     - -32.1 ps, 34 endpoints, TNS -0.89 ns
   * - hold, shift, FF
     - -98.6 ps, 705 endpoints
     - -19.4 ps, 35 endpoints
   * - output hold, shift (``scan_out[7]``)
     - -78.2 ps at SS
     - met

The shift misses left run the other way, from ``u_regs.read_data_q`` (clk)
into ``reg_rdata`` (cfg_clk). Neither the flow's shift repair nor its reports
see them: they hold ``scan_en`` at 1, as the mode does, and OpenSTA then turns
off the scan flops' D-pin hold checks. ``signoff`` times these checks, and the
same paths capture in a scan capture cycle. The next step is a shift repair
session that leaves ``scan_en`` free. The functional FF hold miss arose in
detailed routing. Both are for the routed ECO, which does not work yet
(run 3).
