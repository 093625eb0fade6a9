Review of ECO 2's plan
======================

Run r36 was the review of ECO 2's plan (the ECO method, ECO 2) against release 1.5's layout, made
apart from the plan from the requirements, the interface chapter, the RTL patch, the plan and
release 1.5's netlist, DEF and routed database. It proved with a netlist reader, the kit's Liberty
functions and binary decision diagrams that each of the eleven "not full" nets is the OR of its
counter's 32 ``QN`` outputs, that ``_043203_`` and ``_043188_`` are exactly "word not 0" and "word
not 6" over ``access_address[11:2]``, that the three gates give the required read data, and that
every read data ``D`` function of release 1.6's final netlist equals release 1.5's with that change.
It timed release 1.5's database with the flow's extraction (4 threads) and reproduced the plan's
arrivals (806.3, 820.9, 1,074.1, 1,021.3 and 1,041.8 ps), and read the layout of run r35 to confirm.

It found no high or medium fault and six low ones, S56 to S61 in the design review: the spares left
near the register file (a control register up to 28.2 um from a free ``NAND3x1``), what the frozen
check holds (taken: ``clock_tree``, a goal of 33 nets, a grid comparison), no simulation of bit 24
at 1 (taken: the directed test), no hand-off of release 1.6 (taken), the two inverters left on the
read data (no change), and statements of the plan (corrected). Not run in the review: sign-off, the
decks, equivalence, the simulations, a trial edit, power and the typical corner.
