Top with clock gates for its synchronous-reset registers (run 5)
================================================================

The power shares were measured for the first time on the layouts of run 4 (engine of run 3, top of
run 4), with the sign-off command's power check run once for each of ``+test=idle``,
``+test=two_busy`` and ``+test=workload`` at each level (``make power-share``), each over the run
proper that the bench now prints as ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. Both
shares missed: idle 18.2% (at most 15%) and two busy engines 48.5% (at most 45%).

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW, TT)
     - idle
     - two_busy
     - workload
   * - one engine (engine 0 in the top's bench)
     - 0.095
     - 5.532
     - 5.330
   * - top, run 4
     - 7.021
     - 8.755
     - 9.649
   * - top, run 5
     - 4.831
     - 6.641
     - 7.663

In the top's idle run 2,140 flip-flops saw every ``clk`` edge, and its clock tree's leaf buffers
took 3.57 mW, the flip-flops 2.16 mW. Synthesis had turned every plain register enable into a leaf
clock gate (1,557 gates, 8,602 flip-flops behind them) but no enable of a register with a
synchronous reset: the register file's parameter sets, descriptor and init-table staging, interrupt
enables and control enable (1,277 bits), and the 19 event counters, whose low halves load every
cycle (304 bits). Run 5 gates both groups by hand behind the ``clock_gate`` wrapper (RTL of commit
``c1e08ec``): one gate for the written registers that opens only in a cycle that executes a
register write, and one gate in each event counter that opens only on a step, each opened in
reset and by ``test_mode``. The push and restart pulses stay on the free-running clock. All twelve
bench runs pass in Verilator and in the four-state simulator on that RTL, with the mixed figure
unchanged at 0.8344.

The top was rebuilt from synthesis to GDS on the unchanged engine (1,577 clock gates, 31 scan lockup
latches where chains enter the tree behind the write gate). The repair stage on the extracted
routes first failed on its own bound: the routed ``clk`` tree came out 58 ps faster than estimated,
it counted the first ``axil_clk`` delay buffer as worth 44 ps, took out that one alone, gained
25 ps and left the trees 28.5 ps apart (at most 15). It now counts each buffer's gain between
outputs, since the port's drive slows whichever buffer comes first, and took out two of the ten
(flow of commit ``634a689``).

.. image:: 2026-12-21-top-final.png
   :width: 560
   :alt: final top of run 5, six engines in two rows around the spine

Power shares on run 5
---------------------

.. code-block:: text

   level   run        window ns  cells mW  macros mW  corner
   ENGINE  idle          4192.5     0.095      0.745  TT, mode func
   ENGINE  two_busy     19210.0     5.532     16.275  TT, mode func
   ENGINE  workload     19367.5     5.330     15.687  TT, mode func
   TOP     idle          4192.5     4.831      0.000  TT, mode func
   TOP     two_busy     19210.0     6.641      0.000  TT, mode func
   TOP     workload     19367.5     7.663      0.000  TT, mode func
   full load standard-cell power 39.641 mW (6 engines)
   pass  idle standard-cell power 5.402 mW is 13.6% of full load (at most 15%)
   FAIL  two_busy standard-cell power 18.085 mW is 45.6% of full load (at most 45%)

The engine's three reports are the ones measured on the layouts of run 4, since the engine (of run 3)
did not change and its activity comes from the same bench through a top that behaves the same cycle
by cycle. ``make idle-memories`` passes on
the RTL of run 5: none of the 30 memories is enabled in the idle window. Two busy engines still miss
by 0.24 mW. Of the top's 6.64 mW in that run, the clock tree's buffers take 3.88 mW, the flip-flops
1.06, the data buffers of repair 1.06 and the leaf gates 0.48; about 600 flip-flops still see every
edge (the slice queue's valid and pointer registers, the pipe-end buffers, the inbound distributor's
recent-beat registers and other registers with a synchronous reset and no enable). Those, and the
leaf buffers of the tree, are the next work.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - repair stage, SS setup and hold at SS and FF (ps)
     - +49.6, +11.0
     - +22.8, +9.9
   * - ``axil_clk`` delay buffers after repair
     - 13 of 15
     - 8 of 10
   * - sign-off setup at SS, hold at FF (ps)
     - +54.5, +10.5
     - +20.1, +9.3
   * - worst setup path at SS
     - ``bs_in_engine[0]`` to ``u_inbound.beat_valid_q``
     - the same input path, at its port budget
   * - worst output setup at SS (ps)
     - +159 at ``bs_in_ready[5]``
     - +148 at ``bs_in_ready[3]``
   * - mean clock arrivals at SS, ``clk`` and ``axil_clk`` flops (ps)
     - 501.2, 500.4
     - 476.3, 480.6
   * - cell area in sign-off (um2), SLVT share
     - 8,132, 1.17%
     - 8,084, 0.79%
   * - static drop VDD, VSS (top alone, full load)
     - 0.336%, 0.360%
     - 0.279%, 0.312%
   * - flat timing, func SS setup; hold at SS and FF (ps)
     - +45.3; +23.6, +7.3
     - +19.8; +23.6, +7.3

Sign-off group runs of run 5
----------------------------

Each group ran from a clean checkout of commit ``634a689`` beside the working tree; the structure
check ran again from commit ``1e4390b``, which lists the lockup latches.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, equiv, crossings, placement, macros, grid, routing, power, ir, lvs,
       corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass (antenna: no rules in the kit); ``levels`` stays open on the engine, which has no whole
       run; 4,188 s at ``-j 2``
   * - structure
     - failed in that group on 31 unlisted lockup latches; passes with them listed under
       ``[[allow]]`` (62 s)
   * - drc
     - pass: 314 of the die's 1,568 windows drawn, 6,540 s at ``-j 4``; 221,210 markers in 15 rules
       that stock blocks break too, which the check does not judge
   * - rtl
     - pass, 127 s
   * - gatesim, on the synthesized and the final netlist
     - pass: 24 of 24 items, 2,293 s at ``-j 3``
   * - mutants, at ``-j 1`` with patience 3
     - pass: 26 of 30 (26 needed), 16 of 20 in control logic (14 needed), 5,540 s

.. code-block:: text

   pass setup/func/SS: 0.020072 ns (at least 0), bs_in_engine[0] to u_inbound.beat_valid_q$_SDFF_PP0_/D
   pass hold/func/FF: 0.009257 ns (at least 0), u_xbar.intake_beat_q[68]$_DFFE_PP_/QN to u_xbar.intake_beat_q[18]$_DFFE_PP_/SI
   pass drop/VDD 0.27943 % (at most 2), 1.96 mV at clkbuf_leaf_188_clk (377.892, 133.65)
   pass drop/VSS 0.31157 % (at most 2), 2.18 mV at clkbuf_5_1_0_clk (365.472, 138.78)

   rail      engine %    top %    sum %   x1.25 %
   VDD         0.2010   0.2794   0.4804    0.6005  pass (at most 3.0%)
   VSS         0.1684   0.3116   0.4800    0.6000  pass (at most 3.0%)

The mutant draw moved with the new clock-gate instances: a mutant that holds a counter gate's clock
input high entered the 30 and was caught by ``+test=idle``, and the survivor that showed only in
test mode (the table memory wrapper's ``test_mode`` term) left it. The other four survivors of the
earlier draws stayed (the pipe-end buffer's ready in reset, the queue's last slot and one SAO request
bit, argued equivalent from the RTL but not proved, and the dead inlined copy of the transform-tree
start, shown unable to change its output by a SAT proof in Yosys). The pass therefore comes from
the draw, not from a better test. With patience 3 and one core, the check's two model builds of the
whole top ended (18 and 19 minutes, about 27 GB each); each survivor's proof then ran under a
20-second CPU limit and printed nothing before it was stopped, while reading the proof model alone
took its own step about two minutes, so no survivor was tried. The same run on the run 4 RTL
(93 minutes) caught 25 of 30 and 16 of 20 as before.

The engine's rtl check was run once more on its final layout (of run 3), alone at ``-j 1`` with
nothing else on the machine: its ABC proof ended after 30 minutes, and the command's own process
then grew to 49 GB within ten minutes and was stopped by the kernel, so that check still has no
result (a 'tool:' row).

Own checks on run 5: the floorplan check, the cell mix, the scan shift of the top's nine chains
(no wrong bit, no memory enable in shift), the four-state check after reset, flat timing in both
modes at SS and FF (on the engine's netlist and SPEF of its group run and the top's of this group
run), the clock report and the IR restatement pass.
