First synthesis and placement
=============================

The first synthesis of the complete RTL (flow of commit ``5b8ec2d``, RTL of commit ``d494948`` with
``NUM_ENGINES`` at 8) was taken through floorplan, scan flop swap, global placement and chain
stitching at both levels. Its purpose was to count cells, to set ``NUM_ENGINES`` and to show where
the long paths are while the RTL is still cheap to change.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized cells
     - Registers
     - Standard-cell area (um2)
   * - ``cabac_engine``
     - 23,000
     - 39,151
     - 8,867
     - 5,927
   * - ``cabac_top`` (8 engines, own cells)
     - 17,000
     - 44,324
     - 13,400
     - 9,344 at placement

The largest parts of the engine, synthesized with the hierarchy kept, are ``ctx_store`` (5,422 cells),
the two copies of ``h264_step`` (6,270), ``hevc_cu`` (4,803), ``bitstream_reader`` (4,397) and
``hevc_residual`` (3,802). At the top, the slice queue (10,966) and the pipe-end buffers (10,240)
dominate. Every flip-flop in use has an inverted output and synthesis keeps register polarity, so a
register costs a flop and an inverter, and register count drives the cell count at both levels.

With eight engines the design has about 358,000 cells, and with six about 279,000. Six is the value
nearest the planned 201,000, so ``NUM_ENGINES`` is now 6. The corrected planned size is about 39,000
cells per engine and 44,000 at the top. Nothing was padded or cut. The engines now stand in two rows
of three, and the engine outline is derived again for a 2:1 top (review row 8).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cabac_engine``
     - ``cabac_top`` (8 engines)
   * - outline
     - core 146.45 x 130.68 um
     - die 638.5 x 319.1 um, spine 42.66 um, channels 11.66 um
   * - utilization at the start of placement
     - 53.9%
     - 
   * - worst setup slack
     - +42.4 ps
     - +28.0 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack
     - +11.5 ps
     - +22.2 ps
   * - SLVT share
     - 8.3%
     - 1.2%
   * - scan chains
     - 8 of 1,108 to 1,109 flops
     - 8 through the engines, 1,655 to 1,656 top flops each, chain 8 with 151 ``axil_clk`` flops

The worst engine path is the regular-bin loop, from the H.264 syntax state through the request
select into ``u_arith.cur_lane_select``. Synthesis estimated its worst path from the HEVC residual
state into ``u_arith.cur_word_select``. Both meet 1.25 ns with ideal clocks, so the RTL needs no
change for timing at this stage. The top's synthesis estimate missed by 23 ps on the path from an
engine's ``scan_out`` to the top's ``scan_out``, which exists only before stitching.

The floorplan check passed at both levels, and ``signoff run --early`` gave PARTIAL with every
check it runs passing. The placed engine netlist was proved equal to its RTL.

Not run
-------

No clock tree, routing, extraction or GDS. IR drop, the scan shift simulation and the routability
of the narrow channel beside the context banks were not checked.
