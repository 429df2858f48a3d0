"""Self-checks of the reference model."""

import os
import sys
import traceback

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gtc_model as gtc  # noqa: E402

H = 24
ROWS = H // 8


def flat(value, height=H):
    return np.full((height, 512), value, dtype=np.int64)


def noise(seed, height=H):
    return np.random.default_rng(seed).integers(0, 256, (height, 512), dtype=np.uint8)


def stripes(low, high, height=H):
    frame = flat(low, height)
    frame[:, 0::2] = high
    return frame


# Shift order

def test_shift_order():
    order = gtc.shifts(2, 2)
    assert len(order) == 25
    assert order[0] == (-2, -2) and order[1] == (-1, -2) and order[5] == (-2, -1)
    assert order[12] == (0, 0) and order[24] == (2, 2)
    assert len(gtc.shifts(2, 1)) == 15 and len(gtc.shifts(3, 1)) == 21
    assert gtc.shifts(3, 1)[0] == (-3, -1) and gtc.shifts(3, 1)[7] == (-3, 0)


# Correlation

def test_correlation_clamps_at_frame_corners():
    template = np.arange(H * 512, dtype=np.int64).reshape(H, 512) % 251
    image = flat(0)
    image[0, 0] = 1
    image[H - 1, 511] = 1
    SI, SII, X, r = gtc.correlate(image, template)
    for s, (dx, dy) in enumerate(gtc.shifts()):
        assert X[0, 0, s] == template[max(dy, 0), max(dx, 0)]
        assert X[ROWS - 1, 63, s] == template[min(H - 1 + dy, H - 1), min(511 + dx, 511)]
    assert SI[0, 0] == 1 and SII[0, 0] == 1 and SI[1, 0] == 0


def test_correlation_sums():
    image = flat(0)
    image[8:16, 8:16] = 3
    template = flat(2)
    SI, SII, X, r = gtc.correlate(image, template)
    assert SI[1, 1] == 192 and SII[1, 1] == 576
    assert (X[1, 1] == 384).all() and (X[0, 0] == 0).all()


def test_template_sum_mod_4_with_clamping():
    template = flat(1)
    template[0, 0] = 2
    r = gtc.correlate(flat(0), template)[3]
    order = gtc.shifts()
    # the (-2, -2) window repeats pixel (0, 0) nine times, SR = 73
    assert r[0, 0, order.index((-2, -2))] == 1
    assert r[0, 0, order.index((-1, -2))] == (64 + 6) % 4
    assert r[0, 0, order.index((0, 0))] == 1
    assert r[0, 0, order.index((1, 0))] == 0
    assert r[0, 1, order.index((-2, -2))] == 0


# Training

def test_training_fields_of_a_striped_tile():
    template = stripes(0, 255)
    words = gtc.train(template)[1]
    mean, exponent, mantissa, flag = gtc.decode_stats([words], 25)
    # Q = 8160^2, k = 2^20 / 8160 = 128.5, e = 7 - 5 = 2, m = 32 - 32 = 0
    assert (mean[0, 1] == 2040).all()
    assert (exponent[0, 1] == 2).all() and (mantissa[0, 1] == 0).all()
    assert not flag[0, 1]


def test_reciprocal_norm():
    assert gtc.reciprocal_norm(8160 * 8160) == (2, 0)
    # k = 2^20 / 4096 = 256, e = 8 - 5 = 3, m = 32 - 32 = 0
    assert gtc.reciprocal_norm(4096 * 4096) == (3, 0)
    # k = 2^20 / 3000 = 349.5, e = 3, floor(k / 8) = 43, m = 11
    assert gtc.reciprocal_norm(3000 * 3000) == (3, 11)
    # k = 2^20 / 16000 = 65.5, e = 1, floor(k / 2) = 32, m = 0
    assert gtc.reciprocal_norm(16000 * 16000) == (1, 0)
    assert gtc.reciprocal_norm(63) == (7, 31)
    assert gtc.reciprocal_norm(0) == (7, 31)


def test_training_flag_threshold():
    # Q = 32 * 32 * (high - low)^2 over the unshifted window
    at_threshold = gtc.decode_stats([gtc.train(stripes(100, 108))[1]], 25)[3]
    below = gtc.decode_stats([gtc.train(stripes(100, 107))[1]], 25)[3]
    constant = gtc.decode_stats([gtc.train(flat(77))[1]], 25)
    assert not at_threshold[0, 1]
    assert below[0, 1]
    assert constant[3][0, 1] and (constant[1][0, 1] == 7).all() and (constant[2][0, 1] == 31).all()


