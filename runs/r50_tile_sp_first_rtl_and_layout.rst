Memory derivative, first RTL and layout
=======================================

Run r50 took the derivative's first RTL through the bench and the first layout through sign-off's
checks. Its parts changed the write path of the link table, the link macros' places and three
pieces of the flow before the layout that run r51 signs off.

Bench of the first RTL
----------------------

The first RTL, with the writer's queue head ranked above the walk and spills and splices writing the
macros directly, lost words in the bench in the simulator (review item S91)::

  rates under their goals: interleaved_96 972 words out under 1000; ... one_and_three_words 919 words
  in under 1000; one_and_three_words 874 words out under 1000; ... readout fills_reversed 813 words out
  under 1000
  readout long_145: 146 words out in 179 cycles from cycle 541 (815 per 1000 cycles)

A trace of the page manager's grants in ``long_readout`` showed the walk of one-word pages refused
whenever a write shared its macro. Every next-page write then went into a write queue drained per
macro in cycles that no read needs, with a bypass for every read, and the drains rank above the walk
only as the queue fills.

.. list-table::
   :header-rows: 1

   * - write path
     - ``one_and_three_words`` in / out
     - ``long_145`` out
     - the other runs
   * - writer's head above the walk, chain writes direct
     - 919 / 874
     - 815
     - pass
   * - queue of four for the writer, drains above the walk, chain writes direct
     - 1000 / 1000
     - 815
     - ``workload`` stopped, 1,265 of 1,269 datagrams out
   * - queue of four, drains below the walk
     - 985 / 985
     - 986
     - pass
   * - queue of six for every next-page write, drains rising when full
     - 995 / 997
     - 1000
     - pass
   * - the same, drains also rising when the writer is held
     - 985 / 985
     - 1000
     - pass
   * - queue of eight, ten or twelve, drains rising when the writer is held and when full
     - 1000 / 1000
     - 1000
     - pass

The stopped ``workload`` run came with the variant that dropped queued writes of a page that a
direct chain write then named. With chain writes queued too, no write is dropped, and the stop did
not come back in any later variant. The queue of eight was taken.

First layout
------------

The first floorplan put the even link macro under M9 pair 8, 10.48 um from the odd one. The spare
stage stopped, since the pin-edge strips and halos on both sides of so narrow a channel left no
cluster site in it::

  Error: spares.tcl, 182 spares: 17 bins of logic lie beyond the reach of every cluster site, such as
  {100.5 103.5} {100.5 106.5} ...

Under pair 7 the channel is 21.07 um wide and holds a column of clusters. The layout then placed
with -6.9 ps at SS on ideal clocks (scan enable paths, which the clock tree stage mends), against
release 1.8's -123.6 ps, routed without a fault, and met +24.5 ps and hold +8.2 ps by the flow's
timer. The link macros came 42.3 and 41.9 ps ahead of their writers, within 0.4 ps of each other.

Sign-off of that layout (``signoff run signoff/fre_tile_sp.toml``) failed on five counts, and the run
was not taken further, since the copy was rebuilt while it ran and later checks read a changing copy:

- lock: ``constraints/fre.sdc`` had been changed to match the SRAM cells by one pattern, and it is a
  locked file. The change was reverted, and the derivative has constraints of its own.
- frozen: the start, release 1.8's final DEF, holds ``fakeregfile_128x64``, which no view of the
  derivative's memory list can read. The start is now that DEF without the register file.
- lvs: 78 n-wells in the rows of the link channel reached no tap, because those rows are shorter
  than the tap distance and no filler stands in the pin-edge strips at their ends. The floorplan
  step now puts a tap in each of them between the strips.
- rtl: 33 registers of the write queue's first two entries differed from the RTL, where the queue
  closed up by assignments to computed indices in its clocked block. The next state is now computed
  in one combinational block and registered entry by entry, and the bench figures are unchanged.
- mutants and gatesim could not read the copy's case files, which the rebuild had replaced.

The checks that passed on that layout were size, placement, structure, grid, design, equiv,
crossings, electrical, parasitics, slack, corners, bench, coverage, macros, power, routing, ir and
drc. The project's final checks gave 66,385 cells with 6.0% SLVT and 1,972 hold buffers, 1,628 of
them at the port inputs, and the floorplan check failed at 70.8% utilization against 70% and the
north band at 70.8% against 70%.

Second sign-off and the last layouts
------------------------------------

With its own constraints, the channel taps and the rewritten queue, the layout signed off in every
check but frozen (the copy's thirteenth bench run, ``link_worst``, had first also failed the design
check's bound of twelve runs, and now stands in the copy's second design file). Its mutant draw
passed, 28 of 30 and 16 of 20. The frozen check failed on pins::

  fail pins: 475 changes: in_class[0] (was M5 48.192 126.006 48.216 126.09, is M5 47.52 126.006
  47.544 126.09), ...

The pin placer had moved the descriptor group off the tracks over the even link macro, which now
stands under it. The derivative's floorplan takes release 1.8's pins shape for shape since, and its
final DEF's pins equal release 1.8's. The port gates were then read again:

.. list-table::
   :header-rows: 1

   * - layout
     - input gates' aim
     - head and skid gates from the mean (flow)
     - hold buffers, at the port inputs
     - setup, hold (flow)
   * - release 1.8 (run r47)
     - 30 ps
     - 9.5 and 36.7 ps ahead
     - 2,470, 2,278
     - n/a
   * - first layout
     - 30 ps
     - 23.3 and 17.7 ps ahead
     - 1,972, 1,628
     - +24.5, +8.2 ps
   * - aim 40 ps, pins as placed
     - 40 ps
     - 22.3 and 34.3 ps ahead
     - 1,701, 1,468
     - +21.6, +8.4 ps
   * - aim 40 ps, release 1.8's pins
     - 40 ps
     - 33.3 and 47.6 ps ahead
     - 1,084, 736
     - +20.5, +8.0 ps
   * - aim 32 ps, release 1.8's pins (released)
     - 32 ps
     - 33.3 and 13.9 ps ahead
     - 1,735, 1,428
     - +23.2, +8.1 ps

A gate's buffer climbs to the tree net whose arrival lies closest to its aim, so the skid gate takes
either a branch 13.9 ps or one 47.6 ps ahead. 47.6 ps leaves 11.2 ps of the port skew limit of 58.8
ps, under the 15 ps that the derivative keeps, so the gates are aimed 32 ps ahead, where the port
inputs take 1,428 hold buffers against the derivative's bound of 1,500.

Before the release run, the floorplan check was found to read a braced value that runs over several
lines of a settings file as empty, so the tile's planned macro places had gone unchecked, and
release 1.8's layout held to the derivative's settings passed the check. The settings are now read
whole, every layout passes, and that bad input fails.
