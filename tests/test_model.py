# ============================================================================
# test_model.py    Self-checks of the reference model and its cases
# ============================================================================

import filecmp
import math
import os
import random
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import ebro_model  # noqa: E402


# ============================================================================
# Sine table
# ============================================================================

def test_sine_table_matches_definition():
    for k in range(1024):
        angle = 2.0 * math.pi * k / 1024
        assert ebro_model.COS[k] == ebro_model.round_half_away(2047 * math.cos(angle))
        assert ebro_model.SIN[k] == ebro_model.round_half_away(2047 * math.sin(angle))


def test_sine_table_corners():
    assert (ebro_model.COS[0], ebro_model.SIN[0]) == (2047, 0)
    assert (ebro_model.COS[256], ebro_model.SIN[256]) == (0, 2047)
    assert (ebro_model.COS[512], ebro_model.SIN[512]) == (-2047, 0)
    assert (ebro_model.COS[768], ebro_model.SIN[768]) == (0, -2047)


# ============================================================================
# CORDIC
# ============================================================================

def angle_error(x, y):
    exact = math.atan2(y, x) / (2.0 * math.pi) * 65536.0
    difference = (ebro_model.cordic_angle(x, y) - exact) % 65536.0
    return min(difference, 65536.0 - difference)


# The rounded angle table and the last residual of 14 iterations leave up to
# about 3.7 LSB on large vectors, so the bound is 4 LSB rather than 2.
def test_cordic_against_atan2():
    generator = random.Random(7)
    worst = 0.0
    for _ in range(20000):
        magnitude = generator.randint(1 << 16, (1 << 23) - 1)
        angle = generator.uniform(-math.pi, math.pi)
        x = int(magnitude * math.cos(angle))
        y = int(magnitude * math.sin(angle))
        worst = max(worst, angle_error(x, y))
    assert worst <= 4.0


def test_cordic_axes_and_zero_input():
    assert ebro_model.cordic_angle(1 << 20, 0) in (0, 1, 65535)
    assert abs(ebro_model.cordic_angle(0, 1 << 20) - 16384) <= 2
    assert abs(ebro_model.cordic_angle(-(1 << 20), 0) - 32768) <= 2
    assert ebro_model.cordic_angle(0, 0) == 18181


# ============================================================================
# Interpolator and step
# ============================================================================

def test_farrow_exact_at_zero_fraction():
    generator = random.Random(3)
    for _ in range(2000):
        x = [generator.randint(-2048, 2047) for _ in range(4)]
        assert ebro_model.interpolate_part(x[0], x[1], x[2], x[3], 0) == x[1]


def test_farrow_follows_a_line():
    for mu in range(0, 4096, 64):
        value = ebro_model.interpolate_part(-300, -100, 100, 300, mu)
        assert abs(value - (-100 + 200 * mu / 4096)) <= 1


def test_step_limits():
    assert ebro_model.interpolator_step(0) == (1 << 19) - 1
    assert ebro_model.interpolator_step(1) == (1 << 19) - 1
    assert ebro_model.interpolator_step(0x32015E) == (1 << 39) // 0x32015E


# ============================================================================
# Slicer and labels
# ============================================================================

@pytest.mark.parametrize("order", range(5))
def test_slicer_gives_the_nearest_point(order):
    points = ebro_model.constellation(order)
    limit = ebro_model.ORDER_GRID[order] * (ebro_model.ORDER_LEVELS[order] + 1)
    generator = random.Random(order)
    checked = 0
    while checked < 3000:
        z_i = generator.randint(-limit, limit)
        z_q = generator.randint(-limit, limit)
        distances = sorted(((p[0] - z_i) ** 2 + (p[1] - z_q) ** 2, p) for p in points)
        if distances[0][0] == distances[1][0]:
            continue
        assert ebro_model.slice_symbol(z_i, z_q, order) == distances[0][1]
        checked += 1


