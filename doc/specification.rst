Pilchuck-CABAC specification
============================

Pilchuck-CABAC decodes the CABAC slice data of H.264 and HEVC streams for a network video recorder
SoC. The recorder takes up to 64 camera streams. Software parses the slice headers and queues one
descriptor per slice, the SoC's DMA delivers each slice's bitstream, and the block turns it into
syntax-element records for four reconstruction pipes. It is built in ASAP7 at 800 MHz as two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Planned cells
     - SRAMs
   * - engine partition
     - ``cabac_engine``
     - ``NUM_ENGINES`` times, hardened once
     - 23,000
     - 5
   * - top
     - ``cabac_top``
     - once
     - 17,000 of its own
     - none

``NUM_ENGINES`` is a parameter of ``cabac_top``, planned at 8. The engines stand in two rows, so the
only other legal value is 6. It is set once, after the first synthesis, to the value whose total cell
count comes nearest 201,000. That synthesis gave about 39,000 cells per engine and 44,000 at the top,
so ``NUM_ENGINES`` is 6 (about 279,000 cells), and these counts are the corrected planned sizes. Throughput per
engine is required at every value. What is seen at the ports and registers is specified in the
interface document (Interface of cabac_top).

Supported streams
-----------------

H.264 Main and High profile slice data with 4:2:0 8-bit samples and frame coding are supported. Field
pictures and MBAFF are not. HEVC Main and Main 10 slice segment data with 4:2:0 samples are supported,
with wavefront parallel processing, dependent slice segments and tiles of up to 8 columns and 8 rows.
PCM samples are passed through as records. A slice that needs anything else ends with the
unsupported error, which the engine reports.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock ``clk``
     - 800 MHz at SS, 0.63 V, 100 C, with 5% OCV, hold also at FF
   * - ``axil_clk``
     - 400 MHz, divided from ``clk`` outside the block, synchronous
   * - scan shift
     - 100 MHz in its own mode
   * - clock uncertainty
     - 35 ps setup, 10 ps hold
   * - port budgets
     - bitstream 680 ps in and out, pipes 500 ps, AXI4-Lite 1.25 ns against ``axil_clk``
   * - throughput
     - at least 0.75 bins per cycle per engine on the mixed workload
   * - SLVT share
     - at most 25% of cells at each level
   * - static IR drop
     - 3% per rail at 1.25 times full-load power
   * - idle standard-cell power
     - at most 15% of full load, with no slice queued and no SRAM enable asserted
   * - two busy engines
     - at most 45% of full load
   * - engine utilization
     - 54% at the start of placement, routed on M1 to M6
   * - top
     - routed on M1 to M7, channels between engines at most 12 um, grid on M8 and M9 from bumps on a
       50 um pitch

Clocks, resets and modes
------------------------

``clk`` (1.25 ns) clocks the engines, the dispatcher, the queue, the registers and the crossbar.
``axil_clk`` (2.5 ns) clocks only the AXI4-Lite slave. Its rising edges coincide with every second
rising edge of ``clk``, so every path between the two clocks is timed as a synchronous single-cycle
path and no synchronizer is needed. Every AXI4-Lite output and ``irq`` comes straight from an
``axil_clk`` register, because a path from a ``clk`` register changing on an odd edge to such a port
has 1.25 ns, all of which the port budget takes. The two clock trees are balanced to the same latency.

Each reset enters a synchronizer in its own domain that takes both edges at a clock edge. Its second
stage forces the ready and valid outputs of the domain low, and its third stage resets the logic one
cycle later. On release the third stage lets the logic go first and a fourth stage opens the ports one
cycle later. An asynchronously asserted reset would reach running registers at different times
within one cycle, so that one register of a handshake clears while the next one still acts on it, and
the port outputs would change within the setup window of the neighbours' registers. Every flip-flop
other than the synchronizers has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. The engine's ``rst_n`` comes from a register of the top placed near the engine,
and the engine registers it once more on its free-running clock. A reset forces every clock gate open,
so that the synchronous reset reaches gated registers.

