Releases 1.4.2 to 1.6.1 and 1.8, release sign-off
=================================================

Run r49 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1afffb0 (build
folder empty), placed beside the working copy so that the lock check applies. It builds the layouts
of releases 1.3 to 1.6, of the 1 GHz grade and of the tile from the sources and signs off all six
configurations::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs came out as released, release 1.3 d131c45f, release 1.4 7de47192, release 1.5
784dca16, release 1.6 7730630a and the grade 7a37af4b, and the tile 4d14a0f9, the release candidate
of runs r47 and r48. With ``--record`` the record check writes the figures instead of comparing
them. The rows of the first five configurations came out unchanged, since the mutant figures are not
recorded, and ``runs/signoff.csv`` gained the tile's rows, committed at e4c1359.

The mutant check of ECO 1's copy before the run ``schedule`` (run r44) and in this run::

  OPEN  mutants      1 of 2 items passed, 1252 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

  PASS  mutants      2 of 2 items passed, 1316 s
          all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
          control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Release 1.5's and ECO 2's copies gave the same figures, and so did the grade and the tile, which
share ECO 2's copy.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6.1
     - tile
   * - setup at SS, hold at FF
     - +47.9 ps, +5.5 ps
     - +38.2 ps, +8.0 ps
   * - port registers from the mean clock arrival at SS
     - 35.1 ps
     - 55.7 ps (limit 58.8 ps)
   * - mean clock arrival of the port registers at SS
     - n/a
     - 406.8 ps
   * - power on the workload at TT
     - 54.05 mW
     - 54.12 mW
   * - static IR drop
     - 1.08% (VSS)
     - 0.85% (VDD), 0.78% (VSS)
   * - die
     - 90.50 by 355.59 um
     - 252.18 by 126.09 um (31,797 um2)
   * - cells placed
     - n/a
     - 60,877

``make`` exited 0. The project's checks passed on all six layouts: the feed points of every
configuration (the tile's with its bump columns over the strap pairs), the final checks (hold
buffers 1,382, 1,382, 953, 953, 1,714 and 2,470; SLVT 5.9%, 5.9%, 4.2%, 4.2%, 8.8% and 4.4%), the
floorplan checks (the tile's with its own rules) and the spare checks, the scan shift through all
16 chains and the four-state reset checks, the directed counter tests on the netlists of releases
1.4, 1.5 and 1.6, the grade and the tile (138, 172, 456, 480 and 460 s), release 1.6's grid and mask
comparisons, the counter proof (57 of 57) and the read proof (9 of 9) with their expected failures on
release 1.3's and ECO 1's RTL, and the bad inputs of the run ``schedule`` (both mutants failing in
both copies) and of the tile's floorplan check (all three failing).

CI (``.ci/run`` on a clean clone with an empty home folder) passed in 1,182 s beside this run, with
the tile's flow and early sign-off in the background.