def test_statistics_word_layout():
    fields = [(s + 1, s % 8, s % 32) for s in range(25)]
    words = gtc.pack_tile(fields, 1)
    bits = sum(w << (64 * i) for i, w in enumerate(words))
    assert bits & 0xFFFFF == (1 << 8) | (0 << 5) | 0
    assert (bits >> 20) & 0xFFFFF == (2 << 8) | (1 << 5) | 1
    assert (bits >> 480) & 0xFFFFF == (25 << 8) | (0 << 5) | 24
    assert (words[7] >> 52) & 1 == 1
    assert bits >> 501 == 0
    row = words * 64
    mean, exponent, mantissa, flag = gtc.decode_stats([row], 25)
    assert mean[0, 5, 3] == 4 and exponent[0, 5, 3] == 3 and mantissa[0, 5, 3] == 3
    assert flag.all()


# Normalization and peak

def test_score():
    SI = np.array([[10]])
    X = np.array([[[1000, 0]]])
    r = np.array([[[2, 3]]])
    mean = np.array([[[3, 100]]])
    exponent = np.array([[[2, 7]]])
    mantissa = np.array([[[5, 31]]])
    score = gtc.normalize(SI, X, r, mean, exponent, mantissa)
    assert score[0, 0, 0] == (64000 - 10 * 14) * 37 * 4
    assert score[0, 0, 1] == -(10 * 403) * 63 * 128


def test_peak_ties_pick_lowest_index():
    score = np.zeros((1, 64, 25), dtype=np.int64)
    score[0, 1, [7, 3, 20]] = 5
    SI = np.zeros((1, 64), dtype=np.int64)
    SII = np.full((1, 64), 1 << 20, dtype=np.int64)
    flag = np.zeros((1, 64), dtype=bool)
    index, peak, low = gtc.pick_peak(score, SI, SII, flag, 16)
    assert index[0, 0] == 0 and tuple(peak[0, 0]) == (-2, -2)
    assert index[0, 1] == 3 and tuple(peak[0, 1]) == (1, -2)
    assert not low.any()


def test_low_contrast_threshold_and_flag():
    score = np.zeros((1, 64, 25), dtype=np.int64)
    score[..., 24] = 1
    SI = np.zeros((1, 64), dtype=np.int64)
    SII = np.full((1, 64), 1024, dtype=np.int64)
    SII[0, 1] = 1023
    flag = np.zeros((1, 64), dtype=bool)
    flag[0, 2] = True
    # V = 64 * 1024 = 65536, V div 4096 = 16
    index, peak, low = gtc.pick_peak(score, SI, SII, flag, 16)
    assert not low[0, 0] and tuple(peak[0, 0]) == (2, 2)
    assert low[0, 1] and tuple(peak[0, 1]) == (0, 0)
    assert low[0, 2] and tuple(peak[0, 2]) == (0, 0)
    assert index[0, 1] == 24
    low = gtc.pick_peak(score, SI, SII, flag, 17)[2]
    assert low[0, 0]
    low = gtc.pick_peak(score, SI, SII, flag, 0)[2]
    assert not low[0, 0] and not low[0, 1] and low[0, 2]


# Smoothing

def test_smoothing_rounds_halves_up():
    peak = np.zeros((3, 64, 2), dtype=np.int64)
    peak[1, 5] = (-1, 1)
    peak[1, 6] = (-1, 1)
    S = gtc.smooth(peak)
    # row 1: F = -2 and -6, S = (F + 0 + 1) div 2
    assert tuple(S[1, 4]) == (-1, 1) and tuple(S[1, 5]) == (-3, 3)
    assert tuple(S[1, 3]) == (0, 0) and (S[0] == 0).all()
    # row 2: F = 0, so -0.5 goes to 0 and -1.5 to -1
    assert tuple(S[2, 4]) == (0, 1) and tuple(S[2, 5]) == (-1, 2)


def test_smoothing_first_row_and_edge_columns():
    peak = np.zeros((2, 64, 2), dtype=np.int64)
    peak[0, 0] = (1, -2)
    peak[0, 63] = (2, 0)
    S = gtc.smooth(peak)
    # F(0, 0) = (8 + 16 + 0) / 4, the left neighbour repeats column 0
    assert tuple(S[0, 0]) == (6, -12)
    assert tuple(S[0, 1]) == (2, -4)
    assert tuple(S[0, 63]) == (12, 0) and tuple(S[0, 62]) == (4, 0)
    assert tuple(S[1, 0]) == (3, -6) and tuple(S[1, 1]) == (1, -2)


