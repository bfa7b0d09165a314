Interface of cabac_top
======================

Pilchuck-CABAC takes the slice data of H.264 and HEVC streams from the SoC's DMA, decodes it in
``NUM_ENGINES`` engines and delivers syntax-element records to four reconstruction pipes. Software
queues one descriptor per slice over AXI4-Lite. This document gives everything that can be seen at
the ports and registers of ``cabac_top``, and it is the basis of the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Description
   * - ``clk``
     - clock
     - 800 MHz (1.25 ns). Engines, dispatcher, queue, registers and crossbar.
   * - ``axil_clk``
     - clock
     - 400 MHz, ``clk`` divided by two outside the block. Its rising edges coincide with every
       second rising edge of ``clk``. Only the AXI4-Lite slave runs on it.
   * - ``rst_n``
     - reset, active low
     - Resets the ``clk`` domain.
   * - ``axil_rst_n``
     - reset, active low
     - Resets the ``axil_clk`` domain.

Each reset is sampled by a synchronizer in its own domain, for both edges. Two cycles after the
reset port falls, the ready and valid outputs of that domain are forced low, and one cycle later the
logic of the domain is in reset. On release the logic leaves reset first, and the ports open one
cycle later, so no port takes or offers a transfer while the logic behind it is in reset. The clock of
a domain must run while its reset is asserted, for at least four cycles.

``rst_n`` alone
   Engines, queue, dispatcher, crossbar, registers and counters return to their reset values.
   ``bs_in_ready`` and ``se_out_valid`` are low while the ``clk`` logic is in reset. The AXI4-Lite
   slave answers an access that it had already accepted with SLVERR and accepts no new access until
   the ``clk`` logic is out of reset. SRAM contents, including the init tables, are kept. After the
   reset the block is in the drop state (see `Bitstream input`_).

``axil_rst_n`` alone
   Only the AXI4-Lite slave is reset. An access that had reached the register file completes there,
   and its response is lost. Decoding goes on.

Both resets at once are a full reset. It holds both for at least eight cycles of ``clk`` and
releases ``axil_rst_n`` no later than ``rst_n``, so that the register file never sees the slave's
handshake before the slave has been reset. After power-up, and after any reset that includes ``rst_n``,
software loads the init tables (after power-up and after a scan test) and the parameter sets, stops
and drains the DMA, and writes ``CTRL.restart`` and ``CTRL.enable``. No slice is issued to an engine
while the block is in the drop state.

A pipe can see an engine's slice left open by ``rst_n``: the beat that was presented in the cycle in
which the outputs were forced low may or may not have been taken, and no SLICE_END follows. The next
beat with ``se_out_first`` from that engine on that pipe closes the open slice.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``bs_in_valid``
     - in
     - 1
     - clk
     - A bitstream beat is presented.
   * - ``bs_in_ready``
     - out
     - 8
     - clk
     - One ready bit per engine, each straight from a register.
   * - ``bs_in_data``
     - in
     - 128
     - clk
     - Beat data. Stream byte 0 in bits [7:0], byte 15 in bits [127:120].
   * - ``bs_in_engine``
     - in
     - 3
     - clk
     - Engine that the beat is for.
   * - ``bs_in_first``, ``bs_in_last``
     - in
     - 1
     - clk
     - First and last beat of a slice.
   * - ``se_out_valid``
     - out
     - 4
     - clk
     - One per pipe.
   * - ``se_out_ready``
     - in
     - 32
     - clk
     - Pipe ``p`` accepts beats of engine ``e`` on bit ``8p+e``.
   * - ``se_out_data``
     - out
     - 512
     - clk
     - Pipe ``p`` on bits ``[128p+127:128p]``.
   * - ``se_out_engine``
     - out
     - 12
     - clk
     - Pipe ``p`` on bits ``[3p+2:3p]``: the engine that produced the beat.
   * - ``se_out_first``, ``se_out_last``
     - out
     - 4
     - clk
     - First and last beat of a slice, one bit per pipe.
   * - ``s_axil_*``
     - 
     - 
     - axil_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``awprot`` and ``arprot`` ignored.
   * - ``irq``
     - out
     - 1
     - axil_clk
     - Level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - 
     - Both 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - 
     - Scan chains 0 to 7 run on ``clk`` through the engines, chain 8 holds the ``axil_clk`` flip-flops.

Every output is driven by a register. Every AXI4-Lite output and ``irq`` is driven by a register in
the ``axil_clk`` domain.

