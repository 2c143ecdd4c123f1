Slice routes four to six: slew, a repair round after routing, and lost patches
=============================================================================

Fourth route
------------

``SLEW_MARGIN = 20`` gave a layout identical to the third route's (the same
database checksum): the 104-load net had passed the placement's estimate even
at 80% of the limit, so the margin changed nothing. A repair round was then
added after detailed routing. It extracted the routed wires, which showed the
same 44 pins as the sign-off, but the resizer's design repair reads no
extracted parasitics and fell back to wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 1 slew violations.

That run was stopped.

Fifth route
-----------

In the flow's mode the slice's constraints now limit fanout to 32, so the
placement's repair splits every wide net. The repair round after routing
sized up the drivers of nets over the slew limit, repaired hold with the
extracted parasitics (12 buffers) and routed the block again. Its sign-off
passed slack, electrical, clocks, power and the rest, but failed routing and
the GDS trace:

.. code-block:: text

   fail rules/Min_Area/M2: 6886 in .../routing/violations.txt
   fail rules/Corner_Spacing/M3: 1627 in .../routing/violations.txt
   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS

``extract_parasitics`` drops the router's patches from the database, and the
round extracted once more after its detailed route, before the flow wrote the
database. The round now only keeps a copy of the detailed route and reports
with the global route's parasitics. A post-route repair stage that extracts
on a copy of the database is not built.

Sixth route
-----------

The sixth route is the fifth without the repair round (``make slice-final``
from global route). Its figures and sign-off run are in the README and in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - third route
     - fifth route
   * - pins over the slew limit (sign-off)
     - 44
     - 0
   * - setup slack at SS (views' session)
     - +111 ps
     - +125 ps
   * - hold slack at FF (views' session)
     - +11.4 ps
     - +11.8 ps
   * - routing markers in the sign-off
     - 0
     - 10,330 (patches lost)
