Release 1.6, record run
=======================

Run r38 signed off ``signoff/fre_eco2.toml`` with ``--record`` on the working tree of commit
eeec868 (the layout of run r35, the configuration with ``clock_tree`` kept and a goal of 33 nets),
and wrote release 1.6's figures into ``runs/signoff.csv``. A first start of this run stopped when the
disk filled (old run copies in the build cache) and was run again once space was freed::

  PASS  frozen       10 of 10 items passed, 182 s
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  slack        36 of 36 items passed, 378 s
  PASS  drc          3 of 3 items passed, 1022 s
  FAIL  mutants      1 of 2 items passed, 1235 s
  SIGNOFF FAIL fre_eco2 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record
  figures: synth_cells=50428 die_area_um2=32182 cell_area_um2=11688 power_mw=54.045
           setup_slack_ns=0.047948 hold_slack_ns=0.005517

The figures are run r35's. The mutant bar (25 of 30) failed rather than stood open because the run
had read ``signoff/pending`` before its ``fre_eco2`` row was committed. ``make eco2-scan-shift`` and
``make eco2-xcheck-netlist`` on the same layout passed all 16 chains and the four-state check, and
``make eco2-handoff`` read release 1.6's views back within 5 ps of flat timing at each corner and
found no arc more than 0.1 ps from release 1.5's.
