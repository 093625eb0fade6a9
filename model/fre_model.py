"""Reference model of Mbale-FRE, written from the Interface chapter.

The model is untimed. It sees fragments in the order in which their descriptors
reach the block and applies the datagram checks, the page charges and the header
rewrite as the specification states them. It cannot say when a datagram has been
read out, when a timeout expires or when the pressure reclaim runs, so it does not
predict drops for the causes pool, quota, timeout and pressure in general. Page
charges are released at a drain, a point at which the testbench has waited for
the output to empty, and those of a drop that a fragment caused also once the
case has moved DROP_RELEASE_CYCLES past it. Until then a pool, quota or pressure
outcome that depends on that timing raises Ambiguous, and the case generator
then inserts a drain. Timeouts are applied only through expire(), after a wait
that outlasts every timeout, and pressure reclaims only through
pressure_reclaim().
"""

import argparse
import json
import sys

WORD_BYTES = 32
PAGE_BYTES = 64
PAGES = 256
SETS = 64
WAYS = 4
CLASSES = 64
MAX_BYTES = 9216
CONTEXTS_LOWEST = 96
BLOCK_ID = 0x46524501

CAUSES = ["overlap", "holes", "size", "quota", "cap", "set_full", "pool", "timeout", "pressure"]

REG_ID = 0x000
REG_CONTROL = 0x004
REG_TIMEOUT = 0x008
REG_TICK = 0x00C
REG_CAP = 0x010
REG_WATERMARK = 0x014
REG_STATUS = 0x018
REG_DROPS = 0x020
REG_FRAGMENTS = 0x060
REG_DATAGRAMS = 0x064
REG_QUOTA_LIMIT = 0x100
REG_QUOTA_USED = 0x200

RESET_VALUES = {REG_CONTROL: 0x3, REG_TIMEOUT: 100, REG_TICK: 850000, REG_CAP: 145, REG_WATERMARK: 16}
WRITE_MASKS = {REG_CONTROL: 0x3, REG_TIMEOUT: 0xFF, REG_TICK: 0xFFFFFF, REG_CAP: 0x1FF, REG_WATERMARK: 0x1FF}

OPEN_END = 1 << 30

# cycles after a fragment-caused drop by which its pages and class charge are surely back
DROP_RELEASE_CYCLES = 64


class Ambiguous(Exception):
    """The outcome depends on timing that the model does not see."""


def drop_address(cause):
    return REG_DROPS + 4 * CAUSES.index(cause)


def ones_complement_add(first, second):
    total = first + second
    return (total & 0xFFFF) + (total >> 16)


def incremental_checksum(checksum, old_fields, new_fields):
    # RFC 1624, section 3, equation 3: HC' = ~(~HC + ~m + m')
    total = ~checksum & 0xFFFF
    for old, new in zip(old_fields, new_fields):
        total = ones_complement_add(total, ~old & 0xFFFF)
        total = ones_complement_add(total, new)
    return ~total & 0xFFFF


def full_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total = ones_complement_add(total, (header[index] << 8) | header[index + 1])
    return ~total & 0xFFFF


def split_words(data, header=False):
    return [(header, bytes(data[index:index + WORD_BYTES])) for index in range(0, len(data), WORD_BYTES)]


class Fragment:
    """One fragment as the parser delivers it."""

    def __init__(self, key, cls, offset, payload, more, ipv6, next_header=0, header=b""):
        self.key = key
        self.cls = cls
        self.offset = offset
        self.payload = bytes(payload)
        self.more = more
        self.ipv6 = ipv6
        self.next_header = next_header
        self.header = bytes(header)

    @property
    def length(self):
        return len(self.payload)

    @property
    def start(self):
        return 8 * self.offset

    @property
    def end(self):
        return self.start + self.length

    def words(self):
        """(header flag, bytes) of every word, header words first."""
        return split_words(self.header, True) + split_words(self.payload)

    def pages(self):
        return (len(self.words()) + 1) // 2

    def copy(self, **changes):
        fields = dict(key=self.key, cls=self.cls, offset=self.offset, payload=self.payload, more=self.more,
                      ipv6=self.ipv6, next_header=self.next_header, header=self.header)
        fields.update(changes)
        return Fragment(**fields)


