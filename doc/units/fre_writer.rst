Writer (fre_writer)
===================

The writer stores the words of each fragment in the page buffer and writes the link entry of each page. It holds the words in a queue until the context engine has decided on the fragment, because the decision names the fragment's pages. A discarded fragment's words are dropped from the queue and take no page. The writer also decides in which bank each page starts, and keeps that choice in a table that the reader reads.

Page buffer schedule
--------------------

A page holds its two words in row ``page`` of both banks, one word in each. The page's start bank is the bank of word 0. In a cycle with ``phase`` = ``p`` the writer owns bank ``p``. The choice of word is made one cycle ahead against ``next_phase``, the phase of the next cycle: ``page_write_enable`` and ``page_write_page`` come from registers, and ``page_write_data`` is the queue entry chosen in the previous cycle. The reader sets ``next_phase`` whenever it has a word ready, and the writer is never given the bank that the reader names. Otherwise the writer's own ``prefer_valid`` and ``prefer_bank`` set it, with the bank owed by the oldest parked word or else the bank of the head.

The first word of a page to be written can go into either bank, and that choice fixes the page's start bank. The page's other word must then go into the other bank. The verdict carries a planned start bank (``verdict_start_bank``), chosen by the context engine so that the reader finds alternate banks along the chain. While fewer than ``HURRY`` (12) slots of the word queue are taken, a page's first word waits for its planned bank, so that the plan holds for light traffic and for one-word fragments. From 12 slots on it takes whichever bank the writer owns, except the word of a one-word fragment, which always waits for its planned bank and can be parked while it waits. One-word fragments placed by the writer's phase can fill a chain in one bank, and the reader then keeps that bank for the whole run (review item S23).

In each cycle the writer tries, in this order:

#. a parked word whose bank the writer owns,
#. the oldest unparked word (the head), in its bank: the bank owed by its page if the page's other word is already written, else the planned bank or, from 12 slots on, either bank (a one-word fragment always its planned bank),
#. the word behind the head, in the same way, while the head is parked.

A head that cannot be written, because the reader holds its bank, is parked when the word behind is written in its place, and the head then moves on by two words. Up to two words can be parked. A parked word stays in its queue slot and is written from there once the writer owns its bank. Each parked word is the second word of its page to be written, or a single-word page, so its write completes the page and makes its link write. The word behind must not finish a page of a later fragment, and it is written only when its own page number is known (a middle page needs the prefetch).

Parking absorbs a break in the reader's bank order while a parking place is free. A place stays taken until the reader's order breaks back toward the other bank or the input pauses, so the two places absorb a net two breaks toward one bank between such events. A head whose word behind would finish a page of a later fragment can't be parked and waits. Each such cycle costs the writer a cycle, which the queue absorbs (review item S24). The start bank of every page is written into ``start_banks``, a table of 256 bits, in the cycle in which the page's first word is written. The reader reads it through ``bank_query_page`` and ``bank_query_start`` when it walks a chain, which is always after every word of the datagram has been written.

Pages and link entries
----------------------

.. list-table::
   :header-rows: 1

   * - page of the fragment
     - page number from
   * - first
     - ``verdict_first_page``
   * - last
     - ``verdict_last_page``
   * - middle
     - the page manager's free-page queue, through a one-page prefetch that is filled only for pages that verdicts have already reserved

Each page's link entry is written once, when the later of its words is written. An entry that is not the fragment's last names the next page and the fragment's planned start bank, which only the context engine reads. The fragment's last page is written with its own fields (``two_words``, ``last_bytes``, ``fragment_end``). Its next-page fields are written only when the verdict names a successor (``verdict_next_*``, for a fragment placed before existing data). Otherwise they are left to the successor, whose verdict makes a masked write of the next-page fields of its predecessor's last page (``verdict_pred_*``). The two writes touch separate bits, so their order does not matter.

``last_bytes`` holds the valid bytes of the page's last word, with 0 for 32. Link writes wait in a queue of four entries that accepts two per cycle (a page entry and a predecessor write). A verdict is taken only while two entries are free.

The writer reports a stored fragment (``frag_done_valid``) after the last link write of that fragment has been made at the link table. A parked word can complete a fragment after a later fragment has completed, so records are freed in verdict order and a stored fragment is reported as its record is freed. All link entries of a completed datagram are therefore written before the engine presents ``done``.

Queue sizes
-----------

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - reason
   * - words
     - 20
     - covers the time from a fragment's first word to its first write at one word per cycle, holds parked words and the written slots behind them, and lets the input run on while the writer waits for a bank that the reader keeps
   * - parked words
     - 2
     - a net two breaks toward one bank in the reader's bank order
   * - fragment records
     - 8
     - one per verdict until the fragment is reported
   * - link writes
     - 4
     - takes a page entry and a predecessor write in one cycle

