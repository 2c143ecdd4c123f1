Ouistreham-PBW specification
============================

Ouistreham-PBW is the parameter-buffer writer of a tile-based mobile GPU. It accepts one binned primitive a cycle from the geometry front end and builds a control list for each of the 512 screen bins in the parameter buffer, which it writes to memory over a 128-bit AXI4 write master. The block is built in ASAP7 at 850 MHz as eight placements of one hardened slice (``pbw_slice``) beside a spine, and both make up ``pbw_top``. The slices sit on a rail (``VDD_PB``) that the SoC switches off between geometry passes. The spine stays on the GPU rail (``VDD``).

You find what can be seen at the ports and registers, including the code and block format, the ordering rules and the resets, in Interface. This page gives the structure behind it, the budgets and the floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - ``ring_clk`` and the shift clock
     - 100 MHz, asynchronous to ``clk``
   * - primitive port (west)
     - 470 ps input and output delay
   * - AXI4 port (east)
     - 590 ps input and output delay
   * - ring port (north)
     - 4.5 ns input and output delay
   * - SLVT share
     - at most 28% of cells, at each level
   * - slice utilization
     - 53% (cells, taps and macros over the core)
   * - channels between slices
     - at most 10 um
   * - routing layers
     - slice M2 to M6, spine M2 to M7, M8 and M9 for power only
   * - static IR drop
     - 3% per rail at 1.25 times the peak workload's power
   * - write port in the peak workload
     - at least 95% of cycles carry a W beat
   * - slice encode rate
     - at least 98% of cycles encode a pair
   * - close latency
     - at most 14 cycles
   * - modes
     - functional with slices on, functional with slices off, scan shift
   * - scan
     - ten chains, none crossing a rail or a clock

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - planned size
     - measured size
   * - ``pbw_slice``
     - 64 bins: input queue, bin walker, bin-state RAM, encoder, packer, tail RAM, readout, outbound buffer, pointer pool
     - 22,000 placed instances, 8 macros
     - 20,361 placed instances with the 8 macros (run ``clean_release14``)
   * - ``pbw_top``
     - spine and eight slices, ``u_slice_0`` to ``u_slice_7``
     - 14,000 placed instances in the spine, 190,000 in all, 64 macros
     - 18,077 in the spine and 180,965 in all, 64 macros (run ``clean_release14``)

Placed instances are every cell and macro of the final layout except tap and fill cells. The planned sizes were estimates made before the first synthesis. The block holds 4.8% fewer instances than planned, within the 15% that the target check allows, with each slice about 7% under its plan and the spine 29% over it.

Each slice holds four ``fakeregfile_64x64`` macros for bin state and four ``fakeregfile_128x64`` macros for the open-block tails. The depth of the reuse FIFO is the parameter ``REUSE_DEPTH``, which may lie from 4 to 7 at the same encode rate. It is 6, because that depth's placed size came nearest the planned 22,000 instances and depth 4 would leave the fourth bin-state macro empty (run ``slice_reuse_depth``).

The supplies are ``VDD`` and ``VSS`` for the spine and ``VDD_PB`` and ``VSS`` for the slices. Inside the slice the nets are called ``VDD`` and ``VSS``, and the top joins each slice's ``VDD`` pin to ``VDD_PB``.

Slice size
~~~~~~~~~~

The slice came under its plan with the clock gates of release 1.3, which replaced the load-enable multiplexers of about 3,000 registers. Release 1.2's slice held 24,303 placed cells (run ``clean_signoff_fourth``), 10.5% over the plan with its macros.

Spine size
~~~~~~~~~~

The plan gave the spine's 14,000 instances without a breakdown by unit, so the count below is compared with the total. It is taken from the final netlist of ``pbw_top`` in run ``clean_release14`` by ``scripts/spine_size.py``. The netlist's flat instance names keep the unit's instance name as a prefix (``u_arbiter.``, ``u_clamp_3.`` and so on). A cell with a unit prefix is counted with that unit. A cell without one is counted with the nearest unit register, clamp, slice input or block output that it feeds. The buffers and clock cells that the flow inserts are counted by the prefix that the flow gives them (``hold``, ``place``, ``clkbuf`` and so on).

.. list-table::
   :header-rows: 1

   * - part
     - registers
     - other cells
     - total
     - what the cells hold or do
   * - AXI master (``u_axi_master``)
     - 1,801
     - 3,668
     - 5,469
     - east buffer of ten 129-bit beats (1,290 registers) with its write enables and ten-way read select, four-entry AW queue, two AW slots, W register and skid buffer, burst and beat counters
   * - allocator (``u_allocator``)
     - 201
     - 1,688
     - 1,889
     - pass base, next block, free space and the next pass's base, a 3-bit pool count for each slice, the pointer bus and its eight valid bits
   * - input (``u_input``)
     - 260
     - 692
     - 952
     - two-word skid buffer of 96-bit words with their slice masks, a 3-bit credit counter and a base request for each slice
   * - arbiter (``u_arbiter``)
     - 244
     - 460
     - 704
     - a 20-bit copy of each slice's request index (160 registers), requests, grants, beat timing and the two halves of the block address
   * - configuration crossing (``u_config_crossing``)
     - 157
     - 169
     - 326
     - the committed copy and the core's copy of the configuration (76 bits each), the toggle and its synchronizer
   * - ring node (``u_ring_node``)
     - 158
     - 376
     - 534
     - working registers, frame header, register number, write data, the held upper bytes of a read and the ring output register
   * - status crossing (``u_status_crossing``)
     - 170
     - 181
     - 351
     - an 82-bit status snapshot and its ring-side copy, request and acknowledge with their synchronizers
   * - broadcast (``u_broadcast``)
     - 105
     - 283
     - 388
     - centre register of the 96-bit bus, the base flag and a valid bit for each slice
   * - pass control (``u_pass_control``)
     - 106
     - 181
     - 287
     - drain count, pass bases and ends, ``PASS_COUNT``, ``ISO_ERROR``
   * - merge (``u_merge``)
     - 130
     - 261
     - 391
     - the OR of the eight clamped 128-bit block buses into the east register
   * - power control (``u_power_control``)
     - 27
     - 47
     - 74
     - ``pwr_iso_en`` synchronizer, hold flop, sequence state and wait counter, and the ready and live flags of each slice
   * - reset synchronizers (three)
     - 6
     - 3
     - 9
     - ``rst_n`` into ``clk`` and ``ring_clk``, ``ring_rst_n`` into ``ring_clk``
   * - clamps (``u_clamp_0`` to ``u_clamp_7``)
     - 0
     - 1,241
     - 1,241
     - one AND gate for each of the 154 output bits of each slice, one enable gate for each slice and one gate for ``hold & ~scan_en`` common to all eight
   * - clock tree
     - 0
     - 747
     - 747
     - 453 tree buffers, 175 balancing loads, 64 delay buffers, 9 delay cells in front of the spine's gates, 20 at the slice clock pins, 17 at early port registers, the 8 slice clock gates and one inverter on their enable
   * - hold buffers
     - 0
     - 1,869
     - 1,869
     - hold delay on the scan chains, on ``prim_data`` and on functional paths
   * - repair buffers
     - 0
     - 2,487
     - 2,487
     - slew, capacitance and wire-length repair, most of it on the clamped slice outputs along the spine and on the broadcast bus, and 15 setup buffers
   * - port buffers
     - 0
     - 300
     - 300
     - 119 input and 179 output port buffers, and two on the scan outputs
   * - tie cells
     - 0
     - 59
     - 59
     - 24 for ``slice_id`` and 35 for the constant AXI fields
   * - total
     - 3,365
     - 14,712
     - 18,077
     -

