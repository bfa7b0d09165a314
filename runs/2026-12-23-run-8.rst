Mended RTL, power at SS and a top with coarse clock gates (run 8)
=================================================================

Run 8 lays both levels out again from the RTL of commit ``db9de53``, which mends six defects that
the release run's RTL had, and judges power, its shares and the static drop at SS, 0.63 V, 100 C,
where the specification sets every target. The locked limits of both levels now set
``power.corner = "SS"``, and ``scripts/power_share.py`` fails on a report from any other corner.

Defects and their cases
-----------------------

Each defect got a directed case in the top-level testbench first, which failed on the RTL as it
stood, and then its mend. The cases run inside the existing runs, because the sign-off bench takes
at most twelve (its design check failed the first group run of the engine with 15 runs, at most 12).

.. list-table::
   :header-rows: 1

   * - Defect
     - Case, and its failure before the mend
     - Mend
   * - An error slice sent SLICE_END before its input was taken, and its ready bit fell with input
       still in flight
     - ``errors`` run, set ``discard``: error slices of codes 2, 3 and 4 longer than the 32-beat
       window, alone on an engine with beats in about 40% of the cycles, and a rule for every slice
       of every run that SLICE_END follows the last beat. ``SLICE_END with 25 of its 57 beats
       taken``
     - ``slice_control`` keeps a failed slice running, and ``se_packer`` holds its SLICE_END beat,
       until the reader has the input's last word and its own first word is behind it
   * - Two error slices in a row with late input: the next slice decoded another slice's input
     - ``errors`` run: rows of error slices, two refused dependent segments among them, then an
       H.264 P slice, the input held 300 to 600 cycles. ``SLICE_END with 0 of its 44 beats
       taken``; with the rule off, ``record 2 of 735 is 10000001, expected 10000000``
     - ``bitstream_reader`` keeps a flush that arrives during a flush, and a start comes only after
       the failed slice's own first word
   * - Every init word was broadcast twice, and a word taken during the repeat corrupted the one
       before
     - ``stress`` run: INIT_WRITE of word A during a slice, word B written 0 to 15 ``axil_clk``
       cycles after that slice's done interrupt. ``record 11 of 3841 is 14000005, expected
       1400000b``
     - ``slice_dispatcher`` starts no broadcast in the cycle of ``init_done``
   * - H.264 UNIT_START held ``first_mb_in_slice`` + 1 when the input ended inside the engine start
     - ``errors`` run, set ``limits``. ``record 1 of 3 is 03000009, expected 03000008``
     - ``h264_syntax`` clears ``wr_pending`` at the slice's setup
   * - HEVC level +32768 gave no error
     - set ``limits``, coded and hidden signs. ``record 391 of 392 is 6c007ffd, expected
       02200000``
     - ``hevc_residual`` bounds the level by its sign, a hidden sign by the parity of the sum
   * - A faulty last level of a CTB was followed by an ``end_of_slice_segment_flag`` record
     - set ``limits``, whole and cut input. ``record 593 of 594 is 40000001, expected 02200000``
     - ``hevc_syntax`` drops the record of the bin behind a level error

The reference model accepted +32768 too, and was mended with the bench. The RTL checks a level a
cycle after its last bin, so ENG_BINS may also count the bin behind a faulty level; the interface
says so, and the bench allows it for the slices that the model marks. On the mended RTL all twelve
runs pass, with the mixed figure at 0.8344, the wake at the 12th and 11th edges and the refused
segment's beat at the 83rd, as before. The 256x128 memories' highest enable duty in the full-load run
fell from 1.9% to 1.1%, since every init word is now written once, so each adds 0.022 mW to the IR
analysis in place of 0.038.

The top's clock gates
---------------------

On the release run's layouts, measured at SS, both shares missed: idle 16.5% and two busy engines
47.3%. The top's idle 3.33 mW went mostly to its free-running tree, whose leaf buffers (1.81 mW) fed
1,520 clock-gate pins of gates of about six flip-flops each. The top is now synthesized with
registers of one enable sharing a gate of up to 256 bits, with its own tree behind it (commit
``1b82254``): 139 gates in place of 1,577. On the release run's engine, a top rebuilt so measured
1.53 mW idle and brought the shares to 11.7% and 44.3%. The engine keeps its gates.

Layouts
-------

.. image:: 2026-12-23-run-8-top.png
   :width: 560
   :alt: final top of run 8 from its merged GDS

.. image:: 2026-12-23-run-8-engine.png
   :width: 400
   :alt: final engine of run 8 from its GDS