The word queue must cover the time from the first word of a fragment to the writer's first write of it. That time is the lookup's delay from the descriptor to the admission (four cycles, or five when a descriptor waits in the holding register, see the lookup's pipeline), plus five cycles from the admission to the first write (see Fixed delays). About ten words cover that delay at one word per cycle. The other ten let the input run on while the writer waits for its bank, and only a longer delay or a longer run of cycles in which the writer can write nothing lowers ``word_ready``. For two-word fragments the lookup's eight in-flight entries bound the useful depth. With ``N`` unwritten words ahead of it, a fragment retires about ``N`` - 1 cycles after its admission, and eight entries cover 14 cycles at one fragment every two cycles, so beyond about 15 unwritten words the descriptors slow the input until the queue drains (review item S25). ``QUEUE_WORDS`` must not be a power of two, because the slot compares are as wide as a slot number. The slots from the oldest parked word to the head count as taken until that word is written.

Fixed delays
------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - verdict taken
     - first page write of the fragment, word present and bank in phase
     - 2
   * - word taken by ``word_ready``
     - its page write, verdict known and bank in phase
     - 2
   * - page write of a fragment's last word
     - its link write, link port free
     - 0
   * - link write of the fragment's last entry in time, every older fragment reported
     - ``frag_done_valid``
     - 1

A head word whose bank the reader holds is parked or waits until the reader leaves that bank. The wait has no fixed bound, but it ends at the latest when the reader has read every complete datagram, since the reader needs nothing from the writer for those. The older of two parked words goes first. While parked words wait, the slots behind them stay taken, so a run of such waits lowers ``word_ready``. The report rides on the link write that is made last in time: the one at which the head passes the fragment with none of its words parked, or the write of its last parked word once the head has passed it. The link port is taken first by spills and, below the page manager's low mark or after a splice has waited 8 cycles, by splices.

Predecessor writes and forwarding
---------------------------------

A verdict's write of its predecessor's next-page fields goes into the predecessor's record when that record's last page has not yet been queued for its link write. The fields are then written with the page's own entry, which saves a link write. Otherwise the write is queued as before, behind the page's own entry.

The context engine asks for the next-page fields of a page that are still on their way to the link table (``pending_query_page``). The answer (``pending_query_hit``, ``pending_query_next_page``, ``pending_query_next_bank``) comes from the record whose last page it is, while that page's entry is not yet queued, or else from the newest queued write of those fields. A page with neither has up-to-date fields in the link table.

The successor of an inner fill can come a cycle after its verdict (``succ_late_valid``, ``succ_late_page``, ``succ_late_bank``), when the engine had to read it from the link table. It goes into the newest record, and in that cycle it is forwarded to any link write or answer that reads the record. A predecessor write merged into the same record in the same cycle takes precedence, because it names a fill placed between the two. The fill's last page is written no earlier than that cycle, since the first write of a fragment comes two cycles after its verdict.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``phase``
     - 1
     - in
     - bank owned by the writer in this cycle
   * - ``word_valid``, ``word_ready``, ``word``
     - 1, 1, ``stream_word_t``
     - in, out, in
     - words from the input port
   * - ``page_write_enable``, ``page_write_page``, ``page_write_data``
     - 1, 8, 256
     - out
     - write to bank ``phase``
   * - ``verdict_valid``, ``verdict_ready``
     - 1, 1
     - in, out
     - one verdict per fragment, in input order
   * - ``verdict_discard``, ``verdict_start_bank``
     - 1, 1
     - in
     - drop the words, or planned start bank of the stored fragment
   * - ``verdict_first_page``, ``verdict_last_page``, ``verdict_words``
     - 8, 8, 9
     - in
     - pages and word count (header and payload)
   * - ``verdict_next_valid``, ``verdict_next_page``, ``verdict_next_bank``
     - 1, 8, 1
     - in
     - successor of the last page, if known
   * - ``verdict_pred_valid``, ``verdict_pred_page``
     - 1, 8
     - in
     - predecessor's last page, to name this fragment
   * - ``succ_late_valid``, ``succ_late_page``, ``succ_late_bank``
     - 1, 8, 1
     - in
     - successor of the newest verdict's last page, a cycle late
   * - ``pending_query_page``, ``pending_query_hit``
     - 8, 1
     - in, out
     - a link write to this page is pending
   * - ``frag_done_valid``, ``frag_done_ready``
     - 1, 1
     - out, in
     - a stored fragment's links are written
   * - ``bank_query_page``, ``bank_query_start``
     - 8, 1
     - in, out
     - start bank of a written page, for the reader
   * - ``writer_page``, ``writer_page_valid``, ``writer_take``
     - 8, 1, 1
     - in, in, out
     - middle pages from the page manager
   * - ``writer_link_valid``, ``writer_link_ready``, ``writer_link_page``, ``writer_link_entry``
     - 1, 1, 8, ``link_entry_t``
     - out, in, out, out
     - link write
   * - ``writer_link_write_own``, ``writer_link_write_next``
     - 1, 1
     - out
     - fields of the entry to write

Release 1.9.1
-------------

Release 1.9.1 parks up to four words (``PARKS``) instead of two. The parked words are kept oldest first, a written one closes its gap, and the word behind the head can be written while a place is free. With two places, random-order traffic at full rate found both taken by words owed to the bank that the reader held while the head needed it too, and the writer lost a cycle each time, 996 to 999 words in per 1,000 cycles in the worst windows. With four, every window of that traffic in the bench takes 1,000. The word count of a fragment and the head's offset are 10 bits and the page index 9 bits, so a discarded fragment of 513 or 514 words is discarded whole (Input port).
