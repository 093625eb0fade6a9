Registers and counters
======================

``fre_regs`` holds the configuration registers and counters of the register map (Interface, Registers) in the ``clk`` domain. It serves one access at a time from the register bridge and passes quota accesses on to the page manager, which keeps the quota limits and charges next to the logic that uses them.

.. list-table::
   :header-rows: 1

   * - register
     - held in
   * - ``ID``
     - a constant: 0x46524501 in releases 1.3 to 1.5, 0x46524502 in releases 1.6 to 1.8 (ECO 2), 0x46524503 in releases 1.9 and 1.9.1
   * - ``CONTROL``, ``TIMEOUT``, ``TICK``, ``CAP``, ``WATERMARK``
     - flip-flops here, driven to the units as configuration outputs
   * - ``STATUS``
     - ``unreserved_pages`` from the page manager and ``open_datagrams`` from the lookup, read as they stand; from release 1.6, bit 24 ``counter_full`` from the counters here
   * - ``DROPS``, ``FRAGMENTS``, ``DATAGRAMS``
     - 32-bit counters here
   * - ``QUOTA_LIMIT``, ``QUOTA_USED``
     - the page manager, through the quota port

A written value is stored as it is within its field, also a ``TIMEOUT`` below 2 or a ``TICK`` below 256. Writes to ``ID``, ``STATUS``, ``QUOTA_USED`` and unlisted addresses have no effect.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``reset``, ``scan_en``
     - 1, 1, 1
     - in
     - core clock, synchronized core reset, clock gate test enable
   * - ``access_valid``
     - 1
     - in
     - one-cycle pulse that starts an access
   * - ``access_write``, ``access_address``, ``access_write_data``
     - 1, 12, 32
     - in
     - the access, held by the bridge until the next ``access_valid``
   * - ``access_done``
     - 1
     - out
     - one-cycle pulse, two cycles after ``access_valid``
   * - ``access_read_data``
     - 32
     - out
     - read data, held from ``access_done`` until the next access and through a core reset
   * - ``drop_valid``, ``drop_cause``
     - 1, 4
     - in
     - one pulse per dropped or reclaimed datagram and per ``set_full`` fragment, with its ``cause_t``
   * - ``fragment_pulse``
     - 1
     - in
     - one pulse per fragment taken at the input
   * - ``datagram_pulse``
     - 1
     - in
     - one pulse per ``out_last`` transfer
   * - ``unreserved_pages``, ``open_datagrams``
     - 9, 8
     - in
     - status
   * - ``timeout_enable``, ``pressure_enable``
     - 1, 1
     - out
     - ``CONTROL`` bits 0 and 1
   * - ``timeout_ticks``, ``tick_cycles``
     - 8, 24
     - out
     - ``TIMEOUT`` and ``TICK``
   * - ``cap_pages``, ``watermark_pages``
     - 9, 9
     - out
     - ``CAP`` and ``WATERMARK``
   * - ``quota_select``
     - 6
     - out
     - class of the quota access, ``access_address`` bits 7:2
   * - ``quota_write``, ``quota_write_data``
     - 1, 9
     - out
     - one-cycle write of a quota limit, and the limit
   * - ``quota_limit_read``, ``quota_used_read``
     - 9, 9
     - in
     - limit and charge of class ``quota_select``, combinational in the page manager

Access pipeline
---------------

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t
     - ``access_valid`` is high. The address is decoded, a write to a register or a counter takes effect at the end of the cycle, and ``quota_limit_read`` and ``quota_used_read`` are registered.
   * - t+1
     - The read multiplexer selects by the held address and loads ``access_read_data`` at the end of the cycle. A ``QUOTA_LIMIT`` write pulses ``quota_write``, and the page manager takes the limit at the end of the cycle.
   * - t+2
     - ``access_done`` is high and ``access_read_data`` is valid.

A configuration output changes in cycle t+1. ``quota_select`` and ``quota_write_data`` come straight from the held access fields, so they are stable from cycle t until the next access.

Counters
--------

Each event input is registered first, and ``drop_cause`` is decoded into one bit per cause on the way, so a pulse in cycle c is counted at the end of cycle c+1. Causes 1 to 9 count in ``DROPS`` at ``0x020 + 4 * (cause - 1)``, and ``CAUSE_NONE`` and ``CAUSE_STALE`` are not counted. At most one cause arrives in a cycle, so the nine drop counters share one incrementer. Each counter has its own clock gate, which opens for a count or for a write to the counter.

In release 1.3 the counters wrap at 32 bits. In release 1.4 (ECO 1) and later releases a counter stops at 0xFFFFFFFF: its clock gate opens for a count only while some bit of the counter is 0 (``drop_hit[i] & ~full``, with ``full`` the AND of its 32 bits), and still opens for a write. The shared incrementer's sum wraps to 0 for a full counter, but that counter is then not clocked. The register's next state is otherwise the same in both releases.

From release 1.6 (ECO 2) the eleven ``full`` terms are also ORed into ``counter_full``, which the read multiplexer puts at bit 24 of ``STATUS``. It is not registered, so a ``STATUS`` read takes it in cycle t+1 with the counters, as a counter read takes its counter.

A read takes the counter in cycle t+1, before the count of that cycle. A write of any value clears the counter at the end of cycle t. A count that lands in the same cycle is kept, and the counter then holds 1, also when it stood at 0xFFFFFFFF. Measured at the inputs, a pulse in cycle t-2 or earlier is cleared, and a pulse in cycle t-1 or later is counted after the clear.

Hazards
-------

``access_read_data`` has no reset, and its clock gate does not open on ``reset``. The bridge may copy it into ``reg_rdata`` up to 20 ns after it samples an acknowledge, and a core reset in that time must not change it.

``quota_select`` follows the held address, which has no reset, so it is unknown after power-up until the first access. ``quota_write`` is low in that time.
