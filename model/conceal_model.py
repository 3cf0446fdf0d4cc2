"""Reference model of conceal_deblock, bit-exact at the frame-store port."""

from collections import Counter, defaultdict

# deblocking thresholds of ITU-T H.264, section 8.7.2.2, table 8-16 (alpha', beta')
# and table 8-17 (tc0' for bS 1 to 3), indexed by indexA or indexB from 0 to 51
ALPHA = (0,) * 16 + (
    4, 4, 5, 6, 7, 8, 9, 10, 12, 13, 15, 17, 20, 22, 25, 28, 32, 36,
    40, 45, 50, 56, 63, 71, 80, 90, 101, 113, 127, 144, 162, 182, 203, 226, 255, 255)

BETA = (0,) * 16 + (
    2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 6, 6, 7, 7, 8, 8, 9, 9,
    10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 17, 18, 18)

TC0 = ((0, 0, 0),) * 17 + (
    (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 0, 1), (0, 1, 1), (0, 1, 1),
    (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 1), (1, 1, 2), (1, 1, 2),
    (1, 1, 2), (1, 1, 2), (1, 2, 3), (1, 2, 3), (2, 2, 3), (2, 2, 4),
    (2, 3, 4), (2, 3, 4), (3, 3, 5), (3, 4, 6), (3, 4, 6), (4, 5, 7),
    (4, 5, 8), (4, 6, 9), (5, 7, 10), (6, 8, 11), (6, 8, 13), (7, 10, 14),
    (8, 11, 16), (9, 12, 18), (10, 13, 20), (11, 15, 23), (13, 17, 25))

# chroma QP from qPI, ITU-T H.264, section 8.5.8, table 8-15
CHROMA_QP = tuple(range(30)) + (
    29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39)

RECEIVED = 0
SPATIAL = 1
TEMPORAL = 2

BEATS_PER_MB = 24
PICTURE_START = 1 << 39

REGISTER_RESET = {0x02: 120, 0x03: 68, 0x04: 0x80, 0x05: 0x07, 0x18: 26}
STAGING_ADDRESSES = (0x02, 0x03, 0x04, 0x05) + tuple(range(0x08, 0x19))


class ModelError(Exception):
    pass


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def clip1(value):
    return clip3(0, 255, value)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_vector(component):
    return (component + 2) >> 2


def spatial_weight(dl, dt):
    s = dl + dt
    return (128 * dl + s) // (2 * s)


def spatial_block(size, top, left):
    block = []
    for j in range(size):
        row = []
        for i in range(size):
            if top is not None and left is not None:
                weight = spatial_weight(i + 1, j + 1)
                row.append((top[i] * weight + left[j] * (64 - weight) + 32) >> 6)
            elif top is not None:
                row.append(top[i])
            elif left is not None:
                row.append(left[j])
            else:
                row.append(128)
        block.append(row)
    return block


class Side:
    """Effective side information of one macroblock."""

    __slots__ = ("cls", "intra", "qp", "mv", "ref", "coded")

    def __init__(self, cls, intra, qp, mv, ref, coded):
        self.cls = cls
        self.intra = intra
        self.qp = qp
        self.mv = mv
        self.ref = ref
        self.coded = coded

    def offer(self, block):
        if (self.cls == RECEIVED and not self.intra) or self.cls == TEMPORAL:
            return self.mv[block]
        return None


def boundary_strength(p, p_block, q, q_block, mb_edge):
    if p.intra or q.intra:
        return 4 if mb_edge else 3
    if p.coded[p_block] or q.coded[q_block]:
        return 2
    pv = p.mv[p_block]
    qv = q.mv[q_block]
    if p.ref[p_block] != q.ref[q_block] or abs(pv[0] - qv[0]) >= 4 or abs(pv[1] - qv[1]) >= 4:
        return 1
    return 0


