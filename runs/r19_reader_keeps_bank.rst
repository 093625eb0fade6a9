The reader keeps its bank
=========================

Run r19 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 357cfc3 beside the project's locked limits, followed by ``make handoff`` on its layout. It wrote the figures of ``runs/signoff.csv`` and is the first run that gives SIGNOFF PASS.

Run r18 left the two word-rate goals open at 995 words in and 994 out per 1,000 cycles in the random-order phase ``shuffled``. A probe of the RTL simulation over the phase's 2,000-cycle window counted 11 cycles in which the reader read nothing, 8 of them with a word ready whose bank the top level had given to the writer, which it did after two cycles on one bank whenever the writer waited for that bank. A read lost in this way can't be made up at full rate, because the writer needs the other bank in every cycle. The writer could write nothing in 8 cycles (1 without a verdict, 7 with its oldest word's bank taken), which its queue absorbed only while it had room.

The fix swaps which side waits. The top level never overrules the reader, and the writer waits in its word queue, which grew from 12 to 20 words, with pages placed in the writer's bank from 12 taken slots instead of 8. With the reader never overruled but the queue at 12 words, the input fell to 993 words per 1,000 cycles, because a verdict's ten words and two parked words left the writer nothing to wait in. The settings below were measured on the phase and on 20 other random orders of the same traffic (workload seeds 21 to 40), with the reader never overruled. A queue of 16 words could not be measured, because the writer's slot compares truncate a depth that is a power of two, and the run failed. Twenty words placing from 12 was the one setting with 1,000 words in on every order and no output figure under 998. The settings were measured before the rule for one-word fragments below, and the final RTL gave the same figures on the 20 orders.

.. list-table::
   :header-rows: 1

   * - queue words, placing from
     - ``shuffled``, in / out
     - 20 other orders, in
     - 20 other orders, out
   * - 12, 8 (run r18, with the two-cycle limit)
     - 995 / 994
     - 990 to 998
     - 990 to 997
   * - 12, 8
     - 993 / 993
     - 988 to 1,000
     - 988 to 1,000
   * - 14, 10
     - 999 / 997
     - 997 to 1,000
     - 997 to 1,000
   * - 15, 11
     - 1,000 / 1,000
     - 997 to 1,000
     - 998 to 1,000
   * - 18, 10
     - 1,000 / 998
     - 1,000
     - 997 to 1,000
   * - 18, 12
     - 1,000 / 1,000
     - 999 to 1,000
     - 997 to 1,000
   * - 20, 10
     - 1,000 / 998
     - 1,000
     - 997 to 1,000
   * - 20, 12
     - 1,000 / 1,000
     - 1,000
     - 998 to 1,000
   * - 20, 14
     - 1,000 / 999
     - 999 to 1,000
     - 997 to 1,000
   * - 24, 16
     - 1,000 / 998
     - 1,000
     - 997 to 1,000

An output figure under 1,000 with 1,000 words in is a reader that has caught up with the complete datagrams near the end of the window. The probe showed those cycles as cycles without a complete datagram, with no bank conflict.

The review of the change (items S23 to S25 of the design review) showed that the writer's own phase put every one-word page of a datagram into one bank when one-word fragments came between three-word fragments at full rate, and that the reader, which now keeps its bank, then held the writer for the whole run. The workload gained the phase ``one_and_three_words`` for this case. It moved 945 words in and 944 out on commit 6db3df3 (877 and 871 on release 1.1), and 1,000 and 1,000 once a one-word fragment keeps its planned bank at any queue fill (commit 83c980d). A sign-off run started on commit e8a8c75, before the review, was stopped after 14 checks had passed. Keeping every single-word page on its plan, the last pages of fragments of odd length included, gave 1,000 on the new phase but 959 words in and 962 out on ``shuffled``, so the rule was kept to one-word fragments.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  goals      5 of 5 items passed
  PASS  coverage   lines 99.734 % (1497 of 1501), branches 99.289 % (698 of 703)
  PASS  mutants    all 86.667 % (26 of 30), control 80 % (16 of 20)
  PASS  drop/VDD   1.299 % (at most 3), 9.09 mV at u_link.u_macro
  PASS  drop/VSS   1.2263 % (at most 3), 8.58 mV at u_link.u_macro
  PASS  power      62.72 mW on the run test=workload,seed=5, mode func, corner TT
  figures: bench_in_words_per_kcycle=1000 bench_out_words_per_kcycle=1000 bench_fragments_per_kcycle=500
    setup_slack_ns=0.071844 hold_slack_ns=0.003323 synth_cells=50333 die_area_um2=32182

``make signoff`` ended with exit status 0: the scan shift through all 16 chains (1,288 or 1,289 flops on each ``clk`` chain, 76 on the ``reg_clk`` chain), the four-state reset check, the feed-point check and ``check-final`` (SLVT 4.1%, 2,614 of 63,381 cells, utilization 66.0%, floorplan check passed) passed. ``make handoff`` wrote every view and found view and flat timing within 5 ps at all three corners (the integration notes, section Timing views).

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (commit 896c13b)
     - r19 (commit 357cfc3)
   * - phase ``shuffled``, words in / out per 1,000 cycles
     - 995 / 994
     - 1,000 / 1,000
   * - phase ``one_and_three_words``, words in / out
     - 877 / 871 (RTL simulation of release 1.1)
     - 1,000 / 1,000
   * - setup slack at SS (sign-off)
     - +55.7 ps
     - +71.8 ps
   * - hold slack at FF (sign-off)
     - +4.2 ps
     - +3.3 ps
   * - hold buffers
     - 4,376
     - 5,883
   * - cells after synthesis
     - 47,142
     - 50,333
   * - registers after synthesis
     - not recorded
     - 19,397
   * - starting utilization, placed, routed
     - 53.3%, 59.6%, 62.5%
     - 56.4%, 62.7%, 66.0%
   * - power on the workload at TT
     - 61.60 mW
     - 62.72 mW
   * - static drop, VDD / VSS
     - 1.30% / 1.23%
     - 1.30% / 1.23%
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

The eight queue slots cost about 2,100 flip-flops and a wider word select, so synthesis fills 56.4% of the frozen core, against 52% when the outline was fixed and within the floorplan's warning range of 48 to 58%. The band densities after routing are 57.6% north, 57.6% in the channel and 55.0% south. Of the 5,883 hold buffers, 2,394 end at the data flops of the writer's word queue (counted from the final netlist), whose number grew from 3,072 to 5,120. The count at the queue in run r17 was not taken. The worst setup path moved to the header's checksum stage, with the writer's head pointer behind it.

The mutant check drew one new survivor, number 9, which holds the bank decision at 1 in a cycle in which neither the reader nor the writer names a bank, where the RTL swaps the banks. It changes no word and no order at the ports. Output traces of ten runs (all but ``sweep``) on a copy of the RTL with the mutant showed the same words in the same cycles in ``workload``, ``ages``, ``reverse`` and ``long_readout``. In the runs with a paced output some words left a cycle earlier or later, and the runs ended at the same cycle or earlier (``random_1`` 44 cycles earlier). No requirement of the interface chapter fixes the cycle in which a word leaves after a credit returns, so no test of the bench can tell the two apart. The other seven survivors are those of run r17.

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
     - 71.8
     - ``u_realign.r2_data[88]$_DFF_P_``
     - ``u_header.sum_fixed[15]$_DFFE_PP_/D``
     - 396.9
     - 1006.6: 25, 106.8 in SDFHx1_ASAP7_75t_R
     - 353.3
     - -35.0, +16.5, -35.4
   * - func, setup SS
     - 74.4
     - ``u_reader.queue_walk[0]$_SDFFE_PP0P_``
     - ``u_writer.word_head[3]$_SDFFE_PP0P_/D``
     - 390.0
     - 1006.1: 34, 64.4 in SDFHx1_ASAP7_75t_SL
     - 334.9
     - -35.0, +30.2, -35.6
   * - func, setup SS
     - 76.8
     - ``u_reader.queue_walk[0]$_SDFFE_PP0P_``
     - ``u_writer.g_link[0].u_gate.u_cell/ENA``
     - 390.0
     - 905.3: 31, 64.4 in SDFHx1_ASAP7_75t_SL
     - 264.8
     - -35.0, +30.2, -63.9
   * - func, hold FF
     - 3.3
     - ``in_next_hdr[0] (input, 0 ps outside)``
     - ``u_in_port.head[0]$_DFF_P_/D``
     - 205.1
     - 46.1: 3, 22.4 in AO32x1_ASAP7_75t_R
     - 239.7
     - +8.0, 0, +0.2
   * - func, hold FF
     - 3.9
     - ``in_data[217] (input, 0 ps outside)``
     - ``u_in_port.skid[317]$_DFF_P_/D``
     - 205.1
     - 49.9: 4, 18.5 in BUFx4_ASAP7_75t_R
     - 239.2
     - +8.0, 0, +4.0
   * - func, hold FF
     - 4.0
     - ``in_data[123] (input, 0 ps outside)``
     - ``u_in_port.skid[223]$_DFF_P_/D``
     - 205.1
     - 50.1: 4, 16.1 in BUFx4_ASAP7_75t_R
     - 239.3
     - +8.0, 0, +3.9
   * - shift, setup SS
     - 4405.1
     - ``in_first (input, 5000 ps outside)``
     - ``u_in_port.u_head_gate.u_cell/ENA``
     - 398.3
     - 280.8: 8, 50.4 in INVx1_ASAP7_75t_L
     - 199.1
     - -35.0, 0, -79.9
   * - shift, setup SS
     - 4441.2
     - ``in_first (input, 5000 ps outside)``
     - ``u_in_port.u_skid_gate.u_cell/ENA``
     - 398.3
     - 260.8: 6, 67.0 in AO21x2_ASAP7_75t_R
     - 199.4
     - -35.0, 0, -64.2
   * - shift, setup SS
     - 4500.9
     - ``out_ready (input, 5000 ps outside)``
     - ``u_out_port.u_skid_gate.u_cell/ENA``
     - 398.3
     - 211.5: 6, 60.5 in AO32x1_ASAP7_75t_L
     - 223.3
     - -35.0, 0, -77.6
   * - shift, hold FF
     - 3.3
     - ``in_next_hdr[0] (input, 0 ps outside)``
     - ``u_in_port.head[0]$_DFF_P_/D``
     - 205.1
     - 46.1: 3, 22.4 in AO32x1_ASAP7_75t_R
     - 239.7
     - +8.0, 0, +0.2
   * - shift, hold FF
     - 3.9
     - ``in_data[217] (input, 0 ps outside)``
     - ``u_in_port.skid[317]$_DFF_P_/D``
     - 205.1
     - 49.9: 4, 18.5 in BUFx4_ASAP7_75t_R
     - 239.2
     - +8.0, 0, +4.0
   * - shift, hold FF
     - 4.0
     - ``in_data[123] (input, 0 ps outside)``
     - ``u_in_port.skid[223]$_DFF_P_/D``
     - 205.1
     - 50.1: 4, 16.1 in BUFx4_ASAP7_75t_R
     - 239.3
     - +8.0, 0, +3.9

The layout that sign-off judged was not the one that the checks after it and ``make handoff`` read. The ECO round took sign-off's parasitics wherever they were newer than the routed database, so ``check-final``, which follows the sign-off command in ``make signoff``, ran the round again (283 cells changed, 579 nets routed again), and the report's hash of ``fre_final.def`` no longer matched the file. The flow has done this since its first back end (commit 9c7c622), so the project's checks and the hand-off views of every earlier sign-off run read such a second layout. Commit 96cdc4f times the ECO round with its own extraction only. Rebuilt with it, ``make final`` gave a ``fre_final.def`` with the hash that the r19 report records (f8e8979b), and ``make handoff`` was run again on that layout, which the integration notes now describe (flat hold at the fast corner 6.8 ps, against 2.8 ps on the second layout). The project's checks of r19 ran on the second layout, and run r20 repeats them on the signed-off one.

Not checked: the settings of the table were measured on the RTL simulation only, and none of them but the chosen one was laid out. A queue that stays above about 15 words with two-word fragments would fill the lookup's in-flight table (review item S25), and no run of the bench reaches it.
