Six engines, engine routed
==========================

With ``NUM_ENGINES`` at 6 the engine outline was derived again so that the top stays a 2:1 rectangle,
and the engine was taken through clock tree, repair, global routing and detailed routing (flow of
commit ``243d8a0``, RTL of commit ``ef18754``, before the fixed-field writes of ``f022439``). The top
was placed with six engines.

.. image:: 2026-12-20-engine-global-route.png
   :width: 480
   :alt: engine after global routing, clock buffers green, hold buffers yellow

Outline
-------

The floorplan script now derives the engine from ``NUM_ENGINES`` and the synthesized area: 174.53 x
112.86 um, 53.9% at the start of placement, and a top of 558.14 x 279.18 um (ratio 1.999) with a
spine of 42.66 um and channels of 11.66 um. The neighbour-row memory stands on the west edge with the
prefetch window beside the spine edge, and the init table on the east edge with both context banks one
column in. All 332 signal pins are on the spine edge.

Two routing faults
------------------

The first detailed route stopped with 929 macro pins without an access point, because the macros'
y positions were off the M4 tracks. Macros now snap to 2.16 um. The next route left 632 violations
where the context banks' pin column sat under an M5 track. Shifting the banks by 0.024 um removed
them. A check of macro pins against the tracks now fails the floorplan on either fault.

Stages of the engine
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global placement
     - +42.7
     - 0
     - +6.6
   * - clock tree
     - +2.3
     - 0
     - -68.9
   * - repair behind the tree (2,028 hold buffers)
     - +29.4
     - 0
     - +5.9
   * - global route with hold repair (827 more buffers)
     - +17.6
     - 0
     - +6.9
   * - detailed route, extracted
     - +36.5
     - 0
     - +8.3

Setup is at SS and hold the worst of SS and FF. The tree has 1,400 buffers in 11 levels, with a
latency of 290 to 317 ps and 26.5 ps of skew at the flops. Most hold buffers serve the memories' inputs,
whose single timing view keeps 50 ps of hold at every corner. Global routing ended with no overflow
at 17.3% usage, and detailed routing with no violation. The routed netlist was proved equal to the RTL.

A subset of the sign-off command on the routed engine (placement, routing, parasitics, slack, clocks,
electrical) passed with +54 ps of setup at SS, +7.8 ps of hold at FF, 279 ps of clock latency, 52 ps
of skew and 36 ps of port skew.

Not run
-------

Antenna, IR drop, power, DRC and LVS were not run, and there is no final stage with fill and GDS. The
top has no clock tree yet, and the engine's abstract is still written from placement, so the top cannot
be balanced against the engine's 280 ps of insertion delay. The scan shift simulation passed on the
placed engine; the top's chains were not simulated after the stitch fix.
