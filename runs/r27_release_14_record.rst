Release sign-off 1.4, recorded
==============================

Run r27 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 869a264 beside the
project's locked limits. It rebuilt release 1.3's layout from the frozen RTL and scripts, made the
ECO's layout from it, signed off ``signoff/fre.toml`` and wrote its figures. The ECO's configuration
then stopped at once, because ``make signoff`` had not built the patched copy's design file and
synthesis. Commit 0964af0 added them to the target, and in the same clone, pulled to that commit,
``make eco1-synth``, ``signoff run signoff/fre_eco1.toml -j 8 --record``, the feed-point check and
the project's checks of the ECO's layout completed the run.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=50168 power_mw=54.257 setup_slack_ns=0.048731 hold_slack_ns=0.007694

  SIGNOFF OPEN fre_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
  OPEN  mutants   1 of 2 items passed (all: 25 of 30 caught, control: 16 of 20)
  PASS  frozen    6 of 6 items passed
  PASS  goals     8 of 8 items passed (cells_added 121, nets_rerouted 514, power_mw 54.258)
  figures: synth_cells=50445 power_mw=54.258 setup_slack_ns=0.04778 hold_slack_ns=0.007694

Both configurations wrote their figures into ``runs/signoff.csv``, release 1.3's unchanged from run
r23.

Layouts
-------

The rebuilt release 1.3 DEF has the hash of run r24 (d131c45f), so the frozen RTL and scripts still
build the released layout exactly, and the ECO's ``[frozen]`` start is that layout. The ECO's final
DEF has hash 7de47192 in both sign-off reports' inputs and in the working build, where ``make
eco1-handoff`` wrote the views of release 1.4 and compared them with release 1.3's (745 arcs, at
most 2.4 ps apart, on ``scan_in[3]`` and ``scan_in[5]``, every arc within 5 ps of flat timing).

Project checks
--------------

``make signoff`` passed every check of its own on both layouts:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - feed points against the final DEF
     - 720 points under 45 VDD and 45 VSS bumps
     - the same
   * - scan shift, every chain
     - 16 of 16
     - 16 of 16
   * - four-state reset check
     - RTL passed
     - patched RTL and changed netlist passed, with the eleven counters read as 0
   * - hold buffers (bar 3,000)
     - 1,382
     - 1,382
   * - SLVT share
     - 5.9% (3,470 of 59,121)
     - 5.9% (3,470 of 59,242)
   * - floorplan check
     - passed
     - passed
   * - counter proof
     -
     - 57 of 57 on the patched copy, release 1.3's RTL fails ``saturate`` at step 3

Open and not checked
--------------------

The ECO's mutant bar stays open, as run r26 records. The configuration's run stopped on a missing
design file before the fix, so this run is not one ``make signoff`` of both configurations. Run r28
repeats it from a clean checkout of the commit that carries these figures.