Bitstream input
---------------

A beat moves in a cycle in which ``bs_in_valid`` and ``bs_in_ready[bs_in_engine]`` are both high.
The DMA chooses the beat from the ready bits of the previous cycle. It may withdraw or replace a
presented beat whose ready bit is low, by changing ``bs_in_engine`` and ``bs_in_data`` or by dropping
``bs_in_valid``. A beat held for one engine therefore never holds up another.

A ready bit is high only while all of these hold:

* its engine has a queued or running slice,
* the engine's clock has been seen running after it was woken for the slice,
* the engine has room for the beats in flight.

The first beat of a slice carries ``bs_in_first``. It holds the first byte of slice data at the byte
offset that the descriptor gives, and the bytes below that offset are ignored. A beat with
``bs_in_first`` always starts the input of a new slice. When the previous slice's input had no beat
with ``bs_in_last``, that input ends before the first beat: the previous slice ends with error 1
(truncated) as soon as it needs a bit beyond it, a discard after an error stops there, and the first
beat is kept for the engine's next descriptor. The last beat carries
``bs_in_last``, and the bytes after the slice data in it must be zero. An engine discards beats that
arrive before a beat with ``bs_in_first``. The slice data still holds its emulation-prevention bytes,
which the engine removes. The count of zero bytes starts afresh at the first slice-data byte.

Requests that meet on the port have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat for an engine with no queued or running slice
     - Its ready bit is low, so the beat cannot move.
   * - Beat tagged with an engine number at or above ``NUM_ENGINES``
     - Accepted (the ready bits of such engine numbers are high), dropped and counted in
       ``BAD_TAG_COUNT``. ``IRQ_STATUS.bad_tag`` is set.
   * - Beats after ``rst_n`` (drop state)
     - Every ready bit is high and every beat is accepted and dropped, until software writes
       ``CTRL.restart``. Software must stop and drain the DMA first. Beats tagged at or above
       ``NUM_ENGINES`` are not counted in ``BAD_TAG_COUNT`` and do not set ``IRQ_STATUS.bad_tag``.
   * - Two engines' beats
     - The DMA chooses. Each engine's beats must arrive in stream order.

Syntax-element output
---------------------

Each pipe ``p`` transfers a beat in a cycle in which ``se_out_valid[p]`` and
``se_out_ready[8p + se_out_engine[3p+2:3p]]`` are high. Beats of one engine keep their order. Beats
of different engines on one pipe may interleave, each tagged by ``se_out_engine``, so the pipe must
sort them by engine. Arbitration is round robin among the engines whose ready bit is high, and no
engine waits for ever while its ready bit stays high. After a reset of ``clk`` each pipe starts
afresh: ``se_out_engine`` reads 0 until the pipe presents its first beat, and of several engines
that wait on a pipe which has presented nothing since the reset, the lowest engine number goes first. The port may replace a presented beat that was
not accepted with another engine's beat, so a pipe must not assume that a presented beat stays. A
pipe may hold off one engine indefinitely without delaying the beats of any other engine.

A beat holds four 32-bit records, record 0 in bits [31:0]. Unused record slots hold NOP (0). The beat
that holds a slice's SLICE_START record carries ``se_out_first``, and the beat that holds its
SLICE_END record carries ``se_out_last``. Nothing follows SLICE_END in its beat.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:24]
     - kind
   * - [23:0]
     - value, two's complement where the value can be negative

There is one record for every syntax element of the slice data, in decoding order, named and valued
as in ITU-T H.264 clause 7.3.4 and 7.3.5 and ITU-T H.265 clause 7.3.8, with the value after
de-binarization. These groups of HEVC elements give one record each:

* ``last_sig_coeff_x_prefix`` and ``last_sig_coeff_x_suffix`` give LAST_X, and the y elements give
  LAST_Y. Each holds the value that its elements code, before the swap of LastSignificantCoeffX and
  LastSignificantCoeffY for scanIdx 2 in ITU-T H.265 clause 7.4.9.11.
* The elements of one ``mvd_coding`` give MVD_X and MVD_Y with the signed differences.
* ``cu_qp_delta_abs`` and ``cu_qp_delta_sign_flag`` give CU_QP_DELTA with CuQpDeltaVal.
* The ``coeff_sign_flag`` bins of one sub-block give COEFF_SIGNS. Its value holds the count in bits
  [23:19] and the signs in bits [15:0], the first decoded sign in bit 15.

