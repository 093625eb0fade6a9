ECO 1 mutant bar
================

The mutant check of run r25 caught 25 of 30 mutants drawn over all modules (83.3%, against 85%) and
16 of 20 in control logic (80%, against 70%). Release 1.3 caught 26 of 30 with the same testbench.
The draw follows each expression's own text, and the patch's new expressions took one place of the
draw. The mutant drawn there is in the new logic::

  survivor 9 (all): fre_regs.sv:263: u_regs.fragment_count[25] stuck at 0 in '&fragment_count',
  in the logic of u_regs.fragment_full

It changes the block only when ``FRAGMENTS`` stands at 0xFFFFFFFF. The four other survivors are
those of release 1.3 (the link table read in idle cycles, the register bridge repeating an access
until its acknowledge, the writer's bank decision when neither side names a bank, and the reset value
of the registered LRU victim), each explained in the verification chapter as not visible at the
ports. Three attempts were made to reach the bar without changing the design or the draw.

1. More runs of the locked testbench. A private configuration added the testbench again as an extra
   bench with six other seeds (``random_1``, ``random_2``, ``directed``, ``resets``, ``contexts``,
   and ``sweep`` from another random start), which vary the idles, stalls and start states. Sign-off's
   mutant check on it gave the same five survivors, 25 of 30.
2. A start with the counters full. Verilator's start with every register at one would put every
   counter at 0xFFFFFFFF without counting. A bench that holds ``rst_n`` high, resets only the
   register bridge and reads ``FRAGMENTS`` and ``DROPS`` read 0 from both on the patched RTL,
   because the core reset synchronizer also starts at one and clears every counter at the first
   clock edge. No port reaches a counter's value in any other way.
3. Counting at the ports. The testbench simulates about 19 us of ``clk`` a second (16,000 cycles),
   and the block counts at most one fragment every two cycles, so ``FRAGMENTS`` reaches 0xFFFFFFFF
   after 8.6e9 cycles, about 150 hours of one run, against the 40 s that sign-off allows all runs.

The item stays open in ``signoff/pending`` with these figures. The new logic is proved by ``make
proof`` and compared with the layout by sign-off's equivalence, and the design review's own
simulation of the changed netlist, which forced the counters' register inputs, showed every counter
stopping at 0xFFFFFFFF where release 1.3's netlist wrapped.