class Datagram:

    def __init__(self, key, cls, ipv6, serial):
        self.key = key
        self.cls = cls
        self.ipv6 = ipv6
        self.holes = [(0, OPEN_END)]
        self.total = None
        self.pieces = []
        self.header = None
        self.next_header = 0
        self.pages = 0
        self.doomed = False
        self.serial = serial
        self.last_use = serial

    def received_end(self):
        return max((piece[0] + len(piece[1]) for piece in self.pieces), default=0)

    def payload(self):
        data = bytearray(self.total)
        for start, piece in self.pieces:
            data[start:start + len(piece)] = piece
        return bytes(data)

    def output_header(self):
        header = bytearray(self.header)
        if self.ipv6:
            header[4:6] = self.total.to_bytes(2, "big")
            header[6] = self.next_header
            return bytes(header)
        old_length = int.from_bytes(header[2:4], "big")
        old_flags = int.from_bytes(header[6:8], "big")
        new_length = len(header) + self.total
        new_flags = old_flags & 0xC000
        checksum = int.from_bytes(header[10:12], "big")
        checksum = incremental_checksum(checksum, [old_length, old_flags], [new_length, new_flags])
        header[2:4] = new_length.to_bytes(2, "big")
        header[6:8] = new_flags.to_bytes(2, "big")
        header[10:12] = checksum.to_bytes(2, "big")
        return bytes(header)

    def output_words(self):
        """(first, last, header flag, bytes) of every output word."""
        words = split_words(self.output_header(), True) + split_words(self.payload())
        return [(index == 0, index == len(words) - 1, flag, data) for index, (flag, data) in enumerate(words)]


