Third whole sign-off of the gated design from a clean checkout: release 1.3
===========================================================================

Run ``clean_release13_third`` is ``make -k -j3 signoff handoff SIGNOFF_RELEASE=--record SIGNOFF_JOBS=4`` on a fresh clone of commit ``48ee8de`` with an empty ``HOME``, from 15:36:56 to 19:41:32 UTC on 2026-12-24 (4 h 5 min). Against ``clean_release13_second`` (record of the second whole sign-off of the gated design) the commit changes one setting: the top's post-route round repairs setup under 35 ps instead of 20 ps (``PBW_ECO_SETUP_MARGIN`` in ``flow/pbw_top/config.mk``). ``signoff/pending`` was empty. Make ended with status 0: both levels' sign-off, every own check, the drop maps and the hand-off ran and passed::

   SIGNOFF PASS pbw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pbw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Commit ``6a577e0`` then committed the run's recorded figures (``runs/signoff.csv``; only the top's figures changed), and both levels' sign-off ran again on the same build under ``--release`` from a clone of that commit, with the build linked in, each into a folder of its own (section Release below).

Every stage up to the top's post-route round gave the same figures as ``clean_release13_second``: the slice's sign-off figures are equal to the last digit, and the top's round read the same setup +22.0 ps and hold +1.0 ps after extraction. The flow is pinned to its thread counts, so the two builds repeat. As in ``clean_release13_second``, the slice's round stopped on DRT-1231 and routed the whole slice again from the guides.

Top's post-route round
----------------------

::

   eco: from .../pbw_top/results/asap7/pbw_top/base/6_final.odb, hold margin 15 ps, setup margin 35 ps
   eco: extracted: setup 22.0 ps, hold 1.0 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.

The round repaired the five endpoints under 35 ps by threshold swaps, as in the trial ``eco_setup_trial`` (record of ``clean_release13_second``), and the sign-off figures equal that trial's: setup +38.1 ps, hold +11.0 ps. The worst setup path at SS is now ``u_power_control.hold`` to ``u_merge.merged_data[110]`` (+38.1 ps in ``func_on``); ``func_off`` reads +44.6 ps, ``shift`` +925.5 ps. The worst hold path at FF is ``u_config_crossing.cfg_free_index[3]`` to ``u_allocator.free_q[3]`` (+11.0 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_release13_second``
     - ``clean_release13_third``
   * - slice power at the peak workload
     - 27.81 mW
     - 27.81 mW
   * - slice setup, hold (worst over modes and corners)
     - +71.7 ps, +13.2 ps
     - +71.7 ps, +13.2 ps
   * - slice placed cells, SLVT share, utilization
     - 20,353, 12.0%, 54.7%
     - 20,353, 12.0%, 54.7%
   * - slice static drop ``VDD``, ``VSS``
     - 0.26%, 0.26%
     - 0.26%, 0.26%
   * - top power at the peak workload
     - 228.42 mW
     - 228.42 mW
   * - top setup at SS, views and flat
     - +21.7 ps, +16.2 ps
     - +38.1 ps, +38.1 ps
   * - top hold at FF, views and flat
     - +11.1 ps, +11.1 ps
     - +11.0 ps, +11.0 ps
   * - top port skew at SS, worst over the 556 port registers
     - 39.3 ps
     - 39.3 ps
   * - boundary skew at the slice ports (own check, SS and FF)
     - at most 29.5 ps
     - 15.8 ps and 29.4 ps
   * - clock slew at the registers, TT, slice and top
     - 26.8 ps, 
     - 26.8 ps, 43.3 ps
   * - clock-gating checks at the 378 gate enables, flat, worst over the three modes
     - setup +90.4 ps (SS), hold +84.5 ps (FF)
     - setup +90.3 ps (SS), hold +84.5 ps (FF)
   * - hold across the slice ports, views better than flat by (own check allows 5 ps)
     - 2.6 ps
     - 2.6 ps
   * - drop ``VDD``, ``VDD_PB``, ``VSS``
     - 0.39%, 0.81%, 0.85%
     - 0.39%, 0.81%, 0.85%
   * - composite drop ``VDD_PB``, ``VSS`` (own figure, against 2.4%)
     - 1.07%, 1.11%
     - 1.07%, 1.11%
   * - instances without taps and fill, SLVT share of the block
     - 180,001, 11.0%
     - 180,003, 11.1%
   * - top coverage, mutants (all, control)
     - 
     - 99.55% lines, 99.36% branches; 100% (30 of 30), 75% (15 of 20)
   * - slice coverage, mutants (all, control)
     - 
     - 100% lines and branches; 96.7% (29 of 30), 95% (19 of 20)