Two modes are timed and signed off. In ``func`` both test inputs are 0. In ``shift`` ``test_mode``
and ``scan_en`` are 1 and both clock ports carry the 10 ns shift clock. Capture is not a signed-off
mode.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - AXI4-Lite slave
     - ``axil_slave``
     - AXI4-Lite protocol in ``axil_clk``, one access at a time, handed to the register file
   * - register file
     - ``cabac_regs``
     - control, status, interrupts, parameter sets, descriptor staging, per-engine counters
   * - slice dispatcher
     - ``slice_dispatcher``
     - 32-entry slice queue, per-engine issue in queue order, clock-enable requests, the shared
       descriptor bus, init-table broadcast
   * - inbound distribution
     - ``inbound_dist``
     - bitstream beats to the engine named by the tag, per-engine ready registers, drop state
   * - output crossbar
     - ``output_xbar``
     - engine beats to 4 pipes through merge chains along the spine

Software chooses the engine and the pipe of each slice, because the DMA must tag every bitstream beat
with the engine that decodes it. All segments of one HEVC slice are queued back to back on one engine,
because a dependent segment continues the context state, the left-neighbour registers and the
above-row words of its predecessor. The dispatcher sends an engine its next slice while the current one
is still decoding, so that the context-initialization unit fills the idle context bank in time. The
descriptor words go to the engines on one shared 32-bit bus with a valid and a ready per engine. A
slice command carries the three descriptor words and the eight words of its parameter set.

The bitstream port has one ready bit per engine, each straight from a register, because the 680 ps
budgets at both ends leave no time for a path from ``bs_in_engine`` to a ready bit. A ready bit rises
only after the engine's clock is seen running, and the engine's clock request stays high while any
beat for it is in flight, so no beat reaches a stopped engine. The DMA chooses beats from the ready
bits of the previous cycle and may withdraw a beat whose ready bit has fallen.

Each pipe has a merge chain of registered stages along the spine, one stage per engine column, so
that only the four pipe buses run the length of the die. A beat enters the chain only against a
reserved place in a two-beat buffer for its pipe and engine at the pipe end, so a beat held for one
engine never stands in front of another engine's beat. Arbitration at the port is round robin among
the engines whose ready bit is high. The ready bits arrive 500 ps into the cycle and the outputs are
due 750 ps later, so the choice is made from the ready bits of the previous cycle and a presented
beat can be replaced.

Engine
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - slice control
     - ``slice_control``
     - descriptor intake, the running and the loaded slice, error and discard sequencing, status
   * - bitstream reader
     - ``bitstream_reader``
     - prefetch window, emulation-prevention removal, bit buffer of at least 32 bits
   * - arithmetic decoder
     - ``arith_decoder``
     - one regular bin, or two bypass bins, per cycle, terminate bins, PCM alignment and restart
   * - context selection and de-binarization
     - ``syntax_decoder``
     - slice data syntax of both codecs (``h264_syntax``, ``hevc_syntax``), context indices,
       binarization, neighbour data
   * - context-initialization unit
     - ``ctx_init``
     - initial context states from the init table for the slice QP and init type
   * - context store
     - ``ctx_store``
     - working contexts of the running slice, ping-pong banks, wavefront and dependent-slice images
   * - syntax-element packer
     - ``se_packer``
     - records into 128-bit beats, output buffer

Regular-bin loop
~~~~~~~~~~~~~~~~

The regular-bin loop closes in one cycle. The syntax decoder keeps its state in registers and, from
that state, forms two requests for the bin after the one being decoded: one for a decoded 0 and one
for a decoded 1. The arithmetic decoder holds the current request in a register. In one cycle it
selects the context state of that request, looks up the LPS range, compares, renormalizes, updates
the state and loads the next request from the two candidates by the decoded bin. The syntax decoder
takes the decoded bin into its state at the same edge through a two-way select of precomputed next
states. Everything that the next bin's context depends on, apart from the bin being decoded, is thus
computed a cycle ahead.

