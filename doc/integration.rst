Integration
===========

``pbw_top`` is integrated into the GPU as one hard block with four interfaces: the primitive port from the front end on the west edge, the AXI4 write master on the east edge, the configuration ring on the north edge, and the power controller, clock, reset and test pins on the west edge. Its slices sit on their own switched rail (``VDD_PB``), and the rest of the block sits on the GPU rail (``VDD``). The ports, registers and formats are specified in Interface. This page tells you how to connect, configure and power the block and how to read what it writes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - edge
   * - ``clk``
     - 850 MHz
     - the GPU core clock
     - west
   * - ``ring_clk``
     - 100 MHz
     - the configuration ring's clock, shared with the other ring nodes
     - north

The two clocks are asynchronous to each other, and the block needs no phase relation between them. ``clk`` must run whenever ``rst_n`` or ``pwr_iso_en`` changes, and ``ring_clk`` whenever ``rst_n`` or ``ring_rst_n`` changes. In scan shift the tester drives both at 10 ns with ``scan_en`` high and ``pwr_iso_en`` low.

The port budgets are counted from the mean clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input and output delay
   * - ``prim_*``
     - west
     - 470 ps of ``clk``
   * - ``axi_*``
     - east
     - 590 ps of ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - 4.5 ns of ``ring_clk``

``rst_n``, ``ring_rst_n`` and ``pwr_iso_en`` are asynchronous inputs and are synchronized inside.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. You can assert either alone, at any time, and in any order with the other. Their minimum lengths are given in Interface, section "Resets". Note that ``rst_n`` must be held with both clocks running, because part of the configuration crossing is reset on the ring side.

After ``rst_n`` the core is disabled and the allocator starts again at block 0. You must commit the configuration again before the block accepts primitives. A commit without new writes is enough, because the ring's working registers survive a core reset. After ``ring_rst_n`` alone the working registers read their reset values, but the core keeps its committed configuration and keeps running.

Keep ``pwr_iso_en`` high whenever ``VDD_PB`` is not within its operating range, including while the chip powers up. The block then holds the slices isolated until you lower it.

Power sequence
--------------

The SoC power controller may switch ``VDD_PB`` off between geometry passes. To switch the slices off:

1. Let the block drain. It is drained once ``STATUS.PASS_OPEN`` is 0, which is the case after ``prim_pass_done`` has pulsed for the last end-of-pass marker, and the front end offers no word.
2. Raise ``pwr_iso_en``. The clamps close at once.
3. Wait at least four ``clk`` cycles, until ``prim_ready`` has fallen, so that the spine has registered the isolation.
4. Remove ``VDD_PB``.

To switch them on:

1. Restore ``VDD_PB`` and wait until it is within its operating range.
2. Lower ``pwr_iso_en``.
3. Wait for ``prim_ready`` to rise (``STATUS.SLICES_READY`` reads 1 as well). The block resets and clears the slices, resends the pass base and refills its pointer pools before it accepts a word.

A pass whose head blocks were reserved before the slices went off keeps them, so you can switch the rail off as soon as ``prim_pass_done`` has pulsed.

If ``pwr_iso_en`` rises while ``STATUS.PASS_OPEN`` is 1, the block sets ``STATUS.ISO_ERROR`` and discards the open pass. ``prim_pass_done`` does not pulse for it, and its lists are overwritten by the next pass, which starts at the same base. The front end must then send that pass again from its start. ``ISO_ERROR`` stays set until a core reset.

AXI integration
---------------

The block is a write-only AXI4 master. It has no read channels.

.. list-table::
   :header-rows: 1

   * - item
     - behaviour
   * - transaction ID
     - one, not on the port, so you tie the ID at the interconnect
   * - responses
     - must return in the order of the AW transfers
   * - outstanding bursts
     - at most 16
   * - burst
     - INCR, four beats of 16 bytes, to a 64-byte aligned address, so no burst crosses a 4 KB boundary
   * - write strobes
     - all ones
   * - data order
     - the W beats of a burst never precede its AW, and bursts go out in AW order
   * - cache, protection, lock, QoS, region, user
     - not on the port, so you tie them at the interconnect to the values that your system uses for GPU data writes
   * - ``axi_bready``
     - high whenever the core is out of reset
   * - error response
     - sets ``STATUS.BRESP_ERROR``, which stays set until a core reset, and the write is not retried

