Interface bounds: the timeout bound, the lag of a check and words out in random order
=====================================================================================

Run r53 corrected three figures of the Interface chapter that the design does not keep, and gave
each as the design keeps it. No RTL, bench, constraint or layout changed. The RTL was release
1.9.1's (commit b074ea4, the derivative's copy built from commit 05b54c3) and release 1.3's.

Timeout bound
-------------

The Reclaim section gave a timeout within one pass of falling due, plus about a pass for each other
datagram whose timeout falls due in the same pass. The scanner holds one expired datagram at a time
and passes over the others while it holds one, so datagrams whose timeouts fell due in earlier
passes and are not yet taken delay a timeout as those of the same pass do. The section now counts
every other datagram whose timeout has fallen due and has not yet been taken. This was read from the
scanner's RTL and was not probed in this run.

Lag of a check
--------------

The Datagram checks section gave 24 cycles (16 in releases 1.3 to 1.8) from a fragment's first word
to the check on a busy block, plus output holds and full completion queues, and 12 (9) cycles after
the dropping fragment's last word for the fragments of its key that are discarded. Both were the
largest figures of the bench's traffic with probes (run r52). In this run's probe of a new key of a
full set behind 19 to 60 three-word fragments at full rate, with nothing at the output, the check
came up to 29 cycles after the first word on release 1.9.1 and 19 on release 1.3. The check waits for the in-flight
table and, in release 1.9.1, for every fragment of the set in flight, and both wait for the
writer's queue, which the figures did not count.

The bound is now derived (Context engine, Timing of a check). The work that a check waits for is
bounded by the queues: 21 unwritten words, 12 unreported fragments, 18 pages, 28 link writes and
splices, with the hand-offs between the units. Adding every piece as if none overlapped gives 230
cycles after the first word. The reader, a full completion queue, the lack of a free context and
the reclaims add their own cycles: three for each word sent (the bank, a spill's link write and, in
the derivative, the walk's macro read), one for each cycle with 16 complete datagrams waiting or no
free context, and seven for each reclaim. Input holds need no count, since no word or fragment taken
after a fragment is worked on before its check.

The discarded fragments follow from the check. A fragment with the dropped datagram's key is
discarded only when the lookup decides it no later than the dropping fragment's decision in stage
D, and the lookup decides a fragment no earlier than 4 cycles after its first word. ``DROPS`` shows
the drop from the access cycle two after that decision, so such a fragment is taken at least 6
cycles before the first read that shows the drop.

Probes
------

``$display`` probes outside the bench, in copies of each release's ``fre_tb.sv``, printed every
first word taken, every decision in stage D, every word sent, every cycle with a full completion
queue or no free context, and every reclaim. Besides the bench's runs (18 on release 1.9.1, 11 on
release 1.3), nine cases of bursts were written with each release's own model: 40 open datagrams
take 40 to 80 middle fragments of one to seven words at full rate (after a warm-up that spends the
fresh pages, or without it), then the input stops. In one case a new key of a full set follows a
middle fragment of that set, and in one the burst arrives while a chain of 63 one-word pages of one
parity is read, whose walk needs one link macro in every cycle in release 1.9.1. Another 32 cases
per release draw the bench's random traffic with its faults (seeds 200 to 215, both mixes of the
runs ``random_1`` and ``random_2``) with ``out_ready`` always high. Every run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.9.1
   * - fragments probed
     - 55,620
     - 74,289
   * - largest lag from first word to check
     - 81 cycles (with a full completion queue)
     - 81 cycles (with a full completion queue)
   * - largest lag less the counted cycles
     - 25 (bursts of five- and seven-word fragments)
     - 29 (the new key of a full set)
   * - derived bound less the counted cycles
     - 230
     - 230

The bound was never approached. It is loose because its pieces overlap in any traffic, and while
words leave in every cycle it gives no figure. The new key of the full set was checked 17 to 29
cycles after its first word on release 1.9.1 and 8 to 19 on release 1.3. During the one-parity
readout the checks came at most 13 cycles (release 1.9.1) and 11 cycles (release 1.3) after the
first word, with words leaving. A readout that keeps the writer from its bank or its link macro for
long was not found, and no probe looked for one beyond that case.

Words out in random order
-------------------------

The workload table gave random-order traffic words in and out at 1,000. The bench's run
``random_order`` on release 1.9.1 (seed 18) gave 1,000 words in every window, and words out of 998
to 1,000 per 1,000 cycles: 998 in draws 5 and 10 and in the first window of the stream, 999 in
draws 3, 4, 7 and 8, 1,000 in the other windows. The workload run's own draw gives 1,000 out. A
datagram can leave only once its last fragment is in, and the datagrams differ in length, so the
output falls behind the input where a long datagram follows a short one. The workload table and the
README now give 998 for other draws.

CI (``.ci/run`` on a clean clone with an empty HOME) passed in 1,133 s at commit 5faa7ba, whose
code is that of b074ea4.

Not checked
-----------

The derivation was not checked by a formal tool. The reader's worst case was probed only with the
one-parity readout above, and the return of a dropped datagram's pages within 64 cycles, which waits
for the same work, is not derived and is listed as a weakness.