The working contexts of the running slice are held in flip-flops, 40 words of 8 contexts of 7 bits
(6 state bits and the most probable symbol). H.264 uses 313 of the 320 places and HEVC 154. The
context-bank macros hold the next slice's initialized set and the HEVC images, and a slice start copies
its set from the bank into the flip-flops. The plan had placed a cache of the residual words in front
of the macros, with each word read two cycles ahead. Holding the whole working set instead removes the
prefetch schedule and its bubbles, for about 2,200 flip-flops per engine. The table of changes below
records this.

Request types and cycle schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Cycles
     - Use
   * - regular
     - 1 per bin
     - context-coded bins
   * - bypass, one bin
     - 1
     - bypass bins whose successor depends on their value (Exp-Golomb prefixes)
   * - bypass, two bins
     - 1 per two bins
     - runs of bypass bins whose length is known before the first (suffixes, fixed-length codes,
       sign runs)
   * - terminate
     - 1
     - end of slice, end of subset, PCM
   * - raw bits
     - 1 per sample
     - PCM samples, up to 16 bits
   * - align, init
     - 1 each
     - byte alignment after a terminate bin of 1, and the 9-bit engine restart

No bubble is spent between bins of one element or between elements wherever the next request can be
formed from the state before the bin in flight. The RTL spends a few more: about one cycle per HEVC
coding unit, per transform node with inferred flags and per residual block, and one cycle before the
sign of an H.264 coefficient whose level needs the longest suffix. These stalls are counted: 48 cycles at a slice start
(40 context words and the engine start), 24 cycles at each wavefront storage point and at each
context-image load or store, 48 cycles for a fresh initialization during a slice, one cycle at each
macroblock or CTB start for the above-row read, and record back-pressure.

An HEVC slice also sets up the address of its first CTB at its start, beside the copy of its context
words. The setup takes 28 cycles: the tile bounds, 16 steps that divide ``slice_segment_address`` by
PicWidthInCtbsY, the tile that holds the CTB, 9 steps that multiply out the first address of its
tile row, and the flags. A dependent segment refused for its order (error 4) ends when the setup is
done, without a bin, so its timing shows the slice start alone. Pushed to idle engine 0 for pipe 0,
with the pipe ready and the other engines idle, its only beat (SLICE_START and SLICE_END) is taken at
the 83rd (84th with eight engines) ``clk`` edge after ``bs_in_ready[0]`` is first sampled high. The
dispatcher starts the twelve descriptor words in that cycle, and these cycles hold them, the
initialization of the segment's context set, the address setup and the way through the packer, the
crossbar and the pipe port.

The reference model (``model/schedule.py``) applies this schedule to the bins of the mixed workload
and predicts the throughput before the RTL exists. The figure measured on the RTL must agree within
5%, or the difference is explained here.

.. list-table:: Mixed workload
   :header-rows: 1

   * - Source
     - Engines
     - ``mixed_bins_per_engine_cycle``
   * - schedule model, before the RTL (``python3 -m model.schedule``)
     - 8
     - 0.856
   * - RTL, bench run ``+test=mixed`` in Verilator at commit ``e61191f``
     - 8
     - 0.825
   * - schedule model (``python3 -m model.schedule --engines 6``)
     - 6
     - 0.864
   * - RTL, bench run ``+test=mixed`` in Verilator and the four-state simulator, commit ``95d687d``
     - 6
     - 0.834

The RTL figures lie 3.4% to 3.6% below the predictions. The extra cycles are the bubbles named above and the
slice starts, which the RTL measures at 48 cycles for H.264 and about 40 for HEVC when the next
slice's set was prepared behind the running one, and 97 and about 70 cycles at an idle engine. The
figure is bounded mostly by the uneven load of the engines: the busiest engine sets the window.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per engine
     - Use
   * - context bank
     - ``fakeregfile_128x64``
     - 2
     - ping-pong initialized sets, HEVC wavefront and dependent-slice images
   * - init table
     - ``fakeram_256x128``
     - 1
     - initialization values of both codecs
   * - neighbour row
     - ``fakeram_256x128``
     - 1
     - above-row neighbour data for pictures up to 4096 luma samples wide
   * - prefetch window
     - ``fakeregfile_64x64``
     - 1
     - 32 bitstream beats between the port and the reader

