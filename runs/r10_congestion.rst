Routing congestion and the page-buffer columns
==============================================

Run r10 took the netlist of r07 to r09 through the flow with the banks of the page buffer in separate columns. Global routing of r09 started at an overflow of 59,992 tracks on 7,307 gcell edges (52,037 on 6,765 in r07, 53,748 on 6,937 in r04) and converged after four extra rounds.

Cause
-----

The router reports no map of its first routes, so the overflow was estimated from routes drawn with unlimited capacity (``global_route -infinite_cap``), against the tracks of each 0.57 um gcell with a quarter held back on M2 to M5 and M7 and the macros' M1 to M4 taken out. The estimate gave 65,110 tracks for r09, close to the router's figure, and nearly all of it lay on the vertical layers in two columns of 5 um along the pin edges of the page buffer, from y = 100 to 250 um::

  overflow (tracks) by 10 um of length, vertical layers
  y (um)      x = 15-20   20-25   65-70   70-75
  230            675       .        93    1179
  200           2119       .         .    2638
  170           2888     860       375    3359
  140           1714     749       570    1993
  110            455     368       303     468

The nets in those columns were those of the page buffer's data pins. In the vertical routes of the two columns, bank 0 held 11.4 and 11.0 mm of its write data and 5.6 and 6.1 mm of its read data, and bank 1 less than 0.5 mm. Each data bit of the writer drives the same pin of both banks, and each bit of the read bank select takes the same pin of both banks. With the low halves in the west column, the high halves in the east one and bank 0 above bank 1, the two pins of a bit lay 84 um apart on the same pin edge, so 768 nets ran 84 um along the pin edges. The first routes put these runs into the gcells of the pins, which the macros half cover and where M3 is blocked.

The two 256-bit port buses were not the cause. ``in_data`` ran 6.3 mm, 84% of it on M6 across the west column, and ``out_data`` 4.7 mm, 47% on M6 and 19% on M5. The page buses ran 26.5 mm (write) and 25.1 mm (read), a tenth of all signal wire.

These changes were judged at global routing on the netlist and flow of r09, before the cause was clear:

.. list-table::
   :header-rows: 1

   * - change
     - first routes (tracks)
     - result
   * - none (r09)
     - 59,992 on 7,307 edges
     - converged, 597.7 mm
   * - port pins within 44 um of the middle (``port_span`` 0.25)
     - 66,763
     - converged, setup +4.0 ps at global routing
   * - port pins within 159 um of the middle (0.9)
     - 54,794
     - one overflow left
   * - page data nets held to M5 to M7
     - 58,925
     - 4,110 left after the first round
   * - no reserve on M5 and M7, as on M6
     - 51,271 on 5,305 edges
     - converged, wire on each layer unchanged
   * - pin-edge strips kept free of cells
     - 59,823
     - converged
   * - bank 1 upside down, so that the read pins of both banks meet at the middle
     - 75,600
     - two overflows left

Fix
---

Bank 0 now forms the west column and bank 1 the east column, each with its low half to the north, so the two pins of a bit face each other across the channel at the same height. The write data and the read bank select cross the channel on the horizontal layers, where M2 and M6 were about a tenth used, and each bank's address, enable and write strobe stay in one column. The macro check of ``check_floorplan.py`` now holds each bank to its column, the low half to the north and like halves to the same height.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - overflow of the first routes
     - 59,992 tracks on 7,307 edges (4,012 short of tracks)
     - 10,093 tracks on 5,246 edges (1,500 short of tracks)
   * - overflow after the first round
     - 880 tracks
     - 488 tracks
   * - use of M2 to M7 after global routing
     - 20.4%
     - 19.7%
   * - global route wire
     - 597.7 mm
     - 580.5 mm
   * - page write data
     - 26.5 mm, 38% M5, 31% M7
     - 18.2 mm, 56% M6, 21% M4
   * - page read data
     - 25.1 mm, 36% M5, 32% M3
     - 14.5 mm, 69% M4, 26% M6
   * - router markers, first round and last
     - 5,245 and 0
     - 5,029 and 0
   * - setup at global routing (flow)
     - +31.8 ps
     - +37.9 ps
   * - setup and hold after the ECO round (flow)
     - +34.7 and +3.2 ps
     - +67.6 and +3.1 ps

What overflow is left in the first routes lies along the east pin edge from y = 150 to 290 um, where bank 1 and the context memories above it have their pins, and the first round removes it.

Sign-off on r10:

