Surviving mutants
=================

The sign-off's mutation check injects one fault at a time into the RTL and runs the bench. Both levels passed its bars on the current RTL, with eight survivors at the top and two at the slice. Each survivor was judged against Interface. Where some input can show the fault at the ports of ``pbw_top``, or at the ports of the slice where it stands in the top, the bench got a stimulus that shows it. Where no input can, the reason is given below. The RTL was not changed.

You repeat both runs with ``make mutants SIGNOFF_JOBS=2``, which runs ``signoff run --only lock,design,bench,coverage,mutants`` on each level. It takes about 20 minutes, 16 of them at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - level and draw
     - before
     - after
   * - ``pbw_top``, all modules
     - 27 of 30 caught (90%)
     - 28 of 30 caught (93.3%)
   * - ``pbw_top``, control logic
     - 15 of 20 caught (75%)
     - 15 of 20 caught (75%)
   * - ``pbw_slice``, all modules
     - 29 of 30 caught, same two survivors
     - 29 of 30 caught (96.7%)
   * - ``pbw_slice``, control logic
     - 19 of 20 caught, same two survivors
     - 19 of 20 caught (95%)

Every bench run passes on the unchanged RTL at both levels (``PASS bench 16 of 16 items`` at the top, ``15 of 15`` at the slice, in the runs above). The draw depends only on the RTL's text, so the same mutants were drawn before and after.

Codes that end on a word boundary
---------------------------------

