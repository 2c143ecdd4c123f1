First routed top: the slice clock pins and the arbiter path
===========================================================

``make top-final`` took the top from synthesis to a routed, extracted
database on the second route's slice views, on 6 threads in 57 minutes, of
which detailed routing took 25. The run stopped in the final report, and the
figures below come from the project's own sessions on ``6_final.odb`` and
``6_final.spef``.

Slice clock pins after the tree
-------------------------------

The first attempt at the tree hook stopped in its repair with 4,210 hold
buffers (RSZ-0060). The worst hold paths started at the slices::

   -156.60 -156.60   clock network delay (ideal)
      0.00 -156.60 ^ u_slice_3/clk (pbw_slice)
   ...
   -511.66   slack (VIOLATED)

The constraints clock each slice pin 156.6 ps early before the tree, so that
placement sees the paths across the slice edge as they will be. The flow
writes that latency into each stage's constraints, so reading the project's
constraints again after the tree did not remove it, and the slices stayed on
an ideal clock. The constraints now remove it once the tree is built.

The hook then measures each slice pin against the spine's mean arrival less
the slice's own insertion delay (156.6 ps at SS), moves a late slice's clock
gate up the tree and puts delay buffers behind an early one:

.. code-block:: text

   cts: spine mean arrival 550.5 ps, slice insertion 156.6 ps, slice pin target 393.9 ps
   cts: u_slice_1 pin at 400.2 ps against 393.9 ps, 4 delay cells
   cts: u_slice_2 pin at 393.4 ps against 393.9 ps, 2 delay cells

After routing, ``scripts/check_top.tcl`` reads the slice registers 4 to 46 ps
ahead of the spine's mean at SS and within 39 ps at FF, inside the 58.8 ps that
the sign-off allows (5% of the period).

Timing after extraction
-----------------------

Detailed routing ended with no violation. With extracted parasitics in the
functional mode with the slices on, the worst setup slack was -52 ps (TNS
-804 ps) on the arbiter's grant index, a 15-cell path from the round-robin
pointer through the eight-way priority, all in RVT and LVT cells. The tree's
repair had left it at +0.14 ps. Hold at FF was +7.8 ps. One pin of the merge's
OR tree was 54 ps over the slew limit.

The next top run lets repair use SLVT cells, whose share the spine can afford
(the whole block had 11.2% SLVT), repairs setup 40 ps past zero at each stage,
and repairs once more with extracted parasitics after detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (M4 busiest at 38%)
   * - detailed route violations
     - 0 after 5 iterations
   * - setup WNS / TNS at SS, func_on
     - -52 ps / -804 ps
   * - hold WNS at FF, func_on
     - +7.8 ps
   * - slice clock offset at the boundary, SS / FF
     - 46 ps / 39 ps (limit 58.8 ps)
   * - placed instances without taps and fill
     - 212,234 (spine 21,434, slice 23,850 each)
   * - SLVT share, whole block
     - 11.2%

Not run on this database: the sign-off, the final report and the GDS merge
(the run stopped at PSM-0021, which M8 and M9 now avoid by a resistance set
before the final report).