An H.264 ``mvd_l0`` or ``mvd_l1`` component is one record (MVD_X or MVD_Y). PCM samples give one
PCM_SAMPLE record each.

The kinds that frame the slice are these. SLICE_START is the first record of every slice and holds the
slice tag from the descriptor. UNIT_START comes before every macroblock or CTB, skipped macroblocks
included, and holds its address in raster scan. SLICE_END is the last record and holds the error code
in bits [23:20].

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Kind
     - Name
   * - 0x00
     - NOP
     - 0x40
     - HEVC end_of_slice_segment_flag
   * - 0x01
     - SLICE_START
     - 0x41
     - HEVC end_of_subset_one_bit
   * - 0x02
     - SLICE_END
     - 0x42
     - HEVC sao_merge_left_flag
   * - 0x03
     - UNIT_START
     - 0x43
     - HEVC sao_merge_up_flag
   * - 0x04
     - PCM_SAMPLE
     - 0x44
     - HEVC sao_type_idx_luma
   * - 0x10
     - H.264 mb_skip_flag
     - 0x45
     - HEVC sao_type_idx_chroma
   * - 0x11
     - H.264 end_of_slice_flag
     - 0x46
     - HEVC sao_offset_abs
   * - 0x12
     - H.264 mb_type
     - 0x47
     - HEVC sao_offset_sign
   * - 0x13
     - H.264 transform_size_8x8_flag
     - 0x48
     - HEVC sao_band_position
   * - 0x14
     - H.264 coded_block_pattern
     - 0x49
     - HEVC sao_eo_class_luma
   * - 0x15
     - H.264 mb_qp_delta
     - 0x4A
     - HEVC sao_eo_class_chroma
   * - 0x16
     - H.264 sub_mb_type
     - 0x4B
     - HEVC split_cu_flag
   * - 0x17
     - H.264 ref_idx_l0
     - 0x4C
     - HEVC cu_transquant_bypass_flag
   * - 0x18
     - H.264 ref_idx_l1
     - 0x4D
     - HEVC cu_skip_flag
   * - 0x19
     - H.264 mvd_l0 horizontal
     - 0x4E
     - HEVC pred_mode_flag
   * - 0x1A
     - H.264 mvd_l0 vertical
     - 0x4F
     - HEVC part_mode
   * - 0x1B
     - H.264 mvd_l1 horizontal
     - 0x50
     - HEVC pcm_flag
   * - 0x1C
     - H.264 mvd_l1 vertical
     - 0x51
     - HEVC prev_intra_luma_pred_flag
   * - 0x1D
     - H.264 prev_intra4x4_pred_mode_flag or prev_intra8x8_pred_mode_flag
     - 0x52
     - HEVC mpm_idx
   * - 0x1E
     - H.264 rem_intra4x4_pred_mode or rem_intra8x8_pred_mode
     - 0x53
     - HEVC rem_intra_luma_pred_mode
   * - 0x1F
     - H.264 intra_chroma_pred_mode
     - 0x54
     - HEVC intra_chroma_pred_mode
   * - 0x20
     - H.264 coded_block_flag
     - 0x55
     - HEVC rqt_root_cbf
   * - 0x21
     - H.264 significant_coeff_flag
     - 0x56
     - HEVC merge_flag
   * - 0x22
     - H.264 last_significant_coeff_flag
     - 0x57
     - HEVC merge_idx
   * - 0x23
     - H.264 coeff_abs_level_minus1
     - 0x58
     - HEVC inter_pred_idc
   * - 0x24
     - H.264 coeff_sign_flag
     - 0x59, 0x5A
     - HEVC ref_idx_l0, ref_idx_l1
   * - 
     - 
     - 0x5B, 0x5C
     - HEVC mvp_l0_flag, mvp_l1_flag
   * - 
     - 
     - 0x5D, 0x5E
     - HEVC MVD_X, MVD_Y
   * - 
     - 
     - 0x5F
     - HEVC split_transform_flag
   * - 
     - 
     - 0x60, 0x61, 0x62
     - HEVC cbf_luma, cbf_cb, cbf_cr
   * - 
     - 
     - 0x63
     - HEVC CU_QP_DELTA
   * - 
     - 
     - 0x64
     - HEVC transform_skip_flag
   * - 
     - 
     - 0x65, 0x66
     - HEVC LAST_X, LAST_Y
   * - 
     - 
     - 0x67
     - HEVC coded_sub_block_flag
   * - 
     - 
     - 0x68
     - HEVC sig_coeff_flag
   * - 
     - 
     - 0x69, 0x6A
     - HEVC coeff_abs_level_greater1_flag, greater2_flag
   * - 
     - 
     - 0x6B
     - HEVC COEFF_SIGNS
   * - 
     - 
     - 0x6C
     - HEVC coeff_abs_level_remaining

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - none
     - The slice ended with its end-of-slice flag.
   * - 1
     - truncated
     - A bit beyond the end of the beat with ``bs_in_last`` is needed.
   * - 2
     - malformed
     - A decoded value lies outside its legal range, or the slice data runs past the picture's
       last macroblock or CTB.
   * - 3
     - unsupported
     - A descriptor or parameter-set field lies outside the supported set (see `Parameter sets`_)
       or outside the range that ITU-T H.264 or H.265 allows (for example H.264 ``cabac_init_idc``
       3, SliceQPY out of range, a first macroblock or ``slice_segment_address`` beyond the
       picture, ``num_ref_idx_lX_active_minus1`` above 15 for H.264 or 14 for HEVC, or a PCM sample
       depth above the bit depth).
   * - 4
     - dependent order
     - A dependent slice segment does not follow a segment of the same stream on the same engine,
       or that segment ended with an error.

