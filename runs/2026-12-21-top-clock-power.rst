Top clock tree built for power (run 6)
======================================

Run 5 missed the two-busy share by 0.6 points (45.6%, at most 45%). In its power check with two
engines busy, the top's clock tree took 3.88 of the top's 6.64 mW, and 3.2 mW of that was the
internal power of 316 BUFx12f. The tree switches at every ``clk`` edge whatever the engines do, so
its power is nearly the same in every run and weighs most in the idle and two-busy shares.

Run 6 builds the top's tree from BUFx4, BUFx6f and BUFx8 alone, and aims the leaves at a 60 ps slew
at the registers and leaf gates in place of the libraries' 37.5 ps (flow of commit ``93708ed``).
Built on the run 5 placement, the tree's own power fell from 5.16 to 4.32 mW at SS in the flow's
estimate, for about 60 ps more insertion delay, which the ``axil_clk`` tree follows with more delay
buffers at its port (15, of which the repair stage kept 10). The repair stage on the extracted routes then met setup by
1.0 ps on its estimated wires, and the ``axil_clk`` read-data paths that it had rerouted came out
at -3.4 ps. With a 10 ps setup margin in that repair, the routed top ends at +19.3 ps. The engine is
the one of run 3, unchanged.

The build folders were lost after run 6 was built, and both levels were rebuilt from the committed
files of commit ``eedfd4c`` (the engine to GDS with the top's synthesis in 2.5 minutes, the top's layout and both
levels' hand-off views in 5.3). The first clean build stopped at the top's first report after the
clock tree, which reads the engine's FF view that no rule of the Makefile had built yet; the top's
layout now waits for that view (commit ``eedfd4c``). The rebuilt engine gave the figures of run 3
again (+35.2 ps, hold +7.2 ps, 7,317.6 um2 of cells) and the rebuilt top those of run 6 below,
and the engine's three power checks gave the figures recorded for run 4.

.. image:: 2026-12-21-top-clock-power.png
   :width: 560
   :alt: final top of run 6, six engines in two rows around the spine

Power shares on run 6
---------------------

Each level's power check ran once for each run on the rebuilt layouts (``make power-share``), the
engine's on the engine of run 3 and the top's on run 6.

.. code-block:: text

   level   run        window ns  cells mW  macros mW  corner
   ENGINE  idle          4192.5     0.095      0.745  TT, mode func
   ENGINE  two_busy     19210.0     5.532     16.275  TT, mode func
   ENGINE  workload     19367.5     5.330     15.687  TT, mode func
   TOP     idle          4192.5     3.733      0.000  TT, mode func
   TOP     two_busy     19210.0     5.553      0.000  TT, mode func
   TOP     workload     19367.5     6.587      0.000  TT, mode func
   full load standard-cell power 38.565 mW (6 engines)
   pass  idle standard-cell power 4.304 mW is 11.2% of full load (at most 15%)
   pass  two_busy standard-cell power 16.996 mW is 44.1% of full load (at most 45%)

.. list-table::
   :header-rows: 1

   * - Standard-cell power of the top (mW, TT)
     - idle
     - two_busy
     - workload
   * - run 5
     - 4.831
     - 6.641
     - 7.663
   * - run 6
     - 3.733
     - 5.553
     - 6.587

.. list-table::
   :header-rows: 1

   * - Share of full load
     - run 5
     - run 6
     - limit
   * - idle
     - 13.6%
     - 11.2%
     - 15%
   * - two busy engines
     - 45.6%
     - 44.1%
     - 45%

The tree took about 1.1 mW off the top in each run. Two busy engines now pass with 0.36 mW in hand
(0.9 points). The flip-flops with a synchronous reset and no enable that run 5 named (about 600 in
the slice queue, the pipe-end buffers and the inbound distributor) still see every edge; they were
left as they are, since the share is met without an RTL change after the freeze.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - repair stage, SS setup and hold at SS and FF (ps)
     - +22.8, +9.9
     - +19.3, +9.8
   * - ``clk`` tree buffers
     - 316 of them BUFx12f
     - 1,745 BUFx4, 197 BUFx6f, 156 BUFx8, no BUFx12f
   * - ``axil_clk`` delay buffers after repair
     - 8 of 10
     - 10 of 15
   * - mean clock arrivals at SS after the repair stage, ``clk`` and ``axil_clk`` flops (ps)
     - 476.3, 480.6
     - 523.0, 533.0
   * - sign-off setup at SS, hold at FF (ps)
     - +20.1, +9.3
     - +29.4, +9.5
   * - worst setup path at SS
     - ``bs_in_engine[0]`` to ``u_inbound.beat_valid_q``
     - ``u_regs.ack_toggle_q`` to ``u_axil_slave.rdata_q[11]``
   * - worst output setup at SS (ps)
     - +148 at ``bs_in_ready[3]``
     - +146 at ``bs_in_ready[4]``
   * - cell area in sign-off (um2), SLVT share
     - 8,084, 0.79%
     - 8,138, 1.26%
   * - static drop VDD, VSS (top alone, full load)
     - 0.279%, 0.312%
     - 0.280%, 0.290%

.. code-block:: text

   pass setup/func/SS 0.029421 ns (at least 0), u_regs.ack_toggle_q$_DFFE_PP_/QN to u_axil_slave.rdata_q[11]$_SDFFE_PP0P_/D
   pass output_setup/func/SS 0.1463 ns (at least 0), u_inbound.ready_q[4]$_SDFF_PP0_/QN to bs_in_ready[4]
   pass hold/func/FF 0.009495 ns (at least 0), u_clk_reset/stage2_q$_DFF_P_/QN to u_clk_reset/stage3_q$_DFF_P_/D
   pass 37.743 ps (at most 60), u_dispatcher.u_queue.present_q[4]$_SDFF_PP0_/CLK; 0 of 11227 pins over
   pass 0.024772 ns (at most 0.0625), u_regs.g_engine[2].u_errors.low_q[3]$_SDFF_PP0_/CLK at 0.5027, mean 0.5274; 0 of 742 port registers over
   pass drop/VDD 0.27986 % (at most 2), 1.96 mV at clkbuf_leaf_76_clk (349.596, 129.33)
   pass drop/VSS 0.28971 % (at most 2), 2.03 mV at clkbuf_leaf_10_clk (45.522, 131.22)

The worst setup path at SS is now a single-cycle crossing from the register file's acknowledge
toggle (``clk``) to the AXI4-Lite read data (``axil_clk``). The slowest clock transition at a pin is
37.7 ps, within the check's bound of 60 ps.

Sign-off group runs of run 6
----------------------------

Each group ran from a clean checkout beside the working tree: the layout checks and DRC from commit
``eedfd4c``, and gatesim and mutants from commit ``197dc0c``, whose bench adds checks for the
survivors of the earlier mutant draws (below). The engine's groups ran again on its rebuilt
layout, since the machine that held the earlier results was replaced.

.. list-table::
   :header-rows: 1

   * - Level, checks
     - Result
   * - top: lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
       power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass, 2,568 s at ``-j 2`` (antenna, frozen, rebuilt and faults not applicable); goals needs
       the bench's figure in the same run and failed there for want of it
   * - top: lock, design, bench, goals
     - pass: 16 of 16 bench items, 759 s at ``-j 2``; the mixed run's 0.8344 bins per engine cycle
       meets the goal of at least 0.75
   * - top: drc
     - pass: 314 of the die's 1,568 windows drawn, 3,824 s at ``-j 4``; 224,120 markers in 15 rules
       that stock blocks break too, which the check does not judge
   * - top: gatesim
     - pass: 24 of 24 items, 2,059 s at ``-j 3``
   * - engine: lock, design, size, equiv, structure, crossings, placement, macros, grid, routing,
       power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass, 4,355 s at ``-j 2`` beside the other groups
   * - engine: drc
     - pass: 44 of the die's 216 windows drawn, 622 s at ``-j 4``
   * - engine: gatesim
     - pass: 24 of 24 items, 5,747 s at ``-j 2`` beside the other groups
   * - engine: rtl, at ``-j 1``
     - no result: its ABC proof ended 15 minutes in with cases left for random cycles, and the
       command's own process, at 19 GB then, grew to 49 GB within eight minutes and was stopped by
       the kernel 37 minutes in; ``make equiv`` proves the placed engine equal to its RTL (39 s)

The engine's static drop rose from 0.201% to 0.294% on VDD (at most 0.4%), because its full-load
power is now counted over the run proper that the bench prints (21.02 mW at TT, of which 15.69 mW
is the memories' estimate), where run 3 counted the whole run (14.21 mW).

Own checks on run 6
-------------------

The floorplan checks of both levels, the cell mix, the scan shift of the engine's eight and the
top's nine chains (no wrong bit, no memory enable in shift), the four-state check after reset, the
clock report, flat timing and the IR restatement pass, on the netlists and parasitics of the group
runs above.

.. code-block:: text

   flat mode   corner setup_slack setup_tns  hold_slack  hold_tns   across_setup across_hold (ps)
   flat func   SS           28.8         0.0       23.6         0.0       58.6       54.4   PASS
   flat func   FF          307.8         0.0        7.3         0.0      308.4       27.6   PASS
   flat shift  SS          302.9         0.0       23.6         0.0     4472.8       54.4   PASS
   flat shift  FF          464.7         0.0        7.3         0.0     4683.6       27.6   PASS

   top    SS     clk      flops         11041    502.9    527.6    547.0     44.1
   top    SS     axil_clk flops           155    533.3    537.9    555.8     22.5
   top    SS     clk against axil_clk, flops' mean latency: -10.3 ps

   rail      engine %    top %    sum %   x1.25 %
   VDD         0.2941   0.2799   0.5740    0.7175  pass (at most 3.0%)
   VSS         0.2463   0.2897   0.5360    0.6700  pass (at most 3.0%)

Survivors of the earlier mutant draws
-------------------------------------

The survivors of the draws on the RTL of runs 4 and 5 were each worked through the RTL, and each
proposed check was tried by hand on a copy of the RTL with the mutant applied, in the simulator of
the sign-off bench (commit ``197dc0c``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Finding
     - Bench
   * - slice queue, ``~valid_after[index]`` stuck at 1 in the write select
     - at slot k from 1 to 30, a push that finds more than k entries also overwrites entry k; slot 31
       is filled only when the queue is full, when no push is taken, so there it changes no output
     - the overflow phase of ``+test=errors`` fills all 32 slots with distinct descriptors, and
       fails at every k from 1 to 30
   * - pipe-end buffer, bit 0 of a reset constant inverted
     - the engine register drives ``se_out_engine`` until the first beat, and the last-grant register
       decides the first contest after reset; the valid and ready registers reload before the
       ports open and change no output
     - every run checks ``se_out_engine`` at 0 until each pipe's first beat after a reset, and
       ``+test=reset_clk`` releases two engines on a fresh pipe together and expects engine 0 first
   * - SAO, bit 7 of the pending request's context number stuck at 0
     - the SAO asks only for contexts 0 and 1, so the bit is never set
     - none
   * - coding unit, the transform-split condition inverted in one inlined copy
     - the copy reached through the skip branch of the prediction-unit start needs ``skip`` both
       set and clear in one cycle, so it is dead; eight other copies are live, and ``+test=mixed``
       fails with the inversion in any one of them in all engines
     - none; engines 0, 2 and 4 never reach three of the live copies (merge flag and merge index),
       and engine 2 not the root-cbf one, so a mutant confined to one of those engines can survive

Mutants on the bench of commit ``197dc0c``
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all modules
     - Caught, control logic
     - Time
   * - engine, ``-j 2``
     - 26 of 30 (1 more proved equivalent)
     - 18 of 20 (1 more proved equivalent)
     - 1,706 s
   * - top, ``-j 1``, patience 3
     - 26 of 30
     - 16 of 20
     - 5,678 s

Both pass their bars. The draw did not move, and the new checks catch none of the top's drawn
survivors, which the check's own proof did not try (the design is too large). Each was worked
through the RTL and run with the check's own mutant model (the RTL with every drawn mutant behind a
run-time switch) against the bench of commit ``197dc0c``; all twelve runs pass with each of them.
A trial phase that replayed every error-free inter HEVC slice of the basic and corner sets on every
engine caught none either and was not kept. None of these arguments is a formal proof.

.. list-table::
   :header-rows: 1

   * - Top survivor
     - Why no output can change
   * - 3, pipe-end buffer ``ready_q`` reset (pipe 2)
     - it is read only together with a non-empty buffer, and every buffer is empty when the ports
       open
   * - 8, queue write select
     - the new overflow phase catches it at slots 1 to 30 in a mutated copy, so the drawn one is at
       the last slot, where a push is taken only when the queue is not full and that slot is empty
   * - 9, transform split inverted (``g_engine[1]``, the bin-step copy)
     - in a bin step the tree starts at depth 0 with a block of at least 8x8, where the Cb flag is
       always coded next, so the split never reaches the residual entry of that copy
   * - 15, SAO request bit 7 (``g_engine[2]``)
     - the SAO asks only for contexts 0 and 1
   * - 90, ``tlog2 > 2`` stuck at 0 (``g_engine[4]``, bin-step copy)
     - where the real condition holds, the next bin is a Cr flag of the coding unit, so the copy's
       residual entry is not taken
   * - 99, slice-type load outside the start state (``g_engine[2]``)
     - the descriptor is fixed while a slice runs, so the load gives the same value a cycle later,
       long before its first use
   * - 103, residual owner's idle arm (``g_engine[3]``)
     - the residual decoder never owns the sequence while the CTB-read state is active, and in every
       other state the default arm gives the same value
   * - 104, tile-column bound test (``g_engine[2]``)
     - unused column bounds hold the picture width, which the remainder never reaches

The engine's survivors were worked through in the same way, with the engine check's mutant model
(where every engine carries the mutant) and a probe that traced engine 0's ports in all twelve runs
against the unmutated trace.

.. list-table::
   :header-rows: 1

   * - Engine survivor
     - Finding
   * - 5, bit 4 of the remainder stuck at 0 in the search for tile-column bound 4
     - reachable: with five or more tile columns, a slice whose first CTB lies in column 4 with bit 4
       of its column set is placed in column 3; no case set had more than three tile columns. The
       tiles_pcm set's second parameter set now has five (commit ``bf11fbd``), and with the mutant
       the run fails at a CTB start record of address 17 where 38 is expected
   * - 6, the init-table write term stuck at 1 in the intake's busy state
     - timing only: the root gate stays open, so the clock-running status after a wake rises a
       cycle later than without it; no figure of the interface fixes that latency
   * - 23, the multiply state's compare constant in the CTB walk
     - timing only: the address multiply takes 25 steps instead of 9 with the same result, so every
       HEVC slice starts 16 cycles later; no figure of the interface fixes that latency
   * - 30, bit 11 of the coding unit's request stuck at 0 where it hands over to the residual
     - equivalent by reasoning: every hand-over is a regular-bin request, whose bit 11 is 0; traces
       identical
   * - 96, the prefetch window's read enable without its scan and test-mode term
     - shows only with ``scan_en`` or ``test_mode`` high during a decode, which the interface rules
       out in functional operation
   * - 104, the reader's last-beat flag stuck at 0
     - equivalent by reasoning: whenever the end flag is set the reader is already done with no
       word pending; traces identical

Checks on the case sets of commit ``bf11fbd``
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level, checks
     - Result
   * - top: lock, design, bench, coverage, goals
     - pass: 16 of 16 bench items, 97.5% of lines and 95.7% of branches, mixed 0.8344
   * - top: gatesim
     - pass: 24 of 24 items, 1,714 s at ``-j 3``
   * - engine: lock, design, bench, coverage
     - pass: 15 of 15 bench items
   * - engine: gatesim
     - pass: 24 of 24 items, 3,020 s at ``-j 3``
   * - engine: mutants
     - pass: 27 of 30 (1 more proved equivalent), 18 of 20 in control, 1,406 s at ``-j 2``;
       survivor 5 is caught
   * - top: mutants, ``-j 1``, patience 3
     - pass: 26 of 30, 16 of 20 in control, 4,768 s; the same eight survivors as on commit
       ``197dc0c``

