Power cycle on the final netlists
=================================

The power-cycle run simulates the final netlist of ``pbw_top`` with the final
netlist of ``pbw_slice`` in its eight placements, in Icarus, with cell models
taken from the functions in the kit's typical-corner Liberty files and no
delays. The slices are switched off by setting every slice register,
register-file word and register-file read register to unknown and forcing every
slice output to unknown. Power-up releases the forces, so the slice outputs
follow registers that are still unknown until the slice reset acts.

On every rising edge of ``clk`` and of ``ring_clk``, from the end of the core
reset to the end of the run, every input that matters of each spine register
and clock gate must be known, and so must every output bit of the block. For
a scan flop these are ``CLK``, ``D`` and ``SE``, and ``SI`` whenever ``SE`` is
not a known 0. For a clock gate they are ``CLK``, ``ENA`` and ``SE``. The watch
lists, the slice pins and the clamp enables (``u_clamp_N.u_enable``) are read
from the netlist under test, so an ECO'd netlist needs no change to the bench.

Running it
----------

``make power-cycle`` runs all three scenarios. You can run the same from the
project root with the netlists as arguments::

   scripts/gatesim/power_cycle.sh build/gatesim/power_cycle \
       build/pbw_slice/results/asap7/pbw_slice/eco/6_final.v \
       build/pbw_top/results/asap7/pbw_top/eco/6_final.v

A fourth argument sets the seed of the stimulus and of the random start (1 by
default), and ``POWER_CYCLE_SCENARIOS`` selects scenarios by name. The script
builds the bench once and runs two scenarios at a time, each on one thread and
for at most 25 minutes. It ends in ``POWER CYCLE PASS`` only when every
scenario passed. A missing tool or file, a failed build, a simulator exit
other than 0, a time-out, a log without a readable result line and any failed
check each end in ``POWER CYCLE FAIL`` with exit status 1. Each scenario's log
is ``simulation.log`` in its own folder, and ``summary.log`` holds the table.

Sequence
--------

Every scenario starts from random register and macro contents, configures the
region over the ring and sends pass 0 (53 words). The slices are then switched
off and on again between passes, and passes 1 and 2 (322 words, about 6,000
cycles) are sent after power-up. The stimulus and the expected code area of
every block come from the reference model (``tb/pbw_model.sv``). At each
``prim_pass_done`` the bench follows every bin's list from its head block.

.. list-table::
   :header-rows: 1

   * - scenario
     - power-down
     - while off
     - power-up
   * - ``pass_done``
     - ``pwr_iso_en`` rises 0.3 cycles after the edge that shows ``prim_pass_done``, and the rail goes in the same cycle
     - pass 0 is checked and the ring is used, 1,604 cycles in all
     - rail restored, ``pwr_iso_en`` falls four cycles later with the ring idle
   * - ``ring_traffic``
     - with the next pass's heads reserved and ``prim_ready`` high, ``pwr_iso_en`` rises in the fourth byte of a ``STATUS`` read, and the rail goes two cycles later
     - the front end offers the first word of pass 1 and the ring is used, 1,447 cycles in all
     - ``pwr_iso_en`` falls in the third byte of a ``COMMIT`` write, and the waiting word is taken at the first ``prim_ready``
   * - ``short_off``
     - ``pwr_iso_en`` rises and the rail goes while ``prim_pass_done`` is high
     - 12 cycles, no ring frame
     - ``pwr_iso_en`` falls one cycle after the rail returns, and pass 0 is read over the ring while the slices clear

While the slices are off, the bench reads ``STATUS``, ``PASS_COUNT``,
``PASS_BASE`` and ``LAST_PASS_END`` over the ring, frees pass 0 by writing
``FREE_INDEX`` and committing, reads ``FREE_INDEX`` back and sends a frame to
another node.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - unknowns
     - any watched pin or output bit is unknown on an edge (the run stops after 100 such edges)
   * - isolation
     - the forces leave a slice output known, ``prim_ready`` is not 0 from the fifth cycle of ``pwr_iso_en`` until every slice reports ready, a word or index reaches a slice from the sixth cycle of ``pwr_iso_en``, or an AW request goes out from the fourth
   * - ring while off
     - ``STATUS`` is not ``ENABLED`` alone, ``PASS_COUNT`` is not 1, ``FREE_INDEX`` does not read back, a frame lacks its acknowledge, or the other node's frame is changed
   * - slice reset
     - a slice gets fewer than two clock edges in reset with its clamps closed or none with them open, leaves reset with them closed, or sees its reset again
   * - bin-state clear
     - ``sts_ready`` rises fewer than 64 slice clock edges after the reset is released
   * - base and pools
     - a slice gets a word or an index before ``sts_ready``, a primitive before the base, a base other than the first pass's ``LAST_PASS_BASE``, or fewer than four indices in that pass
   * - heads
     - in ``ring_traffic``, the pass after power-up does not keep the ``PASS_BASE`` read while off
   * - status after power-up
     - ``STATUS`` lacks ``SLICES_READY`` or shows ``ISO_ERROR``
   * - lists
     - a block differs from the model, is written other than once, or has no response before ``prim_pass_done``, or a block outside every list is written

