diff -ruN -x __pycache__ a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,20 +7,32 @@
 ``vtu_model.py`` is a bit-exact model of the VTU at the level of whole rays.
 It takes the ray channel's packets in order and gives the 128-bit result of
 every ray. It covers ray setup and classification, the decode of kind 0
-configuration packets, the brick request address (Morton index times 576 plus
-the volume base), the fill format of a brick in the L1 memory image, the walk
-and the conversion of depth and times to FP32. It runs under Python 3.11 with
-the standard library alone.
+configuration packets and kind 1 extinction tables, the brick request address
+(Morton index times 576 plus the volume base), the fill format of a brick in
+the L1 memory image, the walk, the extinction transfer of each sample and the
+conversion of depth and times to FP32. It runs under Python 3.11 with the
+standard library alone.
 
 Each ray is walked as the lane takes it. The entry unit's jump is applied at
 every brick entry (the first included), and inside a brick the pipe takes a
 coarse step when the current sub-brick is empty and a fine step otherwise.
 The model also runs the plain fine walk on every ray and stops with an error
 if the two walks give different samples, exit times or retire decisions. A
-ray uses the configuration of the last kind 0 packet before it. Kind 1 and
-unknown kinds are discarded. Before the first kind 0 packet the model holds
-step 0, threshold 0, base 0 and a volume of one brick, and every case sets a
-configuration before its first ray.
+ray uses the configuration of the last kind 0 packet before it and the
+extinction table of the last kind 1 packet before it. Unknown kinds are
+discarded. Before the first kind 0 packet the model holds step 0, threshold
+0, base 0 and a volume of one brick, and every case sets a configuration
+before its first ray.
+
+Each sample's density byte is mapped to an extinction by the table, with the
+interpolation and clamp of the Interface Specification, section 5.12, and the
+depth grows by the extinction times step_b2, shifted right by 8. Before the
+first kind 1 packet the table is the identity (entry k = 4096 k), which gives
+the base revision's result for every ray. The model has no reset, while a
+reset returns the block's tables to the identity, so a case whose rays after
+a reset need another table must send it again after the reset. The drain of
+the rays ahead of a kind 1 packet is not modelled, because it changes when
+results leave but not what they hold.
 
 The step figure of a ray counts the fine and coarse steps of the pipes, one
 for each loop iteration that moves the ray, including the step that ends it
@@ -62,12 +74,12 @@
 ==========  ======  =====  ==============  =====================================================
 Case        Phases  Rays   Steps           Content
 ==========  ======  =====  ==============  =====================================================
-random      1       352    5368            three volumes of 24 to 48 bricks with mixed brick
+random      1       352    5332            three volumes of 24 to 48 bricks with mixed brick
                                            contents, nine kind 0 packets (zero, infinite,
                                            negative and NaN settings, ignored bits set), one
                                            kind 1 and one unknown kind, rays from inside and
                                            outside with odd components and intervals
-config      1       144    1326            the same twelve rays before and after each kind 0
+config      1       144    1500            the same twelve rays before and after each kind 0
                                            (step, threshold, base and size changes), two kind 0
                                            packets back to back, kind 1 and unknown kinds that
                                            carry kind 0 values, and settings alternated per ray
@@ -175,7 +187,10 @@
 -------
 
 The generator, ``vtu_model.py check`` on all cases and the runs of
-``check_walk.py`` above were run. The check command was also run on
+``check_walk.py`` above were run. For the final revision the generator,
+``vtu_model.py check`` on all 21 cases and the default walk check were run
+again. Only the cases random and config, which carry kind 1 packets, changed
+their results (128 and 48 rays) and their step totals. The check command was also run on
 copies of the cases with a corrupted result, a missing packet, a missing
 memory image and a missing ``mem_p2.hex``, and it failed on each. The
 testbench runs every case on the RTL in the runs that design.json lists.
diff -ruN -x __pycache__ a/model/vtu_model.py b/model/vtu_model.py
--- a/model/vtu_model.py
+++ b/model/vtu_model.py
@@ -36,6 +36,11 @@
 F32_QNAN = 0x7FC00000
 
 KIND_VOLUME = 0
+KIND_TABLE  = 1
+
+EXT_MAX        = (1 << 16) - 1
+TABLE_ENTRIES  = 16
+IDENTITY_TABLE = tuple(4096 * k for k in range(TABLE_ENTRIES))
 
 RAY_BITS    = 288
 STIM_DIGITS = 73
