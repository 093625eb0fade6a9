Verification
============

The block is verified at its ports against a reference model written from the Interface chapter. A Python model (``model/fre_model.py``) applies fragments in the order in which their descriptors reach the block. A case generator (``model/gen_cases.py``) builds the traffic of each run, follows it with the model and writes the stimulus and the expected results into a case file under ``tests/cases``. The testbench (top ``fre_tb``) reads the case file, drives the ports, and checks every output word, every register read and the protocol rules below. The case files are generated and must not be edited. They are rebuilt with ``python3 model/gen_cases.py`` from the project root.

Reference model
---------------

The model keeps the open datagrams with their holes, the page charges of the pool, of each class and of each datagram, the drop counters, ``FRAGMENTS``, ``DATAGRAMS`` and the registers. For a complete datagram it produces the output words, with the header rewritten as the section Reassembled output states. The IPv4 checksum is updated as Computation of the Internet Checksum via Incremental Update gives it (section 3, equation 3). The generator starts every IPv4 header with a valid checksum, so a correct rewrite leaves it valid.

The model is untimed. It cannot tell when a datagram has been read out, when a timeout expires or when the pressure reclaim runs. It therefore releases the charges of sent and reclaimed datagrams only at a drain, a point at which the testbench has waited for the output to empty. A datagram that a fragment dropped is released at a drain too, or earlier once the case has surely passed the release bound of the section Datagram checks. For that the generator dates every descriptor with the fewest cycles that the testbench can take to reach it (the words and idle cycles before it), and the model keeps the date of each drop. Until its release a charge counts toward a highest count of free pages and class charges but not toward the lowest. When a pool, quota, pressure or context outcome differs between the two, the model raises ``Ambiguous`` and the generator inserts a drain. Timeouts enter the model only through ``expire()``, after a wait that outlasts every timeout, and pressure reclaims only through ``pressure_reclaim()`` in a quiet block. A datagram that will time out at an unknown time is marked doomed and counts as possibly open for its set and possibly charged for the pool.

Two further timing rules are kept by the generator rather than the model. A fragment of a key whose datagram was just dropped might still meet the drop in flight, so the generator waits for the release bound after every drop, which also returns the drop's charges. A key whose datagram has just completed is not used again for 16 fragments. Two cases send a fragment right behind a drop on purpose and accept either outcome: the next fragment of a dropped datagram (review item R6) and a new datagram of the dropped datagram's class that needs its pages (review item S8).

In the workload, timeout and long_readout runs ``out_ready`` stays high, and the generator releases the charges of a datagram as it completes. A reader that falls behind there shows up as a pool drop and a missing datagram.

Case files
----------

