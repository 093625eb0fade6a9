Verification
============

The block is verified at its ports against a reference model written from the Interface chapter. A Python model (``model/fre_model.py``) applies fragments in the order in which their descriptors reach the block. A case generator (``model/gen_cases.py``) builds the traffic of each run, follows it with the model and writes the stimulus and the expected results into a case file under ``tests/cases``. The testbench (top ``fre_tb``) reads the case file, drives the ports, and checks every output word, every register read and the protocol rules below. The case files are generated and must not be edited. They are rebuilt with ``python3 model/gen_cases.py`` from the project root.

Reference model
---------------

The model keeps the open datagrams with their holes, the page charges of the pool, of each class and of each datagram, the drop counters, ``FRAGMENTS``, ``DATAGRAMS`` and the registers. For a complete datagram it produces the output words, with the header rewritten as the section Reassembled output states. The IPv4 checksum is updated by RFC 1624, section 3, equation 3. The generator starts every IPv4 header with a valid checksum, so a correct rewrite leaves it valid.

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
   * - ``drain N``
     - wait for the Nth datagram of the section, then for 64 cycles without ``out_valid``
   * - ``loop COUNT STEP`` ... ``end``
     - the commands between run COUNT times, the keys advanced by STEP each time
   * - ``window NAME SKIP LENGTH IN OUT FRAGMENTS ROLES``
     - count fragments and words in LENGTH cycles after SKIP cycles, and fail under IN or OUT words or FRAGMENTS fragments per 1,000 cycles; ROLES names the figures that the phase bounds (``i``, ``o``, ``f``, or ``-`` for none)
   * - ``readout NAME FRAGMENTS OUT``
     - over the readout of the next datagram to leave, fail under OUT words out per 1,000 cycles, or under FRAGMENTS fragments per 1,000 cycles in its first even number of cycles
   * - ``measure NAME``
     - latency of the datagram that the next fragment completes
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
     - ``reg_ack`` may rise within three ``reg_clk`` and three ``clk`` periods after ``rst_n`` falls, since the acknowledge can already be on its way, but not from then until three ``clk`` edges after ``rst_n`` rises
   * - four states
     - no control output (``in_ready``, ``out_valid``, ``out_first``, ``out_last``, ``out_hdr``, ``reg_ack``) is unknown after the first reset
   * - rates
     - every rate phase and readout meets its goals; a miss fails the run after the last phase, so that every phase and figure is printed, and a window that is still open where its traffic ends fails at once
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
     - A pause inside the first fragment, the last fragment first, and fragments 1, 3, 2 and then the last. Fragments of odd word counts with gaps of 0 and 1 cycle. Four new datagrams in one set on consecutive slots and a refused fifth. A duplicate last fragment while the output is held. An overlap with the next fragment right behind it and new datagrams after it. A quota and a cap that run out in mid-datagram, and the largest datagram exactly at the cap. One page left for an IPv6 first fragment that needs two. The pressure reclaim of the least recently used datagram. Counter clears, unused bits, unlisted addresses and ignored address bits 1:0. A class at its quota limit of 4 pages whose datagram is dropped, then a new datagram of the class that needs a page: right behind the dropping fragment (dropped for ``quota`` or accepted), and with its descriptor one cycle past the release bound after a drop for ``quota`` and for ``overlap`` (accepted). The output gaps of a datagram whose words join two fragments.
     - Datagram checks, Reclaim, Reassembled output, Registers, Requests that meet
     - R2, R3, R4, R5, R6, R10, R11, S1, S8
   * - ``timeout``
     - With ``TICK`` at 256 and ``TIMEOUT`` at 4, a complete datagram is held at the output past its timeout beside one that times out. An open datagram outlives its timeout while ``timeout_enable`` is clear and times out once it is set. Then 600 fragments run at full rate while abandoned datagrams time out, and the run ends with every page free.
     - Reclaim, Requests that meet
     - R1, R5, R12
   * - ``workload``
     - the read latency and the seven rate phases below, and the activity for power
     - Workload figures
     - R1, R11, S2, S3, S4, S5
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

