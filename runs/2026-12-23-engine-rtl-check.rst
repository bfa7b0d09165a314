The engine's rtl check on run 9, eighth try
===========================================

The engine of run 9 was rebuilt in an empty build folder from the landed commits, with the flow
pinned at four threads. Its final database has the SHA-256 that the committed views record
(``330382e2...5724f``), so the check ran on run 9's engine itself. The sign-off command 1.6d then
ran the engine's rtl check alone (``--only rtl -j 4``) with nothing else on the machine. It ended
the same way as the seven tries before it:

.. code-block:: text

   signoff 1.6d: cabac_engine (block, asap7); logs in .../signoff-rtl
   exit status 137, 21 minutes after the start

   kernel log
   Out of memory: Killed process 8797 (python3) total-vm:51545176kB, anon-rss:49012228kB

The proof's last stage ended 15 minutes in. The random runs then began, and the machine's used
memory, sampled every 10 s, rose from 23.5 GB to 42.1 GB within 30 seconds before the kernel
stopped the command's process at 49 GB resident. No ``points.txt`` was written, so the check names
none of its points.

What the proof left
-------------------

The check's folder keeps the miter that it hands to ABC, the miter that ABC hands back and ABC's
case file. Read with a short script outside the project, the first has 9,077 outputs, of which 69
are not the constant 0. The second has 4 such outputs, and the case file holds only its closing
line, so ABC found no counterexample and left 4 points undecided within its limit of 3,000
conflicts:

.. list-table:: Compare points left undecided, run 9's engine
   :header-rows: 1

   * - Miter output
     - AND gates in its cone
     - Inputs in its cone
   * - 208
     - 34,222
     - 3,438
   * - 7100
     - 27,212
     - 2,793
   * - 7808
     - 14,440
     - 2,796
   * - 7809
     - 14,047
     - 2,794

ABC's SAT solver, run outside the check on the second miter with a limit of 200,000 conflicts,
proves all four unsatisfiable in 5.7 s, so the two designs agree on them:

.. code-block:: text

   &sat -v -a -C 200000
   Unsat calls      4  (100.00 %)   Ave conf =  51874.2   Time =     5.72 sec ( 99.73 %)
   Sat   calls      0  (  0.00 %)   Ave conf =      0.0   Time =     0.00 sec (  0.00 %)
   Undef calls      0  (  0.00 %)   Ave conf =      0.0   Time =     0.00 sec (  0.00 %)

Run 7's record and the release run's record found 77 points left to ABC, 19 of them with
combinational counterexamples. The RTL was mended in run 8, and on run 9's engine the proof leaves
69 points to ABC, none with a counterexample, and 4 that need about 52,000 conflicts each,
seventeen times the check's limit. The random runs that follow need more than the machine's 47 GB.
In the try on run 3's engine they started although ABC had proved every point (run 7 record), so
proving the 4 points would not by itself let the check end. Neither the limit nor the random runs
can be changed from the project's side, so the ``tool:`` row ``cabac_engine:rtl`` stays, with this
diagnosis. This run of ABC outside the check is a diagnosis only. It is not a check of the project, and
``make equiv`` stays the stand-in for the engine's equivalence with its RTL.

Not run
-------

A whole run of the engine, since it holds the same rtl check and ends with it. The rows
``cabac_engine:record`` and ``cabac_top:levels`` hinge on such a run and stay open. The top was
not rebuilt for this try.

.. image:: 2026-12-23-run-9-engine.png
   :width: 400
   :alt: run 9's engine, the layout that this check ran on
