Release sign-off 1.1
====================

Run r18 was ``make signoff`` in a fresh clone of commit 58b488c beside the project's locked limits, on the RTL of commit d9dcc62 and the flow of commit d6ca15f. It rebuilt every result from the sources to GDS, ran the sign-off command, which compared its figures with ``runs/signoff.csv`` as run r17 wrote them, and the project's own checks. It is the run of release 1.1.

::

  SIGNOFF OPEN fre (not signed off): 28 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  goals      fail bench_in_words_per_kcycle: 995 (at least 1000)
                   fail bench_out_words_per_kcycle: 994 (at least 1000)
  PASS  record     19 of 19 items passed
  figures: setup_slack_ns=0.055651 hold_slack_ns=0.004234 synth_cells=47142 die_area_um2=32182

``make signoff`` ended with exit status 0: the scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` (SLVT 2.9%, 1,713 of 58,083 cells, floorplan check passed) passed. The figures, the 4,376 hold buffers and the utilization of 62.5% equal those of run r17, whose record gives the worst paths, and ``make handoff`` of r17 stands for this layout, since the RTL, the flow and the settings are the same. The only open item is the pair of rate goals of the phase ``shuffled``, which ``signoff/pending`` lists with its figures and cause.
