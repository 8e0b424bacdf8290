#!/usr/bin/env python3
# ============================================================================
# cases.py    Testbench cases from the stimulus and the model
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ebro_model  # noqa: E402
import stimulus  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES_FOLDER = os.path.join(ROOT, "tests", "cases")


# ============================================================================
# Common settings
# ============================================================================

def increment(rate):
    return stimulus.symbol_rate_increment(rate)


# Annex A list of two: 6.952 and 6.900 Msym/s
STEP_6900 = (increment(6.900) - increment(6.952)) & 0xFFFFFF

ECHO = (1.0, 0.15, 40.0)

# EQ_PASSES fields of the reset value: ten CMA passes on the centre
# window, three settling passes and one Annex B pass
CENTRE_PASSES = 15
CENTRE_HALF = 3


def sweep_control(annex_b=False, annex_c=False, annex_a_count=0):
    return (1 if annex_b else 0) | (2 if annex_c else 0) | (annex_a_count << 8)


def eq_passes(cma, settling, annex_b=1, centre=CENTRE_PASSES, half=CENTRE_HALF):
    return cma | (settling << 4) | (annex_b << 8) | (centre << 12) | (half << 16)


RESET_PASSES = eq_passes(10, 3, 1)


def control(channel, warm_start=False, notify=False):
    return (channel << 4) | (0x100 if warm_start else 0) | (0x200 if notify else 0)


def signal(order, rate, rolloff, starts, seed, phase=5.0, offset=0.0, echo=ECHO, snr=30.0, turns=0, rms=0.3):
    return {"order": order, "rate": rate, "rolloff": rolloff, "start": starts, "seed": seed,
            "phase": phase, "offset": offset, "echo": echo, "snr": snr, "rms": rms, "turns": turns}


def noise(seed, count, rms):
    return {"present": False, "seed": seed, "start": [0.0] * count, "rate": 5.0, "rms": rms}


def annex_c_64(starts, seed, **options):
    return signal(2, 5.274, 0.13, starts, seed, **options)


def annex_a(order, starts, seed, **options):
    return signal(order, 6.952, 0.15, starts, seed, **options)


# ============================================================================
# Case list
# ============================================================================

C_SWEEP = sweep_control(annex_b=True, annex_c=True, annex_a_count=2)
B_SWEEP = sweep_control(annex_b=True, annex_c=True, annex_a_count=1)


def case(name, text, channel, sweep, passes, signal_settings, notify=False, registers=None, warm_from=None):
    settings = {}
    if sweep is not None:
        settings[ebro_model.ADDRESS_SWEEP_CONTROL] = sweep
    if passes is not None:
        settings[ebro_model.ADDRESS_EQ_PASSES] = passes
    settings.update(registers or {})
    return {"name": name, "text": text, "channel": channel, "notify": notify,
            "registers": settings, "signal": signal_settings,
            "warm_start": warm_from is not None, "warm_from": warm_from}


