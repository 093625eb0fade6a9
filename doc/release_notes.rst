Release notes
=============

Release 1.3's RTL, constraints and flow are frozen and still build its layout. Release 1.4 is release 1.3 with one functional ECO, made on the routed database: the eleven statistics counters stop at 0xFFFFFFFF instead of wrapping. The ECO is a patch in ``eco/`` and a layout stage of its own (ECO 1: saturating statistics counters). Release 1.4.1 is release 1.4's layout with a directed test of that change at the ports. Release 1.5 is a new layout of release 1.4's function with spare cells designed in, so that a later fix can be made by a change of the metal layers alone. It keeps release 1.3's outline, pins and pin order, so that the chip's floorplan holds, and it is built from the ECO's patched copy by the same flow with a spare stage (Back end, Release 1.5). Release 1.6 is a change of the metal layers alone on release 1.5's spare cells. Release 1.7 is the 1 GHz grade, release 1.6's function laid out anew at 1.000 ns for the same slot of the chip. Releases 1.4.2, 1.5.1 and 1.6.1 add a bench run to the patched copies of ECO 1 and ECO 2 and leave the layouts of releases 1.4 to 1.6 as they were. Release 1.8 is the tile derivative, release 1.6's function in a 2:1 tile with the fragment input on the north edge. Release 1.9 is the memory derivative, release 1.6's function in release 1.8's tile with its link table on two single-port SRAMs, for a memory release without register files. Release 1.9.1 is release 1.9 with five faults mended that every earlier release keeps, laid out anew.

Releases are listed newest first. The open items and the known weaknesses follow them.

Release 1.9.1 (memory derivative, faults mended)
------------------------------------------------

Release 1.9.1 is release 1.9 with five faults mended that releases 1.3 to 1.9 share, laid out anew
in the same tile with the same pins. ``ID`` still reads 0x46524503, so software cannot tell it from
release 1.9 by ``ID``. The mends are the patch ``eco/fre_tile_sp_mend.patch``, applied after the
derivative's change, and the bench's runs of the faults come with the derivative's test patch
(Verification, Memory derivative). Release 1.3's RTL stays frozen, and every earlier release keeps
the faults:

.. list-table::
   :header-rows: 1

   * - fault of releases 1.3 to 1.9
     - seen at the ports
     - release 1.9.1
   * - a new datagram whose set is full is dropped while a fragment that drops a datagram of the set is still in flight
     - a new datagram that follows the drop of a datagram in its full set by 2 to 5 cycles, or later where the lookup lags the input, is dropped with cause ``set_full`` and never sent
     - the new datagram waits for the fragment in flight and takes the freed way (``set_full_after_drop``)
   * - with both reclaims disabled, a new datagram waits for a context that nothing can free
     - with ``CONTROL`` 0 and 128 datagrams open, the input stops until a write enables a reclaim or a core reset
     - the new datagram is dropped with cause ``set_full`` and the input moves on (``no_reclaim``)
   * - a fragment's word count is 9 bits and wraps above 512 words
     - a fragment of 513 or 514 words stops the input until a core reset
     - the count is 10 bits, the fragment is dropped for ``size`` and the input moves on (``long_fragment``)
   * - the pressure reclaim for a context starts only once a new datagram has found none, and that datagram waits for its round trip
     - 40 new datagrams under pressure take 440 cycles, 9 or 10 cycles of input held a reclaim
     - the reclaim runs whenever no context is free and frees the context at its issue, so the 40 take 143 cycles, two a reclaim (``pressure_flood``)
   * - the writer's two parking places fill with words owed to the bank that the reader keeps
     - random-order traffic goes in at 996 to 999 words per 1,000 cycles in its worst windows of 2,000 cycles
     - four parking places, and every window takes 1,000 (``random_order``)

