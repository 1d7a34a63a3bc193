diff --git a/model/aer_model.py b/model/aer_model.py
index c309255..52a2a48 100644
--- a/model/aer_model.py
+++ b/model/aer_model.py
@@ -13,9 +13,11 @@ PERIOD_MASK = 63
 TAG_MASK = 15
 EARLY_MAX = (1 << 20) - 1
 LATE_MAX = (1 << 20) - 1
-MOMENT_MAX = (1 << 24) - 1
+MOMENT_MAX = (1 << 23) - 1
 PHOTONS_MAX = (1 << 32) - 1
 TOTAL_MOMENT_MAX = (1 << 40) - 1
+FRAME_NUMBER_MASK = 65535
+NUMBERED_RECORDS = 16
 
 Snapshot = collections.namedtuple("Snapshot", "hits tag codes")
 Event = collections.namedtuple("Event", "period row column code")
@@ -129,6 +131,18 @@ def events_by_period(events):
     return periods
 
 
+# FRAME NUMBERS
+
+def wrap_number(frames_before):
+    return frames_before & FRAME_NUMBER_MASK
+
+
+def number_bit(frame_number, pixel):
+    if pixel >= NUMBERED_RECORDS:
+        return 0
+    return (wrap_number(frame_number) >> pixel) & 1
+
+
 # HISTOGRAM MODE
 
 def histogram(events):
@@ -180,9 +194,10 @@ def records(counts, boundary):
     return [pixel_record(bins, boundary) for bins in counts]
 
 
-def record_word(record):
+def record_word(record, frame_bit=0):
     moment, late, early = record
-    return (moment << 40) | (late << 20) | early
+    assert moment <= MOMENT_MAX and frame_bit in (0, 1)
+    return (frame_bit << 63) | (moment << 40) | (late << 20) | early
 
 
 def frame_totals(frame_records):
@@ -191,8 +206,38 @@ def frame_totals(frame_records):
     return photons, moment
 
 
-def histogram_beats(frame_records):
-    return [(record_word(record), pixel == PIXELS - 1) for pixel, record in enumerate(frame_records)]
+def histogram_beats(frame_records, frame_number):
+    return [(record_word(record, number_bit(frame_number, pixel)), pixel == PIXELS - 1)
+            for pixel, record in enumerate(frame_records)]
+
+
+def record_frame_number(beats):
+    """Put a frame's number together from bit 63 of its first 16 records."""
+    number = 0
+    for bit, (data, _) in enumerate(beats[:NUMBERED_RECORDS]):
+        number |= (data >> 63) << bit
+    return number
+
+
+def check_record_stream(beats, frame_records, frame_number):
+    """Check the records of one histogram frame against the model's records and return a list of faults."""
+    faults = []
+    if len(beats) != len(frame_records):
+        faults.append("%d records, expected %d" % (len(beats), len(frame_records)))
+    carried = record_frame_number(beats)
+    if carried != wrap_number(frame_number):
+        faults.append("records 0 to 15 carry frame number %d, expected %d" %
+                      (carried, wrap_number(frame_number)))
+    for pixel, ((data, last), record) in enumerate(zip(beats, frame_records)):
+        if record[0] > MOMENT_MAX:
+            faults.append("record %d: moment %d does not fit in 23 bits" % (pixel, record[0]))
+        if pixel >= NUMBERED_RECORDS and data >> 63:
+            faults.append("record %d: bit 63 set" % pixel)
+        if ((data >> 40) & MOMENT_MAX, (data >> 20) & LATE_MAX, data & EARLY_MAX) != tuple(record):
+            faults.append("record %d: moment, late or early differs from the model" % pixel)
+        if last != (pixel == PIXELS - 1):
+            faults.append("record %d: link_last is %d" % (pixel, last))
+    return faults
 
 
 # EVENT MODE
@@ -209,8 +254,8 @@ def event_beat(first, second=None):
     return data
 
 
-def event_beats(events):
-    """One legal beat sequence for a frame: events in period order, two per beat, then the empty last beat.
+def event_beats(events, frame_number):
+    """One legal beat sequence for a frame: events in period order, two per beat, then the numbered last beat.
 
     The order within a period and the pairing are free, so a link trace is
     compared with check_event_stream and not with this list.
@@ -219,7 +264,7 @@ def event_beats(events):
     beats = []
     for position in range(0, len(ordered), 2):
         beats.append((event_beat(*ordered[position:position + 2]), False))
-    beats.append((0, True))
+    beats.append((wrap_number(frame_number), True))
     return beats
 
 
@@ -227,7 +272,7 @@ def decode_field(field):
     return (field >> 24) & 1, (field >> 20) & 15, (field >> 15) & 31, (field >> 10) & 31, field & 1023
 
 
