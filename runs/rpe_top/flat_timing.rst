Flat timing of the top and its eight banks
==========================================

``make check-flat-timing`` times ``rpe_top`` with eight copies of the bank's
netlist in one static timing session, for each mode (``func``, ``bist``,
``shift``) at SS and FF, with the top's constraints, 5% OCV and the
specification's uncertainty. Both netlists are the sign-off command's
``layout/final.v``. The top's SPEF is read as it is, and the bank's SPEF once
under each of the eight instance paths (``read_spef -path``). The run fails on
a missing netlist or SPEF, on a loaded driver without parasitics, on a SPEF line
that matches nothing, and on any negative slack. The register files have a
typical view only, read at both corners with the bank's 10% derate, so the
slacks of paths through them are estimates.

Before and after
----------------

The earlier result came from the placed top of an earlier layout, without
parasitics and with ideal clocks in the banks' place, and is not comparable
path by path. It showed a hold slack of -6.4 ps at FF. The present figures
come from the release run (``runs/signoff_clean.rst``, commit af8e157), in
which ``make signoff`` ran the check on the final netlists and parasitics of
its own sign-off runs (final DEFs ``a673b9be…`` for the bank and
``cc4c0dfd…`` for the top), and every driver with a load is annotated. A run
on a copy of the previous sign-off outputs of the same layouts gave the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 12 14 12 14 12

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Setup across a bank edge (ps)
     - Hold across a bank edge (ps)
   * - func
     - SS
     - +39.7
     - 0
     - +17.2
     - 0
     - +130.2
     - +71.2
   * - func
     - FF
     - +273.9
     - 0
     - +5.4
     - 0
     - +273.9
     - +36.2
   * - bist
     - SS
     - +39.7
     - 0
     - +17.2
     - 0
     - +130.2
     - +71.2
   * - bist
     - FF
     - +273.9
     - 0
     - +5.4
     - 0
     - +273.9
     - +36.2
   * - shift
     - SS
     - +2,295.2
     - 0
     - +17.2
     - 0
     - +4,685.8
     - +71.2
   * - shift
     - FF
     - +2,356.4
     - 0
     - +5.4
     - 0
     - +4,829.5
     - +36.2

Worst paths
-----------

The worst path of each clock and check in ``func`` (``bist`` reads the same
constraints and gives the same paths):

.. code-block:: text

   func SS setup clk        +39.7  g_bank[0].u_bank/u_level24.fetch_pick[4]$_DFF_P_ -> g_bank[0].u_bank/u_level24.g_way_choice.view_sum[22]$_DFF_P_
   func SS hold  tck        +17.2  tdi -> u_ctrl.u_tap.instruction_shift[3]$_DFFE_PP_
   func FF setup clk       +273.9  scan_lockup_g_bank_2_u_bank_2 -> g_bank[2].u_bank/u_level24.u_window.g_group[3].current_bits[2]$_DFF_P_
   func FF hold  clk         +5.4  g_bank[1].u_bank/u_level24.rsp_score[11]$_SDFF_PP0_ -> g_bank[1].u_bank/u_level24.rsp_score[32]$_SDFF_PP0_
   func FF hold  hclk       +10.6  u_ctrl.u_config_sender.transfer_set[127]$_DFF_P_ -> u_ctrl.u_config_sender.committed_values[68]$_SDFF_PP1_
   func FF hold  tck        +10.4  tms -> u_ctrl.u_tap.state[2]$_DFF_PP1_
   func FF setup hclk      +678.2  u_ctrl.u_ahb_slave.data_index[2]$_SDFFE_PP0P_ -> hrdata[0]
   func FF setup tck     +4,856.4  u_ctrl.u_tap.tdo$_DFF_NP0_ -> tdo
   shift SS setup         +2,295.2  u_ctrl.u_tap.tdo$_DFF_NP0_ -> tdo
   shift FF hold  clk        +5.4  g_bank[0].u_bank/u_level24.rsp_score[11]$_SDFF_PP0_ -> g_bank[0].u_bank/u_level24.rsp_score[32]$_SDFF_PP0_

The worst setup path at SS and the worst hold path at FF both lie inside a
bank, and equal the bank's own sign-off figures (+39.7 ps and +5.4 ps), so the
flat view finds no path inside a bank that is worse than the bank alone. The
paths through a bank's ports (every port but ``clk``) have at least +130.2 ps
of setup slack at SS and +36.2 ps of hold slack at FF. The fail bits that the
TAP reads from every bank are bounded by a path delay, with more than 460 ps
to spare at SS.

Margins
-------

No repair was needed, so the hold margins that the levels' own repairs left
stand as they are, after the 8 ps hold uncertainty at FF: +5.4 ps inside the
bank, and +4.4 ps at the top in its own sign-off run, on
``u_ctrl.u_config_receiver.cfg_thresholds[69]`` to ``cfg_weights[15]``. That
path is above +5.4 ps in the flat run, which times the top's clock nets with
the banks' netlists in place of their Liberty views. The difference of about
1 ps was not traced further.
