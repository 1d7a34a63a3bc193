diff --git a/tb/README.rst b/tb/README.rst
index c85a82e..099d82d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -47,6 +47,7 @@ The checks run in every cycle of every run.
   Each frame ends with exactly one such beat, after every event of the frame and with every column past its end.
 - Ties: in the tie case of ``+test=ordering`` the order inside one period is checked exactly, against the round-robin of the first-level nodes (see below).
 - Records: 1,024 records in pixel order, each equal to the model's early, late and moment sums with the frame's own boundary, with ``link_last`` on pixel 1023 only.
+  The moment is read from ``[62:40]``.
   Bins count to 65,535 and saturate.
 - Link: ``link_data`` and ``link_last`` are held while ``link_valid`` is high and ``link_ready`` low.
 - Reset: while ``rst_n`` is low, ``col_ready``, ``col_grant_valid`` and ``link_valid`` are low.
@@ -64,6 +65,23 @@ The bench learns the end when the frame closes, with every column at one period.
 In the dark-quarter case the end-of-frame beat must follow the frame's last snapshot within 64 cycles plus half a cycle per event still outstanding.
 The specification gives no figure for this, so the bench uses it only as a guard against a watermark that stops moving.
 
+Frame numbers
+-------------
+
+Frames are numbered in the order in which they close on the link, from 0 for the first frame after each ``rst_n``, modulo 65,536.
+Neither a mode change, ``reg_rst_n`` alone nor ``COUNTER_CLEAR`` restarts the count, so the model keeps it through them.
+
+- The ``link_last`` beat of an event frame must equal the frame's number in ``[15:0]`` with every other bit zero, bits 24 and 49 included.
+- Bit 63 of records 0 to 15 of a histogram frame is gathered into a 16-bit number, which must equal the frame's number once record 15 has passed.
+  Bit 63 of records 16 to 1,023 must be zero.
+- ``ID`` must read 0x41455202.
+
+These checks run in every run in which a frame ends, and numbers 0 after a reset are seen in every run that pulses ``rst_n``.
+Within a bench run the numbers stay below 512, so bits 9 to 15 of the number never rise there.
+The wrap from 65,535 to 0 is simulated with the formatter alone by ``make frame-number-wrap``: 65,537 end-of-frame beats in event mode, then 65,537 histogram frames, with a random ``link_ready`` near the start, the end and the wrap.
+Histogram frames near the start, the end and the wrap have all 1,024 records and the others 17 to 24 to keep the run under a few seconds, which the formatter allows because its record index is cleared by each last record.
+Every number is checked, and after ``rst_n`` the count starts from 0 again in either mode.
+
 Settings are written only where the frame start they act on is not in doubt: while idle, early in an acquisition with more than 80 periods to go, or during a readout with fewer than 700 records sent.
 
 Runs
@@ -79,8 +97,8 @@ Runs
      - histogram mode, 14,000 periods, 3.2 hits per period on average over all pixels, every column presents a snapshot in every cycle, decay codes, link always ready
      - figures ``events_per_cycle`` and ``readout_cycles``; R3, R4, R10
    * - ``+test=events``
-     - the same load in event mode, then eight frames of eight periods with hits in every other frame
-     - figure ``link_events_per_cycle``; R2, R20, S4
+     - the same load in event mode, then eight frames of eight periods with hits in every other frame, then 300 frames of one period, three histogram frames back to back, a counter clear, ``reg_rst_n`` alone and three event frames
+     - figure ``link_events_per_cycle``; R2, R20, S4, E1
    * - ``+test=latency``
      - ten single hits in columns of all four trees, other columns empty, then one single hit on each bank in histogram mode
      - figure ``latency_cycles``; R19
@@ -220,3 +238,15 @@ We built the bench against the mutants check's own mutant netlist (``mutants/mut
        The tail bursts reach this case
      - Traces are identical except in ``+test=ordering``, where ``col_ready`` rises one cycle early after two tail bursts.
        The four figures do not move (2.0000, 2.0000, 1,024 and 11)
