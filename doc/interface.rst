Interface
=========

Mbale-FRE takes IPv4 and IPv6 fragments from the parser on a 256-bit stream, stores their payload in a 16 KB page buffer and sends each datagram to the policy engine once all its fragments are in. This chapter gives what is seen at the ports and registers. Internal structure is in the plan. Releases 1.3 to 1.9 differ from it in five faults that release 1.9.1 mends (Release notes, Release 1.9.1).

Ports
-----

Every port is synchronous to ``clk`` except those of the register port, which are synchronous to ``reg_clk``, and the two resets, which are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous
   * - ``in_valid``, ``in_ready``
     - 1, 1
     - in, out
     - a word is transferred in each cycle with both high
   * - ``in_data``
     - 256
     - in
     - fragment word, byte ``i`` in bits ``8i+7:8i``
   * - ``in_first``, ``in_last``
     - 1, 1
     - in
     - first and last word of a fragment
   * - ``in_hdr``
     - 1
     - in
     - the word carries the L3 header
   * - ``in_bytes``
     - 6
     - in
     - valid bytes in the word, 1 to 32, from byte 0 up
   * - ``in_key``
     - 48
     - in
     - datagram key hash
   * - ``in_class``
     - 6
     - in
     - source class, one of 64 quotas
   * - ``in_offset``
     - 13
     - in
     - fragment offset in 8-byte units
   * - ``in_length``
     - 14
     - in
     - payload bytes of the fragment, header words not included
   * - ``in_more``
     - 1
     - in
     - more-fragments flag
   * - ``in_ipv6``
     - 1
     - in
     - IPv6 datagram
   * - ``in_next_hdr``
     - 8
     - in
     - IPv6 only: Next Header of the fragment header
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - a word is transferred in each cycle with both high
   * - ``out_data``
     - 256
     - out
     - datagram word, byte order as on the input
   * - ``out_first``, ``out_last``
     - 1, 1
     - out
     - first and last word of a datagram
   * - ``out_hdr``
     - 1
     - out
     - the word carries the rewritten header
   * - ``out_bytes``
     - 6
     - out
     - valid bytes in the word, 1 to 32
   * - ``out_class``
     - 6
     - out
     - source class of the datagram, on every word
   * - ``reg_clk``
     - 1
     - in
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - register port reset, active low, asynchronous
   * - ``reg_req``, ``reg_ack``
     - 1, 1
     - in, out
     - four-phase request and acknowledge
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - 32, 32
     - in, out
     - write and read data
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains 0 to 14 on ``clk``, chain 15 on ``reg_clk``

Fragment input
--------------

A fragment is a run of words from the word with ``in_first`` to the word with ``in_last``. A fragment of one word has both flags set. The descriptor (``in_key``, ``in_class``, ``in_offset``, ``in_length``, ``in_more``, ``in_ipv6`` and ``in_next_hdr``) is sampled with the first word and ignored on later words. All fragments of one datagram carry the same key, class and IP version. Two datagrams with the same key are taken as one.

The fragment with offset 0 begins with its L3 header in one or two words marked by ``in_hdr``. An IPv4 header holds 20 to 60 bytes, as its IHL field gives, and an IPv6 header holds exactly the 40 bytes of the fixed header, so it always takes two words. The first header word holds 32 bytes, or the whole header if it is shorter. Other fragments carry no header word. The payload follows in words that begin at byte 0, 32 bytes each except the last word of the fragment, which holds the rest. ``in_length`` is the sum of ``in_bytes`` over the payload words and is at least 1. The parser guarantees these rules, and a fragment that breaks them gives undefined output for its own datagram.

The block takes one word in every cycle and sustains one fragment every two cycles. After one-word fragments it can take the first words of up to three fragments in consecutive cycles, since its input buffer and the lookup's first stage each hold one, and ``in_ready`` then falls until the lookup has caught up. ``in_ready`` comes from a register and may fall in any cycle, also inside a fragment.

Datagram checks
---------------

