Hold buffers and the memory clocks
==================================

Runs r07 and r08 took the RTL of commit 4954e5a (the netlist of r06) through the flow with the outline fixed, first as r06 built it and then with the memories clocked ahead of the flops that write them. The layout of r06 carried 8,405 hold buffers among 57,542 cells, and the drop on VSS sat on a cluster of them at the fragment input.

Cause
-----

The hold buffers of r07, sorted by the end points that they serve:

.. list-table::
   :header-rows: 1

   * - class
     - r07 (as r06)
     - r08
   * - SRAM data pins
     - 2,239
     - 151
   * - SRAM address and mask pins
     - 53
     - 0
   * - port-input registers (``u_in_port.skid``)
     - 1,792
     - 1,353
   * - register to register, scan inputs
     - 3,866
     - 974
   * - register to register, data inputs
     - 455
     - 417
   * - all
     - 8,405
     - 2,895

The worst hold path of r07 at FF ran into a page-buffer macro::

  u_writer.g_word[4].data[179]/CLK    192.2 ps  (launch, early)
  ... /QN, OA332, AND4, INVx3          99.5 ps
  u_page_b0_hi.u_macro/wd_in[51]      291.7 ps  arrival
  u_page_b0_hi.u_macro/clk            237.3 ps  (capture, late)
  uncertainty 8.0, CRPR -5.7, library hold time 50.0 ps
  slack                                 2.2 ps

The macros' views are typical only, so their 50 ps hold time stands at the fast corner as well, while a flop's output changes about 37 ps after its clock there. Each macro had a clock buffer of its own, fed from the input of the nearest leaf buffer, and that buffer with its long wire and the 25 fF clock pin made each macro 12 to 45 ps later than the flops that write it at SS. The 10% derate on the macros does not touch their hold time, but the 5% on the clock paths widens the gap between the early launch and the late capture. Before hold repair, 583 of the 958 macro data pins missed hold by 10.5 ns in all.

The scan inputs took most of the rest. Before repair only 518 of them missed hold by a total of 1.9 ns, but the repair, asked for 3 ps of margin, also padded the inputs that met it narrowly: 2,904 buffers at the clock tree and 961 more at global routing.

The port-input registers miss hold because of the input delay's minimum of 0, which the locked limits hold at or below zero. The data leaves the pin with the reference register's early clock, and the skid registers take it on their late clock behind the skid gate, so the clock paths, their derates, 8 ps of uncertainty and 3 ps of hold time leave about 50 ps to cover at FF, where the input buffer gives 12 to 23 ps. The requirements give the parser no launch later than the mean clock, so the minimum stays 0. Clocking the skid gate ahead would move the miss onto the scan links that leave the skid registers, whose hold slack at FF is 4 to 8 ps, so the input side was left as it is.

Fix
---

Each memory clock buffer now moves up the branch of its nearest leaf buffer, to the tree net whose arrival at SS comes closest to 60 ps ahead of the mean clock arrival of the flops that write the memory (``memory_clock_advance``). The tree stages are 20 to 30 ps, and four buffers on one net slow it a little, so the memories came 36 to 67 ps ahead (``reports/cts_memory_clock.rpt``):

.. list-table::
   :header-rows: 1

   * - memory
     - flops (ps, SS)
     - before (ps)
     - after (ps)
   * - ``u_tag``
     - 381.6
     - 415.9
     - 345.5
   * - ``u_state``, ``u_hole_lo``, ``u_hole_hi``
     - 380 to 384
     - 396 to 399
     - 326 to 334
   * - ``u_link`` (both clocks)
     - 379.8
     - 400.4
     - 338
   * - page buffer, bank 0
     - 380
     - 398 to 406
     - 313 to 318
   * - page buffer, bank 1
     - 380
     - 408 to 425
     - 327 to 337

The write paths into the page buffer had the least setup slack of the macro inputs, 86 ps at the clock tree, and after setup repair they still had 85 ps. The read paths gain the same time. With the memory clocks alone the layout kept 5,327 hold buffers, 3,022 of them at scan inputs, so hold repair now also keeps nothing in hand at ends that meet its 3 ps margin (``-hold_missed_only``), at the clock tree and at global routing as in the ECO round.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (as r06)
     - r08
   * - hold buffers
     - 8,405
     - 2,895
   * - cells (without fill and taps)
     - 57,542
     - 51,865
   * - power on the workload
     - 61.6 mW (hold buffers 1.39)
     - 61.0 mW (hold buffers 0.58)
   * - static drop, VSS
     - 3.06%
     - 2.66%, at (15.3, 57.8) um
   * - static drop, VDD
     - 2.47%
     - 2.24%
   * - setup slack at sign-off
     - +53.8 ps
     - +62.6 ps
   * - hold slack at sign-off
     - +2.2 ps
     - +2.5 ps