The units and clamps make up 12,615 cells, 1,385 fewer than the whole plan, and the flow adds 5,462 buffers, clock cells and tie cells, so the spine holds 4,077 cells (29%) more than planned. The difference against the plan has three parts.

The AXI master is nearly half of the units' cells. Its east buffer is a register file, since the spine has no RAM macro. It holds ten beats because the arbiter books four entries at every grant and frees an entry only when its beat has left the W register, up to about nine cycles after the grant. Ten entries let a grant go out every four cycles, which keeps the W channel saturated.

The clamps add 1,241 cells. Every slice output bit needs its own AND gate on ``VDD`` beside the slice, so their number follows from the 154 outputs of the slice. The per-slice state in the arbiter, allocator and input (index copies, pool counts and credits) grows in the same way with the slice count. The arbiter's index copies let an AW take its address from the request rather than from the merged bus.

The hold buffers, repair buffers, port buffers, clock tree and tie cells are inserted by the flow. Hold buffers sit on the scan chains, because the flow's mode leaves ``scan_en`` free so that the shift paths between flops with different clock arrivals get hold repair. The ``prim_data`` bits need hold delay because their minimum input delay is 0 against the clock at the block's registers. The repair buffers follow from the spine's length, since the slice outputs and the broadcast bus run up to about 400 um along it.

Data flow
---------

A primitive enters the spine's input buffer at the west end. The spine decodes which slices the primitive's rectangle touches and launches the word once each of those slices has a credit. A register at the centre of the spine drives one 96-bit broadcast bus to all eight slices, with one valid bit for each slice.

Bin (x, y) belongs to slice (x mod 4) + 4 (y mod 2), so small primitives spread over the slices and a full-screen primitive gives each slice 64 pairs. Each slice walks its own bins inside the rectangle, one primitive-bin pair a cycle. For each pair it reads the bin's state, chooses a code and appends the code to the bin's open 64-byte block. Because one slice handles every pair of a bin, the pairs of a bin stay in primitive order.

When a block closes, the slice reads it out of the tail RAM into its outbound buffer and raises a burst request with the block's index. An arbiter at the east end of the spine grants one burst at a time. The granted slice drives four 128-bit beats onto its block bus, and the eight clamped block buses are ORed along the spine into a register at the east end, from which the AXI master writes them. Block indices flow the other way, from the spine's allocator into a pool of four free indices in each slice.

An end-of-pass marker goes to all eight slices. Each slice then ends the list of every bin it owns, writes the last blocks and reports the walk done. The spine pulses ``prim_pass_done`` once every block of the pass has its write response.

Slice pipeline
--------------

A slice encodes one pair a cycle through the stages below.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - IQ
     - input queue of six words under credits, bypassed when empty
   * - WK
     - walks the slice's bins inside the rectangle, one a cycle (all 64 for an end-of-pass marker), and presents the bin-state read address
   * - RD
     - takes the bin state from the RAM, or from a forwarding source when an older pair of the same bin is still in flight
   * - EN
     - matches the three vertices against the reuse FIFO, chooses the code, updates FIFO and winding, computes the new packing offset and decides whether the block closes
   * - PK
     - shifts the code into the partial word, writes completed 64-bit words to the tail RAM and writes the new state back to the bin-state RAM
   * - RO
     - reads a closed block out of the tail RAM into the outbound buffer
   * - OB
     - holds two closed blocks, requests a burst with the block index and sends four beats after each grant

Forwarding
~~~~~~~~~~

A pair in RD has three older pairs whose state may not yet be in the RAM copy it read: the pair in EN, the pair in PK, and the pair that PK wrote on the edge that captured this read. PK's last write is therefore kept one more cycle as a third forwarding source. The youngest matching source wins. PK also forwards its new partial word to the pair in EN when both have the same bin, because EN took its state before PK had shifted the older code in.

Forwarding must survive a hold. While RD is held, the bin-state RAM is read again at RD's own address on every held edge, and the compare against the write on that same edge is kept, so the three sources always describe the state after the newest write. A held EN pair also takes the partial word that PK forwards. Without these two rules a pattern such as A, B, C, A with C held in EN loses A's code.

Holds
~~~~~