+
+Release 1.1
+-----------
+
+On release 1.1's patched RTL the default draw moved, and the sign-off of run R10 caught 26 of 30 over all modules (survivors 15, 20, 21, 24) and 18 of 20 in the control logic (survivors 96, 106).
+No mutant of that draw lies in the new logic. On the first form of the patch, the bench caught 12 mutants of the new logic built by hand (counter bits, index clear and gate, marker mask, reset, step conditions) but one, bit 9 stuck at 0, which the wrap simulation caught.
+Survivor 15 is new: ``u_formatter.entry_data`` is never reset, a line of release 1.0 that the draw had not reached before.
+An entry is written before the link register or the frame number can read it, because the link register loads an entry only while the buffer holds a beat, and the number and the record index step only on a pop.
+We traced it as the survivors above, with the bench built against the check's mutant netlist of R10's release run, once with ``+signoff_mutant=15`` and once with no mutant selected.
+Each of the twelve runs ran from zeroed flops and again with ``+verilator+rand+reset+1``, and all 24 pairs gave identical traces of every output at every ``clk`` edge, from 6,328 to 72,298 cycles long.
+The unreset entry holds ones from power-on until its first write in every run started with flops at one, and keeps a stale beat across ``rst_n`` in ``+test=resets``, ``+test=ordering`` and ``+test=mixed +seed=1``, yet it is written again before the link register reads it in every run.
+Flops started at random values were not run.
diff --git a/tb/aer_tb.sv b/tb/aer_tb.sv
index 47b4301..b503160 100644
--- a/tb/aer_tb.sv
+++ b/tb/aer_tb.sv
@@ -8,6 +8,8 @@ module aer_tb;
   localparam int PIXELS = 1024;
   localparam int BINS = 16;
   localparam int COUNT_MAX = 65535;
+  localparam int NUMBER_W = 16;
+  localparam int MOMENT_W = 23;
   localparam int CLEAR_PASS_CYCLES = 512;
   localparam int SPAN = 20;  // admission span of the specification
   localparam real RESET_NS = 120.0;       // minimum length of either reset
@@ -29,7 +31,7 @@ module aer_tb;
   localparam logic [7:0] ADDR_FRAME_PHOTONS = 8'h10;
   localparam logic [7:0] ADDR_MOMENT_LOW = 8'h11;
   localparam logic [7:0] ADDR_MOMENT_HIGH = 8'h12;
-  localparam logic [31:0] ID_VALUE = 32'h41455201;
+  localparam logic [31:0] ID_VALUE = 32'h41455202;
 
   localparam int COUNT_EVENTS = 0;
   localparam int COUNT_FRAMES = 1;
@@ -243,6 +245,8 @@ module aer_tb;
   frame_record frames [$];
   int acq_frame = -1;
   int link_frame = 0;
+  int first_numbered_frame = 0;           // first frame after the last rst_n, numbered 0
+  logic [NUMBER_W-1:0] record_number;     // bits of the number from records 0 to 15
   int plan_periods = 0;
   int last_link_period = -1;
   bit histogram_busy = 1'b0;
@@ -320,6 +324,11 @@ module aer_tb;
     return 1'b0;
   endfunction
 
+  // Frames are numbered in the order they close on the link, from 0 after each rst_n
+  function automatic logic [NUMBER_W-1:0] frame_number(int frame);
+    return NUMBER_W'(frame - first_numbered_frame);
+  endfunction
+
   // HELPERS
   function automatic int lowest_next();
     int value;
@@ -612,7 +621,8 @@ module aer_tb;
         pixel_moment += bin * int'(count);
         histogram[pixel*BINS + bin] = 0;
       end