r07 repeats r06 (the same layout, and the same setup and hold slack at sign-off), so its power and drop are those of r06. The drop of r08 was measured by the sign-off command's ``ir`` check with the testbench of commit 681258c, which r06 used: the workload of the current testbench misses its rate goals on this RTL (``signoff/pending``), and the power check needs a passing workload. The RTL and constraints are the same in both commits. Sign-off's ``slack`` and ``electrical`` checks passed on r08 in both modes.

::

  PASS  electrical   13 of 13 items passed, 378 s
  PASS  slack        36 of 36 items passed, 379 s
  figures: period_ns=1.176 setup_slack_ns=0.062557 hold_slack_ns=0.002548

The worst paths of r07 (sign-off run of the r06 layout):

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
     - 53.8
     - ``out_ready (input, 588 ps outside)``
     - ``u_out_port.u_skid_gate.u_cell/ENA``
     - 370.5
     - 264.7: 7, 66.0 in OR3x1_ASAP7_75t_R
     - 207.2
     - -35.0, 0, -71.1
   * - func, setup SS
     - 58.8
     - ``u_writer.record_head[1]$_SDFFE_PP0P_``
     - ``u_writer.g_link[3].fields[14]$_DFF_P_/D``
     - 368.6
     - 1015.4: 25, 76.1 in OA33x2_ASAP7_75t_R
     - 308.9
     - -35.0, +29.3, -36.3
   * - func, setup SS
     - 59.9
     - ``u_writer.record_head[1]$_SDFFE_PP0P_``
     - ``u_writer.g_link[2].fields[14]$_DFF_P_/D``
     - 368.6
     - 1015.2: 25, 76.1 in OA33x2_ASAP7_75t_R
     - 309.6
     - -35.0, +29.3, -36.1
   * - func, hold FF
     - 2.2
     - ``u_writer.g_word[4].data[179]$_DFF_P_``
     - ``u_page_b0_hi.u_macro/wd_in[51]``
     - 192.2
     - 99.5: 4, 37.2 in SDFHx1_ASAP7_75t_R
     - 237.3
     - +8.0, -5.7, +50.0
   * - func, hold FF
     - 4.1
     - ``scan_in[15] (input, 0 ps outside)``
     - ``u_bridge.request_address[6]$_DFF_P_/SI``
     - 60.0
     - 22.4: 2, 18.8 in BUFx4_ASAP7_75t_R
     - 71.9
     - +8.0, 0, -1.6
   * - func, hold FF
     - 4.5
     - ``u_writer.g_word[6].data[194]$_DFF_P_``
     - ``u_page_b0_hi.u_macro/wd_in[66]``
     - 192.5
     - 101.6: 4, 35.2 in SDFHx1_ASAP7_75t_R
     - 237.3
     - +8.0, -5.7, +50.0
   * - shift, setup SS
     - 4465.8
     - ``out_ready (input, 5000 ps outside)``
     - ``u_out_port.u_skid_gate.u_cell/ENA``
     - 370.5
     - 264.7: 7, 66.0 in OR3x1_ASAP7_75t_R
     - 207.2
     - -35.0, 0, -71.1
   * - shift, setup SS
     - 4512.4
     - ``out_ready (input, 5000 ps outside)``
     - ``u_out_port.u_port_gate.u_cell/ENA``
     - 370.5
     - 233.5: 6, 66.0 in OR3x1_ASAP7_75t_R
     - 207.3
     - -35.0, 0, -56.0
   * - shift, setup SS
     - 4530.4
     - ``in_valid (input, 5000 ps outside)``
     - ``u_in_port.u_head_gate.u_cell/ENA``
     - 370.5
     - 184.1: 4, 76.4 in AO21x1_ASAP7_75t_R
     - 190.6
     - -35.0, 0, -70.6
   * - shift, hold FF
     - 2.2
     - ``u_writer.g_word[4].data[179]$_DFF_P_``
     - ``u_page_b0_hi.u_macro/wd_in[51]``
     - 192.2
     - 99.5: 4, 37.2 in SDFHx1_ASAP7_75t_R
     - 237.3
     - +8.0, -5.7, +50.0
   * - shift, hold FF
     - 4.1
     - ``scan_in[15] (input, 0 ps outside)``
     - ``u_bridge.request_address[6]$_DFF_P_/SI``
     - 60.0
     - 22.4: 2, 18.8 in BUFx4_ASAP7_75t_R
     - 71.9
     - +8.0, 0, -1.6
   * - shift, hold FF
     - 4.5
     - ``u_writer.g_word[6].data[194]$_DFF_P_``
     - ``u_page_b0_hi.u_macro/wd_in[66]``
     - 192.5
     - 101.6: 4, 35.2 in SDFHx1_ASAP7_75t_R
     - 237.3
     - +8.0, -5.7, +50.0

