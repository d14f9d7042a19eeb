diff -ruN a/tb/sru_tb.sv b/tb/sru_tb.sv
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -81,9 +81,23 @@
   int block_frame       [0:MAX_BLOCKS-1];
   int pace_offset       [0:MAX_WORDS-1];
 
+  // output range
+  localparam logic [11:0] RANGE_LOW_ADDRESS = 12'h401;
+  localparam logic [11:0] RANGE_HIGH_ADDRESS = 12'h402;
+  localparam int PIXEL_MAX = 1023;
+
+  int          frame_low       [0:MAX_FRAMES-1];
+  int          frame_high      [0:MAX_FRAMES-1];
+  int          frame_setup     [0:MAX_FRAMES-1];
+  logic [39:0] unlimited       [0:MAX_BLOCKS-1];
+  bit          unlimited_known [0:MAX_BLOCKS-1];
+  int          low_caught = 0;
+  int          high_caught = 0;
+  int          range_blocks = 0;
+
   string test_name = "workload";
   string case_name = "workload";
-  string case_dir = "tests/cases";
+  string case_dir = "build/sru_range/src/tests/cases";
   int    seed = 1;
   pace_t pace = PACE_FULL;
 
@@ -116,6 +130,8 @@
     if (int'(lag_records[0][31:0]) != block_count)
       $fatal(1, "BENCH FAIL case %s has %0d lag records for %0d blocks", case_name, int'(lag_records[0][31:0]), block_count);
     derive_frames();
+    find_range_references();
+    check_range_blocks();
   endtask
 
   task automatic derive_frames();
@@ -169,10 +185,133 @@
       end
     end
 
+    derive_ranges();
     $display("case %s: %0d words, %0d blocks, %0d acknowledgments, %0d frames", case_name, word_count,
              block_count, ack_count, frame_count);
   endtask
 
+  // The range of each frame follows from the words, as the interface applies them, and the case's
+  // acknowledgments must agree. Setup counts the applied stage writes, which a reference frame
+  // must share.
+  task automatic derive_ranges();
+    logic [31:0] word;
+    logic [11:0] address;
+    int          low;
+    int          high;
+    int          setup;
+    int          ack;
+    int          frame;
+    int          status;
+    bit          in_frame;
+
+    low = 0;
+    high = PIXEL_MAX;
+    setup = 0;
+    ack = 0;
+    frame = 0;
+    in_frame = 1'b0;
+    for (int i = 0; i < word_count; i++) begin
+      word = words[i + 1];
+      address = word[27:16];
+      if (frame < frame_count && i == int'(lag_records[frame_first_block[frame] + 1][127:96])) begin
+        frame_low[frame] = low;
+        frame_high[frame] = high;
+        frame_setup[frame] = setup;
+        frame++;
+      end
+
+      if (word[31:30] == 2'b00) begin
+        if (!in_frame)
+          in_frame = word[28];
+        if (word[29])
+          in_frame = 1'b0;
+      end else begin
+        if (ack >= ack_count)
+          $fatal(1, "BENCH FAIL case %s has too few acknowledgments", case_name);
+        status = int'(acks[ack + 1][29:28]);
+        if (word[31:30] == 2'b01 && (address == RANGE_LOW_ADDRESS || address == RANGE_HIGH_ADDRESS)) begin
+          if (status != (in_frame ? 1 : int'(word[15:0]) > PIXEL_MAX ? 2 : 0))
+            $fatal(1, "BENCH FAIL case %s acknowledges word %0d (%08h) with status %0d", case_name, i, word, status);
+          if (status == 0 && address == RANGE_LOW_ADDRESS)
+            low = int'(word[15:0]);
+          if (status == 0 && address == RANGE_HIGH_ADDRESS)
+            high = int'(word[15:0]);
+        end else if (word[31:30] == 2'b01 && status == 0 && address[11:10] == 2'b00) begin
+          setup++;
+        end
+        ack++;
+      end
+    end
+  endtask
+
+  function automatic int limit_pixel(int value, int low, int high);
+    int result;
+
+    result = value < low ? low : value;
+    return result > high ? high : result;
+  endfunction
+
+  function automatic bit same_pixels(int first, int second);
+    logic [31:0] first_word;
+    logic [31:0] second_word;
+
+    if (frame_width[first] != frame_width[second] || frame_height[first] != frame_height[second])
+      return 1'b0;
+    for (int i = 0; i < frame_block_count[first]; i++) begin
+      first_word = lag_records[frame_first_block[first] + i + 1][159:128];
+      second_word = lag_records[frame_first_block[second] + i + 1][159:128];
+      if (first_word == 32'hffff_ffff || second_word == 32'hffff_ffff)
+        return 1'b0;
+      if (words[first_word + 1][9:0] != words[second_word + 1][9:0])
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // A frame in a programmed range takes its pixels before the range from an earlier frame of the
+  // same luma and stage registers at the reset range.
+  task automatic find_range_references();
+    int reference;
+
+    for (int i = 0; i < block_count; i++)
+      unlimited_known[i] = 1'b0;
+    for (int f = 0; f < frame_count; f++) begin
+      if (frame_low[f] == 0 && frame_high[f] == PIXEL_MAX)
+        continue;
+      reference = -1;
+      for (int r = 0; r < f; r++)
+        if (reference < 0 && frame_low[r] == 0 && frame_high[r] == PIXEL_MAX && frame_setup[r] == frame_setup[f]
+            && same_pixels(r, f))
+          reference = r;
+      if (reference < 0)
+        continue;
+      $display("frame %0d in range %0d to %0d takes frame %0d as its reference", f, frame_low[f], frame_high[f], reference);
+      for (int i = 0; i < frame_block_count[f]; i++) begin
+        unlimited[frame_first_block[f] + i] = blocks[frame_first_block[reference] + i + 1][39:0];
+        unlimited_known[frame_first_block[f] + i] = 1'b1;
+      end
+    end
+  endtask
+
+  // the expected blocks must lie in their frame's range and follow from the reference
+  task automatic check_range_blocks();
+    int frame;
+    int pixel;
+
+    for (int i = 0; i < block_count; i++) begin
+      frame = block_frame[i];
+      for (int k = 0; k < 4; k++) begin
+        pixel = int'(blocks[i + 1][10 * k +: 10]);
+        if (pixel != limit_pixel(pixel, frame_low[frame], frame_high[frame]))
+          $fatal(1, "BENCH FAIL case %s block %0d has pixel %0d outside the range %0d to %0d", case_name, i, pixel,
+                 frame_low[frame], frame_high[frame]);
+        if (unlimited_known[i] && pixel != limit_pixel(int'(unlimited[i][10 * k +: 10]), frame_low[frame], frame_high[frame]))
+          $fatal(1, "BENCH FAIL case %s block %0d has pixel %0d, its reference limits to %0d", case_name, i, pixel,
+                 limit_pixel(int'(unlimited[i][10 * k +: 10]), frame_low[frame], frame_high[frame]));
+      end
+    end
+  endtask
+
   // flat frames built by the bench
   // Every window of a flat frame holds one value, so each stage gives one value per channel for
   // the whole frame, and the cubic returns the luma itself because each set of taps sums to 128.
@@ -183,6 +322,8 @@
   int flat_bias   [0:STAGES-1][0:7];
   int flat_shift  [0:STAGES-1];
   int flat_width = 1920;
+  int flat_low = 0;
+  int flat_high = PIXEL_MAX;
   int flat_phase = 0;
 
   task automatic flat_reset_registers();
@@ -194,6 +335,8 @@
       flat_shift[stage] = 0;
     end
     flat_width = 1920;
+    flat_low = 0;
+    flat_high = PIXEL_MAX;
   endtask
 
   task automatic flat_put_word(logic [31:0] word);
@@ -222,6 +365,19 @@
       $fatal(1, "BENCH FAIL flat case writes offset %0d", offset);
   endtask
 
+  task automatic flat_put_range(logic [11:0] address, int data);
+    logic [1:0] status;
+
+    status = data > PIXEL_MAX ? 2'd2 : 2'd0;
+    flat_put_word({2'b01, 2'b00, address, 16'(data)});
+    acks[ack_count + 1] = {5'b0, 1'b1, 12'b0, status, address, 16'(data)};
+    ack_count++;
+    if (status == 2'd0 && address == RANGE_LOW_ADDRESS)
+      flat_low = data;
+    if (status == 2'd0 && address == RANGE_HIGH_ADDRESS)
+      flat_high = data;
+  endtask
+
   function automatic int flat_requantize(longint sum, int shift, int low, int high);
     longint result;
 
@@ -280,15 +436,20 @@
     int          width;
     int          first_word;
     logic [39:0] pixels;
+    logic [39:0] limited;
 
     width = flat_width;
     first_word = word_count;
     pixels = flat_pixels(luma);
+    for (int k = 0; k < 4; k++)
+      limited[10 * k +: 10] = 10'(limit_pixel(int'(pixels[10 * k +: 10]), flat_low, flat_high));
     if (block_count + width * height >= MAX_BLOCKS)
       $fatal(1, "BENCH FAIL flat case has too many blocks");
     for (int i = 0; i < width * height; i++) begin
       flat_put_word({2'b00, i == width * height - 1, i == 0, 18'b0, 10'(luma)});
-      blocks[block_count + 1] = {6'b0, i == 0, i % width == width - 1, pixels};
+      blocks[block_count + 1] = {6'b0, i == 0, i % width == width - 1, limited};
+      unlimited[block_count] = pixels;
+      unlimited_known[block_count] = flat_low != 0 || flat_high != PIXEL_MAX;
       lag_records[block_count + 1] = {32'(first_word + i), 32'(first_word), 32'(first_word + (height - 1) * width),
                                       32'(height), 32'(width)};
       block_count++;
@@ -330,13 +491,30 @@
       for (int o = 0; o < 4; o++)
         flat_put_config(STAGES - 1, 96 + o, 19 - 11 * o);
       flat_put_frame(2, 300);
+
+      // output range, left set over the reset
+      flat_put_range(RANGE_LOW_ADDRESS, 64);
+      flat_put_range(RANGE_HIGH_ADDRESS, 940);
+      flat_put_frame(1, 0);
+      flat_put_frame(1, 900);
+      flat_put_range(RANGE_LOW_ADDRESS, 941);
+      flat_put_frame(2, 500);
+
+      // output biases again, so that they stay the last stage words before the reset
+      for (int o = 0; o < 4; o++)
+        flat_put_config(STAGES - 1, 96 + o, 19 - 11 * o);
     end else begin
       case_name = "flat after reset";
+      flat_put_range(RANGE_HIGH_ADDRESS, 1010);
       flat_put_frame(1, 700);
+      flat_put_config(-1, 0, 64);
+      flat_put_frame(1, 10);
+      flat_put_frame(1, 1015);
     end
 
     words[0] = 32'(word_count);
     derive_frames();
+    check_range_blocks();
   endtask
 
   // random numbers, own generator so that every simulator draws the same sequence
@@ -573,6 +751,8 @@
         if (out_data !== blocks[rx_blocks + 1])
           fail($sformatf("block %0d (frame %0d, x %0d, y %0d) is %012h, expected %012h", rx_blocks, frame, column,
                          position / frame_width[frame], out_data, blocks[rx_blocks + 1]));
+        else if (unlimited_known[rx_blocks])
+          count_limited(unlimited[rx_blocks], frame);
         out_cycle[rx_blocks] = cycle;
         frame_rx_blocks[frame]++;
         frame_line_flags[frame] += int'(out_data[40]);
@@ -582,6 +762,20 @@
     end
   endtask
 
+  // pixels that the range changed in a block that was transferred as expected
+  task automatic count_limited(logic [39:0] pixels, int frame);
+    int value;
+
+    for (int k = 0; k < 4; k++) begin
+      value = int'(pixels[10 * k +: 10]);
+      if (value < frame_low[frame] && frame_low[frame] <= frame_high[frame])
+        low_caught++;
+      else if (limit_pixel(value, frame_low[frame], frame_high[frame]) != value)
+        high_caught++;
+    end
+    range_blocks++;
+  endtask
+
   // lag against (LAYERS + 1) mean line periods, throughput of the first frame
   task automatic finish_playthrough();
     int     pixel_word;
@@ -594,8 +788,9 @@
         fail($sformatf("frame %0d (%0dx%0d) gave %0d blocks, %0d line flags, %0d frame flags", f, frame_width[f],
                        frame_height[f], frame_rx_blocks[f], frame_line_flags[f], frame_frame_flags[f]));
       if (test_name == "widths")
-        $display("frame %0d: W %0d H %0d, %0d blocks, %0d line flags, %0d frame flag", f, frame_width[f],
-                 frame_height[f], frame_rx_blocks[f], frame_line_flags[f], frame_frame_flags[f]);
+        $display("frame %0d: W %0d H %0d, %0d blocks, %0d line flags, %0d frame flag, range %0d to %0d", f,
+                 frame_width[f], frame_height[f], frame_rx_blocks[f], frame_line_flags[f], frame_frame_flags[f],
+                 frame_low[f], frame_high[f]);
     end
 
     for (int i = 0; i < block_count; i++) begin
@@ -878,6 +1073,12 @@
           $display("%0d input holds and %0d drain holds of %0d cycles", input_holds, drain_holds, HOLD_CYCLES);
         if ((test_name == "line_even" || test_name == "line_burst") && worst_lag_excess > LAG_LIMIT)
           fail($sformatf("lag excess %0d cycles over the limit of %0d", worst_lag_excess, LAG_LIMIT));
+        if (range_blocks > 0) begin
+          $display("output range: %0d pixels caught by the low limit and %0d by the high limit in %0d blocks",
+                   low_caught, high_caught, range_blocks);
+          if (low_caught == 0 || high_caught == 0)
+            fail("a limit of the output range caught no pixel");
+        end
         if (test_name == "reset") begin
           $display("%0d of %0d resets in the tall frame found both links moving", moving_resets, moving_trials);
           if (moving_resets != moving_trials)
diff -ruN a/model/sru_model.py b/model/sru_model.py
--- a/model/sru_model.py
+++ b/model/sru_model.py
@@ -12,6 +12,11 @@
 WIDTH_MIN = 64
 WIDTH_MAX = 1920
 WIDTH_RESET = 1920
+RANGE_LOW_ADDRESS = 0x401
+RANGE_HIGH_ADDRESS = 0x402
+RANGE_MAX = 1023
+RANGE_LOW_RESET = 0
+RANGE_HIGH_RESET = 1023
 BIAS_OFFSET = 96
 SHIFT_OFFSET = 112
 SHIFT_MAX = 23
@@ -71,6 +76,8 @@
             self.stages.append(Stage("pointwise"))
         self.stages.append(Stage("output"))
         self.width = WIDTH_RESET
+        self.range_low = RANGE_LOW_RESET
+        self.range_high = RANGE_HIGH_RESET
 
     def write(self, address, data):
         page = address >> 10
@@ -82,6 +89,12 @@
         if address == WIDTH_ADDRESS and WIDTH_MIN <= data <= WIDTH_MAX:
             self.width = data
             return APPLIED
+        if address == RANGE_LOW_ADDRESS and data <= RANGE_MAX:
+            self.range_low = data
+            return APPLIED
+        if address == RANGE_HIGH_ADDRESS and data <= RANGE_MAX:
+            self.range_high = data
+            return APPLIED
         return BAD_ADDRESS
 
 
@@ -173,13 +186,19 @@
     return [cubic_pass(rows, axis=1) for rows in vertical]
 
 
+def output_range(pixels, low, high):
+    # with low above high every pixel ends at high
+    return np.minimum(np.maximum(pixels, low), high)
+
+
 def upscale(luma, config):
     residual = residuals(luma, config)
     interpolated = cubic(luma)
     quadrants = []
     for channel in range(4):
         row_parity, column_parity = divmod(channel, 2)
-        quadrants.append(np.clip(interpolated[row_parity][column_parity] + residual[channel], 0, 1023))
+        pixels = np.clip(interpolated[row_parity][column_parity] + residual[channel], 0, 1023)
+        quadrants.append(output_range(pixels, config.range_low, config.range_high))
     return quadrants
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,6 +9,8 @@
 import sru_model as model
 
 LAYERS = 3
+NARROW_LOW = 64
+NARROW_HIGH = 940
 CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
 
 
@@ -32,6 +34,14 @@
     return config_word(model.WIDTH_ADDRESS, width)
 
 
+def low_word(value, ignored=0):
+    return config_word(model.RANGE_LOW_ADDRESS, value, ignored)
+
+
+def high_word(value, ignored=0):
+    return config_word(model.RANGE_HIGH_ADDRESS, value, ignored)
+
+
 def frame_words(image, last_column=None):
     height, width = image.shape
     if last_column is None:
@@ -189,6 +199,12 @@
     for number, (width, height) in enumerate([(64, 1), (64, 2), (65, 3), (64, 5), (1920, 1)]):
         words.append(width_word(width))
         words += frame_words(synthetic_image(width, height, seed=30 + number))
+
+    # the first three frames again, inside the narrow range
+    words += [low_word(NARROW_LOW), high_word(NARROW_HIGH)]
+    for number, (width, height) in enumerate([(64, 1), (64, 2), (65, 3)]):
+        words.append(width_word(width))
+        words += frame_words(synthetic_image(width, height, seed=30 + number))
     return words
 
 
@@ -214,7 +230,7 @@
                           (1, 80), (2, 64), (2, 71), (2, 104), (4, 64),
                           (output_stage, 32), (output_stage, 63), (output_stage, 100), (output_stage, 103)]:
         words.append(config_word(stage_address(stage, offset), 0x0011))
-    for address in (0x401, 0x5FF, 0x7FF, 0x800, 0x9AB, 0xBFF, 0xC00, 0xE80, 0xFFF):
+    for address in (0x403, 0x5FF, 0x7FF, 0x800, 0x9AB, 0xBFF, 0xC00, 0xE80, 0xFFF):
         words.append(config_word(address, 0x0040))
 
     # values out of range
@@ -244,6 +260,31 @@
     words += frame_words(synthetic_image(64, 2, seed=42))
     words.append(config_word(address, load_value(load, address)))
     words += frame_words(synthetic_image(64, 1, seed=43))
+    words += output_range_words()
+    return words
+
+
+def output_range_words():
+    image = synthetic_image(64, 2, seed=44)
+
+    # the limits of the value check, then a frame at the reset range
+    words = [low_word(0), high_word(model.RANGE_MAX, ignored=3)]
+    for address in (model.RANGE_LOW_ADDRESS, model.RANGE_HIGH_ADDRESS):
+        for value in (model.RANGE_MAX + 1, 0xFFFF, 0x8040):
+            words.append(config_word(address, value))
+    words += frame_words(image)
+
+    # the same frame in range, with range words inside it (status 1)
+    words += [low_word(NARROW_LOW), high_word(NARROW_HIGH, ignored=2)]
+    frame = frame_words(image)
+    frame[70:70] = [low_word(500), high_word(100), low_word(0xFFFF)]
+    words += frame
+
+    # low above high, written right after the last pixel, then the reset range again
+    words.append(low_word(NARROW_HIGH + 1))
+    words += frame_words(image)
+    words += [low_word(0), high_word(model.RANGE_MAX)]
+    words += frame_words(image)
     return words
 
 
@@ -292,7 +333,8 @@
 
 
 def case_reset(load):
-    words = list(load)
+    # a rejected range word first, so that the frames after every reset run at the reset range
+    words = [low_word(0xFFFF)] + load
     words.append(width_word(64))
     words += frame_words(synthetic_image(64, 3, seed=61))
     words.append(width_word(65))
@@ -301,6 +343,10 @@
     # tall enough that blocks of the first rows stream out while later rows are accepted
     words.append(width_word(64))
     words += frame_words(synthetic_image(64, 8, seed=63))
+
+    # the tall frame again inside the narrow range, so that the reset trials in it find the range set
+    words += [low_word(NARROW_LOW), high_word(NARROW_HIGH)]
+    words += frame_words(synthetic_image(64, 8, seed=63))
     return words
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -139,7 +139,7 @@
     frame = flat_frame(64, 1, 10)
     words = [
         cases.width_word(64),
-        cases.config_word(0x401, 64),
+        cases.config_word(0x403, 64),
         cases.config_word(cases.stage_address(3, model.SHIFT_OFFSET), 24),
         cases.config_word(cases.stage_address(3, model.SHIFT_OFFSET), 23),
         cases.width_word(63),
@@ -166,8 +166,8 @@
     words = cases.case_config(load)
     result = model.run(words)
     acknowledged = [index for index, word in enumerate(words) if word >> 30 != model.PIXEL]
-    rejected = [acknowledged[n] for n, status in enumerate(statuses(result)) if status == 1]
-    assert len(rejected) == 4
+    rejected = [acknowledged[n] for n, status in enumerate(statuses(result)) if status == 1][:4]
+    assert words[rejected[-1]] >> 16 & 0xFFF == 0xC00
 
     # the words inside the frame must change nothing
     kept = [word for index, word in enumerate(words) if index not in rejected]
@@ -196,3 +196,113 @@
         for kind in ("words", "blocks", "acks", "lag"):
             path = f"{name}.{kind}.hex"
             assert (tmp_path / path).read_text() == (cases.CASES_DIR / path).read_text(), path
+
+
+def test_output_range_statuses():
+    frame = flat_frame(64, 1, 10)
+    words = [cases.width_word(64)]
+    # each register ends at its reset value, so the frame shows that the rejected words changed nothing
+    for address, values in ((model.RANGE_LOW_ADDRESS, (1023, 0)), (model.RANGE_HIGH_ADDRESS, (0, 1023))):
+        for value in values + (1024, 0x8040, 0xFFFF):
+            words.append(cases.config_word(address, value))
+    words += frame[:5] + [cases.low_word(64), cases.high_word(940)] + frame[5:]
+    result = model.run(words)
+    assert statuses(result) == [0] + [0, 0, 2, 2, 2] * 2 + [1, 1]
+    assert result.acks[2] == (1 << 42) | (0x401 << 16)
+    assert all(pixels(beat) == [10] * 4 for beat in result.blocks)
+
+
+def test_output_range_limits_each_pixel():
+    values = (0, 63, 64, 65, 500, 939, 940, 941, 1023)
+    words = [cases.width_word(64), cases.low_word(64), cases.high_word(940)]
+    for value in values:
+        words += flat_frame(64, 1, value)
+    result = model.run(words)
+    for number, value in enumerate(values):
+        assert pixels(result.blocks[64 * number]) == [min(max(value, 64), 940)] * 4, value
+
+
+def test_output_range_follows_the_clamp():
+    # residuals of -300 and +300 drive the sum outside 0 .. 1023 before the range applies
+    words = [
+        cases.width_word(64),
+        cases.config_word(cases.stage_address(OUTPUT_STAGE, 96), 0xFED4),
+        cases.config_word(cases.stage_address(OUTPUT_STAGE, 97), 300),
+        cases.low_word(64),
+        cases.high_word(940),
+    ]
+    result = model.run(words + flat_frame(64, 1, 200) + flat_frame(64, 1, 800))
+    assert pixels(result.blocks[0]) == [64, 500, 200, 200]
+    assert pixels(result.blocks[64]) == [500, 940, 800, 800]
+
+
+def test_low_above_high_gives_high():
+    image = cases.synthetic_image(64, 2, seed=3)
+    words = [cases.width_word(64), cases.low_word(700), cases.high_word(300)] + cases.frame_words(image)
+    assert all(pixels(beat) == [300] * 4 for beat in model.run(words).blocks)
+
+
+def test_output_range_returns_to_the_reset_values():
+    words = [cases.width_word(64), cases.low_word(64), cases.high_word(940)] + flat_frame(64, 1, 1000) + flat_frame(64, 1, 5)
+    words += [cases.low_word(0), cases.high_word(1023)] + flat_frame(64, 1, 1000) + flat_frame(64, 1, 5)
+    result = model.run(words)
+    assert [pixels(result.blocks[64 * number])[0] for number in range(4)] == [940, 64, 1000, 5]
+
+
+def limited_counts(reference, ranged, low, high):
+    below = 0
+    above = 0
+    for plain, limited in zip(reference, ranged):
+        for value, result in zip(pixels(plain), pixels(limited)):
+            assert result == min(max(value, low), high)
+            below += value < low <= high
+            above += max(value, low) > high
+    return below, above
+
+
+def frames_of(result):
+    blocks = iter(result.blocks)
+    return [[next(blocks) for _ in range(height * width)] for height, width in result.frames]
+
+
+def test_config_case_range_section():
+    load = cases.config_words(cases.workload_config())
+    words = cases.case_config(load)
+    result = model.run(words)
+    frames = frames_of(result)
+    reference, narrow, inverted, restored = frames[-4:]
+    low, high = cases.NARROW_LOW, cases.NARROW_HIGH
+
+    # both limits catch pixels, and the words inside the narrow frame change nothing
+    below, above = limited_counts(reference, narrow, low, high)
+    assert below > 0 and above > 0
+    assert limited_counts(reference, inverted, high + 1, high) == (0, 128 * 4)
+    assert restored == reference
+
+    # every range word and the probe of an unknown page-1 address
+    acknowledged = [index for index, word in enumerate(words) if word >> 30 != model.PIXEL]
+    probes = [n for n, index in enumerate(acknowledged) if words[index] >> 16 & 0xFFF == 0x403]
+    assert [statuses(result)[n] for n in probes] == [2]
+    assert statuses(result)[-16:] == [0, 0, 2, 2, 2, 2, 2, 2, 0, 0, 1, 1, 1, 0, 0, 0]
+
+
+def test_widths_case_repeats_frames_in_range():
+    load = cases.config_words(cases.workload_config())
+    frames = frames_of(model.run(cases.case_widths(load)))
+    for plain, narrow in zip(frames[:3], frames[5:]):
+        below, above = limited_counts(plain, narrow, cases.NARROW_LOW, cases.NARROW_HIGH)
+        assert below > 0 and above > 0
+
+
+def test_reset_case_shows_the_reset_range():
+    # the first frame after every reset must hold pixels outside the narrow range, and the tall
+    # frame that the reset trials cut must be in that range
+    load = cases.config_words(cases.workload_config())
+    words = cases.case_reset(load)
+    result = model.run(words)
+    assert statuses(result)[0] == 2
+    frames = frames_of(result)
+    first = [value for beat in frames[0] for value in pixels(beat)]
+    assert min(first) < cases.NARROW_LOW and max(first) > cases.NARROW_HIGH
+    below, above = limited_counts(frames[2], frames[3], cases.NARROW_LOW, cases.NARROW_HIGH)
+    assert below > 0 and above > 0
