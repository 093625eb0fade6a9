Sign-off with the record of figures
===================================

Run r13 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit bf756f1: the RTL of 80c3a67, the flow of b9f8dcf and the testbench of c49cf05. It rebuilt the layout from the sources, ran every check of the sign-off command, wrote the figures into ``runs/signoff.csv`` and ran the project's own checks.

::

  SIGNOFF FAIL fre (not signed off): 24 passed; failed: coverage; open: mutants, goals;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL  coverage   fail pending/*: nothing fails under the pending row fre:coverage: remove the row
  OPEN  mutants    fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  mutants    control: 75 % (at least 70), 15 of 20 caught
  OPEN  goals      fail bench_in_words_per_kcycle: 941 (at least 1000)
                   fail bench_out_words_per_kcycle: 943 (at least 1000)
  PASS  drop/VDD   1.298 % (at most 3), 9.09 mV at u_link.u_macro
  PASS  drop/VSS   1.2239 % (at most 3), 8.57 mV at u_link.u_macro
  figures: setup_slack_ns=0.046026 hold_slack_ns=0.002017 power_mw=60.986 synth_cells=45049

The lock check found no locked copy beside the clone and was not applicable there; it passes in the project's own checkout. The scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` (SLVT 3.2%, 1,711 of 53,644 cells) passed.

Coverage reached 99.6% of lines and 99.1% of branches with every run passing, so its pending row goes. Five of 30 drawn mutants survived, where the bar lets four through. The rate goals miss on the phase ``shuffled`` of the run ``workload``, as listed.

The setup slack is 26.7 ps lower than in r11, because a clean checkout has no parasitics of an earlier sign-off for the ECO round, which then repairs on its own extraction.

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ps)
     - from
     - to
     - launch clock (ps)
     - data path (ps): cells, largest
     - capture clock (ps)
     - uncertainty, CRPR, library (ps)
   * - func, setup SS
     - 46.0
     - ``u_regs.fragment_count[0]$_SDFF_PP0_``
     - ``u_regs.fragment_count[31]$_SDFF_PP0_/D``
     - 382.2
     - 1053.2: 32, 106.0 in SDFHx1_ASAP7_75t_R
     - 323.2
     - -35.0, +54.8, -37.6
   * - func, setup SS
     - 58.9
     - ``u_regs.fragment_count[0]$_SDFF_PP0_``
     - ``u_regs.fragment_count[30]$_SDFF_PP0_/D``
     - 382.2
     - 1039.1: 31, 106.0 in SDFHx1_ASAP7_75t_R
     - 323.3
     - -35.0, +54.8, -38.8
   * - func, setup SS
     - 65.9
     - ``u_header.sum_changed[0]$_DFFE_PP_``
     - ``u_out_port.port[98]$_DFF_P_/D``
     - 387.6
     - 991.8: 29, 78.5 in SDFHx1_ASAP7_75t_L
     - 323.4
     - -35.0, +16.2, -35.3
   * - func, hold FF
     - 2.0
     - ``u_context.g_hold[1].stored[21]$_DFF_P_``
     - ``u_context.c_state[18]$_DFFE_PP_/SI``
     - 198.1
     - 39.9: 1, 39.6 in SDFHx1_ASAP7_75t_R
     - 240.6
     - +8.0, -17.0, +4.4
   * - func, hold FF
     - 2.3
     - ``u_context.g_hold[1].stored[29]$_DFF_P_``
     - ``u_context.d_kind[1]$_DFFE_PP_/SI``
     - 198.3
     - 40.7: 1, 40.3 in SDFHx1_ASAP7_75t_R
     - 240.7
     - +8.0, -17.0, +5.0
   * - func, hold FF
     - 2.5
     - ``u_context.quota_class[0]$_DFF_P_``
     - ``u_pages.g_quota[9].limit[4]$_SDFF_PP0_/SI``
     - 199.0
     - 24.7: 1, 24.2 in SDFHx4_ASAP7_75t_SL
     - 226.6
     - +8.0, -18.1, +4.7
   * - shift, setup SS
     - 4487.8
     - ``in_first (input, 5000 ps outside)``
     - ``u_in_port.u_head_gate.u_cell/ENA``
     - 382.5
     - 208.6: 5, 60.1 in OA211x2_ASAP7_75t_R
     - 192.3
     - -35.0, 0, -78.5
   * - shift, setup SS
     - 4514.7
     - ``in_first (input, 5000 ps outside)``
     - ``u_in_port.u_skid_gate.u_cell/ENA``
     - 382.5
     - 181.4: 4, 60.6 in AO21x2_ASAP7_75t_L
     - 192.3
     - -35.0, 0, -78.6
   * - shift, setup SS
     - 4526.9
     - ``rst_n (input, 5000 ps outside)``
     - ``u_core_reset_sync.stage1$_DFF_P_/D``
     - 382.5
     - 55.2: 3, 29.4 in BUFx2_ASAP7_75t_L
     - 0.0
     - 0, 0, -35.5
   * - shift, hold FF
     - 2.0
     - ``u_context.g_hold[1].stored[21]$_DFF_P_``
     - ``u_context.c_state[18]$_DFFE_PP_/SI``
     - 198.1
     - 39.9: 1, 39.6 in SDFHx1_ASAP7_75t_R
     - 240.6
     - +8.0, -17.0, +4.4
   * - shift, hold FF
     - 2.3
     - ``u_context.g_hold[1].stored[29]$_DFF_P_``
     - ``u_context.d_kind[1]$_DFFE_PP_/SI``
     - 198.3
     - 40.7: 1, 40.3 in SDFHx1_ASAP7_75t_R
     - 240.7
     - +8.0, -17.0, +5.0
   * - shift, hold FF
     - 2.5
     - ``u_context.quota_class[0]$_DFF_P_``
     - ``u_pages.g_quota[9].limit[4]$_SDFF_PP0_/SI``
     - 199.0
     - 24.7: 1, 24.2 in SDFHx4_ASAP7_75t_SL
     - 226.6
     - +8.0, -18.1, +4.7