# Each capture below was chosen because the model acquires it. At 5.274 Msym/s
# a pass holds two sync bytes at one phase in under half of the captures, so
# the stimulus seeds are not arbitrary.
CASES = [
    case("c64_workload", "Annex C 64-QAM, B, C and two A candidates, ten CMA passes",
         3, C_SWEEP, RESET_PASSES, annex_c_64([803.68], 358, phase=254.0), notify=True),
    case("c64_workload_b", "Annex C 64-QAM, B, C and two A candidates, four CMA passes",
         3, C_SWEEP, eq_passes(4, 1), annex_c_64([1008.75], 20, phase=349.0), notify=True),
    case("c64_rot90", "As c64_workload with the samples turned by 90 degrees",
         4, C_SWEEP, RESET_PASSES, annex_c_64([803.68], 358, phase=254.0, turns=1)),
    case("c64_rot180", "As c64_workload with the samples turned by 180 degrees",
         5, C_SWEEP, RESET_PASSES, annex_c_64([803.68], 358, phase=254.0, turns=2)),
    case("c64_rot270", "As c64_workload with the samples turned by 270 degrees",
         6, C_SWEEP, RESET_PASSES, annex_c_64([803.68], 358, phase=254.0, turns=3)),
    case("c64_cfo", "Annex C 64-QAM with a carrier offset of 1648 Hz, 45 degrees per block",
         2, C_SWEEP, RESET_PASSES, annex_c_64([1520.3], 255, phase=25.0, offset=1648.0)),
    case("c64_sync_early", "Annex C 64-QAM with the first sync byte early in the pass",
         1, C_SWEEP, RESET_PASSES, annex_c_64([804.37], 10, phase=170.0)),
    case("c64_sync_late", "Annex C 64-QAM with the first sync byte late in the pass",
         7, C_SWEEP, RESET_PASSES, annex_c_64([701.65], 453, phase=10.0)),
    case("c64_offset", "Annex C 64-QAM confirmed at bit offset index 3",
         0, C_SWEEP, RESET_PASSES, annex_c_64([799.91], 207, phase=171.0)),
    case("c64_retake", "Annex C 64-QAM, the first capture holds no sync pair, the second confirms",
         5, C_SWEEP, RESET_PASSES, annex_c_64([1767.73, 807.15], 5, phase=128.0), notify=True),
    case("a16", "Annex A 16-QAM at 6.952 Msym/s",
         1, sweep_control(annex_a_count=1), RESET_PASSES, annex_a(0, [1619.68], 3, phase=159.0)),
    case("a32", "Annex A 32-QAM at 6.952 Msym/s, confirmed at bit offset index 4",
         2, sweep_control(annex_a_count=2), RESET_PASSES, annex_a(1, [1236.37], 5, phase=265.0)),
    case("a128", "Annex A 128-QAM at 6.952 Msym/s, confirmed at bit offset index 2",
         6, sweep_control(annex_a_count=2), RESET_PASSES, annex_a(3, [898.53], 39, phase=267.0)),
    case("a256", "Annex A 256-QAM, candidates 6.952 and 6.900 Msym/s",
         7, sweep_control(annex_a_count=2), RESET_PASSES, annex_a(4, [803.45], 1, phase=53.0),
         registers={ebro_model.ADDRESS_RATE_A_STEP: STEP_6900}),
    case("b64", "Annex B 64-QAM at 5.057 Msym/s, confirmed by lock",
         0, B_SWEEP, RESET_PASSES, signal(2, 5.057, 0.18, [804.14], 61, phase=353.0)),
    case("b256", "Annex B 256-QAM at 5.361 Msym/s",
         4, B_SWEEP, RESET_PASSES, signal(4, 5.361, 0.12, [803.45], 1, phase=53.0)),
    case("noise_only", "No signal, band-limited noise at the front end's idle level, two captures",
         3, C_SWEEP, RESET_PASSES, noise(5, 2, 0.08), notify=True),

    # At 15 dB the capture is classified as 128-QAM, another cross order, and
    # several decisions fall into the missing corners, some of them in the
    # third quadrant with |zI| >= |zQ|.
    case("a32_corners", "Annex A 32-QAM at 15 dB SNR, sliced as 128-QAM, with decisions in the missing corners",
         5, sweep_control(annex_a_count=2), RESET_PASSES, annex_a(1, [1186.0], 22, phase=30.0, snr=15.0)),

    # The second capture starts from the taps of a16. Its histogram pass no
    # longer starts on the last bin of the first (146, then 147), so the
    # held-over count is exercised by b64 and b64_passes instead.
    case("a16_warm", "Annex A 16-QAM with WARM_START from the taps of a16, the second capture confirms",
         1, sweep_control(annex_a_count=1), RESET_PASSES, annex_a(0, [450.0, 1932.6], 3, phase=159.0),
         warm_from="a16"),
    # The capture does not confirm, so ATTEMPTS 0 must stop after one capture.
    case("b64_zero_counts", "Annex B 64-QAM with ATTEMPTS, CMA and Annex B passes at 0, each acting as 1, and no settling pass",
         2, B_SWEEP, eq_passes(0, 0, 0), signal(2, 5.057, 0.18, [804.14], 61, phase=353.0),
         registers={ebro_model.ADDRESS_ATTEMPTS: 0}),

    # Pass counts that the other cases leave at one or zero. The capture is
    # that of b64, whose histogram pass starts and ends on radius bin 150, so
    # when b64_passes follows b64 a count held over from b64 shows in its
    # scores.
    case("b64_passes", "Annex B 64-QAM with two settling passes and three Annex B passes",
         6, B_SWEEP, eq_passes(10, 2, 3), signal(2, 5.057, 0.18, [804.14], 61, phase=353.0)),
    case("a16_direct", "Annex A 16-QAM with no settling pass, so the sync search follows the classification",
         3, sweep_control(annex_a_count=1), eq_passes(10, 0), annex_a(0, [1619.68], 3, phase=159.0)),

    # With the DD and carrier shifts at 0 the loop runs away, and the carrier
    # frequency is held at both of its limits in turn.
    case("c64_fast_loop", "Annex C 64-QAM with the DD and both carrier step shifts at 0, so the carrier frequency saturates",
         2, C_SWEEP, RESET_PASSES, annex_c_64([807.91], 2, phase=106.0, offset=1648.0),
         registers={ebro_model.ADDRESS_EQ_GAINS: 0x0006}),

    # At 0.9 of full scale and a single CMA pass, some outputs of the
    # histogram pass lie beyond radius 1, the top of bin 255.
    case("a16_loud", "Annex A 16-QAM at 0.9 of full scale with one CMA pass, outputs beyond the last radius bin",
         4, sweep_control(annex_a_count=1), eq_passes(1, 1), annex_a(0, [1619.68], 3, phase=159.0, rms=0.9)),

    # Three of the four CMA passes update only taps 7 to 17, and the fourth
    # updates all taps.
    case("c64_window", "Annex C 64-QAM with four CMA passes, the first three on the centre window of half-width 5",
         3, C_SWEEP, eq_passes(4, 1, centre=3, half=5), annex_c_64([1008.75], 20, phase=349.0)),

    # Every register at its reset value, so the sweep runs B0, B1, C and 16
    # Annex A candidates and a second capture is ready for a retake.
    case("reset_a64", "Annex A 64-QAM at 6.952 Msym/s with the reset values",
         2, None, None, annex_a(2, [1345.5, 1738.9], 1868880635, phase=354.0)),
    case("reset_a256", "Annex A 256-QAM at 6.952 Msym/s with the reset values",
         3, None, None, annex_a(4, [904.23, 1276.84], 701290737, phase=47.0)),
    case("reset_b64", "Annex B 64-QAM at 5.057 Msym/s with the reset values",
         4, None, None, signal(2, 5.057, 0.18, [1227.91, 1990.72], 843854134, phase=283.0)),
    case("reset_b256", "Annex B 256-QAM at 5.361 Msym/s with the reset values",
         5, None, None, signal(4, 5.361, 0.12, [1082.8, 2084.11], 1908091161, phase=348.0)),
    case("reset_c64", "Annex C 64-QAM at 5.274 Msym/s with the reset values",
         6, None, None, annex_c_64([1031.46, 442.42], 672908821, phase=330.0)),
    case("reset_c256", "Annex C 256-QAM at 5.274 Msym/s with the reset values",
         7, None, None, signal(4, 5.274, 0.13, [1908.61, 741.09], 1407165772, phase=96.0)),

    # The CMA output starts midway between two lattice orientations, where a
    # carrier loop started at phase 0 falls into a false lock.
    case("reset_a64_phase45", "As reset_a64 with the carrier 45 degrees off the lattice",
         1, None, None, annex_a(2, [1345.5, 1738.9], 1868880635, phase=45.0)),
]


