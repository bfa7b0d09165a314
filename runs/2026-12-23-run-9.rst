Leakage recovery and a denser top grid (run 9)
==============================================

Run 9 lays both levels out again from the RTL of run 8 for the two targets that run 8 missed at
SS: the share of two busy engines (45.5%, at most 45%) and the static drop of the top's grid
(2.073% and 2.111% at full load, the top's share 2.0%), which also took the drop of both levels at
1.25 times full load over 3%. The RTL, the bench and the constraints are those of run 8. Two flow
changes were made, and nothing else:

- a leakage-recovery stage on the routed level, between the repair on the extracted routes and
  fill (``flow/vt_recovery.tcl``, commit ``4b40f07``)
- M8 and M9 straps of the top's grid every 6.25 um in place of 12.5 um, at the same 2 um width
  (commit ``45b5ad8``)

Leakage recovery
----------------

In run 8 the engine's repair had left 2,761 SLVT cells (5.94%), and an idle engine drew 0.473 mW
at SS, nearly all leakage. The four idle engines of the two-busy run carried it. The new stage
moves data cells one at a time to the next slower flavour, most slack first, SLVT to LVT and then
LVT to RVT, and takes a move back when the level's worst setup slack falls below 40 ps. Cells of
the clock network and of the paths from and to the ports keep their flavour, together with the
other loads of those paths' nets, so that the timing view that the top was built against keeps its
arcs. Flavours share one footprint, so no wire changes.

.. code-block:: text

   cabac_engine, 6_4_vt.log
   routed: setup 55.7 ps, hold 7.4 ps, leakage at SS 0.9630 mW
   clock network: 3120 cells kept
   port paths: 1888 cells kept
   SL to L: 2083 of 2642 cells, 8 undone, setup 40.4 ps, leakage at SS 0.8680 mW
   L to R: 4561 of 7469 cells, 415 undone, setup 40.0 ps, leakage at SS 0.8360 mW
   recovered: 6644 cells, setup 40.0 ps, hold 7.4 ps, leakage at SS 0.8360 mW

   cabac_top, 6_4_vt.log
   routed: setup 1.7 ps, hold 9.0 ps, leakage at SS 0.1960 mW
   recovered: 0 cells, setup 1.7 ps, hold 9.0 ps, leakage at SS 0.1960 mW

The leakage figures include the memories. The engine's views changed only in the arcs of cells
next to the kept paths, and the top synthesized to a netlist identical to run 8's. The top had no
slack above the floor after its repair, so its stage moved nothing.

Top grid
--------

Run 8's drop was worst at the pins of engines 1 and 5 in the lower row. With straps every 6.25 um
the M8 and M9 mesh has twice the metal between each bump and the M7 straps down to the engines,
and every bump lands on every eighth strap. The drop at full load at SS fell from 2.073% to
1.466% on VDD and from 2.111% to 1.482% on VSS.

Layouts
-------

.. image:: 2026-12-23-run-9-top.png
   :width: 560
   :alt: final top of run 9 from its merged GDS, drawn up to M7

.. image:: 2026-12-23-run-9-engine.png
   :width: 400
   :alt: final engine of run 9 from its GDS

The top is drawn up to M7, because the denser M8 and M9 mesh covers 64% of the die and hides the
spine and the engines.

``make engine-final top-final handoff THREADS=4`` at commit ``3a772a3``, in an empty build folder,
about 26 minutes. Its views are byte for byte those committed at ``c8748c3``, and the top's final
database has the same SHA-256 as in the first build of run 9, so run 9 rebuilds from its commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine setup / hold (ps)
     - Top setup / hold (ps)
   * - global route (estimated wires)
     - +28.2 / +7.3
     - +2.2 / -1.1
   * - detailed route, extracted
     - +55.7 / +7.4
     - +36.7 / +9.0
   * - repair on the extracted routes
     - +55.7 / +7.4
     - +1.7 / +9.0
   * - leakage recovery
     - +40.0 / +7.4
     - +1.7 / +9.0

The engine is run 8's up to the new stage. Both levels ended global routing with no overflow (the
top's last iterations cleared 2 tracks on 2 gcell edges; the router put 1.8% of the top's die above
what detailed routing can fill) and detailed routing with no violation. Its repair took 5 of the 13 delay
buffers of the ``axil_clk`` tree out, to bring that tree's mean arrival from 608.2 ps to 482.8 ps
against 487.6 ps for ``clk``, and then repaired the read-data path from ``clk`` to ``axil_clk``
(-69.6 ps to +12.8 ps in its own estimate). Cell area is 7,366 um2 in the engine and 7,957 um2 in
the top.

