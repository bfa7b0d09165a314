Power and static IR drop of the final layouts (run 7)
=====================================================

Run 7 is the engine built from commit ``930c47a`` and the top built first from the same commit and
then again on the denser top grid of commit ``9bd4650``, each in a clean checkout. Power and static
drop at full load come from the sign-off ``power`` and ``ir`` checks in the group runs of each
level (``build/signoff/cabac_engine/report.json`` and ``build/signoff/cabac_top/report.json``), at
TT in the functional mode over the run proper of ``+test=workload``. The idle and two-busy figures
come from ``make power-share`` on the same layouts, and the sum of the two levels' drops from
``make ir-restate``.

Engine current in the top's grid
--------------------------------

The first top of run 7 failed its ``ir`` check with 2.64% on VDD and 2.72% on VSS against its share
of 2.0%. In the group runs of run 6 the top's power check took no power for the engines, as its
note says, and its IR analysis gave each engine 0 W, so the top's drops recorded before run 7
(0.280% and 0.290% in run 6) came from the top's own cells alone. In run 7 the engine's group run
ended before the top's power check and left its report where the top looks for it, so each engine
counts with the 21.17 mW of its own run and the top's grid carries 133.8 mW in place of 6.6 mW. The
specification gives the top's 2.0% to the grid from the bumps to the engines' pins, so these are
the figures that answer it.

.. code-block:: text

   run 6  note: the power of cabac_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   run 7  note: each cabac_engine counts with the 21.17 mW of its own run
   run 7  fail drop/VDD: 2.6391 % (at most 2), 18.5 mV at g_engine[1].u_engine (92.688, 61.83)
          fail drop/VSS: 2.7241 % (at most 2), 19.1 mV at g_engine[2].u_engine (278.88, 217.35)

Commit ``9bd4650`` gives each rail an M8 and an M9 strap of 2 um every 12.5 um (they were 1.6 um
every 25 um) and lengthens the bump landings from 10 to 16 um. VSS is now fed at 55 landing shapes,
as VDD is (44 before). The rebuilt top passes with 1.74% and 1.77%.

.. list-table:: Static drop of the top at full load, sign-off ``ir``
   :header-rows: 1

   * - Top
     - Power in the analysis (mW)
     - VDD
     - VSS
   * - run 6, engines at 0 W
     - 6.587
     - 0.280% (1.96 mV)
     - 0.290% (2.03 mV)
   * - run 7, commit ``930c47a``
     - 133.794
     - 2.639% (18.5 mV), fails
     - 2.724% (19.1 mV), fails
   * - run 7, commit ``9bd4650``
     - 133.763
     - 1.737% (12.2 mV)
     - 1.770% (12.4 mV)

Power at full load
------------------

.. code-block:: text

   cabac_engine  pass total 21.17 mW on the run test=workload, mode func, corner TT
                 note: activity is counted from 20125.6 to 39493.1 ns of the run's 39890.6
   cabac_top     pass total 133.8 mW on the run test=workload, mode func, corner TT

.. list-table:: Power at TT, full load (mW), sign-off ``power`` of the group runs
   :header-rows: 1

   * - Level
     - Total
     - Standard cells
     - Clock
     - Leakage
     - Macros
   * - ``cabac_engine``, run 6
     - 21.016
     - 5.330
     - 3.321
     - 0.680
     - 15.687 (SRAM, estimate)
   * - ``cabac_engine``, run 7
     - 21.171
     - 5.485
     - 3.496
     - 0.674
     - 15.687 (SRAM, estimate)
   * - ``cabac_top``, run 6
     - 6.587
     - 6.587
     - 3.564
     - 0.027
     - 0 (engines not counted)
   * - ``cabac_top``, run 7, commit ``9bd4650``
     - 133.763
     - 6.734
     - 3.729
     - 0.027
     - 127.028 (six engines)