def named_case(name):
    return next(item for item in CASES if item["name"] == name)


def tap_address(tap, channel):
    lane, slot = divmod(tap, ebro_model.TAPS_PER_LANE)
    return 0x200 + 0x100 * lane + 32 * channel + slot


# ============================================================================
# Case files
# ============================================================================

def build(case):
    """Runs the stimulus and the model for one case; returns everything that is written."""
    configuration = ebro_model.Configuration()
    writes = []
    registers = {}
    registers[ebro_model.ADDRESS_ATTEMPTS] = len(case["signal"]["start"])
    registers.update(case["registers"])
    for address in sorted(registers):
        writes.append((address, registers[address]))
    if case.get("warm_from"):
        source = build(named_case(case["warm_from"]))
        for tap, word in enumerate(source["seed"][1:]):
            writes.append((tap_address(tap, case["channel"]), word))
    writes.append((ebro_model.ADDRESS_CONTROL, control(case["channel"], case.get("warm_start", False),
                                                        case.get("notify", False))))
    for address, data in writes:
        configuration.write(address, data)

    attempts = max(1, configuration.field(ebro_model.ADDRESS_ATTEMPTS, 0, 4))
    captures = [stimulus.capture(case["signal"], attempt) for attempt in range(attempts)]
    state = ebro_model.acquire(configuration, captures)
    rows, masks = ebro_model.result_rows(state)
    return {"writes": writes, "captures": captures, "state": state, "rows": rows, "masks": masks,
            "seed": ebro_model.seed_packet(state)}


def parameter_lines(case, result):
    lines = ["case %s" % case["name"], "description %s" % case["text"], "channel %d" % case["channel"]]
    for key in ("order", "rate", "rolloff", "start", "seed", "phase", "offset", "echo", "snr", "rms", "turns", "present"):
        if key in case["signal"]:
            value = case["signal"][key]
            if key == "order":
                value = "%d-QAM" % ebro_model.ORDER_QAM[value]
            lines.append("signal_%s %s" % (key, value))
    if case.get("warm_from"):
        lines.append("warm_start taps of %s" % case["warm_from"])
    lines.append("captures %d" % len(result["captures"]))
    lines.append("outcome %s" % ebro_model.describe(result["state"]))
    return lines


def write_case(case, result, folder):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))

    def save(name, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    save("README.txt", ["Generated by model/cases.py; do not edit."])
    save("case.txt", parameter_lines(case, result))
    for attempt, samples in enumerate(result["captures"]):
        save("samples_%d.hex" % attempt, ["%06X" % word for word in samples])
    save("config.hex", ["%08X%08X" % (address, data) for address, data in result["writes"]])
    save("expect_results.hex", ["%08X" % word for word in ebro_model.result_words(result["rows"])])
    save("expect_mask.hex", ["%08X" % word for word in ebro_model.result_words(result["masks"])])
    if result["seed"] is None:
        save("expect_seed.hex", ["none"])
    else:
        save("expect_seed.hex", ["%08X" % word for word in result["seed"]])


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases to tests/cases/.")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder that receives one folder per case")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--check", action="store_true", help="print the outcomes and write nothing")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.only or case["name"] in arguments.only]
    for case in selected:
        result = build(case)
        print("%-16s %s" % (case["name"], ebro_model.describe(result["state"])))
        if not arguments.check:
            write_case(case, result, os.path.join(arguments.output, case["name"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
