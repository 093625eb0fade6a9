Lookup
======

``fre_lookup`` maps the key hash of each fragment to a context and hands one admission entry per fragment to the context engine, in input order. It owns the tag valid bits, the free-context list, the table from context to set and way, the in-flight table and the context states, and it contains the LRU list (``fre_lru``), the timeout scanner (``fre_timeout``) and the reclaim arbiter (``fre_reclaim``). Reclaim entries are placed between fragments in the same stream.

The lookup works in fragment slots of two cycles. In the first cycle of a slot (``read_slot`` high) it reads the tag set of the next fragment and decides on the fragment before it. In the second cycle it compares the read set and writes the set of the fragment just decided. One fragment or one reclaim is decided per slot, so the admission stream carries at most one entry every second cycle.

Ports
-----

Every port is synchronous to ``clk``. Widths come from ``fre_pkg``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``reset``, ``scan_en``
     - 1
     - in
     - clock, synchronous reset, test enable of the clock gates
   * - ``desc_valid``, ``desc_ready``
     - 1
     - in, out
     - descriptor handshake
   * - ``desc``
     - ``frag_desc_t``
     - in
     - fragment descriptor
   * - ``tag_enable``, ``tag_write``
     - 1
     - out
     - tag macro enable and write strobe
   * - ``tag_address``
     - 6
     - out
     - set index
   * - ``tag_write_data``, ``tag_read_data``
     - 256
     - out, in
     - tag word
   * - ``admit_valid``, ``admit_ready``
     - 1
     - out, in
     - admission handshake
   * - ``admit``
     - ``admit_t``
     - out
     - admission entry
   * - ``retire_valid``, ``retire_ctx``
     - 1, 7
     - in
     - an admitted ``ADMIT_FRAGMENT`` has been linked or discarded
   * - ``end_valid``, ``end_ctx``, ``end_free``
     - 1, 7, 1
     - in
     - the datagram of ``end_ctx`` has ended, dropped or reclaimed (``end_free`` high) or completed
   * - ``release_valid``, ``release_ctx``
     - 1, 7
     - in
     - a completed datagram has been read out
   * - ``pool_low``
     - 1
     - in
     - free pages are below ``WATERMARK``
   * - ``timeout_enable``, ``pressure_enable``
     - 1
     - in
     - ``CONTROL`` bits
   * - ``timeout_ticks``
     - 8
     - in
     - ``TIMEOUT``
   * - ``tick_cycles``
     - 24
     - in
     - ``TICK``
   * - ``open_datagrams``
     - 8
     - out
     - contexts in the open state, for ``STATUS``

Tag word
--------

The tag macro holds one 256-bit word per set, with way ``w`` in bits ``64w+63`` to ``64w``. Validity is held in flops, so the contents of an invalid way are never used.

.. list-table::
   :header-rows: 1

   * - bits of the way
     - content
   * - 47:0
     - key hash (bits 5:0 equal the set index)
   * - 54:48
     - context number
   * - 63:55
     - zero

Only key bits 47:6 are compared, since bits 5:0 select the set.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - ``read_slot``
     - work
   * - t
     - 0
     - descriptor taken into stage 1 (``desc_valid`` and ``desc_ready``)
   * - t+1
     - 1
     - tag read at the set of stage 1
   * - t+2
     - 0
     - read word compared with the key, result and the four ways stored in stage 2
   * - t+3
     - 1
     - decision, admission entry registered
   * - t+4
     - 0
     - ``admit_valid`` high, tag write of a new datagram, table updates

At full rate a descriptor is taken in every cycle with ``read_slot`` low, and the descriptor after it is read in the cycle in which the one before is decided. A descriptor that reaches an idle lookup (stages 1 and 2 empty, no reclaim issued) in a cycle with ``read_slot`` high keeps ``read_slot`` high for one more cycle, so that it is read at once and the delay from descriptor handshake to ``admit_valid`` is 4 cycles. A stage 1 descriptor whose read cannot enter stage 2, because stage 2 still waits for its decision, is read again in the next slot.

A descriptor that finds stage 1 busy is taken into a holding register and enters stage 1 as soon as it is free, so ``desc_ready`` is low only while the holding register is full. Fragments of odd length put descriptors in either half of the slot, and without the holding register each one that arrived in the read half held the input for a cycle.

Decision
--------

A slot is open for a decision when the admission register is empty or taken in the same cycle. A pending reclaim goes first. Otherwise the fragment in stage 2 is decided as follows.

.. list-table::
   :header-rows: 1

   * - case
     - entry
     - effect
   * - a valid way holds the key
     - ``ADMIT_FRAGMENT``, ``ctx`` of the way, ``allocated`` low
     - LRU touch, in-flight entry
   * - no way holds the key and a way is free
     - ``ADMIT_FRAGMENT``, spare context, ``allocated`` high
     - tag write, way made valid, context opened and stamped, LRU touch, in-flight entry
   * - no way holds the key and all four are valid
     - ``ADMIT_DROP``, ``CAUSE_SET_FULL``
     - none

The fragment waits for a later slot in these cases:

* a reclaim is outstanding for a context whose way is valid in the fragment's set,
* the fragment hits a context whose ``end_valid`` is given in the decision cycle,
* the in-flight table is full,
* the fragment needs a new context and none is free.

