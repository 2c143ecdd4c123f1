Design review
=============

The plan of Ouistreham-PBW was reviewed before design work by working concrete cases through it against the requirements. Each finding below comes with a case that fails under the plan as it then stood, and the plan and the specification were changed for every one. Findings R1 to R12 come from the first review. Cases C1 to C6 come from a second review of the same plan. Findings P1 to P5 come from reading the power-recovery plan of release 1.3 against the requirements and release 1.2 before its work began. Finding P6 comes from the floorplan check in CI on the gated slice, and its fix, a shorter slice, was read against the requirements and the floorplan chapter before its build.

The runs named in the last column are planned bench runs, RTL assertions and checks of the sign-off or of the project's own scripts. Which of them have run, and with what result, is recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two closes one cycle apart, as in the end-of-pass walk or neighbouring bins filled by the same restart primitives, need the tail RAM's read port for two halves on one edge. One half-block is lost.
     - high
     - WK, RD and EN hold one cycle and PK takes a bubble while a close waits for the read port, decided from registered flags.
     - ``end_of_pass``, tail read-port assertion
   * - R2
     - A pair whose same-bin predecessor is three pairs ahead reads the RAM before that write lands and misses every forwarding source. Back-to-back pairs of one bin lose the first code's partial word.
     - critical
     - PK's last write is kept one more cycle as a third forwarding source, and PK forwards its new partial word to the next pair of the same bin.
     - ``encode_rate``, ``backpressure``, ``random_mix``
   * - R3
     - The half-0 read of a close meets a write to the same tail entry, either the closing pair's own last word or the first word of the bin's next block.
     - critical
     - Words written on the read edges reach the readout through a bypass, and a next-block word for an entry being read waits in a write-behind register.
     - ``end_of_pass``, tail entry assertion
   * - R4
     - Reserving an outbound slot at the walker for every pair in flight caps a slice at two pairs in three cycles, against a goal of 98%.
     - high
     - A close claims its slot and pointer in EN, and the hold of R1 also covers a missing slot or pointer.
     - ``encode_rate`` (``slice_pairs_pct``)
   * - R5
     - Full-screen restart primitives close all 512 blocks in one wave and none for the next six primitives, so the write port idles and reaches only about 87%.
     - medium
     - The peak workload uses large rectangles of random size and position. The full-screen case is recorded with its own figure.
     - ``workload`` (``write_beats_pct``), full-screen figure in the run records
   * - R6
     - A repeater stage on the merge delays only the western slices, so two bursts granted four cycles apart collide in the east register. The latency table also left out the slice's grant register.
     - major
     - Every slice has the same number of registers from grant to the east register, the latency table counts the grant register, and no repeater stage is planned.
     - ``latency`` (``close_latency_cycles``), merged-bus assertion
   * - R7
     - A ring reset in mid-traffic resets the commit toggle, and the core then copies default settings. A core reset copies a configuration that was written but not committed.
     - high
     - A commit loads a committed copy on the ring side. The core copies only that copy, and only ``rst_n`` resets it and its toggle.
     - ``reset_ring``, ``reset_core``
   * - R8
     - Pointers left in a pool at the end of a pass survive while software frees that pass, and after the allocator wraps one block is handed out twice.
     - high
     - The end-of-pass walk drops every pool, and the allocator refills pools only above the next pass's head blocks.
     - ``alloc_full``
   * - R9
     - The clamp enable includes the hold flop, which shifts as part of chain 8, so the slice chains read 0 on some shift cycles.
     - high
     - The clamp enable is ``pwr_iso_en | (hold & ~scan_en)``.
     - scan shift simulation on the final netlists
   * - R10
     - A pass that nearly fills the region waits at its end for 512 free head blocks that do not exist, so its last blocks are never written and ``prim_pass_done`` never pulses.
     - medium
     - A flush step needs no pointer or space. The next heads are reserved after the walk, and ``prim_pass_done`` does not wait for them.
     - ``alloc_full``
   * - R11
     - ``pwr_iso_en`` rising just before a burst's first beat clamps some index bits, and the burst is written to another bin's block.
     - medium
     - The index travels with the burst request and AW takes the arbiter's copy. No burst is granted once the synchronized enable is high.
     - ``iso_busy``, power-cycle simulation on the final netlists
   * - R12
     - With a die about 205 um tall only one bump row lands over each row of slices, so each ``VDD_PB`` bump carries about 32 mA and the top's budget needs a much denser grid.
     - medium
     - The die must be at least 216 um tall, the outer rows 100 um from the axis with their 8 um half pads, so that two bump rows fall over each row of slices (234.36 um until release 1.2, 221.4 um since release 1.3). The M8 and M9 density comes from a sheet model of the bump map.
     - top-level ``ir`` check with the bump pads as sources, IR maps of both rails
   * - C1
     - A pair waiting in RD during a hold needs the kept copy of a write that falls out of the forwarding sources while it waits, so it encodes from stale state and overwrites a code.
     - critical
     - The RAM is read again at RD's own address on every held edge with the same-edge write compare kept, and a held EN pair takes PK's forwarded partial word.
     - ``backpressure``, ``random_mix``
   * - C2
     - Switching the slices off after a pass ends loses the refilled pools and the new base, so the first close waits for ever or heads open at the reset base over another pass.
     - critical
     - No base or index goes to a slice that is off or in reset. After a slice reset every pool counts as empty, and the base is resent and the pools refilled before any credit.
     - ``power_cycle``
   * - C3
     - When a pass base lies near the end of the region, base plus g runs past the region's last block and the master writes outside it.
     - critical
     - The 512 heads are contiguous, and when they do not fit the allocator skips to the region's start. Free space is counted across the wrap.
     - ``alloc_full``
   * - C4
     - A new list whose first primitive has the same draw ID as the bin's last one in the previous pass leaves the draw ID out, so the list cannot be decoded from its head.
     - high
     - The first code of every list is a restart that carries its draw ID, whatever the stored state.
     - ``power_cycle``, ``end_of_pass``
   * - C5
     - A tail word deferred in the write-behind register and a later pair's word for the same macro need that macro's single write port on one edge. One word is lost.
     - critical
     - The deferred word waits until its macro's write port is free, and EN holds a close while the register is occupied.
     - ``end_of_pass``, tail write-port assertion
   * - C6
     - The bin-state word has no room for the last two strip vertices, and FIFO entries do not hold them once a restart's hit has been evicted, so strip codes are missed or give wrong triangles.
     - high
     - A restart pushes its three vertices in strip order, hits included, so FIFO entries 0 and 1 are always the last two strip vertices.
     - ``random_mix``
   * - P1
     - The slice's clock-tree hooks detach every register-file clock pin and hang it on the ungated register tree after the tree is built, so the wrappers' new gates would drive nothing and every register file would be clocked in every cycle again.
     - high
     - The hooks detach and re-hang each wrapper gate's clock input instead, keep the macro pin behind its gate, and climb the ungated tree by clock inputs only.
     - the clock gate check after the slice's tree and on the final slice, the sign-off's power figure
   * - P2
     - A clock gate inferred by synthesis has its test enable tied low, and the scan scripts connect the scan enable of flops only, so its registers' chain stops in shift.
     - high
     - Every gate is written in the RTL through the clock-gate wrapper with its test enable on ``scan_en``, and none is inferred.
     - scan shift through every chain at both levels, the clock gate check's test-enable part at both levels
   * - P3
     - A gate's enable is timed against the clock at the gate, which arrives earlier than at its registers. An enable from a budgeted input such as ``axi_awready`` would lose that difference on the top's tightest path.
     - medium
     - No register whose enable comes from a budgeted input port or from a slice output is gated.
     - the worst clock-gating checks of every mode and corner in the run record, flat timing
   * - P4
     - The power targets come from the access duty that the RTL suggests. The state RAM also reads in held cycles, and a stopped read clock leaves the read data undefined.
     - medium
     - The state RAM's read gate takes the walker's read term with the re-read, and the design uses read data only in the cycle after its own read.
     - the measured duty in the run record, the read-use RTL assertions in every bench run, the locked testbench unchanged
   * - P5
     - Threshold recovery has little to gain, because the standard cells leak about 0.05 mW a slice at the typical corner.
     - low
     - No threshold recovery for leakage in this release. The top's post-route round does swap cells to a faster threshold where setup is under its margin (18 cells in ``clean_release13_third``, the block's SLVT share 11.0% to 11.1%).
     - the leakage by threshold flavour in the specification's power chapter
   * - P6
     - With the clock gates the placed slice fills 48.0% of its square core against the 53% target, because the gates replaced the enable multiplexers of about 3,000 registers.
     - medium
     - The slice is 97.2 um tall instead of 103.68 um, with its width, pin edge and macro columns unchanged. It fills 51.4% placed and about 54.7% after global route, so only 0.3 points remain under the check's 55% bound, and the next lower step of 2.16 um would exceed it. The die becomes 221.4 um tall and the bump table is generated again.
     - the floorplan check in CI and in ``make check-slice`` on the final slice, ``make top-bumps``, the top's ``ir`` check

Two smaller points were taken into the plan without a table row. The encoder loop takes its new offset from sums precomputed for each code length, because a plain adder after the match left no margin at 1.176 ns. The credit counters sit with the input buffer at the west end, because an accept loop through the spine's centre did not fit one cycle. Both are covered by the sign-off's timing check at the slow corner.
