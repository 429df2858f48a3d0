"""Bit-accurate reference model of one Nootka-GTC channel."""

import math
from dataclasses import dataclass

import numpy as np

LINE_PIXELS = 512
TILE = 8
TILE_COLUMNS = LINE_PIXELS // TILE
STATS_WORDS = 8
FIELD_BITS = 20
FLAG_BIT = 500
LOW_CONTRAST_Q = 64 * 64 * 16
WORD_MASK = (1 << 64) - 1

DEFAULTS = dict(warp_en=1, tile_en=1, height_rows=64, contrast=16, margin=0, min_run=1)


@dataclass
class FrameResult:
    defects: list
    tiles: list
    frame_end: int
    SI: np.ndarray
    SII: np.ndarray
    X: np.ndarray
    r: np.ndarray
    score: np.ndarray
    peak_index: np.ndarray
    peak: np.ndarray
    low: np.ndarray
    S: np.ndarray
    D: np.ndarray
    W: np.ndarray
    d: np.ndarray
    defect_mask: np.ndarray

    @property
    def mask(self):
        return self.defect_mask


def shifts(rx=2, ry=2):
    width = 2 * rx + 1
    return [(s % width - rx, s // width - ry) for s in range(width * (2 * ry + 1))]


# Frame helpers

def clamped(template, dx, dy):
    """Template seen at (cx(x+dx), cy(y+dy)) for every frame pixel."""
    height = template.shape[0]
    lines = np.clip(np.arange(height) + dy, 0, height - 1)
    pixels = np.clip(np.arange(LINE_PIXELS) + dx, 0, LINE_PIXELS - 1)
    return template[np.ix_(lines, pixels)]


def tile_sums(values):
    rows = values.shape[0] // TILE
    return values.reshape(rows, TILE, TILE_COLUMNS, TILE).sum(axis=(1, 3))


def as_frame(array):
    frame = np.asarray(array, dtype=np.int64)
    if frame.ndim != 2 or frame.shape[1] != LINE_PIXELS or frame.shape[0] % TILE:
        raise ValueError(f"frame shape {frame.shape} is not (8n, 512)")
    return frame


# Training

def window_sums(template, rx=2, ry=2):
    """SR_s and the sum of R^2 over every tile window, shape (rows, 64, SHIFTS)."""
    template = as_frame(template)
    sums = []
    squares = []
    for dx, dy in shifts(rx, ry):
        window = clamped(template, dx, dy)
        sums.append(tile_sums(window))
        squares.append(tile_sums(window * window))
    return np.stack(sums, axis=-1), np.stack(squares, axis=-1)


def reciprocal_norm(q):
    """Exponent and mantissa of k = 2^20 / sqrt(q), exact in integers."""
    # A flat window has no norm. It gets the largest K, which is harmless
    # because its N_s is zero for every image.
    if q <= 0:
        return 7, 31
    k_floor = math.isqrt((1 << 40) // q)
    exponent = min(max(k_floor.bit_length() - 1 - 5, 0), 7)
    scaled = math.isqrt((1 << (40 - 2 * exponent)) // q)
    mantissa = min(max(scaled - 32, 0), 31)
    return exponent, mantissa


def pack_tile(fields, flag):
    bits = 0
    for s, (mean, exponent, mantissa) in enumerate(fields):
        bits |= ((mean << 8) | (exponent << 5) | mantissa) << (FIELD_BITS * s)
    bits |= int(flag) << FLAG_BIT
    return [(bits >> (64 * i)) & WORD_MASK for i in range(STATS_WORDS)]


def train(template, rx=2, ry=2):
    template = as_frame(template)
    sums, squares = window_sums(template, rx, ry)
    q = 64 * squares - sums * sums
    centre = shifts(rx, ry).index((0, 0))
    rows = []
    for r in range(sums.shape[0]):
        words = []
        for c in range(TILE_COLUMNS):
            fields = []
            for s in range(sums.shape[2]):
                exponent, mantissa = reciprocal_norm(int(q[r, c, s]))
                fields.append((int(sums[r, c, s]) // 4, exponent, mantissa))
            flag = q[r, c, centre] < LOW_CONTRAST_Q
            words.extend(pack_tile(fields, flag))
        rows.append(words)
    return rows


def decode_stats(stats_rows, shift_count):
    """M, e, m per tile and shift, and the training flag per tile."""
    rows = len(stats_rows)
    mean = np.zeros((rows, TILE_COLUMNS, shift_count), dtype=np.int64)
    exponent = np.zeros_like(mean)
    mantissa = np.zeros_like(mean)
    flag = np.zeros((rows, TILE_COLUMNS), dtype=bool)
    for r, words in enumerate(stats_rows):
        if len(words) != STATS_WORDS * TILE_COLUMNS:
            raise ValueError(f"tile row {r} has {len(words)} words, not 512")
        for c in range(TILE_COLUMNS):
            bits = 0
            for i in range(STATS_WORDS):
                bits |= (int(words[STATS_WORDS * c + i]) & WORD_MASK) << (64 * i)
            for s in range(shift_count):
                value = (bits >> (FIELD_BITS * s)) & 0xFFFFF
                mean[r, c, s] = value >> 8
                exponent[r, c, s] = (value >> 5) & 7
                mantissa[r, c, s] = value & 31
            flag[r, c] = (bits >> FLAG_BIT) & 1
    return mean, exponent, mantissa, flag


# Reference stream packets

def stats_packets(tile_row_words):
    if len(tile_row_words) != STATS_WORDS * TILE_COLUMNS:
        raise ValueError("a tile row has 512 statistics words")
    return [[int(tile_row_words[64 * p + b]) for b in range(64)] for p in range(8)]


def template_packet(template_line):
    line = [int(v) for v in template_line]
    return [sum(line[8 * b + k] << (8 * k) for k in range(8)) for b in range(64)]


def tolerance_packet(below_line, above_line):
    below = [int(v) for v in below_line]
    above = [int(v) for v in above_line]
    beats = []
    for b in range(128):
        beat = 0
        for k in range(4):
            pixel = 4 * b + k
            beat |= (below[pixel] << (16 * k)) | (above[pixel] << (16 * k + 8))
        beats.append(beat)
    return beats


# Processing steps

def correlate(image, template, rx=2, ry=2):
    SI = tile_sums(image)
    SII = tile_sums(image * image)
    products = []
    remainders = []
    for dx, dy in shifts(rx, ry):
        window = clamped(template, dx, dy)
        products.append(tile_sums(image * window))
        remainders.append(tile_sums(window) % 4)
    return SI, SII, np.stack(products, axis=-1), np.stack(remainders, axis=-1)


def scores(X, SI, SR, exponent, mantissa):
    N = 64 * X - SI[..., None] * SR
    return N * (32 + mantissa) * (1 << exponent)


def normalize(SI, X, r, mean, exponent, mantissa):
    SR = 4 * mean + r
    return scores(X, SI, SR, exponent, mantissa)


def pick_peak(score, SI, SII, flag, contrast, rx=2, ry=2):
    """Peak index, peak shift (pdx, pdy) and low-contrast flag per tile."""
    index = np.argmax(score, axis=-1)
    V = 64 * SII - SI * SI
    low = (V // 4096 < contrast) | flag
    peak = np.array(shifts(rx, ry), dtype=np.int64)[index]
    peak[low] = 0
    return index, peak, low


def smooth(peak):
    P = 8 * peak
    left = np.concatenate([P[:, :1], P[:, :-1]], axis=1)
    right = np.concatenate([P[:, 1:], P[:, -1:]], axis=1)
    F = (left + 2 * P + right) // 4
    S = np.empty_like(F)
    S[0] = F[0]
    for row in range(1, F.shape[0]):
        S[row] = (F[row] + S[row - 1] + 1) >> 1
    return S


def interpolation_weights(count):
    """Near and far tiles with their weights for positions 0 to 8*count-1."""
    position = np.arange(TILE * count)
    u = position % TILE
    tile = position // TILE
    before = u < 4
    first = np.where(before, np.maximum(tile - 1, 0), tile)
    second = np.where(before, tile, np.minimum(tile + 1, count - 1))
    first_weight = np.where(before, 7 - 2 * u, 23 - 2 * u)
    second_weight = np.where(before, 2 * u + 9, 2 * u - 7)
    return first, first_weight, second, second_weight


def interpolate(S, warp_en=1):
    rows = S.shape[0]
    if not warp_en:
        return np.zeros((TILE * rows, LINE_PIXELS, 2), dtype=np.int64)
    top, top_weight, bottom, bottom_weight = interpolation_weights(rows)
    left, left_weight, right, right_weight = interpolation_weights(TILE_COLUMNS)
    left_weight = left_weight[None, :, None]
    right_weight = right_weight[None, :, None]

    def across(row):
        return (left_weight * S[row[:, None], left[None, :]]
                + right_weight * S[row[:, None], right[None, :]])

    total = (top_weight[:, None, None] * across(top)
             + bottom_weight[:, None, None] * across(bottom))
    return (total + 128) >> 8


def warp(template, D):
    height = template.shape[0]
    y, x = np.mgrid[0:height, 0:LINE_PIXELS]
    Xr = 8 * x + D[..., 0]
    Yr = 8 * y + D[..., 1]
    x0, fx = Xr >> 3, Xr & 7
    y0, fy = Yr >> 3, Yr & 7

    def at(xs, ys):
        return template[np.clip(ys, 0, height - 1), np.clip(xs, 0, LINE_PIXELS - 1)]

    A = at(x0, y0)
    B = at(x0 + 1, y0)
    C = at(x0, y0 + 1)
    E = at(x0 + 1, y0 + 1)
    total = ((8 - fx) * (8 - fy) * A + fx * (8 - fy) * B
             + (8 - fx) * fy * C + fx * fy * E)
    return (total + 32) >> 6


def judge(image, W, below, above, margin):
    d = image - W
    lo = np.minimum(below + margin, 255)
    hi = np.minimum(above + margin, 255)
    return d, (d < -lo) | (d > hi)


def find_runs(defect_mask, min_run):
    """Reported runs as (y, first pixel, length), in order of line and pixel."""
    height = defect_mask.shape[0]
    padded = np.zeros((height, LINE_PIXELS + 2), dtype=np.int8)
    padded[:, 1:-1] = defect_mask
    edges = np.diff(padded, axis=1)
    starts = np.argwhere(edges == 1)
    ends = np.argwhere(edges == -1)
    runs = []
    for (y, first), (_, end) in zip(starts, ends):
        length = int(end - first)
        if length >= min_run:
            runs.append((int(y), int(first), length))
    return runs


# Records

def defect_record(y, first, length):
    return (0b01 << 30) | ((y & 0xFFF) << 18) | ((first & 0x1FF) << 9) | ((length - 1) & 0x1FF)


def tile_record(r, c, low, sx, sy):
    return ((0b10 << 30) | ((r & 0x1FF) << 21) | ((c & 0x3F) << 15)
            | (int(low) << 14) | ((sx & 0x3F) << 6) | (sy & 0x3F))


def frame_end_record(frame_number, runs, lost):
    return ((0b11 << 30) | (int(bool(lost)) << 29) | ((frame_number % 256) << 16)
            | min(runs, 0xFFFF))


# Whole frame

def frame_settings(settings):
    merged = dict(DEFAULTS)
    unknown = set(settings) - set(DEFAULTS)
    if unknown:
        raise ValueError(f"unknown settings {sorted(unknown)}")
    merged.update(settings)
    return merged


def process_frame(image, template, below, above, stats_rows, settings, frame_number,
                  rx=2, ry=2):
    config = frame_settings(settings)
    image = as_frame(image)
    template = as_frame(template)
    below = as_frame(below)
    above = as_frame(above)
    height = TILE * max(config["height_rows"], 2)
    for name, frame in (("image", image), ("template", template),
                        ("below", below), ("above", above)):
        if frame.shape[0] != height:
            raise ValueError(f"{name} has {frame.shape[0]} lines, the frame has {height}")
    rows = height // TILE
    if len(stats_rows) != rows:
        raise ValueError(f"{len(stats_rows)} statistics tile rows for {rows} tile rows")
    shift_count = len(shifts(rx, ry))

    SI, SII, X, r = correlate(image, template, rx, ry)
    mean, exponent, mantissa, flag = decode_stats(stats_rows, shift_count)
    score = normalize(SI, X, r, mean, exponent, mantissa)
    peak_index, peak, low = pick_peak(score, SI, SII, flag, config["contrast"], rx, ry)
    S = smooth(peak)
    D = interpolate(S, config["warp_en"])
    W = warp(template, D)
    d, defect_mask = judge(image, W, below, above, config["margin"])
    runs = find_runs(defect_mask, config["min_run"])

    defects = [defect_record(y, first, length) for y, first, length in runs]
    tiles = []
    if config["tile_en"]:
        tiles = [tile_record(row, c, low[row, c], int(S[row, c, 0]), int(S[row, c, 1]))
                 for row in range(rows) for c in range(TILE_COLUMNS)]
    frame_end = frame_end_record(frame_number, len(defects), 0)

    return FrameResult(defects=defects, tiles=tiles, frame_end=frame_end,
                       SI=SI, SII=SII, X=X, r=r, score=score, peak_index=peak_index,
                       peak=peak, low=low, S=S, D=D, W=W, d=d, defect_mask=defect_mask)


# Output queue under back-pressure

QUEUE_ENTRIES = 16
QUEUE_HOLD = QUEUE_ENTRIES + 1
LOST_LIMIT = 0xFFFF
END_LOST_LIMIT = 0xFF
FRAME_END_BIT = 1 << 29


class Unpredictable(ValueError):
    """A defect_tready schedule whose outcome depends on exact cycle timing."""


@dataclass
class Edge:
    """defect_tready changes offset cycles after image line `line` of `frame` starts."""
    frame: int
    line: int
    offset: int
    ready: bool


@dataclass
class StreamFrame:
    height: int
    defects: list
    tiles: list
    frame_end: int


@dataclass
class StreamResult:
    records: list
    tiles: list
    lost: int
    end_lost: int
    lost_defects: int
    lost_tiles: int
    frames_made: int

    @property
    def lost_flag(self):
        return self.lost > 0


def run_last_pixel(record):
    return ((record >> 9) & 0x1FF) + (record & 0x1FF)


EDGE_BEFORE = 40
EDGE_AFTER = 32
EDGE_EARLIEST = 48


def edge_is_quiet(defects, line, offset):
    """No run of judged line `line` ends close enough to `offset` to meet it."""
    if offset < EDGE_EARLIEST:
        return False
    for record in defects:
        if (record >> 18) & 0xFFF == line:
            if offset - EDGE_BEFORE <= run_last_pixel(record) < offset + EDGE_AFTER:
                return False
    return True


def stream_events(frames, edges):
    """Every event of the output side as (judged line, position, kind, frame, data).

    Judged lines count across frames. A defect record sits at its run's last
    pixel, tile rows start and are cut before any pixel of their line, and a
    frame-end record comes after every pixel of the frame's last judged line.
    A record reaches the queue up to 24 cycles after its last pixel, and the
    previous line's last records and frame-end record up to 12 cycles into the
    next line, hence the margins around an edge.
    """
    events = []
    base = []
    total = 0
    for frame in frames:
        base.append(total)
        total += frame.height

    for f, frame in enumerate(frames):
        rows = frame.height // TILE
        for record in frame.defects:
            y = (record >> 18) & 0xFFF
            events.append((base[f] + y, run_last_pixel(record), "defect", f, record))
        if frame.tiles:
            if len(frame.tiles) != rows * TILE_COLUMNS:
                raise ValueError(f"frame {f} has {len(frame.tiles)} tile records")
            for r in range(rows):
                row = frame.tiles[TILE_COLUMNS * r:TILE_COLUMNS * (r + 1)]
                events.append((base[f] + TILE * r, -1, "row", f, (r, row)))
                # The last row is cut when the next frame's first line is judged
                if r + 1 < rows or f + 1 < len(frames):
                    events.append((base[f] + TILE * r + TILE, -2, "cut", f, r))
        events.append((base[f] + frame.height - 1, LINE_PIXELS + 64, "end", f, frame.frame_end))

    level = True
    for edge in edges:
        if edge.ready == level:
            raise Unpredictable(f"edge {edge} does not change defect_tready")
        level = edge.ready
        if not 0 <= edge.line < frames[edge.frame].height:
            raise Unpredictable(f"edge {edge} is not on an image line of its frame")
        # Below line 16 the edge meets a judged line of the previous frame,
        # or none at all before the first frame's line 16
        line = base[edge.frame] + edge.line - 16
        owner = max((f for f in range(len(frames)) if base[f] <= line), default=None)
        if owner is not None and not edge_is_quiet(frames[owner].defects, line - base[owner], edge.offset):
            raise Unpredictable(f"a defect record is made close to edge {edge}")
        events.append((line, edge.offset, "ready" if edge.ready else "stall", edge.frame, None))
    if not level:
        raise Unpredictable("defect_tready is left low")

    order = {"cut": 0, "row": 1, "ready": 2, "stall": 2, "defect": 3, "end": 4}
    events.sort(key=lambda event: (event[0], event[1], order[event[2]]))
    return events


def stream_records(frames, edges):
    """Records that leave the defect stream for a defect_tready schedule.

    defect_tready is high except between the edges. The schedule must meet
    the rule of the interface specification: every stall starts with the
    queue, the output register and the holding register empty, and no record
    is made near an edge. Where tile and defect records would race for the
    last free entries, the outcome depends on timing and Unpredictable is
    raised.
    """
    ready = True
    held = []
    pending = None
    waiting_row = None
    fast_tiles_line = None
    last_rise_line = None
    frame_lost = [False] * len(frames)
    records = []
    tiles = []
    lost_defects = lost_tiles = dropped = 0

    def leave_end(end):
        value = end["record"] | (FRAME_END_BIT if end["lost"] else 0)
        records.append(value)

    def leave_tiles(row):
        segment = sum(1 for record in records if record >> 30 == 0b11)
        tiles.extend((segment, record) for record in row["records"])

    for line, position, kind, f, data in stream_events(frames, edges):
        if kind == "defect":
            if ready:
                records.append(data)
            elif len(held) < QUEUE_HOLD:
                held.append(("record", data))
            else:
                lost_defects += 1
                frame_lost[f] = True

        elif kind == "row":
            r, row = data
            entry = dict(frame=f, row=r, line=line, records=list(row))
            if ready:
                leave_tiles(entry)
                fast_tiles_line = line
            elif len(held) < QUEUE_HOLD:
                raise Unpredictable(f"tile row {r} of frame {f} starts with the queue not yet full")
            else:
                waiting_row = entry

        elif kind == "cut":
            if waiting_row is not None and waiting_row["frame"] == f and waiting_row["row"] == data:
                lost_tiles += len(waiting_row["records"])
                frame_lost[f] = True
                waiting_row = None
                if pending is not None and pending["frame"] == f:
                    pending["lost"] = True
                    pending["tiles"] = False

        elif kind == "end":
            end = dict(frame=f, record=data, lost=frame_lost[f],
                       tiles=waiting_row is not None and waiting_row["frame"] == f)
            if pending is not None:
                dropped += 1
                end["lost"] = True
                pending = end
            elif ready:
                leave_end(end)
            elif not end["tiles"] and len(held) < QUEUE_HOLD:
                held.append(("end", end))
            else:
                pending = end

        elif kind == "ready":
            for what, value in held:
                if what == "end":
                    leave_end(value)
                else:
                    records.append(value)
            held = []
            if waiting_row is not None and line > waiting_row["line"] + TILE - 3:
                raise Unpredictable(f"tile row {waiting_row['row']} of frame {waiting_row['frame']} "
                                    f"may be cut before it leaves")
            if pending is not None and pending["tiles"]:
                leave_tiles(waiting_row)
                leave_end(pending)
            else:
                if pending is not None:
                    leave_end(pending)
                if waiting_row is not None:
                    leave_tiles(waiting_row)
            if waiting_row is not None:
                fast_tiles_line = line
            pending = None
            waiting_row = None
            ready = True
            last_rise_line = line

        elif kind == "stall":
            if last_rise_line is not None and line < last_rise_line + 2:
                raise Unpredictable(f"stall on judged line {line} starts before the queue has drained")
            if fast_tiles_line is not None and line < fast_tiles_line + 2:
                raise Unpredictable(f"stall on judged line {line} meets tile records still entering")
            ready = False

    lost = lost_defects + lost_tiles + dropped
    return StreamResult(records=records, tiles=tiles, lost=min(lost, LOST_LIMIT),
                        end_lost=min(dropped, END_LOST_LIMIT), lost_defects=lost_defects,
                        lost_tiles=lost_tiles, frames_made=len(frames))