Sign-off groups
---------------

Sign-off command 1.6d, ``make signoff-groups`` on the layouts of commit ``3a772a3``, up to four
groups side by side. The engine's bench, coverage and mutant groups and the top's mutant group
were not run (see Not run below).

.. list-table::
   :header-rows: 1

   * - Level, group
     - Result
     - Time
   * - engine: main
     - pass, 22 checks; ``rebuilt`` passes, since the committed views are the ones built;
       ``record`` wrote 12 figures and is not applicable in a group run
     - about 49 minutes at ``-j 4``, 2,941 s of it in the timing audit
   * - engine: drc
     - pass; the deck ran on 44 of 216 windows, and 20,189 markers lie in the 11 rules that stock
       blocks break too
     - 718 s at ``-j 2``
   * - engine: gatesim
     - pass, 24 of 24
     - 2,636 s at ``-j 3``
   * - top: main with bench and coverage
     - 24 checks pass, ``levels`` open under its ``tool:`` row; 12 of 12 bench runs, mixed
       workload 0.8344 bins per cycle per engine, coverage 97.64% of lines and 96.03% of branches
     - 1,006 s at ``-j 4``
   * - top: rtl
     - pass
     - 49 s at ``-j 2``
   * - top: drc
     - pass; 314 of 1,568 windows, 350,221 markers in the 15 rules that stock blocks break too
     - 2,403 s at ``-j 4``
   * - top: gatesim
     - pass, 24 of 24
     - 1,263 s at ``-j 3``

.. code-block:: text

   cabac_engine
   slack setup/func/SS  0.048597 ns, u_syntax.u_h264.st[336]$_SDFFE_PP0P_/QN to u_arith.cur_lane_select[2]$_SDFFE_PP0P_/D
   slack hold/func/FF   0.005828 ns, desc_data[1] to u_slice_control.loaded_q[2][1]$_DFFE_PP_/D
   ir drop/VDD          0.36302 % (at most 0.4), 2.29 mV at u_reader.u_window.u_macro (26.204, 16.08)
   ir drop/VSS          0.30413 % (at most 0.4), 1.92 mV at u_reader.u_window.u_macro (26.204, 16.08)
   power total          20.3 mW on the run test=workload, mode func, corner SS

   cabac_top
   slack setup/func/SS  0.021277 ns, u_regs.ack_toggle_q$_DFFE_PP_/QN to u_axil_slave.rdata_q[26]$_SDFFE_PP0P_/D
   slack hold/func/FF   0.008531 ns, u_inbound.ready_q[2]$_SDFF_PP0_/QN to u_inbound.bad_tag_q$_SDFF_PP0_/SI
   ir drop/VDD          1.4663 % (at most 2), 9.24 mV at g_engine[0].u_engine (92.688, 217.35)
   ir drop/VSS          1.4824 % (at most 2), 9.34 mV at g_engine[5].u_engine (465.072, 61.83)
   power total          125.6 mW on the run test=workload, mode func, corner SS

The engine's setup slack fell from +69.5 ps in run 8 to +48.6 ps with the slower cells, 8.6 ps
above the stage's own floor. The top's worst setup path is the read-data path from ``clk`` to
``axil_clk`` that its repair mended, at +21.3 ps (+69.4 ps in run 8, on another path).

