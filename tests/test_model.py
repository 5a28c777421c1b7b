#!/usr/bin/env python3
# ===========================================================================
# test_model.py : reference model against double precision
# ===========================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)
import icp_model as icp  # noqa: E402
import gen_cases as cases  # noqa: E402

# A 60 x 60 px part drawn once in grid coordinates; each position moves the
# grid origin over it, so the model frame equals the image frame.
SQUARE_IN_GRID = cases.rounded_rectangle((128.0, 64.0), 60, 60, 10)
SQUARE_CELLS = cases.grid_cells(SQUARE_IN_GRID, 2)
TRUE_POSE = (1.0 + 1e-4, 1e-4, 0.5, -0.3)

# The part at (0, 0) is placed with its corner at the origin, because image
# coordinates are unsigned.
POSITIONS = [(32, 32), (1024, 768), (2048, 1536), (4000, 3000)]

STEP_TOLERANCE_PX = 1.0 / 256
FINAL_TOLERANCE_PX = 0.1


# ---------------------------------------------------------------------------
# Window helpers
# ---------------------------------------------------------------------------

def square_window(centre, rng, edge_only=False):
    contour = cases.rounded_rectangle(centre, 60, 60, 10)
    if edge_only:
        bottom = centre[1] - 30.0
        contour = [cases.Line((centre[0] - 16, bottom), (centre[0] + 16, bottom), (0.0, 1.0))]
    a, b, tx, ty = TRUE_POSE
    norm = a * a + b * b
    words = []
    for _ in range(icp.WINDOW_POINTS):
        point, normal = cases.sample(contour, rng)
        vx, vy = point[0] - tx, point[1] - ty
        image = ((a * vx + b * vy) / norm, (-b * vx + a * vy) / norm)
        gradient = math.atan2(normal[1], normal[0]) - math.atan2(b, a)
        words.append(cases.image_point(image, gradient, 1000))
    config = icp.Configuration({0x06: (centre[0] - 128) & 0xFFFF,
                                0x07: (centre[1] - 64) & 0xFFFF})
    return words, config


def first_pass_sums(words, config):
    reference = icp.reference_point(words)
    mx, my = icp.reference_offset(config.init_a, config.init_b, *reference)
    pose = [config.init_a, config.init_b,
            icp.sat32(config.init_tx + mx), icp.sat32(config.init_ty + my)]
    sums = icp.run_pass(words, SQUARE_CELLS, config, icp.derived_terms(pose), reference,
                        config.trim_init)
    return sums, reference


def largest_radius(words, reference):
    return max(math.hypot((word & 0xFFFF) - reference[0],
                          ((word >> 16) & 0xFFFF) - reference[1]) / 16 for word in words)


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def test_tables():
    assert icp.SIN_TABLE[0] == 0 and icp.SIN_TABLE[256] == 16384
    assert icp.COS_TABLE[0] == 16384 and icp.COS_TABLE[512] == -16384
    assert min(icp.SIN_TABLE) == -16384 and max(icp.SIN_TABLE) == 16384
    assert icp.CORDIC_ANGLES[0] == 8192


def test_rotation_angle():
    for step in range(0, 1024, 7):
        for scale in (0.5, 1.0, 1.9):
            angle = 2 * math.pi * step / 1024
            a = round(scale * math.cos(angle) * 2 ** 30)
            b = round(scale * math.sin(angle) * 2 ** 30)
            error = (icp.rotation_angle(a, b) - step + 512) % 1024 - 512
            assert abs(error) <= 1, (step, scale, error)


def test_result_word():
    result = icp.Result()
    result.pose = (-1, 2 ** 30, -(2 ** 31), 2 ** 31 - 1)
    result.inliers, result.passes, result.residual_sum = 1024, 15, 16383
    result.singular, result.overflow = True, True
    word = result.word()
    assert word & 0xFFFFFFFF == 0xFFFFFFFF
    assert (word >> 64) & 0xFFFFFFFF == 0x80000000
    assert (word >> 128) & 0x7FF == 1024
    assert (word >> 139) & 7 == 0b101
    assert (word >> 142) & 0xF == 15 and word >> 146 == 16383


def test_cycle_bounds():
    assert icp.pass_cycles_bound(1024) == 692
    assert icp.pass_cycles_bound(1100) == 692
    assert icp.pass_cycles_bound(63) == 32 + 180
    assert icp.pass_cycles_bound(1024, lanes=1) == 1204
    assert icp.POINT_LATENCY[icp.LANES] <= icp.POINT_LATENCY_BOUND


def check_step_at(centre):
    words, config = square_window(centre, random.Random(centre[0] + centre[1]))
    sums, reference = first_pass_sums(words, config)
    fixed = icp.solve(sums.s, sums.r)
    assert fixed is not None, "first solve singular"
    double = icp.increments_in_double(sums.s, sums.r)
    radius = largest_radius(words, reference)
    moved = (abs(fixed[0] - double[0]) + abs(fixed[1] - double[1])) / 2 ** 30 * radius \
        + math.hypot(fixed[2] - double[2], fixed[3] - double[3]) / 2 ** 16
    assert moved < STEP_TOLERANCE_PX, f"step differs by {moved:.5f} px"


def check_window_at(centre):
    words, config = square_window(centre, random.Random(centre[0] + centre[1]))
    result = icp.run_window(words, SQUARE_CELLS, config)
    assert not result.singular, "singular flag"
    a, b, tx, ty = (term / 2 ** shift for term, shift in zip(result.pose, (30, 30, 16, 16)))
    ta, tb, ttx, tty = TRUE_POSE
    worst = 0.0
    for word in words:
        x, y = (word & 0xFFFF) / 16, ((word >> 16) & 0xFFFF) / 16
        worst = max(worst, math.hypot(a * x - b * y + tx - (ta * x - tb * y + ttx),
                                      b * x + a * y + ty - (tb * x + ta * y + tty)))
    assert worst < FINAL_TOLERANCE_PX, f"final pose misplaces a point by {worst:.3f} px"


def test_straight_edge_singular():
    words, config = square_window((2048, 1536), random.Random(7), edge_only=True)
    result = icp.run_window(words, SQUARE_CELLS, config)
    assert result.singular and result.passes == 1
    assert result.pose[:2] == (config.init_a, config.init_b)


def test_no_inliers_singular():
    assert icp.solve({(i, j): 0 for i in range(4) for j in range(i, 4)}, [0] * 4) is None


TESTS = [test_tables, test_rotation_angle, test_result_word, test_cycle_bounds]
for position in POSITIONS:
    TESTS.append((f"step_at_{position[0]}_{position[1]}", check_step_at, position))
    TESTS.append((f"window_at_{position[0]}_{position[1]}", check_window_at, position))
TESTS += [test_straight_edge_singular, test_no_inliers_singular]


def main():
    passed = failed = 0
    for test in TESTS:
        name, function, arguments = (test if isinstance(test, tuple)
                                     else (test.__name__, test, None))
        try:
            function(arguments) if arguments is not None else function()
            print(f"PASS {name}")
            passed += 1
        except AssertionError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
