# ===========================================================================
# icp_model.py : bit-exact reference model of Galangal-ICP
# ===========================================================================

import math

LANES = 2
WINDOW_POINTS = 1024
MODEL_BEATS = 1024
GRID_COLUMNS = 64
GRID_ROWS = 32
HISTOGRAM_BINS = 64
SOLVER_Q = 24
INCREMENT_SHIFTS = (26, 26, 22, 22)

POINT_LATENCY = {1: 17, 2: 16}
POINT_LATENCY_BOUND = 18
POSE_LATENCY_BOUND = 180


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def bitlen(value):
    return value.bit_length()


def shift_left_or_right(value, shift):
    if shift >= 0:
        return sat32(value << shift)
    return value >> -shift


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

SIN_TABLE = [math.floor(16384 * math.sin(2 * math.pi * k / 1024) + 0.5)
             for k in range(1024)]
COS_TABLE = [SIN_TABLE[(k + 256) % 1024] for k in range(1024)]
CORDIC_ANGLES = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)
                 for i in range(12)]


# ---------------------------------------------------------------------------
# Registers and configuration
# ---------------------------------------------------------------------------

REGISTER_NAMES = {
    0x00: "ID", 0x01: "CONTROL", 0x02: "KEEP", 0x03: "TRIM_INIT",
    0x04: "DIR_TOL", 0x05: "MIN_MAG", 0x06: "GRID_X0", 0x07: "GRID_Y0",
    0x08: "CONV_AB", 0x09: "CONV_T",
    0x0A: "INIT_A_LO", 0x0B: "INIT_A_HI", 0x0C: "INIT_B_LO",
    0x0D: "INIT_B_HI", 0x0E: "INIT_TX_LO", 0x0F: "INIT_TX_HI",
    0x10: "INIT_TY_LO", 0x11: "INIT_TY_HI",
    0x20: "STATUS", 0x21: "WINDOWS", 0x22: "INLIERS", 0x23: "RESIDUAL",
    0x24: "PASSES", 0x25: "RESULT_A_LO", 0x26: "RESULT_A_HI",
    0x27: "RESULT_B_LO", 0x28: "RESULT_B_HI", 0x29: "RESULT_TX_LO",
    0x2A: "RESULT_TX_HI", 0x2B: "RESULT_TY_LO", 0x2C: "RESULT_TY_HI",
    0x2D: "PASS_CYCLES", 0x2E: "POINT_LATENCY", 0x2F: "POSE_LATENCY",
}

BLOCK_ID = 0x1C90
WRITABLE = range(0x01, 0x12)

RESET_VALUES = {
    0x01: 0x0628, 0x02: 0x00E6, 0x03: 0x0800, 0x04: 0x0040, 0x05: 0x0000,
    0x06: 0x0000, 0x07: 0x0000, 0x08: 0x0010, 0x09: 0x0004,
    0x0A: 0x0000, 0x0B: 0x4000, 0x0C: 0x0000, 0x0D: 0x0000,
    0x0E: 0x0000, 0x0F: 0x0000, 0x10: 0x0000, 0x11: 0x0000,
}

# Bits that a read of each writable register is compared on.
FIELD_MASKS = {
    0x01: 0x0F7F, 0x02: 0x00FF, 0x03: 0xFFFF, 0x04: 0x03FF, 0x05: 0xFFFF,
    0x06: 0xFFFF, 0x07: 0xFFFF, 0x08: 0xFFFF, 0x09: 0xFFFF,
    0x0A: 0xFFFF, 0x0B: 0xFFFF, 0x0C: 0xFFFF, 0x0D: 0xFFFF,
    0x0E: 0xFFFF, 0x0F: 0xFFFF, 0x10: 0xFFFF, 0x11: 0xFFFF,
}


def pose_registers(a, b, tx, ty):
    """Register values of an initial pose given in its fixed-point words."""
    values = {}
    for address, word in ((0x0A, a), (0x0C, b), (0x0E, tx), (0x10, ty)):
        values[address] = word & 0xFFFF
        values[address + 1] = (word >> 16) & 0xFFFF
    return values


