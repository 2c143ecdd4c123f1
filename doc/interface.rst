Interface
=========

Ouistreham-PBW takes binned primitives from the front end and writes one control list for each of the 512 screen bins into the parameter buffer in memory. This page gives everything that can be seen at the ports and registers of ``pbw_top`` and at the ports of ``pbw_slice``, in enough detail to build a reference model and a bench from. Times are in cycles of ``clk`` unless a ``ring_clk`` cycle is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous to ``clk`` and synchronized inside
   * - ``prim_valid``
     - in
     - 1
     - west
     - a primitive word is offered (it may fall again without a transfer)
   * - ``prim_ready``
     - out
     - 1
     - west
     - the block accepts the word; a transfer is a cycle with both high
   * - ``prim_data``
     - in
     - 96
     - west
     - primitive word (format below)
   * - ``prim_pass_done``
     - out
     - 1
     - west
     - one-cycle pulse for each end-of-pass marker, once the pass is in memory
   * - ``pwr_iso_en``
     - in
     - 1
     - west
     - isolation enable from the SoC power controller, asynchronous
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 10
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - west
     - scan chain outputs
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - 
     - east
     - AXI4 write master (table below)
   * - ``ring_clk``
     - in
     - 1
     - north
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asynchronous to ``ring_clk`` and synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - a ring byte is present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 8
     - north
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - a ring byte is present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 8
     - north
     - ring byte to the next node

The AXI4 write channels are:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - value
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - byte address of a 64-byte block, ``PB_BASE + 64 * index``
   * - ``axi_awlen``
     - out
     - 8
     - always 3 (four beats)
   * - ``axi_awsize``
     - out
     - 3
     - always 4 (16 bytes a beat)
   * - ``axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - data handshake
   * - ``axi_wdata``
     - out
     - 128
     - beat data, byte ``16 b + k`` of the block in bits ``8k+7:8k`` of beat ``b``
   * - ``axi_wstrb``
     - out
     - 16
     - always all ones
   * - ``axi_wlast``
     - out
     - 1
     - high on the fourth beat of each burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - response handshake; ``axi_bready`` is high whenever the core is out of reset
   * - ``axi_bresp``
     - in
     - 2
     - a response other than OKAY sets ``STATUS.BRESP_ERROR``

The master uses one transaction ID, which is not on the port, so the interconnect must return responses in order. At most 16 bursts are outstanding, counting each burst from its AW transfer to its response transfer, both edges included. Other AXI4 write signals (ID, cache, protection, lock, QoS) are absent and the interconnect takes their defaults. The W beats of a burst follow its AW, never precede it, and bursts go out in the order of their AW.

Primitive word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - vertex reference ``v0``
   * - 39:20
     - vertex reference ``v1``
   * - 59:40
     - vertex reference ``v2``
   * - 64:60
     - first bin column ``x0`` (0 to 31)
   * - 69:65
     - last bin column ``x1``
   * - 73:70
     - first bin row ``y0`` (0 to 15)
   * - 77:74
     - last bin row ``y1``
   * - 89:78
     - draw ID
   * - 90
     - end-of-pass marker
   * - 91
     - strip cut: the primitive must be encoded as a restart
   * - 95:92
     - reserved, ignored

A primitive covers every bin (x, y) with ``x0 <= x <= x1`` and ``y0 <= y <= y1``. A rectangle with ``x1 < x0`` or ``y1 < y0`` covers no bin. Such a word adds no code, but like any other word it opens a pass. The bin number is ``g = 32 y + x``.

A word with bit 90 set is an end-of-pass marker. All its other fields are ignored. It closes the current pass: every bin's list is ended and written, and ``prim_pass_done`` pulses once the whole pass is in memory. The next word after a marker belongs to the next pass.

Bins and slices
---------------

Bin (x, y) is handled by slice ``s = (x mod 4) + 4 (y mod 2)`` at local index ``l = (x div 4) + 8 (y div 2)``. Each slice therefore owns 64 bins, and the pairs of one bin are handled in primitive order by one slice. The order in which a slice walks its bins inside a rectangle, and the order in which blocks of different bins or slices reach memory, are free.

Codes
-----

