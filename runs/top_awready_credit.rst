Top rebuilt on the AXI master's registered beat credit
======================================================

Why
---

In ``clean_signoff_second`` (commit ``717e040``) the top's worst setup path
at SS, in every functional mode, ran from ``axi_awready`` through
``u_axi_master``'s handshake gate and the beat count's adder into
``u_axi_master.beats_allowed[6]``, at +6.6 ps against the +15.7 ps that the
closure asked to keep. The sign-off's report of that path (``func_on``, SS)
shows where the time went:

.. code-block:: text

   0.5900    1.1505 v input external delay      (from the registers' mean arrival)
   0.0490    1.2674 v place6836/Y (BUFx12f)     long wire east to west
   0.1192    1.3866 ^ _18104_/Y (NAND2x2)       the handshake gate, 110 um west of the port's logic
   0.0258    1.4124 ^ place6201/Y (BUFx12f)     long wire back east
   ... OR2, OR3, OR2, INV, AO22, XNOR2, AND2    the beat count's adder and reset
   1.5981   data arrival time
   0.0066   slack (MET)

The handshake gate sat beside the AW slots' valid flags, 110 um west of the
counter, so the path crossed the spine twice before seven levels of adder.
The specification's AXI master takes the ready inputs through skid
registers, and this input reached a 7-bit adder instead.

Change
------

Commit ``0dcd05b``: the beat count adds a one-cycle copy of the handshake
(``aw_fire_q``), and that copy alone lets the beats go in the cycle after
the handshake, as the count of the handshake's own cycle did before.
``axi_awready`` now reaches only the AW slots' valid flags and read pointer,
the 3-bit count of reserved addresses and ``aw_fire_q``.

What was run on it:

- the top's bench through ``signoff run --only lock,design,bench,coverage,mutants``:
  every item passes, and each of the twelve runs' logs equals the previous
  RTL's apart from wall time (same cycles, W beats, figures and checks);
  the mutants draw the same survivors as before (26, 95, 98, 103, 108, 109);
- a formal equivalence proof of the two forms (SymbiYosys, abc pdr, every
  output compared after reset, the arbiter's grant rules assumed, data held
  at zero): undecided after 20 minutes with the data free and after 8 minutes
  with it held at zero.

Formal equivalence
------------------

The proof ``axi_master_credit`` (``tests/formal/axi_master_credit.sv``,
in ``make formal``) settles it by k-induction instead. Its two edits turn the
module back into the form before the change, and both copies get the same
inputs, the queue's addresses and the beats' data free. The arbiter's rules
are assumed as the specification's AXI master gives them: a grant only while
``grant_allowed`` is high, and for each grant one ``aw_push`` or
``burst_cancel`` later, never both in a cycle. The wrapper asserts, besides
every output, an invariant that makes one step of induction enough: every
register of the two copies equal except the beat count, the old count equal
to the new one plus four while ``aw_fire_q`` is set, that count equal to the
reserved beat space less four beats for each unsent address and less the
beats between the merge FIFO and ``w_fire_q``, and the merge FIFO's pointers
below its depth. PDR had to find these relations itself, which it did not.

.. code-block:: text

   PASS axi_master_credit: proved equivalent by k-induction (smtbmc yices, depth 1) in 30 s

The check fails on a form that is not equivalent: with ``aw_fire_q`` left out
of the offer (the registered count alone, so the beats go a cycle late) and
the invariant switched off, the base case finds differing outputs from reset.

.. code-block:: text

   FAIL axi_master_credit_late: FAIL after 2 s (Assert failed in axi_master_credit: axi_master_credit.sv:114.9-114.43 ...; summary: engine_0 (smtbmc yices) returned FAIL for basecase)

The arbiter's rules are assumed, not proved of ``pbw_arbiter``, and the proof
starts from zeros like the other proofs of ``make formal``.

Top flow on the new RTL
-----------------------

``make top-eco`` in the working build, on the slice views of
``clean_signoff_second``'s slice (the same layout, views copied and
unchanged). The stale ``6_final.odb`` of an older build had to be removed by
hand before ``make top-eco`` ran the final stage: the target waits on the
route only as an order-only prerequisite, which a clean build does not
notice and an incremental one does.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean_signoff_second`` (old RTL)
     - this run
   * - setup after global route, flow's estimate
     - not recorded
     - +38.8 ps
   * - setup on extraction before the post-route round (flow)
     - +8.9 ps
     - +25.4 ps
   * - post-route round
     - 214 cells, setup and hold repaired
     - 131 hold cells, setup left alone (above its 20 ps margin)
   * - flow's final report, setup
     - +0.35 ps
     - +25.75 ps
   * - sign-off setup, worst mode and corner
     - +6.6 ps (SS, ``axi_awready`` to ``beats_allowed[6]``)
     - +23.8 ps (SS, ``axi_awready`` to ``addresses_reserved[1]``)
   * - sign-off hold
     - +11.0 ps (FF)
     - +15.0 ps (FF, scan path inside the east buffer)
   * - drop ``VDD``, ``VDD_PB``, ``VSS``
     - 0.59%, 1.56%, 1.64%
     - 0.62%, 1.56%, 1.64%
   * - power
     - 482.2 mW
     - 482.2 mW
   * - spine cells after synthesis
     - 18,482
     - 18,513

Worst setup paths after the change (sign-off, ``func_on``; ``func_off`` reads the same):

.. code-block:: text

   SS  +23.8 ps  axi_awready -> u_axi_master.addresses_reserved[1]
   SS  +25.6 ps  axi_awready -> u_axi_master.addresses_reserved[2]
   SS  +37.0 ps  _30629_/QN  -> u_axi_master.w_data_q[25]
   TT  +159.5 ps axi_awready -> u_axi_master.addresses_reserved[1]
   FF  +229.9 ps axi_awready -> u_axi_master.addresses_reserved[1]
   shift, SS  +911.8 ps u_status_crossing.snapshot[28] -> ring_status[28]

Worst hold: +15.0 ps at FF (scan path inside the east buffer), +44.1 ps at
SS (``u_slice_5/blk_req_index[14]`` into ``u_arbiter.index_q``).

Sign-off runs
-------------

``signoff run signoff/pbw_top.toml --record --only`` every group but
coverage, mutants, gatesim, drc, lvs and faults: 23 groups passed. ``levels``
failed because the working build's slice sign-off predates the RTL change;
with no slice run of the build in place, the first ``--record`` also wrote the
spine's power alone (8.25 mW), and a second run (``--only lock,design,power,ir,levels``)
with the slice sign-off of ``clean_signoff_second`` in place renewed it to
482.2 mW. The renewed figures of ``pbw_top`` in ``runs/signoff.csv`` come from
these two runs. The whole sign-off of this RTL is the next clean run.
