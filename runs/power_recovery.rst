Power recovery: register-file and register clock gating
=======================================================

Release 1.2 signs off at both levels, but its power was never designed. This record gives its breakdown and access duty, the changes that followed from them, the clock-tree and ECO work that the gates needed, and the figures of the first gated build.

Release 1.2
-----------

The breakdown comes from the sign-off runs of a rebuild of release 1.2 from a clean clone of commit ``6278ce5`` (run ``rel12_rebuild``: ``make -k -j3 signoff handoff SIGNOFF_RELEASE=--release``, SIGNOFF PASS at both levels, figures equal to ``clean_signoff_fourth``), read by ``scripts/power/breakdown.py`` from each run's ``power/instances.tsv`` and checked against its ``report.json``. The slice's eight register files count with their Liberty power and with the requirements' estimate that the limits add to each instance (1.5 mW a 64x64 macro, 2.0 mW a 128x64 macro).

.. list-table:: Power at the peak workload, release 1.2 (mW)
   :header-rows: 1

   * - group
     - ``pbw_slice``
     - ``pbw_top`` without the slices
   * - register files, Liberty
     - 37.49
     - 
   * - register files, per-macro estimate
     - 14.00
     - 
   * - clock tree
     - 4.09
     - 3.33
   * - registers
     - 3.29
     - 3.40
   * - combinational
     - 0.36
     - 1.53
   * - total
     - 59.24
     - 8.26 (482.20 with the eight slices)

Leakage is 1.074 mW a slice at TT, of which the register files leak 1.031 mW and the standard cells 42.8 uW (LVT 12.0, RVT 1.3, SLVT 29.5 uW). The spine's cells leak 19.8 uW. By unit, the slice's tail RAM draws 26.75 mW and its state RAM 24.74 mW, the clock tree 4.09 mW and the outbound buffer 1.24 mW, and every other unit less than 0.6 mW. In the spine the AXI master is the largest unit at 2.02 mW.

The register files' Liberty charges 1.345 pJ on every edge of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` say, which is 2.29 mW a clock pin at 850 MHz. ``scripts/power/duty.py`` measured how often each bank really reads and writes, in an own Verilator run of the locked bench's ``+test=workload`` with a monitor beside it (all eight slices agree within about 1%):

.. list-table:: Register-file access duty, peak workload (% of core cycles)
   :header-rows: 1

   * - RAM
     - read, whole run
     - write, whole run
     - read, write-saturated window
     - write, write-saturated window
   * - state RAM, each bank
     - 86.5
     - 15.4
     - 99.6
     - 20.5
   * - tail RAM, each bank
     - 5.2
     - 2.0 to 4.6
     - 6.3
     - 3.2 to 6.5

The sign-off's power covers the whole workload run. The plan had estimated reads in every cycle and writes in about 22% for the state RAM, and 6 to 8% for each tail bank, which the write-saturated window confirms.

Idle power was measured on the final netlists with ``scripts/power/idle_power.sh``. Icarus runs the top's netlist with the slice's netlist in all eight places, every register and register-file word starting at random. Both resets are released, the region is configured over the ring with ``ENABLE`` set, and the bench waits for ``prim_ready`` and for the status to show the slices ready. From 3 us on, the front end, the AXI slave and the ring stay quiet while ``clk`` runs at 1.176 ns and ``ring_clk`` at 10 ns, and every net is dumped over 4,000 core cycles. The bench fails if any port moves in that window. OpenROAD then reads each level's final database and SPEF with the typical Liberty, the functional mode's port loads and drivers, and the dump through ``read_vcd``, with the macros' clocked arcs read as combinational as the sign-off does, and adds the per-macro estimate. Fed the sign-off's own activity file, the same power step gives the sign-off's ``power_mw`` to within 0.001 mW at both levels, and an own gate-level run of the workload gives 59.233 mW for the slice against the sign-off's 59.243 mW. Release 1.2 draws 59.25 mW a slice and 480.53 mW at the top when idle, its peak power, because every register file and register is clocked in every cycle.

Changes
-------

Each change is a commit whose message gives its reason from the breakdown.

