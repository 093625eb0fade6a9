Parked words and the release layout
===================================

Run r17 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 896c13b beside the project's locked limits, followed by ``make handoff`` on its layout. It wrote the figures of ``runs/signoff.csv``.

The RTL of commit d9dcc62 differs from that of run r16 in four points, each measured on the random-order phase ``shuffled`` with a probe of the RTL simulation that counted why the input or the reader waited. The writer parks the second word of a page whose bank the reader holds, up to two words, and moves its head on, where r16's writer could only write the word behind its oldest one first and was then held to that word (11 of 2,000 cycles lost). An inner fill whose planned bank follows the page before its hole no longer waits in the engine for its successor's link entry, which then follows the verdict by a cycle (up to 99 engine cycles in 2,000 waited on other random orders). A verdict's middle page is fetched a cycle earlier, because the word behind a parked head often needed it. After two cycles on one bank the writer gets the other bank only when it waits for it (review item S19), so that the reader keeps a run of three words in one bank when the writer needs nothing. Places are chosen freely from 8 queued words instead of 10, since the parking absorbs what the plan's banks cost at 8 and more.

::

  SIGNOFF OPEN fre (not signed off): 27 passed; open: goals
  OPEN  goals      fail bench_in_words_per_kcycle: 995 (at least 1000)
                   fail bench_out_words_per_kcycle: 994 (at least 1000)
  PASS  coverage   lines 99.73 %, branches 99.29 %
  PASS  mutants    all 90 % (27 of 30), control 80 % (16 of 20)
  PASS  drop/VDD   1.2981 % (at most 3), 9.09 mV at u_link.u_macro
  PASS  drop/VSS   1.2273 % (at most 3), 8.59 mV at u_link.u_macro
  PASS  power      61.6 mW on the run test=workload,seed=5, mode func, corner TT
  figures: setup_slack_ns=0.055651 hold_slack_ns=0.004234 synth_cells=47142 die_area_um2=32182