.. code-block:: text

   survivor 7 (all): rtl/slice/pbw_slice_match.v:84: u_slice_1.u_encoder.u_match_ahead.restart[9] stuck at 0 in 'strip ? strip_one : restart', in the logic of u_slice_1.u_encoder.u_match_ahead.chosen (Yosys's $mux, pin A, bit 9 of 17)

The fault drops bit 0 of a restart code's length in the match against the forwarded state, which is used when the bin's previous pair is directly ahead in EN. The length only decides whether the code completes a 64-bit word, so a restart of 15, 27, 49 or 61 bits goes wrong only when it ends exactly on a word boundary. The completed word is then lost and the bin's list is corrupt from there on, which the list check sees. The random streams of the bench seldom end a code exactly on a boundary, the mutant sits in slice 1 alone, and the directed back-to-back stream on slice 1 carried only 66-bit restarts.

``test=encode_rate`` now ends with a directed part on one bin of every slice. For each code length (6 and 23 bits for strip codes, 15, 27, 32, 44, 49, 61, 66 and 78 bits for restarts), the bench searches the reference model's offsets for filler codes that bring the open block to the offset where that code ends exactly on a 64-bit word (the second word for 66 and 78 bits). It then sends the code with the bin's previous pair one, two, three and four pairs ahead, so both match copies and every forwarding source see every length at a boundary. The part adds 1,836 pairs, and the run grows from 11,015 to 12,852 cycles.

The part fails the run, with the reason, when the search finds no filler codes, when a code cannot be built at the length asked for, or when a code would not start where the search put it. You can see this by changing the boundary in the search from ``64 - length`` to ``65 - length``. The run then stops with:

.. code-block:: text

   BENCH FAIL: the 6-bit code on bin 68 starts at 59, not on a word boundary (cycle 8482, 9975000)

The mutant is now caught by that run:

.. code-block:: text

   7,all,caught,test=encode_rate,"rtl/slice/pbw_slice_match.v:84: u_slice_1.u_encoder.u_match_ahead.restart[9] stuck at 0 ..."
   BENCH FAIL: pass 1: bin 89 (slice 1, local 14) block 1 (index 829) differs from bit 128, reading 2b110705 where e309eae2 is expected, and the list decodes to 46 pairs before this fault: hit on FIFO entry 7 with fill 6 (cycle 12788, 15038000)

Survivors that the ports cannot show
------------------------------------

.. code-block:: text

   survivor 5 (all): rtl/spine/pbw_allocator.v:183: bit 0 of the value after 'if (take) begin' stuck at 0, in the logic of u_allocator.pool_turn (Yosys's $mux, pin Y, bit 0 of 3)

The round-robin pointer of the pool refill loses bit 0, so the refill favours odd slices. Which pool gets which index, and in which order, is free, because every block after a head block may have any index in the region that no other list uses (Interface, section "Blocks and lists"). The bench checks exactly that for every block. No slice waits long, because a pool wants at most four indices and a slice needs a new one only every few pairs. The fault therefore changes only next-block indices and AXI addresses that the specification leaves free.

.. code-block:: text

   survivor 26 (all): rtl/spine/pbw_broadcast.v:26: u_broadcast.launch_valid[6] stuck at 1 in 'launch_valid != 8'h00', in the logic of u_broadcast.bc_data (Yosys's $reduce_bool, pin A, bit 6 of 8)

The enable that holds the broadcast bus between words is stuck on, so the bus takes a new value in every cycle. A slice takes a word from the bus only in a cycle with its own ``bc_valid`` (Interface, section "Slice ports"), and nothing else reads the bus, so the value between words never reaches a port. Only the switching power changes.

.. code-block:: text

   survivor 95 (control): rtl/slice/pbw_slice_walker.v:60: u_slice_0.u_walker.no_row stuck at 0 in 'no_column | no_row', in the logic of u_slice_0.u_walker.no_bin

The walker's test for a rectangle that has no row in the slice is removed. The spine sends a word only to the slices whose bins the rectangle touches (Interface, section "Accepting primitives"), so a slice never receives such a rectangle and the test never decides anything. Only a bench that drives the slice's own ports could show the fault, and the slice is tested where it stands.

.. code-block:: text

   survivor 98 (control): rtl/slice/pbw_slice_outbound.v:149: 'send_slot == claim_slot' stuck at 1, in the logic of u_slice_0.u_outbound.slot_ready

The slot test in the outbound buffer's ready term is removed, so the last beat of a burst frees the next claim's slot whichever slot is being sent. The buffer holds two blocks (Specification, section "Slice pipeline"), fills its slots in turn and always sends the oldest waiting block (Interface, section "Slice ports"). The slot that the next claim takes is therefore busy only when both slots are, and then it holds the oldest block, which is the one being sent. The removed comparison is always true whenever it matters.

.. code-block:: text

   survivor 103 (control): rtl/spine/pbw_power_control.v:52: u_power_control.clock_enable stuck at 1

The enable of the eight slice clock gates is stuck at 1, so the slice clocks keep running while the slices are switched off and during a core reset. In both cases the slice reset is asserted, so a running slice only repeats its reset, and while the slices are off the clamps hold their outputs idle (Specification, section "Power domains and modes"). Every slice goes through its reset and clear before it is used again. The RTL bench does not model the switched rail, so only the power of a clock that should be stopped changes.

.. code-block:: text

   survivor 108 (control): rtl/spine/pbw_allocator.v:164: u_allocator.marker_launched inverted as the condition of 'if (marker_launched) begin', in the logic of u_allocator.flushed_seen

The record of flushed slices is now cleared in every cycle of an open pass except the one in which the marker leaves for the slices, instead of in that cycle alone. The two differ only if a marker leaves in the first cycle of an open pass, while the record still holds the slices of the pass before. That cannot happen, because the spine sends the new pass base to every slice before any word of the pass (Interface, section "Slice ports"). The record is therefore clear when the marker leaves, and ``prim_pass_done`` still waits for every slice.

.. code-block:: text

   survivor 109 (control): rtl/slice/pbw_slice.v:373: u_slice_5.u_packer.deferred_valid stuck at 0 in '~deferred_valid', in the logic of u_slice_5.u_status.idle

The write-behind register is left out of the idle term that releases ``sts_flushed`` after an end-of-pass walk. Every walk step is a close, and EN holds a close while the write-behind register is occupied (Specification, section "Tail RAM and readout"). The register is therefore empty when the last walk step leaves PK, and no word reaches the slice before every slice has ended its lists (Interface, section "Allocator and passes"), so the register is never set while the slice waits to report the flush.

.. code-block:: text

   survivor 27 (all): rtl/slice/pbw_slice_encoder.v:71: bit 0 of a constant inverted in 'position < stored_fill', in the logic of u_encoder.stored_valid

FIFO entry 0 of the stored state now counts as valid only at a fill of 2 or more instead of 1 or more, so the fault shows only at a fill of 1. A list's first code is always a restart, which pushes three references, and every later code pushes at least one (Interface, section "Codes"). A bin's fill is therefore 0 or from 3 to ``REUSE_DEPTH``, never 1. The check's proof cuts the register files out, so the fill that they return is free there and the proof cannot use this rule.

.. code-block:: text

   survivor 93 (control): rtl/slice/pbw_slice_walker.v:76: 'flush_bin == 6'd63' inverted, in the logic of u_status.marker_done

The flush report is now armed on each of the first 63 walk steps instead of on the last. An armed report fires only once the slice is idle, which needs an empty input queue, and the marker stays in the queue until its last walk step has been issued, which is also when its credit returns (Interface, section "Slice ports"). Arming the report earlier gives the same ``sts_flushed`` pulse in the same cycle.

What was and was not shown
--------------------------

The kill of survivor 7 was shown by the sign-off's own run at the top. The slice draw had already caught a fault on the same length bit (mutant 22 there), because a fault in the slice's module reaches all eight slices. For the other nine survivors, the arguments above rest on Interface and the specification and on where each fault sits. None of them was proved, by the check or otherwise, and each still passes all twelve runs. The changed bench was not run on netlists (the sign-off's gatesim check), because that needs the synthesized and final netlists of both levels.