def filter_luma(samples, bs, index):
    """Filter one luma line [p3, p2, p1, p0, q0, q1, q2, q3] in place."""
    p3, p2, p1, p0, q0, q1, q2, q3 = samples
    alpha = ALPHA[index]
    beta = BETA[index]
    if bs == 0 or not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        return False
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)
    if bs < 4:
        tc0 = TC0[index][bs - 1]
        tc = tc0 + (ap < beta) + (aq < beta)
        delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
        samples[3] = clip1(p0 + delta)
        samples[4] = clip1(q0 - delta)
        if ap < beta:
            samples[2] = p1 + clip3(-tc0, tc0, (p2 + ((p0 + q0 + 1) >> 1) - (p1 << 1)) >> 1)
        if aq < beta:
            samples[5] = q1 + clip3(-tc0, tc0, (q2 + ((p0 + q0 + 1) >> 1) - (q1 << 1)) >> 1)
        return True
    strong = abs(p0 - q0) < ((alpha >> 2) + 2)
    if ap < beta and strong:
        samples[3] = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3
        samples[2] = (p2 + p1 + p0 + q0 + 2) >> 2
        samples[1] = (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3
    else:
        samples[3] = (2 * p1 + p0 + q1 + 2) >> 2
    if aq < beta and strong:
        samples[4] = (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3
        samples[5] = (p0 + q0 + q1 + q2 + 2) >> 2
        samples[6] = (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3
    else:
        samples[4] = (2 * q1 + q0 + p1 + 2) >> 2
    return True


def filter_chroma(samples, bs, index):
    """Filter one chroma line [p1, p0, q0, q1] in place."""
    p1, p0, q0, q1 = samples
    alpha = ALPHA[index]
    beta = BETA[index]
    if bs == 0 or not (abs(p0 - q0) < alpha and abs(p1 - p0) < beta and abs(q1 - q0) < beta):
        return False
    if bs < 4:
        tc = TC0[index][bs - 1] + 1
        delta = clip3(-tc, tc, (((q0 - p0) << 2) + (p1 - q1) + 4) >> 3)
        samples[1] = clip1(p0 + delta)
        samples[2] = clip1(q0 - delta)
    else:
        samples[1] = (2 * p1 + p0 + q1 + 2) >> 2
        samples[2] = (2 * q1 + q0 + p1 + 2) >> 2
    return True


class Config:
    __slots__ = ("width", "height", "stride", "luma", "chroma", "default_qp")

    @classmethod
    def from_registers(cls, registers):
        config = cls()
        config.width = registers[0x02] & 0x7F
        config.height = registers[0x03] & 0x7F
        config.stride = (registers[0x04] | registers[0x05] << 8) & 0xFFF0

        def word(address):
            value = sum(registers[address + n] << (8 * n) for n in range(4))
            return value & 0xFFFFFFF0

        config.luma = (word(0x08), word(0x10))
        config.chroma = (word(0x0C), word(0x14))
        config.default_qp = min(registers[0x18] & 0x3F, 51)
        if not (1 <= config.width <= 120 and 1 <= config.height <= 68):
            raise ModelError("picture size out of range")
        if config.stride < 16 * config.width:
            raise ModelError("stride shorter than a picture line")
        return config


class Macroblock:
    """One macroblock as received, with its effective side information."""

    __slots__ = ("lost", "side", "luma", "cb", "cr")

    @classmethod
    def parse(cls, beats):
        mb = cls()
        first = beats[0][0]
        mb.lost = (first >> 38) & 1
        intra = (first >> 31) & 1
        qp = min((first >> 32) & 0x3F, 51)
        mv = []
        ref = []
        coded = []
        for side, _ in beats[:16]:
            mv.append((signed(side, 14), signed(side >> 14, 12)))
            ref.append((side >> 26) & 0xF)
            coded.append((side >> 30) & 1)
        mb.side = Side(RECEIVED, intra, qp, mv, ref, coded)
        mb.luma = [list(pixels) for _, pixels in beats[:16]]
        mb.cb = [list(pixels[0::2]) for _, pixels in beats[16:]]
        mb.cr = [list(pixels[1::2]) for _, pixels in beats[16:]]
        return mb


class PictureResult:
    def __init__(self, number, config, buffer):
        self.number = number
        self.config = config
        self.buffer = buffer
        self.writes = []
        self.concealed = 0
        self.read_error = False
        self.write_error = False
        self.stream_error = False
        self.classes = None
        self.log = []
        self.strengths = Counter()
        self.split_chroma = 0

    @property
    def status(self):
        return ((self.concealed > 0)
                | self.read_error << 1
                | self.write_error << 2
                | self.stream_error << 3)


class Reference:
    """Reference picture reads, with the clamping and beat coverage of the specification."""

    def __init__(self, memory, config, buffer, poison, reads):
        self.memory = memory
        self.width = 16 * config.width
        self.height = 16 * config.height
        self.stride = config.stride
        self.luma_base = config.luma[buffer]
        self.chroma_base = config.chroma[buffer]
        self.poison = poison
        self.reads = reads

    def byte(self, address):
        location = address & ~15
        data = self.memory.get(location)
        if data is None:
            raise ModelError("reference read of location %08x, never written" % location)
        if data is False:
            raise ModelError("reference read of location %08x, written with an error" % location)
        return data[address & 15]

    def luma(self, x, y):
        x = clip3(0, self.width - 1, x)
        y = clip3(0, self.height - 1, y)
        return self.byte(self.luma_base + y * self.stride + x)

    def chroma(self, x, y, component):
        x = clip3(0, self.width // 2 - 1, x)
        y = clip3(0, self.height // 2 - 1, y)
        return self.byte(self.chroma_base + y * self.stride + 2 * x + component)

    def read(self, base, row, first_byte, last_byte):
        start = base + row * self.stride
        beats = tuple(start + 16 * n for n in range(first_byte >> 4, (last_byte >> 4) + 1))
        self.reads.append(beats)
        return any(beat in self.poison for beat in beats)

    def luma_row(self, x0, y):
        row = clip3(0, self.height - 1, y)
        first = clip3(0, self.width - 1, x0)
        last = clip3(0, self.width - 1, x0 + 15)
        return self.read(self.luma_base, row, first, last)

    def luma_column(self, x0, y):
        row = clip3(0, self.height - 1, y)
        column = clip3(0, self.width - 1, x0)
        return self.read(self.luma_base, row, column, column)

    def chroma_row(self, cx0, cy):
        row = clip3(0, self.height // 2 - 1, cy)
        first = clip3(0, self.width // 2 - 1, cx0)
        last = clip3(0, self.width // 2 - 1, cx0 + 7)
        return self.read(self.chroma_base, row, 2 * first, 2 * last + 1)


class Picture:
    """Concealment and deblocking of one complete picture."""

    def __init__(self, result, mbs, reference, previous_classes):
        config = result.config
        self.result = result
        self.config = config
        self.width = config.width
        self.height = config.height
        self.mbs = mbs
        self.reference = reference
        self.previous_classes = previous_classes
        self.luma = [[0] * (16 * self.width) for _ in range(16 * self.height)]
        self.cb = [[0] * (8 * self.width) for _ in range(8 * self.height)]
        self.cr = [[0] * (8 * self.width) for _ in range(8 * self.height)]
        self.side = [[None] * self.width for _ in range(self.height)]

    def mb(self, x, y):
        return self.mbs[y * self.width + x]

    def run(self):
        for y in range(self.height):
            for x in range(self.width):
                mb = self.mb(x, y)
                if not mb.lost:
                    self.side[y][x] = mb.side
                    self.place(x, y, mb.luma, mb.cb, mb.cr)

        # concealment of row y sees row y - 1 fully filtered and row y unfiltered
        for y in range(self.height):
            for x in range(self.width):
                if self.mb(x, y).lost:
                    self.conceal(x, y)
            for x in range(self.width):
                self.filter_macroblock(x, y)

        self.result.classes = [[side.cls for side in row] for row in self.side]

    def place(self, x, y, luma, cb, cr):
        for r in range(16):
            self.luma[16 * y + r][16 * x:16 * x + 16] = luma[r]
        for r in range(8):
            self.cb[8 * y + r][8 * x:8 * x + 8] = cb[r]
            self.cr[8 * y + r][8 * x:8 * x + 8] = cr[r]

    def concealed_qp(self, x, y):
        if x > 0:
            return self.side[y][x - 1].qp
        if y > 0:
            return self.side[y - 1][x].qp
        return self.config.default_qp

    def boundaries(self, x, y):
        top = left = None
        if y > 0:
            top = (self.luma[16 * y - 1][16 * x:16 * x + 16],
                   self.cb[8 * y - 1][8 * x:8 * x + 8],
                   self.cr[8 * y - 1][8 * x:8 * x + 8])
        if x > 0:
            left = ([self.luma[16 * y + j][16 * x - 1] for j in range(16)],
                    [self.cb[8 * y + j][8 * x - 1] for j in range(8)],
                    [self.cr[8 * y + j][8 * x - 1] for j in range(8)])
        return top, left

    def conceal(self, x, y):
        result = self.result
        result.concealed += 1
        top, left = self.boundaries(x, y)
        qp = self.concealed_qp(x, y)
        entry = {"x": x, "y": y, "mode": SPATIAL, "candidates": [], "winner": None,
                 "copy_failed": False, "tie": False}
        result.log.append(entry)

        temporal = (self.reference is not None
                    and self.previous_classes is not None
                    and self.previous_classes[y][x] == RECEIVED)
        if temporal and self.conceal_temporal(x, y, top, left, qp, entry):
            entry["mode"] = TEMPORAL
            return

        zero = [(0, 0)] * 16
        self.side[y][x] = Side(SPATIAL, 1, qp, zero, [0] * 16, [0] * 16)
        luma = spatial_block(16, top and top[0], left and left[0])
        cb = spatial_block(8, top and top[1], left and left[1])
        cr = spatial_block(8, top and top[2], left and left[2])
        self.place(x, y, luma, cb, cr)

    def candidates(self, x, y):
        offers = []
        if x > 0:
            offers.append(self.side[y][x - 1].offer(3))
        if y > 0:
            offers.append(self.side[y - 1][x].offer(12))
            if x + 1 < self.width:
                offers.append(self.side[y - 1][x + 1].offer(12))
        offers.append((0, 0))
        unique = []
        seen = set()
        for vector in offers:
            if vector is None:
                continue
            rounded = (round_vector(vector[0]), round_vector(vector[1]))
            if rounded in seen:
                continue
            seen.add(rounded)
            unique.append((vector, rounded))
        return unique

    def conceal_temporal(self, x, y, top, left, qp, entry):
        reference = self.reference
        best = None
        for vector, rounded in self.candidates(x, y):
            x0 = 16 * x + rounded[0]
            y0 = 16 * y + rounded[1]
            first_read = len(reference.reads)
            failed = reference.luma_row(x0, y0)
            for j in range(16):
                failed |= reference.luma_column(x0, y0 + j)
            candidate = {"vector": vector, "rounded": rounded, "failed": failed,
                         "reads": reference.reads[first_read:], "cost": None}
            entry["candidates"].append(candidate)
            if failed:
                self.result.read_error = True
                continue
            cost = 0
            if top is not None:
                cost += sum(abs(reference.luma(x0 + i, y0) - top[0][i]) for i in range(16))
            if left is not None:
                cost += sum(abs(reference.luma(x0, y0 + j) - left[0][j]) for j in range(16))
            candidate["cost"] = cost
            if best is None or cost < best["cost"]:
                best = candidate
        if best is None:
            return False
        costs = [c["cost"] for c in entry["candidates"] if not c["failed"]]
        entry["tie"] = costs.count(best["cost"]) > 1
        entry["winner"] = best

        vx, vy = best["rounded"]
        x0 = 16 * x + vx
        y0 = 16 * y + vy
        cx0 = 8 * x + (vx >> 1)
        cy0 = 8 * y + (vy >> 1)
        first_read = len(reference.reads)
        failed = False
        for j in range(16):
            failed |= reference.luma_row(x0, y0 + j)
        for j in range(8):
            failed |= reference.chroma_row(cx0, cy0 + j)
        entry["copy_reads"] = reference.reads[first_read:]
        if failed:
            self.result.read_error = True
            entry["copy_failed"] = True
            return False

        luma = [[reference.luma(x0 + i, y0 + j) for i in range(16)] for j in range(16)]
        cb = [[reference.chroma(cx0 + i, cy0 + j, 0) for i in range(8)] for j in range(8)]
        cr = [[reference.chroma(cx0 + i, cy0 + j, 1) for i in range(8)] for j in range(8)]
        self.place(x, y, luma, cb, cr)
        self.side[y][x] = Side(TEMPORAL, 0, qp, [best["vector"]] * 16, [0] * 16, [0] * 16)
        return True

    def filter_macroblock(self, x, y):
        q = self.side[y][x]
        left = self.side[y][x - 1] if x > 0 else None
        above = self.side[y - 1][x] if y > 0 else None

        # strengths by edge and line, luma edge e at 4e
        vertical = {}
        horizontal = {}
        for e in range(4):
            if e == 0 and left is None:
                continue
            p = left if e == 0 else q
            lines = []
            for r in range(16):
                block_row = 4 * (r // 4)
                p_block = block_row + (3 if e == 0 else e - 1)
                lines.append(boundary_strength(p, p_block, q, block_row + e, e == 0))
            vertical[e] = (p, lines)
        for e in range(4):
            if e == 0 and above is None:
                continue
            p = above if e == 0 else q
            lines = []
            for c in range(16):
                block_column = c // 4
                p_block = (12 if e == 0 else 4 * (e - 1)) + block_column
                lines.append(boundary_strength(p, p_block, q, 4 * e + block_column, e == 0))
            horizontal[e] = (p, lines)
        for edges in (vertical, horizontal):
            for _, lines in edges.values():
                for segment in range(4):
                    self.result.strengths[lines[4 * segment]] += 1

        # luma
        lx = 16 * x
        ly = 16 * y
        for e, (p, lines) in sorted(vertical.items()):
            index = (p.qp + q.qp + 1) >> 1
            edge = lx + 4 * e
            for r in range(16):
                row = self.luma[ly + r]
                samples = row[edge - 4:edge + 4]
                if filter_luma(samples, lines[r], index):
                    row[edge - 4:edge + 4] = samples
        for e, (p, lines) in sorted(horizontal.items()):
            index = (p.qp + q.qp + 1) >> 1
            edge = ly + 4 * e
            for c in range(16):
                samples = [self.luma[edge + k][lx + c] for k in range(-4, 4)]
                if filter_luma(samples, lines[c], index):
                    for k in range(-4, 4):
                        self.luma[edge + k][lx + c] = samples[k + 4]

        # chroma, line k takes the strength of luma line 2k
        cx = 8 * x
        cy = 8 * y
        for e in (0, 2):
            for edges in (vertical, horizontal):
                if e in edges:
                    lines = edges[e][1]
                    for half in (0, 4):
                        if lines[2 * half] != lines[2 * half + 4]:
                            self.result.split_chroma += 1
        for plane in (self.cb, self.cr):
            for e, (p, lines) in sorted(vertical.items()):
                if e % 2:
                    continue
                index = (CHROMA_QP[p.qp] + CHROMA_QP[q.qp] + 1) >> 1
                edge = cx + 2 * e
                for k in range(8):
                    row = plane[cy + k]
                    samples = row[edge - 2:edge + 2]
                    if filter_chroma(samples, lines[2 * k], index):
                        row[edge - 2:edge + 2] = samples
            for e, (p, lines) in sorted(horizontal.items()):
                if e % 2:
                    continue
                index = (CHROMA_QP[p.qp] + CHROMA_QP[q.qp] + 1) >> 1
                edge = cy + 2 * e
                for k in range(8):
                    samples = [plane[edge + n][cx + k] for n in range(-2, 2)]
                    if filter_chroma(samples, lines[2 * k], index):
                        for n in range(-2, 2):
                            plane[edge + n][cx + k] = samples[n + 2]

    def locations(self):
        config = self.config
        buffer = self.result.buffer
        luma_base = config.luma[buffer]
        chroma_base = config.chroma[buffer]
        for y in range(self.height):
            for x in range(self.width):
                for r in range(16):
                    row = 16 * y + r
                    yield (luma_base + row * config.stride + 16 * x,
                           bytes(self.luma[row][16 * x:16 * x + 16]))
        for y in range(self.height):
            for x in range(self.width):
                for r in range(8):
                    row = 8 * y + r
                    data = bytearray(16)
                    data[0::2] = self.cb[row][8 * x:8 * x + 8]
                    data[1::2] = self.cr[row][8 * x:8 * x + 8]
                    yield (chroma_base + row * config.stride + 16 * x, bytes(data))


class ConcealModel:
    """Stream, configuration and frame-store state across pictures."""

    def __init__(self, read_poison=(), write_poison=()):
        self.read_poison = set(read_poison)
        self.write_poison = set(write_poison)
        self.memory = {}
        self.reads = []
        self.core_reset()

    def core_reset(self):
        self.buffer = 0
        self.previous = None

    def run(self, beats, ring_writes=(), reset_beat=0):
        groups = defaultdict(list)
        for group, address, data in ring_writes:
            if address not in STAGING_ADDRESSES:
                raise ModelError("ring write to %02x is not a configuration register" % address)
            groups[group].append((address, data))
        staging = dict.fromkeys(STAGING_ADDRESSES, 0)
        staging.update(REGISTER_RESET)
        for address, data in groups.pop(0, []):
            staging[address] = data
        committed = Config.from_registers(staging)

        pictures = []
        started = 0
        current = None
        mb_beats = []
        mbs = []
        for index, beat in enumerate(beats):
            if reset_beat and index == reset_beat:
                self.core_reset()
                current = None

            side = beat[0]
            if current is None:
                if not side & PICTURE_START:
                    continue
                if started in groups:
                    for address, data in groups.pop(started):
                        staging[address] = data
                    committed = Config.from_registers(staging)
                current = PictureResult(started, committed, self.buffer)
                started += 1
                mb_beats = []
                mbs = []
            elif side & PICTURE_START:
                if mb_beats:
                    raise ModelError("picture_start outside beat 0 at beat %d" % index)
                current.stream_error = True

            mb_beats.append(beat)
            if len(mb_beats) < BEATS_PER_MB:
                continue
            mbs.append(Macroblock.parse(mb_beats))
            mb_beats = []
            if len(mbs) == current.config.width * current.config.height:
                self.finish(current, mbs)
                pictures.append(current)
                current = None
        if groups:
            raise ModelError("ring groups %s never applied" % sorted(groups))
        return pictures

    def finish(self, result, mbs):
        config = result.config
        reference = None
        previous_classes = None
        if self.previous is not None:
            reference = Reference(self.memory, config, 1 - result.buffer, self.read_poison, self.reads)
            previous_classes = self.previous.classes
            same_size = (self.previous.config.width == config.width
                         and self.previous.config.height == config.height)
            if not same_size and any(mb.lost for mb in mbs):
                raise ModelError("lost macroblock after a change of picture size")
        picture = Picture(result, mbs, reference, previous_classes)
        picture.run()

        # overlapping planes would make the expected picture depend on write order
        locations = [address for address, _ in picture.locations()]
        if len(set(locations)) != len(locations):
            raise ModelError("picture %d writes a location twice" % result.number)
        if self.previous is not None and not self.previous_area.isdisjoint(locations):
            raise ModelError("picture %d overwrites its reference" % result.number)
        self.previous_area = set(locations)

        for address, data in picture.locations():
            error = address in self.write_poison
            result.write_error |= error
            result.writes.append((address, data))
            self.memory[address] = False if error else data
        self.previous = result
        self.buffer = 1 - self.buffer