Review items S1, S2 and S3 are covered by the ``directed`` case with one page left and by the ``workload`` phases ``interleaved_96`` and ``back_to_back_96``. The ``directed`` run also sends a 96-byte datagram as its last fragment, then its first fragment before the head and its middle fragment right behind it (S6). ``reverse`` and the phase ``reversed_96`` cover S5, and ``long_readout`` and the phase ``one_word_32`` cover S4. The wait of the page manager's splice in S4 is internal and no port shows it, so the bench does not measure it. ``long_readout`` checks only its effect at the ports, through the class charge that a drop during the readout must return within the release bound. R7 and R13 concern the layout and are covered by the flow's checks.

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
   * - ``one_word_32``
     - IPv4 datagrams of a two-word header fragment and 24 one-word fragments, 26 words in every 50 cycles at one fragment every two cycles
     - 2,000 after 300
     - 520, 520, 500
     - fragments

``FIGURE in_words_per_kcycle`` and ``FIGURE out_words_per_kcycle`` are the lowest rates over the phases whose fragments have two words or more, and ``FIGURE fragments_per_kcycle`` is the lowest over the phases of one- and two-word fragments. ``fragments_1480`` bounds only the input figure, because its output can carry no more than 140 words for every 142 that arrive. The testbench prints the figures after the last phase, with the phase that gave each, and every phase's rates as its window closes.

The results below are from the bench runs ``workload`` (seed 5) and ``reverse`` (seed 10) at commit 8c5c82d, on the RTL of commit 11cf385.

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
     - 247
     - 941 (missed)
     - 943 (missed)
   * - ``one_word_32``
     - 500
     - 520
     - 520
   * - ``reverse_96`` (run ``reverse``)
     - 333
     - 1,000
     - 1,000

This gives ``in_words_per_kcycle`` 941 and ``out_words_per_kcycle`` 943 (both from ``shuffled``), ``fragments_per_kcycle`` 500 (from ``in_order_64``, with ``one_word_32`` equal) and ``read_latency_cycles`` 5. Because the run fails on ``shuffled``, the sign-off command takes no figure from it.

The ``directed`` run also measures one IPv6 datagram of 1,232-byte fragments on an idle block, whose payload words join one fragment to the next. No two of its words may be more than 6 cycles apart, the read latency of the plan.

``long_readout`` measures the readout of its datagram of 145 pages (146 words) from its first word to its last. At commit 8c5c82d it sent 146 words in 146 cycles, and the input took 73 fragments in those cycles (500 per 1,000 cycles).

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
     - within the allowance after ``rst_n`` fell
     - the written value or 145 (a read returned either)
   * - core
     - after the reset
     - the written value (a read returned 145)
   * - register
     - before the reset, or abandoned
     - the written value, or the old value if the write was abandoned
   * - both
     - any
     - 145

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

Seven drawn mutants are still not caught. Three change nothing at the ports. One reads the link register file in idle cycles, and no unit takes that data, because each takes a response only in the cycle after its own grant. One changes the reset value of the registered LRU victim, which is loaded again in every cycle and is used only with its valid bit, which resets low. One lets the register bridge start the same access in each cycle until the acknowledge rises. That repeats a write or a counter clear within one handshake, which only moves it within the time that the Registers chapter leaves free. A fourth writes the context and closing flag of the eighth pending entry while that entry is empty, and both are written again when it is filled. Two need more than 96 datagrams open at once (the time stamp of context 116 and the LRU pointer of context 99). The Interface chapter does not give the number of contexts, so the model takes the lower bound of 96 and no run opens more. The last lets context 61 leave the draining state before its fragments in flight have retired. The context engine still discards those fragments as stale, and no run has shown a difference at the ports.

The checks that came with the rate phases, ``long_readout`` and the cases of review items S8 and S9 were each seen to fail. Copies of ``reverse.txt`` whose window outlasts its traffic, or that ask for 334 fragments per 1,000 cycles, fail with the open window and with a rate miss. A copy of ``directed.txt`` that sends the new datagram of the dropped class right behind the drop, where it must be accepted, fails at the next drain with that datagram missing. On the RTL of commit 4954e5a the phases ``reversed_96`` (940 words in, 923 out), ``shuffled`` (810, 811) and ``one_word_32`` (480 fragments per 1,000 cycles) failed, as did the readout of ``long_readout`` (82 fragments per 1,000 cycles) and the cut fragment of ``resets``, whose rest was stored into the next datagram. An earlier version of the input port's fix for review item S9, which went back to taking words after the first one that it dropped, failed ``resets`` and a trial case with two or three words without ``in_first`` after ``in_last``, and passed with one such word.

The row of Requests that meet for a fragment accepted while the last missing fragment of its datagram is still being stored has no run. The RTL drops the complete datagram there with cause ``overlap``, where the Interface chapter discards the fragment without a count, and a run that fails on the RTL would stop the mutant check.
