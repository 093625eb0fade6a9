Release sign-off 1.4
====================

Run r28 was ``make signoff`` in a fresh clone of commit 17704d7 beside the project's locked limits.
It rebuilt release 1.3's layout from the frozen RTL and scripts and the ECO's layout from it, signed
off both configurations against ``runs/signoff.csv`` as run r27 wrote it, and ran the project's own
checks on both layouts and the counter proof. ``make signoff`` ended with exit 0. It is the run of
release 1.4.

::

  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF OPEN fre_eco1 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
  OPEN  mutants      1 of 2 items passed
  PASS  record       19 of 19 items passed
  figures: synth_cells=50445 power_mw=54.258 setup_slack_ns=0.04778 hold_slack_ns=0.007694

The final DEFs have the hashes of run r27, d131c45f for release 1.3 (as in run r24) and 7de47192 for
release 1.4, so the hand-off views of both, written by ``make eco1-handoff`` on the same layouts,
stand for this run. On both layouts the feed points matched the final DEF (720 points under 45 VDD
and 45 VSS bumps), the scan shift passed all 16 chains, the four-state reset check passed (on the
patched RTL and the changed netlist for release 1.4, with the counters read as 0), and the final
checks counted 1,382 hold buffers (bar 3,000) and 5.9% SLVT (3,470 of 59,121 and of 59,242 cells)
with the floorplan check passed. ``make proof`` proved 57 of 57 properties on the patched copy, and
``make proof-release`` failed on release 1.3's RTL with ``g_counter[0].saturate`` at step 3, as it
must.

The ECO's mutant bar stays open (25 of 30 against 26), as run r26 records. Every other figure
equals that of run r27.
