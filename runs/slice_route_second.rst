Slice routes two and three: port buffer, strap pitch and drop
=============================================================

Both runs took the slice from synthesis to GDS with ``make slice-final`` and
wrote its views with ``make slice-views``, on 8 threads, in about 25 minutes
each. ``signoff run signoff/pbw_slice.toml -j 4`` judged them.

Second route
------------

Two changes from the first route:

* The scan stitch adds a ``BUFx2`` beside ``scan_out`` where the flow had left
  the tied output without a port buffer. The electrical check had found the
  last scan flop driving the port directly.
* The core grid's M5 straps stand 2.7 um apart instead of 5.4 um. The first
  route's drop (0.86% on VDD) sat at clock buffers along the thin M1 and M2
  rails between straps.

The port buffer cleared the electrical miss, and the drop on the rails fell
below the register files' own. The worst pins are now the 64x64 register
files, which draw 6.2 mW each in their Liberty view (the 128x64 files 6.7 mW,
51 mW of the 59 mW in all)::

   u_state_ram.u_bank_2,VSS,M1,35.2840,16.0800,0.004252
   u_state_ram.u_bank_0,VSS,M1,16.7080,16.0800,0.004252
   u_state_ram.u_bank_1,VDD,M1,16.7080,44.1600,0.695983

Their supply stripes are M4 bars 0.096 um tall every 1.536 um, and the M5
straps of the register file grid crossed them every 2.7 um with single-cut
vias, so most of the drop lay in those vias and along the 0.12 um straps.

Third route
-----------

The register file grid's M5 straps were set 1.35 um apart, which doubles the
vias into each file and the straps that carry its current to M6. The drop
passed with margin. The electrical check then failed on slew:

.. code-block:: text

   fail slew/func/SS: 44 pins over; worst _26959_/A2 0.3595 ns (at most 0.32)

All 44 pins hang on one net, ``net2545``, a ``BUFx10`` with 104 loads that
the placement's repair had added. Its estimated slew had been inside the
limit, and the extracted one was 12% over. The fourth route repairs slew to
80% of the limit (``SLEW_MARGIN = 20``).

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
     - third route
   * - drop on VDD (sign-off)
     - 0.86%
     - 0.57%
     - 0.40% (2.83 mV)
   * - drop on VSS (sign-off)
     - 0.64%
     - 0.61%
     - 0.40% (2.79 mV)
   * - setup slack, SS (views' session)
     - +143 ps
     - +109 ps
     - +111 ps
   * - hold slack, FF (views' session)
     - +5.6 ps
     - +10.1 ps
     - +11.4 ps
   * - detailed route violations
     - 0
     - 0
     - 0
   * - electrical
     - port buffer missing
     - pass
     - 44 pins over the slew limit

The third route's sign-off run was stopped after its drop result, because
the fourth route replaced its layout, so its drc, gatesim and mutants items
did not finish. The second route's run passed every other check (drc, lvs,
routing, slack, equiv, rtl, gatesim, mutants and coverage among them).
The drop rests on the register files' typical-only Liberty power and is an
estimate.
