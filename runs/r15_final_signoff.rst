Final sign-off and release 1.0
==============================

Run r15 was ``make signoff`` in a fresh clone of commit c279f8a beside the project's locked limits: the RTL of 80c3a67, the flow of b9f8dcf and the testbench of d619bba. It rebuilt every result from the sources to GDS, ran the sign-off command and the project's own checks, and ``make handoff`` then wrote the hand-off views of that layout. It is the run of release 1.0.

::

  SIGNOFF OPEN fre (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  goals      fail bench_in_words_per_kcycle: 941 (at least 1000)
                   fail bench_out_words_per_kcycle: 943 (at least 1000)
  PASS  record     19 of 19 items passed
  PASS  coverage   lines 99.724 % (1446 of 1450), branches 99.231 % (645 of 650)
  PASS  mutants    all 90 % (27 of 30), control 80 % (16 of 20)
  PASS  drop/VDD   1.298 % (at most 3)
  PASS  drop/VSS   1.2239 % (at most 3)
  PASS  power      60.99 mW on the run test=workload,seed=5, mode func, corner TT
  figures: setup_slack_ns=0.046026 hold_slack_ns=0.002017 synth_cells=45049 die_area_um2=32182

``make signoff`` ended with exit status 0: the scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` (SLVT 3.2%, 1,711 of 53,644 cells, floorplan check passed) passed. The figures equal those of r13, which wrote the record, and the layout picture is the same. ``make handoff`` wrote every view and found view and flat timing within 5 ps at all three corners (the integration notes, section Timing views).

The only open item is the pair of rate goals of the phase ``shuffled`` (run r14 and the plan, section Memories), which ``signoff/pending`` lists with its figures and cause.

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
