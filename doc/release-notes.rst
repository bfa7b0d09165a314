Release notes
=============

Run 9, after run 8
------------------

Run 9 is not a release. It lays both levels out again from the RTL of run 8 with two flow changes
for the two targets that run 8 missed at SS (Runs, run 9), and every target of the specification
is now met there:

- A leakage-recovery stage on the routed level moves data cells to the next slower flavour while
  the level's worst setup slack stays at 40 ps or more, with the clock network and the port paths
  kept. In the engine 2,083 SLVT cells went to LVT and 4,561 LVT cells to RVT, and its leakage at
  SS fell from 0.963 to 0.836 mW, memories included. The top had no slack to spare and kept its
  cells.
- The top's M8 and M9 straps stand every 6.25 um in place of 12.5 um, and each bump lands on every
  eighth strap. The pin map of the bumps in the integration notes changed with them.

The engine's timing views changed only in arcs next to the kept paths, and the top synthesized to
the same netlist as in run 8.

.. list-table:: Figures of run 9 (sign-off groups with command 1.6d and the own checks)
   :header-rows: 1

   * - Figure
     - ``cabac_engine``
     - ``cabac_top``
   * - setup slack at SS, sign-off
     - +48.6 ps
     - +21.3 ps
   * - hold slack at FF, sign-off
     - +5.8 ps
     - +8.5 ps
   * - flat timing of both levels, setup at SS and hold at FF
     -
     - +20.7 ps and +7.3 ps
   * - power at full load, SS (SRAM estimate included)
     - 20.30 mW
     - 125.59 mW with six engines
   * - static drop at full load at SS, VDD and VSS
     - 0.363% and 0.304%
     - 1.466% and 1.482% (at most 2.0%)
   * - their sums at 1.25 times full load
     -
     - 2.287% and 2.233% (at most 3%)
   * - idle and two-busy standard-cell power at SS
     -
     - 10.5% and 43.7% of full load (at most 15% and 45%)
   * - SLVT share
     - 1.46%
     - 0.87%

The top's bench gave 12 of 12 runs and 0.8344 bins per cycle per engine again. The engine's
bench, coverage and mutants and the top's mutants were not run again, since the RTL and the bench
are run 8's. The open items of run 8 stand, apart from the three targets that it missed, and a
seventh try of the engine's rtl check, with one job, was stopped by the kernel at 49 GB like the
others. An eighth try on the same engine showed that its proof leaves 4 points undecided and none
with a counterexample, and ABC proves the 4 equal outside the check with a larger conflict limit
(Runs, the engine's rtl check on run 9). The top's read-data path
from ``clk`` to ``axil_clk`` keeps +21.3 ps at sign-off and +1.3 ps with the hand-off SPEF, so
``axil_clk`` must not lead ``clk`` at the pins (Integration of cabac_top, Clocks).

Run 8, after release 1.0
------------------------

Run 8 is not a release. It lays both levels out again from the RTL of commit ``db9de53`` and judges
power, its shares and the static drop at SS, where the specification sets them (Runs, run 8). Its
RTL mends six defects of release 1.0, each first shown by a directed case in the testbench:

- An error slice sent SLICE_END before its input was taken, and closed its ready bit with input in
  flight, so the DMA transfer of a failed last slice never completed.
- Two or more error slices in a row with late input made the next slice decode another slice's
  input, with no error.
- Every init word was broadcast twice, and an INIT_WRITE taken during the repeat corrupted the
  word before it in every engine.
- An H.264 input that ended inside the engine start gave UNIT_START ``first_mb_in_slice`` + 1.
- An HEVC coefficient level of +32768 gave no error.
- A faulty HEVC level as the last element of a CTB was followed by an
  ``end_of_slice_segment_flag`` record.

The top is synthesized with registers of one enable sharing a clock gate of up to 256 bits, so
that its free-running clock tree reaches 139 gates in place of 1,577.

.. list-table:: Figures of run 8 (sign-off groups with command 1.6d and the own checks)
   :header-rows: 1

   * - Figure
     - ``cabac_engine``
     - ``cabac_top``
   * - setup slack at SS, sign-off
     - +69.5 ps
     - +69.4 ps
   * - hold slack at FF, sign-off
     - +5.8 ps
     - +11.5 ps
   * - flat timing of both levels, setup at SS and hold at FF
     -
     - +66.3 ps and +7.3 ps
   * - mixed-workload throughput
     -
     - 0.8344 bins per cycle per engine
   * - power at full load, SS (SRAM estimate included)
     - 20.49 mW
     - 126.61 mW with six engines
   * - static drop at full load at SS, VDD and VSS
     - 0.363% and 0.304%
     - 2.073% and 2.111% (missed, at most 2.0%)
   * - their sums at 1.25 times full load
     -
     - 3.045% and 3.019% (missed, at most 3%)
   * - idle and two-busy standard-cell power at SS
     -
     - 13.4% and 45.5% of full load (at most 15% and 45%; two busy missed)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 16 of 20
   * - SLVT share
     - 5.94%
     - 1.02%

Three targets are missed at SS and stand in the pending list with their cause: the top grid's
drop (``cabac_top:ir``), the drop of both levels at 1.25 times full load (``ir-restate``), and the
two-busy share (``power-share``), which the leakage of the engine's 2,761 SLVT cells carries over.
The open items of release 1.0 stand as well; a fifth try of the engine's rtl check on run 8 was
stopped by the kernel at the machine's 48 GB, like the fourth. Engine survivor 105 of the mutant check holds a reader
flag that the mends made redundant; a k-induction proof of the reader, run outside the project,
shows it cannot change an output.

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
and the project's own checks; they equal run 7's. The release run judged power and the static drop
at TT, not at the specification's SS, so its power and drop figures are left out here; the shares
at SS on its layouts come from run 8.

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
   * - idle and two-busy standard-cell power at SS, measured in run 8 on these layouts
     -
     - 16.5% and 47.3% of full load (at most 15% and 45%, both missed)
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