Each memory sits behind a wrapper, one module per memory type (``ctx_bank_ram``, ``table_ram``,
``window_ram``). Every enable is high only in a cycle with an access and is held low while
``scan_en`` or ``test_mode`` is high, so scan shift writes no memory. All five memory clocks are on
the engine's gated clock.

.. list-table:: Context bank map (each bank, 64-bit words)
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 39
     - an initialized set, context ``k`` in word ``k/8``, bits ``[7l+6:7l]`` with ``l = k mod 8``
   * - 40 to 59
     - HEVC wavefront image (bank 0 only)
   * - 60 to 79
     - HEVC dependent-slice image (bank 0 only)
   * - 80 to 127
     - spare

.. list-table:: Neighbour row word (128 bits)
   :header-rows: 1

   * - Codec
     - Address
     - Contents
   * - H.264
     - macroblock column (one word per 16 luma columns)
     - bottom-row data of the macroblock above: ``mb_skip_flag``, macroblock class, intra chroma
       mode not zero, ``transform_size_8x8_flag``, coded block pattern (luma bits and chroma), the
       coded_block_flag bits of the bottom 4x4 luma blocks, both chroma blocks and the three DC
       blocks, ``ref_idx`` greater than 0 per list and bottom 8x8 partition, and the absolute mvd
       components (clipped to 6 bits) per list and bottom 4x4 block, 119 bits in all
   * - HEVC
     - CTB column
     - ``cu_skip_flag`` and CtDepth of each 8-sample column of the CTB's bottom row, bits [23:0]

The init table layout is part of the interface (Interface of cabac_top, Init tables). Both codecs
need 190 of its 256 words: H.264 has 313 contexts in four init types at 8 pairs of (m, n) per word,
which is 160 words, and HEVC has 154 contexts in three init types at 16 initValues per word, which is
30 words.

A fresh initialization during a slice (an HEVC wavefront row with no stored image, or a tile start)
uses the init table ahead of any initialization for the next slice. At a wavefront storage point
decoding stops until the working set is copied into the image, and a row start then loads a complete
image.

Root clock gate
~~~~~~~~~~~~~~~

The engine's root clock gate sits at its clock pin. Its enable is the OR of a flip-flop on the
free-running clock that samples ``clk_en``, of the engine's own busy state and of its reset.
``test_mode`` opens it. The gated clock runs within four cycles of the dispatcher's grant: the grant
register, the top's enable register beside the engine, the engine's enable flip-flop and the first
gated edge. That flip-flop sees the clock about 200 ps before the engine's other port registers, which
sit behind the gate and the tree, so it is listed as a timing offset and the engine's ``clk_en``
budget is derived from its early arrival.

The top's enable register follows the queued slice, a cycle ahead of the grant register, so the
engine's enable flip-flop is set in the cycle of the grant and the first gated edge ends that cycle.
The clock-running status is the enable flip-flop ANDed with a flag that every gated edge loads from
it. The top registers the status beside the engine and raises the engine's ready bit one cycle
later, three cycles after the grant. For a DESC_PUSH write to an idle engine, with the queue empty
and the dispatcher idle, ``bs_in_ready`` of that engine is first sampled high at the 12th ``clk``
edge after the edge that completes the later of the write's AW and W handshakes.

When the enable falls, the registered status keeps the gate open for one more edge, and that edge
clears the flag. An enable that is high for one cycle only leaves the flag set, because the gate
closes before a second edge. Every engine's enable does this when the block leaves the drop state,
because the ready bits, all high in that state, count as activity for one cycle after it. At the
engine's next wake the status then rises with the enable flip-flop, a cycle before the first gated
edge, and the ready bit is first sampled high at the 11th edge after the later handshake. The top
acts on the status only in the cycle after it registers it, by which time the gated clock runs.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Synthesis turns register enables into clock gates. In the top the registers of one enable share a
gate of up to 256 bits with a tree of its own behind it, so that the free-running tree reaches about
140 gates and not a gate for every few flip-flops. Synthesis does not gate the enables of registers
with a synchronous reset, whose clocks therefore run in every cycle. Two groups of these are gated by hand,
each gate behind the ``clock_gate`` wrapper and opened by ``test_mode`` and in reset. The registers
that software writes in ``cabac_regs`` (parameter sets, descriptor staging, init-table staging,
interrupt enables and the control enable) share one gate that opens only in a cycle that executes a
register write. Each event counter (bins, slices and errors of each engine, and the bad-tag count)
has a gate of its own that opens only on a step. The one-cycle pulses of the register file (push
and restart) stay on the free-running clock.