#. ``5363e22``: each register-file bank has a read gate and a write gate in its wrapper, enabled by the wrapper's read or write term. The state RAM's read term includes the walker's re-read while held, and its write term the bin-state clear. Two RTL assertions check that read data is used only in the cycle after its own read.
#. ``8b2a6d3``: 26 register gates in the slice, about 94% of its flops, and queue entries 1 to 5 clocked only while the count reaches them. Where a gate's enable equals the old load condition, the register lost its own enable, so a gate stuck on is a caught fault.
#. ``7c3779c``: 34 register gates in the spine, about 70% of its flops, among them the east FIFO's ten entries under the write pointer. No enable depends on a budgeted input or a slice output.
#. ``4c793bf``: the tree hooks described below.
#. ``7d6358d``: the proofs model the gates, the composite drop maps, and the ECO's route fallback.

All twelve bench runs at both levels gave logs identical to release 1.2's, except for wall time, after each RTL change. Slice mutants 96.7% and 95% (survivors 26 and 91, the released 27 and 93), top mutants 100% and 75% (survivor 102 on the configuration take gate, now caught by the property check ``config_take_reset``). ``make formal``: 10 of 10 proofs on the gated RTL, with every gated register folded onto ``clk`` with its gate's latch input as its load enable.

Threshold recovery was left out. The standard cells leak 42.8 uW a slice at TT, so a swap would move the views, the tree and hold for almost nothing.

Clock tree
----------

The first tree step of the gated slice stopped in its hold repair::

   [INFO RSZ-0046] Found 2943 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4228 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder put the 26 register gates on its macro tree, as it does with any sink that is not a flop, and timed them early by an estimate of the branch below. A trial on the placed slice showed the gates' registers between 270 and 314 ps at SS, with the 177 ungated flops at 305 ps. The register-file gates, hung three levels above their nearest leaf as the old macro pins had been, reached the root of the now small ungated tree and clocked their pins 9 to 28 ps after the registers. Of 2,711 endpoints under the 15 ps hold margin before repair, 1,881 were scan inputs, because the chain, stitched by location, stepped between branches on most links.

Three changes to the hooks followed, at both levels:

* ``flow/scripts/balance_gates.tcl`` puts delay cells in front of a gate while that brings its registers closer to the mean of its clock's ungated registers, and takes a cell out again where it overshoots (7 cells in the slice).
* Each register-file gate joins the ungated net whose arrival, plus 85 ps for the gate, its buffer and the wire, best meets 60 ps ahead of the registers' mean, with 0.3 ps for each um of wire. The pins then land 60 to 70 ps ahead, as release 1.2's did.
* The scan stitch takes each gate's flops together, and the gates in the order of their flops' mean place in the location order.

.. list-table:: Slice tree step, SS, placement parasitics
   :header-rows: 1

   * - figure
     - release 1.2
     - first gated try
     - with the hooks
   * - hold endpoints under the margin
     - 1,287
     - 2,943
     - 1,381
   * - hold buffers
     - 1,046
     - 4,228, then RSZ-0060
     - 1,293
   * - setup after repair (ps)
     - +180.1
     - 
     - +99.3

ECO
---

The slice's post-route round inserted 100 hold buffers against 11.9 ps of extracted hold, and its detailed route then stopped twice on the same untouched flop::

   [ERROR DRT-1231] Pin u_outbound.slot_index_1\[19\]$_DFF_P_/SI does not have access point

No new cell stood within 1.5 um of that flop, and keeping a site free beside every new cell did not help, nor did taking up the wire of that pin's net. ``flow/scripts/eco.tcl`` now routes every signal net again from the global route's guides when the incremental route stops with DRT-1231. That took about 25 minutes on the slice, and the round ended with hold +15.0 ps and setup +89.2 ps before extraction. The same stop and fallback repeat in every build of this layout.

Builds
------

The slice of the first gated build (``slice_gated_working``, on the working tree) and the clean checkout of commit ``7d6358d`` (``clean_gated_first``, ``make -k -j3 signoff handoff SIGNOFF_RELEASE=--release`` with an empty ``HOME``, from 00:29 to 02:13 UTC) gave the same slice: every figure of the sign-off is equal. In the clean run the slice's sign-off passed 28 checks and failed only ``record``, because its figures had moved from release 1.2's in ``runs/signoff.csv``; ``make formal`` proved 10 of 10, and the floorplan and clock gate checks passed (utilization 51.0% against 53% +- 2, SLVT 12.1%).

