Power and area recovery
=======================

Run r22 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4b0aed2 beside the project's locked limits, on the RTL of commit 8238ac8, followed by ``make handoff`` and ``make power-breakdown`` in the same clone. It is the first run of release 1.3, and it wrote ``runs/signoff.csv``.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  goals        6 of 6 items passed
  figures: synth_cells=50168 power_mw=54.106 setup_slack_ns=0.056952 hold_slack_ns=0.006713
  hold buffers: 996 (writer_word_queue 10, port_inputs 835, scan_inputs 19, sram_pins 0, register_to_register 132, output_ports 0)
  scan shift: all 16 chains passed
  xcheck: PASS, control outputs known for 400 cycles after reset

The new goal of at most 59.5 mW passed with 54.106 mW. Bench (15 of 15 runs), coverage (99.7% of lines and 99.3% of branches) and mutants (26 of 30 and 16 of 20, the same draw as run r19) are those of release 1.2, on the locked testbench.

Changes
-------

Run r21 put 22.87 of the 62.72 mW at the macros' clock pins, which their views charge on every edge. Each SRAM wrapper now gates its macro's clock with the macro's own enable (both ports of the link table), so an idle cycle costs the macro nothing. The review of that RTL (items S26 to S30) found that the RTL's ICGx1 can't drive a macro clock pin and that the memories lost their planned advance. The clock tree stage therefore places each memory gate beside its macro's clock pin as an ICGx4 in LVT, and climbs a second time when it hangs the memory buffer on the tree.

The hold buffers at scan inputs came from chains stitched by placement rows, which ran between flops under different gates and often different taps, where the early and late derates of both branches stand (run r21). ``scan_restitch.tcl`` stitches the 15 core chains again once the tree is built, in its depth-first order, so that each shift path runs between flops that share all but the last stages of their clocks. The scan inputs took 4,247 hold buffers in release 1.2 and 19 now. The input port's two gates get a buffer each that is hung about 30 ps ahead of the mean clock arrival, for the minimum input delay of 0. Their buffers fell from 1,402 to 835. One level higher (about 75 ps) moved the misses to the writer queue and the registers behind the port, 1,709 buffers at the clock tree stage against 945.

