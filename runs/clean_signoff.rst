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

Result
------

The resumed run ended at 02:45:22 after 1 h 46 min (2 h 35 min with the
first part), with both sign-offs passing and every own check passing:

.. code-block:: text

   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   floorplan check: all checks passed
   top check: all checks passed
   scan_shift: slice level passed
   scan_shift: top level passed
   fourstate: PASS: top, slice on rtl
   fourstate: PASS: top, slice on netlist
   POWER CYCLE PASS
   flat_sta: PASS: 6 sessions, no negative slack
   UPF CHECK PASS
   PASS formal: 5 of 5 proofs proved
   HANDOFF FAIL: 2 inputs are missing

Only ``make handoff`` failed: it looked for ``build/gatesim/power_cycle/simulation.log``,
which the power cycle no longer writes since it runs three scenarios. Commit
``626d2b1`` takes the summary and each scenario's log, and fails when a
scenario row is missing or not PASS. The clone was brought to ``626d2b1``
and ``python3 scripts/handoff.py`` run on the same build folder:
``HANDOFF DONE: pbw_slice, pbw_top in build/handoff``, commit ``626d2b1``,
working tree clean. Nothing that the sign-off or the own checks read changed
between ``4588832`` and ``626d2b1``.

Both levels repeat the development runs: every figure of the record equals
the row in ``runs/signoff.csv``, and the top's post-route round printed the
same lines as in ``top_eco_first``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbw_slice``
     - ``pbw_top``
   * - setup slack, SS
     - +125.0 ps
     - +20.6 ps
   * - hold slack, FF
     - +14.8 ps
     - +11.1 ps
   * - clock slew at TT
     - 20.9 ps
     - 51.1 ps
   * - drop, worst rail
     - 0.43% (``VDD``)
     - 1.64% (``VSS``); ``VDD_PB`` 1.56%, ``VDD`` 0.63%
   * - power
     - 59.2 mW
     - 482.2 mW
   * - placed cells
     - 24,295
     - 21,051 (spine)
   * - coverage, lines and branches
     - 100% and 100%
     - 99.5% and 99.4%
   * - mutants, all and control
     - 96.7% and 95%
     - 96.7% and 75%

The run's sign-off folders are ``build/signoff/pbw_slice`` and
``build/signoff/pbw_top`` of the clean build, which is not kept in the
repository. Release
-------

``signoff run --release`` ran at both levels on the same build, beside the
closing run's own top sign-off:

.. code-block:: text

   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 50 minutes on 5 jobs, 35 of them in drc. Release
1.0 is the design at commit ``626d2b1``.
