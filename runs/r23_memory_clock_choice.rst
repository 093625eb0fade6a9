Memory clock buffers chosen by timing
=====================================

Run r23 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7ee8957, followed by ``make handoff`` and ``make power-breakdown`` in the same clone. It differs from run r22 in one step of the clock tree stage. After the two rounds of the climb, each memory clock buffer is timed in three sizes (BUFx4, BUFx8 and BUFx12f) on the chosen net and on the nets a level above and below it, and the one whose arrival at the macro comes closest to 60 ps ahead of the writing flops stays (review item S27). Its figures are those of release 1.3, and it wrote ``runs/signoff.csv``.

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  goals        6 of 6 items passed
  figures: synth_cells=50168 power_mw=54.257 setup_slack_ns=0.048731 hold_slack_ns=0.007694
  hold buffers: 1382 (writer_word_queue 5, port_inputs 1188, scan_inputs 23, sram_pins 0, register_to_register 166, output_ports 0)
  scan shift: all 16 chains passed
  xcheck: PASS, control outputs known for 400 cycles after reset

The final DEF has the hash that the sign-off report records (d131c45f), so the project's checks and the hand-off views read the layout that sign-off judged. Bench, coverage and mutants equal those of runs r19 and r22.

Memory advance
--------------

.. list-table::
   :header-rows: 1

   * - memory clock
     - r22, ps ahead
     - r23, ps ahead
   * - ``u_hole_hi``
     - 22.6
     - 31.4
   * - ``u_hole_lo``
     - 30.3
     - 41.1
   * - ``u_state``
     - 37.6
     - 48.4
   * - ``u_link`` write
     - 62.8
     - 58.3
   * - ``u_link`` read
     - 37.8
     - 63.7
   * - ``u_page_b0_hi``
     - 68.4
     - 64.6
   * - ``u_page_b0_lo``
     - 46.3
     - 44.2
   * - ``u_page_b1_hi``
     - 67.8
     - 64.2
   * - ``u_page_b1_lo``
     - 47.2
     - 56.8
   * - ``u_tag``
     - 96.2
     - 92.9

The figures are taken at the clock tree stage at the slow corner (``reports/cts_memory_clock.rpt``), against the mean clock arrival of the flops that write each memory. ``u_hole_hi`` and ``u_tag`` stay furthest from the aim, since no size on the neighbouring levels comes closer. No memory pin needed a hold buffer in either run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r20, r21)
     - r22
     - r23
   * - power on the workload at TT
     - 62.72 mW
     - 54.11 mW
     - 54.26 mW
   * - hold buffers
     - 5,767
     - 996
     - 1,382
   * - at port inputs
     - 1,402
     - 835
     - 1,188
   * - ``clk`` insertion at SS, mean and sigma
     - 336.3 ps, 4.3 ps
     - 308.5 ps, 9.7 ps
     - 311.5 ps, 9.9 ps
   * - ``clk`` insertion at TT, mean and sigma
     - 253.1 ps, 3.4 ps
     - 231.3 ps, 7.4 ps
     - 233.9 ps, 7.7 ps
   * - ``clk`` insertion at FF, mean and sigma
     - 206.5 ps, 3.3 ps
     - 188.3 ps, 6.5 ps
     - 190.6 ps, 6.8 ps
   * - setup and hold slack (sign-off)
     - +71.8 ps, +3.3 ps
     - +57.0 ps, +6.7 ps
     - +48.7 ps, +7.7 ps
   * - cells after synthesis
     - 50,333
     - 50,168
     - 50,168
   * - cells of the final layout, SLVT
     - 63,265, 4.1%
     - 58,742, 5.5%
     - 59,121, 5.9%
   * - utilization routed
     - 66.0%
     - 64.6%
     - 64.8%
   * - static drop, VDD and VSS
     - 1.30%, 1.23%
     - 0.93%, 0.95%
     - 0.93%, 1.01%

By group, run r23 differs from r22 only in the hold buffers (0.34 against 0.21 mW) and by 0.01 mW in the registers' data and the combinational logic. The port inputs took 1,188 hold buffers where run r22 took 835, although the clock tree stage left about 300 in both. Their gates hang on the same net of the trunk in both runs, and the difference comes from the routed clock wires, which the estimate of the clock tree stage does not foresee.

Not checked: as in run r22.
