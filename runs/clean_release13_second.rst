Second whole sign-off of the gated design from a clean checkout
===============================================================

Run ``clean_release13_second`` is ``make -k -j3 signoff handoff SIGNOFF_RELEASE=--record SIGNOFF_JOBS=4`` on a fresh clone of commit ``5c6177a`` with an empty ``HOME``, from 10:24 to 13:58 UTC (3 h 34 min). Against ``clean_release13`` (record of the whole sign-off of the shorter slice) the commit adds three changes:

- the top's tree hangs late register gates one buffer higher on their branch (``PBW_GATE_RAISE``, ``flow/scripts/balance_gates.tcl``);
- the post-route round counts the port budgets from the fast corner's mean clock arrival, as sign-off does at that corner (record of the port budgets in the post-route round);
- the slice's clock port drives one buffer beside its pin, put in after the tree, so that the slice's view no longer lumps the root wire on its clock pin.

Both levels' sign-off ran with ``--record``. Both failed only on the pending rows that the run made stale::

   SIGNOFF PASS pbw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pbw_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail pending/hold/*/FF: nothing fails under the pending row pbw_top:slack:hold/*/FF: remove the row
   fail pending/port_skew/*/SS/clk: nothing fails under the pending row pbw_top:clocks:port_skew/*/SS/clk: remove the row

Every other item of both levels passed. Because the top's sign-off failed, make did not run the drop maps and the hand-off, which follow it; the maps were drawn afterwards from the run's voltage tables with the recipe of ``make ir-maps``, and the layout pictures with ``make top-picture`` and ``make slice-picture``. Idle power ran afterwards with ``scripts/power/idle_power.sh`` on the run's final netlists. The hand-off was not collected.

Commit ``c2efcb8`` then emptied ``signoff/pending`` and committed the run's recorded figures (``runs/signoff.csv``), and both levels' sign-off ran again on the same build under ``--release`` from a clone of that commit, with the build linked in, each into a folder of its own::

   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each level's figures with the recorded ones and passed. Release 1.3 is still not declared on this run, because the top's setup misses the release's setup floor (below).

Slice
-----

The clock port buffer (``clkbuf_port_clk``, BUFx24) sits at (39.74, 94.77) um below the pin at (40.56, 96.96) um and drives the two roots of the tree. The view's clock pin now reads one buffer input and a short wire. The post-route round changed 194 cells and stopped on DRT-1231, so it routed all 20,390 nets again from the guides.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_release13``
     - ``clean_release13_second``
   * - power at the peak workload
     - 27.80 mW
     - 27.81 mW
   * - setup, hold (worst over modes and corners)
     - +81.3 ps, +15.0 ps
     - +71.7 ps, +13.2 ps
   * - utilization, final (floorplan check)
     - 54.7%
     - 54.7% (54.65%)
   * - placed cells, SLVT share
     - 20,468, 11.9%
     - 20,353, 12.0%
   * - static drop
     - 0.26%
     - 0.26%
   * - clock slew at TT, port skew
     - 27.5 ps
     - 26.8 ps, 25.8 ps
   * - mean clock arrival at the port registers, SS / TT / FF (views)
     - 
     - 274.6 / 208.4 / 171.6 ps

Top
---

After the tree, ``balance_gates.tcl`` hung seven late gates one buffer higher, among them the AXI master's two AW slot gates::

   balance_gates: u_axi_master.u_aw_slot_gate_0.u_icg on clk, registers at 722.9 ps, 692.6 ps after 1 levels up, ungated mean 683.1 ps
   balance_gates: u_axi_master.u_aw_slot_gate_1.u_icg on clk, registers at 726.5 ps, 695.3 ps after 1 levels up, ungated mean 683.1 ps
   balance_gates: 42 register gates, 6 delay cells, 7 gates hung higher