Each line of a case file is one command. Numbers are decimal, keys, addresses, register values and data are hexadecimal, and data words hold byte ``i`` in bits ``8i+7:8i``.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``start NS``, ``limit CYCLES``
     - length of the first reset of both domains, and the watchdog
   * - ``frag KEY CLASS OFFSET LENGTH MORE IPV6 NEXTHDR WORDS``
     - a fragment, followed by its words as ``w HDR BYTES IDLE DATA`` (IDLE is the idle cycles before the word)
   * - ``gap N``, ``wait N``
     - idle input for N cycles
   * - ``pace IN OUT``
     - percentage of cycles with ``in_valid`` low between words, and with ``out_ready`` low
   * - ``hold 1``, ``hold 0``
     - ``out_ready`` held low, and released
   * - ``write ADDR DATA``, ``read ADDR VALUE OTHER``
     - register access (a read must return VALUE or OTHER)
   * - ``beside ADDR WRITE DATA LOW HIGH``
     - a register access started at once beside the commands that follow, which the next register access waits for; a read must return LOW to HIGH
   * - ``cleared ADDR``
     - read ``FRAGMENTS`` at ADDR after a clear made by ``beside``; it must hold the fragments taken since the acknowledge at least and those taken since the request at most
   * - ``drain N``
     - wait for the Nth datagram of the section, then for 64 cycles without ``out_valid``
   * - ``loop COUNT STEP`` ... ``end``
     - the commands between run COUNT times, the keys advanced by STEP each time
   * - ``window NAME SKIP LENGTH IN OUT FRAGMENTS ROLES``
     - count fragments and words in LENGTH cycles after SKIP cycles, and fail under IN or OUT words or FRAGMENTS fragments per 1,000 cycles; ROLES names the figures that the phase bounds (``i``, ``o``, ``f``, or ``-`` for none)
   * - ``readout NAME FRAGMENTS OUT IN ROLES``
     - over the readout of the next datagram to leave, fail under OUT words out or IN words in per 1,000 cycles, or under FRAGMENTS fragments per 1,000 cycles in its first even number of cycles; ROLES as for ``window``
   * - ``measure NAME``
     - latency of the datagram that the next fragment completes
   * - ``measure NAME LIMIT``
     - the same, failing the run when the latency is over LIMIT cycles (the memory derivative's copy)
   * - ``span N``
     - fail if two fragments of one key are accepted more than N cycles apart (0 turns it off)
   * - ``reset core|reg|both NS AFTER``
     - a reset of NS ns, AFTER cycles later, beside the traffic
   * - ``cut WORDS NS``
     - the next fragment stops after WORDS words for a core reset of NS ns, and its other words follow after the reset without ``in_first``
   * - ``stray COUNT LAST``
     - COUNT words without ``in_first``, the last with ``in_last`` if LAST is 1
   * - ``section``
     - where the traffic resumes after a core reset
   * - ``sweep``
     - the reset sweep described under Resets
   * - ``dgram WORDS CLASS``, ``o FIRST LAST HDR BYTES DATA``
     - an expected datagram and its words, in output order, repeated by ``group COUNT`` ... ``gend``

Testbench
---------

The testbench contains ``fre_tb`` (clocks, resets, the case driver and the rate windows), ``fre_tb_monitor`` (``out_ready`` and the output check), ``fre_tb_reg_master`` (the register port) and the package ``fre_tb_pkg``. The design stands once as ``dut``. ``clk`` takes the period of ``+period_ns`` (1.176 ns by default) and ``reg_clk`` runs at 10 ns with a phase of 3.3 ns, so the two drift against each other. ``scan_en`` and ``scan_in`` are held at 0. Inputs change and outputs are sampled on the falling edges, which keeps the testbench free of races in every simulator.

Every run starts with both resets low from time zero for the ``start`` length. Each run prints ``BENCH PASS`` as its last line, or reports the failed check with ``$error`` and prints ``BENCH FAIL``. With Verilator's default error limit the run stops at the ``$error`` line instead.

The testbench checks the following in every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every output word
     - ``out_first``, ``out_last``, ``out_hdr``, ``out_bytes``, ``out_class`` and the valid bytes of ``out_data`` equal the model's, in order
   * - output hold
     - a word that is not taken stays on the port unchanged
   * - descriptor
     - words after the first carry random descriptor fields and random invalid lanes, which must be ignored
   * - register reads
     - the value that the model gives at a drain (counters, ``STATUS``, ``QUOTA_USED``, configuration)
   * - core reset
     - ``in_ready`` and ``out_valid`` are low from the third ``clk`` edge after ``rst_n`` falls until it rises, and ``in_ready`` rises within 12 cycles after it rises (two synchronizer edges, one edge of phase, the 8 cycles of the specification and one to spare)
   * - register reset
     - ``reg_ack`` is low from the third ``reg_clk`` edge after ``reg_rst_n`` falls until it rises
   * - register port
     - ``reg_ack`` never rises without a request, and falls after the request falls
   * - acknowledge during a core reset
     - ``reg_ack`` may rise up to 25 ns after ``rst_n`` falls, for an access carried out before the reset, but not from then until three ``clk`` edges after ``rst_n`` rises (an edge is seen half a ``reg_clk`` period after it, so the testbench fails a rise first seen more than 30 ns after ``rst_n`` falls)
   * - four states
     - no control output (``in_ready``, ``out_valid``, ``out_first``, ``out_last``, ``out_hdr``, ``reg_ack``) is unknown after the first reset
   * - rates
     - every rate phase and readout meets its minimum; a miss fails the run after the last phase, so that every phase and figure is printed, and a window that is still open where its traffic ends fails at once
   * - watchdog
     - the run ends within its ``limit`` in cycles, a drain within 100,000 cycles and a register access within 2,000 ``reg_clk`` cycles

Runs
----

The runs are the ``plusargs`` entries of ``design.json``. Each ``+test=NAME`` reads ``tests/cases/NAME.txt``, and ``+seed`` sets the random idles and stalls of the testbench.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - specification sections
     - review items
   * - ``random_1``
     - 960 fragments of IPv4 and IPv6 datagrams (30% IPv6), up to six interleaved, in order, reversed, shuffled, with the inner fragment last or the last fragment first. Faults are duplicates, partial overlaps, unaligned fragments, a second last fragment, a fifth hole, fragments past 9,216 bytes and full sets. Four classes have quotas of 3 to 12 pages, and spells run with a cap of 8 to 30 pages. Inputs idle 10% and outputs stall 20% of the cycles. Every counter and every ``QUOTA_USED`` is read at the end.
     - Fragment input, Datagram checks, Reassembled output, Registers
     - R3, R10
   * - ``random_2``
     - the same with 925 fragments, 60% IPv6, more faults and larger datagrams, 25% input idles and 40% output stalls
     - as ``random_1``
     - R3, R10
   * - ``directed``
     - A pause inside the first fragment, the last fragment first, and fragments 1, 3, 2 and then the last. Fragments of odd word counts with gaps of 0 and 1 cycle. Four new datagrams in one set on consecutive slots and a refused fifth. A duplicate last fragment while the output is held. An overlap with the next fragment right behind it and new datagrams after it. A quota and a cap that run out in mid-datagram, and the largest datagram exactly at the cap. One page left for an IPv6 first fragment that needs two. The pressure reclaim of the least recently used datagram. Counter clears, unused bits, unlisted addresses and ignored address bits 1:0. A class at its quota limit of 4 pages whose datagram is dropped, then a new datagram of the class that needs a page: right behind the dropping fragment (dropped for ``quota`` or accepted), and with its descriptor one cycle past the release bound after a drop for ``quota`` and for ``overlap`` (accepted). A duplicate right behind the last missing fragment of an 18-word fragment, which drops the datagram for ``overlap``. ``QUOTA_LIMIT`` lowered to 1 while its class holds 5 pages, and ``CAP`` lowered to 3 under an open datagram of 3 pages. ``FRAGMENTS`` and ``QUOTA_USED`` read, and ``FRAGMENTS`` cleared, beside two-word fragments at full rate. The output gaps of a datagram whose words join two fragments.
     - Datagram checks, Reclaim, Reassembled output, Registers, Requests that meet
     - R2, R3, R4, R5, R6, R10, R11, S1, S8
   * - ``timeout``
     - With ``TICK`` at 256 and ``TIMEOUT`` at 4, a complete datagram is held at the output past its timeout beside one that times out. An open datagram outlives its timeout while ``timeout_enable`` is clear and times out once it is set, and again once ``TIMEOUT`` is lowered from 255 and once ``TICK`` is lowered from 16,777,215. 17 datagrams each receive fragments 8 to 24 cycles apart across their timeout while three other open datagrams fill their set, as described under Requests that meet. Then 600 fragments run at full rate while abandoned datagrams time out, and the run ends with every page free.
     - Reclaim, Requests that meet
     - R1, R5, R12
   * - ``workload``
     - the read latency, the eight rate phases and the readout below, and the activity for power
     - Workload figures
     - R1, R11, S2, S3, S4, S5, S11
   * - ``resets``
     - A register reset of 40 ns in mid-traffic, after which the traffic and the registers are unchanged. A core reset of 100 ns in mid-traffic, with a fragment in the first cycle after it. An ``ID`` read (and a ``CONTROL`` read after the core reset) in the first ``reg_clk`` cycle after each reset. Every register and quota at its reset value, and a full pass of traffic. Then a core reset after the first word, and again after the fifth, of a nine-word fragment, whose other words follow the reset without ``in_first``, with the next fragment right behind them and the counters read after. Last, runs of one, three and two words without ``in_first`` between the fragments of one datagram, the last run without ``in_last``.
     - Resets, Registers
     - R8, R9, S9
   * - ``sweep``
     - both resets at 40 ns from a random start state, then each reset alone and both together at 40 ns in each cycle of a register transfer, as below
     - Resets
     - R9
   * - ``contexts``
     - 95 datagrams open at once and then completed in a shuffled order. 40 datagrams opened and touched in a shuffled order, then reclaimed by pressure a few at a time, with ``WATERMARK`` set so that the model names every victim. With ``WATERMARK`` at 511, a datagram opened in the context of one just reclaimed, which completes because its fragment is still in flight. 140 drops in a row, more than there are contexts. Two drops while the output is held and the reports of stored fragments queue behind a completion. A dropped fragment of 8 to 10 words behind three inner fills, with a fragment that has middle pages right behind it.
     - Datagram checks, Reclaim
     - R6, R10, R12
   * - ``ages``
     - With ``TICK`` at 256 and timeouts off, 80 datagrams stay open for 260 ticks, past the largest age that a time stamp holds, while new datagrams open in every second cycle for four more ticks. All 80 must time out within 2,000 cycles after ``timeout_enable`` is set.
     - Reclaim
     -
   * - ``reverse``
     - Datagrams of two three-word fragments, each sent last fragment first, at full rate with ``out_ready`` high. Words in and out are counted in 2,000 cycles after the first 300 and must reach 999 per 1,000 cycles each.
     - Workload figures, Fragment input
     - S5
   * - ``long_readout``
     - With the pressure reclaim off, a datagram of class 40 takes the class's quota of 4 pages. A datagram at the cap of 145 pages (a header fragment of two words and 144 fragments of one word) is sent, and during its readout two-word fragments of other datagrams arrive at full rate. The readout must send 1,000 words per 1,000 cycles, and the input must take a fragment every two cycles over it. During the readout the class 40 datagram is dropped for ``quota``, and a new datagram of class 40 follows more than the release bound later and must complete.
     - Fragment input, Datagram checks
     - S4, S8

Review items S1, S2 and S3 are covered by the ``directed`` case with one page left and by the ``workload`` phases ``interleaved_96`` and ``back_to_back_96``. The ``directed`` run also sends a 96-byte datagram as its last fragment, then its first fragment before the head and its middle fragment right behind it (S6). ``reverse`` and the phase ``reversed_96`` cover S5, ``long_readout`` and the phase ``one_word_32`` cover S4, and the readout ``fills_reversed`` covers S11. The wait of the page manager's splice in S4 is internal and no port shows it, so the bench does not measure it. ``long_readout`` checks only its effect at the ports, through the class charge that a drop during the readout must return within the release bound. R7 and R13 concern the layout and are covered by the flow's checks.

Workload figures
----------------

``workload`` first sends one five-fragment datagram into the idle block and prints ``FIGURE read_latency_cycles``, the cycles from its last word accepted to its first word sent, less ``GRANT_DELAY``. ``GRANT_DELAY`` is a constant of ``fre_tb_monitor``, the delay from the last word accepted to the first page read that the read pipeline of the plan gives.

The rate phases follow, each at full input rate with ``out_ready`` high. Each repeats its traffic with new keys and counts fragments and words at the ports in a window after the pipeline has filled. Every phase but ``fragments_1480`` sends payload words of 32 bytes only, so a datagram leaves in exactly as many words as it arrived in.

.. list-table::
   :header-rows: 1

   * - phase
     - traffic
     - window (cycles)
     - words in, words out, fragments per 1,000 cycles at least
     - figures bounded
   * - ``in_order_64``
     - IPv4 datagrams of five two-word fragments in order, as the Workload figures of the Interface chapter define them
     - 2,000 after 1,000
     - 1,000, 1,000, 500
     - in, out, fragments
   * - ``interleaved_96``
     - IPv4 datagrams A and B of four three-word fragments, sent as A1, B1, A2, B2
     - 2,000 after 300
     - 1,000, 1,000, none
     - in, out
   * - ``back_to_back_96``
     - an IPv6 datagram of six three-word fragments in order
     - 2,000 after 300
     - 1,000, 1,000, none
     - in, out
   * - ``fragments_1480``
     - IPv4 datagrams of three 1,480-byte fragments (142 words in, 140 out)
     - 2,000 after 300
     - 1,000, 985, none
     - in
   * - ``reversed_96``
     - IPv4 datagrams of four three-word fragments, sent last fragment first
     - 2,000 after 300
     - 1,000, 1,000, none
     - in, out
   * - ``shuffled``
     - 16 datagrams (30% IPv6) of three to five fragments of two to five words, each datagram's fragments in a random order drawn once (seed 13)
     - 2,000 after 300
     - 1,000, 1,000, none
     - in, out
   * - ``one_and_three_words``
     - an IPv4 datagram of a two-word header fragment and 24 one-word fragments, each one-word fragment sent behind one of the 24 three-word fragments of a second IPv4 datagram, 1,000 words and 500 fragments per 1,000 cycles
     - 2,000 after 300
     - 1,000, 1,000, 500
     - in, out, fragments
   * - ``one_word_32``
     - IPv4 datagrams of a two-word header fragment and 24 one-word fragments, 26 words in every 50 cycles at one fragment every two cycles
     - 2,000 after 300
     - 520, 520, 500
     - fragments

The readout ``fills_reversed`` follows the phases and covers review item S11. A datagram of 143 pages receives its head fragment (a 32-byte header word and one payload word) and its last fragment, and then 141 one-word inner fills from the end back, so that each fill but the last meets only the fill after it. The last fill completes it, and two-word fragments of the ``in_order_64`` kind then arrive at full rate while it is read out. Words out and words in are counted from its first word sent to its last, and each must reach 1,000 per 1,000 cycles. Both rates count toward the input and output figures.

``FIGURE in_words_per_kcycle`` and ``FIGURE out_words_per_kcycle`` are the lowest rates over the phases whose fragments have two words or more and the readout ``fills_reversed``, and ``FIGURE fragments_per_kcycle`` is the lowest over the phases of one- and two-word fragments. ``fragments_1480`` bounds only the input figure, because its output can carry no more than 140 words for every 142 that arrive. The testbench prints the figures after the last phase, with the phase that gave each, and every phase's rates as its window closes.

Every phase that meets the requirement of 1,000 words and 500 fragments per 1,000 cycles holds it as its minimum in the run, so a change that slows the phase fails the run. The phase ``shuffled`` draws one random order (seed 13). Twenty other seeds of the same traffic (21 to 40), run outside the bench on the RTL of commit 83c980d, gave 1,000 words in for every seed and 998 to 1,000 out. A figure under 1,000 there comes from a reader that has caught up with the datagrams that are complete near the end of the window, which a probe showed as cycles without a complete datagram and with no bank conflict. The phase ``one_and_three_words`` covers review item S23. It runs at full word rate and at one fragment every two cycles, so it bounds all three figures.

The results below are from the bench and goals groups of the sign-off command in run r19, on the RTL of commit 83c980d. Runs r22 and r23, on the RTL of commit 8238ac8, gave the same figures (runs ``workload`` with seed 5, ``reverse`` with seed 10 and ``long_readout`` with seed 11).

.. list-table::
   :header-rows: 1

   * - phase
     - fragments
     - words in
     - words out
   * - ``in_order_64``
     - 500
     - 1,000
     - 1,000
   * - ``interleaved_96``
     - 333
     - 1,000
     - 1,000
   * - ``back_to_back_96``
     - 333
     - 1,000
     - 1,000
   * - ``fragments_1480``
     - 21
     - 1,000
     - 986
   * - ``reversed_96``
     - 333
     - 1,000
     - 1,000
   * - ``shuffled``
     - 263
     - 1,000
     - 1,000
   * - ``one_and_three_words``
     - 500
     - 1,000
     - 1,000
   * - ``one_word_32``
     - 500
     - 520
     - 520
   * - ``fills_reversed`` (readout of 144 cycles)
     - 500
     - 1,000
     - 1,000
   * - ``reverse_96`` (run ``reverse``)
     - 333
     - 1,000
     - 1,000

This gives ``in_words_per_kcycle`` 1,000 and ``out_words_per_kcycle`` 1,000 (the testbench names ``in_order_64``, the first of the phases at that figure), ``fragments_per_kcycle`` 500 (from ``in_order_64``, with ``one_and_three_words`` and ``one_word_32`` equal) and ``read_latency_cycles`` 5, and the goals check passes all four. Run without a layout, it also reports that no ``die_area_um2`` was measured, so that goal is judged only in a run that includes the layout.

On a copy of the RTL of commit 11cf385 whose context engine starts every inner fill in the bank that continues the fragment before the hole, as before review item S11, ``fills_reversed`` sends 144 words in 214 cycles (672 out and 682 in per 1,000 cycles) and the run fails, while ``shuffled`` keeps its figures. On the RTL of commit 7989144 before the writer followed the plan's banks below its queue threshold, one-word pages written at one every two cycles all fell into one bank, and ``fills_reversed`` and ``long_readout`` fell to 672 words out per 1,000 cycles, so both runs also check that the plan still holds for light traffic.

The ``directed`` run also measures one IPv6 datagram of 1,232-byte fragments on an idle block, whose payload words join one fragment to the next. No two of its words may be more than 6 cycles apart, the read latency of the plan.

``long_readout`` measures the readout of its datagram of 145 pages (146 words) from its first word to its last. In run r19 it sent 146 words in 146 cycles, and the input took 73 fragments (145 words) in those cycles (500 fragments per 1,000 cycles).

Requests that meet
------------------

The table gives the run that checks each row of Requests that meet in the Interface chapter. Register writes in the case files are made between fragments, because the driver waits for each access, so a write "under traffic" is made with datagrams open and the output running.

.. list-table::
   :header-rows: 1

   * - case
     - run and check
   * - a counter is read in the cycle in which it counts
     - ``directed``: ``FRAGMENTS`` read beside two-word fragments at full rate must lie between the counts before and after that traffic (at commit 8807603 it read 25 while fragments 133 to 162 were taken), and the exact reads at the next drain show that no count was lost
   * - a counter is cleared in the cycle in which it counts
     - ``directed``: ``FRAGMENTS`` cleared beside the same traffic must then hold at least the fragments taken after the acknowledge and at most those taken after the request. The cycle of the clear is not seen at the ports, so the rule of 0 or 1 is checked only within that range
   * - ``QUOTA_LIMIT`` written while pages of that class are charged
     - ``directed``: the limit of a class that holds 5 pages is lowered to 1, ``QUOTA_USED`` still reads 5, and the next fragment is dropped for ``quota``
   * - ``CAP``, ``TIMEOUT``, ``TICK`` or ``WATERMARK`` written under traffic
     - ``directed``: ``CAP`` lowered to 3 under a datagram of 3 pages drops its next fragment for ``cap``. ``timeout``: an open datagram times out once ``TIMEOUT`` is lowered from 255, and once ``TICK`` is lowered from 16,777,215. ``contexts``: ``WATERMARK`` written with 40 datagrams open starts the pressure reclaim of the victims that the model names
   * - ``QUOTA_USED`` read while the class is charged or credited
     - ``directed``: a read beside full-rate traffic of the class must lie between 0 and all pages of that traffic (at commit 2c77be7 it read 10 while the class held 9 to 14). Only the range is checked
   * - a fragment of a new datagram meets the eviction of a datagram in its set
     - ``timeout``: in each of the 17 trials below three other open datagrams fill the set, so the first fragment behind the timeout must wait for the freed way. A ``set_full`` count fails the run
   * - a fragment of a new datagram is checked while every way of its set is taken and one of those datagrams is storing its last missing fragment
     - not checked: the reference model treats it as a doubtful case and the case generator drains the block before such a fragment (see below)
   * - two new datagrams map to one set on consecutive fragment slots
     - ``directed`` (review item R4)
   * - a duplicate fragment reaches a datagram that is complete but still being read out
     - ``directed``: the duplicate of a last fragment with the output held opens a datagram of its own, which a later overlap drops
   * - a fragment arrives while the last missing fragment of its datagram is still being stored
     - ``directed``: a duplicate sent with no idle cycle behind the last word of an 18-word last fragment drops the datagram for ``overlap``, and nothing is sent. The last word cannot have been stored when the duplicate's descriptor is taken
   * - a fragment that was admitted to a datagram reaches the context engine after the datagram became complete
     - not checked (see below)
   * - a fragment of an open datagram arrives as the datagram times out
     - ``timeout``: 17 trials, below
   * - a fragment of a class is checked within 64 cycles of the drop of another datagram of that class
     - ``directed`` (review item S8) and ``long_readout``

In each trial of ``timeout`` a datagram is opened, three other datagrams of its set are opened 690 cycles later, and from about 700 cycles after opening (before the earliest timeout at 3 ticks) to 1,216 cycles after it (past the latest at 4 ticks, 128 scan cycles and 64 more) it receives one-word fragments in offset order, 8 to 24 cycles apart in the 17 trials. Each fragment joins the datagram, or opens a second one once the datagram is reclaimed. A fragment past the size limit then follows about 1,300 cycles after opening, before a second datagram could time out, and the three others are completed. It drops the second datagram, or opens and drops a new one, so both outcomes leave one timeout and one ``size`` drop for each trial. ``DROPS``, ``FRAGMENTS``, ``STATUS`` and ``QUOTA_USED`` must then read exactly, and a new datagram of each key must complete. A probe of the RTL simulation at commit d8cae3d, outside the bench, found in 16 of the 17 trials a fragment of the datagram taken at the input within 6 cycles of the cycle in which the reclaim was issued, before it in some trials and after it in others. With fragments 8 cycles apart one was always in flight, so the reclaim waited until the last of them was stored and was issued 1,239 cycles after the datagram opened, 87 cycles past the latest timeout that the Reclaim section gives. The Interface chapter allows this, since a datagram with a fragment still being stored is not reclaimed.

Some outcomes cannot be told apart at the ports, so the bench leaves them unchecked. A fragment discarded at the reclaim leaves no more trace than one that joined the reclaimed datagram. On a copy of the RTL whose lookup does not wait for a reclaim in flight, the fragment behind the reclaim reaches the closed context and is discarded, and ``timeout`` passes. The row for a fragment that reaches the context engine after its datagram completed has no run. Its outcome, and those of its neighbours (the duplicate drops the datagram, or opens a new one), depend on a few cycles of storage time that the Interface chapter does not give, and the output check cannot accept a datagram that may or may not be sent. In copies of ``directed`` at commit 8807603 the duplicate behind the last missing fragment dropped the datagram with 0 to 3 idle cycles between them, and with 4 or more the datagram was sent.

The random runs passed only for their own seeds until the model treated a new key whose set was full but for a datagram whose last fragment was still being stored as a doubtful case. With other seeds, ``random_1`` (seeds 56, 70 and 101) and ``random_2`` (seed 255) sent a new key's fragment a few cycles behind such a closing fragment. The RTL dropped it with ``set_full``, because the way is freed only once every word is stored, while the model had opened the new datagram in the freed way, and the runs failed on a ``DROPS`` count or the output order. The RTL of the released commit c279f8a and of commit 794ba87 behaved alike. Since the fix (commit 8bf1830), 58 runs of ``random_1`` and ``random_2`` with 29 other seeds pass on the RTL of commit d9dcc62, and the committed cases changed only in ``random_2``, where a few drains moved. One other seed (258 for ``random_2``) makes the generator fail before the run, because a set that it fills on purpose met the pool limit first. On the RTL of commit 83c980d, the 56 runs of both cases with seeds 30 to 59 that the generator could build pass (it stops before the run for seed 32 and 50 of ``random_2`` and for seed 36 of both, each at a drop that it expects for a full set).

Resets
------

After each reset in ``resets`` and ``sweep`` the testbench makes a register access in the first ``reg_clk`` cycle and presents a fragment in the first ``clk`` cycle. A core reset cuts off the datagram being sent, and the output check goes on with the datagrams of the next section. A register access that meets a register reset is abandoned and raised again after it.

A ``cut`` reset is made by the driver itself between two words of a fragment, with ``in_valid`` low. Once ``rst_n`` has risen the driver sends the fragment's other words as soon as ``in_ready`` allows, then the next fragment of the case. These words carry ``in_first`` low and random descriptor fields, and the last of them carries ``in_last``. The model sees none of them, so a word that the block keeps shows up in the output check or the counters of the next section.

The sweep writes ``CAP`` to a known value, then starts a read or write of ``CAP`` and pulses a reset of 40 ns a given number of cycles after ``reg_req`` rises: the core reset at each of 96 ``clk`` offsets, the register reset at each of 12 ``reg_clk`` offsets, and both together at each of 12 ``reg_clk`` offsets. It then reads ``CAP`` in the first ``reg_clk`` cycle after the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - acknowledge
     - ``CAP`` after the reset
   * - core
     - before ``rst_n`` fell
     - 145 (a read returned the old value)
   * - core
     - within 25 ns after ``rst_n`` fell
     - 145 (a read returned the old value)
   * - core
     - after the reset
     - the written value (a read returned 145)
   * - register
     - before the reset, or abandoned
     - the written value, or the old value if the write was abandoned
   * - both
     - any
     - 145

In the sweep at commit 8807603, 61 core-reset trials were acknowledged before ``rst_n`` fell, 23 within the 25 ns and 12 after the reset. With the limit set to 20 ns the sweep fails and with 22 ns it passes, so the latest acknowledge came 20 to 22 ns after ``rst_n`` fell.

The statements of the Resets section in the Interface chapter are checked as follows.

.. list-table::
   :header-rows: 1

   * - statement
     - run and check
   * - each reset is held low for at least 40 ns
     - ``sweep`` makes every reset at 40 ns, alone and together. ``resets`` uses 40 ns for the register reset and 100 ns for the core reset
   * - ``rst_n`` clears open and complete datagrams, the free list, charges, counters and registers
     - ``resets``: after a core reset in mid-traffic every register, counter and quota reads its reset value, ``STATUS`` shows 256 free pages, and a full pass of traffic follows. ``sweep``: ``CAP`` reads 145
   * - ``in_ready`` and ``out_valid`` low in reset and up to 8 cycles after
     - the core reset check of every run with a core reset
   * - a datagram being sent is cut off
     - ``resets``: the output check starts again with the next section. Whether the cut datagram lacks ``out_last`` is not checked
   * - the register port keeps running, and a request pending in the core reset is carried out on the reset registers after it
     - ``sweep``: every access completes, and none is acknowledged from 25 ns after ``rst_n`` falls until the reset ends
   * - a request carried out just before the reset can be acknowledged up to 25 ns after ``rst_n`` falls and is not repeated
     - ``sweep``: no acknowledge is seen later, a read acknowledged that early returns the old value, and a write acknowledged that early leaves ``CAP`` at 145
   * - any other request carried out before the reset is carried out again after it
     - ``sweep``: a read acknowledged after the reset returns 145, and a write leaves the written value
   * - after a core reset, and after a word with ``in_last``, words without ``in_first`` are dropped without a count
     - ``resets``: the rest of a fragment cut after its first and fifth word, and runs of one, three and two stray words
   * - ``reg_rst_n`` resets only the register port's half of the bridge, with ``reg_ack`` low
     - ``resets``: traffic and registers are unchanged across a register reset. The register reset check of every run
   * - a request that meets a register reset is abandoned, and a write is carried out at most once
     - ``sweep``: ``CAP`` holds the old or the written value, and an acknowledged write is kept. That a write is never carried out twice is not checked, because a repeated write of the same value leaves no trace
   * - both resets together clear the whole block
     - ``sweep``

Four-state check
----------------

``scripts/xcheck_after_reset.py`` runs the top ``fre_xcheck_tb`` in a four-state simulator from an unknown start. Both resets are held low for 40 ns. From the first cycle after they rise, and for 400 cycles with an ``ID`` read between, no control output may be unknown. The script takes the RTL from ``design.json`` and the macro models from ``macros/``, and reaches the simulator through the hook named in ``tools/``. It fails when a file or the hook is missing, when the simulation reports an error or when its last line is not ``BENCH PASS``. With ``--replace tests/cases/xcheck_reset_sync_open.sv``, a reset synchronizer whose input is left open, the check fails.

Proving the testbench
---------------------

Before the RTL was integrated, every run and the four-state check passed on a behavioral stand-in of the block, in Verilator and in the four-state simulator. Faults were then planted in the stand-in one at a time. Each run of the table below was made on every fault.

.. list-table::
   :header-rows: 1

   * - fault
     - first failing check
   * - read data cleared by the core reset while an acknowledge is in flight (review item R9)
     - ``sweep``: read value across a core reset
   * - checksum update without the flags field
     - every run: ``out_data`` of a header word
   * - IPv6 next header not rewritten
     - every run: ``out_data`` of a header word
   * - last word sent with 32 bytes
     - every run: ``out_bytes``
   * - set full at three ways
     - ``random_1``, ``random_2``, ``directed``: missing datagram at a drain
   * - quota check off by one
     - ``random_1``, ``random_2``: ``STATUS``
   * - five holes allowed
     - ``random_1``, ``random_2``, ``directed``: ``DROPS`` of ``holes``
   * - payload of a refused fragment stored
     - ``random_1``, ``random_2``, ``directed``: ``out_data``
   * - second IPv4 header word not charged
     - ``random_1``, ``random_2``, ``resets``: ``out_class`` of a datagram that should have been dropped
   * - complete datagram reclaimed by a timeout (review item R5)
     - ``timeout``: ``DROPS`` of ``timeout``
   * - ``in_ready`` high in reset
     - ``resets``, ``sweep``
   * - ``CONTROL`` kept through a core reset
     - ``resets``, ``sweep``
   * - every fragment followed by an idle cycle
     - ``workload``: ``interleaved_96`` at 750 words in
   * - ``reg_ack`` not held low while the core is in reset
     - not caught, because the stand-in acknowledges only within the allowance

The runs ``contexts`` and ``ages`` were added for mutants of the RTL that the sign-off mutant check drew and the other runs let through. Each run was repeated with its mutant on and failed as below.

.. list-table::
   :header-rows: 1

   * - mutant
     - first failing check
   * - context 90 counted free while its datagram is open
     - ``contexts``: ``out_data`` while 95 datagrams are open
   * - context 48 left free after it is allocated
     - ``contexts``: ``out_data`` while 95 datagrams are open
   * - LRU tail pointer held even
     - ``contexts``: ``DROPS`` of ``pressure``
   * - bit 2 of the older pointer of context 36 stuck at 0
     - ``contexts``: ``DROPS`` of ``pressure`` after the third partial reclaim
   * - fragments retired in every idle cycle
     - ``contexts``: missing datagram behind a reclaim, at a drain
   * - dropped contexts kept for the reader and completed ones freed
     - ``contexts``: watchdog, once the drops have taken every context
   * - drop mark lost in the fourth pending entry
     - ``contexts``: ``STATUS`` after the drops behind the held output
   * - chain of a drop not recorded in the sixth pending entry
     - ``contexts``: ``STATUS`` after the drops behind the held output
   * - writer takes a middle page for a dropped fragment
     - ``contexts``: missing datagram behind the dropped fragment, at a drain
   * - age set to 0 instead of held at its limit when a datagram opens in the same cycle
     - ``ages``: ``DROPS`` of ``timeout``
   * - age of context 73 never held at its limit
     - ``ages``: ``DROPS`` of ``timeout``
   * - drop mark and release lost in the fourth pending entry
     - ``contexts``: ``STATUS`` after the drops behind the held output
   * - class of the sixth pending entry written in the cycle in which a report shifts the list
     - ``contexts``: ``STATUS`` after the drops behind the held output
   * - writer takes a middle page whenever its head word is a middle word, whether its fragment is known or dropped
     - ``contexts``: missing datagram behind the dropped fragment of ten words, at a drain

Since the reader holds 16 completed datagrams, five completions with the output held no longer kept the reports in the pending list, and the last three mutants above survived the mutant check at commit 8807603. ``contexts`` now completes twenty datagrams behind the held output, drops the datagrams of the fourth to seventh pending entries, and sends a dropped fragment of ten words behind a fragment that waits for the eighth entry, followed by a fragment with middle pages. A probe of the writer showed that no run had reached a cycle in which the writer's head word was a middle word of a dropped fragment while a middle page was waiting, and ``contexts`` now reaches four.

The mutant check of run r19, on the RTL of commit 83c980d, caught 26 of 30 mutants drawn over all modules (86.7%) and 16 of 20 in control logic (80%), against bars of 85% and 70%. Coverage in the same run was 99.7% of lines (1,497 of 1,501) and 99.3% of branches (698 of 703), with the same lines and branches uncovered as in run r17. No run reaches the engine's state ``SUCC_HAVE``, in which an inner fill holds its successor's response for a second cycle because its verdict was refused in the cycle of the grant and in the next (review item S17), nor the writer's load of a middle page into its current-page register outside a page change, which the earlier fetch of middle pages left without a case. The two other uncovered branches are a held context that is released while a fragment of it is still in flight, which then drains instead of going free, and a splice still refused the link write port after its 8 cycles of waiting, which only a spill can do. Runs r22 and r23, on the RTL of commit 8238ac8 whose memory clocks are gated, drew the same mutants with the same outcomes and gave the same coverage. The testbench and its cases have been locked since release 1.2 and were not changed for it. With the memory clocks gated, an idle cycle gives a macro model no edge, so its output holds the last word read instead of going unknown, and the bench can no longer show a unit that takes read data after a cycle without a read (review item S29). The context engine's stage B does so for a dropped fragment, whose state it never uses.

Eight drawn mutants are not caught, the seven of run r17 and one drawn in the changed top level. The new one holds the bank decision at 1 in a cycle in which neither the reader nor the writer names a bank, where the RTL swaps the banks. Output traces of ten runs (all but ``sweep``) with the mutant gave the same words in the same order. In ``workload``, ``ages``, ``reverse`` and ``long_readout`` every word left in the same cycle, and in the runs with a paced output some words left a cycle earlier or later, with each run ending in the same cycle or earlier (``random_1`` 44 cycles earlier). The Interface chapter fixes no cycle in which a word leaves after a credit returns, so no check of the testbench can tell the two apart, and the mutant stays listed. Of the seven others, three change nothing at the ports. One reads the link register file in idle cycles, and no unit takes that data, because each takes a response only in the cycle after its own grant. One changes the reset value of the registered LRU victim, which is loaded again in every cycle and is used only with its valid bit, which resets low. One lets the register bridge start the same access in each cycle until the acknowledge rises. That repeats a write or a counter clear within one handshake, which only moves it within the time that the Registers chapter leaves free. The clear of ``FRAGMENTS`` beside full-rate traffic in ``directed`` was tried on it and passes, because a clear repeated for a few cycles stays within the range that the ``cleared`` check must allow. A fourth writes the context and closing flag of the eighth pending entry while that entry is empty, and both are written again when it is filled. Two need more than 96 datagrams open at once (the time stamp of context 116 and the LRU pointer of context 99). The Interface chapter gives 128 datagrams only as the most that the block holds, so the model keeps to 96, the smallest context count that the project accepts, and no run opens more. The last lets context 61 leave the draining state before its fragments in flight have retired. The context engine still discards those fragments as stale, and no run has shown a difference at the ports.

The checks that came with the rate phases, ``long_readout`` and the cases of review items S8 and S9 were each seen to fail. Copies of ``reverse.txt`` whose window outlasts its traffic, or that ask for 334 fragments per 1,000 cycles, fail with the open window and with a rate miss. A copy of ``directed.txt`` that sends the new datagram of the dropped class right behind the drop, where it must be accepted, fails at the next drain with that datagram missing. On the RTL of commit 4954e5a the phases ``reversed_96`` (940 words in, 923 out), ``shuffled`` (810, 811) and ``one_word_32`` (480 fragments per 1,000 cycles) failed, as did the readout of ``long_readout`` (82 fragments per 1,000 cycles) and the cut fragment of ``resets``, whose rest was stored into the next datagram. An earlier version of the input port's fix for review item S9, which went back to taking words after the first one that it dropped, failed ``resets`` and a trial case with two or three words without ``in_first`` after ``in_last``, and passed with one such word.

The checks added with the readout ``fills_reversed``, the timeout trials, the requests that meet and the 25 ns acknowledge were each seen to fail, on copies of a case file or of the RTL that are not kept.

.. list-table::
   :header-rows: 1

   * - bad input
     - failing check
   * - ``workload.txt`` asking 942 words in and 944 out of ``shuffled``
     - ``workload``: rate miss of ``shuffled``
   * - RTL of commit 6db3df3, whose writer places one-word fragments by its own phase in a full queue, and release 1.1
     - ``workload``: rate miss of ``one_and_three_words`` (945 words in and 944 out, and 877 and 871)
   * - RTL of release 1.1, with the two-cycle limit on one bank and a queue of 12 words
     - ``workload``: rate miss of ``shuffled`` at its minimum of 1,000 (995 words in and 994 out)
   * - RTL whose context engine starts each inner fill after the fragment before the hole
     - ``workload``: ``fills_reversed`` at 682 words in and 672 out
   * - RTL whose lookup does not wait for a reclaim in flight and whose context engine takes a closed context as open
     - ``timeout``: ``STATUS`` after the trials (245 open datagrams); the run passed before the trials were added
   * - ``directed.txt`` with 200 idle cycles before the duplicate behind the last missing fragment
     - ``directed``: output word of the datagram, which was sent
   * - ``directed.txt`` without the write that lowers ``QUOTA_LIMIT``, or without the one that lowers ``CAP``
     - ``directed``: ``QUOTA_USED`` (7 where 0 is expected), or ``STATUS``
   * - ``directed.txt`` whose read beside the traffic asks for 40 more fragments, or whose clear goes to ``DATAGRAMS``
     - ``directed``: the read beside the traffic, or ``cleared`` (217 where 68 to 99 are allowed)
   * - RTL whose read data takes the reset value at a core reset
     - ``sweep``: read acknowledged as the core reset began; the earlier testbench, which also allowed 145 there, passed
   * - RTL whose tick counter takes a lower ``TICK`` only at the end of the running tick
     - ``timeout``: ``DROPS`` of ``timeout`` in its first section

ECO 1
-----

Release 1.4 changes only the counters, which stop at 0xFFFFFFFF. No run of the testbench can count
that far, so the change is proved, and a directed test presets the counters near the top and then
works at the ports. ``make proof`` proves five properties of each of the eleven
counters on the patched copy by k-induction from a free start (reset to 0, a clear to 0 or to 1 when
it meets a count, a hold at 0xFFFFFFFF, a count by one below it, and no change otherwise), and
``make proof-release`` runs the same proof on release 1.3's RTL, where it must fail with a counter
that wraps. The chapter Register file proofs gives the properties and what they leave out. Sign-off's
equivalence then compares the changed layout with the patched copy, both with its synthesized
netlist and with its RTL.

The locked testbench runs on the patched copy unchanged, on its RTL and, in the gate-level check, on
both netlists. The reference model reads a counter as the smaller of its count and 0xFFFFFFFF, and
the case files are the same for both releases. The ECO's patch also changes the copy's four-state
bench, which reads the eleven counters after reset and requires 0. ``make eco1-xcheck`` runs it on
the patched RTL and ``make eco1-xcheck-netlist`` on the changed netlist with the kit's cell models.

The directed test of the counters (``tb/fre_saturation_tb.sv`` in the copy, added by the ECO's patch)
presets one counter at a time to 0xFFFFFFFD by a force and release of its register, which is the
only backdoor write, and then uses only the ports. It checks each of the eleven counters counting up
to 0xFFFFFFFF and staying there, a clear by a register write, the first register access after a core
reset that clears every full counter, and three sweeps of a register access across a count: a read
of ``FRAGMENTS`` in the cycle that fills it, a clear of the size counter in the cycle of a count at
0xFFFFFFFF, and a size drop at 0xFFFFFFFF beside an overlap drop below it and a clear of the holes
counter. ``make eco1-saturation`` runs it on the patched RTL (in CI), and ``make
eco1-saturation-netlist`` and ``make spares-saturation-netlist`` on the final netlists of releases
1.4 and 1.5, with the kit's cell models and no cell timing (in ``make signoff``). On a netlist the
preload sets the counter flops' state, each the complement of its bit. The context engine reports at
most one drop a cycle, so two drops never meet in the shared incrementer, and the three-way case
uses drops two cycles apart. The read sweep covers ``FRAGMENTS`` only, the clear sweep the size
counter only, and the clear by write three counters.

.. list-table::
   :header-rows: 1

   * - bad input
     - failing check
   * - release 1.3's RTL
     - ``make proof-release``: ``saturate`` of a counter, which wraps at step 3
   * - the ECO's patch with a context line that the RTL no longer has
     - ``eco1_stale_patch``: the patch does not apply
   * - the patched RTL with ``FRAGMENTS`` left without its reset
     - ``eco1_fragments_unreset``: the counter reads unknown after reset
   * - a timing view of the ECO's layout without ``out_valid``
     - ``eco1_view_missing_port``: the views of the two releases have different ports
   * - release 1.3's RTL, and release 1.3's final netlist
     - ``eco1_saturation_release`` and ``eco1_saturation_release_netlist``: ``FRAGMENTS`` reads 1 after two more counts at 0xFFFFFFFF
   * - the patched RTL with bit 25 of ``fragment_count`` at 0 in its full test (the surviving mutant)
     - ``eco1_saturation_mutant``: the same check

Coverage of the patched copy is that of release 1.3 (99.7% of lines, 99.3% of branches, run r25).
The mutant check caught 25 of 30 mutants over all modules, one short of the bar of 85%, and 16 of
20 in control logic. The mutant drawn in the new logic, bit 25 of ``FRAGMENTS`` stuck at 0 in its
full test, acts only on a full counter, so no run of the testbench can catch it. The directed test
catches it on the RTL, but sign-off's mutant check simulates a flattened netlist of the RTL in which
registers have no names, and the test's preload did not build there (run r29). The bar was listed
in ``signoff/pending`` with the attempts of runs r26 and r29 until release 1.4.2, whose run
``schedule`` brings the copy to 27 of 30 (Run schedule in ECO 1's and ECO 2's copies). The proof covers ``fre_regs`` alone with
``scan_en`` low, takes the counters' events as free inputs and models the clock gate cell, and the
directed test reads 0xFFFFFFFF at the register port of the RTL and of both netlists that carry the
ECO.

Release 1.5
-----------

Release 1.5 lays out ECO 1's patched copy anew, so its design file, bench, coverage and mutants are
those of the copy, and CI runs them once for both releases. Sign-off of ``signoff/fre_spares.toml``
runs the copy's bench (the locked testbench, with the run ``schedule`` from release 1.5.1) on the
patched RTL, on its synthesized netlist and on release 1.5's final
netlist, and proves both netlists equivalent to the copy. The spare cells have every input tied and
every output open, so equivalence and the gate-level runs see them as constant logic that drives
nothing. ``make signoff`` then runs the scan shift through all 16 chains and the four-state reset
check of release 1.5's final netlist, and the directed counter test on it. The spare flops are on
no chain, so no shift or reset check reaches them, and the spare check holds their ties.

ECO 2
-----

Release 1.6 changes two register reads: ``ID`` gives revision 0x02, and ``STATUS`` bit 24 is set
while a counter stands at 0xFFFFFFFF. ECO 2's copy has its own bench: the locked testbench, its
package expecting the new ``ID`` and its case files written again by the copy's model, which differ
from the locked ones in the ``ID`` reads alone. Sign-off of ``signoff/fre_eco2.toml`` runs it on the
copy's RTL, on its synthesized netlist and on release 1.6's final netlist, and proves both netlists
equivalent to the copy. No case file fills a counter, so those runs see bit 24 at 0 only. Release
1.6.1 adds the run ``schedule`` to the copy's bench (Run schedule in ECO 1's and ECO 2's copies).

``make proof-eco2`` proves on the copy's register file, by k-induction from a free start, that a
read of ``ID`` gives 0x46524502, that a read of ``STATUS`` gives bit 24 set exactly when one of the
eleven counters stands at 0xFFFFFFFF in the cycle that the read samples, with its other bits as
before, and that bit 24 reads 0 in the first access after a reset; covers show each case reached.
``make proof-eco2-on-eco1`` runs the same properties, bounded, on ECO 1's copy, where the ``ID`` and
bit 24 checks must fail and every other must hold. The chapter Register file proofs gives the properties and
their limits.

The patch also changes the copy's directed counter test. Besides all that ECO 1's test checks, it
reads ``ID``, reads ``STATUS`` (exactly 0x100 after a reset and a core reset; bit 24 at 0 below full,
1 at full, 0 after the full counter's clear by write, still 1 with a second counter full, and a write
to ``STATUS`` ignored), and sweeps a read and a clear across a count for each of the eleven counters.
Each read offset runs twice from the same state, reading the counter and then ``STATUS``, and bit 24
must be 1 exactly where the counter reads 0xFFFFFFFF. ``FRAGMENTS`` and the size counter, one counter
of each kind, take ECO 1's full 18 offsets; the other nine are bisected over -40 to 8 clk cycles to
find where the read changes, then swept two offsets either side, since counters of one kind differ
only in their latency from the ports. ``make eco2-saturation`` runs it on the copy's RTL (in CI) and
``make eco2-saturation-netlist`` on release 1.6's final netlist (in ``make signoff``). The copy's
four-state bench also reads ``STATUS`` after reset and requires bit 24 at 0.

.. list-table::
   :header-rows: 1

   * - bad input
     - failing check
   * - ECO 1's RTL
     - ``proof-eco2-on-eco1``: ``id_read`` and ``status_full`` fail at step 3; ``eco2_saturation_eco1``: ``ID`` reads 0x46524501
   * - ECO 2's RTL with the overlap counter left out of ``counter_full``
     - ``eco2_saturation_no_overlap``: ``STATUS`` reads 0x00000100 as overlap fills, where overlap reads 0xFFFFFFFF
   * - ECO 2's RTL with ``counter_full`` registered, a cycle late
     - ``eco2_saturation_registered``: ``STATUS`` reads 0x00000100 as ``FRAGMENTS`` fills
   * - release 1.5's final netlist
     - ``eco2_saturation_spares_netlist``: ``ID`` reads 0x46524501
   * - release 1.6's table of spares with a used spare marked free
     - ``eco2_spare_states``: the layout uses a spare that the table does not list
   * - release 1.6's final DEF with one grid statement widened
     - ``eco2_grid_moved``: the special net ``VDD`` differs
   * - release 1.3's GDS against release 1.5's, and release 1.5's with one ``M9`` box added
     - ``masks_release_13_15``: base layers differ; ``masks_m9_added``: the held layer ``M9`` differs

The proof covers ``fre_regs`` alone with ``scan_en`` low and a model of the clock gate cell. The
directed test's netlist run has no cell timing, so it shows bit 24's timing only to the clk cycle.
ECO 1's RTL and release 1.5's netlist stop at the test's ``ID`` check and never reach its ``STATUS``
checks; only the two changed RTLs show those checks failing.

Run schedule in ECO 1's and ECO 2's copies
-------------------------------------------

Releases 1.4.2, 1.5.1 and 1.6.1 add the run ``schedule`` to the benches of ECO 1's and ECO 2's
copies, as the 1 GHz grade's copy has it. Their RTL and layouts are those of releases 1.4, 1.5 and
1.6. The test patch ``eco/fre_schedule.patch`` adds the run's case to the model's case writer and
its two checks to the testbench, and make applies it to each copy after the copy's own patches.
ECO 1's copy ran the locked bench before, so it now takes its own bench and case files as ECO 2's
copy does, and ``eco/fre_eco1_cases.patch`` lets its bench read its case files from the copy's
folder, as ECO 2's patch already does for ECO 2's copy. Each copy's model writes all twelve case
files. ECO 1's model writes the locked eleven unchanged and a ``schedule`` case that reads ``ID`` as
0x46524501, and ECO 2's writes 0x46524502. The locked testbench and its eleven cases stay as they are
in the project's tree, and release 1.3 keeps its bench.

``schedule`` checks the two schedules that the interface chapter fixes (Registers, Reassembled
output). First, ``FRAGMENTS`` is cleared six times beside two-word fragments at full rate, and each
clear is read back once its access has ended. The testbench records the ``clk`` edge at which it
takes the first word of each fragment, counted from edge 0 of the access, and the value read back
must count every fragment taken from edge 3 on and none taken at edge 1 or earlier. A fragment taken
at edge 2 may be counted or not, because the chapter leaves that edge free, so the run allows both.
An access that is carried out more than once, or late, loses fragments and fails. Second, a datagram
is read out while a datagram of one fragment completes behind it, and no other input arrives. When
the last word of the first datagram is not a flush word, the first word of the second must leave in
the next cycle, and when it is a flush word, two cycles after it. Eight pairs of each kind are sent,
so that the second datagram's first page lies in either bank.

.. list-table::
   :header-rows: 1

   * - bad input (``make schedule-bad``, in CI)
     - failing check
   * - each copy's RTL with a register bridge that never sets ``busy``, so that the core starts the access in every cycle of its handshake (mutant 7 of the draw)
     - ``schedule_eco1_bridge_never_busy``, ``schedule_eco2_bridge_never_busy``: ``FRAGMENTS`` reads 26 after a clear where 27 fragments were taken from edge 3 on
   * - each copy's RTL with an idle bank choice that keeps the banks instead of swapping them (mutant 10)
     - ``schedule_eco1_idle_banks_kept``, ``schedule_eco2_idle_banks_kept``: the first word of a datagram leaves 1 cycle after a flush word, where 2 are expected

The target first runs ``schedule`` on each unchanged copy, where it must pass, and then on the two
mutants, where it must fail with the message above. The runs use the simulator on the copy's RTL
(``scripts/bench_run.py``), while sign-off's bench and mutant checks run the copy's twelve runs in
their own simulator.

Sign-off's mutant check draws the same 30 mutants on both copies as before. ``schedule`` catches the
two mutants above, which survived the eleven runs, so the bar is met: 27 of 30 (90%, bar 85%) and 16
of 20 in control logic, on both copies (run r45). Three survive. One reads the link table in every
cycle instead of only when a read is granted. Each user of the link table takes the response in the
cycle after its own grant, when the read is the same, so no port differs in any cycle and the extra
reads cost only power. One resets the LRU list's ``victim_ctx`` to 32 instead of 0. The register is
loaded from the cursor in every cycle after reset, and ``victim_valid``, which qualifies every use, is
low during reset and in the cycle after it. Both gave the same port values in every cycle of the
other eleven runs. The third, bit 25 of ``FRAGMENTS`` stuck at 0 in its full test, acts only on a
counter at 0xFFFFFFFF, which no run reaches, and the directed counter tests catch it on the RTL (ECO
1). The chapter leaves no cycle free that one of these would need, so none of them is a survivor of a
check that ``schedule`` had to leave out.

1 GHz grade
-----------

The grade keeps ECO 2's RTL, so it changes no cycle at the ports or registers, and ECO 2's model,
bench and case files check it as they stand. Its copy runs the bench with ``clk`` at 1.000 ns, since
the bench takes the period from the design file, and adds one run, ``schedule``, written by the
copy's model. Sign-off of ``signoff/fre_1ghz.toml`` runs the twelve runs on the copy's RTL, its
synthesized netlist and the grade's final netlist, proves both netlists equivalent to the copy, and
takes the grade's power from the workload at 1.000 ns. The twelve runs take 19.1 s together.

The run ``schedule`` is ECO 2's copy's (Run schedule in ECO 1's and ECO 2's copies). The mutant
check draws the same 30 mutants as on ECO 2's copy, with the same outcome: 27 of 30 and 16 of 20
in control logic (run r44).

``make signoff`` runs on the grade's layout the scan shift through all 16 chains, the four-state
reset check of its RTL and of its final netlist, and ECO 2's directed counter test on its RTL and
on its final netlist. CI runs the copy's lock, design, bench, coverage and mutants beside the other
checks, and the grade's flow through detailed placement with the floorplan and spare checks and the
early sign-off on the placed layout.

Tile derivative
---------------

The tile keeps ECO 2's copy with the run ``schedule`` (release 1.6.1), so its design file, bench,
case files, coverage and mutants are that copy's, and CI runs them once for both. Sign-off of
``signoff/fre_tile.toml`` runs the twelve runs on the copy's RTL, on its synthesized netlist and on
the tile's final netlist, proves both netlists equivalent to the copy, and takes the tile's power
from the workload. ``make signoff`` runs on the tile's layout the scan shift through all 16 chains,
the four-state reset check of its final netlist and ECO 2's directed counter test on that netlist,
and the project's final, floorplan and spare checks with the tile's settings.

.. list-table::
   :header-rows: 1

   * - bad input (``make tile-bad-inputs``, in CI)
     - failing check
   * - release 1.5's placed strip held to the tile's settings
     - ``tile_floorplan_strip``: the die is 90.504 by 355.590 um, not the tile's 252.180 by 126.090 um
   * - the tile's placed layout with ``in_data[5]`` moved to the south edge
     - ``tile_floorplan_pin_south``: the pin is on the south edge, not north
   * - the tile's placed layout with the link table turned round
     - ``tile_floorplan_link_turned``: no blockage in front of its pin edge, and its orientation is not the planned one

Memory derivative
-----------------

The derivative's copy is ECO 2's copy with the run ``schedule``, the change (``eco/fre_tile_sp.patch``),
the mend of release 1.9.1 (``eco/fre_tile_sp_mend.patch``, RTL alone) and a test patch
(``eco/fre_tile_sp_tests.patch``). The test patch adds the run ``link_worst``, a run for each mended
fault and their case generators, the model's rules for a full context table, and three case commands:
``measure NAME LIMIT`` fails a run whose first word comes later than ``LIMIT`` cycles after its grant,
``within NAME COUNT CYCLES`` fails it at once unless the next ``COUNT`` fragments are all taken within
``CYCLES`` cycles of the first one's first word, and ``at N`` offers the next fragment from cycle ``N``
of a count that ``at 0`` starts. The copy's model reads ``ID`` 0x46524503, so the case files of ECO
2's twelve runs differ from ECO 2's copy only in ``ID`` reads. Sign-off of ``signoff/fre_tile_sp.toml``
runs those twelve on the copy's RTL, on its synthesized netlist and on the derivative's final netlist,
with its own coverage and mutants, since sign-off takes at most twelve runs. ``link_worst`` and the
five runs of the mended faults stand in a second design file (``design_project.json``) for the
project's own checks.

With the model's rules for a full context table, a new datagram that finds an open datagram in every
context is dropped for ``set_full`` with both reclaims off, and with the pressure reclaim on the least
recently used datagram is reclaimed as soon as a new datagram takes the last free context. Every case
file of the earlier runs is unchanged by them.

.. list-table:: Runs of the mended faults (``make tile-sp-mend-tests``, ``make tile-sp-mend-bad``)
   :header-rows: 1

   * - run
     - what it drives and checks
     - on release 1.9 as delivered
   * - ``set_full_after_drop``
     - the 18 fragments of a set whose lookup lags, each offered from its cycle, then four datagrams of a set, a duplicate that drops the first and a new datagram of the set 2, 3, 4 or 5 cycles behind it; ``DROPS`` must show the ``size`` and ``overlap`` drops alone, and each new datagram must be sent
     - ``register 0x034 (DROPS set_full) read 0x00000001, expected 0x00000000``
   * - ``no_reclaim``
     - ``CONTROL`` 0, 128 datagrams open two a set, then a new datagram and the last fragments of eight open ones within 200 cycles; the new one is dropped for ``set_full``, the eight are sent, ``STATUS`` reads 120 open
     - ``within no_reclaim: 5 of 9 fragments (6 words) taken in 200 cycles``
   * - ``long_fragment``
     - fragments of 513 and 514 words (IPv4 and IPv6 headers, 16,321 to 16,383 bytes, ``in_more`` high and low), each taken within its words and 16 cycles, dropped for ``size`` and followed by a datagram that is sent
     - ``within ipv4_16353: 1 of 2 fragments (23 words) taken in 529 cycles``
   * - ``pressure_flood``
     - ``CONTROL`` 2, 128 datagrams open, then 40 one-word new datagrams at full rate within 160 cycles, two cycles a reclaim; 41 pressure reclaims of the oldest, ``STATUS`` 127 open, the oldest survivor completes
     - ``within pressure_flood: 17 of 40 fragments (17 words) taken in 160 cycles``
   * - ``random_order``
     - datagrams of three to five fragments of two to five words in random orders at full rate: ten draws of 16 datagrams repeated, each with a window of 2,000 cycles, then 1,600 datagrams each in an order of its own with ten windows of 2,000 cycles; 1,000 words in per 1,000 cycles in every window, words out with no bar
     - ``rates under their goals: random_order_7 999 words in under 1000``, and seven of the ten windows of the stream under 1,000 (998 and 999)

Each run fails on the copy as delivered with the message given, and ``make tile-sp-mend-bad`` builds that
copy without the mend patch and requires each failure and its message. All five fail on ECO 2's copy
too. On release 1.9.1 ``no_reclaim`` takes its nine fragments in 13 cycles, ``long_fragment`` each
fragment in exactly its words, and ``pressure_flood`` its 40 in 143 cycles.

Sign-off's mutant check on release 1.9.1's copy catches 27 of 30, with one more proved equivalent,
and 16 of 20 in control logic (run r52). Of the whole draw, bit 25 of ``FRAGMENTS`` stuck at 0 in its
full test and the reset value of ``victim_ctx`` survive as in ECO 2's copy, and so does the full
set's wait with its in-flight compare stuck at 0, because no run of the twelve has a new datagram
meet the drop of a datagram in its full set. ``set_full_after_drop`` fails on it, and ``make
tile-sp-mend-mutant`` requires that, since sign-off takes no more runs. The four survivors of the
control draw are ECO 2's copy's (the lookup's drain match, an LRU row's gate, a timeout stamp's gate
and a pending report of the context engine).

``link_worst`` drives the link table where its two macros are busiest, at the ports:

.. list-table::
   :header-rows: 1

   * - part
     - what it drives
     - bar per 1,000 cycles
   * - ``alternate_pages``
     - one-word pages of one datagram on fresh pages of both parities in turn, read a page per cycle while one-page fragments arrive at full rate
     - 1,000 words out, 1,000 in, 500 fragments
   * - ``one_parity_1``, ``one_parity_2``
     - the same for two datagrams sent in turn, so that each has pages of one parity
     - 802 out and 950 in, 844 out and 974 in
   * - ``one_parity_N_x``, ``one_parity_N_y``
     - after a core reset, two datagrams of a header fragment and ``N`` one-word fragments sent in turn, each read from its first word out to its last while datagrams of five two-word fragments arrive at full rate, for ``N`` of 40, 60, 80 and 86, the most that the pool holds beside that traffic
     - 669 out, 1,000 in
   * - ``interleaved_64``
     - one-page fragments of 8, then 9, interleaved datagrams at full rate on both streams, a window of 2,000 cycles after 1,000
     - 500 fragments, 1,000 words in and out
   * - ``chain_pages``
     - a dropped datagram of 140 pages spliced onto the free chain, the output held so that pages spill, then a datagram of 140 one-word pages read from the free chain beside spills, a splice and full-rate input
     - 927 out, 947 in
   * - ``refill_paced``
     - input paced by refills at the low mark, then a drop, a readout and an inner fill
     - measured, no bar
   * - latency
     - read latency on an idle block with fresh pages and with pages from the free chain
     - at most 6 cycles

The bar of the window follows from the block's rates: every fragment in it has two words, so in
2,000 cycles the block must take exactly 1,000 fragments and 2,000 words and send 2,000 words, and
one lost cycle on either stream gives 999 and fails the run. The bars of the one-parity parts and of
``chain_pages`` are the derivative's own figures, so a slower walk fails the run. The pairs' bar is
the lowest figure of a sweep of ``N`` from 1 to 86 in a copy of the case generator (run r52), 669
words out at ``N`` = 86, with 1,000 words in at every ``N``.

.. list-table:: ``link_worst`` (per 1,000 cycles; release 1.9.1's RTL, run r52)
   :header-rows: 1

   * - part
     - ECO 2's copy
     - derivative
   * - ``interleaved_64`` fragments, in, out
     - 500, 1,000, 1,000
     - 500, 1,000, 1,000
   * - ``alternate_pages`` out, in, fragments
     - 1,000, 1,000, 500
     - 1,000, 1,000, 500
   * - read latency, fresh and free-chain pages
     - 5, 5
     - 5, 5
   * - ``one_parity_1`` out, in
     - 1,000, 1,000
     - 802, 950
   * - ``one_parity_2`` out, in
     - 1,000, 1,000
     - 844, 974
   * - ``one_parity_40``, ``_60``, ``_80``, ``_86`` out (x and y), in
     - 1,000, 1,000
     - 781 and 877, 707 and 759, 674 and 709, 669 and 712; 1,000 in each
   * - ``chain_pages`` out, in
     - 1,000, 1,000
     - 927, 947
   * - ``refill_paced`` fragments
     - 250
     - 246

The derivative misses the block's rates where a run of one-word pages has one parity: the walk
then needs one macro in every cycle, the writes of that macro wait behind it until the write queue
fills, and no order of the arbitration keeps both streams at full rate. The longer the run, the lower
the figure, down to 669 words out at the longest run that the pool holds. The workload's phases, its
readouts and the window of ``link_worst`` meet the rates. ``make link-worst-bad`` runs the run on a
page manager whose queue drains rank above the walk that is not urgent, and the run fails with
``readout alternate_pages 783 words out under 1000``. It also runs four page managers that the run
let through while its one-parity parts had no bar: a walk that always goes first, a refill that no
longer goes first below the low mark, a walk that is never urgent and queue drains that never rise.
Each must fail the run with rates under their bars, in the one-parity parts, ``chain_pages`` or
``alternate_pages``. ``refill_paced`` still has no bar.

``make tile-sp-traces`` runs every run of both copies with a trace writer bound into the bench top
(``tb/fre_tb_trace.sv``), which records every port at each ``clk`` edge and the register ports at
each ``reg_clk`` edge, and compares the traces cycle by cycle with ``scripts/compare_traces.py``,
setting apart only ``reg_rdata`` where the two copies read 0x46524502 and 0x46524503. ECO 2's copy
takes the test patch too, so both benches hold the same runs. It stops on a missing file, a run
without a verdict, an unparsed line or a trace cut short, and ``make tile-sp-traces-bad`` shows a
changed value reported and a cut trace stopping the comparison.

.. list-table:: Port traces, ECO 2's copy against release 1.9.1 (run r52)
   :header-rows: 1

   * - run
     - ``clk`` trace
     - register trace
   * - ``sweep``, ``schedule``
     - same
     - same apart from ``ID``
   * - ``contexts``, ``ages``, ``reverse``, ``long_readout``
     - same
     - same
   * - ``random_1``, ``random_2``
     - differ from cycles 12,081 and 19,335 (``out_valid``), 166 and 183 cycles
     - same apart from ``ID``
   * - ``directed``
     - differs from cycle 412 (``in_ready``), 4,072 cycles
     - differs from cycle 123 (``reg_req``), 222 cycles
   * - ``timeout``
     - differs from cycle 43,267 (``out_valid``), 2,283 cycles
     - differs from cycle 5,654 (``reg_req``), 244 cycles
   * - ``resets``
     - differs from cycle 15,611 (``out_valid``), 40 cycles
     - same apart from ``ID``
   * - ``workload``
     - differs from cycle 25,615 (``in_ready``), 998 cycles
     - differs from cycle 3,110 (``reg_req``), 190 cycles
   * - ``link_worst``
     - differs from cycle 881 (``out_valid``), 11,721 cycles
     - differs from cycle 971 (``reg_req``), 884 cycles
   * - the five runs of the mended faults
     - differ, and the runs fail on ECO 2's copy
     - differ

The interface chapter states these differences and their cause. ``make signoff`` also runs on the
derivative's layout the scan shift through all 16 chains, the four-state reset check of the RTL and
of the final netlist, ECO 2's directed counter test on the RTL and the final netlist, the project's
final, floorplan and spare checks with the derivative's settings, and the withdrawn-macro check.

.. list-table::
   :header-rows: 1

   * - bad input
     - failing check
   * - release 1.8's netlist held to the derivative's memory list (``make tile-sp-withdrawn-bad``, in CI on its synthesized netlist)
     - ``tile_sp_withdrawn_macro``: the netlist holds the withdrawn macro ``fakeregfile_128x64``; ``tile_sp_withdrawn_kit_cell``: ``fakeregfile_128x64`` is in neither the kit's cells nor its memory list
   * - the derivative's placed layout with ``u_link_odd`` turned round (``make tile-sp-bad-inputs``, in CI)
     - ``tile_sp_floorplan_link_turned``: ``u_link_odd`` is FN, not N as planned
   * - the derivative's placed layout with ``u_link_even`` one strap pair east
     - ``tile_sp_floorplan_link_moved``: ``u_link_even`` is at 85.428 um, not the planned 74.844 um
   * - release 1.8's placed layout held to the derivative's settings (``make tile-sp-bad-inputs-release``)
     - ``tile_sp_floorplan_release_1_8``: no macro for ``u_link_even`` or ``u_link_odd``