Addresses lie in the parameter-buffer region, from ``PB_BASE`` to ``PB_BASE + 64 * PB_SIZE - 1``. The block never reads memory, and nothing it writes depends on a response other than the count of bursts in flight. Backpressure on ``axi_awready`` or ``axi_wready`` only slows the block down.

Ring integration
----------------

The block is one node of the daisy-chained configuration ring, with node ID 2. You connect ``ring_in_*`` to the previous node's output and ``ring_out_*`` to the next node's input. The node forwards every byte one ``ring_clk`` cycle later and changes only frames with its own ID. No other node on the ring may use ID 2. The frame format and the registers are given in Interface, section "Configuration ring".

A write reaches only the ring's working registers. The core sees registers 0 to 4 once you write ``COMMIT``, and it takes the committed copy within eight ``clk`` cycles. Status registers are refreshed continuously and can be up to 16 ``ring_clk`` cycles old when read.

To start the block after a reset, write the registers below and then ``COMMIT``.

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``PB_BASE_LO``, ``PB_BASE_HI``
     - byte address of the region, 64-byte aligned
   * - ``PB_SIZE``
     - number of 64-byte blocks in the region, at least 1,024
   * - ``FREE_INDEX``
     - 0
   * - ``CTRL``
     - 0x3 (``ENABLE`` and ``STRIP_EN``)
   * - ``COMMIT``
     - any value

``PB_BASE`` and ``PB_SIZE`` may only change while ``CTRL.ENABLE`` is 0 in the core.

Parameter-buffer format
-----------------------

Each of the 512 bins (g = 32 y + x) has one list in each pass. A list is a chain of 64-byte blocks and starts at the head block ``B + g``, where ``B`` is the pass base. A block holds codes in bits 479:0, the index of the next block in bits 499:480 and zeros in bits 511:500. The list ends with a link code whose end flag is 1, and that block's next index is 0. The codes, their format and the rules for choosing them are given in Interface, sections "Codes" and "Blocks and lists".

To decode a list, start from an empty bin state and update your own copy of the reuse FIFO, the winding and the last draw ID after every code, exactly as the encoder does. The first code of every list is a restart that carries its draw ID.

Worked example
~~~~~~~~~~~~~~

This example follows bin (5, 2) through the first pass after a reset, with ``PB_BASE`` at 0x80000000 and ``CTRL`` at 0x3. The bin number is g = 69, handled by slice 1 at local index 9. The pass base is 0, so the head block is block 69 at byte address 0x8000_1140. The front end sends three words.

.. list-table::
   :header-rows: 1

   * - word
     - content
     - ``prim_data``
   * - 1
     - ``v0`` = 0x00A01 (A), ``v1`` = 0x00A02 (B), ``v2`` = 0x00A03 (C), bins x 5 to 5 and y 2 to 2, draw ID 0x05A
     - 0x0016888A_500A0300_A0200A01
   * - 2
     - ``v0`` = C, ``v1`` = B, ``v2`` = A, same bins and draw ID
     - 0x0016888A_500A0100_A0200A03
   * - 3
     - end-of-pass marker
     - 0x04000000_00000000_00000000

Word 1 finds the bin empty (fill 0), so it is encoded as a restart that carries the draw ID, and all three references are new. The restart pushes A, B and C in that order, so the FIFO holds C, B, A as entries 0, 1, 2, the winding is 1 and the last draw ID is 0x05A.

Word 2 has the same draw ID and strip codes are allowed. With winding 1 the expected edge is (entry 0, entry 1) = (C, B), which equals (``v0``, ``v1``), so it is a continue. Its ``v2`` (A) is entry 2 of the FIFO, so the reference is a 4-bit hit. Word 3 then ends the list with a link code whose end flag is 1.