A close claims its outbound slot and its pool pointer in EN, at the cycle it is decided. Nothing is reserved at the walker, because two undecided pairs are always ahead of a new one and a reservation there would cap the slice at two pairs in three cycles.

WK, RD and EN hold for one cycle, and PK takes a bubble, while EN holds a close that cannot go on. That is the case when any of these is true:

* PK still holds the previous close, because the tail RAM's read port serves one close over two edges.
* No outbound slot is free.
* No pool pointer is free.
* The write-behind register (below) is occupied.

The hold is decided from registered flags only, to keep it out of the encoder loop.

Encoder loop
~~~~~~~~~~~~

The loop runs from the EN register through the forwarding select, the vertex matches, the code choice and the offset adder back into the EN register, and it must close in one cycle. The RTL matches against the RAM copy and every forwarded copy in parallel and selects late. It takes the new offset from sums precomputed for each code length, so no carry chain follows the match. The loop must stay under about 75% of the period at the slow corner, with few SLVT cells.

Bin-state word
~~~~~~~~~~~~~~

Each bin has one 256-bit entry across the four bin-state macros.

.. list-table::
   :header-rows: 1

   * - field
     - bits at depth 6
     - bits at depth 7
   * - reuse FIFO, 20 bits an entry
     - 120
     - 140
   * - FIFO head and fill
     - 6
     - 6
   * - winding
     - 1
     - 1
   * - last draw ID
     - 12
     - 12
   * - partial word and its fill
     - 70
     - 70
   * - word index in the open block
     - 3
     - 3
   * - open block index, relative to ``PB_BASE``
     - 20
     - 20
   * - total
     - 232
     - 252

The word has no field for the last two strip vertices. A restart pushes ``v0``, ``v1`` and ``v2`` in strip order, hits included, so FIFO entries 0 and 1 are always the last two vertices of the strip (Interface, section "Codes"). The encoder, the reference model and any list reader follow this rule.

A fill of 0 means that the bin has no code in the current list. Its first pair is then always encoded as a restart that carries its draw ID, whatever the stored draw ID, winding and FIFO hold. This keeps a list decodable from its head block after an end of pass, a reset or a power cycle.

Tail RAM and readout
~~~~~~~~~~~~~~~~~~~~

The tail RAM holds each bin's open block as two 256-bit entries at address {bin, half}, with word w of the block in macro w mod 4. The longest code is 78 bits, so one code can complete two words in a cycle, and those always fall in different macros.

When EN decides a close, RO reads half 0 on the closing pair's PK edge and half 1 on the next edge. The following rules keep the reads and writes apart:

* Words that the closing pair writes on either read edge reach RO through a bypass, not through the macro.
* A word of the bin's next block that would be written to an entry on the edge that reads it waits in a write-behind register.
* The write-behind word stays in its register until its macro's write port is free on an edge, so it never shares the port with a later pair's word.
* EN holds a close while the write-behind register is occupied.

The readout drives zeros for words of the block that the list never wrote, because the macro keeps old data.

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each bank of both RAMs has two clock gates in its wrapper, one on its read clock and one on its write clock. A bank's read clock runs only on an edge that reads it and its write clock only on an edge that writes it. The gates' enables are the wrappers' read and write terms, so the state RAM's write clock also runs for the bin-state clear, and its read clock runs for the re-read of a held pair's bin, which forwarding needs. Both gates of a bank pass the clock in scan shift.

A stopped read clock leaves the macro's read data undefined, so the design uses read data only in the cycle after its own read edge and never after an edge without a read. RD takes the state RAM's data in the cycle after the walker's read, including each re-read while held, and RO merges the tail RAM's data in the cycle after each of its two read edges. Two RTL assertions check both rules in every bench run.

Latency budget
--------------

A single-bin primitive that closes its bin's block must have the block's first W beat transfer within 14 cycles of its own transfer on the primitive port, with ``axi_awready`` and ``axi_wready`` high and no other traffic. The path is planned at 12 edges.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - register loaded
   * - E0
     - spine, west
     - input buffer
   * - E1
     - spine, centre
     - broadcast bus
   * - E2
     - slice
     - input queue head
   * - E3
     - slice
     - bin-state read address
   * - E4
     - slice
     - bin state after forwarding
   * - E5
     - slice
     - encoder, with the close decision, and the burst request with its block index
   * - E6
     - slice and spine east
     - tail half-0 read address, and the request at the arbiter
   * - E7
     - slice and spine east
     - beats 0 and 1 in the outbound buffer, and the grant at the arbiter
   * - E8
     - slice
     - grant register
   * - E9
     - slice
     - beat 0 on the slice's block bus
   * - E10
     - spine, east
     - merged beat
   * - E11
     - spine, east
     - AXI AW and W output registers
   * - E12
     - east pins
     - first W beat transfers

This leaves two cycles of the bound spare. Every spine hop is one cycle over at most about 400 um, which the slow corner allows without a repeater stage. If placement shows that the merge needs another stage, the stage must be added for every slice alike. Every slice must have the same number of registers from its grant to the east merge register, or bursts from different slices overlap there.

Throughput
----------

The front end can send one primitive a cycle, and each slice encodes one pair a cycle. Under restart codes of 66 bits a block closes every seven pairs, so eight busy slices produce about 4.6 beats a cycle against the one beat a cycle that the AXI port can take. The write port is then the bottleneck and must stay saturated.

.. list-table::
   :header-rows: 1

   * - figure line
     - goal
     - bench run
   * - ``FIGURE write_beats_pct N``
     - at least 95, W beats per cycle in the peak workload with ``axi_wready`` high
     - ``test=workload``
   * - ``FIGURE slice_pairs_pct N``
     - at least 98, pairs per cycle in one slice fed back-to-back single-bin primitives of one bin
     - ``test=encode_rate``
   * - ``FIGURE close_latency_cycles N``
     - at most 14, the worst case over the west-most and east-most slices
     - ``test=latency``