``make engine-final top-final handoff THREADS=4`` at commit ``db9de53``, about 10 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine setup / hold (ps)
     - Top setup / hold (ps)
   * - global route (estimated wires)
     - +28.2 / +7.3
     - -26.5 / -3.9
   * - repair on the extracted routes
     - +55.7 / +7.4
     - +65.0 / +12.3
   * - run 7, same stage
     - +34.9 / +8.0
     - +83.1 / +10.3

Both levels ended global routing with no overflow and detailed routing with no violation. Cell
area is 7,366 um2 in the engine and 7,934 um2 in the top. The engine's repair used more fast cells
than in run 7: 2,761 SLVT cells (5.94%, against 2.89%), which matters for power below.

Sign-off groups
---------------

Sign-off command 1.6d, ``make signoff-groups`` at commits ``11228c0`` to ``5a8792f`` (views and the
bench's folding of the cases into twelve runs; the layouts are those of ``db9de53``), up to five
groups side by side. The machine's used memory peaked at 44.5 GB (sampled every 2 s), while the top's mutant check built its model.

.. list-table::
   :header-rows: 1

   * - Level, group
     - Result
     - Time
   * - engine: main
     - pass, 23 checks; ``record`` not applicable in a group run
     - 2,556 s at ``-j 4``
   * - engine: drc
     - pass
     - 881 s at ``-j 2``
   * - engine: bench and coverage
     - pass; coverage 97.49% of lines and 95.79% of branches
     - 771 s at ``-j 2``
   * - engine: mutants
     - pass; 29 of 30 and 19 of 20, survivors 30 (as before) and 105 (below)
     - 1,192 s at ``-j 2``
   * - engine: gatesim
     - pass, 24 of 24
     - 3,436 s at ``-j 3``
   * - top: main with bench and coverage
     - ``ir`` fails (below), ``levels`` open under its ``tool:`` row, every other check passes;
       coverage 97.63% and 96.03%
     - 1,128 s at ``-j 4``
   * - top: rtl
     - pass
     - 65 s at ``-j 2``
   * - top: drc
     - pass
     - 3,226 s at ``-j 4``
   * - top: gatesim
     - pass, 24 of 24
     - 1,550 s at ``-j 3``
   * - top: mutants
     - pass; 26 of 30 and 16 of 20, the eight survivors of runs 6 and 7 (3, 8, 9, 15, 90,
       99, 103 and 104); the check notes that the survivors were not tried for differences that
       no output uses, because the design is too large
     - 4,058 s at ``-j 1``

Survivor 105 holds ``u_reader.pend_last_q`` at 0. Since the mend the flag is redundant: ``bits_end``
is also raised by the reader's own ``READ_DONE`` term, which a k-induction proof of
``bitstream_reader`` with every input free showed to be high in every cycle in which the flag's
path is (four invariants, the proof run outside the project). All twelve runs give identical logs
with the mutant, so no case can catch it; it is listed in the release notes.

.. code-block:: text

   cabac_engine
   slack setup/func/SS  0.069516 ns, u_syntax.u_h264.st[245]$_SDFFE_PP0P_/QN to u_arith.cur_word_select[22]$_SDFFE_PP0P_/D
   slack hold/func/FF   0.005828 ns, desc_data[1] to u_slice_control.loaded_q[2][1]$_DFFE_PP_/D
   ir drop/VDD          0.36302 % (at most 0.4), 2.29 mV at u_reader.u_window.u_macro (26.204, 16.08)
   ir drop/VSS          0.30413 % (at most 0.4), 1.92 mV at u_reader.u_window.u_macro (26.204, 16.08)
   power total          20.49 mW on the run test=workload, mode func, corner SS

   cabac_top
   slack setup/func/SS  0.069409 ns, done_q[0]$_SDFF_PP0_/QN to clockgate$_103/ENA
   slack hold/func/FF   0.011491 ns, u_xbar.g_pipe[2].g_column[2].u_stage.out_beat_q[22]$_DFFE_PP_/QN to u_xbar.g_pipe[1].g_column[2].u_stage.out_beat_q[10]$_DFFE_PP_/SI
   power total          126.6 mW on the run test=workload, mode func, corner SS
   FAIL  ir             0 of 2 items passed
           fail drop/VDD: 2.0733 % (at most 2), 13.1 mV at g_engine[1].u_engine (92.688, 61.83)
           fail drop/VSS: 2.1111 % (at most 2), 13.3 mV at g_engine[5].u_engine (465.072, 61.83)

The top's grid is run 7's. At TT it held 1.737% and 1.770%; at SS the supply is 0.63 V and the
block draws 201 mA (191 mA at TT), so the same grid drops 13.1 mV, 2.07% of the lower supply. The
top's main group ran again once ``signoff/pending`` listed the miss: it ended with SIGNOFF PARTIAL, 24 checks passed and ``ir`` and ``levels`` open (1,208 s),
and wrote the same figures.

Power at SS
-----------

``make power-share`` on the layouts of run 8 (standard cells, mW). Its six power checks ran on the
bench of commit ``11228c0``; the folding of the cases into twelve runs that followed changed only
the errors and stress runs, not the idle, two-busy and full-load runs that power is measured on.

.. code-block:: text

   level   run        window ns  cells mW  macros mW  corner
   ENGINE  idle          4192.5     0.473      0.713  SS, mode func
   ENGINE  two_busy     19210.0     5.002     16.243  SS, mode func
   ENGINE  workload     19367.5     4.833     15.655  SS, mode func
   TOP     idle          4192.5     1.548      0.000  SS, mode func
   TOP     two_busy     19210.0     2.956    122.927  SS, mode func
   TOP     workload     19367.5     3.680    122.927  SS, mode func
   full load standard-cell power 32.678 mW (6 engines)
   pass  idle standard-cell power 4.388 mW is 13.4% of full load (at most 15%)
   FAIL  two_busy standard-cell power 14.853 mW is 45.5% of full load (at most 45%)

.. list-table::
   :header-rows: 1

   * - Share at SS
     - Release run's layouts
     - Top with coarse gates, release engine
     - Run 8
   * - idle (at most 15%)
     - 16.5%
     - 11.7%
     - 13.4%
   * - two busy engines (at most 45%)
     - 47.3%
     - 44.3%
     - 45.5%

The top's gates did what was measured, but the engine of run 8 draws 0.473 mW idle in place of
0.351, nearly all leakage, and 0.233 mW of it is its 2,761 SLVT cells. The four idle engines of
the two-busy run carry that, and the share misses by 0.5 points. The next step is Vt recovery by
slack on the routed engine, which has +69.5 ps of setup at SS. The report's macro column counts the
engines in the top's runs as macros; the standard-cell figures leave them out, as before.

Static drop at 1.25 times full load (``make ir-restate``): VDD 0.363% + 2.073% = 2.436%, 3.045% at
1.25 times; VSS 0.304% + 2.111% = 2.415%, 3.019% (at most 3%). Both rails miss, with the top's
grid.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of both levels
     - pass; engine starting utilization 53.87%, outline 558.14 x 279.18 um (1.999), channels
       11.664 um
   * - scan shift, final netlists
     - pass; engine 8 chains (2,284 cycles), top 9 chains (16,144 cycles)
   * - four-state check after reset
     - pass at both levels
   * - cell mix
     - pass; SLVT 5.94% of the engine's cells and 1.02% of the top's
   * - no memory enabled in the idle window
     - pass
   * - flat timing of both levels
     - pass; func: setup +66.3 ps at SS, hold +7.3 ps at FF; across the engine boundary +83.1 ps
       and +25.8 ps; shift: +283.2 ps and +7.3 ps
   * - clock report
     - written (a report, with no bar of its own); flat at SS the engines' 53,262 flops lie within
       -38.1 to +10.9 ps of the top flops' mean latency
   * - power shares
     - idle 13.4% pass; two busy 45.5% FAIL (``signoff/pending``, ``power-share``)
   * - IR restated at 1.25 times full load
     - FAIL, 3.045% and 3.019% (``signoff/pending``, ``ir-restate``)

The engine's rtl check, tried again
-----------------------------------

Once every group had ended, the engine's rtl check ran alone (``--only rtl -j 4``, with the
engine's equivalence and early runs of CI beside it for their first minutes). Its ABC stage ended
16 minutes in and left ``abc.cases`` with only its closing line, as before. The random runs then
took the command's own process from 19 GB to the machine's 48 GB within four minutes, and the
kernel stopped it 23 minutes in (exit 137), before ``points.txt``. It is the fifth attempt, and the
``tool:`` row stays. ``make equiv`` proves the placed engine of run 8 equal to its RTL.

A sixth try, on the same RTL and layouts with the machine otherwise idle (``--only rtl -j 4``),
ended its ABC stage 15 minutes in. Its random runs took the process to 49 GB (48,999,460 kB
resident, from the kernel's log) and the kernel stopped it 21 minutes in, before ``points.txt``.

Not run: a whole run of either level.
