Release sign-off 1.3
====================

Run r24 was ``make signoff`` in a fresh clone of commit e49610e beside the project's locked limits, on the RTL of commit 8238ac8 and the flow of commit 7ee8957. It rebuilt every result from the sources to GDS, ran the sign-off command, which compared its figures with ``runs/signoff.csv`` as run r23 wrote them, and the project's own checks. It is the run of release 1.3.

::

  SIGNOFF PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  goals      6 of 6 items passed
  PASS  record     19 of 19 items passed
  figures: synth_cells=50168 power_mw=54.257 setup_slack_ns=0.048731 hold_slack_ns=0.007694 die_area_um2=32182
  hold buffers: 1382 (writer_word_queue 5, port_inputs 1188, scan_inputs 23, sram_pins 0, register_to_register 166, output_ports 0)

The final DEF has the hash that the sign-off report records (d131c45f), the same as in run r23, so ``make handoff`` of run r23 stands for this layout. ``make signoff`` ended without error: the scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` (SLVT 5.9%, 3,470 of 59,121 cells, 1,382 hold buffers against the bar of 3,000, floorplan check passed) passed. Every figure equals that of run r23, whose record gives the memory advances and the comparison with release 1.2.