Workloads
---------

Both workloads were fixed before the RTL was written and are not tuned afterwards.

``+test=workload`` (full load)
   Every engine is busy from the start on intra slices with bypass-heavy residuals, alternating
   H.264 I slices at QP 16 and HEVC I slices at QP 16 with 32x32 CTBs and no transform skip, in
   1920x1080 pictures, three slices per engine. Coefficient levels are drawn so that about half the
   bins are bypass bins. This run gives the activity for power and IR.

``+test=mixed`` (sustained mixed-stream workload)
   Every engine has three slices, alternating codec. The set holds slices for eight engines, and
   with six engines those of engines 6 and 7 are left out, so that each engine keeps its own slices. Slice types I, P and B in
   the ratio 1:2:2, QP uniform in 22 to 37, 1920x1080 pictures, H.264 with ``transform_8x8_mode_flag``
   on for half the streams, HEVC with 64x64 CTBs and wavefronts for half the streams, every slice
   between 3,000 and 6,000 bins, all pipes always ready. The figure
   ``mixed_bins_per_engine_cycle`` is the sum of ``ENG_BINS`` over the engines, divided by the
   number of engines and by the cycles from the first descriptor push to the last slice-done
   interrupt. It must be at least 0.75.

``+test=two_busy`` runs workload slices on engines 0 and 1 only, and ``+test=idle`` loads the init
tables and queues nothing.

