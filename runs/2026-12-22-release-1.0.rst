Release 1.0 run
===============

The release run rebuilds both levels from a clean checkout of commit ``8348778`` with an empty
build folder on a new machine, and judges them with the sign-off command (1.6d) and the project's
own checks. It takes the place of ``make signoff``, whose whole run of the engine cannot end on
this machine (below): the flow ran as ``make engine-final top-final handoff THREADS=4``, the sign-off
checks as the groups of ``make signoff-groups``, the own checks as ``make -k own-checks``, and then
the top alone as a whole run of the command.

Layouts
-------

.. image:: 2026-12-21-closure-top.png
   :width: 560
   :alt: final top from its merged GDS, the engines drawn with their own cells and wiring

.. image:: 2026-12-21-closure-engine.png
   :width: 400
   :alt: final engine from its GDS

The pictures are those of run 7; ``make gds-images`` on the release build drew the same files, byte
for byte.

Both levels came out bit for bit as in run 7, since the layout inputs are those of run 7 and the
flow runs at a pinned four threads: the final databases have the SHA-256 that the committed
manifests give (``2ba7575f...`` for the engine, ``cac337c0...`` for the top), with setup and hold
at the end of the flow of +34.9 ps and +8.0 ps on the engine and +83.1 ps and +10.3 ps on the top,
no global-route overflow and no router violation. ``make handoff`` rebuilt every view of both
levels and read each one back, and the committed LEF, Liberty and SDC views equal the rebuilt
ones (the ``rebuilt`` check). The manifests in ``views/`` now name this run's commit.

The engine's rtl check, tried again
-----------------------------------

The engine's rtl check ran first, with sign-off command 1.6d, ``--only rtl`` and ``-j 4``; the
engine's drc and bench groups (about 2 GB together) joined it in its fifth minute.
Its proof handed ABC the same 77-point miter as in run 7, and ABC again left 19 points with
combinational counterexamples, 9 minutes in. The random runs then took the command's own process
from 12 to 49 GB, and the kernel stopped it 19 minutes in, before it wrote ``points.txt``. It is
the fourth attempt, and the ``tool:`` row stays. Since every whole run of the engine holds this
check, no whole run of the engine was started.

Sign-off groups
---------------

Each group ran with ``--record``, and the figures written equal those that ``runs/signoff.csv``
already held, so the file is unchanged (the groups that give no figure now run without it,
commit ``889810b``); the main groups wrote
the default folders, the others folders of their own. Up to four groups ran side by side, and the
machine's used memory peaked at 29.7 GB while the main groups ran, and at 37.9 GB when the top's
mutant check built its models (sampled every 15 s).

.. list-table::
   :header-rows: 1

   * - Level, group
     - Result
     - Time
   * - engine: main (23 checks, lock to record)
     - pass, 23 checks; ``record`` not applicable in a group run
     - 1,356 s at ``-j 4``
   * - engine: drc
     - pass, 44 of 216 windows drawn
     - 714 s at ``-j 2``
   * - engine: bench and coverage
     - pass, 15 of 15 and 3 of 3
     - 503 s at ``-j 2``
   * - engine: mutants
     - pass; 29 of 30 and 19 of 20, survivors 30 and 104; the check proved mutants 10 and 100
       equivalent and drew others in their place
     - 796 s at ``-j 2``
   * - engine: gatesim
     - pass, 24 of 24
     - 1,941 s at ``-j 3``
   * - engine: rtl
     - stopped by the kernel at 49 GB (above)
     - 19 minutes
   * - top: main with bench and coverage (26 checks)
     - pass but ``levels``, which is open under its ``tool:`` row
     - 1,278 s at ``-j 4``
   * - top: rtl
     - pass, 6 of 6
     - 64 s at ``-j 2``
   * - top: drc
     - pass, 314 of 1,568 windows drawn
     - 2,924 s at ``-j 4``
   * - top: gatesim
     - pass, 24 of 24
     - 1,390 s at ``-j 3``
   * - top: mutants (alone, so that its model builds fit)
     - pass; 26 of 30 and 16 of 20, with the eight survivors of runs 6 and 7 (3, 8, 9, 15, 90,
       99, 103 and 104). Its two model builds of the whole top ended this time (the machine's
       memory peaked at 37.9 GB, with the own checks beside it), and the check notes that the
       survivors were not tried for differences that no output uses, because the design is too
       large
     - 3,818 s at ``-j 1``

Excerpts of the reports (``build/signoff/NAME/report.json``):