def test_smoothing_steady_shift():
    peak = np.zeros((4, 64, 2), dtype=np.int64)
    peak[...] = (-2, 2)
    S = gtc.smooth(peak)
    assert (S[..., 0] == -16).all() and (S[..., 1] == 16).all()


# Interpolation

def test_interpolation_weights_across_a_column():
    S = np.zeros((ROWS, 64, 2), dtype=np.int64)
    S[:, 5, 0] = 16
    S[:, 5, 1] = -16
    D = gtc.interpolate(S)
    line = D[10]
    assert list(line[32:40, 0]) == [0, 0, 0, 0, 1, 3, 5, 7]
    assert list(line[40:48, 0]) == [9, 11, 13, 15, 15, 13, 11, 9]
    assert list(line[48:56, 0]) == [7, 5, 3, 1, 0, 0, 0, 0]
    assert list(line[40:48, 1]) == [-9, -11, -13, -15, -15, -13, -11, -9]
    assert (D[:, 56:, :] == 0).all() and (D[:, :32, :] == 0).all()


def test_interpolation_weights_across_tile_rows():
    S = np.zeros((ROWS, 64, 2), dtype=np.int64)
    S[0, :, 1] = 16
    D = gtc.interpolate(S)
    column = D[:, 100, 1]
    assert list(column[0:8]) == [16, 16, 16, 16, 15, 13, 11, 9]
    assert list(column[8:16]) == [7, 5, 3, 1, 0, 0, 0, 0]
    assert (column[16:] == 0).all() and (D[..., 0] == 0).all()


def test_interpolation_clamps_at_edges():
    S = np.zeros((ROWS, 64, 2), dtype=np.int64)
    S[:, 0, 0] = 16
    S[:, 63, 0] = -16
    S[ROWS - 1, :, 1] = 8
    D = gtc.interpolate(S)
    assert list(D[12, 0:8, 0]) == [16, 16, 16, 16, 15, 13, 11, 9]
    assert list(D[12, 504:512, 0]) == [-9, -11, -13, -15, -16, -16, -16, -16]
    assert list(D[H - 8:H, 200, 1]) == [5, 6, 7, 8, 8, 8, 8, 8]


def test_interpolation_rounding():
    S = np.full((ROWS, 64, 2), -1, dtype=np.int64)
    assert (gtc.interpolate(S) == -1).all()
    S = np.zeros((ROWS, 64, 2), dtype=np.int64)
    S[:, 5, 0] = -1
    S[:, 5, 1] = 1
    D = gtc.interpolate(S)
    # weight 9: (-144 + 128) div 256 = -1, weight 1: (-16 + 128) div 256 = 0
    assert D[9, 40, 0] == -1 and D[9, 36, 0] == 0
    # (144 + 128) div 256 = 1, (16 + 128) div 256 = 0
    assert D[9, 40, 1] == 1 and D[9, 36, 1] == 0


def test_interpolation_off_when_warp_disabled():
    S = np.full((ROWS, 64, 2), 12, dtype=np.int64)
    D = gtc.interpolate(S, warp_en=0)
    assert D.shape == (H, 512, 2) and (D == 0).all()


# Warp

def displacement(dx, dy):
    D = np.zeros((H, 512, 2), dtype=np.int64)
    D[..., 0] = dx
    D[..., 1] = dy
    return D


def test_warp_fraction_zero_is_the_template():
    template = noise(3).astype(np.int64)
    assert (gtc.warp(template, displacement(0, 0)) == template).all()
    W = gtc.warp(template, displacement(8, -16))
    assert (W[5, 20] == template[3, 21]) and (W[0, 511] == template[0, 511])


def test_warp_fraction_seven():
    template = flat(0)
    template[:, 101] = 64
    W = gtc.warp(template, displacement(7, 0))
    # (1 * 8 * 0 + 7 * 8 * 64 + 32) div 64 = 56
    assert W[4, 100] == 56
    template[:, 100] = 10
    template[:, 101] = 20
    assert gtc.warp(template, displacement(7, 0))[4, 100] == 19
    assert gtc.warp(template, displacement(-1, 0))[4, 101] == 19
    template = flat(0)
    template[5, 100], template[5, 101], template[6, 100], template[6, 101] = 10, 20, 30, 40
    # (10 + 7 * 20 + 7 * 30 + 49 * 40 + 32) div 64 = 36
    assert gtc.warp(template, displacement(7, 7))[5, 100] == 36


