Power breakdown of release 1.2
==============================

Run r21 split the power of release 1.2 by group. ``make power-breakdown`` (``flow/power_breakdown.tcl`` with ``scripts/power_breakdown.py``) read the folder of sign-off run r20, a clean checkout of commit 3683177: its layout, typical parasitics, libraries and the activity of the workload run ``test=workload,seed=5``, the same inputs that sign-off's power check used. Registers and macros were timed a second time with every pin but the clock quiet, which leaves the internal power of their clock pins. The groups add up to sign-off's 62.716 mW. The hold buffers were counted by class with ``flow/checks.tcl`` on the same layout, and the clock insertion of each corner was measured by ``flow/handoff.tcl`` on it, one corner a session.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - share
   * - clock trunk (root, branch and tap buffers)
     - 7
     - 0.05
     - 0.04
     - 0.00
     - 0.08
     - 0.1%
   * - clock tree buffers
     - 2,513
     - 2.50
     - 2.74
     - 0.01
     - 5.25
     - 8.4%
   * - clock gates
     - 752
     - 0.23
     - 0.01
     - 0.00
     - 0.25
     - 0.4%
   * - memory clock buffers
     - 10
     - 0.03
     - 0.11
     - 0.00
     - 0.14
     - 0.2%
   * - registers, clock pins
     - 19,397
     - 4.04
     - 0.00
     - 0.00
     - 4.04
     - 6.4%
   * - registers, data
     - 19,397
     - 3.03
     - 0.60
     - 0.01
     - 3.64
     - 5.8%
   * - combinational logic
     - 34,918
     - 1.17
     - 3.56
     - 0.05
     - 4.78
     - 7.6%
   * - hold buffers
     - 5,767
     - 0.39
     - 0.11
     - 0.00
     - 0.50
     - 0.8%
   * - macros, clock pins
     - 9
     - 22.87
     - 0.00
     - 0.00
     - 22.87
     - 36.5%
   * - macros, other pins and leakage
     - 9
     - 0.09
     - 0.41
     - 1.16
     - 1.66
     - 2.6%
   * - macros, fixed power of the limits
     - 9
     - 0.00
     - 0.00
     - 0.00
     - 19.50
     - 31.1%

The clock network (trunk, tree, gates and memory clock buffers) takes 5.72 mW, and 9.76 mW with the registers' clock pins. The largest share that the design can change is the macros' clock pins. Their views charge 1.345 pJ on each edge of the clock, whether or not the macro is enabled, so each of the ten macro clocks (the link table has two) costs 2.29 mW at 850 MHz. On the workload the page buffer is enabled in 84% of the cycles, the context memories in 62%, the tag memory in 36% and the link table's read and write ports in 55% and 68%, so gating each macro clock by its own enable saves about 7.5 mW. The fixed power of the limits (3 mW for each page-buffer macro and 1.5 mW for each other macro) can't change.

Clock gating
------------

752 clock gates hold 16,428 of the 19,397 registers (84.7%). The largest gated groups and the share of cycles in which their enables are high, weighted by their registers:

.. list-table::
   :header-rows: 1

   * - gated group
     - gates
     - registers
     - enable high
   * - writer's word queue (``u_writer.g_word[*]``)
     - 20
     - 5,220
     - 4.5%
   * - output queue (``u_out_port.g_queue[*]``)
     - 4
     - 1,084
     - 0.3%
   * - lookup places and time stamps
     - 256
     - 2,048
     - 0.3%
   * - reader's queue (``u_reader.g_queue[*]``)
     - 16
     - 944
     - 0.6%
   * - LRU rows (older and newer)
     - 256
     - 1,792
     - 0.5%
   * - quota limits and counts
     - 128
     - 1,152
     - 0.3% and 0.9%
   * - input port, head and skid
     - 2
     - 708
     - 72.7% and 5.6%
   * - realignment, stages 2 and 3 and pending word
     - 3
     - 704
     - 84.1%, 83.9% and 78.4%

The header's 82 registers have no gate. The 2,969 registers on the free-running clock draw 2.5 mW at their clock pins, 1.08 mW of it in the context engine (1,281 registers) and 0.61 mW in the lookup (722). The gated groups are enabled in a few percent of the cycles, except for the input port's head and the realignment stages, which carry the stream and are enabled in most of them. Finer gating would gain at most part of the 2.5 mW of the free-running registers, against 22.87 mW at the macros' clock pins.

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - hold buffers
   * - scan inputs
     - 4,247 (2,404 of them at the writer queue's data flops)
   * - port inputs (the input port's head and skid registers, and port buffers)
     - 1,402
   * - other register-to-register paths
     - 118
   * - SRAM pins
     - 0
   * - all
     - 5,767

Run r19 gave 5,883 hold buffers and 63,381 cells. Both figures came from the layout of the second ECO round that ``make signoff`` then ran (run r19 records it). The signed-off layout holds 5,767 and 63,265.

The writer queue's hold buffers sit on scan inputs. The chains were stitched by location after global placement, snaking along rows of 10.8 um, so a chain runs from word to word of the queue, each behind its own gate, and often from one tap of the trunk to another. At the clock tree stage of that flow, before repair, 1,930 of the queue's 5,220 scan inputs had less than the 8 ps of hold margin at FF, and 1,740 of these were launched by data flops of another word. The worst came from a lookup time stamp under the north branch into word 2 under the south branch:

::

  u_lookup.u_timeout.g_stamp[13].row[0]/CLK  209.1  (launch, early, via clk_trunk_branch_north, tap1)
  u_writer.g_word[2].data[113]/SI            246.5  data arrival
  u_writer.g_word[2].data[113]/CLK           252.6  (capture, late, via clk_trunk_branch_south, tap3)
  clock uncertainty 8.0, reconvergence credit -6.0, library hold 5.3
  slack -13.5 ps

The two clocks share only the trunk root, so the early and late derates of 5% on about 250 ps of insertion stand almost in full. Two flops under one leaf driver share all but its last wire. Over all scan inputs of that tree, 3,920 of 19,397 were under the margin before repair.

The port inputs have a minimum input delay of 0 against the mean clock arrival. The head and skid registers sit behind two gates, so their clocks came later than the mean, and with the late derate of the capture the worst fragment input missed hold by 41.5 ps at FF before repair.

Clock insertion
---------------

``clk`` insertion over its 19,330 register clock pins, from the pin with no driving cell, on the extracted layout:

.. list-table::
   :header-rows: 1

   * - corner
     - mean ps
     - sigma ps
     - least ps
     - latest ps
   * - slow
     - 336.3
     - 4.3
     - 287.0
     - 378.8
   * - typical
     - 253.1
     - 3.4
     - 219.2
     - 285.9
   * - fast
     - 206.5
     - 3.3
     - 181.2
     - 233.1

On the extracted layout at the slow corner, with the port's driving cell, a register at the mean (363 ps) is reached through the port buffer, the trunk root, a buffer that the tree builder put on the root net, a branch and a tap in 131 ps, then through seven levels of the tree below the tap, of 23 to 44 ps each, in 232 ps. Gated registers have their gate and one buffer of the gated tree among those levels. The tree has 2,530 buffers (652 BUFx16f, 712 BUFx12f, 638 BUFx8 and 528 BUFx4, the trunk and memory buffers included), on M4 to M7, and 1,882 leaf drivers with 10.3 registers each on average (at most 35). Many BUFx16f drive only a few registers behind a gate.

Not covered: sign-off's activity comes from a simulation without cell delays, so glitch power is left out, and the macros' power is what their Liberty views and the limits give.
