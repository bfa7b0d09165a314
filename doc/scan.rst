Pilchuck-CABAC scan reference
=============================

Every functional flip-flop of ``cabac_top`` and of its six ``cabac_engine`` partitions is a mux-D
scan flop on one of nine chains, except the eight flops of the two reset synchronizers. Each engine
has eight chains. The top threads its chains 0 to 7 through the engines' chains of the
same number, from ``g_engine[0].u_engine`` to ``g_engine[5].u_engine``, and then through the top's
``clk`` flops. Its chain 8 holds the ``axil_clk`` flops. ASAP7's scan flop has only an inverted
output, so a chain inverts wherever it passes an odd number of flops and inverters. Layout swaps the
flops after the floorplan and stitches the chains by placement, so the order of the flops is known
only from the final database, and each level's chain file gives it.

Chains
------

The figures below are those of the final layouts built from commit ``fd551d6``, whose netlists
have these md5 sums: ``b4a3883e5ae39fcce5ff490921c794ba`` (engine) and
``56c15dcab5240e58b415a2ac2ff658ad`` (top). A chain's length is its number of scan flops, which is
the number of shift cycles that load or unload it.

.. list-table:: Chains of cabac_engine
   :header-rows: 1

   * - Chains
     - Length
     - Lockup latches
     - Inverting
   * - 0 and 1
     - 1,109
     - 1 each
     - yes
   * - 2 and 3
     - 1,109
     - 2 each
     - yes
   * - 4 to 7
     - 1,108
     - 1 each
     - no

The engine holds 8,868 scan flops, 1,644 clock gates and five memories.

.. list-table:: Chains of cabac_top
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Flops of the top
     - Lockup latches of the top
     - Inverting
   * - 0, 1
     - ``clk``
     - 8,034
     - 1,380
     - 0
     - no
   * - 2
     - ``clk``
     - 8,034
     - 1,380
     - 1
     - no
   * - 3
     - ``clk``
     - 8,034
     - 1,380
     - 14
     - no
   * - 4
     - ``clk``
     - 8,028
     - 1,380
     - 18
     - no
   * - 5 to 7
     - ``clk``
     - 8,027
     - 1,379
     - 0
     - yes
   * - 8
     - ``axil_clk``
     - 151
     - 151
     - 0
     - yes

The length of chains 0 to 7 includes the six engine chains of the same number. The whole block
holds 64,396 scan flops, 11,188 of them in the top. The longest chain sets the test time. One load,
overlapped with the unload of the pattern before, takes 8,034 shift cycles, which is 80.3 us at the
shift clock. Chain 8 is far shorter than the others because it holds only the ``axil_clk``
flops.

Shift settings
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - During shift
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1
   * - ``rst_n``, ``axil_rst_n``
     - 1 (released)
   * - ``clk``, ``axil_clk``
     - the shift clock, 10 ns (100 MHz), the same waveform on both
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - chain data
   * - every other input
     - 0 in the shift simulation

``test_mode`` opens each engine's root clock gate and the top's hand-placed gates (the
register-write gate and the 19 event-counter gates). ``scan_en`` opens every clock gate that
synthesis inferred and selects the scan input of each flop. Each memory enable is held low while
``test_mode`` or ``scan_en`` is 1, so no memory is written or read during shift. The shift clock is
the ``shift`` mode of the constraints, which is timed and signed off beside ``func``. The hand-off's
SDC of the ``shift`` mode gives the budgets of the scan ports. After a scan test the block must be
reset and the init tables loaded again (Interface of cabac_top, Init tables).

Lockup latches
--------------

A lockup latch (``DLLx1``, open while its clock is low) stands wherever a chain passes from one
branch of the clock tree to another, and at the end of each engine chain, because the branch that
follows it is not known inside the engine. A lockup latch adds no shift cycle and has no position in
the chain. Behind an engine's last latch, the engine's ``scan_out`` changes after the falling edge
of ``clk``, so the next engine's first flop takes it at the following rising edge. The top's chains
end in flops.

Chain file
----------

