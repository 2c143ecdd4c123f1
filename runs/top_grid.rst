Top power grid for the measured slice power
===========================================

The sign-off run of ``top_route_second`` missed the top's share of the static
drop on the switched rail and on ground:

.. code-block:: text

   fail drop/VDD_PB: 4.0641 % (at most 1.8), 28.4 mV at u_slice_4 (56.592, 182.703)
   fail drop/VSS: 3.5126 % (at most 1.8), 24.6 mV at u_slice_3 (385.776, 51.273)

That grid was sized for 22 to 28 mW a slice, and each slice draws 59.2 mW in
the sign-off. This run redesigns the grid over the slice rows in
``flow/pbw_top/pdn.tcl``. The bumps, their feed points and the spine's M7
are unchanged.

Sheet model
-----------

Each rail has 18 bumps over the slice rows, on a 50 um checkerboard with
``VSS``, so one bump serves about 5,100 um2 (a disc of radius 40 um). The
eight slices draw 677 mA from ``VDD_PB``, which is 37.6 mA a bump. The
effective sheet resistance of one net on one layer is the layer's 0.401
ohm/sq times the strap pitch of that net over the strap width.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - old grid, ohm/sq
     - new grid, ohm/sq
   * - M9
     - vertical
     - 2.01 (2.0 um every 10 um)
     - 1.25 (2.0 um every 6.25 um)
   * - M8
     - horizontal
     - 2.01 (2.0 um every 10 um)
     - 1.27 (1.7 um every 5.4 um)
   * - M7 over the slices
     - vertical
     - 3.98 (0.544 um every 5.4 um)
     - 0.91 (0.544 um every 1.232 um)
   * - M7 and M9 together
     - vertical
     - 1.33
     - 0.53
   * - geometric mean
     -
     - 1.64
     - 0.82

A bump that feeds a disc of radius R = 40 um through a pad of radius
r0 = 8 um drops I Rs (ln(R / r0) - 1/2) / (2π), which is 0.178
times I Rs. With I = 37.6 mA the model gives 10.9 mV (1.56%) for the old grid and
5.5 mV (0.78%) for the new one. The solver measured 28.4 mV and 10.9 mV.

The model misses the most important term. The drop analysis draws a slice's
whole current from the middle of its 19 M6 pins of each net, 51.84 um from
the slice's left edge, so every slice is a line sink and not a sheet load.
Its 84.6 mA must reach that line horizontally, and M8 is the only horizontal
layer of the top. M8 is already close to the kit's limits (2.0 um width,
1.0 um spacing between long straps), so the horizontal path sets the floor
near 1.5%. With M8 made ideal in the same analysis, ``VDD_PB`` drops only
2.6 mV.

Candidates
----------

Each candidate was built in an OpenROAD session on the floorplan with its taps
(``2_3_floorplan_tapcell.odb``) with ``pdn.tcl``, ``pdngen`` and
``power_join.tcl``. ``scripts/bump_sources.tcl`` then wrote the feed points
from that database. One session a net ran ``analyze_power_grid`` as the
sign-off's ``ir`` check does: the kit's resistances (M7 to M9 0.401 ohm/sq,
V6 and V7 8.2 ohm and V8 6.3 ohm a cut), 59.242 mW on each slice, the feed
points as the only pins (squares as wide as their strap), and the worst
load's voltage. The floorplan has no spine logic, so the spine's 8.1 mW
(481.7 mW in all, less 8 x 59.2 mW) was spread over its 983 tap cells. This
reproduces the sign-off's old figures for ``VDD_PB`` (28.45 mV) and ``VSS``
(24.60 mV) exactly, and reads ``VDD`` 0.1% high because the taps load the
spine's ends more than its cells do.

.. list-table::
   :header-rows: 1

   * - candidate
     - ``VDD_PB``
     - ``VSS``
     - ``VDD``
     - V6 / V7 / V8 cuts, ``VDD_PB`` and ``VSS``
   * - old grid
     - 4.06% at ``u_slice_4``
     - 3.51% at ``u_slice_3``
     - 0.63%
     - 0.16 / 0.60 / 0.57 million
   * - M8 and M9 at the width and spacing limits, M7 every 2.7 um
     - 1.90% at ``u_slice_7``
     - 1.87% at ``u_slice_4``
     - 0.62%
     - 0.32 / 1.96 / 1.50 million
   * - as above with M7 every 1.232 um, ``VDD_PB`` strap on the slice's middle
     - 1.63% at ``u_slice_4``
     - 1.80% at ``u_slice_4``
     - 0.62%
     - 0.69 / 4.22 / 1.50 million
   * - as above, ``VSS`` strap on the slice's middle
     - 1.78% at ``u_slice_7``
     - 1.65% at ``u_slice_4``
     - 0.62%
     - 0.69 / 4.19 / 1.50 million
   * - M7 straps of both nets 0.308 um beside the middle, M8 every 6.25 um
     - 1.60% at ``u_slice_3``
     - 1.70% at ``u_slice_0``
     - 0.55%
     - 0.69 / 3.86 / 1.39 million
   * - as above, M8 1.7 um every 5.4 um (chosen)
     - 1.56% at ``u_slice_3``
     - 1.64% at ``u_slice_4``
     - 0.62%
     - 0.69 / 3.84 / 1.44 million

