Design review
=============

The plan was reviewed before design work from the requirements and the plan alone. Each finding below was shown with a failing case worked through the plan, and the plan was changed where a fix is given. Items R1 to R13 come from the first review and S1 to S3 from a second reading of the plan. S4 to S9 come from a review of the storage units after they were changed to name each fragment's pages at its descriptor, made from the requirements, the plan, the interface chapter and the unit chapters alone. S10 to S15 come from a review of the bank schedule in which the reader names its bank, made from the requirements, the plan and the unit chapters alone before that RTL was committed. S16 to S22 come from a review of the schedule in which the writer places the pages and parks words, of the late successor of an inner fill and of the lookup's holding register, made from the requirements, the plan and the unit chapters alone after that RTL was written. S23 to S25 come from a review of the schedule in which the reader always keeps its bank and the writer waits in a queue of 20 words, made from the requirements, the plan and the unit chapters alone after that RTL was written. S26 to S30 come from a review of the gated memory clocks, made from the requirements, the plan, the interface and unit chapters, the RTL and the macro models after that RTL was written, with the clock tree databases of the flow at that time. S31 to S42 come from a review of ECO 1, made from the interface chapter's change, the RTL patch, the ECO method and the changed netlist after they were written. S43 to S55 come from a review of the spare cells of release 1.5, made apart from their plan, from the requirements, the plan's Spare cells section, the spare stage and check, the RTL of ECO 1's patched copy and release 1.5's first final layout (run r30). Four likely fixes of control logic (S43 to S46) were made in metal on copies of that layout's final database and timed with the flow's extraction (run r31), and the plan and the release layout take the fixes given. S56 to S61 come from a review of ECO 2's plan (the ECO method, ECO 2) made apart from it, from the requirements, the interface chapter, the RTL patch, the plan and release 1.5's layout, with proofs of the named nets' functions on release 1.5's final netlist and timing of release 1.5's routed database with the flow's extraction (run r36); the layout of run r35 was read to confirm findings. It found no high or medium fault. S62 to S71 come from a review of the plan's 1 GHz grade section, made apart from it, from the requirements, the plan, the timing study of release 1.6's layout at 1.000 ns (run r40), the sign-off reports of the grade's layouts (runs r41 and r42) and timing sessions of its own on those layouts with sign-off's parasitics or extraction rules (run r43). It stopped at five serious faults, two high and three medium. The RTL was checked against each case. Runs are those of the verification chapter. S72 to S81 come from a review of the plan's Tile derivative section, made from the requirements and that section alone before the tile's first layout, with its figures recomputed from the kit's LEF, Liberty and wire RC. It stopped at five serious faults, one high and four medium, and gave five lesser points. S82 to S90 come from a review of the plan's Single-port link table section, made from the requirements, that section and the unit chapters alone before the derivative's RTL was written, with the macro's LEF and Liberty. It stopped at five serious faults, three high and two medium, and gave four lesser points. The section was then changed as given, and the RTL follows the changed section. S91 was found by the bench on the derivative's first RTL, not by a review, and the section was changed again before the layout. S92 was found by the run ``link_worst``, written apart from the RTL, and is not fixed. S93 comes from the comparison of the port traces of ECO 2's copy and the derivative in every run of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each fragment starts a new page, so 96-byte fragments need four link accesses every three cycles, and a single-port link table throttles both streams to 750 words per 1,000 cycles. Splices and free-chain refills then find no slot.
     - high
     - Link table on the two-port register file, write port for the writer, read port for the reader, refills and splices ahead of them below a low watermark of the free-page queue. The pool is empty only when queue, chain and fresh-page counter are all empty.
     - ``workload`` phases ``fragments_1480`` and ``back_to_back_96``, ``timeout`` (ends with every page free)
   * - R2
     - A 48-word fragment whose state was written back at its descriptor leaks pages when the next fragment links to a stale tail, and completion can be pushed before the first fragment is stored.
     - high
     - At the descriptor the engine updates the holes, reserves the pages, names the fragment's first and last page and links them into the chain, so the tail is never stale. Completion is tested only when the writer reports that the fragment's last word and link entries are written.
     - ``directed`` (pause inside the first fragment, last fragment first, quota out in mid-datagram)
   * - R3
     - The last page of a datagram kept the link entry of its previous use, so its start bank was read from stale data.
     - high
     - Every page entry is written once when the page is finished, and the readout descriptor carries the head page and its bank.
     - ``random_1``, ``random_2`` (start banks of both parities), gate-level runs from random memory contents
   * - R4
     - Two new datagrams in one set two cycles apart: the second reads the set before the first one's write lands and erases it.
     - high
     - Pending way writes are merged into every later read and write of the same set.
     - ``directed`` (four new datagrams into one set on consecutive slots, then their next fragments)
   * - R5
     - A duplicate of the last fragment, a timeout or a pressure reclaim drops a datagram that is complete but waiting for the output, and frees pages that the reader will walk.
     - high
     - At completion the datagram leaves the set, the LRU list and the timeout scan. Only the reader releases its context and pages.
     - ``directed`` (duplicate last fragment with the output held), ``timeout`` (complete datagram held past its timeout)
   * - R6
     - A context dropped at fragment k is reallocated while fragment k+1 is still in flight to it.
     - high
     - A dropped context returns to the free list only when no fragment of it is in flight, and those fragments are discarded.
     - ``directed`` (overlap with the next fragment and a new datagram right behind it)
   * - R7
     - Horizontal M8 straps over horizontal rails reach about one rail in ten.
     - high
     - Vertical M9 straps with stacked vias to every rail, tied by M8 straps. The M8 ties are narrow and centred on a rail of their own net, because a wide tie covers rails of both nets.
     - flow check of supplies in CI, ``ir`` of the sign-off run
   * - R8
     - A clock-gated quota counter gets no clock edge during a core reset and keeps its count.
     - medium
     - The clock gate wrapper ORs the synchronized reset into the enable.
     - ``resets`` (core reset in mid-traffic, then every register and quota read, then traffic)
   * - R9
     - A core reset cuts the core-side acknowledge to a short pulse, and ``reg_ack`` rises with reset data while the core is in reset.
     - medium
     - Each side of the bridge sees the other side's reset through a synchronizer and restarts its half of the handshake. The outcome of a request that meets either reset is stated in the interface chapter.
     - ``sweep`` (each reset alone and both together in each cycle of a register transfer), ``resets``
   * - R10
     - Filling an inner hole needs the link entry of the page before the hole, which costs a read and a write.
     - medium
     - One extra read through the read-port arbitration and one extra write, stated in the unit chapters.
     - ``directed`` (fragments 1, 3, 2 and then the last), ``random_1``, ``random_2``
   * - R11
     - A word that joins the end of one fragment to the start of the next leaves seven or eight cycles after the first part's grant.
     - medium
     - A word is timed from the grant of its later part, and earlier lanes wait in the merge stage.
     - ``directed`` (1,232-byte IPv6 fragments on an idle block, no two words more than six cycles apart)
   * - R12
     - At one fragment every two cycles the state memory has no slot for a reclaim.
     - medium
     - A reclaim takes the slot of one fragment and holds the input for two cycles. The rate phases run without reclaims.
     - ``timeout`` (reclaims under full traffic, checked against the model)
   * - R13
     - The descriptor side alone brings the north band to about 77% density.
     - medium
     - The page manager, its queues and the quota counters move to the south band.
     - floorplan check in CI (utilization of each band)
   * - S1
     - Header words need storage, but pages were reserved from ``in_length`` alone. An IPv6 first fragment with two header words and 64 payload bytes takes two pages with one reserved, so the writer runs out after the check has passed.
     - high
     - Header words are stored in the first pages of the offset-0 fragment, and the reservation, quota and cap count header and payload words.
     - ``directed`` (one page left for an IPv6 first fragment that needs two)
   * - S2
     - Datagrams A and B interleaved at full rate as three-word fragments make the reader lose a cycle at each fragment if every fragment starts in the writer's current bank, so the output falls to 857 words per 1,000 cycles.
     - high
     - Start banks continue the chain: a fragment appended at the tail continues the tail's alternation, an inner fill continues the fragment before the hole, and a new datagram starts in the bank after the last word of the datagram that closed most recently, since the reader takes datagrams in closing order. The writer's word queue (12 words then, 20 since run r19) lets a word behind the oldest one be written first, which absorbs the bank breaks.
     - ``workload`` phase ``interleaved_96``
   * - S3
     - Two back-to-back three-word fragments need four context-memory writes in six cycles, which hold three fixed write slots.
     - high
     - The engine names a fragment's first and last page at its descriptor and links it into the chain there, so each fragment has exactly one read and one write of the context memories. The writer holds the fragment's words until that decision, and its last-word report only retires the fragment and tests for completion.
     - ``workload`` phase ``back_to_back_96``
   * - S4
     - The storage change writes the predecessor's last page entry for every fragment after the first, so the link write port carries up to one write per cycle with fragments of one to three words. A datagram of 145 one-word fragments read out beside two-word fragments at full rate lets free-page spills take the write port, and the input falls to one fragment in four cycles for about 130 cycles. A splice can wait a whole datagram for a free write cycle.
     - medium
     - The link budget in the plan now counts a write per page and per predecessor. A freed page that follows the free chain's tail spills without a write, a predecessor write merges into its page's own entry while that is still to be written, and a splice goes ahead of the writer after 8 cycles. The run then showed that the input was held by the completion queue of four datagrams, which filled behind the long readout, and the queue now holds 16.
     - ``long_readout`` at 11cf385: 73 fragments in the 146 cycles of the readout (500 per 1,000 cycles, against 178 with the queue of four). ``workload`` phase ``one_word_32`` gives 500 fragments per 1,000 cycles. The splice's wait is not seen at the ports.
   * - S5
     - Datagrams of two three-word fragments sent last fragment first start the head in the bank where the previous datagram ended, so the reader loses a cycle at every datagram and moves six words in seven cycles.
     - high
     - Reading one word ahead and swapping it back would take a seventh cycle for the word read early. The reader now names the bank of its next word one cycle ahead and the writer takes the other (the plan, section Memories, with the cycle model of the schedule).
     - ``reverse`` at 11cf385: 1,000 words in and out per 1,000 cycles (857 before), and ``workload`` phase ``reversed_96`` the same
   * - S6
     - An inner fill could read a stale link entry when the fragment before the hole was decided but its last page entry was not yet queued (last fragment, then the first before the head, then the middle in the next slot).
     - high
     - The sequence ran as stated and the datagram came out whole, so the case did not hold at the timing that the directed run gives.
     - ``directed`` (last fragment first, then the first and the middle back to back)
   * - S7
     - ``GRANT_DELAY`` was read as 13 cycles from the unit chapters, which would make the measured latency one cycle short.
     - high
     - The case did not hold. A probe of the RTL simulation on the workload's first datagram gave 14 cycles from the last word accepted to the first page read and 5 cycles from there to ``out_data``.
     - ``workload`` (``read_latency_cycles``)
   * - S8
     - The quota and cap charges of a dropped datagram return to the counters a few cycles after the drop, so a fragment of the same class checked in between can be dropped for ``quota`` where an untimed model accepts it.
     - medium
     - The interface chapter states that the pages and the class charge return once the datagram's fragments still being stored are stored, and at most 64 cycles after the drop, and that a fragment checked in between sees either. The reference model returns them 64 cycles after the drop.
     - ``directed``: a fragment right behind the drop saw the charge still held and was dropped for ``quota``, which the case allows, and one 65 cycles after the drop was accepted. With that gap set to 0 the run fails. ``long_readout`` repeats the late case beside a long readout.
   * - S9
     - A fragment cut off by a core reset has no defined outcome if the parser sends the rest of it after the reset, without ``in_first``.
     - low
     - Between fragments the input takes and drops every word without ``in_first``, which the interface chapter states.
     - ``resets`` at 11cf385 passes; before the fix the rest of a fragment cut by a core reset was stored into the datagram that followed it
   * - S10
     - The word behind the oldest may finish a fragment's single-word last page first. Under reader-named banks the oldest word can then wait many cycles, and if the fragment were reported at the write of its last page, the reader could walk a stale link entry.
     - high
     - The case did not hold in the RTL, where the report rides on the link write made last in time. The writer chapter now says so.
     - ``workload`` phase ``shuffled``, which checks every word of datagrams whose fragments arrive in random order
   * - S11
     - Inner fills that arrive in reverse order and meet only their successor all start in the bank after the fragment before the hole, so the chain holds a run of words in one bank. The reader names that bank for the whole run and the writer cannot write for as long, which held the input for 96 cycles with a run of 100 words in a cycle model of the chapters.
     - medium
     - The writer never keeps one bank for more than two cycles, and an inner fill that meets only its successor is placed so that its last word precedes the successor's bank.
     - ``workload`` readout ``fills_reversed``: a datagram of 143 pages whose one-word inner fills arrive from the end back moves 144 words in and 144 out over its 144-cycle readout, 1,000 each per 1,000 cycles; 672 out without the placement of such fills
   * - S12
     - Spill writes are not limited to one per datagram. With the queue at full and a page taken every second cycle, every second freed page meets a full queue while its chain predecessor went into the queue, so a datagram of 17 pages costs 9 spill writes on a full write port.
     - medium
     - A freed page that follows the spilled tail goes on spilling while the queue is at least half full, at no cost.
     - ``long_readout``
   * - S13
     - The engine's successor read came after the reader on the link read port, so an inner fill waited as long as the reader walked one-word pages.
     - low
     - Successor reads go ahead of the reader, whose walk runs up to four pages ahead of its reads.
     - ``workload`` phase ``shuffled`` and readout ``fills_reversed``
   * - S14
     - A word held back by credits names no bank, so one cycle of ``out_ready`` low can cost two output cycles.
     - low
     - A word held back by credits names its bank in the cycle after a read.
     - ``random_1``, ``random_2`` (``out_ready`` paced)
   * - S15
     - The plan put the bank select at R2 while the reader chapter puts it before R1, the writer chapter gave the lookup three cycles where the lookup chapter gives four or five, and the writer chapter still said that a word out of phase waits one cycle.
     - low
     - The plan and the writer chapter were corrected.
     - none needed
   * - S16
     - A one-word inner fill whose successor comes a cycle late (read granted a cycle after it reached D, because a refill went first) and the next fill of the same hole, decided in the following cycle, write the same record in one cycle: the late successor and the merged predecessor write of the next fill. If the late successor wins, the next fill drops out of the chain.
     - high
     - The RTL gives the merged predecessor write precedence, and the next fill's own query gets the late successor through forwarding, so the chain reads fill, next fill, successor. A predecessor write whose target entry is queued in the same cycle is queued behind it, as before. The writer chapter gives the precedence.
     - no run reaches the same-cycle case (a probe counted it 0 times over every run); ``random_1``, ``random_2`` and ``timeout`` take 69 to 79 late successors each
   * - S17
     - A fill whose successor read is granted while its verdict cannot be taken (the writer's link queue full behind an aged splice) would lose the response, which exists for one cycle only.
     - high
     - The case did not hold in the RTL. The successor goes late only when the verdict is taken in the cycle of the grant. Otherwise the response is kept as before and the verdict carries it. The context chapter now says so.
     - ``random_1``, ``random_2``, ``timeout`` and ``workload`` (8 grants without a verdict in the same cycle, counted by a probe, each decided with the response in the next cycle); no run holds the response for a further cycle, which the coverage of run r17 shows as the engine's unreached state ``SUCC_HAVE``
   * - S18
     - With the writer given banks 0, 0, 1, 0, 0, 1, a second parked word waits 4 cycles and the slots held behind it bring the word queue to 12, so the input slows, where the writer chapter said that a word waits at most two cycles.
     - medium
     - The chapter gives the bound (a parked word is written within 6 cycles) and states that such runs cost input cycles. The random-order figures of the verification chapter include the cost. Since run r19 the word queue holds 20 words and absorbs such waits, and the reader keeps its bank (S19).
     - ``workload`` phase ``shuffled`` (995 in and 994 out per 1,000 cycles in run r18, 1,000 and 1,000 in run r19)
   * - S19
     - The reader chapter says that the reader reads one word per cycle whatever the banks, while a run of three chain words in one bank costs it a cycle at the two-cycle limit, even when the writer has nothing to write.
     - medium
     - The writer gets the other bank after two cycles only while it waits for that bank, and the reader and context chapters state the cost. Since run r19 the reader always keeps the bank that it names and the writer waits in a queue of 20 words, so the run costs no cycle.
     - ``workload`` phase ``shuffled`` (994 out against 990 before the fix, 1,000 since run r19)
   * - S20
     - The page manager chapter says that a successor read waits for pending writes, while the context chapter forwards them from the writer, and neither says whether a write made at the link table in the cycle of the query is still pending.
     - medium
     - A queued write is answered by the writer through the cycle in which it is made, and no read is issued for a page that the query hits. The page manager chapter was corrected.
     - ``workload`` readout ``fills_reversed`` and phase ``shuffled``
   * - S21
     - Records freed in verdict order could let more closing fragments be decided than the engine's hold queue of four descriptors takes.
     - high
     - The case did not hold in the RTL: a closing fragment waits in stage D while the hold queue is full. The context chapter now says so.
     - ``long_readout`` (completion queue full for most of the readout)
   * - S22
     - The plan's table of the grant delay gives the lookup 3 cycles and the writer 3 where the chapters give 4 and 2, the writer's fixed delay to ``frag_done_valid`` ignores reports held for an older fragment, and the input port chapter still says that a descriptor is taken at most every second cycle.
     - low
     - The plan and the chapters were corrected.
     - none needed
   * - S23
     - With the writer placing pages by its own phase, one-word fragments of a datagram between three-word fragments of another at full rate are written every fourth cycle in one phase, so all of the datagram's one-word pages fall into one bank. The reader, which keeps the bank that it names, then holds it for the whole run, and the oldest word and both parked words of the writer wait for it while the input stops.
     - high
     - A one-word fragment keeps its planned bank at any queue fill and can be parked while it waits. The plan and the writer chapter say so.
     - ``workload`` phase ``one_and_three_words`` (945 words in and 944 out per 1,000 cycles before the fix, 877 and 871 on release 1.1, 1,000 and 1,000 after it)
   * - S24
     - A parking place taken after a run of two chain words in one bank stays taken while the reader alternates, so a third such run stops the writer, and a head whose word behind finishes a page of a later fragment can't be parked at all, where the writer chapter said that two breaks in a row cost no cycle.
     - medium
     - The writer chapter now states both limits. Each such cycle costs the writer a cycle, which the queue of 20 words absorbs at the rates of the workload.
     - ``workload`` phases ``shuffled`` and ``one_and_three_words`` (1,000 words in), and 20 other random orders (1,000 words in)
   * - S25
     - The lookup's eight in-flight entries cover 14 cycles from admission to retirement at one fragment every two cycles, and a fragment with ``N`` unwritten words ahead of it retires about ``N`` - 1 cycles after its admission, so after a long writer wait (``N`` about 19) two-word fragments slow the input through ``desc_ready`` until the queue drains, where the writer chapter said that the queue's spare slots absorb such a wait.
     - medium
     - The writer chapter gives the bound of about 15 unwritten words for two-word fragments. ``FLIGHTS`` stays 8, because no rate window of the workload fills the in-flight table.
     - every phase of ``workload`` and 20 other random orders (a probe counted no cycle with the table full in any rate window)
   * - S26
     - Each memory clock gate of the RTL (ICGx1 in RVT) drives a macro clock pin of 25 fF and its wire alone. At the clock tree stage it gave slews of 290 to 394 ps at the pins at SS, against 227 ps in the macros' views, and 188 to 216 ps of delay.
     - medium
     - The clock tree stage places each memory gate beside its macro's clock pin and gives it the drive of an ICGx4 in LVT, as it sizes any cell. The flow chapter says so.
     - the flow's ``cts_memory_clock.rpt`` and sign-off's ``electrical`` check of the release run
   * - S27
     - With the gate in the memory clock path, the walk up the branch chose nets from delays taken before the buffer moved, and the context memories came out 13 to 25 ps ahead of their flops where the plan asks for about 60 ps for the macros' 50 ps of hold.
     - medium
     - The walk now climbs a second time with the delay that the first round gave, and then times three buffer sizes on the chosen level and the levels next to it. The levels of a branch lie 20 to 40 ps apart, so the advances are 31 to 93 ps (run r23), and no memory pin needed a hold buffer. The plan gives these advances.
     - the flow's ``cts_memory_clock.rpt``, and hold at FF in sign-off's ``slack`` check
   * - S28
     - Each memory enable now also ends at the gate, whose clock is earlier by the gate's delay and whose setup is larger than the macro pin's, so the enable paths lose about 63 ps.
     - low
     - No change. The latest of them, the page bank enables and the link table's read enable, kept 132 to 224 ps of slack at the clock tree stage.
     - setup at SS in sign-off's ``slack`` check
   * - S29
     - An idle cycle now gives the macro models no edge, so their output holds the last read word instead of going unknown, and the bench no longer shows a consumer that takes read data after a cycle without a read. The context engine's stage B does so for a dropped fragment, whose state it loads without a read and never uses.
     - low
     - No change, since the RTL stays as it is apart from power changes. The verification chapter lists the weakness.
     - none can show it; ``directed`` makes such a drop
   * - S30
     - The plan, the flow chapter and the integration notes did not describe the gated memory clocks, which leave reset out of their enables unlike the other gates.
     - low
     - The documents now describe them. Reset stays out, because no memory is read or written during a reset or in the cycle after it.
     - none needed
   * - S31
     - A counter at 0xFFFFFFFF is cleared in the cycle in which it counts. The clear opens the gate whatever ``full`` is, and the register takes 1 from the clear branch, as Requests that meet in the interface chapter asks for a full counter too.
     - low
     - No change. A simulation of the changed netlist made for this review, which forces the counters' register inputs and hit registers and checks every counter in every cycle, gave 1 for each of the eleven counters and no other mismatch. On release 1.3's netlist the same bench failed, with every counter at 0 after three counts from 0xFFFFFFFD.
     - ``g_counter[i].clear_value`` of ``make proof``, sign-off's equivalence, the directed counter test (a clear of the size counter swept across its count at 0xFFFFFFFF, ``make eco1-saturation`` and its netlist targets)
   * - S32
     - A drop of each cause (``set_full`` among them) meets its counter at 0xFFFFFFFF while the next drop counter is cleared in the same cycle. The shared sum is 0 then, but it only reaches the full counter's register, whose gate stays shut, and the cleared counter takes its clear value and never the sum.
     - low
     - No change. The review's simulation read 0xFFFFFFFF from the counting counter and 0 from the cleared one for all nine causes.
     - ``g_counter[i].saturate`` and ``g_counter[i].clear_value``, with every other counter's inputs free, and the directed counter test (a size drop at 0xFFFFFFFF beside an overlap drop and a clear of holes, two cycles apart because the engine reports one drop a cycle)
   * - S33
     - The nine drop counters share one incrementer, which holds only while at most one ``drop_hit`` bit is set. This is guaranteed, because the bits decode the one registered ``drop_cause`` behind the context engine's single ``drop_valid`` register. If two bits were set (only a scan load can do that), both open counters would take the OR of their values plus one, and a counter beside a full one would go to 0. Release 1.3 merges two such counts in the same way.
     - low
     - No change.
     - ``event_stage`` and ``one_cause`` of ``make proof``
   * - S34
     - The new enable path starts at the counter's own registers, which are clocked through the gate, and ends at that gate's ``ENA``. ``full`` changes only after a gated edge, while ``clk`` is high and the gate's latch is shut, so a glitch of the OR tree can't reach the gated clock. The reset input of each enable gate (the synchronized core reset) and ``SE`` (``scan_en``) are not touched.
     - low
     - No change. The ECO's path report (``eco1_paths.rpt``) gives a worst setup slack of 523 ps at SS through the new cells (``ENA`` of the ``pool`` counter's gate ``g_drop[6]`` at 850 ps against 1,373 ps required) and a least hold slack of 107.6 ps at FF.
     - setup and hold of the clock gating checks in sign-off's ``slack`` check of the ECO's configuration
   * - S35
     - Scan shift of the changed netlist. A comparison of the release 1.3 and ECO final netlists made for this review shows 121 new cells, no cell removed, and exactly eleven pins changed, the ``C`` inputs of the eleven ``OR3x1`` gates that drive the counters' ``ENA``. No scan connection changed. In shift the gates are open through ``SE``, so the new cells are not exercised there, and equivalence sees them only with ``scan_en`` low.
     - low
     - No change. The shift simulation of the changed netlist passed all 16 chains, judged again from its log.
     - ``make eco1-scan-shift``, sign-off's equivalence
   * - S36
     - The four-state reset check looks only at the control outputs and the ``ID`` read, so neither ``make eco1-xcheck`` nor ``make eco1-xcheck-netlist`` reads a counter, and a counter left unknown after reset would pass both. In the changed netlist an unknown ``full`` can't hold a gate shut in reset, because the reset input of the enable gate is 1. The netlist run also takes the clock gate's model from the kit only because that file is read last.
     - low
     - The ECO's patch now changes the patched copy's four-state bench to read the eleven counters after reset and require 0. It passes on the patched RTL and on the changed netlist, and fails when ``FRAGMENTS`` keeps its value in reset (``eco1_fragments_unreset`` of ``make eco1-bad-sources``). The review's simulation had also started the changed netlist with every register unknown and read 0 from all eleven counters after reset.
     - ``make eco1-xcheck`` and ``make eco1-xcheck-netlist``
   * - S37
     - The layout script's trace of each gate's enable. For all eleven counters the traced pin is ``C`` of the ``OR3x1`` that drives ``ENA`` and sees the hit true, for ``drop_hit[8]`` through its ``QN`` and one inverter. The inverted branch (``NOR2`` and ``OR2``, giving not hit or full) is correct but no counter takes it. Each OR tree has exactly 32 leaves, the ``QN`` of bits 0 to 31 of its own counter once each, and ``QN`` is the inverted count only because synthesis keeps every register's polarity, which the script does not check.
     - low
     - No change, since equivalence fails on a wrong pin or a flipped register. The review's simulation of the changed netlist showed every counter stopping at 0xFFFFFFFF.
     - sign-off's equivalence, the directed counter test on the final netlists of releases 1.4 and 1.5 (all eleven counters stop at 0xFFFFFFFF)
   * - S38
     - The ECO method (Layout edit) lists twelve cells for each counter under "eleven new cells", and the layout holds yet another tree, nine ``OR4x1``, one ``OR5x1`` and one ``AND2x2`` per counter, because timing repair merged one ``OR4x1`` and the ``OR2x2`` into an ``OR5x1`` named ``remap*``. The picture of the new cells keeps only ``eco1_*`` cells and leaves these eleven out. The method and the flow chapter say that only nets whose pins changed are routed again. The script removes only their wires, but the final DEFs differ in 393 nets of release 1.3, 363 with changed pins and 30 with the same pins that the detailed router moved. The edit's summary gives 484 nets routed again and sign-off's frozen check 514.
     - low
     - The ECO method and the flow chapter now give the tree as built and the nets as sign-off counts them. The layout script gives the cells that repair makes the prefix ``eco1_``, so the picture and the path report keep them.
     - sign-off's goals of 300 cells and 2,000 nets (121 and 514)
   * - S39
     - The Registers section of the interface chapter says that a full counter keeps 0xFFFFFFFF until it is written, but a core reset also clears it.
     - low
     - Say "until it is written or the core is reset".
     - ``g_counter[i].reset_zero``, the directed counter test (a core reset clears all eleven full counters)
   * - S40
     - Documents of the two releases. The interface chapter, the unit chapter on registers and counters and the tools chapter give both releases, but the README names release 1.3 as the last release and says that later commits change documents only, which the ECO's commits no longer bear out.
     - low
     - The README should describe release 1.4, with its sign-off figures, before it is released.
     - none needed
   * - S41
     - The proof chapter of ECO 1 (Running) says that induction closes at depth 3, the proof's configuration says 4, and the log of ``make proof`` shows induction succeeding after it tried steps 6 and 5.
     - low
     - Give one figure, taken from the log.
     - none needed
   * - S42
     - The read of a full counter and a write of a non-zero value. The proof leaves out the read path and no bench run counts to 0xFFFFFFFF, so no project test reads 0xFFFFFFFF. The read multiplexer is that of release 1.3, and a write of any value clears, as the interface chapter says. The reference model reads the smaller of its count and 0xFFFFFFFF and clears to 0, which agrees with the interface chapter.
     - low
     - No change. The review's simulation read 0xFFFFFFFF at the register port from all eleven counters of the changed netlist, also while one counted, and 0 after a write of 0xFFFFFFFF.
     - sign-off's equivalence, the directed counter test (a read of ``FRAGMENTS`` swept across the count that fills it, a write of 0x12345678 that clears a full counter, on three counters)
   * - S43
     - A changed enable in the register file. A ``TIMEOUT`` write of 0 or 1, which the interface chapter leaves undefined, is to be ignored, so the enable of ``u_timeout_gate`` in ``fre_regs.sv`` becomes ``timeout_write & (|access_write_data[7:1])``. In the netlist the gate ``u_regs.u_timeout_gate.u_cell`` stands at (56.8, 23.6) um and its ``ENA`` comes from the ``AO21x1`` ``_059142_`` at (57.3, 18.5), which is the write strobe and word 2 decode or reset. Bits 1 to 7 come from the ``QN`` of ``u_bridge.access_write_data[1]`` to ``[7]``. The fix takes 8 spares, all from cluster 25 at (55.7, 10.4): two ``NAND2x1``, the ``AOI21x1`` and the ``OAI21x1`` used as two more NAND gates with one input left on the tie, two ``NOR2x1``, one ``INVx2`` and the ``AND2x2``, which cuts ``A2`` of ``_059142_`` from the decode. The cluster is 0.6 to 3.5 um from the data flops and 8.5 um from the ``AO21``, 17 nets were routed again and no new net is longer than 8.6 um. Measured setup slack at ``ENA`` went from 536.4 to 513.7 ps (through the decode pin from 561.3 ps) and hold from 150.1 to 127.9 ps. All 350,038 cells kept their master and place and the router reported no violation, so the fix is metal only.
     - low
     - No change to the plan for this case. One cluster is enough, but this fix alone uses every cell of cluster 25 that can act as a NAND gate, both ``NOR2x1`` and the ``AND2x2`` (see S49).
     - the review's metal-only edit of a copy of run r30's final database (run r31)
   * - S44
     - A new term in the context engine's drop decision. The tiny-fragment rule of Security Considerations for IP Fragment Filtering (section 3.2) drops an IPv4 fragment with offset 1 as an overlap, so in ``fre_context.sv`` ``overlap_bad`` gains ``~c_op.ipv6 & (c_op.offset == 1)``. Synthesis left no ``overlap_bad`` net. The causes are merged into the compound gates at the ``D`` pins of ``u_context.d_cause[2:0]`` (``_078490_``, ``_078494_``, ``_078496_``, at y 52 to 66 um, beside the page manager's checks), while the offset zero detect (``_068781_``, ``_068782_``) lies at y 328 to 330 um beside the hole memories and ``c_size_bad`` at y 298.5 um, so the fix must cross 265 um. It takes 13 spares from five clusters: two ``NAND2x1``, the ``NOR2x1`` and the ``AND2x2`` of cluster 5 in the north, one ``BUFx2`` each of clusters 23, 49 and 64 as repeaters, and two ``NAND2x1``, both ``INVx2``, the ``OR2x2`` and the ``AND2x2`` of cluster 56 in the south, which change the three cause bits before their hold multiplexers. The new wire is about 282 um in four runs of 67 to 76 um. Measured setup slack at ``d_cause[0]``, ``[1]`` and ``[2]`` went from 61.8, 78.9 and 57.2 ps to 25.1, 17.2 and 24.2 ps, so ``d_cause[1]`` becomes the block's worst path (before it, the flow's worst was 30.7 ps on a ``scan_en`` path and sign-off's worst functional path 43.9 ps, ``u_writer.link_head[0]`` to ``u_pages.charged[8]``). The long run itself keeps 210.7 ps. Hold did not change. 27 nets were routed again with no violation and no cell changed.
     - medium
     - No change for the fix itself. The plan must allow for a control fix that joins both ends of a pipeline stage spread over the block and uses repeaters from clusters on the way (S47), and the cost on the cause paths (S48).
     - the review's metal-only edit of a copy of run r30's final database (run r31)
   * - S45
     - A flop added to a control path. The context engine waits one cycle more after the page manager's hold falls, so ``admit_ready`` in ``fre_context.sv`` also needs ``~page_hold_q`` with ``page_hold_q <= page_hold``. ``page_hold`` has no net of its own. It is merged into the ``AO21x2`` ``remap7053`` at (38.4, 58.7), whose output is the inverted ``admit_ready`` and runs 230 um north to the context engine's ``b_valid`` and the lookup's one-cycle accept decision. The fix takes a ``NAND2x1`` (``D`` gets the inverted hold from ``remap6918`` and ``remap7052``), an ``SDFHx1`` whose ``QN`` is then the delayed hold, and the ``OR2x2`` at the ``AO21`` output, all from cluster 63 at (37.4, 70.4), 11.7 um from the hold gates and 13.9 um from the ``AO21``. The ``OR2x2`` drives the 37.7 um run to ``rebuffer5072`` that replaces the ``AO21``'s 46 um run. The flop is clocked from ``clknet_leaf_21_clk_trunk_tap3_net`` 6 um away and needs no reset gate, because ``page_hold`` is 0 throughout a core reset. It stays off the scan chains, so in capture it is an uncontrolled input of the accept path. Measured setup slack through the inverted ``admit_ready`` went from 223.3 to 165.6 ps, the new flop has 718.4 ps of setup and 108.5 ps of hold slack at ``D``, and its path to ``admit_valid`` 87.8 ps of hold. The block's worst slacks did not change. 8 nets were routed again with no violation and no cell changed.
     - low
     - No change. The plan's note on test coverage applies.
     - the review's metal-only edit of a copy of run r30's final database (run r31)
   * - S46
     - A changed clock gate enable. The admission descriptor is to load at a reclaim as well, so the enable of ``u_admit_gate`` in ``fre_lookup.sv`` becomes ``frag_issue | reclaim_issue``. The gate ``u_lookup.u_admit_gate.u_cell`` stands at (44.3, 191.8), 100 um from its enable logic, because the clock tree stage moves a gate to its registers. Its ``ENA`` comes from the ``OR2x4`` ``_058394_`` at (36.9, 291.5) of ``frag_issue`` (``_058393_``) and reset, and ``reclaim_issue`` is the ``AO32x1`` ``_058391_`` beside it. The fix takes the ``OR2x2`` of cluster 8 at (40.4, 298.5), 9.5 um from both nets, in front of ``A`` of ``_058394_``. Measured setup slack at ``ENA`` went from 184.2 to 131.6 ps, of which the spare gate takes 38.3 ps and the added load on the two nets about 14 ps, and hold from 173.8 to 185.7 ps. 4 nets were routed again with no violation and no cell changed.
     - low
     - No change. A fix of a gate's enable must be made at the enable logic, which may lie far from the gate.
     - the review's metal-only edit of a copy of run r30's final database (run r31)
   * - S47
     - The reach figures bound the distance from each cell to a cluster, but the new wire of a fix is set by the distance between the signals that it joins. In S44 these are 265 um apart, in S45 the changed signal already runs 230 um, and in S46 the gate is 100 um from its enable. S43 (8.6 um) and S46 (9.9 um) stay within the reach. S44 needed three ``BUFx2`` of other clusters as repeaters, so one long fix uses cells of five clusters.
     - medium
     - The plan (Spare cells) now says that a fix is made at the logic that it changes, that a fix across the block takes one ``BUFx2`` of a cluster on the way for about every 70 um, and names the control paths that cross the block.
     - none needed
   * - S48
     - The plan puts the cost of a fix at about 20 ps at the slow corner besides the gate. The measured cost of one spare gate with its wires was 38 to 48 ps (``OR2x2`` 38.3 ps in S46, ``AND2x2`` 40 to 48 ps in S43 and S44), and the whole fixes cost 23 to 62 ps, 61.7 ps on ``d_cause[1]``, where an ``INVx2`` and a ``NAND2x1`` lie in series. The ``x1`` RVT drivers of these paths take roughly 9 ps for each fF at the slow corner (``INVx1`` ``_058238_`` takes 78.9 ps into 8.9 fF), so the 3.8 fF of a 22 um run adds an estimated 25 to 35 ps on each side of the spare. The wire figures of the plan are right (8 fF and 1.4 kohm are 44 um of the kit's signal wire). The cause paths had 57 to 79 ps of slack, so after S44 a fix of two more gates in series on ``d_cause`` would fail, and a metal change cannot resize a cell.
     - medium
     - The plan now gives the cost as 38 to 48 ps for each RVT spare gate at the slow corner plus about 9 ps for each fF added to an ``x1`` driver, and lists the control paths with the least slack, so that a fix is planned against them.
     - sign-off's ``slack`` check of each fix
   * - S49
     - The mix of a cluster. 85% of the design's logic gates have three or more inputs (``AO32``, ``AO331``, ``AND5``), and every flop gives only ``QN``. S43 needed four NAND functions and S44 four, while a cluster has two ``NAND2x1`` plus the ``AOI21x1`` and ``OAI21x1``, which act as NAND gates only with an input left on the tie. S44 used both ``INVx2`` of cluster 56 and needed two ``AND2x2``, of which a cluster has one, and S43 emptied the NAND, NOR and AND cells of cluster 25. So a cluster does not hold the cells for two such fixes, and the plan cites review items S43 to S48 for fixes of one to six gates, while the worked fixes took 1, 3, 8 and 13 cells.
     - medium
     - Each cluster now holds two more ``INVx2``, a ``NAND3x1`` and an ``AO21x1``, and the plan cites the worked fixes with their sizes and sizes a cluster for one fix of about eight cells. Release 1.5's release layout carries the larger mix.
     - the spare check (mix of each cluster)
   * - S50
     - The tie-low net of each cluster carries the ``TIELOx1`` output and 41 spare inputs, 26 to 35 fF by the extracted net report, against 46.08 fF, the ``max_capacitance`` of ``TIELOx1`` at the slow corner. Timing does not check a constant net (the tie pin's slack is infinite), so neither the flow nor sign-off would see an overload. The additions of S49 bring it to an estimated 33 to 42 fF.
     - low
     - Each cluster now has two ``TIELOx1``, each with a net of its own, and each spare's inputs go to the tie net that carries the fewest. The spare check fails a tie net with more than 28 inputs, and the plan gives the load.
     - the spare check (inputs on each tie net)
   * - S51
     - A spare clock gate put into use. Its ``SE`` is tied low like every other input, but every gate of the design has ``SE`` on ``scan_en``. A gate left so would give its registers no clock in shift and break their chains. The design's gates also OR the synchronized reset into ``ENA`` (review item R8), which takes one more gate. The spare gate sits at a leaf of the tree, and its own delay (33 to 36 ps at the slow corner for ``ICGx1``) then lies outside the tree's balance, so its registers are clocked that much later than their neighbours (estimate). A ``scan_en`` net is within 1.8 um of every cluster and a register on an ungated leaf within 10.4 um (0.9 um at the median).
     - medium
     - The plan now says that a spare gate in use takes ``SE`` from the nearest net that drives ``SE`` pins, takes the reset through one more gate in front of ``ENA``, and that the fix must time the skew that the gate adds.
     - the shift simulation of the changed netlist, sign-off's ``slack`` check
   * - S52
     - The spare gates, ties and tie nets are marked do-not-touch, and the database then refuses to connect their pins (``ODB-0369 Attempt to connect iterm of dont_touch instance``), so a metal change fails until the mark is cleared.
     - low
     - The plan now says that a metal change clears the mark on the spares and tie nets that it uses.
     - the review's metal-only edits (run r31)
   * - S53
     - Statements of the plan that the layout does not bear out. ``ICGx1`` is said to be the type that gates every memory clock, but the ten memory clocks are gated by ``ICGx4_ASAP7_75t_L`` (``memory_clock_gate`` in the settings). ``SDFHx1`` is said to be the design's only flop type, but the netlist also holds ``SDFHx2``, ``SDFHx3`` and ``SDFHx4`` in three thresholds. The spares are said to be at the lowest drive, but ``INVx2`` is not, and the design uses 6,857 ``INVx1``. The spare stage's report gives 1.63% of 10,948 um2 of logic, the logic at that stage, while the plan gives 1.51% of 11,780 um2 of the final layout without naming the layout.
     - low
     - The plan now says "the type that gates every counter and data path stage", "the design's flop type at its smallest size" and "at the lowest drive but for ``INVx2``", and takes the share against the final layout, as the spare check does.
     - none needed
   * - S54
     - Where the clusters go. Of the 7,237 control registers that weigh three times in the cover, 4,785 are storage: the LRU pointers (1,838), the timeout stamps (1,071), the context places (1,024), the context engine's pending and done lists (564) and the drop counters (288). The clusters nearest to most control registers (cluster 23 with 341, cluster 16 with 292) sit over these arrays. The decision logic of the fixes was still within 9.5 to 13.9 um of a cluster, so no fix failed for this.
     - low
     - No change needed now. A later cover could weigh the registers of the decision logic (the lookup's stage 2 and admission, the context engine's stages C and D, the register file's decode) rather than the arrays.
     - none needed
   * - S55
     - The spares through the later stages. From ``6_spares`` to ``11_eco`` and the final DEF the 1,380 spares keep their names, masters, connections and do-not-touch marks, and repair touched none of them. They are ``PLACED``, not fixed, so detailed placement moved all 1,380 by up to 1.13 um, the clock tree stage 517 of them by up to 2.41 um and routing 13 by up to 0.16 um, 2.73 um at most in all. On this layout the spare check as first written failed, with the clock gate ``u_context.g_hold[0].u_gate.u_cell`` 14.5 um from a cluster against 14 um, and the check that holds clock gates to 22 um passes.
     - low
     - No change. The table of spares is written from the final layout by the spare check, and the plan gives the bound of 22 um that the check holds clock gates to, which the committed check now does.
     - the spare check on the final layout
   * - S56
     - The spares that ECO 2 leaves near the register file. The ten cells take every ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``NAND3x1`` and ``OAI21x1`` of cluster 1 at (67.3, 16.2), the ``NAND3x1`` of clusters 33 and 50 and the ``AND2x2`` of cluster 25, the four clusters nearest the counters and the read multiplexer. Measured between cell centres and cluster centres in release 1.5's final DEF, over the spares still free, the farthest register of ``u_regs`` is 28.2 um from a free ``NAND3x1`` (``u_regs.g_drop[6].count[30]`` at (83.2, 15.0), whose nearest is now that of cluster 25 instead of cluster 33 at 7.9 um) and 18.2 um from a free ``AND2x2`` (``u_regs.quota_limit_held[8]`` at (55.7, 13.4), cluster 32 instead of cluster 25 at 3.0 um), against 11.3 um for every type before. Of the 7,237 control registers, 269 lie more than 14 um from a free ``NAND3x1`` and 107 from a free ``AND2x2``, where none did before, so the bound of 14 um and the rule that every cluster holds every type (plan, Spare cells) no longer hold in release 1.6. ``NAND2x1``, ``NOR2x1`` and ``OAI21x1`` stay within 13.4 um. A later fix of the register file, such as a correction of ECO 2 itself, would take those two types from 18 to 28 um away, at about 9 ps for each added fF (S48).
     - low
     - The ECO method (Plan on release 1.5's netlist) now gives the cells that ECO 2 takes from cluster 1 and the reach over the spares left free, and says that the plan's bounds hold for release 1.5's spares and that release 1.6's table of spares gives what is free. The choice stays the nearest cell, since a later fix of this logic would pay the distance that a farther choice saves it.
     - the review's reach measurement over the free spares (run r36)
   * - S57
     - What sign-off's frozen check holds. ``[frozen]`` holds the layers ``M8``, ``M9``, ``V7`` and ``V8``, but the power grid also has rails on ``M1`` and ``M2`` and stacks that rise through ``M3`` to ``M7`` (2,620 ``M1``, 9,286 ``M2`` and about 71,450 ``M3`` to ``M7`` entries in the special nets of release 1.5's final DEF), which the check cannot see. ``keep`` also leaves out ``clock_tree``, which ECO 1 held because integration balanced the chip's clock against the released abstract, a reason that holds for release 1.5's abstract as well. The goal of 36 nets routed again is three above the 33 that the method changes by construction (10 new, 16 with a changed pin, 2 removed, 5 tie nets), so three unrelated nets could be routed again unseen. The layout of run r35 itself is right: its final DEF has release 1.5's 350,011 components, pins, vias and both special nets unchanged, and only those 31 nets differ besides the 10 added and the 2 removed. No clock net is among them.
     - low
     - ``keep`` now takes ``clock_tree``, the goal is 33 nets, and ``make eco2-grid`` compares the special nets of both final DEFs statement for statement; it fails on one grid statement changed (``make eco2-bad-inputs``).
     - sign-off's ``frozen`` check, ``make eco2-grid``
   * - S58
     - No simulation reads ``STATUS`` bit 24 as 1. The case files never fill a counter, the copy's four-state bench reads bit 24 only after reset, and the patch does not touch the directed counter test, which fills every counter. ``eco2.mk`` has no target that runs that test on ECO 2's copy or on release 1.6's netlist, and run with ECO 1's bench folder on release 1.6's netlist it would stop at its first check (``ID`` reads 0x46524502, and ECO 1's bench package expects 0x46524501). Bit 24 rests on the read proof of the RTL and on sign-off's equivalence, so a netlist of release 1.6 never sees a full counter in simulation, and a mutant that drops one counter from ``counter_full`` would survive every bench run.
     - low
     - The patch extends the copy's directed counter test to read ``STATUS`` bit 24 below full, at full, after a clear and after a core reset, for every counter, and to read ``ID``; it runs on ECO 2's RTL and on release 1.6's final netlist with ECO 2's bench folder.
     - ``make eco2-saturation`` and ``make eco2-saturation-netlist``, with their bad inputs
   * - S59
     - Hand-off views of release 1.6. ``make eco2-final`` writes the DEF, netlist and GDS only. Unlike ECO 1 (``eco1-handoff``) and release 1.5 (``spares-handoff``), ECO 2 has no target that writes the SPEF, Liberty, LEF and SDC from its layout and compares them with the previous release, although 31 nets carry new wiring (the ``ID`` decode ``_043203_`` alone went from 34.6 to 43.2 um) and integration times the chip with the block's parasitics or model.
     - low
     - ``make eco2-handoff`` writes release 1.6's views, reads them back against flat timing and compares them arc by arc with release 1.5's; the integration notes (Release 1.6) give the result.
     - ``make eco2-handoff``
   * - S60
     - The two inverters left in place. ``_073552_`` and ``_073719_`` keep their inputs on the inverted read data of bits 1 and 24 and drive nothing. By the plan's own rule a spare has its inputs on a tie net, so they are neither spares nor logic, and their inputs still switch on every read. ``_073719_`` at (72.79, 7.02) lies 7.7 um from the driver ``_073718_`` at (76.19, 11.34), so the net ``_043381_`` runs to both the inverter and the ``OAI21x1`` in cluster 1 and grew from 7.5 to 19.1 um, with its rising slew from 31.6 to 82.9 ps. The slack of bit 24 stays 345.5 ps, so nothing fails.
     - low
     - No change. The inverters' inputs stay on D': the slew is inside 345 ps of slack, and tying an input to a spare's tie net would put the design's own logic on the spare tie network, which the spare check holds to its cluster's cells. The ECO method now says what the two inverters load.
     - none needed
   * - S61
     - Statements of the plan that the layout does not bear out, none of which changes a result. The required times of 1,449.0 to 1,458.4 ps are those of release 1.5's worst paths into bits 0, 1 and 24, while the new chain from the counters reaches bit 24 rising, with a 43.0 ps setup and 27.0 ps of reconvergence credit, so its required time in run r35 is 1,435.3 ps. The estimate also leaves out the load term of S48, although the eleven "not full" nets grew from lengths of 0.5 to 7.0 um to lengths of 5.4 to 21.3 um, and ``_059320_`` (``OR4x1``) went from 62.7 to 83.6 ps as its load went from 0.6 to 3.2 fF. The estimate held because the four spares of the chain took 131.6 ps, not 192 ps (476 ps measured, 451 ps estimated). "Each function is carried by exactly one net" holds only inside the cones searched, since ``net1320`` (``rebuffer1320``) also carries "not STATUS". The kit's LEF files hold no antenna rules, so the antenna step cannot find a violation, and ``flow/eco2_route.tcl`` only counts them (``flow/eco2_load.tcl`` stops).
     - low
     - The ECO method now gives the required time of the new chain, the load term of S48 and how the estimate came out, says that each function has one net inside the cones searched, and that the kit's antenna check finds nothing by construction.
     - none needed
   * - S62
     - Skew of the port registers. The plan held the port registers to 30 ps of the mean, but sign-off's limit on ASAP7 is 5% of the period, 50 ps at 1.000 ns (58.8 ps at 1.176 ns). The input port's two gates fall 13 to 19 ps short of their aim: aimed 50 ps ahead, the skid registers came 34.1 ps ahead in layout x1 (``u_in_port.skid[189]`` at 309.4 ps against a mean of 343.5 ps), and aimed 70 ps ahead they came 51.4 ps ahead in run r42 (``u_in_port.skid[171]`` at 295.5 ps against 347.0 ps), where ``port_skew/func/SS/clk`` failed with 158 of 1,019 port registers over.
     - high
     - Taken: the plan gives the limit as 5% of the period and budgets the input port's lead against it. The gates are aimed 50 ps ahead, as in the block, and hold at the fragment input comes from repair (S64). Not taken: a port skew check of the flow's own, since sign-off's ``clocks`` check holds it and the project writes no copy of a sign-off check.
     - sign-off's ``clocks`` check (``port_skew``), failed in run r42, passed in run r44
   * - S63
     - The grade's design file kept ECO 2's clock of 1.176 ns, so sign-off ran every bench run at that period, and run r41 failed ``power`` (the workload ran ``clk`` at 1.176 ns) and left ``ir`` and the power goal unmeasured. The plan also called the bench ECO 2's, although the grade adds the run ``schedule``.
     - high
     - Taken: the grade's copy sets ``clk`` to 1.000 ns and names the grade's settings and constraints in its design file, and the plan says that the bench runs at the grade's period with the added run.
     - sign-off's ``power``, ``ir`` and ``goals`` checks: 59.88 mW and 1.27% in run r42
   * - S64
     - Hold at the fragment input at FF. Sign-off read -0.06 ps with the flow's margin of 8 ps (x0) and +5.1, +0.8 and +8.8 ps with 12 ps (x1, x2, x3), so the flow's reading is 3 to 11 ps more hopeful, and the gap moves with each layout. Sign-off's input delay counts from the reference register that ``at_mean_arrival`` picks (``u_context.c_holes[16]`` in the north band in x2, clocked 21.5 ps before the skid register), with no clock credit between them, and the flow's reference register differs. x3 met by 8.8 ps only because its input registers came 51 ps early, which fails S62.
     - medium
     - Taken: the flow's constraints give the fragment inputs a minimum input delay of -12 ps, so that the flow repairs them to 24 ps with its hold margin, while sign-off keeps the budget of 0. Not taken: repair against sign-off's own extraction and reference register in the flow.
     - sign-off's ``slack`` check (``hold/func/FF``) on each layout
   * - S65
     - The memory clock advance. The plan said that 80 ps in place of 60 ps gives the link reads 20 ps and the macros' hold 20 ps. Timed with sign-off's extraction on x1 (60 ps) and x2 (80 ps, same placement), the macros came 34 to 70 ps and 60 to 72 ps ahead at SS, and 22 to 42 ps and 33 to 43 ps at FF. The read ``u_link.u_macro/rdata_out[8]`` into ``u_writer.g_link[0].fields[13]`` went from +24.2 to +20.4 ps, because repair, which stops at zero slack by the flow's reading, left the logic behind it 20 ps slower. The writes lost 3 to 50 ps, and hold at the memory inputs moved by -3 to +5 ps, not +20 ps.
     - medium
     - Taken: the plan gives the advances measured at SS and FF, chooses the setting by sign-off's slack on whole layouts, says that repair spends a gain, and budgets hold at the memory inputs from the FF advance (22 to 43 ps against the macros' 50 ps of hold, met by repair, which buffered two memory pins in the release layout).
     - sign-off's ``slack`` check of layouts x1, x2 and the release layout
   * - S66
     - The read path's spare cycle. The plan said the read latency stays at five of the six cycles allowed, but only the first word takes five. The flush word of a datagram whose last word completes two output words leaves six cycles after that word's read (reader's chapter, and the grade's ``schedule`` run expects six), while the bench's latency figure measures the first word. A stage added between R1 and R5 would take the flush word to seven cycles with the figure still passing.
     - medium
     - Taken: the plan says that the flush word uses all six cycles, so the read path has no spare cycle, and that the grade adds no stage. Not taken: a latency figure over the flush word, since the locked bench measures the figure; the run ``schedule`` checks the flush word's cycle.
     - the grade's ``schedule`` run
   * - S67
     - Figures cited for the wrong layout: +36.8 ps and -0.06 ps are layout x0's, while x1, x3 and the release layout differ; the timeout stamps' gates missed by at most 76.5 ps in run r40, not 100 ps; synthesis at 1.000 ns gave 0.87% more cells than release 1.6's netlist (50,874 against 50,428), not 0.7%.
     - low
     - The plan names the layout of each figure.
     - none needed
   * - S68
     - The worst paths of x1 start at ``u_link.u_macro/rdata_out[8]``, whose 239.8 ps is the typical view with the 10% derate at every corner. The logic of the same path is 1.38 times slower at SS than at TT, and a macro that slowed as much would make the path about 76 ps later, a miss of about 52 ps.
     - low
     - The plan marks the memory read and write figures as estimates and says how much of the grade's margin rests on the typical views.
     - none (no SS view of the macros exists)
   * - S69
     - Spare figures. The settings use a reach of 20.5 um, not 20 um, and x1 has 74 clusters against release 1.5's 69, five more. Replaying ECO 2's draw on x1 took the five types of the cluster nearest the counters, the ``NAND3x1`` of the next two clusters and the ``AND2x2`` of the fourth, and left ``u_regs.g_drop[8].count[1]`` 14.4 um from a free ``NAND3x1`` (28.2 um in release 1.6), every other type within 10.1 um.
     - low
     - The plan gives 20.5 um, the cluster count and the replay.
     - the spare check; the review's replay of ECO 2's draw
   * - S70
     - The room of about 12,000 cells under the SLVT cap serves only a new layout, since a metal fix uses RVT spares and cannot change a threshold voltage.
     - low
     - The plan says so.
     - none needed
   * - S71
     - The fragment input's 565 ps run to skid registers clocked ahead of the mean (34.1 ps in x1, 51.4 ps in x3), which comes out of that budget. The input setup still meets by about +274 ps.
     - low
     - The budget table states the input port's lead.
     - sign-off's ``slack`` check
   * - S72
     - Lead of the fragment-input registers. The plan aimed the input port's gates 50 ps ahead of the mean against the port-skew limit of 58.8 ps, which leaves 8.8 ps for the spread below the gates, while the tree's skew target is 30 ps and the gates fell about 15 ps short of their aim in the 1 GHz grade. In the tile those registers are also the sinks farthest from the trunk.
     - high
     - Taken: the tile aims the gates 30 ps ahead, which should bring the registers 11 to 17 ps ahead and leave about 40 ps for the spread, and the plan says that the smaller lead costs hold buffers at the fragment inputs. Not taken: dropping the lead, since it buys the inputs' hold margin.
     - the clock tree stage's report of the gates against their aim (9.5 and 36.7 ps ahead, run r47); sign-off's ``clocks`` check (``port_skew``), 55.7 ps at SS in run r48
   * - S73
     - Clock entry. From ``clk`` at the middle of the west edge to the root on the south band's row is at least 177 um of wire, which one buffer drives with a slew near 200 ps at SS, and the farthest register lies about 145 um from its tap, not 115 um, so the insertion and OCV estimates were low.
     - medium
     - Taken: ``clk`` and ``rst_n`` move to the west edge at the trunk's row, two entry buffers split the 125 um to the root, and the plan gives about 400 ps of insertion and about 12 ps of OCV between the descriptor side and channel B.
     - sign-off's ``clocks`` check: clock slew 30.5 ps, mean arrival 406.8 ps at SS (run r48)
   * - S74
     - Drop shared with the chip. The plan gave the tile the whole 3% per rail and left the chip's grid to integration, though the drops add, and the bumps of the chip can stand at another offset from each slice.
     - medium
     - Taken: the tile keeps its own drop to 1.5% per rail on its bumps. The block's bump rule, which stands for a shift of the tile's columns, left one page half at 5.24%, so the tile's bumps stand over its strap pairs and the integration chapter makes that plan a requirement of the chip. The specification's limit of 3% stays as the sign-off limit, since the locked limits cannot change.
     - sign-off's ``ir`` check: 0.85% and 0.78% with the tile's bump plan, 5.24% with the block's, which stands for the moved sources (run r48)
   * - S75
     - Spare ceiling. The ceiling of 78 clusters came from release 1.5's logic area, while 2% of the tile's own logic allows about 73, so the planned 74 to 78 clusters would fail the share.
     - medium
     - Taken: the plan takes the ceiling from the tile's logic as the spare check counts it and widens the reach toward 22 um before it adds clusters.
     - the spare check: 67 clusters, 1.73% (run r47)
   * - S76
     - Writer split. The writer's link fields, the free-page queue and the reader's walk stand by the link table in the south-west, 170 to 210 um of route from the writer's control and the bank address registers in the north band, which can cost more than release 1.6's +47.9 ps of slack.
     - medium
     - Taken: the plan lists these buses and makes the first placement's path report at SS the test, with a placement region for their source registers if a path fails.
     - the tile's placement timing report (run r46); sign-off's ``slack`` check, +38.2 ps at SS (run r48)
   * - S77
     - A right-aligned link table would get one whole strap of one net and 0.21 um of the other, not 0.12 um of one strap.
     - low
     - The plan's sentence is corrected; the choice stands.
     - sign-off's ``grid`` and ``ir`` checks
   * - S78
     - The budgets of ``in_ready`` and ``out_ready`` and the fanout of ``out_ready`` were not stated.
     - low
     - The plan states them.
     - sign-off's ``sdc``, ``constrained`` and ``slack`` checks
   * - S79
     - No pin is on the east edge, so slices that abut in their row could not reach each other's west pins.
     - low
     - The plan gives the channel of 10 um that the chip must leave west of each slice.
     - none (a floorplan statement for integration)
   * - S80
     - The hold buffers were not estimated against the bar of 3,000.
     - low
     - The plan gives release 1.6's and the grade's counts and takes the tile's count from its first routed layout.
     - the project's final checks: 2,470 hold buffers (run r48)
   * - S81
     - The track shares left out the supply stacks under the M9 straps, which cover about 30% of each page channel's width.
     - low
     - The plan gives the shares with the stacks and reads the first global route's congestion map against them.
     - the tile's global routing, no overflow after run r47's changes
   * - S82
     - Merge reads at full rate. The section kept the own fields in the link macros and made a predecessor write that missed a cache of the last eight own writes read the entry before writing it. With nine datagrams of one-page fragments interleaved, every predecessor is the ninth newest own write, so every fragment costs the writer's head an own write, a merge read and the merged write, three cycles for a two-cycle fragment, and the input falls to at most 667 words per 1,000 cycles.
     - high
     - Taken: the own fields of all 256 pages move into a table of flops in the page manager, and the link macros keep only the next-page fields, so every macro write names all the fields that its row holds and no write needs a read. The cache and the merge read are dropped.
     - the bench's ``workload`` run (interleaved and shuffled phases at full rate) and the directed run ``link_worst`` on the derivative's copy, 1,000 words in per 1,000 cycles
   * - S83
     - Writer and walk on one macro. The writer offers only its queue head and at full rate needs every cycle, while the walk, aged only after two refusals, took the writer's cycles. With one-word pages the walk gains no lead back, so every refusal costs an output word.
     - high
     - Taken: an own write that names no next page takes no macro, so the writer needs at most one macro write per page, and the reader reports when its walk has at most one page record ahead. The first RTL, with the writer's head above the walk, still lost rates (S91), so the next-page writes now wait in a write queue below the walk. Not taken: a writer that offers one request for each macro, which the write queue makes unnecessary.
     - the ``workload`` and ``long_readout`` runs on the derivative's copy; the directed run ``link_worst`` (one-word pages read back to back with the input at full rate), and its mutant with the walk always ahead of the writer, which must fail
   * - S84
     - Link column. A column of the two macros against the back of ``u_page_b0_lo`` from 22.68 to 106.68 um rebuilds the wall between the descriptor side and the page buffer that failed to route in run r46.
     - high
     - Taken: the two macros stand at the north edge where the register file stood, facing each other across a channel of 10.48 um, so that the descriptor side stays open below 80.6 um.
     - the derivative's global route overflow and congestion map at its first placement
   * - S85
     - Walk path across the column. With the macros stacked, the walk's path from the lower macro's read data to the upper macro's address runs about 80 um, 60 to 71 ps of wire on top of about 40 ps of logic, more than release 1.8's slack of +38.2 ps, and the two macros' clock advances can differ by up to 55 ps.
     - medium
     - Taken: the facing pair of S84 puts both macros' read data within the channel of both addresses. The clock tree stage reports both link macros' advances, and the first placement's path report decides on LVT cells. Not taken: one clock gate for both macros, which would clock both in every access.
     - the derivative's placement and clock tree timing reports; sign-off's ``slack`` check
   * - S86
     - Straps over the link macros. At x 111.58 um the column got a whole strap of only one net, and the grid has no M5 straps, so the section's supply statement was wrong.
     - medium
     - Taken: each macro stands under a whole M9 pair, ``u_link_even`` under pair 8 and ``u_link_odd`` under pair 10, and each is charged 1.5 mW.
     - the power grid stage and sign-off's ``grid`` and ``ir`` checks
   * - S87
     - North trunk row. Its westernmost tap falls on the tag macro, and the path from the pin to a root grows by about 107 um, so the mean insertion does not fall as the section claimed.
     - low
     - Taken: the section states the longer path, the tap's move by legalization, and a trial tree's latency. The hold buffer and port skew aims are read from the derivative's first clock tree.
     - the clock tree stage's latency and port gate reports; sign-off's ``clocks`` check; the final checks' hold buffer count
   * - S88
     - The own-field cache's update point and reset were not stated, and a stale entry could name a page's earlier use.
     - low
     - The cache is dropped (S82). The own-field table is written when the writer's entry leaves the queue and read only for complete chains, and it needs no reset.
     - the bench's ``resets`` run on the derivative's copy
   * - S89
     - The starting utilization rises to the floorplan step's warning of 58%.
     - low
     - The section counts the macros and the own-field table, about 60%, and accepts the warning, since the region densities decide at placement.
     - the floorplan check's utilization and region densities at the first placement
   * - S90
     - The successor read can now be refused on its macro, so the context engine chapter's wait bound for an inner fill no longer holds.
     - low
     - The section and the context engine chapter state the new bound of at most two more cycles.
     - the bench's ``reverse``, ``random_1`` and ``random_2`` runs on the derivative's copy
   * - S91
     - Writes that wait behind reads. With the writer's queue head above the walk and spills and splices writing the macros directly, the derivative's first RTL lost words in the bench: 919 in and 874 out per 1,000 cycles in the phase of one- and three-word fragments, 815 out in ``long_readout``, because a long run of one-word pages needs the walk in every cycle and a write that shares its macro stalls the writer or the walk (record r50).
     - high
     - Taken: every next-page write, spills and splices included, goes into a write queue of eight entries that each macro drains oldest first in cycles that no read needs, every read takes the newest queued entry of its page, and the drains rise above the walk as the queue fills. Queues of six, eight, ten and twelve were measured, and eight is the smallest that met every rate.
     - the bench's ``workload`` and ``long_readout`` runs on the derivative's copy (1,000 in and out in every phase, 146 words in 146 cycles); the directed run ``link_worst``
   * - S92
     - Pages of one parity. The section took a datagram's pages to alternate in parity, but the fresh-page counter gives two datagrams sent in turn one parity each, and pages that come back from the free chain keep such runs. A run of one-word pages of one parity, read while fragments arrive, needs one macro in every cycle for the walk, and the writes of that macro can only wait.
     - medium
     - Not fixed in release 1.9: no order of the arbitration keeps both streams at full rate there, and a fix needs the pages of a datagram to alternate (a page hand-out that knows parity) or more link bandwidth. Ranking the walk's urgency a record earlier gave 970 words out but 462 to 641 in. The interface chapter states the difference, and ``signoff/pending`` lists the miss.
     - the run ``link_worst``: ``one_parity_1`` 802 out and 950 in, ``one_parity_2`` 844 and 974, ``chain_pages`` 927 and 947 per 1,000 cycles, against 1,000 on ECO 2's copy
   * - S93
     - Port timing against release 1.6. The derivative's port traces differ from ECO 2's copy's in four of the bench's thirteen runs (``timeout`` from cycle 43,267, ``resets`` from 15,611, ``workload`` from 25,615, ``link_worst`` from 881), where the walk or a successor read waits for a link macro, or finds one free where release 1.6's read port was taken. Order, content and counters are the same in every run, and the nine other runs are the same in every cycle apart from ``ID``.
     - low
     - The interface chapter states the cycles that may differ and their cause (Interface, Memory derivative); the cycle of a word's departure stays open outside the read pipeline's schedule, as in every release.
     - ``make tile-sp-traces`` (in CI), with ``make tile-sp-traces-bad``
