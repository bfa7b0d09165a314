Sign-off runs of run 4
======================

The sign-off command was run on the engine of run 3, which did not change, and on the top of run 4.
Each run started from a clean checkout of the commit under test beside the working tree, or from
the working tree when none of the files that it reads had changed, so that no input changed under a
run. Another whole run of the engine was stopped by the kernel, so the
checks ran in groups with ``--only`` again, each group on its own output folder.

Whole run of the engine
-----------------------

The run used ``-j 2`` and ``--record``. It passed lock, size, placement, structure, grid, design,
LVS, crossings and equivalence. Its own process then held 15 GB for half an hour and grew to
26.5 GB within a minute, 51 minutes in, while the routing, DRC and gatesim checks were in flight,
and the kernel stopped it. A simulator build of about 12 GB ran beside it. The earlier whole run
with nothing beside it had been stopped at 45 GB. A whole run therefore still does not end on this
machine, and ``record`` and ``levels`` stay open with reasons that start with 'tool:'.

Group runs
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Result
   * - engine
     - drc, on the final layout
     - pass: 44 of the die's 216 windows drawn, 729 s at ``-j 6``; 20,826 markers in 11 rules that
       stock blocks break too, which the check does not judge
   * - engine
     - gatesim, on the synthesized and the final netlist
     - pass: 24 of 24 items, 3,143 s at ``-j 4``
   * - engine
     - power, ir
     - pass: 14.209 mW on the full load at TT, drop 0.201% on VDD and 0.168% on VSS (at most 0.4%)
   * - engine
     - rtl, alone at ``-j 1``
     - stopped: the proof ended after 35 minutes, and the command's own process then grew to 38 GB
       within ten minutes and was stopped by the kernel
   * - top
     - lock, design, size, equiv, structure, crossings, placement, macros, grid, routing, antenna,
       power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - pass (antenna: no rules in the kit); ``goals`` fails without the bench in the group, and
       ``levels`` stays open on the engine
   * - top
     - drc
     - pass: 314 of the die's 1,568 windows drawn, 7,309 s at ``-j 4``; 225,156 markers in 14
       rules that stock blocks break too
   * - top
     - rtl
     - pass, 115 s
   * - top
     - gatesim, on the synthesized and the final netlist
     - pass: 24 of 24 items, 1,698 s at ``-j 3``
   * - top
     - mutants, on the bench of commit ``dc8f38f``
     - 25 of 30 caught (26 needed), 16 of 20 in control logic (14 needed)

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2080 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys exited with -9
           note: survivor 3 (all): rtl/top/pipe_end_buffer.sv:182: bit 0 of a constant inverted in 'if (!rst_n) begin'
           note: survivor 8 (all): rtl/top/slice_queue.sv:129: '~valid_after[index]' stuck at 1
           note: survivor 9 (all): rtl/engine/hevc_cu.sv:821: '(s.tlog2 > inputs.log2_max_tb) || ...' inverted
           note: survivor 15 (all): rtl/engine/hevc_sao.sv:369: ...u_sao.idle_request[7] stuck at 0
           note: survivor 29 (all): rtl/common/table_ram.sv:14: ...u_table.test_mode stuck at 0 in 'scan_en | test_mode'

The bench of commit ``dc8f38f`` caught four of the survivors of the last measured draw. Of the five
left, three (the pipe end buffer's ready in reset, the queue's last slot, one SAO request bit) are
argued equivalent from the RTL but not proved, and one (the table RAM wrapper's ``test_mode`` term)
shows only in test mode, where every memory enable is held low and no decode result is defined.
Mutant 9 sits in one of the copies of the transform-tree start that synthesis inlines, and that copy
passes its value on only when the state bit ``skip`` is 1 and 0 in the same cycle, so no stream
reaches it. A SAT proof in Yosys of that chain of multiplexers, with every other signal free, shows
that its output cannot differ, and the same proof fails as it should once the two ``skip`` selects
are given inputs of their own. Mutant 90 of the control draw lies in the same dead copy. The check's own
equivalence proof, which would have replaced proved survivors with new draws, was stopped by the
kernel at 20 GB while other runs shared the machine, and again at 24 GB in a second run of the check
alone at ``-j 2``, whose two proofs ran side by side. In a third run at ``-j 1`` (61 minutes) its Yosys
step peaked at 26.9 GB and took the whole 15-minute time-out, so again no survivor was tried, and
the run again caught 25 of 30 and 16 of 20.

The drops of both group runs, restated by ``make ir-restate`` at 1.25 times full load:

.. code-block:: text

   rail      engine %    top %    sum %   x1.25 %
   VDD         0.2010   0.3363   0.5373    0.6716  pass (at most 3.0%)
   VSS         0.1684   0.3603   0.5287    0.6609  pass (at most 3.0%)

Power shares
------------

The idle and two-busy shares are not measured. The harness simulates the top's final netlist with
its engines as RTL and one engine's final netlist beside them, in Verilator with the kit's cell
models, and traces the activity of a window of each run. The idle windows closed. Every busy run
stopped: ``+test=two_busy`` ended with 0 of 6 slices done after 101,390 cycles, about 75 minutes
into each run, and the engine netlist's outputs differed from its RTL twin from the window's first
cycle. The same run passes on the same top netlist in the four-state simulator in 29 s:

.. code-block:: text

   NOTE set two_busy: 6 slices, 194 beats, 12374 records
   NOTE bring-up done at cycle 16100, 6 engines
   BENCH PASS

The sign-off gatesim check, which builds the same netlist in Verilator with cell models of its own,
passes every run as well. So the harness fails, not the netlist, most likely through the kit's
clock-gate and latch models in Verilator, which the harness uses. The next step is the harness on
the four-state simulator, whose activity dump then needs a reader of its own.