New contexts come from a spare register that holds the lowest free context. It is computed each cycle from the free states with the context opened in that cycle masked out, so that a context is never handed out twice.

Forwarding
----------

The tag macro has no write mask, so the write of a new datagram rewrites the whole set from the four ways held in stage 2. The only write that has not landed when a set is read is the one of the decision made in the same cycle. In the compare cycle that write is in progress, and if it goes to the set being compared, its way is taken from stage 2 (key and new context) instead of from the read word. Two new datagrams in one set on consecutive slots therefore take different ways and both remain in the set, and a fragment right behind the fragment that opened its datagram hits the new context (Design review, R4).

The valid bits of the stage 2 set are registered as well and updated in each cycle by the opening and the end of that cycle, so a fragment that waits for several slots is always decided on current valid bits.

Context states
--------------

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - free
     - on the free list
     - allocated to a new datagram (to open)
   * - open
     - holds a tag way, is in the LRU order and in the timeout scan
     - ``end_valid`` with ``end_free`` low (to held), or with ``end_free`` high (to free, or to draining with a fragment in flight)
   * - held
     - complete, waits for the reader
     - ``release_valid`` (to free, or to draining with a fragment in flight)
   * - draining
     - ended, waits for its fragments in flight
     - the scan finds it with no fragment in flight (to free)

The way of a context is cleared in the cycle of its ``end_valid``, so a later fragment with the same key, including a duplicate of a completed datagram, opens a new datagram (Design review, R5). A context goes back to the free list only when the in-flight table, including the entry written in the same cycle, holds no fragment of it (Design review, R6). The timeout scan pointer visits every context in turn, and a draining context leaves at its visit, within ``CONTEXTS`` cycles of its last retire.

In-flight table
---------------

The in-flight table has ``FLIGHTS`` entries (8) of a context number each. An entry is written in the cycle after the decision of every ``ADMIT_FRAGMENT`` and cleared by ``retire_valid`` with a matching context, in any order. While all entries are in use, fragments wait. Eight entries keep the full rate as long as every fragment is retired within 14 cycles after its entry first appears at ``admit``.

Rules for the context engine and the reader
-------------------------------------------

The lookup depends on these rules. Assertions in the unit check the first three.

* ``end_valid`` is given once per datagram and only for an open context.
* ``release_valid`` is given only for a held context.
* ``retire_valid`` is given once per ``ADMIT_FRAGMENT``, no earlier than the cycle after the entry is taken.
* When a fragment ends its datagram (a drop at its descriptor, or the completion at its last word), ``end_valid`` comes no later than ``retire_valid`` of that fragment.
* Every ``ADMIT_RECLAIM`` is answered by exactly one ``end_valid`` with ``end_free`` high.
* An ``ADMIT_FRAGMENT`` decided before ``end_valid`` of its context can reach the engine after that end. It must be discarded and retired.

The fourth rule keeps a reclaim away from a datagram that the engine has already ended, because a context with no fragment in flight then has no end pending.

Storage
-------

Synthesis of the unit alone counted 5,085 flops, of which the arrays below take 4,416.

.. list-table::
   :header-rows: 1

   * - array
     - flops
   * - tag valid bits, 64 sets of 4 ways
     - 256
   * - context states, 2 bits per context
     - 256
   * - set and way of each context
     - 1,024
   * - in-flight table
     - 64
   * - LRU pointers, two per context
     - 1,792
   * - time stamps, one per context
     - 1,024

Release 1.9.1
-------------

Release 1.9.1 mends three faults of the decision and the reclaim that releases 1.3 to 1.9 share.

A new datagram whose set is full waits while the in-flight table, with the entry written in that cycle, names a context of one of the set's ways. Such a fragment can drop its datagram or complete it, and either frees the way, so the new datagram is decided once it has retired. In releases 1.3 to 1.9 it is dropped with ``CAUSE_SET_FULL`` at once, so a new datagram right behind a drop in its set is lost, and a new datagram behind a completing one is dropped or opened as the timing falls.

With both ``timeout_enable`` and ``pressure_enable`` clear, every context open (``open_datagrams`` at 128), the in-flight table empty and no end in the cycle, no context can come free. A new datagram is then decided as ``ADMIT_DROP`` with ``CAUSE_SET_FULL`` and counted as a set-full drop. In releases 1.3 to 1.9 it waits for a spare context for good, and the input stops.

A reclaim is closed in the lookup in the cycle of its issue. Its context's way is cleared, its state goes to free, and the LRU list, the timeout scanner and the open count take it as an end. The context engine's later end for it comes with ``reclaim_done`` and is ignored, and the engine's other ends are taken as before. The place of a context is read for the end or, in a cycle without one, for the reclaim candidate, since no reclaim is issued in a cycle with an end. The lookup therefore no longer holds a set with a reclaim outstanding, and the waits of the decision are these:

* the fragment hits a context whose ``end_valid`` is given in the decision cycle,
* the in-flight table is full,
* the fragment needs a new context and none is free,
* the fragment needs a new context, its set is full, and a fragment of a context of the set is in flight.

The rule that every ``ADMIT_RECLAIM`` is answered by exactly one ``end_valid`` becomes one ``reclaim_done`` for every ``ADMIT_RECLAIM``, with ``end_valid`` in the same cycle unless the engine found the datagram already ended. The pressure reclaim for a context runs whenever no context is free (Reclaim).
