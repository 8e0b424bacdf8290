#!/usr/bin/env python3
# ============================================================================
# detection.py    Acquisition outcome counts over random captures
# ============================================================================

import argparse
import multiprocessing
import os
import sys
import time

# one thread per worker process
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy  # noqa: E402

import cases  # noqa: E402
import ebro_model  # noqa: E402
import stimulus  # noqa: E402

MAXIMUM_WORKERS = 6
START_RANGE = (100.0, 2100.0)


# ============================================================================
# Signal list
# ============================================================================

def row(label, annex, order, rate, rolloff):
    return {"label": label, "annex": annex, "order": order, "rate": rate, "rolloff": rolloff, "rms": None}


def noise_row(label, rms):
    return {"label": label, "annex": None, "order": None, "rate": None, "rolloff": None, "rms": rms}


A, B, C = ebro_model.ANNEX_A, ebro_model.ANNEX_B, ebro_model.ANNEX_C
NOISE_ONLY_RMS = [item for item in cases.CASES if item["name"] == "noise_only"][0]["signal"]["rms"]

ROWS = [
    row("A 16-QAM", A, 0, 6.952, 0.15),
    row("A 32-QAM", A, 1, 6.952, 0.15),
    row("A 64-QAM", A, 2, 6.952, 0.15),
    row("A 128-QAM", A, 3, 6.952, 0.15),
    row("A 256-QAM", A, 4, 6.952, 0.15),
    row("C 64-QAM", C, 2, 5.274, 0.13),
    row("C 256-QAM", C, 4, 5.274, 0.13),
    row("A 16-QAM", A, 0, 5.274, 0.15),
    row("B 64-QAM", B, 2, 5.057, 0.18),
    row("B 256-QAM", B, 4, 5.361, 0.12),
    noise_row("noise", NOISE_ONLY_RMS),
    noise_row("noise", 0.3),
]

# Every row runs with the reset values, so the blind sweep covers B0, B1, C
# and 16 Annex A candidates, and each attempt takes a fresh capture.
REGISTERS = {}
ATTEMPTS = ebro_model.REGISTER_RESET[ebro_model.ADDRESS_ATTEMPTS] & 0xF

SIGNAL_RMS = cases.signal(0, 1.0, 0.1, [0.0], 0)["rms"]


# ============================================================================
# Recording sync detector
# ============================================================================

# The model creates one detector per sync pass. This subclass keeps the
# decisions of each pass so that a confirmation can be checked against the
# transmitted bytes, and leaves the counting itself untouched.
class RecordingDetector(ebro_model.SyncDetector):
    created = []

    def __init__(self, order, offset_index, sync_hits):
        super().__init__(order, offset_index, sync_hits)
        self.decisions = []
        RecordingDetector.created.append(self)

    def take(self, decision):
        self.decisions.append(decision)
        super().take(decision)


def decoded_bytes(detector):
    bits = []
    previous = 0
    for d_i, d_q in detector.decisions:
        symbol, previous = ebro_model.symbol_bits(d_i, d_q, previous, detector.order)
        bits += symbol
    bits = bits[detector.drop:]
    whole = len(bits) // 8 * 8
    return numpy.packbits(numpy.array(bits[:whole], dtype=numpy.uint8))


def transmitted_bytes(signal):
    width = ebro_model.ORDER_BITS[signal["order"]]
    period = signal["rate"] * 1.0e6 / stimulus.SAMPLE_RATE
    last_time = max(signal["start"]) + period * (ebro_model.CAPTURE_SAMPLES - 1)
    symbol_count = int(last_time) + stimulus.PULSE_SPAN + 8
    byte_count = (symbol_count * width + 7) // 8 + 1
    return stimulus.transport_bytes(byte_count, signal["seed"]).astype(numpy.uint8)


