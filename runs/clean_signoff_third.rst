Third closing sign-off from a clean checkout, under the release bars
===================================================================

Commit ``0dcd05b`` changed the RTL (record of the top on the registered beat
credit), so the whole block was built and signed off again from a fresh
clone with ``build/`` linked to an empty folder:
``make -k -j3 signoff handoff SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release`` on
15 cores. ``SIGNOFF_RELEASE=--release`` makes both levels' ``signoff run``
a release run, so this one run is the sign-off, the own checks, the hand-off
and the release.

It started at 12:29:45 UTC on 2026-12-23 from commit ``0dcd05b`` and ended
at 14:35:30, after 2 h 6 min, with exit status 0. An earlier start of the
same command at 10:07 was stopped by hand after a few minutes, before any
result, to free the cores for the working build's top run; it is not a
result.

Result
------

.. code-block:: text

   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS formal: 5 of 5 proofs proved
   floorplan check: all checks passed
   top check: all checks passed          (SS and FF)
   scan_shift: slice level passed
   scan_shift: top level passed
   fourstate: PASS: top, slice on rtl
   fourstate: PASS: top, slice on netlist
   POWER CYCLE PASS
   UPF CHECK PASS
   flat_sta: PASS: 6 sessions, no negative slack; 6 sessions on the slice views, 160 worst slacks across the slice ports compared, hold no more than 5.0 ps better on the views
   HANDOFF DONE: pbw_slice, pbw_top in build/handoff

Both sign-off reports carry ``"release": true`` and ``"verdict": "PASS"``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbw_slice``
     - ``pbw_top``
   * - setup, worst mode and corner
     - +125.0 ps (SS)
     - +23.8 ps (SS, ``axi_awready`` to ``u_axi_master.addresses_reserved[1]``)
   * - hold, worst mode and corner
     - +14.8 ps (FF)
     - +15.0 ps (FF)
   * - clock slew at TT
     - 20.9 ps
     - 42.7 ps
   * - drop
     - 0.43% at 59.2 mW
     - ``VDD`` 0.62%, ``VDD_PB`` 1.56%, ``VSS`` 1.64% at 482.2 mW
   * - mutants, all and control
     - 96.7% and 95%
     - 96.7% and 75%
   * - cells
     - 24,295 placed
     - 215,609 placed without taps and fill (spine 21,185), SLVT 11.5%

Flat timing (``make flat-sta``), worst over modes:

.. code-block:: text

   func_on slow: setup +18.3 ps, hold +37.7 ps, across the slice ports setup +306.5 ps, hold +39.7 ps
   func_on fast: setup +217.8 ps, hold +13.4 ps, across the slice ports setup +597.6 ps, hold +13.4 ps
   func_on slow on the views: setup +24.3 ps, hold +44.1 ps, across the slice ports setup +309.6 ps, hold +44.1 ps
   func_on fast on the views: setup +230.9 ps, hold +15.0 ps, across the slice ports setup +599.8 ps, hold +16.1 ps

Flat setup (+18.3 ps) reads 5.5 ps below the top's timing on the views
(+23.8 ps) at the same ``axi_awready`` path, within the views' lumped clock
pin; flat hold at FF is +13.4 ps.

Top's boundary skew (``scripts/check_top.tcl``): slice registers within
20.7 ps of the spine's mean at SS and 28.3 ps at FF, limit 58.8 ps.

Power cycle on the final netlists:

.. code-block:: text

   scenario       isolated  cells   pins outputs unknowns  beats  after  cycles verdict
   pass_done          1604   3353  13404     222        0   6392   4344   10521 PASS
   ring_traffic       1447   3353  13404     222        0   6392   4344   10580 PASS
   short_off            13   3353  13404     222        0   6392   4344    9084 PASS

The slice repeated its recorded figures exactly; the top repeated the
working build's run of the same commit (the post-route round's figures and
the sign-off slacks are the same). The run's folders (``build/signoff``,
``build/checks``, ``build/flatsta``, ``build/handoff``) are not kept in the
repository.

Release
-------

The sign-off at both levels ran with ``--release`` and passed, so release
1.1 is the design at commit ``0dcd05b``.