@pytest.mark.parametrize("order", range(5))
def test_labels_are_rotation_invariant(order):
    labels = set()
    for d_i, d_q in ebro_model.constellation(order):
        label = ebro_model.symbol_label(d_i, d_q, order)
        labels.add(label)
        turned_i, turned_q = d_i, d_q
        for turns in range(1, 4):
            turned_i, turned_q = -turned_q, turned_i
            assert ebro_model.symbol_label(turned_i, turned_q, order) == label
            assert ebro_model.quadrant(turned_i, turned_q) == (ebro_model.quadrant(d_i, d_q) + turns) % 4
    assert labels == set(range(1 << (ebro_model.ORDER_BITS[order] - 2)))


@pytest.mark.parametrize("order", range(5))
def test_label_indices_invert_labels(order):
    grid = ebro_model.ORDER_GRID[order]
    for label in range(1 << (ebro_model.ORDER_BITS[order] - 2)):
        index_u, index_v = ebro_model.label_indices(label, order)
        assert ebro_model.symbol_label((2 * index_u + 1) * grid, (2 * index_v + 1) * grid, order) == label


def test_differential_bits_ignore_a_common_turn():
    points = ebro_model.constellation(2)
    generator = random.Random(11)
    sequence = [generator.choice(points) for _ in range(200)]
    turned = [(-q, i) for i, q in sequence]
    bits = []
    turned_bits = []
    previous = 0
    turned_previous = 0
    for (d_i, d_q), (t_i, t_q) in zip(sequence, turned):
        symbol, previous = ebro_model.symbol_bits(d_i, d_q, previous, 2)
        turned_symbol, turned_previous = ebro_model.symbol_bits(t_i, t_q, turned_previous, 2)
        bits.append(symbol)
        turned_bits.append(turned_symbol)
    assert bits[1:] == turned_bits[1:]


# ============================================================================
# Carrier start and centre window
# ============================================================================

def rotated_points(order, turn, count, seed):
    generator = random.Random(seed)
    points = ebro_model.constellation(order)
    rotation = complex(math.cos(2.0 * math.pi * turn), math.sin(2.0 * math.pi * turn))
    outputs = []
    for _ in range(count):
        value = complex(*generator.choice(points)) * rotation
        outputs.append((int(round(value.real)), int(round(value.imag))))
    return outputs


def start_turn(outputs):
    power_i = 0
    power_q = 0
    for y_i, y_q in outputs:
        term_i, term_q = ebro_model.fourth_power_terms(y_i, y_q)
        power_i += term_i
        power_q += term_q
    return ebro_model.start_phase(power_i, power_q) / float(1 << 24)


# The estimate is defined modulo a quarter turn. Random symbols scatter the
# fourth-power sum, so the check uses 2,000 symbols. The mean fourth power of
# the cross orders is about a third of that of the square orders, so their
# bound is 24/1024 turn (about four standard deviations) rather than 2/1024.
@pytest.mark.parametrize("order", range(5))
def test_start_phase_finds_the_rotation(order):
    generator = random.Random(20 + order)
    for _ in range(6):
        turn = generator.uniform(0.0, 1.0)
        estimate = start_turn(rotated_points(order, turn, 2000, generator.randint(0, 1 << 30)))
        difference = (estimate - turn) % 0.25
        bound = 24.0 / 1024 if ebro_model.ORDER_CROSS[order] else 2.0 / 1024
        assert min(difference, 0.25 - difference) < bound
        assert 0 <= estimate < 0.25


def test_fourth_power_terms_fit_their_widths():
    for y_i in (-32768, -5000, 0, 4095, 32767):
        for y_q in (-32768, -1, 0, 7128, 32767):
            term_i, term_q = ebro_model.fourth_power_terms(y_i, y_q)
            assert -(1 << 31) <= term_i < (1 << 31)
            assert -(1 << 31) <= term_q < (1 << 31)
    assert 2050 * (1 << 30) < (1 << 42)


