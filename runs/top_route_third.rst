Third routed top and its post-route round
=========================================

The second routed top (``top_route_second``) failed four sign-off items and
flat timing. This run rebuilt the top from synthesis on the views and GDS of
the slice after its post-route round (``slice_eco_first``), with five
changes, and then ran the top's own post-route round (``top_eco_first``).

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - change
   * - drop on ``VDD_PB`` and ``VSS``
     - the M7 to M9 grid over the slices was sized for 22 to 28 mW a slice,
       and the sign-off counts 59.2 mW
     - dense M7, M8 and M9 over the slice rows (``runs/top_grid.rst``, the
       specification's power chapter)
   * - wells in the merged GDS
     - the sign-off counts as taps only the tap master that the top places;
       the top's RVT taps hid the slices' LVT taps (``runs/top_wells.rst``)
     - the top taps with ``TAPCELL_ASAP7_75t_L``, as the slice does
   * - clock slew at the typical corner
     - leaves of up to 36 sinks over 102 um of the 27 um tall spine
     - ``CTS_CLUSTER_SIZE`` 20 and ``CTS_CLUSTER_DIAMETER`` 30; every slice
       pin driven by a cell beside it
   * - hold across the slice ports
     - the slice's Liberty view carried only the slowest clock-to-output
       path, about 10 ps late at FF, and flat timing lost the slice-side wire
       of every port net (``runs/flat_sta_ports.rst``)
     - the views add the fastest arc; the top balances against the slice's
       port registers; flat timing stitches the port nets
   * - ``scan_en`` untimed
     - both sign-off modes held it by case analysis
     - shift leaves it free with a 2 ns tester budget, and the crossing bound
       between ``clk`` and ``ring_clk`` names registers, so ``scan_en`` into
       the ``ring_clk`` SE pins is timed at 10 ns

Clock tree
----------

.. code-block:: text

   cts: spine mean arrival 521.6 ps, slice insertion 157.9 ps, slice pin target 363.7 ps
   cts: u_slice_0 pin at 370.0 ps against 363.7 ps, 2 delay cells
   cts: u_slice_3 pin at 372.9 ps against 363.7 ps, 3 delay cells
   cts: worst clock slew 55.5 ps at u_slice_3/clk

The first trial of the bounded tree left ``u_slice_0``'s pin driven straight
from its clock gate over the wire from the spine, at 161.7 ps of slew at the
slow corner, so the hook now always puts one delay cell beside the pin. The
slice pins land within 9.4 ps of their target, one BUFx2 step at SS.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - tree, after its repair
     - +42.7 ps
     - -9.2 ps
     - 987 hold endpoints, 50 buffers (RSZ-0064 at the setup margin)
   * - global route, after repair
     - +39.3 ps
     - +15.0 ps
     - 210 hold buffers, no overflow
   * - detailed route
     -
     -
     - 9,975 markers in the first pass, 0 after the sixth, 25 minutes on 8
       threads
   * - final report, extracted
     - +20.1 ps
     - -0.3 ps
     - the flow's timing on the slice views
   * - post-route round, before extraction
     - +28.2 ps
     - +15.0 ps
     - 241 hold endpoints, 157 hold buffers; incremental detailed route clean
       after 13 minutes
   * - post-route round, extracted
     - +21.6 ps
     - +12.2 ps
     - the eco variant's final report

Sign-off
--------

The sign-off run ``build/signoff/pbw_top_eco1`` read the final database of
the eco variant. Its figures against those of ``top_route_second``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_route_second``
     - ``top_eco_first``
   * - setup slack, SS
     - +15.7 ps
     - +20.6 ps
   * - hold slack, FF / TT / SS
     - +2.1 ps
     - +11.1 / +28.6 / +50.0 ps
   * - clock slew at TT
     - 62.7 ps, 4 pins over 60
     - 51.1 ps, none over
   * - wells without a tap
     - 3,784
     - 0
   * - drop ``VDD`` / ``VDD_PB`` / ``VSS``
     - 0.53% / 4.06% / 3.51%
     - 0.63% / 1.56% / 1.64%
   * - power
     - 481.7 mW
     - 482.2 mW
   * - spine instances without taps and fill
     - 21,075
     - 21,051
   * - DRC deck, 258 rules
     - pass
     - pass, 26 minutes

The run failed only where its own configuration was behind: the pending rows
of the closed items (clocks, lvs, ir), the record of the top (no row yet),
``levels`` (it read the slice's run before its record row was written), and
``sdc``:

.. code-block:: text

   fail input_delay/shift: scan_en: [0, 0] ns against the mean clock arrival at SS (max above 0)

Once case analysis no longer held ``scan_en`` in shift, the sign-off judged
its input budget, which was empty. It now has 2 ns like the other scan
inputs. The figures of this run were written to ``runs/signoff.csv`` as the
top's row, and the closing ``make signoff`` from a clean checkout judges them.

Worst paths
-----------

The worst path of each mode, corner and check in the sign-off run
``build/signoff/pbw_top_eco1``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - path
   * - ``func_off``
     - SS
     - setup
     - +20.6 ps
     - ``axi_awready`` to ``u_axi_master.beats_allowed[6]$_SDFF_PN0_``
   * - ``func_off``
     - SS
     - hold
     - +50.0 ps
     - ``u_status_crossing.snapshot[19]$_SDFFE_PN0P_`` to ``u_allocator.base_candidate_q[18]$_SDFF_PN0_``
   * - ``func_off``
     - TT
     - setup
     - +128.8 ps
     - ``axi_awready`` to ``u_axi_master.beats_allowed[6]$_SDFF_PN0_``
   * - ``func_off``
     - TT
     - hold
     - +28.6 ps
     - ``u_config_crossing.u_toggle_sync.stage_1$_DFF_P_`` to ``u_config_crossing.u_toggle_sync.stage_2$_DFF_P_``
   * - ``func_off``
     - FF
     - setup
     - +184.3 ps
     - ``axi_awready`` to ``u_axi_master.beats_allowed[6]$_SDFF_PN0_``
   * - ``func_off``
     - FF
     - hold
     - +11.1 ps
     - ``u_broadcast.bc_valid[0]$_SDFF_PN0_`` to ``u_arbiter.index_q[0][19]$_DFF_P_``
   * - ``func_on``
     - SS
     - setup
     - +20.6 ps
     - ``axi_awready`` to ``u_axi_master.beats_allowed[6]$_SDFF_PN0_``
   * - ``func_on``
     - SS
     - hold
     - +50.0 ps
     - ``u_status_crossing.snapshot[19]$_SDFFE_PN0P_`` to ``u_allocator.base_candidate_q[18]$_SDFF_PN0_``
   * - ``func_on``
     - TT
     - setup
     - +128.8 ps
     - ``axi_awready`` to ``u_axi_master.beats_allowed[6]$_SDFF_PN0_``
   * - ``func_on``
     - TT
     - hold
     - +28.6 ps
     - ``u_config_crossing.u_toggle_sync.stage_1$_DFF_P_`` to ``u_config_crossing.u_toggle_sync.stage_2$_DFF_P_``
   * - ``func_on``
     - FF
     - setup
     - +184.3 ps
     - ``axi_awready`` to ``u_axi_master.beats_allowed[6]$_SDFF_PN0_``
   * - ``func_on``
     - FF
     - hold
     - +11.1 ps
     - ``u_broadcast.bc_valid[0]$_SDFF_PN0_`` to ``u_arbiter.index_q[0][19]$_DFF_P_``
   * - ``shift``
     - SS
     - setup
     - +886.3 ps
     - ``u_config_crossing.committed[70]$_SDFFE_PN0P_`` to ``u_config_crossing.cfg_free_index[14]$_SDFFE_PN0P_``
   * - ``shift``
     - SS
     - hold
     - +50.0 ps
     - ``u_status_crossing.snapshot[19]$_SDFFE_PN0P_`` to ``u_allocator.base_candidate_q[18]$_SDFF_PN0_``
   * - ``shift``
     - TT
     - setup
     - +987.9 ps
     - ``u_config_crossing.committed[70]$_SDFFE_PN0P_`` to ``u_config_crossing.cfg_free_index[14]$_SDFFE_PN0P_``
   * - ``shift``
     - TT
     - hold
     - +28.6 ps
     - ``u_config_crossing.u_toggle_sync.stage_1$_DFF_P_`` to ``u_config_crossing.u_toggle_sync.stage_2$_DFF_P_``
   * - ``shift``
     - FF
     - setup
     - +1041.3 ps
     - ``u_config_crossing.committed[70]$_SDFFE_PN0P_`` to ``u_config_crossing.cfg_free_index[14]$_SDFFE_PN0P_``
   * - ``shift``
     - FF
     - hold
     - +11.1 ps
     - ``u_broadcast.bc_valid[0]$_SDFF_PN0_`` to ``u_arbiter.index_q[0][19]$_DFF_P_``

Own checks on this layout
-------------------------

``scripts/check_top.tcl`` passes at SS and FF (boundary skew 18.7 ps at SS
and 27.4 ps at FF against 58.8 ps, SLVT 11.7%, 215,475 instances without taps
and fill). ``scripts/upf_check.py`` passes on 1,232 slice output bits. Flat
timing on the stitched parasitics passes in all six sessions:

.. code-block:: text

   flat_sta:   mode      corner    setup     hold       TNS port setup port hold unannotated
   flat_sta:   func_on   slow        4.4     37.7       0.0      298.2      40.5           0
   flat_sta:   func_on   fast      167.7     10.1       0.0      583.1      10.1           0
   flat_sta:   func_off  slow        4.4     37.7       0.0      298.2      74.7           0
   flat_sta:   func_off  fast      167.7     11.1       0.0      583.1      16.3           0
   flat_sta:   shift     slow      886.3     37.7       0.0     2137.7      40.5           0
   flat_sta:   shift     fast     1041.3     10.1       0.0     4579.2      10.1           0
   flat_sta: PASS: 6 sessions, no negative slack

Views against flat timing
-------------------------

On the same slice-output paths at FF in ``func_on``, the top's timing on the
slice views and flat timing read:

.. list-table::
   :header-rows: 1

   * - path
     - views, before
     - flat, before
     - views, this run
     - flat, this run
   * - ``u_slice_3/blk_req_index[4]`` into ``u_arbiter.index_q[3][4]`` (``top_route_second``)
     - +9.3 ps
     - -27.1 ps
     -
     -
   * - ``u_slice_2/blk_req_index[2]`` into ``u_arbiter.index_q[2][2]``
     -
     -
     - +19.2 ps
     - +10.1 ps
   * - ``u_slice_0/blk_req_index[19]`` into ``u_arbiter.index_q[0][19]``
     -
     -
     - +22.2 ps
     - +13.1 ps

The gap fell from 36 ps to 9.1 ps, with both paths sharing the required time
(389.1 ps) and the views' data arriving 9.1 ps later. What remains sits at the
slice's clock pin. The view lumps the pin's 8.5 fF on the top's delay cell and
starts its arcs from an ideal edge at the pin, while flat timing sees the
5.8 fF of wire inside the slice as a resistive load behind the pin. Inputs
read the other way: ``scan_in[0]`` into ``u_slice_0`` reads +8.4 ps on the
views and +16.3 ps flat. The gap is not closed to a few picoseconds; it would
shrink with the slice's first clock buffer placed at its pin, which this run
did not try.

Not checked
-----------

The post-route rounds repair on the final report's SPEF and do not extract
the nets that they change until that variant's final report; the sign-off's
extraction judged the result. The top's timing views were written from this
database and the slice's eco views.
