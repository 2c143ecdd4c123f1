Port budgets in the post-route round
====================================

In run ``clean_release13`` the top's sign-off failed hold at FF by 1.9 ps on one endpoint, the ``axi_wready`` input to ``u_axi_master.w_skid_beat[117]``, although the post-route round (``flow/scripts/eco.tcl``) had read hold at +5.6 ps before its repair and +15.0 ps after it. This record gives the cause, the change and a trial on that run's routed top.

Cause
-----

The input and output budgets count from the register whose clock arrives nearest the mean arrival (the constraints' port budgets). The round read the routed stage's written constraints, which keep the reference register chosen when the constraints were last read, at the tree stage. Read again on the routed top (``openroad`` sessions in a scratch folder on ``clean_release13``'s databases and parasitics), the path's reference register and slack were:

.. list-table::
   :header-rows: 1

   * - session
     - reference register for ``clk``
     - its arrival at FF
     - slack of the path at FF
   * - sign-off (FF alone)
     - ``u_axi_master.aw_fire_q``
     - 363.6 ps
     - -1.9 ps
   * - both corners, constraints read again
     - ``u_broadcast.bc_data[35]``
     - 369.9 ps
     - +4.4 ps
   * - the round (tree stage's choice)
     - ``u_axi_master.u_east_fifo.g_entry[9].entry_data[18]``
     - 368.3 ps
     - above the round's 15 ps margin (not repaired)

With both corners loaded, the register nearest both corners' means is taken; sign-off reads one corner at a time and takes the one nearest that corner's mean. The parasitics were not the cause: sign-off's extraction of this top equals the flow's byte for byte apart from its date line.

Change
------

The constraints of both levels define ``pbw_at_mean_arrival``: without ``pbw_budget_corner`` it is the sign-off helper's ``at_mean_arrival``, so the flow's stages, the views and sign-off read the same budgets as before. The round reads the project's constraints again on the routed tree with ``pbw_budget_corner`` set to the fast corner (``PBW_ECO_BUDGET_CORNER``), so that the register nearest the fast corner's mean is taken, ties broken by name as sign-off does, and writes the constraints that it used for the final report.

Trial
-----

Scratch build ``eco_budget_trial``: the round and the final report of commit ``af9ef82`` on ``clean_release13``'s routed top (its base stages copied), then ``signoff run signoff/pbw_top.toml --only slack``.

- The round read hold at -1.9 ps before its repair, as sign-off did, with ``u_axi_master.aw_fire_q`` as the reference register; it changed 79 cells (53 in ``clean_release13``) and routed only new nets.
- Sign-off's ``slack`` group: setup +47.5 ps, hold +8.2 ps, 45 of 46 items passed; the one failed item is the pending row for the hold miss, under which nothing fails any more.

The fast corner's choice can be off at the slow corner, where the round then reads setup at the ports from a register a few ps from the slow mean; the top's worst setup in the trial was +47.5 ps. The whole flow with this change is run in the next clean run.
