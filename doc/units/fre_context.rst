Context engine (fre_context)
============================

The context engine keeps the state of every open datagram and decides, for each admission from the lookup, whether the fragment is stored or dropped. A stored fragment is placed in the chain of its datagram at that decision, with the first and last page of the fragment named there. The datagram completes when the writer reports that the closing fragment is stored, and the engine then hands a readout descriptor to the reader.

Memories
--------

Each context owns one word in each of the three context memories (``u_state``, ``u_hole_lo`` and ``u_hole_hi``). The three are read and written together at the same address. A word that was never written is not read, because a newly allocated context (``admit.allocated`` high) starts from fresh state whatever the memories hold.

.. list-table:: State word
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``open``
     - 1
     - the datagram accepts fragments; cleared by a drop or reclaim
   * - ``total``
     - 14
     - payload bytes, valid once the last fragment is accepted
   * - ``head_page``, ``head_bank``
     - 8, 1
     - first page of the chain and the bank of its first word
   * - ``tail_page``, ``tail_bank``
     - 8, 1
     - last page of the chain and the bank of its last word
   * - ``charged``
     - 9
     - pages charged to the datagram, which is also the length of its chain
   * - ``cls``
     - 6
     - source class
   * - ``header_bytes``, ``next_header``
     - 6, 8
     - from the fragment with offset 0
   * - ``reserved``
     - 2
     - written as 0

Each hole word holds two holes of 32 bits. A hole covers payload units ``start`` to ``stop`` (8-byte units, ``stop`` exclusive). The hole that reaches past all received data has ``stop`` = 2047 until the last fragment arrives. The page before a hole is the last page of the fragment that ends at ``start``, and its bank is the bank of that page's last word.

.. list-table:: Hole entry
   :header-rows: 1

   * - field
     - bits
   * - ``valid``
     - 1
   * - ``start``, ``stop``
     - 11, 11
   * - ``page_before``, ``bank_before``
     - 8, 1

The datagram is closed when no hole is left. Completion is not written to the memories. A closed datagram with no fragment still being stored is complete.

Pipeline
--------

An admission passes four stages. Each stage is one cycle unless stage D waits.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - A
     - a
     - admission taken, memory read at ``admit.ctx`` (not for ``ADMIT_DROP``)
   * - B
     - a+1
     - read data valid; the fragment end in bytes and units is formed
   * - C
     - a+2
     - size, overlap and hole checks; pool, quota and cap checks in the page manager; new holes; place of the fragment in the chain
   * - D
     - a+3 or later
     - decision: verdict to the writer, pages taken, reservation committed, result written back; for a drop or reclaim, the release

``admit_ready`` is low in the cycle after an admission is taken, so at most one admission enters every second cycle. It is also low while stages C and D both hold an operation, and while the page manager holds the input (``page_hold``). A reclaim takes the same slot as a fragment.

The memory port reads in stage A and writes the last result in any cycle without a read. Every second cycle is free of reads, so each result is written within two cycles of its decision and before the next result replaces it. A result can still be unwritten when its context is read again. Stage B therefore takes the last result instead of the read data when both name the same context, and stage C takes a result decided while it waits. A decision and the next admission of the same context never need more than this forwarding, because stage C moves to D only in a cycle that starts with D empty.

Checks
------

Checks are made in the order of the interface specification (section Datagram checks): size, overlap, holes, pool, quota, cap. The pool and quota checks are made by the page manager against the counters as they stand when the fragment leaves stage C. Credits reach those counters one cycle after a release, and a check never sees a charge that is not yet committed.

A fragment that passes is placed by the hole that contains it:

.. list-table::
   :header-rows: 1

   * - hole
     - place
     - link writes
   * - first fragment of the datagram
     - head and tail
     - none
   * - hole reaching past all data
     - after the tail
     - tail page names the first page
   * - hole starting at 0, chain not empty
     - before the head
     - last page names the old head
   * - any other hole
     - inner fill, after the page before the hole
     - page before names the first page, last page names the successor

The successor of an inner fill is read from the link entry of the page before the hole (see Inner fills).

The verdict names the first page, the last page and a planned start bank. Pages come from the page manager's free-page queue (one page when the fragment fits in one page, else two). Middle pages are taken by the writer. The fragment's charge is ``ceil(words / 2)`` pages, where ``words`` counts header and payload words.

Start banks
-----------

