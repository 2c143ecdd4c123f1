Closing sign-off from a clean checkout
======================================

The closing run starts from a fresh clone with ``build/`` linked to an empty
folder, and runs ``make -j3 signoff handoff SIGNOFF_JOBS=4`` on 15 cores.

It started at 00:09:48 UTC on 2026-12-23 from commit ``1281d58``. The slice
was built from synthesis to its post-route round and its views, and its
sign-off passed with the figures recorded from ``slice_eco_first``, so the
slice repeats exactly at its pinned thread count:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS formal: 5 of 5 proofs proved

The top then stopped at its macro placement, 49 minutes in:

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 722 STA-0562

The flow writes its constraints back with ``write_sdc`` after each stage,
and the bound between the register lists of ``clk`` and ``ring_clk`` did not
read back. The development top had not met it, because its synthesis had
kept the constraints of the run before. Commit ``4588832`` keeps the
clock-level bound in the flow's mode, and only the top's constraints differ
from ``1281d58`` among the build's inputs. The clone was brought to
``4588832`` and the same command resumed at 00:58:56 in the same build
folder. It keeps the slice's results, whose inputs did not change, and
builds the top from synthesis.

Two earlier attempts did not get this far. One at ``3bcb06e`` was stopped by
hand after a few minutes, when the top's development sign-off showed that
``scan_en`` needed a tester budget in shift. One at ``d4a6cad`` stopped by
itself after 8 minutes, because the slice's ORFS ``finish`` ran twice at
once and ORFS's stage copies raced under the job server. ORFS now runs one
step at a time, and the top's final database is built in the same make graph.

The result, the duration and the figures follow once the run ends.