Power at SS
-----------

``make power-share`` on the layouts of run 9 (standard cells, mW):

.. code-block:: text

   level   run        window ns  cells mW  macros mW  corner
   ENGINE  idle          4192.5     0.287      0.713  SS, mode func
   ENGINE  two_busy     19210.0     4.813     16.243  SS, mode func
   ENGINE  workload     19367.5     4.645     15.655  SS, mode func
   TOP     idle          4192.5     1.608    121.796  SS, mode func
   TOP     two_busy     19210.0     3.058    121.796  SS, mode func
   TOP     workload     19367.5     3.793    121.796  SS, mode func
   full load standard-cell power 31.661 mW (6 engines)
   pass  idle standard-cell power 3.333 mW is 10.5% of full load (at most 15%)
   pass  two_busy standard-cell power 13.835 mW is 43.7% of full load (at most 45%)

``make ir-restate``:

.. code-block:: text

   rail      engine %    top %    sum %   x1.25 %
   VDD         0.3630   1.4663   1.8293    2.2866  pass (at most 3.0%)
   VSS         0.3041   1.4824   1.7865    2.2332  pass (at most 3.0%)

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 8
     - Run 9
   * - idle engine, standard cells
     - 0.473 mW
     - 0.287 mW
   * - idle share (at most 15%)
     - 13.4%
     - 10.5%
   * - two-busy share (at most 45%)
     - 45.5%
     - 43.7%
   * - top grid's drop at full load, VDD and VSS (at most 2.0%)
     - 2.073% and 2.111%
     - 1.466% and 1.482%
   * - both levels at 1.25 times full load (at most 3%)
     - 3.045% and 3.019%
     - 2.287% and 2.233%

The report's macro column counts the engines in the top's runs as macros; the standard-cell
figures leave them out, as before.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of both levels
     - pass; engine starting utilization 53.87%, channels 11.664 um
   * - scan shift, final netlists
     - pass; engine 8 chains (2,284 cycles), top 9 chains (16,144 cycles)
   * - four-state check after reset
     - pass at both levels
   * - cell mix
     - pass; SLVT 1.46% of the engine's cells (678 of 46,475) and 0.87% of the top's (438 of
       50,290)
   * - no memory enabled in the idle window
     - pass
   * - flat timing of both levels
     - pass; func: setup +20.7 ps at SS, hold +7.3 ps at FF; shift: +295.9 ps and +7.3 ps
   * - clock report
     - written; flat at SS the engines' 53,262 flops lie within -25.7 to +23.0 ps of the top
       flops' mean latency, and ``clk`` and ``axil_clk`` flops' means differ by 0.4 ps
   * - hand-off timing
     - written; with the hand-off views and SPEF the read-data path from ``clk`` to ``axil_clk``
       keeps +1.3 ps at SS, and the worst hold from ``axil_clk`` to ``clk`` is +26.8 ps at FF
   * - power shares
     - pass, 10.5% and 43.7%
   * - IR restated at 1.25 times full load
     - pass, 2.287% and 2.233%

The hand-off timing bounds the offset between the clock pins: ``axil_clk`` must not lead ``clk``,
and may lag it by up to 133 ps. The integration notes say so.

The engine's rtl check, tried again
-----------------------------------

Once every group had ended, the engine's rtl check ran alone with one job (``--only rtl -j 1``),
in place of the four of the earlier tries. Its ABC stage ended 15 minutes in and left
``abc.cases`` with only its closing line, as before. The random runs then took the machine's used
memory from 23 to 48 GB within 40 seconds (sampled every 10 s), and the kernel stopped the
command's process at 49 GB resident (exit 137), 22 minutes in, before ``points.txt``. The number
of jobs makes no difference, and the ``tool:`` row stays.

Not run
-------

Whole runs of either level, since the engine's rtl check does not end on this machine. The
engine's bench, coverage and mutant checks and the top's mutant check were not run again: the RTL
and the bench are those of run 8, and their figures are run 8's.
