Slice placement: cells stranded in the pin channels
====================================================

Each register file column has a 10 um pin channel on its left, held at 40% by a
partial placement blockage so that global placement keeps room for the routes
out of the M4 pins. Detailed placement then failed::

   [INFO DPL-0034] Detailed placement failed on the following 342 instances:
   [INFO DPL-0035]  u_tail_ram.u_bank_2_413
   [ERROR DPL-0036] Detailed placement failed.

The failing cells were the write-mask tie cells of each register file (64 a
macro), repair buffers and a few port registers, all left inside the channels by
global placement. The detailed placer takes a partial blockage as a full one, so
these cells found no site.

The channels are now made soft in the hook ahead of detailed placement. Global
placement still sees them at 40%, and the legalizer may use them.

The same run showed that the second column of each group stood 9.78 um from the
first, because both columns were snapped from unsnapped offsets. The floorplan
check caught it, and the columns are now laid out from the core edges, each from
the snapped edge of the previous one.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells not legalized
     - 342
     - 0
   * - setup WNS after repair (ps)
     - +77 (global placement)
     - +55 (detailed placement)
   * - narrowest pin channel (um)
     - 9.78
     - 10.00
