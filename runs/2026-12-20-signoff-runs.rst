Sign-off runs of run 3
======================

The sign-off command was run on the layouts of run 3. No whole run ended, because the command's
own process outgrew the machine's 47 GB. The checks were then run in groups with ``--only``, each
group on its own output folder.

Whole runs of the engine
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Layout
     - Ended after
     - Cause
   * - 1
     - 6
     - memories without their own straps (commit ``5f68240``)
     - 65 min, after gatesim
     - the kernel stopped the command (18 GB) and then a proof process of ``rtl`` (22 GB), beside
       other jobs
   * - 2
     - 4
     - final (commit ``6ea767d``)
     - 24 min, after corners
     - the command's process at 27 GB, beside a mutant run
   * - 3
     - 2
     - final
     - 38 min
     - the command's process at 24 GB, beside a mutant run
   * - 4
     - 2
     - final
     - 54 min, after crossings
     - the command's process at 45 GB, with nothing else running

Every check that ended in these runs passed, apart from the IR drop of run 1. Checks that found
nothing under a stale pending row were counted as failures only for that row.

Engine, final layout
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - lock, placement, size, structure, grid, design, lvs, equiv, crossings
     - pass
     - whole run 4
   * - parasitics, electrical, slack, corners
     - pass
     - whole run 2
   * - routing, macros, power, constrained, sdc
     - pass
     - group run A
   * - ir
     - pass: 0.201% on VDD and 0.168% on VSS, at most 0.4% (0.416% on VDD before the memories' own
       straps, run 1)
     - group run A
   * - design, bench, coverage
     - pass
     - CI check on commit ``49801ee``
   * - mutants
     - pass: 26 of 30, 18 of 20 in control
     - ``--only mutants`` on the bench of commit ``af03bfc``
   * - drc, gatesim
     - pass on the layout of run 1; not run on the final layout
     - whole run 1
   * - rtl
     - has not ended
     -

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1855 s
   PASS  macros       15 of 15 items passed, 2308 s
   PASS  power        3 of 3 items passed, 2309 s
           pass drop/VDD: 0.201 % (at most 0.4), 1.41 mV at u_reader.u_window.u_macro (26.204, 16.08)
           pass drop/VSS: 0.16843 % (at most 0.4), 1.18 mV at u_reader.u_window.u_macro (26.204, 16.08)

The drop of run 1 stood at the prefetch window, whose current reached the grid through the few M5
straps that cross its 8 um width. The memories now have M5 straps of their own at a 1.8 um pitch,
and the drop halved.

Top, final layout
-----------------

A partial run on the top of commit ``967e0a9`` passed placement, grid, macros, electrical, slack,
corners, constraints, exceptions, clocks and sdc. It failed parasitics on the 16 nets between
abutting ``axil_clk`` delay buffers, and structure on a netlist in which each delay buffer and its
net shared a name; both were fixed in the flow, and parasitics then passed on the rebuilt top.

.. code-block:: text

   pass setup/func/SS: 0.015962 ns (at least 0), bs_in_engine[0] to u_inbound.beat_valid_q$_SDFF_PP0_/D
   pass output_setup/func/SS: 0.17242 ns (at least 0), u_inbound.ready_q[5]$_SDFF_PP0_/QN to bs_in_ready[5]
   pass hold/func/FF: 0.010427 ns (at least 0), u_regs.pending_data_q[74]$_DFFE_PP_/QN to u_regs.irq_enable_q[10]$_SDFFE_PP0P_/SI
   pass setup/shift/SS: 0.34564 ns (at least 0), rst_n to u_clk_reset/stage1_q$_DFF_P_/D

A group run on the rebuilt top passed antenna (the kit has no antenna rules), crossings,
equivalence, LVS, routing, power (8.311 mW at TT on the full load) and IR (0.336% on VDD and
0.360% on VSS, at most 2%). Its
structure check found the ten AXI4-Lite inputs that nothing reads (address bits 1 and 0 and the
protection bits) not listed, and a listed lockup latch that the top does not have; the
configuration now lists the inputs with their reason and allows no latch at the top. Not run on
the final top when this record was written: DRC, rtl, gatesim and mutants.