Each fragment is checked against its datagram when its descriptor arrives. A read that the core carries out 8 cycles after the fragment's first word on an idle block sees the check in ``STATUS``, a cycle later in ``QUOTA_USED`` and two cycles later in ``DROPS``. On a busy block the same holds 230 cycles after the first word, plus three cycles for each word sent in between, one for each cycle in between in which 16 complete datagrams wait to be sent or no context is free, and seven for each reclaim in between (Context engine, Timing of a check). The payload of the datagram covers bytes ``0`` to ``total`` (exclusive), and a fragment covers ``start = 8 * in_offset`` to ``end = start + in_length``. ``total`` becomes known with the fragment that has ``in_more`` low, and is ``end`` of that fragment.

The block holds at most 128 datagrams at once, open or complete and waiting to be sent. A new key opens a datagram. Its key hash selects one of 64 sets by bits 5:0, and the datagram takes a free way of that set and a free context. When all four ways of the set hold open datagrams, the fragment is dropped with cause ``set_full``, and no datagram is opened. While a fragment of one of those datagrams is still being stored, the new fragment waits until it is stored, since it can free a way by dropping or completing its datagram. When no context is free, the input holds until the reclaim frees one (see Reclaim). With both reclaims disabled and an open datagram in every context, none of them storing a fragment, no context can come free, so the fragment is dropped with cause ``set_full`` instead.

For a fragment of an open datagram, the checks below are made in this order. The first that fails drops the whole datagram, with that cause.

.. list-table::
   :header-rows: 1

   * - cause
     - the datagram is dropped when
   * - ``size``
     - ``end`` is over 9,216
   * - ``overlap``
     - the fragment does not lie inside one hole, which includes any duplicate, or ``in_more`` is high and ``in_length`` is not a multiple of 8, or ``in_more`` is low and ``total`` is already known or some received data lies at or beyond ``end``
   * - ``holes``
     - the fragment would leave more than four holes
   * - ``pool``
     - the page buffer has fewer unreserved pages than the fragment needs
   * - ``quota``
     - the class would be charged more pages than its quota limit
   * - ``cap``
     - the datagram would be charged more pages than the datagram cap

A hole is a range of missing payload bytes. A new datagram has one hole from 0 to an unknown end. A fragment inside a hole leaves zero, one or two holes in its place, and the last fragment closes the open end at ``total``.

A fragment needs ``ceil(words / 2)`` pages, where ``words`` counts its header words and ``ceil(in_length / 32)`` payload words. These pages are reserved from the pool and charged to the class and the datagram at the descriptor, and released when the datagram is read out or dropped.

When a datagram is dropped, all its pages return to the pool, the charges are released, its counter is incremented, and its way and context become free. The pages and the class charge return once every fragment of the datagram that is still being stored has been stored, and at most 64 cycles after the drop. The drop is counted from the cycle in which the descriptor that causes it is taken at the input, or in which a reclaim begins. A fragment checked in between sees the pool and the class charge before or after the release, so the order is free. Fragments of it that are still in the block are discarded, and so is a fragment with the same key that the lookup takes before the drop reaches it. Such a fragment's first word is taken at least 6 cycles before the first read that shows the drop in ``DROPS``, so on an idle block up to 4 cycles after the first word of the fragment that causes the drop, and on a busy block within the bound above less 4 cycles. These are discarded without a count, and the datagram that they would begin lacks them. A later fragment with the same key opens a new datagram.

A datagram is complete when ``total`` is known, no hole is left, and every word of its accepted fragments has been stored. It then leaves the set, the LRU order and the timeout scan, and a later fragment with the same key opens a new datagram instead of touching it.

Reclaim
-------

Open datagrams are reclaimed in two cases, each counted under its own cause.

.. list-table::
   :header-rows: 1

   * - cause
     - the datagram is reclaimed when
   * - ``timeout``
     - it has been open for at least ``TIMEOUT`` ticks and ``CONTROL.timeout_enable`` is set
   * - ``pressure``
     - it is the least recently used open datagram and either no context is free or the free pages have fallen below ``WATERMARK``, and ``CONTROL.pressure_enable`` is set

A datagram that is used is one that received a fragment. A datagram with a fragment still being stored is not reclaimed until that fragment is stored. Each reclaim holds the input for two cycles. A tick is ``TICK`` cycles of ``clk``, and the age of a datagram is counted in whole ticks from the tick in which it was opened, so its timeout falls due between ``TIMEOUT - 1`` and ``TIMEOUT`` ticks after opening. The scan passes every context in ``CONTEXTS`` cycles and holds one expired datagram at a time until its reclaim has ended, so a timeout is taken within one pass of falling due, plus up to about one more pass for each other datagram whose timeout has fallen due and has not yet been taken. No timeout is taken while a stalled output holds the input, because a reclaim needs a decision slot of the lookup, and it is taken once the output moves.

