Slice placement: repair cells without supplies
===============================================

The supply check after detailed placement, which holds every cell's VDD and VSS
pins to the grid, stopped the run::

   supply check: place2594/VDD is unconnected
   supply check: place2594/VSS is unconnected
   Error: detail_place.tcl, 42 supply check: 2534 faults

The power grid's global connection runs once, in the floorplan. The buffers and
resized cells that timing repair adds after it have no supply nets. The
placement hook now runs ``global_connect`` before the check, which then passes::

   [INFO PSM-0040] All shapes on net VSS are connected.
   supply check: every supply pin reaches the grid

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - unconnected supply pins
     - 2,534
     - 0
