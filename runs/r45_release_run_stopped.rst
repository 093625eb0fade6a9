Release run of the run schedule, stopped
========================================

Run r45 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c2269f5, the run
``schedule`` in ECO 1's and ECO 2's copies with the three mutant rows taken out of
``signoff/pending``. It was stopped during the second configuration. Release 1.3 had given SIGNOFF
PASS with 27 checks passed, but the lock check did not apply from the folder of that checkout::

  SIGNOFF PASS fre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A release run must run the lock check, so the next one (run r49) starts from a checkout beside the
working copy, where it applies, and it also builds and signs off the tile.

Before it, separate runs of the sign-off command on ECO 1's and ECO 2's copies (``--only
lock,design,bench,coverage,mutants``) passed bench and coverage with the twelve runs and failed only
on the pending rows, which no longer covered a failure::

  fail pending/all: nothing fails under the pending row fre_eco1:mutants:all: remove the row

Both copies caught 27 of the 30 drawn mutants and 16 of 20 in control logic, against bars of 85% and
70%, with ``schedule`` catching mutants 7, 10 and 30. The mutant check's lines of ECO 1's copy in
run r44, before the run was added, and in these runs::

  OPEN  mutants      1 of 2 items passed, 1252 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

  FAIL  mutants      2 of 3 items passed, 303 s
          fail pending/all: nothing fails under the pending row fre_eco1:mutants:all: remove the row

  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Run r49 gives the lines with the rows removed.
