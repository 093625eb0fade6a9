1 GHz grade, release 1.6 timed at 1.000 ns
==========================================

Run r40 timed release 1.6's routed layout (final DEF 7730630a, commit 688bc45) against the 1 GHz grade's constraints. Sign-off ran its slack and electrical checks on that DEF with the grade's ``func`` and ``shift`` modes (``signoff run`` of the grade's configuration, ``--only slack,electrical``, with release 1.6's folder as the layout and ECO 2's copy as the design, whose RTL the grade keeps), and ``make timing-study`` read that run. The tables below are as ``scripts/timing_study.py`` wrote them.

Setup at SS misses by 128.1 ps on 952 endpoints, with a TNS of -40.1 ns. Hold at FF holds by 5.5 ps, the ``shift`` mode holds both, and the electrical check passed. Every port class meets its budget, so the misses lie inside the block. Four units hold 94% of the TNS: the writer, the lookup, the context engine and the page manager. The worst paths are 20 to 34 cells deep and already 56% SLVT, so no swap of threshold voltage or sizing of release 1.6's netlist closes them. The plan (1 GHz grade) takes the netlist from synthesis at 1.000 ns instead, which run r41 lays out.

Sign-off run ``study`` timed the layout ``build/eco2/flow/fre_final.def`` (7730630a) in mode ``func`` with the constraints ``fre_1ghz_func.sdc``, setup at SS and hold at FF. Each endpoint counts once, with its worst path. The worst paths and the cells by Vt come from ``flow/timing_study.tcl``, run on the same layout, parasitics and constraints. Its worst setup slack and the slack of each of its paths agree with sign-off's within 0.5 ps, and its setup TNS within 0.01%.

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - failing
     - TNS (ps)
     - WNS (ps)
   * - setup at SS
     - 40,958
     - 952
     - -40106.6
     - -128.1
   * - hold at FF
     - 40,889
     - 0
     - 0.0
     - +5.5

By unit
-------

Units are the first level of the hierarchy, and ports have a row of their own.

.. list-table::
   :header-rows: 1

   * - unit
     - setup endpoints
     - failing setup
     - setup TNS (ps)
     - setup worst (ps)
     - failing hold
     - hold worst (ps)
   * - u_writer
     - 12,399
     - 267
     - -16473.0
     - -128.1
     - 0
     - +8.1
   * - u_header
     - 164
     - 28
     - -1426.9
     - -118.4
     - 0
     - +22.0
   * - u_context
     - 3,038
     - 243
     - -6579.0
     - -117.2
     - 0
     - +6.0
   * - u_pages
     - 2,878
     - 202
     - -6354.7
     - -112.1
     - 0
     - +12.4
   * - u_reader
     - 2,871
     - 8
     - -462.3
     - -92.7
     - 0
     - +13.4
   * - u_lookup
     - 10,790
     - 193
     - -8420.8
     - -86.8
     - 0
     - +8.7
   * - u_in_port
     - 1,432
     - 2
     - -129.7
     - -67.3
     - 0
     - +5.5
   * - u_link
     - 86
     - 6
     - -218.1
     - -36.7
     - 0
     - +50.1
   * - u_out_port
     - 3,280
     - 1
     - -20.5
     - -20.5
     - 0
     - +13.5
   * - u_page_b1_lo
     - 139
     - 1
     - -11.7
     - -11.7
     - 0
     - +51.1
   * - u_page_b0_lo
     - 139
     - 1
     - -9.9
     - -9.9
     - 0
     - +51.2
   * - u_page_b1_hi
     - 139
     - 0
     - 0.0
     - +34.5
     - 0
     - +58.2
   * - u_core_reset_sync
     - 4
     - 0
     - 0.0
     - +38.1
     - 0
     - +30.4
   * - u_regs
     - 953
     - 0
     - 0.0
     - +40.5
     - 0
     - +20.1
   * - u_page_b0_hi
     - 139
     - 0
     - 0.0
     - +59.6
     - 0
     - +41.5
   * - ports
     - 322
     - 0
     - 0.0
     - +60.0
     - 0
     - +55.0
   * - u_state
     - 74
     - 0
     - 0.0
     - +85.6
     - 0
     - +23.0
   * - u_realign
     - 1,497
     - 0
     - 0.0
     - +88.4
     - 0
     - +12.9
   * - u_hole_hi
     - 74
     - 0
     - 0.0
     - +94.4
     - 0
     - +18.6
   * - u_hole_lo
     - 74
     - 0
     - 0.0
     - +96.3
     - 0
     - +12.1
   * - top level
     - 2
     - 0
     - 0.0
     - +170.2
     - 0
     - +31.8
   * - u_tag
     - 229
     - 0
     - 0.0
     - +179.7
     - 0
     - +30.9
   * - u_bridge
     - 231
     - 0
     - 0.0
     - +413.7
     - 0
     - +9.3
   * - u_reg_reset_sync
     - 4
     - 0
     - 0.0
     - +4770.7
     - 0
     - +12.6

