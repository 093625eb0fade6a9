Writer (fre_writer)
===================

The writer stores the words of each fragment in the page buffer and writes the link entry of each page. It holds the words in a queue until the context engine has decided on the fragment, because the decision names the fragment's pages and its start bank. A discarded fragment's words are dropped from the queue and take no page.

Page buffer schedule
--------------------

Word ``k`` of a page is placed in bank ``start_bank xor k``, where ``start_bank`` is the fragment's start bank from the verdict. Every page of a fragment has the same start bank. In a cycle with ``phase`` = ``p`` the writer owns bank ``p``, so it writes a word only in a cycle whose phase matches the word's bank. The choice is made one cycle ahead against ``next_phase``, the phase of the next cycle: ``page_write_enable`` and ``page_write_page`` come from registers, and ``page_write_data`` is the queue entry chosen in the previous cycle. The reader sets ``next_phase`` when it has a word ready. Otherwise the writer's own ``prefer_valid`` and ``prefer_bank``, the bank of its oldest word, set it.

The context engine chooses start banks for the reader, so consecutive fragments in the queue do not always alternate (datagrams A and B interleaved as three-word fragments A1, B1, A2, B2 break it at every second fragment), and the reader can ask for one bank in two consecutive cycles. The top level never gives the writer one bank for more than two cycles in a row. In each cycle the writer tries the oldest unwritten word first and then the word behind it. The word behind may go first when its bank matches and the oldest word's does not. Reordering one word in this way absorbs one break, so it costs no input cycle. Two breaks in a row cost one. The word behind must not finish a page of a later fragment, so that fragments finish in input order. It may finish the last page of the oldest word's own fragment.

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

Each page's link entry is written once, when its last word is written. An entry that is not the fragment's last names the next page and the fragment's start bank. The fragment's last page is written with its own fields (``two_words``, ``last_bytes``, ``fragment_end``). Its next-page fields are written only when the verdict names a successor (``verdict_next_*``, for a fragment placed before existing data). Otherwise they are left to the successor, whose verdict makes a masked write of the next-page fields of its predecessor's last page (``verdict_pred_*``). The two writes touch separate bits, so their order does not matter.

``last_bytes`` holds the valid bytes of the page's last word, with 0 for 32. Link writes wait in a queue of four entries that accepts two per cycle (a page entry and a predecessor write). A verdict is taken only while two entries are free.

The writer reports a stored fragment (``frag_done_valid``) after the last link write of that fragment has been made at the link table. All link entries of a completed datagram are therefore written before the engine presents ``done``.

Queue sizes
-----------

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - reason
   * - words
     - 12
     - covers the time from a fragment's first word to its first write at one word per cycle
   * - fragment records
     - 8
     - one per verdict until the fragment is reported
   * - link writes
     - 4
     - takes a page entry and a predecessor write in one cycle

The word queue must cover the time from the first word of a fragment to the writer's first write of it. That time is the lookup's delay from the descriptor to the admission (four or five cycles, see the lookup's pipeline), plus five cycles from the admission to the first write (see Fixed delays). With 12 words the input runs at one word per cycle over that delay. A longer delay, or a run of cycles in which the writer is refused its bank, lowers ``word_ready``.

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
   * - link write of the fragment's last entry in time
     - ``frag_done_valid``
     - 1

A word whose bank the reader holds waits until the writer gets that bank, which is within two cycles because the writer never keeps one bank for three. The report rides on the link write that is made last in time. When the word behind goes first and finishes the fragment's single-word last page, that page's entry is written first, and the report waits for the entry of the page whose word is written after it. The link port is taken first by spills and, below the page manager's low mark or after a splice has waited 8 cycles, by splices.

Predecessor writes and forwarding
---------------------------------

A verdict's write of its predecessor's next-page fields goes into the predecessor's record when that record's last page has not yet been queued for its link write. The fields are then written with the page's own entry, which saves a link write. Otherwise the write is queued as before, behind the page's own entry.

The context engine asks for the next-page fields of a page that are still on their way to the link table (``pending_query_page``). The answer (``pending_query_hit``, ``pending_query_next_page``, ``pending_query_next_bank``) comes from the record whose last page it is, while that page's entry is not yet queued, or else from the newest queued write of those fields. A page with neither has up-to-date fields in the link table.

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
     - drop the words, or start bank of the stored fragment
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
   * - ``pending_query_page``, ``pending_query_hit``
     - 8, 1
     - in, out
     - a link write to this page is pending
   * - ``frag_done_valid``, ``frag_done_ready``
     - 1, 1
     - out, in
     - a stored fragment's links are written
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
