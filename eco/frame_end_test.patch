diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -362,3 +362,106 @@
   ``output range: 0 pixels caught by the low limit and 173 by the high
   limit in 387 blocks``, then ``a limit of the output range caught no
   pixel`` and ``BENCH FAIL 1 errors in run widths``.
+
+Release 1.4
+-----------
+
+Release 1.4 sets ``out_data[43]`` as the frame-end flag of the output link.
+Its testbench is this one with the test patches of releases 1.2 and 1.4,
+applied in that order to the copy of the sources in
+``build/sru_frame_end/src``, where the cases are generated again. The case
+folder defaults to ``build/sru_frame_end/src/tests/cases``.
+
+Every run checks the flag on every beat. A pixel beat must carry it on the
+last block of its frame (``x = W-1``, ``y = H-1``, a padded position
+included) and on no other block, an acknowledgment beat must carry 0, and
+each frame must give exactly one flagged beat. The messages name the
+frame-end flag. The whole-beat compare covers bits 47:44, and the check of
+``out_data`` while ``out_valid`` is low covers bit 43 there. On loading a
+case the bench also checks the expected beats themselves, so a case file
+with bits 47:44 set, a flag on another block or a flagged acknowledgment
+stops the run with ``BENCH FAIL``. The flat run sets the flag on the last
+block of each frame that it builds.
+
+The run ``+test=frame_end`` plays the ``frame_end`` case at full rate with
+the output stalls below. All frames are 64 pixels wide.
+
+=====  ======  ==========  ========================================  ====================================
+Frame  Size    Range       Words before the frame                    Output side
+=====  ======  ==========  ========================================  ====================================
+0      64 x 6  0 to 1023   Width 64. A width of 100 and a high of    ``out_ready`` low for 300 cycles from
+                           0 between its last two pixels (status     the acceptance of the width word, then
+                           1)                                        the flagged beat held for 40 cycles
+1      64 x 1  0 to 1023   None, so its first pixel waits in the     Full rate
+                           cycle after the last pixel of frame 0
+2      64 x 1  500 to 500  Low of 500, waiting in the cycle after    Flagged beat held
+                           the last pixel of frame 1, high of 500
+3      64 x 6  0 to 0      High of 0, low of 0                       Full rate
+4      64 x 1  0 to 0      None                                      Flagged beat held
+5      64 x 1  0 to 1023   High of 1023                              Full rate
+6      64 x 2  0 to 1023   None                                      Flagged beat held
+=====  ======  ==========  ========================================  ====================================
+
+A flagged beat is held by taking ``out_ready`` low after the transfer of the
+frame's second-last block, letting any acknowledgment beat through, and
+keeping it low for 40 cycles with the last block on the link. The
+acknowledgments of the two words in frame 0 wait in the output link through
+the stall, while the last rows of the frame are still inside, and leave
+among its pixel beats. Because no word is accepted between a last-of-frame pixel and the transfer
+of the frame's last beat, an acknowledgment can leave only before the
+flagged beat, among or ahead of its frame's pixel beats, or after it. The
+words that wait after the last pixels of frames 1, 2 and 4 give the beat
+right after the flagged one.
+
+The case is played three times. The first play is cut by a reset 0 to 7
+cycles after one of the last 128 pixels of frame 3, while the blocks of its
+first rows stream out. The second is cut by a reset while the flagged beat
+of frame 4 is held, after 1 to 39 cycles of the hold. The third play is
+complete. Each reset lasts 8 cycles and is followed by the whole case from
+its first word, offered in the first cycle after ``rst_n`` rises, so the
+frames after it show the reset range and one flag each. The seed draws the
+pixel, the delay and the held cycles. The run fails unless the complete play
+made at least one hold of a flagged beat, one acknowledgment stall, one
+acknowledgment beat among a frame's pixel beats and one right after a
+flagged beat, and unless both resets came. It prints::
+
+    frame-end flags: 7 of 7 frames flagged once, 4 flagged beats held for 40 cycles
+    frame-end acknowledgments: 1 stalls, 2 among a frame's pixel beats, 3 right after a flagged beat
+
+Sign-off takes at most twelve runs, so the design description of release
+1.4 lists ``+test=frame_end`` in place of ``+test=stall +seed=3``. The
+other stall runs keep random stalls on the ``widths`` and ``config`` cases,
+and ``+test=stall +seed=3`` still runs by hand.
+
+``scripts/bench_netlist`` runs one run of this bench on a netlist, with
+cell models written from the slow-corner Liberty and the clock-gate and SRAM
+models of ``tb/models``. It first compares the ports of the netlist's
+``sru``, scan ports included, with the bench's instance, and passes only
+when the run prints ``BENCH PASS``::
+
+    SIM_RUN="bash tools/simulate.sh" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
+        scripts/bench_netlist build/sru_frame_end/src WORK NETLIST +test=frame_end
+
+The new checks were each seen to fail on a bad input, on the sources of
+commit d537bd0 in scratch copies outside the checkout:
+
+* The release 1.4 bench and cases on release 1.2's RTL, whose bit 43 is
+  always 0. ``+test=frame_end`` gave ``error at cycle 6711: block 383
+  (frame 0, x 63, y 5) has frame-end flag 0, expected 1`` and ``BENCH FAIL
+  20 errors``, and ``+test=config`` also gave ``frame 2 (64x1) gave 0
+  frame-end flags``. Release 1.3's final netlist through
+  ``scripts/bench_netlist`` gave the same lines.
+* The RTL with the flag inverted at the port: the frame-end, config,
+  malformed, flat and first reset runs each failed from cycle 9 with
+  ``out_data 080000000000 while out_valid is low``.
+* Cases generated by a model that flags block ``(0, H-1)`` in place of
+  ``(W-1, H-1)``: ``BENCH FAIL case frame_end block 320 has bits 47:43
+  00001, its frame-end flag must be 0``.
+* The model with the flag on block ``(0, H-1)`` in place of ``(W-1, H-1)``,
+  and release 1.3's model: ``python3 -m pytest -q model`` gave ``4 failed,
+  23 passed`` each, and ``27 passed`` with the release 1.4 model.
+
+An RTL copy in which the flag register ignores a waiting acknowledgment
+passes the same five runs. That term only matters when an acknowledgment
+waits while a frame's last block is next, which the rule above never allows
+at the ports.
diff -ruN a/tb/sru_tb.sv b/tb/sru_tb.sv
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -97,7 +97,7 @@
 
   string test_name = "workload";
   string case_name = "workload";
