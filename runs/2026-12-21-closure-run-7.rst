Closure of both levels (run 7)
==============================

Run 7 rebuilds both levels from a clean checkout with three changes since run 6. The engine
accepts a dependent HEVC segment only after an HEVC segment of its stream (design review row 30,
commit ``fd551d6``). The engine's context cache holds one packed 56-bit word per entry, so that its
2,240 registers keep the names that the RTL proof pairs them by (commit ``04c4285``). The top's M8
and M9 straps are 2 um wide every 12.5 um per rail, with 16 um bump landings, in place of 1.6 um
every 25 um (commit ``9bd4650``). The checks of both levels ran in groups (``make signoff-groups``)
in a clean checkout of each commit, since a whole run of the command does not end on this machine.

.. image:: 2026-12-21-closure-top.png
   :width: 560
   :alt: final top of run 7 from its merged GDS, the engines drawn with their own cells and wiring

.. image:: 2026-12-21-closure-engine.png
   :width: 400
   :alt: final engine of run 7 from its GDS

The engine's rtl check
----------------------

The engine's rtl check had never ended: after its proof the command's own process grew past the
machine's 47 GB. The command's help says that only compare points which the proof leaves undecided
go to 64 random runs of 20,000 cycles on the whole design, so each attempt below was judged by what the
proof left, from the check's own folder (``rtl/abc.aig``, the miter that it hands to ABC,
``rtl/abc.rest.aig``, what ABC leaves of it, and ``rtl/abc.cases``). Each run was stopped at 42 to
46 GB, by a memory watchdog kept outside the repository or by the kernel, before the check wrote
``points.txt``, which it writes at its end.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - What the proof left
   * - engine of run 3 (commit ``c824756``)
     - none
     - a miter of 2,240 points, all proved by ABC; the random runs then started anyway, and the
       process grew from 15 to 44.8 GB within a minute, 26 minutes in
   * - 1, names (commit ``04c4285``)
     - The RTL was read as the check reads it (the check's own ``read.ys``, run apart): of its
       8,964 registers, 6,627 had the name of a register of the synthesized netlist, 97 were
       dropped as unread, and the other 2,240 were all of ``u_ctx_store.state_q``, which the RTL
       reader names word by bit (``state_q[w][b]``) and synthesis word by lane by bit. The cache
       became one packed 56-bit word per entry, with the same bits and logic.
     - a miter of 77 points, of which ABC proved 58 and gave combinational counterexamples for 19
       (its outputs 10 to 26, 29 and 76); the random runs grew the process from 15 to 44 GB,
       28 minutes in
   * - 2, units (own configurations outside the repository)
     - Each engine unit was synthesized alone with the project's script, given a bare floorplan and
       checked with ``--only rtl`` against its own RTL.
     - slice control, bitstream reader, arithmetic decoder, context initialization, packer and
       context store pass in 18 to 246 s; the syntax decoder leaves 25,682 AND gates of a
       2,621-point miter to the random runs, which grew to 45.9 GB and were stopped
   * - 3, the engine against its synthesized netlist
     - The check ran on a floorplan of the synthesized netlist, before scan and layout, to tell
       synthesis from layout as the source of the 19 points.
     - a miter of 9,071 points and 6.7 million AND gates, since the synthesized netlist pairs far
       fewer registers by name; it was stopped in its proof by the memory watchdog and settles
       nothing

The 19 points are not named: the check names points only in ``points.txt``, which it does not reach.
``make equiv`` proves the placed engine equal to its RTL in 29 s, and the sign-off ``equiv`` check
proves the final netlist equal to the synthesized one, so the counterexamples are taken to lie in
states that the reset never reaches. The ``tool:`` row stays with these findings.

The top's grid
--------------

The first group run of the rebuilt top (commit ``930c47a``) failed ``ir``::

   FAIL  ir           0 of 2 items passed, 1162 s
           fail drop/VDD: 2.6391 % (at most 2), 18.5 mV at g_engine[1].u_engine (92.688, 61.83)
           fail drop/VSS: 2.7241 % (at most 2), 19.1 mV at g_engine[2].u_engine (278.88, 217.35)

Its power check counted each engine with the 21.17 mW of the engine's own run (133.8 mW in all).
The top's runs 3 to 6 had no engine report in the default folder when they ran, so they counted the
engines at 0 mW (6.59 mW in all for run 6), and their drop of 0.28% and 0.29% left out the
engines' current. The drop analysis takes each engine's current in at a few nodes of its M6 pins,
and the largest branch currents (5.8 mA) ran on 1.6 um M8 straps, at 0.4 ohm a square, next to
those nodes. M8 and M9 may be 2 um wide at most, so the fix doubles the straps of each rail on both
layers and widens them to that limit, and lengthens each bump landing on M9 from 10 to 16 um.

Functional and test gaps
------------------------

Design review row 30 is fixed in the engine's RTL (commit ``fd551d6``), and ``+test=errors`` now
holds the directed case: an H.264 slice of stream 24 that completes on engine 0, then a dependent
segment of stream 24 on engine 0, which must end with error 4. On the RTL of commit ``c824756`` the
run fails with ``record 1 of 2 is 03000003, expected 02400000``; on the current RTL it passes.

The engine survivors of run 6 got tests (commit ``930c47a``). The specification now gives the exact
wake latency (``bs_in_ready`` of an idle engine is first sampled high at the 12th ``clk`` edge after
the AXI4-Lite handshake of its DESC_PUSH, the 11th at each engine's first wake after a restart) and
the slice-start latency of a refused dependent segment on an idle engine (its one beat is taken at
the 83rd edge after ``bs_in_ready[0]`` is first sampled high), and the bench checks both to the
cycle. ``reset_clk`` holds ``test_mode`` high for 300 cycles in the middle of a decode, which no
decode may pass. The ``corners`` set now sends its merge-flag and merge-index slices to engines 0, 2
and 4 too. Each new check was seen to fail on a copy of the RTL with the mutant applied by hand:

.. code-block:: text

   mutant 6    bs_in_ready[0] high 12 cycles after the push to its idle engine, expected exactly 11
   mutant 23   its beat left 99 cycles after bs_in_ready[0] rose, expected exactly 83
   mutant 96   slice decoded cleanly through 300 cycles of test_mode (records 36 to 1020 of 2024)

The engine's mutant check on that bench caught 28 of 30 and 19 of 20 in control logic, with mutants
6, 23 and 96 caught. It left a new survivor, 12: the slice control takes the HEVC decoder's error
flag for an H.264 slice, so no reader flush follows a failed H.264 slice. Port traces of all twelve
runs showed only ready bits rising one to nine cycles later, because in every case the failed
slice's first word had already been read. The interface says that an engine discards its input up
to the last beat of a failed slice, and a DMA may send beats late, so the ``errors`` run now pushes
each refused slice and a replay with its beats held back for 600 cycles (commit ``c81081b``). With
mutant 12 applied by hand the run fails (``record 2 of 737 is 4b000001, expected 4b000000``).

Survivors 30 and 104 of the engine and the top's eight survivors (3, 8, 9, 15, 90, 99, 103 and 104)
are those of run 6, and the run 6 record gives the argument for each. The mutant check's own proof
of the top's survivors did not run: its model builds were stopped (``yosys exited with -9``).

Checks of run 7
---------------

The checks ran in groups from clean checkouts (``make signoff-groups`` runs the same groups): those
of the engine and the top's first groups at commit ``930c47a``, the top's groups on the denser grid
at commit ``069ec74``, and the benches, mutants and gate-level simulations again at commit
``40c3646`` with the bench of commit ``c81081b``. With up to four groups side by side the machine's
memory reached 48 GB once, when the top's mutant check built its two models of the whole top beside
the top's main group; the kernel stopped both model builds, which the check uses only for its own
proof of the survivors, and the check went on without that proof.

.. list-table::
   :header-rows: 1

   * - Level, checks
     - Result
   * - engine: main group (23 checks, lock to record)
     - pass; setup +52.8 ps at SS (``u_syntax.u_hevc.u_cu.state_q[79]`` to ``in_flight_q``), hold
       +7.5 ps at FF, power 21.17 mW, drop 0.294% and 0.246%, die 19,697 um2 (goal at most 19,750),
       1,613 s at ``-j 4``
   * - engine: drc
     - pass, 44 of 216 windows, 710 s at ``-j 2``
   * - engine: rtl
     - does not end (above)
   * - top: main group with bench and coverage (26 checks)
     - pass but ``levels``; setup +79.6 ps at SS (``bs_in_engine[0]`` to
       ``u_inbound.beat_valid_q``), hold +9.9 ps at FF, power 133.76 mW, drop 1.737% and 1.770%,
       mixed 0.8344, 1,181 s at ``-j 4``
   * - top: rtl
     - pass, 57 s
   * - top: drc
     - pass, 314 of 1,568 windows, 2,656 s at ``-j 4``
   * - top: mutants (bench of commit ``930c47a``)
     - pass, 26 of 30 and 16 of 20, the eight survivors of run 6, 2,218 s at ``-j 1``
   * - top: gatesim (bench of commit ``930c47a``)
     - pass, 24 of 24, 1,321 s at ``-j 3``
   * - engine: bench and coverage, mutants, gatesim (bench of commit ``930c47a``)
     - pass; 97.4% of lines and 95.6% of branches; 28 of 30 and 19 of 20; 24 of 24
   * - engine: bench and coverage, mutants (bench of commit ``c81081b``)
     - pass; 29 of 30 and 19 of 20, survivors 30 and 104
   * - top: main group with bench and coverage, gatesim (bench of commit ``c81081b``)
     - pass but ``levels``, as above; gatesim 24 of 24, 1,211 s at ``-j 3``
   * - engine: gatesim, top: mutants (bench of commit ``c81081b``)
     - not recorded: both were in flight when the machine stopped, and the release run repeats them

Own checks on run 7, in the same checkout: floorplan of both levels, cell mix (SLVT 2.89% and
1.25%), scan shift of 8 and 9 chains from the chain files, the four-state check of both levels,
flat timing (func SS +43.9 ps, FF hold +7.5 ps, across the engine boundary +111.7 ps and +26.3 ps),
the clock report, IR restated at 1.25 times full load (2.539% and 2.521%), no memory enabled in the
idle window, the power shares (idle 11.4%, 4.503 of 39.642 mW; two busy 44.1%, 17.482 mW) and ``make equiv`` (29 s) pass. ``make flat-timing`` and the
clock report first stopped on a cell output without a net in the new netlists, which the script now
counts as an open driver (commits ``aacad40`` and ``bb5305c``).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - engine setup at SS, sign-off
     - +52.7 ps
     - +52.8 ps
   * - engine hold at FF, sign-off
     - +7.3 ps
     - +7.5 ps
   * - top setup at SS, sign-off
     - +29.4 ps
     - +79.6 ps
   * - top hold at FF, sign-off
     - +9.5 ps
     - +9.9 ps
   * - flat timing, setup at SS and hold at FF
     - +28.8 ps, +7.3 ps
     - +43.9 ps, +7.5 ps
   * - top static drop, VDD and VSS
     - 0.280%, 0.290% (engines at 0 W)
     - 1.737%, 1.770%
   * - sums at 1.25 times full load
     - 0.718%, 0.670%
     - 2.539%, 2.521%
   * - idle share, two-busy share
     - 11.2%, 44.1%
     - 11.4%, 44.1%
   * - engine mutants, top mutants
     - 27 of 30, 26 of 30
     - 29 of 30, 26 of 30

Not run: a whole run of either level, the engine's rtl check to its end, and the mutant check's
own proof of the top's survivors.