-      record_expect[pixel] = {pixel_moment[23:0], late[19:0], early[19:0]};
+      if (pixel_moment >= (1 << MOMENT_W)) fail($sformatf("bench: the moment %0d of pixel %0d needs more than 23 bits", pixel_moment, pixel));
+      record_expect[pixel] = {1'b0, pixel_moment[MOMENT_W-1:0], late[19:0], early[19:0]};
       photons += early + late;
       moment += pixel_moment;
     end
@@ -646,10 +656,17 @@ module aer_tb;
       first_record_cycle = cycle;
     end
     expected = record_expect[pixel];
-    if (data != expected)
+    if (data[62:0] != expected[62:0])
       fail($sformatf("record of pixel %0d: moment %0d late %0d early %0d, expected moment %0d late %0d early %0d (boundary %0d)",
-                     pixel, data[63:40], data[39:20], data[19:0], expected[63:40], expected[39:20], expected[19:0], record.boundary));
+                     pixel, data[62:40], data[39:20], data[19:0], expected[62:40], expected[39:20], expected[19:0], record.boundary));
     if (last != (pixel == PIXELS - 1)) fail($sformatf("link_last is %0b on the record of pixel %0d", last, pixel));
+
+    // Frame number, bit k in record k
+    if (pixel < NUMBER_W) record_number[pixel] = data[63];
+    else if (data[63]) fail($sformatf("the record of pixel %0d has link_data[63] set (0x%016h)", pixel, data));
+    if (pixel == NUMBER_W - 1 && record_number != frame_number(link_frame))
+      fail($sformatf("frame number mismatch: records 0 to 15 of histogram frame %0d carry %0d (0x%04h), expected %0d (0x%04h)",
+                     link_frame, record_number, record_number, frame_number(link_frame), frame_number(link_frame)));
     record.records++;
     if (pixel == PIXELS - 1) begin
       last_record_cycle = cycle;
@@ -734,6 +751,9 @@ module aer_tb;
     if (data[49] && !data[24]) fail($sformatf("event beat 0x%016h has event 1 without event 0", data));
     if (last) begin
       if (data[24]) fail($sformatf("the link_last beat 0x%016h carries an event", data));
+      if (data != 64'(frame_number(link_frame)))
+        fail($sformatf("frame number mismatch: end-of-frame beat 0x%016h of frame %0d, expected 0x%016h (number %0d)",
+                       data, link_frame, 64'(frame_number(link_frame)), frame_number(link_frame)));
       close_event_frame();
     end else begin
       if (!data[24]) fail($sformatf("beat 0x%016h holds no event and is not link_last", data));
@@ -909,6 +929,7 @@ module aer_tb;
       if (!frames[index].closed) frames[index].aborted = 1'b1;
     acq_frame = -1;
     link_frame = frames.size();
+    first_numbered_frame = frames.size();
     plan_periods = 0;
     gate_period = -1;
     last_link_period = -1;
@@ -1499,6 +1520,28 @@ module aer_tb;
     check_counters_exact();
     case_pass("R20");
     case_pass("S4");
+
+    // E1: numbers past 256 from one-period frames, then histogram frames back to back between event
+    // frames, with a counter clear and reg_rst_n alone before the last ones
+    traffic(1.0 / 1024.0, CODE_UNIFORM);
+    configure(MODE_EVENT, 1, 8);
+    enable_for(300);
+    stop_frames();
+    traffic(4.0 / 1024.0, CODE_DECAY);
+    configure(MODE_HISTOGRAM, 20, 8);
+    first_frame = frames.size();
+    enable_for(3 * 20);
+    stop_frames();
+    if (frames.size() - first_frame != 3) fail($sformatf("%0d histogram frames instead of 3", frames.size() - first_frame));
+    register_write(ADDR_COUNTER_CLEAR, 1);
+    pulse_reset(1'b0, 1'b1);
+    configure(MODE_EVENT, 10, 8);
+    enable_for(3 * 10);
+    stop_frames();
+    check_counters_exact();
+    $display("frame numbers: %0d frames since rst_n, histogram frames %0d to %0d",
+             frames.size() - first_numbered_frame, frame_number(first_frame), frame_number(first_frame + 2));
+    case_pass("E1");
   endtask
 
   task automatic test_latency();
