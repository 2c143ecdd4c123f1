Slice global route: judging the register file arrangement
==========================================================

The eight register files stand in two groups of two columns, each column two
macros high with a 10 um pin channel on its left (bin-state files at the bottom
left, tail files at the bottom right, 25.9 um between the groups). One row of
eight needs 8 x (8.36 + 8.6) = 136 um of width, so it does not fit the 99.36 um
core. The two-row arrangement was judged by a global route of the first placed
slice on M2 to M6, with every layer derated by 0.5, twice the platform's 0.25::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              146163         68604           46.94%             0 /  0 /  0
   M3              196706        119808           60.91%             0 /  0 /  0
   M4              152792         52175           34.15%             0 /  0 /  0
   M5              161573         57043           35.30%             0 /  0 /  0
   M6              116165         25233           21.72%             0 /  0 /  0
   Total           773399        322863           41.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 237344 um

The route closed without overflow after extra iterations, and M3, which carries
the upright part of the pin escapes, is the busiest layer at 61%. The
arrangement stays. The route was not run at the platform's own derate, and no
detailed route was tried.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow (0.5 derate)
     - 0
   * - busiest layer
     - M3, 61%
   * - wire length (um)
     - 237,344
