Synthesis and the context count
===============================

The first synthesis of the whole block took ``CONTEXTS`` at its planned 128, with all nine macros, at SS with the RVT, LVT and SLVT libraries and registers kept by name and polarity.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - registers
     - area with macros (um2)
     - estimated slack at 1,176 ps
   * - r01
     - working tree before 26d8dbf
     - 43,590
     - 16,106
     - 16,032
     - +2 ps
   * - r02
     - 4954e5a
     - 43,392
     - 16,144
     - 16,024
     - +1 ps

The specification asks for the count within 96 to 128 that comes nearest 50,000 cells. Every context costs flops in the LRU list, the time stamps, the context-to-way table and the state of the lookup, so the count falls with fewer contexts, and 128 already gives the nearest count. ``CONTEXTS`` therefore stays at 128, and r02 is the same setting after the storage units were finished.

The registers number about 16,100, well above the plan's 11,000. The largest groups are the LRU list (1,792 flops), the context-to-way table and time stamps (1,024 each), the quota counters and limits, the writer's 12-word queue and the 256-bit stages of the read pipeline. Cell area without macros is about 7,490 um2, close to the plan's estimate of 7,300 um2.

The timing figure is the synthesis tool's estimate of the layout, before scan and any repair. Its worst paths at this stage were the header checksum adder after the realignment stage and the timeout scanner's age compare. Paths before buffering, such as the quota count to the link write mask, show up to -980 ps in the raw report and are left to the layout's repair of high-fanout nets.
