Release sign-off 1.5
====================

Run r34 was ``make signoff`` in a fresh clone of commit 37d6259 beside the project's locked limits.
It rebuilt the layouts of releases 1.3, 1.4 and 1.5 from the sources, signed off all three
configurations against ``runs/signoff.csv`` as run r33 wrote it, and ran the project's own checks on
the three layouts and the counter proof. ``make signoff`` ended with exit 0. It is the run of
releases 1.4.1 and 1.5.

::

  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN fre_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN fre_spares (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed      (each configuration)

The final DEFs have the hashes d131c45f (release 1.3), 7de47192 (release 1.4) and 784dca16
(release 1.5), as in runs r28 and r33, so the hand-off views that ``make handoff`` wrote from the
same layouts stand for this run.

.. list-table::
   :header-rows: 1

   * - project check
     - release 1.3
     - release 1.4
     - release 1.5
   * - final checks, floorplan check
     - passed, 1,382 hold buffers, 5.9% SLVT
     - passed, 1,382 hold buffers, 5.9% SLVT
     - passed, 953 hold buffers, 4.2% SLVT
   * - spare check
     - n/a
     - n/a
     - passed: 69 clusters, 1,725 cells, 1.75%, 19.3 um and 12.6 um
   * - scan shift, 16 chains
     - passed
     - passed
     - passed
   * - four-state reset check of the final netlist
     - passed (and of the RTL)
     - passed (and of the patched RTL)
     - passed
   * - directed counter test
     - fails on RTL and netlist, as it must
     - passes on the patched RTL (1 s) and the netlist (162 s); the mutant fails
     - passes on the netlist (136 s)

The feed points matched each final DEF, and ``make proof`` proved 57 of 57 properties on the patched
copy while ``make proof-release`` failed on release 1.3's RTL with ``g_counter[0].saturate`` at step
3, as it must. The mutant bars of ``fre_eco1`` and ``fre_spares`` stay open at 25 of 30 against 26,
as ``signoff/pending`` says. Every figure equals run r33's.
