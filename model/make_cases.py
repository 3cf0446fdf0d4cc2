#!/usr/bin/env python3
"""Write the testbench case folders tests/cases/*/ from the reference model.

The folders are generated files. Regenerate them with `python3 model/make_cases.py`.
"""

import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from conceal_model import ConcealModel, SPATIAL, TEMPORAL, PICTURE_START, clip3  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


# textures

def smooth_field(rng, width, height, cell, low, high):
    columns = width // cell + 2
    rows = height // cell + 2
    grid = [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]
    area = cell * cell
    field = []
    for y in range(height):
        gy, fy = divmod(y, cell)
        top = grid[gy]
        bottom = grid[gy + 1]
        row = []
        for x in range(width):
            gx, fx = divmod(x, cell)
            value = (top[gx] * (cell - fx) * (cell - fy) + top[gx + 1] * fx * (cell - fy)
                     + bottom[gx] * (cell - fx) * fy + bottom[gx + 1] * fx * fy)
            row.append(value // area)
        field.append(row)
    return field


class Scene:
    """A textured area larger than the picture, sampled with a drift per picture."""

    MARGIN = 64

    def __init__(self, rng, width_mb, height_mb, detail=4, blocking=3):
        self.rng = rng
        self.blocking = blocking
        width = 16 * width_mb + 2 * self.MARGIN
        height = 16 * height_mb + 2 * self.MARGIN
        coarse = smooth_field(rng, width, height, 16, 50, 205)
        fine = smooth_field(rng, width, height, 4, -detail, detail)
        self.luma = [[a + b for a, b in zip(ra, rb)] for ra, rb in zip(coarse, fine)]
        self.cb = smooth_field(rng, width // 2, height // 2, 8, 80, 176)
        self.cr = smooth_field(rng, width // 2, height // 2, 8, 70, 190)

    def frame(self, width_mb, height_mb, drift=(0, 0)):
        rng = self.rng
        ox = self.MARGIN + drift[0]
        oy = self.MARGIN + drift[1]
        offsets = {}

        def offset(key):
            if key not in offsets:
                offsets[key] = rng.randint(-self.blocking, self.blocking)
            return offsets[key]

        luma = [[clip3(0, 255, self.luma[oy + y][ox + x] + offset(("y", x // 4, y // 4)) + rng.randint(0, 1))
                 for x in range(16 * width_mb)] for y in range(16 * height_mb)]
        cb = [[clip3(0, 255, self.cb[oy // 2 + y][ox // 2 + x] + offset(("u", x // 4, y // 4)))
               for x in range(8 * width_mb)] for y in range(8 * height_mb)]
        cr = [[clip3(0, 255, self.cr[oy // 2 + y][ox // 2 + x] + offset(("v", x // 4, y // 4)))
               for x in range(8 * width_mb)] for y in range(8 * height_mb)]
        return luma, cb, cr


# macroblocks and pictures

def inter_mb(vector, qp, coded=None, ref=None, vectors=None):
    return {"lost": 0, "intra": 0, "qp": qp,
            "mv": list(vectors) if vectors else [vector] * 16,
            "ref": list(ref) if ref else [0] * 16,
            "coded": list(coded) if coded else [0] * 16}


def intra_mb(qp, rng):
    return {"lost": 0, "intra": 1, "qp": qp,
            "mv": [(rng.randint(-64, 64), rng.randint(-64, 64)) for _ in range(16)],
            "ref": [rng.randint(0, 3) for _ in range(16)],
            "coded": [rng.randint(0, 1) for _ in range(16)]}


def lost_mb(rng, qp=None):
    return {"lost": 1, "intra": rng.randint(0, 1), "qp": rng.randint(0, 63) if qp is None else qp,
            "mv": [(rng.randint(-8192, 8191), rng.randint(-2048, 2047)) for _ in range(16)],
            "ref": [rng.randint(0, 15) for _ in range(16)],
            "coded": [rng.randint(0, 1) for _ in range(16)]}


def random_inter(rng, qp, vector=None, coded_share=0.3, split_share=0.3, ref_share=0.1):
    if vector is None:
        vector = (rng.randint(-64, 64), rng.randint(-64, 64))
    vectors = []
    for _ in range(16):
        if rng.random() < split_share:
            vectors.append((vector[0] + rng.randint(-8, 8), vector[1] + rng.randint(-8, 8)))
        else:
            vectors.append(vector)
    coded = [int(rng.random() < coded_share) for _ in range(16)]
    ref = [int(rng.random() < ref_share) for _ in range(16)]
    return inter_mb(vector, qp, coded=coded, ref=ref, vectors=vectors)


def filter_qp(rng):
    return rng.randint(20, 45) if rng.random() < 0.8 else rng.randint(0, 51)


class PictureSpec:
    def __init__(self, width, height, frame):
        self.width = width
        self.height = height
        self.frame = frame
        self.mbs = {}
        self.misplaced_start = set()

    def __setitem__(self, position, mb):
        self.mbs[position] = mb


def encode_mb(rng, mb, luma, cb, cr, first, misplaced=False):
    beats = []
    for k in range(24):
        junk = rng.getrandbits(24) << 40
        if k < 16:
            mv_x, mv_y = mb["mv"][k]
            side = ((mv_x & 0x3FFF) | (mv_y & 0xFFF) << 14 | mb["ref"][k] << 26 | mb["coded"][k] << 30)
            if k == 0:
                side |= mb["intra"] << 31 | mb["qp"] << 32 | mb["lost"] << 38
                if first or misplaced:
                    side |= PICTURE_START
            else:
                side |= rng.getrandbits(8) << 31
            pixels = bytes(luma[k])
        else:
            side = rng.getrandbits(39)
            row = bytearray(16)
            row[0::2] = cb[k - 16]
            row[1::2] = cr[k - 16]
            pixels = bytes(row)
        beats.append((side | junk, pixels))
    return beats


def encode_picture(rng, spec):
    luma, cb, cr = spec.frame
    beats = []
    for y in range(spec.height):
        for x in range(spec.width):
            mb = spec.mbs[(x, y)]
            if mb["lost"]:
                mb_luma = [[rng.randint(0, 255) for _ in range(16)] for _ in range(16)]
                mb_cb = [[rng.randint(0, 255) for _ in range(8)] for _ in range(8)]
                mb_cr = [[rng.randint(0, 255) for _ in range(8)] for _ in range(8)]
            else:
                mb_luma = [luma[16 * y + r][16 * x:16 * x + 16] for r in range(16)]
                mb_cb = [cb[8 * y + r][8 * x:8 * x + 8] for r in range(8)]
                mb_cr = [cr[8 * y + r][8 * x:8 * x + 8] for r in range(8)]
            beats += encode_mb(rng, mb, mb_luma, mb_cb, mb_cr, (x, y) == (0, 0),
                               (x, y) in spec.misplaced_start)
    return beats


def junk_beats(rng, count):
    return [((rng.getrandbits(64) & ~PICTURE_START), bytes(rng.getrandbits(8) for _ in range(16)))
            for _ in range(count)]


def picture(rng, scene, width, height, drift, lost=(), qp_lost=None, make=None):
    spec = PictureSpec(width, height, scene.frame(width, height, drift))
    for y in range(height):
        for x in range(width):
            if (x, y) in lost:
                spec[(x, y)] = lost_mb(rng, (qp_lost or {}).get((x, y)))
            elif make is not None:
                spec[(x, y)] = make(x, y)
            else:
                spec[(x, y)] = random_inter(rng, filter_qp(rng))
    return spec


# configuration

def config_writes(group, width, height, stride, buf0_luma, buf0_chroma, buf1_luma, buf1_chroma, default_qp):
    writes = [(0x02, width), (0x03, height), (0x04, stride & 0xFF), (0x05, stride >> 8)]
    for address, value in ((0x08, buf0_luma), (0x0C, buf0_chroma), (0x10, buf1_luma), (0x14, buf1_chroma)):
        writes += [(address + n, (value >> (8 * n)) & 0xFF) for n in range(4)]
    writes.append((0x18, default_qp))
    return [(group, address, data) for address, data in writes]


def planes(stride, offset=0x20000, first=0x10000):
    return dict(stride=stride, buf0_luma=first, buf0_chroma=first + offset,
                buf1_luma=first + 2 * offset, buf1_chroma=first + 3 * offset)


# case output

class Case:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.beats = []
        self.ring = []
        self.reset_beat = 0
        self.read_poison = []
        self.write_poison = []
        self.pictures = None
        self.model = None

    def run(self):
        self.model = ConcealModel(self.read_poison, self.write_poison)
        self.pictures = self.model.run(self.beats, self.ring, self.reset_beat)
        return self.pictures

    def write(self):
        folder = CASES_DIR / self.name
        folder.mkdir(parents=True, exist_ok=True)
        expect = []
        lines = []
        for result in self.pictures:
            lines.append("%016x" % (len(result.writes) | result.concealed << 16 | result.status << 32
                                    | early_left_groups(result) << 36 | read_beats(result) << 40))
            expect += ["%08x%032x" % (address, int.from_bytes(data, "little"))
                       for address, data in result.writes]
        params = [len(self.beats), len(self.ring), len(self.pictures), len(expect),
                  len(self.read_poison), len(self.write_poison), self.reset_beat,
                  self.width, self.height]
        files = {
            "params.hex": ["%08x" % value for value in params],
            "stream.hex": ["%016x%032x" % (side, int.from_bytes(pixels, "little"))
                           for side, pixels in self.beats],
            "ring.hex": ["%02x%02x%02x" % entry for entry in self.ring],
            "pictures.hex": lines,
            "expect.hex": expect,
            "read_poison.hex": ["%08x" % a for a in self.read_poison] or ["00000000"],
            "write_poison.hex": ["%08x" % a for a in self.write_poison] or ["00000000"],
        }
        for name, content in files.items():
            (folder / name).write_text("\n".join(content) + "\n")

    def summary(self):
        entries = [entry for result in self.pictures for entry in result.log]
        classes = Counter(entry["mode"] for entry in entries)
        failed = sum(c["failed"] for entry in entries for c in entry["candidates"])
        copy_failed = sum(entry["copy_failed"] for entry in entries)
        ties = sum(entry["tie"] for entry in entries)
        splits = sum(1 for read in self.model.reads
                     if len(read) == 2 and read[0] >> 12 != read[1] >> 12)
        strengths = Counter()
        chroma = 0
        for result in self.pictures:
            strengths.update(result.strengths)
            chroma += result.split_chroma
        mbs = sum(r.config.width * r.config.height for r in self.pictures)
        status = " ".join("%x" % r.status for r in self.pictures)
        return ("%-12s pictures %d, MBs %d, lost %d, spatial %d, temporal %d, failed candidates %d, "
                "failed copies %d, ties %d, 4 KB splits %d, bS %s, split chroma %d, status %s"
                % (self.name, len(self.pictures), mbs, len(entries), classes[SPATIAL], classes[TEMPORAL],
                   failed, copy_failed, ties, splits,
                   "/".join(str(strengths[n]) for n in range(5)), chroma, status))


def stream(rng, specs):
    beats = []
    for spec in specs:
        beats += encode_picture(rng, spec)
    return beats


def candidate_log(case, picture_number):
    return case.pictures[picture_number].log


# cases

def case_clean():
    rng = random.Random(101)
    scene = Scene(rng, 4, 3)
    case = Case("clean", 4, 3)
    case.ring = config_writes(0, 4, 3, default_qp=26, **planes(1936))
    qps = {(0, 0): 0, (1, 0): 51, (2, 0): 60, (3, 0): 23, (0, 1): 28, (1, 1): 31,
           (2, 1): 35, (3, 1): 38, (0, 2): 41, (1, 2): 44, (2, 2): 26, (3, 2): 33}

    def make(x, y):
        qp = qps[(x, y)]
        if (x, y) in ((1, 1), (3, 2)):
            return intra_mb(qp, rng)
        if (x, y) == (2, 1):
            return inter_mb((-12, 20), qp, ref=[0, 1] * 8)
        return random_inter(rng, qp)

    spec = picture(rng, scene, 4, 3, (0, 0), make=make)
    case.beats = stream(rng, [spec])
    case.run()
    strengths = case.pictures[0].strengths
    assert all(strengths[n] for n in range(5)), strengths
    return case


def case_scattered():
    rng = random.Random(202)
    scene = Scene(rng, 5, 4)
    case = Case("scattered", 5, 4)
    case.ring = config_writes(0, 5, 4, default_qp=30, **planes(1936))
    lost1 = {(2, 0), (3, 0), (0, 1), (4, 1), (2, 2), (1, 3), (4, 3)}
    lost2 = {(2, 0), (0, 1), (4, 3), (1, 1), (3, 2), (0, 3), (3, 3)}
    specs = [
        picture(rng, scene, 5, 4, (0, 0)),
        picture(rng, scene, 5, 4, (3, 1), lost=lost1, qp_lost={(2, 0): 0, (4, 1): 51, (1, 3): 63}),
        picture(rng, scene, 5, 4, (5, 3), lost=lost2, qp_lost={(1, 1): 51, (3, 2): 0}),
    ]

    # row 2 lost beneath vectors that round to zero, so each request fetches one candidate
    # and runs ahead of the winner copies
    def still(x, y):
        if y == 1:
            return random_inter(rng, filter_qp(rng), vector=(rng.randint(-2, 1), rng.randint(-2, 1)),
                                split_share=0.0)
        return random_inter(rng, filter_qp(rng))

    lost4 = {(x, 2) for x in range(5)}
    specs += [picture(rng, scene, 5, 4, (6, 2), make=still),
              picture(rng, scene, 5, 4, (7, 2), lost=lost4, make=still)]
    case.beats = stream(rng, specs)
    case.run()
    entries = case.pictures[4].log
    assert all(e["mode"] == TEMPORAL and len(e["candidates"]) == 1 for e in entries)
    return case


def case_workload():
    rng = random.Random(303)
    width, height = 24, 4
    scene = Scene(rng, width, height, detail=8, blocking=4)
    case = Case("workload", width, height)
    case.ring = config_writes(0, width, height, default_qp=28, **planes(1024))
    used = set()

    def distinct(x, y):
        while True:
            vector = (rng.randint(-160, 160), rng.randint(-160, 160))
            rounded = ((vector[0] + 2) >> 2, (vector[1] + 2) >> 2)
            if rounded not in used:
                used.add(rounded)
                return random_inter(rng, rng.randint(26, 40), vector=vector, split_share=0.0)

    lost = {(x, y) for y in (1, 3) for x in range(width)}
    specs = [picture(rng, scene, width, height, (0, 0), make=distinct)]
    used.clear()
    specs.append(picture(rng, scene, width, height, (2, 1), lost=lost, make=distinct))
    case.beats = stream(rng, specs)
    case.run()
    return case


def case_first_lost():
    rng = random.Random(404)
    scene = Scene(rng, 4, 3)
    case = Case("first_lost", 4, 3)
    case.ring = config_writes(0, 4, 3, default_qp=33, **planes(1936))
    lost = {(0, 0), (3, 0), (3, 1), (0, 2), (1, 2), (2, 2), (3, 2)}
    case.beats = stream(rng, [picture(rng, scene, 4, 3, (0, 0), lost=lost)])
    case.run()
    return case


def edge_specs(rng, scene):
    q = 4
    vectors1 = {(0, 0): (-44 * q, -40 * q), (1, 0): (-30 * q, -40 * q), (1, 1): (6, -5),
                (2, 1): (42 * q, 3 * q), (1, 2): (3 * q, 38 * q)}
    lost1 = {(2, 0), (3, 0), (0, 1), (3, 1), (0, 2), (2, 2), (3, 2)}
    vectors2 = {(1, 0): (-22, 13), (2, 0): (37, -6), (3, 0): (-45, 30), (0, 1): (13, 27),
                (3, 1): (-58, -41), (0, 2): (25, -18), (2, 2): (-30, 10), (3, 2): (9, 50)}
    lost2 = {(0, 0), (1, 1), (2, 1), (3, 1), (1, 2)}

    def maker(vectors):
        def make(x, y):
            vector = vectors.get((x, y), (rng.randint(-40, 40), rng.randint(-40, 40)))
            return random_inter(rng, rng.randint(24, 42), vector=vector, split_share=0.0)
        return make

    return [picture(rng, scene, 4, 3, (0, 0)),
            picture(rng, scene, 4, 3, (1, 2), lost=lost1, make=maker(vectors1)),
            picture(rng, scene, 4, 3, (3, 1), lost=lost2, make=maker(vectors2))]


def best_offsets(case, bases, stride):
    """Offsets within 4 KB that put the most two-beat reads across a 4 KB boundary."""
    offsets = {}
    for name, base in bases.items():
        votes = Counter()
        for read in case.model.reads:
            if len(read) == 2 and base <= read[0] < base + 0x40000:
                votes[-(read[0] - base + 16) % 4096] += 1
        offsets[name] = votes.most_common(1)[0][0] if votes else 0
    return offsets


def unique_beat(case, beats, exclude):
    """A beat of the list read by no other read of the case outside exclude."""
    others = Counter(beat for read in case.model.reads for beat in read)
    for read in exclude:
        for beat in read:
            others[beat] -= 1
    for beat in beats:
        if others[beat] <= 0:
            return beat
    return None


def entry_reads(entry):
    reads = [read for candidate in entry["candidates"] for read in candidate["reads"]]
    return reads + entry.get("copy_reads", [])


def read_beats(result):
    return sum(len(read) for entry in result.log for read in entry_reads(entry))


def early_left_groups(result):
    """Failed winner copies whose right neighbour tries temporal concealment.

    That neighbour fetches its left candidate with the winner's vector before the copy fails,
    and the model never makes those reads.
    """
    attempted = {(entry["x"], entry["y"]) for entry in result.log if entry["candidates"]}
    count = sum(1 for entry in result.log
                if entry["copy_failed"] and (entry["x"] + 1, entry["y"]) in attempted)
    assert count < 16, count
    return count


def poison_candidate(case, picture_number, skip=()):
    for entry in candidate_log(case, picture_number):
        winner = entry["winner"]
        if (entry["x"], entry["y"]) in skip or winner is None or len(entry["candidates"]) < 2:
            continue
        rivals = {b for c in entry["candidates"] if c is not winner for read in c["reads"] for b in read}
        beats = [b for read in winner["reads"] for b in read if b not in rivals]
        beat = unique_beat(case, beats, entry_reads(entry))
        if beat is not None:
            return beat, (entry["x"], entry["y"])
    raise AssertionError("no candidate read to poison")


def poison_copy(case, picture_number, skip=()):
    for entry in candidate_log(case, picture_number):
        if (entry["x"], entry["y"]) in skip or entry["winner"] is None or entry["copy_failed"]:
            continue
        chroma = entry["copy_reads"][16:]
        beat = unique_beat(case, [b for read in chroma for b in read], entry_reads(entry))
        if beat is not None:
            return beat, (entry["x"], entry["y"])
    raise AssertionError("no winner read to poison")


def case_edges():
    rng = random.Random(505)
    scene = Scene(rng, 4, 3)
    case = Case("edges", 4, 3)
    stride = 4080
    bases = {"buf0_luma": 0x00000000, "buf0_chroma": 0x00040000,
             "buf1_luma": 0x00080000, "buf1_chroma": 0x000C0000}
    case.ring = config_writes(0, 4, 3, stride=stride, default_qp=40, **bases)
    case.beats = stream(rng, edge_specs(rng, scene))
    case.run()

    # place the reference rows so that two-beat reads cross 4 KB pages
    offsets = best_offsets(case, bases, stride)
    bases = {name: base + 0x100000 + offsets[name] for name, base in bases.items()}
    case.ring = config_writes(0, 4, 3, stride=stride, default_qp=40, **bases)
    case.run()

    # the zero candidate of (0, 1) fails, leaving two candidates off the left edge at equal cost
    entry = next(e for e in candidate_log(case, 1) if (e["x"], e["y"]) == (0, 1))
    zero = next(c for c in entry["candidates"] if c["rounded"] == (0, 0))
    rivals = {b for c in entry["candidates"] if c is not zero for read in c["reads"] for b in read}
    beat = unique_beat(case, [b for read in zero["reads"] for b in read if b not in rivals],
                       entry_reads(entry))
    case.read_poison.append(beat)
    case.run()
    beat, _ = poison_copy(case, 1, skip={(0, 1)})
    case.read_poison.append(beat)
    case.run()
    beat, _ = poison_candidate(case, 2)
    case.read_poison.append(beat)
    case.run()
    read = {beat for beats in case.model.reads for beat in beats}
    case.write_poison.append(next(a for a, _ in case.pictures[2].writes[37:] if a not in read))
    case.run()

    entries = case.pictures[1].log
    assert entries[2]["tie"] and entries[2]["winner"] is entries[2]["candidates"][0]
    assert any(c["failed"] for e in entries for c in e["candidates"])
    assert any(e["copy_failed"] and e["mode"] == SPATIAL for e in entries)
    return case


def case_chroma_split():
    rng = random.Random(606)
    scene = Scene(rng, 4, 3, detail=2, blocking=5)
    case = Case("chroma_split", 4, 3)
    case.ring = config_writes(0, 4, 3, default_qp=38, **planes(1936))
    vector = (4, 4)

    def make(x, y):
        coded = [0] * 16
        if (x, y) == (1, 1):
            coded[0] = 1
        if (x, y) == (2, 2):
            coded[1] = 1
        if (x, y) == (0, 1):
            coded[3] = 1
        if (x, y) == (3, 0):
            coded[8] = 1
        return inter_mb(vector, rng.randint(36, 42), coded=coded)

    specs = [picture(rng, scene, 4, 3, (0, 0), make=make),
             picture(rng, scene, 4, 3, (1, 1), lost={(1, 1), (3, 1)}, make=make)]
    case.beats = stream(rng, specs)
    case.run()
    assert case.pictures[1].log[0]["winner"]["vector"] == vector
    assert all(result.split_chroma for result in case.pictures)
    return case


def case_full_row():
    rng = random.Random(707)
    case = Case("full_row", 120, 1)
    wide = Scene(rng, 120, 1)
    small = Scene(rng, 4, 3)
    case.ring = (config_writes(0, 120, 1, default_qp=27, **planes(1936))
                 + config_writes(1, 4, 3, default_qp=27, **planes(1936)))
    lost0 = {(0, 0), (17, 0), (18, 0), (64, 0), (118, 0), (119, 0)}
    lost2 = {(x, 2) for x in range(4)} | {(3, y) for y in range(3)}
    specs = [picture(rng, wide, 120, 1, (0, 0), lost=lost0),
             picture(rng, small, 4, 3, (0, 0)),
             picture(rng, small, 4, 3, (2, 2), lost=lost2)]

    # one column, where every macroblock is in column 0 and in the last column
    narrow = Scene(rng, 1, 5)
    case.ring += config_writes(3, 1, 5, default_qp=27, **planes(1936))
    lost4 = {(0, 0), (0, 2), (0, 3)}
    specs += [picture(rng, narrow, 1, 5, (0, 0)),
              picture(rng, narrow, 1, 5, (1, 2), lost=lost4)]
    case.beats = stream(rng, specs)
    case.run()
    assert [e["mode"] for e in case.pictures[4].log] == [TEMPORAL] * 3
    return case


def case_core_reset():
    rng = random.Random(808)
    scene = Scene(rng, 4, 3)
    case = Case("core_reset", 4, 3)
    case.ring = config_writes(0, 4, 3, default_qp=29, **planes(1936))
    specs = [picture(rng, scene, 4, 3, (0, 0)),
             picture(rng, scene, 4, 3, (1, 1), lost={(2, 0), (3, 0), (0, 1)}),
             picture(rng, scene, 4, 3, (2, 1), lost={(1, 0), (2, 1)}),
             picture(rng, scene, 4, 3, (3, 2), lost={(0, 0), (2, 1), (3, 2), (1, 2)})]
    case.beats = stream(rng, specs)

    # beat 10 of the sixth macroblock of picture 1
    case.reset_beat = 12 * 24 + 5 * 24 + 11
    case.run()
    assert [r.number for r in case.pictures] == [0, 2, 3]
    return case


def case_ring_reset():
    rng = random.Random(909)
    scene = Scene(rng, 4, 3)
    case = Case("ring_reset", 4, 3)
    case.ring = (config_writes(0, 4, 3, default_qp=30, **planes(1936))
                 + config_writes(1, 4, 3, default_qp=45, **planes(1936))
                 + config_writes(2, 4, 3, default_qp=60, **planes(2048)))

    # picture 2 loses only macroblocks lost in picture 1, so it reads nothing written with the old stride
    specs = [picture(rng, scene, 4, 3, (0, 0), lost={(0, 0), (2, 1)}),
             picture(rng, scene, 4, 3, (1, 0), lost={(0, 0), (1, 1), (3, 2)}),
             picture(rng, scene, 4, 3, (2, 1), lost={(0, 0), (1, 1), (3, 2)})]
    case.beats = stream(rng, specs)
    case.run()
    assert all(e["mode"] == SPATIAL for e in case.pictures[2].log)
    return case


def case_status():
    rng = random.Random(1010)
    scene = Scene(rng, 4, 3)
    case = Case("status", 4, 3)
    case.ring = config_writes(0, 4, 3, default_qp=31, **planes(1936))
    first = picture(rng, scene, 4, 3, (0, 0), lost={(1, 1), (2, 1)})
    second = picture(rng, scene, 4, 3, (2, 1), lost={(0, 0), (1, 0), (3, 0), (0, 2), (2, 2)})
    second.misplaced_start.add((1, 1))

    # dropped beats before each picture
    case.beats = (junk_beats(rng, 3) + encode_picture(rng, first)
                  + junk_beats(rng, 24) + encode_picture(rng, second))
    case.run()
    beat, first_mb = poison_candidate(case, 1)
    case.read_poison.append(beat)
    case.run()
    beat, _ = poison_copy(case, 1, skip={first_mb})
    case.read_poison.append(beat)
    case.write_poison += [case.pictures[1].writes[5][0], case.pictures[1].writes[200][0]]
    case.run()
    assert case.pictures[1].status == 0xF
    return case


CASES = (case_clean, case_scattered, case_workload, case_first_lost, case_edges,
         case_chroma_split, case_full_row, case_core_reset, case_ring_reset, case_status)


def main():
    for make in CASES:
        case = make()
        case.write()
        print(case.summary())


if __name__ == "__main__":
    main()
