#!/usr/bin/env python3
"""Cycle model of the page buffer's bank schedule: words in and out per 1,000 cycles for each way of
sharing the two banks between the writer and the reader, on the workload's fragment orders."""

import argparse
import random
from collections import deque

QUEUE_WORDS = 12
VERDICT_DELAY = 8  # first word accepted to the first write allowed
CLOSE_DELAY = 16   # last word written to the first read of the datagram
WARM_UP = 600
WINDOW = 3000


class Fragment:
    def __init__(self, datagram, position, words, offset_bytes, header_words):
        self.datagram = datagram
        self.position = position
        self.words = words
        self.offset_bytes = offset_bytes
        self.header_words = header_words
        self.start_bank = None
        self.written = 0
        self.arrived = None


class Datagram:
    def __init__(self, index, count):
        self.index = index
        self.count = count
        self.stored = {}
        self.finished = 0
        self.closed_at = None

    def chain(self):
        return [self.stored[position] for position in sorted(self.stored)]


def last_bank(fragment):
    return fragment.start_bank ^ ((fragment.words - 1) & 1)


class Schedule:
    def __init__(self, reader_led, offset_guess, window, writer_first=False, stream_first=False,
                 stream_head=False):
        self.stream_first = stream_first
        self.stream_head = stream_head
        self.previous = None
        self.skip = False
        self.writer_first = writer_first
        self.reader_led = reader_led
        self.offset_guess = offset_guess
        self.window = window
        self.closed_end_bank = 1
        self.phase = 0

    def start_bank(self, fragment):
        datagram = fragment.datagram
        before = [p for p in datagram.stored if p < fragment.position]
        after = [p for p in datagram.stored if p > fragment.position]
        if not before and not after:
            bank = self.closed_end_bank ^ 1
            if self.stream_first and self.previous is not None:
                bank = last_bank(self.previous) ^ 1
            if self.offset_guess and fragment.position > 0:
                # words ahead of this fragment, guessed from its offset and a one-word header
                ahead = 1 + (fragment.offset_bytes + 31) // 32
                bank ^= ahead & 1
            return bank
        if not before:
            head = datagram.stored[min(after)]
            return head.start_bank ^ 1 ^ ((fragment.words - 1) & 1)
        return last_bank(datagram.stored[max(before)]) ^ 1


def page_size(fragment, page):
    return 2 if 2 * page + 1 < fragment.words else 1


