Slice views against flat timing: measured arcs
==============================================

The closing build (``clean_signoff``) passed sign-off with the top timed on
the slice's Liberty views, and flat timing passed too, but on the same
slice-port paths the two disagreed: hold into ``u_arbiter.index_q`` read
+19.2 ps on the views and +10.1 ps flat at FF, and the record of
``top_route_third`` put the 9 ps on the slice's clock pin. This run found
the causes one by one on the closing build's databases (the slice's and the
top's post-route rounds), wrote the views again after each fix, and timed
the top on them against flat timing. Each comparison below ran the views
and flat sessions of ``scripts/flat_sta/run_flat_sta.py`` on the same top
netlist and parasitics. The top was not rebuilt for them; the closing run
of this session rebuilt it on the final views (record ``clean_signoff_second``).

Causes
------

.. list-table::
   :header-rows: 1

   * - cause
     - seen as
     - change
   * - A port load lowered with ``set_load`` after the port's net had been
       timed was not taken by OpenSTA: the reduced parasitics kept the load
       of the first timing (the SDC's 10 fF). The views' fast arcs were
       measured after that first timing.
     - the fast arc of ``blk_req_index[2]`` at FF read 166.5 ps at 1.44,
       2.88 and 5.76 fF; a fresh session read 155.5, 157.6 and 161.3 ps.
       ``write_timing_model``'s own arcs showed the same fault, 178.4 ps
       where a fresh session read 165.9 ps, and up to 16 ps early at 92 fF
       where its load sweep kept older reductions.
     - the parasitics are read again after each ``set_load``; every arc must
       grow with the load; two sessions a corner set the first and the last
       table entry before their first timing update and compare the tables
       with their own figures within 0.5 ps
   * - ``write_timing_model`` writes scalar setup and hold arcs and
       clock-to-output tables indexed by load alone, all from an ideal edge
       at the clock pin, and leaves out the wire from an output's driver to
       its pin.
     - the top's tree brings 27 ps of slew to a slice clock pin at FF and
       54 ps at SS, and its longest port wires several hundred ps; setup
       across the slice inputs read up to 88 ps better on the views; the
       top's ring outputs, at the end of long wires, read 247 ps early at
       92 fF in the top's own view
     - setup and hold arcs are tables over the clock pin's slew (10 to
       100 ps) and the input's slew (5 to 400 ps); clock-to-output arcs are
       tables over the clock pin's slew and the load; all are measured in
       the views' session (``flow/scripts/view_arcs.tcl``) and put in place
       of the model's (``flow/scripts/merge_view.py``)
   * - The model's constraints leave out the slice's own derates; the top
       derates the slice's delays, not its checks.
     - setup across the slice inputs still read up to 25 ps better on the
       views at SS, hold up to 8 ps
     - setup and hold constraints are measured with the slice's derates
       (late data and early clock for setup, the reverse for hold)
   * - A driving cell on the data inputs entered the model's checks.
     - 2.5 ps less hold on every input at FF with a ``BUFx2``
     - the SDCs drive no input in the views' sessions
   * - Paths from the top's own ports into a slice are timed against the
       SDC's reference register for port delays, which flat timing found
       inside a slice and the views cannot.
     - ``scan_in[0]`` into ``u_slice_0`` started 12.7 ps earlier on the
       views
     - the comparison counts register-to-register paths only
   * - The slice's clock pin and its 8.5 fF of wire are one lumped load on
       the top's cell at the pin, where flat timing sees the wire's
       resistance.
     - the ``BUFx2`` at the pin read 3.9 ps slower on the views at FF and
       4.5 ps at SS, so hold at the slice outputs read that much better
     - the top's tree hook drives each slice pin from a ``BUFx4``
       (``SLICE_CLOCK_PIN_CELL``), which halves the driver's resistance: in
       the closing run hold at the slice outputs read 4.5 ps (SS) and
       3.5 ps (FF) better on the views
   * - One arc holds one table, and OpenSTA takes a conditional arc whose
       condition holds in place of the plain one. OpenSTA draws the slowest
       and the fastest path of the same output from the pins' maximum and
       minimum capacitances, 10 to 18 ps apart at FF and up to 33 ps at SS.
     - with only the slowest arc, hold at the slice outputs read 14 ps
       better on the views at FF and 23 ps at SS
     - the fastest arc stands under ``when : "!scan_en"``: the functional
       modes, which hold ``scan_en`` low, time hold and setup at the slice
       outputs on it, so hold matches and setup reads better by the spread;
       in shift, where ``scan_en`` is free, both arcs count