Reassembled output
------------------

Datagrams leave in the order in which they became complete. Each datagram is sent as its header words (``out_hdr`` high) followed by its payload words. The header words hold as many bytes as the input header did, the first 32 or fewer and the second the rest. The payload is the concatenation of all fragments in offset order, packed from byte 0 of the first payload word, with 32 bytes in every word but the last. ``out_first`` marks the first header word and ``out_last`` the last payload word. ``out_class`` gives the class on every word.

The header is rewritten as follows (fields in network byte order, byte 0 of the header in byte 0 of the first header word).

.. list-table::
   :header-rows: 1

   * - version
     - field
     - new value
   * - IPv4
     - total length (bytes 2 and 3)
     - header bytes plus ``total``
   * - IPv4
     - flags and fragment offset (bytes 6 and 7)
     - more-fragments bit and offset cleared, other flag bits kept
   * - IPv4
     - header checksum (bytes 10 and 11)
     - updated incrementally for the two fields above, as Computation of the Internet Checksum via Incremental Update (section 3, equation 3) gives
   * - IPv6
     - payload length (bytes 4 and 5)
     - ``total``
   * - IPv6
     - next header (byte 6)
     - ``in_next_hdr`` of the fragment with offset 0

All other header bytes are sent unchanged. ``out_valid`` may fall between words of a datagram. A word stays on the port until it is taken.

One schedule of the output is fixed to the cycle. It holds while ``out_ready`` is high, no fragment arrives, and the next datagram is complete before the last page of the datagram ahead of it is read. The first word of the next datagram then leaves in the cycle after the last word of the datagram ahead, or two cycles after it when that last word is a flush word. A flush word is the second of two words that the final page read of a datagram gives, when the lanes held from earlier words and the lanes of that read don't fit into one word. The flush word takes a cycle of the read pipeline without a page read (Readout and latency in the plan), in which neither the reader nor the writer names a bank, so the banks swap, and the next datagram's first page read comes three cycles after the final read instead of one. This is the read pipeline's schedule. In every other case the cycle in which a word leaves is left open, and only the order, the content and the workload figures are fixed. Release 1.9 keeps this schedule, because with no fragment arriving its link write queue holds only spills, which its link macros take in cycles that the reader's walk leaves free (Single-port link table in the plan).

Registers
---------

A register access is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high after a read. The master then drops ``reg_req``, and the block drops ``reg_ack``. A new request may be raised once ``reg_ack`` is low. ``reg_ack`` rises three or four ``reg_clk`` edges after ``reg_req`` is first sampled high, and back-to-back accesses take seven or eight ``reg_clk`` cycles.

The core carries out each access exactly once, in the ``clk`` cycle that starts at the third or fourth ``clk`` edge after edge 0, the ``reg_clk`` edge that first samples ``reg_req`` high. Which of the two it is depends on the phase of the clocks and is left open. A write that clears a counter therefore keeps the count of every fragment whose first word is taken at ``clk`` edge 3 or later, and of none taken at edge 1 or earlier. A fragment taken at edge 2 may be counted or not. This is the register bridge's schedule, two synchronizer flops and a cycle for the access, and the read pipeline plays no part in it.

