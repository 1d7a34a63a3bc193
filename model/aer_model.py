#!/usr/bin/env python3
import collections
import sys

COLUMNS = 32
ROWS = 32
PIXELS = 1024
BINS = 16
BANK_INDEXES = 4
WORDS = 512
COUNT_MAX = 65535
PERIOD_MASK = 63
TAG_MASK = 15
EARLY_MAX = (1 << 20) - 1
LATE_MAX = (1 << 20) - 1
MOMENT_MAX = (1 << 23) - 1
PHOTONS_MAX = (1 << 32) - 1
TOTAL_MOMENT_MAX = (1 << 40) - 1
FRAME_NUMBER_MASK = 65535
NUMBERED_RECORDS = 16

Snapshot = collections.namedtuple("Snapshot", "hits tag codes")
Event = collections.namedtuple("Event", "period row column code")
Frame = collections.namedtuple("Frame", "mode length boundary")


# PIXEL AND BANK MAPPING

def pixel_of(row, column):
    return 32 * row + column


def bin_of(code):
    return (code >> 6) & 15


def rotation_of(pixel):
    return (((pixel >> 1) & 3) + ((pixel >> 5) & 3)) % 4


def bank_of(row, column, code):
    pixel = pixel_of(row, column)
    bin_number = bin_of(code)
    group = pixel & 1
    index = ((bin_number & 3) + rotation_of(pixel)) % 4
    word = pixel >> 1
    lane = bin_number >> 2
    return group, index, word, lane


def bin_of_lane(index, lane, pixel):
    return 4 * lane + (index - rotation_of(pixel)) % 4


def pixel_of_word(group, word):
    return 2 * word + group


# PERIOD NUMBERS AND TAGS

def le(a, b):
    return ((b - a) & PERIOD_MASK) < 32


def expected_tag(period):
    return period & TAG_MASK


def seed_period(columns):
    return columns[0][0].tag & TAG_MASK


def number_snapshots(columns, seed=None):
    """Give every snapshot its period and return the events and the tag error count.

    Periods are wide integers here, and the 6-bit period number is period & 63.
    The i-th snapshot of every column is period seed + i, whatever its tag says.
    """
    if seed is None:
        seed = seed_period(columns)
    events = []
    tag_errors = 0
    for column, snapshots in enumerate(columns):
        for index, snapshot in enumerate(snapshots):
            period = seed + index
            if snapshot.tag != expected_tag(period):
                tag_errors += 1
            hits = snapshot.hits
            row = 0
            while hits:
                if hits & 1:
                    events.append(Event(period, row, column, snapshot.codes[row]))
                hits >>= 1
                row += 1
    return events, tag_errors


def effective_length(length):
    return max(1, length)


def effective_boundary(boundary):
    return min(16, boundary)


def frame_periods(first_period, frames):
    start = first_period
    bounds = []
    for frame in frames:
        end = start + effective_length(frame.length)
        bounds.append((start, end))
        start = end
    return bounds


def split_frames(events, first_period, frames):
    bounds = frame_periods(first_period, frames)
    parts = [[] for _ in frames]
    for event in events:
        for number, (start, end) in enumerate(bounds):
            if start <= event.period < end:
                parts[number].append(event)
                break
    return parts


def events_by_period(events):
    periods = collections.defaultdict(collections.Counter)
    for event in events:
        periods[event.period][(event.row, event.column, event.code)] += 1
    return periods


# FRAME NUMBERS

def wrap_number(frames_before):
    return frames_before & FRAME_NUMBER_MASK


def number_bit(frame_number, pixel):
    if pixel >= NUMBERED_RECORDS:
        return 0
    return (wrap_number(frame_number) >> pixel) & 1


# HISTOGRAM MODE

def histogram(events):
    """Return the 1,024 x 16 bin counts of one frame and the increments lost to saturation."""
    counts = [[0] * BINS for _ in range(PIXELS)]
    clamped = 0
    for event in events:
        bins = counts[pixel_of(event.row, event.column)]
        bin_number = bin_of(event.code)
        if bins[bin_number] == COUNT_MAX:
            clamped += 1
        else:
            bins[bin_number] += 1
    return counts, clamped