The peak workload is large primitives of random size and position under restart codes, with all slices busy and the write port saturated. It also gives the activity for power and IR drop. Full-screen primitives are not used for the goal because every bin then fills in step, blocks close in waves and the port idles between them (about 87% of cycles in a cycle model). That case is recorded with its own figure in the run records.

Spine
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - input
     - two-word skid buffer at the west edge, with ``prim_ready`` from a register
   * - credits
     - six credits for each slice, kept with the input buffer, and the decode of the slices that a rectangle touches
   * - broadcast
     - register at the spine's centre driving the 96-bit bus, a valid bit for each slice and the base flag
   * - allocator
     - reserves 512 head blocks for each pass, hands out 20-bit indices one a cycle round robin into the slices' pools, and stalls while the region is full
   * - merge
     - east arbiter granting one four-beat burst at a time, back to back, and the OR of the eight clamped block buses into the east register
   * - east buffer
     - holds beats in flight while ``axi_wready`` is low, and the arbiter grants only into free space
   * - AXI master
     - registered AW and W outputs, skid buffers on the ready inputs, one ID, up to 16 bursts outstanding
   * - pass control
     - ``prim_pass_done``, the pass registers and ``PASS_COUNT``
   * - ring node
     - frame handling and the working registers, on ``ring_clk``
   * - configuration crossing
     - committed copy and toggle on the ring side, copied into the core
   * - status crossing
     - request and acknowledge from the ring side to the core
   * - power control
     - synchronized ``pwr_iso_en``, hold flop, slice clock gates, slice reset sequence and slice ready tracking
   * - clamps
     - one kit AND gate for every slice output, on ``VDD``, beside the slice's port edge

Every slice output is idle at 0, so every clamp is an AND gate. The clamp enable is ``pwr_iso_en | (hold & ~scan_en)``, where hold is the power control's flop. The clamps therefore stay open during scan shift, when the hold flop toggles as part of chain 8.

The AXI master lets a burst's four beats go from the cycle after its address is accepted, so that no beat leads its address. ``axi_awready`` reaches registers only, through at most two gates: the AW slots' valid flags and read pointer, the count of addresses reserved, and a one-cycle copy of the handshake that the beat count adds in the next cycle, while that copy alone already lets the beats go. ``axi_wready`` selects the load of the W register and of its skid register, whose data come from the east buffer.

The AXI address of a burst comes from the arbiter's copy of the request index, never from the merged bus, so a burst whose beats are clamped still goes to its own block. Once the synchronized ``pwr_iso_en`` is high, the arbiter grants no new burst, and every burst already granted completes with its own address.

Allocation and passes
~~~~~~~~~~~~~~~~~~~~~

The head block of bin g in a pass with base B is B + g, and the 512 heads are contiguous. If they do not fit before the end of the region, the pass before keeps the blocks up to the end and the heads start at block 0, as Interface, section "Allocator and passes", gives. Every other block comes from a slice's pool, and the allocator refills pools only from above the current pass's heads.

The end-of-pass walk appends a link code to every bin, writes the open block and leaves the bin empty. A walk step needs no pointer and no new space. Each slice drops its pool once its walk is done and pulses ``sts_flushed``. Once all eight have done so, the spine reserves the next pass's heads, refills the pools and sends the new base ahead of the next pass's first primitive. ``prim_pass_done`` does not wait for that reservation. Because pools are dropped at every pass end, no pointer outlives its pass, and every block of a pass lies between its base and its end, the value of ``LAST_PASS_END`` that the pass leaves.

The spine sends no base and no index to a slice that is switched off, in reset or clearing. After every slice reset it counts all pools as empty, resends the current base and refills the pools before it gives any credit.

Power domains and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``pwr_iso_en``
     - ``scan_en``
     - clocks
   * - ``func_on``
     - 0
     - 0
     - ``clk`` 1.176 ns, ``ring_clk`` 10 ns
   * - ``func_off``
     - 1
     - 0
     - ``clk`` 1.176 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 0
     - 1
     - both at 10 ns

The slice level has the modes ``func`` and ``shift``.

The SoC power controller switches the slices off only when the block is drained. It raises ``pwr_iso_en``, which closes the clamps at once, and then removes ``VDD_PB``. The spine sets its hold flop from the synchronized enable, stops granting bursts and lowers ``prim_ready``. To switch on, the controller restores ``VDD_PB`` and lowers ``pwr_iso_en``. The hold flop keeps the clamps closed while the spine runs the slice clocks with the slice reset asserted for a few cycles. The spine then opens the clamps, releases the slice reset and waits for every slice to clear its 64 bin-state entries and raise ``sts_ready``. It resends the current base, refills the pools and only then gives credits.

If ``pwr_iso_en`` rises after the first word of a pass and before every slice has ended that pass's lists, the spine sets ``STATUS.ISO_ERROR``, completes every granted burst with zero data, discards the pass and drops the primitives that no slice has taken. The next pass starts at the same base. A pass whose lists every slice has ended completes, because its blocks have already left the slices and only its write responses are outstanding. Interface, section "Power, isolation and resets", gives what is seen at the ports.

The UPF declares the ``VDD`` and ``VDD_PB`` domains, the isolation of every slice output by the clamps with ``pwr_iso_en`` as the enable source, and the supplies.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - clocks
   * - ``clk``
     - 1176 ps, 10 ns in shift
     - west edge
     - the spine's core registers and, through one clock gate per slice, the eight slices
   * - ``ring_clk``
     - 10 ns
     - north edge
     - the ring node and the ring side of the crossings

The two clocks are asynchronous. The top's tree runs along the spine and is balanced against the slices' own insertion delay, taken from their timing views, so that the registers on both sides of every slice port clock within the skew that the sign-off allows. Every signal between spine and slice is registered at both ends. Each clock gate has its test enable on ``scan_en``.

Clock gating
~~~~~~~~~~~~

