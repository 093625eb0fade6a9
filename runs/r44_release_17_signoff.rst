Release 1.7, release sign-off
=============================

Run r44 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit e2e35c8 (build
folder empty), which builds the layouts of releases 1.3 to 1.6 and of the 1 GHz grade from the
sources and signs off all five configurations. ``make`` exited 0. The final DEFs came out as
released, release 1.3 d131c45f, release 1.4 7de47192, release 1.5 784dca16 and release 1.6 7730630a,
and the grade 7a37af4b, the layout x5 of run r42::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fre_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fre_spares (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fre_eco2 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the record check writes the figures instead of comparing them. The rows of the
first four configurations came out unchanged, and ``runs/signoff.csv`` gained the grade's rows,
committed at 18ef8b3. The grade's sign-off, in part::

  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 1173 s
  PASS  clocks       16 of 16 items passed, 1720 s
  PASS  goals        6 of 6 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run r39)
     - 1 GHz grade
   * - period of ``clk``
     - 1.176 ns
     - 1.000 ns
   * - setup at SS, hold at FF
     - +47.9 ps, +5.5 ps
     - +31.2 ps, +10.5 ps
   * - port registers from the mean clock arrival at SS
     - 35.1 ps
     - 38.0 ps (limit 50 ps)
   * - power on the workload at TT
     - 54.05 mW
     - 60.07 mW
   * - static IR drop, VDD and VSS
     - 0.93%, 1.08%
     - 1.02%, 1.28%
   * - cells by synthesis, placed cells
     - 50,428, 59,922
     - 50,865, 64,659
   * - SLVT share, hold buffers
     - 4.2%, 953
     - 8.8%, 1,714
   * - mutants, all and control
     - 25 of 30, 16 of 20
     - 27 of 30, 16 of 20

The project's checks that followed passed on all five layouts: the final, floorplan and spare
checks, the scan shift through 16 chains, the four-state reset checks, the counter tests on the
netlists of releases 1.4, 1.5 and 1.6 and of the grade with their bad inputs, the grid and mask
comparisons of release 1.6 with theirs, the counter proof and the read proof with the RTLs that
must fail them, and on the grade: the final checks (8.8% SLVT, 1,714 hold buffers), the floorplan check, the spare
check with the register file's second cluster (1.86%, 11.9 um), the scan shift through 16 chains,
the four-state reset checks of its RTL and final netlist, and ECO 2's counter test on its RTL (1 s)
and final netlist (429 s), with the second-cluster rule failing on release 1.5's layout as it must.

``.ci/run`` on a clean clone of e2e35c8 with an empty HOME passed in 1,034 s beside this run, with
the grade's sources, bench, coverage and mutants (27 of 30) and its early sign-off on the placed
layout. The grade's hand-off views were made by ``make grade-handoff`` on the same layout in the
working build folder and read back within 0.8 ps of flat timing (integration chapter, 1 GHz grade).
