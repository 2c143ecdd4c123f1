Fourth closing sign-off from a clean checkout, under the release bars
====================================================================

Commit ``a2a1e7b`` changed no RTL, constraint or layout script. It made both
levels' final stage follow the route in the Makefile (a working build with
an older ``6_final.odb`` had kept it after a new route), added the formal
proofs of the registered beat credit and of the slice clock stop to
``make formal``, and renewed documents. The whole block was built and signed
off again from a fresh clone with ``build/`` linked to an empty folder and an
empty ``HOME``, so that the new make graph ran once from nothing:
``make -k -j3 signoff handoff SIGNOFF_JOBS=4 SIGNOFF_RELEASE=--release`` on
15 cores.

It started at 15:47:42 UTC on 2026-12-23 and ended at 18:17:05, after
2 h 29 min, with exit status 0. Formal proofs of other work ran beside it on
one to four cores for most of that time, which made it 23 minutes longer than
``clean_signoff_third``.

Result
------

.. code-block:: text

   SIGNOFF PASS pbw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS formal: 7 of 7 proofs proved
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

Against the third clean run
---------------------------

Every figure of both sign-off reports that the README and the integration
notes quote is the same as in ``clean_signoff_third`` (setup, hold, clock
skew and slew, port skew, drop, power, coverage, mutants, placed cells), and
so are flat timing, the boundary skew and the three power-cycle scenarios.
The hand-off's netlists, LEF abstracts and Liberty views of both levels are
identical byte for byte. The SPEF files differ only in their ``*DATE`` line,
and the top's GDS, of the same size, only in the date fields of its BGNLIB
record and of 230 BGNSTR records (compared record by record). The layout
therefore repeated exactly.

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
     - worst rail 1.64% (``VSS``) at 482.2 mW
   * - flat timing
     -
     - setup +18.3 ps at SS, hold +13.4 ps at FF
   * - boundary skew
     -
     - 20.7 ps at SS, 28.3 ps at FF, limit 58.8 ps

The clean run's ``make formal`` ran the seven proofs of its commit. The two
whole-slice proofs added afterwards (record of the surviving mutants) ran in
``make formal`` on the tree of the following commit, outside this run:
``PASS formal: 9 of 9 proofs proved`` in about half an hour on one core. The run's
folders are not kept in the repository.

Release
-------

The sign-off at both levels ran with ``--release`` and passed, so release
1.2 is the design at commit ``a2a1e7b``. Its layout, netlists and views are
those of release 1.1.
