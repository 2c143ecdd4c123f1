Well taps of the merged top
===========================

The whole sign-off run of the second routed top failed the item
``pbw_top:lvs:wells`` with 3,784 n-wells that reach no tap. The merged GDS is
correct. Every one of its 4,238 n-wells holds a tap, and the item misses the
slices' taps because the slice and the top are tapped with different
threshold flavours of the kit's tap cell. The orientation of the upper slices
plays no part.

Taps in the two levels
----------------------

The slice's flow names LVT as its first flavour (``ASAP7_USE_VT = LVT RVT SLVT``),
so ORFS taps its 368 rows
(2.16 to 101.52 um) with ``TAPCELL_ASAP7_75t_L``, 2,420 taps and end caps in
all. The top names RVT first, and its 92 spine rows (104.76 to 129.60 um, the
full die width) hold 983 ``TAPCELL_ASAP7_75t_R``. In the kit's GDS the two
cells draw the same well, active and implant shapes, and the LVT cell adds
only its threshold layer (98/0). The merged GDS holds 46 n-wells in the spine
and 524 in each slice.

What was run
------------

Each run took only the lvs check, on 2 threads. The variants are copies of
the final GDS edited with KLayout and of the final database edited with
OpenROAD, read through a copy of ``signoff/pbw_top.toml`` whose ``[files]``
point at them. Runs and copies are in ``build/wells``, which is not kept.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - lvs
   * - ``run_0``
     - the routed top as built (``signoff run signoff/pbw_top.toml --only lvs -j 2``)
     - wells fails, 3,784, the other six items pass
   * - ``run_1``
     - upper slices turned to R0 in the GDS only
     - stops at ``gds/cells``, since the database still has them in MX
   * - ``run_2``
     - upper slices turned to R0 at the same lower-left corners, in the GDS and the database
     - wells fails, 3,784
   * - ``run_3``
     - the top's 983 taps swapped to ``TAPCELL_ASAP7_75t_L``, in the GDS and the database
     - all seven items pass

Orientation
-----------

Turning the upper slices upright leaves the item as it was. Only the printed
places move with the mirrored geometry:

.. code-block:: text

   run_0  fail wells: 3784 n-wells reach no tap (fill every row): 311.985,174.69 um, 421.713,174.69 um, 261.9,174.69 um, ...
   run_2  fail wells: 3784 n-wells reach no tap (fill every row): 281.097,174.69 um, 359.937,174.69 um, 421.713,174.69 um, ...

The opens and the short that ``run_2`` also reports are expected, because the
top's wiring no longer meets the moved slice pins. A scratch count in KLayout
by the item's rule gives the same 3,784 wells and the same first five places,
1,892 in the lower row of slices and 1,892 in the upper row. The item prints
five places, and these happen to lie in the upper row, which is where the
earlier reading of a mirrored block came from.

Layout at the slice boundary
----------------------------

.. list-table::
   :header-rows: 1

   * - question
     - finding
   * - top rows, taps and end caps
     - all inside the spine, 1.08 um clear of each row of slices (``MACRO_ROWS_HALO_Y`` rounded up to the row grid)
   * - top n-wells
     - 46, between 104.895 and 129.465 um. None touches a slice outline, and the nearest slice n-well is 3.51 um away.
   * - well polarity at the boundary
     - The top's first row (N) and last row (FS) turn their p half to the slices. The slice's last row (FS at 101.25 um) has its n-well in its lower half, so its p half faces the spine in R0 and in MX alike.
   * - slice LEF
     - ``FOREIGN pbw_slice 0 0``, no ``ORIGIN``, ``SIZE 103.68 BY 103.68``
   * - slice GDS
     - outline (0, 0) to (103.68, 103.68) on layer 235/0, n-wells from 2.16 to 101.52 um in x and 2.295 to 101.385 um in y
   * - placements
     - The DEF has ``u_slice_0`` to ``u_slice_3`` FIXED at (x, 0) N and ``u_slice_4`` to ``u_slice_7`` at (x, 130.68) FS. The GDS places them in R0 at (x, 0) and mirrored about x at (x, 234.36), which gives the same outlines (x = 4.752, 114.48, 224.208 and 333.936 um).

No well of the top can merge with a well of a slice, and the merged GDS puts
every slice where the database does, as the passing ``gds/cells`` item also
shows.

The first printed place, 311.985, 174.69 um, lies in ``u_slice_6`` at slice
coordinates (87.777, 59.67), on the boundary between two rows. The n-well
there runs from 307.962 to 316.008 um and is 0.27 um tall. It ends in a pair
of ``TAPCELL_ASAP7_75t_L`` at each end (x = 307.962 and 315.9 um), one in each
of the two rows that share it, so it is tapped four times.

Cause
-----

The sign-off's layout export lists only the masters that the top places, and
the well item takes its taps from the masters of class CORE WELLTAP on that
list. The top's list has the RVT tap and the slice as a block:

.. code-block:: text

   MASTER pbw_slice BLOCK 8 10749.5424
   MASTER TAPCELL_ASAP7_75t_R CORE_WELLTAP 983 0.02916

The slice's own list has its LVT tap, which is why the slice passes alone:

.. code-block:: text

   MASTER TAPCELL_ASAP7_75t_L CORE_WELLTAP 2420 0.02916

In the merged GDS none of the slices' 19,360 taps counts, and every slice
well that touches a cell of a master that the top also places is reported
(473 of the 524 in each slice). This is a fault of the sign-off (version
1.6d) with a hardened block whose tap master the top does not place. The
layout needs no change, and ``run_3`` shows that the item passes once the
top places the slice's tap master.

Change
------

The top now taps the spine with ``TAPCELL_ASAP7_75t_L``, the slice's tap cell
(``TAP_CELL_NAME`` in the top's flow settings). The platform sets the name
with ``?=``, so the design's value holds. A tap has no transistor, so the
SLVT share and the power do not change.

In the next routed top (``top_route_third``, sign-off run of
``top_eco_first``) the item passed, and the
pending row was removed. A small script that counted wells without a tap in
the flattened GDS served the diagnosis above. It was not kept, because the
sign-off now judges the item on this layout.
