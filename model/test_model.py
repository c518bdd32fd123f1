#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import berkane_model as model  # noqa: E402
import gen_cases  # noqa: E402

failures = []


def expect(condition, name):
    print(f"{'ok  ' if condition else 'FAIL'} {name}")
    if not condition:
        failures.append(name)


# CRC AND HEADER ECC

def test_crc():
    # Checksum examples of the CSI-2 specification.
    first = bytes.fromhex("ff000002b9dcf372bbd4b85ac875c27c81f805dfff000001")
    second = bytes.fromhex("ff0000001ef01ec74f8278c582e08c70d23c78e9ff000001")
    expect(model.crc16(first) == 0x00F0 and model.crc16(second) == 0xE569, "CRC-16 known answers")


def test_ecc():
    rng = np.random.default_rng(1)
    headers = [0x07802C, 0x000100, 0x000000, 0xFFFFFF] + [int(h) for h in rng.integers(0, 1 << 24, 20)]
    corrected = True
    flagged = True
    for header in headers:
        packet = header | model.header_ecc(header) << 24
        for first in range(30):
            bad = packet ^ 1 << first
            status, fixed = model.check_header(bad.to_bytes(4, "little"))
            corrected &= status == "corrected" and fixed == header
            for second in range(first + 1, 30):
                status, _ = model.check_header((bad ^ (1 << second)).to_bytes(4, "little"))
                flagged &= status == "error"
    expect(corrected, "header ECC corrects every one-bit error")
    expect(flagged, "header ECC flags every two-bit error")


# RECEIVER FRAME RULES

def run_receiver(bursts):
    receiver = model.Receiver()
    for burst in bursts:
        if burst is None:
            receiver.receive(b"", sot_error=True)
        elif isinstance(burst, tuple):
            receiver.receive(burst[1], sot_error=True)
        else:
            receiver.receive(burst)
    return receiver, model.collect_frames(receiver.words)


def with_sot(burst):
    return ("sot", burst)


def only_events(receiver, **counts):
    return all(receiver.events[name] == counts.get(name, 0) for name in model.EVENTS)


def flip(packet, bit):
    data = bytearray(packet)
    data[bit // 8] ^= 1 << (bit % 8)
    return bytes(data)


def test_receiver():
    rng = np.random.default_rng(2)
    raw = rng.integers(0, 4096, (model.HEIGHT, model.WIDTH, model.TAPS))
    clean = model.frame_bursts(raw, 7)
    words = model.pack_pixels(raw)

    receiver, frames = run_receiver(clean)
    expect(len(frames) == 1 and frames[0].number == 7 and np.array_equal(frames[0].pixels, words)
           and not any(receiver.events.values()), "clean frame received unchanged")

    bursts = list(clean)
    bursts[1 + 17] = flip(bursts[1 + 17], 8 * 100 + 3)
    bursts[1 + 30] = flip(bursts[1 + 30], 8 * (4 + model.LINE_BYTES) + 9)
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and frames[0].crc_rows == [17, 30] and receiver.crc_errors == 2
           and not np.array_equal(frames[0].pixels[17], words[17]), "flipped payload and CRC bits flagged, pixels kept")

    bursts = list(clean)
    bursts[1 + 5] = flip(flip(bursts[1 + 5], 3), 13)
    receiver, frames = run_receiver(bursts)
    expect(not frames and receiver.events["header_error"] == 1
           and (model.KIND_ABORT, model.EVENTS.index("header_error")) in receiver.words,
           "two-bit header error aborts the frame")

    bursts = list(clean)
    bursts[1 + 5] = flip(bursts[1 + 5], 12)
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and receiver.events["ecc_corrected"] == 1, "one-bit header error corrected")

    bursts = list(clean)
    bursts[1 + 9] = model.long_packet(model.DT_RAW12, bursts[1 + 9][4:4 + model.LINE_BYTES - 3])
    receiver, frames = run_receiver(bursts)
    expect(not frames and receiver.events["word_count_error"] == 1, "word count other than 1920 aborts")

    bursts = list(clean)
    bursts[1 + 9] = bursts[1 + 9][:700]
    receiver, frames = run_receiver(bursts)
    expect(not frames and receiver.events["short_line"] == 1, "short line aborts")

    bursts = clean[:-1] + [clean[1], clean[-1]]
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and receiver.events["extra_line"] == 1, "241st line dropped")

    bursts = clean[:101] + [clean[-1]]
    receiver, frames = run_receiver(bursts)
    expect(not frames and receiver.events["early_frame_end"] == 1, "frame end after 100 rows aborts")

    bursts = clean[:101] + clean
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and receiver.events["early_frame_end"] == 1, "frame start in an open frame aborts it")

    bursts = clean[:50] + [None] + clean[50:]
    receiver, frames = run_receiver(bursts)
    expect(not frames and receiver.events["sot_error"] == 1, "start-of-transmission error in a frame aborts")

    bursts = clean[:-1] + [None, clean[-1]]
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and receiver.events["sot_error"] == 1
           and receiver.words[-1][0] == model.KIND_LINE_STATUS, "fault after the 240th line counted, no abort")

    bursts = [with_sot(clean[0])] + clean[1:]
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and np.array_equal(frames[0].pixels, words)
           and only_events(receiver, sot_error=1), "frame start with an SoT error outside a frame opens its frame")

    bursts = clean[:21] + [with_sot(clean[0])] + clean[1:]
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and np.array_equal(frames[0].pixels, words)
           and only_events(receiver, sot_error=1)
           and (model.KIND_ABORT, model.EVENTS.index("sot_error")) in receiver.words,
           "frame start with an SoT error in a frame aborts it and starts the next")

    wrong_count = model.long_packet(model.DT_RAW12, clean[4][4:4 + model.LINE_BYTES - 3])
    late = [with_sot(clean[1]), flip(flip(clean[2], 3), 13), clean[3][:700], wrong_count]
    receiver, frames = run_receiver(clean[:-1] + late + [clean[-1]])
    expect(len(frames) == 1 and only_events(receiver, sot_error=1, header_error=1, extra_line=3)
           and receiver.words[-1][0] == model.KIND_LINE_STATUS, "faults after the 240th line abort nothing")

    other_channel = model.long_packet(model.DT_RAW12, clean[3][4:4 + model.LINE_BYTES], channel=1)
    other_type = model.long_packet(0x2D, bytes(100))
    bursts = clean[:50] + [other_channel, other_type] + clean[50:]
    receiver, frames = run_receiver(bursts)
    expect(len(frames) == 1 and np.array_equal(frames[0].pixels, words)
           and not any(receiver.events.values()), "other channel and data type ignored")