def bank_image(counts):
    """Lay the bin counts out as the eight banks hold them, bank (g, k) word w lane l."""
    banks = {(group, index): [[0] * 4 for _ in range(WORDS)]
             for group in range(2) for index in range(BANK_INDEXES)}
    for pixel in range(PIXELS):
        row, column = divmod(pixel, 32)
        for bin_number in range(BINS):
            group, index, word, lane = bank_of(row, column, bin_number << 6)
            banks[(group, index)][word][lane] = counts[pixel][bin_number]
    return banks


def read_pixel(banks, pixel):
    group = pixel & 1
    word = pixel >> 1
    bins = [0] * BINS
    for index in range(BANK_INDEXES):
        for lane in range(4):
            bins[bin_of_lane(index, lane, pixel)] = banks[(group, index)][word][lane]
    return bins


def pixel_record(bins, boundary):
    split = effective_boundary(boundary)
    early = sum(bins[:split])
    late = sum(bins[split:])
    moment = sum(number * count for number, count in enumerate(bins))
    assert early <= EARLY_MAX and late <= LATE_MAX and moment <= MOMENT_MAX
    return moment, late, early


def records(counts, boundary):
    return [pixel_record(bins, boundary) for bins in counts]


def record_word(record, frame_bit=0):
    moment, late, early = record
    assert moment <= MOMENT_MAX and frame_bit in (0, 1)
    return (frame_bit << 63) | (moment << 40) | (late << 20) | early


def frame_totals(frame_records):
    photons = min(PHOTONS_MAX, sum(late + early for _, late, early in frame_records))
    moment = min(TOTAL_MOMENT_MAX, sum(moment for moment, _, _ in frame_records))
    return photons, moment


def histogram_beats(frame_records, frame_number):
    return [(record_word(record, number_bit(frame_number, pixel)), pixel == PIXELS - 1)
            for pixel, record in enumerate(frame_records)]


def record_frame_number(beats):
    """Put a frame's number together from bit 63 of its first 16 records."""
    number = 0
    for bit, (data, _) in enumerate(beats[:NUMBERED_RECORDS]):
        number |= (data >> 63) << bit
    return number


def check_record_stream(beats, frame_records, frame_number):
    """Check the records of one histogram frame against the model's records and return a list of faults."""
    faults = []
    if len(beats) != len(frame_records):
        faults.append("%d records, expected %d" % (len(beats), len(frame_records)))
    carried = record_frame_number(beats)
    if carried != wrap_number(frame_number):
        faults.append("records 0 to 15 carry frame number %d, expected %d" %
                      (carried, wrap_number(frame_number)))
    for pixel, ((data, last), record) in enumerate(zip(beats, frame_records)):
        if record[0] > MOMENT_MAX:
            faults.append("record %d: moment %d does not fit in 23 bits" % (pixel, record[0]))
        if pixel >= NUMBERED_RECORDS and data >> 63:
            faults.append("record %d: bit 63 set" % pixel)
        if ((data >> 40) & MOMENT_MAX, (data >> 20) & LATE_MAX, data & EARLY_MAX) != tuple(record):
            faults.append("record %d: moment, late or early differs from the model" % pixel)
        if last != (pixel == PIXELS - 1):
            faults.append("record %d: link_last is %d" % (pixel, last))
    return faults


# EVENT MODE

def event_field(event):
    return ((1 << 24) | (expected_tag(event.period) << 20) | (event.column << 15)
            | (event.row << 10) | event.code)


def event_beat(first, second=None):
    data = event_field(first)
    if second is not None:
        data |= event_field(second) << 25
    return data


def event_beats(events, frame_number):
    """One legal beat sequence for a frame: events in period order, two per beat, then the numbered last beat.

    The order within a period and the pairing are free, so a link trace is
    compared with check_event_stream and not with this list.
    """
    ordered = sorted(events, key=lambda event: event.period)
    beats = []
    for position in range(0, len(ordered), 2):
        beats.append((event_beat(*ordered[position:position + 2]), False))
    beats.append((wrap_number(frame_number), True))
    return beats


def decode_field(field):
    return (field >> 24) & 1, (field >> 20) & 15, (field >> 15) & 31, (field >> 10) & 31, field & 1023


