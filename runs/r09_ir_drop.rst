Static drop and the supply grid
===============================

Run r09 took the netlist of r07 and r08 through the flow with two changes to the supply grid, after the memory clocks of r08. Sign-off had read 3.06% on VSS in r06, against the limit of 3%, and 2.66% in r08.

Cause
-----

The drop map of r06 (``ir/VSS.voltage.csv``) shows the worst drop on single rails, every 21.6 um along the strip, and not around a cluster of cells. Each of these rails lies under an M8 tie of its own net. The rail at y = 122.58 um, between the page columns, holds the input buffers and hold buffers of the fragment input at its west end:

::

  x (um)          19.9   24.8   30.0   35.0   40.0   45.3   50.0   60.0   70.6
  VSS drop (mV)   21.4   21.1   18.4   15.2   11.0    3.4    6.2    9.7   11.0

Where an M9 strap crosses such a rail, the grid generator makes no stack from M2 to M9, because the tie's own via to M9 stands at that point (the 609 stacks of its failed-via report). The connection from M2 to M8 runs along the whole rail under the tie, and with four cuts at most it becomes one stack in the middle, at x = 45.25 um here. The rail is therefore fed from that one point over 55 um of M1 and M2. The current of the cells at its west end flows 25 um east along the rail, up that stack to the M8 tie, and along the tie to the VSS straps at x = 26.6, 37.3, 48.0, 58.8 and 69.5 um, whose own stacks it passed on the way without reaching them. VSS is worse than VDD at (23, 123) um because that rail is a VSS tie rail, while the VDD rails there are ordinary rails fed at every VDD strap (x = 19.4 and 30.2 um). The VDD tie rails have the same fault, and the worst VDD drop of r06, 2.47%, lay on one of them at (23.1, 185.0) um. In r08, with fewer hold buffers at the fragment input, the worst VSS drop moved to another tie rail, at (15.3, 57.8) um in the south band.

The next fault came out once those rails were fed. The M9 pairs start 4 um inside the core edges, VSS first, so the VSS rails at the east edge ran 9.2 um past their last strap (x = 80.2 um), under the output buffers, and the VDD rails at the west edge likewise.

Fix
---

``pdn.tcl`` gives each rail under a tie of its own net the stack of an ordinary rail up to the tie at every M9 strap of its net (180 stacks), with the fill that squares their M5 and M6 pads. The outer M9 pairs now sit 1 um inside the core edges, which makes nine pairs at 10.14 um in place of eight at 10.74 um, so that no rail runs more than about half a pitch past a strap of its net. The feed points stay at a bump pitch of 20 um. The two steps were first judged on the placement and power of r06, with the sign-off command's own drop script and the feed points written for each grid:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
     - worst place
   * - r06
     - 3.06%
     - 2.47%
     - VSS tie rail at (23.2, 122.6) um
   * - stacks under the ties
     - 2.16%
     - 1.91%
     - VSS rail end at (89.1, 90.2) um, east edge
   * - and outer pairs 1 um inside the edges
     - 1.27%
     - 1.30%
     - supply pins of ``u_link`` at (5.3, 72.8) um

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - static drop, VSS
     - 2.66%, at (15.3, 57.8) um
     - 1.22%, at ``u_link`` (5.26, 72.38) um
   * - static drop, VDD
     - 2.24%, at (23.1, 185.0) um
     - 1.30%, at ``u_link`` (5.26, 72.77) um
   * - feed points
     - 45 VDD bumps (315 points), 45 VSS bumps (360)
     - 45 VDD bumps (360 points), 45 VSS bumps (360)
   * - power on the workload
     - 61.0 mW
     - 61.0 mW
   * - overflow of the first global routes
     - 52,037 tracks (r07)
     - 59,992 tracks
   * - router markers at the end
     - 0
     - 0

::

  PASS  drop/VDD     1.298 % (at most 3), 9.09 mV at u_link.u_macro (5.26, 72.768)
  PASS  drop/VSS     1.2237 % (at most 3), 8.57 mV at u_link.u_macro (5.26, 72.384)

The drop was measured by the sign-off command's ``ir`` check with the testbench of commit 681258c, as in r08, because the workload of the current testbench misses its rate goals. The check also reported that the pending row for the VSS drop no longer fails. The ninth pair of straps and the new stacks take vertical tracks on M3, M5 and M7, which raised the overflow of the first global routes, and routing still closed with no marker. The worst drop now lies at the link table, whose 1.5 mW enter through the stacks onto its M4 stripes. Timing of this run was judged by the flow alone (setup +34.7 ps, hold +3.2 ps after the ECO round); sign-off timing followed on run r10.