The clean run was stopped at the top. Its tree left a leaf net of the ungated register tree spanning 154 um along the spine, because with most spine registers behind gates the 931 ungated sinks lie sparse::

   cts: worst clock slew 100.1 ps at u_axi_master.w_skid_beat[88]$_DFFE_PP_/CLK

63 register clock pins read over 60 ps at the slow or fast corner, where release 1.2's worst was 47.2 ps and sign-off allows 60 ps at TT. ``repair_clock_nets -max_wire_length 50`` on that database brought the worst to 53.8 ps with no pin over 60 ps, and the top's tree hook now runs it before the gate balance (commit ``7ab0fff``). The top was then built again from the clean run's placement with that hook (run ``gated_top_second``, a fresh clone of commit ``10b8767`` with the clean run's slice and the top's stages up to placement copied in), and its tree read 40.8 ps.

The slice was signed off on that clone, first with ``--record``, which wrote its figures into ``runs/signoff.csv``, and then under ``--release``: SIGNOFF PASS, 29 checks.

.. list-table:: pbw_slice, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.2
     - gated
   * - power at the peak workload
     - 59.24 mW
     - 27.84 mW
   * - setup, worst over modes and corners
     - +125.0 ps
     - +87.6 ps
   * - hold, worst over modes and corners
     - +14.8 ps
     - +13.9 ps
   * - cell area
     - 3,238.4 um2
     - 2,906.6 um2
   * - instances without taps and fill
     - 24,303
     - 20,216
   * - SLVT share
     - 12.3%
     - 12.1%
   * - static drop, ``VDD`` and ``VSS``
     - 0.43%
     - 0.26% (worst rail)

The slice's power by group is 11.17 mW of register-file Liberty power (the four state RAM banks 2.46 mW each, the tail banks 0.30 to 0.36 mW), the 14.00 mW estimate, 1.60 mW of clock tree and gates, 0.79 mW of registers and 0.28 mW of combinational logic. The standard cells leak 40.4 uW (LVT 14.9, RVT 1.1, SLVT 24.4 uW).

Gate duty
---------

``scripts/power/duty.py`` on the gated RTL (commit ``7d6358d``; the RTL has not changed since) gives each gate's enable share of the core clock edges over the whole workload run and in the idle stimulus. The eight slices agree within about 1%; ``u_slice_0`` stands for them. Gates of fewer than 40 bits are left out here; the tool's table lists all 378 gates.

.. list-table:: Enable duty of the larger gates (%)
   :header-rows: 1

   * - gate
     - bits
     - peak workload
     - idle
   * - slice ``u_encoder.u_pair_gate``
     - 383
     - 27.5
     - 100
   * - slice ``u_forward.u_pair_gate``
     - 329
     - 27.5
     - 100
   * - slice ``u_outbound`` slot halves (four gates)
     - 256 each
     - 1.3
     - 0
   * - slice ``u_packer.u_kept_gate``
     - 235
     - 15.0
     - 0
   * - slice ``u_readout.u_start_gate``
     - 157
     - 2.6
     - 0
   * - slice ``u_outbound.u_beat_gate``
     - 128
     - 13.2
     - 0
   * - slice ``u_walker.u_pair_gate``
     - 100
     - 27.5
     - 100
   * - slice ``u_queue`` entries 1 to 5
     - 93 each
     - 85.9, 52.7, 47.3, 40.4, 29.5
     - 0
   * - slice ``u_packer.u_deferred_gate``
     - 70
     - 1.9
     - 0
   * - spine ``u_axi_master.u_east_fifo`` entry 0, entries 1 to 9
     - 129 each
     - 83.5, 0
     - 0
   * - spine ``u_merge.u_data_gate``
     - 128
     - 83.5
     - 0
   * - spine ``u_broadcast.u_data_gate``
     - 96
     - 0.5
     - 0
   * - spine ``u_status_crossing`` copy and snapshot
     - 83 each
     - 33.6, 4.3
     - 33.3, 3.9
   * - spine ``u_config_crossing`` commit and take
     - 77 each
     - 0.5
     - 0

