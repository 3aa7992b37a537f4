diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -16,6 +16,13 @@
 
     python3 model/gen_cases.py
 
+In release 1.1 the model also records, for each packet as it leaves W, the
+units whose saturation flag it wrote with 1 (``saturation_trace``), and
+``SaturationStatus`` keeps the SATURATION bits that reads return and clear.
+The testbench finds the same events from each packet's slots and the flags
+after it (``saturation_events``), and a unit test holds that rule to the model
+for every case. ``id_value`` gives the ID register.
+
 ``test_model.py`` holds the unit tests, and it fails when a committed case file
 differs from a fresh one::
 
diff -ruN a/model/jura_model.py b/model/jura_model.py
--- a/model/jura_model.py
+++ b/model/jura_model.py
@@ -14,11 +14,53 @@
 # whole pipeline and never change results, so the model counts packets only.
 WRITE_BACK_DELAY = 3
 
+# ID register of release 1.1: 0x4A44, the version, REG_ENTRIES
+ID_HIGH = 0x4A44
+ID_VERSION = 0x02
+
+# ALU operations that write their unit's saturation flag (see Flags)
+FLAG_WRITERS = (0x01, 0x02, 0x03, 0x04, 0x05, 0x09)
+
 
 class ModelError(Exception):
     pass
 
 
+def id_value(reg_entries):
+    return (ID_HIGH << 16) | (ID_VERSION << 8) | reg_entries
+
+
+def saturation_events(mac_words, flags):
+    """Saturation events of one packet from its ALU/MAC slots and the flags after it.
+
+    A unit records a saturation when its packet writes the unit's flag with 1,
+    so the flags after the packet tell the value that a flag-writing slot wrote.
+    """
+    events = 0
+    for unit, word in enumerate(mac_words):
+        if not word >> 23 and (word >> 19) & 0x1F in FLAG_WRITERS and (flags >> (4 + unit)) & 1:
+            events |= 1 << unit
+    return events
+
+
+class SaturationStatus:
+    """SATURATION at packet level: bits set as packets leave W, returned and cleared by a read."""
+
+    def __init__(self):
+        self.bits = 0
+
+    def record(self, events):
+        self.bits |= events
+
+    def read(self):
+        value = self.bits
+        self.bits = 0
+        return value
+
+    def core_reset(self):
+        self.bits = 0
+
+
 def signed(value, bits):
     value &= (1 << bits) - 1
     if value >> (bits - 1):
@@ -123,6 +165,8 @@
         self.results = []
         self.flag_trace = []
         self.bank_trace = []
+        self.saturation_trace = []
+        self.saturation = SaturationStatus()
         self.packet_count = 0
         self.in_flight = deque()
 
@@ -225,9 +269,14 @@
             else:
                 _, location, value = action
                 self.write(location, value)
+        events = 0
         for bit, value in record["flags"]:
             self.flags = (self.flags & ~(1 << bit)) | (value << bit)
+            if bit in (4, 5) and value:
+                events |= 1 << (bit - 4)
         self.flag_trace.append(self.flags)
+        self.saturation_trace.append(events)
+        self.saturation.record(events)
 
     def execute_ls(self, slot, rot, word, record, pointer_writes):
         code = (word >> 19) & 0x1F
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -42,10 +42,13 @@
     MASK40,
     JuraModel,
     ModelError,
+    SaturationStatus,
     coefficient_step,
+    id_value,
     next_address,
     pack_halves,
     saturate,
+    saturation_events,
     shift_right_rounded,
     signed,
 )
@@ -587,3 +590,78 @@
         model.run(case.program.packets)
         assert (model.results, model.flag_trace, model.known_words()) == first
         assert first[1][-1] == 0
+
+
+# SATURATION register (release 1.1)
+
+def test_id_value_of_release_1_1():
+    assert id_value(12) == 0x4A44_020C
+
+
+def test_saturation_trace_follows_the_flag_writes():
+    program = [
+        packet(mac0=mac_ldi(private(1), 1), mac1=mac_ldi(private(1), 1)),
+        *SETTLE,
+        packet(mac0=mac_shl(ring(0), private(1), 31), mac1=mac_shl(private(2), private(1), 31)),
+        packet(mac0=mac_mov(ring(0), private(1)), mac1=mac_pack(private(2), private(1), private(3))),
+        packet(mac0=mac_tst(0, private(1), 0), mac1=mac_shl(ring(0), private(1), 31)),
+        packet(mac0=mac_dmul(0, ring(1)), mac1=mac_mov(ring(0), private(1))),
+    ]
+    model = run(program, memory={0x800: 0, 0x900: 0})
+    # SHL into a ring register saturates; into an accumulator it does not
+    assert model.saturation_trace[4:8] == [0b01, 0b00, 0b10, 0b00]
+    assert model.flag_trace[4] & 0x30 == 0x10
+    assert model.flag_trace[6] & 0x30 == 0x20
+    assert model.flag_trace[7] & 0x30 == 0x00
+    assert model.saturation.read() == 0b11
+    assert model.saturation.read() == 0
+
+
+def test_packed_saturation_counts_whatever_the_destination():
+    program = [
+        packet(mac0=mac_ldi(private(1), 1), mac1=mac_ldi(private(1), 1)),
+        *SETTLE,
+        packet(mac0=mac_shl(private(1), private(1), 31)),
+        *SETTLE,
+        packet(mac0=mac_pack(private(2), private(1), private(0))),
+    ]
+    model = run(program)
+    assert model.saturation_trace[8] == 0b01
+
+
+def test_saturation_status_reads_each_event_once():
+    status = SaturationStatus()
+    status.record(0b01)
+    status.record(0b01)
+    status.record(0b10)
+    assert status.read() == 0b11
+    assert status.read() == 0
+    status.record(0b10)
+    status.core_reset()
+    assert status.read() == 0
+
+
+def test_events_from_the_flags_match_the_trace(cases):
+    # The testbench finds each packet's saturation events from its slots and
+    # the flags after it, which is the rule that saturation_events gives.
+    for case in cases[0].values():
+        model = gen_cases.simulate(case, cases[1])
+        for index, (_, slots) in enumerate(case.program.packets):
+            assert saturation_events(slots[2:], model.flag_trace[index]) == model.saturation_trace[index], (
+                case.name,
+                index,
+            )
+
+
+def test_saturation_program_of_the_testbench():
+    # the bench's own packets: SHL of 1 by 31 into a ring register saturates,
+    # MOV of 1 into it does not
+    setup = packet(mac0=mac_ldi(private(1), 1), mac1=mac_ldi(private(1), 1))
+    both = packet(mac0=mac_shl(ring(0), private(1), 31), mac1=mac_shl(ring(0), private(1), 31))
+    first = packet(mac0=mac_shl(ring(0), private(1), 31))
+    second = packet(mac1=mac_shl(ring(0), private(1), 31))
+    clear = packet(mac0=mac_mov(ring(0), private(1)), mac1=mac_mov(ring(0), private(1)))
+    program = [setup, *SETTLE, both, clear, NOP, first, clear, second, clear]
+    model = run(program)
+    assert model.saturation_trace[4:11] == [0b11, 0b00, 0b00, 0b01, 0b00, 0b10, 0b00]
+    assert [flags >> 4 & 3 for flags in model.flag_trace[4:11]] == [0b11, 0b00, 0b00, 0b01, 0b00, 0b10, 0b00]
