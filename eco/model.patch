--- a/model/gme_model.py
+++ b/model/gme_model.py
@@ -35,6 +35,9 @@ STATUS_REFIT_KEPT = 1 << 4
 
 ZERO_MODEL = (0, 0, 0, 0)
 
+AHB_ID = 0x474D4502
+TAP_IDCODE = 0x20C4E001
+
 
 # Integer helpers
 
@@ -468,6 +471,93 @@ def expected_words(fields):
     return [word for result in run_stream(fields) for word in result.words]
 
 
+# AHB-Lite registers
+
+OKAY = "OKAY"
+ERROR = "ERROR"
+
+ADDRESS_ID = 0x000
+ADDRESS_CONF_THRESHOLD = 0x004
+ADDRESS_RESIDUAL_THRESHOLD = 0x008
+ADDRESS_STATUS = 0x00C
+ADDRESS_MODEL_T = 0x010
+ADDRESS_MODEL_AB = 0x014
+ADDRESS_MODEL_INFO = 0x018
+ADDRESS_MODEL_FIELD = 0x01C
+
+# Word address: name and whether a write is taken
+REGISTERS = {
+    ADDRESS_ID >> 2: ("ID", False),
+    ADDRESS_CONF_THRESHOLD >> 2: ("CONF_THRESHOLD", True),
+    ADDRESS_RESIDUAL_THRESHOLD >> 2: ("RESIDUAL_THRESHOLD", True),
+    ADDRESS_STATUS >> 2: ("STATUS", False),
+    ADDRESS_MODEL_T >> 2: ("MODEL_T", False),
+    ADDRESS_MODEL_AB >> 2: ("MODEL_AB", False),
+    ADDRESS_MODEL_INFO >> 2: ("MODEL_INFO", False),
+    ADDRESS_MODEL_FIELD >> 2: ("MODEL_FIELD", False),
+}
+
+
+def word_address(address):
+    return (address >> 2) & 0x3FF
+
+
+def ahb_response(address, write):
+    """Response to a transfer that the slave takes: ERROR for an unmapped word or a write to a read-only one."""
+    entry = REGISTERS.get(word_address(address))
+    if entry is None or (write and not entry[1]):
+        return ERROR
+    return OKAY
+
+
+class Registers:
+    """AHB registers from hresetn on, with the newest model and the snapshot that a read of MODEL_T takes."""
+
+    def __init__(self):
+        self.conf_threshold = CONF_THRESHOLD_RESET
+        self.residual_threshold = RESIDUAL_THRESHOLD_RESET
+        self.model_count = 0
+        self.model_received = False
+        self.newest = (0, 0, 0, 0)
+        self.snapshot = (0, 0, 0)
+
+    def state(self):
+        return (self.conf_threshold, self.residual_threshold, self.model_count, self.model_received, self.newest,
+                self.snapshot)
+
+    def receive(self, model, count, status, field_number):
+        header = header_words(model, count, status)
+        self.newest = (header[0], header[1], header[2], field_number & 0xFFFF)
+        self.model_count = (self.model_count + 1) & 0xFFFF
+        self.model_received = True
+
+    def access(self, address, write, data=0):
+        """Return the response and read data of one transfer; a refused one changes nothing and reads zero."""
+        response = ahb_response(address, write)
+        if response == ERROR:
+            return response, 0
+        word = word_address(address)
+        if write:
+            if word == ADDRESS_CONF_THRESHOLD >> 2:
+                self.conf_threshold = data & 0xFF
+            else:
+                self.residual_threshold = data & 0xFFF
+            return response, 0
+        if word == ADDRESS_MODEL_T >> 2:
+            self.snapshot = self.newest[1:]
+        values = {
+            ADDRESS_ID: AHB_ID,
+            ADDRESS_CONF_THRESHOLD: self.conf_threshold,
+            ADDRESS_RESIDUAL_THRESHOLD: self.residual_threshold,
+            ADDRESS_STATUS: (int(self.model_received) << 16) | self.model_count,
+            ADDRESS_MODEL_T: self.newest[0],
+            ADDRESS_MODEL_AB: self.snapshot[0],
+            ADDRESS_MODEL_INFO: self.snapshot[1],
+            ADDRESS_MODEL_FIELD: self.snapshot[2],
+        }
+        return response, values[word << 2]
+
+
 # Command line
 
 def describe(result, number):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -249,6 +249,69 @@ def check_stream():
         check(f"best slot with {per_pass} hypotheses per pass", best_slot == int(np.argmax(scores)) == 60)
 
 