def run_placed(fragments, schedule, cycles, hurry, parking, queue_words=QUEUE_WORDS, fragment_gap=2):
    """the writer places each page: a page's first word to be written takes the writer's bank (the
    plan's while fewer than hurry slots are taken), its other word the other bank, and a word whose
    bank the reader holds is parked while the writer goes on; returns (words in, words out)"""
    arrivals = deque(fragments)
    queue = []               # [fragment, word index, written], oldest first
    parked = []              # queue entries waiting for their bank
    pending = []
    closed = deque()
    read_words = deque()
    current = None
    input_word = 0
    last_first = -10
    window_in = window_out = 0
    for cycle in range(cycles):
        measuring = WARM_UP <= cycle < WARM_UP + WINDOW

        while not read_words and closed and closed[0].closed_at + CLOSE_DELAY <= cycle:
            datagram = closed.popleft()
            for fragment in datagram.chain():
                for word in range(fragment.words):
                    read_words.append(fragment.page_banks[word // 2] ^ (word & 1))
        reader_bank = read_words[0] if read_words else None

        def owed(entry):
            fragment, word = entry[0], entry[1]
            start = fragment.page_banks[word // 2]
            return None if start is None else start ^ (word & 1)

        def planned(entry):
            return entry[0].start_bank ^ (entry[1] & 1)

        unwritten = [entry for entry in queue if not entry[2] and entry not in parked
                     and entry[0].start_bank is not None and entry[0].arrived + VERDICT_DELAY <= cycle]
        head = unwritten[0] if unwritten and unwritten[0] is next(
            (e for e in queue if not e[2] and e not in parked), None) else None
        if reader_bank is not None:
            writer_bank = reader_bank ^ 1
        elif parked:
            writer_bank = owed(parked[0])
        elif head is not None:
            writer_bank = owed(head) if owed(head) is not None else planned(head)
        else:
            writer_bank = schedule.phase ^ 1
        schedule.phase = writer_bank

        if reader_bank is not None and reader_bank != writer_bank:
            read_words.popleft()
            window_out += measuring

        busy = len(queue) >= hurry

        def fits(entry):
            bank = owed(entry)
            if bank is not None:
                return bank == writer_bank
            return busy or planned(entry) == writer_bank

        chosen = next((entry for entry in parked if owed(entry) == writer_bank), None)
        if chosen is not None:
            parked.remove(chosen)
        elif head is not None and fits(head):
            chosen = head
        elif head is not None and len(parked) < parking and len(unwritten) > 1:
            behind = unwritten[1]
            later = behind[0] is not head[0]
            if fits(behind) and not (later and page_size(behind[0], behind[1] // 2) == 1):
                chosen = behind
                parked.append(head)
                if owed(head) is None:
                    # the head's page gets its start bank from the word written now or its plan
                    if behind[0] is head[0] and behind[1] // 2 == head[1] // 2:
                        pass
                    else:
                        head[0].page_banks[head[1] // 2] = planned(head) ^ (head[1] & 1)
        if chosen is not None:
            fragment, word = chosen[0], chosen[1]
            if fragment.page_banks[word // 2] is None:
                fragment.page_banks[word // 2] = writer_bank ^ (word & 1)
            chosen[2] = True
            fragment.written += 1
            if fragment.written == fragment.words:
                fragment.datagram.finished += 1
                if fragment.datagram.finished == fragment.datagram.count:
                    fragment.datagram.closed_at = cycle
                    closed.append(fragment.datagram)
                    schedule.closed_end_bank = last_bank(fragment.datagram.chain()[-1])
        while queue and queue[0][2]:
            queue.pop(0)

        for fragment in pending:
            if fragment.start_bank is None and fragment.arrived + VERDICT_DELAY - 1 <= cycle:
                fragment.start_bank = schedule.start_bank(fragment)
                schedule.previous = fragment
                fragment.datagram.stored[fragment.position] = fragment
        pending = [f for f in pending if f.written < f.words]

        if len(queue) < queue_words:
            if current is None and arrivals and cycle - last_first >= fragment_gap:
                current = arrivals.popleft()
                current.arrived = cycle
                current.page_banks = [None] * ((current.words + 1) // 2)
                pending.append(current)
                input_word = 0
                last_first = cycle
            if current is not None:
                queue.append([current, input_word, False])
                input_word += 1
                window_in += measuring
                if input_word == current.words:
                    current = None
    return window_in * 1000 // WINDOW, window_out * 1000 // WINDOW


def run(fragments, schedule, cycles, fragment_gap=2):
    """fragments: list in arrival order; returns (words in, words out) per cycle of the window"""
    arrivals = deque(fragments)
    queue = deque()          # (fragment, word index) not yet written
    pending = []             # fragments with words in the queue, in arrival order
    closed = deque()         # datagrams in closing order
    reading = None           # list of (bank) of the datagram being read, and position
    read_words = deque()
    input_word = 0
    current = None
    last_first = -10
    words_in = words_out = 0
    window_in = window_out = 0
    for cycle in range(cycles):
        measuring = WARM_UP <= cycle < WARM_UP + WINDOW

        # reader's next word
        while not read_words and closed and closed[0].closed_at + CLOSE_DELAY <= cycle:
            datagram = closed.popleft()
            for fragment in datagram.chain():
                for word in range(fragment.words):
                    read_words.append(fragment.start_bank ^ (word & 1))
        reader_bank = read_words[0] if read_words else None

        # writable words in queue order
        writable = [(i, entry) for i, entry in enumerate(queue)
                    if entry[0].start_bank is not None and entry[0].arrived + VERDICT_DELAY <= cycle]

        if schedule.reader_led:
            if reader_bank is not None:
                writer_bank = reader_bank ^ 1
            elif writable:
                writer_bank = writable[0][1][0].start_bank ^ (writable[0][1][1] & 1)
            else:
                writer_bank = schedule.phase ^ 1
        else:
            writer_bank = cycle & 1
        schedule.phase = writer_bank

        # read
        if reader_bank is not None and reader_bank != writer_bank:
            read_words.popleft()
            words_out += 1
            window_out += measuring

        # write: the oldest words in order, the first whose bank matches; once a word behind the
        # oldest has gone first, the oldest must go next
        window = 1 if schedule.skip else schedule.window
        for i, (fragment, word) in writable[:window]:
            if i >= window:
                break
            if fragment.start_bank ^ (word & 1) == writer_bank:
                schedule.skip = i > 0
                del queue[i]
                fragment.written += 1
                if fragment.written == fragment.words:
                    fragment.datagram.finished += 1
                    if fragment.datagram.finished == fragment.datagram.count:
                        fragment.datagram.closed_at = cycle
                        closed.append(fragment.datagram)
                        chain = fragment.datagram.chain()
                        schedule.closed_end_bank = last_bank(chain[-1])
                break

        # verdicts: start bank from the stored data, in arrival order
        for fragment in pending:
            if fragment.start_bank is None and fragment.arrived + VERDICT_DELAY - 1 <= cycle:
                fragment.start_bank = schedule.start_bank(fragment)
                schedule.previous = fragment
                fragment.datagram.stored[fragment.position] = fragment
        pending = [f for f in pending if f.written < f.words]

        # input: one word a cycle, a new fragment at most every fragment_gap cycles
        if len(queue) < QUEUE_WORDS:
            if current is None and arrivals and cycle - last_first >= fragment_gap:
                current = arrivals.popleft()
                current.arrived = cycle
                pending.append(current)
                input_word = 0
                last_first = cycle
            if current is not None:
                queue.append((current, input_word))
                input_word += 1
                words_in += 1
                window_in += measuring
                if input_word == current.words:
                    current = None
    return window_in * 1000 // WINDOW, window_out * 1000 // WINDOW


def traffic(kind, rng, count):
    fragments = []
    for index in range(count):
        if kind == "in_order":
            sizes = [3, 2, 2, 2, 2]
            order = range(5)
        elif kind == "interleaved":
            sizes = [3, 3, 3]
            order = range(3)
        elif kind == "reverse":
            sizes = [3, 3]
            order = [1, 0]
        elif kind == "random":
            sizes = [rng.randint(2, 5) for _ in range(rng.randint(2, 4))]
            sizes[0] += 1
            order = list(range(len(sizes)))
            rng.shuffle(order)
        elif kind == "one_word":
            sizes = [2] + [1] * 7
            order = range(8)
        else:
            raise ValueError(kind)
        datagram = Datagram(index, len(sizes))
        offsets = [0]
        for size in sizes[:-1]:
            offsets.append(offsets[-1] + (size - (1 if not offsets[:-1] else 0)) * 32)
        frags = [Fragment(datagram, p, sizes[p], offsets[p], 1 if p == 0 else 0) for p in range(len(sizes))]
        fragments.append([frags[p] for p in order])
    if kind == "interleaved":
        paired = []
        for a, b in zip(fragments[0::2], fragments[1::2]):
            for x, y in zip(a, b):
                paired += [x, y]
        return paired
    return [f for group in fragments for f in group]


DEFAULTS = dict(reader_led=False, offset_guess=False, window=2, stream_first=False)
PLACED = dict(reader_led=True, stream_first=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    schemes = [
        ("alternate, new datagram after the last closed", dict(reader_led=False, stream_first=False)),
        ("alternate, new datagram from its offset", dict(reader_led=False, offset_guess=True)),
        ("alternate, new datagram continues the writer", dict(reader_led=False, stream_first=True)),
        ("reader names its bank, new datagram after the last closed", dict(reader_led=True)),
        ("reader names its bank, new datagram continues the writer", dict(reader_led=True, stream_first=True)),
        ("the same with a writer window of three words", dict(reader_led=True, stream_first=True, window=3)),
        ("the writer places each page from 8 queued words and parks up to two words", dict(placed=(8, 2))),
        ("the same, parking one word", dict(placed=(8, 1))),
        ("the same, parking up to two words from a queue of 20 words, placing from 12",
         dict(placed=(12, 2, 20))),
    ]
    kinds = ["in_order", "interleaved", "reverse", "random", "one_word"]
    print("words in / words out per 1,000 cycles, seed", args.seed)
    print("| scheme | " + " | ".join(kinds) + " |")
    for name, options in schemes:
        cells = []
        for kind in kinds:
            rng = random.Random(args.seed)
            fragments = traffic(kind, rng, 2000)
            if "placed" in options:
                hurry, parking, *queue_words = options["placed"]
                words_in, words_out = run_placed(fragments, Schedule(**{**DEFAULTS, **PLACED}), WARM_UP + WINDOW + 10,
                                                 hurry, parking, *queue_words)
            else:
                words_in, words_out = run(fragments, Schedule(**{**DEFAULTS, **options}), WARM_UP + WINDOW + 10)
            cells.append(f"{words_in}/{words_out}")
        print(f"| {name} | " + " | ".join(cells) + " |")


if __name__ == "__main__":
    main()