Hold repair at the tree stage inserted 307 buffers. The post-route round read setup +22.0 ps and hold +1.0 ps on the extracted top, counted from ``u_input.head_data[10]`` (0.0 ps from the fast corner's mean), changed 44 cells and routed only new nets. Its setup margin is 20 ps, so it repaired no setup.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_release13``
     - ``clean_release13_second``
   * - power at the peak workload
     - 228.36 mW
     - 228.42 mW
   * - setup at SS, views and flat
     - +47.2 ps, +47.2 ps
     - +21.7 ps, +16.2 ps
   * - hold at FF, views and flat
     - -1.9 ps, +10.9 ps
     - +11.1 ps, +11.1 ps
   * - port skew at SS, worst over the 556 port registers
     - 77.4 ps
     - 39.3 ps
   * - boundary skew at the slice ports (own check)
     - at most 23.2 ps
     - at most 29.5 ps
   * - clock-gating checks at the 378 gate enables, flat
     - +114.9 ps (SS), +45.9 ps (FF)
     - setup +90.4 ps (SS), hold +84.5 ps (FF)
   * - drop ``VDD``, ``VDD_PB``, ``VSS``
     - 0.36%, 0.81%, 0.85%
     - 0.39%, 0.81%, 0.85%
   * - composite drop ``VDD_PB``, ``VSS`` (own figure, against 2.4%)
     - 1.07%, 1.11%
     - 1.07%, 1.11%
   * - instances without taps and fill, SLVT share of the block
     - 181,101, 10.9%
     - 180,001, 11.0%
   * - idle power, slice and top
     - 18.06 mW, 147.73 mW
     - 18.07 mW, 147.75 mW

The top's worst setup path is inside the spine, ``u_arbiter.request_q[4]`` to ``u_arbiter.grant_index[0]``, +21.7 ps at SS in both functional modes, and next the ``axi_wready`` input to ``u_axi_master.w_data_q[101]`` at +22.9 ps. That is 2.1 ps under release 1.2's +23.8 ps on the views, and flat timing's +16.2 ps is 2.1 ps under release 1.2's +18.3 ps: the release's setup floor is missed (record of the power recovery, targets of the release). The trees of this build differ from ``clean_release13``'s in both levels, and the round's setup margin of 20 ps let the top end at +22 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and clock gate checks, slice
     - pass (utilization 54.7%, SLVT 12.0%, 42 gates with their test enable)
   * - target and clock gate checks, top, SS and FF
     - pass (boundary skew at most 29.5 ps, 180,001 instances, SLVT 11.0%, channels 6.048 um)
   * - scan shift, ten chains
     - pass
   * - four-state, RTL and final netlists of both levels
     - pass
   * - power cycle, three scenarios
     - pass
   * - UPF check
     - pass (1,232 slice output bits, each through its clamp)
   * - ``make formal``
     - 10 of 10 proved
   * - flat timing, six sessions, and the views against flat
     - pass: setup +16.2 ps (SS), hold +11.1 ps (FF); hold across the slice ports at most 2.6 ps better on the views (``clean_release13``: 5.4 ps)
   * - drop maps and composite drop (drawn after the run)
     - pass (1.07% ``VDD_PB``, 1.11% ``VSS`` against 2.4%)

Trial of a larger setup margin in the top's post-route round
------------------------------------------------------------

Scratch build ``eco_setup_trial``: the top's post-route round and final report of commit ``21699c6`` with ``PBW_ECO_SETUP_MARGIN=35`` on the make command line, on this run's routed top (its base stages copied), then ``signoff run signoff/pbw_top.toml --only slack`` and ``scripts/flat_sta/run_flat_sta.py`` in the functional mode ``func_on`` with the run's slice netlist and parasitics.

- The round read setup +22.0 ps and hold +1.0 ps, as in the run, repaired the five endpoints under 35 ps by 18 threshold swaps (no new cells) to +36.0 ps, added 44 hold buffers and routed only new nets; the round took 37 minutes from its start to its database.
- Sign-off's ``slack`` group: 45 of 45 items passed, setup +38.1 ps, hold +11.0 ps.
- Flat timing, ``func_on``: setup +38.1 ps at SS, hold +11.0 ps at FF; hold across the slice ports at most 2.6 ps better on the views.

Both are above release 1.2's margins (+23.8 ps on the views, +18.3 ps flat). The other groups of the sign-off, the other two modes of flat timing and the other own checks were not run on this trial. Commit ``flow/pbw_top/config.mk`` sets the margin to 35 ps for the next whole run.

The whole run with that margin is ``clean_release13_third`` (record of the third whole sign-off of the gated design), whose sign-off figures equal this trial's.