Results
-------

The run used commit ``92afe7d``, with no change to ``rtl/``, ``models/`` or
``tb/pbw_model.sv`` in the working tree, and the netlists that ``make`` left in
``build/`` from runs ``slice_route_sixth`` and ``top_route_second``:

.. list-table::
   :header-rows: 1

   * - netlist
     - SHA-256
   * - ``build/pbw_slice/results/asap7/pbw_slice/eco/6_final.v``
     - ``3df7b8ece31819b0c8c5a27ba9d531060c3768671a815a4111caf01249c83d06``
   * - ``build/pbw_top/results/asap7/pbw_top/eco/6_final.v``
     - ``ed77989a065fb3a6dd9496b3d578e3fdfc0b795c3e869e45d455b3132b2c751f``

Each scenario watched 3,352 spine registers and clock gates (13,400 input
pins) and 222 output bits. Every slice got 8 edges in reset with its clamps
closed and 2 with them open, reported ready 65 edges after the release, got
base 544 and 9 to 12 indices in the first pass after power-up.

.. list-table::
   :header-rows: 1

   * - scenario
     - isolated cycles
     - unknowns
     - beats compared (after power-up)
     - cycles
     - result
   * - ``pass_done``
     - 1,604
     - 0
     - 6,392 (4,344)
     - 10,521
     - pass
   * - ``ring_traffic``
     - 1,447
     - 0
     - 6,392 (4,344)
     - 10,580
     - pass
   * - ``short_off``
     - 13
     - 0
     - 6,392 (4,344)
     - 9,084
     - pass

.. code-block:: text

   power_cycle: scenario       isolated  cells   pins outputs unknowns  beats  after  cycles verdict
   power_cycle: pass_done          1604   3352  13400     222        0   6392   4344   10521 PASS
   power_cycle: ring_traffic       1447   3352  13400     222        0   6392   4344   10580 PASS
   power_cycle: short_off            13   3352  13400     222        0   6392   4344    9084 PASS
   POWER CYCLE PASS

The script took 14 minutes on two cores.

Failing input
-------------

``scripts/gatesim/open_clamp.py`` writes a copy of the top netlist in which
one clamp AND gate is a buffer from its data input. With the default, the
clamp of ``u_slice_5``'s ``blk_req`` (``u_clamp_5.g_bit[2].u_and``), the
``pass_done`` scenario failed on the edge after the rail was removed::

   python3 scripts/gatesim/open_clamp.py build/pbw_top/results/asap7/pbw_top/eco/6_final.v \
       build/gatesim/power_cycle_open_clamp/pbw_top_open_clamp.v
   POWER_CYCLE_SCENARIOS=pass_done scripts/gatesim/power_cycle.sh build/gatesim/power_cycle_open_clamp \
       build/pbw_slice/results/asap7/pbw_slice/eco/6_final.v \
       build/gatesim/power_cycle_open_clamp/pbw_top_open_clamp.v

.. code-block:: text

   pass_done: power_cycle: slices off at cycle 2922, every slice register, macro word and output unknown
   pass_done: power_cycle: FAIL an unknown reaches a spine register, clock gate or block output (cycle 2922)
   pass_done: power_cycle: unknown at u_arbiter.request_q[5]$_SDFF_PN0_/D
   pass_done: power_cycle: unknown at u_arbiter.gap[0]$_SDFFE_PN0P_/D
   pass_done: power_cycle: unknowns on 100 edges, stopping
   power_cycle: scenario       isolated  cells   pins outputs unknowns  beats  after  cycles verdict
   power_cycle: pass_done            88   3352  13400     222      100      0      0    3010 FAIL (failed checks: 1)
   POWER CYCLE FAIL

A missing tool (``PATH=/usr/bin:/bin``) ends in ``power_cycle: FAIL missing
tool yosys`` and a missing netlist in ``power_cycle: FAIL netlist ... does not
exist``, both with exit status 1.

What is not checked
-------------------

The cell models have no delay, so the run shows function and unknowns, not
the timing of the clamp enable against ``pwr_iso_en`` or glitches at the
clamps. An unknown is the only model of a slice that is off. A slow rail,
partly powered cells and leakage into the spine are not modelled, and the
rail returns in one step. The run covers one seed and one stimulus, and it
powers down only a drained block. ``pwr_iso_en`` raised during a pass (the
``ISO_ERROR`` case), a core or ring reset during the power cycle and scan
shift with the slices off are not in it, and the first two are covered only
by the RTL bench. The UPF is read by no tool, so the clamps are found by
their instance names and not from the power intent.