Each primitive-bin pair appends exactly one code to that bin's list. The code is chosen from the bin's state, which the end of each pass, a core reset and a slice power cycle all set to empty.

Bin state
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - meaning
   * - reuse FIFO
     - the last vertex references pushed, at most ``REUSE_DEPTH`` (6), entry 0 the newest
   * - fill
     - number of valid FIFO entries, 0 in an empty state
   * - winding
     - parity of the next strip triangle, 0 or 1
   * - last draw ID
     - draw ID of the last restart in the list

Every code pushes at least one reference, so a fill of 0 means that the list has no code yet. Pushing into a full FIFO drops the oldest entry.

Reference encoding
~~~~~~~~~~~~~~~~~~

A vertex reference ``v`` is encoded against the FIFO as it stood before the code:

* If ``v`` equals a valid entry, the reference is a hit: bit 0 is 1 and the next 3 bits hold the index of the newest equal entry (4 bits).
* Otherwise bit 0 is 0 and the next 20 bits hold ``v`` (21 bits).

Code choice
~~~~~~~~~~~

Let ``F0`` and ``F1`` be FIFO entries 0 and 1. Strip codes are allowed when the fill is at least 2, the primitive's draw ID equals the last draw ID, bit 91 is clear and ``CTRL.STRIP_EN`` is 1. The expected edge ``(e0, e1)`` is ``(F0, F1)`` when the winding is 1 and ``(F1, F0)`` when it is 0. The encoder then chooses the first case that applies:

.. list-table::
   :header-rows: 1

   * - case
     - code
     - state update
   * - strip codes allowed and ``(v0, v1) = (e0, e1)``
     - continue, with the reference of ``v2``
     - push ``v2``, invert the winding
   * - strip codes allowed and ``(v0, v1) = (e1, e0)``
     - swap, with the reference of ``v2``
     - push ``v2``, keep the winding
   * - otherwise
     - restart, with the references of ``v0``, ``v1`` and ``v2``
     - push ``v0``, then ``v1``, then ``v2``; winding 1; last draw ID takes the draw ID

All three references of a restart are encoded against the FIFO before its pushes. A restart carries the draw ID when the fill is 0 or the draw ID differs from the last draw ID. The first code of every list is therefore a restart that carries its draw ID, whatever the state of the list before.

Because a restart pushes its vertices in strip order, FIFO entries 0 and 1 are always the last two vertices of the strip. A reader rebuilds the triangle of a continue as ``(e0, e1, v2)`` and that of a swap as ``(e1, e0, v2)``, with ``(e0, e1)`` taken from its own copy of the state before the code.

The slices apply the core's ``STRIP_EN`` to each pair as they encode it, so a change also reaches pairs of words accepted before it. Change it between passes if a whole pass must use one value.

Code format
~~~~~~~~~~~

A code is a string of bits, given here from its first bit (bit 0).

.. list-table::
   :header-rows: 1

   * - code
     - bits
     - length
   * - continue
     - opcode 0 (2 bits), reference of ``v2``
     - 6 or 23
   * - swap
     - opcode 1, reference of ``v2``
     - 6 or 23
   * - restart
     - opcode 2, draw flag (1 bit), draw ID (12 bits, only when the flag is 1), references of ``v0``, ``v1``, ``v2``
     - 15 to 78
   * - link
     - opcode 3, end flag (1 bit): 1 ends the list, 0 continues it in the next block
     - 3

A multi-bit field is written least significant bit first, so opcode 2 is the bit 0 followed by the bit 1.

Blocks and lists
----------------

A list is a chain of 64-byte blocks. Bit ``k`` of a block is bit ``k mod 8`` of its byte ``k div 8``. Bits 479:0 hold codes, written from bit 0 with no gap. Bits 499:480 hold the index of the next block, and bits 511:500 are 0. Every bit after a block's link code up to bit 479 is 0.

A code of length ``L`` goes into the open block at offset ``f`` (the number of code bits already in it) when ``f + L <= 477``. Otherwise the block closes: a link code with end flag 0 goes in at ``f``, the block's next index is that of a new block, and the code goes into the new block at offset 0. This leaves room for a link code in every block, and a code never straddles blocks.

