Timeout scanner
===============

``fre_timeout`` measures the age of each open datagram in ticks and names datagrams that are older than ``TIMEOUT``. It sits inside ``fre_lookup``. A tick counter counts ``TICK`` cycles of ``clk`` and then advances the 8-bit time ``now``. Each context has an 8-bit time stamp in flops, written with ``now`` when its datagram is opened, and the age of a datagram is ``now`` minus its stamp, modulo 256.

Ports
-----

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
   * - ``timeout_enable``, ``timeout_ticks``, ``tick_cycles``
     - 1, 8, 24
     - in
     - ``CONTROL.timeout_enable``, ``TIMEOUT``, ``TICK``
   * - ``stamp_valid``, ``stamp_ctx``
     - 1, 7
     - in
     - a datagram is opened in this cycle
   * - ``open_contexts``
     - ``CONTEXTS``
     - in
     - one bit per context in the open state
   * - ``end_valid``, ``end_ctx``
     - 1, 7
     - in
     - a datagram ends in this cycle
   * - ``scan_ctx``
     - 7
     - out
     - context checked in this cycle
   * - ``expired_valid``, ``expired_ctx``
     - 1, 7
     - out
     - expired datagram waiting for the reclaim
   * - ``expired_taken``
     - 1
     - in
     - the reclaim has taken the expired datagram

Scan
----

The tick counter is loaded with ``TICK`` at each tick and counts down to 1, so ticks are ``TICK`` cycles apart. A new value of ``TICK`` takes effect at the next tick. After reset the first tick comes in the first cycle.

The scan pointer ``scan_ctx`` visits contexts 0 to ``CONTEXTS - 1`` in turn, one per cycle. A context is expired when it is open, ``timeout_enable`` is set and its age is at least ``TIMEOUT``. The first expired context found is held in the ``expired`` register until the reclaim takes it or the datagram ends. While it is held the scan goes on but loads no other candidate.

A datagram opened during tick ``s`` is expired from tick ``s + TIMEOUT`` on, that is between ``TIMEOUT - 1`` and ``TIMEOUT`` ticks after it opened. The scan reaches it within ``CONTEXTS`` cycles after that, or later when a reclaim is outstanding, its fragments are in flight, or another expired datagram is held.

Saturation
----------

Ages saturate instead of wrapping, so that a datagram kept open while timeouts are disabled is expired as soon as they are enabled. When the scan finds an open context with an age of 255, it writes the stamp back as ``now + 2``, which makes the age 254. Because ``TICK`` is at least 256 cycles and the scan passes every context within that time, the age never goes beyond 255. The stamp write port is shared with the opening of new datagrams. When both fall in one cycle the scan stays on the same context for one more cycle, which can lengthen a scan pass by one cycle for each context that is written back.

The scan pointer also serves the lookup, which frees a draining context when the scan passes it and no fragment of it is in flight.