def test_centre_window_holds_the_outer_taps():
    generator = random.Random(5)
    pairs = [((generator.randint(-700, 700), generator.randint(-700, 700)),
              (generator.randint(-700, 700), generator.randint(-700, 700))) for _ in range(80)]
    equalizer = ebro_model.Equalizer()
    equalizer.spike()
    equalizer.run_pass(pairs, 0x0006, False, False, 0, window=ebro_model.centre_window(3))
    changed = [k for k in range(ebro_model.TAPS)
               if equalizer.taps_i[k] != (1 << 22 if k == 12 else 0) or equalizer.taps_q[k] != 0]
    assert changed and min(changed) >= 9 and max(changed) <= 15
    assert ebro_model.centre_window(0) == (12, 12)
    assert ebro_model.centre_window(15) == (0, 23)


# ============================================================================
# Cases are up to date
# ============================================================================

def case_differences(expected_folder, generated_folder):
    """Names of case files that differ between two trees of cases, or exist in one only."""
    differences = []
    for name in sorted(os.listdir(generated_folder)):
        generated = os.path.join(generated_folder, name)
        expected = os.path.join(expected_folder, name)
        if not os.path.isdir(expected):
            differences.append(name)
            continue
        comparison = filecmp.dircmp(expected, generated)
        for file_name in comparison.left_only + comparison.right_only:
            differences.append(os.path.join(name, file_name))
        _, mismatch, errors = filecmp.cmpfiles(expected, generated, comparison.common_files, shallow=False)
        differences += [os.path.join(name, file_name) for file_name in mismatch + errors]
    return differences


@pytest.fixture(scope="module")
def generated_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "cases.py"), "--output", str(folder)],
                   check=True, capture_output=True)
    return str(folder)


def test_cases_are_up_to_date(generated_cases):
    assert case_differences(os.path.join(ROOT, "tests", "cases"), generated_cases) == []


def test_case_comparison_finds_a_changed_file(generated_cases, tmp_path):
    copy = tmp_path / "copy"
    shutil.copytree(generated_cases, copy)
    target = copy / "c64_workload" / "expect_results.hex"
    lines = target.read_text().splitlines()
    lines[0] = "%08X" % (int(lines[0], 16) ^ 1)
    target.write_text("\n".join(lines) + "\n")
    assert case_differences(str(copy), generated_cases) == [os.path.join("c64_workload", "expect_results.hex")]


def test_case_files_have_their_formats(generated_cases):
    for name in sorted(os.listdir(generated_cases)):
        folder = os.path.join(generated_cases, name)
        samples = [file_name for file_name in os.listdir(folder) if file_name.startswith("samples_")]
        assert samples
        for file_name in samples:
            lines = open(os.path.join(folder, file_name)).read().split()
            assert len(lines) == 2048 and all(len(line) == 6 for line in lines)
        for file_name in ("expect_results.hex", "expect_mask.hex"):
            lines = open(os.path.join(folder, file_name)).read().split()
            assert len(lines) == 16 and all(len(line) == 8 for line in lines)
        seed = open(os.path.join(folder, "expect_seed.hex")).read().split()
        assert seed == ["none"] or len(seed) == 25
        configuration = open(os.path.join(folder, "config.hex")).read().split()
        assert configuration and all(len(line) == 16 for line in configuration)


def test_model_reproduces_a_case_from_its_files():
    folder = os.path.join(ROOT, "tests", "cases", "c64_workload")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "ebro_model.py"), folder],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_weights_package_is_up_to_date(tmp_path):
    output = tmp_path / "classifier_weights_pkg.sv"
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "weights.py"), "--output", str(output)],
                   check=True, capture_output=True)
    assert filecmp.cmp(output, os.path.join(ROOT, "rtl", "classifier_weights_pkg.sv"), shallow=False)
    assert ebro_model.load_weights(str(output)) == ebro_model.load_weights()