Four slice gates stay open at idle: the pair registers of WK, RD, ST and EN load behind ``~hold``, and ``hold`` is 0 with an empty pipeline, so 812 bits of each slice still take every clock edge when nothing flows (``u_outbound.u_index_0_gate``, 20 bits, also stays open). Narrowing those enables by the stages' valid bits changes registers whose values are not used, which would need its own proof, and was not done. The east FIFO's entries 1 to 9 never loaded in the workload, so its storage is clocked in at most one entry a cycle there.

Idle power of the gated build, with the same method on the final netlists of ``gated_top_second`` (``make power-idle``'s first step): 18.07 mW a slice (release 1.2: 59.25 mW), of which 15.03 mW is the register files' 14 mW estimate and 1.03 mW their leakage, 1.90 mW the clock tree and 1.11 mW the registers; and 147.83 mW for the top (480.53 mW). Every pin took its activity from the simulation.

Top and own checks of the gated build
-------------------------------------

The top of ``gated_top_second`` routed, and its post-route round stopped on DRT-1231 like the slice's and routed all 19,006 signal nets again (about 40 minutes), ending with setup +38.6 ps and hold +15.0 ps before extraction. Its tree read 40.8 ps of worst clock slew at the registers, the slice pins' arrivals came within 10.5 ps of their target, and ``balance_gates.tcl`` added 2 delay cells.

Flat timing (``make flat-sta``, with the clock-gating checks of commit ``8054453``), worst over every mode:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - gated build
   * - setup at SS, flat
     - +18.3 ps
     - +34.3 ps
   * - hold at FF, flat
     - +13.4 ps
     - +13.4 ps
   * - setup at SS on the slice views
     - +23.8 ps
     - +34.3 ps
   * - hold at FF on the slice views
     - +15.0 ps
     - +12.8 ps
   * - clock-gating setup and hold at the 378 gate enables, flat
     - 
     - +178.4 ps (SS), +23.0 ps (FF)
   * - hold across the slice ports at FF, flat
     - +13.4 ps
     - +15.1 ps

The top's target checks (``scripts/check_top.tcl``) pass at SS and FF: boundary skew at most 22.9 ps against 58.8 ps, 179,722 instances without taps and fill (the spine 17,994, each slice 20,216), SLVT 12.0%. The clock gate check passes at both levels, scan shift passes through all ten chains, the power-cycle run passes its three scenarios (0 unknowns, 6,392 beats against the model), the UPF check passes, and the four-state run passes on the RTL of both levels and on the top's netlist.

The four-state run on the slice's own final netlist failed::

   FOURSTATE UNKNOWN: blk_data = 1000...0001000100000...000xxxxxxxx...xxxxxxxx at cycle 589 (693000)
   fourstate: FAIL: slice_netlist: FOURSTATE FAIL: 146 unknown output values

The cause was a zero-delay race in the run's own flop models, which changed their outputs in the same step as the clock edge, before a register file's clock had passed its gate and buffer. The flop model now updates in the non-blocking region, and the run passes on these netlists with unchanged pass criteria (record of the four-state race).

The top was signed off on the same clone with ``--record``: SIGNOFF PASS, 29 checks, power 228.82 mW (the spine's cells 6.07 mW and eight slices at 27.84 mW; release 1.2: 482.20 mW), setup +34.3 ps and hold +13.0 ps over every mode and corner, drop ``VDD`` 0.38%, ``VDD_PB`` 0.73%, ``VSS`` 0.77% (release 1.2: 0.62%, 1.56%, 1.64%), clock power 2.78 mW. ``runs/signoff.csv`` holds both levels' figures of these runs. The top was not run under ``--release``, which cannot record.

``scripts/ir_compose.py`` (``make ir-maps``) added the two levels' drops at the cells of this build: ``VDD_PB`` 6.95 mV, 0.99% (u_slice_3's pin at 5.14 mV plus 1.81 mV in the slice at ``u_state_ram.u_bank_3``), ``VSS`` 7.19 mV, 1.03%, ``VDD`` 2.66 mV, 0.38%, against 2.4% (release 1.2: 1.99%, 2.06%, 0.62%). The sum takes each level's drop at its own run's currents, gives every cell of a slice its pin's one top voltage, and never solves the two grids together. ``make handoff`` ran on the same build.

Shorter slice and the whole run
-------------------------------

The first CI run of the gated design failed its floorplan check: the clock gates had removed the enable multiplexers, and the placed slice filled 48.0% of its square core against the 53% target. The slice was cut to 103.68 x 97.2 um (record of the shorter slice's placement), and in the same commit the spine was mapped without SLVT cells, since ABC had taken SLVT for 983 AO21 and OA211 cells of the gated spine against 146 in release 1.2. The whole run of that commit from a clean checkout, ``clean_release13``, is recorded on its own (record of the whole sign-off of the shorter slice). Its slice signed off, also under ``--release``, at 27.80 mW, and the block's SLVT share fell to 10.9%. Its top failed the sign-off on one hold endpoint (-1.9 ps at the ``axi_wready`` input) and on port skew at the AXI master's first AW slot gate (77.4 ps against 58.8 ps), which the tree builder hung late, and flat timing failed its comparison of the views by 0.4 ps. The composite drop of that run is 1.07% on ``VDD_PB`` and 1.11% on ``VSS``. Idle power on its netlists is 18.06 mW a slice and 147.73 mW for the top.

Three changes followed ``clean_release13``: late register gates at the top hang one buffer higher on their branch, the post-route round counts the port budgets from the fast corner's mean clock arrival as sign-off does (record of the port budgets in the post-route round), and the slice's clock port drives one buffer beside its pin. The whole run of that commit from a clean checkout, ``clean_release13_second``, is recorded on its own (record of the second whole sign-off of the gated design). Every sign-off item of both levels and every own check passed; the top's hold reads +11.1 ps, its port skew 39.3 ps, and the views read hold across the slice ports at most 2.6 ps better than flat. Its top's setup at SS fell to +21.7 ps on the views and +16.2 ps flat, under release 1.2's margins.

The whole run of that commit's successor with the top's post-route round repairing setup under 35 ps instead of 20 ps, ``clean_release13_third`` (commit ``48ee8de``), is recorded on its own (record of the third whole sign-off of the gated design). Both levels gave SIGNOFF PASS in the run and again under ``--release`` on its build, every own check passed, and the top's setup at SS rose to +38.1 ps on the views and flat, with hold +11.0 ps. Release 1.3 is declared on that run.

Targets of the release
----------------------

Figures of ``clean_release13_third``; release 1.2's in brackets.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - met
   * - ``pbw_slice`` at most 38 mW at the peak workload
     - 27.81 mW (59.24 mW)
     - yes
   * - ``pbw_top`` at most 315 mW
     - 228.42 mW (482.20 mW)
     - yes
   * - top setup no lower than +23.8 ps on the views and +18.3 ps flat, at SS
     - +38.1 ps and +38.1 ps
     - yes
   * - slice setup at least +20 ps, clock-gating checks included
     - +71.7 ps; gate enables +90.3 ps flat (worst of every mode and corner, at SS; hold +84.5 ps at FF)
     - yes
   * - hold at least +10 ps at FF, both levels, views and flat
     - slice +13.2 ps, top +11.0 ps on the views and flat
     - yes
   * - SLVT share no higher than release 1.2's
     - slice 12.0% (12.3%), block 11.1% (11.5%)
     - yes
   * - every own check passing
     - all pass, in the run
     - yes
   * - SIGNOFF PASS at both levels from a clean checkout
     - SIGNOFF PASS at both levels in the run (``--record``) and under ``--release`` on its build
     - yes

Idle power, no target (`scripts/power/idle_power.sh` on the run's final netlists, after the run): 18.07 mW a slice (59.25 mW) and 147.76 mW for the top (480.53 mW).

``clean_release13`` and ``clean_release13_second`` did not run the drop maps and the hand-off by make, because the top's sign-off failed there on stale pending rows; ``clean_release13_third`` ran both.
