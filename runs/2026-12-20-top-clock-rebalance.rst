Top with the axil_clk tree rebalanced on the routes
====================================================

Run 3 left the ``axil_clk`` flops clocked 61.3 ps after the ``clk`` flops at SS, after routing and
extraction, where the clock tree stage had matched the two trees' mean arrivals within 10 ps. The
match rested on estimated wires: the ``clk`` tree reaches 11,041 flops across the whole die, and
its routed wires came out about 60 ps faster than the estimate, while the ``axil_clk`` tree is a
short tree behind a chain of 15 delay buffers at its port, whose delay hardly moved.

The repair stage on the extracted routes now measures both means again. It takes out the delay
buffers nearest the port that bring the two means closest (2 of the 15 here), routes the port net
again with the repair's own changes, and fails if the means end more than 15 ps apart. Run 4 is
the top rebuilt with this stage (flow of commit ``c2a7916``), on the engine of run 3, which did not
change. The stages before the repair stage gave the same figures as in run 3.

.. image:: 2026-12-20-top-final.png
   :width: 560
   :alt: final top, six engines in two rows around the spine, fill and decap cells everywhere

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - repair stage, SS setup (ps)
     - +49.6
     - +49.6
   * - repair stage, hold at SS and FF (ps)
     - +1.8
     - +11.0
   * - buffers at the ``axil_clk`` port
     - 15
     - 13
   * - hold buffers added in the repair stage
     - 0
     - 249
   * - nets routed again, router violations
     - none
     - 481, 0
   * - mean arrival at SS, ``clk`` flops (ps)
     - 496.9
     - 501.1 (flat)
   * - mean arrival at SS, ``axil_clk`` flops (ps)
     - 558.2
     - 500.5 (flat)
   * - flat timing, func SS setup (ps)
     - +45.3
     - +45.3
   * - flat timing, hold at SS and FF (ps)
     - +12.4, +1.0
     - +23.6, +7.3

The flat figures come from ``make flat-timing clock-report`` on the engine's netlist and SPEF of
its sign-off group run and on the top's netlist and SPEF exported by a sign-off run of the
``parasitics`` check on the rebuilt top.

.. code-block:: text

   routed: mean arrivals clk 496.8 ps, axil_clk 558.1 ps
   axil_clk: 15 delay buffers, 2 to take out
   ECO: 481 nets routed again
   router violations 0, wiring faults 0
   repaired: mean arrivals clk 496.8 ps, axil_clk 504.6 ps

   flat   SS     clk      flops         11041    493.8    501.1    514.1     20.3
   flat   SS     axil_clk flops           155    499.4    500.5    501.8      2.4
   flat   SS     clk against axil_clk, flops' mean latency: +0.6 ps

The repair stage was first run with a chain search that counted the driver among a net's pins, so
it found one buffer and took none out, and the stage failed on its own 15 ps bound (61.3 ps). The
search now counts loads only.

Sign-off group run
------------------

A group run of the sign-off command on the rebuilt top (every check but bench, coverage, mutants,
gatesim, rtl and drc, which ran on their own) passed 21 checks. It failed ``goals``, whose figure
comes from the bench, which was not in the group, and left ``levels`` open, because the engine has
no whole run that ended. The structure check now passes with the unread AXI4-Lite inputs listed.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 83 s
   PASS  power        4 of 4 items passed, 2431 s
   PASS  slack        36 of 36 items passed, 2795 s
   PASS  ir           2 of 2 items passed, 2872 s
   PASS  clocks       16 of 16 items passed, 4583 s
   figures: synth_cells=38011 die_area_um2=1.5582e+05 core_area_um2=1.469e+05 cell_area_um2=8131.8
            wire_length_um=7.8737e+05 power_mw=8.3099 period_ns=1.25 setup_slack_ns=0.054474
            hold_slack_ns=0.010513 timed_endpoints=51148 exceptions=6 excepted_endpoints=8

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Earlier tops of run 3
     - Run 4
   * - func setup at SS (ps)
     - +16.0 (before the last tree fix of run 3)
     - +54.5
   * - hold at FF (ps)
     - +10.4
     - +10.5
   * - mean clock arrival at SS, ``clk`` and ``axil_clk`` (ps)
     - not recorded
     - 501.2 and 500.4
   * - IR drop, VDD and VSS, of 2%
     - 0.336% and 0.360%
     - 0.336% and 0.360%
   * - power at TT on the full load (mW)
     - 8.311
     - 8.310
