Release 1.6, release sign-off
=============================

Run r39 was ``make signoff`` from a clean checkout of commit 8b20a4c (build folder emptied first),
which builds the layouts of releases 1.3, 1.4, 1.5 and 1.6 from the sources and signs off all four
configurations. ``make`` exited 0. The final DEFs came out as before: release 1.3 d131c45f,
release 1.4 7de47192, release 1.5 784dca16, and release 1.6 7730630a as in runs r35 and r38::

  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN fre_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN fre_spares (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN fre_eco2 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

Release 1.6's sign-off, in part::

  PASS  equiv        6 of 6 items passed, 136 s
  PASS  frozen       10 of 10 items passed, 161 s
  PASS  slack        36 of 36 items passed, 289 s
  PASS  drc          3 of 3 items passed, 993 s
  PASS  ir           2 of 2 items passed, 1044 s
  OPEN  mutants      1 of 2 items passed, 1207 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s

Its figures are those of runs r35 and r38: setup +47.9 ps at SS and hold +5.5 ps at FF, 54.05 mW,
0 cells added, removed, moved or resized and 33 nets routed again. The project's checks that
followed passed on all four layouts:

- releases 1.3 and 1.4: final checks (5.9% SLVT), floorplan, scan shift of 16 chains, four-state
  checks, ECO 1's counter test on release 1.4's netlist (155 s) and its bad inputs;
- release 1.5: final checks (4.2% SLVT), floorplan, spare check, scan shift, four-state check,
  counter test on its netlist (133 s);
- release 1.6: final checks (4.2% SLVT), floorplan, spare check (10 used, 1,508 free and tied),
  grid comparison (104,346 statements unchanged), mask comparison (11 metal and via layers
  differ, no base or held layer), four-state checks of the RTL and netlist, scan shift of 16
  chains, ECO 2's counter test on the RTL (1 s) and on its netlist (338 s); its bad inputs failed as
  they must (release 1.5's netlist, a wrong table of spares, a changed grid statement, release 1.3
  against 1.5, release 1.5 with an M9 box);
- the counter proof (57 of 57), the release RTL failing it, the read proof (9 of 9 with covers) and
  ECO 1's copy failing it at ``id_read`` and ``status_full``.

``.ci/run`` on a clean clone of the same commit with an empty HOME passed in 840 s, run beside this
sign-off.