class Configuration:
    """The configuration that a window latches, decoded from its registers."""

    def __init__(self, registers=None):
        values = dict(RESET_VALUES)
        values.update(registers or {})
        self.registers = values

        control = values[0x01]
        self.max_iter = (control & 0xF) or 1
        self.cell_shift = min((control >> 4) & 0x7, 5)
        self.hist_shift = min((control >> 8) & 0xF, 11)
        self.keep = values[0x02] & 0xFF
        self.trim_init = values[0x03]
        self.dir_tol = values[0x04] & 0x3FF
        self.min_mag = values[0x05]
        self.grid_x0 = signed(values[0x06], 16)
        self.grid_y0 = signed(values[0x07], 16)
        self.conv_ab = values[0x08]
        self.conv_t = values[0x09]
        self.init_a = signed(values[0x0A] | values[0x0B] << 16, 32)
        self.init_b = signed(values[0x0C] | values[0x0D] << 16, 32)
        self.init_tx = signed(values[0x0E] | values[0x0F] << 16, 32)
        self.init_ty = signed(values[0x10] | values[0x11] << 16, 32)


# ---------------------------------------------------------------------------
# Words on the streams
# ---------------------------------------------------------------------------

def point_word(x, y, angle, magnitude):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (angle & 0xFFFF) << 32 \
        | (magnitude & 0xFFFF) << 48