-def check_event_stream(beats, frame_events):
+def check_event_stream(beats, frame_events, frame_number):
     """Check the event beats of one frame against its events and return a list of faults.
 
     The link carries only 4-bit tags, so the expected periods are consumed in
@@ -245,6 +290,11 @@ def check_event_stream(beats, frame_events):
         if last:
             if first[0] or second[0]:
                 faults.append("beat %d: link_last beat carries an event" % number)
+            elif data >> 16:
+                faults.append("beat %d: bits 63:16 of the link_last beat not zero" % number)
+            if data & FRAME_NUMBER_MASK != wrap_number(frame_number):
+                faults.append("beat %d: frame number %d, expected %d" %
+                              (number, data & FRAME_NUMBER_MASK, wrap_number(frame_number)))
             if number != len(beats) - 1:
                 faults.append("beat %d: link_last before the end of the frame" % number)
             continue
@@ -283,6 +333,13 @@ def self_test():
     def expect(name, got, want):
         checks.append((name, got == want, got, want))
 
+    def refused(function, *arguments):
+        try:
+            function(*arguments)
+        except AssertionError:
+            return True
+        return False
+
     # Row 3, column 5 is pixel 101 (bits 6, 5, 2, 0). Code 453 is bin 7.
     expect("bank of row 3 column 5 code 453", bank_of(3, 5, 453), (1, 0, 50, 1))
     expect("bin held by bank 0 lane 1 of pixel 101", bin_of_lane(0, 1, 101), 7)
@@ -318,15 +375,60 @@ def self_test():
     expect("beat of two events", event_beat(event, Event(16, 0, 0, 0)), 24284613 + 16777216 * 2 ** 25)
 
     frame = [Event(4, 0, 1, 7), Event(4, 2, 3, 9), Event(5, 1, 1, 11)]
-    expect("canonical beats", len(event_beats(frame)), 3)
+    expect("canonical beats", len(event_beats(frame, 0)), 3)
     swapped = [(event_beat(frame[1], frame[0]), False), (event_beat(frame[2]), False), (0, True)]
-    expect("reordered within a period", check_event_stream(swapped, frame), [])
+    expect("reordered within a period", check_event_stream(swapped, frame, 0), [])
     crossed = [(event_beat(frame[2], frame[0]), False), (event_beat(frame[1]), False), (0, True)]
-    expect("reordered across periods", len(check_event_stream(crossed, frame)) > 0, True)
+    expect("reordered across periods", len(check_event_stream(crossed, frame, 0)) > 0, True)
 
     image = bank_image(counts)
     expect("readout de-rotation", read_pixel(image, 34), counts[34])
 
+    # End-of-frame beat
+    numbered = event_beats(frame, 41)
+    expect("end-of-frame beat of frame 41", numbered[-1], (41, True))
+    expect("numbered event frame", check_event_stream(numbered, frame, 41), [])
+    expect("wrong end-of-frame number", check_event_stream(numbered, frame, 42),
+           ["beat 2: frame number 41, expected 42"])
+    stray = numbered[:-1] + [(41 | 1 << 16, True)]
+    expect("end-of-frame bit 16", check_event_stream(stray, frame, 41),
+           ["beat 2: bits 63:16 of the link_last beat not zero"])
+    expect("end-of-frame beat of frame 65,535", event_beats([], 65535), [(65535, True)])
+    expect("end-of-frame beat after the wrap", event_beats([], 65536), [(0, True)])
+
+    # Numbered records
+    expect("record word with a number bit", record_word((28, 2, 8), 1),
+           2 ** 63 + 28 * 2 ** 40 + 2 * 2 ** 20 + 8)
+    expect("full moment leaves bit 63 clear", record_word((120 * 65535, 0, 16 * 65535)) >> 63, 0)
+    expect("24-bit moment refused", refused(record_word, (1 << 23, 0, 0)), True)
+    frame_records = records(counts, 8)
+    beats = histogram_beats(frame_records, 0xA5C3)
+    expect("number from records 0 to 15", record_frame_number(beats), 0xA5C3)
+    expect("bit 63 of records 16 to 1023", sum(data >> 63 for data, _ in beats[NUMBERED_RECORDS:]), 0)
+    expect("numbered histogram frame", check_record_stream(beats, frame_records, 0xA5C3), [])
+    expect("wrong record number", check_record_stream(beats, frame_records, 0xA5C2),
+           ["records 0 to 15 carry frame number 42435, expected 42434"])
+    marked = list(beats)
+    marked[16] = (beats[16][0] | 1 << 63, False)
+    expect("number bit in record 16", check_record_stream(marked, frame_records, 0xA5C3),
+           ["record 16: bit 63 set"])
+    wide_records = list(frame_records)
+    wide_records[20] = ((1 << 23) + 5, 0, 0)
+    wide = list(beats)
+    wide[20] = (((1 << 23) + 5) << 40, False)
+    expect("moment over 23 bits", check_record_stream(wide, wide_records, 0xA5C3)[:2],
+           ["record 20: moment 8388613 does not fit in 23 bits", "record 20: bit 63 set"])
+
+    # Numbers across modes and the wrap
+    modes = ["histogram", "event", "histogram", "histogram", "event", "event"]
+    link_numbers = []
+    for frames_before, mode in enumerate(modes, 65533):
+        if mode == "event":
+            link_numbers.append(event_beats(frame, frames_before)[-1][0])
+        else:
+            link_numbers.append(record_frame_number(histogram_beats(frame_records, frames_before)))
+    expect("frames 65,533 to 65,538 on the link", link_numbers, [65533, 65534, 65535, 0, 1, 2])
+
     failed = [check for check in checks if not check[1]]
     for name, _, got, want in failed:
         print("FAIL %s: got %r, expected %r" % (name, got, want))
