ECO 2 mutant bar
================

Run r35's mutant check drew the same 30 mutants as ECO 1's (runs r25 and r26) and left the same
five survivors, 25 of 30 against the bar of 26. The one in the counter logic, bit 25 of
``fragment_count`` stuck at 0 in its full test, now also keeps ``STATUS`` bit 24 at 0 when
``FRAGMENTS`` fills, which is still only at 0xFFFFFFFF.

ECO 2's directed counter test reads ``STATUS`` bit 24 at every counter's fill and fails on a
``counter_full`` without the overlap counter, so run r37 named it as an extra bench of a private
configuration (ECO 2's, with ``[[extra_bench]] top = "fre_saturation_tb"``) and ran the mutant check
alone on the working tree of commit eeec868::

  ERROR mutants      0 of 1 items passed, 63 s
        error run: the bench does not build: %Error: build/eco2/src/tb/fre_saturation_tb.sv:204:15:
        Can't find definition of 'u_regs' in dotted scope/variable: 'dut.u_regs'

The check simulates a flattened netlist of the RTL in which registers keep no names, so the test's
preload, a force and release of the counter's register, cannot be built there, as for ECO 1's test
in run r29. With the three attempts of run r26 (more seeds, a start with the counters full,
counting at the ports), these are the recorded attempts for the bar, and ``fre_eco2:mutants:all``
stands in ``signoff/pending``.
