#!/usr/bin/env python3
import argparse
import collections
import sys

LN2_Q64 = 0xB17217F7D1CF79AB

BINS = 2048
POWERS = 2 * BINS
BLOCK_BINS = 32
GROUPS = POWERS // 4
STAGES = 5
END_STAGE = 7
POWER_MAX = 2**32 - 1
HALF_BIN_FACTOR = 40425
SCALED_MAX = 65535
SUM_MAX = 2**21 - 1

STAGE_HARMONICS = (
    (16, 32),
    (8, 16, 24, 32),
    tuple(range(4, 33, 4)),
    tuple(range(2, 33, 2)),
    tuple(range(1, 33)),
)

Record = collections.namedtuple("Record", "number stage index value")


def bin_powers(bins):
    """Return (P, H) for the 2,048 (i, q) bins of a frame, with X(2048) = 0."""
    if len(bins) != BINS:
        raise ValueError(f"a frame has {BINS} bins, got {len(bins)}")

    padded = list(bins) + [(0, 0)]
    powers = []
    half_powers = []
    for k in range(BINS):
        i, q = padded[k]
        i_next, q_next = padded[k + 1]
        powers.append(min(i * i + q * q, POWER_MAX))
        difference = (i - i_next) ** 2 + (q - q_next) ** 2
        half_powers.append(min(HALF_BIN_FACTOR * difference // 65536, POWER_MAX))
    return powers, half_powers


def lower_median(values):
    """Return the 16th smallest of 32 values, counting repeats."""
    if len(values) != BLOCK_BINS:
        raise ValueError(f"a block has {BLOCK_BINS} powers, got {len(values)}")
    return sorted(values)[BLOCK_BINS // 2 - 1]


def reciprocal(median):
    """Return ln 2 / median in Q64 with all but its 24 leading bits cleared, 0 for median 0."""
    if median == 0:
        return 0

    quotient = LN2_Q64 // median
    drop = max(quotient.bit_length() - 24, 0)
    return (quotient >> drop) << drop


def scale(x, r):
    """Return min(rne(x * r / 2**56), 65535)."""
    quotient, remainder = divmod(x * r, 2**56)
    half = 2**55
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return min(quotient, SCALED_MAX)


def scaled_powers(bins):
    """Return the 4,096 scaled powers of a good frame: index 2k is P(k), 2k + 1 is H(k)."""
    powers, half_powers = bin_powers(bins)

    scaled = []
    for start in range(0, BINS, BLOCK_BINS):
        r = reciprocal(lower_median(powers[start:start + BLOCK_BINS]))
        for k in range(start, start + BLOCK_BINS):
            scaled.append(scale(powers[k], r))
            scaled.append(scale(half_powers[k], r))
    return scaled


def harmonic_index(m, h):
    """Return the power index of harmonic h of top index m, m * h / 32 rounded half up."""
    return (m * h + 16) // 32


def stage_sums(scaled):
    """Return, for each of the 4,096 top indices, the five stage sums by stage code."""
    if len(scaled) != POWERS:
        raise ValueError(f"a segment has {POWERS} powers, got {len(scaled)}")

    sums = []
    for m in range(POWERS):
        sums.append(tuple(sum(scaled[harmonic_index(m, h)] for h in harmonics) for harmonics in STAGE_HARMONICS))
    return sums


def encode_record(number, stage, index, value):
    """Return the 64-bit record word."""
    if not 0 <= number < 1024:
        raise ValueError(f"segment number {number} is not 10 bits")
    if stage not in range(STAGES) and stage != END_STAGE:
        raise ValueError(f"stage code {stage} is not 0 to 4 or 7")
    if not 0 <= index < POWERS:
        raise ValueError(f"index {index} is not 12 bits")
    if not 0 <= value <= SUM_MAX:
        raise ValueError(f"sum {value} is not 21 bits")
    return number << 36 | stage << 33 | index << 21 | value


def decode_record(word):
    """Return Record(number, stage, index, value) of a 64-bit record word."""
    if word >> 46:
        raise ValueError(f"record {word:016x} has bits above 45 set")
    return Record((word >> 36) & 0x3FF, (word >> 33) & 0x7, (word >> 21) & 0xFFF, word & SUM_MAX)


def sum_records(number, sums, thresholds):
    """Return the records of a segment from its stage sums, end-of-segment record last."""
    if len(thresholds) != STAGES:
        raise ValueError(f"{STAGES} thresholds needed, got {len(thresholds)}")
    for threshold in thresholds:
        if not 0 <= threshold <= SUM_MAX:
            raise ValueError(f"threshold {threshold} is not 21 bits")

    records = []
    for group in range(GROUPS):
        indices = range(4 * group, 4 * group + 4)
        for stage in range(STAGES):
            for m in indices:
                if sums[m][stage] >= thresholds[stage]:
                    records.append(encode_record(number, stage, m, sums[m][stage]))

    records.append(encode_record(number, END_STAGE, 0, len(records)))
    return records


def segment_records(number, scaled, thresholds):
    """Return the records of a segment, end-of-segment record included."""
    return sum_records(number, stage_sums(scaled), thresholds)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def frames(beats):
    """Split accepted beats (tdata, tlast) into frames.

    Each frame is a dict with number, good, in_step, counted_error and bins,
    where bins lists its (i, q) pairs. A frame still open after the last beat
    is not returned.
    """
    result = []
    number = 0
    in_step = True
    bins = []
    early_tlast = False

    for tdata, tlast in beats:
        bins.append((signed16(tdata), signed16(tdata >> 16)))
        last_bin = len(bins) == BINS
        if not (tlast or last_bin):
            continue

        good = in_step and bool(tlast) and last_bin
        result.append({
            "number": number,
            "good": good,
            "in_step": in_step,
            "counted_error": in_step and not good,
            "bins": bins,
        })

        number = (number + 1) % 1024
        in_step = bool(tlast)
        bins = []
    return result


def run(beats, thresholds):
    """Return (records, counts) for a stream of accepted beats.

    thresholds is a list of five ints for every segment, or a callable taking
    (good segment ordinal, segment number) and returning five ints. counts
    holds segments (end-of-segment records), records (hit records) and
    framing_errors.
    """
    records = []
    counts = {"segments": 0, "records": 0, "framing_errors": 0}

    for frame in frames(beats):
        if frame["counted_error"]:
            counts["framing_errors"] += 1
        if not frame["good"]:
            continue

        if callable(thresholds):
            segment_thresholds = thresholds(counts["segments"], frame["number"])
        else:
            segment_thresholds = thresholds
        segment = segment_records(frame["number"], scaled_powers(frame["bins"]), segment_thresholds)

        records.extend(segment)
        counts["segments"] += 1
        counts["records"] += len(segment) - 1
    return records, counts


def read_beats(path):
    beats = []
    with open(path) as lines:
        for line in lines:
            word = line.split("#")[0].strip()
            if not word:
                continue
            value = int(word, 16)
            beats.append((value & 0xFFFFFFFF, (value >> 32) & 1))
    return beats


def read_thresholds(path):
    sets = []
    with open(path) as lines:
        for line in lines:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != STAGES:
                raise ValueError(f"{path}: {STAGES} thresholds per line, got {len(fields)}")
            sets.append([int(field, 16) for field in fields])
    if not sets:
        raise ValueError(f"{path}: no thresholds")
    return sets


def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Print the records that Durazno-HSE sends for a stream of spectrum beats.")
    parser.add_argument("beats", help="one accepted beat a line, 9 hex digits: tlast in bit 32, tdata in bits 31:0")
    parser.add_argument("thresholds", help="five hex thresholds a line by stage code, one line per searched "
                                           "segment, the last line used for all later segments")
    parser.add_argument("--counts", action="store_true",
                        help="print segment, record and framing error counts to standard error")
    options = parser.parse_args(arguments)

    sets = read_thresholds(options.thresholds)
    records, counts = run(read_beats(options.beats), lambda ordinal, number: sets[min(ordinal, len(sets) - 1)])

    sys.stdout.writelines(f"{word:016x}\n" for word in records)
    if options.counts:
        print(f"segments {counts['segments']} records {counts['records']} "
              f"framing_errors {counts['framing_errors']}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
