# ============================================================================
# fex_model.py : bit-exact reference model of the feature extractor
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Constants
# ============================================================================

STRIPES       = 4
STRIPE_WIDTH  = 256
STRIPE_STEP   = 194
FRAME_WIDTH   = STRIPE_STEP * (STRIPES - 1) + STRIPE_WIDTH
BEATS_PER_ROW = STRIPES * STRIPE_WIDTH // 8

KEPT_FIRST    = 31
KEPT_LAST_COL = 224
EDGE_ROWS     = 31

SIZES         = (9, 15, 21, 27)
SCALE         = {9: 809, 15: 291, 21: 149, 27: 90}
RESP_MAX      = 32767

WEIGHT_HALF   = (4, 9, 19, 37, 64, 101, 146, 192, 231, 253)
WEIGHT        = WEIGHT_HALF + WEIGHT_HALF[::-1]

THRESH_RESET  = 0x0200
HEIGHT_RESET  = 0x0100

ROW_CYCLES    = STRIPE_WIDTH
REPORT_ROWS   = 31
TOP_CYCLES    = 32
WINDOW_CYCLES = 128


@dataclass
class Group:
    stripes: list            # four arrays of H x 256 pixels
    height:  int
    thresh:  int


@dataclass
class Keypoint:
    y:      int
    x:      int
    size:   int              # 15 or 21
    lap:    int
    resp:   int


@dataclass
class Descriptor:
    stripe: int
    group:  int
    point:  Keypoint
    values: list = field(default_factory=list)
    out:    list = field(default_factory=list)

    @property
    def header(self):
        return header_word(self)

    @property
    def beats(self):
        return output_beats(self)


# ============================================================================
# Integral image
# ============================================================================

def integral(pixels):
    """Padded integral image, entry [y + 1, x + 1] holds I(y, x) mod 2^16."""
    height, width = pixels.shape
    padded = np.zeros((height + 1, width + 1), dtype=np.int64)
    padded[1:, 1:] = np.cumsum(np.cumsum(pixels.astype(np.int64), axis=0), axis=1)
    return padded % 65536


# ============================================================================
# Box filters and responses
# ============================================================================

def box_field(padded, rows, cols, r0, r1, c0, c1):
    """B(y + r0, y + r1, x + c0, x + c1) for every y in rows and x in cols."""
    def corner(dr, dc):
        return padded[rows[0] + dr + 1:rows[-1] + dr + 2, cols[0] + dc + 1:cols[-1] + dc + 2]

    total = corner(r1, c1) - corner(r0 - 1, c1) - corner(r1, c0 - 1) + corner(r0 - 1, c0 - 1)
    return total % 65536


def filter_sums(padded, rows, cols, size):
    l = size // 3
    h = (size - 1) // 2

    dyy = (box_field(padded, rows, cols, -h, -h + l - 1, -l + 1, l - 1)
           - 2 * box_field(padded, rows, cols, -h + l, h - l, -l + 1, l - 1)
           + box_field(padded, rows, cols, h - l + 1, h, -l + 1, l - 1))

    dxx = (box_field(padded, rows, cols, -l + 1, l - 1, -h, -h + l - 1)
           - 2 * box_field(padded, rows, cols, -l + 1, l - 1, -h + l, h - l)
           + box_field(padded, rows, cols, -l + 1, l - 1, h - l + 1, h))

    dxy = (box_field(padded, rows, cols, -l, -1, -l, -1)
           - box_field(padded, rows, cols, -l, -1, 1, l)
           - box_field(padded, rows, cols, 1, l, -l, -1)
           + box_field(padded, rows, cols, 1, l, 1, l))

    return dxx, dyy, dxy


def response(dxx, dyy, dxy, size):
    scale = SCALE[size]
    sxx = (dxx * scale) >> 12
    syy = (dyy * scale) >> 12
    sxy = (dxy * scale) >> 12
    det = sxx * syy - ((13 * sxy * sxy) >> 4)
    resp = np.clip(det >> 7, 0, RESP_MAX)
    lap = (dxx + dyy < 0).astype(np.int64)
    return resp, lap


def response_fields(padded, height):
    """Responses and Laplacian signs of all sizes at rows 30..H-31, columns 30..225."""
    rows = np.arange(KEPT_FIRST - 1, height - EDGE_ROWS + 1)
    cols = np.arange(KEPT_FIRST - 1, KEPT_LAST_COL + 2)
    fields = {}
    for size in SIZES:
        fields[size] = response(*filter_sums(padded, rows, cols, size), size)
    return fields


# ============================================================================
# Suppression
# ============================================================================