All registers are 32 bits wide and lie in the ``clk`` domain. Unused bits read as 0. Writes to ``ID``, ``STATUS`` and ``QUOTA_USED`` are ignored, and an address that is not listed reads as 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - read
     - 0x46524501 in releases 1.3 to 1.5, 0x46524502 in releases 1.6 to 1.8, 0x46524503 in releases 1.9 and 1.9.1
     - block identifier, bits 31:8 0x465245 (ASCII ``FRE``) in every release, bits 7:0 the revision
   * - 0x004
     - ``CONTROL``
     - read, write
     - 0x3
     - bit 0 ``timeout_enable``, bit 1 ``pressure_enable``
   * - 0x008
     - ``TIMEOUT``
     - read, write
     - 100
     - bits 7:0, datagram timeout in ticks, 2 to 255 (other values are stored as written and leave the timeout undefined)
   * - 0x00C
     - ``TICK``
     - read, write
     - 850000
     - bits 23:0, cycles of ``clk`` in one tick, at least 256 (smaller values are stored as written and leave the timeout undefined)
   * - 0x010
     - ``CAP``
     - read, write
     - 145
     - bits 8:0, most pages charged to one datagram
   * - 0x014
     - ``WATERMARK``
     - read, write
     - 16
     - bits 8:0, free pages below which the pressure reclaim runs
   * - 0x018
     - ``STATUS``
     - read
     - 256
     - bits 8:0 unreserved pages, bits 23:16 open datagrams, bit 24 ``counter_full``
   * - 0x020 + 4 * (cause - 1)
     - ``DROPS``
     - read, write clears
     - 0
     - datagrams dropped or reclaimed, one counter for each cause in the order ``overlap``, ``holes``, ``size``, ``quota``, ``cap``, ``set_full``, ``pool``, ``timeout``, ``pressure``
   * - 0x060
     - ``FRAGMENTS``
     - read, write clears
     - 0
     - fragments taken at the input
   * - 0x064
     - ``DATAGRAMS``
     - read, write clears
     - 0
     - datagrams sent at the output
   * - 0x100 + 4 * class
     - ``QUOTA_LIMIT``
     - read, write
     - 256
     - bits 8:0, most pages charged to the class
   * - 0x200 + 4 * class
     - ``QUOTA_USED``
     - read
     - 0
     - bits 8:0, pages charged to the class now

The ``set_full`` counter counts fragments rather than datagrams. Counters are 32 bits. In release 1.4 and later a counter stops at 0xFFFFFFFF and keeps that value until it is written or the core is reset, so that software which reads it seldom sees that counts were missed. In release 1.3 the counters wrap to 0.

``counter_full`` is 1 while any of the eleven statistics counters (the nine ``DROPS`` counters, ``FRAGMENTS`` and ``DATAGRAMS``) stands at 0xFFFFFFFF, and 0 otherwise, so it is 0 after reset. It is not a register of its own. A read of ``STATUS`` takes it from the counters at the same point in the access at which a read of a counter takes that counter, so it lags the counters no more than a counter read does.

