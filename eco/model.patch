--- model/receiver.py
+++ model/receiver.py
@@ -536,6 +536,9 @@
             if (old >> 16) != (self.ctrl >> 16):
                 changes["out_shift"] = True
             return "OKAY"
+        if address == 0x008:
+            # the write clears frame_slip, a status bit that the model does not keep
+            return "OKAY"
         if address in (0x010, 0x014, 0x018):
             name = {0x010: "invalid", 0x014: "drop", 0x018: "zero_norm"}[address]
             setattr(self, name + "_count", 0)
--- model/cases.py
+++ model/cases.py
@@ -369,7 +369,7 @@
         "one to finger 47 in each of the two segments of its drain and one to fingers 11 and 19 in the second",
         "(ERROR), out-of-range sf, offset and look-back (ERROR), a finger beyond the last one, read-only",
         "registers, the generator state word and an unmapped address (ERROR), ENABLE bits beyond the last",
-        "finger, a forget shift change and counter clears at quiet times (OKAY).",
+        "finger, a STATUS write, a forget shift change and counter clears at quiet times (OKAY).",
     ], length=SEGMENT_SAMPLES * 104)
     case.epoch(0)
     sf_codes = [0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0]
@@ -397,7 +397,9 @@
     index = case.write(index, cfg_address(49, 1), 384 << 12, expect="ERROR")
     index = case.write(index, cfg_address(finger_count(), 0), 5, expect="ERROR")
     index = case.write(index, cfg_address(3, 2), 0, expect="ERROR")
-    for address in (0x000, 0x008, 0x030, 0x040, 0x100, 0x7FC):
+    index = case.write(index, 0x000, 0x1234, expect="ERROR")
+    index = case.write(index, 0x008, 0x1234)
+    for address in (0x030, 0x040, 0x100, 0x7FC):
         index = case.write(index, address, 0x1234, expect="ERROR")
     for word in sorted({finger_count() // 32, 3}):
         beyond = [n % 32 for n in range(32 * word, 32 * word + 32) if n >= finger_count()]
--- tests/cases/reconfig.bus.hex
+++ tests/cases/reconfig.bus.hex
@@ -114,7 +114,7 @@
 00000ca22c8000000005
 00000ca7283800000000
 00000cac200000001234
-00000cb1200800001234
+00000cb1100800001234
 00000cb6203000001234
 00000cbb204000001234
 00000cc0210000001234
--- tests/cases/reconfig.txt
+++ tests/cases/reconfig.txt
@@ -7,10 +7,10 @@
 one to finger 47 in each of the two segments of its drain and one to fingers 11 and 19 in the second
 (ERROR), out-of-range sf, offset and look-back (ERROR), a finger beyond the last one, read-only
 registers, the generator state word and an unmapped address (ERROR), ENABLE bits beyond the last
-finger, a forget shift change and counter clears at quiet times (OKAY).
+finger, a STATUS write, a forget shift change and counter clears at quiet times (OKAY).
 
 Samples: 6656 (1.30 slots), frame marks at 0.
-Bus ops: 128 writes (16 expect ERROR), resets: 0.
+Bus ops: 128 writes (15 expect ERROR), resets: 0.
 Expected symbols: 405; sign of I agrees with the DPDCH bit for 405 of 405.
 Counters at the end: INVALID_COUNT 6, DROP_COUNT 0, ZERO_NORM_COUNT 0.
 