On every error the engine emits no record for the element in progress, discards its input up to and
including the beat with ``bs_in_last``, sends SLICE_END with the code in a beat with ``se_out_last``,
and starts its next slice. ``IRQ_STATUS`` gets the engine's error bit and its done bit, and
``ENG_ERRORS`` and ``ENG_LAST_ERROR`` record the error.

On error 1 every element completed before the missing bit has its record, and the element whose
decoding needs that bit, including the renormalization of its last bin, has none. A unit that is cut
off before its first element completes, also during the engine start, may or may not have its
UNIT_START. ``ENG_BINS`` counts every bin whose decoding completed, those of the element in progress
included.

When a slice runs past the picture (error 2), the H.264 ``end_of_slice_flag`` of 0 at the last
macroblock has its record before SLICE_END, and the HEVC ``end_of_slice_segment_flag`` of 0 at the
last CTB has none.

An element that is certain to lie outside its range before its last bin may end the slice at any of
its bins. ``ENG_BINS`` then counts some or all of its bins, and input that ends inside the element
gives error 1 or 2. An HEVC coefficient level is checked a cycle after its last bin, so after one
out of range ``ENG_BINS`` may also count the bin that follows it.

Registers
---------

The AXI4-Lite slave takes one access at a time. When a read and a write are presented in the same
cycle, the write is taken first. Addresses are byte addresses of 32-bit words. A read of an unmapped
address returns 0 with OKAY, and a write to one or to an RO register is ignored with OKAY. DESC_PUSH
and INIT_WRITE read 0, and so do the bits outside a register's fields, except in DESC0 to DESC2 and
the PSET words, which keep all 32 bits as written. A write changes only the bytes whose strobe is
set. A write to DESC_PUSH or INIT_WRITE acts whatever its strobes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x43424143
   * - 0x004
     - CONFIG
     - RO
     - [3:0] ``NUM_ENGINES``, [9:4] queue depth (32)
   * - 0x008
     - CTRL
     - RW
     - [0] enable: the dispatcher may issue slices. Enable holds back only the issue. A queued slice
       wakes its engine and opens its ready bit whatever enable is, so beats can be taken while
       enable is 0. [1] restart: writing 1 leaves the drop state, reads 0.
   * - 0x00C
     - STATUS
     - RO
     - [7:0] engine busy, [13:8] queue count, [16] drop state, [17] queue full, [18] init pending,
       [23:20] set in use, one bit per parameter set
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - [7:0] slice done per engine, [15:8] slice error per engine, [16] queue overflow,
       [17] bad tag, [18] init done
   * - 0x014
     - IRQ_ENABLE
     - RW
     - Same bits as IRQ_STATUS
   * - 0x020 to 0x028
     - DESC0 to DESC2
     - RW
     - The staged descriptor
   * - 0x02C
     - DESC_PUSH
     - WO
     - Any write pushes the staged descriptor into the queue
   * - 0x030
     - BAD_TAG_COUNT
     - RO
     - Beats dropped for a tag at or above ``NUM_ENGINES``, saturating
   * - 0x040
     - INIT_ADDR
     - RW
     - [7:0] init-table word address
   * - 0x044 to 0x050
     - INIT_DATA0 to INIT_DATA3
     - RW
     - The 128-bit init-table word, INIT_DATA0 least significant
   * - 0x054
     - INIT_WRITE
     - WO
     - Any write sends the init-table word to every engine
   * - 0x100 + 0x10e
     - ENG_BINS
     - RO
     - Bins decoded by engine ``e`` (regular, bypass and terminate), wrapping
   * - 0x104 + 0x10e
     - ENG_SLICES
     - RO
     - Slices ended by engine ``e``, with or without an error
   * - 0x108 + 0x10e
     - ENG_ERRORS
     - RO
     - Slices of engine ``e`` that ended with an error
   * - 0x10C + 0x10e
     - ENG_LAST_ERROR
     - RO
     - [3:0] code and [9:4] stream of the last error
   * - 0x200 + 0x20s + 4w
     - PSET
     - RW
     - Parameter set ``s`` (0 to 3), word ``w`` (0 to 7)