The block's SLVT share rose from 11.0% to 11.1% by the round's threshold swaps; it stays under release 1.2's 11.5%.

Flat timing, the six sessions (``make flat-sta``, worst slack over the whole block, then on the slice views):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup, hold
     - on the views setup, hold
     - clock gate enables, flat setup, hold
   * - ``func_on`` SS
     - +38.1 ps, +24.8 ps
     - +38.1 ps, +27.2 ps
     - +90.3 ps, +164.0 ps
   * - ``func_on`` FF
     - +224.1 ps, +11.0 ps
     - +246.6 ps, +11.0 ps
     - +614.5 ps, +84.5 ps
   * - ``func_off`` SS
     - +42.8 ps, +25.7 ps
     - +44.6 ps, +27.7 ps
     - +90.3 ps, +164.0 ps
   * - ``func_off`` FF
     - +224.1 ps, +11.0 ps
     - +246.6 ps, +11.0 ps
     - +614.5 ps, +84.5 ps
   * - ``shift`` SS
     - +925.5 ps, +24.8 ps
     - +925.5 ps, +27.2 ps
     - +8914.3 ps, +164.0 ps
   * - ``shift`` FF
     - +1063.5 ps, +11.0 ps
     - +1063.5 ps, +11.0 ps
     - +9438.5 ps, +84.5 ps

Across the slice ports, 160 worst slacks were compared; the views read hold at most 2.6 ps better than flat (``func_on`` SS, outputs of ``u_slice_5``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and clock gate checks, slice
     - pass (utilization 54.7%, SLVT 12.0%, 3,242 scan flops on one chain, 42 gates with their test enable)
   * - target and clock gate checks, top, SS and FF
     - pass (boundary skew 15.8 ps at SS and 29.4 ps at FF against 58.8 ps, 180,003 instances, SLVT 11.1%, channels 6.048 um)
   * - scan shift, ten chains
     - pass (8 x 3,242 stages in the slices, 3,039 on ``clk`` and 300 on ``ring_clk`` in the spine)
   * - four-state, RTL and final netlists of both levels
     - pass
   * - power cycle, three scenarios
     - pass (no unknown in up to 1,604 isolated cycles on 13,482 spine pins and 222 outputs, 6,392 W beats against the model)
   * - UPF check
     - pass (1,232 slice output bits, each through its clamp)
   * - ``make formal``
     - 10 of 10 proved
   * - flat timing, six sessions, and the views against flat
     - pass (table above)
   * - drop maps and composite drop
     - pass (1.07% ``VDD_PB``, 1.11% ``VSS``, 0.39% ``VDD`` against 2.4%)
   * - hand-off
     - collected for both levels in ``build/handoff`` (the manifest reads the commit as ``48ee8de`` with a dirty tree, because the ``--record`` run had rewritten ``runs/signoff.csv`` in the checkout)

Power
-----

``scripts/power/breakdown.py`` on the run's sign-off folders, and ``scripts/power/idle_power.sh`` on its final netlists, after the run:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - slice
     - spine
   * - register files, Liberty
     - 11.17
     - 
   * - register files, per-macro estimate
     - 14.00
     - 
   * - clock tree
     - 1.56
     - 2.75
   * - registers
     - 0.79
     - 1.65
   * - combinational
     - 0.29
     - 1.57
   * - total
     - 27.81
     - 5.97 (228.42 with the eight slices)
   * - leakage at TT
     - 1.072 (cells 40.6 uW)
     - 0.014

Idle power, ``scripts/power/idle_power.sh`` on the run's final netlists (every pin annotated from the idle simulation): 18.07 mW a slice (register files 15.03, clock tree 1.90, registers 1.11, combinational 0.04 mW; all eight slices within 0.001 mW) and 147.76 mW for the top (the spine's clock tree 2.23, registers 0.98, combinational 0.01 mW). ``clean_release13_second`` read 18.07 mW and 147.75 mW.

Release
-------

Both levels' sign-off under ``--release``, from a clone of commit ``6a577e0`` with the run's build linked in, each into its own folder, from 19:50 UTC (slice done at 20:05, top at 20:37)::

   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each level's figures with the committed ones and passed (22 of 22 items at each level). Every target of the release is met (record of the power recovery, targets of the release), and release 1.3 is declared at commit ``48ee8de`` on this run.

A CI trial of commit ``6a577e0`` from a fresh clone with an empty ``HOME`` (``.ci/run``) ran beside it: ``ci: 4 passed, 0 failed``.