Power is measured at SS, as every target, over each run's run proper: the bench prints ``FIGURE window_start_ns`` once the
init tables are loaded and ``FIGURE window_end_ns`` when the run's traffic has ended, and the power
check takes its activity between the two. The engine's power is that of engine 0 in the top's
bench, and every copy is counted as that one: at full load all six decode, in ``+test=idle`` none,
and in ``+test=two_busy`` engines 0 and 1 decode while the other four stand as in ``+test=idle``.
The idle and two-busy shares are these sums of standard-cell power (total less the memories) over
the full-load sum (``make power-share``). In the idle window no SRAM enable may rise at all
(``make idle-memories``, from the RTL with a monitor on each memory's enables).

Floorplan
---------

The top is a 2:1 rectangle, wider than tall, between the fabric and the pipes. The engines stand in
two rows of ``NUM_ENGINES / 2`` on either side of a horizontal spine that holds the top's logic and
buses. The top row is placed as ``R0`` and the bottom row as ``MX``, so that every engine faces the
spine with the edge that carries all its signal pins. The bitstream pins are at the west end of the
spine, the pipe pins at its east end and the AXI4-Lite pins in the middle of the north edge.
Channels between engines in a row are plain channels of at most 12 um.

.. list-table:: Outline with six engines, derived by the floorplan script from the synthesized area
   :header-rows: 1

   * - Figure
     - Value
   * - engine die
     - 174.53 x 112.86 um (core 172.80 x 110.70 um), 53.9% starting utilization
   * - top die
     - 558.14 x 279.18 um, ratio 1.999
   * - spine
     - 42.66 um
   * - channels between engines
     - 11.66 um

.. list-table:: Planning estimates, replaced by the first synthesis
   :header-rows: 1

   * - Figure
     - Estimate
     - Basis
   * - engine standard cells
     - 3,000 um2
     - 23,000 cells at about 0.13 um2, scan flops included
   * - engine macros
     - 3,605 um2
     - 2 x 1,404.5 + 2 x 280.9 + 234.1 from the LEF outlines
   * - engine core
     - 12,200 um2, about 118 x 104 um
     - (3,000 + 3,605) / 0.54
   * - top standard cells
     - 2,000 um2
     - 17,000 cells
   * - die
     - about 520 x 260 um
     - 4 engines per row, 3 channels of 12 um, a spine of about 42 um

Utilization is the standard-cell area of the scan netlist plus the macro area, over the core area, at
the start of placement. Inside the engine the macros stand along its east and west edges with their
pins facing the logic, since every macro pin lies on the macro's west edge in M4. The two 256x128
macros take the side edges, the context banks sit next to the arithmetic decoder, and the prefetch
window and the packer sit near the spine edge. The engine height is a whole number of row pairs, and
its power straps and pin grid are symmetric about its horizontal centre line, so that a mirrored copy
lands on the top's tracks and straps.

Power and clock distribution
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
   * - engine
     - M1 to M6
     - M1 rails, straps up to M6, supply pins on M6
   * - top
     - M1 to M7
     - M8 and M9 mesh fed from bumps, M7 straps down to the engines' M6 pins

The bumps of each rail form a 50 um grid across the die, and the IR analysis feeds each rail at its
bumps only. The static-drop limit of 3% at 1.25 times full-load power is 2.4% at full-load power,
since static drop is linear in current. It is shared as 2.0% for the top grid, from the bumps to the
engines' pins, and 0.4% inside the engine. SRAM power for IR uses estimates of 2.0 mW per 256x128,
1.2 mW per 128x64 and 0.9 mW per 64x64 at 800 MHz, scaled by each instance's enable duty in the
full-load run. The sign-off configuration takes one figure per memory type, so the highest duty of
each type is used. In ``+test=workload`` these are 1.1% for the 256x128 memories, 0.6% for the
context banks and 1.3% for the prefetch window (``make memory-duty``), which add 0.022, 0.007 and
0.011 mW to each instance. The memories draw their current through few vias of their M4 pins, so
each has M5 straps of its own at a 1.8 um pitch, joined to the M6 straps above.

The top's clock tree drives the spine registers and the engine clock pins, and is balanced against the
engines' insertion delay from their timing views, so that the engines' pins are reached about 350 ps
before the top's own flops. The ``axil_clk`` tree has no such sinks and comes out about 250 ps
shorter, so buffers are added at the ``axil_clk`` port, one at a time, until the mean arrivals of the
two trees' flops are within 10 ps. These arrivals rest on estimated wires, and the routed ``clk``
tree comes out about 60 ps faster than estimated, so the repair stage measures both means again on the
extracted routes and takes out the delay buffers nearest the port that bring them closest. The stage
fails if the two means end more than 15 ps apart.

Scan
----

Every functional flip-flop is a scan flop, except the reset synchronizers. ASAP7's scan flop has only
an inverted output, so the chains invert. Each engine has 8 chains of equal length. The top stitches
the engines' chains into its own chains 0 to 7 and keeps the ``axil_clk`` flip-flops on chain 8. A
lockup latch is inserted wherever a chain passes from one clock tree to another. A scan shift
simulation flushes every chain at each level and checks that no SRAM enable rises during shift.

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Reset synchronizers take both edges at a clock edge, and the ports of a domain drop one cycle
       before its logic is reset.
     - An asynchronous assertion reached running registers at different times and changed port
       outputs inside the neighbours' setup windows.
   * - The working contexts of the running slice are held in flip-flops, not in a cache of words in
       front of the context banks.
     - No prefetch schedule and no bubble for a word that was not loaded in time. The cost is about
       2,200 flip-flops per engine. A slice start copies 40 words, which the schedule counts.
   * - An output beat enters a pipe's merge chain only against a reserved place at the pipe end, and
       the port may replace an unaccepted beat.
     - A beat held for one engine in the last merge register blocked the engine that the pipe needed.
   * - A ready bit rises only after the engine's clock is seen running.
     - A beat could reach an engine whose clock had not started yet.
   * - After ``rst_n`` the block drops all bitstream beats until software writes ``CTRL.restart``.
     - Old beats of an interrupted slice were decoded with the next descriptor.
   * - Every error ends the slice with SLICE_END and ``se_out_last`` once every beat of its input up
       to the last has been taken, and the slice keeps its ready bit open until then.
     - A pipe waiting for the end of a failed slice held off other engines.