.. list-table::
   :header-rows: 1

   * - block bits
     - field
     - value
     - bits from the lowest
   * - 1:0
     - restart opcode
     - 2
     - 01
   * - 2
     - draw flag
     - 1
     - 1
   * - 14:3
     - draw ID
     - 0x05A
     - 010110100000
   * - 15
     - ``v0`` hit flag
     - 0
     - 0
   * - 35:16
     - ``v0``
     - 0x00A01
     - 10000000010100000000
   * - 36
     - ``v1`` hit flag
     - 0
     - 0
   * - 56:37
     - ``v1``
     - 0x00A02
     - 01000000010100000000
   * - 57
     - ``v2`` hit flag
     - 0
     - 0
   * - 77:58
     - ``v2``
     - 0x00A03
     - 11000000010100000000
   * - 79:78
     - continue opcode
     - 0
     - 00
   * - 80
     - ``v2`` hit flag
     - 1
     - 1
   * - 83:81
     - FIFO index
     - 2
     - 010
   * - 85:84
     - link opcode
     - 3
     - 11
   * - 86
     - end flag
     - 1
     - 1
   * - 479:87
     - after the link
     - 0
     - 
   * - 499:480
     - next block index
     - 0
     - 
   * - 511:500
     - unused
     - 0
     - 

The restart is 78 bits, the continue 6 and the link 3, so the block holds 87 bits of codes. Its bytes 0 to 10 are::

   D6 02 01 0A 40 40 01 0C 28 00 75

and bytes 11 to 63 are 0. The block goes out as one burst with ``axi_awaddr`` = 0x00_8000_1140, ``axi_awlen`` = 3, ``axi_awsize`` = 4 and ``axi_awburst`` = 1. Beat 0 carries ``axi_wdata`` = 0x00000000_00750028_0C014040_0A0102D6, and beats 1 to 3 carry zeros.

Freeing passes
--------------

The allocator hands out blocks from the region in a circle and never overwrites a block that software still holds. You tell it which blocks are free through ``FREE_INDEX``, the index of the oldest block still in use.

At each ``prim_pass_done`` (``PASS_COUNT`` counts them), read and keep the pass's ``LAST_PASS_BASE`` and ``LAST_PASS_END``. The lists of that pass start at ``LAST_PASS_BASE + g``. Every block of the pass lies from its base up to the next pass's base, in the circular order of the region. The two registers change at the next pass end, so read ``PASS_COUNT`` again afterwards to be sure that both belong to the same pass.

Once the consumer has read a pass, write ``FREE_INDEX`` = that pass's ``LAST_PASS_END`` and then ``COMMIT``. This frees the pass and every older one. Free passes in the order in which they ended, because ``FREE_INDEX`` must only move forward through pass ends.

Each pass starts with 512 contiguous head blocks. If they do not fit before the end of the region, the allocator leaves the blocks up to the end unused and starts the heads at block 0. These skipped blocks stay counted as in use until you free the pass whose heads skipped them. One block of the region always stays unused, so that a full region can be told from an empty one.

While the allocator waits for space, ``STATUS.ALLOC_STALL`` reads 1, and the block stops accepting primitives once the slices run out of pointers or the next pass's heads cannot be reserved. Freeing a pass releases it. Size the region for every pass that is held at once. A pass takes 512 head blocks and about one more block for every seven restart codes of 66 bits that a bin receives.

Hand-off views
--------------

The views below are built from a clean checkout by the flow and are not kept in the repository. They exist only after a full flow run of both levels.

.. list-table::
   :header-rows: 1

   * - view
     - ``pbw_slice``
     - ``pbw_top``
   * - GDS
     - yes
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty, slow, typical and fast corners
     - yes
     - yes
   * - netlist
     - yes
     - yes
   * - SPEF
     - one, from the flow's extraction
     - one, from the flow's extraction
   * - SDC
     - one file for every mode, which reads ``SIGNOFF_MODE`` (``func``, ``shift``)
     - one file for every mode (``func_on``, ``func_off``, ``shift``)
   * - UPF
     - ``upf/pbw_slice.upf``: one domain on ``VDD``, which may be off
     - ``upf/pbw_top.upf``: ``VDD`` for the spine, ``VDD_PB`` for each slice, isolation of every slice output by the clamps

``make`` builds them. The slice's LEF and Liberty are written by ``make slice-views`` into ``build/pbw_slice/views/``, the top's by ``make top-handoff`` into ``build/pbw_top/views/``, and each level's GDS, netlist, SPEF and SDC stand in ``build/*/results/asap7/*/base/`` as ``6_final.*``. Timing views are written in one session per corner, from an SDC without a driving cell on the clock. The UPF is written by hand and is read by no tool here, because neither the flow nor the sign-off reads power intent. IR maps of both rails and the power-cycle simulation result come from ``make signoff``.