def test_warp_clamps_at_edges():
    template = noise(4).astype(np.int64)
    W = gtc.warp(template, displacement(7, 7))
    assert W[H - 1, 511] == template[H - 1, 511]
    W = gtc.warp(template, displacement(-8, -8))
    assert W[0, 0] == template[0, 0] and W[0, 5] == template[0, 4]
    assert W[H - 1, 0] == template[H - 2, 0]
    W = gtc.warp(template, displacement(-4, 0))
    assert W[3, 0] == template[3, 0]


# Judge and runs

def test_judge_extreme_differences():
    image = flat(0)
    image[0, 0] = 255
    W = flat(0)
    W[0, 1] = 255
    below = flat(255)
    above = flat(255)
    d, mask = gtc.judge(image, W, below, above, 0)
    assert d[0, 0] == 255 and d[0, 1] == -255 and not mask.any()
    d, mask = gtc.judge(image, W, below - 1, above - 1, 0)
    assert mask[0, 0] and mask[0, 1] and mask.sum() == 2


def test_judge_margin_saturates():
    image = flat(0)
    image[0, 0] = 255
    W = flat(0)
    W[0, 1] = 255
    mask = gtc.judge(image, W, flat(250), flat(200), 10)[1]
    assert mask[0, 0] and not mask[0, 1]
    mask = gtc.judge(image, W, flat(250), flat(200), 55)[1]
    assert not mask.any()
    mask = gtc.judge(image, W, flat(0), flat(254), 255)[1]
    assert not mask.any()


def test_judge_bounds_are_inclusive():
    image = flat(100)
    W = flat(100)
    image[2, 10] = 110
    image[2, 11] = 111
    image[2, 12] = 90
    image[2, 13] = 89
    mask = gtc.judge(image, W, flat(10), flat(10), 0)[1]
    assert list(mask[2, 10:14]) == [False, True, False, True]


def test_runs_and_min_run():
    mask = np.zeros((H, 512), dtype=bool)
    mask[3, 0] = True
    mask[3, 10:12] = True
    mask[3, 509:512] = True
    mask[7, :] = True
    assert gtc.find_runs(mask, 1) == [(3, 0, 1), (3, 10, 2), (3, 509, 3), (7, 0, 512)]
    assert gtc.find_runs(mask, 0) == gtc.find_runs(mask, 1)
    assert gtc.find_runs(mask, 2) == [(3, 10, 2), (3, 509, 3), (7, 0, 512)]
    assert gtc.find_runs(mask, 3) == [(3, 509, 3), (7, 0, 512)]
    assert gtc.find_runs(mask, 255) == [(7, 0, 512)]


# Records and packets

def test_records():
    assert gtc.defect_record(3, 509, 3) == (1 << 30) | (3 << 18) | (509 << 9) | 2
    assert gtc.defect_record(4087, 0, 512) == 0x7FDC01FF
    assert gtc.tile_record(2, 63, 1, -1, 5) == (2 << 30) | (2 << 21) | (63 << 15) | (1 << 14) | (63 << 6) | 5
    assert gtc.tile_record(0, 0, 0, -32, 31) == 0x8000081F
    assert gtc.frame_end_record(300, 70000, 1) == (3 << 30) | (1 << 29) | (44 << 16) | 0xFFFF
    assert gtc.frame_end_record(255, 7, 0) == 0xC0FF0007


def test_packets():
    line = np.arange(512) % 256
    beats = gtc.template_packet(line)
    assert len(beats) == 64 and beats[0] == 0x0706050403020100
    assert beats[63] == 0xFFFEFDFCFBFAF9F8
    below = line
    above = 255 - line
    beats = gtc.tolerance_packet(below, above)
    assert len(beats) == 128 and beats[0] == 0xFC03FD02FE01FF00
    assert beats[127] == 0x00FF01FE02FD03FC
    words = list(range(512))
    packets = gtc.stats_packets(words)
    assert len(packets) == 8 and all(len(p) == 64 for p in packets)
    assert packets[0][9] == 9 and packets[3][17] == 8 * (8 * 3 + 2) + 1


# Whole frames

