Reuse FIFO depth
================

The slice was synthesized at each legal ``REUSE_DEPTH`` with the slice's own flow settings (``make slice-synth`` with the depth edited in a scratch copy of the RTL at commit 1a8cb93). The counts are Yosys's, after mapping, without the placement buffers and taps.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - cell and macro area (um2)
     - macros
   * - 4
     - 21,248
     - 4,427
     - 7
   * - 5
     - 21,914
     - 4,738
     - 8
   * - 6
     - 22,635
     - 4,825
     - 8
   * - 7
     - 22,923
     - 4,898
     - 8

At depth 4 the state word is 189 bits wide, so the fourth bin-state macro holds nothing and synthesis removes it. The requirement of four bin-state macros therefore rules depth 4 out.

The first placed slice (run ``slice_place_first``, depth 6, an earlier RTL of 23,154 cells) held 22,555 placed cells without taps, 0.974 times its synthesized count. At that ratio depth 5 places about 21,350 cells and depth 6 about 22,050. Depth 6 comes nearest to the planned 22,000 placed instances and is kept, as planned. The encode rate does not depend on the depth.
