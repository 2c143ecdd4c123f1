Top placement: global placement diverged
=========================================

This was the first run of ``pbw_top`` through placement on the slice's own views
(103.68 um square, all signal pins on the spine edge in M5). The clamps were placed
and fixed in the three spine rows beside each slice before global placement, and the
platform's adder map was left out of synthesis.

Global placement stopped after eleven minutes:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        4070 |   0.2912 |  2.859689e+05 |   -0.53% |  1.95e-06 |
        4080 |   0.3570 |  3.238437e+05 |  +13.24% |  2.86e-06 |
        4110 |   0.7204 |  1.028361e+06 | +112.89% |  8.63e-06 |
   [INFO GPL-1012] Total routability artificial inflation: 930.64 (+34.96%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Cause
-----

The placer's congestion estimate covers the whole die. Over the slices it finds only
M7, and the spine's nets to the slice pins have bounding boxes along both spine edges,
so its routability loop saw up to a third of its tiles overflowed. It inflated the
spine's cells by 35% in 13 rounds without lowering the congestion it measured (from
1.039 at best to 1.049), and the Nesterov steps that followed diverged once the
overflow had come down to 0.29. The earlier placement of the same floorplan had
diverged in the same phase too, and survived only by reverting to an iteration at an
overflow of 0.195.

Fix
---

``GPL_ROUTABILITY_DRIVEN = 0``. Congestion is judged at global route instead, where
the router's own capacities count the slices' obstructions. The next run placed in
415 iterations and 102 s, and global route of that placement had no overflow (see
the record of the placement on the slice views).

.. list-table::
   :header-rows: 1

   * - figure
     - routability driven
     - timing driven only
   * - global placement
     - GPL-0305 after 11 min
     - converged at iteration 415, 102 s
   * - cell inflation
     - +35% routability, +9% timing
     - +8% timing
   * - final overflow
     - 0.29 before divergence
     - 0.10