Registers that load under a common enable sit behind a clock gate, which is always the project's wrapper ``pbw_clock_gate`` written in the RTL, never one inferred by synthesis. In the slice, 26 gates hold about 94% of the flops, among them the pair registers of WK, RD, ST and EN behind the hold, the kept copy and the write-behind word of PK, the outbound slots and the queue entries above its count. In the spine, 35 gates hold about 70% of the flops, among them the FIFO and AW queue entries under their write pointers, both crossings' copies and the ring node's configuration registers. The register-file gates are described with the slice pipeline.

Three rules apply to every gate:

* Its enable is true on every edge where one of its registers must change, its reset and the bin-state clear included.
* Its test enable is on ``scan_en``, so every gate passes the clock in scan shift.
* Its enable comes from registers only, never from a budgeted input port (``prim_valid``, ``axi_awready``, ``axi_wready``, ``ring_in_valid``, the slice's inputs from the spine) or from a slice output. A gate's enable is timed against the clock at the gate, which arrives earlier than at its registers.

Registers whose only possible enable is a budgeted input stay ungated, among them the slice's first queue entry, its pool input and the spine's input buffer and AXI skid registers.

The tree builder puts the gates on a tree of their own and times them early. After the tree, the hooks add delay cells in front of each gate whose registers clock early against the ungated registers of the same clock, and the scan chains take each gate's flops together, so that paths between branches need few hold buffers. At the top, the ungated registers that remain lie sparse along the spine, so the hook first buffers every clock wire longer than 50 um to hold the clock slew at the registers.

Every path between the clocks, and from an asynchronous input, goes through one of the schemes below and is bounded in the constraints with a written reason.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - ``rst_n``
     - pin, ``clk``
     - reset synchronizer
   * - ``rst_n``
     - pin, ``ring_clk``
     - reset synchronizer, for the committed copy and the toggle
   * - ``ring_rst_n``
     - pin, ``ring_clk``
     - reset synchronizer
   * - ``pwr_iso_en``
     - pin, ``clk``
     - two-flop synchronizer (the clamps take the pin directly)
   * - configuration
     - ``ring_clk``, ``clk``
     - committed copy qualified by a synchronized toggle
   * - status
     - ``clk``, ``ring_clk``
     - request and acknowledge

Resets
------

``rst_n`` and ``ring_rst_n`` are active low. Both their assertion and their release pass a two-flop synchronizer, and no register is reset asynchronously, because the kit's scan flops have no asynchronous reset.

A ``rst_n`` alone resets the spine, the slices, the allocator, every status bit, the core's configuration and the committed copy on the ring side. The slices then clear their bin states. The ring's working registers and any frame on the ring are left alone. The core copies the committed copy at its reset exit, and since that copy was reset too, a half-written configuration never reaches the core.

A ``ring_rst_n`` alone resets the ring node and its working registers and drops a frame in flight. The committed copy, its toggle and the whole core keep running, so traffic continues at the committed base. The status crossing is reset only through ``rst_n``, so under ``ring_rst_n`` it keeps refreshing the status copies, and a read after the node's reset returns a value at most 16 ``ring_clk`` cycles old.

A slice reset, from the power-up sequence, empties every bin, the input queue, the pool and the outbound buffer of each slice. The spine, the allocator and the configuration are untouched, and the spine marks every pool empty.

No port accepts a transfer while the logic behind it is in reset or clearing. ``prim_ready`` stays 0 until the slices have cleared and the first pass has its heads. ``axi_awvalid`` and ``axi_wvalid`` stay 0 and ``axi_bready`` is 0 during a core reset. The ring node forwards nothing while ``ring_rst_n`` is asserted. You find the minimum reset lengths in Interface, section "Resets".

Scan
----

The kit's scan flops are swapped in by the project's own scripts, because the flow's scan insertion does not work on ASAP7. There are ten chains.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - rail
   * - 0 to 7
     - slice k's registers, in slice k
     - ``VDD_PB``
   * - 8
     - the spine's ``clk`` registers
     - ``VDD``
   * - 9
     - the spine's ``ring_clk`` registers
     - ``VDD``

No chain crosses a rail or a clock, and no chain ends on the first stage of a synchronizer. In shift mode both clocks run at 10 ns, ``pwr_iso_en`` is 0 and the clamps stay open.

Floorplan
---------

The die is a long rectangle. A horizontal spine runs through its middle, with four slices below it in orientation R0 and four above it in orientation MX, so that every slice's port edge faces the spine. The front-end port is at the west end of the spine and the AXI port at the east end. The ring port is on the north edge above the channel between the second and third upper slices, from which the ring wires run straight down to the ring node at the spine's centre. Channels between slices are at most 10 um.

The outline below is the design. It was frozen with the RTL as a 103.68 um square slice and a 442.368 x 234.36 um die, and release 1.3 made the slice 6.48 um shorter after its clock gates had removed a tenth of its cell area (see Slice outline). The slice is now 103.68 x 97.2 um (10,077.7 um2) and the die 442.368 x 221.4 um (97,940.3 um2). The sign-off holds them under the die-area goals of the two levels, at most 10,750 um2 for the slice and 103,674 um2 for the top. The subsections below derive the slice from its cells and macros, the spine from its wiring and the die from both.

Slice outline
~~~~~~~~~~~~~

The four 64x64 macros measure 8.36 x 28 um and the four 128x64 macros 8.36 x 33.6 um, about 2,060 um2 together. The first synthesis and placement of the slice gave about 3,100 um2 of placed cells and tap cells for about 22,000 instances. At 53% utilization the core is (3,100 + 2,060) / 0.53, about 9,740 um2, which is 98.7 um square. The core is rounded up to 99.36 um, a multiple of 2.16 um, which is the common step of the 0.27 um rows and the 0.048 um M4 tracks of the macro pins. A ring of 2.16 um around the core for the pins and the grid's ends makes the slice 103.68 um square.

The first placement filled 52.0% of this core, and the routed slice fills 54.3% (run ``slice_route_sixth``). Both lie within two points of the 53% target.

The clock gates of release 1.3 replaced the load-enable multiplexers of about 3,000 registers, and the placed cells and taps fell to about 2,680 um2. In the square core the placement then filled 48.0% (run ``clean_gated_first``), outside the target. The core was therefore cut to 92.88 um in height, a multiple of 2.16 um, so that the slice is 103.68 x 97.2 um. Its width along the spine, the pin edge and the macro columns at the bottom edge stay as they were, and only the strip of logic above the macros is 6.48 um lower. The placement fills 51.4% of the new core and the global route 54.7% (run ``slice_short_place``). The next lower step of 2.16 um would put the routed slice, with its clock tree and hold buffers, at about 56%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The macros stand along the edge away from the spine, flush with the core edge, the bin-state macros in one half and the tail macros in the other. Each macro has 208 or 210 signal pins on its left edge in M4, and each pin's wire must turn onto a vertical track in a channel beside the macro. M3 and M5 give about 48 vertical tracks per um, and about half of them are free beside the M5 straps and vias, so a channel is about 9 um wide. A macro with its channel takes about 17.4 um.

Eight macros with their channels need about 136 um, so one row does not fit in the 99.36 um core. The macros therefore stand in two groups of two columns, each column two macros high with a 10 um pin channel on its left, the bin-state macros at the bottom left and the tail macros at the bottom right, with about 26 um between the groups for the encoder and the packer. The macros obstruct only M1 to M4, so the wires of the lower macro cross the upper one on M5 and M6. The input queue, the walker and the outbound buffer sit in the strip near the spine edge. A global route of the first placed slice judged this arrangement without overflow, with M3 the busiest layer at 61%.

The slice has 282 signal pins, all on its spine edge.

Spine height
~~~~~~~~~~~~

The spine's cells take only about 2,920 um2 (run ``top_route_second``), so its height is set by the wires that run along it. At its busiest cross-section these are the broadcast bus with its valid bits (105), the merged block bus (128), the pointer bus with its valid bits (28), the burst requests and indices (up to 8 x 21) and a few control wires for each slice, about 500 in all. The horizontal layers M4 and M6 give about 36 tracks per um, of which about 55% are usable beside the power straps and the cells' pins, which gives about 25 um. The spine is 27 um tall, 100 rows of 0.27 um, which leaves a margin for the long nets' repeaters.

Die size
~~~~~~~~

The die is built from the slice outline:

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - um
   * - width
     - 4 slices of 103.68, 3 channels of 6.048 and 2 spine ends of 4.752
     - 442.368
   * - height
     - 2 slices of 97.2 and the spine of 27.0
     - 221.4

The channels are 6.048 um, a multiple of 0.432 um (the common step of the 0.054 um sites and the 0.048 um M5 tracks of the slice pins), and carry only the top's power straps and the slice clocks. Bumps lie on a 50 um grid with one row on the spine's axis, at 110.7 um. The rows 50 um and 100 um from the axis land on the die with their 16 um pads, so each row of slices gets two bump rows. The upper slices are mirrored about the x axis, so that every slice faces the spine with its pin edge.

Layers and bumps
~~~~~~~~~~~~~~~~

Slices route on M2 to M6 with their power pins on M6. The spine routes on M2 to M7. M8 and M9 carry power only. ``VDD_PB`` and ``VSS`` bumps lie over the slices and ``VDD`` and ``VSS`` bumps over the spine, alternating on the grid. The top's M7 straps land on the slices' M6 power pins, and ``VSS`` is joined in metal between the domains.

Power grid and IR drop
----------------------

Static drop scales with current, so 3% at 1.25 times the peak workload's power is 2.4% at the workload's power, which is what the sign-off computes. The budget is shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - path
   * - ``pbw_slice``
     - 0.6%
     - 4.2 mV
     - M6 pins to the cells
   * - ``pbw_top``
     - 1.8%
     - 12.6 mV
     - bumps to the slice pins and the spine's cells

Power
~~~~~

Two power figures are in use. The requirements' estimate sized the first grid. The sign-off's figure comes from the workload on the final netlist and decides. The sign-off figures below are those of run ``clean_release13_third`` for release 1.3 and ``clean_signoff_fourth`` for release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - each slice
     - spine
     - whole block
   * - requirements' estimate at the typical corner
     - 22 to 28 mW (14 mW of macros, 8 to 14 mW of logic)
     - about 10 mW
     - 
   * - sign-off, release 1.2
     - 59.2 mW (51.5 mW of macros)
     - 8.3 mW
     - 482.2 mW
   * - sign-off, release 1.3
     - 27.8 mW (25.2 mW of macros)
     - 6.0 mW
     - 228.4 mW

The estimate gives each 64x64 macro 1.5 mW and each 128x64 macro 2.0 mW. The sign-off takes the register files' own Liberty power, which is a typical-only view, and adds the same 1.5 mW and 2.0 mW to each instance as the limits' per-macro estimate (``macro_mw``), so 14 mW of every slice's figure is that estimate whatever the register files do. The power and drop figures are estimates for as long as the register files have no other view.

The register files' Liberty charges 1.345 pJ on every edge of each clock pin, whether or not the edge reads or writes, which is 2.29 mW a pin at 850 MHz. In release 1.2 every register file and every register took its clock in every cycle, so 37.5 mW of a slice's 59.2 mW was register-file clocking and the block drew as much at idle as at the peak workload. Release 1.3 gates each register-file clock by its access and about 94% of the slice's flops and 70% of the spine's by their load enables (see "Clock gating"). At the peak workload the state RAM reads in 86.5% of the cycles and writes in 15.4%, and each tail bank reads in 5.2% and writes in 2.0 to 4.6% (own run of the locked testbench's workload).

.. list-table:: Power at the peak workload by group, each slice (mW)
   :header-rows: 1

   * - group
     - release 1.2
     - release 1.3
   * - register files, Liberty
     - 37.49
     - 11.17
   * - register files, per-macro estimate
     - 14.00
     - 14.00
   * - clock tree and clock gates
     - 4.09
     - 1.56
   * - registers
     - 3.29
     - 0.79
   * - combinational
     - 0.36
     - 0.29

A slice leaks about 1.07 mW at the typical corner, of which the register files leak 1.03 mW and the standard cells 42.8 uW in release 1.2 (LVT 12.0, RVT 1.3, SLVT 29.5 uW) and 40.6 uW in release 1.3 (LVT 15.0, RVT 1.1, SLVT 24.5 uW). A threshold swap would therefore recover almost nothing, and none is made.

Bumps
~~~~~

Bumps stand on a 50 um grid with 16 um pads. The columns lie at x = 21.184 + 50k um (k = 0 to 8), centred on the die, and the rows at the spine's axis (y = 110.7 um) and 50 um and 100 um to either side of it. A bump carries the power rail of its row where its row and column numbers, counted from the axis and from the west, add up to an even number, and ``VSS`` where they add up to an odd one.

.. list-table::
   :header-rows: 1

   * - row
     - y (um)
     - power rail
     - bumps
   * - upper slices
     - 210.7 and 160.7
     - ``VDD_PB``
     - 9 ``VDD_PB`` and 9 ``VSS``
   * - spine
     - 110.7
     - ``VDD``
     - 5 ``VDD`` and 4 ``VSS``
   * - lower slices
     - 60.7 and 10.7
     - ``VDD_PB``
     - 9 ``VDD_PB`` and 9 ``VSS``

``scripts/bump_sources.tcl`` turns each bump into feed points on the M9 straps of its net under the pad, three on each strap, 6 um apart. It stops if a bump meets no strap of its net.

Sheet model
~~~~~~~~~~~

A bump that feeds a disc of radius R through a pad of radius r0 on a sheet of resistance Rs drops

   ΔV = I Rs (ln(R / r0) - 1/2) / (2π)

Each rail has 18 bumps over the slice rows (442.368 x 194.4 um), so one bump serves about 4,800 um2, a disc of R = 39 um. With r0 = 8 um the bracket divided by 2π is 0.173. The effective sheet of one net on one layer is the layer's 0.401 ohm/sq, as the sign-off reads M7 to M9, times that net's strap pitch over the strap width.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps of one net
     - ohm/sq
   * - M9
     - vertical
     - 2.0 um every 6.25 um
     - 1.25
   * - M8
     - horizontal
     - 1.7 um every 5.4 um
     - 1.27
   * - M7 over the slices
     - vertical
     - 0.544 um every 1.232 um
     - 0.91

M7 and M9 together give 0.53 ohm/sq vertically, and the geometric mean with M8 is 0.82 ohm/sq. At 37.6 mA a bump the model gives 5.3 mV (0.76%).

The drop analysis does not spread a slice's current over its area. It draws all of it from the middle of the slice's M6 pins, 51.84 um from the slice's left edge, so each slice is a line sink of 84.6 mA. That current must reach the line on M8, the only horizontal layer of the top, which roughly doubles the model's figure. M8 is already close to the kit's limits of 2.0 um width and 1.0 um spacing between long straps, so the measured drop below is close to the lowest that this layer stack and bump map allow.

Grid
~~~~

The spine and the slice rows are separate PDN grids, and the slices have a macro grid on M7.

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - nets
     - width (um)
     - pitch of one net (um)
     - spacing (um)
   * - slice rows
     - M9
     - ``VDD_PB``, ``VSS``
     - 2.0
     - 6.25
     - 1.125
   * - slice rows
     - M8
     - ``VDD_PB``, ``VSS``
     - 1.7
     - 5.4
     - 1.0
   * - over the slices
     - M7
     - ``VDD_PB``, ``VSS``
     - 0.544
     - 1.232
     - 0.072
   * - spine
     - M9
     - ``VSS``, ``VDD``
     - 2.0
     - 12.5
     - 4.25
   * - spine
     - M8
     - ``VDD``, ``VSS``
     - 2.0
     - 6.0
     - 1.0
   * - spine
     - M7
     - ``VDD``, ``VSS``
     - 0.288
     - 5.4
     - 1.2

M9 repeats eight times in the bump pitch, so every slice-row bump has three straps of its net under its pad. M8 repeats at the 5.4 um pitch of the slices' M6 pins. The M7 straps alternate between the rails, land on every M6 pin of every slice, and place one strap of each rail 0.308 um beside the line from which the analysis draws the slice's current. Every crossing of two straps of one net has a full via array, with a cut pitch of 0.078 um between M6 and M7 and 0.114 um between M8 and M9. The spine's M7 is unchanged and leaves 5,744 of the 6,912 M7 tracks over the spine free for signals.

The spine's M9 puts ``VSS`` in every second ``VSS`` column of the slice rows and ``VDD`` in the others. ``flow/pbw_top/power_join.tcl`` bridges the ``VSS`` columns that continue through the spine and every ``VDD_PB`` column across the spine on M9, which joins ``VSS`` of both grids and ``VDD_PB`` of both slice rows in metal. A ``VDD`` strap must never stand in a ``VDD_PB`` column, because it would face the switched rail end to end at the spine's edge, and the hook stops with FLW-0904 if one does. If you move the M9 straps, keep the columns aligned in this way.

Measured drop
~~~~~~~~~~~~~

The grid was judged on the floorplan with the sign-off's resistances, 59.2 mW on each slice, the feed points as the only sources and the spine's 8 mW spread over its tap cells. The figures of the routed top come from its sign-off run.

.. list-table::
   :header-rows: 1

   * - rail
     - this grid, on the floorplan
     - worst place
     - previous grid, sign-off of ``top_route_second``
   * - ``VDD_PB``
     - 1.56% (10.9 mV)
     - ``u_slice_3``
     - 4.06% (28.4 mV)
   * - ``VSS``
     - 1.64% (11.5 mV)
     - ``u_slice_4``
     - 3.51% (24.6 mV)
   * - ``VDD``
     - 0.62% (4.3 mV)
     - east end of the spine
     - 0.53% (3.7 mV)

Both switched-rail figures are within the top's 1.8% share, with about 0.2% to spare. On the floorplan ``VDD`` reads about 0.1% higher than on the routed top, because the tap cells load the spine's ends more than its cells do.

Inside the slice
~~~~~~~~~~~~~~~~

Inside the slice, M1 and M2 rails and M5 and M6 straps carry the current from the M6 pins to the cells. The M6 straps stand 5.4 um apart and the M5 straps 2.7 um apart, and 1.35 um apart over the register files, whose supply bars on M4 take most of the slice's current. The sign-off's drop is 0.43% on each rail at the workload's 59.2 mW.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``tb/pbw_model.sv``) follows Interface alone and does not depend on the RTL. For a stream of primitive words it produces, pass by pass, the exact code area of every block of each bin's list, in list order. It does not predict the indices of blocks after the head block, which are free.

Testbench
~~~~~~~~~

The self-checking top-level testbench (``tb/pbw_tb.sv``) is written from the specification, independently of the RTL. It drives the primitive port and the ring, keeps a memory behind an AXI slave model, and at each ``prim_pass_done`` follows every bin's list from its head block and compares it with the model. The slice is tested where it stands, inside the top. The bench has twelve runs, under 40 seconds together.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``workload``
     - the peak workload with the write port saturated, giving ``write_beats_pct`` and the activity for power
   * - ``encode_rate``
     - back-to-back single-bin primitives of one bin, giving ``slice_pairs_pct``, then on one bin of every slice each code length placed to end exactly on a 64-bit word, sent 1 to 4 pairs after the bin's previous pair
   * - ``latency``
     - closing single-bin primitives in the west-most and east-most slices, giving ``close_latency_cycles``; then every slice's first close must take one of the eight indices after the pass's 512 heads, and no two slices the same one, because the pools are refilled in turn and empty at the start of a pass
   * - ``backpressure``
     - random low ``axi_wready`` and ``axi_awready``, with repeated primitives over two and three bins of one slice while the outbound buffers are full
   * - ``end_of_pass``
     - end of pass over bins holding 0, 1, 3 and 7 words, streams of two-bin restart primitives, and a single-bin restart stream
   * - ``alloc_full``
     - a pass that fills the region to within 100 blocks, light passes freed until the allocator wraps, and a reservation that skips the region's end
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic with a configuration written but not committed, then an access in the first cycle after the reset ends
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic, then a frame in the first ring cycle after the reset ends
   * - ``power_cycle``
     - slices switched off between passes at several times, including during the pool refill, and a first draw ID of the new pass equal to the last one before
   * - ``ring_access``
     - every register written and read, unlisted numbers, frames for another node and cut frames
   * - ``iso_busy``
     - ``pwr_iso_en`` raised at several phases of a burst, then power-up and recovery
   * - ``random_mix``
     - a seeded mix of all of the above, with A, B, C, A patterns, FIFO hits pushed again, and strip continue and swap codes

A run that cannot check what it claims fails. That includes a list that cannot be followed, a missing ``prim_pass_done``, a watchdog expiry and a ring read without acknowledge.

RTL assertions
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - assertion
     - checks
   * - tail read port
     - each tail macro sees at most one read address in a cycle
   * - tail entry
     - no tail entry is read and written on one edge
   * - tail write port
     - each tail macro takes at most one write on an edge
   * - merged bus
     - at most one slice drives a nonzero beat onto the merged bus
   * - bin-state read use
     - RD holds a valid pair only after an edge that read the state RAM
   * - tail read use
     - RO passes a half-block on only after an edge that read the tail RAM

Own checks
~~~~~~~~~~

These scripts cover what the sign-off command does not judge. Each must fail when it cannot run.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - scan shift simulation
     - a pattern shifted through each of the ten chains of the final netlists comes out unchanged after the chain's length
   * - four-state simulation (Icarus)
     - no control output (``prim_ready``, ``prim_pass_done``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``, ``ring_out_valid``) is unknown once reset has acted
   * - flat timing
     - both final netlists with each slice's parasitics, at the slow and fast corners in every mode, show no negative slack
   * - power-cycle simulation
     - on the final netlists, with the slices off and their outputs forced unknown, no unknown reaches any spine flop or block output, and after power-up a workload of a few thousand cycles matches the reference model
   * - register-file clocks
     - after the slice's tree, every register-file clock pin is reached from ``clk`` through its own wrapper gate and otherwise only buffers, and every clock gate's test enable comes from ``scan_en``
   * - floorplan and target checks
     - slice utilization within two points of 53%, channels at most 10 um, SLVT at most 28%, pin sides, macro and slice orientation, chains on their own rail and clock, routing layers, skew and insertion delay at the slice ports, and placed instances against the planned sizes

Sign-off
--------

The sign-off command ``signoff`` judges each level from its configuration, ``signoff/pbw_slice.toml`` and ``signoff/pbw_top.toml``. Each includes its locked limits file, which holds the targets above and is never edited here. You run the slice first, because the top's run needs a passing run of the slice on the same layout and RTL::

   signoff run signoff/pbw_slice.toml
   signoff run signoff/pbw_top.toml

The slice is judged in the modes ``func`` and ``shift``, and the top in ``func_on``, ``func_off`` and ``shift``, at the slow and fast corners with extracted parasitics and 5% OCV. The three bench figures are checked as the goals ``bench_write_beats_pct``, ``bench_slice_pairs_pct`` and ``bench_close_latency_cycles``. The design is signed off when one rebuild from a clean checkout (``make signoff``) gives ``SIGNOFF PASS`` at both levels and the own checks pass. Until then each miss is listed in ``signoff/pending`` with its figure.

CI runs ``signoff run --only lock,design,bench`` at both levels, with mutants from the first passing bench and coverage from RTL freeze on, ``signoff run --early`` at both levels, the slice's flow through global placement and the floorplan check.