def point_fields(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF,
            (word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF)


def cell_word(offset, normal_angle, valid):
    if not valid:
        return 0
    return (offset & 0xFFFF) | (normal_angle & 0x3FF) << 16 | 1 << 31


def cell_fields(word):
    return signed(word, 16), (word >> 16) & 0x3FF, (word >> 31) & 1


def model_beats(cells):
    return [cells[2 * k] | cells[2 * k + 1] << 32 for k in range(MODEL_BEATS)]


def load_model(beats):
    """Grid cells after one load, and whether the load set model valid."""
    cells = [0] * (2 * MODEL_BEATS)
    for k, beat in enumerate(beats[:MODEL_BEATS]):
        cells[2 * k] = beat & 0xFFFFFFFF
        cells[2 * k + 1] = beat >> 32
    return cells, len(beats) == MODEL_BEATS


# ---------------------------------------------------------------------------
# Pose terms
# ---------------------------------------------------------------------------

def rotation_angle(a, b):
    x = a >> 2
    y = b >> 2
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i in range(12):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
    return ((angle + 32) % 65536) >> 6


def reference_offset(a, b, pcx, pcy):
    mx = (a * pcx - b * pcy) >> 18
    my = (b * pcx + a * pcy) >> 18
    return mx, my


def derived_terms(pose):
    a, b, tx, ty = pose
    return a >> 8, b >> 8, tx >> 8, ty >> 8, rotation_angle(a, b)


# ---------------------------------------------------------------------------
# Pass over the points
# ---------------------------------------------------------------------------

class PassSums:
    def __init__(self):
        self.s = {(i, j): 0 for i in range(4) for j in range(i, 4)}
        self.r = [0, 0, 0, 0]
        self.inliers = 0
        self.residual = 0
        self.candidates = 0
        self.histogram = [0] * HISTOGRAM_BINS
        self.lane_residual = [0] * LANES


def run_pass(points, cells, config, terms, reference, threshold):
    a24, b24, tqx, tqy, phi = terms
    pcx, pcy = reference
    cell_bits = 8 + config.cell_shift
    half_cell = 1 << (cell_bits - 1)
    sums = PassSums()

    for index, word in enumerate(points):
        x, y, angle, magnitude = point_fields(word)
        px = x - pcx
        py = y - pcy

        # transform and quantize
        qx = ((a24 * px - b24 * py) >> 18) + tqx
        qy = ((b24 * px + a24 * py) >> 18) + tqy
        ux = qx - (config.grid_x0 << 8)
        uy = qy - (config.grid_y0 << 8)
        gx = ux >> cell_bits
        gy = uy >> cell_bits
        in_grid = 0 <= gx < GRID_COLUMNS and 0 <= gy < GRID_ROWS
        if not in_grid:
            continue
        dx = ux % (1 << cell_bits) - half_cell
        dy = uy % (1 << cell_bits) - half_cell

        # residual and Jacobian
        offset, theta, valid = cell_fields(cells[GRID_COLUMNS * gy + gx])
        nx = COS_TABLE[theta]
        ny = SIN_TABLE[theta]
        r = (nx * dx + ny * dy - (offset << 14)) >> 14
        jacobian = ((nx * px + ny * py) >> 14, (ny * px - nx * py) >> 14, nx, ny)
        direction = signed((angle >> 6) + phi - theta, 10)

        # tests
        if magnitude < config.min_mag or not valid or abs(direction) > config.dir_tol:
            continue
        sums.candidates += 1
        sums.histogram[min(HISTOGRAM_BINS - 1, abs(r) >> config.hist_shift)] += 1
        if abs(r) >= threshold:
            continue

        # accumulate
        for i in range(4):
            for j in range(i, 4):
                sums.s[(i, j)] += jacobian[i] * jacobian[j]
            sums.r[i] += jacobian[i] * r
        sums.inliers += 1
        sums.residual += abs(r)
        sums.lane_residual[index % LANES] += abs(r)
    return sums


def next_threshold(sums, config, threshold):
    if sums.candidates == 0:
        return threshold
    target = max(1, (sums.candidates * config.keep) >> 8)
    total = 0
    for k, count in enumerate(sums.histogram):
        total += count
        if total >= target:
            return (k + 1) << config.hist_shift
    raise AssertionError("histogram holds fewer entries than candidates")


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

def solve(s_sums, r_sums):
    """Increments (da, db, dt'x, dt'y), or None for a singular system."""
    q = SOLVER_Q

    # scaling
    h = [max(0, -((30 - bitlen(s_sums[(i, i)])) // 2)) for i in range(4)]
    a_matrix = [[s_sums[(min(i, j), max(i, j))] >> (h[i] + h[j]) for j in range(4)]
                for i in range(4)]
    c_scaled = [(-r_sums[i]) >> h[i] for i in range(4)]
    g = max(0, max(bitlen(abs(value)) for value in c_scaled) - 30)
    c = [value >> g for value in c_scaled]

    # decomposition
    e = [[0] * 4 for _ in range(4)]
    lower = [[0] * 4 for _ in range(4)]
    shift = [0] * 4
    reciprocal = [0] * 4
    for j in range(4):
        for i in range(j, 4):
            e[i][j] = sat32(a_matrix[i][j]
                            - sum((lower[j][k] * e[i][k]) >> q for k in range(j)))
        pivot = e[j][j]
        if pivot <= (a_matrix[j][j] >> 12):
            return None
        shift[j] = 31 - bitlen(pivot)
        reciprocal[j] = (1 << 61) // (pivot << shift[j])
        for i in range(j + 1, 4):
            lower[i][j] = sat32((e[i][j] * reciprocal[j]) >> (37 - shift[j]))

    # forward substitution and diagonal
    z = [0] * 4
    for i in range(4):
        z[i] = sat32(c[i] - sum((lower[i][k] * z[k]) >> q for k in range(i)))
    w = [sat32((z[i] * reciprocal[i]) >> (45 - shift[i])) for i in range(4)]

    # back substitution
    x = [0] * 4
    for i in range(3, -1, -1):
        x[i] = sat32(w[i] - sum((lower[k][i] * x[k]) >> q for k in range(i + 1, 4)))

    # increments
    return [shift_left_or_right(x[i], INCREMENT_SHIFTS[i] - 16 + g - h[i])
            for i in range(4)]


def increments_in_double(s_sums, r_sums):
    """The same system solved in double precision, in pose units."""
    matrix = [[float(s_sums[(min(i, j), max(i, j))]) for j in range(4)] for i in range(4)]
    vector = [-float(value) for value in r_sums]
    for column in range(4):
        pivot_row = max(range(column, 4), key=lambda row: abs(matrix[row][column]))
        matrix[column], matrix[pivot_row] = matrix[pivot_row], matrix[column]
        vector[column], vector[pivot_row] = vector[pivot_row], vector[column]
        for row in range(column + 1, 4):
            factor = matrix[row][column] / matrix[column][column]
            for k in range(column, 4):
                matrix[row][k] -= factor * matrix[column][k]
            vector[row] -= factor * vector[column]
    solution = [0.0] * 4
    for row in range(3, -1, -1):
        rest = sum(matrix[row][k] * solution[k] for k in range(row + 1, 4))
        solution[row] = (vector[row] - rest) / matrix[row][row]
    return [solution[i] * 2.0 ** INCREMENT_SHIFTS[i] for i in range(4)]


# ---------------------------------------------------------------------------
# Window
# ---------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.pose = (0, 0, 0, 0)
        self.inliers = 0
        self.residual_sum = 0
        self.passes = 0
        self.singular = False
        self.converged = False
        self.overflow = False
        self.lane_residual = [0] * LANES
        self.trace = []

    def word(self):
        value = 0
        for k, term in enumerate(self.pose):
            value |= (term & 0xFFFFFFFF) << (32 * k)
        value |= (self.inliers & 0x7FF) << 128
        value |= int(self.singular) << 139
        value |= int(self.converged) << 140
        value |= int(self.overflow) << 141
        value |= (self.passes & 0xF) << 142
        value |= (self.residual_sum & 0x3FFF) << 146
        return value


def reference_point(points):
    xs = [word & 0xFFFF for word in points]
    ys = [(word >> 16) & 0xFFFF for word in points]
    return (min(xs) + max(xs)) >> 1, (min(ys) + max(ys)) >> 1


def run_window(window, cells, config, reference=None):
    """Result of one window: every point word up to and including tlast.

    A reference point other than the window's own shows what a wrong
    bounding box would give.
    """
    points = window[:WINDOW_POINTS]
    result = Result()
    result.overflow = len(window) > WINDOW_POINTS
    pcx, pcy = reference or reference_point(points)

    # start conversion
    a, b = config.init_a, config.init_b
    mx, my = reference_offset(a, b, pcx, pcy)
    pose = [a, b, sat32(config.init_tx + mx), sat32(config.init_ty + my)]
    threshold = config.trim_init

    # passes
    for number in range(1, config.max_iter + 1):
        sums = run_pass(points, cells, config, derived_terms(pose), (pcx, pcy), threshold)
        result.passes = number
        result.inliers = sums.inliers
        result.residual_sum = min(16383, sums.residual >> 6)
        result.lane_residual = sums.lane_residual
        s_total = dict(sums.s)
        increments = solve(s_total, sums.r)
        result.trace.append((threshold, sums.candidates, sums.inliers, increments))
        if increments is None:
            result.singular = True
            result.converged = False
            break
        pose = [sat32(term + delta) for term, delta in zip(pose, increments)]
        threshold = next_threshold(sums, config, threshold)
        ab_bound = config.conv_ab << 8
        t_bound = config.conv_t << 8
        result.converged = (abs(increments[0]) < ab_bound and abs(increments[1]) < ab_bound
                            and abs(increments[2]) < t_bound and abs(increments[3]) < t_bound)
        if result.converged:
            break

    # end conversion
    a, b = pose[0], pose[1]
    mx, my = reference_offset(a, b, pcx, pcy)
    result.pose = (a, b, sat32(pose[2] - mx), sat32(pose[3] - my))
    return result


# ---------------------------------------------------------------------------
# Cycle figures
# ---------------------------------------------------------------------------

def pass_reads(point_count, lanes=LANES):
    stored = min(point_count, WINDOW_POINTS)
    return -(-stored // lanes)


def pass_cycles_bound(point_count, lanes=LANES):
    return pass_reads(point_count, lanes) + POSE_LATENCY_BOUND