class Model:

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: every datagram, charge, counter and register."""
        self.registers = dict(RESET_VALUES)
        self.quota_limit = [256] * CLASSES
        self.open = {}
        self.drops = {cause: 0 for cause in CAUSES}
        self.fragments = 0
        self.datagrams = 0
        self.reserved = 0
        self.charged = [0] * CLASSES
        # charges that the block may still hold: (pages, class, cycle of the drop or None, sent)
        self.pending = []
        self.unreleased_contexts = 0
        self.unsent = 0
        # sets of datagrams completed since the last drain, whose way may still be held
        self.completing = []
        self.outputs = []
        self.serial = 0

    # registers

    def write(self, address, value):
        address &= 0xFFC
        if address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]
        elif REG_DROPS <= address < REG_DROPS + 4 * len(CAUSES):
            self.drops[CAUSES[(address - REG_DROPS) // 4]] = 0
        elif address == REG_FRAGMENTS:
            self.fragments = 0
        elif address == REG_DATAGRAMS:
            if self.unsent:
                raise Ambiguous("DATAGRAMS cleared while datagrams are unsent")
            self.datagrams = 0
        elif REG_QUOTA_LIMIT <= address < REG_QUOTA_LIMIT + 4 * CLASSES:
            self.quota_limit[(address - REG_QUOTA_LIMIT) // 4] = value & 0x1FF

    @property
    def unreleased(self):
        return sum(item[0] for item in self.pending)

    def unreleased_class(self, cls):
        return sum(item[0] for item in self.pending if item[1] == cls)

    def read(self, address):
        address &= 0xFFC
        settled = not (self.pending or self.unreleased_contexts or self.unsent
                       or any(item.doomed for item in self.open.values()))
        if address == REG_ID:
            return BLOCK_ID
        if address in WRITE_MASKS:
            return self.registers[address]
        if address == REG_STATUS:
            if not settled:
                raise Ambiguous("STATUS read before a drain")
            return (PAGES - self.reserved) | (len(self.open) << 16)
        if REG_DROPS <= address < REG_DROPS + 4 * len(CAUSES):
            return self.drops[CAUSES[(address - REG_DROPS) // 4]] & 0xFFFFFFFF
        if address == REG_FRAGMENTS:
            return self.fragments & 0xFFFFFFFF
        if address == REG_DATAGRAMS:
            if self.unsent:
                raise Ambiguous("DATAGRAMS read before a drain")
            return self.datagrams & 0xFFFFFFFF
        if REG_QUOTA_LIMIT <= address < REG_QUOTA_LIMIT + 4 * CLASSES:
            return self.quota_limit[(address - REG_QUOTA_LIMIT) // 4]
        if REG_QUOTA_USED <= address < REG_QUOTA_USED + 4 * CLASSES:
            if not settled:
                raise Ambiguous("QUOTA_USED read before a drain")
            return self.charged[(address - REG_QUOTA_USED) // 4]
        return 0

    @property
    def timeout_enable(self):
        return bool(self.registers[REG_CONTROL] & 1)

    @property
    def pressure_enable(self):
        return bool(self.registers[REG_CONTROL] & 2)

    # page accounting

    def free_pages(self):
        """Unreserved pages, lowest and highest that the block can show now."""
        doomed = sum(item.pages for item in self.open.values() if item.doomed)
        highest = PAGES - self.reserved + doomed
        return highest - self.unreleased - doomed, highest

    def class_charge(self, cls):
        doomed = sum(item.pages for item in self.open.values() if item.doomed and item.cls == cls)
        lowest = self.charged[cls] - doomed
        return lowest, self.charged[cls] + self.unreleased_class(cls)

    def contexts_in_use(self):
        return len(self.open) + self.unreleased_contexts

    def _release(self, datagram, sent, now=None):
        self.reserved -= datagram.pages
        self.charged[datagram.cls] -= datagram.pages
        self.pending.append((datagram.pages, datagram.cls, now, sent))
        self.unreleased_contexts += 1
        if sent:
            self.unsent += 1

    def drain(self):
        """The output is empty and every charge of a sent or dropped datagram is released."""
        self.pending = []
        self.unreleased_contexts = 0
        self.datagrams += self.unsent
        self.unsent = 0
        self.completing = []

    def settle(self, now):
        """Pages and class charges of drops more than DROP_RELEASE_CYCLES before now are back.

        Contexts stay counted until a drain, since their release has no bound.
        """
        self.pending = [item for item in self.pending
                        if item[2] is None or now - item[2] <= DROP_RELEASE_CYCLES]

    def release_sent(self):
        """Every datagram sent so far has been read out, while drops keep their own bound."""
        self.pending = [item for item in self.pending if not item[3]]

    # datagram events

    def _drop(self, datagram, cause, now=None):
        del self.open[datagram.key]
        self._release(datagram, False, now)
        self.drops[cause] += 1

    def doom(self, key):
        """The datagram will get no further fragment and will time out at some unknown point."""
        self.open[key].doomed = True

    def expire(self, keys=None):
        """The doomed datagrams (all, or those of keys) have timed out."""
        if not self.timeout_enable:
            raise ValueError("timeouts are disabled")
        for datagram in [item for item in self.open.values() if item.doomed and (keys is None or item.key in keys)]:
            self._drop(datagram, "timeout")

    def pressure_due(self):
        return self.pressure_enable and self.free_pages()[1] < self.registers[REG_WATERMARK] and bool(self.open)

    def pressure_reclaim(self):
        """Reclaim least recently used datagrams until the free pages reach the watermark; returns their keys."""
        keys = []
        while self.pressure_due():
            victim = min(self.open.values(), key=lambda item: item.last_use)
            keys.append(victim.key)
            self._drop(victim, "pressure")
        return keys

    def fragment(self, fragment, guard=True, now=None):
        """Apply one fragment; returns the cause of a drop, 'complete', or 'accepted'.

        Nothing changes when Ambiguous is raised. With guard off, the context count
        and the watermark are not checked, for a case that expects the pressure reclaim.
        now is the earliest cycle of the descriptor, which dates a drop for settle();
        without it the drop's charges are held until a drain.
        """
        datagram = self.open.get(fragment.key)
        if datagram is not None and datagram.doomed:
            raise Ambiguous("a fragment reaches a datagram that may have timed out")
        if datagram is None:
            index = fragment.key % SETS
            same_set = [item for item in self.open.values() if item.key % SETS == index]
            certain = [item for item in same_set if not item.doomed]
            if len(same_set) >= WAYS and len(certain) < WAYS:
                raise Ambiguous("a way may or may not have been freed by a timeout")
            if len(same_set) < WAYS <= len(same_set) + self.completing.count(index):
                raise Ambiguous("a way may still be held by a datagram whose last fragment is being stored")
            if len(same_set) >= WAYS:
                self.fragments += 1
                self.serial += 1
                self.drops["set_full"] += 1
                return "set_full"
            if guard and self.contexts_in_use() >= CONTEXTS_LOWEST:
                raise Ambiguous("no context may be free")
            datagram = Datagram(fragment.key, fragment.cls, fragment.ipv6, self.serial + 1)
        cause = self._check(datagram, fragment)
        if not cause and guard and self.pressure_enable:
            if self.free_pages()[0] - fragment.pages() < self.registers[REG_WATERMARK]:
                raise Ambiguous("the pressure reclaim may run")
        self.fragments += 1
        self.serial += 1
        self.open[fragment.key] = datagram
        if cause:
            self._drop(datagram, cause, now)
            return cause
        self._accept(datagram, fragment)
        if datagram.total is not None and not datagram.holes:
            del self.open[datagram.key]
            self._release(datagram, True)
            self.completing.append(datagram.key % SETS)
            self.outputs.append((datagram.cls, datagram.output_words(), datagram.key))
            return "complete"
        return "accepted"

    def behind_last(self, last, duplicate, now=None):
        """The last missing fragment, and right behind it a duplicate that finds it still being stored.

        The datagram is still open for the duplicate, which drops it with cause overlap.
        """
        datagram = self.open[last.key]
        if self._check(datagram, last):
            raise ValueError("the last fragment does not fit its datagram")
        self._accept(datagram, last)
        if datagram.total is None or datagram.holes:
            raise ValueError("the fragment is not the last one missing")
        self.fragments += 2
        self.serial += 2
        self._drop(datagram, "overlap", now)

    def _check(self, datagram, fragment):
        start, end = fragment.start, fragment.end
        if end > MAX_BYTES:
            return "size"
        inside = [hole for hole in datagram.holes if hole[0] <= start and end <= hole[1]]
        if not inside:
            return "overlap"
        if fragment.more and fragment.length % 8:
            return "overlap"
        if not fragment.more and (datagram.total is not None or datagram.received_end() > end):
            return "overlap"
        if len(self._holes_after(datagram, fragment, inside[0])) > 4:
            return "holes"
        need = fragment.pages()
        lowest, highest = self.free_pages()
        if highest < need:
            return "pool"
        if lowest < need:
            raise Ambiguous("pool outcome depends on readout")
        used_lowest, used_highest = self.class_charge(fragment.cls)
        limit = self.quota_limit[fragment.cls]
        if used_lowest + need > limit:
            return "quota"
        if used_highest + need > limit:
            raise Ambiguous("quota outcome depends on readout")
        if datagram.pages + need > self.registers[REG_CAP]:
            return "cap"
        return None

    @staticmethod
    def _holes_after(datagram, fragment, hole):
        holes = [item for item in datagram.holes if item != hole]
        if hole[0] < fragment.start:
            holes.append((hole[0], fragment.start))
        if fragment.end < hole[1] and (fragment.more or hole[1] != OPEN_END):
            holes.append((fragment.end, hole[1]))
        return sorted(holes)

    def _accept(self, datagram, fragment):
        hole = next(item for item in datagram.holes if item[0] <= fragment.start and fragment.end <= item[1])
        datagram.holes = self._holes_after(datagram, fragment, hole)
        if not fragment.more:
            datagram.total = fragment.end
        datagram.pieces.append((fragment.start, fragment.payload))
        if fragment.offset == 0:
            datagram.header = fragment.header
            datagram.next_header = fragment.next_header
        need = fragment.pages()
        datagram.pages += need
        self.reserved += need
        self.charged[fragment.cls] += need
        datagram.last_use = self.serial


def _fragment_from_json(item):
    return Fragment(int(str(item["key"]), 0), item["class"], item["offset"], bytes.fromhex(item["payload"]),
                    bool(item["more"]), bool(item.get("ipv6", False)), item.get("next_header", 0),
                    bytes.fromhex(item.get("header", "")))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Apply fragments to the model and print the datagrams and counters.")
    parser.add_argument("fragments", help="JSON list of fragments (key, class, offset, payload, more, ipv6, next_header, header)")
    arguments = parser.parse_args(argv)
    with open(arguments.fragments) as stream:
        items = json.load(stream)
    model = Model()
    for item in items:
        result = model.fragment(_fragment_from_json(item))
        print(f"fragment key {int(str(item['key']), 0):012x} offset {item['offset']}: {result}")
    model.drain()
    for cls, words, key in model.outputs:
        print(f"datagram key {key:012x} class {cls}, {len(words)} words")
        for first, last, header, data in words:
            print(f"  {int(first)} {int(last)} {int(header)} {len(data):2d} {data.hex()}")
    for cause in CAUSES:
        print(f"drops {cause} {model.drops[cause]}")
    print(f"fragments {model.fragments}")
    print(f"datagrams {model.datagrams}")
    print(f"status {model.read(REG_STATUS):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
