1 GHz grade, review of the plan
===============================

Run r43 reviewed the plan's 1 GHz grade section apart from it, with the timing study of run r40,
the sign-off reports of runs r41 and r42, and timing sessions of the review's own on layouts x1 and
x2 with sign-off's parasitics and extraction rules (the review's extraction gave x1's +24.2 ps and
+5.1 ps exactly). It stopped at five serious faults, S62 to S66, and listed S67 to S71 as low
(design review chapter).

The two high faults had already shown in sign-off. S62, the port skew limit of 5% of the period,
was predicted from x3's clock arrivals before run r42's clock check read the same 51.4 ps. S63, the
bench at 1.176 ns, is run r41's power failure. The medium faults are hold at the fragment input,
which moved by 3 to 11 ps between the flow and sign-off (S64), the memory clock advance, which gave
the link reads 4 ps where the plan said 20 ps (S65), and the read path's spare cycle, which the
flush word already uses (S66).

What followed: the input port's gates went back to 50 ps ahead, the fragment inputs are repaired
against -12 ps in the flow, setup is repaired to 15 ps, and the plan states the limit, the measured
advances, the flush word and the estimates (run r42, layouts x4 and x5). A flow check of port skew
was not written, since sign-off's clock check holds it.

Not reviewed: a simulation of the review's own, a metal fix on the grade's spares, current density,
and DRC beyond sign-off's windows.
