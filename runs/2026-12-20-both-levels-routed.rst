Both levels routed to GDS
=========================

Both levels were taken from placement through clock tree, repair, global and detailed routing, a
repair on the extracted routes, fill and the GDS merge (flow of commit ``6d13835``, RTL unchanged
since commit ``f022439``). The top is built on the engine's views written from the final engine, one
corner a session, and its GDS holds the engine's own stream.

.. image:: 2026-12-20-top-global-route.png
   :width: 560
   :alt: top after global routing, six engine abstracts around the spine, hold buffers yellow

Three faults on the way
-----------------------

The first top repair stopped on ten unconstrained endpoints. They were the AXI4-Lite address bits
1:0 and the protection bits, which nothing reads. The flow's endpoint check now lists an input
without a load and leaves it to the sign-off structure check.

With the tree built, the reset input ``rst_n`` missed its 625 ps bound by 5.9 ps. Its input delay
was counted from the tree's mean arrival (498 ps), so the bound left 127 ps for the wire to the
synchronizer. The reset inputs now count from the clock edge at the pin, as the bound intends.

The engine's timing views had been written without the extracted wires, since the extraction was
not made available to the timer. Flat timing of the first top read -31.4 ps where the top alone read
+98 ps. With the wires in the views the engine's ``clk`` to ``desc_ready`` arc grew from 329 to
488 ps, and the top was built again on them.

Clock trees
-----------

The engine's tree has 1,400 buffers, 278.5 ps of mean latency at SS and 55 ps of skew at the flops.
At the top the tree builder balances the engines' clock pins by the insertion delay in their views,
so the pins are reached at about 200 ps and the engines' flops land 30 to 70 ps after the top's own
flops. The ``axil_clk`` tree is much shorter than the ``clk`` tree, so a chain of 15 buffers at the
``axil_clk`` port delays it to the ``clk`` tree's mean arrival (556.0 against 550.1 ps before
detailed placement).

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global placement
     - +41.3
     - 0
     - +29.0
   * - clock tree (1,922 buffers, 15 at the ``axil_clk`` port)
     - -24.5
     - -116.5
     - -32.3
   * - repair behind the tree (1,697 hold buffers)
     - +65.1
     - 0
     - +5.8
   * - global route with hold repair (1,617 more)
     - +20.7
     - 0
     - +0.6
   * - detailed route, extracted
     - +49.6
     - 0
     - +1.8
   * - repair on the extracted routes
     - +49.6
     - 0
     - +1.8

Setup is at SS in the functional mode and hold the worst of SS and FF. The engine reached +35.2 ps
and +7.2 ps after detailed routing, and its repair stage found nothing to do. Global routing of the
top ended with no overflow at 13.4% usage. Its tightest cell, at (377.3, 158.5) um on the spine, is
filled to 118% of what detailed routing can fill, and 0.9% of the die is above 100%. Detailed
routing of both levels and the top's repair left no violation.

An earlier build of the same flow, whose delay buffers abutted, ended at -1.6 ps of hold after
detailed routing, and the repair on the extracted routes added 227 hold buffers and routed 438 nets
again, to +9.4 ps and +9.9 ps. In the final build the repair found nothing to do. In the earlier
build the worst functional path ran from ``bs_in_engine[0]`` to the inbound distribution's beat
register, with five hold buffers on it. The hold buffers serve the inputs whose
minimum delay is 0 against the tree's mean arrival, and the engines' inputs, whose flops are
clocked after the top's.

Flat timing and clock trees
---------------------------

Flat timing links the top's final netlist with the engine's final netlist for all six instances and
reads each level's extracted wires. The engine's netlist and parasitics are those of its sign-off
run, and the top's come from the flow (``6_final.v`` and the SPEF written with the top's views),
since no sign-off run of the top had ended. All four runs pass.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Setup across an engine edge (ps)
     - Hold across an engine edge (ps)
   * - ``func``
     - SS
     - +45.3
     - +12.4
     - +88.9
     - +64.0
   * - ``func``
     - FF
     - +302.0
     - +1.0
     - +308.8
     - +25.8
   * - ``shift``
     - SS
     - +364.4
     - +12.4
     - +4483.3
     - +64.0
   * - ``shift``
     - FF
     - +501.3
     - +1.0
     - +4684.0
     - +25.8

The worst setup path lies inside the engines, from the HEVC CU state to the residual unit's state
(+45.3 ps in four of the six copies, as in the engine alone). The worst hold path runs from
``s_axil_wdata[12]`` to the AXI4-Lite slave's write-data register (+1.0 ps at FF). The first flat run
found ``scan_out[1]`` driven twice in the top's netlist, by the port buffer and by a chain-end
buffer whose net kept the port's name. The final stage now renames such a net.

.. code-block:: text

   level  corner clock    sinks         count      min     mean      max     skew   against the flops' mean
   engine SS     clk      flops          8867    265.2    277.7    293.4     28.2
   engine SS     clk      memories          5    238.8    275.0    291.8     53.0   -38.9 to +14.1
   top    SS     clk      flops         11041    489.1    496.9    509.1     20.0
   top    SS     clk      engine_pins       6    231.1    234.7    239.2      8.1   -265.7 to -257.7
   top    SS     axil_clk flops           155    557.1    558.2    559.5      2.4
   flat   SS     clk      engine_flops  53202    484.5    502.4    523.2     38.7   -12.4 to +26.3
   flat   SS     clk      memories         30    458.1    499.7    521.6     63.5   -38.8 to +24.7

The engines' flops land within -12 to +26 ps of the top's flops. The ``axil_clk`` flops are 61 ps
later than the ``clk`` flops after routing, where the tree step had left them within 10 ps on its
placement estimate. Every crossing between the two trees still meets timing, but the balance is
looser than intended.
