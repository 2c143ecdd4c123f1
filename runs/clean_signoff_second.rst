Second closing sign-off from a clean checkout
=============================================

The views of the slice were rebuilt by a new method (record of the measured
views), and the top's tree hook now drives each slice clock pin from a
``BUFx4``. Both change the top's build, so the whole block was built and
signed off again from a fresh clone with ``build/`` linked to an empty
folder: ``make -k -j3 signoff handoff SIGNOFF_JOBS=4`` on 15 cores. ``-k``
lets the other targets go on where one fails, so that one run shows every
result.

It started at 06:12:11 UTC on 2026-12-23 from commit ``717e040`` and ended
at 08:35:53, after 2 h 24 min, with exit status 2: both sign-offs passed
and every own check passed except flat timing, which stopped in
``func_off``.

An earlier attempt at ``3c17bdd`` (views with fresh loads only) was stopped
by hand at the top's detailed route, 45 minutes in, when the comparison
with flat timing showed the disagreement of the scalar checks; it is not a
result.

Result
------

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
   UPF CHECK PASS
   PASS formal: 5 of 5 proofs proved
   flat_sta: FAIL: func_off slow; func_off fast; func_off slow on the views; func_off fast on the views
   HANDOFF DONE: pbw_slice, pbw_top in build/handoff

Flat timing failed on its own new comparison code: with the slices off, the
clamped slice outputs start no timed path, and the code took that for an
error (``no timed path across the outputs of u_slice_0``). Commit
``63819f9`` lets a side with no timed path pass when neither analysis times
one, and ``make flat-sta`` ran again on the same build from that commit:

.. code-block:: text

   flat_sta: summary (ps)
   flat_sta:   mode      corner    setup     hold       TNS port setup port hold unannotated
   flat_sta:   func_on   slow        8.9     34.5       0.0      285.0      34.5           0
   flat_sta:   func_on   fast      164.6     12.9       0.0      577.7      12.9           0
   flat_sta:   func_off  slow        8.9     34.9       0.0      285.0     110.1           0
   flat_sta:   func_off  fast      164.6     14.3       0.0      577.7      31.6           0
   flat_sta:   shift     slow      860.4     34.5       0.0     1743.8      34.5           0
   flat_sta:   shift     fast     1031.1     12.9       0.0     4343.5      12.9           0
   flat_sta: PASS: 6 sessions, no negative slack; 6 sessions on the slice views, 160 worst slacks across the slice ports compared, hold no more than 5.0 ps better on the views

The slice repeated its recorded figures exactly (setup +125.0 ps, hold
+14.8 ps, 59.2 mW, drop 0.43%), since its build inputs did not change. The
top was rebuilt from synthesis on the new slice views.

Figures of the top
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_signoff``
     - this run
   * - setup, worst over modes and corners
     - +20.6 ps
     - +6.6 ps at SS, ``axi_awready`` into ``u_axi_master.beats_allowed[6]``
   * - hold, worst
     - +11.1 ps
     - +11.0 ps at FF, ``axi_awready`` into ``u_axi_master.aw_slot_valid[0]``
   * - hold across the slice ports on the views
     - 
     - +38.2 ps at SS, ``u_slice_1`` into ``u_arbiter.index_q[1][18]``
   * - clock slew at TT
     - 51.1 ps
     - 48.1 ps at ``u_allocator.heads_end_q``
   * - port skew of ``clk`` at SS
     - 
     - 33.1 ps of 58.8
   * - slice registers against the spine's mean (own check)
     - 18.7 ps SS, 27.4 ps FF
     - 24.7 ps SS, 14.7 ps FF
   * - drop ``VDD``, ``VDD_PB``, ``VSS``
     - 0.63%, 1.56%, 1.64%
     - 0.59%, 1.56%, 1.64%
   * - power
     - 482.2 mW
     - 482.2 mW
   * - placed instances without taps and fill
     - 215,475 (spine 21,051)
     - 215,513 (spine 21,089)
   * - SLVT share
     - 11.7%
     - 11.7%

Worst setup paths by mode and corner: ``func_on`` and ``func_off``,
+6.6 ps (SS), +115.1 ps (TT) and +168.5 ps (FF), all from the ``axi_awready``
input, whose budget counts from the SDC's reference register; ``shift``,
+860.4 ps (SS) to +1031.1 ps (FF), in ``u_status_crossing``. Worst hold:
``func_on`` and ``shift`` +38.2 ps (SS) and +24.6 ps (TT) from ``u_slice_1``
into ``u_arbiter.index_q[1][18]``, ``func_off`` +41.9 ps (SS) and +25.7 ps
(TT) from ``prim_data[13]``, and +11.0 ps at FF in every mode from
``axi_awready``.