The planned start bank is chosen so that the reader finds alternate banks along the chain and from one datagram to the next. The writer follows the plan while its word queue is lightly filled and otherwise places each page in the bank that it owns (see the writer's page buffer schedule), so the banks of the state and hole words are planned banks and can differ from where the pages lie:

.. list-table::
   :header-rows: 1

   * - place
     - start bank
   * - first fragment
     - the bank after the last word of the fragment accepted before it
   * - after the tail
     - the bank after ``tail_bank``
   * - before the head
     - chosen so that the last word is in the bank before ``head_bank``
   * - inner fill
     - the bank after ``bank_before`` of the hole, or, when the fill meets only its successor, chosen so that the last word is in the bank before the successor's first word

A new datagram continues the writer's sequence, and every other fragment continues its neighbours in the chain. For datagrams that arrive one after another both rules give the same bank. A chain that breaks the alternation, at an inner fill, between datagrams or where the writer left the plan, costs the reader no cycle, because the reader names its bank for each cycle (see the reader's word schedule), and the writer parks up to two words whose bank the reader holds. A run of words in one bank costs the reader nothing either, because the reader keeps the bank that it names and the writer waits in its queue.

Drops, reclaims and stale fragments
-----------------------------------

A dropped fragment is discarded by the writer and takes no page. The datagram is dropped with it: ``open`` is cleared, ``end_valid`` with ``end_free`` high goes to the lookup, ``retire_valid`` goes out for the fragment, and ``drop_valid`` pulses with the cause. A reclaim (``ADMIT_RECLAIM``) does the same without a fragment and pulses its own cause. A set-full admission (``ADMIT_DROP``) only discards the fragment and pulses ``CAUSE_SET_FULL``.

The chain and charges of a dropped datagram are released together as one splice to the page manager. While an earlier fragment of the datagram is still being stored, its pages are part of the chain but its middle links are not yet written, so the release waits. The youngest such fragment carries it, and the splice goes out when the writer reports that fragment. Every fragment of the datagram still being stored is marked discarded and is retired at its report without completing anything.

A fragment whose context is no longer open, or is complete, is stale. It is discarded and retired with no drop count. This happens to fragments that the lookup admitted before it saw the ``end_valid`` of their datagram. A reclaim of such a context is ignored and sends no ``end_valid``. A fragment that reaches a closed datagram before its closing fragment is stored is an overlap and drops the datagram.

Completion
----------

The closing fragment puts the readout descriptor into a hold queue of four entries at its decision, and waits in stage D while the queue is full. When the writer reports that fragment, the descriptor goes to ``done`` and ``end_valid`` with ``end_free`` low goes to the lookup. The writer reports a fragment only after its last link write has been made, so every link entry of the datagram is in the link table before ``done_valid`` rises.

Inner fills
-----------

An inner fill takes its successor in stage D from the writer when the next-page fields of the page before the hole are still on their way there (``pending_query_hit``, with ``pending_query_next_page`` and ``pending_query_next_bank``). Otherwise it reads that page's entry through the page manager (``succ_read_*``) in its first cycle in D. Successor reads go ahead of the reader's link reads. A fill whose planned start bank follows the page before the hole is decided in the cycle in which the read is granted, and the response goes to the writer in the next cycle as ``succ_late_valid``, ``succ_late_page`` and ``succ_late_bank``. If the verdict cannot be taken in that cycle, the response is kept and the verdict carries it, as for the fills below. A fill that meets only its successor needs the successor's bank for its plan, so it waits in D for the response and uses ``link_response_entry`` in the cycle in which it arrives, which holds the input for one cycle at most more than other fragments. In release 1.9 a successor read can also wait for its link macro behind a full write queue or a refill below the low mark, at most two cycles more.

Fixed delays
------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - admission taken
     - decision, when nothing waits
     - 3
   * - decision
     - ``retire_valid``, ``end_valid`` or ``drop_valid`` of a drop
     - 1
   * - writer report of the closing fragment
     - ``done_valid``
     - 1
   * - writer report
     - ``retire_valid`` of a stored fragment
     - 1

Timing of a check
-----------------

A fragment is checked at its decision in stage D, and a read of ``STATUS`` in an access cycle no earlier than the decision sees it (Interface, Datagram checks). On an idle block the decision comes 8 cycles after the fragment's first word is taken, four in the input port and the lookup, one to stage A and three in stages A to C. On a busy block it waits for work that the block still holds for fragments taken before it. That work is bounded by the queues. At most 21 words taken before the fragment are unwritten, 20 in the writer's queue and one at the head of the input port, and at most 12 fragments are unreported, 8 in the in-flight table and 4 descriptors ahead in the input port, the holding register and the lookup's two stages. Words and fragments taken after it are never worked on first, since the lookup, the engine and the writer keep input order and the writer cannot pass a word whose verdict is not given.

Until the decision, every cycle either does a piece of the work below, runs one of the hand-offs below, or is held by the reader, a full completion queue, a reclaim or the lack of a free context. Adding the pieces as if none overlapped gives the bound:

.. list-table::
   :header-rows: 1

   * - work before the decision
     - at most
     - cycles
   * - the fragment's own schedule on an idle block
     - 1
     - 8
   * - decisions of the descriptors ahead, one every two cycles
     - 4
     - 8
   * - decisions that meet the end of the datagram that they hit and wait a slot
     - 5
     - 10
   * - admissions ahead in stages A to D, one every two cycles
     - 8
     - 16
   * - successor reads of inner fills, grant and response
     - 9
     - 18
   * - pages taken through a refill, one every two cycles (the pages of the words ahead and two of the fragment)
     - 18
     - 36
   * - words written or discarded by the writer
     - 21
     - 21
   * - link writes and splices, one a cycle (a page entry for each of 16 pages, a predecessor write or a splice for each of 12 fragments)
     - 28
     - 28
   * - writer reports, one a cycle
     - 12
     - 12
   * - hand-offs: verdict to first write (2) and last link write to report (1) for each fragment ahead, report to retire and the next decision (3) for each report that gates a decision
     - 12 and 5
     - 51
   * - reads of the reader that have not yet left at the output, three cycles a word and one a walked page
     - 6 and 4
     - 22
   * - total
     -
     - 230

Each word sent costs at most three cycles more: the bank that the reader reads, the link write of a spill of its page and, in releases 1.9 and 1.9.1, the walk's read of its page's entry at the link macro that a queued write needs. A cycle in which 16 complete datagrams wait holds the report of a closing fragment, and a cycle without a free context holds a new datagram in the lookup, one cycle each. A reclaim takes a decision slot (2), an admission (2), a splice (1) and the slot of a fragment that meets its end (2), 7 cycles in all. The bound holds for every release, and it is loose, since the pieces overlap in any real traffic.

Ports
-----

.. list-table:: Boundary ports
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``admit_valid``, ``admit_ready``, ``admit``
     - 1, 1, ``admit_t``
     - in, out, in
     - admissions from the lookup
   * - ``state_*``, ``hole_lo_*``, ``hole_hi_*``
     - enable, write, 7-bit address, 64-bit data
     - out, in
     - context memories
   * - ``retire_valid``, ``retire_ctx``
     - 1, 7
     - out
     - an admitted fragment was stored or discarded
   * - ``end_valid``, ``end_ctx``, ``end_free``
     - 1, 7, 1
     - out
     - a datagram ended; ``end_free`` low for a completion
   * - ``reclaim_done``
     - 1
     - out
     - release 1.9.1: a reclaim was carried out, with its end in the same cycle unless the datagram had already ended
   * - ``done_valid``, ``done_ready``, ``done``
     - 1, 1, ``done_desc_t``
     - out, in, out
     - completed datagrams to the reader
   * - ``drop_valid``, ``drop_cause``
     - 1, ``cause_t``
     - out
     - counter event

.. list-table:: Ports to the page manager and the writer
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``quota_class``
     - 6
     - out
     - class of the check in C, or of the commit in D
   * - ``check_pages``, ``check_charged``
     - 9, 9
     - out
     - pages needed and pages already charged, from C
   * - ``check_pool_ok``, ``check_quota_ok``, ``check_cap_ok``
     - 1 each
     - in
     - results for C
   * - ``commit_valid``, ``commit_pages``
     - 1, 9
     - out
     - reservation of an accepted fragment
   * - ``splice_valid``, ``splice_ready``, ``splice_head``, ``splice_tail``, ``splice_cls``, ``splice_pages``
     - 1, 1, 8, 8, 6, 9
     - out, in, out
     - chain and charge of a dropped datagram
   * - ``engine_page0``, ``engine_page1``, ``engine_page_count``, ``engine_take``
     - 8, 8, 2, 2
     - in, in, in, out
     - first and last page of an accepted fragment
   * - ``page_hold``
     - 1
     - in
     - holds the input
   * - ``succ_read_valid``, ``succ_read_page``, ``succ_read_grant``, ``link_response_entry``
     - 1, 8, 1, ``link_entry_t``
     - out, out, in, in
     - successor read of an inner fill
   * - ``succ_late_valid``, ``succ_late_page``, ``succ_late_bank``
     - 1, 8, 1
     - out
     - successor of the verdict of the previous cycle
   * - ``verdict_valid``, ``verdict_ready``, ``verdict_*``
     - see the writer
     - out, in, out
     - one verdict per fragment, in input order
   * - ``pending_query_page``, ``pending_query_hit``
     - 8, 1
     - out, in
     - pending link writes to a page
   * - ``frag_done_valid``, ``frag_done_ready``
     - 1, 1
     - in, out
     - a stored fragment's links are written
