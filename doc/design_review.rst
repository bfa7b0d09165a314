Design review
=============

The plan was reviewed against the requirements before design work began, by reading concrete cases
through it step by step, and again later with a second set of cases. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that covers it. Bench runs are
named by their plusargs. A row whose cover is a layout run names the stage where it is judged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One registered ready bit for all engines. An engine on a bypass-heavy I slice fills its window
       and frees a beat every 171 cycles, its next beat holds the port, and the other engines starve
       (about 0.09 bins per cycle per engine).
     - blocks throughput
     - One registered ready bit per engine (``bs_in_ready[7:0]``). A beat moves when
       ``bs_in_valid`` and ``bs_in_ready[bs_in_engine]`` are high.
     - ``+test=mixed`` with engines at different bit rates, fed by a DMA model that acts on the ready
       bits alone; ``+test=backpressure`` (slow engine).
   * - 2
     - Slice A (engine 0) and slice B (engine 1) both go to pipe 0, which must finish A first. With a
       single ready per pipe, B's beats fill the pipe's store and A's next beat waits behind a B beat
       for ever.
     - breaks function
     - Flow control per pipe and engine (``se_out_ready[8p+e]``), arbitration only among engines
       whose ready bit is high.
     - ``+test=backpressure``
   * - 3
     - After the second CTB of a wavefront row, the image copy runs while the third CTB's first bins
       write changed words back. The next row starts from a mixture of states.
     - breaks function
     - Decoding stops at the storage point until the working set is copied into the image.
     - ``+test=wavefront`` (pictures 2, 3 and 20 CTBs wide, contexts that change in the first bins of
       the third CTB)
   * - 4
     - A dependent segment follows another stream's slice on the same engine, whose above-row words
       and left-neighbour registers it then uses.
     - breaks function
     - Segments of one slice are queued back to back on one engine. The descriptor carries the
       stream, and an engine reports error 4 when a dependent segment does not follow a segment of
       its stream.
     - ``+test=wavefront`` (a segment per CTB row), ``+test=errors`` (a segment out of order)
   * - 5
     - ``bs_in_ready`` from a register with a synchronous reset is still high in the cycle in which
       ``rst_n`` falls. A beat is taken while the logic behind it is in reset, and the rest of the
       interrupted slice is read as the start of the next one.
     - breaks function
     - Port ready and valid outputs are forced low by the reset synchronizer ahead of the logic.
       First-of-slice markers on both streams, and engines discard beats until a first beat.
     - ``+test=reset_clk``, ``+test=reset_axil``
   * - 6
     - In scan shift the root gates are open and the SRAM enables come from shifting scan flops, so
       random writes overwrite the init tables.
     - breaks function after a scan test
     - Every memory wrapper holds its enables low while ``scan_en`` or ``test_mode`` is high.
       Software loads the init tables after power-up and after any scan test.
     - the scan shift simulation of the placed netlists, which flushes every chain and checks that
       no memory enable rises during shift (engine 8 chains, top 9 chains, run 3); every bench run
       loads the init tables
   * - 7
     - ``irq`` launched from a ``clk`` register on an odd edge has 1.25 ns to the next ``axil_clk``
       edge, all of which the port budget takes, and fails by about 160 ps at SS.
     - blocks timing
     - Every AXI4-Lite output and ``irq`` is driven by an ``axil_clk`` register.
     - sign-off timing of ``cabac_top`` in ``func`` at SS: a partial run on the routed top (run 3)
       passed every output, the worst output setup +172 ps at ``bs_in_ready[5]``; on the final top
       +159 ps at the same port (run 4), +148 ps at ``bs_in_ready[3]`` (run 5) and +146 ps at
       ``bs_in_ready[4]`` (run 6)
   * - 8
     - Six engines in two rows of three 118 x 104 um engines give a 1.5:1 die.
     - blocks the outline
     - The engine outline is derived together with ``NUM_ENGINES`` in the floorplan script. With six
       engines of the synthesized size it is 174.5 x 112.9 um, and the top is 558.1 x 279.2 um.
     - the floorplan check of the outline ratio (1.999 at six engines, runs 2 and 3)
   * - 9
     - The ``clk_en`` flip-flop on the free-running clock sees the clock about 180 ps before the
       engine's other port registers, outside the 5% window that sign-off allows on ASAP7.
     - blocks engine timing sign-off
     - The flip-flop is listed as a timing offset with its reason, and the ``clk_en`` budget is
       derived from its early arrival.
     - the engine's sign-off clocks check
   * - 10
     - A descriptor bus of 34 wires per engine puts about 856 wires through the spine centre against
       about 1,100 tracks on M4 and M6.
     - costs routing margin
     - One shared 32-bit descriptor bus with a valid and a ready per engine, a spine of about 42 um
       and channels of 12 um.
     - the top's global route (run 3): no overflow, 13.4% usage, the tightest cell on the spine at
       118% of what detailed routing can fill and 0.9% of the die above 100%; detailed routing left no
       violation
   * - 11
     - Engines 0 and 1 both send to pipe 0. A beat of engine 0 enters the merge chain, then the pipe
       holds off engine 0 and waits for engine 1, whose beats stay behind engine 0's beat in the last
       register. Arbitrating at the port does not help, because the ready bits arrive 750 ps before
       the outputs are due.
     - breaks function
     - A beat enters the chain only against a reserved place in a two-beat buffer for its pipe and
       engine at the pipe end. The port may replace an unaccepted beat with another engine's beat.
     - ``+test=backpressure``
   * - 12
     - The DMA must choose its beat from the previous cycle's ready bits, because ``bs_in_ready``
       leaves the block at 570 ps and the beat is due back at 680 ps. Under the usual valid and ready
       rule a beat presented for an engine whose ready bit has just fallen holds the port.
     - breaks function
     - The DMA may withdraw or replace a presented beat whose ready bit is low.
     - the bench's DMA model in every run chooses from the previous cycle's ready bits;
       ``+test=backpressure``
   * - 13
     - A ready bit that rises when a slice is queued lets a beat reach an idle engine before its
       gated clock runs, and the slice loses its first bytes.
     - breaks function
     - A ready bit rises only after the engine's clock is seen running, and ``clk_en`` stays high
       while the ready bit is high or a beat for the engine is in flight.
     - an assertion in ``cabac_top`` that no beat reaches an engine whose clock is stopped, in every
       run; ``+test=basic`` with idle engines woken by their first slice
   * - 14
     - An asynchronously asserted reset reaches the registers of a handshake at different times, and
       the port outputs change inside the setup windows of the neighbours' registers.
     - breaks function
     - Both edges of each reset are synchronized. The second stage drops the ports, and the third
       resets the logic one cycle later.
     - ``+test=reset_clk``, ``+test=reset_axil``; the resets are timed as synchronous paths
   * - 15
     - A truncated or faulty slice had no defined end, so a pipe waiting for its last beat held off
       other engines.
     - breaks function
     - On every error, the engine discards input through ``bs_in_last``, sends SLICE_END with the
       error code and ``se_out_last``, and starts its next slice.
     - ``+test=errors``
   * - 16
     - After ``rst_n`` alone the DMA still holds beats of an interrupted slice, and the next queued
       descriptor is applied to the old slice's data.
     - breaks function
     - After ``rst_n`` the block accepts and drops every beat until software writes
       ``CTRL.restart``. Software stops and drains the DMA first.
     - ``+test=reset_clk``
   * - 17
     - The DMA aborts a slice after some beats and starts the next slice on the same engine. The
       engine reads the new slice's bytes as the old slice's continuation, fails, discards through the
       new slice's last beat, and every later slice decodes the next slice's data.
     - breaks function
     - A beat with ``bs_in_first`` always starts a new slice's input. An input with no
       ``bs_in_last`` ends before it, so its slice ends with error 1 when it needs more bits, and the
       beat is kept for the next descriptor.
     - ``+test=errors`` (a slice cut short without ``bs_in_last``)
   * - 18
     - An idle engine's descriptor ready comes from a register whose clock is stopped. The first
       command word completes against that stale ready and is lost, and the rest shift by one.
     - breaks function
     - Every handshake towards an engine (descriptor words, init broadcast) waits for the engine's
       clock-running status, and ``clk_en`` stays high until the last word is taken. Output credits
       are counted in the top.
     - ``+test=basic`` and ``+test=idle`` followed by slices on idle engines; the grant-to-clock
       assertion
   * - 19
     - A fresh initialization during a slice and the next slice's initialization, or a wavefront image
       store, meet on one context bank and its single write port.
     - breaks function
     - A fresh initialization goes straight into the working flip-flops. Image stores take the write
       port first, and an interrupted next-slice initialization starts again.
     - ``+test=tiles_pcm`` and ``+test=wavefront`` with slices queued behind
   * - 20
     - On release the ports opened one cycle before the logic left reset, so a ready register that
       resets high took a transfer that the logic never saw.
     - breaks function
     - The logic leaves reset first and the ports open one cycle later.
     - ``+test=reset_clk``, ``+test=reset_axil`` (an access and a beat in the first cycle after each
       reset)
   * - 21
     - A full reset leaves the block in the drop state, so a slice issued at once has its beats
       dropped and never ends.
     - breaks function
     - No slice is issued in the drop state, and ``CTRL.restart`` is part of the power-up sequence.
     - every bench run starts with that sequence; ``+test=reset_clk``
   * - 22
     - INIT_ADDR and INIT_DATA written while an earlier INIT_WRITE is still pending send the wrong word.
     - breaks function
     - INIT_WRITE copies address and data into the pending buffer. ``rst_n`` discards a pending word.
     - ``+test=basic`` (init-table writes while slices run)
   * - 23
     - The regular-bin loop at about 32 logic levels (index fan-out, 320:1 select, LPS lookup,
       compare, next-state select and the write fan-out) does not fit 1.25 ns at SS.
     - blocks timing
     - The states of both candidate contexts are selected a cycle ahead from the request indices,
       with a bypass when a candidate is the context written in that cycle.
     - placed timing of ``cabac_engine``
   * - 24
     - The throughput figure divides the mean bins by the cycles of the slowest engine, so uneven
       slices and the serial descriptor pushes cost about 13%, and a 40-word load at every slice start
       is a reload that the requirement excludes.
     - blocks throughput
     - The workload stays as fixed before the RTL. The load copies only the codec's words (20 for
       HEVC) and overlaps the engine start. The model predicts the figure with these costs included.
     - ``+test=mixed`` against ``model/schedule.py``
   * - 25
     - Two places per pipe and engine at the pipe end against a credit round trip of about 10 cycles
       allow 0.2 beats per cycle to a far engine, below the rate of skipped-macroblock runs.
     - costs margin
     - No change: the packer's 8-beat buffer absorbs such runs. The mixed run measures it.
     - ``+test=mixed``, ``+test=backpressure``
   * - 26
     - With engines of about 25,000 cells and a top of about 26,000, the nearest-count rule picks 7
       engines, which the two-row floorplan cannot take.
     - unclear specification
     - ``NUM_ENGINES`` is 6 or 8.
     - the first synthesis record in runs/
   * - 27
     - A parameter set rewritten while a queued slice names it is issued half old and half new.
     - unclear specification
     - A write to a set that a queued, loaded or running slice names answers SLVERR.
     - ``+test=errors``
   * - 28
     - After ``rst_n`` a pipe can hold an engine's slice with no SLICE_END.
     - unclear specification
     - The next beat with ``se_out_first`` from that engine on that pipe closes it.
     - ``+test=reset_clk``
   * - 29
     - DESC_PUSH naming an engine at or above ``NUM_ENGINES`` holds a queue place for ever.
     - unclear specification
     - The push answers SLVERR and is dropped.
     - ``+test=errors`` when ``NUM_ENGINES`` is 6
   * - 30
     - A dependent HEVC segment queued after a completed H.264 slice of the same stream on one engine
       is decoded, because the engine compares only the stream number and the previous slice's
       error. It then uses left-neighbour and above-row data that the H.264 slice left.
     - breaks function on a software error
     - The engine accepts a dependent segment only after an HEVC segment of its stream that ended
       without error, as the reference model does. An RTL change after the freeze, built in the
       layout run 7.
     - ``+test=errors`` (an H.264 slice of stream 24 that completes on engine 0, then a dependent
       segment of stream 24 on engine 0, refused with error 4, then a good HEVC slice)