Every candidate leaves 5,744 of the 6,912 M7 tracks over the spine free, as
the old grid did. The old grid had 1.33 million cuts on V6 to V8 of both
rails, and the chosen one has 5.97 million.

Three other trials changed little. M9 every 6.0 um (more metal, but a phase
to the bumps that changes from column to column) read 1.76% and 1.71%. M8
placed so that the feed points of one net lie on its own M8 straps helped
that net by 0.03% and cost the other 0.1%. On a grid whose M8 favoured
``VDD_PB`` in this way, eight feed points on each strap under the pad in
place of three improved ``VDD_PB`` by 0.02% and ``VSS`` by 0.23%. The feed
points were left as they are, because they model the bump and not the grid.

.. list-table:: Share of the chosen grid's ``VDD_PB`` drop, one layer made ideal at a time
   :header-rows: 1

   * - ideal layer
     - ``VDD_PB``
   * - none
     - 10.94 mV
   * - M8
     - 2.58 mV
   * - M9
     - 5.40 mV
   * - M7
     - 6.25 mV
   * - V7
     - 7.97 mV
   * - V8
     - 9.34 mV
   * - V6
     - 10.26 mV

Chosen grid
-----------

.. code-block:: text

   No VDD strap on M9 shares a column with VDD_PB
   Joined VSS across the spine on 70 M9 columns
   Joined VDD_PB across the spine on 70 M9 columns
   supply check: every supply pin reaches the grid
   bump sources: VDD has 5 bumps and 15 feed points
   bump sources: VDD_PB has 18 bumps and 162 feed points
   bump sources: VSS has 22 bumps and 186 feed points
   ir trial: VDD_PB drop 10.94 mV 1.56% at u_slice_3 (385.7760, 51.6570)
   ir trial: VSS drop 11.49 mV 1.64% at u_slice_4 (56.5920, 183.0870)
   ir trial: VDD drop 4.34 mV 0.62% at PHY_EDGE_ROW_479_Right_91 (442.3140, 129.3300)

The slice rows carry M9 straps 2.0 um wide every 6.25 um and M8 straps 1.7 um
wide every 5.4 um for each rail. M7 alternates ``VDD_PB`` and ``VSS`` straps
of 0.544 um every 0.616 um over the slices. Each rail has 12,312 crossings
of a slice's M6 pin with an M7 strap of its own net, and every one has a via. The
spine keeps its M7. Its M8 has 2.0 um straps every 6 um for each rail, and
its M9 puts ``VSS`` and ``VDD`` in alternate ``VSS`` columns of the slice
rows, every 12.5 um each. The ``VDD_PB`` columns stay free of spine straps
and are bridged across the spine. ``power_join.tcl`` now stops with FLW-0904
if a ``VDD`` strap shares a column with ``VDD_PB``. With the spine's M9
moved onto the ``VDD_PB`` columns it reports:

.. code-block:: text

   [ERROR FLW-0904] 35 VDD straps on M9 share a column with VDD_PB.

Both rails pass the 1.8% share with about 0.2% to spare. They miss the aim
of 1.2%, which the layer stack cannot reach under the sign-off's line-sink
model of a slice.

DRC of the grid
---------------

The kit's KLayout deck ran on the grid alone. The chosen grid's supply nets and
the slices were written from the trial database as DEF, streamed by KLayout's
LEF/DEF reader with the flow's technology LEF, layer map and the slice's LEF,
and cut down to M6 to M9 and V6 to V8:

.. code-block:: text

   klayout -b -r $PLATFORM_DIR/drc/asap7.lydrc -rd in_gds=grid_upper.gds -rd report_file=grid_upper_drc.lyrdb
   Total elapsed: 365.800s  Memory: 854.00M

.. list-table::
   :header-rows: 1

   * - rule
     - chosen grid, this method
     - old grid, this method
     - old grid, sign-off of ``top_route_second``
   * - V7.M8.AUX.2
     - 258
     - 470
     - 97,723
   * - V6.M7.AUX.2
     - 44
     - 28
     - 17,940
   * - M9.S.8
     - 0
     - 87
     - 183
   * - any other rule of M7 to M9 or V6 to V8
     - 0
     - 0
     - 0

The deck works on the hierarchy here, so these counts are markers in the via
cells and not in every placed via, while the sign-off counts them flat. Both
AUX.2 classes come from PDN's via arrays and were already in the sign-off's
accepted run. The same method on the old grid finds the 0.5 um M9 gaps that
break the 1.0 um spacing of M9.S.8, and the chosen grid has none. The deck
asks for 8 threads, so it ran under ``taskset`` on 3 cores.

Not checked
-----------

- The figures come from the floorplan and not from the routed top. The spine's
  own cells, its routing and the sign-off's run will move them a little.
- DRC ran only on the grid's layers M6 to M9 and V6 to V8, with the slice's
  M6 pins taken from its LEF. The lower layers of the spine's grid are unchanged
  and were not run, and the slice's own layout was not merged.
- The router's own checker and the sign-off's ``routing`` and ``drc`` items
  have not run on this grid.
- Current density is not judged. The kit has no DC current limits.
- The committed feed points (``signoff/pbw_top.bumps.toml``) still name the old
  strap centres, so ``make top-bumps`` must write them again from the new
  floorplan before the next sign-off run. The trial's table came from the same
  script on a database with the same straps.
