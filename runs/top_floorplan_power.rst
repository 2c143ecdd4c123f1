Top floorplan and power grid
============================

The first floorplans of ``pbw_top`` were built with the spine RTL and a slice
abstract of the estimated size (103.68 um square, all signal pins on its top edge
in M5, power pins on M6). The abstract is an estimate until the slice's own views
exist, so these runs decided the scripts, not the timing.

Channel repair in the spine grid
--------------------------------

The first grid stopped in PDN:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (102.0600, 95.5710) - (104.0040, 97.2090) on M2 for nets: VSS
   [WARNING PDN-0178] Remaining channel (0.0000, 95.0310) - (408.1600, 130.1490) on M8 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M2 channels sat above the slice channels, at the spine's top and bottom rows.
The tap cell command cut the rows within its default halo of the slices, which left
row pieces about 2 um long above each channel with rails that no M7 strap crossed.
The rows outside the spine are removed by the tap script itself, so ``tapcell`` now
runs with a zero halo. The M8 channel came from the spine's M9, which was written as
two strap commands of one net each. PDN placed only one of them, so VSS on M8 had
nothing above it. One command with both nets fixed it.

The ground and the switched rail in two pieces
----------------------------------------------

With the grid built, the supply check failed on the switched rail:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_slice_4/VDD at location (56.592um, 184.116um).
   [ERROR PSM-0069] Check connectivity failed on VDD_PB.

PDN trims each grid at its own region, so ``VDD_PB`` of the upper row, ``VDD_PB``
of the lower row and the two halves of ``VSS`` would meet only through the bumps.
Both grids now keep ``VSS`` and ``VDD_PB`` on common M9 columns, which the spine's
``VDD`` columns avoid, and ``flow/pbw_top/power_join.tcl`` bridges each column
across the spine. A bridge is only drawn where it touches no strap of another net.

.. code-block:: text

   Joined VSS across the spine on 88 M9 columns
   Joined VDD_PB across the spine on 44 M9 columns
   supply check: every supply pin reaches the grid

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - first grid
     - PDN-0179, 6 M2 channels and 1 M8 channel
   * - zero tap halo, one M9 command
     - grid built, PSM-0069 on ``VDD_PB``
   * - M9 bridges
     - all supplies connected, floorplan done

Not checked here: the grid's DRC (the via cut pitches follow the kit's known rules
but no deck ran) and static IR drop, which needs the bump sources in the sign-off
configuration and the slice's own power.