``make signoff`` ended with exit status 0: the scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` (SLVT 2.9%, 1,713 of 58,083 cells, utilization 62.5%, floorplan check passed) passed. The seven surviving mutants are the seven of run r15. ``make handoff`` wrote every view and found view and flat timing within 5 ps at all three corners (the integration notes, section Timing views).

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (commit c279f8a)
     - r16 (commit 43b3d49)
     - r17 (commit 896c13b)
   * - phase ``shuffled``, words in / out per 1,000 cycles
     - 941 / 943
     - 994 / 990
     - 995 / 994
   * - four other random orders, words in / out (RTL simulation)
     - 942 to 954 / 944 to 954
     - 975 to 989 / 975 to 989
     - 993 to 994 / 991 to 995
   * - setup slack at SS (sign-off)
     - +46.0 ps
     - +66.6 ps
     - +55.7 ps
   * - hold slack at FF (sign-off)
     - +2.0 ps
     - +5.4 ps
     - +4.2 ps
   * - hold buffers
     - 2,851 (run r11)
     - not counted
     - 4,376
   * - cells after synthesis
     - 45,049
     - 46,555
     - 47,142
   * - power on the workload at TT
     - 60.99 mW
     - 61.67 mW
     - 61.60 mW
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - passed
     - 99.7%, 99.3%

The hold margin of 8 ps costs buffers. A private run of ``make final`` on the same commit with the margin at 3 ps placed 2,452 hold buffers against the 4,376 of r17, and its layout was not signed off. The worst setup path now runs from the reader's completion queue through the table of start banks and the bank decision into the writer's link queue, with 55.7 ps to spare. The worst hold paths are the fragment input's, whose minimum input delay is 0.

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
     - 55.7
     - ``u_reader.queue_write[4]$_SDFFE_PP0P_``
     - ``u_writer.link_count[1]$_SDFF_PP0_/D``
     - 386.2
     - 1029.3: 33, 100.7 in SDFHx1_ASAP7_75t_R
     - 335.2
     - -35.0, +29.6, -34.7
   * - func, setup SS
     - 56.8
     - ``u_pages.queue_head[0]$_SDFF_PP0_``
     - ``u_context.c_holes[3]$_DFFE_PP_/D``
     - 393.8
     - 1020.9: 18, 95.3 in AO32x1_ASAP7_75t_R
     - 343.0
     - -35.0, +11.1, -23.6
   * - func, setup SS
     - 59.5
     - ``u_writer.word_head[0]$_SDFFE_PP0P_``
     - ``u_writer.word_count[3]$_SDFF_PP0_/D``
     - 393.0
     - 1052.7: 28, 132.7 in SDFHx2_ASAP7_75t_R
     - 335.8
     - -35.0, +52.0, -23.7
   * - func, hold FF
     - 4.2
     - ``in_data[158] (input, 0 ps outside)``
     - ``u_in_port.skid[258]$_DFF_P_/D``
     - 201.5
     - 53.8: 4, 16.3 in BUFx4_ASAP7_75t_R
     - 240.4
     - +8.0, 0, +2.7
   * - func, hold FF
     - 5.9
     - ``in_data[154] (input, 0 ps outside)``
     - ``u_in_port.skid[254]$_DFF_P_/D``
     - 201.5
     - 56.2: 4, 18.0 in BUFx4_ASAP7_75t_R
     - 241.0
     - +8.0, 0, +2.8
   * - func, hold FF
     - 6.2
     - ``in_data[133] (input, 0 ps outside)``
     - ``u_in_port.skid[233]$_DFF_P_/D``
     - 201.5
     - 56.1: 4, 17.6 in BUFx4_ASAP7_75t_R
     - 240.8
     - +8.0, 0, +2.6
   * - shift, setup SS
     - 4463.9
     - ``in_valid (input, 5000 ps outside)``
     - ``u_in_port.u_head_gate.u_cell/ENA``
     - 393.9
     - 234.9: 5, 67.5 in OA211x2_ASAP7_75t_R
     - 195.5
     - -35.0, 0, -67.8
   * - shift, setup SS
     - 4497.3
     - ``rst_n (input, 5000 ps outside)``
     - ``u_core_reset_sync.stage1$_DFF_P_/D``
     - 393.9
     - 74.6: 3, 37.1 in BUFx3_ASAP7_75t_L
     - 0.0
     - 0, 0, -34.2
   * - shift, setup SS
     - 4509.9
     - ``out_ready (input, 5000 ps outside)``
     - ``u_out_port.u_port_gate.u_cell/ENA``
     - 393.9
     - 200.7: 6, 66.9 in AO21x1_ASAP7_75t_R
     - 218.7
     - -35.0, 0, -79.2
   * - shift, hold FF
     - 4.2
     - ``in_data[158] (input, 0 ps outside)``
     - ``u_in_port.skid[258]$_DFF_P_/D``
     - 201.5
     - 53.8: 4, 16.3 in BUFx4_ASAP7_75t_R
     - 240.4
     - +8.0, 0, +2.7
   * - shift, hold FF
     - 5.9
     - ``in_data[154] (input, 0 ps outside)``
     - ``u_in_port.skid[254]$_DFF_P_/D``
     - 201.5
     - 56.2: 4, 18.0 in BUFx4_ASAP7_75t_R
     - 241.0
     - +8.0, 0, +2.8
   * - shift, hold FF
     - 6.2
     - ``in_data[133] (input, 0 ps outside)``
     - ``u_in_port.skid[233]$_DFF_P_/D``
     - 201.5
     - 56.1: 4, 17.6 in BUFx4_ASAP7_75t_R
     - 240.8
     - +8.0, 0, +2.6

Five other changes were measured on the RTL simulation of the phase and taken back. On the RTL of r16, giving the writer its bank ahead of the reader once the word behind had gone first and 10 slots were taken moved the loss to the output (1,000 in, 987 out), adding to that the writing of a page's second word first whenever the writer's bank differed from the plan gave 1,000 in and 972 out, and keeping the two-cycle swap off while the writer's head could go to either bank gave 999 in and 986 out. With parked words, before the swap rule of review item S19, keeping the swap off while the head could go to either bank and no word was parked gave no gain over five random orders. On the RTL of r17, holding a fragment's single-word last page to the bank after its predecessor's last word ended the reader's runs of three but cost the writer more cycles (990 in, 990 out).

The other random orders were run outside the bench, on the RTL simulation of the workload case with its seed changed to 21 to 24, and the phase keeps its single random order. A probe over 2,000 cycles of ``shuffled`` counted 8 cycles in which the writer could write nothing and 11 in which the reader read nothing (the plan, section Memories, gives their causes). The rate goals stay open in ``signoff/pending``.