At the end of a pass every bin's list ends: a link code with end flag 1 goes in at the open block's offset, the next index is 0, and the block is written. A bin that received no pair in the pass still gets its head block, holding that link code alone.

Block indices count 64-byte blocks from ``PB_BASE``. The head block of bin ``g`` in a pass with base ``B`` is ``B + g``. Every other block of the pass is handed out by the allocator, and its index is free, except that it lies in the region (below) and in no other list.

Allocator and passes
--------------------

The parameter buffer region holds ``N = PB_SIZE`` blocks, indices 0 to N - 1. The allocator keeps the index ``next`` of the next free block, and software keeps ``FREE_INDEX``, the index of the oldest block still in use. A core reset sets ``next`` to 0.

Block 0 has two names, 0 and N. They alternate each time ``next`` passes the region's end, whether it wraps from N - 1 to 0, the heads end at the region's end or the heads skip to block 0, and a core reset starts with 0. ``FREE_INDEX`` naming block 0 under the name of the lap after ``next`` means that every block up to the region's end is free. Otherwise the free space is ``(FREE_INDEX - next - 1) mod N``, so the region is empty when the two are equal.

Each pass first reserves 512 contiguous head blocks. If ``next + 512 <= N`` the base is ``next``. Otherwise the blocks from ``next`` to N - 1 are skipped and the base is 0. The reservation waits until the free space covers the 512 blocks and any skipped ones, and then sets ``next`` to base + 512, or to 0 when that is N. Blocks for the slices' pools are taken one at a time from ``next`` onwards, wrapping from N - 1 to 0, while the free space is at least 1. The pools are filled from the first accepted word of a pass, so a slice power cycle between passes wastes no block.

The first pass reserves its heads once ``CTRL.ENABLE`` is 1 in the core. Each later pass reserves its heads once every slice has ended the lists of the pass before. ``prim_pass_done`` does not wait for that reservation, but no primitive of the new pass is accepted before it. With ``ENABLE`` 0 in the core no further heads are reserved, while a pass whose heads are already reserved takes words and ends as usual.

The end of a pass is the value of ``next`` at the time every slice has ended its lists. If ``next + 512 > N``, the next pass's heads do not fit before the region's end. The pass's end is then block 0 of the next lap, under that lap's name, and the blocks that the next reservation skips go with the pass and are freed with it.

Every block of a pass lies from its base up to the block before its end, in the circular order of the region. The pools' unused blocks count with the pass, so its end can lie up to 32 blocks beyond its last written block, and up to the region's end when the next heads start at block 0. ``LAST_PASS_BASE`` and ``LAST_PASS_END`` take the pass's base and end, and ``PASS_COUNT`` counts it, all three on the edge on which ``prim_pass_done`` rises. To free a pass and every older one, write ``FREE_INDEX = LAST_PASS_END`` and commit. ``FREE_INDEX`` must only move forward through pass ends.

``PB_BASE`` and ``PB_SIZE`` may change only after a core reset, and they must be committed together with ``FREE_INDEX`` 0, no later than the commit that sets ``ENABLE``. The region must hold at least 1,024 blocks.

Configuration ring
------------------

The ring carries frames of six bytes on six consecutive cycles of ``ring_clk`` with ``ring_in_valid`` high, and at least one idle cycle between frames. The node forwards every byte one ``ring_clk`` cycle later on ``ring_out_*``. It changes only frames addressed to it. A burst of valid bytes that is not exactly six long is forwarded as it passes, with the acknowledge bit and read data inserted as in a whole frame when it carries this node's ID, and it writes nothing.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: bits 3:0 node ID, bit 4 write (1) or read (0), bit 6 acknowledge, bits 7 and 5 zero
   * - 1
     - register number (bits 3:0; bits 7:4 zero)
   * - 2 to 5
     - data, least significant byte first

