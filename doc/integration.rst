Integration of cabac_top
========================

``cabac_top`` is the CABAC slice-data decoder of the network video recorder SoC, delivered as one
hard block in ASAP7. It holds six hardened ``cabac_engine`` partitions with five SRAM macros each,
and the top-level logic in a spine between the two rows of engines. The SoC's DMA delivers bitstream
beats on ``clk`` (800 MHz), four reconstruction pipes take syntax-element records on the same clock,
and software programs the block over AXI4-Lite on ``axil_clk`` (400 MHz). What is seen at the ports
and registers is specified in Interface of cabac_top. These notes add what the SoC needs to place,
connect, time, power and program the block.

The design is not signed off (see `Known limitations`_). The final layouts are those of run 9, built
from commit ``c8748c3`` on the RTL of commit ``db9de53``. Pins, bumps and placements in these notes
are generated from the final layout of the top. Timing, power and IR figures are of run 9, at SS,
with hold at FF.

Outline and floorplan
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 558.144 x 279.180 um, origin at the lower left corner, 155,822 um2
   * - core
     - inset by 5.4 um from the die edges
   * - engines
     - six of 174.528 x 112.860 um, three above the spine as placed (``N``) and three below it
       mirrored about the x axis (``FS``, ``MX`` in the flow), each with its signal pins facing
       the spine
   * - spine
     - 42.66 um high, from y = 118.26 to 160.92 um, with the top's logic and buses
   * - channels between engines
     - 11.664 um
   * - signal routing
     - M2 to M7 at the top, M2 to M6 inside the engines
   * - supply grid
     - M1 and M2 rails, M5 and M6 straps outside the engines, M7 straps onto the engines' M6 pins,
       M8 and M9 mesh under the bumps

The engine positions are listed in `Pin map`_.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Reason
   * - SoC routing over the block
     - the whole outline on M1 to M9
     - The LEF view obstructs every layer over the die, so the SoC connects only at the signal
       pins and the bump landing shapes.
   * - south edge
     - no pins
     - The pin placement leaves it out.
   * - die margin
     - 5.4 um inside the die edges
     - The rows start at the core, so no standard cell is placed there.
   * - engine halo
     - 1.08 um around each engine
     - The rows, taps and top-level straps stop short of each engine by this much.

Supplies and bumps
------------------

The block has one supply (``VDD``) and one ground (``VSS``). Both are fed only from above, through
landing shapes on M9 that sit on every eighth M9 strap of the same rail, 50 um apart along the
strap, so the shapes of a rail form a 50 um grid. The ``VSS`` grid is offset from the ``VDD`` grid
in both directions. The shapes, their count and their positions are listed in `Pin map`_.