.. code-block:: text

   cabac_engine
   slack setup/func/SS  0.052769 ns, u_syntax.u_hevc.u_cu.state_q[79]$_SDFFE_PP0P_/QN to u_syntax.u_hevc.in_flight_q$_SDFFE_PP0P_/D
   slack hold/func/FF   0.007516 ns, u_syntax.u_hevc.tskip_q$_SDFFE_PP0P_/QN to u_slice_control.ps1[29]$_DFFE_PP_/SI
   ir drop/VDD          0.29414 % (at most 0.4), 2.06 mV at u_reader.u_window.u_macro (26.204, 16.08)
   ir drop/VSS          0.24629 % (at most 0.4), 1.72 mV at u_reader.u_window.u_macro (26.204, 16.08)
   power total          21.17 mW on the run test=workload, mode func, corner TT
   lvs shorts, opens    0 shorts; 0 of 47249 nets open
   drc                  3 of 3 items passed; 258 rules on 44 of 216 windows

   cabac_top
   slack setup/func/SS  0.079638 ns, bs_in_engine[0] to u_inbound.beat_valid_q$_SDFF_PP0_/D
   slack hold/func/FF   0.009914 ns, u_xbar.intake_beat_q[81]$_DFFE_PP_/QN to u_xbar.intake_beat_q[47]$_DFFE_PP_/SI
   ir drop/VDD          1.7369 % (at most 2), 12.2 mV at g_engine[1].u_engine (92.688, 61.83)
   ir drop/VSS          1.7703 % (at most 2), 12.4 mV at g_engine[5].u_engine (465.072, 61.83)
   power total          133.8 mW on the run test=workload, mode func, corner TT
   lvs shorts, opens    0 shorts; 0 of 51830 nets open
   drc                  3 of 3 items passed; 258 rules on 314 of 1568 windows

The top's whole run
-------------------

Once the groups had passed, ``signoff run signoff/cabac_top.toml -j 4 --record`` ran whole in the
same clean checkout (commit ``2d6b605``, whose changes from ``8348778`` are documents and manifests),
into the default folder, where the engine's main group had left its report. CI's last mutant proofs
ran beside it for its first 35 minutes.

.. code-block:: text

   SIGNOFF OPEN cabac_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record
   OPEN  levels   fail cabac_engine: build/signoff/cabac_engine/report.json says PARTIAL [open: tool: ...]
   PASS  mutants  2 of 2 items passed, 4684 s
           note: survivors were not tried for differences that no output uses: yosys exited with -9 ...
   PASS  drc      3 of 3 items passed, 5571 s
   N/A   record   17 figures were written to runs/signoff.csv, not compared

It took 1 h 33 min (5,579 s). Its largest process, a model build of the mutant check, reached
27.4 GB, and the machine's used memory reached 47.3 GB 18 minutes in, when the mutant check built
its two models of the whole top side by side; the kernel stopped one of them, and the check went on
without its own proof of the survivors, as it says. Every other check passed with the figures of the
group runs (setup +79.6 ps at SS, hold +9.9 ps at FF, drop 1.7369% and 1.7703%, power 133.76 mW),
and the figures it recorded equal those already in ``runs/signoff.csv``. ``levels`` stays open
because the engine's report in the default folder is a group run's, which is all the engine can
have while its rtl check does not end; the ``cabac_top:record`` row of the pending list is removed,
since a whole run of the top has now ended and recorded its figures.

Own checks
----------

``make -k own-checks`` in the same checkout, beside the top's mutant group:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of both levels
     - pass; engine starting utilization 53.89% (54% within 1 point), top outline 558.14 x
       279.18 um (ratio 1.999), channels 11.664 um
   * - scan shift from the chain files, final netlists
     - pass; engine 8 chains (2,282 cycles), top 9 chains (16,132 cycles)
   * - four-state check after reset
     - pass at both levels
   * - flat timing of both levels
     - pass; func: setup +43.9 ps at SS, hold +7.5 ps at FF; across the engine boundary +111.7 ps
       and +26.3 ps; shift: +400.0 ps and +7.5 ps
   * - cell mix
     - pass; SLVT 2.89% of the engine's cells and 1.25% of the top's
   * - IR restated at 1.25 times full load
     - pass; VDD 0.2941% + 1.7369% = 2.0310%, 2.5388% at 1.25 times; VSS 0.2463% + 1.7703% =
       2.0166%, 2.5207% at 1.25 times (at most 3%)
   * - power shares (the sign-off power check on the idle and two-busy runs)
     - pass; full load 39.642 mW of standard cells, idle 4.503 mW (11.4%, at most 15%), two busy
       17.482 mW (44.1%, at most 45%)
   * - no memory enabled in the idle window
     - pass; none of the 30 memories is enabled from 20,125.6 to 24,318.1 ns
   * - clock report
     - written (a report, with no bar of its own); at SS the engine's flops see 33.0 ps of skew
       and the top's 28.8 ps, flat the engines' 53,208 flops lie within -21.0 to +20.7 ps of the
       top flops' mean latency, and ``axil_clk`` arrives 3.9 ps after ``clk``

Every figure in the README's table of targets equals this run's. Not run: a whole run of the
engine (so ``make signoff`` as a whole), and the engine's rtl check to its end.
