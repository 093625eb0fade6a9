ECO 1 on the routed database
============================

Run r25 made the first layout of ECO 1 and ran the ECO's sign-off configuration on it in full. The
layout came from ``make eco1-final`` on the flow of commit ea88747 (``flow/eco1.tcl``), with release
1.3's routed database rebuilt from the frozen RTL and scripts. Sign-off ran on the working tree of
commit 5bb6c42 (``signoff run signoff/fre_eco1.toml -j 8``). The rebuilt release 1.3 DEF has the
hash of run r24 (d131c45f), so the ECO started from the released layout.

::

  SIGNOFF FAIL fre_eco1 (not signed off): 28 passed; failed: mutants, record
  FAIL  mutants   fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  frozen    6 of 6 items passed (pins, pin_order, outline, placement, clock_tree, ports: 0 changes)
  PASS  goals     8 of 8 items passed (cells_added 121, nets_rerouted 514, power_mw 54.258)
  PASS  equiv     19407 of 19407 registers' next states proved equal to the synthesised netlist
  PASS  rtl       19407 of 19407 registers' next states proved equal to the RTL
  ERROR record    runs/signoff.csv has no row for fre_eco1

The record check had no row yet, as expected before the first ``--record``. The mutant bar is missed
by one mutant, which run r26 records.

Logic change
------------

Each counter's clock gate enable was driven by an ``OR3x1`` of the clear decode, the reset and the
hit. The script traced pin ``C`` of that gate to the hit register for all eleven counters, each time
with the hit true (through ``QN`` and one inverter), and gave that pin the hit ANDed with "not full".
"Not full" is an OR tree over the counter's 32 ``QN`` outputs. Timing repair remapped the last two
levels of each tree, so the layout holds these cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - per counter
     - use
   * - ``OR4x1_ASAP7_75t_R``
     - 99
     - 9
     - OR of ``QN`` bits, then of those ORs
   * - ``OR5x1_ASAP7_75t_R``
     - 11
     - 1
     - last level, "not full"
   * - ``AND2x2_ASAP7_75t_R``
     - 11
     - 1
     - hit and "not full", to pin ``C`` of the enable gate

The 121 cells stand beside the register file in the south-east of the core, between x = 64.1 and
82.6 um and y = 8.6 and 25.1 um (``doc/images/fre_eco1_cells.png``). They took sites that 470
fillers had held, and 72 new fillers close the gaps beside them, so the base layers change only
there. No cell of release 1.3 moved, was resized or was removed, and the clock tree is unchanged.

Routing
-------

The script removed the wires of 484 nets whose pins changed (121 new nets, the 352 ``QN`` nets that
gained a pin and the 11 nets that lost the gated pin) and routed them again by incremental global
routing and detailed routing, with no router violation. The detailed router also moved the wires of
30 neighbouring nets, so sign-off's frozen check counts 514 nets routed again. The whole edit took
14 s, and the final DEF, netlist and GDS 14 s more.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r23)
     - ECO 1 (r25)
   * - setup slack at SS (sign-off)
     - +48.7 ps
     - +47.8 ps
   * - hold slack at FF (sign-off)
     - +7.7 ps
     - +7.7 ps
   * - setup and hold slack by the flow's own extraction
     - +45.8 ps, +8.2 ps
     - +45.8 ps, +8.3 ps
   * - power on the workload at TT
     - 54.257 mW
     - 54.258 mW
   * - cell area
     - 11,565.1 um2
     - 11,577.5 um2
   * - wire length
     - 535,795 um
     - 538,065 um
   * - cells after synthesis (files.synth)
     - 50,168
     - 50,445 (the patched copy synthesized alone)
   * - static drop VDD, VSS
     - 0.93%, 1.01%
     - 0.93%, 1.01%
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 25 of 30, 16 of 20

The worst paths through the new cells, from the flow's report ``reports/eco1_paths.rpt``:

::

  Startpoint: u_regs.g_drop[6].count[2]$_SDFF_PP0_    Endpoint: u_regs.g_drop[6].u_gate.u_cell
           523.15   slack (MET)        setup, slow corner
  Startpoint: u_regs.drop_hit[6]$_SDFF_PP0_           Endpoint: u_regs.g_drop[6].u_gate.u_cell
           107.56   slack (MET)        hold, fast corner

Sign-off's worst setup path is release 1.3's (``out_ready`` to the output skid gate), and its worst
hold path, a scan input of the writer behind ``drop_hit[5]``, is one that the ECO did not touch.

Proof and checks
----------------

``make proof`` proved 57 of 57 properties on the patched copy in 11 s, and ``make proof-release``
failed on the release RTL as it must::

  proof: PASS, 57 of 57 properties proved
  summary:   failed assertion fre_regs_proof.\g_counter[0].saturate at fre_regs_proof.sv:143.11-143.45 step 3
  proof-release: expected failure, g_counter[0].saturate (DROPS overlap) at step 3

On the ECO's layout the project's checks passed: the scan shift through all 16 chains, the
four-state reset check of the patched RTL and of the changed netlist, the floorplan check, and
``eco1-check-final`` with 1,382 hold buffers (the bar is 3,000) and 5.9% SLVT (3,470 of 59,242
cells). The locked testbench passed on the patched copy's RTL (15 of 15 items of the bench check) and
in all 22 gate-level runs on both netlists, each from three random starts and from all ones.

Not checked
-----------

No bench run reaches a counter at 0xFFFFFFFF, so the saturation rests on the proof, on sign-off's
equivalence of the changed netlist with the patched RTL, and on the design review's own simulation
of the changed netlist. The proof covers ``fre_regs`` alone, with ``scan_en`` low and the clock gate
replaced by a model. Equivalence compares only with ``scan_en`` low.
