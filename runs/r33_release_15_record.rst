Release 1.5, recorded
=====================

Run r33 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit db07796 beside the
project's locked limits. It rebuilt the layouts of releases 1.3, 1.4 and 1.5 from the sources,
signed off all three configurations and wrote their figures to ``runs/signoff.csv``. The final DEFs
have the hashes d131c45f (release 1.3), 7de47192 (release 1.4) and 784dca16 (release 1.5), the
first two as in run r28 and the third as in run r32.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fre_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN fre_spares (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
  N/A   record       17 figures were written to runs/signoff.csv, not compared

The rows of releases 1.3 and 1.4 came out as they stood, and release 1.5's are new (setup
+47.9 ps, hold +5.5 ps, 54.045 mW, cell area 11,688 um2), equal to run r32's. The project's checks
then passed on all three layouts up to release 1.5's netlist: feed points, final checks, floorplan
and spare checks, the scan shift through all 16 chains and the four-state reset check of each final
netlist, the directed counter test on the patched RTL and on release 1.4's netlist (140 s) with its
three bad inputs failing as they must, and the counter proof on both RTLs.

``make signoff`` ended with exit 2. The directed test on release 1.5's netlist did not run::

  make[1]: *** No rule to make target '/fre_final.v', needed by 'spares-saturation-netlist'.  Stop.

The make file of the counter test was read before release 1.5's, so the name of release 1.5's
folder was still empty in that target. The order was changed in the working tree but not
committed. Commit 86fdd1f commits it, and run r34 ran the test.
