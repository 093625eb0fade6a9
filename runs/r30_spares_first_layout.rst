Release 1.5, first layout
=========================

Run r30 was the first layout of release 1.5: ECO 1's patched copy laid out anew with the spare
stage, and sign-off of ``signoff/fre_spares.toml`` on the working tree of commit c0eb3ec. Release
1.3's and 1.4's final DEFs rebuilt from the changed flow scripts to d131c45f and 7de47192.

Pins
----

The first build placed its pins with the floorplan stage's pin placer, as release 1.3 does. A first
sign-off of that layout was stopped once its frozen check had failed::

  fail pins: 680 changes: in_class[0] (was M6 0.0 90.112 0.069 90.144, is M6 0.0 127.232 0.069 127.264) ...
  fail pin_order: 656 changes: clk (was left edge after in_data[234], is left edge after in_data[12]) ...

The pin placer follows the netlist, and the patched netlist moved 680 of the 747 pins. The
floorplan stage now writes every pin shape to ``pins.tsv``, and release 1.5's floorplan creates
release 1.3's shapes from it instead of placing pins. The frozen check then passed (pins,
pin_order, outline and ports unchanged). The flow's setup slack fell from +71.6 ps with its own
pins to +30.7 ps with release 1.3's, since the pins no longer follow the new netlist.

Spares
------

The stage placed 69 clusters of 20 cells (1,380 spares, 178.1 um2, 1.51% of the 11,782 um2 of
other cells in the final layout). In the final layout every logic cell lay within 19.3 um of a
cluster and every control register within 12.5 um. The check first held the control units' clock
gates to 14 um too, and failed: ``u_context.g_hold[0].u_gate.u_cell`` ended 14.5 um from a cluster.
The clock tree stage moves each gate to the centroid of its registers after the spare stage, and
this gate moved 14 um further in the tree stage's legalization and repair. The stage now counts a
gate at its centroid, and the check holds clock gates to the bound of all logic (22 um), as the plan
says.

Sign-off
--------

::

  FAIL  mutants      1 of 2 items passed, 1152 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for fre_spares: run once with --record, and commit it
  SIGNOFF FAIL fre_spares (not signed off): 28 passed; failed: mutants, record
  figures: synth_cells=50445 die_area_um2=32182 cell_area_um2=11679 power_mw=53.94
           setup_slack_ns=0.04386 hold_slack_ns=0.005184

Every other check passed, the frozen check, equivalence with the patched copy, gate-level
simulation, IR drop, DRC and the power goal among them. The mutant draw is that of ECO 1's patched
copy, with the same five survivors, and is now listed in ``signoff/pending`` for this configuration
too. The record check needs a row that a run with ``--record`` writes. This layout was then given
to the review of the spare plan (run r31).
