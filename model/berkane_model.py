from dataclasses import dataclass, field

import numpy as np

WIDTH = 320
HEIGHT = 240
TAPS = 4

OFFSETS = [(k % 5 - 2, k // 5 - 2) for k in range(25)]
CENTER = 12
ERROR_MAX = 16383
COLUMN_SUM_MASK = 0xFFFF

# Error terms are kept for rows -2 to 240, at index row + 2.
ERROR_FIRST_ROW = -2
ERROR_ROWS = HEIGHT + 3

DT_FRAME_START = 0x00
DT_FRAME_END = 0x01
DT_RAW12 = 0x2C
LINE_BYTES = WIDTH * TAPS * 3 // 2

KIND_PIXEL = 0
KIND_FRAME_START = 1
KIND_LINE_STATUS = 2
KIND_ABORT = 3

# Receiver event bits. An abort word carries the bit number as its cause.
EVENTS = (
    "ecc_corrected",
    "header_error",
    "word_count_error",
    "short_line",
    "overflow",
    "sot_error",
    "early_frame_end",
    "extra_line",
)

ADDR_FILTER = 0x0005
ADDR_VST = 0x0100
ADDR_WEIGHT = 0x0200
ADDR_IVST = 0x0300


class ModelError(Exception):
    pass


# TABLES

@dataclass
class Tables:
    vst: list
    weight: list
    ivst: list
    dist_shift: int = 4
    center_weight: int = 255

    def check(self):
        if len(self.vst) != 32 or len(self.weight) != 64 or len(self.ivst) != 32:
            raise ModelError("table length")
        if not all(0 <= v < 1 << 18 for v in self.vst):
            raise ModelError("VST entry wider than 18 bits")
        if not all(0 <= v < 1 << 8 for v in self.weight):
            raise ModelError("weight entry wider than 8 bits")
        if not all(0 <= v < 1 << 20 for v in self.ivst):
            raise ModelError("IVST entry wider than 20 bits")
        if not 0 <= self.dist_shift <= 15 or not 0 <= self.center_weight <= 255:
            raise ModelError("FILTER field out of range")

    def register_writes(self):
        self.check()
        writes = [(ADDR_VST + i, v) for i, v in enumerate(self.vst)]
        writes += [(ADDR_WEIGHT + i, v) for i, v in enumerate(self.weight)]
        writes += [(ADDR_IVST + i, v) for i, v in enumerate(self.ivst)]
        writes.append((ADDR_FILTER, (self.center_weight << 8) | self.dist_shift))
        return writes


def reset_tables():
    return Tables(
        vst=[(32 * i << 8) | 16 for i in range(32)],
        weight=[255 - 4 * i for i in range(64)],
        ivst=[(128 * i << 8) | 32 for i in range(32)],
        dist_shift=4,
        center_weight=255,
    )


def vst_entry(base, slope):
    return (base << 8) | slope


def ivst_entry(base, slope):
    return (base << 8) | slope


# PIXEL WORDS

def pack_pixels(taps):
    taps = np.asarray(taps, dtype=np.uint64)
    words = np.zeros(taps.shape[:-1], dtype=np.uint64)
    for i in range(TAPS):
        words |= taps[..., i] << np.uint64(12 * i)
    return words


def unpack_pixels(words):
    words = np.asarray(words, dtype=np.uint64)
    taps = [(words >> np.uint64(12 * i)) & np.uint64(0xFFF) for i in range(TAPS)]
    return np.stack(taps, axis=-1).astype(np.int64)


# CSI-2 HEADER ECC

ECC_PARITY_BITS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)
ECC_MASKS = tuple(sum(1 << bit for bit in bits) for bits in ECC_PARITY_BITS)
ECC_SYNDROME_BIT = {
    sum(1 << p for p, mask in enumerate(ECC_MASKS) if mask >> bit & 1): bit
    for bit in range(24)
}


def header_ecc(header):
    return sum((bin(header & mask).count("1") & 1) << p for p, mask in enumerate(ECC_MASKS))


def check_header(packet):
    """Return (status, header) with status 'good', 'corrected' or 'error'."""
    header = packet[0] | packet[1] << 8 | packet[2] << 16
    syndrome = header_ecc(header) ^ (packet[3] & 0x3F)
    if syndrome == 0:
        return "good", header
    if syndrome in ECC_SYNDROME_BIT:
        return "corrected", header ^ (1 << ECC_SYNDROME_BIT[syndrome])
    if bin(syndrome).count("1") == 1:
        return "corrected", header
    return "error", header


# CSI-2 PAYLOAD CRC

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


# RAW12 PACKING

def pack_raw12(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    first = samples[:, 0]
    second = samples[:, 1]
    packed = np.stack([first >> 4, second >> 4, (second & 0xF) << 4 | (first & 0xF)], axis=1)
    return packed.astype(np.uint8).tobytes()


def unpack_raw12(payload):
    packed = np.frombuffer(bytes(payload), dtype=np.uint8).reshape(-1, 3).astype(np.int64)
    first = packed[:, 0] << 4 | (packed[:, 2] & 0xF)
    second = packed[:, 1] << 4 | packed[:, 2] >> 4
    return np.stack([first, second], axis=1).reshape(-1)


# CSI-2 PACKETS

def packet_header(data_type, value, channel=0):
    header = (channel << 6 | data_type) | (value & 0xFFFF) << 8
    return bytes([header & 0xFF, header >> 8 & 0xFF, header >> 16, header_ecc(header)])


def short_packet(data_type, value, channel=0):
    return packet_header(data_type, value, channel)


def long_packet(data_type, payload, channel=0):
    crc = crc16(payload)
    return packet_header(data_type, len(payload), channel) + bytes(payload) + bytes([crc & 0xFF, crc >> 8])


def line_packet(row_taps):
    return long_packet(DT_RAW12, pack_raw12(np.asarray(row_taps).reshape(-1)))


def frame_bursts(raw, frame_number):
    bursts = [short_packet(DT_FRAME_START, frame_number)]
    bursts += [line_packet(raw[row]) for row in range(raw.shape[0])]
    bursts.append(short_packet(DT_FRAME_END, frame_number))
    return bursts


# CSI-2 RECEIVER

@dataclass
class Receiver:
    words: list = field(default_factory=list)
    events: dict = field(default_factory=lambda: {name: 0 for name in EVENTS})
    crc_errors: int = 0
    frame_open: bool = False
    rows: int = 0

    def abort(self, event):
        self.events[event] += 1
        self.words.append((KIND_ABORT, EVENTS.index(event)))
        self.frame_open = False

    def receiving(self):
        return self.frame_open and self.rows < HEIGHT

    def fault(self, event):
        if self.receiving():
            self.abort(event)
        else:
            self.events[event] += 1

    def receive(self, burst, sot_error=False):
        # A start-of-transmission error comes alone or with its burst, which is decoded as usual.
        if sot_error:
            self.fault("sot_error")
            if not burst:
                return

        # A burst too short to hold a header is treated like a short line.
        if len(burst) < 4:
            self.fault("short_line")
            return

        status, header = check_header(burst)
        if status == "error":
            self.fault("header_error")
            return
        if status == "corrected":
            self.events["ecc_corrected"] += 1

        channel = header >> 6 & 0x3
        data_type = header & 0x3F
        value = header >> 8
        if channel != 0:
            return

        if data_type == DT_FRAME_START:
            if self.receiving():
                self.abort("early_frame_end")
            self.words.append((KIND_FRAME_START, value))
            self.frame_open = True
            self.rows = 0
        elif data_type == DT_FRAME_END:
            if self.receiving():
                self.abort("early_frame_end")
            self.frame_open = False
        elif data_type == DT_RAW12 and self.frame_open:
            self.receive_line(burst, value)

    def receive_line(self, burst, word_count):
        if self.rows == HEIGHT:
            self.events["extra_line"] += 1
            return
        if word_count != LINE_BYTES:
            self.abort("word_count_error")
            return

        payload = burst[4:4 + LINE_BYTES]
        whole_pixels = len(payload) // (TAPS * 3 // 2)
        pixels = pack_pixels(unpack_raw12(payload[:whole_pixels * 6]).reshape(-1, TAPS))
        self.words.extend((KIND_PIXEL, int(word)) for word in pixels)

        if len(burst) < 4 + LINE_BYTES + 2:
            self.abort("short_line")
            return

        received_crc = burst[4 + LINE_BYTES] | burst[5 + LINE_BYTES] << 8
        crc_error = int(crc16(payload) != received_crc)
        self.crc_errors += crc_error
        self.rows += 1
        complete = int(self.rows == HEIGHT)
        self.words.append((KIND_LINE_STATUS, crc_error | complete << 1))


@dataclass
class ReceivedFrame:
    number: int
    pixels: np.ndarray
    crc_rows: list


def collect_frames(words):
    """Rebuild complete frames from input FIFO words, as the core counts rows."""
    frames = []
    number = None
    rows = []
    line = []
    crc_rows = []
    for kind, data in words:
        if kind == KIND_FRAME_START:
            number, rows, line, crc_rows = data, [], [], []
        elif number is None:
            continue
        elif kind == KIND_PIXEL:
            line.append(data)
        elif kind == KIND_LINE_STATUS:
            if len(line) != WIDTH:
                raise ModelError(f"line of {len(line)} pixels")
            if data & 1:
                crc_rows.append(len(rows))
            rows.append(line)
            line = []
            if data & 2:
                if len(rows) != HEIGHT:
                    raise ModelError(f"frame complete after {len(rows)} rows")
                frames.append(ReceivedFrame(number, np.array(rows, dtype=np.uint64), crc_rows))
                number = None
        elif kind == KIND_ABORT:
            number = None
    return frames


# STABILIZING AND INVERSE TABLES

def stabilize(raw, vst):
    raw = np.asarray(raw, dtype=np.int64)
    entry = np.asarray(vst, dtype=np.int64)[raw >> 7]
    base = entry >> 8 & 0x3FF
    slope = entry & 0xFF
    return np.minimum(1023, base + ((slope * (raw & 0x7F)) >> 6))


def inverse(stable, ivst):
    stable = np.asarray(stable, dtype=np.int64)
    entry = np.asarray(ivst, dtype=np.int64)[stable >> 5]
    base = entry >> 8 & 0xFFF
    slope = entry & 0xFF
    return np.minimum(4095, base + ((slope * (stable & 0x1F)) >> 3))


# ERROR TERMS AND COLUMN SUMS

def shifted(stable, rows, dx, dy):
    height, width = stable.shape[:2]
    row_index = np.clip(np.asarray(rows) + dy, 0, height - 1)
    column_index = np.clip(np.arange(width) + dx, 0, width - 1)
    return stable[row_index][:, column_index]


def error_terms(stable):
    """e(x, r; k) for rows r = -2 .. 240, shape (25, 243, W)."""
    rows = np.arange(ERROR_FIRST_ROW, ERROR_FIRST_ROW + ERROR_ROWS)
    center = shifted(stable, rows, 0, 0)
    terms = np.empty((len(OFFSETS), ERROR_ROWS, stable.shape[1]), dtype=np.int64)
    for k, (dx, dy) in enumerate(OFFSETS):
        difference = center - shifted(stable, rows, dx, dy)
        terms[k] = np.minimum(ERROR_MAX, (difference * difference).sum(axis=-1))
    return terms


def column_sums_direct(terms):
    first = -ERROR_FIRST_ROW
    return (terms[:, first - 1:first - 1 + HEIGHT]
            + terms[:, first:first + HEIGHT]
            + terms[:, first + 1:first + 1 + HEIGHT])


def column_sums_recurrence(terms, first_subtract_row=1):
    """Column sums as the hardware keeps them: 16-bit registers updated once a pass."""
    first = -ERROR_FIRST_ROW
    sums = np.zeros((terms.shape[0], terms.shape[2]), dtype=np.int64)
    result = np.empty((terms.shape[0], HEIGHT, terms.shape[2]), dtype=np.int64)
    for center_row in range(-2, HEIGHT):
        sums = sums + terms[:, first + center_row + 1]
        if center_row >= first_subtract_row:
            sums = sums - terms[:, first + center_row - 2]
        sums &= COLUMN_SUM_MASK
        if center_row >= 0:
            result[:, center_row] = sums
    return result


def patch_distance(sums):
    left = np.concatenate([sums[..., :1], sums[..., :-1]], axis=-1)
    right = np.concatenate([sums[..., 1:], sums[..., -1:]], axis=-1)
    return left + sums + right


# WEIGHTS AND NORMALIZATION

@dataclass
class FilterResult:
    stable: np.ndarray
    column_sums: np.ndarray
    distance: np.ndarray
    weight: np.ndarray
    weight_sum: np.ndarray
    weighted: np.ndarray
    normalized: np.ndarray
    out: np.ndarray


def filter_from_column_sums(stable, sums, tables):
    distance = patch_distance(sums)
    index = np.minimum(distance >> tables.dist_shift, 63)
    weight = np.asarray(tables.weight, dtype=np.int64)[index]
    weight[CENTER] = tables.center_weight

    rows = np.arange(stable.shape[0])
    weight_sum = weight.sum(axis=0)
    weighted = np.zeros(stable.shape, dtype=np.int64)
    for k, (dx, dy) in enumerate(OFFSETS):
        weighted += weight[k][..., None] * shifted(stable, rows, dx, dy)

    total = weight_sum[..., None]
    rounded = (2 * weighted + total) // np.maximum(2 * total, 1)
    normalized = np.where(total == 0, stable, rounded)

    if distance.max() >= 1 << 18:
        raise ModelError("patch distance wider than 18 bits")
    if weight_sum.max() >= 1 << 13 or weighted.max() >= 1 << 23:
        raise ModelError("weight sums wider than 13 or 23 bits")
    if normalized.max() > 1023:
        raise ModelError("normalized tap above 1023")

    return FilterResult(
        stable=stable,
        column_sums=sums,
        distance=distance,
        weight=weight,
        weight_sum=weight_sum,
        weighted=weighted,
        normalized=normalized,
        out=inverse(normalized, tables.ivst),
    )


def filter_frame(raw, tables):
    """Filter one frame of raw taps (H, W, 4) and return the FilterResult."""
    tables.check()
    raw = np.asarray(raw, dtype=np.int64)
    if raw.shape != (HEIGHT, WIDTH, TAPS) or raw.min() < 0 or raw.max() > 4095:
        raise ModelError("raw frame must be 240 x 320 x 4 taps of 12 bits")

    stable = stabilize(raw, tables.vst)
    terms = error_terms(stable)
    sums = column_sums_recurrence(terms)
    if not np.array_equal(sums, column_sums_direct(terms)):
        raise ModelError("column-sum recurrence differs from the direct sum")
    return filter_from_column_sums(stable, sums, tables)


def receive_and_filter(bursts, tables):
    """Run bursts through the receiver and filter every complete frame."""
    receiver = Receiver()
    for burst in bursts:
        receiver.receive(burst)
    frames = collect_frames(receiver.words)
    results = [filter_frame(unpack_pixels(frame.pixels), tables) for frame in frames]
    return receiver, frames, results
