Page manager (fre_pages)
========================

The page manager hands out the 256 pages of the page buffer, takes them back, and owns both ports of the link table. It also keeps the pool reservation and the 64 class quotas.

Free pages
----------

Free pages are kept in three places, and the pool is empty only when all three are empty:

* the free-page queue, 16 entries in flops, from which every page is taken;
* the fresh-page counter, which gives pages 0 to 255 once after reset, so that the free chain needs no initialization;
* the free chain in the link table, with head, tail and count in flops.

The writer takes the head of the queue for a fragment's middle pages, and the context engine takes up to two pages behind it for a fragment's first and last page. A page freed by the reader (``page_free_valid``) goes into the queue. The queue is refilled from the counter, and once the counter is spent, from the free chain, but only up to half full. Freed pages then find room in steady traffic. A freed page that meets a full queue is appended to the free chain (a spill). A spill writes the page's number into the entry of the chain's tail, unless the tail is the page freed just before and the new page follows it in its datagram's chain (``page_free_linked``). The tail's entry then names the new page already, so the spill needs no write. Such a following page goes on spilling while the queue is at least half full, since it costs nothing, and the queue is refilled only below half. A spill that writes therefore comes once for each run of spills, when a page meets a full queue.

A refill reads the entry of the chain's head page to learn the next page, so it takes a read cycle of the link table and moves one page every second cycle. The last page of the chain is taken without a read. A dropped datagram's chain is appended to the free chain by one masked write that names its head in the entry of the chain's tail. An empty free chain takes the datagram's chain without a write. A splice in a cycle with a spill that needs no write is joined behind the spilled page, whose entry it writes.

Link table ports
----------------

The link table is a two-port register file with two 32-bit entries per row (row = page / 2, half = page bit 0). Bit 31 of each half is not used.

.. list-table::
   :header-rows: 1

   * - port
     - normal priority
     - below the low mark
   * - read
     - successor read of the engine, reader, refill
     - refill, successor read, reader
   * - write
     - spill, writer, splice
     - spill, splice, writer

A splice that has waited 8 cycles takes the write port ahead of the writer, whose link write then waits. The splice also waits in a cycle with a reader release or a spill that writes. Two spills that write need two pages that meet a full queue from different datagrams, and a datagram's first page takes two read cycles, so a cycle without one always follows. A splice therefore waits at most about 12 cycles for the port.

The low mark is four pages in the free-page queue. Below it, and while pages remain on the free chain, ``page_hold`` also holds the engine's input. The read response (``link_response_entry``) is the addressed half of the row in the cycle after the grant, for whichever requester was granted. A read of a row that is written in the same cycle returns the old row. The engine therefore reads a successor only when the writer reports no pending write of that page, and the writer counts a queued write as pending through the cycle in which it is made at the link table.

Pool and quotas
---------------

The pool reservation is a count of charged pages. ``unreserved_pages`` is 256 less that count, and ``pool_low`` is high while it is below ``watermark_pages``. Each class has a used count and a limit in flops. The limits reset to 256 and are written by the register block through ``quota_select``. ``quota_limit_read`` and ``quota_used_read`` show the selected class combinationally.

.. list-table::
   :header-rows: 1

   * - event
     - pool
     - class
   * - commit of an accepted fragment
     - ``+ commit_pages``
     - ``quota_class`` ``+ commit_pages``
   * - reader release (``release_valid``)
     - ``- release_pages``
     - ``release_cls`` ``- release_pages``
   * - splice of a dropped datagram
     - ``- splice_pages``
     - ``splice_cls`` ``- splice_pages``

Credits take effect one cycle after the release or splice. A splice waits in a cycle with a reader release. A commit and a credit in the same cycle are both applied, also to one class.

The checks for a fragment in the engine's stage C are combinational: ``check_pool_ok`` when ``check_pages`` does not exceed the unreserved pages, ``check_quota_ok`` when the class's used count plus ``check_pages`` does not exceed its limit, and ``check_cap_ok`` when ``check_charged`` plus ``check_pages`` does not exceed ``cap_pages``.

