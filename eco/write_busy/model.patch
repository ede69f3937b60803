--- a/model/nene_model.py
+++ b/model/nene_model.py
@@ -33,6 +33,7 @@
 ERROR_STASH_FULL = 1 << 3
 ERROR_COMMAND_BUSY = 1 << 4
 ERROR_STREAM_KEEP = 1 << 5
+ERROR_WRITE_BUSY = 1 << 6
 
 
 # ----------------------------------------------------------------------------
@@ -500,3 +501,77 @@
         registers.append((0x00C0 + 8 * lane, "LANE_PAIRS%d" % lane, ACCESS_RO, 0, 0))
         registers.append((0x00C4 + 8 * lane, "LANE_BUSY%d" % lane, ACCESS_RO, 0, 0))
     return registers
+
+
+# ----------------------------------------------------------------------------
+# Writes refused while busy (release 1.4.1)
+# ----------------------------------------------------------------------------
+
+# What STATUS shows: a pass includes its clear at an epoch wrap, and the
+# table clear after a core reset is a phase of its own
+PHASE_IDLE = "idle"
+PHASE_PARTITION = "partition"
+PHASE_PASS = "pass"
+PHASE_WRITEBACK = "writeback"
+PHASE_RESET_CLEAR = "reset_clear"
+PHASES = (PHASE_IDLE, PHASE_PARTITION, PHASE_PASS, PHASE_WRITEBACK, PHASE_RESET_CLEAR)
+
+# Each register is refused only in the phases that read it
+REFUSED_PHASES = {
+    "SPILL_BASE_LO": (PHASE_PARTITION,),
+    "SPILL_BASE_HI": (PHASE_PARTITION,),
+    "SPILL_STRIDE": (PHASE_PARTITION,),
+    "AGG_PARTITION": (PHASE_PASS,),
+    "HASH_SEED": (PHASE_PARTITION, PHASE_PASS),
+}
+
+
+def write_refused(name, phase):
+    """Return True when a write to register `name` in `phase` is ignored."""
+    if phase not in PHASES:
+        raise ValueError("unknown phase %s" % phase)
+    return phase in REFUSED_PHASES.get(name, ())
+
+
+class RegisterFile:
+    """Read-write registers and ERROR as software sees them."""
+
+    def __init__(self):
+        self.registers = {address: (name, access, reset, mask)
+                          for address, name, access, reset, mask in register_map()}
+        self.values = {address: reset for address, (_, _, reset, _) in self.registers.items()}
+        self.error = 0
+
+    def name(self, address):
+        return self.registers[address & 0xFFFC][0]
+
+    def write(self, address, data, phase, events=0):
+        """One register write in `phase`, with the error events of the same
+        cycle. Return True when the write was refused."""
+        address &= 0xFFFC
+        set_bits = events
+        clear_bits = 0
+        refused = False
+        if address in self.registers:
+            name, access, _, mask = self.registers[address]
+            if write_refused(name, phase):
+                refused = True
+                set_bits |= ERROR_WRITE_BUSY
+            elif access == ACCESS_RW:
+                self.values[address] = data & mask
+            elif name == "ERROR":
+                clear_bits = data
+        # An event in the cycle of a clear wins
+        self.error = ((self.error & ~clear_bits) | set_bits) & 0x7F
+        return refused
+
+    def read(self, address):
+        address &= 0xFFFC
+        if address not in self.registers:
+            return 0
+        if self.registers[address][0] == "ERROR":
+            return self.error
+        return self.values[address]
+
+    def status_error(self):
+        return self.error != 0
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -14,7 +14,8 @@
 # mask with its low bit flipped, next_epoch giving 0 after 255, the page row
 # taken as entry mod 8, hash lane 3 folded by (bucket0 + bucket1) mod 3,
 # hash lane 3 folded with four lanes too, the stash case made for three
-# lanes in both folders, and one edited line of a case file.
+# lanes in both folders, one edited line of a case file, HASH_SEED refused
+# in the write-back, WRITE_BUSY at bit 5 and an ERROR clear of bits 5:0 only.
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, ROOT)
@@ -22,9 +23,10 @@
 from model.cases import LANE_COUNTS, check as cases_up_to_date, CASE_FOLDER, lane_folder
 from model.keysearch import distinct_random_keys
 from model.nene_model import (
-    ERROR_REGION_FULL, ERROR_STREAM_KEEP, LANES, Tile, entry_location, fold_lane,
-    hash_fields, hash_key, key_lane, make_pair, next_epoch, pack_beat, partition_phase,
-    register_map, result_beats, seed_addend,
+    ERROR_COMMAND_BUSY, ERROR_REGION_FULL, ERROR_STREAM_KEEP, ERROR_WRITE_BUSY, LANES, PHASES,
+    RegisterFile, Tile, entry_location, fold_lane, hash_fields, hash_key, key_lane, make_pair,
+    next_epoch, pack_beat, partition_phase, register_map, result_beats, seed_addend,
+    write_refused,
 )
 
 
@@ -314,6 +316,54 @@
     assert all(reset == 0 for address, (_, reset) in registers.items() if address)
 
 
+# ----------------------------------------------------------------------------
+# Writes refused while busy
+# ----------------------------------------------------------------------------
+
+# The interface specification, section 11, row by row
+REFUSALS = {
+    "SPILL_BASE_LO": {"partition"},
+    "SPILL_BASE_HI": {"partition"},
+    "SPILL_STRIDE": {"partition"},
+    "AGG_PARTITION": {"pass"},
+    "HASH_SEED": {"partition", "pass"},
+}
+
+
+def test_write_busy_refusal_table():
+    assert ERROR_WRITE_BUSY == 0x40
+    assert set(PHASES) == {"idle", "partition", "pass", "writeback", "reset_clear"}
+    for _, name, _, _, _ in register_map():
+        for phase in PHASES:
+            assert write_refused(name, phase) == (phase in REFUSALS.get(name, set())), (name, phase)
+    with pytest.raises(ValueError):
+        write_refused("HASH_SEED", "busy")
+
+
+def test_write_busy_keeps_the_value_and_clears_by_one():
+    registers = RegisterFile()
+    assert not registers.write(0x0038, 0x1234, "idle")
+    assert registers.write(0x0038, 0x5678, "pass")
+    assert registers.read(0x0038) == 0x1234
+    assert registers.read(0x000C) == ERROR_WRITE_BUSY and registers.status_error()
+
+    # Other bits and a clear of bit 6 in the next access
+    registers.write(0x000C, ~ERROR_WRITE_BUSY & 0xFFFFFFFF, "pass")
+    assert registers.read(0x000C) == ERROR_WRITE_BUSY
+    registers.write(0x000C, ERROR_WRITE_BUSY, "pass")
+    assert registers.read(0x000C) == 0 and not registers.status_error()
+
+    # Served in the write-back and the reset clear, and at offset 2
+    assert not registers.write(0x003A, 0x9ABC, "writeback")
+    assert not registers.write(0x0010, 0xFFFF_FFFF, "reset_clear")
+    assert registers.read(0x0038) == 0x9ABC and registers.read(0x0010) == 0xFFFF_FF00
+    assert registers.read(0x000C) == 0
+
+    # An event in the cycle of its clear stays set
+    registers.write(0x000C, ERROR_COMMAND_BUSY, "idle", events=ERROR_COMMAND_BUSY)
+    assert registers.read(0x000C) == ERROR_COMMAND_BUSY
+
+
 def test_case_files_are_up_to_date():
     assert cases_up_to_date(CASE_FOLDER)
 
