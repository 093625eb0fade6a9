Reclaim
=======

``fre_reclaim`` chooses the datagrams that are reclaimed and issues each one as an ``ADMIT_RECLAIM`` entry in a decision slot of the lookup, in place of a fragment. It sits inside ``fre_lookup`` and takes its candidates from the timeout scanner (the held expired datagram) and from the LRU list (the least recently used open datagram). This chapter gives release 1.9.1, whose lookup closes a reclaimed datagram as the reclaim is issued. Releases 1.3 to 1.9 are described at the end.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``reset``
     - 1
     - in
     - clock and synchronous reset
   * - ``slot_open``
     - 1
     - in
     - the lookup can decide in this cycle
   * - ``timeout_enable``, ``pressure_enable``
     - 1
     - in
     - ``CONTROL`` bits
   * - ``pool_low``
     - 1
     - in
     - free pages below ``WATERMARK``
   * - ``splice_valid``
     - 1
     - in
     - the context engine holds a chain for the free chain, whose pages are not yet credited
   * - ``contexts_full``
     - 1
     - in
     - no context is free in this cycle
   * - ``expired_valid``, ``expired_ctx``, ``expired_taken``
     - 1, 7, 1
     - in, in, out
     - timeout candidate
   * - ``victim_valid``, ``victim_ctx``
     - 1, 7
     - in
     - pressure candidate
   * - ``flight_valid``, ``flight_ctx``
     - ``FLIGHTS``, ``FLIGHTS`` x 7
     - in
     - in-flight table of the lookup
   * - ``insert_valid``, ``insert_ctx``
     - 1, 7
     - in
     - the in-flight entry written in this cycle
   * - ``end_valid``
     - 1
     - in
     - the context engine reports an end in this cycle
   * - ``reclaim_done``
     - 1
     - in
     - the context engine has carried out a reclaim
   * - ``reclaim_issue``, ``reclaim_ctx``, ``reclaim_cause``
     - 1, 7, 4
     - out
     - reclaim decided in this slot

Arbitration
-----------

A candidate is ready when neither the in-flight table nor the entry written in this cycle names it. No reclaim is issued in a cycle in which the context engine reports an end, because the lookup closes a reclaimed datagram in the cycle of its issue and takes one end per cycle. A reclaim is issued in an open slot when one of these holds:

.. list-table::
   :header-rows: 1

   * - cause
     - condition
   * - ``CAUSE_TIMEOUT``
     - ``timeout_enable`` is set, the scanner holds an expired candidate, it is ready, and no reclaim is outstanding
   * - ``CAUSE_PRESSURE``
     - ``pressure_enable`` is set, no expired candidate is held, the LRU victim is ready, and either no context is free (``contexts_full``) or ``pool_low`` is high with no reclaim outstanding, no chain waiting at the page manager (``splice_valid``) and none taken in the cycle before

A held timeout candidate goes first, and a pressure reclaim waits while it is held. A reclaim holds the slot, so the fragment that waits in the lookup is decided two cycles later. A victim with a fragment in flight is not passed over. The reclaim waits until that fragment retires, unless the victim is touched again or ends in the meantime.

The lookup closes the reclaimed datagram at the issue: its way and context are free in the next cycle, the LRU cursor and the timeout scanner leave it, and a later fragment with its key opens a new datagram. The context engine drops the datagram when the entry reaches it and reports the end with ``reclaim_done``, and the lookup takes no end of that report. A reclaim is outstanding from its issue until ``reclaim_done``, and a three-bit count keeps the outstanding ones.

A reclaim for a context follows a new datagram that takes the last free context by one slot, and the new datagram after it takes the context that the reclaim freed, so a flood of new datagrams at full rate costs two cycles of input a reclaim. Timeouts go one at a time, each once every reclaim before it has been carried out. A pool reclaim also waits until the pages of every earlier reclaim are credited, which is a cycle after the page manager takes their chain, so one datagram is reclaimed for each round trip while ``pool_low`` stays high. An assertion checks that no more than seven reclaims are outstanding.

Releases 1.3 to 1.9
-------------------

In releases 1.3 to 1.9 one reclaim is outstanding at a time, from its slot until ``end_valid`` for its context, and the lookup holds every fragment whose set contains the victim until then. The pressure reclaim for a context runs only once a new datagram has found no spare context (``context_wanted``, registered in the lookup), so that datagram waits for the whole round trip through the context engine, about ten cycles a reclaim in a flood of new datagrams. This differs from the interface's rule, under which the least recently used datagram is reclaimed when no context is free, and is a fault of those releases.
