Spare plan review
=================

Run r31 worked four likely fixes of control logic through the spare plan, each made in metal on a
copy of run r30's final database (review items S43 to S46). The spares were joined to the logic by
their tied pins, the touched nets lost their wires and were routed again by incremental global and
detailed routing, and timing was taken with the flow's constraints and extraction at the slow corner
for setup and the fast corner for hold. Those constraints leave ``scan_en`` free, so the figures can
differ from sign-off's by a few ps. The logic of each fix was derived by hand from the netlist and
was not proved against a patched RTL. The edit scripts were kept with the review's databases outside
the project, since their cell and net names hold only for run r30's layout.

.. list-table::
   :header-rows: 1

   * - fix
     - spares
     - clusters
     - longest new wire
     - setup before and after (ps)
     - hold before and after (ps)
   * - S43, ``TIMEOUT`` ignores writes of 0 and 1
     - 8 (two NAND2, AOI21, OAI21, two NOR2, INV, AND2)
     - 1
     - 8.5 um
     - 536.4 to 513.7 at the gate's ``ENA``
     - 150.1 to 127.9
   * - S44, an IPv4 fragment with offset 1 drops as an overlap
     - 13 (four NAND2, NOR2, two AND2, OR2, two INV, three BUF as repeaters)
     - 5
     - 74.8 um, about 282 um in all
     - 78.9 to 17.2 at ``d_cause[1]``
     - unchanged
   * - S45, ``admit_ready`` waits one more cycle after the page hold falls
     - 3 (NAND2, SDFH clocked from a leaf 6 um away, OR2)
     - 1
     - 37.6 um
     - 223.3 to 165.6; the new flop 718.4
     - new flop 108.5
   * - S46, the admission gate also opens at a reclaim
     - 1 (OR2)
     - 1
     - 9.5 um
     - 184.2 to 131.6 at ``ENA``
     - 173.8 to 185.7

No cell was added, moved or resized in any fix, and detailed routing left no violation, so all four
were metal only. S44 crosses the block from the hole checks to the cause encoding and makes
``d_cause[1]`` the worst path of the block at 17.2 ps. One spare gate with its wires cost 38 to 48
ps, and S43 alone used every cell of its cluster that could act as a NAND gate. Each tie-low net
carried 41 inputs, 26 to 35 fF against the tie cell's 46 fF. From ``6_spares`` to the final DEF the
1,380 spares kept their names, masters, connections and do-not-touch marks, and moved by at most
2.73 um.

The plan and the flow took the fixes of items S47 to S53: two more ``INVx2``, a ``NAND3x1`` and an
``AO21x1`` in each cluster, two tie-low cells with at most 28 inputs each, and the plan's text on
the cost and reach of a fix, on a spare clock gate in use and on the do-not-touch mark. The release
layout (run r32) carries them.