Requests that meet on one register or resource have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write in the same cycle
     - The write is taken first, then the read.
   * - DESC_PUSH with a full queue
     - The push is dropped, the queue keeps its 32 descriptors and ``IRQ_STATUS.queue overflow`` is
       set. The write answers OKAY.
   * - INIT_WRITE while ``STATUS.init pending``
     - The write answers SLVERR and is dropped.
   * - INIT_ADDR or INIT_DATA written while ``STATUS.init pending``
     - The pending word is not affected, because INIT_WRITE copied the address and data into its own
       buffer.
   * - ``rst_n`` while ``STATUS.init pending``
     - The pending word is discarded. The words already written stay in the tables.
   * - DESC_PUSH naming an engine at or above ``NUM_ENGINES``
     - The write answers SLVERR and the push is dropped.
   * - INIT_WRITE while slices are queued or running
     - The init word waits until no engine has a slice loaded or running, then goes to every engine.
       Every slice that no engine has loaded yet, whether pushed before or after the INIT_WRITE,
       waits behind the word and decodes with it.
   * - A parameter set written while a queued, loaded or running slice names it
     - The write answers SLVERR and is dropped. ``STATUS.set in use`` shows which sets are named.
   * - IRQ_STATUS write and a new event on the same bit in the same cycle
     - The event wins and the bit stays set.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - DESC0
     - [2:0]
     - engine
   * - 
     - [4:3]
     - pipe
   * - 
     - [6:5]
     - parameter set
   * - 
     - [12:7]
     - stream (0 to 63)
   * - 
     - [14:13]
     - slice type: 0 I, 1 P, 2 B
   * - 
     - [15]
     - ``dependent_slice_segment_flag`` (HEVC, else 0)
   * - 
     - [19:16]
     - byte offset of the first slice-data byte in the first beat
   * - 
     - [26:20]
     - SliceQPY, two's complement
   * - 
     - [28:27]
     - ``cabac_init_idc`` (H.264) or ``cabac_init_flag`` in bit 27 (HEVC)
   * - 
     - [29], [30]
     - ``slice_sao_luma_flag``, ``slice_sao_chroma_flag``
   * - 
     - [31]
     - ``mvd_l1_zero_flag``
   * - DESC1
     - [15:0]
     - first macroblock (``first_mb_in_slice``) or ``slice_segment_address`` in raster scan
   * - 
     - [20:16], [25:21]
     - ``num_ref_idx_l0_active_minus1``, ``num_ref_idx_l1_active_minus1``
   * - 
     - [28:26]
     - MaxNumMergeCand, checked for HEVC P and B slices only (error 3 outside 1 to 5) and ignored
       otherwise
   * - DESC2
     - [23:0]
     - slice tag, returned in SLICE_START

The queue holds 32 descriptors shared by all engines. Each engine's slices are issued in queue order,
and a slice is issued while the engine's previous slice is still decoding. All segments of one HEVC
slice must be queued back to back on one engine with no other slice between them.