By class
--------

A class is taken from the endpoint and the start of its worst path, in this order: the accept decision, clock gate enables (ENA or SE of an ICG cell), memory inputs (an endpoint on a macro pin), memory outputs (a path from a macro pin), paths from input ports and to output ports by direction and name prefix, and register to register. A memory output that is not the worst path to its endpoint is counted under that path's class. Port delays count from the mean clock arrival at the registers, which sign-off puts at clk 343 ps, reg_clk 129 ps at SS.

The accept decision is taken in one cycle by the lookup (``frag_issue`` and ``reclaim_issue``) and by the input port (``accept``). Its class holds the endpoints that the decision loads: in ``u_lookup`` the D pins of ``admit_valid``, ``admit_kind``, ``admit_cause``, ``admit_ctx``, ``admit_allocated``, ``act_fragment``, ``act_allocate``, ``s2_valid``, ``context_wait`` and ``u_reclaim.busy``/``busy_ctx`` with the enable of ``u_admit_gate``, and in ``u_in_port`` the D pins of ``ready_q``, ``skid_valid``, ``head_valid``, ``between`` and ``fragment_pulse`` with the enables of ``u_head_gate`` and ``u_skid_gate``. These endpoints count in this class only, ahead of the clock gate and port classes.

.. list-table::
   :header-rows: 1

   * - class
     - setup endpoints
     - failing setup
     - setup TNS (ps)
     - setup worst (ps)
     - failing hold
     - hold worst (ps)
   * - register to register
     - 38,307
     - 729
     - -30360.2
     - -128.1
     - 0
     - +6.0
   * - clock gate enable
     - 759
     - 212
     - -9360.1
     - -114.5
     - 0
     - +59.8
   * - accept decision
     - 35
     - 3
     - -146.6
     - -67.3
     - 0
     - +15.4
   * - memory input
     - 1,083
     - 8
     - -239.7
     - -36.7
     - 0
     - +12.1
   * - input rst_n to register
     - 1
     - 0
     - 0.0
     - +38.1
     - 0
     - none
   * - register to output scan_out
     - 16
     - 0
     - 0.0
     - +60.0
     - 0
     - +57.6
   * - input scan_* to register
     - 16
     - 0
     - 0.0
     - +117.0
     - 0
     - +12.9
   * - register to output out_*
     - 272
     - 0
     - 0.0
     - +122.8
     - 0
     - +65.7
   * - input out_ready to register
     - 4
     - 0
     - 0.0
     - +165.6
     - 0
     - +19.1
   * - register to output in_ready
     - 1
     - 0
     - 0.0
     - +268.9
     - 0
     - +76.5
   * - input in_* to register
     - 375
     - 0
     - 0.0
     - +297.8
     - 0
     - +5.5
   * - memory output
     - 17
     - 0
     - 0.0
     - +498.9
     - 0
     - +149.3
   * - register to output reg_*
     - 33
     - 0
     - 0.0
     - +4765.5
     - 0
     - +55.0
   * - input reg_* to register
     - 39
     - 0
     - 0.0
     - +4769.9
     - 0
     - +9.3

Setup slack histogram
---------------------

Endpoints at SS in bins of 25 ps from the worst to +100 ps.

.. list-table::
   :header-rows: 1

   * - setup slack (ps)
     - endpoints
     - cumulative
   * - -150 to -125
     - 5
     - 5
   * - -125 to -100
     - 35
     - 40
   * - -100 to -75
     - 90
     - 130
   * - -75 to -50
     - 195
     - 325
   * - -50 to -25
     - 318
     - 643
   * - -25 to +0
     - 309
     - 952
   * - +0 to +25
     - 554
     - 1,506
   * - +25 to +50
     - 493
     - 1,999
   * - +50 to +75
     - 619
     - 2,618
   * - +75 to +100
     - 686
     - 3,304
   * - +100 and over
     - 37,654
     - 40,958

Worst setup paths
-----------------

The 20 worst setup paths at SS, one for each endpoint. Depth counts the cells of the data path after the launching register, macro or port, buffers and inverters included.

