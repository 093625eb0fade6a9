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