Fixed delays
------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``link_request_grant``
     - ``link_response_entry``
     - 1
   * - release or splice
     - counters and ``unreserved_pages``
     - 1
   * - freed page
     - available to the writer or engine
     - 1

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``link_read_*``, ``link_write_*``
     - enable, 7-bit address, 64-bit data and mask
     - out, in
     - link table
   * - ``link_request_valid``, ``link_request_page``, ``link_request_grant``, ``link_response_entry``
     - 1, 8, 1, ``link_entry_t``
     - in, in, out, out
     - reader's link reads
   * - ``page_free_valid``, ``page_free_page``
     - 1, 8
     - in
     - page read out by the reader
   * - ``page_free_linked``
     - 1
     - in
     - the freed page follows the page freed before it in its datagram's chain
   * - ``release_valid``, ``release_cls``, ``release_pages``
     - 1, 6, 9
     - in
     - charge of a datagram read out
   * - ``pool_low``, ``unreserved_pages``
     - 1, 9
     - out
     - pool status
   * - ``cap_pages``, ``watermark_pages``
     - 9, 9
     - in
     - configuration
   * - ``quota_select``, ``quota_write``, ``quota_write_data``
     - 6, 1, 9
     - in
     - quota limit write
   * - ``quota_limit_read``, ``quota_used_read``
     - 9, 9
     - out
     - selected class
   * - ``quota_class``, ``check_pages``, ``check_charged``, ``check_*_ok``
     - 6, 9, 9, 1 each
     - in, in, in, out
     - checks of the context engine
   * - ``commit_valid``, ``commit_pages``
     - 1, 9
     - in
     - reservation
   * - ``splice_*``
     - see the context engine
     - in, out
     - chain and charge of a dropped datagram
   * - ``engine_page0``, ``engine_page1``, ``engine_page_count``, ``engine_take``
     - 8, 8, 2, 2
     - out, out, out, in
     - pages for the engine
   * - ``writer_page``, ``writer_page_valid``, ``writer_take``
     - 8, 1, 1
     - out, out, in
     - middle pages for the writer
   * - ``succ_read_valid``, ``succ_read_page``, ``succ_read_grant``
     - 1, 8, 1
     - in, in, out
     - successor read of the engine
   * - ``writer_link_*``
     - see the writer
     - in, out
     - link writes of the writer
   * - ``page_hold``
     - 1
     - out
     - holds the engine's input

Memory derivative
-----------------

In release 1.9 the link table is built from two single-port ``fakeram7_256x32`` macros, which have no write mask (Single-port link table in the plan). ``u_link_even`` holds the next-page fields (bits 9:0 of ``link_entry_t``) of the even pages and ``u_link_odd`` those of the odd pages, at row ``page[7:1]``. The page's own fields (bits 16:10) are kept in the own-field table, 256 entries of 7 bits in flops, written when a writer entry that names them leaves the writer's queue. A writer entry that names only own fields takes no macro.

Every next-page write, the writer's, a spill's and a splice's, goes into the write queue of eight entries. Each macro takes the oldest entry of its parity. Every read compares its page with the queued entries in the cycle of its grant and takes the newest match in place of the macro's row, so a write counts as made from the cycle in which it is queued. The writer and a splice queue an entry only while at most five entries are taken. A spill always finds room, because a queue with seven entries drains ahead of every read and two spills that write never come in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - priority at each macro
     - request
   * - 1
     - queue drain, seven entries taken
   * - 2
     - refill below the low mark
   * - 3
     - successor read of the engine
   * - 4
     - reader's walk with ``link_request_urgent``
   * - 5
     - queue drain, six entries taken
   * - 6
     - reader's walk
   * - 7
     - queue drain
   * - 8
     - refill

The reader's walk is not offered while a successor read is, since both take ``link_response_entry``. The refill's response has a register of its own, so a refill can read one macro while the walk or the successor read reads the other. The response is the next-page fields from the macro of the page read in the cycle before, or from the write queue, with the own fields from the table. The splice waits while the write queue has no room, as it waited for the write port in the block, and no longer ages.

.. list-table::
   :header-rows: 1

   * - port of release 1.9
     - width
     - direction
     - meaning
   * - ``link_even_*``, ``link_odd_*``
     - enable, write, 7-bit address, 10-bit write and read data
     - out, in
     - link macros
   * - ``link_request_urgent``
     - 1
     - in
     - the reader's walk has at most one page record ahead of its page reads