.. list-table::
   :header-rows: 1

   * - rank
     - slack (ps)
     - start
     - end
     - depth
     - R/L/SL
     - cell types
   * - 1
     - -128.1
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.record_unpassed[3]$_SDFF_PP0_/D``
     - 31
     - 6/6/19
     - AND2x2 4, OR2x2 3, AO32x1 3, OA21x2 3, MAJx2 3, INVx3 2, AOI21x1 2, OAI21x1 2, AO21x2 2, OA22x2, AND4x1, AND5x1, OR4x1, INVx1, AO21x1, FAx1
   * - 2
     - -127.1
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[1].fields[15]$_DFF_P_/D``
     - 33
     - 3/9/21
     - AND2x2 4, OR2x2 3, AO32x1 3, AOI21x1 3, OA21x2 3, OA22x2 2, INVx1 2, OA331x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x1, AO21x2, XOR2x1, NOR2x1, NAND2x1, OA222x2
   * - 3
     - -126.0
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[0].fields[13]$_DFF_P_/D``
     - 33
     - 2/9/22
     - AND2x2 5, OR2x2 3, AO32x1 3, INVx1 3, AOI21x1 3, OA22x2 2, OA21x2 2, AO21x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x2, AO33x2, OR3x1, OA33x2, OA211x2
   * - 4
     - -125.2
     - ``u_writer.parked[0][29]$_DFFE_PP_/QN``
     - ``u_writer.word_count[5]$_SDFF_PP0_/D``
     - 31
     - 9/18/4
     - INVx1 6, FAx1 6, OR2x2 5, AO21x1 2, AND2x2 2, AO32x1 2, OAI22x1, OR5x1, NOR2x1, OR3x2, OR3x1, NAND2x1, OA222x2, OA21x2
   * - 5
     - -125.1
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[0].fields[15]$_DFF_P_/D``
     - 33
     - 2/10/21
     - AND2x2 4, OR2x2 3, AO32x1 3, AOI21x1 3, OA21x2 3, OA22x2 2, INVx1 2, OA331x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x1, AO21x2, XOR2x1, NOR2x1, NAND2x1, OA222x2
   * - 6
     - -125.0
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[3].fields[13]$_DFF_P_/D``
     - 33
     - 2/9/22
     - AND2x2 5, OR2x2 3, AO32x1 3, INVx1 3, AOI21x1 3, OA22x2 2, OA21x2 2, AO21x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x2, AO33x2, OR3x1, OA33x2, OA211x2
   * - 7
     - -124.1
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[3].fields[15]$_DFF_P_/D``
     - 33
     - 2/10/21
     - AND2x2 4, OR2x2 3, AO32x1 3, AOI21x1 3, OA21x2 3, OA22x2 2, INVx1 2, OA331x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x1, AO21x2, XOR2x1, NOR2x1, NAND2x1, OA222x2
   * - 8
     - -120.9
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[2].fields[13]$_DFF_P_/D``
     - 33
     - 2/9/22
     - AND2x2 5, OR2x2 3, AO32x1 3, INVx1 3, AOI21x1 3, OA22x2 2, OA21x2 2, AO21x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x2, AO33x2, OR3x1, OA33x2, OA211x2
   * - 9
     - -120.1
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[2].fields[15]$_DFF_P_/D``
     - 33
     - 2/10/21
     - AND2x2 4, OR2x2 3, AO32x1 3, AOI21x1 3, OA21x2 3, OA22x2 2, INVx1 2, OA331x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x1, AO21x2, XOR2x1, NOR2x1, NAND2x1, OA222x2
   * - 10
     - -119.9
     - ``u_writer.parked[0][29]$_DFFE_PP_/QN``
     - ``u_writer.word_count[3]$_SDFF_PP0_/D``
     - 31
     - 9/18/4
     - INVx1 7, FAx1 6, OR2x2 5, AO21x1 2, AND2x2 2, OAI22x1, OR5x1, NOR2x1, OR3x2, OR3x1, AO32x1, AO332x1, OA21x2, AOI221x1
   * - 11
     - -119.7
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[3].fields[12]$_DFF_P_/D``
     - 33
     - 2/9/22
     - OR2x2 4, AND2x2 4, AO32x1 4, INVx1 3, OA22x2 2, AND4x1 2, AOI21x1 2, OAI21x1 2, AND5x1, INVx3, OR4x1, OA21x2, AO21x1, AO21x2, AO33x2, OR3x1, OA331x1, AND3x1
   * - 12
     - -119.0
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[1].fields[13]$_DFF_P_/D``
     - 33
     - 2/9/22
     - AND2x2 5, OR2x2 3, AO32x1 3, INVx1 3, AOI21x1 3, OA22x2 2, OA21x2 2, AO21x1 2, AND4x1, AND5x1, INVx3, OR4x1, OAI21x1, AO21x2, AO33x2, OR3x1, OA33x2, OA211x2
   * - 13
     - -118.4
     - ``u_realign.r2_data[56]$_DFF_P_/QN``
     - ``u_header.sum_changed[15]$_DFFE_PP_/D``
     - 24
     - 1/20/3
     - FAx1 13, OR2x2 4, INVx1 2, OR3x2, AND3x1, OR3x1, XOR2x1, AO32x1
   * - 14
     - -117.2
     - ``u_context.c_holes[73]$_DFFE_PP_/QN``
     - ``u_context.d_start_bank$_DFFE_PP_/D``
     - 20
     - 8/11/1
     - OA332x1 5, INVx2 3, INVx1, AO32x1, OR3x1, OA211x2, OA22x2, OA331x1, AND4x1, AND5x1, INVx3, BUFx3, AO33x2, AO332x1
   * - 15
     - -117.2
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.link_count[2]$_SDFF_PP0_/D``
     - 34
     - 1/8/25
     - AO32x1 4, AND2x2 3, AOI21x1 3, AO21x2 3, OR2x2 2, INVx1 2, OA21x2 2, OAI21x1 2, AO21x1 2, OA22x2, AND4x1, AND5x1, INVx3, OR4x1, NOR2x1, AND4x2, XNOR2x2, AND3x1, OA33x2, AO33x2
   * - 16
     - -116.7
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[0].fields[14]$_DFF_P_/D``
     - 32
     - 2/5/25
     - OR2x2 5, AO32x1 4, AND2x2 3, AO21x1 3, OA22x2 2, AOI21x1 2, AND4x1, AND5x1, INVx3, OR4x1, INVx1, OA21x2, OAI21x1, AO21x2, AO33x2, AND3x1, AO331x1, OA331x1, NOR2x1
   * - 17
     - -116.1
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[1].fields[11]$_DFF_P_/D``
     - 34
     - 3/8/23
     - AND2x2 5, INVx1 4, OR2x2 3, AO32x1 3, OA21x2 3, AND4x1 2, AOI21x1 2, OA22x2, AND5x1, INVx3, OR4x1, OAI21x1, AO21x1, AO21x2, XOR2x1, OR3x1, OAI22x1, AO221x1, OA33x2
   * - 18
     - -115.9
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[3].fields[14]$_DFF_P_/D``
     - 32
     - 2/5/25
     - OR2x2 5, AO32x1 4, AND2x2 3, AO21x1 3, OA22x2 2, AOI21x1 2, AND4x1, AND5x1, INVx3, OR4x1, INVx1, OA21x2, OAI21x1, AO21x2, AO33x2, AND3x1, AO331x1, OA331x1, NOR2x1
   * - 19
     - -115.8
     - ``u_realign.r2_data[56]$_DFF_P_/QN``
     - ``u_header.sum_changed[14]$_DFFE_PP_/D``
     - 23
     - 2/18/3
     - FAx1 13, OR2x2 3, INVx1 2, OR3x2, AND3x1, OR3x1, XOR2x2, AO32x1
   * - 20
     - -115.7
     - ``u_reader.queue_walk[3]$_SDFFE_PP0P_/QN``
     - ``u_writer.g_link[0].fields[11]$_DFF_P_/D``
     - 34
     - 2/9/23
     - AND2x2 5, INVx1 4, OR2x2 3, AO32x1 3, OA21x2 3, AND4x1 2, AOI21x1 2, OA22x2, AND5x1, INVx3, OR4x1, OAI21x1, AO21x1, AO21x2, XOR2x1, OR3x1, OAI22x1, AO221x1, OA33x2

Cells by threshold voltage
--------------------------

All standard cells of the layout with ties and spares, without fillers, taps and macros, against the cells of the 20 worst paths (depth 20 to 34, median 33).

.. list-table::
   :header-rows: 1

   * - Vt
     - layout cells
     - share
     - cells on the worst paths
     - share
   * - RVT (_R)
     - 51,197
     - 85.0%
     - 64
     - 10.3%
   * - LVT (_L)
     - 6,518
     - 10.8%
     - 210
     - 33.7%
   * - SLVT (_SL)
     - 2,513
     - 4.2%
     - 349
     - 56.0%
   * - all
     - 60,228
     - 100%
     - 623
     - 100%
