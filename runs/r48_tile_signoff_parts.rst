Tile, sign-off by parts
=======================

Run r48 ran the sign-off command on the tile's release candidate of run r47 (final DEF 4d14a0f9) in
parts, beside other runs, with ``--only`` and a folder of its own for each part: the timing checks,
the physical and power checks, and the static drop with two bump plans. These parts left out the
lock, design, bench, coverage and mutant checks, which are those of ECO 2's copy, and the constraint
checks, which ``make signoff`` runs in full.

.. list-table::
   :header-rows: 1

   * - part
     - checks
     - result
   * - t1
     - slack, clocks, electrical
     - passed: setup +38.2 ps at SS, hold +8.0 ps at FF; port registers within 55.7 ps of the mean
       at SS (limit 58.8 ps), 37.4 ps at TT and 26.8 ps at FF; clock slew 30.5 ps at TT
   * - t2
     - frozen, power, ir, goals, equiv, drc, lvs, routing, grid, placement, macros, gatesim
     - ports frozen with 0 changes, 54.12 mW on the workload at TT, DRC, LVS and equivalence
       passed; the drop failed on VDD, and the goals stopped on the bench figures that this part
       did not measure
   * - t3
     - ir, on layout x13 (M8 ties at 10.8 um instead of 21.6 um)
     - failed, 6.25% on VDD
   * - t4
     - ir, with the bump columns over every two strap pairs
     - passed, 0.85% on VDD and 0.78% on VSS

The latest port register is the register of ``in_ready``::

  port_skew/func/SS/clk pass 0.055701 ns (at most 0.0588), u_in_port.ready_q$_SDFF_PP0_/CLK at 0.4625, mean 0.4068

It hangs on the tree of the trunk's second tap and lies at the north edge, the farthest point from
the trunk, so it came 55.7 ps after the mean, 3.1 ps inside the limit.

The drop of t2 lay in one page half::

  fail drop/VDD: 5.2409 % (at most 3), 36.7 mV at u_page_b0_hi.u_macro (196.01, 65.136)

The block's bump rule spreads 13 columns across the tile's die 19.7 um apart. The VDD strap of pair
18, which crosses ``u_page_b0_hi``, stood between the pads of two columns and had no source, so the
macro's 3 mW came through the M8 ties from the neighbouring VDD straps. Every other macro dropped
1.1% or less. Twice as many M8 ties (t3) made it worse, and ties of 0.5, 0.8 and 1.6 um stopped the
power grid step on rails that it could not feed (PDN-0179). With a bump column midway between every
two pairs (``scripts/power_sources.py --on-pairs``) each pad spans the four straps of its two pairs,
and the drop fell to 0.85% (t4), worst at the link table's supply pins. The tile's configuration
takes those sources, and the integration chapter states the bump plan that the chip must follow.

The project's checks on the same layout passed: final checks (4.4% SLVT, 2,684 of 60,577 cells;
2,470 hold buffers, 2,278 of them at port inputs), floorplan and spare checks, the scan shift through
all 16 chains, the four-state reset check of the final netlist and ECO 2's directed counter test on
it (656 s). The hand-off views read back within 5 ps of flat timing at every corner.