Release 1.9.1 is commit b074ea4. Run r52 made the mends and the runs, laid the derivative out
to GDS, and signed it off with ``make signoff-tile-sp`` and ``--record`` from a clean checkout of
b074ea4. The same run signed off releases 1.3 to 1.8 again with ``make signoff-releases`` at
commit 23e1e61, whose sources, settings and checks of those releases are the same.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of ``signoff/fre_tile_sp.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the record written
     - r52
   * - frozen against release 1.8's final DEF
     - ports, pins, pin order and outline unchanged
     - 0 changes in each
     - r52
   * - memories
     - at most ten SRAM macros, no withdrawn shape (``fakeram7_256x256``, every ``fakeregfile_``)
     - ten, none withdrawn, in the synthesized and final netlists and the GDS
     - r52
   * - setup and hold, both modes, every corner
     - slack at least 0 with ``clk`` at 1.176 ns
     - setup +76.0 ps at SS, hold +8.1 ps at FF (+23.9 ps at SS); shift mode +4,476.7 ps setup
     - r52
   * - port budgets and port registers
     - ``in_`` 470 ps, ``out_`` 588 ps, ``reg_`` 5.0 ns; registers within 5% of the period of the mean, and 15 ps inside that at every corner
     - met; port registers within 31.4 ps of the mean at SS, 23.2 ps at TT and 19.6 ps at FF (limit 58.8 ps), clock slew 30.7 ps (limit 60 ps), mean arrival 407.7 ps at SS
     - r52
   * - power on the workload at TT
     - at most 59.5 mW
     - 56.74 mW
     - r52
   * - static IR drop
     - at most 3% per rail
     - VDD 0.75%, VSS 0.80%
     - r52
   * - rates and latency of the bench's workload
     - 500 fragments, 1,000 words in and out per 1,000 cycles, latency at most 6
     - 500, 1,000, 1,000, 5
     - r52
   * - rates in every fragment order of the bench
     - one word in and one out each cycle
     - met in random order for words in (``random_order``, 1,000 in every window), 998 words out in the lowest window (run r53), since a datagram leaves only once its last fragment is in; missed where one-word pages of one parity are read beside full-rate input: 669 out and 950 in at worst, each over a readout from its first word out to its last (``link_worst``); listed in ``signoff/pending``
     - r52
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.6% and 99.3%; 27 of 30 (one more proved equivalent) and 16 of 20
     - r52
   * - SLVT share, hold buffers (project's checks)
     - at most 28%, at most 3,000 with at most 1,500 at the port inputs
     - 6.9% (4,671 of 67,539), 1,674 with 1,481 at the port inputs
     - r52
   * - spare cells (spare check)
     - 1 to 2% of the logic, 22 um and 14 um of reach, a second cluster near the register file
     - 1.47% (64 clusters), 21.3 um and 12.2 um, a second cluster within 11.7 um
     - r52
   * - utilization (floorplan check)
     - at most 72% overall and 74% in a band in the derivative
     - 71.3%, north band 73.8%
     - r52
   * - cells
     - about 50,000
     - 56,452 synthesized, 67,815 in the final layout
     - r52

Closed in release 1.9.1: the five faults above, each with a run that fails on release 1.9 as
delivered and passes on release 1.9.1 (``make tile-sp-mend-bad``). The one-parity readouts of
``link_worst`` now have bars at the derivative's figures, with runs of up to 86 one-word pages, the
most that the pool holds beside the traffic, and four page managers that passed the run before now
fail it. CI now runs the scan shift simulation and the equivalence proof on the derivative's
stitched netlist.

Open in release 1.9.1: where a run of one-word pages has one parity and fragments arrive at full
rate, the derivative moves fewer than one word in and one out each cycle, 669 out and 950 in per
1,000 cycles at worst over a readout, because the walk then needs one link macro in every cycle;
``signoff/pending`` lists it (S92). The floorplan check's bounds are 72% overall and 74% in the
bands, since the own-field table, the write queue and the mends take about 895 um2 and the north
band lies at 72% to 74% from one layout to the next. The window ``refill_paced`` has no bar. The
successor read of an inner fill can wait up to two more cycles. The memory paths' slack rests on the
macros' typical views, and the read path has no spare cycle.

Release 1.9 (memory derivative)
-------------------------------

Release 1.9 is the memory derivative: release 1.6's function for a memory release that withdraws
the two-port register files as well as ``fakeram7_256x256``, in release 1.8's slot of the chip with
its tile, pins and pin order. The link table moves from ``fakeregfile_128x64`` to two single-port
``fakeram7_256x32`` macros, one for the even and one for the odd pages, with the pages' own fields
in a table of flops and every next-page write going through a write queue of eight entries that
each macro drains in cycles that no read needs (Plan, Single-port link table). ``ID`` reads
0x46524503. The change is the patch ``eco/fre_tile_sp.patch`` on ECO 2's copy, and the layout is new
inside release 1.8's outline, with the two link macros at the north edge facing each other across
a channel and a clock trunk on a row of each band. Sign-off's frozen check holds its ports, pins,
pin order and outline to release 1.8's.

Release 1.9 is commit 57257e3. Run r50 took the first RTL through the bench, which lost rates until
the write queue came in, and laid the derivative out to GDS, fixing the spare reach in the link
channel, the channel rows' taps, the write queue's coding for the rtl check, the frozen start and
pins, and the input gates' aim. Run r51, ``make signoff`` with ``--record`` from a clean checkout of
57257e3, built all seven layouts and signed them off.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of ``signoff/fre_tile_sp.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the record written
     - r51
   * - frozen against release 1.8's final DEF
     - ports, pins, pin order and outline unchanged
     - 0 changes in each
     - r51
   * - memories
     - at most ten SRAM macros, no withdrawn shape (``fakeram7_256x256``, every ``fakeregfile_``)
     - ten, none withdrawn, in the synthesized and final netlists and the GDS
     - r51
   * - setup and hold, both modes, every corner
     - slack at least 0 with ``clk`` at 1.176 ns
     - setup +34.0 ps at SS, hold +5.4 ps at FF (+20.1 ps at SS); shift mode +4,454.5 ps setup
     - r51
   * - port budgets and port registers
     - ``in_`` 470 ps, ``out_`` 588 ps, ``reg_`` 5.0 ns; registers within 5% of the period of the mean, and 15 ps inside that at every corner
     - met; port registers within 32.2 ps of the mean at SS, 25.1 ps at TT and 22.0 ps at FF (limit 58.8 ps), clock slew 29.5 ps (limit 60 ps), mean arrival 404.0 ps at SS
     - r51
   * - power on the workload at TT
     - at most 59.5 mW
     - 56.71 mW
     - r51
   * - static IR drop
     - at most 3% per rail
     - VDD 0.77%, VSS 0.79%
     - r51
   * - rates and latency of the bench's workload
     - 500 fragments, 1,000 words in and out per 1,000 cycles, latency at most 6
     - 500, 1,000, 1,000, 5
     - r51
   * - rates in every fragment order of the bench
     - one word in and one out each cycle
     - missed where one-word pages of one parity are read beside full-rate input: 802 out and 950 in at worst (``link_worst``); listed in ``signoff/pending``
     - r51 (``make signoff``'s run of ``link_worst``)
   * - coverage, mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20
     - 99.7% and 99.4%; 28 of 30 and 16 of 20
     - r51
   * - SLVT share, hold buffers (project's checks)
     - at most 28%, at most 3,000 with at most 1,500 at the port inputs
     - 6.5% (4,363 of 67,002), 1,735 with 1,428 at the port inputs
     - r51
   * - spare cells (spare check)
     - 1 to 2% of the logic, 22 um and 14 um of reach, a second cluster near the register file
     - 1.48% (64 clusters), 21.5 um and 12.6 um, a second cluster within 11.7 um
     - r51
   * - utilization (floorplan check)
     - at most 72% in the derivative
     - 71.0%, north band 71.4%
     - r51
   * - cells
     - about 50,000
     - 55,665 synthesized, 67,002 in the final layout
     - r51

Closed in release 1.9: the link table on the kit's single-port shape with no withdrawn macro in
the netlist or GDS (the withdrawn-macro checks fail on release 1.8's netlist); the port registers,
which came within 55.7 ps of the mean in release 1.8, now lie within 32.2 ps of it at SS; the
hold buffers at the port inputs fall from 2,278 to 1,428. The floorplan check had read a braced
value that runs over several lines of a settings file as empty, so the tile's planned macro places
went unchecked in release 1.8; it now reads them, and release 1.8's layout passes.

Open in release 1.9: where a run of one-word pages has one parity and fragments arrive at full
rate, the derivative moves fewer than one word in and one out each cycle (802 out and 950 in per
1,000 cycles at worst in the run ``link_worst``), because the walk then needs one link macro in
every cycle; ``signoff/pending`` lists it (S92). The run ``link_worst`` bounds its window, the
readout of alternating pages and the latency, and its measured parts have no bar, so a walk that
always goes first or a refill that no longer goes first below the low mark survives it. The
successor read of an inner fill can wait up to two more cycles. The own-field table and the write
queue take about 790 um2, so the floorplan check's utilization bounds are 72% for the derivative.
The memory paths' slack rests on the macros' typical views, and the read path has no spare cycle.

Release 1.9 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.8 (tile derivative)
-----------------------------

Release 1.8 is the tile derivative: release 1.6's function, ECO 2's copy with the run ``schedule``
of release 1.6.1, laid out in a 2:1 tile of the block's area for a chip that places its slices in a
row between the parser and the policy engine. The fragment input is on the north edge, the output
on the south edge, and the register, scan, clock and reset ports on the west edge. Its floorplan,
pin plan, power grid with its bump plan, and clock tree are new (Plan, Tile derivative), and no RTL
changes. Sign-off's frozen check holds its ports to release 1.6's.

Release 1.8 is commit 1afffb0, and commit e4c1359 records its figures in ``runs/signoff.csv``. Runs r46 and r47 laid the tile out and moved its context
macros and link table to the edges, run r48 signed its release candidate off in parts and fixed its
bump plan, and run r49, ``make signoff`` with ``--record`` from a clean checkout, signed it off
(final DEF 4d14a0f9) and wrote its figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of ``signoff/fre_tile.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the record written
     - r49
   * - frozen against release 1.6's final DEF
     - ports unchanged
     - 0 changes
     - r49
   * - outline
     - width twice the height on the site and row grid, core within 1% of 31,222 um2, die at most 32,183 um2
     - die 252.18 by 126.09 um (31,797 um2), core 250.02 by 125.01 um (31,255 um2, +0.10%)
     - r49
   * - setup and hold, both modes, every corner
     - slack at least 0 with ``clk`` at 1.176 ns
     - setup +38.2 ps at SS, hold +8.0 ps at FF (+19.6 ps at SS); shift mode +4,437.3 ps setup
     - r49
   * - port budgets and port registers
     - ``in_`` 470 ps, ``out_`` 588 ps, ``reg_`` 5.0 ns; registers within 5% of the period of the mean
     - met; port registers within 55.7 ps of the mean at SS (limit 58.8 ps), clock slew 30.5 ps (limit 60 ps)
     - r49
   * - power on the workload at TT
     - at most 59.5 mW
     - 54.12 mW
     - r49
   * - static IR drop
     - at most 3% per rail
     - VDD 0.85%, VSS 0.78%
     - r49
   * - SLVT share, hold buffers (project's checks)
     - at most 28%, at most 3,000
     - 4.4% (2,684 of 60,577), 2,470
     - r49
   * - macros, rates, read latency, coverage, mutants
     - as release 1.6
     - nine, 500 fragments and 1,000 words in and out per 1,000 cycles, 5 cycles, 99.7% and 99.3%, 27 of 30 and 16 of 20
     - r49
   * - spares (project's check)
     - 1 to 2% of the cell area, 22 um from a logic cell, 14 um from a control register
     - 67 clusters, 1.73%; 21.9 um and 12.2 um; a second cluster within 11.8 um of every register-file register
     - r49

Closed in release 1.8: the tile, with every target of the block in the new outline. The review
before the first layout (S72 to S81) moved ``clk`` to the trunk's row with two entry buffers, aimed
the input port's gates 30 ps ahead instead of 50, and gave the tile its own drop share and spare
ceiling. The first layouts moved the context macros and the link table out of a column that walled
off the descriptor side from the page buffer, and the link table one site east, where no M3 track
crosses its pins. The bump plan puts a column over every two strap pairs.

Open in release 1.8: the register of ``in_ready`` comes 55.7 ps after the mean clock arrival at SS
against the limit of 58.8 ps, the tile's smallest margin, because the north edge lies farthest from
the clock trunk in the south band. The tile takes 2,470 hold buffers, 2,278 of them at the port
inputs, against 953 in release 1.6, since the input port's gates lead by less. The tile's drop
depends on its bump columns standing over its strap pairs, and with the block's bump rule one page
half dropped 5.24%, so a chip bump plan at another offset must be checked. The memory paths' slack
rests on the macros' typical views.

Release 1.8 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Releases 1.4.2, 1.5.1 and 1.6.1 (run schedule)
----------------------------------------------

Releases 1.4.2, 1.5.1 and 1.6.1 are test-only releases. They add the run ``schedule`` of the 1 GHz
grade to the benches of ECO 1's copy (releases 1.4 and 1.5) and ECO 2's copy (release 1.6), through
the test patch ``eco/fre_schedule.patch``, each case written by the copy's own model, and change no
RTL, constraint, script or layout. The interface chapter states the two cycle relations that the run
checks, the register bridge's access cycle and the output's schedule after a flush word (Interface,
Registers and Reassembled output). The run catches two of the five mutants that survived the other
eleven, so both copies meet the mutant bar, 27 of 30 and 16 of 20 in control logic, and the mutant
rows of ``signoff/pending`` are gone. The layouts rebuild to the released final DEFs, 7de47192,
784dca16 and 7730630a.

Releases 1.4.2, 1.5.1 and 1.6.1 are commit 1afffb0, signed off in run r49 with their figures unchanged in ``runs/signoff.csv``. Run r45 stopped
before its end, because the lock check did not apply from its checkout, and separate runs of the
sign-off command on both copies gave the mutant figures first (run r45's record).

Closed in releases 1.4.2, 1.5.1 and 1.6.1: the mutant bar of releases 1.4 to 1.6, so they are
signed off. The two mutants that the run catches are a register bridge that never marks itself busy
and so carries out an access in every cycle of its handshake, and an idle bank choice that keeps the
banks instead of swapping them (verification chapter, Run schedule in ECO 1's and ECO 2's copies);
``make schedule-bad`` shows the run failing on each in each copy.

Open in releases 1.4.2, 1.5.1 and 1.6.1: three drawn mutants survive. Two change no port in any
cycle of any run, and the third acts only on a counter at 0xFFFFFFFF, which the directed counter
tests catch outside the mutant check. Release 1.3 keeps the locked bench.

Releases 1.4.2, 1.5.1 and 1.6.1 keep the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.7 (1 GHz grade)
-------------------------

Release 1.7 is the 1 GHz grade: release 1.6's function laid out anew with ``clk`` at 1.000 ns, for the same strip of the chip. It is built from ECO 2's copy with the grade's patch, which adds one bench run and changes no RTL, synthesized at the grade's constraints and laid out by the block's stages with the grade's settings (Back end, 1 GHz grade). Its outline, pins, pin order and ports are release 1.6's, which are release 1.3's, and sign-off's frozen check holds them. The cells, the clock tree and the routing are new, so its base masks and views are its own. Releases 1.3 to 1.6 stay as released and keep building to their final DEFs.

Release 1.7 is commit e2e35c8, and commit 18ef8b3 records its figures in ``runs/signoff.csv``. Run r40 timed release 1.6's layout at 1.000 ns, run r41 laid the grade out four times and ran its first full sign-off, run r42 signed off a later layout in full and laid out the release layout (x5), and run r43 reviewed the plan. Run r44, ``make signoff`` with ``--record`` from a clean checkout of commit e2e35c8, signed off the release layout (final DEF 7a37af4b) and wrote its figures into ``runs/signoff.csv``. The commits after e2e35c8 change documents and records only.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of ``signoff/fre_1ghz.toml``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, the record written
     - r44
   * - frozen against release 1.6's final DEF
     - pins, pin order, outline and ports unchanged
     - 0 changes in each
     - r44
   * - setup and hold, both modes, every corner
     - slack at least 0 with ``clk`` at 1.000 ns
     - setup +31.2 ps at SS, hold +10.5 ps at FF and +17.9 ps at SS; shift mode +4,484.7 ps setup
     - r44
   * - port budgets
     - ``in_`` 400 ps, ``out_`` 500 ps, ``reg_`` 5.0 ns
     - met; port registers within 38.0 ps of the mean (limit 50 ps), clock slew 31.0 ps (limit 60 ps)
     - r44
   * - power on the workload at TT
     - at most 70.0 mW
     - 60.07 mW
     - r44
   * - static IR drop
     - at most 3% per rail
     - VDD 1.02%, VSS 1.28%
     - r44
   * - SLVT share, hold buffers (project's checks)
     - at most 28%, at most 3,000
     - 8.8% (5,691 of 64,338), 1,714
     - r44
   * - die area, macros, rates, read latency
     - as release 1.3
     - 32,182 um2, nine macros, 500 fragments and 1,000 words in and out per 1,000 cycles, 5 cycles
     - r44
   * - spares (project's check)
     - 1 to 2% of the cell area, 22 um from a logic cell, 14 um from a control register
     - 74 clusters, 1,850 cells, 1.86%; 20.7 um and 12.6 um; a second cluster within 11.9 um of every register-file register
     - r44
   * - coverage; mutants, all and control
     - 90% each; 26 of 30, 14 of 20
     - 99.7% and 99.3%; 27 of 30, 16 of 20
     - r44

Closed in release 1.7: the 1 GHz grade, with every target of the block at 1.000 ns and the port budgets at the same share of the period. Synthesis at the grade's clock closes the 128.1 ps by which release 1.6's layout misses (run r40) without an RTL change. The register file keeps a second spare cluster within 11.9 um of every register, so a fix there after a change like ECO 2 still finds every type within 14.4 um (review item S69). The mutant bar of the copy is met (27 of 30) by the run ``schedule``, which checks when a register access takes effect and when the banks swap after a flush word. The README's targets moved to the back-end chapter.

Open in release 1.7: the memory paths' slack rests on the macros' typical views, derated by 10% at every corner, and the grade's worst paths start at the link register file's read (S68). Hold at the fragment inputs is repaired against -12 ps in the flow's constraints, because the flow and sign-off time those paths from different reference registers (S64). The flush word uses all six cycles of the read latency, so the read path has no cycle to spare (S66). Three drawn mutants survive, two of which change no port in any run of the bench (verification chapter, 1 GHz grade). The grade takes 1,714 hold buffers, 1,084 of them at the port inputs, against 953 in release 1.6. The spare check had counted the link register file as logic, so release 1.5's share is 1.80% of its logic cells, not the 1.75% first given (run r32).

Release 1.7 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.6 (ECO 2)
-------------------

Release 1.6 is release 1.5 with a second ECO, made in the metal layers on its spare cells. ``ID`` (0x000) reads 0x46524502, so its revision (bits 7:0) is 0x02 instead of 0x01. ``STATUS`` bit 24 (``counter_full``) reads 1 while any of the eleven statistics counters stands at 0xFFFFFFFF. Every cell of release 1.5 stays where and as it is, fillers included: ten free spares near the register file take the new logic, and 33 nets change (ECO method, ECO 2). Its base masks and its M8 and M9 are release 1.5's; M1 to M6 and V1 to V5 change. Its sign-off is open on the same mutant bar as releases 1.4 and 1.5.

Release 1.6 is commit 8b20a4c. Its figures come from run r35, the first sign-off of its layout, on the working tree of commit 79da5fa (layout) with the configuration of commit 2c0711c. Run r36 reviewed the plan against release 1.5's layout, and run r37 tried ECO 2's directed counter test as an extra bench of the mutant check. Run r38 wrote the figures into ``runs/signoff.csv`` with ``--record``, and run r39, ``make signoff`` from a clean checkout of commit 8b20a4c, gave them again with every project check passed on all four layouts and the final DEFs d131c45f, 7de47192, 784dca16 and 7730630a. The commits after it change documents only.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of ``signoff/fre_eco2.toml``
     - SIGNOFF PASS
     - SIGNOFF OPEN: 29 checks passed with the record check; mutants open (ECO 1's draw, listed in ``signoff/pending``)
     - r39
   * - frozen against release 1.5's final DEF
     - base layers, pins, pin order, outline, ports, clock tree, M8, M9, V7 and V8 unchanged
     - 0 changes in each
     - r35
   * - cells added, removed, moved, resized; nets routed again
     - 0 each; at most 33 (the ECO method's count)
     - 0 each; 33
     - r35
   * - setup and hold, both modes, every corner
     - slack at least 0
     - setup +47.9 ps at SS, hold +5.5 ps at FF by sign-off, as release 1.5; new paths 345.5 ps setup, 67.0 ps hold by the flow's extraction
     - r35
   * - power on the workload at TT
     - at most 59.5 mW
     - 54.05 mW
     - r35
   * - static IR drop
     - at most 3% per rail
     - VDD 0.93%, VSS 1.08%
     - r35
   * - SLVT share, hold buffers (project's checks)
     - at most 28%, at most 3,000
     - 4.2% (2,513 of 59,922), 953
     - r35
   * - die area, macros, rates, read latency
     - as release 1.3
     - 32,182 um2, nine macros, 500 fragments and 1,000 words in and out per 1,000 cycles, 5 cycles
     - r35
   * - masks that change
     - metal and vias only, not M8, M9, V7 or V8
     - M1 to M6 and V1 to V5, between (54.3, 6.4) and (79.3, 22.0) um; the grid's special nets equal statement for statement
     - r35
   * - spares
     - the ECO's table
     - 10 used (seven of cluster 1, one each of clusters 25, 33 and 50), 1,508 free and tied
     - r35
   * - coverage; mutants, all and control
     - 90% each; 26 of 30, 14 of 20
     - 99.7% and 99.3%; 25 of 30 (open), 16 of 20
     - r35

Closed in release 1.6: ``ID`` tells the releases apart by their revision, and software reads one ``STATUS`` bit to learn that a counter has stopped. The directed counter test now sweeps the read in the filling cycle and the clear in the cycle of a count over all eleven counters, and reads ``STATUS`` bit 24 in each (ECO 2's copy). ``make handoff`` writes release 1.6's views and compares them with release 1.5's (integration chapter, Release 1.6).

Release 1.6 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.5 (spare cells)
-------------------------

Release 1.5, release 1.4's function laid out anew with spare cells, is commit 37d6259, with the figures of runs r32 to r34 and the hand-off views that ``make handoff`` writes from its layout, described in the integration chapter (Release 1.5). Its sign-off is open on the mutant bar of ECO 1's patched copy. At that commit ``make signoff`` still builds releases 1.3 and 1.4 to their final DEFs (d131c45f and 7de47192) and release 1.5 to 784dca16. The commits that follow it up to 298b357 change documents only.

The figures of release 1.5 come from run r32, the sign-off of its release layout on the working tree of commit 97b6c8b. Run r33, ``make signoff`` with ``--record`` from a clean checkout of commit db07796, gave the same figures and wrote them into ``runs/signoff.csv``, and run r34, ``make signoff`` from a clean checkout of commit 37d6259, gave them again and passed the record check. Run r30 signed off its first layout, and run r31 reviewed the spare plan on it. Release 1.5's bench, coverage and mutants are those of ECO 1's patched copy, since its RTL is that copy.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of ``signoff/fre_spares.toml``
     - SIGNOFF PASS
     - SIGNOFF OPEN: 29 checks passed with the record check; mutants open (ECO 1's draw, listed in ``signoff/pending``)
     - r34
   * - frozen against release 1.3's final DEF
     - outline, pins, pin order and ports unchanged
     - 0 changes in each
     - r32
   * - setup and hold, both modes, every corner
     - slack at least 0, hold repaired to 8 ps
     - setup +47.9 ps at SS, hold +5.5 ps at FF by sign-off; +33.3 and +8.3 ps by the flow's own extraction
     - r32
   * - power on the workload at TT
     - at most 59.5 mW
     - 54.05 mW
     - r32
   * - static IR drop
     - at most 3% per rail
     - VDD 0.93%, VSS 1.08%
     - r32
   * - SLVT share, hold buffers (project's checks)
     - at most 28%, at most 3,000
     - 4.2% (2,513 of 59,922), 953
     - r32
   * - die area, macros, rates, read latency
     - as release 1.3
     - 32,182 um2, nine macros, 500 fragments and 1,000 words in and out per 1,000 cycles, 5 cycles
     - r32
   * - spare cells
     - 1 to 2% of the cell area, every type in every cluster
     - 69 clusters, 1,725 cells, 206.2 um2 (1.75% of 11,763 um2)
     - r32
   * - reach of a cluster
     - at most 22 um from any logic cell, 14 um from a control register
     - 19.3 um and 12.6 um (clock gates of control units 12.5 um)
     - r32
   * - spares by type
     - as planned
     - ``INVx2`` 276, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1`` 138 each, ``AND2x2``, ``OR2x2``, ``NAND3x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1``, ``ICGx1`` and ``TIEHIx1`` 69 each, ``TIELOx1`` 138
     - r32
   * - hand-off views
     - read back within 5 ps of flat, compared with release 1.4's
     - within 5 ps; arcs moved by up to 89.5 ps against release 1.4 (integration notes, Release 1.5)
     - ``make spares-handoff``

Run r34, ``make signoff`` from a clean checkout of commit 37d6259, gave SIGNOFF PASS for release 1.3 and SIGNOFF OPEN for the configurations of releases 1.4 and 1.5 with 29 checks passed each, the record check included, and the project's checks passed on all three layouts: the spare check, the scan shift through all 16 chains, the four-state reset check, the directed counter test on the netlists of releases 1.4 and 1.5, the final and floorplan checks and the feed points.

Closed in release 1.5 (spare cells, runs r30 to r32):

- 69 clusters of 25 spare cells (1,725 cells, 206.2 um2, 1.75% of the cell area) placed by a stage of their own from a cover of the placed logic, denser over control logic, with every logic cell within 19.3 um of a cluster and every control register within 12.6 um. Every input is tied to one of two tie-low nets of its cluster, outputs are open, and the spares are held through every later stage. The plan (Spare cells) derives the mix, the area and the reach, and says how a metal change uses each type. Its review worked four fixes through the first layout in metal alone (items S43 to S55, run r31), and the release layout takes its changes: more inverters, a three-input NAND and an ``AO21``, two tie cells a cluster, and the cost of a fix in the plan.
- release 1.3's outline, pins (shape for shape) and pin order are kept, which sign-off's frozen check holds. The first build's pin placer had moved 680 pins for the patched netlist.
- every release 1.3 target holds on the new layout: setup +47.9 ps, hold +5.5 ps, 54.05 mW, IR drop 1.08%, SLVT 4.2%, 953 hold buffers.

.. image:: images/fre_spares_cells.png
   :width: 120

The picture shows release 1.5's 69 spare clusters alone among the macros.

Release 1.5 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.4.1
-------------

Release 1.4.1, release 1.4's layout with the directed counter test, is also commit 37d6259, with the test of run r29, the sign-off of run r34 and the hand-off views that ``make handoff`` writes from release 1.4's layout, described in the integration chapter (Release 1.4). Its sign-off is open on the mutant bar of ECO 1's patched copy.

Closed in release 1.4.1 (run r29): a directed test of the saturating counters, added to the patched copy by the ECO's patch, presets a counter near the top by force and release of its register and then works only at the ports. It passes on the patched RTL and on the final netlists of releases 1.4 and 1.5, and fails on release 1.3's RTL and netlist and on the surviving mutant. The 2.4 ps change of the ``scan_in[3]`` and ``scan_in[5]`` arcs between releases 1.3 and 1.4 is traced to coupling from counter nets routed again on the adjacent tracks. Release 1.4's layout is unchanged (final DEF 7de47192).

Release 1.4.1 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.4 (ECO 1)
-------------------

Release 1.4, release 1.3 with ECO 1 (saturating statistics counters), is commit 17704d7 with the figures of runs r25, r27 and r28, and its sign-off is open on the mutant bar of ECO 1's patched copy.

The figures of release 1.4 come from run r27, a ``make signoff`` with ``--record`` from a clean checkout of commit 869a264 (the ECO's configuration at commit 0964af0) that signed off both configurations and wrote ``runs/signoff.csv``, and run r28, a ``make signoff`` from a clean checkout of commit 17704d7 that gave the same figures and passed the record check of both. Run r25, the first sign-off of the ECO's layout, gave them too. The mutant attempts are those of run r26. Release 1.3's figures hold for release 1.4's layout as these runs measured it.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - sign-off of the ECO's configuration
     - SIGNOFF PASS, with the frozen check and the ECO's goals
     - SIGNOFF OPEN: 29 checks passed with the record check, mutants open (listed in ``signoff/pending``)
     - r28
   * - frozen against release 1.3's final DEF
     - pins, pin order, outline, placement, clock tree and ports unchanged
     - 0 changes in each
     - r25
   * - cells added
     - at most 300
     - 121 (99 ``OR4x1``, 11 ``OR5x1``, 11 ``AND2x2``), none moved, resized or removed
     - r25
   * - nets routed again
     - at most 2,000
     - 514
     - r25
   * - power on the workload at TT
     - at most 59.5 mW
     - 54.26 mW (release 1.3: 54.26)
     - r25
   * - setup and hold, both modes, every corner
     - slack at least 0, hold repaired to 8 ps
     - setup +47.8 ps at SS, hold +7.7 ps at FF by sign-off (release 1.3: +48.7 and +7.7), +45.8 and +8.3 ps by the flow's own extraction
     - r25
   * - worst paths through the new cells
     - listed
     - setup +523 ps at SS, hold +108 ps at FF (flow's report)
     - r25
   * - property proof of the counters
     - passes on the patched RTL, fails on release 1.3's
     - 57 of 57 proved in 11 s, release 1.3 fails ``saturate`` at step 3
     - r25, CI
   * - locked testbench on the patched copy
     - every run passes on RTL and both netlists
     - 15 of 15 bench items, 22 of 22 gate-level runs
     - r25
   * - coverage and mutants of the patched copy
     - 90% of lines and branches, 85% and 70% of mutants
     - 99.7% and 99.3%, mutants 25 of 30 (open) and 16 of 20; the directed test catches the survivor in the new logic on the RTL but cannot be built in the mutant check
     - r25, r26, r29
   * - hand-off views
     - read back within 5 ps of flat, compared with release 1.3's
     - within 5 ps, and within 2.4 ps of release 1.3's arcs (coupling from counter nets routed again beside the inputs of ``scan_in[3]`` and ``scan_in[5]``), clock latency unchanged
     - ``make eco1-handoff``, r29
   * - directed test of the counters at the ports (release 1.4.1)
     - passes where the counters saturate, fails where they wrap
     - passes on the patched RTL and on the final netlists of releases 1.4 and 1.5; fails on release 1.3's RTL and netlist and on the surviving mutant
     - r29, ``make signoff``

Closed in release 1.4 (ECO 1, runs r25 to r28):

- the counters stop at 0xFFFFFFFF. The patch gates each counter's clock for a count once all its bits are set, and leaves the clear and the register's next state as they were. The property proof passes 57 of 57 on the patched RTL and fails on release 1.3's. The design review of the change (items S31 to S42) found no functional fault and asked for four document corrections and a four-state check of the counters after reset, which the ECO's patch adds to the copy's four-state bench.
- the layout edit adds 121 cells in free sites beside the counters with every other cell held, routes 514 nets again, keeps the pins, outline, placement and clock tree of release 1.3, and leaves timing and power as they were (setup +47.8 ps, hold +7.7 ps, 54.26 mW).

Release 1.4 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.3
-----------

Release 1.3, the power and area recovery, is commit e49610e with the figures of runs r23 and r24 and the hand-off views that ``make handoff`` writes from its layout, described in the integration chapter. Its RTL and scripts are unchanged at commit 17704d7, which still builds its layout (the same final DEF).

The figures come from run r23, a ``make signoff`` from a clean checkout of commit 7ee8957 (RTL of commit 8238ac8), which gave SIGNOFF PASS with 28 checks passed, the power goal of 59.5 mW included, and wrote the figures into ``runs/signoff.csv``. Run r24, from a clean checkout of commit e49610e, gave the same figures and passed the record check, 29 checks in all. Run r22 on the flow before the memory clock buffers were chosen by timing gave nearly the same figures. The runs table lists every run.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
     - run
   * - core clock at SS with 5% OCV, setup
     - 1.176 ns, slack at least 0
     - +48.7 ps
     - r23
   * - hold at SS and FF
     - slack at least 0
     - +7.7 ps
     - r23
   * - register clock, scan shift
     - 10 ns
     - met (setup and hold in both modes)
     - r23
   * - port budgets (``in_`` 470 ps, ``out_`` 588 ps, ``reg_`` 5.0 ns)
     - as stated, from the mean clock arrival
     - met
     - r23
   * - outline
     - 4:1 strip, 52% starting utilization, fixed at RTL freeze
     - core 88.34 by 353.43 um, die 90.50 by 355.59 um (32,182 um2, at most 32,183), fixed at 52%; the present RTL fills 56.4% at synthesis and 64.8% once routed
     - r23
   * - layers
     - signals M1 to M7, power M8 and M9
     - as required
     - r23
   * - SLVT share
     - at most 28% of cells
     - 5.9% (3,470 of 59,121)
     - r23
   * - static IR drop
     - at most 3% per rail
     - VDD 0.93%, VSS 1.01%, with bumps at 20 um
     - r23
   * - SRAM macros
     - at most ten, no withdrawn macro
     - nine, no ``fakeram7_256x256`` in netlist or GDS
     - r23
   * - fragment rate
     - 500 per 1,000 cycles
     - 500 (worst of the phases of one-, two- and mixed one- and three-word fragments)
     - r23, bench ``workload``
   * - words in and out
     - 1,000 per 1,000 cycles each
     - 1,000 and 1,000 in every phase of two words or more (in order, interleaved, reversed, random order) and with one-word fragments between three-word ones
     - r23, bench ``workload``
   * - read latency
     - at most 6 cycles
     - 5
     - r23, bench ``workload``
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 16 of 20
     - r23
   * - coverage
     - 90% of lines and branches
     - 99.7% and 99.3%
     - r23
   * - power on the workload at TT
     - at most 59.5 mW (goal of release 1.3, 5% under release 1.2)
     - 54.26 mW (62.72 in release 1.2)
     - r23, r21
   * - hold buffers in the final layout
     - at most 3,000 (the project's own check)
     - 1,382 (5,767 in release 1.2)
     - r23, r21
   * - cells after synthesis
     - not above 50,333 (release 1.2)
     - 50,168
     - r23
   * - mean ``clk`` insertion at SS, from an ideal edge at the pin
     - not above 336.3 ps (release 1.2)
     - 311.5 ps, sigma 9.9 ps
     - r23, r21

``make signoff`` passed the project's own checks (the scan shift through all 16 chains, the four-state reset check, the feed-point check and ``check-final`` with 1,382 hold buffers against the bar of 3,000) on the layout that sign-off judged. The testbench and its cases are locked since release 1.2 and were not changed.

Closed in release 1.3, the first power and area recovery (runs r21 to r23):

- power on the workload from 62.72 to 54.26 mW at TT. The largest share that the design could change was the macros' clock pins (22.87 mW), whose views charge every clock edge. Each memory clock is now gated by the memory's own enable, in the RTL (review items S26 to S30).
- hold buffers from 5,767 to 1,382. 4,247 of them sat at scan inputs, most between words of the writer queue, because chains stitched by placement rows ran between flops whose clocks part high in the tree, where the derates of both branches stand. The chains are now stitched again along the built tree. The input port's two gates are clocked about 30 ps ahead of the mean, which cut the buffers at the port inputs from 1,402 to 1,188 (835 in run r22, whose routing differed).
- ``clk`` insertion at SS from 336.3 to 311.5 ps. Each clock gate moves to the centroid of its registers before the tree is built, and the tree aims at 45 ps of slew at SS instead of 30. Clock tree buffers fell from 2,513 to 2,132 in the final layout, and their power from 5.25 to 4.58 mW. Deeper trunks (eight taps), larger sink clusters and larger tree buffers were tried and were worse.

Release 1.3 keeps the five faults that release 1.9.1 mends (Release 1.9.1): a new datagram lost behind a drop in its full set, the input stopped for good with both reclaims disabled and every context open, the input stopped by a fragment of more than 512 words, ten cycles of input a pressure reclaim for a context, and 996 to 999 words in per 1,000 cycles in random order.

Release 1.2
-----------

Release 1.2 is commit 3683177 with the figures of runs r19 and r20 and the hand-off views that ``make handoff`` writes from its layout (GDS, abstract LEF, routed netlist with scan, a Liberty view and SPEF for each corner, the SDC of both modes and the scan order), described in the integration chapter as they stood then. Run r20 gave SIGNOFF PASS.

Release 1.2's SLVT share was taken on 63,381 cells, the count of the layout that a second ECO round made after sign-off (run r19 records it). The layout that it signed off held 2,614 SLVT cells of 63,265.

Closed in release 1.2: the rate goals for words in and out, which stood at 995 and 994 against 1,000 in random order. The reader now always keeps the bank that it names, and the writer waits in a word queue of 20 words instead of 12, so the phase ``shuffled`` moves 1,000 words in and 1,000 out, and 20 other random orders 1,000 in and 998 to 1,000 out. The review of that schedule (items S23 to S25) found that one-word fragments between three-word fragments fell into one bank. A one-word fragment now keeps its planned bank, and the new phase ``one_and_three_words`` moves 1,000 words in and out (877 and 871 on release 1.1).

Release 1.1
-----------

Release 1.1 was commit 58b488c with the figures of runs r17 and r18, not signed off because the rate goals missed in random order.

Closed in release 1.1: the descriptor wait for the lookup's two-cycle slot after fragments of odd length (a holding register), an inner fill's wait for its successor (the successor follows the verdict, except for a fill that meets only its successor), and the random runs' dependence on their own seeds (a doubtful case of the reference model). The design review of these changes is items S16 to S22. Hold is repaired to 8 ps, which leaves flat timing at the chip level a few ps.

Release 1.0
-----------

Release 1.0 was commit c279f8a with the figures of run r15, which gave SIGNOFF OPEN on the rate goals for words in and out in random order (941 and 943 against 1,000).

RTL was frozen at commit 4954e5a with the outline given under release 1.3, and later RTL changes each name the run or review item that required them. The outline is held as fixed figures in the flow settings.

Closed in release 1.0, since the first sign-off (run r06): the static drop (VSS 3.06% to 1.22%, by feeding the rails under the M8 ties at every strap, run r09), the hold buffers (8,405 to 2,851, by clocking the memories ahead of the flops that write them, runs r07 and r08), routing congestion (first global routes from 59,992 to 6,267 tracks of overflow, by one bank in each page-buffer column, runs r10 and r11), reverse-order datagrams (857 to 1,000 words per 1,000 cycles, review item S5), the input during a long readout (178 to 500 fragments per 1,000 cycles, S4), the stitched netlist's equivalence in CI (now proved in two jobs), review items S8 to S15, and coverage and mutants, which run in full again. The reviews are kept in the design review.

Open items
----------

Releases 1.3, 1.4.2, 1.5.1, 1.6.1, 1.7, 1.8 and 1.9.1 are signed off (SIGNOFF PASS in run r52), and release 1.9 was (run r51). ``signoff/pending`` holds one row of the project's own: the derivative's rates where a run of one-word pages of one parity is read beside full-rate input, 669 words out and 950 in per 1,000 cycles at worst over a readout in the run ``link_worst``, with the attempts made and the cause. Releases 1.3 to 1.9 keep the five faults that release 1.9.1 mends (Release 1.9.1). Releases 1.4, 1.4.1, 1.5 and 1.6 as first released gave SIGNOFF OPEN on the mutant bar of their copies' benches, 25 of 30 against 26, with every other check passed. Their layouts are those of releases 1.4.2, 1.5.1 and 1.6.1, which add the run ``schedule`` to those benches and meet the bar (27 of 30).

Open in releases 1.4 to 1.5.1: the directed counter test runs only as a check of the project, on the RTL in CI and on the netlists in ``make signoff``. Its read sweep covers ``FRAGMENTS`` only, its clear sweep the size counter only and its clear by write three counters, and two drops never meet in the shared incrementer, because the context engine reports one a cycle. A fix in metal pays 38 to 48 ps for each spare gate, and the context engine's drop cause has 57 to 79 ps of slack, so a fix there can take at most one gate in series (S48). Two thirds of the control registers that the spare cover weighs are storage arrays, so some clusters sit over arrays (S54). Release 1.5's views differ from release 1.4's by up to 89.5 ps, so the chip must time the block again.

Open in releases 1.6 and 1.6.1: the directed counter test's netlist run has no cell timing, so it shows bit 24's timing only to the clk cycle, and ECO 1's RTL and release 1.5's netlist stop at its ``ID`` check before its ``STATUS`` checks. ECO 2 took every ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``NAND3x1`` and ``OAI21x1`` of cluster 1, so a register of the register file is now up to 28.2 um from a free ``NAND3x1`` and 18.2 um from a free ``AND2x2``, and 269 control registers lie more than 14 um from a free ``NAND3x1`` (S56): the plan's bounds hold for release 1.5's spares, and release 1.6's table of spares gives what is left. The two inverters that drove read data bits 1 and 24 stay on their inputs and drive nothing (S60). Sign-off's frozen check can hold only M8 and M9 of the grid's layers; the project's grid comparison holds the rest.

Known weaknesses
----------------

Known weaknesses that no check fails: in the bench of every release a ``beside`` register access that waits for the access before it can resume in the time step of a ``clk`` edge, so that the next fragment's first word is missed and the fragment is taken as stray words, which a probe outside the bench met once (run r52). No run of the bench meets it, since the run would then fail on the lost fragment, but nothing in the bench rules it out. Also the request that meets a fragment reaching the context engine after its datagram completed, a new datagram's fragment that meets a full set in which one datagram is storing its last fragment, a register write repeated at a register reset and a cut-off datagram's missing ``out_last`` are not checked by the bench (the verification chapter lists them), and eight drawn mutants survive, each explained there. No run reaches the same-cycle case of review item S16 or the engine's state that holds a late successor for a second cycle (S17). A writer that waits for the bank that the reader keeps has no fixed bound on its wait, a parking place can stay taken while the reader alternates (S24), which in releases 1.3 to 1.9 costs random-order traffic up to four words in 2,000 cycles and in release 1.9.1, with four places, none in the bench, and with two-word fragments a queue that stays above about 15 words fills the lookup's in-flight table and slows the input (S25). No run of the bench reaches the last case. With the memory clocks gated, an idle cycle gives the macro models no edge, so their output holds the last word read and the bench can no longer show a use of stale read data (S29). The memories come 31 to 93 ps ahead of the flops that write them, around the plan's 60 ps, because the levels of a branch lie 20 to 40 ps apart (S27). The port inputs still take 1,188 of the 1,382 hold buffers. The bound of the Interface chapter on when a read sees a fragment's check (Context engine, Timing of a check) adds every wait as if none overlapped, so it lies far above the 29 cycles beyond the counted ones that the bench's runs and the random traffic and bursts probed outside it gave (run r53). With words leaving in every cycle it gives no figure, since each word sent adds three cycles. The return of a dropped datagram's pages at most 64 cycles after the drop is not derived, and since it waits for the fragments of the datagram in flight, the same waits can delay it.
