Release notes
=============

Release 1.0
-----------

Release 1.0 is the first release of Pilchuck-CABAC to chip integration. The block decodes the
CABAC slice data of H.264 Main and High and HEVC Main and Main 10 streams in six hardened
``cabac_engine`` partitions under ``cabac_top``, in ASAP7 at 800 MHz. It is the design of commit
``8348778``, rebuilt and judged from a clean checkout in the release run (Runs, release 1.0 run),
whose layouts are bit for bit those of run 7 (Runs, closure of both levels). The design is not
signed off, because the engine's RTL proof does not end on the machine that built it, and so no
whole run of the engine ends (see Open items below). Every other check of the engine passes in
group runs from a clean checkout, and the top's whole run ended with SIGNOFF OPEN, its one open item
being its check of the engine's whole run.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, memory wrappers and models
     - ``rtl/``
   * - self-checking testbench with twelve runs, reference model, test cases
     - ``tb/``, ``model/``, ``tests/``
   * - constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - layout scripts of every stage, driven by make
     - ``flow/``, ``Makefile``
   * - sign-off configurations, locked limits and pending list
     - ``signoff/``
   * - hand-off views: LEF, Liberty at SS, TT and FF, SDC of both modes, manifests (committed);
       GDS, netlists, SPEF and scan chain files (built by ``make handoff``)
     - ``views/``, ``build/handoff``
   * - specification, interface, design review, integration notes, scan reference
     - ``doc/``
   * - run table and records, among them the power and IR record of run 7
     - ``runs/``

The block has six engines and 30 SRAMs where eight engines and 40 SRAMs were planned. The first
synthesis gave about 39,000 cells per engine and 44,000 at the top, so eight engines came to about
358,000 cells and six to about 279,000, and six is the value nearest the planned 201,000 (Runs,
first synthesis and placement). Throughput per engine stands at six.

Figures
~~~~~~~

The figures of the release run, from group runs of the sign-off command 1.6d in a clean checkout
and the project's own checks; they equal run 7's. The README gives each with its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cabac_engine``
     - ``cabac_top``
   * - setup slack at SS, sign-off
     - +52.8 ps
     - +79.6 ps
   * - hold slack at FF, sign-off
     - +7.5 ps
     - +9.9 ps
   * - flat timing of both levels, setup at SS and hold at FF
     -
     - +43.9 ps and +7.5 ps
   * - mixed-workload throughput
     -
     - 0.8344 bins per cycle per engine
   * - power at full load, TT (SRAM estimate included)
     - 21.17 mW
     - 133.76 mW with six engines
   * - static drop at full load, VDD and VSS
     - 0.294% and 0.246%
     - 1.737% and 1.770%
   * - their sums at 1.25 times full load
     -
     - 2.539% and 2.521% (at most 3%)
   * - idle and two-busy standard-cell power
     -
     - 11.4% and 44.1% of full load (at most 15% and 45%)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 16 of 20
   * - SLVT share
     - 2.89%
     - 1.25%
   * - die
     - 174.53 x 112.86 um
     - 558.14 x 279.18 um

Open items
~~~~~~~~~~

These rows of the pending list stand in the release.

- ``cabac_engine:rtl``: the engine's rtl check does not end within 47 GB. Its proof leaves 19
  compare points with combinational counterexamples, which it does not name, and its random runs
  then outgrow memory (four attempts, the last with command 1.6d in the release run, stopped by
  the kernel at 49 GB). ``make equiv`` proves the placed engine equal to its RTL instead.
- ``cabac_engine:record``: no whole run of the engine ends, so its record check never compares;
  its group runs wrote ``runs/signoff.csv``.
- ``cabac_top:levels``: the engine has no whole run that ended; it is the only open item of the
  top's whole run.

Known weaknesses
~~~~~~~~~~~~~~~~

- The static drop at the top takes each engine's current in at a few nodes of its M6 pins near its
  centre column, so the top's figure is likely pessimistic, by an amount not measured.
- SRAM power is an estimate (the specification's figures scaled by enable duty, with typical-only
  macro views), and the memories are empty cells in the GDS.
- The power shares count every engine copy with the power of engine 0.
- The top's eight mutant survivors and the engine's survivors 30 and 104 are argued unable to
  change an output by reasoning and simulation, not proved; the check's own proof of them did not
  run.
- Only the slice start of a refused dependent segment is timed exactly; normal HEVC slices are
  not.
- No ATPG patterns and no fault coverage are produced; capture is neither timed nor simulated.
- The RTL changed after its freeze for the top's clock gates and the two engine changes of run 7.

Next release
~~~~~~~~~~~~

A next release would first take up the engine's RTL proof, by naming its 19 compare points on a
machine with more memory or with a command that writes them before its random runs, and then
a whole sign-off run of the engine on such a machine, which gives the engine's recorded figures
and closes the top's check of its levels. After that come the weaknesses above that a test can close: the
exact latency of normal HEVC slices, a mutant-model proof of the top's survivors, and an ATPG
pattern set with its fault coverage.
