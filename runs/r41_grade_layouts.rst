1 GHz grade, first layouts
==========================

Run r41 laid the grade out four times from one netlist, each a change of the grade's settings judged on sign-off's slack at SS and FF (``signoff run`` of the grade's configuration, ``--only slack,electrical`` or ``--only slack``, on each layout's folder), and ran the first full sign-off. The netlist is ECO 2's copy synthesized at 1.000 ns: 50,874 cells, 19,397 registers, 17,486 um2, with the clock missed by 12 ps by synthesis's estimate. The flow's own slack also counts ``scan_en``, which the flow leaves free and sign-off's modes hold constant, so the table gives sign-off's.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup at SS (ps)
     - hold at FF (ps)
     - worst setup path
     - result
   * - x0
     - the block's settings with spares
     - +36.8
     - -0.06
     - link register file read into the writer's link gate
     - hold missed at ``in_data[118]`` into ``u_in_port.skid[218]``; spares 2.02% of the placed cells
   * - x1
     - a second cluster within 11 um of every register-file register, spare reach 20.5 um, hold repaired to 12 ps, cell density 0.58
     - +24.2
     - +5.1
     - ``u_link`` read (``rdata_out[8]``) into ``u_writer.g_link[0].fields[13]``, 27 cells, 84% SLVT
     - met; 1,020 hold buffers, 7.9% SLVT
   * - x2
     - memories 80 ps ahead of the flops instead of 60
     - +16.4
     - +0.8
     - ``u_reader.queue_walk[0]`` into the writer's link fields
     - met; the link reads left the worst paths, and register paths of a new clock tree took their place
   * - x3
     - the input port's gates 70 ps ahead of the mean instead of 50
     - +44.0
     - +8.8
     - ``u_link`` read into ``u_writer.g_link[1].u_gate`` enable
     - met; 1,504 hold buffers, 8.6% SLVT; final DEF 71375a12

The second spare cluster near the register file took four clusters more, and the share went to 2.13% of the placed cells, over the plan's 2%. A reach of 20 um over other logic brought it to 73 clusters and 1.96%, and 20.5 um, which the layouts use, keeps 74 clusters at 1.89% of the final layout's cells, with the farthest logic cell 20.7 um and the farthest control register 12.7 um from a cluster (bounds 22 and 14 um).

With the second cluster, global routing at a cell density of 0.60 left one gcell of M3 one track over, at (45.0, 122.0) um in the timeout stamps' flop array (capacity 5, usage 6). A lower global-route adjustment of M3 (0.22) did not free it. At 0.58 the array spreads, and the route closed with no overflow and setup at global routing better by 15 ps.

The hold misses at FF are all on fragment inputs into the input port's skid registers, whose minimum input delay is 0 against the mean clock arrival. The flow read them about 8 ps better than sign-off, so hold is repaired to 12 ps, and the input port's gates come 70 ps ahead of the mean, which costs those inputs nothing in setup (+274 ps in x1).

The first full sign-off of the grade (folder ``r41``) ran on the working tree before commit cbef308. Its layout folder was rebuilt with x1's settings while it ran, so its later checks read another DEF than its first ones, and it is recorded only for what failed. Power failed::

  FAIL  power        3 of 4 items passed, 719 s
        fail period/clk: the workload test=workload,seed=5,cases= runs clk at 1.176 ns, and the mode func signs it off at 1 ns

The grade's design file had taken ECO 2's clock of 1.176 ns, so the bench ran the workload at the block's period. The grade's copy now sets ``clk`` to 1.000 ns in its design file and names the grade's settings and constraints there. Lock, design, frozen, LVS, equivalence, grid, crossings, electrical, parasitics, corners, slack, RTL, bench, routing, macros, coverage and gate simulation passed in that run.
