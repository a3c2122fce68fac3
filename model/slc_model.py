from dataclasses import dataclass

WAYS = 16
SETS = 256
CLASSES = 16
SHADOW_DEPTH = 16
TRACKER_ENTRIES = 8
COUNTER_MAX = (1 << 32) - 1
SMALL_COUNTER_MAX = 0xFFFF
GENERATIONS = 1 << 20

# request opcodes
READ = 0
WRITE = 1
FILL = 2
INVAL = 3

# command codes
READ_HIT = 1
READ_MISS = 2
WRITE_HIT = 3
WRITE_AROUND = 4
FILL_WAY = 5
FILL_BYPASS = 6
INVAL_HIT = 7
INVAL_MISS = 8
RETRY = 9
ERROR = 10
STALE = 11

COMMAND_NAMES = {
    READ_HIT: "READ_HIT",
    READ_MISS: "READ_MISS",
    WRITE_HIT: "WRITE_HIT",
    WRITE_AROUND: "WRITE_AROUND",
    FILL_WAY: "FILL",
    FILL_BYPASS: "FILL_BYPASS",
    INVAL_HIT: "INVAL_HIT",
    INVAL_MISS: "INVAL_MISS",
    RETRY: "RETRY",
    ERROR: "ERROR",
    STALE: "STALE",
}

# memory opcodes
MEMORY_READ = 0
MEMORY_WRITEBACK = 1

# line states
INVALID = 0
CLEAN = 1
DIRTY = 2

# tracker entry states
FREE = "free"
WAITING = "waiting"
WRITEBACK = "writeback"


def popcount(value):
    return bin(value).count("1")


def line_address(tag, set_index, quad, slice_number):
    return (tag << 15) | (set_index << 7) | (quad << 2) | slice_number


def split_line(line):
    return {
        "slice": line & 0x3,
        "quad": (line >> 2) & 0x1F,
        "set": (line >> 7) & 0xFF,
        "tag": (line >> 15) & 0x1FFFFFF,
    }


def request_payload(opcode, class_id, line, ident=0):
    return (opcode << 76) | (class_id << 72) | (line << 32) | ident


def split_request(payload):
    return {
        "opcode": (payload >> 76) & 0xF,
        "class": (payload >> 72) & 0xF,
        "line": (payload >> 32) & 0xFF_FFFF_FFFF,
        "id": payload & 0xFFFF_FFFF,
    }


def memory_payload(opcode, class_id, line, ident):
    return request_payload(opcode, class_id, line, ident)


split_memory = split_request


def memory_id(entry, slice_number, quad, generation):
    return entry | (slice_number << 5) | (quad << 7) | ((generation % GENERATIONS) << 12)


def command_payload(code, set_index=0, way=0, entry=0, evict=0, sequence=0):
    return (code << 20) | (set_index << 12) | (way << 8) | (entry << 3) | (evict << 2) | sequence


def split_command(payload):
    return {
        "code": (payload >> 20) & 0xF,
        "set": (payload >> 12) & 0xFF,
        "way": (payload >> 8) & 0xF,
        "entry": (payload >> 3) & 0x1F,
        "evict": (payload >> 2) & 0x1,
        "sequence": payload & 0x3,
    }


def describe_command(payload):
    fields = split_command(payload)
    name = COMMAND_NAMES.get(fields["code"], f"code{fields['code']}")
    return (f"{name} set {fields['set']} way {fields['way']} entry {fields['entry']}"
            f" evict {fields['evict']} seq {fields['sequence']}")


def partial_tag(tag):
    return (tag & 0x7FFF) ^ (tag >> 15)


def is_sampled(set_index):
    return set_index & 0x3F == 0


# tree pseudo-LRU

def plru_touch(nodes, way):
    node = 1
    for level in range(4):
        upper = (way >> (3 - level)) & 1
        if upper:
            nodes &= ~(1 << (node - 1))
        else:
            nodes |= 1 << (node - 1)
        node = 2 * node + upper
    return nodes