The revision in bits 7:0 of ``ID`` is 0x01 in releases 1.3 to 1.5, 0x02 in releases 1.6 to 1.8 and 0x03 in releases 1.9 and 1.9.1, the memory derivative, whose link table is built from single-port SRAMs. Software therefore cannot tell release 1.3, whose counters wrap, from releases 1.4 to 1.5, whose counters stop, by ``ID``. A revision of 0x02 or more means that the counters stop at 0xFFFFFFFF and that ``STATUS`` has ``counter_full``.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - a counter at 0xFFFFFFFF that counts
     - ``STATUS`` bit 24
   * - 1.3
     - 0x46524501
     - wraps to 0
     - reads 0
   * - 1.4, 1.4.1, 1.5
     - 0x46524501
     - stays at 0xFFFFFFFF
     - reads 0
   * - 1.6, 1.6.1, 1.7, 1.8
     - 0x46524502
     - stays at 0xFFFFFFFF
     - ``counter_full``
   * - 1.9, 1.9.1
     - 0x46524503
     - stays at 0xFFFFFFFF
     - ``counter_full``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter is read in the cycle in which it counts
     - the order is free, so the read gives the value before or after that count, and no count is lost below 0xFFFFFFFF
   * - a counter is cleared in the cycle in which it counts
     - the order is free, so the counter ends at 0 or 1, also when it stood at 0xFFFFFFFF
   * - a counter at 0xFFFFFFFF counts
     - release 1.4 and later: the counter keeps 0xFFFFFFFF. Release 1.3: it wraps to 0
   * - ``STATUS`` is read in the cycle in which a counter counts to 0xFFFFFFFF
     - the order is free, as for a read of that counter in that cycle, so ``counter_full`` reads 1 if the read sees that count and otherwise reads as it stood before the count
   * - ``STATUS`` is read after a write that clears a counter at 0xFFFFFFFF
     - a write takes effect before it is acknowledged, so the read sees the cleared counter, also when a count met the clear, and ``counter_full`` reads 0 unless another counter stands at 0xFFFFFFFF
   * - ``STATUS`` is read as the core is reset
     - a read that the core carried out before the reset gives ``counter_full`` as the counters stood then, and a read carried out after the reset gives 0 (see Resets)
   * - ``QUOTA_LIMIT`` is written while pages of that class are charged
     - the new limit applies from the next fragment checked, and pages already charged stay charged even above the limit
   * - ``CAP``, ``TIMEOUT``, ``TICK`` or ``WATERMARK`` is written under traffic
     - the new value applies from the next check that reads it
   * - ``QUOTA_USED`` is read while the class is charged or credited
     - the order is free
   * - a fragment of a new datagram meets the reclaim of a datagram in its set
     - the fragment sees the freed way. The reclaim frees the way as it is issued, and in releases 1.3 to 1.9 the fragment waits until the reclaim has finished
   * - a fragment of a new datagram is checked while every way of its set is taken and one of those datagrams is storing its last missing fragment
     - the fragment waits until that fragment is stored and opens a datagram in the way that the complete datagram frees. In releases 1.3 to 1.9 the order is free, so the fragment may instead be dropped with cause ``set_full``
   * - two new datagrams map to one set on consecutive fragment slots
     - both are opened, in arrival order, in different ways
   * - a duplicate fragment reaches a datagram that is complete but still being read out
     - the duplicate opens a new datagram, and the complete one is sent unchanged
   * - a fragment arrives while the last missing fragment of its datagram is still being stored
     - the datagram is open until that fragment is stored, so the fragment is checked against it as usual, and a duplicate drops it with cause ``overlap``
   * - a fragment that was admitted to a datagram reaches the context engine after the datagram became complete
     - the fragment is discarded without a count, and the complete datagram is sent unchanged
   * - a fragment of an open datagram arrives as the datagram times out
     - the order is free: either the fragment joins the datagram, and the datagram is reclaimed with it once the fragment is stored, or the datagram is reclaimed first and the fragment opens a new datagram. A fragment that completes the datagram completes it, and the datagram is sent
   * - a fragment of a class is checked within 64 cycles of the drop of another datagram of that class
     - the order is free, so the fragment sees that datagram's pages and charge still held or already released (see Datagram checks)

Resets
------

Each reset is asynchronous at its pin, passes a two-flop synchronizer in its own domain, and then acts synchronously. Each reset must be held low for at least 40 ns, which is four ``reg_clk`` cycles and covers the synchronizers, the deepest pipeline and the handshake of the register bridge.

``rst_n`` clears the whole ``clk`` domain: open and complete datagrams, the page buffer's free list, quota charges, counters, and all registers, which return to their reset values. While the core is in reset, and for at most 8 cycles after the synchronized reset ends, ``in_ready`` and ``out_valid`` are low. A datagram that was being sent is cut off, so the policy engine sees a datagram without ``out_last``. The register port keeps running. A request that is pending while the core is in reset is not acknowledged until the core reset has ended, and is then carried out on the reset registers. A request that the core had carried out just before the reset can still be acknowledged up to 25 ns after ``rst_n`` falls, and is then not repeated. Any other request that the core had carried out before the reset is carried out again after it. After the reset the input takes and drops words until a word with ``in_first``, so the rest of a fragment that the reset cut off is discarded without a count. The same holds for any word without ``in_first`` that follows a word with ``in_last``.

``reg_rst_n`` clears the ``reg_clk`` half of the register bridge only. ``reg_ack`` is low while it is in reset. The core keeps running, with its registers and traffic unchanged. A request that meets a register reset is abandoned: a write may or may not have been carried out, and is never carried out twice. The master must drop ``reg_req`` and raise it again after the reset.

Both resets together clear the whole block.

Workload figures
----------------

The workload run of the testbench prints four figures, each measured at the ports with ``in_valid`` high whenever a word is waiting and ``out_ready`` always high. Each rate figure is taken over several kinds of traffic and is the lowest rate that any of them gives, so a figure meets its requirement only when every kind of traffic does.