::

  PASS  electrical   13 of 13 items passed, 342 s
  PASS  slack        36 of 36 items passed, 343 s
  figures: period_ns=1.176 setup_slack_ns=0.082151 hold_slack_ns=0.002149
  PASS  drop/VDD     1.2979 % (at most 3), 9.09 mV at u_link.u_macro (5.26, 72.768)
  PASS  drop/VSS     1.2239 % (at most 3), 8.57 mV at u_link.u_macro (5.26, 72.384)

The drop was measured with the testbench of commit 681258c, as in r08 and r09. The workload drew 60.6 mW, and the layout has 2,731 hold buffers among 52,071 cells. The worst paths of r10:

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
     - 82.2
     - ``u_context.c_op[39]$_DFFE_PP_``
     - ``u_context.d_start_bank$_DFFE_PP_/D``
     - 384.6
     - 970.1: 23, 88.4 in SDFHx1_ASAP7_75t_R
     - 320.2
     - -35.0, +11.0, -35.4
   * - func, setup SS
     - 86.2
     - ``u_context.c_op[39]$_DFFE_PP_``
     - ``u_context.d_holes[117]$_DFFE_PP_/D``
     - 384.6
     - 1024.0: 20, 94.4 in AO32x1_ASAP7_75t_R
     - 334.0
     - -35.0, +43.8, -24.1
   * - func, setup SS
     - 86.3
     - ``u_context.c_op[39]$_DFFE_PP_``
     - ``u_context.d_holes[120]$_DFFE_PP_/D``
     - 384.6
     - 1021.3: 20, 91.2 in AO32x1_ASAP7_75t_R
     - 330.8
     - -35.0, +43.8, -23.5
   * - func, hold FF
     - 2.1
     - ``u_lookup.g_place[24].row[4]$_DFF_P_``
     - ``u_lookup.u_lru.g_row[123].older_entry[5]$_DFF_P_/SI``
     - 190.8
     - 38.8: 1, 38.4 in SDFHx1_ASAP7_75t_R
     - 226.6
     - +8.0, -10.2, +3.0
   * - func, hold FF
     - 2.3
     - ``u_out_port.g_queue[0].stored[258]$_DFF_P_``
     - ``u_context.b_op[67]$_DFFE_PP_/SI``
     - 191.2
     - 43.2: 1, 42.6 in SDFHx1_ASAP7_75t_R
     - 229.3
     - +8.0, -9.4, +4.3
   * - func, hold FF
     - 2.3
     - ``u_realign.pending[17]$_DFFE_PP_``
     - ``u_realign.r2_data[52]$_DFF_P_/SI``
     - 186.3
     - 45.9: 1, 45.3 in SDFHx1_ASAP7_75t_R
     - 228.0
     - +8.0, -9.4, +3.2
   * - shift, setup SS
     - 4491.9
     - ``in_valid (input, 5000 ps outside)``
     - ``u_in_port.u_head_gate.u_cell/ENA``
     - 379.0
     - 200.5: 5, 50.2 in BUFx3_ASAP7_75t_L
     - 182.3
     - -35.0, 0, -76.0
   * - shift, setup SS
     - 4523.4
     - ``out_ready (input, 5000 ps outside)``
     - ``u_out_port.u_skid_gate.u_cell/ENA``
     - 379.0
     - 212.7: 6, 50.0 in OR3x1_ASAP7_75t_L
     - 217.7
     - -35.0, 0, -67.7
   * - shift, setup SS
     - 4530.8
     - ``rst_n (input, 5000 ps outside)``
     - ``u_core_reset_sync.stage1$_DFF_P_/D``
     - 379.0
     - 54.3: 3, 29.4 in BUFx2_ASAP7_75t_L
     - 0.0
     - 0, 0, -35.9
   * - shift, hold FF
     - 2.1
     - ``u_lookup.g_place[24].row[4]$_DFF_P_``
     - ``u_lookup.u_lru.g_row[123].older_entry[5]$_DFF_P_/SI``
     - 190.8
     - 38.8: 1, 38.4 in SDFHx1_ASAP7_75t_R
     - 226.6
     - +8.0, -10.2, +3.0
   * - shift, hold FF
     - 2.3
     - ``u_out_port.g_queue[0].stored[258]$_DFF_P_``
     - ``u_context.b_op[67]$_DFFE_PP_/SI``
     - 191.2
     - 43.2: 1, 42.6 in SDFHx1_ASAP7_75t_R
     - 229.3
     - +8.0, -9.4, +4.3
   * - shift, hold FF
     - 2.3
     - ``u_realign.pending[17]$_DFFE_PP_``
     - ``u_realign.r2_data[52]$_DFF_P_/SI``
     - 186.3
     - 45.9: 1, 45.3 in SDFHx1_ASAP7_75t_R
     - 228.0
     - +8.0, -9.4, +3.2