def plru_choose(nodes, group):
    node = 1
    first = 0
    size = WAYS
    while size > 1:
        size //= 2
        lower_ways = ((1 << size) - 1) << first
        halves = (lower_ways, lower_ways << size)
        pointed = (nodes >> (node - 1)) & 1
        upper = pointed if group & halves[pointed] else 1 - pointed
        first += upper * size
        node = 2 * node + upper
    return first


@dataclass
class Line:
    tag: int = 0
    state: int = INVALID
    owner: int = 0

    @property
    def valid(self):
        return self.state != INVALID


@dataclass
class TrackerEntry:
    state: str = FREE
    line: int = 0
    class_id: int = 0
    way: int | None = None


class Slice:
    def __init__(self, slice_number, quad_id, tracker_entries=TRACKER_ENTRIES, generation=0):
        self.slice_number = slice_number
        self.quad_id = quad_id
        self.tracker_entries = tracker_entries
        self.generation = generation % GENERATIONS
        self.masks = [0xFFFF] * CLASSES
        self.error_count = 0
        self.stale_count = 0
        self.clear()

    def clear(self):
        self.tags = [[Line() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.tracker = [TrackerEntry() for _ in range(self.tracker_entries)]
        self.pending = {}
        self.occupancy = [0] * CLASSES
        self.shadow = {}
        self.sequence = 0
        self.events = []

    # the generation advances when the core reset asserts, and no reset clears it
    def core_reset(self):
        self.clear()
        self.error_count = 0
        self.stale_count = 0
        self.generation = (self.generation + 1) % GENERATIONS

    def register_reset(self):
        self.masks = [0xFFFF] * CLASSES

    def set_mask(self, class_id, ways):
        self.masks[class_id] = ways & 0xFFFF

    # memory port

    def accept_memory(self, entry):
        payload = self.pending.pop(entry)
        if self.tracker[entry].state == WRITEBACK:
            self.tracker[entry] = TrackerEntry()
        return payload

    def accept_all_memory(self):
        return [self.accept_memory(entry) for entry in list(self.pending)]

    # lookups

    def find_way(self, set_index, tag):
        for way, line in enumerate(self.tags[set_index]):
            if line.valid and line.tag == tag:
                return way
        return None

    def tracker_match(self, line):
        # a writeback entry is freed once sent, so every writeback entry is unsent
        for index, entry in enumerate(self.tracker):
            if entry.state in (WAITING, WRITEBACK) and entry.line == line:
                return index
        return None

    def lowest_free(self):
        for index, entry in enumerate(self.tracker):
            if entry.state == FREE:
                return index
        return None

    def reserved_ways(self, set_index, exclude=None):
        reserved = {}
        for index, entry in enumerate(self.tracker):
            if index == exclude or entry.state != WAITING or entry.way is None:
                continue
            if split_line(entry.line)["set"] == set_index:
                reserved[entry.way] = entry.class_id
        return reserved

    def choose_way(self, set_index, class_id, exclude=None):
        mask = self.masks[class_id]
        reserved = self.reserved_ways(set_index, exclude)
        reserved_bits = sum(1 << way for way in reserved)
        candidates = mask & ~reserved_bits
        if not candidates:
            return None
        lines = self.tags[set_index]

        for way in range(WAYS):
            if candidates >> way & 1 and not lines[way].valid:
                return way

        owned = sum(1 for way in range(WAYS)
                    if mask >> way & 1 and not reserved_bits >> way & 1
                    and lines[way].valid and lines[way].owner == class_id)
        share = owned + sum(1 for owner in reserved.values() if owner == class_id)
        own_candidates = sum(1 << way for way in range(WAYS)
                             if candidates >> way & 1 and lines[way].owner == class_id)
        if share < popcount(mask):
            preferred = candidates & ~own_candidates
        else:
            preferred = own_candidates
        if not preferred:
            preferred = candidates
        return plru_choose(self.plru[set_index], preferred)

    # requests

    def request(self, payload):
        fields = split_request(payload)
        opcode = fields["opcode"]
        line = fields["line"]
        address = split_line(line)
        queued = []

        misrouted = address["slice"] != self.slice_number or address["quad"] != self.quad_id
        if misrouted or opcode > INVAL:
            self.error_count = min(self.error_count + 1, SMALL_COUNTER_MAX)
            return self.command(ERROR), queued

        if opcode in (READ, WRITE) and is_sampled(address["set"]):
            self.update_shadow(address["set"] >> 6, fields["class"], address["tag"])

        if opcode == READ:
            code = self.read(line, fields["class"], queued)
        elif opcode == WRITE:
            code = self.write(line, fields["class"], queued)
        elif opcode == INVAL:
            code = self.invalidate(line, queued)
        else:
            code = self.fill(line, fields["id"], queued)
        return self.command(*code), queued

    def command(self, code, set_index=0, way=0, entry=0, evict=0):
        payload = command_payload(code, set_index, way, entry, evict, self.sequence)
        self.sequence = (self.sequence + 1) % 4
        return payload

    def queue_memory(self, entry, opcode, class_id, line, queued):
        ident = memory_id(entry, self.slice_number, self.quad_id, self.generation)
        payload = memory_payload(opcode, class_id, line, ident)
        self.pending[entry] = payload
        queued.append(payload)

    def read(self, line, class_id, queued):
        address = split_line(line)
        set_index = address["set"]
        if self.tracker_match(line) is not None:
            return (RETRY,)

        way = self.find_way(set_index, address["tag"])
        if way is not None:
            self.plru[set_index] = plru_touch(self.plru[set_index], way)
            return READ_HIT, set_index, way

        entry = self.lowest_free()
        if entry is None:
            return (RETRY,)
        victim = self.choose_way(set_index, class_id)
        self.tracker[entry] = TrackerEntry(WAITING, line, class_id, victim)
        self.queue_memory(entry, MEMORY_READ, class_id, line, queued)
        return READ_MISS, set_index, victim or 0, entry

    def write(self, line, class_id, queued):
        address = split_line(line)
        set_index = address["set"]
        if self.tracker_match(line) is not None:
            return (RETRY,)

        way = self.find_way(set_index, address["tag"])
        if way is not None:
            self.tags[set_index][way].state = DIRTY
            self.plru[set_index] = plru_touch(self.plru[set_index], way)
            return WRITE_HIT, set_index, way

        entry = self.lowest_free()
        if entry is None:
            return (RETRY,)
        self.tracker[entry] = TrackerEntry(WRITEBACK, line, class_id)
        self.queue_memory(entry, MEMORY_WRITEBACK, class_id, line, queued)
        return WRITE_AROUND, set_index, 0, entry

    def invalidate(self, line, queued):
        address = split_line(line)
        set_index = address["set"]
        if self.tracker_match(line) is not None:
            return (RETRY,)

        way = self.find_way(set_index, address["tag"])
        if way is None:
            return INVAL_MISS, set_index
        old = self.tags[set_index][way]
        if old.state == CLEAN:
            self.tags[set_index][way] = Line()
            self.occupancy[old.owner] -= 1
            return INVAL_HIT, set_index, way

        entry = self.lowest_free()
        if entry is None:
            return (RETRY,)
        self.tracker[entry] = TrackerEntry(WRITEBACK, line, old.owner)
        self.queue_memory(entry, MEMORY_WRITEBACK, old.owner, line, queued)
        self.tags[set_index][way] = Line()
        self.occupancy[old.owner] -= 1
        return INVAL_HIT, set_index, way, entry, 1

    def fill(self, line, ident, queued):
        index = ident & 0x1F
        generation = (ident >> 12) % GENERATIONS
        entry = self.tracker[index] if index < self.tracker_entries else None
        if (entry is None or entry.state != WAITING or entry.line != line
                or generation != self.generation):
            self.stale_count = min(self.stale_count + 1, SMALL_COUNTER_MAX)
            return (STALE,)

        # the memory side has taken the read if it answers it
        self.pending.pop(index, None)

        set_index = split_line(line)["set"]
        way = entry.way
        if way is None or not self.masks[entry.class_id] >> way & 1:
            way = self.choose_way(set_index, entry.class_id, exclude=index)
        if way is None:
            self.tracker[index] = TrackerEntry()
            return FILL_BYPASS, set_index, 0, index

        old = self.tags[set_index][way]
        if old.valid:
            self.occupancy[old.owner] -= 1
        self.occupancy[entry.class_id] += 1
        self.tags[set_index][way] = Line(split_line(line)["tag"], CLEAN, entry.class_id)
        self.plru[set_index] = plru_touch(self.plru[set_index], way)

        if old.state == DIRTY:
            old_line = line_address(old.tag, set_index, self.quad_id, self.slice_number)
            self.tracker[index] = TrackerEntry(WRITEBACK, old_line, old.owner)
            self.queue_memory(index, MEMORY_WRITEBACK, old.owner, old_line, queued)
            return FILL_WAY, set_index, way, index, 1
        self.tracker[index] = TrackerEntry()
        return FILL_WAY, set_index, way, index

    # shadow tags

    def update_shadow(self, sample, class_id, tag):
        recency = self.shadow.setdefault((sample, class_id), [])
        folded = partial_tag(tag)
        if folded in recency:
            position = recency.index(folded)
            self.events.append((class_id, position))
            recency.remove(folded)
        recency.insert(0, folded)
        del recency[SHADOW_DEPTH:]


class TokenBucket:
    FLOOR = -32768
    REFILL_CYCLES = 256

    def __init__(self, rate=0, burst=0x1000):
        self.rate = rate
        self.burst = burst
        self.bucket = burst
        self.cycle_count = 0

    def configure(self, rate=None, burst=None):
        if rate is not None:
            self.rate = rate & 0xFFF
        if burst is not None:
            self.burst = burst & 0xFFFF
        if self.rate == 0:
            self.bucket = self.burst

    def reset(self):
        self.bucket = self.burst
        self.cycle_count = 0

    def refill(self):
        if self.rate == 0:
            self.bucket = self.burst
        else:
            self.bucket = min(self.bucket + self.rate, self.burst)

    def take(self):
        if self.rate:
            self.bucket = max(self.bucket - 64, self.FLOOR)

    def cycle(self, accepted=False):
        self.cycle_count += 1
        if self.cycle_count % self.REFILL_CYCLES == 0:
            self.refill()
        if accepted:
            self.take()

    @property
    def level(self):
        if self.bucket >= 0:
            return 0
        return min(7, (-self.bucket + 255) // 256)

    @property
    def state(self):
        return (self.bucket & 0xFFFF) | (self.level << 16)


class ByteCounter:
    def __init__(self):
        self.count = 0

    def add(self):
        self.count = (self.count + 64) & COUNTER_MAX

    def clear(self):
        self.count = 0


class StackDistanceCounters:
    HALVING_CYCLES = 256

    def __init__(self, slices=4):
        self.live = [0] * (CLASSES * SHADOW_DEPTH)
        self.snapshot = [0] * (CLASSES * SHADOW_DEPTH)
        self.drops = [0] * slices
        self.halving_left = 0

    @property
    def halving(self):
        return self.halving_left > 0

    def event(self, slice_number, class_id, position):
        if self.halving:
            self.drop(slice_number)
            return False
        index = class_id * SHADOW_DEPTH + position
        self.live[index] = min(self.live[index] + 1, COUNTER_MAX)
        return True

    def drop(self, slice_number):
        self.drops[slice_number] = min(self.drops[slice_number] + 1, SMALL_COUNTER_MAX)

    def end_epoch(self):
        self.snapshot = list(self.live)
        self.live = [count >> 1 for count in self.snapshot]
        self.halving_left = self.HALVING_CYCLES

    def cycle(self):
        if self.halving_left:
            self.halving_left -= 1

    def read_snapshot(self, class_id, position):
        return self.snapshot[class_id * SHADOW_DEPTH + position]
