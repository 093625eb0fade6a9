Release sign-off 1.2
====================

Run r20 was ``make signoff`` in a fresh clone of commit 3683177 beside the project's locked limits, on the RTL of commit 83c980d and the flow of commit 96cdc4f, in which the ECO round times the layout with its own extraction only. It rebuilt every result from the sources to GDS, ran the sign-off command, which compared its figures with ``runs/signoff.csv`` as run r19 wrote them, and the project's own checks. It is the run of release 1.2.

::

  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  goals      5 of 5 items passed
  PASS  record     19 of 19 items passed
  figures: bench_in_words_per_kcycle=1000 bench_out_words_per_kcycle=1000 bench_fragments_per_kcycle=500
    setup_slack_ns=0.071844 hold_slack_ns=0.003323 synth_cells=50333 die_area_um2=32182 power_mw=62.716

The ECO round ran once, and the ``fre_final.def`` on disk after ``make signoff`` has the hash that the sign-off report records (f8e8979b), the same as in run r19. The project's checks therefore read the layout that sign-off judged. ``make signoff`` ended with exit status 0: the scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` (SLVT 4.1%, 2,614 of 63,265 cells, utilization 66.0%, floorplan check passed) passed. The figures, coverage (99.7% of lines, 99.3% of branches) and the eight surviving mutants equal those of run r19, whose record gives the worst paths. ``make handoff`` of r19, run again on the rebuilt layout with the same hash, stands for this layout.