The post-route round found setup +8.9 ps, hold +5.1 ps and 52 slew misses on
the routed top, added or changed 214 cells (213 hold buffers) and left setup
+21.0 ps and hold +15.0 ps before extraction; the sign-off's extraction read
setup +6.6 ps on the ``axi_awready`` input. The setup margin of the closing
build (+20.6 ps) was not kept: the rebuilt top placed that input's logic
differently, and this run did not work on it.

Views against flat timing
-------------------------

From the flat-timing run above, on the rebuilt top and its own slice views
(largest differences over the eight slices, better / worse on the views):

.. code-block:: text

   flat_sta: worst slack across the slice ports between registers, views against flat (ps; the views may read hold at most 5.0 ps better)
   flat_sta:   mode      corner side    check    flat   views              views better by               views worse by
   flat_sta:   func_on   slow   inputs  setup   285.0   288.0           3.1 at u_slice_2             0.0 at -
   flat_sta:   func_on   slow   inputs  hold    153.8   152.5           0.0 at -                     1.9 at u_slice_4
   flat_sta:   func_on   slow   outputs setup   506.9   530.1          23.3 at u_slice_7             0.0 at -
   flat_sta:   func_on   slow   outputs hold     34.5    38.2           4.5 at u_slice_3             0.0 at -
   flat_sta:   func_on   fast   inputs  setup   577.7   579.8           3.0 at u_slice_0             0.0 at -
   flat_sta:   func_on   fast   inputs  hold     43.5    42.0           0.0 at -                     2.2 at u_slice_0
   flat_sta:   func_on   fast   outputs setup   747.9   756.1          13.9 at u_slice_7             0.0 at -
   flat_sta:   func_on   fast   outputs hold     12.9    16.4           3.5 at u_slice_1             0.0 at -
   flat_sta:   func_off  slow   inputs  setup   285.0   288.0           3.1 at u_slice_2             0.0 at -
   flat_sta:   func_off  slow   inputs  hold    153.8   152.5           0.0 at -                     1.9 at u_slice_4
   flat_sta:   func_off  slow   outputs setup       -       -   no timed path
   flat_sta:   func_off  slow   outputs hold        -       -   no timed path
   flat_sta:   func_off  fast   inputs  setup   577.7   579.8           3.0 at u_slice_0             0.0 at -
   flat_sta:   func_off  fast   inputs  hold     43.5    42.0           0.0 at -                     2.2 at u_slice_0
   flat_sta:   func_off  fast   outputs setup       -       -   no timed path
   flat_sta:   func_off  fast   outputs hold        -       -   no timed path
   flat_sta:   shift     slow   inputs  setup  9109.0  9112.0           3.1 at u_slice_2             0.0 at -
   flat_sta:   shift     slow   inputs  hold    153.8   152.5           0.0 at -                     1.9 at u_slice_4
   flat_sta:   shift     slow   outputs setup  9330.9  9322.9           0.0 at -                     8.0 at u_slice_3
   flat_sta:   shift     slow   outputs hold     34.5    38.2           4.5 at u_slice_3             0.0 at -
   flat_sta:   shift     fast   inputs  setup  9401.7  9403.8           3.0 at u_slice_0             0.0 at -
   flat_sta:   shift     fast   inputs  hold     43.5    42.0           0.0 at -                     2.2 at u_slice_0
   flat_sta:   shift     fast   outputs setup  9571.9  9569.5           0.0 at -                     4.9 at u_slice_7
   flat_sta:   shift     fast   outputs hold     12.9    16.4           3.5 at u_slice_1             0.0 at -

Hold across the slice ports agrees within 4.5 ps, with the views never more
than that better; the slice outputs' hold, 6.8 ps better on the closing
build's top behind a ``BUFx2``, reads 4.5 ps better behind the ``BUFx4``.
Setup at the slice outputs reads better on the views by the spread between
the slowest and the fastest path, as designed (record of the measured
views).

Not done
--------

``signoff run --release`` did not run on this build; release 1.0 stays at
``626d2b1``. The run's own hand-off was collected at ``717e040``. At
``25d37b4`` the setup views (``flow/scripts/setup_view.py``, the slowest
arcs only) were written from this run's views by the script run alone, as
the views' sessions now do, and ``python3 scripts/handoff.py`` collected the
hand-off again on the same build with them and the tables of measured arcs
(``HANDOFF DONE: pbw_slice, pbw_top in build/handoff``, 27 files listed for
the top). ``make handoff`` was not used for that, because its prerequisites
would have written the slice views again and run both sign-offs anew.

Figures of the top's own views: the spread between the slowest and the
fastest clock-to-output path, at loads up to 11.5 fF, reaches 227 ps at SS
and 136 ps at FF at the ``axi_awaddr`` bits, which come from several
registers; at the slice's outputs it reaches 33 ps at SS and 18 ps at FF.