# DATA PATH

def test_tables():
    tables = model.reset_tables()
    taps = np.arange(4096)
    stable = np.arange(1024)
    expect(np.array_equal(model.stabilize(taps, tables.vst), taps >> 2)
           and np.array_equal(model.inverse(stable, tables.ivst), 4 * stable), "reset tables map tap >> 2 and 4q")

    bad = np.zeros((model.HEIGHT, model.WIDTH, model.TAPS), dtype=np.int64)
    bad[3, 4, 1] = 4096
    try:
        model.filter_frame(bad, tables)
        rejected = False
    except model.ModelError:
        rejected = True
    expect(rejected, "13-bit tap rejected")


def test_border_rule():
    sums = np.arange(1, model.WIDTH + 1)
    distance = model.patch_distance(sums)
    expect(distance[0] == 2 * 1 + 2 and distance[-1] == 319 + 2 * 320 and distance[5] == 5 + 6 + 7,
           "patch distance replicates edge column sums")


def test_frame_start_rule():
    rng = np.random.default_rng(20241)
    raw = gen_cases.borders_scene(rng)
    tables = gen_cases.borders_tables()
    result = model.filter_frame(raw, tables)
    terms = model.error_terms(result.stable)
    direct = model.column_sums_direct(terms)
    wrong = model.column_sums_recurrence(terms, first_subtract_row=0)
    expect(np.array_equal(model.column_sums_recurrence(terms), direct), "recurrence equals direct column sums")
    expect(not np.array_equal(wrong, direct), "subtracting from center row 0 differs from direct sums")

    changed = np.any(model.filter_from_column_sums(result.stable, wrong, tables).out != result.out, axis=-1)
    print(f"     {int(changed.sum())} borders pixels change under that rule")
    expect(changed.sum() > 0, "borders case output shows the wrong frame-start rule")


def test_zero_weight_rule():
    rng = np.random.default_rng(20242)
    result = model.filter_frame(gen_cases.zero_weight_scene(rng), gen_cases.zero_weight_tables())
    zero = result.weight_sum == 0
    own = model.inverse(result.stable, gen_cases.zero_weight_tables().ivst)
    expect(zero.sum() > 0 and np.array_equal(result.out[zero], own[zero]),
           "zero weight sum passes the center's own taps")


def main():
    test_crc()
    test_ecc()
    test_receiver()
    test_tables()
    test_border_rule()
    test_frame_start_rule()
    test_zero_weight_rule()
    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
