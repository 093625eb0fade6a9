Release 1.5, release layout
===========================

Run r32 built release 1.5 with the spare plan as its review left it (run r31): each cluster holds
two more ``INVx2``, a ``NAND3x1`` and an ``AO21x1``, and its inputs are split over two tie-low
cells. It signed off ``signoff/fre_spares.toml`` on the working tree of commit 97b6c8b. Release
1.3's and 1.4's final DEFs stayed d131c45f and 7de47192.

::

  spares: 69 clusters, 1725 cells, 206.2 um2 (1.75% of 11763 um2 of logic)
  spares: at most 26 inputs on a tie-low net
  spares: farthest logic cell 19.3 um from a cluster, farthest control register 12.6 um,
          farthest clock gate of a control unit 12.5 um
  spare check: passed

  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for fre_spares: run once with --record, and commit it
  SIGNOFF FAIL fre_spares (not signed off): 28 passed; failed: record; open: mutants
  figures: cell_area_um2=11688 power_mw=54.045 setup_slack_ns=0.047947 hold_slack_ns=0.005517

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run r28)
     - release 1.5, first layout (run r30)
     - release 1.5 (run r32)
   * - setup slack at SS, sign-off
     - +47.8 ps
     - +43.9 ps
     - +47.9 ps
   * - hold slack at FF, sign-off
     - +7.7 ps
     - +5.2 ps
     - +5.5 ps
   * - power on the workload at TT
     - 54.26 mW
     - 53.94 mW
     - 54.05 mW
   * - cell area
     - 11,577 um2
     - 11,679 um2
     - 11,688 um2
   * - hold buffers, SLVT share
     - 1,382, 5.9%
     - 1,030, 4.9%
     - 953, 4.2%
   * - spares
     - none
     - 1,380, 178.1 um2
     - 1,725, 206.2 um2

The worst setup path runs from ``u_reader.queue_walk[3]`` to ``u_writer.record_unpassed[3]``. IR
drop is 0.93% on VDD and 1.08% on VSS. The project's checks passed on the layout: the spare check
with its five bad inputs, the floorplan check and the flow's final checks. The shift simulation,
the four-state reset check and the directed counter test of its netlist ran in the release runs.
The mutant bar is ECO 1's and stays open. The record check needs the row that a run with
``--record`` writes (run r33).
