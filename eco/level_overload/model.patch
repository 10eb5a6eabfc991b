diff -ru a/model/check.py b/model/check.py
--- a/model/check.py
+++ b/model/check.py
@@ -74,6 +74,47 @@
     expect(list(dbe.level(u)) == [0, 0, 1, 1, 255, 255], "level word and overflow code")
 
 
+def check_overload():
+    quiet = [[20, 21, 22, 23, 24]] * 4
+    limit = dbe.ADDRESS_LEVEL_LIMIT
+    overload = dbe.ADDRESS_OVERLOAD
+    enable = dbe.ADDRESS_CHANNEL_ENABLE
+
+    limits, flags = dbe.overload_flags(quiet + [[254, 0, 0, 0, 0], [255, 0, 0, 0, 0]])
+    expect(limits[0] == 0xFF and flags[:5] == [0] * 5 and flags[5] == 0x01,
+           "overload resets to a limit of 0xFF and sets on 255 alone")
+
+    words = quiet + [[0, 0, 49, 0, 0], [0, 0, 50, 0, 0], [0, 0, 3, 0, 0], [0, 0, 0, 0, 0]]
+    limits, flags = dbe.overload_flags(words, writes={0: (limit, 50)})
+    expect(flags[4] == 0 and flags[5] == 0x04 and flags[-1] == 0x04,
+           "a word one below the limit sets nothing, at the limit its bit, which stays")
+
+    words = [[0] * 5, [60, 0, 60, 60, 0]] + [[0] * 5] * 4
+    _, flags = dbe.overload_flags(words, writes={0: (limit, 0), 2: (overload, 0x04)})
+    expect(flags[1] == 0x1F and flags[2] == 0x1F and flags[3] == 0x1F,
+           "at a limit of 0 every enabled channel sets at every edge, over any clear")
+
+    _, flags = dbe.overload_flags(words, writes={0: (limit, 50), 2: (overload, 0x04)})
+    expect(flags[1] == 0x0D and flags[2] == 0x09, "a write clears only the bits written as 1")
+
+    pulse = [[0] * 5] * 8
+    for edge, channel in ((4, 0), (5, 1), (6, 2)):
+        pulse[edge] = list(pulse[edge])
+        pulse[edge][channel] = 64
+    _, flags = dbe.overload_flags(pulse, writes={0: (limit, 50), 5: (overload, 0x1F)})
+    expect(flags[4] == 0x01 and flags[5] == 0x02 and flags[6] == 0x06,
+           "a set and a clear of one bit at the same edge leave it set")
+
+    _, flags = dbe.overload_flags(pulse, writes={5: (limit, 50)})
+    expect(flags[5] == 0 and flags[6] == 0x04, "a new limit applies from the edge after its write")
+
+    held = [[0, 0, 0, 80, 0]] * 8
+    writes = {0: (limit, 50), 1: (enable, 0x17), 2: (overload, 0x08), 5: (enable, 0x1F)}
+    _, flags = dbe.overload_flags(held, writes=writes)
+    expect(flags[1] == 0x08 and flags[2:6] == [0] * 4 and flags[6] == 0x08,
+           "a disabled channel sets nothing, its held word sets it when enabled again")
+
+
 # ----------------------------------------------------------------------------
 # Calibration
 # ----------------------------------------------------------------------------
@@ -111,6 +152,15 @@
 # Committed outputs
 # ----------------------------------------------------------------------------
 
+# The copy of the sources for an ECO holds no tests folder, so a file missing
+# from the root is taken from the nearest folder above it that holds one
+def committed_path(root, name):
+    folder = os.path.abspath(root)
+    while not os.path.exists(os.path.join(folder, name)) and os.path.dirname(folder) != folder:
+        folder = os.path.dirname(folder)
+    return os.path.join(folder, name)
+
+
 def check_outputs(root):
     with tempfile.TemporaryDirectory() as scratch:
         os.makedirs(os.path.join(scratch, "rtl"))
@@ -123,7 +173,7 @@
         for entry in sorted(os.listdir(os.path.join(scratch, "tests", "cases"))):
             names.append(os.path.join("tests", "cases", entry))
         for name in names:
-            committed = os.path.join(root, name)
+            committed = committed_path(root, name)
             fresh = os.path.join(scratch, name)
             same = os.path.exists(committed) and open(committed).read() == open(fresh).read()
             expect(same, f"{name} matches the model")
@@ -143,6 +193,7 @@
     check_cic()
     check_halfband()
     check_level()
+    check_overload()
     if not args.quick:
         check_calibration(args.periods, args.inject_sign)
     check_outputs(args.root)
diff -ru a/model/dbe_model.py b/model/dbe_model.py
--- a/model/dbe_model.py
+++ b/model/dbe_model.py
@@ -298,6 +298,54 @@
 
 
 # ----------------------------------------------------------------------------
+# Level overload flags
+# ----------------------------------------------------------------------------
+
+LEVEL_LIMIT_RESET = 0xFF
+ADDRESS_LEVEL_LIMIT = 0x0005
+ADDRESS_OVERLOAD = 0x0006
+ADDRESS_CHANNEL_ENABLE = 0x0002
+
+
+def overload_flags(levels, enables=None, writes=None, channels=MAX_CHANNELS):
+    """LEVEL_LIMIT and OVERLOAD after each clk_mod edge, from the first edge out of reset.
+
+    levels[k][c] is the word on mod_level before edge k, so its flag can be set at
+    edge k. enables[k] is CHANNEL_ENABLE before edge k (all ones when omitted).
+    writes maps an edge to the (address, data) that it applies. Returns two lists,
+    the limit and the flags after each edge.
+    """
+    levels = np.asarray(levels, dtype=np.int64).reshape(len(levels), channels)
+    mask = (1 << channels) - 1
+    limit = LEVEL_LIMIT_RESET
+    enable = mask
+    flags = 0
+    writes = writes or {}
+    limits = []
+    history = []
+    for k, words in enumerate(levels):
+        if enables is not None:
+            enable = int(enables[k]) & mask
+        set_bits = 0
+        for c in range(channels):
+            if (enable >> c) & 1 and words[c] >= limit:
+                set_bits |= 1 << c
+        clear = 0
+        address, data = writes.get(k, (None, 0))
+        if address == ADDRESS_OVERLOAD:
+            clear = data & mask
+        # A set wins over a clear of the same bit at the same edge
+        flags = (flags & ~clear) | set_bits
+        if address == ADDRESS_LEVEL_LIMIT:
+            limit = data & 0xFF
+        if address == ADDRESS_CHANNEL_ENABLE and enables is None:
+            enable = data & mask
+        limits.append(limit)
+        history.append(flags)
+    return limits, history
+
+
+# ----------------------------------------------------------------------------
 # Half-band decimator
 # ----------------------------------------------------------------------------
 
