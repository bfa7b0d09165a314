Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner in the
functional mode, with scan flops, clock gates, 5% OCV and 35 ps of setup uncertainty; before the
clock tree the clocks are ideal. Overflow and DRC stay empty until a run reaches global and detailed
routing. The record named in the last column gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``cabac_engine``
     - global placement
     - +42.4
     - 0
     - +11.5
     - not run
     - not run
     - 6,970
     - `first synthesis and placement <2026-12-20-first-placement.rst>`_
   * - 1
     - ``cabac_top``, 8 engines
     - global placement
     - +28.0
     - 0
     - +22.2
     - not run
     - not run
     - 9,344
     - `first synthesis and placement <2026-12-20-first-placement.rst>`_
   * - 2
     - ``cabac_engine``
     - detailed routing, extracted
     - +36.5
     - 0
     - +8.3
     - none
     - 0
     - 7,318
     - `six engines, engine routed <2026-12-20-engine-routed.rst>`_
   * - 2
     - ``cabac_top``, 6 engines
     - global placement
     - +34.7
     - 0
     - +21.3
     - not run
     - not run
     - 7,887
     - `six engines, engine routed <2026-12-20-engine-routed.rst>`_
   * - 3
     - ``cabac_engine``
     - final, GDS, views
     - +35.2
     - 0
     - +7.2
     - none
     - 0
     - 7,318
     - `both levels routed to GDS <2026-12-20-both-levels-routed.rst>`_
   * - 3
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +49.6
     - 0
     - +1.8
     - none
     - 0
     - 8,265
     - `both levels routed to GDS <2026-12-20-both-levels-routed.rst>`_
   * - 4
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +49.6
     - 0
     - +11.0
     - none
     - 0
     - 8,286
     - `axil_clk tree rebalanced on the routes <2026-12-20-top-clock-rebalance.rst>`_
   * - 5
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +22.8
     - 0
     - +9.9
     - none
     - 0
     - 8,238
     - `clock gates for the synchronous-reset registers <2026-12-21-top-clock-gates.rst>`_
   * - 6
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +19.3
     - 0
     - +9.8
     - none
     - 0
     - 8,292
     - `top clock tree built for power <2026-12-21-top-clock-power.rst>`_
   * - 7
     - ``cabac_engine``
     - final, GDS, views
     - +34.9
     - 0
     - +8.0
     - none
     - 0
     - 7,311
     - `closure of both levels <2026-12-21-closure-run-7.rst>`_
   * - 7
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +83.1
     - 0
     - +10.3
     - none
     - 0
     - 8,227
     - `closure of both levels <2026-12-21-closure-run-7.rst>`_
   * - release 1.0
     - ``cabac_engine``
     - final, GDS, views
     - +34.9
     - 0
     - +8.0
     - none
     - 0
     - 7,311
     - `release 1.0 run <2026-12-22-release-1.0.rst>`_
   * - release 1.0
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +83.1
     - 0
     - +10.3
     - none
     - 0
     - 8,227
     - `release 1.0 run <2026-12-22-release-1.0.rst>`_
   * - 8
     - ``cabac_engine``
     - final, GDS, views
     - +55.7
     - 0
     - +7.4
     - none
     - 0
     - 7,366
     - `mended RTL, power at SS <2026-12-23-run-8.rst>`_
   * - 8
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +65.0
     - 0
     - +12.3
     - none
     - 0
     - 7,934
     - `mended RTL, power at SS <2026-12-23-run-8.rst>`_
   * - 9
     - ``cabac_engine``
     - final, GDS, views
     - +40.0
     - 0
     - +7.4
     - none
     - 0
     - 7,366
     - `leakage recovery, denser top grid <2026-12-23-run-9.rst>`_
   * - 9
     - ``cabac_top``, 6 engines
     - final, GDS, views
     - +1.7
     - 0
     - +9.0
     - none
     - 0
     - 7,957
     - `leakage recovery, denser top grid <2026-12-23-run-9.rst>`_
