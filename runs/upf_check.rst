UPF isolation against the final top netlist
===========================================

No tool in the flow reads the power intent, so ``scripts/upf_check.py``
holds ``upf/pbw_top.upf`` against the routed top of run ``top_route_second``.
It runs the UPF file in a safe Tcl interpreter in which only the UPF
commands below and the plain Tcl of its loops exist. Every other command, and
every option or value that the script does not handle, stops the check with
an error.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - UPF commands
     - ``upf_version``, ``set_design_top``, ``create_supply_port``,
       ``create_supply_net``, ``connect_supply_net``, ``create_supply_set``,
       ``create_power_domain``, ``add_port_state``, ``create_pst``,
       ``add_pst_state``, ``set_isolation`` (outputs, parent location only)
       and ``use_interface_cell`` are read, and each name that they refer to
       must have been created first
   * - design top
     - the UPF's design top is the module of the netlist
   * - slice outputs
     - the output bits of ``pbw_slice`` are taken from the slice netlist and
       must be the OUTPUT pins of the slice LEF (154 bits)
   * - paths from each slice output
     - every load of an output bit of ``u_slice_N``, through buffers and
       inverters only, is a cell of the strategy's ``-lib_cells`` inside
       ``u_clamp_N``, the instance that owns the isolation signal. Any other
       load, another slice or a block output fails.
   * - clamp enable
     - the clamp's other input is driven, through buffers or inverters, by
       the net of the strategy's isolation signal (``u_clamp_N.open``) and by
       no other slice's signal
   * - clamp sense and value
     - the cell's Liberty function, evaluated with the enable at its active
       level (``-isolation_sense``, with the inverters passed), gives the
       ``-clamp_value`` for both data values, and passes the data unchanged
       at the inactive level
   * - clamp supplies
     - every clamp is placed in the DEF as the same cell and its ``VDD`` and
       ``VSS`` pins are on the power and ground nets of the
       ``-isolation_supply`` set (``VDD`` and ``VSS``). The enable's driver and
       its repeaters are on ``VDD`` as well.
   * - domain supplies
     - each ``u_slice_N`` of ``-elements`` is a ``pbw_slice`` whose ``VDD``
       pin is on the domain's power net (``VDD_PB``) and on no other power net
   * - supply states
     - the isolation supply is on in every state of the power state table
   * - coverage
     - every ``pbw_slice`` of the netlist lies in a domain with a strategy

The supply connections are read from the SPECIALNETS section of the final
DEF, which lists every instance pin that the global connection made. The cell
functions and pin directions come from the typical ASAP7 Liberty files of the
three threshold voltages.

Run
---

You run the check with the target below. The inputs default to the final top
netlist and DEF, the final slice netlist and the slice LEF.

.. code-block:: make

   # Slice isolation in the UPF against the final top netlist and its supplies
   upf-check: top-final slice-views
   	python3 scripts/upf_check.py

On the layouts of ``top_route_second`` and ``slice_route_sixth`` it passed in
3 seconds::

   upf_check: 9 domains, 8 isolation strategies, 2 supply states
   upf_check: 154 output bits a slice
   upf_check: iso_slice_0: PD_SLICE_0 (u_slice_0), clamp 0, enable u_clamp_0/open active low, 3 enable cells on VDD
   ...
   upf_check: 1232 slice output bits followed, 1232 clamps matched the UPF, 5 repeaters between a slice pin and its clamp
   upf_check: repeater before a clamp: hold8613 (BUFx2_ASAP7_75t_R)
   UPF CHECK PASS

The five repeaters are hold buffers that the repair placed between a slice
pin and its clamp (``hold8608``, ``hold8613``, ``hold8614``, ``hold8619`` and
``hold8620``). They are spine cells and the clamp still follows them.

Failing inputs
--------------

Both bad inputs are edited copies in ``build/``.

.. list-table::
   :header-rows: 1

   * - bad input
     - how it was made
     - result
   * - one slice output bypasses its clamp
     - the one spine load of ``sts_ready[2]`` reads the raw slice net:
       ``sed 's/\.B(\\sts_ready\[2\] )/.B(\\raw_sts_ready[2] )/'`` on the
       final netlist, passed with ``--netlist``
     - ``FAIL u_slice_2/sts_ready reaches _20141_ (AND2x2_ASAP7_75t_R.B)
       without a clamp of iso_slice_2``, then ``UPF CHECK FAIL: 1 faults``,
       exit 1
   * - wrong clamp sense
     - ``sed 's/-isolation_sense low/-isolation_sense high/'`` on the UPF,
       passed with ``--upf``
     - ``FAIL u_slice_0/bc_credit: u_clamp_0.g_bit[0].u_and
       (AND2x2_ASAP7_75t_R) gives 1 with u_clamp_0/open high, the UPF clamps
       to 0`` for all 1,232 bits, then ``UPF CHECK FAIL: 1232 faults``, exit 1

Three more inputs were tried. A DEF copy in which one clamp
(``u_clamp_3.g_bit[40].u_and``) is moved from the ``VDD`` to the ``VDD_PB``
special net gives ``FAIL u_clamp_3.g_bit[40].u_and is on VDD_PB and VSS, not
on VDD and VSS``. A UPF with a ``set_retention`` line added stops with
``invalid command name "set_retention"``. A DEF path that does not exist gives
``UPF CHECK FAIL: missing or empty input``.

What is not checked
-------------------

The check is structural. It does not simulate the power-down, which the
power-cycle run covers. It does not read the isolation signal's logic ahead
of ``u_clamp_N.open`` (the NOR of ``pwr_iso_en`` and the power control's hold
flop), nor its timing. The supplies of the repeaters on the raw side of a
clamp are not checked, and their inputs float while the slices are off. The
slice inputs are not checked, because the UPF isolates outputs only. Only
the strategy shape used here (outputs, parent location, one isolation signal)
is understood, and the GDS is not compared with the DEF.