``make scan-chains`` writes the chain file of each level from its final database, as
``build/checks/cabac_engine/cabac_engine.chains`` and ``build/checks/cabac_top/cabac_top.chains``.
A file holds one item a line, with fields separated by spaces. Lines that begin with ``#`` are
comments. Instance names are those of the level's final netlist without Verilog's escape character,
so that a name such as ``u_reader.stage_data[4][90]$_DFFE_PP_`` is one flat instance name.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design MODULE``
     - the level
   * - ``netlist MD5``
     - md5 sum of the level's final netlist (the hand-off netlist)
   * - ``shift_clock PORT PERIOD``
     - a clock port that carries the shift clock, period in ns
   * - ``set PORT VALUE``
     - a port held at 0 or 1 during shift
   * - ``gate INSTANCE PARENT ENABLE``
     - a clock gate, the gate or clock port that feeds it, and the port whose 1 opens it
   * - ``memory INSTANCE PIN 0``
     - a memory enable that the design holds at 0 during shift
   * - ``unscanned INSTANCE CLOCK GATE``
     - a flop on no chain
   * - ``chain NUMBER IN OUT LENGTH INVERSION CLOCKS``
     - start of a chain, with its scan ports, length, 1 if the chain inverts, and the clock ports of
       its flops, separated by commas
   * - ``flop POSITION INSTANCE INVERSION CLOCK GATE``
     - a scan flop
   * - ``lockup INSTANCE CLOCK GATE``
     - a lockup latch, between the elements of the lines before and after it
   * - ``segment POSITION INSTANCE MODULE CHAIN LENGTH INVERSION``
     - a chain of a block, given in the block's chain file
   * - ``end``
     - end of the chain

The elements of a chain are listed from its scan input to its scan output. Position 0 is the flop
next to the scan input. A bit at the scan input is taken by position 0 at a rising edge and moves on
by one position at each later edge, so after ``LENGTH`` edges the first bit shifted in is at
position ``LENGTH - 1`` and is seen at the scan output. ``CLOCK`` is the clock port of a flop or
latch, and ``GATE`` the clock gate nearest to it, or ``-`` where no gate lies between it and the
port. The ``gate`` lines give the rest of each branch.

A flop's ``INVERSION`` is 1 when an odd number of inversions lies between the chain's scan input and
the flop's scan input. To load the value ``v`` into a flop, ``v`` XOR the flop's ``INVERSION`` is
applied at the scan input, and a flop that holds ``v`` is seen at the scan output as ``v`` XOR its
``INVERSION`` XOR the chain's ``INVERSION``.

A ``segment`` line stands for a whole chain of a block instance, in the top's file one line for each
engine that a chain passes. Its ``POSITION`` is that of the block chain's first flop, and its
``INVERSION`` counts the inversions from the top's scan input to the block's ``scan_in`` pin. A
tester expands it from the block's chain file: every ``flop`` and ``lockup`` line of chain ``CHAIN``
there is taken in order, with the position raised by the segment's ``POSITION``, the inversion
XORed with the segment's ``INVERSION``, and the instance name prefixed by the segment's ``INSTANCE``
and a slash. For example, the line

.. code-block:: text

   segment 1109 g_engine[1].u_engine cabac_engine 0 1109 1

places the engine's chain 0 at positions 1,109 to 2,217 of the top's chain 0, with every inversion
of the engine's file flipped, and its position 0 becomes
``g_engine[1].u_engine/u_reader.stage_data[4][90]$_DFFE_PP_`` at position 1,109.

Checks
------

``make scan-shift`` checks both chain files against the final netlists and shifts through every
chain of both levels in the four-state simulator, with the cell models and no cell delays. The top
runs with the engine's netlist in each engine instance. The vector script traces every chain from
its scan output back to its scan input in the netlist, and compares each element, position,
inversion, clock branch, clock gate, memory enable and unscanned flop with the chain file, and the
netlist's md5 sum with the file's. The bench then applies the file's shift settings and shifts a
random stream into every chain for twice the longest length, plus 64 cycles. It compares each bit
at the scan outputs with the file's length and inversion, checks the content of each flop once the
longest chain is loaded against the file's positions and inversions, the engines' flops through the
expansion above, and fails on any memory enable that is not 0 during shift.

.. list-table:: Shift simulation of the final layouts of commit ``fd551d6``
   :header-rows: 1

   * - Level
     - Chains
     - Shift cycles
     - Bits compared at the outputs
     - Flops checked
     - Memory enables watched
     - Result
   * - ``cabac_engine``
     - 8
     - 2,282
     - 9,388
     - 8,868
     - 10
     - pass
   * - ``cabac_top``
     - 9
     - 16,132
     - 80,792
     - 64,396
     - 60
     - pass

``make scan-shift-bad`` runs the check on small netlists in ``tests/cases/scan_bad``, where each
broken case must fail for its own reason, among them a chain file that disagrees with its netlist.

Not provided
------------

The project produces no ATPG patterns and no fault coverage. Capture is neither simulated nor signed
off, and only the ``shift`` and ``func`` modes are timed. In capture, with ``test_mode`` at 1 and
``scan_en`` at 0, the inferred clock gates follow their functional enables and the memories stay
disabled, so the memories' read data is unknown to a pattern generator and the memories themselves
are not tested. The eight reset synchronizer flops (``u_clk_reset`` and ``u_axil_reset``, the
``unscanned`` lines of the top's file) can be neither loaded nor observed. The block has no test
controller, compression or boundary scan, and the SoC drives ``test_mode``, ``scan_en``
and the nine chains directly.
