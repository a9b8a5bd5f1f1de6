--- a/model/batzen_model.py
+++ b/model/batzen_model.py
@@ -53,6 +53,7 @@
 STATUS_OK = 0
 STATUS_DUPLICATE = 1
 STATUS_FULL = 2
+STATUS_EVICTED = 3
 
 FREE = "free"
 OPEN = "open"
@@ -177,12 +178,24 @@
 # Bank tables
 # -----------------------------------------------------------------------------
 class Entry:
-    def __init__(self, key, queue, stamp):
+    def __init__(self, key, queue, stamp, tick=0):
         self.key = key
         self.queue = queue
         self.migrating = False
         self.hit = False
         self.stamp = stamp
+        # Tick of the last insert or recorded hit, which the eviction reads
+        self.tick = tick
+
+
+def eviction_age(now_tick, tick):
+    """Age of a way for the eviction pick, 0 to 256, larger is older.
+
+    A wrapped way is at least (now_tick >> 8) + 1 old and any other way at
+    most now_tick >> 8, so this order is the bank's pairwise one: a wrapped
+    way before every other, then the smaller tick[15:8] within each group."""
+    wrapped = tick > now_tick
+    return 256 * wrapped + (now_tick >> 8) - (tick >> 8)
 
 
 class Bank:
@@ -207,20 +220,40 @@
             return self.stash[slot - 8]
         return self.ways[bucket][slot]
 
-    def insert(self, bucket, key, queue, stamp):
+    def insert(self, bucket, key, queue, stamp, now_tick=0):
+        """Return status, slot, queue and the flow that was evicted."""
         slot, entry = self.find(bucket, key)
         if entry is not None:
-            return STATUS_DUPLICATE, slot, entry.queue
+            return STATUS_DUPLICATE, slot, entry.queue, None
         for way in range(WAYS):
             if self.ways[bucket][way] is None:
-                self.ways[bucket][way] = Entry(key, queue, stamp)
-                return STATUS_OK, way, queue
+                self.ways[bucket][way] = Entry(key, queue, stamp, now_tick)
+                return STATUS_OK, way, queue, None
         for index in range(STASH_ENTRIES):
             if self.stash[index] is None:
-                self.stash[index] = Entry(key, queue, stamp)
+                self.stash[index] = Entry(key, queue, stamp, now_tick)
                 self.stash_bucket[index] = bucket
-                return STATUS_OK, 8 + index, queue
-        return STATUS_FULL, None, queue
+                return STATUS_OK, 8 + index, queue, None
+        victim = self.victim(bucket, now_tick)
+        if victim is None:
+            return STATUS_FULL, None, queue, None
+        evicted = self.ways[bucket][victim]
+        self.ways[bucket][victim] = Entry(key, queue, stamp, now_tick)
+        return STATUS_EVICTED, victim, queue, evicted
+
+    def victim(self, bucket, now_tick):
+        """Oldest way that is not migrating, the lowest on a tie."""
+        best = None
+        best_age = -1
+        for way in range(WAYS):
+            entry = self.ways[bucket][way]
+            if entry.migrating:
+                continue
+            age = eviction_age(now_tick, entry.tick)
+            if age > best_age:
+                best = way
+                best_age = age
+        return best
 
     def occupancy(self, bucket):
         return sum(1 for entry in self.ways[bucket] if entry is not None)
@@ -269,6 +302,9 @@
         self.migrations = [Migration() for _ in range(MIGRATION_ENTRIES)]
         self.counters = [0] * len(COUNTER_NAMES)
         self.newest_tag = 0
+        # The bench generator keeps now_tick for the inserts it decides
+        self.now_tick = 0
+        self.evicted = None
 
     def set_hasher(self):
         words = [self.registers[REG_SECRET0 + 4 * n] for n in range(5)]
@@ -385,14 +421,17 @@
 
     # Inserts and updates -----------------------------------------------------
     def insert(self, key, queue, stamp=None):
+        """Decide an insert at now_tick. An evicted flow is left in evicted."""
         self.count("INSERTS")
         bank_index, bucket = self.hasher.place(key)
-        status, slot, _ = self.banks[bank_index].insert(bucket, key, queue,
-                                                        stamp)
+        status, slot, _, self.evicted = self.banks[bank_index].insert(
+            bucket, key, queue, stamp, self.now_tick)
         if status == STATUS_OK:
             self.count("INSTALLED")
         elif status == STATUS_DUPLICATE:
             self.count("DUPLICATES")
+        elif status == STATUS_EVICTED:
+            self.count("EVICTIONS")
         else:
             self.count("FULL_DROPS")
         return status, slot
@@ -518,6 +557,7 @@
                 if entry.hit:
                     entry.hit = False
                     entry.stamp = stamp
+                    entry.tick = self.now_tick
                     continue
                 if entry.migrating:
                     continue
--- a/model/batzen_script.py
+++ b/model/batzen_script.py
@@ -7,7 +7,7 @@
 
 from batzen_model import (MISS, Model, REG_NOW_TICK, REG_COUNT_BASE,
                           REG_CONTROL, REG_STATUS, REG_ID, COUNTER_NAMES,
-                          STATUS_FULL)
+                          STATUS_EVICTED, STATUS_FULL)
 
 # -----------------------------------------------------------------------------
 # Record layout
@@ -311,6 +311,9 @@
                 model.update(write.key, write.queue)
                 continue
             status, _ = model.insert(write.key, write.queue, stamp)
+            if status == STATUS_EVICTED and model.evicted.key in looked_up:
+                self.evict_answers(model.evicted, first_index + offset,
+                                   options, dependencies)
             if write.key not in looked_up:
                 continue
             if status == STATUS_FULL:
@@ -322,6 +325,16 @@
             options[write.key] = choice
             dependencies[write.key].append((first_index + offset, choice))
 
+    @staticmethod
+    def evict_answers(evicted, index, options, dependencies):
+        """A lookup of an evicted flow hits until the insert is decided.
+
+        The ports do not show the decision, so from the insert's acceptance
+        on either answer is correct."""
+        choice = [evicted.queue, MISS]
+        options[evicted.key] = choice
+        dependencies[evicted.key].append((index, choice))
+
     def decide(self, lookup, before, dependencies):
         tag = self.next_tag()
         if lookup.post_reset:
