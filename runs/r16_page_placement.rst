Pages placed by the writer
==========================

The random-order phase ``shuffled`` had stayed at 941 words in and 943 out per 1,000 cycles (run r14), because a page's start bank was fixed at the fragment's verdict and the writer could only write the word behind its oldest one first. Run r16 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 43b3d49, the first RTL in which the writer places the pages.

Three changes went into that RTL (commit 7989144). The writer writes a page's first word into whichever bank it owns once 10 of its 12 queue slots are taken, the other word then owing the other bank, and keeps each page's start bank in a table of 256 bits from which the reader takes the bank of every page it walks. The lookup holds a descriptor that finds stage 1 busy, which removed the 48 cycles in 2,000 that descriptors waited for the two-cycle slot after fragments of odd length. An idle lookup keeps its read half for one more cycle when a descriptor arrives in it, so that the idle-block delay does not depend on the slot's parity. The flow's hold margin went from 3 to 8 ps (commit d6ca15f), so that the block keeps the few ps that flat timing at the chip level reads worse than the block alone.

::

  SIGNOFF OPEN fre (not signed off): 27 passed; open: goals
  OPEN  goals      fail bench_in_words_per_kcycle: 994 (at least 1000)
                   fail bench_out_words_per_kcycle: 990 (at least 1000)
  figures: synth_cells=46555 die_area_um2=32182 power_mw=61.668
           setup_slack_ns=0.066592 hold_slack_ns=0.005422

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (commit c279f8a)
     - r16 (commit 43b3d49)
   * - phase ``shuffled``, words in / out per 1,000 cycles
     - 941 / 943
     - 994 / 990
   * - setup slack at SS (sign-off)
     - +46.0 ps
     - +66.6 ps
   * - hold slack at FF (sign-off)
     - +2.0 ps
     - +5.4 ps
   * - cells after synthesis
     - 45,049
     - 46,555
   * - power on the workload at TT
     - 60.99 mW
     - 61.67 mW
   * - SLVT share
     - 3.2%
     - 2.9% (1,651 of 57,106)

Every other check passed, and ``make signoff`` ended with exit status 0. The 256-bit table adds a 256:1 multiplexer between the link table's response and the reader's bank request, and setup slack still rose by 20 ps. Only the log of this run was kept, so its worst paths are not recorded. The reader lost 20 cycles in 2,000 of the phase to runs of three words in one bank, and the writer 11 to a second break in the reader's bank order while the word behind its oldest one had gone first, so the RTL went on to parked words (run r17). This layout is not kept.