def keypoints(padded, height, thresh):
    """Kept keypoints of one stripe and group, in report order."""
    if height < 2 * EDGE_ROWS + 1:
        return []

    fields = response_fields(padded, height)
    found = []
    for size, below, above in ((15, 9, 21), (21, 15, 27)):
        centre = fields[size][0][1:-1, 1:-1]
        keep = centre > thresh
        for neighbour in (below, size, above):
            resp = fields[neighbour][0]
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if neighbour == size and dy == 0 and dx == 0:
                        continue
                    shifted = resp[1 + dy:resp.shape[0] - 1 + dy, 1 + dx:resp.shape[1] - 1 + dx]
                    keep &= centre > shifted
        lap = fields[size][1][1:-1, 1:-1]
        for row, col in zip(*np.nonzero(keep)):
            found.append(Keypoint(y=int(row) + KEPT_FIRST, x=int(col) + KEPT_FIRST, size=size,
                                  lap=int(lap[row, col]), resp=int(centre[row, col])))

    found.sort(key=lambda point: (point.y, point.x))
    return found


# ============================================================================
# Descriptor
# ============================================================================

GAUSS = np.array([[(gv * gu) >> 8 for gu in WEIGHT] for gv in WEIGHT], dtype=np.int64)
REGION = np.array([[4 * (v // 5) + u // 5 for u in range(20)] for v in range(20)])


def lattice(padded, point):
    step = 2 if point.size == 15 else 3
    offset = 21 if step == 2 else 32
    rows = point.y - offset + step * np.arange(22)
    cols = point.x - offset + step * np.arange(22)
    return padded[np.ix_(rows + 1, cols + 1)]


def haar_values(padded, point):
    lat = lattice(padded, point)

    def quad(j0, j1, i0, i1):
        return (lat[j1:j1 + 20, i1:i1 + 20] - lat[j0:j0 + 20, i1:i1 + 20]
                - lat[j1:j1 + 20, i0:i0 + 20] + lat[j0:j0 + 20, i0:i0 + 20]) % 65536

    left = quad(0, 2, 0, 1)
    right = quad(0, 2, 1, 2)
    top = quad(0, 1, 0, 2)
    bottom = quad(1, 2, 0, 2)
    dx = right - left
    dy = bottom - top

    wx = (dx * GAUSS) >> 6
    wy = (dy * GAUSS) >> 6

    values = [0] * 64
    for q in range(16):
        mask = REGION == q
        values[4 * q] = int(wx[mask].sum())
        values[4 * q + 1] = int(wy[mask].sum())
        values[4 * q + 2] = int(np.abs(wx[mask]).sum())
        values[4 * q + 3] = int(np.abs(wy[mask]).sum())
    return values


# ============================================================================
# Normalizer
# ============================================================================

def normalize(values):
    total = sum(v * v for v in values)
    if total == 0:
        return [0] * 64

    bits = total.bit_length()
    t = -((24 - bits) // 2)
    reduced = total >> (2 * t) if t >= 0 else total << (-2 * t)
    root = math.isqrt(reduced)
    recip = (1 << 24) // root

    out = []
    for v in values:
        scaled = (v * 127 * recip + (1 << (23 + t))) >> (24 + t)
        out.append(max(-127, min(127, scaled)))
    return out


# ============================================================================
# Header and output beats
# ============================================================================

def header_word(desc):
    point = desc.point
    return (point.x
            | point.y << 8
            | desc.stripe << 20
            | (1 if point.size == 21 else 0) << 22
            | point.lap << 23
            | point.resp << 24
            | (desc.group % 256) << 40)


def output_beats(desc):
    beats = [desc.header]
    for b in range(4):
        word = 0
        for i in range(16):
            word |= (desc.out[16 * b + i] & 0xFF) << (8 * i)
        beats.append(word)
    return beats


# ============================================================================
# Block
# ============================================================================

def describe_stripe(pixels, height, thresh, stripe, group):
    padded = integral(pixels)
    found = []
    for point in keypoints(padded, height, thresh):
        desc = Descriptor(stripe=stripe, group=group, point=point)
        desc.values = haar_values(padded, point)
        desc.out = normalize(desc.values)
        found.append(desc)
    return found


def run_groups(groups):
    """Descriptors of a group sequence after reset, one ordered list per stripe."""
    result = [[] for _ in range(STRIPES)]
    for count, group in enumerate(groups):
        for stripe in range(STRIPES):
            pixels = np.asarray(group.stripes[stripe])
            assert pixels.shape == (group.height, STRIPE_WIDTH)
            result[stripe] += describe_stripe(pixels, group.height, group.thresh, stripe, count)
    return result


def cut_stripes(frame):
    """Four overlapping stripes of a group of FRAME_WIDTH columns."""
    return [frame[:, STRIPE_STEP * j:STRIPE_STEP * j + STRIPE_WIDTH] for j in range(STRIPES)]


def pixel_beats(group):
    """Pixel beats of a group in stream order, as (data, last, user)."""
    beats = []
    for row in range(group.height):
        for k in range(BEATS_PER_ROW):
            stripe = k % STRIPES
            word = k // STRIPES
            chunk = np.asarray(group.stripes[stripe])[row, 8 * word:8 * word + 8]
            data = int.from_bytes(bytes(int(p) for p in chunk), "little")
            beats.append((data, k == BEATS_PER_ROW - 1, row == 0 and k == 0))
    return beats


def intake_groups(beats, settings):
    """Groups formed from the beats sent after a reset, one (height, thresh) each.

    Beats ahead of the first with user set belong to a group that the reset
    cut, and are dropped.
    """
    groups = []
    stripes = None
    row = 0
    index = 0
    for data, last, user in beats:
        if user:
            assert not groups or row == groups[-1].height, (len(groups), row)
            height, thresh = settings[len(groups)]
            stripes = [np.zeros((height, STRIPE_WIDTH), dtype=np.int64) for _ in range(STRIPES)]
            groups.append(Group(stripes, height, thresh))
            row = 0
            index = 0
        if stripes is None:
            continue

        word = index // STRIPES
        pixels = list(data.to_bytes(8, "little"))
        stripes[index % STRIPES][row, 8 * word:8 * word + 8] = pixels
        if last:
            row += 1
            index = 0
        else:
            index += 1

    assert len(groups) == len(settings), (len(groups), len(settings))
    assert not groups or row == groups[-1].height, (len(groups), row)
    return groups


# ============================================================================
# Report times
# ============================================================================

def report_cycle(point, first_row=0):
    """Cycle of a keypoint report at one pixel per cycle, from the first pixel of the run."""
    return ROW_CYCLES * (first_row + point.y + REPORT_ROWS) + point.x


def ready_cycle(point, first_row=0):
    reach = 31 if point.size == 21 else 21
    row = ROW_CYCLES * (first_row + point.y + REPORT_ROWS)
    return max(report_cycle(point, first_row), row + 4 * ((point.x + reach) // 4 + 1))


def deadline_cycle(point, first_row=0):
    if point.size == 21:
        return ROW_CYCLES * (first_row + point.y + 32) + 4 * max(0, (point.x - 32) // 4)
    return ROW_CYCLES * (first_row + point.y + 43) + 4 * ((point.x - 21) // 4)


def report_windows(per_stripe, first_rows, start, stop):
    """Reports of all stripes in each window of WINDOW_CYCLES from start to stop."""
    counts = np.zeros((stop - start + WINDOW_CYCLES - 1) // WINDOW_CYCLES, dtype=np.int64)
    for descs in per_stripe:
        for desc in descs:
            cycle = report_cycle(desc.point, first_rows[desc.group])
            if start <= cycle < stop:
                counts[(cycle - start) // WINDOW_CYCLES] += 1
    return counts


def service_forecast(per_stripe, first_rows, lanes):
    """Queue peak and least deadline slack of each stripe at one pixel per cycle.

    Each stripe samples its keypoints in order, 400 / lanes cycles each, from
    the later of readiness and the end of the one before, and may run one
    keypoint ahead of the top. The top takes the finished records one at a
    time, the oldest first, TOP_CYCLES each.
    """
    span = 400 // lanes
    order = [0] * len(per_stripe)
    sample_end = [-(1 << 40)] * len(per_stripe)
    taken = [[] for _ in per_stripe]
    starts = [[] for _ in per_stripe]
    top_free = 0
    while True:
        ready_stripes = []
        for j, descs in enumerate(per_stripe):
            k = order[j]
            if k >= len(descs):
                continue
            point = descs[k].point
            start = max(ready_cycle(point, first_rows[descs[k].group]), sample_end[j])
            if k >= 2:
                start = max(start, taken[j][k - 2])
            ready_stripes.append((start + span, j, start))
        if not ready_stripes:
            break
        done, j, start = min(ready_stripes)
        starts[j].append(start)
        sample_end[j] = done
        top_free = max(top_free, done) + TOP_CYCLES
        taken[j].append(top_free)
        order[j] += 1

    result = []
    for j, descs in enumerate(per_stripe):
        slack = min((deadline_cycle(d.point, first_rows[d.group]) - s for d, s in zip(descs, starts[j])),
                    default=0)
        events = sorted([(report_cycle(d.point, first_rows[d.group]), 1) for d in descs]
                        + [(s, -1) for s in starts[j]], key=lambda event: (event[0], -event[1]))
        depth = peak = 0
        for _, step in events:
            depth += step
            peak = max(peak, depth)
        result.append((peak, slack))
    return result