The node's ID is 2. In a frame with that ID the node sets the acknowledge bit in the forwarded header. A write takes effect on the second ``ring_clk`` edge after its sixth byte, once the idle cycle shows that the frame was exactly six bytes long. A read forwards the register's value in place of bytes 2 to 5. Frames with another ID pass unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - bits
   * - 0
     - ``CTRL``
     - read, write
     - 0x2
     - 0 ``ENABLE``, 1 ``STRIP_EN``
   * - 1
     - ``PB_BASE_LO``
     - read, write
     - 0
     - 31:6 address bits 31:6 of the region
   * - 2
     - ``PB_BASE_HI``
     - read, write
     - 0
     - 7:0 address bits 39:32
   * - 3
     - ``PB_SIZE``
     - read, write
     - 0
     - 19:0 ``N``, blocks in the region
   * - 4
     - ``FREE_INDEX``
     - read, write
     - 0
     - 19:0 oldest block still in use (block 0 as 0 or N, as "Allocator and passes" gives)
   * - 5
     - ``COMMIT``
     - write
     - 
     - any write commits registers 0 to 4, and a read returns 0
   * - 8
     - ``STATUS``
     - read
     - 0
     - 5:0, table below
   * - 9
     - ``PASS_BASE``
     - read
     - 0
     - 19:0 base of the pass whose heads were reserved last (the reservation can come before the ``prim_pass_done`` of the pass before)
   * - 10
     - ``LAST_PASS_BASE``
     - read
     - 0
     - 19:0 base of the last pass that ended
   * - 11
     - ``LAST_PASS_END``
     - read
     - 0
     - 19:0 end of that pass: ``next`` when it ended, or block 0 of the next lap (0 or N) when the next pass's heads start there
   * - 12
     - ``PASS_COUNT``
     - read
     - 0
     - 15:0 passes ended since the core reset

Bits outside the listed fields read 0 and ignore writes, and so do unlisted register numbers. The four data bytes of a read come from one value, taken when the first data byte goes out.

Registers 0 to 4 are working registers in the ring domain, and a read returns the written value. The core never sees them directly. A write to ``COMMIT`` loads a committed copy of registers 0 to 4 in one ``ring_clk`` edge, and the core takes that copy within eight ``clk`` cycles. Leave at least eight running ``clk`` cycles between two ``COMMIT`` writes, because the core sees a commit as the change of a toggle, and two changes that it has not yet taken cancel. A ring write that arrives while a commit is being taken by the core changes only the working registers and reaches the core with the next commit.

``STATUS``, the pass registers and ``PASS_COUNT`` are copies of core state that the ring side refreshes continuously. A read returns a value that the register held, at most 16 ``ring_clk`` cycles old.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - name
     - meaning
   * - 0
     - ``ENABLED``
     - ``CTRL.ENABLE`` of the core's copy
   * - 1
     - ``SLICES_READY``
     - 1 once every slice is powered, out of reset and cleared, 0 while the slices are off or coming back
   * - 2
     - ``ISO_ERROR``
     - a pass was discarded because ``pwr_iso_en`` rose before its lists were ended, sticky until a core reset
   * - 3
     - ``BRESP_ERROR``
     - a response other than OKAY arrived, sticky until a core reset
   * - 4
     - ``ALLOC_STALL``
     - a reservation or a pool refill waits for free space
   * - 5
     - ``PASS_OPEN``
     - 1 from the first accepted word of a pass until its ``prim_pass_done``

Operation
---------

Accepting primitives
~~~~~~~~~~~~~~~~~~~~

``prim_ready`` comes from a register and is 0 during a core reset, while the slices clear or are switched off, before each pass has reserved its heads (so also while ``ENABLE`` 0 in the core leaves the next heads unreserved), and whenever the input buffer is full. The input buffer holds two words. A word leaves it once every slice whose bins the rectangle touches has room for it, and an end-of-pass marker leaves it once all eight have. With room in the slices, the block accepts one word a cycle.

Each slice encodes one primitive-bin pair a cycle. A full-screen primitive therefore occupies every slice for 64 cycles.

Writing blocks
~~~~~~~~~~~~~~

Each block goes out as one burst of four beats. The spine grants one slice one burst at a time, and a granted slice's beats reach the W channel in the same number of cycles for every slice. With ``axi_awready`` and ``axi_wready`` high, bursts follow each other without a gap, so the W channel carries a beat in every cycle while blocks are waiting.