def test_identity_frame():
    template = noise(5)
    stats = gtc.train(template)
    zero = np.zeros((H, 512), dtype=np.uint8)
    result = gtc.process_frame(template, template, zero, zero, stats,
                               dict(gtc.DEFAULTS, height_rows=ROWS), 7)
    assert result.defects == [] and not result.defect_mask.any()
    assert (result.peak == 0).all() and (result.S == 0).all() and (result.D == 0).all()
    assert not result.low.any() and (result.peak_index == 12).all()
    assert len(result.tiles) == ROWS * 64
    assert result.tiles[0] == 0x80000000 and result.tiles[-1] == (2 << 30) | (2 << 21) | (63 << 15)
    assert result.frame_end == 0xC0070000
    assert result.X.shape == (ROWS, 64, 25) and result.W.shape == (H, 512)


def test_shifted_frame_is_warped_away():
    template = noise(6)
    image = gtc.clamped(template.astype(np.int64), 1, -1).astype(np.uint8)
    stats = gtc.train(template)
    zero = np.zeros((H, 512), dtype=np.uint8)
    settings = dict(height_rows=ROWS)
    result = gtc.process_frame(image, template, zero, zero, stats, settings, 0)
    assert (result.peak[..., 0] == 1).all() and (result.peak[..., 1] == -1).all()
    assert (result.S[..., 0] == 8).all() and (result.D[..., 1] == -8).all()
    assert result.defects == []
    image[20, 100] = 255 if image[20, 100] < 128 else 0
    result = gtc.process_frame(image, template, zero, zero, stats, settings, 0)
    assert result.defects == [gtc.defect_record(20, 100, 1)]
    assert result.frame_end == 0xC0000001
    unwarped = gtc.process_frame(image, template, zero, zero, stats,
                                 dict(settings, warp_en=0, tile_en=0), 0)
    assert unwarped.defect_mask.sum() > H * 400 and unwarped.tiles == []


def test_altered_statistics_flag_forces_low_contrast():
    template = noise(8)
    image = gtc.clamped(template.astype(np.int64), -2, 0).astype(np.uint8)
    stats = gtc.train(template)
    stats[1][8 * 10 + 7] |= 1 << 52
    zero = np.zeros((H, 512), dtype=np.uint8)
    result = gtc.process_frame(image, template, zero, zero, stats, dict(height_rows=ROWS), 0)
    assert result.low[1, 10] and tuple(result.peak[1, 10]) == (0, 0)
    assert tuple(result.peak[1, 11]) == (-2, 0)
    assert result.tiles[64 + 10] >> 14 & 1 == 1


def test_frame_height_is_checked():
    template = noise(9)
    zero = np.zeros((H, 512), dtype=np.uint8)
    stats = gtc.train(template)
    try:
        gtc.process_frame(template, template, zero, zero, stats, dict(height_rows=4), 0)
    except ValueError:
        return
    raise AssertionError("a frame of the wrong height was accepted")


# Output queue under back-pressure