.. list-table::
   :header-rows: 1

   * - figure
     - measurement
   * - ``fragments_per_kcycle``
     - fragments accepted per 1,000 cycles, lowest over the traffic below that bounds fragments
   * - ``in_words_per_kcycle``
     - words accepted per 1,000 cycles, lowest over the traffic below that bounds words in
   * - ``out_words_per_kcycle``
     - words sent per 1,000 cycles, lowest over the traffic below that bounds words out
   * - ``read_latency_cycles``
     - one datagram into an idle block: the cycles from the last word accepted to the first word sent, less the fixed delay ``GRANT_DELAY`` from the last word accepted to the first page read on an idle reader

Every payload word but the last of a datagram holds 32 bytes, and every header is a whole number of words, except in the 1,480-byte fragments, so that a datagram leaves in as many words as it arrived in. A rate is counted over 2,000 cycles once the block has filled with that traffic, except for the datagram of inner fills, whose rates are counted over the cycles of its readout.

.. list-table::
   :header-rows: 1

   * - traffic
     - bounds
   * - IPv4 datagrams of five fragments in order, each fragment two words (the first a header word of 20 bytes and one payload word, the others 64 payload bytes)
     - fragments, words in, words out
   * - IPv4 datagrams A and B of four three-word fragments, sent as A1, B1, A2, B2 and so on
     - words in, words out
   * - an IPv6 datagram of six three-word fragments in order
     - words in, words out
   * - IPv4 datagrams of three 1,480-byte fragments (142 words in, 140 out)
     - words in
   * - IPv4 datagrams of four three-word fragments, sent last fragment first
     - words in, words out
   * - datagrams (30% IPv6) of three to five fragments of two to five words, each datagram's fragments in a random order drawn once
     - words in, words out (998 per 1,000 cycles at the lowest in other draws, since a datagram leaves only once its last fragment is in)
   * - IPv4 datagrams of a two-word header fragment and 24 one-word fragments
     - fragments
   * - a datagram of 143 pages whose one-word inner fills arrive last first, each meeting only the fill after it, read out while the first kind of traffic arrives
     - words in, words out

``GRANT_DELAY`` is given in the plan with the read pipeline.

Memory derivative
-----------------

Releases 1.9 and 1.9.1, the memory derivative, have release 1.6's ports and registers, and ``ID`` reads 0x46524503 in both. Release 1.9.1 mends five faults that releases 1.3 to 1.9 share, so its function is the one that this chapter gives. The release notes list the faults (Release 1.9.1). In both, the link table sits in two single-port SRAMs, one for the even and one for the odd pages, so the cycle in which a datagram's words leave, and in which ``in_ready`` falls, can differ from release 1.6 wherever the two SRAMs are both busy.

.. list-table::
   :header-rows: 1

   * - case
     - difference from release 1.6
     - cause
   * - a run of one-word pages of one datagram whose pages have one parity, read while fragments arrive
     - fewer words out and in than one each per cycle, at worst 669 out and 950 in per 1,000 cycles, each over a readout from its first word out to its last (the bench's run ``link_worst``, with runs of up to 86 such pages, the most that the pool holds beside the traffic)
     - the walk of the chain reads one SRAM in every cycle, and the link writes to that SRAM wait until their queue fills, when they go ahead of the walk
   * - an inner fill that meets only its successor
     - up to two more cycles of ``in_ready`` low
     - its link read waits for its SRAM behind a full write queue or a refill below the low mark
   * - a datagram completed while link writes are queued
     - its first word can leave a cycle or more later or earlier
     - the walk waits for its SRAM, or finds it free where release 1.6's read port was taken by a successor read or a refill

In the bench's eighteen runs the port traces of release 1.9.1 and of ECO 2's copy are the same, apart from ``ID``, in six runs. They differ in ``timeout`` from cycle 43,267 and in ``resets`` from cycle 15,611, each in the cycle in which a datagram's words leave, in ``workload`` from cycle 25,615, where the one-word inner fills of the readout ``fills_reversed`` arrive more slowly and the readout starts 150 cycles later at the same rate, in ``link_worst`` from cycle 881, in its parts of one parity, and in ``directed`` from cycle 412, where a new datagram of a full set waits for a fragment in flight. ``random_1`` and ``random_2`` differ from cycles 12,081 and 19,335 in the cycle in which a datagram's words leave, with the same words, and the cause there was not traced. The five runs of the mended faults fail on ECO 2's copy (Verification, Memory derivative).