The spine holds at most 16 bursts in flight. While ``axi_wready`` is low the beats wait in an east buffer, and no burst is granted that the buffer could not take. Slices then stop encoding, and ``prim_ready`` falls, but nothing is lost.

Latency
~~~~~~~

A primitive that covers one bin and closes that bin's block, with ``axi_awready`` and ``axi_wready`` high and no other traffic, has the first W beat of the closed block transfer at most 14 cycles after its own transfer on the primitive port. This holds for every slice.

End of pass
~~~~~~~~~~~

On an end-of-pass marker each slice ends the list of each of its 64 bins, as described under blocks and lists, and leaves every bin empty. ``prim_pass_done`` pulses once every slice has written all its blocks of the pass and every burst of the pass has its response. Words of the next pass are accepted once the next heads are reserved.

Ordering
~~~~~~~~

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - consecutive pairs of one bin, in any spacing
     - each is encoded against the state that all earlier pairs of the bin left, exactly as if it were alone
   * - closes of two bins of one slice one or two pairs apart
     - both blocks are written whole, and the later close waits up to two cycles
   * - two slices requesting a burst in one cycle
     - both bursts go out, in a free order
   * - a ring write during a commit
     - the commit takes the working registers as they stood before the write
   * - ``pwr_iso_en`` rising during a burst
     - a burst whose grant came before the synchronized ``pwr_iso_en`` completes with its address and carries zeros from the cycle that the clamps close; a burst granted in the last cycle before it is seen is dropped whole, with no AW, because its index may have been captured as the clamps closed
   * - a burst and the response of an older one
     - independent

Power, isolation and resets
---------------------------

Slice power cycle
~~~~~~~~~~~~~~~~~

The slices can be switched off once the block is drained, which means that ``PASS_OPEN`` is 0 and no word is being offered. The controller then raises ``pwr_iso_en``, which closes the clamps at once and makes ``prim_ready`` fall within four cycles, and removes ``VDD_PB``. To switch on, it restores ``VDD_PB`` and lowers ``pwr_iso_en``. The spine then runs the slice clocks with the slice reset asserted while the clamps stay closed, opens the clamps, releases the slice reset, and waits until every slice has cleared its 64 bin states. It then sends the current pass base and fills the pointer pools again, and ``prim_ready`` rises. A pass whose heads were reserved before the power cycle keeps them.

While the slices are off, their clocks are stopped. From the fourth rising edge of ``clk`` after ``pwr_iso_en`` rises until ``pwr_iso_en`` falls, no slice clock pin sees a rising edge, except in scan shift, where ``scan_en`` opens the slice clock gates.

If ``pwr_iso_en`` rises after the first accepted word of a pass and before every slice has ended that pass's lists, ``STATUS.ISO_ERROR`` is set and the pass is discarded. Bursts granted before that complete, with zeros once the clamps close, except one granted in the last cycle before the synchronized ``pwr_iso_en``, which is dropped whole. No new burst is granted, and primitives not yet sent to the slices are dropped. ``prim_pass_done`` does not pulse for the discarded pass. The allocator's ``next`` returns to the pass base plus 512. After power-up the next pass begins at the same base, and the discarded pass's lists are overwritten.

A pass whose lists every slice has ended when ``pwr_iso_en`` rises, and which then waits only for its write responses, completes. It gets its ``prim_pass_done`` once its responses are in, ``PASS_COUNT`` and the ``LAST_PASS`` registers take its values, and it does not set ``ISO_ERROR``.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what it leaves
   * - ``rst_n``
     - resets the spine, the slices, the committed configuration copy and the core's copy of it (``CTRL.ENABLE`` 0), the allocator (``next`` 0), the AXI write port and every status bit, and releases every pass; the slices then clear their bin states
     - the ring's working registers and any frame on the ring
   * - ``ring_rst_n``
     - resets the ring node and its working registers, and drops a frame in flight
     - the committed copy, the core and all traffic
   * - slice reset (power cycle)
     - empties every bin, the input queues, the pointer pools and the outbound buffers
     - the spine, the allocator and the configuration

After ``rst_n``, write ``FREE_INDEX`` 0 and then ``COMMIT``. The other working registers survive the reset and reach the core with that commit. Because a core reset releases every pass, the lists of earlier passes must have been read before it.

