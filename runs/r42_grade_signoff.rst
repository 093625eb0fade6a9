1 GHz grade, full sign-off and port skew
========================================

Run r42 signed off the grade's layout x3 in full (commit cbef308 with the tests of commit bd628ee in
the copy, final DEF 71375a12), then laid out two more variants against its one failure and timed
them with sign-off's slack and clock checks (``--only slack,clocks``).

On x3, 28 checks passed, the goals among them, and the clock check failed on port skew::

  PASS  slack        36 of 36 items passed, 343 s
  PASS  power        4 of 4 items passed, 1160 s
  PASS  ir           2 of 2 items passed, 1295 s
  PASS  mutants      2 of 2 items passed, 1444 s
  FAIL  clocks       15 of 16 items passed, 1503 s
  SIGNOFF FAIL fre_1ghz (not signed off): 28 passed; failed: clocks, record

x3 clocked the input port's two gates 70 ps ahead of the mean. The gates fell 19 ps short, and the
skid registers came 51.4 ps ahead of the mean at SS (``u_in_port.skid[171]`` at 295.5 ps against a
mean of 347.0 ps), over the 5% of the period that sign-off allows on ASAP7, which is 50 ps at
1.000 ns. Its figures otherwise: setup +44.0 ps at SS, hold +8.8 ps at FF, 59.88 mW on the workload,
IR drop 1.27%, mutants 27 of 30 and 16 of 20, coverage 99.7% and 99.3%, read latency 5 cycles. The
record check failed because ``runs/signoff.csv`` had no row for the grade yet.

With the gates back at 50 ps, hold at the fragment inputs needs repair instead of clock lead, so the
flow's constraints give those inputs a minimum input delay of -12 ps (review item S64):

.. list-table::
   :header-rows: 1

   * - layout
     - change from x3
     - setup at SS (ps)
     - hold at FF (ps)
     - skid registers ahead of the mean at SS
     - hold buffers
   * - x3
     - none
     - +44.0
     - +8.8
     - 51.4 ps (fails)
     - 1,504
   * - x4
     - gates 50 ps ahead, fragment inputs repaired against -12 ps
     - +16.4
     - +10.5
     - 35.9 ps
     - not counted
   * - x5
     - x4 with setup repaired to 15 ps
     - +31.2
     - +10.5
     - 38.0 ps
     - 1,714 (1,084 at the port inputs), 8.8% SLVT

x4's worst path was the reader's queue walk into the writer's link fields, as in x2, which repair
had left at zero slack by the flow's reading. x5 is the release layout (final DEF 7a37af4b at commit
e2e35c8). Its clock checks were stopped for the release run, which signs it off in full (run r44).
The skid registers' lead above comes from sign-off's clock arrivals at SS in each layout's slack run, taken apart from any check.