-  string case_dir = "build/sru_range/src/tests/cases";
+  string case_dir = "build/sru_frame_end/src/tests/cases";
   int    seed = 1;
   pace_t pace = PACE_FULL;
 
@@ -132,6 +132,7 @@
     derive_frames();
     find_range_references();
     check_range_blocks();
+    check_frame_end_beats();
   endtask
 
   task automatic derive_frames();
@@ -312,6 +313,21 @@
     end
   endtask
 
+  // the expected beats must carry the frame-end flag on the last block of each frame alone
+  task automatic check_frame_end_beats();
+    bit last;
+
+    for (int i = 0; i < block_count; i++) begin
+      last = i == frame_first_block[block_frame[i]] + frame_block_count[block_frame[i]] - 1;
+      if (blocks[i + 1][47:44] != 4'd0 || blocks[i + 1][43] != last)
+        $fatal(1, "BENCH FAIL case %s block %0d has bits 47:43 %05b, its frame-end flag must be %0b", case_name, i,
+               blocks[i + 1][47:43], last);
+    end
+    for (int i = 0; i < ack_count; i++)
+      if (acks[i + 1][47:43] != 5'd0)
+        $fatal(1, "BENCH FAIL case %s acknowledgment %0d has bits 47:43 %05b", case_name, i, acks[i + 1][47:43]);
+  endtask
+
   // flat frames built by the bench
   // Every window of a flat frame holds one value, so each stage gives one value per channel for
   // the whole frame, and the cubic returns the luma itself because each set of taps sums to 128.
@@ -447,7 +463,7 @@
       $fatal(1, "BENCH FAIL flat case has too many blocks");
     for (int i = 0; i < width * height; i++) begin
       flat_put_word({2'b00, i == width * height - 1, i == 0, 18'b0, 10'(luma)});
-      blocks[block_count + 1] = {6'b0, i == 0, i % width == width - 1, limited};
+      blocks[block_count + 1] = {4'b0, i == width * height - 1, 1'b0, i == 0, i % width == width - 1, limited};
       unlimited[block_count] = pixels;
       unlimited_known[block_count] = flat_low != 0 || flat_high != PIXEL_MAX;
       lag_records[block_count + 1] = {32'(first_word + i), 32'(first_word), 32'(first_word + (height - 1) * width),
@@ -515,6 +531,7 @@
     words[0] = 32'(word_count);
     derive_frames();
     check_range_blocks();
+    check_frame_end_beats();
   endtask
 
   // random numbers, own generator so that every simulator draws the same sequence
@@ -567,6 +584,7 @@
   int           frame_line_flags  [0:MAX_FRAMES-1];
   int           frame_frame_flags [0:MAX_FRAMES-1];
   int           frame_rx_blocks   [0:MAX_FRAMES-1];
+  int           frame_end_flags   [0:MAX_FRAMES-1];
 
   // output stall pattern
   int out_ready_run = 0;
@@ -604,6 +622,25 @@
   int           moving_trials = 0;
   int           moving_resets = 0;
 
+  // frame-end run
+  localparam int FLAG_HOLD_CYCLES = 40;
+  localparam int ACK_STALL_CYCLES = 300;
+  localparam int MID_FRAME_RESET_FRAME = 3;
+  localparam int HELD_FLAG_RESET_FRAME = 4;
+  int     end_pass = 0;
+  int     end_reset_pixel = 0;
+  int     end_reset_delay = 0;
+  int     end_reset_held = 0;
+  longint end_reset_cycle = -1;
+  longint ack_stall_end = -1;
+  bit     flag_hold = 1'b0;
+  int     flag_held_cycles = 0;
+  bit     flag_previous = 1'b0;
+  int     flag_holds = 0;
+  int     ack_stalls = 0;
+  int     acks_inside_frame = 0;
+  int     acks_after_flag = 0;
+
   task automatic fail(string message);
     errors++;
     if (errors <= MAX_ERRORS)
@@ -647,7 +684,17 @@
       frame_line_flags[f] = 0;
       frame_frame_flags[f] = 0;
       frame_rx_blocks[f] = 0;
+      frame_end_flags[f] = 0;
     end
+    end_reset_cycle = -1;
+    ack_stall_end = -1;
+    flag_hold = 1'b0;
+    flag_held_cycles = 0;
+    flag_previous = 1'b0;
+    flag_holds = 0;
+    ack_stalls = 0;
+    acks_inside_frame = 0;
+    acks_after_flag = 0;
   endtask
 
   // input side, framing as the interface defines it
@@ -665,6 +712,9 @@
       acks_owed++;
       if (word[31:30] == 2'b01)
         configs_accepted++;
+      if (test_name == "frame_end" && frame_state == FRAME_ACTIVE && cycle >= ack_stall_end
+          && before_last_pixel(next_word))
+        start_ack_stall();
     end else begin
       pixels_accepted++;
       pixel_accept_cycle = cycle;
@@ -676,6 +726,9 @@
         frame_last_pixel[frame] = cycle;
         last_pixel_cycle = cycle;
         plan_input_hold(frame);
+        if (test_name == "frame_end" && end_pass == 0 && frame == MID_FRAME_RESET_FRAME
+            && frame_pixels[frame] == end_reset_pixel)
+          end_reset_cycle = cycle + longint'(end_reset_delay);
         if (word[29])
           start_drain(frame);
       end else if (frame_state == FRAME_IDLE && word[28]) begin
@@ -730,8 +783,16 @@
     int frame;
     int position;
     int column;
+    bit last;
 
     if (out_data[42]) begin
+      if (out_data[43] !== 1'b0)
+        fail($sformatf("acknowledgment %0d has frame-end flag %b", rx_acks, out_data[43]));
+      if (flag_previous)
+        acks_after_flag++;
+      else if (rx_blocks < block_count && rx_blocks > frame_first_block[block_frame[rx_blocks]])
+        acks_inside_frame++;
+      flag_previous = 1'b0;
       if (rx_acks >= ack_count)
         fail($sformatf("extra acknowledgment beat %012h", out_data));
       else if (out_data !== acks[rx_acks + 1])
@@ -748,6 +809,10 @@
           fail($sformatf("block %0d (frame %0d, x %0d) has line flag %0b", rx_blocks, frame, column, out_data[40]));
         if (out_data[41] != (position == 0))
           fail($sformatf("block %0d (frame %0d, position %0d) has frame flag %0b", rx_blocks, frame, position, out_data[41]));
+        last = position == frame_block_count[frame] - 1;
+        if (out_data[43] !== last)
+          fail($sformatf("block %0d (frame %0d, x %0d, y %0d) has frame-end flag %b, expected %0b", rx_blocks, frame,
+                         column, position / frame_width[frame], out_data[43], last));
         if (out_data !== blocks[rx_blocks + 1])
           fail($sformatf("block %0d (frame %0d, x %0d, y %0d) is %012h, expected %012h", rx_blocks, frame, column,
                          position / frame_width[frame], out_data, blocks[rx_blocks + 1]));
@@ -757,6 +822,14 @@
         frame_rx_blocks[frame]++;
         frame_line_flags[frame] += int'(out_data[40]);
         frame_frame_flags[frame] += int'(out_data[41]);
+        frame_end_flags[frame] += int'(out_data[43] === 1'b1);
+        flag_previous = last;
+
+        // hold the flagged beat of every even frame
+        if (test_name == "frame_end" && frame % 2 == 0 && position == frame_block_count[frame] - 2) begin
+          flag_hold = 1'b1;
+          flag_held_cycles = 0;
+        end
       end
       rx_blocks++;
     end
@@ -787,6 +860,9 @@
       if (frame_rx_blocks[f] != frame_block_count[f] || frame_line_flags[f] != frame_height[f] || frame_frame_flags[f] != 1)
         fail($sformatf("frame %0d (%0dx%0d) gave %0d blocks, %0d line flags, %0d frame flags", f, frame_width[f],
                        frame_height[f], frame_rx_blocks[f], frame_line_flags[f], frame_frame_flags[f]));
+      if (frame_end_flags[f] != 1)
+        fail($sformatf("frame %0d (%0dx%0d) gave %0d frame-end flags", f, frame_width[f], frame_height[f],
+                       frame_end_flags[f]));
       if (test_name == "widths")
         $display("frame %0d: W %0d H %0d, %0d blocks, %0d line flags, %0d frame flag, range %0d to %0d", f,
                  frame_width[f], frame_height[f], frame_rx_blocks[f], frame_line_flags[f], frame_frame_flags[f],
@@ -899,6 +975,8 @@
   function automatic bit next_out_ready();
     if (hold_out_ready_low)
       return 1'b0;
+    if (test_name == "frame_end")
+      return frame_end_out_ready();
     if (pace != PACE_RANDOM)
       return 1'b1;
     if (drain_hold_start >= 0 && cycle >= drain_hold_start && cycle < drain_hold_start + longint'(HOLD_CYCLES))
@@ -915,6 +993,51 @@
     return random_next() % 2 == 0;
   endfunction
 
+  // An acknowledgment beat in front of the flagged beat is let through, so that the hold lands on
+  // the frame's last block itself.
+  function automatic bit frame_end_out_ready();
+    if (cycle < ack_stall_end)
+      return 1'b0;
+    if (!flag_hold)
+      return 1'b1;
+    if (held_previous && out_data[42] === 1'b1)
+      return 1'b1;
+    if (held_previous)
+      flag_held_cycles++;
+    if (flag_held_cycles < FLAG_HOLD_CYCLES)
+      return 1'b0;
+    flag_hold = 1'b0;
+    flag_holds++;
+    return 1'b1;
+  endfunction
+
+  function automatic bit before_last_pixel(int index);
+    for (int i = index + 1; i < word_count; i++)
+      if (words[i + 1][31:30] == 2'b00)
+        return words[i + 1][29];
+    return 1'b0;
+  endfunction
+
+  task automatic start_ack_stall();
+    ack_stall_end = cycle + longint'(ACK_STALL_CYCLES);
+    ack_stalls++;
+    $display("acknowledgment stall of %0d cycles at cycle %0d, before the last pixel of frame %0d, %0d blocks out",
+             ACK_STALL_CYCLES, cycle, frames_started - 1, rx_blocks);
+  endtask
+
+  // resets of the frame-end run, in mid-frame and on a held flagged beat, each followed by a whole play
+  task automatic frame_end_reset();
+    if (end_pass == 1 && end_reset_cycle < 0 && flag_hold && flag_held_cycles == end_reset_held
+        && rx_blocks < block_count && block_frame[rx_blocks] == HELD_FLAG_RESET_FRAME)
+      end_reset_cycle = cycle;
+    if (end_reset_cycle < 0 || cycle < end_reset_cycle)
+      return;
+    $display("frame-end reset %0d at cycle %0d with %0d pixels of frame %0d in and %0d blocks out", end_pass, cycle,
+             frames_started > 0 ? frame_pixels[frames_started - 1] : 0, frames_started - 1, rx_blocks);
+    begin_reset();
+    end_pass++;
+  endtask
+
   task automatic begin_reset();
     rst_n <= 1'b0;
     in_valid <= 1'b0;
@@ -943,6 +1066,7 @@
       "malformed":   begin case_name = "malformed"; pace = PACE_FULL; end
       "reset":       begin case_name = "reset";     pace = PACE_FULL; end
       "flat":        begin case_name = "flat";      pace = PACE_FULL; end
+      "frame_end":   begin case_name = "frame_end"; pace = PACE_FULL; end
       default:       $fatal(1, "BENCH FAIL unknown test %s", test_name);
     endcase
     $display("run %s seed %0d", test_name, seed);
@@ -953,6 +1077,13 @@
       load_case();
     if (test_name == "reset")
       plan_trials();
+    if (test_name == "frame_end") begin
+      // one of the last two rows of the tall frame
+      end_reset_pixel = random_range(frame_block_count[MID_FRAME_RESET_FRAME] - 2 * frame_width[MID_FRAME_RESET_FRAME]
+                                     + 1, frame_block_count[MID_FRAME_RESET_FRAME] - 1);
+      end_reset_delay = random_range(0, int'(SLOT_CYCLES) - 1);
+      end_reset_held = random_range(1, FLAG_HOLD_CYCLES - 1);
+    end
     start_playthrough();
   end
 
@@ -1079,6 +1210,8 @@
           if (low_caught == 0 || high_caught == 0)
             fail("a limit of the output range caught no pixel");
         end
+        if (test_name == "frame_end")
+          frame_end_summary();
         if (test_name == "reset") begin
           $display("%0d of %0d resets in the tall frame found both links moving", moving_resets, moving_trials);
           if (moving_resets != moving_trials)
@@ -1100,9 +1233,27 @@
 
       if (trial_armed)
         reset_trigger(accepted, transferred && out_data[42] === 1'b0);
+      if (test_name == "frame_end")
+        frame_end_reset();
     end
   end
 
+  task automatic frame_end_summary();
+    int flagged;
+
+    flagged = 0;
+    for (int f = 0; f < frame_count; f++)
+      flagged += int'(frame_end_flags[f] == 1);
+    $display("frame-end flags: %0d of %0d frames flagged once, %0d flagged beats held for %0d cycles", flagged,
+             frame_count, flag_holds, FLAG_HOLD_CYCLES);
+    $display("frame-end acknowledgments: %0d stalls, %0d among a frame's pixel beats, %0d right after a flagged beat",
+             ack_stalls, acks_inside_frame, acks_after_flag);
+    if (end_pass != 2)
+      fail($sformatf("frame-end run made %0d of its 2 resets", end_pass));
+    if (flag_holds == 0 || ack_stalls == 0 || acks_inside_frame == 0 || acks_after_flag == 0)
+      fail("frame-end run missed a held flag, an acknowledgment stall or an acknowledgment beside a flagged beat");
+  endtask
+
   // trigger of the armed reset trial, on the state after this edge
   task automatic reset_trigger(bit accepted, bit pixel_beat);
     logic [31:0] word;
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -350,6 +350,33 @@
     return words
 
 
+def case_frame_end(load):
+    tall = synthetic_image(64, 6, seed=71)
+    short = synthetic_image(64, 1, seed=72)
+    words = list(load) + [width_word(64)]
+
+    # words just before the last pixel of a frame whose first rows are already streaming out
+    frame = frame_words(tall)
+    frame[-1:-1] = [width_word(100), high_word(0)]
+    words += frame
+    words += frame_words(short)
+
+    # low equal to high, written right after the last pixel
+    words += [low_word(500), high_word(500)]
+    words += frame_words(short)
+
+    # high at 0, with low equal to it
+    words += [high_word(0), low_word(0)]
+    words += frame_words(tall)
+    words += frame_words(short)
+
+    # the reset range again, back to back
+    words.append(high_word(model.RANGE_MAX))
+    words += frame_words(short)
+    words += frame_words(synthetic_image(64, 2, seed=73))
+    return words
+
+
 CASES = {
     "workload": case_workload,
     "line1080": case_line1080,
@@ -357,6 +384,7 @@
     "config": case_config,
     "malformed": case_malformed,
     "reset": case_reset,
+    "frame_end": case_frame_end,
 }
 
 
diff -ruN a/model/sru_model.py b/model/sru_model.py
--- a/model/sru_model.py
+++ b/model/sru_model.py
@@ -208,6 +208,7 @@
     beats = top_left | (top_right << 10) | (bottom_left << 20) | (bottom_right << 30)
     beats[:, width - 1] |= 1 << 40
     beats[0, 0] |= 1 << 41
+    beats[height - 1, width - 1] |= 1 << 43
     return [int(beat) for beat in beats.reshape(-1)]
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -306,3 +306,67 @@
     assert min(first) < cases.NARROW_LOW and max(first) > cases.NARROW_HIGH
     below, above = limited_counts(frames[2], frames[3], cases.NARROW_LOW, cases.NARROW_HIGH)
     assert below > 0 and above > 0
+
+
+def flagged(blocks, bit):
+    return [index for index, beat in enumerate(blocks) if beat >> bit & 1]
+
+
+def frame_ends(result):
+    ends = np.cumsum([height * width for height, width in result.frames])
+    return [int(end) - 1 for end in ends]
+
+
+def test_frame_end_flag_marks_the_last_block():
+    for width, height in ((64, 1), (64, 2), (65, 3)):
+        image = cases.synthetic_image(width, height, seed=4)
+        words = [cases.width_word(width)] + cases.frame_words(image) + [cases.config_word(0x403, 1)]
+        result = model.run(words)
+        assert flagged(result.blocks, 43) == [width * height - 1]
+        assert flagged(result.blocks, 40) == [width * (row + 1) - 1 for row in range(height)]
+        assert flagged(result.blocks, 41) == [0]
+        assert all(beat >> 44 == 0 for beat in result.blocks)
+        assert all(ack >> 43 == 0 for ack in result.acks)
+
+
+def test_frame_end_flag_on_a_padded_block():
+    image = cases.synthetic_image(64, 2, seed=5)
+    result = model.run([cases.width_word(64)] + cases.frame_words(image, last_column=10))
+    assert flagged(result.blocks, 43) == [127]
+    assert result.lags[127][0] == model.PADDED
+    single = model.run([cases.width_word(64), cases.pixel_word(777, first=True, last=True)])
+    assert flagged(single.blocks, 43) == [63]
+
+
+def test_frame_end_flag_in_every_case():
+    for name, words in cases.build_cases().items():
+        result = model.run(words)
+        assert flagged(result.blocks, 43) == frame_ends(result), name
+        assert not any(ack >> 43 & 1 for ack in result.acks), name
+
+
+def test_frame_end_case():
+    load = cases.config_words(cases.workload_config())
+    words = cases.case_frame_end(load)
+    result = model.run(words)
+    assert result.frames == [(6, 64), (1, 64), (1, 64), (6, 64), (1, 64), (1, 64), (2, 64)]
+    tall, short, equal, zero_tall, zero_short, short_again, _ = frames_of(result)
+
+    # the words before the last pixel of the first frame are rejected and change nothing
+    acknowledged = [index for index, word in enumerate(words) if word >> 30 != model.PIXEL]
+    assert statuses(result)[-7:] == [1, 1, 0, 0, 0, 0, 0]
+    assert words[acknowledged[-7] - 1] >> 30 == model.PIXEL
+    assert words[acknowledged[-6] + 1] >> 29 & 1
+    assert short_again == short
+
+    # low equal to high, then high at 0
+    assert all(pixels(beat) == [500] * 4 for beat in equal)
+    assert all(pixels(beat) == [0] * 4 for beat in zero_tall + zero_short)
+    assert limited_counts(short, equal, 500, 500)[0] > 0
+    assert limited_counts(tall, zero_tall, 0, 0)[1] > 0
+
+    # frames follow their last pixel back to back, or a configuration word waits there
+    ends = [index for index, word in enumerate(words) if word >> 30 == model.PIXEL and word >> 29 & 1]
+    following = [words[index + 1] >> 28 if index + 1 < len(words) else None for index in ends]
+    assert following == [model.PIXEL << 2 | 1, model.CONFIG << 2, model.CONFIG << 2, model.PIXEL << 2 | 1,
+                         model.CONFIG << 2, model.PIXEL << 2 | 1, None]
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -110,3 +110,22 @@
 and a pixel while idle, and a normal 64 x 3 frame with ignored pixel bits
 set. The blocks of the last frame equal those of the same frame played
 alone after the load.
+
+Release 1.4
+-----------
+
+From release 1.4 every expected pixel beat carries the frame-end flag in bit
+43, set on the last block of each frame (``x = W-1``, ``y = H-1``) and clear
+on every other beat, acknowledgments included. The generator adds the
+``frame_end`` case of the ``+test=frame_end`` run.
+
+=============  ======  ======  =====  ==============================================
+Case           Words   Pixel   Acks   Contents
+                       beats
+=============  ======  ======  =====  ==============================================
+``frame_end``  1,740   1,152   588    Configuration load and width 64, then frames
+                                      of 64 x 6, 64 x 1, 64 x 1, 64 x 6, 64 x 1,
+                                      64 x 1 and 64 x 2, with two words before the
+                                      last pixel of the first frame and the output
+                                      ranges 500 to 500 and 0 to 0
+=============  ======  ======  =====  ==============================================