Parameter sets
--------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - PS0
     - [0]
     - codec: 0 H.264, 1 HEVC
   * - 
     - [13:1], [26:14]
     - picture width and height in luma samples (at most 4096), for H.264 rounded up to whole
       macroblocks
   * - 
     - [28:27]
     - ``chroma_format_idc`` (1 only)
   * - 
     - [31:29]
     - ``bit_depth_luma_minus8``
   * - PS1
     - [2:0]
     - ``bit_depth_chroma_minus8``
   * - 
     - [3], [4], [5]
     - H.264 ``transform_8x8_mode_flag``, ``frame_mbs_only_flag`` (1 only),
       ``direct_8x8_inference_flag``
   * - 
     - [8:6], [11:9]
     - HEVC ``log2_min_luma_coding_block_size`` (3 to 6), log2 CTB size (4 to 6)
   * - 
     - [14:12], [17:15]
     - HEVC log2 minimum and maximum transform block size (2 to 5)
   * - 
     - [20:18], [23:21]
     - ``max_transform_hierarchy_depth_inter``, ``max_transform_hierarchy_depth_intra``
   * - 
     - [24] to [31]
     - ``amp_enabled_flag``, ``sample_adaptive_offset_enabled_flag``, ``pcm_enabled_flag``,
       ``sign_data_hiding_enabled_flag``, ``cu_qp_delta_enabled_flag``,
       ``transquant_bypass_enabled_flag``, ``transform_skip_enabled_flag``,
       ``entropy_coding_sync_enabled_flag``
   * - PS2
     - [3:0], [7:4]
     - PCM sample bit depths of luma and chroma, minus 1
   * - 
     - [10:8], [13:11]
     - log2 minimum and maximum PCM coding block size (3 to 5)
   * - 
     - [16:14]
     - ``diff_cu_qp_delta_depth``
   * - 
     - [17], [20:18], [23:21]
     - ``tiles_enabled_flag``, ``num_tile_columns_minus1`` and ``num_tile_rows_minus1`` (0 to 7)
   * - PS3, PS4
     - 7 x 8 bits
     - tile column boundaries in CTBs, PS3[7:0] the first
   * - PS5, PS6
     - 7 x 8 bits
     - tile row boundaries in CTBs, PS5[7:0] the first
   * - PS7
     - 
     - reserved, 0

The supported set is H.264 Main and High profile slice data with ``chroma_format_idc`` 1, 8-bit
samples and frame coding, and HEVC Main and Main 10 slice segment data with ``chroma_format_idc`` 1,
wavefronts, dependent slice segments and up to 8 tile columns and rows. A slice whose parameter set or
descriptor lies outside it ends with error 3. A descriptor's slice type 3 is unsupported.

Init tables
-----------

Every engine holds a 256 x 128 init table, which software fills by writing INIT_ADDR and INIT_DATA0
to INIT_DATA3 and then INIT_WRITE, once for each word, after power-up and after any scan test. The
contents are these:

* H.264, words 0 to 159. The context with ctxIdx ``c`` has the compact index ``k = c`` for ``c`` from
  0 to 275 and ``k = c - 123`` for ``c`` from 399 to 435. For init type ``t`` (0 for I slices,
  ``1 + cabac_init_idc`` for P and B slices) its pair (m, n) lies in word ``40t + k/8``, lane
  ``k mod 8``, bits ``[16l+15:16l]`` as ``{m[7:0], n[7:0]}``, two's complement.
* HEVC, words 160 to 189. The 154 contexts of each initType are numbered in the order of ITU-T H.265
  Table 9-4: sao_merge (1), sao_type_idx (1), split_cu_flag (3), cu_transquant_bypass_flag (1),
  cu_skip_flag (3), pred_mode_flag (1), part_mode (4), prev_intra_luma_pred_flag (1),
  intra_chroma_pred_mode (1), rqt_root_cbf (1), merge_flag (1), merge_idx (1), inter_pred_idc (5),
  ref_idx (2), mvp_flag (1), split_transform_flag (3), cbf_luma (2), cbf_cb and cbf_cr (4),
  abs_mvd_greater0_flag (1), abs_mvd_greater1_flag (1), cu_qp_delta_abs (2), transform_skip_flag (2),
  last_sig_coeff_x_prefix (18), last_sig_coeff_y_prefix (18), coded_sub_block_flag (4),
  sig_coeff_flag (42), coeff_abs_level_greater1_flag (24), coeff_abs_level_greater2_flag (6). The
  initValue of context ``k`` of initType ``t`` lies in word ``160 + 10t + k/16``, bits
  ``[8l+7:8l]`` with ``l = k mod 16``.
* Words 190 to 255 are not used.

Both codecs need 190 words, so they fit the 256-word table together. The file
``tests/cases/init_table.hex`` holds the table as the reference model builds it.
