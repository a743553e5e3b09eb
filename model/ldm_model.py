MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9
SLICE_ROWS = 256
WAYS = 8
CANDIDATES = 4
LINE_BYTES = 64
WINDOW = 32
DRAM_COMPARE_BITS = 395


def gear(byte):
    return ((byte * 0x01010101) ^ GOLDEN) & MASK32


def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def hash_key(h):
    return h ^ rotl(h, 7) ^ rotl(h, 19)


class Row:
    __slots__ = ("ways", "way_valid", "pointer", "tag", "valid", "dirty")

    def __init__(self):
        self.ways = [(0, 0)] * WAYS
        self.way_valid = 0
        self.pointer = 0
        self.tag = 0
        self.valid = 0
        self.dirty = 0

    def image(self):
        value = 0
        for w, (check, position) in enumerate(self.ways):
            value |= ((check << 32) | position) << (48 * w)
        value |= self.way_valid << 384
        value |= self.pointer << 392
        value |= self.tag << 395
        value |= self.valid << 407
        value |= self.dirty << 408
        return value

    def load(self, value):
        self.ways = []
        for w in range(WAYS):
            field = (value >> (48 * w)) & ((1 << 48) - 1)
            self.ways.append((field >> 32, field & MASK32))
        self.way_valid = (value >> 384) & 0xFF
        self.pointer = (value >> 392) & 0x7


# hash-table buckets in DRAM, 64 bytes each, zero until written
class Dram:

    def __init__(self):
        self.buckets = {}
        self.written = set()

    def read(self, address):
        return self.buckets.get(address, 0)

    def write(self, address, image):
        self.buckets[address] = image
        self.written.add(address)


class Anchor:
    __slots__ = ("position", "hash", "key", "bucket", "check", "available",
                 "candidates", "record", "line_address", "crosses_4k")

    def __init__(self, position, h, table_bits, available):
        self.position = position
        self.hash = h
        self.key = hash_key(h)
        self.bucket = self.key & ((1 << table_bits) - 1)
        self.check = self.key >> 16
        self.available = available
        self.candidates = []
        self.record = None
        self.crosses_4k = 0


# one life of a stream, from the commit of its table entry on; its records depend
# only on its bytes, its packet ends, its entry and the buckets left in DRAM, so
# engines, switches and memory timing do not appear here
class Stream:

    def __init__(self, sid, data, packets, data_addr, table_addr, table_bits,
                 distance, save_addr):
        assert 8 <= table_bits <= 20
        assert sum(packets) == len(data)
        self.sid = sid
        self.data = bytes(data)
        self.packets = list(packets)
        self.data_addr = data_addr
        self.table_addr = table_addr
        self.table_bits = table_bits
        self.distance = distance
        self.save_addr = save_addr
        self.anchors = []
        self.records = []
        self.stats = {"hits": 0, "misses": 0, "writebacks": 0,
                      "candidates": 0, "reads": 0, "crossing_reads": 0,
                      "filtered": 0}

    def find_anchors(self, mask):
        h = 0
        q = 0
        end = 0
        anchors = []
        for length in self.packets:
            end += length
            beat_start = q
            while beat_start < end:
                beat_end = min(beat_start + 8, end)
                found = False
                for q in range(beat_start, beat_end):
                    h = ((h << 1) ^ gear(self.data[q])) & MASK32
                    if not found and q >= WINDOW - 1 and (h & mask) == mask:
                        p = q - (WINDOW - 1)
                        available = min(LINE_BYTES, end - p)
                        anchors.append(Anchor(p, h, self.table_bits, available))
                        found = True
                beat_start = beat_end
            q = end
        self.final_hash = h
        self.anchors = anchors
        return anchors

    def match_length(self, candidate, anchor):
        address = self.data_addr + candidate
        limit = min(LINE_BYTES - (address % 32), anchor.available)
        n = 0
        while n < limit and self.data[candidate + n] == self.data[anchor.position + n]:
            n += 1
        return n

    def run(self, mask, min_match, dram):
        slice_rows = [Row() for _ in range(SLICE_ROWS)]
        self.slice_rows = slice_rows
        for anchor in self.find_anchors(mask):
            index = anchor.bucket & 0xFF
            tag = anchor.bucket >> 8
            row = slice_rows[index]

            # fill on a miss, write back the old row if dirty
            if row.valid and row.tag == tag:
                self.stats["hits"] += 1
            else:
                self.stats["misses"] += 1
                fill = dram.read(self.table_addr + LINE_BYTES * anchor.bucket)
                if row.valid and row.dirty:
                    old_bucket = (row.tag << 8) | index
                    image = row.image() & ((1 << DRAM_COMPARE_BITS) - 1)
                    dram.write(self.table_addr + LINE_BYTES * old_bucket, image)
                    self.stats["writebacks"] += 1
                row.load(fill)
                row.tag = tag
                row.valid = 1
                row.dirty = 0

            # candidates, newest first
            p = anchor.position
            for i in range(1, WAYS + 1):
                w = (row.pointer - i) % WAYS
                check, position = row.ways[w]
                if not (row.way_valid >> w) & 1 or check != anchor.check:
                    continue
                if not (position < p and p - position <= self.distance):
                    self.stats["filtered"] += 1
                    continue
                anchor.candidates.append(position)
                if len(anchor.candidates) == CANDIDATES:
                    break

            # insert
            row.ways[row.pointer] = (anchor.check, p)
            row.way_valid |= 1 << row.pointer
            row.pointer = (row.pointer + 1) % WAYS
            row.dirty = 1

            # verify one candidate at a time
            self.stats["candidates"] += len(anchor.candidates)
            for c in anchor.candidates:
                self.stats["reads"] += 1
                line = (self.data_addr + c) & ~31
                if (line & 0xFFF) + LINE_BYTES > 0x1000:
                    self.stats["crossing_reads"] += 1
                    anchor.crosses_4k += 1
                n = self.match_length(c, anchor)
                if n >= min_match:
                    anchor.record = (p, p - c, n)
                    self.records.append(anchor.record)
                    break

        self.slice_rows = slice_rows
        return self.records


def record_word(sid, record):
    p, distance, length = record
    return p | (distance << 32) | (length << 64) | (sid << 72)