Comparison on the closing build
-------------------------------

Worst slack on the register-to-register paths across each side of each
slice's ports, ``func_on``, the largest differences over the eight slices
(better / worse on the views, ps), from ``run_flat_sta.py`` on the closing
build's top: with the closing build's own views, and with views of this
run's method (tables over the slews, constraints with the slice's derates,
the fastest arc under ``!scan_en``), both written from the closing build's
slice.

.. list-table::
   :header-rows: 1

   * - corner, side, check
     - closing views
     - measured views
     - flat slack (worst)
   * - SS inputs setup
     - 76.4 / 0.0
     - 5.0 / 0.0
     - 298.2
   * - SS inputs hold
     - 26.0 / 1.9
     - 0.0 / 2.8
     - 139.8
   * - SS outputs setup
     - 3.9 / 9.1
     - 22.5 / 0.0
     - 482.1
   * - SS outputs hold
     - 11.8 / 0.0
     - 6.8 / 0.0
     - 40.5
   * - FF inputs setup
     - 82.5 / 0.0
     - 3.4 / 0.0
     - 583.1
   * - FF inputs hold
     - 12.9 / 0.5
     - 0.0 / 2.7
     - 35.0
   * - FF outputs setup
     - 3.8 / 5.7
     - 13.3 / 0.0
     - 724.6
   * - FF outputs hold
     - 9.3 / 0.0
     - 4.3 / 0.0
     - 10.1

``shift`` gave the same hold figures; its output setup read 9.8 ps worse on
the measured views at SS, since both arcs count there. On the way, views
with fresh loads alone left the inputs' setup 88 ps better, tables over the
slews alone 25 ps, and the slowest arc alone made the outputs' hold 14 ps
(FF) and 23 ps (SS) better. The outputs' setup stays better on the views by
the spread between the slowest and the fastest path, by design, on paths
with more than 480 ps of slack; flat timing judges setup. The outputs' hold
at SS stays 6.8 ps better, 4.5 ps of it at the pin's driver, which the
closing run's ``BUFx4`` is to reduce. On the rebuilt top of that run
(``clean_signoff_second``) hold across the slice ports agrees within
4.5 ps at SS and 3.5 ps at FF, and ``make flat-sta`` passes.

Checks seen to fail
-------------------

* The growth of every arc with the load, on a copy that measured without
  reading the parasitics again and after the first timing update:
  ``634 arcs do not grow with the load, so a port load was not taken``.
* The fresh-session comparison, on tables measured without reading the
  parasitics again: ``612 of 612 arrivals at 92.16 fF differ from a fresh
  session`` (``blk_data[0]`` 278.16 ps in the table, 287.66 ps fresh).
* The views-against-flat comparison in ``run_flat_sta.py``, on the closing
  build's own views: ``FAIL: func_on slow u_slice_0 inputs hold: views
  167.8, flat 146.3; ...``, hold at the inputs up to 26 ps and at the
  outputs up to 12 ps better on the views, over the 5 ps that it allows.

The first two ran with an earlier form of the table script (one load
index, fastest arcs only); the checks are the same code in
``flow/scripts/view_arcs.tcl``.

Not checked
-----------

The top's own hand-off views use the same method; they are compared with
no flat timing, since no level above exists here. A port of the top that
meets two clocks (``rst_n``) or that is timed for one check only in the
functional mode (``scan_out``) keeps ``write_timing_model``'s own arcs.
