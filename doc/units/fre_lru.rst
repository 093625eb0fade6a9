LRU list
========

``fre_lru`` keeps the contexts in order of their last use and names the least recently used open context as the pressure victim. It sits inside ``fre_lookup``. The order is a doubly linked list in flops, with a pointer to the next newer (``newer``) and the next older (``older``) context for each context, and registers for the head (most recent) and the tail.

A touch moves a context to the head. The lookup touches a context for every ``ADMIT_FRAGMENT``, in the cycle after the decision, so that opening a datagram and every fragment admitted to it count as a use.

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
   * - ``touch_valid``, ``touch_ctx``
     - 1, 7
     - in
     - move a context to the head
   * - ``open_contexts``
     - ``CONTEXTS``
     - in
     - one bit per context in the open state
   * - ``end_valid``, ``end_ctx``
     - 1, 7
     - in
     - a datagram ends in this cycle
   * - ``victim_valid``, ``victim_ctx``
     - 1, 7
     - out
     - least recently used open context, registered

Touch
-----

A touch takes two cycles, because each pointer array has one write per cycle. In the first cycle the context is unlinked: the pointers of its two neighbors are joined, or the tail moves to its newer neighbor. In the second cycle it is linked in front of the head. A touch of the head does nothing. Decisions are two cycles apart, so touches never overlap, and an assertion checks this.

The lookup hands out the lowest free context, so the contexts that have ever been opened since reset are exactly 0 to ``members - 1``. A touch of context ``members`` inserts a new context, and every other touch moves one that is already in the list. The pointer arrays therefore need no reset.

Closed contexts are not unlinked. A datagram that ends stays in the list until it is touched again when its context is reused, which takes it to the head. The list thus always holds every context opened since reset.

Victim cursor
-------------

The victim is found by a cursor that walks from the tail toward the head, one context per cycle, past contexts that are not open. Every context between the tail and the cursor is closed. A context can only open through a touch, which moves it to the head, so this holds without the cursor ever moving back. When the cursor rests on an open context, that context is the least recently used open one.

The cursor shares the read port of the ``newer`` pointers with the touch, so it steps only in cycles without a touch. A touch of the cursor's own context moves the cursor to the context's newer neighbor. The cursor never steps from the head, which also keeps it off the head's ``newer`` pointer while the second cycle of a touch writes it.

``victim_valid`` is registered. It is low for a context that ends or is touched in the cycle in which the victim is registered, so the victim named in a cycle is open and no more recent than any other open context. After a run of datagrams that end near the tail, the victim reappears once the cursor has stepped past them, at one context per cycle without touches.
