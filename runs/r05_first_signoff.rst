First whole sign-off
====================

Run r05 was the first whole run of the sign-off command on the routed layout of r04, in both modes and at the slow, typical and fast corners. It took 32 minutes on eight threads and passed 25 checks, with setup slack +59.9 ps, hold slack +1.1 ps and 61.6 mW on the workload.

::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": in_bytes[5], in_last
  FAIL  drc          3 of 4 items passed
        fail rule/M7.W.2: 33 of 'Max. horizontal width of M7 : 640nm' at (83.82, 93.89) in fre ...
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 3.021 % (at most 3), 21.1 mV at _56929_ (23.22, 122.58)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for fre: run once with --record, and commit it
  SIGNOFF FAIL fre (not signed off): 25 passed; failed: structure, ir, drc, record

The two unread inputs are by design. The writer takes the end of a fragment from its word count, which the descriptor gives (header words and ``in_length``), and reads a byte count of 0 in bits 4:0 as 32, so ``in_last`` and bit 5 of ``in_bytes`` carry nothing that the interface rules do not already fix. They are listed under ``[[allow]]`` with that reason.

The M7 markers lie on the pads of the stacked vias from the M8 ties to the M9 straps, whose M7 landing is wider than the deck's 640 nm in the horizontal direction. The power grid script now limits the M7 landings below that width.

The VSS drop missed the 3% limit by 0.021 points at a cell in the west page column's shadow, with the feed points on a 25 um chequerboard. The feed points now follow a pitch of at most 20 um, which is the bump pitch that a block of this power density needs over it.

``record`` needs a run with ``--record`` on the final layout, and the committed ``runs/signoff.csv``.

Checks that passed include bench (nine runs), coverage, mutants, gate-level simulation of the synthesized and final netlists, equivalence and the RTL comparison, crossings, slack in both modes at every corner, clocks, electrical, routing, LVS, the power grid and the macros. Antenna rules do not exist in the kit, and frozen, rebuilt, levels and faults had nothing to judge.
