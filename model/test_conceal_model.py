import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import conceal_model as cm  # noqa: E402
import make_cases as mc  # noqa: E402


def side(intra=0, mv=(0, 0), ref=0, coded=0, cls=cm.RECEIVED, qp=30):
    return cm.Side(cls, intra, qp, [mv] * 16, [ref] * 16, [coded] * 16)


# filter equations

def test_luma_normal_filter():
    samples = [100, 100, 100, 100, 110, 110, 110, 110]
    assert cm.filter_luma(samples, 2, 40)
    assert samples == [100, 100, 102, 104, 106, 107, 110, 110]


def test_luma_normal_filter_clips_delta():
    samples = [0, 0, 0, 0, 60, 60, 60, 60]
    assert cm.filter_luma(samples, 1, 51)
    assert samples == [0, 0, 13, 15, 45, 47, 60, 60]


def test_luma_strong_filter():
    samples = [100, 100, 100, 100, 110, 110, 110, 110]
    assert cm.filter_luma(samples, 4, 40)
    assert samples == [100, 101, 103, 104, 106, 108, 109, 110]


def test_luma_intra_edge_too_steep_for_strong():
    samples = [60, 60, 60, 60, 70, 70, 70, 70]
    assert cm.filter_luma(samples, 4, 30)
    assert samples == [60, 60, 60, 63, 68, 70, 70, 70]


def test_luma_off_by_thresholds():
    samples = [0, 0, 0, 100, 110, 110, 110, 110]
    assert not cm.filter_luma(samples, 2, 40)
    samples = [100, 100, 100, 100, 110, 110, 110, 110]
    assert not cm.filter_luma(samples, 0, 40)
    assert not cm.filter_luma(samples, 4, 15)
    assert samples == [100, 100, 100, 100, 110, 110, 110, 110]


def test_chroma_filters():
    samples = [100, 100, 110, 110]
    assert cm.filter_chroma(samples, 1, 40)
    assert samples == [100, 104, 106, 110]
    samples = [100, 100, 110, 110]
    assert cm.filter_chroma(samples, 4, 40)
    assert samples == [100, 103, 108, 110]


def test_threshold_tables():
    assert len(cm.ALPHA) == len(cm.BETA) == len(cm.TC0) == len(cm.CHROMA_QP) == 52
    assert (cm.ALPHA[16], cm.ALPHA[51], cm.BETA[16], cm.BETA[51]) == (4, 255, 2, 18)
    assert cm.TC0[17] == (0, 0, 1) and cm.TC0[51] == (13, 17, 25)
    assert cm.CHROMA_QP[29] == 29 and cm.CHROMA_QP[30] == 29 and cm.CHROMA_QP[51] == 39


# strength

def test_strength_table():
    inter = side()
    assert cm.boundary_strength(side(intra=1), 3, inter, 0, True) == 4
    assert cm.boundary_strength(inter, 3, side(intra=1), 0, False) == 3
    assert cm.boundary_strength(side(coded=1), 3, inter, 0, True) == 2
    assert cm.boundary_strength(inter, 3, side(ref=1), 0, True) == 1
    assert cm.boundary_strength(inter, 3, side(mv=(4, 0)), 0, False) == 1
    assert cm.boundary_strength(inter, 3, side(mv=(0, -4)), 0, False) == 1
    assert cm.boundary_strength(inter, 3, side(mv=(3, -3)), 0, False) == 0


# rounding and spatial weights

def test_vector_rounding():
    values = {2: 1, 1: 0, 5: 1, 6: 2, -1: 0, -2: 0, -3: -1, -6: -1, -7: -2}
    for vector, rounded in values.items():
        assert cm.round_vector(vector) == rounded


def test_spatial_weights():
    assert cm.spatial_weight(1, 1) == 32
    assert cm.spatial_weight(16, 1) == 60
    assert cm.spatial_weight(1, 16) == 4
    block = cm.spatial_block(16, [200] * 16, [100] * 16)
    assert block[0][0] == 150
    assert block[0][15] == (200 * 60 + 100 * 4 + 32) >> 6
    assert cm.spatial_block(8, [7] * 8, None)[5][3] == 7
    assert cm.spatial_block(8, None, list(range(8)))[5][3] == 5
    assert cm.spatial_block(8, None, None)[7][7] == 128


# clamping and read coverage

def small_reference(poison=()):
    config = cm.Config.from_registers({**dict.fromkeys(cm.STAGING_ADDRESSES, 0), 0x02: 2, 0x03: 1,
                                       0x04: 0x40, 0x05: 0, 0x0C: 0x00, 0x0D: 0x10, 0x18: 26})
    memory = {}
    for row in range(16):
        for beat in range(2):
            memory[row * 64 + 16 * beat] = bytes((row * 32 + 16 * beat + n) & 0xFF for n in range(16))
    for row in range(8):
        for beat in range(2):
            memory[0x1000 + row * 64 + 16 * beat] = bytes(range(16 * beat, 16 * beat + 16))
    reads = []
    return cm.Reference(memory, config, 0, set(poison), reads), reads