def stream_frame(number, lines, per_line=20, tiles=False, height=H):
    """Runs of one pixel at x = 100, 110, ... on the given judged lines."""
    defects = [gtc.defect_record(y, 100 + 10 * k, 1) for y in lines for k in range(per_line)]
    tile_records = []
    if tiles:
        tile_records = [gtc.tile_record(r, c, 0, 0, 0) for r in range(height // 8) for c in range(64)]
    return gtc.StreamFrame(height, defects, tile_records, gtc.frame_end_record(number, len(defects), 0))


def stall(frame, line, until_frame, until_line, offset=60):
    return [gtc.Edge(frame, line, offset, False), gtc.Edge(until_frame, until_line, offset, True)]


def test_queue_passes_everything_without_stalls():
    frames = [stream_frame(0, [1, 5]), stream_frame(1, [2])]
    result = gtc.stream_records(frames, [])
    assert result.records == frames[0].defects + [frames[0].frame_end] + frames[1].defects + [frames[1].frame_end]
    assert result.lost == 0 and result.end_lost == 0 and not result.lost_flag


def test_queue_keeps_seventeen_records_in_a_stall():
    frame = stream_frame(0, [3])
    result = gtc.stream_records([frame], stall(0, 18, 0, 21))
    assert result.records == frame.defects[:17] + [frame.frame_end | gtc.FRAME_END_BIT]
    assert result.lost == 3 and result.lost_defects == 3 and result.end_lost == 0 and result.lost_flag


def test_queue_frame_end_waits_and_leaves_first():
    frames = [stream_frame(0, [20]), stream_frame(1, [0])]
    result = gtc.stream_records(frames, stall(0, 23, 1, 19))
    # Judged line 7 of frame 0 up to line 3 of frame 1: 17 records of line 20
    # enter, 3 are lost, the frame-end record waits, frame 1's line 0 is lost
    assert result.records == frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT,
                                                       frames[1].frame_end | gtc.FRAME_END_BIT]
    assert result.lost == 3 + 20 and result.end_lost == 0


def test_queue_drops_the_older_frame_end_record():
    frames = [stream_frame(0, [2]), stream_frame(1, [2]), stream_frame(2, [2]), stream_frame(3, [2])]
    result = gtc.stream_records(frames, stall(0, 16, 3, 17))
    # Frame 0's defects fill the queue. Frame 1's frame-end record drops frame
    # 0's, and frame 2's drops frame 1's.
    assert result.records == (frames[0].defects[:17] + [frames[2].frame_end | gtc.FRAME_END_BIT]
                              + frames[3].defects + [frames[3].frame_end])
    assert result.end_lost == 2 and result.lost == 3 + 20 + 20 + 2
    assert (result.records[17] >> 16) & 0xFF == 2


def test_queue_frame_end_enters_while_there_is_room():
    frames = [stream_frame(0, [2], per_line=4), stream_frame(1, [2], per_line=4)]
    result = gtc.stream_records(frames, stall(0, 17, 1, 20))
    # Ten records in all, so nothing is lost and the order is the order made
    assert result.records == frames[0].defects + [frames[0].frame_end] + frames[1].defects + [frames[1].frame_end]
    assert result.lost == 0


def test_queue_tile_row_cut_in_a_stall():
    frames = [stream_frame(0, [2], tiles=True), stream_frame(1, [2], tiles=True)]
    result = gtc.stream_records(frames, stall(0, 18, 1, 18))
    # Rows 1 and 2 of frame 0 start with the queue full and are cut. Frame 0's
    # frame-end record waits for row 2, then for room, and leaves ahead of
    # frame 1's row 0.
    tiles = frames[0].tiles[:64] + frames[1].tiles
    assert [record for _, record in result.tiles] == tiles
    assert [segment for segment, _ in result.tiles] == [0] * 64 + [1] * 192
    assert result.records == (frames[0].defects[:17] + [frames[0].frame_end | gtc.FRAME_END_BIT]
                              + frames[1].defects + [frames[1].frame_end])
    assert result.lost_tiles == 128 and result.lost == 3 + 128 and result.end_lost == 0


def test_queue_end_lost_saturates():
    count = 300
    frames = [stream_frame(0, [2])] + [stream_frame(n, []) for n in range(1, count)]
    result = gtc.stream_records(frames, stall(0, 2, count - 1, 8))
    # Frame 0's runs fill the queue and its frame-end record waits. Each of
    # frames 1 to count - 3 drops the one before it, and frame count - 3's
    # own record is the one kept.
    dropped = count - 3
    assert result.records == (frames[0].defects[:17] + [frames[count - 3].frame_end | gtc.FRAME_END_BIT]
                              + [frames[count - 2].frame_end, frames[count - 1].frame_end])
    assert result.end_lost == 255 and result.lost == 3 + dropped
    assert result.frames_made == count


def test_queue_lost_saturates():
    count = 80
    frames = [stream_frame(n, list(range(H)), per_line=40) for n in range(count)]
    result = gtc.stream_records(frames, stall(0, 2, count - 1, 8))
    assert result.lost_defects > gtc.LOST_LIMIT and result.lost == gtc.LOST_LIMIT
    assert result.end_lost == count - 3


def test_queue_refuses_timing_dependent_schedules():
    frames = [stream_frame(0, [2, 3], tiles=True), stream_frame(1, [], tiles=True)]
    refused = [
        # A run ends right at the edge
        [gtc.Edge(0, 18, 100, False), gtc.Edge(0, 21, 60, True)],
        # Tile records of row 0 still entering
        stall(0, 17, 0, 21),
        # Row 1 starts with the queue not yet full
        [gtc.Edge(0, 22, 60, False), gtc.Edge(1, 18, 60, True)],
        # Left low
        [gtc.Edge(0, 20, 60, False)],
    ]
    for edges in refused:
        try:
            gtc.stream_records(frames, edges)
        except gtc.Unpredictable:
            continue
        raise AssertionError(f"schedule {edges} was accepted")


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