+# Register map as the interface gives it: words 0 to 7 mapped, the thresholds at words 1 and 2 writable
+MAPPED_WORDS = set(range(8))
+WRITABLE_WORDS = {1, 2}
+
+
+def response_table_matches(response):
+    for address in range(4096):
+        word = address >> 2
+        for write in (False, True):
+            refused = word not in MAPPED_WORDS or (write and word not in WRITABLE_WORDS)
+            if response(address, write) != (gm.ERROR if refused else gm.OKAY):
+                return False, (hex(address), write)
+    return True, None
+
+
+def check_registers():
+    print("-- registers")
+    matches, where = response_table_matches(gm.ahb_response)
+    check("response of every address, read and written", matches, f"first mismatch at {where}")
+    matches, where = response_table_matches(lambda address, write: gm.ahb_response(address & 0x1F, write))
+    check("response check rejects a decoder that drops the upper address bits", not matches, f"caught at {where}")
+
+    # Identifiers
+    check("ID reads 0x474D4502, revision 2",
+          gm.Registers().access(gm.ADDRESS_ID, False) == (gm.OKAY, 0x474D4502) and gm.AHB_ID & 0xFF == 2)
+    check("IDCODE is 0x20C4E001, version field 2",
+          gm.TAP_IDCODE == 0x20C4E001 and gm.TAP_IDCODE >> 28 == 2 and gm.TAP_IDCODE & 1 == 1)
+
+    registers = gm.Registers()
+    reads = [registers.access(4 * word, False) for word in range(8)]
+    check("reset values", reads == [(gm.OKAY, value) for value in (0x474D4502, 0x80, 0x10, 0, 0, 0, 0, 0)],
+          " ".join(f"{answer} {value:08x}" for answer, value in reads))
+
+    # Refused transfers with a model waiting and the snapshot still clear
+    result = gm.run_stream([gm.Field(exact_field((160, -80, 40, 0)))])[0]
+    registers.receive(result.model, result.count, result.status, 0)
+    before = registers.state()
+    answers = [registers.access(address, True, 0xFFFFFFFF)
+               for address in (0x000, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x804, 0x80A, 0xFFC)]
+    check("refused writes answer ERROR and change nothing",
+          answers == [(gm.ERROR, 0)] * len(answers) and registers.state() == before,
+          f"{answers.count((gm.ERROR, 0))} of {len(answers)} refused")
+    answers = [registers.access(address, False) for address in (0x020, 0x810, 0xC04, 0xFFC)]
+    check("refused reads return zero and change nothing",
+          answers == [(gm.ERROR, 0)] * len(answers) and registers.state() == before,
+          f"{answers.count((gm.ERROR, 0))} of {len(answers)} refused with zero")
+    check("write to MODEL_T takes no snapshot", registers.access(gm.ADDRESS_MODEL_AB, False) == (gm.OKAY, 0))
+
+    # Read the model back through the snapshot
+    reads = [registers.access(address, False)[1] for address in
+             (gm.ADDRESS_STATUS, gm.ADDRESS_MODEL_T, gm.ADDRESS_MODEL_AB, gm.ADDRESS_MODEL_INFO, gm.ADDRESS_MODEL_FIELD)]
+    check("model readback equals the header words", reads == [0x10001] + result.words[:3] + [0],
+          " ".join(f"{value:08x}" for value in reads))
+
+    # Threshold widths
+    answers = [registers.access(gm.ADDRESS_CONF_THRESHOLD, True, 0xFFFFFFFF),
+               registers.access(gm.ADDRESS_RESIDUAL_THRESHOLD, True, 0xFFFFFFFF),
+               registers.access(gm.ADDRESS_CONF_THRESHOLD, False), registers.access(gm.ADDRESS_RESIDUAL_THRESHOLD, False)]
+    check("threshold writes are taken at their widths",
+          answers == [(gm.OKAY, 0), (gm.OKAY, 0), (gm.OKAY, 0xFF), (gm.OKAY, 0xFFF)],
+          " ".join(f"{answer} {value:x}" for answer, value in answers))
+
+
 def main():
     rng = random.Random(2026)
     check_arithmetic()
@@ -257,6 +320,7 @@ def main():
     check_refit()
     check_degenerate()
     check_stream()
+    check_registers()
     if failures:
         print(f"SELF-TEST FAIL ({len(failures)}): {', '.join(failures)}")
         return 1