def check_event_stream(beats, frame_events, frame_number):
    """Check the event beats of one frame against its events and return a list of faults.

    The link carries only 4-bit tags, so the expected periods are consumed in
    order and every event must belong to the oldest period with events left.
    """
    faults = []
    pending = events_by_period(frame_events)
    periods = sorted(pending)
    current = 0
    for number, (data, last) in enumerate(beats):
        if data >> 50:
            faults.append("beat %d: bits 63:50 not zero" % number)
        first = decode_field(data & ((1 << 25) - 1))
        second = decode_field((data >> 25) & ((1 << 25) - 1))
        if last:
            if first[0] or second[0]:
                faults.append("beat %d: link_last beat carries an event" % number)
            elif data >> 16:
                faults.append("beat %d: bits 63:16 of the link_last beat not zero" % number)
            if data & FRAME_NUMBER_MASK != wrap_number(frame_number):
                faults.append("beat %d: frame number %d, expected %d" %
                              (number, data & FRAME_NUMBER_MASK, wrap_number(frame_number)))
            if number != len(beats) - 1:
                faults.append("beat %d: link_last before the end of the frame" % number)
            continue
        if second[0] and not first[0]:
            faults.append("beat %d: event 1 valid without event 0" % number)
        if not first[0]:
            faults.append("beat %d: beat without an event" % number)
        for valid, tag, column, row, code in (first, second):
            if not valid:
                continue
            while current < len(periods) and not +pending[periods[current]]:
                current += 1
            if current == len(periods):
                faults.append("beat %d: event beyond the frame's events" % number)
                continue
            period = periods[current]
            key = (row, column, code)
            if tag != expected_tag(period) or pending[period][key] == 0:
                faults.append("beat %d: event row %d column %d code %d is not of period %d" %
                              (number, row, column, code, period))
                continue
            pending[period][key] -= 1
    if not beats or not beats[-1][1]:
        faults.append("frame does not end with a link_last beat")
    left = sum(sum(counter.values()) for counter in pending.values())
    if left:
        faults.append("%d events of the frame never sent" % left)
    return faults


# SELF-TEST

