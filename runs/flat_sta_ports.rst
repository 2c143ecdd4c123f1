Flat timing with the slice-port nets joined
===========================================

Flat timing links the eight ``pbw_slice`` instances of ``pbw_top`` to the
slice's final netlist and reads one SPEF that ``scripts/flat_sta/stitch_spef.py``
builds from the top's and the slice's extraction. Every net that crosses a
slice port is one net in that file, from its real driver to all its real
loads. Earlier runs read the two SPEF files side by side and timed the
slice-port paths too fast.

Cause
-----

Each crossing net was split between the two files. The top's part ran from
its driver or loads to the slice pin (``*I u_slice_N:PORT``), and the slice's
part ran from its port (``*P PORT``) to the cells inside, read with
``read_spef -path u_slice_N``. OpenSTA looks up the parasitics of a driver
under the highest net that the driver's net reaches through hierarchical
pins, so only the top's part was found. This was tested on a two-level
netlist: a D_NET named by the inner net (``u_sub/a``) is read without a
warning but annotates nothing, and a D_NET named by the top net annotates
both a top driver and a driver inside the instance.

The annotation report of the old run listed the missing halves, and the
script counted them as reached across a slice port:

.. code-block:: text

   Found 1821 unannotated drivers.
   Found 1653 partially unannotated drivers.
    _16845_/Y
     u_slice_0/hold5035/A
   flat_sta: 2224 loads reached across a slice port
   flat_sta: RESULT unannotated_drivers 0

The largest loss was the wire from each slice's ``clk`` port to its first
clock buffer (``clkbuf_0_clk``), 5.79 fF that no timing saw. The top's last
clock delay cell then drove 2.1 fF instead of 8.2 fF, the slice's tree started
about 15 ps early at FF, and every path launched in a slice and captured in
the spine lost that much hold slack.

Fix
---

``stitch_spef.py`` takes the top's SPEF, the slice's SPEF and the slice's
netlist, and writes one flat SPEF:

- Both headers must agree on the divider, delimiter, bus delimiter, units and
  name scope. The slice's name map is renumbered after the top's, once per
  instance, and every name gets the instance prefix (``u_slice_3/...``).
  Escaped characters (``\[``, ``\.``, ``\$``) are kept as written.
- Every crossing net becomes one D_NET named by its top net. The top's slice
  pin node and the slice's port node become one internal node of that net,
  whose capacitance is the sum of the two. The slice part's internal nodes are
  renumbered into the joined net, and the total capacitance is the sum of the
  parts. Coupling capacitors on either side that name a port node are pointed
  at the joined node.
- The stitcher fails when a slice pin in the top's SPEF is not a port of the
  slice, when a port that the slice netlist connects has no net in the slice's
  SPEF, or when a joined net does not have exactly one driver. Ports that are
  open inside the slice (``bc_data[92]`` to ``bc_data[95]``) keep only the
  top's wire.

``run_flat_sta.py`` calls the stitcher once per run and writes
``pbw_top_flat.spef`` into the run's output folder, and every session reads
it. Its arguments are unchanged, so the ``flat-sta`` recipe of the Makefile
does not change. ``--flat-spef`` times a given flat SPEF instead. You can run
the stitcher alone:

.. code-block:: text

   python3 scripts/flat_sta/stitch_spef.py TOP.spef SLICE.spef SLICE_NETLIST.v OUT.spef

``flat_sta.tcl`` reads the flat SPEF, reads the constraints, and reads the SPEF
again. The second read is needed because ``set_load`` on the top's ports drops
the parasitics of those nets (the wire capacitance of ``axi_wdata[0]`` reads
2.95 fF before ``read_sdc`` and 0 after it). Each read takes about 42 s, so a
session takes about 3.2 minutes on 2 threads instead of 2.4.

The annotation check has no joined category any more. A partially annotated
driver always counts as missing. A driver without any parasitics counts when
its net reaches a load across the hierarchy, so that an open port or macro
output does not count. Any count above zero fails the run.

The block that held the clock gates' ``SE`` pins at 0 in shift was removed. It
was needed while the constraints held ``scan_en`` at 1 in shift, because the
timer then passed no rising edge through the gates. ``scan_en`` is free in
shift now, and a shift session at FF without the block gives every one of the
29,336 register clock pins a clock arrival. With the block, clocking is the
same but the 8 gates' ``SE`` pins have no setup check, so it would hide the
``scan_en`` paths that the shift mode now times.

Checks
------

The stitched run's annotation report lists no partially annotated driver,
and none of the 1,821 drivers without parasitics has a load:

.. code-block:: text

   Found 1821 unannotated drivers.
   Found 0 partially unannotated drivers.
   flat_sta: RESULT unannotated_drivers 0

The hold path from ``u_slice_3/u_outbound.blk_req_index[4]`` to
``u_arbiter.index_q[3][4]`` at FF in ``func_on`` was timed flat before and
after the fix, in the slice alone (``openroad`` on the slice's
``6_final.odb`` and ``6_final.spef`` with ``constraints/pbw_slice.sdc``,
``pbw_timing_views`` unset, mode ``func``) and in the top alone (the top's
``6_final.odb`` and ``6_final.spef`` with ``pbw_slice_ff.lib``). Delays are in
ps with the early derate, and the input slew is given where it differs.

.. list-table::
   :header-rows: 1

   * - stage
     - flat before
     - flat after
     - alone
     - note
   * - ``u_slice_3_clock_delay_2/Y``
     - 11.29 (2.16 fF)
     - 15.39 (8.26 fF)
     - 18.46 (8.83 fF), top
     - the slice view lumps the slice's clock wire into the pin capacitance
   * - wire to ``u_slice_3/clkbuf_0_clk/A``
     - 0.00, slew 8.67
     - 6.66, slew 33.95
     - 0.00, slew 34.21, slice
     - the slice alone drives its ``clk`` port with a BUFx2
   * - ``u_slice_3/clkbuf_0_clk/Y``
     - 15.27
     - 19.88
     - 19.92, slice
     - input slew differs by 0.26 ps
   * - ``clkbuf_2_2_0_clk``, ``clkbuf_4_11_0_clk``, ``clkbuf_leaf_65_clk``
     - 16.47, 20.87, 20.70
     - 16.61, 20.87, 20.70
     - 16.61, 20.87, 20.70, slice
     -
   * - launch flop CLK to QN, ``_21962_``
     - 32.96, 6.19
     - 32.96, 6.19
     - 32.96, 6.19, slice
     -
   * - ``u_slice_3/output807/Y``
     - 10.03 (0.43 fF)
     - 10.72 (1.01 fF)
     - 20.08 (10.31 fF), slice
     - the slice constraints load every output with 10 fF
   * - ``u_clamp_3.g_bit[7].u_and/Y``
     - 13.15, slew 4.26
     - 13.54, slew 5.47
     - 13.47, slew 5.27, top
     - same load, input slew differs by 0.2 ps
   * - capture clock to ``u_arbiter.index_q[3][4]/CLK``
     - 379.60
     - 379.60
     - 379.60, top
     -

Every stage that sees the same load and input slew in both runs agrees to
0.07 ps or better. The two port drivers differ because each level alone
models the other side by a port load or a Liberty pin. Their wire
capacitance in the flat run is the sum of the two extractions:
``u_slice_3_clock_delay_2_net`` reads 6.1027 fF (5.7917 fF in the slice and
0.3110 fF at the top), and the net of ``u_slice_3/output807`` reads 0.5812 fF
(0.3100 fF and 0.2712 fF).

Failing inputs
--------------

Each input below was made from the final SPEF files with a short Python edit
under ``build/``. None is committed, because SPEF files are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - slice SPEF with the D_NET of port ``blk_req_index[4]`` deleted
     - ``stitch_spef: FAIL: slice SPEF has no net for port blk_req_index[4], which the slice netlist connects``, exit 1
   * - top SPEF with ``u_slice_3:scan_en`` renamed to ``u_slice_3:scan_enable``
     - ``stitch_spef: FAIL: top SPEF: net net6848 reaches u_slice_3:scan_enable, which pbw_slice does not have``, exit 1
   * - flat SPEF whose net into ``u_slice_3/clk`` keeps only the top's part, through ``--flat-spef`` in ``func_on`` at FF
     - ``parasitics of u_slice_3_clock_delay_2/Y miss some of its loads``, ``no parasitics to u_slice_3/clkbuf_0_clk/A``, then ``FAIL: ... func_on fast 1 unannotated drivers`` (hold -25.8 ps), exit 1
   * - flat SPEF without the joined net of ``u_slice_5/output807/Y``, through ``--flat-spef`` in ``func_on`` at FF
     - ``no parasitics for the net of u_slice_5/output807/Y`` (its only load is the clamp at the top), then ``FAIL: ... func_on fast 1 unannotated drivers``

Results
-------

Both runs timed the final netlists and SPEF files of both levels
(``build/pbw_*/results/asap7/pbw_*/base/6_final.*``) with the working tree's
``constraints/pbw_top.sdc``, on 2 threads:

.. code-block:: text

   python3 scripts/flat_sta/run_flat_sta.py \
     build/pbw_top/results/asap7/pbw_top/base/6_final.v build/pbw_top/results/asap7/pbw_top/base/6_final.spef \
     build/pbw_slice/results/asap7/pbw_slice/base/6_final.v build/pbw_slice/results/asap7/pbw_slice/base/6_final.spef \
     --threads 2

The stitcher took 24 s and joined 1,657 nets across 2,224 slice ports. The
run took 20 minutes. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
     - port hold before
     - port hold after
   * - ``func_on``
     - SS
     - +19.0
     - +11.2
     - -15.7
     - +16.2
     - -15.7
     - +16.2
   * - ``func_on``
     - FF
     - +192.6
     - +175.2
     - -27.1
     - -10.2
     - -27.1
     - -10.2
   * - ``func_off``
     - SS
     - +19.0
     - +11.2
     - +32.8
     - +32.7
     - +81.7
     - +81.1
   * - ``func_off``
     - FF
     - +192.6
     - +175.2
     - +1.0
     - +2.1
     - +17.4
     - +18.1
   * - ``shift``
     - SS
     - -1629.8
     - -1665.8
     - -15.7
     - +16.2
     - -15.7
     - +16.2
   * - ``shift``
     - FF
     - -544.0
     - -563.7
     - -27.1
     - -10.2
     - -27.1
     - -10.2

Hold across the slice ports still misses at FF by 10.2 ps, on the path in the
table above. The slices' registers now clock 332.0 to 383.6 ps after the edge
at FF against 314.9 to 366.1 ps before. Worst setup at SS moved from the
arbiter (+19.0 ps, unchanged) to ``axi_awready`` into
``u_axi_master.beats_allowed`` (+11.2 ps), because the port budgets count
from the mean clock arrival of all registers, and the slices' registers
now arrive later.

Shift fails setup in both runs from ``scan_en`` into the ``ring_clk``
registers of ``u_config_crossing`` (``SE`` pins), which the constraints bound
by the 1,176 ps ``set_max_delay`` between the two clocks. This comes from
``scan_en`` being free in shift and has nothing to do with the parasitics.
The bound now names the registers on each side, so ``scan_en`` reaches those
pins at the 10 ns of both clocks.

On the next routed top
----------------------

The same script on the final netlists and SPEF files of ``slice_eco_first``
and ``top_eco_first`` passes in all six sessions:

.. code-block:: text

   flat_sta:   mode      corner    setup     hold       TNS port setup port hold unannotated
   flat_sta:   func_on   slow        4.4     37.7       0.0      298.2      40.5           0
   flat_sta:   func_on   fast      167.7     10.1       0.0      583.1      10.1           0
   flat_sta:   func_off  slow        4.4     37.7       0.0      298.2      74.7           0
   flat_sta:   func_off  fast      167.7     11.1       0.0      583.1      16.3           0
   flat_sta:   shift     slow      886.3     37.7       0.0     2137.7      40.5           0
   flat_sta:   shift     fast     1041.3     10.1       0.0     4579.2      10.1           0
   flat_sta: PASS: 6 sessions, no negative slack

The comparison with the top's timing on the slice views is in the record of
``top_route_third``.

Not checked
-----------

- The stage comparison covers one path at FF. The other modes and the SS
  corner were not compared stage by stage.
- The flat SPEF was read only by OpenSTA. No other reader was tried.
- The stitcher handles one level of hierarchy and one slice SPEF for all
  instances. A net that joins two ports inside the slice, or a second
  hierarchical module, makes it fail rather than join.
- Coupling capacitance between the top's wires and the slices' wires is not
  extracted by either level, so it is missing from the flat SPEF too.
