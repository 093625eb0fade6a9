Release sign-off of release 1.9
===============================

Run r51 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 57257e3, placed
beside the working copy so that the lock check applies, with ``build/`` on an empty folder. It built
all seven layouts from the sources, ran the sign-off command on each configuration and the project's
checks on each layout, and wrote the memory derivative's rows into ``runs/signoff.csv``. A first
start at commit 409e013 was stopped after its first synthesis, when the floorplan check was found to
pass release 1.8's layout held to the derivative's settings (record r50).

::

  SIGNOFF PASS fre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fre_eco1: 29 passed; ...
  SIGNOFF PASS fre_spares: 29 passed; ...
  SIGNOFF PASS fre_eco2: 29 passed; ...
  SIGNOFF PASS fre_1ghz: 29 passed; ...
  SIGNOFF PASS fre_tile: 29 passed; ...
  SIGNOFF PASS fre_tile_sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF
     - as released
   * - release 1.3
     - d131c45f
     - yes
   * - release 1.4
     - 7de47192
     - yes
   * - release 1.5
     - 784dca16
     - yes
   * - release 1.6
     - 7730630a
     - yes
   * - release 1.7
     - 7a37af4b
     - yes
   * - release 1.8
     - 4d14a0f9
     - yes
   * - release 1.9
     - 105ab848
     - first release, the same DEF as the working copy's build at commit e086f54

The derivative's sign-off figures::

  PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes each)
  port_skew/func/SS/clk: 0.032247 ns (at most 0.0588), u_in_port.head[156]$_DFF_P_/CLK at 0.3717,
    mean 0.404; 0 of 1019 port registers over
  drop/VDD: 0.77014 % (at most 3); drop/VSS: 0.79329 % (at most 3)
  mutants: 28 of 30 caught, 16 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8 (run r49)
     - release 1.9 (run r51)
   * - setup at SS, hold at FF
     - +38.2 ps, +8.0 ps
     - +34.0 ps, +5.4 ps
   * - port registers from the mean at SS, TT, FF
     - 55.7, 37.4, 26.8 ps
     - 32.2, 25.1, 22.0 ps
   * - mean clock arrival at SS, clock slew
     - 406.8 ps, 30.5 ps
     - 404.0 ps, 29.5 ps
   * - power at TT, IR drop VDD and VSS
     - 54.12 mW, 0.85% and 0.78%
     - 56.71 mW, 0.77% and 0.79%
   * - SLVT, hold buffers (at the port inputs)
     - 4.4%, 2,470 (2,278)
     - 6.5%, 1,735 (1,428)
   * - mutants, coverage
     - 27 of 30 and 16 of 20, 99.7% and 99.3%
     - 28 of 30 and 16 of 20, 99.7% and 99.4%
   * - cells synthesized, in the layout
     - 50,428, 60,577
     - 55,665, 67,002

The derivative's mutant survivors are ECO 2's copy's, less the one in the link table's read enable,
which the derivative's page manager no longer has: ``FRAGMENTS`` bit 25 in its full test and a
reset value of ``victim_ctx`` in the whole draw, and four in the control draw (the lookup's drain
match, an LRU row's gate, a timeout stamp's gate and a pending report of the context engine).

The make ran from 20:02 to 23:56 and exited 0. The project's checks passed on all seven layouts:
the final, floorplan and spare checks, the scan shift through 16 chains each, the four-state reset
checks, the directed counter tests on the netlists (556 s on the derivative's), the grid and mask
comparisons of release 1.6, the counter and read proofs with their expected failures, the run
``schedule``'s bad inputs and every floorplan bad input. For the derivative, the withdrawn-macro
checks passed on its netlists and GDS and failed on release 1.8's final netlist, the floorplan check
failed on its three bad inputs (``u_link_odd.u_macro is FN, not N as planned``; ``u_link_even.u_macro
is at 85.428, 82.644 um, not the planned 74.844, 82.620``; ``expected one macro for u_link_even, found
0`` on release 1.8's layout), the port traces gave the comparison of the verification chapter with
its two bad inputs, and ``link_worst`` passed and failed on its mutant::

  link_worst_walk_below_drains: failed as it must (... rates under their goals: readout alternate_pages
  783 words out under 1000)

Nothing failed or went unchecked in the run. CI (``.ci/run`` on a clean clone of commit 409e013 with
an empty HOME) passed in 909 s beside the run's first start. The derivative's miss of the rates
where one-word pages of one parity are read beside full-rate input is the project's own row of
``signoff/pending``; the run ``link_worst`` measures it (802 words out and 950 in per 1,000 cycles in
its worst part) and has no bar there.
