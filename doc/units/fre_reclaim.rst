Reclaim
=======

``fre_reclaim`` chooses the datagrams that are reclaimed and issues each one as an ``ADMIT_RECLAIM`` entry in a decision slot of the lookup, in place of a fragment. It sits inside ``fre_lookup`` and takes its candidates from the timeout scanner (the held expired datagram) and from the LRU list (the least recently used open datagram).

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
   * - ``context_wanted``
     - 1
     - in
     - a new datagram waits for a free context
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
   * - ``end_valid``, ``end_ctx``
     - 1, 7
     - in
     - a datagram ends in this cycle
   * - ``reclaim_issue``, ``reclaim_ctx``, ``reclaim_cause``
     - 1, 7, 4
     - out
     - reclaim decided in this slot
   * - ``busy``, ``busy_ctx``
     - 1, 7
     - out
     - reclaim outstanding

Arbitration
-----------

A candidate is ready when no entry of the in-flight table names it and no end for it arrives in the same cycle. A reclaim is issued in an open slot when none is outstanding and one of these holds, in this order:

.. list-table::
   :header-rows: 1

   * - cause
     - condition
   * - ``CAUSE_TIMEOUT``
     - ``timeout_enable`` is set and the expired candidate is ready
   * - ``CAUSE_PRESSURE``
     - ``pressure_enable`` is set, ``pool_low`` or ``context_wanted`` is high, and the LRU victim is ready

A reclaim holds the slot, so the fragment that waits in the lookup is decided two cycles later. A victim with a fragment in flight is not passed over. The reclaim waits until that fragment retires, unless the victim is touched again or ends in the meantime.

Only one reclaim is outstanding at a time. It stays outstanding from its slot until ``end_valid`` for its context, which the context engine gives once the datagram has been dropped. During that time the lookup holds every fragment whose set contains the victim, so no fragment reaches the victim after its reclaim and the victim cannot be chosen twice. ``context_wanted`` is registered in the lookup and taken only while the waiting fragment is still without a context, so a pressure reclaim follows a context shortage by one slot. While ``pool_low`` stays high, one datagram is reclaimed per round trip through the context engine.
