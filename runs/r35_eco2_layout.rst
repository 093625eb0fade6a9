Release 1.6, ECO 2 layout
=========================

Run r35 made ECO 2 on release 1.5's routed database (``make eco2-final`` on the working tree of
commit 79da5fa) and signed off ``signoff/fre_eco2.toml`` as it stood at commit 2c0711c (``keep``
without ``clock_tree``, a goal of at most 36 nets routed again). Release 1.5's final DEF stayed
784dca16.

The nets came from simulating release 1.5's final netlist in 2,048 lanes; each function had one
net in the cones searched. The edit took ten spares, and the router needed 4 s for the 31 changed
nets with the other 60,082 nets held as 1,451,211 special shapes::

  eco2: any_full_0 takes the counters fragments, datagrams, pressure
  eco2: any_full_1 takes the counters overlap, quota, holes
  eco2: any_full_2 takes the counters cap, size, timeout
  eco2: any_full_3 takes the counters set_full, pool
  eco2: 10 spares used, 31 nets to route again, 2 nets removed (_043215_, _043382_)
  eco2_route: 60082 nets held as 1451211 special shapes; 31 nets to route
  [INFO DRT-0199]   Number of violations = 0.
  splice_def: 31 nets' wiring taken from build/eco2/flow/12_eco2_routed.def, 0 via definitions added
  eco2: setup WNS 33.3 ps, TNS 0.0 ps at slow; hold WNS 8.3 ps, TNS 0.0 ps at fast

Slack through each rewired spare with the flow's extraction (setup at SS, hold at FF):

========================  ======================  =================  ================
spare                     role                    setup slack (ps)   hold slack (ps)
========================  ======================  =================  ================
``spare_1_nand3x1_13``    any_full_0              475.9              90.0
``spare_33_nand3x1_13``   any_full_1              547.7              95.3
``spare_50_nand3x1_13``   any_full_2              543.6              96.2
``spare_1_nand2x1_8``     any_full_3              572.4              89.9
``spare_1_nor2x1_10``     none_full_0             475.9              90.0
``spare_1_nor2x1_9``      none_full_1             543.6              89.9
``spare_1_and2x2_11``     none_full               475.9              89.9
``spare_1_oai21x1_15``    read_data_24            345.5              67.0
``spare_1_nand2x1_7``     read_data_1             390.0              70.5
``spare_25_and2x2_11``    read_data_0             382.1              71.7
========================  ======================  =================  ================

Sign-off (``signoff run signoff/fre_eco2.toml``, 1,356 s)::

  PASS  frozen       9 of 9 items passed, 162 s
  PASS  slack        36 of 36 items passed, 241 s
  PASS  equiv        6 of 6 items passed, 243 s
  PASS  ir           2 of 2 items passed, 1074 s
  PASS  drc          3 of 3 items passed, 1081 s
  FAIL  mutants      1 of 2 items passed, 1302 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
        note: survivor 9 (all): fre_regs.sv:267: u_regs.fragment_count[25] stuck at 0 in '&fragment_count'
  PASS  goals        11 of 11 items passed
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL fre_eco2 (not signed off): 28 passed; failed: mutants, record
  figures: synth_cells=50428 cell_area_um2=11688 power_mw=54.045 setup_slack_ns=0.047948 hold_slack_ns=0.005517

Setup slack is +47.9 ps at SS and hold +5.5 ps at FF, IR drop 0.93% (VDD) and 1.08% (VSS), as
release 1.5's. The frozen check counted 0 cells added, removed, moved or resized and 33 nets routed again, and 0
changes in base layers, pins, pin order, outline, ports and the layers ``M8``, ``M9``, ``V7`` and
``V8``; with ``clock_tree`` added to ``keep`` it passed 10 of 10 items. Equivalence, the RTL check,
bench, gate-level runs, coverage, DRC, LVS, IR drop and power passed. The mask comparison with release
1.5's GDS found M1 to M6 and V1 to V5 changed, all between (54.3, 6.4) and (79.3, 22.0) um, and no
base or held layer; the special nets of both DEFs are equal statement for statement. The project's
final checks passed (4.2% SLVT, the floorplan, the spare check with 10 used and 1,508 free spares).
The record check fails until ``runs/signoff.csv`` holds a row for ``fre_eco2``.