def self_test():
    checks = []

    def expect(name, got, want):
        checks.append((name, got == want, got, want))

    def refused(function, *arguments):
        try:
            function(*arguments)
        except AssertionError:
            return True
        return False

    # Row 3, column 5 is pixel 101 (bits 6, 5, 2, 0). Code 453 is bin 7.
    expect("bank of row 3 column 5 code 453", bank_of(3, 5, 453), (1, 0, 50, 1))
    expect("bin held by bank 0 lane 1 of pixel 101", bin_of_lane(0, 1, 101), 7)
    expect("bank of row 0 column 0 code 0", bank_of(0, 0, 0), (0, 0, 0, 0))
    expect("bank of row 31 column 31 code 1023", bank_of(31, 31, 1023), (1, 1, 511, 3))

    bins = [0] * BINS
    bins[0] = 3
    bins[2] = 5
    bins[9] = 2
    expect("record with boundary 8", pixel_record(bins, 8), (28, 2, 8))
    expect("record with boundary 20", pixel_record(bins, 20), (28, 0, 10))
    expect("record word", record_word((28, 2, 8)), 28 * 2 ** 40 + 2 * 2 ** 20 + 8)

    full = [COUNT_MAX] * BINS
    expect("record of a full pixel", pixel_record(full, 16), (120 * 65535, 0, 16 * 65535))

    many = [Event(0, 1, 2, 64)] * 65537
    counts, clamped = histogram(many)
    expect("saturated bin", counts[34][1], 65535)
    expect("clamped increments", clamped, 2)

    columns = [[Snapshot(0, 5, {})] for _ in range(COLUMNS)]
    columns[1] = [Snapshot(1, 5, {0: 10}), Snapshot(0, 6, {}), Snapshot(4, 8, {2: 20})]
    events, tag_errors = number_snapshots(columns)
    expect("periods from the seed", events, [Event(5, 0, 1, 10), Event(7, 2, 1, 20)])
    expect("tag errors", tag_errors, 1)

    expect("frame bounds", frame_periods(5, [Frame(0, 0, 8), Frame(0, 3, 8)]), [(5, 6), (6, 9)])

    event = Event(7, 3, 5, 453)
    expect("event field", event_field(event), 24284613)
    expect("beat of two events", event_beat(event, Event(16, 0, 0, 0)), 24284613 + 16777216 * 2 ** 25)

    frame = [Event(4, 0, 1, 7), Event(4, 2, 3, 9), Event(5, 1, 1, 11)]
    expect("canonical beats", len(event_beats(frame, 0)), 3)
    swapped = [(event_beat(frame[1], frame[0]), False), (event_beat(frame[2]), False), (0, True)]
    expect("reordered within a period", check_event_stream(swapped, frame, 0), [])
    crossed = [(event_beat(frame[2], frame[0]), False), (event_beat(frame[1]), False), (0, True)]
    expect("reordered across periods", len(check_event_stream(crossed, frame, 0)) > 0, True)

    image = bank_image(counts)
    expect("readout de-rotation", read_pixel(image, 34), counts[34])

    # End-of-frame beat
    numbered = event_beats(frame, 41)
    expect("end-of-frame beat of frame 41", numbered[-1], (41, True))
    expect("numbered event frame", check_event_stream(numbered, frame, 41), [])
    expect("wrong end-of-frame number", check_event_stream(numbered, frame, 42),
           ["beat 2: frame number 41, expected 42"])
    stray = numbered[:-1] + [(41 | 1 << 16, True)]
    expect("end-of-frame bit 16", check_event_stream(stray, frame, 41),
           ["beat 2: bits 63:16 of the link_last beat not zero"])
    expect("end-of-frame beat of frame 65,535", event_beats([], 65535), [(65535, True)])
    expect("end-of-frame beat after the wrap", event_beats([], 65536), [(0, True)])

    # Numbered records
    expect("record word with a number bit", record_word((28, 2, 8), 1),
           2 ** 63 + 28 * 2 ** 40 + 2 * 2 ** 20 + 8)
    expect("full moment leaves bit 63 clear", record_word((120 * 65535, 0, 16 * 65535)) >> 63, 0)
    expect("24-bit moment refused", refused(record_word, (1 << 23, 0, 0)), True)
    frame_records = records(counts, 8)
    beats = histogram_beats(frame_records, 0xA5C3)
    expect("number from records 0 to 15", record_frame_number(beats), 0xA5C3)
    expect("bit 63 of records 16 to 1023", sum(data >> 63 for data, _ in beats[NUMBERED_RECORDS:]), 0)
    expect("numbered histogram frame", check_record_stream(beats, frame_records, 0xA5C3), [])
    expect("wrong record number", check_record_stream(beats, frame_records, 0xA5C2),
           ["records 0 to 15 carry frame number 42435, expected 42434"])
    marked = list(beats)
    marked[16] = (beats[16][0] | 1 << 63, False)
    expect("number bit in record 16", check_record_stream(marked, frame_records, 0xA5C3),
           ["record 16: bit 63 set"])
    wide_records = list(frame_records)
    wide_records[20] = ((1 << 23) + 5, 0, 0)
    wide = list(beats)
    wide[20] = (((1 << 23) + 5) << 40, False)
    expect("moment over 23 bits", check_record_stream(wide, wide_records, 0xA5C3)[:2],
           ["record 20: moment 8388613 does not fit in 23 bits", "record 20: bit 63 set"])

    # Numbers across modes and the wrap
    modes = ["histogram", "event", "histogram", "histogram", "event", "event"]
    link_numbers = []
    for frames_before, mode in enumerate(modes, 65533):
        if mode == "event":
            link_numbers.append(event_beats(frame, frames_before)[-1][0])
        else:
            link_numbers.append(record_frame_number(histogram_beats(frame_records, frames_before)))
    expect("frames 65,533 to 65,538 on the link", link_numbers, [65533, 65534, 65535, 0, 1, 2])

    failed = [check for check in checks if not check[1]]
    for name, _, got, want in failed:
        print("FAIL %s: got %r, expected %r" % (name, got, want))
    print("aer_model self-test: %d of %d checks passed" % (len(checks) - len(failed), len(checks)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(self_test())