Standard-cell power is the check's total less its macro power, and the clock figure is the check's
own share of the total that the clock network draws. The block's standard-cell power at full load is
39.64 mW in run 7 (the top's 6.734 mW and six engines at 5.485 mW), against 38.57 mW in run 6, and
its whole power 133.8 mW, of which 94.1 mW is the SRAM estimate.

Idle and two busy engines
-------------------------

``make power-share`` ran the power check of each level once for each run on the layouts of run 7,
the top's on the denser grid of commit ``9bd4650``:

.. code-block:: text

   level   run        window ns  cells mW  macros mW  corner
   ENGINE  idle          4192.5     0.099      0.745  TT, mode func
   ENGINE  two_busy     19210.0     5.692     16.275  TT, mode func
   ENGINE  workload     19367.5     5.485     15.687  TT, mode func
   TOP     idle          4192.5     3.908    127.028  TT, mode func
   TOP     two_busy     19210.0     5.702    127.028  TT, mode func
   TOP     workload     19367.5     6.734    127.028  TT, mode func
   full load standard-cell power 39.642 mW (6 engines)
   pass  idle standard-cell power 4.503 mW is 11.4% of full load (at most 15%)
   pass  two_busy standard-cell power 17.482 mW is 44.1% of full load (at most 45%)

The top's macro column is the six engines at the power of the engine's own full-load run, which the
shares leave out: each share takes the top's own cells from its run and the engines' cells from the
engine's run of the same name, every engine copy counted as engine 0.

.. list-table:: Standard-cell power at TT (mW) and shares of full load
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
     - Limit
   * - engine, idle (SRAM estimate beside it)
     - 0.095 (0.745)
     - 0.099 (0.745)
     -
   * - engine, two busy (SRAM estimate beside it)
     - 5.532 (16.275)
     - 5.692 (16.275)
     -
   * - top, idle
     - 3.733
     - 3.908
     -
   * - top, two busy
     - 5.553
     - 5.702
     -
   * - full load, six engines and the top
     - 38.565
     - 39.642
     -
   * - idle, six engines and the top
     - 4.304 (11.2%)
     - 4.503 (11.4%)
     - 15%
   * - two busy engines
     - 16.996 (44.1%)
     - 17.482 (44.1%)
     - 45%

The run 6 column is the engine of run 3 with the top of run 6. ``make idle-memories`` passed on
run 7: no memory is enabled in the idle window.

Static IR drop
--------------

.. code-block:: text

   cabac_engine  pass drop/VDD 0.29414 % (at most 0.4), 2.06 mV at u_reader.u_window.u_macro (26.204, 16.08)
                 pass drop/VSS 0.24629 % (at most 0.4), 1.72 mV at u_reader.u_window.u_macro (26.204, 16.08)
   cabac_top     pass drop/VDD 1.7369 % (at most 2), 12.2 mV at g_engine[1].u_engine (92.688, 61.83)
                 pass drop/VSS 1.7703 % (at most 2), 12.4 mV at g_engine[5].u_engine (465.072, 61.83)

   rail      engine %    top %    sum %   x1.25 %
   VDD         0.2941   1.7369   2.0310    2.5388  pass (at most 3.0%)
   VSS         0.2463   1.7703   2.0166    2.5207  pass (at most 3.0%)

.. list-table:: Static drop at full load, sign-off ``ir`` of the group runs, and ``make ir-restate``
   :header-rows: 1

   * - Rail
     - Engine (at most 0.4%)
     - Top (at most 2.0%)
     - Sum
     - Sum at 1.25 times full load (at most 3%)
   * - VDD, run 6
     - 0.294%
     - 0.280%, engines at 0 W
     - 0.574%
     - 0.718%
   * - VDD, run 7
     - 0.294% (2.06 mV)
     - 1.737% (12.2 mV)
     - 2.031%
     - 2.539%
   * - VSS, run 6
     - 0.246%
     - 0.290%, engines at 0 W
     - 0.536%
     - 0.670%
   * - VSS, run 7
     - 0.246% (1.72 mV)
     - 1.770% (12.4 mV)
     - 2.017%
     - 2.521%

With the first top of run 7 the sums at 1.25 times full load were 3.667% and 3.713%, and
``make ir-restate`` failed. The engine's drop is that of run 6, and its worst point is still the
prefetch window's macro. At the top the worst points are the engines' own supply terminals, from
5.2 to 12.2 mV on VDD and from 6.3 to 12.4 mV on VSS. The top's own cells see at most 3.6 mV on VDD
and 3.2 mV on VSS, at leaf clock buffers in the spine beside engines 0 and 4. Along the spine the
drop rises beside each column of engines.

The check takes each engine's current in at its centre column. In its current file the whole
30.2 mA of an engine enters its M6 pins at x = 92.688, 278.88 or 465.072 um, over 40 segments for
each engine, and the largest current of the grid, 4.2 mA, runs from there to the nearest M7 strap.
An engine draws its current over its whole width, where it would spread over every M7 strap that
crosses the engine, so the top's figure is likely pessimistic. By how much was not measured.

Drop maps of the top
--------------------

Each map shows the worst drop over squares of 2.16 um from the pin voltages of the top's ``ir``
check (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), with north up. Grey is where no pin of
the rail lies, mostly the six engines. Each engine has a single terminal at its centre, drawn as a
small square. The worst pin is ringed. The pictures are drawn by ``scripts/ir_map.py``
(``make ir-maps``, which writes both rails of both levels to ``build/checks/ir``) and copied here.

.. image:: 2026-12-21-power-ir-top-vdd.png
   :width: 560
   :alt: VDD drop of the top of run 7, scale 0 to 12.16 mV, worst at engine 1

.. image:: 2026-12-21-power-ir-top-vss.png
   :width: 560
   :alt: VSS drop of the top of run 7, scale 0 to 12.39 mV, worst at engine 5

SRAM power in the analysis
--------------------------

The memories have a typical view only, which charges internal power on their clock pins in every
cycle in which the engine's gated clock runs. On top of it the engine's configuration adds the
specification's estimate for each memory, scaled by the highest enable duty of its kind in the
full-load run (``[power] macro_mw``). ``make memory-duty`` builds the RTL with an enable monitor
bound to every memory, runs ``+test=workload``, counts each memory's enabled cycles against the
free-running core clock, and prints the estimate at the highest duty of each kind. Every SRAM figure
in this record is therefore an estimate.

.. list-table:: Added SRAM power per instance (``signoff/cabac_engine.toml``)
   :header-rows: 1

   * - Memory
     - Per engine
     - Estimate at 800 MHz, enabled every cycle (mW)
     - Highest enable duty
     - ``macro_mw``
   * - ``fakeram_256x128`` (init table, neighbour row)
     - 2
     - 2.0
     - 1.9%
     - 0.038
   * - ``fakeregfile_128x64`` (context banks)
     - 2
     - 1.2
     - 0.6%
     - 0.007
   * - ``fakeregfile_64x64`` (prefetch window)
     - 1
     - 0.9
     - 1.3%
     - 0.011

The duties were counted at commit ``122642b`` and again on the RTL and bench of run 7 (commit
``40c3646``), which gave the same three figures.

Not measured
------------

The two-busy share of run 7 and the script's idle share wait for ``make power-share`` (above).
Dynamic drop, and power and drop at SS and FF, were not analysed. Glitch power is left out, since
the activity comes from a simulation without cell delays. The memories' real power is unknown
beyond the typical view and the estimate above. The drop in the package and the redistribution
layer comes on top of these figures, since the analysis takes an ideal supply at each bump landing
shape. Current density is not judged by the check and was not looked at here.
