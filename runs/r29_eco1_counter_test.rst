ECO 1 counter test and traced arcs
==================================

Release 1.4 was signed off with the ECO's mutant bar open (25 of 30 against 26, run r28), and no
project test read 0xFFFFFFFF at the register port. Run r29 added a directed test of the saturating
counters, tried it in sign-off's mutant check, and traced the two scan-input arcs that moved between
the views of releases 1.3 and 1.4. The layouts were not changed: the final DEFs rebuilt to
d131c45f (release 1.3) and 7de47192 (release 1.4).

Directed test
-------------

The test (``tb/fre_saturation_tb.sv`` in the patched copy, added by the ECO's patch) presets one
counter at a time to 0xFFFFFFFD by a force and release of its register, and then works only at the
ports: fragments and drops at the input, reads, writes and resets at the register port. On RTL the
preload forces ``u_regs.g_drop[i].count``, ``fragment_count`` and ``datagram_count``. On a netlist
it sets the state of the 352 counter flops, each the complement of its bit since the scan flops have
only ``QN``. ``make eco1-saturation`` runs it on the patched RTL and ``make eco1-saturation-netlist``
on the ECO's final netlist with the kit's cell models and no cell timing.

.. list-table::
   :header-rows: 1

   * - design
     - result
     - time
   * - patched RTL
     - pass
     - 1 s
   * - release 1.4's final netlist
     - pass
     - 137 to 161 s
   * - release 1.3's RTL
     - fails: ``FRAGMENTS read 0x00000001 after two more counts at 0xffffffff``
     - under 1 s
   * - patched RTL with the surviving mutant (bit 25 of ``fragment_count`` at 0 in its full test)
     - fails, same check
     - under 1 s
   * - release 1.3's final netlist
     - fails, same check
     - about 150 s

On both passing designs every counter reads 0xFFFFFFFD, 0xFFFFFFFE and 0xFFFFFFFF after one and two
counts, and 0xFFFFFFFF after two more. The nine drop causes are made at the ports with register
set-ups where a cause needs them (a quota limit of 0, a cap of 0, a tick of 256 cycles with a timeout
of two ticks, a filled page pool, a watermark of 511, a full set). A core reset clears all eleven
full counters, and the first read starts in the first ``reg_clk`` cycle after the reset ends. A
write clears a full counter, and one more count then reads 1. Register accesses are swept against a
count over 18 ``clk`` offsets: a read of ``FRAGMENTS`` in the cycle that fills it returns
0xFFFFFFFE or 0xFFFFFFFF and loses no count, a clear in the cycle of a size drop at 0xFFFFFFFF
returns 0 or 1, and a size drop at 0xFFFFFFFF next to an overlap drop below it and a clear of holes
gives 0xFFFFFFFF, 0xFFFFFFFD and 0.

The context engine reports at most one drop a cycle, so two drops never reach the shared incrementer
in one cycle. The three-way case uses back-to-back fragments, whose drops land two cycles apart, and
the sweep moves the clear across both. The read sweep runs on ``FRAGMENTS`` only, the clear sweep on
the size counter only, and the clear by write on three counters. These cases stay unchecked on the
other counters.

Mutant check
------------

Sign-off's mutant check builds each bench against a flattened netlist of the RTL in which only kit
cells and macros keep their names. A private configuration that named the test as an extra bench of
the ECO's copy passed the coverage check (the test builds on the hierarchical RTL there) and stopped
in the mutant check::

  PASS  coverage     3 of 3 items passed, 83 s
  ERROR mutants      0 of 1 items passed, 97 s
        error run: the bench does not build: %Error: build/eco1/src/tb/fre_saturation_tb.sv:192:15:
        Can't find definition of 'u_regs' in dotted scope/variable: 'dut.u_regs'

Its build log lists the known scopes under ``dut``: the clock gate cells and the macros. No other
preload reaches a counter there, since a start with every register at one is cleared by the core
reset synchronizer (run r26). The test is therefore a check of the project, run by ``make signoff``
on the netlists of releases 1.4 and 1.5 and by CI on the RTL, and ``signoff/fre_eco1.toml`` names no
extra bench. The bar stays at 25 of 30, before and after, and the row in ``signoff/pending`` now
says what was seen.

Scan-input arcs
---------------

The views of release 1.4 differ from release 1.3's by up to 2.4 ps on the arcs of ``scan_in[3]``
and ``scan_in[5]``. Each port drives an input buffer at the south edge, whose output nets
(``net5964`` and ``net5966``) run north on M5 at x 75.95 and 74.70 um through the ECO's area. Their
own wires, resistance and cells are the same in both layouts, and neither net is among the 514 that
sign-off counts as rerouted. Four counter-bit nets that gained a pin on a new ``OR4x1`` were
rerouted on the adjacent track beside them, which added coupling capacitance:

.. list-table::
   :header-rows: 1

   * - net
     - wire capacitance, release 1.3 to 1.4
     - setup arc at SS, FF
   * - ``net5964`` (``scan_in[3]``)
     - 6.960 to 7.447 fF
     - +2.45 ps, +1.26 ps
   * - ``net5966`` (``scan_in[5]``)
     - 10.120 to 10.551 fF
     - +1.39 ps, +0.68 ps

The neighbours are ``g_drop[8].count[26]`` (2.35 um beside ``net5964``, +0.25 fF),
``g_drop[5].count[24]`` (1.10 um, +0.12 fF), ``fragment_count[18]`` (0.85 um on M3, +0.12 fF) and
``g_drop[1].count[17]`` (4.42 um beside ``net5966``, +0.46 fF). Every cell on both paths kept its
place and master, and the capture clock arrival is the same. With release 1.4's parasitics and only
these two nets put back to release 1.3's, every arc returned to release 1.3's value within 0.01 ps
at all three corners. The timer takes coupling as capacitance to ground, so any delay from the
neighbours switching at the same time was not analysed, and four short runs beside ``net5964`` with
no coupling entry in the parasitics were not traced further.