def test_reference_clamping():
    reference, _ = small_reference()
    assert reference.luma(-5, -3) == 0
    assert reference.luma(40, 3) == 3 * 32 + 31
    assert reference.luma(7, 99) == (15 * 32 + 7) & 0xFF
    assert reference.chroma(-2, 0, 1) == 1
    assert reference.chroma(20, 0, 0) == 30


def test_read_coverage():
    reference, reads = small_reference()
    reference.luma_row(-20, -4)
    reference.luma_row(5, 2)
    reference.luma_row(40, 20)
    reference.luma_column(17, 3)
    reference.chroma_row(3, 1)
    reference.chroma_row(-9, 9)
    assert reads == [(0,), (128, 144), (15 * 64 + 16,), (3 * 64 + 16,),
                     (0x1000 + 64, 0x1000 + 80), (0x1000 + 7 * 64,)]


def test_poisoned_read_fails():
    reference, _ = small_reference(poison={144})
    assert reference.luma_row(5, 2)
    assert not reference.luma_row(0, 2)


# candidate order, dedupe and ties

def neighbours_picture(left, top, right):
    picture = cm.Picture.__new__(cm.Picture)
    picture.width = 3
    picture.side = [[side(), top, right], [left, None, None]]
    return picture


def test_candidate_order_and_dedupe():
    picture = neighbours_picture(side(mv=(9, -4)), side(mv=(40, 8)), side(mv=(-12, 3)))
    picture.side[1][0].mv[3] = (8, -5)
    picture.side[0][1].mv[12] = (41, 6)
    assert picture.candidates(1, 1) == [((8, -5), (2, -1)), ((41, 6), (10, 2)),
                                        ((-12, 3), (-3, 1)), ((0, 0), (0, 0))]
    picture = neighbours_picture(side(mv=(1, -2)), side(mv=(9, -6)), side(mv=(8, -3)))
    assert picture.candidates(1, 1) == [((1, -2), (0, 0)), ((9, -6), (2, -1))]


def test_candidate_offers():
    picture = neighbours_picture(side(intra=1, mv=(8, 8)), side(cls=cm.SPATIAL, mv=(8, 8)),
                                 side(cls=cm.TEMPORAL, mv=(-8, 0)))
    assert picture.candidates(1, 1) == [((-8, 0), (-2, 0)), ((0, 0), (0, 0))]


def flat_case(lost_second):
    rng = random.Random(1)
    frame = ([[128] * 48 for _ in range(32)], [[128] * 24 for _ in range(16)],
             [[128] * 24 for _ in range(16)])
    vectors = {(0, 1): (-17, 9), (1, 0): (30, -22), (2, 0): (-5, 44)}
    specs = []
    for lost in ((), lost_second):
        spec = mc.PictureSpec(3, 2, frame)
        for y in range(2):
            for x in range(3):
                if (x, y) in lost:
                    spec[(x, y)] = mc.lost_mb(rng)
                else:
                    spec[(x, y)] = mc.inter_mb(vectors.get((x, y), (0, 0)), 30)
        specs.append(spec)
    ring = mc.config_writes(0, 3, 2, default_qp=26, **mc.planes(64, offset=0x1000))
    return cm.ConcealModel().run(mc.stream(rng, specs), ring)


def test_tie_takes_earliest_candidate():
    pictures = flat_case({(1, 1)})
    entry = pictures[1].log[0]
    assert [c["cost"] for c in entry["candidates"]] == [0, 0, 0, 0]
    assert entry["tie"] and entry["winner"]["vector"] == (-17, 9)
    assert pictures[1].concealed == 1 and pictures[1].status == 1


def test_buffer_alternation():
    pictures = flat_case(set())
    assert pictures[0].status == 0 and pictures[0].buffer == 0 and pictures[1].buffer == 1


# read beats that the testbench expects

def test_read_beats_of_one_concealment():
    pictures = flat_case({(1, 1)})

    # three candidate rows of two beats and the aligned zero row, 16 column beats each,
    # then 24 copy rows of two beats
    assert mc.read_beats(pictures[1]) == 3 * 18 + 17 + 24 * 2
    assert mc.early_left_groups(pictures[1]) == 0


def test_early_left_candidate_after_failed_copy():
    result = mc.case_edges().pictures[1]
    failed = next(entry for entry in result.log if entry["copy_failed"])
    right = next(entry for entry in result.log
                 if (entry["x"], entry["y"]) == (failed["x"] + 1, failed["y"]))
    assert right["candidates"]
    assert mc.early_left_groups(result) == 1