def alignment_right(detector, signal):
    """True when the confirmed bytes follow the transmitted stream and the phase is a packet start."""
    received = decoded_bytes(detector)[1:]
    sent = transmitted_bytes(signal)
    if len(received) < 2 or len(received) > len(sent):
        return False
    best_shift = None
    best_matches = -1
    for shift in range(len(sent) - len(received) + 1):
        matches = int(numpy.count_nonzero(sent[shift:shift + len(received)] == received))
        if matches > best_matches:
            best_shift, best_matches = shift, matches

    # byte 0 of the pass was dropped above, so byte i sits at sent[shift + i - 1]
    packet_start = (best_shift - 1 + detector.phase) % stimulus.PACKET_BYTES == 0

    # Random bytes match one in 256, so an eighth of the pass identifies the
    # shift even when a 256-QAM pass still has many symbol errors.
    return best_matches >= max(8, len(received) // 8) and packet_start


# ============================================================================
# One capture
# ============================================================================

def capture_signal(settings, seed, row_index, number):
    generator = numpy.random.default_rng([seed, row_index, number])
    payload_seed = int(generator.integers(1, 1 << 31))
    if settings["rms"] is not None:
        return cases.noise(payload_seed, ATTEMPTS, settings["rms"])
    starts = [float(generator.uniform(*START_RANGE)) for _ in range(ATTEMPTS)]
    phase = float(generator.uniform(0.0, 360.0))
    return cases.signal(settings["order"], settings["rate"], settings["rolloff"], starts, payload_seed, phase=phase)


def run_capture(task):
    seed, row_index, number = task
    settings = ROWS[row_index]
    signal = capture_signal(settings, seed, row_index, number)
    captures = [stimulus.capture(signal, attempt) for attempt in range(ATTEMPTS)]

    configuration = ebro_model.Configuration()
    for address in sorted(REGISTERS):
        configuration.write(address, REGISTERS[address])
    configuration.write(ebro_model.ADDRESS_CONTROL, cases.control(0))

    RecordingDetector.created.clear()
    began = time.perf_counter()
    state = ebro_model.acquire(configuration, captures, weights=WEIGHTS)
    elapsed = time.perf_counter() - began

    found = bool(state["sweep"]["signal"])
    confirmed = bool(state["confirmed"])
    outcome = {"row": row_index, "seconds": elapsed, "found": found, "confirmed": confirmed,
               "annex": False, "order": False, "false": False, "ready": 0, "ready_confirmed": 0}
    if settings["rms"] is not None:
        outcome["false"] = confirmed
        return outcome

    outcome["annex"] = found and state["sweep"]["annex"] == settings["annex"]
    outcome["order"] = found and state["order"] == settings["order"]

    # attempts with the right order and LOCK, and how many of them confirm
    for attempt in state["history"]:
        if attempt["order"] == settings["order"] and attempt["lock"]:
            outcome["ready"] += 1
            outcome["ready_confirmed"] += int(attempt["confirmed"])
    if confirmed:
        if state["order"] != settings["order"]:
            outcome["false"] = True
        elif state["sweep"]["annex"] != ebro_model.ANNEX_B:
            confirming = [item for item in RecordingDetector.created if item.confirmed][-1]
            outcome["false"] = not alignment_right(confirming, signal)
    return outcome


WEIGHTS = None


def start_worker():
    global WEIGHTS
    ebro_model.SyncDetector = RecordingDetector
    WEIGHTS = ebro_model.load_weights()


# ============================================================================
# Table
# ============================================================================

COUNTS = ("found", "annex", "order", "confirmed", "false", "ready", "ready_confirmed")


def print_table(totals, captures, seed):
    print("Acquisition outcomes per channel: %d channels per row, seed %d, ATTEMPTS %d" % (captures, seed, ATTEMPTS))
    registers = dict(ebro_model.REGISTER_RESET)
    registers.update(REGISTERS)
    rates = ["%s %.3f" % ("BBC"[candidate] if candidate < 3 else "A", increment * stimulus.SAMPLE_RATE / (1 << 24) / 1.0e6)
             for candidate, increment in ebro_model.candidate_list(registers)]
    print("Sweep candidates %s Msym/s" % ", ".join(rates))
    print()
    header = "%-10s %-7s %-6s %5s %6s %6s %6s %10s %6s %6s %10s %10s" % (
        "Signal", "Rate", "Level", "N", "Found", "Annex", "Order", "Confirmed", "False", "Ready", "Ready sync", "Model (s)")
    print(header)
    print("-" * len(header))
    for row_index, settings in enumerate(ROWS):
        total = totals[row_index]
        mean = total["seconds"] / captures
        if settings["rms"] is None:
            print("%-10s %-7.3f %-6s %5d %6d %6d %6d %10d %6d %6d %10d %10.2f" % (
                settings["label"], settings["rate"], "%g" % SIGNAL_RMS, captures, total["found"], total["annex"],
                total["order"], total["confirmed"], total["false"], total["ready"], total["ready_confirmed"], mean))
        else:
            print("%-10s %-7s %-6s %5d %6d %6s %6s %10d %6d %6s %10s %10.2f" % (
                settings["label"], "-", "%g" % settings["rms"], captures, total["found"], "-", "-",
                total["confirmed"], total["false"], "-", "-", mean))
    print()
    print("Confirmed is sync for Annex A and C and lock for Annex B. False counts")
    print("confirmations with a wrong order, bit offset or byte phase, and every")
    print("confirmation of noise. Ready counts attempts that ended with the right")
    print("order and LOCK, Ready sync those of them that confirmed. Model (s) is")
    print("the model time per channel. Level is the rms share of full scale.")


def main():
    parser = argparse.ArgumentParser(description="Count acquisition outcomes of the model over random captures.")
    parser.add_argument("--captures", type=int, default=100, help="captures per row")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random capture settings")
    parser.add_argument("--workers", type=int, default=MAXIMUM_WORKERS,
                        help="worker processes, at most %d" % MAXIMUM_WORKERS)
    arguments = parser.parse_args()
    if arguments.captures < 1:
        parser.error("--captures must be at least 1")
    workers = max(1, min(MAXIMUM_WORKERS, arguments.workers))

    tasks = [(arguments.seed, row_index, number)
             for number in range(arguments.captures) for row_index in range(len(ROWS))]
    totals = [dict({name: 0 for name in COUNTS}, seconds=0.0) for _ in ROWS]
    with multiprocessing.Pool(workers, initializer=start_worker) as pool:
        for outcome in pool.imap_unordered(run_capture, tasks, chunksize=2):
            total = totals[outcome["row"]]
            total["seconds"] += outcome["seconds"]
            for name in COUNTS:
                total[name] += int(outcome[name])

    print_table(totals, arguments.captures, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