``rst_n`` also resets the AXI write port. Assert it only together with the interconnect's reset of that port, because bursts and responses in flight are abandoned.

No port accepts a transfer while the logic behind it is in reset or clearing. ``prim_ready`` and ``axi_bready`` are 0 then, ``axi_awvalid`` and ``axi_wvalid`` are 0, and the ring node forwards nothing while its reset is asserted. No register is reset asynchronously. The assertion and the release of ``rst_n`` and ``ring_rst_n`` both pass a two-flop synchronizer, so the logic enters and leaves reset two to three cycles of its own clock after the reset input changes, with that clock running, and the ports follow the logic. A ring byte that arrives in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises is lost.

``rst_n`` must stay low for at least 16 ``clk`` cycles and 4 ``ring_clk`` cycles, with both clocks running. ``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles.

From the fourth edge after a reset input falls, no control output is unknown: ``prim_ready``, ``prim_pass_done``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready`` and ``ring_out_valid`` at the top, and ``bc_credit``, ``ptr_taken``, ``blk_req``, ``sts_ready`` and ``sts_flushed`` at a slice. ``axi_awaddr``, ``axi_wdata``, ``ring_out_data`` and ``blk_req_index`` may be unknown only while their valid is 0. The fixed AW fields, ``axi_wstrb`` and ``blk_data`` are always known. ``scan_out`` is undefined outside scan shift.

Slice ports
-----------

The slice is hardened once and placed eight times. All its ports face the spine, and every signal is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated core clock and synchronous slice reset from the spine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     - scan chain of the slice
   * - ``slice_id``
     - in
     - 3
     - slice number, tied at the top
   * - ``cfg_strip_en``
     - in
     - 1
     - ``CTRL.STRIP_EN`` of the core's copy
   * - ``bc_valid``
     - in
     - 1
     - a broadcast word for this slice
   * - ``bc_base``
     - in
     - 1
     - the word is a new pass base in bits 19:0, not a primitive
   * - ``bc_data``
     - in
     - 96
     - broadcast word, shared by all slices
   * - ``bc_credit``
     - out
     - 1
     - pulse for each input-queue entry freed
   * - ``ptr_valid``
     - in
     - 1
     - a free block index for this slice's pool
   * - ``ptr_index``
     - in
     - 20
     - the index, shared by all slices
   * - ``ptr_taken``
     - out
     - 1
     - pulse for each index that leaves the pool
   * - ``blk_req``
     - out
     - 1
     - a closed block waits for a grant
   * - ``blk_req_index``
     - out
     - 20
     - index of the oldest block that waits
   * - ``blk_grant``
     - in
     - 1
     - one-cycle grant of one burst
   * - ``blk_data``
     - out
     - 128
     - beats of the granted block, zero at all other times
   * - ``sts_ready``
     - out
     - 1
     - the bin states are clear after a reset
   * - ``sts_flushed``
     - out
     - 1
     - pulse once the pass's last block has left on ``blk_data`` and the pool is dropped

The input queue holds six words. The spine starts with six credits for each slice once ``sts_ready`` is 1, spends one for each word it sends to the slice, and regains one for each ``bc_credit`` pulse. The pool holds four indices and the spine keeps its own count of each pool. After sending an end-of-pass marker to a slice, the spine keeps filling that slice's pool until all six of its credits are back, because the words queued ahead of the marker can close more blocks than a pool holds. The slice returns the marker's credit only once every step of its end-of-pass walk has been issued, so no later close needs an index. The spine then sends the slice no index until ``sts_flushed``, when the count goes to 0. The spine sends a base before the first primitive after every slice reset and every pass end.

When the slice's grant register loads a grant on edge ``t``, its output register drives the four beats of the oldest waiting block on edges ``t + 1`` to ``t + 4``, and ``blk_req`` and ``blk_req_index`` show the next waiting block from edge ``t + 1``. The spine grants at most one burst in any four cycles, and each grant follows from a request that the spine registered after the previous grant to the same slice took effect. A grant therefore comes at the earliest on the second edge after the edge on which ``blk_req`` rises.