The worst paths of r08:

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
     - 62.6
     - ``u_realign.r2_data[88]$_DFF_P_``
     - ``u_header.sum_fixed[14]$_DFFE_PP_/D``
     - 368.8
     - 1012.0: 34, 97.5 in SDFHx1_ASAP7_75t_L
     - 311.8
     - -35.0, +29.1, -38.5
   * - func, setup SS
     - 65.2
     - ``u_realign.r2_data[88]$_DFF_P_``
     - ``u_header.sum_fixed[13]$_DFFE_PP_/D``
     - 368.8
     - 1009.7: 34, 97.5 in SDFHx1_ASAP7_75t_L
     - 312.3
     - -35.0, +29.1, -38.6
   * - func, setup SS
     - 65.6
     - ``u_realign.r2_data[88]$_DFF_P_``
     - ``u_header.sum_fixed[15]$_DFFE_PP_/D``
     - 368.8
     - 1009.1: 34, 97.5 in SDFHx1_ASAP7_75t_L
     - 311.8
     - -35.0, +29.1, -38.4
   * - func, hold FF
     - 2.5
     - ``u_reader.read_bytes[4]$_DFF_P_``
     - ``u_header.length_r2[0]$_DFFE_PP_/SI``
     - 190.9
     - 40.8: 1, 40.6 in SDFHx1_ASAP7_75t_R
     - 226.4
     - +8.0, -9.4, +4.2
   * - func, hold FF
     - 2.6
     - ``u_reader.g_queue[0].stored[53]$_DFF_P_``
     - ``u_lookup.u_timeout.g_stamp[115].row[3]$_DFF_P_/SI``
     - 191.2
     - 41.2: 1, 40.9 in SDFHx1_ASAP7_75t_R
     - 224.8
     - +8.0, -5.6, +2.7
   * - func, hold FF
     - 2.7
     - ``u_reader.g_queue[0].stored[11]$_DFF_P_``
     - ``u_context.g_hold[1].stored[35]$_DFF_P_/SI``
     - 190.5
     - 38.1: 1, 37.9 in SDFHx1_ASAP7_75t_R
     - 227.1
     - +8.0, -14.4, +5.2
   * - shift, setup SS
     - 4542.6
     - ``out_ready (input, 5000 ps outside)``
     - ``u_out_port.u_skid_gate.u_cell/ENA``
     - 368.7
     - 190.3: 5, 74.4 in OR3x1_ASAP7_75t_R
     - 205.7
     - -35.0, 0, -69.2
   * - shift, setup SS
     - 4544.8
     - ``in_valid (input, 5000 ps outside)``
     - ``u_in_port.u_head_gate.u_cell/ENA``
     - 368.7
     - 169.8: 4, 62.6 in AO21x1_ASAP7_75t_L
     - 187.8
     - -35.0, 0, -69.4
   * - shift, setup SS
     - 4545.3
     - ``rst_n (input, 5000 ps outside)``
     - ``u_core_reset_sync.stage1$_DFF_P_/D``
     - 368.7
     - 53.2: 3, 26.9 in BUFx2_ASAP7_75t_L
     - 0.0
     - 0, 0, -32.7
   * - shift, hold FF
     - 2.5
     - ``u_reader.read_bytes[4]$_DFF_P_``
     - ``u_header.length_r2[0]$_DFFE_PP_/SI``
     - 190.9
     - 40.8: 1, 40.6 in SDFHx1_ASAP7_75t_R
     - 226.4
     - +8.0, -9.4, +4.2
   * - shift, hold FF
     - 2.6
     - ``u_reader.g_queue[0].stored[53]$_DFF_P_``
     - ``u_lookup.u_timeout.g_stamp[115].row[3]$_DFF_P_/SI``
     - 191.2
     - 41.2: 1, 40.9 in SDFHx1_ASAP7_75t_R
     - 224.8
     - +8.0, -5.6, +2.7
   * - shift, hold FF
     - 2.7
     - ``u_reader.g_queue[0].stored[11]$_DFF_P_``
     - ``u_context.g_hold[1].stored[35]$_DFF_P_/SI``
     - 190.5
     - 38.1: 1, 37.9 in SDFHx1_ASAP7_75t_R
     - 227.1
     - +8.0, -14.4, +5.2

The hold buffers that remain serve the fragment input and the scan links, where the worst hold paths of r08 now lie. Neither moves the drop, which in r08 sits on rails that the supply grid feeds badly (``r08_ir_drop.rst``).