.. list-table:: Straps of the top (from the top's floorplan settings)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - one per row boundary
     - rails of the standard-cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4, a pair of rails
     - the top's cells outside the engines
   * - M6
     - horizontal
     - 0.288
     - 5.4, a pair of rails
     - the top's cells outside the engines
   * - M7
     - vertical
     - 0.544
     - 10.8, alternating rails
     - the top's cells and the engines' M6 supply pins
   * - M8
     - horizontal
     - 2.0
     - 6.25, alternating rails
     - mesh
   * - M9
     - vertical
     - 2.0
     - 6.25, alternating rails
     - mesh and bump landing shapes (2 x 16 um)

The static IR analysis feeds each rail at its M9 shapes alone, with an ideal supply at each shape.
The SoC must therefore connect all landing shapes of both rails, and the drop in the package and the
redistribution layer comes on top of the figures in `Power`_.

Pin map
-------

Pins are placed on three edges of the die. The bitstream port lies on the west edge within the
spine's height, the pipe ports on the east edge within the spine's height, and the AXI4-Lite port,
``irq``, clocks, resets and test ports in a 60 um window centred on the north edge. West and east
pins are on M4 and M6, north pins on M5 and M7. All signal pins are listed at the end of these notes
(`Every signal pin`_), and the LEF of the hand-off views is the reference for the shapes.

.. begin generated pin map

The tables of this section are written by ``scripts/pin_map.py`` from
``build/cabac_top/6_final.def`` and are not edited by hand. The cabac_top die is 558.144 x 279.180
um with its origin at the lower left corner. It has 847 signal pins and 110 supply pins.

.. list-table:: Placed cabac_engine instances (origin in um)
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
   * - ``g_engine[0].u_engine``
     - 5.424
     - 160.920
     - N
   * - ``g_engine[1].u_engine``
     - 5.424
     - 5.400
     - FS
   * - ``g_engine[2].u_engine``
     - 191.616
     - 160.920
     - N
   * - ``g_engine[3].u_engine``
     - 191.616
     - 5.400
     - FS
   * - ``g_engine[4].u_engine``
     - 377.808
     - 160.920
     - N
   * - ``g_engine[5].u_engine``
     - 377.808
     - 5.400
     - FS

.. csv-table:: Signal pins by port (position along the edge in um, y on the west and east edges, x on the north edge)
   :header: Group, Port, Dir, Pins, Edge, Layers, Position
   :widths: 20 18 6 6 8 10 20

   clocks and resets, ``axil_clk``, input, 1, north, M5, 252.972
   clocks and resets, ``axil_rst_n``, input, 1, north, M7, 249.104
   clocks and resets, ``clk``, input, 1, north, M7, 277.264
   clocks and resets, ``rst_n``, input, 1, north, M5, 249.228
   bitstream, ``bs_in_data``, input, 128, west, M4 and M6, 128.748 to 151.312
   bitstream, ``bs_in_engine``, input, 3, west, M4 and M6, 132.300 to 132.752
   bitstream, ``bs_in_first``, input, 1, west, M4, 150.732
   bitstream, ``bs_in_last``, input, 1, west, M4, 129.996
   bitstream, ``bs_in_ready``, output, 8, west, M4 and M6, 131.728 to 134.288
   bitstream, ``bs_in_valid``, input, 1, west, M4, 132.492
   pipes, ``se_out_data``, output, 512, east, M4 and M6, 119.916 to 159.376
   pipes, ``se_out_engine``, output, 12, east, M4 and M6, 142.224 to 147.660
   pipes, ``se_out_first``, output, 4, east, M4 and M6, 147.756 to 148.240
   pipes, ``se_out_last``, output, 4, east, M4 and M6, 147.852 to 148.236
   pipes, ``se_out_ready``, input, 32, east, M4 and M6, 142.476 to 146.960
   pipes, ``se_out_valid``, output, 4, east, M6, 146.064 to 147.856
   AXI4-Lite and interrupt, ``irq``, output, 1, north, M5, 249.132
   AXI4-Lite and interrupt, ``s_axil_araddr``, input, 12, north, M5 and M7, 254.700 to 308.624
   AXI4-Lite and interrupt, ``s_axil_arprot``, input, 3, north, M5 and M7, 253.200 to 308.496
   AXI4-Lite and interrupt, ``s_axil_arready``, output, 1, north, M7, 252.816
   AXI4-Lite and interrupt, ``s_axil_arvalid``, input, 1, north, M5, 253.260
   AXI4-Lite and interrupt, ``s_axil_awaddr``, input, 12, north, M5 and M7, 253.068 to 259.472
   AXI4-Lite and interrupt, ``s_axil_awprot``, input, 3, north, M5 and M7, 253.164 to 253.584
   AXI4-Lite and interrupt, ``s_axil_awready``, output, 1, north, M5, 252.876
   AXI4-Lite and interrupt, ``s_axil_awvalid``, input, 1, north, M5, 253.452
   AXI4-Lite and interrupt, ``s_axil_bready``, input, 1, north, M7, 249.232
   AXI4-Lite and interrupt, ``s_axil_bresp``, output, 2, north, M5, 249.324 to 249.996
   AXI4-Lite and interrupt, ``s_axil_bvalid``, output, 1, north, M7, 249.360
   AXI4-Lite and interrupt, ``s_axil_rdata``, output, 32, north, M5 and M7, 249.420 to 255.376
   AXI4-Lite and interrupt, ``s_axil_rready``, input, 1, north, M5, 250.284
   AXI4-Lite and interrupt, ``s_axil_rresp``, output, 2, north, M5, 250.380 to 254.796
   AXI4-Lite and interrupt, ``s_axil_rvalid``, output, 1, north, M7, 250.384
   AXI4-Lite and interrupt, ``s_axil_wdata``, input, 32, north, M5 and M7, 250.476 to 253.968
   AXI4-Lite and interrupt, ``s_axil_wready``, output, 1, north, M5, 252.204
   AXI4-Lite and interrupt, ``s_axil_wstrb``, input, 4, north, M5 and M7, 252.492 to 254.096
   AXI4-Lite and interrupt, ``s_axil_wvalid``, input, 1, north, M5, 252.300
   test, ``scan_en``, input, 1, north, M5, 270.828
   test, ``scan_in``, input, 9, north, M5 and M7, 252.304 to 253.328
   test, ``scan_out``, output, 9, north, M5 and M7, 306.060 to 309.036
   test, ``test_mode``, input, 1, north, M5, 270.348

.. list-table:: Supply pins (bump landing shapes, centres in um)
   :header-rows: 1

   * - Net
     - Shapes
     - Layer
     - Size (um)
     - Columns
     - Rows
   * - ``VDD``
     - 55
     - M9
     - 2 x 16
     - 11 at x = 10.525 to 510.525, pitch 50
     - 5 at y = 34.525 to 234.525, pitch 50
   * - ``VSS``
     - 55
     - M9
     - 2 x 16
     - 11 at x = 32.4 to 532.4, pitch 50
     - 5 at y = 56.4 to 256.4, pitch 50

.. end generated pin map

At six engines ``bs_in_ready[7:6]`` are high except while the ``clk`` domain is in reset, and a
beat tagged 6 or 7 is accepted, dropped and counted in ``BAD_TAG_COUNT``. The ready bits of
engines 6 and 7 on each pipe (``se_out_ready[8p+6]`` and ``se_out_ready[8p+7]``) have no effect and
can be tied low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Clocks
   * - ``clk``
     - 1.25 ns
     - engines, dispatcher, queue, register file, crossbar
   * - ``axil_clk``
     - 2.5 ns, ``clk`` divided by two outside the block
     - the AXI4-Lite slave and ``irq`` only

The SoC's divider must deliver ``axil_clk`` with each rising edge on a rising edge of ``clk`` at
the block's pins. Every path between the two clocks is timed as a single-cycle synchronous path
and there is no synchronizer, so the pins must be edge-aligned within the margin below. Either
phase of the divider is timed the same way. The testbench runs the phase in which ``axil_clk``
rises with the first edge of ``clk``. The constraints assume a 50% duty cycle on both clocks and
keep 35 ps of setup and 10 ps of hold uncertainty, which is all the margin they hold for jitter.

An offset between the two pins comes straight off the paths between the clocks. When ``axil_clk``
leads ``clk``, paths from ``axil_clk`` to ``clk`` lose hold margin and paths from ``clk`` to
``axil_clk`` lose setup margin, and when it lags, the other two lose. ``make handoff-timing``
reports the worst path of each kind on run 9 from the hand-off views, with the engines as their
models and flat alike:

.. list-table:: Worst paths between the two clocks in the functional mode, run 9
   :header-rows: 1

   * - Paths
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
     - Offset that takes the margin
   * - ``axil_clk`` to ``clk``
     - +558.9 (``u_axil_slave.req_toggle_q`` to ``u_regs.cmd_wdata_q[0]``)
     - +26.8 (``u_axil_slave.req_addr_q[9]`` to ``u_regs.cmd_addr_q[9]``)
     - ``axil_clk`` leading by 26.8 ps (hold), lagging by 558.9 ps (setup)
   * - ``clk`` to ``axil_clk``
     - +1.3 (``u_regs.ack_toggle_q`` to ``u_axil_slave.rdata_q[26]``)
     - +133.4 (``u_regs.ack_rdata_q[13]`` to ``u_axil_slave.rdata_q[13]``)
     - ``axil_clk`` leading by 1.3 ps (setup), lagging by 133.4 ps (hold)

``axil_clk`` must therefore not lead ``clk`` at the pins, and may lag it by at most 133 ps. Both
bounds come on top of the 35 ps and 10 ps of uncertainty, which stay reserved for jitter. The setup
path from ``u_regs.ack_toggle_q`` has +1.3 ps with the hand-off SPEF, which the layout tool
extracted, and +21.3 ps in the sign-off's own extraction (see `Known limitations`_).

Inside the block the two trees reach their registers within 0.4 ps of each other at SS (``clk``
later), and ``axil_clk`` comes 16.2 ps after ``clk`` at FF (run 9). The port budgets count from each
tree's mean arrival at the top's registers (the reference edge), and the SoC's registers that talk
to the block must be clocked at it. The hand-off Liberty views carry the insertion delay as
clock-tree arcs of each clock pin.

.. list-table:: Clock arrival at the top's registers (ps after the clock pin), run 9
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (reference edge)
     - Earliest
     - Latest
     - Skew
   * - ``clk``
     - SS
     - 11,041
     - 489.6
     - 467.0
     - 504.5
     - 37.5
   * - ``axil_clk``
     - SS
     - 155
     - 489.2
     - 482.0
     - 491.6
     - 9.6
   * - ``clk``
     - TT
     - 
     - 346.9
     - 
     - 
     - 
   * - ``axil_clk``
     - TT
     - 
     - 358.2
     - 
     - 
     - 
   * - ``clk``
     - FF
     - 11,041
     - 266.9
     - 254.4
     - 277.2
     - 22.8
   * - ``axil_clk``
     - FF
     - 155
     - 283.0
     - 279.7
     - 286.3
     - 6.6

SS and FF rows come from the clock report (``make clock-report``) on run 9, with the top alone and
the engines through their timing views. TT means come from the sign-off group run of run 9, which
gives no spread. The ``clk`` tree reaches the engines' clock pins at 233.5 ps (SS), and the flops
inside the engines land at 481.8 ps on average, between 25.7 ps before and 23.0 ps after the top's
mean (flat clock report, run 9). The registers on port paths lie within 11.1 ps of the mean for
``clk`` (742 registers, at most 62.5 ps) and within 3.2 ps for ``axil_clk`` (105 registers, at
most 125 ps) at SS (sign-off clocks check, group run of run 9).

In the ``shift`` mode both clock ports carry the same 10 ns shift clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Resets
   * - ``rst_n``
     - ``clk``
     - engines, queue, dispatcher, crossbar, register file and counters, not the SRAM contents
   * - ``axil_rst_n``
     - ``axil_clk``
     - the AXI4-Lite slave only

Both resets are active low and may be asserted and released asynchronously. Each enters a
synchronizer in its domain that takes both edges at a clock edge. Two cycles after the pin falls
the domain's ready and valid outputs are forced low, and one cycle later its logic is in reset. On
release the logic leaves reset first and the ports open one cycle later. The pin-to-synchronizer
wire is bounded at 625 ps inside the block (+295.9 ps at SS on ``rst_n``, run 9). The clock of a
domain must run for at least four cycles while its reset is low. A full reset holds both pins low
for at least eight ``clk`` cycles and releases ``axil_rst_n`` no later than ``rst_n``.

``axil_rst_n`` alone leaves decoding running. An access that had reached the register file completes
there but its response is lost, so the AXI4-Lite master must be reset with the slave or give up that
access. ``rst_n`` alone answers an access in flight with SLVERR, and the slave takes no new access
until the ``clk`` logic is out of reset.

After ``rst_n`` the block is in the drop state, in which all ``bs_in_ready`` bits are high and all
beats are accepted and dropped. A pipe may hold a slice of an engine that ``rst_n`` cut off without
SLICE_END, and the next beat with ``se_out_first`` from that engine on that pipe closes it. The
restart sequence is:

#. Stop the DMA from starting new slices, then pulse ``rst_n`` (both resets after power-up).
#. Let the DMA drain. Its remaining beats are accepted and dropped.
#. After power-up or a scan test, load the init tables (see `Programming`_). They survive ``rst_n``.
#. Write the parameter sets and ``IRQ_ENABLE``, which ``rst_n`` cleared.
#. Write 0x3 to ``CTRL`` (``restart`` and ``enable``). ``STATUS.drop state`` reads 0 afterwards.
#. Push descriptors and start the DMA.

No slice is issued while the block is in the drop state.

Port timing
-----------

Each budget is the SoC's share of the cycle, counted from the reference edge of the port's clock
(see `Clocks`_). For an input it is the latest arrival at the pin. For an output it is what the SoC
needs after the pin, its wire and its register's setup, before the next reference edge. Every
minimum is 0, so an input may change at the reference edge, and an output holds after the
reference edge for at least its hold slack. The analysis drives the inputs from a BUFx2 cell and
loads the outputs with 5 fF.

.. list-table:: Port budgets and slack in the functional mode, run 9
   :header-rows: 1

   * - Ports
     - Clock
     - SoC's share, max
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``bs_in_valid``, ``bs_in_data``, ``bs_in_engine``, ``bs_in_first``, ``bs_in_last``
     - ``clk``
     - 680 ps to the pin
     - +37.7 (``bs_in_engine[0]``)
     - +24.5 (``bs_in_data[80]``)
   * - ``bs_in_ready``
     - ``clk``
     - 680 ps from the pin
     - +153.0 (``bs_in_ready[4]``)
     - +127.6 (``bs_in_ready[7]``)
   * - ``se_out_ready``
     - ``clk``
     - 500 ps to the pin
     - +91.4 (``se_out_ready[1]``)
     - +17.7 (``se_out_ready[5]``)
   * - ``se_out_valid``, ``se_out_data``, ``se_out_engine``, ``se_out_first``, ``se_out_last``
     - ``clk``
     - 500 ps from the pin
     - +218.5 (``se_out_last[0]``)
     - +51.5 (``se_out_data[59]``)
   * - ``s_axil_*`` inputs
     - ``axil_clk``
     - 1.25 ns to the pin
     - +676.0 (``s_axil_wdata[18]``)
     - +68.1 (``s_axil_wdata[10]``)
   * - ``s_axil_*`` outputs, ``irq``
     - ``axil_clk``
     - 1.25 ns from the pin
     - +746.6 (``s_axil_bresp[0]``)
     - +145.5 (``s_axil_rdata[8]``)
   * - ``rst_n``, ``axil_rst_n``
     - none
     - asynchronous
     - +295.9 against the 625 ps bound (``rst_n``)
     - no hold check

The slack comes from the timing reports of the sign-off group run of run 9 (the top alone, engines
through their timing views, extracted wires, 5% OCV). The worst setup slack of an output group is
its worst path to a port. The report lists one path per register input, so the figure of an input
group is the worst register input whose worst path starts at that group, and a path from the group
that is hidden behind a worse path to the same register is not counted. Flat timing of the six
engines and the top passes with +20.7 ps of setup at SS and +7.3 ps of hold at FF
(``make flat-timing`` on run 9).

Bitstream port (DMA)
~~~~~~~~~~~~~~~~~~~~

``bs_in_ready`` leaves the block too late for the DMA to use it in the same cycle, so the DMA
chooses each beat from the ready bits that it registered in the previous cycle. A beat moves in a
cycle in which ``bs_in_valid`` and ``bs_in_ready[bs_in_engine]`` are both high. When the ready bit
of the presented engine is low, the beat has not moved and the DMA may keep it, replace it with a
beat for another engine (new ``bs_in_engine`` and ``bs_in_data``), or withdraw it by dropping
``bs_in_valid``. This differs from the usual valid and ready rule, and it is what keeps a beat for
a full engine from holding up the others. Each engine's beats must still arrive in stream order.

A ready bit rises only for an engine with a queued or running slice, once its clock runs and while
it has room for the beats in flight. The first beat of a slice carries ``bs_in_first`` with the
first slice-data byte at the descriptor's byte offset, and the last carries ``bs_in_last`` with zero
bytes after the slice data. Interface of cabac_top (Bitstream input) gives the rest.

Pipe ports
~~~~~~~~~~

Pipe ``p`` accepts a beat of engine ``e`` on ``se_out_ready[8p+e]``, so a pipe can hold off one
engine without delaying the others. Beats of different engines interleave on one pipe, tagged by
``se_out_engine``, and the pipe must sort them by engine. The block may replace a presented beat
that was not accepted with a beat of another engine, so a pipe must not assume that a presented
beat stays. Interface of cabac_top (Syntax-element output) gives the records and the arbitration.

AXI4-Lite master
~~~~~~~~~~~~~~~~

The slave takes one access at a time, takes a write first when a read and a write meet, and decodes
a 12-bit byte address of 32-bit words. Address bits 1 and 0 and ``awprot`` and ``arprot`` are not
read. The outputs and ``irq`` come straight from ``axil_clk`` registers. The SLVERR cases are
listed in Interface of cabac_top (Registers).

Power
-----

Power was measured at SS (0.63 V, 100 C) in the functional mode over the run proper of three
testbench runs, full load (``+test=workload``, all six engines decoding), idle (``+test=idle``, init
tables loaded, no slice queued) and two busy engines (``+test=two_busy``). The activity comes from a
simulation without cell delays, so glitch power is left out. The engine's figures are those of
engine 0 in the top's run. A busy engine is counted at those figures and an idle one at the idle
figures.

Full-load figures come from the sign-off ``power`` checks of the group runs of run 9, and the idle
and two-busy figures from ``make power-share`` on the same layouts. The top's check counts each
engine at the 20.30 mW of the engine's own run, and the top's own logic is its total less the six
engines.

.. list-table:: Power of each level at SS (mW), run 9
   :header-rows: 1

   * - Level
     - Part
     - Idle
     - Two busy engines
     - Full load
   * - ``cabac_engine``, one copy
     - standard cells
     - 0.287
     - 4.813
     - 4.645
   * - ``cabac_engine``, one copy
     - SRAM (estimate)
     - 0.713
     - 16.243
     - 15.655
   * - ``cabac_top``, own logic
     - standard cells
     - 1.608
     - 3.058
     - 3.793

.. list-table:: Power of the block at SS (mW), sums of the table above
   :header-rows: 1

   * - Part
     - Idle
     - Two busy engines
     - Full load
   * - standard cells, six engines and the top
     - 3.333 (10.5% of full load)
     - 13.835 (43.7%)
     - 31.661
   * - SRAM, 30 macros (estimate)
     - 4.278
     - 35.338
     - 93.930
   * - total
     - 7.611
     - 49.173
     - 125.591

Both shares meet their limits (15% and 45%). An idle engine draws 0.287 mW, nearly all leakage.
In the idle window no SRAM enable rises (``make idle-memories`` on the RTL of run 9).

The SRAM figures are estimates. The memories have a typical view only, and that view charges
internal power on the memory's clock pins in every cycle in which the engine's gated clock runs,
whatever the enables do. On top of it each instance gets the specification's estimate scaled by the
highest enable duty of its type in the full-load run (Pilchuck-CABAC specification, Power and
clock distribution). The duties were counted on the RTL and bench of run 8 (``make memory-duty``).

.. list-table:: Enable duty per memory type at full load, engine 0 of run 8
   :header-rows: 1

   * - Memory
     - Per engine
     - Estimate at 800 MHz, every cycle (mW)
     - Enable duty
     - Added (mW)
   * - ``fakeram_256x128`` (init table, neighbour row)
     - 2
     - 2.0
     - 1.1%
     - 0.022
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

In the idle run the memories draw their leakage in the typical view and the added estimate, since
the engines' clocks are stopped.

Static IR drop is shared out as 0.4% of the supply inside the engine and 2.0% in the top grid at
full load, and the sum must stay within 3% at 1.25 times full load. The full-load power behind it is
20.30 mW per engine (15.65 mW of it the SRAM estimate) and 125.59 mW for the top, engines
included.

.. list-table:: Static drop per rail at SS, sign-off ``ir`` of the group runs of run 9 and ``make ir-restate``
   :header-rows: 1

   * - Rail
     - Engine, full load
     - Top, full load
     - Sum, full load
     - Sum at 1.25 times full load
     - Limit at 1.25 times
   * - ``VDD``
     - 0.363% (2.29 mV)
     - 1.466% (9.24 mV)
     - 1.829%
     - 2.287%
     - 3%
   * - ``VSS``
     - 0.304% (1.92 mV)
     - 1.482% (9.34 mV)
     - 1.787%
     - 2.233%
     - 3%

Both rails meet the limit. The engine's worst drop is at the prefetch window's macro. At the top
the worst points are the engines' own supply terminals (``VDD`` at engine 0, ``VSS`` at engine 5),
where the analysis takes in each engine's whole current (see `Known limitations`_). Dynamic drop
was not analysed.

Programming
-----------

The registers, descriptors, parameter sets and init-table layout are specified in Interface of
cabac_top (sections Registers, Descriptors, Parameter sets and Init tables). A driver works in this
order:

#. Init tables, after power-up and after a scan test. For each word, write ``INIT_ADDR`` and
   ``INIT_DATA0`` to ``INIT_DATA3``, then ``INIT_WRITE``, which sends the word to every engine.
   Words 0 to 189 are used. ``INIT_WRITE`` answers SLVERR while ``STATUS.init pending`` is set, so
   the driver polls that bit low before each ``INIT_WRITE``. An ``INIT_WRITE`` while slices run
   waits until no engine has a slice loaded or running, and slices pushed after it wait behind it.
#. Parameter sets, up to four of eight words. A write to a set that a queued, loaded or running
   slice names answers SLVERR, and ``STATUS.set in use`` shows which sets are named.
#. ``IRQ_ENABLE``, then ``CTRL`` as in `Resets`_.
#. One descriptor per slice: ``DESC0`` to ``DESC2``, then any write to ``DESC_PUSH``. The queue
   holds 32 descriptors for all engines. A push to a full queue is dropped with OKAY and sets
   ``IRQ_STATUS.queue overflow``, so the driver checks ``STATUS.queue count`` first. A push naming
   engine 6 or 7 answers SLVERR. All segments of one HEVC slice go back to back to one engine.
#. Completion. ``IRQ_STATUS`` sets the engine's slice-done bit for every slice and its error bit as
   well for a failed one. ``ENG_LAST_ERROR`` gives the code and stream of the last error, and the
   pipe receives the same code in the slice's SLICE_END record. The codes are listed in Interface
   of cabac_top (Errors).

``irq`` is a level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``IRQ_STATUS`` is cleared by
writing 1. A clearing write that meets a new event on the same bit leaves the bit set, so ``irq``
stays high and the handler sees the event on its next read. ``IRQ_STATUS.bad tag`` reports a beat
that the DMA tagged 6 or 7.

Test and hand-off views
-----------------------

``test_mode`` and ``scan_en`` must be 0 in functional operation. Scan test of the nine chains is
described in Pilchuck-CABAC scan reference. Capture is not a signed-off mode. The memory enables are
held low in shift, and software loads the init tables again after a scan test.

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/cabac_top`` and ``build/handoff/cabac_engine``, reads every view back with a tool
that did not write it, and then writes each folder's manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cabac_top.gds``
     - the final layout with the engines' layout and the standard cells merged in, and empty memory
       cells
   * - ``cabac_top.lef``
     - the abstract, pins and the obstruction of every layer
   * - ``cabac_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the routed level with its extracted wires and built clock trees, engines
       included through their timing models of the same corner
   * - ``cabac_top.v``
     - the logical netlist, engines as instances of ``cabac_engine``, without the cells that have no
       function (fill, decap, taps and tie cells whose output reaches no pin)
   * - ``cabac_top_physical.v``
     - the physical netlist, every cell with its supply connections
   * - ``cabac_top.spef``
     - the extracted wires of the top, with coupling capacitance
   * - ``cabac_top_func.sdc``, ``cabac_top_shift.sdc``
     - each mode's constraints as the routed level reads them, with the budgets resolved against
       the reference registers
   * - ``cabac_top.chains``
     - the scan chains of the final layout, in the format of Pilchuck-CABAC scan reference (Chain
       file)
   * - ``manifest.txt``
     - size and SHA-256 of every file, the commit and whether the worktree was clean, and the final
       database that the views were written from, with its SHA-256

Each level has one SPEF for all corners. The kit has one set of extraction rules, and the sign-off
times every corner with the same parasitics. The chain file is the one that ``make scan-chains``
writes. It gives the md5 sum of the netlist that it describes, and ``make handoff`` fails unless
that sum matches ``cabac_top.v``.

The engine's folder holds the same views of ``cabac_engine``, for flat timing and for checks below
the top. Its netlist and SPEF are needed to time the engines flat, and its chain file to expand the
engine segments of the top's chains.

The LEF, the Liberty models, the SDC files and the manifests of both levels are committed in
``views/``, copied by ``make views`` from the last ``make handoff``. The sign-off's ``rebuilt``
check compares each committed view with the one that ``make handoff`` wrote last, and Liberty
figures must agree within 1%. The GDS, netlists, SPEF and chain files are not committed, and the
manifest identifies them.

Timing from the views
~~~~~~~~~~~~~~~~~~~~~

``make handoff-timing`` times the top twice from the hand-off views, once with the six engines as
their Liberty models and once flat with the engines' netlists and parasitics, in the timer (OpenSTA).
Each corner runs in a session of its own, setup at SS and hold at FF. The figures are those of the
final layouts of run 9.

.. list-table:: Worst slack in the functional mode, run 9
   :header-rows: 1

   * - Paths
     - Engine models (ps)
     - Flat (ps)
     - Worst path
   * - all, setup at SS
     - +1.3
     - +1.3
     - ``u_regs.ack_toggle_q`` to ``u_axil_slave.rdata_q[26]``
   * - the top's own, setup at SS
     - +1.3
     - +1.3
     - ``u_regs.ack_toggle_q`` to ``u_axil_slave.rdata_q[26]``
   * - into an engine, setup at SS
     - +106.0
     - +106.5
     - ``g_engine[3]`` ``scan_out[4]`` to ``g_engine[4]`` ``scan_in[4]``
   * - out of an engine, setup at SS
     - +55.5
     - +55.8
     - ``g_engine[4]`` ``desc_ready`` to ``u_dispatcher.desc_data_q[25]``
   * - all, hold at FF
     - +9.0
     - +7.5
     - models ``u_inbound.ready_q[2]`` to ``u_inbound.bad_tag_q/SI``, flat inside ``g_engine[3]``
       (``u_syntax.u_hevc.u_cu.state_q[338]`` to ``state_q[337]/SI``)
   * - the top's own, hold at FF
     - +9.0
     - +9.0
     - ``u_inbound.ready_q[2]`` to ``u_inbound.bad_tag_q/SI``
   * - into an engine, hold at FF
     - +59.2
     - +59.2
     - ``u_inbound.engine_data_q[624]`` to ``g_engine[4]`` ``bs_in_data[112]``
   * - out of an engine, hold at FF
     - +28.3
     - +28.2
     - ``g_engine[2]`` ``se_out_data[109]`` to ``u_xbar.intake_beat_q[375]``

The models agree with flat timing on the top's own paths, and within 0.5 ps across the engine
boundaries. Paths inside the engines are not in the models, and they give the flat run's worst hold.
The flat run here reads the hand-off SPEF, which the layout tool extracted, while the project's flat
timing script and the sign-off read the sign-off's extraction. With it the top's worst setup path
reads 19.4 ps less (+1.3 ps against +20.7 ps), and hold agrees within 0.2 ps. The sign-off command
gives +21.3 ps of setup on the top alone and +48.6 ps on the engine alone.

Known limitations
-----------------

.. list-table:: Open items of the sign-off (rows of the pending list)
   :header-rows: 1

   * - Item
     - What it means
   * - ``cabac_engine:record``
     - No whole run of the engine ends on the project's machine. Every whole run of the engine holds
       its rtl check, whose random runs take the command's own process past the machine's 47 GB.
       The engine's group runs recorded their figures, but the record check compares them only in
       a whole run.
   * - ``cabac_engine:rtl``
     - The engine's check of its RTL does not end. Its proof leaves 69 compare points to its last
       stage, finds no counterexample and leaves 4 undecided within its conflict limit, which a
       larger limit proves equal (run 9). The random runs that follow outgrow memory before the
       check names the points. The placed engine
       is proved equal to its RTL by a separate equivalence run (``make equiv``), the final netlist
       is proved equal to the synthesized one, and the rtl check of the top passes.
   * - ``cabac_top:levels``
     - The check that the top's levels are signed off stays open because the engine has no whole
       run that ended, since its rtl check does not end. Every other check of the engine passes in
       group runs, and the top counts each engine with the power of the engine's own group run.

.. list-table:: Known weaknesses
   :header-rows: 1

   * - Weakness
     - Effect
   * - The SRAM macros are placeholders of the kit with no layout.
     - The GDS has empty cells at the 30 memories, which real macros must fill.
   * - SRAM power is an estimate. The macros have a typical view only, and the added power rests on
       enable duties of the full-load run (see `Power`_). The memories are timed from the
       same view with 10% derates in place of 5%.
     - SRAM power (93.9 mW of the block's 125.6 mW at full load at SS, run 9), the IR figures that
       rest on it and the memories' timing are estimates.
   * - The drop analysis takes each engine's whole current in at its centre column, on the
       engine's M6 supply pins, although an engine draws its current over its whole width.
     - The top's drop (1.466% on ``VDD`` and 1.482% on ``VSS`` at SS, run 9) is likely pessimistic.
       By how much was not measured.
   * - The engine's rtl check leaves 4 compare points undecided and does not name them.
     - The sign-off does not show them equal. ABC proves them equal outside the check (run 9), and
       the engine's equivalence with its RTL rests on ``make equiv``.
   * - Mutant testing passes its bars at both levels (29 of 30 in the engine and 26 of 30 at
       the top, run 8, whose RTL and bench run 9 keeps) but leaves survivors (two in the engine, the eight of runs 6 and 7 at the top). Engine
       survivor 105 holds a reader flag that the mended RTL made redundant, shown by a k-induction
       proof of the reader run outside the project; the others were argued unable to change an
       output, by reasoning and by simulation, and none of those arguments is a proof.
     - A survivor that can change an output after all marks a fault that the testbench misses.
   * - No ATPG patterns were generated, and the fault coverage is not known.
     - The SoC's test program has no patterns for the block, and capture is not a signed-off mode.
   * - DRC is judged on a sample of windows (314 of 1,568 at the top, 44 of 216 in the engine), and
       the markers in rules that stock blocks break too are not judged (350,221 at the top and
       20,189 in the engine, run 9).
     - DRC of the rest of the die is not shown.
   * - The kit has no antenna rules.
     - Antennas were not checked.
   * - 560 flip-flops of the top are on the free-running ``clk`` tree and clocked in every cycle,
       345 of them with a synchronous reset and no enable (run 9's top, traced from the ``clk`` pin
       through the tree's buffers to the first clock gate).
     - Idle power is higher than needed. The idle share is met without them.
   * - Each pipe reserves two places per engine at its end, against a credit round trip of about
       10 cycles (Design review, row 25).
     - A far engine can send about 0.2 beats per cycle to a pipe. The packer's 8-beat buffer
       absorbs runs of skipped macroblocks, and the mixed workload meets its throughput.
   * - Throughput is bounded by the uneven load of the engines.
     - The mixed workload gives 0.834 bins per cycle per engine in run 9, against 0.864 predicted
       and 0.75 required.
   * - Power was measured at SS without glitches. Dynamic IR drop was not analysed.
     - Power at TT or FF and peak current are not known.
   * - The setup path from ``u_regs.ack_toggle_q`` (``clk``) to ``u_axil_slave.rdata_q[26]``
       (``axil_clk``) has +21.3 ps in the sign-off and +1.3 ps with the hand-off SPEF.
     - ``axil_clk`` must not lead ``clk`` at the pins (see `Clocks`_). The ECO stage of the top's
       flow did not lengthen that margin.
   * - The testbench runs one phase of ``axil_clk``.
     - The other phase is covered by timing only.
   * - A CI run with the mutants of both levels took 8,407 s, well past the aim of 20 minutes.
     - Mutants are left out of a quick check (``CI_MUTANTS=0``).

Field pictures, MBAFF and the other stream features outside the supported set end the slice with
error 3 (Pilchuck-CABAC specification, Supported streams).

Every signal pin
----------------

.. begin generated pin table

Written by ``scripts/pin_map.py`` from ``build/cabac_top/6_final.def``.

.. csv-table:: Every signal pin (centre in um)
   :header: Port, Dir, Edge, Layer, x, y
   :widths: 30 10 10 10 20 20

   axil_clk, input, north, M5, 252.972, 279.138
   axil_rst_n, input, north, M7, 249.104, 279.146
   clk, input, north, M7, 277.264, 279.146
   rst_n, input, north, M5, 249.228, 279.138
   bs_in_data[0], input, west, M4, 0.042, 139.692
   bs_in_data[1], input, west, M6, 0.035, 138.000
   bs_in_data[2], input, west, M4, 0.042, 148.620
   bs_in_data[3], input, west, M4, 0.042, 136.716
   bs_in_data[4], input, west, M6, 0.035, 137.232
   bs_in_data[5], input, west, M6, 0.035, 134.160
   bs_in_data[6], input, west, M4, 0.042, 147.948
   bs_in_data[7], input, west, M4, 0.042, 139.500
   bs_in_data[8], input, west, M4, 0.042, 149.580
   bs_in_data[9], input, west, M4, 0.042, 143.820
   bs_in_data[10], input, west, M4, 0.042, 143.628
   bs_in_data[11], input, west, M4, 0.042, 144.396
   bs_in_data[12], input, west, M4, 0.042, 128.748
   bs_in_data[13], input, west, M4, 0.042, 151.020
   bs_in_data[14], input, west, M4, 0.042, 131.244
   bs_in_data[15], input, west, M4, 0.042, 133.356
   bs_in_data[16], input, west, M6, 0.035, 149.648
   bs_in_data[17], input, west, M4, 0.042, 129.900
   bs_in_data[18], input, west, M6, 0.035, 129.040
   bs_in_data[19], input, west, M4, 0.042, 129.132
   bs_in_data[20], input, west, M6, 0.035, 131.472
   bs_in_data[21], input, west, M4, 0.042, 129.228
   bs_in_data[22], input, west, M4, 0.042, 133.068
   bs_in_data[23], input, west, M4, 0.042, 144.876
   bs_in_data[24], input, west, M6, 0.035, 145.424
   bs_in_data[25], input, west, M6, 0.035, 142.352
   bs_in_data[26], input, west, M4, 0.042, 150.636
   bs_in_data[27], input, west, M4, 0.042, 141.900
   bs_in_data[28], input, west, M4, 0.042, 148.524
   bs_in_data[29], input, west, M4, 0.042, 145.260
   bs_in_data[30], input, west, M4, 0.042, 141.804
   bs_in_data[31], input, west, M4, 0.042, 144.972
   bs_in_data[32], input, west, M4, 0.042, 141.132
   bs_in_data[33], input, west, M4, 0.042, 146.028
   bs_in_data[34], input, west, M6, 0.035, 132.496
   bs_in_data[35], input, west, M4, 0.042, 142.764
   bs_in_data[36], input, west, M6, 0.035, 148.624
   bs_in_data[37], input, west, M4, 0.042, 150.348
   bs_in_data[38], input, west, M6, 0.035, 150.416
   bs_in_data[39], input, west, M4, 0.042, 131.724
   bs_in_data[40], input, west, M4, 0.042, 148.908
   bs_in_data[41], input, west, M4, 0.042, 135.468
   bs_in_data[42], input, west, M4, 0.042, 129.324
   bs_in_data[43], input, west, M6, 0.035, 129.424
   bs_in_data[44], input, west, M4, 0.042, 129.036
   bs_in_data[45], input, west, M6, 0.035, 150.544
   bs_in_data[46], input, west, M4, 0.042, 150.540
   bs_in_data[47], input, west, M4, 0.042, 149.676
   bs_in_data[48], input, west, M4, 0.042, 132.588
   bs_in_data[49], input, west, M4, 0.042, 150.924
   bs_in_data[50], input, west, M4, 0.042, 151.116
   bs_in_data[51], input, west, M6, 0.035, 128.912
   bs_in_data[52], input, west, M4, 0.042, 130.092
   bs_in_data[53], input, west, M4, 0.042, 128.940
   bs_in_data[54], input, west, M4, 0.042, 141.036
   bs_in_data[55], input, west, M4, 0.042, 135.948
   bs_in_data[56], input, west, M6, 0.035, 150.160
   bs_in_data[57], input, west, M6, 0.035, 149.776
   bs_in_data[58], input, west, M4, 0.042, 146.316
   bs_in_data[59], input, west, M4, 0.042, 143.052
   bs_in_data[60], input, west, M6, 0.035, 134.800
   bs_in_data[61], input, west, M6, 0.035, 149.904
   bs_in_data[62], input, west, M4, 0.042, 151.308
   bs_in_data[63], input, west, M6, 0.035, 128.784
   bs_in_data[64], input, west, M4, 0.042, 139.116
   bs_in_data[65], input, west, M4, 0.042, 140.940
   bs_in_data[66], input, west, M4, 0.042, 143.916
   bs_in_data[67], input, west, M6, 0.035, 149.520
   bs_in_data[68], input, west, M4, 0.042, 148.044
   bs_in_data[69], input, west, M6, 0.035, 151.312
   bs_in_data[70], input, west, M4, 0.042, 131.916
   bs_in_data[71], input, west, M4, 0.042, 132.204
   bs_in_data[72], input, west, M6, 0.035, 146.192
   bs_in_data[73], input, west, M4, 0.042, 137.580
   bs_in_data[74], input, west, M4, 0.042, 141.996
   bs_in_data[75], input, west, M4, 0.042, 140.268
   bs_in_data[76], input, west, M6, 0.035, 151.184
   bs_in_data[77], input, west, M6, 0.035, 149.264
   bs_in_data[78], input, west, M4, 0.042, 131.436
   bs_in_data[79], input, west, M6, 0.035, 129.296
   bs_in_data[80], input, west, M4, 0.042, 146.124
   bs_in_data[81], input, west, M4, 0.042, 149.484
   bs_in_data[82], input, west, M6, 0.035, 150.928
   bs_in_data[83], input, west, M6, 0.035, 140.688
   bs_in_data[84], input, west, M4, 0.042, 136.620
   bs_in_data[85], input, west, M4, 0.042, 135.276
   bs_in_data[86], input, west, M4, 0.042, 131.628
   bs_in_data[87], input, west, M4, 0.042, 138.060
   bs_in_data[88], input, west, M6, 0.035, 147.344
   bs_in_data[89], input, west, M4, 0.042, 129.708
   bs_in_data[90], input, west, M4, 0.042, 134.220
   bs_in_data[91], input, west, M6, 0.035, 130.320
   bs_in_data[92], input, west, M4, 0.042, 138.348
   bs_in_data[93], input, west, M4, 0.042, 144.492
   bs_in_data[94], input, west, M4, 0.042, 129.612
   bs_in_data[95], input, west, M4, 0.042, 130.188
   bs_in_data[96], input, west, M4, 0.042, 134.604
   bs_in_data[97], input, west, M6, 0.035, 137.744
   bs_in_data[98], input, west, M6, 0.035, 150.032
   bs_in_data[99], input, west, M6, 0.035, 129.936
   bs_in_data[100], input, west, M4, 0.042, 138.924
   bs_in_data[101], input, west, M4, 0.042, 149.772
   bs_in_data[102], input, west, M6, 0.035, 129.808
   bs_in_data[103], input, west, M4, 0.042, 150.156
   bs_in_data[104], input, west, M6, 0.035, 147.600
   bs_in_data[105], input, west, M6, 0.035, 132.880
   bs_in_data[106], input, west, M6, 0.035, 133.904
   bs_in_data[107], input, west, M4, 0.042, 130.476
   bs_in_data[108], input, west, M4, 0.042, 130.284
   bs_in_data[109], input, west, M6, 0.035, 130.576
   bs_in_data[110], input, west, M6, 0.035, 129.168
   bs_in_data[111], input, west, M4, 0.042, 150.828
   bs_in_data[112], input, west, M4, 0.042, 148.332
   bs_in_data[113], input, west, M6, 0.035, 149.008
   bs_in_data[114], input, west, M6, 0.035, 129.680
   bs_in_data[115], input, west, M4, 0.042, 131.052
   bs_in_data[116], input, west, M6, 0.035, 150.800
   bs_in_data[117], input, west, M4, 0.042, 150.060
   bs_in_data[118], input, west, M4, 0.042, 151.212
   bs_in_data[119], input, west, M4, 0.042, 128.844
   bs_in_data[120], input, west, M4, 0.042, 146.604
   bs_in_data[121], input, west, M4, 0.042, 134.508
   bs_in_data[122], input, west, M6, 0.035, 146.960
   bs_in_data[123], input, west, M6, 0.035, 138.512
   bs_in_data[124], input, west, M4, 0.042, 147.372
   bs_in_data[125], input, west, M4, 0.042, 139.404
   bs_in_data[126], input, west, M6, 0.035, 130.704
   bs_in_data[127], input, west, M6, 0.035, 151.056
   bs_in_engine[0], input, west, M6, 0.035, 132.752
   bs_in_engine[1], input, west, M4, 0.042, 132.684
   bs_in_engine[2], input, west, M4, 0.042, 132.300
   bs_in_first, input, west, M4, 0.042, 150.732
   bs_in_last, input, west, M4, 0.042, 129.996
   bs_in_ready[0], output, west, M6, 0.035, 134.288
   bs_in_ready[1], output, west, M6, 0.035, 131.728
   bs_in_ready[2], output, west, M6, 0.035, 133.264
   bs_in_ready[3], output, west, M4, 0.042, 131.820
   bs_in_ready[4], output, west, M6, 0.035, 132.624
   bs_in_ready[5], output, west, M6, 0.035, 131.856
   bs_in_ready[6], output, west, M4, 0.042, 133.164
   bs_in_ready[7], output, west, M6, 0.035, 133.392
   bs_in_valid, input, west, M4, 0.042, 132.492
   se_out_data[0], output, east, M4, 558.102, 158.796
   se_out_data[1], output, east, M6, 558.110, 152.464
   se_out_data[2], output, east, M4, 558.102, 154.284
   se_out_data[3], output, east, M6, 558.110, 153.104
   se_out_data[4], output, east, M4, 558.102, 130.764
   se_out_data[5], output, east, M4, 558.102, 123.660
   se_out_data[6], output, east, M6, 558.110, 122.384
   se_out_data[7], output, east, M4, 558.102, 140.460
   se_out_data[8], output, east, M4, 558.102, 149.868
   se_out_data[9], output, east, M6, 558.110, 131.472
   se_out_data[10], output, east, M6, 558.110, 124.688
   se_out_data[11], output, east, M4, 558.102, 153.228
   se_out_data[12], output, east, M4, 558.102, 127.500
   se_out_data[13], output, east, M4, 558.102, 122.412
   se_out_data[14], output, east, M6, 558.110, 129.808
   se_out_data[15], output, east, M6, 558.110, 158.608
   se_out_data[16], output, east, M4, 558.102, 158.892
   se_out_data[17], output, east, M4, 558.102, 126.252
   se_out_data[18], output, east, M4, 558.102, 156.012
   se_out_data[19], output, east, M4, 558.102, 150.924
   se_out_data[20], output, east, M4, 558.102, 158.988
   se_out_data[21], output, east, M4, 558.102, 125.388
   se_out_data[22], output, east, M4, 558.102, 128.172
   se_out_data[23], output, east, M4, 558.102, 156.972
   se_out_data[24], output, east, M6, 558.110, 121.744
   se_out_data[25], output, east, M6, 558.110, 124.816
   se_out_data[26], output, east, M6, 558.110, 122.768
   se_out_data[27], output, east, M4, 558.102, 131.436
   se_out_data[28], output, east, M6, 558.110, 129.936
   se_out_data[29], output, east, M6, 558.110, 127.888
   se_out_data[30], output, east, M4, 558.102, 122.604
   se_out_data[31], output, east, M4, 558.102, 156.780
   se_out_data[32], output, east, M6, 558.110, 122.640
   se_out_data[33], output, east, M6, 558.110, 158.736
   se_out_data[34], output, east, M4, 558.102, 139.692
   se_out_data[35], output, east, M4, 558.102, 158.604
   se_out_data[36], output, east, M4, 558.102, 125.772
   se_out_data[37], output, east, M4, 558.102, 145.740
   se_out_data[38], output, east, M4, 558.102, 143.052
   se_out_data[39], output, east, M6, 558.110, 136.336
   se_out_data[40], output, east, M4, 558.102, 151.116
   se_out_data[41], output, east, M4, 558.102, 144.684
   se_out_data[42], output, east, M6, 558.110, 141.328
   se_out_data[43], output, east, M4, 558.102, 154.188
   se_out_data[44], output, east, M4, 558.102, 147.948
   se_out_data[45], output, east, M4, 558.102, 140.940
   se_out_data[46], output, east, M4, 558.102, 145.068
   se_out_data[47], output, east, M6, 558.110, 141.968
   se_out_data[48], output, east, M4, 558.102, 156.492
   se_out_data[49], output, east, M4, 558.102, 128.652
   se_out_data[50], output, east, M4, 558.102, 130.476
   se_out_data[51], output, east, M4, 558.102, 149.580
   se_out_data[52], output, east, M4, 558.102, 132.492
   se_out_data[53], output, east, M4, 558.102, 150.636
   se_out_data[54], output, east, M6, 558.110, 121.360
   se_out_data[55], output, east, M6, 558.110, 137.232
   se_out_data[56], output, east, M6, 558.110, 153.488
   se_out_data[57], output, east, M4, 558.102, 149.100
   se_out_data[58], output, east, M4, 558.102, 156.588
   se_out_data[59], output, east, M4, 558.102, 138.060
   se_out_data[60], output, east, M6, 558.110, 122.512
   se_out_data[61], output, east, M4, 558.102, 155.820
   se_out_data[62], output, east, M4, 558.102, 153.708
   se_out_data[63], output, east, M4, 558.102, 130.572
   se_out_data[64], output, east, M6, 558.110, 139.664
   se_out_data[65], output, east, M6, 558.110, 158.480
   se_out_data[66], output, east, M4, 558.102, 129.708
   se_out_data[67], output, east, M6, 558.110, 129.040
   se_out_data[68], output, east, M4, 558.102, 139.500
   se_out_data[69], output, east, M6, 558.110, 123.024
   se_out_data[70], output, east, M4, 558.102, 134.220
   se_out_data[71], output, east, M6, 558.110, 125.072
   se_out_data[72], output, east, M6, 558.110, 123.664
   se_out_data[73], output, east, M6, 558.110, 143.120
   se_out_data[74], output, east, M6, 558.110, 148.880
   se_out_data[75], output, east, M4, 558.102, 135.084
   se_out_data[76], output, east, M4, 558.102, 122.796
   se_out_data[77], output, east, M6, 558.110, 138.000
   se_out_data[78], output, east, M6, 558.110, 152.208
   se_out_data[79], output, east, M6, 558.110, 124.560
   se_out_data[80], output, east, M6, 558.110, 127.632
   se_out_data[81], output, east, M4, 558.102, 139.404
   se_out_data[82], output, east, M4, 558.102, 129.132
   se_out_data[83], output, east, M6, 558.110, 156.048
   se_out_data[84], output, east, M4, 558.102, 155.052
   se_out_data[85], output, east, M4, 558.102, 149.964
   se_out_data[86], output, east, M4, 558.102, 148.908
   se_out_data[87], output, east, M4, 558.102, 148.812
   se_out_data[88], output, east, M4, 558.102, 135.180
   se_out_data[89], output, east, M6, 558.110, 152.336
   se_out_data[90], output, east, M6, 558.110, 133.776
   se_out_data[91], output, east, M4, 558.102, 121.932
   se_out_data[92], output, east, M4, 558.102, 121.740
   se_out_data[93], output, east, M4, 558.102, 129.516
   se_out_data[94], output, east, M6, 558.110, 125.968
   se_out_data[95], output, east, M4, 558.102, 134.412
   se_out_data[96], output, east, M4, 558.102, 127.020
   se_out_data[97], output, east, M4, 558.102, 136.428
   se_out_data[98], output, east, M4, 558.102, 156.876
   se_out_data[99], output, east, M4, 558.102, 147.180
   se_out_data[100], output, east, M4, 558.102, 136.908
   se_out_data[101], output, east, M4, 558.102, 140.748
   se_out_data[102], output, east, M4, 558.102, 151.596
   se_out_data[103], output, east, M4, 558.102, 153.900
   se_out_data[104], output, east, M6, 558.110, 151.568
   se_out_data[105], output, east, M6, 558.110, 138.384
   se_out_data[106], output, east, M6, 558.110, 132.880
   se_out_data[107], output, east, M6, 558.110, 142.864
   se_out_data[108], output, east, M6, 558.110, 141.712
   se_out_data[109], output, east, M4, 558.102, 133.644
   se_out_data[110], output, east, M4, 558.102, 132.204
   se_out_data[111], output, east, M6, 558.110, 154.640
   se_out_data[112], output, east, M4, 558.102, 131.532
   se_out_data[113], output, east, M4, 558.102, 142.764
   se_out_data[114], output, east, M6, 558.110, 132.624
   se_out_data[115], output, east, M4, 558.102, 135.372
   se_out_data[116], output, east, M6, 558.110, 126.736
   se_out_data[117], output, east, M6, 558.110, 136.720
   se_out_data[118], output, east, M4, 558.102, 123.756
   se_out_data[119], output, east, M4, 558.102, 138.732
   se_out_data[120], output, east, M4, 558.102, 121.548
   se_out_data[121], output, east, M4, 558.102, 135.468
   se_out_data[122], output, east, M4, 558.102, 126.540
   se_out_data[123], output, east, M6, 558.110, 139.536
   se_out_data[124], output, east, M4, 558.102, 136.140
   se_out_data[125], output, east, M4, 558.102, 133.452
   se_out_data[126], output, east, M6, 558.110, 137.744
   se_out_data[127], output, east, M6, 558.110, 156.816
   se_out_data[128], output, east, M6, 558.110, 157.456
   se_out_data[129], output, east, M4, 558.102, 152.076
   se_out_data[130], output, east, M4, 558.102, 154.764
   se_out_data[131], output, east, M6, 558.110, 153.360
   se_out_data[132], output, east, M4, 558.102, 131.148
   se_out_data[133], output, east, M6, 558.110, 123.792
   se_out_data[134], output, east, M4, 558.102, 121.164
   se_out_data[135], output, east, M4, 558.102, 140.364
   se_out_data[136], output, east, M4, 558.102, 149.676
   se_out_data[137], output, east, M6, 558.110, 131.344
   se_out_data[138], output, east, M4, 558.102, 124.332
   se_out_data[139], output, east, M4, 558.102, 152.940
   se_out_data[140], output, east, M4, 558.102, 127.404
   se_out_data[141], output, east, M6, 558.110, 120.848
   se_out_data[142], output, east, M4, 558.102, 129.996
   se_out_data[143], output, east, M4, 558.102, 157.932
   se_out_data[144], output, east, M4, 558.102, 157.260
   se_out_data[145], output, east, M4, 558.102, 126.156
   se_out_data[146], output, east, M6, 558.110, 156.688
   se_out_data[147], output, east, M4, 558.102, 150.540
   se_out_data[148], output, east, M6, 558.110, 157.712
   se_out_data[149], output, east, M6, 558.110, 125.328
   se_out_data[150], output, east, M6, 558.110, 128.144
   se_out_data[151], output, east, M6, 558.110, 157.840
   se_out_data[152], output, east, M4, 558.102, 120.876
   se_out_data[153], output, east, M6, 558.110, 124.432
   se_out_data[154], output, east, M6, 558.110, 120.976
   se_out_data[155], output, east, M4, 558.102, 131.916
   se_out_data[156], output, east, M4, 558.102, 130.284
   se_out_data[157], output, east, M4, 558.102, 127.980
   se_out_data[158], output, east, M6, 558.110, 121.104
   se_out_data[159], output, east, M6, 558.110, 155.920
   se_out_data[160], output, east, M6, 558.110, 121.232
   se_out_data[161], output, east, M4, 558.102, 157.644
   se_out_data[162], output, east, M4, 558.102, 140.268
   se_out_data[163], output, east, M4, 558.102, 157.740
   se_out_data[164], output, east, M4, 558.102, 125.292
   se_out_data[165], output, east, M4, 558.102, 145.932
   se_out_data[166], output, east, M4, 558.102, 144.012
   se_out_data[167], output, east, M4, 558.102, 136.236
   se_out_data[168], output, east, M6, 558.110, 151.312
   se_out_data[169], output, east, M6, 558.110, 144.784
   se_out_data[170], output, east, M4, 558.102, 141.516
   se_out_data[171], output, east, M4, 558.102, 154.572
   se_out_data[172], output, east, M4, 558.102, 147.468
   se_out_data[173], output, east, M6, 558.110, 140.944
   se_out_data[174], output, east, M4, 558.102, 144.972
   se_out_data[175], output, east, M6, 558.110, 141.840
   se_out_data[176], output, east, M4, 558.102, 157.356
   se_out_data[177], output, east, M6, 558.110, 128.528
   se_out_data[178], output, east, M4, 558.102, 130.380
   se_out_data[179], output, east, M6, 558.110, 149.776
   se_out_data[180], output, east, M4, 558.102, 132.684
   se_out_data[181], output, east, M6, 558.110, 150.672
   se_out_data[182], output, east, M4, 558.102, 120.972
   se_out_data[183], output, east, M4, 558.102, 137.292
   se_out_data[184], output, east, M4, 558.102, 153.420
   se_out_data[185], output, east, M4, 558.102, 149.196
   se_out_data[186], output, east, M6, 558.110, 156.944
   se_out_data[187], output, east, M4, 558.102, 137.964
   se_out_data[188], output, east, M4, 558.102, 121.068
   se_out_data[189], output, east, M4, 558.102, 156.204
   se_out_data[190], output, east, M6, 558.110, 153.744
   se_out_data[191], output, east, M4, 558.102, 130.668
   se_out_data[192], output, east, M4, 558.102, 139.596
   se_out_data[193], output, east, M4, 558.102, 157.836
   se_out_data[194], output, east, M4, 558.102, 129.804
   se_out_data[195], output, east, M4, 558.102, 128.844
   se_out_data[196], output, east, M4, 558.102, 139.212
   se_out_data[197], output, east, M4, 558.102, 122.988
   se_out_data[198], output, east, M6, 558.110, 134.288
   se_out_data[199], output, east, M4, 558.102, 124.716
   se_out_data[200], output, east, M6, 558.110, 122.128
   se_out_data[201], output, east, M4, 558.102, 142.572
   se_out_data[202], output, east, M4, 558.102, 148.428
   se_out_data[203], output, east, M6, 558.110, 135.184
   se_out_data[204], output, east, M4, 558.102, 120.780
   se_out_data[205], output, east, M4, 558.102, 138.444
   se_out_data[206], output, east, M4, 558.102, 151.980
   se_out_data[207], output, east, M6, 558.110, 123.920
   se_out_data[208], output, east, M4, 558.102, 127.308
   se_out_data[209], output, east, M4, 558.102, 139.020
   se_out_data[210], output, east, M6, 558.110, 128.912
   se_out_data[211], output, east, M6, 558.110, 156.176
   se_out_data[212], output, east, M4, 558.102, 154.956
   se_out_data[213], output, east, M4, 558.102, 150.060
   se_out_data[214], output, east, M4, 558.102, 148.620
   se_out_data[215], output, east, M6, 558.110, 148.624
   se_out_data[216], output, east, M6, 558.110, 134.928
   se_out_data[217], output, east, M4, 558.102, 152.652
   se_out_data[218], output, east, M4, 558.102, 134.028
   se_out_data[219], output, east, M6, 558.110, 121.616
   se_out_data[220], output, east, M6, 558.110, 120.720
   se_out_data[221], output, east, M6, 558.110, 129.424
   se_out_data[222], output, east, M6, 558.110, 126.096
   se_out_data[223], output, east, M4, 558.102, 134.604
   se_out_data[224], output, east, M4, 558.102, 127.116
   se_out_data[225], output, east, M6, 558.110, 136.592
   se_out_data[226], output, east, M4, 558.102, 157.452
   se_out_data[227], output, east, M4, 558.102, 146.124
   se_out_data[228], output, east, M4, 558.102, 136.812
   se_out_data[229], output, east, M4, 558.102, 141.228
   se_out_data[230], output, east, M4, 558.102, 151.020
   se_out_data[231], output, east, M4, 558.102, 154.092
   se_out_data[232], output, east, M4, 558.102, 151.500
   se_out_data[233], output, east, M6, 558.110, 138.256
   se_out_data[234], output, east, M6, 558.110, 133.008
   se_out_data[235], output, east, M4, 558.102, 143.820
   se_out_data[236], output, east, M4, 558.102, 141.900
   se_out_data[237], output, east, M6, 558.110, 133.392
   se_out_data[238], output, east, M4, 558.102, 132.012
   se_out_data[239], output, east, M6, 558.110, 154.768
   se_out_data[240], output, east, M4, 558.102, 131.628
   se_out_data[241], output, east, M4, 558.102, 143.436
   se_out_data[242], output, east, M4, 558.102, 132.780
   se_out_data[243], output, east, M4, 558.102, 135.660
   se_out_data[244], output, east, M4, 558.102, 126.828
   se_out_data[245], output, east, M6, 558.110, 137.104
   se_out_data[246], output, east, M4, 558.102, 122.700
   se_out_data[247], output, east, M6, 558.110, 138.768
   se_out_data[248], output, east, M4, 558.102, 120.684
   se_out_data[249], output, east, M6, 558.110, 134.416
   se_out_data[250], output, east, M6, 558.110, 126.352
   se_out_data[251], output, east, M6, 558.110, 140.176
   se_out_data[252], output, east, M4, 558.102, 135.948
   se_out_data[253], output, east, M4, 558.102, 133.164
   se_out_data[254], output, east, M4, 558.102, 137.580
   se_out_data[255], output, east, M6, 558.110, 157.584
   se_out_data[256], output, east, M4, 558.102, 159.372
   se_out_data[257], output, east, M4, 558.102, 152.268
   se_out_data[258], output, east, M4, 558.102, 155.628
   se_out_data[259], output, east, M6, 558.110, 153.232
   se_out_data[260], output, east, M4, 558.102, 130.860
   se_out_data[261], output, east, M6, 558.110, 123.536
   se_out_data[262], output, east, M6, 558.110, 122.256
   se_out_data[263], output, east, M4, 558.102, 140.652
   se_out_data[264], output, east, M4, 558.102, 149.772
   se_out_data[265], output, east, M6, 558.110, 131.728
   se_out_data[266], output, east, M4, 558.102, 124.428
   se_out_data[267], output, east, M4, 558.102, 153.036
   se_out_data[268], output, east, M6, 558.110, 127.504
   se_out_data[269], output, east, M6, 558.110, 120.336
   se_out_data[270], output, east, M4, 558.102, 129.900
   se_out_data[271], output, east, M6, 558.110, 159.376
   se_out_data[272], output, east, M4, 558.102, 159.084
   se_out_data[273], output, east, M6, 558.110, 126.224
   se_out_data[274], output, east, M4, 558.102, 156.396
   se_out_data[275], output, east, M4, 558.102, 150.732
   se_out_data[276], output, east, M6, 558.110, 158.992
   se_out_data[277], output, east, M4, 558.102, 125.580
   se_out_data[278], output, east, M4, 558.102, 128.268
   se_out_data[279], output, east, M6, 558.110, 158.864
   se_out_data[280], output, east, M4, 558.102, 120.108
   se_out_data[281], output, east, M4, 558.102, 124.140
   se_out_data[282], output, east, M4, 558.102, 121.836
   se_out_data[283], output, east, M4, 558.102, 131.340
   se_out_data[284], output, east, M6, 558.110, 130.064
   se_out_data[285], output, east, M4, 558.102, 127.884
   se_out_data[286], output, east, M4, 558.102, 121.644
   se_out_data[287], output, east, M6, 558.110, 157.200
   se_out_data[288], output, east, M4, 558.102, 121.452
   se_out_data[289], output, east, M6, 558.110, 159.248
   se_out_data[290], output, east, M4, 558.102, 139.980
   se_out_data[291], output, east, M4, 558.102, 159.180
   se_out_data[292], output, east, M6, 558.110, 125.456
   se_out_data[293], output, east, M6, 558.110, 145.808
   se_out_data[294], output, east, M6, 558.110, 143.760
   se_out_data[295], output, east, M6, 558.110, 136.208
   se_out_data[296], output, east, M4, 558.102, 151.404
   se_out_data[297], output, east, M4, 558.102, 144.780
   se_out_data[298], output, east, M6, 558.110, 141.584
   se_out_data[299], output, east, M6, 558.110, 154.512
   se_out_data[300], output, east, M4, 558.102, 147.372
   se_out_data[301], output, east, M4, 558.102, 141.036
   se_out_data[302], output, east, M6, 558.110, 145.168
   se_out_data[303], output, east, M4, 558.102, 141.324
   se_out_data[304], output, east, M4, 558.102, 158.508
   se_out_data[305], output, east, M6, 558.110, 128.656
   se_out_data[306], output, east, M6, 558.110, 130.704
   se_out_data[307], output, east, M6, 558.110, 149.904
   se_out_data[308], output, east, M4, 558.102, 132.396
   se_out_data[309], output, east, M6, 558.110, 150.544
   se_out_data[310], output, east, M4, 558.102, 120.012
   se_out_data[311], output, east, M6, 558.110, 137.360
   se_out_data[312], output, east, M6, 558.110, 154.128
   se_out_data[313], output, east, M6, 558.110, 149.136
   se_out_data[314], output, east, M4, 558.102, 157.164
   se_out_data[315], output, east, M4, 558.102, 138.252
   se_out_data[316], output, east, M6, 558.110, 120.208
   se_out_data[317], output, east, M4, 558.102, 156.300
   se_out_data[318], output, east, M4, 558.102, 154.668
   se_out_data[319], output, east, M4, 558.102, 130.956
   se_out_data[320], output, east, M4, 558.102, 139.884
   se_out_data[321], output, east, M4, 558.102, 159.276
   se_out_data[322], output, east, M4, 558.102, 130.092
   se_out_data[323], output, east, M4, 558.102, 128.940
   se_out_data[324], output, east, M6, 558.110, 139.152
   se_out_data[325], output, east, M4, 558.102, 122.508
   se_out_data[326], output, east, M4, 558.102, 134.316
   se_out_data[327], output, east, M6, 558.110, 124.944
   se_out_data[328], output, east, M4, 558.102, 122.892
   se_out_data[329], output, east, M6, 558.110, 142.608
   se_out_data[330], output, east, M6, 558.110, 148.496
   se_out_data[331], output, east, M4, 558.102, 134.892
   se_out_data[332], output, east, M6, 558.110, 121.872
   se_out_data[333], output, east, M4, 558.102, 138.348
   se_out_data[334], output, east, M4, 558.102, 152.364
   se_out_data[335], output, east, M6, 558.110, 124.304
   se_out_data[336], output, east, M6, 558.110, 127.376
   se_out_data[337], output, east, M6, 558.110, 139.280
   se_out_data[338], output, east, M6, 558.110, 128.784
   se_out_data[339], output, east, M6, 558.110, 156.304
   se_out_data[340], output, east, M4, 558.102, 155.148
   se_out_data[341], output, east, M6, 558.110, 150.160
   se_out_data[342], output, east, M6, 558.110, 148.368
   se_out_data[343], output, east, M4, 558.102, 148.524
   se_out_data[344], output, east, M6, 558.110, 135.568
   se_out_data[345], output, east, M6, 558.110, 152.592
   se_out_data[346], output, east, M4, 558.102, 133.932
   se_out_data[347], output, east, M6, 558.110, 120.080
   se_out_data[348], output, east, M6, 558.110, 119.952
   se_out_data[349], output, east, M6, 558.110, 129.296
   se_out_data[350], output, east, M4, 558.102, 125.484
   se_out_data[351], output, east, M4, 558.102, 134.796
   se_out_data[352], output, east, M4, 558.102, 126.924
   se_out_data[353], output, east, M4, 558.102, 136.332
   se_out_data[354], output, east, M4, 558.102, 158.700
   se_out_data[355], output, east, M6, 558.110, 145.936
   se_out_data[356], output, east, M4, 558.102, 137.100
   se_out_data[357], output, east, M6, 558.110, 141.072
   se_out_data[358], output, east, M6, 558.110, 151.056
   se_out_data[359], output, east, M4, 558.102, 153.804
   se_out_data[360], output, east, M6, 558.110, 151.696
   se_out_data[361], output, east, M6, 558.110, 138.128
   se_out_data[362], output, east, M4, 558.102, 133.260
   se_out_data[363], output, east, M4, 558.102, 143.532
   se_out_data[364], output, east, M4, 558.102, 141.996
   se_out_data[365], output, east, M6, 558.110, 133.520
   se_out_data[366], output, east, M6, 558.110, 132.112
   se_out_data[367], output, east, M4, 558.102, 154.860
   se_out_data[368], output, east, M4, 558.102, 131.724
   se_out_data[369], output, east, M6, 558.110, 143.504
   se_out_data[370], output, east, M4, 558.102, 132.588
   se_out_data[371], output, east, M4, 558.102, 135.564
   se_out_data[372], output, east, M4, 558.102, 126.444
   se_out_data[373], output, east, M6, 558.110, 136.848
   se_out_data[374], output, east, M4, 558.102, 120.204
   se_out_data[375], output, east, M4, 558.102, 138.828
   se_out_data[376], output, east, M4, 558.102, 119.916
   se_out_data[377], output, east, M6, 558.110, 135.312
   se_out_data[378], output, east, M6, 558.110, 126.480
   se_out_data[379], output, east, M4, 558.102, 139.788
   se_out_data[380], output, east, M6, 558.110, 135.824
   se_out_data[381], output, east, M4, 558.102, 133.356
   se_out_data[382], output, east, M4, 558.102, 137.772
   se_out_data[383], output, east, M6, 558.110, 159.120
   se_out_data[384], output, east, M6, 558.110, 157.968
   se_out_data[385], output, east, M6, 558.110, 152.080
   se_out_data[386], output, east, M6, 558.110, 155.024
   se_out_data[387], output, east, M6, 558.110, 152.976
   se_out_data[388], output, east, M6, 558.110, 131.088
   se_out_data[389], output, east, M4, 558.102, 123.564
   se_out_data[390], output, east, M4, 558.102, 122.316
   se_out_data[391], output, east, M6, 558.110, 140.432
   se_out_data[392], output, east, M6, 558.110, 149.648
   se_out_data[393], output, east, M6, 558.110, 131.600
   se_out_data[394], output, east, M4, 558.102, 124.620
   se_out_data[395], output, east, M4, 558.102, 153.132
   se_out_data[396], output, east, M4, 558.102, 127.596
   se_out_data[397], output, east, M4, 558.102, 122.124
   se_out_data[398], output, east, M4, 558.102, 130.188
   se_out_data[399], output, east, M6, 558.110, 158.224
   se_out_data[400], output, east, M4, 558.102, 158.028
   se_out_data[401], output, east, M4, 558.102, 126.060
   se_out_data[402], output, east, M6, 558.110, 155.792
   se_out_data[403], output, east, M6, 558.110, 150.800
   se_out_data[404], output, east, M4, 558.102, 158.124
   se_out_data[405], output, east, M6, 558.110, 125.584
   se_out_data[406], output, east, M6, 558.110, 128.016
   se_out_data[407], output, east, M6, 558.110, 157.072
   se_out_data[408], output, east, M4, 558.102, 120.492
   se_out_data[409], output, east, M4, 558.102, 124.236
   se_out_data[410], output, east, M4, 558.102, 121.260
   se_out_data[411], output, east, M6, 558.110, 131.856
   se_out_data[412], output, east, M6, 558.110, 130.192
   se_out_data[413], output, east, M4, 558.102, 127.788
   se_out_data[414], output, east, M6, 558.110, 121.488
   se_out_data[415], output, east, M6, 558.110, 156.432
   se_out_data[416], output, east, M4, 558.102, 121.356
   se_out_data[417], output, east, M6, 558.110, 158.096
   se_out_data[418], output, east, M4, 558.102, 140.172
   se_out_data[419], output, east, M4, 558.102, 158.316
   se_out_data[420], output, east, M4, 558.102, 125.676
   se_out_data[421], output, east, M6, 558.110, 146.192
   se_out_data[422], output, east, M6, 558.110, 143.632
   se_out_data[423], output, east, M6, 558.110, 136.080
   se_out_data[424], output, east, M4, 558.102, 151.212
   se_out_data[425], output, east, M6, 558.110, 144.912
   se_out_data[426], output, east, M4, 558.102, 141.420
   se_out_data[427], output, east, M6, 558.110, 154.000
   se_out_data[428], output, east, M6, 558.110, 147.472
   se_out_data[429], output, east, M6, 558.110, 140.816
   se_out_data[430], output, east, M6, 558.110, 145.040
   se_out_data[431], output, east, M4, 558.102, 141.612
   se_out_data[432], output, east, M4, 558.102, 157.068
   se_out_data[433], output, east, M4, 558.102, 128.556
   se_out_data[434], output, east, M6, 558.110, 130.576
   se_out_data[435], output, east, M4, 558.102, 149.484
   se_out_data[436], output, east, M6, 558.110, 132.496
   se_out_data[437], output, east, M4, 558.102, 150.828
   se_out_data[438], output, east, M6, 558.110, 120.592
   se_out_data[439], output, east, M4, 558.102, 137.196
   se_out_data[440], output, east, M4, 558.102, 153.324
   se_out_data[441], output, east, M4, 558.102, 149.292
   se_out_data[442], output, east, M4, 558.102, 156.684
   se_out_data[443], output, east, M6, 558.110, 137.872
   se_out_data[444], output, east, M4, 558.102, 120.588
   se_out_data[445], output, east, M4, 558.102, 155.916
   se_out_data[446], output, east, M4, 558.102, 153.996
   se_out_data[447], output, east, M6, 558.110, 130.832
   se_out_data[448], output, east, M6, 558.110, 139.792
   se_out_data[449], output, east, M4, 558.102, 158.220
   se_out_data[450], output, east, M4, 558.102, 129.612
   se_out_data[451], output, east, M4, 558.102, 128.748
   se_out_data[452], output, east, M6, 558.110, 139.408
   se_out_data[453], output, east, M6, 558.110, 122.896
   se_out_data[454], output, east, M6, 558.110, 134.160
   se_out_data[455], output, east, M4, 558.102, 124.812
   se_out_data[456], output, east, M6, 558.110, 123.280
   se_out_data[457], output, east, M4, 558.102, 142.284
   se_out_data[458], output, east, M4, 558.102, 148.716
   se_out_data[459], output, east, M6, 558.110, 135.056
   se_out_data[460], output, east, M4, 558.102, 122.028
   se_out_data[461], output, east, M4, 558.102, 138.156
   se_out_data[462], output, east, M4, 558.102, 152.172
   se_out_data[463], output, east, M4, 558.102, 124.524
   se_out_data[464], output, east, M6, 558.110, 127.248
   se_out_data[465], output, east, M4, 558.102, 139.116
   se_out_data[466], output, east, M4, 558.102, 129.036
   se_out_data[467], output, east, M4, 558.102, 156.108
   se_out_data[468], output, east, M4, 558.102, 154.476
   se_out_data[469], output, east, M6, 558.110, 150.032
   se_out_data[470], output, east, M6, 558.110, 148.752
   se_out_data[471], output, east, M4, 558.102, 148.332
   se_out_data[472], output, east, M4, 558.102, 134.700
   se_out_data[473], output, east, M4, 558.102, 152.460
   se_out_data[474], output, east, M4, 558.102, 133.836
   se_out_data[475], output, east, M6, 558.110, 120.464
   se_out_data[476], output, east, M4, 558.102, 120.396
   se_out_data[477], output, east, M4, 558.102, 129.420
   se_out_data[478], output, east, M4, 558.102, 125.868
   se_out_data[479], output, east, M4, 558.102, 134.508
   se_out_data[480], output, east, M6, 558.110, 126.992
   se_out_data[481], output, east, M4, 558.102, 136.620
   se_out_data[482], output, east, M6, 558.110, 157.328
   se_out_data[483], output, east, M4, 558.102, 146.412
   se_out_data[484], output, east, M4, 558.102, 137.004
   se_out_data[485], output, east, M4, 558.102, 141.132
   se_out_data[486], output, east, M6, 558.110, 151.184
   se_out_data[487], output, east, M6, 558.110, 153.872
   se_out_data[488], output, east, M6, 558.110, 151.824
   se_out_data[489], output, east, M6, 558.110, 138.512
   se_out_data[490], output, east, M4, 558.102, 133.068
   se_out_data[491], output, east, M4, 558.102, 143.340
   se_out_data[492], output, east, M4, 558.102, 141.804
   se_out_data[493], output, east, M6, 558.110, 133.264
   se_out_data[494], output, east, M4, 558.102, 132.108
   se_out_data[495], output, east, M6, 558.110, 154.896
   se_out_data[496], output, east, M4, 558.102, 131.820
   se_out_data[497], output, east, M4, 558.102, 143.244
   se_out_data[498], output, east, M4, 558.102, 132.876
   se_out_data[499], output, east, M6, 558.110, 135.440
   se_out_data[500], output, east, M4, 558.102, 126.636
   se_out_data[501], output, east, M6, 558.110, 136.976
   se_out_data[502], output, east, M4, 558.102, 122.220
   se_out_data[503], output, east, M6, 558.110, 138.640
   se_out_data[504], output, east, M4, 558.102, 120.300
   se_out_data[505], output, east, M6, 558.110, 134.672
   se_out_data[506], output, east, M6, 558.110, 126.608
   se_out_data[507], output, east, M4, 558.102, 140.076
   se_out_data[508], output, east, M6, 558.110, 135.952
   se_out_data[509], output, east, M6, 558.110, 133.136
   se_out_data[510], output, east, M6, 558.110, 137.616
   se_out_data[511], output, east, M4, 558.102, 157.548
   se_out_engine[0], output, east, M6, 558.110, 142.736
   se_out_engine[1], output, east, M6, 558.110, 142.224
   se_out_engine[2], output, east, M6, 558.110, 142.352
   se_out_engine[3], output, east, M6, 558.110, 145.552
   se_out_engine[4], output, east, M4, 558.102, 147.084
   se_out_engine[5], output, east, M4, 558.102, 146.700
   se_out_engine[6], output, east, M6, 558.110, 146.832
   se_out_engine[7], output, east, M4, 558.102, 146.988
   se_out_engine[8], output, east, M4, 558.102, 147.660
   se_out_engine[9], output, east, M4, 558.102, 143.916
   se_out_engine[10], output, east, M4, 558.102, 143.724
   se_out_engine[11], output, east, M6, 558.110, 143.248
   se_out_first[0], output, east, M4, 558.102, 147.756
   se_out_first[1], output, east, M4, 558.102, 148.140
   se_out_first[2], output, east, M6, 558.110, 148.240
   se_out_first[3], output, east, M6, 558.110, 147.984
   se_out_last[0], output, east, M4, 558.102, 147.852
   se_out_last[1], output, east, M4, 558.102, 148.236
   se_out_last[2], output, east, M6, 558.110, 148.112
   se_out_last[3], output, east, M4, 558.102, 148.044
   se_out_ready[0], input, east, M6, 558.110, 143.376
   se_out_ready[1], input, east, M4, 558.102, 143.148
   se_out_ready[2], input, east, M6, 558.110, 142.480
   se_out_ready[3], input, east, M4, 558.102, 142.476
   se_out_ready[4], input, east, M4, 558.102, 143.628
   se_out_ready[5], input, east, M4, 558.102, 142.668
   se_out_ready[6], input, east, M4, 558.102, 142.860
   se_out_ready[7], input, east, M4, 558.102, 142.956
   se_out_ready[8], input, east, M6, 558.110, 145.680
   se_out_ready[9], input, east, M4, 558.102, 145.548
   se_out_ready[10], input, east, M4, 558.102, 146.508
   se_out_ready[11], input, east, M4, 558.102, 146.028
   se_out_ready[12], input, east, M4, 558.102, 145.836
   se_out_ready[13], input, east, M4, 558.102, 145.644
   se_out_ready[14], input, east, M6, 558.110, 146.320
   se_out_ready[15], input, east, M4, 558.102, 146.316
   se_out_ready[16], input, east, M6, 558.110, 146.576
   se_out_ready[17], input, east, M6, 558.110, 146.448
   se_out_ready[18], input, east, M6, 558.110, 146.960
   se_out_ready[19], input, east, M4, 558.102, 146.220
   se_out_ready[20], input, east, M4, 558.102, 146.892
   se_out_ready[21], input, east, M4, 558.102, 146.604
   se_out_ready[22], input, east, M6, 558.110, 146.704
   se_out_ready[23], input, east, M4, 558.102, 146.796
   se_out_ready[24], input, east, M6, 558.110, 144.400
   se_out_ready[25], input, east, M4, 558.102, 144.300
   se_out_ready[26], input, east, M4, 558.102, 144.108
   se_out_ready[27], input, east, M6, 558.110, 144.016
   se_out_ready[28], input, east, M6, 558.110, 144.528
   se_out_ready[29], input, east, M6, 558.110, 144.272
   se_out_ready[30], input, east, M6, 558.110, 144.144
   se_out_ready[31], input, east, M4, 558.102, 144.204
   se_out_valid[0], output, east, M6, 558.110, 147.856
   se_out_valid[1], output, east, M6, 558.110, 147.216
   se_out_valid[2], output, east, M6, 558.110, 147.088
   se_out_valid[3], output, east, M6, 558.110, 146.064
   irq, output, north, M5, 249.132, 279.138
   s_axil_araddr[0], input, north, M7, 308.624, 279.146
   s_axil_araddr[1], input, north, M5, 308.556, 279.138
   s_axil_araddr[2], input, north, M5, 255.372, 279.138
   s_axil_araddr[3], input, north, M5, 259.404, 279.138
   s_axil_araddr[4], input, north, M5, 259.596, 279.138
   s_axil_araddr[5], input, north, M5, 257.484, 279.138
   s_axil_araddr[6], input, north, M5, 259.500, 279.138
   s_axil_araddr[7], input, north, M7, 259.344, 279.146
   s_axil_araddr[8], input, north, M5, 254.700, 279.138
   s_axil_araddr[9], input, north, M7, 256.528, 279.146
   s_axil_araddr[10], input, north, M5, 259.020, 279.138
   s_axil_araddr[11], input, north, M7, 258.320, 279.146
   s_axil_arprot[0], input, north, M7, 308.496, 279.146
   s_axil_arprot[1], input, north, M5, 308.460, 279.138
   s_axil_arprot[2], input, north, M7, 253.200, 279.146
   s_axil_arready, output, north, M7, 252.816, 279.146
   s_axil_arvalid, input, north, M5, 253.260, 279.138
   s_axil_awaddr[0], input, north, M7, 253.072, 279.146
   s_axil_awaddr[1], input, north, M5, 253.068, 279.138
   s_axil_awaddr[2], input, north, M7, 255.632, 279.146
   s_axil_awaddr[3], input, north, M5, 258.828, 279.138
   s_axil_awaddr[4], input, north, M7, 259.216, 279.146
   s_axil_awaddr[5], input, north, M5, 258.060, 279.138
   s_axil_awaddr[6], input, north, M5, 259.212, 279.138
   s_axil_awaddr[7], input, north, M5, 258.156, 279.138
   s_axil_awaddr[8], input, north, M5, 255.084, 279.138
   s_axil_awaddr[9], input, north, M5, 256.908, 279.138
   s_axil_awaddr[10], input, north, M7, 259.472, 279.146
   s_axil_awaddr[11], input, north, M5, 259.308, 279.138
   s_axil_awprot[0], input, north, M7, 253.584, 279.146
   s_axil_awprot[1], input, north, M7, 253.456, 279.146
   s_axil_awprot[2], input, north, M5, 253.164, 279.138
   s_axil_awready, output, north, M5, 252.876, 279.138
   s_axil_awvalid, input, north, M5, 253.452, 279.138
   s_axil_bready, input, north, M7, 249.232, 279.146
   s_axil_bresp[0], output, north, M5, 249.996, 279.138
   s_axil_bresp[1], output, north, M5, 249.324, 279.138
   s_axil_bvalid, output, north, M7, 249.360, 279.146
   s_axil_rdata[0], output, north, M7, 254.352, 279.146
   s_axil_rdata[1], output, north, M5, 255.180, 279.138
   s_axil_rdata[2], output, north, M5, 255.276, 279.138
   s_axil_rdata[3], output, north, M5, 254.892, 279.138
   s_axil_rdata[4], output, north, M7, 254.864, 279.146
   s_axil_rdata[5], output, north, M7, 255.376, 279.146
   s_axil_rdata[6], output, north, M5, 254.316, 279.138
   s_axil_rdata[7], output, north, M5, 250.188, 279.138
   s_axil_rdata[8], output, north, M5, 254.988, 279.138
   s_axil_rdata[9], output, north, M7, 250.256, 279.146
   s_axil_rdata[10], output, north, M5, 249.420, 279.138
   s_axil_rdata[11], output, north, M7, 249.488, 279.146
   s_axil_rdata[12], output, north, M5, 249.516, 279.138
   s_axil_rdata[13], output, north, M5, 249.612, 279.138
   s_axil_rdata[14], output, north, M7, 249.616, 279.146
   s_axil_rdata[15], output, north, M5, 249.708, 279.138
   s_axil_rdata[16], output, north, M7, 249.744, 279.146
   s_axil_rdata[17], output, north, M5, 249.804, 279.138
   s_axil_rdata[18], output, north, M7, 249.872, 279.146
   s_axil_rdata[19], output, north, M5, 253.356, 279.138
   s_axil_rdata[20], output, north, M5, 249.900, 279.138
   s_axil_rdata[21], output, north, M7, 254.992, 279.146
   s_axil_rdata[22], output, north, M7, 255.120, 279.146
   s_axil_rdata[23], output, north, M7, 250.000, 279.146
   s_axil_rdata[24], output, north, M5, 254.124, 279.138
   s_axil_rdata[25], output, north, M5, 250.092, 279.138
   s_axil_rdata[26], output, north, M5, 251.628, 279.138
   s_axil_rdata[27], output, north, M7, 254.480, 279.146
   s_axil_rdata[28], output, north, M5, 251.916, 279.138
   s_axil_rdata[29], output, north, M7, 250.128, 279.146
   s_axil_rdata[30], output, north, M5, 254.220, 279.138
   s_axil_rdata[31], output, north, M7, 252.944, 279.146
   s_axil_rready, input, north, M5, 250.284, 279.138
   s_axil_rresp[0], output, north, M5, 254.796, 279.138
   s_axil_rresp[1], output, north, M5, 250.380, 279.138
   s_axil_rvalid, output, north, M7, 250.384, 279.146
   s_axil_wdata[0], input, north, M5, 250.476, 279.138
   s_axil_wdata[1], input, north, M5, 251.052, 279.138
   s_axil_wdata[2], input, north, M7, 251.664, 279.146
   s_axil_wdata[3], input, north, M5, 251.820, 279.138
   s_axil_wdata[4], input, north, M7, 251.920, 279.146
   s_axil_wdata[5], input, north, M5, 252.012, 279.138
   s_axil_wdata[6], input, north, M7, 252.048, 279.146
   s_axil_wdata[7], input, north, M7, 253.968, 279.146
   s_axil_wdata[8], input, north, M5, 252.108, 279.138
   s_axil_wdata[9], input, north, M7, 252.176, 279.146
   s_axil_wdata[10], input, north, M7, 250.512, 279.146
   s_axil_wdata[11], input, north, M5, 250.572, 279.138
   s_axil_wdata[12], input, north, M7, 250.640, 279.146
   s_axil_wdata[13], input, north, M5, 250.668, 279.138
   s_axil_wdata[14], input, north, M5, 250.764, 279.138
   s_axil_wdata[15], input, north, M7, 250.768, 279.146
   s_axil_wdata[16], input, north, M5, 250.860, 279.138
   s_axil_wdata[17], input, north, M7, 250.896, 279.146
   s_axil_wdata[18], input, north, M5, 250.956, 279.138
   s_axil_wdata[19], input, north, M7, 251.024, 279.146
   s_axil_wdata[20], input, north, M5, 251.148, 279.138
   s_axil_wdata[21], input, north, M7, 251.152, 279.146
   s_axil_wdata[22], input, north, M5, 251.244, 279.138
   s_axil_wdata[23], input, north, M7, 251.280, 279.146
   s_axil_wdata[24], input, north, M5, 251.340, 279.138
   s_axil_wdata[25], input, north, M7, 251.408, 279.146
   s_axil_wdata[26], input, north, M5, 251.436, 279.138
   s_axil_wdata[27], input, north, M5, 253.740, 279.138
   s_axil_wdata[28], input, north, M5, 251.532, 279.138
   s_axil_wdata[29], input, north, M7, 251.536, 279.146
   s_axil_wdata[30], input, north, M5, 251.724, 279.138
   s_axil_wdata[31], input, north, M7, 251.792, 279.146
   s_axil_wready, output, north, M5, 252.204, 279.138
   s_axil_wstrb[0], input, north, M7, 254.096, 279.146
   s_axil_wstrb[1], input, north, M5, 252.492, 279.138
   s_axil_wstrb[2], input, north, M5, 253.548, 279.138
   s_axil_wstrb[3], input, north, M5, 254.028, 279.138
   s_axil_wvalid, input, north, M5, 252.300, 279.138
   scan_en, input, north, M5, 270.828, 279.138
   scan_in[0], input, north, M7, 252.304, 279.146
   scan_in[1], input, north, M5, 252.396, 279.138
   scan_in[2], input, north, M7, 252.432, 279.146
   scan_in[3], input, north, M7, 252.560, 279.146
   scan_in[4], input, north, M5, 252.588, 279.138
   scan_in[5], input, north, M5, 252.684, 279.138
   scan_in[6], input, north, M7, 252.688, 279.146
   scan_in[7], input, north, M5, 252.780, 279.138
   scan_in[8], input, north, M7, 253.328, 279.146
   scan_out[0], output, north, M5, 309.036, 279.138
   scan_out[1], output, north, M7, 309.008, 279.146
   scan_out[2], output, north, M5, 308.940, 279.138
   scan_out[3], output, north, M7, 308.880, 279.146
   scan_out[4], output, north, M5, 308.844, 279.138
   scan_out[5], output, north, M7, 308.752, 279.146
   scan_out[6], output, north, M5, 308.748, 279.138
   scan_out[7], output, north, M5, 308.652, 279.138
   scan_out[8], output, north, M5, 306.060, 279.138
   test_mode, input, north, M5, 270.348, 279.138

.. end generated pin table
