Sign-off with one open item
===========================

Run r06 repeated the whole sign-off on the layout that the flow of commit 4770f2c builds, after the fixes that r05 called for, and wrote ``runs/signoff.csv`` with ``--record``. It ended in SIGNOFF OPEN with 27 checks passed and the static drop on VSS open.

::

  OPEN  ir           1 of 2 items passed
        fail drop/VSS: 3.0601 % (at most 3), 21.4 mV at _56929_ (23.22, 122.58)
  PASS  drc          3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF OPEN fre (not signed off): 27 passed; open: ir

.. list-table::
   :header-rows: 1

   * - item
     - r05
     - r06
   * - setup slack
     - +59.9 ps
     - +53.8 ps
   * - hold slack
     - +1.1 ps
     - +2.2 ps
   * - M7.W.2 markers
     - 33
     - 0
   * - unread inputs not listed
     - 2
     - 0
   * - VSS drop
     - 3.021%
     - 3.060%
   * - power on the workload
     - 61.6 mW
     - 61.6 mW

The M7 markers went away when the supply stacks over the macros were narrowed to four cuts, and the unread inputs were listed with their reason. The narrower stacks cost a little of the VSS drop, which sits at a cluster of input and hold buffers on the west edge of the channel, beside the west page column. Closer feed points (20 um) and denser M8 and M9 straps each gained less than 0.3 points, so the drop stays open with its figure.

The bench, coverage and mutant checks of this run ran before the run ``reverse`` was added, so they show the state of commit c5b7906.