Each clock gate now moves to the centroid of the registers behind it before the tree is built, since the placer had put it by its enable logic and the tree below a gate starts there. The tree aims at 45 ps of slew at SS instead of 30 ps, which is about 30 ps at TT against sign-off's limit of 60 ps. A first layout with the memory gates and the chains along the tree, with the tree still aimed at 30 ps and the gates where the placer left them, drew 55.23 mW in sign-off's power check alone (``--only power``) and held 855 hold buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r20, r21)
     - release 1.3 (r22)
   * - power on the workload at TT
     - 62.72 mW
     - 54.11 mW
   * - macros, clock pins
     - 22.87 mW
     - 15.52 mW
   * - macros, other pins and leakage
     - 1.66 mW
     - 1.55 mW
   * - macros, fixed power of the limits
     - 19.50 mW
     - 19.50 mW
   * - clock tree buffers
     - 5.25 mW (2,513 cells)
     - 4.58 mW (2,132 cells)
   * - clock trunk, gates and memory clock buffers
     - 0.47 mW
     - 0.48 mW
   * - registers, clock pins
     - 4.04 mW
     - 4.04 mW
   * - registers, data
     - 3.64 mW
     - 3.60 mW
   * - combinational logic
     - 4.78 mW
     - 4.63 mW
   * - hold buffers
     - 0.50 mW
     - 0.21 mW
   * - hold buffers, all
     - 5,767
     - 996
   * - at scan inputs
     - 4,247 (2,404 at the writer queue's data flops)
     - 19
   * - at port inputs
     - 1,402
     - 835
   * - at the writer queue's data inputs
     - 0
     - 10
   * - at SRAM pins
     - 0
     - 0
   * - other register-to-register paths
     - 118
     - 132
   * - ``clk`` insertion at SS, mean and sigma
     - 336.3 ps, 4.3 ps
     - 308.5 ps, 9.7 ps
   * - ``clk`` insertion at TT, mean and sigma
     - 253.1 ps, 3.4 ps
     - 231.3 ps, 7.4 ps
   * - ``clk`` insertion at FF, mean and sigma
     - 206.5 ps, 3.3 ps
     - 188.3 ps, 6.5 ps
   * - ``clk`` insertion at SS, earliest and latest
     - 287.0 to 378.8 ps
     - 226.3 to 352.3 ps
   * - setup slack at SS (sign-off)
     - +71.8 ps
     - +57.0 ps
   * - hold slack at FF (sign-off)
     - +3.3 ps
     - +6.7 ps
   * - cells after synthesis
     - 50,333
     - 50,168
   * - cells of the final layout, SLVT
     - 63,265, 2,614 (4.1%)
     - 58,742, 3,240 (5.5%)
   * - utilization at synthesis and routed
     - 56.4%, 66.0%
     - 56.4%, 64.6%
   * - static drop, VDD and VSS
     - 1.30%, 1.23%
     - 0.93%, 0.95%

The insertion is taken from an ideal edge at the pin over the 19,330 ``clk`` registers in the hand-off sessions, one corner a session. Its spread grew, because the input port's 708 registers are now clocked ahead of the mean and the gates at their centroids sit lower in the tree. Cells after synthesis fell by 165 with ten clock gates more, since synthesis maps the top level a little differently. The release 1.2 figures of the final layout come from sign-off run r20, and its hold classes and insertion from run r21.

On the extracted layout at the slow corner, with the port's driving cell, a register at the mean (334 ps) is reached through the trunk in 137 ps and through five levels below the tap, of 34 to 49 ps each, in 197 ps, where release 1.2 had seven levels after a trunk of 131 ps. The tree has 2,149 buffers (674 BUFx16f, 475 BUFx12f, 512 BUFx8 and 488 BUFx4) and 1,662 leaf drivers with 11.7 registers each on average (at most 35).

The memories came out 22.6 (``u_hole_hi``) to 96.2 ps (``u_tag``) ahead of the flops that write them against the aim of 60 ps, because the levels of a branch are 20 to 40 ps apart. No hold buffer was needed at a memory pin. Hold repair placed 435 buffers at the clock tree stage, 553 in the route stage and 8 in the ECO round.

Clock tree trials
-----------------

The trials ran on the placed database of the flow with the memory gates and the chains along the tree, and were judged at the clock tree stage on placement parasitics with M5 clock wires. Power is the flow's estimate of the clock group at SS with the default activity, which ranks trees but is not the workload's figure.

.. list-table::
   :header-rows: 1

   * - tree
     - mean insertion at SS
     - tree buffers
     - clock group
     - setup WNS
     - hold buffers
   * - slew aim 30 ps, as release 1.2
     - 448.8 ps
     - 2,685
     - 11.9 mW
     - +16.3 ps
     - 679
   * - slew aim 30 ps, clusters of 30 sinks within 30 um
     - 464.3 ps
     - 2,475
     - 11.6 mW
     - -6.2 ps
     - 1,551
   * - slew aim 45 ps
     - 427.3 ps
     - 2,126
     - 10.6 mW
     - +18.9 ps
     - 945
   * - slew aim 45 ps and BUFx16f in the tree
     - 430.7 ps
     - 2,060
     - 10.6 mW
     - -16.2 ps
     - 1,095
   * - slew aim 60 ps
     - 434.3 ps
     - 2,106
     - 10.5 mW
     - -9.3 ps
     - 904
   * - slew aim 45 ps, eight taps
     - 449.2 ps
     - 2,242
     - 11.1 mW
     - -1.8 ps
     - 923
   * - slew aim 45 ps, gates at the centroid of their registers
     - 380.3 ps
     - 2,149
     - 10.6 mW
     - +36.7 ps
     - 435

The last row is the flow of run r22. The trunk of release 1.2 stays: root, two branches and four taps.

Checks seen to fail
-------------------

``make bad-inputs`` adds ``hold_buffers_over_limit``, which puts 3,001 buffers named as hold buffers in front of scan inputs of the stitched database. ``flow/checks.tcl`` failed on it with ``FAIL hold buffers: 3001, over 3000``, and every other case of ``make bad-inputs`` failed as before. ``scripts/power_breakdown.py`` stops when its groups don't add up to sign-off's figure. On a copy of run r20's report with 1 mW more it stopped with ``the groups add up to 62.716 mW, sign-off reports 63.716 mW``.

Not checked
-----------

Glitch power is left out, because sign-off's activity comes from a simulation without cell delays, and the macros' power is what their views and the limits give. With the memory clocks gated, the models' undefined output after an idle cycle no longer shows a use of stale read data (review item S29). The early input gates and the memory buffers sit on discrete levels of the tree, so their advances are not tuned finer than a level.