@@ -165,6 +170,34 @@
     return data | (spare & ignored)
 
 
+# =============================================================================
+# Extinction table
+# =============================================================================
+
+def decode_table(data):
+    """Kind 1 gives the 16 entries E[0] to E[15], every other kind gives None."""
+    if data & 0xFF != KIND_TABLE:
+        return None
+    return tuple((data >> (16 + 16 * k)) & 0xFFFF for k in range(TABLE_ENTRIES))
+
+
+def encode_table(entries, spare=0):
+    """Kind 1 packet with spare written into the bits that must be ignored."""
+    ignored = (0xFF << 8) | (0xFFFF << 272)
+    data = KIND_TABLE
+    for k, entry in enumerate(entries):
+        data |= (entry & 0xFFFF) << (16 + 16 * k)
+    return data | (spare & ignored)
+
+
+def extinction(table, value):
+    """Linear interpolation of a density byte, the last segment extrapolated."""
+    segment, fraction = value >> 4, value & 0xF
+    low = min(segment, TABLE_ENTRIES - 2)
+    slope = table[low + 1] - table[low]
+    return max(0, min(EXT_MAX, (16 * table[segment] + slope * fraction) >> 4))
+
+
 def encode_ray(origin, direction, t_min, t_max, ray_id):
     words = list(origin) + list(direction) + [t_min, t_max]
     data = 0
@@ -194,6 +227,7 @@
     major:     int
     config:    Config
     position:  list = None
+    table:     tuple = IDENTITY_TABLE
 
     def pack(self):
         """Lane dispatch payload (disp_data[315:0])."""
@@ -463,12 +497,13 @@
     bricks:  list = field(default_factory=list)
     trace:   list = field(default_factory=list)
 
-    def sample(self, config, value, t_cur, cell):
+    def sample(self, config, value, t_cur, cell, table=IDENTITY_TABLE):
         self.samples.append((tuple(cell), t_cur, value))
-        if not self.hit and value != 0:
+        weight = extinction(table, value)
+        if not self.hit and weight != 0:
             self.hit = True
             self.t_hit = t_cur
-        self.depth = min(self.depth + value * config.step_b2, DEPTH_MAX)
+        self.depth = min(self.depth + ((weight * config.step_b2) >> 8), DEPTH_MAX)
         return self.depth >= config.threshold_b2
 
 
@@ -487,7 +522,7 @@
             walk.visited.append(tuple(cell))
         brick, local = volume.cell(cell) if volume else (None, None)
         if brick is not None and brick.occupied(local):
-            if walk.sample(config, brick.value(local), t_cur, cell):
+            if walk.sample(config, brick.value(local), t_cur, cell, ctx.table):
                 walk.retired = True
                 walk.t_end = t_cur
                 return walk
@@ -598,7 +633,7 @@
             if brick.sub_occupied(local):
                 walk.visited.append(tuple(cell))
                 if brick.occupied(local):
-                    if walk.sample(config, brick.value(local), t_cur, cell):
+                    if walk.sample(config, brick.value(local), t_cur, cell, ctx.table):
                         walk.retired = True
                         walk.t_end = t_cur
                         return walk
@@ -701,6 +736,7 @@
     def __init__(self, memory):
         self.memory = memory
         self.config = Config()
+        self.table = IDENTITY_TABLE
         self.views = {}
 
     def set_memory(self, memory):
@@ -718,6 +754,9 @@
             decoded = decode_config(data)
             if decoded is not None:
                 self.config = decoded
+            table = decode_table(data)
+            if table is not None:
+                self.table = table
             return None
         return self.ray(data)
 
@@ -725,6 +764,7 @@
         setup = setup_ray(data, self.config)
         if isinstance(setup, SetupRetire):
             return RayOutcome(setup.ray_id, setup.result(), kind=setup.kind)
+        setup.table = self.table
         volume = self.view(setup.config)
         walk = walk_hardware(setup, volume)
         for coord in walk.bricks:
@@ -952,7 +992,7 @@
     if outcome.ctx is not None:
         print(f"context {outcome.ctx.pack():079x}")
         for cell, t_cur, value in outcome.walk.samples:
-            print(f"  sample {cell} t_cur {t_cur} value {value}")
+            print(f"  sample {cell} t_cur {t_cur} value {value} extinction {extinction(outcome.ctx.table, value)}")
     return 0
 
 
